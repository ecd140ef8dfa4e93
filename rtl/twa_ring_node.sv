// Register ring node
module twa_ring_node
  import twa_pkg::*;
(
  input  logic ring_clk,
  input  logic ring_reset,
  input  logic core_reset_ring,
  input  logic core_clk,
  input  logic core_reset,
  input  logic ring_reset_core,
  input  logic [15:0] ring_in_data,
  input  logic ring_in_valid,
  input  logic ring_in_start,
  output logic [15:0] ring_out_data,
  output logic ring_out_valid,
  output logic ring_out_start,
  output login_write_t login_data,
  output logic login_valid,
  input  logic login_ready,
  input  engine_counts_t counts,
  input  logic [7:0] streams_in_use
);

  localparam logic [3:0] KIND_EMPTY = 4'd0;
  localparam logic [3:0] KIND_READ = 4'd1;
  localparam logic [3:0] KIND_WRITE = 4'd2;
  localparam logic [3:0] KIND_READ_RESPONSE = 4'd8;
  localparam logic [3:0] KIND_WRITE_RESPONSE = 4'd9;
  localparam logic [3:0] KIND_ERROR = 4'd12;
  localparam int MESSAGE_BITS = 57;

  typedef enum logic [2:0] {
    PASS = 3'd0,
    CAPTURE = 3'd1,
    ERROR = 3'd2,
    FILL = 3'd3,
    FILL_ERROR = 3'd4
  } mode_e;

  logic ring_side_reset;
  logic core_side_reset;
  logic first_flit;
  logic [1:0] flit_index;
  logic [1:0] next_index;
  logic [1:0] current_index;
  mode_e mode;
  mode_e current_mode;
  logic [3:0] in_kind;
  logic [3:0] in_hop;
  logic in_request;
  logic [15:0] out_flit;
  logic capture_tag_write;
  logic [7:0] capture_tag;
  logic [15:0] capture_address;
  logic [15:0] capture_data_high;
  logic [MESSAGE_BITS-1:0] request_message;
  logic request_push;
  logic request_room;
  logic request_refused;
  logic request_pushed;
  logic error_held;
  logic response_held;
  logic response_take;
  logic [MESSAGE_BITS-1:0] response_message;
  logic [MESSAGE_BITS-1:0] held_message;
  logic held_write;
  logic [7:0] held_tag;
  logic [15:0] held_address;
  logic [31:0] held_data;
  logic fifo_response_valid;
  logic core_request_valid;
  logic core_request_ready;
  logic [MESSAGE_BITS-1:0] core_request_message;
  logic core_response_valid;
  logic core_response_ready;
  logic core_response_write;
  logic [7:0] core_response_tag;
  logic [15:0] core_response_address;
  logic [31:0] core_response_data;

  // Reset each side of the crossing with the other
  assign ring_side_reset = ring_reset | core_reset_ring;
  assign core_side_reset = core_reset | ring_reset_core;

  // Decode the arriving flit
  assign first_flit = ring_in_valid && ring_in_start;
  assign in_kind = ring_in_data[15:12];
  assign in_hop = ring_in_data[11:8];
  assign in_request = in_kind == KIND_READ || in_kind == KIND_WRITE;
  assign current_index = first_flit ? 2'd0 : flit_index;
  assign next_index = current_index + 2'd1;

  // Choose what replaces the packet at its first flit
  // The request FIFO has no room while core_reset_ring holds its write side,
  // so a request for this node gets an error response during a core reset.
  // A request is answered in place also while an error response waits,
  // because that response is built from the capture registers.
  always_comb begin
    current_mode = mode;
    if (first_flit) begin
      current_mode = PASS;
      if (in_request && in_hop == 4'd0) begin
        if (!request_room || error_held) begin
          current_mode = ERROR;
        end else begin
          current_mode = CAPTURE;
        end
      end else if (in_kind == KIND_EMPTY && response_held) begin
        current_mode = FILL;
      end else if (in_kind == KIND_EMPTY && error_held) begin
        current_mode = FILL_ERROR;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      flit_index <= 2'd0;
      mode <= PASS;
    end else if (ring_in_valid) begin
      flit_index <= next_index;
      if (current_index == 2'd3) begin
        mode <= PASS;
      end else begin
        mode <= current_mode;
      end
    end
  end

  // Build the outgoing flit
  always_comb begin
    out_flit = ring_in_data;
    if (ring_in_valid) begin
      case (current_mode)
        PASS: begin
          if (first_flit && in_request && in_hop != 4'd0) begin
            out_flit = {in_kind, in_hop - 4'd1, ring_in_data[7:0]};
          end
        end
        CAPTURE: begin
          out_flit = '0;
        end
        ERROR: begin
          case (current_index)
            2'd0: out_flit = {KIND_ERROR, 4'd0, ring_in_data[7:0]};
            2'd1: out_flit = ring_in_data;
            default: out_flit = '0;
          endcase
        end
        FILL: begin
          case (current_index)
            2'd0: out_flit = {held_write ? KIND_WRITE_RESPONSE : KIND_READ_RESPONSE, 4'd0, held_tag};
            2'd1: out_flit = held_address;
            2'd2: out_flit = held_data[31:16];
            default: out_flit = held_data[15:0];
          endcase
        end
        FILL_ERROR: begin
          case (current_index)
            2'd0: out_flit = {KIND_ERROR, 4'd0, capture_tag};
            2'd1: out_flit = capture_address;
            default: out_flit = '0;
          endcase
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_data <= '0;
      ring_out_valid <= 1'b0;
      ring_out_start <= 1'b0;
    end else begin
      ring_out_data <= out_flit;
      ring_out_valid <= ring_in_valid;
      ring_out_start <= ring_in_start;
    end
  end

  // Collect a request for this node
  always_ff @(posedge ring_clk) begin
    if (ring_in_valid && current_mode == CAPTURE) begin
      case (current_index)
        2'd0: begin
          capture_tag_write <= in_kind == KIND_WRITE;
          capture_tag <= ring_in_data[7:0];
        end
        2'd1: begin
          capture_address <= ring_in_data;
        end
        2'd2: begin
          capture_data_high <= ring_in_data;
        end
        default: begin
        end
      endcase
    end
  end

  assign request_push = ring_in_valid && current_mode == CAPTURE && current_index == 2'd3;
  assign request_message = {capture_tag_write, capture_tag, capture_address, capture_data_high, ring_in_data};

  // Answer a request whose push a core reset refused
  // Its slot has already left empty, so the error response waits for the
  // next empty slot, with the tag and address kept in the capture registers.
  // A push at the edge where core_reset_ring rises is lost as well, since the
  // core side is in reset before the write pointer reaches it.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      request_pushed <= 1'b0;
    end else begin
      request_pushed <= request_push && request_room;
    end
  end

  assign request_refused = (request_push && !request_room) || (request_pushed && core_reset_ring);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      error_held <= 1'b0;
    end else if (request_refused) begin
      error_held <= 1'b1;
    end else if (ring_in_valid && current_mode == FILL_ERROR && current_index == 2'd3) begin
      error_held <= 1'b0;
    end
  end

  twa_async_fifo #(
    .WIDTH(MESSAGE_BITS),
    .ADDRESS_BITS(2)
  ) u_request_fifo (
    .write_clk(ring_clk),
    .write_reset(ring_side_reset),
    .write_data(request_message),
    .write_valid(request_push),
    .write_ready(request_room),
    .read_clk(core_clk),
    .read_reset(core_side_reset),
    .read_data(core_request_message),
    .read_valid(core_request_valid),
    .read_ready(core_request_ready)
  );

  // Hold one response until an empty slot passes
  assign response_take = fifo_response_valid && !response_held;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      response_held <= 1'b0;
    end else if (response_take) begin
      response_held <= 1'b1;
    end else if (ring_in_valid && current_mode == FILL && current_index == 2'd3) begin
      response_held <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (response_take) begin
      held_message <= response_message;
    end
  end

  assign {held_write, held_tag, held_address, held_data} = held_message;

  twa_async_fifo #(
    .WIDTH(MESSAGE_BITS),
    .ADDRESS_BITS(2)
  ) u_response_fifo (
    .write_clk(core_clk),
    .write_reset(core_side_reset),
    .write_data({core_response_write, core_response_tag, core_response_address, core_response_data}),
    .write_valid(core_response_valid),
    .write_ready(core_response_ready),
    .read_clk(ring_clk),
    .read_reset(ring_side_reset),
    .read_data(response_message),
    .read_valid(fifo_response_valid),
    .read_ready(response_take)
  );

  // Serve the registers in the core domain
  twa_register_file u_register_file (
    .clk(core_clk),
    .reset(core_reset),
    .crossing_reset(ring_reset_core),
    .request_valid(core_request_valid),
    .request_ready(core_request_ready),
    .request_write(core_request_message[56]),
    .request_tag(core_request_message[55:48]),
    .request_address(core_request_message[47:32]),
    .request_data(core_request_message[31:0]),
    .response_valid(core_response_valid),
    .response_ready(core_response_ready),
    .response_write(core_response_write),
    .response_tag(core_response_tag),
    .response_address(core_response_address),
    .response_data(core_response_data),
    .login_data(login_data),
    .login_valid(login_valid),
    .login_ready(login_ready),
    .counts(counts),
    .streams_in_use(streams_in_use)
  );

endmodule
