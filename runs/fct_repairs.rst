.. ============================================================================
.. fct_repairs.rst
.. Top repairs laid out from RTL: partition B17, top W
.. ============================================================================

==========================================
Top repairs laid out: partition B17, top W
==========================================

The top's drop miss of this record was answered by run X, which lays the
top out again on a reworked grid (run record *Top grid for the static
drop: run X*); ``make proofs`` was then run on the repaired RTL (run record
*Proofs of the mutant survivors*, section 3).

1 Change and command
====================

The top was laid out again from RTL that holds ECO 1's register file change
(commit 679992c) and three repairs (commit aa74ae7): MBIST done counts once
the controller's start-taken level has crossed to ``tck``, the TAP holds the
fail bits while done reads 1, and the register bridge withholds its
acknowledge when the core reset is asserted in the capture cycle. The top's
grid takes one bump array at 50 um pitch, shared by VDD and VSS in a
checkerboard (9 x 7 sites, 32 VDD and 31 VSS, 630 feed points), in place of
a VDD array and a VSS array 25 um apart. The drop of both levels and of the
own check is taken on the storm run's eviction phase, after the 4,096
inserts that fill the empty table.

The runs were made in the working checkout with an empty build folder on a
new machine, target by target, not as one ``make signoff`` from a clean
checkout:

* ``make -j1`` of the partition's GDS and routed views at 8 threads, from
  20:00 to 20:56 on 24 December (run B17). Its final database has the
  checksum of runs B15 and B16 (``9cbbbd0e...252f``), since the partition
  does not change.
* ``make -j1 build/fct/results/5_3_fillcell.odb TOP_CORES=6`` from 20:08,
  beside it, then ``make -j1 build/fct/results/6_final.gds TOP_CORES=6``
  once the partition's views were written, ending at 22:49 (run W).
* ``signoff run signoff/fct_subtable.toml -j 8 --record`` from 22:00, then
  ``signoff run signoff/fct.toml -j 14 --record`` twice (section 3) and once
  more without ``--record`` into ``build/signoff/fct_w3`` with the pending
  row in place.
* ``make -j3 signoff-own`` on the second top run's outputs, and ``make
  handoff`` (22 files, 49 s).

The flow files that the stages read did not change while they ran, except
``flow/fct/final.tcl`` (section 3), whose change reran the final stage and
the GDS alone.

2 Flow figures
==============

The top's flow figures are given in the following table.

=============================================  ==============================
Figure (the flow's own reports)                Top W
=============================================  ==============================
synthesized cells                              11,237 (release 1.2: 11,044)
ECO, setup at SS before / after (own view)     -157.1 / -90.6 ps (the four
                                               ``scan_en`` paths of the
                                               flow's constraints, which
                                               sign-off times in shift mode)
ECO long-net buffers                           1,054
ECO route violations left                      0
ECO input buffers moved, copy inputs buffered  1, 24
clock buffers to a slower Vt (clock floor)     28
ECO Vt swaps before / after the route          37 setup / 13 hold
ECO hold at SS / FF after (own view)           +2.2 / +3.6 ps
ECO slew violators after (own view)            0
=============================================  ==============================

3 Port register skew
====================

The first sign-off of run W failed ``clocks`` and ``ir``:

::

    fail port_skew/func/SS/clk: 0.063027 ns (at most 0.04715), u_fifo.exp_tdata[121]$_DFFE_PP_/CLK at 0.5163, mean 0.4533; 183 of 441 port registers over
    fail port_skew/func/TT/clk: 0.055407 ns (at most 0.04715), ...
    fail port_skew/func/FF/clk: 0.052215 ns (at most 0.04715), ...
    fail drop/VDD: 1.6179 % (at most 1.6), 11.3 mV at u_fifo.g_macro[1].u_regfile.u_macro (32.54, 162.96)

The 256 ``exp_tdata`` registers hang below the FIFO beat gate one buffer
level deeper than the other port registers below their gates (gate, two
``beat_clk`` buffers, a BUFx12 group buffer, the group's BUFx24 and 16 leaf
buffers). At SS they arrived 539 to 553 ps in a session on the run's SS
parasitics, against 462 to 468 ps for the ``in_desc`` registers. The final
stage now takes every clock cell from the gate down to those registers to
SLVT (``flow/fct/final.tcl``: 31 cells, same footprints, no new routing).
In the same session the swap brought the branch 29 ps earlier at SS and
8 ps at FF, left hold unchanged (+2.2 ps SS, +3.6 ps FF) and took the
flow's setup on ``exp_tdata[182]`` from +32.3 to +20.5 ps. The sign-off of
section 4 is that of the database with the swap.

4 Sign-off
==========

The sign-off figures of both levels are given in the following table. The
top's are those of its second run, on the database with the clock swap.

=========================================  ==============================  ==============================
Figure                                     Partition B17                   Top W
=========================================  ==============================  ==============================
verdict of the run                         SIGNOFF PASS, 28 passed         SIGNOFF FAIL, 29 passed,
                                                                           failed ``ir`` (drop on VDD)
setup, worst at SS, every mode             +2.9 ps (``cfg_we`` to          +24.3 ps (``u_merge.candidate
                                           ``inject_kind[0]``)             [765]`` to the FIFO macro's
                                                                           ``wdata_in[9]``)
hold, worst                                +2.3 ps FF (``scan_in[6]`` to   +2.2 ps SS
                                           ``command_key[56]``, SI)        (``u_ingress.part_byte_thresh
                                                                           [13]`` to ``u_bridge.capture``,
                                                                           SI), +3.6 ps FF
                                                                           (``u_bridge.core_wdata[6]`` to
                                                                           ``u_bridge.core_access``, SI)
slew, worst at SS / TT / FF                281.0 / 275.8 / 285.9 ps        284.4 / 269.9 / 274.5 ps
clock pin slew, TT (at most 60 ps)         52.7 ps                         52.7 ps
port register skew (at most 47.2 ps)       30.9 ps                         38.7 ps SS, 41.2 ps TT,
                                                                           45.3 ps FF
drop, eviction phase of the storm run      VDD 0.35%, VSS 0.524%           VDD 1.6246% (limit 1.6%),
(kit's macro views)                        (limit 0.8%)                    VSS 1.4373%
power, same window, TT (kit's macro        18.77 mW                        106.56 mW, 100% of 54,978 pins
views)                                                                     annotated
mutants, all and control                   30 of 30, 18 of 20              29 of 30, 18 of 20
faults                                     none listed                     9 of 9 caught
coverage, lines and branches               100%, 99.1%                     99.2%, 93.6%
synthesized cells                          12,996                          11,229
cell area                                  2,330.8 um2                     2,557.0 um2
=========================================  ==============================  ==============================

The partition's run also passed the bench with the new storm figures
(``storm_evict_start_ns`` 7,984, ``storm_evict_end_ns`` 19,298). Its power
and drop are taken on the eviction phase alone, so its 18.77 mW is not
comparable with release 1.2's 13.66 mW, which took the fill in too; its
drop reads the same as release 1.2's. Paths through the banks and the FIFO
macros rest on typical-only views, and the power on the kit's macro views,
so those figures are estimates.

The drop on VDD misses by 0.025 points, at the FIFO macro
``u_fifo.g_macro[1]`` at the spine's west end. The checkerboard puts a VSS
bump beside it at (17.6, 162.8) um, and the nearest VDD bumps lie 35 um
east and 52 um north and south. Sign-off charges the FIFO macros by the
kit's view, 2.44 times the requirement's macro power on the eviction phase (own macro power check). The row stands
in ``signoff/pending``. A placement of the array that gives that corner a
VDD bump needs a new top layout and was not run. A scratch solve with
OpenROAD's ``analyze_power_grid`` on the placed top (uniform cell power,
18.8 mW a copy and 5.85 mW a FIFO macro, 16 um sources at the bumps) read
VDD 10.1 mV and VSS 8.3 mV as built, and VDD 7.3 mV and VSS 9.0 mV with the
checkerboard's phase swapped (VDD where column plus row is odd). Scaled to
the sign-off figures that is about 1.17% and 1.56%, an estimate with
little margin on VSS. The third run of the
top's sign-off (``build/signoff/fct_w3``, same files, the pending row in
place) gave the verdict of section 6.

5 Own checks
============

The own checks on the final netlists of runs B17 and W gave ``signoff:
PASS, 43 own figures passed, 0 open, 0 failed``. Their figures are given in
the following table.

=============================================  ====================================================
Check                                          Runs B17 and W
=============================================  ====================================================
flat timing, SS, every mode                    setup +5.5 ps (a bank read in ``u_sub0`` into
                                               ``reccmp_count_syndrome[2]``; typical-only view,
                                               estimate), hold +2.2 ps
flat timing, FF                                setup +165.6 ps, hold +3.6 ps
                                               (``u_bridge.core_wdata[6]`` to
                                               ``u_bridge.core_access``, SI)
insertion delay and skew, SS                   526.8 ps, 81.7 ps over 11,678 registers
insertion delay and skew, FF                   376.2 ps, 84.9 ps
cell power at TT, hierarchy                    idle 1.1966, quarter 5.9509, full 16.2433 mW:
                                               ratios 0.0737 and 0.3664; 100% of pins annotated
cell power at TT, partition alone              idle 0.0918, quarter 1.6281, full 4.7034 mW:
                                               ratios 0.0195 and 0.3461
drop at 1.25 x the eviction storm              VDD 1.338% (top 0.902% plus partition 0.437%),
                                               VSS 1.865% (1.208% plus 0.658%), 56.58 mW;
                                               63 bumps, none closer than 50 um
SLVT share                                     partition 11.81%, top 5.45%, hierarchy 10.55% of
                                               82,349 instances
scan shift                                     8 of 8 and 40 of 40 chains, no wrong bit
MBIST through the TAP                          done after 3,450 cycles; the stuck bit in
                                               ``u_sub1`` memory 3 reported alone
four-state reset, utilization                  pass (1,799 and 1,774 samples; 53.78%)
=============================================  ====================================================

6 Verdict and what was not done
===============================

The partition's run B17 gave ``SIGNOFF PASS fct_subtable: 28 passed``. The
top's third run gave ``SIGNOFF OPEN fct (not signed off): 30 passed; open:
ir``, with ``drc``, ``lvs`` and ``record`` passed. The top is therefore not
signed off: its drop on VDD misses the top's share by 0.025 points
(section 4), and the miss stands in ``signoff/pending``.

* No run of ``make -j2 signoff`` from a clean checkout was made, so this is
  not a release run of 1.3.
* The top's hold at SS fell from release 1.2's +3.4 ps to +2.2 ps, and
  the port register skew at FF reads 45.3 ps of 47.2 ps.
* ``make proofs`` was not run on the repaired RTL.
* The top's final database (``0e9492c6...f57a``, GDS ``41a85749...c80a``)
  has no earlier run to compare with, since the top's RTL changed; the
  partition's is ``9cbbbd0e...252f``, as in runs B15 and B16.
