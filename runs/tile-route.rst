First routed tile
=================

Run ``tile-route-1``: ``make rsd_tile THREADS=8`` from the trial netlist
(``CANDIDATES`` = 2) through scan stitching, the clock tree, routing, fill,
extraction, GDS and the timing views, then ``signoff run
signoff/rsd_tile.toml -j 6`` on the result (folder ``sig_tile_full``).

What the stages gave
--------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, worst slack (ps)
     - hold, worst slack (ps)
     - other
   * - placement, SS, ideal clocks
     - 0, +42.8
     - +8.6
     - four chains of 531 and 532 flops, stitched by location
   * - clock tree, SS and FF
     - -6.4 at SS
     - -0.4 at FF
     - 2,710 hold buffers, area from 3,776 to 4,107 um2
   * - global route
     - -9.9, then +1.4 after repair
     - +5.5, then +10.0
     - no overflow; M2 56%, M3 36%, M4 29%, M5 4%, M6 7% of tracks
   * - detailed route
     - 
     - 
     - 0 violations after 64 minutes, 143,417 um of wire
   * - final, extracted, SS
     - 0, +9.4
     - +28.0
     - 29,711 cells besides fill and taps, 57% utilization
   * - final, extracted, FF
     - 0, +93.6
     - +10.1
     - 

Sign-off
--------

Every check that ran on the layout passed: placement, grid, routing, power,
ir, parasitics, corners, slack, clocks, electrical apart from one item, sdc,
constrained, exceptions, equiv, rtl, crossings, gatesim, lvs and drc. From
``report.json``::

    setup_slack_func_SS_ns 0.002568     hold_slack_func_FF_ns 0.012266
    clock_skew_ns 0.0466                port_skew_ns 0.0246     clock_slew_ps 31.4
    power_mw 13.24                      ir_drop_pct 0.067
    router_violations 0                 drc_violations 0        drc_stock_markers 37266

The deck ran on 36 of the die's 91 windows and found only the 13 classes of
marker that stock blocks break too. The rtl check proved 6,489 of 6,531
compare points and took the other 42 (rank network registers) over 20,000
random cycles.

The verdict was FAIL only because the pending list still held rows for
checks that now pass (gatesim, equiv, rtl, crossings, drc, lvs), and OPEN on
three items:

- structure: ``rec_fix_pos[0]`` and ``rec_fix_pos[18]`` are constant by the
  record format. They are now listed under ``[[allow]]`` with that reason.
- electrical: ``cw_rank[0]``, ``cw_rank[1]``, ``cw_rank[3]`` and ``cw_valid``
  meet logic with no buffer between. The placement stage now buffers every
  input port of the tile.
- record: no recorded run yet.

What the run showed
-------------------

The detailed router needed 64 minutes on 8 threads, with 6,576 violations
after its first pass. Global routing left M5 and M6 almost empty and put 56%
of M2's tracks to use, so the router worked in the lowest layers. The static
drop that sign-off measured (0.067% at the workload's 13.2 mW) is far below
the placement estimate of 1.37% with assumed activity.

The flow was changed after this run (port buffers at placement, a denser M5
and M6 grid, a fanout limit for repair), so this database is not the one that
the committed scripts rebuild. Run ``tile-route-2`` is that rebuild.

Rebuild from the committed scripts
----------------------------------

Run ``tile-route-2``: ``make rsd_tile THREADS=8`` from a fresh synthesis with
the committed flow, then ``signoff run signoff/rsd_tile.toml -j 10 --record``
(folder ``build/signoff/rsd_tile``).

.. list-table::
   :header-rows: 1

   * - figure
     - tile-route-1
     - tile-route-2
   * - hold buffers at the tree
     - 2,710
     - 2,721
   * - global route, M2 and M5 use
     - 56%, 4%
     - 55%, 5%
   * - detailed route
     - 0 violations, 64 min
     - 0 violations, about 65 min
   * - cells besides fill and taps
     - 29,711
     - 29,754
   * - SLVT share
     - 0%
     - 0.3% (93 cells)
   * - sign-off worst setup slack, SS
     - +2.6 ps
     - +4.7 ps
   * - sign-off worst hold slack, FF
     - +12.3 ps
     - -3.1 ps (one endpoint)
   * - ports meeting logic without a buffer
     - 4
     - 0

Every check passed but one item of ``slack``::

    fail hold/func/FF: -0.003087 ns (at least 0), scan_in[3] to
      u_input.u_input_bank.q[270]$_DFF_P_/SI; 1 of 4291 endpoints miss

The flow's own report at FF, with parasitics extracted the same way, read
-1.4 ps on its worst hold path, so the flow's hold margin of 15 ps at the
tree did not survive routing on this input. The miss is listed in the
pending list. It is a one-buffer fix for an ECO on the routed database,
which is not written yet. The scan shift simulation passes on this netlist
(``scan_shift rsd_tile: 4 passed, 0 failed, 1916 cycles, icarus``).

Hold margin at global route
---------------------------

Run ``tile-route-3``: ``make rsd_tile THREADS=8`` with two changes to the
routing stage, then ``signoff run signoff/rsd_tile.toml -j 6`` (folder
``build/lead/signoff_tile``) and the same again with ``--record``.

- Repair after global routing now also runs when hold has less than
  ``route(hold_margin)`` left, and the tile's margin is 20 ps instead of 10.
  Detailed routing had taken 16 ps of hold from the tree's figure on the
  scan input that failed in ``tile-route-2``.
- The global-route adjustments of M2 and M3 went from 0.35 and 0.25 to 0.5
  and 0.35, to move wires off M2.

From the stage log::

    route: global route parasitics, worst setup -15.0 ps, worst hold 11.3 ps
    [INFO RSZ-0032] Inserted 884 hold buffers.
    route: after repair, worst setup 1.8 ps, worst hold 18.6 ps
    route: 0 violations, wire length 145169 um

.. list-table::
   :header-rows: 1

   * - figure
     - tile-route-2
     - tile-route-3
   * - hold buffers at the tree, at global route
     - 2,721, none
     - 2,721, 884
   * - global route, M2 and M5 use
     - 55%, 5%
     - 60%, 7%
   * - detailed route
     - 0 violations, about 65 min
     - 0 violations, 57 min
   * - cells besides fill and taps, utilization
     - 29,754, 56.8%
     - 30,639, 57.7%
   * - sign-off worst setup slack, SS
     - +4.7 ps
     - +18.0 ps
   * - sign-off worst hold slack, FF
     - -3.1 ps (one endpoint)
     - +4.4 ps
   * - power, static drop
     - 13.2 mW, 0.067%
     - 13.4 mW, 0.067%
   * - clock skew, port skew, latency at SS
     - 51.5, 23.7, 277 ps
     - 52.0, 23.2, 278 ps

Every check passed. The verdict of the first run was FAIL only on the
pending row of the old hold miss, which no longer fails and was removed.
The heavier adjustments of M2 and M3 did not move the wires as intended:
global routing still used M2 most, and detailed routing took about as long.
The hold slack of 4.4 ps at FF is close to the 4 to 6 ps by which flat
timing across the hierarchy can read a block's hold worse than the block
alone, so flat timing of the top is the check that decides it.

The top's repair sessions (``flow/scripts/cts_repair.tcl``) gained an
option, and a comment in ``flow/scripts/cts.tcl`` changed, after this tile
was built. The tile repairs in one session and never runs that script, so
the committed scripts rebuild the same tile, but make will redo its stages
from the clock tree on, since both files are inputs of the stage.

.. image:: img/rsd_tile_route.png

Run tile-route-4: extra hold margin on the codeword inputs
----------------------------------------------------------

``make -j2 rsd_tile THREADS=8`` on commit fbf6ee2, in a build folder of its
own. The top's tree had left every codeword input of every tile 87 ps short
of hold at FF (review W6). The tree stage now repairs hold in a session with
FF alone and setup in one with SS alone (``cts(repair_sessions)``), and the
hold repair gives the 328 codeword inputs 100 ps of extra margin
(``cts(input_hold_margins)``). The first try repaired with SS and FF in one
session: 5,595 buffers, the most that repair may add, left -71 ps.

From the stage logs::

    cts: hold repair gives 328 inputs cw_* a margin of 100 ps
    [INFO RSZ-0032] Inserted 6424 hold buffers.
    cts: after hold repair at FF, worst setup -121.9 ps, worst hold 13.4 ps
    [INFO RSZ-0059] Removed 1061 buffers.
    4_cts: Design area 4296 um^2 59% utilization.
    route: after repair, worst setup -0.2 ps, worst hold 9.2 ps
    route: 0 violations, wire length 164307 um
    final: 33195 cells besides fill and taps

The setup repair at SS took 1,061 of the hold buffers off again, on the
inputs that also feed the line pairing logic. In the tile's own timing at
FF after the tree, ``cw_rank[5:0]``, ``cw_first`` and ``cw_valid`` keep 22
to 61 ps of hold and one data bit 99 ps; the other 319 inputs keep 100 ps
or more. Detailed routing took 79 minutes and nine passes (57 minutes for
``tile-route-3``).

The effect at the top, read on the top's tree database of run ``top-cts-3``
before its hold repair, at FF alone with placement parasitics
(``4_1_tree.odb``, 2,624 tile codeword pins):

.. list-table::
   :header-rows: 1

   * - tile views from
     - pins under 10 ps
     - worst
     - median
   * - ``tile-route-3``
     - 2,624
     - -87.0 ps (``u_tile1/cw_data[165]``)
     - -75.8 ps
   * - ``tile-route-4``
     - 85
     - -78.4 ps (``u_tile1/cw_rank[1]``)
     - +23.3 ps

``signoff run signoff/rsd_tile.toml`` on this tile (not recorded) gave
SIGNOFF FAIL, with 26 checks passing and two failing:

- slack: hold at FF missed in both modes by 3.4 ps, on ``rst_n`` to
  ``stage_valid[9]`` and six more endpoints (19.7 ps in all); the flow's
  own report at FF gave -1.4 ps there. Setup slack at SS is +3.95 ps.
- record: the figures differ from the recorded run ``tile-route-3``: cell
  area 4,327.8 against 4,138 um2, power 14.55 against 13.38 mW, wire
  length 163,220 against 144,040 um.

Utilization rose from 57.7% to 60%, and SLVT to 0.8% of the cells. The ECO stage, run on this database at a 5 ps margin,
found 15 endpoints under the margin and added one buffer, whose detailed
route was still running when this record was written.

Runs tile-route-5 to tile-route-8: hold after setup repair, and VT swaps
------------------------------------------------------------------------

Each run was ``make rsd_tile THREADS=8`` in a build folder of its own that
held the synthesis, placement and tree of ``tile-route-4``, with the stamps
of those stages; make started again from the routing stage each time.

In ``tile-route-4`` the repair after global routing ended at 9.2 ps of hold
against its margin of 20 ps, since setup repair at SS had taken hold back,
and sign-off read -3.4 ps at FF on ``rst_n`` to ``stage_valid[9]``.
Sign-off's own parasitics gave the reset paths to ``stage_valid[2]`` to
``stage_valid[14]`` 60 to 71 ps of setup at SS, and 2.4 ps or less of hold
at FF (a timing session of its own on the sign-off run's database and SPEF).

- ``tile-route-5``: a second ``repair_timing -hold`` after setup repair. It
  put its buffers on the shared ``rst_n`` input and broke setup::

      route: after repair, worst setup -35.9 ps, worst hold 19.9 ps

  The worst path then ran from ``rst_n`` through two new buffers to
  ``u_input.line_second``. The run was stopped before its detailed route.
- ``tile-route-6``: one delay cell (``HB1xp67``) in front of each endpoint
  still under the margin, where its setup slack is at least 40 ps
  (``route(hold_after_setup)``, ``route(delay_setup_slack)``). Global-route
  parasitics gave the reset paths only 26.5 to 39.7 ps of setup, so 12 of 16
  endpoints got no cell, and hold stayed at 9.3 ps. Stopped.
- ``tile-route-7``: the same with 25 ps; the cell takes about 22 ps of setup
  at SS::

      route: 15 delay cells in front of endpoints under the hold margin, 1 left for lack of setup slack
      route: no delay cell at u_input.drop_pulse$_DFF_P_/D (setup 20.1 ps)
      route: after repair, worst setup -0.2 ps, worst hold 14.1 ps
      route: 0 violations, wire length 164336 um
      6_final func FF: wns max 0.0, tns max 0.0, wns min 0.0, tns min 0.0, ... worst hold 4.2 ps
      6_final func SS: wns max -4.6, tns max -4.6, wns min 0.0, tns min 0.0, ...

  The detailed route took 82 minutes and nine passes (7,470, 1,566, 1,206,
  44, 10, 9, 8, 8, 0 violations), beside the top's route on 8 more threads.
  insert_buffer gives a cell and its net the same name, which sign-off's
  netlist reader refused (``Cannot add cell `\route_hold8851' because a
  signal with the same name was already created``); the final stage now
  renames such nets (15 here). Sign-off (the run was stopped after its
  timing checks, to build the next run) then read hold as met in every
  mode and corner, and one setup miss::

      PASS  electrical   13 of 13 items passed
      OPEN  slack        29 of 30 items passed
              fail setup/func/SS: -0.002231 ns (at least 0), cw_data[267] to u_input.u_input_bank.q[267]$_DFF_P_/D; 1 of 4291 endpoints miss

  Lock, placement, size, structure, design, equiv, crossings, lvs,
  parasitics and corners passed as well. The path is a codeword input with
  fourteen hold buffers, the extra margin of review W6.
- ``tile-route-8``: the routed database of ``tile-route-7`` through a new
  stage, ``5_swap`` (``flow/scripts/swap.tcl``). It extracts the routed
  database, and along each path with under 5 ps of setup at SS it swaps LVT
  cells to their SLVT twins, which have the same layout and pins, until the
  endpoint has its margin. A swap stands only where the cell's output pins
  keep 10 ps of hold over both corners. No cell moves and no wire changes::

      swap: pass 1, 8 endpoints under 5 ps of setup, 10 cells swapped
      swap: 10 cells to SLVT, 0 refused for hold; worst setup -4.6 to 5.3 ps, worst hold 1.0 to 1.0 ps


  ``signoff run signoff/rsd_tile.toml -j 6 --record`` on commit cb6e441
  (in a folder of its own), after a first run whose timing
  checks had passed failed only on the pending rows of the old misses::

      PASS  slack        30 of 30 items passed
      PASS  drc          3 of 3 items passed
      PASS  ir           2 of 2 items passed
      N/A   record       17 figures were written to runs/signoff.csv, not compared
      SIGNOFF PASS rsd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``tile-route-3``
     - ``tile-route-8``
   * - setup slack at SS, hold slack at FF
     - +18.0 ps, +4.4 ps
     - +7.6 ps, +2.3 ps
   * - cells placed, cell area
     - 30,639, 4,138 um2
     - 33,210, 4,328.7 um2
   * - utilization, wire length
     - 57.7%, 144,040 um
     - 60.3%, 163,246 um
   * - power, static drop
     - 13.4 mW, 0.067%
     - 14.6 mW, 0.076%
   * - clock skew, port skew, latency at SS
     - 52.0, 23.2, 278 ps
     - 51.6, 23.0, 279 ps
   * - SLVT share of the logic cells
     - 0.3%
     - 0.8% (265 of 33,190)

The scan shift simulation passes on this netlist (``scan_shift rsd_tile: 4
passed, 0 failed, 1916 cycles, icarus``). The hold slack of +2.3 ps at FF is
less than the 4 to 6 ps by which flat timing can read a block's hold worse
than the block alone, so flat timing of a top built with this tile decides
it; no such top exists yet. The tile's timing views differ from those of
``tile-route-4``, on which the top's runs ``top-route-3`` and
``top-route-4`` were built, while its LEF is the same file.

Codeword inputs without the extra hold margin
---------------------------------------------

Run ``tile-route-9``: ``make rsd_tile THREADS=8`` on a new machine, from an
empty build folder, with the tile's flow as at commit 7597af2: the tree
stage's hold repair no longer gives the codeword inputs 100 ps of extra
margin (``cts(input_hold_margins)`` removed, review W6), since the top's
tree no longer clocks the tiles late (review W11). The whole tile took
1 h 24 min, the detailed route 59 min of it::

    synth: 26515 cells, 3754.6 um2, 2126 scan flops, 39 clock gates
    4_cts: Design area 4109 um^2 57% utilization.
    route: after repair, worst setup 5.5 ps, worst hold 16.2 ps
    route: 0 violations, wire length 145863 um
    swap: 0 cells to SLVT, 0 refused for hold; worst setup 20.2 to 20.2 ps, worst hold 2.1 to 2.1 ps
    final: VDD static drop 0.69% at input activity 0.2
    final: 30743 cells besides fill and taps
    6_final: Design area 4172 um^2 58% utilization.
    views: rsd_tile SS clock latency 293.4 ps on average over 2126 registers
    views: rsd_tile FF clock latency 167.9 ps on average over 2126 registers
    vt_share: ok, SLVT 0.3% of 30723 logic cells (at most 28%); LVT 30640, SLVT 83

Against ``tile-route-8`` the tile lost 157 um2 of cell area (58% against
60.3% of the core) and 17,383 um of wire. The scan shift
simulation passes (``scan_shift rsd_tile: 4 passed, 0 failed, 1916 cycles,
icarus``).

``signoff run signoff/rsd_tile.toml -j 3`` was stopped after 56 minutes,
when the flow's clock wire estimate changed (see ``tile-route-10``). By then
every check that had ended had passed, among them drc, slack, electrical,
clocks, ir and gatesim; the rest (levels, record and faults, if the
configuration names them) had not printed::

    PASS  slack        30 of 30 items passed, 2265 s
    PASS  drc          3 of 3 items passed, 3153 s

Sign-off's own reports give setup +20.2 ps at SS and hold +3.4 ps at FF
(``timing/func/SS/setup.rpt``, ``timing/func/FF/hold.rpt``).

The top's first tree on these views (run ``top-route-7``) showed that the
flow's repairs and reports after the tree estimated clock wires at the
platform's 51.4 ohm/um, while the trees are built on M5 (19.3 ohm/um). The
fix (``set_parasitics`` in ``flow/lib/session.tcl``) reaches every stage
of both levels, so the tile is built again as ``tile-route-10``.

Clock wires estimated on M5
---------------------------

Run ``tile-route-10``: the tile again, built by ``make -j2 rsd_top`` (8
threads for the tile) with ``set_parasitics`` taking M5 for clock wires in
every session (review W12, commits 2acad40 and a4d30f4). The top's
placement ran beside the tile's tree and routes, so the detailed route
shared the machine with it and with a CI run and took 73 min::

    4_cts: Design area 4091 um^2 57% utilization.
    route: global route parasitics, worst setup -15.4 ps, worst hold 11.3 ps
    route: after repair, worst setup 2.8 ps, worst hold 19.3 ps
    route: 0 violations, wire length 145736 um
    swap: 0 cells to SLVT, 0 refused for hold; worst setup 18.3 to 18.3 ps, worst hold 7.1 to 7.1 ps
    final: 30627 cells besides fill and taps
    6_final: Design area 4163 um^2 58% utilization.
    views: rsd_tile SS clock latency 293.7 ps on average over 2126 registers
    views: rsd_tile FF clock latency 168.1 ps on average over 2126 registers
    vt_share: ok, SLVT 0.3% of 30607 logic cells (at most 28%); LVT 30510, SLVT 97

.. image:: img/rsd_tile_route10.png
   :width: 100%

The routed tile from its GDS (``flow/scripts/routed_picture.py``).

Against ``tile-route-9`` the tree stage's repair left 18 um2 less, and the
flow's own hold at FF after the swap stage rose from +2.1 to +7.1 ps. The
latency file now also holds the mean early arrival (253.8 ps at SS).

``signoff run signoff/rsd_tile.toml -j 3`` then passed every check but
``record``, whose figures had moved with the changes (the run recorded
before is ``tile-route-8``)::

    FAIL  record       16 of 19 items passed, 0 s
            fail cell_area_um2: 4137.2, recorded as 4328.7 (within 86.6)
            fail power_mw: 13.391, recorded as 14.557 (within 0.291)
            fail wire_length_um: 1.4462e+05, recorded as 1.6325e+05 (within 3.26e+03)

and ``signoff run signoff/rsd_tile.toml -j 5 --record`` wrote the new
figures::

    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rsd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup +18.3 ps at SS, hold +7.7 ps at FF, 13.39 mW, 144,620 um of wire
(sign-off's figures). The scan shift simulation passes on this netlist
(``scan_shift rsd_tile: 4 passed, 0 failed, 1916 cycles, icarus``).
