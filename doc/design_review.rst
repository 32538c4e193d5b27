Design review
=============

The plan was reviewed against the statement of work before design work
began. Each row below is a fault shown by a concrete failing case. Rows R1
to R10 come from that review, S1 to S5 from a second reading of the plan,
and W1 to W16 from writing the specification and from the runs. The fixes
are in the specification, the flow and the floorplan, and the history of
each flow fix is in the run records that its row names. Bench runs are
named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Software clears rank 5's mark in the free SRAM cycle of a rank-5
       line, and the line's buffered word, read with the mark set, restores
       it. A 32-bit write also needs a read and a write, because the SRAM
       has no write mask.
     - serious
     - History accesses run through the history pipeline as pseudo-lines
       of their rank and merge their field in the update stage.
     - bench ``hist_access``
   * - R2
     - With an asynchronously asserted, synchronized ``rst_n``, a record
       leaves after assertion, and the first accepting cycle after release
       moves by one between runs.
     - serious
     - ``rst_n`` and ``axi_rst_n`` are synchronous inputs, and the port
       valid flops take the sampled reset.
     - bench ``reset_core`` and ``reset_axi``, four-state reset simulation
   * - R3
     - A ring beat in cycle 10 with cycle 11 idle. A valid flop behind the
       data's clock gate keeps its 1, and stage 2 resends the beat in every
       cycle.
     - moderate
     - Valid flops are clocked in every cycle and reset. Only data flops
       are gated, in all gated banks.
     - bench ``ring``
   * - R4
     - The write buffer powers up holding rank 37 and a random word, which
       the first line of rank 37 forwards and writes back as valid.
     - moderate
     - The buffer's flags are cleared by reset, and forwarding needs a
       flag.
     - sign-off ``gatesim`` from random starts, four-state reset
       simulation, bench ``history``
   * - R5
     - With threshold 4095 and increment 256 a counter goes 3839, 4094, 253
       and never commits. A second device above threshold while a mark is
       set is lost.
     - moderate
     - Counters saturate at 0 and 4095. The lowest device at or above
       threshold commits whenever the rank has no mark.
     - bench ``history``
   * - R6
     - A clean line scores 0 on all 20 devices, the tie rule reports device
       0 as hit, and every rank marks device 0.
     - moderate
     - A hit needs a nonzero syndrome and a device that scores 0, which is
       then unique.
     - bench ``history`` (clean workload)
   * - R7
     - A trunk from the west edge reaches the column taps about 160 ps
       apart and the ring stages about 105 ps apart. The ring's port
       registers then sit 52 ps from their mean, against 30.
     - serious
     - ``clk`` runs unloaded to the spine's centre, and a balanced H-tree
       reaches the four columns and the two ring fences with a tap spread
       within 10 ps.
     - sign-off ``clocks`` passes in run ``top-route-10``, and so do the
       ring stages in the own clock check. The tap spread is open (W10).
   * - R8
     - AXI read data launched by a ``clk`` flop at 889 ps and captured at
       1778 ps with 890 ps of output delay misses by about 100 ps.
     - serious
     - Every AXI4-Lite output is a register on ``axi_clk``, loaded from a
       ``clk`` holding register.
     - top timing in func mode at SS, met at sign-off in run
       ``top-route-10``
   * - R9
     - 3 mW per SRAM is about 1.9 W/mm2. With one source point per bump the
       SRAM columns drop about 3.2% at the top alone, and the ring on M6
       blocks the via stacks to the SRAMs' M4 supply pins.
     - serious
     - The drop is shared as 0.5% for the tile and 2.5% for the top. A VDD
       and a VSS bump sit over each SRAM pair, each bump is modelled by
       points along the straps under its pad, and M6 bands over the SRAMs
       are kept for power vias.
     - sign-off ``ir`` at both levels, 0.995% at the top in run
       ``top-route-10``
   * - R10
     - Both tiles of a column have their spine pins in one x range. With
       the SRAM pair back to back, one history unit sits beyond 66.5 um of
       SRAM from its tile, and its wires cross the ring's M6.
     - moderate
     - The SRAM pair faces each other (west MY, east R0) with both history
       units between them.
     - floorplan check in CI, global-route congestion of the spine
   * - S1
     - Lines A and B of rank 5 two or three cycles apart. A's write clears
       ``pending`` before B's update, so B uses the old word, and its write
       erases A's increment and any mark that A committed.
     - serious
     - ``pending`` controls only the SRAM write. A separate ``forward``
       flag, cleared only by reset, enables forwarding on a rank match.
     - bench ``forwarding``
   * - S2
     - A 32-bit slice holds two whole 12-bit counters at most, so four of
       the 20 are split, and a line can update one between the reads of
       its halves (0x0FF, then 0x100, reads as 0x1FF).
     - serious
     - Each counter and the mark have an address of their own, and a
       pseudo-line reads or replaces only that field.
     - bench ``hist_access``
   * - S3
     - A history read waits in the core for a gap while ``axi_rst_n``
       alone is pulsed, and its late response answers the next read. With
       ``rst_n`` alone the waiting access is cleared and the port hangs.
     - serious
     - After ``axi_rst_n`` the slave keeps its ready signals low until the
       outstanding access completes, and discards its response. When
       ``rst_n`` falls, an outstanding access is answered SLVERR.
     - bench ``reset_axi`` and ``reset_core``
   * - S4
     - A threshold that resets to 0 with no off state marks device 0 in
       every rank on the first clean line, and the failing device is then
       never marked.
     - serious
     - ``THRESHOLD`` = 0 disables marking and is the reset value.
     - bench ``history`` (traffic before the threshold is set)
   * - S5
     - At 35.2 GB/s requests are two cycles apart with an occasional three,
       so a four-cycle gap may never come, and a history access blocks the
       AXI4-Lite port.
     - moderate
     - An access that finds no slot within 8192 cycles is cancelled and
       answered SLVERR.
     - bench ``hist_access``
   * - W1
     - With pipeline state on a registered reset copy, a one-cycle
       ``rst_n`` pulse lets a line one stage short of the record register
       move on and leave after release.
     - moderate
     - Pipeline valid flops take ``rst_n`` as sampled. Only state with a
       large fan-out takes the registered copy.
     - bench ``reset_core`` (one-cycle pulse)
   * - W2
     - With the slot found one cycle ahead, a line may arrive one cycle
       after a pseudo-line, block its write and overwrite it in the
       one-entry buffer.
     - serious
     - The tile sends ``hist_ahead`` two cycles before its request, and a
       pseudo-line is placed only with no line request in the cycles
       before, at and after its own.
     - bench ``hist_access`` (2-, 3- and 4-cycle spacing)
   * - W3
     - A trial is accepted only for the mark or with no further symbol,
       which needs the device that scores 0 and ranks first. The trial of
       any other ranked candidate never changes a record.
     - low
     - None to the rules. ``CANDIDATES`` is 2, its minimum, and the second
       slot serves the mark whenever one is valid (specification, Ranking
       and candidates).
     - sign-off ``mutants``, whose survivor 17 is such a trial decoder (run
       ``top-reset-place``)
   * - W4
     - ``rst_n`` arrives 444.5 ps into the cycle on the west edge and
       cannot reach valid flops 500 um away, or pass 13 levels of request
       logic in ``u_regs``, in the rest of the cycle.
     - serious
     - One plain register at the west end samples ``rst_n``, and all units
       take its output, so the core acts one cycle after the pin.
     - runs ``top-place`` (-130.7 ps) and ``top-reset-place`` (+17.1 ps),
       bench ``reset_core``
   * - W5
     - The request and response toggles between the clock domains have no
       reset value, so a four-state simulation keeps them and the AXI ready
       signals unknown after both resets.
     - moderate
     - A request flag high for one ``axi_clk`` cycle, and a held flag in
       the core that only ``rst_n`` clears. All control flops of the path
       are defined while the resets are low.
     - four-state reset simulation, bench ``reset_axi`` and ``reset_core``
   * - W6
     - At FF the tiles' codeword inputs missed hold by 87 ps, and the top's
       hold repair put in 25,056 buffers and still missed.
     - serious
     - The tiles are aimed by their measured latency (W11) on M5 clock
       wires (W12), and the top's own hold repair mends the few inputs
       left.
     - runs ``top-cts-3``, ``tile-route-4``, ``top-route-3``. Sign-off of
       runs ``top-route-7`` to ``top-route-10`` finds no codeword input
       under its hold.
   * - W7
     - With every scan port on the west edge, the east tiles' scan outputs
       run 470 um and miss the half-period budget by up to 213 ps at SS.
     - moderate
     - The ports of each tile's chains stand on the block's outer edge over
       the tile. The west edge keeps the top's own chains.
     - runs ``top-cts-3`` and ``top-route-3``, met at sign-off from run
       ``top-route-7`` on. Flat timing misses on the tiles' scan inputs
       (-60.9 ps, run ``top-route-10``).
   * - W8
     - A trunk rule of twice the width breaks the kit's width rules on M4
       to M7 (``M4.W.3`` to ``M7.W.3``) and its bend rule, with 100 markers
       along the trunk.
     - moderate
     - The trunk takes only widths that the technology's width table
       allows.
     - runs ``top-route-2`` and ``top-route-4``, sign-off ``drc`` passes
       from run ``top-route-7`` on
   * - W9
     - A row whose VDD rail lies on a macro's edge meets no M5 strap and is
       fed only from the channels. The top drops 13.8% on VDD against 2.5%.
     - serious
     - Rows are cut 0.81 um above and below each macro, so that the nearest
       rail lies under the straps' ends.
     - sign-off ``ir``, 13.8% in run ``top-route-2``, 0.995% in run
       ``top-route-10``
   * - W10
     - The H-tree is balanced on an estimated wire, but the router picks
       each trunk net's layers. On the global route's wires the six taps
       spread over 34.3 ps at SS against 10.
     - serious
     - The trunk's nets are held to the upper layers, and each tap point
       gets a buffer sized on the global route's wires. Open until a top
       run shows it.
     - runs ``top-route-5`` to ``top-route-10``. The own clock check reads
       24.8 ps at SS and 19.6 ps at FF on the final top of run
       ``top-route-10``.
   * - W11
     - The top aimed each tile's pin by its view's setup difference, which
       counts the input path and its hold buffers (161.9 ps at SS), and not
       by the registers' clock latency (294.4 ps). Every tile was clocked
       132.5 ps late.
     - serious
     - The tile's views stage writes the mean, earliest and latest clock
       arrival at its registers beside each view. The top's tree and the
       clock check read it.
     - runs ``top-route-5`` to ``top-route-7``, own clock check on the
       final top of run ``top-route-10`` (worst register 28.1 ps)
   * - W12
     - Trees were built on M5 clock wires (19.3 ohm/um), and every repair
       after them read the platform's clock wire (51.4 ohm/um). At FF 6,686
       endpoints fell under the hold margin where M5 leaves 4,029.
     - serious
     - ``set_parasitics`` takes M5 for clock wires in every stage of both
       levels.
     - run ``top-route-7`` and its sign-off
   * - W13
     - Every SRAM input asks 50 ps of hold. Clocked with their registers,
       the 1,968 write-data inputs missed hold at FF by 46 ps on average
       and took most of the top's 14,169 hold buffers, with 494 ps of setup
       slack or more.
     - moderate
     - Each SRAM has a clock buffer of its own on its column's tap and is
       aimed ``cts(sram_lead)`` = 110 ps before the registers at SS.
     - run ``top-route-6``, own clock check on the final top of run
       ``top-route-10`` (95.5 to 116.3 ps ahead at SS)
   * - W14
     - Rows 0.81 um wide beside each tile on the west and east edges are
       walled in by the tile's abstract. AXI buffers placed there routed
       out through the first channel, and ``s_axi_araddr[9]`` missed setup
       by 161.8 ps at SS.
     - moderate
     - The floorplan removes the rows and tap cells beside the tiles on
       the west and east edges.
     - runs ``top-route-7`` and ``top-route-8``
   * - W15
     - The tap balance at global route runs after hold repair and moves
       the taps. ``u_history3``'s SRAM, on column 3's tap, then missed hold
       into its read registers, on column 2's, by 13.5 ps at SS.
     - moderate
     - Global route repairs hold once more after the balance, with the
       clock cells held in place (``route(hold_after_taps)``), at a margin
       of 15 ps.
     - runs ``top-route-8`` and ``top-route-9``. Sign-off of run
       ``top-route-10`` meets hold at SS and TT and misses by 4.0 ps at FF
       on two endpoints.
   * - W16
     - A LEAK write while lines of a rank flow: the line whose update
       falls one cycle after the new value reaches the history units is
       leaked with the old LEAK and raised and tested with terms folded
       from the new one. A hit counter between the two values saturates
       to 4095 and marks a healthy device at the next line.
     - serious
     - Every term of the update, the applied LEAK too, is registered once
       in the unit from the configuration registers.
     - bench ``leak_change``

These cases were also worked through and found sound: the decoding
arithmetic and correction rules (two erasures and one error use 4 of the 8
checks, and any two accepted corrections differ by weight 6 or less under
distance 9), the line-only read-modify-write at 2- and 3-cycle spacing once
S1 is fixed, mark commits reaching the next line of the rank, the 14-cycle
record latency, the 246-bit history word, the tile and outline sizes, the
pin counts per edge, the port budgets other than the AXI4-Lite outputs, and
the SRAM's derated access time.
