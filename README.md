# Craton-GMP

Craton-GMP is the client mapper of a 400G OTN muxponder. It takes one
100GBASE-R client from the PHY as four CAUI-4 lanes, recovers and deskews the
twenty PCS lanes, adapts the 66-bit block stream to the line rate with idle
deletion and insertion, and maps it into ODU4 with GMP, answering the
framer's word requests three clk_core cycles later. The chip has four copies.
It is one flat block, `craton_gmp`, in ASAP7 at 1.125 GHz (SS, 0.63 V,
100 C), with eight 128x64 two-port SRAMs, taken from SystemVerilog to layout
with OpenROAD-flow-scripts and our own Tcl hooks.

![Placed layout](runs/LAYOUT_PLACEHOLDER)

The documents are in `doc/`: the specification with its floorplan and
clocking (`spec.rst`), the ports and registers (`interface.rst`), the review
table (`design_review.rst`) and the integration notes (`integration.rst`).
Run records are in `runs/`.

## Status

STATUS_PLACEHOLDER

## Targets and results

TARGETS_PLACEHOLDER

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
| `make signoff` | The whole flow to GDS and the full sign-off run |

`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.
