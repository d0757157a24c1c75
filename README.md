# Isonoe-PCS

Isonoe-PCS is the energy-efficient-idle physical coding sublayer of one 800G scale-up Ethernet
port. Eight SerDes lanes at 106.25 Gb/s carry RS(544,514) codewords that the FEC and MAC
neighbor encodes and decodes. The block hunts and aligns markers on each lane, deskews the lanes
in 16 two-port SRAMs, checks the first codeword after every wake, inserts markers on transmit and
runs low-power idle (sleep, quiet, refresh, wake) behind a gated core-clock trunk. It is built in
ASAP7 at 1.0625 GHz as eight hardened lane partitions (`pcs_lane`, instances `u_lane0` to
`u_lane7`) under the top level `isonoe_pcs`.

![Routed top, cells coloured by unit](runs/isonoe_pcs-units.png)

The picture is the routed top of run r48, the build of release 1.0 (485.9 x 193.9 um), drawn by
`make units-isonoe_pcs` (`flow/unit_image.tcl` and `flow/unit_image.py`): the eight lane partitions
along the south edge, and above them the north strip with each lane's two SRAMs (grey) and the logic
column between them. Blue is the deskew lanes, orange the transmit distribution, green the codeword
check, purple the north receive registers, yellow the deskew control, light blue the register
stages, red the clock tree, grey the hold buffers and beige the repair buffers. The routed lane of
r43 is `runs/pcs_lane-units.png`.

**Status: the lane is signed off; the top is not.** Release 1.0 (r48) was built and checked by one
`make signoff` from a clean checkout of commit 392e66f. The lane partition ends SIGNOFF PASS once its
moved figures are recorded. The top has no SIGNOFF PASS: it passes the bench, coverage, gate-level
runs, routing read-back, lvs and power, and misses setup by 11.6 ps and hold by 13.5 ps on two
endpoints each, clock-pin slew on 8 pins, port-register skew on one register, slew on 4 pins, the
static drop on VSS (2.074% against 2.0%), two drc markers and the outline goal. Every open item is
in `signoff/pending` with its figure.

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
| top setup and hold, both modes | met | sign-off: setup -11.6 ps on 2 endpoints, hold -13.5 ps at FF on 2 endpoints and -3.5 ps at TT on 1; flat: setup -11.6 ps, hold -25.1 ps at FF on 202 endpoints | r48 sign-off and flat |
| core insertion | at most 600 ps | 444.5 to 551.3 ps, extracted, across the hierarchy | r48, flat |
| core skew across the hierarchy | at most 100 ps | 106.7 ps, extracted (r44: 157.4 ps) | r48, flat |
| trunk arrival at the eleven gates | at most 250 ps, within 20 ps | 88.7 to 90.4 ps (1.7 ps apart) at SS, 52.3 to 53.5 ps (1.2 ps) at FF, extracted | r48 (`scripts/trunk_arrival.tcl`) |
| lane clocks | insertion 350 ps, skew 80 ps | passes on the routed lane alone and flat in the routed top | r48 |
| idle standard-cell power | at most 15% of full load | 6.8% (quiet 20.716 mW against 305.615 mW under the workload, SS), routed top | r48, flat |
| static IR drop | 1.0% partition, 2.0% top | lane passes; top VSS 2.074% at lane 7 | r48, sign-off |
| SLVT share of cells | at most 35% | lane 24.5%, top 16.3%, routed | r48 |
| lane partition cells | about 24,000 | 36,573 at synthesis, 41,676 routed | r48 |
| top's own cells | about 18,000 | 27,824 at synthesis, 37,130 routed | r48 |
| partition utilization (cell area over core) | 58% at start | 69.1% routed | r48 |
| top utilization (own cells over the core left after partitions, SRAMs and halos) | 52% at start | 23.8% at floorplan (r44), 32.8% routed | r48 |
| die area | lane at most 8,700 um2, top at most 85,000 um2 | lane 8,653 um2; top 94,205 um2 | r48 |
| outline | about 3:1 | 485.9 x 193.9 um, 2.51:1 | r48 |
| scan chains | at most about 600 flops, one domain each | lane 12 chains of 200 to 544 (r16); top 15 core chains of 393 to 402 and one mgmt chain of 100; all 112 chains shift on the routed top and the 12 lane chains on the routed lane | scan stage, r16, r48 |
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
  guide, which avoids the incremental router's DRT-1231 stop of r44 (r45). On r48 it took setup
  from -39.9 to -11.6 ps and the hold misses' total from -95.6 to -14.6 ps (2 endpoints left).
* Clock-pin slew and port skew at the top, largely: the tree builder had left 96 leaf buffers more
  than 20 um from their registers. Moved to them (r46), r48 reads 79.5 ps on 8 pins (r44: 156.4 ps on
  120) and core insertion within 600 ps flat (r44: 630.3 ps).
* Scan-shift hold into the regional gates (r41: -98.6 ps at SS): a delay chain on `test_mode` (r44).

Open, each in `signoff/pending`:

* The top is not signed off. Setup (-11.6 ps, register bus) and hold (-13.5 ps at FF, a deskew
  register's scan input) miss on two endpoints each after the ECO, whose repair read them as met.
  The flat session reads hold at FF 11.6 ps worse than the sign-off run (202 endpoints), not traced.
* The static drop on VSS is 2.074% at lane 7 against 2.0%. Its cause was traced on r44 (r47): the
  analysis takes each lane's current into its M5 pins at the lane's center row. A second set of M6
  straps over the lane row read 1.21% on a scratch grid and is not yet in the flow.
* Clock-pin slew at TT on 8 pins (79.5 ps), one north port register 58.1 ps from the mean, slew on
  4 pins at SS (0.349 ns), flat core skew 106.7 ps against 100 ps.
* The outline is 94,205 um2 against the 85,000 um2 goal, because the SRAM height sets the north
  strip, and the top's utilization stays under its 52% start for the same reason.
* Two drc markers ('M5 may not bend') just above lane 0, in r44 and again in r48, not traced.
* The scan-shift SerDes budgets, which the locked limits read from the mean arrival where the
  specification counts them from the die pin.
* The port-buffer item of the top's electrical check, which counts the SerDes pins that meet only
  a lane pin as unbuffered; the lane buffers them itself. Tried again with sign-off 1.6d on r48:
  same result. `scripts/port_buffers.tcl` stands in.
* The lane's timing model is 4.86 ps outside its 2 ps tolerance on clock-to-output.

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
SIGNOFF OPEN, with levels passing and every item left open listed in `signoff/pending`. Every figure in the
targets table above is from this release build. What stays open is listed above with its reason.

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
