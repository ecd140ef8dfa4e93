# Detailed routing

source flow/open_tree.tcl
open_tree_stage 5_1_shift.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-M7

# Prepare pin access, guides and track assignment, then route pass by pass
# The router keeps every window of a group in memory until the group is done.
# With its stock schedule of 7-cell windows the first two passes, which rip up
# nearly every window, peaked at 47.8 GB here, and a first pass of 14-cell
# windows at 25 GB. Passes therefore use 14-cell windows while more than
# 6,000 violations are left (a 7-cell pass from 5,264 peaked near 30 GB), and
# 7-cell windows after that. Each pass's arguments are: window size and
# offset in global-routing cells, maze iterations, costs of a violation, a
# marker and a fixed shape, marker decay, rip-up mode (1 every net, 0 nets
# at violations) and whether the wires keep to their guides.
detailed_route -output_drc $flow_dir/reports/5_2_route_drc.rpt -verbose 1 -single_step_dr

set large_passes {
  {14 0 3 8 0 8 0.95 1 1}
  {14 -7 8 8 32 8 0.95 0 1}
  {14 -3 8 8 32 8 0.95 0 1}
  {14 -10 8 16 64 16 0.95 0 1}
}
set small_passes {
  {7 -2 8 8 32 8 0.95 0 1}
  {7 -5 8 8 32 8 0.95 0 1}
  {7 0 8 8 32 16 0.95 0 1}
  {7 -1 8 16 64 16 0.95 0 1}
  {7 -3 8 16 64 16 0.95 0 1}
  {7 -4 8 16 64 16 0.95 0 1}
  {7 -6 8 32 128 32 0.95 0 1}
  {7 0 16 32 128 32 0.95 0 1}
  {5 -2 16 32 128 32 0.95 0 0}
  {5 -4 16 64 256 64 0.95 0 0}
  {7 -1 16 64 256 64 0.95 0 0}
  {7 -5 16 64 256 64 0.95 0 0}
  {3 -1 32 64 256 64 0.95 0 0}
  {3 -2 32 128 512 128 0.95 0 0}
  {7 -3 32 128 512 128 0.95 0 0}
  {7 0 32 128 512 128 0.95 0 0}
}

# DROUTE_END_ITER, when set, is the last pass, counted from 0. The wires are
# then kept with their violations, for a first look at the layout.
set last_pass 63
if {[info exists ::env(DROUTE_END_ITER)] && $::env(DROUTE_END_ITER) ne ""} {
  set last_pass $::env(DROUTE_END_ITER)
}

set pass 0
set violations -1
while {$pass <= $last_pass && $violations != 0} {
  if {$pass < [llength $large_passes] && ($pass == 0 || $violations > 6000)} {
    set arguments [lindex $large_passes $pass]
  } elseif {[llength $small_passes]} {
    set small_passes [lassign $small_passes arguments]
  } else {
    break
  }
  puts "== pass $pass: $arguments"
  drt::detailed_route_step_drt {*}$arguments
  set violations [drt::detailed_route_num_drvs]
  puts "== pass $pass left $violations violations"
  incr pass
}
drt::step_end
puts "== detailed routing ended after $pass passes with $violations violations"

# Repair antennas and route the repaired nets again
for {set round 1} {$round <= 3} {incr round} {
  if {![check_antennas -report_file $flow_dir/reports/5_2_antennas_$round.rpt]} break
  puts "antenna repair, round $round"
  repair_antennas
  detailed_route -output_drc $flow_dir/reports/5_2_route_drc.rpt -verbose 1
}

# Stop on an unrouted net, unless the router was stopped early
if {$last_pass == 63 && ![design_is_routed]} {
  error "the design has unrouted nets"
}
write_db $flow_dir/5_2_route.odb
