-- ============================================================================
-- reset_protocol.m : file state through rx resets and core resets
-- ============================================================================

-- Two files, A of two chunks and B of one, with one link loss and one core
-- reset at any point. The core stop drains the descriptor FIFO and aborts
-- every chunk the receiver committed, so E does not pass it. A file lost to
-- the core reset is sent again from its first chunk at the current E, as
-- the bridge must do.

const
  FILES    : 2;
  MAX_SEQ  : 6;
  LOG_MAX  : 10;
  DESC_CAP : 4;
  WORK_CAP : 3;

type
  file_t   : 0..FILES-1;
  part_t   : 0..1;
  seq_t    : 0..MAX_SEQ;
  log_t    : 0..LOG_MAX;

  chunk_t : record
    file : file_t;
    part : part_t;
  end;

  rx_state_t  : enum { RX_IDLE, RX_RECEIVING, RX_STOPPED };
  desc_kind_t : enum { D_COMMIT, D_ABORT_NOT_OPEN, D_ABORT_OTHER };
  record_t    : enum { R_ROW, R_FILE_END, R_FILE_LOST };

  desc_t : record
    kind  : desc_kind_t;
    chunk : chunk_t;
  end;

  out_t : record
    kind : record_t;
    file : file_t;
  end;

var
  -- bridge: todo holds the chunks still to be accepted, in order; the first
  -- 'sent' of them have been sent since the last resend from E
  todo        : array [0..3] of chunk_t;
  todo_count  : 0..4;
  sent        : 0..4;
  bridge_e    : seq_t;
  seen        : log_t;
  restarts    : 0..2;

  -- link: at most one chunk in flight
  link_full   : boolean;
  link_chunk  : chunk_t;
  link_seq    : seq_t;

  -- receiver
  rx_state    : rx_state_t;
  rx_e        : seq_t;
  rx_open     : boolean;
  rx_file     : file_t;
  rx_chunk    : chunk_t;

  desc        : array [0..DESC_CAP-1] of desc_t;
  desc_count  : 0..DESC_CAP;

  -- core: E and the files in flight are kept through a core reset
  core_e      : seq_t;
  open        : boolean;
  open_file   : file_t;
  work        : array [0..WORK_CAP-1] of chunk_t;
  work_count  : 0..WORK_CAP;
  flight      : array [file_t] of boolean;
  flight_order: array [0..FILES-1] of file_t;
  flight_count: 0..FILES;

  -- packer
  row_open    : boolean;
  row_file    : file_t;
  row_parts   : 0..2;

  -- events
  losses_left : 0..1;
  resets_left : 0..1;
  rx_reset_pending   : boolean;
  core_reset_pending : boolean;
  aborts_core        : 0..DESC_CAP;

  -- return stream
  log         : array [0..LOG_MAX-1] of out_t;
  log_count   : log_t;
  ended       : array [file_t] of boolean;

-- ---------------------------------------------------------------- plan
function parts(f: file_t): 1..2;
begin
  if f = 0 then return 2; else return 1; endif;
end;

function is_first(c: chunk_t): boolean;
begin
  return c.part = 0;
end;

function is_last(c: chunk_t): boolean;
begin
  return c.part + 1 = parts(c.file);
end;

-- ---------------------------------------------------------------- helpers
procedure emit(k: record_t; f: file_t);
begin
  assert log_count < LOG_MAX "return stream log full";
  log[log_count].kind := k;
  log[log_count].file := f;
  log_count := log_count + 1;
  if k = R_FILE_END then
    assert !ended[f] "file ended twice";
    ended[f] := true;
  endif;
end;

procedure push_desc(k: desc_kind_t; c: chunk_t);
begin
  assert desc_count < DESC_CAP "descriptor FIFO overflow";
  desc[desc_count].kind  := k;
  desc[desc_count].chunk := c;
  desc_count := desc_count + 1;
end;

procedure leave_flight(f: file_t);
var k: 0..FILES;
begin
  assert flight[f] "file left flight twice";
  flight[f] := false;
  k := 0;
  for i := 0 to FILES-1 do
    if i < flight_count then
      if flight_order[i] != f then flight_order[k] := flight_order[i]; k := k + 1; endif;
    endif;
  endfor;
  flight_count := flight_count - 1;
  for i := 0 to FILES-1 do
    if i >= flight_count then undefine flight_order[i]; endif;
  endfor;
end;

-- The bridge drops what is left of file f and puts all its chunks first,
-- behind the rest of a file already in progress.
procedure restart_file(f: file_t);
var keep: array [0..3] of chunk_t; k: 0..4; lead: 0..4;
begin
  k := 0;
  lead := 0;
  for i := 0 to 3 do
    if i < todo_count & lead = i then
      if todo[i].part > 0 & todo[i].file != f then keep[k] := todo[i]; k := k + 1; lead := lead + 1; endif;
    endif;
  endfor;
  for p := 0 to 1 do
    if p < parts(f) then keep[k].file := f; keep[k].part := p; k := k + 1; endif;
  endfor;
  for i := 0 to 3 do
    if i < todo_count & i >= lead then
      if todo[i].file != f then keep[k] := todo[i]; k := k + 1; endif;
    endif;
  endfor;
  for i := 0 to 3 do
    if i < k then todo[i] := keep[i]; else undefine todo[i]; endif;
  endfor;
  todo_count := k;
  sent := 0;
  restarts := restarts + 1;
end;

-- ---------------------------------------------------------------- bridge
rule "bridge sends the next chunk"
  sent < todo_count & !link_full & bridge_e + sent <= MAX_SEQ
==>
begin
  link_full  := true;
  link_chunk := todo[sent];
  link_seq   := bridge_e + sent;
  sent := sent + 1;
end;

rule "bridge sees E advance"
  bridge_e < core_e
==>
begin
  -- E counts accepted chunks, which leave the front of the list
  if todo_count > 0 then
    for i := 0 to 2 do todo[i] := todo[i+1]; endfor;
    undefine todo[3];
    todo_count := todo_count - 1;
  endif;
  if sent > 0 then sent := sent - 1; endif;
  bridge_e := bridge_e + 1;
end;

rule "bridge resends from E"
  sent > 0 & !link_full & rx_state = RX_IDLE & desc_count = 0 & bridge_e = core_e
==>
begin
  sent := 0;
end;

-- A lost file is restarted only when nothing the bridge sent is still on
-- its way, so that E accounts for every chunk it sent.
rule "bridge reads a record"
  seen < log_count & restarts < 2 &
  bridge_e = core_e & !link_full & rx_state = RX_IDLE & desc_count = 0
==>
begin
  if log[seen].kind = R_FILE_LOST & !ended[log[seen].file] then
    restart_file(log[seen].file);
  endif;
  seen := seen + 1;
end;

-- ---------------------------------------------------------------- receiver
rule "receiver takes a chunk"
  rx_state = RX_IDLE & link_full & desc_count < DESC_CAP
==>
begin
  link_full := false;
  if link_seq != rx_e then
    push_desc(D_ABORT_OTHER, link_chunk);
  elsif !is_first(link_chunk) & !(rx_open & rx_file = link_chunk.file) then
    push_desc(D_ABORT_NOT_OPEN, link_chunk);
  else
    rx_state := RX_RECEIVING;
    rx_chunk := link_chunk;
  endif;
  undefine link_chunk; undefine link_seq;
end;

rule "receiver commits"
  rx_state = RX_RECEIVING & desc_count < DESC_CAP
==>
begin
  push_desc(D_COMMIT, rx_chunk);
  rx_e := rx_e + 1;
  if is_first(rx_chunk) then rx_open := true; rx_file := rx_chunk.file; endif;
  if is_last(rx_chunk) then rx_open := false; undefine rx_file; endif;
  rx_state := RX_IDLE;
  undefine rx_chunk;
end;

-- ---------------------------------------------------------------- resets
rule "link is lost"
  losses_left > 0 & !rx_reset_pending & desc_count < DESC_CAP
==>
begin
  losses_left := 0;
  link_full := false; undefine link_chunk; undefine link_seq;
  if rx_state = RX_RECEIVING then
    push_desc(D_ABORT_OTHER, rx_chunk);
    undefine rx_chunk;
  endif;
  rx_state := RX_STOPPED;
  rx_reset_pending := true;
end;

rule "core reset is commanded"
  resets_left > 0 & !core_reset_pending & !rx_reset_pending & desc_count < DESC_CAP
==>
begin
  resets_left := 0;
  if rx_state = RX_RECEIVING then
    push_desc(D_ABORT_OTHER, rx_chunk);
    undefine rx_chunk;
  endif;
  rx_state := RX_STOPPED;
  rx_reset_pending := true;
  core_reset_pending := true;
end;

-- The rx reset ends after the drain, with E and the open file reloaded.
rule "rx reset after the drain"
  rx_reset_pending & desc_count = 0
==>
begin
  assert core_reset_pending | rx_e = core_e "receiver E differs from the core's after the drain";
  assert core_reset_pending | rx_open = open "receiver open file differs from the core's";
  if core_reset_pending then
    assert rx_e = core_e + aborts_core "a committed chunk was discarded without an ABORT";
    aborts_core := 0;
    -- E is reloaded into the receiver
    rx_e := core_e;
    -- core logic cleared; E and the files in flight are kept
    open := false; undefine open_file;
    for i := 0 to WORK_CAP-1 do undefine work[i]; endfor;
    work_count := 0;
    row_open := false; undefine row_file; row_parts := 0;
    while flight_count > 0 do
      emit(R_FILE_LOST, flight_order[0]);
      leave_flight(flight_order[0]);
    endwhile;
    core_reset_pending := false;
  endif;
  rx_open := open;
  if open then rx_file := open_file; else undefine rx_file; endif;
  rx_state := RX_IDLE;
  rx_reset_pending := false;
end;

-- ---------------------------------------------------------------- resolver
rule "resolver reads a descriptor"
  desc_count > 0 & work_count < WORK_CAP & log_count < LOG_MAX
==>
var d: desc_t;
begin
  d := desc[0];
  for i := 0 to DESC_CAP-2 do desc[i] := desc[i+1]; endfor;
  undefine desc[DESC_CAP-1];
  desc_count := desc_count - 1;

  if d.kind = D_COMMIT & core_reset_pending then
    -- drained for the core reset: written as ABORT, E unchanged
    aborts_core := aborts_core + 1;
  elsif d.kind = D_COMMIT then
    core_e := core_e + 1;
    if is_first(d.chunk) then
      if open then
        -- new file while one is open
        work[work_count].file := open_file; work[work_count].part := 1;
        error "a file was left open by the bridge";
      endif;
      open := true; open_file := d.chunk.file;
      if !flight[d.chunk.file] then
        flight[d.chunk.file] := true;
        flight_order[flight_count] := d.chunk.file;
        flight_count := flight_count + 1;
      endif;
    else
      assert open & open_file = d.chunk.file "non-first chunk committed without its open file";
    endif;
    if is_last(d.chunk) then open := false; undefine open_file; endif;
    work[work_count] := d.chunk;
    work_count := work_count + 1;
  endif;
end;

-- ---------------------------------------------------------------- packer
rule "packer releases a chunk"
  work_count > 0 & !core_reset_pending & log_count + 2 <= LOG_MAX
==>
var c: chunk_t;
begin
  c := work[0];
  for i := 0 to WORK_CAP-2 do work[i] := work[i+1]; endfor;
  undefine work[WORK_CAP-1];
  work_count := work_count - 1;

  if is_first(c) then
    assert !row_open "row of another file still open";
    row_open := true; row_file := c.file; row_parts := 0;
  endif;
  assert row_open & row_file = c.file & row_parts = c.part
    "chunk joined to a row it does not continue";
  row_parts := row_parts + 1;
  if is_last(c) then
    emit(R_ROW, c.file);
    emit(R_FILE_END, c.file);
    leave_flight(c.file);
    row_open := false; undefine row_file; row_parts := 0;
  endif;
end;

rule "both files ended"
  ended[0] & ended[1]
==>
begin
end;

-- ---------------------------------------------------------------- start
startstate
begin
  todo[0].file := 0; todo[0].part := 0;
  todo[1].file := 0; todo[1].part := 1;
  todo[2].file := 1; todo[2].part := 0;
  undefine todo[3];
  todo_count := 3; sent := 0; bridge_e := 0; seen := 0; restarts := 0;
  link_full := false;
  rx_state := RX_IDLE; rx_e := 0; rx_open := false;
  desc_count := 0;
  core_e := 0; open := false; work_count := 0;
  for f: file_t do flight[f] := false; ended[f] := false; endfor;
  flight_count := 0;
  row_open := false; row_parts := 0;
  losses_left := 1; resets_left := 1;
  rx_reset_pending := false; core_reset_pending := false;
  aborts_core := 0;
  log_count := 0;
end;

-- ---------------------------------------------------------------- properties
invariant "a row is written only for a whole file"
  forall i: log_t do
    i < log_count & i > 0 ->
      (log[i].kind = R_FILE_END -> log[i-1].kind = R_ROW & log[i-1].file = log[i].file)
  endforall;

invariant "receiver E never behind the core"
  core_e <= rx_e | rx_reset_pending;

liveness "every file ends"
  ended[0] & ended[1];
