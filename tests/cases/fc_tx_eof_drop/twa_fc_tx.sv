// FC transmit with a fault: the west source turns to drop after an eof
module twa_fc_tx
  import twa_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic port_hold,
  input  beat_t west_beat,
  input  logic west_crc_bad,
  input  logic west_valid,
  output logic west_ready,
  input  west_decision_t decision_data,
  input  logic decision_valid,
  output logic decision_ready,
  input  proxy_frame_t proxy_data,
  input  logic proxy_valid,
  output logic proxy_ready,
  output logic [127:0] fc_tx_data,
  output logic fc_tx_valid,
  output logic fc_tx_sof,
  output logic fc_tx_eof,
  output logic fc_tx_port,
  output logic [3:0] fc_tx_mask,
  input  logic fc_tx_ready
);

  typedef enum logic [1:0] {
    SOURCE_IDLE,
    SOURCE_WEST,
    SOURCE_DROP,
    SOURCE_PROXY
  } source_e;

  // Data words ahead of the CRC word in a last beat
  function automatic logic [1:0] lead_words(input logic [3:0] mask);
    case (mask)
      4'b1000: return 2'd0;
      4'b1100: return 2'd1;
      4'b1110: return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  source_e source;
  logic [2:0] beat_index;
  logic skid_valid;
  logic advance;
  logic idle_turn;
  logic start_proxy;
  logic start_west;
  logic drop_runt;

  // The whole pipeline moves while the skid register is empty
  assign advance = !skid_valid;
  assign idle_turn = advance && (source == SOURCE_IDLE) && !reset;

  // Choose the next frame, proxied frames first
  assign start_proxy = idle_turn && proxy_valid;
  assign drop_runt = idle_turn && !proxy_valid && west_valid && west_beat.eof;
  assign start_west = idle_turn && !proxy_valid && west_valid && !west_beat.eof && decision_valid;

  assign proxy_ready = idle_turn;
  assign decision_ready = start_west;
  assign west_ready = drop_runt || start_west
    || (advance && !reset && ((source == SOURCE_WEST) || (source == SOURCE_DROP)));

  // Frame held for the beats that follow
  proxy_frame_t proxy_hold;
  logic restore;
  logic [15:0] restore_ox_id;
  logic restore_rx;
  logic [15:0] restore_rx_id;

  always_ff @(posedge clk) begin
    if (start_proxy) begin
      proxy_hold <= proxy_data;
    end
    if (start_west) begin
      restore <= (decision_data.action == WEST_RESTORE);
      restore_ox_id <= decision_data.ox_id;
      restore_rx <= decision_data.restore_rx;
      restore_rx_id <= decision_data.rx_id;
    end
  end

  // Proxied frame fields by kind
  logic proxy_xfer_rdy;
  logic proxy_deferred;
  logic proxy_basic;
  logic [7:0] proxy_r_ctl;
  logic [7:0] proxy_type;
  logic [23:0] proxy_f_ctl;
  logic [7:0] proxy_seq_id;
  logic [7:0] proxy_status;
  logic [7:0] proxy_flags;
  logic [31:0] proxy_sense_length;
  logic [31:0] proxy_word6;
  logic [31:0] proxy_word7;
  logic [31:0] proxy_word8;
  logic [2:0] proxy_last;
  logic [3:0] proxy_last_mask;

  assign proxy_xfer_rdy = (proxy_hold.kind == PROXY_XFER_RDY);
  assign proxy_deferred = (proxy_hold.kind == PROXY_DEFERRED);
  assign proxy_basic = (proxy_hold.kind == PROXY_BA_ACC) || (proxy_hold.kind == PROXY_BA_RJT);
  assign proxy_type = proxy_basic ? TYPE_BLS : TYPE_FCP;
  assign proxy_seq_id = proxy_xfer_rdy ? 8'h01 : 8'h02;
  assign proxy_status = proxy_deferred ? 8'h02 : proxy_hold.scsi_status;
  assign proxy_flags = proxy_deferred ? 8'h02 : 8'h00;
  assign proxy_sense_length = proxy_deferred ? 32'd20 : 32'd0;

  always_comb begin
    proxy_r_ctl = RCTL_FCP_RSP;
    proxy_f_ctl = 24'h990000;
    proxy_word6 = 32'h0;
    proxy_word7 = 32'h0;
    proxy_word8 = 32'h0;
    proxy_last = 3'd3;
    proxy_last_mask = 4'b1000;
    case (proxy_hold.kind)
      PROXY_XFER_RDY: begin
        proxy_r_ctl = RCTL_FCP_XFER_RDY;
        proxy_f_ctl = 24'h890000;
        proxy_word6 = proxy_hold.ro;
        proxy_word7 = proxy_hold.burst_len;
        proxy_last = 3'd2;
        proxy_last_mask = 4'b1100;
      end
      PROXY_DEFERRED: begin
        proxy_last = 3'd4;
        proxy_last_mask = 4'b1100;
      end
      PROXY_BA_ACC: begin
        proxy_r_ctl = RCTL_BA_ACC;
        proxy_f_ctl = 24'h980000;
        proxy_word7 = {proxy_hold.ox_id, proxy_hold.rx_id};
        proxy_word8 = 32'h0000FFFF;
        proxy_last = 3'd2;
        proxy_last_mask = 4'b1100;
      end
      PROXY_BA_RJT: begin
        proxy_r_ctl = RCTL_BA_RJT;
        proxy_f_ctl = 24'h980000;
        proxy_word6 = 32'h00090300;
        proxy_last = 3'd1;
        proxy_last_mask = 4'b1111;
      end
      default: begin
      end
    endcase
  end

  logic [127:0] proxy_beat;
  logic proxy_eof;
  logic [3:0] proxy_mask;

  // Build the proxied beat of this index
  always_comb begin
    proxy_beat = 128'h0;
    proxy_eof = (beat_index == proxy_last);
    proxy_mask = proxy_eof ? proxy_last_mask : 4'b1111;
    case (beat_index)
      3'd0: begin
        proxy_beat = {proxy_r_ctl, proxy_hold.d_id, 8'h00, proxy_hold.s_id,
                      proxy_type, proxy_f_ctl, proxy_seq_id, 8'h00, 16'h0000};
      end
      3'd1: begin
        proxy_beat = {proxy_hold.ox_id, proxy_hold.rx_id, 32'h0, proxy_word6, proxy_word7};
      end
      3'd2: begin
        if (proxy_basic) begin
          proxy_beat = {proxy_word8, 96'h0};
        end else if (!proxy_xfer_rdy) begin
          proxy_beat = {16'h0, proxy_flags, proxy_status, 32'h0, proxy_sense_length, 32'h0};
        end
      end
      3'd3: begin
        if (proxy_deferred) begin
          proxy_beat = {8'h71, 8'h00, 4'h0, proxy_hold.sense_key, 8'h00, 32'h0000000A, 64'h0};
        end
      end
      default: begin
      end
    endcase
  end

  logic [127:0] west_data;
  logic unused_sof;

  // Frames are delimited by eof alone, as in WAN receive, so sof is not needed
  assign unused_sof = west_beat.sof;

  // Restore the exchange IDs in the second beat
  always_comb begin
    west_data = west_beat.data;
    if (restore && (beat_index == 3'd1)) begin
      west_data[127:112] = restore_ox_id;
      if (restore_rx) begin
        west_data[111:96] = restore_rx_id;
      end
    end
  end

  logic next_valid;
  logic [127:0] next_data;
  logic next_sof;
  logic next_eof;
  logic next_port;
  logic [3:0] next_mask;
  logic next_regenerate;
  logic next_invert;

  // Select the beat for the build stage
  always_comb begin
    next_valid = 1'b0;
    next_data = west_data;
    next_sof = (beat_index == 3'd0);
    next_eof = west_beat.eof;
    next_port = west_beat.port;
    next_mask = west_beat.eof ? west_beat.mask : 4'b1111;
    next_regenerate = restore;
    next_invert = west_crc_bad;
    case (source)
      SOURCE_IDLE: begin
        next_valid = start_west && (decision_data.action != WEST_DROP);
        next_sof = 1'b1;
        next_regenerate = (decision_data.action == WEST_RESTORE);
      end
      SOURCE_WEST: begin
        next_valid = west_valid;
      end
      SOURCE_PROXY: begin
        next_valid = 1'b1;
        next_data = proxy_beat;
        next_eof = proxy_eof;
        next_port = proxy_hold.port;
        next_mask = proxy_mask;
        next_regenerate = 1'b1;
        next_invert = 1'b0;
      end
      default: begin
      end
    endcase
  end

  // Step through the frame
  always_ff @(posedge clk) begin
    if (reset) begin
      source <= SOURCE_IDLE;
      beat_index <= 3'd0;
    end else if (advance) begin
      case (source)
        SOURCE_IDLE: begin
          if (start_proxy) begin
            source <= SOURCE_PROXY;
            beat_index <= 3'd0;
          end else if (start_west) begin
            beat_index <= 3'd1;
            if (decision_data.action == WEST_DROP) begin
              source <= SOURCE_DROP;
            end else begin
              source <= SOURCE_WEST;
            end
          end
        end
        SOURCE_WEST: begin
          if (west_valid) begin
            if (west_beat.eof) begin
              source <= SOURCE_DROP;
              beat_index <= 3'd0;
            end else if (beat_index != 3'd7) begin
              beat_index <= beat_index + 3'd1;
            end
          end
        end
        SOURCE_DROP: begin
          if (west_valid && west_beat.eof) begin
            source <= SOURCE_IDLE;
            beat_index <= 3'd0;
          end
        end
        default: begin
          if (proxy_eof) begin
            source <= SOURCE_IDLE;
            beat_index <= 3'd0;
          end else begin
            beat_index <= beat_index + 3'd1;
          end
        end
      endcase
    end
  end

  // Build stage
  logic build_valid;
  logic [127:0] build_data;
  logic build_sof;
  logic build_eof;
  logic build_port;
  // Bit 3 of a mask, the beat's first word, is set in every beat (wan_rx and
  // the proxied beats), so it is a constant in the build and fold stages.
  logic [3:0] build_mask;
  logic [2:0] build_mask_low;
  logic build_regenerate;
  logic build_invert;

  always_ff @(posedge clk) begin
    if (reset) begin
      build_valid <= 1'b0;
    end else if (advance) begin
      build_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      build_data <= next_data;
      build_sof <= next_sof;
      build_eof <= next_eof;
      build_port <= next_port;
      build_mask_low <= next_mask[2:0];
      build_regenerate <= next_regenerate;
      build_invert <= next_invert;
    end
  end

  // Right-align the data words of a last beat. Leading zero words leave a CRC
  // that starts from zero unchanged, so the part for any word count is exact.
  logic [1:0] build_words;
  logic [3:0] build_slot;
  logic [127:0] crc_data;
  logic [31:0] data_part;

  assign build_mask = {1'b1, build_mask_low};
  assign build_words = lead_words(build_mask);
  assign build_slot = (build_regenerate && build_eof) ? (4'b1000 >> build_words) : 4'b0000;

  always_comb begin
    crc_data = build_data;
    if (build_eof) begin
      case (build_words)
        2'd0: crc_data = 128'h0;
        2'd1: crc_data = {96'h0, build_data[127:96]};
        2'd2: crc_data = {64'h0, build_data[127:64]};
        default: crc_data = {32'h0, build_data[127:32]};
      endcase
    end
  end

  twa_crc32_tree #(
    .STATE_INPUT(1'b0)
  ) u_data_part (
    .crc_in(32'h0),
    .data(crc_data),
    .crc_out(data_part)
  );

  // Fold stage
  logic fold_valid;
  logic [127:0] fold_data;
  logic fold_sof;
  logic fold_eof;
  logic fold_port;
  logic [3:0] fold_mask;
  logic [2:0] fold_mask_low;
  logic fold_invert;
  logic [1:0] fold_words;
  logic [3:0] fold_slot;
  logic [31:0] fold_part;

  always_ff @(posedge clk) begin
    if (reset) begin
      fold_valid <= 1'b0;
    end else if (advance) begin
      fold_valid <= build_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      fold_data <= build_data;
      fold_sof <= build_sof;
      fold_eof <= build_eof;
      fold_port <= build_port;
      fold_mask_low <= build_mask_low;
      fold_invert <= build_invert;
      fold_words <= build_words;
      fold_slot <= build_slot;
      fold_part <= data_part;
    end
  end

  assign fold_mask = {1'b1, fold_mask_low};

  // Advance the register over zero to four words
  logic [31:0] crc_state;
  logic [31:0] state_one;
  logic [31:0] state_two;
  logic [31:0] state_three;
  logic [31:0] state_four;

  twa_crc32_tree #(
    .MASK(4'b1000),
    .DATA_INPUT(1'b0)
  ) u_state_one (
    .crc_in(crc_state),
    .data(128'h0),
    .crc_out(state_one)
  );

  twa_crc32_tree #(
    .MASK(4'b1100),
    .DATA_INPUT(1'b0)
  ) u_state_two (
    .crc_in(crc_state),
    .data(128'h0),
    .crc_out(state_two)
  );

  twa_crc32_tree #(
    .MASK(4'b1110),
    .DATA_INPUT(1'b0)
  ) u_state_three (
    .crc_in(crc_state),
    .data(128'h0),
    .crc_out(state_three)
  );

  twa_crc32_tree #(
    .DATA_INPUT(1'b0)
  ) u_state_four (
    .crc_in(crc_state),
    .data(128'h0),
    .crc_out(state_four)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      crc_state <= 32'hFFFFFFFF;
    end else if (advance && fold_valid) begin
      crc_state <= fold_eof ? 32'hFFFFFFFF : (state_four ^ fold_part);
    end
  end

  // Finish the CRC and put it after the data words
  logic [31:0] frame_crc;
  logic [31:0] crc_word;
  logic [127:0] send_data;

  always_comb begin
    case (fold_words)
      2'd0: frame_crc = crc_state ^ fold_part;
      2'd1: frame_crc = state_one ^ fold_part;
      2'd2: frame_crc = state_two ^ fold_part;
      default: frame_crc = state_three ^ fold_part;
    endcase
  end

  // A frame that arrived with a bad CRC keeps failing after the rewrite
  assign crc_word = fold_invert ? frame_crc : ~frame_crc;

  always_comb begin
    for (int word = 0; word < 4; word++) begin
      send_data[32 * word +: 32] = fold_slot[word] ? crc_word : fold_data[32 * word +: 32];
    end
  end

  // Output and skid registers
  logic output_load;
  logic [127:0] skid_data;
  logic skid_sof;
  logic skid_eof;
  logic skid_port;
  logic [3:0] skid_mask;

  assign output_load = fc_tx_ready || !fc_tx_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      fc_tx_valid <= 1'b0;
      fc_tx_sof <= 1'b0;
      fc_tx_eof <= 1'b0;
      fc_tx_port <= 1'b0;
      fc_tx_mask <= 4'b0000;
      skid_valid <= 1'b0;
    end else begin
      if (port_hold) begin
        fc_tx_valid <= 1'b0;
      end else if (output_load) begin
        fc_tx_valid <= skid_valid || fold_valid;
      end
      if (output_load && (skid_valid || fold_valid)) begin
        fc_tx_sof <= skid_valid ? skid_sof : fold_sof;
        fc_tx_eof <= skid_valid ? skid_eof : fold_eof;
        fc_tx_port <= skid_valid ? skid_port : fold_port;
        fc_tx_mask <= skid_valid ? skid_mask : fold_mask;
      end
      skid_valid <= skid_valid ? !output_load : (fold_valid && !output_load);
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      fc_tx_data <= skid_valid ? skid_data : send_data;
    end
    if (!skid_valid) begin
      skid_data <= send_data;
      skid_sof <= fold_sof;
      skid_eof <= fold_eof;
      skid_port <= fold_port;
      skid_mask <= fold_mask;
    end
  end

endmodule
