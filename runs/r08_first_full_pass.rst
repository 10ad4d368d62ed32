Run 8: first full pass
======================

The RTL of 7962aa0 taken from this session's placement through the clock
tree, hold repair, global and detailed routing to GDS, with the flow scripts
of 58d42fd (8 threads, in a frozen copy of the checkout). The final stage
also renames cells that share a net's name (the final-stage script of 3bfa9a0, see
below). Run 9 repeated the clock tree and hold steps on the same placement
with two fixes that run 8 called for, through global routing only.

Flow
----

=========================  ===========================================================
Stage                      Result
=========================  ===========================================================
Synthesis                  73,170 cells and 8 SRAMs (sign-off ``size``)
Placement                  72,513 cells, SLVT 12.2%
Clock tree                 75,428 cells, SLVT 15.3%; every tree within its limits
                           (table below)
Hold, fast corner, func    13,936 endpoints under the 20 ps margin, worst -38.6 ps,
                           TNS -34.5 ns; 15,616 buffers; -18.0 ps left on scan inputs
Hold, fast corner, shift   3,354 endpoints, worst -160.2 ps
                           (``u_cfg_bridge.u_armed_sync.stage1/D``); 6,031 buffers;
                           +19.4 ps after
Slow corner, func          setup +57.5 ps, hold +32.0 ps, no change needed
Global route               no overflow, 38.3% of resources; 133 buffers for 84 slew
                           and 1 capacitance misses; no setup miss; no antenna
Detailed route             41,355 violations after the first pass (84 min, 8 threads,
                           26 GB); still running when this record was written
=========================  ===========================================================

Slack figures before routing are from the placement estimate with one corner
loaded. After global routing, one corner at a time on the placement
estimate: setup +57.5 ps (slow), hold +10.7 ps (fast) and +32.0 ps (slow).

Clock trees after the tree step (func, placement estimate, min / mean / max
arrival and skew, ps):

========  ==============================  ==============================
Tree      Slow corner                     Fast corner
========  ==============================  ==============================
clk_core  315.2 / 330.9 / 338.5, 23.3     217.5 / 233.3 / 240.5, 23.0
clk_h     335.8 / 359.6 / 388.8, 53.1     229.8 / 248.1 / 271.6, 41.8
clk_q     327.0 / 359.9 / 387.5, 60.5     235.6 / 256.9 / 280.2, 44.6
========  ==============================  ==============================

The worst offset between trees at crossing registers was 57.1 ps at the slow
corner (clk_core to clk_q) and 62.7 ps at the fast corner, within 80 ps.

Findings
--------

Hold with both corners loaded. The tree step's repair with both corners
loaded found 14,252 fast-corner hold misses (worst -73 ps) where a session
with the fast corner alone finds 3,852 before any repair (worst -38.6 ps,
trial A3 of run 7). The report of one path showed why: with both corners
loaded, the cells up to a divided clock's gate (a root pad of 78.8 ps, the
gate at 46.4 ps) carry slow-corner delays at the fast corner. The flow's own
repairs now skip hold (``HOLD_SLACK_MARGIN`` = -200), and
``flow/hold_repair.tcl`` repairs hold in sessions of one corner and one mode.

Too many hold buffers. Run 8 added 21,647 hold buffers, 30% of the placed
cells, which takes the design to 97,208 standard cells against the
100,000 ceiling. Two causes: the 20 ps margin (10,000 of the 13,936 fast
endpoints had between 0 and 20 ps of slack), and the clk_cfg tree, about
160 ps shorter than the datapath trees, which scan_clk also drives in shift
mode, so the register port's crossings became timed hold paths. Run 9 took
the margin to 5 ps and padded the clk_cfg tree: 6,438 and 1,866 hold buffers
(8,304 in all). Its clk_cfg padding overshot to 591 ps against a target of
393 ps, so the padding rounds now put in 70% of the measured need.

Names. Each SRAM clock buffer had the name of its own net, and every reader
of the netlist that sign-off writes stopped on it (Verilog has one name
space for both). The buffers are now named apart, and the final stage
renames any cell that shares a net's name.

Recoded registers. On the global-routed netlist, sign-off's ``size``,
``structure``, ``crossings``, ``equiv`` and ``gatesim`` pass. ``rtl`` failed
on 469 registers whose inputs include 19 RTL flops that synthesis merged or
dropped (14 deskew read-row bits, ``u_packer.aligned[456]``,
``u_packer.offset[0]``, ``u_rate_loop.room_above[11]`` and ``room_below[11]``,
``u_mapper.announce_held[0]``). They are listed under ``[[retimed]]``.
With that list, 465 of the 469 are reached by the random runs, but the four
priority masks of the deskew write arbiters still differ in the proof
(``u_deskew.u_write.g_arbiter[*].priority_mask``), and no cause has been
found yet. ``equiv`` and ``gatesim`` pass on the same netlist.

Run 9
-----

Run 9 (flow of fa31479) repeated the tree and hold steps on the same
placement and stopped after global routing:

=========================  =======================  =======================
Figure                     Run 8                    Run 9
=========================  =======================  =======================
Hold margin                20 ps                    5 ps
clk_cfg tree, slow         156.0 ps mean            591.1 ps late mean,
                                                    target 392.9
Fast func endpoints        13,936                   5,747
Fast func buffers          15,616                   6,438
Fast shift endpoints       3,354 (worst -160.2)     719 (worst -82.3)
Fast shift buffers         6,031                    1,866
Cells after global route   97,208                   83,936
Cell area after GRT (um2)  13,046.8                 12,087.1
GRT usage, overflow        38.3%, 0                 36.8%, 0
Setup, slow (after GRT)    +57.5 ps                 +57.5 ps
Hold, fast / slow          +10.7 / +32.0 ps         +0.9 / +10.7 ps
=========================  =======================  =======================

Run 10 (575ec0d) repeated the tree and hold steps once more. Its padding
rounds still overshot on clk_cfg (463.5 ps against 392.9), with 6,438 and
1,715 hold buffers (shift: 683 endpoints, worst -51.5 ps), setup +57.5 ps
and hold +10.7 ps at the slow corner. The cause was the first pad, which
also takes over the drive of the branch's first wire, so its measured step
is small. From 54b8dc9 the second pad is measured instead; trial A4 on the
same placement brought clk_cfg to 357.6 to 365.7 ps at the slow corner and
210.7 to 215.3 ps at the fast corner, beside the datapath trees' means of
331 to 360 ps and 233 to 257 ps, with the other trees unchanged.

Run 11 (54b8dc9, the scripts of this landing) went through global
routing: clk_cfg padded to 387.0 ps against 392.9 ps, 6,437 and 1,719 hold
buffers (shift: 682 endpoints), 83,696 cells and 12,056.8 um2 after global
routing, no overflow (36.3%), 103 buffers for slew and capacitance, and
after global routing setup +57.5 ps at the slow corner, hold +0.2 ps fast
and +10.7 ps slow (one corner a session, placement estimate). It is the
database to route next.

``signoff run --early`` on run 10's database after the tree and hold
steps (83,593 cells) passes ``placement``, ``exceptions``, ``constrained``
and ``sdc`` (54,850 timed endpoints, 15 exceptions).

The picture is run 8's placement after global routing
(``r08_grt_placement.png``), with the hold buffers filling most of the
free rows.

Not run on either: parasitics from a routed layout, timing under sign-off,
power, IR drop, antennas on routed wires, DRC, LVS, the scan shift and the
clock report on a routed database, and the views.
