# Clock tree with a late div2 root

source flow/open.tcl
open_stage 4_cts.odb

# Put four delay cells between the div2 gate and its tree
# Each is inserted right after the gate, so they form one chain ahead of the
# tree's root buffer and delay every div2 register alike.
for {set index 1} {$index <= 4} {incr index} {
  set root [get_nets -of_objects [get_pins u_clocks.u_div2_gate.u_cell/GCLK]]
  insert_buffer -net $root -buffer_cell HB4xp67_ASAP7_75t_R -buffer_name late_div2_$index
  puts "delay cell late_div2_$index added after u_clocks.u_div2_gate.u_cell/GCLK"
}
detailed_placement

# Write the database beside the clock check's scratch files
file mkdir build/check_clocks
write_db build/check_clocks/late_div2.odb
