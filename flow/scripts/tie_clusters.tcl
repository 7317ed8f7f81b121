# ----------------------------------------------------------------
# tie_clusters.tcl : shared tie cells for placed constant pins
# ----------------------------------------------------------------
# cluster_ties MASTER PIN FANOUT RADIUS KEEP REPORT
# Gathers every load of the level's own tie cells of MASTER, groups loads that lie within RADIUS um of a seed
# into clusters of at most FANOUT pins, and gives each cluster one tie cell at its centre. Nets that reach a
# port or an instance of a master in KEEP (a hardened level below), and tie cells already fixed, keep their
# own tie cell. Returns the number of clusters.
proc cluster_ties {master_name pin_name fanout radius keep report} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "tie master $master_name not found"
  }

  # Ties that may be shared
  set pool  {}
  set loads {}
  set kept  0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} {
      continue
    }
    set output [$inst findITerm $pin_name]
    set net    [$output getNet]
    if {$net eq "NULL"} {
      lappend pool $inst
      continue
    }
    set shared [expr {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} && [llength [$net getBTerms]] == 0}]
    set net_loads {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} {
        continue
      }
      if {[[[$iterm getInst] getMaster] getName] in $keep} {
        set shared 0
      }
      lappend net_loads $iterm
    }
    if {!$shared} {
      incr kept
      continue
    }
    lappend pool $inst
    foreach iterm $net_loads {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend loads [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  set pin_count [llength $loads]
  if {$pin_count == 0} {
    puts $report [format "%-14s no shared loads, %d kept" $master_name $kept]
    return 0
  }

  # Loads binned by position
  array set bin {}
  set index 0
  foreach load $loads {
    lassign $load iterm x y
    set key [expr {int(floor($x / $radius))}],[expr {int(floor($y / $radius))}]
    lappend bin($key) $index
    set free($index) 1
    incr index
  }

  # Seeds in bands from south to north, west to east and back, so that each cluster starts at the edge of
  # the loads still free and few loads are left alone at the end.
  set band   [expr {$radius / 2.0}]
  set order  {}
  set index  0
  foreach load $loads {
    lassign $load iterm x y
    set row [expr {int(floor($y / $band))}]
    lappend order [list $index $row [expr {$row % 2 ? -$x : $x}]]
    incr index
  }
  set order [lsort -real -index 2 $order]
  set order [lsort -integer -index 1 $order]

  # Clusters
  set clusters {}
  foreach entry $order {
    set seed [lindex $entry 0]
    if {![info exists free($seed)]} {
      continue
    }
    lassign [lindex $loads $seed] seed_iterm seed_x seed_y
    set bin_x [expr {int(floor($seed_x / $radius))}]
    set bin_y [expr {int(floor($seed_y / $radius))}]
    set near {}
    for {set dx -1} {$dx <= 1} {incr dx} {
      for {set dy -1} {$dy <= 1} {incr dy} {
        set key [expr {$bin_x + $dx}],[expr {$bin_y + $dy}]
        if {![info exists bin($key)]} {
          continue
        }
        foreach other $bin($key) {
          if {![info exists free($other)]} {
            continue
          }
          lassign [lindex $loads $other] iterm x y
          set distance [expr {hypot($x - $seed_x, $y - $seed_y)}]
          if {$distance <= $radius} {
            lappend near [list $other $distance]
          }
        }
      }
    }
    set members [lmap item [lrange [lsort -real -index 1 $near] 0 [expr {$fanout - 1}]] {lindex $item 0}]

    # The tie stands at the members' centre, or on the seed where the centre is too far from one of them
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      lassign [lindex $loads $member] iterm x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      unset free($member)
    }
    set tie_x [expr {$sum_x / [llength $members]}]
    set tie_y [expr {$sum_y / [llength $members]}]
    foreach member $members {
      lassign [lindex $loads $member] iterm x y
      if {hypot($x - $tie_x, $y - $tie_y) > $radius} {
        set tie_x $seed_x
        set tie_y $seed_y
        break
      }
    }
    lappend clusters [list $tie_x $tie_y $members]
  }

  # Rewire: one tie and one new net for each cluster, then drop the ties and nets left without loads
  set old_nets {}
  foreach inst $pool {
    set net [[$inst findITerm $pin_name] getNet]
    if {$net ne "NULL"} {
      lappend old_nets $net
    }
  }
  set number    0
  set largest   0
  set farthest  0.0
  set used      {}
  foreach cluster $clusters {
    lassign $cluster tie_x tie_y members
    set net_name [format "%s_shared_%d" $master_name $number]
    set net [odb::dbNet_create $block $net_name]
    if {$number < [llength $pool]} {
      set tie [lindex $pool $number]
      [$tie findITerm $pin_name] disconnect
    } else {
      set tie [odb::dbInst_create $block $master "${net_name}_cell"]
    }
    lappend used $tie
    [$tie findITerm $pin_name] connect $net
    foreach member $members {
      lassign [lindex $loads $member] iterm x y
      $iterm disconnect
      $iterm connect $net
      set farthest [expr {max($farthest, hypot($x - $tie_x, $y - $tie_y))}]
    }
    set width  [[$tie getMaster] getWidth]
    set height [[$tie getMaster] getHeight]
    $tie setLocation [expr {round($tie_x * $dbu - $width / 2.0)}] [expr {round($tie_y * $dbu - $height / 2.0)}]
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
    set largest [expr {max($largest, [llength $members])}]
    incr number
  }
  set removed 0
  foreach inst [lrange $pool [llength $used] end] {
    odb::dbInst_destroy $inst
    incr removed
  }
  foreach net $old_nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }

  puts $report [format "%-14s %5d loads in %4d clusters, %.2f loads a tie, largest %d, farthest %.1f um, %d ties removed, %d kept" \
    $master_name $pin_count $number [expr {double($pin_count) / $number}] $largest $farthest $removed $kept]
  return $number
}
