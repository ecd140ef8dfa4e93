# Scan chain order on a placed design
#
# The scan stage orders each chain on a rough global placement, before the
# cells have their places. `reorder_chains location` orders them again on the
# detailed placement, and `reorder_chains leaf` after the clock trees, with the
# registers of one leaf one after another, so that a chain link pays the skew
# between two leaves only where the chain moves on to the next leaf.
#
# Each chain keeps its domain: the chains of one domain share that domain's
# registers, in one path that is cut into chains of their present lengths, so
# that the lengths of a domain's chains stay within one register of each
# other, as the scan stage made them. No chain ends on a synchronizer's first
# stage. The procedure stops on a chain that it cannot trace, a chain with
# registers of two domains, or a register that the tree walk does not reach,
# rather than leave a register off its chain.

# Step back from a net through buffers to the cell or port that drives it
# Returns {port net} or {cell inst}, and the net's load that the path
# started from is not needed here.
proc scan_order_source {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list port $net]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [list cell $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {none NULL}
}

# The clock root of a register: the first cell above its clock pin that is not
# a tree buffer (the clock cells in u_clocks count as roots)
proc scan_order_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "[$flop getName]: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match u_clocks.* [$inst getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Trace the eight chains from scan_out back to scan_in
# Each chain is a dict: index, flops (scan_in to scan_out), head (the net on
# the first register's SI pin) and tail (the load on the last register's QN
# net that leads to scan_out: an ITerm of a buffer or the port's BTerm).
proc scan_order_trace {} {
  set block [ord::get_db_block]
  set chains {}
  for {set index 0} {$index < 8} {incr index} {
    set port [$block findBTerm "scan_out\[$index\]"]
    set start [[$block findBTerm "scan_in\[$index\]"] getNet]
    # The load that leads to the port alone: step back from the port through
    # buffers while the buffer's input net has no other load. A buffer whose
    # input net feeds other pins too also carries the last register's
    # functional fanout (placement's repair buffers do), and must stay on
    # that register; run 23 moved such a buffer to the new last register
    # and changed the function (the sign-off's rtl check found it).
    set tail $port
    set net [$port getNet]
    set exclusive 1
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        error "scan_out\[$index\] is not driven by a register"
      }
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} break
      set input [$inst findITerm A]
      set net [$input getNet]
      if {$exclusive && [llength [$net getITerms]] == 2 && ![llength [$net getBTerms]]} {
        set tail $input
      } else {
        set exclusive 0
      }
    }
    set flops {}
    lassign [scan_order_source $net] kind source
    while {$kind eq "cell" && [string match SDFH* [[$source getMaster] getName]]} {
      set flops [linsert $flops 0 $source]
      set head [[$source findITerm SI] getNet]
      lassign [scan_order_source $head] kind source
    }
    if {$kind ne "port" || $source ne $start || ![llength $flops]} {
      error "scan chain $index does not trace back from scan_out to scan_in"
    }
    lappend chains [dict create index $index flops $flops head $head tail $tail]
  }
  return $chains
}

# Sum of the chain links' Manhattan lengths, in um
proc scan_order_length {flops} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set total 0
  set previous ""
  foreach flop $flops {
    lassign [$flop getLocation] x y
    if {$previous ne ""} {
      lassign $previous px py
      incr total [expr {abs($x - $px) + abs($y - $py)}]
    }
    set previous [list $x $y]
  }
  return [expr {double($total) / $dbu}]
}

# Order a domain's registers by nearest neighbour from a point, looking up
# neighbours in square bins of 5 um, ring by ring
proc scan_order_path {flops x y} {
  set bin [expr {5.0 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  array set bins {}
  foreach flop $flops {
    lassign [$flop getLocation] fx fy
    lappend bins([expr {int($fx / $bin)}],[expr {int($fy / $bin)}]) $flop
  }
  set left [llength $flops]
  set ordered {}
  while {$left} {
    set bx [expr {int($x / $bin)}]
    set by [expr {int($y / $bin)}]
    set best ""
    set best_distance 1e18
    # A register in ring r lies at least (r - 1) bins away, so the search
    # stops one ring after the first find
    for {set r 0} {$best eq "" || $best_distance > ($r - 1) * $bin} {incr r} {
      if {$r > 100000} {
        error "scan_order_path: no register left within reach"
      }
      for {set i [expr {$bx - $r}]} {$i <= $bx + $r} {incr i} {
        if {abs($i - $bx) == $r} {
          set js {}
          for {set j [expr {$by - $r}]} {$j <= $by + $r} {incr j} {
            lappend js $j
          }
        } else {
          set js [lsort -unique -integer [list [expr {$by - $r}] [expr {$by + $r}]]]
        }
        foreach j $js {
          if {![info exists bins($i,$j)]} continue
          foreach flop $bins($i,$j) {
            lassign [$flop getLocation] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$distance < $best_distance} {
              set best $flop
              set best_distance $distance
              set best_key $i,$j
            }
          }
        }
      }
    }
    set at [lsearch -exact $bins($best_key) $best]
    set bins($best_key) [lreplace $bins($best_key) $at $at]
    if {![llength $bins($best_key)]} {
      unset bins($best_key)
    }
    lappend ordered $best
    lassign [$best getLocation] x y
    incr left -1
  }
  return $ordered
}

# Order a few registers by nearest neighbour from a point; returns the order
# and the point where it ends
proc scan_order_nearest {flops x y} {
  set left $flops
  set ordered {}
  while {[llength $left]} {
    set best 0
    set best_distance 1e18
    set position 0
    foreach flop $left {
      lassign [$flop getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance < $best_distance} {
        set best $position
        set best_distance $distance
      }
      incr position
    }
    set flop [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend ordered $flop
    lassign [$flop getLocation] x y
  }
  return [list $ordered $x $y]
}

# Centre of the registers below a clock net, with their count
proc scan_order_centre {net members} {
  upvar $members in_pool
  set sx 0.0
  set sy 0.0
  set count 0
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set inst [$term getInst]
      if {[info exists in_pool([$inst getName])]} {
        lassign [$inst getLocation] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr count
      } elseif {[string match BUF* [[$inst getMaster] getName]] && [$term getMTerm] ne "NULL"
                && [[$term getMTerm] getName] eq "A"} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend pending $out
        }
      }
    }
  }
  if {!$count} {
    return {0 0 0}
  }
  return [list [expr {$sx / $count}] [expr {$sy / $count}] $count]
}

# The point where a chain's scan input enters it: the cell that drives the
# first register's SI net (a port buffer, as a rule), or else the input
# port's pin
proc scan_order_head_point {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [[$driver getInst] getLocation]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set box [$bterm getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  error "scan chain head net [$net getName] has no driver and no input port"
}

# Walk a clock tree depth first: the registers of each leaf one after another
# by nearest neighbour, and at each level the subtree whose registers' centre
# lies nearest the point where the walk stands next. Registers outside the
# pool (another domain's, or none on the chains) are passed over.
proc scan_order_walk {net members x y} {
  upvar $members in_pool
  set sinks {}
  set children {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    if {[info exists in_pool([$inst getName])]} {
      lappend sinks $inst
    } elseif {[string match BUF* [[$inst getMaster] getName]] && [[$term getMTerm] getName] eq "A"} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lassign [scan_order_centre $out in_pool] cx cy count
        if {$count} {
          lappend children [list $out $cx $cy]
        }
      }
    }
  }
  lassign [scan_order_nearest $sinks $x $y] ordered x y
  while {[llength $children]} {
    set best 0
    set best_distance 1e18
    set position 0
    foreach child $children {
      lassign $child out cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance < $best_distance} {
        set best $position
        set best_distance $distance
      }
      incr position
    }
    set out [lindex $children $best 0]
    set children [lreplace $children $best $best]
    lassign [scan_order_walk $out in_pool $x $y] below x y
    lappend ordered {*}$below
  }
  return [list $ordered $x $y]
}

# Count the links whose two registers share a clock net
proc scan_order_same_leaf {flops} {
  set same 0
  set previous ""
  foreach flop $flops {
    set net [[$flop findITerm CLK] getNet]
    if {$previous ne "" && $net eq $previous} {
      incr same
    }
    set previous $net
  }
  return $same
}

# Remove buffers left with no load by the reconnection
proc scan_order_prune {candidates} {
  set removed 0
  while {[llength $candidates]} {
    set next {}
    foreach inst $candidates {
      set out [$inst findITerm Y]
      set net [$out getNet]
      set loads 0
      if {$net ne "NULL"} {
        foreach term [$net getITerms] {
          if {![$term isOutputSignal]} {
            incr loads
          }
        }
        incr loads [llength [$net getBTerms]]
      }
      if {$loads} continue
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      if {$input ne "NULL"} {
        set driver [$input getFirstOutput]
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
          lappend next [$driver getInst]
        }
      }
    }
    set candidates [lsort -unique $next]
  }
  return $removed
}

# Reorder the chains; mode is location (detailed placement) or leaf (after
# the clock trees). Writes the order and a summary to the report named.
# The source of every input pin of a cell that is not a buffer, SI pins
# aside, and of every output port but scan_out, past buffers: a list of pin
# and source names, for the check that the reorder changes no function
proc scan_order_source_name {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "port [lsort [lmap b [$net getBTerms] {$b getName}]]"
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$inst getName]/[[$driver getMTerm] getName]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return "open input of [$inst getName]"
    }
  }
}
proc scan_order_drivers {} {
  set block [ord::get_db_block]
  set drivers {}
  foreach inst [$block getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]]} continue
    foreach term [$inst getITerms] {
      if {![$term isInputSignal] || [[$term getMTerm] getName] eq "SI"} continue
      set net [$term getNet]
      if {$net eq "NULL"} continue
      lappend drivers [list [$inst getName]/[[$term getMTerm] getName] [scan_order_source_name $net]]
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [string match scan_out* [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    lappend drivers [list port:[$bterm getName] [scan_order_source_name $net]]
  }
  return $drivers
}

proc reorder_chains {mode report} {
  set block [ord::get_db_block]
  set chains [scan_order_trace]
  set drivers_before [scan_order_drivers]

  # Pool the chains by domain, keeping their order and lengths
  set domains [dict create]
  foreach chain $chains {
    set roots [lsort -unique [lmap flop [dict get $chain flops] {[scan_order_root $flop] getName}]]
    if {[llength $roots] != 1} {
      error "scan chain [dict get $chain index] has registers of [llength $roots] clock roots: $roots"
    }
    dict lappend domains [lindex $roots 0] $chain
  }

  set channel [open $report w]
  puts $channel "# Scan chains reordered by [expr {$mode eq {leaf} ? {clock leaf} : {location}}]"
  puts $channel "# Written by flow/scan_order.tcl"
  set pruned_candidates {}
  set total_before 0.0
  set total_after 0.0
  set new_chains {}
  dict for {root members} $domains {
    set pool {}
    array unset in_pool
    foreach chain $members {
      foreach flop [dict get $chain flops] {
        lappend pool $flop
        set in_pool([$flop getName]) 1
      }
    }
    if {$mode eq "leaf"} {
      # The walk starts where the domain's first chain's scan input enters
      # it, so that the chain's first leaf lies nearest its port. Run 23
      # started it at the clock root: the ring chain's new first register lay
      # far from scan_in[5]'s port buffer: port, buffer and wire took 97 ps
      # at the slow corner on the global routes and 68 ps on the extracted
      # wires, and that path's hold slack fell from +34.7 ps to -5.6 ps.
      set root_net [$block findNet $root]
      lassign [scan_order_head_point [dict get [lindex $members 0] head]] x y
      lassign [scan_order_walk $root_net in_pool $x $y] ordered
      if {[llength $ordered] != [llength $pool] || [llength [lsort -unique $ordered]] != [llength $pool]} {
        error "the walk of $root reached [llength $ordered] of its [llength $pool] scan registers"
      }
    } elseif {$mode eq "location"} {
      # A nearest-neighbour path from the first chain's first register; the
      # present order is kept where it is the shorter, since the placer has
      # already pulled each chain's registers together along it
      lassign [[lindex $pool 0] getLocation] x y
      set ordered [scan_order_path $pool $x $y]
      set present_length [scan_order_length $pool]
      set path_length [scan_order_length $ordered]
      puts $channel [format "domain %s: nearest-neighbour path %.0f um, present order %.0f um, %s kept" $root \
        $path_length $present_length [expr {$path_length < $present_length ? "path" : "present order"}]]
      if {$path_length >= $present_length} {
        set ordered $pool
      }
    } else {
      error "reorder_chains: unknown mode $mode"
    }

    # Cut the path into the domain's chains, keeping their lengths, and keep a
    # synchronizer's first stage off each chain's end by moving it one back
    set at 0
    foreach chain $members {
      set count [llength [dict get $chain flops]]
      set flops [lrange $ordered $at [expr {$at + $count - 1}]]
      incr at $count
      set last [llength $flops]
      while {$last > 0 && [string match *first_stage* [[lindex $flops $last-1] getName]]} {
        incr last -1
      }
      if {$last == 0} {
        error "chain [dict get $chain index] holds synchronizer first stages alone"
      }
      if {$last < [llength $flops]} {
        set flops [concat [lreplace $flops $last-1 $last-1] [list [lindex $flops $last-1]]]
      }
      set total_before [expr {$total_before + [scan_order_length [dict get $chain flops]]}]
      set total_after [expr {$total_after + [scan_order_length $flops]}]
      lappend new_chains [dict replace $chain flops $flops root $root \
        before [scan_order_length [dict get $chain flops]] same_before [scan_order_same_leaf [dict get $chain flops]]]
    }
  }

  # Reconnect: each SI pin to the previous register's output, the first to
  # the chain's head net, and the tail load to the last register's output
  foreach chain $new_chains {
    foreach flop [dict get $chain flops] {
      set si [$flop findITerm SI]
      set old [$si getNet]
      $si disconnect
      if {$old ne "NULL"} {
        set driver [$old getFirstOutput]
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
          lappend pruned_candidates [$driver getInst]
        }
      }
    }
  }
  foreach chain $new_chains {
    set previous [dict get $chain head]
    foreach flop [dict get $chain flops] {
      [$flop findITerm SI] connect $previous
      set output [$flop findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block [$flop getName].scan]
      }
      set previous [$output getNet]
    }
    set tail [dict get $chain tail]
    set old [$tail getNet]
    $tail disconnect
    $tail connect $previous
    if {$old ne "NULL"} {
      set driver [$old getFirstOutput]
      if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        lappend pruned_candidates [$driver getInst]
      }
    }
  }
  set pruned [scan_order_prune [lsort -unique $pruned_candidates]]

  # Check that no pin but an SI pin, and no port but scan_out, is fed from
  # another cell or port than before, past buffers
  set drivers_after [dict create]
  foreach entry [scan_order_drivers] {
    dict set drivers_after [lindex $entry 0] [lindex $entry 1]
  }
  set changed 0
  foreach entry $drivers_before {
    set pin [lindex $entry 0]
    if {![dict exists $drivers_after $pin]} {
      error "scan order: pin $pin is gone after the reorder"
    }
    if {[dict get $drivers_after $pin] ne [lindex $entry 1]} {
      if {$changed < 5} {
        puts "scan order: $pin was fed from [lindex $entry 1], now from [dict get $drivers_after $pin]"
      }
      incr changed
    }
  }
  if {$changed} {
    error "the scan reorder changed the source of $changed pins other than SI pins"
  }

  # Check the result by tracing it again
  set traced [scan_order_trace]
  foreach chain $new_chains traced_chain $traced {
    set want [lmap flop [dict get $chain flops] {$flop getName}]
    set got [lmap flop [dict get $traced_chain flops] {$flop getName}]
    if {$want ne $got} {
      error "scan chain [dict get $chain index] traces differently after the reorder"
    }
  }

  set links 0
  set same 0
  set same_before 0
  foreach chain $new_chains {
    set flops [dict get $chain flops]
    set count [llength $flops]
    incr links [expr {$count - 1}]
    set chain_same [scan_order_same_leaf $flops]
    incr same $chain_same
    incr same_before [dict get $chain same_before]
    set root_driver [[[$block findNet [dict get $chain root]] getFirstOutput] getInst]
    puts $channel [format "chain %d domain %s flops %d link length %.0f um (was %.0f) same-clock-net links %d of %d (was %d) first %s last %s" \
      [dict get $chain index] [$root_driver getName] $count [scan_order_length $flops] [dict get $chain before] \
      $chain_same [expr {$count - 1}] [dict get $chain same_before] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  }
  set line [format "total link length %.0f um (was %.0f); links within one clock net %d of %d (was %d); %d buffers left without load removed" \
    $total_after $total_before $same $links $same_before $pruned]
  puts $channel $line
  puts "scan order ($mode): $line"
  foreach chain $new_chains {
    puts $channel "order of chain [dict get $chain index]:"
    foreach flop [dict get $chain flops] {
      puts $channel "  [$flop getName]"
    }
  }
  close $channel
}
