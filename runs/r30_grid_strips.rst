Run 30: the grid strips, stopped after global routing
======================================================

Run 30 is the flow of 32168da (run 29's with the M5 straps of
``flow/pdn_strips.tcl``) from an empty build folder in a worktree of its
own, on 14 threads, started after run 29 had landed. It could not reach
sign-off inside the session, and it was run to learn what the straps do to
the stages before the route.

- The floorplan made the three straps of the probe on run 29 (``FLW-0947
  Power grid: 3 M5 straps over rows out of reach, 423 vias``). Placement
  came out as run 29's (the eased regions held 91.6 and 59.9 um2 of cells).
- Global route: no overflow, 924,512 um (run 29: 936,361 um).
- The clock report on the global route failed at slow, where run 29's had
  passed:

==============================  ====================  ====================  ====================
Figure (func, slow, GRT)        Run 29                Run 30, 32168da       Run 30, 2fbb81a
==============================  ====================  ====================  ====================
clk_h max / skew                418.9 / 75.5          453.4 / 110.9         430.9 / 88.3
clk_q to clk_h                  (within 80)           -93.9                 -56.4
Latest clk_h register           ``hold_head[9]``      ``g_hold[4]`` slot    ``hold_head[9]``
Verdict                         CLOCKS PASS           CLOCKS FAIL (3)       CLOCKS FAIL (2)
==============================  ====================  ====================  ====================

The first failure came from a gate copy for three deskew hold registers,
clocked from a tree net at 462.9 ps against 342.0 ps at its gate
(``FLW-0996``); the copy session took the best net within reach however
far off it was. Since 2fbb81a a copy that misses its gate's arrival by
more than 100 ps is not made (run 29's largest difference was 60.5 ps),
and the sessions from the copies on were run again on the same global
route: two copies were left out, and clk_h's latest register is again
``u_deskew.u_write.hold_head[9]``, clocked alone from a split buffer of
the first clock session (``grt_clkbuf_23`` at 77.0, 30.1 um). It is the
register that set run 29's figure too, 1.1 ps inside the limit on the
global route and 407.7 ps routed, so the straps' small change to the
global route was enough to take it over.

The detailed route was started on that database at 10:26 (paused for CI
from 10:36 to 10:47). It left 53,342 violations after pass 0 and 12,252
after pass 1 (run 29: 51,845 and 12,215), and was still running when the
session landed; its result is not part of this record. Next: an earlier clock for the lone split loads of the first clock
session, then the route and sign-off with the straps.
