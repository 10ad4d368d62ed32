Run 16: full flow from synthesis, and the clock region trials
=============================================================

Run 16 is the first run since RTL freeze made from synthesis with nothing
reused (RTL and flow of 737cf23, in a copy of the sources, 12 threads). It
carries the changes made since run 14:

- The outline is fixed in the flow configuration (die 156.06 x 156.06 um,
  core 151.74 x 151.74 um). The floorplan check of run 16's placement passes
  with it, and fails on a copy whose die was widened to 156.6 um
  (``die outline is 0.000 0.000 156.600 156.060 um, not the fixed ...``).
- The SRAM wrapper holds each write enable low while ``scan_en`` is high.
- Hold is repaired again after global routing on its parasitics, with the
  kit's hold buffers allowed in hold-only sessions.
- The power grid of 50f1c88 and the leaf buffer move of 76db380.
- The slow session after global routing releases the case-held scan ports
  for one ``repair_design``.

Stage times
-----------

From the flow's logs and the times of its results (12 threads, shared with
the trials below from 12:50 on):

=============================  ==========
Stage                          Minutes
=============================  ==========
Synthesis                      4
Floorplan and power grid       2
Placement                      10
Clock tree                     11
Hold sessions (4)              11
Global route                   15
Hold sessions after GRT (4)    15
Detailed route                 over 374 (not ended)
=============================  ==========

Detailed routing ran on 12 threads, with the trials beside it on 3 to 4
more, and the machine's load stood at about 21 for its first pass. It did
not converge as run 14's did (violations after each pass):

========  ==========  ==========
Pass      Run 14      Run 16
========  ==========  ==========
0         30,396      48,510
1         4,061       13,392
2         3,461       10,938
3         125         1,708
4         9           632
5         2           393
6         0           276
7-12                  187, 171, 81, 28, 27, 27
========  ==========  ==========

At 19:52, after 6 h 14 min of detailed routing, 27 violations were left
and passes no longer reduced them. The run was stopped as not converging,
so run 16 has no routed database, fill, GDS or sign-off verdict.

Pass 0 took 93 minutes (11 h 24 min of processor time). Its violations
were mostly end-of-line keep-out and shorts on M2 (9,297 and 3,599) and cut
spacing on V3 and V4 (878 and 909), which run 14 did not have in such
numbers. The grid of 50f1c88 is new in this run (M6 to M8 stacks every
0.96 um along every M6 strap, M5 straps every 2.16 um over the SRAMs), and
is the first place to look.

Hold and slew on global routes
------------------------------

=======================================  ================  ================
Session                                  Run 15            Run 16
=======================================  ================  ================
Fast func after the tree: endpoints      n/a               9,941
Hold buffers after the tree              8,245 + 667       8,509 + 571
Fast func after GRT: worst before        n/a               -89.6 ps
Hold buffers after GRT                   921 + 35          2,099 + 61
Fast func after GRT, left                n/a               -22.3 ps
=======================================  ================  ================

The fast session after global routing ended at +15.0 ps in the resizer's
own count, but read -22.3 ps (TNS -58.8 ps) once the new cells had been
legalized and their nets routed again. The typical and slow sessions read
+22.1 and +15.6 ps. The slow session's ``repair_design`` on the released
scan nets found 15 slew and 1 capacitance violations and put 23 buffers on
15 nets::

    [INFO RSZ-0034] Found 15 slew violations.
    [INFO RSZ-0036] Found 1 capacitance violations.
    [INFO RSZ-0038] Inserted 23 buffers in 15 nets.

Clock trees on global routes
----------------------------

``scripts/clock_report.sh`` now also reads a globally routed database on its
global routes. On run 16 it gives, at the slow corner in func mode, nearly
what run 14 gave after detailed routing:

==========================  ==============  ===================  ============
Figure (slow, func)         Run 16 placed   Run 16 global route  Run 14 routed
==========================  ==============  ===================  ============
clk_h insertion, skew       378.9, 59.2     508.4, 179.3         439.6, 137.8
clk_q insertion, skew       394.5, 88.2     412.7, 89.1          411.0, 95.9
clk_q to clk_h offset       -63.3           -111.3               -117.1
==========================  ==============  ===================  ============

The clk_h outlier is one leaf net of the deskew read's output registers
(``clknet_leaf_18_u_deskew.u_read.out_clk``). It takes 351 to 557 ps on
global routes, against about 30 ps on the estimate. Its buffer stands in the
deskew channel at x = 58.6 um, and one of its seven registers stands east of
the east SRAM column (x = 73.3 um, the column spans 63.4 to 71.7 um). Its
global route is 135 um long for a 38 um bounding box, mostly on M3. The
global router keeps leaf clock nets in the signal layer range (M2 to M7); only
the trunk nets get the clock range from M4. Over the 2,127 clock nets the
global route is 42.4 mm against 33.4 mm of bounding boxes, and the worst
excesses are all deskew nets around the SRAM columns (a slot clock leaf of
hold 7 with 310 um for 55 um). This is the cause of the gap between the
estimate and the route, and it is not fixed.

Clock region trials
-------------------

Each trial took run 16's placement through the clock tree (and trial E on
through global routing), with 3 or 4 threads:

======  ==========================================================
Trial   Structure
======  ==========================================================
A       2 x 2 regions, one buffer a region, gates at their own loads
B       as A without the region buffers (stopped, target 412.8 ps)
C       2 x 1 regions split at the core's middle, one trunk buffer
D       as C with the register group gates moved before the tree
E       split at x = 90 um, a region's gates side by side, register
        group gates moved after the tree (the flow of 4d7e97c, before
        the clock and reset unit's registers were kept in the unit's
        region)
F       as G, and registers across an SRAM from their leaf moved to
        another leaf
G       as E with the clock and reset unit's registers kept in the
        unit's region (the flow of 4d7e97c)
======  ==========================================================

On the placement estimate, slow, func:

=================  ========  ========  ========  ========
Figure (ps)        Run 16    A         C         E
=================  ========  ========  ========  ========
Branch target      369.9     434.0     367.7     389.8
clk_core ins.      306.8     373.1     317.5     344.3
clk_h ins., skew   378.9/59  433/48    354/40    385/45
clk_q ins., skew   395/88    432/52    378/90    407/93
clk_q to clk_h     -63.3     -37.2     -56.0     -57.2
clk_core to clk_h  -64.7     -60.7     -35.9     -35.4
=================  ========  ========  ========  ========

Trial A's trunk (root, centre and region buffers) put the gates at 150 to
165 ps, and padding then lifted every branch to the slowest one's mean, so
the trees came out 65 ps later. Trial D gave the same tree as C to 0.1 ps,
since the tree builder places the register group gates itself. The
review table's first case (C1) moved the gates side by side,
which costs about 20 ps.

Trial E on global routes against run 16 on global routes (slow and fast,
func):

==========================  ===================  ===================
Figure                      Run 16               Trial E
==========================  ===================  ===================
clk_core insertion (SS)     331.9                361.3 (misses)
clk_h insertion, skew       508.4, 179.3         519.2, 174.1
clk_q insertion, skew       412.7, 89.1          421.9, 103.0
clk_q to clk_h, SS / FF     -111.3 / -89.7       -65.5 / -47.1
Offsets over 80 ps          2                    0
Hold buffers, all sessions  11,240               9,202
Fast func after GRT         -89.6 to -22.3 ps    -143.0 to +13.4 ps
Setup after GRT (SS)        +34.2 ps             +11.8 ps
GRT usage, overflow         45.07%, 0            44.84%, 0
==========================  ===================  ===================

Trial F added one step to trial E: after the tree, a register whose leaf
buffer stands across an SRAM column from it moved to the nearest leaf of the
same gate on its side (123 registers), and the tree builder's dummy loads
were left out of the leaf buffer move (66 buffers moved). It made things
worse on global routes and was dropped:

==========================  ===================  ===================
Figure                      Trial E              Trial F
==========================  ===================  ===================
clk_core insertion (SS)     361.3                338.3
clk_h insertion, skew       519.2, 174.1         503.6, 178.2
clk_q skew                  103.0                100.5
clk_q to clk_h, SS / FF     -65.5 / -47.1        -92.6 / +81.4
Hold buffers, all sessions  9,202                10,338
Fast func after GRT, left   +13.4 ps             -11.3 ps
==========================  ===================  ===================

The clk_h outlier stayed: the deskew read leaf kept its seven channel
registers and still took 222 ps on global routes without the register east
of the column, so that register was not its cause. Its 147 um global route
for a 24 x 16 um box runs through the deskew channel, whose logic, reorder
muxes and hold buffers make it the most crowded part of the die. Whether
detailed routing gives the same delay is not yet known: run 14's routed clk_h
skew was 137.8 ps.

The regions bring every crossing offset inside 80 ps on global routes and
take 18% of the hold buffers away, and the sessions after global routing
close. They cost 20 to 30 ps of insertion, so clk_core now misses its
350 ps. The clk_h skew is the deskew leaf net above in both.
The flow of 4d7e97c was trial E with the unit's registers kept in the
unit's region. Run as trial G, it missed on global routes where trial E had
met: clk_q to clk_h +91.9 ps at SS and +96.5 ps at FF (a marker lock into a
deskew write arbiter), 10,000 hold buffers, and -24.2 ps left at FF after
the sessions after global routing (setup +11.2 ps). The unit's own
crossings improved (clk_core to clk_q -48.3 ps at SS against -63.1 ps). The
flow went back to trial E's rule (the unit's registers on each original
gate). That one change of a few registers moved the worst offset by about
30 ps, so the margins above are not large, and a routed run must confirm
them. The flow keeps
the regions (4d7e97c). Still to do: the deskew leaf nets that cross an SRAM
column, and the insertion delay.

.. image:: r16e_placement.png

Trial E after global routing (``r16e_placement.png``, 156 x 156 um): the
deskew SRAM columns left of centre with their 14 um channel, the FIFO
columns to the east. Run 16 itself has no routed picture yet.

Scan shift with the SRAM collision check
----------------------------------------

On run 16's placement, the scan shift simulation passes (16 chains, 954
cycles) with no SRAM error. On a copy in which every SRAM writes whenever it
reads, at the row it reads (the write enable and row driven by the chains,
as without the wrapper's gate), it fails::

    SCAN FAIL: 404 error lines during shift, first: ERROR:
    tb/models/fakeregfile_128x64.sv:54: fakeregfile_128x64
    scan_tb.dut.u_fifo.u_ram[2].u_macro.u_mem: row 17 read and written at one instant

A copy in which the write enable only followed the read enable, with the
rows left apart, did not show a collision in 954 cycles, since most chain
registers of the rows are still unknown for most of the run.

Run 17: the committed flow from a fresh checkout
------------------------------------------------

Run 17 is main at f19afba (trial E's rule), cloned afresh and taken from
synthesis through global routing on 3 threads. It reproduced trial E
exactly: the same hold buffers in every session (8,327, 122, 728, 19 and
6), 44.84% global-route usage, setup +11.78 ps at SS, and the same clock
report on global routes (clk_core 361.3 ps, clk_h 519.2 ps and 174.1 ps of
skew, clk_q 421.9 ps and 103.0 ps, every crossing offset within 80 ps). So
the flow gives the same database to global routing at 3 and at 12 threads.
Run 17 was not routed.
