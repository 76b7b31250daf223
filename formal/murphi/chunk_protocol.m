-- ============================================================================
-- chunk_protocol.m : chunk sequence, send limit, windows and tail entries
-- ============================================================================

-- Five chunks in three files, two windows and three tail entries: the
-- smallest sizes at which the send limit is bound by tail entries as well as
-- windows and a chunk's window is reused while an earlier chunk is parsed.

const
  CHUNKS   : 5;
  WINDOWS  : 2;
  TAILS    : 3;
  LINK_CAP : 2;
  DESC_CAP : 4;
  LIMIT_MAX: 8;

type
  seq_t    : 0..CHUNKS;
  chunk_t  : 0..CHUNKS-1;
  limit_t  : 0..LIMIT_MAX;
  win_t    : 0..WINDOWS-1;
  tail_t   : 0..TAILS-1;

  win_state_t : enum { W_FREE, W_GRANTED, W_FILLED };
  rx_state_t  : enum { RX_IDLE, RX_RECEIVING, RX_STOPPED };
  desc_kind_t : enum { D_START, D_COMMIT, D_ABORT };

  message_t : record
    seq : chunk_t;
    good: boolean;
  end;

  desc_t : record
    kind: desc_kind_t;
    seq : chunk_t;
    win : win_t;
    took: boolean;                -- the aborted chunk held a window
  end;

  lane_t : record
    busy     : boolean;
    seq      : chunk_t;
    tail_read: boolean;
  end;

var
  -- bridge
  bridge_next   : seq_t;
  bridge_e      : seq_t;
  bridge_l      : limit_t;
  errors_left   : 0..1;
  losses_left   : 0..1;

  -- inbound link
  link          : array [0..LINK_CAP-1] of message_t;
  link_count    : 0..LINK_CAP;

  -- receiver
  rx_state      : rx_state_t;
  rx_e          : seq_t;
  rx_l          : limit_t;
  rx_seq        : chunk_t;
  rx_good       : boolean;
  rx_win        : win_t;
  rx_has_spare  : boolean;
  rx_spare      : win_t;
  grant_fifo    : array [win_t] of boolean;

  -- descriptor FIFO
  desc          : array [0..DESC_CAP-1] of desc_t;
  desc_count    : 0..DESC_CAP;

  -- core
  core_e        : seq_t;
  core_l        : limit_t;
  win_state     : array [win_t] of win_state_t;
  tail_busy     : array [tail_t] of boolean;
  lane          : array [win_t] of lane_t;
  queue         : array [win_t] of array [0..1] of chunk_t;
  queue_count   : array [win_t] of 0..2;
  release_next  : seq_t;
  reset_pending : boolean;

  -- ghosts
  win_content   : array [win_t] of seq_t;
  tail_content  : array [tail_t] of seq_t;
  released      : array [chunk_t] of 0..2;

-- ---------------------------------------------------------------- plan
function first_of_file(s: chunk_t): boolean;
begin
  return s = 0 | s = 2 | s = 3;
end;

function last_of_file(s: chunk_t): boolean;
begin
  return s = 1 | s = 2 | s = 4;
end;

-- ---------------------------------------------------------------- helpers
function granted_count(): 0..WINDOWS;
var n: 0..WINDOWS;
begin
  n := 0;
  for w: win_t do
    if win_state[w] = W_GRANTED then n := n + 1; endif;
  endfor;
  return n;
end;

function free_tail_run(): 0..TAILS;
var n: 0..TAILS; stop: boolean;
begin
  n := 0; stop := false;
  for k := 0 to TAILS-1 do
    if !stop then
      if tail_busy[(core_e + k) % TAILS] then stop := true; else n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

procedure update_limit();
var w: 0..WINDOWS; t: 0..TAILS; l: 0..LIMIT_MAX;
begin
  w := granted_count();
  t := free_tail_run();
  if w < t then l := core_e + w; else l := core_e + t; endif;
  assert l >= core_l "send limit falls";
  core_l := l;
end;

procedure push_desc(k: desc_kind_t; s: chunk_t; w: win_t; took: boolean);
begin
  assert desc_count < DESC_CAP "descriptor FIFO overflow";
  desc[desc_count].kind := k;
  desc[desc_count].seq  := s;
  desc[desc_count].win  := w;
  desc[desc_count].took := took;
  desc_count := desc_count + 1;
end;

procedure pop_link();
begin
  for i := 0 to LINK_CAP-2 do link[i] := link[i+1]; endfor;
  undefine link[LINK_CAP-1];
  link_count := link_count - 1;
end;

-- ---------------------------------------------------------------- bridge
rule "bridge sends a chunk below L"
  bridge_next < CHUNKS & bridge_next < bridge_l & link_count < LINK_CAP
==>
begin
  link[link_count].seq  := bridge_next;
  link[link_count].good := true;
  link_count  := link_count + 1;
  bridge_next := bridge_next + 1;
end;

rule "a frame is corrupted on the link"
  errors_left > 0 & link_count > 0
==>
begin
  link[0].good := false;
  errors_left  := errors_left - 1;
end;

-- The bridge's timer stands for 'E has not passed a chunk 4 us after its
-- last frame': every chunk sent has left the link and the receiver.
rule "bridge resends from E"
  bridge_e < bridge_next & link_count = 0 & rx_state = RX_IDLE
==>
begin
  bridge_next := bridge_e;
end;

rule "bridge reads E and L"
  bridge_e != core_e | bridge_l != core_l
==>
begin
  assert core_e >= bridge_e "E falls";
  assert core_l >= bridge_l "L falls";
  bridge_e := core_e;
  bridge_l := core_l;
end;

-- ---------------------------------------------------------------- receiver
rule "receiver takes L"
  rx_l != core_l
==>
begin
  rx_l := core_l;
end;

ruleset w: win_t do
rule "receiver starts a chunk"
  rx_state = RX_IDLE & link_count > 0 & desc_count < DESC_CAP &
  (rx_has_spare | grant_fifo[w] | w = 0)
==>
var s: chunk_t; win: win_t; have: boolean;
begin
  s := link[0].seq;
  have := false;
  if rx_has_spare then
    win := rx_spare; have := true;
  elsif grant_fifo[w] then
    win := w; have := true;
  else
    for v: win_t do
      if grant_fifo[v] then win := v; have := true; endif;
    endfor;
  endif;

  if s != rx_e | s >= rx_l | !have then
    -- DUP, GAP, LIMIT or no window
    if s = rx_e & s < rx_l then
      error "chunk below L finds no window";
    endif;
    push_desc(D_ABORT, s, 0, false);
    pop_link();
  else
    if rx_has_spare then rx_has_spare := false; undefine rx_spare;
    else grant_fifo[win] := false; endif;
    assert !tail_busy[s % TAILS] "tail entry overwritten while in use";
    win_content[win] := s;
    tail_content[s % TAILS] := s;
    push_desc(D_START, s, win, true);
    rx_state := RX_RECEIVING;
    rx_seq   := s;
    rx_good  := link[0].good;
    rx_win   := win;
    pop_link();
  endif;
end;
endruleset;

rule "receiver ends a chunk"
  rx_state = RX_RECEIVING & desc_count < DESC_CAP
==>
begin
  if rx_good then
    push_desc(D_COMMIT, rx_seq, rx_win, true);
    rx_e := rx_e + 1;
  else
    push_desc(D_ABORT, rx_seq, rx_win, true);
    rx_has_spare := true;
    rx_spare     := rx_win;
  endif;
  rx_state := RX_IDLE;
  undefine rx_seq; undefine rx_good; undefine rx_win;
end;

-- ---------------------------------------------------------------- link loss
rule "link is lost"
  losses_left > 0 & !reset_pending & desc_count < DESC_CAP
==>
begin
  losses_left := losses_left - 1;
  for i := 0 to LINK_CAP-1 do undefine link[i]; endfor;
  link_count := 0;
  if rx_state = RX_RECEIVING then
    push_desc(D_ABORT, rx_seq, rx_win, true);
    rx_has_spare := true;
    rx_spare     := rx_win;
    undefine rx_seq; undefine rx_good; undefine rx_win;
  endif;
  rx_state      := RX_STOPPED;
  reset_pending := true;
end;

-- Step 3 to 5 of the rx reset sequence, once the descriptors are drained.
rule "rx reset after the drain"
  reset_pending & desc_count = 0
==>
begin
  assert rx_e = core_e "receiver E differs from the core's after the drain";
  -- Windows granted before the reset are granted again before it ends,
  -- because L already counts them.
  for w: win_t do
    grant_fifo[w] := (win_state[w] = W_GRANTED);
  endfor;
  rx_has_spare := false; undefine rx_spare;
  rx_e  := core_e;
  rx_l  := core_l;
  rx_state := RX_IDLE;
  reset_pending := false;
end;

-- ---------------------------------------------------------------- core
rule "core reads a descriptor"
  desc_count > 0
==>
var d: desc_t; s: chunk_t;
begin
  d := desc[0];
  for i := 0 to DESC_CAP-2 do desc[i] := desc[i+1]; endfor;
  undefine desc[DESC_CAP-1];
  desc_count := desc_count - 1;

  switch d.kind
  case D_START:
    assert win_state[d.win] = W_GRANTED "start in a window not granted";
  case D_COMMIT:
    s := d.seq;
    assert s = core_e "commit out of order";
    assert win_state[d.win] = W_GRANTED "commit in a window not granted";
    win_state[d.win] := W_FILLED;
    core_e := core_e + 1;
    if !last_of_file(s) then tail_busy[s % TAILS] := true; endif;
    if first_of_file(s) & s > 0 then
      tail_busy[(s - 1) % TAILS] := false;
    endif;
    assert !lane[d.win].busy "lane given a second chunk";
    lane[d.win].busy      := true;
    lane[d.win].seq       := s;
    lane[d.win].tail_read := first_of_file(s);
  case D_ABORT:
  endswitch;
  update_limit();
end;

ruleset w: win_t do
rule "core grants a free window"
  win_state[w] = W_FREE & !reset_pending
==>
begin
  win_state[w]  := W_GRANTED;
  grant_fifo[w] := true;
  update_limit();
end;

rule "lane reads the previous tail"
  lane[w].busy & !lane[w].tail_read
==>
var p: chunk_t;
begin
  p := lane[w].seq - 1;
  assert tail_busy[p % TAILS] "tail entry freed before it was read";
  assert tail_content[p % TAILS] = p "tail entry holds another chunk";
  tail_busy[p % TAILS] := false;
  lane[w].tail_read := true;
  update_limit();
end;

-- A full result queue stalls the lane.
rule "lane parses its window"
  lane[w].busy & lane[w].tail_read & queue_count[w] < 2
==>
begin
  assert win_content[w] = lane[w].seq "window holds another chunk";
  assert win_state[w] = W_FILLED "window not filled";
  win_state[w] := W_FREE;
  queue[w][queue_count[w]] := lane[w].seq;
  queue_count[w] := queue_count[w] + 1;
  lane[w].busy := false;
  lane[w].tail_read := false;
  undefine lane[w].seq;
  update_limit();
end;

rule "release drains the lane in chunk order"
  queue_count[w] > 0 & queue[w][0] = release_next
==>
var s: chunk_t;
begin
  s := queue[w][0];
  released[s] := released[s] + 1;
  assert released[s] = 1 "chunk released twice";
  release_next := release_next + 1;
  if queue_count[w] = 2 then queue[w][0] := queue[w][1]; else undefine queue[w][0]; endif;
  undefine queue[w][1];
  queue_count[w] := queue_count[w] - 1;
end;
endruleset;

-- The finished state must not count as a deadlock.
rule "every chunk released"
  release_next = CHUNKS
==>
begin
end;

-- ---------------------------------------------------------------- start
startstate
begin
  bridge_next := 0; bridge_e := 0; bridge_l := 0;
  errors_left := 1; losses_left := 1;
  link_count := 0;
  rx_state := RX_IDLE; rx_e := 0; rx_l := 0; rx_has_spare := false;
  desc_count := 0;
  core_e := 0; core_l := 0; release_next := 0; reset_pending := false;
  for w: win_t do
    win_state[w] := W_FREE; grant_fifo[w] := false;
    lane[w].busy := false; lane[w].tail_read := false; queue_count[w] := 0;
    win_content[w] := CHUNKS;
  endfor;
  for t: tail_t do tail_busy[t] := false; tail_content[t] := CHUNKS; endfor;
  for c: chunk_t do released[c] := 0; endfor;
end;

-- ---------------------------------------------------------------- properties
invariant "released in chunk order"
  forall c: chunk_t do (c < release_next) = (released[c] = 1) endforall;

invariant "bridge never sends at or beyond L"
  bridge_next <= core_l | bridge_next <= bridge_e;

invariant "receiver E never behind the core"
  core_e <= rx_e | reset_pending;

liveness "every chunk is released"
  release_next = CHUNKS;
