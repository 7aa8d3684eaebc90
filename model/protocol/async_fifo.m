-- ============================================================================
-- async_fifo.m
-- Register-level async_fifo pointers at depth 2
-- ============================================================================

const
  IDS : 4;   -- word numbers, one more than the words in flight
  DRAIN_EDGES    : 16;      -- edges of each side allowed for the drain
  LIMITED        : false;   -- at most RESETS resets after power-up
  RESETS         : 1;
  EACH_ONCE      : false;   -- at most one of the RESETS on each side
  START_IDLE     : false;   -- start empty with both sides live, not at power-up
  DRAIN          : true;    -- progress check in every released state

  -- environment and cell variants, edited by run.sh
  APART          : false;   -- resets of the two sides never overlap
  LIVE_AFTER_ACK : false;   -- a side goes live one own cycle after far_req falls
  EPOCH          : false;   -- reset request answered by an echo of its epoch

  -- planted faults, edited by run.sh
  POINTER_KEPT   : false;   -- write pointer not cleared by the handshake
  FULL_NEVER     : false;   -- full flag never set
  STUCK_POINTER  : false;   -- read pointer does not advance on a fetch
  FETCH_OVER     : false;   -- fetch overwrites an output word not taken
  VALID_NO_RESET : false;   -- rd_valid has no asynchronous reset
  READY_UNHELD   : false;   -- write ready ignores far_req
  REQ_STUCK      : false;   -- write request never falls
  CLEAR_NEVER    : false;   -- wr_far_clear never raised

type
  side_t : enum { WR, RD };
  bit_t  : 0..5;           -- 0 req, 1 ack, 2 and 3 gray pointer, 4 epoch, 5 echo
  ptr_t  : 0..3;
  id_t   : 0..IDS-1;
  span_t : 0..4;
  misses_t : array [bit_t] of boolean;

  half_t : record
    req     : boolean;
    ack     : boolean;
    cleared : boolean;
    up      : boolean;
    fresh   : boolean;                    -- no own edge since the reset
    bin     : ptr_t;
    epoch   : boolean;
    echo    : boolean;                    -- far epoch seen with far_req
    flag    : boolean;                    -- wr_full or rd_empty
    meta    : array [bit_t] of boolean;
    stable  : array [bit_t] of boolean;
    moved   : array [bit_t] of boolean;
  end;

var
  rst      : array [side_t] of boolean;
  cell     : array [side_t] of half_t;
  mem      : array [0..1] of id_t;
  rd_valid : boolean;
  rd_data  : id_t;

  -- checker
  next_id : id_t;
  oldest  : id_t;     -- oldest word pushed and not yet delivered
  count   : span_t;   -- words pushed and not yet delivered
  doomed  : span_t;   -- oldest words that a reset may drop
  marked  : span_t;   -- words older than a write reset
  news    : array [0..2] of boolean;   -- write reset marker, wire and reader flops
  reset_since_delivery : boolean;
  resets_left : 0..RESETS;
  reset_taken : array [side_t] of boolean;
  far_clear : boolean;   -- wr_far_clear register
  untold    : boolean;   -- words dropped by a read reset, writer not yet told


-- ============================================================================
-- Cell logic
-- ============================================================================

function far(x : side_t) : side_t;
begin
  if x = WR then return RD; else return WR; end;
end;

function gray(b : ptr_t) : ptr_t;
begin
  switch b
  case 0: return 0;
  case 1: return 1;
  case 2: return 3;
  case 3: return 2;
  end;
end;

-- With the epoch, ack stays local and the epoch and echo cross instead.
function carried(b : bit_t) : boolean;
begin
  if b = 1 then return !EPOCH; end;
  if b >= 4 then return EPOCH; end;
  return true;
end;

function own_bit(x : side_t; b : bit_t) : boolean;
var g : ptr_t;
begin
  g := gray(cell[x].bin);
  switch b
  case 0: return cell[x].req;
  case 1: return cell[x].ack;
  case 2: return g >= 2;
  case 3: return g % 2 = 1;
  case 4: return cell[x].epoch;
  else    return cell[x].echo;
  end;
end;

function far_req(x : side_t) : boolean;
begin
  return cell[x].stable[0];
end;

function far_ack(x : side_t) : boolean;
begin
  return cell[x].stable[1];
end;

function far_gray(x : side_t) : ptr_t;
var g : ptr_t;
begin
  g := 0;
  if cell[x].stable[2] then g := g + 2; end;
  if cell[x].stable[3] then g := g + 1; end;
  return g;
end;

-- The far side has cleared its half since this side's reset.
function answered(x : side_t) : boolean;
begin
  if EPOCH then
    return !cell[x].fresh & cell[x].stable[5] = cell[x].epoch;
  else
    return far_ack(x);
  end;
end;

function clearing(x : side_t) : boolean;
begin
  return far_req(x) | (cell[x].req & answered(x));
end;

function live(x : side_t) : boolean;
begin
  if LIVE_AFTER_ACK | EPOCH then
    return cell[x].up & !far_req(x) & !cell[x].ack;
  else
    return cell[x].up & !far_req(x);
  end;
end;

function wr_ready() : boolean;
begin
  if READY_UNHELD then return cell[WR].up & !cell[WR].flag; end;
  return live(WR) & !cell[WR].flag;
end;

-- one lap ahead of the read pointer seen, the gray code with both bits flipped
function full_at(b : ptr_t) : boolean;
begin
  if FULL_NEVER then return false; end;
  return gray(b) = 3 - far_gray(WR);
end;

procedure note_moves(x : side_t; before : half_t);
var was, now : ptr_t;
begin
  was := gray(before.bin);
  now := gray(cell[x].bin);
  if before.req != cell[x].req     then cell[x].moved[0] := true; end;
  if before.ack != cell[x].ack     then cell[x].moved[1] := true; end;
  if (was >= 2) != (now >= 2)      then cell[x].moved[2] := true; end;
  if (was % 2) != (now % 2)        then cell[x].moved[3] := true; end;
  if before.epoch != cell[x].epoch then cell[x].moved[4] := true; end;
  if before.echo != cell[x].echo   then cell[x].moved[5] := true; end;
end;

-- The first flop takes the far register, or its other value when that
-- register changed since the last own edge.
procedure sample(x : side_t; b : bit_t; miss : boolean);
begin
  cell[x].stable[b] := cell[x].meta[b];
  if miss then
    cell[x].meta[b] := !own_bit(far(x), b);
  else
    cell[x].meta[b] := own_bit(far(x), b);
  end;
  cell[far(x)].moved[b] := false;
end;


-- ============================================================================
-- Checker
-- ============================================================================

-- Words the reader may no longer deliver leave the window, so a late
-- delivery of one is caught as a word that was never pending.
procedure forget(n : span_t);
begin
  oldest := (oldest + n) % IDS;
  count  := count - n;
  if doomed > n then doomed := doomed - n; else doomed := 0; end;
  if marked > n then marked := marked - n; else marked := 0; end;
end;

procedure deliver(d : id_t);
var k : id_t;
begin
  k := (d + IDS - oldest) % IDS;
  if k >= count then
    assert reset_since_delivery "word duplicated";
    error "stale or phantom word after a reset";
  end;
  assert k <= doomed "pushed word lost";
  forget(k + 1);
  reset_since_delivery := false;
end;

-- A read reset discards every word pending at the reset and every word
-- pushed while the reader still holds its request. Every word that a read
-- reset costs the writer passes through here.
procedure drop_for_read_reset();
begin
  forget(count);
  for n : 0..2 do news[n] := false; end;
end;

-- The reader has seen a write reset that came after the marked words. Its
-- output register still offers a word in the first cycle that far_req shows,
-- so the words are dropped from the window at the edge that follows.
procedure observe();
begin
  if news[2] & far_req(RD) then
    forget(marked);
    for n : 0..2 do news[n] := false; end;
  end;
end;

-- Fields that no later step reads are set to one value, so that states
-- differing only in them are not counted twice.
procedure tidy();
begin
  if !rd_valid then rd_data := 0; end;
  if marked = 0 then
    for n : 0..2 do news[n] := false; end;
  end;
end;


-- ============================================================================
-- Start state
-- ============================================================================

-- Power-up has both resets asserted. The pointers and echoes hold any value,
-- and the RAM holds words that were never pushed. The epoch synchronizers,
-- which have no reset, agree with the far registers, and both epochs start
-- at 0 as in toggle_xfer.m.
ruleset write_bin : ptr_t; read_bin : ptr_t;
        write_echo : boolean; read_echo : boolean do
  startstate "power-up"
  begin
    for x : side_t do
      rst[x]          := true;
      cell[x].req     := true;
      cell[x].ack     := false;
      cell[x].cleared := false;
      cell[x].up      := false;
      cell[x].fresh   := true;
      cell[x].flag    := true;
      cell[x].epoch   := false;
    end;
    cell[WR].bin  := write_bin;
    cell[RD].bin  := read_bin;
    cell[WR].echo := write_echo & EPOCH;
    cell[RD].echo := read_echo & EPOCH;
    for x : side_t do
      for b : bit_t do
        cell[x].meta[b]   := false;
        cell[x].stable[b] := false;
        cell[x].moved[b]  := carried(b);
      end;
      for b : 4..5 do
        cell[x].meta[b]   := own_bit(far(x), b);
        cell[x].stable[b] := own_bit(far(x), b);
        cell[x].moved[b]  := false;
      end;
    end;
    mem[0]   := IDS - 2;
    mem[1]   := IDS - 1;
    rd_valid := false;
    rd_data  := 0;

    next_id := 0;
    oldest  := 0;
    count   := 0;
    doomed  := 0;
    marked  := 0;
    for n : 0..2 do news[n] := false; end;
    reset_since_delivery := true;
    far_clear := false;
    untold    := false;
    resets_left := RESETS;
    if !LIMITED then resets_left := 0; end;
    for x : side_t do reset_taken[x] := false; end;

    -- a faster start for the planted faults, with the handshake settled
    if START_IDLE then
      for x : side_t do
        rst[x]           := false;
        cell[x].req      := false;
        cell[x].up       := true;
        cell[x].fresh    := false;
        cell[x].echo     := false;
        cell[x].bin      := write_bin;
      end;
      cell[WR].flag := false;
      for x : side_t do
        for b : bit_t do
          if carried(b) then
            cell[x].meta[b]   := own_bit(far(x), b);
            cell[x].stable[b] := own_bit(far(x), b);
          end;
          cell[x].moved[b] := false;
        end;
      end;
    end;
  end;
end;


-- ============================================================================
-- Resets
-- ============================================================================

ruleset x : side_t do

  rule "reset asserted"
    !rst[x] & (!LIMITED | resets_left > 0) & !(EACH_ONCE & reset_taken[x])
    & (APART -> live(WR) & live(RD) | cell[x].req & !cell[far(x)].req)
  ==>
  var before : half_t;
  begin
    before := cell[x];
    if LIMITED then resets_left := resets_left - 1; end;
    if EACH_ONCE then reset_taken[x] := true; end;
    rst[x] := true;
    cell[x].req     := true;
    cell[x].ack     := false;
    cell[x].cleared := false;
    cell[x].up      := false;
    cell[x].fresh   := true;
    cell[x].flag    := true;
    for b : 0..3 do
      cell[x].meta[b]   := false;
      cell[x].stable[b] := false;
    end;
    if x = RD & !VALID_NO_RESET then rd_valid := false; end;
    note_moves(x, before);

    if x = RD then
      if count > 0 & cell[WR].up then untold := true; end;
      drop_for_read_reset();
    else
      doomed  := count;
      marked  := count;
      news[0] := true;
      far_clear := false;
      untold    := false;
    end;
    reset_since_delivery := true;
    tidy();
  end;

  rule "reset released"
    rst[x]
  ==>
  begin
    rst[x] := false;
  end;

end;


-- ============================================================================
-- Clock edges
-- ============================================================================

-- At an own edge the first flop of each far bit takes the far register, or
-- its other value when that register changed since the last own edge.
procedure edge(x : side_t; handshake : boolean; miss : misses_t);
  var before : half_t;
      wipe   : boolean;
      answer : boolean;
      open   : boolean;
      fetch  : boolean;
      next   : ptr_t;
  begin
    before  := cell[x];
    wipe    := clearing(x);
    answer  := answered(x);
    open    := live(x);

    -- write side
    if x = WR then
      -- A word that will be delivered must not be taken before the writer
      -- has seen wr_far_clear for the words that a read reset dropped.
      if handshake & untold & !(rst[RD] | cell[RD].req) then
        error "word accepted before a read reset was signalled";
      end;
      if far_clear then untold := false; end;
      far_clear := !CLEAR_NEVER & before.up & far_req(WR) & !before.ack;

      if handshake then
        mem[before.bin % 2] := next_id;
        next_id := (next_id + 1) % IDS;
        count   := count + 1;
        if rst[RD] | cell[RD].req then
          untold := true;
          drop_for_read_reset();
        end;
      end;

      next := before.bin;
      if handshake then next := (before.bin + 1) % 4; end;
      if wipe & !POINTER_KEPT then
        cell[WR].bin := 0;
      else
        cell[WR].bin := next;
      end;
      if wipe | !open then
        cell[WR].flag := true;
      else
        cell[WR].flag := full_at(next);
      end;
    end;

    -- read side
    if x = RD then
      fetch := open & !before.flag & (!rd_valid | handshake | FETCH_OVER);
      if handshake then deliver(rd_data); end;
      observe();

      next := before.bin;
      if fetch & !STUCK_POINTER then next := (before.bin + 1) % 4; end;
      if wipe then
        cell[RD].bin := 0;
      else
        cell[RD].bin := next;
      end;
      if wipe | !open then
        cell[RD].flag := true;
        rd_valid      := false;
      else
        cell[RD].flag := gray(next) = far_gray(RD);
        if fetch then
          rd_valid := true;
        elsif handshake then
          rd_valid := false;
        end;
      end;
      if fetch then rd_data := mem[before.bin % 2]; end;
    end;

    -- handshake registers
    cell[x].ack     := far_req(x);
    cell[x].cleared := before.req & answer;
    if before.cleared & answer & !(REQ_STUCK & x = WR) then
      cell[x].req := false;
    end;
    if !before.req & (EPOCH | !far_ack(x)) then cell[x].up := true; end;

    -- epoch and echo
    if EPOCH then
      cell[x].fresh := false;
      if before.fresh & cell[x].stable[5] = before.epoch then
        cell[x].epoch := !before.epoch;
      end;
      if far_req(x) then cell[x].echo := cell[x].stable[4]; end;
    end;

    -- synchronizers
    for b : bit_t do
      if carried(b) then sample(x, b, miss[b]); end;
    end;

    if x = RD then
      news[2] := news[1];
      news[1] := news[0] & cell[RD].meta[0];
    end;

    note_moves(x, before);
    tidy();
  end;

ruleset x : side_t; handshake : boolean; miss0 : boolean; miss1 : boolean;
        miss2 : boolean; miss3 : boolean; miss4 : boolean; miss5 : boolean do
  rule "clock edge"
    !rst[x]
    & (miss0 -> cell[far(x)].moved[0])
    & (miss1 -> carried(1) & cell[far(x)].moved[1])
    & (miss2 -> cell[far(x)].moved[2])
    & (miss3 -> cell[far(x)].moved[3])
    & (miss4 -> carried(4) & cell[far(x)].moved[4])
    & (miss5 -> carried(5) & cell[far(x)].moved[5])
    & (handshake -> ((x = WR & wr_ready()) | (x = RD & rd_valid)))
  ==>
  var miss : misses_t;
  begin
    miss[0] := miss0;
    miss[1] := miss1;
    miss[2] := miss2;
    miss[3] := miss3;
    miss[4] := miss4;
    miss[5] := miss5;
    edge(x, handshake, miss);
  end;
end;

-- The epoch register and its synchronizers have no reset and keep running
-- while their side is held in reset. An echo seen during the reset can only
-- come from an edge at which the far side saw the request and cleared its
-- half, so the epoch may change at any such edge.
ruleset x : side_t; miss4 : boolean; miss5 : boolean do
  rule "clock edge in reset"
    EPOCH & rst[x]
    & (miss4 -> cell[far(x)].moved[4])
    & (miss5 -> cell[far(x)].moved[5])
  ==>
  var before : half_t;
  begin
    before := cell[x];
    if cell[x].stable[5] = cell[x].epoch then
      cell[x].epoch := !cell[x].epoch;
    end;
    sample(x, 4, miss4);
    sample(x, 5, miss5);
    note_moves(x, before);
  end;
end;

-- Progress. Once the resets are released and none follows, edges taken in
-- turn, with no bit missed, nothing pushed and every word taken, must empty
-- the FIFO and leave the writer ready. Only released states are drained, as
-- in toggle_xfer.m, and the rule returns the state as it found it.
rule "drain"
  DRAIN & !rst[WR] & !rst[RD]
==>
var saved_cell  : array [side_t] of half_t;
    saved_mem   : array [0..1] of id_t;
    saved_valid : boolean;
    saved_data, saved_next, saved_oldest : id_t;
    saved_count, saved_doomed, saved_marked : span_t;
    saved_news  : array [0..2] of boolean;
    saved_reset : boolean;
    saved_clear, saved_untold : boolean;
    none        : misses_t;
    reached     : boolean;
begin
  saved_cell := cell;  saved_mem := mem;  saved_valid := rd_valid;  saved_data := rd_data;
  saved_next := next_id;  saved_oldest := oldest;  saved_count := count;
  saved_doomed := doomed;  saved_marked := marked;  saved_news := news;
  saved_reset := reset_since_delivery;
  saved_clear := far_clear;  saved_untold := untold;

  for b : bit_t do none[b] := false; end;
  reached := false;
  for n : 1..DRAIN_EDGES do
    if !reached then
      edge(WR, false, none);
      edge(RD, rd_valid, none);
      reached := wr_ready() & count = 0;
    end;
  end;
  assert reached "fifo stuck";

  cell := saved_cell;  mem := saved_mem;  rd_valid := saved_valid;  rd_data := saved_data;
  next_id := saved_next;  oldest := saved_oldest;  count := saved_count;
  doomed := saved_doomed;  marked := saved_marked;  news := saved_news;
  reset_since_delivery := saved_reset;
  far_clear := saved_clear;  untold := saved_untold;
end;


-- ============================================================================
-- Properties
-- ============================================================================

invariant "ready while a reset is seen"
  !((rst[WR] | far_req(WR)) & wr_ready());

invariant "word written over one not yet read"
  count <= 3;

invariant "valid while the reader is in reset"
  !(rst[RD] & rd_valid);


-- Reset orders that the run with one reset on each side must reach
cover "both sides in reset"
  !EACH_ONCE | rst[WR] & rst[RD];

cover "read reset alone while the writer is ready"
  !EACH_ONCE | rst[RD] & !reset_taken[WR] & wr_ready();

cover "write reset while the reader offers a word"
  !EACH_ONCE | rst[WR] & rd_valid;

cover "write reset with the read request still high"
  !EACH_ONCE | rst[WR] & cell[RD].req & reset_taken[RD] & !rst[RD];

cover "read reset with the write request still high"
  !EACH_ONCE | rst[RD] & cell[WR].req & reset_taken[WR] & !rst[WR];
