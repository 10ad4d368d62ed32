Run 20: the block routed with the clock and scan-input repairs before detailed routing, and sign-off on it
==========================================================================================================

Run 20 is main at 2580b82 (the flow of run 19) made from synthesis in an
empty build folder on this session's machine (the build folder of run 19
was gone again), ``make flow-grt`` on 14 threads and then ``make
flow-final`` on 14 threads with nothing else of size beside it. Up to
global routing and its hold sessions it repeats run 19 exactly (8,327 and
122 hold buffers after the tree; the clock session's 17 buffers on 15
nets; 648 and 17 hold buffers and 9 before scan inputs after the global
route; the slow session's ``repair_design`` put 67 buffers on 42 nets), so
run 19's record (``r19_grt.rst``) holds for those stages. The timing ECO
did not run: sign-off ran on the flow variant ``base``.

One change was made to the final database before sign-off. The flow named
the scan-input hold buffers of the global route's fast shift session after
their stage (``5_1_hold_shift_scanhold_N`` and their nets), and a Verilog
name may not start with a digit, so every netlist written from the database
failed to read: the first sign-off run stopped in gate simulation, power
and IR (``syntax error, unexpected TOK_CONSTVAL`` at the first such wire),
and the scan shift simulation and the port timing script stopped the same
way. The flow now names them ``flow_5_1_hold_shift_scanhold_N``
(``flow/hold_repair.tcl``, dddc929), and ``runs/r20_names.tcl`` gave run
20's final database those names (9 cells and 9 nets, nothing else). The
figures below are from the renamed database. That the flow of dddc929 would
make the same database with these names is reasoning (names do not enter
placement, repair or routing), not shown by a second run.

Stage times
-----------

From the flow's logs and the times of its results:

=============================  ==========  =======
Stage                          Minutes     Threads
=============================  ==========  =======
Synthesis                      2.5         14
Floorplan and power grid       1           14
Placement                      5.5         14
Clock tree                     6           14
Hold sessions (4)              4           14
Global route                   6           14
Clock session, hold (4)        5           14
Detailed route                 99          14
Fill and final report          4           14
Views (``make -j4 views``)     3           3 each
Sign-off (``-j 11``)           22          11
=============================  ==========  =======

The block went from an empty build folder to its final database in about
2 h 15 min, and to a sign-off verdict in about 2 h 40 min.

Detailed routing
----------------

The router converged to no violation after pass 8, in 1 h 39 min on 14
threads (16.9 h of processor time, peak 32.9 GB), against 3 h 43 min and 13
passes on 15 threads for run 17:

========  ==========  ==========  =======
Pass      Run 17      Run 20      Minutes
========  ==========  ==========  =======
0         40,330      39,458      16.5
1         7,665       7,605       22.6
2         6,060       6,100       22.8
3         395         505         13.1
4         117         240         3.6
5         111         150         2.4
6         92          87          2.6
7         16          11          13.6
8         10          0           0.4
9 to 12   10/8/1/0    -           -
========  ==========  ==========  =======

Passes 0 to 3 took 75 minutes here against 163 in run 17; the counts are
nearly the same, so the difference is the machine and the threads, not the
design. Pass 7 ran on one thread (13.6 minutes of processor time in 13.6
minutes); its 11 violations were not located (the router reports only the
last pass's). In run 17 the passes after 4 stood at the north end of the
deskew channel near deskew SRAM 1; this run's clock session had split the
deskew read leaf net that ran 74 um along that channel, and passes 4 to 8
took 23 minutes against about 60.

Sign-off
--------

``signoff run signoff/craton_gmp.toml -D variant=base -j 11 --record``,
with the views built from the renamed database just before it (``make
views``, then ``make views-update``). Verdict: ``SIGNOFF FAIL craton_gmp
(not signed off): 24 passed; failed: slack, rebuilt; open: rtl, clocks,
electrical; not applicable: frozen, antenna, levels, faults, record``.

- ``slack`` and ``rebuilt`` failed only on their stale pending rows:
  nothing under them fails. Setup is met at every corner in both modes
  (func +23.7 ps SS, +127.4 ps TT, +189.4 ps FF; shift +4.31 ns SS) and
  hold is met at every corner in both modes (func +24.9 ps SS, +16.9 ps
  TT, +5.8 ps FF; shift +9.5 ps SS, +6.6 ps TT, +2.5 ps FF). Run 17's
  shift hold miss at ``scan_in[6]`` is gone with the scan-input buffers
  before routing. The committed views pass ``rebuilt``. Both rows are
  removed from ``signoff/pending``.
- ``electrical``: one pin over 320 ps at every corner in both modes, the
  scan enable of one lane clock gate copy,
  ``clone_1_g_lane[11].u_am_lock.u_data_gate.u_icg/SE``: 343.8 ps SS,
  336.9 ps TT, 333.9 ps FF (run 17: 11 pins, worst 451.6 ps). Its net, a
  branch of the scan enable tree, is driven by a BUFx16f whose output is
  31 ps; its seven other loads see 33 to 40 ps and this one, far from the
  rest, 344 ps through 36.6 fF of wire on the net (own probe with
  sign-off's SS parasitics). On the global route's parasitics it read
  312.4 ps (run 19), under the limit, and the slow session's
  ``repair_design`` (20% margin) left it.
- ``clocks``: one of 13,221 clock pins over 60 ps at TT, 122.0 ps at
  ``g_lane[1].u_gearbox.invalid_count_q[2]`` in both modes (run 17: 30 pins,
  worst 184.2 ps). Its leaf net runs from its buffer at (28.1, 87.5) um to
  three registers at y = 123 to 125 um and to this one at (24.6, 13.8) um,
  78 um away; the clock session had moved the net's two other southern
  registers behind a buffer of their own, and on the global route's
  parasitics this register read under 55 ps at TT.
- ``rtl``: the two ``tool:`` rows, the same 470 registers and 22 SRAM
  inputs behind the clock regions' gate copies as on run 17.
  ``scripts/check_clones.tcl`` stands in (below).
- ``record``: the run wrote its 15 figures to ``runs/signoff.csv`` (run 14's
  until now).
- Passed, among others: ``drc`` (3 of 3), ``lvs``, ``routing`` (6 of 6),
  ``gatesim`` (24 of 24), ``power`` (58.3 mW, of it 40.2 mW in the eight
  SRAMs and 7.0 mW in the clock trees), ``ir`` (worst rail 2.89%, 20.3 mV,
  limit 3%), ``equiv``, ``crossings``, ``bench`` (17 of 17), ``coverage``
  (99.75% of lines, 97.6% of branches), ``mutants``, ``sdc``,
  ``constrained``, ``exceptions``, ``corners``, ``parasitics``,
  ``macros``, ``goals``.

Second run
~~~~~~~~~~

With the two stale rows removed and the pending rows restated for run 20,
a second full run on the same database and views (``signoff run
signoff/craton_gmp.toml -D variant=base -j 12``, 25 minutes, alongside the
first sessions of run 21) gave ``SIGNOFF OPEN craton_gmp (not signed off):
27 passed; open: rtl, clocks, electrical; not applicable: frozen,
antenna, levels, faults``: ``slack``, ``rebuilt`` and ``record`` (17 of 17,
against the figures the first run wrote) pass, and the three open checks
are the one signal pin, the one clock pin and the ``tool:`` rows above.
The block is not signed off: an open item is not a pass.

Our own checks
--------------

On the renamed final database:

- ``tests/scan/run.sh``: ``SCAN PASS 16 chains, 954 shift cycles``.
- ``make floorplan-check``: ``PASS: floorplan and scan targets`` (13,216
  flops on 16 chains, 5 lockup latches; 813 of 2,438 M7 tracks kept free).
- ``make clones``: ``CLONES PASS: 2 copies match their gates``.
- ``scripts/port_timing.sh`` on the views: ``PORT TIMING PASS``, 1,540
  arcs a corner, largest difference -5.7 ps (slow) and -7.5 ps (fast), at
  ``scan_out[5]`` setup.
- ``scripts/clock_report.sh`` with sign-off's parasitics, func mode:

  =========  =====  ==========  ==========  ==========  =====
  Tree       Sinks  Min (ps)    Mean (ps)   Max (ps)    Skew
  =========  =====  ==========  ==========  ==========  =====
  clk_core   943    323.0       335.7       354.3       31.2
  clk_h      6442   339.7       359.8       398.2       58.5
  clk_q      5808   312.6       358.0       417.3       104.6
  clk_cfg    39     361.5       366.5       367.9       6.4
  =========  =====  ==========  ==========  ==========  =====

  ``CLOCKS FAIL``: clk_core insertion 354.3 ps at slow (limit 350); clk_q
  skew 104.6 ps at slow and 81.4 ps at fast (limit 80), from a lane 7
  gearbox register (312.6 ps) to a lane 4 gearbox register (417.3 ps).
  clk_h, whose latest registers had hung on the deskew read leaf net (run
  17: 501.4 ps, skew 161.3 ps), now meets both limits. All six crossing
  offsets are within 80 ps (worst -67.9 ps slow, -75.9 ps fast). Shift
  mode: no chain step between trees except through a lockup latch.

Clock groups: a trial for clk_q's skew
---------------------------------------

Broken down by register group gate on run 19's database, clk_q's skew is
between groups, not inside them: at the placement estimate after the tree
the 136 groups' mean arrivals spread from 340.6 to 430.4 ps (skew 97.8
ps; clk_h 47.4, clk_core 20.8), and the tree builder's own latency
balancing (CTS-0033, 49 delay buffers on clk_q) had put up to five delay
buffers ahead of the latest lane gearbox gates. ``flow/cts_groups.tcl``
(committed with this record, off unless CLOCK_GROUP_TOLERANCE is set) pads
every group more than the tolerance before its tree's latest group, with
the timer. Trials on run 20's placement, each the clock tree stage alone on
one thread, then a global route and the clock session (own scripts,
uncommitted), read by ``scripts/clock_report.tcl`` at slow on the global
route's parasitics (run 19 for reference, same stage):

===========================  =========  ===============  ===============  ===============  ========
Trial                        Pads       clk_core ins.    clk_h ins./skew  clk_q ins./skew  Offsets
===========================  =========  ===============  ===============  ===============  ========
run 19 (builder balancing)   none       361.3            397.3 / 52.3     421.9 / 103.0    met
no builder balancing,        565        320.1            404.3 / 82.7     394.1 / 74.6     two over
tolerance 40, core lead 40                                                                 (85.7)
no builder balancing,        665        360.4            396.0 / 69.3     426.9 / 91.2     met
tolerance 30, core lead 25
builder balancing, leaf      none       365.8            411.6 / 85.6     425.4 / 102.7    met
clusters at most 25 um
===========================  =========  ===============  ===============  ===============  ========

Without the builder's balancing every tree is about 35 ps shorter, but the
latest registers are then single registers far from their leaf buffers
(``g_lane[5].u_am_lock.countdown_q[13]``, ``g_lane[7].u_am_lock.block_out[0]``),
which group padding does not reach, and the two trials differ more than
their settings would explain. The placement-estimate trials (builder
balancing kept, tolerance 40) took clk_q's skew from 97.8 to 58.4 ps but
raised every tree's mean by 17 ps, since the region balancing then aligns
the later means. None of the trials is in the flow; the next step is to
find why single registers end far from their leaf buffers. The last trial
(``-sink_clustering_max_diameter 25`` for the tree builder, whose small
register group trees of 18 sinks had been cut into two leaves of up to 60
um each) changed neither skew: the spread lies in the builder's latency
balancing between group trees, not in the leaves.

Weaknesses found
----------------

- The scan-input buffers' names (above) made every written netlist
  unreadable; the flow is mended, run 20's database was renamed.
- The clock session before routing reads slews on the global route's
  parasitics, which read 55 ps or less at TT where the routed register saw
  122 ps; the scan enable pin read 312.4 ps against 343.8 ps routed. A
  rule on slew alone before routing misses such pins. The session now
  also splits register and SRAM clock pins over 70 um from their driver
  and the slow session after global routing buffers signal loads still
  over 256 ps at slow after its ``repair_design`` (9573863, aa4c358; the
  first form ran in the clock session before ``repair_design`` and put in
  at least 100 buffers that ``repair_design`` would have made, and was
  stopped). Run 21 routed both (``r21_routed.rst``): the clock rule
  mended the 122 ps pin and left another far register at 69.0 ps; the
  signal rule made its miss worse and is off again.

Pictures
--------

``r20_routed.png`` (``scripts/layout_images.tcl``, the routed wires) and
``r20_overview.png`` (``make overview`` on the final database).
