=================================
geo_assembler specification
=================================

1. Function
===========

The geometry assembler takes the row packets of a 16-module pixel detector,
reassembles them into eight-row bands and resamples every band onto the lab
grid. Each lab pixel is a bilinear interpolation of four source pixels, with the
inverse placement and edge overlap weights of its module. The block is one flat
partition, ``geo_assembler``, in ASAP7. One layout serves full rate, reduced rate
and scan shift.

Packets arrive on a 256-bit AXI4-Stream slave in any module order. Lab rows leave
on a 128-bit AXI4-Stream master to the DMA neighbour. Control, status and the
geometry table are reached over a 32-bit APB3 slave.

The main figures of the design are listed below.

=============================  ==========================================================
Item                           Value
=============================  ==========================================================
Core clock                     1,062.5 MHz (full), 625 MHz (reduced)
Lanes                          8
Throughput                     1 lab pixel per lane per core_clk cycle
Lab pixel rate                 8.5 Gpixel/s (full), 5.0 Gpixel/s (reduced)
Frame time                     8,192 cycles, 7.71 us (full), 13.1 us (reduced)
Reassembly banks               8 x fakeram_256x128 (two slots of four)
Transposer banks               4 x fakeram_256x64 (two halves of two)
Geometry table                 1 x fakeram7_64x28
Standard cells                 70,317 at synthesis, 9,380 um2 (section 15.4)
Core outline                   44,627 um2 at 2:1, 53.1% utilization at floorplan
Signal pins                    454 north, 124 west
=============================  ==========================================================

The frame time is 8 band passes of 1,024 cycles (section 5).

The block contains the units below. Each unit is in its own RTL file.

============  ======================================================================================
Unit          Function
============  ======================================================================================
ingress       AXI4-Stream slave, skid buffer, header check, bank write of two banks per beat
row tracker   two slots with band tag and 128-bit row mask, allocation, release, third-band hold,
              timeout and flush
sequencer     band pass order, geometry fetch, one group of 8 lab pixels per cycle
gather        window address, bank read and 32:1 tap select into the tap registers of each lane
lanes         8 copies for fractions, bilinear interpolation, edge weight and rounding
transposer    four banks in two halves, turns module-major groups into whole lab rows
egress        AXI4-Stream master, output queue, tuser and tlast
registers     APB3 slave in the pclk domain, core-domain registers, geometry table port, counters,
              irq
clocking      glitch-free clk_hi and clk_lo mux, test clock selects, reset synchronizers
rate control  rate switch sequence, clock grant, rate_ack
============  ======================================================================================

2. Data formats
===============

2.1 Detector and lab raster
---------------------------

The detector has 16 modules of 64 x 64 unsigned 16-bit pixels on a lab raster of
256 x 256 pixels. Module m = 4t + j lies in tile row t (0 to 3) and tile column j
(0 to 3). It owns lab columns 64j to 64j + 63 and lab rows 64t to 64t + 63.

Band b (0 to 7) is module rows 8b to 8b + 7, so a frame has eight bands. The band
tag is {frame[21:0], b[2:0]}, 25 bits. Tags are compared by serial-number
arithmetic modulo 2^25. Tag A is later than tag B when (A - B) mod 2^25 lies in
1 to 2^24 - 1. The tag after band 7 of frame f is band 0 of frame f + 1.

2.2 Ingress packet
------------------

An ingress packet is one module row of 64 pixels in four beats. The fields are
given in the table below.

===================  ============================================================================
Field                Content
===================  ============================================================================
beat k (0 to 3)      pixels 16k to 16k + 15 of the row, pixel 16k + i in s_axis_tdata[16i+15:16i]
s_axis_tlast         high on beat 3 only
s_axis_tuser[5:0]    module row (0 to 63), so the band is [5:3] and the row within the band [2:0]
s_axis_tuser[9:6]    module
s_axis_tuser[31:10]  frame
s_axis_tuser         the same value on all four beats
===================  ============================================================================

A packet is bad when tlast comes on a beat other than the fourth, when the fourth
beat has no tlast, or when tuser changes within the packet. A packet without
tlast on its fourth beat runs to the next tlast, and all its beats are one bad
packet. The classes of a good packet (held, new, late, duplicate, third band) are
defined by the row tracker in section 7.

2.3 Egress packet
-----------------

An egress packet is one lab row of 256 pixels in 32 beats. The fields are given in
the table below.

===================  ===================================================================
Field                Content
===================  ===================================================================
beat n (0 to 31)     lab columns 8n to 8n + 7, column 8n + i in m_axis_tdata[16i+15:16i]
m_axis_tlast         high on beat 31 only
m_axis_tuser[7:0]    lab row (0 to 255)
m_axis_tuser[29:8]   frame
m_axis_tuser[31:30]  zero
m_axis_tuser         the same value on all 32 beats
===================  ===================================================================

Lab rows leave in band-pass order. Passes run in tag order. In the pass of band b
of frame f the tile rows t = 0 to 3 follow each other, and in each tile row the
lab rows 64t + 8b + r for r = 0 to 7 are sent in order.

2.4 Geometry record
-------------------

The geometry table holds 64 words of 28 bits, four for each module, at word
address 4m + w. The fields are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 8 12 50 30

   * - w
     - Field
     - Format
     - Accepted range
   * - 0
     - u0
     - [21:0] unsigned Q6.16, source column of the footprint's first pixel (x = 0)
     - [27:22] = 0
   * - 1
     - v0
     - [7:0] unsigned fraction, v0 = [7:0] / 256
     - [27:8] = 0, so 0 <= v0 < 1
   * - 2
     - s
     - [27:0] signed two's complement Q.16 column step
     - -65536 <= s <= 65536
   * - 3
     - weights
     - [6:0] left, [13:7] right, [20:14] top, [27:21] bottom, unsigned, 64 is unity
     - any

A record must also meet the range rule below, where u63 is the source column of
the last pixel of the footprint:

    u63 = u0 + 63 s, with 0 <= u63 <= 64 x 65536 - 1 = 4,194,303.

Because u is linear in x and u0 is at most 2^22 - 1 by its field, every u of the
footprint then lies in 0 to 2^22 - 1, which is inside the module. A record that
breaks the range is refused at its commit (section 11).

The range of v0 has a reason. With v0 below one pixel, lab row 64t + y always
reads source rows y and y + 1, so band b produces exactly lab rows 8b to 8b + 7
of every module. A negative v0 would move a band's seam row into the next band's
lab rows.

3. Lab pixel computation
========================

3.1 Formulas
------------

Lab pixel (X, Y) belongs to module m = 4t + j with t = Y >> 6 and j = X >> 6.
Its position in the footprint is x = X & 63 and y = Y & 63. The pixel is
computed from the record of module m with the steps below. Every step is exact
integer arithmetic.

========  ==========================================================
Value     Formula
========  ==========================================================
u         u0 + s x (Q6.16, 0 <= u < 2^22 by the range rule)
c         u[21:16], 0 to 63
fu        u[15:8], so the low 8 bits of the fraction are truncated
cr        min(c + 1, 63)
top       y
bottom    min(y + 1, 63)
fv        v0[7:0]
h(row)    256 P(row, c) + fu (P(row, cr) - P(row, c))
vv        256 h(top) + fv (h(bottom) - h(top))
ip        (vv + 32768) >> 16
out       min(65535, (ip w + 32) >> 6)
========  ==========================================================

P(row, col) is the stored source pixel. A row that is missing (section 7) reads
as 0 in every column.

The weight w is 64 for an interior pixel. A pixel with x = 0 uses the left weight,
x = 63 the right weight, y = 0 the top weight and y = 63 the bottom weight. A
corner pixel uses the smaller of its two edge weights.

Two shortcuts are bit exact and may be used. At y = 63 the bottom row equals the
top row, so fv may be forced to 0. At c = 63 the right column equals c, so fu may
be forced to 0.

3.2 Word widths
---------------

The widths below follow from the ranges of section 3.1.

===========  ===========  =====================================
Value        Bits         Range
===========  ===========  =====================================
h            24           0 to 16,776,960
vv           32           0 to 4,294,901,760
ip           16           0 to 65535
ip w         23           0 to 8,322,945
out          16           saturated at 65535
===========  ===========  =====================================

3.3 Source rows and the seam
----------------------------

Lab row y = 8b + r of a module reads source rows y and y + 1. For r = 0 to 6 both
rows are in band b. For r = 7 and b < 7 the bottom row is module row 8b + 8, which
is row 0 of band b + 1. This is the seam row, and it is read from the slot that
holds band b + 1. For b = 7 and r = 7 the row is module row 63, its bottom row is
clamped to 63, and the pixel has no dependency on another band.

4. Reassembly banks
===================

4.1 Bank map
------------

Each slot s (0 or 1) uses four fakeram_256x128 banks, indexed by the row parity p
and the parity q of the 8-pixel group. The bank index is 4s + 2p + q. Group g of a
row holds pixels 8g to 8g + 7, with pixel i of the group in bits [16i+15:16i] of
the word. The word address in a bank is given below, where row is the row within
the band (0 to 7) and g is the group (0 to 7):

    address = {module[3:0], row[2:1], g[2:1]}, 8 bits.

A bank holds 16 modules x 4 rows x 4 groups = 256 words, which is its depth.

4.2 Writes
----------

Beat k of a row carries groups 2k and 2k + 1. It writes group 2k
(s_axis_tdata[127:0]) to bank (s, p, 0) and group 2k + 1 (s_axis_tdata[255:128])
to bank (s, p, 1), both at address {module, row[2:1], k}. The write data therefore
needs no multiplexer. A band of 16 modules x 8 rows x 4 beats takes 512 beats.

4.3 Window reads
----------------

A group of 8 lanes reads a window of two rows and two adjacent groups. The rows are
the top and bottom rows of section 3.1. The groups are K = cmin >> 3 and K + 1,
where cmin is the smallest c over the 8 lanes (lane 0 when s >= 0, lane 7 when
s < 0). Every c and cr of the group lies in groups K and K + 1, which is shown as
follows. Across 7 lane steps u changes by at most 7 x 65536 because abs(s) <= 1,
so the largest c is at most cmin + 7, and every cr is at most cmin + 8 <= 8K + 15,
the last pixel of group K + 1. When K = 7, cr is clamped into group 7 and K + 1 is
not read.

The two rows have opposite parity and the two groups have opposite parity, so the
window touches each of the four banks (p, q) exactly once. All lanes share the one
window, so one read per bank per cycle serves the whole group. A seam row is read
from the even banks of the other slot, so a seam group also reads each bank once.

4.4 Read and write conflicts
----------------------------

A lane read always wins a bank. An ingress beat whose bank is being read is held
until a cycle in which it is not, and s_axis_tready falls once the skid buffer is
full. Reads of the slot in its pass never meet a write (section 7.2), so conflicts
occur only in seam groups, which read the even banks of the slot being filled. The
32 seam groups of a tile row issue in consecutive cycles when nothing stalls, so an
even-row beat can wait for up to 32 cycles. A pass has 4 x 32 = 128 seam groups,
so an ingress that delivers a band's 512 beats needs at most 512 + 128 = 640
cycles of the 1,024-cycle pass.

5. Band pass
============

5.1 Order
---------

A band is processed as soon as it is complete or released (section 7). Its pass
issues one group of 8 lab pixels per cycle in the order below:

    for t in 0 to 3:
        for j in 0 to 3, r in 0 to 6, g in 0 to 7: group (m = 4t + j, r, g)
        for j in 0 to 3, g in 0 to 7: group (m = 4t + j, r = 7, g)

Lane k of a group computes lab pixel x = 8g + k of lab row 64t + 8b + r. A group
never spans two modules. The seam rows (r = 7) come last in each tile row, so that
row 0 of band b + 1 has as long as possible to arrive.

5.2 Derived figures
-------------------

The figures below follow from the order of section 5.1.

=========================================  =========================================================
Figure                                     Derivation
=========================================  =========================================================
224 groups before the seams of a tile row  4 modules x 7 rows x 8 groups
32 seam groups per tile row                4 modules x 8 groups
256 groups per tile row                    224 + 32
1,024 groups per pass                      4 tile rows x 256
first seam at cycle 224 of the pass        the seams of tile row t occupy cycles 256t + 224 to 256t
                                           + 255
512 ingress beats per pass                 one band of the next pass, 16 x 8 x 4 beats
1,024 egress beats per pass                32 lab rows x 32 beats, so the egress is busy in every
                                           cycle
8,192 lab pixels per pass                  1,024 groups x 8 lanes = 16 modules x 8 rows x 64 pixels
=========================================  =========================================================

Ingress therefore needs an average of 0.5 beat per cycle, and egress needs one
beat per cycle. Every cycle with m_axis_tready low in steady state costs one
cycle of throughput. A source that averages only 0.5 beat per cycle has no
margin, because the next band can enter only after the pass before it frees its
slot (P9), and it must then be complete, seam stalls included, within the 1,024
cycles of the current pass.

The testbench's workload prints FIGURE lab_pixels_per_lane_cycle, and it must be
1.0 in both rate modes. The workload sends two frames in the order of section 6,
with the modules of each row in a random order, and offers one beat in every
core_clk cycle. m_axis_tready is held high. The figure is the egress beats over
the core_clk cycles from the first beat of the second pass to the last beat of the
fifteenth, so the first and the last of the 16 passes are outside the window.

5.3 Issue conditions
--------------------

A group is issued at G0 (section 8) when all of the following hold:

- the pass's band is complete or released,
- a seam group's row 0 of band b + 1 is available by the seam rule of section 7.6,
- the transposer has a credit for the group (section 9.3),
- no committed geometry record is being written into the table (section 11).

A stall holds the group at G0. Groups already issued always complete.

6. Source order contract
========================

The detector reads all modules out row by row. The block relies on the order rule
below:

    No module's row r + 1 (counted over frames) is sent before every module's
    row r. Within one row the modules arrive in any order.

Under this rule band b + 1 begins to arrive when band b is complete, which is when
pass b can start. Its 16 row-0 packets are 64 beats, so at full beat rate they are
in the banks by cycle 64 of pass b plus the write latency, ahead of the first seam
at cycle 224. This leaves 160 cycles for the source's gaps and the write path.
Band b + 1 is complete before any packet of band b + 2 arrives, and a packet of
band b + 2 waits only for pass b to end.

A source that breaks the rule does not hang the block, because the timeout of
section 7.4 releases the incomplete band. It does cost throughput, and the
released rows read as zero.

7. Row tracker
==============

7.1 State
---------

The row tracker keeps the state below.

===================  ====================================================================
State                Content
===================  ====================================================================
held (per slot)      the slot holds a band
tag (per slot)       the band tag of section 2.1
mask (per slot)      128 bits, bit = module x 8 + row, set at the clock edge at which the
                     row's last beat is written into the bank (P6)
released (per slot)  the band runs its pass with its missing rows read as zero
flushed (per slot)   the band was released by a flush
older slot           the slot allocated first
newest tag           the latest tag allocated or declared missing since reset, with a
                     valid bit
claim                the row and slot claimed at a packet's last beat, held until that
                     beat is written into the bank or the slot is freed
===================  ====================================================================

Allocation is in arrival order, so the older held slot always has the earlier tag.
At most one claimed row is on its way to the banks, because the bank write
register holds one beat and a claimed row's last beat is in the bank before the
next packet's last beat is checked (P7). After a core reset both slots are empty
and the newest tag is invalid.

7.2 Packet classes
------------------

Every packet is looked up by its band tag T, module and row when its first beat
reaches the check stage, and the result is kept for its later beats. Every beat is
written into the slot chosen by that lookup, at the address given by the first
beat's tuser, and beats after the fourth are not written (P4). The classes of a
good packet and their outcomes are given below.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Class
     - Condition at the first beat
     - Outcome
   * - held
     - T is held and not released, and the row is neither claimed nor written
     - beats written, row claimed at the last beat, mask bit set when the last
       beat is in the bank
   * - new
     - T is later than the newest tag and a slot is free
     - beats written into the free slot, which is allocated at the last beat
       with newest tag = T, and the row claimed
   * - duplicate
     - T is held and not released, and the row is claimed or written (P2)
     - dropped, CNT_LATE + 1, flag LATE
   * - late
     - T is held and released (P1), or T is not held and not later than the
       newest tag
     - dropped, CNT_LATE + 1, flag LATE
   * - third band
     - T is later than the newest tag and both slots are held
     - waits at the head of ingress and repeats its lookup until a slot is free
       (section 7.3)

When both slots are free, slot 0 is allocated first. A claimed row counts as
written for the duplicate check, so a second copy of a row is a duplicate from the
cycle after the first copy's last beat, although its mask bit is set later.

At the last beat the kept result is checked again (P3). A held result claims the
row only if the slot still holds the band and the band is not released. A new
result allocates the kept slot only if that slot is still free, T is still later
than the newest tag, and T is not declared missing at a seam in the same cycle
(P10). A packet that fails this check is late.

A bad packet (section 2.2) is dropped, counts in CNT_BAD and sets flag BAD. A bad
packet whose first beat has a third-band result first waits like a third-band
packet, unless that beat carries tlast. It allocates nothing and claims no row.
The beats of a held or new packet are written before the packet is known to be
good, but only into a row that is neither claimed nor written, in the held slot or
in the free slot that the packet would allocate. The beats of a bad or late packet
are therefore never read as data, and a dropped packet never writes a claimed or
written row.

A beat for a released slot is discarded, in the check stage and in the bank write
register while it waits for a lane read (P5). No row of a band is written after
its release, and a row claimed in a released band never gets its mask bit and
reads as missing.

7.3 Pass start and slot release
-------------------------------

The older held slot starts its pass when its mask is full (all 128 bits) or when it
is released, once the geometry of its first module is fetched. The bank read of the
pass's last group is two cycles after its issue, and pass_done frees the slot three
cycles after that issue (P9). A waiting third-band packet then finds the slot free
and allocates it at its last beat.

7.4 Timeout
-----------

A wait starts in the cycle w in which a packet's first beat reaches the write
stage of ingress with a third-band result. With no earlier beat in the ingress
pipeline, w is the third cycle after the edge that takes the beat. A counter is
loaded with the TIMEOUT register (default 4,096) at the end of every cycle that
follows a cycle with no wait, cycle w included. While the packet waits the
counter counts down, and the timeout fires in cycle w + TIMEOUT. The oldest held
band that is incomplete and not yet released is then released at the end of that
cycle, CNT_RELEASE is incremented and flag RELEASE is set. The counter is loaded
again at every firing, and the compare is made on its next value, so a packet that
goes on waiting fires the timeout in cycles w + n TIMEOUT. TIMEOUT = 1 fires in
every cycle of the wait. When no held band is incomplete, a firing releases
nothing, because both passes are then able to run.

A band counts as incomplete when its mask is not full before the edge of the
release. A row written at that edge does not change the count.

A TIMEOUT value written during a wait applies from the next load. A value of 0
disables the timeout, and a 0 loaded at the start of a wait holds for the whole
wait.

At the default value the timeout is 4,096 x 0.941 ns = 3.85 us at full rate and
4,096 x 1.6 ns = 6.55 us at reduced rate. The largest value, 2^24 - 1 cycles, is
15.8 ms at full rate.

The timeout covers a dropped row, a core reset in mid-traffic and a source that
breaks the order rule, whichever held band is incomplete.

7.5 Flush
---------

CTRL.FLUSH releases every band held before the clock edge at which it acts, complete
bands included, and marks it flushed. A band allocated in the same cycle or later is
not flushed, and a further FLUSH releases it (P11). CNT_RELEASE is incremented for
each band that was incomplete and not yet released, and flag RELEASE is set when
there was one. A timeout that fires in the cycle of a FLUSH has no further effect.
The passes then run with the missing rows read as zero.

7.6 Seam rule and missing band
------------------------------

The seam groups of band b (b < 7) in slot i read row 0 of band b + 1 for every
module. The other slot is j. The cases below decide when a seam group may be
issued and what it reads.

=============================  ===============================================================
Slot j                         Seam group of module m
=============================  ===============================================================
holds b + 1, not released      waits for mask bit (m, 0) and then reads the row
holds b + 1, released          reads the row when bit (m, 0) is set, and zero when it is clear
holds a band other than b + 1  band b + 1 is missing, its row 0 reads as zero for every module
empty, slot i not flushed      waits
empty, slot i flushed          band b + 1 is missing
=============================  ===============================================================

A band held in slot j other than b + 1 is necessarily later, because allocation is
in tag order. A slot allocated in the cycle before is compared with b + 1 a cycle
later, so a seam group waits that cycle. Once a pass has declared band b + 1
missing, it stays missing for the rest of that pass. CNT_SEAM_MISSING is
incremented once for the pass, flag SEAM is set, and the newest tag becomes at
least b + 1, so later packets of band b + 1 are late. A packet of b + 1 that would
allocate a slot in the cycle of the declaration is late too (P10).

The seam condition is evaluated when the group is issued, and the bank read
follows two cycles later. A set mask bit stays set while its band is held, so the
read needs no second check (P8). The sequencer sees the mask bits of row 0 one
cycle late and the released flag at once. The late view only delays a seam group
by that cycle, except at a release by a flush or the timeout. A row 0 whose last
beat is written at the edge at which band b + 1 is released can read as zero in a
seam group issued in the next cycle, so that outcome is free (interface
description, section 4.1).

A pass that waits at a seam with slot j empty resumes when any later band arrives
or a flush is written. The last band of a frame (b = 7) has no seam.

.. include:: protocol_model.rst

8. Gather pipeline
==================

8.1 Stages
----------

The gather takes a group from the sequencer's coordinate registers to the lanes'
tap registers in three cycles, within the limit of four. The stages are given in
the table below.

=====  ================================================================================
Stage  Registers
=====  ================================================================================
G0     lane coordinates u and fv, weights, rows and their sources, transposer address
G1     bank addresses and enables for the eight banks, one-hot tap selects, fractions
G2     banks sample the address, selects registered beside the banks
G3     tap registers after the bank read, slot and group select and the 32:1 tap select
=====  ================================================================================

Each lane has four 16-bit taps, the left and right pixels of the even row and of
the odd row. Each tap is a 32:1 select over two slots, two group banks and
eight pixels. A tap whose row source is zero (a missing row) gets an all-zero
select. A flag tells the lane whether the top row is the even or the odd one.

8.2 The read cycle
------------------

G2 to G3 is one cycle with at most five gates between a bank's rd_out and a tap
register, buffers included. The selects are one-hot and registered at G2, so the
path is an AND-OR select. Its budget at full rate is derived below:

    941 ps period - 30 ps setup uncertainty - 240 ps macro read - 25 ps setup
    = 646 ps.

The macro read time is the fakeram view's 218 ps clock to rd_out with a 10% derate
(240 ps), because the view is typical only. At 25 to 35 ps a gate the five gates
take at most 175 ps, which leaves about 470 ps for wires, fanout and the 5% OCV
derate. Each rd_out bit drives 16 taps (two columns in 8 lanes), so the first of
the five gates is usually a buffer. The 646 ps rests on the typical-only SRAM view
and is an estimate.

9. Lanes and transposer
=======================

9.1 Lanes
---------

Each lane takes its taps at G3 and computes the pixel in four register stages,
as shown in the table below. The sums stay in carry-save form from L1 to L3, so the
only carry-propagate adders are the 16-bit rounding carry in L3 and the final add
in L4.

=======  ==========================================================================
Stage    Work
=======  ==========================================================================
L1       horizontal interpolation of both rows, left in carry-save form
L2       vertical interpolation of the carry-save values, left in carry-save form
L3       rounding carry, and the edge weight multiply in radix-4 Booth rows
L4       final add and saturation
=======  ==========================================================================

The lanes have a fixed latency of four cycles. From G0 to the lane output a group
takes seven cycles (G1, G2, G3 and L1 to L4). It is stored in the result queue at
the end of its L4 cycle and can be written into the transposer in the next cycle.

9.2 Transposer halves
---------------------

The four fakeram_256x64 banks form two halves, H0 (banks 0 and 1) and H1 (banks 2
and 3). A half holds one tile row of one band: 8 lab rows x 256 pixels = 2,048
pixels = 256 words of 8 pixels. The word address is {r[2:0], cg[4:0]} with
cg = 8j + g, the lab column group within the lab row. Bank 2h holds pixels 0 to 3
of the group (bits 63:0) and bank 2h + 1 pixels 4 to 7.

The lanes fill a half in pass order (module, row, group). The egress reads it row
by row (r = 0 to 7, cg = 0 to 31), which is the transposition. Egress beat n of
a row is word cg = n, because lab column 64j + 8g + k = 8 cg + k.

Each half is owned by exactly one side at a time. The lanes write all 256 words
and hand the half to the egress. The egress reads all 256 words and hands it back.
No half is written and read in one cycle, so single-port banks suffice.

9.3 Result queue and throughput
-------------------------------

A half is written in 256 cycles and read in 256 cycles, and the two halves
alternate. If a hand-over costs a cycles from the last write to the first read,
and c cycles from the last read to the next first write, the tile row period P
obeys 2P >= 512 + a + c, so P = 256 + (a + c) / 2. Throughput 1.0 therefore
needs a = c = 0. The first read of a half is in the cycle after its last write,
and the first write of a half is in the cycle after its last read.

A zero hand-back needs the next tile row's results ready before the half is free.
Lane results therefore wait in a result queue, and the sequencer issues against
credits counted at issue. The queue has 10 entries, one for each cycle of the
credit loop, which is the G0-to-output latency plus 3 cycles. A write in cycle n
frees an entry, the count shows it in cycle n + 1, and the sequencer loads G0 at
the end of that cycle. The group leaves L4 in cycle n + 9 and is written from the
queue in cycle n + 10. With fewer entries issue stalls once in every loop.

With m_axis_tready high the pass then runs at exactly one group per cycle, 256
cycles per tile row and 1,024 per pass. Egress backpressure stops issue at G0
through the credits, and a group already issued always finds a free entry.

10. Egress
==========

The egress reads the transposer through an output queue of two entries behind
the output register. The read credit of a cycle is decided a cycle ahead, so three
places in all keep one beat per cycle with m_axis_tready high. Every m_axis output
comes from a flop at the pins. The egress builds tuser from the tile row's frame
and lab row base (64t + 8b) and the row r, and raises tlast on beat 31.

m_axis_tvalid is low while the core is in reset (section 14). A lab row cut by a
core reset is not completed.

11. Geometry table and commit
=============================

The table is written only through a staged record and a commit. Software writes the
four words into GEO_STAGE0 to GEO_STAGE3 and then the module number into
GEO_COMMIT. The commit is checked against the range of section 2.4. A record out
of range is refused with PSLVERR and nothing changes.

An accepted record is copied into a core shadow. It is written into the table at
the first frame boundary after the commit's request and acknowledge handshake has
closed, so a commit whose APB transfer ends with PSLVERR never changes the table.
The frame boundary is before the first geometry fetch of a band-0 pass, or at once
when no band is held and no pass is active. The four table writes take about five
cycles, during which the sequencer's fetches wait. Every band of a frame therefore
uses one geometry, unless the block is idle between two of its bands when the
commit is made. Flag COMMIT is set when the record is in the table.

A commit that is still pending when the core is reset is dropped. Once the four
table writes have begun they complete through a core reset, because the table keeps
its contents and must never hold a mix of two records.

The sequencer fetches four words per module, 64 per pass, and always wins the
table port. An APB read of GEO_TABLE waits for a free cycle and returns the
committed contents. The table has no reset and keeps its contents through a core
reset. After power-up its contents are undefined, so every record must be
committed before the first frame.

12. Clocks and modes
====================

12.1 Clocks
-----------

The clocks below are named in every SDC exactly so.

==============  ====================================  =========  ==================================
SDC clock       Source                                Period     Reaches
==============  ====================================  =========  ==================================
clk_hi          port clk_hi                           0.941 ns   mux input and its synchronizers
clk_lo          port clk_lo                           1.600 ns   mux input and its synchronizers
core_clk_hi     generated at the mux output from      0.941 ns   core in mode full
                clk_hi
core_clk_lo     generated at the mux output from      1.600 ns   core in mode reduced
                clk_lo
pclk            port pclk                             10.0 ns    APB registers
scan_clk        port scan_clk                         10.0 ns    every scan flop in mode shift
==============  ====================================  =========  ==================================

clk_hi and clk_lo are asynchronous to each other, and pclk is asynchronous to all.
core_clk_hi and core_clk_lo are physically exclusive. One core tree serves both
rates.

12.2 Glitch-free mux
--------------------

The mux has one ICGx1 clock gate per source and an OR2x2 that joins the gated
clocks. Each side has an enable flop in its own domain and two 2-flop
synchronizers, one for the core's grant and one for the other side's enable flop.
The clk_hi side opens when the grant selects it and the clk_lo enable is seen
low, and the clk_lo side opens under the mirror condition. The two gates are
therefore never open at once. The ICG's latch holds its enable through the high
phase, so a gate opens and closes only while its clock is low, and every pulse at
the output is a whole phase of one source.

The mux has no reset. From any state it settles within a few cycles of each source
once the grant is known. The fixed instance names that the constraints use are
u_clocking/u_clock_mux/u_gate_hi, u_gate_lo and u_join (the OR2x2).

12.3 Test clock selects
-----------------------

Two test clock selects follow. The core tree takes test_mode ? scan_clk : mux
output (u_clocking/u_core_select). The APB tree takes test_mode ? scan_clk : pclk
(u_clocking/u_apb_select). ASAP7 has no 2:1 mux cell, so each select is an INVx2 on
test_mode and an AO22x2, both instantiated in the RTL.

12.4 Modes
----------

The three modes and their constants are given in the table below.

=========  ================================================  ===============  =================
Mode       Constants                                         Free             Setup / hold
                                                                              uncertainty
=========  ================================================  ===============  =================
full       test_mode = 0, scan_en = 0, mux select on clk_hi  rst_n, presetn   30 / 8 ps
reduced    test_mode = 0, scan_en = 0, mux select on clk_lo  rst_n, presetn   50 / 8 ps
shift      test_mode = 1                                     scan_en          200 / 8 ps
=========  ================================================  ===============  =================

The mode constants stand in the sign-off mode SDCs only. Each mode creates only
the core clock that runs its core: mode full core_clk_hi, mode reduced
core_clk_lo, and mode shift none, where scan_clk runs the core through the test
selects. The closed side of the mux is held at its gate's output (GCLK low), which
is what the hardware does in that mode. The open gate's enable stays free:
OpenSTA passes no clock edge through an ASAP7 clock gate whose enable is held at
1, which would drop the mux delay from the core clock. The flow's SDC creates both
generated clocks, propagated and physically exclusive, and holds no constant, so
every gate's enable check stays timed (design review, finding S1).
set_min_pulse_width 0.400 ns states the limit on core_clk_hi and core_clk_lo.
OpenSTA reports no pulse-width check of a clock that a path exception starts
from, and the sign-off's pulse-width item takes the required width from the
cells' Liberty arcs, so the limit is checked by ``make pulse-width`` (section
13.2). Every timing exception in the SDC carries a written reason beside it.

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF. The core_clk
insertion from clk_hi or clk_lo through the mux to the registers is at most
380 ps, and the skew is at most 80 ps in each domain. The mux path (clock gate,
OR2 and test select) takes about 120 ps of the insertion, which leaves about
260 ps for the tree across the 299 um core. The port budgets are given in the
interface description, section 1.

12.5 Clock tree
---------------

One tree after the core clock select serves both rates, built by the flow's tree
step (flow/cts_pre.tcl, the tree builder, flow/cts_post.tcl):

- before the tree, the rate mux, the selects and the 48 core clock gates are
  swapped to SLVT, the core gates to ICGx4, and the SRAM clock pins leave the
  net; the core clock select is held beside the mux's OR2;
- the tree builder builds the register tree and a tree for the gates, whose
  gates it clusters within 40 um, with BUFx12f buffers in SLVT;
- after it, a BUFx16f beside the core clock select drives the trunk, every delay
  buffer that the tree builder inserted to balance the two trees is removed, the
  SRAM clock pins join the register tree through a buffer beside a leaf, the mux's
  synchronizers take the clock ports' nets, the earliest branches take one
  buffer ahead of them, clock wires over 60 um take a repeater (BUFx12f and up),
  and every clock net that the step changed is checked against a fanout of 32,
  60 fF and a slew of 60 ps at clock pins and 120 ps at tree buffers (slow
  corner); the step stops on a net over a limit.

The insertion from clk_hi or clk_lo to the core registers is at most 380 ps and
the skew at most 80 ps at both corners; ``make clock-tree`` measures both on the
routed database. The runs and their figures are in runs/index.rst.

13. Rate switch
===============

13.1 Sequence
-------------

rate_sel is an asynchronous level (0 selects clk_hi, 1 selects clk_lo). It is
synchronized into the core domain, and a change starts the sequence below.

1. Ingress takes no new packet. s_axis_tready falls after the tlast of the packet
   in progress, or at once between packets. A packet already partly taken, a
   third-band packet included, is completed first.
2. Egress keeps running, so passes, slot releases and a partly taken third-band
   packet can finish, until ingress is at its packet boundary at the port. The
   egress then completes the lab row in progress and starts no other.
3. With both ports quiet, the core changes its grant flop. The old side closes its
   gate in its own domain, and the new side opens its gate once it sees the old
   enable low.
4. The core sees the new side's enable through a synchronizer, sets rate_ack to
   the rate in use, and both ports resume.

Every other core state is kept through the gap, including the held bands, a pass
waiting at a seam, the transposer and the result queue. The core sees only a
longer clock phase. A rate_sel change that is undone before the grant changes
cancels the switch, and the ports resume at the old rate.

Step 2 exists because a partly taken third-band packet can complete only after a
pass frees a slot, and the pass needs the egress. Stopping the egress first would
deadlock.

While the core is in reset the grant follows the synchronized rate_sel freely and
the ports are held. After a reset the core follows rate_sel before it opens
ingress.

13.2 Switch time and pulse width
--------------------------------

The switch time runs from the grant flop's change to the first core_clk edge from
the new source. It is at most 8 clk_lo cycles (12.8 ns). Each side needs two edges
of its synchronizer and one of its enable flop, plus up to one cycle of the new
source for phase. The bound and the measured worst case are given below in clk_lo
cycles.

==================  ========================================  =======  ========
Direction           Derivation                                Bound    Measured
==================  ========================================  =======  ========
clk_hi to clk_lo    3 x 0.941 ns (close) + 4 x 1.6 ns (open)  5.76     5.76
clk_lo to clk_hi    3 x 1.6 ns (close) + 4 x 0.941 ns (open)  5.35     5.35
==================  ========================================  =======  ========

The margin to the limit is at least 2.2 clk_lo cycles. One more synchronizer cycle
on each side would give about 7.3 clk_lo cycles. rate_ack and the ports follow two
new-clock cycles later, through the core's synchronizer of the new enable.

No core_clk pulse, high or low, is shorter than 400 ps. Every pulse is a whole
phase of one source, and the shortest is half of clk_hi, 470.5 ps at 50% duty
cycle at the mux. The gap between the two sources is low, and it is longer than a
phase. From the pins to the registers the falling edge gains about 1 ps on the
rising edge at each buffer, so the low phase at the sinks is shorter than at the
pin. ``make pulse-width`` times the shortest high and low phase at every register,
clock gate and macro of the routed layout, at both corners and rates with the 5%
derate, at the duty-cycle extremes of the integration notes (section 1.1), which
follow from its figure.

The measured figures come from the clock-mux simulation (tests/clock_mux, run by
``make clock-mux``). It drives the RTL of the clocking and the rate control with
zero-delay models of the kit cells, switches 411 times at grant phases that never
repeat, and measures a shortest pulse of 470.5 ps, high and low. Cell and wire
delays are not included.

The layout's clock path is simulated by ``make clock-mux-layout``
(tests/clock_mux_layout). For each corner, scripts/clock_path_cone.tcl writes the
path from the clock ports through the mux, the test and core selects and the tree
to the earliest and latest leaves as a netlist of the cells' functions with their
routed rise and fall delays from STA, because the kit's Verilog models of the L and
SL cells carry no timing. The rate control is its RTL. The bench switches 600
times in each direction, with the core's clock gates toggling (traffic) and held
open (idle), and fails on a short pulse, on both gates open at once and on a switch
longer than 8 clk_lo cycles. It fails as required on a mux whose cross-coupled
enables are cut (tests/cases/clock_mux_layout). The figures of each run are in its
record.

14. Resets
==========

14.1 Core reset (rst_n)
-----------------------

rst_n is an asynchronous active-low input. It is synchronized for assertion and
for release into the core domain by two flops. The synchronizer's output,
core_rst_first, clears the s_axis_tready flop and the m_axis_tvalid flop. The rest
of the core is reset one core_clk cycle later by core_rst. A beat that completes on
the edge where s_axis_tready falls is therefore taken by logic that is not yet in
reset. No port has an asynchronous gate. Core flops use synchronous reset, because
no ASAP7 scan flop has an asynchronous reset.

The sequence is given in the table below, in core_clk edges.

==============  ===================================================================================
Edge            Event
==============  ===================================================================================
rst_n falls     asynchronous
edge 2 or 3     core_rst_first high, depending on the synchronizer's phase
next edge       s_axis_tready and m_axis_tvalid low, core_rst high
next edge       rest of the core in reset
rst_n rises     asynchronous
edge 2 or 3     core_rst_first low
next edge       core_rst low, the core leaves reset
3 cycles later  s_axis_tready rises at the earliest, later when the core must first follow rate_sel
==============  ===================================================================================

A core reset alone (presetn high) does the following:

- both slots empty, newest tag invalid, lanes idle, transposer and result queue
  empty, m_axis_tvalid low,
- counters 0, flags 0, TIMEOUT 4,096, no commit pending,
- the geometry table keeps its contents,
- the APB registers (IRQ_ENABLE, GEO_STAGE0 to 3) keep their values,
- a core-domain APB access that begins during the reset completes with PSLVERR and
  changes nothing, and so does every core-domain access that reaches the core in
  the first 63 core_clk cycles after the reset,
- a lab row in progress on the egress is cut, and the rest of an ingress packet
  in progress is later seen as a bad packet, because its tlast comes before its
  fourth beat.

The pclk side sees the core reset and its end two or three pclk cycles late. It
refuses with PSLVERR every access that it starts while it sees the reset, and an
access in flight when the core enters reset ends as given in the interface
description, section 4.4. The core therefore refuses every request that reaches it
in the first 63 core_clk cycles after the reset (59.3 ns at full rate and 100.8 ns
at reduced rate), so that it never acts on an access that the pclk side has
refused.

A commit still pending at a core reset is dropped, and its COMMIT flag is never
set. A record whose four table writes have begun is written completely through the
reset (section 11), also without the flag. Software that resets the core commits
again any record whose COMMIT flag it has not seen.

14.2 APB reset (presetn)
------------------------

presetn is an asynchronous active-low input. It is synchronized for assertion and
release into the pclk domain by two flops, and it resets by synchronous reset.
It resets the APB registers and the pclk side of every crossing. The core keeps
running.

An APB reset alone (rst_n high) does the following:

- IRQ_ENABLE and GEO_STAGE0 to 3 become 0, irq is low,
- no APB transfer completes while the pclk side is in reset (pready low),
- a transfer whose setup phase fell inside the reset and that is still presented
  when the reset ends is then served, starting with wait states,
- the core's registers, counters, flags, table and traffic are untouched,
- a core-domain write in flight may or may not have taken effect,
- after release the pclk side waits until the core has closed the last request
  handshake before it sends a new one, so a core-domain access in the first
  cycles after release gets extra wait states.

The reset takes effect two or three pclk edges after presetn falls, and a transfer
that completes before then is a normal transfer.

15. Floorplan
=============

15.1 Outline
------------

The outline is a rectangle of about 2:1 with the long edge north. Utilization,
counted as standard cells, taps and macros over the core at floorplan, is 53%.
The outline was fixed at RTL freeze (section 18) and never grows.

The area is that of the scan netlist at floorplan, after the scan flops are
swapped in (section 17). Run F1 in runs/ gives it as 24,350 um2 for cells, taps and
macros, with the macros at their LEF footprint. The area is derived in the table
below.

================  ====================================================================
Item              Area
================  ====================================================================
reassembly banks  8 x 16.72 x 84.00 = 11,235.8 um2
transposer banks  4 x 16.72 x 42.00 = 2,809.0 um2
geometry table    14.63 x 6.00 = 87.8 um2
macros            14,132.6 um2
standard cells    about 10,217 um2 with scan flops and taps
sum               24,350 um2
core at 53%       24,350 / 0.53 = 45,943 um2
core              302.94 x 151.74 um = 45,968 um2, 2:1, 52.97%
die               307.26 x 156.06 um, the core's corner 2.16 um inside
================  ====================================================================

The core's corner sits 2.16 um inside the die, a multiple of the row height and of
the M4 pitch, so that macros flush with the south edge have their pins on track.
The flow sets the outline by DIE_AREA and CORE_AREA.

15.2 Macro placement
--------------------

The macros follow the data flow. Data enter at the ingress pins in the north-west,
go down to the banks, up into the lanes, across to the transposers and up to the
egress pins in the north-east.

- The eight reassembly banks sit on the south edge in four facing pairs. A pair
  holds slot 0 and slot 1 of one (p, q), with one macro mirrored MY, so that both
  pin edges face a channel of about 14 um. The two even-row pairs are adjacent,
  then the two odd-row pairs. A pair is 16.72 + 14 + 16.72 = 47.4 um wide.
- A gap of 20 um between the two pairs of each row parity holds that parity's
  slot selects, tap selects and tap registers, fenced into a region and packed in
  16 bit slices, so that every tap register is four gates after a bank's read
  data (run P6 in runs/). The gap is 20 um because the global placer counts the
  channel-mouth blockages against the region.
- The lane interpolation sits north of the banks, in the middle of the bank row.
- The four transposer banks sit east of the reassembly banks on the south edge, as
  two facing pairs stacked 2.16 um apart (47.4 um wide, 86.2 um high). The egress
  logic is north of them, under the egress pins.
- The ingress registers sit under the ingress pins. The write path runs south to
  the banks with as many register slices as it needs, because its latency is free.
- The geometry table, the APB registers and the clocking sit at the west edge. The
  clock mux sits near the clock pins, so that the insertion stays within 380 ps.

The five macro columns take 5 x 47.4 = 237 um of the 299 um width, and the two
tap-select gaps 40 um, which leaves about 22 um for the west column and halos. The transposer column is 86.2 um of
the 149 um height, which leaves 63 um north of it for the lanes, ingress and egress.
Macros are flush with the south core edge, with halos and soft blockages over the
channels' mouths as the trial placement shows. Every macro pin is on its left edge
in M4, and the macros obstruct M1 to M4 only.

15.3 Pins
---------

Signals use M1 to M7. M8 and M9 carry the top's power. The pin edges and order
are given in the table below.

==================  ====  ==========================================================================
Group               Pins  Edge, layer and order
==================  ====  ==========================================================================
ingress             291   north on M5 and M7, from the west corner in the order s_axis_tdata[0] to
                          [255],
                          s_axis_tuser[0] to [31], s_axis_tvalid, s_axis_tlast, s_axis_tready
egress              163   north on M5 and M7, from the east corner in the same way, m_axis_tdata[0]
                          to
                          [127], m_axis_tuser[0] to [31], m_axis_tvalid, m_axis_tlast, m_axis_tready
APB                 84    west on M4 and M6
clocks and control  5     west on M4 and M6
scan                35    west on M4 and M6
==================  ====  ==========================================================================

The north edge's 454 pins take 272 um of the 299 um core width at a 0.6 um pitch.
The west edge's 124 pins have about 1.1 um each of its 144 um. The north pins are
on the vertical layers and the west pins on the horizontal layers, so every pin has
a legal track.

15.4 Cell count
---------------

The planned cell estimate below is by unit, at 8 lanes.

==================================  ============
Unit                                Cells
==================================  ============
ingress and write path              3,000
row tracker and sequencer           4,000
gather (tap selects and registers)  13,000
lanes (8)                           20,000
transposer and egress               4,000
registers and crossings             3,000
clocking                            500
total                               about 47,500
==================================  ============

The count of each unit at trial synthesis is made by scripts/count_cells.sh and
recorded in runs/. The flat synthesis of run P5 gives 70,317 cells in 9,380.1 um2,
above the planned 50,000, and the outline of section 15.1 is derived from that
area. A count far from 50,000 corrects the estimate, not the lane count. At 6 or
7 lanes a 64-pixel module row takes 11 or 10 cycles (0.97 and 0.91 lab pixels per
lane per cycle), and a group would cross an 8-pixel transposer word that has no
write mask. SLVT cells are at most 28% of all cells.

16. Power
=========

16.1 Power for the IR analysis
------------------------------

The static IR analysis assumes the macro powers below. They rest on the
typical-only SRAM views and are estimates.

=================  =====  =============  =========  ===============
Macro              Count  Power each     Total      Current at 0.70 V
=================  =====  =============  =========  ===============
fakeram_256x128    8      2.5 mW         20.0 mW    28.6 mA
fakeram_256x64     4      1.5 mW         6.0 mW     8.6 mA
fakeram7_64x28     1      0.3 mW         0.3 mW     0.4 mA
total                                    26.3 mW    37.6 mA
=================  =====  =============  =========  ===============

The logic's power comes from the workload's activity on the final netlist. For the
grid it was first estimated at about 35 mW (about 10,000 flops clocked at
1,062.5 MHz), which made about 61 mW and 88 mA at 0.70 V in all. The power run of
the release layout (run R14, ``make power-modes``, typical corner, each workload's
activity) measured the split below, in mW; run R12's figures were within 0.1 mW of
these in each class.

=============  ======  ==========  =============
Class          Cells   Mode full   Mode reduced
=============  ======  ==========  =============
clock tree     1,613   8.83        5.27
registers      9,217   11.03       6.76
logic          61,440  17.68       11.49
hold buffers   4,572   0.58        0.38
macros         13      65.42       50.02
total          76,855  103.55      73.91
=============  ======  ==========  =============

The cells draw 38.12 mW in mode full, close to the first estimate. The macros draw
65.42 mW: the 26.30 mW of the table above, which the analysis adds as a fixed
figure, 37.16 mW of internal power that the macros' typical-only Liberty views
give for the workload's accesses, and their leakage and switching. The IR analysis
therefore runs at 103.6 mW, about 148 mA at 0.70 V (sign-off's power figure of run
R14).

16.2 Feed model and grid
------------------------

The static drop is at most 2% on each rail, 14 mV at the 0.70 V of the typical
corner at which the analysis runs. The nets are fed at the block's own VDD and VSS
pins on M9, where the top's M9 grid lands. The drop from the chip's supply to those
pins belongs to the top's share of the chip's budget and adds to the block's 2%.

The grid has the layers below.

- M1 and M2 rails follow the standard cell rows.
- M5 straps run vertically over the cell rows and over the macros, where they join
  the macros' M4 power stripes.
- M6 and M7 straps form the mesh between M5 and the top layers.
- M8 and M9 straps carry the top's power, and the M9 straps are the block's power
  pins.
- Over the geometry table, the smallest macro, M5 straps on a 1.08 um pitch and M6
  straps on a 2.16 um pitch replace the core straps, so that its M4 stripes reach
  the mesh through many vias. With the core straps alone the table's supply node
  had the block's worst drop, 2.02% (run R5); with its own straps it is 1.65%, still
  the block's worst (runs R7, R12 and R14).

The design current density is 3 uA/um2. A bank draws 2.5 mW over 1,404 um2,
which is 2.5 uA/um2 at 0.70 V. The logic averages about 1.8 uA/um2 and is densest
in the tap-select channels. The largest pitches follow from the drops below, with
the 14 mV shared as about 2 mV in the rails, 6 mV in the mesh and 6 mV in the M8
and M9 straps and their via stacks.

- Rails. M1 and M2 in parallel have 28 ohm/um. A rail serves 0.54 um of height, so
  it carries 1.6 uA/um. The drop between straps at pitch p is
  1.6 uA/um x 28 ohm/um x p^2 / 8, which stays within 2 mV for an M5 pitch of at
  most 18 um on each net.
- Mesh. With M6 straps of 0.288 um on a 4.32 um pitch the mesh has an effective
  sheet resistance of 0.38 ohm/sq x 15 = 5.7 ohm/sq. The drop to M9 pins at pitch P is
  3 uA/um2 x 5.7 ohm/sq x P^2 / 8, which stays within 6 mV for an M9 pitch of at
  most 50 um on each net, without counting M8.
- M8, M9 and the via stacks take the remaining 6 mV, which the IR analysis checks.

The layer resistances are those of the platform's RC settings. The strap widths
and pitches stand in the power grid script, and the measured drop is recorded in
runs/.

17. Scan
========

The block has full scan in 16 chains on scan_in[15:0] and scan_out[15:0], shifted
by scan_clk at 100 MHz with test_mode = 1. In shift both the core tree and the APB
tree take scan_clk. The scan ports are in the RTL, and scan_out is forced low when
test_mode is low, by an AND gate that the flow adds after the last flop. The flow
swaps 8,932 flops for scan flops (SDFH) and stitches 16 chains by location: 15
chains of 559 and one of 547, so a load takes 5.59 us. Each chain starts and ends
at the west edge, where the scan pins are. It runs east along the lower half of a
band of the core and back west along its upper half. The ASAP7 scan flop has only
an inverted output, so every stage inverts.

A lockup latch (DLLx1, open while its clock is low) is placed where a chain passes
from one clock tree to the other, because the core and APB trees are balanced
separately. The APB flops lead one chain and pass to its core flops through the
one lockup latch. No chain ends on the first stage of a synchronizer. Clock gates
are ICG cells (ICGx1 from synthesis, ICGx4 in SLVT in the layout) with their test
enable on scan_en.

The 27 flops below are kept off the chains.

=================================================  ===========================================
Flops                                              Reason
=================================================  ===========================================
clock mux enable flops and their synchronizers     shifting them would glitch the clock
core reset synchronizer and the core_rst stage     shifting them would pulse the core reset
APB reset synchronizer                             shifting them would pulse the APB reset
first stages of the other synchronizers            each feeds only its second stage
=================================================  ===========================================

The clock mux flops are those under u_clocking/u_clock_mux. None of these flops
is observed in scan test. rst_n and presetn are held high during test, so the
reset flops hold their released state.

18. RTL freeze
==============

The RTL is frozen as of commit fa181d5, the last change to rtl/, from which the
first full pass (run F1 in runs/) was built. The outline of section 15.1 is fixed
with it. A later RTL change needs a reason from a report, a review finding or a
failing test, named in its commit and in the design review table. Three such changes
followed: keep on the gather's tap select registers (design review, finding S2),
from run R4's setup report at the slow corner; sixteen kept copies of each
bank select, one for each bit slice of the slot select (finding S3), from run R5's
setup report at the slow corner; and the APB crossing's data words without a reset
that can clear them while the other side takes them (finding S4, commit d1fef9a),
from a failing test of the bench (a core reset across a core-domain read). Coverage of lines
and branches (at least 90% each) is part of CI (``make bench-ci``), measured by
signoff's coverage check on the bench.
