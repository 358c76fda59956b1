.. ============================================================================
.. fct_drop.rst
.. Top grid for the static drop: run X
.. ============================================================================

====================================
Top grid for the static drop: run X
====================================

1 Change and command
====================

Run W's sign-off read the top's static drop on VDD at 1.6246% against the
top's 1.6% share, at the FIFO macro ``u_fifo.g_macro[1]`` at the spine's
west end (run record *Top repairs laid out: partition B17, top W*, section
4). Run X lays the top out again from the same RTL, synthesis and partition
views with three changes to the grid (``flow/fct/pdn.tcl``, commit
78bcf2d):

* the checkerboard's phase: VDD takes the bump sites whose column and row
  add up to an odd number (31 VDD, 32 VSS bumps), so that the FIFO has a
  VDD bump at its west end and a VSS bump at its east end;
* M8 and M9 straps 1.98 um wide at 1.145 um spacing in the same 6.25 um
  pairs (1.8 um and 1.325 um before);
* a grid of its own over each FIFO macro and its 1 um halo: M5 at 1.35 um,
  M6 and M7 at 2.7 um a pair (the core has 2.7, 5.4 and 10.8 um), joined
  from the macro's M4 rails up to the core's M8 straps.

The partition does not change, and its run B17 (database ``9cbbbd0e...252f``)
stands. The run was made in the working checkout on the machine of runs B17
and W, target by target, not as one ``make signoff`` from a clean checkout:

* ``make top-final`` (``TOP_CORES`` 6, the Makefile's value) from 01:09 to
  03:27 on 25 December. Synthesis and the partition's views were up to
  date, so the flow started at the grid stage (``2_4_floorplan_pdn``).
* ``make power-toml`` from the new ``reports/bumps.txt`` (630 feed points).
* ``make signoff-run-top`` (``signoff run signoff/fct.toml -j 12 --record``)
  from 03:28 to 03:58, with the drop row taken off ``signoff/pending``.
* ``make -j3 signoff-own`` on that run and run B17's sign-off, and ``make
  handoff``.

2 Why these changes
===================

The changes were chosen from drop solves made with OpenROAD's
``analyze_power_grid`` on run W's placed top, in a scratch session that
removed the supply wiring, built the grid again from a variant of the grid
script and solved both nets. The cells drew 8 mW spread by area, each copy
18.8 mW and each FIFO macro 5.85 mW (sign-off's figure for run W), the
sources were 1.8 um squares at the grid's feed points, and M8 and M9 had
M7's 0.401 ohm a square. These are estimates, not sign-off figures; the
scratch read run W's grid at VDD 1.68% and VSS 1.38%, where run W's
sign-off read 1.6246% and 1.4373%. The solves are given in the following
table.

=====  =====  ==========  =============================================  =======  =======
Solve  Phase  M8 and M9   FIFO macro grid (M5, M6, M7 pitch, um)          VDD      VSS
=====  =====  ==========  =============================================  =======  =======
e0     even   1.8 um      none (run W's grid)                            1.68%    1.38%
e1     odd    1.8 um      none                                           1.34%    1.62%
e2     odd    1.98 um     none                                           1.28%    1.54%
e4     odd    1.98 um     core M5, M6 5.4, M7 5.4                        1.50%    1.75%
e3     odd    1.98 um     core M5, M6 2.7, M7 5.4                        1.24%    1.42%
e5     even   1.98 um     core M5, M6 2.7, M7 5.4                        1.49%    1.24%
e6     odd    1.98 um     M5 1.35, M6 2.7, M7 5.4                        1.11%    1.25%
e7     odd    1.98 um     core M5, M6 2.7, M7 2.7                        1.09%    1.27%
e8     odd    1.98 um     core M5, M6 1.35, M7 5.4                       1.14%    1.27%
e12    odd    1.8 um      M5 1.35, M6 5.4, M7 2.7                        1.10%    1.32%
e10    odd    1.98 um     M5 1.35, M6 5.4, M7 2.7                        1.04%    1.24%
e11    odd    1.8 um      M5 1.35, M6 2.7, M7 2.7                        1.00%    1.23%
e13    even   1.8 um      M5 1.35, M6 2.7, M7 2.7                        1.28%    0.93%
e9     odd    1.98 um     M5 1.35, M6 2.7, M7 2.7 (laid out as run X)    0.94%    1.15%
=====  =====  ==========  =============================================  =======  =======

The phase alone moves the miss from VDD to VSS (e1). With run W's grid the
macros read about 3 mV above the cells beside them (e0: 11.8 mV on
``u_fifo.g_macro[1]``, 8.6 mV on the cells south of it), so a large part
of the drop at the FIFO lay between the macros' M4 rails and the M8
straps, where the core's M5, M6 and M7 straps are 2.7, 5.4 and 10.8 um
apart. A macro grid with the core's M6 pitch did worse than none (e4),
which was not looked into further. The denser M5 and M7 over the macros
gave the most (e6, e7, e9). The macro grid's layers carry only wires that pass over
the macros, since the macros block M1 to M4; the global route of run W
used 10.4% of M5, 19.7% of M6 and 0.4% of M7 over the whole top.

Before the run, the grid stage's database was streamed without its cells
and the kit's KLayout deck was run on the FIFO's region (0 to 75 um by 135
to 190 um, 652 s): every marker lay on the clip's edge, where the clip cuts
straps and vias, and none inside.

3 Flow figures
==============

The top's flow figures are given in the following table.

=============================================  ==============================  ==============================
Figure (the flow's own reports)                Top X                           Top W
=============================================  ==============================  ==============================
global route overflow, M5 / M6 / M7 usage      0; 10.5% / 18.3% / 0.4%         0; 10.4% / 19.7% / 0.4%
detailed route violations, last pass           0                               0
ECO, setup at SS before / after (own view)     -166.8 / -95.8 ps (the four     -157.1 / -90.6 ps
                                               ``scan_en`` paths of the
                                               flow's constraints, which
                                               sign-off times in shift mode)
ECO long-net buffers                           1,039                           1,054
ECO input buffers moved, copy inputs buffered  1, 22                           1, 24
ECO Vt swaps before / after the route          28 setup and 27 clock floor /   37 setup and 28 clock floor /
                                               4 hold                          13 hold
ECO hold at SS / FF after (own view)           +3.3 / +3.0 ps                  +2.2 / +3.6 ps
ECO route violations left                      0                               0
final stage's clock swap to SLVT               31 cells                        31 cells
=============================================  ==============================  ==============================

The final database is ``aa7c055d...1623`` and the GDS ``11f2389b...24c3``
(SHA-256).

4 Sign-off
==========

``signoff run signoff/fct.toml -j 12 --record`` gave ``SIGNOFF PASS fct: 30
passed; not applicable: frozen, antenna, rebuilt, record`` (``record`` wrote
the run's figures to ``runs/signoff.csv``). Its figures are given in the
following table beside run W's.

=========================================  ==============================  ==============================
Figure                                     Top X                           Top W (third run)
=========================================  ==============================  ==============================
verdict                                    SIGNOFF PASS, 30 passed         SIGNOFF OPEN, 30 passed,
                                                                           ``ir`` open
setup, worst at SS, every mode             +15.3 ps (``u_merge.candidate   +24.3 ps
                                           [1021]`` to the FIFO macro's
                                           ``wdata_in[21]``)
hold, worst                                +3.3 ps SS                      +2.2 ps SS, +3.6 ps FF
                                           (``u_ingress.part_byte_thresh
                                           [13]`` to ``u_bridge.capture``,
                                           SI), +6.6 ps TT, +3.0 ps FF
                                           (``u_ingress.in_desc[28]`` to
                                           ``hold0_desc[28]``)
slew, worst at SS / TT / FF                307.8 / 245.6 / 250.3 ps        284.4 / 269.9 / 274.5 ps
clock pin slew, TT (at most 60 ps)         53.1 ps                         52.7 ps
port register skew on ``clk`` (at most     40.1 ps SS, 42.7 ps TT,         38.7 ps SS, 41.2 ps TT,
47.2 ps)                                   46.9 ps FF                      45.3 ps FF
drop, eviction phase of the storm run      VDD 1.054% (7.38 mV at          VDD 1.6246% (11.4 mV at
(kit's macro views, at most 1.6%)          ``clkbuf_0_u_fifo.beat_clk_     ``u_fifo.g_macro[1]``),
                                           regs``, 53.1, 149.9 um), VSS    VSS 1.4373%
                                           1.3663% (9.56 mV at
                                           ``clkbuf_regs_8_clk``, 53.1,
                                           150.1 um)
power, same window, TT (kit's macro        106.56 mW                       106.56 mW
views)
drc, lvs, routing, grid                    pass                            pass
mutants, all and control                   29 of 30, 18 of 20              29 of 30, 18 of 20
faults                                     9 of 9 caught                   9 of 9 caught
coverage, lines and branches               99.2%, 93.6%                    99.2%, 93.6%
placed cells, cell area                    16,302, 2,557.0 um2             16,301, 2,557.0 um2
=========================================  ==============================  ==============================

The worst points of both nets now lie among the cells just south of the
FIFO macros, not on the macros. Paths through the banks and the FIFO macros
rest on their typical-only views, and the power on the kit's macro views,
so those figures are estimates.

5 Own checks
============

``make -j3 signoff-own`` on the sign-off runs of B17 and X gave
``signoff: PASS, 43 own figures passed, 0 open, 0 failed``. Its figures are
given in the following table beside those of runs B17 and W.

=============================================  ====================================  ==============================
Check                                          Runs B17 and X                        Runs B17 and W
=============================================  ====================================  ==============================
flat timing, SS, every mode                    setup +5.5 ps (a bank read in         setup +5.5 ps, hold +2.2 ps
                                               ``u_sub0`` into ``reccmp_count_
                                               syndrome[2]``; typical-only view,
                                               estimate), hold +3.3 ps
flat timing, FF                                setup +165.1 ps, hold +3.0 ps         setup +165.6 ps, hold +3.6 ps
insertion delay and skew, SS                   525.3 ps, 87.9 ps over 11,678         526.8 ps, 81.7 ps
                                               registers
insertion delay and skew, FF                   374.3 ps, 79.7 ps                     376.2 ps, 84.9 ps
cell power at TT, hierarchy                    idle 1.1937, quarter 5.9492, full     idle 1.1966, quarter 5.9509,
                                               16.2446 mW: ratios 0.0735 and         full 16.2433 mW: 0.0737 and
                                               0.3662; 100% of pins annotated        0.3664
drop at 1.25 x the eviction storm              VDD 1.268% (top 0.831% plus           VDD 1.338%, VSS 1.865%
                                               partition 0.437%), VSS 1.823%
                                               (1.166% plus 0.658%), 56.58 mW;
                                               63 bumps (31 VDD, 32 VSS), none
                                               closer than 50 um
SLVT share                                     partition 11.81%, top 5.44%,          11.81%, 5.45%, 10.55% of
                                               hierarchy 10.55% of 82,350            82,349
scan shift                                     8 of 8 and 40 of 40 chains, no        the same
                                               wrong bit
MBIST through the TAP                          done after 3,450 cycles; the stuck    the same
                                               bit in ``u_sub1`` memory 3
                                               reported alone
four-state reset, utilization                  pass (1,799 and 1,774 samples;        the same
                                               53.78%)
=============================================  ====================================  ==============================

``make handoff`` wrote the 22 files of runs X and B17 in 58 s. The own drop
maps are ``runs/fct_ir_map.png`` (run X) and ``runs/fct_subtable_ir_map.png``
(run B17, unchanged).

A clean clone of commit 898cdf7 (this run's sign-off and grid records,
before the documents) passed ``.ci/run`` with an empty ``HOME``: 9 steps
passed, 0 failed, in 509 s.

6 Verdict and what was not done
===============================

Both levels are signed off: the partition's run B17 gave ``SIGNOFF PASS
fct_subtable: 28 passed`` and the top's run X ``SIGNOFF PASS fct: 30
passed``.

* No run of ``make -j2 signoff`` from a clean checkout was made, so this is
  not a release run of 1.3.
* The port register skew at FF reads 46.9 ps of 47.2 ps, 0.3 ps of margin
  (run W: 45.3 ps). The top's hold is +3.0 ps at FF and +3.3 ps at SS.
* The scratch drop solves read 12 to 16% below sign-off on run X (VDD
  0.94% against 1.054%, VSS 1.15% against 1.3663%); they served to rank
  the grids and were not run again on run X's layout.
* The KLayout deck ran on the grid stage's FIFO region only; the whole GDS
  was checked by sign-off's ``drc``.
