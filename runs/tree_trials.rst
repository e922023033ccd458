=================================================================================
Tree trials T1 to T24: the core tree on the placements of runs R7, R9 and R10
=================================================================================

1. What ran
===========

Run R7's routed core tree missed both of its targets: 288.6 to 403.1 ps at the slow corner
(insertion limit 380 ps, skew 114.5 ps against 80 ps) and 81.9 ps of skew at the fast corner
(runs/routed_r7.rst, section 3). The trials below rebuilt only the tree step (4_1_cts) on R7's
placed database (3_place.odb of its build), one after the other at 4 threads, with the step's
own trial switch ``TREE_ONLY=1``, which writes the tree before repair (4_0_tree.odb) and stops.
Each trial's tree was read with ``scripts/tree_arrivals.tcl`` (T1 to T12 with an earlier form of
the same script, which read the same pins the same way): mode full, slow corner, no derate,
placement estimate of the flow's wire settings. Routing moves these figures: R7's own tree read
299.7 to 418.5 ps this way, and 288.6 to 403.1 ps routed.

2. Where R7's tree lost its time
================================

On R7's routed database (slow corner, its extraction), by class of sink:

==============================  ==================  =====================================
Class                           Sinks               Arrival
==============================  ==================  =====================================
Registers behind no gate        4,852               327.8 to 385.1 ps
Registers behind a clock gate   4,150               288.6 to 403.1 ps
Macros                          13                  345.9 to 395.0 ps
==============================  ==================  =====================================

- The gates with 137 to 290 registers, spread over up to 80 x 35 um, took three buffer levels
  below the gate: 85 to 103 ps from the gate's clock pin to their registers, against 49 to
  56 ps for the gates with 8 to 32 registers. They held the latest registers.
- Buffers stood in chains at one place. The register tree's root buffer drove a second root
  buffer 0.3 um away (16.6 ps), every gate drove one buffer beside it ahead of its leaves
  (16 to 18 ps), and wire repeaters stood at the tree buffers that drove them.
- The arrivals at the gates' own clock pins spread from 233 to 308 ps: the gate tree reached
  the west and north-east gates through two and three more repeaters than the others.
- Two transposer banks took their clock from a wire repeater ahead of their macro clock
  buffers, 23 ps after the other macros (393.0 and 395.0 ps).

3. Trials
=========

========  ===============================================================  =======================================
Trial     Change against the one before                                    Tree, slow corner (placement estimate)
========  ===============================================================  =======================================
R7        R7's own tree step                                               299.7 to 418.5 ps, spread 118.8 ps
T1        Each gate with more than 32 registers split into gates of at     registers 328.8 to 408.6 ps, spread
          most 32 by their locations (flow/gate_split.tcl): 20 gates       79.8 ps (macros not read)
          into 104 more
T2        Wire repeaters stacked on one driver with no other load          328.8 to 404.6 ps, spread 75.8 ps
          removed, on the core tree only (the first form also took the
          placement's repair buffers on data nets, and the step's own
          clock-net check stopped it on five scan and data nets)
T3        Every stacked buffer of the core tree with a single load         314.2 to 400.2 ps, spread 86.0 ps
          removed where its driver is a BUFx12f or larger or a gate:
          148 buffers, among them the register tree's second root and
          the buffer after each gate
T4, T5    The step's procedure that moves late gates up their path, in     no change (the flow session's latest
          one and in four passes                                           register stayed at 533.5 ps); dropped
T6        Ran in the same folder as T5 and was not read                    --
T7        Each gate whose leaf lies more than 15 um further than the       319.6 to 389.3 ps, spread 69.7 ps
          nearest leaf of the gate tree moves to it (11 gates)             (registers to 378.6 ps)
T8        Wire repeaters beside a branching tree buffer removed where the  319.6 to 391.7 ps (registers to
          net stays within 50 fF and the loads' slews within 100 ps at a   381.0 ps, macros to 391.7 ps)
          buffer and 50 ps at a gate or register (2 removed); a macro
          clock buffer behind a wire repeater takes the repeater's input
          net under the same limits (1 of 2 moved)
T9        Macro clock buffers BUFx16f in place of BUFx12f                  macros 344.0 to 393.2 ps; dropped
T10       Macro clock buffers beside the driver of their tree net in       stopped by the step's own clock-net
          place of the leaf                                                check (7 macro clock pins at 64.9 to
                                                                           98.5 ps, limit 60 ps); dropped
T11, T12  The latest macro first in the macro move                         no change: both banks sit on one net
T13       The macro move's limit at a buffer's input is the step's own     319.6 to 379.6 ps, spread 60.0 ps
          120 ps (2 of 2 moved)
========  ===============================================================  =======================================

T13's tree by class, both corners:

==============================  ==============================  ==============================
Class                           Slow corner                     Fast corner
==============================  ==============================  ==============================
Registers behind no gate        319.6 to 379.6 ps               208.8 to 249.9 ps
Registers behind a clock gate   323.0 to 375.2 ps               208.5 to 245.7 ps
Macros                          342.3 to 369.0 ps               223.7 to 247.9 ps
All sinks                       319.6 to 379.6 ps (60.0 ps)     208.5 to 249.9 ps (41.4 ps)
==============================  ==============================  ==============================

R7's tree read 192.1 to 275.5 ps (83.4 ps) at the fast corner the same way. The step's own check
passed on every net that T13 changed (238 nets). T13's tree step is the flow's tree step from
the commit that adds this record; whether the routed tree meets 380 ps and 80 ps is for the
next full run and make clock-tree to show.

4. Trials T14 to T18 on run R9's placement
==========================================

Run R9 (runs/routed_r9.rst) routed T13's tree step on its own placement and missed two
sign-off items of the tree: transposer bank 1's macro clock pin at 385.1 ps (limit 380 ps,
make clock-tree, slow corner), and clock slew of 103.9 ps at two lane 3 registers at the typical
corner (limit 60 ps, sign-off's clocks check). Read on R9's databases:

- The two registers sat at x = 135 um on a leaf buffer at (98, 75), 37 to 41 um from it. The
  router laid that leaf net on M1 to M3 (the global router keeps leaf nets on the signal layers),
  and the resistances of its routed segments summed to 4.2 kOhm. The placement estimate at the slow corner had read
  31.9 ps at those pins. In R9's final tree 98 register clock pins lay more than 20 um from their
  leaf buffer; the other pins of this kind read at most 39.2 ps at the typical corner.
- Bank 1's macro clock buffer stayed behind a wire repeater (29 ps) because the move ahead of it
  read 139.0 ps at a buffer input in the tree step's session. A fresh session of R9's tree, with
  the same move, read 69.2 ps there (limit 120 ps) and put the bank's clock pin at 383.5 ps in
  place of 405.2 ps (placement estimate).

The trials ran the tree step on R9's placed database (3_place.odb of its build) at 10 threads,
as R9 did, with ``TREE_ONLY=1``, and were read with ``scripts/tree_arrivals.tcl`` as above.

========  ===============================================================  =======================================
Trial     Change                                                           Tree, slow corner (placement estimate)
========  ===============================================================  =======================================
R9        R9's own tree step                                               317.0 to 405.2 ps, spread 88.2 ps
                                                                           (registers to 392.3, macros to 405.2)
T14       A register more than 20 um from its leaf buffer moves to the     registers 317.0 to 391.9 ps, macros
          nearest leaf buffer of the same tree that lies at least 5 um     352.0 to 402.8 ps; dropped for the
          nearer and drives fewer than 32 pins (60 moved); a macro clock   macro part: a fresh session read 86.6
          buffer moved ahead of a repeater takes the repeater's place      and 112.6 ps at the two transposer
                                                                           banks' clock pins, which the step's
                                                                           own check had passed (its session
                                                                           kept the net's estimate from before
                                                                           the buffer moved)
T15       T14's register move alone                                        the step read 139.0 ps again for bank
                                                                           1's move and kept it behind the
                                                                           repeater; the tree was not measured
T16       T15 with the session's wire settings printed at the macro move   before sourcing flow/set_rc.tcl:
                                                                           26.8 fF and 117.1 ps at one buffer
                                                                           input; after it: 29.1 fF and 61.6 ps
T17       The flow passes flow/set_rc.tcl as LAYER_PARASITICS_FILE, the    316.7 to 391.9 ps, spread 75.2 ps
          name that the installed flow scripts read (SET_RC_TCL, used so   (registers behind no gate to 364.9,
          far, is read by none of them): the tree builder and the step     macros 343.0 to 362.9)
          estimate clock wires as M5 (19 Ohm/um) in place of the
          platform's 51 Ohm/um
T18       T17 with stacked buffers removed within 5 um in place of 3 um    316.7 to 377.2 ps, spread 60.5 ps
          (152 in place of 150, among them a BUFx16f 3.4 um behind         (33 pins over 370 ps)
          another ahead of the gate tree's eight west leaves)
========  ===============================================================  =======================================

T16 showed that the flow's sessions had not read flow/set_rc.tcl: every tree before T17,
runs R1 to R9 included, was built and edited by the tree step with clock wires estimated at the
platform's value, while the own scripts that read trees (scripts/tree_arrivals.tcl,
make clock-tree) source flow/set_rc.tcl themselves.

T18's tree by class, both corners:

==============================  ==============================  ==============================
Class                           Slow corner                     Fast corner
==============================  ==============================  ==============================
Registers behind no gate        326.4 to 364.9 ps               213.1 to 245.2 ps
Registers behind a clock gate   316.7 to 377.2 ps               203.5 to 249.5 ps
Macros                          343.0 to 362.9 ps               224.8 to 244.7 ps
All sinks                       316.7 to 377.2 ps (60.5 ps)     203.5 to 249.5 ps (46.0 ps)
==============================  ==============================  ==============================

The step's own check passed on the 289 nets that T18 changed, and a fresh session of its tree
read all 1,032 clock nets below the core and APB clock selects within the same limits. The
latest pins are the ingress head registers behind the gate tree's west branch (377.2 ps), as in
R9. T18 is the tree step of the commit that adds these rows; R9's routed tree lay 10 to 20 ps
under its placement estimate, and the next full run shows the routed figures.

5. Trials T19 to T21 on run R10's placement
===========================================

Run R10 (``make signoff THREADS=10 FLOW_REPORTS=0`` in a clean clone of 3420431, with T18's tree
step) placed the design differently again and stopped in the tree step on the step's own check,
as it must on a net over a limit:

.. code-block:: text

   CLOCK NET FAIL tree: clknet_5_8_0_core_clk_regs, capacitance 64.6 fF over 60.0 fF

The trials ran the tree step on R10's placed database at 10 threads with ``TREE_ONLY=1``.

========  ===============================================================  =======================================
Trial     Change                                                           Result
========  ===============================================================  =======================================
T19       T18 with the net's capacitance, slew and loads printed after     the net read 64.6 fF from the macro
          each part of the step                                            pass on and did not change after it:
                                                                           the tree builder had hung 18 leaves
                                                                           on it, and the clock buffers of bank 0
                                                                           and of the geometry table took it
T20       A macro takes a leaf's input net only while the net stays        the step's check failed on the
          within 60 fF with 3 fF for the macro's buffer (BUFx12f input     geometry table's clock net: 60.7 ps at
          2.3 fF and its short wire)                                       the macro pin with its buffer at
                                                                           BUFx24, beside a leaf 32 um away
T21       T20, and a macro clock buffer whose leaf lies more than 20 um    the step's check passed on 324 nets;
          from the macro's clock pin stands on the way, 20 um from the     318.3 to 380.3 ps (62.0 ps)
          pin (the geometry table and transposer banks 1 and 3)
========  ===============================================================  =======================================

T21's tree by class, both corners (placement estimate):

==============================  ==============================  ==============================
Class                           Slow corner                     Fast corner
==============================  ==============================  ==============================
Registers behind no gate        323.6 to 355.5 ps               212.2 to 238.9 ps
Registers behind a clock gate   318.3 to 380.3 ps               204.7 to 244.9 ps
Macros                          338.1 to 365.0 ps               221.6 to 248.0 ps
All sinks                       318.3 to 380.3 ps (62.0 ps)     204.7 to 248.0 ps (43.3 ps)
==============================  ==============================  ==============================

A fresh session of T21's tree, reading all 1,052 clock nets below the core and APB clock selects
against the step's limits, found one over: clknet_5_11_0_core_clk_regs, a net of the tree builder
that the step does not change, at 61.2 ps at a dummy load's input (clkload13) against the step's
60 ps at the slow corner, which stands in for sign-off's 60 ps at the typical corner. The step
judges only the nets that it changes. T21 is the tree step of commit a3d65b8, with which R10 went
on from the tree step in the same clone.

6. Trials T22 and T23 on run R10's placement, after its routed tree
===================================================================

make clock-tree on R10's routed database read 384.2 ps at the slow corner from clk_hi, at lane 3's
registers behind clkbuf_leaf_250_core_clk_regs (runs/routed_r10.rst). Each leaf buffer's input was
timed at the slow corner, mode full, no derate, twice: on R10's final database with its sign-off
SPEF, and on T21's tree (the same tree step on the same placement) with the placement estimate.
The leaves whose wire from their driver read most over the estimate:

==============================  ================  =========  =========  =================  =================
Leaf buffer                     Driver            Distance   Wire,      Latest register,   Latest register,
                                                             routed /   routed             estimate
                                                             estimate
==============================  ================  =========  =========  =================  =================
clkbuf_leaf_250_core_clk_regs   clkbuf_5_7_0      57.1 um    45.7 /     384.2 ps           338.7 ps
                                                             10.1 ps
clkbuf_leaf_251_core_clk_regs   clkbuf_5_5_0      51.4 um    29.6 /     366.0 ps           337.1 ps
                                                             12.4 ps
clkbuf_leaf_255_core_clk_regs   clkbuf_5_5_0      50.0 um    28.0 /     366.3 ps           338.7 ps
                                                             12.8 ps
clkbuf_leaf_256_core_clk_regs   clkbuf_5_5_0      52.9 um    27.0 /     361.9 ps           337.0 ps
                                                             13.0 ps
clkbuf_leaf_31_core_clk_regs    clkbuf_5_7_0      47.6 um    29.5 /     364.2 ps           340.4 ps
                                                             14.1 ps
==============================  ================  =========  =========  =================  =================

Distance is from the driver's output pin to the leaf's input pin (Manhattan). The wire is the
arrival at the leaf's input less the arrival at its driver's output. Both drivers are fifth-level
buffers whose other loads lie north of them (clkbuf_5_7_0 at (91, 60), its leaves up to (82, 97)).
The routed net of clkbuf_5_7_0 in R10's DEF runs north to y = 88 um, east along it on M4 to
x = 142 um and down M5 to the leaf at (143, 54): about 110 um of wire for a leaf 57 um away. The
placement estimate (M5 for clock nets above the leaves) sees the 57 um. Fifth-level buffers of
other branches lie 25 to 40 um from these leaves, with output arrivals within 8 ps of theirs
(clkbuf_5_18_0 at (168, 56), 298.6 ps against clkbuf_5_7_0's 304.0 ps, routed).

The trials added a pass to the tree step, after the far registers: a leaf buffer more than 45 um
from its driver moves to the nearest buffer of the same tree that drives leaves, if that lies at
least 15 um nearer, drives fewer than 16 loads and stays within 60 fF with the leaf's pin (2 fF)
and wire (0.19 fF/um); a move that makes the leaf's latest register later in the step's estimate
goes back. Both ran at 10 threads with ``TREE_ONLY=1`` on R10's placed database.

========  ===============================================================  =======================================
Trial     Change                                                           Result
========  ===============================================================  =======================================
T22       The pass on every leaf buffer                                    19 leaves moved, 17 of them leaves of
                                                                           the gate tree, whose sinks were not the
                                                                           late ones; the latest register read no
                                                                           arrival before or after each move (the
                                                                           timer had not searched since the last
                                                                           edit), so the check never acted; the
                                                                           step then stopped in the rate mux's
                                                                           buffer insertion on EST-0104
                                                                           (inconsistent parasitics state), since
                                                                           the pass left an estimate that the
                                                                           removal of idle buffers made stale
T23       Leaves that drive registers only; a timing search before each    the step's check passed on 325 nets;
          arrival is read; a new estimate after the idle buffers go        one leaf moved (clkbuf_leaf_250 from
                                                                           57.1 um to 28.0 um, onto
                                                                           clkbuf_5_18_0; its latest register
                                                                           402.6 to 400.8 ps in the step's
                                                                           derated session); clkbuf_leaf_255 went
                                                                           back (402.5 to 404.1 ps); six leaves
                                                                           found no branch 15 um nearer with room
========  ===============================================================  =======================================

T23's tree by class, both corners (placement estimate):

==============================  ==============================  ==============================
Class                           Slow corner                     Fast corner
==============================  ==============================  ==============================
Registers behind no gate        323.6 to 355.5 ps               212.2 to 238.9 ps
Registers behind a clock gate   318.3 to 380.3 ps               204.7 to 244.9 ps
Macros                          335.0 to 365.0 ps               221.4 to 248.0 ps
All sinks                       318.3 to 380.3 ps (62.0 ps)     204.7 to 248.0 ps (43.3 ps)
==============================  ==============================  ==============================

The estimate barely moves, since it never saw the lateness: it is the routed wire that the pass
shortens. The same fresh-session read of all 1,053 clock nets found the one net over the step's
limits that T21 showed (clknet_5_11_0_core_clk_regs, 61.2 ps at clkload13, a net the step does not
change). T23 is the tree step of commit 07162b2; the next full run shows the routed figures.

7. Trial T24 on run R10's placement, after run R11's routed tree
================================================================

Run R11 routed T23's tree and moved its latest sink from lane 3 to bank 0's clock pin, at 382.2 ps
before its ECO (runs/routed_r11.rst, section 3). On R10's routed database the trunk's two LVT
repeaters and one on the gate tree, at SLVT, took every core sink 7.2 ps earlier, and larger
buffers were slower (runs/routed_r11.rst, section 4). T24 adds two passes to the tree step, after
the wire repair and its clean-up: the trunk, from the driver beside the core clock select to the
first buffer that drives more than one load, keeps the fewest repeaters that hold its wires within
60 um, the first of them kept and placed evenly along the line, and the rest removed; then every
buffer below the core and APB clock selects takes its SLVT twin. It ran at 10 threads with
``TREE_ONLY=1`` on R10's placed database.

.. code-block:: text

   Clock tree: trunk repeater wire12210 removed
   Clock tree: trunk repeater wire12298 placed at (68.8, 113.6) um
   Clock tree: trunk of 116.6 um with 1 repeaters, was 2
   Clock tree: clock buffer wire12298 from BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL
   Clock tree: clock buffer wire12297 from BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL
   Clock tree: clock buffer wire12293 from BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL
   CLOCK NETS tree: 326 changed clock nets checked, 0 over a limit

T24's tree by class, both corners (placement estimate):

==============================  ==============================  ==============================
Class                           Slow corner                     Fast corner
==============================  ==============================  ==============================
Registers behind no gate        304.0 to 335.9 ps               202.3 to 229.0 ps
Registers behind a clock gate   298.8 to 354.4 ps               195.0 to 233.2 ps
Macros                          315.4 to 345.4 ps               211.5 to 238.2 ps
All sinks                       298.8 to 354.4 ps (55.5 ps)     195.0 to 238.2 ps (43.2 ps)
==============================  ==============================  ==============================

Against T23 the latest sink came 25.9 ps earlier at the slow corner (the gated registers gain the
gate tree's repeater too) and the registers behind no gate 19.6 ps. The fresh-session read of all
1,052 clock nets again found only clknet_5_11_0_core_clk_regs over the step's limits (61.2 ps at
the dummy load clkload13). T24 is the tree step of commit 8363905; the next full run shows the
routed figures.
