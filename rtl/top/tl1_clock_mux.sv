// Clock multiplexer from kit cells, test_clk while shifting
module tl1_clock_mux (
  input  logic core_clk,
  input  logic test_clk,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk
);

  logic test_select;
  logic core_select;

  AND2x2_ASAP7_75t_R u_test_select (
    .A (test_mode),
    .B (scan_en),
    .Y (test_select)
  );

  INVx2_ASAP7_75t_R u_core_select (
    .A (test_select),
    .Y (core_select)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (core_clk),
    .A2 (core_select),
    .B1 (test_clk),
    .B2 (test_select),
    .Y  (clk)
  );

endmodule
