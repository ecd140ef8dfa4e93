# Timing repair after the clock trees, slow corner

source flow/open_tree.tcl
open_tree_stage 4_2_shift.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew -setup
report_worst_slack -max

# Repair slew and setup with a margin
# Run 8 lost 44 ps on its worst path from here to the extracted route, 25 of
# them in the slew repair at global routing.
# Limit fanout to 32 loads: Liberty and the SDC set no fanout limit, and
# run 13 left 88 nets of 65 to 119 loads behind one buffer, one of whose
# loads failed the sign-off's slew limit by 1.7 ps on the extracted wires.
set_max_fanout 32 [current_design]
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin 40 -repair_tns 100

# Repair hold at the slow corner
# The margin covers the change from estimated to extracted wires and the
# fc_rx inputs' misses at sign-off on run 8 (2.8 ps at this corner, 7.8 ps at
# the fast one).
set hold_before [llength [get_cells -quiet hold*]]
repair_timing -hold -hold_margin 15 -max_buffer_percent 10
puts "hold buffers at the slow corner: $hold_before before, [llength [get_cells -quiet hold*]] after"
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_stage 4_3_setup
write_db $flow_dir/4_3_setup.odb
