The whole design by ``make signoff``: a 15 ps hold margin at global route, the hold buffers among the tap sizes, one ECO round at the top
=========================================================================================================================================

Run ``top-route-10``: ``make signoff`` in a fresh clone with ``build/`` a
link to an empty cache folder, on a new machine of the same kind (15 cores,
48 GB). The tile was built first from 16:37 UTC on commit 1b3b759 with
``make views-rsd_tile``, and the top's synthesis to placement beside it
with ``make place-rsd_top`` from 16:43, on the same commit. The clone was brought to commit
65fb6f5 during the tile's detailed route, and ``make signoff`` ran from
17:11 to its end in the same folder. During the top's detailed route the
clone was brought to commit 9088344, which changes only the ECO stage's
tap rounds (its script and the top's ECO settings) and the ECO stamp's
file list in the Makefile; the running make had read the Makefile before,
so this run's ECO stamp does not hold the tap script. The tile's global
route ran again (its script had changed) and gave the same database, so
its detailed route was kept; its ECO stage ran again and found nothing to
fix. Threads: 8 for the tile, 12 for the top. Every session's wall time is
in ``build/BLOCK/logs/times.txt``.

What changed against ``top-route-9``
------------------------------------

- ``route(hold_margin)`` 5 to 15 ps, and the ring inputs' margin 15 to
  25 ps (commit 65fb6f5): the SS misses of ``top-route-9`` had kept
  +4.8 ps on the global route's estimate.
- Design repair after the hold buffers of the global route's second
  session, and the count of slew misses in its summary line (65fb6f5).
- One tap-sizing round at global route instead of two (65fb6f5), with the
  hold buffers HB1xp67 to HB4xp67 among the sizes (b175c82, first built
  here).
- One ECO round at the top (``eco(max_rounds) 1``, 65fb6f5), with three
  tap-sizing rounds on extracted wires (``eco(tap_rounds)``, 9088344).

The tile
--------

Tile from the empty folder to its views in 34 minutes (16:37 to 17:11;
detailed route about 22 minutes on 8 threads). Its final netlist has the md5 of runs
``tile-route-10``, ``top-route-8`` and ``top-route-9``
(``5e1385811b2728fcc6c89506ea688de8``), its ECO stage found nothing to fix,
and its sign-off passed with the figures of its recorded row::

    SIGNOFF PASS rsd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Global route (2,809 s and 221 s)
--------------------------------

::

    route: global route parasitics, worst setup -73.5 ps, worst hold -19.6 ps
    [INFO RSZ-0038] Inserted 392 buffers in 266 nets.
    route: hold repair gives 577 inputs ring_in_* a margin of 25 ps
    [INFO RSZ-0046] Found 2635 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 775 hold buffers.
    route: after repair, worst setup -22.7 ps, worst hold 10.1 ps, 0 pins over the slew limit
    taps: before sizing, spread 44.7 ps (column0 395.9, ring1 386.5, column1 380.5, column2 398.3, ring2 421.6, column3 376.9)
    taps: round 1, aim 411.0 ps, spread 23.9 ps (column0 403.5, ring1 405.7, column1 427.4, column2 404.1, ring2 408.9, column3 426.0)
    taps: column1 behind HB1xp67_ASAP7_75t_L at 197.15 105.03 um
    taps: column3 behind HB1xp67_ASAP7_75t_L at 464.99 105.03 um
    route: after the tap balance, worst setup -47.5 ps, worst hold -22.9 ps

The second session (hold on the balanced taps, then design repair)::

    taps: saved global route, spread 27.6 ps (column0 403.1, ring1 405.3, column1 426.6, column2 403.7, ring2 398.9, column3 425.2)
    [INFO RSZ-0032] Inserted 1260 hold buffers.
    [INFO RSZ-0034] Found 23 slew violations.
    [INFO RSZ-0038] Inserted 33 buffers in 22 nets.
    route: after hold repair on the balanced taps (928 clock cells held), worst setup -47.1 ps, worst hold -4.9 ps, 0 pins over the slew limit

Diagnosis of the tap balance. The single round read each size of a point
with the other points at their inserted size (BUFx24), chose HB1xp67 for
column 1 and column 3 at the aim of 411.0 ps, and those two points came 15
to 16 ps late once every point had its size: the points share the trunk's
drivers, and a small buffer's input unloads them. In ``top-route-9``,
without the hold buffers, the second round had chosen the sizes of the
first, which is why one round was thought enough. The global route's
setting stays at one round in this run; the ECO's rounds are counted apart
(``eco(tap_rounds)``).

Detailed route, swap and ECO
----------------------------

Detailed route 2,148 s on 12 threads: 17,139 violations after the first
pass, 0 after the sixth, wire 750,798 um. The swap stage took setup at SS
from -44.7 to +2.1 ps with 330 cells to SLVT. The ECO stage measured the
swapped top on extracted wires::

    taps: 5_swap at SS, spread 32.7 ps (column0 383.9, ring1 384.3, column1 406.7, column2 374.0, ring2 374.1, column3 405.5)
    eco: 5_swap slew func SS, worst slack -17.0 ps, 32 endpoints under 0 ps
    eco: 5_swap setup func SS, worst slack -1.9 ps, 2 endpoints under 0 ps
    eco: 5_swap hold func SS, worst slack -9.1 ps, 65 endpoints under 5 ps
    eco: 5_swap hold func FF, worst slack -9.0 ps, 42 endpoints under 5 ps
    eco: 5_swap hold shift FF, worst slack -1.3 ps, 2 endpoints under 5 ps
    eco: 5_swap hold func TT, worst slack 5.1 ps, 0 endpoints under 5 ps

and ran its one round at SS::

    taps: round 1, aim 374.1 ps, spread 6.0 ps (column0 374.9, ring1 373.9, column1 370.1, column2 374.0, ring2 374.1, column3 368.9)
    taps: round 2, aim 374.1 ps, spread 6.0 ps (column0 374.9, ring1 373.9, column1 370.1, column2 374.0, ring2 374.1, column3 368.9)
    [INFO RSZ-0034] Found 6 slew violations.
    [INFO RSZ-0038] Inserted 4 buffers in 6 nets.
    [INFO RSZ-0032] Inserted 246 hold buffers.
    eco: taps, slew, setup, hold repair at SS, 250 cells added (0 delay cells), 8 resized, 0 moved
    eco: 515 nets to reroute (265 with wires), global route without overflow
    eco: 0 violations, wire length 750322 um

The round's detailed route took 34 minutes on 12 threads (the stage
3,078 s with its three measurements). After it::

    taps: 5_eco_1 at SS, spread 26.0 ps (column0 376.1, ring1 395.2, column1 386.7, column2 375.1, ring2 375.4, column3 369.2)
    eco: 5_eco_1 slew func SS, worst slack -17.0 ps, 28 endpoints under 0 ps
    eco: 5_eco_1 setup func SS, worst slack 3.9 ps, 0 endpoints under 0 ps
    eco: 5_eco_1 hold func SS, worst slack -1.2 ps, 4 endpoints under 5 ps
    eco: 5_eco_1 hold func FF, worst slack -8.0 ps, 51 endpoints under 5 ps
    eco: 5_eco_1 hold shift FF, worst slack 3.3 ps, 1 endpoints under 5 ps
    eco: 5_eco_1 hold func TT, worst slack -4.1 ps, 9 endpoints under 5 ps
    eco: no round at FF for 51 hold endpoints: eco(max_rounds) is 1

Three findings:

- Taps. The sizes were read on the swapped top's SPEF (6.0 ps), but the
  round reroutes the nets of every resized buffer, among them its input,
  a trunk net: in the two SPEFs ``clknet_trunk_west2b`` grew from 17.3 to
  20.4 fF and ``clknet_tapdelay_ring1`` from 4.2 to 4.8 fF, and ring 1 and
  column 1 came 21 and 17 ps later than read. A session outside the flow
  that walked both databases' wires with odb's wire decoder read 807 steps
  on the rerouted ``clknet_trunk_west2b`` against 196 before, and found
  ring 1's delay buffer 1.9 um east of its place, where the legaliser put
  its new size. The balance on extracted wires holds only where the
  trunk's wires stay as they are; not mended.
- Slew. The 28 pins are the scan-enable pins of ``u_history4``'s read and
  complement registers: one net of 105 SE pins behind one BUFx24
  (``load_slew18571``, built by the global route's design repair), with
  16 fF of wire, 73 ps of slew at its driver and 337 ps at the farthest
  pins at SS (a session outside the flow on ``5_swap.odb`` with its SS
  SPEF). The global route's estimate had read it under the margin, and the
  ECO's ``repair_design`` with the SPEF read found 6 slew misses where the
  measurement found 32. On that database a fanout limit of 48 is broken by
  100 nets, one of 20 (the tile's) by 441; the other nets of 80 to 103
  loads pass slew. Commit da598c7 sets a limit of 48 for design repair at
  placement, global route and ECO (not built).
- Hold at FF. The round moved column 1 and column 3 about 37 ps earlier at
  SS and repaired hold at SS alone. Commit c9ac8f9 allows a second round,
  at FF (not built).

Final stage: 70,277 cells besides fill and taps, 82,954 um2 (75%),
static drop 2.05% VDD and 1.74% VSS at an input activity of 0.2 (the flow's
own estimate).

.. image:: img/rsd_top_route10.png
   :alt: routed top, run top-route-10

Sign-off
--------

``signoff run signoff/rsd_top.toml -j 11`` from 19:56 ran to its verdict
in 4,979 s (drc 1,772 s; the timing audit at SS, for routing, exceptions,
clocks, constrained and sdc, most of the rest)::

    SIGNOFF OPEN rsd_top (not signed off): 27 passed; open: slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults
    fail slew/func/SS: 28 pins over; worst u_history4.read_word[13]$_DFF_P_/SE 0.337 ns (at most 0.32)
    fail slew/func/FF: 33 pins over; worst u_history4.read_word[13]$_DFF_P_/SE 0.3587 ns (at most 0.32)
    fail hold/func/FF: -0.003957 ns (at least 0), u_ring_stage2.stored[249]$_DFF_P_/QN to u_history3.read_word[195]$_DFF_P_/SI; 2 of 19312 endpoints miss, by 0.004655 ns in all
    fail hold/shift/FF: -0.003957 ns (at least 0), u_ring_stage2.stored[249]$_DFF_P_/QN to u_history3.read_word[195]$_DFF_P_/SI; 2 of 19304 endpoints miss, by 0.004655 ns in all

Slew at TT: 29 pins over, worst 0.3409 ns; the same pins in shift mode.
Its figures (``report.json``): setup slack +1.5 ps at SS, +82.9 ps at TT,
+130.4 ps at FF; hold +6.3 ps at SS, +7.1 ps at TT, -4.0 ps at FF; clock
skew 94.7 ps, port skew 15.6 ps, clock slew 44.2 ps; power 188.25 mW
(156.60 mW of it the SRAMs and tiles as macros); static drop 0.995%; wire
750,233 um; 70,261 placed cells, 74.7%. Against ``top-route-9`` hold
went from -6.4 ps at SS on 190 endpoints, -5.0 ps at FF on 14 and -3.0 ps
at TT to met at SS and TT and -4.0 ps at FF on 2; slew from 56 pins, worst
0.375 ns, to 28, worst 0.337 ns; setup stays met (+5.4 to +1.5 ps at SS).
Routing, clocks, drc, lvs and ir pass.

The tile's sign-off ran beside the top's global route and passed (above).

Own checks
----------

``make -k checks`` ran in the same folder beside the top's sign-off, on
the final netlists and SPEF of both levels (``check_clock`` lines at SS,
its last line at FF)::

    reset_x: PASS
    scan_shift rsd_tile: 4 passed, 0 failed, 1916 cycles, icarus
    scan_shift rsd_top: 40 passed, 0 failed, 3407 cycles, verilator
    flat_sta func SS: setup WNS -60.9 ps, TNS -869.4 ps
    flat_sta func SS: hold WNS 6.3 ps, TNS 0.0 ps
    flat_sta func SS: worst setup -60.9 ps, scan_in[30] to u_tile7/u_input.u_input_bank.q[143]$_DFF_P_/SI
    flat_sta func TT: setup WNS 25.8 ps, TNS 0.0 ps
    flat_sta func TT: hold WNS 4.2 ps, TNS 0.0 ps
    flat_sta func FF: setup WNS 80.7 ps, TNS 0.0 ps
    flat_sta func FF: hold WNS -4.0 ps, TNS -4.7 ps
    flat_sta shift SS: hold WNS 6.3 ps, TNS 0.0 ps
    flat_sta shift TT: hold WNS 5.5 ps, TNS 0.0 ps
    flat_sta shift FF: hold WNS -4.0 ps, TNS -4.7 ps
    check tap_spread: FAILED, 6 tap points within 24.8 ps, at most 10
    check registers: FAILED, 7203 clk registers, mean 724.4 ps, from -32.4 to +62.2 ps, 318 outside 30 ps
    check axi_clk: ok, 72 registers at 726.7 ps on average, -3.5 ps from u_regs (at most 20)
    check tile7: ok, clock pin 435.8 ps with 273.8 ps inside, 24 port registers at -0.0 ps on average (at most 20), worst 28.1 ps (at most 30)
    check srams: ok, SRAM clock pins from -116.3 to -95.5 ps of the mean, allowed from -140.0 to 0
    check tap_spread: FAILED, 6 tap points within 19.6 ps, at most 10

Flat hold, which in ``top-route-9`` failed at every corner, now passes at
SS and TT; it fails at FF on the two endpoints that sign-off lists. Flat
setup still fails on the tiles' scan inputs (-60.9 ps against -68.3 ps).
Every tile's port registers, both ring stages, the SRAMs and ``axi_clk``
pass; the tap spread and the registers' spread fail.

Open after this run
-------------------

- Hold at FF, -4.0 ps on two endpoints (``u_history3.read_word[195]``'s
  scan input and one more): a second ECO round at FF (commit c9ac8f9, not
  built).
- Slew on 28 scan-enable pins of one 105-load net: a fanout limit of 48
  (commit da598c7, not built). On this run's ECO database a repair session
  outside the flow with that limit, at FF with the slew and hold tasks,
  put 135 buffers on 100 nets and 57 hold buffers (hold +5.3 ps before
  routing); it was not routed.
- Tap spread 24.8 ps at SS and 19.6 ps at FF: the ECO's tap sizing reads
  the old wires of the nets that its reroute then changes, a trunk net
  among them. Not mended; the trunk nets' wires would have to stay as they
  are, or the sizes be read on the rerouted wires.
- Flat timing on the tiles' scan inputs at SS (-60.9 ps).
- The record row, which needs a passing top.
