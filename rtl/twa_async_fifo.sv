// Asynchronous FIFO with Gray pointers
module twa_async_fifo #(
  parameter int WIDTH = 57,
  parameter int ADDRESS_BITS = 2
) (
  input  logic write_clk,
  input  logic write_reset,
  input  logic [WIDTH-1:0] write_data,
  input  logic write_valid,
  output logic write_ready,
  input  logic read_clk,
  input  logic read_reset,
  output logic [WIDTH-1:0] read_data,
  output logic read_valid,
  input  logic read_ready
);

  localparam int DEPTH = 1 << ADDRESS_BITS;

  logic [WIDTH-1:0] storage [DEPTH];
  logic [ADDRESS_BITS:0] write_binary;
  logic [ADDRESS_BITS:0] write_gray;
  logic [ADDRESS_BITS:0] write_binary_next;
  logic [ADDRESS_BITS:0] read_binary;
  logic [ADDRESS_BITS:0] read_gray;
  logic [ADDRESS_BITS:0] read_binary_next;
  logic [ADDRESS_BITS:0] read_gray_at_write;
  logic [ADDRESS_BITS:0] write_gray_at_read;
  logic full;
  logic empty;
  logic push;
  logic pop;

  // Push on the write side
  assign full = write_gray == {~read_gray_at_write[ADDRESS_BITS:ADDRESS_BITS-1], read_gray_at_write[ADDRESS_BITS-2:0]};
  assign write_ready = !full && !write_reset;
  assign push = write_valid && write_ready;
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge write_clk) begin
    if (push) begin
      storage[write_binary[ADDRESS_BITS-1:0]] <= write_data;
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Pop on the read side
  // The storage is read across the crossing. Its word is stable before the
  // write pointer that covers it reaches the read side.
  assign empty = read_gray == write_gray_at_read;
  assign read_valid = !empty && !read_reset;
  assign pop = read_valid && read_ready;
  assign read_binary_next = read_binary + 1'b1;
  assign read_data = storage[read_binary[ADDRESS_BITS-1:0]];

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // Synchronize the pointers
  for (genvar i = 0; i <= ADDRESS_BITS; i++) begin : g_pointer_sync
    twa_sync_cell u_read_pointer_sync (
      .clk(write_clk),
      .d(read_gray[i]),
      .q(read_gray_at_write[i])
    );

    twa_sync_cell u_write_pointer_sync (
      .clk(read_clk),
      .d(write_gray[i]),
      .q(write_gray_at_read[i])
    );
  end

endmodule
