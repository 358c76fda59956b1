# Ventotene-FCT

Ventotene-FCT is a d-left flow counter table for one router packet pipe, in
ASAP7 at 1.06 GHz (0.943 ns). Four subtables of 256 buckets with four slots
each hold a fingerprint, the full flow key, byte and packet counts, the last
time seen and flags, every word protected by SEC-DED. Each descriptor looks
up all four subtables, updates the matching flow or inserts it into the
least-loaded subtable, and exports records for evictions, key collisions and
threshold crossings on an AXI4-Stream port through a 128-entry FIFO.

The block has two levels. The top level `fct` holds the descriptor input,
hashing, the d-left choice, the record merge, the export FIFO, the register
bridge, the TAP and the MBIST sequencer. The partition `fct_subtable` holds
one subtable with its nine SRAMs and is hardened once and placed four times
(`u_sub0` to `u_sub3` in R0, MX, MY and R180).

![Placed top level with its four partitions](runs/fct_place_small.png)

## 1 Documents

| Document | Contents |
|---|---|
| doc/interface.rst | ports, registers, records, timing at the ports, hazards and resets |
| doc/plan.rst | modules, memories, pipeline, clocks, gating and test logic |
| doc/floorplan.rst, doc/floorplan_top.rst | outlines, pins, budgets and grids of both levels |
| doc/design_review.rst | review findings with their fixes and covers |
| doc/models.rst | the Murphi models and what they found |
| doc/checks.rst | the project's own checks |
| runs/README.rst | the table of runs and their records |

## 2 Tools

The project needs these tools on the path: `signoff` (the project's sign-off
command, whose `SIGNOFF PASS` alone counts as signed off), OpenROAD with
OpenROAD-flow-scripts in `/opt/orfs/flow`, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and `rumur` for
`make model`. `.ci/run` installs the Python and Debian packages it uses.

## 3 Test command

    make ci

It runs the reference model's tests, the project's own checks, the
testbench at both levels through `signoff run --only lock,design,bench`,
the partition flow through global placement, `signoff run --early` and the
floorplan check. `make model` runs the Murphi models and is not part of CI.

## 4 Targets and results

The status of each target is given in the following table. Timing figures
come from placement with estimated parasitics and ideal clocks, at the slow
corner with 5% derates and the locked uncertainty. The top's figures rest on
the partition's placement-stage abstract and the macros' single nominal
views, so they are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition setup slack at 0.943 ns, placed | at least -47 ps | -3.3 ps (TNS -7.8 ps) | partition placement, run 2 (runs/fct_subtable_place.rst) |
| Top setup slack at 0.943 ns, placed | at least -47 ps | +19.1 ps (TNS 0), hold at FF +10.0 ps | top placement with the moved south ports (`make top-report`, runs/README.rst) |
| Choice cycle slack, placed | at least -47 ps | +163.2 ps | same |
| Partition placed instances | about 22,000 (estimate) | 18,148 | partition placement, run 2 |
| Top placed instances | about 15,000 (estimate) | 19,029, of which 12,268 standard cells | same |
| Partition cells | at most 44,000 | 13,787 standard cells placed | partition placement, run 2 |
| Top cells | at most 30,000 | 12,268 standard cells placed | same |
| Partition utilization | 54% after routing | 51.2% after placement | partition placement, run 2 |
| Descriptors per 1,000 cycles | at least 500 | 500 | bench, both levels |
| Mutants caught, all / control | at least 85% / 70% | top 90% / 85%, partition 100% / 100% | mutants (runs/README.rst) |
| Clocked-register share, idle / quarter / full | stand-in for R6 | 0.0617 / 0.1015 / 0.2007 | `make share` (runs/r6_share.rst) |
| Partition after routing, first pass | signed off | routed, setup -125.3 ps at SS, hold -21.2 ps at FF, slew 327.1 ps against 320 ps | partition routing (runs/fct_subtable_route.rst) |
| Top clock tree, routing, GDS, power, IR, full sign-off | signed off | not yet run to the end | |

## 5 Closed and open

The testbench passes every run at both levels, the partition and the top are
placed at 0.943 ns within 5% of the period, `SLOTS` is set to 4 and the
Murphi models pass. These items remain open:

- No level is signed off. The partition went through a first pass of clock
  tree and routing with setup and hold misses; five clock-gate enables fed
  straight from input ports miss setup by 50 to 128 ps and need registering
  in the RTL or new budgets. The top has not been routed, and neither level
  has had a complete sign-off run.
- The top's scan chains are not stitched, and no chain has been shifted in
  simulation. The partition's eight chains are stitched and were traced in
  the database only.
- The 712 register bits of the top on the ungated core clock give an idle
  clocked-register share of 31% of the full-load share. If power follows,
  the budget of review finding R6 is missed.
- Top mutant 106 (bit 27 of `CROSSINGS`) survives because no bench run can
  reach the count, and mutants 10, 16, 24, 91 and 99 are reasoned, not
  proved, to be equivalent or unobservable at the ports.
- The partition is 3,852 instances below its estimate with `SLOTS` at its
  largest value, and the top's standard cells are 2,732 below theirs.

The full list with reasons is in runs/README.rst and doc/design_review.rst.
