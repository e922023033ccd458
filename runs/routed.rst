=====================================
Clock tree and routing runs (R1)
=====================================

1. Run
======

R1 is the first full pass of the scan netlist through the clock tree and routing, on the RTL of
fa181d5 and the flow of commits ca74b40 (tree) and a72fa97 (global route). It starts from an empty
``build/flow/base``: ``make flow-place`` and ``make flow-cts`` at 8 threads, ``make flow-grt`` at 8
threads, then ``make flow-route`` and ``make flow-final`` at 14 threads (``FLOW_THREADS``). Figures
below name the command or log line that gave them.

2. Placement
============

The detailed placement report of ORFS (flow SDC, both corners, placement parasitics) gives:

.. code-block:: text

   tns max -215.63
   worst slack max -16.78

This is within the target of -47 ps (5% of 941 ps). It is 37 ps below run F1, whose stitch stage had
no scan_in gates yet.

3. Clock tree
=============

3.1 What the tree step does
---------------------------

``flow/cts_pre.tcl`` takes the 13 macro clock pins off the tree, removes the tap-select fences, swaps
the rate mux and test selects to SLVT, moves the core clock select beside the mux's OR2, and swaps
the 48 clock gates of the core to SLVT. The tree builder (BUFx12f_ASAP7_75t_SL, 110 delay buffers)
then builds the trees, and ``flow/cts_post.tcl`` hangs each macro one stage ahead of its nearest
register leaf, sources the flow SDC with the core clocks, balances the APB tree with the core tree
(below), saves ``4_0_tree.odb`` and repairs.

An earlier tree of this run, before the core select was moved and before the APB balance, showed
the cause of both changes in its clock path (slow corner, placement parasitics). The OR2 of the rate
mux drove the core clock select across 125 um of wire:

.. code-block:: text

     1   23.7  132.4   57.9  124.3 ^ u_clocking.u_clock_mux.u_join/Y (OR2x2_ASAP7_75t_SL)
               158.5   30.2  154.4 ^ u_clocking.u_core_select.u_mux/B2 (AO22x2_ASAP7_75t_SL)
     2    5.9   52.0   45.3  199.7 ^ u_clocking.u_core_select.u_mux/Y (AO22x2_ASAP7_75t_SL)

and the hold repair after it found 3,639 endpoints, the worst at -204.4 ps on
``u_core_regs.u_request_sync.capture_reg/D``: in test mode scan_clk runs both trees, and the 204 APB
registers were clocked about 250 ps before the 8,759 core registers.

3.2 APB balance
---------------

The tree step's log gives:

.. code-block:: text

   Clock tree: mean scan_clk arrival 556.9 ps at 8759 core registers, 374.2 ps at 204 APB registers
   Clock tree: 12 delay buffers after the APB clock select, mean scan_clk arrival 558.9 ps

(slow corner with the flow's 5% derate, placement parasitics).

3.3 Insertion and skew
----------------------

``make clock-tree ODB=.../4_cts.odb`` (the project's check; placement parasitics, no derate) gives:

.. code-block:: text

   INFO figures: slow full core_clk_hi 8759 sinks, arrival 411.5 to 532.4 ps, skew 120.8 ps
   FAIL insertion_core_clk_hi: slow full from clk_hi through the mux 532.4 ps at u_sequencer.band[1]_reg/CLK, limit 380 ps
   FAIL skew_core_clk_hi: slow full 120.8 ps between u_sequencer.band[1]_reg/CLK (532.4) and u_transposer.queue_data[745]_reg/CLK (411.5), limit 80 ps
   INFO figures: fast full core_clk_hi 8759 sinks, arrival 263.0 to 340.2 ps, skew 77.2 ps
   PASS insertion_core_clk_hi: fast full from clk_hi through the mux 340.2 ps at u_transposer.u_tp_bank_3.u_macro/clk, limit 380 ps
   PASS skew_core_clk_hi: fast full 77.2 ps between u_transposer.u_tp_bank_3.u_macro/clk (340.2) and u_transposer.queue_data[745]_reg/CLK (263.0), limit 80 ps
   PASS skew_pclk: slow full 4.2 ps between prdata[4]_reg/CLK (304.5) and request_data[14]_reg/CLK (300.3), limit 80 ps

Mode reduced gives 530.2 and 120.8 ps at the slow corner. The slow-corner limits are missed. The
earliest register is already at 411.5 ps: the tree builder balances the 48 gated subtrees against
the ungated leaves with 110 delay buffers, up to eight in a row, so the mux saving of the moved
select went into balance delay. A trial with ``-no_insertion_delay`` (same placement, tree alone)
gave 360.0 to 505.0 ps and a skew of 144.9 ps at the slow corner, 96.7 ps at the fast corner, and
was not taken.

3.4 Repair after the tree
-------------------------

.. code-block:: text

   [INFO RSZ-0046] Found 3360 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6803 hold buffers.
   worst slack max 10.01
   worst slack min 7.33

(flow SDC, both corners, placement parasitics, 10 ps margins).

4. Global route
===============

A trial global route of the tree database before repair, with the platform's adjustment of 0.25 on
M2 to M7, ended after 30 rounds with 108 gcells over capacity (M2 2, M3 5, M4 31, M5 7, M6 59, M7 4),
29.0% of the resources used, and stopped (GRT-0116). Its congestion report places them in the
channels between facing bank macros, on read_data and write_data nets. With 0.10 on M4 to M7
(``flow/grt_pre.tcl``) R1's global route gives:

.. code-block:: text

   Total          6254151       1323289           21.16%             0 /  0 /  0

A second global route with 0.25 on M2 to M7, on R1's repaired tree database, was left running
beside this one by mistake. Its lines are mixed into the same log and show a final report with no
overflow at 27.3% after its extra rounds. It was stopped in its timing report and wrote no database,
so 0.25 on the repaired database is open, not refuted.

R1's metrics after repair (``5_1_grt.json``): setup worst slack -23.0 ps (TNS -27.0 ps), hold worst
slack +1.6 ps, 37 hold buffers, 86,494 instances, 55.3% utilization.

5. Detailed route
================

The first detailed route of R1 fell from 51,286 violations after round 0 to 32,422, 31,910 and
27,243 after rounds 1 to 3, and took 36 minutes for round 3 alone. It was stopped there and run again
with ``DETAILED_ROUTE_END_ITERATION=3`` (rounds 0 to 3, 70.7 minutes at 14 threads), so that the
dirty layout could go through GDS and a whole sign-off run. The router's table after round 3:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 27243.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    974      0    939      0    139      0    105      0
   EOL                  0    795      0    827      0    626      0    314      0     85      0     34
   Metal Spacing       13    522      0    950      0    376      0    268      0     87      0     34
   Recheck              0      9      0      9      0      1      0      0      0      0      0      0
   Short                0   2684    238   2068     53   1682     71    660     24    275     21     59
   eolKeepOut           0   3213      0   2749      0   3937      0   1797      0    500      0    105

Of the 24,938 markers that signoff's routing check lists, 23,003 (92.2%) lie at x 50 to 70 um,
y 0 to 50 um. The cell density of the global-route database in 10 x 10 um bins is highest there: 0.89,
0.88 and 0.82 in the bins at x 50 to 60 um, y 10 to 40 um, against at most 0.75 elsewhere but three
bins (x 240 to 250 um at 0.83 to 0.86, x 170 to 180 um at 0.80). The cause is the placement density
of that strip rather than to the global route's adjustment (M2 and M3, which kept 0.25, carry most of them); the next run spreads it before routing again.

6. Whole sign-off run
=====================

``signoff run signoff/geo_assembler.toml -j 10 --record`` on R1's 6_final.odb and 6_final.gds (every
mode, every corner) ended, after 20 minutes:

.. code-block:: text

   SIGNOFF FAIL geo_assembler (not signed off): 21 passed; failed: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

   fail setup/full/SS: -0.093958 ns (at least 0), u_gather.g2_bank_select[0]_reg/QN to g3_taps[8]_reg/D; 160 of 19360 endpoints miss, by 3.363 ns in all
   fail setup/reduced/SS: -0.11396 ns (at least 0), u_gather.g2_bank_select[0]_reg/QN to g3_taps[8]_reg/D; 222 of 19360 endpoints miss, by 7.161 ns in all
   fail drop/VDD: 2.1234 % (at most 2), 14.9 mV at u_core_regs.u_geometry_table.u_macro (9.475, 120.192)
   fail drop/VSS: 2.1161 % (at most 2), 14.8 mV at u_core_regs.u_geometry_table.u_macro (9.475, 119.808)
   fail port_skew/full/SS/core_clk_hi: 0.049965 ns (at most 0.04705), u_ingress.buffer_data[70]_reg/CLK at 0.4795, mean 0.4295; 99 of 1038 port registers over
   fail slew/full/TT: 92.162 ps (at most 60), u_lanes.gen_lane[3].u_lane.l1_sum_pick_odd[3]_reg/CLK; 3 of 8960 pins over
   fail slew/full/SS: 1297 pins over; worst _072799_/B2 0.7088 ns (at most 0.32), _072813_/A1 0.7087 ns (at most 0.32)
   fail shorts: 86 shorts: VDD to VSS to _001985_ to _001987_, _015985_ to net18945, ... (lvs)
   fail rule/M4.S.2: 966 of 'Min. horizontal spacing between M4 : 40nm' at (58.56, 29.05) ... (drc, 100 of 496 windows)
   figures: power_mw=103.43 setup_slack_ns=-0.11396 hold_slack_ns=0.000805 wire_length_um=7.7114e+05 cell_area_um2=11079

Hold is met in every mode at every corner (worst +0.8 ps), as are the checks of the netlist (size,
structure, equivalence with synthesis, the RTL, gate-level simulation, crossings), the bench, coverage
and mutants, placement, macros, the grid, power, corners, parasitics, the SDC, the constraints and the
exceptions. Each failure stands in signoff/pending with its figure. runs/signoff.csv holds the
figures that ``--record`` wrote.

The power is 103.4 mW on the bench's workload, against the specification's estimate of about 61 mW
for the grid (section 16.1); the IR drop, 2.12% on each rail, follows from it.

7. The project's own checks on the routed database
==================================================

.. code-block:: text

   make clock-tree (extracted from 80,660 routed nets)
   FAIL insertion_core_clk_hi: slow full from clk_hi through the mux 511.9 ps at u_sequencer.band[1]_reg/CLK, limit 380 ps
   FAIL skew_core_clk_hi: slow full 127.0 ps between u_sequencer.band[1]_reg/CLK (511.9) and u_transposer.queue_data[745]_reg/CLK (384.9), limit 80 ps
   PASS insertion_core_clk_hi: fast full from clk_hi through the mux 335.3 ps at u_gather.g2_tap_select[448]_reg/CLK, limit 380 ps
   FAIL skew_core_clk_hi: fast full 86.4 ps between u_gather.g2_tap_select[448]_reg/CLK (335.3) and u_transposer.queue_data[745]_reg/CLK (248.8), limit 80 ps
   PASS skew_pclk: slow full 4.3 ps between request_stage[5]_reg/CLK (294.7) and request_data[10]_reg/CLK (290.4), limit 80 ps

   make gather-depth
   PASS read_cycles: g0_u[16]_reg through the bank read to the tap registers in 3 cycles, limit 4
   GATHER-DEPTH PASS

   make scan-shift (6_final.v, Icarus)
   chain 15  PASS  length  547  compared  572  errors    0  unknown    0
   SCAN PASS

   make reset-x (6_final.v, four-state Icarus)
   RESET-X PASS

Mode reduced gives the same skews and 509.4 ps of insertion at the slow corner. All 16 chains pass
the scan shift. The reset simulation still forces the clock mux's grant flop at power-up (README).

8. Layout
=========

routed.png is R1's 6_final.odb, drawn by ``flow/image.tcl`` and reduced to 1,000 pixels with
ImageMagick. The eight banks and the transposer lie along the south edge, the geometry table by the
west pins.

9. Hand-off views
=================

``make -j4 views THREADS=4`` on R1's final database wrote every view (file sizes in bytes):

.. code-block:: text

   VIEW build/views/geo_assembler.gds                        122640486
   VIEW build/views/geo_assembler.lef                            95660
   VIEW build/views/geo_assembler_slow.lib                      413642
   VIEW build/views/geo_assembler_fast.lib                      412820
   VIEW build/views/geo_assembler.v                            9439924
   VIEW build/views/geo_assembler_supplies.v                  20384958
   VIEW build/views/geo_assembler_slow.spef                  149136379
   VIEW build/views/geo_assembler_fast.spef                  149136379
   VIEW build/views/sdc/geo_assembler_full.sdc                  258331
   VIEW build/views/sdc/geo_assembler_reduced.sdc               258331
   VIEW build/views/sdc/geo_assembler_shift.sdc                 268481
   VIEW build/views/geo_assembler_pins.txt                       37635

The two SPEF files are equal in size because ASAP7 has one set of extraction rules. The views are of
a layout that fails sign-off, and are not for integration.
