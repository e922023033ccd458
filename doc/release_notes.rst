================================
geo_assembler release 1.0 notes
================================

Release 1.0 hands geo_assembler, the geometry assembler of the pixel-detector
back-end ASIC, to chip integration as a hard block in ASAP7. It is built from one
commit of the repository by ``make signoff``, which runs the flow to GDS, writes the
hand-off views and runs the sign-off and the project's own checks. Release 1.0 has
not been cut: the latest run, R6, ends SIGNOFF FAIL, and the items of section 3 are
open. The figures below are R6's until the release run replaces them.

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

The figures of run R6 are given in the table below. Those marked E1 come from R6's ECO
layout, whose timing is met and whose route is not clean.

=================================  =============  ==================================================
Figure                             Limit          Run R6
=================================  =============  ==================================================
cells at synthesis                 100,000        70,248
core_clk insertion, SS / FF        380 ps         405.8 / 286.6 ps
core_clk skew, SS / FF             80 ps          100.5 / 91.6 ps
setup WNS, full / reduced / shift  0 ps           -44.4 / +133.9 / +588.5 ps (E1: +0.9 ps in full)
hold WNS                           0 ps           -0.15 ps at FF, -4.5 ps in shift at SS (E1: met)
data slew over 320 ps, SS          none           693 pins (E1: 60)
static IR drop                     2% per rail    2.02% at 102.8 mW
power, full / reduced              --             102.81 / 73.51 mW (E1)
rate switch on the layout          8 clk_lo       5.80 / 5.39 cycles, shortest pulse 439.3 ps
timing models against flat block   10 ps          -5.08 to +6.11 ps over 4,216 port paths (E1)
sign-off verdict                   SIGNOFF PASS   SIGNOFF FAIL, 23 checks pass
=================================  =============  ==================================================

3. Open items
=============

- The recorded layout has no ECO repair. The ECO stage's route, now one session for each
  attempt, routed R6's repair clean in the trial R6-E3 (setup -6.1 ps at one endpoint after one
  round), which was not signed off.
- core_clk insertion and skew miss their limits at the slow corner.
- The static IR drop is 2.02%; the geometry table's own grid has not been routed.
- The views in views/ must be written again from the release layout.

4. Known limitations
====================

The limitations that reach the chip are described in the integration notes, section 10, and
those of the project in the README.
