=====================
Placement runs
=====================

1. Runs
=======

The flow (``make flow-place``, ORFS with the project's hooks, 8 threads) was run five times on the
full-size design, from the first synthesis to the current RTL. Slack below is the worst setup slack at
the slow corner after detailed placement, with ideal clocks, 30 ps uncertainty and 5% derates, from the
flow's SDC. The target is at least -47 ps, 5% of the 941 ps period.

=====  ==========================================  ========  =========  ==========================
Run    Change                                      WNS (ps)  TNS (ps)   Worst endpoints
=====  ==========================================  ========  =========  ==========================
P1     first full-size synthesis                   -174.3    -49,275    lanes, row tracker lookup
P2     Kogge-Stone adder map in synthesis          -134.6    -20,417    lanes (vertical lerp)
P3     four-stage lanes                            +142.5    0          none
P4     front-end lookup, timeout and adders        +59.6     0          none
P5     lanes in regions, core sized at 52.6%       -32.0     -79.9      gather tap registers
=====  ==========================================  ========  =========  ==========================

P1 to P4 are the figures of the flow's own report (``3_detailed_place.rpt``, ``report_worst_slack``).
P5 is the CI run of commit 1a8cbef on a clean clone, which skips the step reports. Its figure comes from
OpenSTA on ``3_place.odb`` with the platform's ``setRC.tcl`` and ``estimate_parasitics -placement``,
the same estimate that the flow's report uses.

2. Diagnosis and fixes
======================

In P1 the eight lanes failed in every stage, up to -174 ps, and about 300 endpoints of the row tracker
failed behind the ingress lookup. The lanes' multiply-add stages were 25 to 30 cells deep, and flat
synthesis merged equal registers of the eight lanes, so one register drove every lane. The stock adder
map built ripple chains. P2 took the Kogge-Stone map, which left -134.6 ps in the lanes alone.

The lanes were then split into four stages, with carry-save values between them and each lane's select
registers kept apart (P3). The front end was restructured next: the lookup result is a register, the
timeout compare is made a cycle ahead, and the sequencer's 22-bit adds use a fast adder whose group
terms synthesis keeps (P4).

The worst path of P5 starts at the gather's slot select, ``u_gather.g2_bank_select[7]``, which drives the
first-level AND-OR of every lane's taps in one bank pair. Placement buffers it in three levels
(INVx4, BUFx10, BUFx24) before the AOI22, and three slew buffers follow it.

.. code-block:: text

   u_gather.g2_bank_select[7]_reg/QN   99.0   99.0 v
   _069257_/Y   INVx4                  131.4  230.4 ^
   place8350/Y  BUFx10                  96.7  327.1 ^
   wire11011/Y  BUFx24                 101.9  429.0 ^
   _069864_/Y   AOI22x1                175.5  604.5 v
   load_slew10388..86  BUFx4f/BUFx3    137.2  742.6 v
   _074714_/Y   OA22x2                  64.0  806.6 v
   _074716_/Y   AND4x1                  37.3  843.9 v
   _074717_/Y   NAND2x1                 69.1  913.1 ^
   g3_taps[432]_reg/D                   -32.0 slack (VIOLATED)

The path is within the target. The fix that follows is to register a copy of the slot select for each
group of taps in the RTL, so that no select net spans all lanes.

3. Layout
=========

The picture (placed.png) is P5 after detailed placement: the eight reassembly banks on the south edge
in facing pairs, the transposer pairs at the east end, the geometry table at the west edge, the stream
pins on the north edge and the control pins on the west edge.

4. Gather read path
===================

The worst path from a reassembly bank's read data to a tap register in P5 has four gates after the
macro, against the five that the specification allows, and 233.6 ps of slack. Only the worst path was
traced, not every read-data bit.

.. code-block:: text

   u_banks.u_bank_2.u_macro/rd_out[125]  239.8  239.8 v
   _069339_/Y   AOI22x1                 172.2  412.0 ^
   _074567_/Y   OA22x2                   98.5  510.5 ^
   _074568_/Y   AND4x1                   51.3  561.8 ^
   _074574_/Y   NAND2x1                  79.3  641.1 v
   g3_taps[445]_reg/D                    233.6 slack (MET)

5. Not checked
==============

Hold, the clock tree, routing and congestion were not run.
