// Tape and login scenarios

// Bad CRC on the FCP_XFER_RDY of a write with early status
task automatic repair_tape_ready_crc();
  repair_restart("tape ready crc");
endtask



// Way out of a held-frame stop
task automatic repair_hold_exit();
  repair_restart("hold exit");
endtask



// Invalidation of a pair that is not in the table
task automatic repair_login_invalidate();
  repair_restart("login invalidate");
endtask
