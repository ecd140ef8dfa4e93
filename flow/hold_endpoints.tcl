# The endpoints that a hold repair sees below its margin, by cause
#
# CAUSE_ODB names the database before the repair, CAUSE_MARGIN the repair's
# margin in ps and CAUSE_OUT the report; FLOW_CORNERS names the one corner
# loaded. The session opens the database as the hold stages do (functional
# constraints with scan_en free, propagated clocks, placement estimates) and
# puts each endpoint below the margin under one cause: a scan input (SI pin),
# an SRAM input by pin name, an output port, or a data pin by the clocks of
# its worst hold path, launch to capture. For each cause it gives the count,
# the worst slack and the slack that the repair must make up in all (the sum
# of margin less slack), which sets how many buffers it takes.

source flow/open_tree.tcl
open_tree_stage $::env(CAUSE_ODB)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set margin $::env(CAUSE_MARGIN)

set paths [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1]
if {![llength $paths]} {
  error "no endpoint below $margin ps"
}
set count [dict create]
set worst [dict create]
set debt [dict create]
set detail [open $::env(CAUSE_OUT).pins w]
foreach path $paths {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  set slack [get_property $path slack]
  if {[get_property $pin is_port]} {
    set cause "output port"
  } else {
    set inst [get_cells -of_objects $pin]
    set lib_pin [get_property $pin lib_pin_name]
    set cell [get_property $inst ref_name]
    if {[string match fakeram* $cell]} {
      set cause "SRAM [regsub {_in.*$|\[.*$} $lib_pin {}]"
    } elseif {$lib_pin eq "SI"} {
      set cause "scan input"
    } else {
      set launch [get_property [get_property $path startpoint_clock] full_name]
      set capture [get_property [get_property $path endpoint_clock] full_name]
      set cause "$lib_pin pin $launch to $capture"
    }
  }
  dict incr count $cause
  if {![dict exists $worst $cause] || $slack < [dict get $worst $cause]} {
    dict set worst $cause $slack
  }
  dict set debt $cause [expr {([dict exists $debt $cause] ? [dict get $debt $cause] : 0.0) + $margin - $slack}]
  puts $detail [list $name $slack $cause [get_full_name [get_property $path startpoint]]]
}
close $detail
set out [open $::env(CAUSE_OUT) w]
puts $out "Endpoints of $::env(CAUSE_ODB) below a hold margin of $margin ps at the $::env(FLOW_CORNERS) corner, by cause (flow/hold_endpoints.tcl)"
puts $out [format "  %-36s %8s %10s %14s" cause endpoints "worst ps" "sum below ps"]
foreach {cause number} [lsort -stride 2 -index 1 -integer -decreasing $count] {
  puts $out [format "  %-36s %8d %10.1f %14.0f" $cause $number [dict get $worst $cause] [dict get $debt $cause]]
}
close $out
puts [exec cat $::env(CAUSE_OUT)]
