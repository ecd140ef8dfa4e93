// Core reset scenarios

// Rest of a frame cut by a core reset
task automatic repair_cut_frame();
  repair_restart("cut frame");
endtask



// Ring request at the start of a core reset
task automatic repair_ring_reset_edge();
  repair_restart("ring reset edge");
endtask
