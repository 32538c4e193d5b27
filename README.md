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
| core clock, SS 0.63 V 100 C, tile placed | 889 ps | see runs | [runs](runs/index.rst) |
| core clock, SS, top placed | 889 ps | see runs | [runs](runs/index.rst) |
| throughput per channel | 1 codeword per cycle | 1000 codewords per 1000 cycles | bench `workload` |
| record latency | at most 16 cycles, fixed | 14 cycles on every line | bench `workload` |
| ring latency | exactly 2 cycles | 2 cycles on every beat | bench `workload` |
| tile cells | about 28,000 | 26,515 (CANDIDATES = 2) | tile synthesis |
| top cells of its own | about 16,000 | see runs | top synthesis |
| tile utilization, aspect | 52%, about 2:1 | 52% at floorplan, 1.97:1 | tile floorplan |
| outline | about 2.5:1 | 2.50:1 | top floorplan |
| channels between tiles | at most 12 um | 11.8 um | top floorplan |
| SLVT share | at most 28% | 0% after placement | tile placement |
| static IR drop | 0.5% tile, 2.5% top | not yet analysed | |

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
| `make signoff` | every level rebuilt and judged by `signoff` |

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
