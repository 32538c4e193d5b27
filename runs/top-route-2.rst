Top routing to a layout
=======================

Run ``top-route-2``: ``make -j3 rsd_top THREADS=8`` on commit b5e4c48, from
the clock tree database of run ``top-cts-3``, with the tile of run
``tile-route-3``. It keeps the hold misses of review W6 and the scan output
misses of W7, and was made to reach a layout and a sign-off verdict, not a
clean route.

Changes from ``top-route-1``
----------------------------

- Global-route adjustments of M2 and M3 from 0.35 and 0.25 to 0.5 and 0.35,
  as on the tile, since the first detailed pass of ``top-route-1`` left most
  of its violations on M2 and M3 in the spine.
- At most seven detailed passes (``route(end_iteration)`` 6), so that the
  run ends.
- The global route is saved (``5_1_global_route.odb``) and every detailed
  pass writes its markers (``5_route.drc.rpt-N.rpt``).

Global route
------------

No overflow. Usage of the reduced resources::

    M2   40.5%   M3   23.3%   M4   34.2%
    M5    8.0%   M6   32.7%   M7    1.4%
    route: global route parasitics, worst setup -273.5 ps, worst hold -14.7 ps
    route: after repair, worst setup -270.9 ps, worst hold 0.1 ps

The setup misses are still the east tiles' scan outputs in func mode.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - pass
     - violations left
     - minutes (8 threads)
   * - 0
     - 13,865
     - 42.8
   * - 1
     - 1,708
     - 56.1
   * - 2
     - 1,181
     - 20.4
   * - 3
     - 384
     - 11.2
   * - 4 to 6
     - 345, 342, 335
     - 3.8, 3.5, 4.4

The whole detailed route took 2 h 22 min. Against ``top-route-1`` the
first two passes left 11% and 23% fewer violations. From the fourth pass on,
the count hardly moved. The markers of the last pass, read from
``5_route.drc.rpt``::

    Viol/Layer       M2     M4     M5
    Metal Spacing     0      2    216
    Rect Only         9     27     81

Each of the 216 M5 spacing markers lies between a VSS strap of the top's M5
grid and the wire from a codeword or record pin on the north or south edge,
within 0.43 um of the block's edge, with a gap of 0.060 um. M5 asks for
0.072 um next to a wide strap, while the floorplan kept each pin's centre one
pitch and a width (0.072 um) from the strap's edge, which leaves 0.060 um to
the wire's edge. All 117 "Rect Only" markers are on the clock trunk's nets
(``clk`` and ``clknet_trunk_*``): the trunk's rule of twice the width puts
L-shaped and stepped shapes at every bend and via, and the kit allows only
rectangles on M2 to M7. The two M4 markers are between ``clk`` and its
neighbouring pins on the west edge, under the same rule.

Fixes for the next run (commit 373d98e): the trunk's rule keeps the default
width with twice the spacing, and the M5 straps and the edge pins keep the
wide-metal spacing plus half a wire width (0.084 um). The strap offset moved
from 2.400 to 2.412 um, and no pin moved.
