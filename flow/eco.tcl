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

# Repair what the routed wires show
# The edits are made outside any incremental global route: inside one, the
# wires of the nets that insert_buffer, repair_design or repair_timing had
# changed crashed their own removal (run 8). Each edit is followed by the
# removal of the changed nets' wires, and the next stage routes them again.
# The legalizer must be set up before the first insert_buffer, which stops in
# it (SIGFPE) otherwise; on the routed placement this moves nothing.
detailed_placement

# Repair slew with a small margin
# Any buffer here means a new detailed route of the whole block (about an
# hour), so the margins are smaller than before routing: 5% on slew, 2 ps on
# hold, where sign-off read 1.6 ps worse than the flow on run 8.
repair_design -slew_margin 5
strip_changed_wires $before

# Repair setup by threshold swaps first, since a swap keeps the cell's layout
# and every wire, then by sizing and buffering
repair_timing -setup -skip_last_gasp -repair_tns 100 -sequence vt_swap
strip_changed_wires $before
repair_timing -setup -skip_last_gasp -repair_tns 100
strip_changed_wires $before

# Repair hold at the slow corner
repair_timing -hold -hold_margin 2 -max_buffer_percent 2
strip_changed_wires $before

# Legalize the new and resized cells only
legalize_changed $masters
strip_changed_wires $before

report_worst_slack -max
report_worst_slack -min
write_db $flow_dir/5_3_eco_edit.odb
