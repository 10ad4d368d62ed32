Run 22: run 20's databases routed again with the far-load rules and a wider slew margin, and sign-off on it
===========================================================================================================

Run 22 is run 20's databases up to global routing (copied from this
session's build cache, not remade) with the flow of e4b9bc7 from the clock
session on, made in a worktree with its own build folder, ``make
flow-final`` on 12 threads. Changes against run 20 and 21:

- The clock session's groups of far or slow loads are halved until each
  spans 30 um at most (``flow/eco_clock.tcl``). Run 21 had split them once
  only and grouped lane 9's marker lock register at (62, 25) um with one at
  (100, 146) um, under one buffer between them, and routed the register at
  69.0 ps at TT.
- The slow session runs first as well as last after global routing, and
  its ``repair_design`` (with the case-held scan and test nets released)
  uses a 35% slew margin (GRT_SLEW_MARGIN; 208 ps at SS). Read on run 20
  and 21's sign-off parasitics, the routed slews of the 134 pins over 270 ps
  at SS were 1.19 times the global route's estimate on average and up to
  1.41 times.
- The signal rule (``flow/grt_signal.tcl``) is on again, with a repeater
  halfway between the driver and a group of far loads (over 208 ps and
  more than 60 um away) instead of beside the loads. Run 20's miss was a
  lane clock gate copy's scan enable 195 um from the BUFx16f that the slow
  session's ``repair_design`` had put beside seven gearbox registers.

Flow
----

- Clock session: 20 buffers on 16 clock nets, lane 9's far marker lock
  registers each with a buffer of its own.
- First slow session: ``repair_design`` found 235 slew violations and put
  393 buffers on 209 nets; the signal rule put one repeater, for the lane 2
  gate copy's scan enable (250 ps at SS on the global route's parasitics),
  at (55.6, 101.5) um, halfway between its driver at (12.5, 58.5) and the
  gate at (98.7, 144.6). Lane 11's copy, run 20's miss, was no longer over
  208 ps after the repair.
- Hold sessions: 523 (fast, func), 18 and 7 before scan inputs (fast,
  shift) hold buffers; last slow session: 26 buffers on 16 nets.
- Detailed route: no violation after pass 8 (44,897, 9,925, 7,823, 610,
  118, 59, 26, 26, 0), 1 h 50 min on 12 threads, peak 33.1 GB.

Sign-off
--------

``signoff run signoff/craton_gmp.toml -D variant=base -j 11 --record`` in
the worktree, with run 20's pending rows:
``SIGNOFF FAIL craton_gmp (not signed off): 24 passed; failed: drc, lvs,
clocks; open: rtl, electrical``.

- ``clocks``: every clock pin at or under 60 ps at TT; the check failed only
  because its pending row was left with nothing under it. The row is
  removed (700cb19).
- ``electrical``: at SS (func and shift) 19 pins over 320 ps, 322.2 to
  331.8 ps, all on one net of 68 loads (``net8146``) behind a BUFx5 made at
  placement; TT and FF pass. The scan enable misses of run 20 and 21 are
  gone. The net's loads read 177 ps on the global route's parasitics before
  the last slow session and 254 ps after it: that session's repairs changed
  the net after its own rule had read it. Mended in 242c50a (below).
- ``drc`` and ``lvs``: every cell of the GDS stood away from its place in
  the database (217,028 cells). Not a fault of the design or the flow: the
  worktree's build folder had the flow's KLayout technology file copied from
  the main checkout's build folder, whose LEF paths are relative to the
  results folder, and at the worktree's depth they pointed nowhere; the
  merge log lists every standard cell as "Macro not found in LEF file -
  creating dummy macro", and the merged GDS places flipped cells by a row
  from their DEF places (``clkbuf_3_1__f_u_deskew...`` at 58.05 um in both,
  where run 20's merge gives the DEF's 118.53 um as 118.80 um). ``drc`` and
  ``lvs`` were not run again on a GDS merged with the right LEF; run 23's
  build folder had the file removed so that the flow wrote it again.
- ``rtl``: the two ``tool:`` rows as before (470 registers, 22 SRAM inputs).
- Met: setup at every corner in both modes (+25.1 ps SS), hold at every
  corner in both modes (worst +3.3 ps, shift FF), power 58.4 mW, IR 2.89%
  (20.3 mV), gatesim, equiv, bench, coverage, mutants, sdc, crossings,
  constrained, exceptions, rebuilt and the rest.

Our checks: the scan shift simulation (16 chains, 954 shift cycles),
floorplan and scan targets, and the port timing script (largest difference
10.0 ps) pass. The clone check and the clock report stopped at the quarter
gate's copy, whose enable hung on a buffer of the gate's enable net after
the first slow session's ``repair_design``: both compared nets, not
sources. Both now trace the enable back through buffers and inverters
(2524f3e), and both were seen to fail on a copy of run 22's database whose
quarter gate copy took the half gate's enable. The clone check then passes
on run 22, and the clock report (``scripts/clock_report.sh`` on sign-off's
parasitics) reads:

==========  ===================  ===================
Tree        slow: ins. / skew    fast: ins. / skew
==========  ===================  ===================
clk_core    352.6 / 30.2 (miss)  240.5 / 43.8
clk_h       397.3 / 58.6         276.2 / 54.8
clk_q       410.6 / 99.3 (miss)  295.0 / 78.3
==========  ===================  ===================

All six crossing offsets are within 80 ps (worst -67.0 ps slow, clk_q to
clk_h; -75.5 ps fast, clk_core to clk_q). Against the global route's
parasitics of the same database (before its hold sessions) the routed
clk_core insertion came out 6.9 ps lower (359.5 ps) and clk_q's skew 5.6
ps higher (93.7 ps).

Pictures: ``r22_overview.png`` (``make overview`` on the final database).

Weaknesses found
----------------

- ``repair_design`` left a load over its target whose slew the wire made,
  and a session's later repairs can change a net that its rule has read;
  the flow now ends the global route's sessions with a session that runs
  the rule alone (5_1_slew), and the rule swaps the driver of near slow
  loads for the largest buffer (242c50a). On run 22's last database it
  took ``net8146``'s loads from 254 to 189 ps on the global route's
  parasitics.
- ``flow/flow.mk`` copies ``5_1_grt.odb`` over ``5_1_grt_global.odb``
  whenever ``5_1_hold_slow.odb`` is missing; when the hold databases were
  removed to run the sessions again, the repaired database became the
  global route's result and the sessions ran a second time on it (run 23's
  first start, stopped and restarted from run 22's databases). A clean build
  does not meet this.
