// Exchange and tape-stream engine
module twa_engine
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
  input  east_event_t east_data,
  input  logic east_fcp_command,
  input  logic east_fcp_data,
  input  logic east_abort,
  input  logic east_valid,
  output logic east_ready,
  input  west_event_t west_data,
  input  logic west_valid,
  output logic west_ready,
  input  sched_done_t done_data,
  input  logic done_valid,
  output logic done_ready,
  input  login_write_t login_data,
  input  logic login_valid,
  output logic login_ready,
  output sched_cmd_t cmd_data,
  output logic cmd_valid,
  input  logic cmd_ready,
  output west_decision_t decision_data,
  output logic decision_valid,
  input  logic decision_ready,
  output proxy_frame_t proxy_data,
  output logic proxy_valid,
  input  logic proxy_ready,
  input  logic [ROW_W:0] free_rows,
  input  logic [ROW_W:0] freed_rows,
  output engine_counts_t counts,
  output logic [7:0] streams_in_use
);

  // Queue sizes
  // Every west frame in the 40-beat west FIFO can have its decision queued, and
  // a frame with an event takes at least two beats of the FIFO or the stages
  // around it, so 24 decisions never hold back a west event.
  localparam int COMMAND_DEPTH = 8;
  localparam int DECISION_DEPTH = 24;
  localparam int PROXY_DEPTH = 6;
  localparam int RELEASE_DEPTH = COMMAND_DEPTH + 2;
  localparam int COMMAND_COUNT_W = $clog2(COMMAND_DEPTH + 1);
  localparam int DECISION_COUNT_W = $clog2(DECISION_DEPTH + 1);
  localparam int PROXY_COUNT_W = $clog2(PROXY_DEPTH + 1);

  engine_event_t event_data;
  logic event_valid;
  logic [9:0] release_head;
  logic release_valid;
  logic [1:0] command_room;
  logic decision_room;
  logic proxy_room;
  logic [1:0] command_need;
  logic decision_need;
  logic proxy_need;

  logic grant_request;
  logic [SLOT_W-1:0] grant_slot;
  logic [XCHG_IDX_W-1:0] grant_xchg;
  logic [LOGIN_W-1:0] grant_login;
  logic grant_taken;
  logic step_request;
  logic [STREAM_W-1:0] step_stream;
  logic [XCHG_IDX_W-1:0] step_xchg;
  logic [2:0] step_gen;
  logic [LOGIN_W-1:0] step_login;
  logic step_taken;
  logic east_hold;

  // Arbitrate the event sources
  twa_event_arbiter u_arbiter (
    .clk(core_clk),
    .reset(core_reset),
    .div2_end(div2_end),
    .east_data(east_data),
    .east_fcp_command(east_fcp_command),
    .east_fcp_data(east_fcp_data),
    .east_abort(east_abort),
    .east_valid(east_valid),
    .east_hold(east_hold),
    .east_ready(east_ready),
    .west_data(west_data),
    .west_valid(west_valid),
    .west_ready(west_ready),
    .done_data(done_data),
    .done_valid(done_valid && release_valid),
    .done_ready(done_ready),
    .release_gen(release_head[9:7]),
    .release_frames(release_head[6:0]),
    .login_data(login_data),
    .login_valid(login_valid),
    .login_ready(login_ready),
    .grant_request(grant_request),
    .grant_slot(grant_slot),
    .grant_xchg(grant_xchg),
    .grant_login(grant_login),
    .grant_taken(grant_taken),
    .step_request(step_request),
    .step_stream(step_stream),
    .step_xchg(step_xchg),
    .step_gen(step_gen),
    .step_login(step_login),
    .step_taken(step_taken),
    .command_room(command_room),
    .decision_room(decision_room),
    .proxy_room(proxy_room),
    .command_need(command_need),
    .decision_need(decision_need),
    .proxy_need(proxy_need),
    .event_data(event_data),
    .event_valid(event_valid)
  );

  // Exchange and login tables
  logic way0_ce;
  logic way0_we;
  logic [7:0] way0_addr;
  logic [127:0] way0_wdata;
  logic [127:0] way0_rdata;
  logic way1_ce;
  logic way1_we;
  logic [7:0] way1_addr;
  logic [127:0] way1_wdata;
  logic [127:0] way1_rdata;
  logic login_ce;
  logic login_we;
  logic [LOGIN_W-1:0] login_addr;
  logic [63:0] login_wdata;
  logic [63:0] login_rdata;

  twa_sram_256x128 u_xtab_way0 (
    .clk(core_clk),
    .ce(way0_ce),
    .we(way0_we),
    .addr(way0_addr),
    .wdata(way0_wdata),
    .rdata(way0_rdata)
  );

  twa_sram_256x128 u_xtab_way1 (
    .clk(core_clk),
    .ce(way1_ce),
    .we(way1_we),
    .addr(way1_addr),
    .wdata(way1_wdata),
    .rdata(way1_rdata)
  );

  twa_sram_128x64 u_login (
    .clk(core_clk),
    .ce(login_ce),
    .we(login_we),
    .addr(login_addr),
    .wdata(login_wdata),
    .rdata(login_rdata)
  );

  // State update and decisions
  queued_command_t command_push_data;
  queued_command_t command_head;
  logic command_push;
  west_decision_t decision_push_data;
  logic decision_push;
  queued_proxy_t proxy_push_data;
  queued_proxy_t proxy_head;
  logic proxy_push;

  twa_engine_pipeline #(
    .TAPE_STREAMS(TAPE_STREAMS),
    .WINDOW_DEPTH(WINDOW_DEPTH)
  ) u_pipeline (
    .core_clk(core_clk),
    .div2_clk(div2_clk),
    .core_reset(core_reset),
    .div2_end(div2_end),
    .event_data(event_data),
    .event_valid(event_valid),
    .way0_ce(way0_ce),
    .way0_we(way0_we),
    .way0_addr(way0_addr),
    .way0_wdata(way0_wdata),
    .way0_rdata(way0_rdata),
    .way1_ce(way1_ce),
    .way1_we(way1_we),
    .way1_addr(way1_addr),
    .way1_wdata(way1_wdata),
    .way1_rdata(way1_rdata),
    .login_ce(login_ce),
    .login_we(login_we),
    .login_addr(login_addr),
    .login_wdata(login_wdata),
    .login_rdata(login_rdata),
    .free_rows(free_rows),
    .freed_rows(freed_rows),
    .command_data(command_push_data),
    .command_push(command_push),
    .decision_data(decision_push_data),
    .decision_push(decision_push),
    .proxy_data(proxy_push_data),
    .proxy_push(proxy_push),
    .counts(counts),
    .grant_request(grant_request),
    .grant_slot(grant_slot),
    .grant_xchg(grant_xchg),
    .grant_login(grant_login),
    .grant_taken(grant_taken),
    .step_request(step_request),
    .step_stream(step_stream),
    .step_xchg(step_xchg),
    .step_gen(step_gen),
    .step_login(step_login),
    .step_taken(step_taken),
    .streams_in_use(streams_in_use),
    .east_hold(east_hold)
  );

  // Remember the frame count of every chained release
  // The scheduler reports chained releases in command order, so the report
  // takes the oldest count.
  logic release_push;

  assign release_push = command_push && command_push_data.op == SCHED_SEND && command_push_data.chain;

  twa_engine_fifo #(
    .WIDTH(10),
    .DEPTH(RELEASE_DEPTH)
  ) u_release_queue (
    .clk(core_clk),
    .reset(core_reset),
    .write_data({command_push_data.proxy_ox[11:9], command_push_data.frames}),
    .write_valid(release_push),
    .read_data(release_head),
    .read_valid(release_valid),
    .read_ready(done_ready)
  );

  // Count queue entries held or claimed
  // An event taken at a div2 edge pushes in the third div2 cycle after it, the
  // second command at the end of that cycle, so its claim is kept for three
  // div2 edges. A pushed entry is counted twice until the claim ends.
  // A chained release stays counted after the scheduler takes it, until the
  // engine takes its report, whose one command then uses that entry. The
  // report therefore needs no room, because the scheduler takes no command
  // while its report waits.
  logic [2:0][1:0] command_claims;
  logic [2:0] decision_claims;
  logic [2:0] proxy_claims;
  logic [1:0] command_claim_start;
  logic decision_claim_start;
  logic proxy_claim_start;
  logic [1:0] command_claim_end;
  logic decision_claim_end;
  logic proxy_claim_end;
  logic [COMMAND_COUNT_W-1:0] command_claimed;
  logic [DECISION_COUNT_W-1:0] decision_claimed;
  logic [PROXY_COUNT_W-1:0] proxy_claimed;
  logic [COMMAND_COUNT_W-1:0] command_held;
  logic [DECISION_COUNT_W-1:0] decision_held;
  logic [PROXY_COUNT_W-1:0] proxy_held;
  logic [COMMAND_COUNT_W-1:0] command_held_popped;
  logic [DECISION_COUNT_W-1:0] decision_held_popped;
  logic [PROXY_COUNT_W-1:0] proxy_held_popped;
  logic command_pop;
  logic command_reports;
  logic decision_pop;
  logic proxy_pop;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      command_claims <= '0;
      decision_claims <= '0;
      proxy_claims <= '0;
    end else if (div2_end) begin
      command_claims <= {command_claims[1:0], command_need};
      decision_claims <= {decision_claims[1:0], decision_need};
      proxy_claims <= {proxy_claims[1:0], proxy_need};
    end
  end

  // Add a new claim and drop an old one a core cycle after the div2 edge
  // This keeps the arbiter's winner off the counters' adders. The arbiter
  // reads the rooms only in cycles with div2_end high, and the cycle after
  // one always has div2_end low, so every decision still sees the whole
  // change of the one before.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      command_claim_start <= '0;
      decision_claim_start <= 1'b0;
      proxy_claim_start <= 1'b0;
      command_claim_end <= '0;
      decision_claim_end <= 1'b0;
      proxy_claim_end <= 1'b0;
    end else begin
      command_claim_start <= done_ready ? 2'd0 : command_need;
      decision_claim_start <= decision_need;
      proxy_claim_start <= proxy_need;
      command_claim_end <= div2_end ? command_claims[2] : 2'd0;
      decision_claim_end <= div2_end && decision_claims[2];
      proxy_claim_end <= div2_end && proxy_claims[2];
    end
  end

  // Check that no two div2 edges fall on consecutive core edges
  logic div2_end_before;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      div2_end_before <= 1'b0;
    end else begin
      div2_end_before <= div2_end;
      assert (!(div2_end && div2_end_before));
    end
  end

  // Count the next entries without the pop and with it
  // The pops come late from the consumers, so both counts and their compares
  // are formed ahead and the pop only selects between them.
  assign command_held = command_claimed + COMMAND_COUNT_W'(command_claim_start)
                        - COMMAND_COUNT_W'(command_claim_end) + COMMAND_COUNT_W'(command_push);
  assign decision_held = decision_claimed + DECISION_COUNT_W'(decision_claim_start)
                         - DECISION_COUNT_W'(decision_claim_end) + DECISION_COUNT_W'(decision_push);
  assign proxy_held = proxy_claimed + PROXY_COUNT_W'(proxy_claim_start)
                      - PROXY_COUNT_W'(proxy_claim_end) + PROXY_COUNT_W'(proxy_push);
  assign command_held_popped = command_held - 1'b1;
  assign decision_held_popped = decision_held - 1'b1;
  assign proxy_held_popped = proxy_held - 1'b1;
  assign command_pop = cmd_valid && cmd_ready && !command_reports;
  assign decision_pop = decision_valid && decision_ready;
  assign proxy_pop = proxy_valid && proxy_ready;

  // Keep the entry of a chained release until its report
  assign command_reports = command_head.op == SCHED_SEND && command_head.chain;

  // Register the counts and their rooms
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      command_claimed <= '0;
      decision_claimed <= '0;
      proxy_claimed <= '0;
      command_room <= 2'b11;
      decision_room <= 1'b1;
      proxy_room <= 1'b1;
    end else begin
      command_claimed <= command_pop ? command_held_popped : command_held;
      command_room[0] <= command_pop ? (command_held_popped <= COMMAND_COUNT_W'(COMMAND_DEPTH - 1))
                                     : (command_held <= COMMAND_COUNT_W'(COMMAND_DEPTH - 1));
      command_room[1] <= command_pop ? (command_held_popped <= COMMAND_COUNT_W'(COMMAND_DEPTH - 2))
                                     : (command_held <= COMMAND_COUNT_W'(COMMAND_DEPTH - 2));
      decision_claimed <= decision_pop ? decision_held_popped : decision_held;
      decision_room <= decision_pop ? (decision_held_popped <= DECISION_COUNT_W'(DECISION_DEPTH - 1))
                                    : (decision_held <= DECISION_COUNT_W'(DECISION_DEPTH - 1));
      proxy_claimed <= proxy_pop ? proxy_held_popped : proxy_held;
      proxy_room <= proxy_pop ? (proxy_held_popped <= PROXY_COUNT_W'(PROXY_DEPTH - 1))
                              : (proxy_held <= PROXY_COUNT_W'(PROXY_DEPTH - 1));
    end
  end

  // Decision queues toward the core domain
  assign cmd_data = unpack_command(command_head);
  assign proxy_data = unpack_proxy(proxy_head);

  twa_engine_fifo #(
    .WIDTH($bits(queued_command_t)),
    .DEPTH(COMMAND_DEPTH)
  ) u_command_queue (
    .clk(core_clk),
    .reset(core_reset),
    .write_data(command_push_data),
    .write_valid(command_push),
    .read_data(command_head),
    .read_valid(cmd_valid),
    .read_ready(cmd_ready)
  );

  twa_engine_fifo #(
    .WIDTH($bits(west_decision_t)),
    .DEPTH(DECISION_DEPTH)
  ) u_decision_queue (
    .clk(core_clk),
    .reset(core_reset),
    .write_data(decision_push_data),
    .write_valid(decision_push),
    .read_data(decision_data),
    .read_valid(decision_valid),
    .read_ready(decision_ready)
  );

  twa_engine_fifo #(
    .WIDTH($bits(queued_proxy_t)),
    .DEPTH(PROXY_DEPTH)
  ) u_proxy_queue (
    .clk(core_clk),
    .reset(core_reset),
    .write_data(proxy_push_data),
    .write_valid(proxy_push),
    .read_data(proxy_head),
    .read_valid(proxy_valid),
    .read_ready(proxy_ready)
  );

endmodule
