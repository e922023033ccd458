=====================================================================
Runs R8 and R9: release 1.0's commit rebuilt, the tree step's gates
=====================================================================

1. What ran
===========

============  ==========================================  ==========================================
Run           What ran                                    Result
============  ==========================================  ==========================================
R8            ``make signoff THREADS=10 FLOW_REPORTS=0``  stopped in the ECO stage: pins over the
              in a clean clone of 4892e50                 slew limit at the fast corner after its
                                                          two rounds (section 2)
R8-E2         the ECO stage's repair of e875150 in a      slew, setup and hold met in every mode at
              session of its own on R8's first round,     both corners (section 3)
              then its route, extraction and timer
R9            ``make signoff THREADS=10 FLOW_REPORTS=0``  stopped in the tree step's own clock-net
              in a clean clone of e875150 (the tree       check (section 4)
              step of runs/tree_trials.rst and the
              ECO fix)
R9            the same clone with c3dd22a pulled, ``make  section 5
              signoff THREADS=10 FLOW_REPORTS=0`` again,
              which went on from the tree step since no
              input of the earlier steps had changed
============  ==========================================  ==========================================

2. Run R8: release 1.0's commit from a clean checkout
=====================================================

R8 ran ``make signoff THREADS=10 FLOW_REPORTS=0`` in a clean clone of 4892e50 (the commit that
stated release 1.0 on R7's layout), from 20:01 to 21:37 UTC. It stopped in the ECO stage, so
it has no sign-off verdict:

.. code-block:: text

   before: ECO TIMING full slow setup -6.7 tns -10.1 hold 28.8 endpoints 2 slew 25
   before: ECO TIMING full fast setup 294.8 tns 0.0 hold 1.9 endpoints 0 slew 34
   round_1: ECO TIMING full slow setup 0.2 tns 0.0 hold 28.5 endpoints 0 slew 0
   round_1: ECO TIMING full fast setup 294.8 tns 0.0 hold 10.0 endpoints 0 slew 15
   round_2: ECO TIMING full slow setup 3.0 tns 0.0 hold 28.8 endpoints 0 slew 5
   round_2: ECO TIMING full fast setup 294.3 tns 0.0 hold 10.0 endpoints 0 slew 24
   ECO FAIL: a mode still misses after round 2

Modes reduced and shift gave the same slew counts; mode reduced read +159.9 ps of setup and mode
shift +588.2 ps at the slow corner. Two findings follow from it.

- R8 did not repeat R7's layout. Synthesis gave the same database (1_synth.odb), and global
  placement the same log, but the resizer's repair in placement inserted 219 buffers in 145 nets
  where R7's had 221, at the same thread count; from there the runs differ (tree step 6,617 hold
  buffers against R7's 7,386, global route 451 against 132, detailed route clean after 6
  iterations in 28 min 43 s). A figure of one run is therefore that run's alone, and release 1.0's
  figures must come from the run of its own commit.
- The ECO stage's slew pass did not see the fast corner's violators. Before the second round the
  stage's own session counted 15 pins over the limit (the tap-select inputs of one net: a BUFx24
  driving 61 AOI22 inputs along 45 um, 92 fF, 335 ps at the furthest at the fast corner, limit
  320 ps); after repair_design, which estimates every net again from placement, its slew pass read
  none, and the round ended with 24. e875150 reads the extraction's violators of both corners
  before the repair, mends them after it on the nets that they are on then, and splits the far
  half of a net whose driver has no larger size. A session of that stage on R8's first round split
  that net (section 3).

3. R8-E2: the mended slew pass on R8's layout
=============================================

The ECO stage's repair session of e875150 ran on R8's first-round database
(5_4_eco_round_1.odb with its extraction), at 4 threads, followed by the stage's route, extraction
and timer (``make eco-route``, flow/eco_extract.tcl, ``make eco-time``):

.. code-block:: text

   ECO before: 15 slew and 0 capacitance violations
   ECO slew pass 1: 15 pins over their limit by the extraction before the repair
   ECO slew: driver wire19831 (BUFx24_ASAP7_75t_R) has no larger size, the far half of net net19814 takes a BUFx12f_ASAP7_75t_R
   ECO: 0 drivers sized up and 1 nets split for slew by the extraction
   ECO route attempt 1: 16 nets without wires
   ECO route attempt 1: 0 router violations left
   verify: ECO TIMING full slow setup 16.8 tns 0.0 hold 28.8 endpoints 0 slew 0
   verify: ECO TIMING reduced slow setup 159.9 tns 0.0 hold 28.8 endpoints 0 slew 0
   verify: ECO TIMING shift slow setup 588.2 tns 0.0 hold 11.2 endpoints 0 slew 0
   verify: ECO TIMING full fast setup 294.3 tns 0.0 hold 10.0 endpoints 0 slew 0
   verify: ECO TIMING reduced fast setup 516.7 tns 0.0 hold 10.0 endpoints 0 slew 0
   verify: ECO TIMING shift fast setup 659.2 tns 0.0 hold 10.0 endpoints 0 slew 0

The net that the repair had rebuilt by its own estimate, and that the old slew pass no longer saw,
was split, and the round met the stage's criteria at both corners. R8-E2 was not finished, nor
signed off; it shows the mended pass on the layout that failed.

4. Run R9's first tree step
===========================

R9's tree step stopped on the step's own clock-net check (FLW-0961), as it must on a net over a
limit:

.. code-block:: text

   Clock tree: macro clock buffer macro_clock_1012221 kept behind max_length12258, a limit would be broken (29.1 fF, worst load slew 139.0 ps)
   Clock tree: driver max_length12258 of net12241 from BUFx12f_ASAP7_75t_SL to BUFx16f_ASAP7_75t_SL for its loads' slew
   CLOCK NET FAIL tree: macro_clock_net_1212206, slew 64.3 ps at u_transposer.u_tp_bank_3.u_macro/clk over 60.0 ps

The size-up of max_length12258 loaded the net above it, which also feeds the clock buffer of
transposer bank 3, after that net had been judged. c3dd22a repeats the size-up while a pass sizes
a driver; on the same placement the step then sized bank 3's buffer up twice (BUFx16f, BUFx24)
and passed its check with 242 changed clock nets.

R9's placement is not R7's (section 2), and the tree step of runs/tree_trials.rst did less on it
than on R7's. Read by ``scripts/tree_arrivals.tcl`` on R9's tree database (placement estimate):

==============================  ==============================  ==============================
Class                           R9, slow corner                 R9, fast corner
==============================  ==============================  ==============================
Registers behind no gate        335.2 to 392.3 ps               218.6 to 262.8 ps
Registers behind a clock gate   317.0 to 391.9 ps               203.6 to 258.8 ps
Macros                          352.0 to 405.2 ps               230.3 to 273.7 ps
All sinks                       317.0 to 405.2 ps (88.2 ps)     203.6 to 273.7 ps (70.1 ps)
==============================  ==============================  ==============================

against 319.6 to 379.6 ps (60.0 ps) for trial T13 on R7's placement, and 299.7 to 418.5 ps
(118.8 ps) for R7's own tree. The latest sink is again transposer bank 1, whose clock buffer
stayed behind a wire repeater (405.2 ps), and the registers behind no gate reach 392.3 ps.

5. Run R9
=========

The first ``make signoff`` ran from 22:05 to 22:25 UTC and stopped in the tree step (section 4);
the second, with c3dd22a pulled into the clone, started at 22:45 UTC and went on from the tree
step on R9's placed database.

5.1 Tree, global and detailed route
-----------------------------------

- Tree step: 20 gates split into 104 more, 150 stacked buffers removed, 10 gates moved to their
  nearest leaf, one repeater at a branching buffer removed, one of the two transposer banks'
  clock buffers moved ahead of its wire repeater (the other kept: 139.0 ps at a buffer's input
  against 120 ps), 242 changed clock nets within their limits; 6,685 hold buffers (R7 7,386,
  R8 6,617).
- Global route: no overflow, 20.76% of the resources; 362 buffers on 204 nets and 62 resizes
  for slew at the step's 20% margin, 183 hold buffers.
- Detailed route: clean after 8 iterations (26,347, 4,750, 3,608, 151, 17, 2, 2, 0 violations)
  in 35 min 54 s at 10 threads, 33.6 GB at its peak.

5.2 The routed tree
-------------------

``scripts/tree_arrivals.tcl`` on the routed database before the ECO (5_2_route.odb with the ECO
stage's extraction of it):

==============================  ==============================  ==============================
Class                           Slow corner                     Fast corner
==============================  ==============================  ==============================
Registers behind no gate        317.0 to 374.8 ps               207.5 to 258.2 ps
Registers behind a clock gate   305.5 to 375.6 ps               197.4 to 249.8 ps
Macros                          338.3 to 385.1 ps               225.2 to 261.5 ps
All sinks                       305.5 to 385.1 ps (79.7 ps)     197.4 to 261.5 ps (64.1 ps)
==============================  ==============================  ==============================

Against R7's routed tree (288.6 to 403.1 ps, 114.5 ps at the slow corner; 81.9 ps at the fast),
the latest sink is 18 ps earlier and the spread 35 ps smaller at the slow corner. Every register
arrives within 380 ps (375.6 ps, u_ingress.head_data[82]); the one sink over it is transposer
bank 1's macro clock pin, 385.1 ps, whose buffer stays behind a wire repeater (net12241, 351.1 ps
at the buffer's input, 18.4 um from the macro). The second latest macro, bank 4, reads 375.0 ps.

5.3 ECO stage, first round
--------------------------

The stage's timer on the routed database, before any repair:

.. code-block:: text

   before: ECO TIMING full slow setup -10.6 tns -10.6 hold 23.4 endpoints 1 slew 63
   before: ECO TIMING reduced slow setup 143.1 tns 0.0 hold 23.4 endpoints 0 slew 63
   before: ECO TIMING shift slow setup 588.8 tns 0.0 hold 9.6 endpoints 0 slew 63
   before: ECO TIMING full fast setup 285.4 tns 0.0 hold 6.4 endpoints 0 slew 45

The first round's repair, with the mended slew pass, and its route:

.. code-block:: text

   ECO slew pass 1: 63 pins over their limit by the extraction before the repair
   ECO slew pass 2: 0 pins over their limit by the extraction
   ECO: 13 drivers sized up and 0 nets split for slew by the extraction
   ECO: 15 port buffers moved to their pins (over 40 um)
   ECO route attempt 1 stopped on DRT-1231 at _110760_/B, u_transposer.queue_data\[252\]_reg/SE; wires of 196 nets cleared
   ECO route attempt 2 stopped on DRT-1231 at u_transposer.queue_data\[869\]_reg/SE; wires of 82 nets cleared
   ECO route attempt 3: 0 router violations left
   round_1: ECO TIMING full slow setup -2.4 tns -2.4 hold 23.4 endpoints 1 slew 0
   round_1: ECO TIMING reduced slow setup 143.0 tns 0.0 hold 23.4 endpoints 0 slew 0
   round_1: ECO TIMING shift slow setup 588.8 tns 0.0 hold 13.6 endpoints 0 slew 0
   round_1: ECO TIMING full fast setup 286.5 tns 0.0 hold 10.0 endpoints 0 slew 0
   round_1: ECO TIMING reduced fast setup 511.1 tns 0.0 hold 10.0 endpoints 0 slew 0
   round_1: ECO TIMING shift fast setup 659.6 tns 0.0 hold 10.0 endpoints 0 slew 0

The repair inserted 53 hold buffers. Slew is met at both corners. The one endpoint still short
in mode full at the slow corner, timeout[12]_reg from request_address[0]_reg, is a crossing from
pclk to core_clk_hi under a maximum delay (the timer's path group "path delay"), not a core
register path; the same endpoint was the only one before the repair (-10.6 ps).

5.4 ECO stage, second round
---------------------------

The second round routed 13 nets in one attempt and met every criterion:

.. code-block:: text

   round_2: ECO TIMING full slow setup 15.9 tns 0.0 hold 23.5 endpoints 0 slew 0
   round_2: ECO TIMING reduced slow setup 143.1 tns 0.0 hold 23.5 endpoints 0 slew 0
   round_2: ECO TIMING shift slow setup 588.8 tns 0.0 hold 13.8 endpoints 0 slew 0
   round_2: ECO TIMING full fast setup 286.5 tns 0.0 hold 9.8 endpoints 0 slew 0
   round_2: ECO TIMING reduced fast setup 511.1 tns 0.0 hold 9.8 endpoints 0 slew 0
   round_2: ECO TIMING shift fast setup 659.6 tns 0.0 hold 9.8 endpoints 0 slew 0
   ECO PASS: no miss after round 2

5.5 The clock tree, make clock-tree
-----------------------------------

``make clock-tree CHECKS_BUILD=build/clockcheck_own`` on R9's final database (6_final.odb),
beside the clone's own ``make signoff``:

.. code-block:: text

   INFO figures: slow full core_clk_hi 9015 sinks, arrival 305.6 to 385.1 ps, skew 79.6 ps
   INFO figures: slow full core_clk_hi registers 9002, arrival 305.6 to 375.7 ps
   FAIL insertion_core_clk_hi: slow full from clk_hi through the mux 385.1 ps at u_transposer.u_tp_bank_1.u_macro/clk, limit 380 ps
   PASS skew_core_clk_hi: slow full 79.6 ps between u_transposer.u_tp_bank_1.u_macro/clk (385.1) and u_banks.u_bank_0.write_data[37]_reg/CLK (305.6), limit 80 ps
   FAIL insertion_core_clk_lo: slow reduced from clk_lo through the mux 384.4 ps at u_transposer.u_tp_bank_1.u_macro/clk, limit 380 ps
   PASS skew_core_clk_lo: slow reduced 79.6 ps between u_transposer.u_tp_bank_1.u_macro/clk (384.4) and u_banks.u_bank_0.write_data[37]_reg/CLK (304.9), limit 80 ps
   INFO figures: fast full core_clk_hi 9015 sinks, arrival 197.5 to 261.5 ps, skew 64.0 ps
   PASS insertion_core_clk_hi: fast full from clk_hi through the mux 261.5 ps at u_transposer.u_tp_bank_1.u_macro/clk, limit 380 ps
   PASS skew_core_clk_hi: fast full 64.0 ps between u_transposer.u_tp_bank_1.u_macro/clk (261.5) and u_banks.u_bank_0.write_data[37]_reg/CLK (197.5), limit 80 ps
   CLOCK-TREE fast reduced PASS
   CLOCK-TREE FAIL

The skew is met at both corners in both rate modes, for the first time in any run (R7: 114.5 and
81.9 ps). The insertion is met at the fast corner and missed at the slow corner by 5.1 ps, at one
sink: transposer bank 1's macro clock pin. Every register arrives within 375.7 ps.

5.6 Sign-off
------------

The clone's ``make signoff`` then ran the whole sign-off on R9's layout and views:

.. code-block:: text

   FAIL  rebuilt      1 of 6 items passed
   FAIL  clocks       18 of 21 items passed
   FAIL  record       15 of 16 items passed
   SIGNOFF FAIL geo_assembler (not signed off): 26 passed; failed: clocks, rebuilt, record; not applicable: lock, frozen, antenna, levels, faults

- slack passed every item in every mode at all three corners: setup +15.9 ps in mode full,
  +143.1 ps in reduced, +588.8 ps in shift at the slow corner; hold +9.8 ps at the fast corner.
  electrical, ir (1.65% on VSS, 1.51% on VDD at 103.3 mW), drc, lvs, routing, crossings, equiv,
  gatesim and the rest passed.
- clocks failed on the clock slew at the typical corner: 103.89 ps at
  u_lanes.gen_lane[3].u_lane.l1_carry_pick_odd[4]_reg/CLK, 2 of 9,216 clock pins over 60 ps, in
  every mode. The tree step's own check judges the nets that it changes by the placement estimate
  at the slow corner and passed them; this pair of pins is a miss of R9's tree, not yet traced to
  its net. R7's tree passed this check (55.1 ps).
- rebuilt and record failed because views/ and runs/signoff.csv hold release 1.0's (R7's) views
  and record, as they must while R9 is not the release.

6. Not run
==========

R9's own checks other than ``make clock-tree`` had not ended when this record was written. R9 has
no layout picture, and it is not part of release 1.0. Besides the clock slew of section 5.6, what
the tree still needs is transposer bank 1's clock: its buffer stays behind a wire repeater, since
moving it ahead read 139.0 ps at a buffer's input (limit 120 ps), and that pin is 5.1 ps over 380
ps.
