-- ============================================================================
-- mask_pages.m
-- Mask pages between the eth and sdram domains
-- ============================================================================

const
  SERIALS             : 8;       -- commits the checker can tell apart
  COPIES              : 3;       -- sdram-side mask copies

  -- protocol variants, edited by run.sh
  TAKE_AT_ARRIVAL     : false;   -- the word is taken when it arrives, the copy runs after
  SETTINGS_AT_ARRIVAL : false;   -- the settings register loads when the word arrives
  OTHER_THAN_NEWEST   : false;   -- a commit writes the page other than the newest commit's
  OFFER_AT_COMMIT     : false;   -- the word is offered before its page is written
  WRITE_BEFORE_UP     : false;   -- after an eth reset a page is written before the cell is up
  MASK_NOT_RESENT     : false;   -- the resend after an sdram reset carries no mask
  ANY_FREE_COPY       : false;   -- an arriving copy may overwrite a copy held by a block
  RESEND_ON_RELEASE   : false;   -- the resend follows the reset controller's sdram status

  -- planted fault, edited by run.sh
  RETURN_UNSEEN       : false;   -- the eth side never sees a taken word

type
  page_t   : scalarset(2);
  copy_t   : scalarset(COPIES);
  device_t : scalarset(2);
  serial_t : 0..SERIALS-1;
  count_t  : 0..SERIALS;

  domain_t : enum { ETH, SDRAM };
  word_t   : enum { WORD_NONE, WORD_OFFERED, WORD_TAKEN };

var
  -- ------------------------------------------------------------------------
  -- Resets and the settings cell
  -- ------------------------------------------------------------------------
  rst      : array [domain_t] of boolean;
  req      : array [domain_t] of boolean;   -- own request of the reset handshake
  answered : array [domain_t] of boolean;   -- far half cleared since the own reset
  sees     : array [domain_t] of boolean;   -- far request, synchronized
  word        : word_t;
  word_page   : page_t;
  word_serial : serial_t;
  word_mask   : boolean;                    -- the word names a page to copy

  -- ------------------------------------------------------------------------
  -- Register bank and page writer (eth)
  -- ------------------------------------------------------------------------
  up         : boolean;    -- cell ready once since the eth reset
  committed  : serial_t;   -- newest commit
  unwritten  : boolean;    -- newest commit not yet in a page
  writing    : boolean;
  write_page : page_t;
  newest     : page_t;     -- page holding the newest commit
  named      : page_t;     -- page of the last offer
  pending    : boolean;    -- copy to be offered
  resend     : boolean;    -- offer is a resend after an sdram reset (MASK_NOT_RESENT)
  sdram_down : boolean;    -- sdram reset status, synchronized (RESEND_ON_RELEASE)

  -- ------------------------------------------------------------------------
  -- Mask RAM, two pages
  -- ------------------------------------------------------------------------
  page : array [page_t] of serial_t;   -- undefined while torn

  -- ------------------------------------------------------------------------
  -- Settings and mask copies (sdram)
  -- ------------------------------------------------------------------------
  copying     : boolean;
  copy_page   : page_t;
  copy_into   : copy_t;
  copy_serial : serial_t;   -- read from the page, undefined if torn
  copy_expect : serial_t;   -- named by the word
  copy        : array [copy_t] of serial_t;
  current     : copy_t;     -- copy that the next row 0 takes
  settings    : serial_t;   -- commit of the settings register, undefined until it arrives
  held        : array [device_t] of copy_t;     -- copy of the block on each device
  taken       : array [device_t] of serial_t;   -- checker, what its row 0 took

  -- ------------------------------------------------------------------------
  -- Checker
  -- ------------------------------------------------------------------------
  arrived : serial_t;   -- newest commit the sdram domain has taken
  quiet   : boolean;    -- no more resets, commits or row 0s


-- ============================================================================
-- Helpers
-- ============================================================================

function far(x : domain_t) : domain_t;
begin
  if x = ETH then return SDRAM; else return ETH; end;
end;

function live(x : domain_t) : boolean;
begin
  return !rst[x] & !req[x] & !sees[x];
end;

function other(p : page_t) : page_t;
var q : page_t;
begin
  for r : page_t do
    if r != p then q := r; end;
  end;
  return q;
end;

function in_use(c : copy_t) : boolean;
begin
  for d : device_t do
    if !isundefined(held[d]) then
      if held[d] = c then return true; end;
    end;
  end;
  return false;
end;

-- both defined and equal
function same(s : serial_t; t : serial_t) : boolean;
begin
  if isundefined(s) | isundefined(t) then return false; end;
  return s = t;
end;


-- ============================================================================
-- Serials
-- ============================================================================

-- Commits are numbered in order, and only the order and the equality of the
-- numbers still held are kept, so the run needs no bound on commits.
procedure mark(var used : array [serial_t] of boolean; s : serial_t);
begin
  if !isundefined(s) then used[s] := true; end;
end;

-- copy a serial that may be undefined
procedure move(var s : serial_t; t : serial_t);
begin
  if isundefined(t) then undefine s; else s := t; end;
end;

procedure renumber(var s : serial_t; rank : array [serial_t] of serial_t);
begin
  if !isundefined(s) then s := rank[s]; end;
end;

procedure compact();
var used : array [serial_t] of boolean;
    rank : array [serial_t] of serial_t;
    n    : count_t;
begin
  for s : serial_t do used[s] := false; end;
  mark(used, committed);
  mark(used, word_serial);
  mark(used, copy_serial);
  mark(used, copy_expect);
  mark(used, settings);
  mark(used, arrived);
  for p : page_t do mark(used, page[p]); end;
  for c : copy_t do mark(used, copy[c]); end;
  for d : device_t do mark(used, taken[d]); end;

  undefine rank;
  n := 0;
  for s : serial_t do
    if used[s] then
      rank[s] := n;
      n := n + 1;
    end;
  end;

  renumber(committed, rank);
  renumber(word_serial, rank);
  renumber(copy_serial, rank);
  renumber(copy_expect, rank);
  renumber(settings, rank);
  renumber(arrived, rank);
  for p : page_t do renumber(page[p], rank); end;
  for c : copy_t do renumber(copy[c], rank); end;
  for d : device_t do renumber(taken[d], rank); end;
end;

-- one above the highest number held
function fresh() : serial_t;
var n : count_t;
    s : serial_t;
begin
  n := 0;
  for t : serial_t do
    if !isundefined(committed) & committed = t then n := t + 1; end;
    if !isundefined(word_serial) & word_serial = t then n := t + 1; end;
    if !isundefined(copy_serial) & copy_serial = t then n := t + 1; end;
    if !isundefined(copy_expect) & copy_expect = t then n := t + 1; end;
    if !isundefined(settings) & settings = t then n := t + 1; end;
    if !isundefined(arrived) & arrived = t then n := t + 1; end;
    for p : page_t do
      if !isundefined(page[p]) & page[p] = t then n := t + 1; end;
    end;
    for c : copy_t do
      if !isundefined(copy[c]) & copy[c] = t then n := t + 1; end;
    end;
    for d : device_t do
      if !isundefined(taken[d]) & taken[d] = t then n := t + 1; end;
    end;
  end;
  assert n < SERIALS "more live commits than serials";
  s := n;
  return s;
end;


-- ============================================================================
-- Cell halves
-- ============================================================================

-- A side that sees the far request clears its half. The sdram side drops
-- the copy in progress with the word, and the eth side withdraws its offer
-- and marks the copy for resending.
procedure clear_half(x : domain_t);
begin
  undefine word_page;
  undefine word_serial;
  undefine word_mask;
  word := WORD_NONE;
  if x = SDRAM then
    copying := false;
    undefine copy_page;
    undefine copy_into;
    undefine copy_serial;
    undefine copy_expect;
  elsif !RESEND_ON_RELEASE then
    pending := true;
    resend  := MASK_NOT_RESENT;
  end;
end;

procedure start_write(p : page_t);
begin
  writing    := true;
  write_page := p;
  unwritten  := false;
  undefine page[p];
  if copying & copy_page = p then undefine copy_serial; end;
  if OFFER_AT_COMMIT then
    newest  := p;
    pending := true;
  end;
end;


-- ============================================================================
-- Start state
-- ============================================================================

-- Power-up has both resets asserted and the mask RAM holding any value.
startstate "power-up"
begin
  for x : domain_t do
    rst[x]      := true;
    req[x]      := true;
    answered[x] := false;
    sees[x]     := false;
  end;
  word := WORD_NONE;
  undefine word_page;
  undefine word_serial;
  undefine word_mask;

  up        := false;
  committed := 0;
  unwritten := true;
  writing   := false;
  undefine write_page;
  undefine newest;
  undefine named;
  pending   := true;
  resend    := false;
  sdram_down := false;

  undefine page;

  copying := false;
  undefine copy_page;
  undefine copy_into;
  undefine copy_serial;
  undefine copy_expect;
  undefine copy;
  undefine current;
  undefine settings;
  undefine held;
  undefine taken;

  undefine arrived;
  quiet := false;
end;


-- ============================================================================
-- Resets
-- ============================================================================

rule "eth reset asserted"
  !rst[ETH] & !quiet
==>
begin
  rst[ETH]      := true;
  req[ETH]      := true;
  answered[ETH] := false;
  sees[ETH]     := false;

  up        := false;
  committed := fresh();
  unwritten := true;
  writing   := false;
  undefine write_page;
  undefine newest;
  undefine named;
  pending   := true;
  resend    := false;
  compact();
end;

-- The copies are RAM and keep their contents. The blocks in flight are lost.
rule "sdram reset asserted"
  !rst[SDRAM] & !quiet
==>
begin
  rst[SDRAM]      := true;
  req[SDRAM]      := true;
  sdram_down      := RESEND_ON_RELEASE;
  answered[SDRAM] := false;
  sees[SDRAM]     := false;

  copying := false;
  undefine copy_page;
  undefine copy_into;
  undefine copy_serial;
  undefine copy_expect;
  undefine current;
  undefine settings;
  undefine held;
  undefine taken;
  compact();
end;

ruleset x : domain_t do

  rule "reset released"
    rst[x]
  ==>
  begin
    rst[x] := false;
  end;

  rule "far request seen"
    !rst[x] & sees[x] != req[far(x)]
  ==>
  begin
    sees[x] := req[far(x)];
    if sees[x] then clear_half(x); end;
    compact();
  end;

  -- The far side echoes the epoch at every edge at which it sees the request,
  -- also while this side is still in reset.
  rule "request answered"
    req[x] & !answered[x] & !rst[far(x)] & sees[far(x)]
  ==>
  begin
    answered[x] := true;
  end;

  rule "request falls"
    !rst[x] & req[x] & answered[x]
  ==>
  begin
    req[x] := false;
  end;

end;


-- ============================================================================
-- Register bank and page writer
-- ============================================================================

-- Release 1.0 marks the settings for resending when the reset controller's
-- status shows the end of an sdram reset, apart from the settings cell. The
-- status lasts long enough to be seen, so its rise is taken at once.
rule "end of the sdram reset seen"
  RESEND_ON_RELEASE & !rst[ETH] & sdram_down & !rst[SDRAM]
==>
begin
  sdram_down := false;
  pending    := true;
end;

rule "cell ready after the eth reset"
  !up & live(ETH) & word = WORD_NONE
==>
begin
  up := true;
end;

-- A commit writes the page that the last offer did not name. The register
-- bus holds a commit while a page is being written.
ruleset p : page_t do

  rule "commit"
    !rst[ETH] & !quiet & up & !writing & !unwritten
    & (OTHER_THAN_NEWEST -> isundefined(newest) | p != newest)
    & (!OTHER_THAN_NEWEST -> isundefined(named) | p != named)
  ==>
  begin
    committed := fresh();
    start_write(p);
    compact();
  end;

  rule "reset mask written"
    !rst[ETH] & (up | WRITE_BEFORE_UP) & !writing & unwritten
    & (isundefined(named) | p != named)
  ==>
  begin
    start_write(p);
    compact();
  end;

end;

rule "page written"
  !rst[ETH] & writing
==>
begin
  page[write_page] := committed;
  newest  := write_page;
  pending := true;
  resend  := false;
  writing := false;
  undefine write_page;
  compact();
end;

rule "copy offered"
  live(ETH) & word = WORD_NONE & pending & !isundefined(newest)
  & (OFFER_AT_COMMIT | !writing)
==>
begin
  if !OFFER_AT_COMMIT then
    assert same(page[newest], committed) "offer names a page without the newest commit";
  end;
  word        := WORD_OFFERED;
  word_page   := newest;
  word_serial := committed;
  word_mask   := !resend;
  named   := newest;
  pending := false;
end;

rule "taken word seen"
  live(ETH) & word = WORD_TAKEN & !RETURN_UNSEEN
==>
begin
  word := WORD_NONE;
  undefine word_page;
  undefine word_serial;
  undefine word_mask;
  compact();
end;


-- ============================================================================
-- Settings and mask copies
-- ============================================================================

procedure take_settings(s : serial_t);
begin
  if !isundefined(arrived) then
    assert s >= arrived "settings copy older than one taken before";
  end;
  settings := s;
  arrived  := s;
end;

-- The copy goes into a copy that no block holds and that the next row 0
-- cannot take, and waits for one to become free.
ruleset c : copy_t do
  rule "copy starts"
    live(SDRAM) & word = WORD_OFFERED & word_mask & !copying
    & (isundefined(current) | c != current)
    & (ANY_FREE_COPY | !in_use(c))
  ==>
  begin
    copying     := true;
    copy_page   := word_page;
    copy_into   := c;
    move(copy_serial, page[word_page]);
    copy_expect := word_serial;
    undefine copy[c];
    if TAKE_AT_ARRIVAL | SETTINGS_AT_ARRIVAL then
      word := WORD_TAKEN;
    end;
    if SETTINGS_AT_ARRIVAL then
      take_settings(word_serial);
    end;
    compact();
  end;
end;

rule "settings without a mask taken"
  live(SDRAM) & word = WORD_OFFERED & !word_mask
==>
begin
  word := WORD_TAKEN;
  take_settings(word_serial);
  compact();
end;

-- The word is taken in the cycle the copy ends, and the settings register
-- and the current copy change together.
rule "copy ends"
  live(SDRAM) & copying
==>
begin
  assert same(copy_serial, copy_expect) "copied mask is not the one its word names";
  move(copy[copy_into], copy_serial);
  current := copy_into;
  if !TAKE_AT_ARRIVAL & !SETTINGS_AT_ARRIVAL then
    word := WORD_TAKEN;
  end;
  if !SETTINGS_AT_ARRIVAL then
    take_settings(copy_expect);
  end;
  copying := false;
  undefine copy_page;
  undefine copy_into;
  undefine copy_serial;
  undefine copy_expect;
  compact();
end;


-- ============================================================================
-- Blocks
-- ============================================================================

-- A row 0 takes the settings register and the current copy. The device
-- choice is left free, and a block already on the device is lost.
ruleset d : device_t do

  rule "row 0"
    !rst[SDRAM] & !quiet & !isundefined(settings)
  ==>
  begin
    assert settings = arrived "row 0 takes an older copy than the newest arrived";
    assert !isundefined(current) "row 0 without a mask copy";
    assert same(copy[current], settings) "block takes a mask of another commit than its settings";
    held[d]  := current;
    move(taken[d], copy[current]);
    compact();
  end;

  rule "block ends"
    !isundefined(held[d])
  ==>
  begin
    undefine held[d];
    undefine taken[d];
    compact();
  end;

end;


-- ============================================================================
-- Properties
-- ============================================================================

-- Every state is also checked with the resets, commits and row 0s stopped,
-- so the liveness property below cannot lean on a reset to clear a cell.
rule "resets and commits stop"
  !quiet
==>
begin
  quiet := true;
end;

invariant "page written while it is read"
  !(writing & copying & write_page = copy_page);

invariant "copy of a block in flight overwritten"
  !copying | !in_use(copy_into) & (isundefined(current) | copy_into != current);

invariant "mask of a block in flight changed"
  forall d : device_t do
    isundefined(held[d]) | same(copy[held[d]], taken[d])
  end;

invariant "newest commit neither sent nor on its way"
  isundefined(arrived) | rst[ETH] | unwritten | writing | pending
  | word != WORD_NONE | copying | arrived = committed
  | sdram_down;

liveness "newest commit arrives"
  live(ETH) & live(SDRAM) & same(settings, committed) & !isundefined(current)
  & same(copy[current], committed);

cover "page written while the other page is copied"
  writing & copying;

cover "newer commit waits behind the word in flight"
  word != WORD_NONE & pending & !writing;

cover "arriving copy waits for a free copy"
  live(SDRAM) & word = WORD_OFFERED & !copying
  & forall c : copy_t do in_use(c) | !isundefined(current) & c = current end;

cover "blocks in flight with masks of two commits"
  exists d : device_t do exists e : device_t do
    !isundefined(taken[d]) & !isundefined(taken[e]) & taken[d] < taken[e]
  end end;

cover "copy goes on after the eth reset"
  copying & rst[ETH];

cover "sdram reset with a word in flight"
  rst[SDRAM] & word != WORD_NONE;

cover "both domains in reset after a copy arrived"
  rst[ETH] & rst[SDRAM] & !isundefined(arrived);
