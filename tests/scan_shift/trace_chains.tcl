# Scan chain trace on a netlist

source $::env(FLOW_VARS)
suppress_message ORD 2011
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
puts "scan trace: reading $::env(SCAN_NETLIST)"
read_verilog $::env(SCAN_NETLIST)
link_design twa_top
set block [ord::get_db_block]

# Step back from a net through buffers and inverters
# Returns the kind of source (port, cell or fault), the port name, cell pin or
# fault text, and the number of inverters passed. A net with two drivers is a
# fault, because a written netlist can merge a leftover net into a port.
proc source_of {net} {
  set inversions 0
  while {1} {
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend drivers $bterm
      }
    }
    if {[llength $drivers] != 1} {
      return [list fault "[llength $drivers] drivers on net [$net getName]" $inversions]
    }
    set driver [lindex $drivers 0]
    if {[string match *dbBTerm* $driver]} {
      return [list port [$driver getName] $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master] && ![string match HB* $master]} {
      return [list cell $driver $inversions]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return [list fault "[$inst getName] has no input net" $inversions]
    }
  }
}

# Name the clock source of a flop, past the clock tree buffers
set clock_sources [dict create]
proc clock_source {flop} {
  global clock_sources
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return "none"
  }
  if {![dict exists $clock_sources $net]} {
    lassign [source_of $net] kind source
    if {$kind eq "cell"} {
      set source [[$source getInst] getName]
    }
    dict set clock_sources $net $source
  }
  return [dict get $clock_sources $net]
}

# Trace each chain from scan_out back to scan_in
set report [open $::env(SCAN_REPORT) w]
set plusargs {}
set failures 0
set chained 0
set visited [dict create]
for {set index 0} {$index < 8} {incr index} {
  set length 0
  set inversions 0
  set domains {}
  set first ""
  set last ""
  set fault ""
  set port [$block findBTerm "scan_out\[$index\]"]
  lassign [source_of [$port getNet]] kind source passed
  while {$kind eq "cell"} {
    set flop [$source getInst]
    set name [$flop getName]
    if {![string match SDFH* [[$flop getMaster] getName]] || [[$source getMTerm] getName] ne "QN"} {
      set fault "reached [[$source getMTerm] getName] of $name ([[$flop getMaster] getName])"
      break
    }
    if {[dict exists $visited $name]} {
      set fault "reached $name a second time"
      break
    }
    dict set visited $name $index
    incr length
    incr inversions [expr {$passed + 1}]
    if {$last eq ""} {
      set last $name
    }
    set first $name
    lappend domains [clock_source $flop]
    set si [[$flop findITerm SI] getNet]
    if {$si eq "NULL"} {
      set fault "$name has no scan input net"
      break
    }
    lassign [source_of $si] kind source passed
  }
  incr inversions $passed
  if {$fault eq "" && $kind eq "fault"} {
    set fault $source
  }
  if {$fault eq "" && $source ne "scan_in\[$index\]"} {
    set fault "starts at $source"
  }
  set domains [lsort -unique $domains]
  if {$fault eq "" && [llength $domains] != 1} {
    set fault "clock domains $domains"
  }
  if {$fault eq "" && $length == 0} {
    set fault "no flops"
  }
  set verdict [expr {$fault eq "" ? "pass" : "FAIL $fault"}]
  if {$fault ne ""} {
    incr failures
  }
  incr chained $length
  set line [format "chain %d: %5d flops, %5d inversions, domain %s, first %s, last %s, %s" $index $length \
    $inversions [join $domains ","] $first $last $verdict]
  set line [string map {\\ ""} $line]
  puts $line
  puts $report $line
  lappend plusargs "+length$index=$length" "+invert$index=[expr {$inversions % 2}]"
}

# Count every scan flop against the chains
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set line "coverage: $chained of $scan_flops scan flops on chains"
if {$chained != $scan_flops || $scan_flops == 0} {
  incr failures
  set line "$line, FAIL"
} else {
  set line "$line, pass"
}
puts $line
puts $report $line
close $report

set channel [open $::env(SCAN_PLUSARGS) w]
puts $channel [join $plusargs " "]
close $channel

if {$failures} {
  puts "scan trace: $failures failures"
  exit 1
}
puts "scan trace: every chain reaches its scan_in and every scan flop is on a chain"
