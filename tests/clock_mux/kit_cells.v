// ============================================================================
// kit_cells.v : behavioural models of the instantiated ASAP7 cells
// ============================================================================
// Zero-delay models for the clock-mux simulation only. Sign-off uses the kit's
// own views.

// ---- integrated clock gate, latch open while CLK is low --------------------
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  CLK,
  input  ENA,
  input  SE
);

  reg latched;

  always @(CLK or ENA or SE) begin
    if (!CLK)
      latched = ENA | SE;
  end

  assign GCLK = CLK & latched;

endmodule

// ---- two-input OR ----------------------------------------------------------
module OR2x2_ASAP7_75t_R (
  output Y,
  input  A,
  input  B
);

  assign Y = A | B;

endmodule

// ---- AND-OR 2-2 ------------------------------------------------------------
module AO22x2_ASAP7_75t_R (
  output Y,
  input  A1,
  input  A2,
  input  B1,
  input  B2
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule

// ---- inverter --------------------------------------------------------------
module INVx2_ASAP7_75t_R (
  output Y,
  input  A
);

  assign Y = ~A;

endmodule
