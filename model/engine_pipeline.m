-- Engine pipeline model

-- Cut to run within five minutes. Left out: ABTS (its entry update equals that
-- of a last data frame), remote transfer-ready, grants and rows, the stream
-- pool, the decision queues, and a stretched div2 cycle, which only repeats the
-- SRAM read before the same write. A run takes at most four commands and two
-- login writes, and the remote answers only exchanges that the proxy opened.

const
  SETS: 2;
  WAYS: 2;
  KEYS: 2;
  GENS: 2;
  LOGINS: 1;
  WINDOW: 2;
  COMMANDS: 4;
  LOGIN_WRITES: 2;

type
  SetId: 0..SETS - 1;
  WayId: 0..WAYS - 1;
  KeyId: 0..KEYS - 1;
  Gen: 0..GENS - 1;
  LoginId: 0..LOGINS - 1;

  Entry: record
    key: KeyId;
    gen: Gen;
    host_open: boolean;
  end;

  SetRead: array [WayId] of Entry;

  LoginEntry: record
    accel: boolean;
    tape: boolean;
  end;

  EventKind: enum { EV_CMND, EV_DATA, EV_RSP_GOOD, EV_RSP_ERROR, EV_LOGIN };

  Event: record
    kind: EventKind;
    key: KeyId;
    set: SetId;
    way: WayId;
    gen: Gen;
    login: LoginId;
    value: LoginEntry;
    enable: boolean;
  end;

  -- Event with the set and login table words read in the middle of E0
  Stage: record
    busy: boolean;
    event: Event;
    ways: SetRead;
    login: LoginEntry;
  end;

  WriteBack: record
    busy: boolean;
    to_login: boolean;
    set: SetId;
    way: WayId;
    entry: Entry;
    login: LoginId;
    value: LoginEntry;
  end;

  Window: record
    count: 0..WINDOW;
    slots: array [1..WINDOW] of record set: SetId; way: WayId; end;
  end;

var
  -- SRAMs on the core clock
  xtab: array [SetId] of SetRead;
  login_ram: array [LoginId] of LoginEntry;

  -- Flops on div2
  valid: array [SetId] of array [WayId] of boolean;
  login_valid: array [LoginId] of boolean;
  window: Window;
  e0: Stage;
  e1: Stage;
  wb: WriteBack;
  wb_before: WriteBack;
  stall: 0..2;
  commands_left: 0..COMMANDS;
  login_writes_left: 0..LOGIN_WRITES;

  -- Reference: the table as if every event were applied at once in order
  ref_xtab: array [SetId] of SetRead;
  ref_login: array [LoginId] of LoginEntry;

function set_of(k: KeyId): SetId;
begin
  return k % SETS;
end;

function login_of(k: KeyId): LoginId;
begin
  return k % LOGINS;
end;

function event_set(e: Event): SetId;
begin
  if e.kind = EV_RSP_GOOD | e.kind = EV_RSP_ERROR then
    return e.set;
  else
    return set_of(e.key);
  end;
end;

procedure window_drop(s: SetId; w: WayId; younger: boolean);
var k: 0..WINDOW;
var found: boolean;
begin
  k := 0;
  found := false;
  for i := 1 to WINDOW do
    if i <= window.count then
      if window.slots[i].set = s & window.slots[i].way = w then
        found := true;
      elsif found & younger then
        valid[window.slots[i].set][window.slots[i].way] := false;
      else
        k := k + 1;
        window.slots[k] := window.slots[i];
      end;
    end;
  end;
  for i := 1 to WINDOW do
    if i > k then undefine window.slots[i]; end;
  end;
  window.count := k;
end;

-- Stage E1: compare, update and decide on the bypassed view
procedure execute(e: Event; view: SetRead; login: LoginEntry);
var s: SetId;
var hit: 0..WAYS;
var free: 0..WAYS;
var entry: Entry;
begin
  undefine wb;
  wb.busy := false;
  if e.kind = EV_LOGIN then
    login_valid[e.login] := e.enable;
    wb.busy := true;
    wb.to_login := true;
    wb.login := e.login;
    wb.value := e.value;
    ref_login[e.login] := e.value;
    return;
  end;
  s := event_set(e);

  -- Host-side lookup
  hit := WAYS;
  free := WAYS;
  for w: WayId do
    if e.kind != EV_RSP_GOOD & e.kind != EV_RSP_ERROR then
      if valid[s][w] & view[w].host_open & view[w].key = e.key then
        hit := w;
      end;
    end;
    if !valid[s][w] & free = WAYS then
      free := w;
    end;
  end;

  switch e.kind
  case EV_CMND:
    if !login_valid[login_of(e.key)] | !login.accel | hit < WAYS | free = WAYS then
      return;
    end;
    if login.tape & window.count = WINDOW then
      return;
    end;
    entry.key := e.key;
    entry.gen := (view[free].gen + 1) % GENS;
    entry.host_open := true;
    valid[s][free] := true;
    if login.tape then
      window.count := window.count + 1;
      window.slots[window.count].set := s;
      window.slots[window.count].way := free;
    end;
    hit := free;

  case EV_DATA:
    if hit = WAYS then return; end;
    entry := view[hit];
    entry.key := 0;
    entry.host_open := false;

  case EV_RSP_GOOD, EV_RSP_ERROR:
    hit := e.way;
    if !valid[s][hit] | view[hit].gen != e.gen then return; end;
    entry := view[hit];
    entry.key := 0;
    entry.host_open := false;
    valid[s][hit] := false;
    window_drop(s, hit, e.kind = EV_RSP_ERROR);
  end;

  wb.busy := true;
  wb.to_login := false;
  wb.set := s;
  wb.way := hit;
  wb.entry := entry;
  ref_xtab[s][hit] := entry;
end;

startstate "reset"
begin
  for s: SetId do
    for w: WayId do
      clear xtab[s][w];
      valid[s][w] := false;
    end;
  end;
  for l: LoginId do
    clear login_ram[l];
    login_valid[l] := false;
  end;
  ref_xtab := xtab;
  ref_login := login_ram;
  window.count := 0;
  undefine window.slots;
  undefine e0;
  e0.busy := false;
  undefine e1;
  e1.busy := false;
  undefine wb;
  wb.busy := false;
  undefine wb_before;
  wb_before.busy := false;
  stall := 0;
  commands_left := COMMANDS;
  login_writes_left := LOGIN_WRITES;
end;

-- One div2 cycle: the SRAM read in the middle of it, E1 on the bypassed view,
-- then the div2 edge with the SRAM write and the stage shift
procedure div2_cycle(arriving: boolean; incoming: Event);
var view: SetRead;
var s: SetId;
begin
  -- Read the set and the login word for the event in E0
  if e0.busy then
    if e0.event.kind != EV_LOGIN then
      e0.ways := xtab[event_set(e0.event)];
    end;
    if e0.event.kind = EV_CMND then
      e0.login := login_ram[login_of(e0.event.key)];
    end;
  end;

  -- Bypass the two writes that land after that read
  if e1.busy & e1.event.kind != EV_LOGIN then
    view := e1.ways;
    s := event_set(e1.event);
    if wb_before.busy & !wb_before.to_login then
      if wb_before.set = s then
        view[wb_before.way] := wb_before.entry;
      end;
    end;
    if wb.busy & !wb.to_login then
      if wb.set = s then
        view[wb.way] := wb.entry;
      end;
    end;

    assert view = ref_xtab[s] "event acts on an entry older than the last one written";
    if e1.event.kind = EV_CMND then
      assert e1.login = ref_login[login_of(e1.event.key)] "command acts on a stale login entry";
    end;
  end;

  -- Write at the div2 edge
  if wb.busy then
    if wb.to_login then
      login_ram[wb.login] := wb.value;
    else
      xtab[wb.set][wb.way] := wb.entry;
    end;
  end;
  wb_before := wb;

  if e1.busy then
    execute(e1.event, view, e1.login);
  else
    undefine wb;
    wb.busy := false;
  end;

  -- Shift the stages and take the next event
  e1 := e0;
  undefine e0;
  e0.busy := false;
  if stall > 0 then
    stall := stall - 1;
  end;
  if arriving then
    e0.busy := true;
    e0.event := incoming;

    -- Hold the queue for two cycles behind a login write, which has no bypass
    if incoming.kind = EV_LOGIN then
      stall := 2;
    end;
  end;
end;

rule "idle cycle"
  true
==>
var none: Event;
begin
  undefine none;
  div2_cycle(false, none);
end;

ruleset kind: EventKind; key: KeyId do
  rule "host event"
    stall = 0
    & ((kind = EV_CMND & commands_left > 0)
       | (kind = EV_DATA & exists w: WayId do valid[set_of(key)][w] & ref_xtab[set_of(key)][w].host_open end))
  ==>
  var incoming: Event;
  begin
    undefine incoming;
    if kind = EV_CMND then
      commands_left := commands_left - 1;
    end;
    incoming.kind := kind;
    incoming.key := key;
    div2_cycle(true, incoming);
  end;
end;

-- The remote answers only exchanges that the proxy opened
ruleset kind: EventKind; set: SetId; way: WayId do
  rule "remote status"
    stall = 0 & (kind = EV_RSP_GOOD | kind = EV_RSP_ERROR) & valid[set][way]
  ==>
  var incoming: Event;
  begin
    undefine incoming;
    incoming.kind := kind;
    incoming.set := set;
    incoming.way := way;
    incoming.gen := ref_xtab[set][way].gen;
    div2_cycle(true, incoming);
  end;
end;

ruleset login: LoginId; accel: boolean; tape: boolean; enable: boolean do
  rule "login write"
    stall = 0 & login_writes_left > 0 & (enable -> accel) & (!enable -> (!accel & !tape))
  ==>
  var incoming: Event;
  begin
    undefine incoming;
    login_writes_left := login_writes_left - 1;
    incoming.kind := EV_LOGIN;
    incoming.login := login;
    incoming.value.accel := accel;
    incoming.value.tape := tape;
    incoming.enable := enable;
    div2_cycle(true, incoming);
  end;
end;

invariant "one entry per key"
  forall s: SetId do
    forall w: WayId do
      forall v: WayId do
        (w != v & valid[s][w] & valid[s][v] & ref_xtab[s][w].host_open & ref_xtab[s][v].host_open)
          -> ref_xtab[s][w].key != ref_xtab[s][v].key
      end
    end
  end;

invariant "window holds valid entries"
  forall i: 1..WINDOW do
    i <= window.count -> valid[window.slots[i].set][window.slots[i].way]
  end;

invariant "SRAM settles to the reference"
  !wb.busy ->
    (xtab = ref_xtab & login_ram = ref_login);
