// Register file
module twa_register_file
  import twa_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic crossing_reset,
  input  logic request_valid,
  output logic request_ready,
  input  logic request_write,
  input  logic [7:0] request_tag,
  input  logic [15:0] request_address,
  input  logic [31:0] request_data,
  output logic response_valid,
  input  logic response_ready,
  output logic response_write,
  output logic [7:0] response_tag,
  output logic [15:0] response_address,
  output logic [31:0] response_data,
  output login_write_t login_data,
  output logic login_valid,
  input  logic login_ready,
  input  engine_counts_t counts,
  input  logic [7:0] streams_in_use
);

  localparam logic [31:0] ID_VALUE = 32'h5457_4101;
  localparam int COUNTERS = 8;

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    EXECUTE = 2'd1,
    LOGIN = 2'd2,
    RESPOND = 2'd3
  } state_e;

  state_e state;
  logic abandon;
  logic request_is_write;
  logic [7:0] request_tag_q;
  logic [15:0] request_address_q;
  logic [31:0] request_data_q;
  logic [31:0] read_value;
  logic acceleration_enable;
  logic [23:0] login_remote;
  logic [23:0] login_local;
  logic login_port;
  logic login_write_accel;
  logic login_tape;
  logic [9:0] login_frame_words;
  logic login_invalidate;
  logic [31:0] counter [COUNTERS];
  logic [COUNTERS-1:0] count_pulse;
  logic [7:0] register_word;
  logic execute_write;
  logic login_command;
  logic address_in_range;

  assign request_ready = state == IDLE;
  assign register_word = request_address_q[9:2];
  assign address_in_range = request_address_q[15:10] == '0 && request_address_q[1:0] == '0;
  assign execute_write = state == EXECUTE && request_is_write;
  assign login_command = execute_write && register_word == 8'h07 && address_in_range && (request_data_q == 32'd1 || request_data_q == 32'd2);

  // Sequence one request at a time
  // A response is abandoned when the ring side of the crossing was reset
  // meanwhile, because no slot is waiting for it there.
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      abandon <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          abandon <= 1'b0;
          if (request_valid) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          abandon <= abandon | crossing_reset;
          if (login_command) begin
            state <= LOGIN;
          end else begin
            state <= RESPOND;
          end
        end
        LOGIN: begin
          abandon <= abandon | crossing_reset;
          if (login_ready) begin
            state <= RESPOND;
          end
        end
        RESPOND: begin
          if (abandon || crossing_reset || response_ready) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Capture the request
  always_ff @(posedge clk) begin
    if (state == IDLE && request_valid) begin
      request_is_write <= request_write;
      request_tag_q <= request_tag;
      request_address_q <= request_address;
      request_data_q <= request_data;
    end
  end

  // Write the registers
  always_ff @(posedge clk) begin
    if (reset) begin
      acceleration_enable <= 1'b1;
      login_remote <= '0;
      login_local <= '0;
      login_port <= 1'b0;
      login_write_accel <= 1'b0;
      login_tape <= 1'b0;
      login_frame_words <= '0;
      login_invalidate <= 1'b0;
    end else if (execute_write && address_in_range) begin
      case (register_word)
        8'h01: begin
          acceleration_enable <= request_data_q[0];
        end
        8'h04: begin
          login_remote <= request_data_q[23:0];
        end
        8'h05: begin
          login_local <= request_data_q[23:0];
          login_port <= request_data_q[24];
        end
        8'h06: begin
          login_write_accel <= request_data_q[0];
          login_tape <= request_data_q[1];
          login_frame_words <= request_data_q[25:16];
        end
        8'h07: begin
          login_invalidate <= request_data_q[1];
        end
        default: begin
        end
      endcase
    end
  end

  // Issue the login table write
  assign login_valid = state == LOGIN;
  assign login_data.invalidate = login_invalidate;
  assign login_data.remote_did = login_remote;
  assign login_data.local_sid = login_local;
  assign login_data.port = login_port;
  assign login_data.write_accel = login_write_accel;
  assign login_data.tape = login_tape;
  assign login_data.frame_words = login_frame_words;

  // Count engine events
  assign count_pulse = counts;

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (reset) begin
        counter[i] <= '0;
      end else if (count_pulse[COUNTERS-1-i]) begin
        counter[i] <= counter[i] + 32'd1;
      end
    end
  end

  // Select the read data
  always_comb begin
    read_value = '0;
    if (address_in_range) begin
      case (register_word)
        8'h00: read_value = ID_VALUE;
        8'h01: read_value = {31'd0, acceleration_enable};
        8'h04: read_value = {8'd0, login_remote};
        8'h05: read_value = {7'd0, login_port, login_local};
        8'h06: read_value = {6'd0, login_frame_words, 14'd0, login_tape, login_write_accel};
        8'h08: read_value = counter[0];
        8'h09: read_value = counter[1];
        8'h0A: read_value = counter[2];
        8'h0B: read_value = counter[3];
        8'h0C: read_value = counter[4];
        8'h0D: read_value = counter[5];
        8'h0E: read_value = counter[6];
        8'h0F: read_value = counter[7];
        8'h10: read_value = {24'd0, streams_in_use};
        default: read_value = '0;
      endcase
    end
  end

  // Build the response
  always_ff @(posedge clk) begin
    if (state == EXECUTE) begin
      response_write <= request_is_write;
      response_tag <= request_tag_q;
      response_address <= request_address_q;
      if (request_is_write) begin
        response_data <= '0;
      end else begin
        response_data <= read_value;
      end
    end
  end

  assign response_valid = state == RESPOND && !abandon && !crossing_reset;

endmodule
