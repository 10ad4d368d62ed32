Run 2: first placement on the designed floorplan
================================================

The full RTL (every unit at its full count, ``ADAPT_BLOCKS`` = 4) went
through synthesis, floorplan, power grid, scan swap and stitch, global and
detailed placement with the project's hooks (``make flow-place``, 6 threads).
The RTL is that of commit 32ad7e7 and the flow files those of 2c44a78. Timing is the slow corner with ideal clocks, placement parasitics,
OCV derates and the specification's uncertainties, read again from
``constraints/func.sdc`` on ``3_place.odb`` in a separate OpenROAD session.

.. image:: r02_placement.png
   :width: 45%
.. image:: r02_congestion.png
   :width: 45%

The left picture is the detailed placement; the right one the estimated
routing congestion (RUDY) of the same database, both made by
``scripts/layout_images.tcl``. The deskew group sits at 28% of the core
width and the FIFO group near the east edge; the north-east corner east of
the FIFO group is nearly empty because the mapper region is sized from its
small flop area.

Floorplan and placement
-----------------------

=============================  ======================================
Item                           Figure
=============================  ======================================
Synthesized cells              73,361 standard cells and 8 SRAMs
Cell area at synthesis         9,756.6 um2, SRAMs 2,247.2 um2
Core, die                      151.90 x 152.01 um, 156.22 x 156.33 um
Utilization                    52.0% at synthesis, 56.8% placed
Placed cells                   72,719 (SLVT 9,241, 12.7%)
Scan                           13,216 flops in 16 chains, 5 lockup latches
Reserved M7 tracks             814 of 2,441, each a routing blockage
Power grid                     966 M6-to-M8 stacks on free M7 tracks
=============================  ======================================

Timing (slow corner, ideal clocks)
----------------------------------

==========  ==========  =====  ==============================================
Group       WNS (ps)    TNS    Worst endpoint
==========  ==========  =====  ==============================================
clk_core    +186.8      0      ``u_mapper.accumulator[6]``
clk_h       +100.5      0      ``u_block_filter.u_deleted_gate`` enable
clk_q       +117.7      0      ``g_caui[1].u_caui_rx.data_q[16]/SI`` (scan)
clk_cfg     +4635.1     0      ``scan_lockup_3/D``
==========  ==========  =====  ==============================================

The bar for the first placement (worst slack no worse than -44, -89 and -178 ps) is met with
positive slack on every clock. There are no slew, capacitance or fanout
violators. Hold at the fast corner before any hold repair is -37 ps on
clk_core (SRAM read addresses) and -54 ps on clk_h (SRAM write data), left
for the repair after the clock tree.

An earlier placement of the same design showed -212 ps on clk_h, on the
deskew write arbiters' priority masks, with a path starting at
``u_clock_reset.phase[1]``. The clk_h phase flag came straight from the
clk_core phase counter, so timing gave its clk_h loads one clk_core period.
Holding the flag in a clk_h register gave those paths a full clk_h period;
this run has no path of that kind left.

Global routing of the placed database
-------------------------------------

A global route of ``3_place.odb`` with the flow's layer settings (M2 to M7,
0.25 adjustment, the M7 blockages in place) ran in 50 s without overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              534532        237513           44.43%             0 /  0 /  0
    M3              764964        379189           49.57%             0 /  0 /  0
    M4              588838        147958           25.13%             0 /  0 /  0
    M5              590411        174910           29.63%             0 /  0 /  0
    M6              398020         53979           13.56%             0 /  0 /  0
    M7              284653         36367           12.78%             0 /  0 /  0
    Total          3161418       1029916           32.58%             0 /  0 /  0

The congestion map is hottest around the deskew SRAM columns, where the
twenty-lane reorder meets the SRAM pins, as the plan's known risks expected;
it stays under the global router's capacity.

Checks
------

``scripts/check_floorplan.tcl`` and ``flow/ci_check.tcl`` pass on the global
and the detailed placement (size, pin sides, macro orientation, keep-outs,
reserved M7 tracks, routing layers, chains; unconstrained endpoints,
constraints that match nothing, macros, supplies). The floorplan check failed
as it should on a copy with one deskew SRAM unmirrored and ``cl_data0[5]``
moved north. ``signoff run --early`` on the detailed placement ended in
SIGNOFF PARTIAL with lock, placement, constrained, exceptions and sdc
passing.

Not checked here: anything after placement (clock tree, routing, parasitic
extraction, hold repair, shift-mode timing).
