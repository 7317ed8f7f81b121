# ----------------------------------------------------------------
# load_test.tcl : hand-off LEF and Liberty read as an integrator would
# ----------------------------------------------------------------
set kit_root $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set design   $::env(LOAD_DESIGN)
set failures {}

read_lef $kit_root/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit_root/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $::env(LOAD_LEF)
read_liberty $::env(LOAD_LIB)
puts ""

# ----------------------------------------------------------------
# LEF
# ----------------------------------------------------------------
set db [ord::get_db]
set sites [lmap site [concat {*}[lmap lib [$db getLibs] {$lib getSites}]] {$site getName}]
puts [format "load: technology %s, %d routing layers, sites %s" [[$db getTech] getName] \
  [[$db getTech] getRoutingLayerCount] [join $sites ", "]]
foreach lib [$db getLibs] {
  puts [format "load: LEF library %-24s %4d macros" [$lib getName] [llength [$lib getMasters]]]
}

set master [$db findMaster $design]
if {$master eq "NULL"} {
  puts "load: FAIL $design is no macro in the LEF files read"
  exit 1
}
set dbu [[$db getTech] getDbUnitsPerMicron]
puts [format "load: macro %s, class %s, %.2f x %.2f um, site %s" $design [$master getType] \
  [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
  [expr {[$master getSite] eq "NULL" ? "none" : [[$master getSite] getName]}]]

set lef_pins {}
set supply_pins {}
set by_direction {}
set by_layer {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins $name
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    puts [format "load: supply pin %s (%s), %d shapes on %s" $name [$mterm getSigType] [llength $layers] \
      [join [lsort -unique $layers] ", "]]
    continue
  }
  dict set lef_pins $name [string tolower [$mterm getIoType]]
  dict incr by_direction [string tolower [$mterm getIoType]]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict incr by_layer [[$box getTechLayer] getName]
    }
  }
}
puts "load: signal pins [dict size $lef_pins] ([join [lmap {direction count} $by_direction {format "%d %s" $count $direction}] ", "])"
puts "load: signal pin shapes by layer: [join [lmap {layer count} $by_layer {format "%s %d" $layer $count}] ", "]"

set obstruction_layers {}
foreach box [$master getObstructions] {
  dict incr obstruction_layers [[$box getTechLayer] getName]
}
puts "load: obstructions by layer: [join [lmap {layer count} $obstruction_layers {format "%s %d" $layer $count}] ", "]"

# ----------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------
set cells [get_lib_cells -quiet */$design]
if {[llength $cells] != 1} {
  puts "load: FAIL [llength $cells] Liberty cells named $design"
  exit 1
}
set cell [lindex $cells 0]
set library [get_name [get_property $cell library]]
puts [format "load: Liberty library %s, cell %s, area %.0f um2, %d cells in the library" $library $design \
  [get_property $cell area] [llength [get_lib_cells $library/*]]]

set lib_pins {}
set buses 0
foreach pin [get_lib_pins $library/$design/*] {
  if {[$pin is_bus]} {
    incr buses
  } else {
    dict set lib_pins [get_name $pin] [get_property $pin direction]
  }
}
set bits [llength [lsearch -all [dict keys $lib_pins] {*\[*}]]
puts "load: Liberty pins [dict size $lib_pins], of which $bits are bits of $buses buses"

set roles {}
set timed {}
foreach arc_set [$cell timing_arc_sets] {
  dict incr roles [$arc_set role]
  dict set timed [[$arc_set to] name] 1
}
puts "load: timing arc sets [llength [$cell timing_arc_sets]] ([join [lmap {role count} $roles {format "%d %s" $count $role}] ", "])"

# ----------------------------------------------------------------
# LEF against Liberty
# ----------------------------------------------------------------
dict for {name direction} $lef_pins {
  if {![dict exists $lib_pins $name]} {
    lappend failures "signal pin $name is in the LEF and not in the Liberty"
  } elseif {[dict get $lib_pins $name] ne $direction} {
    lappend failures "pin $name is $direction in the LEF and [dict get $lib_pins $name] in the Liberty"
  }
}
dict for {name direction} $lib_pins {
  if {$name in $supply_pins} {
    puts "load: note, supply pin $name is a plain $direction pin in the Liberty, without pg_pin"
  } elseif {![dict exists $lef_pins $name]} {
    lappend failures "pin $name is in the Liberty and not in the LEF"
  }
}
set untimed [lmap name [dict keys $lib_pins] {
  expr {[dict exists $timed $name] || $name in $supply_pins ? [continue] : $name}
}]
puts "load: note, [llength $untimed] Liberty pins have no timing arc: [join $untimed " "]"

foreach failure $failures {
  puts "load: FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "load: PASS, $design read from LEF and Liberty with matching signal pins"
