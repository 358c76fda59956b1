.. ============================================================================
.. release_1_2.rst
.. Release 1.2: clock power ahead of the gates, the release run
.. ============================================================================

=====================================
Release run 1.2: partition B14, top T
=====================================

1 Command
=========

A clean clone of commit dd2507d, with an empty build folder (a link to an
empty folder under ``/var/cache``) and a link beside it that gives the
lock check the lock folder, ran::

    make -j2 signoff

from 18:36 on 23 December (log ``release12m.log`` beside the checkout),
and ended at 21:55 with ``RC=0`` (199 min 48 s wall, 1,130 min of
user time). Commit dd2507d has the flow of a46ca39 (the commits
after it change records and the README, and take the stale row of run Q's
slew pin out of ``signoff/pending``). The partition's layout of this run is
called B14 and the top's T (the letter S names the scratch runs S1 to S6).
Each level's final database (``6_final.odb``) has the same checksum as in
runs B13 and R, and so have the top's synthesized netlist and its databases
after the tree stage, global route and fill; every own report in
``build/own`` and both drop maps equal run R's byte for byte, and the
routed top's picture (``runs/fct_final.png``) equals the one written from
run R. ``make handoff`` in the same checkout then wrote its 22 files in
43 s.

The run before it (partition B13, top R, log ``release12k.log``) was a
clean clone of bc41777 whose checkout was moved to a46ca39 at 15:29,
before any stage had read the changed ECO script. Its top failed
``electrical`` on one item alone, the stale pending row (``nothing fails
under the pending row fct:electrical:slew/*/SS: remove the row``), and a
second ``signoff run signoff/fct.toml`` on the same files with the row
removed gave ``SIGNOFF PASS fct: 30 passed``. An earlier try, a clean clone
of e537ca0 from 12:54, stopped in the top's ECO with signal 11 (section 4.6
of runs/clock_power.rst); commit bc41777 mends it.

Runs P and Q and the scratch runs E1 to E6 on P's routed top are in
runs/clock_power.rst, sections 4.4 to 4.6.

2 Flow figures
==============

=============================================  ============================  ============================
Figure (the flow's own reports)                Partition B14                 Top T
=============================================  ============================  ============================
scan-enable nets split ahead of the route      25                            27
ECO, setup at SS before / after (own view)     -70.9 / +0.2 ps               -126.4 / -70.0 ps (the four
                                                                             ``scan_en`` paths of the
                                                                             flow's constraints)
ECO far nets / long-net buffers                n/a                           633 / 977 (44 on the 43
                                                                             port nets over 120 um)
ECO route violations left                      n/a                           0
ECO input buffers moved, copy inputs buffered  n/a                           1 (``exp_tready``), 47
clock buffers to a slower Vt (clock floor)     n/a                           8
ECO Vt swaps before / after the route          329 setup, 1 hold             238 / 2 setup, 3 hold
ECO hold at SS / FF after (own view)           n/a / +2.8 ps                 +3.4 / +4.0 ps
ECO slew violators after (own view)            0                             0
=============================================  ============================  ============================

3 Sign-off
==========

=========================================  ==============================  ==============================
Figure                                     Partition B14                   Top T
=========================================  ==============================  ==============================
verdict of the run                         SIGNOFF PASS, 29 checks         SIGNOFF PASS, 30 checks
setup, worst at SS, every mode             +2.9 ps (``cfg_we`` to          +21.5 ps (``exp_tready`` to
                                           ``inject_kind[0]``)              ``u_fifo.exp_tdata[253]``)
hold, worst                                +2.3 ps FF (``scan_in[6]`` to   +3.4 ps SS (``u_mbist.state[4]``
                                           ``command_key[56]``, SI)        to ``u_ingress.lk_wake``, SI),
                                                                           +4.0 ps FF (``in_desc[18]`` to
                                                                           ``hold0_desc[18]``)
slew, worst at SS / TT / FF                281.0 / - / 285.9 ps            309.2 / 253.2 / 259.7 ps, no
                                                                           pin over
clock pin slew, TT (at most 60 ps)         52.7 ps                         54.3 ps (``u_tap.tdo``, ``tck``)
port register skew, SS (at most 47.2 ps)   27.9 ps                         38.4 ps
drop, storm run (kit's macro views)        pass                            VDD 0.844%, VSS 0.946%
power, storm run, TT (kit's macro views)   13.66 mW                        80.11 mW, 100% of pins annotated
mutants, all and control                   30 of 30, 18 of 20              29 of 30, 18 of 20
coverage, lines and branches               100%, 99.1%                     99.2%, 93.6%
synthesized cells                          12,996                          11,044
cell area                                  2,330.8 um2                     2,509.3 um2
=========================================  ==============================  ==============================

Both levels' verdicts are those of ``make -j2 signoff`` itself. Paths
through the banks and the FIFO macros rest on typical-only views, and the
power on the kit's macro views, so those figures are estimates.

4 Own checks
============

The run's own checks: ``signoff: PASS, 42 own figures passed, 0 open, 0
failed``.

=============================================  ====================================================
Check                                          Release 1.2 run (B14 and T)
=============================================  ====================================================
flat timing, SS, every mode                    setup +5.5 ps (a bank read in ``u_sub0`` into
                                               ``reccmp_count_syndrome[2]``; typical-only view,
                                               estimate), hold +3.4 ps
flat timing, FF                                setup +135.6 ps; hold +4.0 ps (``in_desc[18]`` to
                                               ``hold0_desc[18]``)
insertion delay and skew, SS                   525.1 ps, 91.6 ps over 11,661 registers
insertion delay and skew, FF                   374.9 ps, 92.5 ps
cell power at TT, hierarchy                    idle 1.1581, quarter 5.9306, full 16.2790 mW:
                                               ratios 0.0711 and 0.3643; 100% of pins annotated
cell power at TT, partition alone              idle 0.0918, quarter 1.6281, full 4.7034 mW:
                                               ratios 0.0195 and 0.3461
scan shift, MBIST through the TAP, four-state  pass
reset, utilization, drop at 1.25 x storm
=============================================  ====================================================

The idle breakdown (``own-power-breakdown.txt``) puts 0.7441 mW in the
103 ``clk`` buffers ahead of any gate over the hierarchy (run Q: 0.7427 mW)
and 0.0833 mW in the ``mgmt_clk`` and ``tck`` buffers.

5 Against release 1.1 and the targets of 1.2
============================================

* Idle ratio 0.0711 (at most 0.08) and quarter-load ratio 0.3643 (at
  most 0.37), against release 1.1's 0.1088 and 0.3903; full load
  16.2790 mW against 16.8926 mW. The three power targets are met.
* Partition: setup +2.9 ps against +2.8 ps; hold +2.3 ps against +3.2 ps
  at FF, lost on ``scan_in[6]`` to the scan input of ``command_key[56]``,
  whose cells the ECO's second setup pass (10 ps of hold kept) took to a
  faster Vt to mend ``scan_in[5]`` to ``command_key[51]``.
* Top: setup +21.5 ps against +9.9 ps; hold +3.4 ps at SS and +4.0 ps at
  FF against +3.0 ps at FF; slew 309.2 ps at SS (release 1.1: 292.7 ps).
* Flat timing: setup +5.5 ps at SS against +7.2 ps, on a bank read inside
  ``u_sub0`` (the bank's typical-only view: estimate); hold +3.4 ps at SS
  against +2.6 ps and +4.0 ps at FF against +3.0 ps.
* Tree: 525.1 ps and 91.6 ps of skew at SS, 374.9 ps and 92.5 ps at FF,
  against 533.6 / 90.9 and 362.6 / 67.3 ps; the latest register is later
  at FF because the chains behind the copies' gates are left as built.

6 What this run does not settle
===============================

* The split of the scan-enable nets at the top (a BUFx4f on a 154 um net
  of 5 loads) is unchanged; sign-off does not time it in the functional
  mode, and the ECO's setup rounds find nothing to swap on its four paths.
* The mutant survivors (top 17, 93, 104; partition 101, 107) stand with
  the proofs of ``make proofs`` (runs/mutant_proofs.rst); no RTL changed,
  so ``make proofs`` and the gate probe were not run again.
* The ECO scripts' shared hold and setup searches (flow/eco.tcl) read the
  first 1,000 endpoints of each group; they were not changed, since that
  would change the partition. The top's copy-input hold search reads every
  endpoint under its bar.
* ``runs/signoff.csv`` holds the figures recorded for release 1.1; the
  record check compares this run's figures with them (each within 2%) and
  passed at both levels. It was not written again.
* No scan pattern set exists; the macro power figures rest on the kit's
  views (estimates).
