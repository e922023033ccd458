// ============================================================================
// layout_cells.v : timed flop and clock gate of the clock path netlist
// ============================================================================
`timescale 1ps/1fs

package layout_events;
  int windows     = 0;
  int gate_errors = 0;
endpackage

// ---- flop ------------------------------------------------------------------
// A data change inside the setup or hold window is taken or missed at
// random, as a synchronizer flop resolves either way. Resolution time is not
// modelled.
module layout_flop #(
  parameter real RISE     = 0.0,
  parameter real FALL     = 0.0,
  parameter real SETUP    = 0.0,
  parameter real HOLD     = 0.0,
  parameter int  FALLING  = 0,
  parameter int  INVERTED = 1
) (
  input  clock,
  input  data,
  output out
);

  import layout_events::*;

  reg  state;
  reg  data_now;
  reg  data_before;
  real data_time;
  real clock_time;

  wire active = FALLING ? ~clock : clock;

  initial begin
    state       = 1'bx;
    data_now    = 1'bx;
    data_before = 1'bx;
    data_time   = -1.0e9;
    clock_time  = -1.0e9;
  end

  always @(data) begin
    if ($realtime - clock_time < HOLD) begin
      windows = windows + 1;
      if ($urandom_range(1, 0) == 1) begin
        state = data;
      end
    end
    data_before = data_now;
    data_now    = data;
    data_time   = $realtime;
  end

  always @(posedge active) begin
    clock_time = $realtime;
    if ($realtime - data_time < SETUP) begin
      windows = windows + 1;
      state   = ($urandom_range(1, 0) == 1) ? data_now : data_before;
    end else begin
      state = data_now;
    end
  end

  assign #(RISE, FALL) out = INVERTED ? ~state : state;

endmodule

// ---- integrated clock gate ---------------------------------------------------
// The latch is open while CLK is low and closes on its rising edge. The
// output follows CLK through the clock arc and the value held at the last
// rising edge, so the latch never shortens a pulse that the arc passes.
module layout_clock_gate #(
  parameter real RISE    = 0.0,
  parameter real FALL    = 0.0,
  parameter real SETUP   = 0.0,
  parameter int  CHECKED = 1
) (
  input  clock,
  input  enable,
  input  test_enable,
  output gated
);

  import layout_events::*;

  reg  open;
  reg  held;
  real enable_time;
  wire clock_late;

  assign #(RISE, FALL) clock_late = clock;

  initial begin
    open        = 1'bx;
    held        = 1'bx;
    enable_time = -1.0e9;
  end

  always @(clock or enable or test_enable) begin
    if (clock !== 1'b1) begin
      open = enable | test_enable;
    end
  end

  always @(enable or test_enable) begin
    enable_time = $realtime;
  end

  // The mux's enable flops run on the gate's own clock, so an enable inside
  // the setup window is an error of the layout, not a crossing.
  always @(posedge clock) begin
    if (CHECKED && $realtime - enable_time < SETUP && enable_time > 0.0) begin
      gate_errors = gate_errors + 1;
      $display("ERROR %0.3f ns: enable of %m changed %0.1f ps before the clock, setup %0.1f ps",
               $realtime / 1000.0, $realtime - enable_time, SETUP);
    end
    held = open;
  end

  assign gated = clock_late & held;

endmodule
