The clock tree by its structure: trunk held to M6 and M7, gates on their registers' tap; stopped in the ECO stage
===============================================================================================================

Run ``top-route-11``: ``make signoff`` on commit eca7b7e in the folder of
run ``top-route-10``, so that each stage ran again only where its inputs
had changed. Threads: 8 for the tile, 12 for the top. The run stopped in
the top's ECO stage, on its own guard (slew came out worse than before
its rounds), so it has no final top, no top sign-off and no own checks.

What changed against ``top-route-10``
-------------------------------------

- The non-leaf clock nets, the H-tree's trunk among them, are routed on
  M6 and M7 alone (``layers(clock)``), without the trunk's wide rule or
  the tree builder's rules.
- Each clock gate hangs on the tap nearest the mean place of its
  registers. The tree builder moves a gate onto its registers, and in
  ``top-route-10`` it had moved ``u_history4``'s and ``u_history3``'s read
  gates 120 um from the taps that they had been given: their 246
  registers each came 62 and 18 ps late once routed.
- The ECO reports the tap spread and no longer resizes tap buffers.
- Tap sizes at global route without the hold buffers (10 sizes).
- The tile's views time their inputs at 20 ps of slew and give every data
  input a max_transition of 40 ps.
- The fanout limit of 48 at placement and global route (da598c7) and two
  ECO rounds (c9ac8f9), first built here.

The tile
--------

Its tree stage ran again, because its stamp had hashed the top's own
latency files (fixed in bbc4b71); every later stage gave the same
database, the final netlist has the md5 of ``top-route-10``
(``5e1385811b2728fcc6c89506ea688de8``), and with the new views::

    views: rsd_tile SS, 342 input pins timed at 20 ps of slew and limited to 40 ps
    SIGNOFF PASS rsd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The tile's outline, 7,713.9 um2, meets the new ``die_area_um2`` goal.

Clock tree
----------

Tap spread and the clk registers about their mean, at SS unless marked.
The tree stage and global-route figures are estimates, the others read
extracted wires.

.. list-table::
   :header-rows: 1

   * - stage
     - tap spread (ps)
     - registers from the mean (ps)
     - source
   * - tree stage, placement estimate
     - 2.9
     - group means within 13.2 of their aims
     - tree log
   * - global route, before any tap sizing
     - 6.3
     - -11.2 to +10.5 (group means)
     - route log, a session outside the flow
   * - swapped top, SS
     - 4.5
     - -18.3 to +18.8, 0 outside 30
     - ``check_clock.tcl`` on ``5_swap``
   * - swapped top, FF
     - 5.2
     - -11.6 to +10.5, 0 outside 30
     - ``check_clock.tcl`` on ``5_swap``
   * - ``top-route-10`` final, SS
     - 24.8
     - -32.4 to +62.2, 318 outside 30
     - own check

On the swapped top the tiles' port registers (worst 19.7 ps), the ring
stages and the SRAMs pass as well. The tap sizing at global route read
4.4 ps in its session and 12.2 ps once the database was saved and opened,
worse than the 6.3 ps of the bare tree, and is removed (25b401c).

``axi_clk`` fails: its registers came 79.0 ps before ``u_regs``' at SS
and 66.9 ps at FF, where the tree stage had aimed them together and the
global route's estimate read 21.8 ps. Along ``u_regs.request_held``'s
clock the trunk's segments carry 20.4 to 21.3 fF on extracted wires
against 16.0 to 17.8 fF estimated, 25.6 ps in all by the tap, while the
short ``axi_clk`` tree came out 11 ps faster. Commit 25b401c balances the
two in the ECO stage on extracted wires: on this run's swapped top, three
BUFx4 at the ``axi_clk`` root took 84.6 ps to 8.7 ps (late arrivals, new
nets unextracted; a session outside the flow).

Global route (2,638 s and 199 s)
--------------------------------

::

    route: global route parasitics, worst setup -69.2 ps, worst hold -2.3 ps
    [INFO RSZ-0034] Found 268 slew violations.
    [INFO RSZ-0035] Found 1 fanout violations.
    [INFO RSZ-0038] Inserted 388 buffers in 232 nets.
    route: after design repair, worst setup -163.4 ps, worst hold -2.3 ps
    [INFO RSZ-0032] Inserted 1275 hold buffers.
    route: after repair, worst setup -706.2 ps, worst hold 8.1 ps, 131 pins over the slew limit
    route: after hold repair on the balanced taps (936 clock cells held), worst setup -260.1 ps, worst hold 15.0 ps, 0 pins over the slew limit

Design repair with the fanout limit made setup 94 ps worse; the same global
route on the same tree without the limit left setup at -69.2 ps after
design repair (run ``top-route-12``), so commit 25b401c keeps the limit at
placement only. The tiles' new 40 ps input limit is not the cause: with the
views of ``top-route-10`` the first session gave the same -163.4 ps. The
larger loss came after the hold and setup repair, once their cells were
legalized and routed, and ``top-route-12`` shows it without the fanout limit
too. The worst paths on the saved global route are 45 ring inputs into
``u_ring_stage1`` (-257.4 ps, ``ring_in_data[236]``) and the scan inputs of
``u_tile4`` (-189.5 ps). ``ring_in_data[236]`` runs 130 um from the west edge
to the ring fence, and its path held five hold buffers and three long-wire
buffers at (0, 67), (54, 1) and (125, 38) um, the second on the die's bottom
strip and the third in the channel between tiles 4 and 5: 546 ps in all.

Detailed route, swap and ECO
----------------------------

Detailed route 1,096 s on 12 threads, 256 violations left after six
passes, wire 762,947 um. Swap: 1,017 cells to SLVT, setup -281.2 to
-209.2 ps. The ECO stage measured the swapped top::

    eco: 5_swap taps func SS, worst slack 5.5 ps, 0 endpoints under 10 ps
    eco: 5_swap slew func SS, worst slack -22.2 ps, 3 endpoints under 0 ps
    eco: 5_swap setup func SS, worst slack -201.7 ps, 45 endpoints under 0 ps
    eco: 5_swap hold func SS, worst slack 21.4 ps, 0 endpoints under 5 ps
    eco: 5_swap hold func FF, worst slack -18.1 ps, 94 endpoints under 5 ps
    eco: 5_swap hold shift FF, worst slack -18.1 ps, 24 endpoints under 5 ps
    eco: 5_swap hold func TT, worst slack 1.7 ps, 2 endpoints under 5 ps

Its round at SS (288 cells resized, 9 added, 397 nets rerouted, the
incremental global route with overflow) routed clean but left slew at
-794.9 ps on 20 pins and setup at -925.2 ps; its round at FF took hold at
FF from -15.2 to +1.7 ps. The stage then stopped::

    Error: eco.tcl, 171 eco: slew came out worse than before the rounds, -794.9 against -22.2 ps

.. image:: img/rsd_top_route11_swap.png
   :alt: swapped top of run top-route-11, cells by kind

Not run: the top's final stage, views, sign-off and the own checks.
