# Clock tree figures at one corner

source $::env(FLOW_VARS)
source $::env(PLATFORM_TCL)
set corner $::env(CHECK_CORNER)
set started [clock seconds]

# Print a step with the time since the start
proc progress {message} {
  puts [format "== %s: %s (%d s)" $::corner $message [expr {[clock seconds] - $::started}]]
}

# Load this corner's libraries alone
# With two corners in one session, a divided clock takes the slow corner's
# latency up to its gate at the fast corner too, so each corner is timed in a
# session of its own.
set library_variables [dict create slow SLOW_LIB_FILES fast FAST_LIB_FILES \
  typical {TC_NLDM_LIB_FILES ADDITIONAL_LIBS}]
if {![dict exists $library_variables $corner]} {
  error "unknown corner $corner, expected one of [dict keys $library_variables]"
}
define_corners $corner
foreach variable [dict get $library_variables $corner] {
  foreach lib $::env($variable) {
    read_liberty -corner $corner $lib
  }
}

# Read the database and the functional constraints with propagated clocks
# Unlike the flow's stages, this leaves scan_en held at 0, as in the
# functional mode that sign-off times.
read_db $::env(CHECK_ODB)
progress "read $::env(CHECK_ODB)"
set ::clock_tree_built 1
utl::redirectStringBegin
read_sdc constraints/twa_top.func.sdc
set messages [utl::redirectStringEnd]
puts -nonewline $messages
if {[regexp {STA-0363|STA-0473|not found} $messages]} {
  error "the functional constraints name objects that the design does not have"
}

# Read this corner's SPEF, or estimate the wires from placement
# The estimate takes clock wires on M5, as the clock tree stage does.
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  if {![dict exists $::env(CHECK_SPEF) $corner]} {
    error "CHECK_SPEF names no SPEF for the $corner corner"
  }
  set parasitics "SPEF [dict get $::env(CHECK_SPEF) $corner]"
  read_spef -corner $corner [dict get $::env(CHECK_SPEF) $corner]

  # Stop on a loaded net that the SPEF leaves out
  # The timer also lists drivers of nets without loads (unread ports, spare
  # SRAM outputs, the tree's dummy loads), which are skipped here.
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set annotation [utl::redirectStringEnd]
  if {![regexp {Found (\d+) partially} $annotation -> partial] || $partial} {
    error "the SPEF covers some nets in part: $annotation"
  }
  set block [ord::get_db_block]
  set missing {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set slash [string last / $name]
    if {$slash < 0} {
      set term [$block findBTerm $name]
    } else {
      set inst [$block findInst [string range $name 0 $slash-1]]
      set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name $slash+1 end]]}]
    }
    if {$term eq "NULL"} {
      lappend missing $name
      continue
    }
    if {[$term getNet] eq "NULL"} continue
    set loads 0
    foreach load [[$term getNet] getITerms] {
      if {[$load getIoType] eq "INPUT"} {
        incr loads
      }
    }
    foreach load [[$term getNet] getBTerms] {
      if {[$load getIoType] eq "OUTPUT"} {
        incr loads
      }
    }
    if {$loads} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    error "the SPEF leaves out [llength $missing] loaded nets, driven by [lrange $missing 0 4]"
  }
} else {
  set parasitics "estimated from placement"
  source $::env(SET_RC_TCL)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
progress "parasitics $parasitics"

# Require the four clocks, propagated
set clocks {clk_core clk_div2 clk_div4 clk_ring}
foreach name $clocks {
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} {
    error "clock $name is not defined"
  }
  if {![get_property $clock is_propagated]} {
    error "clock $name is not propagated"
  }
}

# Collect the clock arrival at every register and SRAM clock pin
# The arrival is the latency of the active edge from the clock's source port,
# midway between early and late. clk_div2 and clk_div4 count from clk_core.
set latencies [::clock_arrival::latencies]
set macro_masters [::clock_arrival::macros]
set arrival [dict create]
set clock_of [dict create]
set srams [dict create]
dict for {name pins} $latencies {
  dict for {pin corners} $pins {
    set instance [get_full_name [$pin instance]]
    dict set arrival $instance [expr {[dict get $corners $corner] * 1e12}]
    dict set clock_of $instance $name
    if {[[[$pin instance] cell] name] in $macro_masters} {
      dict lappend srams $name $instance [dict get $arrival $instance]
    }
  }
}
progress "clock arrivals at [dict size $arrival] registers"

# Sum up each clock's arrivals
set result [dict create corner $corner parasitics $parasitics]
foreach name $clocks {
  set macros [expr {[dict exists $srams $name] ? [dict get $srams $name] : {}}]
  set times {}
  set flops {}
  dict for {instance clock} $clock_of {
    if {$clock ne $name} continue
    lappend times [dict get $arrival $instance]
    if {![dict exists $macros $instance]} {
      lappend flops [dict get $arrival $instance]
    }
  }
  if {![llength $flops]} {
    error "clock $name reaches no register"
  }
  dict set result clock $name [dict create count [llength $times] srams $macros \
    max [tcl::mathfunc::max {*}$times] min [tcl::mathfunc::min {*}$times] \
    mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    flop_max [tcl::mathfunc::max {*}$flops] flop_min [tcl::mathfunc::min {*}$flops]]
}

# Find the registers at both ends of each crossing
# Capturing registers are the endpoints of paths from the launching clock, and
# launching registers are that clock's registers in their fan-in. The fan-in is
# traced through enabled arcs only, so scan paths held off by case analysis are
# left out. An endpoint whose worst path starts at a port is kept only if a
# register of the launching clock is in its fan-in too.
proc registers_of {clock cells} {
  set found {}
  foreach cell $cells {
    set instance [get_full_name $cell]
    if {[dict exists $::clock_of $instance] && [dict get $::clock_of $instance] eq $clock} {
      lappend found $instance
    }
  }
  return $found
}

foreach {from to} {clk_core clk_div2 clk_div2 clk_core clk_core clk_div4 clk_div4 clk_core} {
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
    -group_path_count 1000000 -endpoint_path_count 1]
  set endpoints {}
  set capture {}
  foreach path $paths {
    set pin [get_property $path endpoint]
    set instance [get_full_name [$pin instance]]
    if {![dict exists $clock_of $instance] || [dict get $clock_of $instance] ne $to} continue
    set start [get_property $path startpoint]
    if {[$start instance] eq "NULL"
      || ![llength [registers_of $from [list [$start instance]]]]} {
      set fanin [get_fanin -to $pin -flat -startpoints_only -only_cells -trace_arcs enabled]
      if {![llength [registers_of $from $fanin]]} continue
    }
    lappend endpoints $pin
    lappend capture $instance
  }
  set capture [lsort -unique $capture]
  set launch {}
  if {[llength $endpoints]} {
    set launch [lsort -unique [registers_of $from \
      [get_fanin -to $endpoints -flat -startpoints_only -only_cells -trace_arcs enabled]]]
  }
  if {![llength $launch] || ![llength $capture]} {
    error "no register path from $from to $to"
  }

  # Keep each side's earliest and latest register
  set sides [dict create]
  foreach side {launch capture} {
    set ranked [lsort -real -index 1 [lmap instance [set $side] {list $instance [dict get $arrival $instance]}]]
    dict set sides $side [dict create count [llength $ranked] first [lindex $ranked 0] last [lindex $ranked end]]
  }
  dict set result crossing "$from $to" $sides
  progress "crossing $from to $to: [llength $launch] launching, [llength $capture] capturing registers"
}

# Count the SLVT share of standard cells
# Taps, fillers and decaps carry no logic and are left out.
set block [ord::get_db_block]
set cells 0
set slvt 0
set physical 0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[$master isBlock]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr physical
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
dict set result cells [dict create count $cells slvt $slvt physical $physical]

# Measure the die outline
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
dict set result outline [list [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]

# Hand the figures to the driver
set channel [open $::env(CHECK_RESULT) w]
puts $channel [list set result $result]
close $channel
progress "figures written to $::env(CHECK_RESULT)"
