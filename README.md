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

![final top, run top-route-15](runs/img/rsd_top_route15_final.png)

**Status: not signed off.** Release 1.1 (tag `v1.1`) comes from run
[top-route-15](runs/top-route-15.rst), the first layout of the RTL with
the history unit's LEAK fix (commit 11d2122; design review W16, bench
`leak_change`). It is `make signoff SIGNOFF_FLAGS=--record` on commit
2e4e220 in the build folder of run [top-route-14](runs/top-route-14.rst)
(a clean checkout of 1d3e7c2, whose flow files differ from 2e4e220's
only in the global route stage): the stages up to the top's clock tree
and the whole tile are that run's, and the top went on from its global
route. The top's sign-off was then run again by its own command on
commit 12cdc3d, once the pending rows of the top's slack and record,
under which nothing failed any more, were taken out. Both levels give
SIGNOFF PASS, with their rows in `runs/signoff.csv`: the tile with 27
checks (its layout of run top-route-14, judged again in this run), the top
with 29 checks (run top-route-15). Three own checks fail on the final
top, each with its row in `signoff/pending`: the H-tree's
tap spread (16.0 ps at SS against 10) and `axi_clk` at FF (25.5 ps
against 20) in `check_clock`, flat timing at SS in func mode (-4.4 ps on
the ring inputs) and the tile views' hold at the tiles' outputs in
`view_flat`.

Release 1.0 (tag `v1.0`, run [top-route-13](runs/top-route-13.rst)) holds
the history unit before the LEAK fix and must not be integrated.

What was run for the release: the top from global route to GDS and views,
the sign-off of both levels, the hand-off SDC, and `make checks` (reset,
scan shift, flat timing, views against flat timing, clock targets, view
read-back). Not run: `signoff run --release`, which allows no pending row.

## Targets and measured results

Each row gives the figure of run top-route-15 unless it names another
run. The figures of earlier runs are in the [run table](runs/index.rst).

| target | specification | measured | run |
|---|---|---|---|
| core clock, tile | 889 ps at SS 0.63 V 100 C | setup +15.0 ps at SS, hold +9.3 ps at FF (sign-off PASS) | [top-route-14](runs/top-route-14.rst) |
| core clock, top | 889 ps | setup +0.46 ps at SS, hold +5.3 ps at FF, +6.6 ps at SS and +11.7 ps at TT, in both modes (sign-off PASS) | [top-route-15](runs/top-route-15.rst) |
| throughput per channel | 1 codeword per cycle | 1000 codewords per 1000 cycles | bench `workload`, CI on 80898e8 |
| record latency | at most 16 cycles, fixed | 14 cycles on every line | bench `workload`, CI on 80898e8 |
| ring latency | exactly 2 cycles | 2 cycles on every beat | bench `workload`, CI on 80898e8 |
| tile cells | about 28,000 | 26,515 synthesized (`CANDIDATES` = 2) | top-route-14 |
| top cells of its own | about 16,000, sign-off bar 48,000 | 47,597 synthesized, 44,990 without buffers and ties; by unit in the specification, section Size | top-route-14 |
| outline | tile 7,640 to 7,790 um2, top 110,400 to 112,630 um2 | tile 122.094 x 63.180 um (7,713.9 um2), top 528.174 x 211.140 um (111,518.7 um2, 2.50:1) | top-route-15 |
| channels between tiles | at most 12 um | 11.83 um | top-route-11 |
| scan chains | about 1,000 flops each | tile 4 of 531 to 532, which pass shift simulation; top 7 of 1,015 to 1,016 on `clk` and 1 of 72 on `axi_clk` as placed; shift simulation of all 40 chains passes on the final top in 3,368 cycles | top-route-15 |
| H-tree tap spread | within 10 ps at SS and FF | 16.0 ps at SS, 16.1 ps at FF (17.7 ps at global route) | [top-route-15](runs/top-route-15.rst) |
| clk registers about their mean | within 30 ps | -26.9 to +24.6 ps at SS, -16.1 to +17.3 ps at FF | top-route-15 |
| tiles' port registers | within 30 ps of the tile's registers | worst 26.8 ps at SS (tile 4) | top-route-15 |
| `axi_clk` against `u_regs` | within 20 ps | +9.6 ps at SS, -25.5 ps at FF, after the ECO's balance at SS | top-route-15 |
| top detailed route | no violations | 0 after the detailed route and after each of three ECO rounds | top-route-15 |
| SLVT share | at most 28% | 0.3% in the tile (101 of 30,661 logic cells, top-route-14); 1.2% of the top's logic cells in top-route-8 | top-route-14 |
| static IR drop | 0.5% tile, 2.5% top | tile 0.069% (sign-off, top-route-14); top 0.99%, 6.3 mV (sign-off) | top-route-15 |
| power | no limit; each SRAM counted at 3 mW | top 188.6 mW at SS in the `workload` bench (sign-off) | top-route-15 |
| RTL coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100%, 100%; 28 of 30, 20 of 20 | CI on 80898e8 |

Timing includes 5% OCV and 27 ps of setup uncertainty. The SRAM has a
typical Liberty view alone, derated by 10%, so figures at the top that rest
on it are estimates. The tile views fold the derates into their setup and
hold values at the inputs; a view's output has one clock-to-output arc,
the late path, so hold at the tiles' outputs reads up to 28.9 ps loose at
SS in the views (run top-route-15), and flat timing (`flat_sta`) is the check that reads it.
The project's own checks are described with their results in
[own-checks](runs/own-checks.rst).

## RTL freeze

The RTL was frozen at commit 93d8af6. Commit 11d2122 changed the history
unit after a failing test (design review W16, bench `leak_change`) and is
the last commit that changed `rtl/`; the tile's RTL is unchanged since the
freeze. The bench covers 100% of its lines and branches (run tile-route-3). The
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
| `make global_route-BLOCK`, `make route-BLOCK` | global route with its repairs, then the detailed route in a session of its own from the saved global route |
| `make swap-BLOCK` | the swap stage between routing and `final`: on the extracted routed database, LVT cells on paths under 5 ps of setup at SS become SLVT where they keep 10 ps of hold; no cell moves and no wire changes |
| `make eco-BLOCK` | the ECO stage between the swaps and `final`: tap spread, `axi_clk` balance, slew, setup and hold on extracted wires; each round repairs one corner, first each corner with misses once, then again from the first, at most `eco(max_rounds)` rounds (the tile 2, the top 4); a clock balance brings hold repair at its corner into its round; with nothing to fix it copies the swapped database |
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

| stage | top-route-15 | top-route-13 |
|---|---|---|
| tile to GDS and views, 8 threads, beside the top's synthesis to placement | 39 min (run top-route-14) | 33 min |
| synthesis to placement | as in run top-route-14 | 14 min |
| clock tree | 812 s (run top-route-14) | 541 s |
| global route and its repairs | 3,166 s, one session | 2,278 s, one session |
| detailed route | 1,092 s | 828 s |
| extraction and swaps | 245 s | 140 s |
| ECO stage | 4,663 s, three rounds | 3,996 s, three rounds (a first try of 51 min stopped on its verdict) |
| final, GDS and views | 14 min | 9 min |
| sign-off, `-j 11` | 68 min (beside the own checks) | 63 min (beside the hand-off SDC and the own checks) |
| own checks, `make -k -j2 checks` beside the sign-off | 41 min | 36 min |

The top's sign-off is bound by its timing audit, which searches the paths of
each of the top's 4,773 ports before and after the exceptions, single
threaded, about 70 minutes for each mode at SS. The global route spends most
of its time in hold and setup repair. The tile's sign-off runs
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
