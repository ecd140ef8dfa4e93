# Picture of the global route's congestion
#
# The routing congestion heat map is filled only in a session with the GUI
# (openroad -gui, offscreen), so this runs apart from the global route stage:
# it reads 5_1_groute.odb, loads its global routes by an incremental route
# with the stage's layers and adjustments, dumps the heat map (usage of each
# global-route cell, in %, as OpenROAD's heat map gives it) and draws it as a
# picture, dark blue at 0%, green at 40%, yellow at 70%, red at 100% and dark
# red above, with the SRAMs outlined in white.
# CONGESTION_OUT names the PNG; the dump goes beside it as .csv.

source $::env(FLOW_VARS)
source $::env(PLATFORM_TCL)
set flow_dir $::env(FLOW_DIR)
set out $::env(CONGESTION_OUT)
set csv [file rootname $out].csv
read_db $flow_dir/5_1_groute.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.20
global_route -start_incremental
global_route -end_incremental
gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $csv

set channel [open $csv]
gets $channel header
if {$header ne "x0,y0,x1,y1,value (%)"} {
  error "unexpected heat map header: $header"
}
set cells {}
set xmax 0.0
set ymax 0.0
set step 0.0
while {[gets $channel line] >= 0} {
  lassign [split $line ,] x0 y0 x1 y1 value
  if {![string is double -strict $value]} {
    error "unparsed heat map line: $line"
  }
  lappend cells $x0 $y0 $value
  set xmax [expr {max($xmax, $x1)}]
  set ymax [expr {max($ymax, $y1)}]
  set step [expr {$x1 - $x0}]
}
close $channel
if {![llength $cells] || $step <= 0} {
  error "empty heat map"
}
set columns [expr {int(round($xmax / $step))}]
set rows [expr {int(round($ymax / $step))}]
array set pixel {}
set full 0
set worst 0.0
foreach {x0 y0 value} $cells {
  set pixel([expr {int(round($x0 / $step))}],[expr {$rows - 1 - int(round($y0 / $step))}]) $value
  set worst [expr {max($worst, $value)}]
  if {$value >= 100.0} {
    incr full
  }
}

# Colour: dark blue at 0%, green at 40%, yellow at 70%, red at 100%, dark
# red above
proc colour {value} {
  set stops {0 {20 30 90} 40 {40 150 60} 70 {250 220 40} 100 {230 30 20}}
  if {$value >= 100.0} {
    return [list 120 0 0]
  }
  set previous ""
  foreach {at rgb} $stops {
    if {$previous ne "" && $value < $at} {
      lassign $previous from from_rgb
      set f [expr {($value - $from) / double($at - $from)}]
      return [lmap x $from_rgb y $rgb {expr {int($x + ($y - $x) * $f)}}]
    }
    set previous [list $at $rgb]
  }
  return [list 230 30 20]
}

# SRAM outlines
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set outline {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend outline [expr {int([$box xMin] / $dbu / $step)}] [expr {$rows - 1 - int([$box yMax] / $dbu / $step)}] \
    [expr {int([$box xMax] / $dbu / $step)}] [expr {$rows - 1 - int([$box yMin] / $dbu / $step)}]
}
proc on_outline {i j outline} {
  foreach {a b c d} $outline {
    if {($i == $a || $i == $c) && $j >= $b && $j <= $d} {
      return 1
    }
    if {($j == $b || $j == $d) && $i >= $a && $i <= $c} {
      return 1
    }
  }
  return 0
}

set ppm [file rootname $out].ppm
set channel [open $ppm w]
fconfigure $channel -translation binary
puts -nonewline $channel "P6\n$columns $rows\n255\n"
for {set j 0} {$j < $rows} {incr j} {
  set line ""
  for {set i 0} {$i < $columns} {incr i} {
    if {[on_outline $i $j $outline]} {
      set rgb {255 255 255}
    } elseif {[info exists pixel($i,$j)]} {
      set rgb [colour $pixel($i,$j)]
    } else {
      set rgb {0 0 0}
    }
    append line [binary format c3 $rgb]
  }
  puts -nonewline $channel $line
}
close $channel
exec convert $ppm -scale 600x $out
file delete $ppm
puts [format "congestion picture %s: %d x %d cells of %.2f um, worst %.1f%%, %d cells at 100%% or more" \
  $out $columns $rows $step $worst $full]
exit
