================================
geo_assembler release 1.0 notes
================================

Release 1.0 hands geo_assembler, the geometry assembler of the pixel-detector
back-end ASIC, to chip integration as a hard block in ASAP7. It is built from one
commit of the repository by ``make signoff``, which runs the flow to GDS, writes the
hand-off views and runs the sign-off and the project's own checks. Release 1.0 is
the layout of run R7, built by the flow of commit 51e0f95 from the RTL of cab1817
(runs/routed_r7.rst). Its whole sign-off run ends SIGNOFF PASS, and ``signoff run
signoff/geo_assembler.toml --release`` on the same build passes (30 checks, the
locked limits and the record included). The open items of section 3 are the core
clock tree's insertion and skew, which the project's own ``make clock-tree`` fails.

R7 ran ``make signoff`` in a clean clone of 43718c7 through detailed route. The ECO
stage of 51e0f95, finishing, the views and the sign-off then ran in that clone with
``make flow-final``, ``make views`` and ``signoff run``, on its routed database,
which make kept because no input of the earlier stages had changed
(runs/routed_r7.rst, section 1). Run R8 then ran ``make signoff`` in a clean clone of
the release commit 4892e50 from synthesis. It did not repeat R7's layout (the
resizer's repair in placement differed at the same thread count) and stopped in the
ECO stage, with 24 pins over the slew limit at the fast corner that the stage's slew
pass did not see (runs/routed_r9.rst, section 2). The release commit therefore does
not rebuild release 1.0's layout from a clean checkout. e875150 mends the slew pass;
run R9 built the later tree step with it (section 3).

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

The figures of the release layout, run R7, are given in the table below.

=================================  =============  ==================================================
Figure                             Limit          Run R7
=================================  =============  ==================================================
cells at synthesis                 100,000        70,248 (70,235 by sign-off)
core_clk insertion, SS / FF        380 ps         403.1 / 267.9 ps (missed at SS)
core_clk skew, SS / FF             80 ps          114.5 / 81.9 ps (missed)
setup WNS, full / reduced / shift  0 ps           +9.8 / +59.3 / +589.9 ps at SS
hold WNS                           0 ps           +9.1 ps at FF, +17.8 ps in shift at SS
data slew, SS                      320 ps         none over, worst 318.2 ps
clock slew, TT                     60 ps          55.1 ps
static IR drop                     2% per rail    1.65% (VSS), 1.51% (VDD) at 102.4 mW
power, full / reduced              --             102.37 / 73.23 mW (``make power-modes``)
rate switch on the layout          8 clk_lo       5.80 / 5.38 cycles at most, shortest pulse 443.3 ps
pulse width slack, full, SS / FF   0 ps           +384.9 / +403.5 ps
timing models against flat block   10 ps          -5.35 to +6.40 ps over 4,216 port paths
scan shift                         16 chains      16 of 16 pass
sign-off verdict                   SIGNOFF PASS   SIGNOFF PASS, 28 checks pass
release bars                       pass           passes, 30 checks
=================================  =============  ==================================================

3. Open items
=============

- core_clk insertion and skew miss their limits (380 ps and 80 ps) at the slow corner, and the
  skew by 1.9 ps at the fast corner. Four runs with different trees missed them; both are listed
  in signoff/pending with their best figures, and ``make clock-tree`` fails on them. The chip
  balances its stream neighbours to the insertion given in the integration notes, section 1.2.
- A clean build of the release commit stops in the ECO stage (run R8), so ``make signoff`` from a
  clean checkout has not rebuilt the release layout. The stage's slew pass is mended in e875150
  (run R8-E2 met the stage's criteria with it on R8's failing round); a release built by one
  ``make signoff`` of a later commit from a clean checkout is still to come.
- Run R9, with the tree step of runs/tree_trials.rst and the mended ECO stage, met the ECO's
  criteria after two rounds, and ``make clock-tree`` on its final database meets the skew at both
  corners (79.6 ps at SS, 64.0 ps at FF) and misses the insertion at SS by 5.1 ps at transposer
  bank 1's macro clock pin (385.1 ps) (runs/routed_r9.rst). Its sign-off ends SIGNOFF FAIL on two
  register clock pins at 103.9 ps of clock slew at the typical corner (limit 60 ps), besides the
  views and record that are release 1.0's; it is not part of release 1.0.
- The ECO stage's second round has not run on the release layout, which met the stage's criteria
  after its first. It ran in run R8.

4. Known limitations
====================

The limitations that reach the chip are described in the integration notes, section 10, and
those of the project in the README.
