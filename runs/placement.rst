=====================
Placement runs
=====================

1. Runs
=======

Each run is ``make flow-place`` (ORFS with the project's hooks, 8 threads) on the full-size design,
followed by ``flow/report_placed.tcl`` on ``3_place.odb`` (``make flow-report``). That report reads mode full's SDC at the slow
corner with ideal clocks, 30 ps uncertainty, 5% derates and the clock gates' enable checks, and
estimates the wires with the platform's ``setRC.tcl``. The target is a worst setup slack of at least
-47 ps. P1 and P2 are the runs before the four-stage lanes, listed in the table of runs.

The runs of this record are listed below.

=====  ========  ==========================================================================
Run    RTL at    Flow
=====  ========  ==========================================================================
P3     8ef30a2   core fixed at 288.36 x 144.18 um, no regions
P4     8388549   core sized by CORE_UTILIZATION, gaps between the pairs of each row parity,
                 tap selects and tap registers fenced into them
P5     fa181d5   slot selects fenced as well, read buffers removed before repair (1a8cbef)
P6     fa181d5   tap selects packed into bit slices before repair, CI settings
=====  ========  ==========================================================================

P6 is ``make flow-ci`` from an empty ``build/flow/base``. P5's timing figures are those of the table of
runs and were not reproduced here. Its flow was also run on P4's RTL, where its gather figures below come
from.

2. Results of P6
================

The floorplan and the check of the floorplan targets give these lines.

.. code-block:: text

   [INFO IFP-0107] Defining die area using utilization: 52.60% and aspect ratio: 0.5.
   [INFO IFP-0101] Core BBox: (  2.160  2.160 ) ( 301.050 151.470 ) um
   [INFO IFP-0102] Core area:                        44627.266 um^2
   [INFO IFP-0103] Total instances area:             23498.393 um^2
   number instances in verilog is 70113
   PASS outline: die 303.23 x 153.78 um, aspect 1.972, target 2.0 +- 0.1
   PASS utilization: 53.11% at floorplan (23701 of 44627 um2), target 53.0 +- 1.0
   PASS slvt_share: 17.2% of 68556 cells are SLVT, limit 28%
   PASS gather_gates: 512 register inputs read the banks, at most 4 cells after rd_out (g3_taps\[0\]_reg), limit 5

The report gives these lines in mode full after detailed placement, the first two from OpenSTA's own
commands. The flow's own SDC gives the same worst slack.

.. code-block:: text

   worst slack max 43.7
   tns max 0.0
   GATHER 4 cells after rd_out: 512 registers
   GATHER worst slack 326.5 ps through rd_out
   PORT ingress_inputs  worst slack   235.2 ps  s_axis_tvalid -> u_ingress.buffer_count[0]_reg/D
   PORT egress_outputs  worst slack   330.1 ps  m_axis_tdata[97]_reg/QN -> m_axis_tdata[97]

In every lane the 40 registers that carry keep (row selects and Booth digits, two copies each) are
separate in the netlist and drive their own loads, so synthesis needed no change.

3. Diagnosis
============

P3 met timing by 142.5 ps, but 460 of the 512 tap registers were 6 or 7 cells after a bank's rd_out,
against the specification's five. Synthesis gives four gates (AOI22 slot select, OA22, AND4, NAND2). The flat
placement spread the tap selects over the die, and placement added two buffers after the slot select
and one before the register.

In P4 the gaps and fences brought the tap selects between their bank pairs, and the worst register was
6 cells deep. Buffers that timing-driven global placement had added while the cells were still spread
stayed in place. With the slot selects fenced as well and those buffers removed (P5's flow), the
resizer rebuilt long chains of wire and slew buffers, up to 8 cells deep, because the tap selects were
spread over the full 84 um height of each gap.

4. Fix
======

The tap select is bit sliced. Bit b of every tap reads only bit b of the 16 pixels of its two channels,
so each row parity has 16 slices of 16 slot selects, 176 tap select gates and 16 tap registers.
``flow/tap_select.tcl`` runs before the resizer's repair. It removes the read-net buffers of global
placement and packs each slice into a band 2.8 um high at the bottom of its gap. The slot select then
drives its 16 loads without a buffer. ``flow/regions.tcl`` adds the repair buffers that land inside a
gap to its group, because the detailed placer could not legalize them otherwise (DPL-0036 on 29 cells in
the first try of P4). The gaps are 20 um wide, because the global placer counts the channel mouths'
blockages against each region as well (GPL-0301 at 16 um).

``scripts/check_floorplan.tcl`` now holds the read depth to five cells. It fails on P3 (7 cells) and
on the case ``tests/cases/floorplan/buffered_read.tcl``, which adds two buffers after one slot select.

5. Before and after
===================

The table compares the runs. Gather figures are over all 512 tap registers.

=========================  ===============  ===============  ===============  ===============
Figure                     P3               P4               P5's flow        P6
=========================  ===============  ===============  ===============  ===============
RTL at                     8ef30a2          8388549          8388549          fa181d5
core (um)                  288.36 x 144.18  298.67 x 149.31  298.67 x 149.31  298.89 x 149.31
utilization at floorplan   56.83%           53.08%           53.08%           53.11%
cells after placement      68,168           68,785           69,301           68,556
SLVT share                 16.6%            13.2%            13.3%            17.2%
WNS, mode full (ps)        +142.5           +59.6            +87.9            +43.7
TNS, mode full (ps)        0                0                0                0
cells after rd_out         5 to 7           5 to 6           5 to 8           4
gather slack (ps)          174.2            271.4            327.7            326.5
=========================  ===============  ===============  ===============  ===============

On P4's RTL the packing alone, from the global placement of the P5 flow's run, gave +85.9 ps and
4 cells. P5 itself is listed in the table of runs at -32.0 ps and -79.9 ps of TNS.

6. Paths left in the RTL
========================

No endpoint fails in mode full. The paths below have the least slack, and they must also absorb the
tree's skew.

=============  ==================================================================  ==========
Unit           Path                                                                Slack (ps)
=============  ==================================================================  ==========
gather         u_gather.g2_bank_select[*] to g3_taps[*], 228 endpoints             43.7
lanes          g3_fu[*] (gather) to u_lanes ... l1_odd[*]                          92.2
sequencer      u_sequencer.running to g_lane_u[*].u_lane_u.a[*]                    110.0
transposer     u_transposer.pop_pointer[*] to u_tp_bank_1                          111.6
lanes          l1_carry_pick_odd[*] to l2_sum[*]                                   112.2
ingress        u_ingress.write_fresh to head_changed                               144.3
=============  ==================================================================  ==========

Each bank select register drives the 128 slot selects of its channel through an INVx4 with a fanout of
38 and three buffers, and each slot select, an AOI22x1, drives its 16 loads with a 293 ps slew, close to
the 320 ps limit. Synthesis also merges the even and odd copies of ``g2_tap_select`` (256 registers of
512), so one select register drives both gaps.

7. CI time
==========

``make flow-ci`` took 20 min 58 s, against 26 min before. CI skips ORFS's report after each step
(``FLOW_REPORTS=0``), which saved about 3 minutes. The detailed placement database was the same with and
without the report (sha1 6d78a0544dde18f2857c, 62 s against 151 s). The four placed-design checks run
side by side and took 2.9 minutes, against about 4.4 one after the other. Global placement (7.9 min),
synthesis (2.8 min) and signoff's early run (3.5 min) take the rest, and none was cut.

8. Failed or not checked
========================

- A global route on P6's placement (platform adjustment 0.25) had not ended its overflow iterations
  after 25 minutes and was stopped, so overflow is not known. The RUDY map of the placed design peaks
  in the two gaps and over the lower third of the four banks beside them, which the read data crosses
  above M4. The global placer's top 2% congestion was 1.031 in P6 and 1.032 in P3.
- The macros' typical-only view gives rd_out one delay at any load, so the read data's wire across a bank
  is an estimate.
- Hold, the clock tree, modes reduced and shift, and the fast corner were not timed.
- P5's timing was not reproduced. The table of runs does not list P6 yet.
