Run 25: release 1.0, one make signoff from a clean checkout
============================================================

Run 25 is the release run: one ``make signoff FLOW_CORES=12
SIGNOFF_CORES=11`` in a new worktree of main at ee848b3, with ``build/``
linked to an empty cache folder and the locked limits beside the worktree,
so that ``lock`` is compared. Nothing was reused: the machine was new to
this session and the cache held no earlier build. The command ran the
whole flow to GDS (base variant, no ECO stage), ``make views``, the full
sign-off run, and then our own checks, each whatever the verdict before it.
It started at 15:14:13; sign-off ended at 22:50, and the session landed
while our checks after it ran.

Beside it, on the cores it left free: ``make model`` (Murphi, about eleven
threads from 15:25 to 15:31, during placement), ``make bench`` on two
threads, ``make model-test`` and ``make cases`` (a new user's try of the
README's commands, all passing, with ``tests/cases`` regenerated
unchanged), and one clock report at the typical corner on the global
route's result during the detailed route (one thread).

Against run 24
--------------

The flow of ee848b3 differs from run 24's (ec7706a to global routing,
a7d292e from there) only in ``flow/flow.mk``'s copy guard for the global
route's database (d5168e3), whose first branch a clean build takes. At the
same thread count the run repeated run 24 step by step wherever the two
can be compared:

- Tree stage: 8,327 and 122 hold buffers (8,449, as run 24).
- First slow session on the global route: 380 buffers on 203 nets, 67 hold
  buffers; hold sessions 1,089 (fast, func), 510 (fast, shift), 2
  (typical); last slow session 23 buffers on 14 nets.
- Second clock session: the same crossing pads, 184 in all (``FLW-0958``),
  with the same pairs named (``entry_delay[4]`` at -81.6 ps,
  ``line_hold`` -70.0 ps, the reset synchronizer -72.6 ps, ``div_phase``
  -62.2 ps with no room).
- Detailed route: the same violations after every pass (49,516, 11,256,
  9,368, 870, 276, 254, 218, 174, 104, 26, 3, 3, 4, 1, 1, 1, 0), none after
  pass 16, in 4 h 51 min on 12 threads (run 24: 2 h 27 min), peak 32.8 GB
  (the log's 32,825,372 KB).

Every stage took longer than in run 24 at the same thread count, about
twice as long: the clock tree 14 min 5 s against 7 min 10 s and the
detailed route 4 h 51 min against 2 h 27 min, with nothing of ours running
beside either but one single-threaded clock report for ten minutes during
the route. This session's machine is slower than run 24's (the cause was
not looked into beyond the load, 12 of 15 cores busy); the results did not
change.

Stage times
-----------

Wall clock on 12 threads (sign-off on 11 jobs), from the logs' times.

=======================================================  ===========
Stage                                                    Time
=======================================================  ===========
Synthesis                                                6 min 41 s
Floorplan, macros, taps, grid                            3 min 4 s
Placement (global, I/O, resizing, detailed)              14 min 46 s
Clock tree                                               14 min 5 s
Hold sessions after the tree (four)                      11 min 3 s
Global route (with its repair)                           14 min 42 s
First clock session (splits)                             1 min 21 s
Second clock session (groups, crossings)                 1 min 22 s
Sessions on the global route (five)                      13 min 19 s
Slew session                                             2 min 31 s
Detailed route                                           4 h 51 min 41 s
Fill and final stage (GDS)                               10 min 21 s
Views                                                    about 17 min
Sign-off (11 jobs)                                       54 min
Our checks (floorplan, four-state, scan, clocks, ports,  not reached
clones)
=======================================================  ===========

From the empty folder to the final database: 6 h 24 min 56 s (15:14:13 to the GDS at 21:39:09); the whole
``make signoff``: cut off by the landing after 7 h 36 min. Placement ran beside ``make model``.

Sign-off
--------

Sign-off ran from 21:56 to 22:50 (54 minutes):
``SIGNOFF OPEN craton_gmp (not signed off): 29 passed; open: rtl; not
applicable: frozen, antenna, levels, faults``.

- Met: ``slack`` (setup +10.0 ps SS, +117.1 ps TT, +181.1 ps FF; hold func
  +25.7 ps SS, +17.7 ps TT, worst +0.5 ps FF), ``lock`` (compared),
  ``rebuilt`` (7 of 7), ``record`` (17 of 17 within 2% of run 24's
  ``runs/signoff.csv``), ``power`` (58.7 mW), ``ir`` (2.89%, 20.3 mV),
  ``drc``, ``lvs``, ``equiv``, ``gatesim``, ``electrical``, ``clocks``,
  ``sdc``, ``routing`` and the rest.
- Open: ``rtl``, 4 of 6 items: the two ``tool:`` rows again.

The floorplan check then passed inside ``make signoff``; the session landed
before the rest of our checks there.

Our checks
----------

``make signoff`` runs our checks after its sign-off run; only the
floorplan check ran there before the landing.
The same scripts, at the same commit, ran instead beside sign-off on this
run's final database, from a second checkout of ee848b3 (the clock report
from 406f844, whose only change adds the typical corner on request), and
all passed:

- Floorplan and scan targets (``make floorplan-check`` on ``6_final.odb``):
  ``PASS: floorplan and scan targets``; M7 813 of 2,438 tracks reserved;
  13,216 flops on 16 chains, 5 lockup latches.
- Four-state check on the synthesized netlist: ``XCHECK PASS: 2208 cycles
  after reset, no unknown control output``.
- Scan shift simulation: ``SCAN PASS 16 chains, 954 shift cycles``.
- Clone check: ``CLONES PASS: 2 copies match their gates``.
- Port timing on this run's views: 1,540 arcs a corner, none differing;
  largest difference -8.3 ps slow and -10.8 ps fast (``scan_out[15]``
  setup); ``PORT TIMING PASS``.
- Clock report on sign-off's parasitics (func and shift at slow and fast,
  with func at typical added): ``CLOCKS PASS``, every figure equal to run
  24's. Typical, func: insertion clk_core 269.9, clk_h 317.1, clk_q
  328.1 ps, skew 33.4, 53.7, 53.5 ps, worst offset clk_core to clk_q
  -57.6 ps.

==========  ===================  ===================  ===================
Tree        slow: ins. / skew    typ.: ins. / skew    fast: ins. / skew
==========  ===================  ===================  ===================
clk_core    346.0 / 37.4         269.9 / 33.4         230.5 / 33.3
clk_h       396.3 / 54.3         317.1 / 53.7         275.5 / 54.5
clk_q       411.5 / 55.7         328.1 / 53.5         286.4 / 56.8
==========  ===================  ===================  ===================

The text views that ``make views`` built (LEF, the three Liberty models,
both SDC files, the pin order) are byte for byte the committed ones, run
24's, and ``make overview`` drew the same picture as run 24's.

Weaknesses seen here
--------------------

- The run time: 6 h 25 min from the empty folder to the final database
  on this machine, over six hours for the
  whole ``make signoff``; detailed routing is 4 h 51 min of it, its first
  four passes about 50 minutes each.
- ``make signoff`` did not run to its end inside the session; its own
  checks after the floorplan check ran by hand beside it.
- Run 24's thin margins stand: hold +0.5 ps at FF on an SRAM read address
  (typical-only SRAM model), clk_core insertion 4.0 ps inside 350 ps, and
  crossing pads that read the slow corner only.

Pictures: ``r25_overview.png`` (``make overview`` on the final database; byte for
byte run 24's picture).
