Craton-GMP design review
========================

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. Each row gives the failing case, its
severity, the fix now in "Craton-GMP specification" and "Craton-GMP
interface" (or the reason for none), and the test or run that covers it. Runs
are those of the testbench, named by plusarg.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Four blocks (264 bits) with a packer residue of 120 bits complete three
       words in one clk_h cycle, and the first and third fall in the same
       FIFO bank, so a word is lost.
     - high
     - Spill in the packer and a stall from the deskew read to the packer,
       sized in the specification's "Packer spill and stall".
     - Assertion that no FIFO bank is written twice in a cycle. ``workload``
       and ``ppm_fast`` with a lossless scoreboard.
   * - R2
     - A register written to 2048, then ``rst_n`` alone: the gated clock of
       the register never ticks in reset, and the first read returns 2048
       instead of 16383. FIFO pointers keep stale values the same way.
     - high
     - Every gated group takes (enable or reset) as its gate enable.
     - ``reset_core`` reads every reset value in the first cycle after release
       and checks that no word from before the reset reaches the line. The
       four-state simulation.
   * - R3
     - A read is acknowledged at a clk_q edge and ``rst_n`` clears the
       read data one clk_q cycle later, so ``cfg_ack`` rises with 0 on
       ``cfg_rdata``.
     - medium
     - ``cfg_rdata`` is not cleared by the core reset, and the interface
       states the outcome of every meeting of a transfer with either reset.
     - Murphi register handshake model with both resets. ``reset_core`` and
       ``reset_cfg`` with resets in mid-transfer at several phases.
   * - R4
     - ``div_sync`` with the phase counter at 2 stretches one clk_q period,
       and a held ``div_sync`` stops the divided clocks.
     - medium
     - ``div_sync`` acts only in reset. Outside reset it sets ``DIV_SLIP`` when
       it disagrees with the phase.
     - ``div_sync`` (no effect on data, status bit set). The four-state
       simulation.
   * - R5
     - A request taken one cycle before the mapper enters reset is never
       answered, and the framer goes on requesting through reset.
     - medium
     - ``ln_ready`` is low in reset and falls at least six cycles before the
       mapper enters reset.
     - ``reset_core``. Assertion that each request is answered in exactly 3
       cycles.
   * - R6
     - One lane lost stops the deskew read. The FIFO drains in 320 ns while
       relock takes about 420 us, and the read pointer can pass the write
       pointer.
     - medium
     - Replacement with Local Fault, fill-paced at the centre, until the client
       returns.
     - ``lane_loss``. Assertion that the read pointer never passes the write
       pointer.
   * - R7
     - A flop divider with the scan mux after it puts about 180 ps ahead of
       the divided trees (410 ps against 420) and about 130 ps between the
       trees in shift.
     - medium
     - Division by clock gates from one root, with an always-open gate of the
       same cell on clk_core and one scan mux at the pin.
     - Clock script on the routed database, every corner, both modes.
   * - R8
     - Four stacked SRAMs take 134.4 um of a 142 um core, and the split
       columns did not fit their slots.
     - medium
     - Both SRAM groups are 2 x 2 from the start, facing each other across a
       9 um pin channel, with region widths from the synthesized area.
     - First placement record with its congestion map. CI floorplan check.
   * - R9
     - ``ln_data`` timed from the clk_core pin with a 350 ps tree misses the
       450 ps output budget by 52 ps.
     - none
     - Not a fault. Port budgets count from the mean clock arrival of the
       port's registers, so the tree's latency cancels.
     - Sign-off port budget and clock checks.
   * - R10
     - 956 back-to-back requests read 940.7 words while 684.6 are written,
       a swing of the whole FIFO.
     - high
     - The framer makes at most 3 requests in any 4 cycles, which bounds the
       swing to 28 words. The window and the sample point follow from it.
     - Assertion on the request bound. ``workload`` and ``fill_window`` with
       the framer at its bound.
   * - R11
     - The client ports are timed on clk_q, which the chip top cannot see,
       and it has no signal to qualify a multicycle path with.
     - medium
     - Output ``div_phase``. The integration notes give the chip top's
       constraints for the client ports.
     - ``div_sync`` checks ``div_phase`` against the client sampling edges.
   * - R12
     - Chains stitched by location cross between clock trees at every region
       edge and need heavy hold repair in shift.
     - medium
     - Chains are kept within a domain where they can be, with a lockup latch
       at each crossing.
     - Scan shift simulation on the final netlist. Shift-mode hold at the fast
       corner in sign-off.

Second review
-------------

Each case below held for the plan as it then stood. The fixes are now in the
interface.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - ``ln_ready`` waited for ``ln_sof`` while a careful framer waited for
       ``ln_ready``, so neither moved after reset. With no client at power-up
       the FIFO never centred and the framer got nothing.
     - high
     - ``ln_ready`` rises at reset release. The first request taken with
       ``ln_sof`` starts a start frame (Cm 0). Replacement centres the FIFO
       without a client.
     - ``reset_core`` with a framer that waits for ``ln_ready`` and one that
       runs freely, and with the client absent at release.
   * - S2
     - Descrambling before marker removal leaves the marker bits in the
       descrambler's history, so the first block after every marker group
       comes out wrong and is sent on as good data.
     - high
     - Markers are removed in the deskew read, before the descrambler, whose
       state runs as the transmitter's did.
     - Stimulus in the clause 82 order from the reference model (scramble,
       then insert markers). ``workload`` and ``skew`` cross marker groups
       with a lossless scoreboard.
   * - S3
     - A one-word spill fills while later groups are already in the pipeline.
       Four cycles of five blocks leave two words for one register, and a
       word is lost.
     - high
     - While the spill is full, a stall freezes every stage from the deskew
       read to the packer in the same cycle. The spill holds two words, so
       a stall loses no write slot.
     - Assertion that no FIFO bank is written twice. ``fill_window`` with
       insertion on an idle-rich client.
   * - S4
     - Local Fault entered after the scrambler, so the far end descrambled
       the type 0x4B into 0x4A and saw errored blocks.
     - high
     - Local Fault blocks pass through the scrambler and packer, fill-paced.
     - ``lane_loss`` descrambles the line payload and checks Local Fault.
       Reference model self-test.
   * - S5
     - A framer pause of 240 cycles at the centre overwrites 44 unread words,
       which then leave in the wrong order as good data.
     - high
     - At fill 240 client blocks are discarded whole, ``OVERFLOW`` is set and
       replacement runs until the fill is back to 128.
     - ``framer_pause``. Assertion that the read pointer never passes the
       write pointer.
