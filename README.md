# Isonoe-PCS

Isonoe-PCS is the energy-efficient-idle physical coding sublayer of one 800G scale-up Ethernet
port. Eight SerDes lanes at 106.25 Gb/s carry RS(544,514) codewords that the FEC and MAC
neighbor encodes and decodes. The block hunts and aligns markers on each lane, deskews the lanes
in 16 two-port SRAMs, checks the first codeword after every wake, inserts markers on transmit and
runs low-power idle (sleep, quiet, refresh, wake) behind a gated core-clock trunk. It is built in
ASAP7 at 1.0625 GHz as eight hardened lane partitions (`pcs_lane`, instances `u_lane0` to
`u_lane7`) under the top level `isonoe_pcs`.

![Routed top, cells coloured by unit](runs/isonoe_pcs-units.png)

The picture is the routed top of run r75, drawn by `make units-isonoe_pcs`, with the lanes along the
south edge and each lane's two SRAMs (grey) in the north strip. Blue is the deskew lanes, orange the
transmit distribution, green the codeword check, purple the north receive registers, yellow the
deskew control, light blue the register stages, red the clock tree, grey the hold buffers and beige
the repair buffers.

Neither level is signed off. Both were built from the present RTL in one `make views` from a clean
build folder, the lane as r74 and the top on it as r75. The lane's sign-off run ends SIGNOFF OPEN,
with every item passing but the outline goal (8,901 um2 against 8,700 um2), and its own checks and
scan shift pass (`runs/r74-pcs_lane-sleep-hunt.rst`). The top is routed to GDS but not closed, and
its sign-off run ends SIGNOFF FAIL on the slack, clocks and electrical items, now pending (a rerun
of those three checks ends each OPEN): its core clock reaches 661.6 ps against 600 ps with 146.8 ps
of skew, 96 north receive registers lie up to 101.1 ps from the ports' mean clock arrival against
47.1 ps, two clock pins reach 217.5 ps of slew, hold misses by 7.7 ps at FF on 20 SRAM write-data
pins, and three pins miss the slew limit (`runs/r75-isonoe_pcs-sleep-hunt.rst`). The clock stage's
leaf lift put one spine tree about 40 ps after the others, and the other misses came with the ECO
that had to follow it. Both runs wrote their figures to `runs/signoff.csv`, and every failing item
is on the pending list (`signoff/pending`). Release 1.0 (r48) and the builds r52 to r69 are recorded
in `runs/history.rst`.

## Targets and measured results

Figures are at SS with 5% derates, from the run named in each row (`runs/runs.csv` and the records
beside it). "Sign-off" is the sign-off command's full run on that run's routed database, "flat" is
`scripts/run_checks.sh isonoe_pcs` on the routed top with both levels' netlists and parasitics, and
"bench" is the testbench on the present RTL.

| target | limit | measured | run |
|---|---|---|---|
| receive payload, north edge | at least 849 Gb/s | 849.96 Gb/s | bench, r74 and r75 sign-off |
| transmit payload, north edge | at least 849 Gb/s | 849.96 Gb/s | bench, r74 and r75 sign-off |
| wake, quiet to deskewed data, worst run | at most 2,000 ns | 990.0 ns | bench (`wake_group7`) |
| wake after a SLEEP marker and a quiet of random words, from the first WAKE marker | at most 2,000 ns | 873.4 ns (200 words), 562.8 ns (1,800 words) | bench (`lowpower`) |
| lane setup and hold, both modes, SS/TT/FF | met | setup +21.7 ps, hold +13.2 ps | r74 sign-off |
| top setup and hold, both modes | met | setup met at SS; hold -7.7 ps at FF on 20 SRAM write-data pins; flat passes at SS, hold -4.6 ps at FF | r75 sign-off and flat |
| core insertion | at most 600 ps | 514.8 to 661.6 ps (missed) | r75 flat |
| core skew across the hierarchy | at most 100 ps | 146.8 ps (missed) | r75 flat |
| trunk arrival at the eleven gates | at most 250 ps, within 20 ps | 195.7 to 220.2 ps (24.5 ps apart, missed) at SS, 135.8 to 162.6 ps (26.8 ps apart) at FF | r75, `scripts/trunk_arrival.tcl` on the finish stage's parasitics |
| lane clocks | insertion 350 ps, skew 80 ps | pass on the routed lane and flat in the top | r74; r75 flat |
| idle standard-cell power | at most 15% of full load | 6.1% (20.315 mW quiet, 334.185 mW under the workload) | r75 flat |
| static IR drop | 1.0% lane, 2.0% top | lane 0.39% (2.75 mV); top passes | r74 and r75 sign-off |
| SLVT share of cells | at most 35% | lane 25.2%, top 15.9% | r74; r75 |
| lane cells | about 24,000 | 37,732 synthesized, 42,649 routed | r74 |
| top's own cells | about 18,000 | 27,823 synthesized, 37,370 routed | r75 |
| lane utilization (cell area over core) | 58% at start | 57.9% at floorplan, 68.5% routed | r74 |
| top utilization (own cells over the core left after lanes, SRAMs and halos) | 52% at start | 23.1% at floorplan, 32.2% routed | r75 |
| die area | lane at most 8,700 um2, top at most 85,000 um2 | lane 8,901 um2, top 96,599 um2 | r74; r75 |
| outline | about 3:1 | 492.8 x 196.0 um, 2.51:1 | r75 |
| scan chains | at most about 600 flops, one domain each | lane 12 chains of 200 to 544 (r16); top 15 core chains of 393 to 402 and one mgmt chain of 100; all 112 chains shift on the routed top (r75), the 12 lane chains on the routed lane (r74) | scan stage, r16, r74, r75 |
| lane timing model against the routed lane | within 2 ps | setup, hold and latency exact; clock-to-output within 0.74 ps at SS, 0.73 ps at TT and 0.75 ps at FF (read at the port load plus the pin's capacitance, as the top reads it) | r74 |

## Open items

The items below stay open. Every item is listed in `signoff/pending` with its figure and cause,
except the trim's margin, which is not a failing check.

* The top's core clock (r75). Flat over both levels the core clock reaches its registers at 514.8
  to 661.6 ps, against 600 ps, with 146.8 ps of skew against 100 ps. The clock stage's leaf lift
  raised every leaf of `core_spine9_tap2`'s tree below the tree's 90th percentile, and its tree
  came out at 467.6 to 599.5 ps (mean 511.7 ps) on global routes, about 40 ps after the other
  trees, so every tree was matched to it. On the extracted routes the ECO then found no match within
  590 ps (FLW-0044), since that tree had no match buffer to take out; it now takes out the lift
  buffer ahead of a late leaf (commit af4bfcd), which let it go on, but the trees stayed apart.
  The hold misses (-7.7 ps at FF on 20 SRAM write-data pins, -4.6 ps flat) and three pins at 0.339
  ns against the 0.32 ns slew limit came with it, after the ECO's route. The fix belongs in the
  clock stage's lift, followed by a rebuild from the clock stage.
* The trunk reaches the eleven gates 24.5 ps apart at SS on the finish stage's parasitics (r75),
  against 20 ps, although the clock stage balanced it to 6.5 ps on global routes; the gates of
  lanes 4 to 7 come about 15 ps before the others. The report's own extraction reads 1.7 ps.
* The lane's outline is 8,901 um2 against the 8,700 um2 goal (r74). The repairs added 2.8% to its
  cells, and held at the earlier 8,653 um2 they filled 61.3% of the free core at placement, outside
  the plan's 58% start within 2 points (r72).
* The routing check has 54 spacing markers on M6 on r75 (62 on r65), each beside a trunk or spine
  wire. Eight attempts have not removed them, and `signoff/pending` and the run records list each.
* The outline is 96,599 um2 against the 85,000 um2 goal (r75), because the SRAM height sets the
  north strip and the lane sets the width.
* The port-buffer item of the electrical check is a fault of the sign-off command, listed as a
  `tool:` row. Run again on r75, it counts 2,115 ports whose die pin meets only a lane pin as
  unbuffered, although each lane buffers them itself. `scripts/port_buffers.tcl` stands in for
  this item and passes.
* The top's own cells fill 23.1% of its free core at floorplan and 32.2% routed (r75), against the
  52% start, because the SRAM height sets the north strip.
* The trim's hold margin on the north ports is measured, not derived. The sign-off counts those
  delays from its own register near the mean and weighs TT, which the trim's session does not load
  (r62: 14 ps apart at FF), so the trim holds input-port paths to 16 ps more hold.

Closed items, among them the lane's earlier sign-off and the top's earlier timing, skew, drop and drc
misses, are listed with the runs that closed them in `runs/history.rst`.

## Building and testing

The test command, which CI runs, is `bash .ci/run`. It runs the sign-off command's lock, design,
bench, coverage and mutants checks at both levels, the lane's flow through global placement and the
scan stage, the early sign-off of both levels, the floorplan and chain check, the Gray-bound check,
a shift through every lane chain and the four-state simulation.

The flow runs one stage a make target (synth, floorplan, power, gpl, scan, place, cts, route, eco,
trim, finish, views), for example `make gpl-pcs_lane` or `make route-isonoe_pcs`. A stage reruns
when the content of its inputs changes. `THREADS` sets the thread count and `CPUS` the processors
that the tools are pinned to. `make views` builds the hand-off views of both levels (GDS, netlist,
SPEF, SDC, and the lane's LEF and Liberty at SS, TT and FF). `make signoff` rebuilds every level to
GDS and runs the sign-off command and the project's own checks (`scripts/run_checks.sh`, the scan
shift, the trunk arrival report and the four-state simulation). Products go to `build/`.

The layouts r74 and r75 come from `make views THREADS=7 CPUS=7-13` in an empty build folder, with
the flow of commit af4bfcd.

The project needs these tools, as installed on the build machine: the sign-off command `signoff`,
OpenROAD, OpenSTA, Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout's Python module and
the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. Only SIGNOFF PASS from
`signoff run signoff/pcs_lane.toml` or `signoff run signoff/isonoe_pcs.toml` signs a level off.

## Repository

| path | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes and test plan (reStructuredText) |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the SRAM model |
| `model/` | reference model, the testbench's scoreboard |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDCs by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one a stage, with per-level settings |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `scripts/` | the project's own checks and the congestion map |
| `runs/` | run table, run records, build history, sign-off record, cell counts and layout pictures |
| `tests/cases/` | planted faults, each with the command that shows a check failing on it |
| `tests/tx_levels/` | transmit FIFO levels of lanes restarted by a tx reset, at nine sets of tx phases |
