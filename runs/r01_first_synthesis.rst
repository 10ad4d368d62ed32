Run 1: first synthesis and the choice of ADAPT_BLOCKS
=====================================================

The whole RTL, every unit at its full count, was synthesized as soon as the
last unit (deskew) landed, to count cells before any flow work and to set
``ADAPT_BLOCKS``. Two quick Yosys runs mapped the flat design with ABC onto
the RVT slow-corner cells (no Vt mix, no buffering), once with
``ADAPT_BLOCKS`` = 4 and once with 3. The flow's own synthesis (LVT, RVT and
SLVT, slow corner) followed on the same RTL with 4.

==========================  ===============  ===============  ================
Figure                      RVT, ADAPT = 4   RVT, ADAPT = 3   Flow, ADAPT = 4
==========================  ===============  ===============  ================
Cells                       65,843           66,261           73,501
Cell area (um2)             9,143            9,006            9,742
Flip-flops                  13,192           12,907           13,192
Clock gates (ICG)           205              205              205
SLVT share                  0                0                18.2%
==========================  ===============  ===============  ================

The flow figure is ``synth_stat.txt`` of the flow run through global
placement; its total of 11,943 um2 includes the eight SRAMs (2,247 um2).

The adaptation width does not drive the size here. The ingress (twenty
gearboxes and marker locks, about 29,500 cells) and the deskew store with its
hold buffers (about 19,500 cells) hold two thirds of the cells, and the
adaptation path shrinks by less than ABC's run-to-run spread when it goes
from four blocks to three. Three blocks would not bring the design nearer the
planned 50,000 placed instances, and would cut the deskew read ceiling from
1.40 to 1.08 times the client, which the deskew unit bench showed cannot
absorb stall bursts at the valid bound. ``ADAPT_BLOCKS`` stays at 4.

The design is about 47% above the plan's estimate of 50,000 placed instances
before scan, buffering and taps, and within the locked ceiling of 100,000
cells. Nothing was padded or cut to move the count.

Not checked in this run: timing (see the placement record), and the cell
count with scan flops, which replace every DFFHQN one for one.
