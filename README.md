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

![Routed top level with its four partitions, first pass](runs/fct_final_small.png)

## 1 Documents

| Document | Contents |
|---|---|
| doc/interface.rst | ports, registers, records, timing at the ports, hazards and resets |
| doc/plan.rst | modules, memories, pipeline, clocks, gating and test logic |
| doc/floorplan.rst, doc/floorplan_top.rst | outlines, pins, budgets and grids of both levels |
| doc/design_review.rst | review findings with their fixes and covers |
| doc/models.rst | the Murphi models and what they found |
| doc/checks.rst | the project's own checks and the inputs that make them fail |
| runs/README.rst | the table of runs and their records |

## 2 Tools

The project needs these tools on the path: `signoff` (the project's sign-off
command, whose `SIGNOFF PASS` alone counts as signed off), OpenROAD with
OpenROAD-flow-scripts in `/opt/orfs/flow`, OpenSTA (`sta`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and
`rumur` for `make model`. `.ci/run` installs the Python and Debian packages
it uses.

## 3 Commands

    make ci

The test command. It runs the reference model's tests and the tests of the
project's own checks, the testbench, coverage and mutants at both levels
through `signoff run --only lock,design,bench,coverage,mutants`, the
partition flow through global placement, `signoff run --early` on both
levels and the floorplan check.

    make part-final part-abstract top-final
    make signoff

These build both levels to GDS (the partition first, then its LEF and one
timing view a corner, then the top) and run the full sign-off of both levels
followed by the project's own checks: flat timing across the hierarchy,
insertion delay and skew, utilization, Vt mix, standard-cell power ratios,
drop at 1.25 times the storm load, macro power, scan shift through every
chain and MBIST through the TAP on the final netlists, and the four-state
reset check. `make model` runs the Murphi models. None of these is part of
CI.

## 4 RTL freeze

The RTL is frozen at commit 10c0392. Later RTL changes need a reason from a
report, a review or a failing test. The layouts on record below were built
from the RTL before the freeze (commit 039e871), as the first full pass.
The frozen RTL registers the partition's clock-gate enables and gates the
top's always-clocked registers, and has been taken through global route at
the partition only (runs/fct_subtable_grt2.rst).

## 5 Targets and results

The status of each target is given in the following table. Timing figures
are from the recorded sign-off runs on the routed first pass (extracted
parasitics, 5% derates, every mode at SS, TT and FF); paths through the
banks and FIFO macros rest on their typical-only views and are estimates.
The top's figures rest on the routed partition's abstract.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack at 0.943 ns | at least 0 | partition -125.3 ps at SS (518 endpoints); top -75.6 ps at SS (12) | recorded sign-off runs, build/signoff/fct_subtable and build/signoff/fct |
| Hold slack | at least 0 | partition -22.3 ps at SS, -21.2 ps at FF; top -18.9 ps at FF | same |
| Slew | at most 320 ps | partition 327.1 ps (2 pins); top 493.4 ps (169 pins) | same |
| Insertion delay from the corner, skew | at most 595 ps, 100 ps | 686.9 ps at SS (skew 57.5 ps), 417.2 ps at FF (skew 37.9 ps) | `make signoff-own` (build/own) |
| Flat setup and hold across the hierarchy | at least 0 | setup -105.3 ps at SS (func, 1,071 endpoints, the copies' bank reads); hold -20.0 ps at SS, -18.9 ps at FF | same |
| Static drop at 1.25 times the storm load | at most 3% | partition 0.33% (VDD); top and partition VDD 2.67%, VSS not solved (see section 6); maps runs/fct_ir_map.png, runs/fct_subtable_ir_map.png | same |
| Macro power against the requirement's charge (R7) | at most 1.0 | banks 1.45, FIFO macros 2.46 (the kit's views) | same |
| Drop in sign-off, storm run | partition 0.8%, top 1.6% | partition 0.19%; top not measured | recorded sign-off runs |
| Idle and quarter-load cell power | at most 15% and 40% of full | partition 3.3% and 37.9% (estimate, 57% of nets annotated); top 38.0% and 57.0% (the RTL before the freeze, with 712 ungated register bits) | `make signoff-own` |
| SLVT share of instances | at most 28% | partition 18.5%; top 10.6%, whole hierarchy 16.9% of 81,934 | same |
| Partition utilization | 54% | 52.1% | same |
| Synthesized cells | at most 44,000 and 30,000 | partition 12,017, top 10,977 | sign-off size check |
| Placed instances, whole hierarchy | about 103,000 (estimate) | 106,139: 4 x 20,544 (16,183 cells, 4,352 taps, 9 macros) and the top's 23,963 (17,202 cells, 6,753 taps, 8 macros) | routed databases |
| SRAMs | 40 | 40 (36 banks, 4 FIFO macros) | same |
| MBIST through the TAP, final top netlist | passes | passes: done after 3,450 cycles, no fail bit; with a stuck bit in u_sub1 memory 3 it fails and names that memory | `make own-mbist-tap` (build/gls/mbist_tap/simulation.log), `make mbist-tap-fault` |
| Scan shift through every chain, final netlists | no wrong bit | partition 8 of 8 chains, top 40 of 40 (0 of 23,258 bits wrong) | `make own-scan-shift` |
| DRC, LVS | clean | partition 0 and pass; top M6 spacing and bend markers where the top's supply vias land on the partitions' M6 pins (178 in 306 of 1,530 sampled windows), and an LVS short and open on the supply | recorded sign-off runs |
| Descriptors per 1,000 cycles | at least 500 | 500 | bench, both levels |
| Coverage, lines and branches | at least 90% | top 99.2% and 93.4%, partition 100% and 99.1% (frozen RTL) | `signoff run --only coverage` |
| Mutants caught, all and control | at least 85% and 70% | top 93.3% and 90%, partition 100% and 95% (frozen RTL) | `signoff run --only mutants` |
| Clocked-register share, idle / quarter / full | stand-in for R6 | 0.0029 / 0.0541 / 0.1837 (frozen RTL) | `make share` (runs/r6_share.rst) |

## 6 Open items

No level is signed off. Every miss of the recorded runs stands in
`signoff/pending` with its figure and cause, and the own checks' misses
under their own keys. The main ones are these.

- Clock-gate enables fed straight from input ports miss setup: in the
  partition (`cmd_valid`, `cmd_insert`, `lk_valid`, `cfg_we`, -125.3 ps) and
  at the top (`exp_tready` into the FIFO read gates, -75.6 ps). The frozen
  RTL opens the partition's gates from registers, which took the partition
  from -133.8 ps to -70.9 ps at global route, where the record stage's bank
  reads now lead. `exp_tready` and the root gate's `bist_run` are still
  taken from their pins.
- Hold misses of up to 22 ps remain at both levels, because no hold repair
  ran on routed wires and no ECO was made.
- The south ports cross `u_sub1` on 141 um of M7 with no room for a
  repeater, which gives slews of up to 493 ps. This follows from the plan's
  port placement.
- The top's grid leaves the VSS rail of the bottom row in the west strip and
  the channel unconnected, the merged GDS shows a VDD to VSS short through
  `u_sub0` and `u_sub1`, the top's M6 to M7 supply vias on the partitions'
  M6 pins break M6 spacing and bend rules, and the bump feed points that
  the grid script writes miss its M9 straps, so sign-off could not measure
  the top's drop. The own check, which takes the bump points with the pad's
  size, reads 2.67% on VDD and cannot solve VSS.
- The partition's insertion delay (384 ps mean at SS) is over its 300 ps
  share of the 595 ps budget.
- The kit's bank view charges 1.45 times the requirement's macro power on
  the storm run (R7), which the design cannot change.
- Mutant survivors on the frozen RTL (CI's run): top 16, 24, 93 and 104,
  partition 102. Mutants 93 and 102 hold a gate enable open, which only adds
  clock edges, and 16 and 24 are reasoned unobservable at the ports; none is
  proved. Mutant 104 (the FIFO March engine's `done_q` stuck at 1) needs a
  better MBIST test.
- The partition's instance count is below its estimate with `SLOTS` at its
  largest value (16,183 standard cells against about 22,000 instances).

The full list with reasons is in runs/README.rst, the run records and
doc/design_review.rst.
