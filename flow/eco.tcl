# Timing ECO on the routed design

source flow/open_tree.tcl
open_tree_stage 5_2_route.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-M7

# Time the routed wires
source flow/parasitics.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
annotate_corners 5_3_eco_before
puts "before the ECO:"
report_worst_slack -max
report_worst_slack -min
report_tns

# Record every net's pins, so that the nets whose pins move or change size
# can be found
# The three threshold voltages of a cell share one layout, so a swap between
# them leaves the net's wires in place.
set block [ord::get_db_block]
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set master [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}]
      lappend terms [$inst getName]/[[$term getMTerm] getName]@[$inst getLocation]:$master
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}
set before [net_pins]

# Take the wires off every net whose pins changed since the start
# A buffer that repair_design put on a routed net left a wire that made the
# next repair_timing crash (SIGSEGV in dbNet::getSignalWireCount), so each
# edit is followed by this, and the nets are routed again at the end.
proc strip_changed_wires {before} {
  set block [ord::get_db_block]
  set count 0
  dict for {name terms} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $terms} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  puts "wires taken off $count changed nets"
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair what the routed wires show
# Only new and resized cells may move, so the others are locked around the
# legalization.
# The legalizer must be set up before the incremental global route starts,
# or the first insert_buffer stops in it (SIGFPE); on the routed placement
# this moves nothing.
detailed_placement
global_route -start_incremental

# Delay the ring's scan clock by the chain that the shift-mode session chose
# (flow/shift_balance.tcl); the func mode selects clk_ring and does not use it
set channel [open $flow_dir/reports/5_3_shift_chain.txt]
lassign [gets $channel] chain_count chain_master
close $channel
if {![string is integer -strict $chain_count] || $chain_master eq ""} {
  error "reports/5_3_shift_chain.txt holds no chain length and master"
}
source flow/ring_delay.tcl
insert_ring_delay 1 $chain_count $chain_master
puts "ring scan clock: $chain_count buffers of $chain_master"

# Buffer the scan inputs
# The scan stage connects each chain's first scan input to its scan_in port
# after the flow has buffered the ports, so the port drives the flop itself.
# The buffer is left at the port for the legalization below.
foreach port [get_ports scan_in*] {
  set name [get_full_name $port]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set index [string map {[ "" ] ""} [string range $name [string length scan_in] end]]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] \
    -buffer_name scan_in_buffer_$index -net_name scan_in_buffered_$index
  puts "buffered $name"
}

# Upsize clock drivers whose registers see a slow clock edge
# The specification limits the clock slew at a register to 60 ps at the
# typical corner, which the slow corner's slew bounds from above.
set clock_slew_limit 60.0
set clock_drivers {}
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= $clock_slew_limit} continue
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    dict set clock_drivers [get_full_name [get_cells -of_objects $driver]] 1
  }
}
set larger [dict create BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL \
  BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL]
foreach name [dict keys $clock_drivers] {
  set master [[[$block findInst $name] getMaster] getName]
  if {![dict exists $larger $master]} {
    puts "clock slew: $name ($master) has no larger buffer in the list"
    continue
  }
  replace_cell [get_cells $name] [dict get $larger $master]
  puts "clock slew: $name from $master to [dict get $larger $master]"
}

strip_changed_wires $before
repair_design
strip_changed_wires $before

# Repair setup by threshold swaps alone
# Buffering, unbuffering, cloning and sizing on the routed nets left wires
# that crashed their own removal (SIGSEGV in dbWire::destroy), whereas a
# threshold swap keeps the cell's layout and every wire. On run 8 these swaps
# gave most of the gain in any case (240 of 248 resized cells).
repair_timing -setup -skip_last_gasp -repair_tns 20 -sequence vt_swap
strip_changed_wires $before
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [regsub {_ASAP7_75t_(L|R|SL)$} [dict get $masters $name] {}]
         eq [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net whose pins changed, and route them again
set changed 0
set after [net_pins]
dict for {name terms} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $terms} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
puts "$changed nets changed by the ECO"
global_route -end_incremental -congestion_report_file $flow_dir/reports/5_3_eco_congestion.rpt
if {$changed} {
  detailed_route -output_drc $flow_dir/reports/5_3_eco_drc.rpt -verbose 1
}
if {![design_is_routed]} {
  error "the design has unrouted nets after the ECO"
}

# Time the result
extract_parasitics -ext_model_file $::env(RCX_RULES)
annotate_corners 5_3_eco_after
puts "after the ECO:"
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $flow_dir/5_3_eco.odb
