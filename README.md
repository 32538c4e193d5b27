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

![placed top level, run top-route-8](runs/img/rsd_top_route8_place.png)

![routed tile, run tile-route-10](runs/img/rsd_tile_route10.png)

![routed top, run top-route-8](runs/img/rsd_top_route8.png)

**Status: the tile is signed off; the top has a GDS and is open on hold
at FF (2 endpoints, -4.0 ps), slew (28 scan-enable pins) and the record.**
Run top-route-10 ran `make signoff` from a clean checkout: the tile passed
again with the same netlist (setup +18.3 ps at SS, hold +7.7 ps at FF).
On the top, with a 15 ps hold margin at global route and one ECO round at
SS on the routed database, hold now meets at SS and TT and misses at FF
by 4.0 ps on two endpoints; setup meets at every corner. 28 scan-enable
pins of one 105-load net exceed the slew limit by up to 17 ps. The top's
sign-off ran to its verdict and passed 27 checks, routing, clocks, drc,
lvs and ir among them. The H-tree's taps spread 24.8 ps at SS (own check, at most 10),
since the ECO's reroute of the resized tap buffers' nets moved two points.
The fixes that these results call for (a fanout limit for design repair, a
second ECO round at FF) are committed and not yet built. See
[top-route-10](runs/top-route-10.rst). Open items stand in
`signoff/pending`. The RTL is frozen.

![routed top, run top-route-10](runs/img/rsd_top_route10.png)

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, tile | 889 ps | met after routing, worst setup slack +18.3 ps at SS, hold +7.7 ps at FF (sign-off, recorded) | [tile-route-10](runs/tile-route.rst) |
| core clock at SS, top placed | 889 ps, WNS no worse than -45 ps | met, worst slack +17.1 ps (placement parasitics, ideal clocks) | [top-reset-place](runs/top-reset-register.rst) |
| core clock, top after the tree | 889 ps | setup -212.9 ps at SS on the east tiles' scan outputs (26 endpoints), hold at FF -30.6 ps within a 10 ps margin at the tiles' codeword inputs (flow, placement parasitics) | [top-cts-3](runs/top-cts-2.rst) |
| core clock, top after the tree, tile with codeword hold margin | 889 ps | met in func and shift mode at SS and FF, setup and hold (flow, placement parasitics), after 11,940 hold buffers | [top-route-3](runs/top-route-3.rst) |
| core clock, top routed | 889 ps | setup -33.5 ps at SS (466 endpoints, spine history paths), scan outputs -259.6 ps against the half-period budget at SS; hold -26.9 ps at FF (3,037 endpoints), -7.9 ps at SS (sign-off) | [top-route-2](runs/top-route-2.rst) |
| core clock, top at global route, tile of tile-route-8 | 889 ps | setup -127.6 ps at SS on the tiles' scan outputs against their half-period budget (review W7), hold -14.1 ps at SS and FF with the test inputs free (flow, global-route parasitics) | [top-route-5](runs/top-route-5.rst) |
| core clock, top routed, tile of tile-route-8 | 889 ps | setup -24.5 ps at SS (19 endpoints in `u_history4`), the tiles' scan outputs -85.3 ps against their half-period budget at SS (27 endpoints, review W7); hold met at SS, TT and FF in both modes (sign-off) | [top-route-5](runs/top-route-5.rst) |
| core clock, top at global route, tiles aimed by their measured latency | 889 ps | setup -61.0 ps at SS (`axi_clk` writes into the history buffer), hold +5.1 ps at SS and FF (flow, global-route parasitics, third try) | [top-route-6](runs/top-route-6.rst) |
| core clock, top after the tree, SRAMs ahead, M5 clock wires | 889 ps | setup -4.8 ps at SS (`scan_in[38]` to a history register's scan input), met otherwise; hold met at FF after 7,130 hold buffers (flow, placement parasitics, test inputs held) | [top-route-7](runs/top-route-7.rst) |
| core clock, top at global route, SRAMs ahead, M5 clock wires | 889 ps | setup -15.9 ps at SS on `clk` (`scan_out[36]`, `u_history5`), -161.8 ps on three AXI address inputs behind cells placed beside tile 0 (review W14); hold +1.2 ps (flow, global-route parasitics) | [top-route-7](runs/top-route-7.rst) |
| core clock, top routed, SRAMs ahead, M5 clock wires | 889 ps | setup -9.6 ps at SS on one scan input (`scan_in[37]` to the first flop of chain 37); hold -10.0 ps at FF on 21 ring inputs and -6.3 ps at TT on 3 (sign-off); the flow's own reports: -15.1 ps at SS after 32 SLVT swaps, hold -11.2 ps at FF | [top-route-7](runs/top-route-7.rst) |
| core clock, top at global route, no rows beside the tiles, folded chains | 889 ps | setup -14.6 ps at SS, hold -5.4 ps after the tap balance (+2.1 ps after repair) (flow, global-route parasitics) | [top-route-8](runs/top-route-8.rst) |
| core clock, top routed, no rows beside the tiles, folded chains, ring-input hold margin | 889 ps | setup met at SS, TT and FF in both modes; hold -13.5 ps at SS on 325 endpoints and -13.8 ps at FF on 69, at two history units' read registers, -0.003 ps at TT on one; the ring inputs meet hold (sign-off, stopped before its verdict) | [top-route-8](runs/top-route-8.rst) |
| core clock, top routed, hold margin 15 ps at global route, one ECO round at SS | 889 ps | setup met at every corner in both modes; hold met at SS and TT, -4.0 ps at FF on 2 endpoints in func and shift mode (sign-off); flat timing: hold +6.3 ps at SS, +4.2 ps at TT, -4.0 ps at FF, setup -60.9 ps at SS on the tiles' scan inputs | [top-route-10](runs/top-route-10.rst) |
| top detailed route | no violations | 0 after six passes in 36 min on 12 threads, and 0 after the ECO round's route of 515 nets in 34 min (top-route-10); 0 after seven passes in 104 min on 12 threads (top-route-8); 0 after seven passes in 86 min (top-route-7); 0 after seven passes in 1 h 56 min (top-route-5); 335 in top-route-2 | [top-route-10](runs/top-route-10.rst), [top-route-8](runs/top-route-8.rst), [top-route-7](runs/top-route-7.rst), [top-route-5](runs/top-route-5.rst) |
| throughput per channel | 1 codeword per cycle | 1000 codewords per 1000 cycles | bench `workload` |
| record latency | at most 16 cycles, fixed | 14 cycles on every line | bench `workload` |
| ring latency | exactly 2 cycles | 2 cycles on every beat | bench `workload` |
| tile cells | about 28,000 | 26,515 synthesized (CANDIDATES = 2), 30,627 routed besides fill and taps | [tile-route-10](runs/tile-route.rst) |
| top cells of its own | about 16,000; sign-off bar 48,000 | 45,528 synthesized, 42,940 without buffers and ties | [top-reset-place](runs/top-reset-register.rst) |
| tile utilization, aspect | 52%, about 2:1 | 52.0% at floorplan, 58% routed, 1.97:1 | [tile-route-10](runs/tile-route.rst) |
| outline | about 2.5:1 | 528.2 x 211.1 um, 2.50:1 | [top-reset-place](runs/top-reset-register.rst) |
| channels between tiles | at most 12 um | 11.83 um | [top-reset-place](runs/top-reset-register.rst) |
| scan chains | about 1,000 flops each | tile 4 of 531 to 532, shift simulation passes on the routed netlist (tile-route-10); top 7 of 1,029 on `clk` and 1 of 72 on `axi_clk`, folded so that each starts and ends within 115 um of its ports on the west edge (top-route-8); the shift simulation passes all 40 chains of the routed top (top-route-7: 40 passed, 3,407 cycles) | [tile-route-10](runs/tile-route.rst), [top-route-7](runs/top-route-7.rst) |
| clock skew at the tile's port registers | within 30 ps | on the final top of top-route-10 (extracted parasitics, own check), every tile passes: port registers -8.8 to +5.9 ps from the tile's registers on average at SS, worst register 28.1 ps (tile 7); on the final top of top-route-8 (extracted parasitics, own check), every tile passes: port registers -7.0 to +1.2 ps from the tile's registers on average at SS, worst register 26.1 ps (tile 3), and -4.0 to +4.1 ps at FF, worst 18.8 ps; on the final top of top-route-7 (extracted parasitics, own check), the tiles' port registers 3.1 to 18.6 ps before the tiles' registers on average at SS and 0.8 to 11.4 ps at FF, worst register 31.5 ps in tile 2 at SS (fails, over 30); port skew 23.0 ps, clock skew 51.6 ps (sign-off, tile-route-8); at the top after the tree of top-route-7, the tiles' port registers 3.4 to 19.6 ps before the tiles' registers on average at SS and 0.0 to 12.3 ps at FF, worst register 29.1 ps (placement parasitics, the tile's latency at the midpoint of early and late); at the top, with the tiles aimed by their measured latency, their port registers 16.7 to 28.6 ps before the tiles' registers on average at SS (four tiles over 20) and 8.1 to 17.3 ps at FF (global-route parasitics, the late latency alone) | [tile-route-8](runs/tile-route.rst), [top-route-6](runs/top-route-6.rst), [top-route-7](runs/top-route-7.rst), [top-route-8](runs/top-route-8.rst), [top-route-10](runs/top-route-10.rst) |
| H-tree tap spread | within 10 ps at SS and FF | 24.8 ps at SS and 19.6 ps at FF on the final top of top-route-10 (own check, extracted parasitics; fails), after the ECO round sized the tap buffers to 6.0 ps on the swapped top's extracted wires and rerouted their nets; 18.5 ps at SS and 18.3 ps at FF on the final top of top-route-8 (own check, extracted parasitics; fails), where the stage balanced them to 1.5 ps on its estimate and the saved global route reads 32.0 ps; 8.5 ps at SS and 8.2 ps at FF on the final top (own check, extracted parasitics, top-route-7); 7.9 ps at SS and 6.8 ps at FF on the global route's wires, taps balanced there (clock check on the saved guides, top-route-7); 2.5 ps at SS and at FF on placement parasitics (top-route-6, top-route-7); on the global route's wires 34.3 ps at SS and 39.7 ps at FF in top-route-5 (review W10); with the taps balanced there, 1.2 ps when balanced before the repairs and 18.3 ps at SS, 22.0 ps at FF at the stage's end (second try); balanced at the stage's end, 3.2 ps by the stage's own figure and 33.2 ps at SS, 32.3 ps at FF by the clock check on the saved guides (third try, not yet explained) in top-route-6 | [top-route-5](runs/top-route-5.rst), [top-route-6](runs/top-route-6.rst), [top-route-7](runs/top-route-7.rst), [top-route-8](runs/top-route-8.rst), [top-route-10](runs/top-route-10.rst) |
| SLVT share | at most 28% | 0.3% in the tile (97 of 30,607 logic cells); 1.2% of the top's own logic cells (792 of 66,131, top-route-8); 1.5% in top-route-7 | [tile-route-10](runs/tile-route.rst), [top-route-8](runs/top-route-8.rst) |
| static IR drop | 0.5% tile, 2.5% top | tile 0.076% (sign-off); top 0.90% VDD, 0.99% VSS (sign-off, top-route-7), 0.97% and 1.08% in top-route-5, with the rows cut 0.81 um from every macro (review W9; 13.8% VDD in top-route-2) | [tile-route-8](runs/tile-route.rst), [top-route-7](runs/top-route-7.rst) |
| RTL coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100%, 100%; 28 of 30, 20 of 20 at the top; the tile's draw passes | [tile-route-8](runs/tile-route.rst); the top from `signoff run signoff/rsd_top.toml --only lock,design,bench,coverage,mutants` on commit 6b4686b |

Bench figures come from `signoff run signoff/rsd_top.toml --only
design,bench,mutants,coverage`. Timing includes 5% OCV and 27 ps of setup
uncertainty. The SRAM has a typical Liberty view alone, derated by 10%, so
figures at the top that rest on it are estimates. The project's own checks
(four-state reset simulation, scan shift, flat timing, tile views against
flat timing, floorplan, scan and clock targets) are described with their results in
[own-checks](runs/own-checks.rst). Flat timing across the routed top of run top-route-10 fails setup at SS
by 60.9 ps on the tiles' scan inputs, which the top reads through the
tile's view as met, and hold by 4.0 ps at FF on the two endpoints that
sign-off lists.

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
| `make rsd_top` | top from RTL to GDS and its hand-off views, with an SDC for each mode and corner whose port budgets are plain delays; it builds the tile as far as it needs it: to placement and the tile's early views (`make views_early-rsd_tile`) for its own synthesis to placement, to the final views for its tree, to the GDS for its own |
| `make global_route-BLOCK`, `make route-BLOCK` | global route with its repairs (and, at the top, the balance of the H-tree's taps), then the detailed route in a session of its own from the saved global route |
| `make swap-BLOCK` | the swap stage between routing and `final`: on the extracted routed database, LVT cells on paths under 5 ps of setup at SS become SLVT where they keep 10 ps of hold; no cell moves and no wire changes |
| `make eco-BLOCK` | the ECO stage between the swaps and `final`: tap spread, slew, setup and hold on extracted wires, one round a corner, at most `eco(max_rounds)` rounds (the tile 2, the top 2 since commit c9ac8f9; top-route-10 ran one); with nothing to fix it copies the swapped database |
| `make checks` | the project's own checks: `reset_x`, `scan_shift`, `flat_sta`, `view_flat` (every tile pin's setup and hold with the tile's views against flat timing), `check_clock` (tap spread, tiles against their port registers, SRAMs and `axi_clk` on the final top at SS and FF), `readback` (the top's abstract and Liberty read around a wrapper, and the Liberty's port arcs against flat timing at SS, TT and FF) |
| `make signoff` | every level rebuilt to GDS and judged by `signoff`, then the own checks; two jobs at a time, so that the top is placed while the tile is routed and the tile is judged while the top is routed |

`build/` holds every result and is never committed. Make it a link to a cache
folder on a large disk before the first run.

Each level's runs repeat exactly only at a fixed thread count, which its
stamps hold: 8 for the tile and 12 for the top (`THREADS_rsd_tile`,
`THREADS_rsd_top`). Each session's wall time goes to
`build/BLOCK/logs/times.txt`.

`make signoff` ran from a clean checkout in run top-route-10 on a machine
of 15 cores: the tile to GDS and views in 34 min on 8 threads; the tile's
sign-off (PASS) beside the top's tree (9 min) and global route (51 min, two
sessions); the top's detailed route (36 min on 12 threads), swap (4 min),
ECO stage with one round (51 min), final, GDS and views (4 min), and the
top's sign-off with `-j 11`, whose timing audit at SS ran over an hour.
The top's synthesis to placement runs beside the tile. Its stages are kept
by content, so that `make signoff` again in the same folder goes on from
the last finished stage.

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
