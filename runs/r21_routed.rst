Run 21: the two pre-route repairs for run 20's slew misses, routed
===================================================================

Run 21 is run 20's databases up to global routing (copied, not remade)
with the flow of 45a71ad from the clock session on: the clock session also
split register and SRAM clock pins over 70 um from their driver
(ECO_CLOCK_FAR), and the slow session after global routing buffered signal
loads still over 256 ps at slow after its ``repair_design``
(``flow/grt_signal.tcl``). Made in a worktree at 45a71ad with its own build
folder, ``make flow-final`` on 14 threads. Only ``signoff run ... -D
variant=base --only electrical,clocks,slack`` ran on it (the session had
to land); no full sign-off, no views.

- Clock session: 19 buffers on 16 clock nets (run 20: 17 on 15), among
  them a buffer for lane 1's gearbox register 78 um from its leaf buffer
  and two for lane 9's marker lock registers 70 to 80 um from theirs.
- Slow session: 2 signal buffers, before the scan enables of two lane clock
  gate copies (287 and 312 ps at slow on the global route's parasitics).
- Detailed route: no violation after pass 9 (38,714, 7,647, 5,788, 483,
  170, 91, 16, 14, 14, 0), 1 h 44 min on 14 threads.
- ``slack``: passes (36 of 36), setup and hold at every corner in both
  modes.
- ``clocks``: 1 of 13,221 clock pins over 60 ps at TT, 69.0 ps at
  ``g_lane[9].u_am_lock.block_out[3]``, one of the far registers that the
  new rule gave a buffer of its own; run 20's 122.0 ps pin is no longer
  over.
- ``electrical``: worse than run 20. The new buffer stands beside the far
  gate, so the long wire still hangs on the old driver and the buffer's
  input sees 388.2 ps at SS (381.8 ps TT, 380.4 ps FF), against the gate's
  343.8 ps in run 20; at SS 9 pins are over (the next 326.2 ps). A far load
  needs a buffer that drives the long wire from near the driver. The signal
  rule is therefore off again in the flow of this landing (ECO_SIGNAL_SLEW
  not set); its code stays, with this finding in its header.

Run 21 is not a candidate for sign-off; run 20 stays the latest full
sign-off. Its databases are in the build cache of this session only.
