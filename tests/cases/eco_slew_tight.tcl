# Bad case for the ECO's stop on slew left over
# The slow-corner session of flow/eco_check.tcl, on the ECO's edited database,
# with the slew limit lowered from the specification's 320 ps to 150 ps, which
# many of the routed nets exceed. stop_on_slew must fail the session.

source flow/open_tree.tcl
open_tree_stage 5_3_eco_edit.odb
source flow/eco_nets.tcl
source flow/parasitics.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
annotate_corners 5_3_eco_slew_tight
set_max_transition 150 [current_design]
stop_on_slew
