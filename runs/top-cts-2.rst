Top clock tree, second and third runs
=====================================

Runs ``top-cts-2`` and ``top-cts-3``: ``make cts-rsd_top THREADS=4`` (second)
and ``make rsd_top THREADS=8`` (third). The tree stage now repairs hold in a
session with FF alone and setup in one with SS alone
(``cts(repair_sessions)``), as sign-off times them.

- ``top-cts-2`` read the tile's views from its clock tree stage (placement
  parasitics), with 188.9 ps of internal latency at SS, to try the repair
  sessions while the tile was routed.
- ``top-cts-3`` read the views of the routed tile (run ``tile-route-3``),
  with 162.7 ps.

The trunk
---------

In ``top-cts-2`` the tiles of the inner columns were clocked 11 to 22 ps after
the outer ones. The inner columns' taps hang on the H-tree nodes halfway
between a column and a ring fence, and those nodes' output nets were the only
trunk nets without the trunk's double-width rule: the rule went on each trunk
buffer's input net, and no trunk buffer reads those two nets. From a session
at SS on the tree::

    clkbuf_tap_column0_tiles/A 364.0 ps, slew  84.8 ps
    clkbuf_tap_column1_tiles/A 385.8 ps, slew 153.6 ps

The rule now goes on every trunk net. The tiles also got a tap buffer of their
own, apart from the clock gates, whose delay buffers had loaded the tiles'
branch. In ``top-cts-3`` the eight tile pins lie within 3 ps of each other::

    clock: tile0     1 sinks, mean  425.9 ps, aim  416.1 ps
    clock: tile1     1 sinks, mean  427.3 ps, aim  416.1 ps
    clock: tile3     1 sinks, mean  424.8 ps, aim  416.1 ps
    clock: column1 733 sinks, mean  580.0 ps (-17.3 to +6.8), aim 578.8 ps

All of them are 9 to 11 ps after their aim, which is within half a delay
buffer's step, so the balancing stopped there.

The clock check on the finished stage (``scripts/check_clock.tcl``,
placement parasitics) reads the six H-tree taps within 1.7 ps at SS and
1.5 ps at FF, every clk register within 30 ps of the mean, the ring stages
within 12 ps, and ``axi_clk`` 2.1 ps from ``u_regs``. It fails four tiles at
SS, whose port registers lie 20.8 to 22.2 ps early on average against 20 and
up to 35.3 ps against 30 (tiles 2, 3, 6 and 7). At FF every item passes.

Hold at the tiles' inputs
-------------------------

Both runs found the same hold misses at FF, in the session with FF alone, on
every codeword input of every tile::

    [INFO RSZ-0046] Found 6440 endpoints with hold violations.
            0 |  0 |     0 | 0 | +0.0% | -86.956 | -271755.375 | u_tile1/cw_data[165]
        final |  0 | 25056 | 0 | +2.2% | -30.626 |  -63971.008 | u_tile1/cw_data[165]

The path of ``top-cts-2`` at FF shows the cause. A codeword input changes 0 ps
after the mean clock of the top's registers, and the tile captures it at its
clock pin plus its internal latency, which its view counts into the hold
time::

    u_history2.pending/CLK (reference register)     381.1   launch, early
    cw1_rank[1] through its port buffer              392.5   data arrival
    u_tile1/clk                                      339.9   capture, late
    uncertainty 8.0, library hold time 131.9         479.8   required
                                                     -87.3   slack

The tree leads the tile pins by the tile's latency at SS, but at FF that lead
shrinks more than the tile's own latency does: the lead is made of the top's
delay buffers and leaf trees, while the tile's tree has more wire. The 5%
derates on the two branches below the common trunk take another 35 ps. The
tiles' outputs have the opposite margin, and setup at SS has room on the
inputs, from a session on the tree of ``top-cts-3``::

    from the tiles, hold at FF   worst +93.8 ps  (u_tile2/hist_hit)
    to the tiles, setup at SS    worst +214 ps on a codeword input
    from the tiles, setup at SS  -22.6 ps u_tile3/hist_valid, -212.9 ps u_tile3/scan_out

So neither moving the tiles' clock nor buffering the inputs at the top settles
it alone. Buffering at the top took 25,056 cells and still left -30.6 ps
within the 10 ps margin. The fix to try next is to give the tile's own
inputs the hold margin inside the tile, where its flow can repair them
(a minimum input delay below 0 in the tile's constraints, the specification's
bar staying at 0 at the top), together with a tile aim a few tens of ps
earlier.

That fix was tried in a scratch session on the tile's clock tree database
(``4_cts.odb`` of run ``tile-route-3``, FF alone, placement parasitics): with
the codeword inputs' minimum delay at -100 ps, hold repair at a 10 ps margin
added 3,276 buffers (+5.8% of the cell area, utilization from 57% to 60%) and
took the worst hold from -87.4 ps to +10.0 ps. Views written from that
database (placement parasitics) need 19.0 ps of hold at FF at
``cw_data[248]``, against 115.1 ps in the views of the tile's own tree stage
without the margin, and their setup at SS there rose to +23.7 ps, well inside
the codeword inputs' budget of 400 ps. With the same top tree, the top's
worst codeword hold of -87 ps would therefore come to about +9 ps. The tile has the
room, and the repair is made once for all eight copies. The margin belongs in the
flow's repair, not in the sign-off constraints, whose bar stays at 0.

The scan outputs of the east tiles reach the west edge over 470 um, which
the func mode's port budget of half a period does not allow. The ports or a
register at the west end need to move them.

The third run went on to routing with the partly repaired database, to take
the first pass through to GDS and sign-off. The hold session's closing
message failed on a line break in its format string after the database was
saved, so the setup session was started by hand on that database with the
corrected script.
