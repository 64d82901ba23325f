-- fault selects a deliberately broken rule (0 is the design)
--   1 a transfer is shorter than the ready round trip
--   2 engine flips its free toggle when it takes the descriptor
const
  FAULT: 0;
  ENGINE_COUNT: 2;
  PAGE_COUNT: 2;
  LARGEST: 2;
  QUEUE_DEPTH: 2;
  MIN_WORDS: 4;
  SHORT_WORDS: 1;
  LOSSES: 1;

type
  engine_t: scalarset(ENGINE_COUNT);
  page_t: 0..PAGE_COUNT-1;
  size_t: 1..LARGEST;
  word_t: 0..MIN_WORDS;
  owner_t: enum {OWNER_NONE, OWNER_DISPATCHER, OWNER_ENGINE};

  frame_t: record
    epoch: boolean;
    pages: array [page_t] of boolean;
    visible: boolean;
  end;

  engine_state_t: record
    free: array [page_t] of boolean;
    epoch_meta: boolean;
    epoch: boolean;
    queue: array [0..QUEUE_DEPTH-1] of frame_t;
    queued: 0..QUEUE_DEPTH;
    busy: boolean;
    current: frame_t;
  end;

var
  -- ghost page owners
  owner: array [engine_t] of array [page_t] of owner_t;

  -- link monitor
  mon_epoch: boolean;
  mon_accept: boolean;
  losses_left: 0..LOSSES;

  -- controller, on the forwarded clock
  ctl_words: word_t;
  ctl_ready_pin: boolean;
  ctl_ready: boolean;

  -- dispatcher in rx_clk
  alloc: array [engine_t] of array [page_t] of boolean;
  free_meta: array [engine_t] of array [page_t] of boolean;
  free_sync: array [engine_t] of array [page_t] of boolean;
  rx_epoch_meta: boolean;
  rx_epoch: boolean;
  rx_accept_meta: boolean;
  rx_accept: boolean;
  rx_busy: boolean;
  rx_engine: engine_t;
  rx_pages: array [page_t] of boolean;
  rx_epoch_taken: boolean;
  ready_q: boolean;

  -- engines in core_clk
  eng: array [engine_t] of engine_state_t;

function page_free(e: engine_t; p: page_t): boolean;
begin
  return alloc[e][p] = free_sync[e][p];
end;

function free_count(e: engine_t): 0..PAGE_COUNT;
var n: 0..PAGE_COUNT;
begin
  n := 0;
  for p: page_t do
    if page_free(e, p) then n := n + 1; end;
  end;
  return n;
end;

function transfer_words(): word_t;
begin
  if FAULT = 1 then return SHORT_WORDS; end;
  return MIN_WORDS;
end;

procedure release(e: engine_t; f: frame_t);
begin
  for p: page_t do
    if f.pages[p] then
      assert owner[e][p] = OWNER_ENGINE "engine releases a page it does not own";
      owner[e][p] := OWNER_NONE;
      eng[e].free[p] := !eng[e].free[p];
    end;
  end;
end;

startstate
begin
  for e: engine_t do
    for p: page_t do
      owner[e][p] := OWNER_NONE;
      alloc[e][p] := false;
      free_meta[e][p] := false;
      free_sync[e][p] := false;
      eng[e].free[p] := false;
    end;
    undefine eng[e].queue;
    undefine eng[e].current;
    eng[e].epoch_meta := false;
    eng[e].epoch := false;
    eng[e].queued := 0;
    eng[e].busy := false;
  end;

  mon_epoch := false;
  mon_accept := true;
  losses_left := LOSSES;

  ctl_words := 0;
  ctl_ready_pin := false;
  ctl_ready := false;

  rx_epoch_meta := false;
  rx_epoch := false;
  rx_accept_meta := true;
  rx_accept := true;
  rx_busy := false;
  undefine rx_engine;
  undefine rx_pages;
  undefine rx_epoch_taken;
  ready_q := false;
end;

-- one rx_clk cycle, with the controller on the same word clock
ruleset start: boolean; size: size_t; e: engine_t do
rule "rx_clk cycle"
  (start -> ctl_words = 0 & ctl_ready)
  & (!start -> size = 1)
==>
var taken: 0..LARGEST;
    next_busy: boolean;
begin
  -- crc word closes the transfer
  next_busy := rx_busy;
  if ctl_words = 1 & rx_busy & rx_epoch_taken = rx_epoch then
    assert eng[rx_engine].queued < QUEUE_DEPTH "descriptor queue overflow";
    eng[rx_engine].queue[eng[rx_engine].queued].epoch := rx_epoch_taken;
    eng[rx_engine].queue[eng[rx_engine].queued].pages := rx_pages;
    eng[rx_engine].queue[eng[rx_engine].queued].visible := false;
    eng[rx_engine].queued := eng[rx_engine].queued + 1;
    for p: page_t do
      if rx_pages[p] then owner[rx_engine][p] := OWNER_ENGINE; end;
    end;
    next_busy := false;
  end;

  -- page writes
  if rx_busy & ctl_words > 1 then
    for p: page_t do
      if rx_pages[p] then
        assert owner[rx_engine][p] = OWNER_DISPATCHER "page written while an engine owns it";
      end;
    end;
  end;

  -- transfer dropped on an epoch step, pages handed back
  if next_busy & rx_epoch_taken != rx_epoch then
    for p: page_t do
      if rx_pages[p] then
        alloc[rx_engine][p] := !alloc[rx_engine][p];
        owner[rx_engine][p] := OWNER_NONE;
      end;
    end;
    next_busy := false;
  end;
  rx_busy := next_busy;
  if !rx_busy then
    undefine rx_engine;
    undefine rx_pages;
    undefine rx_epoch_taken;
  end;

  -- start word and page allocation
  if start then
    if rx_accept then
      assert !rx_busy "start word during a transfer";
      assert exists x: engine_t do free_count(x) >= size end "start found no room (frame ends NO_ROOM)";
    end;
  end;
  if start & rx_accept & free_count(e) >= size then
    rx_busy := true;
    rx_engine := e;
    rx_epoch_taken := rx_epoch;
    taken := 0;
    for p: page_t do
      rx_pages[p] := false;
      if taken < size & page_free(e, p) then
        assert owner[e][p] = OWNER_NONE "page allocated while still owned";
        owner[e][p] := OWNER_DISPATCHER;
        alloc[e][p] := !alloc[e][p];
        rx_pages[p] := true;
        taken := taken + 1;
      end;
    end;
  end;

  -- controller word counter
  if start then
    ctl_words := transfer_words();
  elsif ctl_words > 0 then
    ctl_words := ctl_words - 1;
  end;

  -- ready register and its round trip to the controller
  ctl_ready := ctl_ready_pin;
  ctl_ready_pin := ready_q;
  ready_q := rx_accept & exists x: engine_t do free_count(x) >= LARGEST end;

  -- free toggles and link state synchronizers
  for x: engine_t do
    for p: page_t do
      free_sync[x][p] := free_meta[x][p];
      free_meta[x][p] := eng[x].free[p];
    end;
  end;
  rx_epoch := rx_epoch_meta;
  rx_epoch_meta := mon_epoch;
  rx_accept := rx_accept_meta;
  rx_accept_meta := mon_accept;
end;
end;

-- one core_clk cycle of an engine
ruleset e: engine_t; finish: boolean do
rule "core_clk cycle"
  true
==>
var f: frame_t;
begin
  -- decode, then hand the pages back
  if eng[e].busy & (finish | eng[e].current.epoch != eng[e].epoch) then
    if FAULT != 2 then
      release(e, eng[e].current);
    else
      for p: page_t do
        if eng[e].current.pages[p] then owner[e][p] := OWNER_NONE; end;
      end;
    end;
    eng[e].busy := false;
    undefine eng[e].current;
  end;

  -- take the next visible descriptor
  if !eng[e].busy & eng[e].queued > 0 then
    if eng[e].queue[0].visible then
      f := eng[e].queue[0];
      for i: 0..QUEUE_DEPTH-1 do
        if i + 1 < eng[e].queued then eng[e].queue[i] := eng[e].queue[i + 1]; end;
      end;
      eng[e].queued := eng[e].queued - 1;
      undefine eng[e].queue[eng[e].queued];
      if f.epoch != eng[e].epoch then
        release(e, f);
      else
        eng[e].busy := true;
        eng[e].current := f;
        if FAULT = 2 then
          for p: page_t do
            if f.pages[p] then eng[e].free[p] := !eng[e].free[p]; end;
          end;
        end;
      end;
    end;
  end;

  -- descriptor fifo pointer crossing
  for i: 0..QUEUE_DEPTH-1 do
    if i < eng[e].queued then eng[e].queue[i].visible := true; end;
  end;

  eng[e].epoch := eng[e].epoch_meta;
  eng[e].epoch_meta := mon_epoch;
end;
end;

-- link monitor in ctrl_clk
rule "link lost"
  losses_left > 0
==>
begin
  losses_left := losses_left - 1;
  mon_epoch := !mon_epoch;
  mon_accept := false;
end;

rule "monitor sets accept"
  !mon_accept & forall e: engine_t do
    eng[e].epoch = mon_epoch & !(eng[e].busy & eng[e].current.epoch != mon_epoch)
    & forall i: 0..QUEUE_DEPTH-1 do i < eng[e].queued -> eng[e].queue[i].epoch = mon_epoch end
  end
==>
begin
  mon_accept := true;
end;

invariant "page toggles agree with owners"
  forall e: engine_t do forall p: page_t do
    owner[e][p] = OWNER_NONE | alloc[e][p] != eng[e].free[p] | FAULT = 2
  end end;

liveness "pages come back"
  forall e: engine_t do forall p: page_t do owner[e][p] = OWNER_NONE end end
  & mon_accept;
