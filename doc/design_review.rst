=====================
Design Review Results
=====================

1 Scope
=======

The architecture plan was reviewed before design work by working concrete
cases through it and recomputing its budgets. Rows R1 to R9 come from the
first review of the plan. Rows R10 to R14 come from the second review,
which looked at resets of single domains, the SDRAM read path and the
statistics. Rows R15 to R20 come from the same kind of review of the
implemented design, R23 to R26 from the protocol models of the design as
built, and R21, R22, R27 and R28 from its testbenches and timing checks.
Rows R29 to R33 and R47 to R50 come from reviews of the restructured SDRAM
path and of the reset epoch, made by working cases through each change
before its RTL, and R30, R31 also from the job pipeline model. The other
rows from R34 on come from the testbenches, the release checks and the
timing and interface budget tools, R55 from working the R48 fix through
the record path, and R58 to R64 from a review of the eth-reset record
path as released, made by working cases through its RTL by hand and in
small simulations. R65 and R66 come from the testbenches of the R58
fix, R67 and R68 from the routed netlists, R69 and R70 from the block
path testbench, R71 and R73 from cases worked through the top level at
power-up, R72 from the review of the R71 fix, R74 from a rerun of the
full-size flow, R75 from the crossing check of the R71 and R73 fixes,
R76 from a rerun of the Ethernet netlist comparison, R77 from the log and
the timing of top-level cases and R78 from a markup check of the
documents. Table 2
lists the findings of the review of the field upgrade (U1 to U5), of its
protocol model (U6 to U12) and of its RTL, testbenches and first
full-size runs (U13 to U18). Each row gives the failing case, its severity, the fix or the
reason for none, and the test or run that covers it. Results are those of
the commit named in the README.

Severity is high when the case gives wrong or missing records, a hang or an
unbootable card, and medium when it breaks a stated figure or makes a
result impossible to check.

2 Findings
==========

Table 1 lists the findings.

.. list-table:: Table 1. Review findings
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - In a negative pass, lane d of engine column L starts at channel
       L + 31s + d, so the 32 lanes of one column belong to 32 start
       channels. Choosing one best drift per column loses hits. Tones from
       channel 1000 at D = -10 and from 1020 at D = -30 share the lowest
       bin 990, and one of them disappears. A tone at 1030 with D = -100
       over noise gave 12 hits where the model gives 17.
     - high
     - Lane d is delayed by d columns (496 x 13 bits) before masking and
       selection, so all lanes of one start channel line up.
     - Hit-finder unit testbench against a brute force per start channel
       for every pass, with the two-tone case and the seam tone at D =
       -100 (tests/unit/hit_finder, 162 of 162). Top-level cases
       tones_shared_bin and tones_seam.
   * - R2
     - With shear 1, column 1054 reads overlap index 30 + r in row r, which
       is 32 different addresses in one cycle. Eight shared overlap EBRs
       give eight reads, so sheared paths near a seam would sum wrong
       samples.
     - high
     - Every row has its own overlap DP16KD, 64 EBRs in the tile buffer.
     - Tile-buffer and shear-reader unit testbench for s = 0 to 3 and
       both signs, with the 1,055-cycle pass assertion in the shear
       reader (tests/unit/tile_buffer, 138 of 138). Top-level case
       tones_seam.
   * - R3
     - The device loads address 0 and follows the jump command in the last
       sector only when that load fails. With the golden image at 0 and a
       boot pointer, power lost while the field range is erased leaves the
       pointer set, and every later power-up ends unconfigured or in a
       reboot loop.
     - high
     - Field image at 0, golden image at 0x400000, jump command written by
       ecpmulti, no boot pointer. The updater refuses any erase or program
       outside the field range, which covers the golden range and the jump
       sector.
     - The updater's refusal of the golden range and the jump sector in
       the Ethernet unit testbench (flash group) and the management case
       refuse. The flash image check (tests/flash) on an ecpmulti image
       and eight bad images, and the power-cut testbench with power lost
       at eight update steps, each leaving the golden range and jump
       sector intact and the boot model loading what the specification
       gives.
   * - R4
     - The channelizer power-cycles at row 17 of block n. If CLKDIVF is held
       in reset the link domain never leaves reset, and if it is not, the
       divider restarts at an arbitrary phase. A status read or a domain
       reset sent by handshake into the stopped domain never returns.
     - high
     - The ref-domain reset controller owns every reset and runs the
       ECLKSYNCB stop, CLKDIVF reset and release sequence once the
       forwarded clock has been stable for 100 us. Status is pushed
       periodically, and a read of a stopped domain returns the last
       snapshot with its age.
     - Link receiver unit testbench with clock stops of 5 and 20 us and
       runt pulses on return (tests/unit/link_rx). Top-level CI case
       link_stop_row17 (200 us stop at row 17, status reads answered from
       the snapshot with its age). Unit testbench tests/unit/clock_stop in
       CI: a 2 s stop with runt pulses for the last 400 us, seen by the
       reset controller, a clock monitor, the link status push and the
       register bank's snapshot age (release held until 100 us of steady
       clock, release order, age equal to the time since the snapshot,
       no snapshot during the stop, a fresh one after). The 2 s stop at
       the top level (about 11 hours of simulation) was not run.
   * - R5
     - After an odd number of slot handovers the core alone is reset. Its
       copy of the toggle returns to 0 while the sdram toggle stays at 1,
       so after release it accepts a stale slot, sends hits after the
       block's gap record and frees a slot already counted free. A gray
       FIFO whose write pointer resets shows stale entries the same way.
     - high
     - Each crossing cell holds both halves closed while either domain is
       in reset, and each side loads the far value on release. The
       crossing cells alone keep stale descriptors out, so descriptors
       carry no epoch. The reset order is refined by R11.
     - Crossing-cell unit testbench with one-sided resets at random
       phases (tests/unit/crossing, 11 of 11). Murphi models of both
       cells as built and of the slot handoff with sdram and core resets
       (model/protocol, 33 of 33).
   * - R6
     - Block 1000 is read from device 0 when the channelizer restarts at
       sequence 0. Choosing the device by block parity sends block 0 to
       device 0 as well, over the block being read.
     - medium
     - At row 0 the buffer manager picks a device that is not being read,
       and aborts a search only when the other device holds a complete
       block not yet searched. Rows of any other block are dropped.
     - Top-level cases restart_even, restart_odd and duplicate_row31,
       with each SDRAM model flagging a write during its read window.
       Block path unit testbench checking the device choice at every row
       0 (tests/unit/block_path).
   * - R7
     - The sdram domain normalizes block n while it accumulates statistics
       for n+1, and the core takes its own snapshot at a time set by read
       latency and clock drift. A commit near a block boundary gives a
       block two snapshots, and the exact compare cannot tell which block
       took the new values.
     - medium
     - One snapshot per block, taken at its row 0 and carried in its
       descriptors, and the settings generation in every block record.
     - Top-level cases commit_row0, commit_row10 and commit_read. Block
       path case settings_commit.
   * - R8
     - The plan bounded recovery as two block periods. A reset released
       1 us after a block boundary loses block k, block k+1 completes at
       2T and its records end near 2.45T.
     - medium
     - The bound is counted in blocks. At most the blocks in progress in
       the reset domain are lost, and the first block whose row 0 arrives
       after the domain is ready again is searched in full.
     - Top-level CI case reset_boundary: the last record of the first
       block searched in full left 2.595 T after a release 0.985 us after
       a block boundary, within the bound by 1.1 us. Full-size blocks:
       search 36.04 ms against 83.879 ms.
   * - R9
     - Each tile has 1,148 live best-path entries (1,024 home and 124
       carried) of at least 21 bits. They do not fit two DP16KDs, either as
       1,024 x 36 or as 2,048 x 18.
     - medium
     - A RAM of 2,048 x 27 bits in three EBRs, indexed by start channel
       modulo 2,048.
     - Synthesis maps the best-path RAM to three DP16KD. Top-level case
       threshold0_seams, and the hit-finder unit testbench at threshold
       0.
   * - R10
     - The host commits a threshold of 3,000 and then resets the sdram
       domain alone. The sdram domain's copy of the settings returns to its
       reset values, so every later block is searched at threshold 2,200
       with the full ranges, while the block records still look normal to
       a host that does not compare generations.
     - high
     - The eth domain keeps its committed copy apart from the shadow
       registers and resends it after every sdram-domain reset. No block
       starts in the sdram domain until the copy has arrived.
     - Ethernet unit testbench, settings group: the committed copy, not
       the shadow, is offered again after the sdram reset.
   * - R11
     - A cell is reset by the OR of both domain resets, applied
       asynchronously. When the core is reset, the sdram half of the
       descriptor cell changes state in the middle of a running sdram_clk
       cycle, and a gray pointer that jumps to zero can be sampled by the
       far side before the far side sees the reset, which reads as a burst
       of phantom entries.
     - high
     - Each crossing cell is reset as a unit through a request and
       acknowledge handshake, its sampled registers have no asynchronous
       reset and are cleared synchronously on their own clocks, so no
       isolation step is needed (Specification, Section 10.1).
     - Crossing-cell unit testbench and the Murphi cell models (R23).
   * - R12
     - The sdram domain is reset in the idle time after row 31 of block 11,
       before the block reaches the reader. The buffer manager loses all
       record of block 11, the next block to start is 13, and no gap record
       ever names 11 or 12.
     - high
     - The record closer in the eth domain closes an open block and any
       skipped numbers with cause 6, and the core keeps the same check on
       its descriptors.
     - Record closer unit testbench (tests/unit/record_closer). Block
       path case sdram_reset.
   * - R13
     - The SDRAM read-capture clock was missing from the clock and crossing
       tables, so the transfer from the capture registers into sdram_clk
       was never timed. With the clock forwarded inverted, a capture phase
       of 180 degrees samples at 18.75 ns, outside the data-valid window of
       14.37 to 17.04 ns, and reads fail at the slow corner.
     - high
     - capture_clk is listed as a clock and its transfer as a crossing. The
       capture phase follows from the read budget (36 degrees), and the
       routed setup and hold of every read data bit of both devices is
       checked against the phase actually set at both corners.
     - Crossing check of the routed runs (tools/crossing_check.py), read
       capture against its bound, and its hold at both corners with the
       least routed delays. The interface budget (tools/io_budget.py)
       gives the read capture at both corners.
   * - R14
     - A tile with mean 1,000.99 and sigma 20. If the variance is formed
       from the truncated mean, as (S2 >> 15) - mu^2, it comes out as
       2,380 instead of 400, and sigma as 48 instead of 20, so every
       normalized sample is squeezed and hits are lost.
     - high
     - The variance is (2^15 S2 - S1^2) >> 30 from the full sums, truncated
       once after the subtraction. The model already follows this rule.
     - Tile-gain and normalizer unit testbench, including mean 1,000.99
       with sigma 20 (tests/unit/tile_gain, 3 of 3).
   * - R15
     - A row cut by a link loss leaves a partial page in the block
       writer's page FIFO, so every later page of every later block is
       shifted by the words left over, and those blocks are searched on
       wrong data with normal block records.
     - high
     - The page FIFO shows the read side whole pages only and drops a
       partial page at the next row event.
     - Top-level case link_loss. Planted fault 12 in the page pointer,
       caught by the block path testbench.
   * - R16
     - The sdram domain is reset while block 5 is being searched after
       two tiles. The core's skip check sees block 7 next and reports
       only block 6, so nothing names block 5.
     - medium
     - The record closer (R12) closes the open block first.
     - Record closer unit testbench.
   * - R17
     - The core is reset after the last tile of block n has been read but
       before its block record. The reader is idle and reports nothing,
       and the core forgets n.
     - medium
     - The record closer closes n with cause 6 when the next record names
       another block.
     - Record closer unit testbench. Block path case core_reset for the
       reader side.
   * - R18
     - With the reader busy, a run of row 0 headers each two blocks ahead
       pushes two gap entries each into an eight-entry queue, which wraps
       and reports blocks twice and out of order.
     - medium
     - A 32-entry queue that refuses gap events when nearly full and
       counts them. The record closer then reports those blocks with
       cause 6.
     - Block path testbench (no overflow seen). The overflow itself is
       covered by the protocol model only (R25).
   * - R19
     - A rule-3 drop and a queue pop in the same cycle let the pop start
       a read on the device that the new block takes.
     - low
     - No entry leaves the queue in a row-0 cycle, and the head entry is
       registered.
     - Block path case both_complete.
   * - R20
     - An abort decided in the cycle in which the read ends leaves the
       new block's device free and counts a lost block.
     - low
     - A read ending in that cycle no longer counts as a read for rule 2.
     - Worked case only. Block path case search_abort covers the abort
       itself.
   * - R21
     - The 128 overlap channels of tile t were normalized with tile t's
       statistics instead of those of their home tile t+1.
     - high
     - The tile reader computes the next tile's gain while a tile streams
       and uses it for the overlap words.
     - Block path testbench, tile contents against the model. Top-level
       tile dump check.
   * - R22
     - The top level passed no row length to the link receiver, which
       then expected 262,144-channel frames in every build, so every CI-
       size case saw only length errors.
     - high
     - The row length is passed down.
     - Every top-level case.
   * - R23
     - Crossing cell as built: the reset side clears its toggle or
       pointer one cycle before its request falls, and the far side can
       see the request fall first and take an old word or a word again.
     - high
     - A side goes live one of its own cycles after it sees the far
       request low.
     - Murphi models toggle_xfer and async_fifo (as-built variants stop
       on the fault). Crossing-cell unit testbench.
   * - R24
     - Resets of the two sides of a crossing cell that overlap: the new
       reset takes the acknowledge left from the previous handshake as
       its answer, and a word is delivered after the reset, or twice.
     - high
     - Each side's reset request carries a one-bit epoch, answered by an
       echo of it. An answer counts only when the echo matches the current
       epoch, and never at the first edge after the release. The epoch and
       echo synchronizers have no reset.
     - Murphi models toggle_xfer and async_fifo pass with overlapping
       resets, and toggle_xfer_overlap keeps the old form and stops on it.
       Crossing unit test overlap runs, which the old cells fail.
   * - R25
     - A long core stall under rule 3 keeps turning read entries into gap
       entries, so the work queue grows by one entry per block and
       overflows after about 30 blocks.
     - medium
     - A complete block is dropped unqueued when the queue is nearly
       full, and the record closer reports it.
     - Murphi handoff model with this rule.
   * - R26
     - With the quick re-initialization after an sdram reset, the tile
       reader refills slots with the first block completed afterwards. If
       the record path holds the core longer than a block, the reader
       overwrites a tile that the core still reads, and the core's later
       slot return frees a slot holding a tile not yet searched.
     - high
     - The core sees the sdram reset through its own synchronizer and
       holds its queues and search pipeline in reset, dropping held tiles
       without a slot return (Specification, Section 10.3).
     - Top-level CI case reset_sdram_held (fails on 3369e9e), and the
       cases reset_sdram and reset_sdram_idle. Murphi run
       handoff_sdram_resets passes with the flush, and the variant
       handoff_tiles_kept (the core keeping its tiles) stops on "core
       reads a slot the buffer manager holds free".

   * - R27
     - The Ethernet unit testbench lost the first record of each burst
       after a flush and repeated the last. Its driver assigned the record
       in the time step of the rising edge it had waited for, and
       Verilator showed the new value to the unit at that edge. The
       packetizer was correct.
     - low
     - The testbench drives records on the falling edge and reads the
       handshake from a register. The RTL is unchanged.
     - Ethernet unit testbench records group, the record bring-up test
       and the top-level CI case lone_gap.
   * - R28
     - Yosys merged the identical write-data registers of both SDRAM
       controllers, so device A's data came from device B's registers
       across the die, 5.14 ns against its 4.5 ns bound.
     - medium
     - Each controller loads its write data only while it writes.
     - Crossing check of the routed runs.
   * - R29
     - Restructured SDRAM path: a link loss in mid-page drops the page's
       uncommitted words at the port, whose write credits never return.
       Cuts leaving 300 and then 250 words on one device leave too few
       credits for a page, and the block path stops for good.
     - high
     - The sender returns the dropped words' credits when it sends the
       drop, and ``drained`` is built from committed words only.
     - Block path case double_cut with a stall watchdog, and the port's
       credit assertions.
   * - R30
     - Seven-cycle manager: a queue job launched from requests registered
       before a read end starts the next read while the previous one is
       still marked, and the read end then frees the device being read.
     - high
     - The read end and the reader's idle level are registered at the
       same edge and the read end runs first. A queue job launches only
       when its head can leave.
     - Murphi variant pipeline_pop_as_planned (stops as expected), block
       path ownership check, one-read assertion and case read_end_queue.
   * - R31
     - A read end that falls inside a row-0 job is not seen by its device
       choice, so a rule 2 abort is issued to an idle reader and the block
       is counted lost although it was read whole.
     - medium
     - The header is decided again when a read ends between its facts and
       its apply, and an abort counts as lost only if it finds the reader
       busy.
     - Murphi pipeline model (variants without the second decision and
       with the count at apply, run by hand, stop), block path cases
       read_end_sweep and read_end_queue.
   * - R32
     - The cycle of read_start and gap_valid was given as the third cycle
       of a job in one place and as job cycle 4 in another.
     - low
     - Both documents give job cycle 4.
     - Specification Section 5.5 and Microarchitecture Table 6.
   * - R33
     - The page FIFO sizing took the average link rate (10.2 us a page) and
       10 refresh cycles. Within a frame a page fills in 8.19 us and a
       refresh costs about 16 cycles, so the margin is 2.0, not 2.6.
     - low
     - Figures corrected. Two pages still suffice.
     - Microarchitecture Section 4.2.
   * - R34
     - read_slang takes every item of a case statement inside an initial
       block as matched, so the netlist's Ethernet header template ROM was
       wrong and every ARP and UDP header malformed, while the RTL passed.
     - high
     - The ROM is filled from a constant table that the front end
       evaluates. No case statement is used in an initial block.
     - Netlist smoke test and the Ethernet netlist comparison
       (tests/release/eth_compare.sh).
   * - R35
     - After an eth reset a request whose preamble starts in the first RXC
       cycle is lost, because the frame search waits for an idle cycle and
       the receive FIFO opens 9 RXC cycles after the release.
     - medium
     - The receive stream passes an eight-cycle delay line reset with the
       receive logic.
     - Ethernet unit testbench, registers group.
   * - R36
     - FLASH_PAGE keeps its contents over an eth reset, against its reset
       value of 0.
     - medium
     - A written flag per page word, cleared by the reset. An unwritten
       word reads zero.
     - Ethernet unit testbench registers group, management case eth_reset.
   * - R37
     - A FLASH_ADDRESS write queued behind a PROGRAM lands before the last
       address byte leaves, so the page is programmed 0x80 bytes away.
     - medium
     - FLASH_ADDRESS and FLASH_LENGTH writes give BUSY while a command
       runs.
     - Management cases address_race and update.
   * - R38
     - After an eth reset during an erase the flash is still busy and
       ignores a PROGRAM, which the updater then reports done.
     - medium
     - Every command first reads the flash status until the flash is idle.
     - Management case eth_reset.
   * - R39
     - ecpmulti aborts when given its golden-image option without a third
       image, and with a third image the golden image's next image points
       into the unused range.
     - medium
     - The image is built from one two-image run plus the jump record of a
       second run.
     - Flash image check (tests/flash), bad image three_images.
   * - R40
     - RGMII RXD and RX_CTL entered IDDRX1F without input delay while RXC
       passed the clock tree. Hold needed a tree under 0.553 ns against an
       assumed 1.0 to 2.0 ns, so the wrong nibble could be captured.
     - high
     - DELAYG of 66 steps on every RGMII data input, derived in
       Specification Section 11.5.
     - I/O budget tool (tools/io_budget.py), RGMII receive budget.
   * - R41
     - The flash clock was a LUT output routed across the die and MISO had
       no input register, so the MISO setup margin was -2.658 ns on one
       seed and positive on the others.
     - high
     - Flash clock from a register placed beside USRMCLK, MOSI and CS in
       output registers, MISO in an input register, sampled one cycle
       later.
     - I/O budget tool, flash budget; tests/flash and tests/mgmt.
   * - R42
     - The flash MOSI and CS budget had no setup or hold figures.
     - medium
     - Usual SPI NOR figures given as assumed values in Specification
       Section 11.6 and budgeted.
     - I/O budget tool.
   * - R43
     - nextpnr-ecp5 lists hold violations only and, with its smallest
       clock-to-output above every hold time in the database, cannot fail
       hold for a register-launched path, so its silence proves nothing.
     - medium
     - tools/hold_check.py computes the worst hold slack of every clock
       from the least routed delays, and the crossing check takes the
       hold of the register pairs at both corners.
     - Hold and crossing checks on every routed seed.
   * - R44
     - A bad or cut row 0 arriving while no block is written was not
       counted in SDRAM_ROWS_DROPPED.
     - low
     - Counted at the row's end or at the link loss.
     - Block path test, rows-dropped comparison (crc_error).
   * - R45
     - A lane whose data edge lies on the sampling point of the initial
       input delay never locks: the training is never steady, or is steady
       while the sync nibble is corrupt (top-level case link_skew_edge).
     - high
     - Until lock, each lane walks its delay down and settles only on
       training that holds across the walk, after stepping back into the
       span it has passed.
     - Top-level CI case link_skew_edge and the link receiver unit runs
       at 1,250 and 1,525 ps of skew.
   * - R46
     - A rule 2 abort while the tile reader is in its gain step leaves the
       gain calculation running, and the next read takes that result for
       its first tile, so the hit list is no longer bit-exact.
     - high
     - The tile reader stops the gain calculation when it leaves the gain
       step for the drain.
     - Block path case read_start_sweep.
   * - R47
     - An eth reset together with a core or sdram reset cleared the record
       closer, so a block cut by the other reset got no gap record.
     - medium
     - The record closer keeps its last block number and open block
       through an eth reset.
     - Record closer unit testbench. No top-level case resets all three.
   * - R48
     - An eth reset empties the record FIFO while the core goes on with the
       same block, so its block record vouches for hits that were dropped.
     - medium
     - The record FIFO's write side pulses wr_far_clear on every
       read-side reset, and the core replaces the block record of a block
       whose hit the FIFO took before the clear with a gap record of
       cause 6 (Specification, Section 10.2).
     - Top-level CI case reset_eth_hits (fails with the pulse tied low),
       the crossing unit testbench, and the Murphi variant
       async_fifo_clear_never.
   * - R49
     - A gap event taken by the descriptor cell but not yet by the core is
       lost in a core reset, and its block is reported with cause 6
       instead of its own cause.
     - low
     - Stated in Specification, Section 10.2. The tile reader does not
       offer the gap again.
     - Not covered.
   * - R50
     - In the reset-epoch handshake as first written, an answer could be
       taken at the first edge after the release, the epoch synchronizers
       could share the reset of the side, and no bound was given for the
       ready after a release.
     - low
     - No answer at the first edge, epoch and echo synchronizers without
       reset, and a bound of 10 own and 10 far cycles after the later
       release.
     - Murphi variants toggle_xfer_fresh_answer and
       toggle_xfer_sync_reset, and the crossing unit test's bound check.
   * - R51
     - RECONFIG while the field image runs loads the golden image, because
       the field image's next image is the golden one, so a new field
       image needs a second RECONFIG or a power cycle.
     - medium
     - None in the design. Documented in the interface document, Section
       2.6, as assumed device behaviour.
     - Flash image check of the next-image addresses.
   * - R52
     - The tile buffer testbench drove its writes in the time step of the
       rising edge, so a fill reached the reader after 5 edges instead of
       the 4 the test intends.
     - low
     - Writes driven on the falling edge. Every other testbench was
       checked for the same pattern (Verification, Section 7).
     - Tile buffer unit testbench.
   * - R53
     - During an sdram reset the normalizer's words in flight still reach
       the tile buffer, because its write enable follows a valid pipeline
       without reset while slot, row and word return to 0, so up to four
       words land in slot 0, row 0, word 0.
     - low
     - The normalizer's valid pipeline and the tile buffer write enable
       take the sdram reset.
     - Block path unit testbench, check "tile buffer after reset" (on
       the earlier RTL the sdram_reset case failed it with 4 writes).
   * - R54
     - The core's slot-return ready is never read, so a return offered
       while the transfer is busy or closed would be lost.
     - low
     - The core holds each slot return until the crossing takes it, with
       two returns waiting at most, in the order read. An sdram reset
       drops waiting returns with the tiles.
     - Search core bring-up run search_core_free_wait (acceptance
       delayed up to 20,000 cycles; the earlier core fails it), top-level
       cases reset_sdram_core and reset_sdram_held.
   * - R55
     - An eth reset after a block or gap record has left the record
       closer, but before its frame has left the card, loses that record.
       The closer has already counted the block as closed, so the block
       gets no closing record at all.
     - high
     - The packer reports each closing record sent 64 eth_clk cycles after
       its frame ends, or lost when its frame is discarded. The record
       closer keeps the last block delivered through the reset, and the
       blocks from the one after it are covered by one gap record of cause
       6 once the link is up again (R58). An eth reset that begins less
       than 512 ns after such a frame ends gives its block both records,
       and the host keeps the block record.
     - Record closer unit testbenches (random reports and resets, rule
       scenarios resume_reset and r59_held) and top-level CI case
       reset_eth_sent under the PHY model (block 0 had no closing record
       before the fix). The window of two records is covered by no test.
   * - R56
     - The SDRAM controller's write ready was taken by its port in the
       same cycle and crossed the placement region to the page FIFO load,
       so sdram_clk missed on seed 2 at eb44f99 (130.0 MHz, 7.69 ns).
     - medium
     - The controller's write ready comes from one register, and the port
       keeps a two-word output buffer filled from a registered ready, so
       no combinational path runs from the controller to the page FIFO.
     - SDRAM port unit testbench (controller stand-in with the earliest
       burst start, dropped pages, reset in a burst), block path unit
       testbench, full-size seeds 1 to 4 at cbb3407 (sdram_clk 142.2 to
       156.3 MHz).
   * - R57
     - The command handshake between an SDRAM port and its controller was
       combinational, and it was the worst sdram_clk path of seed 1 at
       cbb3407 (6.50 ns, placed within four tiles).
     - low
     - The port moves the command FIFO's head into offer registers and the
       controller's cmd_ready is a register loaded from the next state of
       its slot and refresh debt, so a command is taken two cycles after
       it lands. Assertions in the controller check that ready is never
       high with the slot full or a refresh owed.
     - SDRAM port (3 of 3) and controller (19 of 19) unit testbenches,
       block path testbench, full-size run runs/full_0e7b6c0 on seeds 1 to
       4.
   * - R58
     - After an eth reset the PHY renegotiates for seconds, but the
       transmitter sent record frames from the first cycles after the
       release, because nothing held records until the link was up. Those
       frames, the closer's replayed gaps among them, were lost on the
       wire and still reported sent, so blocks could end with no closing
       record. The same held for a link drop without a reset, and replays
       went to the reset DEST_IP and DEST_PORT.
     - high
     - Record frames leave only while the link is up: RXC present, the PHY
       out of reset and the in-band link bit, or the link bit of a 1 ms
       MDIO poll of the PHY's status register while no in-band status has
       been seen. A frame that would start with the link down is discarded
       whole and sets records_lost. While it is set, the packer discards its
       packets and reports their closing records lost and the record
       closer drops every record. When the link is up and the buffers are
       empty, one gap record of cause 7 (cause 6 after an eth reset)
       covers the blocks from the last one delivered. The search is never
       held back by the PHY. phy_reset_n is held 10 ms (assumed PHY
       figure), and the destination registers keep their values through an
       eth reset.
     - PHY model in the top-level testbench (drops frames in reset,
       renegotiation and link down, in-band status, MDIO status). CI cases
       reset_eth_hits, reset_eth_sent, link_drop_blocks and
       link_drop_short, and extended case link_drop_mdio; the four CI
       cases fail on the release 1.0 RTL and pass now.
   * - R59
     - If the first closing record after power-up, or after a sequence
       restart, is lost in an eth reset while the record closer still
       holds it, the closer has no last block yet, so no gap covers that
       block.
     - high
     - On the first record taken with no block number known, the closer
       sets its last block and its last block delivered to the record's
       number less one.
     - Record closer rule scenarios r59_held and r59_passed (block 5 had
       no closing record before the fix).
   * - R60
     - The record closer's kept state sampled inputs that change when the
       eth reset asserts asynchronously, so an assertion in the setup
       window of an append or a report could leave the list count wrong
       through every later reset.
     - medium
     - The closer and the packer's report logic take the eth reset through
       two eth_clk flops, so it asserts and releases synchronously, and
       the kept state ignores reports while it is asserted.
     - A top-level check in every case that the closer's reset asserts on
       an eth_clk edge after the reset request (fails on the release RTL
       in every eth-reset case). Rule scenario r60_sweep puts a reset in
       each of 194 cycles around an append and its report; a two-state
       simulation cannot show the setup-window fault itself.
   * - R61
     - The core's record counters counted what the record FIFO takes,
       including records an eth reset then drops, and counted a replaced
       block record as a gap. The closer's own gap records were counted
       nowhere, so the counters could not be reconciled with what the host
       receives.
     - medium
     - Every record counter is defined in the interface document.
       ETH_RECORDS_TAKEN, ETH_RECORDS_DISCARDED, ETH_FRAMES_DISCARDED and
       ETH_CLOSER_GAPS are added, and ETH_RECORDS_SENT = ETH_RECORDS_TAKEN
       + ETH_CLOSER_GAPS - ETH_RECORDS_DISCARDED with nothing in flight.
     - The counter balance and discard checks of the five record-path
       cases; planted faults (closer gap count tied to zero, resume
       dropping every record) caught by them.
   * - R62
     - A core reset while a fully searched block still has records in the
       record FIFO loses that block too, which Specification, Table 12 did
       not list. Its gap record of cause 6 comes from the record closer,
       so the records stay correct.
     - low
     - Table 12 names that block as well.
     - Not covered. No case was checked to reach it.
   * - R63
     - The core's mark of a block whose hits an eth reset dropped was not
       cleared when an sdram reset cut that block, so after a sequence
       restart onto the same number the new block's record would be
       replaced by a gap.
     - low
     - An sdram reset that cuts the open block clears the mark unless that
       block's record already waits in the core's two-entry output, and
       records formed before the cut no longer set it. Clearing at a
       record of another block would not help, because the restarted block
       carries the same number.
     - Search core bring-up run search_core_resets (outside CI). It fails
       2 checks with the core of 6f675b8 and 1 with either half of the fix
       left out.
   * - R64
     - A block record means every hit of its block was received only when
       no frame was lost on the wire, and no document told the host to
       check the packet sequence for that.
     - low
     - The interface document tells the host to check the packet sequence
       number before it trusts a block record, and the specification gives
       the window between a link drop and its detection, in which frames
       are lost on the wire.
     - Not applicable (document).
   * - R65
     - An eth reset while the record closer holds a closing record it has
       taken but not passed on, followed by a restarted sequence: the
       reset started no loss and no skip gap applies, so that block never
       got a closing record.
     - high
     - A record taken but not yet passed on when the reset comes starts a
       loss, with its block as the last one taken, and a restart among
       such records restarts the blocks delivered below it.
     - Record closer rule scenario r59_held_restart and the random
       testbench's reference (seeds 7 and 8 fail with the closer before
       the fix).
   * - R66
     - With the loss rules as first written, a sequence restart during a
       link outage made the loss gap run backwards: delivered = 100, block
       0 restarts, its frame is discarded, and the next record gives a gap
       from block 101 to 0 with a count of 2^32 - 99.
     - high
     - A restart, passed on or dropped, restarts the last block delivered
       at its own number, and the reports of closing records passed before
       it no longer move it. Blocks of the old sequence lost in the same
       outage are not covered, as for any restart.
     - Record closer random testbench with restarts among passed and
       dropped records, and a check that every gap count lies between 1
       and 2^27 - 1 (fails on seeds 5 to 8 without the fix).
   * - R67
     - nextpnr gives its eight fabric-capable global lines out in its own
       order and lets a clock-pin-only net take one. Promoting nine clock
       nets, it left core_clk with no line and no routing, without an
       error, and its timing report still passed core_clk. The bitstreams
       of release 1.0 leave the search core's registers unclocked on every
       seed.
     - high
     - The nine global buffers are instantiated in the RTL and nextpnr's
       promotion is turned off, so every clock that needs a fabric line
       gets one. pnr_report.py fails a run in which a global buffer's net
       has no routing.
     - Full-size run runs/full_0e7b6c0 (every global routed on every
       seed). The check fails on the release placement of seed 3.
   * - R68
     - Seed 1 routed in 50 to 80 minutes against 6 to 11 for the others:
       the eth reset's routes into slices that held the record closer's
       LUT RAM list and reset registers took 91 % of the traced routing
       time, because the RAM's write enable takes the slice's second LSR
       input.
     - medium
     - The closer's list is kept in registers. The release floorplan was
       not the cause.
     - runs/route_seed1/record.rst (trace), runs/full_0e7b6c0 (route
       times).
   * - R69
     - With the work queue at its threshold, a complete block is dropped
       unqueued and its device freed, so a row 0 arriving while the
       earlier read is still stalled takes that device under rule 1.
       Specification, Section 5.4 does not say how such a block counts,
       and SDRAM_BLOCKS_COMPLETE counts it although it is never searched.
     - low
     - None yet. Section 5.4 should count such a block as free, and the
       counters should be defined for it.
     - Block path case gap_queue_full (CI) and gap_queue_full_busy (by
       name, fails on the testbench's device model).
   * - R70
     - After the buffer manager's decision was registered, a read whose
       end falls in the apply cycle of a row 0 counts as read, so with the
       other device free the block goes to the other device, and under
       rule 2 its abort finds the reader idle and is not counted lost.
     - low
     - None. The choice follows the table at the apply cycle.
     - Block path cases read_end_sweep and read_end_queue, and the job
       pipeline model's choice check.
   * - R71
     - Power-up, rows 0 to 3 of block 5, an sdram reset, then block 6 with
       a bad row 1: the host received the gap of block 6 and nothing for
       block 5. The number of the block being written lived only in the
       buffer manager, which the reset clears, and the record closer
       started counting at its first record, so any block lost before the
       first record of the card's life (sdram, core or eth reset) was
       covered by nothing.
     - high
     - The buffer manager keeps the number of the first block started, or
       whose row 0 an sdram reset cut, in registers that only
       configuration clears, and sends it once over a transfer whose two
       sides take only the power-up reset. The closer starts its last
       block closed and last block delivered from it (Specification,
       Section 8.2).
     - Top-level cases first_block_k1, first_block_k12,
       first_block_header and first_block_skip (CI), which fail on the
       RTL before the fix, and the closer unit testbench's seven
       first-block scenarios, four of which fail on a closer that ignores
       the number. Top-level cases first_block_crc0 and first_block_cut0
       (CI) send a bad row 0 and a row 0 cut by a clock stop first, and
       fail on a buffer manager that keeps the number through a bad end
       or a link loss. first_block_core (CI) loses the first block to a
       core reset, so that only the closer covers it, and fails on a
       closer that ignores the number. first_block_stop0 and
       first_block_eth (CI) lose it to a clock stop and to an eth reset.
   * - R72
     - The sdram reset clears the buffer manager's decision flags and
       row_ok asynchronously, so registers without reset that sampled
       the end of a good row 0 at that edge could take it as bad and
       leave the first block uncovered.
     - low
     - The decision stage registers a good and a bad row-0 end apart,
       each kept register takes one flag that can only fall, the numbers
       load until their valid bit is set, and the reset is sampled
       through two flip-flops.
     - Block path cases first_<kind>_<delay> (CI, 90 cases): an sdram
       reset at every cycle from two words before to 30 cycles after the
       header or the end of the first row 0 (good, bad CRC, bad length,
       link down). They fail on a manager that drops the number at the
       reset (23 of 90). The setup-window fault itself is not shown,
       since a copy without the two-flop sampler passes them.
   * - R73
     - The status LEDs showed the forwarded clock, the receiver lock, a
       block being read and the core hold, none of them the signal of
       its bit in Table 20 of the Interfaces document, and the clock and
       reset plan drove them straight from four domains.
     - medium
     - Each LED is a ref_clk register fed by its Table 20 source: the
       receiver lock and the eth in-band link bit through sync_bits, a
       toggle per frame sent that ends in a block record held
       LED_HOLD_CYCLES (1 s), and the reset controller's requests. led[2]
       also needs the RXC monitor, since the in-band bit stands still
       when RXC stops.
     - Top-level cases leds_status and leds_events (CI), which check every
       LED against its reference level throughout the run, and each event
       against its bound in the Interfaces document, Section 5.2: reset
       requests, PLL unlocks, an eth reset, an RXC stop, a clock stop and
       retraining, and a block record sent or discarded. leds_status fails
       on the LED logic of release 1.0 (5 of 41 checks), and leds_events
       on each of six one-line faults in the LED path.
   * - R74
     - A second make full at a commit where a seed had missed a clock
       passed that seed: flow/pnr.sh returned 0 on a matching input
       checksum without reading the recorded exits, and wrote the
       checksum before tools/pnr_report.py ran.
     - medium
     - The outcome of nextpnr, ecppack and pnr_report.py is recorded with
       the checksum after the last check, a kept folder exits with it,
       and pnr_report.py runs again on every call.
     - tests/flow/run.sh (CI), with stand-ins for nextpnr and ecppack.
       Fails on the script of release 1.0.
   * - R75
     - The crossing check matched Table 11 rows by cell and direction
       only, so it reported first_block_xfer as the SDRAM snapshot and
       led_eth_sync as the reset requests, and listed their own rows as
       absent, without failing.
     - low
     - Rows of one cell and direction are told apart by a word of the
       row name in the instance name.
     - Crossing check unit case with two toggle_xfer rows (CI).
   * - R76
     - The Ethernet netlist comparison could not run on the current RTL.
       Verilator rejected its comparison of the unpacked byte_line of
       rgmii_rx with a packed net. Once built, the netlist, mapped with
       the 10 ms PHY reset and 1 ms poll, differed at its outputs from the
       RTL, which ran with the testbench's shortened ones, and the
       netlist's MDIO line had neither pull-up nor PHY.
     - medium
     - An unpacked array is compared as a stream of its elements in the
       order in which read_slang flattens it, the unit is mapped with the
       PHY parameters read from tb_top.sv, and the netlist's MDIO line has
       a pull-up and a copy of the PHY's management registers. make full
       runs the script.
     - tests/release/eth_compare.sh at 6d587cd: 0 output and 0 register
       differences over 394,853 cycles. Before the parameter fix it failed
       on phy_reset_n from cycle 1,730.
   * - R77
     - The eth resets of reset_eth_hits, reset_eth_sent and
       first_block_eth cut an MDC high phase (32 to 72 ns) in the instant
       they assert phy_reset_n, and the PHY's MDIO model printed a FAIL
       line that tb_top never counted, so a model error could not fail a
       case. first_block_core also covered its block 5 through the closer's
       first block number only while its reset stayed inside a window of
       at most 72 us, which nothing checked.
     - low
     - tb_top counts the MDIO model's errors as a check. The model skips,
       counts and logs its timing checks while the PHY is held in reset,
       because a PHY in reset ignores MDC (the card asserts phy_reset_n
       and clears MDC from the same eth reset). The case setting
       phy_closer_gap requires exactly one gap record issued by the closer
       itself for the block and no record of it taken.
     - first_block_eth, reset_eth_hits and reset_eth_sent (CI), which fail
       on a model that never sees the PHY reset; first_block_core (CI),
       which fails with its reset moved so that the sdram side covers the
       block.
   * - R78
     - Three port tables of the microarchitecture document, a table of the
       flash test notes and the two specification copies of the crossing
       check unit test were malformed reStructuredText, so docutils
       rendered them as error messages.
     - low
     - The tables were mended, and tools/doc_check.py parses every tracked
       .rst file and fails on any warning or error.
     - tests/unit/doc_check (CI), which fails on a fixed malformed table
       and on the microarchitecture document before the fix.

Table 2 lists the findings of the field upgrade's review (U1 to U5), of
its mask page protocol model (U6 to U12) and of its RTL, its unit
testbenches and its full-size runs (U13 to U17). The RTL of release 1.1 is
the design built with ``FIELD_UPGRADE`` set to 1.

.. list-table:: Table 2. Field upgrade findings
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - The PHY link drops for 10 s while record frames are held. The
       record FIFO fills within a block or two, the core stalls, and every
       83.9 ms another block is aborted, about 115 in all, each a gap
       event that must wait behind the stalled descriptors.
     - high
     - Record frames are not held. While the link is down they are
       discarded and counted, and one gap record of cause 7 covers the
       blocks when the link returns (R58). Interfaces, Section 6.3 gives
       what chain records show after a discard.
     - CI cases link_drop_blocks and link_drop_short (no cause 5, discard
       counter, exact gap); top-level case chain_link_drop (extended set)
       for chain records discarded with their block.
   * - U2
     - The host commits a mask with group 100 set and turns chaining on,
       then the sdram PLL loses lock. If the sdram side's mask copies kept
       their reset values, group 100 would enter tile 6's statistics while
       the host's readback shows the mask set.
     - high
     - The mask, its page name and the chaining settings are part of the
       settings copy, sent again after every sdram reset, and no block
       starts before the whole copy has arrived (Specification, Sections
       7.2 and 13.1).
     - Model test masked_group_hides_its_content; protocol model variant
       mask_pages_mask_not_resent; top-level case chain_sdram_mask (CI).
   * - U3
     - An eth reset while the core pushes hit 300 of block n makes the
       core replace block n's block record with a gap. Tables left alone
       by the reset would keep block n's entries, append block n+1's, and
       give block n+2 two equal candidates, one naming a chain across the
       lost block.
     - medium
     - The current table is emptied at every block's first hit and becomes
       the previous table only when the block record leaves the core as a
       block record. Every gap record, the replacement included, and every
       core or sdram reset empty both tables, and the first tile of block
       n waits until the matcher and the record FIFO are empty
       (Specification, Section 14.3, Table 21).
     - Model tests outcome_gaps_keep_or_empty_the_tables,
       chained_case_over_blocks and case chain_gap_restart; top-level
       cases chain_eth_reset (CI) and chain_core_reset (extended set).
   * - U4
     - A kept predecessor can be named only by the 31 start channels
       within chain_chan_tol of its prediction, so the plan's worst output
       of 262,144 chain records and its matcher time of 2.5 ms were wrong.
     - low
     - Restated with derivations: 31,744 chain records, 293,888 records,
       4,593 packets, 40.3 ms on the wire; 556,032 matcher cycles, 4.6 ms
       (Specification, Section 14.5, Table 23).
     - Model tests worst_chain_records_at_full_size and
       worst_chain_records_at_4096_channels. The full-length run with
       chaining on has not been made.
   * - U5
     - The channelizer restarts its sequence at a block boundary, so block
       0 follows block 1 with no number between them and a chain would
       continue backwards. At the 2^27 wrap a literal rule cuts live
       chains and the chain length goes negative.
     - low
     - Block n continues only block n-1 with n = (n-1) + 1 modulo 2^27,
       and the chain length is taken modulo 2^27 (Specification, Section
       14.2).
     - Model test chain_adjacency_across_the_wrap and case
       chain_gap_restart; top-level case chain_wrap_gap (CI), with the
       2^27 wrap, a restart and a block lost with cause 1.
   * - U6
     - The settings word is taken when it arrives and the copy runs after
       it, so the eth side sees the transfer end mid-copy, and two commits
       later the page still being copied is rewritten.
     - high
     - The sdram side takes the word only in the cycle its copy of the
       named page ends (D24), in mask_store.
     - Protocol model variant mask_pages_take_at_arrival (make model),
       Buffer Handoff Protocol Model, Section 10.
   * - U7
     - The settings register loads when the word arrives, so a row 0
       during the copy gets no mask, or one commit's settings with the
       previous commit's mask.
     - high
     - The settings register, its valid flag and the current copy index
       load at the edge that takes the word (D25), in mask_store.
     - Protocol model variant mask_pages_settings_at_arrival (make model),
       Buffer Handoff Protocol Model, Section 10.
   * - U8
     - A commit writes the page other than the newest commit's, so a
       second commit during one transfer rewrites the page in flight.
     - high
     - A commit writes the page that the last offered word did not name
       (D23), in reg_bank.
     - Protocol model variant mask_pages_other_than_newest (make model),
       Buffer Handoff Protocol Model, Section 10.
   * - U9
     - The word is offered in the commit cycle, as release 1.0 does for
       the settings, so the sdram side copies a page still being written.
     - high
     - A commit's word is offered only after its page write ends, and the
       register bus holds a commit while a page write runs (D26, D27), in
       reg_bank.
     - Protocol model variant mask_pages_offer_at_commit (make model),
       Buffer Handoff Protocol Model, Section 10.
   * - U10
     - An eth reset falls between a page write and the end of its
       handshake, and the reset mask is written into the page that the
       sdram side still copies.
     - high
     - After an eth reset the page writer starts only once the cell's
       source side has been ready since the reset, and the first word
       names an all-zero page (D28), in reg_bank.
     - Protocol model variant mask_pages_write_before_up (make model),
       Buffer Handoff Protocol Model, Section 10.
   * - U11
     - An arriving copy goes into any copy other than the current one and
       overwrites the copy of a block in flight.
     - high
     - A word is copied only into a copy that is neither current nor held
       by a device (D33). mask_store keeps four copies, so one is always
       free and the wait of D33 is not built.
     - Protocol model variant mask_pages_any_free_copy (make model),
       Buffer Handoff Protocol Model, Section 10.
   * - U12
     - The resend after an sdram reset is taken from the reset
       controller's status, so an offer made before the cell sees the
       request is withdrawn and the newest commit is never sent.
     - low
     - The resend is marked when the eth half of the settings cell sees
       the sdram request (D31). reg_bank holds the resend flag while the
       reset controller reports the sdram domain in reset instead, because
       the cell does not show that edge (U15).
     - Protocol model variant mask_pages_resend_on_release (make model),
       Buffer Handoff Protocol Model, Section 10.
   * - U13
     - A row 0 samples the settings register two edges after its
       ROW_START, but the buffer manager applies it up to 26 cycles after
       the row event. A word taken in that window makes its copy current,
       and the next word, arriving about 8 cycles later, can start its
       copy into the copy that the pending row 0 is about to take, which
       is then neither current nor held. That block would be normalized
       with a part-overwritten mask.
     - high
     - mask_store starts no copy within 32 sdram_clk cycles of a take
       (Specification, Section 13.1).
     - mask_store flags a copy written while current or held in
       simulation, and the block path check of the mask copies (CI) fails
       on a store that ignores a held copy. No test reaches the 26-cycle
       window itself.
   * - U14
     - The plan's single dual-clock DP16KD for the mask pages cannot give
       a 32-bit port on each side, because a port used from both sides is
       at most 18 bits wide.
     - low
     - mask_pages splits each word over two DP16KD.
     - Synthesis and packing of release 1.1 (CI); tests/unit/mask_handoff
       (CI), page contents seen from the sdram side.
   * - U15
     - D31 needs the edge at which the eth half of the settings cell sees
       the sdram request, and toggle_xfer does not show it.
     - low
     - The resend flag is held set while the reset controller reports the
       sdram domain in reset, at least 32 ref_clk cycles against a skew of
       about three eth_clk cycles between the two synchronizers. A small
       dependence on timing remains.
     - tests/unit/mask_handoff S23 runs (CI); top-level case
       chain_sdram_mask (CI).
   * - U16
     - After an eth reset the first page write waits for the settings
       cell's reset handshake (D28). If the sdram domain is held in reset
       with its clock stopped, a COMMIT is never answered and the register
       bus waits with it, so the host cannot read the status registers
       until the sdram domain comes up.
     - medium
     - None yet. The Interfaces document, Section 6.1, states the wait.
     - No test.
   * - U17
     - In the first full-size runs of release 1.1 eth_clk missed on all
       four seeds (120.22 to 123.23 MHz). The record closer's chain record
       decode sat behind the record FIFO's block RAM output (4.10 ns
       clock to output), four LUT levels into ``closer.target``.
     - medium
     - At FIELD_UPGRADE = 1 a stream stage registers the record FIFO
       output ahead of the closer, and resets with it, so it acts as one
       more entry of the closer's input.
     - Full-size runs of release 1.1 at 7b46391 on four seeds, eth_clk
       138.70 to 150.67 MHz; top-level cases chain_eth_reset,
       chain_link_drop and reset_eth_hits@upgrade.
   * - U18
     - An sdram reset while a block record is inside the chain matcher
       drops it with the matcher's contents, a wider window than the
       record output of release 1.0.
     - low
     - Accepted. Table 21 of the Specification empties the matcher at the
       core's hold, and the record closer covers the block with a gap
       record of cause 6.
     - No case places the reset while a block record is inside the
       matcher.
