Top trial netlist
=================

Run ``top-place``: ``make rsd_top`` at 8 threads, with the tile's views from
run ``tile-c2-place`` (122.094 x 63.180 um, ``CANDIDATES`` = 2).

Synthesis and size
------------------

The top's own logic synthesized to 51,497 cells (6,786 um2, 7,177 scan flops,
18 clock gates) besides its 16 macros. signoff's size check counts 48,983
cells without buffers and ties, against its bar of 48,000 (1.5 times the
32,000 planned)::

    FAIL  size         1 of 2 items passed, 34 s
            fail cells: 48983 cells (at most 48000), buffers and ties aside; 32000 planned

The statement of work estimates 16,000 cells of the top's own. Each history
unit holds 717 flops and maps to about 4,400 cells with the delay-oriented
mapping that its one-cycle update needs (3,670 with an area mapping, which
misses that stage by about 95 ps on one unit alone). The miss stands in the
pending list.

Floorplan
---------

The floorplan script places two rows of four tiles, the south row mirrored,
with 11.826 um channels, and the SRAM pairs on the spine's centre line with
facing pin edges. Every own check passed on the placed database::

    check outline: ok, die 528.174 x 211.140 um, 2.502:1 east-west, planned 2.5:1
    check tiles: ok, 8 tiles, north row R0 and south row MX, outer edges 2.16 um inside the block
    check channels: ok, widths 11.826 to 11.826 um, at most 12.0
    check srams: ok, 8 SRAMs, west MY and east R0 with facing pin edges, on the spine's centre line
    check ring_fences: ok, stage 1 at 25%, stage 2 at 75% of the width
    check top_pin_sides: ok, 1736 north, 1736 south, 785 west, 577 east pins

Placed timing
-------------

.. list-table::
   :header-rows: 1

   * - stage, mode, corner
     - WNS (ps)
     - TNS (ps)
   * - global placement, func, SS
     - -231.4
     - -37,973
   * - placement and repair, func, SS
     - -130.7
     - -13,400
   * - placement and repair, shift, SS
     - 0
     - 0

From ``reports/3_place.func.SS.paths.txt``::

    slack ps depth bufs cell ps wire ps wire um  path
      -130.7     7    7   213.5   197.8   589.4  scan_en -> u_tile7/scan_en
       -96.1     6    6   197.3   194.2   554.2  rst_n -> u_tile7/rst_n
       -70.8     9    8   251.1   201.1   491.5  rst_n -> u_history7.read_valid$_SDFF_PN0_/D
    u_history2 -> u_history2   6 failing   -30.5   21 levels

Most failing paths start at ``rst_n``, ``scan_en`` or ``test_mode``, which
enter on the west edge as the plan places them, arrive 444.5 ps into the
cycle (half the period) and must reach the far tiles, about 500 um away.
Buffered wire from these pins cost about 0.6 ps per um, so the slack crosses
zero about 310 um from the pins. A trial placement with the three pins on the
north edge over the middle channel met every path (worst +15 ps), but that
moves pins that the plan puts on the west edge and is not adopted without a
review of the plan. The fix to try first keeps the pins and gives the three
nets a trunk on the upper layers to the spine's centre, as the clock has,
with buffers placed by script. The history update stage misses by up to
31 ps at about 21 gate levels, and moves by some 30 ps between placements.

Not done in this run: power grid analysis, clock trees, routing and the
sign-off run of the top.

.. image:: img/rsd_top_place.png
