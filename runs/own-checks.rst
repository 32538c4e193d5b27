Project checks beyond sign-off
==============================

The sign-off command does not trace scan chains, simulate from an unknown
state, time across the hierarchy flat or hold the layout to the floorplan's
own targets. These checks are the project's. Each was run once on a bad input
and failed there.

.. list-table::
   :header-rows: 1

   * - check
     - command
     - result on the design
     - bad input and its result
   * - four-state reset
     - ``make reset_x``
     - PASS: 29, 15, 10 and 5 checks in the runs power_up, alone, core and
       axi, 48 s (run ``top-route-13`` and before); the same on the RTL of
       run ``top-route-14``, 22 s
     - the RTL before the reset-safe AXI handshake: ``reset_x power_up: 11
       passed, 18 failed``, first ``FAIL power_up: s_axi_awready defined, 183
       samples, first at 15 ns: x``
   * - scan shift
     - ``make scan_shift-rsd_tile``, ``make scan_shift-rsd_top``
     - run ``top-route-15``: ``scan_shift rsd_top: 40 passed, 0 failed,
       3368 cycles, verilator``, with the tile of ``top-route-14``, whose
       ``scan_shift rsd_tile: 4 passed, 0 failed, 1916 cycles, icarus``.
       Run ``top-route-13``:
       ``scan_shift rsd_tile: 4 passed, 0 failed, 1916 cycles, icarus`` and ``scan_shift rsd_top: 40 passed, 0 failed,
       3407 cycles, verilator``. Before: tile, runs ``tile-route-1`` and ``tile-route-8``: ``scan_shift
       rsd_tile: 4 passed, 0 failed, 1916 cycles, icarus``; the top's final netlist of run ``top-route-2``
       with the tile's of ``tile-route-3``, and that of run
       ``top-route-7`` with the tile's of ``tile-route-10``: ``scan_shift
       rsd_top: 40 passed, 0 failed, 3407 cycles, verilator``; the same on
       both levels of run ``top-route-10``
     - one link of chain 2 skipped: ``FAIL chain 2: pattern comes out after
       530 cycles, the report gives 531 flops``; a floating link:
       ``FAIL chain 2: unknown value 'x' at cycle 530``; a missing netlist
       fails too
   * - flat timing
     - ``make flat_sta``
     - run ``top-route-15``: FAIL in one of six sessions, func at SS:
       setup -4.4 ps from ``ring_in_valid`` to the clock gate of
       ``u_ring_stage1`` and -3.8 ps at ``ring_in_data[291]`` (the same
       budget reference as below); hold at FF +0.8 ps in func and +3.1 ps
       in shift mode, inside the tiles. Run ``top-route-13`` (both levels
       from a clean checkout): FAIL in one of six sessions, func at SS: setup -6.9 ps from ``ring_in_valid``
       to the clock gate of ``u_ring_stage1`` and -0.3 ps from ``u_axi`` to
       ``u_regs`` (flat timing counts the port budgets from a register that
       may sit in a tile, sign-off with the tiles as views from one of the
       top's own); hold at FF +1.3 ps in func and +2.2 ps in shift mode.
       Run ``top-route-10`` (both levels from a clean checkout): FAIL in
       three of six sessions. Setup at SS -60.9 ps on the tiles' scan inputs
       (func, ``scan_in[30]`` to tile 7's first flop of a chain); hold at FF
       -4.0 ps in func and shift mode, on the two endpoints that sign-off
       lists; hold +6.3 ps at SS and +4.2 ps at TT. Run ``top-route-8``
       (both levels from a clean checkout): FAIL in all six sessions, on hold at the history units' read registers (-13.5 ps
       at SS, -13.8 ps at FF) and at SS in func mode on the tiles' scan
       inputs (-59.5 ps). Run ``top-route-7`` with the tile of
       ``tile-route-10``: FAIL in five of six sessions. Setup at SS -64.3 ps on three tiles' scan inputs
       (func); hold at FF -10.3 ps (func) and -11.0 ps (shift), at TT -4.9
       and -6.1 ps, on the ring inputs into ``u_ring_stage1``; shift at SS
       passes. Run ``top-route-2`` with the tile of ``tile-route-3``: FAIL in all six
       sessions. Setup at SS -154.6 ps (the east tiles' scan outputs, review
       W7); hold at FF -26.9 ps in func and -29.4 ps in shift mode, at the
       tiles' codeword inputs (review W6)
     - a missing tile netlist: ``flat_sta func SS: FAIL, missing
       build/rsd_tile/6_final.v``; the placed top without a clock tree:
       ``FAIL, negative or missing: setup, hold``
   * - tile views against flat timing
     - ``make -k -j2 view_flat``
     - run ``top-route-15``: FAIL in all six sessions, on the tiles'
       outputs alone (947 pins over 10 ps at SS in func mode, 18 at FF):
       their hold reads up to 28.9 ps loose at SS (``u_tile1/scan_out[3]``)
       and 14.1 ps at FF; the inputs agree within 8.9 ps. Run
       ``top-route-13``: FAIL in all six sessions, on the tiles'
       outputs alone (956 pins over 10 ps at SS in func mode, 18 at FF):
       their hold reads up to 29.7 ps loose at SS (``u_tile1/scan_out[3]``)
       and 15.3 ps at FF. The inputs agree within 7.7 ps (see Derates in the
       views). Run ``top-route-10``: FAIL in all six sessions. The views read the
       2,560 ``cw_data`` pins 6.7 to 23.1 ps looser than flat timing on
       setup and 7.9 to 21.8 ps on hold, and ``u_tile7/scan_in[2]`` at
       +1.8 ps where flat timing reads -60.9 ps (see Tile views against flat
       timing)
     - the top's SPEF missing: ``view_flat func SS: FAIL, missing
       .../rsd_top/6_final.SS.spef``; the tile's FF view read as its SS
       view: ``largest setup disagreement on an output +270.9 ps at
       u_tile7/hist_valid (view 338.1, flat 67.2 ps)``, 3,696 pins over
       10 ps (every output), exit 1
   * - floorplan and scan targets
     - ``make place-BLOCK`` (``scripts/check_block.tcl``)
     - PASS at the top after placement, with eight traced chains of 1,029
       (seven on ``clk``) and 72 flops (``axi_clk``)
     - one SI pin disconnected: ``check chains: FAILED, 8 chains of 1029,
       1029, 735, ...; 6981 of 7275 scan flops on chains, chain 34 ends at ''``;
       the top's floorplan of run ``top-cts-3``, with the tiles' scan ports
       still on the west edge, against the pin sides that review W7 set:
       ``check top_pin_sides: FAILED, ... scan_in[0] not on the north edge
       over u_tile0``
   * - clock tree targets
     - ``scripts/check_clock.tcl`` at SS and FF; ``make check_clock`` runs
       it on the final top with its extracted parasitics
     - on the final top of run ``top-route-15`` (``make check_clock``): tap
       spread 16.0 ps at SS and 16.1 ps at FF (exit 1 at both corners);
       ``axi_clk`` +9.6 ps from ``u_regs`` at SS and -25.5 ps at FF (over
       20 at FF); the clk registers -26.9 to +24.6 ps at SS and -16.1 to
       +17.3 ps at FF, every tile's port registers (worst 26.8 ps, tile 4
       at SS), both ring stages and the SRAMs pass. On the final top of
       run ``top-route-13`` (``make check_clock``): tap
       spread 17.7 ps at SS and 14.9 ps at FF (exit 1 at both corners);
       ``axi_clk`` +2.5 ps from ``u_regs`` at SS and -24.1 ps at FF (over
       20 at FF); the clk registers -25.4 to +28.3 ps at SS and -14.1 to
       +18.0 ps at FF, every tile's port registers (worst 22.4 ps, tile 6
       at SS), both ring stages and the SRAMs pass. On the final top of
       run ``top-route-10`` (``make check_clock``): tap
       spread 24.8 ps at SS and 19.6 ps at FF, 318 registers outside 30 ps
       of the mean at SS and 246 at FF (exit 1 at both corners); every
       tile's port registers (worst 28.1 ps, tile 7 at SS), both ring
       stages, the SRAMs and ``axi_clk`` (-3.5 ps at SS, -17.6 ps at FF)
       pass. On the final top of run ``top-route-8`` (``make check_clock``): tap
       spread 18.5 ps at SS and 18.3 ps at FF, 246 registers outside 30 ps
       of the mean at SS and 248 at FF, ``axi_clk`` +22.7 ps from ``u_regs``
       at SS (exit 1 at both corners); every tile's port registers pass. On
       the final top of run ``top-route-7``: tap spread 8.5 ps at SS and
       8.2 ps at FF; at SS tile 2's worst port
       register is 31.5 ps from the tile's registers (limit 30, exit 1), and
       every other item passes at SS and FF. Before that: tap spread 5.5 ps
       at SS and 7.1 ps at FF on a trial tree over an
       earlier top placement; the trial failed three items (two tiles' port
       registers 21 to 24 ps early on average against 20, ``axi_clk`` 29.7 ps
       from ``u_regs``), which the balancing then addressed; on the tree of
       run ``top-route-5``, tap spread 2.5 ps at SS and FF, five tiles' port
       registers 22.0 to 26.8 ps early on average at SS, and ``axi_clk``
       24.4 ps before ``u_regs`` at FF (exit 1). Since commit dca17a2 the
       check reads the tile's internal latency from the latency file that
       the tile's views stage writes (294.4 ps at SS for the tile of run
       ``tile-route-8``, where the view's setup had given 161.9 ps), and
       on a global route's database it takes the routes from the saved
       guides: on the tree of run ``top-route-6`` at SS, tap spread 2.5 ps,
       the eight tiles 24.4 to 31.4 ps late against their port registers
       (exit 1); on the global route of run ``top-route-5``, tap spread
       34.3 ps and 964 registers outside 30 ps (exit 1)
     - two buffers put in front of column 3's tap: tap spread 59.9 ps, 1,418
       registers outside 30 ps, exit 1; a tile view without its latency
       file (the build folder of run ``top-route-5``): ``no latency file
       build/rsd_tile/views/rsd_tile_SS.latency beside the tile's view``,
       exit 1. The SRAM item (each SRAM between its lead and the registers'
       mean) on a trial tree of run ``top-route-7`` with the SRAMs still on
       the register leaves: ``check srams: FAILED, ... u_history6.u_sram.u_ram
       +10.2 ps``, exit 1 (that line's range also took in the last tile's
       port-register offsets, a fault of the check that is now mended).
       With the tile's latency read at the midpoint of early and late, as
       the top's arrivals are, the first tree of run ``top-route-7`` at SS
       gave the tiles' port registers 4.0 to 18.1 ps before the tiles'
       registers on average (tile 5's worst register 31.1 ps, over 30;
       exit 1), where the late figure alone gave 24.7 to 37.0 ps on the
       trial tree.
   * - hand-off SDC
     - ``make views-rsd_top`` (``flow/scripts/views_sdc.tcl``)
     - run ``top-route-15``: six files, each read back on the views'
       netlist with every one of the 4,834 ports within 0.005 ps (11 min).
       Run ``top-route-10``: six files, func and shift at SS, TT and FF,
       each read back on the views' netlist with every one of the 4,834
       ports within 0.005 ps of the slack that the project's SDC gives it
       (7 min 48 s)
     - the func SDC without its ``ring_in_*`` budgets: ``views_sdc: rsd_top
       func SS: FAIL, ring_in_valid has no min input delay, so its budget
       cannot be resolved``; a written SDC with the ``cw*`` max input delay
       10 ps lower: ``FAIL, slack differs by 10.004 ps at cw7_data[76]``
   * - view read-back
     - ``make readback``
     - run ``top-route-15``: the abstract and each corner's Liberty agree
       on all 4,836 pins and link around the wrapper; the input arcs
       within 6.9 ps of flat timing with derates (``cw2_rank[1]``, SS), the
       clock to output up to 59.1 ps late and 90.9 ps early
       (``scan_out[18]``, ``scan_out[3]``, SS, derated). Run
       ``top-route-13``: the abstract and each corner's Liberty agree
       on all 4,836 pins and link around the wrapper; with the derates now
       in the input arcs, setup and hold at the inputs differ from flat
       timing by at most 6.9 ps at SS (``cw5_rank[1]``) with the project's
       derates; the clock to output, which holds none, differs by up to
       58.9 ps late and 90.0 ps early (``scan_out[5]`` and ``scan_out[7]``,
       SS, derated). Run ``top-route-10``: the abstract and each corner's Liberty agree
       on all 4,836 pins and link around the wrapper; against flat timing
       with the project's derates the Liberty's arcs differ by up to
       159.3 ps (SS, setup at ``scan_en``), since ``write_timing_model``
       leaves the derates out; without them only the tiles' 32 scan inputs
       differ by more than 5 ps at inputs (up to 57.8 ps at SS), the late
       clock to output by at most 8.2 ps, and the early clock to output,
       which the view does not hold apart, by up to 42.2 ps (5 min 25 s)
     - a Liberty without the pin ``cw0_data[7]``: ``readback SS: FAIL,
       cw0_data[7] is in the abstract and not in the Liberty (1 in all)``;
       without ``ring_in_valid``: ``FAIL, read_liberty: 1 warnings``
       (ORD-2002)
   * - bump map
     - ``scripts/bumps.py``
     - 42 VDD and 39 VSS bumps, each fed at points along the M9 straps under
       its 16 um pad
     - the grid before the M9 straps were widened: ``the M9 strap at x =
       3.270 um is 1.600 um wide``, exit 1
   * - static drop estimate
     - ``BLOCK=rsd_top BUILD_DIR=build/rsd_top STAGE=3_place openroad -exit
       scripts/ir_estimate.tcl``
     - on the top's placement with the bump map, input activity 0.2 and the
       tile's sign-off power: 2.25% VDD and 1.88% VSS, worst between column
       1's two SRAMs; after the tree of run ``top-route-5`` (rows cut beside
       the macros), 1.98% VDD and 2.34% VSS, and 3.68% VDD in the row on a
       tile's edge for the floorplan of run ``top-route-4``
     - the bump map missing, or without ``sources.VSS``: exit 1
   * - ECO stage
     - ``make eco-BLOCK`` (``flow/scripts/eco.tcl``)
     - on the routed tile (run ``tile-route-3``) at a 5 ps hold margin:
       ``eco: nothing to fix, worst hold 6.5 ps at FF, worst setup 18.0 ps at
       SS``; with a 25 ps margin forced, 428 hold buffers went in and the
       detailed route stopped with DRT-1231, and its fallback (all signal
       nets routed again) was stopped unfinished. On the routed top of run
       ``top-route-7`` (a trial in a folder of its own, 4 threads) it read
       hold -11.2 ps at FF on 70 endpoints under the margin and setup
       -30.5 ps at SS on 14; the setup repair stopped with a segmentation
       fault in buffer removal, which the stage now leaves out; without it,
       15 cells were resized, and the detailed route of their 30 nets ran
       its first pass over the whole top for over an hour.
     - an empty build folder: ``eco: session 5_route.extract failed``; a
       repair session without its SPEF: ``eco: .../5_route.FF.spef is
       missing``, exit 1

The scan check builds cell models from the kit's Liberty with Yosys and
writes the clock gate's model by hand. Icarus runs the tile, so an unknown
value shows. The top runs in Verilator, which has two states, so there an
unknown value can only show as a mismatch. Flat timing first ran on a
stand-in (the routed tile and a placed top without a tree), where it failed
as it must. On the first routed top (run ``top-route-2``) it fails on the
misses that reviews W6 and W7 describe. On run ``top-route-7`` it passes in
shift mode at SS and fails in the other five sessions; on run
``top-route-8`` it fails in all six, on the hold misses that review W15
describes.

Tile views against flat timing
------------------------------

The top reads each tile as its Liberty view, in which an input carries
scalar setup and hold constraints and an output a delay table over load.
``make view_flat`` measures that model against the tile's netlist at every
pin of the eight tile instances. For each mode and corner one sta session
times the top with the tile's view of the corner, and a second one times it
flat, with the tile's final netlist and a copy of its SPEF in each instance.
Both read the top's final netlist, SPEF and SDC as flat timing does. A pin's
figure is the worst setup and hold slack of the paths through it. The
disagreement is the view's slack less the flat one, so a positive figure
means that the view is optimistic.

With the view a tile pin is a leaf pin and has a slack of its own. Flat,
OpenSTA gives a hierarchical pin no slack, so an input takes the worst slack
of its loads inside the tile and an output that of its loads outside. A
pin's slack leaves out the clock reconvergence credit that a path report
adds (47.0 ps of hold into ``u_tile1/rst_n`` at SS in run ``top-route-10``),
so both sessions time without it. The credit is the same in both, because
they share the clock path up to the tile's clock pin, but the slacks in the
check's lines read low on paths between registers and are not the design's
timing. Each session times every pin without a slack, and the worst pin of
each bus on each check, again with ``find_timing_paths -through`` and stops
if the two differ by more than 0.1 ps. A call takes about 0.1 s flat on that
run, so every pin this way would add about 12 minutes to a session.

A pin fails when its two slacks differ by more than 10 ps on either check,
or when only one session times it. 10 ps is the hold margin that the top's
tree and the swaps keep, so a larger error can pass a pin with the views
that misses flat. The clock pins, the VDD and VSS pins that the view lists
and the netlists leave open, and the pins that neither session times
(``scan_en``, ``rec_fix_pos[0]`` and ``rec_fix_pos[18]`` of every tile) are
listed and not compared. The flat session writes every pin's pair to
``build/checks/view_flat/MODE.CORNER.pairs.txt``.

On run ``top-route-10`` every session fails. That run's tile views were
written before their inputs were timed at 20 ps of slew (commit eca7b7e).
The table gives the largest disagreement of each kind and the pins over 10
ps.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - inputs, setup (ps)
     - inputs, hold (ps)
     - outputs, setup (ps)
     - outputs, hold (ps)
     - pins over 10 ps (inputs, outputs)
   * - func, SS
     - +70.2, ``u_tile1/scan_in[1]``
     - -35.9, ``u_tile7/scan_in[2]``
     - +9.2, ``u_tile5/hist_rank[1]``
     - +23.2, ``u_tile2/scan_out[3]``
     - 2,712, 222
   * - func, TT
     - +58.4, ``u_tile7/scan_in[1]``
     - -21.7, ``u_tile7/scan_in[2]``
     - +8.9, ``u_tile5/hist_rank[1]``
     - +13.4, ``u_tile1/scan_out[3]``
     - 2,712, 16
   * - func, FF
     - +50.2, ``u_tile7/scan_in[2]``
     - +16.2, ``u_tile2/cw_rank[1]``
     - +12.2, ``u_tile5/hist_rank[1]``
     - +9.8, ``u_tile3/scan_out[3]``
     - 2,712, 1
   * - shift, SS
     - +71.4, ``u_tile1/scan_in[1]``
     - -39.8, ``u_tile7/scan_in[2]``
     - -9.2, ``u_tile5/rec_rank[4]``
     - +27.1, ``u_tile2/scan_out[3]``
     - 2,712, 940
   * - shift, TT
     - +62.7, ``u_tile7/scan_in[1]``
     - -27.3, ``u_tile7/scan_in[2]``
     - +8.9, ``u_tile5/hist_rank[1]``
     - +18.8, ``u_tile3/scan_out[3]``
     - 2,712, 66
   * - shift, FF
     - +54.9, ``u_tile7/scan_in[2]``
     - -16.2, ``u_tile7/scan_in[3]``
     - +12.2, ``u_tile5/hist_rank[1]``
     - +14.4, ``u_tile0/scan_out[3]``
     - 2,712, 17

Every timed input of every tile is over the bound in every session. At SS in
func mode the views give the 2,560 ``cw_data`` pins 18.7 to 22.0 ps more
setup slack and 17.9 to 21.8 ps more hold slack than flat timing, and at FF
6.7 to 8.4 ps and 12.5 to 14.2 ps. Both checks are loose by about half the
spread of the tile's own clock latency. Flat timing clocks the register of
``cw_data[100]`` in tile 3 242.4 ps after the tile's clock pin for setup and
280.7 ps after it for hold, at SS, and arcs that take one latency between
the two would read both checks about 19 ps loose.

The scan inputs differ most on setup, +43.9 to +70.2 ps at SS in func mode,
and their hold differs the other way, since the slow edge that the top's
wire brings to the pin also delays the early path inside the tile. In func
mode at SS flat timing misses setup on 39 tile inputs, 24 scan inputs and 15
codeword inputs (``cw_rank[1]`` of seven tiles, ``cw_rank[3]`` of six,
``u_tile7/cw_rank[5]`` and ``u_tile3/cw_first``). The worst codeword input
is ``u_tile3/cw_rank[1]`` at -26.1 ps, which the view reads at +4.8 ps.
These paths start at the top's ports, which take no reconvergence credit, so
their flat figures are the design's timing (``scan_in[30]`` and
``cw3_rank[1]`` give -60.9 and -26.1 ps in a path report as well). No tile
pin has negative setup slack with the views. The outputs agree within 12.2
ps on setup, and those over the bound are over it on hold (all 940 in shift
mode at SS).

The view session took 83 to 121 s and the flat one 297 to 357 s on 4
threads, and ``make -k -j2 view_flat`` took 22 minutes beside other runs on
the machine. Every session fails, so ``-k`` is needed for all six to run.

Derates in the views
~~~~~~~~~~~~~~~~~~~~

The codeword inputs' gap was the SDC's derates: ``write_timing_model``
writes the same Liberty with and without them (two sessions on the routed
tile of run ``top-route-11``, identical files), while the top derates only
the view's delay arcs, not its setup and hold values. Since commit 66870ac
the views stage raises each data input's setup and hold values by what the
derates take from its slack, per edge, with the input launched at its
clock's edge (``flow/scripts/views.tcl``). On the tile of ``top-route-11``
that is 18 to 29 ps at SS (340 inputs) and up to 16.6 ps at FF.

``scripts/view_flat.tcl`` with views so written, on the final top of run
``top-route-12`` (sessions outside make, func mode):

.. list-table::
   :header-rows: 1

   * - corner
     - inputs, setup (ps)
     - inputs, hold (ps)
     - outputs, setup (ps)
     - outputs, hold (ps)
     - pins over 10 ps (inputs, outputs)
   * - SS
     - -6.3, ``u_tile1/mark_device[0]``
     - +6.8, ``u_tile1/mark_device[3]``
     - -11.1, ``u_tile1/rec_rank[4]``
     - +28.6, ``u_tile3/scan_out[3]``
     - 0, 946
   * - FF
     - -5.4, ``u_tile1/mark_device[3]``
     - +5.4, ``u_tile1/mark_device[1]``
     - +13.5, ``u_tile5/hist_rank[1]``
     - +13.8, ``u_tile2/scan_out[3]``
     - 0, 18

The 2,560 ``cw_data`` pins now agree within -1.4 to +3.0 ps at SS. The
outputs still fail on hold: a Liberty output has one clock-to-output arc,
which ``write_timing_model`` fills with the late path, and the top's early
derate applies to that. At a 4 fF load on the tile alone at SS, without
derates, ``scan_out[3]`` arrives at 442.6 ps late and 411.9 ps early; the
view's early figure is 0.95 x 442.6 = 420.5 ps where flat timing reads
391.3 ps, 29.2 ps apart. One table cannot hold both figures, so the view
stays optimistic for hold at the tile's outputs by up to 29 ps at SS and
14 ps at FF, and flat timing (``flat_sta``) is the check that reads them.

The late and early figures differ at the same edge, without derates,
because OpenSTA times a late path with the larger and an early path with
the smaller value of each input pin's capacitance range in the kit's
Liberty. On the routed tile of run ``top-route-15`` alone at SS, with the
views' SDC and no derates, ``rec_fix_value[42]`` (one register and an
inverter) rises at 380.8 ps late and 365.8 ps early, and falls at 375.1 and
360.1 ps; the clock buffer ``input867`` drives 5.91 fF late and 5.33 fF
early. A trial not kept, on the final top of that run (view sessions of
``scripts/view_flat.tcl`` outside make, func mode, compared with the
check's flat pins): an early cell derate on the tile's view in the top's
SDC, ``set_timing_derate -early -cell_delay`` on ``*/rsd_tile``. At 0.90
the outputs' hold disagreements at SS run from -18.4 to +6.8 ps (54 pins
over 10 ps) and at FF from -15.2 to +1.6 ps (9 pins); at 0.92, -8.8 to
+15.6 ps at SS (16 pins) and -10.4 to +6.6 ps at FF (1 pin). Without it
they run from +5.3 to +28.9 ps at SS, wider than the 20 ps that the bound
allows, so no single factor passes every output. The outputs' setup
disagreements, -16.5 ps at ``u_tile3/rec_rank[4]`` at SS (view
pessimistic, 8 pins over 10 ps) and +11.6 ps at ``u_tile5/hist_rank[1]``
at FF (view optimistic, 2 pins), do not depend on that derate.
