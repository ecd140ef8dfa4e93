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
  // A report pushes into the entry that its release kept in the command queue
  assign request[DONE] = done_valid;
  assign request[LOGIN] = login_valid;
  assign request[GRANT] = grant_request && proxy_room;
  assign request[STEP] = step_request && command_room[1] && proxy_room;

  // Rotate priority past the last winner
  // A source wins when no source ahead of it requests. The masks of the
  // sources ahead depend only on the last winner, so they are ready early.
  logic [SOURCES-1:0] ahead [SOURCES];

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      ahead[s] = '0;
      for (int j = 0; j < SOURCES; j++) begin
        for (int l = 0; l < SOURCES; l++) begin
          if (last_winner[l] && (j + SOURCES - l - 1) % SOURCES < (s + SOURCES - l - 1) % SOURCES) begin
            ahead[s][j] = 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      winner[s] = request[s] && (request & ahead[s]) == '0;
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
      command_need = ({2{winner[EAST]}} & east_commands)
                     | {1'b0, winner[WEST] && west_command}
                     | {1'b0, winner[DONE]}
                     | {winner[STEP], 1'b0};
      decision_need = winner[WEST];
      proxy_need = (winner[EAST] && east_proxy) || winner[GRANT] || winner[STEP];
    end
  end

  // Map each source onto the common event
  engine_event_t east_event;
  engine_event_t west_event;
  engine_event_t done_event;
  engine_event_t login_event;
  engine_event_t grant_event;
  engine_event_t step_event;

  always_comb begin
    east_event = '0;
    east_event.kind = KIND_EAST;
    east_event.foreign = east_data.f_ctl[23];
    east_event.port = east_data.port;
    east_event.r_ctl = east_data.r_ctl;
    east_event.type_code = east_data.type_code;
    east_event.d_id = east_data.d_id;
    east_event.s_id = east_data.s_id;
    east_event.ox_id = east_data.ox_id;
    east_event.rx_id = east_data.rx_id;
    east_event.param = east_data.param;
    east_event.length = east_data.fcp_dl;
    east_event.lun = east_data.lun;
    east_event.wrdata = east_data.wrdata;
    east_event.row = east_data.head_row;
    east_event.words = east_data.payload_words;
    east_event.rows = east_data.rows;
    east_event.crc_ok = east_data.crc_ok;
  end

  always_comb begin
    west_event = '0;
    west_event.kind = KIND_WEST;
    west_event.foreign = !west_data.responder;
    west_event.port = west_data.port;
    west_event.r_ctl = west_data.r_ctl;
    west_event.type_code = west_data.type_code;
    west_event.d_id = west_data.d_id;
    west_event.s_id = west_data.s_id;
    west_event.ox_id = west_data.ox_id;
    west_event.rx_id = west_data.rx_id;
    west_event.param = west_data.param;
    west_event.length = west_data.burst_len;
    west_event.crc_ok = west_data.crc_ok || !west_data.at_eof;
    west_event.scsi_status = west_data.scsi_status;
    west_event.sense_key = west_data.sense_key;
  end

  always_comb begin
    done_event = '0;
    done_event.kind = KIND_DONE;
    done_event.ox_id = {4'b0, release_gen, done_data.xchg};
    done_event.length = {25'b0, release_frames};
    done_event.row = done_data.next_head;
    done_event.words = {3'b0, done_data.frames_sent};
    done_event.param = {16'b0, done_data.burst_end_words};
    done_event.crc_ok = 1'b1;
  end

  always_comb begin
    login_event = '0;
    login_event.kind = KIND_LOGIN;
    login_event.port = login_data.port;
    login_event.d_id = login_data.remote_did;
    login_event.s_id = login_data.local_sid;
    login_event.words = login_data.frame_words;
    login_event.invalidate = login_data.invalidate;
    login_event.write_accel = login_data.write_accel;
    login_event.tape = login_data.tape;
    login_event.crc_ok = 1'b1;
  end

  always_comb begin
    grant_event = '0;
    grant_event.kind = KIND_GRANT;
    grant_event.ox_id = {7'b0, grant_xchg};
    grant_event.login = grant_login;
    grant_event.unit = UNIT_W'(grant_slot);
    grant_event.crc_ok = 1'b1;
  end

  always_comb begin
    step_event = '0;
    step_event.kind = KIND_STEP;
    step_event.ox_id = {4'b0, step_gen, step_xchg};
    step_event.login = step_login;
    step_event.unit = UNIT_W'(step_stream);
    step_event.crc_ok = 1'b1;
  end

  // Select the winner's event
  // The winner is one-hot, so an AND-OR select replaces a priority chain.
  localparam int EVENT_BITS = $bits(engine_event_t);

  assign event_data = (east_event & {EVENT_BITS{winner[EAST]}})
                      | (west_event & {EVENT_BITS{winner[WEST]}})
                      | (done_event & {EVENT_BITS{winner[DONE]}})
                      | (login_event & {EVENT_BITS{winner[LOGIN]}})
                      | (grant_event & {EVENT_BITS{winner[GRANT]}})
                      | (step_event & {EVENT_BITS{winner[STEP]}});

endmodule
