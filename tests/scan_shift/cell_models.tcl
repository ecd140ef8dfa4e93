# Cell models from the Liberty functions

set env_file [lindex $argv 0]
set models_file [lindex $argv 1]
source $env_file

# Translate a Liberty expression into Verilog
proc verilog_expression {text} {
  set result [string map {! ~ * & + |} $text]
  if {[regexp {[^A-Za-z0-9_ ()~&|^]} $result]} {
    error "cannot translate Liberty function \"$text\""
  }
  return $result
}

# Write one cell's module
proc write_cell {channel name pins functions ff gate} {
  set ports [lsort [dict keys $pins]]
  puts $channel "module $name ([join $ports {, }]);"
  foreach port $ports {
    puts $channel "  [dict get $pins $port] $port;"
  }

  # Model a clock gate by its latch, since its state table is not read
  if {[dict size $gate]} {
    set clock [dict get $gate clock]
    puts $channel "  reg enable_latched;"
    puts $channel "  always @*"
    puts $channel "    if (!$clock) enable_latched = [dict get $gate enable] | [dict get $gate test];"
    puts $channel "  assign [dict get $gate out] = $clock & enable_latched;"
    puts $channel "endmodule"
    return
  }

  if {[dict size $ff]} {
    set state [dict get $ff state]
    puts $channel "  reg $state;"
    puts $channel "  wire [dict get $ff inverse] = ~$state;"
    puts $channel "  wire clock = [dict get $ff clocked_on];"
    set events "posedge clock"
    foreach kind {clear preset} {
      if {[dict exists $ff $kind]} {
        puts $channel "  wire $kind = [dict get $ff $kind];"
        append events " or posedge $kind"
      }
    }
    puts $channel "  always @($events)"
    set keyword "if"
    if {[dict exists $ff clear]} {
      puts $channel "    if (clear) $state <= 1'b0;"
      set keyword "else if"
    }
    if {[dict exists $ff preset]} {
      puts $channel "    $keyword (preset) $state <= 1'b1;"
      set keyword "else if"
    }
    set indent [expr {$keyword eq "if" ? "    " : "    else "}]
    puts $channel "$indent$state <= [dict get $ff next_state];"
  }
  dict for {port function} $functions {
    puts $channel "  assign $port = $function;"
  }
  puts $channel "endmodule"
}

# Read every standard cell library of the slow corner
# Each output becomes one assignment of its Liberty function, and each ff group
# one always block. The kit's Verilog models (with UDPs and timing checks) and
# yosys read_liberty (which splits each sum of products into gates) make the
# full netlist compile several times slower. Other cells whose state is a
# latch or a state table get no model, so a netlist that uses one stops the
# run at the model check.
set channel [open $models_file w]
set written 0
foreach lib $::env(SLOW_LIB_FILES) {
  if {[string match *fakeram* $lib]} {
    continue
  }
  set input [open "|gzip -dcf $lib | grep -E {^\\s*(cell|pin|direction|function|ff|clocked_on|next_state|clear|preset|latch|statetable|clock_gat\\w+)\\b}"]
  set cell ""
  while {[gets $input line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
      if {$cell ne "" && $usable} {
        write_cell $channel $cell $pins $functions $ff $gate
        incr written
      }
      set cell $name
      set usable 1
      set pins [dict create]
      set functions [dict create]
      set ff [dict create]
      set gate [dict create]
      set gating ""
      set pin ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> pin]} {
    } elseif {[regexp {^\s*direction\s*:\s*"?(input|output)"?} $line -> direction] && $pin ne ""} {
      dict set pins $pin $direction
    } elseif {[regexp {^\s*function\s*:\s*"([^"]*)"} $line -> text] && $pin ne ""} {
      dict set functions $pin [verilog_expression $text]
    } elseif {[regexp {^\s*ff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)} $line -> state inverse]} {
      dict set ff state $state
      dict set ff inverse $inverse
    } elseif {[regexp {^\s*(clocked_on|next_state|clear|preset)\s*:\s*"([^"]*)"} $line -> key text]} {
      dict set ff $key [verilog_expression $text]
    } elseif {[regexp {^\s*clock_gating_integrated_cell\s*:\s*"?(\w+)"?} $line -> gating]} {
    } elseif {[regexp {^\s*clock_gate_(enable|test|clock|out)_pin\s*:\s*true} $line -> role] && $pin ne ""} {
      dict set gate $role $pin
    } elseif {[regexp {^\s*latch\s*\(} $line]} {
      set usable 0
    } elseif {[regexp {^\s*statetable\s*\(} $line] && $gating ne "latch_posedge_precontrol"} {
      set usable 0
    }
  }
  if {$cell ne "" && $usable} {
    write_cell $channel $cell $pins $functions $ff $gate
    incr written
  }
  close $input
}
close $channel
puts "cell models: $written cells written to $models_file"
