# Arcs of a timing model

lassign $argv lib_file mode
set input [open $lib_file]
set text [read $input]
close $input

# Count the arcs of each pin
set arcs [dict create]
set pin ""
foreach line [split $text "\n"] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    dict set arcs $pin 0
  } elseif {$pin ne "" && [regexp {^\s*related_pin\s*:} $line]} {
    dict incr arcs $pin
  }
}

# Find the ports that the mode times without an arc
switch $mode {
  func { set timed {fc_* wan_* ring_* div_sync} }
  shift { set timed {scan_in* scan_out*} }
  default { error "mode is $mode, and must be func or shift" }
}
set checked 0
set without {}
dict for {name count} $arcs {
  foreach pattern $timed {
    if {[string match $pattern $name]} {
      incr checked
      if {$count == 0} {
        lappend without $name
      }
    }
  }
}
if {$checked == 0 || [llength $without] > 0} {
  puts "FAIL arcs: $lib_file has no arc on [llength $without] of $checked ports timed in $mode: [lrange [lsort -dictionary $without] 0 4]"
  exit 1
}
puts "PASS arcs: $lib_file has arcs on all $checked ports timed in $mode"
