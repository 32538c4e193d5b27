First top routing
=================

Run ``top-route-1``: ``make -j3 rsd_top THREADS=8`` from the clock tree
database of run ``top-cts-3``, as a first pass with the hold misses at the
tiles' codeword inputs still in it. The routing stage reads SS alone.

Global route
------------

Global routing had no overflow. The spine holds the top's cells at 75% of
its free area, while M7 over the tiles is almost unused::

    M2   37.5%   M3   20.9%   M4   30.7%
    M5    6.3%   M6   31.4%   M7    1.0%
    route: global route parasitics, worst setup -304.1 ps, worst hold -20.7 ps
    [INFO RSZ-0032] Inserted 61 hold buffers.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    route: after repair, worst setup -303.0 ps, worst hold 0.3 ps

The setup misses are the east tiles' scan outputs in func mode (26
endpoints, worst ``scan_out[14]``), which repair cannot mend over 470 um
(review W7). Hold here is read at SS.

Detailed route
--------------

The first pass took 43 minutes on 8 threads and left 15,598 violations,
most of them on M2 and M3 in the spine::

    Viol/Layer     M2     M3     M4     M5
    eolKeepOut   2964    720    670    237
    Recheck      2629   1653    503     99
    Short        1255    480    523    130
    Metal Spacing 339    762    341    329

The second pass took 51 minutes and left 2,214::

    Viol/Layer     M2     M3     M4     M5
    eolKeepOut    393     93    124      9
    Metal Spacing  33    283     48    234
    Recheck       187    133     19      0
    Rect Only      12     15     64    114

The third pass took 21 minutes and left 1,652. M5 keeps about 225 spacing
and 114 "rect only" markers from pass to pass, which may come from fixed
shapes there (the top's M5 straps or pins) rather than from crowding. The
markers' places were not examined::

    Viol/Layer     M2     M3     M4     M5
    eolKeepOut    222     94     75     12
    Metal Spacing  19    238     33    225
    Short          42    113     21      2
    Rect Only      15     18     57    114

Where the run stopped
---------------------

The router was still in its fourth pass when the session's time for landing
came, about two hours after it started, and it was stopped there. It saves
nothing before it ends, so this run left no routed database, no final
netlist and no GDS of the top, and no sign-off check that needs them has
run on the top. The route is not worth finishing as it stands, since the
database has the hold misses of review W6 and the scan output misses of W7.
Its lessons for the next run:

- The M5 markers that stay from pass to pass need a look at the top's M5
  straps and pins before the next detailed route.
- The spine is full at 75%, and the first pass's violations sit on M2 and
  M3 there, while M5 and M7 are almost unused: heavier adjustments on M2
  and M3 at the top, or a lower placement density in the spine, are the
  things to try at global route.
- 25,056 of the spine's cells are hold buffers that W6's fix in the tile
  makes unnecessary.
