Run 4: our own clock tree hooks, first trials
=============================================

Trials of the clock tree on the placed database of run 2, in separate
OpenROAD sessions, each measured with ``scripts/clock_report.tcl`` (func,
slow corner, placement parasitics). The recipe is now ``flow/cts_pre.tcl``
and the clock section of ``flow/cts_post.tcl``; the timing repair after it
was not run.

Cause and fix
-------------

Run 3 showed the tree builder treating the three dividing gates as macro
sinks of the root net, with a 600 ps delay chain ahead of them and each
divided tree built alone. The trial of ``-clk_nets`` failed because the
clk_q gate's output net keeps a lower-level name in the database
(``g_caui\[0\].u_caui_rx.clk``), not ``quarter_clk``.

The hooks now take the three gates and the twelve SRAM clock pins off their
nets before the build, so each gated clock is a tree of its own with its
register-group gates balanced inside it. After the build the gates go back
on the root behind a BUFx16f root buffer, each SRAM pin is hung on the
nearest leaf net of its own tree, and each root branch (three gates and the
reset synchronizer flops) is padded with BUFx4 until its mean register
arrival is within 9 ps of the latest. The scan mux and all clock gates are
swapped to LVT, which took about 60 ps off the cells ahead of the buffers.

Figures
-------

========  ================================  ================================
Tree      Stock (min / mean / max, skew)    Hooks (min / mean / max, skew)
========  ================================  ================================
clk_core  433.8 / 463.9 / 495.2, 61.3       441.5 / 456.1 / 525.8, 84.3
clk_h     976.6 / 1052.2 / 1119.3, 142.7    403.5 / 450.8 / 555.3, 151.8
clk_q     1045.0 / 1103.8 / 1219.8, 174.7   408.2 / 445.5 / 508.5, 100.2
========  ================================  ================================

===================  =========  =============
Worst offset (ps)    Stock      Hooks
===================  =========  =============
clk_core to clk_q    -650.8     +49.7
clk_q to clk_core    +635.8     -35.7
clk_core to clk_h    -590.5     +14.2
clk_h to clk_core    +579.4     -12.8
clk_q to clk_h       +205.5     -131.3 (miss)
clk_h to clk_q       -59.5      +35.9
===================  =========  =============

The trees now meet each other within 50 ps but for one pair, and every tree
still misses its insertion limit (350 ps on clk_core, 420 ps divided) and
the 80 ps skew on clk_core, clk_h and clk_q.

What is still long
------------------

About 185 ps pass before the first buffer: the port, the scan mux (its output
slew is high over about 60 um of root wire) and the dividing gate. Inside
each gated tree the builder puts about seven delay buffers (140 to 170 ps)
ahead of the ungated registers to match the branches through the
register-group gates. The clk_h skew and the clk_q to clk_h offset come from
the deskew hold-buffer registers, and a FIFO SRAM read clock is the clk_core
maximum. Untested next steps: the dividing gates beside the mux, SLVT clock
buffers, SRAM leaf nets chosen by arrival, and shorter gated branches.

One trial with the clock wires estimated on M5 left long clock wires that
the report (at the platform's wire estimate) read as 131 ps of clk_q skew,
so the hooks keep the platform estimate. ``-balance_levels`` is obsolete in
this OpenROAD (CTS-0132). The hooks take 422 s against 71 s for the stock
step, mostly in the padding loop.

Run 6: the hooks in the flow
----------------------------

Run 5's placement (commit 7962aa0) went on into the flow's clock tree step
with these hooks (``make flow-final``, 4 threads). The padding balanced the
four root branches at mean arrivals of 509.3, 523.6, 512.7 and 501.9 ps
(clk_q, clk_h, clk_core gates and the reset synchronizer). The repair after
the tree, with slow and fast corners loaded, then found::

    [INFO RSZ-0094] Found 13 endpoints with setup violations.
           0* ... WNS  -67.251 ... u_block_filter.u_deleted_gate.u_icg/ENA
          10* ... WNS   -1.619 ... u_block_filter.u_deleted_gate.u_icg/ENA
    [INFO RSZ-0046] Found 15866 endpoints with hold violations.
           0 |  ... | -160.621 | -410778.969 | u_deskew.u_write.g_hold[19].g_slot[1].entry[18]$_DFF_P_/D
        2500 |  ... | -104.329 | -251439.812 | u_deskew.u_write.g_hold[19].g_slot[1].entry[64]$_DFF_P_/D

Setup was within 2 ps after ten iterations. Hold repair had inserted 7,485
buffers after 2,500 iterations with the worst slack stuck at -104.3 ps, and
was stopped. The misses are clk_q to clk_h paths into the deskew hold
buffers, where the clk_h tree is late (the -131 ps offset above); with both
corners loaded, the fast corner may also take the slow latency of the
divided clocks. The next runs balance the hold-buffer branches of the clk_h
tree against the clk_q tree and judge hold one corner at a time.

Not run: routing, shift mode.
