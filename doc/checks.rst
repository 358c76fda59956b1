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
it the project keeps checks of its own: the floorplan check, the unit tests
of the reference model, the Murphi models, the four-state reset check, the
scan shift simulation and the clocked-register share (``make share``).
``make ci`` runs the first two and the tests of the reset and scan checks
together with the sign-off runs that a change can be judged by before
routing. The floorplan check and the model tests exit non-zero on a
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

6 Four-state reset check
========================

6.1 Items
---------

``tools/xcheck`` simulates the top RTL in Icarus Verilog, in which every
flip-flop and memory word starts unknown. The macros take the testbench
models and the kit's clock gate takes ``tools/xcheck/icg_model.sv``. The bench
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
``scan_out``    known after the core reset                                 2.1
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

Icarus refuses the TAP controller's conditional assignments of enum values,
so ``xcheck.py`` compiles a run-time copy of ``fct_tap.sv`` with an explicit
``tap_state_t'()`` cast on those 16 lines. Every other file is compiled as
it stands.

6.2 Use and result
------------------

``make xcheck`` runs the check in ``build/checks/xcheck`` on one core. Its
last run here ended with the following lines.

::

    XCHECK END samples=1799 reset_samples=30 beats=8 acks=12 misses=0
    xcheck: PASS 16 enum casts, 17 s

The eight beats are the crossing records of the eight new flows. ``ID`` read
``0x46435401``, ``DESCRIPTORS`` 9, ``HITS`` 1, ``INSERTS`` 8, ``CROSSINGS`` 8,
and IDCODE shifted out as ``0x1FC70001``. No RTL finding was made.

6.3 Failures on bad inputs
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
===================================================  ==================================================

6.4 Not checked
---------------

Icarus takes an unknown ``if`` condition as false and sends an unknown case
selector to the default branch, so an unknown value that reaches only a
branch condition can stay hidden. Internal registers are not checked, only
the ports. The resets are released once together and once as a pair of core
and management pulses. A test reset alone, MBIST and ``scan_en`` high are not
run.

7 Scan shift simulation
=======================

7.1 Items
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

In Icarus the bench holds ``scan_en`` high, so every clock gate is open by its
SE pin, and drives each ``scan_in`` with its own pseudo-random stream for
1,800 cycles. A chain's length is the number of edges before its
``scan_out`` first becomes known, since every flop starts unknown. The output
must then stay known and must equal the input of ``L`` cycles before for
``2L`` bits, inverted when ``L`` is odd, because the SDFHx1 cell has only QN.
A missing database or netlist, a cell without a model, a build error, a
simulation that ends early and a timeout are failures.

7.2 Use and result
------------------

``make scan-shift`` writes the netlist when the database is newer than it and
runs the check in ``build/checks/scan_shift`` on one core. Its run here found
the chains in the following table, in 66 s.

=====  =====  =========  =====  =====
Chain  Flops  Inversion  Bits   Wrong
=====  =====  =========  =====  =====
0      276    0          552    0
1      276    0          552    0
2      276    0          552    0
3      276    0          552    0
4      276    0          552    0
5      276    0          552    0
6      276    0          552    0
7      276    0          552    0
=====  =====  =========  =====  =====

::

    scan-shift: PASS 8 chains, 2208 flops, 1800 cycles, 66 s

A run with the output delay set to zero also passed on this netlist, which has
no clock tree yet.

7.3 Failures on bad inputs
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
small netlist with the same swap                   chain 0: bits wrong
small netlist with chain 0 cut (SI tied low)       chain 0: bits wrong
small netlist with an open SI in chain 1           ``chain 1: scan_out never known``
netlist file missing                               ``cannot read``
a cell that the kit has no model of                ``no model of BUFx99_ASAP7_75t_L``
a syntax error in the netlist                      ``scan-shift: FAIL iverilog``
=================================================  ===============================================

The placed case is skipped, with its reason, only when
``build/checks/fct_subtable_place.v`` does not exist. It ran here.

7.4 Not checked
---------------

Only shift is simulated: capture with ``scan_en`` low and the functional D
paths are not. The netlist is the placed one, before the clock tree,
so chains are not simulated after CTS or routing, and no timing is
modelled. The LVT and SLVT cells take the RVT function. The top's chains 32
to 39 and the chains through the placed partitions at the top are not run.
