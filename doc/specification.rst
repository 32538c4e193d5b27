Toroweap-RSD specification
==========================

Toroweap-RSD decodes the chipkill Reed-Solomon code of a server processor's
eight DDR5 channels and keeps a per-rank history that marks failing
devices. It is one top level, ``rsd_top``, built in ASAP7 for a 1.125 GHz
core clock (889 ps). The top holds eight copies of the hardened decode tile
``rsd_tile``, one per channel, and a central spine with eight history units,
their SRAMs, the fabric ring's two pipeline stages and the AXI4-Lite
registers. Ports and registers are in the interface note, and the
floorplan and clock tree in the floorplan note.

Code
----

Each channel gangs two 40-bit subchannels of x4 devices, and a 64-byte line
arrives as two codewords of 320 bits. A codeword has 40 symbols of
GF(2^8), with field polynomial x^8+x^4+x^3+x^2+1 (0x11D) and alpha = 0x02.
Symbol i is bits 8i+7 to 8i of the codeword and has locator X_i = alpha^i.
The code has eight check symbols and generator roots alpha^0 to alpha^7,
so a valid codeword c satisfies S_j = sum_i c_i X_i^j = 0 for j = 0 to 7.
Symbols 0 to 7 are the check symbols and symbols 8 to 39 the data, as the
memory controller's encoder places them. The decoder itself does not depend
on that split. The distance is 9.

There are 20 devices. Device d holds symbols 2d and 2d+1 of both codewords
of a line.

Decoding
--------

Syndromes and scores
~~~~~~~~~~~~~~~~~~~~

For each codeword the syndromes S_0 to S_7 are computed. Erasing device d,
with locators X_a = alpha^(2d) and X_b = alpha^(2d+1), leaves six residual
(Forney) syndromes

    T_j(d) = S_(j+2) + s1(d) S_(j+1) + s0(d) S_j,   j = 0 to 5,

with s1(d) = X_a + X_b and s0(d) = X_a X_b. They are all zero when the
codeword's errors lie within device d. The score of device d is the number
of indices j for which T_j(d) is nonzero in either codeword of the line, so
it runs from 0 to 6.

A line hits device d when some syndrome of either codeword is nonzero and
device d scores 0. The distance of the code makes such a device unique. A
clean line hits nothing, because all 20 devices score 0 there.

Ranking and candidates
~~~~~~~~~~~~~~~~~~~~~~

The rank position of device d is the number of devices e with a lower
score, or with an equal score and e < d. All 190 pairs are compared. The
candidates are the devices at rank positions 0 to CANDIDATES-1, in that
order. The rank's mark (from the history) is valid when its valid bit is
set and its device is below 20. A valid mark takes the last candidate slot,
which keeps the comparison with the mark out of the first decoder stage. If
the mark was also ranked in an earlier slot, that slot's trial repeats the
mark's and the device ranked last is not tried. No record differs from that
of the plain rule, which replaces the last candidate only when the mark is
not among them. A correction without a further symbol needs the device that
scores 0, which always holds slot 0, and both slots of the mark decode
alike.

``CANDIDATES`` is a parameter of ``rsd_tile`` from 2 to 5. Throughput and
latency do not depend on it. We set it to 2 for these reasons:

- Under the correction rules below, a trial is accepted only for the mark
  or for the device that scores 0, which always ranks first (design review,
  row W3). A third slot would add a trial decoder whose result never
  reaches a record. Without a valid mark, slot 1 tries the device ranked
  second, and that trial is never accepted either.
- Each trial decoder costs about 5,600 cells. The tile synthesizes to
  26,515 cells with two candidates and 33,344 with three (runs
  ``tile-c2-place`` and ``tile-c3-place``), against the 28,000 that the
  statement of work estimates.
- With three candidates the placed tile missed setup by 40.4 ps before
  repair (run ``tile-c3-place``).

Trial decode
~~~~~~~~~~~~

Each candidate d gets a trial decode of each codeword, which erases
device d and looks for at most one further symbol in error:

1. If T_0 to T_5 are all zero, the trial succeeds with no further symbol.
2. Otherwise, if T_0 is nonzero, X = T_1 / T_0 is a locator alpha^e with
   e in 0 to 39 and e not 2d or 2d+1, and T_(j+1) = X T_j holds for j = 1 to
   4, the trial succeeds with a further symbol e of value
   Y_e = T_0 / (X^2 + s1 X + s0).
3. Otherwise the trial fails.

On success the erased symbols' values are

    Y_b = (S_1 + X_a S_0 + Y_e (X_a + X_e)) / (X_a + X_b)
    Y_a = S_0 + Y_e + Y_b

with Y_e = 0 and no term in X_e when there is no further symbol. A trial of
a line succeeds when it succeeds on both codewords.

Correction rules and record
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The record is chosen in this order:

1. All syndromes of both codewords are zero: status clean.
2. The mark is valid and its trial succeeds: corrected, class marked
   device, device = the mark. The marked device and at most one further
   symbol in each codeword are corrected.
3. Some candidate's trial succeeds with no further symbol in either
   codeword: corrected, device = the first such candidate in candidate
   order. The class is single symbol when exactly one of the four erased
   values (Y_a and Y_b of both codewords) is nonzero, and device otherwise.
4. Otherwise the line is uncorrectable.

Rule 3 covers any single-symbol error and any failure confined to one
unmarked device, because that device scores 0 and so always ranks first.
Rule 2 covers the marked device plus one further symbol per codeword, and
the mark is always a candidate. An accepted correction changes at most
three symbols of a codeword, and two accepted corrections of the same
syndromes would differ by a codeword of weight six or less. With distance
9 they are equal, and the order above only fixes the reported class and
device.

The record's entries for codeword k are Y_a at symbol 2d (entry 0), Y_b at
symbol 2d+1 (entry 1) and Y_e at symbol e (entry 2), each valid only when
its value is nonzero. The field layout is in the interface note.

Tile pipeline
-------------

Cycles are counted from t, the cycle in which the line's second codeword
is on the input port. A stage "at t+n" is a register that holds its value
during cycle t+n.

.. list-table::
   :header-rows: 1

   * - stage
     - at
     - work
   * - input
     - t (first codeword), t+1 (second)
     - codeword registers at the outer edge, line framing
   * - syndrome
     - t+1, t+2
     - S_0 to S_7 of each codeword, one codeword per cycle
   * - score
     - t+3
     - residual syndromes of all 20 devices for each codeword, nonzero flags
       of the first codeword held and combined with the second's, scores
       and hit
   * - history request
     - t+3
     - ``hist_*`` registers, toward the spine
   * - rank
     - t+4 to t+6
     - 190 comparisons, rank positions, candidate steering
   * - mark
     - t+8
     - the mark from the spine, merged into the candidates
   * - trial decoders
     - t+9 to t+12 (first codeword), t+10 to t+13 (second)
     - ``CANDIDATES`` erasure-and-error decoders, each taking the line's two
       codewords in consecutive cycles
   * - result select
     - t+13
     - correction rules, record fields
   * - record
     - t+14
     - record registers at the outer edge

The record latency is therefore 14 cycles for every line, within the 16
that the read buffer allows, which leaves two cycles for later closure.
Lines may follow every second cycle, which is one codeword per cycle
(36 GB/s at 1.125 GHz and 32 bytes).

History and marks
-----------------

Each channel has a history unit in the spine with one 64 x 256 SRAM
(``fakeram7_64x256`` behind the wrapper ``sram_64x256``). Word r holds the
history of rank r:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 12d+11 to 12d (d = 0 to 19)
     - counter of device d
   * - 244 to 240
     - mark device
   * - 245
     - mark valid
   * - 255 to 246
     - zero

Update rule
~~~~~~~~~~~

Each line of rank r updates word r once, in line order:

1. Every counter is reduced by ``LEAK``, saturating at 0.
2. With a hit on device d, counter d is raised by ``INCREMENT``,
   saturating at 4095.
3. If ``THRESHOLD`` is nonzero, the mark's valid bit is clear and some
   counter is at or above ``THRESHOLD``, the lowest such device is committed
   as the mark. A stored mark with its valid bit set blocks commits even
   when its device is 20 or more, which only software can write.

The line's record uses the mark as it was before the line's own update. A
counter left above the threshold while a mark is set therefore commits on
the rank's first line after software clears the mark. ``THRESHOLD`` resets
to zero, which disables marking. Lines that arrive before software
programs it therefore cannot mark a healthy device.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - t+3
     - tile request register (``hist_valid``)
   * - t+4
     - spine input register. Its rank addresses the SRAM, which reads at
       the end of the cycle.
   * - t+5
     - SRAM read data
   * - t+6
     - read-data register. The word passes the forwarding mux and the
       update.
   * - t+7
     - write buffer and mark output register
   * - t+8
     - mark input register in the tile

A read always takes the SRAM port. The buffered word is written in the
first cycle without a read. Because requests are at least two cycles
apart, the write happens within two cycles of the buffer loading, and the
buffer never holds two words.

The buffer has two flags. ``pending`` says that its word is not yet written
and controls only the SRAM write. ``forward`` is set whenever the buffer
loads and cleared only by reset. The update stage takes the buffered word
in place of the read data whenever ``forward`` is set and the ranks match.
The buffer always holds the newest word of its rank, and each older word
is in the SRAM before any later read. A line therefore sees all earlier
updates of its rank. Forwarding on ``pending`` alone would fail. With a
second line of the rank two cycles later, the first line's word is written
at t+7, which clears ``pending`` before the second line updates at t+8 from
data read at t+6.

The SRAM powers up with random contents. Reset clears a 64-bit valid
vector in each history unit, and a word whose valid bit is clear reads as
zero. The first update of a rank sets its bit.

Pseudo-lines
~~~~~~~~~~~~

An AXI4-Lite access to a history field is carried out as a pseudo-line of
its rank in the same pipeline. A pseudo-line enters the spine input
register in a cycle P only when no line request is there in cycles P-1, P
and P+1, so the one-entry buffer still holds. The spine sees this ahead of
time from the tile's ``hist_ahead`` flag, which leads the request by two
cycles. A read takes the field from the update stage and writes nothing. A
write replaces the field in the update stage, in place of the leak,
increment and commit, and leaves through the write buffer. An access that
finds no slot within 8192 cycles is cancelled before it enters the
pipeline and answered SLVERR.

Fabric ring
-----------

The 576-bit ring crosses the spine west to east in exactly two cycles.
Stage 1 registers ``ring_in_*`` about a quarter of the block's width from
the west edge, and stage 2, a quarter from the east edge, drives
``ring_out_*`` directly. Stage 2 holds the beat's complement. The scan flop
has only a QN output, and storing the complement leaves no inverter on
either side of the stage.
Data flops load only on a valid beat, through a clock gate. Valid flops are
clocked every cycle and reset, since a valid flop behind its own gate would
never clear and would repeat the last beat. The same rule holds for all
gated register banks in the design.

Configuration and AXI4-Lite
---------------------------

The AXI4-Lite slave runs on ``axi_clk``. It holds the handshake, its
request registers and a register on each output. All registers that the
core uses live in the ``clk`` domain, so a reset of the AXI domain alone
changes no configuration. Requests go to the ``clk`` domain, and read data
and responses come back through a ``clk`` holding register to the
``axi_clk`` output register, which leaves that hop a full 889 ps. The
configuration reaches the history units through one more register stage.

The slave hands an access over with a request flag that is high for one
``axi_clk`` cycle. The core holds the access in a flag of its own from the
next ``clk`` edge until it answers, and the slave reads that flag directly
at its edges, which the synchronous clocks allow. Only the core reset clears
the held flag, so an access handed over before an AXI reset completes in the
core while the slave keeps its ready signals low. Every control flop on this
path takes a defined value while the resets are low, so both domains are
defined after them.

Resets
------

``rst_n`` and ``axi_rst_n`` are synchronous inputs, asserted and released
on edges of their own clocks. All flops use a synchronous reset, since
ASAP7's scan flops have no asynchronous one.

``rst_n`` passes through one register on ``clk``, next to its pin at
the west end of the spine, and this sampled reset is the only reset of the
core. It drives the tiles' ``rst_n`` pins, the history units, the ring
stages and the registers. The pin arrives 444.5 ps into the cycle, which is
too late to reach tiles and history units up to 500 um away, while the
register leaves the whole next cycle for that. The core therefore acts on
``rst_n`` exactly one cycle after the pin. The register is a plain flop and
not a synchronizer chain, because a chain would make the first accepting
cycle uncertain by one and a valid-only port has no ready to cover that.

Inside each unit the valid flops of a pipeline take the sampled reset
directly, so a line in flight is dropped at the first edge that samples it
low. Other state, such as the history valid vectors, the write buffer flags
and the configuration, takes a further registered copy, which releases
before the first accepted line reaches it.

``axi_rst_n`` reaches only the AXI4-Lite slave beside its pin and is used
as it arrives. The outcome of each reset alone, counted in cycles of the
pins, is in the interface note.

Test
----

Every flop is a scan flop (SDFH). Chains are stitched by placement and
hold at most 1,050 flops. Each tile has four chains on ``clk`` of 531 or
532 flops. The top has seven chains of 1,015 or 1,016 flops on ``clk`` and
one of 72 on ``axi_clk`` (run ``top-route-14``). The top's chains are folded, so that
each starts and ends near its ports on the west edge. Clock gates are ICG
cells whose test enable is ``scan_en``. While ``test_mode`` is high no SRAM
is enabled, and scan patterns cannot change the history.

Size
----

The statement of work (section Function) estimates 28,000 cells for the
tile and 16,000 for the top's own logic. The RTL synthesizes as follows
(run ``top-route-14``).

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - synthesized cells
     - cell area (um2)
     - scan flops
     - clock gates
   * - ``rsd_tile`` (``CANDIDATES`` = 2)
     - 28,000
     - 26,515
     - 3,754.6
     - 2,126
     - 39
   * - ``rsd_top`` without the tiles and SRAMs
     - 16,000
     - 47,597
     - 6,619.0
     - 7,179
     - 18

Without buffers and ties the top has 44,990 cells (run ``top-route-14``),
within the sign-off bar of 48,000. Because synthesis flattens the top, the
count by unit below comes from ``scripts/cell_count.py``, which gives each cell the
unit of the registers that it feeds (``--registers`` breaks one unit down
further).

.. list-table::
   :header-rows: 1

   * - unit
     - flops and clock gates
     - other logic
     - buffers and ties
     - total
     - without buffers and ties
   * - history units (8)
     - 5,752
     - 36,265
     - 2,445
     - 44,462
     - 42,017
   * - ring stages (2)
     - 1,156
     - 4
     - 0
     - 1,160
     - 1,160
   * - AXI4-Lite slave (``u_axi``)
     - 72
     - 258
     - 57
     - 387
     - 330
   * - registers (``u_regs``)
     - 213
     - 1,223
     - 76
     - 1,512
     - 1,436
   * - core reset register and glue
     - 4
     - 43
     - 29
     - 76
     - 47
   * - top
     - 7,197
     - 37,793
     - 2,607
     - 47,597
     - 44,990

The estimate was not broken down by unit. Almost all of the difference lies
in the history units, which hold 42,017 of the 44,990 cells, about 5,250
each.

- Each line leaks all 20 counters of its rank, and each update tests all
  20 against the threshold. The update stage therefore holds 20 saturating
  12-bit subtractors, 20 threshold compares, the search for the lowest
  device at threshold and the raise of the hit counter, all in one cycle.
  In ``u_history0``, 4,390 of the 4,839 cells besides its registers lie in
  the fan-in of the write buffer, about 220 for each counter.
- Each unit registers the whole 246-bit word twice, as read data at t+6
  and in the write buffer at t+7. With 64 rank valid bits, a 54-bit copy of
  the configuration terms and 107 flops of pipeline, access and control, a
  unit holds 717 flops.
- The ring stages hold 577 flops each (576 data bits and the valid), as
  the two registered stages require.
- ``u_regs`` holds the eight 16-bit drop counters with their saturating
  increments (526 cells), the configuration terms that it computes once for
  all history units (249 cells) and the read multiplexer of the AXI4-Lite
  response (201 cells), each count being the cells that feed those
  registers or outputs alone.

The 7,179 scan flops alone are 45% of the estimate and 40% of the
synthesized cell area.

The flow removes the synthesized buffers and adds its own. The final
netlist of run ``top-route-10`` holds 70,261 cells besides fill and taps.

.. list-table::
   :header-rows: 1

   * - cells
     - count
   * - cells of synthesis (the 42,940 above, 19 buffers on constant outputs)
     - 42,959
   * - hold buffers
     - 13,510
   * - repair buffers
     - 7,990
   * - port buffers
     - 4,759
   * - clock tree
     - 960
   * - spare cells
     - 56
   * - ties and scan buffers
     - 27
   * - total
     - 70,261
