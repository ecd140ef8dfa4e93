# Unit boundaries for the size table

# Name the registers as the flow does
source $::env(TWA_ROOT)/flow/synth_names.tcl

# Move the west hold FIFO into a module of its own
# The array was mapped to registers above. Its cells carry the array's name,
# the address decoders are found from its write enables, and the read is the
# AND-OR tree that drives read_entry.
yosys select -set fifo_cells {twa_wan_rx*/c:$memory\fifo_storage*}
yosys select -set fifo_decode @fifo_cells {%ci*:+$and,$eq} {twa_wan_rx*/c:*addr_decode*} %i
yosys select -set fifo_read twa_wan_rx*/w:read_entry {%ci*:+$and,$or}
yosys submod -name twa_west_hold_fifo @fifo_cells @fifo_decode %u @fifo_read %u

# Move the row descriptors of the data buffer into a module of their own
yosys select -set descriptor_cells {twa_data_buffer*/c:$memory\next_row*} {twa_data_buffer*/c:$memory\next_frame*} %u \
  {twa_data_buffer*/c:$memory\frame_words*} %u {twa_data_buffer*/c:$memory\frame_port*} %u
yosys select -set descriptor_decode @descriptor_cells {%ci*:+$and,$eq} {twa_data_buffer*/c:*addr_decode*} %i
yosys select -set descriptor_read twa_data_buffer*/w:link_next_row twa_data_buffer*/w:link_next_frame %u \
  twa_data_buffer*/w:link_frame_words %u twa_data_buffer*/w:link_frame_port %u {%ci*:+$and,$or}
yosys submod -name twa_buffer_descriptors @descriptor_cells @descriptor_decode %u @descriptor_read %u
yosys select -clear

# Keep the units and the groups inside them
# UNIT_KEEP names what is kept apart. The units are the modules of twa_top's
# own instances, and a CRC path is kept at its outermost CRC module, since the
# regeneration path nests three levels. With a single group kept, the rest of
# the design is mapped flat, as in the flow.
set crc_modules [list */c:* twa_crc32*/c:* %d %M twa_crc32* %i]
switch $::env(UNIT_KEEP) {
  units {
    yosys setattr -mod -set keep_hierarchy 1 twa_top/* %M
    yosys setattr -mod -set keep_hierarchy 1 {*}$crc_modules
    yosys setattr -mod -set keep_hierarchy 1 twa_stream_table* twa_grant_control* twa_west_hold_fifo twa_buffer_descriptors
  }
  crc {
    yosys setattr -mod -set keep_hierarchy 1 {*}$crc_modules
  }
  fifo {
    yosys setattr -mod -set keep_hierarchy 1 twa_west_hold_fifo
  }
  descriptors {
    yosys setattr -mod -set keep_hierarchy 1 twa_buffer_descriptors
  }
  engine {
    yosys setattr -mod -set keep_hierarchy 1 twa_stream_table* twa_grant_control*
  }
  default {
    error "UNIT_KEEP must be units, crc, fifo, descriptors or engine"
  }
}
