# Craton-GMP

Craton-GMP is the client mapper of a 400G OTN muxponder. It takes one
100GBASE-R client from the PHY as four CAUI-4 lanes, recovers and deskews the
twenty PCS lanes, adapts the 66-bit block stream to the line rate with idle
deletion and insertion, and maps it into ODU4 with GMP, answering the
framer's word requests three clk_core cycles later. The chip has four copies.
It is one flat block, `craton_gmp`, in ASAP7 at 1.125 GHz (SS, 0.63 V,
100 C), with eight 128x64 two-port SRAMs, taken from SystemVerilog to layout
with OpenROAD-flow-scripts and our own Tcl hooks.

![Run 24 after routing, 156 x 156 um: the eight SRAMs grey (deskew left of centre, FIFO to the east), the units' registers by colour (ingress blue, deskew orange, adaptation green, mapper red, FIFO purple, clock and reset yellow), the clock trunk from the north pin in thick black and the branches in thin grey; drawn by make overview](runs/r24_overview.png)

The documents are in `doc/`: the specification with its floorplan and
clocking (`spec.rst`), the ports and registers (`interface.rst`), the review
table (`design_review.rst`) and the integration notes (`integration.rst`).
Run records are in `runs/`.

## Status

The block is not signed off: sign-off's only open item is `rtl`, its two
`tool:` rows; every check of ours passes. Run 24 (`runs/r24_routed.rst`)
is the latest full run, the whole flow from an empty build folder on 12
threads (ec7706a to global routing, a7d292e from the clock sessions on; the
flow differs only there), routed with no violation after 16 passes (2 h 27
min), 3 h 16 min from the empty folder to the final database, signed off in
the variant `base` at a7d292e:
`SIGNOFF OPEN craton_gmp (not signed off): 28 passed; open: rtl`.
- Met: signal slew (320 ps; worst 286 ps SS) and clock slew at TT (60 ps;
  worst 50.1 ps) at every corner in both modes, setup (+10.0 ps SS) and
  hold (worst +0.5 ps, FF, on an SRAM read address) at every corner in both
  modes, `drc`, `lvs`, `routing`, `power` (58.7 mW), `ir` (2.89%), `equiv`,
  `gatesim`, `bench`, `coverage`, `mutants`, `sdc`, `clocks`,
  `electrical`, `rebuilt` and the rest.
- `rtl`: the two `tool:` rows (470 registers and 22 SRAM inputs behind the
  clock regions' gate copies, which the check does not pair with the RTL's
  gates; the same with signoff 1.6d on run 24); `make clones` stands in and
  passes.
- Our checks all pass on run 24: the clock report (`CLOCKS PASS`: insertion,
  skew and every crossing offset within its limit at both corners in func;
  clk_core 346.0 ps, worst skew 56.8 ps, worst offset -65.5 ps), the scan
  shift simulation (16 chains), floorplan and scan targets, the four-state
  check, the clone check and port timing.
- The clk_core to clk_q offset that run 23 missed (-80.4 ps) is -62.7 ps
  slow and -65.5 ps fast: the second clock session now pads the earlier
  register's leaf of each crossing over 60 ps as it reads it (a7d292e).

Run 24 is not one `make signoff`: the views committed before it were run
23's, so it ran the flow, the views, `make views-update` and sign-off as
separate commands (as its record lists). `runs/signoff.csv` and the text
views in `views/` are run 24's; a clean `make signoff FLOW_CORES=12` at
this commit is expected to rebuild them unchanged, but has not been run.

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
- CI (`make ci`, bench beside the flow) passed in 726 s at the previous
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
  are from run 24's routed database, on which `scripts/port_timing.sh`
  and sign-off's `rebuilt` pass.

Open:
- Sign-off's `rtl` `tool:` rows (unchanged since run 17, again on run 24
  with signoff 1.6d); the block cannot be signed off while they stand.
- Thin margins on run 24: hold +0.5 ps at FF on a deskew read row register
  into an SRAM read address (the SRAM's timing rests on the kit's
  typical-only model), clk_core's insertion 4 ps inside 350 ps, and the
  crossing pads read the slow corner only while the fast corner's clk_core
  to clk_q offset (-65.5 ps) is the larger.
- The timing ECO's route (run 18) stopped with DRT-1231; `make signoff`
  signs off the routed database of the base variant, and the ECO stage
  (`make flow-eco`) is kept off the sign-off path.
- Run time: from an empty build folder to the final database 3 h 16 min on
  12 threads (detailed route 2 h 27 min), sign-off 23 minutes (run 24).
- The release (1.0): one `make signoff` from a clean checkout of main with
  run 24's views committed has not been run; `--release` and the release
  section wait for it (and for a signed-off run).
- SRAM timing rests on the kit's typical-only model and is an estimate.

Closed this session: the clk_core to clk_q offset (crossing pads, a7d292e;
run 24), and `flow/flow.mk`'s copy guard, which took a second make after a
whole chain, or a hold database taken away, for a new global route and ran
the sessions again on the repaired database (d5168e3, tested on the guard
alone in a shell; not met by run 24, which made the chain once).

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
| Setup, every corner, OCV | no negative slack | +10.0 ps SS, +117.1 ps TT, +181.1 ps FF (func); shift +4.29 ns SS; sign-off on the routed database (no ECO) | run 24 (a7d292e) |
| Hold, every corner | no negative slack | met in both modes: func +25.7 ps SS, +17.7 ps TT, +0.5 ps FF; shift +16.4 ps SS, +17.7 ps TT, +0.5 ps FF; sign-off | run 24 |
| Signal slew | 320 ps | met at every corner in both modes, worst 286 ps SS (run 22: 19 pins over at SS) | run 24 |
| Clock slew at TT | 60 ps | met: no clock pin over, worst 50.1 ps | run 24 (also runs 22 and 23) |
| Port budgets | client 1,600 ps, framer 400 ps, line 450 ps, register 4 ns | in the SDC at the mean clock arrival; sign-off `sdc` and `constrained` pass; model against flat ports: no arc over 5 ps or 5% (largest difference 10.8 ps on a scan output, within 5%) | run 24, `scripts/port_timing.sh` |
| Insertion delay | clk_core 350 ps, divided 420 ps | 346.0, 396.3, 411.5 ps (slow, func, routed); fast 230.5, 275.5, 286.4 ps | run 24, `make clocks` |
| Skew per domain | 80 ps | 37.4, 54.3, 55.7 ps (slow, routed); fast 33.3, 54.5, 56.8 ps | run 24 |
| Tree offsets at crossings | 80 ps | all six within 80 ps at both corners; worst -62.7 ps slow (clk_core to clk_q), -65.5 ps fast (run 23: -80.4 ps slow) | run 24 |
| SLVT share | at most 28% of cells | 12.7% of 89,803 cells | run 14 |
| Starting utilization, outline | 52%, near-square | 52.1%, die 156.06 x 156.06 um; 64.5% placed, 65% after routing | run 20 |
| Pin sides | client west, line east, register and clocks north | held by `scripts/check_floorplan.tcl` (passes on run 24) | run 24 |
| Routing layers | signals M2 to M7, every third M7 track free | routed on M2 to M7 with no violation, 813 of 2,438 M7 tracks kept free; sign-off `routing`, `lvs` and `drc` pass | run 20 |
| Static IR drop | at most 3% per rail | VDD 2.58%, VSS 2.89% (20.3 mV), with the grid and bump pads of 50f1c88 and each SRAM at its model's power plus 1.1 mW | run 24, sign-off `ir` |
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
| `make signoff` | The whole flow to GDS (base variant, no ECO stage), the views, the full sign-off run on the routed database, the floorplan and scan targets, the four checks above and the port timing script; `FLOW_CORES` sets the flow's threads (run 24: 12) |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.
