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

![placed top level, run top-route-5](runs/img/rsd_top_route5_place.png)

![routed tile](runs/img/rsd_tile_route.png)

![routed top, run top-route-2](runs/img/rsd_top_route.png)

**Status: the tile is signed off; the top is not.** The tile that the
committed flow builds passes every sign-off check (run tile-route-8, recorded
in `runs/signoff.csv`): the routing stage now puts one delay cell in front of
each endpoint that setup repair leaves under the hold margin, and a new
stage swaps LVT cells to SLVT on the paths that still miss setup on the
routed database. The top's one sign-off verdict comes from its first layout
(run top-route-2, with the tile of run tile-route-3): SIGNOFF FAIL, 22 checks passing, on timing (setup, hold, scan outputs), slew, clock slew, static drop on VDD (13.8% against 2.5%, review W9), DRC (100 markers on the clock trunk's double-width wires, review W8), routing (the router's 335 markers and 16 rail shorts at the SRAMs) and the tile's missing report of its own. A
later route of the top (run top-route-4), with the scan ports over the tiles
(review W7), the tile's codeword hold margin (review W6), the M5 strap
clearance and the trunk's wide rule on M6 and M7 alone, ended its detailed
route without a violation, but its database was lost before the final
stage, so it has no GDS. The newest top (run top-route-5) was built from
synthesis with the signed-off tile and carries the fixes of reviews W8 and
W9 (the trunk at the width table's 0.16 um on M6 and M7; no rows within
0.81 um above or below a macro), design repair on the global route's wires
and hold repair at SS and FF there. It reached global route without
overflow (setup -127.6 ps on the tiles' scan outputs, review W7; hold
-14.1 ps), and its detailed route had not ended when the session closed.
Open items stand in `signoff/pending`. The RTL is frozen.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, tile | 889 ps | met after routing, worst setup slack +7.6 ps at SS, hold +2.3 ps at FF (sign-off, recorded) | [tile-route-8](runs/tile-route.rst) |
| core clock at SS, top placed | 889 ps, WNS no worse than -45 ps | met, worst slack +17.1 ps (placement parasitics, ideal clocks) | [top-reset-place](runs/top-reset-register.rst) |
| core clock, top after the tree | 889 ps | setup -212.9 ps at SS on the east tiles' scan outputs (26 endpoints), hold at FF -30.6 ps within a 10 ps margin at the tiles' codeword inputs (flow, placement parasitics) | [top-cts-3](runs/top-cts-2.rst) |
| core clock, top after the tree, tile with codeword hold margin | 889 ps | met in func and shift mode at SS and FF, setup and hold (flow, placement parasitics), after 11,940 hold buffers | [top-route-3](runs/top-route-3.rst) |
| core clock, top routed | 889 ps | setup -33.5 ps at SS (466 endpoints, spine history paths), scan outputs -259.6 ps against the half-period budget at SS; hold -26.9 ps at FF (3,037 endpoints), -7.9 ps at SS (sign-off) | [top-route-2](runs/top-route-2.rst) |
| core clock, top at global route, tile of tile-route-8 | 889 ps | setup -127.6 ps at SS on the tiles' scan outputs against their half-period budget (review W7), hold -14.1 ps at SS and FF with the test inputs free (flow, global-route parasitics) | [top-route-5](runs/top-route-5.rst) |
| top detailed route | no violations | 0 after seven passes with the trunk's wide rule on M6 and M7 alone (database lost before the final stage); 335 in top-route-2 | [top-route-4](runs/top-route-4.rst) |
| throughput per channel | 1 codeword per cycle | 1000 codewords per 1000 cycles | bench `workload` |
| record latency | at most 16 cycles, fixed | 14 cycles on every line | bench `workload` |
| ring latency | exactly 2 cycles | 2 cycles on every beat | bench `workload` |
| tile cells | about 28,000 | 26,515 synthesized (CANDIDATES = 2), 33,210 placed after the tree and repair | [tile-route-8](runs/tile-route.rst) |
| top cells of its own | about 16,000; sign-off bar 48,000 | 45,528 synthesized, 42,940 without buffers and ties | [top-reset-place](runs/top-reset-register.rst) |
| tile utilization, aspect | 52%, about 2:1 | 52.0% at floorplan, 60.3% routed, 1.97:1 | [tile-route-8](runs/tile-route.rst) |
| outline | about 2.5:1 | 528.2 x 211.1 um, 2.50:1 | [top-reset-place](runs/top-reset-register.rst) |
| channels between tiles | at most 12 um | 11.83 um | [top-reset-place](runs/top-reset-register.rst) |
| scan chains | about 1,000 flops each | tile 4 of 531 to 532, shift simulation passes on the routed netlist (tile-route-8); top 7 of 1,029 on `clk` and 1 of 72 on `axi_clk`; the shift simulation passes all 40 chains of the routed top | [tile-route-8](runs/tile-route.rst), [top-route-2](runs/top-route-2.rst) |
| clock skew at the tile's port registers | within 30 ps | port skew 23.0 ps, clock skew 51.6 ps (sign-off); at the top, the tiles' port registers 16.8 to 26.8 ps early on average against 20 at SS, five tiles over (placement parasitics) | [tile-route-8](runs/tile-route.rst), [top-route-5](runs/top-route-5.rst) |
| H-tree tap spread | within 10 ps at SS and FF | 2.5 ps at SS and at FF on placement parasitics; not met on the global route's wires, 34.3 ps at SS and 39.7 ps at FF, with the east trunk branches routed on M4 and M5 (review W10) | [top-route-5](runs/top-route-5.rst) |
| SLVT share | at most 28% | 0.8% in the tile (265 of 33,190 logic cells); 0.9% of the top's own cells | [tile-route-8](runs/tile-route.rst), [top-route-2](runs/top-route-2.rst) |
| static IR drop | 0.5% tile, 2.5% top | tile 0.076% (sign-off); top 13.8% VDD, 0.94% VSS (sign-off), in the rows whose VDD rail lies on a macro's edge, which the M5 straps do not reach; with those rows cut, the flow's estimate after the tree reads 1.98% VDD, 2.34% VSS (3.68% VDD on the old floorplan), not yet judged by sign-off | [tile-route-8](runs/tile-route.rst), [top-route-2](runs/top-route-2.rst), [top-route-5](runs/top-route-5.rst) |
| RTL coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100%, 100%; 28 of 30, 20 of 20 at the top; the tile's draw passes | [tile-route-8](runs/tile-route.rst); the top from `signoff run signoff/rsd_top.toml --only lock,design,bench,coverage,mutants` on commit 6b4686b |

Bench figures come from `signoff run signoff/rsd_top.toml --only
design,bench,mutants,coverage`. Timing includes 5% OCV and 27 ps of setup
uncertainty. The SRAM has a typical Liberty view alone, derated by 10%, so
figures at the top that rest on it are estimates. The project's own checks
(four-state reset simulation, scan shift, flat timing, floorplan, scan and
clock targets) are described with their results in
[own-checks](runs/own-checks.rst). Flat timing across the routed top (run
top-route-2) fails on the misses of reviews W6 and W7.

## RTL freeze

The RTL is frozen at commit 93d8af6, the last commit that changed `rtl/`.
The bench covers 100% of its lines and branches (run tile-route-3). The
tile's core, sized for 52% utilization of its synthesized cells, gives a die
of 122.094 x 63.180 um (7,713.9 um2), and four tiles in a row with their
channels give the top an outline of 528.174 x 211.140 um (2.50:1). Both
outlines stand as goals in `signoff/rsd_tile.toml` and `signoff/rsd_top.toml`.
From here on an RTL change needs a reason from a report, a review or a
failing test, written in its commit message and run record.

## Using the repository

The project needs the installed tools of its machine: Yosys (with read_slang),
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, the ASAP7 platform
of OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command, which is
the project's sign-off. The project does not contain or wrap any check that
`signoff` makes.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff` lock, design, bench, mutants and coverage, synthesis, floorplan and global placement of the tile with its stop checks, `signoff --early` on both levels, the floorplan checks and the four-state reset simulation |
| `make rsd_tile` | tile from RTL to GDS, with timing reports, timing views per corner and the SLVT share |
| `make rsd_top` | top from RTL to GDS and its hand-off views (needs the tile's views) |
| `make swap-BLOCK` | the swap stage between routing and `final`: on the extracted routed database, LVT cells on paths under 5 ps of setup at SS become SLVT where they keep 10 ps of hold; no cell moves and no wire changes |
| `make eco-BLOCK` | the ECO stage on the routed database: hold at FF and setup at SS, one corner a session; not in the chain to `final`, since its detailed route on a routed database routes every net again |
| `make checks` | the project's own checks: `reset_x`, `scan_shift`, `flat_sta` |
| `make signoff` | every level rebuilt to GDS and judged by `signoff`, then the own checks |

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
