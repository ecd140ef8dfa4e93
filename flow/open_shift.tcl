# Session setup in the scan shift mode
# In shift mode scan_clk drives every register: the core's trees through the
# core clock multiplexer and the ring's tree through the ring multiplexer.
# The functional stages time only the func mode, so these sessions read the
# shift constraints alone, with the routed wires extracted.

source $::env(FLOW_VARS)
source $::env(PLATFORM_TCL)
set flow_dir $::env(FLOW_DIR)
set shift_sdc constraints/twa_top.shift.sdc
set ::clock_tree_built 1

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

# A routed database is extracted; a placed one is estimated, with the clock
# wires on M5 as the tree stage estimates them.
proc open_shift_stage {odb {parasitics extracted}} {
  puts "== reading $odb in the shift mode"
  read_db $::flow_dir/$odb
  utl::redirectStringBegin
  read_sdc $::shift_sdc
  set messages [utl::redirectStringEnd]
  puts -nonewline $messages
  if {[regexp {STA-0363|STA-0473|not found} $messages]} {
    error "$::shift_sdc names objects that the design does not have"
  }
  source $::env(SET_RC_TCL)
  set_propagated_clock [all_clocks]
  if {$parasitics eq "placement"} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    return
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  annotate_corners [file rootname $odb]_shift
}

# The shift constraints source the sign-off's clock arrival procedures, which
# give each register clock pin's latency.
# Mean latency in ps of the ring's registers and of all others, at a corner
# A register belongs to the ring when its clock net is one of the ring tree's.
proc shift_means {corner} {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  set ring {}
  set rest {}
  dict for {clock pins} $all {
    dict for {pin corners} $pins {
      if {![dict exists $corners $corner]} continue
      set time [expr {[dict get $corners $corner] * 1e12}]
      set net [get_full_name [get_nets -of_objects $pin]]
      if {[string match *ring_clk* $net]} {
        lappend ring $time
      } else {
        lappend rest $time
      }
    }
  }
  if {![llength $ring] || ![llength $rest]} {
    error "shift_means: [llength $ring] ring and [llength $rest] other register clock pins at $corner"
  }
  return [list [expr {[tcl::mathop::+ {*}$ring] / [llength $ring]}] [llength $ring] \
    [expr {[tcl::mathop::+ {*}$rest] / [llength $rest]}] [llength $rest]]
}

source flow/ring_delay.tcl
source flow/parasitics.tcl
