Run 13: first routed database and first full sign-off
=====================================================

Run 13 (RTL of 7962aa0, flow settings of b39d259) is the first run of the
full-size block through detailed routing, fill, GDS and the whole sign-off
run. It starts from run 12's synthesis with two placement changes, a 14 um
SRAM pin channel (9 um before) and one site of padding beside every cell in
global placement and legalization. Detailed routing was capped at four
passes on the command line (``DETAILED_ROUTE_END_ITERATION=3``, antenna
repair after routing off) so that the database would exist within the
session, and ran on 14 threads. The result is dirty: the router ended with
105 markers, and sign-off finds hold, slew, IR drop, LVS and clock-tree
misses, described below.

Placement and global routing
----------------------------

==============================  ==================  ==================
Figure                          Run 12              Run 13
==============================  ==================  ==================
5 um bins over 80% cells        64 of 876 (95%)     52 of 892 (88%)
Hold buffers, fast func/shift   6,437 (run 11)      6,564 / 571
Setup / hold, slow (estimate)   +57.5 / +10.7 ps    +70.4 / +16.5 ps
GRT usage M2 / M3               59.6% / 60.7%       62.7% / 62.7%
GRT overflow                    0                   0
GRT wire length                 842,015 um          861,453 um
Cells (after GRT, final)        83,696              82,644
==============================  ==================  ==================

The congestion map (``r13_grt_congestion.png``) is still darkest in the
deskew pin channel and along the west edge.

Detailed routing
----------------

=======  ===================  ===================  ===========
Pass     Run 11 (12 threads)  Run 13 (14 threads)  Run 13 min
=======  ===================  ===================  ===========
0        37,643               28,706               40
1        6,773                3,714                63
2        5,731                2,752                47
3        (stopped)            105                  23
=======  ===================  ===================  ===========

The first pass is no better than run 12's (29,318), but the padding halves
what the second and third passes leave, and the fourth pass, the first
that only reroutes around markers, removes 96% of the rest. Peak memory was
31.0 GB. The 105 left are spread over the die:

=============  ===  ===  ==  ===  ==  ==
Kind           M1   M2   V2  M3   V3  M4
=============  ===  ===  ==  ===  ==  ==
Metal spacing  9    2    0   20   0   2
eolKeepOut     0    15   0   4    0   5
Recheck        0    10   0   14   0   2
Short          0    5    1   4    1   4
EOL            0    2    0   1    0   0
Cut spacing    0    0    0   0    4   0
=============  ===  ===  ==  ===  ==  ==

A resumed route on the saved database was tried (``detailed_route`` again,
10 threads). With wires in place the router's first three passes only route
nets without wires, but they still build every clip of the die: the first
was at 30% after 16 minutes, so three such passes would cost about as much
as a new run before any marker repair. It was stopped and the stage taken
out of the flow (440c518). The next run routes with the default pass limit.

Sign-off on the routed database
-------------------------------

``signoff run signoff/craton_gmp.toml -j 5`` on 6_final took 72 minutes
and ended ``SIGNOFF FAIL``. Passing: ``lock``, ``size``, ``placement``,
``grid``, ``structure``, ``design``, ``crossings``, ``parasitics``,
``corners``, ``macros``, ``coverage``, ``equiv``, ``power``, ``bench``,
``exceptions``, ``constrained``, ``sdc``, ``gatesim`` (24 of 24 on the
routed netlist), ``mutants``, ``rtl`` (60 of 41,012 compare points on
random cycles, among them 16 read-address inputs of deskew SRAM 3 behind
``[[retimed]]``) and ``goals``. A second full run with ``--record``
(``-j 10``, 56 minutes) wrote ``runs/signoff.csv`` from the same database;
with every other miss on the pending list, it ended on ``record`` alone,
whose pending row was then removed. Our own checks: the scan shift passes
(16 chains, 954 shift cycles, no mismatch) and the four-state check passes.
The misses:

=====================  =====================================================
Check                  Figure
=====================  =====================================================
slack (setup)          met: +77.1 ps func SS, +224.8 ps func FF
slack (hold)           func: -33.1 ps SS (63 endpoints), -47.3 ps TT (259),
                       -68.6 ps FF (761); shift: -43.3 / -65.8 / -80.7 ps
electrical (slew)      243 pins over 320 ps at SS, worst 539 ps
ir                     VDD 9.43%, VSS 18.81% (limit 3%)
lvs                    6 shorts, two of them to VDD and VSS
clock report (ours)    skew clk_h 102.5 ps, clk_q 130.3 ps (limit 80),
                       clk_q insertion 436.6 ps (limit 420), tree offsets
                       at crossings up to 144.5 ps (limit 80), slow func
routing                the router's 105 markers, the shorts among them
drc                    two M4 bends (M4.AUX.3) at (99.61, 25.92) and
                       (99.71, 25.92) um, on 52 of 256 windows
floorplan check        global routing adjusts M7 by 0.25 and M6 by 0.20
=====================  =====================================================

Hold and the clock trees. Hold was repaired at the fast and slow corners
with a 5 ps margin on the placement estimate. After routing, most clock
sinks arrive within 10 ps of that estimate, but about 600 of them arrive 20
to 60 ps later, all below a few subtrees in the ingress region (the trees
named ``g_lane[0].u_am_lock.data_clk``, ``g_lane[8].u_am_lock.data_clk``
and ``g_caui[0].u_caui_rx.clk_regs``). One such sink, on the path with the
third worst fast hold miss, shows where the time goes (FF, func)::

                         wire to clkbuf_leaf_27 /A   slew there   clock at CLK
  estimate (GRT)         21.5 ps                      69.0 ps      287.5 ps
  routed (sign-off SPEF) 85.6 ps                     257.5 ps      349.1 ps

The wire is the level-2 net ``clknet_2_1__leaf_g_caui[0].u_caui_rx.clk_regs``,
one BUFx16f driving ten leaf buffers spread over about 50 x 60 um. Its wire
capacitance changes little (27.4 fF estimated, 33.5 fF extracted, 178 um
routed, mostly on M4 to M6), so the added delay comes from the resistance
of the routed path to the far loads, which the estimate's Steiner tree
does not see. Such nets are common in the gated lane trees: of
2,074 clock nets in the final database, 240 reach a load more than 25 um
(Manhattan) from their driver and 82 more than 40 um, up to 126 um for the
twelve-load net ``clknet_3_3__leaf_g_lane[10].u_am_lock.data_clk``. Eleven
of its registers lie within 12 um of each other by the west edge, and one,
``g_lane[10].u_am_lock.countdown_q[7]``, sits 100 um away at (94.2, 136.2)
um, pulled there by its logic. Clusters that take in such outliers look
like the cause; a cluster diameter limit, a wider wire rule for the upper
levels, and a look at why that register is placed so far from its lane are
the first things to try.

Of the 761 fast-corner misses in func mode, 290 miss by less than 5 ps,
158 by 5 to 10, 128 by 10 to 20, 125 by 20 to 40 and 60 by more. Most of
them are scan-in pins and register-to-register paths of the lanes,
launched and captured on clk_q. The routed clock nets total 41.4 mm, of
which 7.0 mm lie on M2 and 12.8 mm on M3, against the estimate's M5.

Slew. The worst pins hang on placement buffers driving long nets, for
example ``place6341`` (BUFx2) with four loads over 43 x 19 um. Repair after
global routing judged them on the estimate with no margin.

IR drop. Sign-off's power is 89.2 mW at TT, 71.4 mW of it in the eight
SRAMs (from the kit's typical-only model, so an estimate). The worst VDD
drop lies on FIFO SRAM 2 and the worst VSS drop beside the FIFO group at
the east edge (132 mV at x = 149.3 um). The M8 straps end at the last M9
strap of their net (VSS at x = 134.6 um, VDD at 145.4 um), so the east
strip is fed through M6 alone. M8 and M9 are 1.6 um wide at 0.4 ohm a square in sign-off,
and each source is a single point on one strap, on three of the seven M9
straps of each net. A trial on a copy of the final database, with the M8
straps carried to the core edges and 154 more M6 to M8 stacks there, ran
sign-off's own VSS analysis script again: 16.77% against 18.81%, with the
average drop at 46.9 mV against 47.9 mV. The extension is in the flow now
(``flow/pdn_stacks.tcl``), but most of the drop remains: the SRAMs draw
their current through their M4 bars and the M5 straps, the current enters
M6 only under the M8 straps (one M6 strap in four of each net), and the
sources are few.

Floorplan check. Global routing's M7 adjustment (0.25 from run 12) no longer
matched M6 (0.20); the flow now gives M4 to M7 0.20 (M7 usage was 18.7%).
The check itself was written for the placed database and needed three
corrections for a final one: fill and decap cells no longer count toward
utilization (62.3% placed, limit 75%), lockup latches are compared by
clock tree rather than by clock net, and rows are matched by cell location.

The sign-off verdict lines, the clock report and the scan result are in
``r13_reports.txt``. ``make views`` wrote every hand-off view from this
database in 17 minutes, one session a corner (clock to ``ln_data[0]`` 432
ps in the slow Liberty and 276 ps in the fast one). Not run: any timing
ECO. The DRC deck ran on 52 of the die's 256 windows, as sign-off draws
them.

Next
----

- Route with the default pass limit from the start of a session: passes 0
  to 3 take about 2.9 hours on 14 threads, and later passes only rework
  the markers.
- Clock trees: narrower clusters at the upper levels and a wider wire
  rule for them, so that the routed tree keeps the balance that the tree
  builder made; then hold with a larger margin at each corner that
  sign-off checks.
- ``SLEW_MARGIN`` and ``CAP_MARGIN`` for every repair step.
- Power grid: more M6 to M8 connections or straps, and sources that stand
  for whole bumps rather than single points; the M8 extension alone gives
  two points of the 15.8 needed on VSS.

.. image:: r13_routed.png
