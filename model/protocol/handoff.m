-- ============================================================================
-- handoff.m
-- Buffer ownership and slot handoff, message level
-- ============================================================================

const
  BLOCKS    : 2;
  TILES     : 2;
  JOBS      : 3;
  GAP_BELOW : 1;   -- gap events queued only below this many entries

  -- configuration, edited by run.sh
  RESETS       : true;
  SDRAM_RESETS : true;
  CORE_RESETS  : true;
  LINK_ERRORS  : false;

  -- protocol variants, edited by run.sh
  FULL_DROPS_READ : true;    -- a complete block that finds the queue full is lost
  CELL_AS_WRITTEN : false;   -- a reopening side reloads the far toggle
  RULE_IN_SENDER  : true;    -- skipped-block rule kept in the eth domain
  CORE_FLUSH      : true;    -- the core drops its tiles while it sees an sdram reset
  RESET_OUTLASTS  : true;    -- an sdram reset lasts until the core has seen it
  EARLY_ACCEPT    : false;   -- planted fault
  RETURN_KEPT     : false;   -- planted fault, a searched tile survives the flush

type
  block_t : 0..BLOCKS-1;
  count_t : 1..BLOCKS;
  tile_t  : 0..TILES-1;
  slot_t  : scalarset(2);
  dev_t   : scalarset(2);
  era_t   : 0..1;      -- sequence between restarts, checker only
  jobs_t  : 0..JOBS;
  after_t : 0..BLOCKS;

  domain_t : enum { SDRAM, CORE };

  dev_state_t : enum { DEV_FREE, DEV_WRITING, DEV_COMPLETE, DEV_READING };

  dev_entry_t : record
    state : dev_state_t;
    block : block_t;
    era   : era_t;
  end;

  job_kind_t : enum { JOB_READ, JOB_GAP };

  job_t : record
    kind  : job_kind_t;
    dev   : dev_t;
    first : block_t;
    count : count_t;
    era   : era_t;
  end;

  slot_state_t : enum { SLOT_FREE, SLOT_CORE };

  desc_t : record
    gap   : boolean;
    block : block_t;
    count : count_t;
    tile  : tile_t;
    slot  : slot_t;
    last  : boolean;
    stale : boolean;
    era   : era_t;
  end;

  rec_kind_t : enum { REC_HIT, REC_BLOCK, REC_GAP };

  record_t : record
    kind  : rec_kind_t;
    block : block_t;
    count : count_t;
    era   : era_t;
  end;

  tag_t : record
    block : block_t;
    tile  : tile_t;
    era   : era_t;
  end;

  reader_t : enum { READER_IDLE, READER_BUSY, READER_DRAIN };

  phase_t : enum { CORE_IDLE, CORE_EVENT, CORE_READING, CORE_DONE };

var
  -- ------------------------------------------------------------------------
  -- Resets and crossing cells
  -- ------------------------------------------------------------------------
  rst       : array [domain_t] of boolean;
  rst_seen  : array [domain_t] of boolean;   -- far reset, after its synchronizer
  desc_full : boolean;
  desc_old  : boolean;   -- offered before a hold, withdrawn by the reset
  desc_cut  : boolean;   -- offered before an sdram reset
  desc_data : desc_t;
  free_full : boolean;
  free_old  : boolean;
  free_data : slot_t;
  free_late : boolean;   -- free sent before a reset of either domain
  core_seen : boolean;   -- core reset request, synchronized into sdram_clk
  flush     : boolean;   -- sdram reset request, synchronized into core_clk

  -- ------------------------------------------------------------------------
  -- Channelizer
  -- ------------------------------------------------------------------------
  link_block : block_t;
  link_last  : boolean;
  link_era   : era_t;

  -- ------------------------------------------------------------------------
  -- Buffer manager and tile reader (sdram)
  -- ------------------------------------------------------------------------
  dev          : array [dev_t] of dev_entry_t;
  write_dev    : dev_t;
  last_started : block_t;
  settings     : boolean;
  jobs         : array [0..JOBS-1] of job_t;
  job_count    : jobs_t;
  reader       : reader_t;
  read_dev     : dev_t;
  read_tile    : tile_t;
  drain_dev    : dev_t;
  drain_block  : block_t;
  drain_era    : era_t;
  slot_state   : array [slot_t] of slot_state_t;

  -- ------------------------------------------------------------------------
  -- Search core
  -- ------------------------------------------------------------------------
  phase     : phase_t;
  core_desc : desc_t;
  open      : block_t;
  open_era  : era_t;
  next_tile : tile_t;
  after     : after_t;   -- block after the last event, undefined after a core reset
  rec       : record_t;

  -- ------------------------------------------------------------------------
  -- Record sender (eth)
  -- ------------------------------------------------------------------------
  sent_last : block_t;
  sent_open : block_t;

  -- ------------------------------------------------------------------------
  -- Checkers
  -- ------------------------------------------------------------------------
  slot_data : array [slot_t] of tag_t;
  mon_era   : era_t;
  mon_last  : block_t;
  mon_open  : block_t;


-- ============================================================================
-- Crossing helpers
-- ============================================================================

function far(x : domain_t) : domain_t;
begin
  if x = SDRAM then return CORE; else return SDRAM; end;
end;

function hold(x : domain_t) : boolean;
begin
  return rst[x] | rst_seen[x];
end;

function ready(x : domain_t) : boolean;
begin
  return !hold(x);
end;

-- every synchronizer between the domains settled, held channels drained
function settled() : boolean;
begin
  for x : domain_t do
    if rst_seen[x] != rst[far(x)] then return false; end;
  end;
  if desc_full & desc_old then return false; end;
  if free_full & free_old then return false; end;
  return true;
end;


-- ============================================================================
-- Checker helpers
-- ============================================================================

-- the core holds a tile of slot s, searched or about to be
function core_reads(s : slot_t) : boolean;
begin
  if phase = CORE_IDLE then return false; end;
  if core_desc.gap then return false; end;
  return core_desc.slot = s;
end;

function era_live(e : era_t) : boolean;
begin
  for d : dev_t do
    if dev[d].state != DEV_FREE & dev[d].era = e then return true; end;
  end;
  for j := 0 to JOBS-1 do
    if j < job_count then
      if jobs[j].era = e then return true; end;
    end;
  end;
  if reader = READER_DRAIN then
    if drain_era = e then return true; end;
  end;
  if desc_full then
    if desc_data.era = e then return true; end;
  end;
  if phase != CORE_IDLE then
    if core_desc.era = e then return true; end;
  end;
  if !isundefined(open) then
    if open_era = e then return true; end;
  end;
  if !isundefined(rec.kind) then
    if rec.era = e then return true; end;
  end;
  return false;
end;


-- ============================================================================
-- Record monitor
-- ============================================================================

procedure monitor(kind : rec_kind_t; block : block_t; count : count_t; era : era_t);
begin
  if isundefined(mon_era) then
  elsif era = mon_era then
    if !isundefined(mon_open) then
      assert block = mon_open "record of another block while a block is open";
    elsif !isundefined(mon_last) then
      assert block > mon_last "block reported twice or out of order";
      assert block = mon_last + 1 "block left without a record";
    end;
  end;
  mon_era := era;

  switch kind
  case REC_HIT:
    mon_open := block;
  case REC_BLOCK:
    assert !isundefined(mon_open) "block record without hits";
    mon_last := block;
    undefine mon_open;
  case REC_GAP:
    mon_last := block + count - 1;
    undefine mon_open;
  end;
end;


-- ============================================================================
-- Buffer manager
-- ============================================================================

-- Gap events are refused while the queue is nearly full, and the record
-- closer then reports those blocks with cause 6. The refusal is decided once
-- per row, as the registered flag of the RTL does.
procedure push_gap(first : block_t; count : count_t; era : era_t; blocked : boolean);
begin
  if blocked then return; end;
  assert job_count < JOBS "work queue overflow";
  jobs[job_count].kind  := JOB_GAP;
  undefine jobs[job_count].dev;
  jobs[job_count].first := first;
  jobs[job_count].count := count;
  jobs[job_count].era   := era;
  job_count := job_count + 1;
end;

-- Rule 3 turns read entries into gap entries in place, so gap entries can
-- fill the queue past the refusal level. A complete block that then finds no
-- room is lost, its device freed, and the record closer reports it.
procedure push_read(d : dev_t);
begin
  if FULL_DROPS_READ & job_count = JOBS then
    undefine dev[d];
    dev[d].state := DEV_FREE;
    return;
  end;
  assert job_count < JOBS "work queue overflow";
  jobs[job_count].kind := JOB_READ;
  jobs[job_count].dev  := d;
  undefine jobs[job_count].first;
  undefine jobs[job_count].count;
  jobs[job_count].era  := dev[d].era;
  job_count := job_count + 1;
end;

procedure pop_job();
begin
  for j := 0 to JOBS-2 do
    jobs[j] := jobs[j + 1];
  end;
  undefine jobs[JOBS - 1];
  job_count := job_count - 1;
end;

-- the block being written is lost
procedure lose_write(blocked : boolean);
begin
  if !isundefined(write_dev) then
    push_gap(dev[write_dev].block, 1, dev[write_dev].era, blocked);
    undefine dev[write_dev];
    dev[write_dev].state := DEV_FREE;
    undefine write_dev;
  end;
end;

-- The read stops at once and its gap leaves ahead of the queue, once the
-- bursts in flight have returned.
procedure abort_read();
begin
  if reader = READER_BUSY then
    drain_dev   := read_dev;
    drain_block := dev[read_dev].block;
    drain_era   := dev[read_dev].era;
    undefine read_dev;
    undefine read_tile;
    reader := READER_DRAIN;
  end;
end;

-- rule 3: the older complete block's read entry becomes its gap, in place
procedure drop_complete(d : dev_t);
begin
  for j := 0 to JOBS-1 do
    if j < job_count then
      if jobs[j].kind = JOB_READ then
        if jobs[j].dev = d then
          jobs[j].kind  := JOB_GAP;
          jobs[j].first := dev[d].block;
          jobs[j].count := 1;
          undefine jobs[j].dev;
        end;
      end;
    end;
  end;
  undefine dev[d];
  dev[d].state := DEV_FREE;
end;

-- device of the oldest read entry
function oldest_read() : dev_t;
begin
  for j := 0 to JOBS-1 do
    if j < job_count then
      if jobs[j].kind = JOB_READ then return jobs[j].dev; end;
    end;
  end;
  error "no free device and no read entry";
end;

-- rules 1 to 3 of the device choice
procedure start_block(m : block_t; era : era_t);
var d : dev_t;
begin
  if !settings then return; end;

  undefine d;
  for e : dev_t do
    if dev[e].state = DEV_FREE then d := e; end;
  end;
  if isundefined(d) then
    for e : dev_t do
      if dev[e].state = DEV_READING then d := e; end;
    end;
    if !isundefined(d) then
      abort_read();
    else
      d := oldest_read();
      drop_complete(d);
    end;
  end;

  assert isundefined(read_dev) | read_dev != d "writer picked the device being read";
  dev[d].state := DEV_WRITING;
  dev[d].block := m;
  dev[d].era   := era;
  write_dev    := d;
end;

-- Rows are row 0 and the last row, so the next expected row is the last.
-- The device choice is made at a row 0 header, before its CRC is known, so
-- a bad row 0 still takes a device and may abort a search. The outcome is
-- settled at the row's end. A good row 0 that skips block numbers queues one
-- gap event for them, after the gap of the block it cut.
procedure take_row(b : block_t; last : boolean; good : boolean; era : era_t);
var blocked : boolean;
begin
  if rst[SDRAM] then return; end;
  blocked := job_count >= GAP_BELOW;
  if !isundefined(write_dev) then
    if b = dev[write_dev].block & last & good then
      dev[write_dev].state := DEV_COMPLETE;
      push_read(write_dev);
      undefine write_dev;
      return;
    end;
    lose_write(blocked);
  end;

  if !last then
    start_block(b, era);
    if !isundefined(write_dev) then
      if good then
        if BLOCKS > 2 then
          if !isundefined(last_started) then
            if b > last_started + 1 then
              push_gap(last_started + 1, b - last_started - 1, era, blocked);
            end;
          end;
          last_started := b;
        end;
      else
        undefine dev[write_dev];
        dev[write_dev].state := DEV_FREE;
        undefine write_dev;
      end;
    end;
  end;
end;

procedure take_link_down();
begin
  if !rst[SDRAM] then
    lose_write(job_count >= GAP_BELOW);
  end;
end;


-- ============================================================================
-- Hold entry and exit
-- ============================================================================

procedure reset_core();
begin
  phase := CORE_IDLE;
  undefine core_desc;
  undefine open;
  undefine open_era;
  undefine next_tile;
  undefine after;
end;

procedure hold_begins(x : domain_t);
begin
  if desc_full then desc_old := true; end;
  if free_full then free_old := true; end;
end;

procedure hold_ends(x : domain_t);
begin
  -- As first written, a side that reopens loads the far toggle and so takes
  -- in silence whatever was offered while it was closed.
  if CELL_AS_WRITTEN then
    if x = CORE & desc_full then
      desc_full := false;
      desc_old  := false;
      undefine desc_data;
    end;
    if x = SDRAM & free_full then
      free_full := false;
      free_old  := false;
      undefine free_data;
    end;
  end;

  -- the checker's stand-in for the descriptor epoch
  if x = SDRAM then
    if desc_full & desc_cut then desc_data.stale := true; end;
    for s : slot_t do
      if slot_state[s] = SLOT_FREE & !core_reads(s) then undefine slot_data[s]; end;
    end;
  end;
end;

procedure own_reset(x : domain_t);
begin
  if !hold(x) then
    hold_begins(x);
  end;
  rst[x] := true;

  if x = SDRAM then
    for d : dev_t do
      undefine dev[d];
      dev[d].state := DEV_FREE;
    end;
    undefine write_dev;
    undefine last_started;
    undefine jobs;
    job_count := 0;
    reader := READER_IDLE;
    undefine read_dev;
    undefine read_tile;
    undefine drain_dev;
    undefine drain_block;
    undefine drain_era;
    for s : slot_t do
      slot_state[s] := SLOT_FREE;
    end;
    settings := false;
    desc_old := desc_full;
    desc_cut := desc_full;
    if phase != CORE_IDLE then core_desc.stale := true; end;
  else
    free_old  := free_full;
    free_late := free_full;
    reset_core();
    undefine rec;
    if !RULE_IN_SENDER then
      undefine sent_last;
      undefine sent_open;
    end;
  end;
end;


-- ============================================================================
-- Start state
-- ============================================================================

startstate "power-up"
begin
  for x : domain_t do
    rst[x]       := false;
    rst_seen[x]  := false;
  end;
  desc_full := false;
  desc_old  := false;
  desc_cut  := false;
  undefine desc_data;
  free_full := false;
  free_old  := false;
  free_late := false;
  undefine free_data;
  core_seen := false;
  flush     := false;

  link_block := BLOCKS - 1;
  link_last  := true;
  link_era   := 1;

  for d : dev_t do
    undefine dev[d];
    dev[d].state := DEV_FREE;
  end;
  undefine write_dev;
  undefine last_started;
  settings := false;
  undefine jobs;
  job_count    := 0;
  reader       := READER_IDLE;
  undefine read_dev;
  undefine read_tile;
  undefine drain_dev;
  undefine drain_block;
  undefine drain_era;
  for s : slot_t do
    slot_state[s] := SLOT_FREE;
  end;

  reset_core();
  undefine rec;

  undefine sent_last;
  undefine sent_open;

  undefine slot_data;
  undefine mon_era;
  undefine mon_last;
  undefine mon_open;
end;


-- ============================================================================
-- Channelizer and link
-- ============================================================================

-- A block is row 0 and its last row. Rows between them behave like the last
-- row's CRC check as far as ownership goes, so they are left out.

rule "row in order"
  !(link_last & link_block = BLOCKS - 1)
==>
begin
  if link_last then
    link_block := link_block + 1;
  end;
  link_last := !link_last;
  take_row(link_block, link_last, true, link_era);
end;

rule "row with bad CRC"
  LINK_ERRORS & !(link_last & link_block = BLOCKS - 1)
==>
begin
  if link_last then
    link_block := link_block + 1;
  end;
  link_last := !link_last;
  take_row(link_block, link_last, false, link_era);
end;

rule "row 0 of the next block mid-block"
  LINK_ERRORS & !link_last & link_block + 1 < BLOCKS
==>
begin
  link_block := link_block + 1;
  take_row(link_block, false, true, link_era);
end;

rule "last row of the next block mid-block"
  LINK_ERRORS & !link_last & link_block + 1 < BLOCKS
==>
begin
  link_block := link_block + 1;
  link_last  := true;
  take_row(link_block, true, true, link_era);
end;

rule "sequence jump over one block"
  LINK_ERRORS & link_block + 2 < BLOCKS
==>
begin
  link_block := link_block + 2;
  link_last  := false;
  take_row(link_block, false, true, link_era);
end;

-- The checker's block era is one bit, so a restart waits until the era
-- before the current one has left the system.
rule "sequence restart"
  !era_live(1 - link_era)
==>
begin
  if !isundefined(mon_era) then
    if mon_era != link_era then undefine mon_era; end;
  end;
  link_era   := 1 - link_era;
  link_block := 0;
  link_last  := false;
  take_row(link_block, false, true, link_era);
end;

rule "last row repeated"
  LINK_ERRORS & link_last
==>
begin
  take_row(link_block, true, true, link_era);
end;

rule "link loss or link reset"
  !isundefined(write_dev)
==>
begin
  take_link_down();
end;

-- The settings crossing is checked on its own in toggle_xfer.m.
rule "settings resent after an sdram reset"
  !rst[SDRAM] & !settings
==>
begin
  settings := true;
end;


-- ============================================================================
-- Domain resets
-- ============================================================================

ruleset x : domain_t do

  rule "reset asserted"
    RESETS & !rst[x] & (x = SDRAM -> SDRAM_RESETS) & (x = CORE -> CORE_RESETS)
  ==>
  begin
    own_reset(x);
  end;

  -- A reset lasts until every synchronizer between the domains has settled.
  -- A core reset request lasts long enough to reach the tile reader, and an
  -- sdram reset request long enough to reach the core (32 ref_clk cycles
  -- against three core_clk cycles).
  rule "reset released"
    rst[x] & settled() & (x = CORE -> core_seen)
    & (x = SDRAM & RESET_OUTLASTS -> flush)
  ==>
  begin
    rst[x] := false;
    if !hold(x) then
      hold_ends(x);
    end;
  end;

end;


-- ============================================================================
-- Synchronizers and channels
-- ============================================================================

-- The toggle cells are reduced to one-place channels here. toggle_xfer.m
-- checks the cell itself, register by register, against the same behaviour.

ruleset x : domain_t do

  -- The tile reader sees the end of a core reset request before the
  -- descriptor cell has finished its handshake.
  rule "far reset seen"
    rst_seen[x] != rst[far(x)] & !(x = SDRAM & rst_seen[x] & core_seen)
  ==>
  var before : boolean;
  begin
    before := hold(x);
    rst_seen[x] := rst[far(x)];
    if !before & hold(x) then
      hold_begins(x);
    elsif before & !hold(x) then
      hold_ends(x);
    end;
  end;

end;

-- The core reset request reaches the tile reader through its own
-- synchronizer. The reader frees both slots, withdraws a tile descriptor it
-- still offers, and ends any read as lost.
rule "core reset seen by the reader"
  rst[CORE] & !core_seen
==>
begin
  core_seen := true;
  for s : slot_t do
    slot_state[s] := SLOT_FREE;
  end;
  abort_read();
  if desc_full & !desc_data.gap then
    desc_full := false;
    desc_old  := false;
    desc_cut  := false;
    undefine desc_data;
  end;
end;

rule "core reset release seen by the reader"
  !rst[CORE] & core_seen
==>
begin
  core_seen := false;
end;

-- The core sees the sdram reset request through its own synchronizer, apart
-- from both cells. While it sees the request it holds its queues and search
-- in reset, so every tile and gap event it took is dropped without a slot
-- return. A record already formed and the block after the last event stay.
rule "sdram reset seen by the core"
  flush != rst[SDRAM]
==>
begin
  flush := rst[SDRAM];
  if flush then
    if CORE_FLUSH & !(RETURN_KEPT & phase = CORE_DONE) then
      phase := CORE_IDLE;
      undefine core_desc;
    end;
    undefine open;
    undefine open_era;
    undefine next_tile;
  end;
end;

-- An offer made before a hold is withdrawn by the reload of the side that
-- was reset, unless the destination took it before it saw the hold.
rule "old descriptor offer withdrawn"
  desc_full & desc_old & (hold(SDRAM) | hold(CORE))
==>
begin
  desc_full := false;
  desc_old  := false;
  desc_cut  := false;
  undefine desc_data;
end;

-- A gap descriptor still in the tile reader's register, not yet taken by
-- the cell, survives a core reset.
rule "old gap offer kept"
  desc_full & desc_old & desc_data.gap & !desc_cut
==>
begin
  desc_old := false;
end;

rule "old free offer withdrawn"
  free_full & free_old & (hold(SDRAM) | hold(CORE))
==>
begin
  free_full := false;
  free_old  := false;
  free_late := false;
  undefine free_data;
end;


-- ============================================================================
-- Tile reader
-- ============================================================================

procedure offer(gap : boolean; block : block_t; count : count_t; era : era_t);
begin
  desc_data.gap   := gap;
  desc_data.block := block;
  if gap then
    desc_data.count := count;
  else
    undefine desc_data.count;
  end;
  undefine desc_data.tile;
  undefine desc_data.slot;
  desc_data.last  := false;
  desc_data.stale := false;
  desc_data.era   := era;
  desc_full := true;
  desc_old  := false;
  desc_cut  := false;
end;

rule "read starts"
  !rst[SDRAM] & reader = READER_IDLE & job_count > 0 & jobs[0].kind = JOB_READ
==>
begin
  assert dev[jobs[0].dev].state = DEV_COMPLETE "read job for a device not complete";
  read_dev  := jobs[0].dev;
  read_tile := 0;
  dev[read_dev].state := DEV_READING;
  reader := READER_BUSY;
  pop_job();
  if core_seen then abort_read(); end;
end;

ruleset s : slot_t do
  rule "tile filled and offered"
    !rst[SDRAM] & reader = READER_BUSY & slot_state[s] = SLOT_FREE & !desc_full
  ==>
  begin
    assert !core_reads(s) "slot written while the core reads it";

    slot_data[s].block := dev[read_dev].block;
    slot_data[s].tile  := read_tile;
    slot_data[s].era   := dev[read_dev].era;
    slot_state[s] := SLOT_CORE;

    offer(false, dev[read_dev].block, 1, dev[read_dev].era);
    desc_data.tile := read_tile;
    desc_data.slot := s;
    desc_data.last := read_tile = TILES - 1;

    if read_tile = TILES - 1 then
      undefine dev[read_dev];
      dev[read_dev].state := DEV_FREE;
      undefine read_dev;
      undefine read_tile;
      reader := READER_IDLE;
    else
      read_tile := read_tile + 1;
    end;
  end;
end;

-- The gap of an aborted read leaves ahead of every queued entry.
rule "aborted read offered as a gap"
  !rst[SDRAM] & reader = READER_DRAIN & !desc_full
==>
begin
  offer(true, drain_block, 1, drain_era);
  if dev[drain_dev].state = DEV_READING then
    undefine dev[drain_dev];
    dev[drain_dev].state := DEV_FREE;
  end;
  undefine drain_dev;
  undefine drain_block;
  undefine drain_era;
  reader := READER_IDLE;
end;

rule "gap event offered"
  !rst[SDRAM] & reader = READER_IDLE & job_count > 0 & jobs[0].kind = JOB_GAP
  & !desc_full
==>
begin
  offer(true, jobs[0].first, jobs[0].count, jobs[0].era);
  pop_job();
end;

-- A late free clears a busy flag that the reset already cleared.
rule "slot free taken"
  ready(SDRAM) & free_full
==>
begin
  if !free_late then
    assert slot_state[free_data] = SLOT_CORE "free of a slot the core does not own";
    slot_state[free_data] := SLOT_FREE;
    undefine slot_data[free_data];
  end;
  free_full := false;
  free_old  := false;
  free_late := false;
  undefine free_data;
end;


-- ============================================================================
-- Search core
-- ============================================================================

function skip_needed() : boolean;
begin
  if BLOCKS = 2 | isundefined(after) then return false; end;
  return core_desc.block > after;
end;

-- a gap event becomes its record, a tile goes to the search
procedure event_done();
begin
  if core_desc.gap then
    rec.kind  := REC_GAP;
    rec.block := core_desc.block;
    rec.count := core_desc.count;
    rec.era   := core_desc.era;
    if BLOCKS > 2 then after := core_desc.block + core_desc.count; end;
    undefine core_desc;
    phase := CORE_IDLE;
  else
    if BLOCKS > 2 then after := core_desc.block + 1; end;
    phase := CORE_READING;
  end;
end;

rule "descriptor taken"
  !rst[CORE] & !flush & phase = CORE_IDLE & isundefined(rec.kind) & desc_full
  & (EARLY_ACCEPT | ready(CORE))
==>
begin
  assert !desc_data.stale "stale descriptor used after a reset";
  alias d : desc_data do
    if d.gap then
      if !isundefined(open) then
        assert d.block = open & d.era = open_era "gap event does not close the open block";
      end;
      undefine open;
      undefine open_era;
      undefine next_tile;
    else
      if isundefined(open) then
        assert d.tile = 0 "tile of a block that was never opened";
        open     := d.block;
        open_era := d.era;
      else
        assert d.block = open & d.era = open_era & d.tile = next_tile
          "tile out of order within a block";
      end;
      if d.last then
        undefine open;
        undefine open_era;
        undefine next_tile;
      else
        next_tile := d.tile + 1;
      end;
    end;
  end;
  core_desc := desc_data;
  if desc_cut then core_desc.stale := true; end;
  phase     := CORE_EVENT;
  if !skip_needed() then event_done(); end;
  desc_full := false;
  desc_old  := false;
  desc_cut  := false;
  undefine desc_data;
end;

-- A jump forward past the block after the last event gives one gap record
-- for the numbers between, ahead of the event itself. With two block numbers
-- no jump is possible, and the core's count is left out.
rule "skip record written"
  !rst[CORE] & !flush & phase = CORE_EVENT & isundefined(rec.kind) & skip_needed()
==>
begin
  rec.kind  := REC_GAP;
  rec.block := after;
  rec.count := core_desc.block - after;
  rec.era   := core_desc.era;
  after     := core_desc.block;
end;

rule "event after its skip record"
  !rst[CORE] & !flush & phase = CORE_EVENT & isundefined(rec.kind) & !skip_needed()
==>
begin
  event_done();
end;

rule "tile searched"
  !rst[CORE] & !flush & phase = CORE_READING
==>
begin
  assert !isundefined(slot_data[core_desc.slot].block)
    "slot holds another tile than its descriptor names";
  assert slot_data[core_desc.slot].block = core_desc.block
       & slot_data[core_desc.slot].tile  = core_desc.tile
       & slot_data[core_desc.slot].era   = core_desc.era
    "slot holds another tile than its descriptor names";
  phase := CORE_DONE;
end;

rule "slot freed and records written"
  !rst[CORE] & !flush & phase = CORE_DONE & ready(CORE) & !free_full
  & isundefined(rec.kind)
==>
begin
  free_data := core_desc.slot;
  free_full := true;
  free_late := false;

  rec.block := core_desc.block;
  rec.era   := core_desc.era;
  rec.count := 1;
  if core_desc.last then
    rec.kind := REC_BLOCK;
  else
    rec.kind := REC_HIT;
  end;
  undefine core_desc;
  phase := CORE_IDLE;
end;


-- ============================================================================
-- Record closer
-- ============================================================================

-- A block whose hits left is closed with one gap record when another block's
-- record comes first, and skipped numbers get one gap record after it.
rule "record sent"
  !isundefined(rec.kind)
==>
var known  : boolean;
    era    : era_t;
    closed : boolean;
begin
  known := !isundefined(mon_era);
  if known then era := mon_era; else era := rec.era; end;
  closed := false;

  if !isundefined(sent_open) then
    if rec.block != sent_open then
      monitor(REC_GAP, sent_open, 1, era);
      sent_last := sent_open;
      undefine sent_open;
      closed := true;
    end;
  end;
  if isundefined(sent_open) & !isundefined(sent_last) then
    if rec.block > sent_last + 1 then
      if closed then
        monitor(REC_GAP, sent_last + 1, rec.block - sent_last - 1, era);
      else
        monitor(REC_GAP, sent_last + 1, rec.block - sent_last - 1, rec.era);
      end;
      sent_last := rec.block - 1;
    end;
  end;

  -- the checker skips a record that follows a lapped era
  if !known then undefine mon_era; end;
  monitor(rec.kind, rec.block, rec.count, rec.era);

  switch rec.kind
  case REC_HIT:
    sent_open := rec.block;
  case REC_BLOCK:
    sent_last := rec.block;
    undefine sent_open;
  case REC_GAP:
    sent_last := rec.block + rec.count - 1;
    undefine sent_open;
  end;
  undefine rec;
end;


-- ============================================================================
-- Properties
-- ============================================================================

invariant "device written while it is read"
  isundefined(write_dev) | isundefined(read_dev) | write_dev != read_dev;

invariant "device table matches the writer"
  isundefined(write_dev) | dev[write_dev].state = DEV_WRITING;

invariant "device table matches the reader"
  isundefined(read_dev) | dev[read_dev].state = DEV_READING;

invariant "core reads a slot the buffer manager holds free"
  phase != CORE_READING | slot_state[core_desc.slot] = SLOT_CORE
  | rst[SDRAM] & core_desc.stale;

invariant "event of before an sdram reset kept after it"
  phase = CORE_IDLE | !core_desc.stale | rst[SDRAM];

liveness "search resumes"
  phase = CORE_READING;
