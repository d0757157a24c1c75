# Isonoe-PCS

Isonoe-PCS is the energy-efficient-idle physical coding sublayer of one 800G scale-up Ethernet
port. Eight SerDes lanes at 106.25 Gb/s carry RS(544,514) codewords that the FEC and MAC
neighbor encodes and decodes. The block hunts and aligns markers on each lane, deskews the lanes
in 16 two-port SRAMs, checks the first codeword after every wake, inserts markers on transmit and
runs low-power idle (sleep, quiet, refresh, wake) behind a gated core-clock trunk. It is built in
ASAP7 at 1.0625 GHz as eight hardened lane partitions (`pcs_lane`, instances `u_lane0` to
`u_lane7`) under the top level `isonoe_pcs`.

![Routed lane partition](runs/pcs_lane.png)

The picture is the routed lane partition of run r14 (58.6 x 147.4 um, M1 to M5), its cells coloured
by unit, with the SerDes pins on the south edge and the core pins on the north edge. The top with
its clock trees, not yet routed, is `runs/isonoe_pcs.png`.

**Status: not signed off.** The lane partition is routed to GDS with its timing views, and the
sign-off command has run on it in full: everything passes except the slew at the test enables of
its clock gates and the unbuffered ports (listed in `signoff/pending`). The top is synthesized,
stitched and placed, and its own core trunk and trees are built, but its clock stage stops in hold
repair (r34, r35): at the lanes' receive inputs, whose registers sit behind the lane's own rx tree,
and at the transmit region's north inputs. The top therefore has no routed database, GDS
or sign-off run yet, and every check that needs them stands open in `signoff/pending`. The RTL is
frozen at commit 2e86353.

## Targets and measured results

Figures come from the run named beside each (`runs/runs.csv` and the records beside it), at SS
with 5% derates; "sign-off" is the sign-off command's full run on the routed lane of r14; "bench"
figures come from the testbench run named in parentheses, on the frozen RTL.

| target | limit | measured | run |
|---|---|---|---|
| receive payload at the north edge | at least 849 Gb/s | 849.96 Gb/s | bench (workload) |
| transmit payload at the north edge | at least 849 Gb/s | 849.96 Gb/s | bench (workload) |
| wake, quiet to deskewed data, worst run | at most 2,000 ns | 960.1 ns | bench (workload; every waking run prints its own) |
| lane setup and hold, both modes, SS/TT/FF | met | setup +21.5 ps, hold +5.0 ps, extracted | r14, sign-off |
| top setup and hold, both modes | met | core setup -30.0 ps placed; hold not closed (5,580 misses after the trees, the lanes' receive inputs -112.8 ps at FF) | r32, r34 |
| core insertion | at most 600 ps | registers up to 569 ps, SRAM clock pins up to 656 ps, global route | r33, r34 |
| core skew across the hierarchy | at most 100 ps | 161 ps over the registers, global route | r33 |
| trunk arrival at the eleven gates | at most 250 ps, within 20 ps | 149.4 to 153.4 ps (4.0 ps) on r31's placement; 160.9 to 187.3 ps (26.4 ps) on r32's, global route | r33, r34 |
| lane clocks | insertion 350 ps, skew 80 ps | rx 284.7 ps, skew 38.8 ps; tx 196.9 ps, skew 21.5 ps, extracted | r14 |
| idle standard-cell power | at most 15% of full load | not measured on a routed top (6.6% on the lane's tree netlist in the placed top without wires, an estimate) | - |
| static IR drop | 1.0% partition, 2.0% top | lane 0.26%; top not routed | r14, sign-off |
| SLVT share of cells | at most 35% | lane 23.8% routed, top 21.6% placed | r14, r32 |
| lane partition cells | about 24,000 | 36,461 at synthesis, 42,300 routed | sign-off, r14 |
| top's own cells | about 18,000 | 28,455 placed | r32 |
| partition utilization (cell area over core) | 58% at start | 58% at floorplan, 67.8% routed | r14 |
| top utilization (own cells over the core left after partitions, SRAMs and halos) | 52% at start | 16.6% at floorplan | r10 |
| outline | about 3:1 | 516.5 x 193.3 um, 2.67:1 | r10 |
| scan chains | at most about 600 flops, one domain each | lane 12 chains of 200 to 544, top 16 of 100 to 375; every chain shifts | scan stage |

What is open, in short: the lanes' receive input registers sit 208 to 254 ps behind the lane's rx
pin, so the top's receive inputs miss hold against a budget counted from the clock, and the top's
trees leave its transmit region about 90 ps after the mean core arrival, so its 1,024 north inputs
miss hold too; the clock stage stops on both; the trunk's spread and the
core skew miss at global route; the lane's test-enable nets and ports want buffers (an ECO stage is
being brought up for them); the top's mutant score is 22 of 30 against 26, with the survivors
analysed in `signoff/pending`. The lane comes out above the 24,000-cell estimate at the smallest
accepted `HUNT_OFFSETS` of 16 (the count table is `runs/pcs_lane-units.rst`), and the outline
conflict between the SRAM-height north strip and the top's 52% start is recorded in the design
review.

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
