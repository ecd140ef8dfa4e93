# The delay chain on the ring's scan clock, shared by the shift-mode balance
# and the ECO stage

# The ring multiplexer's scan clock input, where the ring's delay chain goes
set ::ring_scan_pin u_clocks.u_ring_mux.u_cell/B1

# Put count buffers of master in front of the ring multiplexer's scan input,
# numbered from first
# The buffers are left at the multiplexer's pin, and the ECO's legalization
# places them.
proc insert_ring_delay {first count master} {
  for {set i $first} {$i < $first + $count} {incr i} {
    insert_buffer -buffer_cell $master -load_pins [list $::ring_scan_pin] \
      -buffer_name scan_ring_delay_$i -net_name scan_ring_delay_$i
  }
}
