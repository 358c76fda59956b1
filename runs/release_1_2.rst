.. ============================================================================
.. release_1_2.rst
.. Release 1.2: clock power ahead of the gates, from a clean checkout
.. ============================================================================

=========================================
Release run 1.2: partition B11 and top P
=========================================

1 Command
=========

A clean clone of commit 24d4bea, with no ``build`` folder (the build
folder a link to an empty folder under ``/var/cache``) and a link beside
it that gives the lock check the lock folder, ran::

    make -j2 signoff

from 04:05 on 23 December (log ``release12e.log`` beside the checkout):
the whole flow of both levels at the thread counts that the Makefiles pin,
the two sign-off runs and the own checks, in one command. The partition's
layout of this run is called B11 and the top's P. Runs B9 and B10 are the
release tries at commits 91a5616 and 9a82696 that failed at the partition
(runs/clock_power.rst, sections 4.2 and 4.3); their tops were stopped in
the ECO stage and no figure of them is used.

Ahead of the run's own sign-off, ``signoff run signoff/fct_subtable.toml
-j 4`` was run on the partition's files of the same checkout as soon as
they were written (its own ``--out``), with the top still routing:
**SIGNOFF PASS fct_subtable**, 29 checks. Its figures are those of
section 3.

Both levels' flows reached GDS at 06:21; the run's sign-off of the
partition passed at 06:31 with the figures of section 3, and its sign-off
of the top ended in FAIL on slack and electrical (section 6). The own
checks ran after it; they had not ended when this record was written (section 4).

2 Flow figures
==============

=============================================  ============================  ============================
Figure (the flow's own reports)                Partition B11                 Top P
=============================================  ============================  ============================
scan-enable nets split ahead of the route      25                            27
hold buffers ahead of the route                396                           64
detailed route                                 31 min, 0 violations          43.5 min, 0 violations
ECO, setup at SS before / after (own view)     -70.9 / +0.2 ps               -126.4 / -66.3 ps
ECO Vt swaps, setup / hold                     329 / 1                       238 / 0
ECO hold at FF after (own view)                +2.8 ps                       +4.5 ps
=============================================  ============================  ============================

The partition's ECO took eight setup rounds at 20 ps of hold (309 swaps,
-3.7 ps), then the new rounds at 10 ps of hold (20 swaps, +0.2 ps); its
hold round swapped one cell and found two paths with no cell to slow. The
top's setup figure before its ECO is that of the flow's constraints, which
leave ``scan_en`` free: its worst paths run from ``scan_en`` to SE pins of
``u_ingress.in_desc`` through the enable tree (-86.0 ps at SS), which the
split of the enable nets lengthened at the top (section 6); sign-off holds
``scan_en`` by case analysis in the functional and MBIST modes.

3 Sign-off
==========

=========================================  ==============================  ==============================
Figure                                     Partition B11                   Top P
=========================================  ==============================  ==============================
setup, worst at SS, every mode             +2.9 ps (``cfg_we`` to          -6.5 ps, FAIL (``exp_tready``
                                           ``inject_kind[0]``)              to ``u_fifo.exp_tdata``)
hold, worst (FF)                           +2.3 ps (``scan_in[6]`` to      +4.5 ps (``in_desc[52]`` to
                                           ``command_key[56]``, SI)         ``hold0_desc[52]``)
slew, worst at SS / FF                     281.0 / 285.9 ps, none over     327.8 / 289.7 ps, one pin, FAIL
clock pin slew, TT (at most 60 ps)         52.7 ps                         50.4 ps
port register skew, SS (at most 47.2 ps)   27.9 ps                         39.4 ps
static drop, storm run, VDD / VSS          0.348% / 0.524%                 0.844% / 0.946%
power, storm run, TT (kit's macro views)   13.66 mW                        80.10 mW
pins annotated                             100% of 58,214                  100% of 53,709
DRC, routing, LVS, grid                    pass                            pass
mutants, all / control                     30 of 30 / 18 of 20             29 of 30 / 18 of 20
coverage, lines / branches                 100% / 99.1%                    99.2% / 93.6%
synthesized cells                          12,996                          11,044
cell area                                  2,330.8 um2                     2,490.4 um2
=========================================  ==============================  ==============================

The partition's mutant survivors are 101 (``inject_fire`` stuck at 1 in
the injection copy's gate enable) and 107 (``bist_start`` stuck at 0 in
the bitmap clear), as in release 1.1. The top's survivors are 17 (the test enable
of ``u_sub1``'s root gate inverted), 93 and 104, as in release 1.1. The
top's sign-off ended ``SIGNOFF FAIL fct (not signed off): 28 passed;
failed: slack, electrical``. Paths through the
banks and the FIFO macros rest on typical-only views, and the power on the
kit's macro views, so those figures are estimates.

4 Own checks
============

The own checks (flat timing, clock tree, power at the three loads, drop,
Vt share, utilization, scan shift, MBIST and reset) started after the
top's sign-off, and had not ended when this record was written; no own
figure of release 1.2 is given here, and the release's own targets (idle
and quarter-load ratios, full-load power, tree and flat timing) are not
measured.

5 Against release 1.1
=====================

The partition against release 1.1's B7: setup +2.9 ps against +2.8 ps at
SS, hold +2.3 ps against +3.2 ps at FF (section 6 names the path), worst
slew 285.9 ps against 316.7 ps at FF, cell area 2,330.8 um2 against
2,314.7 um2 (the split's buffers and the added hold buffers), storm power
13.66 mW against 13.73 mW, static drop VDD 0.348% and VSS 0.524% against
0.324% and 0.488%; the record check passed on every figure. The top missed
setup and slew, where release 1.1's top N passed at +9.9 ps and 292.7 ps.

6 What this run does not settle
===============================

* **The top is not signed off.** Its sign-off missed setup at SS by
  6.5 ps on 19 paths (57.4 ps in all) from ``exp_tready`` into
  ``u_fifo.exp_tdata``: the port's input delay is taken from
  ``u_regs.g_counter[6].count[21]``, whose clock runs through the rebuilt
  delay chain ``slimdelay_1`` (two BUFx2 and a BUFx12f) to 474.1 ps, while
  the FIFO's beat registers are clocked at 398.8 ps through another branch
  of the sized-down gate drivers. No run has tested a fix. It also missed
  slew at one pin, ``_13633_/A`` (a NAND2x1 input on ``net4795``),
  327.8 ps at SS, where release 1.1's worst top pin was 292.7 ps.
* **The split of the scan-enable nets at the top.** The rule of commit
  9a82696, written for the partition, runs in the top's route too, and
  splits 27 of its nets. One of them, ``net5039`` (5 loads over 154 um),
  went behind a BUFx4f that takes 123.4 ps at SS, and the top's ECO read
  the paths from ``scan_en`` to ``u_ingress.in_desc`` SE pins at -86 to
  -126 ps in the flow's constraints, which leave ``scan_en`` free. Sign-off
  holds ``scan_en`` by case analysis in the functional and MBIST modes, and
  its shift mode has nanoseconds of slack, so no sign-off figure shows it,
  but the ECO's setup rounds spend their swaps on those paths first. The
  rule should size the group buffer for its wire, or leave nets with few
  loads alone; that was not done.
* **Hold at the partition** is +2.3 ps at FF, against release 1.1's
  +3.2 ps, on ``scan_in[6]`` to the scan input of ``command_key[56]``: the
  ECO's second setup pass (10 ps of hold kept) took cells of the scan-input
  paths from the ports to a faster Vt to mend ``scan_in[5]`` to
  ``command_key[51]``, and these paths have only a few ps of setup and hold
  between them.
* The mutant survivors stand with the proofs of ``make proofs``
  (runs/mutant_proofs.rst), which sign-off does not read; ``make proofs``
  and the gate probe were not run again, since no RTL changed.
* No scan pattern set exists; the macro power figures rest on the kit's
  views (estimates).
