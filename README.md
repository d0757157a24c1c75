# Isonoe-PCS

Isonoe-PCS is the energy-efficient-idle physical coding sublayer of one 800G scale-up Ethernet
port. Eight SerDes lanes at 106.25 Gb/s carry RS(544,514) codewords that the FEC and MAC
neighbor encodes and decodes. The block hunts and aligns markers on each lane, deskews the lanes
in 16 two-port SRAMs, checks the first codeword after every wake, inserts markers on transmit and
runs low-power idle (sleep, quiet, refresh, wake) behind a gated core-clock trunk. It is built in
ASAP7 at 1.0625 GHz as eight hardened lane partitions (`pcs_lane`, instances `u_lane0` to
`u_lane7`) under the top level `isonoe_pcs`.

![Routed top, cells coloured by unit](runs/isonoe_pcs-units.png)

The picture is the routed top of run r49, the newest top build (485.9 x 193.9 um), drawn by
`make units-isonoe_pcs` (`flow/unit_image.tcl` and `flow/unit_image.py`): the eight lane partitions
along the south edge, and above them the north strip with each lane's two SRAMs (grey) and the logic
column between them. Blue is the deskew lanes, orange the transmit distribution, green the codeword
check, purple the north receive registers, yellow the deskew control, light blue the register
stages, red the clock tree, grey the hold buffers and beige the repair buffers. The routed lane of
r43 is `runs/pcs_lane-units.png`.

**Status: the lane is signed off; the top is not.** Release 1.0 (r48) was built and checked by one
`make signoff` from a clean checkout of commit 392e66f. The lane partition ends SIGNOFF PASS once its
moved figures are recorded. The newest top, r49, was rebuilt from floorplan on commit 077578d with
r48's lane, and its full sign-off run (recorded) ends SIGNOFF FAIL. It passes the bench, coverage,
gate-level runs, lvs, power, the static drop (VSS 1.211%), drc and hold, and misses setup by 14.2 ps
on three scan-input endpoints, clock-pin slew on 11 pins, port-register skew on 5 registers, slew on
1 pin at SS and 17 at FF, routing with 14 M6 spacing markers at the trunk, and the outline goal.
Its trunk arrival spread (21.0 ps against 20) fails the project's own check.
Every open item is in `signoff/pending` with its figure. No clean-checkout `make signoff` was run on
commit 077578d.

## Targets and measured results

Figures come from the run named beside each (`runs/runs.csv` and the records beside it), at SS
with 5% derates. "Sign-off" is the sign-off command's full run on the routed database of that run,
"flow" is the flow's own extraction, "flat" is `scripts/run_checks.sh isonoe_pcs` on the routed
top named with both levels' netlists and parasitics, and "bench" figures come from the testbench run
named in parentheses, on the RTL of commit 02fd11c.

| target | limit | measured | run |
|---|---|---|---|
| receive payload at the north edge | at least 849 Gb/s | 849.96 Gb/s | bench (workload), r48 sign-off |
| transmit payload at the north edge | at least 849 Gb/s | 849.96 Gb/s | bench (workload), r48 sign-off |
| wake, quiet to deskewed data, worst run | at most 2,000 ns | 960.1 ns | bench (workload; every waking run prints its own), r48 sign-off |
| lane setup and hold, both modes, SS/TT/FF | met | sign-off: setup +4.7 ps, hold +2.4 ps | r48, sign-off |
| top setup and hold, both modes | met | sign-off: setup -14.2 ps on 3 endpoints, hold met at SS, TT and FF; flat (boundary nets joined): setup -56.8 ps on 10 endpoints, hold met | r49 sign-off and flat |
| core insertion | at most 600 ps | 469.1 to 586.2 ps, extracted, across the hierarchy | r49, flat |
| core skew across the hierarchy | at most 100 ps | 117.1 ps, extracted (r48: 106.7 ps) | r49, flat |
| trunk arrival at the eleven gates | at most 250 ps, within 20 ps | 88.7 to 109.7 ps (21.0 ps apart) at SS, 52.3 to 65.2 ps (12.9 ps) at FF, extracted (r48: 1.7 ps apart) | r49 (`scripts/trunk_arrival.tcl`) |
| lane clocks | insertion 350 ps, skew 80 ps | passes on the routed lane alone and flat in the routed top | r48 |
| idle standard-cell power | at most 15% of full load | 6.8% (quiet 20.713 mW against 306.349 mW under the workload, SS), routed top | r49, flat |
| static IR drop | 1.0% partition, 2.0% top | lane passes (r48); top VSS 1.211%, VDD 1.167% at lane 7 (r48: 2.074%) | r49, sign-off |
| SLVT share of cells | at most 35% | lane 24.5% (r48), top 16.0%, routed | r49 |
| lane partition cells | about 24,000 | 36,573 at synthesis, 41,676 routed | r48 |
| top's own cells | about 18,000 | 27,824 at synthesis, 37,803 routed | r49 |
| partition utilization (cell area over core) | 58% at start | 69.1% routed | r48 |
| top utilization (own cells over the core left after partitions, SRAMs and halos) | 52% at start | 23.8% at floorplan (r44), 33.3% routed | r49 |
| die area | lane at most 8,700 um2, top at most 85,000 um2 | lane 8,653 um2 (r48); top 94,205 um2 | r49 |
| outline | about 3:1 | 485.9 x 193.9 um, 2.51:1 | r48 |
| scan chains | at most about 600 flops, one domain each | lane 12 chains of 200 to 544 (r16); top 15 core chains of 393 to 402 and one mgmt chain of 100; all 112 chains shift on the routed top and the 12 lane chains on the routed lane | scan stage, r16, r48 (lane), r49 (top) |
| lane timing model against the routed lane | within 2 ps | setup, hold and latency exact; clock-to-output within 4.86 ps (87 of 1,816 arcs over 2 ps at SS) | r48 |

## What is closed and what is open

Closed, each with its run:

* The lane partition: SIGNOFF PASS on r48 (recorded run on the release databases), every physical,
  timing, bench, coverage (99.8% of lines and 99.5% of branches), mutant (27 of 30) and gate-level
  check.
* The two design faults that the bench found after the freeze (a lane's tx reset alone, R-7, and
  two `LANE_CONTROL` writes behind a closed rx gate, R-8): fixed in the lane RTL, every bench run
  passes at both levels, and the top's gate-level runs pass on r48.
* The top's drc and routing markers of r41 (27,430 and 21,000): the detailed routes are made in a
  session of their own (r42); the routing read-back and lvs pass on r44 and r48.
* The top's ECO: it repairs on the extracted routes and routes every signal net again from its
  guide, which avoids the incremental router's DRT-1231 stop of r44 (r45). On r49 it took setup
  from -49.0 to -28.4 ps and hold from -20.1 to -4.8 ps, and the trim stage then took hold to
  +3.4 ps.
* Clock-pin slew and port skew at the top, largely: the tree builder had left 96 leaf buffers more
  than 20 um from their registers. Moved to them (r46), r48 reads 79.5 ps on 8 pins (r44: 156.4 ps on
  120) and core insertion within 600 ps flat (r44: 630.3 ps).
* Scan-shift hold into the regional gates (r41: -98.6 ps at SS): a delay chain on `test_mode` (r44).
* The static drop on VSS (r48: 2.074%): a second set of M6 straps over the lane row, traced in r47,
  reads 1.211% on r49.
* The two drc markers above lane 0 (r44, r48): a via at a strap's end stuck 3 nm out of it. The lane
  grid's own north halo starts the straps on the SRAMs' lowest supply bar, and r49 has none.
* Hold at the top: the ECO now estimates the nets that its repair changes, and a trim stage repairs
  the ECO's routed database once more with only the changed nets routed again (r50). r49's hold
  passes in sign-off at every corner and in the flat check.
* The flat check's hold misses of r48 (202 endpoints): each net that crosses a lane pin held only one
  level's side. The check joins them now and fails on any partly annotated driver.

Open, each in `signoff/pending`:

* The top is not signed off. Setup misses by 14.2 ps on three `scan_in` endpoints into lane 6 in the
  functional mode (r49); the trim's placement estimates of the nets it changes under-read the routed
  nets by about half, so its repair read +10.3 ps where the routed top reads -19.2 ps. The flat check
  reads -56.8 ps on 10 endpoints.
* Clock-pin slew at TT on 11 pins (91.5 ps), five north port registers up to 49.0 ps from their mean,
  and flat core skew 117.1 ps against 100 ps. A tree rebuilt around the SRAM columns met all three at
  global route (r51), but its tap matching overshoots, which costs 12.6 ps of setup, and it was not
  routed in detail.
* Slew on 1 pin at SS and 17 at FF, up to 0.333 ns against 0.32 ns (r49).
* Routing: 14 M6 spacing markers between the trunk's wires and other nets in r49, not traced.
* Trunk arrival: the eleven regional gates reach 88.7 to 109.7 ps at SS in r49, 21.0 ps apart
  against 20 ps (r48: 1.7 ps apart), not traced.
* The outline is 94,205 um2 against the 85,000 um2 goal, because the SRAM height sets the north
  strip, and the top's utilization stays under its 52% start for the same reason.
* The scan-shift SerDes budgets, which the locked limits read from the mean arrival where the
  specification counts them from the die pin.
* The port-buffer item of the top's electrical check, which counts the SerDes pins that meet only
  a lane pin as unbuffered; the lane buffers them itself. Tried again with sign-off 1.6d on r48:
  same result. `scripts/port_buffers.tcl` stands in.
* The lane's timing model is 4.86 ps outside its 2 ps tolerance on clock-to-output. The top's
  constraints derate the lane views' arcs by 9% early and 7% late to cover it.

## Release 1.0

Release 1.0 is commit 392e66f, built and checked as r48 by one command from a clean clone with an
empty build folder:

    make signoff THREADS=7 CPUS=0-6

It ran for 3 hours 56 minutes and ended with make's status 2, because the top is not signed off.
The release is made from these databases although the top is not signed off.

| check | verdict in the release run | note |
|---|---|---|
| `signoff run signoff/pcs_lane.toml` | SIGNOFF FAIL on record only | wire length 170,943 um against r43's recorded 175,369 um (2.5%); every other check passes |
| `signoff run signoff/isonoe_pcs.toml` | SIGNOFF FAIL | failed: levels (the lane's run above), record (setup and hold moved from r44's); open: ir, drc, slack, clocks, electrical, sdc, goals |
| `scripts/run_checks.sh pcs_lane` | fails on the timing model | utilization 69.1%, SLVT 24.5%, lane clocks and Gray bounds pass |
| `scripts/scan_shift.sh pcs_lane` | pass | 12 chains |
| `scripts/run_checks.sh isonoe_pcs` | fails on flat timing and core skew | setup -11.6 ps, hold at FF -25.1 ps, skew 106.7 ps; insertion, lane clocks, utilization, SLVT, idle power 6.8%, Gray bounds and port buffers pass |
| `scripts/scan_shift.sh isonoe_pcs` | pass | 112 chains |
| `scripts/trunk_arrival.tcl` | pass | 88.7 to 90.4 ps at SS |
| `scripts/four_state.sh` | pass | |

Runs with `--record` on the same databases, lane first and then top, wrote the moved figures to
`runs/signoff.csv` (commit after the release). The lane's ended SIGNOFF PASS, and the top's
SIGNOFF OPEN, with levels passing and every item left open listed in `signoff/pending`.

## Newest top build (r49)

r49 rebuilt the top from floorplan on commit 077578d, with release 1.0's routed lane and its views
written again, in a build folder of its own (`make views-isonoe_pcs THREADS=7 CPUS=0-6`, holding the
lane's routed files with make's `-o`). It then ran `signoff run signoff/isonoe_pcs.toml --record`,
`scripts/run_checks.sh isonoe_pcs`, `scripts/scan_shift.sh isonoe_pcs` and
`scripts/trunk_arrival.tcl` on its databases. The sign-off run ended SIGNOFF FAIL: routing on its
markers, and ir and drc only because their rows in `signoff/pending` came from r48 and nothing
failed under them (the rows are now removed). The targets table gives r49's figures where r49
measured them, and r48's elsewhere. `runs/r49-isonoe_pcs-route.rst` has the stages and the
sign-off table. The lane was not built again on 077578d, and no clean-checkout `make signoff` was
run on it.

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
`make place-isonoe_pcs` (stages synth, floorplan, power, gpl, scan, place, cts, route, eco, trim, finish,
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
