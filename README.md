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

![routed tile](runs/img/rsd_tile_route.png)

![routed top, run top-route-2](runs/img/rsd_top_route.png)

**Status: not signed off.** The top has its first layout and GDS (run
top-route-2), made from the clock tree of run top-cts-3 with the tile of run
tile-route-3. Its detailed route stopped after seven passes with 335
violations, all from fixed shapes: the clock trunk's wide wires against the
kit's rectangles-only rule, and edge pins too close to the M5 straps. Its
sign-off run passes the function, equivalence, LVS, gate simulation, grid,
placement, power and parasitics checks. Timing misses setup at SS (history
paths, -33.5 ps; the east tiles' scan outputs, -259.6 ps, review W7) and
hold at FF (-26.9 ps, the tiles' codeword inputs, review W6), and 277 pins
exceed the slew limit. Its DRC run had not finished when this was written.
The tile now repairs its codeword inputs with 100 ps of extra hold margin
(run tile-route-4), which leaves 85 of the top's 2,624 codeword pins under
10 ps of hold instead of all of them, but that tile misses hold by 3.4 ps on
seven reset paths, so it is not signed off; tile-route-3 was. A top with that
tile and its scan ports over the tiles meets setup and hold at SS and FF
after its clock tree, with 11,940 hold buffers instead of 25,056 (run
top-route-3, placement parasitics); its global route has no overflow, and
it was not routed further in this session. Open items stand in `signoff/pending`. The RTL is frozen.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, tile | 889 ps | met after routing, worst setup slack +18.0 ps at SS, hold +4.4 ps at FF (sign-off) | [tile-route-3](runs/tile-route.rst) |
| core clock at SS, top placed | 889 ps, WNS no worse than -45 ps | met, worst slack +17.1 ps (placement parasitics, ideal clocks) | [top-reset-place](runs/top-reset-register.rst) |
| core clock, top after the tree | 889 ps | setup -212.9 ps at SS on the east tiles' scan outputs (26 endpoints), hold at FF -30.6 ps within a 10 ps margin at the tiles' codeword inputs (flow, placement parasitics) | [top-cts-3](runs/top-cts-2.rst) |
| core clock, top after the tree, tile with codeword hold margin | 889 ps | met in func and shift mode at SS and FF, setup and hold (flow, placement parasitics), after 11,940 hold buffers | [top-route-3](runs/top-route-3.rst) |
| core clock, top routed | 889 ps | setup -33.5 ps at SS (466 endpoints, spine history paths), scan outputs -259.6 ps against the half-period budget at SS; hold -26.9 ps at FF (3,037 endpoints), -7.9 ps at SS (sign-off) | [top-route-2](runs/top-route-2.rst) |
| core clock, tile with extra codeword hold margin | 889 ps | setup +3.95 ps at SS, hold -3.4 ps at FF on seven reset paths (sign-off) | [tile-route-4](runs/tile-route.rst) |
| throughput per channel | 1 codeword per cycle | 1000 codewords per 1000 cycles | bench `workload` |
| record latency | at most 16 cycles, fixed | 14 cycles on every line | bench `workload` |
| ring latency | exactly 2 cycles | 2 cycles on every beat | bench `workload` |
| tile cells | about 28,000 | 26,515 synthesized (CANDIDATES = 2), 30,639 placed after the tree and repair | [tile-route-3](runs/tile-route.rst) |
| top cells of its own | about 16,000; sign-off bar 48,000 | 45,528 synthesized, 42,940 without buffers and ties | [top-reset-place](runs/top-reset-register.rst) |
| tile utilization, aspect | 52%, about 2:1 | 52.0% at floorplan, 57.7% routed, 1.97:1 | [tile-route-3](runs/tile-route.rst) |
| outline | about 2.5:1 | 528.2 x 211.1 um, 2.50:1 | [top-reset-place](runs/top-reset-register.rst) |
| channels between tiles | at most 12 um | 11.83 um | [top-reset-place](runs/top-reset-register.rst) |
| scan chains | about 1,000 flops each | tile 4 of 531 to 532, shift simulation passes on the routed netlist; top 7 of 1,029 on `clk` and 1 of 72 on `axi_clk`; the shift simulation passes all 40 chains of the routed top | [tile-route-3](runs/tile-route.rst), [top-route-2](runs/top-route-2.rst) |
| clock skew at the tile's port registers | within 30 ps | port skew 23.2 ps, clock skew 52.0 ps (sign-off); at the top, the tiles' port registers 18.7 to 27.8 ps early on average against 20 at SS, seven tiles over | [tile-route-3](runs/tile-route.rst), [top-route-3](runs/top-route-3.rst) |
| H-tree tap spread | within 10 ps at SS and FF | 1.7 ps at SS, 1.5 ps at FF (placement parasitics) | [top-cts-3](runs/top-cts-2.rst), [top-route-3](runs/top-route-3.rst) |
| SLVT share | at most 28% | 0.3% in the tile, 0.8% with the extra hold margin; 0.9% of the top's own cells | [tile-route-3](runs/tile-route.rst), [tile-route-4](runs/tile-route.rst), [top-route-2](runs/top-route-2.rst) |
| static IR drop | 0.5% tile, 2.5% top | tile 0.067% (sign-off); top estimate 2.25% VDD, 1.88% VSS on the placement with the bump map | [tile-route-3](runs/tile-route.rst), [own-checks](runs/own-checks.rst) |
| RTL coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100%, 100%; 28 of 30, 20 of 20 at the top; the tile's draw passes | [tile-route-3](runs/tile-route.rst); the top from `signoff run signoff/rsd_top.toml --only lock,design,bench,coverage,mutants` on commit 6b4686b |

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
| `make eco-BLOCK` | the ECO stage on the routed database: hold at FF and setup at SS, one corner a session; not yet in the chain to `final` |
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
