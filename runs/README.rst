.. ============================================================================
.. README.rst
.. Table of runs and their records
.. ============================================================================

====
Runs
====

Every run that decided something is listed in the following table, failed
ones too. Build results live under ``build/`` and are not kept in the
repository. Each record holds the command, lines from the reports and what
was left unchecked.

.. list-table::
   :header-rows: 1
   :widths: 20 11 11 9 11 9 8 11 10

   * - Run
     - Stage reached
     - WNS, SS
     - TNS, SS
     - Hold
     - Global-route overflow
     - DRC
     - Area
     - Record
   * - Partition placement, runs 1 and 2 (first pass)
     - placement
     - -3.3 ps (flow view)
     - -7.8 ps
     - n/a
     - n/a
     - n/a
     - 51.2% of 29,002 um2
     - fct_subtable_place.rst
   * - Top placement, runs 1 to 6 (first pass)
     - placement
     - +22.3 ps
     - 0
     - n/a
     - n/a
     - n/a
     - 146,122 um2 die
     - fct_place.rst
   * - Top clock tree and global route, first pass
     - global route (failed)
     - -1.2 ps after the tree
     - n/a
     - +7.9 ps FF
     - 52
     - n/a
     - 146,122 um2 die
     - fct_route.rst
   * - Partition, first pass
     - GDS
     - -125.3 ps (extracted)
     - n/a
     - -22.3 SS, -21.2 FF
     - 0
     - 0
     - 52.1% of 29,002 um2
     - fct_subtable_route.rst
   * - Partition sign-off, recorded (first pass)
     - sign-off
     - -125.3 ps
     - n/a
     - -22.3 SS, -21.2 FF
     - 0
     - 0
     - 52.1%
     - fct_subtable_route.rst
   * - Partition on the frozen RTL (p2)
     - global route
     - -70.9 ps
     - n/a
     - -22.5 ps FF
     - 0
     - n/a
     - 52.1% of 29,002 um2
     - fct_subtable_grt2.rst
   * - Top run 8 (first pass)
     - detailed route (stopped)
     - -101.6 ps (global route)
     - n/a
     - n/a
     - 47
     - 87
     - 146,122 um2 die
     - fct_route.rst
   * - Top run 9 (first pass)
     - GDS
     - -89.6 ps (global route)
     - n/a
     - n/a
     - 0
     - 0
     - 146,122 um2 die
     - fct_route.rst
   * - Top sign-off, recorded (first pass)
     - sign-off
     - -75.6 ps
     - n/a
     - -18.9 ps FF
     - 0
     - 178 markers (M6)
     - 146,122 um2 die
     - fct_route.rst
   * - Partition run B1 (new outline)
     - global route
     - -163.7 ps
     - n/a
     - -24.5 ps SS
     - 0 after 28 extra rounds
     - n/a
     - 28,442 um2 die
     - fct_subtable_closure.rst
   * - Partition run B2 (new outline, new tree)
     - global route
     - -85.5 ps
     - -14,854 ps
     - -0.8 SS, -27.1 FF
     - 0 after 9 extra rounds
     - n/a
     - 28,442 um2 die
     - fct_subtable_closure.rst
   * - Top run C (new outline)
     - global route
     - -25.3 ps
     - -32.8 ps
     - +0.3 SS, -4.2 FF
     - 0
     - n/a
     - 141,688 um2 die
     - fct_closure.rst
   * - Partition run B3 (same placement, slew repair on global routes)
     - sign-off
     - -73.7 ps (sign-off)
     - -7,644 ps (ECO)
     - passes
     - 0
     - 0
     - 28,442 um2 die
     - fct_subtable_closure.rst
   * - Partition run B4 (forwarding select moved up its tree)
     - global route (dropped)
     - -84.6 ps
     - -12,625 ps
     - -19.4 SS, -51.9 FF
     - 0
     - n/a
     - 28,442 um2 die
     - fct_subtable_closure.rst
   * - Partition run B5 (slew repair with 20% margin), signed off again with the new bench
     - sign-off (OPEN: slack)
     - -60.2 ps (sign-off)
     - -8,650 ps (ECO)
     - -0.7 ps FF (one scan input)
     - 0
     - 0
     - 28,442 um2 die
     - fct_subtable_closure.rst
   * - Partition run B6 (correction in RECCMP, forwarding select in four copies, bank pins in the hold hook)
     - sign-off (OPEN: one slew pin)
     - +2.8 ps (sign-off)
     - 0
     - +3.2 ps FF
     - 0
     - 0
     - 28,442 um2 die
     - fct_subtable_closure.rst
   * - Top run E (trunk at the layers' own width)
     - global route
     - -24.4 ps
     - -55.0 ps
     - -7.1 SS, -11.1 FF
     - 0
     - n/a
     - 141,688 um2 die
     - fct_closure.rst
   * - Top run F (clock nets on M6 and M7)
     - global route
     - -34.9 ps
     - -158.8 ps
     - -2.3 SS, -7.0 FF
     - 0
     - n/a
     - 141,688 um2 die
     - fct_closure.rst
   * - Top run G (ungated registers in groups)
     - global route
     - -66.1 ps
     - -765.5 ps
     - +16.0 SS, -23.0 FF
     - 0
     - n/a
     - 141,688 um2 die
     - fct_closure.rst
   * - Top run H (FIFO macros aligned)
     - sign-off (FAIL)
     - -16.5 ps (sign-off)
     - -232.5 ps (sign-off)
     - -84.8 SS, -75.4 FF (sign-off)
     - 0
     - 1 short (M6)
     - 141,688 um2 die
     - fct_closure.rst
   * - Top run I (routed views in the tree stages)
     - clock tree (failed, RSZ-0060)
     - n/a
     - n/a
     - 1,948 endpoints
     - n/a
     - n/a
     - 141,688 um2 die
     - fct_closure.rst
   * - Top run H2 (run H's routes, ECO on the mended partition views)
     - sign-off (FAIL: stale pending rows)
     - +21.7 ps (sign-off)
     - 0
     - +3.8 ps (sign-off)
     - 0
     - 1 short (M6)
     - 141,688 um2 die
     - fct_closure.rst
   * - Top run K (run H's routes, ECO with long-net buffers and clock leaf moves, touched nets routed alone)
     - ECO (stopped: the route stalled at 270 to 800 violations)
     - n/a
     - n/a
     - n/a
     - n/a
     - 807 at stop
     - 141,688 um2 die
     - fct_closure.rst
   * - Top run J (denser grid, ECO routes every net)
     - sign-off (FAIL: stale pending rows, one port skew)
     - +6.5 ps (sign-off)
     - 0
     - +2.4 ps (sign-off)
     - 0
     - 0
     - 141,688 um2 die
     - fct_closure.rst
   * - Top runs L1 and L2 (tree trials), stopped ahead of detailed routing
     - global route
     - +8.4 and -3.0 ps (flow view)
     - n/a
     - +17.2 and +6.3 ps
     - 0
     - n/a
     - 141,688 um2 die
     - fct_closure.rst
   * - Top run L (M8/M9 pairs every 6.25 um, VSS bumps on the VDD rows, far register groups buffered, copies of B6)
     - sign-off (OPEN: two slew pins, partition level)
     - +10.1 ps (sign-off)
     - 0
     - +2.3 ps FF (sign-off)
     - 0
     - 0
     - 141,688 um2 die
     - fct_closure.rst
   * - Partition scratch run X7 (B6's route, drivers sized in place by the ECO)
     - sign-off of layout and timing checks (all pass, slew 305.3 ps)
     - +2.8 ps (sign-off)
     - 0
     - +3.2 ps FF
     - 0
     - 0
     - 28,442 um2 die
     - fct_subtable_closure.rst
   * - Top scratch run X9 (L's route, ECO chains and nets taken by length)
     - ECO placement of 291 buffers (stopped)
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 141,688 um2 die
     - fct_closure.rst
   * - Top scratch run Y1 (run M's route, weak drivers' nets over 80 um taken)
     - sign-off of layout and timing checks (slew passes; hold -0.8 ps FF)
     - +9.9 ps (sign-off)
     - n/a
     - -0.8 ps FF (sign-off)
     - 0
     - 0 (deck)
     - 141,688 um2 die
     - fct_closure.rst
   * - Release run: partition B7, on record
     - sign-off (PASS)
     - +2.8 ps (sign-off)
     - 0
     - +3.2 ps FF (sign-off)
     - 0
     - 0
     - 28,442 um2 die
     - release_1_0.rst
   * - Release run: top M (copies of B7), on record
     - sign-off (OPEN: two slew pins)
     - +8.9 ps (sign-off)
     - 0
     - +2.2 ps FF (sign-off)
     - 0
     - 0
     - 141,688 um2 die
     - release_1_0.rst
   * - Top scratch run Y2t (Y1's route as the ECO's input, hold round only)
     - ECO with the hold round (hold +3.0 ps FF in the ECO's figures)
     - n/a
     - n/a
     - +3.0 ps FF (ECO)
     - 0
     - n/a
     - 141,688 um2 die
     - fct_closure.rst
   * - Release 1.1: top N (clean checkout of a654652, with B7 repeated), on record
     - sign-off (PASS, 30 checks)
     - +9.9 ps (sign-off)
     - 0
     - +3.0 ps FF (sign-off)
     - 0
     - 0
     - 141,688 um2 die
     - release_1_1.rst
   * - Partition scratch runs S3 to S6 (delay chains from small cells; S5 marked the new nets as clock nets and repeated S4 by checksum)
     - global route (S4, S6)
     - -70.7 and -47.7 ps (flow view; B7's tree -35.0 ps)
     - n/a
     - +10.3 ps (S4)
     - 0
     - n/a
     - 28,442 um2 die
     - clock_power.rst
   * - Top scratch run S2 (delay chains from small cells), and S2's tree with the ungated branches sized down
     - clock tree
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 141,688 um2 die
     - clock_power.rst
   * - Partition scratch run S7 (B8's placement, chains behind gates left as built)
     - global route
     - -37.9 ps (func, global route estimate)
     - -265.2 ps
     - +9.2 ps SS
     - 0
     - n/a
     - 28,442 um2 die
     - clock_power.rst
   * - Partition run B8 (release 1.2 flow from a clean clone of 795672c, continued after b1b143f)
     - sign-off (FAIL: setup, slew, record; 26 checks pass)
     - -28.4 ps (sign-off)
     - -28.7 ps
     - +3.5 ps FF (sign-off)
     - 0
     - 0
     - 28,442 um2 die
     - clock_power.rst
   * - Top of the same run (its tree stage stopped on EST-0104, then continued)
     - detailed route (ended with the session)
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 141,688 um2 die
     - clock_power.rst
   * - Partition run B9 (release try, clean clone of 91a5616)
     - sign-off, slack and electrical only (FAIL: hold, slew)
     - +2.2 ps (sign-off)
     - 0
     - -3.2 ps FF (sign-off)
     - 0
     - 0
     - 28,442 um2 die
     - clock_power.rst
   * - Partition run B10 (release try, clean clone of 9a82696)
     - sign-off, slack and electrical only (FAIL: setup)
     - -0.9 ps (sign-off)
     - -0.9 ps
     - +7.1 ps FF (sign-off)
     - 0
     - 0
     - 28,442 um2 die
     - clock_power.rst
   * - Partition run B11 (release 1.2, clean clone of 24d4bea)
     - sign-off (PASS, 29 checks)
     - +2.9 ps (sign-off)
     - 0
     - +2.3 ps FF (sign-off)
     - 0
     - 0
     - 28,442 um2 die
     - release_1_2.rst
   * - Top run P (release 1.2 run, same clone)
     - sign-off (FAIL: setup, slew)
     - -6.5 ps (sign-off)
     - -57.4 ps
     - +4.5 ps FF (sign-off)
     - 0
     - n/a
     - 141,688 um2 die
     - release_1_2.rst
   * - Top scratch run E1 (P's routed top, ECO of 9a55904 in part: weak drivers to strength 3, setup swaps after the route in the same session)
     - ECO (stopped after its route: the incremental route could not be opened again)
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 141,688 um2 die
     - clock_power.rst
   * - Top scratch run E2 (P's routed top, the ECO of 9a55904, finished in a copy of P's build)
     - sign-off, slack and electrical only (PASS); flat timing and clock tree pass
     - +25.6 ps (sign-off)
     - 0
     - +3.5 ps SS, +5.3 ps FF (sign-off)
     - 0
     - n/a
     - 141,688 um2 die
     - clock_power.rst
   * - Top scratch run E4 (P's routed top, the ECO of e994302)
     - ECO (route 0 violations; one slew pin at 320.01 ps in its own extraction)
     - -61.6 ps (ECO view, the four ``scan_en`` paths of the flow's constraints)
     - n/a
     - +4.0 ps SS, +4.5 ps FF (ECO view)
     - 0
     - n/a
     - 141,688 um2 die
     - clock_power.rst
   * - Top scratch run E5 (P's routed top, the ECO of e537ca0; a release try of e537ca0 stopped the same way)
     - ECO (stopped with signal 11 at the far-net rule's first call)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 141,688 um2 die
     - clock_power.rst
   * - Top scratch run E6 (P's routed top, the ECO of bc41777)
     - ECO (route 0 violations, no slew violator in its own extraction)
     - -72.7 ps (ECO view, the four ``scan_en`` paths of the flow's constraints)
     - n/a
     - +6.1 ps SS, +3.4 ps FF (ECO view)
     - 0
     - n/a
     - 141,688 um2 die
     - clock_power.rst
   * - Partition run B12 (release 1.2 run, clone of 9a55904 moved to e994302; the same files as B11)
     - sign-off (PASS, 29 checks)
     - +2.9 ps (sign-off)
     - 0
     - +2.3 ps FF (sign-off)
     - 0
     - 0
     - 28,442 um2 die
     - release_1_2.rst
   * - Top run Q (same run)
     - sign-off (FAIL: electrical, one slew pin at 320.013 ps; 29 checks pass)
     - +19.4 ps (sign-off)
     - 0
     - +4.0 ps SS, +4.5 ps FF (sign-off)
     - 0
     - n/a
     - 141,688 um2 die
     - release_1_2.rst
   * - Partition run B13 (release 1.2 run, clone of bc41777 moved to a46ca39; the same final database as B11 and B12)
     - sign-off (PASS, 29 checks)
     - +2.9 ps (sign-off)
     - 0
     - +2.3 ps FF (sign-off)
     - 0
     - 0
     - 28,442 um2 die
     - release_1_2.rst
   * - Top run R (same run)
     - sign-off (FAIL on the stale pending row of Q's slew pin alone; PASS, 30 checks, with the row removed)
     - +21.5 ps (sign-off)
     - 0
     - +3.4 ps SS, +4.0 ps FF (sign-off)
     - 0
     - n/a
     - 141,688 um2 die
     - release_1_2.rst
   * - Partition run B14 (release 1.2 run, clean clone of dd2507d)
     - sign-off (PASS, 29 checks)
     - +2.9 ps (sign-off)
     - 0
     - +2.3 ps FF (sign-off)
     - 0
     - 0
     - 28,442 um2 die
     - release_1_2.rst
   * - Top run T (same run; the letter S names scratch runs S1 to S6)
     - sign-off (PASS, 30 checks)
     - +21.5 ps (sign-off)
     - 0
     - +3.4 ps SS, +4.0 ps FF (sign-off)
     - 0
     - n/a
     - 141,688 um2 die
     - release_1_2.rst
   * - Partition run B15 (release 1.2's flow rebuilt on a new machine, for ECO 1)
     - sign-off (PASS, 28 checks; record written)
     - +2.9 ps (sign-off)
     - 0
     - +2.3 ps FF (sign-off)
     - 0
     - 0
     - 28,442 um2 die
     - eco1.rst
   * - Top run U (same rebuild; start of ECO 1)
     - sign-off: 26 checks passed, none failed; drc, levels, goals and record not reached
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - 141,688 um2 die
     - eco1.rst
   * - Partition run B17 (partition of the repaired top; same database as B15 and B16)
     - sign-off (PASS, 28 checks passed)
     - +2.9 ps (sign-off)
     - 0
     - +2.3 ps FF (sign-off)
     - 0
     - 0
     - 28,442 um2 die
     - fct_repairs.rst
   * - Top run W (repaired RTL, shared bump array; final stage's clock swap in its second sign-off)
     - sign-off FAIL on ``ir`` alone (VDD 1.6246%, limit 1.6%; pending row); first sign-off also failed port register skew (63.0 ps SS)
     - +24.3 ps (sign-off)
     - 0
     - +2.2 ps SS, +3.6 ps FF (sign-off)
     - 0
     - 0
     - 141,688 um2 die
     - fct_repairs.rst
   * - Top run X (run W's RTL and partition, new grid: checkerboard phase swapped, wider M8 and M9, FIFO macro grid)
     - sign-off (PASS, 30 checks; drop VDD 1.054%, VSS 1.3663%)
     - +15.3 ps (sign-off)
     - 0
     - +3.3 ps SS, +3.0 ps FF (sign-off)
     - 0
     - 0
     - 141,688 um2 die
     - fct_drop.rst
   * - Partition run B16 (release 1.2's flow rebuilt again, clean clone of 7114870; same database as B15)
     - sign-off (PASS, 29 checks; record check passed)
     - +2.9 ps (sign-off)
     - 0
     - +2.3 ps FF (sign-off)
     - 0
     - 0
     - 28,442 um2 die
     - eco1.rst
   * - Top run V (same rebuild; same database as U; start of ECO 1's stage)
     - sign-off (PASS, 30 checks)
     - +21.5 ps (sign-off)
     - 0
     - +3.4 ps SS, +4.0 ps FF (sign-off)
     - 0
     - n/a
     - 141,688 um2 die
     - eco1.rst
   * - ECO 1 stage, fifth run, on run V (make eco1-final at 7833827)
     - sign-off of fct_eco1 FAIL: electrical (43 pins up to 379.4 ps slew at SS), equiv (29 hash registers undecided), frozen (an except entry unused), goals (nets_rerouted 263, at most 154); 27 checks passed
     - +21.6 ps SS (sign-off's report)
     - 0
     - +3.4 ps SS, +4.0 ps FF (sign-off's report)
     - 43 pins (one net)
     - 0 (stage's route)
     - 65 cells and 6 hold buffers added, 139 nets routed again
     - eco1.rst
   * - ECO 1 stage, runs 2 to 4, on run V
     - stopped: routes left 364 and 19 violations; route-all trial routed 17,590 nets clean, not taken
     - n/a
     - n/a
     - n/a
     - n/a
     - see eco1.rst
     - n/a
     - eco1.rst
   * - ECO 1 stage on run U (make eco1-final)
     - detailed route of 156 nets, 868 violations after the first pass; stopped with the session
     - n/a
     - n/a
     - +16.3 ps FF on new paths (global route)
     - n/a
     - n/a
     - 65 cells and 15 hold buffers added
     - eco1.rst
   * - ECO 1 trials on run U's tree, global route and detailed route
     - patch and placement; 136 nets routed on the global route's trial
     - +356 ps on new paths (global route)
     - n/a
     - +1.8 ps FF on a stitched scan input (global route)
     - n/a
     - 0 on the routed nets (global route's trial)
     - 65 cells added
     - eco1.rst

The commands of each run are in its record. Function runs are kept apart,
because their figures are of another kind: the bench passes every item at
both levels (16 at the top, 14 at the partition, ``bench_descriptors_per_kcycle``
500); coverage and mutants are in the next section; the Murphi models are in
doc/models.rst, the clocked-register share in r6_share.rst, the ECO
trials in fct_subtable_closure.rst, the standard-cell power at three loads
on gate-level activity in fct_power.rst, and the macro enables per
descriptor in fct_memory_enables.rst.

Bench and mutants
=================

The first bench run failed four runs. The hazard run at spacing 3 expected a
crossing record that has no record ahead of it one cycle early, and the
interface specification was corrected to say that a crossing always takes the
second record's cycle. The reset run expected the TAP to leave
Test-Logic-Reset one edge after ``trst_n`` rose, ahead of the test reset's
synchronizer, and the specification now gives the edge. The fifo and ecc runs
passed once the bench's own bookkeeping and the preload format were mended.
Signoff's split build did not compile ``fork ... join`` blocks, which now end
with ``join_none``.

Of the first mutant run's survivors, most were killed by new tests (error
injection on every subtable, bank and kind, a March sequence check at every
macro, stuck read bits in MBIST, single-bit syndromes and collisions near the
thresholds, and aborts during the MBIST drain). On the RTL after the freeze
changes (commit f5ab3e3, ``signoff run --only bench,coverage,mutants``), the
partition caught 30 of 30 mutants and 18 of 20 control mutants, and the top
29 of 30 and 18 of 20 (views of the placed partition). Coverage was 100% of
lines and 99.1% of branches at the partition, 99.2% and 93.5% at the top.
Top mutant 24 is now caught by a sweep of core resets against a flow in the
record stage. The survivors are given in the following table, with the
numbers of the release runs' sign-off (releases 1.1 and 1.2 draw the same
survivors: top 17, 93 and 104, partition 101 and 107). The run on commit
f5ab3e3 and runs/mutant_proofs.rst number them 16, 93, 104, 102 and 108.

.. list-table::
   :header-rows: 1
   :widths: 8 8 40 44

   * - Level
     - Mutant
     - Change
     - Why it survives
   * - top
     - 17
     - test enable of ``u_sub1``'s root gate inverted
     - the gate stays open, which changes power only
   * - top
     - 93
     - a term of ``u_sub2``'s FPCMP busy flag stuck at 1
     - the root gate stays open, which changes power only
   * - top
     - 104
     - FIFO March engine's ``done_q`` stuck at 1
     - the banks' engines take 2,560 cycles against the FIFO's 1,280, so the
       sequencer never waits on the FIFO's done
   * - partition
     - 101
     - ``inject_fire`` stuck at 1 in the injection copy's gate enable
     - the copy is clocked whenever the root gate is open, power only
   * - partition
     - 107
     - ``bist_start`` stuck at 0 in the bitmap clear
     - the clear starts one cycle later, before any lookup can read it

Each is proved unobservable at the ports on the RTL by ``make proofs``
(mutant_proofs.rst), which sign-off does not read, so they stay survivors
in its report. The clock-gate idle probe (doc/checks.rst, section 12)
catches 17, 93 and 101 (16, 93 and 102 in that record), outside the
sign-off bench.

Pictures
========

``fct_subtable_place.png`` and ``fct_place.png`` are written by ``make
part-image`` and ``make top-image`` from the placed databases.
``fct_place_small.png``, shown in the README, is ``fct_place.png`` scaled by
``convert runs/fct_place.png -resize 800x runs/fct_place_small.png``.
``fct_final.png`` is the routed top of run X, written by the OpenROAD
command of ``make top-final-image``,
and ``fct_final_small.png``,
shown in the README, is it scaled by ``convert runs/fct_final.png -resize
800x runs/fct_final_small.png``. ``fct_ir_map.png`` and
``fct_subtable_ir_map.png`` are the own drop check's maps of runs B17 and
X (``build/own``).
