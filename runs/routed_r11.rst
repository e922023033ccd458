================================================================================
Run R11: the far-leaf pass routed, stopped in the ECO stage
================================================================================

1. What ran
===========

R11 ran ``make signoff THREADS=10 FLOW_REPORTS=0`` in a clean clone of 07162b2 (the far-leaf pass
of tree trial T23), from the tree step on. The clone's build folder took run R10's synthesis,
floorplan and placement results (the files of steps 1 to 3, whose inputs 07162b2 does not
change), so the tree step ran on R10's placed database, as the trials T19 to T23 did. It ran from
07:18 to 08:39 UTC and was stopped by hand in the first route of the ECO stage, once its routed
tree had been read (section 3): the insertion was missed again, at another sink, and the next
change was clear. R11 has no final database, no sign-off run and no layout picture.

2. Tree, global and detailed route
==================================

- Tree step: the far-leaf pass moved one leaf, clkbuf_leaf_250_core_clk_regs, from
  clkbuf_5_7_0 (57.1 um away) onto clkbuf_5_18_0 (28.0 um), as in T23; 325 changed clock nets
  within their limits; 3,544 hold buffers (R10 3,531).
- Global route: no overflow, 20.53% of the resources; 596 hold buffers (R10 1,314).
- Detailed route: clean after 8 iterations in 30 min 9 s at 10 threads, 33.5 GB at its peak.
- The ECO stage's timing before its repair (mode full): setup -4.3 ps at the slow corner (two
  endpoints, 19 pins over the slew limit), hold -6.9 ps at the fast corner. Its first round was
  routing when the run was stopped.

3. The routed tree
==================

``scripts/tree_arrivals.tcl`` on the routed database before the ECO (5_2_route.odb with the ECO
stage's extraction of it), mode full, slow corner, no derate; the fast corner was not read:

==============================  ==============================
Class                           Slow corner
==============================  ==============================
Registers behind no gate        309.3 to 375.9 ps
Registers behind a clock gate   307.9 to 365.7 ps
Macros                          321.2 to 382.2 ps
All sinks                       307.9 to 382.2 ps (74.3 ps)
==============================  ==============================

- The moved leaf's wire read 10.9 ps from its new driver's output (R10: 45.7 ps from the old), and
  its latest register 335.2 ps (R10: 384.2 ps).
- The latest sink is now bank 0's clock pin, 382.2 ps (R10: 374.8 ps). Its path, against R10's
  final database with its sign-off SPEF:

  ===================================  =========  =========
  Pin                                  R11        R10
  ===================================  =========  =========
  clkbuf_regs_1_clk_hi/A (root)        163.4 ps   164.0 ps
  clkbuf_1_0_0_core_clk_regs/A         197.5 ps   203.5 ps
  clkbuf_2_0_0_core_clk_regs/A         221.7 ps   229.6 ps
  clkbuf_3_0_0_core_clk_regs/A         259.6 ps   258.2 ps
  clkbuf_5_2_0_core_clk_regs/A         292.2 ps   287.8 ps
  macro_clock_012211/A                 343.1 ps   336.1 ps
  u_banks.u_bank_0.u_macro/clk         382.2 ps   374.8 ps
  ===================================  =========  =========

  The same tree on the same placement routed 9.3 ps slower from the second level to the third
  (41.7 um) and 4 ps slower below it: the routed upper nets vary by several picoseconds from one
  route to the next, more than either run had in hand at its latest sinks.
- The latest registers (374.4 to 375.9 ps) hang on four leaves of clkbuf_5_1_0, 33 to 48 um from
  it; the pass kept the two over 45 um, since no branch of their tree lay 15 um nearer with room.

4. Where the common path loses time
===================================

On R10's routed database every core sink passes the trunk from the core clock select to the
tree's roots: the select's BUFx16f driver by the west edge at (11.7, 115.6), repeaters at
(59.3, 113.9), (102.1, 112.0) and (124.9, 111.0), then the register tree's root at (144.9, 72.9).
Two of the three repeaters, and one on the gate tree, are LVT BUFx12f, placed by the wire repair
with the resizer's choice of cell; the tree builder uses SLVT alone. In one session on R10's
final database and sign-off SPEF (slow corner), with only those cells changed:

==========================================================  ============  ===============
Cells changed                                               Lane 3 reg.   Bank 0 macro
==========================================================  ============  ===============
none                                                        384.2 ps      374.8 ps
the three LVT clock buffers to SLVT                         377.0 ps      367.6 ps
and the trunk's three repeaters to BUFx16f                  383.2 ps      373.8 ps
and the trunk's repeaters and the root to BUFx24            400.9 ps      391.5 ps
and the root and both first-level buffers to BUFx16f        381.4 ps      372.0 ps
and bank 0's clock buffer to BUFx16f                        377.0 ps      370.2 ps
==========================================================  ============  ===============

Larger buffers load the stage before them more than they gain, so the tree keeps BUFx12f at SLVT.
The trunk's buffers stand 47.6, 42.8 and 22.8 um apart along the 117 um from its driver to the
buffer at (124.9, 111.0) that drives both roots; one repeater between them would hold its wires
within the wire repair's 60 um. Tree trial T24 (runs/tree_trials.rst,
section 7) keeps the fewest repeaters that hold the trunk's wires within 60 um, evenly spaced, and
gives every clock buffer its SLVT twin.
