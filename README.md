# Craton-GMP

Craton-GMP is the client mapper of a 400G OTN muxponder. It takes one
100GBASE-R client from the PHY as four CAUI-4 lanes, recovers and deskews the
twenty PCS lanes, adapts the 66-bit block stream to the line rate with idle
deletion and insertion, and maps it into ODU4 with GMP, answering the
framer's word requests three clk_core cycles later. The chip has four copies.
It is one flat block, `craton_gmp`, in ASAP7 at 1.125 GHz (SS, 0.63 V,
100 C), with eight 128x64 two-port SRAMs, taken from SystemVerilog to layout
with OpenROAD-flow-scripts and our own Tcl hooks.

![Run 20 after routing, 156 x 156 um: the eight SRAMs grey (deskew left of centre, FIFO to the east), the units' registers by colour (ingress blue, deskew orange, adaptation green, mapper red, FIFO purple, clock and reset yellow), the clock trunk from the north pin in thick black and the branches in thin grey; drawn by make overview](runs/r20_overview.png)

The documents are in `doc/`: the specification with its floorplan and
clocking (`spec.rst`), the ports and registers (`interface.rst`), the review
table (`design_review.rst`) and the integration notes (`integration.rst`).
Run records are in `runs/`.

## Status

The block is not signed off. Run 20 (`runs/r20_routed.rst`) is the latest
full run: main at 2580b82 (the flow of run 19) from an empty build folder,
routed with no violation after 9 passes in 1 h 39 min on 14 threads, and
signed off on its routed database in the variant `base` (no timing ECO),
after its 18 scan-input buffer names were made legal for Verilog with
`runs/r20_names.tcl` (the flow now names them so itself, dddc929). The
sign-off run with `--record` gave `SIGNOFF FAIL ... 24 passed; failed:
slack, rebuilt; open: rtl, clocks, electrical`, where `slack` and
`rebuilt` failed only on stale pending rows; with those removed, the
second full run on the same database gave `SIGNOFF OPEN craton_gmp (not
signed off): 27 passed; open: rtl, clocks, electrical`. Items left:
- Signal slew: 1 pin over 320 ps at every corner in both modes, the scan
  enable of one lane clock gate copy (343.8 ps SS), the far load of a
  scan enable branch net (run 17: 11 pins, worst 451.6 ps).
- Clock slew at TT: 1 of 13,221 clock pins over 60 ps, 122.0 ps at a lane
  1 gearbox register 78 um from its leaf buffer (run 17: 30 pins, worst
  184.2 ps).
- Our clock report: clk_core insertion 354.3 ps (limit 350), clk_q skew
  104.6 ps slow and 81.4 ps fast (limit 80); clk_h now meets insertion and
  skew (398.2 ps, 58.5 ps; run 17: 501.4 ps, 161.3 ps); all six crossing
  offsets within 80 ps.
- `rtl`: the two `tool:` rows (470 registers and 22 SRAM inputs behind the
  clock regions' gate copies, which the check does not pair with the RTL's
  gates); `scripts/check_clones.tcl` (`make clones`) stands in and passes.

Met on run 20 under sign-off: setup at every corner in both modes (func
+23.7 ps SS) and, for the first time, hold at every corner in both modes
(worst +2.5 ps, shift FF; run 17's shift miss at `scan_in[6]` is gone with
the scan-input buffers before routing); `drc`, `lvs`, `routing`,
`gatesim`, `power` (58.3 mW), `ir` (2.89% on the worse rail), `equiv`,
`crossings`, `bench`, `coverage`, `mutants`, `sdc`, `rebuilt` and the
rest. Our scan shift simulation, floorplan and scan targets, clone check
and port timing script pass. `runs/signoff.csv` holds run 20's figures.

The flow of this landing differs from run 20's in the clock session
before routing, which also splits register and SRAM clock pins over 70 um
from their driver (routed in run 21: run 20's 122 ps pin mended, another
far register at 69.0 ps). A signal rule tried in run 21
(`flow/grt_signal.tcl`) made its miss worse and is off. A trial for
clk_q's skew, group padding inside each tree (`flow/cts_groups.tcl`, off),
is in run 20's record.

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
- CI (`make ci`, bench beside the flow) passed in 618 s at the previous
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
- Run 20's two slew misses (one signal pin at 343.8 ps SS, one clock pin
  at 122.0 ps TT). Run 21 (`runs/r21_routed.rst`) routed two repairs for
  them: the far-pin clock rule mended the 122 ps pin but left another far
  register at 69.0 ps; the signal rule put its buffer beside the far load
  and made the miss worse (388.2 ps at the buffer's input), so it is off
  again. A far load needs a buffer that drives the long wire.
- Clock trees: clk_core insertion 354.3 ps (limit 350) and clk_q skew
  104.6 ps (limit 80) on run 20. The skew lies between register groups of
  the lane units, which the tree builder's own balancing leaves up to 90
  ps apart; a group-padding trial (`flow/cts_groups.tcl`, off) and its
  figures are in `runs/r20_routed.rst`.
- The timing ECO's route (run 18) stopped with DRT-1231 on three untouched
  scan enable pins; the clock and scan-input repairs it carried now run
  before detailed routing, so run 20 was signed off without it. `make
  signoff` now signs off the routed database of the base variant; the ECO
  stage (`make flow-eco`) is kept off the sign-off path, and its route has
  not completed on any database.
- Run time: run 20 reached its final database in about 2 h 15 min on 14
  threads and sign-off took 22 minutes; `make signoff` adds the ECO stage,
  whose route took 42 minutes a pass on run 17's machine.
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
| Setup, every corner, OCV | no negative slack | +23.7 ps SS, +127.4 ps TT, +189.4 ps FF (func); shift +4.31 ns SS; sign-off on the routed database (no ECO) | run 20 (2580b82, names of dddc929) |
| Hold, every corner | no negative slack | met in both modes: func +24.9 ps SS, +16.9 ps TT, +5.8 ps FF; shift +9.5 ps SS, +6.6 ps TT, +2.5 ps FF; sign-off | run 20 |
| Signal slew | 320 ps | 1 pin over at every corner, 343.8 ps SS (a lane clock gate copy's scan enable) | run 20 |
| Clock slew at TT | 60 ps | 1 of 13,221 clock pins over, 122.0 ps (a lane 1 gearbox register) | run 20 |
| Port budgets | client 1,600 ps, framer 400 ps, line 450 ps, register 4 ns | in the SDC at the mean clock arrival; sign-off `sdc` and `constrained` pass; model against flat ports within 7.5 ps | run 20, `scripts/port_timing.sh` |
| Insertion delay | clk_core 350 ps, divided 420 ps | 354.3, 398.2, 417.3 ps (slow, func, routed; clk_core misses); fast 242.3, 277.1, 298.5 ps | run 20, `make clocks` |
| Skew per domain | 80 ps | 31.2, 58.5, 104.6 ps (slow, routed; clk_q misses); fast 45.0, 55.1, 81.4 ps | run 20 |
| Tree offsets at crossings | 80 ps | all six within 80 ps at both corners; worst -67.9 ps slow (clk_q to clk_h), -75.9 ps fast (clk_core to clk_q) | run 20 |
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
| `make flow-synth` ... `make flow-final` | The flow by stage, into `build/flow`; `flow-cts` and `flow-grt` include their hold sessions, `flow-grt` also the clock session (`flow/grt_clock.tcl`) and the scan-input hold buffers, and `flow-grt` stops after global routing |
| `make flow-eco` | ECO stage on the routed database, into the variant `eco` (not on the sign-off path; its route has not completed): repair of any violations the route left (`flow/drc_repair.tcl`), then the timing ECO, one corner and mode a session |
| `make overview` | The picture above, from the final database (`OVERVIEW_ODB` for another) |
| `make views` | Hand-off views from the final database into `build/views`; `make views-update` copies the small text views into `views/` |
| `make port-timing` | Ports of the slow and fast timing models against the flat netlist with its parasitics (5 ps or 5%) |
| `make xcheck`, `make scan`, `make clocks`, `make clones` | Four-state check, scan shift through every chain, clock tree report, clock region copies against their gates |
| `make signoff` | The whole flow to GDS with the timing ECO, the views, the full sign-off run on the ECO's final database, the floorplan and scan targets, the three checks above and the port timing script |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.
