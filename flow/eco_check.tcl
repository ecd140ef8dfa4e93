# Timing ECO on the routed design, slow corner again
# The fast and shift sessions' hold swaps slow down cells that setup paths
# may share, and the slow session never saw them. This session applies them, times the
# slow corner again and repairs setup by threshold swaps that leave the hold
# swaps alone. It then writes every swap of the three sessions for
# flow/eco_apply.tcl.

source flow/open_tree.tcl
open_tree_stage 5_3_eco_edit.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-M7
source flow/eco_nets.tcl
source flow/parasitics.tcl

set fast_file $flow_dir/reports/5_3_eco_swaps_fast.txt
set shift_file $flow_dir/reports/5_3_eco_swaps_shift.txt
puts "[apply_swaps $fast_file] fast-corner swaps applied"
puts "[apply_swaps $shift_file] shift-mode swaps applied"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
annotate_corners 5_3_eco_check
puts "after the fast-corner swaps:"
report_worst_slack -max
report_worst_slack -min

set masters [cell_masters]
set keep [concat [swapped_cells $fast_file] [swapped_cells $shift_file]]

# The fast session's hold swaps slow some drivers down, which the slow corner's
# slew feels most: repair slew again, leaving those swaps alone. Like the
# setup swaps below, these speed cells up after the fast corner's hold was
# timed, and no session of the flow times that corner again; the sign-off does.
repair_slew_by_swaps $keep
# The same setup aim as flow/eco.tcl
set ::setup_aim 9.0
for {set round 1} {$round <= 4} {incr round} {
  set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  if {![llength $worst] || [get_property $worst slack] >= $::setup_aim} break
  puts "setup round $round"
  repair_setup_by_swaps $::setup_aim $keep
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
write_swaps $masters $flow_dir/reports/5_3_eco_swaps_check.txt

# Stop on slew left over: the swaps cannot mend it, and the sign-off fails on
# it (run 13 went through finish and an hour of sign-off with six loads over)
stop_on_slew

# Every swap, in the order made
set all {}
foreach name {slow fast shift check} {
  set channel [open $flow_dir/reports/5_3_eco_swaps_$name.txt]
  append all [read $channel]
  close $channel
}
set channel [open $flow_dir/reports/5_3_eco_swaps.txt w]
puts -nonewline $channel $all
close $channel
