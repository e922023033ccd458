=====================================
Grid trial over the geometry table
=====================================

1. Cause
========

Run R5's static drop was 2.02% (14.1 mV) on both rails at the geometry table's supply node, at
(9.475, 120.192) um, and at most 1.07% (7.46 mV) everywhere else. The table is the smallest macro
(14.63 x 6.00 um). The core grid crosses it with three M5 straps of each net, which take its eight M4
stripes through two-cut vias, and with a single M6 strap of each net. All of the table's current
therefore reaches the mesh through that one M6 strap.

2. Trial
========

scripts/ir_trial.tcl rebuilds the grid of a placed database with a given grid script and runs
OpenROAD's grid analysis on both nets at the typical corner. The cells take the default activity of
mode full's constraints (145 mW in all, against R5's 102.8 mW at the workload), and the macros the
powers of the sign-off configuration. The figures serve only to compare grids, because the activity
is not the workload's. The trial ran on run R6's tree database (4_cts.odb) with the command below.

.. code-block:: text

   IR_ODB=.../4_cts.odb IR_LIBRARIES="<TT libraries>" IR_PDN=flow/pdn.tcl IR_OUTPUT=table \
     CONSTRAINTS_DIR=constraints MACRO_ROWS_HALO_X=1.08 MACRO_ROWS_HALO_Y=1.08 \
     openroad -no_init -exit -threads 2 scripts/ir_trial.tcl

The drop at the table's node for the database's own grid (IR_PDN empty) and for the grid with the
table's own M5 and M6 straps (flow/pdn.tcl after this trial) is given in the table below. The nodes
around the table lie at 1.2 to 2.3 mV in both.

=====================================  ===========  ===========
Grid                                   VDD (mV)     VSS (mV)
=====================================  ===========  ===========
core straps only (R6)                  5.63         5.58
table grid, M5 1.08 um, M6 2.16 um     4.14         4.47
=====================================  ===========  ===========

Two further grids were tried with scratch copies of the grid script that were not kept. M6 straps
on a 1.08 um pitch over the table gave 3.80 and 3.97 mV, but leave too few M6 tracks for the west
pins' wires that cross the table. Moving the table 6.84 um down, so that its centre lies on the M8
straps, gave 5.09 and 4.71 mV with the core straps and 2.29 and 2.04 mV with M6 on a 1.08 um pitch.
The table was not moved, because its place beside the APB pins is part of the floorplan.

3. Result
=========

flow/pdn.tcl now gives the table its own grid of M5 straps on a 1.08 um pitch and M6 straps on a
2.16 um pitch, joined to the core's M7 straps. In the trial the table's local excess over its
surroundings fell by about a third. The grid was built after run R6 had started, so R6 keeps the
core straps only, and its sign-off figure is the measure of the old grid. The new grid is first
routed and judged by sign-off in the next run.
