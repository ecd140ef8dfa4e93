# Shift-mode session on a routed database, one corner
# The sign-off times the shift mode one corner a session, and its input and
# output budgets count from the register nearest the mean clock arrival,
# chosen once the wires are extracted. This session does the same: it loads
# the corner named by FLOW_CORNERS alone, extracts the wires and only then
# reads the shift constraints, so that at_mean_arrival picks its reference
# register from the extracted arrivals, and it times the clock gates' arcs as
# the sign-off does (shift_libs below). (flow/open_shift.tcl does neither;
# the shift tree stage still uses it.)

source $::env(FLOW_VARS)
source $::env(PLATFORM_TCL)
set flow_dir $::env(FLOW_DIR)
set shift_sdc constraints/twa_top.shift.sdc
set ::clock_tree_built 1
set ::flow_corners $::env(FLOW_CORNERS)
if {[llength $::flow_corners] != 1 || $::flow_corners ni {slow fast}} {
  error "FLOW_CORNERS must name one corner, slow or fast, not '$::flow_corners'"
}
set corner $::flow_corners

# Run-time copies of the sequential libraries with the clock gates' clock
# arcs unconditional
# The kit's ICG cells give their CLK to GCLK arc the condition
# "(ENA) + (!ENA * SE)". In the shift mode scan_en holds SE at 1, and OpenSTA
# then passes no clock edge through the gate, so every register behind the
# div2 and div4 gates goes untimed (the flow's shift sessions of run 10 found
# no path through scan_in[6] or scan_in[7]). The sign-off times them through
# copies of the libraries without that condition; these copies drop it from
# the same arcs, the combinational timing groups of GCLK, and nothing else.
proc shift_libs {libs} {
  file mkdir $::flow_dir/libs
  set out {}
  foreach lib $libs {
    if {![string match *_SEQ_* [file tail $lib]]} {
      lappend out $lib
      continue
    }
    if {[string match *.gz $lib]} {
      set text [exec gzip -dc $lib]
    } else {
      set channel [open $lib]
      set text [read $channel]
      close $channel
    }
    set lines [split $text \n]
    set kept {}
    set dropped 0
    set gates 0
    set arc_type ""
    foreach line $lines {
      if {[regexp {^\s*cell\s*\(\s*"?ICG} $line]} {
        incr gates
      }
      if {[regexp {^\s*timing\s*\(\s*\)} $line]} {
        set arc_type ""
      } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
        set arc_type $type
      }
      if {[string match {*when : "(ENA) + (!ENA \* SE)";*} $line] && [string match combinational* $arc_type]} {
        incr dropped
        continue
      }
      lappend kept $line
    }
    if {!$gates || $dropped != $gates} {
      error "shift_libs: [file tail $lib] has $gates clock gate cells and $dropped conditional clock arcs"
    }
    set copy $::flow_dir/libs/[regsub {\.gz$} [file tail $lib] {}]
    set channel [open $copy w]
    puts -nonewline $channel [join $kept \n]
    close $channel
    puts "[file tail $lib]: condition dropped from $dropped clock gate arcs"
    lappend out $copy
  }
  return $out
}

define_corners $corner
set libs [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach lib [shift_libs $libs] {
  read_liberty -corner $corner $lib
}
source flow/parasitics.tcl

# Read a database, give it parasitics and read the shift constraints
# edits is a script run on the database before the parasitics. With
# parasitics "extracted" the routed wires are extracted; with
# "global_routing" the global routes kept in the database are loaded by an
# incremental global route, which stays open for the caller to end, and the
# parasitics are estimated from them; with "placement" they are estimated
# from the placement, clock nets on M5 as in the tree stage; with "spef:FILE"
# the file is read.
proc open_shift_late {odb {edits {}} {parasitics extracted}} {
  puts "== reading $odb in the shift mode, $::corner corner alone"
  read_db $::flow_dir/$odb
  if {$edits ne ""} {
    uplevel #0 $edits
  }
  source $::env(SET_RC_TCL)
  if {$parasitics eq "extracted"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    annotate_corners [file rootname $odb]_shift_$::corner
  } elseif {$parasitics eq "global_routing"} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-M7
    # The global route stage's layer adjustments (flow/groute.tcl)
    set_global_routing_layer_adjustment M2 0.50
    set_global_routing_layer_adjustment M3 0.40
    set_global_routing_layer_adjustment M4-M7 0.20
    global_route -start_incremental
    estimate_parasitics -global_routing
  } elseif {$parasitics eq "placement"} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  } elseif {[string match spef:* $parasitics]} {
    read_spef -corner $::corner [string range $parasitics 5 end]
  } else {
    error "open_shift_late: unknown parasitics '$parasitics'"
  }
  utl::redirectStringBegin
  read_sdc $::shift_sdc
  set messages [utl::redirectStringEnd]
  puts -nonewline $messages
  if {[regexp {STA-0363|STA-0473|not found} $messages]} {
    error "$::shift_sdc names objects that the design does not have"
  }
  foreach key [array names ::clock_arrival::chosen] {
    puts "reference register of [lindex [split $key ,] 0]: [lindex [split $key ,] 1]"
  }
}
