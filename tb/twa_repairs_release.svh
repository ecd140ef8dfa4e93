// Release and report scenarios

// Remote side of a host write
function automatic twa_remote_exchange release_remote_side(twa_host_exchange exchange);
  foreach (remote.exchanges[name]) if (remote.exchanges[name].tag == exchange.tag) return remote.exchanges[name];
  return null;
endfunction

// Wait for writes to end, failing at the limit or when every port stops
// Any frame ending on any port counts as progress, so a stop is reported
// after stall cycles instead of at the limit.
task automatic release_wait(input twa_host_exchange writes[$], input int limit, input int stall, input string what,
                            output bit stopped);
  longint moved;
  longint seen;
  int waited;
  int quiet;
  int open;
  waited = 0;
  quiet = 0;
  seen = -1;
  stopped = 0;
  forever begin
    open = 0;
    foreach (writes[index]) if (!writes[index].done) open++;
    if (open == 0) return;
    moved = east_frames + west_frames + wan_tx_frames + fc_tx_frames;
    if (moved == seen) quiet += 20;
    else quiet = 0;
    seen = moved;
    if (quiet >= stall || waited >= limit) break;
    cycles(20);
    waited += 20;
  end

  stopped = quiet >= stall;
  release_report(writes, what, stopped ? quiet : 0, waited);
endtask

// Name the writes that did not end
task automatic release_report(input twa_host_exchange writes[$], input string what, input int quiet, input int waited);
  longint crossed;
  twa_frame probe;
  bit [31:0] payload[$];
  if (quiet > 0) begin
    bench_fail($sformatf("%s: no frame on any port for %0d cycles, %0d writes open: fc_rx valid %0d ready %0d, wan_rx valid %0d ready %0d, wan_tx_valid %0d, fc_tx_valid %0d",
                         what, quiet, writes.size(), fc_rx_valid, fc_rx_ready, wan_rx_valid, wan_rx_ready, wan_tx_valid, fc_tx_valid));
  end else bench_fail($sformatf("%s: writes open after %0d cycles", what, waited));
  foreach (writes[index]) begin
    twa_remote_exchange far;
    if (writes[index].done) continue;
    far = release_remote_side(writes[index]);
    if (far == null) note($sformatf("open: OX_ID %04h, host sent %0d of %0d bytes, unknown at the remote", writes[index].ox_id,
                                    writes[index].sent, writes[index].data_length));
    else note($sformatf("open: OX_ID %04h, host sent %0d of %0d bytes, remote has %0d and asked up to %0d", writes[index].ox_id,
                        writes[index].sent, writes[index].data_length, far.received, far.burst_end));
  end

  // Tell a stopped block from held frames with one pass-through frame
  for (int word = 0; word < 16; word++) payload.push_back(32'(word));
  probe = build_frame(0, RCTL_DATA, FAR_E, HOST_E, TYPE_FCP, 24'h000008, 8'h1C, 16'h0, 16'h1C00, 16'hFFFF, 32'h0, payload);
  crossed = wan_tx_frames;
  host.send_queue.push_back(probe);
  cycles(600);
  if (wan_tx_frames > crossed) note("a pass-through frame still crosses, so the block runs and holds only these writes");
  else note("a pass-through frame does not cross, so the block has stopped");
endtask

// Leave no exchange open and no expected frame behind
task automatic release_settle(input string what);
  drain(3000);
  if (model.outstanding() > 0) begin
    note($sformatf("%s: %0d expected frames never appeared", what, model.outstanding()));
    model.report_pending();
  end
  if (host.open_count() > 0 || remote.open_count() > 0) begin
    bench_fail($sformatf("%s: %0d host and %0d remote exchanges still open", what, host.open_count(), remote.open_count()));
  end
  wan_tx_ready_percent = 100;
  remote.next_burst_delay = 20;
endtask

// Eight proxied writes at a time from one host to one target
// The target asks in bursts of one or two frames. A write ends when the
// remote status reaches the host, so the loop also stops when no frame has
// moved on any port for 2,000 cycles.
task automatic release_pool(input int frame_words, input int total, input string what);
  twa_host_exchange slots[8];
  twa_host_exchange writes[$];
  int started;
  int waited;
  int quiet;
  longint moved;
  longint seen;
  started = 0;
  waited = 0;
  quiet = 0;
  seen = -1;
  while (waited < 60000 && quiet < 2000) begin
    int open;
    open = 0;
    for (int slot = 0; slot < 8; slot++) begin
      if (slots[slot] != null && slots[slot].done) begin
        expect_status(slots[slot], STATUS_GOOD, what);
        slots[slot] = null;
      end
      if (slots[slot] == null && started < total) begin
        int frames;
        twa_remote_plan plan;
        frames = 4 + (started * 5 + slot * 3) % 13;
        slots[slot] = host.command(1, HOST_C, DISK, 16'(16'h0800 + started), 16'h0, 1, 0, frames * frame_words * 4,
                                   frame_words * 4);
        plan = remote.plan_for(slots[slot].tag);
        plan.latency = 100;
        plan.status_latency = 100;
        plan.burst_sizes = '{frame_words * 4, frame_words * 8, frame_words * 4 * (1 + started % 2)};
        started++;
      end
      if (slots[slot] != null) open++;
    end
    if (open == 0) break;

    // Track movement on the four ports
    moved = east_frames + west_frames + wan_tx_frames + fc_tx_frames;
    if (moved == seen) quiet += 20;
    else quiet = 0;
    seen = moved;
    cycles(20);
    waited += 20;
  end
  note($sformatf("%s: %0d of %0d writes started in %0d cycles", what, started, total, waited));
  writes.delete();
  foreach (slots[slot]) if (slots[slot] != null && !slots[slot].done) writes.push_back(slots[slot]);
  if (writes.size() > 0) release_report(writes, what, quiet >= 2000 ? quiet : 0, waited);
endtask

// Burst that arrives before the report of the release in flight
// The remote sends each transfer-ready as soon as the last frame of the
// burst before it arrives, so that it meets the report of the release that
// sent that frame. The first write has all its data parked, and its bursts
// end at 800, 1,600, 2,000, 2,400, 2,800 and 3,600 bytes, and so on.
// Eight writes at a time then load the engine, so that the report waits
// behind other events.
task automatic repair_release_in_flight();
  int delays[2] = '{800, 60};
  twa_host_exchange writes[$];
  twa_host_exchange exchange;
  bit stopped;
  repair_restart("release in flight");
  add_login(DISK_MID, HOST_A, 0, 1, 0, 100);
  add_login(DISK, HOST_C, 1, 1, 0, 128);
  wan_tx_ready_percent = 70;
  remote.next_burst_delay = 0;

  // Run one write with its data parked ahead of the bursts
  foreach (delays[round]) begin
    note($sformatf("6,400-byte write in 400-byte frames, remote bursts of one or two frames after %0d cycles", delays[round]));
    exchange = host.command(0, HOST_A, DISK_MID, 16'(16'h0700 + round), 16'h0, 1, 0, 6400, 400);
    remote.plan_for(exchange.tag).latency = delays[round];
    remote.plan_for(exchange.tag).status_latency = 50;
    remote.plan_for(exchange.tag).burst_sizes = '{800, 800, 400, 400, 400, 800, 400, 800, 400, 800, 400};
    writes.delete();
    writes.push_back(exchange);
    release_wait(writes, 8000, 2000, "release in flight", stopped);
    if (!exchange.done) break;
    expect_status(exchange, STATUS_GOOD, "write in short remote bursts");
    note($sformatf("write ended %0d cycles after its command", exchange.finished - exchange.issued));
  end

  // Load the engine with eight writes at a time
  if (exchange.done) begin
    note("48 writes of 4 to 16 frames of 512 bytes, eight at a time");
    release_pool(128, 48, "release in flight");
  end
  release_settle("release in flight");
endtask



// Release report against a full command queue
task automatic repair_report_deadlock();
  repair_restart("report deadlock");
  add_login(DISK, HOST_C, 1, 1, 0, 64);
  wan_tx_ready_percent = 70;
  remote.next_burst_delay = 0;
  note("32 writes of 4 to 16 frames of 256 bytes, eight at a time, remote bursts of one or two frames");
  release_pool(64, 32, "report deadlock");
  release_settle("report deadlock");
endtask
