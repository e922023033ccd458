================================
geo_assembler release 1.1 notes
================================

Release 1.1 hands geo_assembler, the geometry assembler of the pixel-detector
back-end ASIC, to chip integration as a hard block in ASAP7. It is built from one
commit of the repository by ``make signoff``, which runs the flow to GDS, writes the
hand-off views and runs the sign-off and the project's own checks. Release 1.1 is
the layout of run R12 (runs/routed_r12.rst): ``make signoff THREADS=10
FLOW_REPORTS=0`` in a clean clone of 8363905, from the tree step on, with run R10's
synthesis, floorplan and placement results in its build folder, whose inputs 8363905
does not change. The release commit's flow, constraints and RTL are 8363905's; the
commits after it add the views, the record and documents. Its whole sign-off run in
the project's checkout, with R12's views committed and ``--record``, ends SIGNOFF PASS
(29 checks), and ``signoff run signoff/geo_assembler.toml --release`` on the
same build passes (30 checks, the locked limits and the record included).
Every own check passes, ``make clock-tree`` among them, and nothing stood in
signoff/pending at the release.

Release 1.1 differs from release 1.0 (run R10) only in the clock tree step: a leaf
buffer far from its driver moves to the nearest branch of its tree, the trunk from
the core clock select keeps the fewest repeaters that hold its wires within 60 um,
and every clock buffer is SLVT (runs/tree_trials.rst, sections 6 and 7). The RTL,
constraints, floorplan and placement are release 1.0's. Release 1.0 missed the core
clock insertion at the slow corner by 4.2 ps; release 1.1 meets it with 11.0 ps in
hand. The ports, their timing budgets' form and the views' contents are unchanged;
the mean core_clk arrival at the registers is 21.0 ps lower at the slow corner
(309.6 ps, release 1.0 330.6 ps, sign-off's figures).

The repository's later commits change the RTL (design review, finding S4): the APB
crossings' data words no longer have a reset that can clear them while the other
side takes them, so a core-domain read cut by a core reset ends with PSLVERR or the
register's value. Release 1.1's netlist and views are of the RTL before that
change, whose fault they keep. No layout of the changed RTL has passed sign-off yet
(run R13, runs/routed_r13.rst). The integration notes now allow clk_hi a duty cycle
of 45% to 53% at the pin, from ``make pulse-width`` on run R13's layout, which has
not run on release 1.1's.

Runs are not bit-reproducible across clean clones (run R8, runs/routed_r9.rst,
section 2), so each release is stated on the run of its own flow.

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
             core clock pulse width at every sink (added after the release),
             four-state reset, scan shift, timing models and power by rate mode
===========  ==================================================================================

2. Figures
==========

The figures of the release layout, run R12, are given in the table below.

=================================  =============  ==================================================
Figure                             Limit          Run R12
=================================  =============  ==================================================
cells at synthesis                 100,000        70,235 by sign-off
core_clk insertion, SS / FF        380 ps         368.7 / 261.6 ps
core_clk skew, SS / FF             80 ps          79.1 / 70.9 ps
setup WNS, full / reduced / shift  0 ps           +11.9 / +225.6 / +589.7 ps at SS
hold WNS                           0 ps           +8.6 ps at FF, +25.2 ps at SS
data slew, SS                      320 ps         none over, worst 318.1 ps
clock slew, TT                     60 ps          29.3 ps
static IR drop                     2% per rail    1.65% (VSS), 1.51% (VDD) at 103.4 mW
power, full / reduced              --             103.41 / 73.83 mW (``make power-modes``)
rate switch on the layout          8 clk_lo       5.79 / 5.38 cycles at most, shortest pulse 443.5 ps
pulse width at the sinks          400 ps         not run on R12 (run R13: 405.6 ps)
timing models against flat block   10 ps          within 6.28 ps over 4,216 port paths
scan shift                         16 chains      16 of 16 pass
hold buffers                       --             4,911 (tree step 3,294, global route 1,477,
                                                  ECO 140)
sign-off verdict                   SIGNOFF PASS   SIGNOFF PASS, 29 checks pass
release bars                       pass           passes, 30 checks
=================================  =============  ==================================================

3. Open items
=============

No target of the specification is open. Two margins are thin, and one weakness of the flow
stands:

- core_clk skew is 79.1 ps at the slow corner against 80 ps, between bank 0's clock pin and the
  earliest registers. The same upper tree nets routed up to 9.3 ps a level apart in two runs of
  one placement (runs/routed_r11.rst, section 3), so a rebuild can miss it.
- setup in mode full at the slow corner is +11.9 ps, on lane 3's stage-1 to stage-2 path.
- The tree step's own check judges only the clock nets that it changes, by the placement
  estimate; a tree wire that the estimate passes can route slower (runs/routed_r10.rst,
  section 3; runs/tree_trials.rst, section 6).

4. Known limitations
====================

The limitations that reach the chip are described in the integration notes, section 10, and
those of the project in the README.
