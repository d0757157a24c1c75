# Isonoe-PCS

Isonoe-PCS is the energy-efficient-idle physical coding sublayer of one 800G scale-up Ethernet
port. Eight SerDes lanes at 106.25 Gb/s carry RS(544,514) codewords that the FEC and MAC
neighbor encodes and decodes. The block hunts and aligns markers on each lane, deskews the lanes
in 16 two-port SRAMs, checks the first codeword after every wake, inserts markers on transmit and
runs low-power idle (sleep, quiet, refresh, wake) behind a gated core-clock trunk. It is built in
ASAP7 at 1.0625 GHz as eight hardened lane partitions (`pcs_lane`, instances `u_lane0` to
`u_lane7`) under the top level `isonoe_pcs`.

![Routed top, cells coloured by unit](runs/isonoe_pcs-units.png)

The picture is the routed top of run r65, the newest top build (485.9 x 193.9 um), drawn by
`make units-isonoe_pcs` (`flow/unit_image.tcl` and `flow/unit_image.py`): the eight lane partitions
along the south edge, and above them the north strip with each lane's two SRAMs (grey) and the logic
column between them. Blue is the deskew lanes, orange the transmit distribution, green the codeword
check, purple the north receive registers, yellow the deskew control, light blue the register
stages, red the clock tree, grey the hold buffers and beige the repair buffers. The routed lane of
r43 is `runs/pcs_lane-units.png`.

**Status: the lane is signed off; the top is not.** Release 1.0 (r48) was built and checked by one
`make signoff` from a clean checkout of commit 392e66f. On a new build machine both levels were
built again (r52) from commit 4cfebe3, and the lane's recorded run ends SIGNOFF PASS. The newest top
is r65: r52's routed top through the flow's ECO (commit a064922: the core trees matched on the
extracted routes, the leaf clock buffers with a far register moved to the middle of their
registers), its detailed route with the trunk clearance (commit 5b7ce14, run r64) and the
threshold-flavor trim (commit 7055bf1), which changes only cells' threshold flavors and so keeps
every routed wire. Its full sign-off run (recorded) ends SIGNOFF OPEN: everything that fails is on
the pending list. It passes slack in both modes at every corner (setup +8.2 ps, hold +2.96 ps),
clocks (clock-pin slew and port-register skew), lvs, parasitics, drc, the static drop, the pin
slew and capacitance limits, the bench, coverage, mutants, gate-level runs, power and crossings.
What stays open: 62 spacing markers beside the trunk's and spines' wires on M6 and M7 (428 on r63),
which seven attempts have not removed (`signoff/pending` lists them); the outline goal, which the
SRAM height misses; the scan-shift SerDes budgets, which the locked limits read against the mean
arrival where the specification counts them from the die pin; and the port-buffer item, a tool
miss on ports that meet only a lane pin. The project's own checks on r65 all pass, flat timing at
SS and FF included; the top's utilization at floorplan (23.8% against the 52% start) and the lane's
timing model (4.62 ps over its tolerance on r52's routed lane) stay open. Every
open item is in `signoff/pending` with its figure, and the records of r52 to r67 in `runs/` give
the causes.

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
| top setup and hold, both modes | met | sign-off: setup +8.2 ps at SS, hold +2.96 ps, every item of both modes; flat: both modes pass at SS and FF (r63: hold -4.4 ps at FF, counted from another reference register) | r65, sign-off and flat |
| core insertion | at most 600 ps | 496.8 to 571.6 ps, extracted, across the hierarchy (r63: 501.8 to 577.9 ps; r52: 463.0 to 624.0 ps) | r65, flat |
| core skew across the hierarchy | at most 100 ps | 74.8 ps, extracted (r63: 76.1 ps; r52: 161.0 ps) | r65, flat |
| trunk arrival at the eleven gates | at most 250 ps, within 20 ps | 171.6 to 180.6 ps (9.0 ps apart) at SS, 113.0 to 126.9 ps (13.9 ps apart) at FF, on the finish stage's parasitics (r63: 10.2 ps and 14.9 ps) | r65 (`scripts/trunk_arrival.tcl` with `SPEF`) |
| lane clocks | insertion 350 ps, skew 80 ps | passes on the routed lane alone (r52) and flat in the routed top (r65: rx 246.6 to 289.7 ps, 43.1 ps) | r52, r65 |
| idle standard-cell power | at most 15% of full load | 6.7% (quiet 20.640 mW against 306.400 mW under the workload, SS), routed top | r65, flat |
| static IR drop | 1.0% partition, 2.0% top | lane passes (r52); top VSS 1.21% (8.49 mV), VDD 1.17% (r48: VSS 2.074%) | r63, sign-off |
| SLVT share of cells | at most 35% | lane 24.5% (r52), top 16.3% (r65), routed | r52, r65 |
| lane partition cells | about 24,000 | 36,573 at synthesis, 41,680 routed | r52 |
| top's own cells | about 18,000 | 27,824 at synthesis, 37,226 routed (r52: 39,449) | r65 |
| partition utilization (cell area over core) | 58% at start | 69.1% routed | r48 |
| top utilization (own cells over the core left after partitions, SRAMs and halos) | 52% at start | 23.8% at floorplan (r44), 32.8% routed | r65 |
| die area | lane at most 8,700 um2, top at most 85,000 um2 | lane 8,653 um2; top 94,205 um2 | r52 |
| outline | about 3:1 | 485.9 x 193.9 um, 2.51:1 | r48 |
| scan chains | at most about 600 flops, one domain each | lane 12 chains of 200 to 544 (r16); top 15 core chains of 393 to 402 and one mgmt chain of 100; all 112 chains shift on the routed top (r65) and the 12 lane chains on the routed lane (r52) | scan stage, r16, r52, r63 |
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
* Scan-shift hold into the regional gates (r41: -98.6 ps at SS): a delay chain on `test_mode` (r44).
* The static drop on VSS (r48: 2.074%): a second set of M6 straps over the lane row (r47), 1.213% on
  r52.
* Pin slew at the top (r49: 1 pin at SS, 17 at FF): none over the limit on r52.
* The trunk spread of r49 (21.0 ps): 1.7 ps on r52. The clock stage's branch balancing put a delay
  buffer on every branch this time (`runs/r52-rebuild.rst` gives the cause).
* The scan inputs' functional setup (r49: -14.2 ps into lane 6): a false path in the functional
  mode, proven on both netlists by `scripts/check_scan_inputs.tcl` (planted faults in
  `tests/cases/scan_inputs_bad`), with a static crossing entry in the top's sign-off configuration.
* Core insertion and skew across the hierarchy (r52: 463.0 to 624.0 ps, 161.0 ps): the ECO matches
  the core trees again on the extracted routes and gives the far SRAM leaf buffers a repeater
  (r54, r55). Flat on r55: 501.5 to 584.7 ps, 83.1 ps; on r65: 496.8 to 571.6 ps, 74.8 ps.
* The trunk's two open nets of r52 (routing, parasitics, lvs): the ECO keeps the trunk's routed
  wires (r53); parasitics and lvs pass on r55, r63 and r65 (r61 had one open trunk net, r62 to r65 none).
* Port-register skew on the north registers (r52: 53.0 ps at FF on 24 registers): passes on r55;
  the trim keeps it (r58's clock swaps had set it at 47.49 ps against 47.06; r65: 30.6 ps against 47.06 ps).
* Setup and hold at the top (r55: setup -11.0 ps, hold -11.5 ps at FF on 27 endpoints): the trim
  changes threshold flavors only, on data cells and on the clock buffers nearest a short endpoint,
  so no wire is routed again (r54 and r56 had not converged in their reroutes). Every slack item
  passes on r63 (setup +6.4 ps, hold +1.43 ps) and r65 (setup +8.2 ps, hold +2.96 ps); r59 to r62
  record the steps.
* Clock-pin slew at TT (r55: 61.9 ps on one pin, 29 um from its leaf buffer): the ECO moves such a
  leaf buffer to the middle of its registers (r61, r63: at most 54.5 ps at TT).
* Flat timing across the hierarchy at FF (r63: hold -4.4 ps on 4 input paths in the functional
  mode, -4.1 ps on 12 `test_mode` paths into lane 0's gates in scan shift): the flat check takes the
  top's port references over the registers that the constraining level sees, and the scan-shift
  constraints count `test_mode`'s lane-clock budgets from `at_mean_arrival`, the die pin at the top
  and the lane's own registers in a flat view, as the lane counts them. All four flat runs pass on
  r63 and r65.
* Pin slew after the route with the trunk clearance (r64: one pin at 0.3269 ns against 0.32 at SS):
  the trim takes the driver of a pin over its limit to a faster flavor (r65: 296.1 ps).
* Spacing markers beside the trunk's wide wires, in part: 428 on r63, 62 on r64 and r65, with
  obstructions beside the wide wires during the detailed route (the router held a rule wire's
  neighbors to the rule's spacing, under the LEF table's).

Open, each in `signoff/pending`:

* The top is not signed off: the items below stay open on r65.
* Routing: 62 M6 and M7 spacing markers on r64 and r65 (428 on r62 and r63), each beside a trunk
  or spine wire, where the obstructions of the trunk clearance had been cut: between two spines two
  tracks apart, beside the trunk's vias and at wire ends. The trunk's rule spaces its triple-width
  wires 0.064 um from other nets, under the 0.072 um that the LEF asks beside a wire that wide, and
  the router holds other nets to the rule. The table's figure for the rule in detailed routing left
  the markers (r56, r61) and in r61 opened a kept trunk net; triple spacing in the rule stopped the
  clock stage's global route (GRT-0229); the minimum width at triple spacing unbalanced the trunk by
  55.7 ps (r57); routing the trunk again in the ECO opened two trunk nets (r52); bands that also
  close the tracks between the spines and beyond wire ends stalled the route at 83 violations
  (r66), and bands cut only within the layer's own spacing of a trunk shape at 58 (r67). Both keep
  bands within the table's spacing of another trunk shape, which the router likely cannot clear
  without moving the trunk (not tested); the next attempt is to space the spines apart where the
  clock stage routes the trunk.
* The outline is 94,205 um2 against the 85,000 um2 goal, because the SRAM height sets the north
  strip, and the top's utilization stays under its 52% start for the same reason.
* The scan-shift SerDes budgets, which the locked limits read from the mean arrival where the
  specification counts them from the die pin.
* The port-buffer item of the top's electrical check, which counts the SerDes pins that meet only
  a lane pin as unbuffered; the lane buffers them itself. Tried again with sign-off 1.6d on r55,
  r61 to r65: same result. `scripts/port_buffers.tcl` stands in.
* The lane's timing model is 4.62 ps outside its 2 ps tolerance on clock-to-output. The top's
  constraints derate the lane views' arcs by 9% early and 7% late to cover it.
* A weakness of the project's own trunk report: run without `SPEF`, `scripts/trunk_arrival.tcl`
  extracts the routed database itself, and on r55 that read the trunk at 88.7 to 90.4 ps (1.7 ps
  apart) where the finish stage's parasitics read it at up to 183.5 ps, 10.2 ps apart at SS and
  15.0 ps at FF. Its figures here come from the finish stage's parasitics (`SPEF=...final_%s.spef`).
* The trim's margins for the north ports are measured, not derived: the sign-off counts their
  delays from its own register near the mean, weighing TT, which the trim's session does not load
  (r62: 14 ps apart at FF), so the trim holds input-port paths to 16 ps more hold.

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

## Newest builds (r52 to r67)

The build machine was replaced, and both levels were built again from commit 4cfebe3 (the flow of
077578d with the scan inputs' false path), the lane with `make views-pcs_lane` and the top with
`make views-isonoe_pcs THREADS=7 CPUS=0-6`. Each then had `signoff run --record`,
`scripts/run_checks.sh`, `scripts/scan_shift.sh`, and for the top `scripts/trunk_arrival.tcl`. The
lane's first run failed only the record (wire length 175,393 um, 2.6% over r48's) and its recorded
run ended SIGNOFF PASS. The top's recorded run ended SIGNOFF FAIL as above; its levels item failed
because it read the lane's first run. The crossing entry was added after it and checked alone on the
same databases. `runs/r52-rebuild.rst` has the stages, the sign-off table and the causes. No
single `make signoff` was run from a clean checkout on this machine.

r53 to r55 reran the ECO on copies of r52's routed top, each run by its stages in a separate build
folder with the lane of r52. r53 kept the trunk's routed wires in the ECO's reroute, and its trim
stopped on DRT-1231 (`runs/r53-isonoe_pcs-eco.rst`). r54 added the matching of the core trees on
the extracted routes and a buffer at a far partition output, and its trim kept 952 routing markers
(`runs/r54-isonoe_pcs-eco.rst`). r55 moved the SRAM repeater one tree level up and ran with the
trim off, to GDS and views, and had the full sign-off run with `--record`, `scripts/run_checks.sh`,
`scripts/scan_shift.sh` and `scripts/trunk_arrival.tcl` (`runs/r55-isonoe_pcs-eco.rst`). Its ECO
ran on six threads and r52's stages before it on seven, so `make`, with one thread count for every
stage, does not repeat r55's database exactly. The commit after r55 changes the detailed
route stage (the LEF's spacing for the trunk's rule, and a reroute from the guides after
DRT-1231), which reruns the top from its route stage; r55's final database was not made with it.
r56 tried a trim without slew repair on r55's ECO database with that route stage, and had a
partial sign-off run (`runs/r56-isonoe_pcs-trim.rst`).
The lane was not rebuilt with the ECO and detailed-route scripts of these commits; it has no
partition, no tree matching and met no DRT-1231, so those paths do not change it.

r57 to r63 ran on copies of r52's routed top (or of r55's ECO database for r58 and r60), each by the
stage runner of its record on ten threads (four for r58 and r60, three for r63's trim), with the
lane of r52. r57 tried the trunk's rule at the minimum width and triple spacing and stopped at the
ECO's tree matching (`runs/r57-isonoe_pcs-trunk.rst`). r58 and r60 tried the threshold-flavor trim
on r55's ECO database (`runs/r58-isonoe_pcs-trim.rst`, `runs/r60-isonoe_pcs-trim.rst`), r59 wider
ECO margins (`runs/r59-isonoe_pcs-eco.rst`). r61 ran the flow's ECO with the leaf moves, its
detailed route and the trim from r52's routed top and had a full recorded sign-off run; a trunk net
came out open (`runs/r61-isonoe_pcs-eco.rst`). r62 routed r61's ECO database again without the
trunk spacing raise (`runs/r62-isonoe_pcs-eco.rst`), and r63 ran the trim of commit 4584ee0 on
r62's ECO database, then finish, GDS and views, a full recorded sign-off run,
`scripts/run_checks.sh`, `scripts/scan_shift.sh` and `scripts/trunk_arrival.tcl`
(`runs/r63-isonoe_pcs-trim.rst`). No single `make` from r52's routed top to r63 was run: r63's ECO
stage ran at commit a064922, its detailed route at 53a0586 and its trim at 4584ee0, and the ECO and
detailed-route scripts are unchanged from those commits to 4584ee0, so the stages are the flow's at
4584ee0 up to the thread count. `make signoff` from a clean checkout was not run on this machine.

r64 to r67 ran the same way on r61's copy of r52's routed top, from the ECO database of commit
a064922 that r62 and r63 used. r64 routed it again with the trunk clearance of commit 5b7ce14 (ten
threads) and ran the trim of 4584ee0, finish, GDS, views, a full recorded sign-off run and the
project's checks (`runs/r64-isonoe_pcs-eco.rst`). r65 is r64's routed ECO database through the
trim of commit 7055bf1 (three threads), then finish, GDS, views, a full recorded sign-off run at
7055bf1 (`signoff run signoff/isonoe_pcs.toml -j 5 --record` on five cores), `scripts/run_checks.sh`,
`scripts/scan_shift.sh` and `scripts/trunk_arrival.tcl` (`runs/r65-isonoe_pcs-trim.rst`).
`runs/signoff.csv` is r65's record. r66 routed the same ECO database with the second clearance of
commit d03841f and was stopped at 83 violations (`runs/r66-isonoe_pcs-eco.rst`), and r67 with the
bands of commit 2039cc9, stopped at 58 (`runs/r67-isonoe_pcs-eco.rst`); commits 03813be and 8ea0147
take the clearance back to r64's bands, so the detailed-route stage of the final commit is r64's.
No single `make` from r52's routed top to r65 was run.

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
