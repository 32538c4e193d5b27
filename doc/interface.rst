Toroweap-RSD interface
======================

``rsd_top`` has a codeword input and a record output for each of its eight
channels, the two ends of the fabric ring, an AXI4-Lite slave, two clocks,
two resets and 40 scan chains. Its hardened tile ``rsd_tile`` has the ports
of one channel and those toward the spine. The behaviour behind the ports
(decoding, history and ring) is in the specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, 889 ps
   * - ``axi_clk``
     - in
     - AXI4-Lite clock, 1778 ps, divided from ``clk`` outside the block.
       Its rising edges coincide with every other rising edge of ``clk``.
   * - ``rst_n``
     - in
     - core reset, active low, synchronous to ``clk``
   * - ``axi_rst_n``
     - in
     - AXI4-Lite reset, active low, synchronous to ``axi_clk``
   * - ``scan_en``
     - in
     - scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - held high during scan test. It blocks every SRAM access.
   * - ``scan_in[39:0]``, ``scan_out[39:0]``
     - in, out
     - scan chains. Chain 4c to 4c+3 belong to tile c, chains 32 to 38
       to the top's ``clk`` registers and chain 39 to its ``axi_clk``
       registers.

Both clocks are timed as one synchronous system. There is no clock-domain
crossing inside the block.

Codewords in (c = 0 to 7)
-------------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - description
   * - ``cw<c>_valid``
     - 1
     - a codeword is on the port in this cycle
   * - ``cw<c>_first``
     - 1
     - set on the first codeword of a line, clear on the second
   * - ``cw<c>_rank``
     - 6
     - memory rank of the line, equal on both codewords
   * - ``cw<c>_data``
     - 320
     - the codeword. Symbol i (0 to 39) is bits 8i+7 to 8i.

A line is two codewords in consecutive cycles, the first with
``cw<c>_first`` set and the second with it clear, both with the same rank.
The port has no ready signal and accepts a codeword in every cycle, and a
channel may send a new line every two cycles. Lines are framed as follows:

- A first codeword opens a line. If the next cycle carries a second codeword
  of the same rank, the line is complete and is decoded.
- An open line that is not completed in the next cycle (no codeword, another
  first codeword, or a second codeword of another rank) is dropped. A first
  codeword in that next cycle opens a new line.
- A second codeword that does not complete an open line is dropped.
- Every dropped line or lone second codeword adds one to the channel's drop
  counter (register ``DROP<c>``). A second codeword of another rank ends the
  open line and is counted with it, once.
- Codewords that the core reset ignores are not counted (see Resets).

Correction records out (c = 0 to 7)
-----------------------------------

Each complete line gives exactly one record, which leaves exactly 14 cycles
after the line's second codeword was on the input port. If the second
codeword is on ``cw<c>_*`` in cycle t, ``rec<c>_valid`` is high in cycle
t+14. Records leave in line order.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - description
   * - ``rec<c>_valid``
     - 1
     - a record is on the port in this cycle
   * - ``rec<c>_status``
     - 2
     - 0 clean, 1 corrected, 2 uncorrectable
   * - ``rec<c>_class``
     - 2
     - for a corrected line: 0 single symbol, 1 device, 2 marked device. 0
       otherwise.
   * - ``rec<c>_device``
     - 5
     - device of the accepted trial for a corrected line, 0 otherwise
   * - ``rec<c>_rank``
     - 6
     - the line's rank
   * - ``rec<c>_fix_valid``
     - 6
     - bit 3k+j: entry j of codeword k holds a correction
   * - ``rec<c>_fix_pos``
     - 36
     - bits 18k+6j+5 to 18k+6j: symbol position (0 to 39) of entry j of
       codeword k
   * - ``rec<c>_fix_value``
     - 48
     - bits 24k+8j+7 to 24k+8j: error value of entry j of codeword k, to be
       added (XOR) to the received symbol

Codeword k = 0 is the line's first codeword and k = 1 its second. Entry 0
is symbol 2d and entry 1 symbol 2d+1 of the accepted device d, and entry 2
is a further symbol found by the trial decoder. An entry is valid only when
its error value is nonzero. Every field of an invalid entry is zero, and a
clean or uncorrectable record has all entries invalid.

Fabric ring
-----------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - description
   * - ``ring_in_valid``
     - 1
     - a beat is on the input in this cycle
   * - ``ring_in_data``
     - 576
     - beat data
   * - ``ring_out_valid``
     - 1
     - a beat is on the output in this cycle
   * - ``ring_out_data``
     - 576
     - beat data, equal to the input beat

A beat on ``ring_in_*`` in cycle t leaves on ``ring_out_*`` in cycle t+2,
unchanged. Every beat is accepted. ``ring_out_data`` is unspecified in a
cycle without ``ring_out_valid``.

AXI4-Lite
---------

The slave uses the standard AXI4-Lite signals on ``axi_clk``:
``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[16:0]``,
``s_axi_awprot[2:0]``, ``s_axi_wvalid``, ``s_axi_wready``,
``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_bresp[1:0]``, ``s_axi_arvalid``, ``s_axi_arready``,
``s_axi_araddr[16:0]``, ``s_axi_arprot[2:0]``, ``s_axi_rvalid``,
``s_axi_rready``, ``s_axi_rdata[31:0]`` and ``s_axi_rresp[1:0]``.

The slave serves one access at a time. A write needs both its address and
its data, which may arrive in either order or together. When a read and a
write are both waiting, the write goes first. A write is waiting once both
its address and its data have been taken. Every output is driven by a
register on ``axi_clk``. The protection bits are not used. A write whose
strobe is not 4'hF is answered SLVERR and changes nothing.

Register map
~~~~~~~~~~~~

Addresses are byte addresses. Bits 1 and 0 are ignored. An address that is
not listed is answered SLVERR, reads return zero and writes change
nothing.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x00000
     - ``ID``
     - RO
     - 0x5253_4401
     - block identifier. A write with strobe 4'hF is answered OKAY and
       changes nothing.
   * - 0x00004
     - ``THRESHOLD``
     - RW
     - 0
     - bits 11:0, the counter value at which a mark is committed. Zero
       disables marking.
   * - 0x00008
     - ``INCREMENT``
     - RW
     - 0x040
     - bits 11:0, added to the hit device's counter
   * - 0x0000C
     - ``LEAK``
     - RW
     - 0x001
     - bits 11:0, taken from every counter of the line's rank
   * - 0x00020 + 4c
     - ``DROP<c>``
     - RW
     - 0
     - bits 15:0, lines dropped on channel c, saturating at 0xFFFF. A write
       of any value clears it.
   * - 0x10000 + 0x2000 c + 0x80 r + 4f
     - ``HIST``
     - RW
     - see text
     - field f of the history word of rank r (0 to 63) of channel c. Fields
       0 to 19 are the device counters (bits 11:0). Field 20 is the mark:
       bit 8 valid, bits 4:0 device. Fields 21 to 31 are not listed.

Unused register bits read as zero and are ignored on writes.

Configuration writes
~~~~~~~~~~~~~~~~~~~~

``THRESHOLD``, ``INCREMENT`` and ``LEAK`` are kept in the ``clk`` domain.
The write response is returned only once the new value is in use at all
history units. A line's history update is in cycle t+6, t being the cycle
of its second codeword on ``cw<c>_*``. A line whose history update starts
after the response is returned uses the new value. A line updated between
the write's address handshake and its response may use either value, and
it uses that one value for every step of its update. Every history unit
switches at the same ``clk`` edge.

History accesses
~~~~~~~~~~~~~~~~

A ``HIST`` access goes through the channel's history pipeline as a
pseudo-line of its rank. It is therefore ordered after all lines of the
channel that were updated before it and before all later ones. It needs a
gap in the channel's lines. The pseudo-line runs in the first place after
the access reaches its history unit where no complete line's second
codeword was on ``cw<c>_*`` in three consecutive cycles, that is, where two
complete lines are at least four cycles apart. Such a gap occurs whenever the channel
runs below full rate, and DDR5 refresh gives one in any real stream.

- A read returns the complete field, as every earlier line left it.
- A write replaces the complete field. The other fields of the word are
  unchanged, and no leak, increment or mark commit is applied.
- A write of the mark field with a device of 20 or more is stored as
  written. The tile treats such a mark as no mark, and its valid bit still
  blocks commits until software clears it.
- An access reaches its history unit within 48 ``clk`` cycles of its
  handover (see Resets), and its response is returned within 64 cycles of the slot in
  which its pseudo-line runs.
- An access that finds no gap within 8192 ``clk`` cycles of reaching the
  history unit is cancelled before it changes anything and answered SLVERR,
  so that other registers stay reachable and software can retry.

When requests meet on one resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a ``HIST`` write and lines of the same rank
     - ordered by the pseudo-line's slot, as above. A mark cleared by
       software stays clear until a line of the rank commits again.
   * - two lines of one rank in flight, two or three cycles apart
     - the second reads the word as the first one left it (forwarded from
       the write buffer), including its increment and any mark it committed
   * - a mark committed by a line against later lines of the rank
     - the committing line's own record does not use it. Every later line
       of the rank does.
   * - a drop event in the cycle in which software clears ``DROP<c>``
     - the clear applies first and the event is counted after it
   * - two AXI accesses
     - served one at a time, a waiting write before a waiting read

Resets
------

``rst_n`` and ``axi_rst_n`` are synchronous and may be asserted alone. The
block registers ``rst_n`` once where it enters and all parts of the core
act on that copy, so the core follows ``rst_n`` exactly one cycle late. In
the rules below ``rst_n`` is low in cycles n to m and high in cycles n-1 and
m+1.

Core reset (``rst_n`` low):

- Records and ring beats that are on the outputs up to cycle n+1 leave as
  usual. From cycle n+2 no record or beat leaves until lines and beats
  accepted after the reset come out.
- Codewords and ring beats on the inputs in cycles n+1 to m+1 are ignored.
  Lines and beats still in flight at the end of cycle n+1 are dropped, and
  none is counted.
- Cycle m+2, the second with ``rst_n`` high, is the first that accepts a
  codeword or a ring beat.
- The history of every rank of every channel reads as zero after the reset,
  and ``THRESHOLD``, ``INCREMENT``, ``LEAK`` and ``DROP<c>`` return to their
  reset values.
- If ``rst_n`` is low in cycle k, the core answers SLVERR at the end of
  cycle k+1 to each access to a core register (any register but ``ID``)
  that the slave handed to it by the start of cycle k+1 and that it has not
  answered yet. Whether a write answered so had an effect is of no
  consequence, because the reset clears everything that it could have
  changed.

The slave hands an access to the core at the first ``axi_clk`` edge after
its handshake (after both handshakes for a write) at which no other access
is open, and puts the core's answer on the bus at the first ``axi_clk``
edge after the core gives it. An access is open from its handover up to
the ``axi_clk`` edge of its response handshake.

AXI reset (``axi_rst_n`` low):

- The slave drops ``s_axi_bvalid`` and ``s_axi_rvalid`` and holds
  ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` low.
- The core keeps running, and no configuration or history changes.
- An access that was already handed to the core completes there, so a write
  takes effect, and its response is discarded. After ``axi_rst_n`` rises,
  the ready signals stay low until that access has completed.

When the two resets are low together for at least two ``clk`` cycles, as
at power-up, all valid and ready outputs are defined once both have risen,
whatever state the flops started in.

Tile ports
----------

``rsd_tile`` is hardened and placed eight times. Its ports are the
channel's codeword and record ports without the channel number, and the
following.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``clk``, ``scan_en``
     - 1
     - in
     - as at the top
   * - ``rst_n``
     - 1
     - in
     - the top's registered copy of its ``rst_n``. The tile acts on this
       pin without delay. It ignores codewords in a cycle in which the pin
       is low and clears its valid flops at the edge that samples it low.
   * - ``scan_in``, ``scan_out``
     - 4
     - in, out
     - the tile's scan chains
   * - ``hist_ahead``
     - 1
     - out
     - registered. High two cycles before ``hist_valid`` of the same line.
   * - ``hist_valid``
     - 1
     - out
     - history request of a complete line, in cycle t+3
   * - ``hist_rank``
     - 6
     - out
     - the line's rank
   * - ``hist_hit``
     - 1
     - out
     - the line hit one device
   * - ``hist_device``
     - 5
     - out
     - the hit device, zero without a hit
   * - ``mark_valid``, ``mark_device``
     - 1, 5
     - in
     - the rank's mark, returned by the history unit for the line whose
       request was in cycle t+3. The tile reads them in cycle t+7 alone
       and registers them at t+8.
   * - ``drop_pulse``
     - 1
     - out
     - registered, high for one cycle for each dropped line: in cycle
       u+1 for a lone second codeword in cycle u, and in cycle u+2 for a
       line whose first codeword in cycle u is not completed

All tile ports are registered inside the tile, and the spine registers
each signal from a tile.
