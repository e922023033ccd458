===========================================================================
Run R14: the APB crossing mend laid out, the clock kept off the SRAMs' tops
===========================================================================

1. What ran
===========

R14 ran ``make`` in a clean clone of the repository, from the tree step on, with
``THREADS=10 FLOW_REPORTS=0``. Its build folder took run R13's synthesis, floorplan and
placement results (R13: a clean clone of d1fef9a, every step from synthesis; runs/routed_r13.rst).
No input of those steps changed between d1fef9a and the commits below: the RTL, constraints,
floorplan and placement scripts are d1fef9a's.

=======  ==========  ==================================================================
Time     Commit      Step
=======  ==========  ==================================================================
06:32    6441048     ``make flow-cts FLOW_THREADS=10``, with flow/cts_post.tcl as in 6a6481d
                     (the clone took 6a6481d while the step ran, after the file had been read)
06:55    6a6481d     ``make signoff THREADS=10 FLOW_REPORTS=0``: global and detailed route
08:01    1984c0c     ECO stage, first start: stopped in repair_design with EST-0104 (section 4)
08:09    15cf8ff     ECO stage, second start: stopped by hand, clkbuf_leaf_251 out of reach
08:16    bc9b8c6     ``make signoff THREADS=10 FLOW_REPORTS=0``: ECO stage, finish, views,
                     sign-off and the own checks
=======  ==========  ==================================================================

R14 took 3 h 35 min from the tree step's start (06:32 UTC) to the end of its ``make signoff``
(10:07), at 10 threads, with about 15 minutes lost to the ECO stage's two stopped starts.

2. Tree step
============

The tree builder ran on R13's placement with R13's commands; its log gives R13's figures (107
split gates, 71 delay buffers, 151 stacked buffers removed). The tree step then moved three branch buffers that the legaliser had left on a macro's side with all their
loads across it (flow/cts_post.tcl, "tree buffers across a macro"):

.. code-block:: text

   Clock tree: clkbuf_3_0_0_core_clk_regs from (87.5, 59.4) to (87.5, 87.2), longest wire 115.9 to 62.6 um
   Clock tree: clkbuf_1_1_0_core_clk_regs from (181.9, 73.2) to (181.9, 87.2), longest wire 109.6 to 86.1 um
   Clock tree: clkbuf_3_4_0_core_clk_regs from (202.4, 50.0) to (182.5, 50.0), longest wire 143.8 to 90.8 um

The far-leaf pass, counting the way round a macro, moved 12 leaf buffers (R13: 4), among them
clkbuf_leaf_3, 4, 22 and 23 off clkbuf_5_6__f's wire across bank 1. It kept 13 whose move would
have made their registers more than 10 ps later in the estimate, among them clkbuf_leaf_2 and 5
on clkbuf_5_6__f (11.3 and 14.7 ps) and clkbuf_leaf_250 and 251 on clkbuf_5_7__f (16.9 and
20.1 ps).
Then 21 gates split into 107 more, 12 gates and 29 registers on their nearest leaf, the trunk
thinned to one repeater, 3,184 hold buffers.

``make clock-tree`` on the tree database (placement estimate): 304.4 to 379.5 ps at the slow
corner in mode full, skew 75.1 ps, the same figures as R13's tree: the moves changed the
estimate of neither end.

3. Global route, detailed route and the clock wires
===================================================

- Global route: no overflow, 21.22% of the resources; 590 buffers on 339 nets and 112 resizes
  for slew, 1,207 hold buffers.
- Detailed route: clean after 8 iterations (25,250, 4,475, 3,658, 302, 102, 17, 4, 0 violations)
  in 44 min 51 s at 10 threads, 33.3 GB at its peak.

The global route's guides show where a clock wire goes round an SRAM's top rather than over it.
The guide length of a clock net against its pins' half perimeter, R13 and R14 (route.guide of
each run), for clkbuf_3_0_0's net and the nets that go furthest round in either run:

=============================  ==============  ==============  ===================================
Net                            R13 guide, um   R14 guide, um   Half perimeter R14, um
=============================  ==============  ==============  ===================================
clknet_3_0_0                   101.5           58.7            58.9 (R13 39.4)
clknet_5_6__leaf               159.6           140.8           85.7 (3 loads; R13 6)
clknet_5_7__leaf               103.2           170.4           92.8
clknet_5_0__leaf               108.9           128.8           79.3
clknet_5_13__leaf              120.8           121.4           61.7
=============================  ==============  ==============  ===================================

The move of clkbuf_3_0_0 took its wire off bank 1. But the router took clkbuf_5_7__f's wire to
clkbuf_leaf_250 and 251 (west of bank 6, across banks 5 and 2) round the banks' top, where in
R13 it had crossed them on M6, and clkbuf_5_6__f's wire to clkbuf_leaf_2 and 5 still went round
bank 1; the far-leaf pass had kept all four on their drivers. Which crossing
the router takes round is not known before it runs. ``make clock-tree`` on the routed database,
before the ECO stage:

.. code-block:: text

   INFO figures: slow full core_clk_hi 9015 sinks, arrival 292.9 to 391.9 ps, skew 98.9 ps
   FAIL insertion_core_clk_hi: slow full from clk_hi through the mux 391.9 ps at u_lanes.gen_lane[3].u_lane.l1_sum_pick_odd[5]_reg/CLK, limit 380 ps

The latest registers by leaf: clkbuf_leaf_250 391.9 ps, 251 387.5 ps, 5 376.1 ps, then 12
(370.4 ps). The ECO stage now moves such leaves (flow/eco_clock.tcl, section 4).

4. ECO stage
============

The first start (1984c0c) moved clkbuf_leaf_5 in the round's session after the extraction had
been read, and repair_design then stopped with EST-0104 (inconsistent parasitics state).
15cf8ff makes the moves before the placement estimate and the corners' extractions; its start
was stopped by hand after the clock step, which found no branch within 40 um for clkbuf_leaf_251.
bc9b8c6 (75 um) ran:

.. code-block:: text

   before: ECO TIMING full slow setup -41.0 tns -1609.2 hold 25.9 endpoints 97 slew 15
   before: ECO TIMING shift fast setup 657.7 tns 0.0 hold -2.1 endpoints 0 slew 18
   ECO clock: leaf clkbuf_leaf_251_core_clk_regs from clkbuf_5_7__f_core_clk_regs (54.7 ps of wire across a macro) to clkbuf_5_13__f_core_clk_regs, 61.6 um away
   ECO clock: leaf clkbuf_leaf_250_core_clk_regs from clkbuf_5_7__f_core_clk_regs (54.2 ps of wire across a macro) to clkbuf_5_13__f_core_clk_regs, 54.4 um away
   ECO clock: leaf clkbuf_leaf_5_core_clk_regs from clkbuf_5_6__f_core_clk_regs (47.1 ps of wire across a macro) to clkbuf_5_0__f_core_clk_regs, 9.9 um away
   ECO: 5 drivers sized up and 1 nets split for slew by the extraction
   ECO: 463 nets touched, wires of 278 cleared
   ECO route attempt 1 stopped on DRT-1231 at u_transposer.queue_data\[412\]_reg/D, u_sequencer.stage_offset\[166\]_reg/D; wires of 193 nets cleared
   ECO route attempt 2: 0 router violations left
   round_1: ECO TIMING full slow setup 0.3 tns 0.0 hold 25.7 endpoints 0 slew 0
   round_1: ECO TIMING reduced slow setup 249.6 tns 0.0 hold 25.7 endpoints 0 slew 0
   round_1: ECO TIMING shift slow setup 581.7 tns 0.0 hold 25.7 endpoints 0 slew 0
   round_1: ECO TIMING full fast setup 304.4 tns 0.0 hold 3.6 endpoints 0 slew 0
   ECO PASS: no miss after round 1

The round inserted 83 hold buffers and 3 buffers for slew, and moved 13 port buffers to their
pins. ``make clock-tree`` on the ECO's database: 292.7 to 370.8 ps at the slow corner in mode
full (skew 78.1 ps), 193.6 to 254.1 ps at the fast (60.5 ps); the latest register is the
gather's g1_right_select[67] on clkbuf_leaf_12, the earliest the ingress buffer registers.

5. Layout
=========

.. image:: routed_r14.png

The picture is flow/image.tcl on R14's 6_final.odb, scaled to 1,000 pixels wide.

6. Sign-off and the own checks
==============================

6.1 make signoff in the clone
-----------------------------

.. code-block:: text

   FAIL  rebuilt      1 of 6 items passed, 1 s
   FAIL  record       15 of 16 items passed, 0 s
   SIGNOFF FAIL geo_assembler (not signed off): 27 passed; failed: rebuilt, record; not applicable: lock, frozen, antenna, levels, faults

rebuilt failed because the clone's views/ were release 1.1's (R12's), as they must be before
R14's views are committed, and record on the wire length (764.0 mm against R12's recorded
748.7 mm, within 15 mm). Every other check passed:

- slack: setup +0.27 ps in mode full (g3_taps[454] to lane 7's l1_even[33]), +249.6 ps in
  reduced and +581.7 ps in shift at the slow corner; hold +3.6 ps at the fast corner in every
  mode (g3_taps[258] to g3_taps[259] on a scan chain), +25.7 ps at the slow corner; pulse width
  +385.3 ps (SS) at queue_data[471] in mode full, by the cells' Liberty widths (signoff/pending).
- clocks: clock slew at the typical corner 57.98 ps at most, at queue_data[471] (limit 60 ps);
  port skew 35.1 ps at the slow corner against 47.05 ps for core_clk_hi. Sign-off's figure
  clock_skew_ns reads 105.9 ps; it is a figure, not a bar of the configuration.
- electrical: no pin over its slew or capacitance limit at any corner (worst data slew
  315.8 ps at the slow corner, limit 320 ps); ir: 1.65% on VSS and 1.52% on VDD at 103.6 mW, at
  the geometry table; drc, lvs, routing, crossings, equiv, gatesim, mutants and the goals passed.

The own checks in the same ``make signoff``:

.. code-block:: text

   SIGNOFF CHECK PASS flow-check
   SIGNOFF CHECK PASS clock-tree
   SIGNOFF CHECK PASS gather-depth
   SIGNOFF CHECK PASS clock-mux
   SIGNOFF CHECK PASS clock-mux-layout
   SIGNOFF CHECK PASS pulse-width
   SIGNOFF CHECK PASS reset-x
   SIGNOFF CHECK PASS scan-shift
   SIGNOFF CHECK PASS views-check
   SIGNOFF CHECK FAIL power-modes

power-modes failed on a Verilator crash and passed after 5a01e54 in the clone (section 6.5).

6.2 make clock-tree
-------------------

.. code-block:: text

   INFO figures: slow full core_clk_hi 9015 sinks, arrival 292.7 to 370.8 ps, skew 78.1 ps
   INFO figures: slow full core_clk_hi macros 13, arrival 335.1 to 360.2 ps
   PASS insertion_core_clk_hi: slow full from clk_hi through the mux 370.8 ps at u_gather.g1_right_select[67]_reg/CLK, limit 380 ps
   PASS skew_core_clk_hi: slow full 78.1 ps between u_gather.g1_right_select[67]_reg/CLK (370.8) and u_ingress.buffer_data[67]_reg/CLK (292.7), limit 80 ps
   PASS insertion_core_clk_lo: slow reduced from clk_lo through the mux 370.2 ps at u_gather.g1_right_select[67]_reg/CLK, limit 380 ps
   PASS skew_core_clk_lo: slow reduced 78.1 ps between u_gather.g1_right_select[67]_reg/CLK (370.2) and u_ingress.buffer_data[67]_reg/CLK (292.1), limit 80 ps
   PASS insertion_core_clk_hi: fast full from clk_hi through the mux 254.1 ps at u_gather.g1_right_select[67]_reg/CLK, limit 380 ps
   PASS skew_core_clk_hi: fast full 60.5 ps between u_gather.g1_right_select[67]_reg/CLK (254.1) and u_ingress.buffer_data[67]_reg/CLK (193.6), limit 80 ps
   CLOCK-TREE PASS

pclk: 231.4 to 281.1 ps (49.7 ps) at the slow corner, 139.8 to 170.8 ps at the fast; its latest
registers are the request's fields behind their clock gate.

6.3 The core clock's pulse width
--------------------------------

``make pulse-width``, shortest phase at 9,168 sinks (9,002 registers, 153 clock gates, 13
macros) with the 5% derate:

=======  =======  ======  ==================================  ==================================
Corner   Mode     Duty    Shortest high                       Shortest low
=======  =======  ======  ==================================  ==================================
slow     full     45%     434.2 ps, beat_user[20]             490.3 ps, g3_fu[56]
slow     full     53%     509.5 ps, beat_user[18]             415.0 ps, g3_fu[56]
fast     full     45%     427.7 ps, bank 1's write_data[108]  498.4 ps, g3_taps[134]
fast     full     53%     503.0 ps, bank 1's write_data[108]  423.2 ps, g3_taps[134]
slow     reduced  45%     731.6 ps                            852.0 ps
slow     reduced  55%     891.6 ps                            692.0 ps
fast     reduced  45%     724.9 ps                            860.2 ps
fast     reduced  55%     884.9 ps                            700.2 ps
=======  =======  ======  ==================================  ==================================

At 53% the clk_hi low phase is 442.3 ps at the pin, so the clock path takes up to 27.3 ps of it
at the slow corner (R13: 36.7 ps). At 55% it would leave about 396 ps; the integration notes keep
45% to 53%.

6.4 The rate switch on the layout's clock path
----------------------------------------------

``make clock-mux-layout``: switch 5.80 clk_lo cycles (clk_hi to clk_lo) and 5.39 (clk_lo to
clk_hi) at the slow corner, 5.78 and 5.37 at the fast, mid-traffic and from idle; the shortest
core_clk pulse at the leaves 445.6 ps (slow, low phase) and 459.5 ps (fast, low phase), limit
400 ps; its cut mux fails on a 27.8 ps pulse, as it must.

6.5 Views, power and the rest
-----------------------------

``make views-check``: the 4,216 port paths of the timing models of modes full and reduced at both
corners lie within 6.53 ps of the flat routed block (pslverr's setup from pclk at the slow corner;
limit 10 ps), and the check's two bad models fail.

``make scan-shift``: 16 of 16 chains pass (9,189 of 9,216 flops on the chains; chain 15 564
long, the others 575). ``make reset-x`` and ``make gather-depth`` (3 cycles) pass.

``make power-modes`` first failed in the same ``make signoff``: Verilator 5.046 could not compile
the bench on the final netlist ("Internal Error: tb/geo_assembler_tb.sv:802:7:
../V3Localize.cpp:210: AstVarRef not under function", at the reset_read task of the APB mend's
bench; R13's run had failed the same way). With -fno-localize (9237444) it stopped with
"Verilator internal fault". 5a01e54 leaves that task out of the check's build
(GA_BENCH_NO_RESET_READ; neither workload calls it), and ``make power-modes`` then ran in the clone
and passed (typical corner, each workload's activity on the final netlist):

=============  ======  ==============  ==============
Class          Cells   Mode full       Mode reduced
=============  ======  ==============  ==============
clock tree     1,613   8.83 mW         5.27 mW
registers      9,217   11.03 mW        6.76 mW
logic          61,440  17.68 mW        11.49 mW
hold buffers   4,572   0.58 mW         0.38 mW
macros         13      65.42 mW        50.02 mW
total          76,855  103.55 mW       73.91 mW
=============  ======  ==============  ==============

7. Record and release runs
==========================

In the project's checkout, with build/ linked to R14's build folder and R14's LEF and Liberty
models copied into views/ by ``make views-commit`` (28255c9; the pin table did not change):

.. code-block:: text

   signoff run signoff/geo_assembler.toml --record -j 6 --out build/signoff/record
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  gatesim      24 of 24 items passed, 1335 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS geo_assembler: 29 passed; not applicable: frozen, antenna, levels, faults, record

It wrote runs/signoff.csv. The release bars then ran on the same build, with 5a01e54's bench:

.. code-block:: text

   signoff run signoff/geo_assembler.toml --release -j 6 --out build/signoff/release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS geo_assembler: 30 passed; not applicable: frozen, antenna, levels, faults

R14 is release 1.2. signoff/pending holds the one 'tool:' row for sign-off's pulse-width item,
with ``make pulse-width``'s figure.

8. What was not run
===================

No uninterrupted ``make signoff`` of bc9b8c6 from synthesis has run: R14 took R13's placed
database, whose inputs bc9b8c6 does not change. A clean build places the design again, which on
this machine has not repeated a layout exactly (run R8), and the router's choice of which clock
wires go round an SRAM's top differed between R13 and R14 on one placement. The skew's 1.9 ps,
the setup's 0.27 ps and the clock slew's 2.0 ps are therefore figures of this layout, not of the
flow.

The ECO stage's clock step has run on this layout and, as a dry run of its choice, on R13's
routed database (the four leaves behind clkbuf_5_6__f). No bad case shows it keeping a leaf whose
move would make its registers later: it moves by geometry and the extracted wire alone, and the
ECO's own timing of the round then judges the result.
