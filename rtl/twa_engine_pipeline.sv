// Exchange engine pipeline
module twa_engine_pipeline
  import twa_pkg::*;
  import twa_engine_pkg::*;
#(
  parameter int TAPE_STREAMS = 16,
  parameter int WINDOW_DEPTH = 8
) (
  input  logic core_clk,
  input  logic div2_clk,
  input  logic core_reset,
  input  logic div2_end,

  input  engine_event_t event_data,
  input  logic event_valid,

  output logic way0_ce,
  output logic way0_we,
  output logic [7:0] way0_addr,
  output logic [127:0] way0_wdata,
  input  logic [127:0] way0_rdata,
  output logic way1_ce,
  output logic way1_we,
  output logic [7:0] way1_addr,
  output logic [127:0] way1_wdata,
  input  logic [127:0] way1_rdata,
  output logic login_ce,
  output logic login_we,
  output logic [LOGIN_W-1:0] login_addr,
  output logic [63:0] login_wdata,
  input  logic [63:0] login_rdata,

  input  logic [ROW_W:0] free_rows,
  input  logic [ROW_W:0] freed_rows,

  output queued_command_t command_data,
  output logic command_push,
  output west_decision_t decision_data,
  output logic decision_push,
  output queued_proxy_t proxy_data,
  output logic proxy_push,
  output engine_counts_t counts,

  output logic grant_request,
  output logic [SLOT_W-1:0] grant_slot,
  output logic [XCHG_IDX_W-1:0] grant_xchg,
  output logic [LOGIN_W-1:0] grant_login,
  input  logic grant_taken,
  output logic step_request,
  output logic [STREAM_W-1:0] step_stream,
  output logic [XCHG_IDX_W-1:0] step_xchg,
  output logic [2:0] step_gen,
  output logic [LOGIN_W-1:0] step_login,
  input  logic step_taken,

  output logic [7:0] streams_in_use,
  output logic east_hold
);

  typedef struct packed {
    logic active;
    logic [7:0] set;
    logic way;
    xchg_entry_t entry;
    logic valid;
  } exchange_write_t;

  typedef struct packed {
    logic active;
    logic [LOGIN_W-1:0] index;
    login_entry_t entry;
    logic valid;
  } login_write_record_t;

  localparam logic [7:0] STATUS_GOOD = 8'h00;

  // Valid bits beside the SRAMs
  logic [XCHG_SETS-1:0] exchange_valid [2];
  logic [LOGINS-1:0] login_valid;

  // Write-back records
  exchange_write_t wb_exchange;
  login_write_record_t wb_login;
  xchg_entry_t previous_exchange_entry;

  // E0 stage

  engine_event_t e0_event;
  logic e0_valid;
  logic [7:0] e0_set;
  logic [LOGIN_W-1:0] e0_login;
  logic e0_read_exchange;
  logic e0_read_login;

  always_ff @(posedge div2_clk) begin
    e0_event <= event_data;
    if (core_reset) begin
      e0_valid <= 1'b0;
    end else begin
      e0_valid <= event_valid;
    end
  end

  // Hash the keys
  always_comb begin
    e0_set = e0_event.ox_id[7:0];
    e0_login = e0_event.login;
    case (e0_event.kind)
      KIND_EAST: begin
        e0_set = set_hash(e0_event.s_id, e0_event.ox_id, e0_event.port);
        e0_login = login_hash(e0_event.d_id, e0_event.s_id);
      end
      KIND_WEST: begin
        e0_login = login_hash(e0_event.s_id, e0_event.d_id);
      end
      KIND_LOGIN: begin
        e0_login = login_hash(e0_event.d_id, e0_event.s_id);
      end
      default: begin
      end
    endcase
  end

  assign e0_read_exchange = e0_valid && e0_event.kind != KIND_LOGIN;
  assign e0_read_login = e0_valid && e0_event.kind != KIND_DONE;

  // Rows of the east frame entering E1
  logic [ROW_W:0] e0_rows;

  assign e0_rows = (e0_valid && e0_event.kind == KIND_EAST) ? e0_event.rows : '0;

  // Drive the SRAM ports
  // Each SRAM reads in the first half of a div2 cycle and writes on the div2
  // edge, so a write lands after the reads of the next two events.
  logic read_slot;
  logic write_slot;

  assign read_slot = !div2_end;
  assign write_slot = div2_end;

  assign way0_ce = (read_slot && e0_read_exchange) || (write_slot && wb_exchange.active && !wb_exchange.way);
  assign way0_we = write_slot && wb_exchange.active && !wb_exchange.way;
  assign way0_addr = write_slot ? wb_exchange.set : e0_set;
  assign way0_wdata = wb_exchange.entry;
  assign way1_ce = (read_slot && e0_read_exchange) || (write_slot && wb_exchange.active && wb_exchange.way);
  assign way1_we = write_slot && wb_exchange.active && wb_exchange.way;
  assign way1_addr = write_slot ? wb_exchange.set : e0_set;
  assign way1_wdata = wb_exchange.entry;
  assign login_ce = (read_slot && e0_read_login) || (write_slot && wb_login.active);
  assign login_we = write_slot && wb_login.active;
  assign login_addr = write_slot ? wb_login.index : e0_login;
  assign login_wdata = wb_login.entry;

  // E1 stage

  engine_event_t e1_event;
  logic e1_valid;
  logic [7:0] e1_set;
  logic [LOGIN_W-1:0] e1_login;
  xchg_entry_t e1_way_data [2];
  login_entry_t e1_login_data;
  logic e1_way_valid [2];
  logic e1_login_valid;
  logic [1:0] e1_match_wb;
  logic [1:0] e1_match_previous;

  // Capture the read data at the div2 edge right after the read
  always_ff @(posedge div2_clk) begin
    e1_event <= e0_event;
    e1_set <= e0_set;
    e1_login <= e0_login;
    e1_way_data[0] <= way0_rdata;
    e1_way_data[1] <= way1_rdata;
    e1_login_data <= login_rdata;
    e1_way_valid[0] <= exchange_valid[0][e0_set];
    e1_way_valid[1] <= exchange_valid[1][e0_set];
    e1_login_valid <= login_valid[e0_login];
    if (core_reset) begin
      e1_valid <= 1'b0;
      e1_match_previous <= 2'b00;
    end else begin
      e1_valid <= e0_valid;
      e1_match_previous[0] <= wb_exchange.active && wb_exchange.set == e0_set && !wb_exchange.way;
      e1_match_previous[1] <= wb_exchange.active && wb_exchange.set == e0_set && wb_exchange.way;
    end
  end

  // Bypass the two writes that land after the read
  xchg_entry_t way_entry [2];
  logic way_live [2];
  login_entry_t login_entry;
  logic login_live;

  // The arbiter holds events for two div2 cycles after a login write, so the
  // login word needs no bypass.
  assign login_entry = e1_login_data;
  assign login_live = e1_login_valid;

  logic [1:0] bypass_wb;
  logic [1:0] bypass_previous;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      bypass_wb[w] = e1_match_wb[w];
      bypass_previous[w] = e1_match_previous[w] && !bypass_wb[w];
      if (bypass_wb[w]) begin
        way_entry[w] = wb_exchange.entry;
        way_live[w] = wb_exchange.valid;
      end else if (bypass_previous[w]) begin
        way_entry[w] = previous_exchange_entry;
        way_live[w] = e1_way_valid[w];
      end else begin
        way_entry[w] = e1_way_data[w];
        way_live[w] = e1_way_valid[w];
      end
    end
  end

  // Classify the frame
  logic is_fcp;
  logic is_command;
  logic is_data;
  logic is_transfer;
  logic is_response;
  logic is_abort;
  logic is_abort_answer;
  logic crc_bad;

  assign is_fcp = e1_event.type_code == TYPE_FCP;
  assign is_command = is_fcp && e1_event.r_ctl == RCTL_FCP_CMND;
  assign is_data = is_fcp && e1_event.r_ctl == RCTL_FCP_DATA;
  assign is_transfer = is_fcp && e1_event.r_ctl == RCTL_FCP_XFER_RDY;
  assign is_response = is_fcp && e1_event.r_ctl == RCTL_FCP_RSP;
  assign is_abort = e1_event.type_code == TYPE_BLS && e1_event.r_ctl == RCTL_ABTS;
  assign is_abort_answer = e1_event.type_code == TYPE_BLS
                           && (e1_event.r_ctl == RCTL_BA_ACC || e1_event.r_ctl == RCTL_BA_RJT);
  assign crc_bad = !e1_event.crc_ok;

  // Rows of the east frame decided in E1
  logic [ROW_W:0] e1_rows;

  assign e1_rows = (e1_valid && e1_event.kind == KIND_EAST) ? e1_event.rows : '0;

  // Check the login
  logic east_kind;
  logic west_kind;
  logic [23:0] remote_id;
  logic [23:0] local_id;
  logic login_hit;
  logic accelerated;
  logic tape_login;
  logic east_managed;

  assign east_kind = e1_event.kind == KIND_EAST;
  assign west_kind = e1_event.kind == KIND_WEST;
  assign remote_id = west_kind ? e1_event.s_id : e1_event.d_id;
  assign local_id = west_kind ? e1_event.d_id : e1_event.s_id;
  assign login_hit = login_live && login_entry.remote_did == remote_id && login_entry.local_sid == local_id;
  assign accelerated = login_hit && (login_entry.write_accel || login_entry.tape);
  assign tape_login = login_hit && login_entry.tape;
  assign east_managed = east_kind && !e1_event.foreign && accelerated;

  // Compare tags and pick the way
  logic [1:0] key_match;
  logic east_hit;
  logic set_full;
  logic target_way;
  xchg_entry_t entry;
  logic live;

  xchg_entry_t way0_entry;
  xchg_entry_t way1_entry;

  assign way0_entry = way_entry[0];
  assign way1_entry = way_entry[1];

  // Compare the key with each bypass source and select the result
  // The bypass select then runs beside the compare and not in front of it.
  logic wb_key_equal;
  logic previous_key_equal;
  logic [1:0] read_key_equal;

  assign wb_key_equal = wb_exchange.valid && wb_exchange.entry.host_open
                        && wb_exchange.entry.host_oxid == e1_event.ox_id && wb_exchange.entry.login == e1_login;
  assign previous_key_equal = previous_exchange_entry.host_open && previous_exchange_entry.host_oxid == e1_event.ox_id
                              && previous_exchange_entry.login == e1_login;

  for (genvar w = 0; w < 2; w++) begin : gen_read_key
    xchg_entry_t read_entry;

    assign read_entry = e1_way_data[w];
    assign read_key_equal[w] = read_entry.host_open && read_entry.host_oxid == e1_event.ox_id
                               && read_entry.login == e1_login;
  end

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      if (bypass_wb[w]) begin
        key_match[w] = wb_key_equal;
      end else if (bypass_previous[w]) begin
        key_match[w] = e1_way_valid[w] && previous_key_equal;
      end else begin
        key_match[w] = e1_way_valid[w] && read_key_equal[w];
      end
    end
  end

  assign east_hit = key_match != 2'b00;
  assign set_full = way_live[0] && way_live[1];
  always_comb begin
    if (!east_kind) begin
      target_way = e1_event.ox_id[8];
    end else if (east_hit) begin
      target_way = !key_match[0];
    end else begin
      target_way = way_live[0];
    end
  end
  assign entry = target_way ? way1_entry : way0_entry;
  assign live = way_live[target_way];

  // Closed host sides
  // A tape write with early status is closed after all its data. Any other
  // closed host side was closed by a forwarded ABTS, whose answer is awaited.
  logic early_status;
  logic abort_pending;

  assign early_status = entry.proxied && entry.stream != NO_STREAM && !entry.host_open
                        && entry.rcvd_words == entry.dl_words;
  assign abort_pending = !entry.host_open && !early_status;

  // Stream and slot lookups
  logic stream_key_match;
  logic [STREAM_W-1:0] stream_key;
  logic stream_deferred;
  logic [3:0] stream_sense_key;
  logic stream_empty;
  logic stream_full;
  logic pool_free;
  logic [STREAM_W-1:0] free_stream;
  logic oldest_match;
  logic [STREAM_W-1:0] oldest_stream;
  logic oldest_younger;
  logic command_released;
  logic stream_unwinding;
  logic member_unwinding;
  logic member_deferred;
  logic [3:0] member_sense_key;
  window_entry_t head_entry;
  logic head_ready;
  logic head_deferred;
  logic [3:0] head_sense_key;
  stream_op_t stream_op;

  twa_stream_table #(
    .TAPE_STREAMS(TAPE_STREAMS),
    .WINDOW_DEPTH(WINDOW_DEPTH)
  ) u_streams (
    .clk(div2_clk),
    .reset(core_reset),
    .key_login(e1_login),
    .key_lun(e1_event.lun),
    .key_match(stream_key_match),
    .key_stream(stream_key),
    .key_deferred(stream_deferred),
    .key_sense_key(stream_sense_key),
    .key_empty(stream_empty),
    .key_full(stream_full),
    .key_unwinding(stream_unwinding),
    .pool_free(pool_free),
    .free_stream(free_stream),
    .oldest_xchg({e1_event.ox_id[8], e1_set}),
    .oldest_gen(e1_event.ox_id[11:9]),
    .oldest_match(oldest_match),
    .oldest_stream(oldest_stream),
    .oldest_younger(oldest_younger),
    .member_stream(entry.stream),
    .member_xchg({target_way, e1_set}),
    .member_gen(entry.gen),
    .member_released(command_released),
    .member_unwinding(member_unwinding),
    .member_deferred(member_deferred),
    .member_sense_key(member_sense_key),
    .step_stream(STREAM_W'(e1_event.unit)),
    .step_head(head_entry),
    .step_ready(head_ready),
    .step_deferred(head_deferred),
    .step_sense_key(head_sense_key),
    .op(stream_op),
    .step_taken(step_taken),
    .step_done(e1_valid && e1_event.kind == KIND_STEP),
    .step_request(step_request),
    .step_request_stream(step_stream),
    .step_request_xchg(step_xchg),
    .step_request_gen(step_gen),
    .step_request_login(step_login),
    .streams_in_use(streams_in_use)
  );

  // Find a released tape write whose remote frame is lost
  // Such a write must get no early status while its host can still abort it,
  // because the remote never sends the lost frame again.
  logic lost_tape_frame;

  assign lost_tape_frame = entry.proxied && entry.stream != NO_STREAM && entry.host_open && oldest_match;

  slot_view_t [1:0] way_slot;
  slot_view_t slot;
  logic slot_available;
  logic [SLOT_W-1:0] free_slot;
  logic [1:0][15:0] way_remaining;
  logic [1:0] way_open;
  logic [15:0] grant_remaining;
  logic grant_open;
  logic grant_fits;
  logic [15:0] grant_words;
  logic [15:0] grant_after;
  logic [8:0] grant_rows;
  logic any_waiting;
  logic open_waiting;
  slot_op_t slot_op;
  logic reserve_hit;
  logic [9:0] short_rows;

  twa_grant_control u_grants (
    .clk(div2_clk),
    .reset(core_reset),
    .free_rows(free_rows),
    .freed_rows(freed_rows),
    .entry_rows(e0_rows),
    .decided_rows(e1_rows),
    .deciding_rows((east_kind && is_data) ? e1_event.rows : '0),
    .lookup_set(e0_set),
    .lookup_way(target_way),
    .way_slot(way_slot),
    .slot(slot),
    .slot_available(slot_available),
    .free_slot(free_slot),
    .grant_remaining(way_remaining),
    .grant_frame_words(login_entry.frame_words),
    .grant_burst_open(way_open),
    .grant_fits(grant_fits),
    .grant_words(grant_words),
    .grant_after(grant_after),
    .grant_rows(grant_rows),
    .any_waiting(any_waiting),
    .open_waiting(open_waiting),
    .op(slot_op),
    .retry_taken(grant_taken),
    .retry_done(e1_valid && e1_event.kind == KIND_GRANT),
    .retry_request(grant_request),
    .retry_slot(grant_slot),
    .retry_xchg(grant_xchg),
    .retry_login(grant_login),
    .reserve_hit(reserve_hit),
    .short_rows(short_rows)
  );

  // Decide what a command does
  logic [15:0] dl_words;
  logic dl_ok;
  logic proxiable;
  logic take_stream;
  logic joins;
  logic parks;
  logic [STREAM_W-1:0] join_stream;
  logic command_path;
  logic busy_reply;
  logic deferred_reply;
  logic allocate;
  logic first_grant;

  assign dl_words = e1_event.length[17:2];
  assign dl_ok = e1_event.length[1:0] == 2'b00 && e1_event.length[31:18] == '0 && dl_words != '0;
  assign proxiable = e1_event.wrdata && login_hit && login_entry.write_accel && dl_ok && slot_available;
  assign take_stream = tape_login && !stream_key_match && proxiable && pool_free;
  assign joins = (tape_login && stream_key_match) || take_stream;
  assign parks = tape_login && stream_key_match && !stream_empty;
  assign join_stream = take_stream ? free_stream : stream_key;
  assign command_path = e1_valid && east_managed && !crc_bad && is_command && !east_hit;
  assign deferred_reply = command_path && tape_login && stream_key_match && stream_deferred;
  assign busy_reply = command_path && !deferred_reply
                      && (set_full || (tape_login && stream_key_match && (stream_full || stream_unwinding)));
  assign allocate = command_path && !busy_reply && !deferred_reply;
  assign first_grant = allocate && proxiable;

  // Decide what a data frame does
  logic data_path;
  logic aborted_data;
  logic in_order;
  logic [15:0] received;
  logic chunk_end;
  logic data_complete;
  logic next_grant;
  logic retry_path;

  assign data_path = e1_valid && east_managed && !crc_bad && is_data && east_hit && entry.proxied
                     && !aborted_data;
  assign aborted_data = entry.stream != NO_STREAM && member_unwinding;
  assign in_order = e1_event.param[1:0] == 2'b00 && e1_event.param[31:18] == '0
                    && e1_event.param[17:2] == entry.rcvd_words;
  assign received = entry.rcvd_words + {6'b0, e1_event.words};
  assign chunk_end = data_path && in_order && slot.hit && !slot.slot.waiting
                     && {6'b0, e1_event.words} >= {4'b0, slot.slot.chunk_left};
  assign data_complete = chunk_end && slot.slot.after == '0;
  assign next_grant = chunk_end && slot.slot.after != '0;
  assign retry_path = e1_valid && e1_event.kind == KIND_GRANT && slot.hit && slot.index == SLOT_W'(e1_event.unit)
                      && slot.slot.waiting && (slot.slot.burst_open || !open_waiting);

  // Ask for a chunk grant
  // A new command waits behind every waiting exchange, and an exchange with
  // an open remote burst only behind others with an open burst.
  logic grant_wanted;
  logic grant_now;
  logic [15:0] grant_start;

  assign grant_wanted = first_grant || next_grant || retry_path;

  // Give the grant sizing the words left and the burst state of each way
  for (genvar w = 0; w < 2; w++) begin : gen_grant_way
    slot_view_t slot_of_way;
    xchg_entry_t entry_of_way;
    logic [15:0] received_of_way;

    assign slot_of_way = way_slot[w];
    assign entry_of_way = way_entry[w];
    assign received_of_way = entry_of_way.rcvd_words + {6'b0, e1_event.words};
    assign way_remaining[w] = is_command ? dl_words : slot_of_way.slot.after;
    assign way_open[w] = !is_command && ((e1_event.kind == KIND_GRANT) ? slot_of_way.slot.burst_open
                                                                       : entry_of_way.burst_end_words > received_of_way);
  end

  assign grant_remaining = way_remaining[target_way];
  assign grant_open = way_open[target_way];

  always_comb begin
    if (is_command) begin
      grant_start = '0;
    end else if (e1_event.kind == KIND_GRANT) begin
      grant_start = entry.rcvd_words;
    end else begin
      grant_start = received;
    end
  end
  assign grant_now = grant_wanted && grant_fits && (retry_path || (grant_open ? !open_waiting : !any_waiting));

  // Proxy OX_ID and frame rows
  logic [2:0] gen;
  logic [15:0] proxy_ox;
  logic [8:0] frame_rows;
  logic [8:0] promise_drop;

  assign gen = allocate ? entry.gen + 3'd1 : entry.gen;
  assign proxy_ox = {4'b0, gen, target_way, e1_set};
  assign frame_rows = e1_event.rows;
  assign promise_drop = (slot.slot.promise_rows < frame_rows) ? slot.slot.promise_rows : frame_rows;

  // Find a data frame that a held window command cannot take
  // The remote cannot ask for the data of a command that is not released, so
  // such an exchange holds a frame beyond the rows still promised to it only
  // while the rows left free by the frames decided so far, less this frame's
  // own, still cover the rows promised to every other write and both reserves.
  // Rows of younger frames that fc_rx has taken count as free there, as their
  // writes' promises still stand. It also stays below the limit of the east
  // hold. Its frames beyond either are dropped, because holding them would
  // also stop the frames that release or abort the command.
  localparam logic [6:0] WINDOW_HELD_LIMIT = 7'd119;

  logic [8:0] own_promise;
  logic over_promise;
  logic over_limit;

  assign own_promise = slot.hit ? slot.slot.promise_rows : '0;
  assign over_promise = own_promise < frame_rows && {1'b0, own_promise} < short_rows;
  assign over_limit = data_path && in_order && entry.stream != NO_STREAM && !command_released
                      && (entry.parked >= WINDOW_HELD_LIMIT || over_promise);

  // Split a release at its report
  // A chained release takes every parked frame. Frames parked meanwhile are
  // linked on at the report, and frames left by an ended exchange are dropped.
  logic releasing;
  logic [6:0] release_count;
  logic [6:0] frames_sent;
  logic [6:0] frames_left;
  logic release_owned;
  logic slot_complete;

  assign releasing = slot.hit && slot.slot.releasing;
  assign release_count = e1_event.length[6:0];
  assign frames_sent = (e1_event.words[6:0] < release_count) ? e1_event.words[6:0] : release_count;
  assign frames_left = release_count - frames_sent;
  assign release_owned = live && entry.proxied && entry.gen == e1_event.ox_id[11:9] && !abort_pending;
  assign slot_complete = slot.slot.after == '0 && slot.slot.chunk_left == '0 && !slot.slot.waiting;

  // Release again into a burst taken meanwhile
  // A remote burst taken while a release is in flight waits for its report.
  // The frames that the walk left go out then if the stored burst end is no
  // longer the one that the walk used. Frames parked meanwhile follow them at
  // the next report, and until then new frames are parked too.
  logic [1:0] way_renewed;
  logic renewed;
  logic pending_burst;
  logic resend_left;
  logic resend_parked;
  logic resend;
  logic [6:0] resend_frames;

  for (genvar w = 0; w < 2; w++) begin : gen_renewed
    xchg_entry_t entry_of_way;

    assign entry_of_way = way_entry[w];
    assign way_renewed[w] = entry_of_way.burst_end_words != e1_event.param[15:0];
  end

  assign renewed = way_renewed[target_way];
  assign pending_burst = releasing && slot.slot.burst_pending;
  assign resend_left = frames_left != '0 && renewed && (entry.parked == '0 || releasing);
  assign resend_parked = frames_left == '0 && pending_burst && entry.parked != '0;
  assign resend = resend_left || resend_parked;
  assign resend_frames = resend_left ? frames_left : entry.parked;

  // Host side of locally built frames
  logic host_port;
  logic [23:0] host_id;
  logic [23:0] target_id;
  logic [15:0] host_ox;

  assign host_port = east_kind ? e1_event.port : login_entry.port;
  assign host_id = east_kind ? e1_event.s_id : login_entry.local_sid;
  assign target_id = east_kind ? e1_event.d_id : login_entry.remote_did;
  assign host_ox = east_kind ? e1_event.ox_id : entry.host_oxid;

  // New state and decisions
  xchg_entry_t new_entry;
  logic new_valid;
  logic touch;
  logic close_host;
  logic close_exchange;
  sched_cmd_t command0;
  drop_command_t command1;
  logic command0_valid;
  logic command1_valid;
  west_decision_t decision;
  logic decision_valid;
  queued_proxy_t proxy;
  logic proxy_valid;
  engine_counts_t event_counts;
  slot_t slot_next;
  login_write_record_t login_next;
  logic [15:0] burst_end;
  logic [15:0] release_end;
  logic [15:0] release_rxid;
  logic [3:0] remote_sense_key;

  assign burst_end = e1_event.param[17:2] + e1_event.length[17:2];

  // Drop the parked frames as a second command
  assign command1.head_row = entry.head;
  assign command1.frames = entry.parked;
  assign command1.xchg = {target_way, e1_set};
  assign remote_sense_key = (crc_bad || e1_event.sense_key == 4'h0) ? DEFAULT_SENSE_KEY : e1_event.sense_key;

  always_comb begin
    new_entry = entry;
    new_valid = live;
    touch = 1'b0;
    close_host = 1'b0;
    close_exchange = 1'b0;
    command0 = '0;
    command0_valid = 1'b0;
    command1_valid = 1'b0;
    decision = '0;
    decision_valid = 1'b0;
    proxy = '0;
    proxy_valid = 1'b0;
    event_counts = '0;
    stream_op = '0;
    slot_op = '0;
    slot_next = slot.slot;
    login_next = '0;
    release_end = entry.burst_end_words;
    release_rxid = entry.remote_rxid;

    // Fill the command template
    command0.op = SCHED_SEND;
    command0.head_row = e1_event.row;
    command0.frames = 7'd1;
    command0.xchg = {target_way, e1_set};
    command0.ox_id = proxy_ox;

    // Fill the local frame template
    proxy.port = host_port;
    proxy.d_id = host_id;
    proxy.s_id = target_id;
    proxy.ox_id = host_ox;
    proxy.rx_id = proxy_ox;

    // Fill the retire template
    stream_op.stream = oldest_stream;
    stream_op.sense_key = remote_sense_key;

    case (e1_event.kind)
      KIND_EAST: begin
        command0_valid = 1'b1;
        if (crc_bad) begin
          event_counts.east_crc_error = 1'b1;
          if (east_managed && (is_command || is_data || is_abort)) begin
            command0.op = SCHED_DROP;
          end
        end else if (!east_managed) begin
          command0.op = SCHED_SEND;
        end else if (is_command) begin
          if (east_hit) begin
            event_counts.duplicate_command = 1'b1;
          end else if (deferred_reply) begin
            command0.op = SCHED_DROP;
            proxy_valid = 1'b1;
            proxy.kind = PROXY_DEFERRED;
            proxy.rx_id = 16'hFFFF;
            proxy.sense_key = stream_sense_key;
            event_counts.deferred_sent = 1'b1;
            stream_op.action = STREAM_CLEAR_DEFERRED;
            stream_op.stream = stream_key;
          end else if (busy_reply) begin
            command0.op = SCHED_DROP;
            proxy_valid = 1'b1;
            proxy.kind = PROXY_STATUS;
            proxy.rx_id = 16'hFFFF;
            proxy.busy = 1'b1;
            event_counts.busy_sent = 1'b1;
          end else begin
            touch = 1'b1;
            new_valid = 1'b1;
            new_entry = '0;
            new_entry.host_oxid = e1_event.ox_id;
            new_entry.login = e1_login;
            new_entry.gen = gen;
            new_entry.remote_rxid = 16'hFFFF;
            new_entry.host_open = 1'b1;
            new_entry.proxied = proxiable;
            new_entry.stream = joins ? join_stream : NO_STREAM;
            new_entry.dl_words = dl_words;
            command0.rewrite_ox = 1'b1;
            command0_valid = !parks;

            // Join the ordering window
            if (joins) begin
              stream_op.action = STREAM_JOIN;
              stream_op.stream = join_stream;
              stream_op.allocate = take_stream;
              stream_op.login = e1_login;
              stream_op.lun = e1_event.lun;
              stream_op.entry.xchg = {target_way, e1_set};
              stream_op.entry.gen = gen;
              stream_op.entry.command_row = e1_event.row;
              stream_op.released = !parks;
            end

            // Take a grant slot
            if (proxiable) begin
              event_counts.proxied_write = 1'b1;
              slot_op.write = 1'b1;
              slot_op.index = free_slot;
              slot_next = '0;
              slot_next.xchg = {target_way, e1_set};
              slot_next.login = e1_login;
            end
          end
        end else if (is_data) begin
          if (!east_hit) begin
            command0.op = SCHED_DROP;
            event_counts.out_of_order = 1'b1;
          end else if (!entry.proxied) begin
            command0.rewrite_ox = 1'b1;
          end else if (aborted_data) begin
            command0.op = SCHED_DROP;
            event_counts.out_of_order = 1'b1;
            touch = 1'b1;
            new_entry.host_open = 1'b0;
            new_entry.parked = '0;
            close_host = 1'b1;

            // Answer the host of an aborted write at once
            proxy_valid = 1'b1;
            if (member_deferred) begin
              proxy.kind = PROXY_DEFERRED;
              proxy.sense_key = member_sense_key;
              event_counts.deferred_sent = 1'b1;
              stream_op.action = STREAM_CLEAR_DEFERRED;
              stream_op.stream = entry.stream;
            end else begin
              proxy.kind = PROXY_STATUS;
              proxy.busy = 1'b1;
              event_counts.busy_sent = 1'b1;
            end
          end else if (!in_order) begin
            command0.op = SCHED_DROP;
            event_counts.out_of_order = 1'b1;
          end else begin
            touch = 1'b1;
            new_entry.rcvd_words = received;

            // Send or park the frame
            if (entry.parked == '0 && entry.rcvd_words < entry.burst_end_words && !pending_burst) begin
              command0.rewrite_ox = 1'b1;
              command0.rewrite_rx = 1'b1;
              command0.reseq = 1'b1;
              command0.seq_cnt = {8'h0, entry.seq_cnt};
              new_entry.seq_cnt = entry.seq_cnt + 8'd1;
            end else if (entry.parked == '0) begin
              command0_valid = 1'b0;
              new_entry.head = e1_event.row;
              new_entry.tail = e1_event.row;
              new_entry.parked = 7'd1;
            end else begin
              command0.op = SCHED_LINK;
              command0.head_row = entry.tail;
              command0.link_row = e1_event.row;
              new_entry.tail = e1_event.row;
              new_entry.parked = entry.parked + 7'd1;
            end

            // Count the frame against its chunk
            if (slot.hit) begin
              slot_op.write = 1'b1;
              slot_op.index = slot.index;
              slot_op.release_rows = promise_drop;
              slot_next.promise_rows = slot.slot.promise_rows - promise_drop;
              slot_next.burst_open = entry.burst_end_words > received;
              if (chunk_end) begin
                slot_next.chunk_left = '0;
              end else if (!slot.slot.waiting) begin
                slot_next.chunk_left = slot.slot.chunk_left - 12'(e1_event.words);
              end
              if (data_complete && !releasing) begin
                slot_op.free = 1'b1;
                slot_op.release_rows = slot.slot.promise_rows;
                slot_op.arm = 1'b1;
              end
              if (data_complete && entry.stream != NO_STREAM) begin
                proxy_valid = 1'b1;
                proxy.kind = PROXY_STATUS;
                new_entry.host_open = 1'b0;
              end
            end
          end
        end else if (is_abort) begin
          command0.op = SCHED_DROP;
          proxy_valid = 1'b1;
          if (!east_hit) begin
            proxy.kind = PROXY_BA_RJT;
            proxy.rx_id = 16'hFFFF;
          end else if (entry.stream != NO_STREAM && !command_released) begin
            proxy.kind = PROXY_BA_ACC;
            close_exchange = 1'b1;
          end else begin
            proxy_valid = 1'b0;
            command0.op = SCHED_SEND;
            command0.rewrite_ox = 1'b1;
            command0.rewrite_rx = entry.proxied;
            touch = 1'b1;
            new_entry.host_open = 1'b0;
            new_entry.parked = '0;
            close_host = 1'b1;
          end
        end else if (east_hit && is_fcp) begin
          command0.rewrite_ox = 1'b1;
        end
      end

      KIND_WEST: begin
        decision_valid = 1'b1;
        decision.action = WEST_FORWARD;
        decision.ox_id = entry.host_oxid;
        decision.rx_id = proxy_ox;
        decision.restore_rx = entry.proxied;
        if (crc_bad) begin
          event_counts.west_crc_error = 1'b1;
        end
        if (!e1_event.foreign && e1_event.ox_id[15:12] == 4'h0 && live && entry.gen == e1_event.ox_id[11:9]
            && entry.login == e1_login && login_hit) begin
          decision.action = WEST_RESTORE;
          if (is_transfer && crc_bad && early_status) begin
            decision.action = WEST_DROP;
            close_exchange = 1'b1;
            if (oldest_match) begin
              stream_op.action = STREAM_RETIRE;
            end
            stream_op.defer = 1'b1;
          end else if (is_transfer && crc_bad) begin
            decision.action = WEST_DROP;
            if (lost_tape_frame) begin
              touch = 1'b1;
              new_entry.stream = NO_STREAM;
            end
          end else if (is_transfer && entry.proxied) begin
            decision.action = WEST_DROP;
            touch = 1'b1;
            new_entry.remote_rxid = e1_event.rx_id;
            new_entry.burst_end_words = burst_end;
            new_entry.seq_cnt = {1'b0, entry.parked};
            release_end = burst_end;
            release_rxid = e1_event.rx_id;

            // Release the parked frames up to the burst end
            // During a release in flight the burst waits for its report.
            if (entry.parked != '0 && !releasing) begin
              command0_valid = 1'b1;
              command0.chain = 1'b1;
              command0.head_row = entry.head;
              command0.frames = entry.parked;
              command0.rewrite_ox = 1'b1;
              command0.rewrite_rx = 1'b1;
              command0.reseq = 1'b1;
              new_entry.parked = '0;
            end
            if (slot.hit) begin
              slot_op.write = 1'b1;
              slot_op.index = slot.index;
              slot_next.burst_open = burst_end > entry.rcvd_words;
              slot_op.arm = 1'b1;
              if (releasing) begin
                new_entry.seq_cnt = '0;
                slot_next.burst_pending = 1'b1;
              end else begin
                slot_next.releasing = entry.parked != '0;
                slot_next.release_tail = entry.tail;
                slot_next.release_frames = entry.parked;
              end
            end
          end else if (is_response && early_status) begin
            decision.action = WEST_DROP;
            close_exchange = 1'b1;
            if (oldest_match) begin
              stream_op.action = STREAM_RETIRE;
            end
            stream_op.defer = crc_bad || e1_event.scsi_status != STATUS_GOOD;
          end else if (is_response && crc_bad) begin
            decision.action = WEST_DROP;
            if (lost_tape_frame) begin
              touch = 1'b1;
              new_entry.stream = NO_STREAM;
            end
          end else if (is_response) begin
            close_exchange = !abort_pending;
            if (oldest_match) begin
              stream_op.action = STREAM_RETIRE;
            end
            stream_op.defer = entry.proxied && e1_event.scsi_status != STATUS_GOOD && oldest_younger;
          end else if (is_abort_answer) begin
            close_exchange = 1'b1;
            if (oldest_match) begin
              stream_op.action = STREAM_RETIRE;
            end
          end
        end
      end

      KIND_DONE: begin
        if (release_owned) begin
          touch = 1'b1;

          // Release the frames left behind, or else those parked meanwhile
          // Frames parked meanwhile wait behind frames left behind for the
          // next report.
          if (resend) begin
            command0_valid = 1'b1;
            command0.chain = 1'b1;
            command0.head_row = resend_left ? e1_event.row : entry.head;
            command0.frames = resend_frames;
            command0.rewrite_ox = 1'b1;
            command0.rewrite_rx = 1'b1;
            command0.reseq = 1'b1;
            command0.seq_cnt = {8'h0, entry.seq_cnt};
            new_entry.seq_cnt = entry.seq_cnt + {1'b0, resend_frames};
            if (resend_parked) begin
              new_entry.parked = '0;
            end

          // Put the frames left behind in front of those parked meanwhile
          end else begin
            new_entry.parked = frames_left + entry.parked;
            if (frames_left != '0) begin
              new_entry.head = e1_event.row;
              new_entry.seq_cnt = {1'b0, frames_sent};
              command0_valid = entry.parked != '0;
              command0.op = SCHED_LINK;
              command0.head_row = slot.slot.release_tail;
              command0.link_row = entry.head;
            end
          end
          if (releasing) begin
            slot_op.write = 1'b1;
            slot_op.index = slot.index;
            slot_next.releasing = resend;
            slot_next.release_frames = resend ? resend_frames : 7'd0;
            slot_next.burst_pending = resend_left && entry.parked != '0;
            if (resend_parked) begin
              slot_next.release_tail = entry.tail;
            end
            if (slot_complete) begin
              slot_op.free = !resend;
              slot_op.release_rows = slot.slot.promise_rows;
              slot_op.arm = 1'b1;
              slot_next.promise_rows = '0;
            end
          end
        end else begin
          command0_valid = frames_left != '0;
          command0.op = SCHED_DROP;
          command0.chain = 1'b1;
          command0.frames = frames_left;
        end
      end

      KIND_LOGIN: begin
        login_next.active = !e1_event.invalidate || login_hit;
        login_next.index = e1_login;
        login_next.entry.remote_did = e1_event.d_id;
        login_next.entry.local_sid = e1_event.s_id;
        login_next.entry.port = e1_event.port;
        login_next.entry.write_accel = e1_event.write_accel;
        login_next.entry.tape = e1_event.tape;
        login_next.entry.frame_words = e1_event.words;
        login_next.valid = !e1_event.invalidate;
      end

      KIND_GRANT: begin
        slot_op.arm = !retry_path;
      end

      KIND_STEP: begin
        if (head_ready && head_entry.xchg == {target_way, e1_set} && head_entry.gen == e1_event.ox_id[11:9]) begin
          command0_valid = 1'b1;
          command0.head_row = head_entry.command_row;
          stream_op.stream = STREAM_W'(e1_event.unit);
          if (!live || entry.gen != head_entry.gen || entry.stream != STREAM_W'(e1_event.unit)) begin
            command0.op = SCHED_DROP;
            stream_op.action = STREAM_RETIRE;
          end else if (head_entry.aborted || abort_pending) begin
            command0.op = SCHED_DROP;
            stream_op.action = STREAM_RETIRE;
            close_exchange = 1'b1;

            // Answer a host that still waits for its status
            // The first such answer is the stream's deferred error, and any
            // further aborted command is told to retry.
            if (entry.host_open) begin
              proxy_valid = 1'b1;
              if (head_deferred) begin
                proxy.kind = PROXY_DEFERRED;
                proxy.sense_key = head_sense_key;
                event_counts.deferred_sent = 1'b1;
                stream_op.clear = 1'b1;
              end else begin
                proxy.kind = PROXY_STATUS;
                proxy.busy = 1'b1;
                event_counts.busy_sent = 1'b1;
              end
            end
          end else begin
            command0.rewrite_ox = 1'b1;
            stream_op.action = STREAM_RELEASE_HEAD;
          end
        end
      end

      default: begin
      end
    endcase

    // End the host side or the whole exchange
    // Parked frames are dropped and the rows promised to the exchange are returned.
    if (close_exchange) begin
      touch = 1'b1;
      new_valid = 1'b0;
    end
    if (close_host || close_exchange) begin
      command1_valid = entry.parked != '0;
      if (slot.hit) begin
        slot_op.write = 1'b1;
        slot_op.free = 1'b1;
        slot_op.index = slot.index;
        slot_op.release_rows = slot.slot.promise_rows;
        slot_op.arm = 1'b1;
      end
    end

    // Release fields
    command0.rx_id = command0.rewrite_rx ? release_rxid : 16'h0;
    command0.seq_id = release_end[7:0] ^ release_end[15:8];
    command0.burst_end_words = release_end;

    // Grant or queue the chunk
    if (grant_wanted) begin
      if (grant_now) begin
        proxy_valid = 1'b1;
        proxy.kind = PROXY_XFER_RDY;
        proxy.ro_words = grant_start;
        proxy.length_words = grant_words;
        slot_next.chunk_left = grant_words[11:0];
        slot_next.after = grant_after;
        slot_next.promise_rows = slot_next.promise_rows + grant_rows;
        slot_next.waiting = 1'b0;
        slot_op.grant_rows = grant_rows;
        slot_op.write = 1'b1;
      end else if (!retry_path) begin
        slot_next.waiting = 1'b1;
        slot_next.chunk_left = '0;
        slot_next.after = grant_remaining;
        slot_op.push = 1'b1;
      end
    end
    if (retry_path) begin
      slot_op.index = slot.index;
    end
    slot_op.slot = slot_next;

    // Drop a frame beyond the window limit
    // Nothing else changes, so the later frames of the write fail the offset
    // check until its host aborts it.
    if (over_limit) begin
      touch = 1'b0;
      command0 = '0;
      command0.op = SCHED_DROP;
      command0.head_row = e1_event.row;
      command0.frames = 7'd1;
      command0_valid = 1'b1;
      proxy_valid = 1'b0;
      event_counts.out_of_order = 1'b1;
      slot_op.write = 1'b0;
      slot_op.push = 1'b0;
      slot_op.grant_rows = '0;
      slot_op.release_rows = '0;
      slot_op.arm = 1'b0;
    end

    // Empty stage
    if (!e1_valid) begin
      touch = 1'b0;
      command0_valid = 1'b0;
      command1_valid = 1'b0;
      decision_valid = 1'b0;
      proxy_valid = 1'b0;
      event_counts = '0;
      stream_op.action = STREAM_NONE;
      slot_op = '0;
      login_next.active = 1'b0;
    end
  end

  // Hold east events while an exchange holds many frames
  // The parked count has 7 bits, and a host that sends frames much smaller
  // than its login's frame size can park more before the remote asks for
  // them. Frames of a release in flight count too, because those beyond the
  // burst end are parked again at its report. The hold takes effect two
  // events late, so the limit leaves room for two more frames.
  localparam logic [7:0] HELD_LIMIT = 8'd120;

  logic [6:0] releasing_before;
  logic [6:0] releasing_after;
  logic [7:0] held_before;
  logic [7:0] held_after;
  logic full_before;
  logic full_after;
  logic [1:0] full_exchanges;

  assign releasing_before = releasing ? slot.slot.release_frames : 7'd0;

  always_comb begin
    releasing_after = releasing_before;
    if (slot_op.write) begin
      releasing_after = (!slot_op.free && slot_op.slot.releasing) ? slot_op.slot.release_frames : 7'd0;
    end
  end

  assign held_before = {1'b0, entry.parked} + {1'b0, releasing_before};
  assign held_after = {1'b0, new_entry.parked} + {1'b0, releasing_after};
  assign full_before = live && held_before >= HELD_LIMIT;
  assign full_after = new_valid && held_after >= HELD_LIMIT;

  // At most two exchanges can hold 120 frames in 256 rows
  always_ff @(posedge div2_clk) begin
    if (core_reset) begin
      full_exchanges <= 2'd0;
    end else if (touch) begin
      full_exchanges <= full_exchanges + 2'(full_after) - 2'(full_before);
    end
  end

  assign east_hold = full_exchanges != 2'd0;

  // Match the next event's set against this write, per way
  // The bypass select of E1 then comes from a register, ahead of the tag
  // compare and the grant sizing.
  always_ff @(posedge div2_clk) begin
    if (core_reset) begin
      e1_match_wb <= 2'b00;
    end else begin
      e1_match_wb[0] <= touch && !target_way && e1_set == e0_set;
      e1_match_wb[1] <= touch && target_way && e1_set == e0_set;
    end
  end

  // Write-back stage

  queued_command_t wb_command0;
  drop_command_t wb_command1;
  logic wb_command0_valid;
  logic wb_command1_valid;
  west_decision_t wb_decision;
  logic wb_decision_valid;
  queued_proxy_t wb_proxy;
  logic wb_proxy_valid;
  engine_counts_t wb_counts;

  always_ff @(posedge div2_clk) begin
    wb_exchange.set <= e1_set;
    wb_exchange.way <= target_way;
    wb_exchange.entry <= new_entry;
    wb_exchange.valid <= new_valid;
    wb_login.index <= login_next.index;
    wb_login.entry <= login_next.entry;
    wb_login.valid <= login_next.valid;
    previous_exchange_entry <= wb_exchange.entry;
    wb_command0 <= pack_command(command0);
    wb_command1 <= command1;
    wb_decision <= decision;
    wb_proxy <= proxy;
    if (core_reset) begin
      wb_exchange.active <= 1'b0;
      wb_login.active <= 1'b0;
      wb_command0_valid <= 1'b0;
      wb_command1_valid <= 1'b0;
      wb_decision_valid <= 1'b0;
      wb_proxy_valid <= 1'b0;
      wb_counts <= '0;
    end else begin
      wb_exchange.active <= touch;
      wb_login.active <= login_next.active;
      wb_command0_valid <= command0_valid;
      wb_command1_valid <= command1_valid;
      wb_decision_valid <= decision_valid;
      wb_proxy_valid <= proxy_valid;
      wb_counts <= event_counts;
    end
  end

  // Update the valid bits
  always_ff @(posedge div2_clk) begin
    if (core_reset) begin
      exchange_valid[0] <= '0;
      exchange_valid[1] <= '0;
      login_valid <= '0;
    end else begin
      if (touch) begin
        exchange_valid[target_way][e1_set] <= new_valid;
      end
      if (login_next.active) begin
        login_valid[login_next.index] <= login_next.valid;
      end
    end
  end

  // Push decisions into the core-domain queues once per div2 cycle
  logic previous_odd;
  logic first_half;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      previous_odd <= 1'b1;
      counts <= '0;
    end else begin
      previous_odd <= div2_end;
      if (first_half) begin
        counts <= wb_counts;
        counts.reserve_hit <= reserve_hit;
      end else begin
        counts <= '0;
      end
    end
  end

  // Push in the first even core cycle only, because a stretched div2 cycle has two
  assign first_half = !div2_end && previous_odd;
  assign command_push = (first_half && wb_command0_valid) || (div2_end && wb_command1_valid);
  assign command_data = div2_end ? expand_drop(wb_command1) : wb_command0;
  assign decision_push = first_half && wb_decision_valid;
  assign decision_data = wb_decision;
  assign proxy_push = first_half && wb_proxy_valid;
  assign proxy_data = wb_proxy;

endmodule
