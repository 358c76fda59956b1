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
it the project keeps checks of its own, in two groups. The first is run
while the design is built: the floorplan check, the unit tests of the
reference model, the Murphi models, the four-state reset check, the scan
shift simulation of the placed partition and the clocked-register share
(``make share``). The second covers what the command does not measure on the
final views: flat timing across the hierarchy, core clock insertion delay and
skew, utilization, the Vt mix, scan shift through every chain of both levels,
MBIST through the test access port with and without a memory fault, the
four-state reset check on the RTL and on the final netlists, standard-cell
power at three loads, static IR drop and macro power.
``make signoff`` runs both sign-off runs, then the second group, and sums up
every result.

``make ci`` runs the floorplan check, the model tests and the tests in
``tests``, which feed the own checks their bad inputs, together with the sign-
off runs that a change can be judged by before routing. The floorplan check
and the model tests exit non-zero on a miss, and a check of the second group
writes a ``FAIL`` line for it and exits non-zero. In both groups an input that
a check cannot read (a missing file, a missing section, a crash, a timeout)
counts as a miss.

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
pipeline (``model/murphi``) with ``rumur``. CI does not run it. It fails when
a property fails, the state search does not finish or the verifier exits
non-zero. It was seen to fail on a copy of the message model without the
status hold (``make model-messages MODEL_MESSAGES_SRC=...``, "update lost or
applied twice") and on a time-out (``MODEL_TIMEOUT=5``, exit 124). Its
results are given in the models document.

5 CI
====

``.ci/run`` installs pytest and runs ``make ci``, which runs the steps in the
following table, up to four at a time and on at most 15 cores. Each step
writes its log to ``build/ci/logs``, and the summary at the end lists every
step and closes with ``ci: N passed, N failed``.

=============  =================================================================  =====
Step           Command                                                            Cores
=============  =================================================================  =====
pytest         pytest of ``model/test_model.py`` and ``tests``                        1
bench_fct      ``signoff run signoff/fct.toml --only lock,design,bench,mutants``      4
bench_sub      the same for ``signoff/fct_subtable.toml``                             4
bench_eco1     ``make eco1-src``, then ``signoff run signoff/fct_eco1.toml            4
               --only lock,design,bench`` on the ECO's patched copy
part_gp        ``make part-gp``, the partition to global placement                    6
floorplan_sub  the floorplan check on the partition's ``3_3_place_gp.odb``            1
early_sub      ``signoff run signoff/fct_subtable.toml --early`` on that odb          4
top_synth      partition placement and abstract, top synthesis                        6
early_top      ``signoff run signoff/fct.toml --early`` on the top's netlist          4
floorplan_top  the floorplan check on the top's settings alone                        1
=============  =================================================================  =====

A sign-off step passes when its last line is ``SIGNOFF PASS``, or
``SIGNOFF PARTIAL`` with every check and item in ``report.json`` passed or
N/A. This reading was seen to fail on an early run whose sdc check failed
and on a selection that names a check the run left out (mutants).
``CI_BENCH_GROUPS`` gives the groups of the bench steps. The scan shift
tests that need the placed partition's netlist are skipped, with that reason,
in a CI run, which builds the partition only to global placement. A step that needs
another's product fails at once when that step failed.

6 Sign-off runs and own checks
==============================

6.1 Runs
--------

``make signoff`` builds both levels of release 1.2 and ECO 1 on the routed
top, writes the checksums of the three final databases and GDS files
(``build/signoff/checksums.txt``), runs the sign-off of the partition on
eight cores (``SIGNOFF_CORES``) and then those of release 1.2's top and of
the top after ECO 1 side by side on six each (``SIGNOFF_TOP_CORES``), then
every own check named in ``SIGNOFF_OWN`` on the hierarchy after the ECO
(section 6.3), and closes with a summary of the three runs and those
checks. Each step is started whatever the step before gave, and the
summary alone gives the result.
``make signoff-own`` runs the own checks and the summary on the views that
are already there. The runs are given in the following table.

=========  ==========================================  ==================================
Run        Command                                     Output folder and log
=========  ==========================================  ==================================
partition  ``signoff run signoff/fct_subtable.toml``   ``build/signoff/fct_subtable``,
                                                       ``build/signoff/fct_subtable.log``
top        ``signoff run signoff/fct.toml``            ``build/signoff/fct``,
                                                       ``build/signoff/fct.log``
ECO 1      ``signoff run signoff/fct_eco1.toml``       ``build/signoff/fct_eco1``,
                                                       ``build/signoff/fct_eco1.log``
=========  ==========================================  ==================================

The own checks read the final views that the runs leave in their output
folders: ``layout/final.v``, ``layout/final.odb``, ``parasitics/CORNER.spef``
and the timing scripts ``timing/MODE/CORNER/sta.tcl``, from which the
Liberty lists are taken. ``OWN_PART_OUT`` and ``OWN_TOP_OUT`` point the
checks at other runs, and ``OWN_DIR`` (by default ``build/own``) receives
their reports.

6.2 Own checks
--------------

The checks in ``SIGNOFF_OWN`` are given in the following table. Each target
writes its result lines to ``OWN_DIR/TARGET.txt``.

======================  =========================================================  =======
Target                  Check                                                      Section
======================  =========================================================  =======
``own-flat-timing``     setup and hold of the top with four partition copies       7.1
``own-clock-tree``      core clock insertion delay and skew                        7.2
``own-utilization``     utilization of the partition's core                        7.3
``own-vt-mix``          SLVT share of each level and of the hierarchy              7.4
``own-scan-shift``      scan shift through both levels' final netlists             10.1
``own-xcheck``          four-state reset check of the top RTL                      10.3
``own-xcheck-netlist``  four-state reset check of the final netlists               10.3
``own-mbist-tap``       MBIST through the TAP on the top's final netlist           10.2
``mbist-tap-fault``     the same run with a stuck bit, which must name its memory  10.2
``own-power``           standard-cell power ratios at idle and quarter load        11.2
``own-ir``              static IR drop at 1.25 times the storm load                11.3
``own-macro-power``     sign-off macro power against the charge, as a note         11.4
======================  =========================================================  =======

The settings that several checks share are given in the following table.

===============  ====================  =====================================================
Setting          Default               Use
===============  ====================  =====================================================
``OWN_THREADS``  2                     OpenSTA sessions, power runs or bench jobs at a time
``OWN_TIMEOUT``  1800 s                each OpenSTA session, bench build or run, power run
``GLS_TIMEOUT``  3600 s                each gate-level build and simulation
``OWN_MODES``    ``func shift mbist``  modes of the flat timing
``OWN_CORNERS``  ``SS FF``             corners of the flat timing and the clock tree
===============  ====================  =====================================================

6.3 Hierarchy after ECO 1
-------------------------

ECO 1 changes the top alone, so its hierarchy is release 1.2's partition
under the ECO's top. ``make signoff-own-eco1`` runs every check of
``SIGNOFF_OWN`` on the partition's views in ``build/signoff/fct_subtable``
and the top's views in ``build/signoff/fct_eco1``, which
``signoff run signoff/fct_eco1.toml --out build/signoff/fct_eco1`` writes,
and closes with the summary of section 6.5 over its own reports. The top's
keys are ``fct_eco1:CHECK:ITEM``. The partition's keys stay
``fct_subtable:CHECK:ITEM``, because they measure the same partition, so a
row of ``signoff/own_pending`` for the partition opens its lines in both
runs. The entry calls ``make signoff-own`` with the settings in the
following table, and each of them can also be given to a single target.

======================  ==============================  ==========================  ========================================
Setting                 Default                         ECO 1                       Use
======================  ==============================  ==========================  ========================================
``OWN_TOP_NAME``        ``fct``                         ``fct_eco1``                level name of the top's keys
``OWN_DESIGN``          ``designs/fct.json``            ``designs/fct_eco1.json``   RTL of the four-state check, RTL
                                                                                    packages and bench of the gate-level
                                                                                    power runs
``OWN_TOP_CONFIG``      ``signoff/fct.toml``            ``signoff/fct_eco1.toml``   the top's ``[power]`` table and design,
                                                                                    read by the macro power check
``OWN_TOP_OUT``         ``build/signoff/fct``           ``OWN_ECO1_OUT``,           the top's final views
                                                        ``build/signoff/fct_eco1``
``OWN_DIR``             ``build/own``                   ``OWN_ECO1_DIR``,           reports and maps, and the work of the
                                                        ``build/own_eco1``          flat timing, utilization, power and
                                                                                    drop
``GLS_DIR``             ``build/gls``                   ``GLS_ECO1_DIR``,           scan shift, MBIST and four-state runs
                                                        ``build/gls_eco1``
``OWN_POWER_LEVELS``    ``fct_subtable OWN_TOP_NAME``   the same                    levels of the power, drop and macro
                                                                                    checks
======================  ==============================  ==========================  ========================================

The ECO's design reads its RTL and bench from the patched copy in
``build/fct_eco1/src`` (``make eco1-src``). The entry does not make the
copy, so a missing one fails the four-state check and the power checks
with ``cannot run``. The gate-level runs take the macro models from
``tb/models``, as both sign-off configurations do, and the monitor package
from the design's bench list, which the ECO's sign-off run hashes from the
copy. The drop check adds the partition's drop to the top's within one run,
so the power checks judge the partition again under the ECO's bench. The
feed points stay ``build/fct/reports/bumps.txt``, because the ECO keeps the
top's outline and grid.

6.4 Result lines
----------------

Every line of a report is one result, written as the verdict, the key and the
figure. The following line is one of the summary test's inputs.

::

    FAIL fct:own_demo:second 3.0 ps (at most 2 ps)

The verdict is ``PASS``, ``FAIL`` or ``INFO``. The key is
``LEVEL:CHECK:ITEM``, with the level ``fct_subtable``, ``fct`` or
``fct_eco1``, a check name that begins with ``own_``, and an item that may
carry the mode and the corner (``fct:own_clock_tree:skew/SS``). The figure gives the measured value,
the bar in parentheses and what the value rests on, and it is marked as an
estimate where it rests on a typical-only macro view. An ``INFO`` line gives
a figure for information and is never judged. A check that cannot run
writes ``FAIL`` lines for the items that it would have judged, with
``cannot run:`` or ``not run:`` and the cause, so a missing view or a crash
shows as a failure, never as a pass or a gap.

Every own check exits non-zero when any of its lines is ``FAIL``, whether a
figure missed its bar or the check could not run, so a target can be
judged alone as well as through the summary. The scripts write their lines,
run their tools and set their exit status through ``tools/own_check.py``.
A check of several runs (``own-scan-shift``) appends one line a run.

6.5 Summary
-----------

The summary prints the verdict of each sign-off run and every line of every
own report, and closes with one line.

::

    signoff: RESULT, N own figures passed, N open, N failed: KEY, ...

Each run and each line counts as given in the following table.

=================================================  ======================
Case                                               Counts as
=================================================  ======================
run log whose last line begins ``SIGNOFF PASS``    passed, not counted
run log whose last line begins ``SIGNOFF OPEN``    open
any other run log, an empty or a missing one       failed
``PASS`` line                                      passed
``INFO`` line                                      printed only
``FAIL`` line whose key matches a pending row      open, printed as ``OPEN``
any other ``FAIL`` line                            failed
missing report                                     failed
line without a verdict, or of one word             failed
=================================================  ======================

The result is ``FAIL`` when anything failed, else ``OPEN`` when anything is
open, else ``PASS``, and the first eight failed keys are named. Only
``FAIL`` exits non-zero. The pending rows are those of
``signoff/own_pending``. They stand apart from ``signoff/pending``, whose
rows the command holds to its own checks and refuses for any other key.
A check that could not run stays failed whatever the rows say. The first
column of each row
is matched against the whole key as a shell pattern, in which ``*`` also
spans colons, and comment lines are skipped. A known shortfall is thus
listed as open while it is still run and printed. The reports of
``SIGNOFF_OWN`` are removed before the checks start, so that a check which
stops before writing shows as a missing report.

6.6 Failures on bad inputs
--------------------------

``tests/test_signoff_summary.py`` runs ``make signoff-own`` with a stand-in
check ``own-demo``, which copies a report from ``tests/cases`` or writes
none, and with a pending file of its own. The inputs and results are given
in the following table.

=============================================  ===========================================================
Input                                          Result
=============================================  ===========================================================
a ``PASS`` and an ``INFO`` line                ``signoff: PASS, 1 own figures passed, 0 open, 0 failed``
a ``PASS`` and a ``FAIL`` line                 ``signoff: FAIL, 1 own figures passed, 0 open, 1 failed:
                                               fct:own_demo:second``, exit non-zero
the same with the row ``fct:own_demo:sec*``    ``OPEN fct:own_demo:second`` and ``signoff: OPEN``, exit 0
no report                                      ``FAIL own-demo: no report``, exit non-zero
a line without a verdict                       ``unparsed line: second line without a verdict``, exit
                                               non-zero
=============================================  ===========================================================

6.7 Not checked
---------------

The reading of the run logs has no test, because ``make signoff-own`` passes
none. A pending row opens every ``FAIL`` line of a matching key, including a
``cannot run`` line, so a row written for a shortfall also hides a check that
could not run under that key.

7 Flat timing, clock tree, utilization and Vt mix
=================================================

7.1 Flat timing
---------------

``tools/flat_timing/flat_timing.py`` times the top with the four copies of
the partition's final netlist in one OpenSTA session for each mode and
corner (func, shift and mbist at SS and FF), ``OWN_THREADS`` sessions at a
time. What a session reads is given in the following table.

===========  ================================================================
Input        Source
===========  ================================================================
Liberty      the lists in both runs' timing scripts for the mode and corner,
             each file name once, without the partition's abstract
netlists     the partition's and the top's ``final.v``
parasitics   the top's SPEF, and the partition's SPEF on each of ``u_sub0``
             to ``u_sub3``
constraints  ``constraints/fct_MODE.sdc``, the top's own
===========  ================================================================

Clocks are propagated, the analysis is on-chip variation, and recovery,
removal and clock-gating checks are on. The banks (``fakeram_256x128``) are
given the 10% early and late cell derate of the partition's constraints here,
because those constraints are not read. The FIFO macros take theirs from the
top's constraints. The parasitics are read again after the constraints, every
file and the top's first, so that the port loads reach the nets and a net
that crosses into a copy keeps its partition part. The items of each session
are given in the following table.

==========================  ==================================================  ==============
Item                        Measured                                            Bar
==========================  ==================================================  ==============
``parasitics/MODE/CORNER``  nets without parasitics, not counting drivers       none
                            without a load
``setup/MODE/CORNER``       worst and total negative slack, failing endpoints,  WNS at least 0
                            start and end of the worst path
``hold/MODE/CORNER``        the same for hold                                   WNS at least 0
==========================  ==================================================  ==============

A failing endpoint whose pin or startpoint belongs to a typical-only macro
(``fakeram_256x128``, ``fakeregfile_128x64``) is counted as an estimate, and
when the worst path is one of these the figure also gives the worst slack of
the other paths. The verdict still rests on the worst slack of all paths.
A session fails setup and hold with ``cannot run`` when a file is missing, a
timing script holds no Liberty list, the top does not hold exactly four
copies, or OpenSTA reports an error, warns on a line of a constraint file (an
object that matches nothing), exits non-zero, times out or leaves an
incomplete table. A session is reused when the size and date of every input,
the session's settings and the script are those of its last complete run.

7.2 Clock insertion and skew
----------------------------

``tools/clock_tree/clock_tree.py`` reads the clock-pin table of the flat
functional sessions. ``own-clock-tree`` runs these sessions first, reusing
those of ``own-flat-timing`` on the same views, and also times the partition
alone on its own constraints. For every register clock pin and every clock
pin of a typical-only macro, a session writes the late and the early arrival
of the active edge of ``clk`` less the time of the clock edge that launched
it. The arrival is measured from the top's ``clk`` port under the
constraints' derates. The items of each corner (SS and FF) are given in the
following table.

========================  ===================================================  ======
Item                      Measured                                             Bar
========================  ===================================================  ======
``insertion/CORNER``      latest late arrival at any register or macro clock   595 ps
                          pin that ``clk`` reaches
``skew/CORNER``           latest less earliest late arrival over the register  100 ps
                          clock pins
``level/LEVEL/CORNER``    range and skew of the registers of each of           INFO
                          ``u_sub0`` to ``u_sub3`` and of the top
``macros/CORNER``         range of the macro clock pins                        INFO
``other/CORNER``          count of the clock pins that ``clk`` does not reach  INFO
``alone/CORNER``          the partition alone, from its own ``clk`` port       INFO
========================  ===================================================  ======

A table that is missing, incomplete or without a register that ``clk``
reaches fails both items with ``cannot run``. A partition-alone table that
cannot be read gives ``not measured``, for information only.

7.3 Utilization
---------------

``tools/utilization/utilization.py`` reads the partition's
``layout/final.odb`` through ``openroad`` and adds up the instance areas by
class, as given in the following table.

=====  ==============================================  =======
Class  Masters                                         Counted
=====  ==============================================  =======
macro  block masters (the banks)                       yes
tap    ``TAPCELL*``                                    yes
fill   filler masters, ``FILLER*`` and ``DECAP*``      no
std    every other master                              yes
=====  ==============================================  =======

The item ``fct_subtable:own_utilization:core`` is the counted area over the
core box and must be at most 54%. An ``INFO`` line gives the outline that the
bound would need: the smallest 1.5:1 die whose core, inset by 0.54 um on
every side and cut to whole rows (0.27 um) and sites (0.054 um), holds the
counted area at 54%. The top's ``final.odb`` is read for its areas alone
(``fct:own_utilization:areas``, for information), and a top database that
cannot be read fails that line.

7.4 Vt mix
----------

``tools/vt_mix/vt_mix.py`` counts the instances of each level's ``final.v``
by the flavour in the cell name (``_R``, ``_L``, ``_SL`` and ``_SRAM``).
Taps, fill and decap are not counted, and the macros (``fake*``) and the
partition copies are counted apart. A cell that is none of these, or a
netlist with other than one module, fails the check. The items are given in
the following table, each bounded at 28% SLVT of the instances counted.

=================================  ================================================
Item                               Instances
=================================  ================================================
``fct_subtable:own_vt_mix:level``  the partition's cells
``fct:own_vt_mix:level``           the top's own cells
``fct:own_vt_mix:hierarchy``       the top's cells and four times the partition's,
                                   with exactly four copies in the top
=================================  ================================================

LVT is not bounded.

7.5 Results
-----------

The reports in ``build/own`` were last written with the partition's views
taken from its full sign-off run, ``build/signoff/part_full``. Every top line
of these checks reads ``cannot run``, because ``build/signoff/fct`` held no
final views. The partition's figures are given in the following table.

==========================================  =========================================  ======
Key                                         Figure                                     Result
==========================================  =========================================  ======
``fct_subtable:own_utilization:core``       52.10% of the core of 29002.2 um2          PASS
``fct_subtable:own_vt_mix:level``           18.51% SLVT of 16183 instances             PASS
``fct_subtable:own_clock_tree:alone/SS``    2208 registers from 390.5 to 428.7 ps,     INFO
                                            skew 38.2 ps
``fct_subtable:own_clock_tree:alone/FF``    2208 registers from 218.5 to 248.7 ps,     INFO
                                            skew 30.2 ps
==========================================  =========================================  ======

The partition-alone arrivals are measured from the partition's own ``clk``
port, so they are not an insertion delay from the corner of the top.

7.6 Failures on bad inputs
--------------------------

``tests/test_flat_timing.py`` times a small top (``tests/cases/flat_top.v``)
with two copies of a block of two flops, on parasitics written by
``tests/cases/flat_spef.py``. The good case passes its three items, writes
the clock pins of the top and of both copies, and is reused on a second run.
The broken inputs in the following table each failed.

============================================  ====================================================
Input                                         Result
============================================  ====================================================
slow parasitics on the block's input net      setup FAIL with a negative WNS, parasitics PASS
top parasitics missing                        setup and hold ``cannot run: missing top
                                              parasitics``, no session folder left
one block net cut from the block's SPEF       ``2 unannotated`` nets, one in each copy
four copies expected                          ``2 instances of flat_block``
a constraint on a port that does not exist    FAIL naming the constraint file, no table kept
============================================  ====================================================

``tests/test_clock_tree.py`` judges session tables written by
``tests/cases/clock_tree_tables.py``, whose good table (latest register at
530.2 ps, skew 74.7 ps) passes. It also runs a flat session of the small top,
which passes the default bars and reports its two copies as levels. The
broken inputs in the following table each failed.

================================================  ==============================================
Input                                             Result
================================================  ==============================================
every arrival 80 ps later (610.2 ps)              insertion FAIL, skew PASS
one top register 60 ps earlier                    skew FAIL at 134.7 ps
no pin reached by ``clk``                         ``cannot run: no register clock pin reached``
no table                                          insertion and skew FAIL, ``cannot run``
table without its end line                        ``incomplete``
the small top against 60 ps and 20 ps             insertion and skew FAIL
================================================  ==============================================

A partition-alone table, or the lack of one, adds an ``INFO`` line and
changes no verdict.

``tests/test_utilization.py`` reads DEF layouts from ``tests/cases`` with
the kit's LEF files, read in place. The inputs and results are given in the
following table.

==========================================  ====================================================
Input                                       Result
==========================================  ====================================================
sparse layout                               ``PASS`` at 9.00% of a 14.6 um2 core, outline die
                                            3.645 x 2.430 um
dense layout                                ``FAIL`` at 57.00%
dense layout against a bound of 57.1%       ``PASS``, because its fill is not counted
database missing                            ``cannot run: database missing``
top database missing                        ``FAIL fct:own_utilization:areas cannot run``
==========================================  ====================================================

``tests/test_vt_mix.py`` counts small netlists from ``tests/cases``, a block
of 10 instances and a top of 10 with four copies. The inputs and results are
given in the following table.

==============================================  ================================================
Input                                           Result
==============================================  ================================================
block at 20%, top at 10% SLVT                   every item ``PASS``, hierarchy 18.00% of 50
block at 30% SLVT                               block level ``FAIL``, top and hierarchy ``PASS``
every top cell SLVT                             top level and hierarchy ``FAIL``, 36.00% of 50
a cell ``INVx1_OTHER`` in the block             ``cannot run: cell INVx1_OTHER``
three copies expected                           hierarchy ``cannot run: 4 instances``
top netlist missing                             block ``PASS``, top level and hierarchy ``FAIL``
==============================================  ================================================

7.7 Not checked
---------------

Flat timing reads the top's constraints alone, so the paths inside the copies
are timed against the top's clocks and exceptions, and the banks' and FIFO
macros' paths rest on typical-only views. Skew is taken over the late
arrivals of the ``clk`` registers, without the macros, and a register that
``clk`` does not reach is counted for information only. The management and
test clock trees have no bar here. Utilization is bounded for the partition
alone. The Vt mix counts instances, not area.

8 Four-state reset check
========================

8.1 Items
---------

``tools/xcheck`` simulates the top RTL in Icarus Verilog, in which every
flip-flop and memory word starts unknown. The macros take the testbench
models and the kit's clock gate takes ``tools/share/cells.sv``. The bench
drives every input to a known value, asserts ``rst_n``, ``mgmt_rst_n`` and
``trst_n`` together and releases each after its shortest length: four ``clk``
cycles, four ``mgmt_clk`` cycles and three rising ``tck`` edges. The
interface gives no length for the test reset, and three edges are enough to
clear the MBIST start level. From then on the outputs are sampled in the
middle of every ``clk`` cycle and held to the rules in the following table.

==============  =========================================================  =========
Output          Rule                                                       Interface
==============  =========================================================  =========
``exp_tvalid``  known after the core reset, low from the fourth ``clk``    2.3, 5.1
                edge of ``rst_n`` low
``exp_tlast``   known after the core reset                                 2.1, 2.3
``exp_tdata``   known while ``exp_tvalid`` is high                         2.3
``reg_ack``     known after the management reset, low from the third       2.4, 5.2
                ``mgmt_clk`` edge of ``mgmt_rst_n`` low
``reg_rdata``   known while ``reg_ack`` is high, zero for a write          2.1, 2.4
``tdo``         known after the test reset, as the port has no enable      2.5, 5.3
``scan_out``    known after the core reset, on the RTL                     2.1
==============  =========================================================  =========

After 400 idle cycles the bench writes ``PKT_THRESH`` to 1, sends nine
descriptors (eight new flows and one hit) with the export port stalled once,
reads ten registers and shifts IDCODE out of the test access port. It then
holds a beat on the port and asserts the core and management resets again
for eight cycles each, so that the low levels owed inside a reset are
sampled, and reads once more. The check also fails when no beat was taken,
when fewer than 12 accesses were acknowledged or when no sample fell inside a
reset, because the data rules would then pass unexercised. A build error, a
simulation that ends without its summary line, or a timeout is a failure.

Icarus refuses two constructs of the RTL, so ``xcheck.py`` compiles
run-time copies of the design files. The TAP controller's conditional
assignments of enum values get an explicit ``tap_state_t'()`` cast (16
lines). A part-select behind a variable index of a packed array, such as
``key_rdata[s][KEY_HALF-1:0]`` in the record stage's loop, is rewritten on
the right of an operator as the same bits shifted down and cast to their
width, ``((HI)-(LO)+1)'(key_rdata[s] >> (LO))`` (6 places). Every other
line is compiled as it stands.

With ``--netlist`` (and ``--block`` for the partition) the same bench runs on
netlists in place of the RTL. The netlists are built as for the scan shift
check (section 9.1), with the RTL packages for the bench's port widths, the
kit's clock gate model and flop outputs delayed by 1 ps. The delay is this
short because a ``clk`` sample can fall within a few picoseconds of a
``mgmt_clk`` edge, and a 0.1 ns delay made the management reset's low
``reg_ack`` arrive after such a sample. The bench is then run with
``+netlist``, which changes two things, for the reasons given with the
results in section 8.2.

* The core reset is held until the test reset has been released, so that
  the MBIST start level is cleared before the core leaves its reset.
* ``scan_out`` is not held known, because in a netlist it is driven by the
  last flop of each chain.

8.2 Use and result
------------------

``make xcheck`` runs the check in ``build/checks/xcheck`` on one core. Its
last run, on the RTL of commit 749f277, ended with the following lines.

::

    XCHECK END samples=1799 reset_samples=30 beats=8 acks=12 misses=0
    xcheck: PASS 0 misses, 16 enum casts, 6 part-select casts, 19 s

The eight beats are the crossing records of the eight new flows. ``ID`` read
``0x46435401``, ``DESCRIPTORS`` 9, ``HITS`` 1, ``INSERTS`` 8, ``CROSSINGS`` 8,
and IDCODE shifted out as ``0x1FC70001``. No RTL finding was made. The RTL
of commit 039e871, from which the recorded layouts were built, also passed.

The final netlists of the recorded sign-off runs (``build/signoff/fct`` with
``build/signoff/fct_subtable``, RTL of commit 039e871) were first run with
the resets released as on the RTL and without ``+netlist``. That run failed
with the following lines, in 143 s.

::

    XCHECK MISS 3.772 ns scan_out unknown (XXXxXxXxXx)
    XCHECK MISS 448.868 ns exp_tvalid unknown (x)
    XCHECK MISS 448.868 ns exp_tlast unknown (x)
    XCHECK MISS 691.219 ns reg_rdata unknown (00000Xxx)
    XCHECK MISS 1699.758 ns exp_tdata no beat taken, so exp_tdata was never checked
    XCHECK END samples=1799 reset_samples=30 beats=0 acks=12 misses=3973

A dump of the first 60 ns showed the cause. The core reset ends at 3.4 ns,
while ``trst_n`` is low but before the first rising edge of ``tck`` (6.1 ns)
has cleared the MBIST start level, which powers up unknown. The partition's
``lk_wake`` turns unknown at 8.0 ns and its ``bist_run`` at 11.8 ns, and
with them the enable of its root clock gate, so the gated clocks carry
unknown edges from then on. The MBIST controller loads the synchronized level into its own
reset, so that a level already high when the core reset ends starts no run
(interface, section 6.2), and a level of either value is safe. The netlist
cannot see that the unknown level equals its registered copy, where the RTL
reads an unknown condition as false. With the core reset held until the
test reset is released, ``scan_out`` alone stayed unknown, at all 1,774
samples, because the last flops of some chains are not loaded by this
sequence and no reset clears them.

``make own-xcheck-netlist``, with ``+netlist``, then passed on the same
netlists in 56 s with the following lines. The registers read as on the RTL
and the eight crossing records left the export port.

::

    XCHECK core reset released at 26.976 ns
    XCHECK END samples=1774 reset_samples=55 beats=8 acks=12 misses=0
    xcheck: PASS 0 misses, netlist final.v with 1 block netlists, 56 s

8.3 Failures on bad inputs
--------------------------

``tests/test_xcheck.py`` runs the check on the broken inputs in the following
table, each of which failed.

===================================================  ==================================================
Input                                                Result
===================================================  ==================================================
``fct_reg_bridge.sv`` without the reset of           ``reg_ack x in management reset`` at 10.373 ns,
``reg_ack``                                          and every read unknown
wrapper of ``fct`` that leaves ``tdo`` undriven      ``tdo unknown (z)`` at 26.404 ns, 0.2 ns after
                                                     the test reset's release
``fct_reg_bridge.sv`` without ``endmodule``          ``xcheck: FAIL iverilog``
a design file that does not exist                    ``cannot read``
a netlist file that does not exist                   ``FAIL fct:own_xcheck:netlist not run: netlist:
                                                     cannot read``
a netlist of another module                          ``top module two_chains, expected fct``
a block netlist that the top does not instantiate    ``has no instance of the block two_chains``
===================================================  ==================================================

8.4 Not checked
---------------

Icarus takes an unknown ``if`` condition as false and sends an unknown case
selector to the default branch, so an unknown value that reaches only a
branch condition can stay hidden. Internal registers are not checked, only
the ports. The resets are released once together and once as a pair of core
and management pulses. A test reset alone, MBIST and ``scan_en`` high are not
run. On a netlist the core reset is not released ahead of the test reset and
``scan_out`` is not checked, for the reasons of section 8.2. The netlist
mode has no test of its own on a full netlist, because a run takes about a
minute on routed views that CI does not build. Its judgement is that of the
RTL mode, and its build is that of the scan shift check. The part-select
rewrite is held only by the RTL run passing, with no test of its own.

9 Scan shift simulation
=======================

9.1 Items
---------

``tools/scan_shift/scan_shift.py`` shifts patterns through every scan chain of
the partition's placed netlist. The netlist is written from
``build/fct_subtable/results/3_place.odb`` by ``write_verilog`` into
``build/checks``, and the database is only read. Each cell is mapped onto the
kit's RVT model in ``$FLOW_HOME/platforms/asap7/verilog/stdcell``, read in
place, because the platform ships no Verilog for the LVT and SLVT flavours.
The wrappers are written into the build folder, and they give flop and latch
outputs a delay of 1 ns against the 10 ns shift clock, because a flop behind a
clock gate fires delta cycles after an ungated neighbour in a zero-delay
simulation. The kit's ICGx1 model is used, and the fakeram macros take the
testbench model.

Before the simulation each chain is traced in the netlist text, back from
its ``scan_out`` bit through buffers, inverters and the scan flops' QN to SI,
and through a block copy from its ``scan_out[k]`` to its ``scan_in[k]`` with
the length of the block's own chain ``k``. A chain that does not end on the
``scan_in`` bit of its own index is a miss. A chain of ``L`` flops needs
``3L`` cycles, to fill it and then compare ``2L`` bits, so the bench runs
three times the longest traced chain plus ten cycles. ``--cycles`` can set
the length instead, and every chain that it does not cover is then a miss.

In Icarus the bench holds ``scan_en`` high, so every clock gate is open by its
SE pin, and drives each ``scan_in`` with its own pseudo-random stream. A
chain's length is the number of edges before its ``scan_out`` first becomes
known, since every flop starts unknown, and it must equal the traced length.
The output must then stay known and must equal the input of ``L`` cycles
before for ``2L`` bits, inverted when ``L`` is odd, because the SDFHx1 cell
has only QN. A missing database or netlist, a cell without a model, a build
error, a simulation that ends early and a timeout are failures.

9.2 Use and result
------------------

``make scan-shift`` writes the netlist when the database is newer than it and
runs the check in ``build/checks/scan_shift`` on one core. Its last run, on
the placed netlist ``build/checks/fct_subtable_place.v``, found the
chains in the following table, in 56 s.

=====  =====  ======  =========  =====  =====
Chain  Flops  Traced  Inversion  Bits   Wrong
=====  =====  ======  =========  =====  =====
0      276    276     0          552    0
1      276    276     0          552    0
2      276    276     0          552    0
3      276    276     0          552    0
4      276    276     0          552    0
5      276    276     0          552    0
6      276    276     0          552    0
7      276    276     0          552    0
=====  =====  ======  =========  =====  =====

::

    scan-shift: PASS 8 chains, 2208 flops, 838 cycles, 56 s

An earlier run of 1,800 cycles with the output delay set to zero also passed
on this netlist, which has no clock tree yet.

9.3 Failures on bad inputs
--------------------------

``tests/test_scan_shift.py`` runs the check on a netlist of two short chains
(``tests/cases/scan_shift_two_chains.v``: three flops of odd parity on the
free clock, two flops behind a clock gate and an output buffer), which
passes with lengths 3 and 2, and on the broken inputs in the following table,
each of which failed.

=================================================  ===============================================
Input                                              Result
=================================================  ===============================================
placed netlist with ``scan_in[0]`` and             chains 0 and 1: 275 of 552 bits wrong, first at
``scan_in[1]`` swapped                             cycle 276, chains 2 to 7 clean
small netlist with the same swap                   chain 0: bits wrong, and ``traced back over 3
                                                   flops, reaches scan_in[1], not scan_in[0]``
small netlist with chain 0 cut (SI tied low)       chain 0: bits wrong
small netlist with an open SI in chain 1           ``chain 1: scan_out never known``
small netlist on a bench of 8 cycles               ``chain 0: 3 flops in the netlist, more than
                                                   the 8 cycles cover (2)``
a chain of 400 flops on a bench of 1000 cycles     ``chain 0: 400 flops in the netlist, more than
                                                   the 1000 cycles cover (333)``
netlist file missing                               ``cannot read``
a cell that the kit has no model of                ``no model of BUFx99_ASAP7_75t_L``
a syntax error in the netlist                      ``scan-shift: FAIL iverilog``
=================================================  ===============================================

Without ``--cycles`` the small netlist runs 19 cycles, and the chain of 400
flops, which the test writes into its own folder, passes on 1210.

The placed case is skipped, with its reason, only when
``build/checks/fct_subtable_place.v`` does not exist. It ran here.

9.4 Not checked
---------------

Only shift is simulated: capture with ``scan_en`` low and the functional D
paths are not. The trace follows only buffers, inverters, scan flops and block
copies, so a chain that passes through any other cell (a lockup latch, for
one) is reported as a miss rather than traced. The netlist is the placed one,
before the clock tree, so chains are not simulated after CTS or routing, and
no timing is modelled. The LVT and SLVT cells take the RVT function. The top's
chains 32 to 39 and the chains through the placed partitions at the top are
not run.

10 Gate-level checks on the final netlists
==========================================

10.1 Scan shift through both levels
-----------------------------------

``own-scan-shift`` runs the scan shift simulation of section 9 on the final
netlists, once for each level, with the models of both macro types. The top's
40 chains are 32 through the four partition copies and 8 of its own on
``clk`` and ``mgmt_clk``. Each run takes its length from the chains that it
traces, so a chain up to the 600 flops that stitching allows is covered at
either level. The runs on the final netlists of the recorded sign-off runs
are given in the following table.

=========  ===========================================  ======  ==============  =======  ======  =====
Level      Netlists                                     Chains  Clocks pulsed   Longest  Cycles  Time
=========  ===========================================  ======  ==============  =======  ======  =====
partition  the partition's ``final.v``                  8       ``clk``         276      838     59 s
top        the top's ``final.v``, with the partition's  40      ``clk`` and     388      1174    432 s
           ``final.v`` for the four copies                      ``mgmt_clk``
=========  ===========================================  ======  ==============  =======  ======  =====

Both passed, with no wrong bit of 4,416 and 23,258, and every scan flop on
a chain (2,208 and 11,629). Beyond the rules of section 9.1, a run also
fails when the scan ports are not as wide as the chain count, a clock is not
an input, a block netlist is not instantiated, a macro has no model, or the
flops on the chains do not add up to the scan flops (SDF cells) of the
netlists, the partition's counted once for each copy. Each run appends one
line to ``own-scan-shift.txt``, under the key
``fct_subtable:own_scan_shift:chains`` or ``fct:own_scan_shift:chains``. The
following line is the one that the test's small top gives.

::

    PASS fct:own_scan_shift:chains 3 of 3 chains shifted, 0 of 14 bits wrong, 7 of 7 scan flops chained, longest 3 traced in 19 cycles, 0 misses (every chain, 0 wrong bits, every scan flop)

10.2 MBIST through the TAP
--------------------------

``tools/gls/mbist_tap.py`` builds the top's ``final.v`` with the partition's
``final.v`` for the four copies, the cell wrappers of the scan shift check
and the models of the 40 macros, and runs ``tools/gls/fct_mbist_tap_tb.sv``
in Icarus. The bench runs ``clk`` at 10 ns, ``mgmt_clk`` at 40 ns and
``tck`` at 100 ns, offset so that the edges of the three domains stay apart.
The core reset is released after five ``tck`` and four ``clk`` edges, so
that the test reset has cleared the start level first, and the management
and test resets follow.
The bench reads IDCODE after a TAP reset, loads the MBIST instruction
(``0x8``) and shifts the 46-bit MBIST data register with the start level set.
It then reads the register every 64 ``tck`` cycles until done is set, for at
most 500 us, and finally shifts the start level low twice. The status word
is given in the following table.

=====  ====================================================================
Bits   Meaning
=====  ====================================================================
0      start level
1      done
2      any memory failed
5:3    zero
45:6   one bit a memory: the nine banks of ``u_sub0`` to ``u_sub3`` in turn,
       then the four FIFO macros
=====  ====================================================================

The run is held to the rules in the following table.

=======================  ====================================================================
Read                     Rule
=======================  ====================================================================
macro numbering          each of the 40 macros claimed exactly once, none without a number
IDCODE                   ``0x1FC70001``
instruction capture      ends in ``01``
status before the start  start level and done clear
status at done           start level and done set, bits 5:3 clear, bit 2 set exactly when a
                         memory bit is set
status after release     start level clear, done and memory bits held
memory bits at done      all clear
=======================  ====================================================================

The line ``fct:own_mbist_tap:run`` gives the ``clk`` cycles from the start
to the read of done, the memory bits with the memories they name, and the
number of TAP misses. A build error, a timeout of the bench or of the run, a
log without the bench's end line and a status word that is not hexadecimal
(an unknown bit) fail with ``not run``.

``mbist-tap-fault`` runs the same bench with one memory faulty, in
``build/gls/mbist_tap_fault``. The fault is given as
``MBIST_TAP_FAULT=MACRO:BIT:VALUE`` and set in the macro model through the
bench's plusargs. The default ``12:37:1`` makes bit 37 of every word that
``u_sub1`` memory 3 reads stick at 1. The line ``fct:own_mbist_tap:fault``
passes when the run completes with no TAP miss and the memory bits name the
faulty memory and no other, and fails otherwise. Both runs on the final
netlists of the recorded sign-off runs passed, in 104 s and 106 s, with the
following lines.

::

    PASS fct:own_mbist_tap:run done read 3450 clk cycles after the start, fail bits 0000000000 (none failing), 0 TAP misses (done, every fail bit 0)
    PASS fct:own_mbist_tap:fault fault in u_sub1 memory 3, bit 37 stuck at 1, reported; done read 3450 clk cycles after the start, fail bits 0000001000 (u_sub1 memory 3 failing), 0 TAP misses (that memory alone failing)

The bench takes its port declarations and the instance of ``fct`` from
``tools/gls/fct_dut.svh`` and its TAP tasks from ``tools/gls/fct_tap_tasks.svh``,
which the four-state reset bench and the top-level testbench include too.

10.3 Four-state reset result lines
----------------------------------

``own-xcheck`` runs the four-state reset check of section 8 on the top RTL
in ``build/gls/xcheck``, and ``own-xcheck-netlist`` runs it on the top's
``final.v`` with the partition's ``final.v`` for the four copies in
``build/gls/xcheck_netlist``. Each writes one line of the following form,
under ``fct:own_xcheck:reset`` or ``fct:own_xcheck:netlist``.

::

    PASS fct:own_xcheck:reset 0 misses over N samples of the outputs after reset, bench count 0 (0)

The line fails when the bench reports a miss or its own count of misses is
not zero. A build error, a missing source or netlist, a bench that does not
reach its end line and a timeout fail with ``not run``. The netlist run of
section 8.2 wrote the following line. The first figure counts the miss
lines printed, at most three a signal, and the bench count every miss.

::

    PASS fct:own_xcheck:netlist 0 misses over 1774 samples of the outputs after reset, bench count 0 (0)

10.4 Failures on bad inputs
---------------------------

Beside the cases of section 9.3, ``tests/test_scan_shift.py`` runs a top of
two block copies and a chain of three top flops on ``mgmt_clk``
(``tests/cases/scan_shift_block_top.v`` with ``scan_shift_block.v``), which
passes with the line of section 10.1 when ``clk`` and ``mgmt_clk`` are
pulsed. The broken inputs in the following table each failed and wrote a
``FAIL`` line.

============================================  ==========================================================
Input                                         Result
============================================  ==========================================================
the same top with ``clk`` pulsed alone        ``chain 2: scan_out never known``, 2 of 3 chains shifted
a spare scan flop in the block, off chain     ``7 flops on the chains, 9 scan flops in the netlists``
a block netlist of another module             ``no instance of the block other_block``, not run
netlist file missing                          ``FAIL fct_subtable:own_scan_shift:chains not run:
                                              netlist``
============================================  ==========================================================

``tests/test_gls_mbist_tap.py`` judges two logs of the bench kept in
``tests/cases``, printed on the top's clock-tree netlist with four copies of
the partition's final netlist. The clean log passes with no memory bit set.
The log of the default fault passes when judged with ``--fault 12:37:1``
and reports ``u_sub1`` memory 3, and fails when judged as a clean run. The
clean log judged with ``--fault 12:37:1`` fails with ``not reported``, and
the fault log with the bit of ``u_sub1`` memory 4 set as well fails as
naming two memories. The edited logs in the following table each failed.

==========================================  ==========================================================
Input                                       Result
==========================================  ==========================================================
fail bit set without a memory bit           ``fail bit 1 against per-memory bits 0000000000``
IDCODE ``1fc70003``                         ``IDCODE 1fc70003, expected 1fc70001``
an unknown bit in the status at done        ``is not hexadecimal``, not run
done low after the start level fell         ``after the start level fell``
a timeout line in place of done             ``done never read within 500 us``, not run
log cut before the release                  ``did not reach its end``
macro 7 claimed by no model                 ``MISS macro 7 claimed 0 times``
netlist file missing                        ``not run: netlist``
==========================================  ==========================================================

``tests/test_xcheck.py`` also holds the result line: the clean RTL writes
``PASS fct:own_xcheck:reset 0 misses over``, the bridge without the reset of
``reg_ack`` writes a ``FAIL`` line, and a missing design file writes
``FAIL fct:own_xcheck:reset not run: design: cannot read``. A design given
by ``--design``, whose register bridge is listed under a patched copy that
is not there, writes the same line under its ``--key``,
``FAIL fct_eco1:own_xcheck:reset not run: design: cannot read``.

10.5 Not checked
----------------

The gate-level runs use the kit's RVT functions without delays beyond the
flop outputs (1 ns, and 1 ps in the four-state run), so no timing is
simulated. Scan capture with ``scan_en`` low is not run. MBIST is run once,
with fixed clock periods, and the fault run covers one bit of one memory.
The MBIST tests judge recorded logs, so the bench and the fault injection
are exercised only by the make targets.


11 Power and IR drop
====================

11.1 Activity
-------------

``own-power`` takes its activity from the testbench run on the final
netlists. ``tools/power/gatelevel.py`` builds the bench with Verilator on
the top's ``final.v``, which instantiates the partition's ``final.v`` four
times, with the bench's macro models and with cell models that
``tools/power/cells.py`` writes from the kit's TT Liberty (each output's
function, each flip-flop's next state and clock edge, and the clock gates as
latches that are open while the clock is low). The bench files and the RTL
packages that ``OWN_DESIGN`` lists, read from ``OWN_SOURCE_ROOT``, must be
those that the top's sign-off run hashed in its ``report.json``, and the
monitor package that the macro models import is taken from the bench list.
Every pin of every cell, macro and partition copy is traced, and the
bench's own variables are not. Each run must end in
``BENCH PASS``. ``tools/power/saif.py`` turns the run's VCD into
a SAIF of its power window, as the bench log's figures give it, and the VCD
is then removed. The build, its runs and their SAIF stay in
``OWN_POWER_WORK/gls`` until a netlist or a bench file changes.

``own-ir`` and ``own-macro-power`` take their activity from the same build
and the same folder. Each runs the bench test that it needs (``storm``) and
keeps one SAIF for each window as ``OWN_POWER_WORK/gls/TEST_WINDOW.saif``.
A SAIF is kept until the build changes, and the VCD is removed once the SAIF
is written, so a check that needs another window of the same test runs the
test again. The enable duty of each macro is its enable pin's share of time
high in the SAIF. The cells have no delays, so the pin changes only at clock
edges and this share is the share of enabled cycles.

The storm case has two phases. The table fill comes first, with 4,096 new
flows into the empty table, one for each entry, none of which evicts. The
eviction phase follows, with 6,000 new flows that each evict in ``u_sub0``. The
drop is measured over the eviction phase alone, so the fill is outside the
window. The window runs from the bench's figure ``storm_evict_start_ns``
(the first descriptor after the fill is presented) to
``storm_evict_end_ns`` (the last descriptor is presented), and its SAIF is
``storm_evictions.saif``. The sign-off configurations of both levels set
their ``[power]`` window (``from_ns`` and ``to_ns``) to the same two
figures, so the sign-off drop and the macro power check use this window
too. The window is checked against the descriptor port before the SAIF is
written. The port takes one descriptor in each cycle in which
``desc_valid`` is high, and the count in a stretch is its high time over the
clock period, rounded. Exactly 4,096 descriptors must come before the
window, at least one inside it and at most one (the last) after it. A
missing or unreadable figure, a window that ends before it starts or any
other count stops the check with ``cannot run``.

11.2 Standard-cell power
------------------------

``own-power`` runs the idle, quarter and full loads of the bench.
``tools/power/saif_power.tcl`` reads a level's ``final.odb`` with its TT
parasitics, the kit's TT Liberty and the macros' own Liberty, reads the SAIF
with ``read_saif`` under the level's scope and reports the power of every
instance. The partition's figure is one copy (``u_sub0``, scope
``fct_tb/dut/u_sub0``). The hierarchy's figure (``fct``) is the top's own
cells (scope ``fct_tb/dut``, the copies read from the partition's typical
abstract) plus each copy's cells with that copy's activity. Only standard
cells are counted, and the macros' power is given for information as an
estimate. The items of each level are given in the following table.

=================================  ============================================  ====
Item                               Figure                                        Bar
=================================  ============================================  ====
``LEVEL:own_power:idle_ratio``     idle power over full-load power               0.15
``LEVEL:own_power:quarter_ratio``  quarter-load power over full-load power       0.40
``LEVEL:own_power:annotated``      pins annotated from the SAIF, lowest run      95%
=================================  ============================================  ====

The annotation share is ``report_activity_annotation``'s count of pins
annotated from the SAIF over all pins that it counts. An ``INFO`` line for
each power run gives the cells' internal, switching and leakage power, the
macros' power, the annotation share and the pins that were not annotated,
grouped by cell and pin. A further ``INFO`` line for each load gives the
largest classes. Each instance is put in one class: clock buffers before any
gate (``clock_free``), clock gates, clock buffers behind a gate, registers on
an ungated or a gated clock, hold buffers and other logic. The clock classes
come from a walk of the clock network from each clock port. Each instance
also gets a module, the first level of its RTL name, or else the module of
the nearest named cell that it feeds, and ungated clock buffers count under
``clock_trunk/CLOCK``. The tables by class and by module are written to
``OWN_DIR/own-power-breakdown.txt``. A full-load power of zero fails both
ratios, and a run whose annotation report lacks its counts, or whose
instance table is cut short, stops the level with ``cannot run``.

11.3 IR drop
------------

``own-ir`` takes the storm run's activity on the final netlists over the
eviction window of section 11.1, scales every instance's power by 1.25 and
solves the static drop of VDD and VSS at 0.7 V with ``openroad``'s power grid
analysis on the level's ``final.odb``. The cell power of each instance comes
from ``saif_power.tcl`` as in section 11.2, in the runs
``OWN_POWER_WORK/LEVEL/storm_COPY``, and a run that annotates less than 95%
of its pins from the SAIF stops the level with ``cannot run``. The banks and
the FIFO macros are charged by the requirement's rule in place of their
Liberty power: a 256x128 bank draws 2.2 mW in each enabled cycle and
0.08 mW in any other, and a two-port macro draws 1.2 mW for each enabled
port. The kit gives M8 and M9 no resistance, so the extraction rules' values
are set for them. The levels are given in the following table.

=========  ========================================  ==============================
Level      Fed from                                  Bar
=========  ========================================  ==============================
partition  its block pins                            its share, ``ir_drop_pct`` of
                                                     its limits
top        the feed points of the shared bump        3% for the top's drop plus
           array in ``build/fct/reports``, each      the partition's
           1.6 um square
=========  ========================================  ==============================

At the top, each copy's cell and macro power is put on its instance. The
solver's total power on each rail must match the power given within 0.5%,
because an instance that it cannot place on the grid is dropped without a
message. A rail that cannot be solved fails alone, and the other is still
judged. Each level's map is written as ``OWN_DIR/LEVEL_ir_map.png``, VDD on
the left and VSS on the right, with the worst drop of each bin from blue at
zero to red at the worst. The ``INFO`` item ``LEVEL:own_ir:storm`` gives the
storm power before scaling, split into standard cells and macro charges,
with the annotated pins and the window.

The requirement feeds the top from bumps at 50 um pitch over the whole
outline, and VDD and VSS share one array. The item ``LEVEL:own_ir:bumps``
of the top judges the feed points against that rule. The points of each net
are grouped into bumps, those within one 16 um pad of each other. A bump's
centre is known only to lie within half a pad of each of its points, which
gives a box of possible centres. The item fails when two bumps of either
net would be closer than 50 um even at the farthest centres in their boxes,
or when a point of the outline (``IR-DIE`` in the solver's log) is farther
than 35.4 um, half the diagonal of a 50 um cell, from every box.

11.4 Macro power
----------------

``own-macro-power`` reads the macro power of each instance from the sign-off
command's power report (``power/instances.tsv`` of the run), the banks from
the partition's run at both levels and the FIFO macros from the top's. It
runs the bench test that the report's power check names on the final
netlists, over the window of the configuration's ``[power]`` table or else
the whole run, and the SAIF's duration must match the report's workload
length within 1%. Each instance is charged by the rule of section 11.3 at
its enable duty in the SAIF, under the scope of the configuration's bench
instance (``fct_tb/dut/u_sub0`` for the partition). The item
``LEVEL:own_macro_power:CELL`` is the command's power over the charge,
summed over the instances. It is a note (an ``INFO`` line), not a target:
the requirement's charge is how the drop analysis charges the macros, not a
limit on the macros. The figure is marked as an estimate, since the macros
have typical-only views, and an ``INFO`` line gives each instance.

11.5 Results
------------

The three checks were last run by ``make own-power own-ir own-macro-power``
on the final views of partition run B6 and top run L (``build/own``), and
runs/fct_power.rst records the power figures and their breakdown. The
storm power is given before the 1.25 scale, with the macros at their
charge. The figures are given in the following table.

================================================  ================================  ======
Key                                               Figure                            Result
================================================  ================================  ======
``fct_subtable:own_power:idle_ratio``             0.0391                            PASS
``fct_subtable:own_power:quarter_ratio``          0.3593                            PASS
``fct_subtable:own_power:annotated``              100% of 58,332 pins a run         PASS
``fct:own_power:idle_ratio``                      0.1091                            PASS
``fct:own_power:quarter_ratio``                   0.3907                            PASS
``fct:own_power:annotated``                       100% of the top's pins a run      PASS
``fct_subtable:own_ir:storm``                     11.666 mW, 6.416 mW of cells      INFO
``fct_subtable:own_ir:VDD``                       0.407% of 0.7 V                   PASS
``fct_subtable:own_ir:VSS``                       0.612% of 0.7 V                   PASS
``fct:own_ir:storm``                              41.687 mW, 22.483 mW of cells     INFO
``fct:own_ir:VDD``                                0.982% (top 0.575% plus 0.407%)   PASS
``fct:own_ir:VSS``                                1.266% (top 0.654% plus 0.612%)   PASS
``fct_subtable:own_macro_power:fakeram_256x128``  1.448 of the charge, estimate     INFO
``fct:own_macro_power:fakeregfile_128x64``        2.462 of the charge, estimate     INFO
================================================  ================================  ======

On top run J with partition run B5 the same checks gave 0.1122 and 0.3887
for the hierarchy and 1.377% and 1.564% of drop (top 0.885% and 1.042%),
and on top run H2 (run H's grid) 0.1131, 0.3894, 2.334% and 2.424%.

11.6 Failures on bad inputs
---------------------------

The tests of the power checks use small inputs from ``tests/cases``:
``tests/test_power.py`` (power), ``test_power_tcl.py`` (tcl),
``test_power_cells.py`` (cells), ``test_power_macro.py`` (macro),
``test_power_toml.py`` (toml, the sign-off power table) and ``test_ir.py``
(ir). The inputs and results are given in the following table.

=====  ====================================================  =========================================
Test   Input                                                 Result
=====  ====================================================  =========================================
power  a signal's window under an unknown scope              ``no signal under scope``
power  a VCD window with a cell scope, to SAIF               nesting, durations and toggles as counted
power  the same with a VCD that ends early                   ``saif: FAIL vcd: ends at 1.0 ns``
power  a gate-level log without ``BENCH PASS``               ``no BENCH PASS``
power  saved runs within the budget, 98% annotated           three ``PASS`` lines, 0.0409 and 0.3409
power  an idle run at 0.1591 of full load                    idle ``FAIL``, exit non-zero
power  a run with 90% of its pins annotated                  ``annotated`` ``FAIL``, exit non-zero
power  an annotation report without counts                   three ``cannot run`` lines
power  an instance table without its end line                three ``cannot run`` lines
power  an unreadable summary                                 three ``cannot run`` lines
power  no final views                                        six ``cannot run`` lines
power  a bench file whose hash differs from the top's        ``1 bench files ... differ``
power  an ECO design whose RTL and bench are a patched       the bench matches
       copy, against a report that hashed the copy
power  the same design against a report of the release's     three ``cannot run`` lines a level, the top's
       files, with ``--top-name fct_eco1``                   under ``fct_eco1``, ``3 bench files ... differ``
power  a design file that does not exist                     ``gls: cannot read the files of``
power  no final views of the top, ``--top-name fct_eco1``    three ``fct_eco1`` ``cannot run`` lines
power  ``--levels fct`` with ``--top-name fct_eco1``         refused with exit status 2, no report
tcl    a SAIF of the five cells less one buffer              15 pins annotated, the buffer's two not,
                                                             classes and modules as expected
tcl    the same SAIF under another scope                     no pin annotated, ``annotated`` ``FAIL``
tcl    no SAIF file                                          exit non-zero, no summary
cells  the five-cell netlist                                 models as the Liberty gives them, and
                                                             Verilator reads them
cells  a netlist with a cell that the kit lacks              ``cells not in the kit's TT Liberty``
macro  sign-off power at 0.962 of the charge                 ``INFO``, exit status 0
macro  sign-off power at 1.368 of the charge                 ``INFO``, exit status 0
macro  no activity for the copy                              ``no activity for g_slot``
macro  a report with another header                          ``unexpected header``
macro  a SAIF of 16,000 ns against a report of 19,741 ns      ``the gate-level run gives 16000.0 ns``
macro  the ECO's configuration                               design ``designs/fct_eco1.json``, workload
                                                             ``test=storm``
macro  a top configuration without a design, under           ``config: no design in``, exit non-zero
       ``--top-name fct_eco1``
toml   the four checkerboard bumps of the ir tests           ``[power]`` with the storm's eviction window
                                                             and 20 feed points a net
toml   a bump line without its y                             ``cannot read``, no table
ir     partition drops of 0.357% and 0.929% against 0.8%     ``PASS``, then VSS ``FAIL``, and the script
                                                             exits non-zero
ir     top at 0.357% plus a partition share of 2.7%          VDD ``FAIL`` at 3.057%
ir     top without the partition's drop of VSS               VSS ``cannot run``, VDD judged
ir     a rail that the solver could not solve                that rail ``cannot run``, the other
                                                             ``PASS``
ir     a solver log with 12.000 of 14.115 mW on VSS          ``VSS carries 12.000 mW``
ir     an unreadable voltage file or bump line               ``unreadable line``
ir     limits without ``ir_drop_pct``                        ``no ir_drop_pct``
ir     no final views                                        five ``cannot run`` lines, the bumps item
                                                             among them
ir     no final views, ``--top-name fct_eco1``               five ``cannot run`` lines, the top's under
                                                             ``fct_eco1``
ir     a top named ``fct_eco1`` over partition drops of      partition VSS ``FAIL``, top VSS ``PASS`` at
       0.357% and 0.929%                                     1.857%, map ``fct_eco1_ir_map.png``
ir     a stand-in bench that leaves a six-cycle VCD with     window and duty of the second descriptor
       two descriptors, a fill of one and figures at 3       alone, and over the whole run
       and 4 ns
ir     the same with the window opening at 0 ns              ``0 descriptors before``, no SAIF
ir     the same with the window opening at 4 ns              ``2 descriptors before``
ir     the same at a 0.25 ns period, a fill of four and      ``3 descriptors after``
       the window closing at 3.25 ns
ir     the same without ``storm_evict_start_ns``             ``no FIGURE storm_evict_start_ns``, no SAIF
ir     the same with the window from 4 to 3 ns               ``not after its start``
ir     the same bench ending in ``BENCH FAIL``               ``no BENCH PASS``, no SAIF
ir     a VCD without ``desc_valid``                          ``no signal fct_tb.dut.desc_valid``
ir     four bumps in a checkerboard at 50 um pitch on a      bumps ``PASS``, farthest point 31.9 um
       100 um square
ir     VDD and VSS arrays at 50 um pitch, 25 um apart        bumps ``FAIL``, ``at most 31.8 um apart``
ir     the checkerboard on a 150 x 100 um outline            bumps ``FAIL``, farthest point 75.4 um
ir     three points of one net 10 um apart in a row          ``spread over more than one 16 um pad``
ir     a solver log without ``IR-DIE``                       ``no outline``
ir     a SAIF cut short inside ``u_sub0``                    ``ends inside fct_tb/dut/u_sub0``
ir     a saved power run and a SAIF of the bank enables      the bank at its charge, cells at their
                                                             power
ir     the same run with 90% of its pins annotated           ``900 of 1000 pins ... annotated``
=====  ====================================================  =========================================

11.7 Not checked
----------------

Power is computed at TT alone. The gate-level runs have no cell delays, so
glitch power is left out, and only the combinational cell models were
compared with the kit's Verilog. The drop rests on the eviction phase of the
storm run alone, and is static. Because a bump's centre is only bounded by
its pad, the bump item fails a pitch below about 40 um along a row and
47 um along a column, not one just under 50 um, and it does not judge which
net each site carries. The macro figures rest
on typical-only views. The exit status of ``ir.py`` and ``macro_power.py``
on a figure over its bar is tested with the solver and the sign-off report
replaced by the saved inputs, not on a run.

12 Clock-gate idle probe and mutant proofs
==========================================

Sign-off's design check refuses a bench that binds inside the design, so
two checks of the clock gates stand outside the sign-off bench.

``tb/fct_gate_probe.sv`` binds a probe to every kit clock gate and fails a
run when a gate passes an edge while its stage has no work, with the idle
conditions taken from the plan's gating section and the stage table. It is
built by hand with the bench and run with ``+gate_probes``; no make target
or CI step runs it. Built on the mutated RTL of the frozen commit, it failed
top mutants 16 and 93 in the ``idle`` run and partition mutant 102 in the
``full`` and ``quarter`` runs, and it passed all 11 runs of the unchanged
RTL. Its windows allow one extra edge, and the drop counter's gate gets 300
cycles after a stalled beat.

``make proofs`` runs ``tb/formal/prove.sh``. It proves on the RTL that the
survivors 16, 93, 102, 104 and 108 (17, 93, 101, 104 and 107 in the
sign-off runs of B6 and L, whose mutant lists were drawn anew from the
changed RTL) cannot be seen at the ports (each
changes only the edges that a gate passes, or a done flag that the MBIST
sequencer never waits on), and then runs each proof on a bad input from
``tests/cases`` (``partition_env_cfg_free.sv``, ``top_protocol_early.sv``,
``fifo_done_even.sv``), which must fail. The proofs hold ``scan_en`` low,
and the FIFO proof covers later core resets only if they last four cycles
or more. Neither check is part of CI. The record is runs/mutant_proofs.rst.

13 Memory enable rule
=====================

13.1 Items
----------

The testbench holds every macro to the memory enable target in every run,
at both sign-off levels and in sign-off's gate-level runs, because the
checks read the macro models and not the design. Each model reports its
enable pins (``ce_in``, or ``wen_in`` and ``ren_in``) to
``tb/models/fct_mem_monitor_pkg.sv`` whenever they change, and each access
that its clock edge makes. The bench then checks the following items.

=====================  ==================================================================
Item                   Rule
=====================  ==================================================================
enable pins            an enable pin high before an edge of ``clk`` is matched by a clocked
                       access of that kind on that edge, and no access is made with its
                       pin low, so an enable under a closed clock gate is still seen
idle                   no enable pin of the 40 macros is high in the 4,000 cycles of the
                       ``idle`` run
stage                  every bank access falls in the FPRD, FPWR, RECRD or RECWR cycle of a
                       taken descriptor, outside MBIST and the first cycles of a reset
per descriptor         each descriptor reads each fingerprint bank once, writes it at most
                       once, enables exactly the key and count banks of its matched or target
                       slots, and reads and writes each of them at most once
budget                 every access falls within 16 cycles of a descriptor that may use that
                       bank, and the FIFO macros are written only for a record and read only
                       for a record written
=====================  ==================================================================

Each run prints a ``TABLE`` line with the means per descriptor, which
runs/fct_memory_enables.rst records.

13.2 Failures on bad inputs
---------------------------

Three patches in ``tests/cases`` make a bad copy of the RTL. Each was
applied to a copy in a scratch folder, built with the bench and run, the
first two with ``+extra_ns=3000``. The runs and their results are given in
the following table. The bench of commit cb053da, which saw only clocked
accesses, passed the second input in both runs.

===============================  =====  ==================================================================
Input                            Run    Result
===============================  =====  ==================================================================
``enable_extra_idle.patch``      idle   ``BENCH FAIL``, a key bank pin high with no clocked access, and
                                        one enabled cycle in an idle block
``enable_extra_idle.patch``      full   ``BENCH FAIL``, a key bank read with no descriptor in flight, and
                                        a descriptor with record banks ``00040003`` for ``00000003``
``enable_pin_only.patch``        idle   ``BENCH FAIL``, a key bank pin high with no clocked access
``enable_pin_only.patch``        full   ``BENCH FAIL``, the same
``enable_neighbour_slot.patch``  full   ``BENCH FAIL``, record banks ``000000c3`` for ``00000003``,
                                        6,883 descriptors off the rule
===============================  =====  ==================================================================

13.3 Not checked
----------------

An enable pin is sampled once a cycle, at the falling edge of ``clk``, so a
pulse shorter than half a cycle is not seen. Macro clock edges that come
without an enable, such as the FIFO read clock while a record waits for
``exp_tready``, are left to the clock gate probe of section 12.

12 ECO patch comparison
=======================

``tools/eco/functional_eco.py`` finds the netlist patch of a functional ECO
(runs/eco1.rst, section 1) and, with ``--check``, compares a netlist with
the resynthesized one. Registers, latches, output ports and macro inputs
are the comparison points, matched by name, and a point passes when its
net's signature from one random simulation (4,096 patterns, seed given by
``--seed``) equals the target's. The ECO's make rules run it on the routed
netlist with a second seed and stop the build on a difference
(``build/fct_eco1/reports/eco1_check.txt``, last line ``ECO CHECK PASS``).
Random signatures are not a proof: the sign-off command's ``equiv`` check
proves the final netlist against the resynthesized one.

The tests in ``tests/test_functional_eco.py`` give it the inputs in the
following table, from ``tests/cases/eco``.

=============================================  ===========================================================
Input                                          Result
=============================================  ===========================================================
start netlist against itself                   ``ECO CHECK PASS``, exit 0
start against a target with a held register    ``ECO CHECK FAIL`` naming both changed registers, exit 1
the same, patch written                        no point differs after the patch; the new register is a
                                               scan twin and the dead mux is removed
a target whose output port differs             refused (ports are not patched), exit 2
a cell without Liberty                         ``no Liberty cell``, exit 2
=============================================  ===========================================================

