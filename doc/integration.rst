==============================
geo_assembler integration
==============================

geo_assembler is delivered as a hard block with its own routed layout,
constraints and views. The chip provides its clocks, resets, stream neighbours,
power and scan access under the conditions below. The port and register behaviour
is in the interface description, and the design in the specification.

1. Clocks
=========

The block takes four clocks. Their sources and the conditions on them are given in
the table below.

========  ==================  ============  ===================================================
Port      Source              Frequency     Conditions
========  ==================  ============  ===================================================
clk_hi    PLL A               1,062.5 MHz   duty cycle 45% to 55% at the pin, asynchronous to
                                            clk_lo
clk_lo    PLL B               625 MHz       duty cycle 45% to 55% at the pin, asynchronous to
                                            clk_hi
pclk      APB clock           100 MHz       asynchronous to all
scan_clk  tester              100 MHz       used only with test_mode = 1
========  ==================  ============  ===================================================

clk_hi and clk_lo must both run whenever the block is out of power-down, because
the glitch-free mux needs both sources to settle and to switch. The duty cycle
limit follows from the block's 400 ps pulse-width limit. At 45% a clk_hi phase is
423 ps, which leaves 23 ps for the distortion of the block's tree. The source
jitter, with the chip's own clock variation, must fit in the setup uncertainty of
30 ps (full) and 50 ps (reduced).

The stream ports are synchronous to core_clk, which the block selects inside
itself. Both stream neighbours must run on the same source as core_clk, with their
clock arrival balanced to the block's core_clk insertion at its registers. The
insertion is at most 380 ps, and its exact value is in the block's Liberty view.
The APB port is synchronous to pclk, and the APB master's clock is balanced to the
block's pclk insertion in the same way.

2. Resets
=========

2.1 Core reset
--------------

rst_n is held low for at least 32 clk_lo cycles (51.2 ns) with clk_hi and clk_lo
running. The figure is derived in the table below, for the slower source.

=======================================================  ============
Step                                                     clk_lo cycles
=======================================================  ============
mux settles from any state after power-up                8
mux switches to the rate that rate_sel selects           8
reset synchronizer (3 edges) and the two reset stages    5
sum                                                      21
requirement, with margin                                 32
=======================================================  ============

rate_sel must not change from rst_n falling until 8 clk_lo cycles (12.8 ns) later.
In that window the reset has not yet reached the rate control, so a change would
start an ordinary switch that the reset then cuts, a case that the design does not
cover. After those cycles the grant follows rate_sel freely while rst_n is low.

rst_n may be released at any time after the minimum. The block then opens ingress
at the earliest 6 core_clk edges after rst_n rises, later when it must first follow
rate_sel.

2.2 APB reset
-------------

presetn is held low for at least 4 pclk cycles (40 ns) with pclk running. Its
synchronizer takes 2 edges and the registers are reset on the third, and the
fourth cycle is margin.

The APB master is reset with presetn, and it ends any transfer in progress as the
APB protocol requires, so no transfer is presented across the APB reset. The block
serves a transfer that is still presented when its APB reset ends as a new
transfer. With a master that is not reset, a GEO_COMMIT held across the reset
would commit the staged words as they are after the reset (all zero), and a CTRL
write with FLUSH would flush twice. This is a known limitation.

2.3 Order of the resets
-----------------------

The two resets are independent, and either may be applied alone at any time. At
power-up both are applied, and their release order is free. The geometry table
has no reset, so every record is committed over APB after the core leaves reset
and before the first frame. Core-domain registers refuse every access with PSLVERR
for 63 core_clk cycles after the core leaves reset (interface description, section
4.4). Software starts its first core-domain access 12 pclk cycles or more after
rst_n rises, or repeats an access that is refused before then.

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
A commit still pending at the reset is dropped (interface description, section
4.4).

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
   last frame (m_axis_tuser lab row 255 with m_axis_tlast), and STATUS shows no slot
   held and no pass active. A flush over APB clears any band that cannot complete.
3. The switch control changes rate_sel of the block and of both neighbours.
   Each neighbour switches its own clock. The ingress source keeps s_axis_tvalid
   low, and m_axis_tready may take any value during the switch, because the block
   has no lab row to send.
4. Each neighbour resumes when it runs on the new source and sees rate_ack equal to
   rate_sel.

rate_sel is held until rate_ack equals it. The 8 clk_lo cycles of the
specification's limit are the clock gap, measured from the change of the block's
grant flop to the first edge of the new clock. From rate_sel to rate_ack a
drained switch also takes the rate_sel synchronizer, the cycles in which the
ports go quiet and the grant changes, and two cycles of the new clock for
rate_ack. The bound is derived in the table below.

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
allows 27.5 ns from a change of rate_sel to rate_ack.

3.2 rate_ack
------------

rate_ack is a level from a core_clk flop. It changes only after core_clk runs on
the new source. A receiver synchronizes it with two flops in its own clock domain.
The value is also readable as STATUS bit 0.

4. Port budgets, drivers and loads
==================================

The block's budgets are the external delays of the interface description, section
1, measured from the mean clock arrival at the block's registers. The chip meets
them as follows.

- A stream input must arrive at most 400 ps (full) or 680 ps (reduced) after the
  clock at the block's registers, and change no earlier than 40 ps after it.
- m_axis_tready must arrive at most 420 ps (full) or 720 ps (reduced) after the
  clock, and change no earlier than 20 ps after it.
- s_axis_tready leaves the block at most 941 - 400 - 30 = 511 ps (full) after the
  clock, so the ingress source has 400 ps for its wire and setup.
- The m_axis outputs leave at most 491 ps (full) after the clock, so the DMA
  neighbour has 420 ps for its wire and setup, and it may need a hold time of up to
  20 ps.
- The APB ports have 5.0 ns each way, and every port has 4.0 ns in scan shift.

Every input is timed with a BUFx4_ASAP7_75t_R driver, and every output with a 5 fF
load. The chip drives each input with at least that strength and loads each output
with no more than 5 fF, with a buffer at the block's pin where the route is long.
rst_n, presetn and rate_sel are asynchronous and need no timing relation to a
clock.

5. Pins
=======

All signal pins are on M4 to M7. The north (long) edge holds both streams in the
neighbours' order on the vertical layers M5 and M7. The ingress runs from the west
corner with s_axis_tdata[0] to [255], then s_axis_tuser[0] to [31],
s_axis_tvalid, s_axis_tready and s_axis_tlast. The egress runs the same way
from the east corner with m_axis_tdata[0] first, then m_axis_tuser and the
handshakes. The west edge holds the clocks, APB, scan, resets and rate control on
the horizontal layers M4 and M6. The exact positions are in the pin file and the
LEF of the hand-off.

The neighbours are placed so that their stream pins face the block's north edge in
the same order, so that the stream wires need no crossing.

6. Power
========

The block takes VDD and VSS from the chip's M8 and M9 grid. Its power pins are
M9 straps at a pitch of at most 50 um on each net, and the chip's M9 grid must land
on every one of them. M8 and M9 over the block carry power only. No chip signal is
routed over the block, because the block uses M1 to M7.

The block's static drop is at most 2% on each rail, counted from its own M9 pins.
The drop of the chip's grid to those pins adds to it, so the chip's budget for its
own grid is what remains of the chip's limit after the block's 2%. The block's
power is about 61 mW at full rate, of which 26.3 mW are the macros. Both figures
are estimates until the power run of the final netlist.

7. Scan
=======

The block has 16 scan chains on scan_in[15:0] and scan_out[15:0]. Scan test is
used as follows.

- test_mode = 1 puts scan_clk on the core tree and on the APB tree. scan_clk runs at
  up to 100 MHz.
- scan_en = 1 shifts, and scan_en = 0 captures on the next scan_clk edge.
- rst_n and presetn are held high during scan test. After test_mode rises, at
  least 4 scan_clk cycles pass before the first shift, so that the unscanned reset
  synchronizers hold their released state.
- clk_hi and clk_lo may run or stop during scan test. The clock mux's flops are
  not on the chains.
- scan_out is low while test_mode is low, so the chip may leave the scan outputs
  unconnected in mission mode.

The chain order and lengths are in the scan-inserted netlist of the hand-off. The
flops kept off the chains are listed in the specification, section 17, and are not
observed by scan test.

8. Hand-off views
=================

The views below are built by the Makefile from a clean checkout.

==================  ===========================================================
View                Content
==================  ===========================================================
routed database     OpenROAD database of the routed block
GDS                 layout of the block
LEF                 abstract with pins, obstructions and the M9 power pins
Liberty             timing model of the block at SS and FF
netlist             scan-inserted Verilog netlist
SPEF                parasitics of the routed block
SDC                 constraints for the modes full, reduced and shift
pin file            pin positions, edges and layers
==================  ===========================================================

The SRAM views of the kit are typical only, so every figure of the block that rests
on a macro path is an estimate. This holds for the Liberty model's timing through
the banks and for the macro power. The README states whether the block is signed
off.
