================================
geo_assembler release 1.2 notes
================================

Release 1.2 hands geo_assembler, the geometry assembler of the pixel-detector
back-end ASIC, to chip integration as a hard block in ASAP7. It is built from one
commit of the repository by ``make signoff``, which runs the flow to GDS, writes the
hand-off views and runs the sign-off and the project's own checks. Release 1.2 is
the layout of run R14 (runs/routed_r14.rst): ``make signoff THREADS=10
FLOW_REPORTS=0`` in a clean clone, from the tree step on, with run R13's synthesis,
floorplan and placement results in its build folder (R13 ran every step from
synthesis in a clean clone of d1fef9a, and no input of those steps has changed
since). Its ECO stage ran at bc9b8c6, whose flow, constraints and RTL are the
release's; the commits after it add the views, the record, documents and a build
option of ``make power-modes``' bench (5a01e54). Its whole
sign-off run in the project's checkout, with R14's views committed and
``--record``, ends SIGNOFF PASS (29 checks), and ``signoff run signoff/geo_assembler.toml
--release`` on the same build passes (30 checks, the locked limits and the record
included). Every own check passes (``make power-modes``
once its bench built, after 5a01e54), ``make clock-tree`` and ``make pulse-width``
among them. signoff/pending holds one row, whose reason
starts with 'tool:': sign-off's pulse-width item takes its widths from the cells'
Liberty arcs and does not judge the 400 ps limit, for which ``make pulse-width``
stands in.

Release 1.2 differs from release 1.1 (run R12) in the RTL and the flow:

- RTL (design review, finding S4): the APB crossing's response words and the
  request's write flag, address and data have no reset that can clear them while
  the other side takes them, and the APB reset clears the staged geometry record
  two pclk edges after the request to the core falls. A core-domain read cut by a
  core reset ends with PSLVERR or the register's value (interface description,
  section 4.4). Synthesis gives the request's fields a pclk clock gate of their own.
- Tree step: a clock gate moves only to a leaf of its own tree, the step fails if
  any register ends on another clock source, branch buffers that the legaliser
  left beside an SRAM with all their loads across it move round it, and the
  far-leaf pass counts the way round an SRAM.
- ECO stage: a clock leaf buffer whose routed input wire crosses an SRAM and reads
  over 25 ps moves to the nearest branch of its tree on its own side
  (flow/eco_clock.tcl), since the router takes some such wires round the SRAM's
  top; the repair removes no buffer.
- A new own check, ``make pulse-width``, judges the core clock's shortest high and
  low phase at every register, clock gate and macro against 400 ps. From its figure
  the integration notes allow clk_hi a duty cycle of 45% to 53% at the pin (release
  1.1's notes said 45% to 55%, which no check had judged).

The ports, their timing budgets' form and the views' contents are unchanged. The
mean core_clk arrival at the port registers is 318.0 ps at the slow corner (release
1.1: 309.6 ps), and pclk's 258.2 ps (251.5 ps): the chip balances its neighbours to
the figures of the integration notes, section 1.2.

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
             core clock pulse width at every sink,
             four-state reset, scan shift, timing models and power by rate mode
===========  ==================================================================================

2. Figures
==========

The figures of the release layout, run R14, are given in the table below.

=================================  =============  ==================================================
Figure                             Limit          Run R14
=================================  =============  ==================================================
cells at synthesis                 100,000        70,171 by sign-off
core_clk insertion, SS / FF        380 ps         370.8 / 254.1 ps
core_clk skew, SS / FF             80 ps          78.1 / 60.5 ps
setup WNS, full / reduced / shift  0 ps           +0.27 / +249.6 / +581.7 ps at SS
hold WNS                           0 ps           +3.6 ps at FF, +25.7 ps at SS
data slew, SS                      320 ps         none over, worst 315.8 ps
clock slew, TT                     60 ps          57.98 ps
static IR drop                     2% per rail    1.65% (VSS), 1.52% (VDD) at 103.6 mW
power, full / reduced              --             103.55 / 73.91 mW (``make power-modes``)
rate switch on the layout          8 clk_lo       5.80 / 5.39 cycles at most, shortest pulse 445.6 ps
pulse width at the sinks           400 ps         415.0 ps (clk_hi at 53%, slow corner)
timing models against flat block   10 ps          within 6.53 ps over 4,216 port paths
scan shift                         16 chains      16 of 16 pass, 9,189 flops on the chains
hold buffers                       --             4,572 in the final netlist (the repairs' logs:
                                                  tree step 3,184, global route 1,207, ECO 83)
sign-off verdict                   SIGNOFF PASS   SIGNOFF PASS, 29 checks pass
release bars                       pass           passes, 30 checks
=================================  =============  ==================================================

3. Open items
=============

No target of the specification is open. Three margins are thin, and one weakness of the
flow stands:

- setup in mode full at the slow corner is +0.27 ps (g3_taps[454] to lane 7's l1_even[33]).
- core_clk skew is 78.1 ps at the slow corner against 80 ps, and sign-off's clock slew
  57.98 ps at the typical corner against 60 ps, at the transposer's queue_data[471].
- The tree step judges the clock nets by the placement estimate. The router takes some clock
  wires that cross an SRAM round its top, which the estimate does not see; the ECO stage moves
  the leaves behind them after the route (three in R14), so a rebuild's insertion and skew rest
  on that step.

4. Known limitations
====================

The limitations that reach the chip are described in the integration notes, section 10, and
those of the project in the README.
