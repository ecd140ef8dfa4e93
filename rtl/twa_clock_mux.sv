// Clock multiplexer
module twa_clock_mux (
  input  logic select,
  input  logic clk0,
  input  logic clk1,
  output logic clk
);

  logic select_n;

  // Build the multiplexer from an AND-OR cell and an inverter, because the kit
  // has no multiplexer cell. The select is static in every mode, so no
  // glitch-free switch is needed.
  INVx2_ASAP7_75t_R u_select_inverter (
    .A(select),
    .Y(select_n)
  );

  AO22x2_ASAP7_75t_R u_cell (
    .A1(clk0),
    .A2(select_n),
    .B1(clk1),
    .B2(select),
    .Y(clk)
  );

endmodule
