# Craton-GMP

Craton-GMP is the client mapper of a 400G OTN muxponder. It takes one
100GBASE-R client from the PHY as four CAUI-4 lanes, recovers and deskews the
twenty PCS lanes, adapts the 66-bit block stream to the line rate with idle
deletion and insertion, and maps it into ODU4 with GMP, answering the
framer's word requests three clk_core cycles later. The chip has four copies.
It is one flat block, `craton_gmp`, in ASAP7 at 1.125 GHz (SS, 0.63 V,
100 C), with eight 128x64 two-port SRAMs, taken from SystemVerilog to layout
with OpenROAD-flow-scripts and our own Tcl hooks.

![Run 14 after detailed routing, 156 x 156 um, deskew SRAMs left of centre and FIFO SRAMs to the east](runs/r14_routed.png)

The documents are in `doc/`: the specification with its floorplan and
clocking (`spec.rst`), the ports and registers (`interface.rst`), the review
table (`design_review.rst`) and the integration notes (`integration.rst`).
Run records are in `runs/`.

## Status

The block is not signed off. The last sign-off verdict is run 14's (RTL of
7962aa0, flow of d89039a, one `make signoff` from placement): it routes
clean, and sign-off's `routing`, `lvs`, `drc`, `rtl`, `gatesim`, `equiv`,
`crossings`, `power` and the bench with its coverage and mutants pass.
Setup is met at every corner in both modes (+65.5 ps at SS). Hold (down to
-59.3 ps at FF), signal slew (96 pins at SS), clock slew at TT (241.4 ps)
and IR drop (VDD 9.2%, VSS 16.8%) miss and stand in `signoff/pending`, as
do our clock report and the views' comparison. The record is
`runs/r14_signoff_run.rst`, and `runs/signoff.csv` holds run 14's figures.

Run 16 (RTL and flow of 737cf23) is the first run from synthesis with
nothing reused since RTL freeze. Its detailed routing did not converge in
the session (27 violations left after 12 passes and 6 h 14 min, against 0
after 7 passes in run 14), so it has no sign-off verdict. Its figures up to
global routing are in `runs/r16_clock_regions.rst`, with the clock region
trials made on its placement. The flow of main (4d7e97c and later)
has changed since run 16, and no run has yet been routed with it:
- Clock regions. Each dividing gate is cloned for the west and east halves
  of the core on one trunk. On run 16's placement through global routing
  (trial E) every crossing offset is within 80 ps (clk_q to clk_h -65.5 ps
  against -111.3 ps), hold took 9,202 buffers against 11,240, and the hold
  sessions after global routing closed. Insertion rose by 20 to 30 ps, so
  clk_core misses its 350 ps there (361.3 ps). The flow of fb6a781 is trial
  E's. Trial G, which differed only in where the clock and reset unit's
  registers went, missed clk_q to clk_h by 12 to 17 ps and left -24.2 ps of
  hold at FF, so the margins are thin until a routed run confirms them. Run
  17, main at f19afba from a fresh checkout, reproduced trial E exactly
  through global routing.
- The timing ECO runs inside `make signoff` (fast func, fast shift, typical
  hold; slow setup) and sign-off judges its final database.

Closed:
- Specification, interface, review table and integration notes, and a
  Python reference model with the bench's directed tables in `tests/cases`.
- Murphi models of the deskew store and of the register handshake with both
  resets (`make model`), whose findings are in the specification.
- Every unit of the plan at its full count; `ADAPT_BLOCKS` = 4 (run 1).
- The self-checking bench (twelve runs, 23 s together under sign-off),
  which passes with mutants (30 of 30 over the design, 20 of 20 in control
  logic) and coverage (99.8% of lines, 97.6% of branches), in CI. Review
  rows T1 and T2 each have a directed run (`am_spacing`, `sof_restart`),
  which sign-off's coverage and mutant checks run and its bench check does
  not.
- The outline is fixed in the flow configuration, and the floorplan check
  fails on any other (shown on a widened copy of run 16's placement).
- The SRAM write enables are held low during shift, and the scan shift
  simulation fails on any SRAM model error (404 errors on a copy of run
  16's placement in which each SRAM writes where it reads; clean on run
  16's placement).
- Detailed routing to no violation in 3 h 14 min on 14 threads (run 14),
  with sign-off's `routing`, `lvs` and `drc` passing.
- Hand-off views: `make views` writes GDS, LEF, the pin order, Liberty and
  SPEF for the slow, typical and fast corners, netlists and stand-alone SDC
  for both modes, one session a corner, and `scripts/port_timing.sh`
  compares the models' port arcs with the flat netlist and its SPEF (passes
  on run 16's clock-tree views, fails on models from another database). The
  small text views in `views/` come from run 16's clock-tree database and
  must be written again from the release database.

Open:
- Hold at every corner (run 14: -26.9 ps SS, -43.4 ps TT, -59.3 ps FF with
  1,570 endpoints, in both modes). Run 16 left -22.3 ps at FF on global
  routes after its last fast session; trial E closed there.
- Clock trees: insertion (clk_core 361.3 ps in trial E on global routes),
  clk_h skew (174.1 ps, one deskew read leaf in the crowded deskew channel,
  222 ps on its own on global routes) and clk_q skew (103.0 ps). Our clock
  report misses. Moving registers across an SRAM to another leaf (trial F)
  made the offsets and hold worse and was dropped.
- Clock slew at TT (run 14: 241.4 ps) and signal slew (run 14: 96 pins);
  run 16 repaired the scan nets on global routes (23 buffers on 15 nets),
  not yet confirmed after routing.
- IR drop: VDD 9.2%, VSS 16.8% in run 14, on the grid before 50f1c88; the
  new grid is not yet judged on a routed database.
- The ECO stage has not yet run on this block to its end.
- Run time: run 16's detailed routing ran over 6 h and stopped converging
  at 27 violations (48,510 after its first pass, against 30,396 in run 14),
  on 12 threads shared with the trials. The power grid of 50f1c88 is the
  first suspect (see its record).
- CI runs the bench beside the flow (`make -j 4`); its time on the CI
  machine is not yet measured.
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
| Setup, every corner, OCV | no negative slack | +65.5 ps SS, +173.0 ps TT, +228.0 ps FF (func); shift +4.37 ns; sign-off on the routed database | run 14 (d89039a) |
| Hold, every corner | no negative slack | -26.9 ps SS (242 endpoints), -43.4 ps TT (863), -59.3 ps FF (1,570), both modes; sign-off | run 14 |
| Port budgets | client 1,600 ps, framer 400 ps, line 450 ps, register 4 ns | in the SDC at the mean clock arrival; early sign-off `sdc` passes | run 2 |
| Insertion delay | clk_core 350 ps, divided 420 ps | 310.7, 439.6, 411.0 ps (slow, func, routed; clk_h misses); with the clock regions on global routes 361.3, 519.2, 421.9 ps | run 14, `make clocks`; run 16 trial E (4d7e97c) |
| Skew per domain | 80 ps | 18.6, 137.8, 95.9 ps (slow, routed; clk_h and clk_q miss); 28.7, 174.1, 103.0 ps with the regions on global routes | run 14; run 16 trial E |
| Tree offsets at crossings | 80 ps | up to 117.1 ps slow (clk_q to clk_h), four of six pairs miss; with the regions on global routes all six within 80 ps (worst -65.5 ps slow, -75.7 ps fast) | run 14; run 16 trial E |
| SLVT share | at most 28% of cells | 12.7% of 89,803 cells | run 14 |
| Starting utilization, outline | 52%, near-square | 52.0%, die 156.06 x 156.06 um; 64.7% placed after routing | runs 8 and 14 |
| Pin sides | client west, line east, register and clocks north | held by `scripts/check_floorplan.tcl` | run 8 |
| Routing layers | signals M2 to M7, every third M7 track free | routed on M2 to M7 with no violation, 813 of 2,438 M7 tracks kept free; sign-off `routing`, `lvs` and `drc` pass | run 14 |
| Static IR drop | at most 3% per rail | VDD 9.23%, VSS 16.84% at 89.9 mW (TT, 71.4 mW in the SRAMs), nine points a rail; VDD 2.01%, VSS 2.92% with the grid and bump pads of 50f1c88 on run 13's placement | run 14, sign-off `ir` |
| Placed instances | planned about 50,000 | 72,513 placed (run 8); 89,803 after hold repair and routing, 13,999 of them hold buffers (run 14); 84,361 after global routing with 9,202 hold buffers (run 16 trial E) | runs 14 and 16 |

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
| `make flow-synth` ... `make flow-final` | The flow by stage, into `build/flow`; `flow-cts` and `flow-grt` include their hold sessions, and `flow-grt` stops after global routing |
| `make flow-eco` | Timing ECO on the routed database, one corner and mode a session, into the variant `eco`, whose final database and GDS are the block's |
| `make views` | Hand-off views from the final database into `build/views`; `make views-update` copies the small text views into `views/` |
| `make port-timing` | Ports of the slow and fast timing models against the flat netlist with its parasitics (5 ps or 5%) |
| `make xcheck`, `make scan`, `make clocks` | Four-state check, scan shift through every chain, clock tree report |
| `make signoff` | The whole flow to GDS with the timing ECO, the views, the full sign-off run on the ECO's final database, the floorplan and scan targets, the three checks above and the port timing script |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.
