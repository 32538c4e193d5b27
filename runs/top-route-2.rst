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

Final stage, layout and views
-----------------------------

The final stage wrote its database, netlist and parasitics, and then ran
for over an hour in a count of cells that compared every instance against
a list with one entry per fill and tap instance. It was stopped there, its
written database kept, and the list now holds each master once (commit
009d6f0). The flow's own static drop estimate at an input activity of 0.2
read 2.05% on VSS. GDS, the hand-off views (LEF, Liberty per corner,
netlist, SPEF, SDC) and the layout picture were then made by
``make -j3 rsd_top``. SLVT is 0.9% of the top's own 82,191 logic cells.

.. image:: img/rsd_top_route.png

Sign-off
--------

``signoff run signoff/rsd_top.toml -j 5`` (not recorded) ran for 105
minutes and was stopped before its verdict, since the DRC deck had finished
only 99 of the top's 234 windows, three at a time. Routing, IR drop, clocks
and the checks after them had not been judged then. The results it printed:

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - pass
     - lock, size, design, bench, coverage
   * - pass but for a pending row that nothing failed under (rows removed)
     - antenna, equiv, grid, placement, lvs, power, gatesim, rtl, macros,
       parasitics, corners
   * - open: the register map's unread inputs and constant outputs were not
       listed, and the two clocks' fixed phase was not declared; both are
       in ``signoff/rsd_top.toml`` now, and a run of these two checks on the
       same build failed only on their pending rows
     - structure, crossings
   * - open
     - electrical (277 pins over the 0.32 ns slew limit at SS, 526 at FF),
       slack

The slack items that failed::

    fail setup/func/SS: -0.0335 ns, u_history7.use_ram to u_history7.buffer_complement[127]; 466 of 19312 endpoints miss
    fail output_setup/func/SS: -0.25958 ns, u_tile7/scan_out[2] to scan_out[30]; 25 of 1479 endpoints miss
    fail hold/func/SS: -0.007885 ns, cw3_data[165] to u_tile3/cw_data[165]; 57 of 19312 endpoints miss
    fail hold/func/FF: -0.026937 ns, u_axi.request_write to u_history0.spine_flag; 3037 of 19312 endpoints miss

Shift mode misses hold the same way. The own checks on this layout: the
scan shift simulation passes all 40 chains (3,407 cycles, Verilator); flat
timing fails in all six sessions, with setup -154.6 ps at SS on the east
tiles' scan outputs and hold -26.9 ps at FF in func mode and -29.4 ps in
shift mode at the tiles' codeword inputs.

Full sign-off run
-----------------

``signoff run signoff/rsd_top.toml -j 8`` (not recorded) on commit a6cc71f,
in a folder of its own, on the same build: the first run of the top's
sign-off that reached every check. The DRC deck took 2 h for its 234
windows. The run took 2 h 30 min and ended::

    SIGNOFF FAIL rsd_top (not signed off): 22 passed; failed: ir, levels; open: routing, drc, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - pass
     - lock, size, design, structure, crossings, equiv, bench, rtl,
       gatesim, coverage, mutants, grid, lvs, power, parasitics, corners,
       macros, placement, sdc, constrained, exceptions, goals
   * - open (on the pending list)
     - electrical: 277 pins over the 0.32 ns slew limit at SS, 526 at FF;
       slack: as in the first run, setup -33.5 ps at SS on history paths,
       scan outputs -259.6 ps, hold -26.9 ps at FF and -7.9 ps at SS
   * - fail, not on the pending list
     - ir: static drop on VDD 13.8% against 2.5%; VSS 0.94%
   * - open: drc, 100 markers in six rules, none of them the router's
     - ``M4.W.3`` 35, ``M5.W.3`` 7, ``M6.W.3`` 14, ``M7.W.3`` 10 (a width
       that is an even multiple of the layer's minimum), ``M4.AUX.3`` 6 and
       ``M5.AUX.3`` 28 (a bend on M4 or M5)
   * - open, further
     - routing: the router's 335 markers, and 16 shorts of the M2 VDD rail
       at y = 82.085 um with the SRAMs' obstructions; clocks: clock slew at
       TT 63.9 ps against 60 on 9 of 7,275 register clock pins; record: no
       row for the top
   * - fail, further
     - levels: the tile's GDS in this build (from ``tile-route-3``) has no
       passing report of its own under ``build/signoff``

The markers that the run printed lie along the spine's middle (y = 94 to
105 um), where the clock trunk runs, and at the west edge near the ``clk``
pin; the full list was not read marker by marker. The trunk's rule doubles
the width, and the deck forbids a width of twice the minimum on M4 to M7,
so the width rule that run ``top-route-4`` kept on M6 and M7 would still
break ``M6.W.3`` and ``M7.W.3``; three times the minimum, or the layer's
own width, would not.
The 216 M5 spacing markers that the router reported at the edge pins are
not among the deck's markers.

The drop is worst at ``hold33375`` (64.989, 2.16), 87.2 mV, and 4,675 cell
pins are over 2.5%, all in the four rows whose VDD rail lies on a macro's
edge: y = 2.16 um (the south tiles' lower edge), 82.08 um (in the spine),
145.8 um (the north tiles' lower edge) and 208.98 um (their upper edge).
The M5 straps of the south strip end at y = 1.643 um, so the rail at the
tile's edge meets no strap along the tile's 122 um and is fed only from the
channels at its ends. The flow's estimate at placement (2.25%) did not see
it, since the hold buffers in those rows came with the tree.
