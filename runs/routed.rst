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
=================

The router's violations after its first rounds (``5_2_route`` log):

.. code-block:: text

   round 0   51,286
   round 1   32,422
   round 2   31,910

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   1081      0   1089      0    168      0    116      0
   EOL                  0   1037      0    914      0    752      0    367      0     92      0     32
   Metal Spacing       61    599      0   1362      0    493      0    322      0     96      0     32
   Recheck              6    192      0    155      0     21      0      2      0      1      0      0
   Short                0   2826    240   2250     50   1833     84    749     27    303     23     64
   eolKeepOut           0   4194      0   3034      0   4523      0   2070      0    551      0     99

The violations fall slowly and lie on every layer up to M7. One likely cause is the 0.10
adjustment on M4 to M7, with which the global route finds room that the detailed router's end-of-line
rules do not give; the next run returns to 0.25, with which the repaired database also reached no
overflow (section 4).
