# Isonoe-PCS

Isonoe-PCS is the energy-efficient-idle physical coding sublayer of one 800G scale-up Ethernet
port. Eight SerDes lanes at 106.25 Gb/s carry RS(544,514) codewords that the FEC and MAC
neighbor encodes and decodes. The block hunts and aligns markers on each lane, deskews the lanes
in 16 two-port SRAMs, checks the first codeword after every wake, inserts markers on transmit and
runs low-power idle (sleep, quiet, refresh, wake) behind a gated core-clock trunk. It is built in
ASAP7 at 1.0625 GHz as eight hardened lane partitions (`pcs_lane`, instances `u_lane0` to
`u_lane7`) under the top level `isonoe_pcs`.

![Placed top level](runs/isonoe_pcs.png)

The picture is the placed top level of run r10 (516.5 x 193.3 um): the eight lane partitions along
the south edge, each lane's two SRAMs upright above it with its deskew and check logic between
them, and the north pin band. The placed lane partition is `runs/pcs_lane.png`.

**Status: not signed off.** Both levels are synthesized and placed at full size. The flow ends at
detailed placement with timing repair; clock trees, scan stitching, routing, GDS and the sign-off
checks that need them are not built yet, and every such check stands open in `signoff/pending`.

## Targets and measured results

Figures come from the run named beside each. Runs r01 to r07 are recorded in `runs/runs.csv` and
the records beside it; "bench" figures come from the testbench run named in parentheses, on the
RTL of the commit that carries this README.

| target | limit | measured | run |
|---|---|---|---|
| receive payload at the north edge | at least 849 Gb/s | 850.05 Gb/s (the 3 us window counts whole beats, so it resolves about 0.3 Gb/s; the line carries at most 849.96) | bench (workload) |
| transmit payload at the north edge | at least 849 Gb/s | 849.71 Gb/s | bench (workload) |
| wake, quiet to deskewed data, worst run | at most 2,000 ns | 960.1 ns | bench (workload; every waking run prints its own) |
| lane partition setup at SS, placed | met | core +72.7 ps, rx +388.7 ps, tx +251.6 ps | r11 |
| top setup at SS, placed | met (about -47 ps allowed at placement) | core -23.2 ps (TNS -59.8 ps), rx +680 ps, tx +1,032 ps | r10 |
| lane partition cells | about 24,000 | 36,981 at synthesis, 35,055 placed | r01, r11 |
| top's own cells | about 18,000 | 26,848 at synthesis, 28,162 placed | r10 |
| partition utilization (cell area over core) | 58% at start | 58% at floorplan | r02 |
| top utilization (own cells over the core left after partitions, SRAMs and halos) | 52% at start | 16.6% at floorplan | r10 |
| outline | about 3:1 | 516.5 x 193.3 um, 2.67:1 | r10 |
| SLVT share of cells | at most 35% | lane 25.9%, top 21.4% | r11, r10 |
| hold at SS and FF, both modes | met | not measured (no clock tree yet) | - |
| core insertion 600 ps, skew 100 ps | - | not measured (no clock tree yet) | - |
| trunk arrival at eleven gates, 250 ps within 20 ps | - | not measured (trunk not built yet) | - |
| lane clocks, insertion 350 ps, skew 80 ps | - | not measured (no clock tree yet) | - |
| idle standard-cell power | at most 15% of full load | not measured (needs the routed top) | - |
| static IR drop | 1.0% partition, 2.0% top | not measured (needs the routed levels) | - |

The top's placed figures come from run r10, made with the global-placement gate bypassed:
`make gpl-isonoe_pcs` stops on 104 unconstrained endpoints (the lanes' scan outputs, tied low until
the chains are stitched, and the lanes' reset pins), so r10 does not rebuild from the committed
flow until those endpoints are constrained. The item stands in `signoff/pending`.

The lane comes out above the 24,000-cell estimate at the smallest accepted `HUNT_OFFSETS` of 16,
where the hunt alone takes 16,199 cells (about 1,000 an offset), so the parameter stays at 16; the
count table is `runs/pcs_lane-units.rst`. The outline conflict between the SRAM-height north strip
and the 52% starting utilization of the top is recorded in the design review.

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
| `scripts/` | the floorplan and scan check of a placed level |
| `runs/` | run table, run records, cell counts and layout pictures |

## Building and testing

The test command, which CI runs:

    bash .ci/run

It runs the sign-off command's lock, design and bench checks at both levels, the lane partition's
flow through global placement, the early sign-off of both levels and the floorplan check. The
stages are also reachable one at a time, for example `make synth-pcs_lane`, `make gpl-pcs_lane`,
`make place-pcs_lane`, `make abstract-pcs_lane` and `make place-isonoe_pcs` (`THREADS` and `CPUS`
pin the thread count and processors). A stage reruns when the content of its inputs changes.
Products go to `build/`.

Tools the project needs, as installed on the build machine: the sign-off command `signoff`,
OpenROAD, Yosys with read_slang, Verilator 5 and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`. Only `signoff` signs the design off; its verdict for each level is
`signoff run signoff/pcs_lane.toml` and `signoff run signoff/isonoe_pcs.toml`.
