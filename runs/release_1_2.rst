.. ============================================================================
.. release_1_2.rst
.. Release 1.2: clock power ahead of the gates, the release run
.. ============================================================================

======================================
Release run 1.2: partition B12, top Q
======================================

1 Command
=========

A clean clone of commit 9a55904, with an empty build folder (a link to an
empty folder under ``/var/cache``) and a link beside it that gives the
lock check the lock folder, ran::

    make -j2 signoff

from 08:47 on 23 December (log ``release12h.log`` beside the checkout).
At 09:27, with the top in detailed routing and the partition in its tree
stage, the checkout was moved to commit e994302, which changes
``flow/fct/eco.tcl`` alone: the drivers taken as weak by the top ECO's
far-net rule and its far bar (runs/clock_power.rst, section 4.5). No stage
had read that file by then, and no earlier stage reads it, so the run's
results are those of e994302; it is not, to the letter, one command on a
clean checkout of that commit, and a run that is has not been made. The
partition's layout of this run is called B12 and the top's Q. The
partition repeats run B11 (release try at 24d4bea) file for file (the
routed databases have the same checksum), and the top's database ahead of
its ECO repeats run P's, on which scratch run E4 ran the same ECO with the
same figures (section 2).

Runs P (release try at 24d4bea) and the scratch runs E1 to E4 on P's
routed top are in runs/clock_power.rst, sections 4.4 and 4.5.

2 Flow figures
==============

=============================================  ============================  ============================
Figure (the flow's own reports)                Partition B12                 Top Q
=============================================  ============================  ============================
scan-enable nets split ahead of the route      25                            27
ECO, setup at SS before / after (own view)     -70.9 / +0.2 ps               -126.4 / -61.6 ps (the four
                                                                             ``scan_en`` paths of the
                                                                             flow's constraints)
ECO long-net buffers / route violations left   n/a                           938 / 0
ECO input buffers moved, copy inputs buffered  n/a                           1 (``exp_tready``), 11
clock buffers to a slower Vt (clock floor)     n/a                           8
ECO Vt swaps before / after the route          329 setup, 1 hold             238 / 2 setup, 4 hold
ECO hold at SS / FF after (own view)           n/a / +2.8 ps                 +4.0 / +4.5 ps
=============================================  ============================  ============================

3 Sign-off
==========

=========================================  ==============================  ==============================
Figure                                     Partition B12                   Top Q
=========================================  ==============================  ==============================
verdict                                    SIGNOFF PASS, 29 checks         SIGNOFF FAIL, 29 passed;
                                                                           failed: electrical
setup, worst at SS, every mode             +2.9 ps (``cfg_we`` to          +19.4 ps (``exp_tready`` to
                                           ``inject_kind[0]``)              ``u_fifo.exp_tdata[253]``)
hold, worst                                +2.3 ps FF (``scan_in[6]`` to   +4.0 ps SS (``u_mbist`` wait
                                           ``command_key[56]``, SI)        count to ``start_q``, SI),
                                                                           +4.5 ps FF
slew, worst at SS / TT / FF                281.0 / - / 285.9 ps            320.013 / 301.6 / 292.3 ps:
                                                                           one pin over at SS, FAIL
clock pin slew, TT (at most 60 ps)         52.7 ps                         39.8 ps
port register skew, SS (at most 47.2 ps)   27.9 ps                         41.0 ps
power, storm run, TT (kit's macro views)   13.66 mW                        80.11 mW
synthesized cells                          12,996                          11,044
cell area                                  2,330.8 um2                     2,501 um2
=========================================  ==============================  ==============================

The top's one slew pin is ``scan_in_entry_25078/A``, the entry buffer of
``scan_in[5]``, 139 um from its port, at 320.013 ps against 320 ps. A
port's net has no driver cell, so the ECO's far-net rule does not take it;
it was under 90% of the limit ahead of the ECO's route of every net, and
the ECO's own extraction read it at 320.01 ps after. It stands in
``signoff/pending``. Paths through the banks and the FIFO macros rest on
typical-only views, and the power on the kit's macro views, so those
figures are estimates.

4 Own checks
============

The run's own checks: ``signoff: FAIL, 39 own figures passed, 0 open, 4
failed``, the top's sign-off log and flat hold at FF in three modes.

=============================================  ====================================================
Check                                          Release 1.2 run (B12 and Q)
=============================================  ====================================================
flat timing, SS, every mode                    setup +1.6 ps (``exp_tready`` into
                                               ``u_fifo.exp_tdata[253]``), hold +4.0 ps
flat timing, FF                                setup +131.4 ps; hold -0.8 ps on one endpoint,
                                               ``u_ingress.cmd_key[90]`` to ``u_sub0``'s
                                               ``command_key[90]`` (FAIL, ``signoff/own_pending``)
insertion delay and skew, SS                   526.3 ps, 90.3 ps over 11,661 registers
insertion delay and skew, FF                   375.9 ps, 94.4 ps
cell power at TT, hierarchy                    idle 1.1561, quarter 5.9285, full 16.2769 mW:
                                               ratios 0.0710 and 0.3642; 100% of pins annotated
cell power at TT, partition alone              idle 0.0918, quarter 1.6281, full 4.7034 mW:
                                               ratios 0.0195 and 0.3461
SLVT share                                     partition 11.81%, top 7.50%, hierarchy 10.98%
                                               of 81,899 instances
scan shift, MBIST through the TAP, four-state  pass
reset, utilization, drop at 1.25 x storm
=============================================  ====================================================

5 Against release 1.1 and the targets of 1.2
============================================

* Idle ratio 0.0710 (at most 0.08) and quarter-load ratio 0.3642 (at
  most 0.37), against release 1.1's 0.1088 and 0.3903; full load
  16.2769 mW against 16.8926 mW. The three power targets are met.
* Partition: setup +2.9 ps against +2.8 ps; hold +2.3 ps against +3.2 ps
  at FF, lost on ``scan_in[6]`` to the scan input of ``command_key[56]``,
  whose cells the ECO's second setup pass (10 ps of hold kept) took to a
  faster Vt to mend ``scan_in[5]`` to ``command_key[51]``.
* Top: setup +19.4 ps against +9.9 ps; hold +4.0 ps at SS and +4.5 ps at
  FF against +3.0 ps at FF; slew missed by 0.013 ps on one pin (release
  1.1: 292.7 ps worst).
* Flat timing: setup +1.6 ps at SS against +7.2 ps, on ``exp_tready`` into
  the FIFO's beat registers: flat timing takes the mean clock arrival over
  the copies' registers too, which lies later than the top's own, and the
  beat registers are clocked at about 399 ps at SS against a mean of about
  474 ps; hold at SS +4.0 ps against +2.6 ps; hold at FF -0.8 ps against
  +3.0 ps (missed, section 4).
* Tree: 526.3 ps and 90.3 ps of skew at SS, 375.9 ps and 94.4 ps at FF,
  against 533.6 / 90.9 and 362.6 / 67.3 ps; the latest register is later
  at FF because the chains behind the copies' gates are left as built.

6 What this run does not settle
===============================

* **The top is not signed off** (one slew pin, 0.013 ps over) and flat
  hold at FF misses by 0.8 ps on one path; both stand in the pending lists
  with their causes. The ECO's far-net rule does not take nets driven by a
  port, and its copy-input hold bar (15 ps in its view) left this path.
  Neither fix has been written or run.
* The run is not one command on a clean checkout of e994302 (section 1).
* The split of the scan-enable nets at the top (a BUFx4f on a 154 um net
  of 5 loads) is unchanged; sign-off does not time it in the functional
  mode, and the ECO's setup rounds find nothing to swap on its four paths.
* The mutant survivors stand with the proofs of ``make proofs``
  (runs/mutant_proofs.rst); no RTL changed, so ``make proofs`` and the
  gate probe were not run again.
* No scan pattern set exists; the macro power figures rest on the kit's
  views (estimates).
