# ECO hold at the fast corner after every swap
# The slow corner's last session speeds cells up after the fast session has
# timed hold, so the fast corner is timed once more with all swaps in place.
# This session changes nothing and stops the flow on a hold miss.

source flow/open_tree.tcl
open_tree_stage 5_3_eco_edit.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-M7
source flow/eco_nets.tcl
source flow/parasitics.tcl

# Apply the swaps of the later sessions
# The database holds the slow session's swaps already.
foreach name {fast shift check} {
  set count [apply_swaps $flow_dir/reports/5_3_eco_swaps_$name.txt]
  puts "$count swaps of the $name session applied"
}

# Time the routed wires at the fast corner alone
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
annotate_corners 5_3_eco_hold
report_checks -path_delay min -group_path_count 5 -fields {fanout} > $flow_dir/reports/5_3_eco_hold_fast.paths.rpt
report_worst_slack -min

# Stop on a hold miss, or write the stage's report
stop_on_hold
set channel [open $flow_dir/reports/5_3_eco_hold_fast.rpt w]
puts $channel [format "worst hold slack %.2f ps at the fast corner after every ECO swap" [worst_slack -min]]
set below [llength [find_timing_paths -path_delay min -slack_max 8 -group_path_count 10000 -endpoint_path_count 1]]
puts $channel "$below endpoints below the ECO's hold margin of 8 ps"
close $channel
