# Timing ECO on the routed design

source flow/open_tree.tcl
open_tree_stage 5_2_route.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-M7

# Time the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "before the ECO:"
report_worst_slack -max
report_worst_slack -min
report_tns

# Record every net's pins, so that the nets whose pins move can be found
set block [ord::get_db_block]
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach term [$net getITerms] {
      lappend terms [[$term getInst] getName]/[[$term getMTerm] getName]@[[$term getInst] getLocation]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}
set before [net_pins]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair what the routed wires show
# Only new and resized cells may move, so the others are locked around the
# legalization.
global_route -start_incremental
repair_design
repair_timing -setup -skip_last_gasp -repair_tns 20
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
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
puts "after the ECO:"
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $flow_dir/5_3_eco.odb
