.. ============================================================================
.. release_1_1.rst
.. Release 1.1: the top's ECO onward, again, in the release checkout
.. ============================================================================

=========================================
Release run 1.1: partition B7 and top N
=========================================

1 Command
=========

The release checkout of release 1.0 (``/var/cache/fct/release``, a clone
whose build folder holds that run's databases, runs/release_1_0.rst) was
moved to commit 59b3a50, which changes the top's ECO script only (a hold
round by slower Vt after the route, and the nets of weak drivers over 80 um
taken by default), and ran::

    make -j2 signoff

The content stamps rebuilt the top's ECO stage and what follows it (final
report, GDS) and nothing else: ``make -n signoff-build`` listed only
``5_4_eco``, ``5_route.sdc``, ``6_1_fill``, ``6_final.sdc``,
``6_report`` and ``gds``. The stages up to the top's ``5_3_fillcell`` and
the whole partition are release 1.0's (partition run B7, top run M up to
its detailed route), whose databases ahead of the ECO repeat runs B6 and L
by checksum. The top's ECO ran at 6 threads, as in release 1.0. The
new top layout is called run N below.

Before the sign-off runs started, the checkout was moved to commit e5b2de4,
which removes the top's slew row from ``signoff/pending`` and changes
nothing a stage reads. The sign-off runs then went as follows:

1. ``make -j2 signoff`` (log ``release_1_1.log`` beside the checkout):
   partition **SIGNOFF PASS** (29 checks), top **SIGNOFF FAIL** on the
   ``record`` check alone (29 checks passed): the top's cell area had moved
   from the recorded 2,409.4 um2 to 2,512.3 um2 with the ECO's buffers, more
   than the 2% that the check allows. Own checks: 42 passed, 0 failed.
2. ``signoff run signoff/fct.toml --record`` (its own ``--out``) on the
   same files: **SIGNOFF PASS**, 29 checks; it wrote runs/signoff.csv,
   committed as a654652.
3. At commit a654652: ``signoff run signoff/fct_subtable.toml --release``
   and ``signoff run signoff/fct.toml --release`` (each with its own
   ``--out``): **SIGNOFF PASS** at both levels, 29 checks at the partition
   and 30 at the top. The lock check passed in both (a link beside the
   checkout gave it the lock folder, which release 1.0's clone lacked).
4. ``make -j2 signoff`` again at commit a654652 (log ``release_1_1b.log``),
   so that one run of the command gives the verdicts. The machine was
   replaced before its end was read, and its build folder and log are
   lost; no figure of it is used here.
5. On the new machine, a clean clone of commit a654652 with no ``build``
   folder ran ``make -j2 signoff`` (log ``release_1_1c.log`` beside the
   checkout): the whole flow of both levels, the sign-off runs and the own
   checks, in one command. Section 5 gives its result; it is the run of
   record for release 1.1.

2 Flow figures of the top's ECO
===============================

==============================================  ============================  ============================
Figure (the ECO's own extraction)               Top M (release 1.0)           Top N (release 1.1)
==============================================  ============================  ============================
setup at SS, before / after (all groups)        -53.5 / -30.5 ps              -53.5 / -29.4 ps
Vt swaps for setup                              37                            37
long-net buffers                                291                           878 (526 nets by length)
nets routed again, violations at the end        16,983, 0                     17,570, 0
detailed route of the ECO                       41 min                        39.3 min (whole stage 43 min)
hold at FF after the route                      +2.2 ps (sign-off)            -0.8 ps, then +3.0 ps after
                                                                              6 swaps to a slower Vt
==============================================  ============================  ============================

The ECO's figures repeat scratch run Y1's to the tenth of a picosecond up to
the hold round (runs/fct_closure.rst, section 13). The hold round took six
paths under 3 ps at FF and swapped one cell on each to the next slower Vt:
five ``in_desc`` registers (SDFHx1, LVT to RVT) whose paths run into their
``hold1_desc`` registers through one INVx1 that is RVT already, with about
700 ps of setup to spare at their outputs, and one buffer of the ECO's
chains (``eco_slew_1327562``, BUFx6f, LVT to RVT); the list comes from the
final netlists of run N and scratch run Y1, which differ in these six
masters alone (runs/fct_closure.rst, section 14).

3 Sign-off
==========

The figures of the top are from the sign-off run of ``make -j2 signoff``
(step 1 above, ``build/signoff/fct``) and equal those of the record and
release runs; the partition's are release 1.0's, which every run repeated.

=========================================  ========================  ========================
Figure                                     Partition B7              Top N
=========================================  ========================  ========================
setup, worst at SS, every mode             +2.8 ps                   +9.9 ps
hold, worst (FF)                           +3.2 ps                   +3.0 ps
slew, worst at SS / FF                     305.3 / 316.7 ps          292.7 / 257.7 ps, none over
clock pin slew, TT (at most 60 ps)         52.6 ps                   47.4 ps
port register skew, SS (at most 47.2 ps)   26.2 ps                   30.6 ps
static drop, storm run, VDD / VSS          0.324% / 0.488%           0.844% / 0.946%
power, storm run, TT (kit's macro views)   13.73 mW                  80.68 mW
pins annotated                             100% of 57,770            100% of 54,117
DRC, routing, LVS, grid                    pass                      pass (DRC deck 0 markers)
mutants, all / control                     30 of 30 / 18 of 20       29 of 30 / 18 of 20
coverage, lines / branches                 100% / 99.1%              99.2% / 93.6%
placed cells (fill and taps aside)         16,290                    15,977
cell area                                  2,314.7 um2               2,512.3 um2
=========================================  ========================  ========================

The top's worst slew pin is ``_13615_/A`` at 292.7 ps; the two pins of
run M (360.4 and 327.7 ps) are gone. The top's mutant survivors are 17, 93
and 104, the partition's 101 and 107, as in release 1.0. Paths through the
banks and the FIFO macros rest on typical-only views, and the power on the
kit's macro views, so those figures are estimates.

4 Own checks
============

From the first ``make -j2 signoff`` (step 1), ``signoff: FAIL, 42 own
figures passed, 0 open, 1 failed``, the one failure being the top's
sign-off log (the record check, section 1):

=============================================  ====================================================
Check                                          Release 1.1 (B7 and N)
=============================================  ====================================================
flat timing, func, SS                          setup +7.2 ps (a bank read into ``reccmp_count_odd``,
                                               typical-only bank view: estimate), hold +2.6 ps
flat timing, func, FF                          setup +167.3 ps, hold +3.0 ps
flat timing, shift and mbist                   hold +2.6 ps SS, +3.0 ps FF; setup +7.2 ps (mbist SS)
insertion delay and skew, SS                   533.6 ps, 90.9 ps over 11,661 registers (40 macro
                                               clock pins up to 510.7 ps)
insertion delay and skew, FF                   362.6 ps, 67.3 ps
partition utilization                          53.72% of 28,071.3 um2
SLVT share                                     partition 11.93%, top 7.32%, hierarchy 11.02% of
                                               81,137 instances
cell power, idle / quarter / full, TT          hierarchy 1.8386 / 6.5925 / 16.8926 mW: ratios
                                               0.1088 and 0.3903; partition alone 0.0391 and
                                               0.3593; 100% of pins annotated
drop at 1.25 x storm, requirement's charges    VDD 0.984% (top 0.577 + partition 0.407), VSS
                                               1.265% (0.653 + 0.612)
scan shift, final netlists                     8 of 8 and 40 of 40 chains, 0 wrong bits, every
                                               scan flop chained
MBIST through the TAP                          done after 3,450 cycles, no fail bit; bit 37 of
                                               ``u_sub1`` memory 3 stuck at 1 reported alone
four-state reset, RTL and netlist              0 misses over 1,799 and 1,774 samples
=============================================  ====================================================

Against release 1.0 the flat hold at SS went from +0.4 to +2.6 ps and at
FF from +2.2 to +3.0 ps; the top's cells grew by 587 (15,977), its SLVT
share fell (the hold swaps and the buffers are LVT and RVT), and the power
ratios, the drops and the tree moved by less than 0.5%.

5 The second make -j2 signoff
=============================

The clean-checkout run (step 5) started at 09:49 and ended at 12:33 (2 h
44 min): both levels' flows to GDS, with both ECO stages, by 11:49 (the
partition's detailed route 27 min, the top's 38 min, the top ECO's
route 39.5 min), the two sign-off runs by 12:13 and the own checks by
12:33. Its last lines::

    SIGNOFF PASS fct_subtable: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fct: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: PASS, 42 own figures passed, 0 open, 0 failed

The lock check passed at both levels (a link beside the clone gave it the
lock folder). Every figure of sections 3 and 4 came out the same to the
last digit the reports print: the top's setup +9.876 ps and hold +3.026
ps, cell area 2,512.3 um2, wire 3.2541e+05 um, power 80.679 mW; the
partition's setup +2.821 ps, hold +3.171 ps, 2,314.7 um2, 13.727 mW; the
own checks' flat, tree, drop, power, Vt, utilization, scan, MBIST and
reset figures as in section 4. So the partition's layout is B7 again and
the top's is N again, rebuilt from nothing by one command at the pinned
thread counts. The picture runs/fct_final.png and the drop maps
runs/fct_ir_map.png and runs/fct_subtable_ir_map.png are from this run's
checkout.

6 What this run does not settle
===============================

* Steps 1 to 3 rebuilt the top's ECO stage onward on release 1.0's
  databases; step 5 is the clean-checkout run, which repeated their
  figures.
* The mutant survivors (top 17, 93, 104; partition 101, 107) stand as in
  release 1.0, with the proofs of ``make proofs`` (runs/mutant_proofs.rst),
  which sign-off does not read.
* The hold margin at the top is thin: +3.0 ps at FF on the ``in_desc`` to
  ``hold1_desc`` paths (the hold round's target) and +2.6 ps in flat timing
  at SS on ``scan_in[34]``.
