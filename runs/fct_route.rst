.. ============================================================================
.. fct_route.rst
.. Scan chains, clock tree and routing of the top
.. ============================================================================

==================================================
fct scan chains, clock tree and routing
==================================================

The top continues from its placed database. The scan chains are stitched by
location, the clock tree is built from the south-west corner, setup and hold
are repaired at SS and FF against the built tree, and the design is routed
globally. The partition is read as the abstract of its placed database, with
no tree of its own. Its registers are timed with a clock latency taken from
the partition's clock-tree stage, and the partition's clock-tree stage was
still in progress. Every figure below is therefore an estimate. Slack is
read in the functional mode at one corner a session, as sign-off reads it,
with placement parasitics after the tree.

1 Runs
======

Seven runs went through the tree and global routing. The changes and their
results are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 49 49

   * - Run
     - Change
     - Result
   * - 1
     - chains, tree, delay chains ahead of the FIFO gates removed as in the
       partition
     - killed in repair, FIFO read gates at -276 ps
   * - 2
     - FIFO gates moved onto the beat gate's branch, every chain net repaired
     - SS setup -29.3 ps; global route killed after 12 min in overflow over
       ``u_sub1``
   * - 3
     - clock pins over 60 ps buffered, global route allowed to end with
       overflow
     - overflow 25,126; the stage stops in its incremental step
   * - 4
     - partition LEF without the M6 obstruction, M6 closed by the top (from the
       abstract)
     - overflow 4,777
   * - 5
     - strip-foot logic moved to the spine
     - overflow 70
   * - 6
     - south ports clear of the M7 straps by one pitch (from global placement)
     - overflow 50; SS setup -0.4 ps
   * - 7
     - clearance of one GCell (from global placement)
     - overflow 52; SS setup -1.2 ps; the figures of section 3

2 Cause and fix
===============

2.1 Scan chains
---------------

``flow/fct/scan_chains.tcl`` runs ahead of the tree. Chains 0 to 31 pass
through the partitions: ``scan_in[8k+j]`` already reached ``u_sub<k>/scan_in[j]``
through the spine buffers of placement, and each ``u_sub<k>/scan_out[j]`` is now
joined to ``scan_out[8k+j]`` by odb, with the tie cell that held the port low
removed. The top's own scan flops are split by the port that their clock
comes from, through buffers and clock gates. The core clock's flops form
chains 32 to 38 and the management clock's flops chain 39. Each chain is a
sector around the foot of the spine above the scan ports, run out and back
in bands of 5 um. The test access port's flops (clock ``tck``, 77 plain flops)
and the synchronizer first stages are plain flops and are in no chain, so no
chain ends on a first stage.

Every chain end gets a buffer at the foot of the spine straight above its
port, and every net that gained a scan input is repaired with a length limit
of 180 um, while every other net is held. The chains are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 7 11 29 53

   * - Chains
     - Clock
     - Top flops a chain
     - Through
   * - 0 to 31
     - ``clk``
     - none
     - ``u_sub<k>`` chain ``j``, 2,208 partition flops in 8 chains, longest 276
   * - 32 to 38
     - ``clk``
     - 387, 388, 388, 387, 388, 388, 388
     - top only
   * - 39
     - ``mgmt_clk``
     - 83
     - top only

The project's floorplan check reads the stitched database as it should::

    PASS  scan         40 chains, longest 388 flops, one domain each

2.2 Partition clock latency
---------------------------

The placed partition's views time its registers at its clock pin. The tree
stages read copies of them (``flow/fct/tree_view.py``, ``make top-cts``) in which
every arc from the clock is moved by the mean register clock arrival of the
partition's clock-tree stage, 419.2 ps at SS and 238.4 ps at FF, and which
give that latency as the clock-tree path. The tree builder reads the path as
the partition's insertion delay. It put the four partitions on a macro tree
with the 20 clock gates and added 88 delay buffers ahead of the register
tree, so the top's registers are clocked with the partitions' registers.

In propagated mode OpenSTA uses the moved arcs and ignores the clock-tree
path (checked on the placed top: ``st_load[0]`` of ``u_sub2`` moved from 205.8 to
646.0 ps, the latency with its 5% derate).

2.3 FIFO clocks
---------------

The FIFO macros' clock pins are taken off their gates before the tree and put
back after it. Removing the delay chains ahead of the gates, as the partition
does, also removed a chain that fed other gates too, and 676 registers moved
to about 410 ps. The gates are instead moved onto the clock net of the FIFO's
beat gate, which the tree put just ahead of the registers, and branches left
without a load are removed. An ICGx1 gave the macros' read clock pins 290 ps
of slew at SS, and the test data output flop 235 ps, so every clock pin over
60 ps gets a buffer beside it (7 in run 7).

2.4 M7 over the partitions
--------------------------

Global routing first overflowed over ``u_sub1`` on every south-window net,
with no capacity in either direction there. The router blocks the layer above
a block's topmost obstruction. A scratch design with one copy of the
partition shows it on the GCell usage at the block's centre:

==========================================================  =======  =======
Partition LEF                                               M6 used  M7 used
==========================================================  =======  =======
obstruction M1 to M6 (as written)                           9 of 9   8 of 8
obstruction M1 to M5                                        6 of 9   0 of 8
obstruction M1 to M5, M6 obstruction in the top's database  9 of 9   0 of 8
==========================================================  =======  =======

``flow/fct/abstract.tcl`` now leaves the M6 obstruction out of the LEF, and
``flow/fct/route.tcl`` closes M6 over each copy at the top before global
routing. The M7 resources grew from 688,690 to 3,545,262. The timing views
came out identical, so only the LEF changed.

2.5 South-window logic and ports
--------------------------------

The remaining overflow was horizontal over ``u_sub1``, on the register port
and test nets. Placement had left 571 cells of that logic at the foot of the
west strip, and each of their port nets had to cross ``u_sub1`` sideways.
``flow/fct/tree.tcl`` moves them up to the foot of the spine over the ports'
window before the chains are stitched (584 cells in run 7, largest
legalization move 2.6 um). The overflow fell from 4,777 to 70.

The 70 left were single GCells of sideways steps over ``u_sub1``, some beside
the M7 supply straps, for example ``reg_wdata[5]`` at x 29.07 um beside the
strap at 28.728 to 29.272 um. ``flow/fct/pins.tcl`` now places the south ports
on M7 tracks clear of the straps, evenly over x 15.0 to 112.9 um. That did
not help: 50 with one pitch of clearance and 52 with one GCell. The steps
that remain lie in rows at y 0 to 4.6, 34.8 and 53.0 um, across x 15 to
111 um, on scan, register data and address nets. The only supply shapes in
the row at 53.0 um are the straps and their vias down to the partition's M6
pins, and the cause was not found.

3 Results
=========

The figures before and after the tree are given in the following table,
in the functional mode. Placement is run 6 of the placement record, with
ideal clocks.

================================================  ==================  ==================================
Figure                                            Placement           Tree, run 7
================================================  ==================  ==================================
Setup WNS / TNS at SS                             +22.3 / 0 ps        -1.2 / -1.7 ps (3 endpoints)
Setup WNS at FF                                   not measured        +144.2 ps
Hold WNS at FF                                    +10.5 ps            +7.9 ps
Hold WNS at SS                                    not measured        +10.1 ps
Choice cycle, ``cmd_valid`` / ``cmd_insert``, SS  +162.9 / +209.7 ps  +137.0 / +185.5 ps
Top register clock arrival, SS, min / mean / max  ideal               641.4 / 673.1 / 725.8 ps
Top register clock arrival, FF, min / mean / max  ideal               387.1 / 405.9 / 443.2 ps
Spread of the top's register arrivals, SS / FF    ideal               84.5 / 56.1 ps
Partition clock pins, SS / FF                     ideal               261.9 to 264.7 / 171.2 to 173.7 ps
Partition registers with the estimate, SS / FF    ideal               about 681 to 684 / 410 to 412 ps
Worst clock pin slew, SS / FF                     ideal               63.2 / 30.6 ps
Hold buffers                                      none                1,299
Global route overflow                             not routed          52
================================================  ==================  ==================================

The failing endpoints are the read gates of three FIFO macros, enabled from
``exp_tready``. A gate is clocked at 531.6 ps, on the beat gate's branch, and
the port's 470 ps outside count from the register nearest the mean, at
712.8 ps::

    u_fifo.g_macro[3].u_regfile.u_read_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1373.82 1375.05   -1.23 (VIOLATED)

In the flow's own view, with both corners loaded and scan enable free, the
repair after the tree ended at -21.0 ps on the same gates. The partitions'
registers come about 10 ps after the top's mean at SS and 5 ps after it at
FF. ``report_clock_skew`` counts the partitions' clock pins as sinks (504.6 ps
in run 6), which is not the skew of any register pair.

The insertion delay from the corner reaches about 680 ps at SS, above the
595 ps that the floorplan document allows. The top's trunk takes 262 to
265 ps to the partitions' pins, against 255 planned, and the partition's own
tree takes 419 ps against its share of 300 ps.

The final congestion report of run 7 reads::

    M2              736933        149869           20.34%             0 /  0 /  0
    M6              457670         72756           15.90%             1 /  0 / 52
    M7             2395490         42719            1.78%             0 /  0 /  0
    Total          5967504        588510            9.86%             1 /  0 / 52

4 Commands
==========

The commands behind the figures are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Figure
     - Command
   * - Partition views and LEF
     - ``make top-grt TOP_CORES=4``, which starts from ``top-abstract`` after a
       change to ``flow/fct/abstract.tcl``
   * - Placement, chains, tree and repair
     - ``make top-cts TOP_CORES=4``, log ``build/fct/logs/4_1_cts.log``
   * - Setup, hold, clock arrivals and slew
     - ``make top-slack TOP_STAGE=4_cts TOP_CORNER=slow TOP_CORES=2``, and
       ``TOP_CORNER=fast``, reports ``slack_4_cts_*``
   * - Chains
     - ``python3 tools/check_floorplan.py fct --settings flow/fct/config.mk
       --limits signoff/fct.limits.toml --odb build/fct/results/4_cts.odb``
   * - Overflow
     - ``make top-grt TOP_CORES=4``, ``build/fct/reports/congestion.rpt`` and
       the stage log
   * - Router's blocked layer
     - a scratch session on one partition copy with LEF variants, by hand

5 Failed or unchecked
=====================

* Every figure rests on the partition's placement-stage views with an
  estimated tree latency. The partition's own clock-tree stage had setup
  misses at its ports when the estimate was read. A routed abstract will
  change the latency, and with it the balance and the hold repair.
* Global routing still ends with overflow, so the stage stops (GRT-0116)
  without ``5_1_grt.odb``, and no timing at global route exists. Detailed
  routing was not started.
* The FIFO read gates miss setup by up to 1.2 ps at SS and the flow's
  repair ends at -21.0 ps. Useful skew on the gates or a registered ``exp_tready`` was not
  tried.
* The insertion delay is about 85 ps over the floorplan document's budget.
* The port placement clear of the straps did not reduce the overflow and
  can be reverted. It was kept because run 7 was built with it.
* The test data output flop and the FIFO read clocks needed clock pin
  buffers. Clock pin slew was read on registers and macros at SS and FF
  only, not at the typical corner that sign-off limits to 60 ps, and not on
  clock gates (the FIFO read gate's clock pin has 86.7 ps at SS).
* The strip-foot move and the port placement change the floorplan document's
  statements on the south window. Placement itself still puts that logic at
  the strip foot.
* Shift-mode timing, the chains' flush and the partition's pin access by the
  detailed router are unchecked.

6 Routed partition views, runs 8 and 9
======================================

The top was then built again from synthesis on the routed partition's views
(``make part-abstract``: LEF and one Liberty view a corner, each in its own
session, with extracted parasitics and the built tree), so that the tree
balances the top's registers against the partition's real clock-tree path
(359 ps rising at SS, 122 ps at FF). Global routing became the project's own
stage (``flow/fct/grt.tcl``), which accepts overflow and repairs nothing, so
that detailed routing could start.

6.1 Run 8
---------

Global routing ended with 47 overflow, all one-cell M6 steps over ``u_sub1``
on the south ports. Detailed routing stopped improving at 87 violations
after its fourth optimization iteration and was stopped by hand. The
iteration-5 report held three groups::

    Short          M6  west edge   4   desc_*, exp_* pins on the M6 supply straps
    Metal Spacing  M6  west edge  14   the same pins beside the straps
    Short          M6  over u_sub1 68  south-port nets stepped aside on M6, against
                                       the obstruction and the partition's M6 supply pins

The guide of ``reg_wdata[27]`` shows the cause of the last group: the net
runs up M7 from its pin at x 41.6 um, steps one GCell west on M6 at y 53 um
and goes on north, although M7 is free at its own track. At the west edge
the pin placer had put M6 ports on the M6 straps, which reach the die edge.

6.2 Run 9
---------

``flow/fct/pins.tcl`` now places the west ports itself, on every second M4
and M6 track of their half of the spine with the M6 tracks near a strap left
out (264 slots for the 259 export ports, 261 for the 159 descriptor ports).
Each south port's M7 pin runs on its own track across ``u_sub1`` to 1 um
inside the spine, so the net is reached in the spine and never crosses the
partition in the router. The results are given in the following table.

=====================================  ================  ================
Figure                                 Run 8             Run 9
=====================================  ================  ================
Global-route overflow                  47 (M6)           0
Setup WNS at SS, global route          -101.6 ps (36)    -89.6 ps (8)
Hold WNS at FF, global route           -18.4 ps (57)     -16.5 ps (61)
Detailed-route violations              87, stopped       0 after 3 iterations
Detailed-route time, 8 threads         not ended         40 min
Standard cells, taps left out          not counted       17,202
Taps and end caps                      not counted       6,753
Utilization of the core                not counted       83.1%
=====================================  ================  ================

The final report then stopped in its own drop analysis (``PSM-0069``): the
VSS rail of the bottom row in the west strip and the channel, at the die
edge, reaches no strap. ``flow/fct/route.mk`` leaves that analysis out, and
the stage and the GDS were finished with the ORFS steps ``do-6_report`` and
``do-gds`` run by hand, so that detailed routing was not run again. The
fault is sign-off's ``grid`` item below.

6.3 Sign-off
------------

``signoff run signoff/fct.toml -j 12 --record`` ran on the routed top
(``build/signoff/fct``, 55 min, of which drc took 52). It ended in
``SIGNOFF FAIL`` with 20 checks passed, among them bench, coverage,
mutants, gatesim, equiv, routing (0 router violations, 302,970 um of wire),
clocks, sdc and power (78.6 mW on the storm run). The rows that were added
to ``signoff/pending`` while it ran were not read, so it was run again with
every miss listed, and that run ended in ``SIGNOFF OPEN`` with the same 20
checks passed (``runs/signoff.csv``). The misses are these:

* Setup at SS -75.6 ps on 12 endpoints, ``exp_tready`` into the FIFO read
  and beat gate enables, the same class as the partition's pin-fed gates.
* Hold at FF -18.9 ps on 57 endpoints, the FIFO macros' write address and
  data pins, -13.1 ps at SS from ``scan_in[39]``, and output hold -1.2 ps at
  ``scan_out[10]``. No hold repair ran on routed wires, and no ECO was made.
* Slew 493.4 ps at SS against 320 ps on 169 pins, on the south ports. Each
  crosses ``u_sub1`` on 141 um of M7, where the partition leaves no room for
  a repeater. This rests on the plan's port placement.
* The grid's VSS at the bottom row of the west strip and the channel, 180
  pins cut off, and the same open in lvs. lvs also finds VDD joined to VSS
  through the insides of ``u_sub0`` and ``u_sub1``, cause not found.
* drc: 38 ``M6.AUX.3`` and 140 ``M6.S.1`` markers in 306 of 1,530 sampled
  windows, inside the upper copies where the top's M6 to M7 supply vias land
  on the partitions' M6 pins.
* ir could not run: the feed points that ``flow/fct/pdn.tcl`` writes for the
  bumps miss its own M9 straps (the VDD point at x 18.676 um lies on the
  VSS strap's edge), and VSS is not in one piece.
* Two unread address bits and 166 crossings lacked entries in the
  configuration. The entries are written since, and a run of structure and
  crossings with them (``build/signoff/top_cross``) failed only on the two
  pending rows that then stood over nothing.

6.4 Own checks
--------------

``make signoff-own`` read both recorded runs (``build/own``). Its figures
are given in the following table.

======================================  ======================================
Check                                   Result
======================================  ======================================
Scan shift, final netlists              40 of 40 chains, 0 of 23,258 bits wrong
MBIST through the TAP, final netlist    done after 3,450 cycles, no fail bit
Insertion delay from the corner, SS     686.9 ps (at most 595 ps), fail
Skew over all registers, SS / FF        57.5 / 37.9 ps (at most 100 ps)
Flat setup, func at SS                  -105.3 ps over 1,071 endpoints
Flat hold, SS / FF                      -20.0 / -18.9 ps
SLVT share, whole hierarchy             16.9% of 81,934 instances
Partition utilization                   52.1%
Partition power ratios, idle / quarter  0.033 / 0.379 (estimate)
Partition drop at 1.25 x storm          0.330% VDD, 0.328% VSS
Bank power against the charge           1.45 times, fail (the kit's view)
Top power ratios, idle / quarter         0.380 / 0.570, fail (RTL before the freeze)
FIFO macro power against the charge     2.46 times, fail (the kit's view)
Top drop at 1.25 x storm                VDD 2.67% with the partition's, VSS not solved
======================================  ======================================
