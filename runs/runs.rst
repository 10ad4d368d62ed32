Runs
====

One line per run that decided something; the record of each is beside this
table. Timing is the slow corner unless stated; WNS and TNS are the worst
over the clocks.

===  ====================  =================  ========  =======  ===========  ========  =====  ===========  ======================
Run  Stage reached         Commit             WNS (ps)  TNS      Hold (ps)    Overflow  DRC    Area (um2)   Outcome
===  ====================  =================  ========  =======  ===========  ========  =====  ===========  ======================
1    synthesis             de791a9            n/a       n/a      n/a          n/a       n/a    9,742 cells  ADAPT_BLOCKS stays 4
2    detailed placement    32ad7e7, 2c44a78   +100.5    0        -54 (fast)   0 (GRT)   n/a    9,756 cells  placed timing met
3    clock tree (stopped)  32ad7e7            -725.5    -930 ns  n/a          n/a       n/a    n/a          trees 600 ps apart
===  ====================  =================  ========  =======  ===========  ========  =====  ===========  ======================

The commit is the RTL's; run 2's flow scripts are those of 2c44a78, and run
3 ran while those scripts were still being edited. Run 1 is
``r01_first_synthesis.rst``, run 2 ``r02_first_placement.rst`` and
run 3 ``r03_first_clock_tree.rst`` and run 4 ``r04_own_clock_hooks.rst``. Hold in run 2 is before any hold repair. Run 5 repeats run 2's placement on
the RTL after the register-port read-data change, with the flow of 7962aa0:
clk_core +150.5 ps, clk_h +128.0 ps, clk_q +175.3 ps, ideal clocks. Run 6
continued run 5 into the clock tree with the hooks of run 4; its figures
are in ``r04_own_clock_hooks.rst``.
The area column is the synthesized cell area without the SRAMs (2,247 um2).
