Run 17: the clock regions routed, and sign-off on the routed database
=====================================================================

Run 17 is main at f19afba, made from synthesis in a fresh clone with
nothing reused, through global routing on 3 threads (it reproduced trial E
of run 16 exactly, see ``r16_clock_regions.rst``). Its detailed routing and
final stage then ran with the pass limit of 7e92f1d (16 passes; no other
change to those stages), on 15 threads with nothing beside it. Sign-off
ran on its final database in the flow variant ``base``
(``signoff run signoff/craton_gmp.toml -D variant=base -j 12``, in a
checkout of main at 73b68c0 with the project's lock beside it), with the
views, the port timing script, the clock report and the scan and floorplan
checks beside it. The timing ECO did not run before sign-off; its first
session was started afterwards (below).

Stage times
-----------

From the flow's logs and the times of its results:

=============================  ==========  =======
Stage                          Minutes     Threads
=============================  ==========  =======
Synthesis                      5           3
Floorplan and power grid       3           3
Placement                      12          3
Clock tree                     16          3
Hold sessions (4)              8           3
Global route                   13          3
Hold sessions after GRT (4)    8           3
Detailed route                 225         15
Fill and final report          8           15
Sign-off (``-j 12``)           46          12
=============================  ==========  =======

The flow reached detailed routing in 65 minutes on 3 threads. Hold took
8,327 + 122 buffers after the tree (fast func, fast shift; none at typical
or slow) and 728 + 19 + 6 after global routing, 9,202 in all, and the slow
session's ``repair_design`` put 63 buffers on 40 nets.

Detailed routing
----------------

The router converged to no violation after pass 12, in 3 h 43 min on 15
threads (36 h of processor time, peak 32.9 GB):

========  ==========  ==========  ==========
Pass      Run 14      Run 16      Run 17
========  ==========  ==========  ==========
0         30,396      48,510      40,330
1         4,061       13,392      7,665
2         3,461       10,938      6,060
3         125         1,708       395
4         9           632         117
5         2           393         111
6         0           276         92
7                     187         16
8                     171         10
9                     81          10
10                    28          8
11                    27          1
12                    27          0
========  ==========  ==========  ==========

Passes 0 to 3 took 40, 60, 40 and 23 minutes on all threads. From pass 4
on, every violation stood in one spot, x = 44.6 to 54.4 um and y = 108.1 to
122.6 um (the router's report after pass 5: 110 of 111), where the north
end of the deskew pin channel meets the top corner of deskew SRAM 1. That
SRAM's pins run up its east edge to y = 109.9 um, 1.7 um below its corner,
and the nets from the lanes' marker locks in the north-west enter the
channel around that corner, with the lane clock gates' trunk nets among
them. One worker held the spot, so those passes ran on one thread: pass 7
alone took 42 minutes (92 to 16 violations). Run 16 stalled in the same
place (27 violations at x = 41 to 52 um, y = 116 to 131 um, after pass
12). The cell density there after placement and hold repair is 77 to 83%
of the free area in 10 um bins, as high as elsewhere, so the density alone
does not explain it; the SRAM corner and its pins with the traffic into the
channel do.

Against run 16 (old clock tree, 11,240 hold buffers, the same grid), the
clock regions and 2,038 fewer hold buffers took 8,180 violations off the
first pass and made the route converge. Running alone on 15 threads made
each pass about three times faster than run 16's, which shared the machine
(load about 21).

Repair of a stalled route. Since a route may still stall, the flow now
stops detailed routing after 16 passes (7e92f1d), so that its database is
written, and the ECO stage begins with ``flow/drc_repair.tcl`` (73b68c0):
the cells within 3 um of each violation are legalized again with two
sites of padding a side, those up to 5 um around may move to make room,
every other cell is locked, and their nets and the nets that the
violations name are routed again. On run 17's global-route database with
the router's report after pass 5 it spread 797 cells, moved 810 (mean 5.5
um, at most 24.5 um) and marked 1,739 nets for rerouting; its detailed
route has not yet run on a stalled database, since run 17's route ended
clean (on run 17 the step found no violation and copied the database). It
stops on a report line it does not understand (seen on a damaged copy of
the report) and on a missing report.

Sign-off on the routed database
-------------------------------

Verdict: ``SIGNOFF FAIL craton_gmp (not signed off): 23 passed; failed:
rtl, ir, record; open: slack, clocks, electrical, rebuilt`` (variant
``base``, before the ECO, 46 minutes on 12 cores). By check:

- Pass: ``lock``, ``size``, ``placement``, ``design``, ``structure``,
  ``grid``, ``macros``, ``crossings``, ``coverage`` (99.8% of lines, 97.6%
  of branches), ``bench`` (17 of 17), ``parasitics``, ``corners``,
  ``lvs``, ``power``, ``gatesim`` (24 of 24), ``drc`` (3 of 3),
  ``mutants``, ``routing`` (6 of 6), ``exceptions``, ``constrained``,
  ``sdc``, ``equiv``, ``goals``.
- ``ir``: VDD 2.58% and VSS 2.89% (limit 3%), the first routed database
  with the grid of 50f1c88. The check fails only because its pending row
  (run 14's 9.2% and 16.8%) has nothing left to fail: the row is removed.
- ``slack``: setup met at every corner in both modes (func +24.1 ps SS,
  +127.6 ps TT, +189.6 ps FF; shift +4.31 ns). Hold met in func at every
  corner (+26.8 ps SS, +17.1 ps TT, +3.6 ps FF). In shift one endpoint
  misses, by 2.4 ps at SS, 0.6 ps at TT and 2.1 ps at FF:
  ``scan_in[6]`` to the scan input of
  ``u_deskew.u_write.g_hold[8].g_slot[0].entry[41]``.
- ``electrical``: 11 pins over the 320 ps slew limit at SS, 3 at TT and
  FF, in both modes. The worst two are the inputs of two deskew read leaf
  buffers (``clkbuf_leaf_18`` and ``clkbuf_leaf_0`` of
  ``u_deskew.u_read.out_clk``, 451.6 and 447.6 ps at SS), then the test
  enables of two lane clock gates' region copies (343.3 and 320.8 ps) and
  seven data pins of one net at 323 to 326 ps.
- ``clocks``: clock slew at TT up to 184.2 ps against 60 ps, 30 of 13,221
  clock pins (run 14: 241.4 ps, 128 pins), worst at a deskew slot register
  (``u_deskew.u_write.g_hold[7].g_slot[0].entry[63]``).
- ``rebuilt``: no views had been built when the check ran (they were
  being written beside it). The views were then built from this database
  and committed (below).
- ``rtl`` (new failure; run 14 passed it): "470 of 13150 registers' next
  states differ from the RTL" and "22 of 1168 macro inputs differ", among
  them ``u_csr.u_read_gate.u_icg``, ``u_mapper.accumulator[0]`` and the
  read addresses and clocks of deskew SRAMs 2 and 3. The check lists
  ``u_clock_reset.u_half_gate.u_icg_region_0`` and
  ``u_clock_reset.u_quarter_gate.u_icg_region_1`` (the clock regions'
  copies of the dividing gates, new since run 14) as "only in the final
  netlist", and every deskew SRAM's clocks come from the clk_h copy. It
  also lists 19 RTL registers without a partner (``u_deskew.read_row``
  bits, under ``[[retimed]]``) and 28 undecided registers. ``equiv``, which
  compares the same final netlist with the synthesized one, passes. To find
  the cause, a copy of the final database was made with the two copies
  folded back into their gates (their loads moved to the gate's output,
  the copies deleted) and ``signoff run ... --only rtl`` run on it (flow
  variant ``unclone``, 19 minutes): ``PASS rtl 7 of 7`` (499 of 40,770
  points on random cycles, the deskew SRAM 3 read addresses behind
  ``[[retimed]]``). The copies are therefore what the check cannot pair.
  They are real copies: ``scripts/check_clones.tcl`` (``make clones``, now
  in ``make signoff``) checks that each has its gate's cell, enable and
  test enable nets, and a clock input traced to the same source with the
  same inversion parity; on run 17 ``CLONES PASS: 2 copies match their
  gates``, and on a copy with one copy's enable moved to another net
  ``CLONES FAIL: 1 of 2 copies differ from their gates``. The two ``rtl``
  items stand in ``signoff/pending`` with reasons starting ``tool:``.
- ``record``: run 17's figures differ from run 14's in ``runs/signoff.csv``
  (setup, hold, power 58.4 against 89.9 mW, wire length); the file is
  renewed only by a run with ``--record``.

The two deskew read leaf buffers hang on one net,
``clknet_1_1__leaf_u_deskew.u_read.out_clk``: a BUFx16f at x = 58.4 um,
y = 66.2 um in the deskew channel drives seven leaf buffers from y = 33.8
to 107.5 um and one of the tree builder's dummy loads (``clkload425``, a
CKINVDCx20 beside the driver). The two far leaves get the 0.45 ns slew,
and their registers are clk_h's latest (below). The tree builder put 1,030
such dummy loads into the block to balance its branches.

Clock report (routed, extracted)
--------------------------------

``scripts/clock_report.sh`` on the final database with sign-off's
parasitics. Slow corner, func mode:

=========  =====  ==========  ==========  ==========  =====
Tree       Sinks  Min (ps)    Mean (ps)   Max (ps)    Skew
=========  =====  ==========  ==========  ==========  =====
clk_core   943    323.7       335.6       353.8       30.0
clk_h      6442   340.2       360.6       501.4       161.3
clk_q      5808   313.9       358.9       419.7       105.8
clk_cfg    39     362.1       367.2       368.6       6.5
=========  =====  ==========  ==========  ==========  =====

- Insertion: clk_core 353.8 ps misses 350 by 3.8 ps (global routes had
  predicted 361.3); clk_h 501.4 ps misses 420, from the deskew read
  registers on the net above; clk_q 419.7 ps passes.
- Skew: clk_core 30.0 and clk_cfg 6.5 ps pass; clk_h 161.3 and clk_q
  105.8 ps miss.
- Crossing offsets: all six within 80 ps at both corners, worst clk_q to
  clk_h -66.3 ps (SS, 3,008 endpoints) and clk_core to clk_q -76.6 ps
  (FF). Run 14 had four of six over, worst -117.1 ps.
- Fast corner: only the clk_h skew misses (152.6 ps).

The figures follow the global-route report of trial E within 8 ps on
every insertion, so the clock report on global routes served as the
judge here.

Shift mode: the trees' figures were printed (from scan_clk: clk_core 384.4,
clk_h 532.0, clk_q 450.3 ps at the slow corner; the skews as in func, clk_h
161.3 and clk_q 105.8 ps failing, 152.6 ps clk_h at the fast corner), but
the search for crossing endpoints in shift mode had not ended after 69
minutes at either corner and was stopped. The shift sessions therefore have
no verdict, and their crossing offsets are not measured on run 17; the
search is to be bounded before the next run.

Views and port timing
---------------------

``make views`` from this database (variant ``base``) wrote the GDS, LEF,
pin order, netlists, SPEF and Liberty at slow, typical and fast (one
session a corner) and the func and shift SDC. ``scripts/port_timing.sh``
on them: ``PORT TIMING PASS``, 1,540 arcs compared at each corner, none
over 5 ps or 5%, largest difference -5.9 ps (slow) and -7.7 ps (fast) on
``scan_out[5]`` setup. The small text views are committed in ``views/``
from this database; the release database is the ECO's, from which they
are written again.

Scan shift simulation and floorplan check
-----------------------------------------

``tests/scan/run.sh`` on the final database: ``SCAN PASS 16 chains, 954
shift cycles``, every chain 826 cycles long, none inverted, no mismatch and
no SRAM model message. ``make floorplan-check`` on it: ``PASS: floorplan
and scan targets`` (utilization 52.1% at synthesis, 64.5% placed; deskew
group at 26% of the core width; 813 of 2,438 M7 tracks reserved; 13,216
flops on 16 chains with 5 lockup latches).

Layout pictures: ``r17_overview.png`` (``make overview``: SRAMs, the units'
registers by colour, the clock trunk and branches) and ``r17_routed.png``
(``scripts/layout_images.tcl``, the routed wires).

The ECO's first session
-----------------------

``make flow-eco`` (8 threads) was started on this database after sign-off.
Its first step found no violation to repair and copied the database. The
fast func hold session then found 220 endpoints under its 15 ps margin,
put in 109 hold buffers with 85,177 unchanged cells locked, and marked 442
nets for rerouting. Its detailed route reached 10% of its first pass after
7 min 47 s (16.1 GB): the router walks the whole die in that pass although
few nets lack wires, so one session would take over an hour (pass 0 alone
about 78 minutes at that rate) and the stage's four sessions about six
hours. It was stopped, and no ECO
database exists. The timing ECO must route once for all its sessions.

Next
----

- The ECO's sessions (one corner and mode each, for the reason in
  ``flow/hold_repair.tcl``) edit and route globally only, and one detailed
  route follows the last of them.
- The timing ECO on this database: the fast shift session for the one
  hold endpoint, and the slew misses at their cause. The deskew read leaf
  net wants its dummy load removed or a buffer for its north leaves, which
  would also take clk_h's latest registers (501.4 ps) back toward the rest
  of the tree (mean 360.6 ps).
- The north end of the deskew channel, where routing spent 2 h 10 min on
  one thread in passes 4 to 12: keep cells back from the corner of deskew
  SRAM 1 and the channel's mouth at placement (a partial placement
  blockage there), and judge it by the first passes of a route.
- The tree builder's 1,030 dummy loads add pin capacitance and area; a tree
  without them (``-dont_use_dummy_load``) is to be judged on global routes
  with the clock report.
