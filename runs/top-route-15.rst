Release run of the fixed history unit: the top's repairs outside the global route's incremental route
=====================================================================================================

Run ``top-route-15``: ``make signoff SIGNOFF_FLAGS=--record`` on commit
2e4e220, in the build folder of run ``top-route-14`` (a clean clone of
commit 1d3e7c2 with an empty ``build/``), 8 threads for the tile and 12
for the top. Between 1d3e7c2 and 2e4e220 only the bench, the documents,
``signoff/pending`` and the global route changed, so every stage before
the top's global route kept its stamp, and the run went on from there.

What changed against ``top-route-14``
-------------------------------------

- With ``route(repairs_outside_incremental)``, set at the top alone, the
  global route's design, hold and setup repairs run outside the stage's
  incremental route, and only the legaliser's moves are routed in one
  (commit 2e4e220), as the flow scripts' own global route stage does.

The change is in ``flow/scripts/route.tcl``, which the tile's global
route stamp also reads. With the setting unset the tile's stage runs the
same commands as before, so the tile's stamp was rewritten by ``make
build/rsd_tile/stamps/global_route`` and dated back before its database
by hand, as in ``top-route-14``; the tile kept its layout of that run
(md5 of the final netlist ``9e8c292193f32cee844fed9d6c4e82ff``). A clean
run builds the tile with the same commands.

The cause, in a cut-down session
--------------------------------

On a copy of ``top-route-14``'s tree database, a session with the stage's
global route, its design repair outside the incremental route, a
legalisation routed in an incremental route of its own, and then setup
repair (hold repair left out to save time), ran setup repair to its end
without GRT-0229, from -58.9 to +0.1 ps in about 8 minutes. The same
session with the design repair inside the incremental route had stopped
on GRT-0229 at the first setup move (``top-route-14``). The router's
sources were not read, so why the nested use leaves an edge with a usage
below zero is not known; the flow scripts' own global route stage never
runs a repair inside an incremental route.

Global route
------------

The stage took 3,166 s in one session::

    route: global route parasitics, worst setup -72.3 ps, worst hold -15.6 ps
    [INFO RSZ-0038] Inserted 360 buffers in 220 nets.
    route: after design repair, worst setup -58.9 ps, worst hold -15.6 ps
    route: hold repair gives 577 inputs ring_in_* a margin of 25 ps
    [INFO RSZ-0032] Inserted 4931 hold buffers.
    [INFO RSZ-0051] Resized 601 instances: 142 up, 0 up match, 0 down, 459 VT
    route: after repair, worst setup -22.7 ps, worst hold 3.8 ps, 0 pins over the slew limit
    taps: global route, spread 17.7 ps (column0 402.1, ring1 398.0, column1 399.0, column2 384.4, ring2 386.6, column3 384.6)

Setup at global route -22.7 ps against -31.1 ps in ``top-route-13``. The
taps stand 17.7 ps apart already at global route (10.3 ps in
``top-route-13``): columns 2 and 3 and ring 2, at the east end, about
15 ps earlier than the west end.

Detailed route, swap and ECO
----------------------------

Detailed route 1,092 s, 0 violations, 762,261 um. Swap 207 s: 498 cells
to SLVT, 12 refused for hold, setup -46.3 to -2.5 ps.

ECO stage, 4,663 s, three rounds, each detailed route with 0 violations::

    eco: before, worst taps -7.4 ps at SS (func), worst balance -41.6 ps at SS (func), worst slew 2.4 ps at SS (func), worst hold -15.0 ps at FF (func), worst setup -2.4 ps at SS (func)
    eco: round 1 at SS, repair of 1 balance, 1 setup endpoints
    eco: axi_clk balanced with +2 buffers, 0.4 ps from u_regs.* on the extracted wires, new nets unextracted
    eco: round 2 at FF, repair of 4 hold endpoints
    eco: round 3 at SS, repair of 5 setup endpoints
    eco: after, worst taps -7.4 ps at SS (func), worst balance 1.7 ps at SS (func), worst slew 2.4 ps at SS (func), worst hold 5.3 ps at FF (func), worst setup 0.5 ps at SS (func)

The swapped top had its ``axi_clk`` registers 51.6 ps before ``u_regs``
at SS. The balance's two buffers brought them to 8.3 ps after ``u_regs``
on the extracted wires. That moved the launch of the HIST write data
from ``u_axi`` to the far history units about 60 ps later, and paths of
it that had met setup before missed after round 1 (worst
``u_axi.request_data[6]`` to ``u_history7.buffer_complement[102]``,
-5.4 ps); round 3 swapped two cells of those paths to SLVT.

Final top
---------

Final stage: 73,288 cells besides fill and taps, 83,229 um2 (75%); the
flow's static drop estimate 2.02% on ``VDD`` and 2.06% on ``VSS`` at an
input activity of 0.2.

.. image:: img/rsd_top_route15_final.png
   :alt: final top of run top-route-15

Sign-off
--------

The tile's sign-off ran again in this run, on the tile of
``top-route-14``, and wrote the same figures to ``runs/signoff.csv``::

    SIGNOFF PASS rsd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The top's first sign-off (``make signoff``'s own, ``-j 11``) found every
item met but one: its slack check failed only on the pending row
``rsd_top:slack``, under which nothing failed any more::

    FAIL  slack        36 of 37 items passed, 669 s
            fail pending/*: nothing fails under the pending row rsd_top:slack: remove the row

The rows ``rsd_top:slack`` and ``rsd_top:record`` were taken out (commit
12cdc3d). That sign-off was stopped about 18 minutes in, with the make run
around it (the hand-off SDC had been written), and the top's sign-off
was run again on 12cdc3d by the command that ``make signoff-rsd_top``
runs, ``signoff run signoff/rsd_top.toml -j 11 --record``, beside the own
checks (68 minutes)::

    PASS  electrical   13 of 13 items passed, 557 s
    PASS  slack        36 of 36 items passed, 560 s
    PASS  ir           2 of 2 items passed, 1175 s
    PASS  drc          3 of 3 items passed, 2110 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rsd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +0.46 ps at SS, from ``cw1_rank[1]`` into tile 1; every other
endpoint, the history units' update stage among them, has more. Hold
+5.3 ps at FF, +6.6 ps at SS and +11.7 ps at TT, the same in func and
shift mode. Drop 0.99% (6.3 mV), power 188.55 mW, 47,597 synthesized
cells, 73,272 placed, 760,809 um of wire, mutants 28 of 30 and 20 of 20,
coverage 100% of lines and branches. The bench in sign-off gives a
record latency of 14 cycles and a ring latency of 2 on every line and
beat. The figures are in ``runs/signoff.csv`` (18 rows for the top).

Own checks
----------

``make -k -j2 checks`` in the same folder, beside the top's sign-off, 41
minutes.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``reset_x``
     - PASS (on the RTL, from run ``top-route-14``; the RTL is unchanged)
   * - ``scan_shift``
     - PASS: tile 4 chains, 1,916 cycles (``top-route-14``); top 40
       chains, 3,368 cycles
   * - ``flat_sta``
     - FAIL at SS in func mode: setup -4.4 ps from ``ring_in_valid`` to
       the clock gate of ``u_ring_stage1``, -3.8 ps at
       ``ring_in_data[291]``; the other five sessions pass (hold at FF
       +0.8 ps func, +3.1 ps shift, inside the tiles)
   * - ``view_flat``
     - FAIL in all six sessions on outputs alone: hold up to 28.9 ps loose
       at SS (``u_tile1/scan_out[3]``), 14.1 ps at FF; 947 output pins over
       10 ps at SS (func), 18 at FF; inputs within 8.9 ps
   * - ``check_clock``
     - FAIL: taps 16.0 ps at SS, 16.1 ps at FF; ``axi_clk`` -25.5 ps from
       ``u_regs`` at FF (+9.6 ps at SS); registers -26.9 to +24.6 ps at SS,
       tiles (worst 26.8 ps, tile 4 at SS), ring stages and SRAMs pass
   * - ``readback``
     - abstract and Liberty agree on 4,836 pins at each corner; input arcs
       within 6.9 ps of flat timing with derates (``cw2_rank[1]``, SS);
       clock to output up to 59.1 ps late and 90.9 ps early
       (``scan_out[18]``, ``scan_out[3]``, SS)
   * - hand-off SDC
     - six files, each read back on the views' netlist within 0.005 ps
       over 4,834 ports

Flat timing fails for the reason listed in ``top-route-13``: it counts the
port budgets from a register near the mean of all registers, the tiles'
among them, where sign-off counts from one of the top's own.

A probe, not kept: ``scripts/flat_sta.tcl`` changed to read the hand-off
SDC of its mode and corner in place of the project's SDC, run once at SS
in func mode outside make. It read setup at -190.3 ps inside every tile
(``u_syndrome.u_syndrome_bank.q[43]`` to ``u_scorer.u_score_bank.q[65]``)
and hold at -18.7 ps at tile 7's codeword inputs (``cw7_data[161]``).

Those figures come from the probe, not from the hand-off SDC. The script
reads the SPEF, then the SDC, then the SPEF again. The project's SDC times
the design while it is read (its budgets measure the mean clock arrival),
and the second reading then replaced the first; the hand-off SDC times
nothing, and OpenSTA added the second reading to the first. The tiles' nets then carry twice
their wire capacitance: ``u_tile0/net1371`` read 25.51 fF of wire, where
the tile's SPEF gives 12.76 fF and the session with the project's SDC read
12.76 fF. The probe was run again with the SPEF read once, after the hand-off
SDC, in all six sessions (4 and 3 threads, outside make):

.. list-table::
   :header-rows: 1

   * - session
     - setup (ps)
     - hold at the top's own registers (ps)
     - hold inside the tiles (ps)
   * - func SS
     - +0.6
     - +6.6
     - +29.2
   * - func TT
     - +97.4
     - +11.6
     - +15.2
   * - func FF
     - +149.3
     - +6.1
     - -0.4 (``cw4_rank[1]`` to ``u_tile4/u_input.line_second``)
   * - shift SS
     - +1984.0
     - +6.6
     - +32.6
   * - shift TT
     - +2134.5
     - +11.6
     - +17.3
   * - shift FF
     - +2204.3
     - +6.1
     - +1.0

Flat timing with the hand-off SDC thus passes setup in every session, and
the ring inputs that fail ``flat_sta`` pass, since the hand-off budgets
count from one of the top's own registers, as sign-off does. It misses hold
by 0.4 ps at FF in func mode at one codeword input of tile 4, where
``flat_sta`` with the project's SDC reads +0.8 ps at FF. The own check keeps
the project's SDC.

What is open
------------

- ``check_clock``: the tap spread and ``axi_clk`` at FF, as in every run
  since ``top-route-8``.
- ``flat_sta`` at SS in func mode and ``view_flat`` at the tiles'
  outputs.
- Flat timing with the hand-off SDC: hold -0.4 ps at FF in func mode
  (``cw4_rank[1]`` into tile 4), above.
- ``signoff run --release`` was not run, since the pending list is not
  empty.
