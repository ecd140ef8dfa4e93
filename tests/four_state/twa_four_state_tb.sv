// Four-state run of the top
`timescale 1ns/1ps
module twa_four_state_tb;
  logic clk_core = 0, clk_ring = 0, rst_core_n = 0, rst_ring_n = 0, div_sync = 0;
  logic [127:0] fc_rx_data = '0; logic fc_rx_valid = 0, fc_rx_sof = 0, fc_rx_eof = 0, fc_rx_port = 0;
  logic [3:0] fc_rx_mask = 4'hF; logic fc_rx_ready;
  logic [127:0] fc_tx_data; logic fc_tx_valid, fc_tx_sof, fc_tx_eof, fc_tx_port; logic [3:0] fc_tx_mask;
  logic [511:0] wan_tx_data; logic wan_tx_valid; logic [3:0] wan_tx_lane_valid, wan_tx_sof, wan_tx_eof, wan_tx_port;
  logic [7:0] wan_tx_count;
  logic [511:0] wan_rx_data = '0; logic wan_rx_valid = 0; logic [3:0] wan_rx_lane_valid = 0, wan_rx_sof = 0, wan_rx_eof = 0, wan_rx_port = 0;
  logic [7:0] wan_rx_count = 0; logic wan_rx_ready;
  logic [15:0] ring_out_data; logic ring_out_valid, ring_out_start; logic [7:0] scan_out;
  int wan_tx_eofs = 0, fc_tx_eofs = 0, x_seen = 0;

  always #0.5 clk_core = ~clk_core;
  always #5 clk_ring = ~clk_ring;

  twa_top dut (.clk_core, .clk_ring, .scan_clk(1'b0), .rst_core_n, .rst_ring_n, .test_mode(1'b0), .scan_en(1'b0),
    .scan_in(8'h0), .scan_out, .div_sync, .fc_rx_data, .fc_rx_valid, .fc_rx_sof, .fc_rx_eof, .fc_rx_port, .fc_rx_mask,
    .fc_rx_ready, .fc_tx_data, .fc_tx_valid, .fc_tx_sof, .fc_tx_eof, .fc_tx_port, .fc_tx_mask, .fc_tx_ready(1'b1),
    .wan_tx_data, .wan_tx_valid, .wan_tx_lane_valid, .wan_tx_sof, .wan_tx_eof, .wan_tx_port, .wan_tx_count,
    .wan_tx_ready(1'b1), .wan_rx_data, .wan_rx_valid, .wan_rx_lane_valid, .wan_rx_sof, .wan_rx_eof, .wan_rx_port,
    .wan_rx_count, .wan_rx_ready, .ring_in_data(16'h0), .ring_in_valid(1'b0), .ring_in_start(1'b0),
    .ring_out_data, .ring_out_valid, .ring_out_start);

  always @(posedge clk_core) begin
    if (rst_core_n && $time > 400) begin
      if (((^{fc_rx_ready, fc_tx_valid, wan_tx_valid, wan_rx_ready, ring_out_valid, ring_out_start, scan_out}) === 1'bx)) begin
        x_seen++;
        if (x_seen < 4) $display("%t unknown control %b%b%b%b%b%b %b", $time, fc_rx_ready, fc_tx_valid, wan_tx_valid, wan_rx_ready,
                                 ring_out_valid, ring_out_start, scan_out);
      end
      if (fc_tx_valid && ((^{fc_tx_data, fc_tx_sof, fc_tx_eof}) === 1'bx)) begin
        x_seen++;
        if (x_seen < 4) $display("%t unknown fc_tx %h %b %b", $time, fc_tx_data, fc_tx_sof, fc_tx_eof);
      end
      if (wan_tx_valid && ((^{wan_tx_data, wan_tx_sof, wan_tx_eof, wan_tx_lane_valid}) === 1'bx)) begin
        x_seen++;
        if (x_seen < 4) $display("%t unknown wan_tx %h", $time, wan_tx_data);
      end
    end
    if (wan_tx_valid && dut.phase == 2'd3) begin
      for (int l = 0; l < 4; l++) if (wan_tx_eof[l] && wan_tx_lane_valid[l]) wan_tx_eofs++;
    end
    if (fc_tx_valid && fc_tx_eof) fc_tx_eofs++;
  end

  // Send one 8-beat pass-through frame east
  task automatic send_east(input int beats);
    for (int b = 0; b < beats; b++) begin
      fc_rx_valid <= 1; fc_rx_sof <= (b == 0); fc_rx_eof <= (b == beats - 1);
      fc_rx_data <= {32'h22700100 + b, 32'h00010100, 32'h01000000, 32'h0};
      @(posedge clk_core);
      while (!fc_rx_ready) @(posedge clk_core);
    end
    fc_rx_valid <= 0;
  endtask

  // Send one 8-beat frame west, four lanes per div4 cycle
  task automatic send_west();
    for (int s = 0; s < 2; s++) begin
      @(posedge clk_core);
      while (dut.phase != 2'd3) @(posedge clk_core);
      wan_rx_valid <= 1; wan_rx_lane_valid <= 4'hF; wan_rx_sof <= (s == 0) ? 4'b0001 : 4'b0000;
      wan_rx_eof <= (s == 1) ? 4'b1000 : 4'b0000;
      for (int l = 0; l < 4; l++) wan_rx_data[128*l +: 128] <= {32'h01010100, 32'h00700100, 32'h08880000 + l, 32'h0};
      @(posedge clk_core);
      while (!(dut.phase == 2'd3 && wan_rx_ready)) @(posedge clk_core);
    end
    wan_rx_valid <= 0;
  endtask

  // Stop a run whose traffic never drains
  initial begin
    #20000;
    $display("watchdog: traffic did not drain, east frames out %0d, west frames out %0d, unknown outputs %0d",
             wan_tx_eofs, fc_tx_eofs, x_seen);
    $display("FOUR-STATE FAIL");
    $finish;
  end

  // Sync the divider, which has no reset; +skip_sync leaves it unknown
  initial begin
    repeat (5) @(posedge clk_core);
    if (!$test$plusargs("skip_sync")) begin
      div_sync <= 1;
    end
    @(posedge clk_core);
    div_sync <= 0;
    repeat (20) @(posedge clk_core);
    rst_core_n <= 1;
    rst_ring_n <= 1;
    $display("resets released");
    repeat (400) @(posedge clk_core);
    $display("sending 20 frames each way");
    fork
      repeat (20) send_east(8);
      repeat (20) send_west();
    join
    repeat (2000) @(posedge clk_core);
    $display("east frames out %0d, west frames out %0d, unknown outputs %0d", wan_tx_eofs, fc_tx_eofs, x_seen);
    if (wan_tx_eofs == 20 && fc_tx_eofs == 20 && x_seen == 0) $display("FOUR-STATE PASS");
    else $display("FOUR-STATE FAIL");
    $finish;
  end
endmodule
