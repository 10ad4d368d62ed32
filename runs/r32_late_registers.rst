Run 32: one make signoff with the late registers of the clock sessions brought back
===================================================================================

Run 32 is ``make signoff FLOW_CORES=14 SIGNOFF_CORES=12
SIGNOFF_FLAGS=--record`` from a clean clone of main at 2af1003, with
``build/`` linked to an empty cache folder and the locked limits beside
the checkout. It ran from 06:25 to 12:08 (5 h 43 min) with nothing run by
hand inside it, and exited with an error from sign-off's ``clocks``.
Its flow differs from run 31's (33cca41) in the last clock session on the
global route and in the check at the end of the global route's chain
(3812597); its RTL is a556faa's.

Why
---

Run 31 routed clk_h at 430.5 ps of insertion and 94.6 ps of skew at slow
(limits 420 and 80), at ``u_deskew.u_write.hold_head[9]``. The first clock
session after global routing splits clock nets whose far loads see a slow
edge; it had left that register the lone load of a buffer placed at the
register (``grt_clkbuf_23``), at the end of the long wire that it was
meant to relieve. The session that balances register groups reads it at
463.2 ps (latest rise at slow, its own terms), and the clock report at
global routing at 430.9 ps. That session pads early groups up to
``CLOCK_GRT_CAP`` and takes out delay buffers ahead of the latest
register, but it brought no late register back, and nothing stopped the
flow, so the miss went through detailed routing and sign-off. The clock
report on run 31's global route (its chain's last database, global-route
parasitics) fails at slow: clk_h 430.9 ps, skew 88.3 ps, clk_core to clk_q
-75.5 ps (-79.8 ps routed).

What changed (3812597)
----------------------

- ``flow/grt_clock_groups.tcl``: before its trims and pads, the session
  moves every register past its clock's late limit (``CLOCK_GRT_LATE`` =
  445 ps for the divided clocks, ``CLOCK_GRT_CORE_LATE`` = 370 ps for
  clk_core, as it reads arrivals) onto another tree net of its own gate,
  through buffers only, with pads where that net is early. No SRAM clock
  net is taken, and at most two registers join one net. Where no pad on a
  crossing's earlier register can bring the crossing within
  ``CLOCK_GRT_OFFSET``, the later register moves the same way, if its other
  crossings stay within the limit.
- ``flow/flow.mk``: the chain ends with ``scripts/clock_report.sh`` on its
  result at global routing, every limit 5 ps tighter
  (``GRT_CLOCK_MARGIN``); a failure stops the flow before detailed routing.
- ``make signoff`` runs each own check under its key in
  ``signoff/pending`` (``scripts/own_check.sh``).

The moves were tried first on run 31's databases (the groups session and
the rest of the chain, 14 threads), and run 32's groups session printed
the same plan line for line:

- ``hold_head[3]``, ``[17]``: from split buffers (462.4 and 460.3 ps) onto
  a leaf of the half gate's west copy, 417.3 and 416.8 ps planned.
- ``hold_head[1]``, ``[4]``, ``[6]``, ``[9]``: onto earlier nets of the
  same gate's tree (a delay net of the tree builder's, and two of its leaf
  nets) with two or three pads, 380.1 to 396.8 ps planned
  (``hold_head[9]``: 389.5 ps). The nets within 25 um of them were as late
  as they (465 to 470 ps) or 320 to 340 ps early.
- ``rst_quarter``, the capture of the clk_core to clk_q crossings at
  -79.3 ps as planned (no room for a pad on ``rst_core``'s leaf): onto a
  delay net of the quarter gate's tree with four pads, 29.4 ps earlier.
- 274 group pads in all (run 31: 261), four buffers left without loads
  taken out.

Stages
------

=======================================================  ==========
Stage (14 threads)                                       Ended
=======================================================  ==========
Synthesis                                                06:30:39
Floorplan, macros, taps, grid                            06:33:08
Placement (global, I/O, resizing, detailed)              06:45:11
Clock tree and its four hold sessions                    07:02:19
Global route (0 overflow)                                07:13:32
Three clock sessions (138 gate copies, 274 pads)         07:17:02
Sessions on the global route                             07:30:59
Clock report at global routing (``CLOCKS PASS``)         07:34:47
Detailed route (clean after pass 8)                      10:07
Final database (finish, the repair's copy)               10:14:42
=======================================================  ==========

Hold buffers: 8,513 fast and 204 shift in the tree stage; 171, 1,687, 109
and nine before scan inputs on the global route. The last slow session on
the global route reads hold +30.0 ps (run 31: +30.1 ps).

The clock report at global routing, limits 5 ps tighter (slow, func):

==============================  ==============  ==============
Figure (global route)           Run 31          Run 32
==============================  ==============  ==============
clk_core max / skew             339.7 / 36.7    340.4 / 35.0
clk_h max / skew                430.9 / 88.3    398.3 / 55.8
clk_q max / skew                401.6 / 64.3    401.4 / 64.3
clk_core to clk_q               -75.5           -53.1
Worst offset                    -75.5           -55.0
==============================  ==============  ==============

At fast: clk_h 275.7 ps with 55.1 ps of skew, worst offset -42.0 ps. In
shift clk_h's skew reads 55.8 ps (slow) and 55.1 ps (fast).

Detailed route
--------------

On 14 threads from 07:35, with a snapshot after every pass:

=====  ===========  =========
Pass   Violations   Minutes
=====  ===========  =========
0      54,828       32
1      12,305       40
2      10,326       35
3      817          21
4      107          6
5      27           2
6      3            9
7      3            1
8      0            3
=====  ===========  =========

The route ended clean after pass 8 (2 h 32 min, peak 35.7 GB), and the
repair step of ``make flow-drc`` copied it into the ``eco`` variant for the
finish stage.

Sign-off
--------

``make signoff`` then ran ``make views`` (one view at a time, 10:15 to
10:37) and ``signoff run signoff/craton_gmp.toml -j 12 --record`` (10:37
to 11:56):

``SIGNOFF FAIL craton_gmp (not signed off): 26 passed; failed: clocks;
open: rtl, rebuilt; not applicable: frozen, antenna, levels, faults,
record``.

- ``clocks`` fails on clock slew at TT in both modes: 61.47 ps against at
  most 60 at ``g_lane[12].u_am_lock.countdown_q[1]``, 3 of 13,272 clock
  pins over (run 31: 59.0 ps at ``g_caui[1].u_caui_rx.data_q[105]``, none
  over). The register sits at (76.2, 144.4) um on the leaf net
  ``clknet_3_1__leaf_g_lane[12].u_am_lock.data_clk``, whose driver stands
  at (36.3, 115.3) um, 69 um away; the first clock session's split buffer
  ``grt_clkbuf_61`` for ``countdown_q[5]`` stands 4.5 um from it on the
  same net. The first session buffers a register load more than
  ``ECO_CLOCK_FAR`` (70 um) from its driver or over 50 ps at slow, and
  this one was at neither on the global route. The clock report at global
  routing does not judge slew. Port skew, the trees and the rest of
  ``clocks`` pass.
- ``rebuilt`` is open on its pending row: the committed views were run
  31's, and 8 of 10 differ from this run's (the func and shift SDCs, and
  the six timing models, e.g. ``cfg_ack``'s capacitance 0.5554 against
  0.4947); the LEF and the pin order are equal. This run's views were then
  committed and the row taken out.
- ``rtl`` is open on its two ``tool:`` rows, the same 491 registers and 22
  SRAM inputs as run 31 (4 of 6 items).
- ``slack`` 36 of 36: setup +22.6 ps SS (``u_fifo.fill[8]`` to the block
  filter's clock gate enable), +129.7 ps TT, +191.9 ps FF; hold +27.6,
  +14.1 and +6.7 ps in func, +15.6, +14.1 and +6.7 ps in shift (FF: a
  deskew hold register to SRAM 1's data input, ``wdata_in[21]``); shift
  setup +4.31 ns SS.
- ``ir``: VDD 2.62% (18.3 mV at ``clkbuf_0_u_mapper.line_clk``), VSS 1.89%
  (13.2 mV). ``power`` 59.2 mW. ``routing``, ``drc``, ``lvs``, ``equiv``,
  ``crossings``, ``electrical``, ``gatesim``, ``bench`` (17 of 17),
  ``coverage``, ``mutants``, ``goals``, ``lock`` and the rest pass.
- ``record`` wrote this run's figures to ``runs/signoff.csv`` (setup
  0.022623 ns, hold 0.00673 ns, wire 792,681 um); sign-off counts 88,323
  placed cells.

Our checks
----------

``make signoff`` ran them after sign-off under their keys in
``signoff/pending`` (11:56 to 12:08), and each printed ``OWN PASS``; the
target then exited with ``Error 1`` from sign-off's verdict. They also ran
by hand beside sign-off from a second clone of 2af1003 (outputs in a
folder of their own), with the same results (the clock reports equal but
for the checkout's path):

- Floorplan and scan targets: ``OWN PASS floorplan``.
- Four-state check: ``XCHECK PASS: 2208 cycles after reset``.
- Scan shift: ``SCAN PASS 16 chains, 958 shift cycles``.
- Clock report on sign-off's parasitics: ``CLOCKS PASS``.
- Port timing on this run's views: func 1,540 and shift 212 arcs a corner,
  none differing, largest -10.2 ps (``scan_out[7]`` setup, fast);
  ``PORT TIMING PASS``. The flat netlist drives ``ln_data[97]`` up to
  32.8 ps (slow) and ``ln_data[33]`` up to 16.8 ps (fast) before the
  models' clock-to-output.
- Clone check: ``CLONES PASS: 140 copies match their gates``.

==============================  ==============  ==============
Figure (func, routed)           Slow            Fast
==============================  ==============  ==============
clk_core max / skew             337.3 / 36.9    218.2 / 27.3
clk_h max / skew                399.2 / 62.7    271.4 / 54.3
clk_q max / skew                402.9 / 68.6    283.1 / 68.7
clk_core to clk_q               -49.2           -37.8
Worst offset                    -54.9           +42.8
==============================  ==============  ==============

In shift, clk_h reaches 424.2 ps and clk_q 427.9 ps at slow, which the
report judges on skew only (62.7 and 68.6 ps).

Not done
--------

- Clock slew at TT (above): 61.47 ps on three pins against 60. The
  pending list holds it. A mend would take the far rule of the first
  clock session below 69 um or judge the clock pins' slew at TT on the
  global route; neither was tried.
- Hold at FF is +6.7 ps on an SRAM data input (typical-only SRAM model).
- The views were built one at a time inside ``make signoff`` (22
  minutes), against 7 minutes with ``-j4`` by hand in run 31.
