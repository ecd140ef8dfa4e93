# Floorplan and scan check

source $::env(FLOW_VARS)
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0
puts "== checking $::env(CHECK_ODB)"

# Print a rule's verdict and count the failures
proc verdict {ok rule detail} {
  if {$ok} {
    puts "PASS $rule: $detail"
  } else {
    puts "FAIL $rule: $detail"
    incr ::failures
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Locate the keep-out: 30 x 30 um in the south-east corner of the block
set keepout [list [expr {[$die xMax] - 30 * $dbu}] [$die yMin] [$die xMax] [expr {[$die yMin] + 30 * $dbu}]]
proc in_keepout {box} {
  lassign $::keepout x0 y0 x1 y1
  return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}

# Check the outline
set width [um [$die dx]]
set height [um [$die dy]]
set aspect [expr {$height / $width}]
verdict [expr {$aspect >= 1.0 && $aspect <= 1.3}] outline [format "%.2f x %.2f um, height %.3f times the width" $width $height $aspect]

# Check the utilization: cells and macros over the core less the keep-out
# The start is 53%, and placement adds port, repair and tap cells.
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
lassign $keepout x0 y0 x1 y1
set keepout_in_core [expr {[um [expr {max(0, min($x1, [$core xMax]) - max($x0, [$core xMin]))}]]
  * [um [expr {max(0, min($y1, [$core yMax]) - max($y0, [$core yMin]))}]]}]
set free [expr {[um [$core dx]] * [um [$core dy]] - $keepout_in_core}]
set utilization [expr {$used / $free}]
verdict [expr {$utilization >= 0.50 && $utilization <= 0.60}] utilization \
  [format "%.1f%% (50%% to 60%% after placement)" [expr {100 * $utilization}]]

# Check the keep-out: a hard placement blockage, routing blockages on M1 to M4,
# and no cell
set blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [in_keepout [$blockage getBBox]]} {
    set blocked 1
  }
}
verdict $blocked "keep-out placement blockage" "hard blockage in the south-east corner"
set layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lassign $keepout x0 y0 x1 y1
  if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
    lappend layers [[$box getTechLayer] getName]
  }
}
verdict [expr {[llength [lsort -unique $layers]] == 4 && [lsort $layers] eq {M1 M2 M3 M4}}] \
  "keep-out routing blockages" "layers [lsort -unique $layers]"
set intruders {}
foreach inst [$block getInsts] {
  if {[in_keepout [$inst getBBox]]} {
    lappend intruders [$inst getName]
  }
}
verdict [expr {![llength $intruders]}] "keep-out clear" "[llength $intruders] instances inside [lrange $intruders 0 4]"

# Check that the SRAMs lie inside the core, clear of the keep-out, and locked
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
      && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    verdict [expr {$inside && ![in_keepout $box] && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
      "macro [$inst getName]" [format "%s at (%.2f %.2f), %s" [$inst getOrient] [um [$box xMin]] [um [$box yMin]] \
      [$inst getPlacementStatus]]
  }
}
verdict [expr {[llength $srams] == 7}] "macro count" "[llength $srams] SRAMs"

# Check the SRAM row: six tall SRAMs flush with the south edge, in
# face-to-face pairs
# The west SRAM of a pair is turned by 180 degrees and the east one mirrored,
# so both have their pins in the channel of about 12 um between them.
set row {}
foreach inst $srams {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend row [list $inst [[$inst getBBox] xMin]]
  }
}
set row [lmap entry [lsort -integer -index 1 $row] {lindex $entry 0}]
verdict [expr {[llength $row] == 6}] "SRAM row" "[llength $row] SRAMs of 84 um"
set flush 1
foreach inst $row {
  if {[[$inst getBBox] yMin] - [$core yMin] > 0.1 * $dbu} {
    set flush 0
  }
}
verdict $flush "SRAM row flush" "every SRAM of the row within 0.1 um of the south edge"
foreach {west east} $row {
  set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  verdict [expr {[$west getOrient] eq "R180" && [$east getOrient] eq "MX" && $channel >= 10.0 && $channel <= 14.0}] \
    "SRAM pair" [format "%s %s and %s %s, channel %.2f um" [$west getName] [$west getOrient] \
    [$east getName] [$east getOrient] $channel]
}

# Check that the login SRAM stands above the channel of the exchange pair
foreach inst $srams {
  if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue
  lassign [lrange $row 0 1] way0 way1
  set middle [expr {([[$way0 getBBox] xMax] + [[$way1 getBBox] xMin]) / 2}]
  set box [$inst getBBox]
  verdict [expr {[$box xMin] < $middle && [$box xMax] > $middle && [$box yMin] > [[$way0 getBBox] yMax]
    && [string match *xtab_way0* [$way0 getName]] && [string match *xtab_way1* [$way1 getName]]}] \
    "login SRAM" [format "%s at (%.2f %.2f) over the channel of %s and %s" [$inst getName] \
    [um [$box xMin]] [um [$box yMin]] [$way0 getName] [$way1 getName]]
}

# Check the pin sides: FC on the west edge, WAN on the east edge above the
# keep-out, the rest on the north edge, clk_core within 5% of the width from
# the middle
set misplaced {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} continue
  set pin [lindex [$port getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set layer [[$box getTechLayer] getName]
  if {[string match fc_* $name]} {
    set ok [expr {[$box xMin] == [$die xMin]}]
  } elseif {[string match wan_* $name]} {
    set ok [expr {[$box xMax] == [$die xMax] && [$box yMin] >= [lindex $keepout 3]}]
  } elseif {$name eq "clk_core"} {
    set ok [expr {[$box yMax] == [$die yMax] && abs($x - [$die xCenter]) <= 0.05 * [$die dx]}]
  } else {
    set ok [expr {[$box yMax] == [$die yMax]}]
  }
  if {!$ok || $layer ni {M1 M2 M3 M4 M5 M6 M7}} {
    lappend misplaced [format "%s (%.2f %.2f) %s" $name [um $x] [um $y] $layer]
  }
}
verdict [expr {![llength $misplaced]}] "pin sides" "[llength $misplaced] misplaced [lrange $misplaced 0 4]"

# Check the flow's routing layers: signals on M1 to M7
set stack {M1 M2 M3 M4 M5 M6 M7}
verdict [expr {$::env(MIN_ROUTING_LAYER) in $stack && $::env(MAX_ROUTING_LAYER) in $stack}] "routing layers" \
  "signals from $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"

# Trace the scan chains
# Each scan_out is traced back through buffers and flops to its scan_in. A
# chain stays in one clock domain, does not end on a synchronizer's first
# stage, and every scan flop is on a chain.
proc source_through_buffers {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list port $net]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [list cell $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {none NULL}
}

set chained 0
for {set index 0} {$index < 8} {incr index} {
  set start [[$block findBTerm "scan_in\[$index\]"] getNet]
  set domains {}
  set length 0
  set last ""
  lassign [source_through_buffers [[$block findBTerm "scan_out\[$index\]"] getNet]] kind source
  while {$kind eq "cell" && [string match SDFH* [[$source getMaster] getName]]} {
    set flop $source
    if {$last eq ""} {
      set last [$flop getName]
    }
    incr length
    set clock [[[$flop findITerm CLK] getNet] getFirstOutput]
    lappend domains [expr {$clock eq "NULL" ? "none" : [[$clock getInst] getName]}]
    lassign [source_through_buffers [[$flop findITerm SI] getNet]] kind source
  }
  set reached [expr {$kind eq "port" && $source eq $start}]
  set domains [lsort -unique $domains]
  incr chained $length
  verdict [expr {$reached && $length > 0 && [llength $domains] == 1 && ![string match *first_stage* $last]}] \
    "scan chain $index" "$length flops from scan_in, domain $domains, ends on $last"
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
verdict [expr {$chained == $scan_flops && $scan_flops > 0}] "scan coverage" "$chained of $scan_flops scan flops on chains"

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: all rules pass"
