# Stage setup after the clock tree

source flow/open.tcl
set ::clock_tree_built 1

# Read a stage's database with propagated clocks
proc open_tree_stage {odb} {
  open_stage $odb
  set_propagated_clock [all_clocks]

  # Drop the hold check from scan_en
  # The port is held in both modes that sign-off times. After the tree its
  # input delay, counted from the ideal edge, would otherwise ask for hold
  # buffers at thousands of scan flops.
  set_false_path -hold -from [get_ports scan_en]
}
