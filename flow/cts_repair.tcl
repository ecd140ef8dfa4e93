# Timing repair after the clock trees

source flow/open_tree.tcl
open_tree_stage 4_1_tree.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew -setup

# Repair setup, then hold, at the slow and fast corners together
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_stage 4_cts
write_db $flow_dir/4_cts.odb
