Tile floorplan
==============

The tile ``rsd_tile`` is hardened once and placed eight times in ``rsd_top``.
Its north edge lies on the top's outer edge, where the codewords of its
channel arrive and its records leave. Its south edge faces the spine and the
history unit of the channel. The copies in the south row are mirrored (MX) at
the top, so that their outer edge is again the outer edge of the top.

Data enters at the input registers along the north edge, passes the syndrome,
score and rank stages and the trial decoders, and returns to the record
registers, which also line the north edge. Only the history request, the mark
and the drop pulse cross the south edge, together with the clock, the reset
and the scan signals. The floorplan therefore has two pin groups and no
macros, and placement is left to arrange the pipeline between them.

Size
----

The core is sized from the synthesized cell area, so that it follows the RTL
without edits. The synthesized netlist, scan flops included, fills 52% of the
core, and the core is about twice as wide as it is high:

- core area = synthesized cell area / 0.52
- core height = square root of (core area / 2), rounded up to whole row pairs
  (0.54 um)
- core width = core area / core height, rounded up to whole sites (0.054 um)

The remaining 48% holds the tap cells (0.4% of the core), the tie cells
of the scan inputs until the chains are stitched, 18 groups of six spare
gates on a regular grid, the buffers and resized cells of repair, and later
the clock tree and the hold buffers. A placed utilization above 65% is
treated as an error, because legalization then costs timing on ASAP7.

The margin between die and core is 1.35 um (five rows) on each side. No cell
may be placed in it. It holds the signal pins and gives the top's wires room
to reach them.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - synthesized cell area
     - 3,754.6 um2
   * - core
     - 119.394 x 60.480 um (1.97:1, 7,220.9 um2)
   * - die
     - 122.094 x 63.180 um
   * - margin, die to core
     - 1.35 um on each side
   * - utilization after placement and repair
     - 52.7% (3,805 um2)
   * - utilization of the routed tile
     - 57.7% (4,163 um2)

The utilizations are those of run ``top-route-10``. The die was fixed at
RTL freeze and stands as a goal in the tile's sign-off configuration. The
floorplan script prints its derivation each time it runs.

Pins
----

Every signal pin is on M5, 0.024 um wide and 0.24 um deep, on an M5 track
that is clear of the M5 power straps.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - placement
   * - north
     - ``cw_*`` (328), ``rec_*`` (106)
     - spread over the whole core width. Each group is in bit order from west
       to east, and the two groups are interleaved evenly. ``cw_valid``,
       ``cw_first`` and ``cw_rank`` sit in the middle of the codeword bits.
   * - south
     - ``hist_*``, ``drop_pulse``, ``rst_n``, ``scan_in``, ``clk``,
       ``scan_en``, ``scan_out``, ``mark_*`` (32)
     - 0.576 um apart around the middle of the edge, with ``clk`` in the
       centre. The group spans about 18 um, and each pin must lie within
       15 um of the centre.

Power grid and taps
-------------------

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.54
   * - M5
     - vertical straps, VDD and VSS in pairs
     - 0.12
     - 1.08
   * - M6
     - horizontal straps, the tile's supply pins
     - 0.288
     - 2.88

The top connects to the M6 straps, which are the tile's VDD and VSS pins, so
the tile's IR drop (at most 0.5%) is measured from them. Signals are routed
on M2 to M6, and the clock on M4 to M6. Nothing of the tile is above M6.

Tap cells (``TAPCELL_ASAP7_75t_L``) are placed in a checkerboard with a
distance of 25 um and at both ends of each row, so that no cell lies more
than 25 um from a tap in its row (the rule is 30 um).

Port budgets
------------

The tile's input and output delays are derived from the top's port budgets,
which are the specification's limits for ``rsd_top``. All tile ports are
registered inside the tile. All delays count from the mean clock arrival at
the tile's registers, which the top's clock tree aligns with its own.

- An outer-edge pin sees the top's budget plus the top's port buffer and the
  wire from it to the tile. A ``BUFx2_ASAP7_75t_L`` at SS takes 30 to 42 ps
  (5% derate included) for 3 to 6 fF, and the wire crosses only the top's
  margin. The budget allows 45 ps.
- A spine-edge pin is registered in the tile and in the spine, and each side
  gets half the period.
- ``rst_n`` reaches the tiles from the top's reset register at the west end,
  so the top has a whole cycle for it less the tile's half. ``scan_en`` and
  the scan chains come from the top's own ports, whose budget is half the
  period, and matter only in shift mode at 5 ns.
- All minimum delays are 0. The top's minimum budget is 0, and its buffers
  and wires only add to it.

.. list-table::
   :header-rows: 1

   * - ports
     - top's budget (ps)
     - added (ps)
     - tile, func (ps)
     - tile, shift (ps)
   * - ``cw_*`` in
     - 400
     - 45
     - 445
     - 2545
   * - ``rec_*`` out
     - 355
     - 45
     - 400
     - 2545
   * - ``mark_*`` in, ``hist_*`` and ``drop_pulse`` out
     - registered at both ends
     - none
     - 445 (half of 889)
     - 2500
   * - ``rst_n``, ``scan_en``, ``scan_in`` in, ``scan_out`` out
     - 444.5 (half of 889)
     - 200
     - 645
     - 2700

In shift mode the top's budget is 2500 ps for all ports, and the same
additions apply. ``scan_en`` is held at 1 there and has no delay.

The tile's timing views are written without input drivers, since
``write_timing_model`` would add the clock driver's delay to every arc. The
top then brings its own drivers.

Top floorplan
=============

The top ``rsd_top`` holds the eight tiles in two rows of four, with the spine
between the rows. The floorplan follows the data. Codewords arrive and
records leave on the north and south edges, straight over the tile of their
channel. Each tile's history request and mark cross its spine edge to the
history unit of its channel, which sits with its SRAM in the spine right
under the tile's pins. The fabric ring enters on the west edge, crosses the
spine in two registered stages and leaves on the east edge. The AXI4-Lite
port, the clocks, the resets and the test pins are on the west edge too.

Tile c serves channel c. Channels 0 to 3 form the north row from west to
east, and channels 4 to 7 the south row, each under the tile of its column.
The south tiles are mirrored (MX), so that each tile's outer edge faces the
block's edge and its spine edge faces the spine.

Outline
-------

The outline is built from the tile's LEF and not from the cell area, since
the tiles fill most of it. The floorplan script derives it as follows and
prints the same steps on every run:

- Four tiles stand in a row, with a channel between neighbours and a strip of
  2.16 um on each side of the block, which is the die margin and seven rows.
- The channel is the widest below 12 um that makes the tile pitch a whole
  number of M5 strap pitches (4.32 um). The top's M5 straps then stand at
  the same place over each tile, in the gaps that the tile leaves between
  its pins for its own straps.
- width = 2 x strip + 4 x tile width + 3 x channel
- spine = width / 2.5 - 2 x (strip + tile height), rounded to whole row
  pairs (0.54 um)
- height = 2 x (strip + tile height) + spine

The die and the core are 0.27 um apart (one row), which keeps cells from
under the pins and keeps the supply grid off the block's edge.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - tile, from its LEF
     - 122.094 x 63.180 um
   * - SRAM ``fakeram7_64x256``
     - 33.250 x 46.800 um
   * - tile pitch
     - 133.920 um (31 M5 strap pitches)
   * - channel between tiles
     - 11.826 um
   * - width
     - 2 x 2.16 + 4 x 122.094 + 3 x 11.826 = 528.174 um
   * - spine
     - 528.174 / 2.5 - 2 x (2.16 + 63.18) = 80.59 um, 80.46 um in row pairs
   * - die
     - 528.174 x 211.140 um (2.50:1)
   * - macros
     - 74,160 um2, 67% of the core
   * - standard cells after placement, with taps, ties and port buffers
     - 7,547 um2, 20% of the core outside the macros
   * - standard cells of the final top
     - 8,794 um2, 24% of the core outside the macros

The standard-cell areas are those of run ``top-route-10``, and the top's
cell count by unit is in the specification (Size). Both dies were fixed at
RTL freeze and stand as goals in the sign-off configurations. The spine is
set by the outline's ratio rather than by the cell area, and it is deeper
than the cells need. The room is kept for the ring's 577 wires and for the
SRAMs' buses.

Edge strips
-----------

The strips along the north and south edges lie between the block's edge and
the tiles' outer edges. They hold one buffer for each port, since sign-off
wants a buffer at each port, and a tile pin must not stand alone on a port.
Each codeword and record port is placed straight over the tile pin that it
feeds, at the same x, so that the port, its buffer and the tile pin line up
across the strip. ``buffer_ports`` inserts the buffers in the floorplan, and
global placement puts them in the strip between the two pins.

The west and east edges have no rows beside the tiles. The strip there would
leave rows 0.81 um wide between the core's edge and the tile's halo, walled
in by the tile's abstract on M1 to M6, and a cell placed there could leave
only along the strip (design review, row W14). The floorplan removes those
rows and their tap cells. Beside the spine the rows reach the core's edge.

Spine
-----

The spine has one column under each north tile. Column c holds channel c's
SRAM at its west end, placed MY, and channel c+4's SRAM at its east end,
placed R0. Both sit on the spine's centre line with their pin edges facing
each other. The two history units are placed between them, under the spine
pins of tile c and tile c+4, which share one x range because the south tile
is a mirror. Each unit's SRAM bus then runs straight from the facing pin edge
into the unit, and neither unit reaches past an SRAM to its tile.

The ring's stages are fenced in the spine's gaps between two columns, where
the channels are. Stage 1 lies between columns 0 and 1, a quarter of the
block's width from the west edge. Stage 2 lies between columns 2 and 3, a
quarter from the east edge. Each fence spans the whole spine height and holds
the stage's 577 flops and its clock gate at about a quarter of its rows.

.. list-table::
   :header-rows: 1

   * - object
     - place
   * - spine
     - y = 65.34 to 145.80 um, centre line 105.57 um
   * - SRAMs
     - y = 82.08 to 128.88 um, flush with their column's west or east edge
   * - ring stage 1 fence
     - x = 124.254 to 136.080 um (25% of the width)
   * - ring stage 2 fence
     - x = 392.094 to 403.920 um (75% of the width)

The ring crosses the SRAMs on M6, since the SRAMs block M1 to M4. Each M6
strap pair over an SRAM is kept as a band that signals may not enter on M5
and M6, 0.128 um wider than the pair on each side, so that the via stacks
from M7 down to the SRAM's M4 rails keep their room. The bands are routing
blockages that leave supply nets free.

The AXI4-Lite slave and the registers ``u_regs`` are not fenced. The
slave's 122 pins on the west edge draw it to the west end, and ``u_regs``
settles between the slave and the history units.

Pins
----

North and south pins are on M5, west and east pins on M4. Each pin is
0.24 um deep.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - placement
   * - north
     - ``cw0_*`` to ``cw3_*``, ``rec0_*`` to ``rec3_*`` (1736), scan chains
       0 to 15 (32)
     - each codeword and record port at the x of the tile pin that it feeds,
       each scan port at the x of its tile's scan pin
   * - south
     - ``cw4_*`` to ``cw7_*``, ``rec4_*`` to ``rec7_*`` (1736), scan chains
       16 to 31 (32)
     - as on the north edge
   * - west
     - from north to south: ``s_axi_*``, ``axi_clk``, ``axi_rst_n``, chains
       32 to 39, ``ring_in_data[575:288]``, ``ring_in_valid``, ``clk``,
       ``rst_n``, ``scan_en``, ``test_mode``, ``ring_in_data[287:0]`` (721)
     - evenly over the spine's height, 0.112 um apart
   * - east
     - ``ring_out_*`` (577)
     - each level with its ``ring_in_*`` bit

A tile's scan pins are on its spine edge, near the middle. The ports of its
four chains stand on the block's outer edge straight over them, so that each
connection crosses the tile on M7, about 65 um. With the scan ports on the
west edge, the east tiles' scan outputs had 470 um to run and missed the
half-period budget of func mode by up to 213 ps at SS (design review,
row W7).

The resets and test pins stay on the west edge, where they arrive 444.5 ps
into the cycle. Buffered wire from them costs about 0.6 ps per um at SS, and
the farthest tile pins are 500 um away. ``rst_n`` is therefore registered
once at the west end before it fans out (specification, Resets), and
``scan_en`` and ``test_mode`` are held at 0 in func mode for setup, as
sign-off holds them. Placed so, the top met setup at SS with a worst slack
of +17.1 ps (run ``top-reset-place``), where the trial placement with the pins
used directly had missed by 130.7 ps (run ``top-place``).

Power grid and taps
-------------------

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.54
   * - M5
     - vertical pairs, in the gaps of the tiles' pins
     - 0.12
     - 4.32
   * - M6
     - horizontal pairs, one in the middle of each edge strip
     - 0.288
     - 8.706
   * - M7
     - vertical pairs over the whole block
     - 0.544
     - 5.4
   * - M8
     - horizontal pairs
     - 2.0
     - 7.2
   * - M9
     - vertical pairs, the block's supply pins
     - 2.0
     - 7.2

The M6 pitch is the distance between the two strips' centres divided into
whole spans (24 spans of 8.706 um), so that each strip gets one pair for its
rows. The M7 straps cross the tiles and join their M6 supply pins. The M5
straps cross the SRAMs and join their M4 rails. The M6 to M7 cuts are 0.078
um apart and the M8 to M9 cuts 0.114 um, since closer cuts break the kit's
via rules. Because the tiles draw most of the current, M8 and M9 take the
widest straps that the grid generator allows there, and M7 pairs of
0.544 um.
Signals are routed on M2 to M7.

Rows are cut 1.08 um beside each macro and 0.81 um above and below it. A
row whose rail lay on a macro's edge was out of reach of the M5 straps,
which stop short of the macro, and was fed only from the channels (design
review, row W9).

The block is fed at bumps on M9, one per rail every 50 um and a VDD and a
VSS bump over each SRAM pair. Each bump is given to the drop analysis as
points every 2 um along the M9 straps under its 16 um pad
(``scripts/bumps.py``). Sign-off reads a static drop of 0.995% on the
routed top of run ``top-route-10``, against the top's 2.5%. The flow's own
estimate of the same top, at an input activity of 0.2, reads 2.05% on VDD
and 1.74% on VSS.

Tap cells (``TAPCELL_ASAP7_75t_L``) are placed in a checkerboard with a
distance of 25 um and at both ends of each row, also in the short rows
beside the SRAMs and in the channels between the tiles.

Clock tree
----------

``flow/rsd_top/clock.tcl`` builds the top's ``clk`` tree from the
floorplan, finding the tiles, the SRAMs and the ring fences by query. The
script places the trunk and the tap cells itself, and the tree builder makes
only the leaf trees below the taps.

- ``clk`` runs from its west pin along the spine's centre line, unloaded,
  to the middle of the block, with a repeater every branch length
  (66.96 um, half the tile pitch).
- From the middle an H-tree of equal branches and equal buffers reaches six
  tap points: the four columns (``column0`` to ``column3``) and the two ring
  fences (``ring1``, ``ring2``). On each side one node feeds the outer
  column and two dummy loads, and the other feeds the ring point and the
  inner column, so that all six points see the same wire, cells and load.
  The trunk's cells are fixed next to their points and kept from repair.
- The trunk's nets are routed on the upper layers alone, so that each
  branch keeps the same layers through every later route.
- Each tap point has three tap buffers. One drives the leaf tree of the
  point's registers, one its clock gates, and one the column's two tiles,
  each of which has a buffer of its own by its clock pin. A ring point's
  third buffer is a dummy load. A clock gate hangs on the point nearest the
  mean place of its registers, because the tree builder moves each gate to
  its registers.
- The tree builder makes a leaf tree on each register tap, each clock
  gate's output and the ``axi_clk`` root.
- Each group of sinks is balanced by delay buffers in front of it. A group
  is a tap's registers, a clock gate's registers, a tile or an SRAM. The
  leaves within each tree are brought to its latest leaf first, then all
  groups to a common aim 15 ps above the latest group, and the last buffers
  of each group take the sizes that come nearest to it.
- The tiles' views count the tile's internal clock latency into every arc.
  Each tile's pin is therefore aimed earlier than the registers by the mean
  clock arrival at the tile's registers, which the tile's views stage writes
  beside each view (293.7 ps at SS in run ``top-route-10``).
- Every SRAM input asks 50 ps of hold. Each SRAM hangs on its column's tile
  net through a buffer of its own and is aimed ``cts(sram_lead)`` = 110 ps
  before the registers at SS. Its write, address and control paths had at
  least 494 ps of setup slack on a trial tree (run ``top-route-7``), and its
  read data, registered a cycle later, gains the lead.
- ``axi_clk`` has a root buffer by its pin and a leaf tree at the west end,
  delayed to meet the mean of the ``clk`` registers in ``u_regs``.
- After the global route each tap point gets one more buffer in front of
  its three tap buffers, sized on the global route's wires so that the six
  points meet (design review, row W10). The ECO stage reads the spread on
  extracted wires and reports it.

``scripts/check_clock.tcl`` (``make check_clock``) holds the final top to
the targets below, at SS and FF on extracted wires.

.. list-table::
   :header-rows: 1

   * - check
     - target
     - run ``top-route-10``, SS
   * - tap spread
     - within 10 ps at SS and FF
     - 24.8 ps (19.6 ps at FF), fails
   * - ``clk`` registers
     - within 30 ps of their mean
     - 318 of 7,203 outside, from -32.4 to +62.2 ps, fails
   * - each tile's port registers
     - within 20 ps of the tile's registers on average, each within 30 ps
     - all tiles pass, worst register 28.1 ps (tile 7)
   * - ring stages
     - within 30 ps of the registers' mean
     - pass
   * - SRAMs
     - from ``cts(sram_lead)`` and the 30 ps window before it back to the
       registers' mean
     - -116.3 to -95.5 ps from the mean, pass
   * - ``axi_clk`` registers
     - within 20 ps of those of ``u_regs``
     - -3.5 ps, pass

In that run the ECO stage still sized the tap buffers, to a spread of
6.0 ps on the swapped top's extracted wires. Its reroute of the resized
buffers' nets took a trunk branch to lower layers and moved two points by
17 and 21 ps, which is why the trunk is now held to the upper layers and
the ECO stage no longer sizes the taps. The tree builder had also moved the
read gates of ``u_history4`` and ``u_history3`` about 120 um from the taps
that they hung on, and their registers came 62 and 18 ps late. Sign-off's clocks check passes on the same top
(clock skew 94.7 ps, port skew 15.6 ps).
