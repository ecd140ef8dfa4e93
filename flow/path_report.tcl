# Worst paths of the final layout at one corner in one mode
#
# FLOW_CORNERS names the corner (slow or fast) and PATH_MODE the mode (func or
# shift); the final database and its SPEF are read from FLOW_DIR, and the
# report goes to PATH_OUT. The func mode is read as the clock check reads it
# (its SDC, scan_en held at 0), the shift mode as the flow's shift sessions
# read it (flow/shift_session.tcl). At the slow corner the report gives the
# worst setup path of each clock and a table of the 20 worst setup endpoints;
# at the fast corner the worst hold path and the 20 worst hold endpoints.

set mode $::env(PATH_MODE)
set out $::env(PATH_OUT)
set spef $::env(FLOW_DIR)/6_final.spef

if {$mode eq "func"} {
  source flow/open.tcl
  if {[llength $flow_corners] != 1} {
    error "FLOW_CORNERS must name one corner"
  }
  set corner $flow_corners
  read_db $flow_dir/6_final.odb
  set ::clock_tree_built 1
  utl::redirectStringBegin
  read_sdc $func_sdc
  set messages [utl::redirectStringEnd]
  puts -nonewline $messages
  if {[regexp {STA-0363|STA-0473|not found} $messages]} {
    error "$func_sdc names objects that the design does not have"
  }
  read_spef -corner $corner $spef
} elseif {$mode eq "shift"} {
  source flow/shift_session.tcl
  open_shift_late 6_final.odb {} spef:$spef
} else {
  error "PATH_MODE must be func or shift, not $mode"
}

# Count a path's cells and split its slack into data delay and clock skew
proc path_figures {path} {
  set depth -1
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      incr depth
    }
  }
  set points [get_property $path points]
  set start [get_property [lindex $points 0] arrival]
  set end [get_property [lindex $points end] arrival]
  return [list $depth [expr {$end - $start}]]
}

proc endpoint_table {channel kind count} {
  set paths [find_timing_paths -path_delay $kind -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  set paths [lrange [lsort -real -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths] 0 [expr {$count - 1}]]
  puts $channel [format "%9s %6s %9s %-9s %-9s  %s" "slack ps" cells "data ps" launch capture "endpoint <- startpoint"]
  foreach path $paths {
    lassign [path_figures $path] depth data
    set launch [get_property [get_property $path startpoint_clock] full_name]
    set capture [get_property [get_property $path endpoint_clock] full_name]
    puts $channel [format "%9.1f %6d %9.1f %-9s %-9s  %s <- %s" [get_property $path slack] $depth $data \
      $launch $capture [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
  }
}

set channel [open $out w]
puts $channel "Worst paths of 6_final.odb with 6_final.spef, $mode mode, $corner corner (flow/path_report.tcl)"
puts $channel "Units: ps. Cells: cells after the startpoint. Data: delay from the startpoint's output (or input port) to the endpoint, clock-to-output not included."
close $channel
if {$corner eq "slow"} {
  set kind max
} else {
  set kind min
}
set channel [open $out a]
puts $channel "\n20 worst [expr {$kind eq {max} ? {setup} : {hold}}] endpoints:"
endpoint_table $channel $kind 20
close $channel
if {$kind eq "max"} {
  foreach clock [get_clocks *] {
    set name [get_full_name $clock]
    set paths [find_timing_paths -path_delay max -path_group $name -group_path_count 1]
    set channel [open $out a]
    puts $channel "\nWorst setup path captured by $name:"
    close $channel
    if {[llength $paths]} {
      report_checks -path_delay max -path_group $name -group_path_count 1 -fields {fanout slew cap} -digits 1 >> $out
    } else {
      set channel [open $out a]
      puts $channel "  none"
      close $channel
    }
  }
} else {
  set channel [open $out a]
  puts $channel "\nWorst hold path:"
  close $channel
  report_checks -path_delay min -group_path_count 1 -sort_by_slack -fields {fanout slew cap} -digits 1 >> $out
}
puts [exec cat $out]
