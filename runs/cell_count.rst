==========================
Cell count at synthesis
==========================

1. Run
======

``scripts/count_cells.sh`` maps every unit on its own at the slow corner (SS, LVT flops, LVT, RVT and
SLVT logic, ``abc -D 941``) at commit 8388549, with LANES = 8. The flat flow netlist of the same RTL
(``make flow-synth``, ``flow/synth.tcl``) has 70,066 cells, because flattening merges logic across units
and clock gating replaces enable multiplexers. Macros are not counted.

2. Cells by unit
================

The table gives the plan's estimate beside the count.

============================  ========  ========
Unit                          Planned   Counted
============================  ========  ========
ingress and write path         3,000     5,280
row tracker and sequencer      4,000     8,834
banks and gather              13,000     8,588
lanes (8)                     20,000    38,851
transposer and egress          4,000     8,098
APB and core registers         3,000     2,493
clocking and rate control        500       111
total                         47,500    72,255
============================  ========  ========

3. Findings
===========

The count is 45% above the planned 50,000, and within the limit of 100,000 cells. LANES stays at 8,
because 6 or 7 lanes miss the throughput target (design review DR7). Most of the excess is in the lanes.
The three-stage lanes of the first synthesis counted 28,543 cells and missed 941 ps by 174 ps after
placement. Splitting them into four stages with carry-save values between the stages met timing and
added about 10,000 cells. The ingress stores each 256-bit beat in a skid buffer and a write register,
and the transposer's result queue holds ten 128-bit groups, which together account for most of the rest.
The first synthesis at commit f7be2ea counted 60,018 cells with this script.
