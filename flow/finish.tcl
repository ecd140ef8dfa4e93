# Fill and final views

source flow/open_tree.tcl
open_tree_stage 5_3_eco.odb

# Rename nets that carry a port's name without reaching that port
# The scan stitching leaves the tie net that used to drive scan_out[0] on its
# other constant loads, still named scan_out[0]. A written netlist would read
# that name as the port, with two drivers on it.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set port [$block findBTerm [$net getName]]
  if {$port eq "NULL" || [$port getNet] eq $net} continue
  puts "renaming net [$net getName], which does not reach the port of that name"
  $net rename "[$net getName]_tie"
}

# Fill the rows with decaps and fillers, and connect their supplies
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
write_db $flow_dir/6_final.odb

# Write the layout and the netlist
# The netlist leaves out fillers, decaps and taps, which have no logic.
write_def $flow_dir/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $flow_dir/6_final.v

# Extract the wires and time each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $flow_dir/6_final.spef
read_spef -corner slow $flow_dir/6_final.spef
read_spef -corner fast $flow_dir/6_final.spef
report_worst_slack -max
report_worst_slack -min
report_stage 6_final
