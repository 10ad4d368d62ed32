Run 29: a clean route of the mended RTL, missing static IR drop by 0.1 mV
=========================================================================

Run 29 is the whole flow from an empty build folder in a worktree of its
own, on 14 threads, with the RTL of a556faa (the mends of 7217f8e and a556faa). Two changes
ran from the start (ae24455). Placement is eased at half density also in
front of deskew SRAMs 1 and 3's read and write data pins (x 46 to 67 um,
y 76 to 98 um), where run 28's route left 85 of its 103 violations after
pass 5. The grid's M6 to M8 stacks skip straps narrower than their three
cuts, which removed run 28's 40 ``M6 may not bend`` markers at the north
edge (8,848 stacks against 9,006). Two more came in during the run, each
after reading its result (cb36eb0 and 5f2673a, below).

Placement and tree stage
------------------------

=======================================================  ==========
Stage (14 threads)                                       Ended
=======================================================  ==========
Synthesis                                                04:17:55
Floorplan, macros, taps, grid                            04:19:25
Placement (global, I/O, resizing, detailed)              04:26:15
Clock tree and its four hold sessions                    04:36:52
Global route (0 overflow, 936,361 um)                    04:44:19
First clock session (splits)                             04:45:00
Gate copies again at cb36eb0, group pads                 05:10:00
Five sessions on the global route, slew session          05:19:11
=======================================================  ==========

- The eased regions held 91.6 um2 of cells in 420 um2 (south mouth) and
  59.9 um2 in 462 um2 (pin rows of SRAMs 1 and 3) after global placement
  (``FLW-0932``).
- Hold buffers: 8,513 fast and 204 shift in the tree stage, and 102, 1,209,
  13 and 6 before scan inputs on the global route, 10,047 in all.

Gate copies at global routing
-----------------------------

With the flow of ae24455 the copy session made 111 copies, and the clock
report passed at slow and fast. Our clock slew probe at TT on the global
route found 40 register clock pins over 60 ps (worst 75.3 ps), all behind
one buffered copy of 66 registers (``g_lane[14].u_gearbox.u_buffer_gate``).
Its group spanned 30 um, the most that the grouping allowed, and
``ECO_CLOCK_CLONE_BUFFERED`` gave it one BUFx16f. We stopped the route
after 20 minutes of pass 0, limited a group to 40 registers
(``ECO_CLOCK_CLONE_MOST``, cb36eb0) and ran the copy session and the ones
after it again:

==================================  ======================  ======================
Global route, after group pads      ae24455 (111 copies)    cb36eb0 (120 copies)
==================================  ======================  ======================
Register clock pins over 60 ps, TT  40 of 13,283            0 of 13,283
Worst clock slew, TT                75.3 ps                 51.4 ps
Clock report, slow and fast         CLOCKS PASS             CLOCKS PASS
==================================  ======================  ======================

Detailed route
--------------

On 14 threads from 05:20, with a snapshot after every pass:

=====  ===========  =========
Pass   Violations   Minutes
=====  ===========  =========
0      51,845       24
1      12,215       30
2      9,687        23
3      786          13
4      145          4
5      33           1.5
6      25           2.3
7      25           1.9
8      0            4.8
=====  ===========  =========

After pass 5 the violations lay over deskew SRAM 1 (x 41 to 46, y 97 to
99 um, M6), on write mux select nets and write data crossing the SRAM from
cells west of it, where the second eased region had pushed part of the write
mux. The spots of run 28 over SRAM 3's read data pins held none. The route
ended clean after pass 8 (``DRT-0199 Number of violations = 0``, 1 h 47 min,
peak 34.5 GB).

The repair stage then ran its passes on the clean database as well, and the
first, incremental one over the whole die made 859 violations before we
stopped it. A route that left none now skips them (5f2673a), and
``make flow-drc`` copied the database into the ``eco`` variant and ran its
finish stage (07:26).

Sign-off
--------

``make views`` (``-j4``, 4 minutes), ``make views-update``, then
``signoff run signoff/craton_gmp.toml -j 12 --record`` from the worktree
(07:31 to 08:18):

``SIGNOFF FAIL craton_gmp (not signed off): 27 passed; failed: ir; open:
rtl; not applicable: frozen, antenna, levels, faults, record``

- ``routing``, ``drc``, ``lvs``, ``clocks`` (worst clock slew 52.4 ps at
  TT), ``equiv``, ``crossings``, ``electrical``, ``power`` (59.1 mW),
  ``rebuilt`` and the rest passed.
- ``slack`` 36 of 36: setup +8.3 ps SS (``ln_req`` to
  ``u_mapper.request_sof``), +133.3 ps TT, +194.7 ps FF; hold +28.5,
  +19.5 and +10.3 ps in func, +5.0 ps SS (``rst_n`` to the reset
  synchronizer's first stage), +12.9 and +7.9 ps in shift; shift setup
  +4.32 ns SS.
- ``ir`` failed on VSS: ``3.015 % (at most 3), 21.1 mV at
  clkbuf_0_u_mapper.line_clk (149.202, 105.3)``; VDD 2.62%.
- ``rtl`` stayed open on its two ``tool:`` rows (491 registers and 22 SRAM
  inputs unmatched).
- ``record`` wrote this run's figures to ``runs/signoff.csv``.

The IR drop
-----------

The hot spot is the mapper's line clock root buffer, in the strip between
FIFO SRAMs 2 and 3 and the east core edge. The core grid has no M5 strap
between the SRAM grid's halo and the edge strap (x 153.6 um), so the rails
of those rows (x 148.4 to 153.9 um) reach M5 only there, 4.4 um from the
buffer. Run 28 had the same buffer in the same strip at 18.0 mV (2.57%),
with 23.8 uW against 36.7 uW here. Away from the rail at y 105.3 um the
worst VSS point is 16.9 mV (2.4%), on the same strip.

We tried a stage of our own on the routed database that sets a via stack
from a rail to the M6 strap of its net above it wherever a rail runs more
than 3 um from its M2 to M5 vias. Of 1,028 such stretches 52 lie under a
strap of their net, and only 6 had room for the stack's M3 to M5 landings
clear of the routes, not the one at y 105.3 um. It took 17 minutes in the
Python API, did not mend the spot and was not kept.

The mend went into the grid instead (``flow/pdn_strips.tcl``, after this
run): rows that run from an SRAM to the core edge and whose rails end more
than 3 um from the M5 of their net get a strap of that net over them. On
run 29's floorplan that makes a VSS strap at x 148.692 um, east of FIFO
SRAMs 2 and 3, and a VDD and a VSS strap west of deskew SRAMs 0 and 1
(423 vias). We added them to a copy of sign-off's final database and ran
sign-off's own IR script on it: VSS 1.89% (13.2 mV, at the same buffer)
and VDD 2.62%. The straps there overlap the route, which the analysis
ignores, so this is an estimate for a new run.

Our checks on the same database
-------------------------------

- Floorplan and scan targets: ``PASS`` (13,267 flops on 16 chains, 5
  lockup latches).
- Four-state check: ``XCHECK PASS: 2208 cycles after reset``.
- Scan shift: ``SCAN PASS 16 chains, 958 shift cycles`` (15 chains of 830
  registers, chain 14 of 817, which inverts).
- Clone check: ``CLONES PASS: 122 copies match their gates``.
- Port timing on this run's views: func 1,540 and shift 212 arcs a corner,
  none differing, largest -9.7 ps (``scan_out[7]`` setup, fast);
  ``PORT TIMING PASS``.
- Clock report on sign-off's parasitics: ``CLOCKS PASS``.

==============================  ==============  ==============  ==============
Figure (func)                   Slow            Typical         Fast
==============================  ==============  ==============  ==============
clk_core max / skew             336.6 / 37.8    258.7 / 30.3    218.9 / 29.1
clk_h max / skew                407.7 / 74.2    321.0 / 64.3    275.3 / 60.4
clk_q max / skew                403.7 / 73.1    316.0 / 61.5    270.9 / 58.9
clk_core to clk_q               -76.7           -66.8           -69.5
clk_q to clk_core               +47.8           +37.2           +32.6
==============================  ==============  ==============  ==============

Not done
--------

- The IR miss stands, so the layout is not a hand-off. No run has tried
  the grid mend.
- Setup at SS is +8.3 ps on the framer request input (run 28: +61.3 ps on
  its pass-8 database), and shift hold +5.0 ps on ``rst_n``.
- clk_core's offset to clk_q is -76.7 ps at slow, 3.3 ps inside the limit.
