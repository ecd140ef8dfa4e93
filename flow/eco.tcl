# Timing ECO on the routed design, slow corner

source flow/open_tree.tcl
open_tree_stage 5_2_route.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-M7

# Time the routed wires
source flow/parasitics.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
annotate_corners 5_3_eco_before
puts "before the ECO:"
report_worst_slack -max
report_worst_slack -min
report_tns

# Record every net's pins
source flow/eco_nets.tcl
set block [ord::get_db_block]
set before [net_pins]
set masters [cell_masters]


# Repair what the routed wires show by threshold swaps
# Any new or resized cell means a new detailed route of the whole block: on
# run 8's route the ECO's route of 666 changed nets ran pin access for every
# cell and a first pass at 40 GB. The three flavours of a cell share one
# layout, so swaps among them keep every wire. Slew is repaired by speeding up
# drivers, setup by the resizer's threshold swaps, and hold by slowing down
# the failing paths' cells, each to the sign-off's own limits. Hold is
# repaired to 8 ps: the chip times its four instances flat, where hold inside
# an ASAP7 block read 4 to 6 ps worse than in the block alone, and sign-off
# read 1.6 ps worse than the flow on run 8. The swaps are made here and not by
# repair_timing, whose threshold swaps crashed (SIGSEGV in the global
# router's callback on swapMaster) on this database read back from disk.
repair_slew_by_swaps
# A swap to a faster flavour can slow the paths through its inputs a little,
# so setup is repaired in rounds: run 12's single round left -0.39 ps at an
# endpoint that had passed before it. Each round aims at 9 ps: the release
# signed off at +8.5 ps at the slow corner, where its route alone had come
# out at +8.53 ps, and run 23's route came out at +2.04 ps, which an aim of
# 1 ps left as it was. Its worst 20 endpoints had 7 below 8.5 ps, all on
# clk_core paths of 10 to 15 cells into u_data_buffer (run 23's path
# report), and the SLVT share was 4.7% of the 32% allowed. The half ps over
# 8.5 allows for the sign-off's own extraction and for the check session's
# setup after the fast corner's hold swaps (flow/eco_check.tcl).
set ::setup_aim 9.0
for {set round 1} {$round <= 4} {incr round} {
  set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  if {![llength $worst] || [get_property $worst slack] >= $::setup_aim} break
  puts "setup round $round"
  repair_setup_by_swaps $::setup_aim
}
repair_hold_by_swaps 8
strip_changed_wires $before

report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Write the swaps, and a database for the fast-corner session to time
# extract_parasitics dropped the router's patches from this session's
# database (run 10), so it only serves the next session's timing, and the
# swaps are applied to the routed database by flow/eco_apply.tcl.
write_swaps $masters $flow_dir/reports/5_3_eco_swaps_slow.txt
write_db $flow_dir/5_3_eco_edit.odb
