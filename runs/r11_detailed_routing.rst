Runs 11 and 12: detailed routing
================================

Run 11 (RTL of 7962aa0, flow scripts of 54b8dc9) was routed in detail from
its global-routed database on 12 threads. Run 12 (flow of 3899f92) starts
from run 11's tree and hold repair and changes only the global router's
capacity by layer.

Run 11
------

Detailed routing did not converge. After the first three passes, which
took about 3.5 hours on 12 threads at up to 30 GB, it still had 5,731
violations, and it was stopped:

=======  ==========  ===========
Pass     Violations  Time (min)
=======  ==========  ===========
0        37,643      50
1        6,773       78
2        5,731       68
=======  ==========  ===========

The violations of pass 2 by layer, from the router's own table:

=============  ====  ====  ====  ====  ====  ====  ====
Kind           M1    M2    V2    M3    V3    M4    M5
=============  ====  ====  ====  ====  ====  ====  ====
eolKeepOut     0     1398  0     423   0     393   69
Metal spacing  319   98    0     821   0     256   28
Short          0     241   12    260   2     97    16
EOL            0     294   0     134   0     68    14
Recheck        5     260   0     203   0     28    0
Cut spacing    0     0     0     0     131   0     0
=============  ====  ====  ====  ====  ====  ====  ====

Nearly all of them lie on M2 and M3, beside the cells' pins. Global routing
had put M2 and M3 at 49% and 52% of their capacity and M4 to M7 at 16 to
33%, with the same adjustment of 0.25 on every layer. The placement also
has crowded spots: in 5 um bins, 64 of 876 bins hold more than 80% cells
and taps after hold repair (up to 95%, most of them along the west edge beside the
client pins and around the deskew SRAMs), against a placement target of 63%.

Run 12
------

Run 12 gives global routing an adjustment of 0.55 on M2, 0.45 on M3, 0.20
on M4 to M6 and 0.25 on M7 (``flow/grt_pre.tcl``, global routing only), so
that longer nets go up:

=========================  ==================  ==================
Figure                     Run 11              Run 12
=========================  ==================  ==================
GRT usage M2 / M3          49.1% / 52.3%       59.6% / 60.7%
                           (of 530k / 761k)    (of 294k / 518k)
GRT demand M2 / M3         259,934 / 397,912   175,040 / 314,519
GRT usage M4 / M5          28.3% / 33.1%       42.0% / 44.8%
GRT overflow               0                   0
Wire length (GRT)          812,458 um          842,015 um
Setup, slow (GRT)          +57.5 ps            +57.5 ps
Hold, fast / slow (GRT)    +0.2 / +10.7 ps     +3.3 / +10.7 ps
=========================  ==================  ==================

Slack after global routing is one corner a session on the placement
estimate, as in run 11.

Detailed routing of run 12 on 12 threads ended its first pass with 29,318
violations in 49 minutes (run 11: 37,643 in 50), with 6,381 end-of-line
keep-outs and 1,326 shorts on M2 against run 11's 9,270 and 3,241. M4 has
more spacing misses than before (1,030 against 857). The router was still
in its second pass when this record was written (15,958 violations at 60%
of it, against 21,009 at the same point of run 11), so run 12 has no routed
database yet.

Not run on either run: parasitics from a routed layout, timing under
sign-off, power, IR drop, antennas on routed wires, DRC, LVS, the scan
shift and the clock report on a routed database, the views, and the timing
ECO stage (``make flow-eco``), which has run only on the platform's small
gcd design.

The picture is run 12's placement after global routing with the
placer's estimated congestion (RUDY, ``r12_grt_congestion.png``; the
placement alone is ``r12_grt_placement.png``). The two darkest places are
the 9 um pin channel between the two deskew SRAM columns, which both columns
face with all their pins, and a strip along the west edge beside the client
pins.

.. image:: r12_grt_congestion.png

Next
----

Run 13 (started at this landing, through global routing only, with its
two settings in a trial copy of the flow that is not yet committed) takes
both causes from placement on. Its placement has no 5 um bin over 80%, as
run 11's, and its fast-corner hold session added 6,564 buffers (run 11:
6,437); it was in the shift-mode hold session at this landing. The SRAM pin channel widens from 9 to 14 um
(``MACRO_CHANNEL``), and every cell gets one site of padding on each side
in global placement and legalization (``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT``
and ``_DETAIL_PLACEMENT``), which leaves the router room beside the pins in
the crowded bins. The 429 spacing misses on M1, which is not a routing
layer, are at pin access between neighbouring cells and point the same way.
