================================
geo_assembler release 1.0 notes
================================

Release 1.0 hands geo_assembler, the geometry assembler of the pixel-detector
back-end ASIC, to chip integration as a hard block in ASAP7. It is built from one
commit of the repository by ``make signoff``, which runs the flow to GDS, writes the
hand-off views and runs the sign-off and the project's own checks. Release 1.0 is
the layout of run R10 (runs/routed_r10.rst): ``make signoff THREADS=10
FLOW_REPORTS=0`` in a clean clone of 3420431, which stopped on the tree step's own
clock-net check, and again in that clone with a3d65b8 pulled, which went on from the
tree step since no input of the earlier steps had changed. The release commit's flow,
constraints and RTL are a3d65b8's; the commits after it add the views, the record and
documents. Its whole sign-off run in the project's checkout, with R10's views committed
and ``--record``, ends SIGNOFF PASS (29 checks), and ``signoff run
signoff/geo_assembler.toml --release`` on the same build passes (30 checks, the locked limits and the record included). The open
item of section 3 is the core clock tree's insertion at the slow corner, which the
project's own ``make clock-tree`` fails.

Release 1.0 was first stated on run R7. Run R8, a clean build of that statement's
commit (4892e50), did not repeat R7's layout (the resizer's repair in placement differed
at the same thread count) and stopped in the ECO stage (runs/routed_r9.rst, section 2).
Runs are not bit-reproducible across clean clones, so release 1.0 is now stated on R10,
the run of its own flow, and R7's figures are superseded.

1. Contents
===========

The release contains the parts given in the table below.

===========  ==================================================================================
Part         Content
===========  ==================================================================================
RTL          SystemVerilog of the top geo_assembler, one module per file, frozen with the two
             changes of the specification, section 18, and simulation models of the three SRAM
             macros
constraints  SDC of the modes full, reduced and shift, with their shared clock and crossing
             files, and the SDC of the flow
flow         OpenROAD-flow-scripts configuration and hooks from synthesis to the ECO stage
views        GDS, LEF, Liberty models of both rates at SS and FF with their _min twins, SPEF at
             SS and FF, netlists with and without supplies, SDC of each mode, pin table; the LEF,
             the models and the pin table are committed in views/
documents    specification, interface description, integration notes, design review, table of
             runs and run records, README
checks       sign-off configuration with the locked limits and the pending list, the testbench,
             the reference model, the protocol models, and the own checks of the floorplan, clock
             tree, gather depth, rate switch (zero-delay and on the layout's clock path),
             four-state reset, scan shift, timing models and power by rate mode
===========  ==================================================================================

2. Figures
==========

The figures of the release layout, run R10, are given in the table below.

=================================  =============  ==================================================
Figure                             Limit          Run R10
=================================  =============  ==================================================
cells at synthesis                 100,000        70,235 by sign-off
core_clk insertion, SS / FF        380 ps         384.2 / 271.6 ps (missed at SS by 4.2 ps)
core_clk skew, SS / FF             80 ps          75.0 / 71.0 ps
setup WNS, full / reduced / shift  0 ps           +15.9 / +192.3 / +589.9 ps at SS
hold WNS                           0 ps           +9.3 ps at FF, +27.0 ps at SS
data slew, SS                      320 ps         none over, worst 318.9 ps
clock slew, TT                     60 ps          27.8 ps
static IR drop                     2% per rail    1.65% (VSS), 1.51% (VDD) at 103.4 mW
power, full / reduced              --             103.39 / 73.82 mW (``make power-modes``)
rate switch on the layout          8 clk_lo       5.79 / 5.38 cycles at most, shortest pulse 439.9 ps
pulse width slack, full, SS / FF   0 ps           +384.4 / +422.1 ps
timing models against flat block   10 ps          within 6.15 ps over 4,216 port paths
scan shift                         16 chains      16 of 16 pass
hold buffers                       --             4,980 (tree step 3,531, global route 1,314,
                                                  ECO 135)
sign-off verdict                   SIGNOFF PASS   SIGNOFF PASS, 29 checks pass
release bars                       pass           passes, 30 checks
=================================  =============  ==================================================

3. Open items
=============

- core_clk insertion misses 380 ps at the slow corner by 4.2 ps (384.2 ps from clk_hi, 384.5 ps
  from clk_lo) at lane 3's registers behind one 58 um tree wire with no repeater; the fast corner
  and the skew at both corners are met. Six runs with different trees missed it; it is listed in
  signoff/pending, and ``make clock-tree`` fails on it. The chip balances its stream neighbours
  to the insertion given in the integration notes, section 1.2.
- The tree step's own check judges only the clock nets that it changes, by the placement
  estimate; a tree wire that the estimate passes can route slower (runs/routed_r10.rst,
  section 3).

4. Known limitations
====================

The limitations that reach the chip are described in the integration notes, section 10, and
those of the project in the README.
