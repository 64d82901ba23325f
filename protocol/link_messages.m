-- fault selects a deliberately broken rule (0 is the design)
--   1 ready shown for room of one page
--   2 flush skips the last tag
--   3 engines and merge keep frames and segments of an older epoch
--   4 flush starts without waiting one ready round trip
--   5 accept and epoch reach the dispatcher on separate synchronizers
const
  FAULT: 0;
  PROGRESS: 1;
  LOSSES: 2;
  TAG_COUNT: 3;
  ENGINE_COUNT: 2;
  PAGE_COUNT: 2;
  LARGEST: 2;
  EPOCH_COUNT: 2;
  QUEUE_DEPTH: 2;
  FIFO_DEPTH: 1;

type
  tag_t: scalarset(TAG_COUNT);
  engine_t: scalarset(ENGINE_COUNT);
  page_t: 0..PAGE_COUNT-1;
  size_t: 1..LARGEST;
  index_t: 0..LARGEST;
  epoch_t: 0..EPOCH_COUNT-1;
  queue_count_t: 0..QUEUE_DEPTH;
  fifo_count_t: 0..FIFO_DEPTH;
  status_t: enum {GOOD, FAILED, NO_ROOM, LINK_LOST};
  page_state_t: enum {PAGE_FREE, PAGE_WRITTEN, PAGE_ENGINE};
  tx_pair_t: enum {TX_READY, TX_RETRAIN};
  tag_state_t: enum {TAG_FREE, TAG_OPEN};

  frame_t: record
    tag: tag_t;
    size: size_t;
    epoch: epoch_t;
    status: status_t;
    pages: array [page_t] of boolean;
  end;

  segment_t: record
    tag: tag_t;
    epoch: epoch_t;
    index: index_t;
    last: boolean;
    status: status_t;
  end;

  engine_state_t: record
    epoch: epoch_t;
    queue: array [0..QUEUE_DEPTH-1] of frame_t;
    queued: queue_count_t;
    busy: boolean;
    current: frame_t;
    produced: index_t;
    fifo: array [0..FIFO_DEPTH-1] of segment_t;
    committed: fifo_count_t;
  end;

  controller_tag_t: record
    state: tag_state_t;
    size: size_t;
    own: status_t;
    next_index: index_t;
    lost: boolean;
    doomed: boolean;
  end;

var
  -- controller
  ctl: array [tag_t] of controller_tag_t;
  ctl_sending: boolean;
  ctl_ready: boolean;
  ctl_stale: boolean;
  tx_pair: tx_pair_t;

  -- link monitor
  mon_epoch: epoch_t;
  mon_accept: boolean;
  losses_left: 0..LOSSES;
  round_trip: boolean;

  -- receiver and dispatcher
  rx_aligned: boolean;
  rx_accept: boolean;
  rx_epoch: epoch_t;
  rx_busy: boolean;
  rx_frame: frame_t;
  rx_engine: engine_t;
  pages: array [engine_t] of array [page_t] of page_state_t;

  -- engines and output fifos
  eng: array [engine_t] of engine_state_t;

  -- merge
  mrg_epoch: epoch_t;
  mrg_flush: array [tag_t] of boolean;
  mrg_flushed: epoch_t;

function next_epoch(e: epoch_t): epoch_t;
begin
  return (e + 1) % EPOCH_COUNT;
end;

function free_pages(e: engine_t): 0..PAGE_COUNT;
var n: 0..PAGE_COUNT;
begin
  n := 0;
  for p: page_t do
    if pages[e][p] = PAGE_FREE then n := n + 1; end;
  end;
  return n;
end;

function room_needed(): size_t;
begin
  if FAULT = 1 then return 1; end;
  return LARGEST;
end;

function device_ready(): boolean;
begin
  if !(rx_aligned & rx_accept) then return false; end;
  return exists e: engine_t do free_pages(e) >= room_needed() end;
end;

function engine_settled(e: engine_t): boolean;
begin
  if eng[e].epoch != mon_epoch then return false; end;
  if eng[e].busy & eng[e].current.epoch != mon_epoch then return false; end;
  for i: 0..QUEUE_DEPTH-1 do
    if i < eng[e].queued & eng[e].queue[i].epoch != mon_epoch then return false; end;
  end;
  for i: 0..FIFO_DEPTH-1 do
    if i < eng[e].committed & eng[e].fifo[i].epoch != mon_epoch then return false; end;
  end;
  return true;
end;

function flush_done(): boolean;
begin
  return forall t: tag_t do !mrg_flush[t] end;
end;

function any_sending(): boolean;
begin
  return ctl_sending;
end;

procedure release_pages(e: engine_t; f: frame_t);
begin
  for p: page_t do
    if f.pages[p] then
      assert pages[e][p] = PAGE_ENGINE "engine hands back a page it does not own";
      pages[e][p] := PAGE_FREE;
    end;
  end;
end;

procedure queue_frame(e: engine_t; f: frame_t);
begin
  assert eng[e].queued < QUEUE_DEPTH "descriptor queue overflow";
  eng[e].queue[eng[e].queued] := f;
  eng[e].queued := eng[e].queued + 1;
end;

procedure pop_frame(e: engine_t);
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i + 1 < eng[e].queued then eng[e].queue[i] := eng[e].queue[i + 1]; end;
  end;
  eng[e].queued := eng[e].queued - 1;
  undefine eng[e].queue[eng[e].queued];
end;

procedure pop_segment(e: engine_t);
begin
  for i: 0..FIFO_DEPTH-1 do
    if i + 1 < eng[e].committed then eng[e].fifo[i] := eng[e].fifo[i + 1]; end;
  end;
  eng[e].committed := eng[e].committed - 1;
  undefine eng[e].fifo[eng[e].committed];
end;

procedure end_engine_frame(e: engine_t);
begin
  eng[e].busy := false;
  undefine eng[e].current;
  undefine eng[e].produced;
end;

-- controller receives one segment
procedure deliver(s: segment_t);
begin
  if ctl[s.tag].state != TAG_OPEN then
    if s.status = LINK_LOST & s.last & s.index = 0 then
      return;
    end;
    error "segment for a tag the controller does not hold open";
  end;

  if s.status = LINK_LOST then
    assert s.last & s.index = 0 "LINK_LOST segment not a lone last segment";
    assert ctl[s.tag].lost "LINK_LOST for a frame that saw no loss";
  else
    assert s.index = ctl[s.tag].next_index "segment out of order";
    assert !ctl[s.tag].doomed "own segment of a frame after the merge took the loss";
    if s.last then
      assert s.index + 1 = ctl[s.tag].size "last segment before the frame end";
      assert s.status = ctl[s.tag].own "frame ends with a status not its own";
    else
      assert s.status = GOOD "status on a segment that is not last";
    end;
  end;

  if s.last then
    ctl[s.tag].state := TAG_FREE;
    undefine ctl[s.tag].size;
    undefine ctl[s.tag].own;
    undefine ctl[s.tag].next_index;
    undefine ctl[s.tag].lost;
    undefine ctl[s.tag].doomed;
  else
    ctl[s.tag].next_index := ctl[s.tag].next_index + 1;
  end;
end;

startstate
begin
  for t: tag_t do
    ctl[t].state := TAG_FREE;
    undefine ctl[t].size;
    undefine ctl[t].own;
    undefine ctl[t].next_index;
    undefine ctl[t].lost;
    undefine ctl[t].doomed;
  end;
  ctl_sending := false;
  ctl_ready := false;
  ctl_stale := false;
  tx_pair := TX_READY;

  mon_epoch := 0;
  mon_accept := true;
  losses_left := LOSSES;
  round_trip := true;

  rx_aligned := true;
  rx_accept := true;
  rx_epoch := 0;
  rx_busy := false;
  undefine rx_frame;
  undefine rx_engine;
  for e: engine_t do
    for p: page_t do pages[e][p] := PAGE_FREE; end;
  end;

  for e: engine_t do
    undefine eng[e];
    eng[e].epoch := 0;
    eng[e].queued := 0;
    eng[e].busy := false;
    eng[e].committed := 0;
  end;

  mrg_epoch := 0;
  for t: tag_t do mrg_flush[t] := false; end;
  mrg_flushed := 0;
end;

-- controller samples the rx pair
rule "controller samples ready"
  ctl_ready != device_ready() | ctl_stale
==>
begin
  ctl_ready := device_ready();
  ctl_stale := false;
end;

-- flush timer, one ready round trip after the pair stops showing ready
rule "ready round trip elapses"
  !round_trip & !mon_accept & !rx_accept & !ctl_ready & !ctl_stale
==>
begin
  round_trip := true;
end;

-- transfer start word
ruleset t: tag_t; s: size_t; e: engine_t do
rule "controller starts a transfer"
  ctl_ready & !ctl_stale & !any_sending() & ctl[t].state = TAG_FREE
  & (!(rx_aligned & rx_accept) | free_pages(e) >= s | forall x: engine_t do free_pages(x) < s end)
==>
var f: frame_t;
    taken: 0..LARGEST;
begin
  ctl[t].state := TAG_OPEN;
  ctl_sending := true;
  ctl[t].size := s;
  ctl[t].own := GOOD;
  ctl[t].next_index := 0;
  ctl[t].lost := true;
  ctl[t].doomed := false;
  ctl_stale := true;

  if rx_aligned & rx_accept then
    assert !rx_busy "start word during a transfer";
    assert free_pages(e) >= s "start found no room (frame ends NO_ROOM)";

    f.tag := t;
    f.size := s;
    f.epoch := rx_epoch;
    f.status := GOOD;
    taken := 0;
    for p: page_t do
      f.pages[p] := false;
      if taken < s & pages[e][p] = PAGE_FREE then
        pages[e][p] := PAGE_WRITTEN;
        f.pages[p] := true;
        taken := taken + 1;
      end;
    end;
    rx_frame := f;
    rx_engine := e;
    rx_busy := true;
    ctl[t].lost := f.epoch != mon_epoch;
  end;
end;
end;

-- crc word, then the descriptor crosses to the engine
rule "controller ends its transfer"
  any_sending() & !ctl_stale
==>
begin
  ctl_sending := false;

  if rx_busy then
    for p: page_t do
      if rx_frame.pages[p] then
        assert pages[rx_engine][p] = PAGE_WRITTEN "page taken from the dispatcher while written";
        pages[rx_engine][p] := PAGE_ENGINE;
      end;
    end;
    queue_frame(rx_engine, rx_frame);
    rx_busy := false;
    undefine rx_frame;
    undefine rx_engine;
  end;
end;

-- dispatcher drops the transfer in reception once accept falls
rule "dispatcher drops the transfer in reception"
  rx_busy & !rx_accept
==>
begin
  for p: page_t do
    if rx_frame.pages[p] then pages[rx_engine][p] := PAGE_FREE; end;
  end;
  rx_busy := false;
  undefine rx_frame;
  undefine rx_engine;
end;

-- accept and epoch cross together in one handshake
rule "dispatcher link state synchronized"
  rx_accept != mon_accept | (FAULT != 5 & rx_epoch != mon_epoch)
==>
begin
  if FAULT = 5 then
    rx_accept := mon_accept;
  else
    rx_accept := mon_accept;
    rx_epoch := mon_epoch;
  end;
end;

rule "dispatcher epoch synchronized alone"
  FAULT = 5 & rx_epoch != mon_epoch
==>
begin
  rx_epoch := mon_epoch;
end;

rule "receiver realigns on idle words"
  !rx_aligned & !any_sending() & tx_pair != TX_RETRAIN
==>
begin
  rx_aligned := true;
end;

-- engines
ruleset e: engine_t do
rule "engine epoch synchronized"
  eng[e].epoch != mon_epoch
==>
begin
  eng[e].epoch := mon_epoch;
  if FAULT != 3 & eng[e].busy & eng[e].current.epoch != mon_epoch then
    release_pages(e, eng[e].current);
    end_engine_frame(e);
  end;
end;

rule "engine takes a descriptor"
  !eng[e].busy & eng[e].queued > 0
==>
var f: frame_t;
begin
  f := eng[e].queue[0];
  pop_frame(e);
  if FAULT != 3 & f.epoch != eng[e].epoch then
    release_pages(e, f);
  else
    eng[e].busy := true;
    eng[e].current := f;
    eng[e].produced := 0;
  end;
end;

rule "engine commits a segment"
  eng[e].busy & eng[e].committed < FIFO_DEPTH
==>
var s: segment_t;
    f: frame_t;
begin
  f := eng[e].current;
  s.tag := f.tag;
  s.epoch := f.epoch;
  s.index := eng[e].produced;
  s.last := eng[e].produced + 1 = f.size;
  if s.last then s.status := f.status; else s.status := GOOD; end;
  eng[e].fifo[eng[e].committed] := s;
  eng[e].committed := eng[e].committed + 1;
  if s.last then
    release_pages(e, f);
    end_engine_frame(e);
  else
    eng[e].produced := eng[e].produced + 1;
  end;
end;

-- merge
rule "merge sends a segment"
  eng[e].committed > 0 & eng[e].fifo[0].epoch = mrg_epoch & flush_done()
  & tx_pair = TX_READY
==>
var s: segment_t;
begin
  s := eng[e].fifo[0];
  pop_segment(e);
  deliver(s);
end;

rule "merge discards an old segment"
  eng[e].committed > 0 & eng[e].fifo[0].epoch != mrg_epoch
==>
begin
  if FAULT = 3 then
    deliver(eng[e].fifo[0]);
  end;
  pop_segment(e);
end;
end;

rule "merge epoch synchronized"
  mrg_epoch != mon_epoch
==>
begin
  mrg_epoch := mon_epoch;
  for t: tag_t do mrg_flush[t] := true; end;
  for t: tag_t do
    if ctl[t].state != TAG_FREE then ctl[t].doomed := true; end;
  end;
end;

ruleset t: tag_t do
rule "merge sends a LINK_LOST segment"
  mrg_flush[t] & tx_pair = TX_READY & (round_trip | FAULT = 4)
==>
var s: segment_t;
begin
  s.tag := t;
  s.epoch := mrg_epoch;
  s.index := 0;
  s.last := true;
  s.status := LINK_LOST;
  mrg_flush[t] := false;
  if !(FAULT = 2 & flush_done()) then
    deliver(s);
  end;
  if flush_done() then mrg_flushed := mrg_epoch; end;
end;
end;

-- link monitor
rule "monitor sets accept"
  !mon_accept & mrg_flushed = mon_epoch & flush_done() & rx_aligned
  & (forall e: engine_t do engine_settled(e) end)
==>
begin
  mon_accept := true;
end;

-- losses are spaced wider than a purge
ruleset rx_side: boolean do
rule "link lost"
  losses_left > 0 &
  mrg_epoch = mon_epoch & rx_epoch = mon_epoch & rx_accept = mon_accept
  & !(rx_busy & rx_frame.epoch != mon_epoch)
  & (forall e: engine_t do engine_settled(e) end)
==>
begin
  losses_left := losses_left - 1;
  mon_epoch := next_epoch(mon_epoch);
  mon_accept := false;
  round_trip := false;
  for t: tag_t do
    if ctl[t].state != TAG_FREE then ctl[t].lost := true; end;
  end;

  if rx_side then
    rx_aligned := false;
    rx_accept := false;
    if rx_busy then
      for p: page_t do
        if rx_frame.pages[p] then pages[rx_engine][p] := PAGE_FREE; end;
      end;
      rx_busy := false;
      undefine rx_frame;
      undefine rx_engine;
    end;
  else
    tx_pair := TX_RETRAIN;
  end;
end;
end;

-- controller drives the tx pair
rule "controller shows ready"
  tx_pair != TX_READY
==>
begin
  tx_pair := TX_READY;
end;

-- properties
invariant "page written while an engine owns it"
  rx_busy -> forall p: page_t do
    rx_frame.pages[p] -> pages[rx_engine][p] = PAGE_WRITTEN end;

invariant "tag open twice inside the device"
  forall t: tag_t do
    (rx_busy & rx_frame.tag = t ? 1 : 0)
    + (exists e: engine_t do eng[e].busy & eng[e].current.tag = t & eng[e].current.epoch = mon_epoch end ? 1 : 0)
    <= 1
  end;

invariant "device holds a tag the controller does not"
  forall e: engine_t do
    eng[e].busy & eng[e].current.epoch = mon_epoch -> ctl[eng[e].current.tag].state != TAG_FREE
  end;

liveness "every started transfer completes"
  PROGRESS = 0 | mon_accept & forall t: tag_t do ctl[t].state = TAG_FREE end;
