# Stage setup and reports

# Read the platform settings and libraries
source $::env(FLOW_VARS)
source $::env(PLATFORM_TCL)
set flow_dir $::env(FLOW_DIR)
set func_sdc constraints/twa_top.func.sdc

# Load the slow and fast corners, or the one that FLOW_CORNERS names
# With both loaded, a divided clock gets the slow corner's latency up to its
# divider at the fast corner too, so hold is repaired one corner at a time.
set flow_corners {slow fast}
if {[info exists ::env(FLOW_CORNERS)] && $::env(FLOW_CORNERS) ne ""} {
  set flow_corners $::env(FLOW_CORNERS)
}
define_corners {*}$flow_corners
foreach corner $flow_corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# Read a stage's database with the functional constraints
proc open_stage {odb} {
  puts "== reading $odb"
  read_db $::flow_dir/$odb
  read_constraints
  source $::env(SET_RC_TCL)
  set_dont_use $::env(DONT_USE_CELLS)
}

# Read the functional constraints
# Once ::clock_tree_built is set, the clocks are propagated and the port
# budgets count from the tree's mean arrival. OpenSTA cannot replace an input
# delay that has a reference pin, so this is read once after the tree.
proc read_constraints {} {
  # Stop on a constraint that names nothing
  utl::redirectStringBegin
  read_sdc $::func_sdc
  set messages [utl::redirectStringEnd]
  puts -nonewline $messages
  if {[regexp {STA-0363|STA-0473|not found} $messages]} {
    error "$::func_sdc names objects that the design does not have"
  }

  # Leave scan_en free, so that the scan inputs are timed too and the shift
  # paths get hold repair in the same run. scan_en itself only has to settle
  # within a scan clock period.
  unset_case_analysis [get_ports scan_en]
  set_input_delay 0 -clock clk_core [get_ports scan_en]
  set_max_delay 10000 -from [get_ports scan_en]

  # Repair slew to the specification's 0.32 ns, not Liberty's limits
  # Every repair_design call adds its own margin to this.
  set_max_transition 320 [current_design]
}

# Measure utilization as the specification counts it: cells and macros over
# the core less the keep-out, which is the only hard placement blockage
proc utilization {} {
  set block [ord::get_db_block]
  set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [$master getWidth] * [$master getHeight] * $to_um * $to_um}]
  }
  set core [$block getCoreArea]
  set free [expr {[$core dx] * [$core dy] * $to_um * $to_um}]
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    set dx [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set dy [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$dx > 0 && $dy > 0} {
      set free [expr {$free - $dx * $dy * $to_um * $to_um}]
    }
  }
  return [expr {$used / $free}]
}

# Write the stage's figures: utilization, worst setup path of each clock at
# the slow corner, and a picture of the layout
proc report_stage {stage} {
  set report $::flow_dir/reports/$stage.rpt
  set channel [open $report w]
  set block [ord::get_db_block]
  puts $channel "stage $stage"
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} continue
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
  puts $channel [format "cells %d, SLVT %.1f%%" $cells [expr {100.0 * $slvt / $cells}]]
  puts $channel [format "utilization %.1f%%" [expr {100.0 * [utilization]}]]

  foreach clock {clk_core clk_div2 clk_div4 clk_ring} {
    set paths [find_timing_paths -path_group $clock -path_delay max -scenes slow -group_path_count 5 \
      -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      puts $channel "$clock no setup path"
      continue
    }
    puts $channel [format "%s worst setup slack %.1f ps" $clock [get_property [lindex $paths 0] slack]]
    foreach path $paths {
      set depth -1
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
          incr depth
        }
      }
      puts $channel [format "  %8.1f ps, depth %2d, from %s to %s" [get_property $path slack] $depth \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  puts $channel "total negative slack [format %.0f [total_negative_slack -max]] ps at the slow corner"
  close $channel
  report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout} \
    > $::flow_dir/reports/$stage.paths.rpt

  # Show cells, macros, pins and blockages without the power grid
  save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::flow_dir/reports/$stage.png
  puts [exec cat $report]
}
