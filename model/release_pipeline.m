-- ============================================================================
-- release_pipeline.m  --  line release pipeline, cycle level
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and checks
-- ----------------------------------------------------------------------------

const
  CHUNKS         : 2;
  SLOTS          : 4;
  RETURN_STAGES  : 1;
  LATENCY_BUDGET : 10;
  PARTIAL_ONLY   : false;
  CHECK_LIVENESS : false;

  -- rule choice, the checker rejects a credit returned at release
  CREDIT_ON_FREE : true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Port   : 0..1;
  Chunk  : 0..CHUNKS-1;
  Bank   : 0..2*CHUNKS-1;
  Count  : 0..SLOTS;
  Age    : 0..LATENCY_BUDGET;

  -- FIFO entries of one port line: a header and a data word a chunk, or
  -- one loss record for all chunks
  EntryKind : enum { HEAD, DATA, LOSS };
  Entry : record
    kind  : EntryKind;
    chunk : Chunk;
  end;

  -- a write beat on its way to a bank carries only the probe mark
  Beat : boolean;

  SourceChoice : enum { SOURCE_IDLE, SOURCE_DATA, SOURCE_LOST };

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  active        : array [Port] of boolean;

  -- cycle 0 and router stage, cycle 1
  stream        : array [Port] of Entry;
  fifo_out      : array [Port] of Entry;
  credit        : array [Bank] of Count;
  router_out    : array [Bank] of Beat;

  -- cycles 2 to 4, line table as counts in slot order
  repeater      : array [Bank] of Beat;
  bank_in       : array [Bank] of Beat;
  held          : array [Bank] of Count;
  ready         : array [Bank] of Count;
  line_done     : array [Bank] of boolean;

  -- cycles 5 to 8
  done_in       : array [Bank] of boolean;
  done_count    : array [Bank] of Count;
  release_out   : boolean;
  release_in    : array [Bank] of boolean;

  -- slot_free back to the router credits
  slot_free     : array [Bank] of array [1..RETURN_STAGES] of boolean;

  -- latency probe on one line
  probe_age     : Age;
  probe_bank    : Bank;
  probe_rank    : Count;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function BankActive(b: Bank): boolean;
begin
  return active[b / CHUNKS];
end;

function BankOf(p: Port; c: Chunk): Bank;
begin
  return p * CHUNKS + c;
end;

function Used(b: Bank): 0..SLOTS+1;
begin
  return held[b] + ready[b] + (release_in[b] ? 1 : 0);
end;

-- Lines of bank b complete and not yet released, as seen by the release unit
function Unreleased(b: Bank): 0..SLOTS+2;
begin
  return done_count[b] + (done_in[b] ? 1 : 0) + (line_done[b] ? 1 : 0);
end;

function Follows(e: Entry): Entry;
var n: Entry;
begin
  undefine n;
  n.kind := HEAD;
  n.chunk := 0;
  if e.kind = HEAD then
    n.kind := DATA;
    n.chunk := e.chunk;
  elsif e.kind = DATA & e.chunk < CHUNKS - 1 then
    n.chunk := e.chunk + 1;
  endif;
  return n;
end;

function NeedsCredit(p: Port): boolean;
begin
  if isundefined(fifo_out[p].kind) then
    return false;
  endif;
  switch fifo_out[p].kind
    case HEAD:
      return credit[BankOf(p, fifo_out[p].chunk)] = 0;
    case LOSS:
      return exists c: Chunk do credit[BankOf(p, c)] = 0 endexists;
  else
    return false;
  endswitch;
end;

-- Slots of bank b that the router may not use: in the table, promised to a
-- write on its way, or freed with slot_free still on its way back
function SlotsTaken(b: Bank): 0..3*SLOTS;
var n: 0..3*SLOTS; p: Port; c: Chunk;
begin
  p := b / CHUNKS;
  c := b % CHUNKS;
  n := Used(b);
  if isundefined(fifo_out[p].kind) then
    if stream[p].kind = DATA & stream[p].chunk = c then
      n := n + 1;
    endif;
  elsif fifo_out[p].kind = DATA & fifo_out[p].chunk = c then
    n := n + 1;
  endif;
  if !isundefined(router_out[b]) then n := n + 1; endif;
  if !isundefined(repeater[b]) then n := n + 1; endif;
  if !isundefined(bank_in[b]) then n := n + 1; endif;
  for i: 1..RETURN_STAGES do
    if slot_free[b][i] then n := n + 1; endif;
  endfor;
  if !CREDIT_ON_FREE then
    n := n - ready[b];
  endif;
  return n;
end;

-- Choices that give the same next state are left out: a port's FIFO only
-- offers an entry when its read data register is free after this edge, and
-- only a line start can be a loss record.
function SourceMatters(p: Port; c: SourceChoice): boolean;
begin
  if c = SOURCE_IDLE then
    return true;
  endif;
  if !isundefined(fifo_out[p].kind) & NeedsCredit(p) then
    return false;
  endif;
  return c = SOURCE_DATA | (stream[p].kind = HEAD & stream[p].chunk = 0);
end;

-- ----------------------------------------------------------------------------
-- Power on, in full load or in partial update
-- ----------------------------------------------------------------------------

ruleset partial: boolean do
startstate "power on"
begin
  active[0] := true;
  active[1] := !partial;
  for p: Port do
    undefine stream[p];
    stream[p].kind := HEAD;
    stream[p].chunk := 0;
    undefine fifo_out[p];
  endfor;
  for b: Bank do
    credit[b] := SLOTS;
    undefine router_out[b];
    undefine repeater[b];
    undefine bank_in[b];
    held[b] := 0;
    ready[b] := 0;
    line_done[b] := false;
    done_in[b] := false;
    done_count[b] := 0;
    release_in[b] := false;
    for i: 1..RETURN_STAGES do
      slot_free[b][i] := false;
    endfor;
  endfor;
  release_out := false;
  undefine probe_age;
  undefine probe_bank;
  undefine probe_rank;
end;
endruleset;

-- ----------------------------------------------------------------------------
-- One core clock edge
-- ----------------------------------------------------------------------------

-- source_a, source_b: the next entry of each port's FIFO is there this cycle
-- finish: decoder that takes the last word of its oldest ready line (or none)
-- probe: time the line whose last word leaves the read data register now
ruleset source_a: SourceChoice; source_b: SourceChoice; finish: 0..2*CHUNKS;
        probe: boolean do
rule "core clock"
  (active[1] | source_b = SOURCE_IDLE)
  & SourceMatters(0, source_a) & SourceMatters(1, source_b)
  & (finish = 2*CHUNKS | ready[finish] > 0)
  & (probe -> (isundefined(probe_age)
               & exists p: Port do
                   !isundefined(fifo_out[p].kind) & fifo_out[p].kind != HEAD
                   & !NeedsCredit(p)
                 endexists))
==>
var
  source      : array [Port] of SourceChoice;
  take        : array [Port] of boolean;
  next_router : array [Bank] of Beat;
  next_credit : array [Bank] of Count;
  next_done   : array [Bank] of boolean;
  release_now : boolean;
  probed      : boolean;
  final       : boolean;
  e           : Entry;
  b           : Bank;
begin
  source[0] := source_a;
  source[1] := source_b;
  undefine next_router;
  probed := false;

  -- credits back from slot_free
  for k: Bank do
    next_credit[k] := credit[k];
    if slot_free[k][RETURN_STAGES] then
      if credit[k] = SLOTS then
        error "credit above four";
      endif;
      next_credit[k] := credit[k] + 1;
    endif;
  endfor;

  -- router stage, cycle 0 to cycle 1
  for p: Port do
    take[p] := !isundefined(fifo_out[p].kind) & !NeedsCredit(p);
    if take[p] then
      e := fifo_out[p];
      switch e.kind
        case HEAD:
          b := BankOf(p, e.chunk);
          next_credit[b] := next_credit[b] - 1;
        case DATA:
          next_router[BankOf(p, e.chunk)] := probe & !probed;
          probed := probed | probe;
        case LOSS:
          for c: Chunk do
            b := BankOf(p, c);
            next_credit[b] := next_credit[b] - 1;
            next_router[b] := probe & !probed;
          endfor;
          probed := probed | probe;
      endswitch;
    endif;
  endfor;

  -- probe age counts cycles from the read data register
  if !isundefined(probe_age) then
    if probe_age = LATENCY_BUDGET then
      error "line_ready later than the release budget";
    endif;
    probe_age := probe_age + 1;
  elsif probed then
    probe_age := 1;
  endif;

  -- release unit compare on its input register and done counts, cycle 5
  release_now := forall k: Bank do
                   !BankActive(k) | done_count[k] > 0 | done_in[k]
                 endforall;

  -- bank write side, cycle 3 to cycle 4
  for k: Bank do
    next_done[k] := false;
    if !isundefined(bank_in[k]) then
      if !BankActive(k) then
        error "write to an inactive bank";
      endif;
      if Used(k) = SLOTS then
        error "slot written before it was freed";
      endif;

      -- keep the probe only on the last word of its line to arrive
      if bank_in[k] & !isundefined(probe_age) then
        final := forall c: Bank do
                   c = k | !BankActive(c) | Unreleased(c) > Unreleased(k)
                   | (Unreleased(c) = Unreleased(k) & !isundefined(bank_in[c]))
                 endforall;
        if final then
          if isundefined(probe_bank) then
            probe_bank := k;
            probe_rank := held[k] + (release_in[k] ? 1 : 0);
          endif;
        else
          undefine probe_age;
        endif;
      endif;

      held[k] := held[k] + 1;
      next_done[k] := true;
    endif;
  endfor;

  -- decoder port, cycle 8, and slots freed in order
  for k: Bank do
    if release_in[k] & !isundefined(probe_bank) then
      if k = probe_bank & probe_rank = 0 then
        -- line_ready of the probed line is in its register after this edge
        if probe_age + 1 > LATENCY_BUDGET then
          error "line_ready later than the release budget";
        endif;
        undefine probe_age;
        undefine probe_bank;
        undefine probe_rank;
      elsif k = probe_bank then
        probe_rank := probe_rank - 1;
      endif;
    endif;
    for i: 1..RETURN_STAGES do
      if i < RETURN_STAGES then
        slot_free[k][RETURN_STAGES+1-i] := slot_free[k][RETURN_STAGES-i];
      endif;
    endfor;
    if ready[k] > 0 & finish = k then
      ready[k] := ready[k] - 1;
      slot_free[k][1] := CREDIT_ON_FREE;
    else
      slot_free[k][1] := false;
    endif;
    if !CREDIT_ON_FREE & release_in[k] then
      slot_free[k][1] := true;
    endif;
    if release_in[k] then
      ready[k] := ready[k] + 1;
    endif;
  endfor;

  -- bank release input register, cycle 7
  for k: Bank do
    release_in[k] := release_out & BankActive(k);
    if release_in[k] then
      if held[k] = 0 then
        error "release without a complete line";
      endif;
      held[k] := held[k] - 1;
    endif;
  endfor;

  -- release register, cycle 6, and release input register, cycle 5
  release_out := release_now;
  for k: Bank do
    if BankActive(k) then
      done_count[k] := done_count[k] + (done_in[k] ? 1 : 0) - (release_now ? 1 : 0);
    endif;
    done_in[k] := line_done[k];
    line_done[k] := next_done[k];
  endfor;

  -- write pipeline registers, cycles 1 to 3
  bank_in := repeater;
  repeater := router_out;
  router_out := next_router;
  credit := next_credit;

  -- FIFO read data register, cycle 0
  for p: Port do
    if take[p] then
      undefine fifo_out[p];
    endif;
    if isundefined(fifo_out[p].kind) & source[p] != SOURCE_IDLE then
      fifo_out[p] := stream[p];
      if stream[p].kind = HEAD & stream[p].chunk = 0 & source[p] = SOURCE_LOST then
        fifo_out[p].kind := LOSS;
        undefine fifo_out[p].chunk;
      endif;
      stream[p] := Follows(fifo_out[p]);
    endif;
  endfor;
end;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

assume "partial update only when asked"
  !PARTIAL_ONLY | !active[1];

invariant "credits account for every slot"
  forall k: Bank do !BankActive(k) | credit[k] + SlotsTaken(k) = SLOTS endforall;

liveness "a line is released"
  !CHECK_LIVENESS | release_out;
