# ECO swaps applied to the routed design

# This session extracts nothing, since extract_parasitics drops the router's
# patches and a database written after it breaks the routing rules (run 10).
source $::env(FLOW_VARS)
source $::env(PLATFORM_TCL)
set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/5_2_route.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Apply each swap, a master of the same layout
set channel [open $flow_dir/reports/5_3_eco_swaps.txt]
set count 0
foreach line [split [read $channel] \n] {
  if {$line eq ""} continue
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "ECO swap of $name to $master_name names no cell or master"
  }
  if {[regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}] ne [regsub {_ASAP7_75t_(L|R|SL)$} $master_name {}]} {
    error "ECO swap of $name from [[$inst getMaster] getName] to $master_name changes the layout"
  }
  $inst swapMaster $master
  incr count
}
close $channel
puts "$count ECO swaps applied to the routed database"
write_db $flow_dir/5_3_eco.odb
