# Placed design with an SRAM in the keep-out

# Move the east SRAM of the last data pair into the south-east corner
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set sram [$block findInst u_data_buffer.u_dbuf_bank3.u_macro]
$sram setPlacementStatus PLACED
$sram setLocation [expr {[$die xMax] - [[$sram getMaster] getWidth]}] [$die yMin]
$sram setPlacementStatus FIRM
puts "moved [$sram getName] to the south-east corner"

write_db $::env(FLOW_DIR)/tests/macro_in_keepout.odb
