# Ring scan clock delay

# In shift mode the ring's tree, far shorter than the core's, clocked the
# ring's registers about 180 ps (slow) and 128 ps (fast) ahead of the core's
# on run 8's route, so that the ring-to-core synchronizers and the ring's
# outputs missed hold in that mode only. A chain of buffers on the ring
# multiplexer's scan clock input, which the func mode does not use, delays the
# ring's tree in shift mode alone. It is sized here from the trees' arrivals
# at both corners and placed with the trees, so that the routed database has it.

source flow/open_shift.tcl
open_shift_stage 4_1_tree.odb placement
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# Use the tree's own threshold voltage, whose delay scales as the tree's does
# between the corners
set master BUFx2_ASAP7_75t_SL
set report [open $flow_dir/reports/4_2_shift_balance.rpt w]

# Measure the gap between the others' mean and the ring's at both corners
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

# Size the chain from one buffer's delay at each corner
# A buffer's delay scales differently from the tree's between the corners, so
# the length kept is the one with the smallest gap at the worse corner. Each
# measurement times every register's clock, so the chain is sized from the
# first buffer and then corrected by one buffer at most. The legalizer must be
# set up before insert_buffer, which stops in it (SIGFPE) otherwise.
proc worst_gap {gaps} {
  return [tcl::mathfunc::max {*}[lmap gap $gaps {expr {abs($gap)}}]]
}
proc best_length {start steps} {
  set best 1
  set best_gap 1e9
  for {set count 1} {$count <= 24} {incr count} {
    set gap [worst_gap [lmap gap $start step $steps {expr {$gap - $count * $step}}]]
    if {$gap < $best_gap} {
      set best $count
      set best_gap $gap
    }
  }
  return $best
}
detailed_placement
set start [gaps $report 0]
insert_ring_delay 1 1 $master
estimate_parasitics -placement
set gaps [gaps $report 1]
set steps [lmap before $start after $gaps {expr {$before - $after}}]
set count [best_length $start $steps]
if {$count > 1} {
  insert_ring_delay 2 [expr {$count - 1}] $master
  estimate_parasitics -placement
  set gaps [gaps $report $count]
}

# Correct the length by one buffer where the measured step says that this
# brings the gap nearer zero
set steps [lmap before $start after $gaps {expr {($before - $after) / $count}}]
set longer [worst_gap [lmap gap $gaps step $steps {expr {$gap - $step}}]]
set shorter [worst_gap [lmap gap $gaps step $steps {expr {$gap + $step}}]]
if {$longer < [worst_gap $gaps] && $longer <= $shorter} {
  incr count
  insert_ring_delay $count 1 $master
  estimate_parasitics -placement
  set gaps [gaps $report $count]
} elseif {$count > 1 && $shorter < [worst_gap $gaps]} {
  remove_buffers scan_ring_delay_$count
  incr count -1
  estimate_parasitics -placement
  set gaps [gaps $report $count]
}
if {[worst_gap $gaps] > 40.0} {
  error "a chain of $count buffers of $master leaves the ring's scan clock [worst_gap $gaps] ps from the others"
}
detailed_placement
estimate_parasitics -placement
set line "chosen: $count of $master, gap at most [format %.1f [worst_gap $gaps]] ps at either corner"
puts $line
puts $report $line
close $report

# The shift mode's hold is repaired by the shift hold stage that follows
# (flow/shift_hold.tcl), one corner a session, with the gated registers timed.
write_db $flow_dir/4_2_ring.odb
