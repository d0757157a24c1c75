# Isonoe-PCS

Isonoe-PCS is the energy-efficient-idle physical coding sublayer of one 800G scale-up Ethernet
port. Eight SerDes lanes at 106.25 Gb/s carry RS(544,514) codewords that the FEC and MAC
neighbor encodes and decodes. The block hunts and aligns markers on each lane, deskews the lanes
in 16 two-port SRAMs, checks the first codeword after every wake, inserts markers on transmit and
runs low-power idle (sleep, quiet, refresh, wake) behind a gated core-clock trunk. It is built in
ASAP7 at 1.0625 GHz as eight hardened lane partitions (`pcs_lane`, instances `u_lane0` to
`u_lane7`) under the top level `isonoe_pcs`.

![Routed top, cells coloured by unit](runs/isonoe_pcs-units.png)

The picture is the routed top of run r52, the newest top build (485.9 x 193.9 um), drawn by
`make units-isonoe_pcs` (`flow/unit_image.tcl` and `flow/unit_image.py`): the eight lane partitions
along the south edge, and above them the north strip with each lane's two SRAMs (grey) and the logic
column between them. Blue is the deskew lanes, orange the transmit distribution, green the codeword
check, purple the north receive registers, yellow the deskew control, light blue the register
stages, red the clock tree, grey the hold buffers and beige the repair buffers. The routed lane of
r43 is `runs/pcs_lane-units.png`.

**Status: the lane is signed off; the top is not.** Release 1.0 (r48) was built and checked by one
`make signoff` from a clean checkout of commit 392e66f. On a new build machine both levels were
built again (r52) from commit 4cfebe3. The lane's recorded run ends SIGNOFF PASS. The top's full
sign-off run (recorded) ends SIGNOFF FAIL. It passes the bench, coverage, mutants, gate-level runs,
power, the static drop (VSS 1.213%), drc, clock-pin slew and the electrical limits. It misses
setup on one scan output in the functional mode (-21.7 ps) and hold at FF on 27 lane outputs into
the deskew SRAMs (-4.6 ps), port-register skew on 24 north registers, and the outline goal, and
routing, parasitics and lvs fail on two trunk nets that the ECO's full reroute left open. The
crossing check failed on the scan inputs, whose functional setup is now a false path; the entry
added since passes on the same databases. The project's own checks fail on core insertion
(624.0 ps flat) and skew (161.0 ps), and flat timing did not run on the open trunk nets; the trunk
arrival passes (1.7 ps apart). Every open item is in `signoff/pending` with its figure, and the
causes traced on r52 are in `runs/r52-rebuild.rst`.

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
| lane setup and hold, both modes, SS/TT/FF | met | sign-off: setup +7.6 ps, hold +9.2 ps | r52, sign-off |
| top setup and hold, both modes | met | sign-off: setup -21.7 ps on 1 scan output in the functional mode, hold -4.6 ps at FF on 27 endpoints; flat: not run on r52 (open trunk nets), r49 read setup -56.8 ps on 10 endpoints and hold met | r52 sign-off, r49 flat |
| core insertion | at most 600 ps | 463.0 to 624.0 ps, extracted, across the hierarchy (r49: 469.1 to 586.2 ps) | r52, flat |
| core skew across the hierarchy | at most 100 ps | 161.0 ps, extracted (r49: 117.1 ps; r48: 106.7 ps) | r52, flat |
| trunk arrival at the eleven gates | at most 250 ps, within 20 ps | 88.7 to 90.4 ps (1.7 ps apart) at SS, 1.2 ps apart at FF, extracted (r49: 21.0 ps apart) | r52 (`scripts/trunk_arrival.tcl`) |
| lane clocks | insertion 350 ps, skew 80 ps | passes on the routed lane alone and flat in the routed top | r52 |
| idle standard-cell power | at most 15% of full load | 6.7% (quiet 20.606 mW against 306.873 mW under the workload, SS), routed top | r52, flat |
| static IR drop | 1.0% partition, 2.0% top | lane passes; top VSS 1.213% (8.49 mV) at lane 7 (r48: 2.074%) | r52, sign-off |
| SLVT share of cells | at most 35% | lane 24.5%, top 15.4%, routed | r52 |
| lane partition cells | about 24,000 | 36,573 at synthesis, 41,680 routed | r52 |
| top's own cells | about 18,000 | 27,824 at synthesis, 39,449 routed (r49: 37,803) | r52 |
| partition utilization (cell area over core) | 58% at start | 69.1% routed | r48 |
| top utilization (own cells over the core left after partitions, SRAMs and halos) | 52% at start | 23.8% at floorplan (r44), 33.8% routed | r52 |
| die area | lane at most 8,700 um2, top at most 85,000 um2 | lane 8,653 um2; top 94,205 um2 | r52 |
| outline | about 3:1 | 485.9 x 193.9 um, 2.51:1 | r48 |
| scan chains | at most about 600 flops, one domain each | lane 12 chains of 200 to 544 (r16); top 15 core chains of 393 to 402 and one mgmt chain of 100; all 112 chains shift on the routed top and the 12 lane chains on the routed lane | scan stage, r16, r52 |
| lane timing model against the routed lane | within 2 ps | setup, hold and latency exact; clock-to-output within 4.62 ps (83 of 1,816 arcs over 2 ps at SS) | r52 |

## What is closed and what is open

Closed, each with its run:

* The lane partition: SIGNOFF PASS on r52 (recorded run on the rebuilt lane; r48 before it), every
  physical, timing, bench, coverage, mutant and gate-level check.
* The two design faults that the bench found after the freeze (a lane's tx reset alone, R-7, and
  two `LANE_CONTROL` writes behind a closed rx gate, R-8): fixed in the lane RTL, every bench run
  passes at both levels, and the top's gate-level runs pass on r48 and r52.
* The top's drc and routing markers of r41 (27,430 and 21,000): the detailed routes are made in a
  session of their own (r42); drc passes on r49 and r52.
* The top's ECO repairs on the extracted routes and routes every signal net again from its guide,
  which avoids the incremental router's DRT-1231 stop of r44 (r45), and a trim stage repairs the
  ECO's routed database once more with only the changed nets routed again (r50). On r52 they took
  hold from -55.8 ps (2,384 hold buffers) to -4.6 ps in the flow.
* Clock-pin slew at the top: leaf buffers at their registers (r46); 59.9 ps at TT on r52 against
  60 ps (r49: 91.5 ps on 11 pins).
* Scan-shift hold into the regional gates (r41: -98.6 ps at SS): a delay chain on `test_mode` (r44).
* The static drop on VSS (r48: 2.074%): a second set of M6 straps over the lane row (r47), 1.213% on
  r52.
* Pin slew at the top (r49: 1 pin at SS, 17 at FF): none over the limit on r52.
* The trunk spread of r49 (21.0 ps): 1.7 ps on r52. The clock stage's branch balancing put a delay
  buffer on every branch this time (`runs/r52-rebuild.rst` gives the cause).
* The scan inputs' functional setup (r49: -14.2 ps into lane 6): a false path in the functional
  mode, proven on both netlists by `scripts/check_scan_inputs.tcl` (planted faults in
  `tests/cases/scan_inputs_bad`), with a static crossing entry in the top's sign-off configuration.

Open, each in `signoff/pending`:

* The top is not signed off. On r52, setup misses by 21.7 ps on one scan output in the functional
  mode (`u_lane7/scan_out[4]`), and hold at FF by 4.6 ps on 27 lane outputs into the deskew SRAMs.
* The clock trees of the three middle regions come out 30 to 60 ps later, extracted, than the clock
  stage matched them on global routes. The extraction charges the trunk's and spines' triple-width
  wires the minimum width's resistance, which the estimate divides by three, the route stage's new
  global route takes the spines round M7 detours, and detailed routing moves some mid-tree nets to
  M4 and M5. This gives the flat core insertion of 624.0 ps and skew of 161.0 ps, the hold misses
  above and the skew of 24 north port registers (53.0 ps at FF against 47.1 ps).
* Routing, parasitics and lvs: two trunk nets open and 21 spacing markers on trunk and spine nets,
  after the ECO's full reroute routed the trunk's wide-rule nets again. The rule's 0.064 um spacing
  is under the 0.072 um that the LEF asks beside a wide wire. Flat timing stopped on the open nets.
  The ECO now keeps the trunk's routed wires (r53: no trunk or spine marker after the ECO's detailed
  route, against 11 on r52), but r53's trim stage stopped in its incremental detailed route on a
  pin without an access point (DRT-1231) at a net it had not touched, so no r53 final database was
  made and the opens were not checked in sign-off. A wider spacing in the trunk's rule stopped the
  clock stage's global route (GRT-0229), so the rule is unchanged.
* The outline is 94,205 um2 against the 85,000 um2 goal, because the SRAM height sets the north
  strip, and the top's utilization stays under its 52% start for the same reason.
* The scan-shift SerDes budgets, which the locked limits read from the mean arrival where the
  specification counts them from the die pin.
* The port-buffer item of the top's electrical check, which counts the SerDes pins that meet only
  a lane pin as unbuffered; the lane buffers them itself. Tried again with sign-off 1.6d on r52:
  same result. `scripts/port_buffers.tcl` stands in.
* The lane's timing model is 4.62 ps outside its 2 ps tolerance on clock-to-output. The top's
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

## Newest build (r52)

The build machine was replaced, and both levels were built again from commit 4cfebe3 (the flow of
077578d with the scan inputs' false path), the lane with `make views-pcs_lane` and the top with
`make views-isonoe_pcs THREADS=7 CPUS=0-6`. Each then had `signoff run --record`,
`scripts/run_checks.sh`, `scripts/scan_shift.sh`, and for the top `scripts/trunk_arrival.tcl`. The
lane's first run failed only the record (wire length 175,393 um, 2.6% over r48's) and its recorded
run ended SIGNOFF PASS. The top's recorded run ended SIGNOFF FAIL as above; its levels item failed
because it read the lane's first run. The crossing entry was added after it and checked alone on the
same databases. `runs/r52-rebuild.rst` has the stages, the sign-off table and the causes. No
single `make signoff` was run from a clean checkout on this machine.

r53 reran the ECO on a copy of r52's routed top with the trunk's wide-rule nets keeping their
routed wires, which is the ECO stage at the current commit; r52's databases were made by the ECO
before that change. Its trim stage stopped (`runs/r53-isonoe_pcs-eco.rst`).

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
| `scripts/` | the project's own checks: floorplan and chains, scan shift, the scan inputs' false path, flat timing, clock insertion and skew, trunk arrival, utilization, SLVT share, idle power, Gray bounds, the lane's timing model against its routed timing, four-state simulation; the congestion map |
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
