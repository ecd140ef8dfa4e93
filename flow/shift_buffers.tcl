# Hold buffers at scan inputs (SI pins) for the shift mode
# A buffer put in front of a flop's SI pin delays only the scan data: SI is
# read only while scan_en is high, so the func mode's paths are unchanged.
# The buffers are listed as "flop count" lines, one line a flop, in a report.

set shift_buffer_cell BUFx2_ASAP7_75t_R

proc write_shift_buffers {buffers file} {
  set channel [open $file w]
  dict for {flop count} $buffers {
    puts $channel [list $flop $count]
  }
  close $channel
  puts "[dict size $buffers] flops with shift hold buffers written to $file"
}

# Put count buffers in front of a pin, SI by default, each next to it
# A flop's buffers stand at its corner, an SRAM's at the pin, from where the
# legalizer moves them out of the macro to the nearest free site. This runs
# before detailed routing: the nets have global routes only.
proc add_shift_buffers {flop count {pin SI}} {
  set block [ord::get_db_block]
  # The database keeps a backslash before each bracket of a flat name
  set inst [$block findInst $flop]
  if {$inst eq "NULL"} {
    set inst [$block findInst [regsub -all {([][])} $flop {\\\1}]]
  }
  if {$inst eq "NULL"} {
    error "shift hold buffer: no instance $flop"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "shift hold buffer: $flop has no $pin pin"
  }
  set dbu [[$block getTech] getDbUnitsPerMicron]
  if {[[$inst getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found px py
    if {!$found} {
      error "shift hold buffer: no location for $flop/$pin"
    }
    set x [expr {double($px) / $dbu}]
    set y [expr {double($py) / $dbu}]
  } else {
    set box [$inst getBBox]
    set x [expr {double([$box xMin]) / $dbu}]
    set y [expr {double([$box yMin]) / $dbu}]
  }
  # The timer's name of the pin: the instance's brackets escaped, a bus
  # pin's index not (an escaped index finds no SRAM pin)
  set load [get_pins -quiet "[regsub -all {([][])} $flop {\\\1}]/$pin"]
  if {[llength $load] != 1} {
    error "shift hold buffer: the timer finds [llength $load] pins for $flop/$pin"
  }
  for {set i 0} {$i < $count} {incr i} {
    # insert_buffer appends a number to the names given, which keeps them apart
    set name shift_hold_$::corner
    insert_buffer -buffer_cell $::shift_buffer_cell -load_pins $load \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net
  }
}

# Set up the detailed placer's rows before the first insert_buffer
# insert_buffer legalizes its buffer with the detailed placer, which stops
# with a floating point exception (in dpl::Opendp::pointOffMacro) when no
# detailed_placement has run in the session. With every cell locked this
# moves nothing.
proc init_placer {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc legalize_new_buffers {} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match shift_hold_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst [$block getInsts] {
    if {[string match shift_hold_* [$inst getName]]} {
      puts "[$inst getName] ([[$inst getMaster] getName]) at [$inst getLocation], [$inst getPlacementStatus]"
    }
  }
}
