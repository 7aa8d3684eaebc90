==============================
Microarchitecture and Units
==============================

1 Conventions
=============

The RTL is SystemVerilog in ``rtl/``, one module per file with the file named
after the module. Shared constants, the settings snapshot, the record
format and the slot descriptor are in ``rtl/common/dedop_pkg.sv``.

Each clock domain has one active-high reset, asserted asynchronously and
released synchronously by the reset controller. Control registers use
``always_ff @(posedge clk or posedge rst)``. Pure datapath registers have no
reset. Streams use ``valid``/``ready``, and a transfer happens on a clock
edge where both are high. A ``valid`` never waits for ``ready``.

The row length is the top-level parameter ``CHANNELS`` (262,144 shipping,
4,096 in CI). ``TILES = CHANNELS / 1024``.

Table 1 lists the clock domains.

==============  ==========  ==============================================
Domain          Frequency   Logic
==============  ==========  ==============================================
link_clk        100 MHz     link receiver, link FIFO write side
sdram_clk       133.33 MHz  controllers, block writer, buffer manager,
                            tile reader, normalizer, tile-buffer write
core_clk        120 MHz     tile-buffer read, shear reader, engine,
                            hit finder, record FIFO write side
eth_clk         125 MHz     MAC transmit, UDP, register bus, flash
rgmii_rx_clk    125 MHz     MAC receive front end
ref_clk         25 MHz      PLL reference, reset controller, clock monitors
==============  ==========  ==============================================

2 Crossing Cells
================

Every crossing uses one of three cells in ``rtl/common``. Each side of a
cell has its own clock and its own domain reset. Each side brings the far
side's reset in through a two-flop synchronizer and holds its own half in
reset, synchronously, while the far side is in reset. A side accepts or
offers nothing until both resets are seen released, so a reset of one
domain never creates a transfer and never changes a running domain's
flip-flops asynchronously. The one exception is ``first_block_xfer``,
whose two sides take the power-up reset alone (Section 4.3).

In the reset handshake a side clears its pointer or toggle in the first of
two consecutive cycles in which it sees the far acknowledge, and lowers its
request in the second. A single cycle of acknowledge can be the end of an
earlier handshake, stretched by a first flop that resolves late. The far
side goes live one of its own cycles after it sees the request low, because
the request and the cleared bits can cross in either order.

Table 2 gives the cell ports.

==================  ===========================================================
Cell                Ports
==================  ===========================================================
sync_bits #(W)      clk, rst, d[W], q[W] (two flops, for levels and gray codes)
async_fifo          wr_clk, wr_rst, wr_valid, wr_ready, wr_data[W],
#(W, DEPTH_LOG2)    rd_clk, rd_rst, rd_valid, rd_ready, rd_data[W],
                    wr_level (entries seen by the write side),
                    wr_far_clear (read-side reset seen, one wr_clk pulse)
toggle_xfer #(W)    src_clk, src_rst, src_valid, src_ready, src_data[W],
                    dst_clk, dst_rst, dst_valid, dst_ready, dst_data[W]
==================  ===========================================================

``toggle_xfer`` holds src_data stable from acceptance until the destination
has acknowledged, so dst_data is sampled as a stable bus.

The reset handshake of ``toggle_xfer`` and ``async_fifo`` follows Section
10.1 of the Drift-Search Backend Specification. Table 3 gives the registers
that each side keeps for it. The request, epoch and echo cross to the far
side through the same ``sync_bits`` instance as the toggle or pointer,
whose ``NO_RESET`` mask leaves the epoch and echo bits without reset.

==============  ==========  ==================================================
Register        Reset       Content
==============  ==========  ==================================================
req             1           reset request, high from the reset until the
                            answer has been seen at two edges
epoch           none        reset epoch, inverted during a reset and at the
                            first edge after it when the far echo seen
                            equals it
echo            none        the far epoch, copied at every edge at which the
                            far request is seen high
fresh           1           no own edge since the reset. No answer is taken
                            while it is set
cleared         0           answer seen at the previous edge
up              0           request dropped at an earlier edge
far_req_last    0           far request as seen at the previous edge
==============  ==========  ==================================================

The registers without reset, and the synchronizer flops of the epoch and
echo, start at 0 from configuration and are never reset.

``wr_far_clear`` is registered from ``far_req`` and ``far_req_last`` of
the write side. It is high for one wr_clk cycle after the write side, while
up, sees the read side's request rise, which is within four write edges of
the read reset. Every word accepted before that cycle is dropped unless the
reader had already taken it, and the logic behind the reader is reset as
well, so the pulse comes whether or not the FIFO held words. No word is
accepted in the cycle of the pulse, because ``wr_ready`` is low while
``far_req_last`` is high. A read reset that begins while the write side is
itself in reset gives no pulse. The pulse adds no crossing net.

3 Link to SDRAM
===============

``link_rx`` (link_clk) delivers rows through an ``async_fifo`` of 34 bits.
The sdram side sees the stream ``lf_valid``, ``lf_ready``, ``lf_kind[1:0]``,
``lf_data[31:0]``:

======  ===========  ==================================================
Kind    Name         Data
======  ===========  ==================================================
0       ROW_START    row sequence number
1       SAMPLES      {sample 2k+1, sample 2k}, in channel order
2       ROW_END      bit 0 CRC good, bit 1 length good
3       LINK_DOWN    zero. The row in progress, if any, is lost
======  ===========  ==================================================

A row is ROW_START, CHANNELS/2 SAMPLES entries and ROW_END, unless
LINK_DOWN cuts it short.

Table 4 gives the ports of ``link_rx``, which holds the I/O cells of the
link, the receiver and the FIFO.

====================  ===  =======================================================
Port                  Dir  Meaning
====================  ===  =======================================================
lvds_clk              in   forwarded clock from its input buffer, 200 MHz
lvds_data[4:0]        in   lane data from the input buffers, 400 Mb/s
eclk_stop             in   ECLKSYNCB stop, from the link clock sequencer
div_rst               in   CLKDIVF reset, from the link clock sequencer
link_clk              out  CLKDIVF output, 100 MHz
link_rst              in   link domain reset, released on link_clk
sdram_clk             in   FIFO read clock
sdram_rst             in   sdram domain reset
lf_*                  out  the stream above, sdram domain
locked                out  training found and lanes aligned, link domain
rows_good[31:0]       out  counters, link domain
crc_errors[15:0]      out
length_errors[15:0]   out
align_losses[15:0]    out
====================  ===  =======================================================

Inside ``link_rx_core`` each lane is a ``link_lane``, which owns the DELAYF
controls of its lane, and ``link_frame`` does the lock, deskew and framing.
While ``link_frame`` is in its hunt state it drives ``hunting``, and every
lane walks its delay and raises ``settled`` as Specification Section 4.2
describes. The frame captures the word phases of all lanes in the cycle
after all five are settled, and the walk stops. Once locked, the delay is
moved only by the probe slots of the training check.

A delay move reaches the lane's ``steady`` flag four link_clk cycles later
(DELAYF, IDDRX2F word, two registers of the phase search). Every move of
the walk and of the centring is therefore spaced by at least one idle
cycle, DIRECTION is changed one cycle ahead of MOVE, and the checks that
follow a move wait for these four cycles.

``locked`` is low while the link domain is in reset and stays low until a
sync word has been found after the reset.

While locked, the receiver checks the training of every frame at fixed
link_clk cycles, counted from 0 at the first cycle in which every lane
shows the training nibble. Cycles 3 to 8 and cycle 48 must show it on every
lane, and any other nibble there is a loss of lock. In the cycles between,
the delay probe moves each lane's input delay, so a lane may show other
nibbles there without a loss. In the link receiver test with the working
delay step at an eye edge (one lane at 1,225 to 1,250 ps of skew), the
probe changed the nibbles of cycles 12 to 44 only, which leaves three
cycles of margin at each end.

4 SDRAM Controller
==================

``sdram_ctrl`` (sdram_clk) serves one device. A command names a page and a
start column and moves ``len`` words (1 to 512) within that page.

=================  ===  ================================================
Port               Dir  Meaning
=================  ===  ================================================
cmd_valid          in   command offered, from a register of the port
cmd_ready          out  command taken at this edge if offered, from a register
cmd_write          in   1 write, 0 read
cmd_page[13:0]     in   page: bank = page[1:0], row = page[13:2]
cmd_col[8:0]       in   first column
cmd_len[9:0]       in   word count, col + len <= 512
wr_data[31:0]      in   write data, taken when wr_ready is high
wr_ready           out  one word taken per cycle while high, from a register
rd_data[31:0]      out  read data in order
rd_valid           out  one word per cycle while high
busy               out  a command or refresh is in progress
=================  ===  ================================================

The controller owns refresh and initialization. Its pin side goes to
``sdram_phy``, which holds the I/O registers and the forwarded clock.

A command moves on an edge at which ``cmd_valid`` and ``cmd_ready`` are
both high. Each of the two comes straight from a register, and so do the
command fields, so no path runs through the logic of both the port and the
controller. ``cmd_ready`` is loaded from the next values of the look-ahead
slot and the refresh debt. It is therefore high in the cycle after the slot
empties, as the decoded ready was, and low in the cycle after a command is
taken. The controller stops the simulation if ``cmd_ready`` is high while
the slot is full or a refresh is owed.

4.1 Channel
-----------

``sdram_channel`` carries everything between the block path and one
controller. Its near end, ``sdram_sender``, is placed with the block path
and its far end, ``sdram_port``, beside the controller. Every hop between
them is an ``sdram_relay`` of three registers (launch, relay, landing).
The data registers of a relay load only with its valid, so the relays of
the two devices are never merged into one. Table 5 gives the ports on the
block-path side.

===========================  ===  ===========================================================
Port                         Dir  Meaning
===========================  ===  ===========================================================
read_cmd_valid/ready         in   tile reader command, taken with a free credit
read_cmd_page, _col, _len    in   as ``cmd_*`` of the controller, write 0
write_cmd_valid/ready        in   block writer command, taken when the reader offers none
write_cmd_page, _col, _len   in   as ``cmd_*`` of the controller, write 1
push_valid                   in   one write-data item for this device
push_kind[1:0]               in   1 word, 2 last word of a page (commits it), 3 drop the
                                  words not yet committed
push_data[31:0]              in   the word
push_ready                   out  room for at least 8 more words, registered
drained                      out  every committed word has left the page FIFO, registered
rd_valid, rd_data[31:0]      out  read data, three cycles after the controller's output
initialized                  out  the controller's ``initialized``, three cycles late
pad_*                        out  pin side toward ``sdram_phy``
===========================  ===  ===========================================================

4.2 Hops
--------

Table 6 lists the hops of one channel. Each one takes three cycles.

==============  =====================  =====  =========================================
Hop             Direction              Bits   Flow control
==============  =====================  =====  =========================================
Command         block path to port     34     4 credits, command FIFO of 4 entries
Command credit  port to block path     1      none, one pulse per command taken
Write data      block path to port     34     1,024 credits, page FIFO of 1,024 words
Write credit    port to block path     1      none, one pulse per word read from the
                                              page FIFO
Read data       controller to reader   33     none, the reader takes every word
Initialized     controller to manager  1      none, a level
==============  =====================  =====  =========================================

The port moves the command at the head of its FIFO into its offer
registers when the offer is empty or being taken, and the FIFO slot and its
credit are freed in that cycle. A write moves only when the FIFO holds a
committed page for it. A credit is free again four cycles after its slot
is freed (launch, relay, landing, counter), and a command sent on it lands
in the command FIFO four cycles later. Each command holds the controller
for at least 64 cycles (an overlap read), and the controller keeps one
command in its look-ahead slot, so two credits keep it busy. The FIFO has
four entries, so the reader can queue the home and overlap reads of two
tile rows.

The page FIFO holds two pages, one being written to the device while the
next one fills. Within a frame the block writer fills a page in 8.19 us
(62.5 M words/s, 1,092 cycles), and the controller writes it in 512 cycles
plus about 11 cycles of planning and activation, plus at most one refresh
of about 16 cycles (PRECHARGE ALL, tRP, REFRESH, tRFC), 540 cycles in all.
The margin is therefore a factor of two. The FIFO is two DP16KD of
1,024 x 18.

The block writer sends a page command only after the page's last word
(``push_kind`` 2), and the port holds a write command until the page FIFO
holds a committed page for it, so a burst never waits for data. The
sender counts the write credits from its registered copy of each push,
so ``push_ready`` lags the pushes by three cycles and the block writer
stops taking samples when fewer than eight credits are left. It also
counts the words of the open page. When it sends ``push_kind`` 3 it adds
those words back to the credits at once, because the port drops them from
its FIFO before any later word lands. ``drained`` is built at the sender.
It is high when the credits and the words of the open page add up to
1,024 and no push was made in the cycle before, which means that every
committed word has left the page FIFO. Credits come back four cycles after
a word leaves the FIFO, so up to four words of room are unseen.

The port reads the page FIFO through the block RAM's read register
(``ram_word``) and a fabric copy beside the block RAMs (``send_word``),
which fill a two-word output buffer (``wr_data`` and ``spare_word``).
``wr_ready`` reaches only the output buffer. The read side sees it one
cycle later as ``ready_seen`` and sends words against its own count of
free places in the buffer (``room``), so no combinational path runs from
the controller to the block RAMs. In a burst a place freed at one edge is
refilled at the next, so two words hold the full rate.

Counted from the cycle in which the last word of a page is at the landing
register (cycle 0), the port counts the page and moves its write command
to the offer in cycle 1, and the controller can take the command in cycle
2, plan in cycle 3 and issue in cycle 4. ``wr_ready`` is high from cycle 5
at the earliest, and the first word of the page is at ``wr_data`` from
cycle 4, so a burst never waits for data. A read command, or a write whose
page is already counted, is likewise offered in the cycle after it lands
and can be taken in the next. Each of these steps takes one cycle more
than with the decoded handshake. The port stops the simulation if
``wr_ready`` finds the buffer empty or if ``room`` disagrees with the
buffer.

The read data hop adds three cycles to the read latency. The tile reader
counts the words it has requested and received, so the longer latency
only delays the end of a drain.

4.3 Block path
--------------

The block writer pushes its page words into the channel of the row's
device and sends its page commands to the same channel. Its
``write_idle`` is high when both channels are drained and no page command
waits. After each row event (``row_start``, ``row_end`` or
``link_down``, a one-cycle pulse) it holds ``row_seq`` and ``row_ok`` and
takes nothing from the link FIFO until the buffer manager answers with
``row_decided``. For a ROW_START, ``row_accept``, ``row_device`` and
``row_first`` are valid with ``row_decided``.

The buffer manager runs one job at a time. Table 7 gives the cycles of a
job. The work of each cycle is registered at its end, so ``row_decided``,
``read_start``, ``read_abort`` and ``gap_valid`` are high in cycle 5, and
the next job can be chosen in cycle 7. The decision cycle registers the
outcome of the job and its queue writes, so the apply and the queue write
port start from flags alone. The work queue has one write port, so it maps
to distributed RAM.

=====  ==================  ===========================================================
Cycle  Step                Work
=====  ==================  ===========================================================
0      launch              the job is chosen from registered requests
1      facts               header compares, device choice and head entry checks
2      action              one flag per outcome
3      decision            a row header sent round again, apply flags, queue writes
4      apply, first queue  device table, row state, ``row_decided``, ``read_start``,
       write               ``read_abort``, ``gap_valid``. A read or gap entry, or a
                           dropped block's entry made a gap
5      second queue write  the gap of skipped block numbers
6      head                the new head entry is read into its register
=====  ==================  ===========================================================

Every step starts from registers. ``read_start`` and ``gap_valid`` are
one-cycle pulses, sent only while the tile reader reports ``read_idle``
or ``gap_ready``, and the tile reader takes them in that cycle. A queue
job is chosen only when its head entry can leave. The end of a read
(``read_done``) and the reader's ``read_idle`` are registered at the same
edge and the end of a read goes first, so it is applied before the next
read can start.

A row header is dropped in cycle 3 and decided again after the end of a
read whenever ``read_done`` is high in any of cycles 0 to 3 of its job,
whatever the row and whether or not the device choice would change. The
job of the read end then goes first, so a row 0 always takes its device
from the table as it stands at the apply. The choice logic of the facts
cycle also counts a read that has ended as ended, which changes no outcome,
because such a header is sent round again. A read whose ``read_done`` is
high in cycle 4 still counts as read at the apply, because the table shows
it until the job of the read end. Under rule 2 its abort then finds the
reader idle. An abort counts as a lost block only if ``read_abort`` finds
the reader still busy.

With the manager free, ``row_decided`` is high in the sixth cycle after the
row event. A row event that waits for a job in progress, a header sent
round again and the job of a read end is answered within 26 cycles (7, 7,
7 and 5), which the block path testbench checks.

The manager also finds the first block of the card (Specification, Section
8.2) in registers that have no reset, so only configuration clears them.
``candidate_valid`` is set at the apply of a row 0 taken as a start while
``first_valid`` is low, and ``candidate_block`` follows ``fact_block``
while ``candidate_valid`` is low. At the end of that row ``apply_start_good`` sets
``first_valid``, and ``apply_start_bad`` or a link loss clears
``candidate_valid``. When the sdram reset is seen with
``candidate_valid`` set, ``first_valid`` is set as well. ``first_block``
follows ``candidate_block`` until ``first_valid`` is set, and nothing
changes either afterwards. The apply flags are cleared asynchronously by
the reset, so each event that these registers take is a single flag, and
the reset itself is taken through ``reset_sample``, a two-flop
``sync_bits``. In ``dedop_top``, ``first_block_xfer`` carries the number
to the eth domain once, offered while ``first_sent`` is low, and both of
its sides take only the power-up reset.

5 Tile Buffer and Shear Reader
==============================

``tile_buffer`` has two slots of 32 rows x 1,152 samples.

Write side (sdram_clk): ``wr_en``, ``wr_slot``, ``wr_row[4:0]``,
``wr_addr[9:0]`` (word 0 to 575), ``wr_data[15:0]`` (two samples, the lower
channel in bits 7 to 0).

Read side (core_clk): ``rd_en`` (clock enable), ``rd_slot``,
``rd_addr[32][10:0]`` (channel 0 to 1,151 of each buffer row),
``rd_data[32][7:0]``, valid two enabled cycles after the address.

``shear_reader`` (core_clk) runs the eight passes over one slot. Pass p
has sign p[2] (1 negative) and shear p[1:0], in the order 0 to 7. It emits
1,055 columns per pass back to back, in tree row order (row reversal
applied), and emits an idle column (``col_valid`` low) whenever no slot is
ready.

================  ===  ==================================================
Port              Dir  Meaning
================  ===  ==================================================
en                in   clock enable, ``!hold`` one cycle late
slot_valid        in   a filled slot is waiting (descriptor held)
slot              in   its index
slot_taken        out  pulse, the slot's first column is read
slot_done         out  pulse, the slot's last column is read
col_valid         out  column present
col_pass[2:0]     out  pass
col_index[10:0]   out  L, 0 to 1,054
col_first         out  pass 0, index 0 (first column of the slot)
col_data[32][8]   out  tree row j of column L
================  ===  ==================================================

6 Taylor-Tree Engine
====================

``taylor_engine`` (core_clk) is a fixed-latency pipeline with clock enable
``en``. Inputs ``in_valid``, ``in_tag[TAG_W]``, ``in_col[32][8]``. Outputs
``out_valid``, ``out_tag``, ``out_sum[32][13]``. The outputs of a cycle
belong to the column c that entered ``LATENCY`` enabled cycles earlier:
``out_tag`` and ``out_valid`` are its tag and valid, and ``out_sum[d]`` is the
sum over tree rows j of row j of column c + o_d(j). Columns c+1 to c+31 are
the next 31 columns entered, whatever their tags.

7 Hit Finder
============

``hit_finder`` (core_clk) takes the engine output with the tag
{col_pass, col_index, col_first} and the descriptor of the tile in the
engine, and writes records in order to ``rec_valid``, ``rec_ready``,
``rec_data[127:0]``. It requests a stall through ``hold`` when its record
output cannot take more. The engine's and the hit finder's ``en`` is
``!hold``. The shear reader takes ``hold`` through one more register,
because it lies at the far end of the pipeline, and a one-column skid
between the reader and the engine keeps the column that the reader makes
in the first held cycle.

8 Search Core
=============

``search_core`` (core_clk) holds the shear reader, the engine and the hit
finder. It takes descriptors in arrival order on ``desc_valid``,
``desc_ready``, ``desc`` (``descriptor_t``). A descriptor with ``gap`` low
names a filled slot; one with ``gap`` high carries only a gap event. Once
a slot's last column is read, the core raises ``slot_free`` with the slot's
index on ``slot_free_index`` and holds both until ``slot_free_ready`` takes
them. Up to two returns wait, in the order the slots were read, because the
crossing cell that carries them is busy after each word and closed while
either domain is in reset. It drives the
tile buffer's read side and writes records on ``rec_valid``, ``rec_ready``,
``rec_data``. It emits the block record after the last tile of a block, and
the gap records, in block order. It keeps the number of the last reported
block and reports skipped block numbers as one gap record with their count
(cause 6).

The input ``rec_dropped`` is ``wr_far_clear`` of the record FIFO. The core
keeps the block of the last record taken by the FIFO. When the pulse comes
and that record was a hit, the block is marked, and its block record is
replaced by a gap record of cause 6 as it leaves the two-entry record
output, including a block record that is already waiting there. The mark is
cleared by the next gap or block record taken, and by an sdram reset that
cuts the open block while no block record waits in the two entries. Records
formed before such a cut cannot set the mark later, so a block restarted
onto the same number keeps its block record. The status counters count
records as the FIFO takes them, so a replaced block record counts as a gap
record.

The input ``sdram_reset`` is the sdram domain's reset request, synchronized
to core_clk. While it is high, the queues, the shear reader, the engine and
the hit finder are held in reset and ``desc_ready`` is low, so the tiles
the core holds are dropped as the Drift-Search Backend Specification,
Section 10.3, describes. Waiting slot returns are dropped with them.

The hit finder's best-path RAM writes an entry back four columns after it
reads it, without forwarding. Its input must therefore never carry a
column (pass and index) again within four valid columns. The shear reader
gives a stronger order, and the hit finder's bring-up vectors follow it:

* the passes of a slot arrive in the order 0 to 7,
* each pass carries columns 0 to 1,054 once each, in order,
* idle columns (``col_valid`` low) may come anywhere.

A simulation assertion at the engine output in ``search_core`` reports any
column that comes again within four valid columns.

9 Ethernet Unit
===============

``eth_top`` holds the RGMII MAC, ARP, the UDP register protocol, the record
packetizer, the MDIO master and the flash updater of the Drift-Search
Backend Interfaces document. Table 8 gives its ports. Every port is in the
eth domain unless a clock is named.

============================  ===  ==============================================
Port                          Dir  Meaning
============================  ===  ==============================================
eth_clk, eth_rst              in   125 MHz domain clock and reset
eth_tx_clk                    in   eth_clk shifted 90 degrees, forwarded as TXC
rgmii_*                       io   the RGMII pins (rgmii_rxc is its own domain)
phy_mdc, phy_mdio             io   management pins, phy_mdio bidirectional
phy_reset_n                   out  low while eth_rst is asserted and for
                                   PHY_RESET_CYCLES after it
flash_cs_n, flash_mosi        out  configuration flash, clock through USRMCLK
flash_miso                    in
reconfig_n                    out  PROGRAMN request, active low
record_rst                    out  eth_rst through two flip-flops, the
                                   synchronous reset of the record closer
rec_valid, rec_ready          in   records from the record closer, in order
rec_data[127:0]               in   the record, 128 bits
closing_sent                  out  one pulse for each block or gap record sent,
                                   64 cycles after its frame ends
closing_lost                  out  the same for a block or gap record discarded
records_lost                  out  records are being discarded
loss_request                  in   the closer asks for records_lost after a reset
record_taken                  in   one pulse per record the closer takes, for the counters
record_dropped                in   one pulse per record the closer drops
gap_issued                    in   one pulse per gap record the closer issues
block_sent_toggle             out  toggles when a frame closed by a block record
                                   has been sent, no reset on its flip-flop
inband_link                   out  in-band link bit, synchronized into eth_clk
settings_valid                out  committed copy offered to the sdram domain
settings_ready                in
settings[$bits(settings_t)]   out  committed copy and its generation
sdram_in_reset                in   sdram reset seen in eth; the copy is resent
                                   after it falls
host_reset_toggle[3:0]        out  one toggle per domain {eth, core, sdram, link},
                                   no reset on these flip-flops
reset_state[3:0]              in   domains now in reset, synchronized
clock_status[4:0]             in   CLOCK_STATUS bits, synchronized
link_status_valid             in   link snapshot pulse (Table 10)
link_status[LINK_STATUS_W]    in   snapshot data
sdram_status_valid            in   sdram snapshot pulse
sdram_status[SDRAM_STATUS_W]  in   snapshot data
core_status_valid             in   core snapshot pulse
core_status[CORE_STATUS_W]    in   snapshot data
============================  ===  ==============================================

Table 9 gives the parameters of ``eth_top``. ``dedop_top`` passes its own
parameters of the same meaning, PHY_RESET_CYCLES and PHY_POLL_CYCLES, and
a testbench shortens both.

================  =========  ===================================================
Parameter         Default    Meaning
================  =========  ===================================================
CHANNELS          262,144    row length, read back in CHANNELS
PHY_RESET_CYCLES  1,250,000  eth_clk cycles of PHY reset after eth_rst, 10 ms
POLL_CYCLES       125,000    eth_clk cycles between MDIO status polls, 1 ms
================  =========  ===================================================

``link_up`` is a register of ``eth_top``. It is high when CLOCK_STATUS bit
4 shows RXC, ``phy_reset_n`` is high and the PHY's link bit is set, taken
from the synchronized in-band status once its link bit has been seen set
since eth_rst and from ``mdio_master``'s last status poll before that. The
MDIO master runs a poll of register 1 at the PHY_POLL address whenever its
timer has expired and no host access is waiting, and a host access that
arrives during a poll waits in ``host_waiting``. Only the host access
loads the MDIO register's fields.

The packetizer marks a packet buffer that ends in a block or gap record.
When the transmitter reports that buffer's frame sent, it shifts a pulse
into a 64-stage register whose output is ``closing_sent``. In IDLE the
transmitter takes a waiting packet as a frame only while ``link_up`` is
high, and otherwise pulses ``packet_discarded``. The packetizer then frees
the buffer, sets ``records_lost`` and shifts a pulse for its closing
record into a second 64-stage register, whose output is ``closing_lost``,
so that the two kinds of report keep their order. While ``records_lost``
is set the packetizer masks ``packet_valid``, closes a partial packet at
once and frees every full buffer that is not being sent. The packetizer
takes ``record_rst``, which asserts synchronously.

The record closer lists every block or gap record that it passes on, by the
last block it covers, in a four-entry queue kept through the reset. Each
report removes the oldest entry, and ``closing_sent`` also copies it to
the last block delivered. The closer holds a closing record while the
queue is full. Its decision takes two cycles after a record is loaded or a
gap record is sent: compares first, then the output registers
``out_data``, ``closing`` and ``closing_last``, which have no reset. The
state kept through the reset (last block, open block, last block
delivered, last block taken, pending loss and its cause, and the queue)
has no reset either and ignores every input while ``record_rst`` is
asserted. In that reset it empties the queue and, when the queue held
entries or a block was open, sets the pending loss and ``loss_request``,
which holds ``in_ready`` low until ``records_lost`` is seen.

The closer's ``first_valid`` input is the one-cycle ``dst_valid`` of
``first_block_xfer``, and ``first_block[31:0]`` its data. The number is
registered, then registered again less one, and a flag holds it while
``record_rst`` is asserted. In the first cycle out of reset, if no block
number is known, it
sets the last block and the last block delivered, and a record taken in
the same cycle then does not set them. No arithmetic is done on the
record FIFO's read data in the cycle of the take.

Table 10 gives the snapshot words, packed most significant field first. The
widths are localparams of ``dedop_pkg``.

========  ====================================================================
Snapshot  Fields
========  ====================================================================
link      locked (1), rows_good (32), crc_errors (16), length_errors (16),
          align_losses (16)
sdram     state (24, the SDRAM_STATE register), blocks_started (32),
          blocks_complete (32), blocks_lost (32), rows_dropped (32),
          last_block (32)
core      state (2), blocks_searched (32), hit_records (32), gap_records
          (32), stall_cycles (32), last_block (32)
========  ====================================================================

9.1 Transmit Pipeline
---------------------

``eth_tx`` builds every frame byte in a fixed pipeline from the header
template ROM, the reply word buffer and the four record RAMs. Each record
RAM holds one 32-bit word of the 128-bit record, and the RAMs and the
template are addressed a cycle ahead of the byte offset. The record byte is
then chosen in two steps, first within each RAM and then among the four
RAMs, so that no select spans the RAMs and the byte register in one cycle.
Table 11 gives the stages, counted from the cycle in which the byte offset
is held.

=====  ==============================================  =======================================
Stage  Registers                                       Content
=====  ==============================================  =======================================
0      ``entry_read``, record RAM outputs              template entry and record words
1      ``entry_1``, ``record_1``, reply buffer output  RAM outputs registered
2      ``entry_2``, ``word_2``, ``record_bytes_2``     one byte of each record RAM (lane bits 1:0)
3      ``group_bytes_3``, ``data_byte_3``              field byte group, data byte (lane bits 3:2)
4      ``frame_byte``                                  preamble, padding, data, field or constant
5      ``tx_en``, ``tx_byte``                          FCS appended, output register
=====  ==============================================  =======================================

10 Units
========

==================  =========  ====================================================
Unit                Domain     Files
==================  =========  ====================================================
Link receiver       link       rtl/link/
SDRAM controller    sdram      rtl/sdram/
Block writer,       sdram      rtl/block/
buffer manager,
tile reader,
normalizer
Tile buffer,        sdram,     rtl/core/tile_buffer.sv, rtl/core/shear_reader.sv
shear reader        core
Engine              core       rtl/core/taylor_engine.sv
Hit finder,         core       rtl/core/hit_finder.sv, rtl/core/search_core.sv
search control
Ethernet            eth        rtl/eth/
Top, clocks, reset  all        rtl/top/
==================  =========  ====================================================

11 Chain Matcher
================

``chain_matcher`` (core_clk) applies the chain rule of the Drift-Search
Backend Specification, Section 14, to the record stream of the search
core. Records leave in the order they came. A hit that continues a chain is
followed by its chain record, and the block record of a block searched with
chaining on and more than TABLE hits carries the overflow bit. The unit
belongs to the field upgrade. With ``FIELD_UPGRADE`` set to 1 the search
core places it between its record order and a two-entry output stage,
behind a registered skid stage, and the first tile of a block waits until
the skid stage, the matcher, the output stage and the record FIFO are
empty. Table 11 gives its ports.

================  ===  ============================================================
Port              Dir  Meaning
================  ===  ============================================================
rst               in   core reset, tables, queues and outcome count emptied
clear             in   level, same effect as rst, ``in_ready`` and ``out_valid`` low
in_valid          in   record offered
in_ready          out  low in reset, during a clear and while the input queue is full
in_data[127:0]    in   hit, block or gap record in block order
in_enable         in   chaining on in the settings of the record's block
in_chan_tol[3:0]  in   chain_chan_tol of the record's block
in_drift_tol      in   chain_drift_tol of the record's block, 4 bits
in_first          in   first hit of a block (after a block or gap record, a clear or
                       a hit of another block), formed by the search core a stage ahead
out_valid         out  record present
out_ready         in   record taken
out_data[127:0]   out  the record, or the chain record of the hit before it
closed_valid      in   outcome of the oldest closing record taken and not yet reported
closed_as_block   in   that block record left as a block record
empty             out  no record inside the unit
================  ===  ============================================================

11.1 Tables
-----------

Both chain tables are held in block RAM, 12 DP16KD in all, as Table 12
shows. The current table is written at bank ``cur_bank`` and the previous
table is read at the other bank. The outcome of a block record that left as
a block record, for a block searched with chaining on, flips ``cur_bank``
and takes the block's entry count and number. Every other outcome empties
both tables. A closing record carries the entry count of its block with it
to the outcome, because the current table is emptied when the record leaves.

=============  ===========================  =======  ===================================
Memory         Words                        DP16KD   Ports
=============  ===========================  =======  ===================================
entries        2 x 1,024 x 90 bits, bank    10       write at the current bank, candidate
               as the top address bit                read at the previous bank
start          1,024 x 18 bits per bank     2        port A writes at the current bank
channels                                             and reads the lower edge at the
                                                     previous bank, port B reads the
                                                     upper edge
=============  ===========================  =======  ===================================

An entry holds c0 (18 bits), D (8), power (16), first block (27, block
numbers being taken modulo 2^27), first c0 (18) and the size of R(D) (3), which is
looked up from D when the hit arrives.

11.2 Pipeline
-------------

Table 13 lists the stages in the order a hit passes them. The queues
between the stages let the window edges run ahead of the candidate reads.

=====================  ===============================================================
Stage                  Work
=====================  ===============================================================
input queue            32 records in LUT RAM, with their kind bits and lookup fields
lookup                 one record a cycle. A hit writes the bound of each window edge
                       and its probe (c0, D and both tolerances) into queues of 16,
                       a cycle later
window edges           each edge steps to the first entry of the previous table above
                       its bound, one entry a cycle, from start channels read four
                       ahead through a landing register. After eight steps for one
                       bound it ends the run by a binary search
span                   the first and last index of the window, with the probe
candidate reads        one slot a cycle: every entry of the window, or one empty slot
compare                entry, then step and drift offset, then prediction and drift
                       tolerance, then channel tolerance and distance
choice                 least distance, then greater power, the earlier entry on a tie
result queue           16 results, a hit starts its reads only with room for its own
output                 the hit record, then its chain record, and the table write of
                       the hit a cycle later
=====================  ===============================================================

The first hit of a block leaves the lookup stage only when every earlier
record has left the unit, the outcome of every closing record taken has
arrived, and the record itself is at the retire pointer. The lookup stage
then restarts both edges on the previous table, or on an empty one when the
block does not follow its number or has chaining off.

11.3 Cycle counts
-----------------

The candidate reads take one slot per hit without a candidate and one slot
per candidate read, the count of the Drift-Search Backend Specification,
Section 14.5. The output takes one cycle
per record. Each edge takes one cycle per hit and one per entry it steps
over, and a binary search costs at most 3 x 11 + 4 cycles at TABLE = 1,024.
The three parts run concurrently, so a block's cycles follow the largest.
The first hit of a block passes the lookup, edge, span, read, compare and
result stages before it leaves. When there is a previous table it also
waits two cycles for ``usable``, which is formed from the record itself.

In the unit testbench at ``3027c4d`` (tests/unit/chain_matcher, case
cycle_bound), a block of 1,024 hits without a previous table took 1,040
cycles from the offer of its first record, a block of 2,000 such hits
2,016 cycles, and the dense chained block 293,881 cycles against the
testbench bound of 296,192 (hits, candidate reads, entries passed and 16).
Every timed block met that bound, the first two exactly.

11.4 Timing and resources
-------------------------

``flow/ooc_chain.sh`` places and routes the unit alone at 160 MHz, a third
above core_clk. Table 14 gives the results at ``3027c4d``.

======  ========  ===========================================================
Seed    Fmax MHz  Worst path
======  ========  ===========================================================
1       169.87    output stage, emit decision to the table count enable
2       168.92    ``usable`` of a first hit, block number compare
3       169.18    window edge, next head compare
======  ========  ===========================================================

The unit takes 12 DP16KD, 3,361 TRELLIS_COMB (1,525 LUT4, 389 CCU2C
and 133 DPR16X4 of LUT RAM with their write ports) and 1,918 TRELLIS_FF after
placement on seed 2. The start channel RAMs use the output register of
each DP16KD port, so the 4.26 ns clock-to-output of the array stays inside
the RAM, and the entry RAM outputs land in fabric registers before any
logic.

12 Channel-Group Mask
=====================

The mask of the field upgrade passes from the register bank to the block
path through four units, which ``dedop_top`` builds only with the parameter
``FIELD_UPGRADE`` set to 1. Table 15 lists them.

==================  =========  ===========================  ======  ==========================================
Unit                Domain     File                         DP16KD  Work
==================  =========  ===========================  ======  ==========================================
shadow mask         eth        rtl/eth/reg_bank.sv          1       MASK window, 128 x 32 bits
mask pages          eth,       rtl/common/mask_pages.sv     2       two committed pages, written by the
                    sdram                                           register bank, read by the copy engine
mask store          sdram      rtl/block/mask_store.sv      2       settings register, copy engine, four
                                                                    copies with a read port each for the
                                                                    block writer and the tile reader
block path          sdram      rtl/block/                   0       sums without masked samples, g, Q0
==================  =========  ===========================  ======  ==========================================

A DP16KD port is at most 18 bits wide when both ports are used, so the mask
pages split each 32-bit word over two blocks (bits 17:0 and 31:18). Both
ports read in one cycle without an output register.

12.1 Register bank
------------------

A COMMIT copies the shadow mask into the page that the last word offered
did not name (D23), 128 shadow reads and two pipeline cycles. The committed
settings, the generation, ``mask_page`` and the pending flag change together
at the end of the page write (D26), so no word is offered while a page is
written, and the reply leaves about 131 eth_clk cycles after the COMMIT
word. A COMMIT that finds a page write running or waiting is held (D27).

After an eth reset the shadow RAM is cleared in 128 cycles, in which no
request starts. An all-zero page is then written into page 0 once the
settings cell's ``src_ready`` has been high (D28), and its word carries the
reset settings. A COMMIT that comes while the zero page waits replaces it.
Bit 16 of SETTINGS_STATUS is set while the zero page waits. The resend flag
of D31 is held set while ``sdram_in_reset`` is high, because the settings
cell does not show the edge at which it sees the sdram request. The reset
state lasts at least 32 ref_clk cycles against a skew of about three
eth_clk cycles between the two synchronizers.

12.2 Mask store
---------------

The copy engine starts on a word when it is idle and at least 32 cycles
have passed since the last take. It chooses the lowest copy that is neither
current nor held by a device, reads the 128 words of the named page, one
per cycle, and writes them into both RAMs a cycle later. Table 16 gives the
cycles, counted from the first cycle t in which the engine sees the word.

=========================================  ==================================
Event                                      Cycle
=========================================  ==================================
copy chosen                                end of t
``page_addr`` = {page, 0} to {page, 127}   t+1 to t+128
copy RAM writes                            t+2 to t+129
``word_ready``                             t+129 only
settings register, ``mask_copy``,          edge at the end of t+129
``settings_ok`` and current copy loaded
next copy start, at the earliest           32 cycles after the take
=========================================  ==================================

A copy stops without taking the word at any edge at which ``word_valid`` is
low (D30). After an sdram reset ``settings_ok`` stays low until a whole word
has been taken (D32), and the current index is 0, so the first copy goes to
copy 1. The read ports return the word of ``{copy, word}`` two cycles after
the address. The 32-cycle wait is needed because a row 0 samples the
settings register two edges after its ROW_START, but the buffer manager
applies it up to 26 cycles after the row event. Without the wait, a second
word could start its copy into the copy that the pending row 0 is about to
take, which is then neither current nor held.

Four copies are used, so one is always free and the wait of D33 is never
needed. The RTL flags a copy written while it is current or held, and a word
that finds no free copy, as simulation errors.

12.3 Block path
---------------

Table 17 gives the changes of the block path units at ``FIELD_UPGRADE`` =
1. At 0 every unit builds the logic of release 1.0.

============  ==================================================================  ==================
Unit          Change                                                              Added latency
============  ==================================================================  ==================
block_writer  takes ``row_copy`` where ``row_decided && row_accept`` is seen,      none
              addresses the mask word of every pushed word in its push cycle and
              clears a masked word's sample and square in their last stage
tile_reader   reads the tile's half word in STATS (five cycles instead of one),   85 cycles per tile
              counts g and gives it with ``gain_start``. Overlap words 512 to     gain
              575 use groups 0 and 1 of the next tile
tile_gain     mu division (20 steps) beside the squaring, then the two variance   done 164 cycles
              divisions of 40 steps, restoring, with a 5-bit divisor              after start (83)
normalizer    ``in_masked`` sampled with ``in_valid``, a masked sample reads Q0    none
============  ==================================================================  ==================

The tile gain of a block takes 21,760 sdram_clk cycles more than in release
1.0 over its 256 tiles, inside the 25,600 cycles of the Drift-Search Backend
Specification, Section 13.2.
