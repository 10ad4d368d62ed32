Run 27: repair of run 26's route, and sign-off of run 26's database
===================================================================

Run 27 worked on run 26's routed database (the mended RTL of 7217f8e, 185
violations left after the flow's 16 passes), in run 26's build folder, with
main's scripts of 247a24f and 570d05c copied into run 26's worktree. The
repair did not reach a clean route in the session, so we signed off run
26's own database instead, to see the mended RTL in both modes at every
corner, built its views with the shift-mode models, and ran our checks on
it.

Where the violations were
-------------------------

127 of the 185 lay in one 10 x 10 um square (x 50 to 60 um, y 40 to 50 um),
the south mouth of the 14 um channel between deskew SRAMs 0 and 2, whose
pins face it. The square holds 260 OAI22x1 and 77 OR4x1 of the deskew read
select, at 86% utilization with fillers and decaps. The other 58 lay within
about 25 um of it. By type: 87 metal spacing, 58 end-of-line keep-out, 19
shorts, 13 end-of-line spacing, 7 cut spacing, 1 cut short; by layer: M3
76, M1 37, M4 29, M2 25, M5 10. The router's last passes there took 17 to
20 minutes each on 2 to 4 busy threads, since a few windows held the rest.

Repair with spread cells
------------------------

``flow/drc_repair.tcl`` made four windows (the largest 46.4 to 65.1 by 36.4
to 56.4 um) and spread 1,830 cells in them, with 2,521 around them free to
move: 1,438 moved, by 1.54 um on average and at most 18.74 um. 3,367 nets
lost their wires.

- The incremental global route of those nets ran for 55 minutes on one
  thread and had not ended. With congestion left over from the routed
  wires, it took in the nets crossing the overflowing cells, round after
  round. We stopped it, and the script now passes ``-allow_congestion``,
  so the route ended after 18 minutes with GRT-0115 (congestion left for
  the detailed router).
- The detailed route on 14 threads: 37,510 violations after pass 0
  (23 min 38 s, peak 33.8 GB), 5,979 after pass 1 (26 min 31 s). Pass 2
  stopped at 40% with
  ``[ERROR DRT-1231] Pin u_deskew.u_write.ring_count[81]$_SDFFE_PP0P_/SI
  does not have access point`` and wrote no database, as run 18's ECO
  route had stopped in its pass 2 on three scan pins. Both were the
  router's third incremental pass over the whole die, at offset -5. The
  router raises this error when a pin in a window has no access point
  inside it.
- The snapshot of pass 1 (``detailed_route_debug -snapshot_dir``) was kept.
  From it, ``flow/drc_steps.tcl`` ran the router's steps one by one, with
  an incremental pass at offset 0 to find the violations and then repair
  passes at every offset but -5. On 14 threads: 6,048 violations after the
  first step (23 minutes), 3,605 after the second (27 minutes). Run 26's
  own route took 13 more passes from 5,053 to 185. At that pace the repair
  could not beat run 26's 185 within the session, so we stopped it at 18:18
  to free the machine for sign-off. No database was written.

============================  ==========  ===========  =================
Route                         Passes      Violations   Minutes
============================  ==========  ===========  =================
Run 26 (base)                 0 to 16     185          303
Repair, spread cells          0, 1        5,979        50 (then DRT-1231)
Repair, steps from pass 1     2 steps     3,605        50 (stopped)
============================  ==========  ===========  =================

Since run 27 began, ``make flow-drc`` runs the spread and two incremental
passes (``DETAILED_ROUTE_END_ITERATION=1``), then the steps for at most
``DRC_STEP_MINUTES`` (140), then the finish stage in the variant ``eco``,
which sign-off, the views and our checks read. That chain has not run
through in one go. Its parts ran as described above.

Sign-off of run 26's database
-----------------------------

``signoff run signoff/craton_gmp.toml -D variant=base -j 11`` from a
checkout of 6d15c80 (run 26's views committed), with run 26's build
folder, from 18:26 to 19:02 (36 minutes):
``SIGNOFF FAIL craton_gmp (not signed off): 25 passed; failed: equiv,
routing, lvs, record; open: rtl; not applicable: frozen, antenna, levels,
faults``.

- ``slack`` passed in both modes at every corner (36 of 36). Worst setup
  +10.5 ps SS (``u_mapper.ln_data[31]`` to its port), internal setup
  +53.5 ps SS, +157.1 ps TT, +214.3 ps FF. Hold +13.0 ps SS, +12.7 ps TT,
  +9.9 ps FF, the same in shift (a scan input from the deskew store at
  SS and TT, a deskew control flop into a packer scan input at FF). Shift
  setup +4.35 ns SS.
- ``routing`` failed 21 of 25 items and ``lvs`` found 14 shorts, all in
  the square of the route's violations (for example
  ``clknet_0_u_deskew.u_write.g_hold[6].g_slot[1].slot_clk`` to
  ``u_deskew.u_ram[0].u_macro.read_data[16]``). ``drc`` passed its 3
  items, since the kit's deck does not hold the router's rules.
- ``equiv`` failed on 8 of 1,168 macro inputs, the clocks of deskew SRAMs
  1 to 3 (``rclk``, ``wclk``). Two of the shorts are on deskew slot clock
  nets. Whether they cause it was not looked into.
- ``rtl`` stayed open on its two ``tool:`` rows, but with 491 unmatched
  registers and 18 undecided where runs 17 to 25 had 470: 457 in
  ``u_packer``, 28 in ``u_mapper`` (the JC registers), 4 in ``u_deskew``,
  2 in ``u_rate_loop``. Synthesis had dropped ``u_mapper.jc_field_held[15]``,
  which the ``[[retimed]]`` list now names, but a second run of the check
  alone with that entry (``--only rtl``, 620 s) gave the same counts. Why
  the JC registers stay unmatched was not found; the random runs behind
  the undecided ones were not read either. The check is open only because
  its item carries the ``tool:`` rows, which name 470 registers.
- ``record`` failed on power (60.0 mW against 58.7 mW) and wire length
  (784,290 um against 748,540 um), over the tolerances of run 24's
  figures, which the mended RTL and its placement no longer match.
- Passed: ``lock``, ``rebuilt`` (10 of 10, the three shift models among
  them), ``bench`` (17), ``coverage``, ``mutants``, ``gatesim`` (24),
  ``electrical``, ``clocks`` (sign-off's clock slew), ``power``, ``ir``,
  ``sdc``, ``constrained``, ``exceptions``, ``crossings`` and the rest.

Our checks on run 26's database
-------------------------------

Run beside sign-off from the same checkout:

- Floorplan and scan targets: ``PASS`` (SLVT 13.1%, 66.3% placed, 13,236
  flops on 16 chains, 5 lockup latches).
- Four-state check: ``XCHECK PASS: 2208 cycles after reset``.
- Scan shift: ``SCAN PASS 16 chains, 956 shift cycles``.
- Clone check: ``CLONES PASS: 2 copies match their gates``.
- Port timing, both modes, on the views of this database: func 1,540 arcs
  and shift 212 arcs a corner, none differing; largest -14.9 ps
  (``scan_out[6]`` setup, fast); ``PORT TIMING PASS``. A note says that
  the flat netlist drives ``scan_out[9]`` up to 34.3 ps (slow) and 19.5 ps
  (fast) before the model's clock-to-output, inside the check's 5%, so the
  models read hold at that port a little optimistic.
- Clock report on sign-off's parasitics: ``CLOCKS FAIL``. The trees are
  out of balance, unlike release 1.0's.

==============================  ==============  =================
Figure (func, slow)             Run 26          Release 1.0
==============================  ==============  =================
clk_core insertion, max / skew  326.7 / 73.1    346.0 / 37.4
clk_h insertion, max / skew     426.7 / 102.7   396.3 / 54.3
clk_q insertion, max / skew     433.9 / 60.2    411.5 / 55.7
Worst crossing offset           +122.6 (clk_q   -65.5 (fast)
                                to clk_core)
==============================  ==============  =================

Four crossings are over 80 ps at slow (-118.5 to +122.6 ps), with clk_h
over its 420 ps insertion and 80 ps skew, and clk_h's skew over 80 ps at
fast and in shift. The flow's second clock session saw the same crossings
at -128 to -140 ps on the global route and made 990 pads, but none on the
leaf of the worst ones (``clknet_4_2_0_core_clk_regs``, six registers),
and the flow does not stop on that. So run 26's layout misses the clock
targets as well as the route.

Not done
--------

- A clean route of the mended RTL. The next step is a new run that eases
  the south mouth of the deskew channel in placement, or more passes on
  run 26's route.
- ``make flow-drc`` as one chain, and sign-off of its result.
- The clock trees of run 26 (above). A new run must meet them before its
  route, and the flow should stop where the second clock session leaves a
  crossing over 80 ps.

A run of ``flow/drc_steps.tcl`` on run 26's own routed database (variant
``cont``, 8 threads) counted 514 violations in its first, incremental
step (the route's report had 185) and was stopped at half of that step,
at 18:52, when sign-off needed the memory.
