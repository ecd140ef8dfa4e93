# The delay chain on the ring's scan clock, shared by the shift-mode balance
# and the ECO stage

# The ring multiplexer's scan clock input, where the ring's delay chain goes
set ::ring_scan_pin u_clocks.u_ring_mux.u_cell/B1

# Put count buffers of master in front of the ring multiplexer's scan input,
# beside the multiplexer, the last one nearest it, numbered from first
proc insert_ring_delay {first count master} {
  set block [ord::get_db_block]
  set mux [$block findInst [lindex [split $::ring_scan_pin /] 0]]
  set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
  set box [$mux getBBox]
  set x [expr {[$box xMin] * $to_um}]
  set y [expr {[$box yMin] * $to_um}]
  for {set i $first} {$i < $first + $count} {incr i} {
    insert_buffer -buffer_cell $master -load_pins [list $::ring_scan_pin] \
      -location [list $x $y] -buffer_name scan_ring_delay_$i -net_name scan_ring_delay_$i
  }
}

