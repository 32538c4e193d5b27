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

![routed top, run top-route-10](runs/img/rsd_top_route10.png)

**Status: not signed off.** The tile passes sign-off (run top-route-11,
the netlist of tile-route-10). The top's last full sign-off verdict is
SIGNOFF OPEN from run top-route-10 (commit 9088344). Runs top-route-11 and
top-route-12 rebuilt the top's clock tree by its structure: on the final top
of top-route-12 (commit 25b401c, stages run outside make) the own clock check
passes at SS and FF, with the taps within 8.8 ps and every clk register
within 22.6 ps of the mean. Setup there misses by 362.9 ps on ring inputs,
whose hold buffers crowd the west end of the spine; aiming ring stage 1
20 ps early (now in the flow, built only to global route) brought setup at
global route from -769.5 to -17.4 ps. Open items stand in `signoff/pending`.
The RTL is frozen.

## Targets and measured results

Each row gives the latest figure and the run it came from. The figures of
earlier runs are in the [run table](runs/index.rst).

| target | specification | measured | run |
|---|---|---|---|
| core clock, tile | 889 ps at SS 0.63 V 100 C | setup +18.3 ps at SS, hold +7.7 ps at FF (sign-off PASS) | top-route-11, recorded in tile-route-10 |
| core clock, top | 889 ps | setup +1.5 ps at SS, hold -4.0 ps at FF on 2 endpoints (sign-off OPEN) | [top-route-10](runs/top-route-10.rst) |
| core clock, top, clock tree by its structure | 889 ps | setup -362.9 ps at SS on 10 ring-input endpoints, hold -9.8 ps at SS on 4 (partial sign-off) | [top-route-12](runs/top-route-12.rst) |
| throughput per channel | 1 codeword per cycle | 1000 codewords per 1000 cycles | bench `workload` |
| record latency | at most 16 cycles, fixed | 14 cycles on every line | bench `workload` |
| ring latency | exactly 2 cycles | 2 cycles on every beat | bench `workload` |
| tile cells | about 28,000 | 26,515 synthesized (`CANDIDATES` = 2) | [tile-route-10](runs/tile-route.rst) |
| top cells of its own | about 16,000, sign-off bar 48,000 | 45,528 synthesized, 42,940 without buffers and ties; by unit in the specification, section Size | top-route-10 |
| outline | tile 7,640 to 7,790 um2, top 110,400 to 112,630 um2 | tile 122.094 x 63.180 um (7,713.9 um2), top 528.174 x 211.140 um (111,518.7 um2, 2.50:1) | top-route-11 |
| channels between tiles | at most 12 um | 11.83 um | top-route-11 |
| scan chains | about 1,000 flops each | tile 4 of 531 to 532; top 7 of 1,029 on `clk`, 1 of 72 on `axi_clk`; shift simulation passes all 40 chains of the top and 4 of the tile | top-route-10 |
| H-tree tap spread | within 10 ps at SS and FF | 8.8 ps at SS and FF on the final top (extracted, own clock check) | [top-route-12](runs/top-route-12.rst) |
| clk registers about their mean | within 30 ps | -19.6 to +22.6 ps at SS, -13.6 to +16.9 ps at FF, on the final top | [top-route-12](runs/top-route-12.rst) |
| tiles' port registers | within 30 ps of the tile's registers | worst 21.6 ps at SS on the final top | [top-route-12](runs/top-route-12.rst) |
| `axi_clk` against `u_regs` | within 20 ps | +12.9 ps at SS, -17.6 ps at FF on the final top, after the ECO's balance | [top-route-12](runs/top-route-12.rst) |
| top detailed route | no violations | 0 after the detailed route and after each ECO round | [top-route-12](runs/top-route-12.rst) |
| SLVT share | at most 28% | 0.3% in the tile; 1.2% of the top's logic cells in top-route-8 | [tile-route-10](runs/tile-route.rst) |
| static IR drop | 0.5% tile, 2.5% top | tile 0.076%; top 0.90% VDD, 0.995% VSS (sign-off) | top-route-10 |
| power | no limit; each SRAM counted at 3 mW | top 188.25 mW at SS in the `workload` bench (sign-off) | top-route-10 |
| RTL coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100%, 100%; 28 of 30, 20 of 20 | top-route-10 |

Timing includes 5% OCV and 27 ps of setup uncertainty. The SRAM has a
typical Liberty view alone, derated by 10%, so figures at the top that rest
on it are estimates. The project's own checks (four-state reset simulation,
scan shift, flat timing, tile views against flat timing, the views'
read-back, floorplan, scan and clock targets) are described with their
results in [own-checks](runs/own-checks.rst). Flat timing across the
routed top of run top-route-10 fails setup at SS by 60.9 ps on the tiles'
scan inputs, which the top reads through the tile's view as met, and the
views read the codeword inputs about 20 ps loose on setup and hold at SS.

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

Wall time of each stage of the top, on a machine of 15 cores with the top on
12 threads (`build/rsd_top/logs/times.txt`):

| stage | top-route-10 | top-route-11 |
|---|---|---|
| tile to GDS and views, 8 threads, beside the top's synthesis to placement | 34 min | not rebuilt |
| synthesis to placement | 15 min | 9 min |
| clock tree | 566 s | 638 s |
| global route and its repairs | 2,809 s and 221 s, two sessions | 2,638 s and 199 s, two sessions; top-route-12 1,934 s, one session |
| detailed route | 2,148 s | 1,096 s; top-route-12 829 s |
| extraction and swaps | 205 s | 111 s |
| ECO stage | 3,078 s, one round | 2,107 s, two rounds, stopped; top-route-12 2,262 s, two rounds |
| final, GDS and views | about 4 min | not run |
| sign-off, `-j 11` | 4,979 s | not run |

The top's sign-off is bound by its timing audit, which searches the paths of
each of the top's 4,773 ports before and after the exceptions, single
threaded, about 70 minutes for each mode at SS. The global route spends most
of its time in hold and setup repair, and in run top-route-10 about 17 minutes
sizing tap buffers (84 sizes at about 12 s), a step removed in commit 25b401c. The tile's sign-off runs
beside the top's global route. The stages are kept by content, so that
`make signoff` again in the same folder goes on from the last finished stage.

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
