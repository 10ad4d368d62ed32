Run 31: port margins on the global route
========================================

Run 31 is the flow of 8029280 (run 30's: the grid strips and the gate copy
limits) from an empty build folder in a worktree of its own, on 14 threads,
with the port margins of 33cca41 in the repair sessions on the global
route. A ``make signoff`` at 8029280 had missed setup at
SS by 12.9 ps on ``ln_req`` to ``u_mapper.request_sof`` and shift hold at
FF by 6.0 ps on ``cl_data2[44]`` to ``g_caui[2].u_caui_rx.data_q[44]``.

Stages
------

=======================================================  ==========
Stage (14 threads)                                       Ended
=======================================================  ==========
Synthesis                                                22:58:53
Floorplan, macros, taps, grid (3 M5 straps, 423 vias)    23:00:45
Placement (global, I/O, resizing, detailed)              23:11:04
Clock tree and its four hold sessions                    23:25:00
Global route (0 overflow, 924,512 um)                    23:37:20
Three clock sessions (138 gate copies)                   23:41:17
Sessions on the global route without margins             23:57:24
The same sessions again with the margins (33cca41)       00:13:55
Detailed route (clean after pass 9)                      03:17
=======================================================  ==========

Everything up to the clock sessions is run 30's (the same global route
length and copies). The sessions on the global route first ran with the
flow of 8029280, and the route was started on their result; we stopped it
at once, read the two paths that missed at 8029280 on that database with our probe
(the SDCs as committed, global-route parasitics, one corner a session),
and ran the sessions again from the clock sessions' database with the
margins.

The two paths on the global route
---------------------------------

==============================================  ==================  ==================
Path (our probe, SDC as committed)              8029280             33cca41 (margins)
==============================================  ==================  ==================
``ln_req`` to ``request_sof``, setup SS         +0.9 ps             +115.7 ps
``ln_req`` to ``request``, hold FF              +93.9 ps            +51.5 ps
``cl_data2[44]`` to ``data_q[44]``, shift FF    -19.9 ps            +69.1 ps
Worst setup SS (func)                           +0.9 ps             +26.1 ps
Worst hold FF, func / shift                     -3.4 / -19.9 ps     +13.4 / +13.4 ps
==============================================  ==================  ==================

- ``ln_req``: the path carried two hold buffers (``HB4xp67``, 131.3 and
  111.1 ps at SS) while its hold at FF had 93.9 ps to spare. clk_core's
  reference register (the one nearest the mean arrival) was
  ``u_fifo.read_pointer[0]`` after the tree and ``u_mapper.ln_data[110]``
  on the global route, 60 ps later than ``request_sof``'s clock at SS.
  With the margins, the last slow session found this endpoint alone under
  its setup target (-16.7 ps against +25) and met it.
- ``cl_data2[44]``: in shift mode its register's clock (the CAUI data gate
  on the clk_q tree) comes 71.7 ps after the reference register's at FF
  (a deskew slot register behind a gate copy). Without the margins the
  buffer before it was a ``BUFx2`` on the final estimate; with them the
  shift session left two ``HB4xp67`` there.
- Hold buffers: 8,513 fast and 204 shift in the tree stage; 166, 1,684,
  237 and 4 before scan inputs on the global route with the margins
  (10,808 in all).

Detailed route
--------------

On 14 threads from 00:13, paused from 00:19 to 00:36 for CI, with a
snapshot after every pass:

=====  ===========  =========
Pass   Violations   Minutes
=====  ===========  =========
0      53,428       34
1      12,533       40
2      9,932        39
3      588          26
4      77           6
5      16           5
6      15           2
7      14           2
8      14           2
9      0            11
=====  ===========  =========

The route ended clean after pass 9 (2 h 47 min of routing, peak 35.3 GB),
and ``make flow-drc`` copied it into the ``eco`` variant and ran its
finish stage.

Sign-off
--------

``make views`` (``-j4``, 7 minutes), ``make views-update``, then
``signoff run signoff/craton_gmp.toml -j 12 --record`` from the worktree
(from 03:37):

``SIGNOFF OPEN craton_gmp (not signed off): 28 passed; open: rtl; not
applicable: frozen, antenna, levels, faults, record`` (80 minutes).

- ``ir`` passed with the grid straps: VDD 2.64% (18.5 mV at
  ``clkbuf_0_u_mapper.line_clk``, 149.2, 105.6 um), VSS 1.89% (13.3 mV).
- ``routing``, ``drc``, ``lvs``, ``clocks`` (worst clock slew 59.0 ps at
  TT, limit 60, ``g_caui[1].u_caui_rx.data_q[105]``), ``equiv``,
  ``crossings``, ``electrical``, ``power`` (59.3 mW), ``rebuilt`` and the
  rest passed.
- ``rtl`` stayed open on its two ``tool:`` rows (491 registers and 22 SRAM
  inputs unmatched).
- ``record`` wrote this run's figures to ``runs/signoff.csv``.
- ``slack`` 36 of 36: setup +20.8 ps SS (``u_fifo.fill[8]`` to the
  enable of the block filter's clock gate), +128.9 ps TT, +191.3 ps FF;
  hold +28.9, +15.1 and +5.7 ps in func, +15.8, +15.1 and +5.7 ps in shift
  (the FF figure in both modes: a deskew hold register to SRAM 1's data
  input); shift setup +4.31 ns SS.
- Our probe on the final database with the views' parasitics, the SDCs as
  committed: ``ln_req`` to ``request_sof`` +112.7 ps setup SS,
  ``cl_data2[44]`` to ``data_q[44]`` +82.3 ps shift hold FF (scan_en free,
  as in the flow's shift sessions), ``ln_req`` +53.7 ps hold FF.

Our checks on the same database
-------------------------------

- Floorplan and scan targets: ``PASS`` (13,267 flops on 16 chains, 5
  lockup latches).
- Four-state check: ``XCHECK PASS: 2208 cycles after reset``.
- Scan shift: ``SCAN PASS 16 chains, 958 shift cycles``.
- Clone check: ``CLONES PASS: 140 copies match their gates``.
- Port timing on this run's views: func 1,540 and shift 212 arcs a corner,
  none differing, largest -12.9 ps (``scan_out[7]`` setup, fast);
  ``PORT TIMING PASS``. It notes that the flat netlist drives
  ``ln_data[97]`` up to 33.0 ps (slow) before the model clock-to-output.
- Clock report on sign-off's parasitics: ``CLOCKS FAIL``.

==============================  ==============  ==============
Figure (func)                   Slow            Fast
==============================  ==============  ==============
clk_core max / skew             337.3 / 39.4    215.5 / 27.1
clk_h max / skew                430.5 / 94.6    290.3 / 73.5
clk_q max / skew                401.5 / 65.4    281.9 / 67.0
clk_core to clk_q               -79.8           -69.6
clk_q to clk_h                  -56.9           -42.4
==============================  ==============  ==============

clk_h fails at slow on insertion (430.5 ps, limit 420) and skew (94.6 ps,
limit 80) at ``u_deskew.u_write.hold_head[9]``, the register that run 30's
global route put at 430.9 ps behind a split buffer of the first clock
session. This run's clock sessions are run 30's (the same copies and
global route), which put it there before the sessions with the port
margins ran. In shift the same register reads 454.8 ps at slow (skew 94.6
ps), which the report judges on skew only.

Not done
--------

- clk_h's insertion and skew at slow (above): ``make signoff`` on this
  layout exits with a failure from our clock report.
- Hold at FF is +5.7 ps on an SRAM data input (typical-only SRAM model),
  clk_core to clk_q is -79.8 ps at slow against 80, and the worst clock
  pin slew 59.0 ps at TT against 60.
- The route took 2 h 47 min, an hour more than run 29's, with passes 1
  and 2 at about 40 minutes each (run 29: 30 and 23).
