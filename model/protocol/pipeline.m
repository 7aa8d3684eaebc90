-- ============================================================================
-- pipeline.m
-- Buffer manager job pipeline, cycle by cycle
-- ============================================================================

const
  DEPTH   : 7;    -- work queue entries
  RESERVE : 4;    -- gap events refused from DEPTH - RESERVE entries on
  JOBS    : 3;    -- jobs launched after a row event up to its row_decided
  CYCLES  : 0;    -- cycles from a row event to its row_decided, 0 unchecked
  TAGS    : 8;    -- open blocks the checker can tell apart

  -- manager rules, edited by run.sh
  POP_WHEN_READY : true;   -- a queue job launches only when its head can leave
  SEEN_WAITING   : true;   -- a registered read end counts in the device choice
  RETRY          : true;   -- a row header is decided again after a read end
  LOST_IF_BUSY   : true;   -- an abort is counted lost only if the reader is busy

  -- model size, edited by run.sh
  PAGES    : true;    -- last page of a block still in its page FIFO at the row end
  PROGRESS : false;   -- search for a path to no open block from every state

type
  dev_t   : 0..1;
  phase_t : 0..6;
  jobs_t  : 0..JOBS;
  wait_t  : 0..CYCLES;
  tag_t   : 0..TAGS-1;
  tags_t  : array [tag_t] of boolean;
  open_t  : 0..TAGS;
  used_t  : 0..DEPTH;
  index_t : 0..DEPTH-1;

  device_state_t : enum { FREE, WRITING, COMPLETE, READING };
  job_t          : enum { JOB_DONE, JOB_START, JOB_END, JOB_LINK, JOB_POP };
  row_kind_t     : enum { ROW_NONE, ROW_CONTINUE, ROW_START, ROW_MISMATCH };
  action_t       : enum { ACT_DONE, ACT_BEGIN, ACT_CONTINUE, ACT_MISMATCH, ACT_IGNORE,
                          ACT_END_CRC, ACT_END_UNQUEUED, ACT_END_COMPLETE,
                          ACT_END_MISMATCH, ACT_END_START, ACT_END_OTHER, ACT_LINK,
                          ACT_POP_GAP, ACT_POP_READ, ACT_POP_STALE, ACT_POP_NONE };

  -- A gap entry of skipped block numbers carries no tag.
  entry_kind_t : enum { GAP, SKIP, READ };

  entry_t : record
    kind   : entry_kind_t;
    device : dev_t;
    tag    : tag_t;
  end;

  -- Row headers by what the facts make of them: row 0, row 0 after skipped
  -- block numbers, the next row of the block being written, or another row.
  header_t : enum { H_ZERO, H_ZERO_SKIP, H_NEXT, H_OTHER };

  writer_state_t : enum { W_IDLE, W_DECIDE, W_WRITE, W_DROP, W_SETTLE };
  event_t        : enum { EV_START, EV_END, EV_LINK };
  writer_step_t  : enum { W_NOTHING, W_ZERO, W_ZERO_SKIP, W_NEXT, W_OTHER,
                          W_END_GOOD, W_END_PAGE, W_END_BAD, W_LINK_DOWN };
  reader_state_t : enum { R_IDLE, R_BUSY, R_DRAIN };
  reader_step_t  : enum { R_NOTHING, R_LAST_TILE, R_CORE_RESET, R_DRAINED, R_TAKEN };

  state_t : record
    -- jobs
    phase      : phase_t;
    job        : job_t;
    want_done  : boolean;
    want_start : boolean;
    want_end   : boolean;
    want_link  : boolean;
    head_fact  : boolean;
    action     : action_t;
    choice     : dev_t;
    aborts     : boolean;
    drops      : boolean;
    retried    : boolean;   -- header sent round again at the decision
    refused    : boolean;   -- gap of the job refused at the decision

    -- registered levels
    reader_idle      : boolean;
    reader_gap_ready : boolean;
    writer_idle      : boolean;

    -- device table
    table : array [dev_t] of device_state_t;
    older : dev_t;
    block : array [dev_t] of tag_t;   -- tag in place of the block number

    -- row state
    active       : boolean;
    device       : dev_t;
    current_tag  : tag_t;
    started      : boolean;
    row_kind     : row_kind_t;
    skip_needed  : boolean;
    start_device : dev_t;
    start_tag    : tag_t;
    had_active   : boolean;

    -- work queue, head at entry 0
    queue        : array [index_t] of entry_t;
    used         : used_t;
    read_index   : array [dev_t] of index_t;
    gaps_blocked : boolean;
    head         : entry_t;
    write_valid  : boolean;
    write_append : boolean;
    write_index  : index_t;
    write_entry  : entry_t;
    second_valid : boolean;
    second_entry : entry_t;

    -- manager outputs
    row_decided : boolean;
    row_accept  : boolean;
    row_device  : dev_t;
    read_start  : boolean;
    read_abort  : boolean;
    gap_valid   : boolean;

    -- block writer and page FIFOs
    writer     : writer_state_t;
    event      : event_t;
    header     : header_t;
    row_ok     : boolean;
    write_dev  : dev_t;
    fresh      : boolean;   -- cycle of the row event pulse
    pending    : array [dev_t] of boolean;
    write_idle : boolean;

    -- tile reader and core
    reader     : reader_state_t;
    read_dev   : dev_t;
    read_tag   : tag_t;
    read_done  : boolean;
    desc_valid : boolean;

    -- checker
    launches : jobs_t;
    waited   : wait_t;
    counted  : boolean;   -- read counted in SDRAM_BLOCKS_LOST
    open     : open_t;
  end;

var
  s : state_t;


-- ============================================================================
-- Helpers
-- ============================================================================

function waiting(w : writer_state_t) : boolean;
begin
  return w = W_DECIDE | w = W_SETTLE;
end;

-- A device counts as read from the apply until its read ends.
function being_read(t : state_t; d : dev_t) : boolean;
begin
  return t.table[d] = READING & t.reader != R_IDLE & t.read_dev = d;
end;

procedure shift_queue(var n : state_t; t : state_t);
begin
  for i : index_t do
    if i < DEPTH - 1 then
      if isundefined(t.queue[i + 1].kind) then
        undefine n.queue[i];
      else
        n.queue[i] := t.queue[i + 1];
      end;
    end;
  end;
  undefine n.queue[DEPTH - 1];
  n.used := t.used - 1;
  for d : dev_t do
    if !isundefined(t.read_index[d]) then
      if t.read_index[d] = 0 then
        undefine n.read_index[d];
      else
        n.read_index[d] := t.read_index[d] - 1;
      end;
    end;
  end;
end;

procedure retag(var tag : tag_t; closing : tags_t);
var below : 0..TAGS;
begin
  if !isundefined(tag) then
    if closing[tag] then
      undefine tag;
    else
      below := 0;
      for t : tag_t do
        if t < tag & closing[t] then below := below + 1; end;
      end;
      tag := tag - below;
    end;
  end;
end;

-- Closed blocks lose their tags and the open ones are renumbered from 0 in
-- the order they started, so states differ only in what is still open.
procedure close_tags(var n : state_t; closing : tags_t);
var closed : 0..TAGS;
begin
  closed := 0;
  for t : tag_t do
    if closing[t] then closed := closed + 1; end;
  end;
  if closed > 0 then
    for d : dev_t do retag(n.block[d], closing); end;
    retag(n.current_tag, closing);
    retag(n.start_tag, closing);
    for i : index_t do
      if !isundefined(n.queue[i].kind) then retag(n.queue[i].tag, closing); end;
    end;
    if !isundefined(n.head.kind) then retag(n.head.tag, closing); end;
    if n.write_valid then retag(n.write_entry.tag, closing); end;
    if n.second_valid then retag(n.second_entry.tag, closing); end;
    retag(n.read_tag, closing);
    n.open := n.open - closed;
  end;
end;

-- Queue entries that the action of a job pushes, before gap events are
-- refused near full.
procedure job_pushes(t : state_t; var first_push : boolean; var first_entry : entry_t;
                     var next_push : boolean; var next_entry : entry_t);
begin
  switch t.action
  case ACT_END_CRC, ACT_END_MISMATCH:
    first_push := true;
    first_entry.kind := GAP;
    first_entry.tag  := t.current_tag;

  case ACT_END_COMPLETE:
    first_push := true;
    first_entry.kind   := READ;
    first_entry.device := t.device;
    first_entry.tag    := t.current_tag;

  case ACT_END_START:
    if t.had_active then
      first_push := true;
      first_entry.kind := GAP;
      first_entry.tag  := t.current_tag;
    end;
    if t.row_ok & t.skip_needed then
      next_push := true;
      next_entry.kind := SKIP;
    end;

  case ACT_LINK:
    if t.active & (t.row_kind != ROW_START | t.had_active) then
      first_push := true;
      first_entry.kind := GAP;
      first_entry.tag  := t.current_tag;
    end;

  else
  end;
end;

-- Rules 1 to 3 of the device choice on the table as it stands at the apply.
-- A read that ended before the apply counts as ended, and one whose end is
-- registered in the apply cycle itself still counts as read, because the
-- table shows it as read until the job of the read end.
procedure expect_choice(t : state_t);
var free : array [dev_t] of boolean;
    read : array [dev_t] of boolean;
    pick : dev_t;
    aborts, drops : boolean;
begin
  for d : dev_t do
    read[d] := being_read(t, d) | (t.table[d] = READING & t.read_done);
    free[d] := t.table[d] = FREE | t.table[d] = WRITING
               | (t.table[d] = READING & !read[d]);
  end;
  aborts := false;
  drops  := false;
  if free[0] then
    pick := 0;
  elsif free[1] then
    pick := 1;
  elsif read[0] | read[1] then
    pick   := (read[0] ? 0 : 1);
    aborts := true;
  else
    pick  := (t.block[0] < t.block[1] ? 0 : 1);
    drops := true;
  end;
  assert t.choice = pick & t.aborts = aborts & t.drops = drops
    "device choice differs from the rules on the table at apply";
end;


-- ============================================================================
-- Reset
-- ============================================================================

startstate "reset"
begin
  undefine s;
  s.phase      := 0;
  s.want_done  := false;
  s.want_start := false;
  s.want_end   := false;
  s.want_link  := false;

  s.reader_idle      := false;
  s.reader_gap_ready := false;
  s.writer_idle      := false;

  for d : dev_t do
    s.table[d]   := FREE;
    s.pending[d] := false;
  end;
  s.active       := false;
  s.started      := false;
  s.row_kind     := ROW_NONE;
  s.used         := 0;
  s.gaps_blocked := false;
  s.write_valid  := false;
  s.second_valid := false;

  s.row_decided := false;
  s.row_accept  := false;
  s.read_start  := false;
  s.read_abort  := false;
  s.gap_valid   := false;

  s.writer     := W_IDLE;
  s.write_idle := false;
  s.reader     := R_IDLE;
  s.read_done  := false;
  s.desc_valid := false;
  s.counted    := false;
  s.open       := 0;
end;


-- ============================================================================
-- Page written to its device, between two edges
-- ============================================================================

ruleset d : dev_t do
  rule "page written"
    s.pending[d]
  ==>
  begin
    s.pending[d] := false;
  end;
end;


-- ============================================================================
-- One sdram_clk edge
-- ============================================================================

ruleset step : writer_step_t; taken : reader_step_t do
  rule "clock"
    (step = W_NOTHING
     | ((step = W_ZERO | step = W_OTHER) & s.writer = W_IDLE)
     | (step = W_ZERO_SKIP & s.writer = W_IDLE & s.started)
     | (step = W_NEXT & s.writer = W_IDLE & s.active)
     | (step = W_END_BAD & (s.writer = W_WRITE | s.writer = W_DROP))
     -- A good row takes 2.62 ms and a page at most 4.05 us, so the last page
     -- of a block is in its device before the next good row ends.
     | (step = W_END_GOOD & (s.writer = W_WRITE | s.writer = W_DROP) & !s.pending[0] & !s.pending[1])
     | (step = W_END_PAGE & PAGES & s.writer = W_WRITE & !s.pending[0] & !s.pending[1])
     | (step = W_LINK_DOWN & s.writer != W_DECIDE & s.writer != W_SETTLE))
    & (taken = R_NOTHING
       | ((taken = R_LAST_TILE | taken = R_CORE_RESET) & s.reader = R_BUSY)
       | (taken = R_DRAINED & s.reader = R_DRAIN)
       | (taken = R_TAKEN & s.reader = R_IDLE & s.desc_valid))
  ==>
  var n           : state_t;
      read_idle   : boolean;
      gap_ready   : boolean;
      pulse       : boolean;
      can_pop     : boolean;
      launch      : boolean;
      next_job    : job_t;
      retry       : boolean;
      first_push  : boolean;
      first_entry : entry_t;
      next_push   : boolean;
      next_entry  : entry_t;
      lost_event  : boolean;
      finished    : boolean;
      reported    : boolean;
      report_tag  : tag_t;
      closing     : tags_t;
      seen        : array [dev_t] of device_state_t;
      pick        : dev_t;
  begin
    n := s;
    for t : tag_t do closing[t] := false; end;
    first_push := false;
    next_push  := false;
    undefine first_entry;
    undefine next_entry;
    lost_event := false;
    finished   := false;
    reported   := false;
    undefine report_tag;

    -- ----------------------------------------------------------------------
    -- Levels and pulses
    -- ----------------------------------------------------------------------
    read_idle := s.reader = R_IDLE & !s.read_start;
    gap_ready := read_idle & !s.desc_valid;
    pulse     := waiting(s.writer) & s.fresh;

    n.reader_idle      := read_idle;
    n.reader_gap_ready := gap_ready;
    n.writer_idle      := s.write_idle;

    n.row_decided := false;
    n.row_accept  := false;
    undefine n.row_device;
    n.read_start  := false;
    n.read_abort  := false;
    n.gap_valid   := false;

    -- ----------------------------------------------------------------------
    -- Launch
    -- ----------------------------------------------------------------------
    can_pop := false;
    if s.phase = 0 & s.used > 0 then
      if !POP_WHEN_READY then
        can_pop := true;
      elsif s.head.kind = READ then
        can_pop := s.reader_idle & s.writer_idle;
      else
        can_pop := s.reader_idle & s.reader_gap_ready;
      end;
    end;
    launch := s.phase = 0
              & (s.want_done | s.want_start | s.want_end | s.want_link | can_pop);

    if s.want_done then
      next_job := JOB_DONE;
    elsif s.want_end then
      next_job := JOB_END;
    elsif s.want_link then
      next_job := JOB_LINK;
    elsif s.want_start then
      next_job := JOB_START;
    else
      next_job := JOB_POP;
    end;

    -- Jobs for a waiting row event follow back to back, so each one counted
    -- here adds seven cycles.
    if waiting(s.writer) & !s.fresh & s.phase = 0 then
      if !launch then error "manager idle while a row event waits"; end;
      if s.launches = JOBS then error "row event waits for more jobs than the bound"; end;
      n.launches := s.launches + 1;
    end;

    if launch then
      n.phase := 1;
      n.job   := next_job;
    elsif s.phase > 0 & s.phase < 6 then
      n.phase := s.phase + 1;
    else
      n.phase := 0;
      undefine n.job;
    end;

    -- A read that ends between the launch and the decision of a row header
    -- sends the header round again.
    retry := RETRY & s.phase = 3 & s.job = JOB_START & (s.want_done | s.read_done);

    -- requests
    if s.read_done then
      n.want_done := true;
    elsif launch & next_job = JOB_DONE then
      n.want_done := false;
    end;
    if (pulse & s.event = EV_START) | retry then
      n.want_start := true;
    elsif launch & next_job = JOB_START then
      n.want_start := false;
    end;
    if pulse & s.event = EV_END then
      n.want_end := true;
    elsif launch & next_job = JOB_END then
      n.want_end := false;
    end;
    if pulse & s.event = EV_LINK then
      n.want_link := true;
    elsif launch & next_job = JOB_LINK then
      n.want_link := false;
    end;

    -- ----------------------------------------------------------------------
    -- Job cycle 1, facts
    -- ----------------------------------------------------------------------
    -- Only the planned queue job checks its head here. Every other fact is
    -- taken again in cycle 2 from held inputs and unchanged registers.
    if s.phase = 1 & s.job = JOB_POP & !POP_WHEN_READY then
      if s.head.kind = READ then
        n.head_fact := s.reader_idle & s.writer_idle;
      else
        n.head_fact := s.reader_idle & s.reader_gap_ready;
      end;
    end;

    -- ----------------------------------------------------------------------
    -- Job cycle 2, action
    -- ----------------------------------------------------------------------
    -- The choice registers load in every cycle, so the apply uses the choice
    -- made here, one cycle after the facts.
    if s.phase = 2 then
      switch s.job
      case JOB_DONE:
        n.action := ACT_DONE;

      case JOB_START:
        if s.header = H_ZERO | s.header = H_ZERO_SKIP then
          n.action := ACT_BEGIN;
        elsif !s.active then
          n.action := ACT_IGNORE;
        elsif s.header = H_NEXT then
          n.action := ACT_CONTINUE;
        else
          n.action := ACT_MISMATCH;
        end;

        for d : dev_t do
          seen[d] := s.table[d];
          if s.table[d] = READING & (s.read_done | (SEEN_WAITING & s.want_done)) then
            seen[d] := FREE;
          end;
        end;
        n.aborts := false;
        n.drops  := false;
        pick     := 0;
        if seen[0] = READING then
          pick := 1;
        elsif seen[1] = READING then
          pick := 0;
        elsif seen[0] = COMPLETE & seen[1] = COMPLETE then
          pick    := s.older;
          n.drops := true;
        elsif seen[0] = COMPLETE then
          pick := 1;
        end;
        if seen[pick] = COMPLETE & seen[1 - pick] = READING then
          pick     := 1 - pick;
          n.aborts := true;
        end;
        n.choice := pick;

      case JOB_END:
        switch s.row_kind
        case ROW_CONTINUE:
          if !s.row_ok then
            n.action := ACT_END_CRC;
          elsif s.gaps_blocked then
            n.action := ACT_END_UNQUEUED;
          else
            n.action := ACT_END_COMPLETE;
          end;
        case ROW_MISMATCH:
          n.action := ACT_END_MISMATCH;
        case ROW_START:
          n.action := ACT_END_START;
        case ROW_NONE:
          n.action := ACT_END_OTHER;
        end;

      case JOB_LINK:
        n.action := ACT_LINK;

      case JOB_POP:
        if !POP_WHEN_READY & !s.head_fact then
          n.action := ACT_POP_NONE;
        elsif s.head.kind != READ then
          n.action := ACT_POP_GAP;
        elsif s.table[s.head.device] = COMPLETE then
          n.action := ACT_POP_READ;
        else
          n.action := ACT_POP_STALE;
        end;
      end;
    end;

    -- ----------------------------------------------------------------------
    -- Job cycle 3, decision
    -- ----------------------------------------------------------------------
    -- The retry and the queue writes of the job are registered here, and
    -- the entries are written in cycles 4 and 5.
    if s.phase = 3 then
      n.retried := retry;
      job_pushes(s, first_push, first_entry, next_push, next_entry);

      -- Gap events are refused near full, and the record closer reports
      -- those blocks by number.
      n.refused := false;
      if s.gaps_blocked then
        if first_push & first_entry.kind = GAP then
          first_push := false;
          n.refused  := true;
        end;
        next_push := false;
      end;

      -- rule 3 turns the dropped block's read entry into its gap
      if s.action = ACT_BEGIN & !retry & s.drops then
        n.write_valid  := true;
        n.write_append := false;
        n.write_index  := s.read_index[s.older];
        n.write_entry.kind := GAP;
        undefine n.write_entry.device;
        n.write_entry.tag  := s.block[s.older];
      end;

      if first_push | next_push then
        if s.used = DEPTH then error "work queue overflow"; end;
        n.write_valid  := true;
        n.write_append := true;
        n.write_index  := s.used;
        n.second_valid := first_push & next_push;
        if first_push then
          n.write_entry := first_entry;
          if next_push then n.second_entry := next_entry; end;
        else
          n.write_entry := next_entry;
        end;
      end;
    end;

    -- ----------------------------------------------------------------------
    -- Job cycle 4, apply
    -- ----------------------------------------------------------------------
    if s.phase = 4 then
      if s.refused then closing[s.current_tag] := true; end;

      switch s.action
      case ACT_DONE:
        for d : dev_t do
          if s.table[d] = READING then n.table[d] := FREE; end;
        end;

      -- row header
      case ACT_BEGIN:
        if !s.retried then
          expect_choice(s);
          n.row_decided := true;
          if s.aborts then
            n.read_abort := true;
            if !LOST_IF_BUSY then lost_event := true; end;
          end;

          assert s.open < TAGS "more open blocks than tags";
          n.table[s.choice] := WRITING;
          n.block[s.choice] := s.open;
          n.open            := s.open + 1;
          n.row_kind        := ROW_START;
          n.skip_needed     := s.header = H_ZERO_SKIP;
          n.start_device    := s.choice;
          n.start_tag       := s.open;
          n.had_active      := s.active;
          n.row_accept      := true;
          n.row_device      := s.choice;
        end;

      case ACT_CONTINUE:
        if !s.retried then
          n.row_decided := true;
          n.row_kind    := ROW_CONTINUE;
          n.row_accept  := true;
          n.row_device  := s.device;
        end;

      case ACT_MISMATCH:
        if !s.retried then
          n.row_decided := true;
          n.row_kind    := ROW_MISMATCH;
        end;

      case ACT_IGNORE:
        if !s.retried then
          n.row_decided := true;
          n.row_kind    := ROW_NONE;
        end;

      -- row end
      case ACT_END_CRC, ACT_END_MISMATCH:
        n.row_decided := true;
        n.row_kind    := ROW_NONE;
        n.table[s.device] := FREE;
        n.active          := false;

      -- The record closer reports a block dropped here by its number.
      case ACT_END_UNQUEUED:
        n.row_decided := true;
        n.row_kind    := ROW_NONE;
        n.table[s.device] := FREE;
        n.active          := false;
        closing[s.current_tag] := true;

      case ACT_END_COMPLETE:
        n.row_decided := true;
        n.row_kind    := ROW_NONE;
        n.read_index[s.device] := s.used;
        n.older           := (s.table[1 - s.device] = COMPLETE ? 1 - s.device : s.device);
        n.table[s.device] := COMPLETE;
        n.active          := false;

      case ACT_END_START:
        n.row_decided := true;
        n.row_kind    := ROW_NONE;
        if s.had_active then
          if s.device != s.start_device then n.table[s.device] := FREE; end;
        end;
        if s.row_ok then
          n.active       := true;
          n.device       := s.start_device;
          n.current_tag  := s.start_tag;
          n.started      := true;
        else
          n.table[s.start_device] := FREE;
          n.active := false;
          closing[s.start_tag] := true;
        end;

      case ACT_END_OTHER:
        n.row_decided := true;
        n.row_kind    := ROW_NONE;

      case ACT_LINK:
        n.row_decided := true;
        n.row_kind    := ROW_NONE;
        if s.row_kind = ROW_START then
          n.table[s.start_device] := FREE;
          if s.had_active & s.device != s.start_device then n.table[s.device] := FREE; end;
          closing[s.start_tag] := true;
        elsif s.active then
          n.table[s.device] := FREE;
        end;
        n.active := false;

      -- queue head
      case ACT_POP_GAP:
        n.gap_valid := true;
        shift_queue(n, s);

      case ACT_POP_READ:
        n.table[s.head.device] := READING;
        n.read_start := true;
        shift_queue(n, s);

      case ACT_POP_STALE:
        shift_queue(n, s);

      case ACT_POP_NONE:
      end;
    end;

    -- ----------------------------------------------------------------------
    -- Queue writes, job cycles 4 and 5
    -- ----------------------------------------------------------------------
    if s.write_valid then
      if s.write_entry.kind = SKIP & s.second_valid then
        error "skipped numbers queued ahead of the block before them";
      end;
      if s.write_append then
        if s.used = DEPTH then error "work queue overflow"; end;
        n.used := s.used + 1;
      end;
      n.queue[s.write_index] := s.write_entry;

      n.write_valid := s.second_valid;
      if s.second_valid then
        if s.write_index = DEPTH - 1 then error "work queue overflow"; end;
        n.write_index := s.write_index + 1;
        n.write_entry := s.second_entry;
      end;
      n.second_valid := false;
    end;

    -- job cycle 6, head entry read again
    if s.phase = 6 then
      if s.used > 0 then
        n.head := s.queue[0];
      else
        undefine n.head;
      end;
    end;

    n.gaps_blocked := s.used >= DEPTH - RESERVE;

    -- ----------------------------------------------------------------------
    -- Tile reader and core
    -- ----------------------------------------------------------------------
    if LOST_IF_BUSY & s.read_abort & !read_idle then lost_event := true; end;

    n.read_done := false;
    switch s.reader
    case R_IDLE:
      if lost_event then error "search counted lost although read whole"; end;
      if s.read_start then
        assert !s.pending[s.head.device] "read of a device with pages not yet written";
        n.reader     := R_BUSY;
        n.read_dev   := s.head.device;
        n.read_tag   := s.head.tag;
        n.desc_valid := false;
        n.counted    := false;
      elsif s.gap_valid then
        if !gap_ready then error "gap event while the reader cannot take it"; end;
        n.desc_valid := true;
        if s.head.kind = GAP then
          reported   := true;
          report_tag := s.head.tag;
        end;
      elsif taken = R_TAKEN then
        n.desc_valid := false;
      end;

    -- An abort wins over the last tile in the same cycle.
    case R_BUSY:
      if lost_event then n.counted := true; end;
      if s.read_abort then
        n.reader := R_DRAIN;
      elsif taken = R_LAST_TILE then
        if lost_event | s.counted then error "search counted lost although read whole"; end;
        finished := true;
      elsif taken = R_CORE_RESET then
        n.reader := R_DRAIN;
      end;

    case R_DRAIN:
      if taken = R_DRAINED then finished := true; end;
    end;

    if finished then
      n.reader     := R_IDLE;
      n.read_done  := true;
      n.desc_valid := true;
      reported     := true;
      report_tag   := s.read_tag;
    end;

    -- ----------------------------------------------------------------------
    -- Block writer
    -- ----------------------------------------------------------------------
    if waiting(s.writer) then
      if s.row_decided then
        if s.writer = W_DECIDE then
          if s.row_accept then
            n.writer    := W_WRITE;
            n.write_dev := s.row_device;
          else
            n.writer := W_DROP;
          end;
        else
          n.writer := W_IDLE;
        end;
      else
        if CYCLES > 0 then
          if s.waited = CYCLES then error "row event not decided within the cycle bound"; end;
          n.waited := s.waited + 1;
        end;
        n.fresh := false;
      end;
    else
      if s.row_decided then error "row_decided without a row event"; end;
      switch step
      case W_NOTHING:
      case W_ZERO, W_ZERO_SKIP, W_NEXT, W_OTHER:
        n.writer    := W_DECIDE;
        n.event     := EV_START;
        switch step
        case W_ZERO:      n.header := H_ZERO;
        case W_ZERO_SKIP: n.header := H_ZERO_SKIP;
        case W_NEXT:      n.header := H_NEXT;
        case W_OTHER:     n.header := H_OTHER;
        end;
        n.fresh     := true;
        n.launches  := 0;
        n.waited    := 0;
      case W_END_GOOD, W_END_PAGE, W_END_BAD:
        n.writer := W_SETTLE;
        n.event  := EV_END;
        n.row_ok := step != W_END_BAD;
        n.fresh    := true;
        n.launches := 0;
        n.waited   := 0;
        if step = W_END_PAGE then n.pending[s.write_dev] := true; end;
      case W_LINK_DOWN:
        n.writer := W_SETTLE;
        n.event  := EV_LINK;
        n.fresh    := true;
        n.launches := 0;
        n.waited   := 0;
      end;
    end;
    n.write_idle := !n.pending[0] & !n.pending[1];

    -- ----------------------------------------------------------------------
    -- Records in block order
    -- ----------------------------------------------------------------------
    if reported then
      if isundefined(report_tag) then error "block reported twice"; end;
      for t : tag_t do
        if t < report_tag & t < s.open then
          assert closing[t] "record out of block order";
        end;
      end;
      assert !closing[report_tag] "block reported twice";
      closing[report_tag] := true;
    end;
    close_tags(n, closing);

    -- ----------------------------------------------------------------------
    -- Idle fields
    -- ----------------------------------------------------------------------
    if n.phase != 2 then undefine n.head_fact; end;
    if n.phase != 3 & n.phase != 4 then
      undefine n.action;
      undefine n.choice;
      undefine n.aborts;
      undefine n.drops;
    end;
    if n.phase != 4 then
      undefine n.retried;
      undefine n.refused;
    end;
    for d : dev_t do
      if n.table[d] != WRITING & n.table[d] != COMPLETE then undefine n.block[d]; end;
      if n.table[d] != COMPLETE then undefine n.read_index[d]; end;
    end;
    if n.table[0] != COMPLETE | n.table[1] != COMPLETE then undefine n.older; end;
    if !n.active then
      undefine n.device;
      undefine n.current_tag;
    end;
    if n.row_kind != ROW_START then
      undefine n.skip_needed;
      undefine n.start_device;
      undefine n.start_tag;
      undefine n.had_active;
    end;
    if !n.write_valid then
      undefine n.write_append;
      undefine n.write_index;
      undefine n.write_entry;
    end;
    if !n.second_valid then undefine n.second_entry; end;
    if !n.row_accept then undefine n.row_device; end;
    if n.reader = R_IDLE then
      undefine n.read_dev;
      undefine n.read_tag;
      n.counted := false;
    else
      n.desc_valid := false;
    end;
    if n.writer != W_DECIDE then
      undefine n.header;
    end;
    if n.writer != W_SETTLE | n.event != EV_END then undefine n.row_ok; end;
    if !waiting(n.writer) then
      undefine n.event;
      undefine n.fresh;
      undefine n.launches;
      undefine n.waited;
    end;
    if n.writer != W_WRITE then undefine n.write_dev; end;

    s := n;
  end;
end;


-- ============================================================================
-- Ownership
-- ============================================================================

invariant "both devices marked as read"
  !(s.table[0] = READING & s.table[1] = READING);

invariant "reader streams from a device the table does not show as read"
  s.reader != R_BUSY | s.table[s.read_dev] = READING | s.read_abort;

invariant "table shows a read that is not in progress"
  forall d : dev_t do
    s.table[d] != READING
    | (s.reader != R_IDLE & s.read_dev = d)
    | s.read_start | s.read_done | s.want_done
    | (s.phase >= 1 & s.phase <= 4 & s.job = JOB_DONE)
  end;

invariant "device written while the reader reads it"
  s.writer != W_WRITE | s.reader != R_BUSY | s.read_dev != s.write_dev;

invariant "writer fills a device the table does not show as written"
  s.writer != W_WRITE | s.table[s.write_dev] = WRITING;


-- ============================================================================
-- Blocks and queue entries
-- ============================================================================

invariant "open block held nowhere"
  forall tag : tag_t do
    tag >= s.open
    | (exists d : dev_t do
         (s.table[d] = WRITING | s.table[d] = COMPLETE) & s.block[d] = tag
       end)
    | (exists i : index_t do
         i < s.used & s.queue[i].kind != SKIP & !isundefined(s.queue[i].tag)
         & s.queue[i].tag = tag
       end)
    | (s.active & s.current_tag = tag)
    | (s.row_kind = ROW_START & s.start_tag = tag)
    | (s.write_valid & s.write_entry.kind != SKIP & !isundefined(s.write_entry.tag)
       & s.write_entry.tag = tag)
    | (s.second_valid & s.second_entry.kind != SKIP & !isundefined(s.second_entry.tag)
       & s.second_entry.tag = tag)
    | ((s.read_start | (s.gap_valid & s.head.kind = GAP)) & !isundefined(s.head.tag)
       & s.head.tag = tag)
    | (s.reader != R_IDLE & s.read_tag = tag)
  end;

-- The entry of a block that has just completed is still in the write
-- register in the cycle after the apply.
invariant "complete device without its read entry"
  forall d : dev_t do
    s.table[d] != COMPLETE
    | (!isundefined(s.read_index[d])
       & ((s.read_index[d] < s.used
           & s.queue[s.read_index[d]].kind = READ
           & s.queue[s.read_index[d]].device = d
           & s.queue[s.read_index[d]].tag = s.block[d])
          | (s.write_valid & s.write_append & s.write_index = s.read_index[d]
             & s.write_entry.kind = READ & s.write_entry.device = d)))
  end;

-- Rule 3 rewrites the entry one cycle after its apply.
invariant "read entry of a device without its complete block"
  forall i : index_t do
    i >= s.used
    | s.queue[i].kind != READ
    | (s.write_valid & !s.write_append & s.write_index = i)
    | (s.table[s.queue[i].device] = COMPLETE
       & s.block[s.queue[i].device] = s.queue[i].tag
       & s.read_index[s.queue[i].device] = i)
  end;

liveness "every block reported"
  !PROGRESS | s.open = 0;


-- ============================================================================
-- Read end in each cycle of a row 0 job
-- ============================================================================

cover "read end in job cycle 0 of a row 0"
  s.read_done & s.phase = 0 & s.want_start & !s.want_done & !s.want_end & !s.want_link
  & s.writer = W_DECIDE & (s.header = H_ZERO | s.header = H_ZERO_SKIP);

cover "read end in job cycle 1 of a row 0"
  s.read_done & s.phase = 1 & s.job = JOB_START & s.writer = W_DECIDE & (s.header = H_ZERO | s.header = H_ZERO_SKIP);

cover "read end in job cycle 2 of a row 0"
  s.read_done & s.phase = 2 & s.job = JOB_START & s.writer = W_DECIDE & (s.header = H_ZERO | s.header = H_ZERO_SKIP);

cover "read end in job cycle 3 of a row 0"
  s.read_done & s.phase = 3 & s.job = JOB_START & s.writer = W_DECIDE & (s.header = H_ZERO | s.header = H_ZERO_SKIP);

cover "read end in job cycle 4 of a row 0"
  s.read_done & s.phase = 4 & s.job = JOB_START & s.writer = W_DECIDE & (s.header = H_ZERO | s.header = H_ZERO_SKIP);

cover "read end in job cycle 5 of a row 0"
  s.read_done & s.phase = 5 & s.job = JOB_START & s.row_kind = ROW_START;

cover "read end in job cycle 6 of a row 0"
  s.read_done & s.phase = 6 & s.job = JOB_START & s.row_kind = ROW_START;


-- ============================================================================
-- Cases the run must reach
-- ============================================================================

cover "row header sent round again"
  s.phase = 3 & s.job = JOB_START & (s.want_done | s.read_done);

cover "abort finds the reader idle"
  s.read_abort & s.reader = R_IDLE;

cover "rule 3 rewrites an entry behind the head"
  s.write_valid & !s.write_append & s.write_index > 0;

cover "skipped numbers in the second queue write"
  s.second_valid;

cover "complete block dropped unqueued"
  s.phase = 4 & s.action = ACT_END_UNQUEUED;

cover "queue at its deepest"
  s.used = DEPTH - RESERVE + 1;
