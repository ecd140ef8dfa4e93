# Size table per unit

# Take the folder of the per-unit runs, the statistics and netlist of the flat
# synthesis, the table to write and the Liberty views of the SRAM macros
set macro_libs [lassign $argv unit_dir flat_stat flat_netlist table]

# Read the area of each SRAM macro
set macro_area [dict create]
foreach lib $macro_libs {
  set file [open $lib]
  set text [read $file]
  close $file
  if {![regexp {cell\s*\(\s*"?(\w+)"?\s*\).*?area\s*:\s*([0-9.]+)} $text -> macro area]} {
    error "no macro area in $lib"
  }
  dict set macro_area $macro $area
}

# Read one report of yosys stat
# Every module gets its local standard cells, their area and its flops, with
# the SRAM macros left out. The design hierarchy at the end of the report
# gives each module's parent.
proc read_stat {path areas} {
  set modules [dict create]
  set parent [dict create]
  set in_hierarchy 0
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^=== design hierarchy ===} $line]} {
      set in_hierarchy 1
    } elseif {[regexp {^=== (\S+) ===} $line -> module]} {
      dict set modules $module [dict create cells 0 area 0.0 flops 0 macros 0 macro_area 0.0]
    } elseif {$in_hierarchy} {
      # The list of modules ends at the first blank line after twa_top, and
      # the design's totals follow
      if {[regexp {^\s*\d+\s+\S+ twa_top$} $line]} {
        set in_hierarchy 2
      } elseif {$in_hierarchy == 2 && $line eq ""} {
        break
      } elseif {$in_hierarchy == 2 && [regexp {^\s*\d+\s+\S+ (\S+)$} $line -> name]} {
        set unit $name
        dict set parent $name twa_top
      } elseif {$in_hierarchy == 2 && [regexp {^\s*\d+\s+\S+   (\S+)$} $line -> name]} {
        dict set parent $name $unit
      }
    } elseif {[regexp {^\s*(\d+)\s+\S+ cells$} $line -> count]} {
      dict set modules $module cells $count
    } elseif {[regexp {Chip area for module '\\(\S+)': ([0-9.]+)} $line -> name area]} {
      dict set modules $name area $area
    } elseif {[regexp {^\s*(\d+)\s+\S+\s+DFF\S*_ASAP7_\S+$} $line -> count]} {
      dict with modules $module {incr flops $count}
    } elseif {[regexp {^\s*(\d+)\s+\S+\s+(fakeram\S*)$} $line -> count macro]} {
      if {![dict exists $areas $macro]} {
        error "no Liberty area for $macro"
      }
      dict with modules $module {
        incr macros $count
        set macro_area [expr {$macro_area + $count * [dict get $areas $macro]}]
      }
    }
  }
  close $file
  dict for {module figures} $modules {
    dict with modules $module {
      set cells [expr {$cells - $macros}]
      set area [expr {$area - $macro_area}]
    }
  }
  if {![dict exists $modules twa_top]} {
    error "no statistics of twa_top in $path"
  }
  return [list $modules $parent]
}

# Add up figures of several modules
proc total {modules names keys} {
  set sum [dict create]
  foreach key $keys {
    dict set sum $key 0
  }
  foreach name $names {
    foreach key $keys {
      dict set sum $key [expr {[dict get $sum $key] + [dict get $modules $name $key]}]
    }
  }
  return $sum
}

# Read the flat synthesis
lassign [read_stat $flat_stat $macro_area] flat_modules
set flat [dict get $flat_modules twa_top]
set flat_cells [dict get $flat cells]
set flat_area [dict get $flat area]
puts [format "flat synthesis: %d standard cells, %.1f um2, %d flops" $flat_cells $flat_area [dict get $flat flops]]

# Count the flat netlist's flops per unit by instance name
set flat_flops [dict create]
set file [open $flat_netlist]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*DFF\S*_ASAP7_75t_\S+\s+\\(u_[a-z0-9_]+)\.} $line -> instance]} {
    dict incr flat_flops $instance
  }
}
close $file
if {[dict size $flat_flops] == 0} {
  error "no flops found in $flat_netlist"
}

# Read the run with every unit kept apart
set unit_stat $unit_dir/units/synth_stat.txt
lassign [read_stat $unit_stat $macro_area] modules parent
if {[dict size $parent] == 0} {
  error "no design hierarchy in $unit_stat"
}
set sum [total $modules [dict keys $modules] {cells area flops macros}]
set unit_cells [dict get $sum cells]
set unit_area [dict get $sum area]
puts [format "units kept apart: %d standard cells, %.1f um2, %d flops" $unit_cells $unit_area [dict get $sum flops]]
if {[dict get $sum macros] != [dict get $flat macros]} {
  error "$unit_stat has [dict get $sum macros] macros, the flat netlist [dict get $flat macros]"
}

# Sum each unit with the groups inside it
set units {
  u_fc_rx "FC receive"
  u_data_buffer "Data buffer"
  u_east_sched "East scheduler"
  u_wan_gearbox "WAN gearbox"
  u_wan_rx "WAN receive"
  u_fc_tx "FC transmit"
  u_engine "Exchange and tape-stream engine"
  u_ring_node "Register ring node"
  u_clocks "Clocks and resets"
  twa_top "Top-level logic"
}
set members [dict create]
dict for {module figures} $modules {
  set unit_module $module
  if {$module ne "twa_top" && [dict get $parent $module] ne "twa_top"} {
    set unit_module [dict get $parent $module]
  }
  set instance twa_top
  if {$unit_module ne "twa_top" && ![regexp {[$]twa_top[.](u_\w+)$} $unit_module -> instance]} {
    error "module $module is not below a unit of twa_top"
  }
  dict lappend members $instance $module
}

# Write the table of units
proc row {out first args} {
  puts $out "   * - $first"
  foreach cell $args {
    puts $out "     - $cell"
  }
}

proc number {value} {
  regsub -all {\d(?=(\d{3})+$)} [format %.0f $value] {&,}
}

proc share {part whole} {
  format %.1f%% [expr {100.0 * $part / $whole}]
}

# Write to a new file, which replaces the table only when complete
set out [open $table.new w]
puts $out ".. Generated by flow/unit_size.tcl (make unit-size). Do not edit."
puts $out ""
puts $out ".. list-table:: Standard cells per unit, units kept apart"
puts $out "   :header-rows: 1"
puts $out "   :widths: 30 22 12 12 8 8 8"
puts $out ""
row $out Unit Module Cells "Area (um2)" Share Flops "Flops, flat"
dict for {instance label} $units {
  if {![dict exists $members $instance]} {
    error "no unit $instance in $unit_stat"
  }
  set figures [total $modules [dict get $members $instance] {cells area flops}]
  set module twa_top
  if {$instance ne "twa_top"} {
    set module [lsearch -inline -glob [dict get $members $instance] "*\$twa_top.$instance"]
    regexp {^\w+} $module module
    set flat_count [dict get $flat_flops $instance]
  } else {
    set flat_count [expr {[dict get $flat flops] - [tcl::mathop::+ {*}[dict values $flat_flops]]}]
  }
  row $out $label "``$module``" [number [dict get $figures cells]] [number [dict get $figures area]] \
    [share [dict get $figures cells] $unit_cells] [number [dict get $figures flops]] [number $flat_count]
}
row $out "Sum of the units" "" [number $unit_cells] [number $unit_area] 100% \
  [number [dict get $sum flops]] [number [dict get $flat flops]]
row $out "Flat netlist" "" [number $flat_cells] [number $flat_area] [share $flat_cells $unit_cells] \
  [number [dict get $flat flops]] ""
puts $out ""

# Measure each group against the flat netlist
# In a group's own run only that group is kept apart and the rest of the
# design is mapped flat. The flat netlist less that rest is the group's part.
set groups {
  crc {"CRC paths" twa_crc32*}
  fifo {"West hold FIFO" twa_west_hold_fifo}
  descriptors {"Buffer descriptors" twa_buffer_descriptors}
  engine {"Engine stream windows and grant slots" twa_stream_table* twa_grant_control*}
}
puts $out ".. list-table:: Standard cells per group"
puts $out "   :header-rows: 1"
puts $out "   :widths: 28 28 11 11 11 11"
puts $out ""
row $out Group "Kept apart" "Cells, kept apart" "Cells, part of the flat netlist" \
  "Area (um2), part of the flat netlist" "Share of the flat netlist"
set rest_cells $flat_cells
set rest_area $flat_area
dict for {run patterns} $groups {
  set stat $unit_dir/$run/synth_stat.txt
  set patterns [lassign $patterns label]
  lassign [read_stat $stat $macro_area] run_modules
  set kept [lsearch -all -inline -not -exact [dict keys $run_modules] twa_top]
  if {[llength $kept] == 0} {
    error "no module kept apart in $stat"
  }
  foreach name $kept {
    if {![tcl::mathop::+ {*}[lmap pattern $patterns {string match $pattern $name}]]} {
      error "$stat keeps $name apart, which is not in the group $label"
    }
  }
  set group [total $run_modules $kept {cells area}]
  set cells [expr {$flat_cells - [dict get $run_modules twa_top cells]}]
  set area [expr {$flat_area - [dict get $run_modules twa_top area]}]
  set rest_cells [expr {$rest_cells - $cells}]
  set rest_area [expr {$rest_area - $area}]
  set names [lsort -unique [lmap name $kept {regexp -inline {^\w+} $name}]]
  puts [format "%s: %d cells kept apart, %d cells of the flat netlist" $label [dict get $group cells] $cells]
  row $out $label [join [lmap name $names {string cat "``" $name "``"}] ", "] [number [dict get $group cells]] \
    [number $cells] [number $area] [share $cells $flat_cells]
}
row $out "Rest of the design" "" "" [number $rest_cells] [number $rest_area] [share $rest_cells $flat_cells]
row $out "Flat netlist" "" "" [number $flat_cells] [number $flat_area] 100%
close $out
file rename -force $table.new $table
puts "wrote $table"
