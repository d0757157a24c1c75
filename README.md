# Isonoe-PCS

Isonoe-PCS is the energy-efficient-idle physical coding sublayer of one 800G scale-up Ethernet
port. Eight SerDes lanes at 106.25 Gb/s carry RS(544,514) codewords that the FEC and MAC
neighbor encodes and decodes. The block hunts and aligns markers on each lane, deskews the lanes
in 16 two-port SRAMs, checks the first codeword after every wake, inserts markers on transmit and
runs low-power idle (sleep, quiet, refresh, wake) behind a gated core-clock trunk. It is built in
ASAP7 at 1.0625 GHz as eight hardened lane partitions (`pcs_lane`, instances `u_lane0` to
`u_lane7`) under the top level `isonoe_pcs`.

![Routed top](runs/isonoe_pcs.png)

The picture is the routed top of run r41 (483.3 x 193.9 um): the eight lane partitions along the
south edge, and above them the north strip with each lane's two SRAMs, the logic column between
them and the top's own logic. The headless renderer ignores the display controls, so the top's
signal wires are drawn over its cells. The routed lane partition of run r16, with its cells coloured
by unit, is `runs/pcs_lane.png`.

**Status: not signed off.** Neither level gets SIGNOFF PASS from the sign-off command's full run.
The lane partition (r40) passes every physical check of its full run, but the top's testbench, run
through both levels, fails two runs that found design faults after the RTL freeze: a lane whose
transmit side is reset alone underflows its FIFO (design review R-7), and two `LANE_CONTROL` writes
with the rx gate closed leave the receiver on the old tolerance (R-8). Coverage, mutants and the
gate-level runs stop on these. The top (r41) is routed with no detailed-route marker and has its
GDS. Its full run passes the static drop, parasitics and every path through the register stages, the
project's trunk report passes, and the run lists as open its timing (setup -58.4 ps, hold -34.5 ps
at FF), 16 clock pins over the 60 ps slew limit, 23 slew pins, the SerDes budgets in scan shift,
which the limits read from the mean arrival, the outline (93,693 um2 against 85,000), 27,430 drc
markers and their routing read-back in the wires of the north strip, and 41 M2 wire pieces that the
GDS stream loses (LVS otherwise matches every cell and connection). Every open item is in
`signoff/pending` with its figure. The RTL was frozen at commit 2e86353; the changes after it are
listed in the specification's freeze section.

## Targets and measured results

Figures come from the run named beside each (`runs/runs.csv` and the records beside it), at SS
with 5% derates. "Sign-off" is the sign-off command's full run on the routed database of that run,
"flow" is the flow's own extraction, "flat" is `scripts/run_checks.sh isonoe_pcs` on the routed
r41 top with both levels' netlists and parasitics, and "bench" figures come from the testbench run
named in parentheses, on the RTL of commit c1d3429.

| target | limit | measured | run |
|---|---|---|---|
| receive payload at the north edge | at least 849 Gb/s | 849.96 Gb/s | bench (workload) |
| transmit payload at the north edge | at least 849 Gb/s | 849.96 Gb/s | bench (workload) |
| wake, quiet to deskewed data, worst run | at most 2,000 ns | 960.1 ns | bench (workload; every waking run prints its own) |
| lane setup and hold, both modes, SS/TT/FF | met | sign-off: setup +7.1 ps, hold +9.1 ps | r40, sign-off |
| top setup and hold, both modes | met | sign-off: setup -58.4 ps (a scan input into lane 7), hold -34.5 ps at FF on 566 endpoints; flat: setup -90.4 ps, hold -58.5 ps at FF | r41, sign-off and flat |
| core insertion | at most 600 ps | 443.3 to 574.3 ps, extracted, across the hierarchy | r41, flat |
| core skew across the hierarchy | at most 100 ps | 131.0 ps, extracted | r41, flat |
| trunk arrival at the eleven gates | at most 250 ps, within 20 ps | 88.7 to 108.0 ps (19.3 ps apart) at SS and 52.3 to 64.0 ps (11.7 ps) at FF, extracted | r41 (`scripts/trunk_arrival.tcl`) |
| lane clocks | insertion 350 ps, skew 80 ps | passes on the routed lane alone and flat in the routed top | r40, r41 |
| idle standard-cell power | at most 15% of full load | 6.8% (quiet 20.617 mW against 303.161 mW under the workload, SS), routed top | r41, flat |
| static IR drop | 1.0% partition, 2.0% top | both pass the sign-off's static check | r40, r41, sign-off |
| SLVT share of cells | at most 35% | lane 24.3%, top 15.6%, routed | r40, r41 |
| lane partition cells | about 24,000 | 36,461 at synthesis, 41,285 routed | r40 |
| top's own cells | about 18,000 | 30,666 placed, 38,535 routed | r41 |
| partition utilization (cell area over core) | 58% at start | 57.8% at floorplan, 68.6% routed | r40 |
| top utilization (own cells over the core left after partitions, SRAMs and halos) | 52% at start | 24.4% at floorplan, 34.5% routed | r41 |
| die area | lane at most 8,700 um2, top at most 85,000 um2 | lane 8,645 um2; top 93,693 um2 | r40, r41 |
| outline | about 3:1 | 483.3 x 193.9 um, 2.49:1 | r41 |
| scan chains | at most about 600 flops, one domain each | lane 12 chains of 200 to 544 (r16); top 15 core chains of 393 to 402 and one mgmt chain of 100; all 112 chains shift on the routed top (r41) | scan stage, r16, r41 |

The top's timing is open in three places. The route stage's global route takes about 200 ps off the
clock stage's setup figure, which is measured on placement estimates, and the repair on the global
routes recovers only part of it. Hold at FF and in scan shift is left to an ECO stage, and the
replaying ECO stage written for r41 (repairs recorded as a patch and applied to a fresh copy of the
routed database) still leaves detailed-route markers that the router does not clear. The core skew
across the hierarchy (131.0 ps) comes from the deskew SRAMs' write clocks at the far ends of the
deskew spine against the register bus. The lane's timing model gives its outputs up to 46.7 ps
early, because the model takes each output's driving cell alone. The sign-off figures of both
levels come from the databases that commit 51a5610 builds (r40 and r41).

## Repository

| path | contents |
|---|---|
| `doc/specification.rst` | the design as a reference manual: framing, hunt, deskew, check, low-power idle, wake budget, clocking, resets, floorplan |
| `doc/interface.rst` | every port and register, and the outcome wherever requests meet |
| `doc/design_review.rst` | findings against the plan, their fixes and covering runs |
| `doc/integration.rst` | what chip integration must provide and may rely on |
| `doc/test_plan.rst` | the testbench's runs, and which run covers each reset and access |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the behavioural model of the SRAM macro |
| `model/` | the reference model, used by the testbench as its scoreboard |
| `tb/` | the self-checking top-level testbench |
| `constraints/` | SDCs by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one a stage, with per-level settings |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `scripts/` | the project's own checks: floorplan and chains, scan shift, flat timing, clock insertion and skew, trunk arrival, utilization, SLVT share, idle power, Gray bounds, the lane's timing model against its routed timing, four-state simulation; the congestion map |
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
