# Hold slack of every endpoint on one netlist under three wire models
#
# The hold repairs before detailed routing time the wires by placement
# estimates (tree, setup and hold stages) or global routes (the shift hold
# stage at global route), and the sign-off by extracted wires. This script
# writes each endpoint's worst hold slack under one model, for one mode and
# one corner, so that flow/hold_drift_report.tcl can measure the change
# between the models on the same netlist.
#
# FLOW_CORNERS names the corner (slow or fast), DRIFT_MODE the mode (func or
# shift), DRIFT_ODB the database and DRIFT_OUT the file prefix. On a database
# before detailed routing (5_1_shift.odb) it writes PREFIX.groute.txt and
# PREFIX.placement.txt; on a routed one (5_2_route.odb) PREFIX.extracted.txt.

set mode $::env(DRIFT_MODE)
set odb $::env(DRIFT_ODB)
set prefix $::env(DRIFT_OUT)
set routed [string match 5_2_* $odb]

proc write_slacks {file} {
  set paths [find_timing_paths -path_delay min -slack_max 100 -group_path_count 500000 -endpoint_path_count 1]
  set channel [open $file w]
  puts $channel "# worst hold slack in ps of each endpoint below 100 ps, written by flow/hold_drift.tcl"
  foreach path $paths {
    puts $channel [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  close $channel
  puts "hold drift: [llength $paths] endpoints written to $file"
}

if {$mode eq "func"} {
  source flow/open_tree.tcl
  open_tree_stage $odb
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-M7
  if {$routed} {
    source flow/parasitics.tcl
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    annotate_corners [file rootname $odb]_drift_$::env(FLOW_CORNERS)
  } else {
    set_global_routing_layer_adjustment M2 0.50
    set_global_routing_layer_adjustment M3 0.40
    set_global_routing_layer_adjustment M4-M7 0.20
    global_route -start_incremental
    estimate_parasitics -global_routing
  }
} elseif {$mode eq "shift"} {
  source flow/shift_session.tcl
  open_shift_late $odb {} [expr {$routed ? "extracted" : "global_routing"}]
  set_false_path -hold -from [get_ports scan_en]
} else {
  error "DRIFT_MODE must be func or shift, not $mode"
}

if {$routed} {
  write_slacks $prefix.extracted.txt
} else {
  write_slacks $prefix.groute.txt
  # The tree, setup and hold stages' model: placement estimates, with the
  # clock nets on M5
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  write_slacks $prefix.placement.txt
}
