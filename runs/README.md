<!-- ======================================================================= -->
<!-- README.md                                                               -->
<!-- Table of runs and their records                                         -->
<!-- ======================================================================= -->

# Runs

Every run that decided something is listed in the following table, failed
ones too. Build results live under `build/` and are not kept in the
repository. Each record holds the command, lines from the reports and what
was left unchecked.

| Run | Command | Result | Record |
|---|---|---|---|
| Partition placement, run 1 | `make part-place NUM_CORES=6` | WNS -192.4 ps before repair, -1.4 ps after, 19,457 instances | fct_subtable_place.md |
| Partition placement, run 2 | `make part-place NUM_CORES=6` | one-hot slot select; WNS -150.5 ps before repair, -3.3 ps after (TNS -7.8 ps), 18,148 instances, 51.2% | fct_subtable_place.md |
| Partition early sign-off | `signoff run signoff/fct_subtable.toml --early build/fct_subtable/results/3_place.odb` | SIGNOFF PARTIAL, every early check passed after the port budgets were added | fct_subtable_place.md |
| Top placement, run 1 | `make top-place TOP_CORES=6` | WNS -68.4 ps on four scan inputs; choice cycle read +1,441 ps from a bad view | fct_place.md |
| Top placement, run 2 | same | stopped in detailed placement | fct_place.md |
| Top placement, runs 3 to 6 | same | functional WNS +22.3 ps, TNS 0, choice cycle +162.9 ps, 19,016 instances | fct_place.md |
| Top placement with the south ports moved | `make top-grt TOP_CORES=4` (routing record, run 7), then `make top-report` | functional WNS +19.1 ps, TNS 0, hold at FF +10.0 ps, choice cycle +163.2 ps, 19,029 instances | fct_route.md |
| Top clock tree and global route, first pass | `make top-cts top-grt TOP_CORES=4` | 40 chains stitched; after the tree setup at SS -1.2 ps, hold at FF +7.9 ps; global route stops with 52 overflow | fct_route.md |
| Top early sign-off | `signoff run signoff/fct.toml --early build/fct/results/3_place.odb` | SIGNOFF PARTIAL, every early check passed after port entries were added | fct_place.md |
| Partition clock tree and routing, first pass | `make part-cts part-grt part-route NUM_CORES=4` | routed with no DRC violation, 52.1%; extracted setup at SS -125.3 ps (518 endpoints), hold at FF -21.2 ps (65 endpoints) | fct_subtable_route.md |
| Partition sign-off, function checks | `signoff run signoff/fct_subtable.toml --only lock,design,bench,coverage,mutants -j 2` | every check passed, coverage 100% of lines and 99% of branches | fct_subtable_route.md |
| Partition sign-off, layout checks | `signoff run signoff/fct_subtable.toml --only ... -j 4` | slack (39 of 54 items) and slew (327.1 ps against 320 ps) fail; routing, drc, clocks, power and ir had not finished when the record was written | fct_subtable_route.md |
| Bench, first run | `signoff run signoff/fct.toml --only lock,design,bench` | 12 of 16 items passed; hazard spacing 3, fifo, reset and ecc failed | this page |
| Bench, both levels | `signoff run signoff/NAME.toml --only lock,design,bench -j 4` | every item passed, 16 at the top and 14 at the partition; `descriptors_per_kcycle` 500 | this page |
| Mutants, top, before new tests | `signoff run signoff/fct.toml --only mutants -j 4` | 22 of 30 (73.3%), below the bar of 85% | this page |
| Mutants, top | same | 27 of 30 (90%), control 17 of 20 (85%), 438 to 447 s | this page |
| Mutants, partition | `signoff run signoff/fct_subtable.toml --only mutants -j 4` | 30 of 30, control 20 of 20, 167 to 182 s | this page |
| Clocked-register share | `make share` | full 0.2007, quarter 0.1015, idle 0.0617 | r6_share.md |
| Murphi models | `make model` | see doc/models.rst | doc/models.rst |

## Bench and mutants

The first bench run failed four runs. The hazard run at spacing 3 expected a
crossing record that has no record ahead of it one cycle early, and the
interface specification was corrected to say that a crossing always takes the
second record's cycle. The reset run expected the TAP to leave
Test-Logic-Reset one edge after `trst_n` rose, ahead of the test reset's
synchronizer, and the specification now gives the edge. The fifo and ecc runs
passed once the bench's own bookkeeping and the preload format were mended.
Signoff's split build did not compile `fork ... join` blocks, which now end
with `join_none`.

Of the first mutant run's survivors, most were killed by new tests (error
injection on every subtable, bank and kind, a March sequence check at every
macro, stuck read bits in MBIST, single-bit syndromes and collisions near the
thresholds, and aborts during the MBIST drain). The partition's two
survivors were killed by a triple-bit key error and a corrected bit in a
victim. The top's survivors of the last run are given in the following
table.

| Mutant | Draw | Change | Why it survives |
|---|---|---|---|
| 10 | all | `hold_next` of the ingress inverted | the two hold entries swap roles, equivalent by symmetry |
| 16 | all | test enable of a root clock gate inverted | the gate stays open, which changes power only |
| 24 | all | reset of `update_valid` lost in `u_sub3` | the stale write falls inside a reset of four or more cycles, into a bucket that the bitmap has cleared |
| 91 | control | `busy` of a fingerprint stage stuck at 1 | the root gate stays open, which changes power only |
| 99 | control | FIFO March engine's done stuck at 1 | the partitions' engines always finish later |
| 106 | control | bit 27 of `CROSSINGS` stuck at 0 | a real survivor: the counter cannot reach 2^27 in a bench run |

Mutants 16 and 91 are unobservable at the ports, and 10, 24 and 99 are
reasoned to be equivalent. None of these was proved, and 106 stays open.

## Pictures

`fct_subtable_place.png` and `fct_place.png` are written by `make
part-image` and `make top-image` from the placed databases.
`fct_place_small.png`, shown in the README, is `fct_place.png` scaled by
`convert runs/fct_place.png -resize 800x runs/fct_place_small.png`.
