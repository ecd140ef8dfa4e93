# Clock tree check

source $::env(FLOW_VARS)
set odb $::env(CHECK_ODB)
set database [string map [list [pwd]/ ""] $odb]
set reports [expr {[info exists ::env(CHECK_REPORTS)] ? $::env(CHECK_REPORTS) : "$::env(FLOW_DIR)/reports"}]
set scratch build/check_clocks/[file rootname [file tail $odb]]
file mkdir $scratch $reports
set failures 0
puts "== checking the clock trees of $database"

# Print a rule's verdict and count the failures
proc verdict {ok rule detail} {
  if {$ok} {
    puts "PASS $rule: $detail"
  } else {
    puts "FAIL $rule: $detail"
    incr ::failures
  }
}

# Choose the corners
# The typical corner is timed too wherever the platform has its libraries.
set corners {slow fast}
set typical_libs {}
foreach variable {TC_NLDM_LIB_FILES ADDITIONAL_LIBS} {
  if {[info exists ::env($variable)]} {
    lappend typical_libs {*}$::env($variable)
  }
}
set missing {}
foreach lib $typical_libs {
  if {![file exists $lib]} {
    lappend missing $lib
  }
}
if {[llength $typical_libs] && ![llength $missing]} {
  lappend corners typical
} else {
  puts "typical corner left out: its libraries are missing ($missing)"
}

# Copy a session's output to its log, and show its progress and errors
proc follow {corner channel} {
  if {[gets $channel line] >= 0} {
    puts $::logs($corner) $line
    if {[string match "== *" $line] || [regexp {Error|ERROR} $line]} {
      puts $line
    }
    return
  }
  if {![eof $channel]} {
    return
  }
  unset ::sessions($corner)
  fconfigure $channel -blocking 1
  if {[catch {close $channel} message]} {
    set ::outcome($corner) $message
  } else {
    set ::outcome($corner) ok
  }
  close $::logs($corner)
  incr ::running -1
}

# Time the corners side by side, each in a session of its own
# Two corners in one session would give a divided clock the slow corner's
# latency up to its gate at the fast corner too.
set threads [expr {max(1, [ord::thread_count] / [llength $corners])}]
set running 0
foreach corner $corners {
  set ::env(CHECK_CORNER) $corner
  set ::env(CHECK_RESULT) [file normalize $scratch/$corner.result.tcl]
  file delete $::env(CHECK_RESULT)
  set logs($corner) [open $scratch/$corner.log w]
  set channel [open |[list {*}[auto_execok openroad] -no_init -no_splash -threads $threads -exit \
    flow/check_clocks_corner.tcl 2>@1] r]
  fconfigure $channel -blocking 0
  fileevent $channel readable [list follow $corner $channel]
  set sessions($corner) [pid $channel]
  incr running
  puts "== $corner: started, log in $scratch/$corner.log"
}

# Stop sessions that run past the time limit
# A stopped session leaves its corner unmeasured, which fails the check.
set time_limit [expr {[info exists ::env(CHECK_TIME_LIMIT)] ? $::env(CHECK_TIME_LIMIT) : 3600}]
after [expr {$time_limit * 1000}] {
  foreach {corner ids} [array get sessions] {
    puts "== $corner: stopped after $time_limit s"
    catch {exec kill {*}$ids}
  }
}
while {$running} {
  vwait running
}

# Read each corner's figures
set results [dict create]
foreach corner $corners {
  set file $scratch/$corner.result.tcl
  if {$outcome($corner) ne "ok" || ![file exists $file]} {
    verdict 0 "corner $corner" "not measured, see $scratch/$corner.log"
    continue
  }
  source $file
  dict set results $corner $result
}
if {![dict exists $results slow] || ![dict exists $results fast]} {
  puts "clock check: $failures failures, and the slow and fast corners are both needed"
  exit 1
}
set measured [dict keys $results]

# Start a report with its title, the database and the parasitics
proc open_report {name title} {
  set channel [open $::reports/$name w]
  puts $channel "$title\n"
  puts $channel "Database: $::database"
  foreach corner $::measured {
    puts $channel "Parasitics at the $corner corner: [dict get $::results $corner parasitics]"
  }
  return $channel
}

# Write the insertion delay and skew table
set insertion_limits {clk_core 350 clk_div2 420 clk_div4 420 clk_ring -}
set skew_limit 80
set channel [open_report clock_tree.rpt "Clock tree of twa_top"]
puts $channel "
Arrival is the clock latency at a register or SRAM clock pin, midway between
the early and late derated values. It counts from the clk_core port for
clk_core, clk_div2 and clk_div4, and from the clk_ring port for clk_ring.
Skew is the latest arrival less the earliest. SRAMs count as registers, and
the flop columns leave them out. The limits are 350 ps of insertion delay on
clk_core, 420 ps on clk_div2 and clk_div4, and 80 ps of skew on every clock.
The specification sets no insertion limit on clk_ring.
"
puts $channel [format "%-9s %-8s %6s %5s %8s %8s %8s %8s %9s %9s" Clock Corner Sinks SRAMs \
  "Max ps" "Mean ps" "Min ps" "Skew ps" "Flop max" "Flop min"]
foreach clock [dict keys $insertion_limits] {
  foreach corner $measured {
    set figures [dict get $results $corner clock $clock]
    dict with figures {
      puts $channel [format "%-9s %-8s %6d %5d %8.1f %8.1f %8.1f %8.1f %9.1f %9.1f" $clock $corner $count \
        [dict size $srams] $max $mean $min [expr {$max - $min}] $flop_max $flop_min]
    }
  }
}
puts $channel "\nSRAM clock arrival in ps\n"
puts $channel [format "%-34s %-9s %s" Instance Clock [join [lmap corner $measured {format "%8s" $corner}]]]
set first [lindex $measured 0]
foreach clock [dict keys $insertion_limits] {
  foreach {instance time} [dict get $results $first clock $clock srams] {
    set times {}
    foreach corner $measured {
      lappend times [format "%8.1f" [dict get [dict get $results $corner clock $clock srams] $instance]]
    }
    puts $channel [format "%-34s %-9s %s" $instance $clock [join $times]]
  }
}
close $channel

# Write the crossing skew table
set crossings {{clk_core clk_div2} {clk_div2 clk_core} {clk_core clk_div4} {clk_div4 clk_core}}
set channel [open_report crossing_skew.rpt "Crossing skew of twa_top"]
puts $channel "
A crossing's registers are those that launch or capture a timing path between
its two clocks, SRAMs included. The spread is the latest clock arrival among
them less the earliest, with every arrival counted from the clk_core port.
The limit is 80 ps.
"
puts $channel [format "%-20s %-8s %9s %9s %17s %17s %9s %s" Crossing Corner Launching Capturing \
  "Launch min-max" "Capture min-max" "Spread ps" Result]
set registers {}
foreach crossing $crossings {
  lassign $crossing from to
  foreach corner $measured {
    set sides [dict get $results $corner crossing $crossing]
    set ends {}
    foreach side {launch capture} {
      lappend ends [dict get $sides $side first] [dict get $sides $side last]
    }
    set ranked [lsort -real -index 1 $ends]
    set spread [expr {[lindex $ranked end 1] - [lindex $ranked 0 1]}]
    dict set results $corner spread $crossing $spread
    puts $channel [format "%-20s %-8s %9d %9d %8.1f - %6.1f %8.1f - %6.1f %9.1f %s" "$from to $to" $corner \
      [dict get $sides launch count] [dict get $sides capture count] \
      [lindex [dict get $sides launch first] 1] [lindex [dict get $sides launch last] 1] \
      [lindex [dict get $sides capture first] 1] [lindex [dict get $sides capture last] 1] \
      $spread [expr {$spread <= $skew_limit ? "met" : "missed"}]]
    lappend registers [list "$from to $to" $corner {*}[lindex $ranked 0] {*}[lindex $ranked end]]
  }
}
puts $channel "\nEarliest and latest register of each crossing\n"
foreach entry $registers {
  lassign $entry crossing corner early early_time late late_time
  puts $channel [format "%-20s %-8s earliest %6.1f ps %s" $crossing $corner $early_time $early]
  puts $channel [format "%-20s %-8s latest   %6.1f ps %s" $crossing $corner $late_time $late]
}
close $channel
puts "== reports written to $reports/clock_tree.rpt and $reports/crossing_skew.rpt"

# Judge insertion delay and skew at every corner
# List a figure at every corner
proc by_corner {key} {
  return [join [lmap corner $::measured {format "%.1f ps at %s" [dict get $::results $corner {*}$key] $corner}] ", "]
}
dict for {clock limit} $insertion_limits {
  set worst [tcl::mathfunc::max {*}[lmap corner $measured {dict get $results $corner clock $clock max}]]
  set detail "latest arrival [by_corner [list clock $clock max]]"
  if {$limit eq "-"} {
    puts "INFO insertion $clock: $detail (the specification sets no limit)"
  } else {
    verdict [expr {$worst <= $limit}] "insertion $clock" "$detail, at most $limit"
  }
}
foreach clock [dict keys $insertion_limits] {
  set details {}
  set worst 0
  foreach corner $measured {
    set figures [dict get $results $corner clock $clock]
    set skew [expr {[dict get $figures max] - [dict get $figures min]}]
    set worst [expr {max($worst, $skew)}]
    lappend details [format "%.1f ps at %s" $skew $corner]
  }
  verdict [expr {$worst <= $skew_limit}] "skew $clock" "[join $details {, }], at most $skew_limit"
}
foreach crossing $crossings {
  lassign $crossing from to
  set worst [tcl::mathfunc::max {*}[lmap corner $measured {dict get $results $corner spread $crossing}]]
  verdict [expr {$worst <= $skew_limit}] "crossing skew $from to $to" \
    "[by_corner [list spread $crossing]], at most $skew_limit"
}

# Judge the SLVT share and the outline
set cells [dict get $results slow cells]
set share [expr {100.0 * [dict get $cells slvt] / [dict get $cells count]}]
verdict [expr {$share <= 32.0}] "SLVT share" [format "%.1f%% of %d standard cells, at most 32%% (%d taps, fillers and decaps left out)" \
  $share [dict get $cells count] [dict get $cells physical]]
lassign [dict get $results slow outline] width height
set aspect [expr {$height / $width}]
verdict [expr {$aspect >= 1.0 && $aspect <= 1.3}] outline \
  [format "%.2f x %.2f um, height %.3f times the width, 1.0 to 1.3" $width $height $aspect]

if {$failures} {
  puts "clock check: $failures failures"
  exit 1
}
puts "clock check: all rules pass"
