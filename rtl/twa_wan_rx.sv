// WAN receive
module twa_wan_rx
  import twa_pkg::*;
#(
  parameter int FIFO_DEPTH = 40,
  parameter int EVENT_DEPTH = 8
) (
  input  logic clk,
  input  logic reset,
  input  beat_t in_beat,
  input  logic in_valid,
  output logic in_room,
  output west_event_t event_data,
  output logic event_valid,
  input  logic event_ready,
  output beat_t fifo_beat,
  output logic fifo_crc_bad,
  output logic fifo_valid,
  input  logic fifo_ready
);

  localparam int FIFO_W = $clog2(FIFO_DEPTH);

  // The gearbox samples in_room one div4 cycle before the segment it admits, so
  // the rest of the segment being read and the next two segments, 10 beats in all,
  // can still arrive after the beats counted here. Raised events are at least two
  // beats apart.
  localparam int ROOM_BEATS = 10;
  localparam int EVENT_ROOM = ROOM_BEATS / 2;

  // A frame that reports at its eof but is still running after LONG_BEATS beats
  // raises its event early as a CRC failure. Its decision can then drain the FIFO,
  // which would otherwise fill before the eof arrives. It must stay below the
  // beats that in_room lets in.
  localparam int LONG_BEATS = 24;

  // Beat as stored, keeping only what FC transmit reads
  typedef struct packed {
    logic [127:0] data;
    logic eof;
    logic port;
    logic [1:0] words;
    logic crc_bad;
  } fifo_entry_t;

  // The last beat is folded at full width with its unused words zeroed, so a
  // good frame leaves the residue advanced by one zero-word step per unused word
  function automatic logic [31:0] residue(input logic [1:0] words);
    case (words)
      2'd1: return 32'h552D22C8;
      2'd2: return 32'h099C5421;
      2'd3: return 32'h6904BB59;
      default: return 32'hC704DD7B;
    endcase
  endfunction

  // Word count of a last beat, 0 meaning four words
  function automatic logic [1:0] mask_to_words(input logic [3:0] mask);
    case (mask)
      4'b1000: return 2'd1;
      4'b1100: return 2'd2;
      4'b1110: return 2'd3;
      default: return 2'd0;
    endcase
  endfunction

  function automatic logic [3:0] words_to_mask(input logic [1:0] words);
    case (words)
      2'd1: return 4'b1000;
      2'd2: return 4'b1100;
      2'd3: return 4'b1110;
      default: return 4'b1111;
    endcase
  endfunction

  logic [31:0] word0;
  logic [31:0] word1;
  logic [31:0] word2;
  logic [31:0] word3;

  assign word0 = in_beat.data[127:96];
  assign word1 = in_beat.data[95:64];
  assign word2 = in_beat.data[63:32];
  assign word3 = in_beat.data[31:0];

  // Frames are delimited by eof alone, so sof is rebuilt at the FIFO output
  // The gearbox passes no lane before the first sof after reset, so the first
  // beat here starts a frame.
  logic unused_sof;

  assign unused_sof = in_beat.sof;

  // Frame position
  logic [5:0] beat_index;
  logic frame_at_eof;
  logic frame_long;
  logic first_at_eof;
  logic frame_xfer_rdy;
  logic [7:0] rsp_flags;
  logic [7:0] rsp_flags_next;
  west_event_t fields;
  west_event_t fields_next;

  // Classify the frame from its first beat
  always_comb begin
    first_at_eof = 1'b0;
    if (word2[31:24] == TYPE_FCP) begin
      first_at_eof = (word0[31:24] == RCTL_FCP_XFER_RDY) || (word0[31:24] == RCTL_FCP_RSP);
    end
    if (word2[31:24] == TYPE_BLS) begin
      first_at_eof = (word0[31:24] == RCTL_BA_ACC) || (word0[31:24] == RCTL_BA_RJT);
    end
  end

  assign frame_xfer_rdy = (fields.r_ctl == RCTL_FCP_XFER_RDY) && (fields.type_code == TYPE_FCP);

  // Collect header and payload fields
  always_comb begin
    fields_next = fields;
    rsp_flags_next = rsp_flags;
    case (beat_index)
      6'd0: begin
        fields_next = '0;
        fields_next.port = in_beat.port;
        fields_next.r_ctl = word0[31:24];
        fields_next.d_id = word0[23:0];
        fields_next.s_id = word1[23:0];
        fields_next.type_code = word2[31:24];
        fields_next.responder = word2[23];
        fields_next.at_eof = first_at_eof;
        fields_next.crc_ok = 1'b1;
        rsp_flags_next = 8'h00;
      end
      6'd1: begin
        fields_next.ox_id = word0[31:16];
        fields_next.rx_id = word0[15:0];
        fields_next.param = frame_xfer_rdy ? word2 : word1;
        fields_next.burst_len = word3;
      end
      6'd2: begin
        rsp_flags_next = word0[15:8];
        fields_next.scsi_status = word0[7:0];
      end
      6'd3: begin
        if (rsp_flags[1] && !rsp_flags[0]) begin
          fields_next.sense_key = word0[11:8];
        end
      end
      default: begin
      end
    endcase
  end

  logic raise_header;
  logic raise_eof;
  logic raise_long;

  // Pick the beat that raises the event of the frame
  // A single-beat frame raises none, and FC transmit discards it.
  assign raise_header = in_valid && (beat_index == 6'd1) && !frame_at_eof;
  assign raise_eof = in_valid && in_beat.eof && (beat_index != 6'd0) && frame_at_eof && !frame_long;
  assign raise_long = in_valid && !in_beat.eof && (beat_index == 6'(LONG_BEATS - 1)) && frame_at_eof;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_index <= 6'd0;
      frame_at_eof <= 1'b0;
      frame_long <= 1'b0;
    end else if (in_valid) begin
      if (in_beat.eof) begin
        beat_index <= 6'd0;
      end else if (beat_index != 6'h3F) begin
        beat_index <= beat_index + 6'd1;
      end
      if (beat_index == 6'd0) begin
        frame_at_eof <= first_at_eof;
      end
      frame_long <= !in_beat.eof && (frame_long || raise_long);
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      rsp_flags <= rsp_flags_next;
      fields <= fields_next;
    end
  end

  // Hold the event until the CRC of its last beat is known
  west_event_t event_hold;
  logic [1:0] event_stage;
  logic event_long;

  always_ff @(posedge clk) begin
    if (reset) begin
      event_stage <= 2'b00;
    end else begin
      event_stage <= {event_stage[0], raise_header || raise_eof || raise_long};
    end
  end

  always_ff @(posedge clk) begin
    if (raise_header || raise_eof || raise_long) begin
      event_hold <= fields_next;
      event_long <= raise_long;
    end
  end

  // Zero the unused words of the last beat
  logic [2:0] keep_words;
  logic [127:0] check_data;
  logic [31:0] data_part;

  assign keep_words = in_beat.eof ? in_beat.mask[2:0] : 3'b111;

  assign check_data[127:96] = word0;
  assign check_data[95:64] = keep_words[2] ? word1 : 32'h0;
  assign check_data[63:32] = keep_words[1] ? word2 : 32'h0;
  assign check_data[31:0] = keep_words[0] ? word3 : 32'h0;

  // Fold the data words apart from the register, one stage ahead of the loop
  twa_crc32_tree #(
    .STATE_INPUT(1'b0)
  ) u_data_part (
    .crc_in(32'h0),
    .data(check_data),
    .crc_out(data_part)
  );

  logic fold_valid;
  fifo_entry_t fold_beat;
  logic [31:0] fold_part;
  logic fold_long;

  always_ff @(posedge clk) begin
    if (reset) begin
      fold_valid <= 1'b0;
      fold_long <= 1'b0;
    end else begin
      fold_valid <= in_valid;
      fold_long <= in_valid && in_beat.eof && frame_long;
    end
  end

  always_ff @(posedge clk) begin
    fold_beat.data <= in_beat.data;
    fold_beat.eof <= in_beat.eof;
    fold_beat.port <= in_beat.port;
    fold_beat.words <= in_beat.eof ? mask_to_words(in_beat.mask) : 2'd0;
    fold_beat.crc_bad <= 1'b0;
    fold_part <= data_part;
  end

  // Advance the CRC register by one beat
  logic [31:0] crc_state;
  logic [31:0] state_part;
  logic [31:0] crc_folded;

  twa_crc32_tree #(
    .DATA_INPUT(1'b0)
  ) u_state_part (
    .crc_in(crc_state),
    .data(128'h0),
    .crc_out(state_part)
  );

  assign crc_folded = state_part ^ fold_part;

  always_ff @(posedge clk) begin
    if (reset) begin
      crc_state <= 32'hFFFFFFFF;
    end else if (fold_valid) begin
      crc_state <= fold_beat.eof ? 32'hFFFFFFFF : crc_folded;
    end
  end

  logic final_valid;
  fifo_entry_t final_beat;
  logic [31:0] final_crc;
  logic final_long;
  logic final_ok;
  logic final_crc_bad;

  always_ff @(posedge clk) begin
    if (reset) begin
      final_valid <= 1'b0;
      final_long <= 1'b0;
    end else begin
      final_valid <= fold_valid;
      final_long <= fold_valid && fold_long;
    end
  end

  always_ff @(posedge clk) begin
    final_beat <= fold_beat;
    final_crc <= crc_folded;
  end

  // Compare with the residue for the words of the last beat
  assign final_ok = (final_crc == residue(final_beat.words)) && !final_long;
  assign final_crc_bad = final_beat.eof && !final_ok;

  // Beat FIFO
  fifo_entry_t fifo_storage [FIFO_DEPTH];
  logic [FIFO_W-1:0] fifo_write;
  logic [FIFO_DEPTH-1:0] fifo_read;
  logic [FIFO_W:0] fifo_stored;
  logic head_load;

  fifo_entry_t write_entry;

  assign head_load = (fifo_stored != '0) && (!fifo_valid || fifo_ready);

  always_comb begin
    write_entry = final_beat;
    write_entry.crc_bad = final_crc_bad;
  end

  always_ff @(posedge clk) begin
    if (final_valid) begin
      fifo_storage[fifo_write] <= write_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_write <= '0;
      fifo_read <= FIFO_DEPTH'(1);
      fifo_stored <= '0;
      fifo_valid <= 1'b0;
    end else begin
      if (final_valid) begin
        fifo_write <= (fifo_write == FIFO_W'(FIFO_DEPTH - 1)) ? '0 : fifo_write + 1'b1;
      end
      if (head_load) begin
        fifo_read <= {fifo_read[FIFO_DEPTH-2:0], fifo_read[FIFO_DEPTH-1]};
      end
      fifo_stored <= fifo_stored + (FIFO_W + 1)'(final_valid) - (FIFO_W + 1)'(head_load);
      if (head_load) begin
        fifo_valid <= 1'b1;
      end else if (fifo_ready) begin
        fifo_valid <= 1'b0;
      end
    end
  end

  fifo_entry_t read_entry;

  // Read through an AND-OR tree on a one-hot pointer, which stays shallower
  // than a 64-way multiplexer driven by a binary pointer
  always_comb begin
    read_entry = '0;
    for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
      read_entry = read_entry | (fifo_storage[entry] & {$bits(fifo_entry_t){fifo_read[entry]}});
    end
  end

  // Rebuild sof from the eof of the beat before
  logic head_sof;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_sof <= 1'b1;
    end else if (head_load) begin
      head_sof <= read_entry.eof;
    end
  end

  // Bit 3 of the mask, the beat's first word, is set in every beat, since a
  // last beat carries at least one word: it is a constant, not a register.
  logic [127:0] head_data;
  logic head_out_sof;
  logic head_eof;
  logic head_port;
  logic [3:0] head_mask;
  logic [2:0] head_mask_low;

  assign head_mask = words_to_mask(read_entry.words);

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= read_entry.data;
      head_out_sof <= head_sof;
      head_eof <= read_entry.eof;
      head_port <= read_entry.port;
      head_mask_low <= head_mask[2:0];
      fifo_crc_bad <= read_entry.crc_bad;
    end
  end

  always_comb begin
    fifo_beat.data = head_data;
    fifo_beat.sof = head_out_sof;
    fifo_beat.eof = head_eof;
    fifo_beat.port = head_port;
    fifo_beat.mask = {1'b1, head_mask_low};
  end

  // Event FIFO, with its head in the output register
  localparam int EVENT_STORE = EVENT_DEPTH - 1;
  localparam int EVENT_W = $clog2(EVENT_STORE);

  west_event_t event_storage [EVENT_STORE];
  west_event_t event_write_data;
  logic [EVENT_W-1:0] event_write;
  logic [EVENT_W-1:0] event_read;
  logic [EVENT_W:0] event_stored;
  logic event_push;
  logic event_load;

  assign event_push = event_stage[1];
  assign event_load = (event_stored != '0) && (!event_valid || event_ready);

  always_comb begin
    event_write_data = event_hold;
    if (event_hold.at_eof) begin
      event_write_data.crc_ok = final_ok && !event_long;
    end
  end

  always_ff @(posedge clk) begin
    if (event_push) begin
      event_storage[event_write] <= event_write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      event_write <= '0;
      event_read <= '0;
      event_stored <= '0;
      event_valid <= 1'b0;
    end else begin
      if (event_push) begin
        event_write <= (event_write == EVENT_W'(EVENT_STORE - 1)) ? '0 : event_write + 1'b1;
      end
      if (event_load) begin
        event_read <= (event_read == EVENT_W'(EVENT_STORE - 1)) ? '0 : event_read + 1'b1;
      end
      event_stored <= event_stored + (EVENT_W + 1)'(event_push) - (EVENT_W + 1)'(event_load);
      if (event_load) begin
        event_valid <= 1'b1;
      end else if (event_ready) begin
        event_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (event_load) begin
      event_data <= event_storage[event_read];
    end
  end

  // Offer room only while both FIFOs can take what is still in flight
  logic [FIFO_W:0] fifo_claimed;
  logic [EVENT_W:0] event_claimed;

  assign fifo_claimed = fifo_stored + (FIFO_W + 1)'(final_valid) + (FIFO_W + 1)'(fold_valid)
    + (FIFO_W + 1)'(in_valid);
  assign event_claimed = event_stored + (EVENT_W + 1)'(event_valid) + (EVENT_W + 1)'(event_push)
    + (EVENT_W + 1)'(event_stage[0]) + (EVENT_W + 1)'(raise_header || raise_eof || raise_long);

  always_ff @(posedge clk) begin
    if (reset) begin
      in_room <= 1'b0;
    end else begin
      in_room <= (fifo_claimed <= (FIFO_W + 1)'(FIFO_DEPTH - ROOM_BEATS))
        && (event_claimed <= (EVENT_W + 1)'(EVENT_DEPTH - EVENT_ROOM));
    end
  end

endmodule
