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
# endpoint that had passed before it. Each round aims at 1 ps.
for {set round 1} {$round <= 4} {incr round} {
  set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  if {![llength $worst] || [get_property $worst slack] >= 1.0} break
  puts "setup round $round"
  repair_setup_by_swaps 1.0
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
