// Transfer-ready grant control
module twa_grant_control
  import twa_pkg::*;
  import twa_engine_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic [ROW_W:0] free_rows,

  input  logic [7:0] lookup_set,
  output slot_view_t way0_slot,
  output slot_view_t way1_slot,

  output logic slot_available,
  output logic [SLOT_W-1:0] free_slot,

  input  logic [15:0] grant_remaining,
  input  logic [9:0] grant_frame_words,
  input  logic grant_burst_open,
  output logic grant_fits,
  output logic [15:0] grant_words,
  output logic [8:0] grant_rows,
  output logic queue_empty,
  output logic [SLOT_W-1:0] queue_head,

  input  slot_op_t op,

  input  logic retry_taken,
  input  logic retry_done,
  output logic retry_request,
  output logic [SLOT_W-1:0] retry_slot,
  output logic [XCHG_IDX_W-1:0] retry_xchg,
  output logic [LOGIN_W-1:0] retry_login,

  output logic reserve_hit
);

  localparam int QUEUE_W = $clog2(GRANT_QUEUE_DEPTH);
  localparam logic [ROW_W:0] RESERVE = (ROW_W + 1)'(RESERVE_ROWS);

  logic slot_busy [SLOTS];
  slot_t slots [SLOTS];
  logic [9:0] promised_rows;
  logic [ROW_W:0] free_rows_sample;

  logic [SLOT_W-1:0] queue [GRANT_QUEUE_DEPTH];
  logic [QUEUE_W-1:0] queue_read;
  logic [QUEUE_W-1:0] queue_write;
  logic [QUEUE_W:0] queue_count;

  logic armed;
  logic retry_in_flight;

  slot_view_t found [2];
  slot_view_t registered [2];
  logic [7:0] e1_set;
  logic last_write;
  logic last_free;
  logic [SLOT_W-1:0] last_index;
  slot_t last_slot;

  // Search both ways of the set
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      slot_view_t view;
      view = '0;
      for (int i = 0; i < SLOTS; i++) begin
        slot_t candidate;
        candidate = slots[i];
        if (slot_busy[i] && candidate.xchg == {w[0], lookup_set}) begin
          view.hit = 1'b1;
          view.index = SLOT_W'(i);
          view.slot = candidate;
        end
      end
      found[w] = view;
    end
  end

  always_ff @(posedge clk) begin
    registered[0] <= found[0];
    registered[1] <= found[1];
    e1_set <= lookup_set;
    last_free <= op.free;
    last_index <= op.index;
    last_slot <= op.slot;
    if (reset) begin
      last_write <= 1'b0;
    end else begin
      last_write <= op.write;
    end
  end

  // Forward the last update
  // Slot updates land at the end of E1, after the next event has searched,
  // so that event takes the update from here.
  always_comb begin
    way0_slot = registered[0];
    way1_slot = registered[1];
    if (last_write && last_slot.xchg == {1'b0, e1_set}) begin
      way0_slot.hit = !last_free;
      way0_slot.index = last_index;
      way0_slot.slot = last_slot;
    end
    if (last_write && last_slot.xchg == {1'b1, e1_set}) begin
      way1_slot.hit = !last_free;
      way1_slot.index = last_index;
      way1_slot.slot = last_slot;
    end
  end

  // Find a free slot
  always_comb begin
    slot_available = 1'b0;
    free_slot = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (!slot_busy[i]) begin
        slot_available = 1'b1;
        free_slot = SLOT_W'(i);
      end
    end
  end

  // Size the next chunk in words and rows
  logic [6:0] rows_per_frame;
  logic [11:0] chunk_words;
  logic [8:0] short_rows;
  logic full_chunk;
  logic [11:0] rows_needed;

  assign rows_per_frame = 7'(({1'b0, grant_frame_words} + 11'd22) >> 4);
  assign chunk_words = 12'(grant_frame_words * CHUNK_FRAMES);
  assign full_chunk = grant_remaining >= {4'b0, chunk_words};
  assign grant_words = full_chunk ? {4'b0, chunk_words} : grant_remaining;

  // A short chunk is charged its words plus 22 for each of at most four
  // frames (header, CRC and row rounding), which needs no frame count.
  assign short_rows = 9'(({1'b0, grant_remaining} + 17'(22 * CHUNK_FRAMES)) >> 4);
  assign grant_rows = full_chunk ? 9'(rows_per_frame * CHUNK_FRAMES) : short_rows;

  // Check the rows against the promises and the reserves
  assign rows_needed = {2'b0, promised_rows} + {3'b0, grant_rows} + {3'b0, RESERVE}
                       + (grant_burst_open ? 12'd0 : {3'b0, RESERVE});
  assign grant_fits = rows_needed <= {3'b0, free_rows_sample};

  assign queue_empty = queue_count == '0;
  assign queue_head = queue[queue_read];

  // Apply the update of one event
  logic [10:0] promised_sum;

  assign promised_sum = {1'b0, promised_rows} + {2'b0, op.grant_rows};

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < SLOTS; i++) begin
        slot_busy[i] <= 1'b0;
      end
      promised_rows <= '0;
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      if (op.write) begin
        slot_busy[op.index] <= !op.free;
        slots[op.index] <= op.slot;
      end

      if (promised_sum > {2'b0, op.release_rows}) begin
        promised_rows <= 10'(promised_sum - {2'b0, op.release_rows});
      end else begin
        promised_rows <= '0;
      end

      if (op.push) begin
        queue[queue_write] <= op.index;
        queue_write <= queue_write + 1'b1;
      end
      if (op.pop) begin
        queue_read <= queue_read + 1'b1;
      end
      queue_count <= queue_count + {{QUEUE_W{1'b0}}, op.push} - {{QUEUE_W{1'b0}}, op.pop};
    end
  end

  // Retry the queue head when rows free
  always_ff @(posedge clk) begin
    free_rows_sample <= free_rows;
    if (reset) begin
      armed <= 1'b0;
      retry_in_flight <= 1'b0;
      retry_request <= 1'b0;
      reserve_hit <= 1'b0;
    end else begin
      armed <= (armed && !retry_taken) || op.arm || free_rows > free_rows_sample;
      retry_in_flight <= (retry_in_flight || retry_taken) && !retry_done;
      retry_request <= armed && !retry_taken && !retry_in_flight && !queue_empty;
      reserve_hit <= free_rows < RESERVE && free_rows_sample >= RESERVE;
    end
  end

  slot_t head_slot;

  assign head_slot = slots[queue_head];

  always_ff @(posedge clk) begin
    retry_slot <= queue_head;
    retry_xchg <= head_slot.xchg;
    retry_login <= head_slot.login;
  end

endmodule
