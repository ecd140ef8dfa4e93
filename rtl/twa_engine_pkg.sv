// Exchange engine types
package twa_engine_pkg;

  import twa_pkg::*;

  // Sizes
  localparam int SLOTS = MAX_PROXIED;
  localparam int SLOT_W = 5;
  localparam int GRANT_QUEUE_DEPTH = 32;
  localparam int STREAM_W = 5;
  localparam logic [STREAM_W-1:0] NO_STREAM = 5'd31;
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
  // in ox_id, laid out as a proxy OX_ID.
  typedef struct packed {
    event_kind_e kind;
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
    logic crc_ok;
    logic [7:0] scsi_status;
    logic [3:0] sense_key;
    logic [LOGIN_W-1:0] login;
    logic [SLOT_W-1:0] unit;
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
    logic pop;
    logic [8:0] grant_rows;
    logic [8:0] release_rows;
    logic arm;
  } slot_op_t;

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
