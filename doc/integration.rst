Integration notes
=================

These notes are for the chip team that places ``rsd_top``. Ports, registers
and behaviour are in the interface note. The floorplan and its derived sizes
are in the floorplan note.

Clocks and resets
-----------------

- ``axi_clk`` must be divided from ``clk`` outside the block, with its rising
  edges on every other rising edge of ``clk``. The block times the two as
  one synchronous system and has no synchronizer between them.
- ``clk`` enters on the west edge and is distributed inside the block. The
  top's clock tree is not built yet, so no insertion delay is quoted here.
- ``rst_n`` and ``axi_rst_n`` must be asserted and released on edges of their
  own clocks by the chip's reset controller. Each may be asserted alone.
- The core registers ``rst_n`` once before using it, so it acts one ``clk``
  cycle after the pin (interface note, Resets).
- At power-up both resets must be low together for at least two ``clk``
  cycles. Only then is every control output of the block defined.
- Every input other than codewords, ring and AXI4-Lite has a budget of half
  its clock's period, counted from the mean clock arrival at the block's
  registers.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the block
     - edge
   * - ``cw<c>_*``
     - 400 ps input delay
     - north edge over tile c (c = 0 to 3), south edge over tile c (4 to 7)
   * - ``rec<c>_*``
     - 355 ps output delay
     - as ``cw<c>_*``
   * - ``ring_in_*``, ``ring_out_*``
     - 445 ps each
     - west and east edges, spine rows
   * - ``s_axi_*``
     - 890 ps against ``axi_clk``
     - west edge, spine rows
   * - other ports
     - half the period
     - west edge, spine rows

Drivers are taken as ``BUFx2_ASAP7_75t_L`` and loads as 4 fF (10 fF on the
ring). Every port has a buffer of its own inside the block.

Scan
----

The block has 40 chains: ``scan_in[4c+3:4c]`` and ``scan_out[4c+3:4c]`` are
tile c's four chains, ``scan_in[38:32]`` the top's seven chains on ``clk`` and
``scan_in[39]`` its chain on ``axi_clk``. ``scan_en`` is also the test enable
of every clock gate. ``test_mode`` must be high during scan test, which keeps
every SRAM disabled. The ports of tile c's chains are on the block's outer
edge over tile c (north for c = 0 to 3, south for 4 to 7); the top's chains
are on the west edge.

Power
-----

The top's grid is planned up to M9, with the tiles' supply pins on M6. The
IR-drop limit of 3% is shared as 0.5% for the tile, from its own pins, and
2.5% for the top, counting 3 mW in each SRAM. The analysis assumes a VDD and
a VSS bump over each SRAM pair and one bump per rail every 50 um elsewhere,
each modelled by source points along the M9 straps under its pad. That bump
map is an assumption of this block, to be confirmed by the chip's package
plan. No IR-drop figure has been signed off yet.

Status
------

The block is not signed off. Both levels are synthesized at full size and
placed, and the open items are listed in the project's pending list and run
records.
