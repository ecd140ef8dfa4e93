# Timing ECO on the routed design, shift mode, fast corner
# The func-mode sessions leave the shift mode's own view of hold untimed. The
# two modes share the registers, wires and trees below the clock
# multiplexers, but the shift mode's port budgets count from the register
# nearest the mean arrival of all the scan registers, the func mode's from
# that of each clock's own. On run 24's route the func-mode fast session
# left every endpoint at 8.03 ps or more, and the shift mode read +5.36 ps
# from fc_rx_data[89] to u_fc_rx.input_beat[96] and +7.80 ps from
# fc_rx_data[103] to u_fc_rx.input_beat[110] at the fast corner, below the
# 8 ps that the ECO gives hold (flow/eco.tcl). This session applies the fast
# session's swaps, times the shift mode at the fast corner alone on the
# extracted wires, with the clock gates timed as the sign-off times them
# (flow/shift_session.tcl), and repairs hold to 8 ps by threshold swaps.
# flow/eco_check.tcl then keeps these swaps as it keeps the fast session's.

source flow/shift_session.tcl
source flow/eco_nets.tcl
if {$corner ne "fast"} {
  error "flow/eco_shift.tcl times the fast corner, not $corner"
}
open_shift_late 5_3_eco_edit.odb {
  puts "[apply_swaps $flow_dir/reports/5_3_eco_swaps_fast.txt] fast-corner swaps applied"
} extracted
puts "before the shift-mode swaps:"
report_worst_slack -min

set before [net_pins]
set masters [cell_masters]
repair_hold_by_swaps 8
strip_changed_wires $before

puts "after the shift-mode swaps:"
report_worst_slack -min
report_worst_slack -max
report_check_types -max_slew -max_capacitance -violators
write_swaps $masters $flow_dir/reports/5_3_eco_swaps_shift.txt
