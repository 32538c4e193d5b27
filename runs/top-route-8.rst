The whole design by ``make signoff`` from a clean checkout: folded top chains, ring-input hold margin, no rows beside the tiles
==============================================================================================================================

Run ``top-route-8``: ``make signoff`` in a fresh clone of commit 2e19d46,
with ``build/`` a link to an empty cache folder, from 01:46 UTC. Threads: 8
for the tile, 12 for the top, as the Makefile pins them; ``make signoff``
runs the tile and the top as two jobs. Every session's wall time is in
``build/BLOCK/logs/times.txt``.

What changed against run ``top-route-7``
----------------------------------------

Each change answers a miss of run ``top-route-7``:

- Review W14 (commit 47a0a77 and later): the floorplan removes the rows and
  tap cells beside the tiles on the west and east edges, where AXI input
  and hold buffers had been walled in by tile 0 (the seven worst slews,
  up to 0.932 ns against 0.32).
- Folded chains at the top (commit ac01309, ``scan(order) folded``): each
  of the top's chains is a horizontal band of the spine, run east through
  its northern half and back west through its southern half, so that both
  ends lie near the chain's ports on the west edge. On the placement of run
  ``top-route-7`` (a session outside the flow) the Hilbert order put chain
  ends 370 to 485 um from their ports (chains 36 to 38); the folded order
  puts every end within 115 um::

      hilbert chain 37: 1029 flops, hops 2389 um (max 479), in->first 479 um, last->out 484 um
      folded chain 37: 1029 flops, hops 1941 um (max 82), in->first 79 um, last->out 82 um
      folded chain 38: 1029 flops, hops 3126 um (max 83), in->first 83 um, last->out 115 um

  The tile keeps the Hilbert order; its chains did not change.
- Ring-input hold margin at global route (``route(input_hold_margins)``):
  the ring inputs lost up to 12 ps of hold at FF between the global route
  and the routed wires, and global-route hold repair now gives them 15 ps
  more than its margin of 5 ps, with their minimum input delay set to
  -15 ps for that repair alone. The sign-off SDC is unchanged.
- Design repair at global route keeps a slew margin of 30% in place of
  20%, for the nine routed pins that had ended up to 23.6 ps over the
  limit.

The tile
--------

The tile was built again from the empty folder in 71 minutes (01:46 to
02:57, detailed route 54 min on 8 threads). Its final netlist has the same
md5 as that of run ``tile-route-10`` (``5e1385811b2728fcc6c89506ea688de8``),
and its figures are the same: 30,627 cells besides fill and taps, setup
+18.3 ps at SS, hold +7.1 ps at FF in the swap stage, SLVT 0.3%. Its
sign-off, run by ``make signoff`` beside the top's tree and global route::

    SIGNOFF PASS rsd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

with the figures of its recorded row in ``runs/signoff.csv`` (setup
0.018316 ns, hold 0.007736 ns, power 13.391 mW).

The top to global route
-----------------------

.. image:: img/rsd_top_route8_place.png
   :width: 100%

The placed top (``flow/scripts/picture.tcl``): tiles grey, SRAMs purple, the
ring fences hatched. No cell stands beside a tile on the west or east edge.

The top's floorplan started at 01:56, once the tile's early views were
written: floorplan 48 s, global placement 744 s, placement 103 s. The
floorplan removed 948 rows and 1,912 tap cells beside the tiles. The
placement's own checks passed (``check: all passed on 3_place``), with
eight chains of 1,029 flops on ``clk`` and 72 on ``axi_clk``.

The tree (1,454 s, from 02:57, when the tile's views were written)::

    [INFO RSZ-0046] Found 4452 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 8957 hold buffers.
    4_cts: Design area 82523 um^2 74% utilization.
    4_cts func SS: wns max -0.2, tns max -0.2, wns min 0.0, tns min 0.0
    4_cts func FF: wns max 0.0, tns max 0.0, wns min 0.0, tns min 0.0

Against ``top-route-7``, setup after the tree is -0.2 ps in place of
-4.8 ps, with 8,957 hold buffers in place of 7,130.

Global route (1,876 s, no overflow)::

    route: global route parasitics, worst setup -73.5 ps, worst hold -19.6 ps
    route: hold repair gives 577 inputs ring_in_* a margin of 15 ps
    [INFO RSZ-0032] Inserted 468 hold buffers.
    route: after repair, worst setup -26.4 ps, worst hold 2.1 ps
    taps: global route, spread 21.8 ps (column0 348.4, ring1 352.2, column1 351.5, column2 354.1, ring2 356.2, column3 370.2)
    taps: round 2, aim 350.0 ps, spread 1.5 ps (column0 350.7, ring1 350.3, column1 349.9, column2 349.2, ring2 349.9, column3 349.7)
    route: after the tap balance, worst setup -14.6 ps, worst hold -5.4 ps
    5_1_global_route: Design area 82653 um^2 74% utilization.

The stage took 31 minutes, against 51 in ``top-route-7``, whose setup repair
had worked on the AXI inputs behind the rows beside tile 0 (-161.8 ps
there). A session outside the flow on the saved database (global-route
parasitics from the saved guides, test inputs held) listed the worst setup
endpoints at SS::

    -18.8 u_tile1/scan_in[1] <- scan_in[5]
    -17.6 u_ring_stage1.u_data_gate.u_icg/ENA <- ring_in_valid
    -17.2 u_history7.raise_threshold[11]$_DFF_P_/D <- u_regs.increment[0]$_SDFFE_PN0P_/QN
    -14.6 u_history7.buffer_complement[178]$_DFF_P_/D <- u_history7.use_buffer$_DFF_P_/QN

With SS and FF loaded in one session it read hold at -24.4 ps on the
read data of ``u_history3``'s SRAM into ``read_word``; the same path with
FF alone loaded reads +44.9 ps. The capturing registers sit behind the
read clock gate, and with two corners loaded a gated clock's latency mixes
them, as it does for generated clocks. Sign-off loads one corner at a time.

Detailed route and final stages
-------------------------------

The detailed route ran from 03:56 to 05:40 (6,229 s on 12 threads, 104
minutes, against 86 in ``top-route-7``)::

    [INFO DRT-0199]   Number of violations = 13757.     pass 0
    [INFO DRT-0199]   Number of violations = 1372.      pass 1
    [INFO DRT-0199]   Number of violations = 788.       pass 2
    [INFO DRT-0199]   Number of violations = 24.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.         pass 6
    route: 0 violations, wire length 734824 um

The swap stage, on the routed database extracted at SS and FF::

    swap: pass 1, 142 endpoints under 5 ps of setup, 14 cells swapped
    swap: 14 cells to SLVT, 0 refused for hold; worst setup -14.9 to 2.7 ps, worst hold -15.3 to -15.3 ps

The final stage (651 s), the GDS (35 s) and the timing reports, one
session per mode and corner with extracted parasitics and the test inputs
held::

    final: VDD static drop 2.04% at input activity 0.2
    final: VSS static drop 1.73% at input activity 0.2
    final: 66174 cells besides fill and taps
    6_final: Design area 82653 um^2 74% utilization.
    6_final func SS: wns max 0.0, tns max 0.0, wns min -13.5, tns min -1928.4
    6_final func FF: wns max 0.0, tns max 0.0, wns min -13.8, tns min -549.4
    6_final shift SS: wns max 0.0, tns max 0.0, wns min 0.0, tns min 0.0
    6_final shift FF: wns max 0.0, tns max 0.0, wns min 0.0, tns min 0.0
    gds: build/rsd_top/6_final.gds, 190681088 bytes
    vt_share: ok, SLVT 1.2% of 66131 logic cells (at most 28%); LVT 65339, SLVT 792

Setup is met at SS (worst slack +5.0 ps in the report), where
``top-route-7`` missed by 15.1 ps on ``scan_in[37]``. The stage lists four
pins over the slew limit at SS, the worst 12.0 ps over (``place14849/A``,
332.0 ps), against 16 up to 612 ps over in ``top-route-7``::

    place14849/A                          320.00  331.99  -11.99 (VIOLATED)
    place15346/A                          320.00  327.43   -7.43 (VIOLATED)
    u_ring_stage2.stored[306]$_DFF_P_/SI  320.00  325.60   -5.60 (VIOLATED)
    u_ring_stage2.stored[293]$_DFF_P_/QN  320.00  325.58   -5.58 (VIOLATED)

.. image:: img/rsd_top_route8.png
   :alt: routed top, run top-route-8

Hold on the final top
---------------------

Hold now misses at SS as well as at FF. A session outside the flow on the
final database (one corner loaded, extracted parasitics, test inputs held)
grouped the endpoints under 0 by start and end::

    finhold SS: 325 hold endpoints under 0
    finhold SS:  246 worst  -13.5 u_history3.u_sram.u_ram/rd_out[] -> u_history3.read_word[]$_DFF_P_/D
    finhold SS:   79 worst   -3.4 u_history4.u_sram.u_ram/rd_out[] -> u_history4.read_word[]$_DFF_P_/D
    finhold FF: 70 hold endpoints under 0
    finhold FF:   44 worst  -13.8 u_history3.buffer_complement[]$_DFF_P_/QN -> u_history3.read_word[]$_DFF_P_/SI
    finhold FF:    4 worst  -10.2 u_history3.selected[]$_DFF_P_/QN -> u_history3.read_word[]$_DFF_P_/SI
    finhold FF:    2 worst   -9.1 u_history3.leak_threshold[]$_DFF_P_/QN -> u_history3.read_word[]$_DFF_P_/SI
    finhold FF:    4 worst   -6.8 u_ring_stage1.stored[]$_DFF_P_/QN -> u_history4.read_word[]$_DFF_P_/SI
    finhold FF:    1 worst   -5.8 u_history3.buffer_complement[]$_DFF_P_/QN -> u_ring_stage2.stored[]$_DFF_P_/SI
    finhold FF:   12 worst   -4.0 u_history4.buffer_complement[]$_DFF_P_/QN -> u_history4.read_word[]$_DFF_P_/SI
    finhold FF:    1 worst   -3.9 ring_in_data[] -> u_ring_stage1.stored[]$_DFF_P_/D
    finhold FF:    1 worst   -3.2 u_history4.leak_threshold[]$_DFF_P_/QN -> u_history4.read_word[]$_DFF_P_/SI
    finhold FF:    1 worst   -1.5 u_history5.read_word[]$_DFF_P_/QN -> u_history2.read_word[]$_DFF_P_/SI

The ring inputs, 21 endpoints down to -11.2 ps at FF in ``top-route-7``,
are down to one at -3.9 ps. Every other group ends in ``u_history3`` or
``u_history4``'s ``read_word`` registers, which sit behind their read
clock gates. The worst path at SS::

    clkbuf_tapdelay_column328616/Y (BUFx8_ASAP7_75t_L)      311.2
    clkbuf_tap_column3_tiles/Y (BUFx16f_ASAP7_75t_L)        335.8
    ... seven SRAM delay buffers ...
    u_history3.u_sram.u_ram/clk (fakeram7_64x256)           557.7
    u_history3.u_sram.u_ram/rd_out[27] (fakeram7_64x256)    753.9   data arrival

    clkbuf_tapdelay_column228614/Y (BUFx3_ASAP7_75t_L)      360.3
    clkbuf_tap_column2_gates/Y (BUFx16f_ASAP7_75t_L)        394.4
    clkdelay_u_history3_u_read_gate_120/Y (BUFx4_ASAP7_75t_L) 498.5   (104.2 ps)
    ... six more delay buffers, the gate and three tree levels ...
    u_history3.read_word[27]$_DFF_P_/CLK                    781.2
        clock reconvergence pessimism -28.9, library hold time 7.3
        -13.5   slack (VIOLATED)

The SRAM of ``u_history3`` hangs on column 3's tap and its read registers
on column 2's. The tap balance at global route, which runs after the hold
repair, moved column 3 from 370.2 to 349.7 ps and column 2 from 354.1 to
349.2 ps: the SRAM came about 15 ps earlier against its read registers
after hold repair had seen them (``worst hold 2.1 ps`` after repair, -5.4 ps
after the tap balance), and the routed wires took the rest. In
``top-route-7`` the balance moved column 3 later (349.2 to 363.9 ps), and
these paths met hold. The shift-mode reports show no miss; OpenSTA passes
no rising edge through a clock gate whose test enable is held at 1, so the
registers behind the gates are probably untimed in those reports (not
checked here), while sign-off times them.

Sign-off
--------

``make signoff`` started ``signoff run signoff/rsd_top.toml -j 11`` at
06:02, on the GDS above with the tile's passing sign-off folder of the same
run. The run was stopped at 07:10 UTC (68 minutes in), before its verdict:
routing, clocks, exceptions, constrained, sdc, levels, goals and record had
not reported. The checks that had reported::

    PASS  lock, size, design, structure, crossings, equiv, bench, coverage, rtl,
          placement, gatesim, grid, macros, mutants, parasitics, corners, power
    OPEN  electrical   11 of 13 items passed, 1118 s
    OPEN  slack        30 of 36 items passed, 1124 s
    PASS  lvs          7 of 7 items passed, 1515 s
    PASS  ir           2 of 2 items passed, 2022 s
    PASS  drc          3 of 3 items passed, 4191 s

    fail slew/func/SS: 4 pins over; worst place14849/A 0.332 ns (at most 0.32), place15346/A 0.3274 ns (at most 0.32)
    fail slew/shift/SS: 4 pins over; worst place14849/A 0.332 ns (at most 0.32), place15346/A 0.3274 ns (at most 0.32)
    fail hold/func/SS: -0.013547 ns (at least 0), u_history3.u_sram.u_ram/rd_out[27] to u_history3.read_word[27]$_DFF_P_/D; 325 of 19312 endpoints miss, by 1.928 ns in all
    fail hold/func/TT: -3e-06 ns (at least 0), u_history3.buffer_complement[237]$_DFF_P_/QN to u_history3.read_word[237]$_DFF_P_/SI; 1 of 19312 endpoints miss, by 3e-06 ns in all
    fail hold/func/FF: -0.013811 ns (at least 0), u_history3.buffer_complement[216]$_DFF_P_/QN to u_history3.read_word[139]$_DFF_P_/SI; 69 of 19312 endpoints miss, by 0.5454 ns in all
    (and the same three in shift mode)

drc passes on its 234 windows. Setup passes in every mode and corner,
where ``top-route-7`` missed by
9.6 ps on ``scan_in[37]``; the ring inputs meet hold at every corner
(-10.0 ps on 21 of them in ``top-route-7``); slew misses on 4 pins by up
to 12.0 ps at SS alone, against 16 up to 612 ps over. The hold misses are
the ``read_word`` registers of ``u_history3`` (and at FF a few of
``u_history4``), as the session above found: new in this run. The
static drop reads 0.90% on VDD and 0.99% on VSS (``ir/VDD.log``,
``ir/VSS.log``), as in ``top-route-7``. The mutants' two survivors are
those of ``top-route-7``
(``rtl/rsd_regs.sv:113``, ``rtl/rsd_gf_pkg.sv:150``).

Own checks
----------

``make -k check_clock flat_sta`` in the same clone, beside the sign-off
run. The clock check on the final top (extracted parasitics)::

    check: tap column0  339.1 ps      ring1 339.5, column1 339.3, column2 339.1, ring2 351.1, column3 332.6   (SS)
    check tap_spread: FAILED, 6 tap points within 18.5 ps, at most 10          (SS)
    check registers: FAILED, 7203 clk registers, mean 703.6 ps, from -28.2 to +42.4 ps, 246 outside 30 ps   (SS)
    check tile0 .. tile7: ok, port registers -7.0 to +1.2 ps on average, worst 26.1 ps (tile 3)   (SS)
    check u_ring_stage1: ok, 577 registers from -10.2 to -2.4 ps of the mean, at most 30
    check srams: ok, SRAM clock pins from -109.9 to -105.2 ps of the mean, allowed from -140.0 to 0
    check axi_clk: FAILED, 72 registers at 723.3 ps on average, +22.7 ps from u_regs (at most 20)   (SS)
    check tap_spread: FAILED, 6 tap points within 18.3 ps, at most 10          (FF)
    check registers: FAILED, 7203 clk registers, mean 431.5 ps, from -21.0 to +42.7 ps, 248 outside 30 ps   (FF)
    check axi_clk: ok, 72 registers at 425.8 ps on average, -3.4 ps from u_regs (at most 20)   (FF)

Every tile now meets its port registers at SS and FF (tile 2's worst
register, 31.5 ps in ``top-route-7``, is 13.8 ps). The taps spread over
18.5 ps at SS and 18.3 ps at FF, against 8.5 and 8.2 ps in ``top-route-7``:
ring 2 is the latest and column 3 the earliest. The stage balanced them to
1.5 ps on its own estimate; a session outside the flow that read the saved
global route read 32.0 ps on the same database::

    taps: saved global route, spread 32.0 ps (column0 377.2, ring1 373.6, column1 373.5, column2 389.2, ring2 400.6, column3 368.7)

Three readings of one tree thus disagree by up to 30 ps (the stage's
estimate after its incremental route, the estimate from the saved guides,
and extraction). The cause is not found. One difference between them is
known: the tree and the global route estimate the trunk's non-default rule
at twice the width on every layer, while the detailed route keeps that
width on M6 and M7 alone (``route(wide_layers)``). 246 registers lie
outside 30 ps at SS, as many as sit behind one history unit's read clock
gate and as many as miss hold from ``u_history3``'s SRAM at SS; the check
does not name them.

Flat timing across both levels (``make flat_sta``, both final netlists
and their SPEF, one session per mode and corner, 2 threads)::

    flat_sta func SS: setup WNS -59.5 ps, TNS -707.0 ps
    flat_sta func SS: hold WNS -13.5 ps, TNS -1928.4 ps
    flat_sta func SS: worst setup -59.5 ps, scan_in[21] to u_tile5/u_syndrome.g_delay[4].u_delay_bank.q[14]$_DFF_P_/SI
    flat_sta func TT: setup WNS 31.8 ps, TNS 0.0 ps
    flat_sta func TT: hold WNS -0.0 ps, TNS -0.0 ps
    flat_sta func FF: setup WNS 83.3 ps, TNS 0.0 ps
    flat_sta func FF: hold WNS -13.8 ps, TNS -549.3 ps
    flat_sta shift SS: setup WNS 2001.8 ps, TNS 0.0 ps
    flat_sta shift SS: hold WNS -13.5 ps, TNS -1928.4 ps
    flat_sta shift TT: hold WNS -0.0 ps, TNS -0.0 ps
    flat_sta shift FF: hold WNS -13.8 ps, TNS -549.0 ps

Flat timing fails all six sessions on hold, with the figures that sign-off
reads on the history units' read registers, and in func mode at SS on the
tiles' scan inputs (-59.5 ps; -64.3 ps in ``top-route-7``), where the
top's timing with the tile's view passes. On ``top-route-7`` the worst such
path showed why: the tile's view gives each scan input a scalar setup and
hold, written without a driver, while at the top the port buffer drives
42.1 fF across the tile with 210.8 ps of slew, and the first cell inside
the tile then takes 227.0 ps. The scan shift simulation was not run on this
top.

The fix after this run
----------------------

The global-route stage now repairs hold once more after the tap balance,
with the clock cells held in place (``route(hold_after_taps)``, review
W15). The step ran, as committed, in a session outside the flow on a copy
of this run's saved global route (2 threads; SS and FF loaded, as the
stage loads them)::

    route: hold repair gives 577 inputs ring_in_* a margin of 15 ps
    [INFO RSZ-0032] Inserted 674 hold buffers.
    taps: after the last hold repair, spread 32.0 ps (column0 377.2, ring1 373.6, column1 373.5, column2 389.2, ring2 400.6, column3 368.7)
    route: after hold repair on the balanced taps (928 clock cells held), worst setup -17.2 ps, worst hold 4.4 ps

The same session read -24.4 ps of hold before the step. With SS and FF in
one session, hold behind the read clock gates reads worse than with one
corner loaded: the path that reads -24.4 ps with both reads +44.9 ps at
FF alone, so the step repairs some paths that sign-off would pass. The taps
read the same before and after it. No top has been routed with it yet.

Open after this run
-------------------

- Hold at the history units' read registers (review W15), fixed in the
  flow after this run and not yet built: -13.5 ps at SS, -13.8 ps at FF.
- Four pins over the slew limit at SS, up to 12.0 ps.
- The H-tree's taps, 18.5 ps apart at SS on the final top against 10
  (review W10), with three readings of one tree that disagree; ``axi_clk``
  22.7 ps from ``u_regs`` at SS.
- Flat timing on the tiles' scan inputs at SS (-59.5 ps), which the tile's
  view does not show.
- The top's sign-off verdict, and a record row: routing, clocks,
  exceptions, constrained, sdc and levels did not report in this run.
- ``make signoff`` has not run to its end in one go (about 7 h); the scan
  shift simulation did not run on this top.
