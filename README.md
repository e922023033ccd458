# Lechlade-GA geometry assembler

`geo_assembler` is the geometry assembler of a 16-module pixel-detector back-end ASIC. It takes the row
packets of the detector on a 256-bit AXI4-Stream, reassembles them into eight-row bands in eight SRAM
banks, and resamples every band onto the 256 x 256 lab grid by bilinear interpolation with each module's
inverse placement and edge weights. Eight lanes give one lab pixel per lane per clock cycle, and lab rows
leave on a 128-bit AXI4-Stream to the DMA neighbour. The block is one flat level in ASAP7 with 13 SRAM
macros, and one layout serves full rate (1,062.5 MHz), reduced rate (625 MHz) and scan shift.

The design is **not signed off**. The scan netlist is placed in its fixed outline with 16 scan chains
stitched. The clock tree, routing, GDS and a whole sign-off run are the next stage of work. The RTL is
frozen (doc/specification.rst, section 18).

![Placed layout](runs/placed.png)

## Targets and results

Each figure names the run that made it. Commits are those of this repository.

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput, full and reduced rate | 1.0 lab pixel per lane per cycle | 1.0 in both (fa181d5) | signoff bench, runs test=workload_full and test=workload_reduced |
| Rate switch time | at most 8 clk_lo cycles | 5.76 (clk_hi to clk_lo), 5.35 (clk_lo to clk_hi) | `make clock-mux`, zero-delay cell models |
| Shortest core_clk pulse in a switch | at least 400 ps | 470.5 ps | `make clock-mux` |
| Placed setup slack with scan flops, mode full, slow corner | at least -47 ps (5% of the period) | +20.6 ps, TNS 0 (run F1) | `make flow-place` |
| Utilization at floorplan | 53% | 53.0%, 24,350 of 45,968 um2 (run F1) | `make flow-check` |
| Outline | about 2:1 | die 307.26 x 156.06 um, core 302.94 x 151.74 um (fixed, run F1) | flow/config.mk |
| Scan chains | 16 | 16 chains of 559 (one of 547), 8,932 scan flops, one lockup latch (run F1) | flow/scan.tcl |
| SLVT share | at most 28% of cells | 17.2% (run P6) | `make flow-check` |
| Cells at synthesis | about 50,000 planned, at most 100,000 | 70,317, 41% over the plan (run P6) | `make flow-synth`, runs/cell_count.rst |
| Gather | at most 4 cycles, 5 gates after the macro | 3 cycles; 4 gates after the macro on all 512 tap registers, +326.5 ps (run P6) | runs/placement.rst |
| Mutants caught | 85% of 30, 70% of 20 in control | 100% and 100% (fa181d5) | `make bench-ci` |
| Protocol model | no error, no deadlock | six configurations pass, twelve broken variants fail (7a20e27) | `make model` |
| core_clk insertion, skew | at most 380 ps, 80 ps | **missed**: 541.2 ps and 124.5 ps at the slow corner, mode full, on run F1's tree with placement parasitics (estimate, not routed) | `make clock-tree` |
| Scan shift through every chain | 16 chains pass | 16 of 16 pass on the netlist of run S1's tree database | `make scan-shift` |
| Setup and hold, every mode, both corners | no violation | not run, no routed database yet | |
| Static IR drop | at most 2% per rail | not run | |

## Use

The test command is `make test`. It runs, in this order: the bench on RTL with mutants through signoff
(`make bench-ci`), the clock-mux simulation with its self-test (`make clock-mux`), the reference model's
self-test (`make model-test`), the unit benches (`make unit`), the flow through detailed placement with the
project's checks and signoff's early run in every mode (`make flow-ci`), and the floorplan check's bad cases
(`make flow-cases`). CI runs it through `.ci/run`.

`make model` runs the Murphi models of the reassembly protocol (about six minutes, outside CI).

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS is signed
off. It also needs OpenROAD-flow-scripts (`FLOW_HOME`) with the ASAP7 platform, Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, Python 3, and rumur for `make model`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `geo_assembler` |
| models/ | simulation models of the three SRAM macros |
| tb/ | self-checking top-level testbench |
| model/ | bit-exact reference model, Murphi protocol models |
| tests/ | case generator and generated cases, unit benches, clock-mux simulation |
| constraints/ | SDC by mode (`full`, `reduced`, `shift`) and the flow's SDC |
| flow/ | ORFS configuration and hooks |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, integration notes, design review |
| runs/ | table of runs and their records |

## Known limitations

- The cell count is 70,317 at synthesis against a planned 50,000 (runs/cell_count.rst). Most of the excess is the
  four-stage lanes that the clock needed.
- No register clears the row tracker's newest band tag. A source that restarts its frame numbers, or
  moves them by 2^21 frames or more, must be preceded by a core reset (doc/integration.rst, section 2.4).
- An APB master that is not reset with presetn and keeps presenting a transfer through the reset has it
  served a second time (design review F3).
- Placed timing is judged with ideal clocks. The clock tree, hold at the fast corner, routing, IR drop
  and the decks have not been run on the scan netlist, so no sign-off figure exists yet.
- The clock tree misses its limits. On run F1's tree (placement parasitics, not routed), core clock
  insertion from clk_hi through the mux is 541.2 ps (limit 380) and the skew 124.5 ps (limit 80) at
  the slow corner. The macros arrive at 471 to 494 ps. After the tree, setup slack is +1.0 ps and the
  worst hold slack -100.0 ps at the flow's corners, with hold repair stopped after 136 buffers
  (RSZ-0064).
- The four-state reset simulation (`make reset-x`) forces the clock mux's grant flop at power-up,
  because that flop is clocked by the clock it selects and never leaves X in such a simulation.
- The scan shift and reset simulations have run on the netlist of an intermediate tree database,
  not on a final netlist, which does not exist yet.
- Global routing is not clean yet. On run S1's tree database (the scan placement before the fixed
  outline, with the first tree), the global route used 25% of the resources and ended with 2
  overflows, one on M3 and one on M7, so the step stopped (GRT-0116). It has not been run on F1.
- The mode SDCs hold the rate mux's clock gate enables at constants. OpenSTA then passes no rising
  edge through those ICG cells, so an OpenROAD session that reads a mode SDC sees no latency through
  the mux. The project's clock check (`make clock-tree`) lifts the constants for that reason. Timing
  of the rate modes in such sessions is not to be trusted for absolute clock arrival.
- Coverage is not part of CI yet, although the RTL is frozen.
- The mutants of the default draw are all caught, but a second draw (`--seed 2`) leaves 4 of 30 and
  4 of 20 control mutants alive, in the row tracker's timeout release, the egress, rate control, the
  sequencer, the transposer, the adder and the commit logic. They need better tests.
- Figures that rest on the fakeram views are estimates, because those views are typical-only.
