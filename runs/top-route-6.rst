Top tree aimed by the tile's measured latency, taps balanced at global route
============================================================================

Run ``top-route-6``: the top of run ``top-route-5`` again from its placed
database, with two fixes from the reports of that run.

- Review W11: the top's tree read the tile's internal clock latency from
  the tile's view, as its setup at the spine inputs against a flop's own
  setup. That also counts the input path, where the tile's hold buffers
  stand: 161.9 ps at SS. The tile's views stage now writes the mean
  arrival of the clock at the tile's registers beside each view
  (commit dca17a2), and the tree and the clock check read it.
- Review W10: after the first global route each of the H-tree's six tap
  points gets one buffer in front of its tap buffers, sized on the global
  route's wires (``flow/rsd_top/taps.tcl``, commits a7a7fd0 and 3459b85).

The build folder is a copy of that of ``top-route-5`` up to placement
(synthesis, floorplan and placement stamps unchanged, ``THREADS=12``), with
the tile of run ``tile-route-8``. The tile's views were written again by
the new views stage (three sessions run directly, outside make): the
Liberty and LEF files came out with the same md5, so the top's synthesis
did not change, and the latency files are new::

    views: rsd_tile SS clock latency 294.4 ps on average over 2126 registers
    views: rsd_tile FF clock latency 168.4 ps on average over 2126 registers
    views: rsd_tile TT clock latency 213.7 ps on average over 2126 registers

    # Clock latency inside rsd_tile at SS (ps from the clock port, extracted parasitics): mean, earliest, latest, registers
    294.4 268.6 324.0 2126

The view's setup at the spine inputs had given 161.9 ps at SS, so the
tree of ``top-route-5`` clocked every tile 132.5 ps after the top's
registers at SS. That tree's own check read the tiles' port registers 22
to 27 ps early against the tile's pin plus 161.9 ps; against the pin plus
294.4 ps they were about 155 ps early.

Clock tree
----------

``make cts-rsd_top global_route-rsd_top THREADS=12``, from 10:42::

    clock: the tile's views hold 294.4 ps of internal latency at SS
    clock: groups aim at 755.5 ps                       (top-route-5: 623.0 ps)
    clock: tile3    1 sinks, mean  468.8 ps, aim  461.1 ps
    clock: tile2    1 sinks, mean  471.7 ps, aim  461.1 ps
    clock: column1  736 sinks, mean  755.6 ps (-15.8 to +15.9), aim  755.5 ps
    clock: axi_clk   72 sinks, mean  757.9 ps ( -2.5 to  +2.9), aim  760.7 ps
    [INFO RSZ-0046] Found 5007 endpoints with hold violations.        (6450)
    [INFO RSZ-0032] Inserted 14169 hold buffers.                        (15021)
    cts: after hold repair at FF, worst setup -1431.5 ps, worst hold 10.0 ps
    [INFO RSZ-0094] Found 3130 endpoints with setup violations.        (1746)
    cts: after setup repair at SS, worst setup -2102.2 ps, worst hold 8.6 ps
    4_cts: Design area 83171 um^2 75% utilization.

(The repair sessions' worst setup counts the test inputs free.) The top's
registers now wait for the tiles' internal latency: they aim 132.5 ps
later than before, and the tiles' pins stay where the trunk puts them, 7 to
11 ps after their aim. The hold repair at FF still put in 14,169 buffers:
the tiles' codeword inputs were not the main part of it.

The stage's reports (placement parasitics, test inputs held)::

    4_cts func FF: wns max 0.0, tns max 0.0, wns min -33.7, tns min -173.3
    4_cts func SS: wns max -34.9, tns max -4808.0, wns min 0.0, tns min 0.0
    4_cts shift FF: wns max 0.0, tns max 0.0, wns min -33.7, tns min -190.3
    4_cts shift SS: wns max 0.0, tns max 0.0, wns min 0.0, tns min 0.0

    slack ps depth bufs cell ps wire ps wire um  path
       -34.9     5    5   165.0   151.0   496.9  scan_in[38] -> u_history3.read_word[237]$_DFF_P_/SI
       -19.8     5    5   151.0   134.0   479.6  scan_in[37] -> u_history7.rank_valid[27]$_SDFFE_PN0P_/SI
       -11.5    34   23   738.7    65.5   259.3  u_axi.request_valid$_DFF_P_/QN -> u_regs.response_data[28]$_DFFE_PP_/D
        -9.9     1    1    28.0     2.0     2.5  cw0_data[108] -> u_tile0/cw_data[108]

The tiles' scan outputs no longer lead the list. The codeword inputs now
miss by up to 9.9 ps with nothing but their port buffer: the tile's view
counts the 100 ps of hold margin that the tile's repair gives those inputs
(review W6) into its setup, which the half-period budget at the top's
port no longer leaves room for once the tiles are clocked on time. With
row W11 fixed, that margin has no reason left; it goes with the next tile
run.

The clock tree's own check on ``4_cts`` (``scripts/check_clock.tcl``,
placement parasitics with the M5 clock wire, both corners; exit 1 at each)::

    check tap_spread: ok, 6 tap points within 2.5 ps, at most 10                     (SS and FF)
    check registers: ok, 7203 clk registers, mean 705.1 ps, from -13.9 to +23.2 ps, 0 outside 30 ps   (SS)
    check: the tile's view holds 294.4 ps of internal latency at SS (build/rsd_tile/views/rsd_tile_SS.latency)
    check tile0: FAILED, clock pin 442.5 ps with 294.4 ps inside, 24 port registers at -24.4 ps on average (at most 20), worst 27.9 ps (at most 30)
    check tile3: FAILED, clock pin 440.8 ps with 294.4 ps inside, 24 port registers at -31.4 ps on average (at most 20), worst 35.1 ps (at most 30)
    check tile5: FAILED, ... 24 port registers at -30.4 ps on average (at most 20), worst 35.8 ps (at most 30)
    check srams: ok, SRAM clock pins from -35.5 to +5.4 ps of the mean
    check axi_clk: ok, 72 registers at 715.2 ps on average, +0.2 ps from u_regs (at most 20)
    check: 8 failed on 4_cts at SS

    check tile0: ok, clock pin 285.0 ps with 168.4 ps inside, 24 port registers at -12.9 ps on average (at most 20), worst 15.5 ps (at most 30)
    check tile5: ok, ... 24 port registers at -17.3 ps on average (at most 20), worst 21.2 ps (at most 30)
    check axi_clk: FAILED, 72 registers at 416.8 ps on average, -25.4 ps from u_regs (at most 20)
    check: 1 failed on 4_cts at FF

At SS all eight tiles are now 24.4 to 31.4 ps late against their port
registers (limit 20), where before they were about 155 ps late; at FF all
eight pass. The check's wire model (M5 for the clock) puts the registers'
mean at 705.1 ps where the tree, on the flow's estimate, aimed at 755.5
ps; the tiles' 7 to 11 ps behind their aim in the tree add to it.

Global route, first try: stopped in the tap balance
---------------------------------------------------

The global route had no overflow (7 min 39 s); before any repair::

    route: global route parasitics, worst setup -205.1 ps, worst hold -24.0 ps
    taps: global route, spread 19.8 ps (column0 368.3, ring1 354.1, column1 353.3, column2 365.1, ring2 364.8, column3 373.1)

The taps spread over 19.8 ps on this route (34.3 ps in ``top-route-5``),
the outer columns latest. The balance then stopped at its first
``insert_buffer``::

    Signal 8 received
     2# dpl::Opendp::pointOffMacro(dpl::Node const&) in /usr/local/bin/openroad.bin
     3# dpl::Opendp::legalCellPos(odb::dbInst*) in /usr/local/bin/openroad.bin
     4# rsz::Resizer::insertBufferPostProcess(odb::dbInst*) in /usr/local/bin/openroad.bin

On the tree's database with placement parasitics (the session outside the
flow that tried the script), the same insertion had not legalised the new
buffer. In the route session it does, through a detailed placer whose grid
was never set up. The balance now runs a detailed placement of the legal
design first (commit 3459b85).

Global route, second try
------------------------

Commit 3459b85, ``make global_route-rsd_top THREADS=12`` from 12:58. The
global route came out as in the first try (same tap figures), the detailed
placement before the insertion moved nothing, and the balance ran::

    taps: global route, spread 19.8 ps (column0 368.3, ring1 354.1, column1 353.3, column2 365.1, ring2 364.8, column3 373.1)
    Placement Analysis ... max displacement 0.0 u
    taps: round 1, aim 361.9 ps, spread 1.2 ps (column0 362.1, ring1 361.7, column1 361.4, column2 362.4, ring2 362.6, column3 361.9)
    taps: round 2, aim 361.9 ps, spread 1.2 ps (...)
    taps: column0 behind BUFx12_ASAP7_75t_L
    taps: ring1 behind BUFx3_ASAP7_75t_L
    taps: column1 behind BUFx3_ASAP7_75t_L
    taps: column2 behind BUFx12_ASAP7_75t_L
    taps: ring2 behind BUFx12_ASAP7_75t_L
    taps: column3 behind BUFx16f_ASAP7_75t_L
    route: after the tap balance, worst setup -184.2 ps, worst hold -9.8 ps
    route: after design repair, worst setup -184.2 ps, worst hold -9.8 ps
    [INFO RSZ-0034] Found 170 slew violations.
    [INFO RSZ-0038] Inserted 228 buffers in 151 nets.
    [INFO RSZ-0046] Found 44 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 46 hold buffers.
    route: after repair, worst setup -48.8 ps, worst hold 5.1 ps
    5_1_global_route: Design area 83239 um^2 75% utilization.

The incremental route ended without overflow this time, so no full route
followed. Against the global route of ``top-route-5`` (setup -127.6 ps on
the tiles' scan outputs, hold -14.1 ps), setup is -48.8 ps and hold
+5.1 ps, with the test inputs free at SS and FF. The scan outputs no longer
lead; the worst paths are ``axi_clk`` to ``clk`` writes into the history
buffer::

    -48.8 u_axi.request_data[9]$_DFFE_PP_ -> u_history3.buffer_complement[45]$_DFF_P_
    -47.6 u_axi.request_data[9]$_DFFE_PP_ -> u_history3.buffer_complement[237]$_DFF_P_
    -45.8 u_axi.request_data[9]$_DFFE_PP_ -> u_history3.buffer_complement[189]$_DFF_P_

The clock check on the stage's database (``scripts/check_clock.tcl``,
global-route parasitics from the saved guides, commit 8d41587)::

    SS: tap column0 367.9, ring1 374.0, column1 361.5, column2 364.4, ring2 371.3, column3 379.8 ps
    check tap_spread: FAILED, 6 tap points within 18.3 ps, at most 10
    check registers: ok, 7203 clk registers, mean 727.8 ps, from -19.0 to +28.3 ps, 0 outside 30 ps
    check tile3: FAILED, clock pin 464.8 ps with 294.4 ps inside, 24 port registers at -27.5 ps on average (at most 20), worst 40.3 ps (at most 30)
    check tile0: ok, clock pin 453.7 ps with 294.4 ps inside, 24 port registers at -19.7 ps on average (at most 20), worst 23.7 ps (at most 30)
    check: 5 failed on 5_1_global_route at SS       (tiles 3, 4, 5 and 7; tap spread)

    FF: tap column0 225.3, ring1 224.6, column1 217.3, column2 221.8, ring2 227.3, column3 239.3 ps
    check tap_spread: FAILED, 6 tap points within 22.0 ps, at most 10
    check registers: FAILED, 7203 clk registers, mean 436.2 ps, from -19.9 to +31.8 ps, 72 outside 30 ps
    check axi_clk: ok, 72 registers at 425.6 ps on average, -5.5 ps from u_regs (at most 20)
    check: 3 failed on 5_1_global_route at FF       (tile 3; tap spread; registers)

The balance held for the wires it was computed on, but not to the end of
the stage: the taps spread over 18.3 ps at SS and 22.0 ps at FF (34.3 and
39.7 ps in ``top-route-5``). Two things undid it, read from the guides in
``5_1_global_route.odb`` (um per layer, a short script outside the flow)::

    clknet_tapdelay_ring1   M4 7  M5 25  M6 2
    clknet_tapdelay_ring2   M4 7  M5 25
    clknet_tapdelay_column0 M4 2  M5 1          (the four column points alike)
    clknet_trunk_east2a     M4 8  M5 65  M6 61
    clknet_trunk_east2b     M5 12 M6 62  M7 59

- The legalisation after repair (largest move 30.8 um) took the ring
  points' new buffers about 25 um away from their tap buffers, into the
  ring fences' crowded rows; the balance had timed them at their loads.
- The incremental route at the stage's end routes every net whose pins
  moved, the trunk nets in front of the new buffers among them, and put
  ``east2a`` half on M5 again: column 3 is again the latest point.

So the sizes have to be chosen after the last legalisation and the last
route, on slots that keep their place, and the trunk nets left as routed.

Global route, third try: balance at the end of the stage
--------------------------------------------------------

Commit d834d92 moved the balance to the end of the stage: the tap buffers
go in at their widest size (BUFx24) ahead of a detailed placement and a
placement check in an incremental route of their own, and only then are
they sized in place, on the wires that stay. The second try's database,
log and report were kept outside the build. The stage's own lines, as
read from its log during the run (the log was lost with the machine)::

    route: after repair, worst setup -40.4 ps, worst hold 4.1 ps
    taps: before sizing, spread 36.0 ps
    taps: after sizing, spread 3.2 ps
    route: after the tap balance, worst setup -61.0 ps, worst hold 5.1 ps

The worst setup path after the balance is again ``axi_clk`` into
``u_history3.buffer_complement``. The clock check on the saved database,
with the global route's parasitics from its saved guides, did not agree
with the stage's own figure: 33.2 ps of tap spread at SS and 32.3 ps at
FF, and 154 registers more than 30 ps from the mean at SS. The stage sizes
on the routes it holds in its session, the check estimates from the
guides that the database keeps; where the two part was not found in this
run. Possible causes, none of them checked: guides left
stale or doubled by the incremental routes, or a different wire model for
the guides. Until that is settled, the stage's 3.2 ps stands for nothing.

The detailed route of this run was not started, and its build folder was
lost with the machine.
