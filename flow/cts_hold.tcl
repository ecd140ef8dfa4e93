# Hold repair after the clock trees, fast corner

# This session loads the fast corner alone, as sign-off times each corner
# alone. With both loaded, the divided clocks took the slow corner's latency
# up to their dividers at the fast corner too (run 4), and the flow repaired
# misses that sign-off does not see.
source flow/open_tree.tcl
open_tree_stage 4_3_setup.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_worst_slack -min

# Repair hold with this corner's margin (flow/hold_margins.tcl), the scan
# inputs left to the shift hold stages and the HB delay cells allowed
source flow/hold_margins.tcl
skip_scan_input_hold
allow_delay_cells
set margin [hold_margin func fast]
set hold_before [llength [get_cells -quiet hold*]]
repair_timing -hold -hold_margin $margin -max_buffer_percent 10
puts "hold buffers at the fast corner, margin $margin ps: $hold_before before, [llength [get_cells -quiet hold*]] after"
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -min
write_db $flow_dir/4_cts.odb
