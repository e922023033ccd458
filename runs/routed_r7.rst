=========================================================
Run R7: the table grid, global route margins and the ECO
=========================================================

1. What ran
===========

R7 built the RTL of cab1817 (R6's) with the flow of 43718c7 in a clean clone, from synthesis
through detailed route, at 10 threads. Against run R6 it changes:

- the geometry table's own M5 and M6 straps (e5065f8, runs/ir_table.rst);
- the ECO stage's detailed route in a session of its own for each attempt (c28f2f4);
- global route's repair with 30 ps of setup margin and 20% of slew margin (27d784e), since R6's
  routed timing was 55 ps and up to 30% of slew worse than global route's estimate;
- the tree step's driver sizing and its rule for macro clock buffers (6810773, b413f1e,
  43718c7).

Its first two tree steps stopped on the step's own clock-net check, as they must (runs/index.rst).
The ECO stage then ran twice on the one routed database (5_2_route.odb):

============  =======================================  =================================================
Layout        ECO stage                                Result
============  =======================================  =================================================
R7-E1         eco.tcl of 80ea900, one round            setup and hold met in every mode at both
                                                       corners; one pin 1.2 ps over the slew limit;
                                                       timing models 13.3 ps off on one port
R7            eco.tcl of 51e0f95 and the slew count    setup, hold and slew met in every mode at both
              of aba052c, one round                    corners; SIGNOFF PASS
============  =======================================  =================================================

R7-E1 went through finishing, the views, the whole sign-off run and every own check. The
recorded layout, R7, is the second: its views were written with ``make views`` and committed
with ``make views-commit``, and its whole sign-off run with ``--record`` wrote runs/signoff.csv.
In the clone the stage of 51e0f95 ran under ``make flow-final`` on the routed database, which
make did not rebuild, since no input of synthesis to detailed route had changed.

2. Figures
==========

The figures of the recorded layout are given in the table below against run R6.

================================================  ======================  ======================
Figure                                            R6                      R7
================================================  ======================  ======================
Cells at synthesis (signoff)                      70,235                  70,235
Utilization after placement                       53%                     53.31%
Hold buffers: tree step, global route, ECO        6,252, 456, none        7,386, 132, 52
Cells in the final netlist, by power class        --                      79,282
Core clock, routed, slow corner                   305.3 to 405.8 ps       288.6 to 403.1 ps
Core clock skew, routed, slow and fast corner     100.5 ps, 91.6 ps       114.5 ps, 81.9 ps
Global route overflow, resources used             0, 21.22%               0, 20.74%
Router violations by iteration                    25,859, 4,353, 3,283,   26,227, 4,401, 3,294,
                                                  216, 2, 2, 0            183, 4, 4, 0
Setup WNS, slow corner, full / reduced / shift    -44.4 / +133.9 /        +9.8 / +59.3 /
                                                  +588.5 ps               +589.9 ps
Hold WNS, fast corner; slow corner, shift         -0.15 ps; -4.5 ps       +9.1 ps; +17.8 ps
Data slew, slow corner                            693 pins over 320 ps    none over, worst 318.2 ps
IR drop, worst rail                               2.02% at 102.8 mW       1.65% at 102.4 mW
Sign-off verdict                                  FAIL, 23 pass           PASS, 28 pass
================================================  ======================  ======================

R6's slack and slew are those of its layout without an ECO. R7's clock tree stage (4_1_cts)
took 7 min 58 s, global route 7 min 20 s and detailed route 34 min 40 s (33 GB at its peak), at
10 threads. Its ECO stage took about 64 minutes, 57 of them in the three route sessions.

3. Clock tree
=============

``make clock-tree`` on the recorded layout:

.. code-block:: text

   INFO figures: slow full core_clk_hi 9015 sinks, arrival 288.6 to 403.1 ps, skew 114.5 ps
   FAIL insertion_core_clk_hi: slow full from clk_hi through the mux 403.1 ps at u_ingress.head_data[161]_reg/CLK, limit 380 ps
   FAIL skew_core_clk_hi: slow full 114.5 ps between u_ingress.head_data[161]_reg/CLK (403.1) and slot_tag[9]_reg/CLK (288.6), limit 80 ps
   INFO figures: fast full core_clk_hi 9015 sinks, arrival 186.0 to 267.9 ps, skew 81.9 ps
   FAIL skew_core_clk_hi: fast full 81.9 ps between u_transposer.u_tp_bank_1.u_macro/clk (267.9) and slot_tag[9]_reg/CLK (186.0), limit 80 ps
   INFO figures: slow full pclk 204 sinks, arrival 337.1 to 342.0 ps, skew 4.9 ps

Mode reduced gives the same figures within 0.3 ps, and R7-E1 gave them within 0.2 ps. The
insertion is 2.7 ps under R6's (405.8 ps), but the earliest registers, the slot tags behind their
two BUFx2, now arrive 16.7 ps earlier, so
the skew grew from 100.5 to 114.5 ps. The latest registers moved from the gather's select
registers to the ingress head registers. The tree has now missed 380 ps and 80 ps in four runs
with different trees (R4 534.5 / 207.7 ps, R5 469.9 / 170.0, R6 405.8 / 100.5, R7 403.1 /
114.5): the best insertion is R7's, the best skew R6's, and signoff/pending lists both. What limits them is given in runs/routed_r6.rst,
section 3: about 160 ps from the port through the mux, the core select and the trunk to the
register tree's root, before a tree of six levels and the clock gates' own levels. Sign-off's
clock checks pass: clock slew 55.1 ps at the typical corner (limit 60 ps) and the port registers
within 38.3 ps of their mean (window 47.1 ps in mode full).

4. ECO
======

4.1 Before the repair
---------------------

The stage's timer on the routed database, before any repair (the slew count came with aba052c and
was read again with it on the same database):

.. code-block:: text

   before: ECO TIMING full slow setup 0.0 tns 0.0 hold 26.8 endpoints 0 slew 31
   before: ECO TIMING reduced slow setup 59.4 tns 0.0 hold 26.8 endpoints 0 slew 31
   before: ECO TIMING shift slow setup 589.8 tns 0.0 hold -0.1 endpoints 0 slew 31
   before: ECO TIMING full fast setup 279.9 tns 0.0 hold 6.6 endpoints 0 slew 21
   before: ECO TIMING reduced fast setup 502.1 tns 0.0 hold 6.6 endpoints 0 slew 21
   before: ECO TIMING shift fast setup 660.2 tns 0.0 hold 4.0 endpoints 0 slew 21

Global route's margins did what they were for: the routed design met setup in every mode (R6:
-44.4 ps in mode full) and had 31 pins over the slew limit at the slow corner (R6: 693). Only a
hold miss of -0.1 ps in mode shift at the slow corner remained.

4.2 R7-E1
---------

The repair inserted 9 buffers on 9 nets for slew, swapped the Vt of 3 cells for setup and
inserted 52 hold buffers; legalization placed the 61 new cells with the other 79,205 locked, and
135 nets were routed again. The route took three sessions:

.. code-block:: text

   ECO route attempt 1: 135 nets without wires
   ECO route attempt 1 stopped on DRT-1231 at u_lanes.gen_lane\[7\].u_lane.l1_odd\[22\]_reg/SE; wires of 99 nets cleared
   ECO route attempt 2: 234 nets without wires
   [INFO DRT-0199]   Number of violations = 1153.
   [INFO DRT-0199]   Number of violations = 284.
   ECO route attempt 2 stopped on DRT-1231 at u_sequencer.record_weight\[104\]_reg/D; wires of 105 nets cleared
   ECO route attempt 3: 339 nets without wires
   [INFO DRT-0199]   Number of violations = 1540.
   [INFO DRT-0199]   Number of violations = 287.
   [INFO DRT-0199]   Number of violations = 273.
   [INFO DRT-0199]   Number of violations = 0.
   ECO route attempt 3: 0 router violations left

The attempts took 7, 21 and 24 minutes (10 threads, 33.4 GB at most). The second stopped on
DRT-1231 after its second iteration, not in pin access, so a stop can come at any point of an
attempt; the stage's handling served unchanged. The round's timing, with the slew count read
again by aba052c's timer on the same extraction:

.. code-block:: text

   round_1: ECO TIMING full slow setup 4.7 tns 0.0 hold 28.8 endpoints 0 slew 1
   round_1: ECO TIMING reduced slow setup 59.3 tns 0.0 hold 28.8 endpoints 0 slew 1
   round_1: ECO TIMING shift slow setup 589.7 tns 0.0 hold 20.6 endpoints 0 slew 1
   round_1: ECO TIMING full fast setup 279.9 tns 0.0 hold 9.3 endpoints 0 slew 0
   round_1: ECO TIMING reduced fast setup 502.0 tns 0.0 hold 9.3 endpoints 0 slew 0
   round_1: ECO TIMING shift fast setup 660.1 tns 0.0 hold 9.3 endpoints 0 slew 0

The stage of 80ea900 counted no slew and ended after this round. Sign-off on R7-E1 (``signoff run
signoff/geo_assembler.toml -j 8 --record``, 17 min, beside the own checks):

.. code-block:: text

   SIGNOFF FAIL geo_assembler (not signed off): 24 passed; failed: ir, slack, rebuilt; open: electrical

- slack passed every item in every mode at all three corners, and failed only on asking for its
  three pending rows (setup at SS, hold at FF, hold in shift at SS) to go: setup +4.7 ps in mode
  full, +59.3 ps in reduced and +589.7 ps in shift at the slow corner, hold +9.3 ps at the fast
  corner.
- ir passed both rails, 1.65% (VSS) and 1.51% (VDD) at the geometry table's node, and failed only
  on asking for its pending row to go. The table's own grid took the drop from R6's 2.02%.
- electrical stayed open on one pin at the slow corner, ``u_gather.g2_tap_select[315]_reg/D`` at
  321.2 ps (limit 320 ps), in every mode.
- rebuilt failed because views/ still held R6-E1's views.

Of the own checks, flow-check, gather-depth (3 cycles), clock-mux, clock-mux-layout, reset-x,
scan-shift (16 of 16) and power-modes passed; clock-tree failed (section 3), and views-check
failed:

.. code-block:: text

   4216 port paths compared, limit 10 ps
   FAIL slow_full: hold s_axis_tdata[0] to @clk_hi differs by 13.20 ps
   FAIL slow_full: setup s_axis_tdata[0] to @clk_hi differs by -12.64 ps
   FAIL slow_reduced: hold s_axis_tdata[0] to @clk_lo differs by 13.33 ps
   FAIL slow_reduced: setup s_axis_tdata[0] to @clk_lo differs by -12.73 ps

4.3 Causes and the second ECO
-----------------------------

The slew pin's driver is ``place9476``, a BUFx2 in LVT that drives 46.5 fF (45.5 fF of wire) to
two tap select registers 102 um apart, 303.3 ps at its output and 321.2 ps at the far register.
It was one of the 31 pins before the repair. A second round, run by hand on R7-E1 with the
stage's own script, showed repair_design finding it ("Found 1 slew violations", one net
repaired) and changing nothing, with no buffer and no resize: the resizer judges the net by its
own estimate, which puts it under the limit. More rounds would not have mended it, and the
second round was stopped.

The port whose model missed, s_axis_tdata[0], has its pin at (4, 156) um, the die's top left
corner, and its only cell, the input buffer ``input119``, at (85, 146) um, 90 um away, with
19.3 fF of wire on the port net (47.7 ps of wire delay at the slow corner). The model takes the
port's load as one lumped capacitance, and the flat block sees the wire's resistance between the
pin and the load; the difference grows with that wire. Seven input ports had their buffer 77 to
91 um from the pin; the next worst model difference, 9.75 ps, was s_axis_tdata[14], 83 um.
R6-E1's models were within 6.1 ps; the distance of its port buffers was not measured.

dbe56d6 and 51e0f95 therefore add two steps to the ECO's repair, and aba052c makes a slew miss call another
round:

- every driver of a pin that the extracted wires still put over its slew limit is sized up
  within its family and Vt, for up to three passes;
- a port buffer more than 40 um from its pin moves to the pin, and legalization and the route
  rebuild its nets (18 ports on R7's layout: 15 of the stream's first 24 data bits,
  s_axis_tlast, m_axis_tdata[0] and s_axis_tready);
- legalization locks a cell only if both its master and its place are unchanged;
- the stage's timer counts the pins over their slew limit in each mode and corner, and a round
  repeats while any count is above zero. On R7-E1's round 1 the count was 1 at the slow corner,
  so that layout fails the stage's criterion as it should.

4.4 The recorded layout
-----------------------

The stage of 51e0f95 on the same routed database, from its log:

.. code-block:: text

   ECO before: 32 slew and 0 capacitance violations
   ECO slew pass 1: 1 pins over their limit by the extraction
   ECO slew: driver place9476 from BUFx2_ASAP7_75t_L to BUFx3_ASAP7_75t_L
   ECO slew pass 2: 0 pins over their limit by the extraction
   ECO port buffer: input119 of s_axis_tdata[0] moved to its pin, 90.3 um away
   ...
   ECO: 18 port buffers moved to their pins (over 40 um)
   ECO: 61 new cells padded by one site on each side
   ECO: 79191 cells locked during legalization
   ECO: 163 nets touched, wires of 102 cleared
   ECO route attempt 1 stopped on DRT-1231 at u_lanes.gen_lane\[7\].u_lane.l1_odd\[22\]_reg/SE; wires of 99 nets cleared
   ECO route attempt 2 stopped on DRT-1231 at u_sequencer.record_weight\[104\]_reg/D; wires of 105 nets cleared
   ECO route attempt 3: 367 nets without wires
   [INFO DRT-0199]   Number of violations = 1662.
   [INFO DRT-0199]   Number of violations = 280.
   [INFO DRT-0199]   Number of violations = 288.
   [INFO DRT-0199]   Number of violations = 0.
   ECO route attempt 3: 0 router violations left
   round_1: ECO TIMING full slow setup 9.8 tns 0.0 hold 28.8 endpoints 0 slew 0
   round_1: ECO TIMING reduced slow setup 59.3 tns 0.0 hold 28.8 endpoints 0 slew 0
   round_1: ECO TIMING shift slow setup 589.9 tns 0.0 hold 17.8 endpoints 0 slew 0
   round_1: ECO TIMING full fast setup 280.0 tns 0.0 hold 9.1 endpoints 0 slew 0
   round_1: ECO TIMING reduced fast setup 502.0 tns 0.0 hold 9.1 endpoints 0 slew 0
   round_1: ECO TIMING shift fast setup 660.2 tns 0.0 hold 9.1 endpoints 0 slew 0
   ECO PASS: no miss after round 1

The repair itself was the same as R7-E1's (9 slew buffers, 3 Vt swaps, 52 hold buffers). The route
stopped on DRT-1231 at the same two pins as in R7-E1 and needed the same three sessions. The
stage's timer and sign-off agree on every figure above to 0.1 ps.

5. Setup and hold
=================

The worst path of each mode at each corner in the sign-off run, slack in ps:

=======  ======  =====  ================================================================
Mode     Corner  Slack  Worst path
=======  ======  =====  ================================================================
full     SS      +9.8   setup, g3_taps[449] to lane 7's l1_even[32]
full     TT      +15.5  hold, transposer queue_data[949] to queue_data[94] (scan input)
full     FF      +9.1   hold, transposer queue_data[469] to queue_data[46] (scan input)
reduced  SS      +28.8  hold, g0_valid to g0_weight[0] (scan input); setup +59.3, the
                        APB request address into the core's timeout counter (max delay)
reduced  TT      +15.5  hold, as in mode full
reduced  FF      +9.1   hold, as in mode full
shift    SS      +17.8  hold, s_axis_tdata[14] to the ingress buffer_data[526]
shift    TT      +15.5  hold, as in mode full
shift    FF      +9.1   hold, as in mode full
=======  ======  =====  ================================================================

Setup in mode full at the slow corner is the gather to lane stage 1 path of R6, now met by 9.8 ps:
global route's 30 ps margin left the routed design with 0.0 ps, and the ECO's Vt swaps gained
the rest. In mode reduced at the slow corner the worst setup path is a crossing's max delay
(941 ps from pclk's request address to the core's timeout counter), a path that carries 15
hold buffers. Hold in mode shift at the slow corner moved to
a port path, s_axis_tdata[14], whose buffer moved to its pin in the ECO. The pulse-width
checks pass with +384.9 ps (SS) and +403.5 ps (FF) in mode full, +431.7 ps (SS) and
+450.2 ps (FF) in mode reduced.

6. IR drop
==========

.. code-block:: text

   pass drop/VSS: 1.6473 % (at most 2), 11.5 mV at u_core_regs.u_geometry_table.u_macro (9.475, 119.808)
   pass drop/VDD: 1.511 % (at most 2), 10.6 mV at u_core_regs.u_geometry_table.u_macro (9.475, 120.192)

The geometry table's own M5 and M6 straps (runs/ir_table.rst) took its node from 2.02% to 1.65%
(VSS) and 1.51% (VDD). The trial on R6's tree database had lowered the node's drop in the grid
model from 5.6 to 4.1 and 4.5 mV. The table's macro node stays the worst of the block.

7. Sign-off and own checks
==========================

``signoff run signoff/geo_assembler.toml -j 8 --record`` on the recorded layout (14 min), beside
the own checks:

.. code-block:: text

   SIGNOFF PASS geo_assembler: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The clone lay outside the project's folder, so it had no locked limits to compare (lock: not
applicable); the release run in the project's checkout, on the same build, compared them (README).
Sign-off's figures: setup +9.8 ps and hold +9.1 ps at worst, power 102.4 mW, 0 data pins over the
slew limit (worst 318.2 ps), clock slew 55.1 ps at the typical corner (limit 60 ps), port
registers within 38.4 ps of their mean at the slow corner (window 47.1 ps in mode full).

The own checks flow-check (utilization 53.31%), gather-depth (3 cycles), clock-mux,
clock-mux-layout, reset-x, scan-shift (16 of 16), views-check and power-modes pass. clock-tree
fails on insertion and skew (section 3), the two rows of signoff/pending.

8. Views, power and the rate switch
===================================

``make views-check``: the 4,216 port paths of modes full and reduced differ from the flat block
by -5.35 to +6.40 ps at the slow corner and -2.65 to +3.25 ps at the fast corner (limit 10 ps);
the largest is pslverr's setup from pclk. Both bad models fail as they must.

``make power-modes`` at the typical corner, from each workload's activity, mW:

=============  ======  ========  ========
Class          Cells   full      reduced
=============  ======  ========  ========
clock tree     1,418   7.77      4.65
registers      9,216   11.00     6.75
logic          61,065  17.50     11.37
hold buffers   7,570   0.71      0.46
macros         13      65.40     50.00
total          79,282  102.37    73.23
=============  ======  ========  ========

Of the macros' 65.40 mW in mode full, 26.30 mW is the specification's fixed figure for the IR
analysis and 37.16 mW the internal power that the macros' Liberty views give for the workload's
accesses. Sign-off's power figure is 102.4 mW.

``make clock-mux-layout`` on the recorded layout's clock path with its SPEF: switches of 5.789
(clk_hi to clk_lo) and 5.371 clk_lo cycles (clk_lo to clk_hi) mid-traffic and 5.800 and 5.384
from idle at the slow corner, 5.779 / 5.365 and 5.780 / 5.364 at the fast corner; the shortest
pulse at a core register is 443.3 ps (slow, low phase) and 461.4 ps (fast). The mux with cut
enables fails on pulses under the limit.
