// CRC-32 over a fixed word count
module twa_crc32_tree #(
  parameter logic [3:0] MASK = 4'b1111,
  parameter bit STATE_INPUT = 1'b1,
  parameter bit DATA_INPUT = 1'b1
) (
  input  logic [31:0] crc_in,
  input  logic [127:0] data,
  output logic [31:0] crc_out
);

  import twa_pkg::*;

  localparam int WORDS = $countones(MASK);
  localparam logic [5119:0] COLUMNS = crc32_columns(WORDS);

  // Fold each output bit as a balanced XOR over its row
  for (genvar i = 0; i < 32; i++) begin : g_output
    logic [31:0] state_row;
    logic [127:0] data_row;
    logic state_term;
    logic data_term;

    for (genvar j = 0; j < 32; j++) begin : g_state_row
      assign state_row[j] = COLUMNS[32 * j + i];
    end

    for (genvar j = 0; j < 128; j++) begin : g_data_row
      assign data_row[j] = COLUMNS[32 * (32 + j) + i];
    end

    assign state_term = STATE_INPUT ? ^(crc_in & state_row) : 1'b0;
    assign data_term = DATA_INPUT ? ^(data & data_row) : 1'b0;
    assign crc_out[i] = state_term ^ data_term;
  end

endmodule
