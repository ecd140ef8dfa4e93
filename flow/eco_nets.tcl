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
