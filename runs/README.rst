.. ============================================================================
.. README.rst
.. Table of runs and their records
.. ============================================================================

====
Runs
====

Every run that decided something is listed in the following table, failed
ones too. Build results live under ``build/`` and are not kept in the
repository. Each record holds the command, lines from the reports and what
was left unchecked.

.. list-table::
   :header-rows: 1
   :widths: 24 32 32 11

   * - Run
     - Command
     - Result
     - Record
   * - Partition placement, run 1
     - ``make part-place NUM_CORES=6``
     - WNS -192.4 ps before repair, -1.4 ps after, 19,457 instances
     - fct_subtable_place.rst
   * - Partition placement, run 2
     - ``make part-place NUM_CORES=6``
     - one-hot slot select; WNS -150.5 ps before repair, -3.3 ps after (TNS
       -7.8 ps), 18,148 instances, 51.2%
     - fct_subtable_place.rst
   * - Partition early sign-off
     - ``signoff run signoff/fct_subtable.toml --early
       build/fct_subtable/results/3_place.odb``
     - SIGNOFF PARTIAL, every early check passed after the port budgets were
       added
     - fct_subtable_place.rst
   * - Top placement, run 1
     - ``make top-place TOP_CORES=6``
     - WNS -68.4 ps on four scan inputs; choice cycle read +1,441 ps from a bad
       view
     - fct_place.rst
   * - Top placement, run 2
     - same
     - stopped in detailed placement
     - fct_place.rst
   * - Top placement, runs 3 to 6
     - same
     - functional WNS +22.3 ps, TNS 0, choice cycle +162.9 ps, 19,016 instances
     - fct_place.rst
   * - Top placement with the south ports moved
     - ``make top-grt TOP_CORES=4`` (routing record, run 7), then ``make
       top-report``
     - functional WNS +19.1 ps, TNS 0, hold at FF +10.0 ps, choice cycle +163.2
       ps, 19,029 instances
     - fct_route.rst
   * - Top clock tree and global route, first pass
     - ``make top-cts top-grt TOP_CORES=4``
     - 40 chains stitched; after the tree setup at SS -1.2 ps, hold at FF +7.9
       ps; global route stops with 52 overflow
     - fct_route.rst
   * - Top early sign-off
     - ``signoff run signoff/fct.toml --early build/fct/results/3_place.odb``
     - SIGNOFF PARTIAL, every early check passed after port entries were added
     - fct_place.rst
   * - Partition clock tree and routing, first pass
     - ``make part-cts part-grt part-route NUM_CORES=4``
     - routed with no DRC violation, 52.1%; extracted setup at SS -125.3 ps
       (518 endpoints), hold at FF -21.2 ps (65 endpoints)
     - fct_subtable_route.rst
   * - Partition sign-off, function checks
     - ``signoff run signoff/fct_subtable.toml --only
       lock,design,bench,coverage,mutants -j 2``
     - every check passed, coverage 100% of lines and 99% of branches
     - fct_subtable_route.rst
   * - Partition sign-off, layout checks
     - ``signoff run signoff/fct_subtable.toml --only ... -j 4``
     - slack (39 of 54 items) and slew (327.1 ps against 320 ps) fail; routing,
       drc, clocks, power and ir had not finished when the record was written
     - fct_subtable_route.rst
   * - Partition sign-off, full run
     - ``signoff run signoff/fct_subtable.toml -j 4 --out build/signoff/part_full``
     - SIGNOFF FAIL: 25 checks pass (routing, drc, lvs, power, ir, gatesim
       among them); slack, electrical and record fail
     - fct_subtable_route.rst
   * - Partition sign-off, recorded
     - ``signoff run signoff/fct_subtable.toml -j 4 --record``
     - SIGNOFF OPEN: slack and electrical on their pending rows; storm power
       13.18 mW, drop 0.19%
     - fct_subtable_route.rst
   * - Partition on the frozen RTL, to global route
     - ``make part-grt PART_BUILD=build/fct_subtable_p2 NUM_CORES=3``
     - first try stopped in the tree hook (shared delay buffer); second: setup
       at SS -70.9 ps, gate enables no longer lead, overflow 0
     - fct_subtable_grt2.rst
   * - Top on the routed partition's views, run 8
     - ``make top-final TOP_CORES=6``
     - global route with 47 overflow (M6 jogs over ``u_sub1``); setup at SS
       -101.6 ps on scan inputs; detailed route stopped by hand at 87
       violations (west M6 ports on straps, M6 jogs over ``u_sub1``)
     - fct_route.rst
   * - Top on the routed partition's views, run 9
     - ``make top-final TOP_CORES=8``, then ``do-6_report do-gds`` by hand
     - global-route overflow 0; detailed route 0 violations after 3
       iterations (40 min); setup at SS -89.6 ps at global route
     - fct_route.rst
   * - Top sign-off, full run
     - ``signoff run signoff/fct.toml -j 12 --record``
     - SIGNOFF FAIL, 20 checks pass; pending rows written during the run were
       not read; setup at SS -75.6 ps, hold at FF -18.9 ps, slew 493.4 ps,
       grid, lvs, drc, ir, structure and crossings fail
     - fct_route.rst
   * - Top sign-off, recorded
     - same, with every miss on ``signoff/pending``
     - SIGNOFF OPEN: the same 20 checks pass; slack, electrical, grid, lvs, drc,
       ir, structure, crossings and levels open on their rows
     - fct_route.rst
   * - Own checks on both recorded runs
     - ``make signoff-own``
     - scan shift 40 of 40 chains and MBIST through the TAP pass on the final
       netlists; insertion 686.9 ps at SS (595); flat setup -105.3 ps; SLVT
       16.9%; partition utilization 52.1%, power ratios 0.033 and 0.379
     - fct_route.rst
   * - Bench, first run
     - ``signoff run signoff/fct.toml --only lock,design,bench``
     - 12 of 16 items passed; hazard spacing 3, fifo, reset and ecc failed
     - this page
   * - Bench, both levels
     - ``signoff run signoff/NAME.toml --only lock,design,bench -j 4``
     - every item passed, 16 at the top and 14 at the partition;
       ``descriptors_per_kcycle`` 500
     - this page
   * - Mutants, top, before new tests
     - ``signoff run signoff/fct.toml --only mutants -j 4``
     - 22 of 30 (73.3%), below the bar of 85%
     - this page
   * - Mutants, top
     - same
     - 27 of 30 (90%), control 17 of 20 (85%), 438 to 447 s
     - this page
   * - Mutants, partition
     - ``signoff run signoff/fct_subtable.toml --only mutants -j 4``
     - 30 of 30, control 20 of 20, 167 to 182 s
     - this page
   * - Clocked-register share
     - ``make share``
     - full 0.2007, quarter 0.1015, idle 0.0617
     - r6_share.rst
   * - Clocked-register share, frozen RTL
     - ``make share``
     - full 0.1837, quarter 0.0541, idle 0.0029 (33 ungated bits)
     - r6_share.rst
   * - Murphi models
     - ``make model``
     - see doc/models.rst
     - doc/models.rst

Bench and mutants
=================

The first bench run failed four runs. The hazard run at spacing 3 expected a
crossing record that has no record ahead of it one cycle early, and the
interface specification was corrected to say that a crossing always takes the
second record's cycle. The reset run expected the TAP to leave
Test-Logic-Reset one edge after ``trst_n`` rose, ahead of the test reset's
synchronizer, and the specification now gives the edge. The fifo and ecc runs
passed once the bench's own bookkeeping and the preload format were mended.
Signoff's split build did not compile ``fork ... join`` blocks, which now end
with ``join_none``.

Of the first mutant run's survivors, most were killed by new tests (error
injection on every subtable, bank and kind, a March sequence check at every
macro, stuck read bits in MBIST, single-bit syndromes and collisions near the
thresholds, and aborts during the MBIST drain). The partition's two
survivors were killed by a triple-bit key error and a corrected bit in a
victim. The top's survivors of the last run are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 5 6 38 51

   * - Mutant
     - Draw
     - Change
     - Why it survives
   * - 10
     - all
     - ``hold_next`` of the ingress inverted
     - the two hold entries swap roles, equivalent by symmetry
   * - 16
     - all
     - test enable of a root clock gate inverted
     - the gate stays open, which changes power only
   * - 24
     - all
     - reset of ``update_valid`` lost in ``u_sub3``
     - the stale write falls inside a reset of four or more cycles, into a
       bucket that the bitmap has cleared
   * - 91
     - control
     - ``busy`` of a fingerprint stage stuck at 1
     - the root gate stays open, which changes power only
   * - 99
     - control
     - FIFO March engine's done stuck at 1
     - the partitions' engines always finish later
   * - 106
     - control
     - bit 27 of ``CROSSINGS`` stuck at 0
     - a real survivor: the counter cannot reach 2^27 in a bench run

Mutants 16 and 91 are unobservable at the ports, and 10, 24 and 99 are
reasoned to be equivalent. None of these was proved, and 106 stays open.

Pictures
========

``fct_subtable_place.png`` and ``fct_place.png`` are written by ``make
part-image`` and ``make top-image`` from the placed databases.
``fct_place_small.png``, shown in the README, is ``fct_place.png`` scaled by
``convert runs/fct_place.png -resize 800x runs/fct_place_small.png``.
