7.7 Protocol model
------------------

The row tracker's protocol is model-checked in Murphi before its RTL is
written. Two models are checked with Rumur. The message model
(``model/murphi/reassembly.m``) holds the packets, the two slots and the band
passes as messages between the ingress, the row tracker and the sequencer. The
pipeline model (``model/murphi/tracker_pipeline.m``) holds the same tables
cycle by cycle, from the lookup in the ingress check stage to the sequencer's
bank read. Both are reduced to the smallest size at which packets, seam reads
and bank writes meet on one slot, one row and one bank. The rules of this
section are part of the row tracker protocol and bind the RTL and the
testbench.

7.7.1 Models
~~~~~~~~~~~~

The two models cover the parts of the protocol listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Model
     - Contents
   * - Message
     - Good, bad, late and duplicate packets, packets that break the
       row-major source order, lost packets, slot allocation, band release,
       the seam dependency on the other slot's row-mask bits, third-band
       backpressure, the timeout release of the oldest incomplete band,
       FLUSH, the missing-band rule at the seam, and a core reset in any
       state. A message that its receiver does not expect in its present
       state is an error.
   * - Pipeline
     - The check stage's lookup on the first beat, the claim at the last
       beat, the bank write register that waits for a lane read, the mask
       bit set when the last beat is in the bank, the sequencer's seam check
       at issue and its bank read two cycles later, and pass_done freeing the
       slot after the last read. Every tracker table is held. The stalls are
       the third-band wait, the write that waits for a read of its bank, the
       seam wait and the issue credit. There is no bypass.

7.7.2 Properties
~~~~~~~~~~~~~~~~

Each model checks the properties below in every reachable state.

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - Class
     - Property
     - Model
   * - Ownership
     - No slot is written while its band is in pass or has a read in
       flight. No two held bands have one tag. A released band's rows are
       never written.
     - Both
   * - Ownership
     - A slot is never freed or allocated before its last bank read. No
       packet other than a row's claimant writes a claimed or written row.
     - Pipeline
   * - Data
     - A pass reads only rows whose mask bit is set and whose beats were all
       written by the claiming packet and not overwritten, or rows that read
       as zero because their band is released or declared missing.
     - Both
   * - Data
     - A seam read never sees a row before its last beat is in the bank.
     - Pipeline
   * - Order
     - Passes run in tag order. In a pass, lab rows leave in tile-row order
       and row order.
     - Message
   * - Deadlock
     - Under the row-major source order, with no timeout and no FLUSH, a
       band pass completes from every reachable state.
     - Message
   * - Deadlock
     - With bad, lost, late, duplicate and out-of-order packets, the timeout
       alone, and FLUSH alone, each lead from every reachable state to a
       completed pass or, once the source stops, to an empty block.
     - Message
   * - Deadlock
     - A pass completes from every reachable state of the pipeline.
     - Pipeline

Deadlock freedom is checked as a Rumur liveness property, which requires that
a state with a completed pass be reachable from every reachable state.

7.7.3 Reduction
~~~~~~~~~~~~~~~

The models keep the sizes below. Two modules are the fewest at which a seam
read of one module's row meets the write of another module's row in the same
bank.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Quantity
     - Design
     - Message model
     - Pipeline model
   * - Modules (tile rows x columns)
     - 16 (4 x 4)
     - 2 (2 x 1)
     - 2 (1 x 2)
   * - Rows per band
     - 8
     - 2
     - 1
   * - Bands per frame
     - 8
     - 2
     - 2
   * - Frame counter
     - 22 bits
     - modulo 4
     - modulo 4
   * - Tag order window (bands)
     - 2\ :sup:`24` - 1
     - 3
     - 3
   * - Beats per packet
     - 4
     - first and last
     - 2
   * - Groups per pass
     - 1,024
     - 4 (an interior and a seam step per module)
     - 5 (one interior, two seam groups per module)
   * - Claimed rows on their way to the banks
     - 1 (P7)
     - 1
     - 1
   * - New band past the newest
     - any later
     - 1 or 2
     - 1 or 2

All tags in use are kept within three bands of the newest band and of the
oldest band held, so that the reduced tag keeps the order of the 25-bit tag.
Tags are shifted by whole frames after every step, which keeps the band index
and every difference between tags. The message model uses an in-order source
for the row-major contract and, for the other runs, a source that may send any
header in the tag window, end any packet bad, or send nothing. The pipeline
model's source sends a first beat with the header of either held band or of a
band one or two past the newest, and a second beat whose header may change.
The pipeline model keeps one row per band, the seam row, because rows other
than row 0 are never read across slots and their writes never wait for a seam
read. Its single interior group stands for all interior groups of the band,
because they read only the banks of the slot in pass, which no beat may
write.

The models leave out the rate switch, the APB crossing and its latency, the
geometry commit, the transposer and egress (seen only as issue credit), pixel
values (a row is tracked as written by its claimant or not) and the skid
buffer ahead of the check stage. The message model takes the first and the
last beat of a packet as its two write events. The pipeline model has no core
reset, because a reset returns every table to its start state, and its bad
packets are two-beat packets with a changed header. A timeout may fire in any
cycle in which a third-band packet waits, so the results hold for every
TIMEOUT value.

7.7.4 Design rules
~~~~~~~~~~~~~~~~~~

The rules below were settled by the models. They complete the row tracker
protocol of the sections named beside them.

.. list-table::
   :header-rows: 1
   :widths: 8 78 14

   * - Rule
     - Statement
     - Completes
   * - P1
     - A released band is no longer held for lookups. A packet of a released
       band is late and counted in CNT_LATE.
     - 7.2
   * - P2
     - The row tracker claims a row at the last beat of a good packet, in the
       check stage. A claimed row counts as written for the duplicate check.
       A second copy of a row is therefore a duplicate from the cycle after
       the first copy's last beat, although its mask bit is set only later.
     - 7.2
   * - P3
     - At the last beat the row tracker checks the result kept from the first
       beat again. A held result claims the row only if the slot still holds
       the band, is not released, and the row is neither claimed nor written.
       A new result allocates the kept slot only if it is still free and the
       band is still later than the newest band. Otherwise the packet is
       late.
     - 7.2
   * - P4
     - Every beat of a packet is written into the slot chosen by the first
       beat's lookup, at the address given by the first beat's tuser. A
       changed tuser makes the packet bad but does not redirect its beats.
       Beats after the fourth are not written.
     - 7.2
   * - P5
     - A beat for a released slot is discarded, both in the check stage and
       in the bank write register while it waits for a lane read. A row
       claimed in a released slot, including one claimed at the edge of the
       release, never gets its mask bit and reads as missing. The ingress
       takes slot_released from the row tracker for this.
     - 4.4, 7.2
   * - P6
     - The mask bit is set at the clock edge at which the last beat is
       written into the bank (row_written in that cycle). The row tracker
       sets a bit only for a claimed row of a held slot, and a row_written
       for any other row changes nothing.
     - 7.1
   * - P7
     - The check stage is the last ingress stage before the bank write
       register, which holds one beat. Further input registers sit ahead of
       the check stage. A claimed row's last beat is then in the bank before
       the next packet's last beat is checked, so at most one claimed row is
       on its way to the banks.
     - 4.4
   * - P8
     - The seam condition is evaluated on the row tracker's registers in the
       issue cycle, and the bank read follows two cycles later. A set mask
       bit stays set while its band is held, so the read needs no second
       check.
     - 5.3, 7.6
   * - P9
     - pass_done pulses in the cycle in which the last group's bank read is
       enabled, two cycles after its issue, or later. The slot is free from
       the cycle after pass_done. The model checks the earliest pulse.
     - 7.3
   * - P10
     - When a seam declares band b+1 missing in the cycle in which a packet
       of b+1 would allocate a slot, the declaration wins and the packet is
       late. A band declared missing is never held afterwards.
     - 7.6
   * - P11
     - FLUSH releases and marks the bands held before its clock edge. A band
       allocated in the same cycle or later is not flushed. A seam of a
       flushed band waits for such a band's row 0 like any other, and a
       further FLUSH releases it. A timeout in the cycle of a FLUSH has no
       further effect.
     - 7.5

7.7.5 Counterexamples
~~~~~~~~~~~~~~~~~~~~~

The checker found the failing cases below in the protocol as first written.
Each was fixed by the rule given, and each is now run as a self-test with the
rule taken out (section 7.7.6).

.. list-table::
   :header-rows: 1
   :widths: 6 12 64 18

   * - No.
     - Model
     - Failing case
     - Rule
   * - C1
     - Message
     - A duplicate of a row arrives while the first copy's last beat is still
       on its way to the bank. The row's mask bit is clear, so the duplicate
       is accepted, written over the row and claimed a second time.
     - P2
   * - C2
     - Message
     - FLUSH releases band b, whose pass starts. A late copy of one of b's
       missing rows is looked up as held and written into the slot in pass.
     - P1
   * - C3
     - Message
     - FLUSH releases a band while a claimed row's last beat is still on its
       way to the bank. The beat is written into the released band, whose
       pass reads the row as missing.
     - P5
   * - C4
     - Message
     - FLUSH releases band b between the first and the last beat of a packet
       of b. The row is claimed with the result kept from the first beat, and
       its last beat is written into the released band.
     - P3
   * - C5
     - Pipeline
     - Band b is flushed while the other slot is empty. In the cycle in which
       b's first seam group declares b+1 missing, the last beat of the first
       packet of b+1 allocates the other slot, so b+1 is missing and held at
       once.
     - P10

7.7.6 Results
~~~~~~~~~~~~~

The runs below were made with Rumur 2025.02.02, the checker compiled with
``cc -O2 -mcx16`` and run with four threads. Every run explores its whole state
space.

.. list-table::
   :header-rows: 1
   :widths: 26 46 14 14

   * - Run
     - Configuration
     - States
     - Time (s)
   * - reassembly_contract
     - Row-major source, no timeout, no FLUSH
     - 578
     - 0
   * - reassembly_all
     - Any source, core resets, timeout and FLUSH
     - 3,834,842
     - 62
   * - reassembly_timeout
     - Any source, timeout only
     - 1,502,991
     - 22
   * - reassembly_flush
     - Any source, FLUSH only, source may stop
     - 2,648,402
     - 39
   * - reassembly_tile_row
     - As reassembly_timeout, one tile row of two modules
     - 1,702,973
     - 25
   * - pipeline
     - Bad packets, timeout and FLUSH
     - 391,072
     - 56

No run found an error. In the self-test below, each rule of the design is
taken out of one model, and the run must report the counterexample shown.

.. list-table::
   :header-rows: 1
   :widths: 34 34 32

   * - Rule taken out
     - Run
     - Reported
   * - P1
     - reassembly_all
     - write into a released band
   * - P2
     - reassembly_all
     - claim of a claimed row
   * - P3
     - reassembly_all
     - write into a released band
   * - P5
     - reassembly_all
     - write into a released band
   * - 7.6, band b+1 missing when slot j holds a later band
     - reassembly_timeout
     - liveness violated
   * - 7.4, release when only one held band is incomplete
     - reassembly_timeout
     - liveness violated
   * - 7.6, band b+1 missing when slot j is empty and slot i flushed
     - reassembly_flush
     - liveness violated
   * - P6 (bit set at the claim)
     - pipeline without timeout and FLUSH
     - seam read before the last beat
   * - P2
     - pipeline
     - write of a claimed row
   * - P9 (pass_done at the last issue)
     - pipeline
     - slot freed before its last read
   * - P5
     - pipeline
     - write into a released band
   * - P10
     - pipeline
     - band allocated when declared missing

7.7.7 Running the checks
~~~~~~~~~~~~~~~~~~~~~~~~

``make model`` generates, compiles and runs every check of section 7.7.6 in
turn, under ``build/murphi``. It installs nothing and stops with a message when
``rumur`` is missing. A check fails on any error, on a crash, on a missing
verdict or state count, and on a run that has no verdict within 300 s. A
self-test run fails unless the checker reports its counterexample. The whole
target takes about 6 minutes and is not part of CI.
