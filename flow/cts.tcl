# Clock trees

source flow/open.tcl
open_stage 3_place.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Order the scan chains again on the detailed placement
# The scan stage ordered them on a rough global placement; this shortens the
# chain wires before the tree builder and the repairs see them.
source flow/scan_order.tcl
reorder_chains location $flow_dir/reports/4_1_scan_order_placed.rpt

# Estimate clock wires on M5, where the tree is routed
# The platform's default of 51 ohm/um is the M2 figure and makes every tree
# deeper than it needs to be.
set_wire_rc -clock -layer M5

# Move the clock muxes, the core root buffer and the divider gates beside clk_core
# Every tree of the core domain then starts from one point, so core, div2 and
# div4 see the same wire to their roots. They are fixed there, since the tree
# builder otherwise moves each root's driver to the middle of its sinks and
# leaves a long unbuffered wire from the multiplexer.
set entry [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set entry_x [expr {([$entry xMin] + [$entry xMax]) / 2}]
set entry_y [expr {[[$block getCoreArea] yMax] - 3 * $dbu}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= $entry_y && $entry_y < [$box yMax]} {
    set entry_row $row
  }
}
set row_x [[$entry_row getBBox] xMin]
set site_width [[$entry_row getSite] getWidth]
set offset [expr {-6 * $dbu}]
foreach name {u_clocks.u_core_mux.u_select_inverter u_clocks.u_core_mux.u_cell u_clocks.u_core_root.u_cell
  u_clocks.u_div2_gate.u_cell u_clocks.u_div4_gate.u_cell} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "clock cell $name not found"
  }
  set x [expr {$row_x + round(double($entry_x + $offset - $row_x) / $site_width) * $site_width}]
  $inst setOrient [$entry_row getOrient]
  $inst setLocation $x [[$entry_row getBBox] yMin]
  $inst setPlacementStatus FIRM
  set offset [expr {$offset + 3 * $dbu}]
}

# Give the clock entry cells the fastest flavour and a stronger drive
# They lie on every clock path from clk_core, so each picosecond here comes off
# the insertion delay of all three clocks.
foreach {name master} {u_clocks.u_core_mux.u_cell AO22x2_ASAP7_75t_SL u_clocks.u_core_root.u_cell BUFx16f_ASAP7_75t_SL
  u_clocks.u_div2_gate.u_cell ICGx4_ASAP7_75t_SL u_clocks.u_div4_gate.u_cell ICGx4_ASAP7_75t_SL
  u_clocks.u_ring_mux.u_cell AO22x2_ASAP7_75t_SL} {
  [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
}

# Remove the repeaters that placement put between the clock mux and the gates
# repair_design buffered that net while the gates still lay where global
# placement had left them. With the gates beside the mux the repeater only
# adds about 50 ps and a long detour to every clock.
set repeaters {}
set source_net [[[$block findInst u_clocks.u_core_mux.u_cell] findITerm Y] getNet]
set pending [list $source_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {[string match u_clocks.* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
    lappend repeaters [$inst getName]
    lappend pending [[$inst findITerm Y] getNet]
  }
}
if {[llength $repeaters]} {
  puts "removing clock repeaters: $repeaters"
  remove_buffers {*}$repeaters
}

# Find the four tree roots
proc driven_net {inst_name pin_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "clock cell $inst_name not found"
  }
  return [[[$inst findITerm $pin_name] getNet] getName]
}
set roots [dict create \
  clk_core [driven_net u_clocks.u_core_root.u_cell Y] \
  clk_div2 [driven_net u_clocks.u_div2_gate.u_cell GCLK] \
  clk_div4 [driven_net u_clocks.u_div4_gate.u_cell GCLK] \
  clk_ring [driven_net u_clocks.u_ring_mux.u_cell Y]]
puts "tree roots: $roots"

# Take the SRAM clock pins off the trees
# The tree builder gives macros a tree of their own, which clocked them far
# ahead of the flops. Each SRAM is hung on a leaf of its register tree after
# the tree is built.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set root ""
  dict for {clock name} $roots {
    if {[$net getName] eq $name} {
      set root $clock
    }
  }
  if {$root eq ""} {
    error "[$inst getName] is clocked by [$net getName], which is no tree root"
  }
  $pin disconnect
  lappend srams [list $inst $root]
  puts "[$inst getName] taken off $root"
}

# Build one tree on each root
set_dont_use $::env(DONT_USE_CELLS)
# The buffers are SLVT, since the core tree of 23,700 sinks is seven levels deep
# and its insertion delay in LVT was 416 ps against the 350 ps target.
clock_tree_synthesis -clk_nets [dict values $roots] \
  -root_buf BUFx16f_ASAP7_75t_SL -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 50 \
  -repair_clock_nets

# Split a leaf whose registers spread wider than the clustering's 50 um
# The clustering takes its diameter as an aim: in run 15 it left
# clknet_leaf_35_div4_clk with 26 registers in a column 81 um tall along the
# east edge (no other leaf of 1,016 spans more than 49 um), and its far
# registers read 60.6 ps of clock slew at the typical corner against the
# specification's 60 ps. Such a leaf is cut along its longer side into equal
# stretches of at most the limit; the first keeps the buffer, each other one
# gets a buffer of the same cell on the same parent net, and each buffer
# stands at the centre of its registers.
proc leaf_span {net} {
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    lassign [[$term getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} {
    return {0 0 0 0}
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - $x0}] [expr {[tcl::mathfunc::max {*}$ys] - $y0}] $x0 $y0]
}
proc centre {terms} {
  set x 0.0
  set y 0.0
  foreach term $terms {
    lassign [[$term getInst] getLocation] tx ty
    set x [expr {$x + $tx}]
    set y [expr {$y + $ty}]
  }
  return [list [expr {round($x / [llength $terms])}] [expr {round($y / [llength $terms])}]]
}
proc split_wide_leaves {limit_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$limit_um * $dbu}]
  set split 0
  set leaves [lmap net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} continue
    set net
  }]
  foreach net $leaves {
    lassign [leaf_span $net] dx dy x0 y0
    if {max($dx, $dy) <= $limit} continue
    set driver [[$net getFirstOutput] getInst]
    set axis [expr {$dx >= $dy ? 0 : 1}]
    set span [expr {max($dx, $dy)}]
    set start [expr {$axis ? $y0 : $x0}]
    set parts [expr {int(ceil(double($span) / $limit))}]
    set groups [dict create]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set at [lindex [[$term getInst] getLocation] $axis]
      set part [expr {min($parts - 1, int(double($at - $start) * $parts / $span))}]
      dict lappend groups $part $term
    }
    set moved 0
    dict for {part terms} $groups {
      if {$part == [lindex [lsort -integer [dict keys $groups]] 0]} {
        $driver setLocation {*}[centre $terms]
        continue
      }
      set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_split_${part}_[$net getName]]
      set part_net [odb::dbNet_create $block [$net getName]_split_$part]
      $part_net setSigType CLOCK
      [$buffer findITerm A] connect [[$driver findITerm A] getNet]
      [$buffer findITerm Y] connect $part_net
      foreach term $terms {
        $term disconnect
        $term connect $part_net
      }
      $buffer setLocation {*}[centre $terms]
      $buffer setPlacementStatus PLACED
      incr moved [llength $terms]
    }
    puts [format "leaf %s spans %.1f x %.1f um: cut into %d stretches, %d registers moved to new buffers" \
      [$net getName] [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}] [dict size $groups] $moved]
    incr split
  }
  foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]]} continue
    lassign [leaf_span $net] dx dy
    if {max($dx, $dy) > $limit} {
      error [format "leaf %s spans %.1f x %.1f um after the split, more than %s um" [$net getName] \
        [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}] $limit_um]
    }
  }
  puts "$split leaves split"
}
split_wide_leaves 50

# Find the clock root that a clock net descends from
proc tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match u_clocks.* [$inst getName]]} {
      return [$net getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Give each SRAM a leaf buffer of its own beside its clock pin
# The buffer hangs on the net that drives the nearest leaf buffer of the
# SRAM's tree, so the SRAM is clocked at the flops' level. On a leaf net the
# SRAM came a leaf buffer and a long wire after the flops, about 35 ps at the
# slow corner, which set the core insertion delay.
set sram_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
foreach entry $srams {
  lassign $entry sram clock
  set root [dict get $roots $clock]
  lassign [[$sram findITerm clk] getAvgXY] found sram_x sram_y
  set best ""
  set best_distance 1e18
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    set leaf 0
    foreach load [$net getITerms] {
      if {[regexp {^(DFF|SDF)} [[[$load getInst] getMaster] getName]]} {
        set leaf 1
      }
    }
    if {!$leaf} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {$distance >= $best_distance} continue
    if {[tree_root $net] ne $root} continue
    set best $inst
    set best_distance $distance
  }
  if {$best eq ""} {
    error "no leaf of $clock found for [$sram getName]"
  }
  set parent [[$best findITerm A] getNet]
  set name [string map {. _} [$sram getName]]
  set buffer [odb::dbInst_create $block $sram_buffer clock_sram_buffer_$name]
  set net [odb::dbNet_create $block clock_sram_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  [$sram findITerm clk] connect $net
  $buffer setLocation [expr {int($sram_x)}] [expr {int($sram_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "%s on its own leaf buffer from %s, %.1f um from the nearest leaf" [$sram getName] \
    [$parent getName] [expr {double($best_distance) / $dbu}]]
}

# Legalize the tree buffers
detailed_placement

# Time the trees from here on with propagated clocks
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the mean arrival of each clock at its registers at the slow corner
# The SRAMs are left out, as the port budgets leave them out.
proc report_arrivals {} {
  set times [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict lappend times $clock [dict get $corners slow]
    }
  }
  set arrivals [dict create]
  foreach clock {clk_core clk_div2 clk_div4 clk_ring} {
    set values [dict get $times $clock]
    dict set arrivals $clock [expr {1e12 * [tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "  %-8s mean arrival %6.1f ps over %5d registers" $clock [dict get $arrivals $clock] \
      [llength $values]]
  }
  return $arrivals
}
puts "arrivals after the trees:"
set arrivals [report_arrivals]

# Balance core, div2 and div4
# The latest of the three after the trees sets the aim, and each earlier clock
# gets a chain of delay buffers in front of its tree, never more than its
# gap. RVT buffers (about 40 ps each beside a tree root) take the coarse part,
# then SLVT buffers the rest. Each round corrects the step by what it
# measured. The ring clock is asynchronous and is left alone.
set root_pins {clk_core u_clocks.u_core_root.u_cell/Y clk_div2 u_clocks.u_div2_gate.u_cell/GCLK
  clk_div4 u_clocks.u_div4_gate.u_cell/GCLK}
set steps [dict create BUFx4_ASAP7_75t_R 40.0 BUFx4_ASAP7_75t_SL 20.0]
set latest [tcl::mathfunc::max {*}[lmap clock [dict keys $root_pins] {dict get $arrivals $clock}]]
set round 0
foreach cell {BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_SL} {
  incr round
  set step [dict get $steps $cell]
  set added [dict create]
  foreach clock [dict keys $root_pins] {
    set gap [expr {$latest - [dict get $arrivals $clock]}]
    set count [expr {int(floor(($gap + 0.3 * $step) / $step))}]
    if {$gap <= 8.0 || $count < 1} continue

    # Put the chain beside the tree's first buffer, so that the gate or root
    # buffer, not a delay buffer, drives the wire from the clock entry
    set root_net [get_nets -of_objects [get_pins [dict get $root_pins $clock]]]
    set first [lindex [get_pins -of_objects $root_net -filter "direction == input"] 0]
    lassign [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $first]]] getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -net $root_net -buffer_cell $cell -buffer_name clock_delay_${clock}_${round}_$index \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      set root_net [get_nets -of_objects [get_pins [dict get $root_pins $clock]]]
    }
    dict set added $clock $count
    puts [format "round %d: %s %.1f ps early, %d of %s added" $round $clock $gap $count $cell]
  }
  if {![dict size $added]} continue
  detailed_placement
  estimate_parasitics -placement
  set before $arrivals
  set arrivals [report_arrivals]
  set gained 0.0
  set count 0
  dict for {clock number} $added {
    set gained [expr {$gained + [dict get $arrivals $clock] - [dict get $before $clock]}]
    incr count $number
  }
  if {$gained > 1.0} {
    dict set steps $cell [expr {$gained / $count}]
  }
}

# Order the scan chains by clock leaf
# A chain link whose two registers hang on one leaf sees almost no skew in
# the shift mode, where a link between two leaves pays their skew in hold
# buffers. Each chain now takes the registers of a leaf one after another,
# and the leaves in the order of a walk down the tree.
reorder_chains leaf $flow_dir/reports/4_1_scan_chains.rpt

write_db $flow_dir/4_1_tree.odb
