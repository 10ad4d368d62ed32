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

The block is not signed off, and no routed database exists yet: `make
signoff` has not run end to end. The whole RTL is written at full size and
goes through the clock tree, hold repair and global routing on the designed
floorplan. Detailed routing is the open step. Run 11 (RTL of 7962aa0, flow
of 54b8dc9) still had 5,731 violations after three passes of the router
(about 3.5 hours on 12 threads) and was stopped. Run 12 (flow of 3899f92)
gives global routing less capacity on M2 and M3, and its router was in its
second pass at this landing, after 29,318 violations in the first (run 11:
37,643). The RTL is frozen at 7962aa0 and the outline is fixed (below).
Figures name their run.

Closed:
- Specification, interface, review table and integration notes, and a
  Python reference model with the bench's directed tables in `tests/cases`.
- Murphi models of the deskew store and of the register handshake with both
  resets (`make model`), whose findings are in the specification.
- Every unit of the plan at its full count; `ADAPT_BLOCKS` = 4 (run 1).
- The self-checking bench (twelve runs, 23 s together under sign-off),
  which passes with mutants (30 of 30 over the design, 20 of 20 in control
  logic) and coverage (99.8% of lines, 97.6% of branches), in CI.
- Clock trees by our own hooks (`flow/cts_pre.tcl`, `cts_balance.tcl`,
  `cts_post.tcl`): the mux at the clk_core pin, the dividing gates at the
  centre, SLVT buffers, the SRAM clocks by arrival and the trees balanced at
  the root. Insertion, skew and offsets meet their targets after the tree
  (run 8, placement estimate; table below).
- Hold repaired one corner and one mode at a time (`flow/hold_repair.tcl`),
  since with both corners loaded OpenSTA shows the fast corner about 10,000
  hold misses that one corner alone does not have (run 8).
- On run 11's global-routed netlist, sign-off's `size`, `structure`,
  `crossings`, `equiv`, `gatesim` and `rtl` pass. For `rtl`, 23 RTL flops
  that synthesis merged or dropped as constant are listed under
  `[[retimed]]`, so 523 of its 40,770 compare points rest on sign-off's
  random cycles rather than a proof, among them 18 read-address inputs of
  deskew SRAMs 2 and 3 that never changed in those cycles.
- Hand-off views: `make views` writes GDS, LEF, Liberty for each corner,
  netlists, SPEF and SDC from the final database (tried on a placed
  database; not yet on a routed one).

Open:
- Detailed routing, fill and GDS; then parasitics, timing in both modes at
  both corners, power, static IR drop, antennas, DRC and LVS under sign-off,
  the scan shift and clock report on the routed database, and the views from
  it. None of these has run on a routed layout yet. The router converges
  too slowly: most of its violations lie on M2 and M3 beside the pins, and
  after hold repair 64 of 876 placement bins of 5 um hold more than 80%
  cells (`runs/r11_detailed_routing.rst`). The estimated congestion is
  highest in the 9 um pin channel between the deskew SRAM columns and along
  the west edge. Run 13 widens the channel to 14 um and pads every cell by
  one site in placement; it had not reached global routing at this landing.
- Hold buffers: run 8 added 21,647 (30% of the placed cells, 97,208 cells
  in all against the ceiling of 100,000). Run 9 (flow of fa31479, through
  global routing, 83,936 cells) cut them to 8,304 with a 5 ps margin and the
  clk_cfg tree padded to the others. The padding overshot in runs 9 and 10;
  from 54b8dc9 it is sized from the second pad. Run 11 (54b8dc9) reached
  global routing with 8,156 hold buffers and 83,696 cells, no overflow,
  setup +57.5 ps and hold +0.2 ps (fast) after global routing. Run 12 has
  the same cells.
- The timing ECO stage (`make flow-eco`, `flow/eco.tcl`) has run only on the
  platform's small gcd design, where a hold repair rerouted 14 nets and
  ended clean. It has not run on this block.
- Review rows T1 and T2 (a new `AM_SPACING` taken at different times by the
  lanes and alignment, and an `ln_sof` restart in mid-word) are stated in the
  interface but have no run of their own.
- SRAM timing rests on the kit's typical-only model and is an estimate.

### RTL freeze and outline

The RTL is frozen at 7962aa0, the RTL of run 8. A later RTL change needs a
reason from a report, a review row or a failing test, named in its commit.
The outline is fixed at a die of 156.06 x 156.06 um (24,354.7 um2) with a
core of 151.74 x 151.74 um, from 52% starting utilization.

## Targets and results

Figures name the run and commit that made them; run records are in `runs/`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Client throughput | at least 103.0 Gb/s | 103.08 Gb/s | bench `workload`, sign-off, c6a23fc |
| Line word after request | at most 4 cycles | 3 cycles in every run | bench, sign-off, c6a23fc |
| Setup, slow corner, OCV | no negative slack | +57.5 ps after global routing (placement estimate) | runs 8 and 11 |
| Hold, slow and fast | no negative slack | +3.3 ps fast, +10.7 ps slow after global routing (placement estimate) | run 12 (3899f92) |
| Port budgets | client 1,600 ps, framer 400 ps, line 450 ps, register 4 ns | in the SDC at the mean clock arrival; early sign-off `sdc` passes | run 2 |
| Insertion delay | clk_core 350 ps, divided 420 ps | 338.5, 388.8, 387.5 ps (slow, placement estimate) | run 8 |
| Skew per domain | 80 ps | 23.3, 53.1, 60.5 ps | run 8 |
| Tree offsets at crossings | 80 ps | 57.1 ps slow, 62.7 ps fast | run 8 |
| SLVT share | at most 28% of cells | 15.3% after the tree | run 8 |
| Starting utilization, outline | 52%, near-square | 52.0%, die 156.06 x 156.06 um | run 8 |
| Pin sides | client west, line east, register and clocks north | held by `scripts/check_floorplan.tcl` | run 8 |
| Routing layers | signals M2 to M7, every third M7 track free | global route on M2 to M7 without overflow (43.1%); detailed routing not finished | run 12 |
| Static IR drop | at most 3% per rail | not measured | |
| Placed instances | planned about 50,000 | 72,513 placed; 83,696 after hold repair and global routing | runs 8 and 11 |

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
| `make flow-synth` ... `make flow-final` | The flow by stage, into `build/flow`; `flow-cts` includes the hold sessions, and `flow-grt` stops after global routing |
| `make flow-eco` | Timing ECO on the routed database, one corner and mode a session, into the variant `eco` with its own final database and GDS |
| `make views` | Hand-off views from the final database into `build/views` |
| `make xcheck`, `make scan`, `make clocks` | Four-state check, scan shift through every chain, clock tree report |
| `make signoff` | The whole flow to GDS, the full sign-off run, the floorplan and scan targets on the final database, and the three checks above |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.
