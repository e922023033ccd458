==============
Table of runs
==============

1. Flow runs
============

The table lists every flow run that decided something. Slack is the worst setup slack at the slow corner
(SS, 0.63 V, 100 C) after detailed placement, with the flow's SDC (both rates, 30 ps uncertainty, 5%
derate, ideal clocks, clock gates in). The targets are at least -47 ps (5% of 941 ps) and 53%
utilization at floorplan. Hold, global-route overflow and DRC are not run before the clock tree.

=====  ========  ==============================  =======  ======  ========  =========  ====  ========  ===
Run    RTL at    Change                          Cells    Util.   WNS (ps)  TNS (ps)   Hold  Overflow  DRC
=====  ========  ==============================  =======  ======  ========  =========  ====  ========  ===
P1     f7be2ea   first full-size synthesis       59,065   52.5%   -174.3    -49,275    --    --        --
P2     f7be2ea   Kogge-Stone adder map           58,270   52.8%   -134.6    -20,417    --    --        --
P3     8ef30a2   four-stage lanes                69,500   56.4%   +142.5    0          --    --        --
P4     8388549   front-end timing, core resized  70,066   52.6%   +59.6     0          --    --        --
P5     1a8cbef   tap selects in regions          70,317   52.7%   -32.0     -79.9      --    --        --
P6     fa181d5   tap selects packed, CI run      70,317   53.1%   +43.7     0          --    --        --
S1     fa181d5   scan flops swapped, chains      70,317   54.6%   +73.4     0          --    --        --
F1     fa181d5   fixed outline for the scan      70,317   53.0%   +20.6     0          --    --        --
R1     fa181d5   tree, routes, GDS, sign-off     70,317   53.0%   -16.8     -215.6     +0.8  0         27,243
R2     fa181d5   slices spread, tree rebuilt     70,317   53.0%   -12.6     -142.5     --    0         5,958
R3     fa181d5   slices by rank, sign-off        70,317   53.0%   -13.4     -160.2     +3.5  0         2
R4     fa181d5   make signoff, clean checkout    70,317   53.3%   --        --         -4.9  0         0
R5     94681b8   mode clocks, selects, tree      70,593   53.4%   --        --         -1.2  0         0
R6     cab1817   bank select copies, ECO router  70,248   53.0%   --        --         -4.5  0         0
R7     cab1817   table grid, margins, ECO        70,248   53.3%   --        --         +9.1  0         0
R8     cab1817   release commit, clean clone     70,248   --      --        --         --    0         0
R9     cab1817   split gates, slew pass          70,248   --      --        --         +9.8  0         0
R10    cab1817   M5 clock wires, far registers   70,235   --      +15.9     0.0        +9.3  0         0
R11    cab1817   far leaves, on R10's placement  70,235   --      --        --         --    0         0
R12    cab1817   trunk thinned, SLVT clock bufs  70,235   --      +11.9     0.0        +8.6  0         0
R13    d1fef9a   APB crossing mend, from synth   70,171   --      +12.2     0.0        +7.1  0         0
R14    d1fef9a   clock wires off SRAM tops       70,171   --      +0.27     0.0        +3.6  0         0
=====  ========  ==============================  =======  ======  ========  =========  ====  ========  ===

The RTL column gives the commit whose RTL was run; the flow's files are those committed next after it,
for P5 and P6 the files of the next commit. S1 and F1 ran the flow of commit ca10e21 and the next, with scan flops (SDFH) swapped in before placement and 16 chains stitched. S1 kept the
automatic core size, which the scan flops took to 54.6% (a floorplan check failure). F1 has the
fixed outline of the specification, section 15.1, where cells, taps and macros take 24,350 of
45,968 um2. F1 ran before the scan_in gates were added to the stitch stage. Utilization is the floorplan's effective utilization (cells, taps and macros over the core). P3 ran on
the core sized for P2, so its utilization is over the target. The records below give the reports' lines.

R1 ran the flow of commits ca74b40 and a72fa97 on an empty build folder, through GDS and a whole
sign-off run. Its hold figure is signoff's worst hold slack over every mode and corner, its overflow
that of the global route, and its DRC column the router's violations after the four rounds that ran
(runs/routed.rst).

R2 ran the flow of commits 14f9b06, 3940608 and 6b79987 on an empty build folder. Its detailed route
was stopped after seven rounds without converging, so it has no sign-off hold figure; its DRC column
is the router's count after round 6. R3 ran the flow of a1eb2c1 through GDS and a whole sign-off
run (runs/routed_r2.rst, section 6).

R4 ran ``make signoff THREADS=12 FLOW_REPORTS=0`` in a clean clone of cf2f59c, with the ECO stage
(runs/routed_r4.rst). Its utilization is that of ``make flow-check`` after placement, and without
the step reports it has no placed slack figure. Its hold figure is signoff's, and its DRC column
the router's count after the ECO stage.

R5 ran the RTL of 94681b8 (keep on the gather's tap selects) with the flow of dcd4ea1 from the tree
step on (runs/routed_r5.rst). Its ECO stage stopped in its router, so its layout is the routed
database without the ECO; its hold figure is signoff's and its DRC column the router's count after
detailed routing. eco_timer.rst compares the ECO stage's timer with sign-off on run R4's layout.

R6 ran the RTL and flow of cab1817 in a clean clone through detailed route, then the ECO stage of
later commits on its routed database (runs/routed_r6.rst). Its recorded layout is the routed
database without the ECO; its hold figure is signoff's (mode shift, slow corner) and its DRC
column the router's count after detailed routing. ir_table.rst is a grid trial on R6's tree
database.

R7 ran the flow of 43718c7 (R6's RTL, the table grid of e5065f8, the ECO route of c28f2f4, the
margins of global route's repair) in a clean clone through detailed route, then the ECO stage of
51e0f95 on its routed database, finishing, the views and the whole sign-off run, which passes
(runs/routed_r7.rst). Its first two tree steps failed on the step's own clock-net check, as they
must: two bank macros' clock buffers on one fifth-level net read 136 ps at one of them against
120 ps, and, with one macro to a net, two transposer banks sent to leaves 52 um away read 90 ps at
their clock pins against 60 ps. The step now sizes up the driver of a net over its limit and lets
a macro take a free net only within 15 um of its nearest leaf (b413f1e, 43718c7); the third tree
step passed its check with 73 changed clock nets and inserted 7,386 hold buffers (R6: 6,252).
Global route, from the step's log: 0 overflow at 20.74% of the resources, 378 buffers on 220 nets
for slew and 68 resizes at a slew margin of 20%, setup +30.2 ps at a margin of 30 ps, 132 hold
buffers. Its detailed route ended clean in 34 min 40 s at 10 threads, with violations after each
iteration of 26,227, 4,401, 3,294, 183, 4, 4 and 0. A first ECO (R7-E1, eco.tcl of 80ea900) met
timing but left one pin 1.2 ps over the slew limit, and its timing models missed the flat block
by 13.3 ps on one port; both were mended at their cause before the recorded ECO. Its
utilization is that of ``make flow-check``, its hold figure sign-off's worst (fast corner), and
its DRC column the router's count after the ECO stage.

R8 ran ``make signoff THREADS=10 FLOW_REPORTS=0`` in a clean clone of 4892e50, release 1.0's
commit. From the resizer's repair in placement on it differed from R7 at the same thread count;
its detailed route was clean, and its ECO stage stopped after two rounds with pins over the slew
limit at the fast corner (runs/routed_r9.rst, section 2), so it has no sign-off verdict or hold
figure. Its DRC column is the router's count after detailed routing. tree_trials.rst gives the
tree step's trials T1 to T13 on R7's placement.

R9 ran ``make signoff THREADS=10 FLOW_REPORTS=0`` in a clean clone of e875150 (the tree step of
the trials and the mended slew pass of the ECO stage), which stopped on the tree step's own
clock-net check, and again in that clone with c3dd22a pulled, from the tree step on
(runs/routed_r9.rst). Its tree step passed its check; global route had no overflow, detailed
route ended clean after 8 iterations, and the ECO stage's first round met slew at both corners
and hold in every mode, with setup 2.4 ps short on one crossing path; after the second round the
stage passed (setup +15.9 ps, hold +9.8 ps at the fast corner), and ``make clock-tree`` on the
final database met the skew at both corners and missed the insertion by 5.1 ps at one macro.
Its whole sign-off run ends SIGNOFF FAIL: slack, electrical, IR, DRC and LVS pass, and clocks
fails on two register clock pins at 103.9 ps of clock slew at the typical corner. Its hold figure is the ECO
timer's worst after the second round (fast corner), its DRC column the router's count after the ECO.

R10 ran ``make signoff THREADS=10 FLOW_REPORTS=0`` in a clean clone of 3420431 (the flow's wire
settings in effect, far registers on their nearest leaf), which stopped on the tree step's own
clock-net check (64.6 fF against 60 fF), and again in that clone with a3d65b8 pulled, from the tree
step on (runs/routed_r10.rst). Global route had no overflow, detailed route ended clean after 8
iterations, and the ECO stage passed after two rounds. Its whole sign-off run, in the project's
checkout with its views committed and ``--record``, ends SIGNOFF PASS; every own check passes but
``make clock-tree``, which meets the skew at both corners and misses the insertion at the slow
corner by 4.2 ps. R10 is release 1.0. Its cell count is sign-off's, its WNS and hold sign-off's
(mode full, slow and fast corner), and its DRC column the router's count after the ECO.

R11 ran ``make signoff THREADS=10 FLOW_REPORTS=0`` in a clean clone of 07162b2 (a leaf buffer far
from its driver moves to the nearest branch of its tree), from the tree step on, with R10's
synthesis, floorplan and placement results in its build folder (runs/routed_r11.rst). Global
route had no overflow and detailed route ended clean; the run was stopped in the ECO stage's first
route once its routed tree had been read: the moved leaf's registers came 49 ps earlier, and bank
0's clock pin became the latest sink at 382.2 ps. It has no sign-off figures. Its cell count is
R10's synthesis, and its DRC column the router's count after detailed routing.

R12 ran ``make signoff THREADS=10 FLOW_REPORTS=0`` in a clean clone of 8363905 (R11's flow, with the
trunk kept to the fewest repeaters and every clock buffer at SLVT), from the tree step on, with
R10's synthesis, floorplan and placement results in its build folder (runs/routed_r12.rst). Global
route had no overflow, detailed route ended clean after 8 iterations, and the ECO stage passed after
one round. Its whole sign-off run, in the project's checkout with its views committed and
``--record``, ends SIGNOFF PASS, and every own check passes, ``make clock-tree`` among them
(insertion 368.7 ps, skew 79.1 ps at the slow corner). R12 is release 1.1. Its cell count is
sign-off's, its WNS and hold sign-off's (mode full, slow corner; mode shift, fast corner), and its
DRC column the router's count after the ECO.

R13 ran ``make signoff THREADS=10 FLOW_REPORTS=0`` in a clean clone of d1fef9a from synthesis,
and again from the ECO stage with 00562d4 pulled after the first ECO round stopped on GRT-0703
(runs/routed_r13.rst). Global route had no overflow, detailed route ended clean after 6
iterations, and the ECO stage passed after two rounds. Sign-off failed equiv, rtl, gatesim,
crossings, power and ir, because the tree step had moved one core clock gate onto a pclk leaf
(mended in 99c4c08 and guarded in 4c27abb), and ``make clock-tree`` missed the insertion
(388.4 ps) and the skew (95.8 ps). Its cell count is sign-off's, its WNS and hold the ECO
stage's last timing (mode full, slow and fast corner), and its DRC column the router's count
after the ECO.

R14 ran ``make`` in a clean clone from the tree step on, with R13's synthesis, floorplan and
placement results, whose inputs had not changed: the tree step at 6441048 with the tree file of
6a6481d (branch buffers moved round an SRAM, far leaves counting the way round), global and
detailed route at 6a6481d, and the ECO stage, finishing, views, sign-off and own checks at
bc9b8c6, after two ECO starts that stopped (runs/routed_r14.rst). Global route had no overflow,
detailed route ended clean after 8 iterations, and the ECO stage moved three clock leaves off
wires that the router had taken round SRAM tops and passed after one round. Its whole sign-off
run, in the project's checkout with its views committed and ``--record``, ends SIGNOFF PASS, and
every own check passes, ``make clock-tree`` among them (insertion 370.8 ps, skew 78.1 ps at the
slow corner). R14 is release 1.2. Its cell count is sign-off's, its WNS and hold sign-off's (mode
full, slow corner; fast corner), and its DRC column the router's count after the ECO.

2. Records
==========

- routed_r14.rst: run R14, release 1.2: the APB crossing mend laid out, branch buffers moved round
  the SRAMs, clock wires that the router took round an SRAM's top and the ECO stage's leaf moves,
  the own checks, the record and release runs, and the layout picture (routed_r14.png).
- routed_r13.rst: run R13, the APB crossing mend from synthesis, stopped at sign-off by a clock
  gate on the pclk tree, and the clock wire round bank 1 that set its insertion.

- routed_r12.rst: run R12, release 1.1: the trunk thinned and the clock buffers at SLVT, the
  routed tree, the ECO stage, SIGNOFF PASS and every own check, and the layout picture
  (routed_r12.png); signoff.csv holds the figures of its ``--record`` run.
- routed_r11.rst: run R11, the far-leaf pass routed and stopped in the ECO stage, bank 0's clock
  path against R10's, and the trunk's cells timed on R10's routed database.
- routed_r10.rst: run R10, release 1.0: the tree with the flow's wire settings, the routed tree,
  the ECO stage, SIGNOFF PASS and the own checks, and the layout picture (routed_r10.png).
- routed_r9.rst: runs R8 and R9, the release commit rebuilt and stopped in the ECO stage, the
  mended slew pass (R8-E2), the split gates' tree routed, the ECO's first round;
  no layout picture, since R9 was not finished.
- tree_trials.rst: the tree step's trials T1 to T24 on the placements of runs R7, R9 and R10,
  read by class of sink.

- cell_count.rst: cells by unit at synthesis, against the plan's estimate.
- placement.rst: the placed runs, their worst paths and the layout picture (placed.png).
- routed_r7.rst: run R7, the table grid routed, global route's margins, the ECO stage's slew pass
  and port buffers, SIGNOFF PASS, and the layout picture (routed_r7.png).
- routed_r6.rst: run R6, the bank select copies, the routed tree, the ECO stage's repair and its
  router's stops, and the layout picture (routed_r6.png).
- ir_table.rst: a grid trial over the geometry table on run R6's tree database.
- routed_r5.rst: run R5, the mode clocks, the kept tap selects, the tree trials and the routed
  tree, its insertion budget against R4's, and the layout picture (routed_r5.png).
- eco_timer.rst: the ECO stage's timer against sign-off's timing on one routed layout.
- routed_r4.rst: run R4, the first ``make signoff`` from a clean checkout, its ECO stage, the
  clock tree fault that set its timing, the tree trials after it, and the layout picture
  (routed_r4.png).
- routed_r2.rst: run R2's tap-select spread, clock tree, global route and the detailed route that
  did not converge, with the cause found in its violation report.
- routed.rst: run R1's clock tree, global and detailed route, whole sign-off run, own checks and
  the layout picture (routed.png).

3. Not run
==========

The ECO stage's second round (ECO_ROUNDS) ran by hand on R7-E1's layout, where it was stopped
after its repair (runs/routed_r7.rst, section 4.3), and in run R8, whose second round ended with
more pins over the slew limit than it began with (runs/routed_r9.rst, section 2). The paragraph below is the record
of the runs before R1. A first clock tree step ran on S1
(not a valid record: its macro clock pins were hung on leaves of other trees, since fixed). On S1
it showed, at the fast corner with placement parasitics, core clock arrivals of 277 to 421 ps from
the clk_hi port, of which about 128 ps lie in the rate mux and the test select ahead of the tree.
That is over the 380 ps insertion limit before the slow corner is counted. The flow now uses the
SLVT twins of those cells, and the figure has not been measured again. A global route of S1's
tree database used 25.0% of the routing resources (M2 32.6%, M3 38.6%, M4 23.6%, M5 21.3%, M6
19.8%, M7 8.6%) and ended with 2 overflows, on M3 and M7, so the step stopped (GRT-0116). A tree step on F1 (with the
macros on leaves of the register tree) gave, by make clock-tree on 4_cts.odb with placement
parasitics, a core clock insertion of 541.2 ps and a skew of 124.5 ps at the slow corner in mode
full (539.1 and 124.5 in mode reduced), against 380 and 80, and pclk skew 2.9 ps. Its repair left
setup at +1.0 ps and hold at -100.0 ps after 136 hold buffers (RSZ-0064). Hold, insertion and skew
on a routed database, IR drop, DRC and LVS have no figure yet.
