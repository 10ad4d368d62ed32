Run 18: the timing ECO on run 17's routed database
==================================================

Run 18 is the ECO stage (``make flow-eco``'s steps, in the variant
``eco``) on run 17's routed database, in the clone of run 17 with main's
ECO scripts copied in as they were written this session; their committed
form is cd64c42 and later. The base flow's results are run 17's, unchanged
(see ``r17_routed.rst``). Sign-off then ran on the ECO's final database
(below).

Why the ECO was restructured
----------------------------

Run 17's first ECO session had put 109 hold buffers in and then walked the
whole die in its detailed route (10% of the first pass in 7.8 minutes on 8
threads). The router's source explains it: with any net already routed,
its first three passes run in an incremental mode over every window of the
die, and every window loads and checks all the routing in it, so a pass
costs about as much as on an empty die. A probe on run 17's database, with
the wires of 278 nets removed and every other net's guides cleared, showed
the same: track assignment took 2,264 wires instead of 755,000, but the
first pass reached 10% after 6.1 minutes and 20% after 12.8 minutes on 12
threads (24.6 GB), and was stopped. The sessions therefore share one
detailed route:

- ``flow/eco.tcl``: one corner, one mode and one repair a session. Cells
  are edited, the unchanged ones locked around legalization, the nets on
  new, resized or moved cells lose their wires, and they are routed
  globally only. Timing reads the extraction of the routed database
  (``eco_r.spef``) for nets that keep their wires and the placement
  estimate for the rest (``flow/spef_merge.py`` writes the merged file;
  it stops on a net that the estimate lacks, seen once on a made-up name).
- ``flow/eco_route.tcl``: one detailed route for all sessions, with the
  guides of nets that keep their wires cleared so that the router leaves
  them alone.

Three faults were found while the sessions ran, and mended in the scripts
before the sessions that count were made:

- The incremental global route writes more guides than it reads. With the
  guides kept, the database doubled in each session, 213 MB to 4.1 GB over
  seven, and the slow sessions took 15 minutes; with them cleared before it
  wrote, they still grew by half (1.82 to 2.69 million). The sessions now
  keep guides only on nets without wires (4,680 to 10,247 guides).
- The global-route estimate then cannot run (EST-0005, it wants every net's
  guides), and a repair on it had stopped on a routed net whose guides miss
  a pin (RSZ-0074): changed nets take the placement estimate.
- The incremental route did not route three changed nets whose old guides
  were gone (also after a pin was reconnected): such nets get guides over
  their pins' bounding box on M1 to M5 (FLW-0983).
- ``insert_buffer`` stopped with a floating-point exception inside the
  legalizer on this database, with and without ``-location``; the clock
  and scan-input buffers are therefore made in the database directly.

Sessions
--------

==========  =======  =====  ======  ==============================================  ===========
Session     Corner   Mode   Repair  Result                                          Nets
==========  =======  =====  ======  ==============================================  ===========
eco_1       slow     func   clock   14 buffers on 12 clock nets                     26
eco_2       slow     func   design  48 slew misses (20% margin): 42 buffers, 2      89
                                    resized
eco_3       slow     func   clock   1 buffer (a lane 9 register 78 um from its      2
                                    leaf buffer, 69 ps)
eco_4       fast     func   hold    236 endpoints under 15 ps (worst +1.8 ps):      478
                                    241 hold buffers
eco_5       typical  func   hold    none (worst +19.4 ps)                           0
eco_6       slow     func   hold    none (worst +26.8 ps)                           0
eco_7       fast     shift  hold    3 endpoints under 15 ps (+13.9 ps): 3 hold      26
                                    buffers; 10 scan inputs under 35 ps
eco_8       typical  shift  hold    93 endpoints under 15 ps (worst -13.9 ps, at    118
                                    input ports' D pins): 56 hold buffers; 3
                                    scan inputs
eco_9       slow     shift  hold    1 endpoint (+14.0 ps): 1 hold buffer            2
eco_10      slow     func   setup   no setup miss (+24.1 ps)                        0
==========  =======  =====  ======  ==============================================  ===========

In all 371 cells were added: 15 clock buffers, 42 repair buffers, 301 hold
buffers and 13 scan-input hold buffers; 737 nets were left to route.
The sessions took two minutes each at 8 threads (eco_1 to eco_10 from 04:24
to 04:57 once the guides were kept small; eco_1 and eco_2 ran at 03:10 and
03:15 with the scripts' earlier forms: the global-route estimate for changed
nets, and cell names without the session's prefix in eco_1).

The clock session
~~~~~~~~~~~~~~~~~

On run 17, clock net ``clknet_1_1__leaf_u_deskew.u_read.out_clk`` ran from
its driver at (58.4, 66.2) to seven leaf buffers from y 33.8 to 107.5 and a
dummy load beside the driver: 56.5 fF of wire, 32 ps at the driver and
257 to 452 ps at the far leaves, whose registers came 125 ps after the
rest of clk_h. Nine leaf nets gave registers 58 to 184 ps at TT (sign-off's
clock slew limit is 60 ps) with 10 to 22 ps at their drivers: the wire,
not the cell, sets the edge. ``flow/eco_clock.tcl`` puts one buffer of the
tree's cell (BUFx16f) at the centre of the loads that see more than 25 ps
over their driver's edge and more than 50 ps at a register or SRAM pin or
150 ps at a buffer, inverter or gate of the tree; loads spread over 30 um
are split in two groups. A first form with 50 ps at every pin would have
put 37 buffers on 31 nets, trunk nets among them; it was not used.

At TT after the first pass (placement estimate for the changed nets), the
deskew read leaves that had seen up to 452 ps saw 12 to 14 ps, and came
290 ps against 268 to 276 ps for the leaves of the sister net; one
register on a lane 9 leaf net read 64 ps, for which the session runs a
second time (eco_3).

Scan inputs in shift
~~~~~~~~~~~~~~~~~~~~

Sign-off's one shift hold miss on run 17 was ``scan_in[6]`` to its chain's
first register: -2.1 ps at FF, where the fast shift session read +13.9 ps.
The port budget refers to the register nearest the mean clock arrival, and
the flow's shift sessions leave ``scan_en`` free (OpenSTA passes no clock
through a gate whose test enable is held) while sign-off holds it, so the
two choose different reference registers. Each scan input whose hold in
the session is under 35 ps (15 ps of margin and the 16 ps seen) gets one
HB4xp67 before its first register; shift setup on these paths has over
4 ns. The typical shift session's misses at input ports' D pins
(-13.9 ps at ``u_csr.am_spacing[11]``) come from the same reference and
were not misses in run 17's sign-off (TT shift hold -0.6 ps, at
``scan_in[6]`` only); the slow func session after their 56 hold buffers
found no setup miss (+24.1 ps, as before the ECO).

Detailed route: stopped by the router in its third pass
-------------------------------------------------------

``flow/eco_route.tcl`` on 15 threads, from 04:58: 84,979 nets kept their
wires (their guides cleared), 737 were to be routed on 10,247 guides, and
track assignment took 7,825 wires in 7 seconds.

====  ==========  =======  =======================================================
Pass  Violations  Minutes  Note
====  ==========  =======  =======================================================
0     5,039       42       the whole die; 1,732 shorts, 1,607 spacing, 904 EOL
                           keep-out; 32 GB
1     1,547       43       the whole die; 922 M2 and 369 M1 spacing, 89 shorts
2     (stopped)   11       at 40%: ``[ERROR DRT-1231] Pin ... /SE does not have
                           access point`` on three scan flops
====  ==========  =======  =======================================================

The router stopped at 06:36 with DRT-1231 on the scan enables of
``g_lane[2].u_gearbox.invalid_count_q[4]``, ``g_caui[0].u_caui_rx.data_q[11]``
and ``u_deskew.u_write.hold_count[29]``, and wrote no database: 1 h 38 min
of routing were lost, and sign-off did not run on the ECO. The three pins'
nets (``net8947``, ``net18873``, ``net9133``, 34 to 55 pins each, branches
of the scan enable's tree) were not changed by any session: they kept their
wires and, in this route, had no guides. None of the three flops has a new
cell beside it in its row. The kit's notes name the same error on untouched
nets in an ECO route (there, destroying those nets' wires and routing again
mended it); here such a net would also need guides. The likeliest cause is
the cleared guides themselves: the first two passes ripped up and rerouted
parts of untouched nets around the new ones (1,732 shorts after pass 0,
where the 737 new nets alone were routed), and a net without guides then
has nothing to route to; this is reasoning from the log, not shown.

Since then the route gives every net its guides back:
``flow/eco_extract.tcl`` writes the guides of the routed database before
the ECO (1,170,743, in 1 min 44 s with its extraction), and
``flow/eco_route.tcl`` puts them back, one copy each, on every net that
keeps its wires. A probe of the route script on ``eco_10`` with the router
replaced by a count restored 1,161,679 guides on the 84,979 nets with wires
and kept the sessions' 10,247 on the 737 without, 1,171,926 in all, with
no net of two or more pins left without guides (43 s). A route with them
was started at 07:18 on ``eco_10`` and met the same end: 4,810 violations
after pass 0, 1,494 after pass 1, then DRT-1231 on the same three scan
enable pins in pass 2, with no database written. The cleared guides are
therefore not the cause. Left to try: the kit's notes' remedy (destroy the
wires of the nets named by DRT-1231, keep their guides, route again), and
why pass 0 leaves some 4,800 violations where 737 nets were routed.

The sessions' databases (``eco_1`` to ``eco_10``) and their logs stay in
the build folder of run 17 (``/var/cache``, not committed).

Clock report in shift mode
--------------------------

``scripts/clock_report.tcl`` now finds shift-mode crossings by walking the
scan chains back from each register's scan input, where the search of the
timing graph had not ended in 69 minutes on run 17. On run 17's routed
database with sign-off's parasitics it took 1.5 minutes at slow and 1.9 at
fast, and found no chain step from one tree to another: every such step
goes through a lockup latch, where the walk stops. Run once with the
same-tree pairs let in (a copy of the script), it found 936, 6,422 and
5,799 steps within clk_core, clk_h and clk_q and failed the clk_h and
clk_q pairs (-156.3 and +94.7 ps), so the walk does reach the chains. The
trees' figures in shift on run 17: clk_core 384.4 ps insertion, 30.0 ps
skew; clk_h 532.0 and 161.3 ps; clk_q 450.3 and 105.8 ps (slow); at fast
256.5/44.7, 389.9/152.6, 307.7/74.1 ps. The insertion limits name the
functional clocks, so in shift they are printed only.
