Run 33: one make signoff with a far rule of 55 um for clock pins
================================================================

Run 33 is ``make signoff FLOW_CORES=14 SIGNOFF_CORES=12
SIGNOFF_FLAGS=--record`` from a clean clone of main at deafc66, with
``build/`` linked to an empty cache folder and the locked limits beside
the checkout. It ran from 13:06 to 17:24 (4 h 18 min) with nothing run
by hand inside it, and exited with an error from sign-off's ``slack`` and
``clocks``. Its flow differs from run 32's (2af1003) in the far rule of
the clock sessions on the global route and in building the views four
sessions at a time (deafc66); its RTL is a556faa's.

Why
---

Run 32's sign-off failed ``clocks`` on clock slew at TT: 61.47 ps against
at most 60 at ``g_lane[12].u_am_lock.countdown_q[1]``, and 60.95 and
60.87 ps at ``g_caui[1].u_caui_rx.data_q[105]`` and ``data_q[90]``. Read
with sign-off's TT parasitics and libraries on run 32's final database,
the three registers lie 69.2, 62.5 and 60.7 um (Manhattan) from their leaf
nets' drivers, whose own edges are 12 to 15 ps. The first clock session on
the global route gives a register its own buffer when its pin is more than
``ECO_CLOCK_FAR`` (70 um) from the driver or reads over 50 ps at slow on
the global route's parasitics; it had read the 69 um register's net at
41 ps at slow. Of the 120 clock pins with the slowest edges at TT, every
pin over 55 ps lay 57 um or more from its driver, and no pin within 55 um
read over 52.8 ps (a gate copy's register, 25.9 um away). The groups
session's moves could also hang a register without pads on a net whose
driver lay as far as the nearest candidate.

What changed (deafc66)
----------------------

- ``flow/flow.mk``: ``CLOCK_FAR`` = 55 um, the first clock session's far
  rule (``ECO_CLOCK_FAR``, 70 um before) and the groups session's
  ``CLOCK_GRT_MOVE_FAR``.
- ``flow/grt_clock_groups.tcl``: a late register moves without pads only
  onto a net whose driver lies within ``CLOCK_GRT_MOVE_FAR``; with pads,
  which stand by the register, the reach is as before.
- ``Makefile``: ``make signoff`` builds the views with ``-j 4``
  (``VIEWS_JOBS``). On run 32's final database that took 6 min 39 s
  against 22 minutes one at a time, and gave the same ten text views byte
  for byte.
- ``signoff/pending``: the slew row is gone, and ``rebuilt`` is listed
  until this run's views are committed.

The global route's chain was first run on a copy of run 32's databases
up to its global route (14 threads, a folder of its own), and run 33's
three clock sessions then printed the same plans line for line: 78 split
buffers on 46 clock nets (run 32: 65), 140 gate copies for 1,606 far
registers (run 32: 138 for 1,655) and 308 group pads (run 32: 274). The
same six deskew ``hold_head`` registers as in run 32 were past the late
limit (463.0 to 469.7 ps as read, against 460.1 to 463.2) and moved onto
the same nets, 389.5 to 420.8 ps as planned; ``rst_quarter`` moved as in
run 32 (four pads, 30.2 ps earlier, from -74.5 ps).

On the chain's result (the database that goes to detailed routing) the
farthest register clock pin lies 53.3 um from its net's driver
(``g_lane[13].u_am_lock.block_out[30]``), read by odb alone; in run 32 the
three pins above were 60.7 to 69.2 um away.

Stages
------

=======================================================  ==========
Stage (14 threads)                                       Ended
=======================================================  ==========
Synthesis                                                13:10:36
Floorplan, macros, taps, grid                            13:12:33
Placement (global, I/O, resizing, detailed)              13:23:15
Clock tree and its four hold sessions                    13:39:34
Global route (0 overflow)                                13:51:04
Three clock sessions (140 gate copies, 308 pads)         13:54:02
Sessions on the global route                             14:07:10
Clock report at global routing (``CLOCKS PASS``)         14:11
Detailed route (clean after pass 8)                      16:07:24
Final database (finish, the repair's copy)               16:16:56
Views (four sessions at a time)                          16:21:29
Sign-off                                                 17:15
Our checks                                               17:24
=======================================================  ==========

Up to the global route the run repeats run 32 file for file (the same
RTL, flow and thread count). Hold buffers: 8,513 fast and 204 shift in the
tree stage; 162, 1,641, 127 and seven before scan inputs on the global
route (10,654; run 32: 10,693).

The clock report at global routing, limits 5 ps tighter (slow, func),
equal line for line to the copy's:

==============================  ==============  ==============
Figure (global route)           Run 32          Run 33
==============================  ==============  ==============
clk_core max / skew             340.4 / 35.0    340.5 / 35.0
clk_h max / skew                398.3 / 55.8    401.0 / 59.0
clk_q max / skew                401.4 / 64.3    403.5 / 66.1
Worst offset                    -55.0           -57.7
==============================  ==============  ==============

Detailed route
--------------

=====  ===========  =========
Pass   Violations   Minutes
=====  ===========  =========
0      55,605       28
1      13,223       28
2      10,451       25
3      784          15
4      210          5
5      53           2
6      15           6
7      15           5
8      0            1
=====  ===========  =========

Clean after pass 8 in 1 h 55 min (peak 34.5 GB; run 32: 2 h 32 min).

Sign-off
--------

``make signoff`` ran ``make -j 4 views`` (16:17 to 16:21) and ``signoff
run signoff/craton_gmp.toml -j 12 --record`` (16:21 to 17:15):

``SIGNOFF FAIL craton_gmp (not signed off): 25 passed; failed: slack,
clocks; open: rtl, rebuilt; not applicable: frozen, antenna, levels,
faults, record``.

- ``clocks`` fails on clock slew at TT in both modes: 67.80 ps against at
  most 60 at ``g_lane[18].u_am_lock.block_out[48]``, 4 of 13,272 clock
  pins over (run 32: 61.47 ps, 3 pins). Run 32's three pins are no longer
  among the 31 slowest, which start at 43.1 ps, and every pin off this
  one net reads 53.2 ps or less (read with sign-off's TT parasitics and
  libraries on the final database). The four are the registers of
  ``clknet_3_2__leaf_g_lane[18].u_am_lock.data_clk`` that stayed on it,
  49.2 to 52.6 um from its driver at (78.9, 113.0) um, at 66.3 to 67.8 ps;
  the first clock session put the net's four loads past 55 um on
  ``grt_clkbuf_63`` at (73.7, 57.4) um, 61 um away and 10 um beyond them
  on the same wire, whose input reads 71.0 ps. On the global route the
  session had read the net at 48 ps at slow. In run 32 the same registers,
  at the same places, read 43.2 ps, with the far loads still on the net.
  So a split at the wire's far end slows the registers left just before
  it, and a far rule alone does not mend that.
- ``slack`` fails setup at SS in func: -3.5 ps at ``u_fifo.empty`` to
  itself, 1 of 27,490 endpoints (run 32: +35.8 ps on that path, +22.6 ps
  worst). The path's RVT drivers carry 2 to 4 fF more than in run 32 (the
  flop's QN 10.7 fF, a NAND2x1 13.5 fF, three OR3x1 cells), 41 ps in all.
  Every other item passes: setup +127.7 ps TT, +190.3 ps FF; hold +26.8,
  +15.6 and +5.9 ps in func and +11.3, +15.6 and +5.9 ps in shift (FF: a
  deskew hold register to SRAM 1's data input, ``wdata_in[21]``).
- ``rebuilt`` is open on its pending row: 8 of 10 committed views (run
  32's) differ from this run's; the LEF and the pin order are equal.
- ``rtl`` is open on its two ``tool:`` rows: the same 491 registers and 22
  SRAM inputs (4 of 6 items).
- ``ir``: VDD 2.46% (17.2 mV), VSS 1.89% (13.3 mV). ``power`` 59.3 mW.
  ``routing``, ``drc``, ``lvs``, ``equiv``, ``crossings``,
  ``electrical``, ``gatesim``, ``bench`` (17 of 17), ``coverage``,
  ``mutants``, ``goals``, ``lock`` and the rest pass. 88,324 placed cells,
  wire 792,908 um.

Our checks
----------

Inside ``make signoff``, each printed ``OWN PASS``: floorplan and scan
targets; ``XCHECK PASS: 2208 cycles after reset``; ``SCAN PASS 16 chains,
958 shift cycles``; the clock report on sign-off's parasitics (``CLOCKS
PASS``); port timing (func 1,540 and shift 212 arcs a corner, none
differing, largest -10.2 ps, ``scan_out[7]`` setup at fast); ``CLONES
PASS: 142 copies match their gates``.

==============================  ==============  ==============
Figure (func, routed)           Slow            Fast
==============================  ==============  ==============
clk_core max / skew             339.3 / 37.4    220.0 / 28.0
clk_h max / skew                403.9 / 66.8    272.7 / 54.9
clk_q max / skew                404.4 / 67.5    286.5 / 70.8
Worst offset                    -59.9           -44.1
==============================  ==============  ==============

In shift clk_h reaches 429.9 ps and clk_q 430.5 ps at slow, which the
report judges on skew only.

What followed
-------------

- 37ffafd: a setup ECO on the routed database before the finish stage
  (``flow/setup_vt.tcl``, ``make flow-setup-vt``): RVT cells on the worst
  path of each endpoint under 10 ps swap to their LVT twins, slowest first,
  which keeps the route; a check in each mode at the fast corner stops the
  flow when the hold through a swapped cell is under 10 ps, as does an
  endpoint left short. On this run's route its extraction read -3.5 ps,
  as sign-off did, and one swap (``_111977_``, OR3x1 RVT to LVT) gave
  +23.3 ps; hold through the cell 113.7 ps at fast in both modes. Each of
  its three failures was seen: hold margin 200 ps (FLW 966), no rounds
  (FLW 965, the endpoint at -3.5 ps), a margin of 'abc' (FLW 967).
- The next commit puts every register or SRAM clock pin past 40 um
  (``CLOCK_NEAR``) of a net that has a far pin with the far ones in the
  first clock session (``flow/eco_clock.tcl``). Its global route's chain
  was run on a copy of this run's databases up to its global route (14
  threads): the same 78 buffers on 46 nets took 210 loads (197 here);
  ``grt_clkbuf_63`` took all eight far registers of the lane 18 net and
  stands at (73.7, 62.0) um, within 10 um of the four; 141 gate copies,
  316 pads; the clock report at global routing passes (clk_h 400.2 ps
  with 58.5 ps of skew, clk_q 403.5 / 66.2, worst offset -56.8 ps at slow).
  That layout has not been routed.

Run 33b: the setup stage on run 33's route
------------------------------------------

Run 33b is ``make signoff FLOW_CORES=14 SIGNOFF_CORES=12
SIGNOFF_FLAGS=--record`` of 37ffafd in a copy of run 33's build folder
(sign-off's folder left out), with the checkout's files dated 13:00, before
every result in the copy, so that make rebuilt only what the new stage
feeds. It ran from 17:09 to 18:17 beside run 33's own checks: the base
variant's GDS merge again (its recipe runs whenever the finish target is
made), ``make flow-setup-vt`` (17:10 to 17:13), the ``eco`` variant's
finish stage and GDS (to 17:17), the views, sign-off (17:21 to 18:08) and
our checks. It is not a run from a clean checkout.

- The stage read setup -3.5 ps at SS on the extraction of run 33's
  repaired route and swapped one cell, ``_111977_`` (OR3x1, RVT to LVT,
  121.2 ps on the path), for +23.3 ps; hold through it 113.7 ps at fast
  in func and in shift (worst hold there +5.4 ps, elsewhere).
- Sign-off: ``SIGNOFF FAIL craton_gmp (not signed off): 26 passed;
  failed: clocks; open: rtl, rebuilt; not applicable: frozen, antenna,
  levels, faults, record``. ``slack`` passes 36 of 36: setup +23.4 ps SS
  (``u_clock_reset.core_enable`` to ``scan_lockup_0``), +127.7 ps TT,
  +190.3 ps FF; hold as run 33. ``clocks`` fails on the same four pins at
  67.80 ps. ``ir``, ``power`` (59.3 mW), ``drc``, ``lvs``, ``equiv`` and
  the rest pass as in run 33.
- Our checks inside it: all ``OWN PASS``, with the same figures as run
  33's (the clock report, port timing, scan shift, four-state, 142 copies).
- Its views are committed in ``views/``, and its figures in
  ``runs/signoff.csv`` (written by ``--record``).

Not done
--------

- Clock slew at TT (above), 67.80 ps on four pins: listed in
  ``signoff/pending``.
- Setup at SS, -3.5 ps on one path: the swap stage of 37ffafd was not
  part of this run; run 33b passes with it, but on run 33's build folder,
  not from a clean checkout.
- Hold at FF is +5.9 ps on an SRAM data input (typical-only SRAM model).
- The global route of ``CLOCK_NEAR`` (above) was sent on to detailed
  routing in its copy at 17:45, beside run 33b's sign-off and CI; the
  kernel's out-of-memory killer stopped the router at 18:07 in its second
  pass (32.1 GB resident), so the rule has no routed figure. A route of
  this block needs about 33 GB, and beside a sign-off run it does not fit
  in 48 GB.
- The flow's own extraction of the routed database (the setup stage's) with
  the TT libraries reads the same clock slew as sign-off on run 33b's
  route (67.8 ps at ``block_out[48]``), so a routed clock slew check can
  stand in the flow; none does yet.
