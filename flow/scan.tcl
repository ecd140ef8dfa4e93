# Scan chains

source flow/open.tcl
open_stage 2_4_pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Return a port's net, connecting a new one if it has none
proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# Swap every flop for its scan twin
# OpenROAD's scan_replace crashes on ASAP7, so each DFFHQN gives way to the
# SDFH of the same drive and flavour, which takes over its name and nets. The
# reset synchronizers use DFFASRHQN, which has no twin, and stay off the chains.
set scan_enable [port_net scan_en]
set flops {}
foreach plain [$block getInsts] {
  if {![regexp {^DFFHQN(x\d)_(.*)$} [[$plain getMaster] getName] -> drive flavour]} continue
  set name [$plain getName]
  $plain rename $name.plain
  set flop [odb::dbInst_create $block [$db findMaster SDFH${drive}_$flavour] $name]
  foreach pin {CLK D QN} {
    set net [[$plain findITerm $pin] getNet]
    [$plain findITerm $pin] disconnect
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $plain
  lappend flops $flop
}
puts "swapped [llength $flops] flops for scan flops"

# Spread the cells roughly, so that the chains can follow their locations
global_placement -density 0.60 -overflow 0.3

# Group the flops by the cell that drives their clock
set domains [dict create]
foreach flop $flops {
  set driver [[[$flop findITerm CLK] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    error "[$flop getName] has no clock driver"
  }
  dict lappend domains [[$driver getInst] getName] $flop
}

# Share the eight chains among the domains by their flop counts, at least one
# each, and give any rounding difference to the largest domain
set chain_count 8
set shares [dict create]
set largest ""
dict for {domain members} $domains {
  dict set shares $domain [expr {max(1, round($chain_count * double([llength $members]) / [llength $flops]))}]
  if {$largest eq "" || [llength $members] > [llength [dict get $domains $largest]]} {
    set largest $domain
  }
}
set given [tcl::mathop::+ {*}[dict values $shares]]
dict incr shares $largest [expr {$chain_count - $given}]

# Order each domain's flops by location
# The domain is cut into vertical slices of equal count, one per chain, and a
# chain runs through its slice from north to south in 10 um bands, turning at
# the end of each band.
set band [expr {10.0 * $dbu}]
set top [[$block getCoreArea] yMax]
set chains {}
dict for {domain members} $domains {
  set slices [dict get $shares $domain]
  set by_x [lsort -integer -index 1 [lmap flop $members {list $flop [lindex [$flop getLocation] 0]}]]
  set size [expr {int(ceil(double([llength $by_x]) / $slices))}]
  for {set slice 0} {$slice < $slices} {incr slice} {
    set keyed {}
    foreach entry [lrange $by_x [expr {$slice * $size}] [expr {($slice + 1) * $size - 1}]] {
      lassign $entry flop x
      set row [expr {int(($top - [lindex [$flop getLocation] 1]) / $band)}]
      lappend keyed [list $flop $row [expr {$row % 2 ? -$x : $x}]]
    }
    set ordered [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}]

    # Keep a synchronizer's first stage off the end of the chain
    set last [llength $ordered]
    while {$last > 0 && [string match *first_stage* [[lindex $ordered $last-1] getName]]} {
      incr last -1
    }
    if {$last > 0 && $last < [llength $ordered]} {
      set ordered [concat [lreplace $ordered $last-1 $last-1] [list [lindex $ordered $last-1]]]
    }
    lappend chains [list $domain $ordered]
  }
}

# Stitch the chains from scan_in to scan_out
# SDFH has only an inverted output, so every chain inverts from flop to flop.
set summary [open $flow_dir/reports/2_5_scan_chains.rpt w]
set index 0
foreach chain $chains {
  lassign $chain domain ordered
  set previous [port_net "scan_in\[$index\]"]
  foreach flop $ordered {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block [$flop getName].scan]
    }
    set previous [$output getNet]
  }

  # Move scan_out from its tie cell to the last flop
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tied ne "NULL" && [$tied getBTermCount] == 0 && [llength [$tied getITerms]] == 1} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  }
  puts $summary "chain $index domain $domain flops [llength $ordered] first [[lindex $ordered 0] getName] last [[lindex $ordered end] getName]"
  incr index
}
close $summary
puts [exec cat $flow_dir/reports/2_5_scan_chains.rpt]

# Buffer the scan inputs
# buffer_ports in placement leaves them as they are, so each gets its own
# input buffer here.
for {set index 0} {$index < [llength $chains]} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name scan_in_buffer_$index
}

report_stage 2_5_scan
write_db $flow_dir/2_5_scan.odb
