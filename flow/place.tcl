# Placement

source flow/open.tcl
open_stage 2_5_scan.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Place globally from the rough placement of the scan stage
global_placement -skip_initial_place -timing_driven -routability_driven -density 0.60

# Buffer the ports
# buffer_ports skips test_mode, which is under case analysis, so it gets its
# buffer by hand.
estimate_parasitics -placement
buffer_ports -inputs -outputs
insert_buffer -net [get_nets test_mode] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name test_mode_buffer

# Repair slew, capacitance and fanout
repair_design
report_worst_slack -max

# Repair setup at the slow corner, leaving hold to the clock tree stage
repair_timing -setup -skip_last_gasp

# Legalize
detailed_placement
check_placement -verbose

# Stop on an unconnected supply or an unconstrained endpoint
check_power_grid -net VDD
check_power_grid -net VSS
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set problems [utl::redirectStringEnd]
if {$problems ne ""} {
  puts $problems
  error "the constraints leave endpoints untimed"
}

estimate_parasitics -placement
report_stage 3_place
write_db $flow_dir/3_place.odb
