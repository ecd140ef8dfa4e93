# Bad case for the ECO's stop on hold
# The fast-corner session of flow/eco_hold.tcl with every clock's hold
# uncertainty raised from 10 ps to 40 ps, more than the flow's hold margin
# leaves. stop_on_hold must fail the session.

source flow/open_tree.tcl
open_tree_stage 5_3_eco_edit.odb
source flow/eco_nets.tcl
source flow/parasitics.tcl
foreach name {fast shift check} {
  apply_swaps $flow_dir/reports/5_3_eco_swaps_$name.txt
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
annotate_corners 5_3_eco_hold_tight
set_clock_uncertainty -hold 40 [all_clocks]
stop_on_hold
