Integration notes
=================

``rsd_top`` is placed in the chip as one hard block of 528.174 x 211.140 um
in ASAP7. It holds eight decode tiles in two rows of four, one per DDR5
channel, and a spine between the rows with the eight history units and
their SRAMs, the fabric ring's two stages and the AXI4-Lite registers.
Codewords arrive and records leave on the north and south edges, straight
over the tile of their channel. The ring crosses from the west edge to the
east edge, and the clocks, resets, test pins and AXI4-Lite port are on the
west edge. Behaviour at the ports is in the interface note, and the
floorplan behind these figures is in the floorplan note.

The released layout is that of run ``top-route-15`` (release 1.1), the
RTL with the history unit's LEAK fix. The clock table, the hand-off SDC
table, the scan chains, the supply figures and the read-back table were
measured on it. The pins, outline and budgets are those of the
floorplan and SDC, unchanged since run ``top-route-10``. One view limit
below is illustrated by figures of run ``top-route-10``, which names
them. Figures that rest on the SRAM's Liberty are estimates, since the
kit's ``fakeram7_64x256`` has a typical view alone, which every corner
reads with a 10% derate.

Pins
----

Signal pins are 0.024 um wide and reach 0.24 um into the block from its
edge. The coordinates below are pin centres from the abstract, with the
origin at the block's lower left corner.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - placement
   * - north
     - M5
     - ``cw0_*`` to ``cw3_*``, ``rec0_*`` to ``rec3_*`` (1,736), scan
       chains 0 to 15 (32)
     - over tiles 0 to 3, as in the channel table below
   * - south
     - M5
     - ``cw4_*`` to ``cw7_*``, ``rec4_*`` to ``rec7_*`` (1,736), scan
       chains 16 to 31 (32)
     - over tiles 4 to 7, at the x of the north row
   * - west
     - M4
     - AXI4-Lite, clocks, resets, test, chains 32 to 39, ``ring_in_*``
       (721)
     - y = 65.388 to 145.740 um, as in the west edge table below
   * - east
     - M4
     - ``ring_out_*`` (577)
     - y = 65.388 to 130.140 um, each bit at the y of its ``ring_in_*``
       bit

.. list-table::
   :header-rows: 1

   * - channel (tile)
     - edge
     - ``cw<c>_*`` and ``rec<c>_*``, x (um)
     - scan chains, x (um)
   * - 0, 4
     - north, south
     - 3.660 to 122.748
     - 4c to 4c+3: 61.212 to 65.964
   * - 1, 5
     - north, south
     - 137.580 to 256.668
     - 195.132 to 199.884
   * - 2, 6
     - north, south
     - 271.500 to 390.588
     - 329.052 to 333.804
   * - 3, 7
     - north, south
     - 405.420 to 524.508
     - 462.972 to 467.724

Within a channel the codeword and record pins are interleaved, each at the
x of the tile pin that it feeds.

.. list-table::
   :header-rows: 1

   * - west edge, north to south
     - y (um)
   * - ``s_axi_*`` (122)
     - 132.252 to 145.740
   * - ``axi_clk``, ``axi_rst_n``
     - 132.108, 132.012
   * - ``scan_in[39:32]``, ``scan_out[39:32]``
     - 130.224 to 131.928
   * - ``ring_in_data[575:288]``
     - 98.076 to 130.140
   * - ``ring_in_valid``, ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
     - 97.980, 97.884, 97.740, 97.644, 97.548
   * - ``ring_in_data[287:0]``
     - 65.388 to 97.404

Some pins carry nothing. These inputs are never read: ``s_axi_awprot``, ``s_axi_arprot``, ``s_axi_awaddr[1:0]``,
``s_axi_araddr[1:0]`` and ``s_axi_wdata[31:12]``. These outputs are always
0: ``s_axi_bresp[0]``, ``s_axi_rresp[0]``, ``s_axi_rdata[18]``, ``[19]``,
``[21]``, ``[23]``, ``[24]``, ``[26]``, ``[27]``, ``[29]`` and ``[31]``, and
``rec<c>_fix_pos[0]`` and ``rec<c>_fix_pos[18]`` of every channel. The
Liberty views have no arcs on these 57 pins.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - pin
     - tree inside the block
     - mean arrival at the registers, SS / TT / FF (ps)
   * - ``clk``
     - 889 ps (1.125 GHz)
     - west, y = 97.884 um
     - a trunk along the spine's centre line to an H-tree with six tap
       points (the four columns and the two ring stages)
     - 783.7 / 599.2 / 491.2 late, 691.1 / 528.8 / 433.9 early
   * - ``axi_clk``
     - 1778 ps
     - west, y = 132.108 um
     - a root buffer by the pin and a leaf tree at the west end, delayed to
       meet the ``clk`` registers of ``u_regs``
     - 767.9 at SS over its 72 registers, midway between early and late,
       against 759.5 for the 7,107 ``clk`` registers

The ``clk`` figures are the mean over the block's 7,195 registers, which the
views stage writes beside each Liberty view (``rsd_top_<corner>.latency``),
without a driver on the clock pin. The ``axi_clk`` figures come from the
own clock check. The Liberty's clock pins load the chip's tree with 4.7 fF
(``clk``) and 2.4 fF (``axi_clk``) at SS.

``axi_clk`` must be ``clk`` divided by two outside the block, with its
rising edges on every other rising edge of ``clk`` at the pins. The block
times the two as one synchronous system. AXI requests cross into the
``clk`` domain and responses come back without a synchronizer. Both clocks
are defined from time 0 with no offset, so any skew between the two pins is
taken from those paths. In the released layout (run ``top-route-15``) the
own clock check reads the ``axi_clk`` registers 9.6 ps after those of
``u_regs`` at SS and 25.5 ps before them at FF. The target is 20 ps, so
the layout misses it at FF.

Resets
------

Both resets are active low and synchronous to their own clock, and each
may be asserted alone.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - asserted alone
   * - ``rst_n``
     - ``clk``
     - Registered once at the west end, so the core follows the pin one
       cycle late. With the pin low in cycles n to m, no record or ring beat
       leaves from cycle n+2 until new ones come out, codewords and beats in
       cycles n+1 to m+1 are ignored, and lines in flight are dropped
       without being counted. The history of every rank reads zero,
       ``THRESHOLD``, ``INCREMENT``, ``LEAK`` and ``DROP<c>`` return to their
       reset values, and every access that the core holds is answered
       SLVERR.
   * - ``axi_rst_n``
     - ``axi_clk``
     - The slave drops ``s_axi_bvalid`` and ``s_axi_rvalid`` and holds its
       ready outputs low. The core keeps running and no configuration or
       history changes. An access already handed to the core completes
       there and its response is discarded, and the ready outputs stay low
       after the reset until it has.

At power-up both resets must be low together for at least two ``clk``
cycles. Every valid and ready output is defined once both have risen. The
cycle-by-cycle rules are in the interface note, Resets.

Port budgets
------------

Each budget is the part of the cycle that the chip may use outside the
block, counted from the mean clock arrival at the block's registers. Every
minimum delay is 0. The budgets assume a ``BUFx2_ASAP7_75t_L`` driving each
input, 4 fF on each output and 10 fF on ``ring_out_*``.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - func, input / output (ps)
     - shift (ps)
   * - ``cw*`` in, ``rec*`` out
     - ``clk``
     - 400 / 355
     - 2500
   * - ``ring_in_*`` in, ``ring_out_*`` out
     - ``clk``
     - 445 / 445
     - 2500
   * - ``rst_n``, ``scan_in[38:0]`` in, ``scan_out[38:0]`` out
     - ``clk``
     - 444.5 / 444.5
     - 2500
   * - ``scan_en``, ``test_mode``
     - ``clk``
     - held at 0
     - held at 1
   * - ``s_axi_*``
     - ``axi_clk``
     - 890 / 890
     - 2500
   * - ``axi_rst_n``, ``scan_in[39]`` in, ``scan_out[39]`` out
     - ``axi_clk``
     - 889 / 889
     - 2500

The hand-off SDC gives the same budgets as plain delays from the clock
pins, so it counts the block's clock latency at one register near the mean
(``clk`` at a register of ``u_ring_stage2``, ``axi_clk`` at one of ``u_axi``
at SS, run ``top-route-15``). Func mode:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` register, early / late (ps)
     - ``cw*`` input, min / max (ps)
     - ``rec*`` output, min / max (ps)
     - ``axi_clk`` register, early / late (ps)
   * - SS
     - 710.2 / 807.9
     - 710.21 / 1207.92
     - -710.21 / -452.92
     - 722.5 / 813.8
   * - TT
     - 541.8 / 614.6
     - 541.80 / 1014.56
     - -541.80 / -259.56
     - 533.1 / 599.4
   * - FF
     - 443.1 / 501.8
     - 443.07 / 901.78
     - -443.07 / -146.78
     - 421.5 / 473.1

The register arrivals count the ``BUFx2_ASAP7_75t_L`` that drives each
clock pin in the SDC. In shift mode fewer registers are clocked, and the
``clk`` register sits at 713.6 / 807.1 ps at SS.

Abutment
--------

Each channel's read path delivers its codewords to ``cw<c>_*`` over tile c,
one codeword a cycle with no ready signal, a line as two codewords in
consecutive cycles. The records leave on ``rec<c>_*`` at the same edge to
the channel's read buffer, exactly 14 cycles after the line's second
codeword, against the 16 that the read buffer allows. Every codeword and
record port has a buffer of its own in the block's edge strip, at the x of
its tile pin, within the channel's x range above.

The ring enters from the upstream ring stop on the west edge and leaves to
the downstream stop on the east edge, each bit of ``ring_out_*`` level with
its ``ring_in_*`` bit. A beat leaves exactly two cycles after it arrived,
and every beat is accepted. Stage 1 registers the inputs at x = 124.254 to
136.080 um and stage 2 drives the outputs from x = 392.094 to 403.920 um.
``ring_out_data`` is unspecified in a cycle without ``ring_out_valid``.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. Its pins are the M9 straps,
73 for each net, 2.0 um wide and 7.2 um apart, running the full height of
the block (y = 0.261 to 210.879 um). The first ``VSS`` strap starts at
x = 2.27 um and the first ``VDD`` strap at x = 5.87 um.

The drop analysis assumes bumps on M9, one for each rail every 50 um and a
``VDD`` and a ``VSS`` bump over each SRAM pair, 42 ``VDD`` and 39 ``VSS``
bumps in all. Each is modelled as 9 points 2 um apart along the straps
under its 16 um pad. This bump map is an assumption of the block and must be matched
by the chip's package plan.

The 3% static drop allowed from a bump to a cell is shared between the
levels as 2.5% for the top, counted from its M9 pins, and 0.5% for the
tile, counted from its M6 supply pins. The sum of the two sign-off figures below,
1.06%, bounds the drop from a bump to a tile's cells.

.. list-table::
   :header-rows: 1

   * - level
     - limit
     - static drop
     - run
   * - top
     - 2.5%
     - 0.99% (6.3 mV) at sign-off, an estimate. The flow's own estimate
       gives 2.02% on ``VDD`` and 2.06% on ``VSS`` at an input activity of
       0.2.
     - ``top-route-15``
   * - tile
     - 0.5%
     - 0.069% at sign-off, 13.4 mW
     - ``top-route-14``

The top's figures count 3 mW in each SRAM and each tile at the 13.4 mW of
its own sign-off. The top draws 188.55 mW at SS at sign-off (run
``top-route-15``), an estimate.

Layers and keep-outs
--------------------

- The block uses M1 to M9. Signals are routed on M2 to M7 and the clock on
  M4 to M7. M8 and M9 carry only the supply grid.
- The abstract obstructs M1 to M9 and the threshold-voltage layers over the
  whole outline, so no chip wire may cross the block. Signal pins are
  reached at the edges, on M5 from the north and south and on M4 from the
  west and east, and the supply from the M9 straps.

Scan
----

The block has 40 chains. ``scan_en`` also enables every clock gate in test,
and ``test_mode`` must be high through scan test, which keeps every SRAM
disabled. Shift runs at 5 ns on both clocks with the budgets above.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - ports
   * - 4c to 4c+3, tile c
     - ``clk``
     - 532, 532, 531, 531
     - over tile c, north (c = 0 to 3) or south (4 to 7)
   * - 32 to 38, top
     - ``clk``
     - 1,015 or 1,016
     - west
   * - 39, top
     - ``axi_clk``
     - 72
     - west

The shift simulation passes all 40 chains of the final netlist in 3,368
cycles (run ``top-route-15``). ``scan_en`` reaches every scan flop and clock gate through a long
buffer tree, and the SS view asks it 1,900 ps before the ``clk`` edge,
without derates. In func mode ``scan_en`` and ``test_mode`` must be held
at 0.

Views
-----

The hand-off views are written by ``make views-rsd_top`` into
``build/rsd_top/views``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``rsd_top.lef``
     - abstract: outline, signal pins, M9 supply pins, obstructions
   * - ``rsd_top_SS.lib``, ``rsd_top_TT.lib``, ``rsd_top_FF.lib``
     - timing model at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C)
   * - ``rsd_top_<corner>.latency``
     - the registers' mean clock arrival at that corner
   * - ``rsd_top.v``
     - final netlist, with ``rsd_tile`` and ``fakeram7_64x256`` as cells
   * - ``rsd_top.SS.spef``, ``rsd_top.TT.spef``, ``rsd_top.FF.spef``
     - parasitics. The three files are identical, one extraction.
   * - ``rsd_top.func.SS.sdc`` to ``rsd_top.shift.FF.sdc``
     - constraints for each mode and corner
   * - ``rsd_top.gds``
     - layout, with the tiles'

We hand off one SDC per mode and corner. The project's own SDC measures the
budgets at the registers' mean clock arrival with the sign-off command's
Tcl, which the chip team does not have. The hand-off files give the budgets
as plain delays from the clock pins, and the ``clk`` register near the mean
arrives at 807.9 ps at SS and 501.8 ps at FF, so a file holds for its own
corner alone. Each file
keeps the project's clocks, derates, drivers, loads and case analysis with
their comments, and names the script that wrote it in its first lines.
Before a file is kept, OpenSTA reads it back on ``rsd_top.v`` with the
corner's SPEF, and every port must keep the slack that the project's SDC
gave it. The largest change was 0.005 ps over the 4,834 ports (run
``top-route-15``). Timing the netlist also needs the tile's own Liberty
views and the kit's SRAM view.

The files also serve flat timing, with the tiles' final netlist and SPEF
in place of their views (each tile's SPEF read with ``-path``). Read the
SDC first and each SPEF once after it: in OpenSTA, a SPEF read a second
time with nothing timed between the two readings is added to the first,
which doubled the tiles' wire capacitance and read -190.3 ps of setup
inside every tile. Read so, the six files of run ``top-route-15`` meet
setup in every mode and corner (+0.6 ps at SS in func mode) and hold in
five; at FF in func mode one codeword input of tile 4 (``cw4_rank[1]``)
misses hold by 0.4 ps, and the next worst path meets it by 0.6 ps
(run record of ``top-route-15``).

The Liberty views have these limits:

- Setup and hold at the inputs hold the project's derates (5% on every
  cell and wire, 10% on the SRAMs): ``write_timing_model`` leaves them out,
  and the views stage raises each input's values by what they take from its
  slack. The clock-to-output arcs hold none, so the chip derates them when
  it times the view, as it does its own cells. On the top of run
  ``top-route-10`` timed with the tiles' views at SS, ``ring_out_valid``
  read 960.0 ps from the view, 962.8 ps without derates and 1011.0 ps with
  them.
- Each output has one clock-to-output arc, the late one, which a hold check
  at the receiving side also reads. The early paths are up to 39.4 ps
  faster at SS, 28.5 ps at TT and 22.6 ps at FF, before derates (read-back
  of run ``top-route-15``).
- Setup and hold at an input are single values, independent of the input
  slew. Clock-to-output follows the load alone (1.44 to 92.16 fF).
- Every arc counts the block's clock latency, so an input's setup is
  negative and its hold is about the latency (-340.7 ps and 605.6 ps at
  ``cw0_valid`` at SS, run ``top-route-15``).
- The tiles enter the top's view through their own views. With the tiles'
  netlists, flat timing places the window of their scan inputs earlier
  than the view does, by up to 50.5 ps for hold at SS (``scan_in[25]``,
  without derates, read-back of run ``top-route-15``).
- The sign-off command passes on the block (SIGNOFF PASS, run
  ``top-route-15``): setup +0.46 ps at SS and hold +5.3 ps at FF in both
  modes; slew and capacitance pass. The README gives the design's status.
- The tiles enter the view through their own, whose outputs hold one
  clock-to-output arc, the late path: hold at the tiles' outputs reads up
  to 28.9 ps loose at SS in the views against flat timing (run
  ``top-route-15``).

``make readback`` reads the views as the chip would: the abstract and the
Liberty in OpenROAD around a wrapper that places ``rsd_top``, then each
port's arcs against flat timing of the same netlists with the tiles' final
netlists and SPEF, one corner at a time. The table gives the largest
difference, the view's arc less the flat one, first with the project's
derates on the flat side and then without them (run ``top-route-15``). A
negative figure at setup or at the late clock to output, or a positive one
at the early clock to output, is an optimistic view.

.. list-table::
   :header-rows: 1

   * - corner
     - setup at inputs (ps)
     - hold at inputs (ps)
     - clock to output, late (ps)
     - clock to output, early (ps)
   * - SS
     - +6.6 (``cw2_rank[1]``), +88.1 (``scan_en``)
     - -6.9 (``cw2_rank[1]``), +50.5 (``scan_in[25]``)
     - -59.1 (``scan_out[18]``), -8.2 (``rec0_fix_valid[4]``)
     - +90.9 (``scan_out[3]``), +39.4 (``scan_out[3]``)
   * - TT
     - +6.2 (``cw2_rank[1]``), +68.6 (``scan_en``)
     - -6.3 (``cw2_rank[1]``), +37.6 (``scan_in[9]``)
     - -44.8 (``scan_out[18]``), -5.5 (``rec0_fix_valid[4]``)
     - +67.5 (``scan_out[3]``), +28.5 (``scan_out[3]``)
   * - FF
     - +5.5 (``cw2_rank[1]``), +56.8 (``scan_en``)
     - -5.4 (``cw4_rank[4]``), +30.3 (``scan_in[33]``)
     - -36.9 (``scan_out[18]``), -4.0 (``rec0_fix_valid[1]``)
     - +54.4 (``scan_out[3]``), +22.6 (``scan_out[3]``)

With the derates the input values agree within 6.9 ps; without them
every input differs, by the derates that its values now hold. The late
clock to output differs by more than 5 ps without derates at 24 outputs at
SS (15 at TT, none at FF). The views were written in func mode with the test inputs
free, so they time ``scan_en`` as data. The chip holds it at 0 in func
mode, where the figure at ``scan_en`` does not apply. None of the largest
differences has an SRAM on its path, so none is an estimate.
