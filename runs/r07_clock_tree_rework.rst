Run 7: clock tree rework on the placed database
===============================================

Trials A0 to A3 of the clock tree step on this session's placement of the
RTL at 7ca6d99 (flow of 7ca6d99 for placement), each in an OpenROAD session
of its own with 4 threads, measured by ``scripts/clock_report.tcl`` (func,
placement estimate with clock wires on M5). A0 repeats run 4's hooks. The
padding and SRAM steps are ``flow/cts_balance.tcl`` from commit 228a161 on.

Cause and fix
-------------

Run 4 left every tree over its insertion limit. The reports showed four
causes, each fixed in one trial:

* LVT tree buffers and clock gates (A1). SLVT buffers (BUFx12f, BUFx16f), the
  scan mux and every clock gate in SLVT took about 65 ps off each tree.
* The clock wire estimate (A2). The platform estimates clock wires at about
  51 ohm/um, while the router puts clock nets on M4 to M7, about 19 ohm/um on
  M5. ``flow/set_rc.tcl`` now estimates them as M5 wires in every stage
  (LAYER_PARASITICS_FILE), so the tree builder sizes for what will be routed.
* The SRAM clock pins (A3). Hung on the nearest leaf net, they were up to
  90 ps later than the registers of their tree. Each now gets a buffer of its
  own beside the SRAM, driven from the net of its tree whose arrival brings
  the pin to the tree's mean register arrival (within 8 ps in A3).
* The root (A3). The placer left the scan mux 90 um from the clk_core pin and
  the three dividing gates up to 50 um apart, behind about 120 ps of cells and
  wire. The mux now sits at the pin with an SLVT root buffer, and the gates
  sit side by side at the centre of the core. clk_core, whose limit is 70 ps
  below the divided trees', is padded to 40 ps ahead of them
  (CLOCK_CORE_LEAD), inside the 80 ps allowed between trees.

Figures
-------

Slow corner, min / mean / max arrival at the register and SRAM clock pins
and skew (ps):

=====  ==============================  ==============================  ==============================
Trial  clk_core (limit 350)            clk_h (limit 420)               clk_q (limit 420)
=====  ==============================  ==============================  ==============================
A0     449.2 / 465.3 / 509.0, 59.8     441.0 / 471.1 / 576.4, 135.4    388.3 / 451.8 / 498.8, 110.5
A1     383.1 / 396.9 / 439.9, 56.8     367.9 / 394.1 / 460.0, 92.1     336.6 / 392.4 / 429.7, 93.1
A2     353.8 / 369.9 / 413.1, 59.3     342.7 / 363.7 / 468.9, 126.2    335.5 / 368.7 / 395.8, 60.3
A3     287.9 / 303.8 / 380.9, 93.0     314.3 / 338.2 / 367.4, 53.1     304.4 / 337.3 / 364.9, 60.5
=====  ==============================  ==============================  ==============================

Worst offset between trees at crossing registers (ps, slow corner; limit 80):

=====  =============  =============  =============  =============  =============  =============
Trial  core to h      core to q      h to core      h to q         q to core      q to h
=====  =============  =============  =============  =============  =============  =============
A0     -27.4          +26.0          +24.6          +47.8          -31.4          -71.7
A1     +28.5          -26.8          +8.4           +35.1          +24.4          -46.9
A2     -18.5          -22.3          +26.3          -16.2          +19.7          -38.3
A3     -55.6          -57.3          +51.1          +20.0          +55.1          -45.4
=====  =============  =============  =============  =============  =============  =============

In A3 the clk_core maximum and its 93 ps of skew are the four registers on
the root itself (the reset synchronizer and the core gate's enable), which
were padded to the divided trees' arrival. They now join clk_core's target,
and that change went into run 8 without a trial of its own. At the fast
corner A3 reads 194.9 to 236.7 ps on clk_core, 209.0 to 250.8 on clk_h and
212.6 to 257.2 on clk_q.

Inside each gated tree the builder still puts up to nine delay buffers
(about 150 ps) ahead of the ungated registers, to match the branches through
the register group gates. That is the largest part of what remains. A trial
that put the register group gates nearer the root was not run.
