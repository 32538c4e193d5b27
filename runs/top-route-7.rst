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
found, and it has not come back here. The detailed route started at 19:45
and had not ended when this record was written.

Open after this run
-------------------

- Detailed route, final stages, GDS and sign-off of the top with this flow.
- The AXI address inputs (-161.8 ps at global route) behind cells placed
  in the rows beside tile 0 (review W14, fixed in the floorplan after this
  run).
- ``axi_clk`` against ``u_regs`` at FF: -31.0 ps after the tree, -14.1 ps
  on the global route (limit 20).
