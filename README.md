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

![final top, run top-route-13](runs/img/rsd_top_route13_final.png)

**Status: not signed off.** Release 1.0 (tag `v1.0`) comes from run
[top-route-13](runs/top-route-13.rst): `make signoff` from a clean
checkout of commit 66870ac with an empty `build/`, which stopped in the
top's ECO stage on its own verdict (a compare of -12.2 against -12.2 ps),
then `make signoff` again in the same folder on commit faa521f, which
changed the three ECO scripts alone: every earlier stage kept its stamp,
and the ECO stages of both levels and what follows them ran again. The
hand-off SDC, which stopped on a name clash there, was written on commit
6a26714 (`make handoff-rsd_top` in the same folder). The tile passes sign-off (SIGNOFF PASS, 28 checks). The top's verdict is
SIGNOFF FAIL (27 checks passed; failed: electrical; open: slack, record): setup misses by 0.35 ps at SS on two endpoints (`u_axi` to
`u_regs`), hold passes in both modes at every corner, the electrical
check passes and its stale pending row fails it, and the top has no row
in `runs/signoff.csv` yet. Four own checks fail on the final top: the
H-tree's tap spread (17.7 ps at SS against 10) and `axi_clk` at FF in
`check_clock`, flat timing at SS in func mode (-6.9 ps), and the tile
views' hold at the tiles' outputs in `view_flat`. Each open item stands in
`signoff/pending`.

After the release, commit 11d2122 changed the history unit: every term of
a line's update, the applied `LEAK` too, is now registered once from the
configuration registers, so that a line updated while `LEAK` is written
uses one value throughout (design review W16, bench `leak_change`). The
layout of release 1.0 holds the unit before that fix and must not be
integrated. The run of the fixed RTL, [top-route-14](runs/top-route-14.rst),
did not route the top. The tile passes sign-off again (SIGNOFF PASS, 27
checks, its row in `runs/signoff.csv` renewed). The top's global route
stopped four times at the first move of its setup repair on the router's
own error (GRT-0229, an edge usage of 65535 in the spine), with three
different changes to the stage, none of which helped; they were taken out
again, and the cause is open. The target and figure tables below are
those of `v1.0` unless they name run top-route-14.

What was run for the release: both levels from RTL to GDS and views, the
sign-off of both, the hand-off SDC, and `make checks` (reset, scan shift,
flat timing, views against flat timing, clock targets, view read-back).
Not run: `signoff run --release` (both levels must pass first) and
`signoff run --record` for the top.

## Targets and measured results

Each row gives the figure of run top-route-13 unless it names another
run. The figures of earlier runs are in the [run table](runs/index.rst).

| target | specification | measured | run |
|---|---|---|---|
| core clock, tile | 889 ps at SS 0.63 V 100 C | setup +15.0 ps at SS, hold +9.3 ps at FF (sign-off PASS) | [top-route-14](runs/top-route-14.rst) |
| core clock, top | 889 ps | setup -0.35 ps at SS on 2 endpoints, hold +4.5 ps at FF, +5.0 ps at SS and +10.1 ps at TT, in both modes (sign-off) | [top-route-13](runs/top-route-13.rst) |
| throughput per channel | 1 codeword per cycle | 1000 codewords per 1000 cycles | bench `workload`, CI on 80898e8 |
| record latency | at most 16 cycles, fixed | 14 cycles on every line | bench `workload`, CI on 80898e8 |
| ring latency | exactly 2 cycles | 2 cycles on every beat | bench `workload`, CI on 80898e8 |
| tile cells | about 28,000 | 26,515 synthesized (`CANDIDATES` = 2) | top-route-14 |
| top cells of its own | about 16,000, sign-off bar 48,000 | 47,597 synthesized, 44,990 without buffers and ties; by unit in the specification, section Size | top-route-14 |
| outline | tile 7,640 to 7,790 um2, top 110,400 to 112,630 um2 | tile 122.094 x 63.180 um (7,713.9 um2), top 528.174 x 211.140 um (111,518.7 um2, 2.50:1) | top-route-13 |
| channels between tiles | at most 12 um | 11.83 um | top-route-11 |
| scan chains | about 1,000 flops each | tile 4 of 531 to 532, which pass shift simulation; top 7 of 1,015 to 1,016 on `clk` and 1 of 72 on `axi_clk` as placed (shift simulation of all 40 chains passed on the top of top-route-13) | top-route-14 |
| H-tree tap spread | within 10 ps at SS and FF | 17.7 ps at SS, 14.9 ps at FF (10.3 ps at global route) | [top-route-13](runs/top-route-13.rst) |
| clk registers about their mean | within 30 ps | -25.4 to +28.3 ps at SS, -14.1 to +18.0 ps at FF | top-route-13 |
| tiles' port registers | within 30 ps of the tile's registers | worst 22.4 ps at SS | top-route-13 |
| `axi_clk` against `u_regs` | within 20 ps | +2.5 ps at SS, -24.1 ps at FF, after the ECO's balance at SS | top-route-13 |
| top detailed route | no violations | 0 after the detailed route and after each of three ECO rounds | top-route-13 |
| SLVT share | at most 28% | 0.3% in the tile (101 of 30,661 logic cells, top-route-14); 1.2% of the top's logic cells in top-route-8 | top-route-14 |
| static IR drop | 0.5% tile, 2.5% top | tile 0.069% (sign-off, top-route-14); top 0.99%, 6.3 mV (sign-off) | top-route-13 |
| power | no limit; each SRAM counted at 3 mW | top 187.5 mW at SS in the `workload` bench (sign-off) | top-route-13 |
| RTL coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100%, 100%; 28 of 30, 20 of 20 | CI on 80898e8 |

Timing includes 5% OCV and 27 ps of setup uncertainty. The SRAM has a
typical Liberty view alone, derated by 10%, so figures at the top that rest
on it are estimates. The tile views fold the derates into their setup and
hold values at the inputs; a view's output has one clock-to-output arc,
the late path, so hold at the tiles' outputs reads up to 29.7 ps loose at
SS in the views, and flat timing (`flat_sta`) is the check that reads it.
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

| stage | top-route-13 | top-route-10 |
|---|---|---|
| tile to GDS and views, 8 threads, beside the top's synthesis to placement | 33 min | 34 min |
| synthesis to placement | 14 min | 15 min |
| clock tree | 541 s | 566 s |
| global route and its repairs | 2,278 s, one session | 2,809 s and 221 s, two sessions |
| detailed route | 828 s | 2,148 s |
| extraction and swaps | 140 s | 205 s |
| ECO stage | 3,996 s, three rounds (a first try of 51 min stopped on its verdict) | 3,078 s, one round |
| final, GDS and views | 9 min | about 4 min |
| sign-off, `-j 11` | 63 min (beside the hand-off SDC and the own checks) | 4,979 s |
| own checks, `make -k -j2 checks` beside the sign-off | 36 min | not measured |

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
