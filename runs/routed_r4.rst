==============================================
Run R4, make signoff from a clean checkout
==============================================

1. Run
======

R4 is the first run of ``make signoff THREADS=12 FLOW_REPORTS=0`` in a fresh clone of commit cf2f59c,
with an empty build folder. It made every stage from synthesis to GDS, the ECO stage included, then
the hand-off views, the whole sign-off run and the project's own checks, in 2 h 36 min. Every
stage ran at 12 threads. Against run R3 it changes three things: the transposer's stacked pairs
stand 2.16 um apart, the ECO stage keeps the routed wires, and the rate mux's clock gates take their
port's net after the tree.

The table compares R3 and R4. R3 had no ECO stage.

================================================  ======================  ======================
Figure                                            R3                      R4
================================================  ======================  ======================
Utilization after placement                       53.0%                   53.26%
Core clock, routed, slow corner (make clock-tree) 367.9 to 443.1 ps       326.8 to 534.5 ps
Core clock skew, routed, slow and fast corner     75.2 ps, 56.2 ps        207.7 ps, 207.8 ps
Hold buffers in the final netlist                 7,043                  12,660
Global route overflow, resources used             0, 20.96%               0, 21.89%
Router violations after rounds 0 to 5             25,379, 4,698, 3,531,   26,393, 4,778, 4,142,
                                                  88, 14, 10              248, 9, 0
Router violations at the end                      2 (M4, transposer seam) 0
Setup WNS, slow corner, full and reduced          -71 ps, -91 ps          -119 ps, -139 ps
Hold WNS, fast corner                             +3.5 ps                 -4.9 ps (1 endpoint)
IR drop, VDD                                      2.12% at 102.8 mW       2.13% at 105.8 mW
================================================  ======================  ======================

2. Routing and ECO
==================

The gap between the transposer's pairs cleared R3's two M4 spacing markers, and the router ended
clean after round 5. signoff's routing check then asked for the pending row to be removed.

The ECO stage loaded 85,074 routed nets, so it kept the route this time. Before its repair the
session read:

.. code-block:: text

   ECO before:
   worst slack max -95.0
   worst slack min -25.8
   ECO before: 600 slew and 0 capacitance violations

repair_design inserted 120 buffers in 99 nets, repair_timing resized 202 instances and inserted 142
hold buffers, and the session then read +10.4 ps of setup and +10.0 ps of hold with the new wires
estimated from placement. It cleared the wires of 1,002 of the 1,523 nets that it touched, and the
router ended at 0 violations after 23 minutes. Run R3's database gave the same stage -70.8 ps
before and +10.9 ps after, with 2 violations left at the transposer seam.

The whole sign-off run still found setup at -119 ps (full) and -139 ps (reduced) at the slow
corner, so the ECO's estimate was 130 to 150 ps too kind on these paths. The worst path is launched
from ``clkbuf_leaf_9_core_clk_regs``, which arrives 203 ps after its driver
``clkbuf_3_0_0_core_clk_regs``. That driver has 36 loads and 131 fF:

.. code-block:: text

    36  131.0769    0.1120    0.0427    0.2951 ^ clkbuf_3_0_0_core_clk_regs/Y (BUFx12f_ASAP7_75t_SL)
    24   17.7685    0.0415    0.2034    0.4985 ^ clkbuf_leaf_9_core_clk_regs/Y (BUFx12f_ASAP7_75t_SL)
                    0.0418    0.0017    0.5002 ^ u_gather.g2_tap_select[22]_reg/CLK (SDFHx2_ASAP7_75t_L)

3. Clock tree
=============

3.1 Cause
---------

The last pass of ``flow/cts_post.tcl`` moved 65 leaf buffers up their paths on arrivals taken
before the pass, and many landed on the same few nets. The tree step's log gives:

.. code-block:: text

   Clock tree: core registers at 479.5 to 617.6 ps, 65 leaves moved up towards 529.5 ps, 2 idle buffers removed
   Clock tree: core registers at 479.5 to 731.4 ps after the moves

The overloaded nets set the routed skew (207.7 ps), the insertion (534.5 ps at g3_taps), the slew
failures at the inputs of ``clkbuf_leaf_239`` and ``clkbuf_leaf_240`` (508 ps), the setup misses
above and the 12,660 hold buffers. R3's placement had needed no moves in the last pass.

3.2 Fix
-------

The flow after cf2f59c changes ``flow/cts_post.tcl`` in three ways:

- A net that takes a moved branch takes no other in the same pass, and there are six passes.
- The leaf buffers whose registers are the earliest take a delay buffer, as the clock gates did.
  On R4 the egress registers ``m_axis_tuser`` were the earliest, which also failed signoff's port
  skew at 53.7 ps.
- Every pin below the buffers of clk_hi and clk_lo takes the port's net. In cf2f59c only the mux's
  two clock gates did, because the synchronizers' clocks pass an inverter, so R4 still has the
  chains of up to 19 delay buffers beside the geometry table.

These changes ran as tree-only trials on R4's placement, not through routing. ``make clock-tree``
on each trial's ``4_0_tree.odb`` (slow corner, mode full, placement parasitics) gives:

=================================================  =====================  ===========
Tree                                               Arrival                Skew
=================================================  =====================  ===========
R4 as built (cf2f59c)                              355.2 to 475.9 ps      120.7 ps
One move a net and pass, six passes                355.2 to 470.0 ps      114.8 ps
and early leaves delayed                           354.6 to 466.5 ps      112.0 ps
and the rate mux's sinks on the ports (this flow)  357.3 to 469.2 ps      112.0 ps
=================================================  =====================  ===========

The placement estimate did not show R4's overload, so the routed figures of these trees are not
known. Every trial still misses 380 ps and 80 ps. The flow's own log of the last trial keeps its
latest register at 599.2 ps through the first two passes, so a branch that cannot move sets the
skew. That trial also removed 74 buffers of the synchronizers' chains.

3.3 Trials that were not kept
-----------------------------

Two other changes ran on R3's placement, tree only.

- The register tree's root took the net above its delay chain (65 ps on R3). The registers then
  arrived 50 ps earlier, but the clock gates' own tree did not follow: 329.7 to 420.1 ps, skew
  90.5 ps, against R3's 398.0 to 469.6 ps.
- In addition each clock gate took the register tree's net whose arrival best matched the
  registers' mean. The ingress buffer's gate, with 289 registers, found no such net within 40 um:
  334.3 to 552.9 ps, skew 218.6 ps.

4. Sign-off
===========

The whole sign-off run (``make signoff``) ended:

.. code-block:: text

   SIGNOFF FAIL geo_assembler (not signed off): 22 passed; failed: routing, slack, clocks, record; open: ir, electrical

routing failed only on the pending row that no longer fails, and record on the figures recorded
from R3. A second run, ``signoff run signoff/geo_assembler.toml -j 7 --record`` on the same
database with the routing row removed, wrote runs/signoff.csv and ended:

.. code-block:: text

   SIGNOFF OPEN geo_assembler (not signed off): 23 passed; open: ir, slack, clocks, electrical

LVS, DRC, crossings, gate-level simulation, equivalence and power pass. Every open item stands in
signoff/pending:

.. code-block:: text

   fail hold/full/FF: -0.004854 ns (at least 0), g3_taps[226]_reg/QN to u_lanes.gen_lane[3].u_lane.l1_odd[28]_reg/D; 1 of 19225 endpoints miss
   fail setup/full/SS: -0.11886 ns (at least 0), u_gather.g2_tap_select[22]_reg/QN to g3_taps[50]_reg/D; 115 of 19360 endpoints miss
   fail setup/reduced/SS: -0.13886 ns (at least 0), u_gather.g2_tap_select[22]_reg/QN to g3_taps[50]_reg/D; 304 of 19360 endpoints miss
   fail port_skew/full/SS/core_clk_hi: 0.053675 ns (at most 0.04705), m_axis_tuser[15]_reg/CLK at 0.3178, mean 0.3715; 149 of 1038 port registers over
   fail slew/full/TT: 91.866 ps (at most 60), u_lanes.gen_lane[3].u_lane.l1_sum_top_odd_reg/CLK; 3 of 8960 pins over
   fail slew/full/SS: 145 pins over; worst clkbuf_leaf_239_core_clk_regs/A 0.508 ns (at most 0.32)
   fail drop/VDD: 2.1277 % (at most 2), 14.9 mV at u_core_regs.u_geometry_table.u_macro (9.475, 120.192)

The own checks that ``make signoff`` runs after it:

.. code-block:: text

   SIGNOFF CHECK PASS flow-check
   SIGNOFF CHECK FAIL clock-tree
   SIGNOFF CHECK PASS gather-depth
   SIGNOFF CHECK PASS clock-mux
   SIGNOFF CHECK PASS reset-x
   SIGNOFF CHECK PASS scan-shift

``make views`` wrote, from the final database, the GDS, the LEF, a Liberty view of each corner
(one session each), the netlist with and without supplies, the SPEF of each corner, the SDC of
each mode and the pin file. The layout picture is routed_r4.png.

5. Not run
==========

The clock tree of the flow after cf2f59c has not been routed. The ECO stage's estimate of the new
wires was not compared net by net with the extracted route, so the 130 to 150 ps between its
figure and sign-off's is not yet explained beyond the clock nets above. The IR drop was not
analysed further; the delay chains beside the geometry table that the flow now removes may lower
it.
