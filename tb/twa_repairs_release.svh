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

// Remote bursts asked by hand for one write
// The remote side of the write is driven here, so that it can ask for a
// burst while the last frame of the burst before is still inside the block.
twa_remote_exchange directed_far;
twa_frame directed_asked[$];
int directed_start[$];
int directed_end[$];
int directed_count[$];
int directed_received;
int directed_sent;
int directed_next;
longint directed_left[int];

// Ask for one remote burst
function automatic twa_frame directed_ask(int offset, int length);
  twa_frame frame;
  frame = build_xfer_rdy(directed_far.port, directed_far.host_id, directed_far.remote_id, directed_far.ox_id,
                         directed_far.rx_id, offset, length);
  remote.urgent_queue.push_back(frame);
  directed_asked.push_back(frame);
  directed_start.push_back(offset);
  directed_end.push_back(offset + length);
  directed_count.push_back(0);
  directed_far.burst_end = offset + length;
  return frame;
endfunction

// Check the write's frames that reached the remote
// Each frame must carry the sequence of the burst that its offset starts in.
// With directed_next set, the remote asks for the next burst of that many
// bytes as soon as the last frame of the open burst arrives.
function automatic void directed_poll(string what);
  while (remote.kept.size() > 0) begin
    twa_frame frame;
    int offset;
    int length;
    int burst;
    bit last;
    frame = remote.kept.pop_front();
    if (!frame.is_fcp(RCTL_DATA) || frame.ox_id() != directed_far.ox_id || frame.s_id() != directed_far.host_id) continue;
    offset = int'(frame.param());
    length = frame.payload_words() * 4;
    directed_left[offset] = frame.stamp;
    if (offset != directed_received) bench_fail($sformatf("%s: data at %0d on wan_tx, expected %0d", what, offset, directed_received));
    burst = -1;
    foreach (directed_start[index]) if (offset >= directed_start[index] && offset < directed_end[index]) burst = index;
    if (burst < 0) begin
      bench_fail($sformatf("%s: data at %0d outside every remote burst", what, offset));
      continue;
    end
    last = offset + length >= directed_end[burst];
    if (offset >= 2400) begin
      note($sformatf("%s: data at %0d left on wan_tx, SEQ_ID %02h SEQ_CNT %0d End_Sequence %0d Sequence Initiative %0d",
                     what, offset, frame.seq_id(), frame.seq_cnt(), frame.f_ctl()[19], frame.f_ctl()[16]));
    end
    if (frame.seq_id() != burst_seq_id(directed_end[burst]) || frame.seq_cnt() != 16'(directed_count[burst])
        || frame.f_ctl()[19] != last || frame.f_ctl()[16] != last) begin
      bench_fail($sformatf("%s: data at %0d has SEQ_ID %02h SEQ_CNT %0d End_Sequence %0d Sequence Initiative %0d, expected %02h %0d %0d %0d for the burst %0d to %0d",
                           what, offset, frame.seq_id(), frame.seq_cnt(), frame.f_ctl()[19], frame.f_ctl()[16],
                           burst_seq_id(directed_end[burst]), directed_count[burst], last, last, directed_start[burst],
                           directed_end[burst]));
    end
    if (frame.rx_id() != directed_far.rx_id) bench_fail($sformatf("%s: data at %0d with RX_ID %04h, expected %04h", what, offset, frame.rx_id(), directed_far.rx_id));
    if (offset + length > directed_end[burst]) bench_fail($sformatf("%s: data at %0d runs beyond the burst end %0d", what, offset, directed_end[burst]));
    directed_count[burst]++;
    directed_received = offset + length;
    directed_far.received = directed_received;

    // Answer like a target
    if (directed_received >= directed_far.data_length) remote.send_status(directed_far, 50);
    else if (directed_next > 0 && last && burst == directed_end.size() - 1) begin
      void'(directed_ask(directed_received, directed_far.data_length - directed_received < directed_next
                                            ? directed_far.data_length - directed_received : directed_next));
    end
  end
endfunction

// Wait for the remote to hold the write's data up to an offset
task automatic directed_wait(input int offset, input int limit, input string what, output bit reached);
  int waited;
  waited = 0;
  directed_poll(what);
  while (directed_received < offset && waited < limit) begin
    cycles(10);
    waited += 10;
    directed_poll(what);
  end
  reached = directed_received >= offset;
  if (!reached) bench_fail($sformatf("%s: remote has the write's data up to %0d after %0d cycles, expected up to %0d",
                                     what, directed_received, waited, offset));
endtask

// Wait for a frame to be taken on wan_rx
task automatic directed_taken(input twa_frame frame, input string what);
  int waited;
  waited = 0;
  while (frame.stamp == 0 && waited < 400) begin
    cycles(4);
    waited += 4;
    directed_poll(what);
  end
  if (frame.stamp == 0) bench_fail($sformatf("%s: FCP_XFER_RDY at %0d not taken on wan_rx in 400 cycles", what, frame.payload(0)));
endtask

// Send the host's held frames of the write below an offset
// Frames of a chunk not yet granted wait for its local FCP_XFER_RDY. The
// task returns once fc_rx has taken them and the engine has had time to
// decide them.
task automatic directed_send(input twa_host_exchange exchange, input int below, input string what);
  int waited;
  bit moved;
  waited = 0;
  while (directed_sent < below && waited < 3000) begin
    moved = 0;
    foreach (host.held[index]) begin
      if (host.held[index].ox_id() == exchange.ox_id && int'(host.held[index].param()) == directed_sent) begin
        directed_sent += host.held[index].payload_words() * 4;
        host.send_queue.push_back(host.held[index]);
        host.held.delete(index);
        moved = 1;
        break;
      end
    end
    if (!moved) begin
      cycles(10);
      waited += 10;
    end
    directed_poll(what);
  end
  if (directed_sent < below) bench_fail($sformatf("%s: host could send only up to %0d of %0d bytes", what, directed_sent, below));
  while ((host.send_queue.size() > 0 || rx_frame != null) && waited < 3000) begin
    cycles(10);
    waited += 10;
    directed_poll(what);
  end
  cycles(60);
  directed_poll(what);
endtask

// Remote burst taken ahead of the report of the release in flight
// The write has 10 frames of 400 bytes. The remote asks for 0 to 2,000, then
// 2,000 to 2,400, and the host's frames below parked_end wait for these
// bursts. wan_tx is then stopped while the remote asks for 2,400 to 2,800,
// so the chained release that sends 2,400 cannot end its walk, and the
// remote asks for early_length bytes from 2,800 before 2,400 has left. The
// host's frames below meanwhile_end arrive while wan_tx is still stopped,
// the rest after 2,800 has left. The remote then asks for 800 bytes at a
// time as each burst ends.
task automatic directed_release(input bit [15:0] ox_id, input int parked_end, input int early_length, input int meanwhile_end,
                                input string what, output bit passed);
  twa_host_exchange exchange;
  twa_host_exchange writes[$];
  twa_frame asked;
  twa_frame early;
  longint stopped_at;
  longint started_at;
  int early_burst;
  int waited;
  bit reached;
  note($sformatf("%s: frames up to %0d held, remote asks for %0d bytes at 2,800 while the release of 2,400 waits for wan_tx",
                 what, parked_end, early_length));
  passed = 0;
  directed_asked.delete();
  directed_start.delete();
  directed_end.delete();
  directed_count.delete();
  directed_left.delete();
  directed_received = 0;
  directed_sent = 0;
  directed_next = 0;
  exchange = host.command(0, HOST_A, DISK_MID, ox_id, 16'h0, 1, 0, 4000, 400);
  writes.push_back(exchange);

  // Find the command at the remote
  waited = 0;
  directed_far = null;
  while (directed_far == null && waited < 1000) begin
    cycles(10);
    waited += 10;
    directed_far = release_remote_side(exchange);
  end
  if (directed_far == null) begin
    bench_fail($sformatf("%s: command never reached the remote", what));
    return;
  end

  // Hold the first frames, then run the bursts before 2,400
  directed_send(exchange, parked_end, what);
  void'(directed_ask(0, 2000));
  directed_wait(2000, 3000, what, reached);
  if (!reached) return;
  void'(directed_ask(2000, 400));
  directed_wait(2400, 3000, what, reached);
  if (!reached) return;

  // Stop wan_tx under the release of 2,400
  wan_tx_stop = 1;
  cycles(12);
  stopped_at = cycle;
  asked = directed_ask(2400, 400);
  directed_taken(asked, what);
  cycles(200);

  // Ask for the next burst before 2,400 has left
  early = directed_ask(2800, early_length);
  early_burst = directed_end.size() - 1;
  directed_next = 800;
  directed_taken(early, what);
  cycles(100);
  if (meanwhile_end > directed_sent) directed_send(exchange, meanwhile_end, what);
  directed_poll(what);
  if (directed_received > 2400) begin
    bench_fail($sformatf("%s: data up to %0d left with wan_tx stopped", what, directed_received));
  end
  wan_tx_stop = 0;
  started_at = cycle;
  note($sformatf("%s: wan_tx stopped at %0d, FCP_XFER_RDY at 2,400 taken on wan_rx at %0d, at 2,800 at %0d, wan_tx ready again at %0d",
                 what, stopped_at, asked.stamp, early.stamp, started_at));

  // Let the frames sent so far leave, then send the rest
  directed_wait(directed_sent < 2800 + early_length ? directed_sent : 2800 + early_length, 3000, what, reached);
  if (!reached) begin
    release_report(writes, what, 0, 3000);
    return;
  end
  if (directed_left.exists(2400)) begin
    note($sformatf("%s: 2,400 left at %0d, %0d cycles after the FCP_XFER_RDY at 2,800 was taken", what, directed_left[2400],
                   directed_left[2400] - early.stamp));
    if (directed_left[2400] <= early.stamp) bench_fail($sformatf("%s: 2,400 left before the FCP_XFER_RDY at 2,800 was taken", what));
  end
  directed_send(exchange, 4000, what);
  waited = 0;
  while (!exchange.done && waited < 3000) begin
    cycles(10);
    waited += 10;
    directed_poll(what);
  end
  if (!exchange.done) begin
    release_report(writes, what, 0, waited);
    return;
  end
  expect_status(exchange, STATUS_GOOD, what);
  if (directed_count[early_burst] != early_length / 400) begin
    bench_fail($sformatf("%s: burst at 2,800 of %0d bytes got %0d frames", what, early_length, directed_count[early_burst]));
  end
  passed = exchange.status == STATUS_GOOD;
endtask

// Run the directed bursts in their variants
// Frames left behind by the walk are sent again into the new burst, whole
// or in part, and frames parked meanwhile follow them or go alone.
task automatic release_directed(output bit passed);
  host.hold_data = 1;
  remote.passive = 1;
  remote.keep_frames = 1;
  wan_tx_ready_percent = 100;
  directed_release(16'h0720, 3200, 800, 0, "left behind, next frame after the report", passed);
  if (passed) directed_release(16'h0721, 3200, 800, 3600, "left behind, next frame parked meanwhile", passed);
  if (passed) directed_release(16'h0722, 2800, 800, 3600, "none left behind, frames parked meanwhile", passed);
  if (passed) directed_release(16'h0723, 3600, 400, 0, "burst covers one of two frames left behind", passed);
  if (passed) directed_release(16'h0724, 4000, 800, 0, "all data held, burst covers two of three left behind", passed);
  wan_tx_stop = 0;
  host.hold_data = 0;
  host.release_held();
  remote.passive = 0;
  remote.keep_frames = 0;
  remote.kept.delete();
  drain(2000);
endtask

// Burst that arrives before the report of the release in flight
// The directed bursts come first. The remote then sends each transfer-ready
// as soon as the last frame of the burst before it arrives. The first write
// has all its data parked, and its bursts
// end at 800, 1,600, 2,000, 2,400, 2,800 and 3,600 bytes, and so on.
// Eight writes at a time then load the engine, so that the report waits
// behind other events.
task automatic repair_release_in_flight();
  int delays[2] = '{800, 60};
  twa_host_exchange writes[$];
  twa_host_exchange exchange;
  bit stopped;
  bit passed;
  repair_restart("release in flight");
  add_login(DISK_MID, HOST_A, 0, 1, 0, 100);
  add_login(DISK, HOST_C, 1, 1, 0, 128);
  release_directed(passed);
  wan_tx_ready_percent = 70;
  remote.next_burst_delay = 0;

  // Run one write with its data parked ahead of the bursts
  foreach (delays[round]) begin
    if (!passed) break;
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
  if (exchange != null && exchange.done) begin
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
