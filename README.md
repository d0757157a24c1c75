# Isonoe-PCS

Isonoe-PCS is the energy-efficient-idle physical coding sublayer of one 800G scale-up Ethernet
port. Eight SerDes lanes at 106.25 Gb/s carry RS(544,514) codewords that the FEC and MAC
neighbor encodes and decodes. The block hunts and aligns markers on each lane, deskews the lanes
in 16 two-port SRAMs, checks the first codeword after every wake, inserts markers on transmit and
runs low-power idle (sleep, quiet, refresh, wake) behind a gated core-clock trunk. It is built in
ASAP7 at 1.0625 GHz as eight hardened lane partitions (`pcs_lane`, instances `u_lane0` to
`u_lane7`) under the top level `isonoe_pcs`.

![Routed top, cells coloured by unit](runs/isonoe_pcs-units.png)

The picture is the routed top of run r41 (483.3 x 193.9 um), drawn by `make units-isonoe_pcs`
(`flow/unit_image.tcl` and `flow/unit_image.py`): the eight lane partitions along the south edge,
and above them the north strip with each lane's two SRAMs (grey) and the logic column between
them. Blue is the deskew lanes, orange the transmit distribution, green the codeword check, purple
the north receive registers, yellow the deskew control, light blue the register stages, red the
clock tree, grey the hold buffers and beige the repair buffers. The routed lane of r43 is
`runs/pcs_lane-units.png`.

**Status: the lane is signed off; the top is not.** The sign-off command's full run on the lane
partition of r43 ends SIGNOFF PASS. The top has no SIGNOFF PASS. Its newest full run (r41, on the
lanes of r40) ended SIGNOFF FAIL on timing, clock slew, electrical slew, the outline goal, drc,
routing, lvs and the scan-shift budgets that the limits read from the mean arrival. r42 found why
drc and routing read tens of thousands of markers that the detailed router never reported, and
fixed it, and switched on the top's ECO stage, but it ended without a final database. At this
commit the top has not yet been rebuilt and signed off on the r43 lanes, and release 1.0 has not
been made. Every open item is in `signoff/pending` with its figure.

## Targets and measured results

Figures come from the run named beside each (`runs/runs.csv` and the records beside it), at SS
with 5% derates. "Sign-off" is the sign-off command's full run on the routed database of that run,
"flow" is the flow's own extraction, "flat" is `scripts/run_checks.sh isonoe_pcs` on the routed
r41 top with both levels' netlists and parasitics, and "bench" figures come from the testbench run
named in parentheses, on the RTL of commit 02fd11c.

| target | limit | measured | run |
|---|---|---|---|
| receive payload at the north edge | at least 849 Gb/s | 849.96 Gb/s | bench (workload), r43 sign-off |
| transmit payload at the north edge | at least 849 Gb/s | 849.96 Gb/s | bench (workload), r43 sign-off |
| wake, quiet to deskewed data, worst run | at most 2,000 ns | 960.1 ns | bench (workload; every waking run prints its own), r43 sign-off |
| lane setup and hold, both modes, SS/TT/FF | met | sign-off: setup +4.8 ps, hold +8.7 ps | r43, sign-off |
| top setup and hold, both modes | met | sign-off: setup -58.4 ps (a scan input into lane 7), hold -34.5 ps at FF on 566 endpoints, scan-shift hold -98.6 ps; flow after the ECO stage: core setup +17.7 ps, hold -11.2 ps | r41 sign-off; r42 flow |
| core insertion | at most 600 ps | 443.3 to 574.3 ps, extracted, across the hierarchy | r41, flat |
| core skew across the hierarchy | at most 100 ps | 131.0 ps, extracted | r41, flat |
| trunk arrival at the eleven gates | at most 250 ps, within 20 ps | 88.7 to 108.0 ps (19.3 ps apart) at SS and 52.3 to 64.0 ps (11.7 ps) at FF, extracted | r41 (`scripts/trunk_arrival.tcl`) |
| lane clocks | insertion 350 ps, skew 80 ps | passes on the routed lane alone (r43) and flat in the routed top (r41) | r43, r41 |
| idle standard-cell power | at most 15% of full load | 6.8% (quiet 20.617 mW against 303.161 mW under the workload, SS), routed top | r41, flat |
| static IR drop | 1.0% partition, 2.0% top | both pass the sign-off's static check | r43, r41, sign-off |
| SLVT share of cells | at most 35% | lane 24.5%, top 15.6%, routed | r43, r41 |
| lane partition cells | about 24,000 | 36,573 at synthesis, 41,681 routed | r43 |
| top's own cells | about 18,000 | 30,666 placed, 38,535 routed | r41 |
| partition utilization (cell area over core) | 58% at start | 69.1% routed | r43 |
| top utilization (own cells over the core left after partitions, SRAMs and halos) | 52% at start | 24.4% at floorplan, 34.5% routed | r41 |
| die area | lane at most 8,700 um2, top at most 85,000 um2 | lane 8,653 um2; top 93,693 um2 | r43, r41 |
| outline | about 3:1 | 483.3 x 193.9 um, 2.49:1 | r41 |
| scan chains | at most about 600 flops, one domain each | lane 12 chains of 200 to 544 (r16); top 15 core chains of 393 to 402 and one mgmt chain of 100; all 112 chains shift on the routed top (r41) | scan stage, r16, r41 |
| lane timing model against the routed lane | within 2 ps | setup, hold and latency exact; clock-to-output within 4.55 ps (79 of 1,816 arcs over 2 ps) | r43 |

## What is closed and what is open

Closed, each with its run:

* The lane partition: SIGNOFF PASS on r43, every physical, timing, bench, coverage (99.8% of lines
  and 99.5% of branches), mutant (27 of 30) and gate-level check.
* The two design faults that the bench found after the freeze (a lane's tx reset alone, R-7, and
  two `LANE_CONTROL` writes behind a closed rx gate, R-8): fixed in the lane RTL, every bench run
  passes.
* The top's drc and routing markers of r41 (27,430 and 21,000): the session that routed globally
  by increments wrote none of the detailed router's minimum-area patches into the wires. The
  detailed routes are now made in a session of their own (r42).
* The lane's timing model: each output now has a held buffer beside its pin, and clock-to-output
  moved from 46.7 ps early to 4.55 ps (r43).

Open, each in `signoff/pending`:

* The top is not signed off. Its timing at sign-off (r41) misses setup on a scan input into lane
  7 and hold at FF and in scan shift. r42's ECO stage took the flow's core setup to +17.7 ps and
  hold to -11.2 ps but left one short between two spine nets on M6, and its final database was
  lost to a fault of the new detailed-route script, since fixed. The clock stage now delays
  `test_mode` ahead of the gates' test enables for the scan-shift hold, untried in layout.
* The top's outline is 93,693 um2 against the 85,000 um2 goal, because the SRAM height sets the
  north strip, and its utilization stays under its 52% start for the same reason.
* Core skew across the hierarchy is 131.0 ps against 100 ps (r41, flat).
* 16 clock pins over the 60 ps slew limit at TT and 23 pins over the slew limit at SS (r41).
* The scan-shift SerDes budgets, which the locked limits read from the mean arrival where the
  specification counts them from the die pin.
* The port-buffer item of the top's electrical check, which counts the SerDes pins that meet only
  a lane pin as unbuffered; the lane buffers them itself. Tried again with sign-off 1.6d: same
  result. `scripts/port_buffers.tcl` stands in.
* 41 M2 wire pieces that the GDS stream lost on r41, not yet traced on a newer stream.
* The lane's timing model is 4.55 ps outside its 2 ps tolerance on clock-to-output.
* Release 1.0 has not been made: no `make signoff` from a clean checkout has run at this commit.

The lane figures come from the databases that the flow of commit 957989c builds (r43). The
detailed-route script has since gained an iteration cap, which the lane's routes did not reach,
and a reordered metrics write. The top's figures come from r41 (commit 51a5610) and r42 (commit
7f22578).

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
