First clock tree at the top
===========================

Run ``top-cts-1``: ``make cts-rsd_top THREADS=4`` on the placement of run
``top-reset-place``, with the tile's views from its routed database (run
``tile-route-1``) and the H-tree script ``flow/rsd_top/clock.tcl``. The stage
loads SS and FF in one session.

The tree
--------

The script read 118.6 ps of internal clock latency from the tile's SS view,
so it aimed the tile clock pins at 456.8 ps and the top's register groups at
575.5 ps. From the stage log::

    clock: tile0     1 sinks, mean  455.6 ps ( +0.0 to  +0.0), aim  456.8 ps
    clock: tile1     1 sinks, mean  476.7 ps ( +0.0 to  +0.0), aim  456.8 ps
    clock: column1 732 sinks, mean  572.9 ps (-10.8 to  +9.6), aim  575.5 ps
    clock: column2 470 sinks, mean  575.5 ps (-14.3 to  +8.7), aim  575.5 ps
    clock: axi_clk  72 sinks, mean  574.1 ps ( -3.6 to +11.1), aim  574.9 ps

The tile pins of columns 1 and 2 came out 8 to 21 ps late against their aim,
and a few gated groups of the history units up to 26 ps late.

The failure
-----------

Hold repair then stopped the stage::

    [INFO RSZ-0046] Found 6050 endpoints with hold violations.
            0 |  0 |     0 | 0 | +0.0% | -82.011 | -171081.812 | u_tile5/cw_data[155]
        final |  0 | 13357 | 0 | +1.2% | -32.205 |  -65651.797 | u_tile2/cw_data[137]
    [ERROR RSZ-0060] Max buffer count reached.

Almost every failing endpoint is a tile's codeword input, fed straight from a
top input port through its port buffer. The tree itself is balanced to
within about 20 ps, so it does not explain 82 ps. The likely cause is the
port budget: ``at_mean_arrival`` is evaluated in a session that holds both
corners, so the input's minimum delay at FF may be counted from the SS mean
arrival or the reverse, against a tile view whose latency belongs to one
corner. Signoff reads one corner a session and would not see this. The
trial tree over the older placement, built with SS alone, had a worst hold
slack of -59 ps at the same kind of pin.

The same tree was then built in a session with FF alone and the same pin
timed there (``build/lead/hold_exp``, not a make target)::

    u_history7.buffer_complement[70]$_DFF_P_/CLK   349.7   reference register
    u_tile5/cw_data[155] via input1703              361.2   data arrival time
    u_tile5/clk 276.6 + uncertainty 8.0 + library hold time 84.0
                                                     368.6   data required time
                                                      -7.4   slack (VIOLATED)

At FF alone the pin misses by 7.4 ps, not 82, so most of the stage's figure
comes from timing both corners in one session. The next run repairs hold in
a session of its own for each corner, as sign-off times them, and brings the
tile pins of columns 1 and 2 onto their aim. Nothing was saved from the
failed stage, since it stopped before its database was written.
