# Lechlade-GA geometry assembler

`geo_assembler` is the geometry assembler of a 16-module pixel-detector back-end ASIC. It takes the row
packets of the detector on a 256-bit AXI4-Stream, reassembles them into eight-row bands in eight SRAM
banks, and resamples every band onto the 256 x 256 lab grid by bilinear interpolation with each module's
inverse placement and edge weights. Eight lanes give one lab pixel per lane per clock cycle, and lab rows
leave on a 128-bit AXI4-Stream to the DMA neighbour. The block is one flat level in ASAP7 with 13 SRAM
macros, and one layout serves full rate (1,062.5 MHz), reduced rate (625 MHz) and scan shift.

**Release 1.2** is the layout of run R14 (runs/routed_r14.rst), built by `make signoff THREADS=10
FLOW_REPORTS=0` in a clean clone, from the tree step on: the clone's build folder took run R13's
synthesis, floorplan and placement results (R13: a clean clone of d1fef9a, every step from
synthesis), whose inputs have not changed since d1fef9a. Its ECO stage ran at bc9b8c6, whose
flow, constraints and RTL are the release's; the commits after it add the views, the record,
documents and a build option of `make power-modes`' bench (5a01e54). The RTL is release 1.1's
with the APB crossing mend (d1fef9a): the core's read data and error, and the request's write
flag, address and data, have no reset that can clear them while the other side takes them, so a
core-domain read cut by a core reset ends with PSLVERR or the register's value. Every figure below marked run R14 comes from that layout. Its whole
sign-off run in the project's checkout, with the new views committed and `--record`, ends
**SIGNOFF PASS** (29 checks pass: timing in every mode at three corners, slew, clock slew and port
skew, IR drop, LVS, DRC, routing, crossings, equivalence, gate-level simulation, power, mutants,
the goals and the rebuilt views), and `signoff run signoff/geo_assembler.toml --release` on the
same build passes as well (30 checks, the locked limits and the record included).
The project's own checks all pass (`make power-modes` once its bench built, after 5a01e54), `make
clock-tree` and `make pulse-width` among them: insertion
370.8 ps from clk_hi and 370.2 ps from clk_lo at the slow corner (limit 380 ps), 254.1 ps at the
fast; skew 78.1 ps at the slow corner and 60.5 ps at the fast (limit 80 ps), in both rate modes.
signoff/pending holds one row, whose reason starts with 'tool:', for sign-off's pulse-width item,
for which `make pulse-width` stands in. The RTL is frozen, with three changes since, each from a
sign-off report or a failing test (doc/specification.rst, section 18).

Runs are not bit-reproducible across clean clones, even at a fixed thread count: run R8, a clean
build of the commit that first stated release 1.0 on run R7's layout, differed from R7 from the
resizer's repair in placement on (runs/routed_r9.rst, section 2). A release is therefore stated on
the run of its own flow; each figure is that of the run that made it. No uninterrupted `make
signoff` of bc9b8c6 from synthesis has run. Until tree trial T17
the flow passed its wire settings under a name that the flow scripts do not read, so every tree
before R10 was built and edited with clock wires estimated at the platform's 51 Ohm/um
(runs/tree_trials.rst, section 4).

![Routed layout of run R14](runs/routed_r14.png)

## Targets and results

Each figure names the run that made it. Commits are those of this repository.

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput, full and reduced rate | 1.0 lab pixel per lane per cycle | 1.0 in both (fa181d5) | signoff bench, runs test=workload_full and test=workload_reduced |
| Rate switch time | at most 8 clk_lo cycles | 5.76 (clk_hi to clk_lo), 5.35 (clk_lo to clk_hi) | `make clock-mux`, zero-delay cell models |
| Shortest core_clk pulse in a switch | at least 400 ps | 470.5 ps on zero-delay models; on the layout's timed clock path 445.6 ps (slow corner, low phase) and 459.5 ps (fast), switch 5.80 and 5.39 clk_lo cycles at most, both directions, mid-traffic and from idle (run R14) | `make clock-mux`, `make clock-mux-layout` |
| core_clk pulse width at every register, clock gate and macro | at least 400 ps, both corners, both rates, with the 5% derate, at the duty-cycle extremes of doc/integration.rst (clk_hi 45% to 53%, clk_lo 45% to 55%) | shortest low phase 415.0 ps (slow corner, clk_hi at 53%, g3_fu[56] and lane 1's stage-1 registers), shortest high phase 427.7 ps (fast corner, clk_hi at 45%, bank 1's write-data registers); clk_lo phases 692.0 ps and more (run R14). Sign-off's own pulse-width item takes the width from the cells' Liberty arcs and does not judge 400 ps (signoff/pending) | `make pulse-width` |
| Placed setup slack with scan flops, mode full, slow corner | at least -47 ps (5% of the period) | -16.8 ps, TNS -215.6 ps (run R1, flow SDC, both corners); +20.6 ps in run F1 before the scan_in gates | `make flow-place` |
| Utilization at floorplan | 53% | 53.0%, 24,350 of 45,968 um2 (run F1) | `make flow-check` |
| Outline | about 2:1 | die 307.26 x 156.06 um, core 302.94 x 151.74 um (fixed, run F1) | flow/config.mk |
| Scan chains | 16 | 16 chains of 559 (one of 547), 8,932 scan flops, one lockup latch (run F1) | flow/scan.tcl |
| SLVT share | at most 28% of cells | 17.2% (run P6) | `make flow-check` |
| Cells at synthesis | about 50,000 planned, at most 100,000 | 70,171 by signoff (runs R13 and R14, which share one synthesis; 70,235 in R10 and R12); 70,248 by the synthesis log of run R7, 70,317 in run P6; 40% over the plan | `make flow-synth`, runs/cell_count.rst |
| Gather | at most 4 cycles, 5 gates after the macro | 3 cycles; 4 gates after the macro on all 512 tap registers, +326.5 ps (run P6) | runs/placement.rst |
| Mutants caught | 85% of 30, 70% of 20 in control | 30 of 30 and 20 of 20 (8e7778e); a second draw (`--seed 2`) 29 of 30 and 17 of 20, whose four survivors no test at the ports can catch (8e7778e, see Known limitations) | `make bench-ci THREADS=4`; `signoff run signoff/geo_assembler.toml --only lock,design,bench,mutants --seed 2 -j 4` |
| Coverage of the bench | 90% of lines and branches | 98.7% of lines, 97.3% of branches (2774807) | `make bench-ci` |
| Protocol model | no error, no deadlock | six configurations pass, twelve broken variants fail (7a20e27) | `make model` |
| core_clk insertion, skew | at most 380 ps, 80 ps | **met**: insertion 292.7 to 370.8 ps from clk_hi and 292.1 to 370.2 ps from clk_lo at the slow corner, at the gather's g1_right_select[67], 254.1 ps at the fast; skew 78.1 ps at the slow corner, 60.5 ps at the fast, modes full and reduced (run R14, routed). Earlier: R13 388.4 ps and 95.8 ps, R12 368.7 ps and 79.1 ps, R10 384.2 ps and 75.0 ps, R7 403.1 ps and 114.5 ps | `make clock-tree` |
| Global route | no overflow | none, 21.22% of the resources (run R14) | `make flow-grt` |
| Detailed route | no violation | met: 0 router violations after 8 iterations (run R14), and 0 after the ECO stage's route | `make flow-route`, signoff routing |
| Clock-domain crossings | every crossing listed | signoff's crossings check passes in every mode on run R14's final netlist | `make signoff` |
| Scan shift through every chain | 16 chains pass | 16 of 16 pass on run R14's final netlist, 9,189 flops on the chains | `make scan-shift` |
| Four-state reset, no unknown control output | none unknown | passes on run R14's final netlist, with the grant flop forced | `make reset-x` |
| Setup and hold, every mode, both corners | no violation | met: setup +0.27 ps in mode full, +249.6 ps in reduced, +581.7 ps in shift at the slow corner; hold +3.6 ps at the fast corner in every mode, +25.7 ps at the slow corner (run R14) | signoff slack |
| Static IR drop | at most 2% per rail | met: 1.65% (VSS) and 1.52% (VDD) at 103.6 mW, at the geometry table macro's node (run R14, with the table's own grid) | signoff ir |
| Power by rate mode | the reduced rate saves power | mode full 103.55 mW, mode reduced 73.91 mW at the typical corner from each workload's activity: clock tree 8.83 / 5.27, registers 11.03 / 6.76, logic 17.68 / 11.49, hold buffers 0.58 / 0.38, macros 65.42 / 50.02 mW (run R14; sign-off 103.6 mW) | `make power-modes` |
| Timing models against flat timing | every port path within 10 ps | 4,216 port paths of modes full and reduced at both corners, the largest difference 6.53 ps (run R14) | `make views-check` |
| Whole sign-off run | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks pass (run R14, `--record`, with its views committed); `--release` on the same build passes, 30 checks with the locked limits and the record | `make signoff`; `signoff run signoff/geo_assembler.toml --release` |
| ECO timer against sign-off | within 10 ps in every mode and corner | 0.1 ps in all six pairs of modes full, reduced, shift at SS and FF, on run R4's layout (runs/eco_timer.rst), and within 0.1 ps on run R7's ECO layout (runs/routed_r7.rst, section 4.4) | `make eco-time` |
| Gather, routed | at most 4 cycles | 3 cycles (run R14) | `make gather-depth` |

## Use

The test command is `make test`. It runs, in this order: the bench on RTL with coverage and mutants
through signoff (`make bench-ci`), the clock-mux simulation with its self-test (`make clock-mux`), the reference model's
self-test (`make model-test`), the unit benches (`make unit`), the flow through detailed placement with the
project's checks and signoff's early run in every mode (`make flow-ci`), and the floorplan check's bad cases
(`make flow-cases`). CI runs it through `.ci/run`.

`make model` runs the Murphi models of the reassembly protocol (about six minutes, outside CI).

`make signoff` builds the layout to GDS (`make flow-final`, which runs the ECO stage `make flow-eco` on
the routed database first: slew and timing repair on extracted parasitics, then a route of the changed
nets, each attempt in a session of its own, `make eco-route`), writes the hand-off views (`make views`:
GDS, LEF, Liberty and SPEF for each corner, the final netlist, the SDC of each mode and the pin table),
then runs the whole `signoff run signoff/geo_assembler.toml` and the project's own checks: the
floorplan targets (`make flow-check`: utilization, SLVT share, pin order, gather gates), insertion and
skew (`make clock-tree`), the gather depth (`make gather-depth`), the rate switch and its pulse widths
(`make clock-mux`, and on the layout's timed clock path `make clock-mux-layout`), the core clock's
shortest high and low phase at every register, clock gate and macro against 400 ps at both corners,
both rates and the duty-cycle extremes of the integration notes (`make pulse-width`), the four-state
reset (`make reset-x`), the scan shift through every chain (`make scan-shift`), the timing models
against the flat block (`make views-check`) and the power of each rate mode by class
(`make power-modes`). Each own check has bad cases (`make flow-cases`, `make checks-cases`,
`make scan-cases`, `make pulse-width-cases`, and the clock-mux simulation's own). The design is one flat level, so timing
across a hierarchy of partitions does not apply. Run R4 ran `make signoff THREADS=12 FLOW_REPORTS=0` in a clean clone,
from synthesis to the last own check, in 2 h 36 min (runs/routed_r4.rst). The ECO stage times its
input and each round's result in every mode at both corners as sign-off does (flow/eco_time.tcl,
`make eco-time`), repeats up to `ECO_ROUNDS` while a mode misses setup or hold or has a pin over
its slew limit, and then fails; `ECO_ALLOW_MISS=1` lets a run that records its misses go on.
Besides the resizer's repair, each round sizes up the drivers of pins that the extracted wires
still put over the slew limit, moves a port buffer more than 40 um from its pin to the pin, and
moves a clock leaf buffer whose extracted input wire crosses an SRAM and reads over 25 ps to the
nearest branch of its tree on its own side, within 75 um (flow/eco_clock.tcl): the router takes
some such wires round the SRAM's top, and which ones is not known before it runs.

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

- The cell count is 70,248 at synthesis (run R7) against a planned 50,000 (runs/cell_count.rst). Most of the excess is the
  four-stage lanes that the clock needed.
- No register clears the row tracker's newest band tag. A source that restarts its frame numbers, or
  moves them by 2^21 frames or more, must be preceded by a core reset (doc/integration.rst, section 2.4).
- An APB master that is not reset with presetn and keeps presenting a transfer through the reset has it
  served a second time (design review F3).
- The core clock skew is met with 1.9 ps in hand at the slow corner in release 1.2 (run R14:
  78.1 ps against 80 ps; 60.5 ps at the fast corner), between the gather's g1_right_select
  registers, the latest sinks, and the ingress buffer registers behind their clock gates, the
  earliest (runs/routed_r14.rst). The insertion has 9.2 ps in hand (370.8 ps). Setup in mode full
  at the slow corner is met with 0.27 ps, and sign-off's clock slew with 2.0 ps (57.98 ps at the
  typical corner at the transposer's queue_data[471], limit 60 ps). The router takes some clock
  wires that cross an SRAM round its top, and which ones is known only after it has run: on one
  placement, R13 and R14 went round at partly different nets. The ECO stage then moves the leaves behind
  them (R14: three leaves, whose registers were 376.1 to 391.9 ps before). Another route of the
  same flow can miss the skew or the insertion. Until R12 six runs with different trees missed the
  insertion (R4 534.5, R5 469.9, R6 405.8, R7 403.3, R9 385.1, R10 384.2 ps), and R13 missed it
  (388.4 ps). The chip must balance its stream neighbours to the insertion of doc/integration.rst,
  section 1.2. Sign-off's own clock checks (clock slew, port skew) pass.
- The ECO stage's detailed route can stop on DRT-1231 at pins of nets that its repair did not
  touch (run R10: twice in round 1, once in round 2). The stage clears the named pin's nets and
  routes again in a session of its own; in R10 the third attempt of round 1 and the second of
  round 2 routed clean. Run R14's one round stopped once and routed clean at its second attempt.
- The block's power is 103.6 mW at the typical corner in mode full (run R14; 103.4 mW in runs R10 and R12),
  against the specification's first estimate of 61 mW; the macros' Liberty views add 37.2 mW of
  internal power to the 26.3 mW assumed for them (doc/specification.rst, section 16.1). The
  static drop is 1.65% at that power.
- Run R14's final netlist holds 4,572 hold buffers (`make power-modes`); the repairs' logs
  report 3,184 in the tree step, 1,207 at global route and 83 in the ECO (R12 4,911, R10 4,980,
  R7 7,570, R4 12,660).
- The APB tree is delayed by 8 buffers in run R14 (9 in R10 and R12, 16 in R2) so that its
  registers meet the core's in scan capture, and the request's fields sit behind a clock gate of
  their own. pclk's insertion is therefore 231.4 to 281.1 ps at the slow corner; its port budgets
  count from the mean arrival at its port registers (258.2 ps).
- The four-state reset simulation (`make reset-x`) forces the clock mux's grant flop at power-up,
  because that flop is clocked by the clock it selects and never leaves X in such a simulation.
- The mutants of the default draw are all caught (`make bench-ci THREADS=4`, 30 of 30 and 20 of 20).
  A second draw (`signoff run signoff/geo_assembler.toml --only lock,design,bench,mutants --seed 2 -j 4`)
  catches 29 of 30 and 17 of 20 in control. Its four survivors change no port after a core reset, or
  shift an internal event by one core_clk cycle inside a crossing's tolerance, so no test of the
  specified behaviour can catch them. They are listed below.
  - Rate control's in_stop held at 1 where it keeps its value. in_stop is already high in every state
    but the run state. signoff's proof starts from all zeros, with in_stop low outside that state,
    which no reset leaves.
  - The transposer's queue_last of result queue entry 1, loaded in every cycle. It differs only when
    a tile row's last group waits in the queue. The write side waits only at the first group of a tile
    row, and the credit loop has emptied the queue long before the last group, which therefore leaves
    the queue in the cycle after it enters. A probe in a scratch copy of the RTL saw this in all
    twelve runs of the bench, while other groups waited up to 676 cycles.
  - The commit's word counter with bit 0 inverted (core registers). The four words of a record are
    then written in the order 1, 0, 3, 2 instead of 0 to 3. The writes take four consecutive cycles in
    which no fetch or APB read reaches the table, so the table holds the same record afterwards.
  - The commit handshake of the core registers with its test of the answer state inverted. A record
    is then armed one core_clk cycle after the handshake closes instead of at its close. The core
    sees the close through a synchronizer, two or three edges after the pclk side, so the frame
    boundary that a record meets is known at the ports only within that spread, and the later arming
    stays inside it.
- The clock path from the pins to the registers shortens the core_clk low phase by up to 27.3 ps
  at the slow corner (run R14), about 1 ps at each buffer, so clk_hi may have at most 53% duty
  cycle at the pin (doc/integration.rst, section 1.1). Sign-off's pulse-width item does not judge
  the 400 ps limit; `make pulse-width` stands in for it (signoff/pending).
- The tree step judges the nets it changes by the placement estimate alone. On run R14's
  placement it read 379.5 ps of insertion and 75.1 ps of skew, the routed tree before the ECO
  391.9 ps and 98.9 ps (three leaves behind clock wires round SRAM tops), and after the ECO's leaf
  moves 370.8 ps and 78.1 ps.
- Figures that rest on the fakeram views are estimates, because those views are typical-only.
- Runs are not bit-reproducible across clean clones at a fixed thread count: run R8, a clean
  build of the commit that first stated release 1.0 on run R7, differed from R7 from the
  resizer's repair in placement on (runs/routed_r9.rst, section 2). A figure is that of the run
  that made it, and release 1.2's are run R14's.
