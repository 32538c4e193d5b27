Top on a new machine: the tile placed and routed beside it, SRAMs clocked ahead, clock wires on M5
=================================================================================================

Run ``top-route-7``: the whole design from an empty build folder on a new
machine, with ``make rsd_top`` building the tile as far as the top needs it
(commit 7597af2 and later): the top's synthesis, floorplan and placement read the
views of the placed tile (``views_early-rsd_tile``), and the top's tree
waits for the views of the routed tile. Threads: 8 for the tile, 12 for the
top. Every session's wall time is in ``build/BLOCK/logs/times.txt``.

The tile is that of run ``tile-route-9`` (first try) and ``tile-route-10``
(second try): the codeword inputs no longer get 100 ps of extra hold margin
in the tile (review W6).

The tile's abstract
-------------------

The first placement of the top read the abstract of the placed tile. The
abstract of the routed tile differed in its obstructions, which
``write_abstract_lef -bloat_occupied_layers`` draws around the shapes on
each layer::

    <      RECT  1.255 0 120.803 63.18 ;     (routed tile)
    ---
    >      RECT  1.35 0 120.744 63.18 ;      (placed tile)

The views stage now draws every obstruction over the tile's outline, 0 to
122.094 um by 0 to 63.18 um (commit c0d45ff), and the placed and the
routed tile give the same file; the views stage of the routed tile stops if
they differ. The top was placed again with that abstract.

First try: the tree
-------------------

The SRAMs' inputs were the largest group of hold misses after the tree in
run ``top-route-6`` (14,169 hold buffers). A session outside the flow on a
trial tree of this run (placed top, the tile's early views, the tile's
latency file of run ``tile-route-8``) listed the endpoints under the 10 ps
hold margin at FF by their start and end::

    1968 u_history.buffer_complement[] -> u_history.u_sram.u_ram/wd_in[]
     870 u_axi.request_data[] -> u_history.buffer_complement[]
     576 ring_in_data[] -> u_ring_stage1.stored[]
     335 u_history.read_word[] -> u_history.buffer_complement[]

The SRAM's view asks 50 ps of hold at every input; the write data missed
their margin by 46 ps on average, while their setup slack at SS was 494 ps
or more. Each SRAM now hangs on its column's tap through a buffer of its
own and is aimed ``cts(sram_lead)`` ps before the registers (commit
b3005e5): 80 ps on that trial tree left 1,124 of the 2,040 SRAM inputs
under 10 ps of hold, worst -15.9 ps, so the lead became 110 ps.

On the first try of the real tree the SRAMs came 8 to 28 ps after their
aim::

    clock: groups aim at 754.5 ps
    clock: sram_u_history1                       1 sinks, mean  652.6 ps ( +0.0 to  +0.0), aim  644.5 ps
    clock: sram_u_history4                       1 sinks, mean  672.5 ps ( +0.0 to  +0.0), aim  644.5 ps

Each SRAM's buffer hung on the register tap's net, in front of which the
balance puts the registers' own delay buffers, so no SRAM could come
earlier than the end of that chain. The buffers now hang on the tap's tile
net, which is delayed only at each tile's own buffer.

First try: the clock wire estimate
----------------------------------

The tree stage's hold repair at FF then found 6,686 endpoints::

    [INFO RSZ-0046] Found 6686 endpoints with hold violations.

The tiles' codeword inputs had joined the list (about 2,500 endpoints), and
the path reports read the trunk at 40 to 50 ps a stage at FF. The clock
trees are built and checked on M5 (``set_wire_rc -clock -layer M5`` in each
level's ``clock.tcl``), but every repair and report after the tree set the
platform's wire figures again, whose clock wire has 51.4 ohm/um against
M5's 19.3. Sessions outside the flow on the same tree at FF, before repair,
with the test inputs free for hold:

.. list-table::
   :header-rows: 1

   * - clock wire estimate
     - worst hold
     - endpoints under 0
     - endpoints under 10 ps
     - ``cw1_data[100]`` to tile 1
   * - platform, 51.4 ohm/um
     - -150.1 ps
     - 4,738
     - 6,686
     - -14.5 ps
   * - M5, 19.3 ohm/um
     - -51.4 ps
     - 983
     - 4,029
     - +0.4 ps

``set_parasitics`` now takes M5 for clock wires in every session (commits
2acad40 and a4d30f4). That reaches every stage of both levels, so the tile was
built again (``tile-route-10``) and the top placed again; the first try was
stopped in its hold repair.
