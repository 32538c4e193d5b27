The whole design by ``make signoff``: the tap balance read on real estimates, hold repaired on the balanced taps, the ECO stage in the chain
==========================================================================================================================================

Run ``top-route-9``: ``make signoff`` in a fresh clone of commit c2ef361,
with ``build/`` a link to an empty cache folder, from 10:28 UTC, on a
machine about twice as fast as that of run ``top-route-8`` (the top's
global placement took 378 s against 744 s). Threads: 8 for the tile, 12 for
the top. The run stopped twice at the top's global route; each time the
clone was brought to the fixed commit and ``make signoff`` was started
again in the same folder, which goes on from the last finished stage. Every
session's wall time is in ``build/BLOCK/logs/times.txt``.

The tile
--------

The tile was built from the empty folder in 30 minutes (10:28 to 10:58,
detailed route 1,339 s on 8 threads). Its final netlist has the md5 of
runs ``tile-route-10`` and ``top-route-8``
(``5e1385811b2728fcc6c89506ea688de8``), and its sign-off passed again::

    SIGNOFF PASS rsd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

with setup 0.018316 ns, hold 0.007736 ns and 13.391 mW, the figures of its
recorded row. After each restart the tile's global route ran again (its
script had changed) and gave the same database, so its detailed route was
kept; its new ECO stage found nothing to fix::

    eco: 5_swap slew func SS, worst slack 60.2 ps, 0 endpoints under 0 ps
    eco: 5_swap setup func SS, worst slack 18.3 ps, 0 endpoints under 0 ps
    eco: 5_swap hold func SS, worst slack 13.6 ps, 0 endpoints under 5 ps
    eco: 5_swap hold func FF, worst slack 10.0 ps, 0 endpoints under 5 ps
    eco: 5_swap hold shift FF, worst slack 21.5 ps, 0 endpoints under 5 ps
    eco: nothing to fix, worst slew 60.2 ps at SS (func), worst hold 10.0 ps at FF (func), worst setup 18.3 ps at SS (func)

and its sign-off passed each time with the same figures.

The top's global route, first try: EST-0104
-------------------------------------------

Synthesis to placement ran beside the tile (global placement 378 s), and
the tree from 10:58 (485 s, 8,957 hold buffers, setup -0.2 ps at SS, as in
``top-route-8``). The global route repeated ``top-route-8`` up to the tap
balance, line for line, and then stopped in the new hold repair on the
balanced taps (``route(hold_after_taps)``, commit 1f9abb6)::

    route: after repair, worst setup -26.4 ps, worst hold 2.1 ps
    taps: global route, spread 21.8 ps (column0 348.4, ring1 352.2, column1 351.5, column2 354.1, ring2 356.2, column3 370.2)
    taps: before sizing, spread 35.4 ps (column0 380.3, ring1 379.6, column1 374.0, column2 391.8, ring2 402.9, column3 367.5)
    taps: round 2, aim 350.0 ps, spread 1.5 ps (column0 350.7, ring1 350.3, column1 349.9, column2 349.2, ring2 349.9, column3 349.7)
    route: after the tap balance, worst setup -14.6 ps, worst hold -5.4 ps
    route: hold repair gives 577 inputs ring_in_* a margin of 15 ps
    [ERROR EST-0104] inconsistent parasitics state

The step had run cleanly on ``top-route-8``'s saved global route in a
session of its own, but not after the sizing in the same session.

Diagnosis. Each tap point's new buffer is sized by ``replace_cell``, and
each size's arrival is read. A session outside the flow on the tile's
global route (2 threads) showed what ``replace_cell`` does to the estimate
of the net into the changed cell::

    Net net5167  Wire capacitance: 0.45        (global-route estimate)
    replace_cell hold2835 BUFx4_ASAP7_75t_L
    Net net5167  Wire capacitance: 0.00
    arrival 442.4 ps, after 446.3 ps, re-estimated 448.4 ps

With extracted parasitics (the same session with the tile's SPEF) the
net keeps its 0.30 fF and the arrival returns exactly when the cell goes
back. So every size was read without the trunk's last wire: the "before
sizing" line, which comes from a new estimate, reads 35.4 ps, and the
"round 2" line, read after the sizes changed, 1.5 ps. That explains the
three readings of one tree in ``top-route-8`` (1.5 ps in the stage,
32.0 ps on the saved global route, 18.5 ps extracted): the stage's own
figure was the wrong one. The fix (commit 67f926d) estimated the two nets
of the changed cell again after each size (``est::estimate_parasitic_net``).

Second try
----------

The same folder from 11:47 on commit 67f926d::

    taps: round 2, aim 385.8 ps, spread 2.2 ps (column0 384.6, ring1 385.9, column1 384.5, column2 386.8, ring2 385.8, column3 385.8)
    taps: after sizing, every net estimated again, spread 22.9 ps (column0 382.4, ring1 373.2, column1 376.6, column2 396.1, ring2 392.9, column3 376.1)
    route: after the tap balance, worst setup -17.4 ps, worst hold -26.6 ps
    route: hold repair gives 577 inputs ring_in_* a margin of 15 ps
    [ERROR EST-0104] inconsistent parasitics state

The estimate of the two nets alone still disagreed with a new estimate of
every net by 20 ps of spread, and ``repair_timing`` stopped again, after a
new estimate of every net. The fix (commit 9cb804a): each size is read on
a new estimate of every net, and the hold repair on the balanced taps runs
in a second session on the saved database (``5_1_taps.odb``), as it had run
cleanly on the saved global route of ``top-route-8``.

Third try
---------

The same folder from 12:22 on commit 9cb804a. The sizing took about 24
minutes (twelve seconds a size on 12 threads) and the stage 1,914 s::

    taps: before sizing, spread 35.4 ps (column0 380.3, ring1 379.6, column1 374.0, column2 391.8, ring2 402.9, column3 367.5)
    taps: round 1, aim 394.9 ps, spread 15.6 ps (column0 388.6, ring1 391.7, column1 381.9, column2 391.0, ring2 393.0, column3 377.3)
    taps: round 2, aim 393.0 ps, spread 15.6 ps (column0 388.6, ring1 391.7, column1 381.9, column2 391.0, ring2 393.0, column3 377.3)
    taps: column0 behind BUFx2_ASAP7_75t_L at 63.23 105.03 um
    taps: ring1 behind BUFx4_ASAP7_75t_L at 136.08 81.00 um
    taps: column1 behind BUFx2_ASAP7_75t_L at 197.15 105.03 um
    taps: column2 behind BUFx5_ASAP7_75t_L at 331.07 105.03 um
    taps: ring2 behind BUFx6f_ASAP7_75t_L at 403.92 81.00 um
    taps: column3 behind BUFx2_ASAP7_75t_L at 464.99 105.03 um
    route: after the tap balance, worst setup -23.3 ps, worst hold -16.8 ps

The readings now follow each other, and they show the balance's true
limit: three points stand behind the slowest size, BUFx2, and still come
4 to 16 ps before the aim, which ring 2's fastest size sets. The hold
session (134 s)::

    taps: saved global route, spread 13.6 ps (column0 388.2, ring1 378.9, column1 381.4, column2 390.6, ring2 383.1, column3 377.0)
    route: saved global route, worst setup -23.2 ps, worst hold -16.6 ps
    [INFO RSZ-0032] Inserted 419 hold buffers.
    [WARNING EST-0026] Missing route to pin clkbuf_tapdelay_ring128612/Y in net clknet_tapdelay_ring128612.
    [WARNING EST-0026] Missing route to pin clkbuf_tapdelay_ring228615/Y in net clknet_tapdelay_ring228615.
    route: after hold repair on the balanced taps (928 clock cells held), worst setup -23.2 ps, worst hold 4.8 ps

On the saved database ring 1 reads 12.8 ps earlier than in the stage
(378.9 against 391.7 ps); the estimate warns that the two ring buffers'
output pins lie off their routes, since their sizes changed after the
incremental route. After this run the hold buffers (HB1xp67 to HB4xp67)
join the sizes, for the slow end (commit b175c82); that is not built yet.

Detailed route, swap, ECO measurement and final
-----------------------------------------------

.. image:: img/rsd_top_route9.png
   :alt: routed top, run top-route-9

The detailed route ran from about 13:00 to 13:40 on 12 threads and ended
with 0 violations. The ECO stage, now in the chain with its rounds off at
the top, measured the swapped database on extracted wires::

    taps: 5_swap at SS, spread 14.0 ps (column0 369.2, ring1 374.8, column1 365.2, column2 362.0, ring2 364.8, column3 360.8)
    eco: 5_swap slew func SS, worst slack -55.2 ps, 56 endpoints under 0 ps
    eco: 5_swap setup func SS, worst slack 1.8 ps, 0 endpoints under 0 ps
    eco: 5_swap hold func SS, worst slack -6.4 ps, 242 endpoints under 5 ps
    eco: 5_swap hold func FF, worst slack -4.8 ps, 69 endpoints under 5 ps
    eco: 5_swap hold shift FF, worst slack -0.2 ps, 2 endpoints under 5 ps
    eco: no round at SS for 6 taps, 56 slew, 242 hold endpoints: eco(max_rounds) is 0

The extracted taps order differently from the global route's estimate
(column 2 latest there, among the earliest here). The final stage counted
66,593 cells besides fill and taps (82,683 um2, 74%).

Sign-off
--------

``signoff run signoff/rsd_top.toml -j 11`` from 13:52 ran to its verdict
(drc 1,936 s)::

    SIGNOFF OPEN rsd_top (not signed off): 27 passed; open: slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults
    fail slew/func/SS: 56 pins over; worst u_history4.read_word[38]$_DFF_P_/SE 0.3752 ns (at most 0.32)
    fail hold/func/SS: -0.006437 ns (at least 0), u_history4.u_sram.u_ram/rd_out[0] to u_history4.read_word[0]$_DFF_P_/D; 190 of 19312 endpoints miss
    fail hold/func/TT: -0.003013 ns (at least 0), ring_in_data[44] to u_ring_stage1.stored[44]$_DFF_P_/D; 1 of 19312 endpoints miss
    fail hold/func/FF: -0.004952 ns (at least 0), ring_in_data[44] to u_ring_stage1.stored[44]$_DFF_P_/D; 14 of 19312 endpoints miss

Routing, clocks, exceptions, constrained, sdc, levels and goals pass on
this top, as do drc, lvs and ir. Setup passes everywhere (+5.4 ps). Hold
misses by 6.4 ps at SS (against 13.5 ps in ``top-route-8``), now at
``u_history4``'s read registers, whose SRAM and registers sit on different
taps; the hold repair on the balanced taps had left +4.8 ps on the global
route's estimate. The new slew misses are the scan-enable pins of
``u_history4``'s registers behind one BUFx24; their cause is not found.

Own checks
----------

``make signoff`` ran its own checks after both verdicts, so the command ran
to its end in one folder for the first time::

    reset_x: PASS
    scan_shift rsd_tile: 4 passed, 0 failed, 1916 cycles, icarus
    scan_shift rsd_top: 40 passed, 0 failed, 3407 cycles, verilator
    flat_sta func SS: setup WNS -68.3 ps (scan_in[9] to u_tile2's first flop), hold WNS -6.4 ps
    flat_sta func FF: hold WNS -8.4 ps (ring_in_data[44]); func TT: hold WNS -4.4 ps
    check tap_spread: FAILED, 6 tap points within 14.6 ps, at most 10 (SS); 11.8 ps (FF)
    check axi_clk: ok, +5.1 ps from u_regs (SS), -10.3 ps (FF)
    check tile0 .. tile7: ok, worst port register 26.2 ps (tile 3, SS)

ECO round on a copy
-------------------

A copy of the swapped top ran the ECO stage with two rounds (4 threads,
beside the sign-off). The first round sized the tap buffers on extracted
wires, 14.0 to 5.1 ps at SS, and added 5 slew buffers and 249 hold
buffers (hold +5.2 ps at SS before routing); 512 nets were to be rerouted.
Its detailed route had not ended after 55 minutes (half of its first pass)
and was stopped; a first try of the round had stopped on the tap script's
path, fixed in commit 61724ec.

Open after this run
-------------------

- Hold at SS on ``u_history4``'s read registers (-6.4 ps) and at FF and TT
  on one ring input; slew on 56 scan-enable pins: the ECO round repairs
  them on a copy, but its detailed route is too slow to run in the chain
  yet.
- Tap spread 14.6 ps at SS against 10; the hold buffers now join the
  global route's tap sizes, not yet built.
- Flat timing on the tiles' scan inputs at SS (-68.3 ps).
