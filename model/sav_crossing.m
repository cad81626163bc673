-- ============================================================================
-- sav_crossing.m
-- Register crossing between ring node and core
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Runs and rule variants
-- ----------------------------------------------------------------------------
const
  -- 0 leaves rst_n high
  CORE_RESETS     : 1;

  -- 0 leaves ring_rst_n high, so that every taken access must be answered
  RING_RESETS     : 1;

  -- Source of the core-in-reset flag that the ring side synchronizes:
  -- 0 the distributed core reset, 1 the rst_n port
  FLAG_FROM_PORT  : 0;

  -- 1 reads the minimum low time of rst_n as a sum, first the clk edges and
  -- then the ring_clk edges. 0 counts both from the fall.
  LOW_AS_SUM      : 1;

  -- 1 clears the response register with the core registers
  RDATA_CLEARED   : 0;

  -- Most ring_clk edges in a row without a clk edge. 0 lets the edges
  -- interleave freely, 1 makes clk at least as fast as ring_clk and 2 at
  -- least half as fast.
  RING_RUN        : 1;

  -- Minimum low times, in edges of each clock
  CORE_LOW_RING   : 4;
  CORE_LOW_CLK    : 8;
  RING_LOW_RING   : 4;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------
type
  TagId  : 0..1;
  Value  : 0..1;
  Slot   : enum { EMPTY, READ, WRITE };
  Node   : enum { IDLE, WAIT, ASKED, ANSWER };
  Out    : enum { NOTHING, BUSY, DONE, FAILED };

  Access : record
    kind    : Slot;
    crossed : boolean;
    tag     : TagId;
  end;

  Request : record
    kind : Slot;
    tag  : TagId;
  end;

  Frame : record
    kind    : Out;
    crossed : boolean;
    tag     : TagId;
    data    : Value;
  end;

  -- Reset synchronizer and its two distribution stages
  ResetSync : record
    low   : boolean;
    moved : boolean;
    sync0 : boolean;
    sync1 : boolean;
    hold0 : boolean;
    hold1 : boolean;
  end;

  -- Two-stage level synchronizer
  Sync : record
    moved : boolean;
    q0    : boolean;
    q1    : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  -- Ring side
  ring_rst    : ResetSync;
  node        : Node;
  access      : Access;
  answer      : Frame;
  ring_out    : Frame;
  req         : boolean;
  bus         : Request;
  ack_sync    : Sync;
  flag_sync   : Sync;

  -- Core side
  core_rst    : ResetSync;
  req_sync    : Sync;
  loaded      : boolean;
  ack         : boolean;
  rdata       : Value;
  rdata_tag   : TagId;
  reg         : Value;

  -- Reset lengths and clock order
  core_ring   : 0..CORE_LOW_RING;
  core_clk    : 0..CORE_LOW_CLK;
  ring_ring   : 0..RING_LOW_RING;
  ring_run    : 0..RING_RUN;

  -- Observers
  next_tag    : TagId;
  executed    : array [TagId] of boolean;
  effect      : array [TagId] of boolean;
  errored     : array [TagId] of boolean;
  received    : array [TagId] of boolean;
  read_value  : array [TagId] of Value;
  bus_moved   : boolean;
  rdata_moved : boolean;

-- ----------------------------------------------------------------------------
-- Flags, frames and synchronizers
-- ----------------------------------------------------------------------------
function IsWrite(k : Slot) : boolean;
begin
  return k = WRITE;
end;

function IsRequest(k : Slot) : boolean;
begin
  return k != EMPTY;
end;

function CoreFlag() : boolean;
begin
  if FLAG_FROM_PORT = 1 then
    return core_rst.low;
  end;
  return !core_rst.hold1;
end;

procedure ClearFrame(var f : Frame);
begin
  undefine f;
  f.kind := NOTHING;
end;

procedure Answer(status : Out);
begin
  answer.kind    := status;
  answer.crossed := access.crossed;
  if access.crossed then
    answer.tag := access.tag;
  end;
  node := ANSWER;
end;

-- First stage takes the new level at the first or, once, the second edge
procedure Step(var s : Sync; d : boolean; miss : boolean);
begin
  s.q1 := s.q0;
  if !(miss & s.moved) then
    s.q0 := d;
  end;
  s.moved := false;
end;

procedure StepReset(var r : ResetSync; miss : boolean);
begin
  r.hold1 := r.hold0;
  r.hold0 := r.sync1;
  if r.low then
    r.sync1 := false;
    r.sync0 := false;
  else
    r.sync1 := r.sync0;
    if !(miss & r.moved) then
      r.sync0 := true;
    end;
  end;
  r.moved := false;
end;

procedure Hold(var r : ResetSync);
begin
  r.low   := true;
  r.sync0 := false;
  r.sync1 := false;
end;

procedure Release(var r : ResetSync);
begin
  r.low   := false;
  r.moved := true;
end;

procedure InitReset(var r : ResetSync);
begin
  r.low   := false;
  r.moved := false;
  r.sync0 := true;
  r.sync1 := true;
  r.hold0 := true;
  r.hold1 := true;
end;

procedure InitSync(var s : Sync);
begin
  s.moved := false;
  s.q0    := false;
  s.q1    := false;
end;

function Idle() : boolean;
begin
  return node = IDLE & !req & !loaded & !ack & !ack_sync.q0 & !ack_sync.q1
         & !req_sync.q0 & !req_sync.q1;
end;

-- ----------------------------------------------------------------------------
-- Start with both sides idle and out of reset
-- ----------------------------------------------------------------------------
startstate "idle"
begin
  InitReset(ring_rst);
  node := IDLE;
  undefine access;
  ClearFrame(answer);
  ClearFrame(ring_out);
  req := false;
  undefine bus;
  InitSync(ack_sync);
  InitSync(flag_sync);

  InitReset(core_rst);
  InitSync(req_sync);
  loaded := false;
  ack    := false;
  undefine rdata;
  undefine rdata_tag;
  reg   := 0;

  core_ring := 0;
  core_clk  := 0;
  ring_ring := 0;
  ring_run  := 0;

  next_tag := 0;
  for t : TagId do
    executed[t] := false;
    effect[t]   := false;
    errored[t]  := false;
    received[t] := false;
    undefine read_value[t];
  end;
  bus_moved   := false;
  rdata_moved := false;
end;

-- ----------------------------------------------------------------------------
-- ring_clk edge
-- ----------------------------------------------------------------------------
ruleset slot : Slot; miss_ack : boolean; miss_flag : boolean;
        miss_reset : boolean do
rule "ring_clk edge"
  (RING_RUN = 0 | ring_run < RING_RUN)
  & (!miss_ack | ack_sync.moved)
  & (!miss_flag | flag_sync.moved)
  & (!miss_reset | ring_rst.moved)
==>
var
  in_reset : boolean;
  flag     : boolean;
  acked    : boolean;
  before   : Node;
begin
  -- Values before the edge
  in_reset := !ring_rst.hold1;
  flag     := flag_sync.q1;
  acked    := ack_sync.q1;
  before   := node;

  -- The next node takes the frame driven in the last cycle, unless gated
  if ring_rst.sync1 & ring_out.kind = DONE then
    if ring_out.crossed then
      assert !received[ring_out.tag] "access answered twice";
      assert executed[ring_out.tag] "access answered done without executing";
      received[ring_out.tag] := true;
    end;
  elsif ring_rst.sync1 & ring_out.kind = FAILED then
    if ring_out.crossed then
      assert !received[ring_out.tag] "access answered twice";
      assert !effect[ring_out.tag] | core_rst.low
             "write answered with error took effect";
      received[ring_out.tag] := true;
      errored[ring_out.tag]  := true;
    end;
  end;

  if in_reset then
    -- Node in reset: frames dropped, access cleared without an answer
    if req then
      req_sync.moved := true;
    end;
    node := IDLE;
    req  := false;
    undefine access;
    ClearFrame(answer);
    ClearFrame(ring_out);
  else
    -- Incoming slot
    ClearFrame(ring_out);
    if IsRequest(slot) then
      if before != IDLE then
        ring_out.kind := BUSY;
      else
        access.kind    := slot;
        access.crossed := false;
        if flag then
          Answer(FAILED);
        else
          node := WAIT;
        end;
      end;
    elsif before = ANSWER then
      ring_out := answer;
      ClearFrame(answer);
      undefine access;
      node := IDLE;
    end;

    -- Handshake
    switch node
      case WAIT:
        if flag then
          Answer(FAILED);
        elsif !req & !acked then
          -- New request on a held bus, with a fresh tag
          access.crossed := true;
          access.tag     := next_tag;
          next_tag       := 1 - next_tag;
          executed[access.tag] := false;
          effect[access.tag]   := false;
          errored[access.tag]  := false;
          received[access.tag] := false;
          undefine read_value[access.tag];
          bus.kind       := access.kind;
          bus.tag        := access.tag;
          bus_moved      := true;
          req            := true;
          req_sync.moved := true;
          node           := ASKED;
        end;
      case ASKED:
        if flag then
          req            := false;
          req_sync.moved := true;
          Answer(FAILED);
        elsif acked then
          assert !rdata_moved "read data bus changed while sampled";
          if access.kind = READ then
            assert !isundefined(rdata_tag) & rdata_tag = access.tag
                   "read data of another access";
            assert rdata = read_value[access.tag] "read data changed after its execution";
            answer.data := rdata;
          end;
          req            := false;
          req_sync.moved := true;
          Answer(DONE);
        end;
    end;
  end;

  -- Synchronizers and reset stages
  Step(ack_sync, ack, miss_ack);
  Step(flag_sync, CoreFlag(), miss_flag);
  StepReset(ring_rst, miss_reset);
  rdata_moved := false;

  -- Reset lengths and clock order
  if core_rst.low & core_ring < CORE_LOW_RING
     & (LOW_AS_SUM = 0 | core_clk >= CORE_LOW_CLK) then
    core_ring := core_ring + 1;
  end;
  if ring_rst.low & ring_ring < RING_LOW_RING then
    ring_ring := ring_ring + 1;
  end;
  if RING_RUN > 0 then
    ring_run := ring_run + 1;
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- clk edge
-- ----------------------------------------------------------------------------
ruleset miss_req : boolean; miss_reset : boolean do
rule "clk edge"
  (!miss_req | req_sync.moved)
  & (!miss_reset | core_rst.moved)
==>
var
  in_reset : boolean;
  asked    : boolean;
  flag     : boolean;
begin
  in_reset := !core_rst.hold1;
  asked    := req_sync.q1;
  flag     := CoreFlag();

  if in_reset then
    -- Core registers and the acknowledge clear, the response holds
    if ack then
      ack_sync.moved := true;
    end;
    loaded := false;
    ack    := false;
    reg    := 0;
    if RDATA_CLEARED = 1 & !isundefined(rdata) then
      rdata_moved := rdata_moved | rdata != 0;
      rdata       := 0;
    end;
    for t : TagId do
      effect[t] := false;
    end;
  elsif loaded then
    -- Acknowledge one edge after the response
    loaded := false;
    ack    := true;
    ack_sync.moved := true;
  elsif asked & !ack then
    -- Perform the access held in the frame
    assert !bus_moved "request bus changed while sampled";
    if IsWrite(bus.kind) then
      assert !executed[bus.tag] "write executed twice";
      assert !errored[bus.tag] "write executed after its error answer";
    end;
    executed[bus.tag] := true;
    switch bus.kind
      case WRITE:
        reg := 1;
        effect[bus.tag] := true;
      case READ:
        rdata       := reg;
        rdata_tag   := bus.tag;
        rdata_moved := true;
        read_value[bus.tag] := reg;
    end;
    loaded := true;
  elsif !asked & ack then
    ack := false;
    ack_sync.moved := true;
  end;

  -- Synchronizers and reset stages
  Step(req_sync, req, miss_req);
  StepReset(core_rst, miss_reset);
  if CoreFlag() != flag then
    flag_sync.moved := true;
  end;
  bus_moved := false;

  -- Reset lengths and clock order
  if core_rst.low & core_clk < CORE_LOW_CLK then
    core_clk := core_clk + 1;
  end;
  ring_run := 0;
end;
end;

-- ----------------------------------------------------------------------------
-- Resets, asserted and released between edges
-- ----------------------------------------------------------------------------
rule "rst_n falls"
  CORE_RESETS = 1 & !core_rst.low
==>
begin
  Hold(core_rst);
  core_ring := 0;
  core_clk  := 0;
  if FLAG_FROM_PORT = 1 then
    flag_sync.moved := true;
  end;
end;

rule "rst_n rises"
  core_rst.low & core_ring >= CORE_LOW_RING & core_clk >= CORE_LOW_CLK
==>
begin
  Release(core_rst);
  core_ring := 0;
  core_clk  := 0;
  if FLAG_FROM_PORT = 1 then
    flag_sync.moved := true;
  end;
end;

rule "ring_rst_n falls"
  RING_RESETS = 1 & !ring_rst.low
==>
begin
  Hold(ring_rst);
  ring_ring := 0;
end;

rule "ring_rst_n rises"
  ring_rst.low & ring_ring >= RING_LOW_RING
==>
begin
  Release(ring_rst);
  ring_ring := 0;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
liveness "handshake returns to idle"
  Idle();

liveness "taken access is answered"
  RING_RESETS = 1 | node = IDLE;
