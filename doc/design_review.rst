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

3 ECO 1 specification review
============================

The change of the interface specification for ECO 1 (section 4.1, the
48-bit byte threshold applied in one cycle, from release 1.3) was read
afresh against the requirements and the RTL of the register file, the
register bridge and the ingress, by working cases with cycles counted from
the access cycle: descriptors in flight around each write in both orders
and across a ``2^32`` boundary, each reset and an access in the first cycle
after it, the armed injection against every configuration write, back-to-
back accesses and MBIST. The RTL after the change carries the 48 bits to the
partitions in one register and one copy each, so no descriptor can see a
mixed value. The findings below were taken into the specification as given,
and the bench items that cover them are in run ``thresh`` of the ECO's
patched bench (section 7 of the interface specification).

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - E1
     - The threshold moves from 0x0_FFFF_0000 to 0x1_0000_8000 with
       ``BYTE_THRESH_LO`` written first. The low half is applied with the
       old upper half (0x0_0000_8000), which stays applied until some later
       ``BYTE_THRESH_LO`` write, while reads show the new value of both
       registers. The text gave the order as a description, not a rule.
     - serious
     - The order is a rule ("must"), and the outcome of the other order,
       its duration and what reads return are stated.
     - Bench run ``thresh``, ``threshold_moves``: the move in both write
       orders and back across ``2^32`` in mid-traffic.
   * - E2
     - A ``BYTE_THRESH_HI`` write alone changed the threshold up to release
       1.2 and no longer does.
     - minor
     - Stated, with the way to change the upper half alone.
     - Bench run ``thresh``, ``threshold_moves``: a held write through
       traffic until the next ``BYTE_THRESH_LO`` write.
   * - E3
     - "In use" named both the register value and the value the
       descriptors compare with, which changes four cycles later.
     - minor
     - The applied threshold is defined once, with the timing of the
       threshold write.
     - Bench run ``regs``, ``threshold_delay_replay``.
   * - E4
     - Whether a ``PKT_THRESH`` or ``ERR_INJECT`` write, which reloads the
       partitions, also applies the held half was left open.
     - minor
     - Only a ``BYTE_THRESH_LO`` write applies it.
     - Bench run ``thresh``, ``held_half_outcomes``: held write, then
       ``PKT_THRESH`` and ``ERR_INJECT`` writes, then ``BYTE_THRESH_LO``.
   * - E5
     - "A management reset leaves both halves as they are" contradicted
       the rule that an access cut by that reset may or may not have been
       carried out.
     - minor
     - The management and test resets change neither half, and an
       abandoned access to either half is to be repeated.
     - Bench run ``thresh``, ``held_half_resets``: each reset in traffic,
       with an access in the first ``mgmt_clk`` cycle after it.
   * - E6
     - The rule was spread over several items, and "since the one before"
       could name either register. A held write, a core reset and a
       ``BYTE_THRESH_LO`` write needed two items together.
     - minor
     - The held half is defined once, with the core reset.
     - Bench run ``thresh``, ``held_half_resets``: held write, core reset,
       then ``BYTE_THRESH_LO``.
   * - E7
     - ``BYTE_THRESH`` in the crossing rule was no longer defined once the
       register value and the applied value can differ.
     - minor
     - Section 3.4 names the applied threshold.
     - Bench runs ``thresh`` (``threshold_moves``) and ``ecc`` (crossing
       records of the preloaded threshold cases).
   * - E8
     - The bench still wrote ``BYTE_THRESH_LO`` first and modelled all 48
       bits at once, and no bench item covered the new outcomes.
     - serious
     - The ECO's patched bench writes ``BYTE_THRESH_HI`` first, models the
       held half and adds run ``thresh``.
     - Run ``thresh`` passes on the patched RTL and fails on release
       1.2's. Six faults of the new lines in the ECO's sign-off
       configuration each fail the bench.
   * - E9
     - The cycle from which a threshold write cancels an armed injection
       was not given, and the MBIST item did not except a cancel during
       MBIST.
     - note
     - Both are stated.
     - Bench runs ``ecc`` (``threshold_cancels_injection``) and ``thresh``
       (``held_half_injection``, ``held_half_in_mbist``).
   * - E10
     - Software cannot read the applied upper half.
     - note
     - Stated. No status bit was added, since the change stays inside the
       register file's existing registers.
     - None: the outcome rests on the RTL as read.
   * - E11
     - A ``BYTE_THRESH_LO`` access waiting in the bridge across a core
       reset applies an upper half of zero, and software sees a normal
       acknowledge.
     - note
     - Software writes both halves again after a core reset.
     - Bench run ``thresh``, ``held_half_resets``: held write, core reset,
       then ``BYTE_THRESH_LO``.
   * - E12
     - The release was not named in section 1, and release history stood
       among the rules of section 4.1.
     - note
     - Section 1 names release 1.3, and the changes from release 1.2 are
       a paragraph at the end of section 4.1.
     - Not applicable.
   * - E13
     - "From the access after the write" could be read as the next access
       only.
     - note
     - Reworded to every later access.
     - Bench run ``thresh``, ``threshold_moves`` and
       ``held_half_outcomes``: reads of ``BYTE_THRESH_HI`` between the two
       writes.
