-- Tape stream message model

-- Cut to run within five minutes. Left out: a second exchange set (every host
-- OX_ID hashes to one set of two ways), the host's choice of OX_ID (each stream
-- reuses one), the stream pool, disk writes, pass-through frames, remote bursts
-- shorter than the write, CRC errors and resets. A run has at most one remote
-- error and one ABTS.

const
  FRAMES: 2;
  SETS: 1;
  WAYS: 2;
  NO_SLOT: SETS * WAYS;
  ROWS: 5;
  RESERVE_PASS: 1;
  RESERVE_BURST: 1;
  WINDOW: 2;
  GENS: 2;
  MAX_ERRORS: 1;
  MAX_ABORTS: 1;
  FC_DEPTH: 3;
  WAN_DEPTH: 3;
  SCHED_DEPTH: 6;
  LAST_CMD: 6;

type
  CmdId: 1..LAST_CMD;
  CmdOrNone: 0..LAST_CMD;
  StreamOrNone: 0..2;
  SlotOrNone: 0..NO_SLOT;
  StreamId: 0..1;
  HostOx: 0..1;
  WayId: 0..WAYS - 1;
  SlotId: 0..NO_SLOT - 1;
  Gen: 0..GENS-1;
  FrameCount: 0..FRAMES;
  Block: 0..3;
  RowCount: 0..ROWS;

  HostPhase: enum { H_IDLE, H_OPEN, H_ABORTING, H_DONE };
  FcEastKind: enum { E_CMND, E_DATA, E_ABTS };
  FcWestKind: enum { F_XFER_RDY, F_GOOD, F_BUSY, F_CHECK, F_BA_ACC, F_BA_RJT, F_FOREIGN };
  WanEastKind: enum { W_CMND, W_DATA, W_ABTS, W_FOREIGN };
  WanWestKind: enum { R_XFER_RDY, R_GOOD, R_ERROR, R_BA_ACC, R_BA_RJT };
  RemotePhase: enum { T_NEW, T_XFER_SENT };

  FcEastMsg: record
    kind: FcEastKind;
    cmd: CmdId;
    ox: HostOx;
    frame: FrameCount;
  end;

  FcWestMsg: record
    kind: FcWestKind;
    ox: HostOx;
    cmd: CmdId;
  end;

  WanEastMsg: record
    kind: WanEastKind;
    slot: SlotId;
    gen: Gen;
    cmd: CmdId;
    frame: FrameCount;
  end;

  WanWestMsg: record
    kind: WanWestKind;
    slot: SlotId;
    gen: Gen;
  end;

  FcEastQueue: record
    count: 0..FC_DEPTH;
    items: array [1..FC_DEPTH] of FcEastMsg;
  end;

  FcWestQueue: record
    count: 0..FC_DEPTH;
    items: array [1..FC_DEPTH] of FcWestMsg;
  end;

  WanEastQueue: record
    count: 0..SCHED_DEPTH;
    items: array [1..SCHED_DEPTH] of WanEastMsg;
  end;

  WanWestQueue: record
    count: 0..WAN_DEPTH;
    items: array [1..WAN_DEPTH] of WanWestMsg;
  end;

  HostStream: record
    phase: HostPhase;
    cmd: CmdOrNone;
    ox: HostOx;
    allowed: FrameCount;
    sent: FrameCount;
    answered: boolean;
  end;

  Entry: record
    valid: boolean;
    ox: HostOx;
    gen: Gen;
    cmd: CmdId;
    host_open: boolean;
    early: boolean;
    rcvd: FrameCount;
    granted: FrameCount;
    sent: FrameCount;
    cmd_out: boolean;
    burst: boolean;
    abts: boolean;
    waiting: boolean;
  end;

  Window: record
    deferred: boolean;
    count: 0..WINDOW;
    slots: array [1..WINDOW] of SlotId;
  end;

  GrantQueue: record
    count: 0..4;
    slots: array [1..4] of SlotId;
  end;

  RemoteExchange: record
    open: boolean;
    gen: Gen;
    cmd: CmdId;
    phase: RemotePhase;
    rcvd: FrameCount;
  end;

var
  host: array [StreamId] of HostStream;
  fc_east: FcEastQueue;
  fc_west: FcWestQueue;

  xtab: array [SlotId] of Entry;
  window: array [StreamId] of Window;
  grants: GrantQueue;
  sched: WanEastQueue;
  used_rows: RowCount;
  promised_rows: RowCount;

  wan_east: WanEastQueue;
  wan_west: WanWestQueue;

  target: array [SlotId] of RemoteExchange;
  last_written: array [StreamId] of Block;

  remote_errors: array [StreamId] of 0..MAX_ERRORS;
  host_told: array [StreamId] of 0..MAX_ERRORS;
  untold_failure: array [StreamId] of boolean;
  good_blocks: array [StreamId] of Block;
  errors_left: 0..MAX_ERRORS;
  aborts_left: 0..MAX_ABORTS;

-- Host script
-- Stream 0 (LUN 0) writes blocks 1 to 3 and a filemark, stream 1 (LUN 1) block 1
-- and a filemark, both behind one remote port.

function stream_of(c: CmdId): StreamId;
begin
  if c <= 4 then return 0; else return 1; end;
end;

function is_write(c: CmdId): boolean;
begin
  return c != 4 & c != 6;
end;

function block_of(c: CmdId): Block;
begin
  if c <= 3 then return c; elsif c = 5 then return 1; else return 0; end;
end;

function last_of(s: StreamId): CmdId;
begin
  if s = 0 then return 4; else return 6; end;
end;

function set_of(ox: HostOx): 0..SETS - 1;
begin
  return ox % SETS;
end;

-- Queues

procedure push_fc_east(m: FcEastMsg);
begin
  assert fc_east.count < FC_DEPTH "FC east overflow";
  fc_east.count := fc_east.count + 1;
  fc_east.items[fc_east.count] := m;
end;

procedure pop_fc_east();
begin
  for i := 1 to FC_DEPTH - 1 do
    fc_east.items[i] := fc_east.items[i + 1];
  end;
  undefine fc_east.items[FC_DEPTH];
  fc_east.count := fc_east.count - 1;
end;

procedure send_host(kind: FcWestKind; ox: HostOx; c: CmdId);
var m: FcWestMsg;
begin
  assert fc_west.count < FC_DEPTH "FC west overflow";
  m.kind := kind;
  m.ox := ox;
  m.cmd := c;
  fc_west.count := fc_west.count + 1;
  fc_west.items[fc_west.count] := m;
end;

procedure pop_fc_west();
begin
  for i := 1 to FC_DEPTH - 1 do
    fc_west.items[i] := fc_west.items[i + 1];
  end;
  undefine fc_west.items[FC_DEPTH];
  fc_west.count := fc_west.count - 1;
end;

procedure push_sched(kind: WanEastKind; slot: SlotId; c: CmdId; frame: FrameCount);
var m: WanEastMsg;
begin
  assert sched.count < SCHED_DEPTH "scheduler queue overflow";
  m.kind := kind;
  m.slot := slot;
  m.gen := xtab[slot].gen;
  m.cmd := c;
  m.frame := frame;
  sched.count := sched.count + 1;
  sched.items[sched.count] := m;
end;

procedure pop_sched();
begin
  for i := 1 to SCHED_DEPTH - 1 do
    sched.items[i] := sched.items[i + 1];
  end;
  undefine sched.items[SCHED_DEPTH];
  sched.count := sched.count - 1;
end;

procedure push_wan_east(m: WanEastMsg);
begin
  wan_east.count := wan_east.count + 1;
  wan_east.items[wan_east.count] := m;
end;

procedure pop_wan_east();
begin
  for i := 1 to SCHED_DEPTH - 1 do
    wan_east.items[i] := wan_east.items[i + 1];
  end;
  undefine wan_east.items[SCHED_DEPTH];
  wan_east.count := wan_east.count - 1;
end;

procedure send_proxy(kind: WanWestKind; slot: SlotId; g: Gen);
var m: WanWestMsg;
begin
  m.kind := kind;
  m.slot := slot;
  m.gen := g;
  wan_west.count := wan_west.count + 1;
  wan_west.items[wan_west.count] := m;
end;

procedure pop_wan_west();
begin
  for i := 1 to WAN_DEPTH - 1 do
    wan_west.items[i] := wan_west.items[i + 1];
  end;
  undefine wan_west.items[WAN_DEPTH];
  wan_west.count := wan_west.count - 1;
end;

-- Host side

function host_by_ox(ox: HostOx): StreamOrNone;
var found: StreamOrNone;
begin
  found := 2;
  for s: StreamId do
    if (host[s].phase = H_OPEN | host[s].phase = H_ABORTING) & host[s].ox = ox then
      found := s;
    end;
  end;
  return found;
end;

procedure host_next(s: StreamId);
begin
  if host[s].cmd = last_of(s) then
    host[s].cmd := 0;
  else
    host[s].cmd := host[s].cmd + 1;
  end;
end;

procedure host_idle(s: StreamId);
begin
  undefine host[s].ox;
  undefine host[s].allowed;
  undefine host[s].sent;
  undefine host[s].answered;
  if host[s].cmd = 0 then
    host[s].phase := H_DONE;
  else
    host[s].phase := H_IDLE;
  end;
end;

-- Apply a status to the script
procedure host_status(s: StreamId; kind: FcWestKind);
begin
  if kind = F_GOOD then
    if is_write(host[s].cmd) then
      good_blocks[s] := block_of(host[s].cmd);
    end;
    host_next(s);
  elsif kind = F_CHECK then
    assert host_told[s] < remote_errors[s] "host told of an error the remote never gave";
    host_told[s] := host_told[s] + 1;
    untold_failure[s] := false;
    host_next(s);
  end;
end;

-- Proxy buffer and grants

function grantable(slot: SlotId): boolean;
var reserve: 0..RESERVE_PASS + RESERVE_BURST;
begin
  reserve := RESERVE_PASS;
  if !xtab[slot].burst then
    reserve := reserve + RESERVE_BURST;
  end;
  return used_rows + promised_rows + reserve < ROWS;
end;

procedure grant(slot: SlotId);
begin
  promised_rows := promised_rows + 1;
  xtab[slot].granted := xtab[slot].granted + 1;
  send_host(F_XFER_RDY, xtab[slot].ox, xtab[slot].cmd);
end;

procedure queue_grant(slot: SlotId);
begin
  if grants.count = 0 & grantable(slot) then
    grant(slot);
  else
    grants.count := grants.count + 1;
    grants.slots[grants.count] := slot;
    xtab[slot].waiting := true;
  end;
end;

procedure unqueue_grant(slot: SlotId);
var k: 0..4;
begin
  k := 0;
  for i := 1 to 4 do
    if i <= grants.count then
      if grants.slots[i] != slot then
        k := k + 1;
        grants.slots[k] := grants.slots[i];
      end;
    end;
  end;
  for i := 1 to 4 do
    if i > k then undefine grants.slots[i]; end;
  end;
  grants.count := k;
  xtab[slot].waiting := false;
end;

-- Window

function window_has(s: StreamId; slot: SlotId): boolean;
begin
  return exists i: 1..WINDOW do i <= window[s].count & window[s].slots[i] = slot end;
end;

procedure release_oldest(s: StreamId);
var slot: SlotId;
begin
  if window[s].count > 0 then
    slot := window[s].slots[1];
    if !xtab[slot].cmd_out then
      push_sched(W_CMND, slot, xtab[slot].cmd, 0);
      xtab[slot].cmd_out := true;
    end;
  end;
end;

procedure window_remove(s: StreamId; slot: SlotId);
var k: 0..WINDOW;
var was_oldest: boolean;
begin
  was_oldest := window[s].slots[1] = slot;
  k := 0;
  for i := 1 to WINDOW do
    if i <= window[s].count then
      if window[s].slots[i] != slot then
        k := k + 1;
        window[s].slots[k] := window[s].slots[i];
      end;
    end;
  end;
  for i := 1 to WINDOW do
    if i > k then undefine window[s].slots[i]; end;
  end;
  window[s].count := k;
  if was_oldest then
    release_oldest(s);
  end;
end;

procedure release_data(slot: SlotId);
begin
  while xtab[slot].burst & xtab[slot].sent < xtab[slot].rcvd do
    xtab[slot].sent := xtab[slot].sent + 1;
    push_sched(W_DATA, slot, xtab[slot].cmd, xtab[slot].sent);
  end;
end;

-- Drop what an entry holds in the buffer
procedure drop_parked(slot: SlotId);
begin
  if !xtab[slot].cmd_out then
    used_rows := used_rows - 1;
    xtab[slot].cmd_out := true;
  end;
  used_rows := used_rows - (xtab[slot].rcvd - xtab[slot].sent);
  xtab[slot].sent := xtab[slot].rcvd;

  -- Return rows promised to data that will never come
  promised_rows := promised_rows - (xtab[slot].granted - xtab[slot].rcvd);
  xtab[slot].granted := xtab[slot].rcvd;
  if xtab[slot].waiting then
    unqueue_grant(slot);
  end;
end;

procedure free_entry(slot: SlotId);
var g: Gen;
begin
  g := xtab[slot].gen;
  undefine xtab[slot];
  xtab[slot].valid := false;
  xtab[slot].gen := g;
end;

-- Abort every entry behind the oldest
procedure abort_younger(s: StreamId);
var younger: SlotId;
begin
  while window[s].count > 1 do
    younger := window[s].slots[window[s].count];
    drop_parked(younger);

    -- Give the deferred error at once to a write still taking data, which would wait forever otherwise
    if xtab[younger].host_open then
      send_host(F_CHECK, xtab[younger].ox, xtab[younger].cmd);
      window[s].deferred := false;
    end;
    free_entry(younger);
    undefine window[s].slots[window[s].count];
    window[s].count := window[s].count - 1;
  end;
end;

function find_open(ox: HostOx): SlotOrNone;
var found: SlotOrNone;
begin
  found := NO_SLOT;
  for w: WayId do
    if xtab[set_of(ox) * WAYS + w].valid then
      if xtab[set_of(ox) * WAYS + w].host_open & xtab[set_of(ox) * WAYS + w].ox = ox then
        found := set_of(ox) * WAYS + w;
      end;
    end;
  end;
  return found;
end;

function engine_room(): boolean;
begin
  return fc_west.count < FC_DEPTH & sched.count + FRAMES + 1 <= SCHED_DEPTH;
end;

-- Retry the grant queue in order
procedure retry_grants();
var slot: SlotId;
begin
  while grants.count > 0 & fc_west.count < FC_DEPTH & grantable(grants.slots[1]) do
    slot := grants.slots[1];
    unqueue_grant(slot);
    grant(slot);
  end;
end;

startstate "reset"
begin
  undefine host;
  for s: StreamId do
    host[s].phase := H_IDLE;
    if s = 0 then host[s].cmd := 1; else host[s].cmd := 5; end;
    window[s].deferred := false;
    window[s].count := 0;
    undefine window[s].slots;
    last_written[s] := 0;
    remote_errors[s] := 0;
    host_told[s] := 0;
    untold_failure[s] := false;
    good_blocks[s] := 0;
  end;
  undefine fc_east;
  fc_east.count := 0;
  undefine fc_west;
  fc_west.count := 0;
  undefine xtab;
  for slot: SlotId do
    xtab[slot].valid := false;
    xtab[slot].gen := 0;
  end;
  undefine grants;
  grants.count := 0;
  undefine sched;
  sched.count := 0;
  undefine wan_east;
  wan_east.count := 0;
  undefine wan_west;
  wan_west.count := 0;
  used_rows := 0;
  promised_rows := 0;
  undefine target;
  for slot: SlotId do
    target[slot].open := false;
  end;
  errors_left := MAX_ERRORS;
  aborts_left := MAX_ABORTS;
end;

-- Host: issue the next command, reusing its OX_ID
ruleset s: StreamId do
  rule "host sends command"
    host[s].phase = H_IDLE & fc_east.count < FC_DEPTH
  ==>
  var m: FcEastMsg;
  begin
    host[s].phase := H_OPEN;
    host[s].ox := s;
    host[s].allowed := 0;
    host[s].sent := 0;
    host[s].answered := false;
    m.kind := E_CMND;
    m.cmd := host[s].cmd;
    m.ox := s;
    m.frame := 0;
    push_fc_east(m);
  end;
end;

ruleset s: StreamId do
  rule "host sends data"
    host[s].phase = H_OPEN & host[s].sent < host[s].allowed & fc_east.count < FC_DEPTH
  ==>
  var m: FcEastMsg;
  begin
    host[s].sent := host[s].sent + 1;
    m.kind := E_DATA;
    m.cmd := host[s].cmd;
    m.ox := host[s].ox;
    m.frame := host[s].sent;
    push_fc_east(m);
  end;

  rule "host sends ABTS"
    host[s].phase = H_OPEN & aborts_left > 0 & fc_east.count < FC_DEPTH
  ==>
  var m: FcEastMsg;
  begin
    aborts_left := aborts_left - 1;
    host[s].phase := H_ABORTING;
    m.kind := E_ABTS;
    m.cmd := host[s].cmd;
    m.ox := host[s].ox;
    undefine m.frame;
    push_fc_east(m);
  end;
end;

rule "host receives"
  fc_west.count > 0
==>
var m: FcWestMsg;
var s: StreamOrNone;
begin
  m := fc_west.items[1];
  pop_fc_west();
  if m.kind = F_FOREIGN then
    error "host got a frame with the proxy OX_ID";
  end;
  s := host_by_ox(m.ox);
  if s = 2 then
    error "host got a frame for an OX_ID it has not open";
  end;
  assert host[s].cmd = m.cmd | host[s].answered "host frame belongs to another command";

  switch m.kind
  case F_XFER_RDY:
    if host[s].phase = H_OPEN then
      assert !host[s].answered & host[s].allowed < FRAMES "transfer-ready beyond the write";
      host[s].allowed := host[s].allowed + 1;
    end;
  case F_GOOD, F_BUSY, F_CHECK:
    assert !host[s].answered "second status for one command";
    if host[s].phase = H_OPEN then
      assert m.kind != F_GOOD | host[s].sent = FRAMES | !is_write(host[s].cmd) "good status before all data";
      host_status(s, m.kind);
      host_idle(s);
    else
      host_status(s, m.kind);
      host[s].answered := true;
    end;
  case F_BA_ACC, F_BA_RJT:
    if host[s].phase != H_ABORTING then
      error "basic link reply without ABTS";
    end;
    host_idle(s);
  end;
end;

-- Proxy: one east event, with room for its outputs and a row for the frame
rule "proxy east event"
  fc_east.count > 0 & used_rows < ROWS & engine_room()
==>
var m: FcEastMsg;
var s: StreamId;
var slot: SlotOrNone;
var way: WayId;
begin
  m := fc_east.items[1];
  pop_fc_east();
  used_rows := used_rows + 1;
  s := stream_of(m.cmd);
  slot := find_open(m.ox);

  switch m.kind
  case E_CMND:
    if slot != NO_SLOT then
      error "duplicate command from the host";
    end;

    -- Deferred stream: answer the next command locally
    if window[s].deferred then
      used_rows := used_rows - 1;
      send_host(F_CHECK, m.ox, m.cmd);
      window[s].deferred := false;
    elsif window[s].count = WINDOW then
      used_rows := used_rows - 1;
      send_host(F_BUSY, m.ox, m.cmd);
    elsif forall w: WayId do xtab[set_of(m.ox) * WAYS + w].valid end then
      used_rows := used_rows - 1;
      send_host(F_BUSY, m.ox, m.cmd);
    else
      way := 0;
      while xtab[set_of(m.ox) * WAYS + way].valid do
        way := way + 1;
      end;
      slot := set_of(m.ox) * WAYS + way;
      xtab[slot].valid := true;
      xtab[slot].ox := m.ox;
      xtab[slot].gen := (xtab[slot].gen + 1) % GENS;
      xtab[slot].cmd := m.cmd;
      xtab[slot].host_open := true;
      xtab[slot].early := false;
      xtab[slot].rcvd := 0;
      xtab[slot].granted := 0;
      xtab[slot].sent := 0;
      xtab[slot].cmd_out := false;
      xtab[slot].burst := false;
      xtab[slot].abts := false;
      xtab[slot].waiting := false;
      window[s].count := window[s].count + 1;
      window[s].slots[window[s].count] := slot;
      if window[s].count = 1 then
        release_oldest(s);
      end;
      if is_write(m.cmd) then
        queue_grant(slot);
      end;
    end;

  case E_DATA:
    -- Drop data that lost its exchange, because the host OX_ID may name an exchange open at the remote
    if slot = NO_SLOT then
      used_rows := used_rows - 1;
    else
      assert xtab[slot].cmd = m.cmd & m.frame = xtab[slot].rcvd + 1 "host data out of order";
      assert xtab[slot].rcvd < xtab[slot].granted "host data beyond the grant";
      xtab[slot].rcvd := xtab[slot].rcvd + 1;
      promised_rows := promised_rows - 1;
      release_data(slot);
      if xtab[slot].rcvd = FRAMES then
        xtab[slot].early := true;
        xtab[slot].host_open := false;
        send_host(F_GOOD, m.ox, m.cmd);
      elsif xtab[slot].rcvd = xtab[slot].granted then
        queue_grant(slot);
      end;
    end;

  case E_ABTS:
    -- Reject locally an ABTS that crossed the status of its exchange
    if slot = NO_SLOT then
      used_rows := used_rows - 1;
      send_host(F_BA_RJT, m.ox, m.cmd);
    elsif !xtab[slot].cmd_out then
      -- Accept locally an ABTS for a command the remote has not seen
      used_rows := used_rows - 1;
      drop_parked(slot);
      send_host(F_BA_ACC, m.ox, m.cmd);
      free_entry(slot);
      window_remove(s, slot);
    else
      drop_parked(slot);
      xtab[slot].host_open := false;
      xtab[slot].abts := true;
      push_sched(W_ABTS, slot, m.cmd, 0);
    end;
  end;
  retry_grants();
end;

-- Proxy: one west event from the remote
rule "proxy west event"
  wan_west.count > 0 & engine_room()
==>
var m: WanWestMsg;
var s: StreamId;
var slot: SlotId;
var entry: Entry;
begin
  m := wan_west.items[1];
  pop_wan_west();
  slot := m.slot;
  if !xtab[slot].valid then
    error "remote frame for a free entry";
  end;
  if xtab[slot].gen != m.gen then
    error "remote frame for an older generation";
  end;
  entry := xtab[slot];
  s := stream_of(entry.cmd);

  switch m.kind
  case R_XFER_RDY:
    assert entry.cmd_out & is_write(entry.cmd) "transfer-ready for a parked command";
    xtab[slot].burst := true;
    release_data(slot);

  case R_GOOD, R_ERROR:
    assert window_has(s, slot) & window[s].slots[1] = slot "remote status out of window order";
    if entry.early & m.kind = R_GOOD then
      free_entry(slot);
      window_remove(s, slot);
    elsif entry.early then
      drop_parked(slot);
      window[s].deferred := true;
      abort_younger(s);
      free_entry(slot);
      window_remove(s, slot);
    else
      drop_parked(slot);
      if m.kind = R_GOOD then
        send_host(F_GOOD, entry.ox, entry.cmd);
      else
        send_host(F_CHECK, entry.ox, entry.cmd);
      end;

      -- Keep an aborted entry until its basic link reply, which follows the status
      if !entry.abts then
        free_entry(slot);
      end;
      window_remove(s, slot);
    end;

  case R_BA_ACC, R_BA_RJT:
    assert entry.abts "basic link reply without ABTS";
    if m.kind = R_BA_ACC then
      send_host(F_BA_ACC, entry.ox, entry.cmd);
    else
      send_host(F_BA_RJT, entry.ox, entry.cmd);
    end;
    free_entry(slot);
    if window_has(s, slot) then
      window_remove(s, slot);
    end;
  end;
  retry_grants();
end;

-- Scheduler: one frame from the buffer to the WAN
rule "scheduler sends"
  sched.count > 0 & wan_east.count < WAN_DEPTH
==>
begin
  push_wan_east(sched.items[1]);
  pop_sched();
  used_rows := used_rows - 1;
  retry_grants();
end;

-- Remote target
rule "remote receives"
  wan_east.count > 0 & wan_west.count < WAN_DEPTH
==>
var m: WanEastMsg;
var s: StreamId;
begin
  m := wan_east.items[1];
  pop_wan_east();
  s := stream_of(m.cmd);

  switch m.kind
  case W_FOREIGN:
    error "remote got a frame with the host OX_ID";
  case W_CMND:
    if target[m.slot].open then
      error "two open exchanges share one proxy OX_ID";
    end;
    target[m.slot].open := true;
    target[m.slot].gen := m.gen;
    target[m.slot].cmd := m.cmd;
    target[m.slot].phase := T_NEW;
    target[m.slot].rcvd := 0;
  case W_DATA:
    -- Data still on the WAN after an early status is discarded
    if target[m.slot].open then
      assert target[m.slot].gen = m.gen & target[m.slot].cmd = m.cmd "data for another exchange";
      assert target[m.slot].phase = T_XFER_SENT & m.frame = target[m.slot].rcvd + 1 "data out of order";
      target[m.slot].rcvd := m.frame;
    end;
  case W_ABTS:
    if target[m.slot].open & target[m.slot].gen = m.gen then
      undefine target[m.slot];
      target[m.slot].open := false;
      send_proxy(R_BA_ACC, m.slot, m.gen);
    else
      send_proxy(R_BA_RJT, m.slot, m.gen);
    end;
  end;
end;

ruleset slot: SlotId do
  rule "remote asks for data"
    target[slot].open & wan_west.count < WAN_DEPTH
    & target[slot].phase = T_NEW & is_write(target[slot].cmd)
  ==>
  begin
    target[slot].phase := T_XFER_SENT;
    send_proxy(R_XFER_RDY, slot, target[slot].gen);
  end;

  rule "remote completes"
    target[slot].open & wan_west.count < WAN_DEPTH
    & (!is_write(target[slot].cmd) | target[slot].rcvd = FRAMES)
  ==>
  var s: StreamId;
  var c: CmdId;
  begin
    c := target[slot].cmd;
    s := stream_of(c);
    if is_write(c) then
      assert !untold_failure[s] "remote wrote a block after a failed one";
      assert block_of(c) > last_written[s] "blocks written out of host order";
      last_written[s] := block_of(c);
    end;
    send_proxy(R_GOOD, slot, target[slot].gen);
    undefine target[slot];
    target[slot].open := false;
  end;

  rule "remote fails"
    target[slot].open & wan_west.count < WAN_DEPTH & errors_left > 0
  ==>
  var s: StreamId;
  begin
    s := stream_of(target[slot].cmd);
    errors_left := errors_left - 1;
    remote_errors[s] := remote_errors[s] + 1;
    untold_failure[s] := true;
    send_proxy(R_ERROR, slot, target[slot].gen);
    undefine target[slot];
    target[slot].open := false;
  end;
end;

-- Quiescence
rule "all done"
  host[0].phase = H_DONE & host[1].phase = H_DONE & fc_east.count = 0 & fc_west.count = 0 &
  wan_east.count = 0 & wan_west.count = 0 & sched.count = 0
==>
begin
  for s: StreamId do
    assert host_told[s] = remote_errors[s] "remote error never reported to the host";
    assert host_told[s] > 0 | last_written[s] = good_blocks[s] "good status for a block never written";
    assert window[s].count = 0 & !window[s].deferred "stream left busy";
  end;
  assert used_rows = 0 & promised_rows = 0 "buffer rows leaked";
  assert forall slot: SlotId do !xtab[slot].valid & !target[slot].open end "exchange left open";
end;

invariant "host told no more than the remote failed"
  forall s: StreamId do host_told[s] <= remote_errors[s] end;

