// Release and report scenarios

// Burst that arrives before the report of the release in flight
task automatic repair_release_in_flight();
  repair_restart("release in flight");
endtask



// Release report against a full command queue
task automatic repair_report_deadlock();
  repair_restart("report deadlock");
endtask
