# Floorplan

source flow/open.tcl

# Read the netlist
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $flow_dir/1_synth.v
link_design twa_top
read_sdc $func_sdc
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# Strip the buffers of synthesis, which repair_design sizes again after
# placement. The clock multiplexers, root buffer and gates stay, and are
# released afterwards so that their nets can still be buffered.
set clock_cells [get_cells u_clocks.*.u_*]
set_dont_touch $clock_cells
remove_buffers
unset_dont_touch $clock_cells

# Sum the cell and macro area
# Count each flop at its scan twin's area, since the scan stage swaps it
# after the outline is fixed.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQN(x\d)_(.*)$} [$master getName] -> drive flavour]} {
    set master [$db findMaster SDFH${drive}_$flavour]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "cell area %.0f um2 with scan flops, macro area %.0f um2" $cell_area $macro_area]

# The outline
# It was fixed at the RTL freeze: 232.74 x 255.96 um. The specification
# (section Floorplan) derives it from the frozen netlist's cell and macro area
# at a starting utilization of 53% with scan flops, less the keep-out. The
# core stands two rows inside the block's edge, so that its outer rails keep
# their vias. The keep-out holds nothing and is left out of the core area.
set die_width 232.74
set die_height 255.96
set margin 0.54
set keepout 30.0
set width [expr {$die_width - 2 * $margin}]
set height [expr {$die_height - 2 * $margin}]
set keepout_in_core [expr {$keepout - $margin}]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um, starting utilization %.1f%%" $die_width $die_height \
  $width $height [expr {100.0 * ($cell_area + $macro_area) / ($width * $height - $keepout_in_core * $keepout_in_core)}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# Block the keep-out in the south-east corner
# It holds no cells and no wiring below M5 for the chip's process monitor.
set keepout_x [expr {$die_width - $keepout}]
create_blockage -region [list $keepout_x 0 $die_width $keepout]
set tech [$db getTech]
set keepout_box [list [expr {round($keepout_x * $dbu)}] 0 [expr {round($die_width * $dbu)}] [expr {round($keepout * $dbu)}]]
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout_box
}

# End the rows at the keep-out, so that no rail is drawn in it
set keepout_left [lindex $keepout_box 0]
set keepout_top [lindex $keepout_box 3]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_top} continue
  set name [$row getName]
  set site [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($keepout_left - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
}

report_stage 2_1_floorplan
write_db $flow_dir/2_1_floorplan.odb
