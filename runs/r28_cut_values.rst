Run 28: the RTL of a556faa, with eased placement and mended clock trees
=======================================================================

Run 28 is the whole flow from an empty build folder in a worktree of its
own, on 12 threads to global routing and 14 for detailed routing. The RTL
is a556faa: run 26's (7217f8e) with the register port taking the
write flag, address and data into clk_cfg registers as it first sees a
request. Two flow changes ran from the start (a556faa): global
placement takes cells at half density in x 46 to 67 um, y 34 to 54 um, the
south mouth of the channel between deskew SRAMs 0 and 2 where run 26 left
127 of its 185 route violations, and the route writes a snapshot after each
pass. A third came in after global routing (5cc124a), when the clock report
there failed as badly as run 26's routed one.

Placement and tree stage
------------------------

=======================================================  ==========
Stage (12 threads)                                       Ended
=======================================================  ==========
Synthesis (2 min 49 s)                                   21:19:45
Floorplan, macros, taps, grid                            21:21:45
Placement (global, I/O, resizing, detailed)              21:30:24
Clock tree and its four hold sessions                    21:41:49
Global route (0 overflow)                                21:51:38
First clock session (splits)                             21:52:23
Gate copies, group pads (at 5cc124a)                     22:37:10
Five sessions on the global route, slew session          22:48:07
=======================================================  ==========

- The eased region held 105.2 um2 of cells in its 420 um2 after global
  placement (``FLW-0932``), a quarter of its area against about 60%
  elsewhere.
- Global route: no overflow, M2 64.3% and M3 66.2% used, 934,834 um.
- Tree stage: 8,338 hold buffers at fast, 321 in shift; the last slow
  session left setup at +69.1 ps on the placement estimate.

Clock trees at global routing
-----------------------------

With the flow of a556faa, the second clock session read clk_q from 334.5 to
495.3 ps and padded every early group towards 495.3 ps. The latest
registers were the marker lock counters (``countdown_q``) of several lanes,
placed near the north edge, about 100 um from their lane's clock gate with
the rest of the lane to the south-west, and reached through long leaf nets.
clk_core stayed near 300 ps. The clock report on that result:

==============================  ======================  ======================
Figure (func, slow, GRT)        a556faa                 5cc124a
==============================  ======================  ======================
clk_core max / skew             309.9 / 28.5            347.0 / 21.8
clk_h max / skew                396.6 / 74.4            391.7 / 72.8
clk_q max / skew                448.9 / 46.1            405.0 / 69.0
clk_core to clk_q               -149.7                  -45.1
clk_q to clk_core               +150.1                  +36.1
Verdict (slow and fast)         CLOCKS FAIL (5 and 2)   CLOCKS PASS
==============================  ======================  ======================

The mend (5cc124a), tried on copies of the first session's database before
it went into the flow:

- A session of its own (``5_1_clock_clones``) copies a register group gate
  for each group of its registers more than 70 um from it or later than
  425 ps, places the copy at the group's centre and clocks it from the tree
  net of the gate's own dividing gate whose arrival suits (69 copies for 638
  registers, 52 tree buffers left without loads taken out). Planned before
  the first session's splits were routed, the copies read a clk_q net with
  611 ps at its far loads and aimed at 529 ps, so the session comes after
  them. A first limit of 40 um made copies of nearly every lane gate, and
  one of 55 um left later registers than 70 um did.
- The group pads of the divided clocks aim no later than 425 ps.
- clk_core's gates get pads until its mean comes within one pad of 30 ps
  before the divided clocks' mean, with its latest register at most
  385 ps as planned (3 pads).

Detailed route
--------------

On 14 threads from 22:50, with a snapshot after every pass:

=====  ===========  =========
Pass   Violations   Minutes
=====  ===========  =========
0      52,083       20
1      12,115       30
2      10,130       29
3      870          17
4      206          6
5      103          4
6      86           3
7      86           24
8      55           14
9      55           18
10     53           about 20
=====  ===========  =========

From pass 7 on, one window at a time ran alone on one thread. After pass 5,
85 of the 103 violations lay in two spots on M6 over the deskew SRAMs
(x 60 to 70, y 80 to 90 um and x 40 to 50, y 90 to 100 um), 53 of them
shorts; the south mouth of the channel, eased in placement, held none. We
stopped the route during pass 11 at 02:00, when sign-off beside it had
taken the machine's memory to its last gigabyte (the route held 28 GB), so
the flow's own route of this run did not end and wrote no ``5_route.odb``.

Final database from the snapshot of pass 8
------------------------------------------

The snapshot after pass 8 (55 violations) went through the flow's fill and
finish stages in a variant of its own (``snap``: ``5_2_route.odb`` copied
from the snapshot, then ``do-5_3_fillcell do-5_route do-5_route.sdc
do-finish do-gds``), 01:40 to 01:44. ``make views`` with ``VIEWS_ODB`` and
``VIEWS_GDS`` on that variant (6 minutes), ``make views-update``, then
``signoff run signoff/craton_gmp.toml -D variant=snap -j 12`` from the
worktree (at 5cc124a with the views updated):

``SIGNOFF FAIL craton_gmp (not signed off): 23 passed; failed: rtl,
crossings, routing, drc, lvs, clocks, record; not applicable: frozen,
antenna, levels, faults`` (01:50 to 03:00).

- ``slack`` 36 of 36: setup +61.3 ps SS, +154.9 ps TT, +211.1 ps FF;
  hold +24.8 ps SS, +15.6 ps TT, +10.5 ps FF in func, +18.8, +15.6 and
  +10.5 ps in shift; shift setup +4.35 ns SS (the least slack among the
  paths that sign-off's setup and hold reports list).
- ``equiv`` passed (6 of 6), where run 26 failed on the clocks of deskew
  SRAMs 1 to 3; ``gatesim`` 24 of 24, ``power``, ``ir``, ``electrical``,
  ``grid``, ``macros``, ``placement``, ``rebuilt`` (10 of 10, this run's
  views) passed.
- ``clocks`` failed on clock slew at TT in both modes: 300 of 13,272
  clock pins over 60 ps, the worst 115.0 ps at
  ``g_lane[8].u_am_lock.block_out[13]``, a register of a far gate copy.
  Each copy is the gate's own cell (ICGx2) and drives its group of up to
  43 registers over up to 30 um with no buffer below it, where the tree
  builder had buffers under the gate. The copies need a drive sized to
  their group, or a tree buffer of their own; the clock report judges
  insertion and offsets, not slew, and passed.
- ``lvs`` found 10 shorts, on deskew slot clock nets and SRAM read data
  over the deskew SRAMs, and ``routing`` failed 12 of 16 items, for
  example ``u_deskew.u_ram[1].u_macro.read_data[47]`` at (65.2, 85.2) um:
  the read data pins of the deskew SRAMs on the channel's sides, halfway
  up, where the route's violations lie.
- ``record`` failed 5 of 17 items against run 24's figures: the func SDC
  lost the register port inputs' maximum delay (14 exceptions against 15,
  298 excepted endpoints against 400, largest maximum delay 4.44 ns
  against 12 ns), setup slack is +61.3 ps against +10.0 ps, and wire
  length 783,820 um against 748,540 um. ``runs/signoff.csv`` was not
  updated, since the layout is not clean.
- ``drc`` failed on 40 ``M6 may not bend`` markers at y 153.73 and
  153.91 um, x 108 to 117 um, in steps of 0.96 um, the pitch of the grid's
  M6 to M8 stacks at the core's north edge. Run 26's final database passed
  this rule. Whether it comes from the grid or from the unfinished route
  was not found.
- ``rtl`` stopped on a ``[[retimed]]`` entry for the held write data above
  bit 13, which sign-off's reading of the RTL has already dropped, and
  ``crossings`` on the held registers' names (synthesis names them after
  the bridge outputs ``csr_addr``, ``csr_wdata`` and ``csr_write``). With
  both entries mended, ``--only rtl,crossings`` (``--out`` of its own):
  ``crossings`` passed 8 of 8, and ``rtl`` stayed open on its two
  ``tool:`` rows with 4 of 6 items passed: 492 registers and 22 SRAM
  inputs unmatched (run 26: 491, release 1.0: 470), so the 69 gate copies
  added almost none.

Our checks on the same database
-------------------------------

- Floorplan and scan targets: ``PASS`` (13,267 flops on 16 chains, 5
  lockup latches).
- Four-state check: ``XCHECK PASS: 2208 cycles after reset``.
- Scan shift: ``SCAN PASS 16 chains, 958 shift cycles``.
- Clone check: ``CLONES PASS: 71 copies match their gates`` (2 region
  copies and 69 far copies; the database names the far copies
  ``NAME_far_N_cell``). With one copy's enable moved to another lane's
  enable net in a copy of the database, ``CLONES FAIL: 1 of 71 copies
  differ from their gates``.
- Port timing on this run's views: func 1,540 and shift 212 arcs a
  corner, none differing, largest -10.5 ps (``scan_out[7]`` setup, fast);
  ``PORT TIMING PASS``.
- Clock report on sign-off's parasitics: ``CLOCKS PASS``.

==============================  ==============  ==============  =============
Figure (func)                   Slow            Fast            Run 26 slow
==============================  ==============  ==============  =============
clk_core max / skew             336.6 / 23.1    219.6 / 30.4    326.7 / 73.1
clk_h max / skew                380.2 / 71.0    264.0 / 62.8    426.7 / 102.7
clk_q max / skew                396.2 / 69.7    269.1 / 58.2    433.9 / 60.2
clk_core to clk_q               -47.8           -64.6           -118.5 (h)
clk_q to clk_core               +29.1           +20.9           +122.6
clk_q to clk_h                  +44.8           +43.6
==============================  ==============  ==============  =============

Buffered gate copies (after sign-off)
-------------------------------------

The clock slew failure came from the copies. With a tree buffer
(BUFx16f) below each copy of more than 6 registers, and its 20 ps taken
from the copy's clock target (``ECO_CLOCK_CLONE_BUFFERED``, in the flow
since this record's commit), the copy and group sessions ran again on run
28's first clock session, beside nothing else, and their result was read
at TT on the global route's parasitics (a probe of our own, not
sign-off's):

==================================  ======================  ======================
Global route, after group pads      Copies as run           Buffered copies
==================================  ======================  ======================
Register clock pins over 60 ps, TT  309 of 13,283           0 of 13,283
Worst clock slew, TT                113.9 ps                47.9 ps
Clock report, slow and fast         CLOCKS PASS             CLOCKS PASS
Worst crossing offset               -65.6 ps (fast)         -65.6 ps (fast)
Clone check                         71 copies pass          71 copies pass
==================================  ======================  ======================

The probe's 309 pins against sign-off's 300 on the routed snapshot show that
the global route's estimate reads this failure. The flow has not run
through with the buffered copies.

Not done
--------

- The route did not end clean, so the layout is not a hand-off: ``routing``
  and ``lvs`` fail on its violations. ``make flow-drc`` did not run on it.
- The views in ``views/`` are this database's; their timing is that of a
  layout with 55 route violations.
- CI ran on a clone of 5cc124a in 13 min 21 s beside this run and passed.
