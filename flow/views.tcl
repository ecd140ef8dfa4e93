# Hand-off views

# Load one corner's libraries
# Each corner gets a session of its own, because with both loaded
# write_timing_model gives the fast view the slow clock-to-output.
source $::env(FLOW_VARS)
source $::env(PLATFORM_TCL)
set corner $::env(VIEW_CORNER)
switch $corner {
  slow { set libs $::env(SLOW_LIB_FILES) }
  fast { set libs $::env(FAST_LIB_FILES) }
  default { error "VIEW_CORNER is $corner, and must be slow or fast" }
}
foreach lib $libs {
  read_liberty $lib
}

# Read the database
set odb $::env(VIEW_ODB)
puts "== reading $odb for the $corner corner"
read_db $odb
set block [ord::get_db_block]
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# Find out whether the database is routed
# A database from before routing gives trial views only, with ideal clocks
# and parasitics estimated from placement.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# Read the functional constraints without drivers
# write_timing_model folds a port's driving cell into every arc, clock ports
# included, which would count the driver twice at the top. The views are
# therefore written with set_driving_cell skipped, and the top's own drivers
# come in through the model's slew index.
set ::clock_tree_built $routed
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  puts "== skipping set_driving_cell on [llength [lindex $args end]] ports"
}
utl::redirectStringBegin
read_sdc constraints/twa_top.func.sdc
set messages [utl::redirectStringEnd]
puts -nonewline $messages
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# Stop on a constraint that names nothing
if {[regexp {STA-0363|STA-0473|not found} $messages]} {
  error "constraints/twa_top.func.sdc names objects that the design does not have"
}

# Extract the parasitics, or estimate them before routing
if {$routed} {
  puts "== extracting parasitics with $::env(RCX_RULES)"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $view_dir/twa_top.$corner.spef
  read_spef $view_dir/twa_top.$corner.spef
} else {
  puts "== $odb has no routing: ideal clocks, estimated parasitics and no SPEF"
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
}

# Write the timing model
puts "== writing the $corner timing model"
write_timing_model -library_name twa_top_$corner -cell_name twa_top $view_dir/twa_top.$corner.lib

# Write the abstract, netlist and constraints once, with the slow corner
if {$corner eq "slow"} {
  puts "== writing the abstract"
  write_abstract_lef -bloat_occupied_layers $view_dir/twa_top.lef

  # Leave taps, fillers and decaps out of the netlist
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        lappend physical [$master getName]
      }
    }
  }
  puts "== writing the netlist without [llength $physical] physical-only cell types"
  write_verilog -remove_cells $physical $view_dir/twa_top.v

  # Copy both modes' constraints unchanged
  foreach mode {func shift} {
    file copy -force constraints/twa_top.$mode.sdc $view_dir/twa_top.$mode.sdc
  }
}

puts "== views of the $corner corner written to $view_dir"
