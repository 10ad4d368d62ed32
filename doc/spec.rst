Craton-GMP specification
========================

Craton-GMP maps one 100GBASE-R client into ODU4 with GMP. It takes the client
from the PHY as four CAUI-4 lanes, recovers and deskews the twenty PCS lanes,
adapts the 66-bit block stream to the line rate and hands the ODU4 frame to
the framer as 128-bit words, one per request. The chip has four copies, one
per client. The block is one flat level, ``craton_gmp``, in ASAP7 at
1.125 GHz (SS, 0.63 V, 100 C).

The ports, registers, bit orders, frame format and the outcome of every reset
are specified in "Craton-GMP interface". This document gives the design
behind them and derives its sizes once.

Data flow
---------

Client words arrive on clk_q. Each CAUI lane word is split bit by bit into
five 32-bit PCS lane words, a gearbox on each PCS lane finds the 66-bit block
boundary, and marker lock gives each lane its logical number and checks BIP.
The deskew store, four SRAMs on clk_h, keeps each logical lane from its
marker on and reads the lanes back in logical order, ``ADAPT_BLOCKS`` blocks
per clk_h cycle, without the markers. Adaptation descrambles the blocks,
deletes or inserts idles when the rate loop asks, scrambles them again and
packs them into 128-bit GMP words. Up to two words per clk_h cycle go into a
256-word FIFO. The mapper on clk_core reads the FIFO at the data positions
that Cm gives, adds the JC overhead and answers each framer request three
cycles after it. Once per frame the rate loop samples the FIFO fill and sets
Cm for the frame after next.

=========================  ========  =======================================
Stage                      Clock     Per cycle
=========================  ========  =======================================
Client input               clk_q     4 x 160 bits, each with a valid
PCS lanes                  clk_q     20 x 32 bits
Block lock, marker lock    clk_q     at most one block per PCS lane
Deskew read to packer      clk_h     ``ADAPT_BLOCKS`` blocks, plus one idle
                                     when one is inserted
FIFO write                 clk_h     at most 2 words
FIFO read, line output     clk_core  at most 1 word
=========================  ========  =======================================

Rates
-----

Every rate below follows from the client's 103.125 Gb/s and the 1.125 GHz
clk_core. The ODU4 rate is 239/227 x 99.5328 Gb/s = 104.794 Gb/s.

==============================  ========================  ========================================
Quantity                        Value                     Derivation
==============================  ========================  ========================================
clk_core, clk_h, clk_q          888.9, 1777.8,            1/1.125 GHz, x2, x4
                                3555.6 ps
Client blocks                   1.5625 G/s                103.125 Gb/s / 66
Blocks per clk_h cycle          2.778                     1.5625 G/s x 1777.8 ps
CAUI lane                       25.781 Gb/s               103.125 / 4
CAUI valid density              55/96 = 0.5729            25.781 Gb/s / 160 bits / 281.25 MHz
Valid bound                     5 in 8 = 0.625            1.091 times the nominal density
PCS lane block period           12.8 ns                   66 bits / 5.156 Gb/s
Blocks per PCS lane, clk_q      0.278 nominal,            32 / 66 x 0.5729, 32 / 66 x 0.625
                                0.303 at the bound
Adaptation, ADAPT_BLOCKS = 4    1.44 x client             4 / 2.778
Adaptation, ADAPT_BLOCKS = 3    1.08 x client             3 / 2.778
FIFO write, mean                1.432 words / clk_h       2.778 x 66 / 128
                                0.716 words / clk_core
FIFO write, most                2 words / clk_h           one write port per bank
Write ceiling                   3.88 blocks / clk_h       256 / 66, 1.40 x client
ODU4 frame                      1313.66 clk_core          122,368 bits / 104.794 Gb/s x 1.125 GHz
Framer requests                 0.7277 / clk_core         956 / 1313.66
Cm, markers kept                940.77                    0.7161 x 1313.66
Cm, markers removed             940.71                    x 16383 / 16384 at AM_SPACING 16383
==============================  ========================  ========================================

Cm is the number of client words that arrive in one frame, so the loop holds
the mean Cm at 940.71 with the standard marker spacing. A client at +100 ppm
moves it by 0.094 words and an ODU4 at 20 ppm by 0.019, both far inside the
Cm range of 935 to 947. With a marker spacing of 2048, as the workload run
uses, the mean Cm is 940.31 and the client bits carried are
103.125 x 2048 / 2049 = 103.075 Gb/s.

Adaptation width
~~~~~~~~~~~~~~~~

``ADAPT_BLOCKS`` is the number of blocks per clk_h cycle from the deskew read
through the packer. It is 4, which reads 1.44 times the client. The headroom
above 1.0 lets the deskew read catch up after a marker round and after a
stall, and it carries the inserted idles. The first synthesis compared it with
3 (see "Run 1: first synthesis and the choice of ADAPT_BLOCKS").

=========================================  ==========  ==========
Cells after the first synthesis            4 blocks    3 blocks
=========================================  ==========  ==========
Quick mapping onto RVT cells               65,843      66,261
Flow synthesis, mixed Vt                   73,501
=========================================  ==========  ==========

The ingress and the deskew store hold two thirds of the cells, so the
adaptation width does not drive the size. Three blocks would shrink the
adaptation path by less than the mapping's run-to-run spread, and would cut
the read ceiling to 1.08 times the client, too little to absorb stall bursts
at the valid bound.

Packer spill and stall
~~~~~~~~~~~~~~~~~~~~~~

Four blocks are 264 bits, more than the 256 bits of two FIFO words. With a
packer residue of 120 bits or more, a group of four completes three words,
and with an inserted idle (330 bits) a residue of 54 bits is enough. Words
``w``, ``w + 1`` and ``w + 2`` fall in banks ``b``, ``b xor 1`` and ``b``,
so the third must wait a cycle. The packer keeps such words in a spill of two
words. While both spill words are full, the packer asserts ``stall``, which
freezes every stage from the deskew read to the packer in the same cycle, and
the packer writes the two spill words. The stages hold their groups through
the stall, so no block in flight is lost and none is read twice.

A stall cycle still writes two words, so the spill costs no write slot and the
sustained ceiling is the write port's, 3.88 blocks per clk_h cycle or 1.40
times the client. A spill of one word would waste a slot in every stall. The
table compares the two for the group sizes the packer sees.

=============================  ===========================  ===========================
Groups into the packer         One-word spill               Two-word spill
=============================  ===========================  ===========================
4 blocks every cycle           3.76 blocks / clk_h (1.36x)  3.88 blocks / clk_h (1.40x)
4 blocks and an inserted idle  3.17 blocks / clk_h, so the  3.88 blocks / clk_h, deskew
                               deskew read falls to 2.54,   read 3.10
                               below the client's 2.78
3 blocks every cycle           never stalls                 never stalls
=============================  ===========================  ===========================

With one word, an idle-only client under insertion would fill the deskew
store until it reported a fault, so the spill holds two words. The
adaptation unit bench confirms the two-word figures.

=====================================================  ============  ======================
Case in the adaptation unit bench                      Stall cycles  Deskew read per clk_h
=====================================================  ============  ======================
Idle-only client, insertion at full rate               15.6%         2.777 blocks (the
                                                                     client's rate)
4 blocks every cycle, about 60% idles, with insertion  22%           3.11 blocks
=====================================================  ============  ======================

Units
-----

``caui_rx`` (four, clk_q) registers a 160-bit lane word when its valid is high
and splits it into five 32-bit PCS lane words. Bit ``j`` goes to PCS lane
``j mod 5`` of the CAUI lane as bit ``j div 5``.

``pcs_gearbox`` (twenty, clk_q) turns 32-bit words into 66-bit blocks and
keeps block lock by the rule in the interface. A block completes every two or
three valid words, so at most one block per lane leaves in a clk_q cycle.

``am_lock`` (twenty, clk_q) finds the alignment marker, takes the logical lane
number from it, counts the expected marker positions from ``AM_SPACING``,
checks BIP3 and counts BIP errors. It flags each marker to the deskew.

``deskew`` (clk_h) has a write side and a read side. The write side holds up
to two completed blocks per physical lane, maps each to its logical lane
through the lane map, and writes one block per SRAM per clk_h cycle into the
lane's ring. The read side aligns the lanes on their markers, drops the
marker entries and reads ``ADAPT_BLOCKS`` ordered blocks per clk_h cycle
unless ``stall`` is high.

``descrambler`` (clk_h) descrambles the payloads of a group as one stream
behind the last 58 bits of the previous group. Markers never reach it, so its
state runs exactly as the transmitter's scrambler did. It holds through a
stall.

``block_filter`` (clk_h) deletes or inserts idles while the rate loop asks,
switches between client blocks and Local Fault blocks at a block boundary,
and handles the FIFO faults. It passes up to ``ADAPT_BLOCKS + 1`` blocks and
their count.

``scrambler`` (clk_h) scrambles the counted blocks of a group as one stream
and keeps the last 58 output bits of the last counted block.

``gmp_packer`` (clk_h) packs blocks back to back into 128-bit words, writes at
most two per cycle into the FIFO, keeps the two-word spill and drives
``stall``.

``gmp_fifo`` (written on clk_h, read on clk_core) holds 256 words in four
SRAMs and reports its fill. A read returns its word two clk_core cycles after
the request. The read pointer never passes the write pointer.

``gmp_mapper`` (clk_core) takes requests, counts frame positions, decides data
and stuff positions, prefetches FIFO words into a three-word queue, builds
the line word with the overhead and drives ``ln_ready``, ``ln_valid`` and
``ln_data``. The decision
for GMP word ``g`` keeps an accumulator ``a = (a + Cm) mod 950`` and marks a
data word when ``a < Cm``, which is the interface's rule taken one word at a
time, one 10-bit add and compare per word.

``rate_loop`` (clk_core) samples the fill at frame word 900, computes the
next Cm and asks for idle deletion or insertion.

``cfg_bridge`` (clk_cfg and clk_q) carries the four-phase handshake across
with two-flop synchronizers and holds ``cfg_rdata``. It takes the write
flag, address and data into clk_cfg registers at the edge where it first
sees a request, and they cross as held data under the synchronized request,
which is raised from a clk_cfg register too, in the
valid/accept form described in "Obtaining consistent global state dumps to
interactively debug systems on chip with multiple clocks", section 2.2. The
number of cycles an access takes varies by one with the clock phases (same
paper, section 2.3), so the testbench checks register accesses by order and
outcome, never by cycle. How the bridge meets the two resets is described
under Resets.

``csr`` (clk_q) is the register file.

``clock_reset`` holds the scan clock muxes, the phase counter, the three
clock gates that make clk_core, clk_h and clk_q, the phase flags, the reset
synchronizers that order the resets, ``div_phase`` and the ``DIV_SLIP``
event.

The wrappers ``sram_2p_128x64``, ``clock_gate``, ``clock_mux`` and
``sync_2ff`` are the only places where kit cells or macros appear.

Deskew store
------------

The store must absorb 180 ns of skew between the lanes, which is 14.1 blocks
of 12.8 ns. Each SRAM has 128 rows and takes five logical lanes, so each lane
gets 25 entries (320 ns) and 125 rows are used. The 10.9 entries beyond the
skew cover the wait in the hold buffers, the read's lag of one row, and the
clk_q bursts of the valid.

=======================  =============================================
Item                     Value
=======================  =============================================
Skew absorbed            180 ns = 14.1 blocks
Entries per lane         25 (320 ns)
Reach                    24 blocks (307 ns) of lead held; at 25 the
                         alignment may fault, from 26 it faults
Logical lane ``L``       SRAM ``L mod 4``, rows ``25 (L div 4)`` to
                         ``25 (L div 4) + 24``
SRAM row                 64-bit block payload
Sync header              one bit (data or control) in a 20 x 25 flop
                         array beside the SRAMs
Hold buffer              2 blocks per physical lane
Write demand per SRAM    1.52 blocks per clk_q cycle at the valid
                         bound (1.39 nominal), against 2 slots
Read                     ``ADAPT_BLOCKS`` consecutive logical lanes,
                         one row from each of as many SRAMs
=======================  =============================================

Each SRAM serves five logical lanes with one write per clk_h cycle, two per
clk_q cycle. At the valid bound a lane completes 5/8 x 32/66 = 0.303 blocks
per clk_q cycle, so the demand is 1.52 against 2. A lane holds at most two
completed blocks while it waits, because its next block takes at least two
clk_q cycles to complete while its SRAM serves all five lanes within three.
The write grants are decided round robin one cycle ahead, so the grant
register drives the write mux of each SRAM (one of twenty lanes, 64 bits and
the row) and the ring counts directly. No SRAM write is made while the lane map
is invalid, because two lanes that swap numbers would otherwise write into
each other's rows. A renumbered lane reads as a map loss for one clk_q period,
so the rings restart.

Any four consecutive logical lanes (mod 20) lie in four different SRAMs, so a
read of 3 or 4 ordered blocks touches each SRAM once. A round of twenty blocks
is five reads at ``ADAPT_BLOCKS`` = 4. At 3, reads cross row boundaries,
which is still conflict-free because 20 is a multiple of 4.

Alignment starts when the lane map becomes valid. Each lane starts storing at
its next marker, and the reader starts when all twenty are storing. Markers
are written into the rings like blocks, with a flag in the hold buffer, and
each lane keeps one marker record (a valid bit and the ring index of its
marker entry). The reader counts rounds against ``AM_SPACING``, latched when
the alignment starts, and drops the marker entries lane by lane: at a marker
round a lane releases its marker entry together with its next data entry, so
no marker reaches the descrambler. A skip cycle for whole marker rounds would
not do, because when groups span rounds it would free a marker entry ahead of
an entry not yet read.

A lane faults the alignment on any of these:

* a second marker while its record is valid,
* a data entry read at the recorded index,
* a skipped entry that is not at the recorded index,
* a block that arrives at a full hold buffer.

The last is the overrun. A lane whose ring is full keeps its blocks in its
hold buffer. With one lane held back by whole blocks, the lanes align and
stay aligned up to a lead of 24 blocks (307 ns); at 25 they align and then
fault in some marker periods, depending on the clock phases, and from 26 in
every period. That is the reach, against the 14.1 blocks that the skew
needs. Whatever the reach, no lane leads by more than the 27 places of its
ring and hold buffer without a fault. Because each lane keeps one marker
record, the marker period must exceed those places and the skew together,
25 + 2 + 14 = 41 blocks. The smallest legal spacing (64, a period
of 65 blocks) meets this, and the standard one (16384 blocks) by far. A
fault sets ``DESKEW_FAULT`` and restarts the alignment one clk_h cycle after
detection, which keeps the check off the clear fan-out. When the map becomes
valid inside a marker group, the lanes whose markers have passed wait a whole
marker period, so the first alignment after lock can fail once.

Two cases behave in a way that may not be expected. A false marker flag on a
lane that has not yet started storing makes that lane start on the wrong
block. Groups then come out of order until the next marker round, where the
marker record check faults and the alignment restarts. A fault while
``stall`` holds a valid group lets the group out after ``stall`` falls, and
the block filter discards it because ``lanes_ok`` is low by then.

A read of a row is never issued in the cycle that writes the same row. The
simulation model of the SRAM reports such a read as an error, which fails the
run. The macro's hold time is 50 ps in its model at every corner, so its
inputs need hold repair.

FIFO and fill
-------------

The FIFO holds 256 words. Word ``w`` goes to bank ``w mod 2`` (F0 and F1 hold
its two halves, or F2 and F3) at row ``(w div 2) mod 128``. The two words of
one clk_h write are consecutive, so they always fall in different banks.

==============================  ============  ==================================
Item                            Words         Derivation
==============================  ============  ==================================
Depth                           256           four 128 x 64 SRAMs
Fill centre                     128           half the depth
Swing within a frame            27.9          39.0 idle cycles x 0.716
Fill window (reset value)       88 to 168     128 +/- 40
Overflow threshold              240           below 256 by the words in flight
Words in flight at overflow     about 13      see below
==============================  ============  ==================================

The framer sends 956 requests per 1313.66 cycles and at most 3 in any 4
cycles. At that bound the 956 requests take 1274.7 cycles, so a framer can
stop for 39.0 cycles in one stretch each frame. The FIFO gains 27.9 words in
the gap and loses them during the requests, so the fill at a given frame
position differs from the frame's mean by at most 28 words. A framer repeats
its pattern every frame, so this is a fixed offset of the sample and not noise
in the loop. The window of 40 words covers the swing and the write side's
bursts: two words per clk_h cycle, the spill, and the 10.3 words of the
twenty markers that a marker round removes at once.

When the fill reaches 240, the block filter discards client blocks. The fill
it compares counts the writes of earlier clk_h edges, and the filter still
takes one client group in the cycle of the compare. What is past the compare
is still written. Insertion is off above the centre, so every group holds at
most 4 blocks.

=================================  =========  ==========================================
Past the compare                   Words      Derivation
=================================  =========  ==========================================
Write in the cycle of the compare  2
Packer output registers            2
Spill                              2
Three groups and the residue       7          groups in the filter's output, the
                                              scrambler's output and the packer's
                                              alignment register, (3 x 264 + 127) / 128
                                              in whole words
Total                              about 13
=================================  =========  ==========================================

The fill therefore peaks at about 253. The highest fill measured in the
adaptation unit bench was 252. Both stay below 256, where a read and a write
of one SRAM row could meet, so the FIFO never overflows. The RTL must keep to
this count of stages, and the ``framer_pause`` run and the FIFO assertions
check it.

Line path and request latency
-----------------------------

A request taken at edge ``k`` is answered with the word launched at edge
``k + 3``, which the framer samples at ``k + 4``. The latency is fixed, so the
framer needs no tag. The requirement allows the word 4 cycles after its
request, and the framer sees it 4 edges after the one that took the request.

=====  ==================================================================
Edge   Registers loaded
=====  ==================================================================
k      capture: request and ``ln_sof``
k + 1  word: row, overhead or payload, JC byte wanted, last column, data
       or stuff, queue slot, all prepared for the next request beforehand
k + 2  select: the GMP word from the prefetch queue (zero for stuff), the
       JC byte and the half-word controls
k + 3  output: line word from the new GMP word and the held second half
       of the previous one, with the overhead, ``ln_valid`` high
=====  ==================================================================

The JC bytes are the announced Cm against the frame's own Cm, with the
increment and decrement indicators and the inversion patterns of ITU-T G.709
Annex D, clause D.3 (Table D.2). Both Cm values change only at a frame start,
so JC1 and JC2 are formed from them between registers, and JC3 is the CRC-8
of the same field, two registers later, well before row 2.

The SRAM is kept out of this path. The mapper knows the data positions of
the current frame from its Cm, and of the next frame from the announced Cm,
so it reads the FIFO ahead into a queue of three words. A FIFO read returns
its word two cycles after the request, so a slot taken in one cycle is
refilled and usable three cycles later, and three slots serve a request in
every cycle. A credit counter counts the words held and the reads in flight,
so a slot is never written before its word has been selected. The select in
rows 1 and 3 takes the second half of one GMP word and the first half of the
next. The output stage (register, half-word select, overhead mux, register)
is the path that sets the stage count.

``ln_ready`` is low in reset and rises one clk_core cycle after the release
edge. The first request taken after release
that carries ``ln_sof`` starts a start frame, whose Cm is 0. Until then
requests are answered with zeros. The start frame reads no FIFO word, and its
JC announces the loop's Cm, so the frame after it carries data. The FIFO is
held at its centre by the replacement signal meanwhile, so the start frame
changes no fill. A later ``ln_sof`` that restarts the frame also gives a start
frame. If the client is locked then, the fill rises by about 940 words during
it, so a ``SOF_SLIP`` with the client running is followed by an overflow and a
re-centring.

Rate loop
---------

The rate loop samples the FIFO fill when the request for frame word 900 is
taken and computes

``Cm = clamp(CM_BASE + ((fill - 128) >>> LOOP_SHIFT), CM_MIN, CM_MAX)``

with the reset values 941, 3, 935 and 947. The result is announced in the next
frame's JC bytes and used in the frame after that. Word 900 is late enough to
see nearly a whole frame of reads, and it leaves 56 requests, at least 74
cycles at the framer's bound, to compute Cm and its CRC before JC1 is
requested. The mean Cm must equal the client words per frame, 940.71, so the
loop settles where Cm is 941 in five frames of seven and 940 in two, with the
sampled fill at 127 or 128.

The loop is a gain of 1/8 word per frame and word of fill error, behind a
delay of two frames. Linearised, the fill error follows
``e(n+1) = e(n) - e(n-2)/8``, whose roots are 0.81, 0.50 and -0.31, so an
error shrinks by 0.81 per frame, with a time constant of 4.7 frames
(5.5 us) and no overshoot. Large errors saturate Cm at 935 or 947, which moves
the fill by 6 words per frame. The reference model's frame-level loop gives
these settling times for the nominal client:

==============  ===================  ===================
Fill at start   Within 8 words       Within 2 words
==============  ===================  ===================
200             17 frames (20 us)    30 frames (35 us)
168             12 frames            24 frames
88              11 frames            18 frames
60              16 frames            22 frames
==============  ===================  ===================

At the same sample the loop arms idle deletion if the fill is above
``128 + FILL_WINDOW``, or insertion if it is below ``128 - FILL_WINDOW``,
until the next sample. An armed deletion acts only while the live fill is
above 128, and an armed insertion only while it is below 128. Deletion and
insertion each move at most one block per clk_h cycle, 0.52 words, so an
idle-only client could move the fill by up to 339 words in a frame, more than
the FIFO's room. Stopping at the centre keeps the fill clear of the overflow
and underrun limits, and in the adaptation unit bench the fill stays within
a few words of 128 once it gets there. The Cm
range covers 6 words per frame either way, while a legal client needs 0.12,
so idles are touched only after a disturbance such as a framer pause.

Client failure and FIFO faults
------------------------------

The replacement signal is a stream of Local Fault blocks that pass through
the same scrambler and packer as client blocks. It must be scrambled because
the far end descrambles the whole payload. A plain Local Fault block repeated
and descrambled gives the type 0x4A, which is invalid. While replacing, the
block filter packs a group of Local Fault blocks in every clk_h cycle in which
the fill is below 128, so the fill rises to the centre and stays there, and
client blocks are discarded whole. The switch between the sources happens
between blocks.

Replacement runs while the lane map is not valid, deskew is not aligned,
``FORCE_REPLACEMENT`` is set, or a FIFO fault is being recovered. After a
reset the FIFO is empty, and the Local Fault groups fill it to 128 in about 64
clk_h cycles (114 ns), so the framer gets frames of Local Fault from the first
start frame on, whether or not a client is connected. Relock takes block lock
(64 blocks, 0.8 us), marker lock at the next marker (up to 210 us at the
standard spacing) and alignment at the marker after (another 210 us), about
420 us in all, or one marker period more when the first alignment after lock
fails. When the client returns, the first group read from deskew only
primes the descrambler and is discarded.

Overflow. When the fill reaches 240, client blocks are discarded whole,
``OVERFLOW`` is set and replacement runs until the fill is back to 128 or
below. A framer that pauses for 240 cycles at the centre reaches 240 after
156 cycles. Since Local Fault is packed only below 128, client blocks may
resume right after the last client block before the overflow, with no Local
Fault between them.

Underrun. When the mapper finds the FIFO empty at a data position, it sends a
zero word there, sets ``UNDERRUN`` and replacement runs until the fill is back
to 128.

Resets
------

Every reset is synchronous, since ASAP7 has no scan flop with an asynchronous
one. A register group behind a clock gate takes (enable or reset) as the
gate's enable, so its reset is seen. The clocks run through reset.

==============  ===============================================================
Reset alone     What it does
==============  ===============================================================
``rst_n``       Synchronized by two flops on clk_core. ``ln_ready`` falls on
                the next edge. At the first clk_q edge at least six clk_core
                cycles later, every clk_core, clk_h and clk_q flop enters reset,
                except the phase counter and the register port's handshake
                flops. Every request already taken is answered before that.
                Release is at one clk_q edge for all three domains, and
                ``ln_ready`` rises one clk_core cycle later. After it,
                registers read their reset values, lanes are out of lock,
                replacement runs and the FIFO is empty. The clk_cfg side does
                not see the reset.
``rst_cfg_n``   Resets the clk_cfg side of the register port only.
                ``cfg_ack`` is 0 two clk_cfg cycles after assertion and for
                at least 12 clk_cfg cycles after release. Registers keep their values
                and the datapath runs on.
==============  ===============================================================

The register port performs every request once and acknowledges it once,
whatever reset it meets. Repeating an access after a core reset would answer
the master's next read with stale data, and re-arming on ``rst_cfg_n`` would
write an address and data that the master has already released. So the
clk_cfg side arms the clk_q side for one access per request, and re-arms only
after the master has dropped ``cfg_req`` and the clk_q acknowledge level is
low. The arming flops and the acknowledge level are in neither reset, and a
request waits while either side is in reset. The read data are copied into a
clk_cfg register as ``cfg_ack`` rises, so neither reset touches
``cfg_rdata``.

A request that the master drops before ``cfg_ack`` (on its own, or in a
master reset with ``rst_cfg_n``) may already have been performed, and the
clk_q level of that access may reach clk_cfg after the master has raised its
next request. So after such a drop, and after a reset of the clk_cfg side,
the clk_cfg side takes no acknowledge for 12 clk_cfg cycles. The next request
then gets an access and a level of its own, which stand while it is high, and
it is acknowledged from them. The clk_q side performs an access with the
write flag, address and data that the clk_cfg side registered at the edge
where it first saw the request, and these change only when the next request
is taken. The request that crosses is the registered one, which falls one
clk_cfg edge after ``cfg_req``, and the clk_q side has seen it low before
the next request can be taken. So a dropped request is performed with the
values that the master held while ``cfg_req`` was high, or not at all,
whatever the master drives as it drops it. This needs at least two clk_q
edges in every clk_cfg cycle, which 281.25 MHz against at most 105 MHz always
gives. With one edge, the dropped request can start its access just after the
next request has loaded its values, and the next request can hold up the old
level and be acknowledged from it with no access of its own, whatever the
count. The handshake model below passes with a count of 3 or more and fails
with 2, where the master drops a request without ``rst_cfg_n``, so 12 cycles
leave a wide margin.

The reset sequence is: assert ``rst_n``, pulse ``div_sync`` for one clk_core
cycle at least four clk_q cycles later, when every domain is in reset, keep
``rst_n`` low for at least four more clk_q cycles, release it. ``div_sync`` is
honoured from the second clk_core edge after ``rst_n`` is sampled low, when
the synchronized reset reaches the line port, up to and including the clk_q
edge of the release, where ``p`` wraps to 0 anyway. A load sets ``p`` to 0, a
cycle in which neither dividing gate is open, so it can only delay the next
clk_h or clk_q edge and never bring one forward. Outside reset ``div_sync``
only sets ``DIV_SLIP`` when it disagrees with the running phase, so the phase
never moves under traffic.

Clocks and modes
----------------

================  ==========================================  =========  ==============================
Clock             Source                                      Period     Loads
================  ==========================================  =========  ==============================
clk_core          pin, through the scan mux and a clock gate  888.9 ps   mapper, rate loop, FIFO read,
                  that is always open                                    phase counter
clk_h             clk_core root through a clock gate open     1777.8 ps  deskew, adaptation, FIFO write
                  every second cycle
clk_q             clk_core root through a clock gate open     3555.6 ps  ingress, alignment, register
                  every fourth cycle                                     file
clk_cfg           pin, through a scan mux                     10 ns      register port, clk_cfg side
scan_clk          pin                                         10 ns      every flop in shift
================  ==========================================  =========  ==============================

We divide by gating. The two-bit phase counter ``p`` on clk_core drives the
enables of two kit ICG cells, so clk_h is a pulse of half a clk_core period on
every second clk_core edge and clk_q the same on every fourth. They are
declared as generated clocks at the gate outputs with master clk_core and
``-edges {1 2 5}`` (clk_h) and ``-edges {1 2 9}`` (clk_q). clk_core passes
through an ICG of the same cell whose enable is a register held at 1. The
register, not a tie, keeps synthesis from removing the gate, and the gate
gives clk_core the same cell delay as the other two. The three trees start
alike from one root, so they can be built to one latency in either mode.

``div_phase`` is ``p == 3``, high in the clk_core cycle that ends on a clk_q
edge. Inside, ``quarter_last_core`` and ``quarter_last_half`` mark the
clk_core and clk_h cycles that end on a clk_q edge. ``quarter_last_half`` is
held in a clk_h register. Taken from the clk_core phase counter, it would
give its clk_h loads (the deskew write arbiters among them) only one clk_core
period.

Paths among clk_core, clk_h and clk_q are timed as synchronous, with no clock
groups, false paths or multicycle paths among them. A path from a clk_core
register to a clk_h or clk_q register gets one clk_core period, because the
launching clk_core edge can be 889 ps before the capturing edge. Such
crossings are kept short, for example the FIFO fill into the block filter's
compares and the register file's read-back of CM and FILL. clk_cfg is
asynchronous to all of them and is crossed only in ``cfg_bridge``.
The three datapath clocks come from one source and cross on timed paths, so
the block is cycle-deterministic from its inputs apart from the register port,
which is the condition for deterministic chip-level test set out in
"Synchro-Tokens: Eliminating Nondeterminism to Enable Chip-Level Test of
Globally-Asynchronous Locally-Synchronous SoCs", in its treatment of
nondeterministic sequences.

There are two modes, with no capture mode.

======  ===============================  ======================================
Mode    test_mode, scan_en               Clocks
======  ===============================  ======================================
func    0, 0                             clk_core, clk_h, clk_q, clk_cfg
shift   1, 1                             scan_clk on every flop, every clock
                                         gate open through its test enable
======  ===============================  ======================================

One ``clock_mux`` at the clk_core pin and one at the clk_cfg pin select
scan_clk in shift, so every flop shifts through the same tree as in func.
Sixteen chains are stitched by location after placement, kept within one
clock domain where they can be, with a lockup latch wherever a chain passes
from one tree to another.

The SRAMs are not on the chains. While ``scan_en`` is high, the SRAM wrapper
holds each SRAM's write enable low, since the chains drive the enable, row
and data registers at random during shift: run 14's scan shift simulation
reported a read and a write of one FIFO SRAM row at one instant (row 86).
Reads are left free; their data reach no chain while shifting.

Registers
---------

The register file sits on clk_q behind the four-phase port. It holds the
identity, a control word (``FORCE_REPLACEMENT``, ``CLEAR_COUNTERS``), live
status, sticky events, the marker spacing, the loop's settings (``CM_BASE``,
``CM_MIN``, ``CM_MAX``, ``LOOP_SHIFT``, ``FILL_WINDOW``), the announced and
current Cm, the sampled fill, the idle counts and one status word per
physical lane. The table with addresses, fields and reset values is in
"Craton-GMP interface", section "Registers".

Floorplan
---------

The core is a near-square at 52% starting utilization of cells and macros,
fixed at RTL freeze. Its height is the square root of (cell area + SRAM
area) / 0.52, rounded up to whole rows, and its width follows from the area.
The die adds a margin of 2.16 um on each side. The outline below is the
first synthesis's figure; at RTL freeze it was derived once more from the
frozen netlist and fixed: die 156.06 x 156.06 um, core 151.74 x 151.74 um
(562 rows of 0.27 um, 2,810 sites of 0.054 um) from (2.16, 2.16) um. The flow
configuration gives these as fixed values, so that a later netlist change
(such as the scan-shift write-enable gate of the SRAM wrapper) does not move
the outline, and the floorplan check fails when a database's outline differs.

==========================  ====================  ================================
Item                        First synthesis       Found from
==========================  ====================  ================================
SRAMs                       2,247 um2             8 x 8.36 x 33.6 um
Standard cells              9,742 um2             73,501 cells, mixed Vt
Core area                   23,056 um2            (9,742 + 2,247) / 0.52
Core                        151.7 x 152.0 um      563 rows of 0.27 um
Die                         156.0 x 156.3 um
==========================  ====================  ================================

Data flows west to east, and the regions follow it. Each is as wide as its
synthesized area needs at the core's density.

===================  ===========================================================
Region (from west)   Holds
===================  ===========================================================
Ingress              Four horizontal bands, one per CAUI lane in pin order, each
                     with its lane's input register, five gearboxes and five
                     marker locks, about a third of the width
Deskew group         D0 to D3 as two columns of two, centred in height, the
                     columns facing each other (MY and R0) across a pin channel
                     of 14 um that holds the reorder muxes, write arbiters,
                     read logic and hold buffers, about 31 um wide in all
Adaptation           Descrambler to packer, with the register file and the
                     register port at the north edge
FIFO group           F0 to F3 in the same 2 x 2 form, the channel holding the
                     FIFO control and the mapper's prefetch registers
Mapper               Mapper, rate loop and line output registers by the east pins
===================  ===========================================================

Four stacked SRAMs would take 134.4 um of a 152 um core, so each group is 2 x
2 from the start. The macros have their pins on the left edge in M4, so the
west column is mirrored (MY) and both columns face the channel. M1 to M4 are
blocked over the macros, so east-west traffic crosses them on M6, while M5 and
M7 run north-south. The write masks are tied on, since every write is a whole
row. The floorplan script finds the macros by query and places them.

=====  ====  ==========================================================  ======
Edge   Pins  Ports                                                       Layers
=====  ====  ==========================================================  ======
West   644   ``cl_data0`` to ``cl_data3``, ``cl_valid``                  M4, M6
East   132   ``ln_req``, ``ln_sof``, ``ln_data``, ``ln_valid``,          M4, M6
             ``ln_ready``
North  90    register port, clocks, resets, ``div_sync``, ``div_phase``  M5
South  34    ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``       M5
=====  ====  ==========================================================  ======

Pins go in bus order. The clock pins sit at the north centre, near the scan
muxes and the clock gates.

Signals route on M2 to M7. Every third M7 track, from the first track at the
block's origin, belongs to the chip top (x = 0.016 + 0.192 m um, since the M7
pitch is 0.064 um). The floorplan puts a routing blockage over each, and no
signal or supply metal of ours lies on them. Global routing counts M7 at two
thirds of its capacity.

=========  ==============================================================
Layers     Power grid
=========  ==============================================================
M1, M2     Rails along the cell rows
M5         Straps every 5.4 um per net over the core, and every 2.16 um per
           net over each SRAM, whose supply bars on M4 connect to them
M6         Straps every 5.4 um per net, VDD and VSS 2.7 um apart
M7         Via stacks from M6 to M8, one every 0.96 um along each M6 strap,
           landing between the reserved tracks only
M8         1.6 um straps over every M6 strap, of the same net
M9         1.6 um straps, two per net every 21.6 um, 5.2 um apart, with the
           block's VDD and VSS pins
=========  ==============================================================

Static IR drop must stay within 3% per rail (21 mV at the typical corner's
0.7 V, where the analysis runs). The analysis adds 1.1 mW to every SRAM's
model power, which is 3.9 mW a copy under the sustained workload (run 14),
so that each copy counts at about 5.0 mW, the FIFO's figure, although the
deskew SRAMs are specified at 3 mW, because all eight are the same macro.
Until run 14 the analysis added 5 mW to the model's power, and each copy
counted at 8.9 mW (71.4 mW for the eight, against the 32 mW specified). The logic's
power comes from the activity of the workload run. The strap widths and
pitches are set in the power-grid script and checked by the static IR
analysis of the routed database: on run 17's, VDD 2.58% and VSS 2.89%. Rows that run from an SRAM's halo to the core edge can end more than half
the M5 pitch from the grid's last M5 strap, and then meet M5 at one end
only. Where a rail ends more than 3 um from the M5 of its net, the grid
lays a strap of that net over the rows 0.3 um in from the end, with the
grid's vias to every rail and M6 strap of its net. Without them, run 29's
VSS drop was 3.015% at a clock root buffer in the strip east of FIFO SRAMs
2 and 3.

Clock trees
-----------

=============================================  =========  =============================
Target                                         Limit      Measured on
=============================================  =========  =============================
Insertion delay, clk_core                      350 ps     routed database, every corner
Insertion delay, clk_h and clk_q               420 ps     routed database, every corner
Skew within each domain                        80 ps      routed database, every corner
Offset between trees at crossing registers     80 ps      routed database, both modes
=============================================  =========  =============================

Insertion delay counts from the clk_core pin through the scan mux and the
clock gate. All three trees share that path and differ only in the loads
behind their gate, so we build them to one target latency and the offset at
crossing registers is the skew of one tree. The dividing gates are cloned
once per clock region, so that the trees share the trunk as well and part
only inside a region, near their registers. A flop divider with the scan mux
after it would have put about 180 ps of cells ahead of the divided trees only,
and about 130 ps of offset between the trees in shift. Port budgets count
from the mean clock arrival of their clock's registers, so the port registers
are placed near that mean. ``scripts/clock_report.tcl`` reports each tree's
insertion delay and skew and the offsets at crossing registers.

The trees are built as follows (``flow/cts_pre.tcl``, ``cts_regions.tcl``,
``cts_leaves.tcl``, ``cts_balance.tcl`` and ``cts_post.tcl``):

1. The scan mux moves beside the clk_core pin, with an SLVT root buffer that
   drives the root to the centre of the core. The mux and every clock gate
   are SLVT.
2. The core is split into two clock regions, west and east of x = 90 um, so
   that the marker locks and the deskew group lie in the west region and
   the FIFO and the mapper in the east. Each dividing gate (core, half and
   quarter) keeps its cell in the region with most of its registers and
   gets a clone in the other region when that region holds at least eight
   of its registers (counted through the register group gates). A clone
   shares the gate's enable and test enable and takes the loads (registers,
   register group gates and SRAM clock pins) whose pins lie in its region.
   The clock and reset unit's own registers stay together on each
   original gate. A region's gates stand side by side at the centre
   of all its loads. The constraints define clk_h and clk_q on the outputs
   of the half and quarter gates and their clones, so each clone carries
   its original's clock, and the regional copies of one gate count as one
   tree for the scan chains (a chain passes from one region's copy to the
   other's without a lockup latch, and shift-mode hold repair covers that
   step).
3. The dividing gates and the twelve SRAM clock pins come off their nets,
   and the tree builder builds each gated clock of each region as a tree of
   its own with SLVT buffers. Clock wires are estimated with the layer mix
   that run 13's clock nets were routed on (0.0283 resistance and 0.173
   capacitance per um), since the leaf nets run mostly on M2 and M3.
4. A trunk takes the root to the regions. A buffer midway between the
   regions' gates, fed from the root buffer, drives the gates of every
   region, so the three trees of a region share their way there. Each SRAM
   clock pin gets a buffer of its own beside the SRAM, driven from the net
   of its region's tree whose arrival brings the pin to the mean arrival of
   that tree's registers.
5. Each gate of each region is padded behind its output until its mean
   register arrival is within half a buffer of the latest gate. clk_core
   and the registers on the root are held 40 ps ahead of the divided trees,
   because clk_core's insertion limit is 70 ps lower and the offset may
   reach 80 ps. The clk_cfg tree is padded to the divided trees' arrival,
   since scan_clk drives it with the others in shift mode.

With one central gate for each divided clock (up to run 16), the three
trees parted at the centre of the core and each crossed the whole die on
its own. In run 14, after routing, clk_h had 137.8 ps of skew and crossing
registers of clk_q and clk_h were up to 117.1 ps apart, where trunk nets of
one tree were routed slower than their estimate and those of the other were
not. Within a region, the trees now differ only by their local branches.
A crossing between regions also sees the trunk's skew between them, which
is common to all three trees and balanced by the padding. On run 16's
placement through global routing, every crossing offset came within 80 ps
with the regions (clk_q to clk_h -65.5 ps against -111.3 ps), but the
insertion delay rose by 20 to 30 ps and clk_core missed its 350 ps (361.3
ps), as recorded with run 16. Routed and extracted (run 17), every offset
is within 80 ps at both corners (worst -66.3 ps slow, -76.6 ps fast), and
clk_core's insertion is 353.8 ps at the slow corner.

Two clock sessions follow global routing, read on its parasitics at the
slow corner (``flow/grt_clock.tcl``). The first splits clock nets whose far
loads see a slow edge (``flow/eco_clock.tcl``). The second
(``flow/grt_clock_groups.tcl``) balances each divided clock's register
groups, where the placement estimate of the tree stage misplaces them: it
takes out up to three of the tree builder's delay buffers ahead of a clock's
latest register when every register below stays within 45 ps of the new
latest, pads register groups and leaf nets that begin more than 45 ps before
their clock's latest, and then pads the earlier register's leaf net of each
crossing whose offset exceeds 60 ps as the session reads it (latest rise at
slow), without taking a register past its clock's latest or another
crossing past the limit. The registers on the core clock ahead of its gate
(the reset synchronizers) count there as clk_core's. In run 23, which had
no crossing pads, the first removed delay buffer took the reset unit's
``entry_delay[4]`` 16.7 ps earlier while ``rst_quarter``, which captures
from it, sat among clk_q's latest registers, and the routed offset was
-80.4 ps; with the crossing pads (run 24, from an empty build folder, whose
session read the same arrivals) it is -62.7 ps slow and -65.5 ps fast
routed, and every offset is within 80 ps at both corners (worst -65.5 ps).

With both corners loaded, OpenSTA gives the cells up to a divided clock's
gate slow-corner delays at the fast corner too, which showed about 10,000
hold misses that one corner alone does not have. Hold is therefore repaired
in sessions of one corner and one mode (``flow/hold_repair.tcl``): func and
then shift at the fast corner, func at the typical corner, then func at the
slow corner with setup, each to a 15 ps margin. The sessions run twice,
after the tree on the placement estimate and again after global routing on
its parasitics, because some clock trunk nets route about 30 ps a stage
slower than their estimate (run 14). Sessions that repair hold only may use
the kit's hold buffers (HB1xp67 to HB4xp67).

After placement the tree builder leaves some leaf buffers far from their
registers, so each leaf buffer more than 20 um from the centre of its
registers is moved there before the trees are balanced, and so is each
register group gate more than 10 um from the centre of its loads. The routed
figures of run 14 are in its run record; clk_h and clk_q miss their skew
target there.

Verification
------------

The reference model in ``model/`` is written from "Craton-GMP interface" in
Python. It covers the scrambler, blocks, markers and BIP3, the CAUI
interleave, the clause 82 transmit order, the packing, the GMP rule, the JC
bytes, the frame builder and the loop. ``tests/cases/gen_cases.py`` writes
the JC table and the GMP positions that the testbench reads.

The self-checking testbench is written from the interface. A clause 82
transmitter with skew, lane permutation and valid pacing drives the client
port, launching each word at the edge that ``div_phase`` marks, and a framer
at the 3-in-4 bound drives the line port. The checker decodes JC against
Table D.2 of ITU-T G.709 Annex D from the frame's own Cm, and Cm,
unpacks and descrambles the payload and scoreboards every block. Each run
checks ``div_phase`` against the testbench's own phase counter and
``ln_ready`` against ``rst_n``. It counts a request as taken only while
``ln_ready`` is high, so an answer to any other request fails the run. The testbench
prints ``FIGURE line_latency_cycles``, which is 3 in every run. Runs are
selected by plusarg.

==================  =============================================================
Run                 Checks
==================  =============================================================
``workload``        Nominal rates, marker spacing 2048, lossless scoreboard,
                    ``FIGURE client_gbps`` over 16 frames after the loop settles
                    (103.07 to 103.08, against 103.075 at this spacing)
``skew``            160 ns or more of lane skew, within the specification's
                    180 ns, with the lanes permuted and the valids bursting at 5
                    in 8, for 14 frames
``ppm_fast``        Client at +100 ppm with bursty valids, framer at -20 ppm,
                    and two bursts of 64 bad headers in 71 blocks on every lane,
                    at rounds of opposite parity, which must not drop block lock
``ppm_slow``        Client at -100 ppm, framer at +20 ppm, with the same bursts
``errors``          Its own BIP error count on each of the 20 physical lanes, a
                    first marker after lock that must not be compared, 64 bad
                    headers that must not drop block lock, 3 bad markers that
                    keep marker lock and 4 that drop it, a sparse bad-header
                    pattern that must never let a lane relock, and a new
                    ``AM_SPACING`` taken at a deskew restart, after which each
                    marker round must set ``DESKEW_FAULT`` alone until the
                    spacing is restored
``lane_loss``       One lane lost (replacement, Local Fault decoded after
                    descrambling the line payload, relock, lossless before and
                    after), then one lane driven beyond the deskew store, which
                    must give ``DESKEW_FAULT``
``fill_window``     Deletion and insertion in both directions, idle counts
                    against the line
``reset_core``      ``rst_n`` alone in mid-traffic and mid-transfer at several
                    phases, every register's reset value after release, every
                    transfer performed exactly once, access in the first cycle
                    after release
``reset_cfg``       ``rst_cfg_n`` alone around writes and reads at several
                    phases, every transfer performed exactly once, registers
                    keep their values
``div_sync``        ``div_sync`` during traffic at several phases (no effect on data,
                    ``DIV_SLIP`` where the phase disagrees), and in a reset
                    ignored at the first clk_core edge after ``rst_n`` is
                    sampled low and honoured from the second
``regmap``          Every register's reset value, access and side effect, with
                    no client at first, a STICKY clear in the clk_q cycle of a
                    ``DIV_SLIP`` event (the event wins), and lanes that trail
                    and lead each other by 20 blocks inside the deskew store
``framer_pause``    A framer pause that overflows the FIFO, and the framer at its
                    bound with the largest Cm, which runs it empty
``am_spacing``      A new ``AM_SPACING`` written while aligned, which changes
                    nothing until a deskew restart, then a fault at every marker
                    round until the transmitter sends the new spacing and every
                    lane has locked again, then lossless
``sof_restart``     ``ln_sof`` restarts after the first half of a data word in
                    rows 1 and 3, where the stream must lose exactly the word's
                    second half, and one on a word boundary that loses nothing
``jc_steps``        No client, framer at its bound, CM_BASE written so that Cm
                    steps by +1, -1, +2, -2, +5 and -5: every step kind of
                    Table D.2 must be seen on the line, each JC decoded against
                    it from the frame's own Cm
``cfg_cut``         ``rst_cfg_n`` for one clk_cfg edge cutting a write raised 0
                    to 2 cycles earlier, at ten phases of clk_cfg against clk_q
                    and 40 random ones, the master dropping the write with the
                    reset and raising a read in the first cycle after release:
                    ``cfg_ack`` must rise once for the read, with its data, and
                    stay high until the read is dropped 1 to 12 cycles later;
                    the cut write is performed or not, and both must occur
``cfg_cut_values``  ``rst_cfg_n`` asserted at the edge where the master drops a
                    write of 6 to LOOP_SHIFT (or a read of it) raised one edge
                    earlier and drives a write of 0xC3 to FILL_WINDOW, for one
                    and two edges, at ten phases: no register may take 0xC3,
                    LOOP_SHIFT keeps its value or takes 6, and a cut read
                    writes nothing
==================  =============================================================

The last five runs are the sign-off configuration's extra bench, because
design.json lists twelve runs at most. Sign-off runs them in its coverage and
mutant checks, where every run must pass with no mutant on, but not in its
bench check, and they do not count at a release. Every run also checks that
the clk_core outputs hold from a falling edge to the next rising edge. All
sixteen runs pass. Sign-off's mutant check catches 30 of 30 mutants over
the whole design and 20 of 20 in the control logic, and the runs cover 99.8%
of the RTL's lines and 97.6% of its branches, against a bar of 90% for both.
The ``am_spacing`` and ``sof_restart`` runs change none of these figures.

The RTL carries these assertions:

* no FIFO bank is written twice in a clk_h cycle (the write count is never 3),
* the read pointer never passes the write pointer, and the FIFO never holds
  more than 256 words,
* no SRAM row is read at the edge that writes it, in the FIFO and in the
  deskew store,
* the framer makes at most 3 requests in any 4 cycles, and each request is
  answered exactly 3 cycles later,
* in the deskew store, no ring entry is written while it holds an unread
  block, none is read or released before it is written, and the output holds
  under ``stall``.

The simulation model of the SRAM reports a read and a write of one row at one
instant as an error, which fails any run.

Three Murphi models in ``model/murphi/`` are checked with rumur (``make
model``, outside CI), the deskew pipeline in two configurations. The times
below are on one thread (``MURPHI_THREADS=1``).

====================================  ===========  =======  ====================================
Model                                 States       Time     Checks
====================================  ===========  =======  ====================================
``cfg_handshake``                     39,349,832   361 s    Register handshake with both resets
                                                            and a master that withdraws: one
                                                            access and one acknowledge per held
                                                            request, none from an earlier
                                                            request's level, every access with
                                                            its own request's values, read data
                                                            as performed, an acknowledge within
                                                            15 cycles
``deskew_protocol``                   16,275,800   450 s    Deskew alignment at message level,
                                                            free interleaving
``deskew_pipeline``, 2 per read       10,534,610   1,441 s  Deskew store cycle by cycle with
                                                            SRAM sharing, stall and the write
                                                            arbiters
``deskew_pipeline``, 3 per read       4,444,458    635 s    The same with groups that span
                                                            rounds
====================================  ===========  =======  ====================================

The deskew models run 4 lanes on 2 SRAMs (4 for the second pipeline
configuration), rings of 3, hold buffers of 2, skew up to 2 blocks and a
marker every 8 blocks, with at most one injected error (a false marker flag
or a lane map drop). They check that no entry is overwritten or read early,
that blocks leave in order and none is lost or repeated, that no fault
occurs without an injected error, that reads resume within 3 cycles when
their blocks are available, and that a misaligned lane is found within 20
groups. The last two replace rumur's own liveness check, which was too slow.
The deskew models leave out lane renumbering while the map stays valid, block
lock and the sync header bits.

The handshake model uses two addresses and three values, metastability as
resolution in either order, and at least two clk_q edges in every clk_cfg
cycle. Its master may withdraw a request at any clk_cfg edge before it sees
``cfg_ack``, on its own or while ``rst_cfg_n`` is asserted, and may drive any
write flag, address and data from then on. It raises a request only while it
sees ``cfg_ack`` low. A withdrawn request may be performed once, and if it is
performed, it is performed with the values that the master held while
``cfg_req`` was high.

The handshake model too checks a bounded response instead of rumur's
liveness check. A request that the master holds must see ``cfg_ack`` at the
latest at the 15th clk_cfg edge after the edge that raised it. This is
stronger than rumur's check, which asks only that an acknowledge stays
reachable. A reset can last any time, so the count starts again while
``rst_cfg_n`` or ``rst_quarter`` is asserted or either reset is still in its
synchronizer, and a wait through a reset is bounded only from its end. The
worst case is a request that is waiting when the clk_cfg side leaves reset.
The edge at which it leaves still loads the settle count, and then come the
12 cycles of the count, one edge for ``cfg_ack`` to rise and one for the
master to sample it. A bound of 14 fails. A request that the master may
still withdraw is not counted, but until it is withdrawn the block cannot
tell it from a held one.

The four-state Icarus check in ``tests/xcheck/`` runs on the synthesized
netlist with the kit's cell models, because Icarus 13.0 cannot elaborate the
loop-indexed selects of ``deskew_write`` and ``deskew_read`` in the RTL. It
applies the reset sequence, makes requests and one register read, and fails
if ``div_phase``, ``ln_valid``, ``ln_ready``, ``cfg_ack`` or ``scan_out`` is
unknown in any cycle after release, or ``ln_data`` while ``ln_valid`` is high.
On the first synthesized netlist all 2,208 cycles were clean; without the
``div_sync`` pulse (``+skip_div_sync``) the phase counter stays unknown and
the check fails in every cycle.

The scan shift simulation in ``tests/scan/`` writes a netlist from the placed
database, shifts a pseudo-random pattern through all sixteen chains in Icarus
with the kit's cell models and expects each ``scan_out`` to follow its
``scan_in`` by the chain's length. On the first placed database every chain
holds 826 flops and all sixteen pass. The simulation fails on any error
message of the SRAM model, such as a row read and written at one instant.
