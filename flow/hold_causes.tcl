# The endpoints behind one stage's hold buffers, by cause
#
# CAUSE_ODB names the stage's database, CAUSE_BUFFERS a file with the names
# of the buffers that the stage inserted (one a line), CAUSE_OUT the report.
# FLOW_CORNERS names the one corner loaded, as in the stage. The session
# opens the database as the hold stages do (functional constraints with
# scan_en free, propagated clocks, placement estimates) and follows each
# buffer's output through buffers to the pins that it feeds. Each pin is put
# under one cause:
#   scan input     an SI pin (a chain link, or a chain's first register)
#   SRAM           a macro's input pin, by pin name
#   output port    a port of the block
#   crossing       a register's D pin (or another data pin), by the clocks
#                  of its worst hold path, launch to capture
# A pin that fits none of these stops the script.

source flow/open_tree.tcl
open_tree_stage $::env(CAUSE_ODB)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set block [ord::get_db_block]

set channel [open $::env(CAUSE_BUFFERS)]
set names [lsearch -all -inline -not [split [read $channel] "\n"] ""]
close $channel
if {![llength $names]} {
  error "no buffer names in $::env(CAUSE_BUFFERS)"
}

# The pins that a buffer feeds, past further buffers
proc fed_pins {inst} {
  set pins {}
  set pending [list [[$inst findITerm Y] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach bterm [$net getBTerms] {
      lappend pins [list port [$bterm getName]]
    }
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set load [$term getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend pending [[$load findITerm Y] getNet]
      } else {
        lappend pins [list pin $term]
      }
    }
  }
  return $pins
}

set causes [dict create]
set buffer_causes [dict create]
set seen [dict create]
set detail [open $::env(CAUSE_OUT).pins w]
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no buffer $name in $::env(CAUSE_ODB)"
  }
  set own {}
  foreach entry [fed_pins $inst] {
    lassign $entry kind object
    if {$kind eq "port"} {
      set cause "output port"
      set pin_name $object
    } else {
      set load [$object getInst]
      set pin [[$object getMTerm] getName]
      set pin_name "[$load getName]/$pin"
      if {[[$load getMaster] isBlock]} {
        set cause "SRAM [regsub {_in.*$|\[.*$} $pin {}]"
      } elseif {$pin eq "SI"} {
        set cause "scan input"
      } else {
        set sta_pin [get_pins -quiet $pin_name]
        if {$sta_pin eq ""} {
          error "no timing pin $pin_name"
        }
        set path [lindex [find_timing_paths -path_delay min -to $sta_pin] 0]
        if {$path eq ""} {
          set cause "untimed data pin"
        } else {
          set launch [get_property [get_property $path startpoint_clock] full_name]
          set capture [get_property [get_property $path endpoint_clock] full_name]
          set cause "data pin $launch to $capture"
        }
      }
    }
    lappend own $cause
    # Count each fed pin once, under the first buffer that reaches it
    if {[dict exists $seen $pin_name]} continue
    dict set seen $pin_name 1
    dict incr causes $cause
    puts $detail [list $name $pin_name $cause]
  }
  set own [lsort -unique $own]
  dict incr buffer_causes [expr {[llength $own] == 1 ? [lindex $own 0] : "mixed: [join $own {, }]"}]
}
close $detail

set out [open $::env(CAUSE_OUT) w]
puts $out "Pins fed by [llength $names] hold buffers of $::env(CAUSE_ODB), by cause (flow/hold_causes.tcl)"
foreach {cause count} [lsort -stride 2 -index 1 -integer -decreasing $causes] {
  puts $out [format "  %-40s %6d" $cause $count]
}
puts $out "The buffers by the cause of the pins that each feeds"
foreach {cause count} [lsort -stride 2 -index 1 -integer -decreasing $buffer_causes] {
  puts $out [format "  %-40s %6d" $cause $count]
}
close $out
puts [exec cat $::env(CAUSE_OUT)]
