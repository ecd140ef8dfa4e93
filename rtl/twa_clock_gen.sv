// Clocks and resets
module twa_clock_gen (
  input  logic clk_core,
  input  logic clk_ring,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic div_sync,
  input  logic rst_core_n,
  input  logic rst_ring_n,
  output logic core_clk,
  output logic div2_clk,
  output logic div4_clk,
  output logic ring_clk,
  output logic [1:0] phase,
  output logic engine_div2_end,
  output logic buffer_div2_end,
  output logic core_reset,
  output logic port_hold,
  output logic ring_reset,
  output logic core_reset_ring,
  output logic ring_reset_core
);

  logic core_source;
  logic div_sync_q;
  logic core_sync_n;
  logic reset_request;
  logic ring_sync_n;
  logic core_running;
  logic ring_running;
  logic core_copy_n;
  logic ring_copy_n;
  logic ring_side_running;
  logic core_echo_n;

  // Select the scan clock in shift mode
  twa_clock_mux u_core_mux (
    .select(test_mode),
    .clk0(clk_core),
    .clk1(scan_clk),
    .clk(core_source)
  );

  twa_clock_mux u_ring_mux (
    .select(test_mode),
    .clk0(clk_ring),
    .clk1(scan_clk),
    .clk(ring_clk)
  );

  // Buffer the core root and gate the divided clocks
  twa_clock_buffer u_core_root (
    .clk_in(core_source),
    .clk_out(core_clk)
  );

  twa_clock_gate u_div2_gate (
    .clk(core_source),
    .enable(phase[0]),
    .test_enable(test_mode),
    .gclk(div2_clk)
  );

  twa_clock_gate u_div4_gate (
    .clk(core_source),
    .enable(&phase),
    .test_enable(test_mode),
    .gclk(div4_clk)
  );

  // Count core cycles
  // The counter has no reset so the divided clocks run through reset. A sync
  // makes the next phase 0, which can only stretch a divided cycle.
  always_ff @(posedge core_clk) begin
    div_sync_q <= div_sync;
    if (div_sync_q) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // Keep copies of phase[0] for the engine and the data buffer
  // Each copy toggles by itself and the sync clears it with the counter, so it
  // follows phase[0] from the first sync on. A copy loaded from the counter
  // would be merged back into phase[0] by synthesis, whose fanout across the
  // die took about half a core cycle.
  always_ff @(posedge core_clk) begin
    if (div_sync_q) begin
      engine_div2_end <= 1'b0;
      buffer_div2_end <= 1'b0;
    end else begin
      engine_div2_end <= !engine_div2_end;
      buffer_div2_end <= !buffer_div2_end;
    end
  end

  // Check the copies once the core has left reset
  always_ff @(posedge core_clk) begin
    if (!port_hold) begin
      assert (engine_div2_end == phase[0]);
      assert (buffer_div2_end == phase[0]);
    end
  end

  // Enter and leave the core reset on a div4 edge
  // Both edges of core_reset fall on a div4 edge, so the div4 port registers
  // never see a transfer while the core side is already in reset.
  twa_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .reset_n(rst_core_n),
    .d(1'b1),
    .q(core_sync_n)
  );

  // Remember a reset request until the next div4 edge
  // A reset pulse shorter than a div4 cycle would otherwise be missed.
  always_ff @(posedge core_clk) begin
    if (!core_sync_n) begin
      reset_request <= 1'b1;
    end else if (phase == 2'd3) begin
      reset_request <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (phase == 2'd3) begin
      core_reset <= reset_request || !core_sync_n;
    end
  end

  // Close the input ports from the first edge of a reset request
  assign port_hold = core_reset || reset_request || !core_sync_n;

  // Synchronize the ring reset
  twa_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .reset_n(rst_ring_n),
    .d(1'b1),
    .q(ring_sync_n)
  );

  always_ff @(posedge ring_clk) begin
    ring_reset <= !ring_sync_n;
  end

  // Copy each reset to the other domain
  // A copy asserts with its reset pin and releases only after the domain's own
  // reset has ended. The side of the ring crossing that the copy resets is then
  // idle before the other side can clear its pointers, and stays idle until
  // they are cleared.
  assign core_running = core_sync_n && !core_reset;
  assign ring_running = ring_sync_n && !ring_reset;

  twa_reset_sync u_core_reset_ring_sync (
    .clk(ring_clk),
    .reset_n(rst_core_n),
    .d(core_running),
    .q(core_copy_n)
  );

  always_ff @(posedge ring_clk) begin
    core_reset_ring <= !core_copy_n;
  end

  twa_reset_sync u_ring_reset_core_sync (
    .clk(core_clk),
    .reset_n(rst_ring_n),
    .d(ring_running),
    .q(ring_copy_n)
  );

  // Hold the core side until the ring side has left the core reset copy
  // Without this, a core reset shorter than a ring cycle would release the
  // core side before the ring side had cleared its pointers.
  assign ring_side_running = core_copy_n && !core_reset_ring;

  twa_reset_sync u_core_reset_echo_sync (
    .clk(core_clk),
    .reset_n(rst_core_n),
    .d(ring_side_running),
    .q(core_echo_n)
  );

  always_ff @(posedge core_clk) begin
    ring_reset_core <= !(ring_copy_n && core_echo_n);
  end

endmodule
