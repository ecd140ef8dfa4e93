# Timing ECO on the routed design, fast corner

source flow/open_tree.tcl
open_tree_stage 5_3_eco_edit.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-M7
source flow/eco_nets.tcl
source flow/parasitics.tcl
set block [ord::get_db_block]

# Time the routed wires at the fast corner alone
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
annotate_corners 5_3_eco_fast
report_worst_slack -min

# Repair slew and hold at the fast corner by threshold swaps
# Hold gets the slow session's margin of 8 ps (flow/eco.tcl).
set before [net_pins]
set masters [cell_masters]
repair_slew_by_swaps
repair_hold_by_swaps 8
strip_changed_wires $before

# Write this session's swaps; flow/eco_check.tcl times them at the slow corner
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
write_swaps $masters $flow_dir/reports/5_3_eco_swaps_fast.txt
