.. ============================================================================
.. design_review.rst
.. Review findings against the plan and their cover
.. ============================================================================

======================
Design review results
======================

1 Scope
=======

The plan was reviewed against the requirements before design work, by
working concrete cases through it: area and pin counts against the
floorplan, timing budgets across the partition boundary and the corners, the
clock and power plans, and the design's own hazards. A second reading of the
plan added the cases R13 to R15, and the Murphi models and the bench added
R16 to R18. Each finding that held is listed below with
its fix and the test or run that covers it. A cover marked as planned is
not yet in place.

2 Findings
==========

The findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - Flow F hits at port cycles 0 and 2. The first descriptor reads the count
       bank at 7 and writes it at 10. The second reads at 9 and compares at
       11, after a forwarding entry retired at the write has gone, so one
       packet is lost. The fingerprint entry has the same fault (a flow
       inserted twice) and so has a victim read that misses a hit written
       one cycle later.
     - serious
     - Fingerprint entries are held through the writer's cycle 9 and record
       entries through cycle 11. The bucket bitmap is sampled with the bank
       read.
     - Bench runs ``hazard`` at spacing 2 and 3; Murphi pipeline model with
       a shortened retention as a negative case.
   * - R2
     - With a packet threshold of one, every storm descriptor evicts and
       crosses in one partition, giving two records for one export beat.
     - serious
     - The victim leaves the partition at cycle 11 and the crossing at 12,
       and the FIFO is written at 12 and 13.
     - Bench run ``storm`` with a threshold of one, records checked in order.
   * - R3
     - With traffic stopped, the partition root gates are closed. A core
       reset then sees no clock edge in the partitions, the bitmaps survive
       and an old flow still hits after release.
     - serious
     - Every clock gate is open while its domain's reset is asserted. The
       MBIST term comes from the ``bist_run`` pin.
     - Bench run ``reset``: a reset of an idle block, after which an old flow
       is inserted afresh.
   * - R4
     - A core reset during a register read clears the core-side acknowledge
       and read data after the management side has sampled the acknowledge,
       so the read returns zero or repeats.
     - serious
     - The core-side acknowledge and read data are not cleared by the core
       reset. An acknowledged access completes, and an access not yet
       acknowledged waits until the core leaves reset.
     - Bench run ``regs``: a core reset at each phase of a handshake, reads
       and writes.
   * - R5
     - MBIST started with the DMA stalled writes March data into the FIFO,
       which then leaves as records. A descriptor during MBIST writes a bank
       that the March engine owns, and an abort by ``trst_n`` skips the bitmap
       clear.
     - serious
     - Descriptors are dropped and counted, the pipeline drains and the
       FIFO's queued records are discarded before the engines run. The beat
       on the port stays. Pointers and bitmaps are cleared at the end and on
       an abort.
     - Bench run ``mbist`` with traffic, a stalled DMA, an abort by
       ``trst_n``, and aborts by the start level and by ``trst_n`` during
       the drain.
   * - R6
     - At one descriptor per eight cycles the partition root gates never
       close, because a lookup keeps them open for ten cycles, so the
       quarter-load ratio rests on the share of always-clocked logic, which
       had no budget.
     - serious
     - That share must stay under 20% of full-load cell power. The bitmap,
       in-flight tables, configuration copies and March engines are gated by
       their write or run enables.
     - Clocked-register share from the bench's ``idle``, ``quarter`` and
       ``full`` runs (``make share``: 0.0029, 0.0541 and 0.1837). The 33
       register bits left on the ungated core clock give an idle share of
       1.6% of the full share in register bits, and the quarter share is
       29% of it. Power ratios on the routed netlists by ``make own-power``:
       the partition's first routed pass gives 0.033 and 0.379 (an
       estimate, with 57% of its nets annotated from the bench); the top's
       are not yet measured.
   * - R7
     - The macros' Liberty charges clock power on every edge whatever the
       enable, so the storm load is several times the requirement's charge.
     - serious
     - Each macro's clock pin has its own gate, open only in its access
       cycle. ``u_sub0`` is the partition's power instance.
     - Sign-off power report of the storm run, macro power per instance
       against the requirement's rule (``make own-macro-power``). On the
       partition's first routed pass the banks draw 7.39 mW against 5.10 mW
       by the rule (1.45 times). The kit's bank view leaks 0.129 mW and
       charges about 3 mW to a bank enabled every cycle, against the rule's
       0.08 mW and 2.2 mW, so the excess is the view's and stays open.
   * - R8
     - Flow X in subtable 1 and a new flow W with X's fingerprint inserted in
       subtable 2 at the bucket X also maps to. Every later lookup of X
       enables four record banks.
     - minor
     - The enable rule is two record banks for each fingerprint-matched slot.
     - Bench run ``hazard``, with the enable rule checked on every descriptor.
   * - R9
     - Ten thousand descriptors at two-cycle spacing, counted to the last
       record write, give 499.8 per 1,000 cycles against a goal of 500.
     - minor
     - The figure counts descriptors completed and checked over a steady
       window of an even number of cycles.
     - Bench run ``full``, its ``FIGURE descriptors_per_kcycle`` line.
   * - R10
     - Cell ceilings of twice the estimate become three times with the
       default size ratio of 1.5.
     - minor
     - The size ratio is locked at 1.0.
     - Sign-off size check.
   * - R11
     - All 267 signal pins of the 256x128 macro lie on one 84 um side, with
       address, enable and clock at the end away from the logic band in R0.
     - minor
     - The macros are flipped so the control pins face the logic band, and
       the channel width is derived from the pins and the hold buffers.
     - Floorplan check in CI (macro orientation) and the placed layout picture.
   * - R12
     - An outline fitted to 54% at first synthesis ends above 54% after scan
       and repair.
     - minor
     - The outline is sized on the scan-inserted area with the later growth,
       and 54% is measured on the routed partition.
     - ``make own-utilization`` on the routed partition: 52.1% on the first
       routed pass (``build/signoff/part_full``).
   * - R13
     - The table is full and flow A sits in subtable 2. Flow B with A's
       fingerprint is inserted into subtable 0 in the bucket A also indexes
       there. Each packet of A then matches in both subtables, and subtable
       0, seeing only its own key mismatch, exports a collision on every
       packet.
     - serious
     - Every partition sends a key-match flag with its first record. The
       merge discards a collision, and does not count it, while any partition
       matched.
     - Bench run ``hazard`` (two flows with one fingerprint in different
       subtables).
   * - R14
     - A threshold written while the block is idle never reaches the
       partitions, because their configuration copies sit below the closed
       root gate.
     - serious
     - The top raises ``lk_wake`` one cycle ahead of every configuration
       write, which opens the root gate for the copy's edge.
     - Bench run ``regs``: a threshold written while idle takes effect for the
       next descriptors.
   * - R15
     - Counter overflow was undefined. An adder wraps and exports a second
       crossing, and a saturating counter does not. Reaching overflow through
       the ports takes 8.6 billion cycles, so no test could tell.
     - minor
     - Bytes and packets saturate at their maximum, in the RTL and the
       reference model.
     - Bench run ``ecc`` with counters preloaded near their maximum.
   * - R16
     - A threshold written four cycles before a descriptor's update stage
       was said to apply, but each partition loads its copy at the end of
       the third cycle after the write and compares at RECCMP, so that
       descriptor still uses the old value.
     - minor
     - The interface specification gives the RTL's rule: the new value
       applies from the descriptor whose update stage is five cycles after
       the write.
     - Murphi pipeline model with the boundary at 4, 5 and 6; bench run
       ``regs`` (one switch point, every descriptor after ``reg_ack`` uses
       the new value).
   * - R17
     - A lookup hits in one subtable and reads an uncorrectable key word in
       another fingerprint-matched subtable. The rewrite there makes a second
       entry of the flow, and the flow that held the slot leaves without a
       record.
     - minor
     - No change: the partitions decide alone, in time for their writes.
       The interface specification states the outcome and how the counters
       and crossing records follow it.
     - Murphi message model with one uncorrectable read (``make
       model-ecc``); bench run ``ecc``.
   * - R18
     - An abort during the MBIST drain was said to clear the FIFO and the
       bitmaps, which the RTL does not do and need not, as no engine has
       written. At 0.943 ns the drain lasts 17 cycles, shorter than any
       start pulse the TAP can make, so the case arises only on a slow
       core clock.
     - minor
     - The interface specification gives the outcome and the exact cycles.
     - Bench run ``mbist``, with the core clock at 10 ns during the abort.
