Runs
====

One line per run that decided something; the record of each is beside this
table. Timing is the slow corner unless stated; WNS and TNS are the worst
over the clocks.

===  ====================  =================  ========  =======  ============  =========  ========  ======  ===========  ======================
Run  Stage reached         Commit             WNS (ps)  TNS      Hold (ps)     Hold buf.  Overflow  DRC     Area (um2)   Outcome
===  ====================  =================  ========  =======  ============  =========  ========  ======  ===========  ======================
1    synthesis             de791a9            n/a       n/a      n/a           n/a        n/a       n/a     9,742 cells  ADAPT_BLOCKS stays 4
2    detailed placement    32ad7e7, 2c44a78   +100.5    0        -54 (fast)    none       0 (GRT)   n/a     9,756 cells  placed timing met
3    clock tree (stopped)  32ad7e7            -725.5    -930 ns  n/a           n/a        n/a       n/a     n/a          trees 600 ps apart
4    clock tree trials     32ad7e7            n/a       n/a      n/a           n/a        n/a       n/a     n/a          own hooks, trees 131 ps apart
5    detailed placement    7962aa0            +128.0    0        n/a           none       0 (GRT)   n/a     n/a          placed timing met
6    clock tree (stopped)  7962aa0            -1.6      n/a      -104.3        n/a        n/a       n/a     n/a          hold repair stalled
7    clock tree trials     7ca6d99            n/a       n/a      -38.6 (fast)  n/a        n/a       n/a     n/a          trees within limits but clk_core
8    detailed route (run)  7962aa0, 58d42fd   +57.5     0        +10.7 (fast)  21,647     0 (GRT)   n/a     13,046.8     21,647 hold buffers
9    global route          7962aa0, fa31479   +57.5     0        +0.9 (fast)   8,304      0 (GRT)   n/a     12,087.1     8,304 hold buffers
10   clock tree and hold   7962aa0, 575ec0d   +57.5     0        +10.7 (slow)  n/a        n/a       n/a     n/a          clk_cfg padding overshoots
11   detailed route        7962aa0, 54b8dc9   +57.5     0        +0.2 (fast)   n/a        0 (GRT)   5,731   12,056.8     stopped after 3 passes
12   detailed route (run)  7962aa0, 3899f92   +57.5     0        +3.3 (fast)   n/a        0 (GRT)   29,318  n/a          M2, M3 derated in GRT
13   sign-off (dirty)      7962aa0, b39d259   +77.1     0        -68.6 (FF)    7,135      0 (GRT)   105     14,350       first routed database
14   sign-off (make)       7962aa0, d89039a   +65.5     0        -59.3 (FF)    13,999     0 (GRT)   0       14,903       routed clean; hold, slew, IR miss
15   global route          7962aa0, ca485bd   +45.1     0        +2.1 (FF)     9,868      0 (GRT)   n/a     14,886       new grid, hold on GRT parasitics
16   detailed route (run)  737cf23            +34.2     0        -22.3 (FF)    11,240     0 (GRT)   27      n/a          27 left after pass 12; stopped
16E  global route (trial)  4d7e97c            +11.8     0        +13.4 (FF)    9,202      0 (GRT)   n/a     n/a          clock regions, offsets met
16F  global route (trial)  4d7e97c + leaves   +14.3     0        -11.3 (FF)    10,338     0 (GRT)   n/a     n/a          SRAM-side leaves: worse, dropped
16G  global route (trial)  4d7e97c            +11.2     0        -24.2 (FF)    10,000     0 (GRT)   n/a     n/a          unit's registers moved: worse
17   sign-off (routed)     f19afba, 7e92f1d   +24.1     0        -2.4 (shift)  9,202      0 (GRT)   0       14,859       routed clean; IR, func hold met
18   ECO route (stopped)   run 17, cd64c42    +24.1     0        +15.0 (ECO)   9,516      n/a       1,547   n/a          route stopped (DRT-1231)
19   global route (run)    see record         +11.8     0        +16.4 (TT)    9,123      0 (GRT)   n/a     n/a          clock and scan buffers pre-route
20   sign-off (routed)     2580b82, dddc929   +23.7     0        +2.5 (shift)  9,123      0 (GRT)   0       14,857       hold met; 1 slew, 1 clock pin
21   partial sign-off      45a71ad            met       0        met           n/a        0 (GRT)   0       n/a          slew worse (388 ps); dropped
22   sign-off (routed)     e4b9bc7            +25.1     0        +3.3 (shift)  8,990      0 (GRT)   0       14,901       clock pins met; 19 slew pins SS
23   sign-off (routed)     242c50a            +13.6     0        +3.7 (FF)     10,166     0 (GRT)   0       n/a          only rtl open; 1 offset -80.4
24   sign-off (routed)     ec7706a, a7d292e   +10.0     0        +0.5 (FF)     10,128     0 (GRT)   0       15,034       empty folder; only rtl open
25   release (make)        ee848b3            +10.0     0        +0.5 (FF)     10,128     0 (GRT)   0       n/a          release 1.0; only rtl open
26   detailed route        7217f8e            +37.6*    0        +18.3*        8,347*     0 (GRT)   185     n/a          mended RTL; 185 left, not signed off
27   repair, sign-off      run 26, 6d15c80    +10.5     0        +9.9 (FF)     8,347*     n/a       3,605   n/a          repair stopped; run 26 fails routing
28   sign-off (pass 8)     a556faa, 5cc124a   +61.3     0        +10.5 (FF)    10,175     0 (GRT)   55      n/a          offsets met; clock slew, route fail
29   sign-off (routed)     a556faa, 5f2673a   +8.3      0        +5.0 (shift)  10,047     0 (GRT)   0       15,214       clean route; only ir (3.015%) fails
30   global route          32168da, 2fbb81a   n/a       n/a      n/a           n/a        0 (GRT)   n/a     n/a          grid strips; clk_h 430.9 ps fails
31   sign-off (routed)     8029280, 33cca41   +20.8     0        +5.7 (FF)     10,808     0 (GRT)   0       15,273       port margins; clk_h 430.5 ps fails
32   sign-off (make)       2af1003            +22.6     0        +6.7 (FF)     10,693     0 (GRT)   0       15,262       clocks met; clock slew 61.47 fails
33   sign-off (make)       deafc66            -3.5      -3.5     +5.9 (FF)     10,654     0 (GRT)   0       15,264       clock slew 67.80, setup fail
33b  sign-off (swaps)      37ffafd            +23.4     0        +5.9 (FF)     10,654     0 (GRT)   0       15,264       setup met; clock slew fails
===  ====================  =================  ========  =======  ============  =========  ========  ======  ===========  ======================

RTL freeze: the RTL was frozen at 7962aa0, the RTL of runs 8 and 9. It
changed once since, at 737cf23, where the SRAM wrapper holds the write
enables low while ``scan_en`` is high (run 14's scan shift simulation).

The commit is the RTL's; run 2's flow scripts are those of 2c44a78, and run
3 ran while those scripts were still being edited. Records: run 1
``r01_first_synthesis.rst``, run 2 ``r02_first_placement.rst``, run 3
``r03_first_clock_tree.rst``, runs 4 to 6 ``r04_own_clock_hooks.rst``, run
7 ``r07_clock_tree_rework.rst``, runs 8 to 11 ``r08_first_full_pass.rst``
the detailed routing of runs 11 and 12 ``r11_detailed_routing.rst``,
run 13, the first routed database and sign-off, ``r13_first_routed.rst``,
run 14, routed clean by ``make signoff``, with run 15's global route,
``r14_signoff_run.rst``, run 16 with the clock region trials
``r16_clock_regions.rst``, and run 17, the clock regions routed with
sign-off on the routed database before the ECO, ``r17_routed.rst``. Runs 15, 16 and 16E give setup and hold one
corner at a time on global-route parasitics, after their hold sessions
there; run 16's commit is its RTL's and flow's, and 16E is run 16's
placement through global routing with the clock regions. The hold buffer
column counts every hold session's buffers (run 13: the fast sessions
only). Stage times are in each run's record.
The DRC column is the detailed router's own count after its last pass
(run 11 after pass 2, run 12 after pass 0, run 13 after pass 3, where it
was capped).
Hold in run 2 is before any hold repair; run 7's hold is the fast corner
alone, before any repair, on trial A3. Runs 8 to 11 give setup and hold
after global routing, one corner at a time on the placement estimate, with
the flow scripts' commit after the RTL's. The area column is the
synthesized cell area without the SRAMs (2,247 um2) up to run 7, and the
standard-cell area after global routing for runs 8, 9 and 11. Run 12 has
run 11's cells up to global routing. Run 13's timing is sign-off's on the
routed database with extracted parasitics, setup at SS and hold at the
worst corner, and its area is the router's design area (standard cells, taps
and the SRAMs), as are run 14's, run 15's (after global routing) and run
17's. Run 17 ran main at f19afba to global routing, and detailed routing
with the pass limit of 7e92f1d; its timing is sign-off's on the routed
database before the ECO: setup at SS, and hold at the worst corner and
mode (func hold is met at every corner, +3.6 ps at FF).
Run 18 is the timing ECO on run 17's routed database (``r18_eco.rst``),
with the ECO scripts of cd64c42: its timing is its own sessions' (setup at
slow, hold at least 15 ps at every corner in both modes, on the routed
extraction with the placement estimate for changed nets), its hold buffer
count is run 17's and the ECO's 301 and 13 before scan inputs, and its DRC
column is the router's count after pass 1; pass 2 stopped with DRT-1231 and
no database was written.
Run 19 is the flow from a clean build folder on a new machine to global
routing, with the clock session and the scan-input buffers moved before
detailed routing (``r19_grt.rst``); its timing is the flow's on the global
route's parasitics after the last session: setup at slow, hold at typical
(func), and its hold buffer count includes the 9 before scan inputs.
Run 20 is run 19's flow (2580b82) from an empty build folder through
detailed routing and the final stage, with the names of the scan-input
buffers made legal by ``runs/r20_names.tcl`` (dddc929) before sign-off
(``r20_routed.rst``); its timing is sign-off's on the routed database:
setup at SS, hold at the worst corner and mode (met at every corner in both
modes).
Run 21 is run 20's databases to global routing with the clock and signal
rules of 45a71ad from the clock session on (``r21_routed.rst``); only
sign-off's electrical, clocks and slack checks ran on it.
Run 22 is run 20's databases to global routing with the flow of e4b9bc7
from the clock session on (``r22_routed.rst``); its timing is sign-off's
on the routed database (setup at SS, hold at the worst corner and mode),
and its hold buffer count is run 20's tree-stage sessions' with its own
after global routing.
Run 23 is run 22's databases to the first clock session after global
routing with the flow of 242c50a from there on (``r23_routed.rst``); its
timing is sign-off's on the routed database, and its hold buffer count
(with the 10 before scan inputs) is the tree-stage sessions' with its own.
Run 24 is the whole flow from an empty build folder (``r24_routed.rst``):
ec7706a to global routing, a7d292e from the clock sessions on (the flow
differs only there); its timing is sign-off's on the routed database, its
hold buffer count includes the 11 before scan inputs, and its area is the
router's design area.
Run 25 is release 1.0, one ``make signoff`` from a clean checkout of main
at ee848b3 with an empty build folder (``r25_release.rst``); it repeated
run 24 step by step; its timing is sign-off's, and ``make signoff`` was
cut off by the landing after sign-off and the floorplan check.
Run 26 is the flow of 7217f8e (the JC and ``cfg_ack`` mends) from an empty
build folder to the final database (``r26_mended_rtl.rst``); the figures
marked * are the flow's own after the last session on the global route
(setup slow, hold typical) and the tree stage's fast func hold buffers,
not sign-off's; its route left 185 violations after pass 16, and it was
not signed off.
Run 28 is the flow of a556faa (the register port mend) from an empty build
folder, with the clock sessions of 5cc124a from global routing on
(``r28_cut_values.rst``); its route was stopped in pass 11 at 53
violations, and its timing is sign-off's on the snapshot of pass 8 (55
violations) taken through the finish stage; its hold buffer count is the
tree stage's and the global route's sessions' (8,338, 321, 29, 76, 1,123, 281
and 7 before scan inputs).
Run 29 is the flow of ae24455 (the RTL of a556faa) from an empty build
folder, with the gate copy limit of cb36eb0 from the copy session on and
the repair stage of 5f2673a (``r29_channel_ease.rst``); its timing is
sign-off's on the routed database, its hold buffer count is the tree
stage's and the global route's sessions' with the 6 before scan inputs,
and its area is the router's design area.
Run 30 is the flow of 32168da from an empty build folder to global routing,
with the copy limit of 2fbb81a from the copy session on
(``r30_grid_strips.rst``); its figure is the clock report's on the global
route, and its route had not ended when the session landed.
Run 31 is the flow of 8029280 from an empty build folder with the port
margins of 33cca41 in the sessions on the global route
(``r31_port_margins.rst``); its timing is sign-off's on the routed
database, its hold buffer count is the tree stage's and the global route's
sessions' with the 4 before scan inputs, and its area is the router's
design area.
Run 32 is one ``make signoff`` from a clean clone of 2af1003 with an
empty build folder (``r32_late_registers.rst``), counted as run 31; its
clock report passes, and sign-off fails clock slew at TT on three pins.
Run 33 is one ``make signoff`` from a clean clone of deafc66 with an empty
build folder (``r33_far_rule.rst``), counted as run 31; sign-off fails
clock slew at TT on four pins and setup at SS on one path. Run 33b is
``make signoff`` of 37ffafd on a copy of run 33's build folder, in which
only the setup swaps on the routed database and what follows them ran
(same record); its setup passes and its clock slew fails as run 33's.
