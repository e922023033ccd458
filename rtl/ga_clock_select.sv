// ============================================================================
// ga_clock_select.sv : test clock select
// ============================================================================
// The kit has no two-input mux cell, so the select is an AO22 with its own
// inverter on test_mode. Both are instantiated to keep them through synthesis.
module ga_clock_select (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic functional_mode;

  INVx2_ASAP7_75t_R u_invert (
    .A (test_mode),
    .Y (functional_mode)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (test_mode),
    .A2 (test_clk),
    .B1 (functional_mode),
    .B2 (functional_clk),
    .Y  (clk_out)
  );

endmodule
