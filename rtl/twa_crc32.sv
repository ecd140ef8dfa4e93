// Parallel CRC-32
module twa_crc32 (
  input  logic [31:0] crc_in,
  input  logic [127:0] data,
  input  logic [3:0] mask,
  output logic [31:0] crc_out
);

  logic [31:0] one_word;
  logic [31:0] two_words;
  logic [31:0] three_words;
  logic [31:0] four_words;

  // Fold one to four leading words
  twa_crc32_tree #(.MASK(4'b1000)) u_one_word (
    .crc_in(crc_in),
    .data(data),
    .crc_out(one_word)
  );

  twa_crc32_tree #(.MASK(4'b1100)) u_two_words (
    .crc_in(crc_in),
    .data(data),
    .crc_out(two_words)
  );

  twa_crc32_tree #(.MASK(4'b1110)) u_three_words (
    .crc_in(crc_in),
    .data(data),
    .crc_out(three_words)
  );

  twa_crc32_tree #(.MASK(4'b1111)) u_four_words (
    .crc_in(crc_in),
    .data(data),
    .crc_out(four_words)
  );

  // Select by the word mask
  always_comb begin
    case (mask)
      4'b1000: crc_out = one_word;
      4'b1100: crc_out = two_words;
      4'b1110: crc_out = three_words;
      4'b1111: crc_out = four_words;
      default: crc_out = crc_in;
    endcase
  end

endmodule
