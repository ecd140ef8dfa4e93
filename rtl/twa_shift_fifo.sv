// Small shift FIFO
module twa_shift_fifo #(
  parameter int DEPTH = 2,
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic reset,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  logic [DEPTH*WIDTH-1:0] entries;
  logic [DEPTH*WIDTH-1:0] entries_down;
  logic [DEPTH*WIDTH-1:0] shifted;
  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] valid_down;
  logic [DEPTH-1:0] valid_shifted;
  logic [DEPTH-1:0] fill;

  assign head_valid = entry_valid[0];
  assign head_data = entries[WIDTH-1:0];

  // Count the valid entries, which always sit at the head
  always_comb begin
    count = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (entry_valid[i]) begin
        count = $clog2(DEPTH+1)'(i + 1);
      end
    end
  end

  // Shift out the head, then fill the first free entry
  if (DEPTH > 1) begin : gen_down
    assign entries_down = {{WIDTH{1'b0}}, entries[DEPTH*WIDTH-1:WIDTH]};
    assign valid_down = {1'b0, entry_valid[DEPTH-1:1]};
  end else begin : gen_empty
    assign entries_down = '0;
    assign valid_down = '0;
  end

  assign shifted = pop ? entries_down : entries;
  assign valid_shifted = pop ? valid_down : entry_valid;
  assign fill = push ? ((valid_shifted + 1'b1) & ~valid_shifted) : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= valid_shifted | fill;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (fill[i]) begin
        entries[i*WIDTH +: WIDTH] <= push_data;
      end else if (pop) begin
        entries[i*WIDTH +: WIDTH] <= shifted[i*WIDTH +: WIDTH];
      end
    end
  end

endmodule
