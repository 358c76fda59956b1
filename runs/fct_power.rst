.. ============================================================================
.. fct_power.rst
.. Cell power at three loads from gate-level activity
.. ============================================================================

==================================================
Standard-cell power at idle, quarter and full load
==================================================

The power targets are judged on the final netlists of partition run B5
(``build/signoff/fct_subtable``) and top run H2 (``build/signoff/fct``, run
H's routes with the ECO of 130 Vt swaps on the mended partition views,
fct_closure.rst section 7). ``own-power`` was changed from
activity of the RTL bench to activity of the bench run on those netlists.
All figures below come from that run at TT with TT parasitics, unless a row
names the earlier run.

1 Cause
=======

Before the change, ``own-power`` took its rates from a VCD of the RTL bench.
Only top-level ports, nets whose RTL name survives synthesis and register
outputs (by their ``$_DFF`` names) could be matched to the netlist, which
gave 56.5% of the partition's signal nets and 52.5% of the top's. OpenSTA
propagated the rest. The partition's abstract and the macros were read as
copies whose clock-to-output arcs were made combinational, so OpenSTA also
put the clock's rate on every net behind the copies' outputs and the FIFO's
read data. The same script on the current top views shows this for a scan
output buffer that the partition ``u_sub3`` drives:

::

    ACT scan_out_port_30/A 2.12089e+09 0.500 clock
    DRV u_sub3/scan_out[6] 2.12089e+09 0.500 clock
    cells_mw         3.531450

These nets (the output port buffers, the merge and its hold buffers, the
register block) carried 2.45 mW of the top's 3.53 mW at idle, where the
bench drives no activity at all.

2 Fix
=====

``own-power`` now builds the testbench with Verilator on the top's
``final.v`` and four copies of the partition's ``final.v``, with cell models
written from the kit's TT Liberty by ``tools/power/cells.py`` and the bench's
macro models. Every cell, macro and copy pin is traced, and
``tools/power/saif.py`` writes the power window of each run as a SAIF, which
``tools/power/saif_power.tcl`` reads with ``read_saif -scope``. The generated
combinational models were compared once with the kit's RVT Verilog models
over every input pattern, in a scratch simulation (73 functions, no
difference). The runs on the netlists gave the following lines.

::

    FIGURE activity_start_ns 258
    FIGURE activity_end_ns 15348
    FIGURE descriptors_per_kcycle 500
    BENCH PASS

The windows are those of the RTL runs (full 258 to 15,348 ns, quarter 258 to
15,342 ns, idle 310 to 4,082 ns). Every pin that OpenSTA counts was
annotated from the SAIF in every run, as shown in the following lines.

::

    PASS fct_subtable:own_power:annotated 100.00% in the lowest run (full fct_tb/dut/u_sub0; at least 95%), 177150 of 177150 pins over all runs
    PASS fct:own_power:annotated 100.00% in the lowest run (full fct_tb/dut; at least 95%), 865584 of 865584 pins over all runs

A partition run counts 59,050 pins and a top run 52,328. No net is left
unannotated, so none is named.

The run was the command of ``make own-power`` with ``OWN_POWER_WORK`` set to
``build/power_dev/final`` and the report and tables written to
``build/power_dev``. It took 16.7 minutes with two threads: 7.1 for the
Verilator build, 3.0 for the three runs and their SAIF, and 6.5 for the 15
OpenSTA sessions.

3 Results
=========

The report's summary lines are the following.

::

    PASS fct_subtable:own_power:idle_ratio 0.0431 (at most 0.15; idle 0.2094 mW, quarter 1.7297 mW, full 4.8593 mW; ...)
    PASS fct_subtable:own_power:quarter_ratio 0.3560 (at most 0.40; idle 0.2094 mW, quarter 1.7297 mW, full 4.8593 mW; ...)
    PASS fct:own_power:idle_ratio 0.1131 (at most 0.15; idle 1.9131 mW, quarter 6.5845 mW, full 16.9087 mW; ...)
    PASS fct:own_power:quarter_ratio 0.3894 (at most 0.40; idle 1.9131 mW, quarter 6.5845 mW, full 16.9087 mW; ...)

The standard-cell power of each part at the three loads is given in the
following table. The partition row is ``u_sub0``, the copy that takes the
most traffic, and the hierarchy is the top's cells plus each copy with its
own activity.

======================  =======  ==========  =======  ==========  =============
Part                    Idle mW  Quarter mW  Full mW  Idle ratio  Quarter ratio
======================  =======  ==========  =======  ==========  =============
Partition (``u_sub0``)   0.2094      1.7297   4.8593      0.0431         0.3560
Top cells alone          1.0757      1.8601   3.9235      0.2742         0.4741
Four copies              0.8374      4.7244  12.9852      0.0645         0.3638
Hierarchy                1.9131      6.5845  16.9087      0.1131         0.3894
======================  =======  ==========  =======  ==========  =============

The targets are set on the hierarchy, which passes both. The quarter ratio is
0.011 under its bar. The macros' power from their Liberty is 1.16 mW per
copy at idle, 6.33 mW for ``u_sub0`` at full load and 0.52 to 0.64 mW for
the FIFO. These figures rest on the kit's typical-only macro views and are
estimates.

The figures before and after the change are given in the following table.
The earlier run is ``own-power`` of the same layouts with RTL activity
(``build/own``, written before the top was signed off again with its new
ECO).

=============================  ===============  ===============
Figure                         RTL activity     Gate-level
=============================  ===============  ===============
Annotated from the bench       52.5 to 56.5%    100% of pins
                               of nets
Partition idle, mW             0.2142           0.2094
Partition full, mW             6.2313           4.8593
Partition ratios               0.0344, 0.3871   0.0431, 0.3560
Top cells idle, mW             3.5308           1.0757
Top cells full, mW             7.2876           3.9235
Hierarchy idle, mW             4.3874           1.9131
Hierarchy full, mW             23.4755          16.9087
Hierarchy ratios               0.1869, 0.4455   0.1131, 0.3894
=============================  ===============  ===============

4 Breakdown at idle
===================

The hierarchy's idle power by class is given in the following table, from
``own-power-breakdown.txt`` of the run.

==============================  ======  ===========  ============  ==========  ========  =====
Class                            Cells  Internal mW  Switching mW  Leakage mW  Total mW  Share
==============================  ======  ===========  ============  ==========  ========  =====
Clock buffers before any gate      129       1.0135        0.4845      0.0008    1.4988  78.3%
Other logic and repair buffers  58,632       0.0010        0.0004      0.2416    0.2430  12.7%
Registers on an ungated clock      199       0.0881        0.0015      0.0005    0.0901   4.7%
Registers on a gated clock      11,564       0.0000        0.0000      0.0335    0.0335   1.8%
Clock gates                        165       0.0276        0.0000      0.0013    0.0290   1.5%
Clock buffers behind a gate      1,064       0.0000        0.0000      0.0138    0.0138   0.7%
Hold buffers                    10,756       0.0000        0.0000      0.0048    0.0048   0.3%
==============================  ======  ===========  ============  ==========  ========  =====

Internal power is 1.130 mW, switching power 0.486 mW and leakage 0.297 mW.
The top's own cells at idle are broken down by module in the following
table. The hash and the d-left choice have no registers of their own, so
their cells count with the registers that they feed (``u_ingress``, and the
copies' command pins as ``u_sub_pins``). MBIST is ``u_mbist`` and the
partitions' March engines.

============================  ======  ========  ======
Module                         Cells  Total mW   Share
============================  ======  ========  ======
Ungated ``clk`` buffers           63    0.8462   78.7%
Ungated ``mgmt_clk`` buffers      18    0.0709    6.6%
``u_bridge``                     810    0.0357    3.3%
``u_ingress``                  4,521    0.0351    3.3%
``u_fifo``                     3,330    0.0257    2.4%
Ungated ``tck`` buffers           12    0.0209    1.9%
``u_regs``                     2,849    0.0149    1.4%
``u_tap``                        369    0.0098    0.9%
``u_merge``                    1,368    0.0070    0.7%
``u_mbist``                      262    0.0050    0.5%
Resets, ports, the rest        1,183    0.0046    0.4%
Top cells                     14,785    1.0757  100.0%
============================  ======  ========  ======

The 0.846 mW of ungated ``clk`` buffers at the top is given by branch in the
following table, grouped by instance name from ``instances.tsv`` of the idle
run. All but the FIFO's alignment buffers are BUFx24 or BUFx12 cells.

=====================================================  =======  ========
Branch                                                 Buffers  Total mW
=====================================================  =======  ========
Trunk, hub and the nine drivers of the top's gates          15    0.3740
Five subtrees of the 25 ungated core registers              17    0.2189
Delay buffers (``delaybuf_*_clk``) ahead of the gates       10    0.1850
Alignment buffers of the FIFO macros' gates                 21    0.0683
=====================================================  =======  ========

Each partition copy draws 0.2094 mW at idle. Its clock pin buffer draws
0.0257 mW. A chain of eight BUFx24 delay buffers, which latency balancing
put between the pin buffer and the three ungated registers (``wake``,
``reset`` and ``bist_start``), draws 0.1146 mW. Leakage is 0.0646 mW, 0.042
mW of it in ``u_record_stage``, and the three registers draw 0.0041 mW.
``u_root_gate`` hangs on the pin buffer's net, and everything behind it
draws leakage only.

5 Cause of the idle share
=========================

At idle 78% of the hierarchy's cell power is the clock network ahead of the
clock gates, which toggles every cycle whatever the load. It is built
mostly of BUFx24 cells, and each draws about 12 uW of internal power in
these runs. The delay buffers that the tree stage's latency balancing added
take 0.643 mW of it (34% of the idle figure). Ten stand at the top ahead of
its gates, and in each copy a chain of eight delays the clock of three
ungated registers. The five subtrees of the top's 25 ungated core registers take
0.219 mW, six times the 0.037 mW of the registers themselves. The trunk,
the hub and the nine BUFx24 that drive the top's gates take 0.374 mW.
Both targets pass, but the quarter ratio is only 0.011 under its bar.

The following changes in the clock tree scripts would cut the idle figure.
None was made here.

- Build the latency padding from small cells, or put it behind the top's
  gates. Without the 0.643 mW at every load the hierarchy would be at 0.078
  idle and 0.365 quarter.
- Clock the top's 25 ungated core registers (``u_ingress``, ``u_fifo``,
  ``u_bridge``, ``u_mbist`` and ``u_core_reset``) from one small subtree in
  place of five subtrees of BUFx24 and BUFx12 cells.
- Drive each group of gates at the top from a smaller buffer than BUFx24.
  Most of the drivers carry four or five gate clock pins.

6 Not checked
=============

The runs have no cell delays, so glitch power is left out. Power is
computed at TT only. The bench runs ``mgmt_clk`` and ``tck`` throughout, so
their ungated trees count at idle. The macro figures are estimates on
typical-only views, and the copies' pin loads at the top come from the
partition's typical abstract. Only the combinational cell models were
compared with the kit's Verilog. The sequential models and the clock gate
model are taken from the Liberty as written, and the bench's pass on the
netlists is their test. The partition was signed off with the bench before
the current one, and these runs use the bench that the top's sign-off
hashed. ``own-ir`` and ``own-macro-power`` still take the RTL bench's
activity with propagated rates and were not run again.

5 Runs B6 and L
===============

``make own-power`` on the sign-off runs of partition run B6 and top run L
(build/signoff/fct_subtable, build/signoff/fct) gave these summary lines.

::

    PASS fct_subtable:own_power:idle_ratio 0.0391 (at most 0.15; idle 0.1869 mW, quarter 1.7191 mW, full 4.7841 mW; ...)
    PASS fct_subtable:own_power:quarter_ratio 0.3593 (at most 0.40; idle 0.1869 mW, quarter 1.7191 mW, full 4.7841 mW; ...)
    PASS fct:own_power:idle_ratio 0.1091 (at most 0.15; idle 1.8343 mW, quarter 6.5701 mW, full 16.8161 mW; ...)
    PASS fct:own_power:quarter_ratio 0.3907 (at most 0.40; idle 1.8343 mW, quarter 6.5701 mW, full 16.8161 mW; ...)

Every pin of both netlists was annotated from the gate-level runs. The
standard-cell power of each part is given in the following table, in the
form of section 3.

======================  =======  ==========  =======  ==========  =============
Part                    Idle mW  Quarter mW  Full mW  Idle ratio  Quarter ratio
======================  =======  ==========  =======  ==========  =============
Partition (``u_sub0``)   0.1869      1.7191   4.7841      0.0391         0.3593
Top cells alone          1.0868      1.8962   4.0373      0.2692         0.4697
Four copies              0.7476      4.6740  12.7788      0.0585         0.3658
Hierarchy                1.8343      6.5701  16.8161      0.1091         0.3907
======================  =======  ==========  =======  ==========  =============

The hierarchy passes both targets, the quarter ratio by 0.009. At idle the
ungated clock buffers take 82% of the hierarchy's cell power (1.508 mW).
