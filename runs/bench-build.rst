Testbench build time and first mutants
======================================

Run ``bench-first``: ``signoff run signoff/rsd_top.toml --only
lock,design,bench`` and then ``--only lock,design,bench,mutants``, at 4 and 6
cores.

The first bench passed all ten runs on the first RTL, but its Verilator
build took 20 minutes::

    - Verilator: Built from 1.439 MB sources in 28 modules, into 222.979 MB in 256 C++ files
    - Verilator: Walltime 276.399 s (elab=2.383, cvt=259.126, bld=0.000)

One generated file held 100 MB. Verilator copies a task or function into
every place that calls it, and the bench's helpers (line generation, the
model's decode) were called from many tests inside one initial block. The
helpers moved into classes, whose methods are compiled once, each test runs
in its own process, and the model's table loops were flattened. The build
then took about 3 minutes, and the ten runs 3.5 s of simulation together.

Figures of the workload run::

    figures: bench_codewords_per_kcycle=1000 bench_record_latency_min_cycles=14
             bench_record_latency_max_cycles=14 bench_ring_latency_min_cycles=2
             bench_ring_latency_max_cycles=2

The first mutants run passed both bars, 28 of 30 caught over all modules and
15 of 20 in control logic, in 884 s. The survivors were:

.. list-table::
   :header-rows: 1

   * - mutant
     - place
     - cause
   * - 16
     - slot 1's device in the tile's candidate register
     - see below
   * - 25
     - one-hot select of the hit counter in a history unit
     - no test hit one device while another device's counter was nonzero
   * - 90
     - the write strobe flag of the AXI4-Lite slave
     - under study
   * - 92, 98, 99, 102
     - the drop counters and their clear
     - drop counts were checked only within a range

Mutant 16 shows a property of the correction rules. A trial is accepted
either for the mark or with no further symbol, and the second needs a
device that scores 0, which always ranks first. The trial of any other
ranked candidate can therefore never be accepted, so its logic cannot be
seen at the ports. The design review lists this as W3.

After the bench's new tests (run ``bench-survivors``, ``--only
lock,design,bench,mutants`` at 4 cores), the top's draw caught 29 of 30 over
all modules and 20 of 20 in control logic, and coverage by the ten runs was
100% of lines and 100% of branches. The one survivor is mutant 16 above.

The tile's own draw (``signoff run signoff/rsd_tile.toml --only
lock,design,bench,mutants``, the top's bench with ``dut.u_tile0``) passed its
bars with four survivors, all in ranking and scoring logic:

.. list-table::
   :header-rows: 1

   * - mutant
     - place
     - reading
   * - 0
     - slot 1's device bit, the table of s0
     - slot 1 without a mark, as mutant 16 above (W3)
   * - 4
     - one comparison flag of the rank network
     - changes the order among nonzero scores, which only slot 1 sees (W3)
   * - 19
     - bit 2 of device 18's score
     - should show when device 18 fails whole on channel 0 and scores 4
       instead of 0; the random runs do not reach that case on channel 0. A
       directed failure of every device on every channel is the next test.
   * - 27
     - one product term of a trial decoder's denominator
     - not yet analysed

A CI run (``make -j3 ci``) on a clean clone with an empty HOME passed in about
21 minutes.
