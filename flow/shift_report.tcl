# Shift-mode timing of the ECO's result
# The flow's stages time the func mode. This session reads the ECO's
# database with the shift constraints and writes the worst hold and setup
# slack at each corner, the number of endpoints below zero, and the clock
# means of the ring's registers and of the others.

source flow/open_shift.tcl
open_shift_stage 5_3_eco.odb

set report [open $flow_dir/reports/5_3_shift_timing.rpt w]
foreach corner {slow fast} {
  lassign [shift_means $corner] ring rings rest rests
  puts $report [format "%s: ring mean %.1f ps (%d pins), others %.1f ps (%d pins)" \
    $corner $ring $rings $rest $rests]
  foreach {side name} {min hold max setup} {
    # A new search frees the paths of the last one, so read each list first
    set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 10000 \
      -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
    set count [llength $paths]
    if {$count} {
      set where [get_full_name [get_property [lindex $paths 0] endpoint]]
    }
    set worst [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack]
    set slack [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
    set line "$corner $name: worst slack $slack ps, $count endpoints below 0"
    if {$count} {
      append line ", worst at $where"
    }
    puts $report $line
  }
}
close $report
puts [exec cat $flow_dir/reports/5_3_shift_timing.rpt]
report_checks -path_delay min -scenes fast -group_path_count 3 > $flow_dir/reports/5_3_shift_hold.rpt
