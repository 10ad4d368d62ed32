# Craton-GMP

Craton-GMP is the client mapper of a 400G OTN muxponder. It takes one
100GBASE-R client from the PHY as four CAUI-4 lanes, recovers and deskews the
twenty PCS lanes, adapts the 66-bit block stream to the line rate with idle
deletion and insertion, and maps it into ODU4 with GMP, answering the
framer's word requests three clk_core cycles later. The chip has four copies.
It is one flat block, `craton_gmp`, in ASAP7 at 1.125 GHz (SS, 0.63 V,
100 C), with eight 128x64 two-port SRAMs, taken from SystemVerilog to layout
with OpenROAD-flow-scripts and our own Tcl hooks.

![Run 17 after routing, 156 x 156 um: the eight SRAMs grey (deskew left of centre, FIFO to the east), the units' registers by colour (ingress blue, deskew orange, adaptation green, mapper red, FIFO purple, clock and reset yellow), the clock trunk from the north pin in thick black and the branches in thin grey; drawn by make overview](runs/r17_overview.png)

The documents are in `doc/`: the specification with its floorplan and
clocking (`spec.rst`), the ports and registers (`interface.rst`), the review
table (`design_review.rst`) and the integration notes (`integration.rst`).
Run records are in `runs/`.

## Status

The block is not signed off. Run 19 (`runs/r19_grt.rst`) rebuilt the
flow from a clean build folder on a new machine, since run 17's and run
18's databases were lost with their machine, and reached global routing
with the ECO's clock session and scan-input hold buffers moved before
detailed routing (flow of this landing): on the global route's parasitics
the clock pins over 60 ps at TT went from 28 (worst 193.8 ps) to 3
(109.3 ps, one lane's gearbox registers, not yet mended), the deskew read
leaf net's far loads (478 ps) were split, no signal pin is over 320 ps
(worst 312.4 ps at SS), setup +11.8 ps at slow, hold +16.4 ps at TT, and
9,114 hold buffers plus 9 before scan inputs. Its detailed route has not
run: these are global-route figures, not sign-off's.

The timing ECO (run 18, `runs/r18_eco.rst`)
ran on this block: its ten sessions on run 17's routed database
edited the cells and routed the changed nets globally, and their one
shared detailed route stopped in its third pass with DRT-1231 (a pin
without access point, on three untouched scan-enable nets), after 1 h 38 min
and with 1,547 violations left after the second pass; it wrote no database.
Sign-off has not run on an ECO database.

The latest sign-off run is run 17's, on its
routed database before the timing ECO (`signoff run ... -D variant=base`,
checkout of main at 73b68c0 with the lock compared; flow of f19afba to
global routing, detailed routing with the pass limit of 7e92f1d). Its
verdict is `SIGNOFF FAIL`, with these items left:
- Hold in shift: one endpoint (`scan_in[6]` to a deskew slot register)
  misses by 2.4 ps at SS, 0.6 ps at TT and 2.1 ps at FF. Func hold is met
  at every corner (+3.6 ps at FF) and setup at every corner in both modes
  (+24.1 ps at SS).
- Signal slew: 11 pins over 320 ps at SS (3 at TT and FF), worst 451.6 ps
  at two deskew read leaf buffers' inputs on one overloaded clock net.
- Clock slew at TT: 30 of 13,221 clock pins over 60 ps, worst 184.2 ps.
- Our clock report: clk_core insertion 353.8 ps (limit 350), clk_h
  insertion 501.4 ps and skew 161.3 ps (the same deskew read leaves), clk_q
  skew 105.8 ps. Every crossing offset is within 80 ps in func. In shift
  the report now walks the scan chains (1.5 minutes where the graph search
  had not ended in 69): no chain steps from one tree to another except
  through a lockup latch, so there is no shift offset to judge.
- `rtl` fails (run 14 passed it): 470 registers and 22 SRAM inputs are
  not matched to the RTL, all behind the clock regions' copies of the two
  dividing gates, which the check does not pair with the RTL's gates. On a
  copy of run 17's netlist with the copies folded back into their gates,
  `rtl` passes; `equiv` passes as routed. Listed as `tool:` rows in
  `signoff/pending`; our `scripts/check_clones.tcl` (`make clones`, in
  `make signoff`) stands in by checking that each copy matches its gate
  (passes on run 17, fails on a copy with a moved enable). Tried again
  with signoff 1.6d on run 17 (`--only rtl`): the same 470 registers and
  22 SRAM inputs.
- `ir` failed only on its stale pending row: the drop is now VDD 2.58% and
  VSS 2.89% (limit 3%), and the row is removed. `rebuilt` had no views to
  compare when it ran; the views are now committed from run 17's database.

Everything else in sign-off passes on run 17, among them `drc`, `lvs`,
`routing`, `gatesim`, `power`, `crossings`, `bench`, `coverage` and
`mutants`; our own scan shift simulation (16 chains, 954 cycles), floorplan
and scan targets and port timing script pass too. The record is
`runs/r17_routed.rst`. `runs/signoff.csv` still holds run 14's figures,
since run 17's sign-off ran without `--record` (its `record` check fails
on the difference).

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
  VDD 2.58%, VSS 2.89%).
- Detailed routing converges with the clock regions: no violation after 13
  passes in 3 h 43 min on 15 threads (run 17), where run 16 stalled at 27.
- CI (`make ci`, bench beside the flow) passed in 1,266 s at the previous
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
  are from run 17's routed database, on which `scripts/port_timing.sh`
  passes (1,540 arcs a corner, largest difference 7.7 ps).

Open:
- The timing ECO's route and sign-off on its database (run 18). Its
  sessions (slow corner clock and slew repairs, hold at every corner in
  both modes, setup at slow) put in 15 clock buffers (among them two that
  split the deskew read net whose leaves saw 452 ps), 42 slew-repair
  buffers, 301 hold buffers and 13 before scan inputs, and left 737 nets to
  route; on their own timing setup stayed at +24.1 ps (slow) and hold at
  15 ps or more everywhere. Their detailed route walks the whole die in
  each of its first three passes (about 42 minutes each on 15 threads) and
  stopped with DRT-1231 in the third. A second route with every untouched
  net's guides put back stopped the same way on the same three pins (4,810
  and 1,494 violations after passes 0 and 1), so the cleared guides were
  not the cause; see the run record.
- Shift hold (2.4 ps at one endpoint), signal slew (11 pins) and clock
  slew (30 pins) are mended in the ECO's sessions; sign-off on its
  database has yet to show them met.
- Clock trees: clk_h's latest registers hang on one deskew read clock net
  that spans 74 um of the deskew channel with one of the tree builder's
  1,030 dummy loads at its driver; clk_core insertion misses by 3.8 ps;
  clk_q skew 105.8 ps.
- Detailed routing and sign-off of run 19 (flow of this landing: the
  clock session and the scan-input buffers before the route).
- Run time: one `make signoff` from a clean checkout is estimated at over
  6 hours (31 minutes to detailed routing on 14 threads in run 19, 65 on 3
  in run 17; 3 h 43 min of
  routing, 46 minutes of sign-off, and the ECO's sessions). Passes 4
  to 12 of the route ran on one thread in one spot at the north end of the
  deskew channel (see the run record).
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
| Setup, every corner, OCV | no negative slack | +24.1 ps SS, +127.6 ps TT, +189.6 ps FF (func); shift +4.31 ns; sign-off on the routed database before the ECO | run 17 (f19afba, 7e92f1d) |
| Hold, every corner | no negative slack | func met: +26.8 ps SS, +17.1 ps TT, +3.6 ps FF; shift: one endpoint misses by 2.4 ps SS, 0.6 ps TT, 2.1 ps FF; sign-off | run 17 |
| Signal slew | 320 ps | 11 pins over at SS, 3 at TT and FF, worst 451.6 ps (deskew read leaf buffer inputs) | run 17 |
| Clock slew at TT | 60 ps | 30 of 13,221 clock pins over, worst 184.2 ps | run 17 |
| Port budgets | client 1,600 ps, framer 400 ps, line 450 ps, register 4 ns | in the SDC at the mean clock arrival; sign-off `sdc` and `constrained` pass; model against flat ports within 7.7 ps | run 17, `scripts/port_timing.sh` |
| Insertion delay | clk_core 350 ps, divided 420 ps | 353.8, 501.4, 419.7 ps (slow, func, routed; clk_core and clk_h miss); fast 241.6, 375.0, 292.8 ps | run 17, `make clocks` |
| Skew per domain | 80 ps | 30.0, 161.3, 105.8 ps (slow, routed; clk_h and clk_q miss); fast 44.7, 152.6, 74.1 ps | run 17 |
| Tree offsets at crossings | 80 ps | all six within 80 ps at both corners; worst -66.3 ps slow (clk_q to clk_h), -76.6 ps fast (clk_core to clk_q) | run 17 |
| SLVT share | at most 28% of cells | 12.7% of 89,803 cells | run 14 |
| Starting utilization, outline | 52%, near-square | 52.1%, die 156.06 x 156.06 um; 64.5% placed, 65% after routing | run 17 |
| Pin sides | client west, line east, register and clocks north | held by `scripts/check_floorplan.tcl` (passes on run 17) | run 17 |
| Routing layers | signals M2 to M7, every third M7 track free | routed on M2 to M7 with no violation, 813 of 2,438 M7 tracks kept free; sign-off `routing`, `lvs` and `drc` pass | run 17 |
| Static IR drop | at most 3% per rail | VDD 2.58%, VSS 2.89%, with the grid and bump pads of 50f1c88 and each SRAM at its model's power plus 1.1 mW | run 17, sign-off `ir` |
| Placed instances | planned about 50,000 | 72,513 placed (run 8); 85,185 after routing without fill and taps, 9,202 of them hold buffers and 1,030 the tree builder's dummy loads (run 17) | runs 8 and 17 |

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
| `make flow-eco` | ECO stage on the routed database, into the variant `eco`, whose final database and GDS are the block's: repair of any violations the route left (`flow/drc_repair.tcl`), then the timing ECO, one corner and mode a session |
| `make overview` | The picture above, from the final database (`OVERVIEW_ODB` for another) |
| `make views` | Hand-off views from the final database into `build/views`; `make views-update` copies the small text views into `views/` |
| `make port-timing` | Ports of the slow and fast timing models against the flat netlist with its parasitics (5 ps or 5%) |
| `make xcheck`, `make scan`, `make clocks`, `make clones` | Four-state check, scan shift through every chain, clock tree report, clock region copies against their gates |
| `make signoff` | The whole flow to GDS with the timing ECO, the views, the full sign-off run on the ECO's final database, the floorplan and scan targets, the three checks above and the port timing script |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.
