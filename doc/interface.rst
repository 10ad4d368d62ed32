Craton-GMP interface
====================

This is what the block shows at its ports and registers. A testbench or a
chip-top model can be written from this page alone. Sizes and rates are
derived in the plan (see "Craton-GMP specification").

Conventions
-----------

* Bit 0 of a bus is the first bit on the wire, except on the line port,
  where ``ln_data[127]`` goes first.
* A 66-bit block is held as ``block[65:0]``, with ``block[0]`` the first bit
  on the wire. ``block[1:0]`` is the sync header and ``block[65:2]`` the
  64-bit payload ``D[63:0]``, ``D[0] = block[2]``. A data block has
  ``block[1:0] = 2'b10`` (a 0 then a 1 on the wire), a control block
  ``2'b01``. The block type field of a control block is ``D[7:0]``.
* A payload byte ``k`` (0 to 7) is ``D[8k+7:8k]``.
* A register access is one 32-bit word at a 16-bit word address.

Ports
-----

=================  =====  ===========  ===========================================
Port               Dir    Clock        Use
=================  =====  ===========  ===========================================
clk_core           in                  1.125 GHz from the chip PLL
clk_cfg            in                  100 MHz register clock, asynchronous
scan_clk           in                  100 MHz shift clock
rst_n              in     async        Core reset, active low
rst_cfg_n          in     async        Register-port reset, active low
div_sync           in     clk_core     Divider phase set, honoured in reset
div_phase          out    clk_core     High in the clk_core cycle that ends on a clk_q edge
cl_data0..3        in     clk_q        CAUI-4 lane words, 160 bits each
cl_valid[3:0]      in     clk_q        One valid per CAUI lane
ln_req             in     clk_core     Word request from the framer
ln_sof             in     clk_core     Marks the request for word 0 of a frame
ln_data[127:0]     out    clk_core     Line word
ln_valid           out    clk_core     ln_data holds a requested word
ln_ready           out    clk_core     Requests are taken
cfg_req            in     clk_cfg      Four-phase request
cfg_we             in     clk_cfg      1 for a write
cfg_addr[15:0]     in     clk_cfg      Word address
cfg_wdata[31:0]    in     clk_cfg      Write data
cfg_ack            out    clk_cfg      Four-phase acknowledge
cfg_rdata[31:0]    out    clk_cfg      Read data, stable while cfg_ack is high
test_mode          in                  0 in func, 1 in shift
scan_en            in                  0 in func, 1 in shift
scan_in[15:0]      in     scan_clk     Chain inputs
scan_out[15:0]     out    scan_clk     Chain outputs
=================  =====  ===========  ===========================================

In ``func``, ``test_mode`` and ``scan_en`` are held at 0. In ``shift`` both
are 1, every flip-flop is clocked from ``scan_clk`` and every chain shifts by
one bit per ``scan_clk`` cycle. There is no capture mode.

Clocks and reset sequence
-------------------------

clk_h and clk_q are made inside the block from clk_core. A two-bit phase
counter ``p`` on clk_core counts 0, 1, 2, 3. clk_h rises on the clk_core
edges that end a cycle with ``p`` = 1 or 3, and clk_q on the edges that end a
cycle with ``p`` = 3. ``div_phase`` is ``p == 3``, so it is high in the
clk_core cycle before each clk_q edge. Each divided clock is high for half a
clk_core period.

``div_sync`` sampled high at a clk_core edge while the core is in reset
(from the second clk_core edge after ``rst_n`` is sampled low, up to and
including the clk_q edge of the release, where ``p`` wraps to 0 anyway) loads
``p`` = 0 at that edge. A load can only lengthen a clk_h or clk_q cycle, never shorten
one. The PHY's dividers take the same sync, so its
clk_q rises with ours. Outside reset ``div_sync`` leaves ``p`` alone. If it
is sampled high when the counter would not have wrapped to 0 anyway
(``p`` is not 3), the sticky bit ``DIV_SLIP`` is set. ``rst_n`` never resets
the counter.

The reset sequence is: assert ``rst_n``, pulse ``div_sync`` for one clk_core
cycle at least 16 clk_core cycles later (all three domains are then in reset),
keep ``rst_n`` low for at least four more clk_q cycles, release it. The clocks keep running through reset.
A ``div_sync`` still high after the clk_q edge of the release, for example
one held until ``ln_ready`` rises, sets ``DIV_SLIP``.

Resets
------

``rst_n`` resets all clk_core, clk_h and clk_q logic, except the phase
counter and the register port's handshake and read-data registers. It is synchronized
by two flip-flops on clk_core. After that, the line port sees it first:
``ln_ready`` falls on the next clk_core edge. The rest of the core enters
reset at the first clk_q edge at least six clk_core cycles later, so every
request already taken is answered. Release is at one clk_q edge for all three domains, and
``ln_ready`` rises one clk_core cycle later. After release:

* all registers hold their reset values, and the first read returns them,
* every lane is out of lock and the replacement signal is sent (see Client
  failure),
* the FIFO is empty, and no word written before the reset reaches the line,
* the first request taken after release is answered like any other.

``rst_cfg_n`` resets only the clk_cfg side of the register port: ``cfg_ack``
is 0 two clk_cfg cycles after it is asserted, and stays 0 for at least 12
clk_cfg cycles after it is released. Registers keep their values. While either side
of the register port is in reset no access is started. See Register port for
what happens to an access in progress.

Client port
-----------

Each CAUI lane ``c`` delivers 160 bits with ``cl_valid[c]`` high. Bit ``j``
of ``cl_data{c}`` belongs to physical PCS lane ``5c + (j mod 5)`` and is bit
``j div 5`` of that lane's 32-bit word, where bit 0 is the earliest. The valid
of each lane is high in at most 5 of any 8 consecutive clk_q cycles. At
103.125 Gb/s the long-run valid density is 55/96, and each lane's count of
valids stays within 8 words of 55/96 of the clk_q cycles at all times; a PHY
that loses its signal goes on delivering words at that density. Longer
bursts ahead of the mean, or valids that stop, can empty the FIFO while the
client is aligned, which sends Local Fault and sets ``UNDERRUN`` (see FIFO
faults). The four lanes may be
skewed against each other by up to 180 ns in total, and the twenty PCS lanes
may arrive in any order and at any bit offset.

The PCS lanes carry the 100GBASE-R stream of IEEE 802.3 clause 82: 66-bit
blocks, scrambled by ``1 + x^39 + x^58``, distributed round robin over twenty
logical lanes, with an alignment marker on each lane after every
``AM_SPACING`` blocks of that lane. Markers are not scrambled and the
scrambler does not advance over them. The marker of logical lane ``L`` is a
control block (``block[1:0] = 2'b01``) whose payload bytes are
``M0 M1 M2 BIP3 ~M0 ~M1 ~M2 ~BIP3``, with M0 to M2 from the table below.

====  ========  ====  ========  ====  ========  ====  ========
Lane  M0 M1 M2  Lane  M0 M1 M2  Lane  M0 M1 M2  Lane  M0 M1 M2
====  ========  ====  ========  ====  ========  ====  ========
0     C1 68 21  5     DD 14 C2  10    FD 6C 99  15    35 36 CD
1     9D 71 8E  6     9A 4A 26  11    B9 91 55  16    C4 31 4C
2     59 4B E8  7     7B 45 66  12    5C B9 B2  17    AD D6 B7
3     4D 95 7B  8     A0 24 76  13    1A F8 BD  18    5F 66 2A
4     F5 07 09  9     68 C9 FB  14    83 C7 CA  19    C0 F0 E5
====  ========  ====  ========  ====  ========  ====  ========

BIP3 bit ``i`` is the even parity of the bits at these positions of every
block from the lane's previous marker (included) to this marker (excluded):

===  ===================================
Bit  Block bit positions
===  ===================================
0    2, 10, 18, 26, 34, 42, 50, 58
1    3, 11, 19, 27, 35, 43, 51, 59
2    4, 12, 20, 28, 36, 44, 52, 60
3    0, 5, 13, 21, 29, 37, 45, 53, 61
4    1, 6, 14, 22, 30, 38, 46, 54, 62
5    7, 15, 23, 31, 39, 47, 55, 63
6    8, 16, 24, 32, 40, 48, 56, 64
7    9, 17, 25, 33, 41, 49, 57, 65
===  ===================================

A block that arrives with sync header 00 or 11 on a lane that keeps block
lock is carried on as a control block. At a lane's marker position such a
block is a bad marker, whatever its payload (see marker lock).

Block lock, per physical lane, follows the usual rule: 64 valid sync headers
in a row give lock; without lock, one invalid header slips the block boundary
by one bit; with lock, 65 invalid headers within one window of 1024 headers
drop it; the windows follow each other from the lock, as in the lock state
diagram of IEEE 802.3 clause 82.

Marker lock, per physical lane with block lock: the first control block whose
payload equals some lane's marker (the BIP bytes not compared) gives lock and
the lane's logical number. The lane then expects a marker every
``AM_SPACING + 1`` blocks. A marker of the same lane at that place is good; at
each good marker BIP3 is compared and a mismatch adds one to the lane's BIP
error count. The first marker after lock is not compared. Four bad markers in a row, or a loss of block lock, drop the
marker lock and set the sticky bit ``LOCK_LOST``.

The lane map is valid when all twenty physical lanes have marker lock and
their logical numbers are all different. For the map, a lane whose number
repeats another's is counted as not locked; both lanes keep marker lock and
show that number in their ``LANE`` registers.

Deskew starts when the map is valid. Each logical lane is stored from its next
marker on, and the stream is read in logical lane order once every lane's
marker has arrived. Markers are removed here. The deskew store aligns a
lane that trails the others by up to 24 blocks (307 ns); at 25 blocks the
alignment may fault, depending on the clock phases, and from 26 it faults.
If a lane trails by more than that, or two lanes report markers out of step,
the alignment is dropped, the sticky bit
``DESKEW_FAULT`` is set, and deskew starts again. When the map becomes valid in the
middle of a marker group, the lanes whose markers have already passed wait a
whole marker period, so the first alignment after lock can end once in
``DESKEW_FAULT``; the next one succeeds. A lane that keeps marker lock
flags its marker position even when the marker there is bad, so a single bad
marker does not disturb the alignment.

Adaptation and replacement
--------------------------

The deskewed block stream is descrambled, idle blocks are deleted or inserted
on the rate loop's request, and the stream is scrambled again with
``1 + x^39 + x^58`` and packed into 128-bit GMP words.

* An idle block is a control block with type 0x1E and all other payload bits
  0.
* Deletion removes an idle block that follows another idle block, at most one
  per clk_h cycle, while the loop asks for deletion.
* Insertion adds an idle block right after an idle block, at most one per
  clk_h cycle, while the loop asks for insertion.
* No other block is changed, dropped or reordered.

The blocks are packed back to back: bit ``s`` of the scrambled block stream
(counting ``block[0]`` of the first block as bit 0) is bit ``127 - (s mod
128)`` of GMP word ``s div 128``.

Client failure. The replacement signal is sent while any of these holds:
the lane map is not valid, deskew is not aligned, ``FORCE_REPLACEMENT`` is
set, or a FIFO fault is being recovered. The replacement signal is a stream of
Local Fault blocks (control block, payload bytes 4B 00 00 01 00 00 00 00),
which pass through the same scrambler and packer as client blocks. While
replacing, client blocks are discarded whole, and a group of Local Fault
blocks (``ADAPT_BLOCKS`` of them) is packed in each clk_h cycle in which the
FIFO fill is below 128. So
the FIFO is centred, and the far end, which descrambles the whole payload,
decodes Local Fault. The switch between the two sources happens between
blocks. After the client returns, the first group read from deskew only
primes the descrambler and is discarded.

FIFO faults. If the fill reaches 240 words, client blocks are discarded
whole from that point, the sticky bit ``OVERFLOW`` is set and replacement
runs until the fill is back to 128 or below. Local Fault is packed only while
the fill is below 128, so client blocks may resume with none between them and
the last client block before the overflow. If the mapper finds the FIFO
empty at a data position, it sends an all-zero word there, sets the sticky
bit ``UNDERRUN`` and replacement runs until the fill is back to 128. The FIFO
itself never overflows and never reads an unwritten word.

Line port
---------

``ln_ready`` is 0 in reset and 1 otherwise. A request is taken at a clk_core
edge that samples ``ln_req`` high while ``ln_ready`` is high; a request
while ``ln_ready`` is low is ignored. The framer makes at most 3 requests in
any 4 consecutive clk_core cycles. The word for a request taken at edge
``k`` is driven on ``ln_data`` with ``ln_valid`` high during the cycle after
edge ``k + 3``. In every other cycle ``ln_valid`` is 0 and ``ln_data`` is 0.
Words come back in request order, each exactly three cycles after its
request.

The frame is 4 rows of 239 words, 956 requests. The mapper counts taken
requests from the first request that carries ``ln_sof``, which does not set
``SOF_SLIP``. Requests before it are answered with all-zero words. Frame word ``w`` is row ``w div 239``,
column ``w mod 239``. A taken request with ``ln_sof`` where the count is not
at word 0 restarts the frame there and sets the sticky bit ``SOF_SLIP``;
``ln_sof`` on a request for word 0 changes nothing. A restart in row 1 or 3
after the first half of a GMP data word has gone out drops that word's
second half, so the client stream loses 8 bytes and its 66-bit alignment.

Column 0 of each row is the overhead word. All its bytes are 0 except byte
15 (``ln_data[7:0]``) in rows 0 to 2, which carry JC1, JC2 and JC3:

* JC1 = ``{C1, ..., C8}`` and JC2 = ``{C9, ..., C14, II, DI}``, the
  14-bit count field with its increment and decrement indicators of ITU-T
  G.709 Annex D, clause D.3 (C1 is the most significant bit). With Cm(t) the
  announced Cm and Cm(t-1) the Cm of the frame that carries the JC (0 in a
  start frame):

  - Cm(t) = Cm(t-1): C1 to C14 carry Cm(t), II = DI = 0;
  - Cm(t) - Cm(t-1) = +1 or +2: C1 to C14 carry Cm(t-1) with the inversion
    pattern of Table D.2 for that step, II = 1, DI = 0;
  - Cm(t) - Cm(t-1) = -1 or -2: the same with the step's pattern, II = 0,
    DI = 1;
  - any larger step: C1 to C14 carry Cm(t), II = DI = 1.

  Table D.2 inverts C1, C3, ..., C13 for +1; C2, C4, ..., C14 for +2; C1 to
  C3, C7 to C9, C13 and C14 for -1; C4 to C6 and C10 to C12 for -2.
* JC3 = CRC-8 of JC1 then JC2 as sent, generator ``x^8 + x^3 + x^2 + 1``,
  initial value 0, most significant bit first, no final inversion

The Cm announced in frame ``n`` is the Cm of frame ``n + 1``.

Columns 1 to 238 carry the payload, 950 GMP words of 16 bytes in 3800 bytes
per row, with the last 8 bytes of each row fixed stuff (0). Rows 0 and 2 start
on a GMP word boundary, rows 1 and 3 half a word into one. So GMP word ``g``
(0 to 949) covers payload bytes ``16g`` to ``16g + 15`` in transmission order,
and payload byte ``b`` is at row ``b div 3800``, offset ``16 + (b mod 3800)``
from the row's first byte. In terms of words: row 0 columns 1 to 237 are GMP
words 0 to 236, column 238 is the first half of word 237 then 8 stuff bytes;
row 1 column ``c`` (1 to 237) is the second half of word ``236 + c`` then the
first half of word ``237 + c``, and column 238 is the second half of word 474
then stuff; rows 2 and 3 repeat this with words 475 to 949.

GMP word ``g`` is a data word when ``((g + 1) * Cm) mod 950 < Cm``, else a
stuff word of all zeros. Data words are taken from the FIFO in order.

The first frame after reset or after an ``ln_sof`` restart is a start frame:
its Cm is 0, so every GMP word is stuff. Its JC announces the loop's current
Cm against that 0, so as a larger step (II = DI = 1 with the plain value)
unless the Cm is 2 or less.

Rate loop
---------

The FIFO fill (words written and not yet read) is sampled when the request for
frame word 900 is taken. From it the loop computes

``Cm = clamp(CM_BASE + ((fill - 128) >>> LOOP_SHIFT), CM_MIN, CM_MAX)``

with an arithmetic shift, and announces it in the next frame's JC bytes, so
it is used in the frame after that. Until the first sample the announced Cm
is ``CM_BASE``. At the same sample the loop arms idle deletion if
``fill > 128 + FILL_WINDOW``, or idle insertion if ``fill < 128 - FILL_WINDOW``.
An armed deletion acts while the live fill is above 128, an armed insertion
while it is below 128, and both are disarmed at the next sample. So one
frame of idle blocks cannot swing the fill past the centre.

The limits must satisfy ``CM_MIN <= CM_BASE <= CM_MAX <= 950``. The clamp gives
CM_MIN below CM_MIN and CM_MAX above CM_MAX.

Register port
-------------

A transfer is four-phase. While ``cfg_ack`` is low, the master raises
``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` stable, and holds
them until ``cfg_ack`` rises.
All four are synchronous to clk_cfg: they change only within 4 ns after a
clk_cfg edge, so that they meet the setup and hold of the next edge, and this
holds also where a master reset changes them. A master whose flops
``rst_cfg_n`` resets directly asserts it within that time after an edge.
The block takes ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` at the first
clk_cfg edge where it sees the request, synchronizes the request into clk_q,
performs the access with the values it took, and raises ``cfg_ack`` with
``cfg_rdata`` stable. The master then drops
``cfg_req``, and the block drops ``cfg_ack``. A transfer takes about 10
clk_cfg cycles. At each acknowledge ``cfg_rdata`` takes the data of the last
read that the block performed and holds them until the next acknowledge, so
a read returns its own data and a write's acknowledge returns those of the
read before it. ``cfg_rdata`` is undefined until the first read after
power-up or a scan shift.

Meetings with reset:

* Every request that is held until its acknowledge is performed once and
  acknowledged once.
* A request raised while the core is in reset waits and is served after the
  release.
* A core reset never cancels an access that has been performed, and does not
  affect ``cfg_ack``. The transfer completes as usual, and a read returns the
  data read before the reset. A write done before the reset is undone by it,
  like every register.
* ``rst_cfg_n`` drops ``cfg_ack``. A request still high after the release is
  served if it had not been acknowledged. One that had been acknowledged is
  not served again, and ``cfg_ack`` stays low until the master drops
  ``cfg_req``.
* A request that the master withdraws before ``cfg_ack``, as a master reset
  with ``rst_cfg_n`` does, may or may not be performed. A ``cfg_ack`` that
  rises at the edge where the master withdraws stays high until the block
  has seen ``rst_cfg_n``, and the master must wait for it to fall before it
  raises its next request, or it would take that acknowledge for its own.
  A withdrawn request that is performed is performed with the values that
  the master held while ``cfg_req`` was high, whatever it drives on
  ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` as it withdraws. For 12 clk_cfg cycles after such a
  withdrawal, and after ``rst_cfg_n`` is released, the block raises no
  ``cfg_ack``. A request raised meanwhile, even in the first
  cycle after the release, is performed by an access of its own and
  acknowledged after those cycles, and its ``cfg_ack`` stays high until the
  master drops ``cfg_req``.
* Neither reset clears ``cfg_rdata``.

Registers
---------

Unlisted addresses read 0 and ignore writes, and so do the bits of a
register outside its listed fields. Writes to read-only fields are
ignored. RW1C bits clear where a 1 is written; a bit that is set by an event
in the same clk_q cycle as the clear stays 1.

========  =====================  ======  ===========  ================================================
Address   Name                   Access  Reset        Fields
========  =====================  ======  ===========  ================================================
0x0000    ID                     RO      0x434D4731   Block identity
0x0001    CONTROL                RW      0            [0] FORCE_REPLACEMENT; [1] CLEAR_COUNTERS, reads 0
0x0002    STATUS                 RO      live         [0] lane map valid; [1] deskew aligned;
                                                      [2] lanes OK: map valid, deskew aligned
                                                      and every lane in block lock;
                                                      [3] replacing; [4] ln_ready
0x0003    STICKY                 RW1C    0            [0] DIV_SLIP; [1] SOF_SLIP; [2] UNDERRUN;
                                                      [3] OVERFLOW; [4] DESKEW_FAULT; [5] LOCK_LOST
0x0004    AM_SPACING             RW      16383        [13:0] blocks between markers on a lane
0x0005    CM_BASE                RW      941          [9:0]
0x0006    CM_MIN                 RW      935          [9:0]
0x0007    CM_MAX                 RW      947          [9:0]
0x0008    LOOP_SHIFT             RW      3            [2:0]
0x0009    FILL_WINDOW            RW      40           [7:0]
0x000A    CM                     RO      0x03AD       [9:0] announced Cm, updated a few clk_core
                                                      cycles after the sample at frame word 900;
                                                      [25:16] Cm of the current frame
0x000B    FILL                   RO      0            [8:0] fill at the last sample
0x000C    IDLES                  RO      0            [15:0] idles deleted; [31:16] idles inserted
0x0010+p  LANE p (p = 0 to 19)   RO      0            [0] block lock; [1] marker lock;
                                                      [12:8] logical lane, 0 without marker lock;
                                                      [31:16] BIP errors
========  =====================  ======  ===========  ================================================

The ``STATUS`` bits are live, each from its own stage, and a read is not a
snapshot of one cycle: [3] follows [0] and [1] by one to two clk_q cycles
and holds through a packer stall. So a read just after a lane loses marker
lock can show neither map nor alignment nor replacement (0x10), and the next
one replacement (0x18).

Writing 1 to CLEAR_COUNTERS sets the BIP and idle counts to 0 within one
clk_q cycle; counts are 16 bits and stop at 0xFFFF. ``LOCK_LOST`` is set when
any lane that had marker lock loses it. AM_SPACING must not be below 64.
Register writes act from the next clk_q cycle. A new AM_SPACING is used by
each lane from its next marker lock and by alignment from its next restart,
so software writes it only while no lane has marker lock (client absent),
or alignment can fail at every marker round until every lane has locked
again.
