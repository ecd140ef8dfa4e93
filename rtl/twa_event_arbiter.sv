// Engine event arbiter
module twa_event_arbiter
  import twa_pkg::*;
  import twa_engine_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic div2_end,

  input  east_event_t east_data,
  input  logic east_valid,
  output logic east_ready,
  input  west_event_t west_data,
  input  logic west_valid,
  output logic west_ready,
  input  sched_done_t done_data,
  input  logic done_valid,
  output logic done_ready,
  input  logic [2:0] release_gen,
  input  logic [6:0] release_frames,
  input  login_write_t login_data,
  input  logic login_valid,
  output logic login_ready,

  input  logic grant_request,
  input  logic [SLOT_W-1:0] grant_slot,
  input  logic [XCHG_IDX_W-1:0] grant_xchg,
  input  logic [LOGIN_W-1:0] grant_login,
  output logic grant_taken,

  input  logic step_request,
  input  logic [STREAM_W-1:0] step_stream,
  input  logic [XCHG_IDX_W-1:0] step_xchg,
  input  logic [2:0] step_gen,
  input  logic [LOGIN_W-1:0] step_login,
  output logic step_taken,

  input  logic command_space,
  input  logic decision_space,
  input  logic proxy_space,

  output engine_event_t event_data,
  output logic event_valid
);

  localparam int SOURCES = 6;
  localparam int EAST = 0;
  localparam int WEST = 1;
  localparam int DONE = 2;
  localparam int LOGIN = 3;
  localparam int GRANT = 4;
  localparam int STEP = 5;

  logic [SOURCES-1:0] request;
  logic [SOURCES-1:0] winner;
  logic [SOURCES-1:0] last_winner;
  logic take;

  // Take events only at the end of a div2 cycle
  // After a login write, hold two div2 cycles so that no event reads the
  // login table before the write lands.
  logic [1:0] login_hold;

  assign take = div2_end && login_hold == 2'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      login_hold <= 2'd0;
    end else if (take && winner[LOGIN]) begin
      login_hold <= 2'd2;
    end else if (div2_end && login_hold != 2'd0) begin
      login_hold <= login_hold - 2'd1;
    end
  end

  // Hold back events without queue room
  assign request[EAST] = east_valid && command_space && proxy_space;
  assign request[WEST] = west_valid && command_space && decision_space;
  assign request[DONE] = done_valid && command_space;
  assign request[LOGIN] = login_valid;
  assign request[GRANT] = grant_request && proxy_space;
  assign request[STEP] = step_request && command_space && proxy_space;

  // Rotate priority past the last winner
  always_comb begin
    logic found;
    winner = '0;
    found = 1'b0;
    for (int offset = 1; offset <= SOURCES; offset++) begin
      for (int s = 0; s < SOURCES; s++) begin
        if (!found && last_winner[(s + SOURCES - offset) % SOURCES] && request[s]) begin
          winner[s] = 1'b1;
          found = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_winner <= 6'b100000;
    end else if (take && request != '0) begin
      last_winner <= winner;
    end
  end

  assign east_ready = take && winner[EAST];
  assign west_ready = take && winner[WEST];
  assign done_ready = take && winner[DONE];
  assign login_ready = take && winner[LOGIN];
  assign grant_taken = take && winner[GRANT];
  assign step_taken = take && winner[STEP];
  assign event_valid = take && request != '0;

  // Map the winner onto the common event
  always_comb begin
    event_data = '0;
    case (1'b1)
      winner[EAST]: begin
        event_data.kind = KIND_EAST;
        event_data.foreign = east_data.f_ctl[23];
        event_data.port = east_data.port;
        event_data.r_ctl = east_data.r_ctl;
        event_data.type_code = east_data.type_code;
        event_data.d_id = east_data.d_id;
        event_data.s_id = east_data.s_id;
        event_data.ox_id = east_data.ox_id;
        event_data.rx_id = east_data.rx_id;
        event_data.param = east_data.param;
        event_data.length = east_data.fcp_dl;
        event_data.lun = east_data.lun;
        event_data.wrdata = east_data.wrdata;
        event_data.row = east_data.head_row;
        event_data.words = east_data.payload_words;
        event_data.crc_ok = east_data.crc_ok;
      end
      winner[WEST]: begin
        event_data.kind = KIND_WEST;
        event_data.foreign = !west_data.responder;
        event_data.port = west_data.port;
        event_data.r_ctl = west_data.r_ctl;
        event_data.type_code = west_data.type_code;
        event_data.d_id = west_data.d_id;
        event_data.s_id = west_data.s_id;
        event_data.ox_id = west_data.ox_id;
        event_data.rx_id = west_data.rx_id;
        event_data.param = west_data.param;
        event_data.length = west_data.burst_len;
        event_data.crc_ok = west_data.crc_ok || !west_data.at_eof;
        event_data.scsi_status = west_data.scsi_status;
        event_data.sense_key = west_data.sense_key;
      end
      winner[DONE]: begin
        event_data.kind = KIND_DONE;
        event_data.ox_id = {4'b0, release_gen, done_data.xchg};
        event_data.length = {25'b0, release_frames};
        event_data.row = done_data.next_head;
        event_data.words = {3'b0, done_data.frames_sent};
        event_data.crc_ok = 1'b1;
      end
      winner[LOGIN]: begin
        event_data.kind = KIND_LOGIN;
        event_data.port = login_data.port;
        event_data.d_id = login_data.remote_did;
        event_data.s_id = login_data.local_sid;
        event_data.words = login_data.frame_words;
        event_data.invalidate = login_data.invalidate;
        event_data.write_accel = login_data.write_accel;
        event_data.tape = login_data.tape;
        event_data.crc_ok = 1'b1;
      end
      winner[GRANT]: begin
        event_data.kind = KIND_GRANT;
        event_data.ox_id = {7'b0, grant_xchg};
        event_data.login = grant_login;
        event_data.unit = UNIT_W'(grant_slot);
        event_data.crc_ok = 1'b1;
      end
      winner[STEP]: begin
        event_data.kind = KIND_STEP;
        event_data.ox_id = {4'b0, step_gen, step_xchg};
        event_data.login = step_login;
        event_data.unit = UNIT_W'(step_stream);
        event_data.crc_ok = 1'b1;
      end
      default: begin
      end
    endcase
  end

endmodule
