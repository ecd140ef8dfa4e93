// Bowenite-TWA top level
module twa_top
  import twa_pkg::*;
#(
  parameter int TAPE_STREAMS = 8
) (
  input  logic clk_core,
  input  logic clk_ring,
  input  logic scan_clk,
  input  logic rst_core_n,
  input  logic rst_ring_n,
  input  logic test_mode,
  // Scan ports are connected when the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic scan_en,
  input  logic [7:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0] scan_out,
  input  logic div_sync,
  input  logic [127:0] fc_rx_data,
  input  logic fc_rx_valid,
  input  logic fc_rx_sof,
  input  logic fc_rx_eof,
  input  logic fc_rx_port,
  input  logic [3:0] fc_rx_mask,
  output logic fc_rx_ready,
  output logic [127:0] fc_tx_data,
  output logic fc_tx_valid,
  output logic fc_tx_sof,
  output logic fc_tx_eof,
  output logic fc_tx_port,
  output logic [3:0] fc_tx_mask,
  input  logic fc_tx_ready,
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
  input  logic [15:0] ring_in_data,
  input  logic ring_in_valid,
  input  logic ring_in_start,
  output logic [15:0] ring_out_data,
  output logic ring_out_valid,
  output logic ring_out_start
);

  logic core_clk;
  logic div2_clk;
  logic div4_clk;
  logic ring_clk;
  logic [1:0] phase;
  logic engine_div2_end;
  logic buffer_div2_end;
  logic core_reset;
  logic port_hold;
  logic ring_reset;
  logic core_reset_ring;
  logic ring_reset_core;

  beat_t write_beat;
  logic write_valid;
  logic write_ready;
  logic [ROW_W-1:0] write_head_row;

  logic read_request;
  logic [ROW_W-1:0] read_row;
  logic [ROWS-1:0] read_select;
  logic read_skip;
  logic read_ack;
  logic read_link_valid;
  logic [ROW_W-1:0] read_next_row;
  logic [ROW_W-1:0] read_next_frame;
  logic [9:0] read_frame_words;
  logic read_frame_port;
  logic read_data_valid;
  logic [511:0] read_data;
  logic free_valid;
  logic [ROW_W-1:0] free_row;
  logic link_valid;
  logic [ROW_W-1:0] link_from;
  logic [ROW_W-1:0] link_to;
  logic [ROW_W:0] free_rows;
  logic [ROW_W:0] freed_rows;

  east_event_t east_event;
  logic east_event_fcp_command;
  logic east_event_fcp_data;
  logic east_event_abort;
  logic east_event_valid;
  logic east_event_ready;
  west_event_t west_event;
  logic west_event_valid;
  logic west_event_ready;

  sched_cmd_t sched_command;
  logic sched_command_valid;
  logic sched_command_ready;
  sched_done_t sched_done;
  logic sched_done_valid;
  logic sched_done_ready;

  beat_t east_beat;
  logic east_beat_valid;
  logic east_beat_ready;
  beat_t west_beat;
  logic west_beat_valid;
  logic west_room;

  beat_t west_fifo_beat;
  logic west_fifo_crc_bad;
  logic west_fifo_valid;
  logic west_fifo_ready;

  west_decision_t decision;
  logic decision_valid;
  logic decision_ready;
  proxy_frame_t proxy_frame;
  logic proxy_valid;
  logic proxy_ready;

  login_write_t login_write;
  logic login_valid;
  logic login_ready;
  engine_counts_t counts;
  engine_counts_t register_counts;
  logic [7:0] streams_in_use;

  assign scan_out = '0;

  // Generate clocks and resets
  twa_clock_gen u_clocks (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .div_sync(div_sync),
    .rst_core_n(rst_core_n),
    .rst_ring_n(rst_ring_n),
    .core_clk(core_clk),
    .div2_clk(div2_clk),
    .div4_clk(div4_clk),
    .ring_clk(ring_clk),
    .phase(phase),
    .engine_div2_end(engine_div2_end),
    .buffer_div2_end(buffer_div2_end),
    .core_reset(core_reset),
    .port_hold(port_hold),
    .ring_reset(ring_reset),
    .core_reset_ring(core_reset_ring),
    .ring_reset_core(ring_reset_core)
  );

  // Receive and buffer east-bound frames
  twa_fc_rx u_fc_rx (
    .clk(core_clk),
    .reset(core_reset),
    .port_hold(port_hold),
    .fc_rx_data(fc_rx_data),
    .fc_rx_valid(fc_rx_valid),
    .fc_rx_sof(fc_rx_sof),
    .fc_rx_eof(fc_rx_eof),
    .fc_rx_port(fc_rx_port),
    .fc_rx_mask(fc_rx_mask),
    .fc_rx_ready(fc_rx_ready),
    .wr_beat(write_beat),
    .wr_valid(write_valid),
    .wr_ready(write_ready),
    .wr_head_row(write_head_row),
    .event_data(east_event),
    .event_fcp_command(east_event_fcp_command),
    .event_fcp_data(east_event_fcp_data),
    .event_abort(east_event_abort),
    .event_valid(east_event_valid),
    .event_ready(east_event_ready)
  );

  twa_data_buffer u_data_buffer (
    .clk(core_clk),
    .reset(core_reset),
    .div2_end(buffer_div2_end),
    .wr_beat(write_beat),
    .wr_valid(write_valid),
    .wr_ready(write_ready),
    .wr_head_row(write_head_row),
    .rd_req(read_request),
    .rd_row(read_row),
    .rd_select(read_select),
    .rd_skip(read_skip),
    .rd_ack(read_ack),
    .rd_link_valid(read_link_valid),
    .rd_next_row(read_next_row),
    .rd_next_frame(read_next_frame),
    .rd_frame_words(read_frame_words),
    .rd_frame_port(read_frame_port),
    .rd_data_valid(read_data_valid),
    .rd_data(read_data),
    .free_valid(free_valid),
    .free_row(free_row),
    .link_valid(link_valid),
    .link_from(link_from),
    .link_to(link_to),
    .free_rows(free_rows),
    .freed_rows(freed_rows)
  );

  twa_east_sched u_east_sched (
    .clk(core_clk),
    .reset(core_reset),
    .cmd_data(sched_command),
    .cmd_valid(sched_command_valid),
    .cmd_ready(sched_command_ready),
    .done_data(sched_done),
    .done_valid(sched_done_valid),
    .done_ready(sched_done_ready),
    .rd_req(read_request),
    .rd_row(read_row),
    .rd_select(read_select),
    .rd_skip(read_skip),
    .rd_ack(read_ack),
    .rd_link_valid(read_link_valid),
    .rd_next_row(read_next_row),
    .rd_next_frame(read_next_frame),
    .rd_frame_words(read_frame_words),
    .rd_frame_port(read_frame_port),
    .rd_data_valid(read_data_valid),
    .rd_data(read_data),
    .free_valid(free_valid),
    .free_row(free_row),
    .link_valid(link_valid),
    .link_from(link_from),
    .link_to(link_to),
    .out_beat(east_beat),
    .out_valid(east_beat_valid),
    .out_ready(east_beat_ready)
  );

  // Convert to and from WAN segments
  twa_wan_gearbox u_wan_gearbox (
    .core_clk(core_clk),
    .div4_clk(div4_clk),
    .core_reset(core_reset),
    .port_hold(port_hold),
    .phase(phase),
    .east_beat(east_beat),
    .east_valid(east_beat_valid),
    .east_ready(east_beat_ready),
    .wan_tx_data(wan_tx_data),
    .wan_tx_valid(wan_tx_valid),
    .wan_tx_lane_valid(wan_tx_lane_valid),
    .wan_tx_sof(wan_tx_sof),
    .wan_tx_eof(wan_tx_eof),
    .wan_tx_port(wan_tx_port),
    .wan_tx_count(wan_tx_count),
    .wan_tx_ready(wan_tx_ready),
    .wan_rx_data(wan_rx_data),
    .wan_rx_valid(wan_rx_valid),
    .wan_rx_lane_valid(wan_rx_lane_valid),
    .wan_rx_sof(wan_rx_sof),
    .wan_rx_eof(wan_rx_eof),
    .wan_rx_port(wan_rx_port),
    .wan_rx_count(wan_rx_count),
    .wan_rx_ready(wan_rx_ready),
    .west_beat(west_beat),
    .west_valid(west_beat_valid),
    .west_room(west_room)
  );

  // Receive and send west-bound frames
  twa_wan_rx u_wan_rx (
    .clk(core_clk),
    .reset(core_reset),
    .in_beat(west_beat),
    .in_valid(west_beat_valid),
    .in_room(west_room),
    .event_data(west_event),
    .event_valid(west_event_valid),
    .event_ready(west_event_ready),
    .fifo_beat(west_fifo_beat),
    .fifo_crc_bad(west_fifo_crc_bad),
    .fifo_valid(west_fifo_valid),
    .fifo_ready(west_fifo_ready)
  );

  twa_fc_tx u_fc_tx (
    .clk(core_clk),
    .reset(core_reset),
    .port_hold(port_hold),
    .west_beat(west_fifo_beat),
    .west_crc_bad(west_fifo_crc_bad),
    .west_valid(west_fifo_valid),
    .west_ready(west_fifo_ready),
    .decision_data(decision),
    .decision_valid(decision_valid),
    .decision_ready(decision_ready),
    .proxy_data(proxy_frame),
    .proxy_valid(proxy_valid),
    .proxy_ready(proxy_ready),
    .fc_tx_data(fc_tx_data),
    .fc_tx_valid(fc_tx_valid),
    .fc_tx_sof(fc_tx_sof),
    .fc_tx_eof(fc_tx_eof),
    .fc_tx_port(fc_tx_port),
    .fc_tx_mask(fc_tx_mask),
    .fc_tx_ready(fc_tx_ready)
  );

  // Track exchanges and tape streams
  twa_engine #(
    .TAPE_STREAMS(TAPE_STREAMS)
  ) u_engine (
    .core_clk(core_clk),
    .div2_clk(div2_clk),
    .core_reset(core_reset),
    .div2_end(engine_div2_end),
    .east_data(east_event),
    .east_fcp_command(east_event_fcp_command),
    .east_fcp_data(east_event_fcp_data),
    .east_abort(east_event_abort),
    .east_valid(east_event_valid),
    .east_ready(east_event_ready),
    .west_data(west_event),
    .west_valid(west_event_valid),
    .west_ready(west_event_ready),
    .done_data(sched_done),
    .done_valid(sched_done_valid),
    .done_ready(sched_done_ready),
    .login_data(login_write),
    .login_valid(login_valid),
    .login_ready(login_ready),
    .cmd_data(sched_command),
    .cmd_valid(sched_command_valid),
    .cmd_ready(sched_command_ready),
    .decision_data(decision),
    .decision_valid(decision_valid),
    .decision_ready(decision_ready),
    .proxy_data(proxy_frame),
    .proxy_valid(proxy_valid),
    .proxy_ready(proxy_ready),
    .free_rows(free_rows),
    .freed_rows(freed_rows),
    .counts(counts),
    .streams_in_use(streams_in_use)
  );

  // Attach to the register ring
  twa_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .core_reset_ring(core_reset_ring),
    .core_clk(core_clk),
    .core_reset(core_reset),
    .ring_reset_core(ring_reset_core),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_start(ring_in_start),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_start(ring_out_start),
    .login_data(login_write),
    .login_valid(login_valid),
    .login_ready(login_ready),
    .counts(register_counts),
    .streams_in_use(streams_in_use)
  );

  // Count west CRC errors as frames leave the west FIFO
  // The engine decides most west frames at their header, before the CRC word,
  // so every bad frame is counted here once instead.
  always_comb begin
    register_counts = counts;
    register_counts.west_crc_error = west_fifo_valid && west_fifo_ready && west_fifo_beat.eof && west_fifo_crc_bad;
  end

endmodule
