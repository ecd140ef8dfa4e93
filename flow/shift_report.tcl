# Shift-mode timing of the ECO's result, one corner a session
# The flow's stages time the func mode. This session reads the routed
# database after the ECO with the shift constraints, as the
# sign-off does (flow/shift_session.tcl: one corner, constraints read after
# extraction), and writes the worst hold and setup slack, the number of
# endpoints below zero, and the clock means of the ring's registers and of
# the others.

source flow/shift_session.tcl
open_shift_late 5_3_eco.odb

# Mean latency in ps of the ring's registers and of all others
# A register belongs to the ring when its clock net is one of the ring tree's.
# (The same measure as flow/open_shift.tcl's, for a session of one corner.)
proc shift_means {corner} {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  set ring {}
  set rest {}
  dict for {clock pins} $all {
    dict for {pin corners} $pins {
      if {![dict exists $corners $corner]} continue
      set time [expr {[dict get $corners $corner] * 1e12}]
      set net [get_full_name [get_nets -of_objects $pin]]
      if {[string match *ring_clk* $net]} {
        lappend ring $time
      } else {
        lappend rest $time
      }
    }
  }
  if {![llength $ring] || ![llength $rest]} {
    error "shift_means: [llength $ring] ring and [llength $rest] other register clock pins at $corner"
  }
  return [list [expr {[tcl::mathop::+ {*}$ring] / [llength $ring]}] [llength $ring] \
    [expr {[tcl::mathop::+ {*}$rest] / [llength $rest]}] [llength $rest]]
}

set file $flow_dir/reports/5_3_shift_timing_$corner.rpt
set report [open $file w]
lassign [shift_means $corner] ring rings rest rests
puts $report [format "%s: ring mean %.1f ps (%d pins), others %.1f ps (%d pins)" \
  $corner $ring $rings $rest $rests]
foreach {side name} {min hold max setup} {
  # A new search frees the paths of the last one, so read each list first
  set paths [find_timing_paths -path_delay $side -group_path_count 10000 \
    -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
  set count [llength $paths]
  if {$count} {
    set where [get_full_name [get_property [lindex $paths 0] endpoint]]
  }
  set worst [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  set slack [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
  set line "$corner $name: worst slack $slack ps, $count endpoints below 0"
  if {$count} {
    append line ", worst at $where"
  }
  puts $report $line
}
close $report
puts [exec cat $file]
report_checks -path_delay min -group_path_count 3 > $flow_dir/reports/5_3_shift_hold_$corner.rpt
