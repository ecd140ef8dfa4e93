// Tape stream pool and windows
module twa_stream_table
  import twa_pkg::*;
  import twa_engine_pkg::*;
#(
  parameter int TAPE_STREAMS = 16,
  parameter int WINDOW_DEPTH = 8
) (
  input  logic clk,
  input  logic reset,

  input  logic [LOGIN_W-1:0] key_login,
  input  logic [15:0] key_lun,
  output logic key_match,
  output logic [STREAM_W-1:0] key_stream,
  output logic key_deferred,
  output logic [3:0] key_sense_key,
  output logic key_empty,
  output logic key_full,
  output logic key_unwinding,
  output logic pool_free,
  output logic [STREAM_W-1:0] free_stream,

  input  logic [XCHG_IDX_W-1:0] oldest_xchg,
  input  logic [2:0] oldest_gen,
  output logic oldest_match,
  output logic [STREAM_W-1:0] oldest_stream,
  output logic oldest_younger,

  input  logic [STREAM_W-1:0] member_stream,
  input  logic [XCHG_IDX_W-1:0] member_xchg,
  input  logic [2:0] member_gen,
  output logic member_released,
  output logic member_unwinding,
  output logic member_deferred,
  output logic [3:0] member_sense_key,

  input  logic [STREAM_W-1:0] step_stream,
  output window_entry_t step_head,
  output logic step_ready,
  output logic step_deferred,
  output logic [3:0] step_sense_key,

  input  stream_op_t op,

  input  logic step_taken,
  input  logic step_done,
  output logic step_request,
  output logic [STREAM_W-1:0] step_request_stream,
  output logic [XCHG_IDX_W-1:0] step_request_xchg,
  output logic [2:0] step_request_gen,
  output logic [LOGIN_W-1:0] step_request_login,

  output logic [7:0] streams_in_use
);

  localparam int POSITION_W = $clog2(WINDOW_DEPTH);
  localparam int COUNT_W = $clog2(WINDOW_DEPTH + 1);
  localparam logic [COUNT_W-1:0] FULL_COUNT = COUNT_W'(WINDOW_DEPTH);
  localparam logic [POSITION_W-1:0] LAST_POSITION = POSITION_W'(WINDOW_DEPTH - 1);

  logic stream_valid [TAPE_STREAMS];
  logic [LOGIN_W-1:0] stream_login [TAPE_STREAMS];
  logic [15:0] stream_lun [TAPE_STREAMS];
  logic stream_deferred [TAPE_STREAMS];
  logic [3:0] stream_sense_key [TAPE_STREAMS];
  logic head_released [TAPE_STREAMS];
  logic [POSITION_W-1:0] head_position [TAPE_STREAMS];
  logic [COUNT_W-1:0] window_count [TAPE_STREAMS];
  window_entry_t window [TAPE_STREAMS][WINDOW_DEPTH];
  logic window_aborted [TAPE_STREAMS][WINDOW_DEPTH];

  window_entry_t head_entry [TAPE_STREAMS];
  logic [XCHG_IDX_W-1:0] head_xchg [TAPE_STREAMS];
  logic [2:0] head_gen [TAPE_STREAMS];
  logic step_pending [TAPE_STREAMS];
  logic unwinding [TAPE_STREAMS];
  logic step_in_flight;

  function automatic logic [POSITION_W-1:0] advance(input logic [POSITION_W-1:0] position);
    return (position == LAST_POSITION) ? '0 : position + 1'b1;
  endfunction

  function automatic logic [POSITION_W-1:0] tail_position(input logic [POSITION_W-1:0] head,
                                                            input logic [COUNT_W-1:0] count);
    logic [COUNT_W:0] sum;
    sum = {{(COUNT_W + 1 - POSITION_W){1'b0}}, head} + {1'b0, count};
    if (sum >= (COUNT_W + 1)'(WINDOW_DEPTH)) begin
      sum = sum - (COUNT_W + 1)'(WINDOW_DEPTH);
    end
    return sum[POSITION_W-1:0];
  endfunction

  // Read window heads
  always_comb begin
    for (int s = 0; s < TAPE_STREAMS; s++) begin
      window_entry_t head;
      head = window[s][head_position[s]];
      head.aborted = window_aborted[s][head_position[s]];
      head_entry[s] = head;
      head_xchg[s] = head.xchg;
      head_gen[s] = head.gen;
      step_pending[s] = stream_valid[s] && window_count[s] != '0 && !head_released[s];
      unwinding[s] = window_count[s] != '0 && head.aborted;
    end
  end

  // Look up the stream of a command
  always_comb begin
    key_match = 1'b0;
    key_stream = '0;
    key_deferred = 1'b0;
    key_sense_key = '0;
    key_empty = 1'b1;
    key_full = 1'b0;
    key_unwinding = 1'b0;
    for (int s = 0; s < TAPE_STREAMS; s++) begin
      if (stream_valid[s] && stream_login[s] == key_login && stream_lun[s] == key_lun) begin
        key_match = 1'b1;
        key_stream = STREAM_W'(s);
        key_deferred = stream_deferred[s];
        key_sense_key = stream_sense_key[s];
        key_empty = window_count[s] == '0;
        key_full = window_count[s] == FULL_COUNT;
        key_unwinding = unwinding[s];
      end
    end
  end

  // Find a free stream
  always_comb begin
    pool_free = 1'b0;
    free_stream = '0;
    for (int s = TAPE_STREAMS - 1; s >= 0; s--) begin
      if (!stream_valid[s]) begin
        pool_free = 1'b1;
        free_stream = STREAM_W'(s);
      end
    end
  end

  // Match the oldest entries
  always_comb begin
    oldest_match = 1'b0;
    oldest_stream = '0;
    oldest_younger = 1'b0;
    for (int s = 0; s < TAPE_STREAMS; s++) begin
      if (stream_valid[s] && window_count[s] != '0 && head_released[s] && head_xchg[s] == oldest_xchg
          && head_gen[s] == oldest_gen) begin
        oldest_match = 1'b1;
        oldest_stream = STREAM_W'(s);
        oldest_younger = window_count[s] > COUNT_W'(1);
      end
    end
  end

  // Look up the stream of an exchange
  // While aborted entries lead the window, every host-open entry of the
  // stream is one of them, because commands do not join meanwhile.
  always_comb begin
    member_released = 1'b0;
    member_unwinding = 1'b0;
    member_deferred = 1'b0;
    member_sense_key = '0;
    for (int s = 0; s < TAPE_STREAMS; s++) begin
      if (member_stream == STREAM_W'(s)) begin
        member_released = head_released[s] && window_count[s] != '0 && head_xchg[s] == member_xchg
                          && head_gen[s] == member_gen;
        member_unwinding = unwinding[s];
        member_deferred = stream_deferred[s];
        member_sense_key = stream_sense_key[s];
      end
    end
  end

  // Read the head for a window step
  always_comb begin
    step_head = '0;
    step_ready = 1'b0;
    step_deferred = 1'b0;
    step_sense_key = '0;
    for (int s = 0; s < TAPE_STREAMS; s++) begin
      if (step_stream == STREAM_W'(s)) begin
        step_head = head_entry[s];
        step_ready = step_pending[s];
        step_deferred = stream_deferred[s];
        step_sense_key = stream_sense_key[s];
      end
    end
  end

  // Apply the update of one event
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 0; s < TAPE_STREAMS; s++) begin
        stream_valid[s] <= 1'b0;
        stream_deferred[s] <= 1'b0;
        head_released[s] <= 1'b0;
        head_position[s] <= '0;
        window_count[s] <= '0;
      end
    end else begin
      for (int s = 0; s < TAPE_STREAMS; s++) begin
        if (op.stream == STREAM_W'(s)) begin
          case (op.action)
            STREAM_JOIN: begin
              if (op.allocate) begin
                stream_valid[s] <= 1'b1;
                stream_login[s] <= op.login;
                stream_lun[s] <= op.lun;
                stream_deferred[s] <= 1'b0;
                head_position[s] <= '0;
                window[s][0] <= op.entry;
                window_aborted[s][0] <= 1'b0;
                window_count[s] <= COUNT_W'(1);
                head_released[s] <= op.released;
              end else begin
                window[s][tail_position(head_position[s], window_count[s])] <= op.entry;
                window_aborted[s][tail_position(head_position[s], window_count[s])] <= 1'b0;
                window_count[s] <= window_count[s] + 1'b1;
                if (window_count[s] == '0) begin
                  head_released[s] <= op.released;
                end
              end
            end

            STREAM_CLEAR_DEFERRED: begin
              stream_deferred[s] <= 1'b0;
              if (window_count[s] == '0) begin
                stream_valid[s] <= 1'b0;
              end
            end

            STREAM_RETIRE: begin
              head_position[s] <= advance(head_position[s]);
              window_count[s] <= window_count[s] - 1'b1;
              head_released[s] <= 1'b0;
              if (op.defer) begin
                stream_deferred[s] <= 1'b1;
                stream_sense_key[s] <= op.sense_key;
                for (int p = 0; p < WINDOW_DEPTH; p++) begin
                  window_aborted[s][p] <= 1'b1;
                end
              end else begin
                if (op.clear) begin
                  stream_deferred[s] <= 1'b0;
                end
                if (window_count[s] == COUNT_W'(1) && (!stream_deferred[s] || op.clear)) begin
                  stream_valid[s] <= 1'b0;
                end
              end
            end

            STREAM_RELEASE_HEAD: begin
              head_released[s] <= 1'b1;
            end

            default: begin
            end
          endcase
        end
      end
    end
  end

  // Offer one pending window step
  always_ff @(posedge clk) begin
    if (reset) begin
      step_in_flight <= 1'b0;
      step_request <= 1'b0;
    end else begin
      step_in_flight <= (step_in_flight || step_taken) && !step_done;
      step_request <= 1'b0;
      for (int s = TAPE_STREAMS - 1; s >= 0; s--) begin
        if (step_pending[s] && !step_in_flight && !step_taken) begin
          step_request <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = TAPE_STREAMS - 1; s >= 0; s--) begin
      if (step_pending[s]) begin
        step_request_stream <= STREAM_W'(s);
        step_request_xchg <= head_xchg[s];
        step_request_gen <= head_gen[s];
        step_request_login <= stream_login[s];
      end
    end
  end

  // Count streams in use
  always_comb begin
    streams_in_use = '0;
    for (int s = 0; s < TAPE_STREAMS; s++) begin
      streams_in_use = streams_in_use + {7'b0, stream_valid[s]};
    end
  end

endmodule
