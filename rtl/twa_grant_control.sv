// Transfer-ready grant control
module twa_grant_control
  import twa_pkg::*;
  import twa_engine_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic [ROW_W:0] free_rows,
  input  logic [ROW_W:0] freed_rows,
  input  logic [ROW_W:0] entry_rows,
  input  logic [ROW_W:0] decided_rows,
  input  logic [ROW_W:0] deciding_rows,

  input  logic [7:0] lookup_set,
  input  logic lookup_way,
  output slot_view_t [1:0] way_slot,
  output slot_view_t slot,

  output logic slot_available,
  output logic [SLOT_W-1:0] free_slot,

  input  logic [1:0][15:0] grant_remaining,
  input  logic [9:0] grant_frame_words,
  input  logic [1:0] grant_burst_open,
  output logic grant_fits,
  output logic [15:0] grant_words,
  output logic [15:0] grant_after,
  output logic [8:0] grant_rows,
  output logic any_waiting,
  output logic open_waiting,

  input  slot_op_t op,

  input  logic retry_taken,
  input  logic retry_done,
  output logic retry_request,
  output logic [SLOT_W-1:0] retry_slot,
  output logic [XCHG_IDX_W-1:0] retry_xchg,
  output logic [LOGIN_W-1:0] retry_login,

  output logic reserve_hit,
  output logic [9:0] short_rows
);

  localparam logic [ROW_W:0] RESERVE = (ROW_W + 1)'(RESERVE_ROWS);

  logic [SLOTS-1:0] slot_busy;
  slot_t slots [SLOTS];
  logic [9:0] promised_rows;
  logic [ROW_W:0] free_rows_sample;
  logic [ROW_W:0] decided_total;
  logic [ROW_W:0] decided_next;
  logic [ROW_W:0] room_rows;

  // Row ahead[i][j], for i < j only, is set when slot i started to wait before slot j
  logic [SLOTS-1:0] ahead [SLOTS];

  logic armed;
  logic retry_in_flight;

  // Match the set in E0
  logic [SLOTS-1:0] set_match;
  logic [SLOTS-1:0] hit_way0;
  logic [SLOTS-1:0] hit_way1;
  logic [7:0] e1_set;
  logic last_write;
  logic last_free;
  logic [SLOT_W-1:0] last_index;
  logic [XCHG_IDX_W-1:0] last_xchg;

  logic [SLOTS-1:0] slot_way;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_t candidate;
      candidate = slots[i];
      set_match[i] = slot_busy[i] && candidate.xchg[7:0] == lookup_set;
      slot_way[i] = candidate.xchg[8];
    end
  end

  always_ff @(posedge clk) begin
    hit_way0 <= set_match & ~slot_way;
    hit_way1 <= set_match & slot_way;
    e1_set <= lookup_set;
    last_free <= op.free;
    last_index <= op.index;
    last_xchg <= op.slot.xchg;
    if (reset) begin
      last_write <= 1'b0;
    end else begin
      last_write <= op.write;
    end
  end

  // Read the slot of each way in E1
  // Slot contents are current in E1. Only the hit vectors come from E0, so the
  // one slot that the previous event wrote is matched again here.
  slot_view_t way_view [2];
  logic [1:0][8:0] way_promise;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      logic [SLOTS-1:0] hits;
      slot_view_t view;
      hits = w[0] ? hit_way1 : hit_way0;
      if (last_write) begin
        hits[last_index] = !last_free && last_xchg == {w[0], e1_set};
      end
      view = '0;
      for (int i = 0; i < SLOTS; i++) begin
        if (hits[i]) begin
          view.hit = 1'b1;
          view.index = view.index | SLOT_W'(i);
          view.slot = view.slot | slots[i];
        end
      end
      way_view[w] = view;
      way_promise[w] = view.slot.promise_rows;
    end
  end

  assign way_slot[0] = way_view[0];
  assign way_slot[1] = way_view[1];
  assign slot = lookup_way ? way_view[1] : way_view[0];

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

  // Free rows as the decisions leave them
  // A frame's rows leave the buffer's free count as fc_rx writes them, but its
  // write gives up their promise only when the engine decides the frame. The
  // tests below therefore count as used only the rows of decided frames not
  // yet returned and those of the frame in E1, so each row counts once, as
  // used or as promised.
  assign decided_next = decided_total + decided_rows;

  always_ff @(posedge clk) begin
    if (reset) begin
      decided_total <= '0;
      room_rows <= (ROW_W + 1)'(ROWS);
    end else begin
      decided_total <= decided_next;
      room_rows <= (ROW_W + 1)'(ROWS) - (decided_next - freed_rows) - entry_rows;
    end
  end

  // Size the next chunk for each way
  // The way is known only after the tag compare, so both ways are sized from
  // their own slot and entry and the result is selected last.
  logic [6:0] rows_per_frame;
  logic [11:0] chunk_words;
  logic [10:0] base_rows;
  logic [1:0] way_fits;
  logic [1:0][15:0] way_words;
  logic [1:0][15:0] way_after;
  logic [1:0][8:0] way_rows;

  assign rows_per_frame = 7'(({1'b0, grant_frame_words} + 11'd22) >> 4);
  assign chunk_words = 12'(grant_frame_words * CHUNK_FRAMES);
  assign base_rows = {1'b0, promised_rows} + {2'b0, RESERVE};

  for (genvar w = 0; w < 2; w++) begin : gen_size
    logic [15:0] remaining;
    logic burst_open;
    logic [8:0] short_rows;
    logic full_chunk;
    logic [8:0] chunk_rows;
    logic [11:0] closed_need;
    logic [11:0] open_need;
    logic chunk_fits;
    logic [11:0] frame_need [3];
    logic [11:0] part_words [3];
    logic [15:0] part_after [3];
    logic [1:0] part_frames;
    logic fits;
    logic [15:0] words;
    logic [15:0] after;
    logic [8:0] rows;

    assign remaining = grant_remaining[w];
    assign burst_open = grant_burst_open[w];
    assign full_chunk = remaining >= {4'b0, chunk_words};

    // A short chunk is charged its words plus 22 for each of at most four
    // frames (header, CRC and row rounding), which needs no frame count.
    assign short_rows = 9'(({1'b0, remaining} + 17'(22 * CHUNK_FRAMES)) >> 4);
    assign chunk_rows = full_chunk ? 9'(rows_per_frame * CHUNK_FRAMES) : short_rows;

    // Return the promise that the frame being decided gives up
    // A data frame that ends its chunk asks for the next one in the same
    // decision that takes ceil((p + 7) / 16) rows, never more than are left,
    // off its write's promise. Its rows already count as used in room_rows,
    // so that promise is added back to the room the grant tests see, and no
    // row counts both as used and as promised. promised_rows holds the sum of
    // every slot's promise, so it never holds less than is returned here.
    logic [8:0] returned_rows;
    logic [11:0] grant_room;

    assign returned_rows = (way_promise[w] < deciding_rows) ? way_promise[w] : deciding_rows;
    assign grant_room = {3'b0, room_rows} + {3'b0, returned_rows};

    // Check the rows against the promises and the reserves
    // Exchanges with an open remote burst may use the second reserve.
    assign open_need = {1'b0, base_rows} + {3'b0, chunk_rows};
    assign closed_need = open_need + {3'b0, RESERVE};
    assign chunk_fits = burst_open ? open_need <= grant_room : closed_need <= grant_room;

    // Fit whole frames when an open burst cannot take its chunk
    always_comb begin
      for (int k = 0; k < 3; k++) begin
        logic [11:0] frames_words;
        frame_need[k] = {1'b0, base_rows} + 12'(rows_per_frame * (k + 1));
        frames_words = 12'(grant_frame_words * (k + 1));
        if ({4'b0, frames_words} < remaining) begin
          part_words[k] = frames_words;
          part_after[k] = remaining - {4'b0, frames_words};
        end else begin
          part_words[k] = remaining[11:0];
          part_after[k] = '0;
        end
      end
      part_frames = 2'd0;
      for (int k = 0; k < 3; k++) begin
        if (frame_need[k] <= grant_room) begin
          part_frames = 2'(k + 1);
        end
      end
    end

    assign fits = chunk_fits || (burst_open && part_frames != 2'd0);

    always_comb begin
      if (chunk_fits || part_frames == 2'd0) begin
        words = full_chunk ? {4'b0, chunk_words} : remaining;
        after = full_chunk ? remaining - {4'b0, chunk_words} : 16'd0;
        rows = chunk_rows;
      end else begin
        words = {4'b0, part_words[part_frames - 2'd1]};
        after = part_after[part_frames - 2'd1];
        rows = 9'(rows_per_frame * part_frames);
      end
    end

    assign way_fits[w] = fits;
    assign way_words[w] = words;
    assign way_after[w] = after;
    assign way_rows[w] = rows;
  end

  // Rows by which the free rows fall short of every promise and both reserves
  logic [11:0] kept_rows;
  logic [11:0] short_diff;

  assign kept_rows = {1'b0, base_rows} + {3'b0, RESERVE};
  assign short_diff = kept_rows - {3'b0, room_rows};
  assign short_rows = (kept_rows <= {3'b0, room_rows}) ? '0
                      : (short_diff[11:10] != '0) ? '1 : short_diff[9:0];

  assign grant_fits = way_fits[lookup_way];
  assign grant_words = way_words[lookup_way];
  assign grant_after = way_after[lookup_way];
  assign grant_rows = way_rows[lookup_way];

  // Pick the oldest waiting slot, open bursts first
  logic [SLOTS-1:0] waiting;
  logic [SLOTS-1:0] waiting_open;
  logic [SLOTS-1:0] candidates;
  logic [SLOTS-1:0] chosen;
  logic [SLOT_W-1:0] chosen_index;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_t candidate;
      candidate = slots[i];
      waiting[i] = slot_busy[i] && candidate.waiting;
      waiting_open[i] = waiting[i] && candidate.burst_open;
    end
  end

  assign any_waiting = waiting != '0;
  assign open_waiting = waiting_open != '0;
  assign candidates = open_waiting ? waiting_open : waiting;

  always_comb begin
    chosen_index = '0;
    for (int i = 0; i < SLOTS; i++) begin
      chosen[i] = candidates[i];
      for (int j = 0; j < SLOTS; j++) begin
        if (j < i && candidates[j] && ahead[j][i]) begin
          chosen[i] = 1'b0;
        end
        if (j > i && candidates[j] && !ahead[i][j]) begin
          chosen[i] = 1'b0;
        end
      end
      if (chosen[i]) begin
        chosen_index = chosen_index | SLOT_W'(i);
      end
    end
  end

  // Apply the update of one event
  logic [10:0] promised_sum;

  assign promised_sum = {1'b0, promised_rows} + {2'b0, op.grant_rows};

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_busy <= '0;
      promised_rows <= '0;
    end else begin
      if (op.write) begin
        slot_busy[op.index] <= !op.free;
      end
      if (promised_sum > {2'b0, op.release_rows}) begin
        promised_rows <= 10'(promised_sum - {2'b0, op.release_rows});
      end else begin
        promised_rows <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (op.write) begin
      slots[op.index] <= op.slot;
    end
  end

  // Queue a slot behind every slot already waiting
  always_ff @(posedge clk) begin
    if (op.push) begin
      for (int j = 0; j < SLOTS; j++) begin
        if (j < int'(op.index)) begin
          ahead[j][op.index] <= waiting[j];
        end
        if (j > int'(op.index)) begin
          ahead[op.index][j] <= !waiting[j];
        end
      end
    end
  end

  // Retry the chosen slot when rows free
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
      retry_request <= armed && !retry_taken && !retry_in_flight && any_waiting;
      reserve_hit <= free_rows < RESERVE && free_rows_sample >= RESERVE;
    end
  end

  slot_t chosen_slot;

  assign chosen_slot = slots[chosen_index];

  always_ff @(posedge clk) begin
    retry_slot <= chosen_index;
    retry_xchg <= chosen_slot.xchg;
    retry_login <= chosen_slot.login;
  end

endmodule
