# twa_top functional mode

# Core clock
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# Divided clocks
# Each gate passes one high phase of clk_core in two or four cycles, so the
# divided clocks are named by their master edges: high for 500 ps, then low.
create_generated_clock -name clk_div2 -source [get_ports clk_core] -edges {1 2 5} \
  [get_pins u_clocks.u_div2_gate.u_cell/GCLK]
set_clock_uncertainty -setup 60 [get_clocks clk_div2]
set_clock_uncertainty -hold 10 [get_clocks clk_div2]

# The div4 gate opens once in four core cycles
create_generated_clock -name clk_div4 -source [get_ports clk_core] -edges {1 2 9} \
  [get_pins u_clocks.u_div4_gate.u_cell/GCLK]
set_clock_uncertainty -setup 120 [get_clocks clk_div4]
set_clock_uncertainty -hold 10 [get_clocks clk_div4]

# Ring clock
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold 10 [get_clocks clk_ring]

# Propagate clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Both are held low in functional operation: the clock multiplexers then pass
# clk_core and clk_ring, and every scan flop takes its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# Port budgets against the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

# FC port logic, west edge
set core_arrival [at_mean_arrival clk_core]
set fc_inputs [get_ports {fc_rx_data* fc_rx_valid fc_rx_sof fc_rx_eof fc_rx_port fc_rx_mask* fc_tx_ready}]
set fc_outputs [get_ports {fc_rx_ready fc_tx_data* fc_tx_valid fc_tx_sof fc_tx_eof fc_tx_port fc_tx_mask*}]
set_input_delay {*}$core_arrival -max 400 $fc_inputs
set_input_delay {*}$core_arrival -min 0 $fc_inputs
set_output_delay {*}$core_arrival -max 400 $fc_outputs
set_output_delay {*}$core_arrival -min 0 $fc_outputs

# Divider phase input, north edge
set_input_delay {*}$core_arrival -max 450 [get_ports div_sync]
set_input_delay {*}$core_arrival -min 0 [get_ports div_sync]

# Tunnel engine, east edge
set wan_arrival [at_mean_arrival clk_div4]
set wan_inputs [get_ports {wan_rx_data* wan_rx_valid wan_rx_lane_valid* wan_rx_sof* wan_rx_eof* wan_rx_port* wan_rx_count* wan_tx_ready}]
set wan_outputs [get_ports {wan_rx_ready wan_tx_data* wan_tx_valid wan_tx_lane_valid* wan_tx_sof* wan_tx_eof* wan_tx_port* wan_tx_count*}]
set_input_delay {*}$wan_arrival -max 1800 $wan_inputs
set_input_delay {*}$wan_arrival -min 0 $wan_inputs
set_output_delay {*}$wan_arrival -max 1800 $wan_outputs
set_output_delay {*}$wan_arrival -min 0 $wan_outputs

# Register ring, north edge
set ring_arrival [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_in_data* ring_in_valid ring_in_start}]
set ring_outputs [get_ports {ring_out_data* ring_out_valid ring_out_start}]
set_input_delay {*}$ring_arrival -max 5000 $ring_inputs
set_input_delay {*}$ring_arrival -min 0 $ring_inputs
set_output_delay {*}$ring_arrival -max 5000 $ring_outputs
set_output_delay {*}$ring_arrival -min 0 $ring_outputs

# Resets
# Both resets are asynchronous at their pins and reach only the clear pins of
# the reset synchronizers, which release them in each domain. Their assertion
# keeps a bound of one core period and has no removal check. The input delays
# only give the timer a start for that bound.
set resets [get_ports {rst_core_n rst_ring_n}]
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_ring [get_ports rst_ring_n]
set_max_delay -ignore_clock_latency 1000 -from $resets
set_false_path -hold -from $resets

# Scan ports
# The chains are used only in shift mode. The chip holds scan_in low outside
# test, and scan_out is not read. scan_clk gets no budget here, since it only
# feeds the deselected side of the clock multiplexers.
set_case_analysis 0 [get_ports scan_in*]
set_output_delay 0 -clock clk_core [get_ports scan_out*]
set_false_path -to [get_ports scan_out*]

# Ring crossing
# The ring node reaches the core through two Gray-pointer FIFOs. Each pointer
# bit enters a two-flop synchronizer, and a FIFO word is read across only
# after the pointer that covers it has been synchronized. Both keep a bound of
# one core period without clock latency and have no hold check.
set pointer_syncs [get_pins u_ring_node.u_*_fifo.g_pointer_sync*.first_stage*/D]
set_max_delay -ignore_clock_latency 1000 -to $pointer_syncs
set_false_path -hold -to $pointer_syncs

# Bound the request words read by the core
set request_words [get_cells u_ring_node.u_request_fifo.storage*]
set_max_delay -ignore_clock_latency 1000 -from $request_words -to [get_clocks clk_core]
set_false_path -hold -from $request_words -to [get_clocks clk_core]

# Bound the response words read by the ring node
set response_words [get_cells u_ring_node.u_response_fifo.storage*]
set_max_delay -ignore_clock_latency 1000 -from $response_words -to [get_clocks clk_ring]
set_false_path -hold -from $response_words -to [get_clocks clk_ring]

# Reset copies across the ring crossing
# Each domain's reset state reaches the other side through a reset
# synchronizer, so it keeps the same bound as the pointers.
set reset_copies [get_pins {u_clocks.u_core_reset_ring_sync.first_stage*/D
  u_clocks.u_ring_reset_core_sync.first_stage*/D u_clocks.u_core_reset_echo_sync.first_stage*/D}]
set_max_delay -ignore_clock_latency 1000 -to $reset_copies
set_false_path -hold -to $reset_copies
