=====================================
Drift-Search Backend Specification
=====================================

1 Design
========

The card searches every block of 32 spectrogram rows for drifting narrowband
tones. Rows arrive on a five-lane LVDS link, are checked, and are written to
one of two SDR SDRAMs. A complete block is read back as tiles of 1,152
channels, normalized against statistics gathered while the block was
written, requantized to 8 bits and held in a two-slot tile buffer. One
streaming Taylor-tree engine makes eight passes over each tile, and the hit
finder keeps the strongest path of every start channel. Hit, gap and block
records leave as UDP packets on the RGMII port, which also carries the
host's register accesses and field image updates. The ports, registers and
packet formats are given in the Drift-Search Backend Interfaces document.

The field upgrade adds a host-loaded mask of 64-channel groups, which takes
interference out of the statistics and the search (Section 13), and the
chaining of hits from block to block (Section 14). Both are settings, and
with the mask empty and chaining off the records are those of release 1.0.

The device is the LFE5U-85F, speed grade 8, in the CABGA554 package.

The row length N is a parameter. The shipping value is 262,144 channels and
the reduced value used in CI is 4,096 channels. Everything else, including
the block of 32 rows and the tile of 1,024 home channels, is the same at
both sizes. Every figure below is for the shipping size unless N is named.
The row period is fixed only at the shipping size. At a reduced N the least
row period is one frame with no idle word after it, 69 + ceil(16N / 20)
link_clk cycles (3,346 cycles or 33.46 us at 4,096 channels), and every
block is still searched within its block period.

2 Rates
=======

2.1 Rates and budgets
---------------------

Table 1 gives the figures that size the design. They follow from the row
format of 262,144 channels of 16 bits at 381.5 rows/s.

=============================  ===========================  ====================================
Quantity                       Value                        Derivation
=============================  ===========================  ====================================
Sample rate                    100,007,936 samples/s        262,144 x 381.5
Block period T                 83.879 ms                    32 / 381.5
Payload bit rate               1.600 Gb/s                   100,007,936 x 16
Link word                      20 bits per link_clk cycle   5 lanes x 4 bits (400 Mb/s)
Link raw bit rate              2.000 Gb/s                   20 bits x 100 MHz
Link cycles per row period     262,123                      100 MHz / 381.5
Frame length                   209,785 words                Section 4
Payload words per row          209,716                      ceil(262,144 x 16 / 20)
Idle words per row period      at least 52,338              262,123 - 209,785
SDRAM write                    50.0 M words/s (37.5 %)      2 samples per 32-bit word
SDRAM read per tile            18,432 words                 32 rows x 576 words
SDRAM read per block           4,718,592 words, 37.3 ms     256 tiles, at 95 % of 133.33 MHz
SDRAM traffic, both devices    425 MB/s of 1,067 MB/s       200 MB/s write, 225 MB/s read
Engine cycles per tile         8,440                        8 passes x 1,055 columns
Engine time per block          18.0 ms                      256 x 8,440 at 120 MHz
Worst record output per block  4,194,304 bytes, 36.0 ms     262,144 records, 4,096 packets of
                                                            1,098 bytes on the wire at 1 Gb/s
Worst record output, chaining  293,888 records, 40.3 ms     262,144 hits and 31,744 chain
                                                            records, 4,593 packets (Section 14.5)
Chain matcher per block        556,032 cycles, 4.6 ms       262,144 hits and 293,888 candidate
                                                            reads at 120 MHz (Section 14.5)
=============================  ===========================  ====================================

A block is written to one device while the previous block is read from the
other, so a device is never written and read in the same block period. The
search of a block is paced by the SDRAM read and takes about 45 % of T. The
worst record output, with every start channel hitting, also fits inside T,
with chaining on as well, so a host that receives at line rate never causes
a search abort. Every block's search must end within T of the block's last
row, because row 0 of the block after next then needs its device (Section
5.4). A search ends here when the last tile of the block has been read from
its device, which frees the device. The core then searches that tile and
issues the block record.

2.2 Figures of the requirements that disagree
---------------------------------------------

Where two figures disagree, the external figure is kept and the arithmetic
is recorded here. Table 2 lists the cases.

=============================  ===============================  ==========================================
Requirement                    Arithmetic                       Used
=============================  ===============================  ==========================================
100 M samples/s                262,144 x 381.5 = 100,007,936    100,007,936 samples/s, because the row
                                                                format is the channelizer's interface
SDRAMs at the top and bottom   the bottom edge has 27 user      SDRAM B on bank 3 (lower right edge) and
                               pins (bank 4 has 14, bank 8      bank 4 (bottom-right corner)
                               has 13, all with configuration
                               functions), one SDRAM needs 57
SDRAM clock 133 MHz            7.5 ns speed grade, and the      133.33 MHz. The usable bandwidth of the
                               PLL gives 25 x 16 / 3            requirements (745 MB/s at 70 %) becomes
                                                                747 MB/s
Four RAM-based engines,        one streaming engine holds       one engine. The rate and the exact hit
49,300 LUTs                    the rate (Table 1)               list are the requirement, and the LUT
                                                                count is reported as built
Full hits within two blocks    a reset or loss released just    the bound is counted in blocks
                               after a block boundary ends      (Section 10)
                               the next full block near 2.45 T
=============================  ===============================  ==========================================

The Architecture plan, Section 6, counts 56 pins per SDRAM. The port list
of the Drift-Search Backend Interfaces document needs 57 (clock, CKE, chip
select, RAS, CAS, WE, two bank pins, 13 address pins, four byte masks and
32 data pins), and both bank pairs have room for it.

3 Search Definition
===================

3.1 Statistics and normalization
--------------------------------

Tile t has the home channels 1024t to 1024t+1023. Its statistics are taken
over the block's 32 rows of home channels, 2^15 samples x of 16 bits, as
given in Table 3. With groups of the tile masked they are taken over the
unmasked groups alone, and Section 13.2 gives the general forms, of which
Table 3 is the case with no group masked.

=========  ==========================================  =======
Symbol     Definition                                  Width
=========  ==========================================  =======
S1         sum of x                                    31 bits
S2         sum of x^2                                  47 bits
mu         S1 >> 15                                    16 bits
var        (2^15 x S2 - S1^2) >> 30                    31 bits
sigma      floor(sqrt(var)), then 1 if it is 0         16 bits
k          bit length of sigma (1 to 16)               5 bits
m          floor(2^(15+k) / sigma)                     17 bits
=========  ==========================================  =======

Every sample x of channel c in home tile t becomes

``q = clamp(Q0 + (((x - mu) * m) >>> (k + 15 - G)), 0, 255)``

where ``>>>`` is an arithmetic shift (floor), Q0 = 48 and G = 4, so one
sigma of noise spans 16 steps. Note that var is formed from the full sums
and truncated only once, after the subtraction. A channel at or above N,
and every channel of a masked group, reads as Q0.

3.2 Paths
---------

A path is named by its start channel c0, the bin in row 0, and its drift D
in channels per block, -124 <= D <= 124. D = +-(31s + d) with shear s from
0 to 3 and tree drift d from 0 to 31. The bin in row r is
c0 + sign(D)(s r + o_d(r)), where o_d is the Taylor tree's offset:

``o_d(r)`` for 32 rows is defined recursively. For a group of 2m rows with
drift d, the lower half uses drift d >> 1 from the same start, and the upper
half uses drift d >> 1 from start + (d - (d >> 1)).

The power of a path is the sum of its 32 normalized samples (13 bits). A
path is valid when 0 <= c0 + min(D, 0) and c0 + max(D, 0) <= N - 1.

3.3 Hit rule
------------

A start channel c0 with chan_lo <= c0 <= chan_hi gives at most one hit per
block. It is the valid path from c0 with drift_min <= D <= drift_max and
power >= threshold that has the greatest power. Ties go to the smaller ``|D|``
and then to positive D. Hits leave in ascending c0.

3.4 Tiles and passes
--------------------

Tile t holds channels 1024t to 1024t+1151 for all 32 rows. Pass (sign, s)
reads tree row j from buffer row j (positive) or 31 - j (negative), at
column L + s j, for L = 0 to 1,054. The tree sum of drift d at column L is
the path of start L + 1024t (positive, D = 31s + d) or of lowest bin
L + 1024t and start L + 1024t + 31s + d (negative, D = -(31s + d)). Tile t
owns a path when its lowest bin is a home channel of t, so a negative path
can start up to 124 channels into tile t+1 and is carried there.

4 Link Frame
============

4.1 Frame format
----------------

The link word is 20 bits. Lane i carries bits 4i to 4i+3 of each word, bit
4i first on the wire. One frame carries one row, laid out as in Table 4.

==========  =============  =========================================
Words       Content        Value
==========  =============  =========================================
64          training       20'h11111
1           sync           20'hA5C3E
2           header         seq[19:0], then {8'h00, seq[31:20]}
P           payload        samples packed five in four words
2           CRC            crc[19:0], then {8'h00, crc[31:20]}
any         idle           20'h00000
==========  =============  =========================================

P = ceil(16N / 20). Samples 5g to 5g+4 form an 80-bit group, sample 5g+i in
bits 16i to 16i+15, and group word j is bits 20j to 20j+19. Unused bits of
the last group are zero. The CRC is CRC-32 (polynomial 0x04C11DB7,
reflected, initial value 0xFFFFFFFF, final inversion) over the header and
payload words, each word fed least significant bit first.

The row sequence number seq names block seq >> 5 and row seq & 31.

4.2 Training, alignment and deskew
----------------------------------

During training every lane carries the nibble 0x1, so each lane sees one
high bit in four. The receiver sets each lane's input delay to the centre of
its eye and picks the word phase of its 1:4 gearing so that the high bit
lands in bit 0 of the lane's nibble. The sync word then carries a different
nibble on every lane (0xE, 0x3, 0xC, 0x5, 0xA for lanes 0 to 4), and the
receiver delays each lane by whole words so that the five sync nibbles fall
in one link word. A skew of up to one link word (10 ns) between lanes is
corrected in this way. The receiver is locked once training, word alignment
and deskew have succeeded on all five lanes and a sync word has been seen
in one word on every lane.

Until the receiver is locked, the input delay of every lane walks down from
100 steps, one step every two link_clk cycles, and is reloaded to 100 steps
when it has reached 68 steps outside a run. A run ends when the
training pattern of the lane has kept one word phase for 8 cycles of the
walk. The delay is then moved back up 3 steps into the span just passed,
and the lane is accepted if the pattern holds there for 2 cycles, counted
after 4 cycles in which the samples of the old delay drain. A data edge
inside the span would have changed the word phase, so the accepted delay
lies inside the eye for any skew between clock and data, including a data
edge on the sampling point of the initial delay. The delay at which the
walk stops is never accepted as it stands, because the samples lag the
delay by about two steps and a sample on an edge can pass the training
pattern while it corrupts the sync nibble. The word phases are captured as
soon as all five lanes are accepted. This takes 24 cycles from the first
training word at the lanes, and up to 35 cycles when a data edge or the
reload breaks one run, within the 64 training words.

While locked, the receiver repeats the eye and word check on every training
sequence and corrects a lane's delay by at most one step per frame, so slow
drift is followed without a loss of lock.

4.3 Row checks and loss of lock
-------------------------------

A frame gives a good row when its CRC matches at the place that the frame
length gives and the word after its CRC is idle or training (length good).
The two checks are counted apart (LINK_CRC_ERRORS and LINK_LENGTH_ERRORS),
so a frame a few words short or long can count in one or both. A lane that
fails within a frame shows as a CRC error. The receiver declares the link
down, sends LINK_DOWN to the block writer and counts an alignment loss in
the following cases:

* a lane shows no training pattern where the training of a frame is due
* the sync word is not found on all lanes in one word after training, in
  two consecutive frames
* no frame starts within 2^19 link_clk cycles (5.24 ms, two row periods)

When the forwarded clock stops for more than 16 ref_clk cycles (0.64 us),
the clock monitor resets the link domain. The block being written is lost
as in a link loss, and no alignment loss is counted, because the reset
clears LINK_ALIGN_LOSSES.

A single frame whose sync word is missing is dropped, which the block
writer then sees as a missing row. After a loss the receiver trains again
and is locked at the earliest in the next frame.

LINK_DOWN is also sent after every reset of the link domain and whenever a
row is cut after its ROW_START, because the link FIFO was full or the sdram
side was in reset. A row whose ROW_START finds the FIFO closed is dropped
whole and shows as a missing row. The receiver locks on the first training
after a reset with its input delays between 68 and 100 steps (100 steps is
one unit interval at an assumed 25 ps per step) and then moves each lane's
delay by at most one step per frame toward the centre of the eye, checking
six steps ahead inside the training. Full centring therefore takes up to about 250 frames
(0.65 s), and drift is followed afterwards.

5 SDRAM
=======

5.1 Layout
----------

Each device is assumed to be 4 banks x 4,096 rows x 512 columns x 32 bits,
CAS latency 3 at 133.33 MHz. Page p is bank p mod 4, row p >> 2. Row r of
a block, home channels of tile t, is page 256r + t, two samples per word,
the lower channel in bits 15 to 0. At N = 4,096 the same layout uses
pages 256r to 256r + 3.

5.2 Device model
----------------

The memory is assumed to be a 256-Mbit, 32-bit SDR SDRAM of the 7.5 ns
speed grade. Every figure of Table 5 is assumed from that class of device
and must be checked against the datasheet of the part that is fitted. Cycle
counts are rounded up at tCK = 7.5 ns.

=========  ===============  ========  =============================================
Figure     Assumed value    Cycles    Note
=========  ===============  ========  =============================================
CL         3                3         read latency, mode register 0x037
tRCD       20 ns            3         ACTIVE to READ or WRITE
tRP        20 ns            3         PRECHARGE to ACTIVE
tRAS       42 ns min        6         ACTIVE to PRECHARGE
tRC        70 ns            10        ACTIVE to ACTIVE, same bank
tRRD       15 ns            2         ACTIVE to ACTIVE, other bank
tRFC       70 ns            10        REFRESH to any command
tWR        15 ns            2         last write data to PRECHARGE
tMRD       2 tCK            2         mode register set to any command
Refresh    4,096 per 64 ms  2,048     one REFRESH every 15.36 us (4,166 per 64 ms)
Power-up   200 us           26,667    then PRECHARGE ALL, 8 REFRESH, mode set
tAC        5.4 ns max                 clock to read data valid, CL3
tOH        2.7 ns min                 read data hold after the next clock
tIS, tIH   1.5 ns, 0.8 ns             input setup and hold
=========  ===============  ========  =============================================

The mode register sets a full-page burst (0x037 is burst length full page,
sequential, CL3), and bursts are cut to length with BURST TERMINATE or
PRECHARGE.

5.3 Access pattern
------------------

A row of a block is written as 256 page bursts of 512 words, and
consecutive pages use consecutive banks, so the next bank is activated
during the current burst. A tile row is read as the full home page and the
first 64 words of the next page, which is in the next bank. The last tile
of a row reads no overlap, and its overlap channels read as Q0. Refresh
takes precedence at the end of the burst in progress, and its interval is
never stretched.

5.4 Device choice at row 0
--------------------------

At row 0 of every block the buffer manager picks a device for it by the
first rule of Table 6 that applies. A device holding an incomplete block
counts as free, because that block is already lost (Section 8).

=====  ==========================================================================
Rule   Choice
=====  ==========================================================================
1      a free device that is not being read. When both are free, device A
2      the device being read, when the other holds a complete block not yet
       searched. The search in progress is aborted (cause 5) and the waiting
       block is read next
3      the device holding the older complete block, when both hold complete
       blocks and neither is being read. That block is lost (cause 5)
=====  ==========================================================================

A block is therefore never written over a block that is searched in full
later, and the device choice does not depend on block numbers, so a
sequence restart needs no special case.

5.5 Block path and controllers
------------------------------

Each controller is placed beside the I/O banks of its device, at the top
and the lower right edge of the die. The block writer, buffer manager,
tile reader and normalizer are placed between the two, next to the tile
buffer. No combinational path runs between a controller's region and the
block path. Every signal between them leaves a launch register, passes one
relay register half-way along the route and lands in a register at the
far end, so each direction takes three cycles. No ready is taken across
the distance. Commands and write data are sent against credits that the
controller's side returns over the same kind of hop, and read data and the
initialized level need no flow control.

Each controller takes its write data from a page FIFO of 1,024 words
beside it, which the block writer fills ahead of the write command. A
write command waits at the controller until its whole page is in that
FIFO, so a write burst never waits for data. The words of a page that a
short or cut row leaves incomplete are dropped at the next row event, as
before. Read data return through the hop to the tile reader, which takes
every word in the cycle it arrives.

The buffer manager handles one job at a time: a row event of the block
writer, the end of a read, or the entry at the head of its work queue.
Row events come twice per row (2.62 ms) and read starts once per block,
so every job can take several cycles, each of which starts from
registers. The decision timing is as follows:

* A job starts in the cycle after its request is registered, when the
  manager is free, and the manager is busy for seven cycles per job.
* A waiting end of a read goes first, then a row event, then the queue.
* The block writer takes nothing more from the link FIFO after a row event
  until the manager answers with ``row_decided``. With the manager free,
  ``row_decided`` is high in the sixth cycle after ``row_start``,
  ``row_end`` or ``link_down``.
* A row header is dropped before it applies and decided again after the
  end of a read when ``read_done`` is high in any of the first four cycles
  of its job, whatever the row and whether or not the device choice would
  change. The choice therefore always uses the device table as it stands
  when it applies. At most one job in progress, one such retry and one end
  of a read can go first, so the answer comes within 26 cycles.
* A row 0 uses the settings copy and the readiness of the devices as
  they are at the second clock edge after the one that takes its
  ROW_START, as before.
* ``read_start``, ``read_abort`` and ``gap_valid`` are high in the same
  cycle of their job as ``row_decided`` is for a row event.
* An aborted search counts as a lost block (SDRAM_BLOCKS_LOST) only if the
  abort finds the tile reader still reading. A read that ends in the cycle
  of the decision has sent its block whole. A read whose ``read_done`` is
  high in the apply cycle, the fifth of the job, counts as read for the
  device choice, so under rule 2 its abort finds the reader idle.

Waiting for the manager costs the block writer about 14 cycles per row, so
the link FIFO holds a few more words at a row boundary.

6 Records
=========

Records are 16 bytes, sent in network byte order. Table 7 gives the hit
record.

======  ======  ===========================================
Byte    Bits    Field
======  ======  ===========================================
0       8       type = 0x01
1       8       D, two's complement
2-3     16      power
4-7     32      block number
8-11    32      start channel c0
12-13   16      mu of the home tile of c0
14      8       settings generation
15      8       zero
======  ======  ===========================================

Gap record: byte 0 = 0x02, byte 1 = cause, bytes 4-7 = first lost block,
bytes 8-11 = number of consecutive blocks lost (at least 1), other bytes
zero. Causes: 1 CRC error, 2 missing row, 3 sequence jump or restart, 4
link loss, 5 search abort, 6 domain reset or unknown, 7 Ethernet link
down, records discarded.

Block record: byte 0 = 0x03, bytes 4-7 = block number, bytes 8-11 = number
of hits, byte 14 = settings generation, other bytes zero.

A searched block gives its hits in ascending c0 followed by one block
record. A lost block gives one gap record. Blocks appear in ascending order.

A block whose search was cut short by an abort or a reset can have sent
some hits before its gap record. Such hits are void, and the block has no
block record. A block whose hits were dropped by an eth reset, or
discarded while the Ethernet link was down, ends in the same way, and a
run of its hits can be missing between those sent before and after the
loss (Section 10.2). A host must therefore treat a block as searched only
when its block record arrives and no record packet is missing before it
(Interfaces, Section 3).

7 Settings
==========

7.1 Fields
----------

Table 8 gives the settings, their widths and reset values.

===============  ======  =========  =====================================
Setting          Width   Reset      Meaning
===============  ======  =========  =====================================
threshold        13      2200       minimum power of a hit
drift_min        8       -124       lowest D searched
drift_max        8       124        highest D searched
chan_lo          18      0          lowest start channel
chan_hi          18      N - 1      highest start channel
generation       8       0          count of commits
mask             4,096   0          one bit per 64-channel group, set
                                    to mask the group (Section 13)
chain_enable     1       0          chaining on (Section 14)
chain_chan_tol   4       2          greatest ``|c0' - p(h)|`` of a link
chain_drift_tol  4       2          greatest ``|D' - D|`` of a link
===============  ======  =========  =====================================

The settings of a block are the committed copy at the block's row 0 and
travel with its descriptors.

7.2 Commit and delivery
-----------------------

The host writes shadow registers and commits them. The eth domain keeps
the committed copy apart from the shadow registers and sends it to the
sdram domain after every commit and after every reset of the sdram domain.
The copy holds every setting of Table 8, the mask and the chaining
settings included (Section 13.1). The block writer takes the copy it holds
when the ROW_START of a block's row 0 is taken from the link FIFO. After an
sdram-domain reset no block starts until the whole copy has arrived, and
rows that arrive before it are dropped. A commit therefore applies to
every block whose row 0 reaches the block writer after the copy has
arrived, and the generation in the block record shows which copy a block
used.

8 Block Acceptance and Loss
===========================

8.1 Acceptance
--------------

Block n is searched when its rows 32n to 32n+31 arrive in order, each with a
good CRC and length and with no link loss between them. Otherwise it is lost
and reported by one gap record. A row's header decides only where its
samples are written. What the row means for the blocks is settled at its
end, because a row with a bad CRC or length is never trusted, whatever its
header says. Table 9 gives the outcome of each row while block n is being
written.

==================================================  ============================
Row arriving while block n is being written          Outcome at the row's end
==================================================  ============================
the next row of n, good                              n continues, complete after
                                                     row 31
any row with a bad CRC or length                     n lost, cause 1
a later row of n (row r+2 after row r), good         n lost, cause 2
an earlier row of n, or a row r > 0 of another       n lost, cause 3, row dropped
block, good
row 0 of any block m, good                           n lost, cause 3, and m starts
link loss before or during the row                   n lost, cause 4
==================================================  ============================

A row that arrives when no block is being written is dropped and counted,
with no record, unless it is a good row 0. This covers a repeated row 31,
and a bad row 0, whose block is then reported as skipped. When a block m
starts and the last block started before it was n with m > n + 1, blocks
n+1 to m-1 are reported lost by one gap record with their count, cause 3,
after the record of n. When m <= n the sequence restarted and nothing more
is reported. A link loss when no block is being written gives no record.

Because samples must be written as they arrive, the device choice of
Section 5.4 is made at the header of a row 0, so an abort or a dropped block
under rules 2 and 3 stands even when that row 0 later proves bad.

A search is aborted, with cause 5 for the block being searched, only when
row 0 of a new block arrives while one device is being read and the other
holds a complete block not yet searched (Section 5.4, rule 2). A complete
block that has not started its search is lost with cause 5 only under rule
3 of Section 5.4.

8.2 Skipped block numbers
-------------------------

Every block number must end in one block record or be covered by one gap
record. The record closer in the eth domain, which every record passes,
keeps the number L of the last block closed and the number of a block whose
hits have left without its block record. When a record names another block
while such a block is open, the closer first issues a gap record with cause
6 for the open block. When a record names a block m > L + 1, it first issues
one gap record with cause 6 for blocks L+1 to m-1. This covers a block cut
by a core or sdram reset after some of its hits had left, and a block whose
state was lost in an sdram reset, for example one complete after its row 31
but not yet handed to the reader. When m <= L the sequence restarted and
nothing is issued. The core keeps the same check on its own descriptors, so
most such gaps are already issued there, and the closer then finds no hole.

Records can also be lost after the closer, in an eth reset or in record
frames discarded while the Ethernet link is down (Section 10.2). The
closer therefore also keeps the number D of the last block delivered,
which is the last block covered by a closing record (a block or gap
record) that the packetizer has reported sent, and the number T of the
block named by the last record that it passed on or dropped.

L and D start from the number F of the first block of the card's life,
which the sdram domain reports once, at least a row time before the first
record can reach the closer. While F is not known, the buffer manager
takes the number of a row 0 that it accepts as a start at the row's
header. That number becomes F at the row's end if the row is good. It is
dropped if the row is bad or a link loss cuts it, since such a block is
only skipped. An sdram reset that begins after the header and before the
row's end also makes it F, because the reset loses the block being written
(Table 12). F is kept through every domain reset, and only power-up clears
it. On the report the closer sets L and D to F - 1, unless a block number
is already known, in which case the report is ignored. A first record
naming block m > F is then preceded by one gap record with cause 6 for
blocks F to m-1, and m < F is a sequence restart. If the closer takes a
record before the report, it sets L and D to that record's block number
less one instead, so that a first record lost is still covered.

A loss begins with an eth reset (cause 6) or with a discarded frame (cause
7), and keeps the cause with which it began. While ``records_lost`` is set
the closer takes every record from the record FIFO and drops it. Once
``records_lost`` has cleared, the next record taken, naming block m, ends
the loss as follows:

* m = T: the record is dropped too, as the rest of a block whose earlier
  records were lost, and the loss stays pending.
* m > T: one gap record of the loss cause for blocks D+1 to m-1, then the
  record.
* m < T (sequence restart): one gap record of the loss cause for blocks
  D+1 to T, then the record.

The gap counts as a closing record like any other. L, D, T, the open
block and a pending loss are kept through an eth reset, and only power-up
clears them.

8.3 Link loss, back-pressure and order
--------------------------------------

A link loss (Section 4.3) ends the block being written with cause 4. The
link cannot be stalled, so rows that arrive while the link FIFO cannot take
them are dropped by the receiver, and the block writer sees a missing row.

Hit records are never dropped for lack of bandwidth. Only while the
Ethernet link is down, or after an eth reset, are records discarded, and
then one gap record covers their blocks (Section 10.2). When the record
path toward the host is full, the hit finder holds the search pipeline, the tile buffer is not
freed and the SDRAM read waits. A hold long enough to meet rule 2 of
Section 5.4 aborts the search (cause 5), and nothing else is lost.

Gap events travel with the slot descriptors, so every record leaves in
block order. The core takes the first tile of a block only when the record
FIFO toward the eth domain is empty, so that FIFO never holds records of
two blocks.

9 Clocks and Crossings
======================

9.1 Clocks
----------

Table 10 lists every clock. Three PLLs are used because no VCO frequency
from 400 to 800 MHz is a common multiple of 120, 125 and 133.33 MHz.

==============  ============  ========  ====================================  ===================================
Clock           Frequency     Period    Source                                Logic
==============  ============  ========  ====================================  ===================================
link_eclk       200 MHz       5.0 ns    forwarded LVDS clock, ECLKSYNCB       IDDRX2F of the link
link_clk        100 MHz       10.0 ns   CLKDIVF of link_eclk                  link receiver, link FIFO write
sdram_clk       133.33 MHz    7.5 ns    sdram PLL CLKOP, 25 x 16 / 3          controllers, block writer, tile
                                                                              reader, normalizer, tile-buffer
                                                                              write
capture_clk     133.33 MHz    7.5 ns    sdram PLL CLKOS, phase of Section     SDRAM read-data input registers
                                        11.4
core_clk        120 MHz       8.333 ns  core PLL, 25 x 24 / 5                 tile-buffer read, engine, hit
                                                                              finder
eth_clk         125 MHz       8.0 ns    eth PLL CLKOP, 25 x 5                 MAC, UDP, register bus, flash
eth_tx_clk      125 MHz       8.0 ns    eth PLL CLKOS, 90 degrees after       RGMII TXC only
                                        eth_clk
rgmii_rx_clk    125 MHz       8.0 ns    PHY RXC                               MAC receive front end
ref_clk         25 MHz        40.0 ns   board oscillator (assumed)            PLL reference, reset controller,
                                                                              clock monitors, LEDs
==============  ============  ========  ====================================  ===================================

The flash clock (31.25 MHz, through USRMCLK) and the MDIO clock (2.5 MHz)
are made as data in the eth domain and are not clock domains.

9.2 Crossings
-------------

Every crossing uses one of three cells, ``sync_bits`` for levels and gray
codes, ``toggle_xfer`` for a word with a handshake, and ``async_fifo`` or a
dual-clock EBR for streams. Table 11 lists every crossing with its cell and
the bound on the routed delay of its crossing nets.

=====================  ============  ============  =============================  ====================  =========
Crossing               From          To            Content                        Cell                  Bound
=====================  ============  ============  =============================  ====================  =========
Link FIFO              link          sdram         samples, row events            async_fifo, 34 bits   7.5 ns
Tile buffer            sdram         core          tile data                      dual-clock DP16KD     EBR
Descriptors            sdram         core          slot descriptors, gap events   toggle_xfer           7.5 ns
Slot return            core          sdram         slot free, block done          toggle_xfer           7.5 ns
Record FIFO            core          eth           hit, gap and block records     async_fifo, 128 bits  8.0 ns
Settings               eth           sdram         committed copy, generation     toggle_xfer           7.5 ns
Mask pages             eth           sdram         committed mask, two pages      dual-clock DP16KD     EBR
Link snapshot          link          eth           status snapshot                toggle_xfer           8.0 ns
SDRAM snapshot         sdram         eth           status snapshot                toggle_xfer           7.5 ns
Core snapshot          core          eth           status snapshot                toggle_xfer           8.0 ns
First block            sdram         eth           number of the first block      toggle_xfer           7.5 ns
Receive FIFO           rgmii_rx_clk  eth           received frames                async_fifo            8.0 ns
Reset requests         eth           ref           one toggle per domain          sync_bits             8.0 ns
Resets                 ref           each domain   reset release                  reset_sync            period
Reset and clock state  ref           eth           RESET_STATE, CLOCK_STATUS      sync_bits             8.0 ns
Link clock monitor     link_eclk     ref           divided clock                  sync_bits             40 ns
RXC monitor            rgmii_rx_clk  ref           divided clock                  sync_bits             40 ns
LED levels             link          ref           receiver locked                sync_bits             40 ns
LED events             eth           ref           block sent toggle, link bit    sync_bits             8.0 ns
Link clock sequence    ref           link_eclk     ECLKSYNCB stop, CLKDIVF reset  sequenced levels      40 ns
Read capture           capture_clk   sdram_clk     SDRAM read data                register pair         11.4
Write data             sdram_clk     capture_clk   DQ output and output enable    register pair         4.5 ns
Core reset state       ref           sdram         core domain in reset           sync_bits             7.5 ns
Sdram reset state      ref           core          sdram domain in reset          sync_bits             period
Receive reset          eth           rgmii_rx_clk  reset release                  reset_sync            period
Receive status         rgmii_rx_clk  eth           in-band status                 sync_bits             8.0 ns
Link gearing           link_eclk     link_clk      lane bits                      IDDRX2F               hard cell
=====================  ============  ============  =============================  ====================  =========

The crossing cells keep a slot descriptor of an earlier reset period out
of the core (Section 10.1), so a descriptor carries no reset epoch.

The bound is the period of the faster of the two clocks for gray pointers,
toggles and the reset epochs and echoes of Section 10.1, and for the data
bus of a ``toggle_xfer`` it is twice that, because the data is held from
acceptance until the acknowledgement. For a
level and a reset release it is the period of the destination clock. The
bound 11.4 refers to Section 11.4. The
routed delay of every crossing net is read from the placed and routed
timing report and compared with its bound. The read capture is not a
synchronizer crossing. Both clocks come from one PLL at a fixed phase, so
the transfer is timed as a register-to-register path at both corners
against the actual phase difference (Section 11.4).

10 Resets
=========

10.1 Rules
----------

Each domain has one reset, asserted asynchronously and released
synchronously. The reset controller in the ref domain, whose clock never
stops, owns every reset. A PLL losing lock resets the domains it clocks, the
clock monitor resets the link domain while the forwarded clock is absent,
and the host can reset any domain alone through RESET_REQUEST. A host
request holds the domain in reset for 32 ref_clk cycles (1.28 us).

Every crossing cell is reset as a unit through a handshake of its own, and
the resets of its two sides can be asserted and released at any time
relative to each other. The side whose domain enters reset raises its
request at once. While a side sees the far request high, it holds its own
half cleared, with its toggle or pointer at zero and its valid and ready
low, and copies the far reset epoch that it sees into its echo. During the
reset and at the first edge after its release, the side inverts its epoch
whenever the far echo that it sees equals it. From the second edge after
the release on, the request is answered when the far echo seen equals the
epoch. The side then clears its own half, drops its request at the next
edge at which the answer is still seen, and is up one edge later. A side
offers or accepts a transfer only when it is up and has seen the far
request low at its last two edges. Section 2 of the Microarchitecture and
Units document lists the registers.

An echo seen during the reset comes from an edge at which the far side saw
the request and cleared its half, so the epoch can follow it. At the first
edge after the release the epoch stays only if the far echo differs from
it. The request has then stayed high since the epoch last changed, the
far side has held its half cleared since it copied that epoch, and its
echo answers the new reset as well. A matching echo therefore always comes
from an edge at which the far side cleared its half after the reset began.
No answer is taken at the first edge, because the echo seen there can be
the answer to the request before. The
first form of the cells answered with a level acknowledge, which cannot
tell an earlier request from the present one. A reset that began during a
handshake of the far side, or a few cycles after one of its own, could
then take the earlier acknowledge as its answer and deliver a stale word
(finding F7 of the Buffer Handoff Protocol Model). That document checks
the epoch handshake of both cells with the resets of the two sides
overlapping (its D15).

The toggle, pointer, epoch and echo registers that the far side samples
have no asynchronous reset, so a reset of one domain never changes a
flip-flop that a running domain samples, and a reset pulse of any length
is seen. The epoch and echo bits of the synchronizer have no reset either,
so that the choice at the first edge sees the far echo as it is. All four
registers start at 0 from configuration. Every reset reaches its domain
through reset_sync, so its release follows at least three edges of a
running clock, and a synchronizer whose clock was stopped during the reset
is current again at the first edge.

The cell that carries the number of the first block (Table 11) is the one
exception. Both of its sides take the power-up reset alone, through their
own reset_sync, so no domain reset can drop the word (Section 8.2).

A word that the source has accepted is dropped when either side is reset
before the destination takes it. The running side sees a far reset within
three of its own cycles, and a word that it accepts in that time is dropped
as well. While both clocks run, each side is ready again within 10 of its
own cycles and 10 of the far side's after the later of the two releases,
and it waits for as long as the far clock is stopped.

Because the cells accept resets in any order, the reset controller has no
isolation or sequencing step. Such a step could delay host requests, but a
PLL that loses lock must reset its domains at once, the rgmii_rx side of
the receive FIFO takes its reset from the eth domain, and the end of a
handshake cannot be seen from the ref domain while one of its clocks is
stopped.

No port accepts a transfer while the logic behind it is in reset. Its ready
is low throughout the reset and can rise at the earliest in the first cycle
after release. A request offered in that first cycle is served normally.

10.2 Reset of one domain
------------------------

Table 12 gives what a reset of each domain alone does.

=======  ==============================  ==============================  ==========================  ============================
Domain   Logic reset                     Seen by the other domains       Blocks lost                 Ready again
=======  ==============================  ==============================  ==========================  ============================
link     receiver, link FIFO write       the row in progress ends as     the block being written,    after the clock sequence
         half                            a link loss                     cause 4                     and training, at the first
                                                                                                     locked frame
sdram    controllers, block writer,      rows are dropped by the         the block being written     after PRECHARGE ALL, eight
         buffer manager, tile reader,    receiver. The core drops        and the block being read    refreshes and the mode set
         normalizer, tile-buffer write   every tile it holds (Section    or searched, cause 6        (no 200 us wait, which is
         side, settings copy             10.3). The eth domain resends   (Section 8.2)               for power-up only) and the
                                         the settings                                                arrival of the settings copy
core     shear reader, engine, hit       the buffer manager reports      the block being searched,   when the reset ends,
         finder, search control,         the block being read lost       cause 6, and a block        1.28 us after a request
         tile-buffer read side           and frees its device. The       searched in full whose
                                         record FIFO is emptied          records the FIFO still
                                                                         holds, cause 6 from the
                                                                         record closer
eth      MAC, ARP, UDP, register bus,    the record FIFO is emptied.     the block whose hits the    when the reset ends and the
         packetizer, flash updater,      Records are dropped until the   FIFO had taken, cause 6     PHY link is up again
         rgmii_rx front end, committed   PHY link is up. The sdram       from the core. Records not
         settings (to reset values),     domain keeps its copy until     yet sent are lost and
         PHY                             the reset values arrive         covered by one gap, cause
                                                                         6. The packet sequence
                                                                         restarts at 0
ref      everything, power-up only       every domain                    every block in progress     after the PLLs lock
=======  ==============================  ==============================  ==========================  ============================

Resets of several domains, requested together or overlapping in time, each
have the effect that Table 12 gives. The blocks lost are those that each
reset loses alone, and the card is ready again when the last domain is. A
domain's ports are ready when its reset has ended and its crossing cells
are ready (Section 10.1).

A gap event that the crossing cell has taken from the tile reader but that
the core has not reached is dropped by a core reset. Its block is then
covered by a gap record with cause 6 from the record closer, instead of
the cause that Table 9 gives.

An eth reset drops every record that the record FIFO has taken and the
host has not received, while the core goes on with its block. The write
side of the FIFO signals the clear to the core within four core_clk cycles
of the reset and takes no record until its handshake has ended. When the
last record taken before the clear was a hit, the core ends that block
with a gap record of cause 6 in place of its block record, also when the
block record is already formed. The hits of the block that reach the host
are void. They are those sent before the reset and those taken after it,
so one run of hits can be missing between them. Records taken after the
clear follow the order rules of Section 6 unchanged. A block record never
follows a lost hit of its block, so a block record still means that every
hit of its block was received.

A block or gap record that has left the record closer counts as delivered
only when the packetizer reports it sent, 64 eth_clk cycles (512 ns) after
the transmitter has ended its frame, so that the last bytes have left the
PHY. The delay assumes a PHY transmit latency below 470 ns. A closing
record in a packet that is discarded is reported lost through the same
delay, so the reports keep their order. At most four closing records are
outstanding, and the record closer holds the next one until one of them
is reported.

An eth reset loses the packet buffers and the reports still waiting. When
closing records had been passed on and not reported sent, or hits of a
block had been passed on whose closing record had not, the record closer
begins a loss of cause 6 and has ``records_lost`` set after the reset. The
PHY is then held in reset and renegotiates, so records are dropped until
its link is up, and the loss is then covered by one gap record (Section
8.2). The hits of the blocks it covers that reached the host are void. An
eth reset that begins less than 512 ns after the end of a frame can give a
block both its block record and that gap record, which then arrives after
the packet sequence has restarted at 0. The host keeps the block record in
that case, because a block record still means that every hit of its block
was received. DEST_MAC, DEST_IP and DEST_PORT keep their values through
an eth reset, so the gap record goes to the destination that the host set.

The record closer and the packetizer take the eth reset through two
eth_clk flip-flops, so that it asserts on a clock edge. The state that the
closer keeps through the reset ignores the packetizer's reports while the
reset is asserted, so a reset that begins in the setup window of an
append or a report cannot leave the list of closing records wrong.

The PHY reset (``phy_reset_n``) is held low from the start of the eth
reset until PHY_RESET_CYCLES eth_clk cycles after its end, 1,250,000
cycles or 10 ms, the minimum that the PHY is assumed to need (a). The link
is down meanwhile, and the PHY then renegotiates, which takes seconds.

Records use the link status ``link_up``, which is high when RXC is
present, the PHY is out of reset and the PHY reports its link up. The link
bit is the RGMII in-band status once that has been seen with the link up
since the eth reset. Before that it is bit 2 of basic status register 1,
which the MDIO master reads from the PHY at address PHY_POLL every 1 ms
(POLL_CYCLES) whenever the host is not using MDIO. A host access waits
for at most one such read, and a read of 0xFFFF, where no PHY answers,
counts as link down.

The transmitter never holds records back for want of a link, so the
search never stalls on it. A record frame whose first byte would start
while ``link_up`` is low is discarded whole, and a frame that has started
is finished. A discarded frame sets ``records_lost``. While it is set the
packetizer discards every packet that it holds or completes and reports
its closing record lost, and the record closer drops every record that it
takes without holding the record FIFO back. ``records_lost`` clears when
``link_up`` is high, both packet buffers are empty and no frame is being
discarded. The loss is then covered by one gap record of cause 7 (Section
8.2).

Frames sent between a link drop at the PHY and the card's detection of it
are lost on the wire and still reported sent, and no design can close
that window. It lasts the PHY's link-fail detection time, assumed to be at
most 750 ms (a), plus the in-band sampling latency, which is the wait for
the next idle RXD, 11 RXC cycles of receive pipeline and 3 eth_clk cycles
of synchronizer and ``link_up`` register. On the MDIO fallback it lasts the
detection time plus up to one poll period of 1 ms and two MDIO accesses of
25.6 us, a host access and the poll. The host sees such frames as a gap in
the packet sequence number (Interfaces, Section 3).

A flash command in progress when the eth domain is reset ends at once.
The flash ignores a command that was not sent in full, and an erase or
program that was sent runs to its end inside the flash, which the next
command waits for. A field image left incomplete fails to load, and the
device then falls back to the golden image (Section 12).

10.3 Tiles held at an sdram reset
---------------------------------

An sdram reset clears the tile reader's record of the slots that the core
holds, and the reader can fill a slot again as soon as a block is complete
after the domain is ready. The core therefore takes the sdram domain's
reset request through a synchronizer of its own (Table 11) and holds its
descriptor queues, shear reader, engine and hit finder in reset for as long
as it sees the request. Every tile it holds is dropped without a slot
return, together with its hits that have not reached the core's two-entry
record output, and a gap or block record not yet formed is not issued. The
blocks concerned are reported with cause 6 by the core's own check of
block numbers or by the record closer (Section 8.2). Hits that left before
the reset remain as sent.

The core sees the request two or three core_clk cycles after the reset
begins, and a descriptor taken until then is dropped with the queues. A
descriptor made after the reset waits in the descriptor transfer while
``desc_ready`` is low, so none is lost. Tile-buffer words that the tile
reader writes in the first cycles of the reset can change a held tile, but
no record of that tile can leave, because a column takes more than 36
cycles from the tile buffer to the hit finder's output.

10.4 Recovery bound
-------------------

The bound is counted in blocks. A reset or a link loss loses at most the
blocks in progress in the affected domain at that moment, as listed in
Table 12, and the first block whose row 0 arrives after the domain is ready
again is searched in full. Its records leave within 2T plus the search time
after the reset ends. This meets the requirement of full hits within two
blocks.

11 Interface Timing
===================

11.1 Method
-----------

The open timing model of speed grade 8 gives one set of delays, which is
taken as the slow corner. The fast corner is assumed to be 0.6 times the
slow corner delays, because the open flow has no fast-corner model. Setup is
checked at both corners and hold at both corners. Figures marked (a) are
assumed and must be replaced by datasheet or board figures. Figures marked
(m) are from the speed-8 timing model. Board flight time is assumed to be
0.5 ns each way (a).

11.2 LVDS link
--------------

The unit interval is 2.5 ns. The receiver centres each lane during
training, so static skew between clock and data is removed and only the
uncertainty within one training interval remains. Table 13 gives the
budget.

==================================================  ==========
Item                                                Value
==================================================  ==========
Unit interval                                       2.500 ns
Transmitter data-valid uncertainty (a)              -0.600 ns
Forwarded clock jitter (a)                          -0.100 ns
Drift of lane skew between trainings (a)            -0.100 ns
IDDRX2F setup and hold, 0.284 + 0.098 ns (m)        -0.382 ns
Input delay step, half of 25 ps (a)                 -0.013 ns
Margin, shared between both sides of the eye        1.305 ns
==================================================  ==========

11.3 SDRAM commands and write data
----------------------------------

Command and address leave from output registers on sdram_clk, and the
SDRAM clock is forwarded inverted by ODDRX1F, so it rises half a period
after they leave. An ECP5 I/O cell has one clock, so the DQ output and
output-enable registers share the read-capture clock and are fed from a
falling-edge register on sdram_clk. Table 14 gives the command budget. The
write data budget on capture_clk is in the SDRAM Controller and PHY
document, Section 3.3, with a setup of at least 2.53 ns at the SDRAM.

==============================================  ==========  ==========
Item                                            Slow        Fast
==============================================  ==========  ==========
Data at pin, OREG 1.018 + LVCMOS33 2.193 (m)    3.211 ns    1.927 ns
Clock at pin, 3.75 + ODDRX1F 0.743 + 2.193 (m)  6.686 ns    5.512 ns
Setup at the SDRAM, clock - data - 0.1 skew     3.375 ns    3.485 ns
Required tIS (a)                                1.500 ns    1.500 ns
Hold at the SDRAM, 7.5 + data - clock - 0.1     3.925 ns    3.815 ns
Required tIH (a)                                0.800 ns    0.800 ns
==============================================  ==========  ==========

11.4 SDRAM read data and capture
--------------------------------

Read data is captured in input registers on capture_clk, which comes from
the sdram PLL at a fixed phase after sdram_clk, and is then taken into
sdram_clk. Table 15 gives the data-valid window at the input registers,
measured from the sdram_clk edge that forwards the SDRAM clock edge
launching the data.

======================================================  =========  =========
Item                                                    Slow       Fast
======================================================  =========  =========
SDRAM clock edge at the device                          7.186 ns   6.012 ns
Data valid at the register, + 5.4 tAC + 0.5 + input     14.056 ns  12.494 ns
Data held to, + 7.5 + 2.7 tOH + 0.5 + input             18.856 ns  17.294 ns
======================================================  =========  =========

The input delay is 0.970 ns (m) at the slow corner. The window common to
both corners runs from 14.056 to 17.294 ns. With the input register's setup
of 0.317 ns and hold of 0.258 ns (m), the capture edge must lie between
14.373 and 17.036 ns, so its centre is 15.70 ns, two periods plus 0.70 ns.
The capture phase is therefore 36 degrees (4 steps of 9 degrees, 0.75 ns),
with margins of 1.38 ns (setup) and 1.29 ns (hold) at equal clock insertion
delays. A clock insertion skew of up to 0.3 ns (a) between sdram_clk and
capture_clk leaves at least 0.99 ns.

The transfer into sdram_clk has 7.5 - 0.75 = 6.75 ns for setup, less the
insertion skew, and 0.75 ns plus the register and route delays for hold.
Every read data bit of both devices must meet setup and hold on the routed
design at both corners against the phase actually set, and the phase and
both margins are recorded with each release run.

11.5 RGMII
----------

The PHY is assumed to run with its receive clock delay on and its transmit
clock delay off (RGMII with internal delay on receive only). It then holds
RXD and RX_CTL valid for 1.2 ns before and after each RXC edge at its pins
(a). The board is assumed to skew RXC against the data by up to 0.2 ns
(a), which leaves 1.0 ns on each side at the device pins.

RXC enters on its PCLK pin and reaches IDDRX1F through a DCC and the
primary clock tree. IDDRX1F takes its clock only from that network,
because the edge clocks serve the X2 gearing cells alone. The insertion
delay of the tree is not in the open timing model. It is assumed to lie
between 1.0 and 2.0 ns at the slow corner (a), the length of a path from
the right-edge DCC to the centre of the die and back. Undelayed data would
need a tree below 0.553 ns for hold, so every data input passes DELAYG
with a fixed delay D.

At the slow corner the data reach IDDRX1F after 0.826 to 0.876 ns of
LVCMOS25 input buffer (m), 0.050 ns of route and D. RXC reaches the DCC
after 1.076 to 1.126 ns (the same buffer and 0.250 ns of route) and then
passes the tree. A late arrival takes the greatest figures and an early
arrival the least. With the IDDRX1F setup of 0.305 ns and hold of 0.197
ns (m), setup needs D to stay below the least tree delay plus 0.845 ns,
and hold needs D to exceed the greatest tree delay less 0.553 ns. D must
therefore lie between 1.447 and 1.845 ns at the slow corner and between
0.862 and 2.358 ns at the fast corner. The middle of the slow range is
1.646 ns, and D is set to 66 steps of 25 ps (a), 1.650 ns. Table 16 gives
the receive and transmit budgets.

========  ===============================================  ===========  ===========
Path      Item                                             Slow         Fast
========  ===============================================  ===========  ===========
Receive   data valid before and after RXC at the pins      1.000 ns     1.000 ns
Receive   input delay D, 66 steps                          1.650 ns     0.990 ns
Receive   data path, LVCMOS25 + route + D                  2.526 to     1.516 ns
                                                           2.576 ns
Receive   clock path to the DCC, LVCMOS25 + route          1.076 to     0.646 ns
                                                           1.126 ns
Receive   clock tree, DCC to IDDRX1F (a)                   1.0 to 2.0   0.6 to 1.2
Receive   setup margin less IDDRX1F setup                  0.195 ns     0.425 ns
Receive   hold margin less IDDRX1F hold                    0.203 ns     0.473 ns
Transmit  TXC after data at the pins, 90 degrees           2.000 ns     2.000 ns
Transmit  output skew and clock insertion skew (a)         +-0.500 ns   +-0.500 ns
Transmit  setup and hold at the PHY                        1.500 ns     1.500 ns
Transmit  setup and hold required by the PHY (a)           1.000 ns     1.000 ns
========  ===============================================  ===========  ===========

The budget treats the rising and falling RXC edges alike, because IDDRX1F
takes the falling-edge nibble through the same paths. A tree delay from
the device datasheet outside the assumed range moves D by the same amount,
and the delay has 127 steps of range.

11.6 Flash and MDIO
-------------------

The flash clock is eth_clk / 4 (32 ns), high for the last two eth_clk
cycles of each bit. SCK leaves from a fabric register placed at X5/Y93,
beside the tile through which USRMCLK is entered, and MOSI and CS leave
from output registers in their I/O cells. MISO is taken by an input
register in its I/O cell. The routes between these registers and the pins
are therefore the same on every placement.

The three output registers follow the updater's sequencer by one eth_clk
cycle, so MOSI changes as SCK falls, 16 ns before the rising edge at which
the flash takes it. The input register takes MISO at the eth_clk edge that
makes SCK fall again, 32 ns after the falling edge that launched the bit,
and the bit reaches the shift register one cycle later. SCK therefore
rests low for three cycles after each byte, and a byte takes 35 eth_clk
cycles.

The flash is assumed to have the usual SPI NOR figures at this clock,
which Table 17 lists with (a). USRMCLK adds 0 to 8 ns (a), which the open
timing model does not give. SCK, MOSI and CS are assumed to have equal
flight times, and the SCK and MISO registers the skew between I/O clocks
of Section 11.3. The MISO setup margin is the bit time of 32 ns less the
greatest SCK delay to the pin, the flight to the flash and back, tCLQV,
the LVCMOS33 input and route, the IREG setup and the clock skew. Table 17
gives the budget with the routed delays of seed 2 at commit ``d945e2a``
(``make synth`` and ``flow/pnr.sh 2``).

==========================================================  ===========  ===========
Item                                                        Slow         Fast
==========================================================  ===========  ===========
SCK at the pin, register + route (m), least                 0.453 ns     0.272 ns
USRMCLK delay (a)                                           0 to 8 ns    0 to 4.8 ns
SCK at the pin, greatest                                    8.529 ns     5.072 ns
MOSI and CS at the pin, OREG + route + LVCMOS33 (m)         3.311 ns     1.762 ns
MISO at IREG, + flight + tCLQV 8 ns (a) + flight + input    18.549 ns    14.654 ns
MISO setup margin less IREG setup 0.317 ns (m) and skew     13.034 ns    16.929 ns
MISO hold margin, tCLQX 0 ns (a), less IREG hold and skew   2.066 ns     1.496 ns
MOSI setup margin less tDVCH 5 ns (a)                       8.142 ns     9.510 ns
MOSI hold margin less tCHDX 5 ns (a)                        5.408 ns     7.690 ns
CS setup margin to the first SCK rise less tSLCH 5 ns (a)   8.142 ns     9.510 ns
CS hold margin after the last SCK rise less tCHSH 5 ns (a)  37.408 ns    39.690 ns
CS high for 16 cycles less tSHSL 100 ns (a)                 27.626 ns    28.000 ns
==========================================================  ===========  ===========

The output register of CS can only be cleared, so CS is low from the end
of configuration until the first eth_clk edge. SCK stays low in that time,
so the flash receives no command. MDIO runs at 2.5 MHz, and its read data,
valid within 300 ns of the MDC rising edge, is sampled on the next rising
edge.

12 Field Update
===============

12.1 Power loss during an update
--------------------------------

An update erases the field range from address 0, programs the new image
page by page and checks its CRC (Drift-Search Backend Interfaces, Section
2.6). The golden range and the jump sector are never written, so the
fallback is present at every step. At power-up the device loads the image
at address 0, and only when that load fails does it follow the jump
command to the golden image. Table 18 gives the image loaded at the next
power-up after power is lost at each step.

==================================================  ======================  ==================
Power lost                                          Field range afterwards  Loaded at power-up
==================================================  ======================  ==================
before the first ERASE                              old image               old field image
during the ERASE of block 0                         start of image erased   golden image
during a later ERASE                                start of image erased   golden image
during a PROGRAM before the last page               image incomplete        golden image
during the PROGRAM of the last page, before its     no DONE command         golden image
DONE command is written
after the last PROGRAM, before or during the CRC,   new image complete      new field image
or after RECONFIG
==================================================  ======================  ==================

The erase of block 0 clears the bitstream header first. A power loss
before the header is reached leaves the old image whole, and it then
loads. The CRC is a check for the host and not a condition of the boot.
Once the last page is programmed the new image loads, whether or not its
CRC was read. A host that finds a CRC mismatch erases and writes the image
again before it writes RECONFIG.

The table assumes that a load fails when no preamble is found in the field
range, when a CRC-16 check of the bitstream fails, when the IDCODE is not
that of the LFE5U-85F or when no DONE command is reached, and that an
erase or program cut by a power loss leaves bytes not yet reached
unchanged (assumed device behaviour). ``tests/flash/run.sh`` cuts the
power at each of these steps in the flash model and decides the boot with
the model of ``tools/flash_image.py``.


13 Channel-Group Mask
=====================

Sections 13 and 14 specify the field upgrade, release 1.1. Both images are
built from the same sources, release 1.1 with the top-level parameter
``FIELD_UPGRADE`` set to 1 and release 1.0 with it at 0. With the mask empty
and chaining off the upgrade gives the records of release 1.0.

13.1 Mask and delivery
----------------------

The mask has one bit for every group of 64 channels, 4,096 bits at the
shipping N. Bit g covers channels 64g to 64g+63, and a set bit masks the
group. At N = 4,096 bits 0 to 63 apply, and the other bits are kept and
read back but have no effect. The host writes the mask through a window of
128 shadow registers, commits it with the other settings under one
generation and can read back the committed copy through a second window
(Drift-Search Backend Interfaces, Section 6.1). A write to the shadow
window changes nothing in the search.

The committed mask is held in dual-clock block RAM with two pages of 4,096
bits, written in the eth domain and read in the sdram domain. A commit
writes the page that the sdram domain is not reading, and the settings
transfer names that page together with the rest of the copy. The sdram
domain reads the named page into a copy of its own before it acknowledges
the transfer, so a page is never read while it is written. When several
commits are made during one transfer, the page of the newest is named by
the next transfer. The eth domain sends the copy, page name and chaining
settings included, after every commit and after every reset of the sdram
domain, and the sdram domain starts no block until the whole copy has
arrived (Section 7.2). A block is therefore never normalized with a mask
other than the committed one, whatever domain was reset before it.

The sdram domain keeps four copies of the mask. One is the latest copy
that arrived in full, and a copy that is arriving is written to a copy
that is neither the latest nor that of a block in flight. At a block's row
0 the latest copy becomes the copy of that block, and it stays with the
block until its last tile has been normalized. A block is thus normalized
with the mask of its row 0 whatever commits follow. Four copies are
needed because the block being written, the block being read and the
latest copy can all differ while a fourth copy arrives. A word is copied
into a copy that is neither the latest nor that of a block in flight, and
its copy starts no earlier than 32 sdram_clk cycles after the previous
word was taken, because a row 0 takes the latest copy up to 26 cycles
after its row event.

The block writer reads one mask bit every 32 sdram_clk cycles as a row
streams in at two samples per cycle, and leaves the samples of masked
groups out of the sums. It counts the unmasked groups g of each tile from
the same copy. The normalizer reads the bits of a tile's home groups and
of its overlap groups when it converts the tile.

After an eth reset the shadow and committed masks read as zero. The eth
domain clears both in the first 128 eth_clk cycles after the reset ends,
before it sends the reset copy and before it executes a request.

13.2 Statistics over unmasked groups
------------------------------------

The statistics of tile t are taken over the n = 2,048 g samples of its
unmasked home groups, where g is the number of the tile's 16 groups that
are not masked. Table 19 gives their integer forms. The quotients are
floors of non-negative integers.

=========  ==================================================  =======
Symbol     Definition                                          Width
=========  ==================================================  =======
g          unmasked groups of the tile, 0 to 16                5 bits
S1         sum of x over the unmasked samples                  31 bits
S2         sum of x^2 over the unmasked samples                47 bits
mu         (S1 >> 11) / g, and 0 when g = 0                    16 bits
A          2048 g S2 - S1^2                                    62 bits
var        ((A >> 22) / g) / g, and 0 when g = 0               31 bits
sigma      floor(sqrt(var)), then 1 if it is 0                 16 bits
k          bit length of sigma (1 to 16)                       5 bits
m          floor(2^(15+k) / sigma)                             17 bits
=========  ==================================================  =======

A floor of a floor of a quotient is the floor of the whole quotient, so
mu = floor(S1 / n) and var = floor((n S2 - S1^2) / n^2) exactly, the
truncated mean and population variance of the unmasked samples. For g =
16 the divisions by 16 and 256 are shifts by 4 and 8, which gives mu = S1
>> 15 and var = (2^15 S2 - S1^2) >> 30, the forms of Table 3. A block with
no group masked is therefore normalized exactly as in release 1.0.

The tile gain divides by g with a restoring divider of a 5-bit divisor,
three times per tile (once for mu and twice for var), which is exact for
every dividend. The divisions add at most 40 + 40 + 20 cycles to the gain
of each tile over release 1.0, 25,600 sdram_clk cycles (0.19 ms) for the
256 tiles of a block.

A tile with every group masked has g = 0. Its mu and var are 0, sigma is
1, k is 1 and m is 2^16, and every sample of the tile reads as Q0. A hit
that starts in the tile carries mu = 0. At a threshold above 1,536 it can
only come from a path that leaves the tile, because a path inside the tile
sums to 32 Q0 = 1,536.

13.3 Normalized samples
-----------------------

Every sample of a masked group becomes Q0, in the home part of its tile
and in the overlap part of the tile below alike, so each channel keeps
exactly one normalized value and the normalized block still does not
depend on the tiling. Samples of unmasked groups are converted with the
mu, k and m of their home tile as in Section 3.1.

The hit rule of Section 3.3 is unchanged. A path that crosses masked
groups is summed with Q0 in those bins, and a start channel in a masked
group can still give a hit when the rest of its path is strong enough. The
content of a masked group changes neither the statistics of any tile nor
any normalized sample, so it cannot change any record.

14 Hit Chaining
===============

14.1 Prediction
---------------

With chaining on, each hit of a block is compared with the hits of the
block before, and a hit that continues one of them is followed by a chain
record that names it. A tone of drift D that starts at c0 in row 0 of
block n-1 lies at c0 + D in row 31 and near c0 + 32D / 31 in row 0 of
block n, 32 rows later. The predicted start of hit h = (c0, D) in the next
block is

``p(h) = c0 + D + R(D)``, with ``R(D) = sign(D) x floor((|D| + 15) / 31)``

which is D / 31 rounded to the nearest integer. No D gives a half, so the
rounding needs no tie rule. Table 20 gives R(D) for positive D, and R(-D)
= -R(D). Note that ``|D + R(D)|`` is at most 128.

============  ======
``|D|``       R(D)
============  ======
0 to 15       0
16 to 46      1
47 to 77      2
78 to 108     3
109 to 124    4
============  ======

14.2 Chain rule
---------------

A hit h' = (c0', D') of block n continues a hit h = (c0, D) of block n-1
when all of the following hold:

* chaining is on in the settings of block n
* the number of block n is that of block n-1 plus one, modulo 2^27
* block n-1 was searched in full with chaining on, and its block record
  left the core as a block record (Section 14.3)
* h is one of the first 1,024 hits of block n-1 in ascending c0
* ``|D' - D| <= chain_drift_tol`` and ``|c0' - p(h)| <= chain_chan_tol``,
  both taken from the settings of block n.

When several hits of block n-1 qualify, the predecessor of h' is the one
with the least ``|c0' - p(h)|``, then the greater power, then the smaller
c0. Every hit has at most one predecessor. Two hits of block n can name
the same predecessor, which splits the chain.

A chain is named by its first block and first c0. A hit without a
predecessor starts a chain with its own block and c0, and a hit with one
takes the name of its predecessor. After a split both branches carry the
same name, so a name can cover several branches, and only the predecessor
links tell them apart. At block n a chain is (n - first block) modulo 2^27
plus one blocks long. Because block 2^27 - 1 is followed by block 0, the
chains of a run continue across the wrap of the 32-bit row sequence
number. A sequence restart at a block boundary gives a block number that
does not follow, so the restarted run starts new chains.

14.3 Chain tables
-----------------

The chain matcher sits in the core domain between the hit finder's record
output and the core's record output, so the order, gap and block-record
rules of release 1.0 act on its output unchanged. It holds two tables of
1,024 entries, each with the c0, D, power, first block and first c0 of one
hit. The current table takes the first 1,024 hits of the block being
searched, and the previous table holds those of the block before,
together with its number. For a hit at c0' the matcher reads, one per
cycle, the entries of the previous table whose c0 lies from c0' - 128 -
chain_chan_tol to c0' + 128 + chain_chan_tol, which include every
candidate. Hits and entries both ascend in c0, so the window only moves
forward. A FIFO decouples the matcher from the hit finder, and the matcher
holds the search through the existing hold only while that FIFO is full.

Table 21 gives what happens to the tables at each event. A block whose
number does not follow that of the previous table finds no candidate, so
skipped numbers and sequence restarts need no entry of their own.

==============================================  ==================  ==================
Event                                           Previous table      Current table
==============================================  ==================  ==================
first hit of a block                            unchanged           emptied, then takes
                                                                    the first 1,024
                                                                    hits of the block
                                                                    when chaining is on
block record taken by the record FIFO, block    becomes the         emptied
searched with chaining on                       current table,
                                                with the block
                                                number
block record taken by the record FIFO, block    emptied             emptied
searched with chaining off
gap record of any cause taken by the record     emptied             emptied
FIFO (a lost block, skipped numbers, an
aborted search), including one that replaces
a block record after an eth clear
core reset, and the core's hold during an       emptied             emptied
sdram reset (Section 10.3)
commit of any setting                           unchanged           unchanged
eth reset after the block record was taken      unchanged           unchanged
==============================================  ==================  ==================

A commit does not end a chain, because a drifting tone does not change
with the settings. A block searched with chaining off leaves both tables
empty, so the first block after it with chaining on starts new chains.

The matcher decides the first hit of block n only after the closing record
of block n-1 has left the core. The rule of Section 8.3 is extended for
this, and the core takes the first tile of a block only when the
matcher's FIFO and the record FIFO toward the eth domain are both empty.
By then the block or gap record of block n-1 has been taken by the record
FIFO and can no longer be replaced (Section 10.2), so no hit is ever
chained to a block whose record is then replaced.

A block with chaining on and more than 1,024 hits keeps its first 1,024
in the current table and sets the overflow bit of its block record
(Section 14.4). Its later hits cannot be named as predecessors, and hits
of the next block that continue them start new chains.

14.4 Chain record
-----------------

A hit that continues a chain is followed at once by a chain record, as the
next record of its block. Table 22 gives the chain record.

======  ======  ===========================================
Byte    Bits    Field
======  ======  ===========================================
0       8       type = 0x04
1       8       D of the predecessor, two's complement
2-3     16      zero
4-7     32      first block of the chain
8-11    32      c0 of the predecessor
12-15   32      first c0 of the chain
======  ======  ===========================================

The block of the predecessor is the block of the hit before, less one,
modulo 2^27. Hits keep their ascending c0, and the block record follows
the last hit or chain record of the block. It still counts hits only. Bit
0 of byte 1 of the block record is the overflow bit, set when the block
was searched with chaining on and had more than 1,024 hits. The other bits
of byte 1 are zero. With chaining off no chain record is sent and byte 1
of the block record is zero, so the records are those of release 1.0.

A chain record counts as a hit for the rules of Sections 8.2 and 10.2. A
block whose last record taken before an eth clear is a hit or a chain
record therefore ends in a gap record of cause 6, and the record closer
treats a block whose chain records have left without its block record as
open. A chain record whose hit was taken before an eth clear is dropped,
so no chain record leaves the core without its hit in front of it.

14.5 Worst record output and matcher time
-----------------------------------------

A kept hit h can be named only by the start channels within
chain_chan_tol of p(h), at most 31 of them, and every start channel gives
at most one hit. A block therefore has at most 1,024 x 31 = 31,744 chain
records. The matcher reads an entry of the previous table as a candidate
only for c0' within 128 + 15 of its c0, at most 287 times, and spends one
cycle on every hit besides. Table 23 gives the worst case at the shipping
N with both tolerances at 15.

=================================  ==================  =========================================
Quantity                           Value               Derivation
=================================  ==================  =========================================
Chain records per block            31,744              1,024 kept hits x 31 start channels
Records per block                  293,888 and the     262,144 hits and 31,744 chain records
                                   block record
Packets per block                  4,593               293,889 / 64, rounded up
Record output on the wire          40.3 ms (48 % of    4,593 x 1,098 bytes at 1 Gb/s, 52 % of T
                                   T)                  to spare
Candidate reads per block          293,888             1,024 entries x 287
Matcher cycles per block           556,032, 4.6 ms     262,144 hits + 293,888 reads at 120 MHz
Longest hold of the search         2.45 ms             293,888 reads, all inside about 1,300
                                                       consecutive hits
=================================  ==================  =========================================

The hit finder gives at most one hit per cycle, so only the candidate
reads can hold the search. They add at most 2.45 ms to a block's search,
which took at most 36.055 ms in the release full-length run at commit
``5467ac7``, so the search ends within 38.6 ms, inside T.
