// Exchange engine types
package twa_engine_pkg;

  import twa_pkg::*;

  // Sizes
  localparam int SLOTS = MAX_PROXIED;
  localparam int SLOT_W = $clog2(SLOTS);
  localparam int STREAM_W = 5;
  localparam logic [STREAM_W-1:0] NO_STREAM = 5'd31;
  localparam int UNIT_W = (SLOT_W > STREAM_W) ? SLOT_W : STREAM_W;
  localparam logic [3:0] DEFAULT_SENSE_KEY = 4'h4;

  // Event sources
  typedef enum logic [2:0] {
    KIND_EAST = 3'd0,
    KIND_WEST = 3'd1,
    KIND_DONE = 3'd2,
    KIND_LOGIN = 3'd3,
    KIND_GRANT = 3'd4,
    KIND_STEP = 3'd5
  } event_kind_e;

  // Engine event
  // Scheduler reports, grant retries and window steps carry the exchange index
  // in ox_id, laid out as a proxy OX_ID. A scheduler report carries the frame
  // count of its release in length and the burst end that its walk used in param.
  typedef struct packed {
    event_kind_e kind;
    logic foreign;
    logic port;
    logic [7:0] r_ctl;
    logic [7:0] type_code;
    logic [23:0] d_id;
    logic [23:0] s_id;
    logic [15:0] ox_id;
    logic [15:0] rx_id;
    logic [31:0] param;
    logic [31:0] length;
    logic [15:0] lun;
    logic wrdata;
    logic [ROW_W-1:0] row;
    logic [9:0] words;
    logic [ROW_W:0] rows;
    logic crc_ok;
    logic [7:0] scsi_status;
    logic [3:0] sense_key;
    logic [LOGIN_W-1:0] login;
    logic [UNIT_W-1:0] unit;
    logic invalidate;
    logic write_accel;
    logic tape;
  } engine_event_t;

  // Ordering window entry
  typedef struct packed {
    logic [XCHG_IDX_W-1:0] xchg;
    logic [2:0] gen;
    logic [ROW_W-1:0] command_row;
    logic aborted;
  } window_entry_t;

  typedef enum logic [2:0] {
    STREAM_NONE = 3'd0,
    STREAM_JOIN = 3'd1,
    STREAM_CLEAR_DEFERRED = 3'd2,
    STREAM_RETIRE = 3'd3,
    STREAM_RELEASE_HEAD = 3'd4
  } stream_action_e;

  typedef struct packed {
    stream_action_e action;
    logic [STREAM_W-1:0] stream;
    logic allocate;
    logic [LOGIN_W-1:0] login;
    logic [15:0] lun;
    window_entry_t entry;
    logic released;
    logic defer;
    logic clear;
    logic [3:0] sense_key;
  } stream_op_t;

  // Grant slot of a proxied write
  typedef struct packed {
    logic [XCHG_IDX_W-1:0] xchg;
    logic [LOGIN_W-1:0] login;
    logic [11:0] chunk_left;
    logic [15:0] after;
    logic [8:0] promise_rows;
    logic burst_open;
    logic waiting;
    logic releasing;
    logic [ROW_W-1:0] release_tail;
    logic [6:0] release_frames;
    logic burst_pending;
  } slot_t;

  typedef struct packed {
    logic hit;
    logic [SLOT_W-1:0] index;
    slot_t slot;
  } slot_view_t;

  typedef struct packed {
    logic write;
    logic free;
    logic [SLOT_W-1:0] index;
    slot_t slot;
    logic push;
    logic [8:0] grant_rows;
    logic [8:0] release_rows;
    logic arm;
  } slot_op_t;

  // Scheduler command as queued
  // The exchange index and SEQ_ID follow from the proxy OX_ID and the burst end.
  typedef struct packed {
    sched_op_e op;
    logic chain;
    logic [ROW_W-1:0] head_row;
    logic [ROW_W-1:0] link_row;
    logic [6:0] frames;
    logic rewrite_ox;
    logic [11:0] proxy_ox;
    logic rewrite_rx;
    logic [15:0] rx_id;
    logic reseq;
    logic [7:0] seq_cnt;
    logic [15:0] burst_end_words;
  } queued_command_t;

  // Second command of an event, always a chained drop
  typedef struct packed {
    logic [ROW_W-1:0] head_row;
    logic [6:0] frames;
    logic [XCHG_IDX_W-1:0] xchg;
  } drop_command_t;

  // Local frame as queued, with offsets and lengths in words
  typedef struct packed {
    proxy_kind_e kind;
    logic port;
    logic [23:0] d_id;
    logic [23:0] s_id;
    logic [15:0] ox_id;
    logic [15:0] rx_id;
    logic [15:0] ro_words;
    logic [15:0] length_words;
    logic busy;
    logic [3:0] sense_key;
  } queued_proxy_t;

  function automatic queued_command_t pack_command(input sched_cmd_t command);
    queued_command_t packed_command;
    packed_command.op = command.op;
    packed_command.chain = command.chain;
    packed_command.head_row = command.head_row;
    packed_command.link_row = command.link_row;
    packed_command.frames = command.frames;
    packed_command.rewrite_ox = command.rewrite_ox;
    packed_command.proxy_ox = command.ox_id[11:0];
    packed_command.rewrite_rx = command.rewrite_rx;
    packed_command.rx_id = command.rx_id;
    packed_command.reseq = command.reseq;
    packed_command.seq_cnt = command.seq_cnt[7:0];
    packed_command.burst_end_words = command.burst_end_words;
    return packed_command;
  endfunction

  function automatic sched_cmd_t unpack_command(input queued_command_t packed_command);
    sched_cmd_t command;
    command.op = packed_command.op;
    command.chain = packed_command.chain;
    command.head_row = packed_command.head_row;
    command.link_row = packed_command.link_row;
    command.frames = packed_command.frames;
    command.xchg = packed_command.proxy_ox[8:0];
    command.rewrite_ox = packed_command.rewrite_ox;
    command.ox_id = {4'b0, packed_command.proxy_ox};
    command.rewrite_rx = packed_command.rewrite_rx;
    command.rx_id = packed_command.rx_id;
    command.reseq = packed_command.reseq;
    command.seq_id = packed_command.burst_end_words[7:0] ^ packed_command.burst_end_words[15:8];
    command.seq_cnt = {8'b0, packed_command.seq_cnt};
    command.burst_end_words = packed_command.burst_end_words;
    return command;
  endfunction

  function automatic queued_command_t expand_drop(input drop_command_t drop);
    queued_command_t packed_command;
    packed_command = '0;
    packed_command.op = SCHED_DROP;
    packed_command.chain = 1'b1;
    packed_command.head_row = drop.head_row;
    packed_command.frames = drop.frames;
    packed_command.proxy_ox = {3'b0, drop.xchg};
    return packed_command;
  endfunction

  function automatic proxy_frame_t unpack_proxy(input queued_proxy_t packed_proxy);
    proxy_frame_t proxy;
    proxy.kind = packed_proxy.kind;
    proxy.port = packed_proxy.port;
    proxy.d_id = packed_proxy.d_id;
    proxy.s_id = packed_proxy.s_id;
    proxy.ox_id = packed_proxy.ox_id;
    proxy.rx_id = packed_proxy.rx_id;
    proxy.ro = {14'b0, packed_proxy.ro_words, 2'b00};
    proxy.burst_len = {14'b0, packed_proxy.length_words, 2'b00};
    proxy.scsi_status = 8'h00;
    if (packed_proxy.kind == PROXY_DEFERRED) begin
      proxy.scsi_status = 8'h02;
    end else if (packed_proxy.busy) begin
      proxy.scsi_status = 8'h08;
    end
    proxy.sense_key = packed_proxy.sense_key;
    return proxy;
  endfunction

  // Set and login hashes
  function automatic logic [7:0] set_hash(input logic [23:0] s_id, input logic [15:0] ox_id, input logic port);
    return s_id[7:0] ^ s_id[15:8] ^ s_id[23:16] ^ ox_id[7:0] ^ ox_id[15:8] ^ {7'b0, port};
  endfunction

  function automatic logic [LOGIN_W-1:0] login_hash(input logic [23:0] remote_id, input logic [23:0] local_id);
    logic [23:0] folded;
    folded = remote_id ^ local_id;
    return folded[6:0] ^ folded[13:7] ^ folded[20:14] ^ {4'b0, folded[23:21]};
  endfunction

endpackage
