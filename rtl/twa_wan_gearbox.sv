// WAN gearbox
module twa_wan_gearbox
  import twa_pkg::*;
(
  input  logic core_clk,
  input  logic div4_clk,
  input  logic core_reset,
  input  logic port_hold,
  input  logic [1:0] phase,
  input  beat_t east_beat,
  input  logic east_valid,
  output logic east_ready,
  output logic [511:0] wan_tx_data,
  output logic wan_tx_valid,
  output logic [3:0] wan_tx_lane_valid,
  output logic [3:0] wan_tx_sof,
  output logic [3:0] wan_tx_eof,
  output logic [3:0] wan_tx_port,
  output logic [7:0] wan_tx_count,
  input  logic wan_tx_ready,
  input  logic [511:0] wan_rx_data,
  input  logic wan_rx_valid,
  input  logic [3:0] wan_rx_lane_valid,
  input  logic [3:0] wan_rx_sof,
  input  logic [3:0] wan_rx_eof,
  input  logic [3:0] wan_rx_port,
  input  logic [7:0] wan_rx_count,
  output logic wan_rx_ready,
  output beat_t west_beat,
  output logic west_valid,
  input  logic west_room
);

  // Word count of an eof lane, 0 meaning four words
  function automatic logic [1:0] mask_to_count(input logic [3:0] mask);
    case (mask)
      4'b1000: return 2'd1;
      4'b1100: return 2'd2;
      4'b1110: return 2'd3;
      default: return 2'd0;
    endcase
  endfunction

  function automatic logic [3:0] count_to_mask(input logic [1:0] count);
    case (count)
      2'd1: return 4'b1000;
      2'd2: return 4'b1100;
      2'd3: return 4'b1110;
      default: return 4'b1111;
    endcase
  endfunction

  logic div4_edge;
  logic [3:0] phase_lane;

  // Decode the lane of this core cycle
  assign div4_edge = (phase == 2'd3);
  assign phase_lane = 4'b0001 << phase;

  // East staging registers
  logic [3:0][127:0] stage_data;
  logic [3:0] stage_valid;
  logic [3:0] stage_sof;
  logic [3:0] stage_eof;
  logic [3:0] stage_port;
  logic [3:0][1:0] stage_count;
  logic [3:0] lane_passed;
  logic segment_check;
  logic segment_held;
  logic tx_taken;
  logic staged_held;
  logic [3:0] lane_write;
  logic [3:0] stage_valid_kept;
  logic [127:0] lane3_data;
  logic [1:0] east_count;

  // Check the port hand-over in the first cycle after a div4 edge
  // wan_tx_ready can reach only div4 registers, so the core side learns from
  // tx_taken whether the port took the segment. A segment left behind stays
  // closed to new beats until a later edge takes it.
  assign staged_held = segment_check ? (!tx_taken && (|stage_valid)) : segment_held;
  assign stage_valid_kept = (segment_check && tx_taken) ? 4'b0000 : stage_valid;

  // Accept a beat into the lane of this phase once per segment
  assign east_ready = !core_reset && !staged_held && !(|(lane_passed & phase_lane));
  assign lane_write = (east_valid && east_ready) ? phase_lane : 4'b0000;
  assign east_count = east_beat.eof ? mask_to_count(east_beat.mask) : 2'd0;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      stage_valid <= 4'b0000;
      lane_passed <= 4'b0000;
      segment_check <= 1'b0;
      segment_held <= 1'b0;
    end else begin
      stage_valid <= stage_valid_kept | lane_write;
      lane_passed <= div4_edge ? 4'b0000 : (lane_passed | phase_lane);
      segment_check <= div4_edge;
      segment_held <= staged_held;
    end
  end

  // Load the lane of this phase
  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_write[lane]) begin
        stage_data[lane] <= east_beat.data;
        stage_sof[lane] <= east_beat.sof;
        stage_eof[lane] <= east_beat.eof;
        stage_port[lane] <= east_beat.port;
        stage_count[lane] <= east_count;
      end
    end
  end

  // Lane 3 is written at the div4 edge itself, so the port takes it from the beat
  assign lane3_data = lane_write[3] ? east_beat.data : stage_data[3];

  // East port registers
  logic tx_load;
  logic [3:0] tx_lane_valid;
  logic [3:0] tx_sof;
  logic [3:0] tx_eof;
  logic [3:0] tx_port;
  logic [7:0] tx_count;

  // Gather the segment as it stands at the div4 edge
  always_comb begin
    tx_lane_valid = stage_valid | lane_write;
    tx_sof = stage_sof;
    tx_eof = stage_eof;
    tx_port = stage_port;
    for (int lane = 0; lane < 4; lane++) begin
      tx_count[2 * lane +: 2] = stage_count[lane];
    end
    if (lane_write[3]) begin
      tx_sof[3] = east_beat.sof;
      tx_eof[3] = east_beat.eof;
      tx_port[3] = east_beat.port;
      tx_count[7:6] = east_count;
    end
    tx_sof = tx_sof & tx_lane_valid;
    tx_eof = tx_eof & tx_lane_valid;
    tx_port = tx_port & tx_lane_valid;
    for (int lane = 0; lane < 4; lane++) begin
      if (!tx_lane_valid[lane] || !tx_eof[lane]) begin
        tx_count[2 * lane +: 2] = 2'd0;
      end
    end
  end

  assign tx_load = !wan_tx_valid || wan_tx_ready;

  always_ff @(posedge div4_clk) begin
    if (port_hold) begin
      wan_tx_valid <= 1'b0;
      wan_tx_lane_valid <= 4'b0000;
      wan_tx_sof <= 4'b0000;
      wan_tx_eof <= 4'b0000;
      wan_tx_port <= 4'b0000;
      wan_tx_count <= 8'd0;
      tx_taken <= 1'b1;
    end else begin
      tx_taken <= tx_load;
      if (tx_load) begin
        wan_tx_valid <= |tx_lane_valid;
        wan_tx_lane_valid <= tx_lane_valid;
        wan_tx_sof <= tx_sof;
        wan_tx_eof <= tx_eof;
        wan_tx_port <= tx_port;
        wan_tx_count <= tx_count;
      end
    end
  end

  always_ff @(posedge div4_clk) begin
    if (tx_load) begin
      wan_tx_data <= {lane3_data, stage_data[2], stage_data[1], stage_data[0]};
    end
  end

  // West port registers
  logic [3:0][127:0] rx_data;
  logic [3:0] rx_lane_valid;
  logic [3:0] rx_sof;
  logic [3:0] rx_eof;
  logic [3:0] rx_port;
  logic [3:0][1:0] rx_count;
  logic [3:0] rx_lane_sof;
  logic [3:0] rx_lane_keep;
  logic rx_sof_seen;

  // Keep lanes from the first sof after reset
  // The lanes that follow a reset can be the rest of a frame that the reset
  // cut, and WAN receive delimits frames by eof alone.
  assign rx_lane_sof = wan_rx_sof & wan_rx_lane_valid;
  assign rx_lane_keep = {4{rx_sof_seen}} | {|rx_lane_sof[3:0], |rx_lane_sof[2:0], |rx_lane_sof[1:0], rx_lane_sof[0]};

  always_ff @(posedge div4_clk) begin
    if (core_reset) begin
      wan_rx_ready <= 1'b0;
      rx_sof_seen <= 1'b0;
      rx_lane_valid <= 4'b0000;
      rx_sof <= 4'b0000;
      rx_eof <= 4'b0000;
      rx_port <= 4'b0000;
      rx_count <= 8'd0;
    end else begin
      wan_rx_ready <= west_room && !port_hold;
      if (wan_rx_valid && wan_rx_ready && (|rx_lane_sof)) begin
        rx_sof_seen <= 1'b1;
      end
      rx_lane_valid <= (wan_rx_valid && wan_rx_ready) ? (wan_rx_lane_valid & rx_lane_keep) : 4'b0000;
      rx_sof <= wan_rx_sof;
      rx_eof <= wan_rx_eof;
      rx_port <= wan_rx_port;
      rx_count <= wan_rx_count;
    end
  end

  // Segment data is loaded at every edge and qualified by the lane valid bits
  always_ff @(posedge div4_clk) begin
    rx_data <= wan_rx_data;
  end

  // West lane reader
  logic [3:0] lane_read;
  logic read_eof;

  assign read_eof = rx_eof[phase];

  // Read each lane once per segment, skipping phases repeated by a sync
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      lane_read <= 4'b0000;
      west_valid <= 1'b0;
      west_beat.sof <= 1'b0;
      west_beat.eof <= 1'b0;
      west_beat.port <= 1'b0;
      west_beat.mask <= 4'b1111;
    end else begin
      lane_read <= div4_edge ? 4'b0000 : (lane_read | phase_lane);
      west_valid <= rx_lane_valid[phase] && !lane_read[phase];
      west_beat.sof <= rx_sof[phase];
      west_beat.eof <= read_eof;
      west_beat.port <= rx_port[phase];
      west_beat.mask <= read_eof ? count_to_mask(rx_count[phase]) : 4'b1111;
    end
  end

  always_ff @(posedge core_clk) begin
    west_beat.data <= rx_data[phase];
  end

endmodule
