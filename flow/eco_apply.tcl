# ECO swaps applied to the routed design

# This session extracts nothing, since extract_parasitics drops the router's
# patches and a database written after it breaks the routing rules (run 10).
source $::env(FLOW_VARS)
source $::env(PLATFORM_TCL)
set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/5_2_route.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Apply each swap, a master of the same layout
source flow/eco_nets.tcl
set count [apply_swaps $flow_dir/reports/5_3_eco_swaps.txt]
puts "$count ECO swaps applied to the routed database"
write_db $flow_dir/5_3_eco.odb
