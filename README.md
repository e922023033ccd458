# Lechlade-GA geometry assembler

`geo_assembler` is the geometry assembler of a 16-module pixel-detector back-end ASIC. It takes the row
packets of the detector on a 256-bit AXI4-Stream, reassembles them into eight-row bands in eight SRAM
banks, and resamples every band onto the 256 x 256 lab grid by bilinear interpolation with each module's
inverse placement and edge weights. Eight lanes give one lab pixel per lane per clock cycle, and lab rows
leave on a 128-bit AXI4-Stream to the DMA neighbour. The block is one flat level in ASAP7 with 13 SRAM
macros, and one layout serves full rate (1,062.5 MHz), reduced rate (625 MHz) and scan shift.

**Release 1.0** is the layout of run R7 (runs/routed_r7.rst), built by the flow of commit 51e0f95
from the RTL of cab1817. Every figure below marked run R7 comes from that layout. Its whole
sign-off run ends **SIGNOFF PASS** (28 checks pass: timing in every mode at three corners, slew,
IR drop, LVS, DRC, routing, crossings, equivalence, gate-level simulation, power, mutants and the
goals), and `signoff run signoff/geo_assembler.toml --release`, run in the project's checkout on
the same build, passes as well (30 checks, the locked limits and the record included). The project's own checks all pass but one: the
core clock tree misses the specification's 380 ps of insertion and 80 ps of skew (403.1 ps and
114.5 ps at the slow corner), as it has in four runs with different trees, and both stay open in
signoff/pending with their best figures (Known limitations). The RTL is frozen, with two changes
from sign-off reports since (doc/specification.rst, section 18).

R7 ran `make signoff` in a clean clone through detailed route; the ECO stage of 51e0f95,
finishing, the views and the sign-off then ran in that clone on its routed database, which make
kept since no input of the earlier stages had changed. Run R8, `make signoff THREADS=10` in a
clean clone of the release commit (4892e50), did not rebuild that layout: from the resizer's
repair in placement on it differed from R7 at the same thread count, and its ECO stage stopped
after two rounds with 24 pins over the slew limit at the fast corner, which the stage's slew pass
did not see. The release commit therefore does not rebuild release 1.0 from a clean checkout
(runs/routed_r9.rst, section 2). e875150 mends the slew pass, which on R8's failing round then met
every criterion of the stage at both corners (R8-E2).

Run R9, the latest, built the tree step of the tree trials (runs/tree_trials.rst: large clock
gates split by their registers, stacked buffers removed, gates on their nearest leaf, macro clock
buffers ahead of wire repeaters) with that ECO stage, by `make signoff` in a clean clone of
e875150, which stopped on the tree step's own clock-net check, and again in that clone with the
fix of c3dd22a (runs/routed_r9.rst). Its ECO stage met every criterion after two rounds (setup +15.9 ps in mode full at
the slow corner, hold +9.8 ps at the fast corner, no pin over the slew limit at either corner),
and `make clock-tree` on its final database passes the skew at both corners in both rate modes
for the first time (79.6 ps at the slow corner, 64.0 ps at the fast) and the insertion at the
fast corner, and misses the insertion at the slow corner by 5.1 ps at one sink, transposer bank
1's macro clock pin (385.1 ps; every register within 375.7 ps). R9's whole sign-off run ends SIGNOFF FAIL:
timing, slew, IR drop, DRC and LVS pass, but its clocks check finds two register clock pins at
103.9 ps of clock slew at the typical corner (limit 60 ps), a miss of the new tree; views/ and the
record are release 1.0's, so rebuilt and record fail on R9 as they must. R9's other own checks
had not ended when this README was written.

![Routed layout of run R7](runs/routed_r7.png)

## Targets and results

Each figure names the run that made it. Commits are those of this repository.

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput, full and reduced rate | 1.0 lab pixel per lane per cycle | 1.0 in both (fa181d5) | signoff bench, runs test=workload_full and test=workload_reduced |
| Rate switch time | at most 8 clk_lo cycles | 5.76 (clk_hi to clk_lo), 5.35 (clk_lo to clk_hi) | `make clock-mux`, zero-delay cell models |
| Shortest core_clk pulse in a switch | at least 400 ps | 470.5 ps on zero-delay models; on the layout's timed clock path 443.3 ps (slow corner, low phase) and 461.4 ps (fast), switch 5.80 and 5.38 clk_lo cycles at most, both directions, mid-traffic and from idle (run R7) | `make clock-mux`, `make clock-mux-layout` |
| Pulse width on the routed layout | sign-off's pulse-width checks met | slack +384.9 ps (SS), +403.5 ps (FF) in mode full, at commit_word[0] and lane 3's l2_sum[11]; +431.7 ps (SS), +450.2 ps (FF) in mode reduced, at the mux's hi_on_reg (run R7) | signoff slack |
| Placed setup slack with scan flops, mode full, slow corner | at least -47 ps (5% of the period) | -16.8 ps, TNS -215.6 ps (run R1, flow SDC, both corners); +20.6 ps in run F1 before the scan_in gates | `make flow-place` |
| Utilization at floorplan | 53% | 53.0%, 24,350 of 45,968 um2 (run F1) | `make flow-check` |
| Outline | about 2:1 | die 307.26 x 156.06 um, core 302.94 x 151.74 um (fixed, run F1) | flow/config.mk |
| Scan chains | 16 | 16 chains of 559 (one of 547), 8,932 scan flops, one lockup latch (run F1) | flow/scan.tcl |
| SLVT share | at most 28% of cells | 17.2% (run P6) | `make flow-check` |
| Cells at synthesis | about 50,000 planned, at most 100,000 | 70,248, 40% over the plan (run R7, 70,235 by signoff); 70,317 in run P6 | `make flow-synth`, runs/cell_count.rst |
| Gather | at most 4 cycles, 5 gates after the macro | 3 cycles; 4 gates after the macro on all 512 tap registers, +326.5 ps (run P6) | runs/placement.rst |
| Mutants caught | 85% of 30, 70% of 20 in control | 30 of 30 and 20 of 20 (8e7778e); a second draw (`--seed 2`) 29 of 30 and 17 of 20, whose four survivors no test at the ports can catch (8e7778e, see Known limitations) | `make bench-ci THREADS=4`; `signoff run signoff/geo_assembler.toml --only lock,design,bench,mutants --seed 2 -j 4` |
| Coverage of the bench | 90% of lines and branches | 98.7% of lines, 97.3% of branches (2774807) | `make bench-ci` |
| Protocol model | no error, no deadlock | six configurations pass, twelve broken variants fail (7a20e27) | `make model` |
| core_clk insertion, skew | at most 380 ps, 80 ps | both **missed**: 403.1 ps and 114.5 ps at the slow corner, 267.9 ps and 81.9 ps at the fast corner, modes full and reduced; the latest registers are the ingress head registers, the earliest the slot tags (run R7, routed); best skew 100.5 ps in run R6; run R9 (not signed off): 305.6 to 385.1 ps, skew 79.6 ps at the slow corner, 197.5 to 261.5 ps, skew 64.0 ps at the fast, modes full and reduced within 0.7 ps; skew met, insertion missed by 5.1 ps at transposer bank 1's macro clock pin, registers within 375.7 ps | `make clock-tree` |
| Global route | no overflow | none, 20.74% of the resources (run R7) | `make flow-grt` |
| Detailed route | no violation | met: 0 router violations after iteration 7 (run R7), and 0 after the ECO stage's route | `make flow-route`, signoff routing |
| Clock-domain crossings | every crossing listed | signoff's crossings check passes in every mode on run R7's final netlist | `make signoff` |
| Scan shift through every chain | 16 chains pass | 16 of 16 pass on run R7's final netlist | `make scan-shift` |
| Four-state reset, no unknown control output | none unknown | passes on run R7's final netlist, with the grant flop forced | `make reset-x` |
| Setup and hold, every mode, both corners | no violation | met: setup +9.8 ps in mode full, +59.3 ps in reduced, +589.9 ps in shift at the slow corner; hold +9.1 ps at the fast corner, +17.8 ps in mode shift at the slow corner (run R7) | signoff slack |
| Static IR drop | at most 2% per rail | met: 1.65% (VSS) and 1.51% (VDD) at 102.4 mW, at the geometry table macro's node (run R7, with the table's own grid) | signoff ir |
| Power by rate mode | the reduced rate saves power | mode full 102.37 mW, mode reduced 73.23 mW at the typical corner from each workload's activity: clock tree 7.77 / 4.65, registers 11.00 / 6.75, logic 17.50 / 11.37, hold buffers 0.71 / 0.46, macros 65.40 / 50.00 mW (run R7; sign-off 102.4 mW) | `make power-modes` |
| Timing models against flat timing | every port path within 10 ps | 4,216 port paths of modes full and reduced at both corners within -5.35 to +6.40 ps (run R7) | `make views-check` |
| Whole sign-off run | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks pass (run R7, `--record`); `--release` on the same build passes, 30 checks with the locked limits and the record | `make signoff`; `signoff run signoff/geo_assembler.toml --release` |
| ECO timer against sign-off | within 10 ps in every mode and corner | 0.1 ps in all six pairs of modes full, reduced, shift at SS and FF, on run R4's layout (runs/eco_timer.rst), and within 0.1 ps on run R7's ECO layout (runs/routed_r7.rst, section 4.4) | `make eco-time` |
| Gather, routed | at most 4 cycles | 3 cycles (run R7) | `make gather-depth` |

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
(`make clock-mux`, and on the layout's timed clock path `make clock-mux-layout`), the four-state
reset (`make reset-x`), the scan shift through every chain (`make scan-shift`), the timing models
against the flat block (`make views-check`) and the power of each rate mode by class
(`make power-modes`). Each own check has bad cases (`make flow-cases`, `make checks-cases`,
`make scan-cases`, and the clock-mux simulation's own). The design is one flat level, so timing
across a hierarchy of partitions does not apply. Run R4 ran `make signoff THREADS=12 FLOW_REPORTS=0` in a clean clone,
from synthesis to the last own check, in 2 h 36 min (runs/routed_r4.rst). The ECO stage times its
input and each round's result in every mode at both corners as sign-off does (flow/eco_time.tcl,
`make eco-time`), repeats up to `ECO_ROUNDS` while a mode misses setup or hold or has a pin over
its slew limit, and then fails; `ECO_ALLOW_MISS=1` lets a run that records its misses go on.
Besides the resizer's repair, each round sizes up the drivers of pins that the extracted wires
still put over the slew limit, and moves a port buffer more than 40 um from its pin to the pin.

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
- The core clock insertion and skew miss 380 ps and 80 ps, in every run so far: 288.6 to 403.1 ps
  at the slow corner in run R7 (R6 305.3 to 405.8 ps, R5 299.9 to 469.9 ps, R4 up to 534.5 ps).
  Four runs with different trees missed them, so both stay open in signoff/pending with their best
  figures (insertion 403.1 ps in R7, skew 100.5 ps in R6). A fifth tree, with the large clock
  gates split by their registers and stacked buffers removed (runs/tree_trials.rst), read 305.5 to
  385.1 ps with 79.6 ps of skew at the slow corner and 64.0 ps at the fast by `make clock-tree` on
  run R9's final database: the skew is met, and the one sink over 380 ps is transposer bank 1's
  macro clock pin, whose buffer stays behind a wire repeater (runs/routed_r9.rst). R9 has not been
  signed off. About 160 ps lie between the clock port
  and the register tree's root, in the rate mux, the core select and the trunk to the root, and
  the path to the latest register passes six 60 um repeaters (runs/routed_r6.rst, section 3). The
  chip must balance its stream neighbours to the insertion of doc/integration.rst, section 1.2.
  Sign-off's own clock checks (clock slew, port skew) pass.
- The ECO stage's detailed route stops on DRT-1231 at pins of nets that its repair did not touch
  (twice in each ECO of run R7). The stage clears the named pin's nets and routes again in a
  session of its own; in R7 the third session routed clean. The stage's second round ran only by
  hand, on R7-E1's layout (runs/routed_r7.rst, section 4.3).
- The block's power is 102.4 mW at the typical corner in mode full (run R7), against the
  specification's first estimate of 61 mW; the macros' Liberty views add 37.2 mW of internal
  power to the 26.3 mW assumed for them (doc/specification.rst, section 16.1). The static drop is
  1.65% at that power.
- Run R7 needed 7,570 hold buffers: 7,386 in the tree step, 132 at global route and 52 in the ECO
  (R6 6,708 before its ECO, R5 7,831, R4 12,660).
- The APB tree is delayed by 12 buffers (16 in run R2) so that its registers meet the core's in scan capture. pclk's
  insertion is therefore about 300 ps at the slow corner; its port budgets count from that mean
  arrival.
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
- Figures that rest on the fakeram views are estimates, because those views are typical-only.
- A clean build of release 1.0's commit does not rebuild its layout: run R8 differed from R7 from
  the resizer's repair in placement on, at the same thread count, and stopped in the ECO stage
  (runs/routed_r9.rst, section 2). A figure is that of the run that made it.
