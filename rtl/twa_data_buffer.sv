// East data buffer
module twa_data_buffer
  import twa_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic div2_end,
  input  beat_t wr_beat,
  input  logic wr_valid,
  output logic wr_ready,
  output logic [ROW_W-1:0] wr_head_row,
  input  logic rd_req,
  input  logic [ROW_W-1:0] rd_row,
  input  logic [ROWS-1:0] rd_select,
  input  logic rd_skip,
  output logic rd_ack,
  output logic rd_link_valid,
  output logic [ROW_W-1:0] rd_next_row,
  output logic [ROW_W-1:0] rd_next_frame,
  output logic [9:0] rd_frame_words,
  output logic rd_frame_port,
  output logic rd_data_valid,
  output logic [511:0] rd_data,
  input  logic free_valid,
  input  logic [ROW_W-1:0] free_row,
  input  logic link_valid,
  input  logic [ROW_W-1:0] link_from,
  input  logic [ROW_W-1:0] link_to,
  output logic [ROW_W:0] free_rows,
  output logic [ROW_W:0] freed_rows
);

  localparam int STAGE_W = ROW_W + 128;

  // Row descriptors
  logic [ROW_W-1:0] next_row [ROWS];
  logic [ROW_W-1:0] next_frame [ROWS];
  logic [9:0] frame_words [ROWS];
  logic frame_port [ROWS];

  // Free list
  logic [ROW_W-1:0] list_head;
  logic [ROW_W-1:0] list_second;
  logic [ROW_W-1:0] list_tail;
  logic [ROW_W:0] list_count;
  logic [ROW_W:0] list_count_next;
  logic list_empty;
  logic list_single;
  logic list_double;
  logic [ROW_W:0] free_count;
  logic init_busy;
  logic [ROW_W-1:0] init_row;
  logic list_push;
  logic [ROW_W-1:0] push_row;
  logic list_pop;

  // Write side
  logic [1:0] write_bank;
  logic [ROW_W-1:0] write_row;
  logic [ROW_W-1:0] frame_head;
  logic frame_port_held;
  logic [9:0] write_words;
  logic [1:0] target_bank;
  logic new_row;
  logic [ROW_W-1:0] beat_row;
  logic [ROW_W-1:0] beat_head;
  logic beat_port;
  logic [2:0] eof_words;
  logic [9:0] frame_total;
  logic accept;
  logic record_valid;
  logic [ROW_W-1:0] record_row;
  logic [9:0] record_words;
  logic record_port;
  logic write_slot;
  logic read_slot;

  // Descriptor read
  logic [ROW_W-1:0] link_next_row;
  logic [ROW_W-1:0] link_next_frame;
  logic [9:0] link_frame_words;
  logic link_frame_port;

  // Bank staging and macro pins
  logic [3:0] stage_push;
  logic [3:0] stage_pop;
  logic [3:0] stage_valid;
  logic [3:0] stage_full;
  logic [STAGE_W-1:0] stage_head [4];
  logic [3:0] bank_ce;
  logic [ROW_W-1:0] bank_addr [4];
  logic [127:0] bank_rdata [4];

  function automatic logic [2:0] mask_words(input logic [3:0] mask);
    case (mask)
      4'b1000: return 3'd1;
      4'b1100: return 3'd2;
      4'b1110: return 3'd3;
      default: return 3'd4;
    endcase
  endfunction

  // Write the banks at the end of a cycle with div2_end high and read them at
  // the end of one with div2_end low. A division sync can repeat a read slot
  // but never a write slot.
  assign write_slot = div2_end;
  assign read_slot = !div2_end;

  // Place the beat
  assign target_bank = wr_beat.sof ? 2'd0 : write_bank;
  assign new_row = (target_bank == 2'd0);
  assign beat_row = new_row ? list_head : write_row;
  assign beat_head = wr_beat.sof ? list_head : frame_head;
  assign beat_port = wr_beat.sof ? wr_beat.port : frame_port_held;
  assign eof_words = mask_words(wr_beat.mask);
  assign frame_total = (wr_beat.sof ? 10'd0 : write_words) + 10'(eof_words);
  assign wr_head_row = beat_head;

  assign wr_ready = (!stage_full[target_bank] || write_slot) && (!new_row || !list_empty);
  assign accept = wr_valid && wr_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_bank <= 2'd0;
    end else if (accept) begin
      write_bank <= wr_beat.eof ? 2'd0 : target_bank + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      write_row <= beat_row;
      write_words <= (wr_beat.sof ? 10'd0 : write_words) + 10'd4;
      if (wr_beat.sof) begin
        frame_head <= list_head;
        frame_port_held <= wr_beat.port;
      end
    end
  end

  // Record the frame length at its head row a cycle later, which keeps the
  // accept fanout off the descriptor enables
  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= accept && wr_beat.eof;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && wr_beat.eof) begin
      record_row <= beat_head;
      record_words <= frame_total;
      record_port <= beat_port;
    end
  end

  always_ff @(posedge clk) begin
    if (record_valid) begin
      frame_words[record_row] <= record_words;
      frame_port[record_row] <= record_port;
    end
  end

  // Stage beats per bank
  for (genvar k = 0; k < 4; k++) begin : gen_stage
    localparam int DEPTH = (k == 0) ? 2 : 1;
    logic [$clog2(DEPTH + 1)-1:0] count;

    assign stage_push[k] = accept && (target_bank == 2'(k));
    assign stage_pop[k] = write_slot && stage_valid[k];

    // Bank 0 takes two beats in a row when a frame ends with a single-beat row
    twa_shift_fifo #(
      .DEPTH(DEPTH),
      .WIDTH(STAGE_W)
    ) u_stage (
      .clk(clk),
      .reset(reset),
      .push(stage_push[k]),
      .push_data({beat_row, wr_beat.data}),
      .pop(stage_pop[k]),
      .head_valid(stage_valid[k]),
      .head_data(stage_head[k]),
      .count(count)
    );

    assign stage_full[k] = count == $bits(count)'(DEPTH);

    assign bank_ce[k] = write_slot ? stage_valid[k] : (rd_ack && !rd_skip);
    assign bank_addr[k] = write_slot ? stage_head[k][STAGE_W-1 -: ROW_W] : rd_row;
  end

  // Free list and its initial fill
  assign list_pop = accept && new_row;
  assign list_push = init_busy || free_valid;
  assign push_row = init_busy ? init_row : free_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      init_busy <= 1'b1;
      init_row <= '0;
    end else if (init_busy) begin
      init_row <= init_row + 1'b1;
      init_busy <= (init_row != ROW_W'(ROWS - 1));
    end
  end

  assign list_count_next = list_count + (ROW_W + 1)'(list_push) - (ROW_W + 1)'(list_pop);

  // A push to an empty list also links the row popped last, which is the
  // row a frame in progress continues from
  always_ff @(posedge clk) begin
    if (list_push) begin
      next_row[list_tail] <= push_row;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      list_head <= '0;
      list_tail <= '0;
      list_count <= '0;
      list_empty <= 1'b1;
      list_single <= 1'b0;
      list_double <= 1'b0;
      free_count <= (ROW_W + 1)'(ROWS);
    end else begin
      if (list_pop) begin
        list_head <= (list_push && list_single) ? push_row : list_second;
      end else if (list_push && list_empty) begin
        list_head <= push_row;
      end
      if (list_push) begin
        list_tail <= push_row;
      end
      list_count <= list_count_next;
      list_empty <= list_count_next == '0;
      list_single <= list_count_next == (ROW_W + 1)'(1);
      list_double <= list_count_next == (ROW_W + 1)'(2);
      free_count <= free_count + (ROW_W + 1)'(free_valid) - (ROW_W + 1)'(list_pop);
    end
  end

  // Keep the row after the head, valid while the list holds two rows or more
  // A pop then takes the new head from a register, and the read of the links
  // starts from a register that drives nothing else.
  always_ff @(posedge clk) begin
    if (list_pop) begin
      list_second <= (list_push && list_double) ? push_row : next_row[list_second];
    end else if (list_push && list_single) begin
      list_second <= push_row;
    end
  end

  // Check it against the links
  always_ff @(posedge clk) begin
    if (!reset && list_count >= (ROW_W + 1)'(2)) begin
      assert (list_second == next_row[list_head]);
    end
  end

  assign free_rows = free_count;

  // Count returned rows, modulo 512, for the engine's row accounting
  always_ff @(posedge clk) begin
    if (reset) begin
      freed_rows <= '0;
    end else begin
      freed_rows <= freed_rows + (ROW_W + 1)'(free_valid);
    end
  end

  // Frame links
  always_ff @(posedge clk) begin
    if (link_valid) begin
      next_frame[link_from] <= link_to;
    end
  end

  // Read requests
  assign rd_ack = rd_req && read_slot && !init_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      rd_link_valid <= 1'b0;
      rd_data_valid <= 1'b0;
    end else begin
      rd_link_valid <= rd_ack;
      rd_data_valid <= rd_ack && !rd_skip;
    end
  end

  // Read the descriptors through the one-hot row select, which keeps the
  // address fanout off this path
  always_comb begin
    link_next_row = '0;
    link_next_frame = '0;
    link_frame_words = '0;
    link_frame_port = 1'b0;
    for (int r = 0; r < ROWS; r++) begin
      link_next_row = link_next_row | (next_row[r] & {ROW_W{rd_select[r]}});
      link_next_frame = link_next_frame | (next_frame[r] & {ROW_W{rd_select[r]}});
      link_frame_words = link_frame_words | (frame_words[r] & {10{rd_select[r]}});
      link_frame_port = link_frame_port | (frame_port[r] & rd_select[r]);
    end
  end

  always_ff @(posedge clk) begin
    if (rd_ack) begin
      rd_next_row <= link_next_row;
      rd_next_frame <= link_next_frame;
      rd_frame_words <= link_frame_words;
      rd_frame_port <= link_frame_port;
    end
  end

  // Macro output is valid for one cycle only and is captured by the reader
  assign rd_data = {bank_rdata[0], bank_rdata[1], bank_rdata[2], bank_rdata[3]};

  // Banks
  twa_sram_256x128 u_dbuf_bank0 (
    .clk(clk),
    .ce(bank_ce[0]),
    .we(write_slot),
    .addr(bank_addr[0]),
    .wdata(stage_head[0][127:0]),
    .rdata(bank_rdata[0])
  );

  twa_sram_256x128 u_dbuf_bank1 (
    .clk(clk),
    .ce(bank_ce[1]),
    .we(write_slot),
    .addr(bank_addr[1]),
    .wdata(stage_head[1][127:0]),
    .rdata(bank_rdata[1])
  );

  twa_sram_256x128 u_dbuf_bank2 (
    .clk(clk),
    .ce(bank_ce[2]),
    .we(write_slot),
    .addr(bank_addr[2]),
    .wdata(stage_head[2][127:0]),
    .rdata(bank_rdata[2])
  );

  twa_sram_256x128 u_dbuf_bank3 (
    .clk(clk),
    .ce(bank_ce[3]),
    .we(write_slot),
    .addr(bank_addr[3]),
    .wdata(stage_head[3][127:0]),
    .rdata(bank_rdata[3])
  );

endmodule
