================================================================================
Run R10, release 1.0: a clean checkout with the flow's clock wire settings
================================================================================

1. What ran
===========

============  ==========================================  ==========================================
Run           What ran                                    Result
============  ==========================================  ==========================================
R10           ``make signoff THREADS=10 FLOW_REPORTS=0``  stopped in the tree step on the step's own
              in a clean clone of 3420431 (tree trials    clock-net check (section 2)
              T14 to T18)
R10           the same clone with a3d65b8 pulled (tree    sections 3 to 6
              trials T19 to T21), ``make signoff
              THREADS=10 FLOW_REPORTS=0`` again, which
              went on from the tree step since no input
              of the earlier steps had changed
============  ==========================================  ==========================================

The first ``make signoff`` ran from 02:29 to 02:47 UTC, the second from 03:22 to 06:09 UTC.

2. The first tree step
======================

Synthesis gave 70,235 cells as before, and the placement's repair inserted 219 buffers in 145
nets, as in R8 and R9. The tree step stopped on its own check:

.. code-block:: text

   CLOCK NET FAIL tree: clknet_5_8_0_core_clk_regs, capacitance 64.6 fF over 60.0 fF
   CLOCK NETS tree: 323 changed clock nets checked, 1 over a limit

With the clock wires now estimated as M5, the tree builder had hung 18 leaves on one fifth-level
net (about 59 fF), and the clock buffers of bank 0 and of the geometry table took it over the
limit. a3d65b8 lets a macro take a net only with room under the limit, and stands a macro's
buffer within 20 um of its clock pin (runs/tree_trials.rst, section 5).

3. Tree, global and detailed route
==================================

- Tree step (a3d65b8): 20 gates split into 104 more, 152 stacked buffers removed, 11 gates moved
  to their nearest leaf, 55 registers moved to their nearest leaf, the clock buffers of the
  geometry table and of transposer banks 1 and 3 placed 20 um from their pins, 324 changed clock
  nets within their limits; 3,531 hold buffers (R9 6,685, R7 7,386).
- Global route: no overflow, 20.58% of the resources; 401 buffers on 221 nets and 64 resizes for
  slew, 1,314 hold buffers.
- Detailed route: clean after 8 iterations (25,364, 4,527, 3,605, 156, 10, 9, 9, 0 violations)
  in 31 min 11 s at 10 threads, 33.4 GB at its peak.

``scripts/tree_arrivals.tcl`` on the routed database before the ECO (5_2_route.odb with the ECO
stage's extraction of it):

==============================  ==============================  ==============================
Class                           Slow corner                     Fast corner
==============================  ==============================  ==============================
Registers behind no gate        317.3 to 383.3 ps               212.4 to 270.7 ps
Registers behind a clock gate   308.1 to 363.7 ps               199.6 to 245.2 ps
Macros                          330.2 to 374.0 ps               219.9 to 261.0 ps
All sinks                       308.1 to 383.3 ps (75.2 ps)     199.6 to 270.7 ps (71.0 ps)
==============================  ==============================  ==============================

The tree's placement estimate (tree trial T21) had read 318.3 to 380.3 ps. The gated registers,
R9's latest, came 17 ps under their estimate as before; the registers behind no gate came 28 ps
over it. The 17 sinks over 370 ps (380.6 to 383.3 ps) are all lane 3's stage-1 and stage-2
registers. The two whose clock paths were read in full, l1_carry_pick_odd[4] and l2_sum[7], hang
on one leaf (clkbuf_leaf_250_core_clk_regs at (143, 54)), whose input net runs 58 um from the
fifth-level buffer clkbuf_5_7_0_core_clk_regs at (91, 60) with no repeater: 68.6 ps from that
buffer's input to the leaf's input, routed. With clock wires estimated as M5 the tree builder and the wire repair
(60 um) left that wire whole, and the routed wire is slower than the estimate. Every other sink
arrives within 370 ps (next: 369.6 ps).

4. ECO stage
============

.. code-block:: text

   before: ECO TIMING full slow setup 5.0 tns 0.0 hold 26.6 endpoints 0 slew 2
   before: ECO TIMING reduced slow setup 192.3 tns 0.0 hold 26.6 endpoints 0 slew 2
   before: ECO TIMING shift slow setup 589.9 tns 0.0 hold 21.4 endpoints 0 slew 2
   before: ECO TIMING full fast setup 302.9 tns 0.0 hold 1.5 endpoints 0 slew 0
   before: ECO TIMING reduced fast setup 539.4 tns 0.0 hold 1.5 endpoints 0 slew 0
   before: ECO TIMING shift fast setup 660.3 tns 0.0 hold -0.6 endpoints 0 slew 0
   ECO: 2 drivers sized up and 0 nets split for slew by the extraction
   ECO: 17 port buffers moved to their pins (over 40 um)
   ECO route attempt 1 stopped on DRT-1231 at u_gather.g1_weight\[12\]_reg/SI; wires of 86 nets cleared
   ECO route attempt 2 stopped on DRT-1231 at u_transposer.queue_data\[401\]_reg/SE; wires of 99 nets cleared
   ECO route attempt 3: 0 router violations left
   round_1: ECO TIMING full slow setup -20.8 tns -20.8 hold 27.0 endpoints 1 slew 0
   round_1: ECO TIMING full fast setup 302.8 tns 0.0 hold 9.2 endpoints 0 slew 0
   ECO route attempt 1 stopped on DRT-1231 at u_sequencer.record_weight\[92\]_reg/SE; wires of 105 nets cleared
   round_2: ECO TIMING full slow setup 15.9 tns 0.0 hold 27.0 endpoints 0 slew 0
   round_2: ECO TIMING reduced slow setup 192.3 tns 0.0 hold 27.0 endpoints 0 slew 0
   round_2: ECO TIMING shift slow setup 589.9 tns 0.0 hold 27.0 endpoints 0 slew 0
   round_2: ECO TIMING full fast setup 302.9 tns 0.0 hold 9.3 endpoints 0 slew 0
   round_2: ECO TIMING reduced fast setup 539.3 tns 0.0 hold 9.3 endpoints 0 slew 0
   round_2: ECO TIMING shift fast setup 660.3 tns 0.0 hold 9.3 endpoints 0 slew 0
   ECO PASS: no miss after round 2

Round 1 inserted 127 hold buffers and round 2 eight; round 1's route left one lane 3 path
(l1_odd[43] to l2_sum[26]) at -20.8 ps, which round 2 repaired. The layout holds 4,980 hold
buffers in all (R7 7,570).

5. Sign-off and the own checks
==============================

5.1 make signoff in the clone
-----------------------------

.. code-block:: text

   FAIL  rebuilt      1 of 6 items passed
   FAIL  record       15 of 16 items passed
   SIGNOFF FAIL geo_assembler (not signed off): 27 passed; failed: rebuilt, record; not applicable: lock, frozen, antenna, levels, faults

rebuilt and record failed because the clone's views/ and runs/signoff.csv were release 1.0's
earlier ones (R7's), as they must be before the new views are committed. Every other check passed:

- slack: setup +15.9 ps in mode full, +192.3 ps in reduced and +590 ps in shift at the slow
  corner; hold +9.3 ps at the fast corner, +27.0 ps at the slow corner; pulse width +384.4 ps
  (SS), +422.1 ps (FF) in mode full and +431.7 ps (SS), +450.2 ps (FF) in mode reduced.
- clocks: clock slew at the typical corner 27.84 ps at most (limit 60 ps; R9 103.89 ps); port
  skew 22.1 ps at the slow corner against 47.05 ps for core_clk_hi.
- electrical: no pin over its slew or capacitance limit at any corner; ir: 1.65% on VSS and
  1.51% on VDD at 103.4 mW, at the geometry table; drc (258 rules), lvs, routing, crossings,
  equiv, gatesim, mutants (30 of 30, 20 of 20) and the goals passed.

The own checks in the same ``make signoff``:

.. code-block:: text

   SIGNOFF CHECK PASS flow-check
   SIGNOFF CHECK FAIL clock-tree
   SIGNOFF CHECK PASS gather-depth
   SIGNOFF CHECK PASS clock-mux
   SIGNOFF CHECK PASS clock-mux-layout
   SIGNOFF CHECK PASS reset-x
   SIGNOFF CHECK PASS scan-shift
   SIGNOFF CHECK PASS views-check
   SIGNOFF CHECK PASS power-modes

The clone's ``make signoff`` therefore ended with exit status 2, on its rebuilt and record checks
and on ``make clock-tree``, at 06:09 UTC.

5.2 make clock-tree
-------------------

.. code-block:: text

   INFO figures: slow full core_clk_hi 9015 sinks, arrival 309.2 to 384.2 ps, skew 75.0 ps
   INFO figures: slow full core_clk_hi macros 13, arrival 331.0 to 374.8 ps
   FAIL insertion_core_clk_hi: slow full from clk_hi through the mux 384.2 ps at u_lanes.gen_lane[3].u_lane.l1_carry_pick_odd[4]_reg/CLK, limit 380 ps
   PASS skew_core_clk_hi: slow full 75.0 ps between u_lanes.gen_lane[3].u_lane.l1_carry_pick_odd[4]_reg/CLK (384.2) and u_banks.u_bank_0.write_data[37]_reg/CLK (309.2), limit 80 ps
   FAIL insertion_core_clk_lo: slow reduced from clk_lo through the mux 384.5 ps at u_lanes.gen_lane[3].u_lane.l1_carry_pick_odd[4]_reg/CLK, limit 380 ps
   PASS skew_core_clk_lo: slow reduced 75.0 ps between u_lanes.gen_lane[3].u_lane.l1_carry_pick_odd[4]_reg/CLK (384.5) and u_banks.u_bank_0.write_data[37]_reg/CLK (309.5), limit 80 ps
   INFO figures: fast full core_clk_hi 9015 sinks, arrival 200.6 to 271.6 ps, skew 71.0 ps
   PASS insertion_core_clk_hi: fast full from clk_hi through the mux 271.6 ps at u_lanes.gen_lane[3].u_lane.l1_carry_pick_odd[4]_reg/CLK, limit 380 ps
   PASS skew_core_clk_hi: fast full 71.0 ps between u_lanes.gen_lane[3].u_lane.l1_carry_pick_odd[4]_reg/CLK (271.6) and u_banks.u_bank_0.write_data[37]_reg/CLK (200.6), limit 80 ps
   CLOCK-TREE fast reduced PASS
   CLOCK-TREE FAIL

The skew is met at both corners in both rate modes on a signed-off layout for the first time, and
the insertion at the fast corner. The insertion at the slow corner is missed by 4.2 ps (clk_hi)
and 4.5 ps (clk_lo) at lane 3's registers behind the 58 um wire of section 3. pclk: 253.9 to
257.9 ps (4.0 ps) at the slow corner.

5.3 The rate switch on the layout's clock path
----------------------------------------------

``make clock-mux-layout``: switch 5.79 clk_lo cycles (clk_hi to clk_lo) and 5.38 (clk_lo to
clk_hi) at the slow corner and 5.79 and 5.38 at the fast, mid-traffic and from idle; the shortest
core_clk pulse at the leaves 439.9 ps (slow, low phase) and 453.5 ps (fast, low phase), limit
400 ps; its bad mux fails on a 30.0 ps pulse, as it must.

5.4 Views, record and release
-----------------------------

``make views-check``: the 4,216 port paths of the timing models of modes full and reduced at both
corners lie within 6.15 ps of the flat routed block (limit 10 ps), and the check's two bad models
fail. ``make scan-shift``: 16 of 16 chains pass (15 of 575 flops, chain 15 563, 9,188 in all).
``make reset-x`` and ``make gather-depth`` (3 cycles) pass.

R10's LEF, Liberty models and pin table were then copied into views/ by ``make views-commit`` in
the project's checkout, whose build folder holds R10's build (the pin table did not change), and
the whole sign-off ran there:

.. code-block:: text

   signoff run signoff/geo_assembler.toml --record -j 6
   PASS  rebuilt      6 of 6 items passed
   SIGNOFF PASS geo_assembler: 29 passed; not applicable: frozen, antenna, levels, faults, record

It wrote runs/signoff.csv. The release bars then ran on the same build:

.. code-block:: text

   signoff run signoff/geo_assembler.toml --release -j 8
   SIGNOFF PASS geo_assembler: 30 passed; not applicable: frozen, antenna, levels, faults

R10 is release 1.0.

``make power-modes`` (typical corner, each workload's activity on the final netlist):

=============  ==============  ==============
Class          Mode full       Mode reduced
=============  ==============  ==============
clock tree     8.90 mW         5.31 mW
registers      10.99 mW        6.74 mW
logic          17.56 mW        11.41 mW
hold buffers   0.55 mW         0.35 mW
macros         65.40 mW        50.01 mW
total          103.39 mW       73.82 mW
=============  ==============  ==============

The hold buffers fell from 0.71 mW in run R7 (7,570) to 0.55 mW (4,980); the clock tree rose from
7.77 to 8.90 mW.

6. Not run, and what the tree still needs
=========================================

The insertion at the slow corner is the one target that R10 misses. The 58 um wire of section 3
is a tree wire that the M5 estimate lets stand without a repeater; a wire repair limit for the
tree's upper nets shorter than 60 um, or an estimate of the tree's wires nearer the routed layers,
is the next step, judged by a tree trial and the routed tree of a full run. Neither has run.
