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
     - 2.16
   * - M6
     - horizontal straps, the tile's supply pins
     - 0.288
     - 4.32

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
  margin. We allow 45 ps.
- A spine-edge pin is registered in the tile and in the spine, so each side
  gets half the period.
- ``rst_n``, ``scan_en`` and the scan chains come from the top's own ports,
  whose budget is half the period, and are carried across the top to all
  eight tiles. We allow 200 ps for that distribution, which is about 400 um
  of buffered wire at SS. This is to be checked once the top's floorplan
  places these ports.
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
