Top on a new machine: the tile placed and routed beside it, SRAMs clocked ahead, clock wires on M5
=================================================================================================

Run ``top-route-7``: the whole design from an empty build folder on a new
machine, with ``make rsd_top`` building the tile as far as the top needs it
(commit 7597af2 and later): the top's synthesis, floorplan and placement read the
views of the placed tile (``views_early-rsd_tile``), and the top's tree
waits for the views of the routed tile. Threads: 8 for the tile, 12 for the
top. Every session's wall time is in ``build/BLOCK/logs/times.txt``.

The tile is that of run ``tile-route-9`` (first try) and ``tile-route-10``
(second try): the codeword inputs no longer get 100 ps of extra hold margin
in the tile (review W6).

The tile's abstract
-------------------

The first placement of the top read the abstract of the placed tile. The
abstract of the routed tile differed in its obstructions, which
``write_abstract_lef -bloat_occupied_layers`` draws around the shapes on
each layer::

    <      RECT  1.255 0 120.803 63.18 ;     (routed tile)
    ---
    >      RECT  1.35 0 120.744 63.18 ;      (placed tile)

The views stage now draws every obstruction over the tile's outline, 0 to
122.094 um by 0 to 63.18 um (commit c0d45ff), and the placed and the
routed tile give the same file; the views stage of the routed tile stops if
they differ. The top was placed again with that abstract.

First try: the tree
-------------------

The SRAMs' inputs were the largest group of hold misses after the tree in
run ``top-route-6`` (14,169 hold buffers). A session outside the flow on a
trial tree of this run (placed top, the tile's early views, the tile's
latency file of run ``tile-route-8``) listed the endpoints under the 10 ps
hold margin at FF by their start and end::

    1968 u_history.buffer_complement[] -> u_history.u_sram.u_ram/wd_in[]
     870 u_axi.request_data[] -> u_history.buffer_complement[]
     576 ring_in_data[] -> u_ring_stage1.stored[]
     335 u_history.read_word[] -> u_history.buffer_complement[]

The SRAM's view asks 50 ps of hold at every input; the write data missed
their margin by 46 ps on average, while their setup slack at SS was 494 ps
or more. Each SRAM now hangs on its column's tap through a buffer of its
own and is aimed ``cts(sram_lead)`` ps before the registers (commit
b3005e5): 80 ps on that trial tree left 1,124 of the 2,040 SRAM inputs
under 10 ps of hold, worst -15.9 ps, so the lead became 110 ps.

On the first try of the real tree the SRAMs came 8 to 28 ps after their
aim::

    clock: groups aim at 754.5 ps
    clock: sram_u_history1                       1 sinks, mean  652.6 ps ( +0.0 to  +0.0), aim  644.5 ps
    clock: sram_u_history4                       1 sinks, mean  672.5 ps ( +0.0 to  +0.0), aim  644.5 ps

Each SRAM's buffer hung on the register tap's net, in front of which the
balance puts the registers' own delay buffers, so no SRAM could come
earlier than the end of that chain. The buffers now hang on the tap's tile
net, which is delayed only at each tile's own buffer.

First try: the clock wire estimate
----------------------------------

The tree stage's hold repair at FF then found 6,686 endpoints::

    [INFO RSZ-0046] Found 6686 endpoints with hold violations.

The tiles' codeword inputs had joined the list (about 2,500 endpoints), and
the path reports read the trunk at 40 to 50 ps a stage at FF. The clock
trees are built and checked on M5 (``set_wire_rc -clock -layer M5`` in each
level's ``clock.tcl``), but every repair and report after the tree set the
platform's wire figures again, whose clock wire has 51.4 ohm/um against
M5's 19.3. Sessions outside the flow on the same tree at FF, before repair,
with the test inputs free for hold:

.. list-table::
   :header-rows: 1

   * - clock wire estimate
     - worst hold
     - endpoints under 0
     - endpoints under 10 ps
     - ``cw1_data[100]`` to tile 1
   * - platform, 51.4 ohm/um
     - -150.1 ps
     - 4,738
     - 6,686
     - -14.5 ps
   * - M5, 19.3 ohm/um
     - -51.4 ps
     - 983
     - 4,029
     - +0.4 ps

``set_parasitics`` now takes M5 for clock wires in every session (commits
2acad40 and a4d30f4). That reaches every stage of both levels, so the tile was
built again (``tile-route-10``) and the top placed again; the first try was
stopped in its hold repair.

Second try: the tree
--------------------

.. image:: img/rsd_top_route7_place.png
   :width: 100%

The placed top of the second try (``flow/scripts/picture.tcl``): tiles grey,
SRAMs purple, the ring fences hatched.

``make -j2 rsd_top`` from 16:45 with the fixes above: the top placed again
(the synthesis kept its stamp) beside the tile of run ``tile-route-10``,
whose views ended at 18:16. The tree stage took 34 minutes (2,029 s), of
which the hold repair about 10::

    clock: groups aim at 766.8 ps
    clock: tile0                                 1 sinks, mean  483.6 ps ( +0.0 to  +0.0), aim  473.1 ps
    clock: tile7                                 1 sinks, mean  474.1 ps ( +0.0 to  +0.0), aim  473.1 ps
    clock: sram_u_history7                       1 sinks, mean  653.6 ps ( +0.0 to  +0.0), aim  656.8 ps
    clock: sram_u_history5                       1 sinks, mean  657.8 ps ( +0.0 to  +0.0), aim  656.8 ps
    clock: axi_clk                              72 sinks, mean  752.7 ps ( -3.9 to  +2.8), aim  763.9 ps
    [INFO RSZ-0046] Found 4657 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7130 hold buffers.
    cts: after hold repair at FF, worst setup -1214.8 ps, worst hold 10.0 ps
    [INFO RSZ-0094] Found 1871 endpoints with setup violations.
    4_cts: Design area 82462 um^2 74% utilization.

The SRAMs now meet their aim within 3.2 ps. The stage's reports (placement
parasitics, M5 clock wires, test inputs held)::

    4_cts func FF: wns max 0.0, tns max 0.0, wns min 0.0, tns min 0.0
    4_cts func SS: wns max -4.8, tns max -4.8, wns min 0.0, tns min 0.0
    4_cts shift FF: wns max 0.0, tns max 0.0, wns min 0.0, tns min 0.0
    4_cts shift SS: wns max 0.0, tns max 0.0, wns min 0.0, tns min 0.0

       -4.8     5    5   168.0   138.0   488.5  scan_in[38] -> u_history3.buffer_complement[54]$_DFF_P_/SI

.. list-table::
   :header-rows: 1

   * - after the tree
     - ``top-route-6``
     - ``top-route-7``
   * - hold buffers
     - 14,169
     - 7,130
   * - setup at SS, worst and total
     - -34.9 ps, -4,808.0 ps
     - -4.8 ps, -4.8 ps
   * - hold at FF, worst (test inputs held)
     - -33.7 ps
     - met
   * - cell area
     - 83,171 um2
     - 82,462 um2

The tiles' scan outputs (review W7) and the codeword inputs (review W6) no
longer appear among the failing paths. The clock check on ``4_cts``
(placement parasitics, M5 clock wires)::

    check tap_spread: ok, 6 tap points within 2.5 ps, at most 10                                  (SS and FF)
    check registers: ok, 7203 clk registers, mean 718.5 ps, from -24.0 to +13.6 ps, 0 outside 30 ps   (SS)
    check: the tile's view holds 273.8 ps of internal latency at SS, midway between 253.8 and 293.7
    check tile2: ok, clock pin 455.4 ps with 273.8 ps inside, 24 port registers at -19.6 ps on average (at most 20), worst 29.1 ps (at most 30)
    check srams: ok, SRAM clock pins from -102.4 to -98.8 ps of the mean, allowed from -140.0 to 0
    check axi_clk: ok, 72 registers at 710.2 ps on average, -7.9 ps from u_regs (at most 20)
    check: all passed on 4_cts at SS
    check srams: ok, SRAM clock pins from -59.3 to -55.9 ps of the mean, allowed from -140.0 to 0   (FF)
    check axi_clk: FAILED, 72 registers at 413.6 ps on average, -31.0 ps from u_regs (at most 20)
    check: 1 failed on 4_cts at FF

Every tile is within 20 ps of its port registers on average at SS (3.4 to
19.6 ps) and FF (0.0 to 12.3 ps). ``axi_clk`` misses at FF: its tree is
mostly delay buffers, which shrink at FF, while the ``clk`` registers sit
behind the trunk's long wires, which do not.

Second try: global route
------------------------

The global route had no overflow. Its stage (about 50 minutes, most of it
in the setup repair at SS)::

    route: global route parasitics, worst setup -102.0 ps, worst hold -8.1 ps
    route: after design repair, worst setup -101.4 ps, worst hold -8.3 ps
    [INFO RSZ-0032] Inserted 273 hold buffers.
    [INFO RSZ-0094] Found 1818 endpoints with setup violations.
    route: after repair, worst setup -161.8 ps, worst hold -0.1 ps
    taps: global route, spread 18.8 ps (column0 362.7, ring1 354.4, column1 356.0, column2 368.0, ring2 363.5, column3 349.2)
    taps: before sizing, spread 17.7 ps (column0 382.6, ring1 388.4, column1 386.0, column2 391.1, ring2 400.3, column3 386.4)
    taps: round 2, aim 363.6 ps, spread 3.4 ps (column0 363.1, ring1 364.0, column1 362.0, column2 365.4, ring2 363.6, column3 363.9)
    route: after the tap balance, worst setup -161.8 ps, worst hold 1.2 ps
    5_1_global_route: Design area 82539 um^2 74% utilization.

The worst paths on the saved database at SS (global-route parasitics, test
inputs held; a session outside the flow)::

    u_axi.read_address[9]$_DFFE_PP_/D   -161.84     (from s_axi_araddr[9])
    u_axi.read_address[13]$_DFFE_PP_/D   -74.64
    u_axi.read_address[4]$_DFFE_PP_/D    -26.73
    scan_out[36] (output)                -15.92     (clk group)
    u_history5.buffer_complement[80]$_DFF_P_/D  -15.30

The three AXI address inputs are new. The ``clk`` paths miss by up to
15.9 ps, against -61.0 ps in ``top-route-6``. On ``s_axi_araddr[9]`` the
port buffer ``input3218`` (BUFx2) drives 64.2 fF, with 295.8 ps of slew
at its pin and 318.7 ps of wire delay to the hold buffer ``hold24863``,
which then takes 132.4 ps. The two cells stand 14 um apart, at (0.70,
152.28) and (7.02, 144.72) um. The net's global route, read from the
saved guides in a session outside the flow, spans x = 0.57 to 124.83 um
and y = 144.78 to 209.19 um::

    input3218 net3218 guides 11 x 570..124830 y 144780..209190 layers M1 M2 M3 M4
    hold24861 net24861 guides 10 x 570..22230 y 152190..210330 layers M1 M2 M3

The route runs north to the block's edge and back through the first
channel. ``input3218`` and 40 other AXI input and hold buffers stand in
the rows of the west strip beside tile 0, above the spine's top at
145.8 um: rows 0.81 um wide between the core's edge and the tile's halo,
walled in by the tile's abstract on M1 to M6. The design repair at global
route then buffered ``net24861`` along its detour (``wire26111`` at
x = 92.7 um). Review W14 removes those rows from the floorplan.

The clock check on the saved database (global-route parasitics from its
guides) passes at both corners::

    check tap_spread: ok, 6 tap points within 7.9 ps, at most 10          (SS)
    check tap_spread: ok, 6 tap points within 6.8 ps, at most 10          (FF)
    check registers: ok, 7203 clk registers, mean 734.1 ps, from -22.8 to +16.6 ps, 0 outside 30 ps   (SS)
    check tile2: ok, clock pin 469.1 ps with 273.8 ps inside, 24 port registers at -13.3 ps on average (at most 20), worst 24.5 ps (at most 30)
    check srams: ok, SRAM clock pins from -108.4 to -99.7 ps of the mean, allowed from -140.0 to 0
    check axi_clk: ok, 72 registers at 722.6 ps on average, -13.0 ps from u_regs (at most 20)
    check: all passed on 5_1_global_route at SS
    check axi_clk: ok, 72 registers at 420.7 ps on average, -14.1 ps from u_regs (at most 20)
    check: all passed on 5_1_global_route at FF

The taps read 3.4 ps in the stage and 7.9 ps from the saved guides, where
``top-route-6`` read 3.2 and 33.2 ps; the cause of that difference was not
found, and it has not come back here.

Detailed route and final stages
-------------------------------

The first detailed route from the saved global route was stopped before its
end. The second ran from the same database and guides (``make rsd_top`` at
commit ae0af71), on 12 threads, in 86 minutes (1 h 21 min 42 s in the
router, peak 22.4 GB)::

    [INFO DRT-0199]   Number of violations = 13174.     pass 0, 30 min
    [INFO DRT-0199]   Number of violations = 1435.      pass 1, 34 min
    [INFO DRT-0199]   Number of violations = 754.       pass 2, 11 min
    [INFO DRT-0199]   Number of violations = 14.        pass 3, 5 min
    [INFO DRT-0199]   Number of violations = 1.         passes 4 and 5
    [INFO DRT-0199]   Number of violations = 0.         pass 6
    route: 0 violations, wire length 727164 um

The swap stage, on the routed database extracted at SS and FF::

    swap: pass 1, 56 endpoints under 5 ps of setup, 32 cells swapped
    swap: 32 cells to SLVT, 0 refused for hold; worst setup -30.5 to -15.1 ps, worst hold -9.9 to -9.9 ps

The first final stage stopped at its supply check::

    [WARNING ODB-0383] clkbuf_tapdelay_column026554 is marked do not touch and will be skipped in global connections.
    Error: final.tcl, 13 supply pins: 12 faults

The six buffers that the tap balance puts in at global route are marked
dont_touch before any global connection, and ``global_connect`` skips
marked cells, so their supply pins stayed open. The swap stage now
connects such cells with the mark lifted (commit 47a0a77); on the tile it
connects nothing and its ``5_swap.odb`` keeps the same md5. The stage ran
again::

    swap: supplies connected on 6 cells marked dont_touch
    final: VDD static drop 1.64% at input activity 0.2
    final: VSS static drop 1.74% at input activity 0.2
    final: 64099 cells besides fill and taps
    6_final: Design area 82539 um^2 74% utilization.
    6_final func SS: wns max -15.1, tns max -15.1, wns min 0.0, tns min 0.0
    6_final func FF: wns max 0.0, tns max 0.0, wns min -11.2, tns min -82.8
    6_final shift SS: wns max 0.0, tns max 0.0, wns min 0.0, tns min 0.0
    6_final shift FF: wns max 0.0, tns max 0.0, wns min 0.0, tns min 0.0
    gds: build/rsd_top/6_final.gds, 190495392 bytes
    vt_share: ok, SLVT 1.5% of 64056 logic cells (at most 28%); LVT 63074, SLVT 982

The final stage took 637 s, the GDS 30 s and each timing view about 100 s.
The one setup miss is ``scan_in[37]`` to
``u_history7.update_rank[5]$_DFF_P_/SI``, 477 um of wire from the west
edge to the east end of the spine, where chain 37 begins. The hold misses
are ring inputs into ``u_ring_stage1`` at FF: the global-route repair
aims at 5 ps of hold margin on its own estimates, which the routed wires
did not keep there. The AXI address input that missed by 161.8 ps at global route
meets setup by 6.3 ps on the routed wires, but the first four pins that
the stage lists over the slew limit at FF are on nets with one end in the
rows beside tile 0 (review W14): two driven from there (``input3218``,
``hold24851``) and two that end there (``hold18993``, ``hold18858``,
driven from the spine). The fifth is the first flop of chain 37::

    hold18993/A                           320.00  837.60 -517.60 (VIOLATED)
    hold24863/A                           320.00  743.91 -423.91 (VIOLATED)
    hold18858/A                           320.00  727.05 -407.05 (VIOLATED)
    hold18846/A                           320.00  635.89 -315.89 (VIOLATED)
    u_history7.update_rank[5]$_DFF_P_/SI  320.00  386.77  -66.77 (VIOLATED)

.. image:: img/rsd_top_route7.png
   :alt: routed top, run top-route-7

Sign-off
--------

``signoff run signoff/rsd_top.toml -j 11`` from 22:35, on the GDS above
with the tile's passing sign-off folder (run ``tile-route-10``) under
``build/signoff/rsd_tile``, reached its verdict after 9,026 s (2 h 30 min;
the timing audits at SS took most of it). The command's lines::

    PASS  placement    4 of 4 items passed, 727 s
    PASS  parasitics   3 of 3 items passed, 797 s
    OPEN  electrical   7 of 13 items passed, 800 s
    OPEN  slack        31 of 36 items passed, 805 s
    PASS  corners      11 of 11 items passed, 813 s
    PASS  power        4 of 4 items passed, 908 s
    PASS  mutants      2 of 2 items passed, 979 s
    PASS  lvs          7 of 7 items passed, 1300 s
    PASS  macros       11 of 11 items passed, 1674 s
    PASS  ir           2 of 2 items passed, 1819 s
    FAIL  drc          3 of 4 items passed, 3850 s
            fail pending/*: nothing fails under the pending row rsd_top:drc: remove the row
    PASS  exceptions   3 of 3 items passed, 8552 s
    FAIL  clocks       16 of 17 items passed, 8553 s
            fail pending/*: nothing fails under the pending row rsd_top:clocks: remove the row
    PASS  constrained  19 of 19 items passed, 8553 s
    PASS  sdc          21 of 21 items passed, 8566 s
    FAIL  routing      6 of 7 items passed, 9026 s
            fail pending/*: nothing fails under the pending row rsd_top:routing: remove the row
    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/*: nothing fails under the pending row rsd_top:levels: remove the row
    PASS  goals        11 of 11 items passed, 0 s
    OPEN  record       0 of 1 items passed, 0 s
    figures: ... die_area_um2=1.1152e+05 core_area_um2=1.1112e+05 cell_area_um2=8077.7 wire_length_um=7.2572e+05
      power_mw=186.69 period_ns=0.889 setup_slack_ns=-0.00961 hold_slack_ns=-0.010005 timed_endpoints=41574 exceptions=5
    SIGNOFF FAIL rsd_top (not signed off): 23 passed; failed: routing, drc, clocks, levels; open: slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults

Every check that failed, failed only on a pending row under which nothing
failed any more: routing, drc, clocks and levels pass on this layout, and
those four rows are gone from ``signoff/pending``. What stays open is
slack, electrical and record. The earlier checks (lock, size, design,
structure, crossings, equiv, bench, grid, gatesim, coverage, rtl) passed.

Timing, from the same run::

    fail setup/func/SS: -0.00961 ns (at least 0), scan_in[37] to u_history7.update_rank[5]$_DFF_P_/SI; 1 of 19312 endpoints miss
    fail hold/func/TT: -0.006319 ns (at least 0), ring_in_data[64] to u_ring_stage1.stored[64]$_DFF_P_/D; 3 of 19312 endpoints miss
    fail hold/func/FF: -0.010005 ns (at least 0), ring_in_data[64] to u_ring_stage1.stored[64]$_DFF_P_/D; 21 of 19312 endpoints miss
    fail hold/shift/FF: -0.010005 ns (at least 0), ring_in_data[64] to u_ring_stage1.stored[64]$_DFF_P_/D; 21 of 19304 endpoints miss
    fail slew/func/SS: 16 pins over; worst hold18993/A 0.9322 ns (at most 0.32), hold18858/A 0.8498 ns (at most 0.32)
    fail slew/func/FF: 5 pins over; worst hold18993/A 0.8376 ns (at most 0.32), hold24863/A 0.7439 ns (at most 0.32)

Of the 16 pins over the slew limit at SS (``timing/func/SS/max_slew.rpt``
of the run), seven are on the nets with one end beside tile 0
(``hold18993/A`` 0.932 ns, ``hold18858/A``, ``hold24863/A``,
``hold18846/A``, ``hold24879/Y``, ``input3218/Y``, ``input3207/Y``); the
other nine are 0.5 to 73.5 ps over: the first flop of chain 37, three pins
of ``u_ring_stage2`` and four placement buffers.

The function checks (design, bench, equiv, gatesim, coverage, and mutants,
whose two survivors lie at ``rtl/rsd_regs.sv:113`` and
``rtl/rsd_gf_pkg.sv:150``), lvs, ir (0.90% on
VDD, 0.99% on VSS, at the 756 and 702 bump points), grid, placement and
macros pass. drc passes on the 234 windows that the command draws; its one
failed item is the pending row ``rsd_top:drc``, which nothing fails any
more, so the row is gone (review W8 holds on the trunk). Against run
``top-route-5``, the setup misses in ``u_history4`` and at the tiles' scan
outputs (reviews W7, W11) are gone, and the SRAMs' inputs meet their hold
(review W13).

Own checks
----------

``make -k checks`` on the final top, beside the sign-off run::

    reset_x: PASS
    scan_shift rsd_top: 40 passed, 0 failed, 3407 cycles, verilator
    flat_sta func SS: setup WNS -64.3 ps, TNS -829.0 ps
    flat_sta func SS: worst setup -64.3 ps, scan_in[1] to u_tile0/u_syndrome.g_delay[4].u_delay_bank.q[14]$_DFF_P_/SI
    flat_sta func TT: hold WNS -4.9 ps, TNS -4.9 ps
    flat_sta func FF: hold WNS -10.3 ps, TNS -65.2 ps
    flat_sta shift SS: PASS
    flat_sta shift TT: hold WNS -6.1 ps, TNS -8.3 ps
    flat_sta shift FF: hold WNS -11.0 ps, TNS -80.0 ps
    check tap_spread: ok, 6 tap points within 8.5 ps, at most 10                (SS)
    check tile2: FAILED, clock pin 437.6 ps with 273.8 ps inside, 24 port registers at -18.6 ps on average (at most 20), worst 31.5 ps (at most 30)
    check axi_clk: ok, 72 registers at 709.1 ps on average, +6.2 ps from u_regs (at most 20)
    check: 1 failed on 6_final at SS
    check tap_spread: ok, 6 tap points within 8.2 ps, at most 10                (FF)
    check: all passed on 6_final at FF

Flat timing misses setup on the scan inputs of tiles 0, 3 and 7, where the
top, timed with the tile's view, reads +6.8 ps: the view does not carry the
tile's own input path as flat timing sees it. Its hold misses are the ring
inputs that sign-off lists. ``axi_clk`` meets its limit at SS and FF.

A trial of the floorplan fix
----------------------------

The floorplan of review W14 was tried on the synthesized netlist of this
run, outside the flow's thread count (3 threads), through placement, the
tree and global route (a session per stage, in a folder of its own). The
floorplan removed 948 rows and 1,912 tap cells. At global route::

    route: global route parasitics, worst setup -89.3 ps, worst hold -27.3 ps
    route: after repair, worst setup -28.6 ps, worst hold 2.3 ps
    route: after the tap balance, worst setup -24.2 ps, worst hold -2.1 ps

The AXI inputs then had 359.1 ps of setup slack or more at SS (global-route
parasitics), against -161.8 ps here; the worst paths were the history
units' ``buffer_complement`` registers (-24.2 ps). Neither the thread count
nor the stages after global route match the flow, so these figures only
show the direction.

A trial of the ECO stage
------------------------

The ECO stage (``flow/scripts/eco.tcl``) ran on a copy of the routed
database in a folder of its own, on 4 threads, beside the sign-off run. On
the routed database before the swaps it read::

    eco: 5_route hold func FF, worst slack -11.2 ps, 70 endpoints under 5 ps
    eco: 5_route hold shift FF, worst slack 6.3 ps, 0 endpoints under 5 ps
    eco: 5_route setup func SS, worst slack -30.5 ps, 14 endpoints under 0 ps

Its setup repair stopped with a segmentation fault::

    Signal 11 received
     3# rsz::Resizer::stitchTrees(...)
     4# rsz::Resizer::estimateSlewsAfterBufferRemoval(...)
     6# rsz::UnbufferMove::doMove(sta::Path const*, float)

Without buffer removal (commit 037ea5f) it resized 15 cells::

    eco: setup repair at SS, 0 cells added (0 delay cells), 15 resized, 0 moved
    eco: 30 nets to reroute (0 with wires), global route without overflow

The detailed route of those 30 nets then ran its first pass over the whole
top: after an hour on 4 threads it was still in that pass, as a full route
is. The stage stays out of the chain to ``final``.

Open after this run
-------------------

- Setup at SS on ``scan_in[37]`` (-9.6 ps) and hold at FF on 21 ring
  inputs (-10.0 ps), which the ECO stage is meant for; flat timing on the
  tiles' scan inputs (-64.3 ps).
- The slews and the AXI address inputs behind cells placed in the rows
  beside tile 0 (review W14, fixed in the floorplan after this run, not
  yet built through sign-off).
- Tile 2's worst port register, 31.5 ps from the tile's registers at SS
  (own clock check).
- ``axi_clk`` against ``u_regs`` at FF missed after the tree (-31.0 ps)
  and met its limit at global route (-14.1 ps) and on the final top
  (-14.3 ps).
