# Detailed routing

source flow/open_tree.tcl
open_tree_stage 5_1_shift.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-M7

# Route on the global guides kept in the database
# DROUTE_END_ITER, when set, is the router's last pass, counted from 0. The
# wires are then kept with their violations, for a first look at the layout.
set end_iteration {}
if {[info exists ::env(DROUTE_END_ITER)] && $::env(DROUTE_END_ITER) ne ""} {
  set end_iteration [list -droute_end_iter $::env(DROUTE_END_ITER)]
}
detailed_route -output_drc $flow_dir/reports/5_2_route_drc.rpt -drc_report_iter_step 10 -verbose 1 {*}$end_iteration

# Repair antennas and route the repaired nets again
for {set round 1} {$round <= 3} {incr round} {
  if {![check_antennas -report_file $flow_dir/reports/5_2_antennas_$round.rpt]} break
  puts "antenna repair, round $round"
  repair_antennas
  detailed_route -output_drc $flow_dir/reports/5_2_route_drc.rpt -verbose 1 {*}$end_iteration
}

# Stop on an unrouted net, unless the router was stopped early
if {![llength $end_iteration] && ![design_is_routed]} {
  error "the design has unrouted nets"
}
write_db $flow_dir/5_2_route.odb
