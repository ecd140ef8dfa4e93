// Clock buffer
module twa_clock_buffer (
  input  logic clk_in,
  output logic clk_out
);

  BUFx12f_ASAP7_75t_R u_cell (
    .A(clk_in),
    .Y(clk_out)
  );

endmodule
