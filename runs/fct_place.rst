.. ============================================================================
.. fct_place.rst
.. Placement record of the top level fct
.. ============================================================================

===================
fct placement at SS
===================

The top is synthesized at the slow corner with ``fct_subtable`` as a black box,
floorplanned at 442.152 x 330.480 um with the four copies in R0 (``u_sub0``),
MX (``u_sub1``), MY (``u_sub2``) and R180 (``u_sub3``) and the four FIFO macros at
the west end of the spine, and placed with ideal clocks. The partition is read
as an abstract written from its placed database (``3_place.odb``), one LEF and
one timing view a corner, each view in a session of its own. Every core and
management DFFHQNx1 is replaced by its SDFHx1 twin after the floorplan is
initialized (``flow/fct/scan.tcl``). The flops of the test access port and the
test reset and the synchronizer first stages stay plain. The chains are not
stitched. Setup is judged with the committed functional constraints (scan
enable held low), with 5% derates, 10% on the FIFO macros, 28 ps of setup
uncertainty and port delays from ``at_mean_arrival``. Timing repair ran against
the flow's view of the same file, in which ``scan_en`` is free. All figures come
from ``estimate_parasitics -placement`` on the abstract's views and the FIFO
macro's one nominal view, so they are estimates.

1 Runs
======

Six runs went through the flow. Run 1 used the scripts as found, with the
scan replacement added. Run 2 stopped in detailed placement. Run 3 carried
the fixes of section 2 and run 4 their final settings. Runs 5 and 6 repeated
run 4 from the supply grid and from the macro placement, after comment and
spacing edits in stamped scripts, and gave the same figures. Run 4 took 11 min
43 s at 6 threads from synthesis to ``3_place.odb``. A trial on a budget stub
of the partition came first and found the snap fault of section 2.4.

2 Cause and fix
===============

2.1 Clock-tree path in the partition's view
-------------------------------------------

Run 1 read the choice cycle with 1,441 ps of slack, more than a period. The
views carried a ``max_clock_tree_path`` of 1,283.7 ps at SS, which is the delay
of the partition's unbuffered gate fan-outs before any tree is built. OpenSTA
takes that path off every output arc when the top's clock is ideal::

    Startpoint: u_sub2 (rising edge-triggered flip-flop clocked by clk)
         5   18.3  120.5 -1077.1 -1077.1 ^ u_sub2/st_load[0] (fct_subtable)
                               1441.1   slack (MET)

``flow/fct/abstract.tcl`` now drops the minimum and maximum clock-tree paths
from a view written without a built tree (``FCT_VIEW_TREE=0`` in ``mk/fct.mk``).
On the same database the path then read +157.4 ps. The view was also written
with and without the SDC's derates and uncertainty, and came out identical
(same checksum), so the top's 5% derate is applied to the view once.

2.2 Scan inputs of the partitions
---------------------------------

After repair in run 1, the four failing endpoints were partition scan inputs
fed from the south window. Placement put the port's first buffer in the west
strip and the next one in the channel, so the net crossed the length of
``u_sub1``, where no repeater can stand::

    Startpoint: scan_in[18] (input port clocked by clk)
         1   39.8   23.5   35.5  542.1 v wire1970/Y (BUFx12f_ASAP7_75t_SL)
         1   41.6   37.1  175.3  717.4 v place4837/Y (BUFx12f_ASAP7_75t_SL)
                 369.2  122.0  839.4 v u_sub2/scan_in[2] (fct_subtable)
                                -68.5   slack (VIOLATED)

The port at (77.8, 0) um reached ``u_sub2`` at (277.3, 190.4) um over 520 um.
A hook ahead of the post-placement repair (``flow/fct/scan_in.tcl``) removes
those buffers, puts one entry buffer at the foot of the spine above each port,
and repeats the entry nets along the spine with a length limit of 180 um (the
resizer warns below 173 um). The chain now rises 141 um on its own track and
then runs along the spine, with 17 repeaters on 15 nets::

    Startpoint: scan_in[19] (input port clocked by clk)
         1   24.9   53.1   65.1  607.8 v scan_in_entry_204971/Y (BUFx4f_ASAP7_75t_L)
         1   22.2   35.2  104.1  711.9 v wire4993/Y (BUFx6f_ASAP7_75t_L)
                                 22.3   slack (MET)

A length limit on every net (run 2) added 764 buffers and filled the west
strip, so it is applied to the entry nets alone.

2.3 Logic left over ``u_sub1``
------------------------------

Global placement leaves about 370 cells of the south-window logic over
``u_sub1``, near their ports. Detailed placement reaches 27 um by default and
stopped on ``u_bridge.reg_rdata[21]`` at (34.9, 24.4) um in run 2 (DPL-0036).
The reach is now 150 um (``DETAIL_PLACEMENT_ARGS``), enough to reach the spine
from anywhere over the partition. The largest move in run 6 was 104.6 um.

2.4 Other flow faults
---------------------

The trial showed that ``place_macro`` can snap a copy that is flush with the
east edge 0.036 um past the die. ``macros.tcl`` now places such a copy again a
few grid steps further in. The real abstract needed no retry. The top had no
scan replacement, and ``SKIP_CTS_REPAIR_TIMING`` stood without a
``POST_CTS_TCL``, which would have skipped timing repair after the tree
altogether (``flow/fct/clock.tcl`` added). The report script took slack without
parasitics and now estimates them first, and reports the choice cycle and
the functional mode.

3 Results
=========

The figures of the first and the final run are given in the following
table, in the functional mode at SS unless marked as the flow's view.

============================================  =====================  ==================
Figure                                        Run 1                  Run 6
============================================  =====================  ==================
Std cells at synthesis                        10,977                 10,977
Flops / buffers / ICGs at synthesis           2,879 / 732 / 20       2,879 / 732 / 20
Scan flops / plain flops                      2,797 / 82             2,797 / 82
WNS / TNS after repair, flow's view           -68.4 / -117.1 ps      +1.4 / 0 ps
WNS / TNS after repair                        not measured           +22.3 / 0 ps
Failing endpoints, flow's view                4                      0
Choice cycle, ``cmd_valid`` / ``cmd_insert``  +1,441.1 (wrong view)  +162.9 / +209.7 ps
Hold WNS at FF, ideal clocks                  not measured           +10.5 ps
Std cells placed                              12,275                 12,255
Taps and end caps / macros                    6,753 / 8              6,753 / 8
Placed instances                              19,036                 19,016
Utilization of the core, partitions included  82.8%                  82.8%
Utilization of the spine                      13.8%                  13.8%
Std cells and taps over the free core         7.9%                   7.9%
============================================  =====================  ==================

The worst functional endpoints of run 6 are given in the following table.

====================================  ========  ==========================================
Endpoint                              Slack     Path
====================================  ========  ==========================================
``u_sub2/scan_in[3]``                 +22.3 ps  ``scan_in[19]`` through the spine
``u_fifo.g_macro[0]`` read gate, ENA  +26.6 ps  ``exp_tready`` (470 ps outside) to the ICG
``u_bridge.core_wdata[1]``            +32.7 ps  core reset synchronizer, 14 stages, 854 ps
====================================  ========  ==========================================

The choice cycle's worst path runs from ``u_sub2/st_load[0]`` to
``u_sub3/cmd_valid``. The view gives 205.8 ps to the port and 144.1 ps of setup,
and the top's seven stages and wires take 402 ps of the remaining 565 ps.

::

    Startpoint: u_sub2 (rising edge-triggered flip-flop clocked by clk)
         5   17.7  117.2  205.8  205.8 ^ u_sub2/st_load[0] (fct_subtable)
         2   12.4  197.7   97.4  529.9 ^ _16385_/Y (NOR3x1_ASAP7_75t_R)
                38.6    0.4  608.0 ^ u_sub3/cmd_valid (fct_subtable)
                               162.9   slack (MET)

The plan's size estimate is about 15,000 placed instances at the top. Run 6
places 12,255 standard cells, which is 2,745 short, and 6,753 taps and end
caps, which bring the instances to 19,016. The tap step reported 4,540 end
caps and 1,415 taps. The west strip alone holds 1,224 rows of about 9 um, each
with an end cap at either end, so over a third of the instances are taps.

The layout is in ``fct_place.png``. The copies stand in two rows with their
port windows at the die's centre line, and the FIFO macros stand in two
mirrored pairs at the west end of the spine. The logic gathers in the west
half of the spine and beside the port windows. In 10 um bins, cells and taps
fill at most 61.5% (6 of 272 occupied bins above 50%). A small group of the
south-window logic stands at the foot of the west strip.

4 Commands
==========

The commands that gave each figure are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Figure
     - Command
   * - Partition abstract
     - ``make -j 4 top-abstract TOP_CORES=6``
   * - Runs to placement
     - ``make top-place TOP_CORES=6``
   * - Cells at synthesis
     - ``build/fct/reports/synth_stat.txt``
   * - WNS, TNS, choice cycle, cells, spine
     - ``make top-report TOP_CORES=6``, reports ``size``, ``spine``,
       ``choice``, ``func``, ``setup_causes``
   * - Bin fill
     - a script on ``3_place.odb``, 10 um bins, by hand
   * - Early sign-off
     - ``signoff run signoff/fct.toml --early build/fct/results/3_place.odb
       --out build/signoff/top_early``
   * - Picture
     - ``make top-image``

Run 1's choice-cycle figure with the clock-tree path removed, and the view
checksums, came from the same scripts run by hand on copies of the views.

5 Checks
========

The early sign-off on run 6's ``3_place.odb`` gave SIGNOFF PARTIAL with lock,
placement (taps), constrained, exceptions and sdc passed (31 of 31 sdc items).
Its first run failed sdc in all three modes, because no ``[[timing.port]]``
entry gave the budget, driver or load of the scan and test ports, of the
clock and reset ports, and of every port in the shift mode. Entries that
repeat the constraints' values were added to ``signoff/fct.toml``. The
constrained check notes 2,797 scan inputs with no driver yet, and the three
resets timed by ``set_max_delay`` alone.

6 Open items
============

* The chains are not stitched. The RTL leaves the partitions' ``scan_out``
  open and ties the top's ``scan_out`` low, so stitching must also join
  ``u_sub<k>/scan_out[j]`` to ``scan_out[8k+j]``. Those outputs have 471 ps
  outside in the functional mode and the same 500 um to cover as the inputs
  had, so they need the same treatment.
* The clock tree, hold repair and routing were not run. The views come from
  an unbuilt tree, so the insertion delay of the partitions and the skew
  between the levels are not in any figure.
* The partition's signal pins are M5 shapes on its south edge under the M5
  obstruction that covers the whole outline. Pin access by the router is
  unchecked.
* In the flow's view, the path from ``scan_en`` through the reset bypass to
  ``u_bridge.core_wdata[1]`` ends at +1.4 ps. The same path from the core reset
  synchronizer has +32.7 ps in the functional mode, with 14 stages, and is
  the first functional path that the tree's skew will reach.
* The FIFO macros are timed from one nominal view with a 10% derate.

7 Later placement
=================

The clock tree work that followed moved the south ports onto M7 tracks clear
of the supply straps (``flow/fct/pins.tcl``), which reran placement from global
placement (runs/fct_route.rst, run 7). ``make top-report`` on that ``3_place.odb``
gave functional WNS +19.1 ps and TNS 0 at SS, hold +10.0 ps at FF, the choice
cycle +163.2 ps (``cmd_valid``) and 12,268 standard cells. The picture and the
tables above are those of run 6.
