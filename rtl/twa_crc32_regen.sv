// CRC-32 regeneration pipeline
module twa_crc32_regen
  import twa_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic advance,
  input  beat_t in_beat,
  input  logic in_valid,
  input  logic in_regen,
  output beat_t out_beat,
  output logic out_valid
);

  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;

  logic [2:0] in_words;
  logic [2:0] in_fold;
  logic [127:0] aligned;
  logic [31:0] data_term;

  beat_t term_beat;
  logic term_valid;
  logic term_regen;
  logic [31:0] term_value;
  logic [1:0] term_fold;
  logic [31:0] crc_state;
  logic [31:0] crc_before;
  logic [31:0] crc_after4;
  logic [31:0] crc_after2;

  beat_t tail_beat;
  logic tail_valid;
  logic tail_regen;
  logic [31:0] tail_term;
  logic [31:0] tail_partial;
  logic tail_odd;
  logic [31:0] tail_after1;
  logic [31:0] crc_word;
  logic [2:0] tail_words;
  beat_t inserted;

  function automatic logic [2:0] mask_words(input logic [3:0] mask);
    case (mask)
      4'b1000: return 3'd1;
      4'b1100: return 3'd2;
      4'b1110: return 3'd3;
      default: return 3'd4;
    endcase
  endfunction

  // Fold every word of a beat except the CRC word of the last one
  assign in_words = mask_words(in_beat.mask);
  assign in_fold = in_beat.eof ? in_words - 3'd1 : 3'd4;

  // Leading zero words leave a cleared register unchanged, so the folded
  // words are aligned to the end of the beat and one full-beat term serves
  // every length
  always_comb begin
    case (in_fold)
      3'd4: aligned = in_beat.data;
      3'd3: aligned = {32'd0, in_beat.data[127:32]};
      3'd2: aligned = {64'd0, in_beat.data[127:64]};
      3'd1: aligned = {96'd0, in_beat.data[127:96]};
      default: aligned = 128'd0;
    endcase
    if (!in_regen) begin
      aligned = 128'd0;
    end
  end

  twa_crc32 u_term (
    .crc_in(32'd0),
    .data(aligned),
    .mask(4'b1111),
    .crc_out(data_term)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      term_valid <= 1'b0;
    end else if (advance) begin
      term_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      term_beat <= in_beat;
      term_regen <= in_regen;
      term_value <= data_term;
      term_fold <= in_fold[1:0];
    end
  end

  // Advance the running register by whole beats
  assign crc_before = term_beat.sof ? CRC_INIT : crc_state;

  twa_crc32 u_after4 (
    .crc_in(crc_before),
    .data(128'd0),
    .mask(4'b1111),
    .crc_out(crc_after4)
  );

  twa_crc32 u_after2 (
    .crc_in(crc_before),
    .data(128'd0),
    .mask(4'b1100),
    .crc_out(crc_after2)
  );

  always_ff @(posedge clk) begin
    if (advance && term_valid && term_regen && !term_beat.eof) begin
      crc_state <= crc_after4 ^ term_value;
    end
  end

  // Split the last beat's advance of zero to three words over two stages
  always_ff @(posedge clk) begin
    if (reset) begin
      tail_valid <= 1'b0;
    end else if (advance) begin
      tail_valid <= term_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      tail_beat <= term_beat;
      tail_regen <= term_regen;
      tail_term <= term_value;
      tail_partial <= term_fold[1] ? crc_after2 : crc_before;
      tail_odd <= term_fold[0];
    end
  end

  twa_crc32 u_after1 (
    .crc_in(tail_partial),
    .data(128'd0),
    .mask(4'b1000),
    .crc_out(tail_after1)
  );

  assign crc_word = ~((tail_odd ? tail_after1 : tail_partial) ^ tail_term);
  assign tail_words = mask_words(tail_beat.mask);

  // Put the new CRC in place of the old one
  always_comb begin
    inserted = tail_beat;
    if (tail_regen && tail_beat.eof) begin
      case (tail_words)
        3'd1: inserted.data[127:96] = crc_word;
        3'd2: inserted.data[95:64] = crc_word;
        3'd3: inserted.data[63:32] = crc_word;
        default: inserted.data[31:0] = crc_word;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= tail_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_beat <= inserted;
    end
  end

endmodule
