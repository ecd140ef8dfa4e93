# Nets that an ECO changed

# Record every net's pins, so that the nets whose pins move or change size
# can be found
# The three threshold voltages of a cell share one layout, so a swap between
# them leaves the net's wires in place.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set terms {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set master [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}]
      lappend terms [$inst getName]/[[$term getMTerm] getName]@[$inst getLocation]:$master
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# Take the wires off every net whose pins changed since the start
# A buffer that repair_design put on a routed net left a wire that made the
# next repair_timing crash (SIGSEGV in dbNet::getSignalWireCount), so each
# edit is followed by this, and the nets are routed again at the end.
proc strip_changed_wires {before} {
  set block [ord::get_db_block]
  set count 0
  dict for {name terms} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $terms} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  puts "wires taken off $count changed nets"
}

# Record every cell's master
proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Legalize the new and resized cells only
# Cells whose layout is unchanged since masters was recorded, threshold swaps
# among them, are locked around the legalization.
proc legalize_changed {masters} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [regsub {_ASAP7_75t_(L|R|SL)$} [dict get $masters $name] {}]
           eq [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Swap a cell to another threshold voltage of the same layout
# The three flavours share one footprint and pin shapes, so the wires stay.
proc swap_flavour {inst flavour} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|R|SL)$} $name "_ASAP7_75t_$flavour" new] || $new eq $name} {
    return 0
  }
  set master [[ord::get_db] findMaster $new]
  if {$master eq "NULL"} {
    return 0
  }
  $inst swapMaster $master
  return 1
}

# Find a pin named as the timer prints it
proc timer_pin {name} {
  return [get_pins [regsub -all {([][])} $name {\\\1}]]
}

# The pins over the slew limit, as the timer names them
proc slew_violators {} {
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set text [utl::redirectStringEnd]
  set names {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend names $name
    } elseif {[regexp {VIOLATED} $line]} {
      error "slew_violators: unparsed line '$line'"
    }
  }
  return $names
}

# The cell that drives a pin's net, or an empty string for a port
proc net_driver {pin} {
  if {[get_property $pin direction] eq "output"} {
    set driver $pin
  } else {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  }
  if {[llength $driver] != 1} {
    return ""
  }
  return [get_full_name [get_cells -of_objects $driver]]
}

# Speed up the drivers of nets over the slew limit
# Each driver goes to the SLVT flavour, whose stronger drive lowers the slew
# of its whole net. A buffer or inverter that is SLVT already gets a sharper
# input edge instead: the cell that drives its input goes to SLVT, since an
# output's transition grows with the input's in the Liberty tables. Run 13
# left six loads 1.7 ps over the limit behind an SLVT buffer. Clock nets and
# the cells named in keep are left alone.
proc repair_slew_by_swaps {{keep {}}} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= 4} {incr round} {
    set drivers [dict create]
    foreach name [slew_violators] {
      set driver [net_driver [timer_pin $name]]
      if {$driver ne ""} {
        dict set drivers $driver 1
      }
    }
    if {![dict size $drivers]} {
      puts "slew: no pin over the limit"
      return
    }
    set swapped 0
    foreach name [dict keys $drivers] {
      set inst [db_inst $name]
      if {$inst eq "NULL" || [$inst getName] in $keep} continue
      if {[swap_flavour $inst SL]} {
        incr swapped
        puts "slew: $name to [[$inst getMaster] getName]"
        continue
      }
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
      foreach term [$inst getITerms] {
        if {![$term isInputSignal]} continue
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        foreach source [$net getITerms] {
          if {![$source isOutputSignal]} continue
          set cell [$source getInst]
          if {[$cell getName] in $keep} continue
          if {[swap_flavour $cell SL]} {
            incr swapped
            puts "slew: [$cell getName], ahead of $name, to [[$cell getMaster] getName]"
          }
        }
      }
    }
    puts "slew round $round: [dict size $drivers] drivers over the limit, $swapped swapped"
    if {!$swapped} {
      return
    }
  }
}

# Stop on a hold miss at the loaded corner
proc stop_on_hold {} {
  set worst [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
  if {![llength $worst]} {
    error "no hold path found"
  }
  set slack [get_property $worst slack]
  if {$slack < 0} {
    error [format "hold misses by %.2f ps at %s after the ECO's swaps" $slack \
      [get_full_name [get_property $worst endpoint]]]
  }
  puts [format "hold: worst slack %.2f ps after every ECO swap" $slack]
}

# Stop the stage when any pin is over the slew limit
proc stop_on_slew {} {
  set leftover [slew_violators]
  if {[llength $leftover]} {
    error "[llength $leftover] pins over the slew limit after the ECO, among them [lrange $leftover 0 4]"
  }
  puts "slew: no pin over the limit after the ECO"
}

# Find a cell by the name that the timer prints
# The database keeps a backslash before each bracket of a flat name.
proc db_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [regsub -all {([][])} $name {\\\1}]]
  }
  return $inst
}

# Slow down the data paths of hold misses
# Along each failing path, from its endpoint back to its launching register,
# that register included, one cell at a time goes to a slower flavour (SLVT
# to LVT, LVT to RVT) until the path meets the margin. The timer names a
# register's output as the path's start, so the register is tried last; run
# 12's ECO left -2.1 ps at a path whose only other cell was RVT already.
proc repair_hold_by_swaps {margin} {
  set slower [dict create SL L L R]
  set paths [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1]
  set endpoints [lmap path $paths {get_property $path endpoint}]
  puts "hold: [llength $endpoints] endpoints below $margin ps"
  set swapped 0
  foreach endpoint $endpoints {
    for {set attempt 0} {$attempt < 8} {incr attempt} {
      set path [lindex [find_timing_paths -path_delay min -to $endpoint -group_path_count 1] 0]
      if {[get_property $path slack] >= $margin} break
      set done 0
      set start [get_full_name [get_property $path startpoint]]
      foreach point [lreverse [get_property $path points]] {
        set pin [get_property $point pin]
        set at_start [expr {[get_full_name $pin] eq $start}]
        if {$at_start && ([get_property $pin is_port] || [get_property $pin direction] ne "output")} break
        if {[get_property $pin is_port] || [get_full_name $pin] eq [get_full_name $endpoint]} continue
        set inst [db_inst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock]
            || ![regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]
            || ![dict exists $slower $flavour]} {
          if {$at_start} break
          continue
        }
        swap_flavour $inst [dict get $slower $flavour]
        puts [format "hold: %s to %s for %s (%.1f ps)" [$inst getName] [[$inst getMaster] getName] \
          [get_full_name $endpoint] [get_property $path slack]]
        incr swapped
        set done 1
        break
      }
      if {!$done} break
    }
  }
  puts "hold: $swapped swaps"
}

# Speed up the data paths of setup misses
# Along each failing path, from its endpoint back to its launching register,
# one cell at a time goes to a faster flavour (RVT to LVT, LVT to SLVT) until
# the path meets the margin. The cells named in keep are left as they are.
proc repair_setup_by_swaps {margin {keep {}}} {
  set faster [dict create R L L SL]
  set paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 -endpoint_path_count 1]
  set endpoints [lmap path $paths {get_property $path endpoint}]
  puts "setup: [llength $endpoints] endpoints below $margin ps"
  set swapped 0
  foreach endpoint $endpoints {
    for {set attempt 0} {$attempt < 24} {incr attempt} {
      set path [lindex [find_timing_paths -path_delay max -to $endpoint -group_path_count 1] 0]
      if {[get_property $path slack] >= $margin} break
      set done 0
      set start [get_full_name [get_property $path startpoint]]
      foreach point [lreverse [get_property $path points]] {
        set pin [get_property $point pin]
        if {[get_full_name $pin] eq $start} break
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        set inst [db_inst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst getName] in $keep} continue
        if {![regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} continue
        if {![dict exists $faster $flavour]} continue
        swap_flavour $inst [dict get $faster $flavour]
        incr swapped
        set done 1
        break
      }
      if {!$done} break
    }
    puts [format "setup: %s at %.1f ps" [get_full_name $endpoint] \
      [get_property [lindex [find_timing_paths -path_delay max -to $endpoint -group_path_count 1] 0] slack]]
  }
  puts "setup: $swapped swaps"
}

# Write the cells whose master differs from masters, one "cell master" a line
proc write_swaps {masters file} {
  set channel [open $file w]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne $master} {
      puts $channel [list $name $master]
      incr count
    }
  }
  close $channel
  puts "$count swaps written to $file"
}

# Apply the swaps of a file written by write_swaps, each to a master of the
# same layout; returns their number
proc apply_swaps {file} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set channel [open $file]
  set count 0
  foreach line [split [read $channel] \n] {
    if {$line eq ""} continue
    if {[llength $line] != 2} {
      error "$file: unparsed line '$line'"
    }
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "ECO swap of $name to $master_name names no cell or master"
    }
    if {[regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}] ne [regsub {_ASAP7_75t_(L|R|SL)$} $master_name {}]} {
      error "ECO swap of $name from [[$inst getMaster] getName] to $master_name changes the layout"
    }
    $inst swapMaster $master
    incr count
  }
  close $channel
  return $count
}

# The cells named in a swap file
proc swapped_cells {file} {
  set channel [open $file]
  set names {}
  foreach line [split [read $channel] \n] {
    if {$line ne ""} {
      lappend names [lindex $line 0]
    }
  }
  close $channel
  return $names
}
