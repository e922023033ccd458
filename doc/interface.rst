==============================
geo_assembler interface
==============================

geo_assembler takes module rows on a 256-bit AXI4-Stream slave and sends lab rows
on a 128-bit AXI4-Stream master. It is controlled over a 32-bit APB3 slave. The
stream ports follow the AMBA 4 AXI4-Stream Protocol Specification and the APB port
the AMBA 3 APB Protocol Specification. Packet formats, the pixel computation and
the row tracker are in the specification.

1. Ports
========

1.1 Port list
-------------

Every port is listed below. A budget is the external delay of the specification's
limits as max / min in ps, measured from the mean clock arrival at the block's
registers. The stream ports are on core_clk, which is clk_hi in full mode, clk_lo
in reduced mode and scan_clk in shift mode.

==============  ===  =====  =========  ============  ============  ============
Port            Dir  Width  Clock      Full          Reduced       Shift
==============  ===  =====  =========  ============  ============  ============
clk_hi          in   1      clock      0.941 ns      0.941 ns      0.941 ns
clk_lo          in   1      clock      1.600 ns      1.600 ns      1.600 ns
rst_n           in   1      async      5000 / 0      5000 / 0      4000 / 0
rate_sel        in   1      async      5000 / 0      5000 / 0      4000 / 0
rate_ack        out  1      core_clk   5000 / 0      5000 / 0      4000 / 0
s_axis_tdata    in   256    core_clk   400 / 40      680 / 40      4000 / 0
s_axis_tuser    in   32     core_clk   400 / 40      680 / 40      4000 / 0
s_axis_tvalid   in   1      core_clk   400 / 40      680 / 40      4000 / 0
s_axis_tlast    in   1      core_clk   400 / 40      680 / 40      4000 / 0
s_axis_tready   out  1      core_clk   400 / 0       680 / 0       4000 / 0
m_axis_tdata    out  128    core_clk   420 / -20     720 / -20     4000 / 0
m_axis_tuser    out  32     core_clk   420 / -20     720 / -20     4000 / 0
m_axis_tvalid   out  1      core_clk   420 / -20     720 / -20     4000 / 0
m_axis_tlast    out  1      core_clk   420 / -20     720 / -20     4000 / 0
m_axis_tready   in   1      core_clk   420 / 20      720 / 20      4000 / 0
pclk            in   1      clock      10.0 ns       10.0 ns       unused
presetn         in   1      async      5000 / 0      5000 / 0      4000 / 0
paddr           in   12     pclk       5000 / 0      5000 / 0      4000 / 0
psel            in   1      pclk       5000 / 0      5000 / 0      4000 / 0
penable         in   1      pclk       5000 / 0      5000 / 0      4000 / 0
pwrite          in   1      pclk       5000 / 0      5000 / 0      4000 / 0
pwdata          in   32     pclk       5000 / 0      5000 / 0      4000 / 0
prdata          out  32     pclk       5000 / 0      5000 / 0      4000 / 0
pready          out  1      pclk       5000 / 0      5000 / 0      4000 / 0
pslverr         out  1      pclk       5000 / 0      5000 / 0      4000 / 0
irq             out  1      pclk       5000 / 0      5000 / 0      4000 / 0
scan_clk        in   1      clock      unused        unused        10.0 ns
test_mode       in   1      constant   0             0             1
scan_en         in   1      scan_clk   constant 0    constant 0    4000 / 0
scan_in         in   16     scan_clk   no path       no path       4000 / 0
scan_out        out  16     scan_clk   low           low           4000 / 0
==============  ===  =====  =========  ============  ============  ============

The limits give 5.0 ns to every port that has no budget of its own in the rate
modes. The scan ports have no timed path there, because test_mode and scan_en are
constants. rst_n, presetn and rate_sel are asynchronous and are taken only through
two-flop synchronizers, so their budget bounds the wire to the first flop. rate_ack
is a level from a core_clk flop for receivers that synchronize it. prdata, pready,
pslverr and irq come straight from pclk flops. scan_out is forced low while
test_mode is low.

Every input is driven by a BUFx4_ASAP7_75t_R, and every output drives a 5 fF load.

1.2 Time inside the block
-------------------------

The time left inside the block is the period less the external delay and the
setup uncertainty (30, 50 and 200 ps by mode). It is given below in ps.

===============================  =====  =======  =====
Path                             Full   Reduced  Shift
===============================  =====  =======  =====
stream input to first register   511    870      5800
register to s_axis_tready        511    870      5800
register to m_axis outputs       491    830      5800
m_axis_tready to first register  491    830      5800
APB in or out                    4970   4950     5800
===============================  =====  =======  =====

For example 941 - 400 - 30 = 511 ps for a stream input at full rate. Every stream
input therefore goes to a register at the pins, and s_axis_tready and every m_axis
output come straight from a flop. For hold, an m_axis output must change no
earlier than 20 + 8 = 28 ps after the clock at the registers.

2. Stream ports
===============

2.1 Ingress
-----------

A beat is taken on a core_clk edge with s_axis_tvalid and s_axis_tready high. The
packet format is in the specification, section 2.2. s_axis_tready comes from a
flop. It is low in the cases below and high otherwise:

- during a core reset and for at least 3 core_clk cycles after it,
- while a rate switch is in progress, from the tlast of the packet in progress
  until the ports resume (section 4.3),
- while a third-band packet waits at the head of ingress and the skid buffer is
  full,
- while an even-row beat waits for the seam reads of a tile row, once the skid
  buffer is full.

The seam groups of a tile row read the even banks of the band being filled in up
to 32 consecutive cycles. s_axis_tready is therefore low for up to 32 consecutive
cycles at each seam run, and for at most 128 cycles in a pass. This is a derived
bound (specification, section 4.4).

The source may hold s_axis_tvalid high while s_axis_tready is low, as the stream
protocol allows. Under the source order rule of the specification, section 6, and
a source rate of at least 0.5 beat per cycle, s_axis_tready is low only in the
stalls above and while a third-band packet waits.

Frame numbers must continue from one run to the next. A packet is late unless its
band tag is held or later than the newest tag (specification, section 7.2), and
tags are ordered only within 2^24 tags (2^21 frames). The newest tag is cleared by
a core reset and by no register. A source that restarts its frame numbers, or
moves them on by 2^21 frames or more, must therefore be preceded by a core reset
(integration notes, section 2.4).

2.2 Egress
----------

A beat is sent on a core_clk edge with m_axis_tvalid and m_axis_tready high. Every
m_axis output comes from a flop. Once m_axis_tvalid is high it stays high with
constant data until the beat is taken, except at a core reset, which cuts the lab
row in progress. The egress sends one beat in every cycle with m_axis_tready high
while a tile row is ready, and every cycle with m_axis_tready low in steady state
costs one cycle of throughput.

3. Registers
============

3.1 Access rules
----------------

The APB3 slave decodes paddr[11:0] with word-aligned 32-bit accesses. The rules
below apply to every access.

- A register in the pclk domain (P) answers with no wait state. A transfer whose
  setup phase fell inside the APB reset starts when the reset ends, with wait
  states (section 4.4).
- A register in the core domain (C) is reached through one request and acknowledge
  channel and adds wait states. Their number depends on the phase of the clocks
  and on the sequencer's use of the table port. With the core clock running and
  no rate switch in progress, a C access completes within 16 pclk cycles of its
  setup phase, and within 32 pclk cycles when it is the first C access after an
  APB reset.
- An unmapped address, a write to a read-only register, a read of a write-only
  register and an unaligned access (paddr[1:0] not 0) complete with PSLVERR and
  change nothing.
- A C access while the core is in reset, as seen in the pclk domain, completes
  with PSLVERR and changes nothing. So does a C access that reaches the core in
  the first 63 core_clk cycles after the core reset ends. Section 4.4 gives this
  window in port terms, and the outcome of a C access in flight when the core
  enters reset.
- prdata is 0 for a write, for an access with PSLVERR and in every unused bit.
- Bits of pwdata outside a register's fields are ignored.

3.2 Register map
----------------

The registers are listed below. Dom is the clock domain, P for pclk and C for the
core.

============  ================  ===  ======  =============
Address       Name              Dom  Access  Reset
============  ================  ===  ======  =============
0x000         ID                P    RO      0x4741_0001
0x004         CTRL              C    WO      none
0x008         STATUS            C    RO      see 3.4
0x00C         IRQ_STATUS        C    RW1C    0
0x010         IRQ_ENABLE        P    RW      0
0x014         TIMEOUT           C    RW      4096
0x018         CNT_BAD           C    RO      0
0x01C         CNT_LATE          C    RO      0
0x020         CNT_RELEASE       C    RO      0
0x024         CNT_SEAM_MISSING  C    RO      0
0x040         GEO_STAGE0        P    RW      0
0x044         GEO_STAGE1        P    RW      0
0x048         GEO_STAGE2        P    RW      0
0x04C         GEO_STAGE3        P    RW      0
0x050         GEO_COMMIT        C    WO      none
0x100..0x1FC  GEO_TABLE         C    RO      undefined
============  ================  ===  ======  =============

Every other address is unmapped. P registers are reset by presetn and C registers
by rst_n. The geometry table has no reset.

3.3 CTRL (0x004)
----------------

CTRL is write-only, and a read completes with PSLVERR. Its bits are given below.
They act when the write reaches the core.

====  ==============  ======================================================
Bit   Name            Write 1
====  ==============  ======================================================
0     FLUSH           release every held band (specification, section 7.5)
1     CLEAR_COUNTERS  clear all four counters
====  ==============  ======================================================

A write of 0 to a bit does nothing. Both bits may be written together.

3.4 STATUS (0x008)
------------------

STATUS is read-only. Its bits are levels sampled when the read reaches the core.

====  ==================  =================================================
Bit   Name                Meaning when 1
====  ==================  =================================================
0     RATE                rate in use is reduced (clk_lo), equal to rate_ack
                          (section 4.3)
1     SLOT0_HELD          slot 0 holds a band
2     SLOT1_HELD          slot 1 holds a band
3     PASS_ACTIVE         a band pass is running
4     COMMIT_PENDING      a committed record is not yet in the table
5     THIRD_WAITING       a third-band packet waits at the head of ingress
====  ==================  =================================================

3.5 IRQ_STATUS (0x00C) and IRQ_ENABLE (0x010)
---------------------------------------------

IRQ_STATUS holds the flags below. A flag is set by its event, and a write of 1
clears it. IRQ_ENABLE holds an enable for each flag in the same bit.

====  ========  ===============================================================
Bit   Name      Set when
====  ========  ===============================================================
0     RELEASE   an incomplete held band is released by the timeout or a flush
1     SEAM      a pass declares the next band missing at its seam
2     BAD       a bad packet is dropped
3     LATE      a late or duplicate packet is dropped
4     COMMIT    a committed record has been written into the table
====  ========  ===============================================================

irq is a pclk-domain level, irq = OR over the bits of (IRQ_STATUS and IRQ_ENABLE).
The flags cross into the pclk domain through synchronizers, so irq follows a flag
by three or four pclk cycles. After a W1C write irq falls within four pclk cycles
of the write's completion, unless another enabled flag is set.

3.6 TIMEOUT (0x014)
-------------------

TIMEOUT[23:0] is the wait in core_clk cycles after which a waiting third-band
packet releases the oldest incomplete held band, and again after every further
TIMEOUT cycles of the same wait. 0 disables the release. The reset value is 4096.

A wait starts in the cycle w in which the packet's first beat reaches the write
stage with a third-band result. With no earlier beat in the ingress pipeline, w is
the third cycle after the edge that takes the first beat. The timeout fires in
cycles w + TIMEOUT, w + 2 TIMEOUT and so on while the packet waits, and each
release takes effect at the end of its cycle. TIMEOUT = 1 fires in every cycle of
the wait. The counter is loaded with TIMEOUT at the start of a wait and at each
firing, so a value written during a wait applies from the next firing
(specification, section 7.4).

3.7 Counters (0x018 to 0x024)
-----------------------------

The four counters are 16 bits in [15:0] and saturate at 0xFFFF. They count the
events below.

================  ============================================================
Counter           Event
================  ============================================================
CNT_BAD           a bad packet
CNT_LATE          a late or duplicate packet
CNT_RELEASE       an incomplete band released by the timeout or by a flush
CNT_SEAM_MISSING  a pass that declares the next band missing (once per pass)
================  ============================================================

A flush that releases two incomplete bands adds 2 to CNT_RELEASE.

3.8 Geometry staging and commit (0x040 to 0x050)
------------------------------------------------

GEO_STAGE0 to GEO_STAGE3 hold the words w = 0 to 3 of one record in [27:0], in the
format of the specification, section 2.4. A read returns the staged word. A write
while a commit is pending completes with PSLVERR and changes nothing.

Pending is decided for a GEO_STAGE write by the pclk side's copy of
STATUS.COMMIT_PENDING at the setup phase. The copy follows the core through a
synchronizer with no reset, two or three pclk edges late, and it keeps following
the core through an APB reset. A GEO_STAGE write set up after a STATUS read that
returned COMMIT_PENDING low is not refused. After a core reset the copy shows the
dropped commit as pending for two or three more pclk edges, and a GEO_STAGE write
in that time is refused.

GEO_COMMIT is write-only, and [3:0] is the module. A write is checked as follows.

1. When a commit is pending, the write completes with PSLVERR. The pclk side's
   copy is checked at the setup phase and the core's own flag when the request
   reaches the core.
2. When the staged record breaks the range rule, the write completes with PSLVERR
   and nothing changes. The check is made on the pclk side, on the GEO_STAGE words
   at the setup phase, and a refused commit sends no request to the core.
3. Otherwise the write completes without error, the staged record is copied for
   the module, and STATUS.COMMIT_PENDING is set. The record is written into the
   table at the first frame boundary after the request and acknowledge handshake
   of the commit has closed, and IRQ_STATUS.COMMIT is set. The staged words may
   be written again once the commit is no longer pending.

The frame boundary is before the first geometry fetch of a band-0 pass, or at once
when no band is held and no pass is active. A commit may therefore wait for a
whole frame, and longer when no band-0 pass follows. A commit still pending at a
core reset is dropped, unless its four table writes have begun, in which case they
complete through the reset. In neither case is IRQ_STATUS.COMMIT set.

3.9 GEO_TABLE (0x100 to 0x1FC)
------------------------------

GEO_TABLE is a read-only view of the 64 table words. Word (paddr - 0x100) / 4 is
word 4m + w of section 2.4 of the specification, in prdata[27:0]. A read returns
the committed contents. A write completes with PSLVERR.

4. Requests that meet
=====================

4.1 Shared resources
--------------------

The cases below are those in which two requests can meet on one address or
resource. Each is given with its outcome, or with the statement that the order is
free.

==============================================  ====================================================
Case                                            Outcome
==============================================  ====================================================
GEO_TABLE read against a sequencer fetch        The sequencer always wins the table port. The APB
                                                read waits for a cycle with no fetch and no commit
                                                write, then returns the committed word.
GEO_TABLE read against a pending commit         The read returns the old word until the commit's
                                                table write. The order of a read and a commit write
                                                of the same word is free, and the read returns the
                                                old or the new word.
commit table write against a sequencer fetch    The commit writes only at a frame boundary and holds
                                                the fetches for its four writes, so a pass never
                                                uses a partly written record.
seam read against an ingress write on one bank  The read wins. The write waits for a cycle in which
                                                the bank is not read, up to 32 cycles at a seam run
                                                (section 2.1), and s_axis_tready falls once the skid
                                                buffer is full. No beat is lost.
third-band packet                               It waits at the head of ingress with s_axis_tready
                                                low once the skid buffer is full. It is taken when a
                                                slot is freed, or after a timeout release and the
                                                pass that follows. STATUS.THIRD_WAITING is high
                                                while it waits.
duplicate of a row in flight                    The row is claimed at the last beat of the first
                                                good copy, so a later copy is dropped and counted in
                                                CNT_LATE, however close the two packets are.
packet of a released band                       It is dropped and counted in CNT_LATE, also when its
                                                first beats were taken before the release. Its
                                                beats are not written after the release.
packet of band b + 1 against a seam of band b   A packet whose last beat would allocate band b + 1
declaring b + 1 missing in the same cycle       is late and counted in CNT_LATE. Band b + 1 is not
                                                held afterwards.
release of band b + 1 by the timeout or a       The order is free. The seam group of that module
flush at the edge that writes its row 0 of      reads the row or zero. The band counts in CNT_RELEASE
module m                                        and flag RELEASE as released incomplete, because
                                                completeness is judged before that edge.
event in the cycle of CLEAR_COUNTERS            The event is counted after the clear, so the counter
                                                holds the events of that cycle.
flag event in the cycle of its W1C write        The flag stays set.
GEO_STAGE write while a commit is pending       PSLVERR, the staged word is unchanged.
GEO_COMMIT while a commit is pending            PSLVERR, the pending commit is unchanged.
TIMEOUT write while a third-band packet waits   The wait in progress keeps the value loaded at its
                                                start until the timeout next fires. The new value
                                                applies from then, or from the next wait. A wait
                                                that started with TIMEOUT = 0 releases nothing.
==============================================  ====================================================

4.2 Flush while traffic arrives
-------------------------------

A flush releases every band held before the clock edge at which it reaches the
core. A band allocated at that edge or later is not flushed, and a timeout in the
same cycle has no further effect. A packet of a released band that ends after the
release is late and is dropped, and its row reads as zero in the pass. A row 0
whose last beat is written at the edge of the flush reads as the row or as zero at
the seam of the band before, so that order is free. A packet of a later band
allocates a slot when one is free, or waits as a third-band packet. The released
bands' passes run in tag order. A pass of a flushed band whose other slot is empty
declares the next band missing at its seam instead of waiting. A timeout release at
the edge that writes a row 0 has the same free outcome as a flush (section 4.1).

4.3 Rate change during traffic
------------------------------

A change of rate_sel is seen at the ports as follows.

1. Ingress completes the packet in progress, a third-band packet included, and
   then holds s_axis_tready low. Between packets s_axis_tready is low from the
   fourth or fifth core_clk edge after the change, depending on the phase of the
   rate_sel synchronizer. A packet whose first beat is taken at or before that
   edge is completed first.
2. Egress keeps sending until ingress is at its packet boundary at the port, then
   completes the lab row in progress and holds m_axis_tvalid low.
3. The grant changes. core_clk stops for the switch time, at most 8 clk_lo cycles
   from the grant's change, and restarts on the new source.
4. rate_ack and STATUS.RATE change to the new rate two cycles of the new clock
   after its first edge, and both ports resume.

From rate_sel to rate_ack a drained switch takes at most 27.5 ns. The derivation
is in the integration notes, section 3.1.

No beat is lost or repeated, and the output is bit-exact with an unswitched run.
A change undone before the clock switch begins cancels it. A C access in the gap
waits until the core clock runs again. rate_sel is to be held until rate_ack
equals it.

4.4 Access during a reset
-------------------------

The outcome of an access in each reset case is given below. The APB reset takes
effect two or three pclk edges after presetn falls and ends two or three pclk edges
after presetn rises, through its synchronizer. The pclk side sees the core reset
and its end two or three pclk edges late in the same way.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - stream beat during a core reset
     - None is taken or sent. s_axis_tready and m_axis_tvalid are low from the first
       core_clk edge after core_rst_first rises.
   * - beat on the edge where s_axis_tready falls
     - It is taken by logic not yet in reset, and the reset then discards it.
   * - first stream beat after a core reset
     - s_axis_tready rises at the earliest 3 core_clk cycles after the core leaves
       reset, which is 6 or more core_clk edges after rst_n rises. A packet cut by the
       reset ends as a bad packet.
   * - C access during a core reset
     - PSLVERR, nothing changes.
   * - C access in flight when the core enters reset
     - A C access whose answer from the core reaches the pclk side before the pclk
       side sees the reset completes with that answer. A read then returns the
       register's value from before the reset, and the effect of a write, a
       GEO_COMMIT included, may be undone by the reset. A GEO_COMMIT undone in this
       way is dropped without IRQ_STATUS.COMMIT. Every other C access still open when
       the pclk side sees the reset completes with PSLVERR and changes nothing. No
       design can close this window of two or three pclk edges, because the pclk
       side learns of the core reset only through its synchronizer.
   * - C access just after a core reset
     - PSLVERR and nothing changes while the pclk side still sees the reset, and for
       every access that reaches the core in the first 63 core_clk cycles after
       core_rst falls (59.3 ns at full rate, 100.8 ns at reduced rate). Later
       accesses are normal. The pclk side synchronizes core_rst, not rst_n.
       core_rst falls at the third or fourth core_clk edge after rst_n rises, so
       the refusal ends at most 67 core_clk cycles after rst_n rises (63.0 ns at
       full rate, 107.2 ns at reduced rate), and 120 ns after it when the core
       switches rate just after the reset. An access whose setup phase begins
       12 pclk cycles or more after rst_n rises is normal. An earlier one may be
       refused or served.
   * - commit pending at a core reset
     - Dropped. STATUS.COMMIT_PENDING is low after the reset and IRQ_STATUS.COMMIT is
       not set. A record whose four table writes have begun is written completely, so
       the table holds the old or the new record of the module, never a mix.
   * - P access during a core reset
     - Normal, with no wait state.
   * - any access during an APB reset
     - Not completed, pready is low.
   * - transfer whose setup phase falls inside the APB reset, including one that
       starts just after presetn rises
     - Held with pready low until the APB reset ends. A transfer that is still
       presented then is served with the outcome of a normal access to the
       registers as they are after the reset. A P access completes after one more
       wait state, and a C access as the first C access after an APB reset.
   * - C write in flight when the APB reset takes effect
     - The APB transfer is not completed. The write may or may not have taken effect
       in the core, so the order is free. The APB master is reset with presetn and
       ends its transfer (integration notes, section 2.2). A master that still
       presents the transfer when the reset ends has it served again as a new
       transfer, with GEO_STAGE0 to 3 then zero, which is a known limitation.
   * - C access just after an APB reset
     - Extra wait states while the pclk side waits for the core to close the previous
       handshake, then a normal access. It completes within 32 pclk cycles of its
       setup phase with the core clock running and no rate switch in progress.
   * - rate_sel change during a core reset
     - The grant follows rate_sel, and the ports open on the new rate after the reset.
   * - rate_ack during and after a core reset
     - rate_ack has no reset value. During the reset it is loaded with the grant
       whenever core_clk runs on the granted source, so it follows the rate in use.
       With rate_sel held through the reset, rate_ack equals rate_sel when the
       minimum reset of the integration notes ends. After the reset it changes only
       at the end of a switch. STATUS.RATE is rate_ack.
