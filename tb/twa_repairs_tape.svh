// Tape and login scenarios

// Find the remote side of a held command
function automatic twa_remote_exchange remote_held(int tag);
  foreach (remote.held[index]) if (remote.held[index].tag == tag) return remote.held[index];
  return null;
endfunction

// Tape write whose remote FCP_XFER_RDY arrives with a bad CRC after its early GOOD
task automatic lost_ready_write(input bit [15:0] ox_id, input bit [15:0] lun, output twa_host_exchange write_exchange,
                                output twa_remote_exchange remote_side);
  write_exchange = host.command(0, HOST_B, TAPE_SMALL, ox_id, lun, 1, 0, 3072, 512, 8'h0A);
  remote.plan_for(write_exchange.tag).hold = 1;
  remote.plan_for(write_exchange.tag).latency = 20;
  remote.plan_for(write_exchange.tag).bad_crc_transfer = 1;
  remote.plan_for(write_exchange.tag).bad_crc_final = 1;
  wait_exchange(write_exchange, 2000);
  expect_status(write_exchange, STATUS_GOOD, "early status of a write whose remote holds its FCP_XFER_RDY");
  remote_side = remote_held(write_exchange.tag);
  if (remote_side == null) bench_fail($sformatf("command of write %04h never reached the remote", ox_id));
endtask

// Release the bad remote frame and wait until wan_rx has taken it
task automatic send_lost_ready(input twa_host_exchange write_exchange, input bit [15:0] lun, input string frame_name = "FCP_XFER_RDY");
  int waited;
  longint frames_before;
  frames_before = west_frames;
  remote.release_tag(write_exchange.tag);
  waited = 0;
  while (west_frames == frames_before && waited < 1000) begin
    cycles(10);
    waited += 10;
  end
  if (west_frames == frames_before) bench_fail($sformatf("the %s with a bad CRC never left the remote", frame_name));
  else note($sformatf("%s with a bad CRC for write %04h taken on wan_rx", frame_name, write_exchange.ox_id));
  cycles(200);
endtask

// Check that the remote exchange of a lost write got nothing, then let the remote_side give up on it
function automatic void remote_gives_up(twa_remote_exchange remote_side, string what);
  string name;
  if (remote_side == null) return;
  name = remote.key(remote_side.host_id, remote_side.remote_id, remote_side.ox_id);
  if (!remote.exchanges.exists(name)) bench_fail($sformatf("%s: the remote exchange got an ABTS", what));
  else if (remote_side.received != 0) bench_fail($sformatf("%s: %0d bytes reached the remote", what, remote_side.received));
  else note($sformatf("%s: the remote exchange got no frame after its FCP_XFER_RDY", what));
  remote.exchanges.delete(name);
endfunction

// Wait for the local FCP_XFER_RDY of a write
task automatic wait_local_ready(input twa_host_exchange write_exchange, input int limit);
  int waited;
  waited = 0;
  while (write_exchange.granted == 0 && waited < limit) begin
    @(posedge clk_core);
    waited++;
  end
  if (write_exchange.granted == 0) bench_fail($sformatf("no local FCP_XFER_RDY for write %04h in %0d cycles", write_exchange.ox_id, limit));
endtask

// Start a tape write whose host holds its data back and whose command the remote holds
task automatic open_lost_write(input bit [15:0] ox_id, input bit [15:0] lun, output twa_host_exchange write_exchange,
                               output twa_frame held_data[$]);
  int waited;
  host.hold_data = 1;
  write_exchange = host.command(0, HOST_B, TAPE_SMALL, ox_id, lun, 1, 0, 3072, 512, 8'h0A);
  remote.plan_for(write_exchange.tag).hold = 1;
  remote.plan_for(write_exchange.tag).latency = 20;
  remote.plan_for(write_exchange.tag).status_latency = 40;
  wait_local_ready(write_exchange, 300);
  held_data = host.held;
  host.held.delete();
  host.hold_data = 0;
  waited = 0;
  while (remote_held(write_exchange.tag) == null && waited < 300) begin
    @(posedge clk_core);
    waited++;
  end
  if (remote_held(write_exchange.tag) == null) bench_fail($sformatf("command of write %04h never reached the remote", ox_id));

  // Send part of the first burst
  repeat (2) if (held_data.size() > 0) host.send_queue.push_back(held_data.pop_front());
  waited = 0;
  while ((host.send_queue.size() > 0 || rx_frame != null) && waited < 300) begin
    @(posedge clk_core);
    waited++;
  end
  note($sformatf("write %04h: 2 of 6 data frames sent, host side open", ox_id));
endtask

// Send the rest of a write's data and check that no status reaches its host
task automatic finish_lost_write(input twa_host_exchange write_exchange, input twa_frame held_data[$]);
  int waited;
  foreach (held_data[index]) host.send_queue.push_back(held_data[index]);
  waited = 0;
  while ((write_exchange.sent < write_exchange.data_length || host.send_queue.size() > 0 || rx_frame != null) && waited < 1000) begin
    @(posedge clk_core);
    waited++;
  end
  if (write_exchange.sent < write_exchange.data_length) begin
    bench_fail($sformatf("write %04h granted %0d of %0d bytes", write_exchange.ox_id, write_exchange.sent, write_exchange.data_length));
  end else note($sformatf("write %04h: all %0d bytes taken on fc_rx", write_exchange.ox_id, write_exchange.data_length));
  cycles(1000);
  if (write_exchange.statuses != 0) begin
    bench_fail($sformatf("write %04h got status %02h although its remote frame was lost", write_exchange.ox_id, write_exchange.status));
  end else note($sformatf("write %04h: no status for 1000 cycles after its last data frame", write_exchange.ox_id));
endtask

// Abort the stuck write and check that the next write of its stream goes on
task automatic abort_lost_write(input twa_host_exchange write_exchange, input twa_remote_exchange remote_side,
                                input bit [15:0] next_ox_id, input bit [7:0] reply, input string what);
  twa_host_exchange next;
  int statuses_before;
  int aborts_before;
  bit reached;
  bit [31:0] value;

  // Start the next write, held in the window behind the stuck one
  next = host.command(0, HOST_B, TAPE_SMALL, next_ox_id, write_exchange.lun, 1, 0, 3072, 512, 8'h0A);
  remote.plan_for(next.tag).latency = 20;
  remote.plan_for(next.tag).status_latency = 20;
  wait_exchange(next, 2000);
  expect_status(next, STATUS_GOOD, $sformatf("early status of the write behind %s", what));
  if (remote.commands_seen.exists(next.tag)) bench_fail($sformatf("the write behind %s reached the remote before it", what));

  // Abort the stuck write
  statuses_before = remote.statuses;
  aborts_before = remote.closed_aborts;
  host.abort(write_exchange);
  wait_exchange(write_exchange, 1000);
  if (write_exchange.done && write_exchange.basic_reply != reply) begin
    bench_fail($sformatf("ABTS of %s answered with R_CTL %02h, expected %02h", what, write_exchange.basic_reply, reply));
  end
  reached = reply == RCTL_BA_ACC ? remote_open(write_exchange.tag) == null : remote.closed_aborts != aborts_before;
  if (!reached) bench_fail($sformatf("ABTS of %s never reached the remote", what));
  if (remote_side != null && remote_side.ox_id == write_exchange.ox_id) bench_fail($sformatf("%s used the host OX_ID toward the remote", what));
  if (remote_side != null && remote_side.received != 0) bench_fail($sformatf("%s: %0d bytes reached the remote", what, remote_side.received));
  if (reached && write_exchange.done && write_exchange.basic_reply == reply) note($sformatf("ABTS of %s forwarded, remote answer %02h reached the host", what, reply));

  // Check that the next write reaches the remote
  drain(3000);
  if (!remote.commands_seen.exists(next.tag)) bench_fail($sformatf("the write behind %s never reached the remote", what));
  else if (remote.statuses != statuses_before + 1) bench_fail($sformatf("the remote never sent the status of the write behind %s", what));
  else note($sformatf("the write behind %s reached the remote, which sent its status", what));
  reg_read(REG_STREAMS, value);
  if (value != 0) bench_fail($sformatf("STREAMS reads %0d after %s ended, expected 0", value, what));
  if (model.outstanding() > 0) begin
    bench_fail($sformatf("%0d expected frames missing after %s", model.outstanding(), what));
    model.report_pending();
  end
endtask

// Bad CRC on the FCP_XFER_RDY of a write with early status
task automatic repair_tape_ready_crc();
  twa_host_exchange first;
  twa_host_exchange next;
  twa_host_exchange later;
  twa_remote_exchange remote_side;
  twa_frame held_data[$];
  bit [31:0] value;
  repair_restart("tape ready crc");
  add_login(TAPE_SMALL, HOST_B, 0, 1, 1, 128);

  // Lose the transfer-ready of the oldest write
  note("tape write of 6 frames, early GOOD, then its remote FCP_XFER_RDY with a bad CRC");
  lost_ready_write(16'h0140, 16'h0, first, remote_side);
  send_lost_ready(first, 16'h0);
  reg_read(REG_STREAMS, value);
  note($sformatf("STREAMS reads %0d after the bad FCP_XFER_RDY", value));

  // Start the next write and abort the first
  note("next write on the stream, then an ABTS for the first write");
  next = host.command(0, HOST_B, TAPE_SMALL, 16'h0141, 16'h0, 1, 0, 3072, 512, 8'h0A);
  host.abort(first);
  wait_exchange(next, 1000);
  expect_status(next, STATUS_CHECK, "next write after the lost FCP_XFER_RDY");
  if (next.done && next.status == STATUS_CHECK && next.sense_key != 4'h4) bench_fail($sformatf("deferred sense key %0h, expected 4", next.sense_key));
  else if (next.done && next.status == STATUS_CHECK) note("next write got the deferred CHECK CONDITION, sense key 4");
  wait_exchange(first, 1000);
  if (first.done && first.basic_reply != RCTL_BA_RJT) bench_fail("ABTS of the write with early status did not get BA_RJT");

  // Check that the stream is back to normal
  later = host.command(0, HOST_B, TAPE_SMALL, 16'h0142, 16'h0, 1, 0, 3072, 512, 8'h0A);
  wait_exchange(later, 3000);
  expect_status(later, STATUS_GOOD, "third write on the stream");
  drain(2000);
  if (remote.commands_seen.exists(next.tag)) bench_fail("the write answered with the deferred error reached the remote");
  if (!remote.commands_seen.exists(later.tag)) bench_fail("the third write never reached the remote");
  remote_gives_up(remote_side, "first write");
  reg_read(REG_STREAMS, value);
  if (value != 0) bench_fail($sformatf("STREAMS reads %0d after the stream ended, expected 0", value));

  // Abort a younger write that waits for its data
  note("second write waiting for its data when the first write's FCP_XFER_RDY arrives with a bad CRC");
  lost_ready_write(16'h0150, 16'h1, first, remote_side);
  host.hold_data = 1;
  next = host.command(0, HOST_B, TAPE_SMALL, 16'h0151, 16'h1, 1, 0, 3072, 512, 8'h0A);
  wait_local_ready(next, 300);
  host.held.delete();
  host.hold_data = 0;
  send_lost_ready(first, 16'h1);
  wait_exchange(next, 1000);
  expect_status(next, STATUS_CHECK, "write aborted behind the lost FCP_XFER_RDY");
  if (next.done && next.status == STATUS_CHECK && next.sense_key != 4'h4) bench_fail($sformatf("deferred sense key %0h, expected 4", next.sense_key));
  else if (next.done && next.status == STATUS_CHECK) note("aborted write got the deferred CHECK CONDITION, sense key 4");
  later = host.command(0, HOST_B, TAPE_SMALL, 16'h0152, 16'h1, 1, 0, 3072, 512, 8'h0A);
  wait_exchange(later, 3000);
  expect_status(later, STATUS_GOOD, "write after the aborted one");
  drain(2000);
  if (remote.commands_seen.exists(next.tag)) bench_fail("the aborted write reached the remote");
  remote_gives_up(remote_side, "first write of LUN 1");

  // Lose the transfer-ready of a write whose host side is open
  note("tape write with its host side open when its remote FCP_XFER_RDY arrives with a bad CRC");
  open_lost_write(16'h0170, 16'h2, first, held_data);
  remote.plan_for(first.tag).bad_crc_transfer = 1;
  remote.plan_for(first.tag).bad_crc_final = 1;
  remote_side = remote_held(first.tag);
  send_lost_ready(first, 16'h2);
  finish_lost_write(first, held_data);
  abort_lost_write(first, remote_side, 16'h0171, RCTL_BA_ACC, "the write that lost its FCP_XFER_RDY");

  // Lose the status of a write whose host side is open
  note("tape write with its host side open when its remote FCP_RSP arrives with a bad CRC");
  open_lost_write(16'h0180, 16'h3, first, held_data);
  remote.plan_for(first.tag).no_transfer = 1;
  remote.plan_for(first.tag).status = STATUS_CHECK;
  remote.plan_for(first.tag).sense_key = 4'h7;
  remote.plan_for(first.tag).bad_crc_status = 1;
  remote.plan_for(first.tag).bad_crc_final = 1;
  remote.reject_closed_abts = 1;
  remote_side = remote_held(first.tag);
  send_lost_ready(first, 16'h3, "FCP_RSP");
  finish_lost_write(first, held_data);
  abort_lost_write(first, remote_side, 16'h0181, RCTL_BA_RJT, "the write that lost its FCP_RSP");
  remote.reject_closed_abts = 0;

  // Counters
  reg_read(REG_STREAMS, value);
  if (value != 0) bench_fail($sformatf("STREAMS reads %0d at the end, expected 0", value));
  else note("STREAMS reads 0");
  check_counter(COUNT_DEFERRED, model.counts[COUNT_DEFERRED], "deferred errors");
  check_counter(COUNT_BUSY, model.counts[COUNT_BUSY], "BUSY sent");
endtask



// Remote side of an open exchange
function automatic twa_remote_exchange remote_open(int tag);
  foreach (remote.exchanges[name]) if (remote.exchanges[name].tag == tag) return remote.exchanges[name];
  return null;
endfunction

// Frames of a list that fc_rx has taken
function automatic int frames_taken(twa_frame frames[$]);
  int count;
  count = 0;
  foreach (frames[index]) if (frames[index].stamp != 0) count++;
  return count;
endfunction

// Way out of a held-frame stop
task automatic repair_hold_exit();
  twa_host_exchange first;
  twa_host_exchange second;
  twa_host_exchange later;
  twa_remote_exchange remote_side;
  twa_frame first_data[$];
  twa_frame second_data[$];
  twa_frame abort;
  bit [31:0] value;
  int stalled;
  int waited;
  repair_restart("hold exit");
  add_login(TAPE_MID, HOST_B, 0, 1, 1, 64);

  // Hold back the data of the oldest write A
  note("tape write A of 4 frames, its host holding the data back");
  host.hold_data = 1;
  first = host.command(0, HOST_B, TAPE_MID, 16'h0160, 16'h0, 1, 0, 1024, 256, 8'h0A);
  remote.plan_for(first.tag).latency = 20;
  wait_local_ready(first, 300);
  first_data = host.held;
  host.held.delete();
  host.hold_data = 0;
  waited = 0;
  while ((remote_open(first.tag) == null || remote.timed.size() > 0 || remote.urgent_queue.size() > 0 || wrx_frame != null)
         && waited < 1000) begin
    cycles(10);
    waited += 10;
  end
  remote_side = remote_open(first.tag);
  if (remote_side == null) begin
    bench_fail("command of A never reached the remote");
    return;
  end
  cycles(100);

  // Send B's data in one-word frames
  note("tape write B behind A, its host sending one-word frames");
  second = host.command(0, HOST_B, TAPE_MID, 16'h0161, 16'h0, 1, 0, 2048, 4, 8'h0A);
  wait_local_ready(second, 300);
  foreach (host.send_queue[index]) if (host.send_queue[index].ox_id() == second.ox_id) second_data.push_back(host.send_queue[index]);
  if (rx_frame != null && rx_frame.ox_id() == second.ox_id) second_data.push_front(rx_frame);
  note($sformatf("B granted %0d bytes, %0d one-word frames offered", second.first_burst, second_data.size()));

  // Watch for a stop of fc_rx
  stalled = 0;
  waited = 0;
  while (frames_taken(second_data) < second_data.size() && stalled < 200 && waited < 4000) begin
    @(posedge clk_core);
    waited++;
    if (fc_rx_valid && !fc_rx_ready) stalled++;
    else stalled = 0;
  end
  if (stalled >= 200) bench_fail($sformatf("fc_rx_ready low for %0d cycles after %0d frames of B", stalled, frames_taken(second_data)));
  else if (frames_taken(second_data) < second_data.size()) bench_fail($sformatf("fc_rx took %0d of B's %0d frames in %0d cycles",
                                                                               frames_taken(second_data), second_data.size(), waited));
  else note($sformatf("fc_rx took all %0d frames of B, east traffic never stopped", second_data.size()));

  // Send A's data and an ABTS for B instead of B's remaining frames
  for (int index = host.send_queue.size() - 1; index >= 0; index--) begin
    if (host.send_queue[index].ox_id() == second.ox_id) host.send_queue.delete(index);
  end
  foreach (first_data[index]) host.send_queue.push_back(first_data[index]);
  host.abort(second);
  abort = host.send_queue[$];
  note("host sends A's data and an ABTS for B");
  waited = 0;
  while (abort.stamp == 0 && waited < 2000) begin
    cycles(10);
    waited += 10;
  end
  if (abort.stamp == 0) begin
    bench_fail($sformatf("fc_rx took %0d of A's %0d data frames and not the ABTS for B in %0d cycles", frames_taken(first_data),
                         first_data.size(), waited));
    return;
  end
  note($sformatf("fc_rx took A's data and the ABTS for B within %0d cycles", waited));

  // Check the ends of A and B
  wait_exchange(second, 1000);
  if (second.done && second.basic_reply != RCTL_BA_ACC) bench_fail($sformatf("ABTS for B answered with R_CTL %02h, expected a local BA_ACC", second.basic_reply));
  wait_exchange(first, 1000);
  expect_status(first, STATUS_GOOD, "early status of A");
  waited = 0;
  while (remote_open(first.tag) != null && waited < 2000) begin
    cycles(10);
    waited += 10;
  end
  if (remote_side.received != first.data_length) bench_fail($sformatf("%0d of A's %0d bytes reached the remote", remote_side.received, first.data_length));
  else if (remote_open(first.tag) != null) bench_fail("the remote never sent A's status");
  else note("A's data reached the remote, which sent its status");

  // Check that the stream goes on
  later = host.command(0, HOST_B, TAPE_MID, 16'h0162, 16'h0, 1, 0, 1024, 256, 8'h0A);
  wait_exchange(later, 2000);
  expect_status(later, STATUS_GOOD, "write after the held-frame limit");
  drain(2000);
  if (remote.commands_seen.exists(second.tag)) bench_fail("B reached the remote after its ABTS");
  reg_read(REG_STREAMS, value);
  if (value != 0) bench_fail($sformatf("STREAMS reads %0d at the end, expected 0", value));
  check_counter(COUNT_OUT_OF_ORDER, model.counts[COUNT_OUT_OF_ORDER], "out-of-order data");
  check_counter(COUNT_BUSY, model.counts[COUNT_BUSY], "BUSY sent");
  check_counter(COUNT_DEFERRED, model.counts[COUNT_DEFERRED], "deferred errors");
  check_counter(COUNT_EAST_CRC, model.counts[COUNT_EAST_CRC], "east CRC errors");
  check_counter(COUNT_DUPLICATE, model.counts[COUNT_DUPLICATE], "duplicate commands");
endtask

// Wait until the remote has asked for a write's data
task automatic wait_remote_burst(input twa_host_exchange write_exchange, output twa_remote_exchange remote_side);
  int waited;
  waited = 0;
  while ((remote_open(write_exchange.tag) == null || remote.timed.size() > 0 || remote.urgent_queue.size() > 0 || wrx_frame != null)
         && waited < 1000) begin
    cycles(10);
    waited += 10;
  end
  remote_side = remote_open(write_exchange.tag);
  if (remote_side == null) bench_fail($sformatf("command of write %04h never reached the remote", write_exchange.ox_id));
endtask

// Wait until fc_rx has taken a list of frames, giving up when it stops
task automatic take_frames(input twa_frame frames[$], input int limit, input string what, output bit taken);
  int stalled;
  int waited;
  stalled = 0;
  waited = 0;
  while (frames_taken(frames) < frames.size() && stalled < 1000 && waited < limit) begin
    @(posedge clk_core);
    waited++;
    if (fc_rx_valid && !fc_rx_ready) stalled++;
    else stalled = 0;
  end
  taken = frames_taken(frames) == frames.size();
  if (taken) note($sformatf("fc_rx took all %0d %s in %0d cycles", frames.size(), what, waited));
  else if (stalled >= 1000) bench_fail($sformatf("fc_rx_ready low for %0d cycles after %0d of %0d %s", stalled, frames_taken(frames),
                                                 frames.size(), what));
  else bench_fail($sformatf("fc_rx took %0d of %0d %s in %0d cycles", frames_taken(frames), frames.size(), what, waited));
endtask

// Take a host's held frames of one exchange
function automatic void claim_held(input twa_host_exchange write_exchange, inout twa_frame frames[$]);
  for (int index = 0; index < host.held.size(); index++) begin
    if (host.held[index].ox_id() == write_exchange.ox_id && host.held[index].port == write_exchange.port) begin
      frames.push_back(host.held[index]);
      host.held.delete(index);
      index--;
    end
  end
endfunction

// Offer frames one at a time, each decided before the next arrives
// The drop rule of held window commands reads the free rows, which frames still
// arriving would lower, so only one frame is in flight.
task automatic offer_singly(input twa_frame frames[$], input string what, output bit taken);
  int waited;
  taken = 0;
  foreach (frames[index]) begin
    host.send_queue.push_back(frames[index]);
    waited = 0;
    while (frames[index].stamp == 0 && waited < 1000) begin
      @(posedge clk_core);
      waited++;
    end
    if (frames[index].stamp == 0) begin
      bench_fail($sformatf("fc_rx took %0d of %0d %s and not the next in %0d cycles, fc_rx_ready %0d", index, frames.size(),
                           what, waited, fc_rx_ready));
      return;
    end
    cycles(40);
  end
  taken = 1;
  note($sformatf("fc_rx took all %0d %s, one at a time", frames.size(), what));
endtask

// Frames that held window commands drop when offered one at a time
// Each write starts with the same promised rows, others are promised to older
// writes, and used are the buffer rows already taken.
function automatic int frames_dropped(twa_frame frames[$], int promise, int others, int used);
  int left[string];
  int held[string];
  bit stopped[string];
  int dropped;
  dropped = 0;
  foreach (frames[index]) begin
    string name;
    int rows;
    int promised;
    name = $sformatf("%0d:%06h:%04h", frames[index].port, frames[index].s_id(), frames[index].ox_id());
    if (!left.exists(name)) begin
      left[name] = promise;
      held[name] = 0;
      stopped[name] = 0;
    end
    rows = (frames[index].beats() + 3) / 4;
    promised = others;
    foreach (left[write]) promised += left[write];

    // Keep within the own promise, else while the free rows cover every other promise and both reserves
    if (!stopped[name] && held[name] < WINDOW_HELD_FRAMES
        && (rows <= left[name] || BUFFER_ROWS - used - rows >= promised - left[name] + 2 * RESERVE_ROWS)) begin
      left[name] = left[name] > rows ? left[name] - rows : 0;
      held[name]++;
      used += rows;
    end else begin
      stopped[name] = 1;
      dropped++;
    end
  end
  return dropped;
endfunction

// Held write behind a write that waits for its host
task automatic held_round(input bit [15:0] ox_id, input int frame_bytes, input int frames_sent, output bit ended);
  twa_host_exchange first;
  twa_host_exchange second;
  twa_host_exchange later;
  twa_remote_exchange remote_side;
  twa_frame first_data[$];
  twa_frame second_data[$];
  twa_frame abort;
  bit taken;
  int dropped_before;
  int dropped;
  int waited;
  ended = 0;

  // Hold back the data of A
  note($sformatf("tape write A %04h of 2,112 bytes, its host holding the data back", ox_id));
  host.hold_data = 1;
  first = host.command(0, HOST_B, TAPE, ox_id, 16'h0, 1, 0, 2112, 2112, 8'h0A);
  remote.plan_for(first.tag).latency = 20;
  remote.plan_for(first.tag).status_latency = 400;
  wait_local_ready(first, 300);
  claim_held(first, first_data);
  wait_remote_burst(first, remote_side);
  if (remote_side == null) begin
    host.hold_data = 0;
    return;
  end

  // Grant B and keep its frames
  note($sformatf("tape write B %04h of 8,448 bytes behind A, in frames of %0d payload word%s", ox_id + 16'h1, frame_bytes / 4,
                 frame_bytes > 4 ? "s" : ""));
  second = host.command(0, HOST_B, TAPE, ox_id + 16'h1, 16'h0, 1, 0, 8448, frame_bytes, 8'h0A);
  wait_local_ready(second, 300);
  claim_held(second, second_data);
  host.hold_data = 0;
  if (second.first_burst != 8448 || second_data.size() != 8448 / frame_bytes) begin
    bench_fail($sformatf("B granted %0d bytes in %0d frames, expected 8448 bytes in %0d frames", second.first_burst, second_data.size(),
                         8448 / frame_bytes));
    return;
  end
  while (second_data.size() > frames_sent) void'(second_data.pop_back());
  note($sformatf("B granted %0d bytes, host sends %0d frames of %0d words", second.first_burst, second_data.size(), second_data[0].w.size()));

  // Send B's frames
  // B's held command takes one row, and A keeps its 38 promised rows.
  dropped_before = model.counts[COUNT_OUT_OF_ORDER];
  offer_singly(second_data, "frames of B", taken);
  if (!taken) return;
  dropped = frames_dropped(second_data, 136, 38, 1);
  if (model.counts[COUNT_OUT_OF_ORDER] - dropped_before != dropped) begin
    bench_fail($sformatf("model drops %0d frames of B, the free rows and the frame limit leave %0d",
                         model.counts[COUNT_OUT_OF_ORDER] - dropped_before, dropped));
  end else note($sformatf("B keeps %0d frames and drops %0d", second_data.size() - dropped, dropped));
  check_counter(COUNT_OUT_OF_ORDER, model.counts[COUNT_OUT_OF_ORDER], "out-of-order data after B's frames");

  // Send A's data and an ABTS for B
  note("host sends A's data and an ABTS for B");
  foreach (first_data[index]) host.send_queue.push_back(first_data[index]);
  host.abort(second);
  abort = host.send_queue[$];
  waited = 0;
  while (abort.stamp == 0 && waited < 2000) begin
    @(posedge clk_core);
    waited++;
  end
  if (abort.stamp == 0) begin
    bench_fail($sformatf("fc_rx took %0d of the %0d beats of A's frame and not the ABTS for B in %0d cycles, fc_rx_ready %0d",
                         first_data[0].stamp != 0 ? first_data[0].beats() : rx_frame == first_data[0] ? rx_beat : 0,
                         first_data[0].beats(), waited, fc_rx_ready));
    return;
  end
  note($sformatf("fc_rx took A's data and the ABTS for B %0d cycles after they were offered", waited));

  // Check the ends of A and B
  wait_exchange(second, 1000);
  if (second.done && second.basic_reply != RCTL_BA_ACC) bench_fail($sformatf("ABTS for B answered with R_CTL %02h, expected a local BA_ACC", second.basic_reply));
  else if (second.done) note("ABTS for B answered with the local BA_ACC");
  wait_exchange(first, 1000);
  expect_status(first, STATUS_GOOD, "early status of A");
  waited = 0;
  while (remote_open(first.tag) != null && waited < 3000) begin
    cycles(10);
    waited += 10;
  end
  if (remote_side.received != first.data_length) bench_fail($sformatf("%0d of A's %0d bytes reached the remote", remote_side.received, first.data_length));
  else if (remote_open(first.tag) != null) bench_fail("the remote never sent A's status");
  else note("A's data reached the remote, which sent its status");

  // Check that the stream goes on
  later = host.command(0, HOST_B, TAPE, ox_id + 16'h2, 16'h0, 1, 0, 2112, 2112, 8'h0A);
  wait_exchange(later, 3000);
  expect_status(later, STATUS_GOOD, "write after B's ABTS");
  drain(2000);
  if (remote.commands_seen.exists(second.tag)) bench_fail("B reached the remote after its ABTS");
  ended = 1;
endtask

// Held write beyond its promised rows
task automatic repair_hold_rows();
  bit [31:0] value;
  bit ended;
  repair_restart("hold rows");
  add_login(TAPE, HOST_B, 0, 1, 1, 528);

  // Drop B's two-row frames once the free rows would not cover A's 38 and both reserves, then one-row frames from the 120th
  held_round(16'h0190, 64, 132, ended);
  if (ended) held_round(16'h0198, 4, 125, ended);
  if (!ended) return;

  // Counters
  reg_read(REG_STREAMS, value);
  if (value != 0) bench_fail($sformatf("STREAMS reads %0d at the end, expected 0", value));
  else note("STREAMS reads 0");
  check_counter(COUNT_OUT_OF_ORDER, model.counts[COUNT_OUT_OF_ORDER], "out-of-order data");
  check_counter(COUNT_BUSY, model.counts[COUNT_BUSY], "BUSY sent");
  check_counter(COUNT_DEFERRED, model.counts[COUNT_DEFERRED], "deferred errors");
  if (model.outstanding() > 0) begin
    bench_fail($sformatf("%0d expected frames missing after the hold rows scenario", model.outstanding()));
    model.report_pending();
  end
endtask

// Held write whose host frames are smaller than the login's
task automatic small_round(input bit [15:0] ox_id, input int frame_bytes, output bit ended);
  twa_host_exchange first;
  twa_host_exchange second;
  twa_remote_exchange first_side;
  twa_remote_exchange second_side;
  twa_frame first_data[$];
  twa_frame second_data[$];
  bit taken;
  int dropped_before;
  int waited;
  ended = 0;

  // Hold back the data of A
  note($sformatf("tape write A %04h of 2,112 bytes, its host holding the data back", ox_id));
  host.hold_data = 1;
  first = host.command(0, HOST_B, TAPE, ox_id, 16'h0, 1, 0, 2112, 2112, 8'h0A);
  remote.plan_for(first.tag).latency = 20;
  remote.plan_for(first.tag).status_latency = 400;
  wait_local_ready(first, 300);
  claim_held(first, first_data);
  wait_remote_burst(first, first_side);
  if (first_side == null) begin
    host.hold_data = 0;
    return;
  end

  // Grant B in the window behind A
  note($sformatf("tape write B %04h of 8,448 bytes behind A, in frames of %0d bytes", ox_id + 16'h1, frame_bytes));
  second = host.command(0, HOST_B, TAPE, ox_id + 16'h1, 16'h0, 1, 0, 8448, frame_bytes, 8'h0A);
  remote.plan_for(second.tag).latency = 20;
  wait_local_ready(second, 300);
  claim_held(second, second_data);
  host.hold_data = 0;
  if (second.first_burst != 8448 || second_data.size() != 8448 / frame_bytes + 1) begin
    bench_fail($sformatf("B granted %0d bytes in %0d frames, expected 8448 bytes in %0d frames", second.first_burst, second_data.size(),
                         8448 / frame_bytes + 1));
    return;
  end

  // Send B's frames back to back
  // The last one, 5 rows beyond B's promise, leaves at least 8 rows of margin over A's 38 rows and both reserves.
  dropped_before = model.counts[COUNT_OUT_OF_ORDER];
  foreach (second_data[index]) host.send_queue.push_back(second_data[index]);
  take_frames(second_data, 4000, "frames of B", taken);
  if (!taken) return;
  if (model.counts[COUNT_OUT_OF_ORDER] != dropped_before) begin
    bench_fail($sformatf("model drops %0d frames of B, expected none", model.counts[COUNT_OUT_OF_ORDER] - dropped_before));
  end
  check_counter(COUNT_OUT_OF_ORDER, model.counts[COUNT_OUT_OF_ORDER], "out-of-order data after B's frames");
  wait_exchange(second, 1000);
  expect_status(second, STATUS_GOOD, "early status of B");
  if (remote.commands_seen.exists(second.tag)) bench_fail("B reached the remote before A ended");

  // Send A's data and follow B to the remote
  note("host sends A's data");
  foreach (first_data[index]) host.send_queue.push_back(first_data[index]);
  take_frames(first_data, 1000, "frames of A", taken);
  if (!taken) return;
  wait_exchange(first, 1000);
  expect_status(first, STATUS_GOOD, "early status of A");
  waited = 0;
  while ((second_side == null || remote_open(second.tag) != null) && waited < 4000) begin
    @(posedge clk_core);
    waited++;
    if (second_side == null) second_side = remote_open(second.tag);
  end
  if (first_side.received != first.data_length) bench_fail($sformatf("%0d of A's %0d bytes reached the remote", first_side.received, first.data_length));
  else if (second_side == null) bench_fail("B never reached the remote after A ended");
  else if (second_side.received != second.data_length) bench_fail($sformatf("%0d of B's %0d bytes reached the remote", second_side.received,
                                                                            second.data_length));
  else if (remote_open(second.tag) != null) bench_fail("the remote never sent B's status");
  else note("A and B ended GOOD with all their data at the remote");
  drain(2000);
  ended = 1;
endtask

// Held write in frames a little smaller than the login's
task automatic repair_hold_small();
  bit [31:0] value;
  bit ended;
  repair_restart("hold small");
  add_login(TAPE, HOST_B, 0, 1, 1, 528);

  // Keep B's last frame beyond its promise, first after four 2,048-byte frames, then after eight of 1,024 bytes
  small_round(16'h01C0, 2048, ended);
  if (ended) small_round(16'h01C8, 1024, ended);
  if (!ended) return;

  // Counters
  reg_read(REG_STREAMS, value);
  if (value != 0) bench_fail($sformatf("STREAMS reads %0d at the end, expected 0", value));
  else note("STREAMS reads 0");
  check_counter(COUNT_OUT_OF_ORDER, model.counts[COUNT_OUT_OF_ORDER], "out-of-order data");
  check_counter(COUNT_BUSY, model.counts[COUNT_BUSY], "BUSY sent");
  check_counter(COUNT_DEFERRED, model.counts[COUNT_DEFERRED], "deferred errors");
  if (model.outstanding() > 0) begin
    bench_fail($sformatf("%0d expected frames missing after the hold small scenario", model.outstanding()));
    model.report_pending();
  end
endtask

// Window frame beyond its promise with the data of the released write right behind it
task automatic follow_round(input bit [15:0] ox_id, input int first_bytes, input int passing);
  twa_host_exchange first;
  twa_host_exchange second;
  twa_remote_exchange first_side;
  twa_remote_exchange second_side;
  twa_frame first_data[$];
  twa_frame second_data[$];
  twa_frame frames[$];
  twa_frame last;
  bit [31:0] value;
  bit taken;
  int dropped_before;
  int waited;
  longint rising;
  longint stalls;

  // Hold back the data of A
  note($sformatf("tape write A %04h of %0d bytes, its host holding the data back", ox_id, first_bytes));
  host.hold_data = 1;
  first = host.command(0, HOST_B, TAPE, ox_id, 16'h0, 1, 0, first_bytes, 2112, 8'h0A);
  remote.plan_for(first.tag).latency = 20;
  remote.plan_for(first.tag).status_latency = 400;
  wait_local_ready(first, 300);
  claim_held(first, first_data);
  wait_remote_burst(first, first_side);
  if (first_side == null) begin
    host.hold_data = 0;
    return;
  end
  if (first.first_burst != first_bytes || first_data.size() != (first_bytes + 2111) / 2112) begin
    bench_fail($sformatf("A granted %0d bytes in %0d frames, expected %0d bytes in %0d frames", first.first_burst, first_data.size(),
                         first_bytes, (first_bytes + 2111) / 2112));
    host.hold_data = 0;
    return;
  end

  // Grant B in the window behind A
  note($sformatf("tape write B %04h of 8,448 bytes behind A, in frames of 2,048 bytes", ox_id + 16'h1));
  second = host.command(0, HOST_B, TAPE, ox_id + 16'h1, 16'h0, 1, 0, 8448, 2048, 8'h0A);
  remote.plan_for(second.tag).latency = 20;
  wait_local_ready(second, 300);
  claim_held(second, second_data);
  host.hold_data = 0;
  if (second.first_burst != 8448 || second_data.size() != 5) begin
    bench_fail($sformatf("B granted %0d bytes in %0d frames, expected 8448 bytes in 5 frames", second.first_burst, second_data.size()));
    return;
  end

  // Stop wan_tx so that the pass-through frames fill the engine's queues
  if (passing > 0) begin
    wan_tx_stop = 1;
    cycles(8);
    note($sformatf("wan_tx held, %0d one-word pass-through frames go between B's fourth and last frames", passing));
  end

  // Queue B's frames, the pass-through frames and A's data with no gap
  last = second_data.pop_back();
  frames = second_data;
  for (int index = 0; index < passing; index++) begin
    bit [31:0] payload[$];
    payload.push_back(32'(index));
    frames.push_back(build_frame(0, RCTL_DATA, FAR_E, HOST_E, TYPE_FCP, 24'h000008, 8'h1D, 16'h0, 16'(16'h1D00 + index), 16'hFFFF,
                                 32'h0, payload));
  end
  frames.push_back(last);
  foreach (first_data[index]) frames.push_back(first_data[index]);
  dropped_before = model.counts[COUNT_OUT_OF_ORDER];
  watch_frame = first_data[0];
  watch_offered = 0;
  stalls = fc_rx_low_cycles;
  foreach (frames[index]) host.send_queue.push_back(frames[index]);

  // B's last frame takes 5 rows against the 4 left of its promise. The free rows
  // after it equal A's promised rows plus both reserves, so it must be held with
  // no margin although A's rows enter the buffer before it is decided.
  take_frames(frames, 4000, "frames of B and A", taken);
  stalls = fc_rx_low_cycles - stalls;
  watch_frame = null;
  if (passing > 0) begin
    wan_tx_stop = 0;
    rising = cycle;
  end
  if (!taken) return;
  if (watch_offered != last.stamp) bench_fail($sformatf("A's first frame offered %0d cycles after B's last frame ended", watch_offered - last.stamp));
  else note($sformatf("A's first frame followed B's last frame at cycle %0d with no gap, fc_rx_ready low for %0d cycles", last.stamp,
                      stalls));
  if (passing > 0) note($sformatf("fc_rx took every frame with wan_tx held, wan_tx released at cycle %0d", rising));
  if (model.counts[COUNT_OUT_OF_ORDER] != dropped_before) begin
    bench_fail($sformatf("model drops %0d frames of B, expected none", model.counts[COUNT_OUT_OF_ORDER] - dropped_before));
  end
  cycles(200);
  check_counter(COUNT_OUT_OF_ORDER, model.counts[COUNT_OUT_OF_ORDER], "out-of-order data after B's last frame");

  // Check the early status of both writes
  wait_exchange(first, 1000);
  expect_status(first, STATUS_GOOD, "early status of A");
  wait_exchange(second, 1000);
  expect_status(second, STATUS_GOOD, "early status of B");

  // Follow both writes to the remote
  waited = 0;
  while ((second_side == null || remote_open(second.tag) != null) && waited < 4000) begin
    @(posedge clk_core);
    waited++;
    if (second_side == null) begin
      second_side = remote_open(second.tag);
      if (second_side != null && remote_open(first.tag) != null) bench_fail("B reached the remote before A's remote status");
    end
  end
  if (first_side.received != first.data_length) bench_fail($sformatf("%0d of A's %0d bytes reached the remote", first_side.received, first.data_length));
  else if (second_side == null) bench_fail("B never reached the remote after A ended");
  else if (second_side.received != second.data_length) bench_fail($sformatf("%0d of B's %0d bytes reached the remote", second_side.received,
                                                                            second.data_length));
  else if (remote_open(second.tag) != null) bench_fail("the remote never sent B's status");
  else note("A and B ended GOOD with all their data at the remote");
  drain(2000);

  // Counters
  reg_read(REG_STREAMS, value);
  if (value != 0) bench_fail($sformatf("STREAMS reads %0d at the end, expected 0", value));
  else note("STREAMS reads 0");
  check_counter(COUNT_OUT_OF_ORDER, model.counts[COUNT_OUT_OF_ORDER], "out-of-order data");
  check_counter(COUNT_BUSY, model.counts[COUNT_BUSY], "BUSY sent");
  check_counter(COUNT_DEFERRED, model.counts[COUNT_DEFERRED], "deferred errors");
  if (model.outstanding() > 0) begin
    bench_fail($sformatf("%0d expected frames missing after the hold follow round of %04h", model.outstanding(), ox_id));
    model.report_pending();
  end
endtask

// Held frame decided while the next write's frames arrive
task automatic repair_hold_follow();
  // Send A's 2,848 bytes right behind B's last frame
  repair_restart("hold follow");
  add_login(TAPE, HOST_B, 0, 1, 1, 528);
  follow_round(16'h01D0, 2848, 0);

  // Send A's 1,856 bytes behind 16 pass-through frames and B's last frame, with wan_tx held
  // The round starts from its own reset, so a write left open by the first round cannot block it.
  repair_restart("hold follow, second round");
  add_login(TAPE, HOST_B, 0, 1, 1, 528);
  follow_round(16'h01D8, 1856, 16);
endtask

// Held writes on three streams at once
task automatic repair_hold_streams();
  bit older_port[3] = '{0, 0, 1};
  bit [23:0] older_host[3] = '{HOST_B, HOST_B, HOST_D};
  bit [15:0] older_lun[3] = '{16'h0, 16'h1, 16'h0};
  int younger_stream[4] = '{0, 1, 1, 2};
  twa_host_exchange older[3];
  twa_host_exchange younger[4];
  twa_host_exchange later;
  twa_remote_exchange remote_side[3];
  twa_frame older_data[$];
  twa_frame younger_data[$];
  twa_frame lists[4][$];
  twa_frame aborts[$];
  bit [31:0] value;
  bit taken;
  bit more;
  int dropped;
  int waited;
  int errors_before;
  repair_restart("hold streams");
  add_login(TAPE_SMALL, HOST_B, 0, 1, 1, 128);
  add_login(TAPE_SMALL, HOST_D, 1, 1, 1, 128);

  // Open one older write on each stream, its host holding the data back
  note("older tape writes of 256 bytes on LUNs 0 and 1 of one login and LUN 0 of another");
  host.hold_data = 1;
  for (int stream = 0; stream < 3; stream++) begin
    older[stream] = host.command(older_port[stream], older_host[stream], TAPE_SMALL, 16'(16'h01A0 + stream * 16), older_lun[stream],
                                 1, 0, 256, 256, 8'h0A);
    remote.plan_for(older[stream].tag).latency = 20;
    remote.plan_for(older[stream].tag).status_latency = 600;
    wait_local_ready(older[stream], 300);
    claim_held(older[stream], older_data);
  end
  for (int stream = 0; stream < 3; stream++) begin
    wait_remote_burst(older[stream], remote_side[stream]);
    if (remote_side[stream] == null) begin
      host.hold_data = 0;
      return;
    end
  end

  // Grant four younger writes, two of them on LUN 1
  note("four younger writes of 4,096 bytes behind them, in frames of 11 payload words");
  foreach (younger[index]) begin
    int stream;
    stream = younger_stream[index];
    younger[index] = host.command(older_port[stream], older_host[stream], TAPE_SMALL, 16'(16'h01A1 + stream * 16 + (index == 2)),
                                  older_lun[stream], 1, 0, 4096, 44, 8'h0A);
    wait_local_ready(younger[index], 300);
    claim_held(younger[index], lists[index]);
    if (younger[index].first_burst != 2048) bench_fail($sformatf("younger write %04h granted %0d bytes, expected 2048",
                                                                 younger[index].ox_id, younger[index].first_burst));
  end
  host.hold_data = 0;

  // Send their frames in turn
  do begin
    more = 0;
    foreach (lists[index]) begin
      if (lists[index].size() > 0) begin
        younger_data.push_back(lists[index].pop_front());
        more = 1;
      end
    end
  end while (more);
  // Each older write keeps 9 promised rows and each younger command one row
  offer_singly(younger_data, "frames of the younger writes", taken);
  if (!taken) return;
  dropped = frames_dropped(younger_data, 36, 27, 4);
  if (model.counts[COUNT_OUT_OF_ORDER] != dropped) bench_fail($sformatf("model drops %0d frames, the free rows leave %0d",
                                                                        model.counts[COUNT_OUT_OF_ORDER], dropped));
  else note($sformatf("younger writes keep %0d frames and drop %0d", younger_data.size() - dropped, dropped));
  check_counter(COUNT_OUT_OF_ORDER, model.counts[COUNT_OUT_OF_ORDER], "out-of-order data after the younger frames");

  // Send the older data and an ABTS for each younger write
  note("hosts send the older writes' data and an ABTS for each younger write");
  foreach (older_data[index]) host.send_queue.push_back(older_data[index]);
  foreach (younger[index]) begin
    host.abort(younger[index]);
    aborts.push_back(host.send_queue[$]);
  end
  waited = 0;
  while (frames_taken(aborts) < aborts.size() && waited < 2000) begin
    @(posedge clk_core);
    waited++;
  end
  if (frames_taken(aborts) < aborts.size()) begin
    bench_fail($sformatf("fc_rx took %0d of %0d older data frames and %0d of %0d ABTS frames in %0d cycles, fc_rx_ready %0d",
                         frames_taken(older_data), older_data.size(), frames_taken(aborts), aborts.size(), waited, fc_rx_ready));
    return;
  end
  note($sformatf("fc_rx took the older data and the ABTS frames %0d cycles after they were offered", waited));

  // Check the ends of every write
  errors_before = bench_errors;
  foreach (younger[index]) begin
    wait_exchange(younger[index], 1000);
    if (younger[index].done && younger[index].basic_reply != RCTL_BA_ACC) begin
      bench_fail($sformatf("ABTS for %04h answered with R_CTL %02h, expected a local BA_ACC", younger[index].ox_id, younger[index].basic_reply));
    end
  end
  if (bench_errors == errors_before) note("every ABTS answered with the local BA_ACC");
  errors_before = bench_errors;
  foreach (older[index]) begin
    wait_exchange(older[index], 1000);
    expect_status(older[index], STATUS_GOOD, $sformatf("early status of older write %04h", older[index].ox_id));
  end
  waited = 0;
  while ((remote_open(older[0].tag) != null || remote_open(older[1].tag) != null || remote_open(older[2].tag) != null) && waited < 3000) begin
    cycles(10);
    waited += 10;
  end
  foreach (older[index]) begin
    if (remote_side[index].received != older[index].data_length) begin
      bench_fail($sformatf("%0d of %0d bytes of older write %04h reached the remote", remote_side[index].received,
                           older[index].data_length, older[index].ox_id));
    end else if (remote_open(older[index].tag) != null) bench_fail($sformatf("the remote never sent the status of %04h", older[index].ox_id));
  end
  if (bench_errors == errors_before) note("older writes ended GOOD with their data at the remote");

  // Check that each stream goes on
  foreach (older[stream]) begin
    later = host.command(older_port[stream], older_host[stream], TAPE_SMALL, 16'(16'h01A8 + stream * 16), older_lun[stream], 1, 0,
                         2048, 512, 8'h0A);
    wait_exchange(later, 3000);
    expect_status(later, STATUS_GOOD, $sformatf("write after the aborts on stream %0d", stream));
  end
  drain(2000);
  foreach (younger[index]) if (remote.commands_seen.exists(younger[index].tag)) bench_fail($sformatf("younger write %04h reached the remote", younger[index].ox_id));
  reg_read(REG_STREAMS, value);
  if (value != 0) bench_fail($sformatf("STREAMS reads %0d at the end, expected 0", value));
  else note("STREAMS reads 0");
  check_counter(COUNT_OUT_OF_ORDER, model.counts[COUNT_OUT_OF_ORDER], "out-of-order data");
  check_counter(COUNT_BUSY, model.counts[COUNT_BUSY], "BUSY sent");
  check_counter(COUNT_DEFERRED, model.counts[COUNT_DEFERRED], "deferred errors");
  if (model.outstanding() > 0) begin
    bench_fail($sformatf("%0d expected frames missing after the hold streams scenario", model.outstanding()));
    model.report_pending();
  end
endtask



// Invalidation of a pair that is not in the table
task automatic repair_login_invalidate();
  bit [23:0] replacement;
  twa_host_exchange write_exchange;
  twa_remote_exchange remote_side;
  bit [15:0] proxy;
  int waited;
  repair_restart("login invalidate");

  // Add P, then Q at the same index
  replacement = DISK ^ 24'h000081;
  add_login(DISK, HOST_A, 0, 1, 0, 256);
  reg_write(REG_LOGIN_REMOTE, {8'h00, replacement});
  reg_write(REG_LOGIN_LOCAL, {8'h00, HOST_A});
  reg_write(REG_LOGIN_FLAGS, {6'h00, 10'd256, 16'h0001});
  reg_write(REG_LOGIN_COMMAND, 32'h1);
  model.login_add(replacement, HOST_A, 0, 1, 0, 256);
  note($sformatf("login %06h-%06h replaces %06h-%06h at index %0d", replacement, HOST_A, DISK, HOST_A, login_index(replacement, HOST_A)));

  // Invalidate P, which the table no longer holds
  reg_write(REG_LOGIN_REMOTE, {8'h00, DISK});
  reg_write(REG_LOGIN_LOCAL, {8'h00, HOST_A});
  reg_write(REG_LOGIN_COMMAND, 32'h2);
  model.login_remove(DISK, HOST_A);
  note("LOGIN_COMMAND 2 for the replaced pair");

  // Send a write of Q and hold it at the remote
  write_exchange = host.command(0, HOST_A, replacement, 16'h5A21, 16'h0, 1, 0, 4096, 1024);
  remote.plan_for(write_exchange.tag).hold = 1;
  waited = 0;
  while ((write_exchange.granted == 0 || remote_held(write_exchange.tag) == null) && waited < 300) begin
    @(posedge clk_core);
    waited++;
  end
  remote_side = remote_held(write_exchange.tag);
  if (remote_side == null) begin
    bench_fail("FCP_CMND of the login in the table never reached the remote");
    return;
  end
  proxy = {4'h0, 4'h0, 8'(exchange_set(0, HOST_A, 16'h5A21))};
  if (remote_side.ox_id == write_exchange.ox_id || remote_side.ox_id[15:12] != 0 || remote_side.ox_id[7:0] != proxy[7:0]) begin
    bench_fail($sformatf("FCP_CMND of the login in the table reached the remote with OX_ID %04h, expected a proxy OX_ID of set %02h",
                         remote_side.ox_id, proxy[7:0]));
  end else note($sformatf("FCP_CMND of the login in the table left with proxy OX_ID %04h", remote_side.ox_id));
  if (write_exchange.granted == 0) begin
    bench_fail("no local FCP_XFER_RDY for the write of the login in the table");
    return;
  end
  if (write_exchange.rx_id != remote_side.ox_id) bench_fail($sformatf("local FCP_XFER_RDY with RX_ID %04h, expected the proxy OX_ID %04h", write_exchange.rx_id, remote_side.ox_id));
  else note($sformatf("local FCP_XFER_RDY %0d cycles after the command, RX_ID %04h", write_exchange.granted - write_exchange.issued, write_exchange.rx_id));
  remote.release_tag(write_exchange.tag);
  wait_exchange(write_exchange, 3000);
  expect_status(write_exchange, STATUS_GOOD, "proxied write of the login in the table");
  drain(2000);

  // Invalidate Q with its own registers
  reg_write(REG_LOGIN_REMOTE, {8'h00, replacement});
  reg_write(REG_LOGIN_LOCAL, {8'h00, HOST_A});
  reg_write(REG_LOGIN_COMMAND, 32'h2);
  model.login_remove(replacement, HOST_A);
  note("LOGIN_COMMAND 2 for the pair in the table");
  write_exchange = host.command(0, HOST_A, replacement, 16'h5A22, 16'h0, 1, 0, 2048, 1024);
  remote.plan_for(write_exchange.tag).hold = 1;
  waited = 0;
  while (remote_held(write_exchange.tag) == null && waited < 300) begin
    @(posedge clk_core);
    waited++;
  end
  remote_side = remote_held(write_exchange.tag);
  if (remote_side == null) bench_fail("FCP_CMND after the invalidation never reached the remote");
  else if (remote_side.ox_id != write_exchange.ox_id) bench_fail($sformatf("FCP_CMND after the invalidation left with OX_ID %04h, expected %04h", remote_side.ox_id, write_exchange.ox_id));
  if (write_exchange.granted != 0) bench_fail("local FCP_XFER_RDY after the invalidation");
  if (remote_side != null && remote_side.ox_id == write_exchange.ox_id && write_exchange.granted == 0) note("FCP_CMND after the invalidation left unchanged");
  remote.release_tag(write_exchange.tag);
  wait_exchange(write_exchange, 3000);
  expect_status(write_exchange, STATUS_GOOD, "write passed through after the invalidation");
  drain(2000);
  check_counter(COUNT_PROXIED, model.counts[COUNT_PROXIED], "proxied writes");
endtask
