# Timing ECO on the routed design, fast corner, and its routing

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
set before [net_pins]
repair_slew_by_swaps
repair_hold_by_swaps 2
strip_changed_wires $before

# Route the changed nets
# A global route of their own gives them guides, and the detailed route then
# routes the nets that have no wires.
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "$unrouted nets to route after the ECO"
if {$unrouted} {
  global_route -congestion_iterations 50 -congestion_report_file $flow_dir/reports/5_3_eco_congestion.rpt
  detailed_route -output_drc $flow_dir/reports/5_3_eco_drc.rpt -verbose 1
}
if {![design_is_routed]} {
  error "the design has unrouted nets after the ECO"
}

# Time the result at the fast corner
if {$unrouted} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  annotate_corners 5_3_eco_after
}
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
write_db $flow_dir/5_3_eco.odb
