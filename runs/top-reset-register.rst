Top placement with the reset register and the inverted stores
=============================================================

Run ``top-reset-place``: ``make place-rsd_top THREADS=4`` on the RTL with the
core reset register, the new AXI handshake and the area changes below, with
the tile's views from its placed database (``tile-c2-place``). Timing is at SS
with placement parasitics and ideal clocks. In func mode ``scan_en`` and
``test_mode`` are held at 0, as sign-off holds them.

Cause
-----

The trial run ``top-place`` missed by 130.7 ps. Its worst paths started at
the west edge: ``scan_en`` to tile 7 (-130.7 ps), ``rst_n`` to tile 7
(-96.1 ps) and ``rst_n`` into the request logic of the registers (-67.8 ps).
An input with a 444.5 ps budget cannot cross 500 um of the spine and a tile's
input logic in the rest of the cycle. The flow also timed ``scan_en`` in func
mode at the full clock rate, which sign-off never does.

The same run's own logic was 48,983 cells against the bar of 48,000. A netlist
count by the register behind each inverter showed 1,152 inverters on the ring
(second stage and output) and about 2,000 on the history write buffer, all
because the scan flop has only a QN output.

Fix
---

- ``rst_n`` is registered once at the west end and every unit on ``clk``
  takes that copy, so the core acts one cycle after the pin (review row W4,
  specification section Resets).
- The AXI request and response toggles, which had no reset, are replaced by a
  request pulse and a held flag that only the core reset clears (review
  row W5).
- The ring's second stage and the history write buffer store the complement,
  and the leak subtractor is written as a Sklansky prefix. The subtractor was
  proved equal to the plain saturating subtract with a Yosys SAT proof.
- The flow holds ``scan_en`` and ``test_mode`` at 0 for setup repair and for
  the reports in func mode. Hold repair still sees them free.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - top-place
     - top-reset-place
   * - WNS at SS (ps)
     - -130.7
     - 0
   * - worst setup slack (ps)
     - -130.7
     - +17.1
   * - TNS (ps)
     - -13,400
     - 0
   * - worst hold slack, ideal clocks (ps)
     - not recorded
     - +8.6
   * - sign-off size, cells without buffers and ties
     - 48,983 (bar 48,000)
     - 42,940
   * - synthesized cells of the block's own
     - 51,497
     - 45,528
   * - placed design area (um2)
     - not recorded
     - 81,902 (74% of the core)

From ``build/rsd_top/reports/3_place.func.SS.paths.txt``::

    from unit          to unit            paths failing worst ps depth bufs cell ps wire ps wire um
    port               u_history3             1       0     17.1     6    6   250.9   119.1   479.6
    u_history7         u_history7            57       0     17.7    24    7   716.5    25.5   155.0
    u_axi              u_regs                15       0     21.0    17    5   678.1    56.9   236.7

The history update stage now ends at +17.7 ps, with 24 levels. The size
figure is from ``signoff run signoff/rsd_top.toml --only size``: ``42940 cells
(at most 48000), buffers and ties aside``.

The bench passes with the same figures (1000 codewords per kcycle, record
latency 14 to 14, ring latency 2 to 2), coverage is 401 of 401 lines and 139
of 139 branches, and mutants are 28 of 30 over all modules and 20 of 20 in
control logic. The survivors are mutant 6 (a configuration write repeated one
cycle later, which no output shows) and mutant 17 (a trial decoder of a
candidate that the correction rules never accept, review row W3).

Not checked here: the tree, routing and the fast corner. The scan chains were
stitched in this run (seven chains of 1,029 flops on ``clk`` and one of 72 on
``axi_clk``) and traced by the flow's own check.
