Run 19: the flow again from a clean build folder, with the ECO's clock and scan-input repairs before detailed routing
=====================================================================================================================

Why
---

The build folder of runs 17 and 18 was lost with their machine: this
session started on a new one with no databases. Run 17's routed database,
the ECO sessions' databases of run 18 and their extraction are gone, so the
ECO's route (DRT-1231, run 18) could not be tried again without routing
the block anew. Since the route must be made again anyway, the ECO's two
pre-route-able repairs were moved before detailed routing, where the one
route of the block takes their cells in and no ECO route is needed for
them:

- ``flow/grt_clock.tcl`` (new): the clock session of run 18
  (``flow/eco_clock.tcl``, its rule unchanged: ECO_CLOCK_SLEW 50 ps at a
  register or SRAM pin, ECO_CLOCK_TREE_SLEW 150 ps at a tree cell, more than
  25 ps over the driver's own edge) on the global route's parasitics at the
  slow corner, after the global route and before its hold sessions, so that
  hold is repaired on the mended trees.
- ``flow/scan_port_hold.tcl`` (moved out of ``flow/eco.tcl``, unchanged):
  the fast shift hold session after the global route buffers every scan
  input whose shift hold is under ECO_SCAN_PORT_MARGIN (35 ps).

This run was made in the checkout of main at 09e4407 with these changes
(committed with this record), on 14 threads, ``make flow-grt``.

Stage times
-----------

From the times of the flow's results (14 threads, nothing beside it):

==================================  =======
Stage                               Minutes
==================================  =======
Synthesis                           3
Floorplan and power grid            1
Placement                           5
Clock tree                          6
Hold sessions after the tree (4)    4
Global route                        6
Clock session after the route       1
Hold sessions after the route (4)   5
==================================  =======

The flow reached detailed routing in about 31 minutes of work on 14
threads (run 17: 65 minutes on 3 threads). The start of the run and its
clock session were some time apart; the minutes above are the stages' own.

Results at global routing
-------------------------

Up to the clock tree the run repeats run 17: the hold sessions after the
tree put in 8,327 (fast func) and 122 (fast shift) buffers, as in run 17,
and none at typical or slow.

The clock session (``5_1_clock``) found 15 clock nets and put in 17
buffers (``[INFO FLW-0995] ECO clock split: 17 buffers on 15 clock
nets.``). Among them were the two on the deskew read leaf net
``clknet_1_1__leaf_u_deskew.u_read.out_clk``, which the global route's
parasitics showed as routing did in run 17: ``grt_clkbuf_7 on
clknet_1_1__leaf_u_deskew.u_read.out_clk (driver 30 ps, load up to
478 ps)``. The rest were lane marker-lock leaf nets (52 to 195 ps) and
deskew slot clock nets (52 to 177 ps).

The hold sessions after the route then put in 648 buffers at fast func
(run 17: 728), 17 at fast shift (run 17: 19) and none at typical or slow;
the slow session's slew repair put 67 buffers on 42 nets. The fast shift
session put a hold buffer before 9 scan inputs (slack 15.6 to 32.8 ps
before them, ``[INFO FLW-0999] ECO scan inputs: 9 hold buffers.``).
Hold buffers in all: 9,114 and 9 before scan inputs (run 17: 9,202).

The global route ended with no overflow (``Total 2734366 1226221 44.84%
0 / 0 / 0``).

A probe of our own (not committed: a report of pin slews and worst
slacks, run with the flow's global-route parasitics and the func
constraints) on the database before the clock session (``5_1_grt_global``,
"before") and on the final one (``5_1_grt``, "after"):

=================================  ======================  ======================
Probe                              Before                  After
=================================  ======================  ======================
Clock pins over 60 ps, typical     28, worst 193.8 ps      3, worst 109.3 ps
Signal pins over 320 ps, typical   154, worst 602.0 ps     0, worst 306.3 ps
Signal pins over 320 ps, slow      n/a                     0, worst 312.4 ps
Setup, slow                        n/a                     +11.8 ps
Hold, typical                      -130.2 ps (before the   +16.4 ps
                                   route's hold sessions)
=================================  ======================  ======================

The "before" column is the global route before its hold and slew
sessions, so its signal slew and hold include what those sessions mend in
every run; its clock pins are the measure of the clock session: 28 at TT
(run 17, routed, in sign-off: 30, worst 184.2 ps) against 3 after it.
The three left are registers of ``g_lane[1].u_gearbox`` (worst
``invalid_count_q[2]/CLK``, 109.3 ps at TT): the session's rule skips a net
whose far loads are less than 25 ps slower than its driver's own edge,
which is the case where the driving cell, not the wire, is slow. Not yet
mended. The slowest signal pin is the test enable of a lane marker-lock
clock gate copy (306 to 312 ps, under the 320 ps limit by 8 ps at slow).

The picture (``r19_grt_overview.png``, ``make overview`` with
``OVERVIEW_ODB`` on ``5_1_grt.odb``) shows the placement as in run 17.

Not done
--------

Detailed routing did not run in this session: the route of run 17 took
3 h 43 min on 15 threads, more than was left before the session had to
land, and a route cut off writes nothing. The figures above are global
route figures only; none of them is sign-off's. The ECO stage
(``make flow-eco``) keeps its clock and scan-input steps, which should now
find little, and its hold and slew sessions.
