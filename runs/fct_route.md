<!-- ======================================================================= -->
<!-- fct_route.md                                                            -->
<!-- Scan chains, clock tree and global route of the top                     -->
<!-- ======================================================================= -->

# fct scan chains, clock tree and global route at SS

The top continues from its placed database. The scan chains are stitched by
location, the clock tree is built from the south-west corner, setup and hold
are repaired at SS and FF against the built tree, and the design is routed
globally. The partition is read as the abstract of its placed database, with
no tree of its own. Its registers are timed with a clock latency taken from
the partition's clock-tree stage, and the partition's clock-tree stage was
still in progress. Every figure below is therefore an estimate. Slack is
read in the functional mode at one corner a session, as sign-off reads it,
with placement parasitics after the tree.

## 1 Runs

Seven runs went through the tree and global routing. The changes and their
results are given in the following table.

| Run | Change | Result |
|-----|--------|--------|
| 1 | chains, tree, delay chains ahead of the FIFO gates removed as in the partition | killed in repair, FIFO read gates at -276 ps |
| 2 | FIFO gates moved onto the beat gate's branch, every chain net repaired | SS setup -29.3 ps; global route killed after 12 min in overflow over `u_sub1` |
| 3 | clock pins over 60 ps buffered, global route allowed to end with overflow | overflow 25,126; the stage stops in its incremental step |
| 4 | partition LEF without the M6 obstruction, M6 closed by the top (from the abstract) | overflow 4,777 |
| 5 | strip-foot logic moved to the spine | overflow 70 |
| 6 | south ports clear of the M7 straps by one pitch (from global placement) | overflow 50; SS setup -0.4 ps |
| 7 | clearance of one GCell (from global placement) | overflow 52; SS setup -1.2 ps; the figures of section 3 |

## 2 Cause and fix

### 2.1 Scan chains

`flow/fct/scan_chains.tcl` runs ahead of the tree. Chains 0 to 31 pass
through the partitions: `scan_in[8k+j]` already reached `u_sub<k>/scan_in[j]`
through the spine buffers of placement, and each `u_sub<k>/scan_out[j]` is now
joined to `scan_out[8k+j]` by odb, with the tie cell that held the port low
removed. The top's own scan flops are split by the port that their clock
comes from, through buffers and clock gates. The core clock's flops form
chains 32 to 38 and the management clock's flops chain 39. Each chain is a
sector around the foot of the spine above the scan ports, run out and back
in bands of 5 um. The test access port's flops (clock `tck`, 77 plain flops)
and the synchronizer first stages are plain flops and are in no chain, so no
chain ends on a first stage.

Every chain end gets a buffer at the foot of the spine straight above its
port, and every net that gained a scan input is repaired with a length limit
of 180 um, while every other net is held. The chains are given in the
following table.

| Chains | Clock | Top flops a chain | Through |
|--------|-------|-------------------|---------|
| 0 to 31 | `clk` | none | `u_sub<k>` chain `j`, 2,208 partition flops in 8 chains, longest 276 |
| 32 to 38 | `clk` | 387, 388, 388, 387, 388, 388, 388 | top only |
| 39 | `mgmt_clk` | 83 | top only |

The project's floorplan check reads the stitched database as it should:

    PASS  scan         40 chains, longest 388 flops, one domain each

### 2.2 Partition clock latency

The placed partition's views time its registers at its clock pin. The tree
stages read copies of them (`flow/fct/tree_view.py`, `make top-cts`) in which
every arc from the clock is moved by the mean register clock arrival of the
partition's clock-tree stage, 419.2 ps at SS and 238.4 ps at FF, and which
give that latency as the clock-tree path. The tree builder reads the path as
the partition's insertion delay. It put the four partitions on a macro tree
with the 20 clock gates and added 88 delay buffers ahead of the register
tree, so the top's registers are clocked with the partitions' registers.

In propagated mode OpenSTA uses the moved arcs and ignores the clock-tree
path (checked on the placed top: `st_load[0]` of `u_sub2` moved from 205.8 to
646.0 ps, the latency with its 5% derate).

### 2.3 FIFO clocks

The FIFO macros' clock pins are taken off their gates before the tree and put
back after it. Removing the delay chains ahead of the gates, as the partition
does, also removed a chain that fed other gates too, and 676 registers moved
to about 410 ps. The gates are instead moved onto the clock net of the FIFO's
beat gate, which the tree put just ahead of the registers, and branches left
without a load are removed. An ICGx1 gave the macros' read clock pins 290 ps
of slew at SS, and the test data output flop 235 ps, so every clock pin over
60 ps gets a buffer beside it (7 in run 7).

### 2.4 M7 over the partitions

Global routing first overflowed over `u_sub1` on every south-window net,
with no capacity in either direction there. The router blocks the layer above
a block's topmost obstruction. A scratch design with one copy of the
partition shows it on the GCell usage at the block's centre:

| Partition LEF | M6 used | M7 used |
|---------------|---------|---------|
| obstruction M1 to M6 (as written) | 9 of 9 | 8 of 8 |
| obstruction M1 to M5 | 6 of 9 | 0 of 8 |
| obstruction M1 to M5, M6 obstruction in the top's database | 9 of 9 | 0 of 8 |

`flow/fct/abstract.tcl` now leaves the M6 obstruction out of the LEF, and
`flow/fct/route.tcl` closes M6 over each copy at the top before global
routing. The M7 resources grew from 688,690 to 3,545,262. The timing views
came out identical, so only the LEF changed.

### 2.5 South-window logic and ports

The remaining overflow was horizontal over `u_sub1`, on the register port
and test nets. Placement had left 571 cells of that logic at the foot of the
west strip, and each of their port nets had to cross `u_sub1` sideways.
`flow/fct/tree.tcl` moves them up to the foot of the spine over the ports'
window before the chains are stitched (584 cells in run 7, largest
legalization move 2.6 um). The overflow fell from 4,777 to 70.

The 70 left were single GCells of sideways steps over `u_sub1`, some beside
the M7 supply straps, for example `reg_wdata[5]` at x 29.07 um beside the
strap at 28.728 to 29.272 um. `flow/fct/pins.tcl` now places the south ports
on M7 tracks clear of the straps, evenly over x 15.0 to 112.9 um. That did
not help: 50 with one pitch of clearance and 52 with one GCell. The steps
that remain lie in rows at y 0 to 4.6, 34.8 and 53.0 um, across x 15 to
111 um, on scan, register data and address nets. The only supply shapes in
the row at 53.0 um are the straps and their vias down to the partition's M6
pins, and the cause was not found.

## 3 Results

The figures before and after the tree are given in the following table,
in the functional mode. Placement is run 6 of the placement record, with
ideal clocks.

| Figure | Placement | Tree, run 7 |
|--------|-----------|-------------|
| Setup WNS / TNS at SS | +22.3 / 0 ps | -1.2 / -1.7 ps (3 endpoints) |
| Setup WNS at FF | not measured | +144.2 ps |
| Hold WNS at FF | +10.5 ps | +7.9 ps |
| Hold WNS at SS | not measured | +10.1 ps |
| Choice cycle, `cmd_valid` / `cmd_insert`, SS | +162.9 / +209.7 ps | +137.0 / +185.5 ps |
| Top register clock arrival, SS, min / mean / max | ideal | 641.4 / 673.1 / 725.8 ps |
| Top register clock arrival, FF, min / mean / max | ideal | 387.1 / 405.9 / 443.2 ps |
| Spread of the top's register arrivals, SS / FF | ideal | 84.5 / 56.1 ps |
| Partition clock pins, SS / FF | ideal | 261.9 to 264.7 / 171.2 to 173.7 ps |
| Partition registers with the estimate, SS / FF | ideal | about 681 to 684 / 410 to 412 ps |
| Worst clock pin slew, SS / FF | ideal | 63.2 / 30.6 ps |
| Hold buffers | none | 1,299 |
| Global route overflow | not routed | 52 |

The failing endpoints are the read gates of three FIFO macros, enabled from
`exp_tready`. A gate is clocked at 531.6 ps, on the beat gate's branch, and
the port's 470 ps outside count from the register nearest the mean, at
712.8 ps:

    u_fifo.g_macro[3].u_regfile.u_read_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1373.82 1375.05   -1.23 (VIOLATED)

In the flow's own view, with both corners loaded and scan enable free, the
repair after the tree ended at -21.0 ps on the same gates. The partitions'
registers come about 10 ps after the top's mean at SS and 5 ps after it at
FF. `report_clock_skew` counts the partitions' clock pins as sinks (504.6 ps
in run 6), which is not the skew of any register pair.

The insertion delay from the corner reaches about 680 ps at SS, above the
595 ps that the floorplan document allows. The top's trunk takes 262 to
265 ps to the partitions' pins, against 255 planned, and the partition's own
tree takes 419 ps against its share of 300 ps.

The final congestion report of run 7 reads:

    M2              736933        149869           20.34%             0 /  0 /  0
    M6              457670         72756           15.90%             1 /  0 / 52
    M7             2395490         42719            1.78%             0 /  0 /  0
    Total          5967504        588510            9.86%             1 /  0 / 52

## 4 Commands

The commands behind the figures are given in the following table.

| Figure | Command |
|--------|---------|
| Partition views and LEF | `make top-grt TOP_CORES=4`, which starts from `top-abstract` after a change to `flow/fct/abstract.tcl` |
| Placement, chains, tree and repair | `make top-cts TOP_CORES=4`, log `build/fct/logs/4_1_cts.log` |
| Setup, hold, clock arrivals and slew | `make top-slack TOP_STAGE=4_cts TOP_CORNER=slow TOP_CORES=2`, and `TOP_CORNER=fast`, reports `slack_4_cts_*` |
| Chains | `python3 tools/check_floorplan.py fct --settings flow/fct/config.mk --limits signoff/fct.limits.toml --odb build/fct/results/4_cts.odb` |
| Overflow | `make top-grt TOP_CORES=4`, `build/fct/reports/congestion.rpt` and the stage log |
| Router's blocked layer | a scratch session on one partition copy with LEF variants, by hand |

## 5 Failed or unchecked

* Every figure rests on the partition's placement-stage views with an
  estimated tree latency. The partition's own clock-tree stage had setup
  misses at its ports when the estimate was read. A routed abstract will
  change the latency, and with it the balance and the hold repair.
* Global routing still ends with overflow, so the stage stops (GRT-0116)
  without `5_1_grt.odb`, and no timing at global route exists. Detailed
  routing was not started.
* The FIFO read gates miss setup by up to 1.2 ps at SS and the flow's
  repair ends at -21.0 ps. Useful skew on the gates or a registered `exp_tready` was not
  tried.
* The insertion delay is about 85 ps over the floorplan document's budget.
* The port placement clear of the straps did not reduce the overflow and
  can be reverted. It was kept because run 7 was built with it.
* The test data output flop and the FIFO read clocks needed clock pin
  buffers. Clock pin slew was read on registers and macros at SS and FF
  only, not at the typical corner that sign-off limits to 60 ps, and not on
  clock gates (the FIFO read gate's clock pin has 86.7 ps at SS).
* The strip-foot move and the port placement change the floorplan document's
  statements on the south window. Placement itself still puts that logic at
  the strip foot.
* Shift-mode timing, the chains' flush and the partition's pin access by the
  detailed router are unchecked.
