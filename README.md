# Craton-GMP

Craton-GMP is the client mapper of a 400G OTN muxponder. It takes one
100GBASE-R client from the PHY as four CAUI-4 lanes, recovers and deskews the
twenty PCS lanes, adapts the 66-bit block stream to the line rate with idle
deletion and insertion, and maps it into ODU4 with GMP, answering the
framer's word requests three clk_core cycles later. The chip has four copies.
It is one flat block, `craton_gmp`, in ASAP7 at 1.125 GHz (SS, 0.63 V,
100 C), with eight 128x64 two-port SRAMs, taken from SystemVerilog to layout
with OpenROAD-flow-scripts and our own Tcl hooks.

![Run 22 after routing, 156 x 156 um: the eight SRAMs grey (deskew left of centre, FIFO to the east), the units' registers by colour (ingress blue, deskew orange, adaptation green, mapper red, FIFO purple, clock and reset yellow), the clock trunk from the north pin in thick black and the branches in thin grey; drawn by make overview](runs/r22_overview.png)

The documents are in `doc/`: the specification with its floorplan and
clocking (`spec.rst`), the ports and registers (`interface.rst`), the review
table (`design_review.rst`) and the integration notes (`integration.rst`).
Run records are in `runs/`.

## Status

The block is not signed off. The latest full sign-off is run 22
(`runs/r22_routed.rst`): run 20's databases to global routing with the
flow of e4b9bc7 from the clock session on, routed with no violation after 8
passes in 1 h 50 min on 12 threads, signed off in the variant `base`:
`SIGNOFF FAIL craton_gmp (not signed off): 24 passed; failed: drc, lvs,
clocks; open: rtl, electrical`.
- Clock slew at TT: met (every clock pin within 60 ps; run 20: one pin at
  122.0 ps). `clocks` failed only on the pending row left with nothing
  under it; the row is removed.
- Signal slew: 19 pins at 322.2 to 331.8 ps at SS (TT and FF met), all on
  one net of 68 loads that the last slow session after global routing
  changed after its own rule had read it. Run 20's scan enable miss is gone.
  The flow now ends the global route's sessions with a session that runs
  the signal rule alone and swaps the driver of near slow loads for the
  largest buffer (242c50a; 254 -> 189 ps on that net at global routing).
- `drc` and `lvs`: every cell of the GDS off its place, because the
  worktree's build folder carried the main checkout's KLayout technology
  file, whose LEF paths are relative and pointed nowhere at that depth (the
  merge made dummy cells); not a fault of the design, not run again.
- `rtl`: the two `tool:` rows (470 registers and 22 SRAM inputs behind the
  clock regions' gate copies); `make clones` stands in and passes.
- Our clock report (on sign-off's parasitics): clk_core insertion 352.6 ps
  (limit 350), clk_q skew 99.3 ps slow (limit 80); clk_h 397.3 / 58.6 ps;
  all six crossing offsets within 80 ps (worst -75.5 ps fast).

Met on run 22 under sign-off: setup at every corner in both modes (+25.1
ps SS), hold at every corner in both modes (worst +3.3 ps, shift FF),
`power` (58.4 mW), `ir` (2.89%), `gatesim`, `equiv`, `bench`, `coverage`,
`mutants`, `sdc`, `crossings`, `rebuilt` and the rest. Our scan shift
simulation, floorplan and scan targets, port timing and (with the checks
of 2524f3e) clone check pass. `runs/signoff.csv` still holds run 20's
figures.

Run 23 (`runs/r23_routed.rst`, flow of 242c50a) was routed with no
violation after 14 passes (2 h 31 min on 14 threads) shortly before this
landing and has no sign-off yet. It carries the two repairs for run 22's misses:
a second clock session after global routing (`flow/grt_clock_groups.tcl`)
that takes the tree builder's delay buffers out ahead of a clock's latest
register and pads early register groups to within 45 ps of the latest, read
once on the global route's parasitics (at global routing, slow: clk_q skew
93.7 -> 48.5 ps, clk_core insertion 359.5 -> 353.5 ps, clk_core to clk_q
offset -63.1 -> -75.8 ps), and the last slew session. Run 22 routed 6.9
ps below its global-route clk_core insertion, so run 23's 353.5 ps would
meet 350 by about 3 ps if it routes the same: an estimate, not a result.

Closed:
- Specification, interface, review table and integration notes, and a
  Python reference model with the bench's directed tables in `tests/cases`.
- Murphi models of the deskew store and of the register handshake with both
  resets (`make model`), whose findings are in the specification.
- Every unit of the plan at its full count; `ADAPT_BLOCKS` = 4 (run 1).
- The self-checking bench, which passes with mutants and coverage (99.8% of
  lines, 97.6% of branches) under sign-off, in CI. Review rows T1 and T2
  each have a directed run (`am_spacing`, `sof_restart`), which sign-off's
  coverage and mutant checks run and its bench check does not.
- The outline is fixed in the flow configuration, and the floorplan check
  fails on any other (shown on a widened copy of run 16's placement).
- The SRAM write enables are held low during shift, and the scan shift
  simulation fails on any SRAM model error (404 errors on a copy of run
  16's placement in which each SRAM writes where it reads; clean on run
  17's routed database).
- Clock regions: each dividing gate is cloned for the west and east halves
  of the core on one trunk (4d7e97c, rule of fb6a781). Routed (run 17),
  all six crossing offsets are within 80 ps at both corners (run 14: four
  over, worst -117.1 ps), and hold took 9,202 buffers (run 14: 13,999).
- Static IR drop within 3% on both rails with the grid of 50f1c88 (run 17:
  VDD 2.58%, VSS 2.89%; run 20: 2.89% on the worse rail).
- Detailed routing converges with the clock regions: no violation after 13
  passes in 3 h 43 min on 15 threads (run 17), where run 16 stalled at 27;
  run 20, with the clock session before routing, after 9 passes in 1 h 39
  min on 14 threads.
- Hold at every corner in both modes, and setup, under sign-off on a routed
  database (run 20: worst hold +2.5 ps, shift FF; setup +23.7 ps SS).
- CI (`make ci`, bench beside the flow) passed in 571 s at the previous
  landing, where the closure issue quotes 1,582 s.
- ECO sessions (run 18): one corner, mode and repair each, sharing one
  detailed route; a clock session buffers clock nets whose far loads see a
  slow edge (the deskew read leaves went from 452 ps to 12 to 14 ps at TT
  on the sessions' own parasitics); scan inputs whose shift hold is under
  35 ps get a hold buffer (sign-off and the flow measure port budgets from
  different reference registers in shift).
- Hand-off views: `make views` writes GDS, LEF, the pin order, Liberty and
  SPEF for the slow, typical and fast corners, netlists and stand-alone SDC
  for both modes, one session a corner. The small text views in `views/`
  are from run 20's routed database, on which `scripts/port_timing.sh`
  passes (1,540 arcs a corner, largest difference 7.5 ps) and sign-off's
  `rebuilt` passes.

Open:
- Signal slew at SS (run 22: 19 pins on one net) and our clock report
  (clk_core insertion, clk_q skew); run 23 carries the repairs for both.
- The timing ECO's route (run 18) stopped with DRT-1231; `make signoff` now
  signs off the routed database of the base variant, and the ECO stage
  (`make flow-eco`) is kept off the sign-off path.
- `flow/flow.mk` copies the global route's database over its kept copy
  whenever the last hold session's database is missing (found when
  sessions were run again by hand in run 23's first start); a clean build
  does not meet it.
- Run time: run 22's detailed route took 1 h 50 min on 12 threads; from an
  empty build folder the flow takes about 2 h 30 min, and sign-off about 25
  minutes.
- The release: views from the release database, `--release` and the
  release section wait for a signed-off run.
- SRAM timing rests on the kit's typical-only model and is an estimate.

### RTL freeze and outline

The RTL was frozen at 7962aa0, the RTL of run 8. It changed once since
(737cf23): the SRAM wrapper holds the write enables low during shift, for
the collision that run 14's scan shift simulation reported. A later RTL
change needs a reason from a report, a review row or a failing test, named
in its commit.
The outline is fixed at a die of 156.06 x 156.06 um (24,354.7 um2) with a
core of 151.74 x 151.74 um, from 52% starting utilization.

## Targets and results

Figures name the run and commit that made them; run records are in `runs/`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Client throughput | at least 103.0 Gb/s | 103.08 Gb/s | bench `workload`, sign-off, c6a23fc |
| Line word after request | at most 4 cycles | 3 cycles in every run | bench, sign-off, c6a23fc |
| Setup, every corner, OCV | no negative slack | +25.1 ps SS, +128.4 ps TT, +190.2 ps FF (func); shift +4.31 ns SS; sign-off on the routed database (no ECO) | run 22 (e4b9bc7) |
| Hold, every corner | no negative slack | met in both modes: func +24.9 ps SS, +14.7 ps TT, +4.3 ps FF; shift +10.7 ps SS, +11.0 ps TT, +3.3 ps FF; sign-off | run 22 |
| Signal slew | 320 ps | 19 pins over at SS, 322.2 to 331.8 ps, one net of 68 loads; TT and FF met | run 22 |
| Clock slew at TT | 60 ps | met: no clock pin over | run 22 |
| Port budgets | client 1,600 ps, framer 400 ps, line 450 ps, register 4 ns | in the SDC at the mean clock arrival; sign-off `sdc` and `constrained` pass; model against flat ports within 7.5 ps | run 20, `scripts/port_timing.sh` |
| Insertion delay | clk_core 350 ps, divided 420 ps | 352.6, 397.3, 410.6 ps (slow, func, routed; clk_core misses); fast 240.5, 276.2, 295.0 ps | run 22, `make clocks` |
| Skew per domain | 80 ps | 30.2, 58.6, 99.3 ps (slow, routed; clk_q misses); fast 43.8, 54.8, 78.3 ps | run 22 |
| Tree offsets at crossings | 80 ps | all six within 80 ps at both corners; worst -67.0 ps slow (clk_q to clk_h), -75.5 ps fast (clk_core to clk_q) | run 22 |
| SLVT share | at most 28% of cells | 12.7% of 89,803 cells | run 14 |
| Starting utilization, outline | 52%, near-square | 52.1%, die 156.06 x 156.06 um; 64.5% placed, 65% after routing | run 20 |
| Pin sides | client west, line east, register and clocks north | held by `scripts/check_floorplan.tcl` (passes on run 20) | run 20 |
| Routing layers | signals M2 to M7, every third M7 track free | routed on M2 to M7 with no violation, 813 of 2,438 M7 tracks kept free; sign-off `routing`, `lvs` and `drc` pass | run 20 |
| Static IR drop | at most 3% per rail | 2.89% (20.3 mV) on the worse rail, with the grid and bump pads of 50f1c88 and each SRAM at its model's power plus 1.1 mW; run 17: VDD 2.58%, VSS 2.89% | run 20, sign-off `ir` |
| Placed instances | planned about 50,000 | 72,513 placed (run 8); 85,119 after routing without fill and taps, 9,123 of them hold buffers (run 20) | runs 8 and 20 |

## Tools

The project needs OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7
platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout,
Python 3, and the `signoff` command, which is the project's sign-off: only
`SIGNOFF PASS` from it is signed off. `make model` also needs rumur (Debian
package `rumur`).

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | The test command: `make ci` |
| `make ci` | Bench with coverage and mutants under sign-off, the flow through global placement with its checks, and the early sign-off on the placed database |
| `make bench` | The bench's twelve runs under sign-off |
| `make model` | Murphi models of the deskew and the register handshake (outside CI) |
| `make model-test`, `make cases` | Reference model self-test; regenerate `tests/cases` |
| `make flow-synth` ... `make flow-final` | The flow by stage, into `build/flow`; `flow-cts` and `flow-grt` include their hold sessions, `flow-grt` also the two clock sessions (`flow/grt_clock.tcl`: far and slow clock loads split, then register groups balanced, `flow/grt_clock_groups.tcl`), the scan-input hold buffers and the last slew session (`flow/grt_signal.tcl`), and `flow-grt` stops after global routing |
| `make flow-eco` | ECO stage on the routed database, into the variant `eco` (not on the sign-off path; its route has not completed): repair of any violations the route left (`flow/drc_repair.tcl`), then the timing ECO, one corner and mode a session |
| `make overview` | The picture above, from the final database (`OVERVIEW_ODB` for another) |
| `make views` | Hand-off views from the final database into `build/views`; `make views-update` copies the small text views into `views/` |
| `make port-timing` | Ports of the slow and fast timing models against the flat netlist with its parasitics (5 ps or 5%) |
| `make xcheck`, `make scan`, `make clocks`, `make clones` | Four-state check, scan shift through every chain, clock tree report, clock region copies against their gates |
| `make signoff` | The whole flow to GDS with the timing ECO, the views, the full sign-off run on the ECO's final database, the floorplan and scan targets, the three checks above and the port timing script |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.
