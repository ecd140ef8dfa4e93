# Hold repair margins before detailed routing, in ps, by mode and corner
#
# The hold repairs of the setup, hold and shift hold stages time the wires by
# placement estimates. Each margin is the slack that the sign-off asks at its
# corner plus the worsening of hold slack from the placement estimates to the
# extracted route, measured endpoint by endpoint on the release layout's
# netlist before detailed routing (run 22: flow/hold_drift.tcl on
# 5_1_shift.odb and 5_2_route.odb, flow/hold_drift_report.tcl):
#
#   corner  mode   endpoints  worsening seen by 1 in 100 / 1 in 1000
#   fast    func   39,560     3.7 / 7.1 ps   (endpoints under 30 ps)
#   fast    shift  39,732     3.7 / 7.5 ps   (endpoints under 30 ps)
#   slow    func   52,970     5.5 / 11.6 ps  (endpoints under 100 ps)
#   slow    shift  53,081     5.9 / 23.0 ps  (endpoints under 100 ps)
#
# At the fast corner the aim is 8 ps, since the chip times the block flat.
# Run 23 covered all but 1 endpoint in 1000 (8 + 7.5, rounded up to 16 ps)
# and its fast shift session put 8,200 delay cells on chain links, most of
# them links within one clock leaf whose slack on the placement estimates
# lay between 12 and 16 ps; a trial at 12 ps on the same flow took 1,585. The
# margin now covers all but 1 endpoint in 100 (8 + 3.7, rounded up to 12 ps
# in both modes): the fast shift stage at global route then buffers the
# scan inputs and SRAM inputs that drift further, and the ECO's hold swaps
# (flow/eco.tcl, to 8 ps on the extracted wires) mend the endpoints that are
# left. At the slow corner the sign-off asks 0 ps and the
# release had +21.8 ps there, so the margin covers all but 1 in 100: 5.9,
# rounded up to 6 ps in both modes (its 1-in-1000 tail in the shift mode is
# the ring's registers, up to 31.6 ps worse, whose scan clock comes through
# the ring delay chain sized on the placement estimates; the shift stage at
# global route gives the ring's scan input paths their own margin,
# flow/groute_shift.tcl).
set hold_margins [dict create \
  func,slow  6.0 \
  func,fast  12.0 \
  shift,slow 6.0 \
  shift,fast 12.0]

proc hold_margin {mode corner} {
  if {![dict exists $::hold_margins $mode,$corner]} {
    error "no hold margin for the $mode mode at the $corner corner"
  }
  return [dict get $::hold_margins $mode,$corner]
}

# Delay cells for the hold repairs
# Synthesis and the other repairs bar every *xp* cell, and with it the kit's
# HB delay cells. On the release run's database before the hold stage, the
# fast corner's func-mode repair had 322 SRAM write-data pins to mend by 37 ps
# each on average (worst -44.5 ps) and 536 div4 data pins by 14 ps each
# (flow/hold_endpoints.tcl), several buffers' delay on one path; the same
# repair with the RVT HB cells allowed took 3,503 HB4xp67 cells where it had
# taken 4,501 BUFx2 (run 22). The hold repairs alone may use them; the slew
# repair at global route and the sign-off's slew limit still hold them.
proc allow_delay_cells {} {
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
}

# Leave the scan inputs out of a func-mode hold repair
# The func-mode sessions time the chain links too: the flow leaves scan_en
# free (flow/open.tcl), and even with scan_en held at 0, as in the
# sign-off's func mode, the timer still checks hold at the SI pins (run 23's
# func-mode path report at the fast corner lists them). Below the clock
# multiplexers a link has the same registers, wires and tree in both modes,
# and the shift hold stages repair the links in the shift mode's timing, with
# the gated registers (flow/shift_hold.tcl). Repaired in both views, a link
# got buffers from whichever saw it worse: 2,495 SI pins were below the hold
# stage's margin on the release run (run 22). Only the hold check of the SI
# pins is left out, and only in the func-mode repair sessions; setup and the
# sign-off are unchanged.
proc skip_scan_input_hold {} {
  set pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SI"]
  if {![llength $pins]} {
    error "skip_scan_input_hold: no SI pins found"
  }
  set_false_path -hold -to $pins
  puts "hold of [llength $pins] SI pins left to the shift mode's stages"
}
