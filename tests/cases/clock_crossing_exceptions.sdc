# Exceptions across the div2 crossing

# Cut the register file's tape login bit from div2
# The specification allows no such false path, so the clock check must list
# the pair as untimed and fail.
set_false_path -from [get_cells u_ring_node.u_register_file.login_tape*] -to [get_clocks clk_div2]

# Give the WAN receive events two div2 cycles
# The pairs stay timed, so they must stay in the crossing.
set_multicycle_path -setup 2 -from [get_cells u_wan_rx.event_data*] -to [get_cells u_engine.u_pipeline.e0_event*]
set_multicycle_path -hold 1 -from [get_cells u_wan_rx.event_data*] -to [get_cells u_engine.u_pipeline.e0_event*]

# Drop the hold check of the FC receive events into div2
# The pairs keep their setup check and stay in the crossing.
set_false_path -hold -from [get_cells u_fc_rx.u_events.entries*] -to [get_clocks clk_div2]
