// East-bound scheduler
module twa_east_sched
  import twa_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  sched_cmd_t cmd_data,
  input  logic cmd_valid,
  output logic cmd_ready,
  output sched_done_t done_data,
  output logic done_valid,
  input  logic done_ready,
  output logic rd_req,
  output logic [ROW_W-1:0] rd_row,
  output logic [ROWS-1:0] rd_select,
  output logic rd_skip,
  input  logic rd_ack,
  input  logic rd_link_valid,
  input  logic [ROW_W-1:0] rd_next_row,
  input  logic [ROW_W-1:0] rd_next_frame,
  input  logic [9:0] rd_frame_words,
  input  logic rd_frame_port,
  input  logic rd_data_valid,
  input  logic [511:0] rd_data,
  output logic free_valid,
  output logic [ROW_W-1:0] free_row,
  output logic link_valid,
  output logic [ROW_W-1:0] link_from,
  output logic [ROW_W-1:0] link_to,
  output beat_t out_beat,
  output logic out_valid,
  input  logic out_ready
);

  typedef enum logic [1:0] {
    SLOT_FREE = 2'd0,
    SLOT_WAIT = 2'd1,
    SLOT_FULL = 2'd2
  } slot_state_e;

  // Changes applied to the frames of one command
  typedef struct packed {
    logic regen;
    logic reseq;
    logic check;
    logic count_frames;
    logic rewrite_ox;
    logic [15:0] ox_id;
    logic rewrite_rx;
    logic [15:0] rx_id;
    logic [7:0] seq_id;
    logic [17:0] burst_end;
  } rewrite_t;

  // Row waiting in a slot for output
  typedef struct packed {
    rewrite_t rewrite;
    logic [ROW_W-1:0] row;
    logic head;
    logic last;
    logic [1:0] last_beat;
    logic [1:0] tail_words;
    logic port;
    logic [9:0] payload_words;
    logic [15:0] seq_cnt;
  } row_info_t;

  // Walk state
  logic walk_busy;
  logic walk_drop;
  logic walk_chain;
  rewrite_t walk_rewrite;
  logic [6:0] frames_after;
  logic [15:0] seq_cnt_frame;
  logic [9:0] words_left;
  logic [ROW_W-1:0] frame_next;
  logic frame_port;
  logic [XCHG_IDX_W-1:0] walk_xchg;
  logic chain_wait;
  logic flush;
  logic [6:0] frames_sent;
  logic [ROW_W-1:0] done_next;

  // Next row and the request in flight
  logic next_valid;
  logic [ROW_W-1:0] next_row;
  logic next_head;
  logic req_head;
  logic req_target;
  logic reserve_slot;

  // Link return
  logic [9:0] link_words;
  logic link_more;
  logic [4:0] link_row_words;
  logic link_port;
  logic [ROW_W-1:0] link_frame_next;
  logic link_walk_end;
  logic continue_valid;
  logic [ROW_W-1:0] continue_row;
  row_info_t load_info;

  // Command intake
  logic cmd_send;
  logic cmd_drop;
  logic cmd_link;
  logic cmd_empty_chain;
  logic walker_free;
  logic slots_idle;
  logic take;
  logic take_walk;
  rewrite_t cmd_rewrite;

  // Request issue
  logic candidate_valid;
  logic [ROW_W-1:0] candidate_row;
  logic candidate_head;
  logic candidate_skip;
  logic target_free;
  logic issue;

  // Slots
  slot_state_e slot_state [2];
  logic [511:0] slot_data [2];
  row_info_t [1:0] slot_info;
  logic [1:0] slot_armed;
  logic [1:0] slot_beyond;
  logic [17:0] slot_gap [2];
  logic [1:0] slot_release;

  // Emission
  logic emit_slot;
  logic [1:0] emit_beat;
  row_info_t front_info;
  logic [511:0] front_data;
  logic front_ready;
  logic front_stop;
  logic advance;
  logic discard;
  logic emit;
  logic emit_last;
  logic release_row;
  logic stop_now;
  logic set_end;
  logic [127:0] beat_data;
  beat_t emit_beat_out;
  beat_t stage_beat;
  logic stage_valid;
  logic stage_regen;

  // Chain report
  logic drained;
  logic complete;

  // Decode the command
  assign cmd_send = cmd_data.op == SCHED_SEND;
  assign cmd_drop = cmd_data.op == SCHED_DROP;
  assign cmd_link = cmd_data.op == SCHED_LINK;
  assign cmd_empty_chain = cmd_data.chain && cmd_data.frames == 7'd0;

  always_comb begin
    cmd_rewrite.regen = cmd_data.rewrite_ox || cmd_data.rewrite_rx || cmd_data.reseq;
    cmd_rewrite.reseq = cmd_data.reseq;
    cmd_rewrite.check = cmd_data.chain && cmd_data.reseq;
    cmd_rewrite.count_frames = cmd_data.chain;
    cmd_rewrite.rewrite_ox = cmd_data.rewrite_ox;
    cmd_rewrite.ox_id = cmd_data.ox_id;
    cmd_rewrite.rewrite_rx = cmd_data.rewrite_rx;
    cmd_rewrite.rx_id = cmd_data.rx_id;
    cmd_rewrite.seq_id = cmd_data.seq_id;
    cmd_rewrite.burst_end = {cmd_data.burst_end_words, 2'b00};
  end

  // Take a command once the previous walk has ended
  assign slots_idle = slot_state[0] == SLOT_FREE && slot_state[1] == SLOT_FREE;
  assign walker_free = (!walk_busy || (rd_link_valid && link_walk_end && !walk_chain)) && !chain_wait && !flush;

  // A drop waits for the slots to empty so that it has the free port alone
  assign cmd_ready = walker_free && (!cmd_drop || slots_idle);
  assign take = cmd_valid && cmd_ready;
  assign take_walk = take && (cmd_send || cmd_drop) && !cmd_empty_chain;

  // Work out the row just read
  assign link_words = req_head ? rd_frame_words : words_left;
  assign link_more = link_words > 10'd16;
  assign link_row_words = link_more ? 5'd16 : link_words[4:0];
  assign link_port = req_head ? rd_frame_port : frame_port;
  assign link_frame_next = req_head ? rd_next_frame : frame_next;
  assign link_walk_end = !link_more && frames_after == 7'd0;
  assign continue_valid = rd_link_valid && !link_walk_end;
  assign continue_row = link_more ? rd_next_row : link_frame_next;

  always_comb begin
    load_info.rewrite = walk_rewrite;
    load_info.row = rd_row;
    load_info.head = req_head;
    load_info.last = !link_more;
    load_info.last_beat = 2'((link_row_words - 5'd1) >> 2);
    load_info.tail_words = link_row_words[1:0];
    load_info.port = link_port;
    load_info.payload_words = rd_frame_words - 10'd7;
    load_info.seq_cnt = seq_cnt_frame;
  end

  always_ff @(posedge clk) begin
    if (rd_link_valid) begin
      words_left <= link_words - 10'd16;
      frame_next <= link_frame_next;
      frame_port <= link_port;
      if (!link_more) begin
        frames_after <= frames_after - 7'(frames_after != 7'd0);
        seq_cnt_frame <= seq_cnt_frame + 16'd1;
      end
    end
    if (take) begin
      walk_drop <= cmd_drop;
      walk_chain <= cmd_send && cmd_data.chain;
      walk_rewrite <= cmd_rewrite;
      frames_after <= cmd_data.chain ? cmd_data.frames - 7'd1 : 7'd0;
      seq_cnt_frame <= cmd_data.seq_cnt;
      walk_xchg <= cmd_data.xchg;
    end
  end

  // Choose the next row to request
  assign candidate_valid = (continue_valid || next_valid || take_walk) && !flush;
  assign candidate_row = continue_valid ? continue_row : (next_valid ? next_row : cmd_data.head_row);
  assign candidate_head = continue_valid ? !link_more : (next_valid ? next_head : 1'b1);
  assign candidate_skip = (continue_valid || next_valid) ? walk_drop : cmd_drop;
  assign target_free = slot_state[reserve_slot] == SLOT_FREE || slot_release[reserve_slot];
  assign issue = candidate_valid && (candidate_skip || target_free);

  always_ff @(posedge clk) begin
    if (reset) begin
      rd_req <= 1'b0;
      next_valid <= 1'b0;
      reserve_slot <= 1'b0;
    end else begin
      if (rd_ack) begin
        rd_req <= 1'b0;
      end
      if (issue) begin
        rd_req <= 1'b1;
        next_valid <= 1'b0;
        if (!candidate_skip) begin
          reserve_slot <= !reserve_slot;
        end
      end else begin
        next_valid <= candidate_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      rd_row <= candidate_row;
      rd_select <= ROWS'(1) << candidate_row;
      rd_skip <= candidate_skip;
      req_head <= candidate_head;
      req_target <= reserve_slot;
    end
    if (candidate_valid && !issue) begin
      next_row <= candidate_row;
      next_head <= candidate_head;
    end
  end

  // Track the walk and the chain report
  always_ff @(posedge clk) begin
    if (reset) begin
      walk_busy <= 1'b0;
      chain_wait <= 1'b0;
      flush <= 1'b0;
    end else begin
      if (rd_link_valid && link_walk_end) begin
        walk_busy <= 1'b0;
        chain_wait <= walk_chain;
      end
      if (take) begin
        walk_busy <= take_walk;
        chain_wait <= cmd_send && cmd_empty_chain;
      end
      if (stop_now) begin
        flush <= 1'b1;
      end
      if (complete) begin
        walk_busy <= 1'b0;
        chain_wait <= 1'b0;
        flush <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      frames_sent <= 7'd0;
      done_next <= cmd_data.head_row;
    end else begin
      if (rd_link_valid && !link_more && !flush) begin
        done_next <= link_frame_next;
      end
      if (stop_now) begin
        done_next <= front_info.row;
      end
      if (emit && emit_beat == 2'd0 && front_info.head && front_info.rewrite.count_frames) begin
        frames_sent <= frames_sent + 7'd1;
      end
    end
  end

  assign drained = !rd_req && !rd_link_valid && slots_idle;
  assign complete = (chain_wait || flush) && drained && (!done_valid || done_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      done_valid <= 1'b0;
    end else if (complete) begin
      done_valid <= 1'b1;
    end else if (done_ready) begin
      done_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      done_data.xchg <= walk_xchg;
      done_data.frames_sent <= frames_sent;
      done_data.next_head <= done_next;
      done_data.burst_end_words <= walk_rewrite.burst_end[17:2];
    end
  end

  // Frame links
  always_ff @(posedge clk) begin
    if (reset) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= take && cmd_link;
    end
  end

  always_ff @(posedge clk) begin
    if (take && cmd_link) begin
      link_from <= cmd_data.head_row;
      link_to <= cmd_data.link_row;
    end
  end

  // Fill the slots
  for (genvar h = 0; h < 2; h++) begin : gen_slot
    logic [31:0] offset;
    logic borrow;
    logic [17:0] gap;

    // Offset against the burst end, ready before the head is sent
    assign offset = slot_data[h][351:320];
    assign {borrow, gap} = {1'b0, slot_info[h].rewrite.burst_end} - {1'b0, offset[17:0]};

    always_ff @(posedge clk) begin
      if (reset) begin
        slot_state[h] <= SLOT_FREE;
        slot_armed[h] <= 1'b0;
      end else begin
        if (slot_release[h]) begin
          slot_state[h] <= SLOT_FREE;
        end
        if (issue && !candidate_skip && reserve_slot == 1'(h)) begin
          slot_state[h] <= SLOT_WAIT;
        end
        if (rd_data_valid && req_target == 1'(h)) begin
          slot_state[h] <= SLOT_FULL;
          slot_armed[h] <= 1'b0;
        end else if (slot_state[h] == SLOT_FULL) begin
          slot_armed[h] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rd_data_valid && req_target == 1'(h)) begin
        slot_data[h] <= rd_data;
        slot_info[h] <= load_info;
      end
      if (slot_state[h] == SLOT_FULL && !slot_armed[h]) begin
        slot_beyond[h] <= (offset[31:18] != 14'd0) || borrow || gap == 18'd0;
        slot_gap[h] <= gap;
      end
    end

    assign slot_release[h] = release_row && emit_slot == 1'(h);
  end

  // Send rows in the order they were read
  assign front_info = slot_info[emit_slot];
  assign front_data = slot_data[emit_slot];
  assign front_ready = slot_state[emit_slot] == SLOT_FULL && (slot_armed[emit_slot] || !(front_info.head && front_info.rewrite.reseq));
  assign front_stop = front_info.head && front_info.rewrite.check && slot_beyond[emit_slot];
  assign advance = !out_valid || out_ready;
  assign stop_now = front_ready && !flush && front_stop;
  assign discard = front_ready && (flush || front_stop);
  assign emit = front_ready && !flush && !front_stop && advance;
  assign emit_last = emit_beat == front_info.last_beat;
  assign release_row = discard || (emit && emit_last);

  always_ff @(posedge clk) begin
    if (reset) begin
      emit_slot <= 1'b0;
      emit_beat <= 2'd0;
    end else if (release_row) begin
      emit_slot <= !emit_slot;
      emit_beat <= 2'd0;
    end else if (emit) begin
      emit_beat <= emit_beat + 2'd1;
    end
  end

  // Return rows to the free list once read out or dropped
  always_ff @(posedge clk) begin
    if (reset) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= (emit && emit_last) || (rd_link_valid && rd_skip);
    end
  end

  always_ff @(posedge clk) begin
    free_row <= (rd_link_valid && rd_skip) ? rd_row : front_info.row;
  end

  // Rewrite the header words
  always_comb begin
    case (emit_beat)
      2'd0: beat_data = front_data[511:384];
      2'd1: beat_data = front_data[383:256];
      2'd2: beat_data = front_data[255:128];
      default: beat_data = front_data[127:0];
    endcase
  end

  assign set_end = slot_beyond[emit_slot] || (18'({front_info.payload_words, 2'b00}) >= slot_gap[emit_slot]);

  always_comb begin
    emit_beat_out.data = beat_data;
    emit_beat_out.sof = front_info.head && emit_beat == 2'd0;
    emit_beat_out.eof = front_info.last && emit_last;
    emit_beat_out.port = front_info.port;
    emit_beat_out.mask = 4'b1111;
    if (emit_beat_out.eof) begin
      case (front_info.tail_words)
        2'd1: emit_beat_out.mask = 4'b1000;
        2'd2: emit_beat_out.mask = 4'b1100;
        2'd3: emit_beat_out.mask = 4'b1110;
        default: emit_beat_out.mask = 4'b1111;
      endcase
    end

    // End_Sequence and Sequence Initiative only on the burst's last frame
    if (front_info.head && emit_beat == 2'd0 && front_info.rewrite.reseq) begin
      emit_beat_out.data[51] = set_end;
      emit_beat_out.data[48] = set_end;
      emit_beat_out.data[31:24] = front_info.rewrite.seq_id;
      emit_beat_out.data[15:0] = front_info.seq_cnt;
    end

    if (front_info.head && emit_beat == 2'd1) begin
      if (front_info.rewrite.rewrite_ox) begin
        emit_beat_out.data[127:112] = front_info.rewrite.ox_id;
      end
      if (front_info.rewrite.rewrite_rx) begin
        emit_beat_out.data[111:96] = front_info.rewrite.rx_id;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else if (advance) begin
      stage_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage_beat <= emit_beat_out;
      stage_regen <= front_info.rewrite.regen;
    end
  end

  // Regenerate the CRC of rewritten frames
  twa_crc32_regen u_regen (
    .clk(clk),
    .reset(reset),
    .advance(advance),
    .in_beat(stage_beat),
    .in_valid(stage_valid),
    .in_regen(stage_regen),
    .out_beat(out_beat),
    .out_valid(out_valid)
  );

endmodule
