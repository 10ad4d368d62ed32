Run 14: routed clean, and make signoff from placement to verdict
================================================================

Run 14 (RTL of 7962aa0, flow settings of d89039a) is the first run made by
one ``make signoff`` command, from placement through the clock tree, hold
sessions, routing, fill and GDS to the sign-off run and our own checks. It
reuses run 13's synthesis and a global placement made with the same settings
(so ``make`` began at resizing). Against run 13 it changes the clock and hold
steps, the slew margin and the M8 straps:

- The clock wire estimate is the mix that run 13's clock nets were routed on
  (7.1 mm of M2, 13.0 of M3, 10.7 of M4, 9.8 of M5 and 3.3 of M6 and M7,
  read from its DEF), 0.0283 resistance and 0.173 capacitance per um,
  in place of M5 alone (0.0193).
- Hold is repaired to 15 ps (was 5), and TT has a session of its own.
- Repair aims 20% under the slew and load limits.
- The M8 straps run to the core edges.
- A balancing pad round that leaves a branch further past its target than it
  was short is taken back.

Detailed routing ran with the default pass limit on 14 threads and ended
with no violation. The block is not signed off: hold, signal slew, clock
slew and IR drop miss.

Clock tree
----------

The first tree with the new estimate (run 14a, stopped in its hold
sessions) showed an overshooting pad. One pad took the clk_h branch from
short of its target to 15.1 ps past it, so clk_h came after clk_q at every
crossing, and the fast session met 10,781 hold endpoints and stopped at
12,551 buffers with -27.4 ps left. Run 14 takes such a pad back:

=================  ==========  ==========  ==========
Branch mean (ps)   Run 13      Run 14a     Run 14
=================  ==========  ==========  ==========
clk_q              372.7       375.0       375.6
clk_h              369.3       390.1       366.9
clk_core           323.8       347.9       348.2
=================  ==========  ==========  ==========

Two options of the tree builder were tried on the same placement and changed
nothing: a 30 um sink cluster diameter (clock nets with a load beyond 40 um,
78 against 82; the builder clusters by buffer load) and ``-balance_levels``
(the branch means came out the same to 0.1 ps). Both were dropped.

Hold sessions and global routing
--------------------------------

==============================  ===================  ========================
Figure                          Run 13               Run 14
==============================  ===================  ========================
Fast func: endpoints, buffers   5,452 / 6,564        10,327 / 11,226
Fast shift: endpoints, buffers  512 / 571            1,633 / 2,773
TT, slow                        no session / +16.5   +22.6 / +35.3 ps
Setup, slow (estimate)          +70.4 ps             +76.7 ps
5 um bins over 80% cells        52 of 892 (88%)      93 of 890 (88%)
GRT usage, overflow             43.7%, 0             47.8%, 0
GRT wire length                 861,453 um           937,242 um
==============================  ===================  ========================

The fast func session ended with RSZ-0064 (-31.5 ps left, mostly on scan
inputs in func mode), which the shift session then mended.

After global routing, hold was read again with global-route parasitics
(not part of run 14's flow): 1,449 fast-corner misses down to -52.5 ps, and
99 at the slow corner down to -23.7 ps, where the placement estimate had
shown +12.1 and +35.3 ps. On the worst path the clk_h trunk between its
balancing buffers came out 50.3, 38.7 and 33.8 ps a stage against 18.0,
19.6 and 23.3 ps estimated (``delaybuf_12_clk_h``, ``delaybuf_11_clk_h``,
``clkbuf_leaf_13_half_clk``), 60 ps in all, so the estimate's clock wire
figure, right on average, still misses the long trunk nets.

Detailed routing
----------------

=======  ===================  ===================  ===========
Pass     Run 13               Run 14               Run 14 min
=======  ===================  ===================  ===========
0        28,706               30,396               42
1        3,714                4,061                68
2        2,752                3,461                51
3        105 (capped)         125                  28
4        n/a                  9                    4
5, 6     n/a                  2, 0                 1
=======  ===================  ===================  ===========

3 h 14 min on 14 threads, peak 32.4 GB, 764,350 um of signal wire (M2 98,265,
M3 206,622, M4 167,198, M5 161,770, M6 82,875, M7 47,617 um).

Sign-off
--------

``make signoff`` ran sign-off (-j 10, 52 minutes) and then our own checks.
The verdict was SIGNOFF FAIL: ``drc`` failed only on run 13's pending row
for two M4 bends that are no longer there, and ``record`` on figures that
moved from run 13's. With the pending rows set to run 14's misses, a second
run of the changed checks (``--record --only size,layout,decks,timing``)
renewed ``runs/signoff.csv``.

===============  ============================  ============================
Check            Run 13                        Run 14
===============  ============================  ============================
routing          105 router markers            PASS
lvs              6 shorts                      PASS
drc              2 M4 bends                    PASS (52 of 256 windows)
slack, setup     +77.1 ps SS                   +65.5 ps SS
slack, hold      -33.1 SS, -47.3 TT,           -26.9 SS (242), -43.4 TT
                 -68.6 FF (761)                (863), -59.3 FF (1,570)
electrical       243 pins over 320 ps at SS    96 at SS, 23 TT, 19 FF
clocks (slew)    175.2 ps TT, 132 pins         241.4 ps TT, 128 pins
ir               VDD 9.43%, VSS 18.81%         VDD 9.23%, VSS 16.84%
power            89.2 mW                       89.9 mW
===============  ============================  ============================

Every other check passes, among them ``rtl``, ``gatesim`` (24 of 24 on the
routed netlist), ``equiv``, ``crossings``, ``mutants``, ``bench`` and
``coverage``.

The worst hold paths run from the lane marker locks (clk_q) into the deskew
slot registers (clk_h), and at FF into the deskew SRAM's read address. The
worst slew is on the test-enable pins of the deskew slot clock gates, the
ends of the scan_en net (434 ps at SS). The worst clock slew is at
``g_lane[0].u_am_lock.countdown_q[10]``: its leaf buffer stood at (61.7,
49.3) um and all nine of its registers between (84, 106) and (92, 112) um.
The tree builder left 30 leaf buffers more than 20 um from the centre of
their registers, up to 86 um.

Own checks on the final database: the floorplan and scan targets pass
(SLVT 12.7% of 89,803 cells, 64.7% placed), scan shift passes through all
16 chains (954 cycles), the four-state check passes, and the clock report fails at the
slow corner in func mode:

===================  ============  ============  ============
Tree (slow, func)    Insertion     Skew          Run 13 skew
===================  ============  ============  ============
clk_core             310.7 ps      18.6 ps       28.1 ps
clk_h                439.6 ps      137.8 ps      102.5 ps
clk_q                411.0 ps      95.9 ps       130.3 ps
===================  ============  ============  ============

Four of six crossing offsets miss 80 ps, up to -117.1 ps from clk_q to
clk_h, where the latest clk_h registers are the deskew slots behind the
trunk nets named above. The fast corner gives the same picture (clk_h skew
109.9 ps).

Causes and fixes
----------------

Hold: the placement estimate cannot see which clock nets the router
lengthens. The flow now repairs hold a second time after global routing,
one corner and mode a session, on global-route parasitics, and routes the
changed nets incrementally. Hold-only sessions may use the kit's hold
buffers (HB1xp67 to HB4xp67), which did the fast func repair on run 14's
global route with 2,397 cells where BUFx2 took 4,822.

Clock slew: leaf buffers now move to the centre of their registers after
the tree (tried on run 14's tree: all 30 move, legalization shifts cells by
at most 4.3 um).

IR drop: trials on run 13's final database with the grid rebuilt, analysed
by sign-off's own script, put the drop below M8 at 4.1% on VSS (M8 fed
everywhere) against 1.2% below M6, then the spread on M9 from point sources,
then the SRAMs' M4 bars, which reached one or two core M5 straps. The grid
of 50f1c88 gives every M6 strap its stacks, doubles M9 and puts M5 straps
every 2.16 um per net over the SRAMs, and each bump is a 16 um pad: ``signoff
run --only ir`` on run 13's database with that grid gave VDD 2.01% and VSS
2.92%.

Run 15 (flow of ca485bd, which has every change above but the leaf buffer
move) has been run through global routing and its hold sessions: 8,245 and
667 hold buffers at placement, 921 and 35 more on global-route parasitics,
then +2.1 ps at FF, +22.6 ps at TT and +30.8 ps at SS for hold and +45.1 ps
for setup, all on global-route parasitics, with no overflow (45.2%), 85,726
cells and 119 of 891 bins over 80%. It has not been routed.

Unchecked: the clock report's routed figures are from sign-off's extracted
parasitics at SS and FF only; TT is sign-off's.
