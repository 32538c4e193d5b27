# Toroweap-RSD

Toroweap-RSD is the chipkill Reed-Solomon decode and device-marking block of a
server processor's memory subsystem. It decodes the two 320-bit codewords of
every 64-byte line of eight DDR5 channels, corrects a marked device plus one
symbol per codeword, any single symbol or an unmarked device failure found by
trial decoding, and keeps a per-rank history in SRAM that marks failing
devices. It is built in ASAP7 for a 1.125 GHz core clock as one top level,
`rsd_top`, with eight copies of the hardened decode tile `rsd_tile` and a
central spine of eight SRAMs, the history units, the fabric ring's two
pipeline stages and the AXI4-Lite registers.

![placed top level](runs/img/rsd_top_place.png)

**Status: not signed off.** The design is at its trial netlist: both levels
are synthesized at full size and placed on their designed floorplans. Clock
trees, routing, GDS and the full sign-off run are the next work, and every
known miss stands in `signoff/pending`.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, tile placed | 889 ps | met, worst slack +42.8 ps (placement parasitics) | [tile-c2-place](runs/tile-trial-netlist.rst) |
| core clock at SS, top placed | 889 ps | WNS -130.7 ps, on reset and scan enable wires | [top-place](runs/top-trial-netlist.rst) |
| throughput per channel | 1 codeword per cycle | 1000 codewords per 1000 cycles | bench `workload` |
| record latency | at most 16 cycles, fixed | 14 cycles on every line | bench `workload` |
| ring latency | exactly 2 cycles | 2 cycles on every beat | bench `workload` |
| tile cells | about 28,000 | 26,515 (CANDIDATES = 2) | [tile-c2-place](runs/tile-trial-netlist.rst) |
| top cells of its own | about 16,000 | 51,497 (48,983 without buffers and ties) | [top-place](runs/top-trial-netlist.rst) |
| tile utilization, aspect | 52%, about 2:1 | 52.0% at floorplan, 53.0% placed, 1.97:1 | [tile-c2-place](runs/tile-trial-netlist.rst) |
| outline | about 2.5:1 | 528.2 x 211.1 um, 2.50:1 | [top-place](runs/top-trial-netlist.rst) |
| channels between tiles | at most 12 um | 11.83 um | [top-place](runs/top-trial-netlist.rst) |
| SLVT share | at most 28% | 0% of the tile's placed cells | [tile-c2-place](runs/tile-trial-netlist.rst) |
| static IR drop | 0.5% tile, 2.5% top | not analysed yet | |
| RTL coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100%, 100%; 29 of 30, 20 of 20 at the top | [bench-first](runs/bench-build.rst) |

Figures of the bench come from `signoff run signoff/rsd_top.toml --only
design,bench,mutants,coverage`. Placed timing includes 5% OCV and 27 ps of
setup uncertainty with ideal clocks. Routing, clock trees and the sign-off
run are not done, so no figure here is a sign-off figure.

## Using the repository

The project needs the installed tools of its machine: Yosys (with read_slang),
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, the ASAP7 platform
of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command, which is
the project's sign-off. The project does not contain or wrap any check that
`signoff` makes.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff` lock, design, bench and mutants, synthesis, floorplan and global placement of the tile with its stop checks, `signoff --early` on both levels, and the floorplan checks |
| `make rsd_tile` | tile from RTL to placement, timing reports and timing views |
| `make rsd_top` | top from RTL to placement (needs the tile's views) |
| `make signoff` | every level rebuilt and judged by `signoff`; the flow ends at placement for now |

`build/` holds every result and is never committed. Make it a link to a cache
folder on a large disk before the first run.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification, interface, floorplan and clocking, design review, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | the reference model |
| `tb/` | the self-checking top-level testbench |
| `sim/` | the simulation model of the SRAM macro |
| `constraints/` | SDC of each level and mode |
| `flow/` | the Tcl flow library and each level's setup, floorplan, clock and ECO scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `designs/` | the design description of each level for `signoff` |
| `runs/` | run table, run records and layout pictures |
