// Core reset scenarios

// Watch the outputs for the rest of a cut frame
bit cut_watch = 0;
int cut_fc_tx_cycles = 0;
int cut_wan_tx_cycles = 0;

task automatic watch_cut_outputs();
  cut_fc_tx_cycles = 0;
  cut_wan_tx_cycles = 0;
  while (cut_watch) begin
    @(posedge clk_core);
    if (!cut_watch) break;
    if (fc_tx_valid) begin
      cut_fc_tx_cycles++;
      if (cut_fc_tx_cycles == 1) begin
        bench_fail($sformatf("fc_tx beat (sof %0d eof %0d mask %b, first word %08h) after the cut, before any sof on wan_rx",
                             fc_tx_sof, fc_tx_eof, fc_tx_mask, fc_tx_data[127:96]));
      end
    end
    if (wan_tx_valid) begin
      cut_wan_tx_cycles++;
      if (cut_wan_tx_cycles == 1) begin
        bench_fail($sformatf("wan_tx segment (lanes %b sof %b eof %b, lane 0 word %08h) after the cut, before any sof on fc_rx",
                             wan_tx_lane_valid, wan_tx_sof, wan_tx_eof, wan_tx_data[127:96]));
      end
    end
  end
endtask

// Build a pass-through frame
function automatic twa_frame cut_test_frame(bit west, int words);
  bit [31:0] payload[$];
  for (int index = 0; index < words - 7; index++) payload.push_back(data_word(west ? 77 : 55, index * 4));
  if (west) return build_frame(1, RCTL_DATA, HOST_F, FAR_F, TYPE_FCP, 24'h800008, 8'h21, 16'h0, 16'h3300, 16'h4400, 32'h0, payload);
  return build_frame(0, RCTL_DATA, FAR_E, HOST_E, TYPE_FCP, 24'h000008, 8'h11, 16'h0, 16'h1100, 16'h2200, 32'h0, payload);
endfunction

// Rest of a frame cut by a core reset
task automatic cut_round(input int round);
  twa_frame east;
  twa_frame west;
  twa_frame east_cut;
  twa_frame west_cut;
  int waited;
  int east_beat;
  int west_beat;
  bit [31:0] value;
  east = cut_test_frame(0, 508);
  west = cut_test_frame(1, 208);
  rx_gap_percent = round * 30;
  wan_gap_percent = round * 30;

  // Start the east frame, then the west one while the east one is half in
  east_cut = east.copy();
  west_cut = west.copy();
  host.send_queue.push_back(east_cut);
  waited = 0;
  while (!(rx_frame == east_cut && rx_beat >= 40 + round * 20) && waited < 600) begin
    @(posedge clk_core);
    waited++;
  end
  remote.send_queue.push_back(west_cut);
  while (!(wrx_frame == west_cut && wrx_beat >= 24 + round * 12) && waited < 1200) begin
    @(posedge clk_core);
    waited++;
  end
  if (rx_frame != east_cut || wrx_frame != west_cut) begin
    bench_fail("cut frames did not reach the middle before the reset");
    rx_gap_percent = 0;
    wan_gap_percent = 0;
    return;
  end

  // Cut both frames with a 1 ns pulse on rst_core_n
  core_quiet = 1;
  @(posedge clk_core);
  while (phase != 2'(round * 2)) @(posedge clk_core);
  #(period_ns * 0.3);
  east_beat = rx_beat;
  west_beat = wrx_beat;
  rst_core_n = 0;
  #1.0;
  rst_core_n = 1;
  @(posedge clk_core);
  note($sformatf("rst_core_n low for 1 ns with fc_rx at beat %0d of 127 and wan_rx at beat %0d of 52", east_beat, west_beat));
  waited = 0;
  while (core_episode && waited < 200) begin
    @(posedge clk_core);
    waited++;
  end
  if (core_episode) begin
    bench_fail("logic did not leave reset after the 1 ns pulse");
    rx_gap_percent = 0;
    wan_gap_percent = 0;
    return;
  end

  // Send the rest of both frames without sof, then nothing
  cut_watch = 1;
  fork
    watch_cut_outputs();
  join_none
  waited = 0;
  while ((rx_frame != null || wrx_frame != null || segment_loaded) && waited < 2000) begin
    @(posedge clk_core);
    waited++;
  end
  rx_gap_percent = 0;
  wan_gap_percent = 0;
  if (rx_frame != null || wrx_frame != null || segment_loaded) begin
    bench_fail($sformatf("rest of the cut frames not taken in 2000 cycles (fc_rx beat %0d, wan_rx beat %0d)", rx_beat, wrx_beat));
    cut_watch = 0;
    return;
  end
  note($sformatf("rest of both frames taken without sof, %0d cycles after the release edge", cycle - core_release_edge));

  // Watch the outputs past the free-list fill, then read every counter
  cycles(600);
  for (int index = 0; index < 8; index++) begin
    reg_read(REG_COUNTERS + 16'(index * 4), value);
    if (value != 0) begin
      bench_fail($sformatf("counter at %04h is %0d after the rest of a cut frame, expected 0", REG_COUNTERS + 16'(index * 4),
                           value));
    end
  end
  cut_watch = 0;
  @(posedge clk_core);
  if (cut_fc_tx_cycles == 0 && cut_wan_tx_cycles == 0) note("nothing left on fc_tx or wan_tx and every counter stayed 0");
  else note($sformatf("after the cut, fc_tx valid in %0d cycles and wan_tx valid in %0d", cut_fc_tx_cycles, cut_wan_tx_cycles));

  // Send whole frames, which must pass unchanged
  core_quiet = 0;
  note("whole frames with sof on fc_rx and wan_rx");
  host.send_queue.push_back(east.copy());
  remote.send_queue.push_back(west.copy());
  drain(3000);
  if (model.outstanding() > 0) bench_fail($sformatf("%0d whole frames after the cut did not pass", model.outstanding()));
  else note("whole frames passed unchanged");
  check_counter(COUNT_EAST_CRC, 0, "EAST_CRC");
  check_counter(COUNT_WEST_CRC, 0, "WEST_CRC");
endtask

task automatic repair_cut_frame();
  repair_restart("cut frame");
  for (int round = 0; round < 2; round++) begin
    if (round == 1) note("again with gaps on both inputs and a later cut");
    cut_round(round);
  end
endtask



// Ring request at the start of a core reset
task automatic ring_edge_case(input int kind, input int fall_edge, input real fall_ns);
  bit [7:0] tag;
  bit [15:0] address;
  bit [15:0] first_flit;
  bit found;
  string what;
  longint edge_e;
  int waited;
  bit [31:0] value;
  what = "write";
  address = REG_CONTROL;
  if (kind == KIND_READ) begin
    what = "read";
    address = REG_ID;
  end
  tag = ring_next_tag;
  ring_next_tag = ring_next_tag == 8'h7F ? 8'h01 : ring_next_tag + 8'h01;
  ring_waiting[tag] = 1;
  ring_answer_kind.delete(tag);
  first_flit = {4'(kind), 4'h0, tag};
  ring_packet(kind, 0, tag, address, 32'h0);

  // Find the ring edge that drives flit 0, so the node takes it at the next edge E
  // Sample 1 ns after each edge, once the ring master has moved on.
  found = 0;
  for (int edge_count = 0; edge_count < 20 && !found; edge_count++) begin
    @(posedge clk_ring);
    #1.0;
    found = ring_sending == 3 && ring_current.flit[0] == first_flit;
  end
  if (!found) begin
    bench_fail($sformatf("ring request tag %02h not sent", tag));
    ring_waiting.delete(tag);
    return;
  end
  edge_e = ring_current.start;

  // Drop rst_core_n between E+k and E+k+1
  repeat (fall_edge + 1) @(posedge clk_ring);
  #(fall_ns);
  core_quiet = 1;
  model.reset();
  host.reset();
  remote.reset();
  rst_core_n = 0;
  note($sformatf("%s tag %02h with flits at ring edges %0d to %0d, rst_core_n falls %0.1f ns after edge %0d", what, tag,
                 edge_e, edge_e + 3, fall_ns, edge_e + fall_edge));

  // Wait for one answer while the core stays in reset
  waited = 0;
  while (ring_waiting.exists(tag) && waited < 40) begin
    @(posedge clk_ring);
    waited++;
  end
  if (ring_waiting.exists(tag)) begin
    bench_fail($sformatf("no answer to %s tag %02h within 40 ring cycles of the core reset", what, tag));
  end else begin
    if (ring_answer_kind[tag] != KIND_ERROR || ring_answer_address[tag] != address || ring_answer_data[tag] != 0) begin
      bench_fail($sformatf("%s tag %02h answered with kind %0d address %04h data %08h, expected an error response", what, tag,
                           ring_answer_kind[tag], ring_answer_address[tag], ring_answer_data[tag]));
    end else note($sformatf("error response to tag %02h %0d ring cycles after the fall", tag, waited));

    // Catch any second answer from here on
    ring_waiting[tag] = 1;
    ring_answer_kind.delete(tag);
  end

  // Release the core and check register access
  @(posedge clk_core);
  #(period_ns * 0.3);
  rst_core_n = 1;
  @(posedge clk_core);
  core_quiet = 0;
  waited = 0;
  while (core_episode && waited < 200) begin
    @(posedge clk_core);
    waited++;
  end
  cycles(100);
  reg_read(REG_ID, value);
  if (value != 32'h54574101) bench_fail($sformatf("ID reads %08h after the core reset", value));
  reg_read(REG_CONTROL, value);
  if (value != 32'h1) bench_fail($sformatf("CONTROL reads %08h after the core reset", value));
  if (!ring_waiting.exists(tag)) begin
    bench_fail($sformatf("second answer to tag %02h, kind %0d", tag, ring_answer_kind[tag]));
  end
  ring_waiting.delete(tag);
endtask

task automatic repair_ring_reset_edge();
  twa_host_exchange exchange;
  bit [31:0] value;
  repair_restart("ring reset edge");

  // Reads and writes, fall early and late after edge E and after E+1
  for (int write = 0; write < 2; write++) begin
    for (int fall_edge = 0; fall_edge < 2; fall_edge++) begin
      ring_edge_case(write ? KIND_WRITE : KIND_READ, fall_edge, 2.0);
      ring_edge_case(write ? KIND_WRITE : KIND_READ, fall_edge, 7.0);
    end
  end

  // Check traffic and registers after the last reset
  note("proxied write and register access after the core resets");
  add_login(DISK, HOST_A, 0, 1, 0, 512);
  exchange = host.command(0, HOST_A, DISK, 16'h0710, 16'h0, 1, 0, 4096, 2048);
  wait_exchange(exchange, 5000);
  expect_status(exchange, STATUS_GOOD, "write after the core resets");
  check_counter(COUNT_PROXIED, 1, "proxied writes");
  reg_write(REG_CONTROL, 32'h0);
  reg_read(REG_CONTROL, value);
  if (value != 32'h0) bench_fail($sformatf("CONTROL reads %08h after writing 0", value));
  reg_write(REG_CONTROL, 32'h1);
  drain(2000);
endtask
