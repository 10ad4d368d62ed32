# Craton-GMP

Craton-GMP is the client mapper of a 400G OTN muxponder. It takes one
100GBASE-R client from the PHY as four CAUI-4 lanes, recovers and deskews the
twenty PCS lanes, adapts the 66-bit block stream to the line rate with idle
deletion and insertion, and maps it into ODU4 with GMP, answering the
framer's word requests three clk_core cycles later. The chip has four copies.
It is one flat block, `craton_gmp`, in ASAP7 at 1.125 GHz (SS, 0.63 V,
100 C), with eight 128x64 two-port SRAMs, taken from SystemVerilog to layout
with OpenROAD-flow-scripts and our own Tcl hooks.

![Run 23 after routing, 156 x 156 um: the eight SRAMs grey (deskew left of centre, FIFO to the east), the units' registers by colour (ingress blue, deskew orange, adaptation green, mapper red, FIFO purple, clock and reset yellow), the clock trunk from the north pin in thick black and the branches in thin grey; drawn by make overview](runs/r23_overview.png)

The documents are in `doc/`: the specification with its floorplan and
clocking (`spec.rst`), the ports and registers (`interface.rst`), the review
table (`design_review.rst`) and the integration notes (`integration.rst`).
Run records are in `runs/`.

## Status

The block is not signed off: sign-off's only open item is `rtl`, its two
`tool:` rows, and our clock report misses one offset by 0.4 ps. Run 23
(`runs/r23_routed.rst`) is the latest full run: run 22's databases to the
first clock session after global routing with the flow of 242c50a from
there on, routed with no violation after 14 passes (2 h 31 min on 14
threads), signed off in the variant `base` at 2524f3e (the commits after
242c50a change checks and the pending file only):
`SIGNOFF OPEN craton_gmp (not signed off): 28 passed; open: rtl`.
- Met for the first time together: signal slew (320 ps) and clock slew at
  TT (60 ps) at every corner in both modes, setup (+13.6 ps SS) and hold
  (worst +3.7 ps, FF) at every corner in both modes, `drc`, `lvs`,
  `routing`, `power` (58.7 mW), `ir` (2.89%), `equiv`, `gatesim`, `bench`,
  `coverage`, `mutants`, `sdc`, `clocks`, `electrical`, `rebuilt` and the
  rest.
- `rtl`: the two `tool:` rows (470 registers and 22 SRAM inputs behind the
  clock regions' gate copies, which the check does not pair with the RTL's
  gates); `make clones` stands in and passes.
- Our checks: scan shift simulation (16 chains), floorplan and scan
  targets, clone check and port timing pass. The clock report meets
  insertion and skew on every tree (clk_core 344.3 ps, clk_q skew 53.7 ps;
  run 22: 352.6 and 99.3 ps) and misses one crossing offset: clk_core to
  clk_q -80.4 ps at slow (limit 80; 24 endpoints, a reset synchronizer
  stage of the clock and reset unit into `rst_quarter`), moved from -64.5
  ps by the delay buffer that the second clock session took out ahead of
  clk_core's latest registers.

Run 22 (`runs/r22_routed.rst`) had met clock slew and failed signal slew
(19 pins on one net at SS), which run 23's last slew session mended; its
`drc` and `lvs` failed on a GDS merged without the cells' LEF (a copied
KLayout file in its build folder, not the design).

`runs/signoff.csv` and the text views in `views/` are run 23's.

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
  are from run 23's routed database, on which `scripts/port_timing.sh`
  and sign-off's `rebuilt` pass.

Open:
- Our clock report's clk_core to clk_q offset (-80.4 ps at slow on run 23,
  limit 80); the launching reset synchronizer stage sits in the group
  below the delay buffer that the second clock session takes out, so the
  session should leave the crossing registers' groups their offsets.
- Sign-off's `rtl` `tool:` rows (unchanged since run 17).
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
| Setup, every corner, OCV | no negative slack | +13.6 ps SS, +128.1 ps TT, +190.0 ps FF (func); shift +4.31 ns SS; sign-off on the routed database (no ECO) | run 23 (242c50a) |
| Hold, every corner | no negative slack | met in both modes: func +24.2 ps SS, +16.5 ps TT, +3.7 ps FF; shift +18.7 ps SS, +16.5 ps TT, +3.7 ps FF; sign-off | run 23 |
| Signal slew | 320 ps | met at every corner in both modes (run 22: 19 pins over at SS) | run 23 |
| Clock slew at TT | 60 ps | met: no clock pin over | runs 22 and 23 |
| Port budgets | client 1,600 ps, framer 400 ps, line 450 ps, register 4 ns | in the SDC at the mean clock arrival; sign-off `sdc` and `constrained` pass; model against flat ports within 7.5 ps | run 20, `scripts/port_timing.sh` |
| Insertion delay | clk_core 350 ps, divided 420 ps | 344.3, 395.4, 411.2 ps (slow, func, routed); fast 228.7, 274.5, 286.9 ps | run 23, `make clocks` |
| Skew per domain | 80 ps | 33.4, 52.2, 53.7 ps (slow, routed); fast 31.2, 52.6, 55.7 ps | run 23 |
| Tree offsets at crossings | 80 ps | five of six within 80 ps; clk_core to clk_q -80.4 ps slow (misses), -75.4 ps fast | run 23 |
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
