Top with the tile's codeword hold margin and scan ports over the tiles
======================================================================

Run ``top-route-3``: ``make -j3 rsd_top THREADS=8`` in a build folder of
its own, with the views of the tile of run ``tile-route-4``, whose codeword
inputs carry 100 ps of extra hold margin (review W6), and the tiles' scan
ports on the block's outer edge over their tiles (review W7). It also has the
wide-metal spacing between the M5 straps and the edge pins, from run
``top-route-2``.

Placement
---------

Commit 009d6f0. Every floorplan and scan check passed, the pin sides with
1,768 pins on the north and south edges, 721 on the west and 577 on the
east. After placement, at SS with placement parasitics, func and shift mode
both met setup and hold::

    3_place: Design area 81769 um^2 74% utilization.
    3_place func SS: wns max 0.0, tns max 0.0, wns min 0.0, tns min 0.0, ...
    3_place shift SS: wns max 0.0, tns max 0.0, wns min 0.0, tns min 0.0

At the same stage, run ``top-reset-place`` had the scan outputs of the east
tiles at -52.8 ps, which the ports over the tiles removed.

Clock tree, first try
---------------------

This try also had the trunk's rule at the default width with twice the
spacing, which ``top-route-2`` had suggested against the kit's
rectangles-only markers. The tree came out later than in ``top-cts-3``,
and hold at FF much worse::

    clock: groups aim at 622.0 ps                       (578.8 in top-cts-3)
    clock: tile0   1 sinks, mean 469.9 ps, aim 460.2 ps  (425.9 and 416.1)
    [INFO RSZ-0046] Found 5279 endpoints with hold violations.
        0 |  0 |  0 | 0 | +0.0% | -152.620 | -125059.484 | u_regs.request_seen$_DFF_P_/D

The wire delay of a narrow trunk is the same at every corner, since the kit
has one set of extraction rules, while the small ``axi_clk`` tree at the west
end is mostly cells, which are faster at FF; the ``axi_clk`` to ``clk`` paths
into ``u_regs`` then meet their capture clock late. The run was stopped in
its hold repair, and the trunk went back to twice the width (commit
cdaaefc).

Clock tree, second try
----------------------

From the same placement, with the trunk at twice the width::

    clock: groups aim at 577.3 ps
    clock: tile0   1 sinks, mean 425.3 ps, aim 415.6 ps
    [INFO RSZ-0046] Found 3635 endpoints with hold violations.
        0 |  0 |  0 | 0 | +0.0% | -73.118 | -68536.500 | u_regs.request_seen$_DFF_P_/D
    [INFO RSZ-0032] Inserted 11940 hold buffers.
    cts: after hold repair at FF, worst setup -1180.3 ps, worst hold 10.0 ps

With the tile's margin, the top's hold repair at FF ends at its 10 ps margin
with 11,940 buffers, where run ``top-cts-3`` took 25,056 and still missed by
30.6 ps. The worst endpoint before repair is now a ``u_regs`` register fed
from the ``axi_clk`` domain, not a tile pin. (The setup figure of that
session is read at FF with the test inputs free, and is not a sign-off
figure.)

After the setup session at SS, every timing report of the tree stage met
setup and hold, with placement parasitics and the test inputs held::

    4_cts: Design area 82777 um^2 74% utilization.
    4_cts func FF: wns max 0.0, tns max 0.0, wns min 0.0, tns min 0.0, ...
    4_cts func SS: wns max 0.0, tns max 0.0, wns min 0.0, tns min 0.0, ...
    4_cts shift FF: wns max 0.0, tns max 0.0, wns min 0.0, tns min 0.0
    4_cts shift SS: wns max 0.0, tns max 0.0, wns min 0.0, tns min 0.0
    check: all passed on 4_cts

Run ``top-cts-3`` had -212.9 ps of setup at SS on the east tiles' scan
outputs and -30.6 ps of hold at FF at the tiles' codeword inputs at this
stage. The tile pins stand 8 to 11 ps after their aim of 415.6 ps, as
before, and the spine's register groups within 9 ps of their aim of
577.3 ps. The clock tree's own check (``scripts/check_clock.tcl``) was not
run on this tree.

The clock tree's own check on this tree, with placement parasitics::

    check tap_spread: ok, 6 tap points within 1.7 ps, at most 10     (SS)
    check tap_spread: ok, 6 tap points within 1.5 ps, at most 10     (FF)
    check registers: ok, 7203 clk registers, mean 537.3 ps, from -14.2 to +13.3 ps, 0 outside 30 ps
    check tile2: FAILED, clock pin 401.3 ps with 161.8 ps inside, 24 port registers at -27.8 ps on average (at most 20), worst 29.3 ps (at most 30)
    check tile3: FAILED, ... 24 port registers at -24.2 ps on average (at most 20), worst 33.5 ps (at most 30)
    check axi_clk: ok, 72 registers at 542.0 ps on average, +2.6 ps from u_regs (at most 20)
    check: 7 failed on 4_cts at SS
    check: 5 failed on 4_cts at FF

The tiles' port registers stand 18.7 to 27.8 ps before the top's mean at SS
(17.7 to 25.4 ps at FF), against 20 ps on average; in ``top-cts-3`` four
tiles missed, by up to 22.2 ps. The tile clock pins would need to come about
8 ps later. The rest of the tree passed.

Global route
------------

No overflow, with usage much as in ``top-route-2``::

    M2   41.0%   M3   23.9%   M4   35.0%
    M5    8.8%   M6   31.3%   M7    1.3%
    route: global route parasitics, worst setup -100.9 ps, worst hold -8.2 ps
    route: after repair, worst setup -76.3 ps, worst hold 0.3 ps
    5_1_global_route: Design area 82789 um^2 75% utilization.

The worst setup path left at SS is ``u_tile0/scan_out[1]`` to the port
``scan_out[1]``, -76.3 ps in func mode against the half-period budget of
the scan outputs: the tile's pin drives 34 fF of top wire with 226 ps of
slew, which takes 528 ps from the tile's clock pin. The first path in the
stage's report, from ``u_regs.request_held`` (``clk``) to
``u_axi.s_axi_rdata[28]`` (``axi_clk``), is the worst of the ``axi_clk``
group and meets setup by 222.2 ps. (An earlier version of this record named
that path as the worst; the report of run ``top-route-4``'s global route,
which gave the same figures, was read again for run ``top-route-5``.)
The detailed route was stopped in its first pass, at 30%
with 3,170 violations after about 25 minutes, when the session's time for
landing came, so this run has no layout.
