# Cell census of a layout: standard cells by kind, the SLVT share, the shift
# mode's chain links and, given the sign-off's power of each instance, power
# by group
#
# tclsh flow/census.tcl REPORT FINAL STAGE=LIST ... [power=INSTANCES_TSV]
#
# FINAL and each LIST are written by flow/census_dump.tcl; FINAL with the
# chain links. The stage lists are given in flow order. A cell is put to the
# first stage whose database has its name, and that stage and the cell's name
# tell its kind. The census stops on a cell that no rule fits, a stage that it
# does not know, a missing list or an unreadable power table, rather than count
# such a cell under another kind or as zero.

proc fail {message} {
  puts stderr "census: $message"
  exit 1
}

if {[llength $argv] < 3} {
  fail "usage: tclsh flow/census.tcl REPORT FINAL STAGE=LIST ... \[power=INSTANCES_TSV\]"
}
set report [lindex $argv 0]
set final [lindex $argv 1]
set stages {}
set power_table ""
foreach arg [lrange $argv 2 end] {
  if {![regexp {^([a-z_0-9]+)=(.+)$} $arg -> stage file]} {
    fail "argument $arg is not STAGE=FILE"
  }
  if {$stage eq "power"} {
    set power_table $file
  } else {
    lappend stages $stage $file
  }
}

# The stages that the census knows, in flow order
set known {synth floorplan macros pins pdn scan place tree shift_tree ring shift_hold_slow shift_hold_fast setup hold groute
  shift_slow shift_fast route eco final}
set previous -1
foreach {stage file} $stages {
  set at [lsearch -exact $known $stage]
  if {$at < 0} {
    fail "unknown stage $stage"
  }
  if {$at <= $previous} {
    fail "stage $stage is out of flow order"
  }
  set previous $at
}
if {[lindex $stages 0] ne "synth"} {
  fail "the first list must be the synthesized netlist's (synth=...)"
}

proc read_list {file} {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  return $lines
}

# Find each final cell's first stage
set first [dict create]
foreach {stage file} $stages {
  set count 0
  foreach line [read_list $file] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[lindex $line 0] in {link head}} continue
    if {[lindex $line 0] ne "inst" || [llength $line] != 3} {
      fail "$file: unparsed line: $line"
    }
    incr count
    set name [lindex $line 1]
    if {![dict exists $first $name]} {
      dict set first $name $stage
    }
  }
  if {!$count} {
    fail "$file lists no instance"
  }
}

# Sorts of master
proc is_register {master} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $master]
}
proc is_buffer {master} {
  return [regexp {^(BUF|HB|INV)} $master]
}

# The kind of a final cell from its stage, name and master
# Hold buffers are named hold* by repair_timing and shift_hold_* by the
# shift-mode stage at global route. The stages shift_tree (hold repair in the
# shift tree stage, both corners in one session) and ring, shift_hold_slow and
# shift_hold_fast (the ring delay, then the repair one corner a session) are
# the flow before and after run 23.
proc kind_of {stage name master} {
  if {[string match fakeram* $master]} {
    return sram
  }
  if {[string match TAPCELL* $master]} {
    return tap
  }
  if {[string match FILLER* $master]} {
    return filler
  }
  if {[string match DECAP* $master]} {
    return decap
  }
  set hold [regexp {^hold\d+$} $name]
  switch -- $stage {
    synth {
      if {[is_register $master]} {
        return register
      }
      return logic
    }
    scan {
      if {[string match scan_in_buffer_* $name]} {
        return port_buffer
      }
    }
    place {
      if {[regexp {^(input|output)\d+$} $name] || $name eq "test_mode_buffer"} {
        return port_buffer
      }
      if {!$hold && ([is_buffer $master] || [regexp {^clone\d+$} $name])} {
        return repair_place
      }
    }
    tree {
      # Tree buffers, and the tree builder's dummy loads (clkload*, clock
      # inverters that balance a leaf)
      if {([is_buffer $master] || [string match clkload* $name]) && !$hold} {
        return clock_tree
      }
    }
    shift_tree {
      if {[string match scan_ring_delay_* $name]} {
        return clock_tree
      }
      if {$hold} {
        return hold_tree_shift
      }
    }
    ring {
      if {[string match scan_ring_delay_* $name]} {
        return clock_tree
      }
    }
    shift_hold_slow {
      if {$hold} {
        return hold_tree_shift_slow
      }
    }
    shift_hold_fast {
      if {$hold} {
        return hold_tree_shift_fast
      }
    }
    setup {
      if {$hold} {
        return hold_setup_func_slow
      }
      if {[is_buffer $master] || [regexp {^clone\d+$} $name]} {
        return repair_setup
      }
    }
    hold {
      if {$hold} {
        return hold_hold_func_fast
      }
    }
    groute {
      if {$hold} {
        return hold_groute_func_slow
      }
      if {[is_buffer $master] || [regexp {^clone\d+$} $name]} {
        return repair_groute
      }
    }
    shift_slow {
      if {[string match shift_hold_slow* $name]} {
        return hold_groute_shift_slow
      }
    }
    shift_fast {
      if {[string match shift_hold_fast* $name]} {
        return hold_groute_shift_fast
      }
    }
  }
  fail "cell $name ($master), first seen at stage $stage, fits no kind"
}

# Count the final cells
set kinds [dict create]
set kind_of_cell [dict create]
set standard 0
set slvt 0
set heads {}
set links {}
foreach line [read_list $final] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  switch -- [lindex $line 0] {
    inst {
      lassign $line - name master
      if {![dict exists $first $name]} {
        fail "final cell $name is in no stage's list"
      }
      set kind [kind_of [dict get $first $name] $name $master]
      dict incr kinds $kind
      dict set kind_of_cell $name $kind
      # The sign-off's tables name cells without the database's backslashes
      dict set kind_of_cell [string map {\\ ""} $name] $kind
      if {$kind ni {tap filler decap sram}} {
        incr standard
        if {[string match *_SL $master]} {
          incr slvt
        }
      }
    }
    link {
      if {[llength $line] != 6} {
        fail "$final: unparsed line: $line"
      }
      lappend links [lrange $line 1 end]
    }
    head {
      lappend heads [lrange $line 1 end]
    }
    default {
      fail "$final: unparsed line: $line"
    }
  }
}
if {![llength $links] || [llength $heads] != 8} {
  fail "$final has [llength $links] chain links and [llength $heads] chain heads: write it with CENSUS_LINKS set"
}

set out [open $report w]
puts $out "Cell census, written by flow/census.tcl from the lists of flow/census_dump.tcl"
puts $out ""
puts $out "Standard cells of the final layout by kind (taps, fillers, decaps and SRAMs apart)"
set labels {
  logic "logic (synthesized)"
  register "registers and clock gates"
  clock_tree "clock tree buffers"
  hold_tree_shift "hold buffers: tree stage, shift mode, both corners"
  hold_tree_shift_slow "hold buffers: shift hold stage, shift mode, slow corner"
  hold_tree_shift_fast "hold buffers: shift hold stage, shift mode, fast corner"
  hold_setup_func_slow "hold buffers: setup stage, func mode, slow corner"
  hold_hold_func_fast "hold buffers: hold stage, func mode, fast corner"
  hold_groute_func_slow "hold buffers: global route, func mode, slow corner"
  hold_groute_shift_slow "hold buffers: global route, shift mode, slow corner"
  hold_groute_shift_fast "hold buffers: global route, shift mode, fast corner"
  repair_place "other repair buffers and gate clones: placement"
  repair_setup "other repair buffers and gate clones: setup stage"
  repair_groute "other repair buffers and gate clones: global route"
  port_buffer "port buffers"
}
set hold_total 0
dict for {kind label} $labels {
  set count [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
  puts $out [format "  %-55s %8d" $label $count]
  if {[string match hold_* $kind]} {
    incr hold_total $count
  }
}
set listed 0
dict for {kind count} $kinds {
  if {![dict exists $labels $kind] && $kind ni {tap filler decap sram}} {
    fail "kind $kind has no label"
  }
  if {[dict exists $labels $kind]} {
    incr listed $count
  }
}
if {$listed != $standard} {
  fail "the kinds add up to $listed, not $standard"
}
puts $out [format "  %-55s %8d" "all hold buffers" $hold_total]
puts $out [format "  %-55s %8d" "standard cells" $standard]
puts $out [format "  %-55s %8.2f%%" "SLVT share of standard cells" [expr {100.0 * $slvt / $standard}]]
foreach kind {tap filler decap sram} label {taps fillers decaps SRAMs} {
  puts $out [format "  %-55s %8d" $label [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]]
}

# Chain links
set same 0
set same_buffered 0
set cross_buffered 0
set link_buffers 0
foreach link $links {
  lassign $link chain from to on_leaf buffers
  incr link_buffers $buffers
  if {$on_leaf} {
    incr same
    if {$buffers} {
      incr same_buffered
    }
  } elseif {$buffers} {
    incr cross_buffered
  }
}
set head_buffers 0
foreach head $heads {
  incr head_buffers [lindex $head 2]
}
puts $out ""
puts $out "Shift mode chain links (register to register)"
puts $out [format "  %-55s %8d" "links" [llength $links]]
puts $out [format "  %-55s %8d" "links within one clock leaf" $same]
puts $out [format "  %-55s %8d" "links within one leaf with a buffer" $same_buffered]
puts $out [format "  %-55s %8d" "links across leaves" [expr {[llength $links] - $same}]]
puts $out [format "  %-55s %8d" "links across leaves with a buffer" $cross_buffered]
puts $out [format "  %-55s %8d" "buffers on links" $link_buffers]
puts $out [format "  %-55s %8d" "buffers from scan_in ports to the first registers" $head_buffers]

# Power by group from the sign-off's table of instances
if {$power_table ne ""} {
  set lines [read_list $power_table]
  set header [split [lindex $lines 0] "\t"]
  foreach column {instance internal switching leakage total} {
    set at [lsearch -exact $header [expr {$column eq "instance" ? $column : "${column}_w"}]]
    if {$at < 0} {
      fail "$power_table has no column $column in its header: $header"
    }
    set col($column) $at
  }
  set groups {clock_tree "clock tree" register "registers" hold "hold buffers" other "other combinational" sram "SRAMs"}
  foreach {group label} $groups {
    foreach part {internal switching leakage total} {
      set sum($group,$part) 0.0
    }
  }
  set rows 0
  foreach line [lrange $lines 1 end] {
    if {$line eq ""} continue
    set fields [split $line "\t"]
    set name [lindex $fields $col(instance)]
    if {![dict exists $kind_of_cell $name]} {
      fail "power table instance $name is not in the final list"
    }
    set kind [dict get $kind_of_cell $name]
    switch -glob -- $kind {
      clock_tree {set group clock_tree}
      register {set group register}
      hold_* {set group hold}
      sram {set group sram}
      default {set group other}
    }
    foreach part {internal switching leakage total} {
      set value [lindex $fields $col($part)]
      if {![string is double -strict $value]} {
        fail "$power_table: unparsed $part figure $value for $name"
      }
      set sum($group,$part) [expr {$sum($group,$part) + 1000.0 * $value}]
    }
    incr rows
  }
  if {!$rows} {
    fail "$power_table lists no instance"
  }
  puts $out ""
  puts $out "Power by group in mW from the sign-off's table of $rows instances (power/instances.tsv)"
  puts $out "(the table leaves out the sign-off's power.macro_mw, which its total adds)"
  puts $out [format "  %-22s %12s %12s %12s %12s" group internal switching leakage total]
  foreach part {internal switching leakage total} {
    set all($part) 0.0
  }
  foreach {group label} $groups {
    puts $out [format "  %-22s %12.3f %12.3f %12.3f %12.3f" $label $sum($group,internal) $sum($group,switching) \
      $sum($group,leakage) $sum($group,total)]
    foreach part {internal switching leakage total} {
      set all($part) [expr {$all($part) + $sum($group,$part)}]
    }
  }
  puts $out [format "  %-22s %12.3f %12.3f %12.3f %12.3f" all $all(internal) $all(switching) $all(leakage) $all(total)]
}
close $out
puts [string trimright [exec cat $report]]
