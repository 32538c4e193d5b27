Run of the fixed history unit: make signoff from a clean checkout, stopped four times in the top's global route
===============================================================================================================

Run ``top-route-14``: ``make signoff SIGNOFF_FLAGS=--record`` from a clean
clone of commit 1d3e7c2 with an empty ``build/``, 8 threads for the tile
and 12 for the top. It is the first run of the RTL with the history unit's
LEAK fix (commit 11d2122) and of the two flow changes made after release
1.0 (c9a9384, 0593332).

What changed against ``top-route-13``
-------------------------------------

- The history unit registers the applied LEAK from the configuration
  registers, like every other term of the update, and keeps no local copy
  of LEAK (design review W16).
- The tree, global route and swap stages read the SDC again once their
  parasitics are in, and the parasitics after it (c9a9384).
- An ECO stage with nothing to fix dates its copy of the input (0593332).
- The top's ECO may take a fourth round (1d3e7c2).

The bench test
--------------

``leak_change`` writes LEAK while lines of one rank flow: 136 trials, four
value pairs raised and lowered across a counter, with and without a commit
at THRESHOLD, hit and clean lines, one line at each offset from -8 to +8
cycles from the write's handshakes. Each trial reads back the hit counter,
another counter and the mark, which must all follow the old LEAK or all
the new one. On the current unit every scenario switches from the old
value to the new at offset -2. On the unit before commit 11d2122 the test
fails at offset -2 in five of its eight scenarios::

    ERROR cycle 1409: leak_change: channel 0 offset -2 (LEAK 0x002 to 0x32a, THRESHOLD 0x000, hit line): counter 2 0xfff, counter 11 0x0fe, mark 0x000; the old LEAK gives 0x06e 0x0fe 0x000 and the new one 0x020 0x000 0x000

The ten earlier tests pass on both units, since the bench keeps lines away
from configuration writes. Limits of the test: the handshake timing is
measured once and held (address and data together, no response stall),
each history unit sees one scenario, the three other scenarios do not show
the mixed value at offset -2 on the old unit, and writes of THRESHOLD and
INCREMENT during traffic are not tested. While a trial runs, the bench's
own guards against lines near a configuration write are off and the HIST
reads are judged by the test, not by the model.

Synthesis
---------

The tile's RTL is unchanged and synthesizes to the same 26,515 cells. The
top has 96 flops fewer (the eight local copies of LEAK) and 2,069 cells
more. Synthesis of the old unit in the same tools gives the figures of
``top-route-13`` again (45,528 cells of the block's own), so the growth
comes with the change: ABC maps the update cone of each unit with more
two-input gates (``u_history0``: 4,390 cells in the write buffer's fan-in,
4,092 before).

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-route-13``
     - ``top-route-14``
   * - top cells of its own
     - 45,528
     - 47,597
   * - without buffers and ties (bar 48,000)
     - 42,940
     - 44,990
   * - cell area (um2)
     - 6,458.2
     - 6,619.0
   * - scan flops
     - 7,275
     - 7,179

The tile
--------

The tile's flow took 39 minutes to its views. Its ECO stage found nothing
to fix and ran once, and sign-off wrote its figures to
``runs/signoff.csv``::

    eco: nothing to fix, worst slew 88.9 ps at SS (func), worst hold 9.3 ps at FF (func), worst setup 15.0 ps at SS (func)
    SIGNOFF PASS rsd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup +15.0 ps at SS and hold +9.3 ps at FF, against +18.3 and +7.7 ps in
``top-route-13``. The final netlist differs from that of ``top-route-13``
(md5 ``9e8c292193f32cee844fed9d6c4e82ff``), since its tree and global
route now read the budgets on their parasitics.

Global route of the top
-----------------------

The tree took 812 s and 6,454 hold buffers (541 s and 4,591 in
``top-route-13``). The global route then stopped in its setup repair, at
the first move after hold repair had inserted 4,938 buffers::

    route: after design repair, worst setup -58.9 ps, worst hold -15.6 ps
    route: hold repair gives 577 inputs ring_in_* a margin of 25 ps
    [INFO RSZ-0032] Inserted 4938 hold buffers.
    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (580, 210) usage=65535 limit=3400

A usage of 65535 is -1 in the router's 16-bit count: the move took a route
off an edge that held none. Each try took about 55 minutes to reach it.

.. list-table::
   :header-rows: 1

   * - try
     - commit
     - change
     - result
   * - 1
     - 1d3e7c2
     - none (c9a9384 reads the SDC again on the global route's estimate,
       and estimates again after the hold repair's SDC)
     - GRT-0229 at the first setup move, edge (580, 210)
   * - 2
     - e788694
     - no estimate between hold and setup repair, while the hold buffers'
       nets had no route
     - the same error on the same edge
   * - 3
     - 80898e8
     - hold buffers placed and routed, and a new incremental route started,
       before setup repair
     - the same error on the same edge, after an incremental route that
       ended clean
   * - 4
     - 2deab00
     - ``route(budgets_on_parasitics) 0`` at the top: the global route
       keeps the budget reference that the SDC picked when the stage
       opened, before any parasitics, as in ``top-route-13``
     - the same error on the same edge, after 3,534 hold buffers in place
       of 4,938

The third try shows that the wrong usage survives an incremental route
that ends clean, so it lies on a net that the route left in place, and
the fourth that the SDC read on the estimate does not cause it. What made
it was not found. The edge's GCell starts at x = 330.6 um, y = 119.7 um
(GCell 580 of 926 across, 210 of 370 up), in the spine between the tile
rows over channel 2, and every try stopped on its first setup move, with
``u_history6.buffer_complement[107]`` as the worst endpoint.

Two shorter sessions on a copy of the tree's database, with the stage's
script cut down, narrow it. With the hold repair left out, setup repair
after the global route and its design repair stopped the same way after 8
minutes. With the design repair left out as well, setup repair started
from ``u_tile7/scan_in[1]`` (worst -87.5 ps) and had not stopped a few
minutes later, when it was ended; that does not clear the design repair, since
its first move was another. These sessions are the quickest way to test a
fix: ``repair_design`` at the global route runs inside the incremental
route, as it did in ``top-route-13``.

The three changes were taken out again after the run, so that
``flow/scripts/route.tcl`` and the top's route settings are those of
commit 0593332: the stage stops on the current RTL, and the fix is open.

Each change is in ``flow/scripts/route.tcl``, which the tile's global
route stamp also reads. Those of the second and third tries lie in branches
that the tile does not take, and the fourth keeps the tile's path through
a setting that only the top gives. So that the tile was not routed again
for nothing, its stamp was rewritten by ``make
build/rsd_tile/stamps/global_route`` and dated back before its database
by hand each time; ``make signoff`` then went on in the same folder. A
clean run builds the tile with the same scripts.

Not run in this run: the top's sign-off and the own checks on the top.
The own checks that need only the tile or the RTL passed: ``scan_shift
rsd_tile: 4 passed, 0 failed, 1916 cycles, icarus`` and ``reset_x: PASS``.
