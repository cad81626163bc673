-- ============================================================================
-- sav_pipeline.m
-- Table pipeline, window and slot arbitration model
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Runs and rule variants
-- ----------------------------------------------------------------------------
const
  -- 0: any operation at any slot edge, data kept on set 0
  -- 1: queue, credits and slot arbitration, with constant data
  ARBITER         : 0;

  -- 1 adds the S4 register to the policer forwarding sources
  POLICER_FROM_S4 : 0;

  -- 1 owes the credit of a descriptor that issues at c + 4 and returns it
  -- at the first later slot edge without an issue. 0 returns both credits
  -- at c + 4, which one credit line cannot do.
  CREDIT_OWED     : 1;

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
  SETS            : 2;
  WINDOW          : 1;
  KEYS            : 1;
  SOURCES         : 2;
  PROFILES        : 2;
  QUEUE           : 3;
  CREDITS         : 3;
  SHARE           : 4;
  STAMPS          : 2;
  TOKEN_MAX       : 1;
  PACKET          : 1;
  SETUP_COMMIT    : 1;
  SETUP_PEAK      : 1;
  LATENCY         : 12;
  WAIT_UPDATE     : 4 * SHARE + 1;
  WAIT_REFRESH    : 4 * SHARE;

  FIRST_SETUP     : 1 + SOURCES * KEYS;
  FIRST_TEARDOWN  : FIRST_SETUP + 2 * KEYS * PROFILES;
  FIRST_REFRESH   : FIRST_TEARDOWN + 2;
  FIRST_OTHER     : FIRST_REFRESH + 1;
  PICKS           : FIRST_OTHER + 2 * (SETS - 1);

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------
type
  SetId   : 0..SETS-1;
  WayId   : 0..1;
  KeyId   : 0..KEYS-1;
  Bit     : 0..1;
  ProfId  : 0..1;
  Token   : 0..TOKEN_MAX;
  Stamp   : 0..STAMPS-1;
  Small   : 0..31;
  WinId   : 0..WINDOW-1;
  QueueId : 0..QUEUE-1;
  Count   : 0..QUEUE;
  Credit  : 0..CREDITS;
  Age     : 0..LATENCY;
  Share   : 0..SHARE-1;
  Tag     : 0..QUEUE+2;
  Order   : 0..1;
  Pick    : 0..PICKS-1;
  Reason  : 0..5;
  Colour  : 0..3;

  Kind  : enum { CHECK, SETUP, TEARDOWN, REFRESH };
  Grant : enum { GRANT_NONE, GRANT_CHECK, GRANT_UPDATE, GRANT_REFRESH };
  Table : enum { SESSION, PREFIX, POLICER };

  -- One way of a row set: session (valid, key), prefix, policer
  Entry : record
    valid  : boolean;
    key    : KeyId;
    prefix : Bit;
    prof   : ProfId;
    commit : Token;
    peak   : Token;
    stamp  : Stamp;
  end;

  RowSet : array [WayId] of Entry;

  Dirty : record
    session : boolean;
    prefix  : boolean;
    policer : boolean;
  end;

  Line : record
    valid : boolean;
    set   : SetId;
    row   : RowSet;
    dirty : Dirty;
  end;

  -- Stage register, fields filled in as the operation advances
  Stage : record
    busy     : boolean;
    kind     : Kind;
    set      : SetId;
    key      : KeyId;
    src      : Bit;
    way      : WayId;
    prefix   : Bit;
    prof     : ProfId;
    order    : Order;
    tag      : Tag;
    from_s4  : boolean;
    from_s6  : boolean;
    from_win : boolean;
    win_at   : WinId;
    from_evb : boolean;
    now      : Stamp;
    row      : RowSet;
    hit      : boolean;
    hit_way  : WayId;
    reason   : Reason;
    rate     : array [WayId] of ProfId;
    cfill    : array [WayId] of Token;
    pfill    : array [WayId] of Token;
    colour   : Colour;
  end;

  Waiting : record
    age : Age;
    tag : Tag;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
-- Only every second stage register holds an operation, so three registers
-- stand for S2 to S6: front is S2 after a slot edge and S3 after the edge
-- between slots, middle is S4 and then S5, back is S6.
var
  started     : boolean;
  time        : Stamp;

  initial     : Credit;
  owed        : 0..1;
  credits     : Credit;
  queue       : array [QueueId] of Waiting;
  queued      : Count;

  upd_held    : boolean;
  upd_age     : 0..WAIT_UPDATE;
  ref_held    : boolean;
  ref_age     : 0..WAIT_REFRESH;
  in_row      : Share;
  last_update : boolean;

  front       : Stage;
  middle      : Stage;
  back        : Stage;

  window      : array [WinId] of Line;
  evict       : Line;
  macro       : array [SetId] of RowSet;

  golden      : array [SetId] of RowSet;

-- ----------------------------------------------------------------------------
-- Rate profiles: 0 has no refill, 1 fills every bucket in one tick
-- ----------------------------------------------------------------------------
function Cir(p : ProfId) : Small; begin return (p = 0 ? 0 : 1); end;
function Pir(p : ProfId) : Small; begin return (p = 0 ? 0 : 1); end;
function Cbs(p : ProfId) : Small; begin return (p = 0 ? 0 : 1); end;
function Pbs(p : ProfId) : Small; begin return 1; end;

function Min(a : Small; b : Small) : Small;
begin
  return (a < b ? a : b);
end;

function Elapsed(now : Stamp; stamp : Stamp) : Small;
begin
  return (now + STAMPS - stamp) % STAMPS;
end;

-- ----------------------------------------------------------------------------
-- Rows and operation classes
-- ----------------------------------------------------------------------------
procedure ClearEntry(var e : Entry);
begin
  e.valid  := false;
  e.key    := 0;
  e.prefix := 0;
  e.prof   := 0;
  e.commit := 0;
  e.peak   := 0;
  e.stamp  := 0;
end;

procedure CopyPolicer(var e : Entry; var f : Entry);
begin
  e.prof   := f.prof;
  e.commit := f.commit;
  e.peak   := f.peak;
  e.stamp  := f.stamp;
end;

procedure CopySession(var e : Entry; var f : Entry);
begin
  e.valid  := f.valid;
  e.key    := f.key;
  e.prefix := f.prefix;
end;

procedure ClearStage(var s : Stage);
begin
  undefine s;
  s.busy := false;
end;

procedure ClearLine(var l : Line);
begin
  undefine l;
  l.valid := false;
end;

-- Ways whose policer entry the operation writes
function Writes(var s : Stage; w : WayId) : boolean;
begin
  switch s.kind
    case CHECK:
      return s.hit & s.hit_way = w & (s.reason = 0 | s.reason = 5);
    case SETUP, TEARDOWN:
      return s.way = w;
  else
    return true;
  end;
end;

-- Ways whose tokens the operation refills
function Refills(var s : Stage; w : WayId) : boolean;
begin
  switch s.kind
    case CHECK:
      return s.hit & s.hit_way = w & s.reason = 0;
    case REFRESH:
      return true;
  else
    return false;
  end;
end;

-- Tables that the operation writes
function Dirties(var s : Stage; t : Table) : boolean;
begin
  if s.kind = SETUP | s.kind = TEARDOWN then
    return true;
  elsif t != POLICER then
    return false;
  elsif s.kind = REFRESH then
    return true;
  end;
  return s.hit & (s.reason = 0 | s.reason = 5);
end;

function Marked(var d : Dirty; t : Table) : boolean;
begin
  switch t
    case SESSION: return d.session;
    case PREFIX:  return d.prefix;
  else
    return d.policer;
  end;
end;

-- ----------------------------------------------------------------------------
-- Slot arbitration
-- ----------------------------------------------------------------------------
function CheckReady() : boolean;
begin
  return queued > 0 & queue[0].age + 1 >= 2;
end;

function UpdateReady() : boolean;
begin
  return upd_held & upd_age + 1 >= 2;
end;

function RefreshReady() : boolean;
begin
  return ref_held & ref_age + 1 >= 2;
end;

function Arbitrate() : Grant;
var other : boolean;
begin
  other := UpdateReady() | RefreshReady();
  if CheckReady() & (!other | in_row < SHARE - 1) then
    return GRANT_CHECK;
  elsif UpdateReady() & RefreshReady() then
    return (last_update ? GRANT_REFRESH : GRANT_UPDATE);
  elsif UpdateReady() then
    return GRANT_UPDATE;
  elsif RefreshReady() then
    return GRANT_REFRESH;
  end;
  return GRANT_NONE;
end;

-- Credits returned at the coming slot edge
function Pulses() : Small;
var issue : boolean;
begin
  issue := Arbitrate() = GRANT_CHECK;
  if CREDIT_OWED = 0 then
    return (initial > 0 ? 1 : 0) + (issue ? 1 : 0);
  end;
  return (initial > 0 | issue | owed > 0 ? 1 : 0);
end;

-- ----------------------------------------------------------------------------
-- Window lookup and macro rows
-- ----------------------------------------------------------------------------
function InWindow(set : SetId) : boolean;
begin
  return exists i : WinId do window[i].valid & window[i].set = set end;
end;

function WindowAt(set : SetId) : WinId;
begin
  for i : WinId do
    if window[i].valid & window[i].set = set then
      return i;
    end;
  end;
  return 0;
end;

-- A macro row is stale while a completed copy with that table dirty has not
-- been written back. Its contents are never read then, so the model drops
-- them to keep the state small, and a read of one is an error.
function Stale(set : SetId; t : Table) : boolean;
begin
  if back.busy & back.set = set & Dirties(back, t) then
    return true;
  end;
  for i : WinId do
    if window[i].valid & window[i].set = set & Marked(window[i].dirty, t) then
      return true;
    end;
  end;
  return evict.valid & evict.set = set & Marked(evict.dirty, t);
end;

procedure DropStale();
var session, prefix, policer : boolean;
begin
  for s : SetId do
    session := Stale(s, SESSION);
    prefix  := Stale(s, PREFIX);
    policer := Stale(s, POLICER);
    for w : WayId do
      if session then
        undefine macro[s][w].valid;
        undefine macro[s][w].key;
      end;
      if prefix then
        undefine macro[s][w].prefix;
      end;
      if policer then
        undefine macro[s][w].prof;
        undefine macro[s][w].commit;
        undefine macro[s][w].peak;
        undefine macro[s][w].stamp;
      end;
    end;
  end;
end;

-- Rows that are not stale hold the reference contents
function MacroIsCurrent(set : SetId) : boolean;
var session, prefix, policer : boolean;
begin
  session := !Stale(set, SESSION);
  prefix  := !Stale(set, PREFIX);
  policer := !Stale(set, POLICER);
  for w : WayId do
    if session then
      if isundefined(macro[set][w].valid) then
        return false;
      elsif macro[set][w].valid != golden[set][w].valid
            | macro[set][w].key != golden[set][w].key then
        return false;
      end;
    end;
    if prefix then
      if isundefined(macro[set][w].prefix) then
        return false;
      elsif macro[set][w].prefix != golden[set][w].prefix then
        return false;
      end;
    end;
    if policer then
      if isundefined(macro[set][w].prof) then
        return false;
      elsif macro[set][w].prof != golden[set][w].prof
            | macro[set][w].commit != golden[set][w].commit
            | macro[set][w].peak != golden[set][w].peak
            | macro[set][w].stamp != golden[set][w].stamp then
        return false;
      end;
    end;
  end;
  return true;
end;

-- Newest completed copy: S6 register, window, eviction buffer. A set in
-- none of them is read from the macro, which the next property covers.
function ViewIsCurrent(set : SetId) : boolean;
begin
  if back.busy & back.set = set then
    return back.row = golden[set];
  elsif InWindow(set) then
    return window[WindowAt(set)].row = golden[set];
  elsif evict.valid & evict.set = set then
    return evict.row = golden[set];
  end;
  return true;
end;

-- ----------------------------------------------------------------------------
-- Operation contents
-- ----------------------------------------------------------------------------
-- Data run picks, in this order: none, checks of set 0 (key, source),
-- setups of set 0 (way, key, profile), teardowns of set 0, a refresh of
-- set 0, then a check and a teardown of each other set. With one source a
-- check always matches the prefix of its key, and with one profile every
-- setup takes profile 1. Only set 0 takes
-- setups and refreshes, so the other sets keep zero rows and serve as set
-- mismatches, window traffic and evictions.
function PickGrant(pick : Pick) : Grant;
begin
  if pick = 0 then
    return GRANT_NONE;
  elsif pick < FIRST_SETUP then
    return GRANT_CHECK;
  elsif pick < FIRST_REFRESH then
    return GRANT_UPDATE;
  elsif pick = FIRST_REFRESH then
    return GRANT_REFRESH;
  elsif (pick - FIRST_OTHER) % 2 = 0 then
    return GRANT_CHECK;
  end;
  return GRANT_UPDATE;
end;

procedure Contents(var s : Stage; pick : Pick);
var p : Small;
begin
  s.busy := true;
  s.set  := 0;
  if pick < FIRST_SETUP then
    p      := pick - 1;
    s.kind := CHECK;
    s.key  := p / SOURCES;
    s.src  := (SOURCES = 1 ? 1 - s.key : p % 2);
  elsif pick < FIRST_TEARDOWN then
    -- The prefix follows the key, so a new key also changes the prefix row
    p        := pick - FIRST_SETUP;
    s.kind   := SETUP;
    s.way    := p / (KEYS * PROFILES);
    s.key    := (p / PROFILES) % KEYS;
    s.prefix := 1 - s.key;
    s.prof   := (PROFILES = 1 ? 1 : p % 2);
  elsif pick < FIRST_REFRESH then
    s.kind := TEARDOWN;
    s.way  := pick - FIRST_TEARDOWN;
  elsif pick = FIRST_REFRESH then
    s.kind := REFRESH;
  elsif (pick - FIRST_OTHER) % 2 = 0 then
    s.kind := CHECK;
    s.set  := 1 + (pick - FIRST_OTHER) / 2;
    s.key  := 0;
    s.src  := 0;
  else
    s.kind := TEARDOWN;
    s.set  := 1 + (pick - FIRST_OTHER) / 2;
    s.way  := 0;
  end;
end;

-- Arbitration run: fixed contents on set 0, so the data stays at zero
procedure Constant(var s : Stage; g : Grant);
begin
  s.busy := true;
  s.set  := 0;
  switch g
    case GRANT_CHECK:
      s.kind := CHECK;
      s.key  := 0;
      s.src  := 0;
    case GRANT_UPDATE:
      s.kind := TEARDOWN;
      s.way  := 0;
  else
    s.kind := REFRESH;
  end;
end;

-- ----------------------------------------------------------------------------
-- Issue (S2)
-- ----------------------------------------------------------------------------
-- Called after the slot edge has moved the older operations on, so the one
-- issued at r - 2 (S3 before the edge) is in middle and the one issued at
-- r - 4 (S5 before the edge) in back. The window and the eviction buffer
-- do not change at slot edges.
procedure Lookup(var s : Stage);
begin
  s.from_s4  := middle.busy & middle.set = s.set;
  s.from_s6  := back.busy & back.set = s.set;
  s.from_win := InWindow(s.set);
  s.win_at   := WindowAt(s.set);
  s.from_evb := evict.valid & evict.set = s.set;
end;

-- ----------------------------------------------------------------------------
-- Read and forwarding (S3)
-- ----------------------------------------------------------------------------
procedure Forward(var s : Stage; now : Stamp);
begin
  -- Session and prefix, newest first
  for w : WayId do
    if s.from_s4 then
      CopySession(s.row[w], middle.row[w]);
    elsif s.from_s6 then
      CopySession(s.row[w], back.row[w]);
    elsif s.from_win then
      CopySession(s.row[w], window[s.win_at].row[w]);
    elsif s.from_evb then
      CopySession(s.row[w], evict.row[w]);
    else
      assert !Stale(s.set, SESSION) "session read from a stale macro row";
      assert !Stale(s.set, PREFIX) "prefix read from a stale macro row";
      CopySession(s.row[w], macro[s.set][w]);
    end;
  end;

  -- Policer, without the S4 register
  for w : WayId do
    if POLICER_FROM_S4 = 1 & s.from_s4 then
      CopyPolicer(s.row[w], middle.row[w]);
    elsif s.from_s6 then
      CopyPolicer(s.row[w], back.row[w]);
    elsif s.from_win then
      CopyPolicer(s.row[w], window[s.win_at].row[w]);
    elsif s.from_evb then
      CopyPolicer(s.row[w], evict.row[w]);
    else
      assert !Stale(s.set, POLICER) "policer read from a stale macro row";
      CopyPolicer(s.row[w], macro[s.set][w]);
    end;
  end;

  -- Session and prefix merge of an update
  if s.kind = SETUP then
    s.row[s.way].valid  := true;
    s.row[s.way].key    := s.key;
    s.row[s.way].prefix := s.prefix;
  elsif s.kind = TEARDOWN then
    s.row[s.way].valid  := false;
    s.row[s.way].key    := 0;
    s.row[s.way].prefix := 0;
  end;

  s.now := now;
  undefine s.from_s4;
  undefine s.from_s6;
  undefine s.from_win;
  undefine s.win_at;
  undefine s.from_evb;
end;

-- ----------------------------------------------------------------------------
-- Way compare, profile lookup, refill product (S4)
-- ----------------------------------------------------------------------------
-- The profile number of each way comes from the S5 register of the
-- operation issued at r - 2 when the sets match, else from the S3 row.
procedure Compare(var s : Stage; var a : Stage);
var e : Small;
begin
  if s.kind = CHECK then
    s.hit := true;
    if s.row[0].valid & s.row[0].key = s.key then
      s.hit_way := 0;
    elsif s.row[1].valid & s.row[1].key = s.key then
      s.hit_way := 1;
    else
      s.hit := false;
    end;

    if !s.hit then
      s.reason := 1;
    elsif s.row[s.hit_way].prefix != s.src then
      s.reason := 4;
    else
      s.reason := 0;
    end;
  end;

  for w : WayId do
    if Refills(s, w) then
      s.rate[w]  := (a.busy & a.set = s.set ? a.row[w].prof : s.row[w].prof);
      e          := Elapsed(s.now, s.row[w].stamp);
      s.cfill[w] := Min(TOKEN_MAX, Cir(s.rate[w]) * e);
      s.pfill[w] := Min(TOKEN_MAX, Pir(s.rate[w]) * e);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Bypass, refill, cap, colour, update merge (S5)
-- ----------------------------------------------------------------------------
procedure Police(var s : Stage; var a : Stage);
var step : boolean;
begin
  -- Way-by-way bypass from the operation in S6
  if a.busy & a.set = s.set then
    for w : WayId do
      if Writes(a, w) then
        CopyPolicer(s.row[w], a.row[w]);
        if Refills(s, w) then
          step       := a.row[w].stamp != s.now;
          s.cfill[w] := (step ? Min(TOKEN_MAX, Cir(s.rate[w])) : 0);
          s.pfill[w] := (step ? Min(TOKEN_MAX, Pir(s.rate[w])) : 0);
        end;
      end;
    end;
  end;

  -- Refill and cap
  for w : WayId do
    if Refills(s, w) then
      s.row[w].commit := Min(Cbs(s.rate[w]), s.row[w].commit + s.cfill[w]);
      s.row[w].peak   := Min(Pbs(s.rate[w]), s.row[w].peak + s.pfill[w]);
    end;
  end;
  undefine s.cfill;
  undefine s.pfill;

  -- Colour
  s.colour := 3;
  if s.kind = CHECK & s.reason = 0 then
    if s.row[s.hit_way].peak < PACKET then
      s.colour := 2;
      s.reason := 5;
    elsif s.row[s.hit_way].commit < PACKET then
      s.colour := 1;
    else
      s.colour := 0;
    end;
  end;

  -- Policer merge of an update, after the bypass
  if s.kind = SETUP then
    s.row[s.way].prof   := s.prof;
    s.row[s.way].commit := SETUP_COMMIT;
    s.row[s.way].peak   := SETUP_PEAK;
    s.row[s.way].stamp  := s.now;
  elsif s.kind = TEARDOWN then
    s.row[s.way].prof   := 0;
    s.row[s.way].commit := 0;
    s.row[s.way].peak   := 0;
    s.row[s.way].stamp  := 0;
  end;
end;

-- ----------------------------------------------------------------------------
-- Deduct and stamp (S6)
-- ----------------------------------------------------------------------------
procedure Deduct(var s : Stage);
var h : WayId;
begin
  if s.kind = CHECK & s.hit & (s.reason = 0 | s.reason = 5) then
    h := s.hit_way;
    if s.colour = 0 then
      s.row[h].commit := s.row[h].commit - PACKET;
      s.row[h].peak   := s.row[h].peak - PACKET;
    elsif s.colour = 1 then
      s.row[h].peak   := s.row[h].peak - PACKET;
    end;
    s.row[h].stamp := s.now;
  elsif s.kind = REFRESH then
    for w : WayId do
      s.row[w].stamp := s.now;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Sequential reference, applied in issue order
-- ----------------------------------------------------------------------------
procedure Reference(var s : Stage);
var
  r      : RowSet;
  hit    : boolean;
  h      : WayId;
  reason : Reason;
  colour : Colour;
  e      : Small;
  p      : ProfId;
begin
  r      := golden[s.set];
  hit    := false;
  h      := 0;
  reason := 0;
  colour := 3;

  switch s.kind
    case CHECK:
      if r[0].valid & r[0].key = s.key then
        hit := true;
        h   := 0;
      elsif r[1].valid & r[1].key = s.key then
        hit := true;
        h   := 1;
      end;

      if !hit then
        reason := 1;
      elsif r[h].prefix != s.src then
        reason := 4;
      else
        p           := r[h].prof;
        e           := Elapsed(s.now, r[h].stamp);
        r[h].commit := Min(Cbs(p), r[h].commit + Cir(p) * e);
        r[h].peak   := Min(Pbs(p), r[h].peak + Pir(p) * e);
        if r[h].peak < PACKET then
          colour := 2;
          reason := 5;
        elsif r[h].commit < PACKET then
          colour    := 1;
          r[h].peak := r[h].peak - PACKET;
        else
          colour      := 0;
          r[h].commit := r[h].commit - PACKET;
          r[h].peak   := r[h].peak - PACKET;
        end;
        r[h].stamp := s.now;
      end;

      -- Verdict: reason, colour, hit way, profile of the hit way
      assert s.reason = reason "verdict reason differs from the reference";
      assert s.colour = colour "verdict colour differs from the reference";
      assert s.hit = hit "verdict hit differs from the reference";
      if hit then
        assert s.hit_way = h "verdict way differs from the reference";
        assert s.row[h].prof = r[h].prof "verdict profile differs from the reference";
      end;

    case SETUP:
      r[s.way].valid  := true;
      r[s.way].key    := s.key;
      r[s.way].prefix := s.prefix;
      r[s.way].prof   := s.prof;
      r[s.way].commit := SETUP_COMMIT;
      r[s.way].peak   := SETUP_PEAK;
      r[s.way].stamp  := s.now;

    case TEARDOWN:
      ClearEntry(r[s.way]);

    case REFRESH:
      for w : WayId do
        p           := r[w].prof;
        e           := Elapsed(s.now, r[w].stamp);
        r[w].commit := Min(Cbs(p), r[w].commit + Cir(p) * e);
        r[w].peak   := Min(Pbs(p), r[w].peak + Pir(p) * e);
        r[w].stamp  := s.now;
      end;
  end;

  assert s.row = r "row set differs from the reference";
  golden[s.set] := r;
end;

-- ----------------------------------------------------------------------------
-- Window insert and eviction (W), eviction buffer write
-- ----------------------------------------------------------------------------
procedure WriteBack();
begin
  if evict.valid then
    for w : WayId do
      if evict.dirty.session then
        macro[evict.set][w].valid := evict.row[w].valid;
        macro[evict.set][w].key   := evict.row[w].key;
      end;
      if evict.dirty.prefix then
        macro[evict.set][w].prefix := evict.row[w].prefix;
      end;
      if evict.dirty.policer then
        CopyPolicer(macro[evict.set][w], evict.row[w]);
      end;
    end;
  end;
  ClearLine(evict);
end;

procedure Insert(var s : Stage);
var i : WinId;
begin
  if InWindow(s.set) then
    i := WindowAt(s.set);
    window[i].row           := s.row;
    window[i].dirty.session := window[i].dirty.session | Dirties(s, SESSION);
    window[i].dirty.prefix  := window[i].dirty.prefix | Dirties(s, PREFIX);
    window[i].dirty.policer := window[i].dirty.policer | Dirties(s, POLICER);
  else
    if window[WINDOW-1].valid then
      evict := window[WINDOW-1];
    end;
    for j : WinId do
      if j > 0 then
        window[WINDOW-j] := window[WINDOW-1-j];
      end;
    end;
    window[0].valid         := true;
    window[0].set           := s.set;
    window[0].row           := s.row;
    window[0].dirty.session := Dirties(s, SESSION);
    window[0].dirty.prefix  := Dirties(s, PREFIX);
    window[0].dirty.policer := Dirties(s, POLICER);
  end;
end;

-- ----------------------------------------------------------------------------
-- Order tags, relative to the oldest operation or descriptor in flight
-- ----------------------------------------------------------------------------
procedure Retire(var s : Stage);
begin
  assert s.order = 0 "operation completes out of issue order";
  if front.busy then
    front.order := front.order - 1;
  end;

  if ARBITER = 1 & s.kind = CHECK then
    assert s.tag = 0 "verdict out of descriptor order";
    if front.busy & front.kind = CHECK then
      front.tag := front.tag - 1;
    end;
    for i : QueueId do
      if i < queued then
        queue[i].tag := queue[i].tag - 1;
      end;
    end;
  end;
end;

function Outstanding() : Small;
var n : Small;
begin
  n := queued;
  if front.busy & front.kind = CHECK then
    n := n + 1;
  end;
  if middle.busy & middle.kind = CHECK then
    n := n + 1;
  end;
  return n;
end;

function Idle() : boolean;
begin
  return queued = 0 & owed = 0 & !upd_held & !ref_held
         & !front.busy & !middle.busy & !back.busy;
end;

-- ----------------------------------------------------------------------------
-- Steps common to both kinds of edge
-- ----------------------------------------------------------------------------
procedure Common(send : boolean; tick : boolean; accept : boolean);
begin
  -- Time base
  if tick then
    time := (time + 1) % STAMPS;
  end;

  -- Waiting ages
  for i : QueueId do
    if i < queued then
      queue[i].age := queue[i].age + 1;
    end;
  end;
  if upd_held then
    upd_age := upd_age + 1;
  end;
  if ref_held then
    ref_age := ref_age + 1;
  end;

  -- Descriptor driven in the cycle before this edge
  if send then
    assert queued < QUEUE "input queue overflow";
    credits           := credits - 1;
    queue[queued].age := 0;
    queue[queued].tag := Outstanding();
    queued            := queued + 1;
  end;

  -- Update accepted at this edge
  if accept then
    upd_held := true;
    upd_age  := 0;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start after initialization, the next edge is c
-- ----------------------------------------------------------------------------
startstate "initialized"
begin
  started     := false;
  time        := 0;
  initial     := (ARBITER = 1 ? CREDITS : 0);
  owed        := 0;
  credits     := 0;
  undefine queue;
  queued      := 0;
  upd_held    := false;
  undefine upd_age;
  ref_held    := false;
  undefine ref_age;
  in_row      := 0;
  last_update := false;
  ClearStage(front);
  ClearStage(middle);
  ClearStage(back);
  for i : WinId do
    ClearLine(window[i]);
  end;
  ClearLine(evict);
  for s : SetId do
    for w : WayId do
      ClearEntry(macro[s][w]);
      ClearEntry(golden[s][w]);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Slot edge: S6, S4 and S2 load
-- ----------------------------------------------------------------------------
procedure SlotEdge(g : Grant; pick : Pick; send : boolean; accept : boolean;
                   raise : boolean);
var
  other  : boolean;
  pulses : Small;
begin
  other := UpdateReady() | RefreshReady();

  Common(send, false, accept);

  -- S4: way compare, profile lookup against S5, refill product
  if front.busy then
    Compare(front, middle);
  end;

  -- S6: deduct, verdict, reference
  back := middle;
  if back.busy then
    Deduct(back);
    Reference(back);
    Retire(back);
  end;
  middle := front;

  -- S2: issue and lookup
  ClearStage(front);
  if g != GRANT_NONE then
    if ARBITER = 1 then
      Constant(front, g);
    else
      Contents(front, pick);
    end;
    Lookup(front);
    front.order := (middle.busy ? 1 : 0);
  end;

  -- Credits: one line, so an issue at the third initial credit owes one
  pulses := 0;
  if ARBITER = 1 then
    if initial > 0 then
      initial := initial - 1;
      pulses  := pulses + 1;
      if g = GRANT_CHECK & CREDIT_OWED = 1 then
        owed := owed + 1;
      elsif g = GRANT_CHECK then
        pulses := pulses + 1;
      end;
    elsif g = GRANT_CHECK then
      pulses := pulses + 1;
    elsif owed > 0 then
      owed   := owed - 1;
      pulses := pulses + 1;
    end;
  end;

  -- Arbitration state
  if ARBITER = 1 then
    switch g
      case GRANT_CHECK:
        assert queue[0].age <= LATENCY - 5 "verdict later than 12 cycles";
        front.tag := queue[0].tag;
        for i := 0 to QUEUE-2 do
          queue[i] := queue[i+1];
        end;
        undefine queue[QUEUE-1];
        queued := queued - 1;
        in_row := (other ? in_row + 1 : 0);
      case GRANT_UPDATE:
        upd_held    := false;
        undefine upd_age;
        last_update := true;
        in_row      := 0;
      case GRANT_REFRESH:
        ref_held    := false;
        undefine ref_age;
        last_update := false;
        in_row      := 0;
    end;
  end;
  assert pulses <= 1 "two credits due in one cycle";
  credits := credits + pulses;

  -- Refresh raised at this edge, absorbed by one that waits or issues
  if raise & !ref_held & g != GRANT_REFRESH then
    ref_held := true;
    ref_age  := 0;
  end;

  started := true;
end;

-- ----------------------------------------------------------------------------
-- Edge between slots: S3 and S5 load, eviction write, window insert
-- ----------------------------------------------------------------------------
procedure BetweenEdge(send : boolean; tick : boolean; accept : boolean);
begin
  Common(send, tick, accept);

  -- S3: forwarding and read data, time T(r + 1)
  if front.busy then
    Forward(front, time);
  end;

  -- S5: bypass from the operation in S6
  if middle.busy then
    Police(middle, back);
  end;

  -- W: eviction buffer write, then insert
  WriteBack();
  if back.busy then
    Insert(back);
  end;
  ClearStage(back);
end;

-- ----------------------------------------------------------------------------
-- One slot: the slot edge r and the edge r + 1 as one step
-- ----------------------------------------------------------------------------
-- The time base is read only at the edges between slots, so a tick is taken
-- there. Ticks are then at least two edges apart, as every tick of 32 cycles
-- or more is.
ruleset pick : Pick; tick : boolean do
rule "slot, any operation"
  ARBITER = 0
==>
begin
  SlotEdge(PickGrant(pick), pick, false, false, false);
  BetweenEdge(false, tick, false);
  DropStale();
end;
end;

ruleset send : boolean; again : boolean; accept : boolean; later : boolean;
        raise : boolean do
rule "slot, arbitration"
  ARBITER = 1
  & (!send | credits > 0)
  & (!again | credits - (send ? 1 : 0) + Pulses() > 0)
  & (!accept | (started & !upd_held))
  & (!later | (!accept & (!upd_held | Arbitrate() = GRANT_UPDATE)))
  & (!raise | started)
==>
begin
  SlotEdge(Arbitrate(), 0, send, accept, raise);
  BetweenEdge(again, false, later);
  DropStale();
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "newest copy of every set equals the reference"
  forall s : SetId do ViewIsCurrent(s) end;

invariant "macro rows that are not stale hold the reference"
  forall s : SetId do MacroIsCurrent(s) end;

invariant "a set is in the window at most once"
  forall i : WinId do forall j : WinId do
    i = j | !window[i].valid | !window[j].valid | window[i].set != window[j].set
  end end;

invariant "eviction buffer set is not in the window"
  !evict.valid | !InWindow(evict.set);

invariant "credits are conserved"
  ARBITER = 0 | credits + queued + initial + owed = CREDITS;

invariant "descriptors wait within the latency bound"
  forall i : QueueId do i >= queued | queue[i].age <= LATENCY - 5 end;

invariant "updates issue within the bound"
  !upd_held | upd_age < WAIT_UPDATE;

invariant "refreshes issue within the bound"
  !ref_held | ref_age < WAIT_REFRESH;

-- The data run can always issue nothing, so it drains by construction
liveness "queue, update and refresh drain"
  ARBITER = 0 | Idle();
