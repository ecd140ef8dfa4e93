# Change of hold slack between two wire models, endpoint by endpoint
#
# tclsh flow/hold_drift_report.tcl LABEL FROM TO [BELOW]
#
# FROM and TO are lists of flow/hold_drift.tcl on the same netlist. For each
# endpoint in both with a slack under BELOW ps (default 30) in FROM, the
# change is TO less FROM; the report gives its count, least value and
# quantiles. A negative change is a hold slack that the extracted wires make
# worse than the model that the repair saw. An empty or unreadable list
# stops the script.

proc fail {message} {
  puts stderr "hold drift: $message"
  exit 1
}
if {[llength $argv] < 3} {
  fail "usage: tclsh flow/hold_drift_report.tcl LABEL FROM TO \[BELOW\]"
}
lassign $argv label from_file to_file below
if {$below eq ""} {
  set below 30.0
}

proc read_slacks {file} {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
  set channel [open $file]
  set slacks [dict create]
  foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      fail "$file: unparsed line: $line"
    }
    dict set slacks [lindex $line 0] [lindex $line 1]
  }
  close $channel
  if {![dict size $slacks]} {
    fail "$file lists no endpoint"
  }
  return $slacks
}

set from [read_slacks $from_file]
set to [read_slacks $to_file]
set changes {}
set missing 0
dict for {pin slack} $from {
  if {$slack >= $below} continue
  if {![dict exists $to $pin]} {
    # Above 100 ps in TO, or gone: it did not get worse
    incr missing
    continue
  }
  lappend changes [expr {[dict get $to $pin] - $slack}]
}
if {![llength $changes]} {
  fail "no endpoint under $below ps in both lists"
}
set changes [lsort -real $changes]
set n [llength $changes]
proc quantile {sorted q} {
  set at [expr {int(floor($q * ([llength $sorted] - 1)))}]
  return [lindex $sorted $at]
}
puts [format "%-34s %6d endpoints under %.0f ps (%d more above 100 ps after): least %6.1f, 0.1%% %6.1f, 1%% %6.1f, 5%% %6.1f, median %6.1f, 95%% %6.1f ps" \
  $label $n $below $missing [lindex $changes 0] [quantile $changes 0.001] [quantile $changes 0.01] \
  [quantile $changes 0.05] [quantile $changes 0.5] [quantile $changes 0.95]]
