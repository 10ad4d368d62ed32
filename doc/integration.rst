Craton-GMP integration notes
============================

The chip top places four copies of ``craton_gmp``, one per client. Each copy
is a hard block of 156.06 x 156.06 um, with its client pins on the west edge, its line pins on the east edge, the
register port, clocks and resets on the north edge and the test ports on the
south edge. Signals use M1 to M7 inside, and the supplies come up to M9. This
page lists what the chip top must provide and what it gets. The port
behaviour is in "Craton-GMP interface".

Pin order
---------

Pins are placed in the order below, with the first pin at the start of the
direction given. The exact positions are those of the LEF.

=====  ===============  ==============================================================
Edge   Direction        Order
=====  ===============  ==============================================================
West   south to north   Four bands of equal height, CAUI lane 0 at the south. In each
                        band ``cl_data{c}[0]`` to ``cl_data{c}[159]``, then
                        ``cl_valid[c]``. M4 and M6 alternate.
East   south to north   Over the middle half of the edge: ``ln_data[0]`` to
                        ``ln_data[127]``, ``ln_valid``, ``ln_ready``, ``ln_req``,
                        ``ln_sof``. M4 and M6 alternate.
North  west to east     Centred on the edge, eight M5 tracks apart:
                        ``cfg_wdata[0..31]``, ``cfg_addr[0..15]``, ``cfg_we``,
                        ``cfg_req``, ``rst_cfg_n``, ``clk_cfg``, ``scan_clk``,
                        ``clk_core``, ``rst_n``, ``div_sync``, ``div_phase``,
                        ``cfg_ack``, ``cfg_rdata[0..31]``. M5.
South  west to east     Across the core: ``scan_in[i]`` and ``scan_out[i]`` for
                        i = 0 to 15, with ``test_mode`` and ``scan_en`` between
                        chains 7 and 8. M5.
=====  ===============  ==============================================================

The west edge carries 644 pins, so the PHY's CAUI buses should approach it in
the same order, lane 0 at the south.

Clocks and phase
----------------

clk_core comes from the chip PLL at 1.125 GHz and is the only functional
clock for the datapath. clk_h and clk_q are made inside the block by clock
gates, so they exist only inside it. From 4d7e97c on, each dividing gate has
a copy in the west and in the east half of the core (``u_icg_region_N``
beside the original), and the block's constraints declare clk_h and clk_q on
every copy. The PHY divides the same PLL output to
make its own clk_q. The chip top must drive ``div_sync`` of every copy and the
sync of the PHY's dividers from one clk_core register, so that each copy's
clk_q rises with the PHY's. ``div_phase`` is high in the clk_core cycle that
ends on the block's clk_q edge, and the chip top can compare it with the PHY's
clk_q to check the alignment.

Insertion delay, from the clock pin to the registers' clock pins (mean of
early and late arrival), on run 29's routed database (the views in ``views/``)
with sign-off's extracted parasitics, func mode (``make clocks``; the
typical corner with ``CLOCK_REPORT_CASES=func:typical``); the views' SDC
and Liberty carry the same tree. The chip top balances its clk_core and
clk_cfg trees to the mean:

==========  =======================  =======================  =======================
Tree        Slow: min, mean, max     Typical: min, mean, max  Fast: min, mean, max
==========  =======================  =======================  =======================
clk_core    298.9, 319.3, 336.6      228.4, 247.4, 258.7      189.8, 208.9, 218.9
clk_h       333.5, 352.4, 407.7      256.8, 273.7, 321.0      215.0, 232.3, 275.3
clk_q       330.6, 358.3, 403.7      254.5, 281.0, 316.0      212.1, 241.3, 270.9
clk_cfg     349.6, 355.4, 357.8      259.3, 263.1, 265.1      207.4, 210.1, 212.0
==========  =======================  =======================  =======================

clk_h and clk_q start at the clk_core pin. At the registers where two trees
meet, the offsets are within 80 ps at every corner (worst clk_core to clk_q
-76.7 ps and clk_q to clk_core +47.8 ps at the slow corner, -66.8 and
+37.2 ps at the typical, clk_core to clk_q -69.5 ps at the fast). Run 29
meets every insertion, skew and offset target of the clock report. The
block is not signed off (see the README).

clk_cfg (100 MHz) is asynchronous to clk_core. scan_clk (100 MHz) is used
only in shift, where ``test_mode`` and ``scan_en`` are both 1.

Constraints
-----------

In the Liberty model the client pins are related to the ``clk_core`` pin,
since clk_q is internal. The block samples ``cl_*`` only at the clk_core edge
that ends a ``div_phase`` cycle, four clk_core cycles after the PHY's clk_q
edge that launched the data. The chip top therefore times the client ports
with a multicycle path of 4 and a hold of 3, both counted in clk_core
cycles at the capture end. The hold multiplier must carry ``-end``, because
the default for hold counts cycles of the launching clock, the PHY's clk_q,
and would move the check by 12 clk_core cycles.

.. code-block:: tcl

   # Client ports of each copy: captured on the block's clk_q edge, which is
   # the clk_core edge that ends a div_phase cycle, so four clk_core cycles
   # are allowed from the PHY's clk_q launch. Qualifying enable: div_phase.
   set gmp_client_pins [get_pins -hierarchical */cl_*]
   set_multicycle_path 4 -setup -end -to $gmp_client_pins
   set_multicycle_path 3 -hold -end -to $gmp_client_pins

The pattern assumes that no other instance has pins named ``cl_*``. If one
has, the chip top lists the four copies by name instead.

The block was closed with the budgets below, so the chip top's share of each
path is the external delay given.

==========================================================  ==========  ==============================
Ports                                                       Clock       Chip top's share
==========================================================  ==========  ==============================
``cl_*``                                                    clk_q       1600 ps from the clk_q edge
``ln_req``, ``ln_sof``, ``div_sync``                        clk_core    400 ps input delay
``ln_data``, ``ln_valid``, ``ln_ready``, ``div_phase``      clk_core    450 ps output delay
``cfg_*``                                                   clk_cfg     4 ns each way
``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``       scan_clk    4 ns each way, shift only
==========================================================  ==========  ==============================

``rst_n`` and ``rst_cfg_n`` go only to two-flop synchronizers inside the
block, so the chip top treats them as asynchronous inputs with no hold check.
Inside, the path to the first synchronizer stage is bounded to one period of
clk_core for ``rst_n`` and of clk_q for ``rst_cfg_n``. No other exception is
needed at the boundary. Paths between clk_cfg and the block's clk_q at the
register port are crossed inside the block. ``cfg_req``, ``cfg_addr``,
``cfg_wdata`` and ``cfg_we`` go only to clk_cfg registers, so the Liberty
model shows their setup and hold arcs to ``clk_cfg``, and the chip top
times them from clk_cfg with the 4 ns budget. That budget holds also for a
change that a master reset makes, so a master whose flops ``rst_cfg_n``
resets directly asserts it within 4 ns after a clk_cfg edge (Interface,
Register port). The chip top should define no
clock group between clk_core and the PHY's clk_q, because the client path
between them is timed.

Reset sequence
--------------

The chip top resets a copy in this order:

1. Assert ``rst_n``. The clocks keep running.
2. After at least 16 clk_core cycles (four clk_q cycles), when every domain
   of the block is in reset, pulse ``div_sync`` for one clk_core cycle,
   together with the PHY's divider sync.
3. Keep ``rst_n`` low for at least four more clk_q cycles, then release it.
   ``div_sync`` is honoured up to and including the clk_q edge of the
   release; a pulse that lasts beyond it, for example until ``ln_ready``
   rises, sets ``DIV_SLIP``.

``ln_ready`` rises one clk_core cycle after release, and the block sends frames of Local Fault
until the client has locked and aligned, about 420 us at the standard marker
spacing, or one marker period more when the first alignment after lock fails. ``rst_cfg_n`` is independent of ``rst_n`` and may be asserted at any
time. It affects only the register port.

Scan
----

Shift is entered with ``test_mode`` and ``scan_en`` both high; scan_clk then
clocks every register through the block's own trees (a clock select at the
clk_core and clk_cfg pins), and every clock gate is held open by its test
enable. ``scan_in[i]`` feeds chain i and ``scan_out[i]`` ends it, for i = 0
to 15, on the south edge as in the pin order above. The chains are stitched
by location after placement, so their order is that of the released
database's ``scan_chains.txt`` (``build/flow/results``, one line a
register, with its chain, position, cell and clock tree).

On run 29's routed database, 15 chains hold 830 scan registers and chain
14 holds 817 (13,267 registers and 5 lockup latches in all). A lockup latch
(``DLLx1``) stands wherever a chain passes from one tree to another and adds
no cycle. The scan shift simulation (``make scan``) gives each chain's
length and whether it inverts: every chain shifts its length in scan_clk
cycles, and chain 14 inverts, so the tester expects its data inverted at
``scan_out[14]`` (``SCAN PASS``, 16 chains, 958 cycles). Shift is timed at 100 MHz with 4 ns budgets each way on the
scan ports. The SRAMs are on no chain, and their write enables are held
low while ``scan_en`` is high.

Power
-----

The block has one supply pair, VDD and VSS, with its pins on M9 straps. The
chip top connects its own grid to these pins, either by continuing its M9
straps over the block at the same pitch and offset or by vias from the layer
above. M8 and M9 inside the outline are the block's, apart from those pins.

The static IR drop inside the block is held to 3% per rail with each rail fed
by nine bumps, a grid of 43.2 x 50 um (VDD bumps over the straps at
x = 36.56, 79.76 and 122.96 um, VSS at x = 25.76, 68.96 and 112.16 um, both at
y = 28, 78 and 128 um). Each bump is taken as a 16 um pad over both M9 straps
of its net (the strap at the given x and the one 5.2 um east of it),
fed at five points 3.2 um apart along each strap. The analysis counts
each SRAM at its model's own power plus 1.1 mW, about 5.0 mW a copy (the
model's own figure was 3.9 mW under the workload in run 14; until run 14 the
analysis added 5 mW and counted 8.9 mW a copy), and the logic's power at the workload activity. The chip top
must feed each rail at least this densely. The drop in the chip top's grid up to those pins adds to
it, so the chip's total budget per rail is the block's 3% plus the chip
top's share. For example, a chip budget of 5% leaves the chip top 2% from its
bumps to the block's pins. The chip top should use the block's power from the
power analysis of the routed database when it sizes that grid.

Reserved tracks
---------------

Every third M7 track over the block belongs to the chip top, for its own
north-south buses. Counted from the block's origin they are at
x = 0.016 + 0.192 m um (the M7 pitch is 0.064 um), and the block has no metal
of any kind on them. The LEF's M7 obstruction leaves these tracks open. The
chip top must place each copy at an x offset that keeps these tracks on its
own M7 grid, which is a multiple of 0.192 um when the chip top's grid has the
same offset. Wires on the reserved tracks must not connect into the block.

Views delivered
---------------

The Makefile builds every view from the routed database into
``build/views`` (``make views``). The small text views are also committed
in ``views/``, and sign-off holds them equal to the ones just built.

==================================  ================================================================
View                                Contents
==================================  ================================================================
``craton_gmp.gds``                  The block's layout, with the standard cells and SRAMs merged
``craton_gmp.lef``                  Outline, pins with their layers, obstructions by layer, with the
                                    reserved M7 tracks open, and the supply pins on M9
``craton_gmp_pins.txt``             Every signal pin with its edge, layer, centre and order along
                                    the edge, as in the pin order table above
``craton_gmp_slow.lib``,            Timing model at each sign-off corner, func mode, arcs related to
``craton_gmp_typical.lib``,         ``clk_core`` and ``clk_cfg``. Each corner is written in a session
``craton_gmp_fast.lib``             of its own, without driving cells on the inputs, so that no arc
                                    counts a driver. clk_h and clk_q appear as clk_core through their
                                    dividing gates. The tree's latency is in the clock pins' own arcs,
                                    which count when the top propagates its clocks
``craton_gmp_shift_slow.lib``,      Timing model at each corner, shift mode, from the shift
``craton_gmp_shift_typical.lib``,   constraints: setup and hold arcs of ``scan_in`` and
``craton_gmp_shift_fast.lib``       clock-to-output arcs of ``scan_out``, related to ``scan_clk``,
                                    with the tree's latency in its clock pin's arcs. It holds the
                                    scan ports alone; written as the func models are
``craton_gmp.v``,                   Verilog of the routed block, for simulation and equivalence, and
``craton_gmp_pg.v``                 a second one with supply pins and every physical cell, for LVS
``craton_gmp_CORNER.spef``          Extracted parasitics of the routed block, one per corner (the
                                    kit has one rule set, so all three are the same)
``craton_gmp_func.sdc``,            Constraints for ``func`` and for ``shift`` that read with the kit
``craton_gmp_shift.sdc``            alone. Each port delay is a plain number that counts from its
                                    clock's mean arrival at the registers, the slow corner's arrival
                                    for ``-max`` and the fast corner's for ``-min``. The arrivals are
                                    listed at the top of each file
==================================  ================================================================

Release 1.0's views have no shift models. With them, the chip top times
shift on the delivered netlist and SPEF with ``craton_gmp_shift.sdc``.

The SRAM model of the kit has only a typical corner, so timing through the
SRAMs in the Liberty model is an estimate at the other corners.

A model's clock-to-output arc serves for hold as well as setup, so the
chip top sees each output at its latest arrival. Where an output has a
shorter path inside the block, the model is optimistic for hold at the top.
``make port-timing`` times the ports of the slow and fast models of both
modes against the flat netlist with its parasitics, fails where an arc
differs by more than 5 ps or 5%, and notes the largest such gap at the
outputs.
