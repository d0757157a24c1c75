# Isonoe-PCS

Isonoe-PCS is the energy-efficient-idle physical coding sublayer of one 800G scale-up Ethernet
port. Eight SerDes lanes at 106.25 Gb/s carry RS(544,514) codewords that the FEC and MAC
neighbor encodes and decodes. The block hunts and aligns markers on each lane, deskews the lanes
in 16 two-port SRAMs, checks the first codeword after every wake, inserts markers on transmit and
runs low-power idle (sleep, quiet, refresh, wake) behind a gated core-clock trunk. It is built in
ASAP7 at 1.0625 GHz as eight hardened lane partitions (`pcs_lane`, instances `u_lane0` to
`u_lane7`) under the top level `isonoe_pcs`.

![Routed top, cells coloured by unit](runs/isonoe_pcs-units.png)

The picture is the routed top of run r82, drawn by the scripts of `make units-isonoe_pcs`, with the lanes along the
south edge and each lane's two SRAMs (grey) in the north strip. Blue is the deskew lanes, orange the
transmit distribution, green the codeword check, purple the north receive registers, yellow the
deskew control, light blue the register stages, red the clock tree, grey the hold buffers and beige
the repair buffers.

Neither level is signed off. The lane is r80's layout, which r81 built again by make in an empty
build folder (`runs/r81-repeat.rst`); its RTL has not changed since. The top was laid out again on
the present RTL as r82 (`runs/r82-rebuild.rst`), by make from synthesis on, after the wake sequencer
began to count a core reset as a low detect. The lane's sign-off run ends SIGNOFF OPEN, with every
item passing but the outline goal (8,982 um2 against 8,700 um2). The top is routed to GDS with setup
and hold met at every corner in both modes (+10.3 ps at SS, +0.1 ps at FF) and slew met. Flat over
both levels the core sinks are reached at 492.7 to 576.4 ps, within 600 ps, with 83.7 ps of skew
against 100 ps. The top's sign-off run ends SIGNOFF OPEN, with slack, clocks, slew, drc, lvs, bench
and mutants passing, and is open on 36 spacing markers beside the trunk and spine wires, on the
outline, on the lane's outline goal and on the port-buffer item, which is a fault of the sign-off
command (`tool:` row). Both runs wrote their figures to `runs/signoff.csv`. Every miss is on the
pending list (`signoff/pending`).
Release 1.0 (r48) and the builds r52 to r69 are recorded in `runs/history.rst`.

## Targets and measured results

Figures are at SS with 5% derates, from the run named in each row (`runs/runs.csv` and the records
beside it). "Sign-off" is the sign-off command's full run on that run's routed database, "flat" is
`scripts/run_checks.sh isonoe_pcs` on the routed top with both levels' netlists and parasitics, and
"bench" is the testbench on the present RTL.

| target | limit | measured | run |
|---|---|---|---|
| receive payload, north edge | at least 849 Gb/s | 849.96 Gb/s | bench, r82 sign-off |
| transmit payload, north edge | at least 849 Gb/s | 849.96 Gb/s | bench, r82 sign-off |
| wake, quiet to deskewed data, worst run | at most 2,000 ns | 990.0 ns | bench (`wake_group7`) |
| wake after a SLEEP marker and a quiet of random words, from the first WAKE marker | at most 2,000 ns | 873.4 ns (200 words), 562.8 ns (1,800 words); 562.8 to 874.4 ns after a sleep before two lanes had locked, an rx reset or a stopped rx clock in the quiet; 770.8 and 769.9 ns after one REFRESH or one WAKE block before any lane had locked; 662.6 ns after a sleep that followed a core reset in data mode before any lane had locked (457.4 to 873.4 ns over nine seeds); 336.0 ns after a sleep that met a slow pass | bench (`lowpower`, `wake_group7`, `wake_groups`, `resets`, `bit_errors`) |
| transmit rejoin after a tx reset | no underflow | 378 restarts, 3.33 entries on average, least level 1, no underflow | `tests/tx_levels` on commit 5fec511 |
| lane setup and hold, both modes, SS/TT/FF | met | setup +6.3 ps, hold +7.4 ps | r80, r81 and r82 sign-off |
| top setup and hold, both modes | met | setup +10.3 ps at SS, hold +0.1 ps at FF; flat timing passes in both modes at SS and FF | r82 sign-off and flat |
| core insertion | at most 600 ps | 492.7 to 576.4 ps | r82 flat |
| core skew across the hierarchy | at most 100 ps | 83.7 ps (r80: 115.0 ps, not met) | r82 flat |
| port registers from the ports' mean clock arrival | at most 47.1 ps | met at SS, TT and FF | r82 sign-off |
| trunk arrival at the eleven gates | at most 250 ps, within 20 ps | 88.7 to 93.5 ps, 4.8 ps apart at SS; 52.3 to 53.9 ps, 1.6 ps apart at FF | r82, `scripts/trunk_arrival.tcl` on its own extraction of the final database |
| lane clocks | insertion 350 ps, skew 80 ps | pass on the routed lane and flat in the top | r80, r82 |
| idle standard-cell power | at most 15% of full load | 6.1% (20.798 mW quiet, 342.775 mW under the workload) | r82 flat |
| static IR drop | 1.0% lane, 2.0% top | both pass | r82 sign-off |
| SLVT share of cells | at most 35% | lane 25.0%, top 16.6% | r80, r82 |
| lane cells | about 24,000 | 38,119 synthesized, 43,069 routed | r80 |
| top's own cells | about 18,000 | 28,097 synthesized, 37,174 routed | r82 |
| lane utilization (cell area over core) | 58% at start | 68.0% routed | r80 |
| top utilization (own cells over the core left after lanes, SRAMs and halos) | 52% at start | 31.9% routed | r82 |
| die area | lane at most 8,700 um2, top at most 85,000 um2 | lane 8,982 um2, top 97,439 um2 | r80, r82 |
| outline | about 3:1 | 495.7 x 196.6 um, 2.52:1 | r80 |
| scan chains | at most about 600 flops, one domain each | lane 12 chains of 200 to 544 (r16); top 15 core chains of 396 to 406 and one mgmt chain of 100; all 112 chains shift on the routed top, the 12 lane chains on the routed lane | scan stage, r16, r80, r82 |
| lane timing model against the routed lane | within 2 ps | setup, hold and latency exact; clock-to-output within 0.60 ps at SS, 0.60 ps at TT and 0.62 ps at FF (read at the port load plus the pin's capacitance, as the top reads it) | r80 |

## Open items

The items below stay open. Every item is listed in `signoff/pending` with its figure and cause,
except the top's thin margins and the trim's margin, which are not failing checks.

* The routing check has 36 spacing markers on M6 on r82 (56 on r80, 25 on r77), each beside a trunk
  or spine wire. Eight attempts have not removed them, and `signoff/pending` and the run records
  list each.
* The lane's outline is 8,982 um2 against the 8,700 um2 goal (r80, as r77). The repairs added 2.8% to its
  cells, and held at the earlier 8,653 um2 they filled 61.3% of the free core at placement, outside
  the plan's 58% start within 2 points (r72).
* The outline is 97,439 um2 against the 85,000 um2 goal (r80), because the SRAM height sets the
  north strip and the lane sets the width.
* The port-buffer item of the electrical check is a fault of the sign-off command, listed as a
  `tool:` row. Run again on r82, it counts 2,112 ports whose die pin meets only a lane pin as
  unbuffered, although each lane buffers them itself. `scripts/port_buffers.tcl` stands in for
  this item and passes.
* The top's own cells fill 31.9% of its free core routed (r82), against the 52% start, because the
  SRAM height sets the north strip.
* The lane's mutant check depends on one equivalence proof (the lost reset of `miss_limit`) that
  takes close to the command's allowance. On a loaded host it was left undecided and the check read
  25 of 30 caught, one under its bar (test plan, "Mutants that no run catches").
* The top's margins are thin: setup +10.3 ps at SS and hold +0.1 ps at FF (r82). The layout
  repeats only at the thread counts that the settings fix; built on other counts it is another
  layout, whose slack and clock slew were not measured here. r82 was built by make in r81's build
  folder, where the lane's stages and the top's up to placement found their inputs unchanged or
  reran; it was not built again from an empty folder.
* The detailed router leaves one M3 spacing marker on r82, between `u_lane2`'s abstract and the
  clock net `clknet_0_core_spine9_tap1_net` at 174.1 um, 150.7 um. The sign-off's routing and drc
  checks do not report it.
* The bench runs the new wake after a core reset and a sleep (`rx_wake_after_reset_sleep`) at seed
  1 only, where its first WAKE marker comes about 10.4 fast passes after the reset, so a hunt that
  fell back to slow passes later than that would still pass it (test plan).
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
trim, fix, finish, views), for example `make gpl-pcs_lane` or `make route-isonoe_pcs`. A stage reruns
when the content of its inputs changes. Each level's settings fix the thread count of every layout
stage (7 for the lane, and for the top 7 up to placement and 13 from the clock tree on), since
placement and routing results depend on it: a build then repeats exactly whatever `THREADS` is, which
sets only the jobs of the sign-off command and the project's checks; `CPUS` names the processors that
the tools are pinned to. The top's floorplan, power grid and placement read the abstract of the
lane's placed database, so `make -j2` places the top while the lane routes; its clock tree and every
later stage read the lane's routed views. `make views` builds the hand-off views of both levels (GDS,
netlist, SPEF, SDC, and the lane's LEF and Liberty at SS, TT and FF). `make signoff` rebuilds every
level to GDS and runs the sign-off command and the project's own checks (`scripts/run_checks.sh`,
the scan shift, the trunk arrival report and the four-state simulation). Products go to `build/`.

The lane layout r81 comes from `make -j2 views` in an empty build folder at commit daaeb80, with
make's default `THREADS`. The top layout r82 comes from `make route-isonoe_pcs` and `make views` in
that build folder, which reran the top from synthesis, every stage on the inputs of commit 4dd2b6c,
and the sign-off runs and checks from the
commands that `make signoff` runs after it.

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
