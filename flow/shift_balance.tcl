# Balance the ring's scan clock with the core's, for the ECO stage
# In shift mode the ring's tree, shorter than the core's, clocked the ring's
# registers about 200 ps before the core's (run 7): the ring-to-core
# synchronizers and the ring's outputs then missed hold in that mode only.
# The fix is a chain of buffers on the ring multiplexer's scan clock input,
# which the func mode does not use. This session tries the chain one buffer
# at a time and writes the length that brings the ring's mean latency
# nearest the other registers' at both corners. The ECO stage inserts it.

source flow/open_shift.tcl
open_shift_stage 5_2_route.odb

# Use the tree's own threshold voltage, whose delay scales as the tree's does
# between the corners
set master BUFx2_ASAP7_75t_SL
set report [open $flow_dir/reports/5_3_shift_balance.rpt w]

# Measure the gap between the others' mean and the ring's, at both corners
proc gaps {channel count} {
  set line "chain of $count:"
  set gaps {}
  foreach corner {slow fast} {
    lassign [shift_means $corner] ring rings rest rests
    lappend gaps [expr {$rest - $ring}]
    append line [format " %s ring %.1f ps (%d pins), others %.1f ps (%d pins), gap %.1f ps;" \
      $corner $ring $rings $rest $rests [expr {$rest - $ring}]]
  }
  puts $line
  puts $channel $line
  return $gaps
}

# Lengthen the chain until the ring is late at both corners
# A buffer's delay scales differently from the tree's between the corners, so
# the chosen length is the one with the smallest gap at the worse corner.
# The legalizer must be set up before insert_buffer, which stops in it
# (SIGFPE) otherwise; on the routed placement this moves nothing.
detailed_placement
set count 0
set gaps [gaps $report 0]
set best_count 0
set best_gap [tcl::mathfunc::max {*}[lmap gap $gaps {expr {abs($gap)}}]]
while {[tcl::mathfunc::max {*}$gaps] > 0 && $count < 24} {
  incr count
  insert_ring_delay $count 1 $master
  set gaps [gaps $report $count]
  set worst [tcl::mathfunc::max {*}[lmap gap $gaps {expr {abs($gap)}}]]
  if {$worst < $best_gap} {
    set best_count $count
    set best_gap $worst
  }
}
if {[tcl::mathfunc::max {*}$gaps] > 0} {
  error "24 buffers of $master leave the ring's scan clock early: gaps $gaps ps"
}
set line "chosen: $best_count of $master, gap at most [format %.1f $best_gap] ps at either corner"
puts $line
puts $report $line
close $report

set channel [open $flow_dir/reports/5_3_shift_chain.txt w]
puts $channel "$best_count $master"
close $channel
