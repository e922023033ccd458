==================================
geo_assembler design review
==================================

1. Method
=========

The architecture was reviewed before design work from the requirements and the
architecture alone. The review worked concrete cases through it step by step
(ordinary traffic, limits, errors and mode changes, and the budgets) and reports
only faults with a failing case. Its findings are DR1 to DR11. The architecture
was then fixed, and a second reading of the fixed architecture found six more
cases, R1 to R6. Both sets are fixed in this design unless a row says otherwise.

The review of the budgets stopped after its five findings (DR1, DR5, DR7, DR8 and
DR9). The outline, the gather read path, the port budgets, the clock insertion,
the cell count and the IR drop were therefore not all recomputed by it. The trial
placement and the sign-off runs hold them.

2. Findings
===========

Each row below names the test or run that covers it, not that it passed. The
results are in runs/ and the README. Bench runs are named by their test argument,
and the Murphi models run with ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - Band b is in its pass and band b + 1 is partly in. One module runs ahead with a
       band b + 2 packet, which the first order rule allowed once band b was complete. The
       packet stops the stream, the seam of tile row 1 needs another module's row 8b + 8
       that is queued behind it, and band b is complete, so no timeout fires. The block
       hangs.
     - serious
     - Row-major source order rule (specification, section 6). A seam waits on row-mask
       bits, not on the release of band b + 1.
     - model/murphi/reassembly.m (deadlock freedom under the rule), test=interleave
   * - DR2
     - A core reset in mid-traffic, or one dropped row, leaves band b incomplete while
       band b + 1 completes. The timeout needed both held bands incomplete, so a waiting
       band b + 2 packet hangs the block until the next reset.
     - serious
     - The timeout releases the oldest incomplete held band whenever a third-band packet
       has waited TIMEOUT cycles. Missing rows read as zero and are counted and flagged.
       FLUSH releases in the same way (sections 7.4 and 7.5).
     - model/murphi/reassembly.m with resets, drops and order violations, test=reset_core,
       test=drop_timeout_flush
   * - DR3
     - Under the first order rule the first rows of band b + 1 may arrive last (beats 400
       to 512), while the first seam is at cycle 224 of pass b. The pass stalls for 176 to
       288 cycles, which gives 0.78 to 0.85 lab pixels per lane per cycle.
     - serious
     - The row-major rule brings all 16 first rows within 64 beats.
     - test=workload_full, test=workload_reduced (FIGURE lab_pixels_per_lane_cycle must be
       1.0)
   * - DR4
     - A module with v0 = -0.25 makes the seam of band b produce lab row 8b + 8. It lands
       at row address 0 of the transposer half and leaves eight rows out of place. Lab row
       63 of every module (rows 63 and 64) is never produced.
     - serious
     - 0 <= v0 < 1, and a commit of a record out of range completes with PSLVERR. Row 63
       reads rows 63 and 63 in band 7 (sections 2.4 and 3.3).
     - test=apb_errors (records out of range), test=geometry (v0 = 0 and just under 1,
       flips, steps below one, bit-exact with lab row 63)
   * - DR5
     - A rate switch that waits for an idle core never switches when a pass waits on a
       seam row that can no longer enter. A request between two beats of a packet leaves
       the ingress neighbour stopped in mid-packet.
     - serious
     - The switch waits only for a packet boundary on both ports. Every other core state
       is kept through the clock gap (section 13).
     - test=rate_switch (both directions, mid-frame and mid-packet, bit-exact),
       ``make clock-mux`` (switch time and shortest core_clk pulse)
   * - DR6
     - Each transposer half idles about 6 cycles at its turnaround, because in the plan a
       group issued at G0 reaches its write 7 cycles later. This gives 0.988 lab pixels per
       lane per cycle.
     - serious
     - The planned fix issued a group once the egress had read the address that it would
       write. It was replaced by the fix of R1, because it needs a half to be written and
       read in one cycle.
     - test=workload_full, test=workload_reduced (FIGURE of 1.0), test=backpressure
   * - DR7
     - With 6 or 7 lanes a 64-pixel module row takes 11 or 10 cycles (0.97 and 0.91 lab
       pixels per lane per cycle), and a 6- or 7-pixel group crosses an 8-pixel transposer
       word that has no write mask.
     - serious
     - 8 lanes. A trial count far from 50,000 corrects the size estimate, not the lane
       count.
     - trial synthesis cell count at 8 lanes by scripts/count_cells.sh, recorded in runs/
   * - DR8
     - The mode constants hold the clk_hi gate's enable at 1. OpenSTA passes no edge
       through an ASAP7 clock gate whose enable is held at 1, so the flow leaves every
       core register untimed and repairs nothing.
     - serious
     - The flow's SDC leaves the mux select free, with both generated clocks propagated
       and exclusive. The constants stand only in the sign-off mode SDCs (section 12.4).
     - CI's flow run (fails on an unclocked register or an unconstrained endpoint),
       ``signoff run --early`` in every mode
   * - DR9
     - The 124 west-edge pins were planned on M5 or M7. These are vertical layers, so a
       west-edge pin has no legal track.
     - minor
     - West pins on M4 and M6, north pins on M5 and M7 (section 15.3).
     - CI's floorplan check (scripts/check_floorplan.tcl) of pin sides, order and layers
   * - DR10
     - rst_n falls just before a core_clk edge. s_axis_tready, a flop with synchronous
       reset, is still high at that edge, and the source completes a beat that the reset
       discards.
     - minor
     - The planned fix gated s_axis_tready after its flop by the asynchronously asserted
       reset. It was replaced by the fix of R4.
     - test=reset_core (no handshake completes into logic in reset)
   * - DR11
     - Seam reads of the even banks of band b + 1 meet ingress writes of its even rows on
       single-port banks, so a write is lost or corrupts the seam.
     - minor
     - A lane read always wins, and the write holds its beat for a cycle (section 4.4).
     - test=workload_full at full ingress rate, bit-exact across every seam,
       test=seam_commit
   * - R1
     - The refill rule of DR6 lets the lanes write the first words of a half while the
       egress still reads its last row, so one single-port half is written and read in the
       same cycle. fakeram_256x64 has one port.
     - serious
     - Each half is owned by one side at a time. A result queue with credits counted at
       issue lets the first write land in the cycle after the last read (sections 9.2 and
       9.3).
     - test=workload_full, test=workload_reduced (FIGURE of 1.0), test=backpressure
   * - R2
     - Band b + 1 is lost entirely and the other slot holds band b + 2. Pass b waits at
       its seam for a row 0 that can never arrive. A band b + 3 packet waits, the timeout
       releases band b + 2, and pass b still waits. The block hangs.
     - serious
     - The seam rule checks the other slot's tag. When that slot holds another band, or is
       empty after a flush, band b + 1 is declared missing and its row 0 reads as zero
       (section 7.6).
     - model/murphi/reassembly.m, model/murphi/tracker_pipeline.m,
       test=drop_timeout_flush, test=seam_commit
   * - R3
     - A rate switch stops the egress while ingress has taken part of a third-band packet.
       The packet completes only after a pass frees a slot, and the pass needs the egress.
       Neither port reaches its boundary, and the switch never happens.
     - serious
     - The egress keeps running until ingress is at its packet boundary, and only then
       stops at its own (section 13.1).
     - test=rate_switch (with a third-band packet in progress)
   * - R4
     - The asynchronous gate of DR10 changes s_axis_tready at any time relative to
       core_clk. The source's flop can see it change inside its setup window, so the
       source and the block disagree on whether a beat was taken, and the port gets an
       untimed asynchronous path.
     - serious
     - rst_n is synchronized for assertion as well as release. The first reset stage
       clears the s_axis_tready flop one cycle before the logic behind it, and no port has
       an asynchronous gate (section 14.1). This replaces the fix of DR10.
     - test=reset_core (no handshake into logic in reset, an access in the first cycle
       after it)
   * - R5
     - A core reset in mid-packet. After the reset the tail of the cut packet is taken as
       a new packet with the header of its first beat, and its pixels are written beats
       out of place into a row that then counts as delivered.
     - serious
     - tuser is the same on all beats. A packet with tlast off the fourth beat, no tlast
       on the fourth or a changed tuser is bad, is dropped and counted, and allocates
       nothing (sections 2.2 and 7.2).
     - test=reset_core, test=bad_packets
   * - R6
     - The geometry table is written over APB while passes fetch from it. A pass can use a
       record with words of two geometries, which can break the range rule, and the bands
       of one frame can use two geometries.
     - serious
     - Staged record, range check at the commit, and the copy into the table at the next
       frame boundary with the fetches held (section 11). Every band of a frame uses one
       geometry, unless the block is idle between two of its bands when the commit is
       made.
     - test=seam_commit, test=geometry, test=apb_errors

Section numbers in the table refer to the specification.

3. Review of the later changes
==============================

The changes made after the first review were reviewed in the same way, from the
requirements and the documents alone. They are the four-stage lanes with the
ten-entry result queue and half ownership, the row tracker rules P1 to P11, the
APB refusal window and reset behaviour, and the rate switch sequence. The review
found the six cases F1 to F6 in the table below. It also listed figures and rules
that the documents left open, and these are now given in the specification and
the interface description.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The newest tag is cleared only by a core reset. A second run whose frame
       numbers restart at 0, or move on by 2^21 frames or more (a frame counter
       that runs through a long pause), is older than the newest tag. Every packet
       is dropped as late until the frame number passes the last one of the run
       before.
     - serious
     - Rule. Tags are ordered only within 2^24 tags (2^21 frames) of the newest
       band. A source that restarts its frame numbers or moves them that far must
       be preceded by a core reset (rst_n), which clears the newest tag (integration
       notes, section 2.4, interface description, section 2.1). No register clears
       the tag. This is a known limitation, listed in the README.
     - test=reset_core (traffic after the reset), rule of the integration notes,
       section 2.4
   * - F2
     - A timeout releases band b + 1 at the edge that writes its row 0 of module m.
       The sequencer sees the release at once and the mask bit a cycle late, so the
       seam group reads zero although the bit is set, which section 7.6 allowed
       only at a flush. The band is also counted as released incomplete.
     - minor
     - No RTL change. The outcome is free at that edge for a timeout and for a
       flush. The row reads as zero or as data, and the release is counted
       (interface description, section 4.1, sections 7.4 and 7.6).
     - test=seam_commit (a flush swept across the write of a row 0, every
       outcome accepted). The timeout at that edge is not swept.
   * - F3
     - An APB reset during a GEO_COMMIT, with the master still presenting the
       transfer after the reset. The block serves it again as a new transfer, the
       all-zero staged record passes the range check and replaces the module's
       record with OKAY. A CTRL write with FLUSH flushes twice in the same way.
     - minor
     - No RTL change. The APB master is reset with presetn and ends its transfer,
       as the APB protocol requires (integration notes, section 2.2, interface
       description, section 4.4). A master that is not reset is a known
       limitation, listed in the README.
     - test=reset_apb (a core-domain read cut by an APB reset and ended by the
       master, an access in the first cycle after the reset)
   * - F4
     - The interface said that s_axis_tready is low for a cycle at a seam conflict.
       An even-row beat of the band being filled waits for the whole seam run of a
       tile row, and at 0.75 beat per cycle s_axis_tready stays low for 25 to 28
       cycles. A source model or assertion that expects one-cycle stalls fails.
     - minor
     - Wording corrected. s_axis_tready is low for up to 32 consecutive cycles at a
       seam run and for at most 128 cycles in a pass, a derived bound (interface
       description, section 2.1, section 4.4).
     - test=workload_full at full ingress rate, test=backpressure (the testbench
       reports the longest source stall)
   * - F5
     - The integration notes bounded the switch by 8 clk_lo cycles plus two cycles
       of the new clock. From rate_sel to rate_ack the rate_sel synchronizer and
       the cycles in which the ports go quiet come on top, so a switch controller
       timer set from that figure times out.
     - minor
     - The integration notes, section 3.1, derive the bound from rate_sel to
       rate_ack. The synchronizer takes 3 cycles and the ports and grant 5 cycles
       of the old clock, then the clock gap, and rate_ack 2 cycles of the new
       clock. This gives 19.9 ns (clk_hi to clk_lo) and 23.2 ns (clk_lo to clk_hi),
       and 27.5 ns with the 8-cycle gap limit. The 8 cycles are the gap from the
       grant flop's change.
     - test=rate_switch (rate_ack time after the ports go quiet, checked against a
       bound), ``make clock-mux`` (gap from the grant)
   * - F6
     - The trial count exceeds 50,000 cells, but the outline was still derived
       from 8,000 um2 for 47,500 cells. At that cell density 50,000 cells give
       53.6% in 290 x 145 um, above the 53% target.
     - minor
     - The outline is derived again from the trial synthesis (section 15.1). The
       statistics report gives a chip area of 21,478.4 um2, of which 7,643.7 um2
       are 58,257 standard cells. With the macros and taps this is 21,939 um2, or
       52.8% of the flow's core of 288.36 x 144.18 um.
     - CI's flow run (floorplan utilization), CI's floorplan check
       (scripts/check_floorplan.tcl, 53% within 1%)

Section numbers in this table also refer to the specification unless a document
is named.

4. Findings of the sign-off runs
================================

The sign-off reports of the routed runs showed two more faults, and a failing test
a third (S4). Each is fixed at its cause, and the run or test that covers it is
named.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Runs R3 and R4: mode reduced reports the same worst path as mode full, 20 ps
       worse (the difference of the setup uncertainties), clocked by core_clk_hi at
       941 ps. Both generated clocks were created on the mux output in every mode,
       and a case constant on a clock gate's enable does not remove a clock that is
       created after the gate.
     - serious
     - Each mode SDC creates only the core clock of its rate (none in mode shift)
       and holds the closed gate's output low; the open gate's enable stays free,
       so its clock keeps the mux delay (section 12.4).
     - ``make clock-tree`` (fails on an SDC that creates both, case
       tests/cases/clock_tree/constraints_both), sign-off's timing check in every
       mode
   * - S2
     - Run R4's worst setup path at the slow corner (-119 ps) runs from
       g2_tap_select to g3_taps across the core. Synthesis merged the equal select
       registers of taps 0 and 2 (and 1 and 3), so one register drives the tap
       multiplexers of two bank pairs, against the RTL's intent.
     - serious
     - The tap select registers carry keep (rtl/ga_gather.sv), so each tap's copy
       can be placed beside its own bank pair. The tap select stays one cycle.
     - sign-off's timing check at the slow corner, ``make gather-depth``, the bench
       and mutants in CI
   * - S3
     - Run R5's worst setup path at the slow corner (-31.3 ps, 85 endpoints) runs from
       g2_bank_select[1] to g3_taps[205]. Each bank select register drove the 128
       slot-select gates of its bank, spread over the 16 bit slices of its tap-select
       region, through a buffer tree (19.6 fF and 248 ps of slew at its output).
     - serious
     - Each bank select is held in 16 kept copies, one for each bit slice, so a copy
       drives the eight slot-select gates of its slice (rtl/ga_gather.sv). The bank
       select stays one cycle.
     - sign-off's timing check at the slow corner, ``make gather-depth``, the bench
       and mutants in CI
   * - S4
     - A core-domain read of TIMEOUT or a GEO_TABLE word, with rst_n falling 25 to 45 ns
       after its setup phase, completes with PSLVERR 0 and prdata 0. The core reset
       cleared the read data and error while the pclk side, which had already seen
       acknowledge, took them on its next edge. The APB reset cleared the request's
       fields and the staged record in the same way while the core could still take
       them behind its synchronized request.
     - serious
     - The response words and the request's write flag, address and data have no
       reset, and the APB reset clears the staged record two pclk edges after the
       request falls (section 14; interface description, section 4.4).
     - test=reset_core (rst_n swept in 1 ns steps across reads), the regs unit bench
       (presetn across a GEO_COMMIT with core_clk paused) and its mutant stage
