Top routed without violations, layout lost after the route
==========================================================

Run ``top-route-4``: ``make rsd_top THREADS=8`` on the build folder of run
``top-route-3``, with the tile of run ``tile-route-4``. Only the routing
stage had changed, in the form committed as 4f7eb10 (whose tile settings
the top does not read), so make started again from the tree database of
``top-route-3``.

The change: before the detailed route, the clock trunk's non-default rule
keeps twice the width on M6 and M7 only (``route(wide_layers)``); on the
other layers its width goes back to the layer's own, and the double spacing
stays. The tree and the global route still ran with the full rule. The M5
strap clearance of commit 373d98e was already in this floorplan.

From the stage log::

    route: global route without overflow
    route: global route parasitics, worst setup -100.9 ps, worst hold -8.2 ps
    route: after repair, worst setup -76.3 ps, worst hold 0.3 ps
    route: rule clock_trunk on M1 at the layer's width
    ...
    route: rule clock_trunk on M5 at the layer's width
    [INFO DRT-0267] cpu time = 16:12:00, elapsed time = 02:19:47, memory = 20254.80 (MB), peak = 23525.41 (MB)
    route: 0 violations, wire length 746688 um

The global route and its repair gave the same figures as in
``top-route-3``. The rule was also set back on M8, M9 and Pad, which the
trunk does not use. Violations after each pass of the detailed route:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - ``top-route-2``
     - 13,865
     - 1,708
     - 1,181
     - 384
     - 345
     - 342
     - 335
   * - ``top-route-4``
     - 14,198
     - 1,671
     - 1,123
     - 31
     - 1
     - 1
     - 0

The 216 M5 spacing markers at the edge pins and the 117 rectangles-only
markers on the trunk of ``top-route-2`` are gone: after pass 0 the only
rectangles-only markers were three on M6, and after pass 6 none is left.
The detailed route took 2 h 20 min on 8 threads, while a tile run used 8
more threads beside it.

The layout was lost
-------------------

The routing script was edited while this session ran. OpenROAD reads a
script one command at a time, so after the detailed route the session read
the edited file from its old position and stopped::

    route: 0 violations, wire length 746688 um
    Error: route.tcl, 87 invalid command name "ld"
    make: *** Deleting file 'build/rsd_top/5_route.odb'

The session had already saved ``5_route.odb``, and make deleted it as the
target of a failed recipe. There is no routed database, final stage, GDS
or sign-off run from this route. The global route database remains in the
build folder. A session's script is no longer edited while the session
runs.

The next run of the top starts from synthesis in any case, since the tile's
views changed (run ``tile-route-7``).
