==============================
geo_assembler integration
==============================

geo_assembler is delivered as a hard block of 307.26 x 156.06 um with its own
routed layout, constraints for the modes full, reduced and shift, and the views of
section 9. Its signals use M1 to M7 and its 578 signal pins lie on M4 to M7. M8
and M9 carry power, and the supply pins are M9 straps. The chip provides its
clocks, resets, stream neighbours, power and scan access under the conditions
below. The port and register behaviour is in the interface description, and the
design in the specification.

The block is release 1.2, the layout of run R14, whose whole sign-off run ends
SIGNOFF PASS and which meets every limit of the specification. Where a figure of
the layout matters to the chip, it is given with the run that made it; the thin
margins are listed in section 10.

1. Clocks
=========

1.1 Sources
-----------

The block takes four clocks. Their sources and the conditions on them are given in
the table below.

========  ==================  ============  ===================================================
Port      Source              Frequency     Conditions
========  ==================  ============  ===================================================
clk_hi    PLL A               1,062.5 MHz   duty cycle 45% to 53% at the pin, asynchronous to
                                            clk_lo
clk_lo    PLL B               625 MHz       duty cycle 45% to 55% at the pin, asynchronous to
                                            clk_hi
pclk      APB clock           100 MHz       asynchronous to all
scan_clk  tester              100 MHz       used only with test_mode = 1
========  ==================  ============  ===================================================

clk_hi and clk_lo must both run whenever the block is in use, because the
glitch-free mux needs both sources to settle and to switch. The duty cycle limits
follow from the block's 400 ps pulse-width limit at every core clock sink. The
block's clock path lengthens the high phase and shortens the low phase by up to
27.3 ps at the slow corner, with the 5% derate (run R14, ``make pulse-width``).
At 53% a clk_hi low phase is 442.3 ps at the pin and at least 415.0 ps at the
registers, and at 45% the high phase is at least 427.7 ps (fast corner). A clk_lo
phase is at least 692 ps at the registers over 45% to 55%. The source
jitter, with the chip's own clock variation, must fit in the setup uncertainty of
30 ps (full) and 50 ps (reduced).

1.2 Insertion delay
-------------------

The stream ports are synchronous to core_clk, which the block selects inside
itself. Both stream neighbours must run on the same source as core_clk, with their
clock arrival balanced to the block's core_clk insertion at its port registers.
The APB master's clock is balanced to the block's pclk insertion in the same way.
The port budgets of section 4 count from the mean clock arrival at the block's
registers.

The specification's limit is 380 ps of insertion and 80 ps of skew in each domain.
The figures that the top must balance are
given in the table below, in ps from the clock port to the register clock pins of
the routed layout.

===========  ======  =======  ======  ========  ======  =====  ===============================
Clock        Port    Mode     Corner  Earliest  Latest  Skew   Run
===========  ======  =======  ======  ========  ======  =====  ===============================
core_clk_hi  clk_hi  full     SS      292.7     370.8   78.1   R14, ``make clock-tree``
core_clk_hi  clk_hi  full     FF      193.6     254.1   60.5   R14, ``make clock-tree``
core_clk_lo  clk_lo  reduced  SS      292.1     370.2   78.1   R14, ``make clock-tree``
core_clk_lo  clk_lo  reduced  FF      193.0     253.5   60.5   R14, ``make clock-tree``
pclk         pclk    full     SS      231.4     281.1   49.7   R14, ``make clock-tree``
pclk         pclk    full     FF      139.8     170.8   31.0   R14, ``make clock-tree``
scan_clk     --      shift    --      --        --      --     not measured on a routed run
===========  ======  =======  ======  ========  ======  =====  ===============================

The latest sinks at both corners are the gather's g1_right_select registers on one
leaf, and the earliest the ingress buffer registers behind their clock gates; the
macros' clock pins lie at 335.1 to 360.2 ps at the slow corner. The pclk tree has
a clock gate of its own for the request's fields; the latest pclk sinks are the
request and staged-record registers. The mean clock arrival at the port registers,
from which the budgets count, is given in the table below from sign-off's port
skew check of run R14, with the widest distance of one port register from that
mean.

===========  =======  ======  ============  ==============
Clock        Mode     Corner  Mean arrival  Widest distance
===========  =======  ======  ============  ==============
core_clk_hi  full     SS      318.0 ps      35.1 ps
core_clk_hi  full     TT      250.1 ps      29.7 ps
core_clk_hi  full     FF      215.4 ps      27.2 ps
core_clk_lo  reduced  SS      317.0 ps      35.1 ps
core_clk_lo  reduced  FF      214.5 ps      27.2 ps
pclk         full     SS      258.2 ps      32.7 ps
pclk         full     FF      157.5 ps      20.4 ps
===========  =======  ======  ============  ==============

The exact arcs of the ports are in the Liberty views (section 6).

2. Resets
=========

The block has two reset domains, the core on rst_n and the APB side on presetn.
Their conditions are summarized in the table below and given in the sections that
follow.

=======  ========  ==========================  ==================  ==============================
Domain   Input     Low for at least            Clocks running      First access after release
=======  ========  ==========================  ==================  ==============================
core     rst_n     32 clk_lo cycles (51.2 ns)  clk_hi and clk_lo   stream 6 core_clk edges or
                                                                   more, core register 12 pclk
                                                                   cycles or more
APB      presetn   4 pclk cycles (40 ns)       pclk                any transfer, a core
                                                                   register within 32 pclk
                                                                   cycles
=======  ========  ==========================  ==================  ==============================

The clock mux and the geometry table have no reset.

2.1 Core reset
--------------

rst_n is held low for at least 32 clk_lo cycles (51.2 ns) with clk_hi and clk_lo
running. The figure is derived in the table below, for the slower source.

=======================================================  =============
Step                                                     clk_lo cycles
=======================================================  =============
mux settles from any state after power-up                8
mux switches to the rate that rate_sel selects           8
reset synchronizer (3 edges) and the two reset stages    5
sum                                                      21
requirement, with margin                                 32
=======================================================  =============

A switch in progress when rst_n falls completes under the reset, and rate_ack
equals rate_sel when the minimum reset ends. rate_sel itself must not change from
rst_n falling until 8 clk_lo cycles (12.8 ns) later, while the reset has not yet
reached the rate control. After those cycles the grant follows rate_sel freely
while rst_n is low.

rst_n may be released at any time after the minimum. The block then opens ingress
at the earliest 6 core_clk edges after rst_n rises, later when it must first follow
rate_sel. The core's reset sequence edge by edge is in the specification,
section 14.1.

2.2 APB reset
-------------

presetn is held low for at least 4 pclk cycles (40 ns) with pclk running. Its
synchronizer takes 2 edges and the registers are reset on the third, and the
fourth cycle is margin.

The APB master is reset with presetn, and it ends any transfer in progress as the
APB protocol requires, so no transfer is presented across the APB reset. The block
serves a transfer that is still presented when its APB reset ends as a new
transfer. With a master that is not reset, a GEO_COMMIT held across the reset
can commit the staged words as they are after the reset (all zero), and a CTRL
write with FLUSH would flush twice. This is a known limitation.

2.3 Order of the resets
-----------------------

The two resets are independent, and either may be applied alone at any time. At
power-up both are applied, and their release order is free. The geometry table
has no reset, so every record is committed over APB after the core leaves reset
and before the first frame. Core-domain registers refuse every access with PSLVERR
for 63 core_clk cycles after the core leaves reset (the interface description,
section 4.4). Software starts its first core-domain access 12 pclk cycles or more
after rst_n rises, or repeats an access that is refused before then.

A core reset cuts a lab row in progress on the egress, so the next packet's tuser
changes before a tlast. The DMA neighbour either drops a row whose tuser changes
before its tlast or is reset together with the block. The ingress source may keep
sending across a core reset, because the tail of a cut packet is dropped as a bad
packet.

2.4 Frame numbers between runs
------------------------------

The row tracker keeps the newest band tag that it has allocated or declared
missing, and only a core reset clears it. Tags are ordered only within 2^24 tags,
which is 2^21 frames, of the newest band. A packet whose tag is not later than the
newest tag is dropped as late.

Frame numbers must therefore continue from one run to the next. A source that
restarts its frame numbers, or moves them by 2^21 frames or more from the last
band sent, must be preceded by a core reset (rst_n). This holds also for a frame
counter that keeps running through a long pause, which reaches 2^21 frames after
16.2 s at the full-rate pass time. Without the reset every packet is dropped as
late until the frame number passes the last one of the run before. No register
clears the newest tag.

The reset keeps the geometry table, so the records need not be committed again.
A commit still pending at the reset is dropped (the interface description,
section 4.4).

3. Rate switch
==============

3.1 Handshake with the stream neighbours
----------------------------------------

The block switches at its own packet boundaries, but the neighbours must run on
the same source as core_clk at every transfer, and the block gives no signal at
the start of its quiet interval. The chip therefore switches the rate only while
both streams are drained, in the steps below.

1. The ingress source ends at a frame boundary and holds s_axis_tvalid low.
2. The chip waits until the DMA neighbour has received the last lab row of the
   last frame (m_axis_tuser lab row 255 with m_axis_tlast), and STATUS shows no
   slot held and no pass active. A flush over APB clears any band that cannot
   complete.
3. The switch control changes rate_sel of the block and of both neighbours, and
   holds it until the block's rate_ack equals it. Each neighbour switches its own
   clock. The ingress source keeps s_axis_tvalid low, and m_axis_tready may take
   any value during the switch, because the block has no lab row to send.
4. Each neighbour resumes when it runs on the new source and sees rate_ack equal
   to rate_sel. The ingress source may then send the next frame, and the DMA
   neighbour takes lab rows again.

The 8 clk_lo cycles of the specification's limit are the clock gap, measured from
the change of the block's grant flop to the first edge of the new clock. From
rate_sel to rate_ack a drained switch also takes the rate_sel synchronizer, the
cycles in which the ports go quiet and the grant changes, and two cycles of the
new clock for rate_ack. The bound is derived in the table below.

==============================  ==================  ==================
Interval                        clk_hi to clk_lo    clk_lo to clk_hi
==============================  ==================  ==================
rate_sel synchronizer           3 x 0.941 ns        3 x 1.6 ns
ports quiet and grant flop      5 x 0.941 ns        5 x 1.6 ns
clock gap, derived bound        9.22 ns             8.56 ns
rate_ack                        2 x 1.6 ns          2 x 0.941 ns
sum                             19.9 ns (12.5)      23.2 ns (14.5)
sum with the 8-cycle gap limit  23.5 ns (14.7)      27.5 ns (17.2)
==============================  ==================  ==================

The figures in parentheses are clk_lo cycles. In the five cycles after the
synchronizer the block stops ingress, takes s_axis_tready low, stops the egress,
waits a cycle before it samples the egress's quiet flag, and changes the grant.
The synchronizer is counted at its longest, three edges. A switch controller
allows 27.5 ns from a change of rate_sel to rate_ack. The clock-mux simulation
measures a gap of 5.76 clk_lo cycles (clk_hi to clk_lo) and 5.35 (clk_lo to
clk_hi), with a shortest core_clk pulse of 470.5 ps, on zero-delay cell models
(``make clock-mux``).

3.2 rate_ack
------------

rate_ack is a level from a core_clk flop. It changes only after core_clk runs on
the new source. A receiver synchronizes it with two flops in its own clock domain.
The value is also readable as STATUS bit 0.

4. Port budgets, drivers and loads
==================================

The block's budgets are the external delays of the interface description,
section 1, measured from the mean clock arrival at the block's registers. The
chip meets them as given in the table below, as max / min where two figures are
given.

==================================  ===========  ===========  ====================================
Path at the chip                    Full         Reduced      Note
==================================  ===========  ===========  ====================================
stream input, arrival after clock   400 / 40 ps  680 / 40 ps  s_axis_tdata, tuser, tvalid, tlast
m_axis_tready, arrival after clock  420 / 20 ps  720 / 20 ps
s_axis_tready, leaves the block by  511 ps       870 ps       the source has 400 / 680 ps for its
                                                              wire and setup
m_axis outputs, leave the block by  491 ps       830 ps       the DMA neighbour has 420 / 720 ps,
                                                              and a hold time of up to 20 ps
APB ports, each way                 5.0 ns       5.0 ns
every port in mode shift            4.0 ns       4.0 ns
==================================  ===========  ===========  ====================================

For example s_axis_tready leaves at most 941 - 400 - 30 = 511 ps after the clock
at full rate. Every input is timed with a BUFx4_ASAP7_75t_R driver, and every
output with a 5 fF load. The chip drives each input with at least that strength
and loads each output with no more than 5 fF, with a buffer at the block's pin
where the route is long. rst_n, presetn and rate_sel are asynchronous and need no
timing relation to a clock.

5. Pins
=======

Both streams lie on the north (long) edge in the neighbours' order, on the
vertical layers M5 and M7. The clocks, APB, resets, rate control and scan lie on
the west edge, on the horizontal layers M4 and M6. Neighbouring pins alternate
between the two layers of their edge, starting with M5 at each corner of the north
edge and with M4 at the north end of the west edge. The east and south edges have
no pins.

The figures below were read from the pin table that the views generate
(``make view-pins``, flow/views/pins.tcl) on run R6's placed database; the views of runs R7, R10, R12 and R14 give the same table. The pins are
fixed at the floorplan, and its floorplan database gives the same table. Coordinates are the centres of the pin shapes in um from the die's
lower left corner. Every north pin is at y = 155.964 um and every west pin at
x = 0.096 um. A pin shape is 0.024 x 0.192 um on M4 and M5 and 0.032 x 0.192 um
on M6 and M7, 0.192 um deep into the die. The full table, one row for each pin
with its direction, layer, side and coordinates, is the generated pin table of the
hand-off views.

5.1 North edge
--------------

The north groups are given in the table below, each in its order from its corner.
The ingress runs eastwards from the west corner and the egress westwards from the
east corner.

=============================  ====  =========================  =========  =========
Group, in order                Pins  First and last pin         First x    Last x
=============================  ====  =========================  =========  =========
s_axis_tdata                   256   [0] to [255]               4.140      151.056
s_axis_tuser                   32    [0] to [31]                151.596    169.488
s_axis handshakes              3     tvalid, tlast, tready      170.028    171.180
m_axis_tdata                   128   [0] to [127]               303.084    229.968
m_axis_tuser                   32    [0] to [31]                229.356    211.536
m_axis handshakes              3     tvalid, tlast, tready      210.924    209.772
=============================  ====  =========================  =========  =========

Neighbouring north pins are 0.540 and 0.612 um apart in turn, 0.576 um on average
and 1.152 um on each layer, because each pin is placed on the nearest track of its
layer. The 38.6 um between s_axis_tready and m_axis_tready are free. The
neighbours are placed so that their stream pins face the block's north edge in
the same order, so that the stream wires need no crossing.

5.2 West edge
-------------

The west pins run from the north end southwards in the order of the table below,
at 0.380 and 0.388 um in turn (0.384 um on average, 0.768 um on each layer),
without a gap between the groups.

=============================  ====  =========================  =========  =========
Group, in order                Pins  First and last pin         First y    Last y
=============================  ====  =========================  =========  =========
paddr                          12    [0] to [11]                151.884    147.664
psel, penable, pwrite          3     psel to pwrite             147.276    146.508
pwdata                         32    [0] to [31]                146.128    134.220
prdata                         32    [0] to [31]                133.840    121.932
pready, pslverr, irq           3     pready to irq              121.552    120.784
clocks, resets and mode        9     pclk to test_mode          120.396    117.324
scan_en                        1     scan_en                    116.944    116.944
scan_in                        16    [0] to [15]                116.556    110.800
scan_out                       16    [0] to [15]                110.412    104.656
=============================  ====  =========================  =========  =========

The clock, reset and mode pins are given one by one in the table below.

==========  =========  =====  =========
Pin         Direction  Layer  y (um)
==========  =========  =====  =========
pclk        input      M4     120.396
presetn     input      M6     120.016
clk_hi      input      M4     119.628
clk_lo      input      M6     119.248
scan_clk    input      M4     118.860
rst_n       input      M6     118.480
rate_sel    input      M4     118.092
rate_ack    output     M6     117.712
test_mode   input      M4     117.324
==========  =========  =====  =========

6. Timing models
================

6.1 How the models are made
---------------------------

The block has one Liberty view for each corner, library geo_assembler_slow (SS)
and geo_assembler_fast (FF), each with the cell geo_assembler. ``make views``
writes each in its own OpenROAD session that reads only that corner's libraries,
because with a second corner loaded the fast model would take the slow
clock-to-output and hide hold misses at the top. Each session reads the final
database and that corner's SPEF extracted from the routed layout. ASAP7 has one set
of extraction rules, which serves both corners. OpenSTA's write_timing_model then
writes the model from constraints with clk_hi and clk_lo together
(flow/views/model.sdc), so that it holds the arcs of both rates. A second model of
each corner, geo_assembler_slow_min and geo_assembler_fast_min, holds the earliest
delays for hold at the top (``read_liberty -min``).

Three steps differ from a plain run of the command, each for a reason given below.

- The constraints are read as before the clock tree, without the generated clocks
  at the mux output, because the model keeps only clocks defined on ports. clk_hi
  and clk_lo then reach the core through the mux gates with the latency of
  core_clk_hi and core_clk_lo, so every core port arc is related to clk_hi and to
  clk_lo, and every APB arc to pclk.
- write_timing_model drops the derates from the setup and hold checks, so their
  values are replaced by the margins under the mode's derates, tabled over the
  input transition. Each clock-to-output table is moved to the arrival at the
  mode's 5 fF load.
- The mode's constraints are read without set_driving_cell. The command would
  count an input's driving cell into every arc from that port, about 25 ps in a
  clock arc, and the top sets its own drivers.
- Each ASAP7 library with the clock gate's falling arc condition
  ((ENA) + (!ENA * SE)) is read from a copy without it. The condition turns the
  arc off once the enable is held at 1, and the core clock would lose its
  insertion through the mux.

The step fails when the model holds no cell geo_assembler or no arc from clk_hi
or from pclk. ``make views-check`` times each model in a wrapper with the port
budgets of modes full and reduced against the flat routed block, one corner a
session, and fails on a port path that differs by more than 10 ps. On run R14's
layout the largest difference of the 4,216 port paths is 6.53 ps, on pslverr's
setup from pclk at the slow corner (R12 6.28 ps, R10 6.15 ps). The committed models
in views/ were written from R14's layout. A
port buffer far from its pin leaves a long wire on the port net, which a model
takes as a lumped load: on run R7's first ECO layout, with the buffer of
s_axis_tdata[0] 90 um from its pin, that port differed by 13.3 ps. The ECO stage
now moves every port buffer more than 40 um from its pin to the pin.

6.2 What the models leave out
-----------------------------

The models cover the ports of modes full and reduced at SS and FF. What they leave
out is given in the table below, with what the top does instead.

=================================  ==============================================================
Left out                           At the top
=================================  ==============================================================
mode shift, scan_clk and the scan  timed with the block's netlist, SPEF and mode SDC, with the
ports                              4.0 ns budgets of mode shift
driving cells of the inputs        the top's own drivers
rst_n, presetn, rate_sel and       no timing relation to a clock, because each is taken by a
rate_ack                           synchronizer
paths inside the block             timed by the block's sign-off
a typical corner                   none
=================================  ==============================================================

The SRAM views of the kit are typical only, so every figure of the block that rests
on a macro path is an estimate. No port arc passes through a macro, because every
stream and APB port is registered at the block's edge.

7. Power
========

7.1 Supply pins
---------------

The block takes VDD and VSS at its M9 straps, which run vertically over the whole
core height. The straps of run R6's floorplan database are given in the table
below, in um; run R7's LEF gives the same.

=====  =====  ======  =====  ================  ==================  =====  ================
Net    Layer  Straps  Width  First strap (x)   Last strap (x)      Pitch  y
=====  =====  ======  =====  ================  ==================  =====  ================
VSS    M9     14      1.600  3.360 to 4.960    284.160 to 285.760  21.60  2.151 to 153.909
VDD    M9     14      1.600  5.460 to 7.060    286.260 to 287.860  21.60  2.151 to 153.909
=====  =====  ======  =====  ================  ==================  =====  ================

The chip's M9 grid must land on every strap. M8 and M9 over the block carry power
only. No chip signal is routed over the block, because the block uses M1 to M7.

7.2 Grid and feed model
-----------------------

The block's grid is given in the table below. Each pitch holds one strap of each
net.

=====  ==============  =========  =========  ==========================================
Layer  Direction       Width      Pitch      Role
=====  ==============  =========  =========  ==========================================
M1,    rows            0.018 um   0.54 um    cell rails
M2
M5     vertical        0.120 um   5.40 um    over the rows and the macros, which join on
                                             their M4 supply pins
M6     horizontal      0.288 um   5.40 um    mesh
M7     vertical        0.544 um   10.80 um   mesh
M8     horizontal      1.600 um   21.60 um   the top's power over the block
M9     vertical        1.600 um   21.60 um   the block's supply pins
=====  ==============  =========  =========  ==========================================

Over the geometry table, the smallest macro, M5 straps on a 1.08 um pitch and M6
straps on a 2.16 um pitch replace the core's M5 and M6 straps (specification,
section 16.2), joined to the core's M7 straps.

The static IR analysis of the sign-off feeds each net at the block's own M9 pins
and counts no resistance of the chip's grid. It runs at the 0.70 V of the typical
corner, at the power of the workload test=workload_full on the final netlist with
its parasitics, at full rate. The SRAM macros enter at the fixed powers of the
specification's limits, because their views are typical only. The figures are
given in the table below.

=========================================  ======================================  ==============
Figure                                     Value                                   Run
=========================================  ======================================  ==============
macro power (8 x 2.5, 4 x 1.5, 1 x 0.3)    26.3 mW                                 assumed
block power, specification's estimate      61 mW, 88 mA at 0.70 V                  estimate
block power at test=workload_full          103.6 mW, about 148 mA at 0.70 V        R14
block power, mode reduced, its workload    73.9 mW (``make power-modes``)           R14
static drop, worst node                    1.65% (11.6 mV) on VSS and 1.52%        R14
                                           (10.6 mV) on VDD, at the geometry
                                           table macro, (9.475, 119.808) um
static drop, every other node              at most 1.07% (7.46 mV)                 R5
limit, each rail                           2%                                      specification
=========================================  ======================================  ==============

The block's drop is counted from its own M9 pins. The drop of the chip's grid to
those pins adds to it, so the chip's budget for its own grid is what remains of the
chip's limit after the block's share, which is 1.65% in run R14.

8. Scan
=======

8.1 Chains
----------

The block has full scan in 16 chains. Chain n runs from scan_in[n] to scan_out[n].
The flow swaps every flop for a scan flop (SDFH) before placement and stitches the
chains by location after the first placement, so the RTL and the synthesis netlist
have no chains and the scan-inserted netlist of the hand-off has them. The chain
figures are given in the table below.

======  ==========  ========================  ======================================  =========
Run     Scan flops  Lengths                   Lockup latch                            Load time
======  ==========  ========================  ======================================  =========
F1      8,932       15 of 559, chain 15 547   one                                     5.59 us
R6      9,188       15 of 575, chain 15 563   one, in chain 0 after 193 APB flops     5.75 us
R7      9,188       15 of 575, chain 15 563   one, in chain 0                         5.75 us
R10     9,188       15 of 575, chain 15 563   one, in chain 0                         5.75 us
R12     9,188       15 of 575, chain 15 563   one, in chain 0                         5.75 us
R14     9,189       15 of 575, chain 15 564   one, in chain 0                         5.75 us
======  ==========  ========================  ======================================  =========

The R6 figures are from its chain file, written when the chains were stitched, and the R7, R10, R12 and R14 lengths from ``make scan-shift`` on their final netlists.
Every chain starts and ends at the west edge, runs east along the lower half of a
band of the core and back west along its upper half. The APB flops lead chain 0
and pass to its core flops through the lockup latch (DLLx1, open while its clock
is low, on the APB tree's clock), because the core and APB trees are balanced
separately. The ASAP7 scan flop has only an inverted output, so every stage
inverts. The latch does not invert and adds no shift cycle.

Every clock gate of the core takes scan_en on its test enable, so every gated
clock runs while shifting. The clock mux's own gates are not opened by scan_en.

8.2 Flops left off the chains
-----------------------------

The 27 flops in the table below are kept off the chains (run R6). None of them is
observed in scan test.

=====================================================  =====  ===================================
Flops                                                  Count  Reason
=====================================================  =====  ===================================
clock mux enables, grants and their synchronizers      10     they run on clk_hi and clk_lo, and
                                                              shifting them would glitch the clock
core reset synchronizer and the core_rst stage         3      shifting them would pulse the core
                                                              reset
APB reset synchronizer                                 2      shifting them would pulse the APB
                                                              reset
first stages of the other synchronizers                12     each feeds only its second stage
=====================================================  =====  ===================================

8.3 Test mode and gating
------------------------

test_mode = 1 puts scan_clk on the core tree and on the APB tree through the test
clock selects. Each scan_in passes an AND gate with test_mode before the first
flop of its chain, and each scan_out an AND gate after the last. scan_in is
therefore ignored while test_mode is low, and scan_out is low, so the chip may
leave the scan outputs unconnected in mission mode. clk_hi and clk_lo do not reach
the core while test_mode is high.

The SRAM enables are not gated in test mode, so shift and capture can write every
macro, the geometry table included. The stream, APB and rate_ack outputs follow the
scan flops during scan test, so the neighbours ignore them until the block is reset.

8.4 Shift protocol
------------------

Scan test follows the steps below.

1. rst_n and presetn are held high during the whole of scan test, so that the
   unscanned reset flops hold their released state.
2. test_mode is set to 1, and at least 4 scan_clk cycles pass before the first
   shift. scan_clk runs at up to 100 MHz.
3. scan_en = 1 shifts. scan_in is driven after a falling edge of scan_clk and
   scan_out is sampled on a falling edge. The bit driven before rising edge n
   leaves a chain of L flops after edge n + L - 1, inverted when L is odd. Every
   chain of F1, R6 and R7 has an odd length, so every scan_out is the inverse of its
   scan_in.
4. scan_en = 0 captures on the next scan_clk edge, and scan_en = 1 then unloads
   the chains while the next pattern is loaded.
5. After scan test, test_mode returns to 0 and both resets of section 2 are
   applied, and every geometry record is committed again.

The shift through every chain is simulated on the final netlist by
``make scan-shift`` (16 of 16 chains pass on runs R7, R10, R12 and R14). Capture is not simulated by
the project.

9. Hand-off views
=================

The views below are built by ``make views`` from the final database of a clean
checkout.

==================  ===========================================================
View                Content
==================  ===========================================================
routed database     OpenROAD database of the routed block
GDS                 layout of the block
LEF                 abstract with pins, obstructions and the M9 power pins
Liberty             timing model of mode full at SS and FF (section 6)
netlist             scan-inserted Verilog netlist, with and without supplies
SPEF                parasitics of the routed block at SS and FF
SDC                 constraints of the modes full, reduced and shift, as committed
                    and as written on the final netlist
pin table           every signal pin with its direction, layer, side and
                    coordinates, generated by ``make view-pins``
scan chain file     chain, position, instance and cell of every chain element
==================  ===========================================================

10. Known limitations
=====================

Run R14's whole sign-off run ends SIGNOFF PASS, and the layout meets the
specification's limits on the core clock tree, with the margins given in the table
below. Release 1.0 (run R10) missed the insertion at the slow corner (384.2 ps).

=======================  ==============  ========================================================
Item                     Limit           Run R14
=======================  ==============  ========================================================
core_clk insertion       380 ps          370.8 ps (SS), 254.1 ps (FF), at g1_right_select[67]
core_clk skew            80 ps           78.1 ps (SS), 60.5 ps (FF), 1.9 ps in hand at SS
setup, mode full, SS     0 ps            +0.27 ps
clock slew, TT           60 ps           57.98 ps at the transposer's queue_data[471]
=======================  ==============  ========================================================

The stream neighbours balance to the block's core_clk insertion at the port
registers (section 1.2), whose mean lies at 318.0 ps at the slow corner in
release 1.2 (309.6 ps in release 1.1, 330.6 ps in release 1.0).

The limitations of the function at the chip are the following.

- No register clears the row tracker's newest band tag, so a source that restarts
  its frame numbers, or moves them by 2^21 frames or more, must be preceded by a
  core reset (section 2.4).
- An APB master that is not reset with presetn and keeps presenting a transfer
  through the reset has it served a second time (section 2.2, the design review,
  finding F3).
- The APB tree is delayed by 8 buffers so that its registers meet the core's in
  scan capture, so pclk's insertion is 231.4 to 281.1 ps at the slow corner
  (run R14).
- Every figure that rests on the typical-only SRAM views is an estimate, which
  holds for the macro power of section 7.2.
