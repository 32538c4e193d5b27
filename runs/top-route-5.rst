Top from synthesis with the tile that passes sign-off, rows off the macros' edges
=================================================================================

Run ``top-route-5``: ``make rsd_top THREADS=12`` in a build folder of its
own, which held the tile of run ``tile-route-8`` (its views, GDS and netlist)
and that tile's passing sign-off folder under ``build/signoff/rsd_tile``. The
top was built from synthesis, since the tile's views had changed.

What changed against run ``top-route-4``, each from a sign-off or a report:

- Rows are cut 0.81 um above and below every macro (``floorplan(halo)``
  {1.08 0.81}), so that no rail lies on a macro's edge (review W9: 13.8%
  static drop on VDD in run ``top-route-2``).
- The clock trunk's rule takes the width table's 0.16 um on M6 and M7,
  spaced 0.096 um, and the layers' own width with double spacing below
  (review W8: twice the width breaks ``M4.W.3`` to ``M7.W.3``).
- Design repair on the global route's wires (``route(slew_margin)`` 20):
  277 pins over the slew limit at SS in ``top-route-2``.
- Leaf clusters of 30 um, from 40 (clock slew 63.9 ps at TT on a leaf of
  22 sinks).
- Global-route repair reads SS and FF with a hold margin of 5 ps (the
  SRAMs' write data missed hold at FF by up to 10.6 ps after the global
  route of ``top-route-4``).
- The swap stage starts each pass from a full timing update.

Commits 5dce1f3 to 72170e4.

Synthesis and floorplan
-----------------------

::

    synth: 45544 cells, 6458.2 um2, 7275 scan flops, 18 clock gates
    floorplan: die 528.174 x 211.140 um, 2.502:1
    floorplan: spine 65.340 to 145.800 um, SRAMs 82.080 to 128.880 um, centre line 105.570 um

Under tile 0 the last row now runs from 1.08 to 1.35 um, and the M5 straps
end at 1.416 um (VDD) and 1.373 um (VSS); the tile starts at 2.16 um. In
the spine the rows run from 66.15 to 144.99 um, and the straps from 66.397
to 144.743 um (VDD) and 66.127 to 145.013 um (VSS): each strap ends just
past the last rail of its net, where in ``top-route-2`` the rail at the
tile's edge had none. Beside the SRAMs the rows stop at 81.27 um and start
again at 129.87 um. These figures were read from ``2_floorplan.odb`` by a
short OpenROAD script, not by a committed check.

.. image:: img/rsd_top_route5_place.png
   :width: 100%

Placement by kind of cell (``flow/scripts/picture.tcl`` on ``3_place``).

Placement met setup and hold at SS in both modes (placement parasitics,
ideal clocks); every floorplan and scan check passed::

    3_place: Design area 81779 um^2 74% utilization.
    3_place func SS: wns max 0.0, tns max 0.0, wns min 0.0, tns min 0.0, ...
    3_place shift SS: wns max 0.0, tns max 0.0, wns min 0.0, tns min 0.0

Clock tree
----------

::

    clock: the tile's views hold 161.9 ps of internal latency at SS
    clock: groups aim at 623.0 ps
    clock: tile0          1 sinks, mean  470.8 ps ( +0.0 to  +0.0), aim  461.1 ps
    [INFO RSZ-0046] Found 6450 endpoints with hold violations.
            0 |  0 |     0 | 0 | +0.0% | -149.663 | -130255.711 | u_regs.request_seen$_DFF_P_/D
        final |  0 | 15021 | 0 | +1.6% |    2.428 |       0.000 | u_history5.buffer_rank[1]$_DFF_P_/SI
    cts: setup repair at SS: -252.187 ps at u_regs.response_data[28] before, -8.714 ps at scan_out[37] after
    4_cts: Design area 83200 um^2 75% utilization.
    4_cts func SS: wns max -8.7, tns max -8.7, wns min 0.0, tns min 0.0
    4_cts func FF: wns max 0.0, tns max 0.0, wns min -25.4, tns min -188.1
    4_cts shift FF: wns max 0.0, tns max 0.0, wns min -25.4, tns min -179.2

The aim follows the tile's new views: the tile pins aim at 461.1 ps and the
tile holds 161.9 ps inside. Hold before repair at FF was as with the
layers' own width in ``top-route-3``'s first try (-152.6 ps), not as with
twice the width (-73.1 ps). The likely reason, not checked, is that the
tree's estimates read an M5 wire, where the rule now keeps the layer's own
width. The repair took 15,021 buffers, against
11,940 in ``top-route-3``, and stopped at 2.4 ps, under its 10 ps margin.

The clock tree's own check (``scripts/check_clock.tcl``, placement
parasitics)::

    check tap_spread: ok, 6 tap points within 2.5 ps, at most 10          (SS and FF)
    check registers: ok, 7203 clk registers, mean 579.6 ps, from -12.8 to +23.2 ps, 0 outside 30 ps
    check tile2: FAILED, clock pin 443.2 ps with 161.9 ps inside, 24 port registers at -26.8 ps on average (at most 20), worst 30.8 ps (at most 30)
    check tile3: FAILED, ... at -22.6 ps on average, worst 33.3 ps
    check tile5: FAILED, ... at -22.7 ps on average, worst 28.2 ps
    check tile6: FAILED, ... at -26.8 ps on average, worst 31.7 ps
    check tile7: FAILED, ... at -22.0 ps on average, worst 31.1 ps
    check axi_clk: ok, 72 registers at 592.3 ps on average, +2.3 ps from u_regs (at most 20)   (SS)
    check axi_clk: FAILED, 72 registers at 345.4 ps on average, -24.4 ps from u_regs (at most 20)   (FF)
    check: 5 failed on 4_cts at SS
    check: 4 failed on 4_cts at FF

Tiles 0, 1 and 4 pass, at -16.8 to -18.0 ps on average; the others stand
22.0 to 26.8 ps early (review W6). The ``axi_clk`` tree, mostly cells,
shrinks more at FF than the ``clk`` trunk's wire delay does.

Static drop estimate after the tree
-----------------------------------

``scripts/ir_estimate.tcl`` on ``4_cts`` (bump map, input activity 0.2,
placement parasitics), on this floorplan and on the tree of ``top-route-4``
(read with this run's tile views; the tile's power is the setting's
13.38 mW in both)::

    ir_estimate: VDD static drop 1.98% (12.49 mV) at place11710 (203.5260, 124.7400)   this run
    ir_estimate: VSS static drop 2.34% (14.74 mV) at place11639 (203.9040, 124.4700)   this run
    ir_estimate: VDD static drop 3.68% (23.21 mV) at clkbuf_tile2 (331.2360, 145.8000) top-route-4
    ir_estimate: VSS static drop 2.00% (12.63 mV) at place11706 (203.2560, 123.9300)   top-route-4

On the old floorplan the worst VDD cell sits in the row on the north tiles'
lower edge (y = 145.8 um); on the new one it sits between two SRAMs of the
spine. The estimate read less than sign-off did on ``top-route-2``
(13.8%), so only sign-off's drop analysis on a routed layout closes
review W9.

Swap stage on a routed top
--------------------------

The swap stage had only run on the tile. On the routed database of run
``top-route-2``, in a folder of its own and with the views of the tile of
``tile-route-8`` (not the tile that the route was made with), the
extraction took 1 min 44 s and the swaps 1 min 15 s on 3 threads::

    swap: pass 1, 535 endpoints under 5 ps of setup, 303 cells swapped
    swap: pass 2, 134 endpoints under 5 ps of setup, 18 cells swapped
    swap: pass 3, 43 endpoints under 5 ps of setup, 14 cells swapped
    swap: pass 4, 25 endpoints under 5 ps of setup, 0 cells swapped
    swap: 335 cells to SLVT, 20 refused for hold; worst setup -261.8 to -724.9 ps, worst hold -24.7 to -24.7 ps

A fresh session on the saved database read -261.8 ps, a tile's scan output
that no swap reaches, and so did the same session after
``sta::delays_invalid``: a swap taken back leaves stale delays in the
incremental update. The stage now starts each pass and its closing figures
from a full update (commit 10b1c4b). Whether the passes chose their swaps
on stale figures was not examined.

Global route, first try: stopped in legalisation
------------------------------------------------

::

    route: global route without overflow
    route: global route parasitics, worst setup -214.2 ps, worst hold -49.9 ps
    [INFO RSZ-0034] Found 175 slew violations.
    [INFO RSZ-0038] Inserted 254 buffers in 161 nets.
    route: after design repair, worst setup -175.5 ps, worst hold -49.9 ps
    [INFO RSZ-0046] Found 658 endpoints with hold violations.
        final |  0 | 857 | 0 | +0.1% | -2.722 | -3.467 | u_tile7/cw_rank[3]
    [INFO RSZ-0094] Found 1972 endpoints with setup violations.
        final | 196 | 1134 | 97 | 15 | 127 | +0.0% | -114.520 | -2171.7 | -3038.1 | 105 | scan_out[14]
    [INFO DPL-0034] Detailed placement failed on the following 2 instances:
    [INFO DPL-0035]  wire36494
    [INFO DPL-0035]  wire36480
    [ERROR DPL-0036] Detailed placement failed.

Design repair buffers a net where its wire runs, and the tiles' scan nets
cross their tiles to the ports on the block's edge (review W7). Two of its
buffers lay further over a tile than the legaliser's default reach of 100
rows (27 um); half a tile is 31.6 um. The route stage now takes
``route(max_displacement)``, {500 250} at the top. The legaliser reads
these in microns (the log reads +/- 9259 sites and 925 rows).

The worst setup after repair, -114.5 ps, is a tile's scan output against
its half-period budget in func mode (review W7); at global route of
``top-route-4`` it was -76.3 ps, with the tile of ``tile-route-4``.

Global route, second try: overflow after repair
-----------------------------------------------

With the wider reach the legaliser moved no cell more than 30.1 um, and the
incremental global route after repair ended with one GCell over capacity,
where the west pins pass the corner of SRAM 0::

    violation type: Vertical congestion
        srcs: net:clk net:ring_in_data[165] net:ring_in_data[176] net:ring_in_data[184] net:ring_in_data[217]
        comment: capacity:6 usage:7 overflow:1
        bbox = (3.4200, 82.0800) - (3.9900, 82.6500) on Layer -
    [ERROR GRT-0116] Global routing finished with congestion.

The first global route had needed 10 of its 50 extra iterations. Where the
incremental route leaves overflow, the route stage now routes every net
again with the full iterations.

Global route, third try
-----------------------

Commit 72170e4. The repairs gave the same figures as in the first try, the
wider reach legalised every cell, the incremental route again left the one
GCell over capacity, and the route of every net again ended without
overflow::

    route: the incremental global route left overflow (GRT-0116), every net routed again
    route: global route without overflow
    route: after repair, worst setup -127.6 ps, worst hold -14.1 ps
    5_1_global_route: Design area 83325 um^2 75% utilization.

    Layer   Resource   Demand   Usage (%)
    M2        669770   287319   42.90%
    M3       1067651   267756   25.08%
    M4       1001818   365556   36.49%
    M5       1195573   112616    9.42%
    M6        958090   287614   30.02%
    M7        819198    12779    1.56%

The new route changed the wires that the repairs had been judged on: setup
-127.6 ps (it was -114.5 ps on the incremental wires) and hold -14.1 ps,
the latter with the test inputs free at SS and FF. The worst setup paths
are the tiles' scan outputs in func mode (review W7)::

         6.7   39.6  476.5  972.9 v u_tile7/scan_out[1] (rsd_tile)
                39.9    2.3  975.3 v wire36406/A (BUFx12f_ASAP7_75t_SL)
        30.1   14.1   24.8 1000.1 v wire36406/Y (BUFx12f_ASAP7_75t_SL)
               256.2   85.2 1085.3 v output4749/A (BUFx12f_ASAP7_75t_SL)
                            1134.6   data arrival time
                            1007.0   data required time
                            -127.6   slack (VIOLATED)

Design repair put a strong buffer at the tile's pin, but the 65 um of wire
to the port cross the tile, where no row can hold a repeater, and the
tile's pin is reached 973 ps after the edge, 34 ps before the port's
budget ends. The next five paths after the stage's ``axi_clk`` group are
the same kind (-122.3 to -115.7 ps). The fix lies in the tile's scan-out
timing or in the specification's half-period budget for the scan outputs
in func mode, not in the top's routing.

Clock at global route
~~~~~~~~~~~~~~~~~~~~~

The clock tree's own check, run outside the flow on ``5_1_global_route`` with
``estimate_parasitics -global_routing`` in place of the placement estimate
(a copy of ``scripts/check_clock.tcl`` changed in that line alone, not
committed)::

    check: tap column0  327.2 ps      (347.0 on placement parasitics)
    check: tap ring1    327.3 ps
    check: tap column1  326.6 ps
    check: tap column2  338.1 ps
    check: tap ring2    337.9 ps
    check: tap column3  360.9 ps      (345.5)
    check tap_spread: FAILED, 6 tap points within 34.3 ps, at most 10      (SS; 39.7 ps at FF)
    check registers: FAILED, 7203 clk registers, mean 577.8 ps, from -25.2 to +38.8 ps, 964 outside 30 ps
    check tile3: FAILED, clock pin 466.7 ps with 161.9 ps inside, 24 port registers at -22.7 ps on average (at most 20), worst 65.2 ps (at most 30)
    check tile7: FAILED, clock pin 466.2 ps ..., worst 54.5 ps
    check srams: FAILED, SRAM clock pins from -54.5 to +33.3 ps of the mean; u_history7.u_sram.u_ram +33.3 ps
    check axi_clk: FAILED, 72 registers at 604.0 ps on average, +31.2 ps from u_regs (at most 20)
    check: 8 failed on 5_1_global_route at SS

The tree was balanced on the estimate of an M5 wire, and its taps met within
2.5 ps there. On the global route's wires the H-tree is no longer
symmetric: the taps east of the centre come 11 to 34 ps after the west
ones, column 3's the latest, and every group below a tap moves with it.
The trunk's global-route guides, summed by layer in um (read from
``5_1_global_route.odb`` by a short script, not committed)::

    clknet_trunk_west1   M4:7  M5:9  M6:66 M7:39       clknet_trunk_east1   M4:14 M5:12 M6:58 M7:39
    clknet_trunk_west2a  M4:35 M5:6  M6:43 M7:35       clknet_trunk_east2a  M4:79 M5:68
    clknet_trunk_west2b  M4:15 M5:19 M6:63 M7:42       clknet_trunk_east2b  M4:77 M5:71

The global router put both east branches below the tap level, on M4 and
M5, where the trunk's rule keeps the layers' own width, and both west
branches mostly on M6 and M7 at 0.16 um. The east taps sit behind the
narrow, more resistive wires. The tree was balanced on a single M5 wire
estimate and could not see the choice. This skew, and not the tiles'
views, is the largest change between the tree and the global route: the
setup misses before repair (-214.2 ps) and the hold misses at SS and FF
follow it. The trunk needs its layers fixed before the global route
(M6 and M7 for its runs), or the taps balanced again on the global
route's parasitics before the detailed route.

Correction, later in the same run: the tile lines of the check above
count 161.9 ps inside the tile, which the tree and the check read from the
view's setup at the spine inputs. The tile's registers are clocked 294.4
ps after its pin on average at SS, so the tiles' port registers were about
155 ps early against them, not 22.7 ps (review W11, run ``top-route-6``).
That, and not the tap spread alone, drives the tiles' late scan outputs
and the hold buffers at their inputs.

The router's choice is not stable. A global route of the tree's database
alone (no repair, the stage's layer adjustments, 2 threads, a script outside
the flow) put ``clknet_trunk_east2b`` on M6 and M7 (M4:38 M5:9 M6:43 M7:37) and
``clknet_trunk_east2a`` again on M4 and M5 (M4:78 M5:66), with taps at 333.3,
329.0, 328.3, 331.3, 327.6 and 358.3 ps at SS: a spread of 30.7 ps, column
3 behind ``east2a``. A second try that cut M4 and M5 by 90% over the whole
spine was stopped after 20 minutes in its global route. ``global_route``
has no layer range for single nets, so the fix needs another way: guides of
the project's own for the trunk nets, or a tree whose trunk stands on the layers by
construction.

Detailed route
~~~~~~~~~~~~~~

The detailed route began at 07:29 with 12 threads. It had not ended when
the run had to stop; its passes are listed below as far
as they ran. There is no final stage, GDS or sign-off run from this route,
so every figure above is the flow's own, with global-route parasitics.

Pass 0, 40 min, peak memory 24.6 GB::

    [INFO DRT-0199]   Number of violations = 15253.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    168      0    142      0     52      0     13      0
    EOL                  0    396      0    174      0    139      0     30      0      7      0      0
    Metal Spacing      102    314      0   1327      0    483      0     51      0     28      0      3
    Min Area             0      0      0      0      0     98      0      0      0      0      0      0
    Recheck              4   2676      0   1667      0    543      0     86      0     25      0      2
    Short                0   1020     32    174     15    681     31    188     14    128      7     13
    eolKeepOut           0   2631      0    552      0    870      0    298      0     57      0     12
    Total wire length = 768426 um.

Pass 0 of ``top-route-4`` left 14,198 and that of ``top-route-2`` 13,865.
No rectangles-only marker is left after pass 0, where ``top-route-4`` had
three on M6.

Pass 1, 46 min, peak memory 25.8 GB::

    [INFO DRT-0199]   Number of violations = 2145.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0     62      0     24      0     12      0
    EOL                  0     66      0     35      0     53      0      5      0      1
    Metal Spacing       39     23      0    530      0     47      0      4      0      1
    Recheck              2    226      0    144      0     17      0      0      0      0
    Short                0     58      2     25      2     64      1      4      0      0
    eolKeepOut           0    309      0    122      0    246      0     18      0      3
    Total wire length = 766913 um.

After pass 1, ``top-route-4`` had 1,671 and ``top-route-2`` 1,708. Nothing
is left on M7, and 5 markers on M6. Pass 2 had begun at 09:02 when the
run was stopped, and the route was lost with it.

Detailed route, second run
~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit f878db4 put the detailed route in a stage of its own
(``flow/scripts/detail_route.tcl``), which starts from
``5_1_global_route.odb`` and the guides saved in it. The global route's
database of the third try was kept, and the new stage ran from it on 12
threads (``make route-rsd_top THREADS=12``; the stage's stamp of the
global route was written for the split scripts, whose global-route part is
the same commands). Violations after each pass, and the pass's time::

    pass 0   15,253   40 min      (as in the first run)
    pass 1    2,145   45 min
    pass 2    1,560   16 min
    pass 3       42    8 min
    pass 4        6    1 min
    pass 5        6    0.2 min
    pass 6        0    4.5 min
    [INFO DRT-0267] cpu time = 18:04:24, elapsed time = 01:55:33, memory = 18449.24 (MB), peak = 23381.76 (MB)
    route: 0 violations, wire length 768426 um

Swap stage
~~~~~~~~~~

On the extracted routed database (SS and FF) the swap stage took 825 cells
to SLVT in four passes::

    swap: pass 1, 997 endpoints under 5 ps of setup, 708 cells swapped
    swap: pass 4, 179 endpoints under 5 ps of setup, 23 cells swapped
    swap: 825 cells to SLVT, 0 refused for hold; worst setup -101.2 to -101.2 ps, worst hold -0.7 to -0.7 ps

Final stage and GDS
~~~~~~~~~~~~~~~~~~~

``make rsd_top THREADS=12`` in a worktree at commit f878db4 (the split
route stage, before the tree's latency change, so that the tree's stamp
stayed as it was)::

    final: VDD static drop 1.86% at input activity 0.2
    final: VSS static drop 2.03% at input activity 0.2
    final: 74659 cells besides fill and taps
    6_final: Design area 83325 um^2 75% utilization.
    6_final func FF: wns max 0.0, tns max 0.0, wns min 0.0, tns min 0.0
    6_final func SS: wns max -101.2, tns max -1646.1, wns min 0.0, tns min 0.0
    6_final shift FF: wns max 0.0, tns max 0.0, wns min 0.0, tns min 0.0
    6_final shift SS: wns max 0.0, tns max 0.0, wns min 0.0, tns min 0.0
    stream: 159 cells, 1 allowed empty, 0 errors
    gds: build/rsd_top/6_final.gds, 201279622 bytes

The 49 failing endpoints at SS are the tiles' scan outputs (30, down to
-101.2 ps), one history output port (-36.6 ps) and 18 paths inside
``u_history4`` (-24.5 ps).

.. image:: img/rsd_top_route5.png
   :width: 100%

The routed top from its GDS (``flow/scripts/routed_picture.py``).

Sign-off
~~~~~~~~

``signoff run signoff/rsd_top.toml -j 4`` from 12:12, with the tile's
passing sign-off folder (run ``tile-route-8``) under ``build/signoff/rsd_tile``.
The run did not reach its verdict: the machine that held the build was shut
down about two hours after the start, while
``drc`` (started at 13:29), ``routing``, ``clocks``, ``sdc``, ``levels`` and
``record`` were still running or waiting, and its output folder was lost
with it. What the run had printed by then, read from its progress output
during the run (the command's lines themselves were not kept):

.. list-table::
   :header-rows: 1

   * - state
     - checks
   * - PASS
     - lock, size, design, structure, crossings, equiv, placement, bench,
       lvs, grid, rtl, coverage, parasitics, corners, macros, gatesim
   * - N/A
     - antenna
   * - FAIL
     - ir (only the pending row, which no longer held a miss)
   * - OPEN (pending row)
     - slack, electrical
   * - not ended
     - drc, routing, clocks, sdc, levels, record

The static drop that review W9 was about is now 0.97% on VDD and 1.08% on
VSS (the ir check's own report, ``ir/VDD.log`` and ``ir/VSS.log``), against
13.8% and 0.94% in ``top-route-2``; the check fails only because the
pending row for it no longer has anything to hold. Hold meets at every
corner in both modes. Setup misses at SS by 24.5 ps on 19 endpoints inside
``u_history4``, and the tiles' scan outputs miss their half-period budget
by up to 85.3 ps (27 endpoints). 81 pins are over the 0.32 ns slew limit at
SS (277 in ``top-route-2``), among them the ring stage's scan-enable pins.

Own checks
~~~~~~~~~~

``make -k flat_sta scan_shift-rsd_top`` on this build::

    flat_sta func SS: setup WNS -139.8 ps, TNS -21634.6 ps
    flat_sta func SS: worst setup -139.8 ps, cw2_rank[5] to u_tile2/u_input.line_second$_DFF_P_/D
    flat_sta func SS: hold WNS 8.9 ps, TNS 0.0 ps
    flat_sta func TT: PASS (setup 9.3 ps, hold 7.4 ps)
    flat_sta func FF: setup WNS 67.2 ps; hold WNS -8.0 ps, TNS -8.7 ps
    flat_sta func FF: worst hold -8.0 ps, u_history1.mark_valid$_DFF_P_/QN to u_tile1/u_candidates.u_mark_bank.q[5]$_DFF_P_/D
    flat_sta shift SS: PASS; shift TT: PASS; shift FF: hold WNS -8.0 ps (the same path)
    scan_shift rsd_top: 40 passed, 0 failed, 3407 cycles, verilator

Flat timing puts the worst setup on the codeword inputs: the path from the
top's port runs through 11 of the top's hold buffers and 5 of the tile's
(about 360 ps at SS) before the tile's logic. The top's hold repair put
those buffers in because the tree clocked the tiles 132.5 ps late (review
W11, found in this run's reports and fixed for run ``top-route-6``).
