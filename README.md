# Craton-GMP

Craton-GMP is the client mapper of a 400G OTN muxponder. It takes one
100GBASE-R client from the PHY as four CAUI-4 lanes, recovers and deskews the
twenty PCS lanes, adapts the 66-bit block stream to the line rate with idle
deletion and insertion, and maps it into ODU4 with GMP, answering the
framer's word requests three clk_core cycles later. The chip has four copies.
It is one flat block, `craton_gmp`, in ASAP7 at 1.125 GHz (SS, 0.63 V,
100 C), with eight 128x64 two-port SRAMs, taken from SystemVerilog to layout
with OpenROAD-flow-scripts and our own Tcl hooks.

![Run 33 after routing, 156 x 156 um: the eight SRAMs grey (deskew left of centre, FIFO to the east), the units' registers by colour (ingress blue, deskew orange, adaptation green, mapper red, FIFO purple, clock and reset yellow), the clock trunk from the north pin in thick black and the branches in thin grey; drawn by make overview](runs/r33_overview.png)

The documents are in `doc/`: the specification with its floorplan and
clocking (`spec.rst`), the ports and registers (`interface.rst`), the review
table (`design_review.rst`) and the integration notes (`integration.rst`).
Run records are in `runs/`.

## Status

The block is not signed off. Run 33, one `make signoff` of deafc66 from a
clean checkout, fails sign-off's `clocks` on four clock pins at 67.80 ps
of slew at TT against at most 60, and `slack` on one path at -3.5 ps of
setup at SS; `rtl` stays open on its two `tool:` rows, and our own checks
pass. Run 33b, `make signoff` of 37ffafd on run 33's build folder (only
the new setup stage on the routed database and what follows it ran),
passes `slack` (setup +23.4 ps SS) and fails `clocks` as run 33. Main
(d0f63e9) adds a mend of the slew miss (`CLOCK_NEAR` in `flow/flow.mk`),
tried on the global route only; its layout and sign-off are the next
run. `signoff/pending` lists the slew miss and `rebuilt`.

Main's RTL mends three faults of release 1.0, each with a bench run that
fails on release 1.0's RTL and passes now:
- 7217f8e: the JC bytes carry the increment and decrement
  indicators and inversion patterns of ITU-T G.709 Annex D, Table D.2
  (`jc_steps`), and `cfg_ack` no longer falls under a held request after
  `rst_cfg_n` cut the one before it (`cfg_cut`).
- a556faa: a request cut by `rst_cfg_n` is never performed with
  the write flag, address or data that the master drove after dropping
  `cfg_req` (`cfg_cut_values`: FILL_WINDOW read 0xC3 in 8 of 40 cuts on
  the old RTL). The handshake model checks it too (38380db).

Run 33 (`runs/r33_far_rule.rst`) is the last layout from a clean
checkout: one `make signoff FLOW_CORES=14 SIGNOFF_CORES=12
SIGNOFF_FLAGS=--record` from a clean clone of deafc66 with an empty build
folder and the locked limits beside it, from 13:06 to 17:24 on this
machine (4 h 18 min; route 1 h 55 min, views 4 min, sign-off 54 min),
with nothing run by hand inside it. It exited with an error from
sign-off's `slack` and `clocks`.
- Sign-off: `SIGNOFF FAIL craton_gmp (not signed off): 25 passed; failed:
  slack, clocks; open: rtl, rebuilt; not applicable: frozen, antenna,
  levels, faults, record`.
  - `clocks` fails on clock slew at TT in both modes: 67.80 ps at
    `g_lane[18].u_am_lock.block_out[48]`, 4 of 13,272 clock pins over. The
    four are registers that the first clock session left 49 to 53 um from
    their leaf buffer, 10 um short of the buffer it gave the same net's
    loads past 55 um, on the same wire. Run 32's three pins (61.47 ps) are
    mended by the 55 um far rule of deafc66.
  - `slack` fails setup at SS: -3.5 ps on `u_fifo.empty` to itself (run
    32: +35.8 ps), from 2 to 4 fF more on the path's RVT drivers after
    the route. Hold +26.8, +15.6 and +5.9 ps in func (SS, TT, FF), +11.3,
    +15.6 and +5.9 ps in shift.
  - `rebuilt` is open on its row (the committed views were run 32's);
    `rtl` on its two `tool:` rows (491 registers, 22 SRAM inputs).
  - `ir`: VDD 2.46% (17.2 mV), VSS 1.89%; `power` 59.3 mW; `routing`,
    `drc`, `lvs`, `equiv`, `crossings`, `electrical`, `gatesim`, `bench`,
    `coverage`, `mutants`, `goals` and the rest pass.
- Our checks inside it: all `OWN PASS` (floorplan and scan targets,
  four-state, scan shift of 16 chains, the clock report, port timing, the
  clone check with 142 copies). The clock report on sign-off's
  parasitics: clk_core 339.3 ps with 37.4 ps of skew, clk_h 403.9 / 66.8,
  clk_q 404.4 / 67.5 at slow (limits 350, 420, 420, skew 80); worst
  offset -59.9 ps slow, -44.1 ps fast (limit 80).
- Run 33b (in the same record): `make signoff FLOW_CORES=14
  SIGNOFF_CORES=12 SIGNOFF_FLAGS=--record` of 37ffafd in a copy of run
  33's build folder, its checkout's files dated before the build's, so
  that only `make flow-setup-vt` (`flow/setup_vt.tcl`: one cell,
  `_111977_`, OR3x1 from RVT to LVT; hold through it 113.7 ps at fast in
  both modes), the finish stage, the views, sign-off and our checks ran,
  from 17:09 to 18:17. `SIGNOFF FAIL craton_gmp (not signed off): 26
  passed; failed: clocks; open: rtl, rebuilt`: `slack` passes 36 of 36
  (setup +23.4 ps SS, +127.7 ps TT, +190.3 ps FF; hold as run 33), and
  `clocks` fails as in run 33; our checks pass. It is not a run from a
  clean checkout. `views/` holds its views, and `runs/signoff.csv` its
  figures (written by `--record`).
- Main's flow since (d0f63e9): on a net with a clock pin past the far rule,
  every register or SRAM clock pin past 40 um joins the far ones in the
  first clock session. On a copy of run 33's databases up to its global
  route, the global route's chain with it passes the clock report at
  global routing (clk_h 400.2 ps, skew 58.5 ps, worst offset -56.8 ps at
  slow); it has not been routed and signed off (its trial route beside a
  sign-off run ran out of memory).

Earlier runs, and what each decided, are in `runs/runs.rst`.

Release 1.0 is run 25 (`runs/r25_release.rst`):
one `make signoff FLOW_CORES=12 SIGNOFF_CORES=11` from a clean checkout of
main at ee848b3, with an empty build folder and the locked limits beside
it. Its sign-off gave
`SIGNOFF OPEN craton_gmp (not signed off): 29 passed; open: rtl; not
applicable: frozen, antenna, levels, faults`, with `lock` compared and
`record` within 2% of `runs/signoff.csv` (run 24's figures). On this
session's machine the flow took 6 h 25 min to the final database, twice
run 24's time for the same result (the same hold buffers, pads and
violations after every route pass).
- Met: setup (+10.0 ps SS) and hold (func +25.7 ps SS, +17.7 ps TT; worst
  +0.5 ps FF on an SRAM read address) at every corner in both modes,
  `electrical`, `clocks`, `drc`, `lvs`, `routing`, `power` (58.7 mW),
  `ir` (VDD 2.58%, VSS 2.89%), `equiv`, `gatesim`, `bench`, `coverage`,
  `mutants`, `sdc`, `constrained`, `exceptions`, `rebuilt` (the committed
  views against this run's), `goals`, `record` and the rest.
- `rtl`: open, 4 of 6 items passed, the two `tool:` rows of
  `signoff/pending` (470 registers and 22 SRAM inputs behind the clock
  regions' gate copies, which the check does not pair with the RTL's
  gates; the same with signoff 1.6d on runs 17, 20 and 24); `make clones`
  stands in and passes.
- Our checks: `make signoff` runs them after sign-off, which ended at
  22:50; the floorplan check passed there and the session landed before
  the rest. The same scripts ran beside sign-off on run 25's final database from a second checkout of the same commit,
  and all pass: the clock report (`CLOCKS PASS`, every figure equal to run
  24's: clk_core insertion 346.0 ps slow, worst offset -65.5 ps fast), the
  scan shift simulation (16 chains, 954 cycles), floorplan and scan
  targets, the four-state check, the clone check and port timing (1,540
  arcs a corner, none differing).
- The text views that run 25 built are byte for byte the committed ones
  (run 24's), and its overview picture is run 24's.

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
  of the core on one trunk (4d7e97c, rule of fb6a781), and the second clock
  session pads the earlier register's leaf of each crossing over 60 ps
  (a7d292e). Since 5cc124a a session after global routing copies register
  group gates for their far or late registers, divided clocks are padded
  to at most 425 ps as planned, and clk_core is padded up to the divided
  clocks. Since 3812597 that session first brings back every register past
  its clock's late limit, and the flow stops after global routing unless
  the clock report passes there with 5 ps to spare. Run 33 meets every
  insertion, skew and offset target of the clock report at both corners
  (clk_h 403.9 ps, skew 66.8 ps; worst offset -59.9 ps slow).
- Hold at every corner in both modes, and setup, under sign-off on the
  routed database after the threshold swaps of 37ffafd (run 33b: setup
  +23.4 ps SS, hold +5.9 ps FF in both modes; run 33 without them: setup
  -3.5 ps SS). The repair sessions on the global route keep port paths
  25 ps (setup) and 20 ps (hold) inside the port budgets (33cca41).
- Static IR drop with the grid's M5 straps over rows out of the core
  grid's reach (`flow/pdn_strips.tcl`; run 33: VDD 2.46%, VSS 1.89%).
- CI (`make ci`, bench beside the flow, and the test of the own checks'
  pending rule) passed in 535 s on a clone of 1222784 with an empty
  HOME.
- Hand-off views: `make views` writes GDS, LEF, the pin order, Liberty and
  SPEF for the slow, typical and fast corners, netlists and stand-alone SDC
  for both modes, one session a corner, and shift-mode timing models since
  c99c855, four sessions at a time inside `make signoff` (deafc66). The
  text views in `views/` are run 33b's, and `scripts/port_timing.sh`
  passes on them in both modes.

Open:
- Clock slew at TT on run 33 (and 33b): sign-off's `clocks` fails at
  67.80 ps against at most 60 (4 of 13,272 clock pins, worst
  `g_lane[18].u_am_lock.block_out[48]`). The flow's global-route
  parasitics read such far leaf wires far too fast (48 ps at slow for this
  net), so the sessions there judge clock pins by distance; the rule of
  d0f63e9 (`CLOCK_NEAR`) is tried on the global route only. No check on
  the global route or in the flow judges clock slew at TT. `signoff/pending`
  lists it.
- Sign-off's `rtl` on run 33: open on its two `tool:` rows, with 491
  registers and 22 SRAM inputs unmatched (release 1.0: 470); `make clones`
  pairs the 142 gate copies with their gates and passes.
- Thin margins on run 33: hold +5.9 ps FF on a deskew register to SRAM 1's
  data input (typical-only SRAM model); clk_q's skew 70.8 ps at fast
  against 80. Setup at SS rests on the threshold swaps on the routed
  database (run 33b: +23.4 ps; run 33 without them: -3.5 ps).
- Shift mode: the trees reach 429.9 ps (clk_h) and 430.5 ps (clk_q) at slow
  in shift on run 33 (func 403.9 and 404.4 ps); the clock report judges
  insertion in func only.
- Port timing on run 33 notes that the flat netlist drives `ln_data[84]`
  up to 39.1 ps (slow) and `ln_data[74]` up to 19.4 ps (fast) before the
  models' clock-to-output, so a chip top that times hold on the line data
  with the models reads it up to that much better than on the flat
  netlist.
- The handshake model needs two clk_q edges in every clk_cfg cycle, which
  281.25 MHz against at most 105 MHz gives. On one thread it takes 361 s
  (179 s on two), and the deskew models take 450 s, 1,441 s and 635 s, over
  the five minutes that the requirements give a model run; none has been cut
  down.
- The model and the bench change the master's outputs just after a clk_cfg
  edge. The interface requires `cfg_req`, `cfg_we`, `cfg_addr` and
  `cfg_wdata` to change only within 4 ns after an edge, also at a master
  reset, so a master whose flops `rst_cfg_n` resets directly asserts it in
  that time. A master that changes them inside the setup window of the edge
  that first takes a request breaks that rule: the held registers, the
  request register and the gate's enable would then sample independently,
  and the access could take a mix of values. No test covers such a master.
- Sign-off's `rtl` `tool:` rows (runs 17 to 33); the block cannot be
  signed off while they stand, so `--release` has not been run.
- The repair and ECO scripts that run 33 did not need stay in the tree at
  main, outside CI: `flow/drc_repair.tcl` and `flow/drc_steps.tcl` (the
  first step of `make flow-drc`, which copies a clean route, as in runs 29,
  31, 32 and 33) and the timing ECO (`make flow-eco`, `flow/eco*.tcl`).
  Incremental detailed routes on this block stopped with DRT-1231 in their
  third pass (runs 18 and 27); `flow/drc_steps.tcl` skips that pass's
  offset. The repair passes have not completed on a route with violations,
  nor has the timing ECO.
- Run time: `make signoff` from an empty folder took 4 h 18 min in run 33
  (flow 3 h 11 min with a route of 1 h 55 min on 14 threads, the views
  4 minutes four at a time, sign-off 54 minutes, our checks 9 minutes);
  run 32 took 5 h 43 min on the same machine.
- SRAM timing rests on the kit's typical-only model and is an estimate, and
  flat timing at a chip top can read hold a few ps worse than the block
  alone.

## Release 1.0

| Item | Release 1.0 |
|---|---|
| Commit | ee848b3 (run 25, `runs/r25_release.rst`) |
| Command | `make signoff FLOW_CORES=12 SIGNOFF_CORES=11` from a clean checkout of main, empty build folder, locked limits beside it |
| Verdict | `SIGNOFF OPEN craton_gmp (not signed off): 29 passed; open: rtl`: not signed off |
| `--release` | not run: it admits nothing open, and `rtl` is open |
| Views delivered | at ee848b3 in `views/`, equal to run 25's (`rebuilt`): `craton_gmp.lef`, `craton_gmp_slow.lib`, `craton_gmp_typical.lib`, `craton_gmp_fast.lib`, `craton_gmp_func.sdc`, `craton_gmp_shift.sdc`, `craton_gmp_pins.txt`; built by `make views` only: `craton_gmp.gds`, `craton_gmp.v`, `craton_gmp_pg.v`, `craton_gmp_{slow,typical,fast}.spef` |
| Our checks | pass on run 25's database: floorplan and scan targets inside `make signoff`; clock report, scan shift (16 chains), four-state check, clone check and port timing (1,540 arcs a corner, none differing) run by hand beside it, since the landing cut `make signoff` off after the floorplan check |
| Known faults | JC sent without II and DI (G.709 Annex D, Table D.2); `cfg_ack` can fall under a held request after `rst_cfg_n` cut the one before; a request cut by `rst_cfg_n` can be performed with values driven after `cfg_req` fell; no shift-mode timing models. Mended in main at 7217f8e and a556faa and laid out in runs 32 and 33, whose sign-off fails clock slew at TT (67.80 ps on run 33) and is open on `rtl`; `views/` in main now holds run 33b's views, not release 1.0's |
| Open | `rtl` (two `tool:` rows; `make clones` stands in); hold +0.5 ps at FF on an SRAM read address (met, thin; typical-only SRAM model); run time over six hours on this machine; the ECO stage not completed (no violation for it on this database) |

### RTL freeze and outline

The RTL was frozen at 7962aa0, the RTL of run 8. It has changed three
times since, each for a failing test named in its commit:
- 737cf23: the SRAM wrapper holds the write enables low during shift, for
  the collision that run 14's scan shift simulation reported.
- 7217f8e: the JC bytes carry II, DI and the inversion patterns
  of ITU-T G.709 Annex D, Table D.2 (bench run `jc_steps`), and `cfg_ack`
  takes no acknowledge from an earlier request's level after a request cut
  by `rst_cfg_n` (bench run `cfg_cut`).
- a556faa: the register port takes the write flag, address and
  data into clk_cfg registers as it first sees a request, so a cut request
  is never performed with values driven after `cfg_req` fell (bench run
  `cfg_cut_values`).
The outline is fixed at a die of 156.06 x 156.06 um (24,354.7 um2) with a
core of 151.74 x 151.74 um, from 52% starting utilization.

## Targets and results

Figures name the run and commit that made them; run records are in `runs/`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Client throughput | at least 103.0 Gb/s | 103.08 Gb/s | bench `workload`, sign-off, c6a23fc |
| Line word after request | at most 4 cycles | 3 cycles in every run | bench, sign-off, c6a23fc |
| Setup, every corner, OCV | no negative slack | +23.4 ps SS, +127.7 ps TT, +190.3 ps FF (func); shift +4.31 ns SS; sign-off on the routed database after the threshold swaps (run 33 without them: -3.5 ps SS on one path) | run 33b (37ffafd on run 33's route) |
| Hold, every corner | no negative slack | met in both modes: func +26.8 ps SS, +15.6 ps TT, +5.9 ps FF; shift +11.3 ps SS, +15.6 ps TT, +5.9 ps FF; sign-off | runs 33 and 33b |
| Signal slew | 320 ps | met at every corner in both modes (sign-off `electrical`; run 24: worst 286 ps SS) | runs 33 and 33b |
| Clock slew at TT | 60 ps | missed: 4 of 13,272 clock pins over, worst 67.80 ps (`g_lane[18].u_am_lock.block_out[48]`); run 32: 61.47 ps, 3 pins | run 33, sign-off `clocks` |
| Port budgets | client 1,600 ps, framer 400 ps, line 450 ps, register 4 ns | in the SDC at the mean clock arrival; sign-off `sdc` and `constrained` pass; model against flat ports: no arc over 5 ps or 5% (largest difference -10.2 ps on a scan output, within 5%) | run 33, `scripts/port_timing.sh` |
| Insertion delay | clk_core 350 ps, divided 420 ps | met: clk_core, clk_h, clk_q 339.3, 403.9, 404.4 ps (slow, func, routed); fast 220.0, 272.7, 286.5 ps (run 31: clk_h 430.5 ps slow) | run 33, `make clocks` |
| Skew per domain | 80 ps | met: 37.4, 66.8, 67.5 ps (slow, routed); fast 28.0, 54.9, 70.8 ps (run 31: clk_h 94.6 ps slow) | run 33 |
| Tree offsets at crossings | 80 ps | all six within 80 ps at both corners; worst -59.9 ps slow (clk_q to clk_h), -44.1 ps fast (run 31: -79.8 ps slow) | run 33 |
| SLVT share | at most 28% of cells | 12.7% of 89,803 cells | run 14 |
| Starting utilization, outline | 52%, near-square | 52.1%, die 156.06 x 156.06 um; 64.5% placed, 65% after routing | run 20 |
| Pin sides | client west, line east, register and clocks north | held by `scripts/check_floorplan.tcl` (passes on run 33) | run 33 |
| Routing layers | signals M2 to M7, every third M7 track free | routed on M2 to M7 with no violation, 813 of 2,438 M7 tracks kept free; sign-off `routing`, `lvs` and `drc` pass | run 20 |
| Static IR drop | at most 3% per rail | met: VDD 2.46% (17.2 mV), VSS 1.89% (13.3 mV), with the M5 straps of `flow/pdn_strips.tcl` (run 29 without them: VSS 3.015%) | run 33, sign-off `ir` |
| Placed instances | planned about 50,000 | 72,513 placed (run 8); 88,324 cells after routing in run 33 (sign-off's count), with 10,654 hold buffers made on the way | runs 8 and 33 |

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
| `make ci` | Bench with coverage and mutants under sign-off, the flow through global placement with its checks, the early sign-off on the placed database, and the test of the own checks' pending rule |
| `make bench` | The bench's twelve runs under sign-off (`make function` adds the five directed runs, coverage and mutants) |
| `make model` | Murphi models of the deskew and the register handshake (outside CI) |
| `make model-test`, `make cases` | Reference model self-test; regenerate `tests/cases` |
| `make flow-synth` ... `make flow-final` | The flow by stage, into `build/flow`; `flow-cts` and `flow-grt` include their hold sessions, `flow-grt` also the two clock sessions (`flow/grt_clock.tcl`: far and slow clock loads split, then register groups balanced, `flow/grt_clock_groups.tcl`), the scan-input hold buffers and the last slew session (`flow/grt_signal.tcl`), then the clock report on the result at global routing with a 5 ps margin (into `build/flow/clocks_grt`), which stops the flow when it fails; `flow-grt` stops after global routing |
| `make flow-drc` | The block's final database: repair of the violations that the route left after its 16 passes (`flow/drc_repair.tcl`: the cells around them spread and their nets routed again), then the setup swaps (`make flow-setup-vt`, `flow/setup_vt.tcl`: RVT cells on paths under 10 ps of setup at SS to their LVT twins, with a hold check through them at fast in both modes), then the finish stage, into the variant `eco`; where the route left no violations, the repair copies the database |
| `make flow-eco` | The timing ECO after that repair, one corner and mode a session, into the same variant (not on the sign-off path; its route has not completed) |
| `make overview` | The picture above, from the final database (`OVERVIEW_ODB` for another) |
| `make views` | Hand-off views from the final database into `build/views`; `make views-update` copies the small text views into `views/` |
| `make port-timing` | Ports of the slow and fast timing models of both modes against the flat netlist with its parasitics (5 ps or 5%) |
| `make xcheck`, `make scan`, `make clocks`, `make clones` | Four-state check, scan shift through every chain, clock tree report (`CLOCK_REPORT_CASES=func:typical make clocks` for the typical corner), clock region copies against their gates |
| `make signoff` | The whole flow to GDS (with `flow-drc`, without the timing ECO), the views, the full sign-off run on the routed database, the floorplan and scan targets, the four checks above and the port timing script, each under its key in `signoff/pending` (floorplan, xcheck, scan, clocks, port_timing, clones); `FLOW_CORES` sets the flow's threads (14 unless given, the count of the recorded runs; the detailed route repeats exactly only at one count), `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.
