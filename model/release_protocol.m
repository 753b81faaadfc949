-- ============================================================================
-- release_protocol.m  --  line release protocol, message level
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and protocol options
-- ----------------------------------------------------------------------------

const
  LINES           : 4;
  PERIOD          : 6;
  SKEW            : 2;
  STALL_LIMIT     : 4;
  PAIR_WINDOW     : 2;
  SLOTS           : 4;
  FIFO_UNITS      : 6;
  PACKET_UNITS    : 3;
  RESERVED_UNITS  : 2;
  FIFO_RECORDS    : 6;
  DECODER_BACKLOG : 2;
  FAULTS          : 1;
  CHECK_LIVENESS  : false;

  -- rule choices, the checker rejects the other value of each
  FREE_IN_ORDER   : true;
  FRAME_MEMBERS   : true;
  PACE_WINDOW     : 0;

  -- keeps the other port's lines while one port is silent
  SILENCE_PACE    : true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Port      : 0..1;
  Bank      : 0..3;
  Slot      : 0..SLOTS-1;
  Line      : 0..LINES-1;
  LineCount : 0..LINES;
  Frame     : 0..3;
  Ghost     : 0..3;
  Position  : 0..PERIOD-1;
  Credit    : 0..SLOTS;

  LinkState : enum { LINK_UP, LINK_SILENT, LINK_ULPS };
  FifoKind  : enum { REC_CHUNK, REC_LOSS, REC_VSS };
  LaneMode  : enum { LANE_WAIT_VSS, LANE_ACTIVE, LANE_ULPS };
  SlotState : enum { SLOT_FREE, SLOT_HELD, SLOT_RELEASED };

  FifoEntry : record
    kind  : FifoKind;
    line  : Line;
    count : 1..LINES;
    ghost : Ghost;
  end;

  SlotEntry : record
    state : SlotState;
    line  : Line;
    lost  : boolean;
    frame : Frame;
    ghost : Ghost;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- hosts and port write sides
  position      : array [Port] of Position;
  host_ghost    : array [Port] of Ghost;
  link          : array [Port] of LinkState;
  host_offset   : -SKEW..SKEW;
  stall_count   : 0..STALL_LIMIT;
  faults        : 0..FAULTS;
  allow_partial : boolean;
  port_synced   : array [Port] of boolean;
  loss_first    : array [Port] of Line;
  loss_count    : array [Port] of LineCount;
  fifo          : array [Port] of array [0..FIFO_RECORDS-1] of FifoEntry;
  fifo_length   : array [Port] of 0..FIFO_RECORDS;
  fifo_units    : array [Port] of 0..FIFO_UNITS;

  -- router
  lane_mode     : array [Port] of LaneMode;
  lane_frame    : array [Port] of Frame;
  lane_member   : array [Port] of boolean;
  lane_expect   : array [Port] of LineCount;
  lane_half     : array [Port] of boolean;
  credit        : array [Bank] of Credit;
  newest        : Frame;
  frame_open    : array [Frame] of boolean;
  frame_member  : array [Frame] of array [Port] of boolean;
  frame_vss     : array [Frame] of array [Port] of boolean;

  -- banks
  slot          : array [Bank] of array [Slot] of SlotEntry;
  write_ptr     : array [Bank] of Slot;
  release_ptr   : array [Bank] of Slot;
  unread        : array [Bank] of Credit;

  -- release unit and decoders
  release_frame : Frame;
  release_line  : Line;
  release_ghost : Ghost;
  release_active : array [Port] of boolean;
  frame_parity  : boolean;
  decoder_next  : array [Bank] of LineCount;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function Other(p: Port): Port;
begin
  return 1 - p;
end;

function NextFrame(f: Frame): Frame;
begin
  return (f + 1) % 4;
end;

function Units(r: FifoEntry): 1..PACKET_UNITS;
begin
  return r.kind = REC_CHUNK ? PACKET_UNITS : 1;
end;

function RoomForRecord(p: Port): boolean;
begin
  return fifo_units[p] + 1 <= FIFO_UNITS;
end;

function RoomForPacket(p: Port): boolean;
begin
  return fifo_units[p] + PACKET_UNITS <= FIFO_UNITS - RESERVED_UNITS;
end;

procedure Push(p: Port; r: FifoEntry);
begin
  assert fifo_length[p] < FIFO_RECORDS "FIFO record array too short";
  fifo[p][fifo_length[p]] := r;
  fifo_length[p] := fifo_length[p] + 1;
  fifo_units[p] := fifo_units[p] + Units(r);
end;

procedure Pop(p: Port);
begin
  fifo_units[p] := fifo_units[p] - Units(fifo[p][0]);
  for i: 0..FIFO_RECORDS-2 do
    if i + 1 < fifo_length[p] then
      fifo[p][i] := fifo[p][i+1];
    endif;
  endfor;
  fifo_length[p] := fifo_length[p] - 1;
  undefine fifo[p][fifo_length[p]];
end;

procedure ClearFifo(p: Port);
begin
  undefine fifo[p];
  fifo_length[p] := 0;
  fifo_units[p] := 0;
  loss_count[p] := 0;
  undefine loss_first[p];
  port_synced[p] := false;
end;

function Active(f: Frame; p: Port): boolean;
begin
  if FRAME_MEMBERS then
    return frame_member[f][p];
  else
    return true;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Port write side
-- ----------------------------------------------------------------------------

procedure FlushLoss(p: Port);
var r: FifoEntry;
begin
  if loss_count[p] > 0 & RoomForRecord(p) then
    undefine r;
    r.kind  := REC_LOSS;
    r.line  := loss_first[p];
    r.count := loss_count[p];
    Push(p, r);
    loss_count[p] := 0;
    undefine loss_first[p];
  endif;
end;

procedure AddLoss(p: Port; l: Line);
begin
  if loss_count[p] = 0 then
    loss_first[p] := l;
    loss_count[p] := 1;
  else
    assert loss_first[p] + loss_count[p] = l "pending loss not contiguous";
    loss_count[p] := loss_count[p] + 1;
  endif;
end;

procedure WritePacket(p: Port; l: Line; good: boolean);
var r: FifoEntry;
begin
  if port_synced[p] then
    FlushLoss(p);
    if good & loss_count[p] = 0 & RoomForPacket(p) then
      undefine r;
      r.kind  := REC_CHUNK;
      r.line  := l;
      r.ghost := host_ghost[p];
      Push(p, r);
    else
      AddLoss(p, l);
    endif;
  endif;
end;

procedure WriteVss(p: Port);
var r: FifoEntry;
begin
  if !isundefined(release_frame) then
    if stall_count = STALL_LIMIT - 1 then
      error "release makes no progress over two host frames";
    endif;
    stall_count := stall_count + 1;
  endif;
  port_synced[p] := true;
  FlushLoss(p);
  if loss_count[p] > 0 then
    error "VSS blocked behind a pending loss";
  endif;
  if !RoomForRecord(p) then
    error "VSS dropped for lack of room";
  endif;
  undefine r;
  r.kind := REC_VSS;
  Push(p, r);
end;

procedure HostAdvance(p: Port);
begin
  position[p] := (position[p] + 1) % PERIOD;
  if position[p] = 0 then
    host_ghost[p] := (host_ghost[p] + 1) % 4;
  endif;
  if p = 0 then
    host_offset := host_offset + 1;
  else
    host_offset := host_offset - 1;
  endif;
end;

-- Decoders run on display timing, so a host line time never passes while a
-- decoder still owes more than DECODER_BACKLOG released lines.
function HostMayStep(p: Port): boolean;
begin
  return ((p = 0 & host_offset < SKEW) | (p = 1 & host_offset > -SKEW))
         & forall b: Bank do unread[b] <= DECODER_BACKLOG endforall;
end;

-- ----------------------------------------------------------------------------
-- Banks
-- ----------------------------------------------------------------------------

procedure WriteSlot(b: Bank; l: Line; lost: boolean; f: Frame; g: Ghost);
begin
  if slot[b][write_ptr[b]].state != SLOT_FREE then
    error "slot written while still held";
  endif;
  assert credit[b] > 0 "write without credit";
  credit[b] := credit[b] - 1;
  slot[b][write_ptr[b]].state := SLOT_HELD;
  slot[b][write_ptr[b]].line  := l;
  slot[b][write_ptr[b]].lost  := lost;
  slot[b][write_ptr[b]].frame := f;
  if !lost then
    slot[b][write_ptr[b]].ghost := g;
  endif;
  write_ptr[b] := (write_ptr[b] + 1) % SLOTS;
end;

procedure FreeSlot(b: Bank; s: Slot);
begin
  if slot[b][s].state = SLOT_RELEASED then
    unread[b] := unread[b] - 1;
  endif;
  undefine slot[b][s];
  slot[b][s].state := SLOT_FREE;
  credit[b] := credit[b] + 1;
end;

-- ----------------------------------------------------------------------------
-- Router
-- ----------------------------------------------------------------------------

function LostCredits(p: Port): boolean;
begin
  return (lane_half[p] | credit[2*p] > 0) & credit[2*p+1] > 0;
end;

procedure MarkLost(p: Port);
begin
  assert lane_member[p] & lane_expect[p] < LINES "lost marker outside a frame";
  if !lane_half[p] then
    WriteSlot(2*p, lane_expect[p], true, lane_frame[p], 0);
  endif;
  WriteSlot(2*p+1, lane_expect[p], true, lane_frame[p], 0);
  lane_half[p] := false;
  lane_expect[p] := lane_expect[p] + 1;
end;

function OpenFrames(): 0..4;
var n: 0..4;
begin
  n := 0;
  for f: Frame do
    if frame_open[f] then n := n + 1; endif;
  endfor;
  return n;
end;

function HeadIsVss(p: Port): boolean;
begin
  return fifo_length[p] > 0 & fifo[p][0].kind = REC_VSS;
end;

-- A VSS joins the frame that the other lane opened if that lane has not
-- yet passed its second line of it.
function JoinsNewest(p: Port): boolean;
var q: Port;
begin
  q := Other(p);
  if isundefined(newest) then
    return false;
  endif;
  if frame_vss[newest][p] then
    return false;
  endif;
  return frame_vss[newest][q] & lane_frame[q] = newest & lane_member[q]
         & lane_expect[q] <= PAIR_WINDOW;
end;

function NeedsFill(p: Port): boolean;
begin
  return lane_member[p] & lane_expect[p] < LINES;
end;

-- A lane that has not yet entered the newest frame but belongs to it
function BehindNewest(p: Port): boolean;
begin
  return !isundefined(newest)
         & (isundefined(lane_frame[p]) | lane_frame[p] != newest)
         & Active(newest, p);
end;

procedure EnterFrame(p: Port; f: Frame);
begin
  lane_frame[p] := f;
  lane_member[p] := frame_open[f] & Active(f, p);
  if lane_member[p] then
    lane_expect[p] := 0;
  else
    undefine lane_expect[p];
  endif;
end;

-- Only port B is left out of a frame, and only in partial update
function PartialUpdate(p: Port): boolean;
begin
  return p = 1 & lane_mode[p] = LANE_ULPS & allow_partial;
end;

-- Without frame members the release unit picks its banks at each frame
-- boundary from the ULPS state, independently of the router.
procedure StartRelease(f: Frame);
begin
  release_frame := f;
  release_line := 0;
  for p: Port do
    if FRAME_MEMBERS then
      release_active[p] := frame_member[f][p];
    else
      release_active[p] := !PartialUpdate(p);
    endif;
  endfor;
end;

-- A lane without traffic of its own has its lines marked lost at the pace of
-- the other lane. Holding them back by PACE_WINDOW lines lets the active lane
-- stall, and the VSS join test then pairs the wrong host frames.
function PaceAllowed(p: Port): boolean;
var q: Port;
begin
  q := Other(p);
  if lane_mode[p] = LANE_ACTIVE | lane_mode[q] != LANE_ACTIVE | !NeedsFill(p) then
    return false;
  endif;
  return (lane_frame[q] = lane_frame[p]
          & lane_expect[p] + PACE_WINDOW < lane_expect[q])
         | lane_frame[q] = NextFrame(lane_frame[p]);
end;

-- ----------------------------------------------------------------------------
-- Rule guards
-- ----------------------------------------------------------------------------

function HeadIs(p: Port; k: FifoKind): boolean;
begin
  return fifo_length[p] > 0 & fifo[p][0].kind = k;
end;

function FlushReady(p: Port): boolean;
begin
  return loss_count[p] > 0 & link[p] != LINK_ULPS & RoomForRecord(p);
end;

function ChunkZeroReady(p: Port): boolean;
begin
  return lane_mode[p] = LANE_ACTIVE & HeadIs(p, REC_CHUNK) & !lane_half[p]
         & fifo[p][0].line = lane_expect[p] & credit[2*p] > 0;
end;

function ChunkOneReady(p: Port): boolean;
begin
  return lane_mode[p] = LANE_ACTIVE & HeadIs(p, REC_CHUNK) & lane_half[p]
         & credit[2*p+1] > 0;
end;

function LossReady(p: Port): boolean;
begin
  return lane_mode[p] = LANE_ACTIVE & HeadIs(p, REC_LOSS)
         & fifo[p][0].line = lane_expect[p] & LostCredits(p);
end;

function BehindSeen(p: Port): boolean;
begin
  return lane_mode[p] = LANE_ACTIVE & fifo_length[p] > 0 & !HeadIs(p, REC_VSS)
         & !lane_half[p] & fifo[p][0].line < lane_expect[p];
end;

function AheadSeen(p: Port): boolean;
begin
  return lane_mode[p] = LANE_ACTIVE & fifo_length[p] > 0 & !HeadIs(p, REC_VSS)
         & !lane_half[p] & fifo[p][0].line > lane_expect[p];
end;

function DiscardReady(p: Port): boolean;
begin
  return lane_mode[p] != LANE_ACTIVE & fifo_length[p] > 0 & !HeadIs(p, REC_VSS);
end;

function UlpsReady(p: Port): boolean;
begin
  return lane_mode[p] != LANE_ULPS & link[p] = LINK_ULPS & fifo_length[p] = 0;
end;

function FillReady(p: Port): boolean;
begin
  return HeadIs(p, REC_VSS) & NeedsFill(p)
         & !(JoinsNewest(p) & lane_frame[p] = newest) & LostCredits(p);
end;

function SkipReady(p: Port): boolean;
begin
  return HeadIs(p, REC_VSS) & !NeedsFill(p) & !JoinsNewest(p) & BehindNewest(p);
end;

function JoinReady(p: Port): boolean;
begin
  return HeadIs(p, REC_VSS) & JoinsNewest(p)
         & (!NeedsFill(p) | lane_frame[p] = newest);
end;

function OpenReady(p: Port): boolean;
begin
  return HeadIs(p, REC_VSS) & !NeedsFill(p) & !JoinsNewest(p) & !BehindNewest(p);
end;

-- The hosts keep the ports within SKEW lines of each other, so a lane that
-- is more than SKEW lines behind the other with nothing in its FIFO belongs
-- to a port that has stopped sending.
function SilenceReady(p: Port): boolean;
var q: Port;
begin
  q := Other(p);
  return SILENCE_PACE & lane_mode[p] = LANE_ACTIVE & lane_mode[q] = LANE_ACTIVE
         & fifo_length[p] = 0 & loss_count[p] = 0 & NeedsFill(p)
         & lane_frame[q] = lane_frame[p]
         & lane_expect[p] + SKEW < lane_expect[q] & LostCredits(p);
end;

function PaceReady(p: Port): boolean;
begin
  return !HeadIs(p, REC_VSS) & PaceAllowed(p) & LostCredits(p);
end;

function MoveReady(p: Port): boolean;
begin
  return lane_mode[p] != LANE_ACTIVE & !NeedsFill(p) & !HeadIs(p, REC_VSS)
         & !isundefined(newest)
         & (isundefined(lane_frame[p]) | lane_frame[p] != newest);
end;

function ReleaseReady(): boolean;
begin
  return !isundefined(release_frame)
         & forall b: Bank do
             !release_active[b / 2] | slot[b][release_ptr[b]].state = SLOT_HELD
           endforall;
end;

-- Line times are long against the core's own work, so a host only moves on
-- once the port write sides, the router and the release unit are idle or
-- wait for a credit.
function CoreBusy(): boolean;
begin
  return ReleaseReady()
         | exists p: Port do
             FlushReady(p) | ChunkZeroReady(p) | ChunkOneReady(p) | LossReady(p)
             | BehindSeen(p) | AheadSeen(p) | DiscardReady(p) | UlpsReady(p)
             | FillReady(p) | SkipReady(p) | JoinReady(p) | OpenReady(p)
             | PaceReady(p) | SilenceReady(p) | MoveReady(p)
           endexists;
end;

-- ----------------------------------------------------------------------------
-- Start and resets
-- ----------------------------------------------------------------------------

procedure ResetCore();
begin
  for p: Port do
    ClearFifo(p);
    lane_mode[p] := LANE_WAIT_VSS;
    undefine lane_frame[p];
    lane_member[p] := false;
    undefine lane_expect[p];
    lane_half[p] := false;
  endfor;
  undefine newest;
  for f: Frame do
    frame_open[f] := false;
    undefine frame_member[f];
    undefine frame_vss[f];
  endfor;
  for b: Bank do
    credit[b] := SLOTS;
    write_ptr[b] := 0;
    release_ptr[b] := 0;
    unread[b] := 0;
    for s: Slot do
      undefine slot[b][s];
      slot[b][s].state := SLOT_FREE;
    endfor;
    decoder_next[b] := LINES;
  endfor;
  undefine release_frame;
  undefine release_line;
  undefine release_ghost;
  undefine release_active;
  stall_count := 0;
end;

ruleset policy: boolean do
startstate "power on"
begin
  for p: Port do
    position[p] := 0;
    host_ghost[p] := 0;
    link[p] := LINK_UP;
  endfor;
  host_offset := 0;
  faults := FAULTS;
  allow_partial := policy;
  frame_parity := false;
  ResetCore();
end;
endruleset;

-- ----------------------------------------------------------------------------
-- Host rules
-- ----------------------------------------------------------------------------

ruleset p: Port do

  rule "host sends VSS"
    HostMayStep(p) & position[p] = 0 & !CoreBusy()
  ==>
  begin
    link[p] := LINK_UP;
    WriteVss(p);
    HostAdvance(p);
  end;

  rule "host sends line"
    HostMayStep(p) & position[p] >= 1 & position[p] <= LINES & link[p] = LINK_UP
    & !CoreBusy()
  ==>
  begin
    WritePacket(p, position[p] - 1, true);
    HostAdvance(p);
  end;

  rule "host sends line with CRC error"
    HostMayStep(p) & position[p] >= 1 & position[p] <= LINES & link[p] = LINK_UP
    & faults > 0 & !CoreBusy()
  ==>
  begin
    faults := faults - 1;
    WritePacket(p, position[p] - 1, false);
    HostAdvance(p);
  end;

  rule "host sends nothing"
    HostMayStep(p)
    & (position[p] > LINES | (position[p] != 0 & link[p] != LINK_UP)
       | (position[p] = 0 & link[p] = LINK_ULPS))
    & !CoreBusy()
  ==>
  begin
    HostAdvance(p);
  end;

  rule "host falls silent"
    link[p] = LINK_UP & position[p] >= 1 & position[p] <= LINES & faults > 0
    & !CoreBusy()
  ==>
  begin
    faults := faults - 1;
    link[p] := LINK_SILENT;
  end;

  rule "lanes enter ULPS"
    link[p] = LINK_UP & position[p] != 0 & faults > 0 & !CoreBusy()
  ==>
  begin
    faults := faults - 1;
    link[p] := LINK_ULPS;
  end;

  rule "port reset"
    faults > 0
  ==>
  begin
    faults := faults - 1;
    ClearFifo(p);
    lane_mode[p] := LANE_WAIT_VSS;
  end;

endruleset;

rule "core reset"
  faults > 0
==>
begin
  faults := faults - 1;
  ResetCore();
end;

rule "power policy write"
  faults > 0 & !CoreBusy()
==>
begin
  faults := faults - 1;
  allow_partial := !allow_partial;
end;

-- ----------------------------------------------------------------------------
-- Router rules
-- ----------------------------------------------------------------------------

ruleset p: Port do

  rule "write side flushes pending loss"
    FlushReady(p)
  ==>
  begin
    FlushLoss(p);
  end;

  rule "router sends chunk 0"
    ChunkZeroReady(p)
  ==>
  begin
    WriteSlot(2*p, fifo[p][0].line, false, lane_frame[p], fifo[p][0].ghost);
    lane_half[p] := true;
  end;

  rule "router sends chunk 1"
    ChunkOneReady(p)
  ==>
  begin
    WriteSlot(2*p+1, fifo[p][0].line, false, lane_frame[p], fifo[p][0].ghost);
    lane_half[p] := false;
    lane_expect[p] := lane_expect[p] + 1;
    Pop(p);
  end;

  rule "router expands loss record"
    LossReady(p)
  ==>
  begin
    MarkLost(p);
    if fifo[p][0].count = 1 then
      Pop(p);
    else
      fifo[p][0].line := fifo[p][0].line + 1;
      fifo[p][0].count := fifo[p][0].count - 1;
    endif;
  end;

  rule "router discards line already marked lost"
    BehindSeen(p)
  ==>
  begin
    if HeadIs(p, REC_LOSS) & fifo[p][0].count > 1 then
      fifo[p][0].line := fifo[p][0].line + 1;
      fifo[p][0].count := fifo[p][0].count - 1;
    else
      Pop(p);
    endif;
  end;

  rule "router gets line ahead of expected"
    AheadSeen(p)
  ==>
  begin
    error "record ahead of the expected line";
  end;

  rule "router discards record before VSS"
    DiscardReady(p)
  ==>
  begin
    Pop(p);
  end;

  rule "router sees ULPS"
    UlpsReady(p)
  ==>
  begin
    lane_mode[p] := LANE_ULPS;
  end;

  -- VSS handling, one step a firing
  rule "router fills frame at VSS"
    FillReady(p)
  ==>
  begin
    MarkLost(p);
  end;

  rule "router enters skipped frame at VSS"
    SkipReady(p)
  ==>
  begin
    EnterFrame(p, newest);
  end;

  rule "router joins frame at VSS"
    JoinReady(p)
  ==>
  begin
    if isundefined(lane_frame[p]) | lane_frame[p] != newest then
      EnterFrame(p, newest);
    endif;
    frame_vss[newest][p] := true;
    lane_mode[p] := lane_member[p] ? LANE_ACTIVE : LANE_WAIT_VSS;
    Pop(p);
  end;

  rule "router opens frame at VSS"
    OpenReady(p)
  ==>
  var q: Port;
  begin
    q := Other(p);
    if isundefined(newest) then
      newest := 0;
    else
      newest := NextFrame(newest);
    endif;
    frame_open[newest] := true;
    frame_vss[newest][p] := true;
    frame_vss[newest][q] := false;
    frame_member[newest][p] := true;
    frame_member[newest][q] := !PartialUpdate(q);
    if isundefined(release_frame) then
      StartRelease(newest);
    endif;
    EnterFrame(p, newest);
    lane_mode[p] := LANE_ACTIVE;
    Pop(p);
  end;

  rule "router marks line lost at the pace of the other port"
    PaceReady(p)
  ==>
  begin
    MarkLost(p);
  end;

  rule "router marks line lost behind a silent port"
    SilenceReady(p)
  ==>
  begin
    MarkLost(p);
  end;

  rule "router moves idle lane to the newest frame"
    MoveReady(p)
  ==>
  begin
    if isundefined(lane_frame[p]) then
      EnterFrame(p, newest);
    else
      EnterFrame(p, NextFrame(lane_frame[p]));
    endif;
  end;

endruleset;

-- ----------------------------------------------------------------------------
-- Release unit and decoders
-- ----------------------------------------------------------------------------

function BankActive(b: Bank): boolean;
begin
  return release_active[b / 2];
end;

rule "release line"
  ReleaseReady()
==>
var e: SlotEntry;
begin
  for b: Bank do
    if BankActive(b) then
      e := slot[b][release_ptr[b]];
      if e.line != release_line | e.frame != release_frame then
        error "banks disagree on the released line";
      endif;
      if !e.lost then
        if isundefined(release_ghost) then
          release_ghost := e.ghost;
        elsif e.ghost != release_ghost then
          error "released line mixes host frames";
        endif;
      endif;

      if release_line = 0 then
        if decoder_next[b] != LINES then
          error "decoder sees start of frame inside a frame";
        endif;
      elsif decoder_next[b] != release_line then
        error "decoder sees lines out of order";
      endif;
      decoder_next[b] := release_line + 1;

      slot[b][release_ptr[b]].state := SLOT_RELEASED;
      unread[b] := unread[b] + 1;
      if e.lost & !FREE_IN_ORDER then
        FreeSlot(b, release_ptr[b]);
      endif;
      release_ptr[b] := (release_ptr[b] + 1) % SLOTS;
    else
      for s: Slot do
        if slot[b][s].state = SLOT_HELD & slot[b][s].frame = release_frame then
          error "line stored in a bank outside its frame";
        endif;
      endfor;
    endif;
  endfor;

  stall_count := 0;
  if release_line = LINES - 1 then
    frame_open[release_frame] := false;
    if release_frame != newest then
      undefine frame_member[release_frame];
      undefine frame_vss[release_frame];
    endif;
    frame_parity := !frame_parity;
    undefine release_ghost;
    if frame_open[NextFrame(release_frame)] then
      StartRelease(NextFrame(release_frame));
    else
      undefine release_frame;
      undefine release_line;
      undefine release_active;
    endif;
  else
    release_line := release_line + 1;
  endif;
end;

-- The oldest released slot is freed when its decoder has read it, or at
-- once in its turn when it holds a lost line.
ruleset b: Bank do
  rule "decoder reads oldest released line"
    exists i: Slot do
      slot[b][(write_ptr[b] + i) % SLOTS].state = SLOT_RELEASED
    endexists
  ==>
  var s: Slot; found: boolean;
  begin
    found := false;
    for i: Slot do
      if !found & slot[b][(write_ptr[b] + i) % SLOTS].state = SLOT_RELEASED then
        s := (write_ptr[b] + i) % SLOTS;
        found := true;
      endif;
    endfor;
    FreeSlot(b, s);
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "at most two frames open"
  OpenFrames() <= 2;

-- Every reachable state can still reach both frame-boundary parities, so
-- the release side never stops for good.
liveness "release reaches an even frame boundary"
  !CHECK_LIVENESS | !frame_parity;

liveness "release reaches an odd frame boundary"
  !CHECK_LIVENESS | frame_parity;
