# Placement

source flow/open.tcl
open_stage 2_5_scan.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Stop on an unconnected supply or an unconstrained endpoint
proc stop_on_open_ends {} {
  check_power_grid -net VDD
  check_power_grid -net VSS
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints
  set problems [utl::redirectStringEnd]
  if {$problems ne ""} {
    puts $problems
    error "the constraints leave endpoints untimed"
  }
}

# Place globally from the rough placement of the scan stage
global_placement -skip_initial_place -timing_driven -routability_driven -density 0.60

# Stop here for the landing checks
# The cells are legalized first, since the supply check counts a cell off
# its row as unconnected.
if {[info exists ::env(PLACE_GLOBAL_ONLY)]} {
  detailed_placement
  stop_on_open_ends
  write_db $flow_dir/3_1_gplace.odb
  exit
}

# Buffer the ports
# buffer_ports skips test_mode, which is under case analysis, so it gets its
# buffer by hand.
estimate_parasitics -placement
buffer_ports -inputs -outputs
insert_buffer -net [get_nets test_mode] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name test_mode_buffer

# Repair slew, capacitance and fanout
# Limit fanout to 32 loads: Liberty and the SDC set no fanout limit, and
# run 13 left 88 nets of 65 to 119 loads behind one buffer, one of whose
# loads failed the sign-off's slew limit by 1.7 ps on the extracted wires.
set_max_fanout 32 [current_design]
repair_design -slew_margin 15 -cap_margin 10
report_worst_slack -max

# Repair setup at the slow corner with a margin, leaving hold to the clock
# tree stage
# Run 8 lost 71 ps on its worst path from placement to the extracted route
# (28 ps to the clock trees, the rest in routing). The margin carries most of
# that, and the tree stage's repair, with a margin of its own, the rest.
repair_timing -setup -setup_margin 50 -repair_tns 100 -skip_last_gasp

# Legalize
detailed_placement
check_placement -verbose

# Check the placed design again
stop_on_open_ends

estimate_parasitics -placement
report_stage 3_place
write_db $flow_dir/3_place.odb
