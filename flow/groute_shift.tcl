# Shift-mode hold buffers at scan inputs, on the global routes
# Run 10's sign-off found shift-mode hold misses of -11.4 and -9.2 ps (SS) at
# two SI pins fed from scan_in ports, the first flops of the div4 and div2
# chains, which the flow's shift sessions never timed: with scan_en at 1 the
# kit's clock gates pass no clock edge in OpenSTA, so the registers behind
# the div2 and div4 gates had no clock there (flow/shift_session.tcl). A
# buffer added after detailed routing means a new detailed route of the whole
# block (run 11's probes), so the buffers go in here, ahead of it. This
# session loads one corner (FLOW_CORNERS) with the clock gates timed as the
# sign-off times them, estimates the global routes' parasitics and then reads
# the shift constraints. The slow session runs first and the fast one from
# its database.

source flow/shift_session.tcl
source flow/shift_buffers.tcl
set block_in $::env(SHIFT_IN)
set block_out $::env(SHIFT_OUT)
open_shift_late $block_in {} global_routing
set block [ord::get_db_block]

# Hold margins in ps on SI pins. A path from a flop has 10 ps, for the
# difference between global routes and extracted wires and the ECO's later
# threshold swaps. A path from a scan_in port has 45: its input budget counts
# from the register nearest the mean clock arrival, which moves with the
# estimate of every clock net, and its wire from the port's buffer can be
# long. On run 10's global routes the slow corner read scan_in[6] at +9.7 ps,
# where the sign-off read -9.2 ps on the extracted wires (18.9 ps worse); on
# run 23's, scan_in[5] at +34.7 ps, where the sign-off read -5.6 ps (40.3 ps
# worse: 29 ps from its 97 ps of port, buffer and wire, which the extracted
# wires made 68, and 11 ps from the clocks), and +6.6 ps at the fast corner
# against the aim of 8. A buffer more on one of the eight scan inputs costs
# nothing in the shift mode's 10 ns period.
# A path from one of the functional data inputs shares its port, buffer,
# wire and clock with the func mode, and has 18 ps: the aim of 8 ps plus its
# worsening from the global routes to the extracted wires at the fast
# corner, which over 675 such endpoints of run 28 was at most 8.9 ps (1 in
# 100: 6.3 ps). Run 28 routed fc_rx_mask[2] to u_fc_rx.input_beat[2] at
# +3.2 ps here and failed the ECO's hold check at -6.7 ps (func, fast)
# with its clock 30 ps behind the input budget's reference register.
set margin 10.0
set port_margin 45.0
set input_margin 18.0
puts "before the shift hold buffers ($corner):"
report_worst_slack -min

# One buffer at a time in front of each SI pin, SRAM input, ring FIFO
# word's D pin or D pin fed from a port below its margin, up to four rounds.
# The FIFO words cross between the ring and core domains, so their func-mode paths have only the
# 1 ns bound of the ring crossing (about 70 ps of data on run 26), while in
# the shift mode the ring's scan clock, sized on the placement estimates,
# reached them 59 ps ahead of a core register on run 26's routes. The SRAM
# inputs share their paths with the func mode, where every one of them had at
# least 103 ps of setup slack at the slow corner on run 22's global routes,
# and their hold moved most from the placement estimates to the global routes
# (up to 16 ps worse, at the exchange SRAMs' pins). A pin of another kind
# below the margin is listed; one below zero stops the stage.
# The ports' paths are found by queries of their own. One query of
# all endpoints below the port margin, capped at 1000 endpoints, met over
# 53,000 of them on run 26's global routes, nearly all SI pins fed from
# flops with more than their own margin, so it never reached the ports:
# scan_in[2] read +16.8 ps there and -4.9 ps on the extracted wires after
# the ECO, at the fast corner. The ports' endpoints are found through
# their fanout and timed one at a time with -to, since a query with -from
# ports had not ended after 17 minutes in its second round. OpenSTA frees a
# query's paths at the next query, so each path is read into a list of
# endpoint, slack and startpoint before the next query runs.
proc path_entry {path} {
  set start [get_property $path startpoint]
  return [list [get_full_name [get_property $path endpoint]] [get_property $path slack] \
            [get_full_name $start] [get_property $start is_port]]
}
proc shift_hold_endpoints {margin} {
  set found {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    lappend found [path_entry $path]
  }
  return $found
}
proc port_endpoints {ports margin} {
  set found {}
  foreach pin [get_fanout -from $ports -endpoints_only -flat] {
    set path [lindex [find_timing_paths -path_delay min -to $pin -slack_max $margin -group_path_count 1] 0]
    if {[llength $path]} {
      lappend found [path_entry $path]
    }
  }
  return $found
}
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match scan_* [get_full_name $port]] && [get_full_name $port] ne "test_mode"} {
    lappend data_inputs $port
  }
}
set buffers [dict create]
init_placer

# Buffer, legalize and route the whole block, in up to four rounds
# Each round's buffers are legalized and then the whole block is routed
# again with the global route stage's settings, so that the next round
# queries its endpoints on routes that the router's overflow rounds made.
# The incremental router is not used here. It has no overflow rounds (on
# run 26's fast corner it ended congested after 31 buffers at the exchange
# SRAMs' write pins), and on run 34's placement it stopped with GRT-0183
# (heap underflow in the 3D maze route) on the net from the first round's
# buffer shift_hold_fast43214 to u_wan_gearbox.rx_data[403]/D, which it
# reported only as a warning (EST-0165) inside the next round's query;
# the next query then stopped on EST-0104, and a whole-block route in the
# same session after the failure stopped on GRT-0171. A whole-block route
# of the same placement with the same buffers, in a session of its own,
# ended with no overflow. A whole-block route moves every wire: on run 30's
# fast corner that took an exchange SRAM's addr_in[1], which no round had
# listed, to -6.1 ps, so every round queries all endpoints again. The
# session's incremental route, opened to load the global routes, is ended
# before the first buffer, with no net to route.
global_route -end_incremental
set rounds 4
for {set round 1} {$round <= $rounds} {incr round} {
  set found [concat [port_endpoints [get_ports scan_in*] $port_margin] \
               [port_endpoints $data_inputs $input_margin] [shift_hold_endpoints $margin]]
  set added 0
  set others {}
  set seen [dict create]
  foreach entry $found {
    lassign $entry name slack start from_port
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    if {!$from_port} {
      set limit $margin
    } elseif {[string match scan_in* $start]} {
      set limit $port_margin
    } else {
      set limit $input_margin
    }
    if {$slack >= $limit} continue
    if {[regexp {^(.*)/SI$} $name -> flop]} {
      set pin SI
    } elseif {[regexp {^(.*)/D$} $name -> flop]
              && ($from_port || [regexp {^u_ring_node\.u_(request|response)_fifo\.storage} $start])} {
      set pin D
    } elseif {[regexp {^(.*\.u_macro)/((addr|wd|we|ce)_in)(\[\d+\])?$} $name -> flop base - index]} {
      set pin $base$index
    } else {
      lappend others [list $name $slack]
      continue
    }
    puts [format "round %d: %s at %.1f ps from %s" $round $name $slack $start]
    add_shift_buffers $flop 1 $pin
    dict incr buffers [expr {$pin eq "SI" ? $flop : "$flop/$pin"}]
    incr added
  }
  if {!$added} break
  legalize_new_buffers
  global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $flow_dir/reports/5_1_shift_congestion_$corner.rpt
  estimate_parasitics -global_routing
}

puts "after the shift hold buffers ($corner):"
report_worst_slack -min
report_worst_slack -max
report_checks -path_delay min -group_path_count 5 > $flow_dir/reports/5_1_shift_hold_$corner.rpt
write_shift_buffers $buffers $flow_dir/reports/5_1_shift_buffers_$corner.txt
foreach other $others {
  puts [format "below the margin, not an SI pin: %s at %.1f ps" {*}$other]
}
# The worst path of all groups: without -sort_by_slack the first path is the
# first group's worst
set worst [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
if {[llength $worst] && [get_property $worst slack] < 0} {
  error [format "shift hold %.1f ps at %s after the buffers" [get_property $worst slack] \
    [get_full_name [get_property $worst endpoint]]]
}
write_db $flow_dir/$block_out
