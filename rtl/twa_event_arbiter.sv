// Engine event arbiter
module twa_event_arbiter
  import twa_pkg::*;
  import twa_engine_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic div2_end,

  input  east_event_t east_data,
  input  logic east_fcp_command,
  input  logic east_fcp_data,
  input  logic east_abort,
  input  logic east_valid,
  input  logic east_hold,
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

  input  logic [1:0] command_room,
  input  logic decision_room,
  input  logic proxy_room,
  output logic [1:0] command_need,
  output logic decision_need,
  output logic proxy_need,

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

  // Bound the queue entries each event can push
  // Only FCP_DATA and ABTS can end a host side and drop its parked frames
  // as a second command. A west frame pushes a command only when it is a
  // transfer-ready, a status or a basic link reply, which are exactly the
  // frames that wan_rx marks at_eof. FC receive classifies east frames as it
  // queues them, so no header decode sits in front of the arbitration.
  logic east_two_commands;
  logic east_proxy;
  logic west_command;
  logic [1:0] east_commands;

  assign east_two_commands = east_fcp_data || east_abort;
  assign east_proxy = east_two_commands || east_fcp_command;
  assign west_command = west_data.at_eof;
  assign east_commands = east_two_commands ? 2'd2 : 2'd1;

  // Check the early classes against the headers they stand for
  always_ff @(posedge clk) begin
    if (!reset && east_valid) begin
      assert (east_fcp_command == (east_data.type_code == TYPE_FCP && east_data.r_ctl == RCTL_FCP_CMND));
      assert (east_fcp_data == (east_data.type_code == TYPE_FCP && east_data.r_ctl == RCTL_FCP_DATA));
      assert (east_abort == (east_data.type_code == TYPE_BLS && east_data.r_ctl == RCTL_ABTS));
    end
    if (!reset && west_valid) begin
      assert (west_command == ((west_data.type_code == TYPE_FCP
                                && (west_data.r_ctl == RCTL_FCP_XFER_RDY || west_data.r_ctl == RCTL_FCP_RSP))
                               || (west_data.type_code == TYPE_BLS
                                   && (west_data.r_ctl == RCTL_BA_ACC || west_data.r_ctl == RCTL_BA_RJT))));
    end
  end

  // Hold back events without queue room
  assign request[EAST] = east_valid && !east_hold && command_room[east_two_commands] && (proxy_room || !east_proxy);
  assign request[WEST] = west_valid && (command_room[0] || !west_command) && decision_room;
  assign request[DONE] = done_valid && command_room[0];
  assign request[LOGIN] = login_valid;
  assign request[GRANT] = grant_request && proxy_room;
  assign request[STEP] = step_request && command_room[1] && proxy_room;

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

  // Report the claim of the event taken
  always_comb begin
    command_need = 2'd0;
    decision_need = 1'b0;
    proxy_need = 1'b0;
    if (event_valid) begin
      case (1'b1)
        winner[EAST]: begin
          command_need = east_commands;
          proxy_need = east_proxy;
        end
        winner[WEST]: begin
          command_need = {1'b0, west_command};
          decision_need = 1'b1;
        end
        winner[DONE]: begin
          command_need = 2'd1;
        end
        winner[GRANT]: begin
          proxy_need = 1'b1;
        end
        winner[STEP]: begin
          command_need = 2'd2;
          proxy_need = 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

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
