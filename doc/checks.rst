.. ============================================================================
.. checks.rst
.. The project's own checks and how they fail
.. ============================================================================

=================================
Ventotene-FCT project checks
=================================

1 Design
========

The design is signed off by the machine's ``signoff`` command alone. Beside
it the project keeps three checks of its own: the floorplan check, the unit
tests of the reference model and the Murphi models. ``make ci`` runs the
first two together with the sign-off runs that a change can be judged by
before routing. The floorplan check and the model tests exit non-zero on a
miss, and an input that they cannot read (a missing file, a missing section,
a crash) counts as a miss.

2 Floorplan check
=================

2.1 Items
---------

``tools/check_floorplan.py`` reads a placed database through
``openroad -python``, the level's ``config.mk`` and its sign-off limits, and
holds them to the floorplan documents. Its targets stand in one table at the
top of the script, each group with the document section it comes from. The
items are given in the following table.

============  ======  ==================================================================
Item          Level   Held to
============  ======  ==================================================================
settings      both    outline, synthesis fill stop (50.3%), halo, strip, channel and
                      spine widths in ``config.mk`` as planned
routing       both    ``MIN/MAX_ROUTING_LAYER`` M2 to M6 (partition), M2 to M7 (top),
                      and the limits' ``[routing] top_layer`` equal to the maximum
outline       both    die and core boxes as planned
utilization   part    cells, taps and banks at most 54% of the core
bank_row      part    nine banks at their planned x (within 0.01 um), orientation and
                      north edge, placement FIRM
halo          both    no row within 1 um of a macro
channels      part    pair channels at least 11.5 um, fingerprint channel at least
                      6.7 um, each pin side under a soft blockage
pins          both    every port on its planned edge, layer and window
partitions    top     ``u_sub0`` to ``u_sub3`` in R0, MX, MY and R180 at their corners
fifo          top     the four FIFO macros in MY, R0, MY and R0 at their corners
scan          both    chain count (8 and 40), at most 600 flops and one clock domain a
                      chain, every flop of the core and management clocks in a chain
============  ======  ==================================================================

A chain is traced from each ``scan_in`` port through SI pins, buffers and
inverters to a ``scan_out`` port, and a hardened block is passed from its
``scan_in[k]`` to its ``scan_out[k]``. At the top, the partitions' own flops
are therefore not counted against the 600. A flop's clock domain is the port
reached by walking back from its clock pin through buffers, inverters and
clock gates. Unstitched chains fail the scan item.

2.2 Use
-------

The check is run on one level at a time.

::

    python3 tools/check_floorplan.py fct_subtable --settings flow/fct_subtable/config.mk \
        --limits signoff/fct_subtable.limits.toml --odb build/fct_subtable/results/3_3_place_gp.odb

With ``--settings-only`` the settings and routing items are checked and the
database items are printed as NOT CHECKED. CI uses this form for the top,
whose floorplan is not built in CI. ``make ci-floorplan_top_placed`` runs the
whole check on a placed top (``CI_TOP_ODB``, by default the top's
``3_3_place_gp.odb``).

2.3 Failures on bad inputs
--------------------------

``tests/test_check_floorplan.py`` feeds the check inputs that meet the plan,
which pass, and the wrong inputs in the following table, each of which fails
with the named item.

===============================================  ===========  ======================================
Input                                            Item         Message
===============================================  ===========  ======================================
settings copy with ``MAX_ROUTING_LAYER`` M7      routing      ``MAX_ROUTING_LAYER = M7, planned M6``
limits with ``top_layer`` M7 (tests/cases)       routing      ``top_layer = M7, planned M6``
count bank of slot 1 in R180                     bank_row     ``in R180, planned MX``
``u_sub2`` in MX                                 partitions   ``u_sub2 in MX, planned MY``
no chain stitched                                scan         ``0 chains stitched, planned 8``
chains of 601 flops                              scan         ``holds 601 flops, at most 600``
one flop on another clock                        scan         ``mixes 2 clock domains``
cells over 54% of the core                       utilization  percentage and bound
a row under a bank's halo                        halo         rows within 1 um of the bank
``clk`` outside its window                       pins         ``clk at 100.010``
database file missing                            database     ``cannot read``
facts without the chains section                 database     ``facts lack 'chains'``
settings without ``CORE_AREA``                   settings     ``CORE_AREA is not set``
database built by openroad, fingerprint bank MX  bank_row     ``in MX, planned R180``
===============================================  ===========  ======================================

The last case also traces a chain of three flops behind a port buffer and
finds its clock through a clock gate.

3 Reference model tests
=======================

``model/test_model.py`` holds the reference model to the SEC-DED code and
word layouts of the implementation specification (section 3), to the d-left
choice, slot, victim, threshold and error rules of the table, and replays the
generated cases in ``tests/cases``. It was seen to fail on a copy of the model whose decoder
reports a data-bit error as corrected but leaves the bit inverted: 4 of the
25 tests failed. A copy whose single-error injection flips code-word bit 5 in
place of bit 3 passed all 25 tests, so the injected bit position is not held
by these tests.

4 Murphi models
===============

``make model`` runs the Murphi models of the messages and the partition
pipeline (``model/murphi``) with ``rumur``. CI does not run it, and this page
records no failing run of it.

5 CI
====

``.ci/run`` installs pytest and runs ``make ci``, which runs the steps in the
following table, up to four at a time and on at most 15 cores. Each step
writes its log to ``build/ci/logs``, and the summary at the end lists every
step and closes with ``ci: N passed, N failed``.

=============  =============================================================  =====
Step           Command                                                        Cores
=============  =============================================================  =====
pytest         pytest of ``model/test_model.py`` and ``tests``                    1
bench_fct      ``signoff run signoff/fct.toml --only lock,design,bench``          4
bench_sub      the same for ``signoff/fct_subtable.toml``                         4
part_gp        ``make part-gp``, the partition to global placement                6
floorplan_sub  the floorplan check on the partition's ``3_3_place_gp.odb``        1
early_sub      ``signoff run signoff/fct_subtable.toml --early`` on that odb      4
top_synth      partition placement and abstract, top synthesis                    6
early_top      ``signoff run signoff/fct.toml --early`` on the top's netlist      4
floorplan_top  the floorplan check on the top's settings alone                    1
=============  =============================================================  =====

A sign-off step passes when its last line is ``SIGNOFF PASS``, or
``SIGNOFF PARTIAL`` with every check and item in ``report.json`` passed or
N/A. This reading was seen to fail on an early run whose sdc check failed
and on a selection that names a check the run left out (mutants).
``CI_BENCH_GROUPS`` gives the groups of the bench steps. A step that needs
another's product fails at once when that step failed.
