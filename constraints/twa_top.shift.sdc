# twa_top scan shift mode

# Scan clock
# The clock multiplexers at clk_core and clk_ring select scan_clk, and both
# clock gates pass every edge, so this one clock replaces all four.
create_clock -name clk_scan -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks clk_scan]
set_clock_uncertainty -hold 10 [get_clocks clk_scan]

# Propagate clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Both are held high while the chains shift: test_mode selects the scan clock
# and opens the clock gates, and scan_en selects every scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Resets
# Both resets stay released while the chains shift, so their asynchronous
# paths to the reset synchronizers are not timed in this mode.
set_case_analysis 1 [get_ports {rst_core_n rst_ring_n}]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs twice as much, since their views are typical only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 8 [get_ports {wan_tx_* wan_rx_ready}]

# Port budgets against the mean clock arrival at the registers
# Every port but the scan clock gets a budget, the functional clock inputs
# included, since they only feed the deselected side of the multiplexers.
source /opt/signoff/sdc.tcl
set scan_arrival [at_mean_arrival clk_scan]
set_input_delay {*}$scan_arrival -max 2000 [all_inputs -no_clocks]
set_input_delay {*}$scan_arrival -min 0 [all_inputs -no_clocks]
set_output_delay {*}$scan_arrival -max 2000 [all_outputs]
set_output_delay {*}$scan_arrival -min 0 [all_outputs]
