Runs
====

One row per run that decided something. Timing is at SS (0.63 V, 100 C)
with 5% OCV and 27 ps of setup uncertainty, placement parasitics and ideal
clocks unless the record says otherwise. Hold is the worst hold slack at SS
before clock tree synthesis. Overflow and DRC are not applicable before
routing. Area is the synthesized cell area.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - `tile-c3-place <tile-trial-netlist.rst>`_
     - rsd_tile, CANDIDATES = 3
     - placement
     - -40.4 before repair, 0 after
     - 0 after
     - not recorded
     - n/a
     - n/a
     - 4606.8
   * - `tile-c2-place <tile-trial-netlist.rst>`_
     - rsd_tile, CANDIDATES = 2
     - placement
     - 0 (worst slack +42.8)
     - 0
     - -7.9
     - n/a
     - n/a
     - 3754.6
   * - `bench-first <bench-build.rst>`_
     - rsd_top RTL
     - bench and mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `top-place <top-trial-netlist.rst>`_
     - rsd_top
     - placement
     - -130.7
     - -13,400
     - not recorded
     - n/a
     - n/a
     - 6,786 (own cells)
   * - `top-reset-place <top-reset-register.rst>`_
     - rsd_top
     - placement
     - 0 (worst slack +17.1)
     - 0
     - +8.6
     - n/a
     - n/a
     - 6,458 (own cells)
   * - `tile-route-1 <tile-route.rst>`_
     - rsd_tile
     - GDS, sign-off
     - 0 (worst slack +2.6 at sign-off)
     - 0
     - +12.3 at FF
     - 0
     - 0 router, 0 judged by the deck
     - 4,081 (placed cells)
   * - `top-cts-1 <top-cts-1.rst>`_
     - rsd_top
     - clock tree, failed in hold repair
     - not reached
     - not reached
     - -82.0 before repair, -32.2 after 13,357 buffers
     - n/a
     - n/a
     - 6,458 (own cells)
   * - `tile-route-2 <tile-route.rst>`_
     - rsd_tile
     - GDS, sign-off (recorded)
     - 0 (worst slack +4.7 at sign-off)
     - 0
     - -3.1 at FF, one endpoint
     - 0
     - 0 router, 0 judged by the deck
     - 4,074 (placed cells)
   * - `tile-route-3 <tile-route.rst>`_
     - rsd_tile
     - GDS, sign-off (recorded)
     - 0 (worst slack +18.0 at sign-off)
     - 0
     - +4.4 at FF
     - 0
     - 0 router, 0 judged by the deck
     - 4,138 (placed cells)
   * - `top-cts-2 <top-cts-2.rst>`_
     - rsd_top, tile views from its tree stage
     - clock tree, failed in hold repair
     - not reached
     - not reached
     - -87.3 at FF alone, tiles' codeword inputs
     - n/a
     - n/a
     - 6,458 (own cells)
   * - `top-cts-3 <top-cts-2.rst>`_
     - rsd_top
     - clock tree
     - -212.9 (east tiles' scan outputs in func)
     - not recorded
     - -86.956 at FF before repair, -30.6 within the 10 ps margin after 25,056 buffers
     - n/a
     - n/a
     - 6,458 (own cells)
   * - `top-route-1 <top-route-1.rst>`_
     - rsd_top
     - detailed route, stopped in its fourth pass
     - -303.0 at global route (east tiles' scan outputs)
     - not recorded
     - +0.3 at SS at global route
     - 0 at global route; 1,652 router violations after three passes
     - not reached
     - 6,458 (own cells)
   * - `tile-route-4 <tile-route.rst>`_
     - rsd_tile, 100 ps extra hold margin on the codeword inputs
     - GDS, sign-off (not recorded)
     - 0 (worst slack +3.95 at sign-off)
     - 0
     - -3.4 at FF at sign-off, seven ``rst_n`` endpoints
     - 0
     - 0 router, 0 judged by the deck
     - 4,328 (placed cells)
   * - `top-route-2 <top-route-2.rst>`_
     - rsd_top, tile of tile-route-3
     - GDS, sign-off (not recorded), detailed route stopped after seven passes
     - -270.9 at global route (east tiles' scan outputs)
     - not recorded
     - +0.1 at SS at global route
     - 0 at global route; 335 router violations after seven passes
     - 100 deck markers in six rules (full sign-off run: SIGNOFF FAIL, 22 checks passing)
     - 6,458 (own cells)
   * - `top-route-3 <top-route-3.rst>`_
     - rsd_top, tile of tile-route-4, scan ports over the tiles
     - global route; detailed route stopped in its first pass at landing time
     - 0 after the tree (func and shift, SS and FF); -100.9 at global route before repair
     - 0 after the tree
     - +10.5 at SS, met at FF after the tree (11,940 hold buffers)
     - 0 at global route
     - not reached
     - 6,458 (own cells)
   * - `tile-route-8 <tile-route.rst>`_
     - rsd_tile, delay cells after setup repair, swap stage (routed as tile-route-7)
     - GDS, sign-off (recorded)
     - 0 (worst slack +7.6 at sign-off)
     - 0
     - +2.3 at FF at sign-off
     - 0
     - 0 router, 0 judged by the deck
     - 4,329 (placed cells)
   * - `top-route-4 <top-route-4.rst>`_
     - rsd_top, tile of tile-route-4, trunk wide on M6 and M7 alone
     - detailed route; database lost before the final stage
     - -76.3 at global route after repair (a tile's scan output)
     - not recorded
     - +0.3 at SS at global route
     - 0 at global route
     - 0 router violations after seven passes; not judged by the deck
     - 6,458 (own cells)
   * - `top-route-5 <top-route-5.rst>`_
     - rsd_top, tile of tile-route-8, rows off the macros' edges, trunk at 0.16 um on M6 and M7
     - GDS and sign-off run; detailed route restarted from the saved global route
     - -24.5 at sign-off (``u_history4``); the tiles' scan outputs -85.3 against their budget
     - -1,646 at SS in the final stage's report
     - met at every corner (sign-off)
     - 0 at global route
     - 0 router violations after seven passes; DRC deck: see the record
     - 6,458 (own cells)
   * - `top-route-6 <top-route-6.rst>`_
     - rsd_top, as top-route-5, tiles aimed by their measured latency, taps balanced at global route
     - global route (the detailed route not started)
     - -61.0 at global route after the tap balance (third try)
     - -2,307 at global route (second try)
     - +5.1 at SS and FF at global route, test inputs free
     - 0 at global route
     - n/a
     - 6,458 (own cells)
   * - `tile-route-9 <tile-route.rst>`_
     - rsd_tile, codeword inputs without the extra hold margin
     - GDS; sign-off stopped after drc and slack had passed
     - 0 (+20.2 at sign-off)
     - 0
     - +3.4 at FF (sign-off)
     - 0
     - 0 router violations; drc passed
     - 3754.6
   * - `tile-route-10 <tile-route.rst>`_
     - rsd_tile, as tile-route-9, M5 clock wires in every estimate
     - GDS and sign-off (recorded)
     - 0 (+18.3 at sign-off)
     - 0
     - +7.7 at FF (sign-off)
     - 0
     - 0 router violations; drc passed
     - 3754.6
   * - `top-route-7 <top-route-7.rst>`_
     - rsd_top, tile of tile-route-10, SRAMs 110 ps ahead, M5 clock wires
     - GDS and sign-off (misses)
     - -4.8 after the tree; -161.8 at global route (three AXI address inputs); -9.6 at sign-off (``scan_in[37]``)
     - -9.6 at sign-off
     - -10.0 at FF on 21 ring inputs (sign-off)
     - 0 at global route
     - 0 router violations; drc passed
     - 6,458 (own cells)
   * - `top-route-8 <top-route-8.rst>`_
     - rsd_tile and rsd_top by ``make signoff`` from a clean checkout; no rows beside the tiles, folded top chains, ring-input hold margin
     - tile GDS and sign-off (pass, as tile-route-10); top GDS and a partial sign-off (misses)
     - -0.2 after the tree; -14.6 at global route; met at sign-off
     - 0 at sign-off
     - -13.5 at SS on 325 endpoints, -13.8 at FF on 69 (sign-off, history units' read registers)
     - 0 at global route
     - 0 router violations; drc passed
     - 6,458 (own cells)
   * - `top-route-9 <top-route-9.rst>`_
     - rsd_tile and rsd_top by ``make signoff``, restarted twice at the top's global route; tap sizes read on full estimates, hold repaired on the balanced taps, ECO stage measuring
     - tile GDS and sign-off (pass); top GDS and full sign-off verdict (OPEN: slack, electrical, record); own checks run
     - -23.3 at global route; met at sign-off (+5.4)
     - 0 at sign-off
     - -6.4 at SS on 190 endpoints (u_history4's read registers), -5.0 at FF on 14 (sign-off)
     - 0 at global route
     - 0 router violations; drc passed
     - 6,458 (own cells)
   * - `top-route-10 <top-route-10.rst>`_
     - rsd_tile and rsd_top by ``make signoff`` on a new machine; hold margin 15 ps at global route, hold buffers among the tap sizes, one ECO round at SS
     - tile GDS and sign-off (pass); top GDS and full sign-off verdict (OPEN: slack, electrical, record); own checks run
     - -47.1 at global route; met at sign-off (+1.5)
     - 0 at sign-off
     - -4.0 at FF on 2 endpoints (sign-off); met at SS and TT
     - 0 at global route
     - 0 router violations, also after the ECO round; drc passed
     - 82,954 (final stage, 75%)
   * - `top-route-11 <top-route-11.rst>`_
     - rsd_top on the tile of top-route-10; trunk held to M6 and M7, gates on their registers' tap, fanout limit 48 at placement and global route, two ECO rounds
     - swapped top; stopped in the ECO stage (slew -794.9 ps after its rounds); tile sign-off passed
     - -260.1 at global route; -201.7 on the swapped top (extracted)
     - not recorded
     - -18.1 at FF on the swapped top; +1.7 at FF after the ECO's second round
     - 0 at global route
     - 256 after the detailed route's six passes; 0 after each ECO round
     - not recorded
   * - `top-route-12 <top-route-12.rst>`_
     - rsd_top from the global route on, on the tree of top-route-11, commit 25b401c, stage scripts outside make; no fanout limit at global route, one global-route session, axi_clk balanced in the ECO
     - final top and GDS; own clock check passes at SS and FF; partial sign-off (slack, electrical open)
     - -769.5 at global route; -362.9 at sign-off (10 ring-input endpoints)
     - -1,383 at sign-off
     - -9.8 at SS on 4 endpoints (sign-off)
     - 0 at global route
     - 0 after the detailed route and after each ECO round
     - 82,664 (final stage, 74%)
   * - `top-route-13 <top-route-13.rst>`_
     - rsd_tile and rsd_top by ``make signoff`` from a clean checkout of 66870ac, continued from the ECO stage on faa521f (release 1.0); ring stage 1 aimed 20 ps early, derates in the tile views' input arcs, three ECO rounds with the budgets read on extracted wires
     - tile GDS and sign-off (pass); top GDS, views and full sign-off verdict; own checks run
     - -31.1 at global route; -0.35 at sign-off (2 endpoints)
     - -0.46 at sign-off
     - met at every corner and mode (sign-off)
     - 0 at global route
     - 0 router violations, also after each ECO round; drc passed
     - 82,746 (final stage, 74%)
   * - `top-route-14 <top-route-14.rst>`_
     - rsd_tile and rsd_top by ``make signoff`` from a clean checkout of 1d3e7c2: the history unit's LEAK fix, budgets read on each stage's parasitics; the top's global route tried four times (GRT-0229)
     - tile GDS and sign-off (pass, recorded); top tree, then global route stopped four times in setup repair (GRT-0229)
     - tile +15.0 (sign-off); top -58.9 at global route before repair
     - tile 0 (sign-off)
     - tile +9.3 at FF (sign-off)
     - 0 at global route
     - tile: 0 router violations, drc passed
     - top 6,619.0, tile 3,754.6 (synthesized)
   * - `top-route-15 <top-route-15.rst>`_
     - rsd_top by ``make signoff`` on 2e4e220 in the folder of top-route-14, from the top's global route, with its repairs outside the incremental route (release 1.1); the top's sign-off again on 12cdc3d
     - top GDS, views, hand-off SDC, sign-off (pass, recorded) and own checks; tile of top-route-14, sign-off (pass)
     - -22.7 at global route; +0.46 at sign-off
     - 0 at sign-off
     - +5.3 at FF (sign-off)
     - 0 at global route
     - 0 router violations, also after each ECO round; drc passed
     - 83,229 (final stage, 75%)
