# Global routing

source flow/open_tree.tcl
open_tree_stage 4_cts.odb

# Route signals on M2 to M7
# M1 holds the cell pins and rails, and M8 and M9 the supply mesh.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-M7

# Reserve more of M2 and M3 for pin access
# Global routing with the platform's 0.25 everywhere fills the lower layers,
# where detailed routing then spends most of its time. With 0.35 and 0.30 the
# first detailed pass still left 49,380 violations, two thirds of them on M2.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.20

# Route and report congestion
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $flow_dir/reports/5_1_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair slew, then setup, on global-route parasitics
# The repair moves reroute their nets as they go, and each round ends with a
# legalization and an incremental route of the moved cells' nets. The tree
# stage's setup margin leaves this repair few endpoints. On run 8 the
# global-route parasitics read 39 ps worse than the extracted wires, so no
# margin is added here.
# Limit fanout to 32 loads: Liberty and the SDC set no fanout limit, and
# run 13 left 88 nets of 65 to 119 loads behind one buffer, one of whose
# loads failed the sign-off's slew limit by 1.7 ps on the extracted wires.
set_max_fanout 32 [current_design]
# The func constraints hold scan_in at 0, so the case is lifted for the slew
# repair of the nets from the scan inputs to the chain heads, as in the tree
# stage's repair (flow/cts_repair.tcl).
unset_case_analysis [get_ports scan_in*]
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports scan_in*]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/5_1_congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
repair_timing -setup -repair_tns 100 -skip_last_gasp
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/5_1_congestion_timing.rpt
check_placement -verbose

# Repair antennas on the global routes
# The kit's technology LEF has no antenna rules, so this finds nothing unless
# the rules are added.
if {[check_antennas -report_file $flow_dir/reports/5_1_antennas.rpt]} {
  repair_antennas -iterations 5
  check_placement -verbose
}

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_stage 5_1_groute
write_db $flow_dir/5_1_groute.odb
