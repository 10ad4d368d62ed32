# Craton-GMP

Craton-GMP is the client mapper of a 400G OTN muxponder. It takes one
100GBASE-R client from the PHY as four CAUI-4 lanes, recovers and deskews the
twenty PCS lanes, adapts the 66-bit block stream to the line rate with idle
deletion and insertion, and maps it into ODU4 with GMP, answering the
framer's word requests three clk_core cycles later. The chip has four copies.
It is one flat block, `craton_gmp`, in ASAP7 at 1.125 GHz (SS, 0.63 V,
100 C), with eight 128x64 two-port SRAMs, taken from SystemVerilog to layout
with OpenROAD-flow-scripts and our own Tcl hooks.

![Run 13 after detailed routing, 156 x 156 um, deskew SRAMs left of centre and FIFO SRAMs to the east](runs/r13_routed.png)

The documents are in `doc/`: the specification with its floorplan and
clocking (`spec.rst`), the ports and registers (`interface.rst`), the review
table (`design_review.rst`) and the integration notes (`integration.rst`).
Run records are in `runs/`.

## Status

The block is not signed off. Run 13 (RTL of 7962aa0, flow settings of
b39d259) is the first full-size run through detailed routing, fill and GDS,
and the whole sign-off run has been made on its final database. The result
is dirty: the router was capped at four passes so that the database would
exist within one session, and ended with 105 markers. Setup is met at every
corner in both modes (+77.1 ps at SS). Hold misses by up to 80.7 ps at FF,
because a few clock subtrees in the ingress region arrive 20 to 60 ps later
routed than on the estimate that hold repair used, and the same trees break
the skew, insertion and clock slew targets. IR drop is 9.4% on VDD and
18.8% on VSS against 3%, worst beside the FIFO SRAMs. The record is
`runs/r13_first_routed.rst`. Every sign-off miss stands in
`signoff/pending` with its figure (sign-off then reads them as open, and
run 13's figures are recorded in `runs/signoff.csv`), and the misses of our
own clock report and floorplan check are listed below. The RTL is frozen at 7962aa0 and the
outline is fixed (below). Figures name their run.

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
- Scan shift through all 16 chains on run 13's final database (954 shift
  cycles, no mismatch), and the four-state check on its netlist.
- Hand-off views: `make views` writes GDS, LEF, Liberty and SPEF for each
  corner, netlists and SDC for both modes from the final database, one
  session a corner. Written from run 13's routed database in 17 minutes
  (clock to `ln_data[0]` 432 ps slow and 276 ps fast); they carry run 13's
  misses.

Open:
- Detailed routing to zero markers. Run 13's four passes took 2.9 hours on
  14 threads (28,706, 3,714, 2,752 and 105 markers), against 5,731 markers
  after three passes in run 11; the SRAM pin channel went from 9 to 14 um
  and every cell got one site of padding. The next run routes with the
  default pass limit. A resumed route on a saved database costs as much as
  a new one at this size, so the flow has no such stage.
- Hold at every sign-off corner (run 13: 761 fast-corner misses in func
  mode, worst -68.6 ps; -80.7 ps in shift mode) and the clock trees after
  routing (our clock report fails: skew clk_h 102.5 ps and clk_q 130.3 ps,
  clk_q insertion 436.6 ps, tree offsets up to 144.5 ps; sign-off's clock
  slew reaches 175 ps at TT). Many gated lane-tree nets reach loads 40 to
  126 um from their driver. The
  trees must be balanced against routed delays, and hold repaired with a
  margin at each corner.
- Signal slew: 243 pins over 320 ps at SS after routing (worst 539 ps),
  left by repair on the estimate without margin.
- IR drop (VDD 9.4%, VSS 18.8%): the M8 straps ended at the last M9 strap
  of their net, so the east strip was fed through M6 alone. The flow now
  carries them to the core edges, which gave 16.8% on VSS in a trial on a
  copy of run 13's database; the rest is spread over the grid, where
  current reaches M6 only under the M8 straps and each source is a single
  point.
- Our floorplan check fails run 13 on global routing's M7 adjustment (0.25
  against 0.20 on M6); the flow sets both to 0.20 from this landing.
- Flow changes after run 13, run only through global placement so far:
  repair aims 20% under the slew and load limits (`SLEW_MARGIN`,
  `CAP_MARGIN`), the M8 extension above, and global routing gives M7 the
  same adjustment as M4 to M6.
- LVS: six shorts left by the router, two of them to a supply.
- DRC: two M4 bends left by the router (on 52 of 256 windows); `routing`
  lists the router's markers. `rtl` (60 of 41,012 points on random cycles)
  and `gatesim` pass on the routed netlist.
- Review rows T1 and T2 (a new `AM_SPACING` taken at different times by the
  lanes and alignment, and an `ln_sof` restart in mid-word) are stated in the
  interface but have no run of their own.
- The timing ECO stage (`make flow-eco`, `flow/eco.tcl`) has run only on the
  platform's small gcd design. On this block its detailed routing would
  rebuild every clip of the die three times before any repair, which is
  about as long as a new route.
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
| Setup, every corner, OCV | no negative slack | +77.1 ps at SS, +224.8 ps at FF (func); shift +4.36 ns; sign-off on the routed database | run 13 (b39d259) |
| Hold, every corner | no negative slack | func -33.1 ps SS, -47.3 ps TT, -68.6 ps FF (761 endpoints); shift down to -80.7 ps FF; sign-off | run 13 |
| Port budgets | client 1,600 ps, framer 400 ps, line 450 ps, register 4 ns | in the SDC at the mean clock arrival; early sign-off `sdc` passes | run 2 |
| Insertion delay | clk_core 350 ps, divided 420 ps | 296.1, 408.9, 436.6 ps (slow, func, routed; clk_q misses) | run 13, `make clocks` |
| Skew per domain | 80 ps | 28.1, 102.5, 130.3 ps (slow, routed; clk_h and clk_q miss) | run 13 |
| Tree offsets at crossings | 80 ps | up to 144.5 ps slow (clk_core to clk_q), five of six pairs miss | run 13 |
| SLVT share | at most 28% of cells | 13.9% of 82,644 cells | run 13 |
| Starting utilization, outline | 52%, near-square | 52.0%, die 156.06 x 156.06 um; 62.3% placed after routing | runs 8 and 13 |
| Pin sides | client west, line east, register and clocks north | held by `scripts/check_floorplan.tcl` | run 8 |
| Routing layers | signals M2 to M7, every third M7 track free | routed on M2 to M7, 813 of 2,438 M7 tracks kept free; 105 router markers left after four passes | run 13 |
| Static IR drop | at most 3% per rail | VDD 9.43%, VSS 18.81% at 89.2 mW (TT, 71.4 mW in the SRAMs), nine points a rail | run 13, sign-off `ir` |
| Placed instances | planned about 50,000 | 72,513 placed (run 8); 82,644 after hold repair and global routing, 7,135 of them hold buffers | run 13 |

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
