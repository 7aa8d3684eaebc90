==================================
Buffer Handoff Protocol Model
==================================

1 Design
========

The ownership of the two SDRAM devices and of the two tile-buffer slots, and
the crossing cells that carry it between the sdram and core domains, are
checked with five Murphi models. ``model/protocol/run.sh`` compiles each
model with rumur and reports every check. The message model was written
before the RTL. The two register-level cell models, the present form of
handoff.m and pipeline.m follow the RTL as built, and the cell models
carried the reset epoch of D15 before it went into the RTL. A sixth model,
mask_pages.m, checks the mask pages of the field upgrade before their RTL
(Section 10).

Table 1 lists the models.

===============  ==============================================================
Model            Content
===============  ==============================================================
toggle_xfer.m    the ``toggle_xfer`` cell register by register: request,
                 reset epoch and echo, fresh, cleared and up flags, toggle
                 and data register of each side, and a two-flop synchronizer
                 for each crossing bit in each direction. The level
                 acknowledge of the first RTL is kept as a variant
async_fifo.m     the same for the pointer handshake of ``async_fifo`` at
                 depth 2, with gray pointers, full and empty flags, the
                 output register and the RAM
crossing.m       one toggle cell at the level of the first plan, with an
                 isolation level around each reset
handoff.m        the buffer manager, the tile reader, the search core and the
                 record closer at message level, with the link events, the
                 sdram and core resets, the core's own view of the sdram
                 reset and both toggle crossings between them
pipeline.m       the buffer manager's seven-cycle jobs with the device table
                 and the work queue, cycle by cycle on sdram_clk, with the
                 tile reader and the block writer as free inputs (Section 9)
mask_pages.m     the two mask pages between the eth and sdram domains, the
                 page writer, the settings cell at message level, the
                 sdram-side copies and the blocks that hold them (Section 10)
===============  ==============================================================

In the two cell models each side's clock edge is one rule, so the clocks
run at any ratio and either can stop for any time. At an edge the first
flop of a crossing bit takes the far register, or the other value when that
register changed since the previous edge. Every crossing bit therefore has
its own delay of two or three edges. Each reset is asserted at any time,
also during a handshake of either side, except where Section 5 says
otherwise, and is released at any later time, including before a single
edge of its own clock. While a side is held in reset, its clock can go on
clocking the epoch register and the epoch and echo synchronizers, which
have no reset. Power-up starts with both resets asserted, the toggles,
pointers, echoes and RAM holding any value, and the epoch synchronizers
agreeing with the far registers.

In handoff.m each toggle crossing is a one-place channel. An offer made
before a hold can still be taken by a destination that has not seen the
hold, and is otherwise withdrawn. The two cell models check that the cells
behave so (Section 6).

2 Sizes
=======

The sizes are the smallest at which requests collide. Table 2 gives them
for the runs of handoff.m.

======================  ===============  ===============  ===============
Quantity                traffic          sdram resets     core resets
======================  ===============  ===============  ===============
Block numbers           3 (0 to 2)       2 (0 and 1)      2
Rows per block          2 (row 0, 31)    2                2
Tiles per block         2                2                2
Devices, slots          2, 2             2, 2             2, 2
Work queue entries      3                3                3
Record FIFO entries     1                1                1
Domain resets           none             sdram            core
Link events             all (Note 1)     in order,        in order,
                                         restart, loss    restart, loss
======================  ===============  ===============  ===============

Note 1: in order, bad CRC or length, row 0 or row 31 of the next block
mid-block, a jump over one block, restart, repeated row 31 and link loss.
A restart goes to block 0 from any block.

Gap events are queued only while the queue is empty, the model's counterpart
of the RTL's refusal at 28 of 32 entries, so that a row can still add two
gap entries and both devices their read entries. With two block numbers no
jump forward is possible, so the buffer manager's cause 3 count and the
core's jump check only take part in the traffic run.

Table 3 gives the sizes of the cell models.

=================  =============================  ==========================
Quantity           toggle_xfer.m                  async_fifo.m
=================  =============================  ==========================
Crossing bits      4 each way (req, toggle,       5 each way (req, 2 gray
                   epoch, echo)                   bits, epoch, echo)
Words in flight    1                              3 (2 in RAM, 1 output)
Word numbers       2                              4
Start states       32 (both toggles, data, both   64 (both pointers, both
                   echoes)                        echoes)
Resets             any number                     one after power-up, or
                                                  one on each side from an
                                                  empty start
=================  =============================  ==========================

In the level-acknowledge variants the ack crosses instead of the epoch and
echo. Both epochs start at 0, because inverting one side's epoch together
with every copy of it on the far side changes no decision. The level output
``wr_level`` of the FIFO only reports and is left out.

3 Properties
============

Every model stops on the first violation. Table 4 lists what is checked.

============  ==================================================================
Class         Check
============  ==================================================================
Ownership     a device is never written while a read of it runs or a read
              burst is in flight. A slot is never filled while the core holds
              it, and the core never reads a slot the buffer manager holds
              free outside the sdram reset that freed it. Once an sdram reset
              has ended, the core holds no tile or gap event taken before it.
              The work queue never overflows
Data          the slot holds the block, tile and sequence that the descriptor
              names. No descriptor offered before an sdram reset is taken
              after the reset ends. Tiles of a block arrive in order from tile
              0, and a gap event closes only the block that is open. A cell
              delivers the word it accepted
Order         every block number ends in hit records and one block record, or
              is covered by exactly one gap record, in order within one
              sequence, and hit records of a block leave only before its
              closing record
Transfers     no transfer is created by a reset or duplicated, an accepted
              word is delivered unless a reset of either side comes before the
              destination sees it, and none is delivered after the
              destination has seen such a reset. Nothing is offered while the
              source side is in reset, and nothing is valid while the
              destination side is in reset. The FIFO's writer takes no word
              that will be delivered before wr_far_clear has told it of the
              words a read reset dropped
Progress      once resets stop, every cell delivers what it accepted and
              becomes ready again. From every state of handoff.m the core can
              reach a search again. Rows are taken without a wait state, so
              the link can always deliver the next row
============  ==================================================================

Progress is a liveness property (every state can reach a state where it
holds). In handoff.m it is a rumur liveness property. In the cell models a
rule drains every reachable state with both resets released. It takes
edges of the two sides in turn, with no bit missed, nothing offered and
every word taken, and asserts "cell stuck" or "fifo stuck" unless the
source is ready with every word delivered or excused by a reset within 12
edges of each side (16 for the FIFO), then puts the state back. The drained
path is one the cell can take, so the assertion shows the property. The
rumur liveness check of the earlier cell models needed more time than the
whole run.

4 Results
=========

The command is ``model/protocol/run.sh`` (``make model``). It exits non-zero
on any violation, a missing tool, a failed compile or a run past the budget
of 300 s, and prints "N passed, N failed". A variant that must fail passes
only when it stops on the named violation. The verifiers are generated and
compiled three at a time, without a counterexample trace, which takes about
a third off each compile. A trace is made by hand with
``--counterexample-trace full``. The variants then run three at a time on
one thread each, because the violation that a multithreaded search meets
first changes from run to run, and the passing checks one at a time on
three threads. The planted faults of Tables 6 and 27 are built and run
only with ``MODEL_PLANTED=1``, and then need a budget above 300 s, set
with ``MODEL_BUDGET`` (900 s in Section 10.4).

Before commit e9c17a1 the variants ran one at a time after the passing
checks and the verifiers carried traces, and before commit 247b435 every
make model ran the planted faults. Table 5 gives the run of commit
31e09f6, made in that way on a shared machine with a load of 20 to 30. It
took 245 s, 62 s of them for the 39 compiles, and reported 39 passed, 0
failed. The verifier times are rounded to the second, and the planted
faults of Table 6 are left out of Table 5.

=========================  ==========  ========  ===========================================
Check                      States      Verifier  Outcome
=========================  ==========  ========  ===========================================
crossing                   426         < 1 s     no error
crossing_as_written        137         < 1 s     stops on "transfer lost" (F1)
crossing_early_accept      42          < 1 s     stops on "phantom or stale transfer"
crossing_no_isolation      59          < 1 s     stops on "transfer lost"
crossing_keep_and_echo     560         < 1 s     no error
toggle_xfer                767,230     32 s      no error, resets overlapping (D15)
toggle_xfer_as_built       7,067       < 1 s     stops on "stale transfer delivered after a
                                                 reset" (F6)
toggle_xfer_overlap        70,399      6 s       stops on "stale transfer delivered after a
                                                 reset" (F7)
async_fifo                 567,990     38 s      no error, one reset after power-up,
                                                 overlapping (D15)
async_fifo_both_resets     1,155,324   32 s      no error, one reset of each side from an
                                                 empty start, no drain, every cover met
async_fifo_as_built        30,795      7 s       stops on "stale or phantom word after a
                                                 reset" (F6)
handoff_traffic            842,926     10 s      no error
handoff_sdram_resets       218,424     3 s       no error
handoff_core_resets        2,701,522   30 s      no error
handoff_cell_as_written    17,731      1 s       stops on "tile of a block that was never
                                                 opened"
handoff_gap_in_core        190,899     1 s       stops on "record of another block while a
                                                 block is open" (F2)
handoff_queue_as_built     2,039       < 1 s     stops on "work queue overflow" (F8)
pipeline                   383,675     3 s       no error (Section 9)
pipeline_pop_as_planned    42,441      1 s       stops on "both devices marked as read"
                                                 (F10)
=========================  ==========  ========  ===========================================

The sdram reset run has fewer states than before the flush (496,312 at
commit 4beb30e), because no tile outlives the reset. The core reset run
has more (2,646,910), because the tile reader no longer waits for a slot
return still in flight from before a reset.

The as-built and overlap variants are the level-acknowledge forms of the
cells, toggle_xfer_as_built and async_fifo_as_built without D11 and with the
resets apart, toggle_xfer_overlap with D11 and the resets overlapping.

Each property of the cell models, and each property of handoff.m about the
core's tiles at an sdram reset, has a planted fault in run.sh. Table 6
lists them. The toggle_xfer faults run with the epoch and the resets apart,
the async_fifo faults with the epoch, one reset and a start with both
sides live and empty (START_IDLE), and the handoff faults with sdram
resets only, which keeps each under 6 s. Every one stopped on its
violation in the run of Table 5, and again in the run with
``MODEL_PLANTED=1`` of Section 10.4.

==========================  ===================================  ====================================
Check                       Fault                                Stops on
==========================  ===================================  ====================================
toggle_xfer_toggle_kept     source toggle not cleared            "transfer created by a reset"
toggle_xfer_unpaced         ready ignores the returned toggle    "accepted transfer lost"
toggle_xfer_no_flip         destination toggle not flipped       "transfer duplicated"
toggle_xfer_data_unheld     data register loads on every offer   "delivered data is not the accepted
                                                                 word"
toggle_xfer_up_kept         dst_up without asynchronous reset    "valid while the destination is in
                                                                 reset"
toggle_xfer_ready_reset     src_ready ignores src_up             "ready while the source is in reset"
toggle_xfer_req_stuck       src_req never falls                  "cell stuck"
toggle_xfer_epoch_kept      source epoch never inverted          "transfer duplicated"
toggle_xfer_fresh_answer    source takes an answer at its first  "transfer duplicated"
                            edge after release
toggle_xfer_sync_reset      source epoch and echo synchronizers  "transfer duplicated"
                            reset with the source
async_fifo_pointer_kept     write pointer not cleared            "stale or phantom word after a
                                                                 reset"
async_fifo_full_never       full flag never set                  "word written over one not yet read"
async_fifo_stuck_pointer    read pointer not advanced            "word duplicated"
async_fifo_fetch_over       fetch over an output word not taken  "pushed word lost"
async_fifo_valid_reset      rd_valid without asynchronous reset  "valid while the reader is in reset"
async_fifo_ready_unheld     wr_ready ignores far_req             "ready while a reset is seen"
async_fifo_req_stuck        wr_req never falls                   "fifo stuck"
async_fifo_clear_never      wr_far_clear never raised            "word accepted before a read reset
                                                                 was signalled"
handoff_tiles_kept          core keeps its tiles over an sdram   "core reads a slot the buffer manager
                            reset (F9)                           holds free"
handoff_short_reset         sdram reset may end before the core  "core reads a slot the buffer manager
                            sees it                              holds free"
handoff_return_kept         a searched tile whose slot is not    "event of before an sdram reset kept
                            yet returned survives the flush      after it"
==========================  ===================================  ====================================

The work queue overflow of handoff.m is caught by handoff_queue_as_built,
which is the RTL as built (F8). Setting GAP_BELOW to 4, so that no gap
event is ever refused, made the traffic run stop on "work queue overflow"
after 187 states. With rumur removed from the path, an earlier form of
run.sh printed "missing tool: rumur" and exit 1, and a budget of 25 s
failed every check it could not finish.

Some runs are left out of run.sh to keep the budget. They were run once by
hand, and Table 7 gives them.

====================================  ===========  ========  ==================================
Run                                   States       Verifier  Outcome
====================================  ===========  ========  ==================================
handoff, sdram and core resets        6,153,062    140 s     no error
alone or overlapping
handoff, both resets, EARLY_ACCEPT    6,219,726    135 s     no error
async_fifo, two resets from           1,925,962    372 s     no error
power-up (EPOCH)
async_fifo, two resets from an        1,475,099    246 s     no error
empty start (EPOCH, START_IDLE)
async_fifo with 8 word numbers,       652,062      79 s      no error
level acknowledge
async_fifo, any number of resets      5,706,777    352 s     no error
overlapping (EPOCH)
async_fifo, resets apart (EPOCH,      595,531      36 s      no error
APART)
async_fifo, resets overlapping,       104,654      18 s      stops on "fifo stuck" (F7)
level acknowledge (LIVE_AFTER_ACK)
toggle_xfer, echo copied at every     1,829,525    68 s      no error
edge (ECHO_UNGATED)
====================================  ===========  ========  ==================================

The two handoff rows are runs of handoff.m as of commit 5d231d4, the first
on two threads and the second on one. The next two are runs of
async_fifo.m as of commit d076f3d on one thread, with the progress drain,
which async_fifo_both_resets leaves out. These four ran on a shared
machine with a load of 30 to 40. The run with 8 word numbers is from
commit 2f01034, before the epoch, and was not run again. The other four
rows are runs of the models of commit 411decc with the constants named,
on three threads except for the level-acknowledge run, which used one.

5 Decisions
===========

The architecture and the specification leave the following open. Table 8
gives the choice made in the models. D1 to D10 were made before the RTL,
D5 to D7 now state what the RTL does where it differs, and D15 was made in
the cell models before the RTL took it. D13 no longer applies.

====  ==========================================================================
No.   Decision
====  ==========================================================================
D1    A block is row 0 and row 31. A fault of a middle row ends the block the
      same way as a fault of row 31, so middle rows are left out.
D2    A row 0 whose block number equals the block being written (a restart
      from block 0 to block 0) ends that block as lost and starts a new one.
D3    A row 0 takes a device at its header. A bad row 0 can therefore still
      abort a search or drop a complete block, and its own block is left to
      the skip rules.
D4    A link-domain reset is seen by the sdram side as a link loss.
D5    The tile reader sees a core reset through the synchronized reset
      request, apart from the descriptor cell. It frees both slots, withdraws
      a tile descriptor it still offers, and ends the read in progress, and
      any read it starts while the request is seen, as a gap with cause 6.
      A gap descriptor in its register survives. Other complete blocks stay
      queued.
D6    The core sees the sdram reset request through a synchronizer of its
      own, apart from both cells, and holds its queues and search in reset
      while it sees the request. Every tile and gap event it holds is
      dropped without a slot return, and no descriptor is taken meanwhile.
      A record already formed and the block after the last event are kept
      (F9).
D7    Complete blocks and gap events wait in one ordered queue without
      merging. The gap of an aborted read is sent by the tile reader ahead of
      the queue, and rule 3 turns the dropped block's read entry into a gap
      entry in place.
D8    Every reset lasts until each synchronizer between the two domains has
      settled. A core reset request lasts until the tile reader sees it, and
      an sdram reset request until the core sees it (32 ref_clk cycles
      against three cycles of either clock). The reader sees the request
      fall before the descriptor cell finishes its handshake. The core sees
      the end of an sdram reset before or after the descriptor cell does.
D9    The settings crossing is the same cell. In handoff.m the settings
      arrive at some time after an sdram reset, and a row 0 that comes
      earlier starts no block.
D10   The checker tells sequences apart by a one-bit era, so a second restart
      waits until the sequence before the current one has left the system.
D11   A side becomes live one own cycle after its far request is seen
      low, through a register that holds the far request of the previous
      edge. Without it the level-acknowledge cells stop on F6.
D12   The level-acknowledge cells pass only with the resets of the two
      sides kept apart (APART). A reset is asserted only while both sides
      are live, or again on a side whose own request is still high while
      the far request is low. Without this they stop on F7. The epoch cells
      of D15 need no such rule, and APART now serves only the faster runs
      of the planted faults and of Table 7.
D13   Withdrawn. The earlier models let no slot be filled after an sdram
      reset until the core had returned every tile it took before the
      reset, which held only by timing and fails when the record path
      stalls the core (F9). The tile reader has no such wait, and with D6
      the core holds no tile by the time the reader is out of reset.
D14   A complete block that finds the work queue full is lost with its
      device freed, and the record closer reports it. This is the fix of F8
      assumed by the passing runs.
D15   The request of the reset handshake is answered by an echo of a
      one-bit reset epoch, not by a level acknowledge. A side copies the far
      epoch into its echo at every edge at which it sees the far request,
      and clears its half at the same edge. During its reset and at the
      first edge after it, a side inverts its epoch whenever the far echo
      seen equals it. From the second edge on, the request is answered when
      the far echo seen equals the epoch. The epoch, the echo and their
      synchronizers have no reset. The acknowledge no longer crosses.
====  ==========================================================================

6 Findings
==========

F1 to F5 were found before the RTL, and their fixes are in the RTL. F6 to
F9 were found in the RTL as built. Each failing form is kept in run.sh as a
variant that must fail.

F1, crossing cell reload. The cell rule of the first plan let each side
load the far toggle when it reopened, and the first transfer after a reset
could vanish. The implemented cells do not reload. Both halves clear their
toggles or pointers in the reset handshake, the far side goes live before
the reset side, and the reset side offers only once it is up, so an offer
in its first cycle finds the far toggle already clear. toggle_xfer and
async_fifo check "accepted transfer lost" and pass with D11 and D12, and the
as-built variants stop on F6 and never on a loss. F1 does not apply to the
implemented cells.

F2, skipped block numbers. A core reset after the last tile of a block was
handed over left the block without a closing record. The record closer in
the eth domain now keeps the last closed block and the open block, and
closes both cases with cause 6. The core keeps its own check on its
descriptors as well.

F3, hits before a gap record. An abort or a reset after some tiles of a
block were searched gives hit records followed by a gap record for the same
block. Hit records of a block count only when its block record follows.

F4, abort during a read burst. The first plan let the block writer wait
for a reply from the tile reader before its first write to the device of an
aborted search. The RTL has no such handshake. The tile reader offers no
read command after the cycle of ``read_abort``, and each device has one
command hop, which carries read and write commands in the order they were
sent. A read burst sent before the abort is therefore executed ahead of the
first write of the new block, whose command is sent only when its first
page is in the page FIFO (Microarchitecture and Units, Section 4.2). The
data of that burst return to the reader during its drain.

F5, job queue depth. While the core stalls, gap events and complete blocks
pile up, and no fixed depth is enough. The RTL refuses gap events near full
and relies on the record closer. F8 shows that this is not enough.

F6, toggle and pointer order at a reset (toggle_xfer_as_built,
async_fifo_as_built). The side that was reset clears its toggle one own
cycle before its request falls. Both change between two edges of a slower
far clock, the far side's toggle synchronizer takes the old value while its
request synchronizer takes the new one, and the far side is live for one
cycle with the old toggle. It needs a source toggle of 1 at the reset. A
word still pending is then delivered after the reset (stale), and a word
already taken is taken a second time.
In async_fifo the reader computes rd_empty from the write pointer of before
the reset and reads an old word. The routed-delay bound of Drift-Search
Backend Specification, Section 9.2 (the period of the faster clock) is just
enough to keep the toggle ahead of the request, with no margin for clock
skew or for a first flop that resolves late. The change of D11 removes the
dependence on the bound, and both cell models pass with it.

F7, stale acknowledge (toggle_xfer_overlap). A reset that falls in the
few cycles after the previous handshake of its side, while the far ack is
still high, or a reset of one side during the far side's handshake, sees
that stale ack as the answer to its new request. The side clears and
reopens before the far side has cleared its half. A word accepted while the
far side was in reset is then delivered after that reset, or delivered
twice. In async_fifo the reader can miss the write reset altogether, and
the drain of Section 3 then finds the pushed words owed for ever (Table 7).
Both resets come from host requests, from lock losses in any order or from
the rgmii_rx reset, which the reset controller does not order.

D15 is the fix. An echo that matches can only come from an edge at which
the far side saw the request after the reset began, and cleared its half
there. Both cell models pass with it and no limit on the resets of
toggle_xfer.m. async_fifo.m passes with one reset after power-up and with
the resets apart, and the run with any number of overlapping resets is in
Table 7. Three planted faults of the epoch are caught (Table 6). An echo
that follows the far epoch at every edge, without the far request, also
passes, because in the model the request is seen within one edge of the
epoch. The RTL keeps the gate, so the argument does not rest on that
bound.

In RTL simulation the window is open without any skew when the source
clock is about three times slower than the destination clock. The
crossing-cell unit testbench resets one side again 0 to 6 of its cycles
after its request falls (S10). With the level acknowledge of commit 43557c1
its runs 35, 37 and 38 (source 10 or 9 ns, destination 3 ns) deliver items
twice, and with D15 all 21 runs pass. The status snapshot unit test, which
was listed as showing F7, never met it. Its failure was a snapshot that was
already crossing when a source reset shorter than one destination cycle
began, which the cell cannot hold back. The test now allows that case, and
the level-acknowledge cells pass it as well.

F8, work queue overflow (handoff_queue_as_built). While the core stalls,
each new row 0 meets two complete blocks, and rule 3 turns the older read
entry into a gap entry in place, while the new block adds a read entry when
it completes. The refusal counts only new gap events, so the queue grows by
one entry per block. The 32 entries fill after about 30 blocks, 2.5 s of
stall, which an eth reset with PHY renegotiation exceeds (Drift-Search Backend
Specification, Section 10.2). The buffer manager's overflow message then
fires, and in hardware the tail overwrites waiting entries. D14 is the fix
the passing runs use.

F9, core tiles across an sdram reset (handoff_tiles_kept). The first
search core had no view of the sdram reset and searched every tile it
held, returning the slots to the tile reader after the reset. The earlier
models passed only with D13, on the argument that the SDRAM initialization
and a whole block come before any slot is filled. The reader in fact
refills both slots with the first block completed after the reset, and a
record path that holds the core for longer than a block lets it overwrite
a tile that the core still reads. The core's late slot return then frees a
slot that holds a tile not yet searched. Without D13, a core that keeps
its tiles stops on "core reads a slot the buffer manager holds free".

The fix is D6. The passing runs check that the core holds nothing from
before the reset once the reset has ended ("event of before an sdram reset
kept after it"), and exempt a tile taken before the reset from the slot
ownership check only while the sdram domain is in reset. This rests on the reset lasting until the
core has seen it (D8). handoff_short_reset lets the sdram reset end first
and stops on the slot check, and handoff_return_kept keeps a searched tile
whose slot is not yet returned over the flush and stops on the held-event
check.

A cell that accepts a descriptor while its side sees the far reset
(EARLY_ACCEPT, S3) no longer changes any outcome in handoff.m. Whatever
the core takes before it sees an sdram reset is dropped with its queues,
and the old offer has been withdrawn by the time the core takes
descriptors again. The variant was run by hand (Table 7) and left out of
run.sh. crossing_early_accept still stops on it at the cell level.

The descriptor epoch is not needed for correctness. handoff.m passes with
no epoch compare in the core, because the cell keeps every stale descriptor
out (D11, D15).

7 Scenarios for the Testbenches
===============================

Each counterexample is restated below at full size. Rows are the link rows
of the block named, resets are requested through RESET_REQUEST, and the
SDRAM model must flag any write to a device during its read in every
scenario. S9 and S10 belong to the crossing-cell unit testbench. Its skew
builds take a synchronizer model that keeps a changed bit at its old value
for one more edge at random, because a zero-delay simulation never
separates the bits.

S1 (F1, crossing_as_written). Commit threshold 3000 (generation 1). Reset
the eth domain alone at row 25 of block 4, when the records of block 3 have
left. On release the eth side resends its settings (threshold 2200,
generation 0) in its first cycle. Expected: block 4 carries generation 1,
and the first block whose row 0 arrives after the eth domain is ready
carries generation 0 in its hit and block records.

S2 (crossing_no_isolation). Request an sdram reset 0 to 8 sdram_clk cycles
after the descriptor toggle of tile 1 of block 2 changes, once after an odd
and once after an even number of handovers. Expected: tile 1 of block 2 is
searched at most once, block 2 and the block being written get gap records
with cause 6, no hit record of block 2 follows them, and the first block
whose row 0 arrives after the sdram domain is ready is searched in full.

S3 (crossing_early_accept). Request an sdram reset
while tile 5 of block 2 is searched, so that the descriptor of tile 6 is
offered and not yet taken. Expected: no hit record with a start channel in
tile 6 of block 2, one gap record with cause 6 for block 2 after its hits,
and no search of a slot after the reset ends until a new descriptor
arrives.

S4 (F2, handoff_gap_in_core). Blocks 0 and 1 arrive in order, with a bad CRC
in row 12 of block 1. Request a core reset while block 0 is searched, once
at tile 100 and once during the search of tile 255. Expected in both: the
hit records of block 0 sent before the reset, one gap record for block 0
with cause 6 and count 1, one gap record for block 1 with cause 1, then
block 2 searched in full.

S5 (handoff_cell_as_written). In the crossing-cell unit testbench, release
the source reset and offer in the first source cycle while the
destination's synchronizer still shows the reset. Expected: the word
arrives exactly once.

S6 (F3, F4). Reset the eth domain alone at row 20 of block 1 with the PHY
model taking 200 ms to renegotiate. Expected: block 1 gets the hit records
already sent and then one gap record with cause 5, every later block its
hits and block record or one gap record, in block order, and the first
block whose row 0 arrives after the link is up is searched in full. Under a
rule 2 abort, every read command that the tile reader sent before
``read_abort`` must reach the device before the first write command of the
new block. The block path testbench flags any write command to a device
while read commands of its last read are still on their way, in every case.
The cases with a rule 2 abort (search_abort, both_complete, read_end_queue)
reach that check with the abort at no chosen point of a burst.

S7 (F4). In the block path testbench, hold both devices complete and sweep
the row 0 header from 4 cycles before to 4 cycles after the job that starts
a read, and again around the end of a read. Expected: no write command to a
device with a read in progress, and no cause 5 for a block that was read in
full. The sweep around the end of a read is the case read_end_queue (S13,
S14), and the sweep around the start of a read is the case
read_start_sweep (Section 9.7).

S8 (F5). With the search stalled as in S6, send block 5 with a bad CRC in
row 3, block 6 complete, block 7 cut by a link loss at row 8, a restart to
block 0, block 0 complete and block 1 with a bad CRC. Expected: no hang,
and each of blocks 5 to 7 and 0 to 1 is covered by exactly one block or gap
record, in order within each sequence.

S9 (F6, toggle_xfer_as_built, async_fifo_as_built). Source at 133.33 MHz,
destination at 120 MHz. Transfer one word, so both toggles are 1, then
reset the source for 2 source cycles. Delay the destination's toggle
synchronizer by one extra cycle from the moment the source clears its
toggle. Expected: no word is delivered after the reset until a new one is
offered. Repeat with a word offered and not yet taken at the reset, and for
``async_fifo`` with one unread word before a write reset, delaying one
write-pointer bit. As built before D11, the word from before the reset is
delivered. The unit testbench meets this only at random, in its skew runs
(21 and 22), and has no directed form of it.

S10 (F7, toggle_xfer_overlap). Reset one side for 2 cycles, and assert it
again 0 to 6 of its cycles after its request falls, once or twice, so that
its epoch comes back to an earlier value. In half of the rounds,
reset the other side as well while that second request is high. Offer and
take a word in every cycle. Expected: no word accepted while the
destination's reset request was high comes out, no word twice, and no word
accepted before a reset comes out after the destination has seen it. The
unit testbench runs this with the 133.33 and 120 MHz clocks of S9 in both
directions, and with a source of 100 or 111 MHz against a destination of
333 MHz, where the window opens without skew (runs 31 to 38).

S11 (F8, handoff_queue_as_built). In the buffer-manager unit testbench hold
gap_ready and read_idle low, as a stalled core does, and deliver 40
complete blocks in order. Expected: no "work queue overflow" message, and
once the stall ends every block 0 to 39 is covered by exactly one block or
gap record. At the top level, reset the eth domain with the PHY model taking
3 s to renegotiate.

S12 (F9, handoff_tiles_kept). Request an sdram reset while the core
searches tile 10 of block 3 with tiles 11 and 12 in its queue, once with
the record path free and once with it stalled for longer than a block.
Expected: no slot return of tiles 10 to 12 reaches the tile reader, no
hit record from tiles 11 and 12 leaves, the hit records of block 3 already
sent are followed by one gap record with cause 6 for block 3, and the
first block whose row 0 arrives after the sdram domain is ready is searched
in full. The top-level cases reset_sdram and reset_sdram_held reset the
sdram domain while the core searches block 1. Their table in the top-level
testbench notes gives neither a stalled record path.

8 Limits
========

The models leave out the following.

* The eth reset's effect on the record path, the link domain's own logic and
  the tile data path.
* The cause carried by a gap record. Only which blocks are covered is
  checked.
* Coverage across a restart and before the first record of a sequence. A
  block left open when the sequence restarts counts as skipped.
* Two restarts with the first sequence still in the system, 3 block numbers
  together with resets, middle rows, and link errors other than loss during
  resets.
* In run.sh, sdram and core resets in one run. That run was made by hand
  (Table 7).
* In ``make model``, the planted faults, which run with ``MODEL_PLANTED=1``.
* In run.sh, more than one reset after power-up for async_fifo.m, except
  from an empty start with at most one reset of each side and without the
  progress drain (async_fifo_both_resets). Cover statements fail that run
  unless it reaches a read reset alone while the writer is ready, a write
  reset while the reader offers a word, and both resets overlapping in
  either order. Two resets from power-up, any number
  kept apart and any number overlapping were run by hand (Table 7). The
  epoch logic is the same in both cells, and toggle_xfer.m checks it with
  any number of overlapping resets.
* Tile-buffer words that the tile reader writes in the first cycles of an
  sdram reset, before the core sees it. The reader of handoff.m writes no
  slot while it is in reset, so the argument of Drift-Search Backend
  Specification, Section 10.3, that no record of a tile changed so can
  leave the core, is not checked.
* A write-side indication of a read reset in ``async_fifo``. The cell has
  none, and a writer cannot tell which of its words a read reset
  discarded. Every such word leaves the checker through one procedure of
  async_fifo.m (``drop_for_read_reset``), which a check of such a flag
  would extend.
* In the cell models, a FIFO deeper than 2, metastability beyond a delay
  of one cycle, and the ``wr_level`` output. Routed delays are not
  modelled, so F6 is shown for any bit order. The delay of a synchronizer
  through its own reset is modelled as if its clock had stopped, which is
  more than reset_sync allows.
* Timing, except the cycle order in pipeline.m and the cell models.
  Liveness is shown as a path back to searching or to a ready cell from
  every state, along one schedule of the two clocks in the cell models, not
  as a bound on time.

9 Job Pipeline
==============

9.1 Model
---------

pipeline.m runs the buffer manager of Microarchitecture and Units, Section
4.3, one sdram_clk edge per step. A job takes the seven cycles of Table 7
there, and the model holds the registers that a job reads or writes: the
four request flags, the job cycle, the registered levels ``reader_idle``,
``reader_gap_ready`` and ``writer_idle``, the device table with ``block``
and ``older``, the row state, the work queue with ``used``, ``read_index``
and ``gaps_blocked``, the head entry register, the two queue write registers
and the one-cycle outputs. Only the stalls and bypasses that the
specification and the microarchitecture state are modelled. A waiting read
end goes first, a queue job launches only when its head entry can leave, a
row header is decided again when a read ends between its launch and its
apply, and an abort counts as lost only if it finds the tile reader busy.
Each of these rules is a constant of the model, so that the earlier forms
can be run.

The tile reader and the block writer are free inputs behind their own output
registers. In any cycle the reader can finish the last tile of its read, be
cut by a core reset, finish a drain, or have its descriptor taken by the
core. The block writer sends a row header, a good or bad row end or a link
loss, and then waits for ``row_decided``. A good row end can leave the last
page of the block in its page FIFO, which holds ``write_idle`` low until the
page is written. A read can end in any cycle after the one that starts it,
so a read end can fall in any cycle of any job. Cover statements fail
the run if any cycle of a row 0 job is never met by a read end (Table 11).

Blocks are told apart by a tag, which the model keeps where the RTL keeps the
block number: in ``block``, in the queue entries, in the row state and in the
read that the tile reader runs. Tags are numbered in the order in which the
row 0 headers applied. A record (the block record after a whole read,
the gap of a cut read, a gap event) must close the lowest open tag. A block
that the record closer reports by its number is closed without a record.
These are a complete block dropped unqueued, a block whose gap event is
refused, and a block whose row 0 ends bad. Closed tags are freed and the
open ones renumbered, so two states differ only in what is still open.

9.2 Sizes
---------

Table 9 compares the sizes of the model with the RTL.

==================  ================================  ========================
Quantity            Model                             RTL
==================  ================================  ========================
Devices             2                                 2
Work queue          7 entries, gap events refused     32 entries, refused
                    from 3                            from 28
Rows per block      2 (row 0 and the last row)        32
Row headers         4 kinds (Note 2)                  block and row number
Open blocks         8 tags                            any
Read                1 cycle or more                   256 tiles
Row                 any length, and a good row ends   2.62 ms
                    after the last page is written
==================  ================================  ========================

Note 2: row 0, row 0 after skipped block numbers, the next row of the block
being written, and any other row. These are all that the facts of a job take
from a header, so block and row numbers are left out.

Three entries is the least refusal threshold at which rule 3 of
Specification 5.4 rewrites a read entry that waits behind a gap entry. The
reserve of four above it is kept as in the RTL.

9.3 Checks
----------

Table 10 lists the checks of pipeline.m. The run stops on the first that
fails.

=========  ==============================================  ==========================================
Class      Check                                           Fails when
=========  ==============================================  ==========================================
Ownership  both devices marked as read                     the table shows two devices READING
           reader streams from a device the table does     the reader reads a device that is not
           not show as read                                READING, outside the cycle of its abort
           table shows a read that is not in progress      a device stays READING after its read
                                                           end has been applied
           device written while the reader reads it        the block writer fills the device that
                                                           the reader reads, and the read is not
                                                           being drained
           writer fills a device the table does not show   the block writer fills a device that is
           as written                                      not WRITING
           read of a device with pages not yet written     a read starts while the last page of its
                                                           block is in the page FIFO
Data       device choice differs from the rules on the     the device, abort or drop applied at row
           table at apply                                  0 is not that of rules 1 to 3 on the
                                                           table of the apply cycle, with a read
                                                           that has ended counted as ended and the
                                                           older block taken by its tag
           search counted lost although read whole         SDRAM_BLOCKS_LOST counts a read that
                                                           ends whole, or counts with the reader
                                                           idle
           complete device without its read entry          a COMPLETE device has no read entry of
                                                           its own at ``read_index``
           read entry of a device without its complete     a read entry names a device that does
           block                                           not hold its block as COMPLETE
           gap event while the reader cannot take it       ``gap_valid`` without ``gap_ready``
           row_decided without a row event                 ``row_decided`` while the block writer
                                                           waits for none
           work queue overflow                             a write past the last entry
Order      record out of block order                       a record leaves while an older block
                                                           is open
           block reported twice                            a record for a closed block
           skipped numbers queued ahead of the block       the gap of skipped numbers is written
           before them                                     before the gap of the block before it
Progress   open block held nowhere                         no register or entry holds an open block
           manager idle while a row event waits            no job launches in a free cycle while
                                                           the block writer waits
           row event waits for more jobs than the bound    a fourth job launches while the block
                                                           writer waits (JOBS)
           row event not decided within the cycle bound    ``row_decided`` later than CYCLES
                                                           cycles after the row event
           every block reported (liveness)                 a state from which no path closes every
                                                           open block (PROGRESS)
=========  ==============================================  ==========================================

The run also stops when more blocks are open than TAGS can tell apart. A
job lasts seven cycles and the manager must launch one in every free cycle
while a row event waits, so three jobs bound ``row_decided`` to 7 + 7 + 7 + 5
= 26 cycles after the row event, the figure of Specification 5.5. The first
job counted launches by cycle 7, once the job in progress has ended. The
cycle count itself is checked by hand with CYCLES.

Table 11 lists the cases that a run must reach. A cover that is never
reached fails the run.

==============================================  ===============================================
Cover                                           Case
==============================================  ===============================================
read end in job cycle 0 to 6 of a row 0         ``read_done`` high in each cycle of a row 0
(seven covers)                                  job, including a job sent round again
row header sent round again                     a read end between launch and apply
abort finds the reader idle                     the read ends in the apply cycle of a rule 2
                                                choice
rule 3 rewrites an entry behind the head        the dropped block's entry waits behind another
skipped numbers in the second queue write       a job writes two entries
complete block dropped unqueued                 a block completes with gap events refused
queue at its deepest                            the refusal threshold plus one entry
==============================================  ===============================================

9.4 Results
-----------

``make model`` runs two checks of pipeline.m without the page in flight
(PAGES=false), which are listed in Table 5. They add 28 s to the whole run,
compiles included. The whole model and the variants were run by hand on
pipeline.m at commit 86120aa, with the constants of Table 12 set in a copy
and compiled as run.sh does, two runs at a time. Table 12 gives those runs.
The verifier time of the first row is that of ``make model``.

==========================  ==========================================  ==========  =======  =============================================
Run                         Constants                                   States      Time     Outcome
==========================  ==========================================  ==========  =======  =============================================
make model, pipeline        PAGES=false                                 383,675     12 s     no error
whole model                 PAGES=true, PROGRESS=true                   1,545,201   150 s    no error
page in flight              PAGES=true                                  1,545,201   47 s     no error
cycle bound                 CYCLES=26, PAGES=false                      864,449     33 s     no error
cycle bound, one less       CYCLES=25, PAGES=false                      -           < 1 s    stops on "row event not decided within the
                                                                                             cycle bound" (F14)
two jobs                    JOBS=2, PAGES=false                         7,734       < 1 s    stops on "row event waits for more jobs than
                                                                                             the bound" (F14)
queue job of the plan       POP_WHEN_READY=false, PAGES=false           42,441      < 1 s    stops on "both devices marked as read" (F10)
count at apply              LOST_IF_BUSY=false, PAGES=false             30,103      < 1 s    stops on "search counted lost although read
                                                                                             whole" (F11)
no second decision          RETRY=false, PAGES=false                    2,238       < 1 s    stops on "device choice differs from the rules
                                                                                             on the table at apply" (F12)
rules of 62627b8            RETRY=false, SEEN_WAITING=false,            2,244       < 1 s    stops as the run above
                            LOST_IF_BUSY=false, PAGES=false
waiting end not seen        SEEN_WAITING=false, PAGES=false             406,840     14 s     no error (F13)
no read end in the choice   both ``seen`` loops removed, PAGES=false    406,490     13 s     no error (F13)
no reserve                  RESERVE=0, PAGES=false                      35,555      < 1 s    stops on "work queue overflow" (F15)
too few tags                TAGS=2, PAGES=false                         682         < 1 s    stops on "more open blocks than tags"
==========================  ==========================================  ==========  =======  =============================================

Each check of Table 10 stopped at least one run. Table 13 gives the
faults planted by hand for the checks that no variant of Table 12 reaches.
All ran with PAGES=false except where noted.

========================================================  =============================================
Fault                                                     Stops on
========================================================  =============================================
reader takes the other device than its read entry names   "reader streams from a device the table does
                                                          not show as read"
read-end job frees no device                              "table shows a read that is not in progress"
rule 2 without ``read_abort``, and the check "reader      "device written while the reader reads it"
streams from a device ..." removed
``row_device`` is the other device than the choice        "writer fills a device the table does not
                                                          show as written"
complete block queues no read entry                       "complete device without its read entry"
rule 3 rewrites entry 0 instead of ``read_index``         "read entry of a device without its complete
                                                          block"
queue pops the newest entry first                         "record out of block order"
head entry register loaded from the newest entry          "open block held nowhere"
abort also queues a gap event for the aborted block       "block reported twice"
gap event popped without ``reader_gap_ready``             "gap event while the reader cannot take it"
a row header sent round again is not requested again      "manager idle while a row event waits"
skipped numbers written before the gap of the block       "skipped numbers queued ahead of the block
before them                                               before them"
``row_decided`` never cleared                             "row_decided without a row event"
read entry popped without ``writer_idle`` (PAGES=true)    "read of a device with pages not yet written"
gap entries never popped (PROGRESS=true)                  liveness "every block reported"
========================================================  =============================================

No run found a counterexample in the rules of the RTL at ffdb6f3. The
findings below are the earlier forms of those rules and what the model
shows of the present ones.

9.5 Decisions
-------------

The documents leave the following open. Table 14 gives the choice made in
pipeline.m.

====  ==========================================================================
No.   Decision
====  ==========================================================================
D15   The tile reader and the block writer choose their next step in every
      cycle. ``read_done`` and ``row_start`` are registered pulses, and
      ``read_idle`` is low in the cycle of ``read_start``, as in the RTL.
D16   Row headers are reduced to the four kinds of Note 2, and a row 0 is
      taken as allowed to start. A row 0 that arrives before the settings
      copy or the devices are ready goes down the path of any other row,
      which the fourth kind covers.
D17   Every fact is taken in job cycle 2. This equals cycle 1, because the
      block writer holds ``row_seq`` and ``row_ok`` and no other job changes
      the registers. The device choice registers load in every cycle, so the
      apply uses the choice of cycle 2, which a read end in cycle 2 changes.
      The queue job of the plan checks its head in cycle 1.
D18   A read lasts one cycle or more. An abort in the cycle of the last tile
      wins, and a core reset takes the read to its drain.
D19   Only the last page of a block can be left in its page FIFO at a good
      row end, and it is written before the next good row ends. A good row
      takes 2.62 ms and a page write at most 4.05 us. The pages of the block
      being written are left out.
D20   The device choice is checked against rules 1 to 3 on the table of the
      apply cycle, with a device counted as read until the reader is idle,
      and the older block of rule 3 found by its tag, not by ``older``.
D21   The decision bound is counted in jobs (three), with the manager never
      idle while a row event waits, so that the run stays small. The count
      in cycles is a constant for runs by hand.
D22   Records are checked by order and not by block number. The gap of
      skipped numbers carries no tag, and its place is checked when it is
      written.
====  ==========================================================================

9.6 Findings
------------

F10 to F12 concern earlier forms of the rules, which the RTL at ffdb6f3 has
changed. F13 to F15 concern the present rules. Cycle c0 is the cycle in which
the row event's pulse is high, and job cycles are those of Table 7 of
Microarchitecture and Units.

F10, queue job of the plan (pipeline_pop_as_planned). The plan let a queue
job launch whenever the queue held an entry and checked the reader in its
facts cycle. A queue job launched in the cycle of ``read_done`` finds
``reader_idle`` high in its facts cycle, while the read-end request that was
registered at the same edge waits for the next launch. Device A holds block n
being read and B holds the complete block n+1, whose read entry is at the
head. Table 15 gives the trace, with r the cycle in which ``read_done`` is
high.

=====  ==========  ===============================================  ===================
Cycle  Job cycle   Event                                            Table (A, B)
=====  ==========  ===============================================  ===================
r      0           queue job launched, ``read_done`` high            READING, COMPLETE
r+1    1           facts: ``reader_idle`` high, B COMPLETE           READING, COMPLETE
r+3    3           apply: B set READING                              READING, COMPLETE
r+4    4           ``read_start`` of B                               READING, READING
=====  ==========  ===============================================  ===================

The run stops in r+4 on "both devices marked as read". Afterwards the
read-end job launches in r+7 and frees both devices, so B is read while the
table shows it free, and the next row 0 writes B under rule 1 without an
abort. The RTL launches a queue job only when its head can leave, from the
same registered levels as the read-end request, so the read-end job always
goes first.

F11, count at apply (LOST_IF_BUSY=false). The first RTL of the seven-cycle
job counted a rule 2 abort in SDRAM_BLOCKS_LOST at the apply. Device A holds
block n being read and B holds the complete block n+1 when the row 0 of n+2
arrives. Table 16 gives the trace.

=====  ==========  ===============================================================
Cycle  Job cycle   Event
=====  ==========  ===============================================================
c0                 ``row_start`` of n+2
c1     0           row 0 job launched
c3     2           choice: rule 2, device A with an abort
c4     3           apply: A set WRITING, block n counted lost. The reader
                   finishes the last tile of n in the same cycle
c5     4           ``read_abort`` finds the reader idle, block n sends its block
                   record, ``row_decided``
=====  ==========  ===============================================================

The run stops in c4 on "search counted lost although read whole". Sending the
header round again does not help, because ``read_done`` is high only in c5.
The RTL counts the abort in c5 only if ``read_idle`` is low, which the model
passes.

F12, choice from a stale table (RETRY=false). Without the second decision, a
read that ends in job cycle 2 or 3 leaves the choice made from a table that
still shows the read. Device A holds block n being read and B is free.
Table 17 gives the trace.

=====  ==========  ===============================================================
Cycle  Job cycle   Event
=====  ==========  ===============================================================
c1     0           row 0 job launched
c3     2           choice: A READING, rule 1 gives B. The reader finishes n
c4     3           ``read_done`` high. On the table as it stands both devices are
                   free, and rule 1 gives A
=====  ==========  ===============================================================

The run stops in c4 on "device choice differs from the rules on the table at
apply". The records are the same either way, since only the device of the new
block differs. With the second decision the header is dropped in c4, the
read-end job launches in c8, the header job again in c15, and row 0 goes to
device A with ``row_decided`` in c19. The rules of 62627b8 stop here as well.

F13, read end in the choice. The choice logic counts a READING device as
free when ``read_done`` or ``want_done`` is high. When that changes the
choice, ``want_done`` is still high in the apply cycle and the header is
sent round again, so the changed choice is not applied. The model passes with both
loops removed, at the same 406,490 states. The loops can be removed from the
choice logic, or kept at no cost to behaviour.

F14, decision bound. The bound of 26 cycles is reached (CYCLES=25 stops,
CYCLES=26 passes, since the decision was registered in a cycle of its own) and needs all three jobs (JOBS=2 stops). Table 18 gives the
trace.

=====  ==========  ===============================================================
Cycle  Job cycle   Event
=====  ==========  ===============================================================
c0     0           ``row_start``, and a queue job launches on the read entry of A
c4     4           ``read_start`` of A
c7     0           row 0 job launched (first job)
c10    3           ``read_done`` high, header sent round again
c14    0           read-end job (second job)
c21    0           row 0 job again (third job)
c25    4           ``row_decided``
=====  ==========  ===============================================================

The read of A lasts five cycles. A job in progress at c0 leaves the reader
idle, so the read that sends the header round must start in that job, and in
the RTL only a core reset ends a read that soon. Without one, a read that
began before c0 can send the header round only when the first job launches
in c1, and ``row_decided`` comes in c19.

F15, queue reserve. Pushes are refused from the threshold, gap events and
(since D14) read entries alike, and a job pushes at most two entries.
The queue therefore never holds more than the threshold plus one entry, which
the model reaches. RESERVE=0 overflows. In the RTL at most 29 of the 32
entries are used.

9.7 Scenarios for the Testbenches
---------------------------------

Each finding is restated below for the block path testbench
(tests/unit/block_path). In every case the testbench checks that the reader
requests only a device that the manager shows as read, that the manager
never shows both devices as read, and that ``row_decided`` comes within 25
cycles of every row event. A sweep line in a case times the ROW_START or
ROW_END of one row so that a named read ends in a chosen cycle of the row
event's job. The case fails when that read ends in another cycle, or when
``row_decided`` is not high in the cycle expected. The expected cycle
follows from Specification 5.5: a job starts in the cycle after its request
is registered and lasts seven cycles, a waiting read end goes first, then a
row event, and ``row_decided`` is high in job cycle 4.

S13 (F10, F13). Hold the search so that the read entry of block n+1 waits at
the head while n is read, then release it so that ``read_done`` falls in each
of the seven cycles of a row 0 job, and again with no job in progress.
Expected: never both devices READING, every block ends in its block record
or one gap record in block order, and ``row_decided`` within 26 cycles of
``row_start``. With the manager free at the row event, a ``read_done`` in
job cycles 0 to 3 sends the header round again and ``row_decided`` comes in
c19.

S14 (F11). Device A reads n, B holds the complete n+1, and row 0 of n+2
arrives so that the last tile of n is written in the apply cycle of its job
(``read_done`` in c5). Expected: n sends its block record, SDRAM_BLOCKS_LOST
does not change, n+2 goes to device A and n+1 is searched next.

S15 (F12). Device A reads n and B is free. ``read_done`` falls in job cycle 3
of the row 0 job of n+1. Expected: n+1 on device A, no ``read_abort``, and
``row_decided`` in c19.

S16 (F14). ``row_start`` in the cycle in which a queue job launches on the
read entry of A, with a core reset requested so that the read ends in job
cycle 3 of the row 0 job. Expected: ``row_decided`` in c25 at the latest.

Table 19 gives the cases that carry these scenarios.

==============  ========  =====================================================
Case            Covers    Stimulus
==============  ========  =====================================================
read_end_sweep  S13, S15  One device reads n and the other is free. The read
                          of n ends in c1 to c7 (job cycles 0 to 6) of the row
                          0 job of n+1, in c0 and in c8. Every block is
                          searched whole and SDRAM_BLOCKS_LOST stays 0.
read_end_queue  S13, S14  The slot returns are held, so that n+1 waits
                          complete with its read entry at the head while n is
                          read. Row 0 of n+2 meets rule 2 with the read of n
                          ending in c1 to c5. Last, the ROW_END that completes
                          a block comes when the read of the block before
                          ends in c8, the first cycle after that row end's
                          job, which has just queued a read entry.
decision_bound  S16       B reads m-2 with the slot returns held while m-1
                          completes on A. The read of m-2 ends in c-8, so the
                          queue job of m-1 launches in c0 with ``row_start``
                          of m, and a core reset from c6 cuts the read of m-1.
==============  ========  =====================================================

Table 20 gives the points of the sweeps, from ``bash
tests/unit/block_path/run.sh`` at commit f149ada (214 passed, 0 failed).
Each row was checked against the cycle expected.

==============  ============  ======================  ===============  ==============================
Case            Read end      Table at c0 (A, B)      ``row_decided``  Outcome
==============  ============  ======================  ===============  ==============================
read_end_sweep  c1 to c4      READ, FREE              c19              header round again, device A
read_end_sweep  c5, c7, c8    READ, FREE              c5               device B
read_end_sweep  c6            FREE, READ              c5               device A
read_end_sweep  c0            FREE, READ              c12              read end first, device A
read_end_queue  c1 to c4      READ and COMPLETE, in   c19              header round again, no abort
                              either order
read_end_queue  c5            READ, COMPLETE          c5               rule 2, the abort finds the
                                                                       reader idle, nothing lost
read_end_queue  c8 (ROW_END)  READ, WRITTEN           c5               read end applied before the
                                                                       new read entry leaves
decision_bound  c-8, then a   COMPLETE, FREE          c25              m-1 gap with cause 6, m on
                core reset                                             device A
==============  ============  ======================  ===============  ==============================

In read_end_queue the device being read alternates between A and B from
point to point. Every point with the header sent round again takes the
device just read, and no point reports a lost block. Under rule 2 a read
cannot end in c6 or c7, because ``read_abort`` in c5 reaches the reader
first and the read ends through its drain, so read_end_queue stops at c5.
An abort that finds the reader busy is the outcome of the cases
search_abort and both_complete, at no chosen distance from the end of the
read.

The specification gives no delay from the last words of a read to
``read_done``, nor from a core reset to the end of the read it cuts. The
testbench takes both from the RTL to place its stimulus (the warning from the
start of the overlap words of row 31 of the last tile, and the reset in
c6). Each sweep checks the cycle in which the read actually ended, so a
change of either delay fails the case rather than moving the point. In
decision_bound any read end in c7 to c10 gives c25, and the check is on c25
and on the read end of m-2 in c-8.

The specification also does not say that the read of a complete block
waits until the last page of that block has left its page FIFO, which the
RTL does (``writer_idle``). The case below releases its stall only after
that page is written, so that its read starts when the job rules alone
give.

The case read_start_sweep carries S7. With the descriptor sink stalled, a
rule 2 abort leaves the reader draining while both devices come to hold
complete blocks. The stall is then released, the drain ends in c-7, c-8,
c-10, c-12 or c-16, and the read of the older block b starts in R = c(at +
12), so row 0 comes at R-5, R-4, R-2, R and R+4. At R-5 the row 0 job goes before the queue job and rule 3
drops b. From R-4 the read of b starts first and rule 2 aborts it. Every
point met its cycles, b ended in one gap with cause 5 each time, no block
read in full was reported lost, and SDRAM_BLOCKS_LOST was 10 as expected.
The case failed on the RTL at commit 004d267. The read of b was aborted
while the tile reader was in its gain step, which returned to the drain
without stopping ``tile_gain``. The next read pulsed ``gain_start`` while
``tile_gain`` was still busy, so the pulse was lost and the next ``done``
carried the aborted block's result. Tile 0 of block 505 then got mu 1999
against the model's 1995, and 2,045 of its words differed. A core reset
during the gain step took the same path. The tile reader now stops
``tile_gain`` when it leaves the gain step for the drain, and the case
passes with every other block path case.

Three faults of the model's variants were planted in a copy of
buffer_manager.sv and run on the three cases. Table 21 gives what failed.

===================================  ==========================================================
Fault                                Fails
===================================  ==========================================================
queue job launched whenever the      read_end_queue (``row_decided`` off its cycle from the
queue holds an entry, the reader     first point, then a stop on "both devices marked as
checked in the facts cycle (F10)     read") and decision_bound (c7 against c25)
abort counted at apply (F11)         read_end_queue, lost-blocks counter 1 against 0
no second decision (F12)             read_end_sweep (device B at c4, against rule 1),
                                     read_end_queue (c5 against c19 at c1 to c4) and
                                     decision_bound (c11 against c25)
===================================  ==========================================================

9.8 Limits
----------

pipeline.m leaves out the following.

* Block and row numbers, gap causes and counts, the settings copy, and every
  counter other than SDRAM_BLOCKS_LOST for aborted searches.
* Rows other than row 0 and the last row, and the readiness of the settings
  and devices at a row 0 (D16).
* The pages of the block being written (D19), and the order of read and write
  commands at the controller after an abort. The model hands a device to
  the block writer in the cycle of its abort and checks no more than that.
* Domain resets, except a core reset that cuts a read.
* In ``make model``, the page in flight and the liveness search. Both ran by
  hand (Table 12).
* Reads are as short as one cycle, so the model meets timings that whole
  reads never give (F14), and nothing after ``row_decided`` is timed.

10 Mask Pages
=============

10.1 Model
----------

The committed channel-group mask of the field upgrade goes from the eth
domain to the sdram domain through a dual-clock DP16KD with two pages
(Drift-Search Backend Architecture, Section 10.1). The eth domain writes a
commit into one page and names that page in the settings word, which the
settings cell carries with the other settings. The sdram domain copies the
named page into one of three copies of its own, and each block takes the
current copy at its row 0 and holds it until its device is freed.
mask_pages.m checks this at message level, before the RTL.

Table 22 lists what the model holds.

==================  ==========================================================
Part                State
==================  ==========================================================
Register bank       the newest commit, the page holding it, the page named by
                    the last word, the pending flag and the up flag
Page writer         idle or writing one page
Mask RAM            the commit held by each page, or none while it is written
Settings cell       each side's reset, handshake request, answer and view of
                    the far request, and the word, which is offered, taken or
                    absent
Copy engine         idle or copying one page into one copy
sdram copies        the commit held by each of three copies, the current
                    index and the settings register
Blocks              the copy index held by each of two devices
==================  ==========================================================

Every step is one rule and can fire at any time, so page writes, copies,
offers and block starts overlap in every order. A commit is a single rule
that takes the newest number and starts the page write, and a later rule
ends it. Each reset is asserted in any state and released at any later
time, on either side, alone or overlapping.

The settings cell is reduced as in handoff.m. A side that is reset raises
its request, and the far side sees it after any delay, clears its half at
that point and answers. The request falls once the own reset has ended
and the answer has come. A side is live while it is out of reset, its own
request is low and it sees no far request. A word offered before an eth
reset can therefore still be copied and taken by an sdram side that has
not yet seen the reset, and is dropped when it does. toggle_xfer.m checks
the cell itself for this behaviour (Section 6).

Commits, including the reset mask written after each eth reset, are
numbered in the order in which they are made. After every step the model
keeps only the order and the equality of the numbers still held somewhere
and renumbers them from 0, so any number of commits and resets is explored.
At most seven numbers are held at once.

The blocks are reduced to a row 0, which takes any device, and a block end
on any device. A block already on the device taken by a row 0 is lost, as
after an abort or a drop. Every state is also explored with resets,
commits and row 0s stopped, so the progress property cannot lean on a
reset to clear a stuck cell.

10.2 Sizes
----------

Table 23 compares the sizes of the model with the design.

====================  ===============================  ===========================
Quantity              Model                            Design
====================  ===============================  ===========================
Mask pages            2                                2
sdram-side copies     3                                3
Devices               2, any device at a row 0         2, rules 1 to 3
Commits               any number, 7 numbers held       any number
Resets                any number on each side          any number
Page write, copy      two steps each                   4,096 bits each
Other settings        one number with the mask         five fields and the
                                                       generation
====================  ===============================  ===========================

SERIALS = 6 stops on "more live commits than serials" and 7 passes. The run
uses 8.

10.3 Checks
-----------

Table 24 lists the checks of mask_pages.m. The run stops on the first that
fails.

==========  ==============================================  ==============================================
Class       Check                                           Fails when
==========  ==============================================  ==============================================
Ownership   page written while it is read                   the page writer writes the page that the copy
                                                            in progress reads
            copy of a block in flight overwritten           a copy goes into the current copy or into a
                                                            copy that a device holds
Data        copied mask is not the one its word names       at the end of a copy the page did not hold the
                                                            commit that the word names from start to end
            mask of a block in flight changed               a copy held by a device differs from what its
                                                            row 0 took
            row 0 without a mask copy                       a row 0 finds the settings loaded and no
                                                            current copy
            block takes a mask of another commit than its   the current copy and the settings register
            settings                                        hold different commits at a row 0
            row 0 takes an older copy than the newest       the settings register at a row 0 is not the
            arrived                                         newest word taken
Order       offer names a page without the newest commit    a word names a page that does not hold the
                                                            newest commit whole
            settings copy older than one taken before       a word taken is older than one taken before,
                                                            across sdram resets
            newest commit neither sent nor on its way       the sdram side has taken an older commit and
                                                            no page write, pending flag, word or copy
                                                            carries the newest
Progress    newest commit arrives (liveness)                a state with resets and commits stopped from
                                                            which no path leads to both sides live with the
                                                            newest commit in the settings register and the
                                                            current copy
==========  ==============================================  ==============================================

The run also stops when more commits are held than SERIALS can number.
Table 25 lists the cases that a run must reach. A cover that is never
reached fails the run.

==============================================  ================================================
Cover                                           Case
==============================================  ================================================
page written while the other page is copied     a commit lands during a copy
newer commit waits behind the word in flight    a commit lands while a word waits or is copied
arriving copy waits for a free copy             two blocks in flight and the current copy hold
                                                all three copies
blocks in flight with masks of two commits      the two devices hold copies of two commits
copy goes on after the eth reset                the sdram side copies a word offered before an
                                                eth reset that it has not yet seen
sdram reset with a word in flight               an sdram reset while a word waits or is taken
both domains in reset after a copy arrived      overlapping resets after the first copy
==============================================  ================================================

10.4 Results
------------

``make model`` runs mask_pages.m once as it is and once for each of its
eight protocol variants. The planted fault of Table 27 runs with
``MODEL_PLANTED=1``. Every run below was made on the same shared machine
on three cores, and Table 26 gives them in order. The load is the range
of the 1-minute load average during the run.

===========================  ======  ========  =======  ========  ========================
Commit                       Checks  Compiles  Total    Load      Outcome
===========================  ======  ========  =======  ========  ========================
6f675b8                      40      69 s      292 s    4 to 16   40 passed
e9c17a1 with traces          50      111 s     300 s    13 to 18  47 passed, 3 out of
                                                                  budget
e9c17a1                      50      77 s      278 s    12 to 18  50 passed
ad1009a                      50      126 s     300 s    17 to 20  44 passed, 6 out of
                                                                  budget
247b435                      29      61 s      282 s    17 to 20  29 passed
247b435, MODEL_PLANTED=1     50      99 s      318 s    21 to 23  50 passed, budget 900 s
96ac036                      29      63 s      262 s    15 to 19  29 passed
===========================  ======  ========  =======  ========  ========================

The run of e9c17a1 that passed was made on its run.sh with mask_pages.m
before a function and one message were renamed, which changes no state
count. ad1009a has the same models and run.sh as e9c17a1. With the load
above 17, the 50 checks no longer fit the budget, so commit 247b435 left
the 21 planted faults out of the default run. The mask page checks take
about 10 s of the compiles and 5 s of the runs.

Table 27 gives the checks of mask_pages.m in the run of 247b435, and the
planted fault from the run with ``MODEL_PLANTED=1``.

===============================  ======  ==================================================
Check                            States  Outcome
===============================  ======  ==================================================
mask_pages                       59,152  no error, every cover met, 4 s
mask_pages_take_at_arrival       1,212   stops on "page written while it is read" (F16)
mask_pages_settings_at_arrival   727     stops on "row 0 without a mask copy" (F17)
mask_pages_other_than_newest     984     stops on "page written while it is read" (F18)
mask_pages_offer_at_commit       529     stops on "page written while it is read" (F19)
mask_pages_write_before_up       1,559   stops on "page written while it is read" (F20)
mask_pages_mask_not_resent       974     stops on "row 0 without a mask copy" (F21)
mask_pages_any_free_copy         3,398   stops on "copy of a block in flight overwritten"
                                         (F22)
mask_pages_resend_on_release     3,286   stops on "newest commit neither sent nor on its
                                         way" (F23)
mask_pages_return_unseen         58,548  stops on liveness "newest commit arrives"
                                         (planted, the eth side never sees a word taken)
===============================  ======  ==================================================

The variants run on one thread with a breadth-first search, so each stops
on a shortest counterexample. The checks that no variant reaches were each
seen to fail on a fault planted by hand in a copy of mask_pages.m at
commit f1c4341, compiled as run.sh does. Table 28 gives them.

=================================================  =================================================
Fault                                              Stops on
=================================================  =================================================
ANY_FREE_COPY, with the check "copy of a block     "mask of a block in flight changed"
in flight overwritten" removed
OTHER_THAN_NEWEST, with the check "page written    "copied mask is not the one its word names"
while it is read" removed
current index kept after the first copy            "block takes a mask of another commit than its
                                                   settings"
settings register kept after the first word        "row 0 takes an older copy than the newest
                                                   arrived"
a resend names the page other than the newest,     "settings copy older than one taken before"
with the check "newest commit neither sent nor
on its way" removed
page holding the newest commit kept after the      "offer names a page without the newest commit"
first write
SERIALS = 6                                        "more live commits than serials"
a cover of a state never reached                   the cover, reported as not hit, exit 1
=================================================  =================================================

With run.sh in a scratch folder, an expected violation text that the
variant does not print failed its check, a constant missing from the model
failed at its build, and a budget of 24 s failed every check it could not
finish. Each gave a non-zero exit.

10.5 Decisions
--------------

The architecture leaves the following open. Table 29 gives the choice made
in mask_pages.m, each in a form that the specification can take over.

====  ==========================================================================
No.   Decision
====  ==========================================================================
D23   A commit writes the page that the last word offered did not name. Only
      that word's page can be read by the sdram side, or start to be read,
      whether the word waits in the cell, is being copied or was withdrawn
      by a reset. After an eth reset no page is named and either can be
      written once D28 allows.
D24   The sdram side takes the settings word (``dst_ready``) only in the
      cycle in which its copy of the named page ends. The eth side sees
      ``src_ready`` again only then, so a page stays named until it has been
      read whole. Release 1.0 ties ``dst_ready`` high.
D25   The settings register, ``settings_ok`` and the current copy index load
      at the same sdram_clk edge, the one that takes the word. A row 0 then
      takes settings and a mask of one commit, and the generation in its
      records names its mask.
D26   A commit's word is offered only after its page write has ended. The
      register bank sets its pending flag at the end of the page write, not
      in the cycle of the commit write.
D27   The register bus holds a commit write while a page write is in
      progress, so at most one page write runs at a time.
D28   An eth reset cannot clear the committed mask, which is held in RAM.
      After each eth reset the eth domain writes an all-zero page and names
      it in its first word, with the reset values of the other settings.
      The page writer starts only after ``src_ready`` of the settings cell
      has been high once since the reset, because until the cell's reset
      handshake ends the sdram side can still copy a page named before the
      reset.
D29   A word offered before an eth reset can still be copied and taken until
      the sdram side sees the reset. Its commit then holds for every block
      whose row 0 comes before the reset values arrive, as for the other
      settings (Drift-Search Backend Specification, Section 10.2).
D30   The sdram side ends its copy without taking the word at the edge at
      which it sees the eth request, where ``dst_valid`` falls. The copy it
      was filling is neither current nor held and stays unused.
D31   The eth domain marks the settings for resending at the edge at which
      its half of the settings cell sees the sdram request and withdraws the
      word, not at the end of the reset controller's status as release 1.0
      does.
D32   Every word names a page and is taken only with a whole copy, resends
      included. After an sdram reset no block starts until such a word has
      been taken, and rows that arrive before it are dropped (Drift-Search
      Backend Specification, Section 7.2).
D33   The sdram domain holds three copies. Each device of the device table
      keeps the index of its block's copy, loaded from the current index
      when the row 0 applies and released when the device becomes FREE. A
      word is copied only into a copy that is neither current nor held, and
      it waits in the cell until one is free. A wait comes only when the two
      blocks in flight hold copies of two commits and a word has already
      arrived since the newer one's row 0. It ends when the older block's
      read ends or is aborted, within one block period.
D34   A device aborted under rule 2 takes the new block's copy index when
      the row 0 applies, so the aborted block's copy can be overwritten
      while the tile reader drains. The drained words and the tile gain of
      that block are discarded, and nothing may use that copy afterwards.
D35   Words arrive in commit order, and a resend never carries an older
      commit than one taken before. The 8-bit generation restarts at 0 after
      an eth reset and wraps after 256 commits, so it shows the order only
      between eth resets.
====  ==========================================================================

D34 is not checked, because the model frees a device and loads it in one
step. The block path testbench can check it (S24).

The RTL of release 1.1 departs from the model in three points. It keeps
four copies, so the wait of D33 never arises. It starts no copy within 32
sdram_clk cycles of a take, because a row 0 in the RTL takes the latest
copy up to 26 cycles after its row event, a delay that the model's single
step leaves out. D31 is approximated by holding the resend flag while the
reset controller reports the sdram domain in reset, because the settings
cell does not show the edge at which its eth half sees the sdram request
(Microarchitecture and Units, Section 12).

10.6 Findings
-------------

F16 to F23 are forms of the rules that the model rejected on the way to
D23 to D33, and each is kept in run.sh as a variant that must fail. F17,
F19, F23 and the ``dst_ready`` of F16 are the forms of release 1.0, and F21
is design review finding U2. Page A is the page of the first word in each
trace and B the other.

F16, word taken on arrival (TAKE_AT_ARRIVAL). The sdram side takes the word
when it arrives, as the settings sink of release 1.0 does, and copies the
page afterwards. Table 30 gives the trace.

====  ==========================================================================
Step  Event
====  ==========================================================================
1     The reset mask is written into page A and its word is offered.
2     Commit 1 is written into page B.
3     The copy of A starts, and the word is taken at once.
4     The eth side sees ``src_ready`` and offers commit 1, naming B.
5     Commit 2 writes A, which the last word did not name, while A is still
      being copied.
====  ==========================================================================

The run stops in step 5 on "page written while it is read". D24 is the fix.

F17, settings loaded on arrival (SETTINGS_AT_ARRIVAL). The settings
register and ``settings_ok`` load when the word arrives, as in release 1.0,
and the copy runs after. After power-up a row 0 that comes during the first
copy starts a block with no mask copy, and the run stops on "row 0 without
a mask copy". Once a copy exists, the same timing would give a block the
settings and generation of one commit with the mask of the one before. D25
is the fix.

F18, page other than the newest (OTHER_THAN_NEWEST). A commit writes the
page that does not hold the newest commit. The reset mask is written into A
and its word waits in the cell. Commit 1 goes to B, and commit 2 to A, the
page other than B, while the word naming A still waits. The copy of A then
starts during the write, and the run stops on "page written while it is
read". Two commits during one transfer are enough. D23 is the fix.

F19, word offered at the commit (OFFER_AT_COMMIT). Release 1.0 raises its
pending flag in the cycle of the commit write. With a page to write, the
word names a page that is still being written, and the copy reads it
during the write. The run stops on "page written while it is read" with the
reset mask at power-up. D26 is the fix.

F20, page written before the cell is up (WRITE_BEFORE_UP). An eth reset
falls between the write of a page and the end of the handshake of its word.
Table 31 gives the trace.

====  ==========================================================================
Step  Event
====  ==========================================================================
1     The reset mask is written into page B and its word is offered.
2     An eth reset is asserted and released. The sdram side has not yet seen
      the request.
3     The eth side writes the new reset mask into B, since no page is named
      after its reset.
4     The sdram side starts to copy B for the word of step 1.
====  ==========================================================================

The run stops in step 4 on "page written while it is read". D28 is the fix.

F21, mask not resent (MASK_NOT_RESENT). As design review finding U2 found
the design, the word sent after an sdram reset carries the other settings
alone, and the sdram copies keep their reset values. In the shortest trace
the eth side sees the sdram side's power-up request only after it has
written the reset mask, so its first word has no mask, and a row 0 starts a
block with no mask copy. After an sdram reset alone, the block takes the
all-zero mask while the host reads back the committed one. D32 is the fix.

F22, any free copy (ANY_FREE_COPY). An arriving copy goes into any copy but
the current one. Table 32 gives the trace.

====  ==========================================================================
Step  Event
====  ==========================================================================
1     The reset mask is copied into copy 2, which becomes current.
2     Commit 1 is offered, and its copy into copy 1 starts.
3     A row 0 takes copy 2 for a block on device 0.
4     The copy of commit 1 ends, and copy 1 becomes current.
5     Commit 2 is offered, and its copy starts into copy 2, which is not
      current but is held by the block on device 0.
====  ==========================================================================

The run stops in step 5 on "copy of a block in flight overwritten". D33 is
the fix.

F23, resend on the reset status (RESEND_ON_RELEASE). Release 1.0 sets its
pending flag when the reset controller's status shows the end of an sdram
reset. Table 33 gives the trace.

====  ==========================================================================
Step  Event
====  ==========================================================================
1     Commit 1 is written and waits behind the word of the reset mask, so the
      pending flag is set.
2     The reset mask is copied, and its word is taken.
3     An sdram reset is asserted and released, and the eth side sees the end
      of the status, which sets the pending flag again.
4     The eth side sees the word taken and offers commit 1 before its half of
      the cell sees the sdram request.
5     The eth side sees the request and withdraws the word. The pending flag
      is clear.
====  ==========================================================================

The run stops in step 5 on "newest commit neither sent nor on its way".
The sdram domain then has no settings and starts no block until the next
commit. In release 1.0 this needs the eth side to see the end of the
status, which lasts at least 32 ref_clk cycles (D8), before it sees the
cell's request, which it sees within three eth_clk cycles of the start of
the reset. Timing excludes it, and D31 removes the dependence.

The protocol of D23 to D33 passes with every cover met (Table 27).

10.7 Scenarios for the Testbenches
----------------------------------

Each finding is restated below for the RTL. In every case the testbench
flags a write of the eth port to the page that the sdram port is copying, a
copy written into the current copy or into a copy that the device table
holds, and a row 0 whose copy and settings generation belong to different
commits. The hit, block and gap records are compared with the model's.

S17 (F16, F18). In the mask page unit testbench, commit masks M1, M2 and M3
(groups 100, 200 and 300 set) so that M2 comes while the copy of M1 runs and
M3 while M2 still waits to be offered. Expected: the sdram side takes M1
and then M3, and M2 is never sent.

S18 (F17). Commit a mask and sweep the ROW_START of a row 0 from 2 cycles
before the word reaches the sdram side to 2 cycles after its copy ends.
Expected: each block takes the old settings and mask or the new ones
together, and its records carry the generation of its mask.

S19 (F19). Commit a mask and sweep a row 0 across the page write in the
eth domain. Expected: every block whose row 0 comes before the word is
taken uses the previous mask and generation.

S20 (F20). Reset the eth domain while the sdram side copies a page, with
the reset swept over the cycles of the copy and the few before it starts,
and a commit sent as early as the register bus allows after the reset.
Expected: no eth write to the page being copied, blocks started before
the reset values arrive keep the commit from before the reset, and later
blocks use the all-zero mask with generation 0.

S21 (F21). The test of design review finding U2. Commit a mask with group
100 set and chaining on, reset the sdram domain alone in mid-block, and
send a row 0 before the copy has arrived. Expected: rows before the copy
are dropped, and the first block started after it is normalized with the
mask and chained.

S22 (F22). Block n-1 is read with commit 1, block n is written with commit
2, which arrived before its row 0, and commit 3 lands during block n.
Expected: the copy of commit 3 waits until the read of n-1 ends, n-1 is
normalized with mask 1 to its last tile, n with mask 2 and n+1 with mask 3.

S23 (F23). Request an sdram reset in the cycle after the sdram side takes
a word, while a newer commit waits behind it. Expected: the newer commit
arrives after the reset, and the first block after it uses that commit.

S24 (D34). Abort the read of block n under rule 2 while a word is copied,
so that its copy could go into the copy of n. Expected: one gap record
with cause 5 for n, and block n+1 normalized with the mask of its row 0.

10.8 Limits
-----------

mask_pages.m leaves out the following.

* The length of a page write and of a copy, the word width, the RAM
  latency and the ports. The block writer and the normalizer can read one
  copy for two blocks at once, so the copies need two read ports beside
  the copy's write port, which the model does not show.
* The settings cell below message level, which toggle_xfer.m checks.
* Rules 1 to 3 of the device choice, the drain of an aborted read (D34) and
  the reads of the block writer and the normalizer. A block holds its copy
  from its row 0 to the end of its device's use.
* The shadow registers, the readback of the committed mask, the chaining
  settings and the chain tables (design review finding U3), and the link
  and core domains.
* The 8-bit generation field (D35). Order is checked by commit.
* The reset controller's status, except in the RESEND_ON_RELEASE variant.
* A bound on time. The wait of D33 is shown to end, not bounded in the
  model.
