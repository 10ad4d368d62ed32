Run 3: first clock tree trials (stopped)
========================================

The placed database of a full flow run (``build/flow_r1``, same RTL as run 2,
flow scripts still being edited while it ran) went into the stock clock tree
step followed by the project's ``flow/cts_post.tcl``, which reads the
constraints again and repairs timing. The repair did not converge and was
stopped after 50 minutes::

    Iter | Removed | Resized | Inserted | Pins | Area  | WNS      | TNS         | Endpoint
    3040 |       0 |    8441 |        0 |      | +4.3% | -725.548 | -930103.312 | u_clock_reset.rst_quarter$_DFF_P_/D

Diagnosis
---------

The tree was rebuilt in a separate OpenROAD session from the same
``3_place.odb`` with ``clock_tree_synthesis -sink_clustering_enable
-repair_clock_nets`` and measured with ``scripts/clock_report.tcl`` (func,
slow corner, placement parasitics):

==========  =====  ========  ========  ========  =========
Tree        Sinks  Min (ps)  Mean      Max       Skew
==========  =====  ========  ========  ========  =========
clk_core    943    418.1     437.1     458.7     40.6
clk_h       6442   949.5     993.6     1035.4    85.9
clk_q       5808   997.8     1045.4    1115.4    117.7
clk_cfg     39     188.3     195.2     197.2     8.9
==========  =====  ========  ========  ========  =========

The offsets at crossing registers reach 652 ps (clk_core to clk_q) and 638 ps
(clk_q to clk_core), against the specification's 80 ps, and every tree misses
its insertion target. The repair then chased paths that the trees, not the
logic, made long.

The tree builder sees the three dividing gates as macro sinks of the root
net and builds each divided tree on its own, below its gate, so the trees are
not balanced against each other. A second trial with clock wires estimated on
M5 (``set_wire_rc -clock -layer M5``), ``-balance_levels`` and BUFx12/BUFx16f
buffers showed where the time goes: the builder put a chain of twenty
delay buffers (about 600 ps) between the root buffer and the dividing gates::

    clk_core (in)                            477.61
    u_clock_reset.u_core_mux.u_select/Y      552.53
    clkbuf_0_u_clock_reset.root_clk/Y        597.49
    delaybuf_8_clk_core/Y ... delaybuf_27    1200.43
    u_clock_reset.u_half_gate.u_icg/CLK      1234.45

A third trial that named the gated nets in ``-clk_nets``, to leave the root
net with its seven loads unbuffered, stopped with CTS-0056 even for
``half_clk quarter_clk core_clk`` alone.

Next
----

Our own clock hooks, as the plan intends: keep the root net unbuffered
(three gates, the reset synchronizer and the enable flop), build the trees
below the three dividing gates and the register gates with clock wires on
M5, then balance the three trees at the root by padding the shorter branches
ahead of their gates to one target latency, and check the result with
``scripts/clock_report.tcl`` before any timing repair. The timing repair
after the tree loads one corner at a time, since with both loaded a divided
clock takes the slow corner's latency at the fast one.

Not run: routing and everything after it.
