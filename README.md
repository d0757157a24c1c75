# Isonoe-PCS

Isonoe-PCS is the energy-efficient-idle physical coding sublayer of one 800G scale-up Ethernet
port. Eight SerDes lanes at 106.25 Gb/s carry RS(544,514) codewords that the FEC and MAC
neighbor encodes and decodes. The block hunts and aligns markers on each lane, deskews the lanes
in 16 two-port SRAMs, checks the first codeword after every wake, inserts markers on transmit and
runs low-power idle (sleep, quiet, refresh, wake) behind a gated core-clock trunk. It is built in
ASAP7 at 1.0625 GHz as eight hardened lane partitions (`pcs_lane`, instances `u_lane0` to
`u_lane7`) under the top level `isonoe_pcs`.

![Routed top, cells coloured by unit](runs/isonoe_pcs-units.png)

The picture is the routed top of run r65, drawn by `make units-isonoe_pcs`, with the lanes along the
south edge and each lane's two SRAMs (grey) in the north strip. Blue is the deskew lanes, orange the
transmit distribution, green the codeword check, purple the north receive registers, yellow the
deskew control, light blue the register stages, red the clock tree, grey the hold buffers and beige
the repair buffers.

Neither level is signed off on the present RTL, whose receive and transmit repairs changed both
levels after r68. The lane was rebuilt from it (r71). Its sign-off run ends SIGNOFF OPEN, with every
item passing but the outline goal, since the repaired logic at the plan's 58% start needs 8,909 um2
against 8,700 um2 (`runs/r71-pcs_lane-repairs.rst`); its figures are recorded in
`runs/signoff.csv`, and the lane's own checks and scan shift pass. The top has not
been routed from the present RTL. Its newest routed build, r65, holds the RTL before the repairs and
ends its full sign-off run with SIGNOFF OPEN. The top built from the present RTL (r73) reached its
route stage, where the trunk, now routed before the other nets, reached its gates at 159.4 to 164.5
ps on global routes, and was stopped in its detailed route. Every failing item is on the pending list (`signoff/pending`). Release 1.0
(r48) and the builds r52 to r69 are recorded in `runs/history.rst`.

## Targets and measured results

Figures are at SS with 5% derates, from the run named in each row (`runs/runs.csv` and the records
beside it). "Sign-off" is the sign-off command's full run on that run's routed database, "flat" is
`scripts/run_checks.sh isonoe_pcs` on the routed top with both levels' netlists and parasitics, and
"bench" is the testbench on the present RTL. The top's layout figures come from r65, which holds
the RTL before the receive and transmit repairs.

| target | limit | measured | run |
|---|---|---|---|
| receive payload, north edge | at least 849 Gb/s | 849.96 Gb/s | bench, r71 sign-off |
| transmit payload, north edge | at least 849 Gb/s | 849.96 Gb/s | bench, r71 sign-off |
| wake, quiet to deskewed data, worst run | at most 2,000 ns | 990.0 ns | bench (`wake_group7`) |
| lane setup and hold, both modes, SS/TT/FF | met | setup +41.7 ps, hold +10.1 ps | r71 sign-off |
| top setup and hold, both modes | met | setup +8.2 ps at SS, hold +2.96 ps; flat passes at SS and FF | r65 sign-off and flat |
| core insertion | at most 600 ps | 496.8 to 571.6 ps | r65 flat |
| core skew across the hierarchy | at most 100 ps | 74.8 ps | r65 flat |
| trunk arrival at the eleven gates | at most 250 ps, within 20 ps | 171.6 to 180.6 ps (9.0 ps apart) at SS, 113.0 to 126.9 ps (13.9 ps apart) at FF | r65, `scripts/trunk_arrival.tcl` on the finish stage's parasitics |
| lane clocks | insertion 350 ps, skew 80 ps | pass on the routed lane; flat in the top rx 246.6 to 289.7 ps, 43.1 ps | r71; r65 flat |
| idle standard-cell power | at most 15% of full load | 6.7% (20.640 mW quiet, 306.400 mW under the workload) | r65 flat |
| static IR drop | 1.0% lane, 2.0% top | lane passes; top VSS 1.21% (8.49 mV), VDD 1.17% | r71; r63 sign-off |
| SLVT share of cells | at most 35% | lane 25.4%, top 16.3% | r71; r65 |
| lane cells | about 24,000 | 37,814 synthesized, 42,892 routed | r71 |
| top's own cells | about 18,000 | 27,824 synthesized, 37,226 routed | r65 |
| lane utilization (cell area over core) | 58% at start | 57.9% at floorplan, 68.7% routed | r71 |
| top utilization (own cells over the core left after lanes, SRAMs and halos) | 52% at start | 23.8% at floorplan, 32.8% routed | r44; r65 |
| die area | lane at most 8,700 um2, top at most 85,000 um2 | lane 8,909 um2, top 94,205 um2 | r71 lane; r65 |
| outline | about 3:1 | 485.9 x 193.9 um, 2.51:1 | r48 |
| scan chains | at most about 600 flops, one domain each | lane 12 chains of 200 to 544 (r16); top 15 core chains of 393 to 402 and one mgmt chain of 100; all 112 chains shift on the routed top (r65), the 12 lane chains on the routed lane (r71) | scan stage, r16, r65, r71 |
| lane timing model against the routed lane | within 2 ps | setup, hold and latency exact; clock-to-output within 0.70 ps at SS, 0.68 ps at TT and 0.71 ps at FF (read at the port load plus the pin's capacitance, as the top reads it) | r71 lane |

## Open items

The items below stay open. Every item is listed in `signoff/pending` with its figure and cause,
except the top's layout of the present RTL, the clean rebuild and the trim's margin, which are not
failing checks.

* The top has not been laid out and signed off with the receive and transmit repairs. r73 built
  it from the present RTL through the clock stage and the route stage's global route (no overflow;
  core setup -17.3 ps, rx -34.5 ps and hold -2.4 ps after the repairs on global routes), and it was
  stopped in its detailed route. A full `make signoff` from a clean checkout of the present
  commit is the next run.
* The lane's outline is 8,909 um2 against the 8,700 um2 goal (r71). The repairs added 2.8% to its
  cells, and held at the earlier 8,653 um2 they filled 61.3% of the free core at placement, outside
  the plan's 58% start within 2 points (r72).

* The routing check has 62 spacing markers (54 on M6, 8 on M7) on r65, each beside a trunk or spine
  wire. Eight attempts have not removed them, and `signoff/pending` and the run records list each.
  In the last (r69) the signal nets routed legally around the trunk held as fixed special wires,
  but the router stopped on a crash before it wrote the database.
* The top does not rebuild from a clean checkout (r68). Its clock stage's trunk came out at 203.7
  to 242.2 ps on global routes, against 163.9 to 169.8 ps in r52's build, and the ECO then found no
  tree-matching target within 590 ps (FLW-0044). This is not a sign-off item, so it is not in
  `signoff/pending`. The clock and route stages now route the trunk before the other nets. On
  r70's placement its gates came at 156.7 to 163.7 ps in both and the ECO's tree matching found a
  target, and on r73's at 159.4 to 164.5 ps, but no build has yet gone on through the ECO's route.
* The outline is 94,205 um2 against the 85,000 um2 goal (r52), because the SRAM height sets the
  north strip.
* The port-buffer item of the electrical check is a fault of the sign-off command, listed as a
  `tool:` row. It counts 2,125 ports whose die pin meets only a lane pin as unbuffered, although
  each lane buffers them itself (r65). `scripts/port_buffers.tcl` stands in for this item.
* The top's own cells fill 23.8% of its free core at floorplan (r44) and 32.8% routed (r65),
  against the 52% start, because the SRAM height sets the north strip.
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
