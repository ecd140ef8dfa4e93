// Bowenite-TWA shared types
package twa_pkg;

  // Sizes
  localparam int ROWS = 256;
  localparam int ROW_W = 8;
  localparam int XCHG_SETS = 256;
  localparam int XCHG_IDX_W = 9;
  localparam int LOGINS = 128;
  localparam int LOGIN_W = 7;
  localparam int RESERVE_ROWS = 34;
  localparam int CHUNK_FRAMES = 4;
  localparam int MAX_PROXIED = 16;

  // Frame codes
  localparam logic [7:0] RCTL_FCP_DATA = 8'h01;
  localparam logic [7:0] RCTL_FCP_XFER_RDY = 8'h05;
  localparam logic [7:0] RCTL_FCP_CMND = 8'h06;
  localparam logic [7:0] RCTL_FCP_RSP = 8'h07;
  localparam logic [7:0] RCTL_ABTS = 8'h81;
  localparam logic [7:0] RCTL_BA_ACC = 8'h84;
  localparam logic [7:0] RCTL_BA_RJT = 8'h85;
  localparam logic [7:0] TYPE_FCP = 8'h08;
  localparam logic [7:0] TYPE_BLS = 8'h00;

  // One 128-bit beat of a frame
  typedef struct packed {
    logic [127:0] data;
    logic sof;
    logic eof;
    logic port;
    logic [3:0] mask;
  } beat_t;

  // East frame, reported by fc_rx after its last word
  typedef struct packed {
    logic port;
    logic [7:0] r_ctl;
    logic [23:0] d_id;
    logic [23:0] s_id;
    logic [7:0] type_code;
    logic [23:0] f_ctl;
    logic [15:0] ox_id;
    logic [15:0] rx_id;
    logic [31:0] param;
    logic [15:0] lun;
    logic wrdata;
    logic rddata;
    logic [31:0] fcp_dl;
    logic [ROW_W-1:0] head_row;
    logic [9:0] payload_words;
    logic [ROW_W:0] rows;
    logic crc_ok;
  } east_event_t;

  // West frame, reported by wan_rx after its header (or its last word for
  // XFER_RDY, RSP, BA_ACC and BA_RJT, which carry crc_ok)
  typedef struct packed {
    logic port;
    logic [7:0] r_ctl;
    logic [23:0] d_id;
    logic [23:0] s_id;
    logic [7:0] type_code;
    logic responder;
    logic [15:0] ox_id;
    logic [15:0] rx_id;
    logic [31:0] param;
    logic [31:0] burst_len;
    logic [7:0] scsi_status;
    logic [3:0] sense_key;
    logic at_eof;
    logic crc_ok;
  } west_event_t;

  // Scheduler commands
  typedef enum logic [1:0] {
    SCHED_SEND = 2'd0,
    SCHED_DROP = 2'd1,
    SCHED_LINK = 2'd2
  } sched_op_e;

  typedef struct packed {
    sched_op_e op;
    logic chain;
    logic [ROW_W-1:0] head_row;
    logic [ROW_W-1:0] link_row;
    logic [6:0] frames;
    logic [XCHG_IDX_W-1:0] xchg;
    logic rewrite_ox;
    logic [15:0] ox_id;
    logic rewrite_rx;
    logic [15:0] rx_id;
    logic reseq;
    logic [7:0] seq_id;
    logic [15:0] seq_cnt;
    logic [15:0] burst_end_words;
  } sched_cmd_t;

  // Scheduler report after a chained release
  typedef struct packed {
    logic [XCHG_IDX_W-1:0] xchg;
    logic [6:0] frames_sent;
    logic [ROW_W-1:0] next_head;
    logic [15:0] burst_end_words;
  } sched_done_t;

  // Decision for one west frame, in frame order
  typedef enum logic [1:0] {
    WEST_FORWARD = 2'd0,
    WEST_RESTORE = 2'd1,
    WEST_DROP = 2'd2
  } west_action_e;

  typedef struct packed {
    west_action_e action;
    logic [15:0] ox_id;
    logic restore_rx;
    logic [15:0] rx_id;
  } west_decision_t;

  // Frame built by fc_tx for the host
  typedef enum logic [2:0] {
    PROXY_XFER_RDY = 3'd0,
    PROXY_STATUS = 3'd1,
    PROXY_DEFERRED = 3'd2,
    PROXY_BA_ACC = 3'd3,
    PROXY_BA_RJT = 3'd4
  } proxy_kind_e;

  typedef struct packed {
    proxy_kind_e kind;
    logic port;
    logic [23:0] d_id;
    logic [23:0] s_id;
    logic [15:0] ox_id;
    logic [15:0] rx_id;
    logic [31:0] ro;
    logic [31:0] burst_len;
    logic [7:0] scsi_status;
    logic [3:0] sense_key;
  } proxy_frame_t;

  // Login table write from the register file
  typedef struct packed {
    logic invalidate;
    logic [23:0] remote_did;
    logic [23:0] local_sid;
    logic port;
    logic write_accel;
    logic tape;
    logic [9:0] frame_words;
  } login_write_t;

  // Exchange table entry, one SRAM word
  typedef struct packed {
    logic [15:0] host_oxid;
    logic [LOGIN_W-1:0] login;
    logic [2:0] gen;
    logic [15:0] remote_rxid;
    logic host_open;
    logic proxied;
    logic [4:0] stream;
    logic [15:0] dl_words;
    logic [15:0] rcvd_words;
    logic [15:0] burst_end_words;
    logic [ROW_W-1:0] head;
    logic [ROW_W-1:0] tail;
    logic [6:0] parked;
    logic [7:0] seq_cnt;
  } xchg_entry_t;

  // Login table entry, one SRAM word
  typedef struct packed {
    logic [23:0] remote_did;
    logic [23:0] local_sid;
    logic port;
    logic write_accel;
    logic tape;
    logic [9:0] frame_words;
    logic [2:0] spare;
  } login_entry_t;

  // Event counters reported to the register file (one-cycle pulses, core clock)
  typedef struct packed {
    logic east_crc_error;
    logic west_crc_error;
    logic busy_sent;
    logic deferred_sent;
    logic reserve_hit;
    logic out_of_order;
    logic duplicate_command;
    logic proxied_write;
  } engine_counts_t;

  // CRC-32 columns, 32 bits each: the register after folding `words` leading
  // words, for each single set bit of the state (columns 0..31) and data (32..159)
  localparam logic [31:0] CRC32_POLYNOMIAL = 32'h04C11DB7;

  function automatic logic [31:0] crc32_fold(input logic [31:0] crc, input logic [127:0] data, input int words);
    logic [31:0] value;
    value = crc;
    for (int word = 0; word < words; word++) begin
      for (int bit_index = 127 - 32 * word; bit_index > 95 - 32 * word; bit_index--) begin
        if (value[31] ^ data[bit_index]) begin
          value = {value[30:0], 1'b0} ^ CRC32_POLYNOMIAL;
        end else begin
          value = {value[30:0], 1'b0};
        end
      end
    end
    return value;
  endfunction

  function automatic logic [5119:0] crc32_columns(input int words);
    logic [5119:0] columns;
    for (int column = 0; column < 32; column++) begin
      columns[32 * column +: 32] = crc32_fold(32'h1 << column, 128'h0, words);
    end
    for (int column = 0; column < 128; column++) begin
      columns[32 * (32 + column) +: 32] = crc32_fold(32'h0, 128'h1 << column, words);
    end
    return columns;
  endfunction

endpackage
