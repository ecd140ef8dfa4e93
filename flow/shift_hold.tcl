# Shift-mode hold repair after the clock trees, one corner
#
# The shift tree stage sizes the ring's scan clock delay with both corners
# loaded and the kit's clock gates, which pass no clock edge while scan_en
# holds SE at 1, so it does not see the registers behind the div2 and div4
# gates. This stage repairs the shift mode's hold with the clock gates timed
# as the sign-off times them and one corner loaded (flow/shift_session.tcl):
# with both corners loaded, a divided clock takes the slow corner's latency up
# to its gate at the fast corner too, which hid misses at the synchronizers'
# first stages in run 16. The slow session runs first and the fast one from
# its database. Wires are placement estimates, as in the func-mode stages.

source flow/shift_session.tcl
source flow/hold_margins.tcl
open_shift_late $::env(SHIFT_IN) {} placement
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
allow_delay_cells
report_worst_slack -min

set margin [hold_margin shift $corner]
set hold_before [llength [get_cells -quiet hold*]]
repair_timing -hold -hold_margin $margin -max_buffer_percent 10
puts "hold buffers in the shift mode at the $corner corner, margin $margin ps: $hold_before before,\
  [llength [get_cells -quiet hold*]] after"
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
write_db $flow_dir/$::env(SHIFT_OUT)
