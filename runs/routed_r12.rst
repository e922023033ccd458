================================================================================
Run R12, release 1.1: the trunk thinned and the clock buffers at SLVT
================================================================================

1. What ran
===========

R12 ran ``make signoff THREADS=10 FLOW_REPORTS=0`` in a clean clone of 8363905 (tree trial T24:
the far-leaf pass of 07162b2, the trunk kept to the fewest repeaters, every clock buffer at SLVT),
from the tree step on. As for run R11, the clone's build folder took run R10's synthesis,
floorplan and placement results, the files of steps 1 to 3, whose inputs 8363905 does not change
(``make -n`` of the tree step named only the tree step's own targets). It ran from 08:47 to 10:45
UTC, tree step to last own check, and ended with exit status 2 on sign-off's rebuilt check alone
(section 5.1).

2. Tree, global and detailed route
==================================

- Tree step: 20 gates split into 104 more, 152 stacked buffers removed, 11 gates and 55 registers
  moved to their nearest leaf, one leaf buffer (clkbuf_leaf_250_core_clk_regs) moved to its
  nearest branch, 3 repeaters at branching buffers removed, then:

  .. code-block:: text

     Clock tree: trunk repeater wire12210 removed
     Clock tree: trunk repeater wire12298 placed at (68.8, 113.6) um
     Clock tree: trunk of 116.6 um with 1 repeaters, was 2
     Clock tree: 3 clock buffers to SLVT
     CLOCK NETS tree: 326 changed clock nets checked, 0 over a limit

  3,294 hold buffers (R10 3,531).
- Global route: no overflow, 20.65% of the resources; 436 buffers on 238 nets and 65 resizes for
  slew, 1,477 hold buffers.
- Detailed route: clean after 8 iterations (26,289, 4,522, 3,678, 124, 19, 2, 2, 0 violations)
  in 33 min 10 s at 10 threads, 32.9 GB at its peak.

``scripts/tree_arrivals.tcl`` on the routed database before the ECO (5_2_route.odb with the ECO
stage's extraction of it), mode full, no derate:

==============================  ==============================  ==============================
Class                           Slow corner                     Fast corner
==============================  ==============================  ==============================
Registers behind no gate        290.5 to 362.6 ps               194.7 to 256.8 ps
Registers behind a clock gate   289.3 to 341.4 ps               190.1 to 231.5 ps
Macros                          301.2 to 368.8 ps               201.2 to 261.7 ps
All sinks                       289.3 to 368.8 ps (79.5 ps)     190.1 to 261.7 ps (71.6 ps)
==============================  ==============================  ==============================

Against R10's routed tree (308.1 to 383.3 ps) the earliest sink came 18.8 ps earlier and the
latest 14.5 ps. The latest sink is bank 0's clock pin (368.8 ps), 6.2 ps after the latest
register (362.6 ps at the gather's tap selects); as in R11 its path reads about 50 ps from
clkbuf_5_2_0's input to its macro clock buffer's input and 39 ps from there to the pin. Lane 3's
leaf, moved in the tree step, is no longer among the late sinks.

3. ECO stage
============

.. code-block:: text

   before: ECO TIMING full slow setup 11.9 tns 0.0 hold 25.3 endpoints 0 slew 11
   before: ECO TIMING reduced slow setup 225.6 tns 0.0 hold 25.3 endpoints 0 slew 11
   before: ECO TIMING shift slow setup 589.4 tns 0.0 hold 12.4 endpoints 0 slew 11
   before: ECO TIMING full fast setup 299.6 tns 0.0 hold 1.6 endpoints 0 slew 0
   before: ECO TIMING reduced fast setup 542.2 tns 0.0 hold 1.6 endpoints 0 slew 0
   before: ECO TIMING shift fast setup 660.0 tns 0.0 hold 1.6 endpoints 0 slew 0
   ECO: 16 port buffers moved to their pins (over 40 um)
   ECO: 329 nets touched, wires of 181 cleared
   ECO route attempt 1: 0 router violations left
   round_1: ECO TIMING full slow setup 11.9 tns 0.0 hold 25.2 endpoints 0 slew 0
   round_1: ECO TIMING reduced slow setup 225.6 tns 0.0 hold 25.2 endpoints 0 slew 0
   round_1: ECO TIMING shift slow setup 589.7 tns 0.0 hold 25.2 endpoints 0 slew 0
   round_1: ECO TIMING full fast setup 299.5 tns 0.0 hold 9.8 endpoints 0 slew 0
   round_1: ECO TIMING reduced fast setup 542.2 tns 0.0 hold 9.8 endpoints 0 slew 0
   round_1: ECO TIMING shift fast setup 660.2 tns 0.0 hold 8.6 endpoints 0 slew 0
   ECO PASS: no miss after round 1

One round sufficed (R10 needed two), and its route met no DRT-1231 stop. Round 1 inserted 140 hold
buffers and 8 buffers for slew. The layout holds 4,911 hold buffers in all (R10 4,980, R7 7,570).
On the ECO's result with its extraction, the tree read 289.6 to 368.7 ps (79.1 ps) at the slow
corner.

4. Layout
=========

.. image:: routed_r12.png

The picture is flow/image.tcl on R12's 6_final.odb, scaled to 1,000 pixels wide.

5. Sign-off and the own checks
==============================

5.1 make signoff in the clone
-----------------------------

.. code-block:: text

   FAIL  rebuilt      1 of 6 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF FAIL geo_assembler (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults

rebuilt failed because the clone's views/ were release 1.0's (R10's), as they must be before
R12's views are committed. Every other check passed:

- slack: setup +11.9 ps in mode full, +225.6 ps in reduced and +589.7 ps in shift at the slow
  corner (the worst path lane 3's l1_carry_pick_odd[4] to l2_sum[20]); hold +8.6 ps at the fast
  corner in mode shift, +9.8 ps in modes full and reduced, +25.2 ps at the slow corner; pulse width
  +385.6 ps (SS) at commit_word[0] and +423.7 ps (FF) at g2_tap_select[339] in mode full,
  +431.7 ps (SS) and +450.2 ps (FF) at the mux's hi_on_reg in mode reduced.
- clocks: clock slew at the typical corner 29.33 ps at most (limit 60 ps); port skew 25.9 ps at the
  slow corner against 47.05 ps for core_clk_hi. Sign-off's figure clock_skew_ns reads 82.9 ps
  (R10 99.4 ps); it is a figure, not a bar of the configuration.
- electrical: no pin over its slew or capacitance limit at any corner; ir: 1.65% on VSS and
  1.51% on VDD at 103.4 mW, at the geometry table; drc, lvs, routing, crossings, equiv, gatesim,
  mutants and the goals passed.

The own checks in the same ``make signoff``:

.. code-block:: text

   SIGNOFF CHECK PASS flow-check
   SIGNOFF CHECK PASS clock-tree
   SIGNOFF CHECK PASS gather-depth
   SIGNOFF CHECK PASS clock-mux
   SIGNOFF CHECK PASS clock-mux-layout
   SIGNOFF CHECK PASS reset-x
   SIGNOFF CHECK PASS scan-shift
   SIGNOFF CHECK PASS views-check
   SIGNOFF CHECK PASS power-modes

5.2 make clock-tree
-------------------

.. code-block:: text

   INFO figures: slow full core_clk_hi 9015 sinks, arrival 289.6 to 368.7 ps, skew 79.1 ps
   INFO figures: slow full core_clk_hi macros 13, arrival 301.2 to 368.7 ps
   INFO figures: slow full core_clk_hi registers 9002, arrival 289.6 to 362.4 ps
   PASS insertion_core_clk_hi: slow full from clk_hi through the mux 368.7 ps at u_banks.u_bank_0.u_macro/clk, limit 380 ps
   PASS skew_core_clk_hi: slow full 79.1 ps between u_banks.u_bank_0.u_macro/clk (368.7) and u_transposer.half_base[7]_reg/CLK (289.6), limit 80 ps
   PASS insertion_core_clk_lo: slow reduced from clk_lo through the mux 369.0 ps at u_banks.u_bank_0.u_macro/clk, limit 380 ps
   PASS skew_core_clk_lo: slow reduced 79.1 ps between u_banks.u_bank_0.u_macro/clk (369.0) and u_transposer.half_base[7]_reg/CLK (290.0), limit 80 ps
   PASS insertion_core_clk_hi: fast full from clk_hi through the mux 261.6 ps at u_banks.u_bank_0.u_macro/clk, limit 380 ps
   PASS skew_core_clk_hi: fast full 70.9 ps between u_banks.u_bank_0.u_macro/clk (261.6) and u_banks.u_bank_0.write_data[37]_reg/CLK (190.7), limit 80 ps
   PASS insertion_core_clk_lo: fast reduced from clk_lo through the mux 261.5 ps at u_banks.u_bank_0.u_macro/clk, limit 380 ps
   PASS skew_core_clk_lo: fast reduced 70.9 ps between u_banks.u_bank_0.u_macro/clk (261.5) and u_banks.u_bank_0.write_data[37]_reg/CLK (190.6), limit 80 ps
   CLOCK-TREE PASS

Insertion and skew are met at both corners in both rate modes, for the first time on one layout:
the insertion with 11.0 ps in hand at the slow corner, the skew with 0.9 ps. Both ends of the
skew are bank 0's: its clock pin is the latest sink and its write-data registers are among the
earliest (before the ECO, 193 registers lay within 2.7 ps of the earliest sink). pclk: 256.3 to 260.5 ps (4.1 ps) at
the slow corner, 154.1 to 157.4 ps at the fast.

5.3 The rate switch on the layout's clock path
----------------------------------------------

``make clock-mux-layout``: switch 5.79 clk_lo cycles (clk_hi to clk_lo) and 5.38 (clk_lo to
clk_hi) at the slow corner, 5.78 and 5.38 at the fast, mid-traffic and from idle; the shortest
core_clk pulse at the leaves 443.5 ps (slow, low phase) and 455.2 ps (fast, low phase), limit
400 ps; its cut mux fails on a 26.2 ps pulse, as it must.

5.4 Views, power, record and release
------------------------------------

``make views-check``: the 4,216 port paths of the timing models of modes full and reduced at both
corners lie within 6.28 ps of the flat routed block (limit 10 ps), and the check's two bad models
fail. ``make scan-shift``: 16 of 16 chains pass (9,188 of 9,215 flops on the chains). ``make
reset-x`` and ``make gather-depth`` (3 cycles) pass.

``make power-modes`` (typical corner, each workload's activity on the final netlist):

=============  ==============  ==============
Class          Mode full       Mode reduced
=============  ==============  ==============
clock tree     8.88 mW         5.29 mW
registers      10.98 mW        6.73 mW
logic          17.60 mW        11.44 mW
hold buffers   0.55 mW         0.36 mW
macros         65.40 mW        50.01 mW
total          103.41 mW       73.83 mW
=============  ==============  ==============

R12's LEF, Liberty models and pin table were then copied into views/ by ``make views-commit`` in
the project's checkout, whose build folder holds R12's build, and the whole sign-off ran there
with ``--record`` and then ``--release`` (section 6).

6. Record and release runs
==========================

In the project's checkout, with build/ linked to R12's build folder and R12's LEF and Liberty
models copied into views/ by ``make views-commit`` (the pin table did not change):

.. code-block:: text

   signoff run signoff/geo_assembler.toml --record -j 6 --out build/signoff/record
   PASS  lock         2 of 2 items passed
   PASS  rebuilt      6 of 6 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS geo_assembler: 29 passed; not applicable: frozen, antenna, levels, faults, record

It wrote runs/signoff.csv. The release bars then ran on the same build:

.. code-block:: text

   signoff run signoff/geo_assembler.toml --release -j 8 --out build/signoff/release
   PASS  lock         2 of 2 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS geo_assembler: 30 passed; not applicable: frozen, antenna, levels, faults

R12 is release 1.1. signoff/pending is empty: the insertion row that release 1.0 carried is met.

7. What was not run
===================

No uninterrupted ``make signoff`` of 8363905 from synthesis has run: R12 took R10's placed
database, and a clean build would place the design again with the same inputs, which on this
machine has not repeated a layout exactly (run R8). The skew's 0.9 ps margin is therefore a
figure of this layout, not of the flow.

Bank 0's clock pin, the latest sink and one end of the skew, takes its buffer's input from
clkbuf_5_2_0's net, which drives ten loads over up to 39 um: about 49 ps from that buffer's input
to the macro buffer's input and 39 ps on to the pin, against about 30 ps from a leaf buffer to its
registers. A macro pass that weighs the arrival of the nets near a macro, and not only their
distance and room, would widen the skew margin; it has not been written or run.
