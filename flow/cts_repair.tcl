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
# Lift the func constraints' hold of scan_in for the slew repair
# With scan_in at 0 repair_design takes the nets from the scan inputs to the
# chain heads for constants and leaves their slew, which the shift mode and
# the sign-off's slew check still see. The tree stage orders the chains by
# clock leaf, so a head can lie across the block from its input: in run 33 a
# BUFx2 at scan_in[3] drove a head 250 um away, 569 ps here and 377 ps at SS
# on the routed wires, against the limit of 320 ps.
unset_case_analysis [get_ports scan_in*]
repair_design -slew_margin 15 -cap_margin 10
set_case_analysis 0 [get_ports scan_in*]
repair_timing -setup -setup_margin 40 -repair_tns 100

# Repair hold at the slow corner
# The margin is derived in flow/hold_margins.tcl. The scan inputs are left to
# the shift hold stages, and the HB delay cells are allowed.
source flow/hold_margins.tcl
skip_scan_input_hold
allow_delay_cells
set margin [hold_margin func slow]
set hold_before [llength [get_cells -quiet hold*]]
repair_timing -hold -hold_margin $margin -max_buffer_percent 10
puts "hold buffers at the slow corner, margin $margin ps: $hold_before before, [llength [get_cells -quiet hold*]] after"
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_stage 4_3_setup
write_db $flow_dir/4_3_setup.odb
