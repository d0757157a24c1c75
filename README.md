# Isonoe-PCS

Isonoe-PCS is the energy-efficient-idle physical coding sublayer of one 800G scale-up Ethernet
port. Eight SerDes lanes at 106.25 Gb/s carry RS(544,514) codewords that the FEC and MAC
neighbor encodes and decodes. The block hunts and aligns markers on each lane, deskews the lanes
in 16 two-port SRAMs, checks the first codeword after every wake, inserts markers on transmit and
runs low-power idle (sleep, quiet, refresh, wake) behind a gated core-clock trunk. It is built in
ASAP7 at 1.0625 GHz as eight hardened lane partitions (`pcs_lane`, instances `u_lane0` to
`u_lane7`) under the top level `isonoe_pcs`.

![Routed top, cells coloured by unit](runs/isonoe_pcs-units.png)

The picture is the routed top of run r44 (485.9 x 193.9 um), drawn by `make units-isonoe_pcs`
(`flow/unit_image.tcl` and `flow/unit_image.py`): the eight lane partitions along the south edge,
and above them the north strip with each lane's two SRAMs (grey) and the logic column between
them. Blue is the deskew lanes, orange the transmit distribution, green the codeword check, purple
the north receive registers, yellow the deskew control, light blue the register stages, red the
clock tree, grey the hold buffers and beige the repair buffers. The routed lane of r43 is
`runs/pcs_lane-units.png`.

**Status: the lane is signed off; the top is not.** The sign-off command's full run on the lane
partition of r43 ends SIGNOFF PASS. The top has no SIGNOFF PASS. Its full run on r44, built on the
r43 lanes, passes the bench, coverage, gate-level runs, routing read-back, lvs and power, and
fails on timing (setup from a scan input into lane 7, hold at FF), slew, the static drop on VSS
(2.077% against 2.0%), two drc markers (r41 had 27,430), the outline goal and the items listed
below. Release 1.0 has not been made.
Every open item is in `signoff/pending` with its figure.

## Targets and measured results

Figures come from the run named beside each (`runs/runs.csv` and the records beside it), at SS
with 5% derates. "Sign-off" is the sign-off command's full run on the routed database of that run,
"flow" is the flow's own extraction, "flat" is `scripts/run_checks.sh isonoe_pcs` on the routed
top named with both levels' netlists and parasitics, and "bench" figures come from the testbench run
named in parentheses, on the RTL of commit 02fd11c.

| target | limit | measured | run |
|---|---|---|---|
| receive payload at the north edge | at least 849 Gb/s | 849.96 Gb/s | bench (workload), r43 sign-off |
| transmit payload at the north edge | at least 849 Gb/s | 849.96 Gb/s | bench (workload), r43 sign-off |
| wake, quiet to deskewed data, worst run | at most 2,000 ns | 960.1 ns | bench (workload; every waking run prints its own), r43 sign-off |
| lane setup and hold, both modes, SS/TT/FF | met | sign-off: setup +4.8 ps, hold +8.7 ps | r43, sign-off |
| top setup and hold, both modes | met | sign-off: setup -64.0 ps (a scan input into lane 7), output setup -26.2 ps, hold -46.2 ps at FF on 734 endpoints; scan-shift hold at SS now met (r41: -98.6 ps); flat: setup -83.5 ps, hold -63.0 ps at FF; flow after a repairing ECO stage (r42): core setup +17.7 ps, hold -11.2 ps | r44 sign-off and flat; r42 flow |
| core insertion | at most 600 ps | 472.9 to 630.3 ps, extracted, across the hierarchy (r41: up to 574.3 ps) | r44, flat |
| core skew across the hierarchy | at most 100 ps | 157.4 ps, extracted (r41: 131.0 ps) | r44, flat |
| trunk arrival at the eleven gates | at most 250 ps, within 20 ps | 88.7 to 108.0 ps (19.3 ps apart) at SS and 52.3 to 64.0 ps (11.7 ps) at FF, extracted | r44 (`scripts/trunk_arrival.tcl`) |
| lane clocks | insertion 350 ps, skew 80 ps | passes on the routed lane alone (r43) and flat in the routed top (r44) | r43, r44 |
| idle standard-cell power | at most 15% of full load | 6.8% (quiet 20.994 mW against 306.967 mW under the workload, SS), routed top | r44, flat |
| static IR drop | 1.0% partition, 2.0% top | lane passes; top VSS 2.077% at lane 7 (r41 passed) | r43, r44, sign-off |
| SLVT share of cells | at most 35% | lane 24.5%, top 16.1%, routed | r43, r44 |
| lane partition cells | about 24,000 | 36,573 at synthesis, 41,681 routed | r43 |
| top's own cells | about 18,000 | 37,313 routed | r44 |
| partition utilization (cell area over core) | 58% at start | 69.1% routed | r43 |
| top utilization (own cells over the core left after partitions, SRAMs and halos) | 52% at start | 23.8% at floorplan, 33.0% routed | r44 |
| die area | lane at most 8,700 um2, top at most 85,000 um2 | lane 8,653 um2; top 94,205 um2 | r43, r44 |
| outline | about 3:1 | 485.9 x 193.9 um, 2.51:1 | r44 |
| scan chains | at most about 600 flops, one domain each | lane 12 chains of 200 to 544 (r16); top 15 core chains of 393 to 402 and one mgmt chain of 100; all 112 chains shift on the routed top (r41), the 12 lane chains on the routed lane (r43) | scan stage, r16, r41, r43 |
| lane timing model against the routed lane | within 2 ps | setup, hold and latency exact; clock-to-output within 4.55 ps (79 of 1,816 arcs over 2 ps) | r43 |

## What is closed and what is open

Closed, each with its run:

* The lane partition: SIGNOFF PASS on r43, every physical, timing, bench, coverage (99.8% of lines
  and 99.5% of branches), mutant (27 of 30) and gate-level check.
* The two design faults that the bench found after the freeze (a lane's tx reset alone, R-7, and
  two `LANE_CONTROL` writes behind a closed rx gate, R-8): fixed in the lane RTL, every bench run
  passes at both levels, and the top's gate-level runs pass on r44.
* The top's drc and routing markers of r41 (27,430 and 21,000) and its 41 lost M2 pieces: the
  session that routed globally by increments wrote none of the detailed router's minimum-area
  patches into the wires. The detailed routes are made in a session of their own (r42), and on r44
  the routing read-back and lvs pass and the drc deck reads 2 markers.
* Scan-shift hold into the regional gates (-98.6 ps at SS in r41): `test_mode` passes a delay chain
  of four hold cells, and r44 meets hold at SS in scan shift.
* The lane's timing model: each output has a held buffer beside its pin, and clock-to-output moved
  from 46.7 ps early to 4.55 ps (r43).

Open, each in `signoff/pending`:

* The top is not signed off. Its timing at sign-off (r44) misses setup on scan inputs into lane 7
  (-64.0 ps), which cross the die from the west edge, and hold at FF on 734 endpoints (-46.2 ps,
  worst from lane 0's receive data into a deskew SRAM). The repairing ECO stage took the flow's hold
  from -34.5 to -11.2 ps on r42 but its detailed router, which routes most of the top again, held
  one short there and stopped on a pin without an access point on r44 (DRT-1231). The top's ECO
  stage reports only.
* The static drop on VSS is 2.077% at lane 7 against 2.0% (r44; r41 passed with the same grid on a
  2.6 um narrower die).
* The outline is 94,205 um2 against the 85,000 um2 goal, because the SRAM height sets the north
  strip, and the top's utilization stays under its 52% start for the same reason.
* Core insertion across the hierarchy up to 630.3 ps against 600 ps, and skew 157.4 ps against
  100 ps (r44, flat; r41 met the insertion at 574.3 ps with 131.0 ps of skew).
* Slew on 32 pins at SS, clock-pin slew at TT up to 156.4 ps on 120 pins, and port-register skew
  up to 79.0 ps on 27 north port registers (r44).
* Two drc markers ('M5 may not bend') just above lane 0 (r44), not traced.
* The scan-shift SerDes budgets, which the locked limits read from the mean arrival where the
  specification counts them from the die pin.
* The port-buffer item of the top's electrical check, which counts the SerDes pins that meet only
  a lane pin as unbuffered; the lane buffers them itself. Tried again with sign-off 1.6d: same
  result. `scripts/port_buffers.tcl` stands in.
* The lane's timing model is 4.55 ps outside its 2 ps tolerance on clock-to-output.
* Release 1.0 has not been made: no `make signoff` from a clean checkout has run at this commit.

The lane figures come from the databases that the flow of commit 957989c builds (r43). The
detailed-route script has since gained an iteration cap, which the lane's routes did not reach,
and a reordered metrics write. The top's figures come from r44 (commit fc12bb5), with the flat
figures from r41 (commit 51a5610) where the table says so.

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
