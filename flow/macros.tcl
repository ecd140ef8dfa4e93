# SRAM placement

source flow/open.tcl
open_stage 2_1_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the SRAMs by their place in the hierarchy
proc find_sram {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one SRAM matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# Pair the SRAMs of the south row, west to east
# The exchange pair sits under the engine, and the data pairs lie toward the
# WAN strip on the east edge.
set pairs [list \
  [list [find_sram *u_xtab_way0*] [find_sram *u_xtab_way1*]] \
  [list [find_sram *u_dbuf_bank0*] [find_sram *u_dbuf_bank1*]] \
  [list [find_sram *u_dbuf_bank2*] [find_sram *u_dbuf_bank3*]]]
set login [find_sram *u_login*]

# Place the row flush with the south-west corner of the core
# The two SRAMs of a pair face each other across a 12 um channel: the west
# one turned by 180 degrees, the east one mirrored top to bottom. Both then
# have their pins on the channel side with the data pins at the top, nearest
# the logic band. The backs of neighbouring pairs abut.
set core [$block getCoreArea]
set channel [expr {round(12.0 * $dbu)}]
set x [$core xMin]
set y [$core yMin]
foreach pair $pairs {
  lassign $pair west east
  set width [[$west getMaster] getWidth]
  place_macro -macro_name [$west getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation R180
  set x [expr {$x + $width + $channel}]
  place_macro -macro_name [$east getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation MX
  set x [expr {$x + [[$east getMaster] getWidth]}]
}

# Place the login table above the exchange pair's channel
# It stands 20 um clear of the row, so that the channel's wiring can turn
# east and west under it.
lassign [lindex $pairs 0] way0 way1
set channel_middle [expr {([[$way0 getBBox] xMax] + [[$way1 getBBox] xMin]) / 2}]
set row_top [[$way0 getBBox] yMax]
set login_x [expr {$channel_middle - [[$login getMaster] getWidth] / 2}]
set login_y [expr {$row_top + round(20.0 * $dbu)}]
place_macro -macro_name [$login getName] -location [list [expr {double($login_x) / $dbu}] \
  [expr {double($login_y) / $dbu}]] -orientation R0

# Check that every SRAM lies inside the core and clear of the keep-out
foreach inst [concat {*}$pairs $login] {
  set box [$inst getBBox]
  puts [format "%-40s %-5s (%.3f %.3f) (%.3f %.3f)" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  foreach blockage [$block getBlockages] {
    set keepout [$blockage getBBox]
    if {[$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax]
        && [$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax]} {
      error "[$inst getName] overlaps the keep-out"
    }
  }
  $inst setPlacementStatus FIRM
}

# Insert taps and cut the rows around the SRAMs
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 2 -halo_width_y 2

report_stage 2_2_macros
write_db $flow_dir/2_2_macros.odb
