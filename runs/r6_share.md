<!-- ======================================================================= -->
<!-- r6_share.md                                                             -->
<!-- Clocked-register share of the core clock domain                         -->
<!-- ======================================================================= -->

# Clocked-register share at idle, quarter and full load

R6 of the design review sets a budget on the logic that is clocked whatever
the load. In the words of doc/design_review.rst, "the always-clocked share
must stay under 20% of full-load cell power", because the quarter-load power
ratio is about 0.25 plus 0.75 times that share. No power figure exists before
the routed netlists, so this record measures a stand-in on the RTL: the
share of core-clock register bits that receive a clock edge in an average
cycle. It counts bits, not power, and is not a power figure.

## 1 Method

Yosys reads the RTL of the top as the sign-off configuration lists it
(`read_slang`, `proc`, `flatten`), with the clock gate cell and the kit
macros as black boxes. Every flip-flop bit is traced from its clock pin back
through the chain of clock gates to a top-level port. The bits whose chain
ends at `clk` form the population. Each bit belongs to its innermost gate,
the one that drives its clock pin, or to `clk` itself when no gate is in
front of it. A root gate is the gate at the top of a chain, fed by `clk`
directly, such as `u_root_gate` of each partition. A bit under a root gate
sees an edge only when its own gate and every gate above it are open, so the
edges counted at the innermost gate already include the root gate's effect.

The bench is then built once more with a probe bound into every
`fct_clock_gate` and onto `clk` of the top. Each probe counts rising edges
inside the run's activity window, between the `activity_start_ns` and
`activity_end_ns` figures that the bench prints. The share of a run is

    share = sum over gates (bits of the gate x edges of the gate) / (population x edges of clk)

The population is given in the following table.

| Clock source                                | Register bits |
|---------------------------------------------|--------------:|
| `clk`, no gate                              |           712 |
| `clk`, gates of the top level               |         2,013 |
| `clk`, gates under the partition root gates |         8,824 |
| Core population                             |        11,549 |
| `mgmt_clk` (left out)                       |            87 |
| `tck` (left out)                            |            65 |

The 712 bits on `clk` without a gate are clocked in every cycle, so they set
the idle share (712 / 11,549 = 0.0617).

## 2 Results

The figures below come from `make share` on the RTL at a 0.943 ns period.

| Run       | Activity window  | Core cycles | Clocked-register share |
|-----------|------------------|------------:|-----------------------:|
| `full`    | 258 to 15,348 ns |      16,001 |                 0.2007 |
| `quarter` | 258 to 15,342 ns |      15,995 |                 0.1015 |
| `idle`    | 310 to 4,082 ns  |       4,000 |                 0.0617 |

The idle share is 0.0617 / 0.2007 = 31% of the full-load share, and the
quarter share is 51% of it. If cell power followed clocked register bits
alone, the always-clocked share would be above the 20% budget and the
quarter ratio above the 40% target. Cell power also holds data and
combinational terms that grow with the load, so the budget is judged on the
power reports of the routed netlists, which this record does not cover.

    $ make share
    FIGURE clocked_register_share_full 0.2007
    FIGURE clocked_register_share_quarter 0.1015
    FIGURE clocked_register_share_idle 0.0617

## 3 Checks of the script

`make share` fails when a run does not pass, when a log holds no edge count
for `clk` or for a gate that the netlist holds, when a figure line is
missing and when `SHARE_RUNS` is empty. It was run once with an unknown run
name:

    $ make share SHARE_RUNS=bogus
    share.py: run bogus did not pass (build/share/run_bogus.log)
    make: *** [mk/share.mk:52: build/share/run_bogus.figure] Error 1

## 4 Left out

The `mgmt_clk` and `tck` registers (the management side of the register
bridge and the test access port) are not counted, because R6 concerns the
core clock. Macro clock pins are not registers and are not counted; their
gates are covered by R7. The share weighs every bit alike, so it ignores the
clock tree, the gate cells, the combinational logic and data activity. The
figures come from RTL simulation, not from the netlist, and the power ratios
of R6 are not measured here.
