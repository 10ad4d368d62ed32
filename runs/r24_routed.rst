Run 24: from an empty build folder with crossing pads, routed and signed off
============================================================================

Run 24 is the whole flow from an empty build folder in a worktree of its
own (``build/`` linked to an empty cache folder, the locked limits beside
it), on 12 threads throughout. ``make flow-cts`` and the global route's
target (``5_1_grt.odb``, the first command of ``make flow-grt``) ran at
ec7706a; the worktree then moved to a7d292e, whose only flow change (the
crossing pads of the second clock session, ``flow/grt_clock_groups.tcl``,
and ``CLOCK_GRT_OFFSET`` in ``flow/flow.mk``) comes after global routing,
and ``make flow-final FLOW_CORES=12`` made the rest. The views, sign-off and
our checks ran at a7d292e as in run 23 (``make -j4 views``, ``make
views-update``, then ``signoff run signoff/craton_gmp.toml -D variant=base
-j 11 --record`` beside our checks). It is not one ``make signoff``: the
committed views were run 23's, which ``rebuilt`` would hold against the new
ones. d5168e3 (the global route's copy guard in ``flow/flow.mk``) came
after and did not run here; a clean build meets its first branch only.

Against run 23 (run 22's databases to the first clock session, flow of
242c50a from there on):

- The same databases to the first clock session: the second clock
  session read the same arrivals (clk_core 358.5 to 387.8 ps, clk_h 372.4
  to 427.3 ps, clk_q 345.7 to 445.9 ps) and planned the same trim
  (``delaybuf_8_clk_core_gated``) and the same 178 group and leaf pads.
- Crossing pads: the session then finds the register pairs of every path
  from one divided clock to another (find_timing_paths between the clocks,
  one path an endpoint, and each launching register in the endpoint's
  fan-in: 11,936 pairs), with the core clock's registers ahead of its gate
  (the reset synchronizer) counted as clk_core's. Each pair over 60 ps as
  the plan reads it (latest rise at slow) gets pads on its earlier
  register's leaf net, without taking a register of the leaf past its
  clock's latest or another of the leaf's crossings past the limit. Five
  leaves took one pad each (``entry_delay[4]`` at -81.6 ps, ``line_hold``
  at -70.0 ps and the reset synchronizer at -72.6 ps against
  ``rst_quarter``; two mapper event registers against the status
  registers at -62 ps); a lane marker register's pair with a deskew slot
  register at +60.5 ps took one on the slot's leaf; ``div_phase`` at -62.2
  ps had no room (0 pads). 184 pads in all.

Stage times
-----------

Wall clock on 12 threads; the pre-route stages ran beside own probe runs of
one to three threads.

=======================================================  ===========
Stage                                                    Time
=======================================================  ===========
Synthesis                                                3 min 30 s
Floorplan, macros, taps, grid                            1 min 25 s
Placement (global, I/O, resizing, detailed)              6 min 40 s
Clock tree                                               7 min 10 s
Hold sessions after the tree (four)                      4 min 45 s
Global route (with its repair)                           8 min 45 s
First clock session (splits)                             1 min
Second clock session (groups, crossings)                 55 s
Sessions on the global route (five)                      8 min 55 s
Slew session                                             1 min 40 s
Detailed route                                           2 h 27 min
Fill and final stage (GDS)                               4 min
Views (four jobs)                                        3 min 45 s
Sign-off (11 jobs)                                       23 min
=======================================================  ===========

From an empty folder to the final database: 3 h 16 min; with views,
sign-off and our checks: 3 h 45 min.

Flow
----

- First clock session: 20 buffers on 16 clock nets (as run 23).
- First slow session: 227 slew violations, 380 buffers on 203 nets, 67
  hold buffers.
- Hold sessions: 1,089 (fast, func), 510 (fast, shift) and 11 before scan
  inputs, 2 (typical); last slow session 23 buffers on 14 nets for slew.
  Hold buffers in all: 10,117 and the 11 before scan inputs (tree stage
  8,449).
- Slew session: two halfway repeaters; the rule counted two near loads
  over 208 ps and upsized no driver (the one it names, ``_086028_/A2`` at
  208 ps on the global route's parasitics, is behind a logic cell).
- Clock report on the global route's result (own run of the committed
  script on ``5_1_grt.odb``): clk_core to clk_q -59.0 ps slow, -66.3 ps
  fast (run 23 -75.8 and -75.7 at the same point); clk_core insertion
  354.2 ps slow (the global route's estimate, about 8 ps over the routed
  figure in both runs).
- Detailed route: no violation after pass 16 (49,516, 11,256, 9,368, 870,
  276, 254, 218, 174, 104, 26, 3, 3, 4, 1, 1, 1, 0), 2 h 27 min on 12
  threads, peak 33.5 GB; design area 15,034 um2 (65%).

Sign-off
--------

``SIGNOFF OPEN craton_gmp (not signed off): 28 passed; open: rtl; not
applicable: frozen, antenna, levels, faults, record`` (23 minutes).

- Met: ``slack`` (setup +10.0 ps SS, +117.1 ps TT, +181.1 ps FF; hold
  func +25.7 ps SS, +17.7 ps TT, +0.5 ps FF, shift +16.4, +17.7, +0.5 ps;
  the FF hold path is a deskew read row register into an SRAM read address,
  where the SRAM model is typical only), ``electrical`` (worst signal slew
  286 ps SS, no capacitance over), ``clocks`` (worst clock pin 50.1 ps at
  TT; port skews), ``drc``, ``lvs``, ``routing``, ``power`` (58.7 mW),
  ``ir`` (VDD 2.58%, VSS 2.89%, 20.3 mV), ``gatesim``, ``equiv``,
  ``bench``, ``coverage``, ``mutants``, ``sdc``, ``crossings``,
  ``rebuilt`` (against this run's views), ``goals`` and the rest.
- Open: ``rtl``, its two ``tool:`` rows as before (470 registers and 22
  SRAM inputs behind the clock regions' gate copies).

Our checks on the final database, all passing: floorplan and scan targets,
the four-state check on the synthesized netlist, the scan shift simulation
(16 chains, 954 shift cycles), the clone check (2 copies), the port timing
script (1,540 arcs a corner, none differing) and the clock report on
sign-off's parasitics (``CLOCKS PASS`` in both modes at both corners):

==========  ===================  ===================
Tree        slow: ins. / skew    fast: ins. / skew
==========  ===================  ===================
clk_core    346.0 / 37.4         230.5 / 33.3
clk_h       396.3 / 54.3         275.5 / 54.5
clk_q       411.5 / 55.7         286.4 / 56.8
==========  ===================  ===================

===================  ==========  ==========
Offset (func)        slow        fast
===================  ==========  ==========
clk_core to clk_h    -46.2       -30.5
clk_core to clk_q    -62.7       -65.5
clk_h to clk_core    +27.7       +10.2
clk_h to clk_q       -14.8       -5.1
clk_q to clk_core    +48.3       +27.7
clk_q to clk_h       +60.1       +53.9
===================  ==========  ==========

Run 23 had clk_core to clk_q at -80.4 ps slow and -75.4 ps fast.

Weaknesses seen here: hold at FF is +0.5 ps on an SRAM read address, whose
timing rests on the typical-only SRAM model; clk_core's insertion is 4 ps
inside its limit and clk_q's 8.5 ps; the crossing pads read the slow corner
only, and the fast corner's clk_core to clk_q offset (-65.5 ps) is the
larger.

``runs/signoff.csv`` and the text views in ``views/`` are from this run.

Pictures: ``r24_overview.png`` (``make overview`` on the final database).
