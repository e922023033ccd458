=================================================
Run R6: bank select copies and the ECO's router
=================================================

1. What ran
===========

R6 built the RTL of cab1817 with its flow in a clean clone, ``make signoff THREADS=10
FLOW_REPORTS=0 ECO_ALLOW_MISS=1``, through detailed route. Against run R5 it changes:

- sixteen kept copies of each bank select, one for each bit slice (design review, finding S3);
- the tree step of 5e68ddf, which puts one BUFx4f between each clock port and the rate mux's
  synchronizers;
- the ECO stage's padding of new cells.

The ECO stage then stopped, and its script was mended in the repository while the clone waited at
its routed database (5_2_route.odb). The clone took each new flow/eco.tcl and kept cab1817's grid
and pin scripts, so the table grid of e5065f8 is not in R6. Three layouts came out of the one
routed database:

============  ==========================================  ============================================
Layout        ECO stage                                   Result
============  ==========================================  ============================================
R6 (record)   none: ORFS ``finish`` on the filled route   whole sign-off run with ``--record``, own
                                                          checks
R6-E1         eco.tcl of 74f8323, one round               timing met, 3,347 router violations left
R6-E2         eco.tcl of 20ccb91, one round               past DRT-1231, the same 3,347 violations left
R6-E3         eco.tcl and eco_route.tcl of c28f2f4, one   routed clean: 0 violations; -6.1 ps at one
              round                                       endpoint in mode full at the slow corner
============  ==========================================  ============================================

The first ECO attempt, with cab1817's eco.tcl, padded 7,350 new and resized cells, and
legalization failed on 1,498 of them (DPL-0033). a5f66d9 pads only new cells (287 in R6). Its
incremental detailed route then stopped after 7 minutes on ``[ERROR DRT-1231] Pin
u_sequencer.record_u0\[11\]_reg/SE does not have access point``, as R5's had at
``g3_taps[446]_reg/SE``.

2. Figures
==========

The figures of the record layout are given in the table below against run R5.

================================================  ======================  ======================
Figure                                            R5                      R6
================================================  ======================  ======================
Cells at synthesis                                70,593                  70,248 (signoff 70,235)
Utilization after placement                       53.37%                  53%
Hold buffers from the tree step and global route  7,716 and 115           6,252 and 456
Core clock, tree only, slow (make clock-tree)     313.9 to 429.7 ps       322.0 to 424.0 ps
Core clock, routed, slow corner                   299.9 to 469.9 ps       305.3 to 405.8 ps
Core clock skew, routed, slow and fast corner     170.0 ps, 133.5 ps      100.5 ps, 91.6 ps
Global route overflow, resources used             0, 21.01%               0, 21.22%
Router violations by round                        25,710, 4,279, 3,608,   25,859, 4,353, 3,283,
                                                  122, 0                  216, 2, 2, 0
Setup WNS, slow corner, full / reduced / shift    -31.3 / +79.5 /         -44.4 / +133.9 /
                                                  +604.2 ps               +588.5 ps
Hold WNS, fast corner; slow corner, shift         -1.2 ps; +11.5 ps       -0.15 ps; -4.5 ps
Data slew over 320 ps at the slow corner          657 pins, worst 415 ps  693 pins, worst 417 ps
IR drop, worst rail                               2.02% at 102.8 mW       2.02% at 102.8 mW
Sign-off verdict                                  FAIL, 23 pass           FAIL, 23 pass
================================================  ======================  ======================

The tree step took 8 min 23 s, global route 11 min 12 s and detailed route 43 min 10 s (33.9 GB).

3. Clock tree
=============

``make clock-tree`` on the record layout:

.. code-block:: text

   INFO figures: slow full core_clk_hi 9015 sinks, arrival 305.3 to 405.8 ps, skew 100.5 ps
   INFO latest: slow full core_clk_hi u_gather.g1_left_select[81]_reg/CLK 405.8 ps, u_gather.g2_tap_select[215]_reg/CLK 405.7 ps, ...
   INFO earliest: slow full core_clk_hi slot_tag[36]_reg/CLK 305.3 ps, slot_tag[28]_reg/CLK 305.4 ps, ...
   INFO figures: fast full core_clk_hi 9015 sinks, arrival 195.0 to 286.6 ps, skew 91.6 ps

Mode reduced gives the same figures within 0.4 ps. The port buffer ahead of the mux's
synchronizers (5e68ddf) cleared sign-off's clocks check, and the clock slew at the typical corner
now passes. Lane 3's late row selects of R5 are gone; the latest registers are now the gather's
select and tap registers, and the earliest the slot tags, which the tree step already delays by
two BUFx2.

The path to the latest register of the tree database (4_cts.odb, placement parasitics, slow corner,
no derate) spends 64 ps from the port through the mux and the core select, 94 ps in the trunk
driver and three 60 um repeaters to the register tree's root, 45 ps in the root and the first
level, 65 ps in three more repeaters to the leaf, 39 ps in the leaf and the clock gate, and 70 ps
in the gate's own three levels. A tree-only trial on R6's placement with repeaters every 120 um in
place of 60 um stopped in the tree step's own check: one branch net had 273 ps of slew at a leaf's
input (limit 120 ps). The 60 um rule stays.

4. ECO
======

The ECO timer read the routed database before any repair as:

.. code-block:: text

   before: ECO TIMING full slow setup -44.4 tns -109.8 hold 20.2 endpoints 6
   before: ECO TIMING reduced slow setup 133.9 tns 0.0 hold 20.2 endpoints 0
   before: ECO TIMING shift slow setup 588.5 tns 0.0 hold -4.5 endpoints 0
   before: ECO TIMING full fast setup 286.4 tns 0.0 hold -0.1 endpoints 0
   before: ECO TIMING reduced fast setup 495.2 tns 0.0 hold -0.1 endpoints 0
   before: ECO TIMING shift fast setup 659.9 tns 0.0 hold -0.1 endpoints 0

These equal sign-off's figures of the record layout (-44.4 ps setup, -4.5 ps hold in shift at the
slow corner, -0.15 ps hold at the fast corner). The repair then inserted 104 buffers on 89 nets
with slew over the limit, resized 18 cells and inserted 183 hold buffers, and legalization placed
the 287 new cells, padded by a site, with the other 78,281 cells locked.

R6-E1 cleared every signal wire after DRT-1231 and routed the design again in the same session. The
route ended with 3,347 violations (1,588 shorts, 885 end-of-line keep-outs, 457 spacing and others,
spread over the core) that 60 iterations did not change. Timed after its extraction it met every
mode at both corners:

.. code-block:: text

   round_1: ECO TIMING full slow setup 0.9 tns 0.0 hold 20.6 endpoints 0
   round_1: ECO TIMING reduced slow setup 135.3 tns 0.0 hold 20.6 endpoints 0
   round_1: ECO TIMING shift slow setup 586.6 tns 0.0 hold 12.0 endpoints 0
   round_1: ECO TIMING full fast setup 287.0 tns 0.0 hold 6.7 endpoints 0
   round_1: ECO TIMING reduced fast setup 497.1 tns 0.0 hold 6.7 endpoints 0
   round_1: ECO TIMING shift fast setup 659.0 tns 0.0 hold 6.7 endpoints 0

Sign-off's timing checks on R6-E1's final layout (a run stopped after slack and electrical) agreed:
no setup or hold miss in any mode at any corner, and 60 pins over the slew limit at the slow
corner (worst 374.5 ps at ``u_gather.g2_tap_select[316]_reg/D``). A detailed route of R6-E1's
layout in a fresh session stopped on the same DRT-1231 at ``u_sequencer.record_u0[11]_reg/SE``.
That flop and its neighbours stand exactly where they stood in the routed database, so the
repair's cells do not block the pin; the pin's own M2 shape spans the cell, and wires of other
nets over it are the likely block.

R6-E2 ran the stage of 20ccb91, which on DRT-1231 clears the wires of every net whose guide
crosses the named cell on M1 to M4 and routes again:

.. code-block:: text

   ECO: detailed route attempt 1 stopped on DRT-1231 at u_sequencer.record_u0\[11\]_reg; wires of 89 nets over them cleared

The second attempt passed the pin, but its route also ended with 3,347 violations, of the same
kinds and counts as R6-E1's, unchanged over 60 iterations. Of them, 1,093 lie within 2 um of the
287 new and 18 resized cells, and the rest elsewhere in the core, so neither the reroute nor the
repair's cells explain them. The routed database itself had none at the end of its own detailed
route. A probe then ran detailed_route for one round on the unchanged routed database
(5_2_route.odb) in a fresh session, with no repair and no wire cleared: it stopped on the same
``[ERROR DRT-1231] Pin u_sequencer.record_u0\[11\]_reg/SE does not have access point``. The stop
therefore comes from routing again on this routed database at all, not from the ECO's changes; the
3,347 violations were not examined further. E2's timing after the
round: -6.1 ps at one endpoint in mode full at the slow corner (the 89 rerouted nets), every other
mode and corner met, and the stage reported its miss (ECO_ALLOW_MISS=1). E2's sign-off run was
stopped before it ended; its own clock-mux-layout check failed as it must on SPEF older than the
database, because E2's views were not written.

R6-E3: a fresh session for each route attempt
----------------------------------------------

The first attempt of R6-E3 (``make eco-route`` of c28f2f4, 5 threads) showed that iteration 0
already counts 1,407, then 2,342, then 3,347 violations as its workers reach the regions that
hold them, in the session that then stops on DRT-1231. R6-E1 and R6-E2 had called the router a
second time in that same session, and the router keeps its own copy of the design between two
calls: the wires cleared in the database after the first call did not reach the second, which
is why clearing every wire (E1) and clearing 89 nets (E2) ended with the same 3,347 violations.
The ECO stage now writes its repaired, globally routed database (5_4_eco_placed.odb) and routes
it in detail in sessions of their own (flow/eco_route.tcl): a session that stops on DRT-1231
clears the wires of the named pin's net and of the nets whose guides cross its cell, writes the
database and leaves a marker, and the stage starts the next session.

On R6's routed database, with the same repair as E1 and E2 (287 new cells, 18 resized, 608 nets
touched):

.. code-block:: text

   ECO route attempt 1 stopped on DRT-1231 at u_sequencer.record_u0\[11\]_reg/SE; wires of 89 nets cleared
   ECO route attempt 2: 697 nets without wires
   [INFO DRT-0199]   Number of violations = 4915.
   [INFO DRT-0199]   Number of violations = 553.
   [INFO DRT-0199]   Number of violations = 415.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   ECO route attempt 2: 0 router violations left

Attempt 1 took 17 minutes to reach the stop and attempt 2 40 minutes, at 5 threads. Extracted
in a session of its own and timed by the stage's timer in every mode at both corners:

.. code-block:: text

   e3: ECO TIMING full slow setup -6.1 tns -6.1 hold 20.7 endpoints 1
   e3: ECO TIMING reduced slow setup 133.6 tns 0.0 hold 20.7 endpoints 0
   e3: ECO TIMING shift slow setup 588.5 tns 0.0 hold 11.6 endpoints 0
   e3: ECO TIMING full fast setup 286.0 tns 0.0 hold 8.2 endpoints 0
   e3: ECO TIMING reduced fast setup 495.1 tns 0.0 hold 8.2 endpoints 0
   e3: ECO TIMING shift fast setup 659.8 tns 0.0 hold 8.2 endpoints 0

Hold is met in every mode at both corners (the shift miss of -4.5 ps is gone), and setup in all
but one endpoint, -6.1 ps in mode full at the slow corner, as in R6-E2: the 89 rerouted nets'
new wires. The stage's second round (ECO_ROUNDS=2, not run here: this trial ran one round) is the
step meant for such a remainder. R6-E3 was not finished to GDS and sign-off did not run on it, so
its slew, IR and clock figures are not measured; it ran after R6's record, and the recorded
layout stays the routed database without the ECO.

5. Setup and hold
=================

The worst setup path of the record layout, mode full, slow corner (the ECO timer's report, equal
to sign-off's):

.. code-block:: text

   400.2  400.2   clock network delay (propagated)
   124.0  524.2 v g3_taps[142]_reg/QN (SDFHx1_ASAP7_75t_L)
   173.8  787.4 ^ _090669_/Y (INVx1_ASAP7_75t_R)
   117.0 1087.4 v _100444_/Y (XNOR2x2_ASAP7_75t_R)
    2.5 1282.0 ^ u_lanes.gen_lane[2].u_lane.l1_even[42]_reg/D (SDFHx1_ASAP7_75t_L)
   315.6 1256.6   clock network delay (propagated)
   -44.4   slack (VIOLATED)

The bank select no longer leads (R5's worst path, finding S3). The path is lane stage 1 behind the
tap registers, and the capture clock arrives 85 ps before the launch clock; an INVx1 at the end of
a long net takes 174 ps. The fast-corner hold miss (g1_left_select[44] to g2_tap_select[140],
-0.15 ps) has 93 ps between its launch and capture clocks. The hold miss in mode shift at the slow
corner (-4.5 ps) runs from irq_flags[3] (core tree) to the first stage of the APB side's flag
synchronizer (APB tree), both on scan_clk. The ECO's repair met all three on R6-E1's layout.

6. IR drop
==========

.. code-block:: text

   fail drop/VDD: 2.0203 % (at most 2), 14.1 mV at u_core_regs.u_geometry_table.u_macro (9.475, 120.192)
   fail drop/VSS: 2.0227 % (at most 2), 14.2 mV at u_core_regs.u_geometry_table.u_macro (9.475, 119.808)

R6 has the core straps alone over the geometry table, as R5 had, and the same drop. The table's own
grid (runs/ir_table.rst) came after R6 started.

7. Sign-off
===========

``signoff run signoff/geo_assembler.toml -j 8 --record`` on the record layout (20 min), beside the
own checks:

.. code-block:: text

   SIGNOFF FAIL geo_assembler (not signed off): 23 passed; failed: slack, clocks; open: ir, electrical

LVS, DRC, routing, crossings, equivalence, gate-level simulation, power (102.8 mW), mutants and the
goals pass. clocks passes on every item and asks for the removal of the pending rows on clock slew
and on the clock ports' synchronizers. slack fails on the hold miss in mode shift at the slow
corner, which no pending row covered; signoff/pending now lists it. The own checks flow-check,
gather-depth (3 cycles), clock-mux, clock-mux-layout, reset-x and scan-shift (16 of 16) pass;
clock-tree fails (section 3).

8. Figures on R6-E1's layout
============================

The power of each rate mode (``make power-modes``) and the model check (``make views-check``) ran on
R6-E1's final layout, whose timing is met and whose route is not clean. Power at the typical
corner, mW:

=============  =========  ========  ========
Class          Cells      full      reduced
=============  =========  ========  ========
clock tree     1,443      7.94      4.75
registers      9,216      11.05     6.78
logic          61,036     17.70     11.50
hold buffers   6,891      0.70      0.46
macros         13         65.42     50.02
total          78,599     102.81    73.51
=============  =========  ========  ========

Sign-off's power figure on the same layout was 102.85 mW. The views check found the 4,216 port
paths of modes full and reduced at both corners within -5.08 and +6.11 ps of the flat block. The
layout clock path simulation (``make clock-mux-layout``) ran on the routed database before the ECO
with its extracted SPEF: switches of 5.80 and 5.39 clk_lo cycles and shortest pulses of 439.3 ps
(slow) and 453.5 ps (fast); a mux with cut enables fails on a 22.3 ps pulse.
