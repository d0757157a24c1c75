# Isonoe-PCS

Isonoe-PCS is the energy-efficient-idle physical coding sublayer of one 800G scale-up Ethernet
port. Eight SerDes lanes at 106.25 Gb/s carry RS(544,514) codewords that the FEC and MAC
neighbor encodes and decodes. The block hunts and aligns markers on each lane, deskews the lanes
in 16 two-port SRAMs, checks the first codeword after every wake, inserts markers on transmit and
runs low-power idle (sleep, quiet, refresh, wake) behind a gated core-clock trunk. It is built in
ASAP7 at 1.0625 GHz as eight hardened lane partitions (`pcs_lane`, instances `u_lane0` to
`u_lane7`) under the top level `isonoe_pcs`.

![Routed lane partition](runs/pcs_lane.png)

The picture is the routed lane partition of run r16 (58.6 x 147.4 um, M1 to M5), its cells coloured
by unit, with the SerDes pins on the south edge and the core pins on the north edge. The routed top
of run r39, with its eight lanes along the south edge and the SRAMs and the top's own logic in the
strip above them, is `runs/isonoe_pcs.png`.

**Status: not signed off.** The lane partition, rebuilt as r38, gets SIGNOFF PASS from the sign-off
command's full run. The top (r39) is routed with no marker and has its GDS. Its full sign-off run
passes parasitics and the trunk arrival, and lists as open its timing (extracted setup -118.3 ps,
hold -33.4 ps), clock slew, a static drop of 2.58% against 2%, and 89 shorts. 88 of these come from
shared lane output nets, which the floorplan stage now splits, and one is a VDD to VSS short from
the lanes' row offset. Its drc check finds 20 wide-wire markers on M6 and M7 near the regional
gates, and its levels check passes. Everything open is listed in `signoff/pending` with its figure. The port-buffer item at the
top is a tool row: the check cannot see the lanes' own port buffers, and `scripts/port_buffers.tcl`
stands in for it. The RTL is frozen at commit 2e86353.

## Targets and measured results

Figures come from the run named beside each (`runs/runs.csv` and the records beside it), at SS
with 5% derates; "sign-off" is the sign-off command's full run on the routed lane of r16, "flow" is
the flow's own extraction of the routed database, "flat" is `scripts/run_checks.sh isonoe_pcs` on the
routed r37 top with both levels' netlists and parasitics; "bench" figures come from the testbench run
named in parentheses, on the frozen RTL.

| target | limit | measured | run |
|---|---|---|---|
| receive payload at the north edge | at least 849 Gb/s | 849.96 Gb/s | bench (workload) |
| transmit payload at the north edge | at least 849 Gb/s | 849.96 Gb/s | bench (workload) |
| wake, quiet to deskewed data, worst run | at most 2,000 ns | 960.1 ns | bench (workload; every waking run prints its own) |
| lane setup and hold, both modes, SS/TT/FF | met | met at every corner and mode (flow: setup +7.5 ps on rx, +19.0 ps on core; hold +5.3 ps) | r16, sign-off |
| top setup and hold, both modes | met | sign-off: core setup -118.3 ps, hold -12.1 ps at SS and -33.4 ps at FF; flat: core setup -141.0 ps, hold -56.8 ps at FF | r39, flat |
| core insertion | at most 600 ps | up to 622.6 ps at a deskew SRAM's write clock, extracted | r39, flat |
| core skew across the hierarchy | at most 100 ps | 172.8 ps, extracted | r37, flat |
| trunk arrival at the eleven gates | at most 250 ps, within 20 ps | 108.0 to 127.3 ps (19.3 ps apart) at SS and 64.0 to 75.6 ps (11.6 ps) at FF, extracted | r39 |
| lane clocks | insertion 350 ps, skew 80 ps | passes the lane clock check on the routed lane; rx 254.5 to 276.3 ps, core 210.4 to 223.4 ps, tx 184.6 to 197.8 ps after the trees | r16 |
| idle standard-cell power | at most 15% of full load | 6.3% (quiet 18.97 mW against 302.34 mW under the workload, SS), routed top | r37, flat |
| static IR drop | 1.0% partition, 2.0% top | lane passes; top VSS 2.58% | r38, r39, sign-off |
| SLVT share of cells | at most 35% | lane 24.4%, top 16.1%, routed | r16, r37 |
| lane partition cells | about 24,000 | 36,461 at synthesis, 41,270 routed | sign-off, r16 |
| top's own cells | about 18,000 | 38,304 routed (29,545 placed) | r37 |
| partition utilization (cell area over core) | 58% at start | 58% at floorplan, 68.7% routed | r16 |
| top utilization (own cells over the core left after partitions, SRAMs and halos) | 52% at start | 16.6% at floorplan, 23.9% routed | r10, r37 |
| outline | about 3:1 | 516.5 x 193.3 um, 2.67:1 | r10 |
| scan chains | at most about 600 flops, one domain each | lane 12 chains of 200 to 544, top 16 of 100 to 375; every lane chain shifts on the routed lane | scan stage, r16 |

What is open, in short: the top's routed timing (core setup -47.6 ps, hold -6.7 ps at FF on four
endpoints, 46 slew pins), the core skew and insertion at the top, whose trees lose their balance
between the clock stage's global route and the route stage's, and the trunk's spread (21.0 ps
against 20). Flat timing reads the lanes' receive inputs 221.2 ps late, because in a flat session
the top's constraints count the SerDes budget from the mean arrival at the lanes' rx registers,
while the lane counts it from its pin. The register bus and low-power broadcasts from the middle
of the die (`lane_tx_lpi`, `lane_rehunt`, `cfg_addr`) are the top's longest paths. Two points of
behaviour were found by the bench work and are not yet settled: after a sleep, `STATUS` shows every
lane locked in quiet, because `lane_rehunt` rises in the same cycle as the rx gates close and the
hunt never sees it, while the partition interface says it is held with the gate open; and a marker
that arrives with an rx reset is recorded with lock offset 0. The lane comes out above the
24,000-cell estimate at the smallest accepted `HUNT_OFFSETS` of 16 (the count table is
`runs/pcs_lane-units.rst`), and the outline conflict between the SRAM-height north strip and the
top's 52% start is recorded in the design review.

## Repository

| path | contents |
|---|---|
| `doc/specification.rst` | the design as a reference manual: framing, hunt, deskew, check, low-power idle, wake budget, clocking, resets, floorplan |
| `doc/interface.rst` | every port and register, and the outcome wherever requests meet |
| `doc/design_review.rst` | findings against the plan, their fixes and covering runs |
| `doc/integration.rst` | what chip integration must provide and may rely on |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the behavioural model of the SRAM macro |
| `model/` | the reference model, used by the testbench as its scoreboard |
| `tb/` | the self-checking top-level testbench |
| `constraints/` | SDCs by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one a stage, with per-level settings |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `scripts/` | the project's own checks: floorplan and chains, scan shift, flat timing, clock insertion and skew, trunk arrival, utilization, SLVT share, idle power, Gray bounds, four-state simulation |
| `runs/` | run table, run records, the sign-off record, cell counts and layout pictures |
| `tests/cases/` | planted faults, each with the command that shows the project's own check failing on it |

## Building and testing

The test command, which CI runs:

    bash .ci/run

It runs the sign-off command's lock, design, bench, coverage and mutants checks at both levels, the
lane partition's flow through global placement and the scan stage, the early sign-off of both
levels, the floorplan and chain check, the Gray-bound check, a shift through every lane chain and
the four-state simulation.

The flow runs one stage a make target, for example `make gpl-pcs_lane`, `make route-pcs_lane` or
`make place-isonoe_pcs` (stages synth, floorplan, power, gpl, scan, place, cts, route, eco, finish,
views; `THREADS` and `CPUS` pin the thread count and processors). A stage reruns when the content of
its inputs changes. `make views` builds the hand-off views of both levels (GDS, netlist, SPEF, SDC,
and the lane's LEF and Liberty at SS, TT and FF), and `make signoff` rebuilds every level to GDS
and runs the sign-off command and the project's own checks (`scripts/run_checks.sh`, the scan
shift, the trunk arrival report and the four-state simulation). Products go to `build/`.

Tools the project needs, as installed on the build machine: the sign-off command `signoff`,
OpenROAD, OpenSTA, Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout's Python module and
the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. Only `signoff` signs the
design off; its verdict for each level is `signoff run signoff/pcs_lane.toml` and
`signoff run signoff/isonoe_pcs.toml`.
