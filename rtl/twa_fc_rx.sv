// FC receive
module twa_fc_rx
  import twa_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic port_hold,
  input  logic [127:0] fc_rx_data,
  input  logic fc_rx_valid,
  input  logic fc_rx_sof,
  input  logic fc_rx_eof,
  input  logic fc_rx_port,
  input  logic [3:0] fc_rx_mask,
  output logic fc_rx_ready,
  output beat_t wr_beat,
  output logic wr_valid,
  input  logic wr_ready,
  input  logic [ROW_W-1:0] wr_head_row,
  output east_event_t event_data,
  output logic event_fcp_command,
  output logic event_fcp_data,
  output logic event_abort,
  output logic event_valid,
  input  logic event_ready
);

  localparam int SKID_DEPTH = 3;
  localparam int EVENT_DEPTH = 2;
  localparam int BEAT_W = $bits(beat_t);
  localparam int EVENT_W = $bits(east_event_t);
  localparam int QUEUE_W = EVENT_W + 3;
  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;

  // Input register
  beat_t input_beat;
  logic input_valid;
  logic sof_seen;

  // Skid buffer
  logic [1:0] skid_count;
  logic [1:0] skid_count_next;
  logic skid_pop;
  logic skid_valid;

  // Frame position and header fields
  logic [2:0] header_beat;
  logic [2:0] beat_index;
  logic [9:0] word_count;
  logic [9:0] words_before;
  logic [2:0] eof_words;
  logic [9:0] frame_words;
  logic [1:0] row_beat;
  logic [1:0] row_position;
  logic [ROW_W:0] row_count;
  logic [ROW_W:0] frame_rows;
  logic transfer;
  logic eof_blocked;
  east_event_t capture;
  east_event_t capture_next;

  // Event waiting for its CRC result
  logic [EVENT_W-2:0] pending;
  logic pending_fcp_command;
  logic pending_fcp_data;
  logic pending_abort;
  logic pending_valid;
  logic pending_long_enough;
  logic pending_load;
  logic event_push;
  logic [1:0] event_count;

  // CRC check pipeline
  logic [127:0] beat_data;
  logic [3:0] beat_mask;
  logic [127:0] check_data;
  logic [31:0] data_term;
  logic term_valid;
  logic term_sof;
  logic term_eof;
  logic [2:0] term_words;
  logic [31:0] term_value;
  logic [31:0] crc_state;
  logic [31:0] crc_before;
  logic [31:0] crc_advanced;
  logic [31:0] crc_folded;
  logic [31:0] final_crc;
  logic [2:0] final_words;
  logic final_valid;
  logic crc_ok;

  function automatic logic [2:0] mask_words(input logic [3:0] mask);
    case (mask)
      4'b1000: return 3'd1;
      4'b1100: return 3'd2;
      4'b1110: return 3'd3;
      default: return 3'd4;
    endcase
  endfunction

  // The CRC word is folded too, and the words that pad the last beat are
  // folded as zeros, so a good frame leaves one of four fixed residues
  function automatic logic [31:0] residue(input logic [2:0] words);
    case (words)
      3'd1: return 32'h552D_22C8;
      3'd2: return 32'h099C_5421;
      3'd3: return 32'h6904_BB59;
      default: return 32'hC704_DD7B;
    endcase
  endfunction

  // Register the port from the first sof after reset
  // Beats before it can be the rest of a frame that the reset cut, and the
  // frame position below would take the first of them as a header.
  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
      sof_seen <= 1'b0;
    end else begin
      input_valid <= fc_rx_valid && fc_rx_ready && (fc_rx_sof || sof_seen);
      if (fc_rx_valid && fc_rx_ready && fc_rx_sof) begin
        sof_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    input_beat.data <= fc_rx_data;
    input_beat.sof <= fc_rx_sof;
    input_beat.eof <= fc_rx_eof;
    input_beat.port <= fc_rx_port;
    input_beat.mask <= fc_rx_mask;
  end

  // Hold beats while the buffer or the event queue stalls
  twa_shift_fifo #(
    .DEPTH(SKID_DEPTH),
    .WIDTH(BEAT_W)
  ) u_skid (
    .clk(clk),
    .reset(reset),
    .push(input_valid),
    .push_data(input_beat),
    .pop(skid_pop),
    .head_valid(skid_valid),
    .head_data(wr_beat),
    .count(skid_count)
  );

  // Ready is a register, so leave room for the beat in the input register
  // and for one more beat taken in the next cycle
  assign skid_count_next = skid_count + 2'(input_valid) - 2'(skid_pop);

  always_ff @(posedge clk) begin
    if (reset || port_hold) begin
      fc_rx_ready <= 1'b0;
    end else begin
      fc_rx_ready <= (3'(skid_count_next) + 3'(fc_rx_ready) + 3'd1) <= 3'(SKID_DEPTH);
    end
  end

  // Send beats to the buffer
  assign eof_blocked = wr_beat.eof && pending_valid && !event_push;
  assign wr_valid = skid_valid && !eof_blocked;
  assign transfer = wr_valid && wr_ready;
  assign skid_pop = transfer;

  // Track the position in the frame
  assign beat_index = wr_beat.sof ? 3'd0 : header_beat;
  assign words_before = wr_beat.sof ? 10'd0 : word_count;
  assign eof_words = mask_words(wr_beat.mask);
  assign frame_words = words_before + 10'(eof_words);

  always_ff @(posedge clk) begin
    if (reset) begin
      header_beat <= 3'd0;
      word_count <= 10'd0;
    end else if (transfer) begin
      header_beat <= (beat_index == 3'd4) ? 3'd4 : beat_index + 3'd1;
      word_count <= words_before + 10'd4;
    end
  end

  // Count the rows of the frame as the buffer takes them, four beats a row
  assign row_position = wr_beat.sof ? 2'd0 : row_beat;
  assign frame_rows = (wr_beat.sof ? '0 : row_count) + (ROW_W + 1)'(row_position == 2'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      row_beat <= 2'd0;
      row_count <= '0;
    end else if (transfer) begin
      row_beat <= wr_beat.eof ? 2'd0 : row_position + 2'd1;
      row_count <= frame_rows;
    end
  end

  // Capture the header and the FCP_CMND fields
  always_comb begin
    capture_next = capture;
    if (transfer) begin
      if (beat_index == 3'd0) begin
        capture_next.port = wr_beat.port;
        capture_next.r_ctl = wr_beat.data[127:120];
        capture_next.d_id = wr_beat.data[119:96];
        capture_next.s_id = wr_beat.data[87:64];
        capture_next.type_code = wr_beat.data[63:56];
        capture_next.f_ctl = wr_beat.data[55:32];
        capture_next.head_row = wr_head_row;
        capture_next.ox_id = 16'd0;
        capture_next.rx_id = 16'd0;
        capture_next.param = 32'd0;
        capture_next.lun = 16'd0;
        capture_next.wrdata = 1'b0;
        capture_next.rddata = 1'b0;
        capture_next.fcp_dl = 32'd0;
      end
      if (beat_index == 3'd1) begin
        capture_next.ox_id = wr_beat.data[127:112];
        capture_next.rx_id = wr_beat.data[111:96];
        capture_next.param = wr_beat.data[95:64];
        capture_next.lun = wr_beat.data[63:48];
      end
      if (beat_index == 3'd2) begin
        capture_next.wrdata = wr_beat.data[96];
        capture_next.rddata = wr_beat.data[97];
      end
      if (beat_index == 3'd3) begin
        capture_next.fcp_dl = wr_beat.data[95:64];
      end
    end
    capture_next.payload_words = frame_words - 10'd7;
    capture_next.rows = frame_rows;
    capture_next.crc_ok = 1'b0;
  end

  always_ff @(posedge clk) begin
    capture <= capture_next;
  end

  // Hold the event until its CRC result arrives
  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
    end else if (transfer && wr_beat.eof) begin
      pending_valid <= 1'b1;
    end else if (event_push) begin
      pending_valid <= 1'b0;
    end
  end

  // Copy the fields a cycle after the last beat to keep the transfer fanout
  // off these registers. A first beat right behind it changes the capture
  // register only at that same edge, so the copy is still whole.
  always_ff @(posedge clk) begin
    if (reset) begin
      pending_load <= 1'b0;
    end else begin
      pending_load <= transfer && wr_beat.eof;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer && wr_beat.eof) begin
      pending_long_enough <= frame_words >= 10'd7;
    end
  end

  always_ff @(posedge clk) begin
    if (pending_load) begin
      pending <= capture[EVENT_W-1:1];
    end
  end

  // Classify the frame here, since the engine arbitrates on the class
  always_ff @(posedge clk) begin
    if (pending_load) begin
      pending_fcp_command <= capture.type_code == TYPE_FCP && capture.r_ctl == RCTL_FCP_CMND;
      pending_fcp_data <= capture.type_code == TYPE_FCP && capture.r_ctl == RCTL_FCP_DATA;
      pending_abort <= capture.type_code == TYPE_BLS && capture.r_ctl == RCTL_ABTS;
    end
  end

  // Fold each beat's data into a term, padding words as zeros
  assign beat_data = wr_beat.data;
  assign beat_mask = wr_beat.eof ? wr_beat.mask : 4'b1111;

  for (genvar w = 0; w < 4; w++) begin : gen_check_word
    assign check_data[127 - 32*w -: 32] = beat_mask[3 - w] ? beat_data[127 - 32*w -: 32] : 32'd0;
  end

  twa_crc32 u_check_term (
    .crc_in(32'd0),
    .data(check_data),
    .mask(4'b1111),
    .crc_out(data_term)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      term_value <= data_term;
      term_sof <= wr_beat.sof;
      term_eof <= wr_beat.eof;
      term_words <= eof_words;
    end
  end

  // Advance the register by one beat and add the term
  assign crc_before = term_sof ? CRC_INIT : crc_state;

  twa_crc32 u_check_advance (
    .crc_in(crc_before),
    .data(128'd0),
    .mask(4'b1111),
    .crc_out(crc_advanced)
  );

  assign crc_folded = crc_advanced ^ term_value;

  always_ff @(posedge clk) begin
    if (term_valid) begin
      crc_state <= crc_folded;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      final_valid <= 1'b0;
    end else if (term_valid && term_eof) begin
      final_valid <= 1'b1;
    end else if (event_push) begin
      final_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (term_valid && term_eof) begin
      final_crc <= crc_folded;
      final_words <= term_words;
    end
  end

  // Compare with the residue and queue the event
  assign crc_ok = (final_crc == residue(final_words)) && pending_long_enough;
  assign event_push = final_valid && event_count != 2'(EVENT_DEPTH);

  twa_shift_fifo #(
    .DEPTH(EVENT_DEPTH),
    .WIDTH(QUEUE_W)
  ) u_events (
    .clk(clk),
    .reset(reset),
    .push(event_push),
    .push_data({pending_fcp_command, pending_fcp_data, pending_abort, pending, crc_ok}),
    .pop(event_valid && event_ready),
    .head_valid(event_valid),
    .head_data({event_fcp_command, event_fcp_data, event_abort, event_data}),
    .count(event_count)
  );

endmodule
