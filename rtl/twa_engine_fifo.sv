// Engine decision queue
module twa_engine_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic clk,
  input  logic reset,

  input  logic [WIDTH-1:0] write_data,
  input  logic write_valid,

  output logic [WIDTH-1:0] read_data,
  output logic read_valid,
  input  logic read_ready
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam logic [POINTER_W-1:0] LAST = POINTER_W'(DEPTH - 1);

  logic [WIDTH-1:0] storage [DEPTH];
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] write_pointer;
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] count_next;
  logic pop;

  assign pop = read_valid && read_ready;
  assign read_data = storage[read_pointer];
  assign count_next = count + {{(COUNT_W - 1){1'b0}}, write_valid} - {{(COUNT_W - 1){1'b0}}, pop};

  always_ff @(posedge clk) begin
    if (write_valid) begin
      storage[write_pointer] <= write_data;
    end
  end

  // Move the pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      read_valid <= 1'b0;
    end else begin
      if (write_valid) begin
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
      end
      count <= count_next;
      read_valid <= count_next != '0;
    end
  end

endmodule
