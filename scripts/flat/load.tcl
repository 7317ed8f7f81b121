# ----------------------------------------------------------------
# load.tcl : a level or the flat design in sta
# ----------------------------------------------------------------
proc cannot {text} {
  error "cannot check: $text" {} FLAT_INPUT
}

proc setting {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    cannot "$variable is not set"
  }
  return $::env($variable)
}

proc input_file {variable} {
  set path [setting $variable]
  if {![file readable $path] || [file size $path] == 0} {
    cannot "$variable: $path is missing or empty"
  }
  return $path
}

set level  [setting FLAT_LEVEL]
set corner [setting FLAT_CORNER]
set sdc    [input_file FLAT_SDC]
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

# ----------------------------------------------------------------
# Liberty of the corner
# ----------------------------------------------------------------
set kit_root $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
switch $corner {
  slow    { set cell_corner slow_1p08V_125C; set sram_corner slow_1p08V_125C }
  typ     { set cell_corner typ_1p20V_25C;   set sram_corner typ_1p20V_25C }
  fast    { set cell_corner fast_1p32V_m40C; set sram_corner fast_1p32V_m55C }
  default { cannot "corner $corner is none of slow, typ, fast" }
}
set slice_srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
set top_srams   {RM_IHPSG13_1P_256x16_c2_bm_bist}
switch $level {
  flat      { set srams [concat $slice_srams $top_srams] }
  imw_slice { set srams $slice_srams }
  imw_top   { set srams $top_srams }
  default   { cannot "level $level is none of flat, imw_slice, imw_top" }
}

read_liberty $kit_root/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach master $srams {
  read_liberty $kit_root/sg13g2_sram/lib/${master}_$sram_corner.lib
}
if {$level eq "imw_top"} {
  read_liberty [input_file FLAT_SLICE_LIB]
}

# ----------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------
if {$level in {flat imw_top}} {
  read_verilog [input_file FLAT_TOP_NETLIST]
}
if {$level in {flat imw_slice}} {
  read_verilog [input_file FLAT_SLICE_NETLIST]
}
link_design [expr {$level eq "flat" ? "imw_top" : $level}]

# A cell that no Liberty describes would leave its paths untimed.
set black_boxes {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq ""} {
    lappend black_boxes [get_full_name $cell]
  }
}
if {[llength $black_boxes]} {
  cannot "[llength $black_boxes] instances have no timing view, first [lrange $black_boxes 0 4]"
}
if {$level eq "flat"} {
  foreach slice $slices {
    set instance [get_cells -quiet $slice]
    if {$instance eq "" || ![get_property $instance is_hierarchical]} {
      cannot "$slice is not linked to the slice netlist"
    }
  }
}

# ----------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------
# The top's SPEF names each slice pin as a pin of the instance, and each slice's SPEF is read into its instance.
proc read_parasitics {} {
  global level slices
  if {$level in {flat imw_top}} {
    read_spef [input_file FLAT_TOP_SPEF]
  }
  if {$level eq "flat"} {
    foreach slice $slices {
      read_spef -path $slice [input_file FLAT_SLICE_SPEF]
    }
  } elseif {$level eq "imw_slice"} {
    read_spef [input_file FLAT_SLICE_SPEF]
  }
}
read_parasitics

# ----------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------
# The SDC counts port delays from the registers' mean clock arrival once the tree is built.
set ::clock_tree_built 1
sta::redirect_string_begin
set sdc_status [catch {read_sdc $sdc} sdc_error]
set sdc_output [sta::redirect_string_end]
if {$sdc_status} {
  cannot "reading $sdc: $sdc_error"
}
if {[regexp -line {^(Warning|Error).*$} $sdc_output message]} {
  cannot "reading $sdc: $message"
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------
# The slices' own exceptions, flat
# ----------------------------------------------------------------
# The top's SDC times each slice by its Liberty, so the exceptions between the slice's clocks, with their reasons
# in the slice's SDC, are read from that SDC and set again for each instance. A slice clock takes the flat clock
# of its name, or that name with the instance's number (clk_rx in u_slice2 is clk_rx2). Exceptions that name
# slice ports are left to the top's own constraints at its pins.
proc slice_exceptions {file} {
  set reader [interp create -safe]
  $reader eval {
    set ::recorded {}
    proc unknown {args} { return "" }
    proc get_clocks {args} { return [list clock [lindex $args end]] }
    proc get_ports {args} { return [list port [lindex $args end]] }
    foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
      proc $command {args} [format {lappend ::recorded [list %s {*}$args]} $command]
    }
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {[catch {$reader eval $text} message]} {
    cannot "reading the exceptions of $file: $message"
  }
  set recorded [$reader eval {set ::recorded}]
  interp delete $reader
  return $recorded
}

proc flat_clock {name index slice} {
  foreach candidate [list $name $name$index] {
    set clock [get_clocks -quiet $candidate]
    if {$clock eq ""} {
      continue
    }
    foreach register [all_registers -clock $candidate -cells] {
      if {[string match $slice/* [get_full_name $register]]} {
        return $candidate
      }
    }
  }
  cannot "slice clock $name reaches no register of $slice in the flat design"
}

if {$level eq "flat"} {
  set exceptions [slice_exceptions [input_file FLAT_SLICE_SDC]]
  foreach slice $slices {
    set index [string index $slice end]
    foreach exception $exceptions {
      set command [lindex $exception 0]
      set words {}
      set promoted 1
      foreach word [lrange $exception 1 end] {
        if {[lindex $word 0] eq "clock"} {
          lappend words [get_clocks [lmap name [lindex $word 1] {flat_clock $name $index $slice}]]
        } elseif {[lindex $word 0] eq "port"} {
          set promoted 0
          break
        } else {
          lappend words $word
        }
      }
      if {$promoted} {
        $command {*}$words
        puts "slice exception in $slice: [lrange $exception 0 end]"
      }
    }
  }
}

# The SDC sets port loads after the first read, so the parasitics are read again.
read_parasitics

# A test case adds its fault here.
if {[info exists ::env(FLAT_CASE)] && $::env(FLAT_CASE) ne ""} {
  source [input_file FLAT_CASE]
}

# Every driver that has a load must carry parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]} {
  cannot "parasitic annotation report not understood"
}
set unannotated {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    cannot "unannotated driver $name not found"
  }
  set net [$pin net]
  if {$net eq "NULL"} {
    continue
  }
  set connected 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    $pins next
    incr connected
  }
  $pins finish
  if {$connected > 1} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  cannot "[llength $unannotated] loaded drivers without parasitics, first [lrange $unannotated 0 4]"
}
