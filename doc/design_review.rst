Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and
reported the faults below, each with its failing case. A second reading of
the plan added rows S1 to S5, and writing the specification and the first
runs added rows W1 to W15. The plan and the specification carry every fix
that has been made. The fixes of W6 to W15 are in the flow and the
floorplan. The sign-off run of ``top-route-7`` shows W6 to W9, W12 and
W13 met. On that final top the own clock check meets W10 and misses W11 by
1.5 ps on one register of tile 2. On the final top of ``top-route-8`` the
clock check meets W11 at every tile and misses W10 (18.5 ps of tap spread),
and its partial sign-off shows W14 met; W15 came after that run.
The last column names the test or run that shows it.
Bench runs are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 40 10 30 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Software clears rank 5's mark in the free SRAM cycle of a rank-5 line.
       The line's buffered word, read with the mark set, is written later
       and restores the mark. A 32-bit write also needs a read and a write,
       since the SRAM has no write mask, and at full rate no cycle is free.
     - serious
     - History accesses go through the history pipeline as pseudo-lines of
       their rank, in a slot two cycles from any line, merging their field
       in the update stage. They wait for a gap of four cycles between
       line requests.
     - bench ``hist_access``
   * - R2
     - With an asynchronously asserted, synchronized ``rst_n``, a record
       leaves in the cycle after assertion, and after release the first
       accepting cycle moves by one between runs. A valid-only port covers
       neither.
     - serious
     - ``rst_n`` and ``axi_rst_n`` are synchronous inputs. Port valid flops
       take the sampled reset. The interface states the last leaving cycle
       and the first accepting cycle.
     - bench ``reset_core`` and ``reset_axi``, four-state reset simulation
   * - R3
     - A ring beat in cycle 10 with cycle 11 idle: a valid flop behind the
       data's clock gate keeps its 1, and stage 2 resends the beat every
       cycle.
     - moderate
     - Valid flops are clocked every cycle and reset. Only data flops are
       gated, in every gated bank.
     - bench ``ring``
   * - R4
     - The write buffer powers up holding rank 37 and a random word. The
       first line of rank 37 forwards it, returns a random mark and writes
       it back as valid.
     - moderate
     - Buffer flags are cleared by reset, and forwarding needs the flag.
     - signoff gatesim from random starts, four-state reset simulation,
       bench ``history`` (first line of every rank after reset)
   * - R5
     - Threshold 4095 and increment 256: a counter goes 3839, 4094, 253 and
       never commits. A second device above threshold while a mark is set
       is lost.
     - moderate
     - Counters saturate at 0 and 4095. The lowest device at or above
       threshold commits whenever the rank has no mark.
     - bench ``history``
   * - R6
     - A clean line has all syndromes zero, so all 20 devices score 0, the
       tie rule reports device 0 as hit, and every rank marks device 0.
     - moderate
     - A hit needs a nonzero syndrome and a device that scores 0, which is
       then unique.
     - bench ``history`` (clean workload leaves every counter at zero)
   * - R7
     - A clock trunk from the west edge reaches the column taps 378 um apart
       (about 160 ps) and the ring stages 246 um apart (about 105 ps), so
       the ring's port registers sit about 52 ps from their mean, outside
       the 30 ps window.
     - serious
     - ``clk`` runs unloaded to the spine's centre, then a balanced H-tree
       reaches the four column taps and the two ring fences, with a tap
       spread within 10 ps at SS and FF.
     - top clock tree report, signoff ``clocks`` at the top, flat timing
   * - R8
     - AXI read data launched by a ``clk`` flop at 889 ps and captured
       outside at 1778 ps with 890 ps of output delay misses by about
       100 ps.
     - serious
     - Every AXI4-Lite output is a register on ``axi_clk``, loaded from a
       ``clk`` holding register.
     - top timing in ``func`` on ``s_axi_*`` at SS
   * - R9
     - 3 mW per SRAM is about 1.9 W/mm2. With one source point per 50 um
       bump the SRAM columns drop about 3.2% at the top alone, and the ring
       on M6 blocks the via stacks to the SRAMs' M4 supply pins.
     - serious
     - 0.5% of drop for the tile and 2.5% for the top. A VDD and a VSS bump
       over each SRAM pair, each bump modelled by points along the straps
       under its pad. M6 bands over the SRAMs are kept for power vias.
     - signoff ``ir`` at both levels
   * - R10
     - The south tile is a mirror, so both tiles' spine pins share one x
       range. With the SRAM pair back to back, one history unit sits beyond
       66.5 um of SRAM from its tile's pins, and its wires cross the
       ring's M6.
     - moderate
     - The SRAM pair faces each other (west one MY, east one R0) with both
       history units between them, under the tiles' pins.
     - floorplan check in CI, global-route congestion of the spine
   * - S1
     - Lines A and B of rank 5 two cycles apart. B reads the SRAM before A's
       word is written. A's write, in the first free cycle, clears
       ``pending`` before B's update, so B finds no pending word and uses
       the old one, and its write erases A's increment and any mark A
       committed. Three cycles apart fails the same way.
     - serious
     - ``pending`` controls only the SRAM write. A separate ``forward`` flag,
       set when the buffer loads and cleared only by reset, enables
       forwarding on a rank match.
     - bench ``forwarding``
   * - S2
     - A 32-bit slice holds at most two whole 12-bit counters, so four of
       the 20 must be split. Software reads or clears them in halves that a
       line can update in between (0x0FF read low, then 0x100 read high,
       gives 0x1FF), and each slice write overwrites its neighbours with
       old values.
     - serious
     - Each counter and the mark have their own register address, and a
       pseudo-line reads or replaces only that complete field.
     - bench ``hist_access``
   * - S3
     - A history read waits in the core for a gap. ``axi_rst_n`` alone is
       pulsed. The old access later completes and its response answers the
       next read. In the other case ``rst_n`` alone clears the waiting
       access while the slave still waits, and the port hangs.
     - serious
     - After ``axi_rst_n`` the slave keeps its ready signals low until the
       outstanding core access has completed, and discards its response.
       When ``rst_n`` falls, an outstanding access is answered SLVERR.
     - bench ``reset_axi`` and ``reset_core``
   * - S4
     - With no reset value or off state for the threshold, a reset value of
       0 marks device 0 in every rank on the first clean line, and the
       rank's real failing device is then never marked.
     - serious
     - ``THRESHOLD`` = 0 disables marking and is the reset value.
     - bench ``history`` (traffic before the threshold is programmed)
   * - S5
     - At 35.2 GB/s requests are two cycles apart with an occasional three,
       so a four-cycle gap may never come, and a history access then blocks
       the AXI4-Lite port for as long as the stream lasts.
     - moderate
     - An access that finds no slot within 8192 cycles is cancelled before
       it changes anything and answered SLVERR.
     - bench ``hist_access``
   * - W1
     - The plan resets internal pipeline state from a registered copy of
       ``rst_n``. With a one-cycle reset pulse, a line one stage short of the
       record register moves on at the asserting edge, is not yet cleared,
       and leaves as a record after release.
     - moderate
     - Every pipeline valid flop takes ``rst_n`` as sampled. Only state
       with a large fan-out (valid vectors, configuration) takes the
       registered copy.
     - bench ``reset_core`` (one-cycle pulse)
   * - W2
     - The spine finds a pseudo-line slot from the tile's request register,
       one cycle ahead. A line may then arrive one cycle after the
       pseudo-line, whose write is blocked by that line's read and then
       overwritten in the one-entry buffer.
     - serious
     - The tile sends ``hist_ahead`` two cycles before its request, and a
       pseudo-line is placed only with no line request in the cycles
       before, at and after its own.
     - bench ``hist_access`` (2-, 3- and 4-cycle spacing)

   * - W3
     - Under the correction rules a trial is accepted only for the mark or
       with no further symbol, and the second needs the device that scores
       0, which always ranks first. The trial of any other ranked candidate
       can never be accepted, so its logic cannot change a record.
     - low
     - None in the plan, which keeps ranked trials. ``CANDIDATES`` is set to
       its minimum of 2, whose second slot serves the mark whenever one is
       valid.
     - signoff ``mutants`` (survivors in that logic are listed in the run
       records)
   * - W4
     - The plan puts reset synchronizers at the west end of the spine but has
       the valid flops at every port take the sampled reset within one
       cycle. Built that way, ``rst_n`` runs from its west-edge pin straight
       to the valid flops of every tile and history unit, up to 500 um away,
       and through 13 levels of request logic in ``u_regs``, with 444.5 ps of
       the cycle left after the pin's budget.
     - serious
     - One plain register at the west end samples ``rst_n``, and every unit
       takes its output, so the core acts on ``rst_n`` one cycle later. It is
       not a synchronizer chain (R2). The interface counts the reset rules
       from the pin.
     - run ``top-place`` before the fix (placed WNS -130.7 ps at SS, with
       ``rst_n`` paths at -96.1 ps to tile 7 and -67.8 ps into ``u_regs``),
       run ``top-reset-place`` after it (every path met, worst +17.1 ps),
       bench ``reset_core``
   * - W5
     - Accesses cross from the slave to the core on a request toggle and
       back on a response toggle. Neither has a reset value, since each must
       survive the other domain's reset, so a simulation that starts every
       flop at X keeps both, and the AXI ready signals, unknown after both
       resets.
     - moderate
     - The slave raises a request flag for one ``axi_clk`` cycle. The core
       holds the access in a flag that only ``rst_n`` clears, and the slave
       reads that flag directly. Every control flop of the path takes a
       defined value while the resets are low.
     - four-state reset simulation, bench ``reset_axi`` and ``reset_core``
   * - W6
     - At FF a codeword input, which may change 0 ps after the mean clock of
       the top's registers, misses hold at every tile by 87 ps. The H-tree
       leads each tile's clock pin by the tile's internal latency at SS, but
       at FF that lead, made of the top's delay buffers and leaf trees,
       shrinks more than the tile's own latency, and the 5% derates of the
       two branches below the trunk add about 35 ps. Repair at the top took
       25,056 buffers and still missed.
     - serious
     - Open until a top run shows it. The tile's hold repair, in a session
       with FF alone, gives its codeword inputs 100 ps of extra margin
       (``cts(input_hold_margins)``), so that its views need that much less
       hold at those pins. In run ``tile-route-4`` the setup repair at SS
       then took the buffers off again on eight inputs that also feed the
       line pairing logic (``cw_rank``, ``cw_first``, ``cw_valid``), which
       kept 22 to 61 ps; the top repairs those. Aiming the tiles earlier,
       against the tiles' outputs, which have about 94 ps of hold to spare
       at FF, is the fallback. In run ``top-route-3`` the top's hold
       repair at FF then ended at its margin with 11,940 buffers.
       Row W11 names one cause: the top clocked the tiles 132.5 ps late
       at SS. With that fixed, the top's hold repair at FF after the tree
       still put in 14,169 buffers (15,021 before, run ``top-route-6``),
       and the codeword inputs missed setup at the top's ports by 9.9 ps
       with the tile's margin in the view. From run ``tile-route-9`` the
       tile's repair gives the codeword inputs no extra margin. On the
       top's first tree over that tile (run ``top-route-7``, M5 clock
       wires, row W12) a codeword input had +0.4 ps of hold at FF before
       any repair, and the worst -4.3 ps: the top's own hold repair at its
       10 ps margin mends them with about one buffer each. Sign-off of
       run ``top-route-7`` finds no codeword input under its hold at any
       corner.
     - runs ``top-cts-3``, ``tile-route-4``, ``top-route-3``; sign-off of
       run ``top-route-7``
   * - W7
     - In func mode the scan outputs of the east tiles reach the west edge
       over 470 um and miss the port budget of half a period by up to
       213 ps at SS, since the plan puts every scan port on the west edge.
     - moderate
     - Open until a top run shows it. The scan ports of each tile's chains
       stand on the block's outer edge over the tile, level with the tile's
       scan pins, so that each connection crosses its tile on M7, about
       65 um. The west edge keeps the top's own chains. In run
       ``top-route-3`` the scan outputs met their budget after placement
       and after the tree. After the global route of run ``top-route-5``
       the tiles' scan outputs still missed by up to 127.6 ps, with the
       tiles clocked 132.5 ps late (row W11). Sign-off of run
       ``top-route-7`` finds every tile's scan output within its budget;
       its one setup miss is a scan input of the top's own chain 37
       (-9.6 ps).
     - runs ``top-cts-3``, ``top-route-3``, ``top-route-5``; sign-off of
       run ``top-route-7``
   * - W8
     - The clock trunk's rule of twice the width gives wires whose width is
       an even multiple of the layer's minimum, which the kit's deck forbids
       on M4 to M7 (``M4.W.3`` to ``M7.W.3``), and bends on M4 and M5
       (``AUX.3``): 100 markers at the top, along the spine's middle where
       the trunk runs and at the ``clk`` pin. At twice the width the router
       also left 117 rectangles-only markers on M2, M4 and M5.
     - moderate
     - Fixed in the flow, open until sign-off's deck judges a layout. The
       technology's width table allows 0.032, 0.16, 0.288 um and so on on
       M6 and M7, so the trunk's rule now takes 0.16 um there, spaced
       0.096 um, and the layers' own width with double spacing below M6
       (``flow/rsd_top/clock.tcl``). Run ``top-route-4`` had kept twice
       the width on M6 and M7 alone, and its detailed route ended without a
       violation, but that width still breaks ``M6.W.3`` and ``M7.W.3``.
       Sign-off's drc passes on the layout of run ``top-route-7``.
     - sign-off of runs ``top-route-2`` and ``top-route-7``; runs
       ``top-route-4``, ``top-route-5``
   * - W9
     - A row whose VDD rail lies on a macro's edge meets no M5 strap along
       the macro, since the straps stop short of it, and is fed only from
       the channels at its ends: the top drops 13.8% on VDD against 2.5%,
       in four such rows under and over the tiles and in the spine.
     - serious
     - Fixed in the flow, open until sign-off's drop analysis judges a
       layout. Rows are cut 0.81 um above and below every macro
       (``floorplan(halo)``), so that the nearest rail lies under the M5
       straps' ends: in the floorplan of run ``top-route-5`` the straps end
       0.02 to 0.07 um past the last rail on each side of a tile. The flow's
       drop estimate after the tree, with the bump map and an input
       activity of 0.2, read 3.68% on VDD at ``clkbuf_tile2`` in the row on
       a tile's edge (y = 145.8 um) for the floorplan of run
       ``top-route-4``, and 1.98% VDD, 2.34% VSS between two SRAMs for that
       of run ``top-route-5``. Sign-off read 13.8% on the old floorplan,
       where the estimate had read less, so the estimate does not close
       the row. Sign-off read 0.97% VDD in run ``top-route-5`` and 0.90%
       VDD, 0.99% VSS in run ``top-route-7``.
     - sign-off of runs ``top-route-2``, ``top-route-5`` and
       ``top-route-7``
   * - W10
     - The H-tree is balanced on the estimate of an M5 wire, but the global
       router picks each trunk net's layers: in run ``top-route-5`` it put
       both east branches on M4 and M5 at the layers' own width, and the
       west ones on M6 and M7 at 0.16 um. On the global route's wires the
       six taps spread over 34.3 ps at SS and 39.7 ps at FF, against 10,
       and 964 registers fall outside 30 ps of the mean.
     - serious
     - Fixed in the flow, open until a top run's sign-off shows it. The
       router's choice changes from one route to the next, and
       ``global_route`` has no layer range for single nets, so the taps
       are balanced again on the global route's wires. At the end of the
       global-route stage each tap point gets one buffer in front of its
       three tap buffers, of the widest size, legalised and routed in an
       incremental route of its own; on the wires that this route leaves,
       each buffer then takes the size that brings its point nearest to the
       latest one, in its place (``flow/rsd_top/taps.tcl``). Balanced
       before the repairs instead, the taps spread again by the stage's end
       (1.2 ps, then 18.3 ps at SS, run ``top-route-6``). Balanced at the
       end, the stage reads 3.2 ps and the clock check on the saved guides
       33.2 ps at SS; the cause of the difference is not yet found. In run
       ``top-route-7`` the stage read 3.4 ps and the check 7.9 ps at SS
       and 6.8 ps at FF, and on the final top with its extracted
       parasitics 8.5 ps at SS and 8.2 ps at FF. In run ``top-route-8``
       the stage read 1.5 ps, the saved global route 32.0 ps, and the final
       top 18.5 ps at SS and 18.3 ps at FF: W10 stays open.
     - runs ``top-route-5`` to ``top-route-8``
   * - W11
     - The top's tree aims each tile's clock pin earlier than its own
       registers by the tile's internal latency, which it read from the
       tile's view: the setup at the spine inputs against a flop's own
       setup. That difference also counts the input path, and the tile's
       hold buffers on those inputs made it 161.9 ps at SS, where the
       tile's 2,126 registers are clocked 294.4 ps after its port on
       average (168.4 ps at FF). The top clocked every tile 132.5 ps late
       at SS: its outputs, the scan outputs among them, arrived late (W7),
       and its inputs needed hold buffers at the top (W6). The tree's own
       check read the latency the same way and did not see it.
     - serious
     - Fixed in the flow, open until a top run's sign-off shows it. The
       tile's views stage writes the mean, earliest and latest clock
       arrival at its registers beside each view
       (``flow/scripts/views.tcl``); the top's tree and the clock check
       read it. In run ``top-route-6`` the top's registers aim at 755.5 ps
       at SS and the tiles' pins at 461.1 ps. On the final top of run
       ``top-route-7`` the tiles' port registers lie 0.8 to 18.6 ps before
       the tiles' registers on average at SS and FF, with one register of
       tile 2 at 31.5 ps (limit 30); flat timing still misses setup on
       three tiles' scan inputs by up to 64.3 ps.
     - runs ``top-route-5``, ``top-route-6``, ``top-route-7``
   * - W12
     - The clock trees are built and checked with clock wires estimated on
       M5 (19.3 ohm/um), but every repair and report after the tree read
       the platform's clock wire (51.4 ohm/um). On the top's tree at FF
       that made the trunk 40 to 50 ps a stage where M5 gives 26 to 35, and
       left 6,686 endpoints under the 10 ps hold margin (worst -150.1 ps)
       where M5 leaves 4,029 (worst -51.4 ps): the tree stage's hold repair
       mended misses that the tree did not have.
     - serious
     - Fixed in the flow: ``set_parasitics`` takes M5 for clock wires in
       every session of both levels. Sign-off of run ``top-route-7``, built
       so, misses hold only on 21 ring inputs at FF (-10.0 ps), after 7,130
       hold buffers at the tree.
     - run ``top-route-7`` and its sign-off
   * - W13
     - Every input of the SRAM asks 50 ps of hold at every corner. Clocked
       with the registers that drive them, the SRAMs' 1,968 write data
       inputs missed the hold margin at FF by 46 ps on average after the
       tree, and took most of the top's hold buffers (14,169 in run
       ``top-route-6``), while their setup slack at SS was 494 ps or more.
     - moderate
     - Fixed in the flow: each SRAM hangs on its column's tap through a
       buffer of its own and is aimed ``cts(sram_lead)`` = 110 ps before the
       registers at SS. The read data, registered a cycle later, gains the
       lead. The clock check holds each SRAM between its lead (with the
       30 ps window) and the registers' mean. Sign-off of run
       ``top-route-7`` finds no SRAM input under its hold, and the clock
       check holds the SRAMs 95.5 to 107.5 ps ahead at SS on the final top.
     - run ``top-route-7`` and its sign-off
   * - W14
     - The strip on the west and east edges leaves rows 0.81 um wide
       beside each tile, walled in by the tile's abstract on M1 to M6. The
       placer put 40 of the AXI slave's input and hold buffers beside tile
       0. Their global routes ran north to the block's edge and back
       through the first channel: ``input3218`` (BUFx2) drove 64 fF to a
       hold buffer 14 um away, and ``s_axi_araddr[9]`` missed setup by
       161.8 ps at SS after global route.
     - moderate
     - Fixed in the flow: the floorplan removes the rows and tap cells
       beside the tiles on the west and east edges (948 rows, 1,912 tap
       cells). The top of run ``top-route-8`` has no cell there; its
       partial sign-off finds setup met at every corner and four pins over
       the slew limit at SS by 12.0 ps or less, none of them on the AXI
       inputs.
     - runs ``top-route-7``, ``top-route-8``
   * - W15
     - The top's global-route stage balances the H-tree's taps after its
       hold repair, and the balance moves the taps against each other. The
       SRAM of ``u_history3`` hangs on column 3's tap, its read registers
       on column 2's: the balance brought column 3 from 370.2 to 349.7 ps
       and column 2 from 354.1 to 349.2 ps, and the read data missed hold
       by 13.5 ps at SS after routing (246 endpoints), with 69 scan inputs
       of the same registers at FF (-13.8 ps).
     - moderate
     - Fixed in the flow: after the balance, global route repairs hold once
       more, with the clock cells held in place (``route(hold_after_taps)``).
       Open until a top run shows it.
     - run ``top-route-8``

The reviewers also worked these cases and found them sound: the decoding
arithmetic and correction rules (two erasures and one error use 4 of the 8
checks, and any two accepted corrections differ by weight 6 or less under
distance 9), the line-only read-modify-write at 2- and 3-cycle spacing once
S1 is fixed, mark commits reaching the next line of the rank, the 14-cycle
record latency, the 246-bit history word, the tile and outline sizes, pin
counts per edge, the port budgets other than the AXI4-Lite outputs, and the
SRAM's derated access time.
