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
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
set messages [utl::redirectStringEnd]
puts -nonewline $messages
if {[regexp {STA-0363|STA-0473|not found} $messages]} {
  error "the constraints ($::env(CHECK_SDC)) name objects that the design does not have"
}
progress "read $::env(CHECK_SDC)"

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
set name_of [dict create]
set members [dict create]
dict for {name pins} $latencies {
  dict for {pin corners} $pins {
    set instance [get_full_name [$pin instance]]
    dict set arrival $instance [expr {[dict get $corners $corner] * 1e12}]
    dict set clock_of $instance $name
    dict set name_of [$pin instance] $instance
    dict lappend members $name $instance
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

# List a register's inputs other than its clock
proc data_inputs {instance} {
  set pins {}
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin direction] eq "input" && ![get_property $pin is_register_clock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Tell whether an arrival of a clock reaches any of the pins
proc reached {pins clock} {
  foreach pin $pins {
    foreach vertex [$pin vertices] {
      foreach transition {rise fall} {
        foreach side {max min} {
          set paths [$vertex path_iterator $transition $side]
          while {[$paths has_next]} {
            if {[regexp {^\S+ \S+ \S+ (\S+) } [[$paths next] tag] -> source] && $source eq $clock} {
              $paths finish
              return 1
            }
          }
          $paths finish
        }
      }
    }
  }
  return 0
}

# Find the register pairs of each crossing
# One session does this for all corners, since exceptions and case analysis
# are the same at every corner.
if {[info exists ::env(CHECK_PAIRS)] && $::env(CHECK_PAIRS)} {
  set object [dict create]
  dict for {handle instance} $name_of {
    dict set object $instance $handle
  }

  foreach {from to} {clk_core clk_div2 clk_div2 clk_core clk_core clk_div4 clk_div4 clk_core} {
    # Keep the capturing registers that an arrival of the launching clock reaches
    # Arrivals that an exception cuts at the endpoint still reach it, so such
    # registers stay candidates and their cut pairs can be listed.
    set inputs [dict create]
    foreach instance [dict get $members $to] {
      set pins [data_inputs [dict get $object $instance]]
      if {[reached $pins $from]} {
        dict set inputs $instance $pins
      }
    }

    # Trace their fan-in through enabled arcs to the launching registers
    set captures [dict create]
    dict for {instance pins} $inputs {
      foreach cell [get_fanin -to $pins -flat -startpoints_only -only_cells -trace_arcs enabled] {
        if {[dict exists $name_of $cell] && [dict get $clock_of [dict get $name_of $cell]] eq $from} {
          dict lappend captures [dict get $name_of $cell] $instance
        }
      }
    }

    # Time each launching register against its capturing registers
    # The timer applies every exception, so a pair that a false path cuts for
    # setup and hold returns no path and is listed as untimed. Multicycle paths
    # and maximum delays return theirs and stay in the crossing.
    set pairs {}
    set untimed {}
    dict for {launch targets} $captures {
      set targets [lsort -unique $targets]
      set pins {}
      foreach instance $targets {
        lappend pins {*}[dict get $inputs $instance]
      }
      set checks [dict create]
      foreach end [find_timing_paths -from [dict get $object $launch] -to $pins -path_delay min_max \
        -group_path_count 100000000 -endpoint_path_count 1] {
        set role [$end check_role]
        if {[$end is_path_delay]} {
          set role [expr {[$end min_max] eq "max" ? "max_delay" : "min_delay"}]
        }
        dict lappend checks [dict get $name_of [[$end pin] instance]] $role
      }
      foreach instance $targets {
        if {[dict exists $checks $instance]} {
          lappend pairs [list $launch $instance [join [lsort -unique [dict get $checks $instance]] ,]]
        } else {
          lappend untimed [list $launch $instance]
        }
      }
    }
    dict set result crossing "$from $to" [dict create pairs $pairs untimed $untimed]
    progress "crossing $from to $to: [llength $pairs] timed register pairs, [llength $untimed] untimed"
  }
}
dict set result arrival $arrival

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
