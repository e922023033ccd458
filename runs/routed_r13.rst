================================================================================
Run R13: the APB crossing mend laid out, stopped at sign-off by one clock gate
================================================================================

1. What ran
===========

R13 ran ``make signoff THREADS=10 FLOW_REPORTS=0`` in a clean clone of d1fef9a (the core's
response words and the request's fields out of reset, the staged record cleared two pclk edges
after the request falls), from synthesis, from 01:04 UTC. Its ECO stage stopped at 02:30 inside
repair_timing (section 3). The clone then pulled the commits up to 00562d4 (the ECO removes no
buffer, the pulse-width check, the bench's reset sweep and the documents) and ran ``make signoff``
again from 02:44, which went on from the ECO stage since no input of the earlier steps had
changed. It ended at about 05:05 with exit status 2 on sign-off (section 5).

2. Synthesis to detailed route
==============================

- Synthesis: 70,171 cells by sign-off (release 1.1: 70,235). The request's write flag, address
  and data now load on one enable without a reset, so synthesis gave the APB side a clock gate
  of its own.
- Tree step: 21 gates split into 107 more, 12 gates and 29 registers moved to their nearest leaf,
  4 leaf buffers moved to their nearest branch, the trunk thinned to one repeater, 3,197 hold
  buffers.
- Global route: no overflow, 21.18% of the resources; 550 buffers on 315 nets and 118 resizes for
  slew, 1,234 hold buffers.
- Detailed route: clean after 6 iterations (25,604, 4,719, 3,750, 243, 19, 0 violations) in
  39 min 11 s at 10 threads, 33.0 GB at its peak.

``make clock-tree`` on the tree database (placement estimate) read 304.4 to 379.5 ps at the slow
corner, and on the routed database before the ECO 293.1 to 389.1 ps (96.0 ps). The latest sinks
are the gather's g2_tap_select registers on clkbuf_leaf_3_core_clk_regs at (65.5, 35.4) um, whose
input net from clkbuf_5_6__f_core_clk_regs at (87.5, 56.2) um reads 66.3 ps routed (288.0 to
354.3 ps). Above it the tree runs from clkbuf_3_1_0 at y = 56.4 um down to clkbuf_4_3_0 at
y = 26.7 um and back up to clkbuf_5_6__f at y = 56.2 um.

3. ECO stage
============

.. code-block:: text

   before: ECO TIMING full slow setup -31.5 tns -177.9 hold 20.4 endpoints 11 slew 14
   before: ECO TIMING full fast setup 297.8 tns 0.0 hold -4.3 endpoints 0 slew 0
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: eco.tcl, 96 GRT-0703

The first round stopped in repair_timing after eleven setup iterations. 00562d4 bars buffer
removal in the ECO's repair, because removing a buffer joins two routed nets; the cause was not
traced further. Run again:

.. code-block:: text

   ECO route attempt 1 stopped on DRT-1231 at u_sequencer.stage_offset\[166\]_reg/D; wires of 74 nets cleared
   ECO route attempt 2: 0 router violations left
   round_1: ECO TIMING full slow setup -0.9 tns -0.9 hold 26.0 endpoints 1 slew 0
   round_1: ECO TIMING full fast setup 297.8 tns 0.0 hold 4.5 endpoints 0 slew 0
   ECO route attempt 1 stopped on DRT-1231 at u_sequencer.g_lane_u\[5\].u_lane_u.b\[12\]_reg/SE; wires of 75 nets cleared
   ECO route attempt 2: 0 router violations left
   round_2: ECO TIMING full slow setup 12.2 tns 0.0 hold 26.0 endpoints 0 slew 0
   round_2: ECO TIMING reduced slow setup 250.4 tns 0.0 hold 26.0 endpoints 0 slew 0
   round_2: ECO TIMING shift slow setup 586.2 tns 0.0 hold 17.9 endpoints 0 slew 0
   round_2: ECO TIMING full fast setup 297.8 tns 0.0 hold 7.1 endpoints 0 slew 0
   ECO PASS: no miss after round 2

Round 1 inserted 290 hold buffers and 6 for slew, round 2 13 hold buffers.

4. Layout
=========

No picture is committed: R13 is not a release and its layout is not signed off.

5. Sign-off and the own checks
==============================

5.1 make signoff in the clone
-----------------------------

.. code-block:: text

   FAIL  crossings    11 of 14 items passed, 94 s
           fail unlisted/full: 37 crossings with no [[crossing]] entry: u_core_regs.channel[0]_reg (core_clk_hi) to clknet_2_0__leaf__064510_.ENA (pclk), ...
   FAIL  equiv        5 of 6 items passed, 263 s
           fail clocks: 29 of 9216 registers' clocks and edges differ from the synthesised netlist: u_core_regs.shadow[104]_reg, ...
   FAIL  gatesim      12 of 24 items passed, 543 s
   FAIL  rtl          4 of 6 items passed, 725 s
   SIGNOFF FAIL geo_assembler (not signed off): 21 passed; failed: gatesim, equiv, rtl, crossings, power, ir, rebuilt, record; not applicable: lock, frozen, antenna, levels, faults

The tree step's pass that moves a core clock gate to its nearest leaf took every buffer that
drives a clock gate as a leaf. With the APB side's new clock gate, one of the four gates of
u_core_regs.shadow (29 registers, enable accept_commit) lay 8.7 um from that gate's pclk leaf,
and the pass moved it there. Those 29 registers then ran on pclk: equiv and rtl read their clocks
as changed, every gate-level run failed on the table's contents, power and ir could not run their
workload, and crossings found the core's accept_commit cone on a pclk gate's enable. 99c4c08
keys each leaf by the head of its tree and takes only the gate's own; on R13's placement the
pass then moves the same twelve gates, that gate to a core leaf 19.4 um away.

The CTS stage of 4c27abb, run in a scratch clone on R13's results of steps 1 to 3, hangs
9,002 registers below the core select and 205 below the APB select (R13's tree: 8,973 and 234;
release 1.1: 9,002 core registers), reads 304.4 to 379.5 ps at the slow corner by the placement
estimate, and prints:

.. code-block:: text

   Clock tree: 9207 registers, 0 on another clock source than before the step

The same stage with the leaf test taken out of the gate pass, in another scratch clone, stops as
it must:

.. code-block:: text

   Clock tree: 9207 registers, 29 on another clock source than before the step
   [ERROR FLW-0971] The step moved registers to another clock source: {u_core_regs.shadow\[104\]_reg/CLK} ...

rebuilt failed because the clone's views/ were release 1.1's, and record on the figures of this
layout. slack (setup +12.2 ps in mode full at the slow corner, hold +7.1 ps at the fast),
electrical, clocks, constrained, sdc, routing, drc, lvs, grid, macros, bench, coverage and mutants
passed.

5.2 The own checks
------------------

.. code-block:: text

   SIGNOFF CHECK PASS flow-check
   SIGNOFF CHECK FAIL clock-tree
   SIGNOFF CHECK PASS gather-depth
   SIGNOFF CHECK PASS clock-mux
   SIGNOFF CHECK PASS clock-mux-layout
   SIGNOFF CHECK PASS pulse-width
   SIGNOFF CHECK PASS reset-x
   SIGNOFF CHECK PASS scan-shift
   SIGNOFF CHECK PASS views-check
   SIGNOFF CHECK FAIL power-modes

``make clock-tree`` on the final database: insertion 388.4 ps from clk_hi and 387.2 ps from clk_lo
at the slow corner at u_gather.g2_tap_select[147]_reg (limit 380 ps), 283.7 ps at the fast; skew
95.8 ps at the slow corner and 90.3 ps at the fast (limit 80 ps), against the ingress buffer
registers at 292.6 ps. The layout misses both where release 1.1's met them (368.7 ps, 79.1 ps).

``make pulse-width`` on the final database, with the views' SPEF of each corner, the mode's 5%
derate and the duty-cycle extremes of the integration notes:

========  =======  ===========  ===============================  ===============================
Corner    Mode     Duty cycle   Shortest high phase              Shortest low phase
========  =======  ===========  ===============================  ===============================
slow      full     45%          434.2 ps (beat_user[20]_reg)     480.9 ps (g3_taps[134]_reg)
slow      full     53%          509.5 ps                         405.6 ps (g3_taps[134]_reg)
fast      full     45%          427.6 ps (head_data[62]_reg)     489.7 ps
fast      full     53%          502.9 ps                         414.4 ps
slow      reduced  45% / 55%    731.7 / 891.7 ps                 842.5 / 682.5 ps
fast      reduced  45% / 55%    724.8 / 884.8 ps                 851.4 / 691.4 ps
========  =======  ===========  ===============================  ===============================

Every high phase at the sinks is longer than at the pin, and the low phase is up to 36.7 ps
shorter at the slow corner (28.0 ps at the fast). A clk_hi duty cycle of 55% gave 386.8 ps on the
routed database before the ECO; 53% is the widest whole percent that holds 400 ps. reset-x,
scan-shift and views-check passed and power-modes failed, on a netlist with the misplaced gate,
so none of them is a figure of a correct layout.

6. What was not run
===================

No layout of the tree step of 99c4c08 has been routed, so the RTL mend of d1fef9a has no signed-off
layout. R13's database was not mended by an ECO: the 29 registers' timing, hold repair included,
was done on pclk. Release 1.1 (run R12) remains the release. make pulse-width has not run on R12's
layout, whose database is not on this machine; its clock-mux-layout figure (443.5 ps at 50%, no
derate) is the nearest.
