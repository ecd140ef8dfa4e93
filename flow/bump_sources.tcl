# Bump feed points for [power] sources
#
# The chip's flip-chip bumps stand on a square grid of BUMP_PITCH um, rows
# alternating VDD and VSS. The block sits on the grid so that each pad is
# centred over a crossing of a VDD/VSS strap pair of the M8/M9 mesh, so the
# bump pitch must be a whole number of mesh pitches. A pad of PAD_SIZE um
# feeds the M9 strap of its own net that runs under it, written as points
# POINT_STEP um apart along that strap. BUMP_X0 and BUMP_Y0 place the first
# bump, which moves to the nearest strap pair.
# Run it with BUMP_ODB, BUMP_PITCH, PAD_SIZE, POINT_STEP, BUMP_X0, BUMP_Y0, CHECKER and
# TOML_OUT set to the values that the comment above [power] in
# signoff/twa_top.toml gives.
read_db $::env(BUMP_ODB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set pitch $::env(BUMP_PITCH)
set pad $::env(PAD_SIZE)
set step $::env(POINT_STEP)

# Collect the strap centres of each net on M8 (rows) and M9 (columns)
foreach net {VDD VSS} {
  foreach layer {M8 M9} {
    set centres($net,$layer) {}
  }
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M9"} {
        lappend centres($net,M9) [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        set span($net) [list [expr {[$box yMin] / $units}] [expr {[$box yMax] / $units}]]
        set width [expr {([$box xMax] - [$box xMin]) / $units}]
      } elseif {$layer eq "M8"} {
        lappend centres($net,M8) [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
      }
    }
  }
}
foreach key [array names centres] {
  set centres($key) [lsort -real -unique $centres($key)]
}

# Pair each VDD strap with the nearest VSS strap, and take the pair centres
proc pairs {vdd vss} {
  set found {}
  foreach a $vdd {
    set b [lindex [lsort -real -command [list apply {{x p q} {expr {abs($p - $x) < abs($q - $x) ? -1 : 1}}} $a] $vss] 0]
    lappend found [list [expr {($a + $b) / 2.0}] $a $b]
  }
  return [lsort -real -index 0 $found]
}
set columns [pairs $centres(VDD,M9) $centres(VSS,M9)]
set rows [pairs $centres(VDD,M8) $centres(VSS,M8)]
set mesh [expr {[lindex $columns 1 0] - [lindex $columns 0 0]}]
set every [expr {round($pitch / $mesh)}]
if {abs($every * $mesh - $pitch) > 0.001} {
  error "the bump pitch $pitch um is no whole number of mesh pitches ($mesh um)"
}

# Start the grid at the strap pair nearest the given first bump
proc grid {pairs every start} {
  set first 0
  for {set index 0} {$index < [llength $pairs]} {incr index} {
    if {abs([lindex $pairs $index 0] - $start) < abs([lindex $pairs $first 0] - $start)} {
      set first $index
    }
  }
  set picked {}
  for {set index $first} {$index < [llength $pairs]} {incr index $every} {
    lappend picked [lindex $pairs $index]
  }
  return $picked
}
set bump_columns [grid $columns $every $::env(BUMP_X0)]
set bump_rows [grid $rows $every $::env(BUMP_Y0)]

# Write the points of each bump
set points(VDD) {}
set points(VSS) {}
set row_index 0
foreach row $bump_rows {
  set y0 [lindex $row 0]
  set column_index 0
  foreach column $bump_columns {
    set net [expr {($row_index + $column_index * $::env(CHECKER)) % 2 ? "VSS" : "VDD"}]
    incr column_index
    set x [expr {$net eq "VDD" ? [lindex $column 1] : [lindex $column 2]}]
    if {abs([lindex $column 0] - $x) + $width / 2.0 > $pad / 2.0} {
      error "the $net strap at $x um does not lie under the pad"
    }
    lassign $span($net) low high
    set count [expr {int(floor(($pad - $width) / $step)) + 1}]
    set first [expr {$y0 - ($count - 1) * $step / 2.0}]
    for {set index 0} {$index < $count} {incr index} {
      set y [expr {min(max($first + $index * $step, $low + $width / 2.0), $high - $width / 2.0)}]
      lappend points($net) [format {["M9", %.3f, %.3f]} $x $y]
    }
    puts "bump $net at ([format %.2f [lindex $column 0]], [format %.2f $y0])"
  }
  incr row_index
}

set out [open $::env(TOML_OUT) w]
foreach net {VDD VSS} {
  puts $out "sources.$net = \["
  set lines {}
  for {set index 0} {$index < [llength $points($net)]} {incr index 5} {
    lappend lines "  [join [lrange $points($net) $index [expr {$index + 4}]] {, }]"
  }
  puts $out "[join $lines ",\n"],"
  puts $out "\]"
}
close $out
puts "mesh pitch $mesh um, bump pitch $pitch um: [llength $bump_columns] columns, [llength $bump_rows] rows, [llength $points(VDD)] VDD and [llength $points(VSS)] VSS points"
