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
the clock tree, the scan stitching and hold buffers. A placed utilization
above 65% is treated as an error, because legalization then costs timing on
ASAP7.

The margin between die and core is 1.35 um (five rows) on every side. No cell
may be placed in it. It holds the signal pins and gives the top's wires room
to reach them.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - synthesized cell area
     - 3754.6 um2 (26,515 cells, 2,126 scan flops, 39 clock gates)
   * - core
     - 119.394 x 60.480 um (1.97:1, 7221.0 um2)
   * - die
     - 122.094 x 63.180 um
   * - margin, die to core
     - 1.35 um on every side
   * - utilization after placement and repair
     - 53.0%

These values are for the RTL with ``CANDIDATES`` = 2 at the time of writing.
The floorplan script prints its own derivation on every run.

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
       centre. The group spans about 18 um, and every pin must lie within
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
distance of 25 um, and at both ends of every row, so that every cell lies
within 25 um of a tap in its own row (the rule is 30 um).

Port budgets
------------

The tile's input and output delays are derived from the top's port budgets,
which are the specification's limits for ``rsd_top``. Every tile port is
registered inside the tile. All delays count from the mean clock arrival at
the tile's registers, which the top's clock tree aligns with its own.

- An outer-edge pin sees the top's budget plus the top's port buffer and the
  wire from it to the tile. A ``BUFx2_ASAP7_75t_L`` at SS takes 30 to 42 ps
  (5% derate included) for 3 to 6 fF, and the wire crosses only the top's
  margin. The budget allows 45 ps.
- A spine-edge pin is registered in the tile and in the spine, so each side
  gets half the period.
- ``rst_n`` reaches the tiles from the top's reset register at the west end,
  so the top has a whole cycle for it less the tile's half. ``scan_en`` and
  the scan chains come from the top's own ports, whose budget is half the
  period, and matter only in shift mode at 5 ns.
- Every minimum delay is 0. The top's minimum budget is 0, and its buffers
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

In shift mode the top's budget is 2500 ps for every port, and the same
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
The south tiles are mirrored (MX), so that every tile's outer edge faces the
block's edge and its spine edge faces the spine.

Outline
-------

The outline is built from the tile's own LEF and not from the cell area,
since the tiles fill most of it. The sizes are derived as follows, and the
floorplan script prints the same steps on every run:

- Four tiles stand in a row, with a channel between neighbours and a strip of
  2.16 um on every side of the block, which is the die margin and seven rows.
- The channel is the widest below 12 um that makes the tile pitch a whole
  number of M5 strap pitches (4.32 um). The top's M5 straps then stand at
  the same place over every tile, in the gaps that the tile leaves between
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
   * - synthesized cells, without the macros
     - 51,497 (6,786 um2, 7,177 scan flops, 18 clock gates)
   * - macros
     - 74,160 um2, 67% of the core
   * - standard cells after placement, with taps, ties and port buffers
     - 8,445 um2, 23% of the core outside the macros

The values follow the tile's LEF at the time of writing, and the script
derives them again whenever the tile changes. The spine is set by the
outline's ratio rather than by the cell area, and it is deeper than the cells
need. The room is kept for the ring's 577 wires and for the SRAMs' buses.

Edge strips
-----------

The strips along the north and south edges lie between the block's edge and
the tiles' outer edges. They hold one buffer for every port, since sign-off
wants a buffer at each port, and a tile pin must not stand alone on a port.
Each codeword and record port is placed straight over the tile pin that it
feeds, at the same x, so that the port, its buffer and the tile pin line up
across the strip. ``buffer_ports`` inserts the buffers in the floorplan, and
global placement puts them in the strip between the two pins.

The west and east edges have no rows beside the tiles. There the strip
leaves rows 0.81 um wide between the core's edge and the tile's halo, which
the tile's abstract walls in on M1 to M6, so a cell placed there can leave
only along the strip. In run ``top-route-7`` 40 AXI input and hold buffers
went there, and their global routes ran to the north edge and back through
the first channel (review W14). The floorplan removes those rows and their
tap cells; beside the spine the rows reach the core's edge.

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

The ring crosses the SRAMs on M6, since the SRAMs block M1 to M4. Every M6
strap pair over an SRAM is kept as a band that signals may not enter on M5
and M6, 0.128 um wider than the pair on each side, so that the via stacks
from M7 down to the SRAM's M4 rails keep their room. The bands are routing
blockages that leave supply nets free.

The AXI4-Lite slave is not fenced. Its 122 pins on the west edge draw it to
the west end, above the first SRAM. The registers ``u_regs`` settle between
the AXI slave and the history units, at about x = 200 um.

Pins
----

North and south pins are on M5, west and east pins on M4. Every pin is 0.24
um deep.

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
connection crosses the tile on M7, about 65 um. From the west edge the east
tiles' scan outputs had 470 um to run and missed the half-period budget of
func mode by up to 213 ps at SS (run ``top-cts-3``, review W7).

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
via rules. Signals are routed on M2 to M7, the clock on M4 to M7.

The block is fed at bumps on M9, one per rail every 50 um and a VDD and a
VSS bump over each SRAM pair. Each bump is given to the drop analysis as
points every 2 um along the M9 straps under its 16 um pad
(``scripts/bumps.py``). With M7 to M9 at 0.288 um and 1.6 um on a 10.8 um
and 21.6 um pitch, the drop estimated on the placed top was 11.9% (VDD).
The grid above, with the tile's power taken as 45 mW each, gave 3.65% (VDD)
and 3.69% (VSS) against the top's 2.5%. The SRAMs and the tiles are worst,
the spine's own cells see at most 2.3%, and lowering the tile's power barely
changes it, so the path down to the SRAMs' M4 rails is the next to widen.
The estimate takes each macro's current at one node in its centre, which
may overstate their drop. These figures are from ``analyze_power_grid`` on
an earlier placement, not from sign-off.

Tap cells (``TAPCELL_ASAP7_75t_L``) are placed in a checkerboard with a
distance of 25 um and at both ends of every row, also in the short rows
beside the SRAMs and in the channels between the tiles. Rows keep 1.08 um from the sides of every macro,
which gives the SRAMs' pin edges room.

Placed timing
-------------

.. list-table::
   :header-rows: 1

   * - stage, mode, corner
     - WNS (ps)
     - TNS (ps)
   * - global placement, func, SS
     - -231.4
     - -37,973
   * - placement and repair, func, SS
     - -130.7
     - -13,400
   * - placement and repair, shift, SS
     - 0
     - 0

In shift mode OpenSTA passes no clock through a clock gate whose test enable
is held at 1. The 2,544 register inputs behind the gates and the ring outputs
that they drive are therefore not timed there.

Most failing paths start at ``rst_n``, ``scan_en`` or ``test_mode``. Each of
them arrives 444.5 ps into the cycle and must cross the block from the west
edge to the far tiles, the far SRAMs, the far history units and the
registers. The placed top gives about 0.6 ps per um of buffered wire from these pins
at SS. The slack at the tiles' ``scan_en`` pins falls from +121 ps at tile 0,
110 um from the pin, to -131 ps at tile 7, 500 um away, and crosses zero at
about 310 um. The 200 ps that the tile's budget allows for this distribution
is therefore not enough beyond the first column. ``rst_n`` also reaches 180
registers of ``u_regs`` through 13 levels of their request logic (-68 ps),
and ``test_mode`` reaches the far SRAMs' chip enables (-53 ps at channel 7's).

The other failing paths are the history update stage, from ``use_ram`` and
``use_buffer`` through the leak and the counter update to the write buffer.
They miss by up to 31 ps in unit 2, 20 ps in unit 0, 13 ps in unit 4 and 8 ps
in units 5 and 7. Their depth is about 21 gates, and their slack moves by some
30 ps from one placement to the next.

With ``rst_n``, ``scan_en`` and ``test_mode`` on the north edge over the
channel between tiles 1 and 2, and every other setting the same, the flow
placed the top with every path met (worst +15 ps at SS after repair). The
farthest tile pin is then about 350 um from these pins.

The pins stay on the west edge. ``rst_n`` now goes through one register
at the west end before it fans out (specification, Resets), and the flow
holds ``scan_en`` and ``test_mode`` at 0 in func mode for setup, as sign-off
does. The next placement met every path at SS with a worst slack of
+17.1 ps, and the history update stage ended at +17.7 ps (run
``top-reset-place``).

Clock tree
----------

``flow/rsd_top/clock.tcl`` builds the top's ``clk`` tree by query from the
floorplan; the tree builder makes only the leaf trees below its taps.

- ``clk`` runs from its west pin along the spine's centre line, unloaded,
  with a repeater every branch length, to the spine's centre. From there an
  H-tree of equal branches and equal buffers reaches six tap points: the
  four columns and the two ring fences. Its nets take a wide rule on M6 and
  M7 (0.16 um, the width table's step above the minimum) and double spacing
  below.
- Each tap point has three buffers: one for the leaf tree of its registers,
  one for its clock gates and one for the column's two tiles, each of which
  has a buffer of its own by its pin. A ring point's third buffer is a
  dummy load, so that all six see the same load.
- The tiles' views count the tile's internal clock latency into every arc,
  so each tile's pin is aimed earlier than the registers by the mean clock
  arrival at the tile's registers, which the tile's views stage writes
  beside each view (293.4 ps at SS in run ``tile-route-9``).
- Every SRAM input asks 50 ps of hold. Each SRAM hangs on its column's tile
  net through a buffer of its own and is aimed ``cts(sram_lead)`` = 110 ps
  before the registers at SS: its write, address and control paths had at
  least 494 ps of setup slack on a trial tree, and its read data, registered
  a cycle later, gains the lead.
- Groups (each tap's registers, each clock gate's registers, each tile and
  each SRAM) are balanced by delay buffers in front of them, to an aim a
  little above the latest group; leaves within a tree first.
- ``axi_clk`` has a root buffer by its pin and a leaf tree at the west end,
  delayed to meet the mean of the ``clk`` registers in ``u_regs``.
- After the global route, each tap point gets one more buffer, sized on the
  global route's wires so that the six points meet (review W10).

``scripts/check_clock.tcl`` (``make check_clock``) holds the result to the
targets: tap spread within 10 ps at SS and FF, the registers within 30 ps of
their mean, each tile's port registers within 20 ps of the tile's on
average, the SRAMs from their lead back to the mean, and ``axi_clk``
within 20 ps of ``u_regs``.
