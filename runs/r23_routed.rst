Run 23: register groups balanced on the global route's parasitics, a last slew session, routed and signed off
=============================================================================================================

Run 23 is run 22's databases up to its first clock session after global
routing (``5_1_clock.odb``, copied; run 22's in turn are run 20's up to the
global route) with the flow of 242c50a from the second clock session on,
made in a worktree with its own build folder: ``make flow-grt`` on 8
threads, then ``make flow-final`` on 14 threads with nothing else of size
beside it. Its worktree was moved to 2524f3e before detailed routing; the commits
after 242c50a change checks and the pending file only. Against run 22:

- A second clock session (``flow/grt_clock_groups.tcl``, 5_1_clock_groups)
  reads each clock's registers once on the global route's parasitics at
  the slow corner and plans on those arrivals: the tree builder's delay
  buffers on the way to a clock's latest register are taken out while every
  register below stays within 45 ps of the new latest (up to three a
  clock), then register groups and leaf nets whose earliest register comes
  more than 45 ps before the latest get pads of 20 ps each, without passing
  the latest. The tree builder's dummy loads and the scan lockup latches are
  not read as registers.
- A last session (5_1_slew) runs the signal rule alone on the routed
  result of every repair, and the rule swaps the buffer that drives near
  slow loads for the largest.

Flow
----

- Second clock session: ``delaybuf_8_clk_core_gated`` out (16.7 ps, 126
  registers below it, among them clk_core's latest); 18 pads on clk_h, 160
  on clk_q. Read with ``scripts/clock_report.tcl`` on the global route's
  parasitics at slow, before and after the session (own runs of the
  committed script):

  ==================================  ==========  ==========
  Figure (slow, global route)         before      after
  ==================================  ==========  ==========
  clk_core insertion                  359.5       353.5
  clk_q skew                          93.7        48.5
  clk_h skew                          52.3        50.0
  clk_core to clk_q offset            -63.1       -75.8
  ==================================  ==========  ==========

  At fast, clk_q's skew went from 71.7 to 51.0 ps and the clk_core to
  clk_q offset stayed at -75.7 ps.
- First slow session: 227 slew violations, 380 buffers on 203 nets, 67
  hold buffers; the signal rule's repeater for the lane 2 gate copy's scan
  enable as in run 22.
- Hold sessions: 1,088 (fast, func; run 22: 523), 550 (fast, shift; run 22:
  18) and 10 before scan inputs, 2 (typical); the pads moved groups of
  clk_q against their neighbours, and hold took the difference.
- Last slow session: 19 slew violations, 31 buffers on 18 nets.
- Slew session: two halfway repeaters (a deskew slot register's scan input
  70 um from its driver, and three loads 110 um from theirs), one placement buffer
  swapped from BUFx3 to BUFx16f; ten near loads over 208 ps left behind
  logic cells (up to 212 ps on the global route's parasitics).
- Detailed route: no violation after pass 14 (50,498, 12,247, 9,317, 973, 345, 226,
  165, 134, 55, 44, 39, 25, 6, 6, 0), 2 h 31 min on 14 threads (the first
  minutes beside another run's clock report), peak 33.8 GB; run 22: pass 8,
  1 h 50 min on 12 threads. The extra passes sat on a few tens of
  violations from pass 8 on; their places were not read.

Trials not kept
---------------

Two balancing trials at the tree stage, on run 20's placement (own
scripts, clock tree stage and global route on 1 to 3 threads), were tried
before the session above and dropped: taking out the builder's delay
buffers while every register below stays after its tree's median group
(none could go: early groups share them) or after the latest group less
80 ps (55 went, clk_q's latest group moved only from 437.3 to 426.7 ps on
the placement estimate, and 146 pads went back in); and re-tapping late
gates onto earlier nets of their tree (none qualified on the placement
estimate, where late gates stand 31 ps earlier than on the global route's
parasitics). Neither is in the flow. ``-balance_levels`` is obsolete in
this OpenROAD, and ``-delay_buffer_derate 0.5`` left the builder's 49
delay buffers on clk_q as they were.

Sign-off
--------

``signoff run signoff/craton_gmp.toml -D variant=base -j 11 --record`` in
the worktree at 2524f3e, after ``make -j4 views`` and ``make
views-update``: ``SIGNOFF OPEN craton_gmp (not signed off): 28 passed;
open: rtl; not applicable: frozen, antenna, levels, faults, record``
(25 minutes).

- Met: ``electrical`` (no signal pin over 320 ps, no capacitance over, at
  every corner in both modes), ``clocks`` (no clock pin over 60 ps at TT;
  port skews), ``slack`` (setup +13.6 ps SS, +128.1 ps TT, +190.0 ps FF;
  hold +24.2, +16.5, +3.7 ps func and +18.7, +16.5, +3.7 ps shift), ``drc``,
  ``lvs``, ``routing``, ``power`` (58.7 mW), ``ir`` (2.89%, 20.3 mV),
  ``gatesim``, ``equiv``, ``bench``, ``coverage``, ``mutants``, ``sdc``,
  ``crossings``, ``rebuilt``, ``goals`` and the rest.
- Open: ``rtl``, its two ``tool:`` rows as before (470 registers, 22 SRAM
  inputs behind the clock regions' gate copies).

Our checks on the final database: the scan shift simulation (16 chains,
954 shift cycles), floorplan and scan targets, the clone check (2524f3e)
and the port timing script pass. The clock report, on sign-off's
parasitics:

==========  ===================  ===================
Tree        slow: ins. / skew    fast: ins. / skew
==========  ===================  ===================
clk_core    344.3 / 33.4         228.7 / 31.2
clk_h       395.4 / 52.2         274.5 / 52.6
clk_q       411.2 / 53.7         286.9 / 55.7
==========  ===================  ===================

Insertion and skew are met on every tree (run 22: clk_core 352.6 ps, clk_q
skew 99.3 ps). Five of the six crossing offsets are within 80 ps; clk_core
to clk_q is -80.4 ps at slow (-75.4 ps fast; 24 endpoints, from
``u_clock_reset.entry_delay[4]`` to ``u_clock_reset.rst_quarter``), where
run 22 had -64.5 ps: the launching register is among the 126 below the
delay buffer that the second clock session took out, and the session does
not look at offsets. ``CLOCKS FAIL (1)``.

``runs/signoff.csv`` and the text views in ``views/`` are from this run.

Pictures: ``r23_overview.png`` (``make overview`` on the final database).
