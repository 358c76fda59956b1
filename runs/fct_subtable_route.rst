.. ============================================================================
.. fct_subtable_route.rst
.. Clock tree and routing record of the partition fct_subtable
.. ============================================================================

===================================
fct_subtable clock tree and routing
===================================

The clock tree is built on the placed partition (``3_place.odb``, functional
WNS -3.3 ps at SS), and the partition is routed to GDS in one pass. The
tree is an LVT buffer tree (BUFx4, BUFx8, BUFx12f) with clock wires
estimated on M5 (``set_wire_rc -clock -layer M5``). The nine bank clock pins
are taken off their gates before the tree and put back after it. Setup and
hold are then repaired at SS and FF against the constraints read again on
the built tree, so that the port budgets count from the registers' mean
arrival. Global routing runs without repair, the hold misses that the repair
leaves are mended by hand ahead of detailed routing, and detailed routing,
fill cells and GDS follow with the stock ORFS steps. Every figure below is
from the functional constraints as sign-off reads them (scan and BIST held
off), timed in a session of one corner, unless it is marked as the flow's
view (both test controls free, both corners in one session).

1 Cause and fix
===============

**Bank clocks.** Every bank is clocked through its own ``ICGx1_ASAP7_75t_R``
gate. With the bank pins off during the tree, the nine bank gates had no sink
behind them, and the tree builder balanced them against the register
branches by two chains of 23 delay buffers each (about 500 ps) ahead of the
eight slot-bank gates. The ICGx1 also drove the bank's 25 fF clock pin with a
slew of 300 to 460 ps. Before repair, the bank clock pins were reached at
1,013 to 1,037 ps at SS against a mean register arrival of 422 ps, and the
bank reads missed setup by 674 ps (first run, killed in repair)::

    Startpoint: g_slot[0].u_key_bank.u_macro
                         1097.4 1097.4   clock network delay (propagated)
                   346.5    0.0 1097.4 ^ g_slot[0].u_key_bank.u_macro/clk (fakeram_256x128)
                                -674.1   slack (VIOLATED)

The hook after the tree (``clock.tcl``) now reconnects the pins, takes the
delay chains out again and gives every bank pin a ``BUFx4_ASAP7_75t_L`` of its
own. The banks are then clocked at 391 to 418 ps at SS, within 30 ps of the
registers' mean (419 ps), with a worst clock-pin slew of 64 ps at SS and 31
ps at FF.

**Registers ahead of the root gate.** The wake and reset registers at the
pins are the only registers on the ungated clock. Latency balancing put 17
delay buffers ahead of them, and they took the clock 95 ps after the mean at
SS, which broke hold from ``lk_wake`` and ``rst_n`` (-51 ps at FF on the first
pass's global routes) and the port
budgets' rule that port registers stay within 30 ps of the mean. The same
hook removes buffers from that chain until both registers are no later than
the mean. Four buffers came out, and both registers now sit 7 ps before the
mean at SS and on it at FF.

**Repair at global route.** In the first pass the repair on global routes
left the functional figures where the tree's repair had put them (SS setup
-128.5 ps after the tree, -133.5 ps after global routing). In the second pass
its incremental route stopped with congestion (``GRT-0116``) after 14 minutes,
although the first global route had no overflow. Global routing now runs
without repair (``SKIP_INCREMENTAL_REPAIR = 1``).

**Hold at the input registers.** The repair stopped (``RSZ-0064``) with about
280 registers at the inputs (``cmd_key``, the thresholds, ``inject_kind``) 20 to
23 ps short of hold at FF. The same paths have only 20 to 30 ps of setup
slack at SS, and a delay that mends hold at FF costs about twice as much at
SS, so the repair would not add it. A hook ahead of detailed routing
(``hold.tcl``) gives each data pin that is still under the 10 ps margin, and
not failing setup, a ``BUFx2_ASAP7_75t_R`` of its own per round, for at most
four rounds, and routes the new nets incrementally. It added 346 buffers.

2 Results
=========

The figures of each stage are given in the following table. The placed
column is from the placement record, the tree column is the database
before the repair after the tree (``4_1_cts_tree.odb``), and the routed column
is ``6_final.odb`` with OpenRCX parasitics.

.. list-table::
   :header-rows: 1
   :widths: 33 12 14 14 14 14

   * - Figure
     - Placed
     - Tree
     - After repair
     - Global route
     - Routed
   * - Parasitics
     - placement
     - placement
     - placement
     - global route
     - OpenRCX
   * - Setup WNS / TNS at SS (ps)
     - -3.3 / -7.8
     - -206.2 / -2,915.5
     - -128.4 / -2,286.5
     - -133.8 / -13,410.5
     - -125.3 / -24,915.5
   * - Failing setup endpoints at SS
     - 8
     - 163
     - 164
     - 304
     - 557
   * - Hold WNS / TNS at FF (ps)
     - not timed
     - -36.6 / -8,882.3
     - -23.4 / -3,195.8
     - -23.2 / -3,346.4
     - -21.2 / -271.9
   * - Failing hold endpoints at FF
     - not timed
     - 537
     - 286
     - 286
     - 65
   * - Hold WNS at SS (ps)
     - not timed
     - -53.9
     - -23.7
     - -22.9
     - -22.3
   * - Setup WNS at FF (ps)
     - not timed
     - -19.7
     - +3.8
     - +0.5
     - +1.9
   * - Register clock arrival at SS, min / mean / max (ps)
     - ideal
     - 417.9 / 430.9 / 444.7
     - 406.1 / 419.1 / 432.8
     - 420.5 / 438.3 / 451.4
     - 363.0 / 384.1 / 405.5
   * - Same at FF (ps)
     - ideal
     - 230.9 / 242.1 / 252.3
     - 227.2 / 238.4 / 248.5
     - 236.2 / 250.7 / 261.4
     - 204.2 / 220.8 / 234.5
   * - Port registers beyond 30 ps of the mean
     - ideal
     - 0 of 541
     - 0 of 541
     - 0 of 541
     - 0 of 541
   * - Worst clock-pin slew, SS / FF (ps)
     - ideal
     - 64.3 / 31.2
     - 64.3 / 31.2
     - 65.1 / 32.4
     - 65.8 / 32.7
   * - Std cells
     - 13,787
     - not counted
     - 15,837
     - 15,837
     - 16,183
   * - Buffers / inverters / ICGs
     - 2,490 / 1,345 / 27
     - not counted
     - 4,425 / 1,440 / 27
     - 4,425 / 1,440 / 27
     - 4,771 / 1,440 / 27
   * - Utilization (cells, taps, banks)
     - 51.2%
     - not counted
     - 52.0%
     - 52.0%
     - 52.1%
   * - SLVT share of std cells
     - 18.3%
     - not counted
     - 18.9%
     - 18.9%
     - 18.5%

The worst slack of the boundary groups at SS is given in the following
table (setup, ps). The five gate enables named in section 5 set the ``cmd_``,
``cfg_`` and ``lk_`` figures.

================  ======  ============  ============  ======
Group             Tree    After repair  Global route  Routed
================  ======  ============  ============  ======
``st_`` outputs   -8.3    -8.9          -11.3         -19.0
``rec_`` outputs  -16.4   -16.4         -19.8         -26.8
``cmd_`` inputs   -206.2  -128.4        -133.8        -125.3
``cfg_`` inputs   -127.6  -98.3         -102.9        -91.3
``lk_`` inputs    -68.6   -49.8         -56.7         -46.2
bank outputs      -22.4   -22.4         -49.8         -56.2
================  ======  ============  ============  ======

Global routing had no overflow on any layer, with M3 at 39% and all layers
at 24%, and 377,741 um of wire. From the ``5_1_grt`` log::

    M3              573336        223421           38.97%             0 /  0 /  0
    Total          2500964        602374           24.09%             0 /  0 /  0

Apart from the five gate enables, the setup misses after the tree are the
bank reads into ``reccmp_key_data`` (-22.4 ps) and the status and record
outputs (-8.9 and -16.4 ps). Global routing ran without repair, and the
bank reads fell to -49.8 ps on its estimate and to -105.3 ps once
extracted, which sets most of the 557 failing endpoints at SS after routing.
Detailed routing took 1 h 44 min at 4 threads and ended with no violation
(6,451, 1,093, 753, 25, 1, 1 and 0 after its iterations), with 346,324 um of
wire and 199,975 vias. The hook ahead of it took the hold misses at FF from
286 endpoints to 65, and the worst of them (``inject_kind[0]``, -21.2 ps) is
one that it left because of its setup guard.

3 Sign-off
==========

Sign-off was run in parts: the function checks while detailed routing ran,
an early run on the global-routed database, and the remaining checks on the
final database. The results are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 41 5 41 12

   * - Check
     - Result
     - Figures
     - Run
   * - lock
     - pass
     - 2 of 2 items
     - ``part_func``
   * - design
     - pass
     - 14 of 14 items
     - ``part_func``
   * - bench
     - pass
     - 14 of 14 runs, 350 s
     - ``part_func``
   * - coverage
     - pass
     - lines 100% (287 of 287), branches 99% (99 of 100)
     - ``part_func``
   * - mutants
     - pass
     - 30 of 30 and 20 of 20 caught
     - ``part_func``
   * - size
     - pass
     - 2 of 2 items
     - ``part_layout``
   * - structure
     - pass
     - 6 of 6 items
     - ``part_layout``
   * - equiv
     - pass
     - 6 of 6 items
     - ``part_layout``
   * - rtl
     - pass
     - 7 of 7 items
     - ``part_layout``
   * - crossings
     - pass
     - 4 of 4 items
     - ``part_layout``
   * - placement
     - pass
     - 4 of 4 items
     - ``part_layout``
   * - macros
     - pass
     - 7 of 7 items
     - ``part_layout``
   * - grid
     - pass
     - 7 of 7 items
     - ``part_layout``
   * - lvs
     - pass
     - 7 of 7 items; banks taken as their LEF pins
     - ``part_layout``
   * - parasitics
     - pass
     - 3 of 3 items
     - ``part_layout``
   * - corners
     - pass
     - 14 of 14 items
     - ``part_layout``
   * - antenna
     - N/A
     - the kit has no antenna rules
     - ``part_layout``
   * - frozen, rebuilt
     - N/A
     - nothing listed
     - ``part_layout``
   * - slack
     - fail
     - 39 of 54 items; setup func SS -125.3 ps (518 of 5,588 endpoints), output
       setup func SS -26.8 ps (``rec_key[50]``, 39 of 261), hold func FF -21.2
       ps (65), SS -22.3 ps (3), TT -20.1 ps (15), setup func TT -45.0 ps (3);
       shift and mbist alike
     - ``part_layout``
   * - electrical
     - fail
     - 16 of 19 items; slew at SS 327.1 ps on ``_17626_/A`` and ``_17289_/B``
       against 320 ps, in every mode
     - ``part_layout``
   * - sdc, constrained, exceptions
     - pass
     - 29, 26 and 3 items, on ``5_1_grt.odb``
     - ``part_early_grt``
   * - routing, drc, clocks, power, ir, gatesim, sdc, constrained, exceptions,
       levels, goals, faults, record
     - running
     - not ended when this record was written
     - ``part_layout``

``part_func`` is ``signoff run signoff/fct_subtable.toml --only
lock,design,bench,coverage,mutants -j 2 --out build/signoff/part_func``,
``part_early_grt`` is ``signoff run signoff/fct_subtable.toml --early
build/fct_subtable/results/5_1_grt.odb -j 2 --out build/signoff/part_early_grt``
(ideal clocks, no parasitics), and ``part_layout`` is the same configuration
with ``--only`` every other check, ``-j 4 --out build/signoff/part_layout``.
Sign-off's slack equals ``slack.tcl``'s at SS and FF to 0.1 ps. Its setup miss
is the ``cmd_valid`` gate enable and the bank reads, and its hold miss the
input registers, as in section 5. Paths through the banks are estimates,
since the bank has only a typical Liberty view.

3.1 Full run on record
----------------------

The whole configuration was then run on the same database, first as
``signoff run signoff/fct_subtable.toml -j 4 --out build/signoff/part_full``
(28 min) and again with ``--record`` after ``signoff/pending`` listed the
misses (``build/signoff/fct_subtable``, 39 min). The recorded run ends in
``SIGNOFF OPEN``: 25 checks pass, slack and electrical are open on their
pending rows, and the rest are not applicable. Its figures are in
``runs/signoff.csv`` and in the following table.

==========================  ==========================================
Check                       Recorded run
==========================  ==========================================
routing                     pass, 0 router violations, 346,325 um
drc                         pass, 0 violations
lvs                         pass
power (storm run)           13.18 mW, of which macros 7.39 mW
ir (storm run)              0.19% (1.33 mV), limit 0.8%
gatesim                     pass, 22 of 22 runs
coverage, mutants           pass, mutants 100% and 100%
clocks                      pass, mean arrival 384.1 ps SS, 220.8 ps FF
utilization                 52.1%
slack                       open, setup SS -125.3 ps, hold SS -22.3 ps
electrical                  open, slew 327.1 ps against 320 ps
==========================  ==========================================

The first of the two runs used the ``full`` bench run as its workload
(10.45 mW, drop not recorded). The power table now names the storm run,
in which ``u_sub0`` takes every eviction.

4 Commands
==========

The commands behind the figures are given in the following table. All ran
with ``NUM_CORES=4``, or 1 for the reports.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Command
   * - Clock tree and repair (``4_cts.odb``)
     - ``make part-cts``
   * - Global route (``5_1_grt.odb``)
     - ``make part-grt``
   * - Hold mending, detailed route, fill cells
     - ``make part-route``
   * - Final database and GDS
     - ORFS steps of ``make part-final``, by hand (section 5)
   * - WNS, TNS, ports, clock arrivals
     - ``make part-slack PART_STAGE=4_cts PART_CORNER=slow``, and ``fast``;
       likewise ``4_1_cts_tree``, ``5_1_grt`` and ``6_final``
   * - Cell counts, utilization, Vt
     - ``make part-report PART_STAGE=4_cts``, likewise ``5_1_grt`` and
       ``6_final``
   * - Before repair on the tree
     - ``results/4_1_cts_tree.odb``, written by ``clock.tcl``, timed with
       ``slack.tcl``
   * - Sign-off
     - see section 3
   * - Picture
     - ``make part-final-image PART_FINAL_STAGE=5_1_grt``

The reports are ``slack_STAGE_MODE_CORNER*.rpt`` and ``size_STAGE.rpt`` under
``build/fct_subtable/reports``. ``slack.tcl`` times the flow's database with
placement estimates after the tree, global-route estimates after global
routing, and OpenRCX parasitics after routing.

The picture ``fct_subtable_final.png`` shows the globally routed database
(``5_1_grt.odb``), made before detailed routing ended; the placement in it is
that of the routed database apart from the 346 hold buffers. The banks stand in the north row, and
the logic, with the clock and hold buffers, gathers in the south-east
quarter next to the pin window, while the west half of the logic band holds
little beyond the buffers at the bank pins.

5 Open items
============

The following items are open after this pass.

* Three inputs that enable clock gates directly miss setup at SS at five
  gates after the tree: ``cmd_valid`` at ``u_command_gate`` (-128.4 ps) and
  ``u_young_gate``, ``cfg_we`` at ``u_threshold_gate`` (-98.3 ps) and
  ``u_inject_gate``, and ``lk_valid`` at ``u_lookup_gate`` (-49.8 ps). The gates
  take the clock at 270 to 335 ps at SS, 115 to 180 ps ahead of the input
  launch at the reference register (449.6 ps with the late derate), and the
  ``ICGx1_ASAP7_75t_R`` asks for 61 to 69 ps of setup on ENA. LVT gates would
  not close them. The kit's SS Liberty gives ``ICGx1_ASAP7_75t_L`` about 16 ps
  less ENA setup than the RVT cell at the same slews (41 against 57 ps at
  the smallest), and the floorplan specification (section 5) gives an LVT
  ICGx2 31 ps less delay, which moves the registers behind the gate
  earlier. About 45 ps would be recovered, against misses of 50 to 128 ps.
  The enables must be registered inside the partition, or the budgets of
  these inputs changed.
* Insertion delay is over its share. The registers take the clock at 406 to
  433 ps at SS after the tree (mean 419 ps), against the 300 ps that the
  floorplan specification (section 5) keeps for the partition. The root gate
  is reached at 104 ps and the other 26 gates at 282 to 351 ps (``4_cts.odb``).
* Hold at the input registers is bound by the port budgets. After the tree
  286 endpoints missed hold at FF by up to 23.4 ps, with 20 to 30 ps of
  setup slack at SS on the same paths, and after routing 65 still miss by up
  to 21.2 ps (``inject_kind``, ``reset``, ``command_key``, ``wake``). With a
  minimum input delay of 0 ps the window between the two checks is too
  narrow, so the top must guarantee some hold time at these inputs.
* The bank reads into ``reccmp_key_data`` miss setup by 105.3 ps after
  routing, against 22.4 ps after the tree. No repair ran after the tree's,
  so the next pass needs the repair at global route back (with the cause of
  ``GRT-0116`` found) or a repair on the extracted database.
* Two pins (``_17626_/A``, ``_17289_/B``) reach a slew of 327.1 ps at SS
  against the 320 ps limit. Skipping the repair at global route also
  skipped its ``repair_design``, so nothing fixed slew on routed wires.
* Detailed routing took 1 h 44 min at 4 threads, most of it in the first
  three iterations, on M2 end-of-line keep-out and M3 spacing in the logic
  that gathers at the pin window.
* The flow's repair sees both corners in one session, while sign-off and
  ``slack.tcl`` time one corner a session. The figures above are the latter.
* The abstract of the routed partition was written later by ``make
  part-abstract`` (LEF and one view a corner, each in its own session, with
  extracted parasitics and the built tree) and is the one the top now reads.
* The final stage and the GDS were made by the ORFS steps of
  ``make part-final`` started by hand (``do-6_1_fill do-6_1_fill.sdc
  do-6_final.sdc do-6_report``, then ``do-gds``, with ``route.mk``), because a
  comment in ``hold.tcl`` was corrected during detailed routing and its stamp
  would have started detailed routing again.
