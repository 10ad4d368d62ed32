# Craton-GMP

Craton-GMP is the client mapper of a 400G OTN muxponder. It takes one
100GBASE-R client from the PHY as four CAUI-4 lanes, recovers and deskews the
twenty PCS lanes, adapts the 66-bit block stream to the line rate with idle
deletion and insertion, and maps it into ODU4 with GMP, answering the
framer's word requests three clk_core cycles later. The chip has four copies.
It is one flat block, `craton_gmp`, in ASAP7 at 1.125 GHz (SS, 0.63 V,
100 C), with eight 128x64 two-port SRAMs, taken from SystemVerilog to layout
with OpenROAD-flow-scripts and our own Tcl hooks.

![Detailed placement of run 2, 156 x 156 um, deskew SRAMs left of centre and FIFO SRAMs to the east](runs/r02_placement.png)

The documents are in `doc/`: the specification with its floorplan and
clocking (`spec.rst`), the ports and registers (`interface.rst`), the review
table (`design_review.rst`) and the integration notes (`integration.rst`).
Run records are in `runs/`.

## Status

The block is not signed off. The whole RTL is written at full size and
placed on the designed floorplan; no clock tree, routing or GDS has been
accepted yet, and `make signoff` has not been run end to end.

Closed:
- Specification, interface, review table and integration notes, and a
  Python reference model with the bench's directed tables in `tests/cases`.
- Murphi models of the deskew store and of the register handshake with both
  resets (`make model`), whose findings are in the specification.
- Every unit of the plan at its full count; `ADAPT_BLOCKS` = 4 (run 1).
- The self-checking bench (twelve runs), which passes under sign-off with
  mutants (29 of 30, 18 of 20) and coverage (99.8% of lines, 97.6% of
  branches).
- Constraints for `func` and `shift`, and the flow through detailed
  placement with our own floorplan, pin, power-grid, scan and M7 hooks;
  placed timing at the slow corner is met on every clock (run 2).
- The four-state check on the synthesized netlist, the scan shift through
  all sixteen chains on the placed netlist, and the clock tree report.

Open:
- Clock trees: the stock tree builder left the divided trees about 600 ps
  behind clk_core (run 3). Our own hooks bring the trees within 50 ps of
  each other at crossing registers but for one pair (run 4); insertion delay
  and skew still miss. In the flow (run 6) setup after the tree repaired to
  -1.6 ps, but hold failed on 15,866 endpoints into the deskew hold buffers
  (-160.6 ps, stalled at -104.3 ps) and the run was stopped.
- Routing, antennas, fill, GDS, parasitics, both modes at both corners,
  power, static IR drop, DRC and LVS, equivalence, gate-level simulation,
  crossings and structure: none has run yet.
- Shift-mode timing: the flow times `func` only, and its hold repair does
  not see shift paths.
- The bench's twelve runs take 43 to 49 s together under sign-off, above
  the 40 s that sign-off recommends.
- RTL freeze and the fixed outline.

## Targets and results

Figures name the run and commit that made them; run records are in `runs/`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Client throughput | at least 103.0 Gb/s | 103.07 Gb/s | bench `workload`, sign-off, 15e2454 |
| Line word after request | at most 4 cycles | 3 cycles in every run | bench, sign-off, 15e2454 |
| Setup, slow corner, OCV | no negative slack | +100.5 ps worst (clk_h), ideal clocks | run 2 (32ad7e7, 2c44a78) |
| Hold, slow and fast | no negative slack | -104.3 ps after the tree, repair stalled | run 6 (7962aa0) |
| Port budgets | client 1,600 ps, framer 400 ps, line 450 ps, register 4 ns | in the SDC at the mean clock arrival; early sign-off `sdc` passes | run 2 |
| Insertion delay | clk_core 350 ps, divided 420 ps | 526, 555, 509 ps (own hooks, placement estimate) | run 4 |
| Skew per domain | 80 ps | 84, 152, 100 ps (own hooks) | run 4 |
| Tree offsets at crossings | 80 ps | 50 ps worst but clk_q to clk_h at 131 ps (own hooks) | run 4 |
| SLVT share | at most 28% of cells | 12.7% placed | run 2 |
| Starting utilization, outline | 52%, near-square | 52.0%, core 151.90 x 152.01 um, die 156.22 x 156.33 um | run 2 |
| Pin sides | client west, line east, register and clocks north | held by `scripts/check_floorplan.tcl` | run 2 |
| Routing layers | signals M1 to M7, every third M7 track free | 814 of 2,441 M7 tracks blocked; global route uses M2 to M7 without overflow | run 2 |
| Static IR drop | at most 3% per rail | not measured | |
| Placed instances | planned about 50,000 | 72,719 cells placed | run 2 |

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
| `make ci` | Bench with mutants under sign-off, the flow through global placement with its checks, and the early sign-off on the placed database |
| `make bench` | The bench's twelve runs under sign-off |
| `make model` | Murphi models of the deskew and the register handshake (outside CI) |
| `make model-test`, `make cases` | Reference model self-test; regenerate `tests/cases` |
| `make flow-synth` ... `make flow-final` | The flow by stage, into `build/flow` |
| `make xcheck`, `make scan`, `make clocks` | Four-state check, scan shift through every chain, clock tree report |
| `make signoff` | The whole flow to GDS, the full sign-off run and the three checks above |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.
