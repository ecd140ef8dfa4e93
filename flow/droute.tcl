# Detailed routing

source flow/open_tree.tcl
open_tree_stage 5_1_groute.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-M7

# Route on the global guides kept in the database

detailed_route -output_drc $flow_dir/reports/5_2_route_drc.rpt -drc_report_iter_step 10 -verbose 1

# Repair antennas and route the repaired nets again
for {set round 1} {$round <= 3} {incr round} {
  if {![check_antennas -report_file $flow_dir/reports/5_2_antennas_$round.rpt]} break
  puts "antenna repair, round $round"
  repair_antennas
  detailed_route -output_drc $flow_dir/reports/5_2_route_drc.rpt -verbose 1
}

# Stop on an unrouted net
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
write_db $flow_dir/5_2_route.odb
