// Divider phase check
`timescale 1ns/1ps
module twa_divider_phase_tb;
  logic clk_core = 0;
  logic clk_ring = 0;
  logic scan_clk = 0;
  logic test_mode = 0;
  logic div_sync = 0;
  logic rst_core_n = 0;
  logic rst_ring_n = 0;
  logic core_clk;
  logic div2_clk;
  logic div4_clk;
  logic ring_clk;
  logic [1:0] phase;
  logic engine_div2_end;
  logic buffer_div2_end;
  logic core_reset;
  logic port_hold;
  logic ring_reset;
  logic core_reset_ring;
  logic ring_reset_core;
  int errors = 0;

  twa_clock_gen dut (.*);

  always #0.5 clk_core = ~clk_core;
  always #5.13 clk_ring = ~clk_ring;

  // Number core edges by time in ns
  int core_edge = 0;
  int last_div2 = -100;
  int last_div4 = -100;
  bit check_periods = 0;
  int stretch2 = 0;
  int stretch4 = 0;

  always @(posedge clk_core) core_edge = int'($realtime + 0.25);

  // Check every divided cycle against its minimum length
  always @(posedge div2_clk) begin
    int edge_number;
    edge_number = int'($realtime + 0.25);
    if (check_periods && edge_number - last_div2 < 2) begin
      errors++;
      $display("ERROR short div2 cycle at core edge %0d (%0d core cycles)", edge_number, edge_number - last_div2);
    end
    if (check_periods && edge_number - last_div2 > 2) stretch2++;
    last_div2 = edge_number;
  end

  always @(posedge div4_clk) begin
    int edge_number;
    edge_number = int'($realtime + 0.25);
    if (check_periods && edge_number - last_div4 < 4) begin
      errors++;
      $display("ERROR short div4 cycle at core edge %0d (%0d core cycles)", edge_number, edge_number - last_div4);
    end
    if (check_periods && edge_number - last_div4 > 4) stretch4++;
    last_div4 = edge_number;
  end

  // Require the copies of phase[0] to follow it once the counter is synced
  always @(negedge clk_core) begin
    if (check_periods && (engine_div2_end !== phase[0] || buffer_div2_end !== phase[0])) begin
      errors++;
      $display("ERROR phase[0] copies %b %b against phase %0d at core edge %0d", engine_div2_end, buffer_div2_end,
               phase, core_edge);
    end
  end

  // Pulse div_sync for one core cycle and return the edge that samples it
  task automatic sync_pulse(output int sample_edge);
    @(posedge clk_core);
    #0.05 div_sync = 1;
    @(posedge clk_core);
    $display("div_sync sampled at core edge %0d with phase %0d", int'($realtime + 0.25), phase);
    sample_edge = int'($realtime + 0.25);
    #0.05 div_sync = 0;
  endtask

  // Require div4 edges at sample + 5 + 4k and div2 edges at sample + 3 + 2k
  task automatic check_phase_after(input int sample_edge);
    repeat (20) @(posedge clk_core);
    #0.01;
    if ((last_div4 - (sample_edge + 5)) % 4 != 0) begin
      errors++;
      $display("ERROR div4 edge %0d out of phase with the sync sampled at %0d", last_div4, sample_edge);
    end
    if ((last_div2 - (sample_edge + 3)) % 2 != 0) begin
      errors++;
      $display("ERROR div2 edge %0d out of phase with the sync sampled at %0d", last_div2, sample_edge);
    end
  endtask

  // Require the core reset to leave on a div4 edge
  always @(negedge core_reset) begin
    #0.01;
    if (last_div4 != core_edge) begin
      errors++;
      $display("ERROR core_reset released at core edge %0d, last div4 edge %0d", core_edge, last_div4);
    end else begin
      $display("core_reset released on the div4 edge at core edge %0d", core_edge);
    end
  end

  initial begin
    int sample_edge;
    $display("divider phase: start");
    rst_ring_n = 1;
    repeat (3) @(posedge clk_core);

    // Define the counter with a first sync
    sync_pulse(sample_edge);
    check_phase_after(sample_edge);
    check_periods = 1;

    // Sync in every phase, twice, during reset and after it
    for (int round = 0; round < 8; round++) begin
      repeat (round + 3) @(posedge clk_core);
      sync_pulse(sample_edge);
      check_phase_after(sample_edge);
      if (round == 3) begin
        #0.3 rst_core_n = 1;
      end
    end

    if (stretch2 == 0 || stretch4 == 0) begin
      errors++;
      $display("ERROR no stretched cycle seen (div2 %0d, div4 %0d)", stretch2, stretch4);
    end
    $display("stretched div2 cycles %0d, div4 cycles %0d", stretch2, stretch4);

    if (errors == 0) $display("DIVIDER PHASE PASS");
    else $display("DIVIDER PHASE FAIL (%0d errors)", errors);
    $finish;
  end
endmodule
