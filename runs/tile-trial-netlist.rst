Tile trial netlist
==================

Runs ``tile-c3-place`` and ``tile-c2-place``, made with ``make rsd_tile`` at
8 threads on the RTL of the tile's first full version.

Cell count and CANDIDATES
-------------------------

The specification plans about 28,000 cells for the tile and leaves
``CANDIDATES`` between 2 and 5. The first synthesis of each count gave:

.. list-table::
   :header-rows: 1

   * - CANDIDATES
     - cells
     - cell area (um2)
   * - 2
     - 26,515
     - 3754.6
   * - 3
     - 33,344
     - 4605.1
   * - 4
     - about 38,500
     -
   * - 5
     - about 44,300
     -

Counts 4 and 5 come from a synthesis of a slightly earlier RTL and are
approximate. Each trial decoder costs about 5,600 cells, next to 5,500 for
the syndrome unit, 4,800 for the scorer and 3,700 for the rank network. Two
candidates come nearest the plan, so the tile's default is 2.

Placement with three candidates
-------------------------------

With ``CANDIDATES`` = 3 the placed tile missed by 40.4 ps before timing
repair. The worst paths were logic depth, not wire::

    g_trial[k] stage-1 bank -> stage-2 bank   25 to 28 levels, 770 to 800 ps of cells, 10 to 15 ps of wire
    u_candidates.u_mark_bank -> trial stage 1 22 to 26 levels

The second path came from comparing the mark with every candidate before
the first decoder stage. The RTL now always puts a valid mark in the last
slot, which removes that comparison (the specification explains why no
record changes). Repair then closed the remaining miss with 338 swaps to
SLVT (0.9% of cells).

Placement with two candidates
-----------------------------

The floorplan script derives the core from the synthesized area::

    cell area 3754.6 um2 / utilization 0.52 = 7220.4 um2; core 119.394 x 60.480 um (1.97:1), die 122.094 x 63.180 um

From ``reports/3_place.timing`` and ``3_place.func.SS.paths.txt``::

    3_place func SS: wns max 0.0, tns max 0.0
    3_place shift SS: wns max 0.0, tns max 0.0
    from unit    to unit    paths failing worst ps depth bufs cell ps wire ps wire um
    port         g_trial[1]     8       0     42.8     2    2    85.3    44.2    88.6
    u_syndrome   u_scorer      64       0     87.4    16    1   618.0     9.7    50.2

The worst paths are ``scan_en`` to the clock gates' test enables, which
cross the tile from its south pins. The worst register path is the scorer
at 16 levels. Utilization after placement is 53.0%, SLVT 0% of 25,745 logic
cells, and every own floorplan check passed (``check.3_place.txt``). Hold is
-7.9 ps at SS on inputs with a zero minimum delay, before the clock tree and
hold repair.

Not done in these runs: clock tree, routing, IR drop and the tile's
sign-off run. An estimate of the tile's static IR drop with OpenROAD's own
analysis and an assumed input activity of 0.2, on the three-candidate
netlist, gave 1.37% against the tile's 0.5% share. That estimate is not a
sign-off figure, but it says that the tile's grid needs more straps.

.. image:: img/rsd_tile_place.png
