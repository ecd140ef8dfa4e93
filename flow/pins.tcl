# Pin placement

source flow/open.tcl
open_stage 2_2_macros.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set top [expr {double([$die yMax]) / $dbu}]
set right [expr {double([$die xMax]) / $dbu}]

# Find the top of the SRAM row and of the keep-out
set row_top 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMin] - [$core yMin] < $dbu} {
    set row_top [expr {max($row_top, double([$box yMax]) / $dbu)}]
  }
}
set keepout_top 0.0
foreach blockage [$block getBlockages] {
  set keepout_top [expr {max($keepout_top, double([[$blockage getBBox] yMax]) / $dbu)}]
}
puts [format "SRAM row top %.2f um, keep-out top %.2f um" $row_top $keepout_top]

# Silence the note on each pin snapped to a track
suppress_message PPL 70

# Place ports in name order, evenly spaced along one edge between two offsets
proc spread_pins {patterns edge from to} {
  set names [lsort -dictionary [lmap port [get_ports $patterns] {get_name $port}]]
  set step [expr {($to - $from) / [llength $names]}]
  set offset [expr {$from + $step / 2}]
  foreach name $names {
    switch $edge {
      west {place_pin -pin_name $name -layer M4 -location [list 0 $offset] -pin_size {0.24 0.024} -force_to_die_boundary}
      east {place_pin -pin_name $name -layer M4 -location [list $::right $offset] -pin_size {0.24 0.024} -force_to_die_boundary}
      north {place_pin -pin_name $name -layer M5 -location [list $offset $::top] -pin_size {0.024 0.24} -force_to_die_boundary}
    }
    set offset [expr {$offset + $step}]
  }
  puts [format "%-5s %4d pins from %.1f to %.1f um: %s" $edge [llength $names] $from $to $patterns]
}

# Put the FC streams on the west edge, above the SRAM row
# Receive above transmit, each in bit order from the bottom up.
set margin 2.0
set fc_middle [expr {($row_top + $top) / 2}]
spread_pins {fc_tx_*} west [expr {$row_top + $margin}] $fc_middle
spread_pins {fc_rx_*} west $fc_middle [expr {$top - $margin}]

# Put the WAN segments on the east edge, above the keep-out
set wan_middle [expr {($keepout_top + $top) / 2}]
spread_pins {wan_rx_*} east [expr {$keepout_top + $margin}] $wan_middle
spread_pins {wan_tx_*} east $wan_middle [expr {$top - $margin}]

# Put the ring, clocks, resets, sync, test and scan on the north edge
# clk_core stands at the middle, where the clock gates and the core root
# buffer sit. The ring takes the west part and scan the east part.
set middle [expr {$right / 2}]
spread_pins {ring_in_* ring_out_*} north [expr {0.10 * $right}] [expr {0.40 * $right}]
spread_pins {clk_ring rst_ring_n scan_clk} north [expr {0.40 * $right}] [expr {$middle - 1.0}]
spread_pins {clk_core} north [expr {$middle - 1.0}] [expr {$middle + 1.0}]
spread_pins {div_sync rst_core_n test_mode scan_en} north [expr {$middle + 1.0}] [expr {0.60 * $right}]
spread_pins {scan_in* scan_out*} north [expr {0.60 * $right}] [expr {0.90 * $right}]

report_stage 2_3_pins
write_db $flow_dir/2_3_pins.odb
