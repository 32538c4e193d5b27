Release run: make signoff from a clean checkout, with the tile views' derates and the ECO's budgets on extracted wires
====================================================================================================================

Run ``top-route-13``: ``make signoff`` from a clean clone of commit
66870ac with an empty ``build/``, then, after its ECO stage stopped, again
in the same folder on commit faa521f, which changed the three ECO scripts
alone. Threads: 8 for the tile, 12 for the top. Every stage before the
top's ECO ran once, from the clean checkout; the second ``make signoff``
ran again only the stages whose inputs had changed: the ECO stage of each
level and what follows it.

What changed against ``top-route-12``
-------------------------------------

- Ring stage 1 aimed 20 ps before the other registers (``cts(gate_leads)``,
  commit 8d27a94), first built past global route here.
- The tile views raise each data input's setup and hold values by what the
  SDC's derates take from its slack (``write_timing_model`` leaves them
  out; commits da07b86 and 66870ac).
- ECO rounds: each corner with misses once, then again from the first, at
  most three at the top; a clock balance brings hold repair into its round
  (37944d1).
- ECO measurement and repair read the SDC again on the extracted wires and
  the SPEF after it, as sign-off does; the stage's verdict allows 0.1 ps
  (faa521f).

The tile
--------

Tile to GDS and views in 33 minutes. The final netlist has the md5 of
``top-route-10`` (``5e1385811b2728fcc6c89506ea688de8``). With the derates
folded in::

    views: rsd_tile SS, setup and hold arcs of 340 inputs raised by the derates, by up to 29.4 ps
    views: rsd_tile FF, setup and hold arcs of 340 inputs raised by the derates, by up to 16.6 ps
    SIGNOFF PASS rsd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The second ``make signoff`` ran the tile's ECO stage again with the new
measurement (hold at FF 7.7 ps, where the old one read 10.0 ps and
sign-off reads 7.7 ps), which found nothing to fix; the tile's final
stages kept their stamps and the tile passed sign-off again.

Clock tree and global route
---------------------------

::

    clock: u_ring_stage1.u_data_gate.u_icg     576 sinks, mean  741.9 ps ( -2.6 to  +2.4), aim  746.8 ps
    [INFO RSZ-0032] Inserted 4591 hold buffers.
    route: after design repair, worst setup -62.7 ps, worst hold -6.2 ps
    route: hold repair gives 577 inputs ring_in_* a margin of 25 ps
    [INFO RSZ-0032] Inserted 3942 hold buffers.
    route: after repair, worst setup -31.1 ps, worst hold 0.9 ps, 0 pins over the slew limit
    taps: global route, spread 10.3 ps (column0 383.6, ring1 394.0, column1 393.5, column2 387.3, ring2 387.8, column3 392.6)

The ring lead holds: setup at global route -31.1 ps with no slew miss,
against -769.5 ps and 112 pins in ``top-route-12``. The taps already
stand 10.3 ps apart at global route.

Detailed route, swap and ECO
----------------------------

Detailed route 828 s, 0 violations, 734,028 um. Swap 114 s: 667 cells to
SLVT, setup -54.6 to -49.5 ps.

The first ECO stage (commit 66870ac, 51 minutes, three rounds) measured
hold at FF +0.3 ps in func mode and -12.2 ps on 1,748 endpoints in shift
mode, the top's codeword inputs into the tiles. Its rounds mended the
func misses and left the shift ones, and the stage stopped on its own
verdict, which compared -12.2 ps with -12.2 ps down to the last digit::

    Error: eco.tcl, 195 eco: hold came out worse than before the rounds, -12.2 against -12.2 ps

The two modes disagreed because the port budgets count from a register
picked, when the SDC is read, near the mean clock arrival, and the ECO's
sessions read the SDC before the SPEF, so that the register was picked on
cell delays alone. On the swapped top at FF, ``cw7_data[90]`` into tile 7
counted from ``u_history1.leak_threshold[0]`` (448.2 ps) in func mode and
from ``core_rst_n`` (430.5 ps) in shift mode; read as sign-off reads it
(SPEF, SDC, SPEF) the reference is ``u_history6.leak[8]`` at 435.9 ps, and
hold at FF is -6.7 ps on 1,134 endpoints under 5 ps in func mode and
-4.4 ps on 830 in shift mode. Commit faa521f reads the SDC again on the
extracted wires in the ECO's sessions. The second ECO stage (3,996 s)::

    eco: 5_swap setup func SS, worst slack -27.2 ps, 1 endpoints under 0 ps
    eco: 5_swap hold func FF, worst slack -6.7 ps, 1134 endpoints under 5 ps
    eco: 5_swap hold shift FF, worst slack -4.4 ps, 830 endpoints under 5 ps
    eco: round 1 at SS, repair of 1 balance, 1 slew, 1 setup endpoints
    eco: axi_clk balanced with +2 buffers, 4.1 ps from u_regs.* on the extracted wires, new nets unextracted
    eco: round 2 at FF, repair of 1119 hold endpoints
    eco: hold repair at FF, 1190 cells added (0 delay cells), 0 resized, 0 moved
    eco: round 3 at SS, repair of 8 setup, 3 hold endpoints
    eco: after, worst taps -8.7 ps at SS (func), worst balance 9.1 ps at SS (func), worst slew 8.6 ps at SS (func), worst hold 4.5 ps at FF (func), worst setup -0.3 ps at SS (func)

Every round's detailed route ended with 0 violations. The other stages
read the SDC before their parasitics too (the tree, the global route and
the swaps); that is not changed in this run.

The taps left the detailed route 18.7 ps apart at SS (column0 397.0,
ring1 407.6, column1 408.1, column2 409.6, ring2 409.5, column3 415.6),
against 10 ps. The trunk's branches take different global routes in each
run on M6 and M7: the guide boxes of ``clknet_trunk_east1`` add up to
139.6 um here, 119.1 um in ``top-route-12`` and 154.5 um in the
global-route probe of the ring lead, and those of ``clknet_trunk_west2b``
to 185.8, 155.0 and 165.3 um (each box counted by its longer side, the
pins' via stacks included; read from the saved global routes). The structure sets the layers, not the path, so the spread
follows the signal congestion on M6 and M7.

Final top
---------

Final stage: 66,965 cells besides fill and taps, 82,746 um2 (74%); static
drop estimate 1.58% at an input activity of 0.2.

.. image:: img/rsd_top_route13_final.png
   :alt: final top of run top-route-13

Sign-off
--------

The tile (both ``make signoff`` runs)::

    SIGNOFF PASS rsd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top (``signoff run signoff/rsd_top.toml -j 11``, 63 minutes beside the
hand-off SDC and the own checks)::

    FAIL  electrical   13 of 14 items passed, 435 s
            fail pending/*: nothing fails under the pending row rsd_top:electrical: remove the row
    OPEN  slack        35 of 36 items passed, 437 s
            fail setup/func/SS: -0.000345 ns (at least 0), u_axi.request_write$_DFFE_PP_/QN to u_regs.drop_count[8]$_SDFFE_PP0P_/D; 2 of 19312 endpoints miss, by 0.000456 ns in all
    OPEN  record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for rsd_top: run once with --record, and commit it
    SIGNOFF FAIL rsd_top (not signed off): 27 passed; failed: electrical; open: slack, record; not applicable: frozen, antenna, rebuilt, faults

Every slew, capacitance and fanout item passes; the failing item is the
pending row that the top-route-12 misses had left, now removed. Hold:
+4.5 ps at FF, +5.0 ps at SS, +10.1 ps at TT, the same in func and shift
mode. Setup misses by 0.35 ps on two endpoints ``u_axi`` to ``u_regs``,
the ECO's -0.3 ps, which its third and last round left. Drop 0.99%
(6.3 mV), power 187.5 mW, 45,528 synthesized cells, 66,949 placed,
733,771 um of wire, mutants 28 of 30 and 20 of 20, coverage 100%.

The first ``make signoff`` took 8,802 s to the ECO stage's stop; the
second 8,462 s (the ECO stage of each level, the top's final stages, both
sign-offs). In the second, the hand-off SDC stopped at once (``can't set
"views": variable is array``: the top's settings now hold the array
``views``); with its variable renamed (commit 6a26714) ``make
handoff-rsd_top`` wrote and read back the six files in the same folder.
``make signoff`` did not reach its own checks; ``make -k -j2 checks`` ran
in the folder beside the top's sign-off (36 minutes).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``reset_x``
     - PASS
   * - ``scan_shift``
     - PASS: tile 4 chains, 1,916 cycles; top 40 chains, 3,407 cycles
   * - ``flat_sta``
     - FAIL at SS in func mode: setup -6.9 ps from ``ring_in_valid`` to the
       clock gate of ``u_ring_stage1``, -0.3 ps ``u_axi`` to ``u_regs``;
       the other five sessions pass (hold at FF +1.3 ps func, +2.2 ps
       shift)
   * - ``view_flat``
     - FAIL in all six sessions on outputs alone: hold up to 29.7 ps loose
       at SS, 15.3 ps at FF; 956 output pins over 10 ps at SS (func), 18
       at FF; inputs within 7.7 ps
   * - ``check_clock``
     - FAIL: taps 17.7 ps at SS, 14.9 ps at FF; ``axi_clk`` -24.1 ps from
       ``u_regs`` at FF (+2.5 ps at SS); registers -25.4 to +28.3 ps at
       SS, tiles (worst 22.4 ps), ring stages and SRAMs pass
   * - ``readback``
     - abstract and Liberty agree on 4,836 pins at each corner; input arcs
       within 6.9 ps of flat timing with derates (``cw5_rank[1]``, SS);
       clock to output up to 58.9 ps late and 90.0 ps early
       (``scan_out[5]``, ``scan_out[7]``, SS)
   * - hand-off SDC
     - six files, each read back on the views' netlist within 0.005 ps
       over 4,834 ports

Flat timing counts the port budgets from a register near the mean of all
registers, the tiles' among them (``u_tile7/u_scorer.u_score_bank.q[10]``
at 808.3 ps at SS on the ``ring_in_valid`` path), where sign-off, which
reads the tiles as views, counts from one of the top's own.

Not run: ``signoff run --record`` and ``--release`` for the top. The
stages before the ECO still read the SDC before their parasitics.
