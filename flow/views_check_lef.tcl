# Abstract against the layout

source flow/views_keepout.tcl
set odb $::env(VIEW_ODB)
set lef_file $::env(CHECK_LEF)
set failed 0

# Print a rule's outcome
proc result {ok rule text} {
  if {$ok} {
    puts "PASS $rule: $text"
  } else {
    puts "FAIL $rule: $text"
    set ::failed 1
  }
}

# Show a few names of a list
proc some {names} {
  if {[llength $names] == 0} {
    return ""
  }
  set shown [lrange [lsort -dictionary $names] 0 4]
  if {[llength $names] > 5} {
    lappend shown "..."
  }
  return ": [join $shown " "]"
}

# Read the layout
puts "== reading $odb"
read_db $odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set keepout [keepout_box $block]

# Parse the abstract
# Every coordinate is turned into database units, so that shapes compare
# exactly.
puts "== reading $lef_file"
set input [open $lef_file]
set lines [split [read $input] "\n"]
close $input
set macro ""
set size {}
set pin ""
set section ""
set layer ""
set lef_pins [dict create]
set obstructions {}
set unread {}
foreach line $lines {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
    set section macro
  } elseif {$section eq "macro" && [regexp {^SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
    set size [list [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]]
  } elseif {$section eq "macro" && [regexp {^PIN\s+(\S+)} $line -> pin]} {
    set section pin
    dict set lef_pins $pin {direction "" use "" shapes {}}
  } elseif {$section eq "pin" && [regexp {^DIRECTION\s+(\S+)\s*;} $line -> value]} {
    dict set lef_pins $pin direction $value
  } elseif {$section eq "pin" && [regexp {^USE\s+(\S+)\s*;} $line -> value]} {
    dict set lef_pins $pin use $value
  } elseif {$section eq "pin" && [regexp {^END\s+(\S+)} $line -> name] && $name eq $pin} {
    set section macro
  } elseif {$section eq "macro" && $line eq "OBS"} {
    set section obstruction
  } elseif {$section eq "obstruction" && $line eq "END"} {
    set section macro
  } elseif {$section in {pin obstruction} && [regexp {^LAYER\s+(\S+)\s*;} $line -> layer]} {
  } elseif {$section in {pin obstruction} && [regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
    set shape [list $layer {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]]
    if {$section eq "pin"} {
      dict with lef_pins $pin {
        lappend shapes $shape
      }
    } else {
      lappend obstructions $shape
    }
  } elseif {[regexp {^(VERSION|BUSBITCHARS|DIVIDERCHAR|UNITS|DATABASE|END UNITS|FOREIGN|CLASS|ORIGIN|SYMMETRY|PORT|END|END LIBRARY)\y} $line]} {
  } else {
    lappend unread $line
  }
}
result [expr {[llength $unread] == 0}] "parsed" \
  "[llength $lines] lines, [llength $unread] not understood[expr {[llength $unread] ? ", first: [lindex $unread 0]" : ""}]"
result [expr {$macro eq [$block getName]}] "macro name" "LEF $macro, layout [$block getName]"

# Compare the outline
set die_size [list [expr {[$die xMax] - [$die xMin]}] [expr {[$die yMax] - [$die yMin]}]]
result [expr {$size eq $die_size && [$die xMin] == 0 && [$die yMin] == 0}] "outline" \
  [format "LEF %.3f x %.3f um, die %.3f x %.3f um at (%.3f, %.3f)" \
    {*}[lmap value [concat $size $die_size [$die xMin] [$die yMin]] {expr {double($value) / $dbu}}]]

# Compare pin names
set layout_pins [dict create]
foreach term [$block getBTerms] {
  set shapes {}
  foreach bpin [$term getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set layout_pins [$term getName] [dict create direction [$term getIoType] use [$term getSigType] shapes $shapes]
}
set missing {}
foreach name [dict keys $layout_pins] {
  if {![dict exists $lef_pins $name]} {
    lappend missing $name
  }
}
set extra {}
foreach name [dict keys $lef_pins] {
  if {![dict exists $layout_pins $name]} {
    lappend extra $name
  }
}
result [expr {[llength $missing] == 0}] "pins in the LEF" \
  "[dict size $layout_pins] layout pins, [llength $missing] missing from the LEF[some $missing]"
result [expr {[llength $extra] == 0}] "pins in the layout" \
  "[dict size $lef_pins] LEF pins, [llength $extra] not in the layout[some $extra]"

# Compare direction, use, layers and shapes of every pin
set wrong_type {}
set wrong_shape {}
set layers {}
foreach name [dict keys $layout_pins] {
  if {![dict exists $lef_pins $name]} continue
  set ours [dict get $layout_pins $name]
  set theirs [dict get $lef_pins $name]
  if {[dict get $ours direction] ne [dict get $theirs direction] || [dict get $ours use] ne [dict get $theirs use]} {
    lappend wrong_type $name
  }
  if {[lsort [dict get $ours shapes]] ne [lsort [dict get $theirs shapes]]} {
    lappend wrong_shape $name
  }
  foreach shape [dict get $theirs shapes] {
    dict incr layers [lindex $shape 0]
  }
}
result [expr {[llength $wrong_type] == 0}] "pin direction and use" "[llength $wrong_type] pins differ[some $wrong_type]"
result [expr {[llength $wrong_shape] == 0}] "pin layers and shapes" \
  "LEF shapes by layer $layers, [llength $wrong_shape] pins differ[some $wrong_shape]"

# Keep the LEF's keep-out free below M5
set keepout_text [format "%.3f %.3f %.3f %.3f um" {*}[lmap value $keepout {expr {double($value) / $dbu}}]]
set blocking {}
foreach shape $obstructions {
  if {[below_m5 $tech [lindex $shape 0]] && [overlaps [lrange $shape 1 end] $keepout]} {
    lappend blocking [lindex $shape 0]
  }
}
dict for {name pin} $lef_pins {
  foreach shape [dict get $pin shapes] {
    if {[below_m5 $tech [lindex $shape 0]] && [overlaps [lrange $shape 1 end] $keepout]} {
      lappend blocking "$name/[lindex $shape 0]"
    }
  }
}
result [expr {[llength $blocking] == 0}] "LEF keep-out clear below M5" \
  "keep-out $keepout_text, [llength $blocking] obstructions or pin shapes below M5 cross it[some [lsort -unique $blocking]]"

# Keep the layout's keep-out free below M5, so that the opening in the LEF is true
proc via_below_m5 {via} {
  return [below_m5 $::tech [[$via getBottomLayer] getName]]
}
set intruders {}
set crossing [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepout]} {
    lappend intruders "instance [$inst getName]"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepout]} continue
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set low [via_below_m5 $via]
      } else {
        set low [below_m5 $tech [[$box getTechLayer] getName]]
      }
      if {$low} {
        lappend intruders "supply wire of [$net getName]"
      } elseif {![$box isVia]} {
        dict incr crossing "[[$box getTechLayer] getName] supply"
      }
    }
  }
}
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set signal_shapes 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      incr signal_shapes
      if {![overlaps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $keepout]} continue
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set low [via_below_m5 $via]
      } else {
        set low [below_m5 $tech [[$shape getTechLayer] getName]]
      }
      if {$low} {
        lappend intruders "wire of [$net getName]"
      } elseif {![$shape isVia]} {
        dict incr crossing "[[$shape getTechLayer] getName] signal"
      }
    }
  }
}
set intruders [lsort -unique $intruders]
puts "INFO wire shapes crossing the keep-out at M5 and above: [lsort -dictionary -stride 2 $crossing]"
result [expr {$signal_shapes > 0 && [llength $intruders] == 0}] "layout keep-out clear below M5" \
  "[llength [$block getInsts]] instances and $signal_shapes signal wire shapes read, [llength $intruders] objects below M5 in the keep-out[some $intruders]"

if {$failed} {
  puts "abstract check: FAILED"
  exit 1
}
puts "abstract check: all rules pass"
