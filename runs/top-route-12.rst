Global route on commit 25b401c from the tree of top-route-11: the ring inputs' hold buffers crowd the west spine
==============================================================================================================

Run ``top-route-12``: the top's stages from the global route on, on the
clock tree of run ``top-route-11``, with the stage scripts of commit 25b401c
run one after another with make's environment (12 threads) in the same
folder, outside make: a make run would have rebuilt the tile from its tree
on, since the tile's tree stamp no longer hashes the top's own latency files
(bbc4b71). The tile and the top's tree are those of ``top-route-11``.

What changed against ``top-route-11``
-------------------------------------

- No fanout limit at global route (it stays at placement).
- The global route in one session, with no tap sizing, and design repair
  once more after the hold and setup buffers.
- The ECO balances ``axi_clk`` against ``u_regs`` on extracted wires.

Global route (one session, 1,934 s)
-----------------------------------

::

    route: global route parasitics, worst setup -69.2 ps, worst hold -2.3 ps
    [INFO RSZ-0038] Inserted 387 buffers in 231 nets.
    route: after design repair, worst setup -69.2 ps, worst hold -2.3 ps
    [INFO RSZ-0046] Found 1797 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1275 hold buffers.
    [INFO RSZ-0038] Inserted 5 buffers in 14 nets.
    route: after repair, worst setup -769.5 ps, worst hold 4.4 ps, 112 pins over the slew limit
    taps: global route, spread 6.3 ps (column0 404.5, ring1 404.6, column1 404.4, column2 400.3, ring2 400.0, column3 398.4)

Design repair no longer costs setup, and the bare H-tree stands at 6.3 ps
on the global route's wires. Setup repair met its own figure (worst
+0.001 ps), and the loss came with the legalization and the incremental
route of the repairs' cells. The worst slews on the saved global route
(a session outside the flow) are on the ring inputs: 2-pin nets from an
input buffer at the west edge (x 1 to 3 um, y 71 to 78 um) to a hold buffer
25 to 40 um away, whose guides run from x 0 to 126 um and y 0 to 82 um, down
to the die's bottom strip and back up the channel between tiles 4 and 5,
with 1.2 to 1.8 ns of slew at SS (``net2691``, 1,843.5 ps at
``hold25928/A``).

The west end of the spine, between the west edge and its SRAM pair (x under
45 um, y 60 to 150 um), held 1,162 hold buffers after the tree and 2,891
after the global route, against 2,056 on the final top of ``top-route-10``.
On the tree, 569 of the 577 ring inputs had under the 25 ps hold margin at
FF that the global route gives them (worst 10.1 ps, placement estimate):
``ring_in_data[236]`` counts from the mean clock arrival, a register
clocked at 415.9 ps, while its ring-stage register is clocked at 473.7 ps
late. Why the ring inputs need more hold than in ``top-route-10`` is not
found yet: that run's tree database was overwritten by this one's.

Detailed route, swap and ECO
----------------------------

Detailed route 829 s, 0 violations, wire 763,945 um. Swap: 1,014 cells to
SLVT, setup -640.8 to -585.7 ps. The ECO stage (2,262 s) measured the
swapped top and ran two rounds::

    eco: 5_swap taps func SS, worst slack -1.3 ps, 6 endpoints under 10 ps
    eco: 5_swap at SS, axi_clk registers 53.5 ps before u_regs.*
    eco: 5_swap slew func SS, worst slack -1176.5 ps, 112 endpoints under 0 ps
    eco: 5_swap setup func SS, worst slack -585.6 ps, 56 endpoints under 0 ps
    eco: 5_swap hold func FF, worst slack -19.5 ps, 128 endpoints under 5 ps
    eco: axi_clk balanced with +2 buffers, 3.0 ps from u_regs.* on the extracted wires, new nets unextracted
    eco: DRT-1231 in round 1, every signal net routed again
    eco: 5_eco_1 at SS, axi_clk registers -11.8 ps before u_regs.*
    eco: after, worst taps 0.6 ps at SS (func), worst balance -1.8 ps at SS (func), worst slew -673.7 ps at SS (func), worst hold -9.8 ps at SS (func), worst setup -367.3 ps at SS (func)

The taps came out of the detailed route 11.3 ps apart at SS (4.5 ps in
``top-route-11`` from the same global route's settings), and 9.4 ps after
the ECO's reroute of every signal net, so the trunk on M6 and M7 at its
own width holds the taps within 10 ps only by a few ps.

Final top and checks
--------------------

Final stage 334 s: 65,291 cells besides fill and taps, 82,664 um2 (74%).
``check_clock.tcl`` on the final top with its SPEF passes every item at SS
and FF::

    check tap_spread: ok, 6 tap points within 8.8 ps, at most 10
    check registers: ok, 7203 clk registers, mean 762.1 ps, from -19.6 to +22.6 ps, 0 outside 30 ps
    check axi_clk: ok, 72 registers at 776.1 ps on average, +12.9 ps from u_regs (at most 20)
    check: all passed on 6_final at SS
    check registers: ok, 7203 clk registers, mean 469.2 ps, from -13.6 to +16.9 ps, 0 outside 30 ps
    check axi_clk: ok, 72 registers at 452.3 ps on average, -17.6 ps from u_regs (at most 20)
    check: all passed on 6_final at FF

The tiles' port registers (worst 21.6 ps, tile 6 at SS), the ring stages
and the SRAMs pass. A partial sign-off,
``signoff run signoff/rsd_top.toml --only slack,electrical,parasitics,corners,placement``::

    fail setup/func/SS: -0.36287 ns (at least 0), ring_in_data[297] to u_ring_stage1.stored[297]$_DFF_P_/D; 10 of 19312 endpoints miss, by 1.383 ns in all
    fail hold/func/SS: -0.009769 ns (at least 0), u_regs.response_data[5]$_SDFFCE_PN0P_/QN to u_axi.s_axi_rdata[5]$_DFFE_PP_/D; 4 of 19312 endpoints miss, by 0.01818 ns in all
    fail slew/func/SS: 8 pins over; worst input2844/A 0.9937 ns (at most 0.32), hold25112/A 0.8103 ns (at most 0.32)
    SIGNOFF PARTIAL rsd_top (not signed off): 3 passed; open: slack, electrical

The setup and slew misses are the ring inputs' detoured nets. The hold
misses at SS come from the ``axi_clk`` balance, which put its registers
12.9 ps after ``u_regs``' once extracted.

.. image:: img/rsd_top_route12_final.png
   :alt: final top of run top-route-12, cells by kind

The ring inputs' hold
---------------------

A session outside the flow ran the tree and global route stages of this
run's scripts from the placement of ``top-route-11`` with the ring stage 1
gate aimed 20 ps before the other registers at SS::

    clock: u_ring_stage1.u_data_gate.u_icg     576 sinks, mean  741.5 ps ( -2.4 to  +2.6), aim  746.8 ps
    [INFO RSZ-0032] Inserted 5006 hold buffers.
    route: after repair, worst setup -17.4 ps, worst hold 8.3 ps, 0 pins over the slew limit
    taps: global route, spread 10.0 ps (column0 401.3, ring1 401.3, column1 401.1, column2 398.7, ring2 402.9, column3 408.7)

Setup at global route came back to -17.4 ps with no slew miss, against
-769.5 ps and 112 pins here. The flow now sets that lead
(``cts(gate_leads)``), not built past the global route. Not run on this
top: drc, lvs, routing, ir, power, the audit checks, the other own checks.
