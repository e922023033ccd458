# Lechlade-GA geometry assembler

`geo_assembler` is the geometry assembler of a 16-module pixel-detector back-end ASIC. It takes the row
packets of the detector on a 256-bit AXI4-Stream, reassembles them into eight-row bands in eight SRAM
banks, and resamples every band onto the 256 x 256 lab grid by bilinear interpolation with each module's
inverse placement and edge weights. Eight lanes give one lab pixel per lane per clock cycle, and lab rows
leave on a 128-bit AXI4-Stream to the DMA neighbour. The block is one flat level in ASAP7 with 13 SRAM
macros, and one layout serves full rate (1,062.5 MHz), reduced rate (625 MHz) and scan shift.

The design is **not signed off**. The latest run, R6 (runs/routed_r6.rst), built the RTL of
cab1817 in a clean clone: each bank select is held in sixteen copies, and the tree step puts a
buffer between each clock port and the rate mux's synchronizers. Its ECO stage stopped in its
router, so the recorded layout is the routed database without the ECO. Its whole sign-off run ends
SIGNOFF FAIL: 23 checks pass (LVS, DRC, routing, crossings, equivalence, gate-level simulation,
power, mutants, goals), the clocks check now passes on every item and asks for two pending rows to
go, and slack fails on a -4.5 ps hold miss in mode shift at the slow corner that no row covers.
Setup (-44.4 ps in mode full), hold at the fast corner (-0.15 ps), slew and IR drop (2.02%) are
open in signoff/pending. On the same routed database the ECO stage met every mode at both corners,
but its router left violations (section 4 of the record). The RTL is frozen, with two changes from
sign-off reports since (doc/specification.rst, section 18).

![Routed layout of run R6](runs/routed_r6.png)

## Targets and results

Each figure names the run that made it. Commits are those of this repository.

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput, full and reduced rate | 1.0 lab pixel per lane per cycle | 1.0 in both (fa181d5) | signoff bench, runs test=workload_full and test=workload_reduced |
| Rate switch time | at most 8 clk_lo cycles | 5.76 (clk_hi to clk_lo), 5.35 (clk_lo to clk_hi) | `make clock-mux`, zero-delay cell models |
| Shortest core_clk pulse in a switch | at least 400 ps | 470.5 ps on zero-delay models; on the layout's timed clock path 439.3 ps (slow corner, low phase) and 453.5 ps (fast), switch 5.80 and 5.39 clk_lo cycles, both directions, mid-traffic and from idle (run R6's routed database before its ECO) | `make clock-mux`, `make clock-mux-layout` |
| Pulse width on the routed layout | sign-off's pulse-width checks met | slack +382.8 ps (SS), +405.1 ps (FF) in mode full, at the gather's g2_tap_select[7] and lane 3's l1_sum_top_odd; +431.6 ps (SS), +450.2 ps (FF) in mode reduced, at the mux's hi_on_reg (run R6) | signoff slack |
| Placed setup slack with scan flops, mode full, slow corner | at least -47 ps (5% of the period) | -16.8 ps, TNS -215.6 ps (run R1, flow SDC, both corners); +20.6 ps in run F1 before the scan_in gates | `make flow-place` |
| Utilization at floorplan | 53% | 53.0%, 24,350 of 45,968 um2 (run F1) | `make flow-check` |
| Outline | about 2:1 | die 307.26 x 156.06 um, core 302.94 x 151.74 um (fixed, run F1) | flow/config.mk |
| Scan chains | 16 | 16 chains of 559 (one of 547), 8,932 scan flops, one lockup latch (run F1) | flow/scan.tcl |
| SLVT share | at most 28% of cells | 17.2% (run P6) | `make flow-check` |
| Cells at synthesis | about 50,000 planned, at most 100,000 | 70,248, 40% over the plan (run R6); 70,317 in run P6 | `make flow-synth`, runs/cell_count.rst |
| Gather | at most 4 cycles, 5 gates after the macro | 3 cycles; 4 gates after the macro on all 512 tap registers, +326.5 ps (run P6) | runs/placement.rst |
| Mutants caught | 85% of 30, 70% of 20 in control | 30 of 30 and 20 of 20 (8e7778e); a second draw (`--seed 2`) 29 of 30 and 17 of 20, whose four survivors no test at the ports can catch (8e7778e, see Known limitations) | `make bench-ci THREADS=4`; `signoff run signoff/geo_assembler.toml --only lock,design,bench,mutants --seed 2 -j 4` |
| Coverage of the bench | 90% of lines and branches | 98.7% of lines, 97.3% of branches (2774807) | `make bench-ci` |
| Protocol model | no error, no deadlock | six configurations pass, twelve broken variants fail (7a20e27) | `make model` |
| core_clk insertion, skew | at most 380 ps, 80 ps | both **missed**: 405.8 ps and 100.5 ps at the slow corner, 286.6 ps and 91.6 ps at the fast corner, modes full and reduced; the latest registers are the gather's select and tap registers, the earliest the slot tags (run R6, routed, runs/routed_r6.rst); run R5 gave 469.9 ps and 170.0 ps | `make clock-tree` |
| Global route | no overflow | none, 21.2% of the resources (run R6) | `make flow-grt` |
| Detailed route | no violation | met: 0 router violations after round 6 (run R6); the ECO stage's reroute left violations (runs/routed_r6.rst, section 4) | `make flow-route`, signoff routing |
| Clock-domain crossings | every crossing listed | signoff's crossings check passes in every mode on run R6's final netlist | `make signoff` |
| Scan shift through every chain | 16 chains pass | 16 of 16 pass on run R6's final netlist | `make scan-shift` |
| Four-state reset, no unknown control output | none unknown | passes on run R6's final netlist, with the grant flop forced | `make reset-x` |
| Setup and hold, every mode, both corners | no violation | **missed** on the recorded layout: setup -44.4 ps in mode full at the slow corner (6 endpoints, g3_taps to lane 2 stage 1), reduced +133.9 ps, shift +588.5 ps; hold -0.15 ps at one endpoint at the fast corner and -4.5 ps in mode shift at the slow corner (run R6, without its ECO). The ECO stage met every mode at both corners (+0.9 ps setup, +6.7 ps hold) on a route that it did not finish cleanly | signoff slack |
| Static IR drop | at most 2% per rail | **missed**: 2.02% on both rails at 102.8 mW, at the geometry table macro's node (run R6, core straps only); the table's own grid came after R6 (runs/ir_table.rst) | signoff ir |
| Power by rate mode | the reduced rate saves power | mode full 102.81 mW, mode reduced 73.51 mW at the typical corner from each workload's activity: clock tree 7.94 / 4.75, registers 11.05 / 6.78, logic 17.70 / 11.50, hold buffers 0.70 / 0.46, macros 65.42 / 50.02 mW (run R6's ECO layout; sign-off 102.85 mW) | `make power-modes` |
| Timing models against flat timing | every port path within 10 ps | 4,216 port paths of modes full and reduced at both corners within -5.08 to +6.11 ps (run R6's ECO layout) | `make views-check` |
| Whole sign-off run | SIGNOFF PASS | **SIGNOFF FAIL**: 23 checks pass; slack fails on the hold miss in mode shift at the slow corner that no pending row covers; clocks passes on every item and asks for two pending rows to go; ir, setup, fast-corner hold and electrical open under pending rows (run R6, `--record`) | `make signoff` |
| ECO timer against sign-off | within 10 ps in every mode and corner | 0.1 ps in all six pairs of modes full, reduced, shift at SS and FF, on run R4's layout (runs/eco_timer.rst) | `make eco-time` |
| Gather, routed | at most 4 cycles | 3 cycles (run R6) | `make gather-depth` |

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
`make eco-time`), repeats up to `ECO_ROUNDS` while a mode misses, and then fails; `ECO_ALLOW_MISS=1`
lets a run that records its misses go on.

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
- The recorded layout of run R6 is the routed database without the ECO's repair, which leaves
  693 data pins over the 320 ps slew limit at the slow corner and the setup and hold misses: the
  ECO stage's router stopped on DRT-1231 at a scan flop's SE pin (runs R5 and R6), and its retries
  in the same session left 3,347 violations. The cause was the router's own copy of the design,
  kept between two calls in one session. The stage now routes in a session of its own for each
  attempt and clears the named pin's nets between them (flow/eco_route.tcl). On R6's database
  (trial R6-E3, runs/routed_r6.rst, section 4) the second attempt routed clean, with hold met in
  every mode at both corners and -6.1 ps of setup at one endpoint in mode full at the slow
  corner after one round; no ECO layout has yet been through sign-off, and the stage's second
  round has not run.
- The core clock insertion and skew miss 380 ps and 80 ps in every run so far: 305.3 to 405.8 ps
  at the slow corner in run R6 (R5 299.9 to 469.9 ps). The path to the latest register spends
  about 94 ps between the core select by the west edge and the register tree's root, and six 60 um
  repeaters in all (runs/routed_r6.rst, section 3). The tree's skew also sets the setup miss
  (g3_taps launched 85 ps after lane 2's capture) and both hold misses.
- A hold miss of -4.5 ps in mode shift at the slow corner runs from a core flop to the first stage
  of the APB side's flag synchronizer, both on scan_clk (run R6). The hold repair before routing
  left it, and the ECO stage's repair met it on its own layout.
- The IR drop is 2.02% (limit 2%) at a power of 102.8 mW against the specification's 61 mW
  estimate, at the geometry table macro's supply node by the west edge (run R6). The table now has
  its own denser M5 and M6 straps (e5065f8, runs/ir_table.rst), which no run has routed yet.
- Run R6 needed 6,708 hold buffers in the tree step and global route (R5 7,831, R4 12,660).
- The committed views (views/) and the power and model-check figures come from run R6's ECO
  layout, whose route has violations; sign-off's rebuilt check compares them with the views of the
  layout it reads, so they must be written again from the release layout (`make views-commit`).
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
