.. ============================================================================
.. release_1_0.rst
.. The release run: make -j2 signoff from a clean checkout
.. ============================================================================

====================================
Release run: partition B7 and top M
====================================

1 Command
=========

A clean clone of commit 05c8efd in ``/var/cache/fct/release`` (no
``build`` folder) ran::

    make -j2 signoff

The partition's flow ran at 8 threads and the top's at 6, the top from the
placed partition's views beside the partition's routing, and the sign-off
runs at 8 jobs each. Three things happened on the way, each written here:

* Two first starts stopped within minutes on faults of the Makefiles that a
  clean checkout under ``-j2`` shows and the working build folder did not:
  no rule for the placed partition's ``3_place.sdc`` (commit 3990fc8), and
  ORFS goals of one stage run side by side (commit 06709ea). The run below
  was started on a fresh clone after both.
* The first start of commit 05c8efd (at 02:03) lost the partition's
  detailed route to the kernel's out-of-memory killer at 60% of its first
  pass: three scratch sessions of the top's ECO beside it
  (runs/fct_closure.rst, section 12), whose stop had ended their make
  processes but not their openroad sessions, held 33 GB. They were stopped, and ``make -j2 signoff`` was
  started again in the same folder; make went on from the stages that had
  not ended (the partition's detailed route, the top's global route). The
  databases ahead of the ECO stages end with the checksums of runs B6 and L
  (partition ``4_1_cts`` 19b8153e, ``5_1_grt`` a45758f7, ``5_2_route``
  7e25ad30, ``5_3_fillcell`` b42bf3b4; top ``4_1_cts`` f84700a0,
  ``5_2_route`` c1e9e0c1, ``5_3_fillcell`` 2789687c), so the stages before
  the ECO repeat B6 and L.
* The checkout was moved to commit c1a4f4d before the sign-off runs
  started. That commit removes the partition's slew row from
  ``signoff/pending`` and changes nothing that a stage reads.

The run's layouts are called partition run B7 and top run M below.

2 Flow figures
==============

=========================================  ========================  ========================
Stage                                      Partition B7              Top M
=========================================  ========================  ========================
detailed route                             25.6 min, 0 violations    38.7 min, 0 violations
ECO, setup at SS before / after (flow)     -96.6 / +1.1 ps           -53.5 / -30.5 ps
ECO Vt swaps                               230                       37
ECO slew repair                            4 drivers sized in place  291 nets buffered, all
                                                                     16,983 signal nets routed
                                                                     again (41 min, clean)
=========================================  ========================  ========================

The partition's ECO sized ``_13224_``, ``_12046_`` and ``_13419_`` from
AO22x1 to AO22x2 and ``_11762_`` from INVx2 to INVx3, as the scratch run X7
did (runs/fct_subtable_closure.rst, section 10). The top's ECO took 50 nets
by length and the rest by slew, and moved two leaf buffers of ``tck``.

3 Sign-off
==========

``build/signoff/fct_subtable.log`` and ``build/signoff/fct.log`` of the run:

* Partition B7: **SIGNOFF PASS**, 28 checks passed; not applicable: lock
  (the clone has no lock folder beside it; the lock check passes in CI),
  frozen, antenna (the kit has no antenna rules), rebuilt, levels, faults.
* Top M: **SIGNOFF OPEN**, 28 checks passed; open: electrical; not
  applicable: lock, frozen, antenna, rebuilt, faults. The levels check reads
  the partition's PASS.

=========================================  ========================  ========================
Figure                                     Partition B7              Top M
=========================================  ========================  ========================
setup, worst at SS, every mode             +2.8 ps                   +8.9 ps
hold, worst (FF)                           +3.2 ps                   +2.2 ps
slew, worst at SS                          305.3 ps, none over       360.4 ps, 2 pins over
slew, worst at FF                          316.7 ps                  291.4 ps
clock pin slew, TT (at most 60 ps)         52.6 ps                   45.0 ps
port register skew, SS (at most 47.2 ps)   26.2 ps                   32.0 ps
static drop, storm run, VDD / VSS          0.324% / 0.488%           0.844% / 0.946%
power, storm run, TT (kit's macro views)   13.73 mW                  80.59 mW
pins annotated                             100% of 57,770            100% of 52,943
DRC, routing, LVS, grid                    pass                      pass
mutants, all / control                     30 of 30 / 18 of 20       29 of 30 / 18 of 20
coverage, lines / branches                 100% / 99.1%              99.2% / 93.6%
placed cells (fill and taps aside)         16,290                    15,390
cell area                                  2,314.7 um2               2,426.7 um2
=========================================  ========================  ========================

The top's two slew pins are ``_12074_/C2`` (360.4 ps) and ``_11829_/A1``
(327.7 ps), each the one load of a BUFx2 that the flow placed 115 and
122 um away. The ECO took neither: both were under 90% of the limit ahead
of it and under its 135 um bar, and the route of every net after its
buffers left them over the limit. They pass at TT (314.5 ps) and FF.
A scratch session on the final database listed the other BUFx2 nets 118
to 120 um long at 296 to 318 ps. Paths through the banks and the FIFO
macros rest on typical-only views, and the power on the kit's macro
views, so those figures are estimates.

4 Own checks
============

The run's summary line was ``signoff: OPEN, 42 own figures passed, 1 open,
0 failed``; the one open item is the top's sign-off run. From ``build/own``:

=============================================  ====================================================
Check                                          Release run (B7 and M)
=============================================  ====================================================
flat timing, func, SS                          setup +7.2 ps (a bank read into ``reccmp_count_odd``,
                                               typical-only bank view: estimate), hold +0.4 ps
flat timing, func, FF                          setup +160.8 ps, hold +2.2 ps
flat timing, shift and mbist, SS               hold +0.4 ps, setup +7.2 ps (mbist), +2,269.1 ps (shift)
insertion delay and skew, SS                   534.2 ps, 89.1 ps over 11,661 registers (40 macro
                                               clock pins up to 515.5 ps)
insertion delay and skew, FF                   364.7 ps, 66.5 ps
partition utilization                          53.72% of 28,071.3 um2
SLVT share                                     partition 11.93%, top 7.60%, hierarchy 11.10% of
                                               80,550 instances
cell power, idle / quarter / full, TT          hierarchy 1.832 / 6.577 / 16.850 mW: ratios 0.1087
                                               and 0.3903; partition alone 0.0391 and 0.3593;
                                               100% of pins annotated
drop at 1.25 x storm, requirement's charges    VDD 0.982% (top 0.575 + partition 0.407), VSS
                                               1.265% (0.653 + 0.612)
macro power against the requirement's charge   banks 1.448, FIFO macros 2.462 (notes, no limit;
                                               kit's typical views)
scan shift, final netlists                     8 of 8 and 40 of 40 chains, 0 wrong bits, every
                                               scan flop chained
MBIST through the TAP                          done after 3,450 cycles, no fail bit; bit 37 of
                                               ``u_sub1`` memory 3 stuck at 1 reported alone
four-state reset, RTL and netlist              0 misses over 1,799 and 1,774 samples
=============================================  ====================================================

Compared with runs B6 and L, the flat hold at SS went from +0.8 to +0.4
ps and the top's cells grew by 119 buffers (15,390 cells); the power
ratios, the drop and the tree moved by less than 0.5%.

5 What this run does not settle
===============================

* The top's two slew pins keep the top at SIGNOFF OPEN, so the release
  is made from these databases with that miss written down
  (``signoff/pending``). ``signoff run --release`` was not run.
* The lock check is not applicable in the clone, which has no lock
  folder beside it; it runs in CI and in the recorded sign-off runs of the
  working folder.
* A change of the top's ECO that takes every net of a driver of strength
  2 or less whose farthest load lies over 80 um away (chains of at most
  60 um behind such a driver) was tried after the release on a copy of
  this run's routed top (scratch run Y1, runs/fct_closure.rst, section
  13): slew passed, and hold at FF missed by 0.8 ps on one path.
