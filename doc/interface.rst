================================
Drift-Search Backend Interfaces
================================

1 Ethernet
==========

The card is reached through one Gigabit Ethernet port (RGMII, 1000 Mb/s full
duplex only). It answers ARP for its own IPv4 address, serves a register
protocol on one UDP port, and sends hit, gap and block records as UDP
packets to a destination that the host sets in registers. All multi-byte
fields on the wire are in network byte order (most significant byte first).
The PHY must be set to 1000 Mb/s full duplex, by its straps or by MDIO
writes from the host (Section 2.5), because the MAC has no other mode.

1.1 Addresses and ports
-----------------------

Table 1 gives the addresses and ports. The addresses are registers
(Section 2). The card addresses take the reset values below after every
reset of the eth domain. The record destination takes them at power-up
only and keeps its value through an eth reset, so the records that follow
an eth reset still reach the host that set it.

==========================  ==========================  ======================
Item                        Reset value                 Register
==========================  ==========================  ======================
Card MAC address            02:DE:D0:00:00:01           CARD_MAC_HI, _LO
Card IPv4 address           192.168.10.10               CARD_IP
Register UDP port           57040 (0xDED0)              fixed
Record source UDP port      57041 (0xDED1)              fixed
Record destination MAC      FF:FF:FF:FF:FF:FF           DEST_MAC_HI, _LO
Record destination IPv4     192.168.10.1                DEST_IP
Record destination port     57041 (0xDED1)              DEST_PORT
==========================  ==========================  ======================

The reset destination MAC is the broadcast address, so records drain to the
local segment before the host has set a destination and the search never
stalls for want of one.

1.2 Frames accepted
-------------------

A received frame is accepted when its FCS is good, its length is 64 to
1,518 bytes, and it is one of the following. Every other frame is dropped
without a reply.

* An ARP request (EtherType 0x0806, hardware type 1, protocol type 0x0800,
  lengths 6 and 4, operation 1) whose target protocol address is the card
  IP, sent to the card MAC or to the broadcast MAC.

* An IPv4 datagram (EtherType 0x0800, version 4,
  header length 5, not fragmented, protocol 17) sent to the card MAC and
  the card IP, with a good header checksum, whose UDP destination port is
  the register port.

The UDP checksum of a received datagram is not checked, because the FCS
already covers the frame. VLAN tags, IP options, ICMP and multicast are
not supported. Frames are processed one at a time in arrival order. A
frame that needs a reply is processed after the previous reply has been
sent, and a request is not executed while a record frame is being sent. A
frame that finds the receive FIFO full is dropped whole and counted in
ETH_RX_DROPPED. A frame received with RX_ER asserted in any byte is dropped
and counted in ETH_RX_ERRORS, also when its FCS is good, as IEEE 802.3
treats it as received in error.

After an eth-domain reset a frame is received when its SFD arrives after
the reset has ended, even when its preamble began during the reset. A
request whose preamble starts in the first RXC cycle after the release is
therefore served. A frame whose SFD arrived during the reset is dropped
without a count.

1.3 Frames sent
---------------

The card sends three kinds of frame: ARP replies, register replies and
record packets. Its IPv4 headers have identification 0, the DF flag set,
TTL 64 and a correct header checksum. The UDP checksum is sent as zero,
which IPv4 allows. Frames shorter than 60 bytes are padded with zeros.

An ARP reply (operation 2) goes to the sender hardware and protocol
addresses of the request. A register reply goes to the source MAC, IP and
UDP port of its request, from the register port. A record packet goes to
DEST_MAC, DEST_IP and DEST_PORT, from the record source port. The card
never sends an ARP request and keeps no ARP cache.

A frame is never interrupted. When a reply and a record packet are both
waiting, the reply is sent first. A reply leaves within 50 us of the end of
its request frame while at most three hosts have a request outstanding.
Each further host can add about 15 us, because every request waiting ahead
of it costs its reply, the record packet that the idle transmitter starts
between two requests (8.7 us) and up to 3.1 us of execution. With four
hosts each reading 64 registers the latest reply leaves 54.6 us after its
request. A record packet is sent only while the link is up, and
is otherwise discarded (Section 3.1).

2 Register Protocol
===================

2.1 Requests and replies
------------------------

The host reads and writes 32-bit registers. Each request names a first
register address and a count, and the card executes the words in ascending
address order. Table 2 gives the request, carried as the UDP payload.

======  ======  ==============================================================
Bytes   Field   Value
======  ======  ==============================================================
0-1     magic   0xDEDA
2-3     seq     request sequence number, chosen by the host
4       op      0x01 read, 0x02 write
5       count   number of registers, 1 to 64
6-7     addr    first register address
8-      data    write only, count words of 4 bytes
======  ======  ==============================================================

A read request has a payload of exactly 8 bytes and a write request one of
exactly 8 + 4 x count bytes, as given by the UDP length. A payload whose
magic is wrong is dropped without a reply.

Table 3 gives the reply.

======  ======  ==============================================================
Bytes   Field   Value
======  ======  ==============================================================
0-1     magic   0xDEDA
2-3     seq     copied from the request
4       op      request op + 0x80, and + 0x40 when a repeated write is
                answered from the stored outcome
5       status  Table 4
6       done    number of words executed, 0 to 64
7       zero
8-      data    read only, done words of 4 bytes
======  ======  ==============================================================

Table 4 lists the status codes. Execution stops at the first word that
fails, so ``done`` words before it have taken effect and none after it.

=======  ===========  =======================================================
Status   Name         Cause
=======  ===========  =======================================================
0        OK           every word executed
1        FORMAT       bad op, count 0 or above 64, or payload length wrong.
                      Nothing is executed
2        ADDRESS      address not in the map
3        READ_ONLY    write to a read-only register
4        BUSY         flash register written while the updater is busy
5        REFUSED      flash or reconfiguration command refused (Section 2.5)
=======  ===========  =======================================================

Reserved bits read as zero and ignore writes. Writing a field bit above its
width has no effect.

2.2 Sequence numbers and repeats
--------------------------------

The host keeps one request outstanding, gives every new request a new
sequence number, and resends a request with the same sequence number when
no reply arrives within its time-out (1 ms is enough). The card stores the
sequence number, op, status and done count of the last request it executed.
Table 5 gives the outcome of a request against the stored sequence number.

==============================================  ==============================
Request arrives with                            Outcome
==============================================  ==============================
seq different from the stored one               executed, and becomes stored
seq equal to the stored one, op write           not executed again. The
                                                stored status and done count
                                                are replied, op + 0xC0
seq equal to the stored one, op read            executed again. Current
                                                values are returned, op +
                                                0x80
first request after an eth-domain reset         executed (nothing is stored)
==============================================  ==============================

A lost request is therefore executed once when it is resent, and a lost
reply is recovered without writing twice. The card compares only the
sequence number, so a host must never reuse one for a different request.
Requests from several hosts are executed in arrival order and share the
stored sequence number. No register has a side effect on read, so a
repeated read is harmless.

2.3 Register map
----------------

Table 6 gives the register map. Addresses are word addresses. Access is R
(read-only), W (write-only, reads as the value given) or RW. Counters are
32 bits unless a width is given, wrap around, and clear only with the reset
of the domain that keeps them. The three link error counters
LINK_CRC_ERRORS, LINK_LENGTH_ERRORS and LINK_ALIGN_LOSSES stop at 0xFFFF
instead. A frame a few words short or long can fail both link checks, and
each is counted on its own.

===========  ======================  ======  ==============  ================================
Address      Name                    Access  Reset           Content
===========  ======================  ======  ==============  ================================
0x0000       ID                      R       0x0DED0001      design and protocol version, 0x0DED0002 in release 1.1
0x0001       CHANNELS                R       N               row length
0x0008       CARD_MAC_HI             RW      0x000002DE      [15:0] MAC bytes 0-1
0x0009       CARD_MAC_LO             RW      0xD0000001      MAC bytes 2-5
0x000A       CARD_IP                 RW      0xC0A80A0A      IPv4 address
0x000C       DEST_MAC_HI             RW      0x0000FFFF      [15:0] record MAC bytes 0-1
0x000D       DEST_MAC_LO             RW      0xFFFFFFFF      record MAC bytes 2-5
0x000E       DEST_IP                 RW      0xC0A80A01      record IPv4 address
0x000F       DEST_PORT               RW      0x0000DED1      [15:0] record UDP port
0x0010       THRESHOLD               RW      2200            [12:0] shadow
0x0011       DRIFT_MIN               RW      0x00000084      [7:0] shadow, signed (-124)
0x0012       DRIFT_MAX               RW      0x0000007C      [7:0] shadow, signed (124)
0x0013       CHAN_LO                 RW      0               [17:0] shadow
0x0014       CHAN_HI                 RW      N - 1           [17:0] shadow
0x0015       CHAIN_ENABLE            RW      0               [0] shadow
0x0016       CHAIN_CHAN_TOL          RW      2               [3:0] shadow
0x0017       CHAIN_DRIFT_TOL         RW      2               [3:0] shadow
0x0018       COMMIT                  W       0               any write commits the shadow
0x0019       SETTINGS_STATUS         R       0               Table 7
0x0020       C_THRESHOLD             R       2200            committed copy, as 0x0010
0x0021       C_DRIFT_MIN             R       0x00000084      committed copy, as 0x0011
0x0022       C_DRIFT_MAX             R       0x0000007C      committed copy, as 0x0012
0x0023       C_CHAN_LO               R       0               committed copy, as 0x0013
0x0024       C_CHAN_HI               R       N - 1           committed copy, as 0x0014
0x0025       C_CHAIN_ENABLE          R       0               committed copy, as 0x0015
0x0026       C_CHAIN_CHAN_TOL        R       2               committed copy, as 0x0016
0x0027       C_CHAIN_DRIFT_TOL       R       2               committed copy, as 0x0017
0x0030       RESET_REQUEST           W       0               Table 8
0x0031       RESET_STATE             R       0               Table 8, domains now in reset
0x0032       CLOCK_STATUS            R       0               Table 9
0x0040       LINK_STATE              R       0               [0] locked, snapshot
0x0041       LINK_ROWS_GOOD          R       0               snapshot
0x0042       LINK_CRC_ERRORS         R       0               [15:0] frames whose CRC does not
                                                             match at the place that the
                                                             frame length gives, snapshot
0x0043       LINK_LENGTH_ERRORS      R       0               [15:0] frames followed by a
                                                             word that is neither idle nor
                                                             training, snapshot
0x0044       LINK_ALIGN_LOSSES       R       0               [15:0] snapshot
0x0047       LINK_AGE                R       0               [23:0] us since the snapshot
0x0050       SDRAM_STATE             R       0               Table 10, snapshot
0x0051       SDRAM_BLOCKS_STARTED    R       0               snapshot
0x0052       SDRAM_BLOCKS_COMPLETE   R       0               snapshot
0x0053       SDRAM_BLOCKS_LOST       R       0               snapshot
0x0054       SDRAM_ROWS_DROPPED      R       0               snapshot
0x0055       SDRAM_LAST_BLOCK        R       0               last block started, snapshot
0x0057       SDRAM_AGE               R       0               [23:0] us since the snapshot
0x0060       CORE_STATE              R       0               [0] searching [1] hold, snapshot
0x0061       CORE_BLOCKS_SEARCHED    R       0               snapshot
0x0062       CORE_HIT_RECORDS        R       0               snapshot
0x0063       CORE_GAP_RECORDS        R       0               snapshot
0x0064       CORE_STALL_CYCLES       R       0               core_clk cycles with hold, snapshot
0x0065       CORE_LAST_BLOCK         R       0               last block reported, snapshot
0x0067       CORE_AGE                R       0               [23:0] us since the snapshot
0x0070       ETH_STATE               R       0               Table 11
0x0071       ETH_FRAMES_RECEIVED     R       0               frames accepted
0x0072       ETH_FRAMES_SENT         R       0               frames sent
0x0073       ETH_RX_ERRORS           R       0               [15:0] bad FCS or length, or
                                                             RX_ER in any byte
0x0074       ETH_RX_DROPPED          R       0               [15:0] receive FIFO full
0x0075       ETH_PACKET_SEQ          R       0               next record packet sequence
0x0076       ETH_RECORDS_SENT        R       0               records in record packets sent
0x0077       ETH_REPEATS             R       0               [15:0] repeated requests seen,
                                                             reads included
0x0078       MDIO                    RW      0               Table 12
0x0079       ETH_LINK                R       0               [0] link up for records [1] in-band
                                                             link seen [2] poll link bit
                                                             [3] records lost
0x007A       PHY_POLL                RW      0               [4:0] PHY address of the poll
0x007B       ETH_RECORDS_TAKEN       R       0               records taken from the core
0x007C       ETH_RECORDS_DISCARDED   R       0               records dropped or discarded
0x007D       ETH_FRAMES_DISCARDED    R       0               record packets discarded
0x007E       ETH_CLOSER_GAPS         R       0               gap records of the record closer
0x0080       FLASH_ADDRESS           RW      0               [23:0] byte address
0x0081       FLASH_LENGTH            RW      0               [24:0] byte count for CRC
0x0082       FLASH_COMMAND           W       0               Table 14
0x0083       FLASH_STATUS            R       0               Table 15
0x0084       FLASH_CRC               R       0               CRC-32 of the last CRC command
0x0088       RECONFIG                W       0               write 0x0000B007 to reconfigure
0x0100-013F  FLASH_PAGE              RW      0               256-byte page buffer
0x0200-027F  MASK                    RW      0               shadow mask, Table 22
0x0280-02FF  C_MASK                  R       0               committed mask, as 0x0200-027F
===========  ======================  ======  ==============  ================================

The registers 0x0015 to 0x0017 and 0x0025 to 0x0027 and the windows MASK
and C_MASK belong to the field upgrade (Section 6). Without it they give
status ADDRESS like every address not in Table 6. A write to an R register
gives READ_ONLY. A read of a W register returns zero. A frame is counted in
ETH_FRAMES_RECEIVED when it is accepted, before its request is executed, so
a read of the counter includes the request that reads it. DEST_MAC_HI,
DEST_MAC_LO, DEST_IP, DEST_PORT and PHY_POLL take their reset values at
power-up only and keep their values through an eth reset. PHY_POLL is
0 at power-up, the PHY address that the board is assumed to strap (a).
The record counters from 0x0075 on are defined in Section 3.1.

2.4 Settings
------------

The settings registers 0x0010 to 0x0017 and the mask window MASK are
shadow registers. Writing them changes nothing in the search. A write to
COMMIT copies all of them into the committed copy, which the eth domain
keeps apart from the shadow, and increments the generation (8 bits,
wrapping, 0 after an eth-domain reset).
The committed copy and its generation are sent to the sdram domain, and the
block writer takes the copy it holds at each block's row 0 as that block's
settings. A commit is accepted as written. An empty range (drift_min above
drift_max, or chan_lo above chan_hi) is legal and gives no hits.

Table 7 gives SETTINGS_STATUS.

=======  ==================================================================
Bits     Content
=======  ==================================================================
7:0      generation of the committed copy
15:8     generation held by the sdram domain
16       a transfer of the committed copy is pending
=======  ==================================================================

The eth domain sends the committed copy after every commit and again after
every reset of the sdram domain. After its reset the sdram domain starts no
block until a copy has arrived, so no block is ever searched with the
reset values of a domain other than eth. When several commits are made
while one transfer is in flight, only the newest copy is sent next, and the
generations seen by the sdram domain skip the ones in between.

2.5 Resets, clocks and status
-----------------------------

Table 8 gives the bits of RESET_REQUEST and RESET_STATE.

=====  ========  ===============================================================
Bit    Domain    Note
=====  ========  ===============================================================
0      link      also held while the forwarded clock is absent
1      sdram     includes SDRAM initialization after release
2      core
3      eth       includes rgmii_rx. Takes effect after the reply is sent
4      all       the four domains together (RESET_REQUEST only)
=====  ========  ===============================================================

A write to RESET_REQUEST sends each set bit to the reset controller, which
holds the domain in reset for at least 32 ref_clk cycles (1.28 us) and, for
the link domain, until the forwarded clock has been stable for 100 us. A
request for a domain already in reset is ignored. The effect of each reset
on the search is given in the Drift-Search Backend Specification,
Section 10.

Table 9 gives CLOCK_STATUS, sampled from the clock monitors of the ref
domain.

=====  ================================================================
Bit    Content
=====  ================================================================
0      forwarded link clock present and stable
1      sdram PLL locked
2      core PLL locked
3      eth PLL locked
4      RGMII receive clock present
=====  ================================================================

The link, sdram and core domains push a snapshot of their status to the eth
domain every 1,024 cycles of their own clock. A snapshot is taken in one
cycle, so its fields are consistent with each other. Its age counts in
microseconds from its arrival and saturates at 0xFFFFFF. A read of a domain
that is in reset or whose clock has stopped returns the last snapshot, and
its age shows how old it is. After a domain's reset the first snapshot holds
zero counters. Snapshot updates are held off while a request executes, so
one request sees one snapshot of each domain. With every clock running, an
age above 20 us means that the domain is in reset or its clock is stopped.

Table 10 gives SDRAM_STATE.

=====  ================================================================
Bits   Content
=====  ================================================================
0      device A initialized
1      device B initialized
2      settings copy held
3      a block is being written
4      a block is being read
15:8   generation held
23:16  generation of the last block started
=====  ================================================================

Table 11 gives ETH_STATE, which is live. Bits 0 to 3 are the RGMII in-band
status, sampled from RXD while RX_CTL shows no frame, and are zero when the
PHY does not send it.

=====  ================================================================
Bits   Content
=====  ================================================================
0      link up
2:1    speed, 0 for 10, 1 for 100, 2 for 1000 Mb/s
3      full duplex
4      RGMII receive clock present
=====  ================================================================

Table 12 gives MDIO, a Clause 22 management access at 2.5 MHz. A write
starts one access and a write while one is running gives BUSY. A read from a
PHY address at which no PHY answers returns 0xFFFF, because the board is
assumed to pull MDIO up. The PHY is reset with the eth domain and held in
reset for 10 ms after it, so its registers return to their strapped
values after an eth reset and MDIO writes must then be repeated.

Between host accesses the card reads basic status register 1 of the PHY
at address PHY_POLL every 1 ms for the link status of Section 3.1. A host
write that finds such a read running is answered OK, shows busy and
starts when the read ends, so it waits for at most one read of 25.6 us.
The polls leave the MDIO register unchanged.

=======  ========================================================
Bits     Content
=======  ========================================================
15:0     write data, or read data of the last read
20:16    register address
25:21    PHY address
27:26    operation, 1 write, 2 read
31       busy (read)
=======  ========================================================

2.6 Flash update
----------------

The configuration flash is assumed to be a 128-Mbit SPI NOR device with
3-byte addresses, 256-byte pages, 64-KB erase blocks and the common command
set (0x03 read, 0x02 program, 0xD8 block erase, 0x06 write enable, 0x05
status). The updater clocks it at 31.25 MHz (eth_clk / 4) through
USRMCLK. Table 13 gives the layout.

======================  =====================  ========================
Range                   Content                Erase and program
======================  =====================  ========================
0x000000 to 0x3FFFFF    field image            allowed
0x400000 to 0x7FFFFF    golden image           refused
0x800000 to 0xFFEFFF    unused                 refused
0xFFF000 to 0xFFFFFF    jump sector            refused
======================  =====================  ========================

The device loads the image at address 0 and, when that load fails, follows
the jump command in the last sector to the golden image. No boot pointer
exists, so power lost at any step leaves either a valid field image or one
that fails to load and falls back to the golden image. The image loaded
after a power loss at each step of an update is given in the Drift-Search
Backend Specification, Section 12.

The factory image is built with ecpmulti and checked against Table 13 by
``tools/flash_image.py``. Each bitstream is preceded by 256 bytes of 0xFF,
the golden bitstream starts at 0x400100 and the jump command lies in the
last 256 bytes, pointing at 0x400000. Both images are multi-boot images
that name each other as the next image, so a RECONFIG while the field
image runs loads the golden image and a RECONFIG while the golden image
runs loads the field image (assumed device behaviour). A new field image
therefore runs after two RECONFIG writes or at the next power-up.

ecpmulti writes both bitstreams uncompressed and with the default
configuration clock, 2.4 MHz in the Trellis frequency table. The
full-size image of commit ``8e63a0d`` (``make synth``, ``flow/pnr.sh 1``
and ``tools/flash_image.py``) holds 2,139,939 bytes from address 0, which
is 33 blocks, 8,359 pages and 51 % of the field range, and loads in about
7.1 s at that clock (not measured).

Table 14 gives FLASH_COMMAND. The key in bits 31:16 must be 0xF1A5 and the
op is in bits 15:0. Another key or any other op gives REFUSED.

======  =========  =====================================================
Op      Name       Action
======  =========  =====================================================
1       ERASE      erase the 64-KB block at FLASH_ADDRESS
2       PROGRAM    program FLASH_PAGE to the page at FLASH_ADDRESS
3       CRC        CRC-32 of FLASH_LENGTH bytes from FLASH_ADDRESS
======  =========  =====================================================

A command is checked when it is written, and the reply carries the outcome.
ERASE needs a 64-KB aligned address and PROGRAM a 256-byte aligned address,
both inside the field range. CRC may cover any range with a length of 1 to
2^24 bytes that ends at or below 0x1000000, so the golden image can be
checked too. A command that fails these checks gives REFUSED and changes
nothing. A write to FLASH_ADDRESS, FLASH_LENGTH, FLASH_COMMAND, FLASH_PAGE
or RECONFIG while the updater is busy gives BUSY, changes nothing, and the
running command continues. The CRC is the one of the link frame (zlib
crc32) over the bytes in ascending address order.

Every command first reads the flash status until the flash is idle. An
erase or program that an eth reset or a time-out cut short keeps running
inside the flash, and the next command waits for it. When that wait
exceeds the ERASE time-out, the command ends with result 3 and nothing is
sent to the flash. FLASH_PAGE reads as zero after an eth reset until it is
written.

Table 15 gives FLASH_STATUS.

=======  ===============================================================
Bits     Content
=======  ===============================================================
0        busy
7:4      result of the last command: 0 done, 1 refused, 3 time-out
31:16    commands ended, done or timed out, since the eth-domain
         reset. A refused command is not counted
=======  ===============================================================

The time-outs are 4 s for ERASE and 10 ms for PROGRAM, against assumed
maxima of 2 s and 3 ms. FLASH_PAGE byte 0 is bits 31:24 of 0x0100.

The new image is the field range of a factory image built with the new
field bitstream, from address 0 to the end of its bitstream. An update is
a sequence of ERASE of every block from address 0 to the end of the new
image, PROGRAM of every page of the new image that holds a byte other than
0xFF, and a CRC of the image length from address 0 compared with the
host's own. Blocks of the field range above the new image may keep old
data, which the device never reads. For the full-size image at the assumed
maxima this is 33 erases of 2 s, 8,359 programs of 3 ms plus 73 us of
transfer each and a CRC read of 0.60 s, about 92 s in all. A write of
0x0000B007 to RECONFIG then drives ``reconfig_n`` low for 8.192 us, after
the reply has been sent, which starts a new configuration through PROGRAMN
(an assumed board connection). RECONFIG gives BUSY while the updater is
busy and REFUSED for any other value.

3 Record Packets
================

Records leave in UDP packets of up to 64 records. Table 16 gives the
payload.

======  =========  ==========================================================
Bytes   Field      Value
======  =========  ==========================================================
0-1     magic      0xDEDB
2       version    0x01
3       count      number of records n, 1 to 64
4-7     seq        packet sequence number
8-      records    n records of 16 bytes (Specification, Section 6)
======  =========  ==========================================================

The packet sequence number is 0 for the first packet after an eth-domain
reset and increases by one per packet sent, wrapping at 2^32. A host that
sees a gap in it has lost packets on the wire. The card does not resend
them, and it reports the records in them as sent. A block record
therefore means that every hit of its block was received only when no
packet is missing between the restart of the sequence at 0 and the packet
that holds it, and a host must check the sequence number before it trusts
a block record. A full packet is a UDP payload of 1,032 bytes and a frame
of 1,078 bytes.

A packet is sent when the first of these holds:

* it holds 64 records
* a block record or a gap record has just been added
* its first record has waited 1 ms

Records keep their order across packets. The eth domain holds two packet
buffers, one being filled while the other is sent. When both are full, the
record FIFO from the core domain fills and the search engine stalls.
Records are never dropped for lack of bandwidth.

The record that closes a packet is its last one. The next record starts a
packet in the other buffer, even when it arrives in the cycle after the
close or while the closed packet is being sent. When the other buffer
still holds a packet that has not left, the record waits in the record
FIFO until that packet has been sent. The 1 ms time-out runs from the
cycle in which the first record of a packet is taken.

3.1 Link loss and record counters
---------------------------------

Records are sent only while the link is up. The card takes the link as up
when the RGMII receive clock is present, the PHY is out of reset and the
PHY reports the link up, in its RGMII in-band status once that has shown
the link up since the eth reset, and before that in bit 2 of the basic
status register read by the MDIO poll (ETH_LINK). A record packet whose
frame would start while the link is down is discarded, and ETH_LINK bit 3
is then set. While it is set every record is discarded, without holding
the search back, until the link is up and no packet is held. The next
record is then preceded by one gap record from the block after the last
one whose closing record was sent. Its cause is 7 when the loss began with
a discarded packet and 6 when it began with an eth reset. The rules are
given in the Drift-Search Backend Specification, Sections 8.2 and 10.2.
Packets sent after the link dropped at the PHY and before the card saw it
are lost on the wire and counted as sent, and the host sees them only as a
gap in the packet sequence number.

The record counters of Table 6 count in the eth domain from its last
reset, as follows:

* ETH_RECORDS_TAKEN counts the records that the record closer takes from
  the core's record FIFO.
* ETH_CLOSER_GAPS counts the gap records that the record closer issues
  itself, for open or skipped blocks and for lost records.
* ETH_RECORDS_DISCARDED counts the records that the record closer drops
  and the records in discarded packets.
* ETH_FRAMES_DISCARDED counts the discarded record packets.
* ETH_RECORDS_SENT counts the records in record packets sent.
* ETH_PACKET_SEQ is the sequence number of the next record packet, which
  is the number of record packets sent.

With no eth reset since the counters were read together and no record
between the record FIFO and the wire, the counters satisfy

    ETH_RECORDS_SENT = ETH_RECORDS_TAKEN + ETH_CLOSER_GAPS - ETH_RECORDS_DISCARDED

and, when no frame was lost on the wire, ETH_RECORDS_SENT equals the
number of records that the host received since the packet sequence
restarted at 0. The core's CORE_HIT_RECORDS and CORE_GAP_RECORDS count
what it writes into the record FIFO, including records that an eth reset
then empties from it, and a block record that the core replaced with a gap
counts as a gap there.

4 Meeting Requests
==================

Table 17 gives the outcome wherever two requests can meet on one register
or resource.

==========================================  ==================================
Case                                        Outcome
==========================================  ==================================
Two writes to one register                  executed in arrival order, so
                                            the later value stays. Within one
                                            request in ascending address
Shadow write during a settings transfer     no effect on the copy in flight
Commit while a block is being written       applies from the next block whose
                                            row 0 reaches the block writer
                                            after the copy has arrived. The
                                            block record's generation shows
                                            which copy a block used
Commit while the sdram domain is in reset   delivered after the reset ends,
                                            before the first block starts
Two commits during one transfer             only the newer copy is delivered
Commit while the sdram domain reads a       the commit writes the other mask
mask page                                   page, which the next transfer
                                            names
Request in the first 128 eth_clk cycles     not executed before the shadow and
after an eth reset                          committed masks are cleared
                                            (Section 6.1)
Read of a domain in reset or clock stopped  last snapshot and its age
Reset request for a domain in reset         ignored
eth reset request                           reply sent first, then reset
Destination change while records flow       used from the next record
                                            frame that starts after the
                                            write
Card MAC or IP change                       used after the reply is sent
Reply and record packet both waiting        reply first, no frame cut
Host MDIO write during a status poll        OK and busy, the access starts
                                            when the poll ends
Record packet due while the link is down    discarded whole, a frame that has
                                            started is finished
Flash command while the updater is busy     BUSY, running command continues
FLASH_PAGE write during PROGRAM             BUSY, page unchanged
FLASH_ADDRESS or FLASH_LENGTH while busy    BUSY, value unchanged
RECONFIG while the updater is busy          BUSY
Flash update during a search                independent, order free
Register access during a search             independent, order free
ARP and register request                    one frame at a time, in arrival
                                            order
==========================================  ==================================

An eth-domain reset returns every register of Table 6 that the eth domain
keeps to its reset value, including the committed settings, which are then
sent to the sdram domain with generation 0, but not the record destination
and PHY_POLL. FLASH_PAGE reads as zero until each word is written again.
Records in the record FIFO and the packet buffers at that moment are lost,
and the host sees the packet sequence number restart at 0. The blocks
whose records were lost are covered by one gap record of cause 6 once the
link is up again (Section 3.1).

5 Pins and Banks
================

5.1 Bank plan
-------------

The device is the LFE5U-85F, speed grade 8, in the CABGA554 package. Table
18 gives the use of each bank. The user pin counts are those of the package
in the Trellis database, and the pins used include the complement pins of
the LVDS pairs.

======  ============  =====  =====  ====  ===========================================
Bank    Side          VCCIO  Pins   Used  Use
======  ============  =====  =====  ====  ===========================================
0       top left      3.3 V  32     27    SDRAM A command and address, reference
                                          clock, status LEDs, reconfiguration
1       top right     3.3 V  40     36    SDRAM A data and byte masks
2       right upper   2.5 V  32     15    RGMII, PHY management and reset
3       right lower   3.3 V  48     44    SDRAM B data, byte masks and command
4       bottom right  3.3 V  14     13    SDRAM B address
6       left lower    2.5 V  48     12    LVDS forwarded clock and five data pairs
7       left upper    any    32     0     unused
8       bottom left   3.3 V  13     5     configuration flash
======  ============  =====  =====  ====  ===========================================

Each SDRAM needs 57 pins (clock, CKE, four command pins, two bank pins, 13
address pins, four byte masks and 32 data pins). The bottom edge has only
27 user pins, and every pin of bank 8 has a configuration function, so
SDRAM B takes bank 3 on the lower right edge and bank 4 in the bottom-right
corner. Every SDRAM pin uses LVCMOS33 with 8 mA drive and fast slew.

The forwarded link clock sits on PCLKT6_1 (H3, with J3) and drives the
bank's ECLKSYNCB, so the five data pairs are in the same bank and share its
edge clock. Every LVDS pair is an A/B pair with the true input on the A pin
and a 100-ohm differential termination inside the device. RGMII RXC sits on
PCLKT2_1 (K23). The 25 MHz reference sits on the GPLL input ULC_GPLL1T_IN
(A2). The flash uses the master SPI pins of bank 8 (CSSPIN, D0/MOSI,
D1/MISO, D2 and D3), and its clock leaves through USRMCLK on the dedicated
CCLK pin.

5.2 Port table
--------------

Table 19 lists every top-level port. It is printed by ``tools/pinplan.py
--table`` from ``constraints/dedop.lpf``, and ``tools/pinplan.py
constraints/dedop.lpf --doc doc/interface.rst`` fails when the two differ.
Bus pins are given with bit 0 first. An LVDS port names the true pin, and
its complement (``_n``) is the B pin of the same pair.

================  ============================================  ====  ========  =====  =============================
Port              Pins, bit 0 first                             Bank  Standard  Dir    Clock
================  ============================================  ====  ========  =====  =============================
ref_clk_25        A2                                            0     LVCMOS33  in     ref_clk (25 MHz)
lvds_clk_p        H3                                            6     LVDS      in     link_eclk (200 MHz)
lvds_data_p[4:0]  K2 L2 P4 R4 V4                                6     LVDS      in     link_eclk, both edges
sda_clk           C10                                           0     LVCMOS33  out    sdram_clk (133.33 MHz)
sda_cke           D10                                           0     LVCMOS33  out    sdram_clk
sda_cs_n          D8                                            0     LVCMOS33  out    sdram_clk
sda_ras_n         D9                                            0     LVCMOS33  out    sdram_clk
sda_cas_n         C9                                            0     LVCMOS33  out    sdram_clk
sda_we_n          E10                                           0     LVCMOS33  out    sdram_clk
sda_ba[1:0]       C8 E8                                         0     LVCMOS33  out    sdram_clk
sda_a[12:0]       B4 A4 D5 C5 E6 D6 C6 B6 A5 A6 A8 A9 B8        0     LVCMOS33  out    sdram_clk
sda_dqm[3:0]      A14 C17 A18 D22                               1     LVCMOS33  out    sdram_clk
sda_dq[31:0]      E13 E14 D13 D14 C13 C14 B13 B14 A15 D16 E16   1     LVCMOS33  inout  sdram_clk out, capture_clk in
                  B16 C16 A16 A17 B17 D17 E17 C18 D18 E19 D19
                  C19 B19 A19 A21 A22 B21 C21 D21 E21 C22
sdb_clk           P25                                           3     LVCMOS33  out    sdram_clk (133.33 MHz)
sdb_cke           P26                                           3     LVCMOS33  out    sdram_clk
sdb_cs_n          T25                                           3     LVCMOS33  out    sdram_clk
sdb_ras_n         R26                                           3     LVCMOS33  out    sdram_clk
sdb_cas_n         V26                                           3     LVCMOS33  out    sdram_clk
sdb_we_n          U25                                           3     LVCMOS33  out    sdram_clk
sdb_ba[1:0]       U26 T26                                       3     LVCMOS33  out    sdram_clk
sdb_a[12:0]       AA22 AA23 AB24 AA24 AB25 AA25 AE25 AD25 AF25  4     LVCMOS33  out    sdram_clk
                  AE26 AD26 AC26 AB26
sdb_dqm[3:0]      L25 P22 U21 P24                               3     LVCMOS33  out    sdram_clk
sdb_dq[31:0]      H24 J24 H25 H26 K25 J26 K24 L24 M26 K26 L26   3     LVCMOS33  inout  sdram_clk out, capture_clk in
                  N26 N25 N24 M24 P23 P21 N23 R23 T22 R21 T23
                  V23 U22 U23 W23 V21 W22 W21 T24 U24 R24
rgmii_txc         C23                                           2     LVCMOS25  out    eth_tx_clk (125 MHz)
rgmii_tx_ctl      C24                                           2     LVCMOS25  out    eth_clk, both edges
rgmii_txd[3:0]    D23 D24 B26 B24                               2     LVCMOS25  out    eth_clk, both edges
rgmii_rxc         K23                                           2     LVCMOS25  in     rgmii_rx_clk (125 MHz)
rgmii_rx_ctl      L23                                           2     LVCMOS25  in     rgmii_rx_clk, both edges
rgmii_rxd[3:0]    N21 N22 M23 L22                               2     LVCMOS25  in     rgmii_rx_clk, both edges
phy_mdc           D25                                           2     LVCMOS25  out    eth_clk
phy_mdio          E26                                           2     LVCMOS25  inout  eth_clk
phy_reset_n       E24                                           2     LVCMOS25  out    eth_clk
flash_cs_n        AA2                                           8     LVCMOS33  out    eth_clk
flash_mosi        AE2                                           8     LVCMOS33  out    eth_clk
flash_miso        AD2                                           8     LVCMOS33  in     eth_clk
flash_wp_n        AF2                                           8     LVCMOS33  out    static high
flash_hold_n      AE1                                           8     LVCMOS33  out    static high
led[3:0]          B10 A10 A11 C11                               0     LVCMOS33  out    ref_clk
reconfig_n        B11                                           0     LVCMOS33  out    eth_clk
================  ============================================  ====  ========  =====  =============================

Table 20 gives the meaning of the status outputs. Every LED output is
active high.

==========  ==============================================================
Output      Meaning
==========  ==============================================================
led[0]      link locked (training found, lanes aligned), LINK_STATE bit 0
led[1]      a block record was sent within the last second
led[2]      Ethernet link up (link bit of the RGMII in-band status)
led[3]      any domain in reset or any PLL unlocked
reconfig_n  low for 8.192 us after a RECONFIG request, otherwise high
==========  ==============================================================

Every LED is a ref_clk register. led[0] follows the receiver's lock, and
led[2] the in-band link bit as the eth domain has synchronized it, within
three ref_clk cycles (120 ns). led[2] is low while the eth domain is in
reset, while the PHY sends no in-band status and while the RXC monitor
sees no RXC. led[3] follows a reset request of the reset
controller within one ref_clk cycle and a PLL losing lock within four.
It falls one cycle after the controller releases the last request.
led[1] rises within 200 ns after the transmitter ends a frame whose
packet was closed by a block record, and a block record in a discarded
frame does not light it. It then stays high for LED_HOLD_CYCLES ref_clk
cycles (a parameter of ``dedop_top``, 25,000,000 or 1 s), and each further
such frame starts the count again.

The board is assumed to wire ``reconfig_n`` to PROGRAMN, to hold the PHY in
RGMII mode with its receive clock delay enabled and transmit clock delay
disabled, and to tie nothing else to the pins of Table 19.

5.3 Clock inputs
----------------

Table 21 gives the clock inputs and their constraints.

============  ==========  ========  ==========================================
Port          Frequency   Pin       Use
============  ==========  ========  ==========================================
ref_clk_25    25 MHz      A2        reference of the sdram, core and eth PLLs
lvds_clk_p    200 MHz     H3        forwarded link clock, ECLKSYNCB, CLKDIVF
rgmii_rxc     125 MHz     K23       RGMII receive, IDDRX1F
============  ==========  ========  ==========================================

6 Mask and Chaining
===================

The mask and chaining are the field upgrade, release 1.1. The image of
release 1.0 does not implement them: it answers the registers of this
section with status ADDRESS and sends no chain record. A card with the
upgrade reads 0x0DED0002 in ID.

6.1 Mask registers
------------------

The mask has one bit for each group of 64 channels (Drift-Search Backend
Specification, Section 13). The host writes it in the MASK window, two
requests of 64 words for the whole mask, and commits it with COMMIT
together with the other settings. C_MASK reads back the committed copy.
Table 22 gives the layout of both windows.

==================  =======  =====================================================
Register            Bit      Group and channels
==================  =======  =====================================================
0x0200 + i          j        group 32i + j, channels 2048i + 64j to 2048i + 64j + 63
==================  =======  =====================================================

A set bit masks its group. At N = 4,096 only 0x0200 and 0x0201 apply, and
the other words are kept and read back but have no effect. A COMMIT copies
the mask word by word in 128 eth_clk cycles before the request's reply is
sent, so any later read of C_MASK returns the committed mask. After an eth
reset both windows read as zero. The eth domain clears them in the first
128 eth_clk cycles after the reset ends, and executes no request before
that, which costs nothing because the PHY renegotiates its link first.
After an eth reset the first page is written only once the settings
transfer has completed its own reset handshake with the sdram domain, so a
COMMIT made while the sdram domain is still held in reset is answered only
after that domain comes up, and the register bus waits with it.

6.2 Chain records
-----------------

With CHAIN_ENABLE committed as 1, a hit that continues a hit of the block
before is followed by a chain record of type 0x04 (Drift-Search Backend
Specification, Section 14.4), which gives the predecessor's c0 and D and
the first block and first c0 of the chain. A chain record belongs to the
hit right before it in the record stream. A host that has not received
that hit discards the chain record, which it can tell from a gap in the
packet sequence number between the two or from a chain record that opens
the first packet after the sequence restarted at 0. A chain is named by
its first block and first c0, and after a split both branches carry the
same name, so the predecessor links tell them apart. The block record
still counts hits only, and bit 0 of its byte 1 is set when the block had
more than 1,024 hits with chaining on, so that only its first 1,024 could
be continued.

6.3 Chains across commits, resets and lost records
--------------------------------------------------

Table 23 gives what the host sees wherever a commit, a reset or a lost
record meets a chain. Blocks n-1, n and n+1 are consecutive, and chaining
is on unless the case says otherwise.

============================================  ==============================================
Case                                          Seen by the host
============================================  ==============================================
Commit of any setting between two blocks      chains go on. Each block is chained with the
                                              tolerances of its own copy, shown by the
                                              generation of its records
Commit near the row 0 of block n              block n runs with one of the two copies, as
                                              its generation shows, and is chained with
                                              that copy's tolerances
Commit that turns chaining off                no chain record from the first block with the
                                              new copy, and byte 1 of its block record is 0
Commit that turns chaining on                 the first block with the new copy has no
                                              chain record. Its hits start chains, and
                                              chain records appear from the next block
Commit that masks the bins of a chain         the hits of the tone end where its bins are
                                              masked, and its chain ends with them
Block n lost with a gap record of cause 1     no chain record of block n+1 names a hit of
to 5                                          block n-1. The hits of block n+1 start chains
                                              with first block n+1
Sequence restart at a block boundary, or a    the first block after it starts new chains
block number that skips
Block number 2^27 - 1 followed by block 0     chains go on, and the chain length is taken
                                              modulo 2^27
sdram or core reset                           the blocks lost are reported with cause 6 as
                                              for release 1.0. The first full block after
                                              the reset uses the committed mask and
                                              chaining settings and starts new chains
eth reset while the hits of block n are       block n ends with a gap record of cause 6,
being taken                                   and its hits and chain records received are
                                              void. The committed settings return to their
                                              reset values, so chaining is off from the
                                              first block with that copy, and a block
                                              still searched with the earlier copy starts
                                              new chains
eth reset after the block record of block n   the record closer covers block n with a gap
was taken, before the host received it        record of cause 6. Block n+1, when it was
                                              still searched with chaining on, can carry
                                              chain records that name hits of block n. The
                                              host keeps their chain names and treats their
                                              predecessor links as pointing into a lost
                                              block
Records discarded while the PHY link is down  a gap record of cause 7 covers the blocks
                                              whose records were discarded. Chain records
                                              of the first block after can name hits of
                                              the last of them, handled as above
Packet lost on the wire                       the packet sequence number skips. A chain
                                              record whose hit was lost is discarded, and
                                              links of later blocks into lost hits are
                                              handled as above
Block n-1 with more than 1,024 hits           bit 0 of byte 1 of its block record is set.
                                              Hits of block n that continue hits beyond
                                              the first 1,024 start new chains
Two hits of block n name one predecessor      both chain records carry the same chain name
                                              and the same predecessor c0 and D
============================================  ==============================================
