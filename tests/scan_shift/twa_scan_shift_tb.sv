// Scan shift through every chain
`timescale 1ns/1ps
module twa_scan_shift_tb;
  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 65536;

  logic scan_clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic fc_rx_ready;
  logic [127:0] fc_tx_data;
  logic fc_tx_valid;
  logic fc_tx_sof;
  logic fc_tx_eof;
  logic fc_tx_port;
  logic [3:0] fc_tx_mask;
  logic [511:0] wan_tx_data;
  logic wan_tx_valid;
  logic [3:0] wan_tx_lane_valid;
  logic [3:0] wan_tx_sof;
  logic [3:0] wan_tx_eof;
  logic [3:0] wan_tx_port;
  logic [7:0] wan_tx_count;
  logic wan_rx_ready;
  logic [15:0] ring_out_data;
  logic ring_out_valid;
  logic ring_out_start;

  // Hold shift mode with both resets released, as the shift constraints do
  twa_top dut (
    .clk_core(1'b0),
    .clk_ring(1'b0),
    .scan_clk(scan_clk),
    .rst_core_n(1'b1),
    .rst_ring_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .div_sync(1'b0),
    .fc_rx_data('0),
    .fc_rx_valid(1'b0),
    .fc_rx_sof(1'b0),
    .fc_rx_eof(1'b0),
    .fc_rx_port(1'b0),
    .fc_rx_mask('0),
    .fc_rx_ready(fc_rx_ready),
    .fc_tx_data(fc_tx_data),
    .fc_tx_valid(fc_tx_valid),
    .fc_tx_sof(fc_tx_sof),
    .fc_tx_eof(fc_tx_eof),
    .fc_tx_port(fc_tx_port),
    .fc_tx_mask(fc_tx_mask),
    .fc_tx_ready(1'b0),
    .wan_tx_data(wan_tx_data),
    .wan_tx_valid(wan_tx_valid),
    .wan_tx_lane_valid(wan_tx_lane_valid),
    .wan_tx_sof(wan_tx_sof),
    .wan_tx_eof(wan_tx_eof),
    .wan_tx_port(wan_tx_port),
    .wan_tx_count(wan_tx_count),
    .wan_tx_ready(1'b0),
    .wan_rx_data('0),
    .wan_rx_valid(1'b0),
    .wan_rx_lane_valid('0),
    .wan_rx_sof('0),
    .wan_rx_eof('0),
    .wan_rx_port('0),
    .wan_rx_count('0),
    .wan_rx_ready(wan_rx_ready),
    .ring_in_data('0),
    .ring_in_valid(1'b0),
    .ring_in_start(1'b0),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_start(ring_out_start)
  );

  int length [CHAINS];
  bit invert [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];
  logic [7:0] applied [MAX_CYCLES];
  logic [7:0] observed [MAX_CYCLES];
  int extra_bits;
  int seed;
  int cycles;
  int failures;

  // Find the scan input, delay and polarity that explain a chain's last bits
  function automatic string measured_delay(int chain);
    int first;
    bit agrees;
    first = cycles - extra_bits;
    for (int source = 0; source < CHAINS; source++) begin
      for (int shifts = 1; shifts <= first + 1; shifts++) begin
        for (int polarity = 0; polarity < 2; polarity++) begin
          agrees = 1'b1;
          for (int p = first; p < cycles && agrees; p++) begin
            agrees = observed[p][chain] == (applied[p + 1 - shifts][source] ^ polarity[0]);
          end
          if (agrees && polarity == 1) begin
            return $sformatf("output follows scan_in[%0d] after %0d shifts, inverted", source, shifts);
          end
          if (agrees) begin
            return $sformatf("output follows scan_in[%0d] after %0d shifts", source, shifts);
          end
        end
      end
    end
    return "output follows no scan input";
  endfunction

  initial begin
    // Read the traced chains
    for (int k = 0; k < CHAINS; k++) begin
      int flops;
      int flag;
      if (!$value$plusargs($sformatf("length%0d=%%d", k), flops) ||
          !$value$plusargs($sformatf("invert%0d=%%d", k), flag)) begin
        $display("scan shift: no traced length or polarity for chain %0d", k);
        $display("SHIFT DATA FAIL");
        $finish;
      end
      length[k] = flops;
      invert[k] = flag != 0;
    end
    if (!$value$plusargs("extra=%d", extra_bits)) begin
      extra_bits = 1024;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    // Shift long enough to flush the longest chain, then compare extra bits
    cycles = 0;
    for (int k = 0; k < CHAINS; k++) begin
      cycles = length[k] > cycles ? length[k] : cycles;
    end
    cycles += extra_bits;
    if (cycles > MAX_CYCLES) begin
      $display("scan shift: %0d cycles exceed the testbench limit of %0d", cycles, MAX_CYCLES);
      $display("SHIFT DATA FAIL");
      $finish;
    end
    $display("scan shift: shifting %0d cycles, seed %0d", cycles, seed);

    // Apply a new bit to every chain on each falling edge
    void'($urandom(seed));
    for (int p = 0; p < cycles; p++) begin
      applied[p] = 8'($urandom);
      scan_in = applied[p];
      #5 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;

      // Compare once the bit applied at the chain's length has arrived
      observed[p] = scan_out;
      for (int k = 0; k < CHAINS; k++) begin
        if (p + 1 >= length[k]) begin
          checked[k]++;
          if (scan_out[k] !== (applied[p + 1 - length[k]][k] ^ invert[k])) begin
            errors[k]++;
            if (errors[k] <= 3) begin
              $display("scan shift: chain %0d cycle %0d scan_out %b, expected %b", k, p + 1, scan_out[k],
                       applied[p + 1 - length[k]][k] ^ invert[k]);
            end
          end
        end
      end
      if ((p + 1) % 1000 == 0) begin
        $display("scan shift: %0d of %0d cycles", p + 1, cycles);
      end
    end

    // Report each chain
    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (errors[k] == 0 && checked[k] >= extra_bits) begin
        $display("chain %0d: %0d flops, %0d bits compared, pass", k, length[k], checked[k]);
      end else begin
        failures++;
        $display("chain %0d: %0d flops, %0d of %0d bits wrong, %s", k, length[k], errors[k], checked[k],
                 measured_delay(k));
      end
    end
    $display("%0d passed, %0d failed", CHAINS - failures, failures);
    if (failures > 0) begin
      $display("SHIFT DATA FAIL");
    end else begin
      $display("SHIFT DATA PASS");
    end
    $finish;
  end
endmodule
