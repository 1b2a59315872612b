const
  LINKS : 2;
  CHANNELS : 2;
  MAX_BEATS : 3;
  COUNTS : 4;
  GARBAGE : 2 * COUNTS;

  -- 1: desc_almost_full, request_almost_full and the event backlog are a free input
  HOLD : 1;

  -- 1: every channel starts unwritten, 0: only channel 0 of link 0 does, and
  -- the others start as if written once
  UNWRITTEN : 0;

  DRAIN_CHECK : 0;

  MUTANT : 0;
  PROBE : 0;

type
  link_t : 0..LINKS-1;
  chan_t : 0..CHANNELS-1;
  beats_t : 1..MAX_BEATS;
  left_t : 0..MAX_BEATS;
  fill_t : 0..2;
  entry_t : 0..1;
  position_t : 1..3;
  value_t : 0..GARBAGE;
  kind_t : enum { EMPTY, BEAT, MARKER };
  store_id_t : enum { TAIL, WALK, BACK, RESIDUE, STATE, RELEASE };

  -- the channel of a queued segment is chosen when T takes it
  desc_t : record
    marker : boolean;
    link : link_t;
    beats : beats_t;
  end;

  -- expected is a ghost field of a segment's first beat
  token_t : record
    kind : kind_t;
    link : link_t;
    channel : chan_t;
    first : boolean;
    last : boolean;
    expected : value_t;
  end;

  write_t : record
    valid : boolean;
    link : link_t;
    channel : chan_t;
    value : value_t;
  end;

  values_t : array [link_t] of array [chan_t] of value_t;
  flags_t : array [link_t] of array [chan_t] of boolean;

  -- shadow and owned are ghost fields
  context_t : record
    store : values_t;
    shadow : values_t;
    owned : flags_t;
    pending : write_t;
    state : value_t;
  end;

-- A context value is a count of the beats its channel has walked, modulo
-- COUNTS, plus COUNTS times an epoch bit that only the state and release
-- contexts use. Counts are kept relative to the start value of the next
-- segment taken for the context, and epochs relative to the link's epoch at
-- T, so a context at rest reads 0. GARBAGE stands for the contents of a
-- state store entry that was never written.

var
  -- staging: segment_valid, and a link that waits for its flush
  offered : array [link_t] of boolean;
  waiting : array [link_t] of boolean;

  -- P: segment port
  ready : array [link_t] of boolean;
  prefer : link_t;
  queued : array [entry_t] of desc_t;
  count : fill_t;

  -- T: beat issue
  left : left_t;
  at_head : boolean;
  marker_pending : boolean;
  held : boolean;
  issue_link : link_t;
  issue_channel : chan_t;
  start : value_t;

  -- Nothing behind T stalls, so every store sees the same token stream,
  -- shifted in time. The stores are therefore aligned on one stream: the beat
  -- T issues is X2 and K, pipe[1] is B, X3 and Z1, pipe[2] is D, X4 and Z2,
  -- and pipe[3] is C, W, S and Z3.
  pipe : array [position_t] of token_t;

  tail : context_t;
  walk : context_t;
  back : context_t;
  residue : context_t;
  state : context_t;
  release : context_t;

  walk_load_store : boolean;
  walk_load_own : boolean;
  walk_late : write_t;
  walk_read : value_t;
  back_read : value_t;

  residue_load : boolean;
  residue_forward : boolean;
  residue_ahead_link : link_t;
  residue_ahead_channel : chan_t;
  residue_ahead_pending : boolean;
  residue_read : value_t;

  state_load : boolean;
  state_load_known : boolean;
  read_link : link_t;
  read_channel : chan_t;
  read_pending : boolean;
  known : flags_t;
  flushing : boolean;
  flush_link : link_t;
  flush_index : chan_t;
  flush_complete : boolean;

  release_keep : boolean;

  -- ghost: the state store's fresh value is right until the channel's first write-back
  fresh : values_t;

-- values

function shifted(v : value_t; n : beats_t) : value_t;
begin
  if v = GARBAGE then return v; endif;
  return (v / COUNTS) * COUNTS + (v % COUNTS + COUNTS - n) % COUNTS;
end;

function flipped(v : value_t) : value_t;
begin
  if v = GARBAGE then return v; endif;
  return (v + COUNTS) % (2 * COUNTS);
end;

function stepped(v : value_t) : value_t;
begin
  if v = GARBAGE then return v; endif;
  return (v / COUNTS) * COUNTS + (v % COUNTS + 1) % COUNTS;
end;

procedure shift(var v : value_t; n : beats_t);
begin
  if !isundefined(v) then v := shifted(v, n); endif;
end;

procedure move(var target : value_t; var source : value_t);
begin
  if isundefined(source) then undefine target; else target := source; endif;
end;

procedure flip(var v : value_t);
begin
  if !isundefined(v) then v := flipped(v); endif;
end;

-- tokens and writes

procedure clear_token(var t : token_t);
begin
  undefine t;
  t.kind := EMPTY;
end;

function is_first(t : token_t) : boolean;
begin
  return t.kind = BEAT & t.first;
end;

function is_last(t : token_t) : boolean;
begin
  return t.kind = BEAT & t.last;
end;

function same(a : token_t; b : token_t) : boolean;
begin
  return a.kind = BEAT & b.kind = BEAT & a.link = b.link & a.channel = b.channel;
end;

function is_of(t : token_t; l : link_t; c : chan_t) : boolean;
begin
  return t.kind = BEAT & t.link = l & t.channel = c;
end;

procedure no_write(var w : write_t);
begin
  undefine w;
  w.valid := false;
end;

procedure put_write(var w : write_t; l : link_t; c : chan_t; v : value_t);
begin
  w.valid := true;
  w.link := l;
  w.channel := c;
  w.value := v;
end;

function hits(w : write_t; l : link_t; c : chan_t) : boolean;
begin
  return w.valid & w.link = l & w.channel = c;
end;

procedure reset_context(var x : context_t; at_rest : value_t);
begin
  for l : link_t do
    for c : chan_t do
      x.store[l][c] := at_rest;
      x.shadow[l][c] := 0;
      x.owned[l][c] := false;
    endfor;
  endfor;
  no_write(x.pending);
  undefine x.state;
end;

-- checks

procedure check_start(s : store_id_t; got : value_t; want : value_t);
var
  ok : boolean;
begin
  if s = STATE | s = RELEASE then
    ok := got = want;
  else
    ok := got != GARBAGE & got % COUNTS = want % COUNTS;
  endif;
  if !ok then
    switch s
      case TAIL: error "tail: segment started from the wrong context";
      case WALK: error "walk: segment started from the wrong context";
      case BACK: error "back: segment started from the wrong context";
      case RESIDUE: error "residue: segment started from the wrong context";
      case STATE: error "state: segment started from the wrong context";
      case RELEASE: error "release: segment started from the wrong context";
    endswitch;
  endif;
end;

procedure check_data(s : store_id_t; var x : context_t; l : link_t; c : chan_t; got : value_t);
begin
  if got != x.shadow[l][c] then
    switch s
      case TAIL: error "tail read missed the last completed write";
      case WALK: error "walk read missed the last completed write";
      case BACK: error "back read missed the last completed write";
      case RESIDUE: error "residue read missed the last completed write";
      case STATE: error "state read missed the last completed write";
      case RELEASE: error "release read missed the last completed write";
    endswitch;
  endif;
end;

-- a segment's first beat loads its context from the store
procedure load_read(s : store_id_t; var x : context_t; l : link_t; c : chan_t; got : value_t; want : value_t);
begin
  check_data(s, x, l, c, got);
  if x.owned[l][c] then
    switch s
      case TAIL: error "tail read while another segment owns the context";
      case WALK: error "walk read while another segment owns the context";
      case RESIDUE: error "residue read while another segment owns the context";
      case STATE: error "state read while another segment owns the context";
      case RELEASE: error "release read while another segment owns the context";
    endswitch;
  endif;
  x.owned[l][c] := true;
  check_start(s, got, want);
end;

-- or takes the stage's own output, which must belong to the last beat of its predecessor
procedure check_bypass(s : store_id_t; var x : context_t; from : token_t; l : link_t; c : chan_t);
begin
  if !(is_last(from) & from.link = l & from.channel = c & x.owned[l][c]) then
    switch s
      case TAIL: error "tail bypass from a segment that does not own the context";
      case WALK: error "walk bypass from a segment that does not own the context";
      case RESIDUE: error "residue bypass from a segment that does not own the context";
      case STATE: error "state bypass from a segment that does not own the context";
      case RELEASE: error "release bypass from a segment that does not own the context";
    endswitch;
  endif;
end;

procedure write_back(var x : context_t; l : link_t; c : chan_t; v : value_t; handed_on : boolean);
begin
  x.shadow[l][c] := v;
  if !handed_on then x.owned[l][c] := false; endif;
end;

-- the flush reads what the channel's last segment left, in the link's old epoch
procedure flush_read(s : store_id_t; var x : context_t; l : link_t; c : chan_t; got : value_t);
begin
  check_data(s, x, l, c, got);
  assert !x.owned[l][c] "flush cleared a context before its write-back";
  assert got = COUNTS "flush read the wrong context";
end;

-- relative values: taking a segment of n beats moves its context's values down by n

procedure shift_context(var x : context_t; l : link_t; c : chan_t; n : beats_t; holder : token_t);
begin
  shift(x.store[l][c], n);
  shift(x.shadow[l][c], n);
  if hits(x.pending, l, c) then shift(x.pending.value, n); endif;
  if is_of(holder, l, c) then shift(x.state, n); endif;
end;

procedure shift_all(l : link_t; c : chan_t; n : beats_t);
begin
  shift_context(tail, l, c, n, pipe[3]);
  shift_context(walk, l, c, n, pipe[3]);
  shift_context(back, l, c, n, pipe[3]);
  shift_context(residue, l, c, n, pipe[3]);
  shift_context(state, l, c, n, pipe[2]);
  shift_context(release, l, c, n, pipe[3]);
  if hits(walk_late, l, c) then shift(walk_late.value, n); endif;
  if is_of(pipe[2], l, c) then shift(walk_read, n); endif;
  if is_of(pipe[2], l, c) then shift(back_read, n); endif;
  if is_of(pipe[2], l, c) then shift(residue_read, n); endif;
  shift(fresh[l][c], n);
  for p : position_t do
    if is_of(pipe[p], l, c) then shift(pipe[p].expected, n); endif;
  endfor;
end;

-- and taking a marker moves its link's state and release values into the old epoch

procedure flip_context(var x : context_t; l : link_t; holder : token_t);
begin
  for c : chan_t do
    flip(x.store[l][c]);
    flip(x.shadow[l][c]);
  endfor;
  if x.pending.valid then
    if x.pending.link = l then flip(x.pending.value); endif;
  endif;
  if holder.kind = BEAT then
    if holder.link = l then flip(x.state); endif;
  endif;
end;

procedure flip_link(l : link_t);
begin
  flip_context(state, l, pipe[2]);
  flip_context(release, l, pipe[3]);
  for c : chan_t do flip(fresh[l][c]); endfor;
  for p : position_t do
    if pipe[p].kind = BEAT then
      if pipe[p].link = l then flip(pipe[p].expected); endif;
    endif;
  endfor;
end;

function idle() : boolean;
begin
  return !offered[0] & !offered[1] & count = 0 & left = 0 & !marker_pending & !held
       & pipe[1].kind = EMPTY & pipe[2].kind = EMPTY & pipe[3].kind = EMPTY
       & !walk.pending.valid & !back.pending.valid & !residue.pending.valid & !state.pending.valid
       & !flushing & !flush_complete & !waiting[0] & !waiting[1];
end;

startstate
begin
  for l : link_t do
    offered[l] := false;
    waiting[l] := false;
    ready[l] := false;
    for c : chan_t do
      known[l][c] := false;
      fresh[l][c] := 0;
    endfor;
  endfor;
  prefer := 0;
  undefine queued;
  count := 0;

  left := 0;
  undefine at_head;
  marker_pending := false;
  held := false;
  undefine issue_link;
  undefine issue_channel;
  undefine start;

  for p : position_t do clear_token(pipe[p]); endfor;

  reset_context(tail, 0);
  reset_context(walk, 0);
  reset_context(back, 0);
  reset_context(residue, 0);
  reset_context(state, GARBAGE);
  if UNWRITTEN = 0 then
    for l : link_t do
      for c : chan_t do
        if l != 0 | c != 0 then
          known[l][c] := true;
          undefine fresh[l][c];
          state.store[l][c] := 0;
        endif;
      endfor;
    endfor;
  endif;
  reset_context(release, 0);

  walk_load_store := false;
  walk_load_own := true;
  no_write(walk_late);
  undefine walk_read;
  undefine back_read;

  residue_load := false;
  residue_forward := false;
  undefine residue_ahead_link;
  undefine residue_ahead_channel;
  residue_ahead_pending := false;
  undefine residue_read;

  state_load := false;
  state_load_known := false;
  undefine read_link;
  undefine read_channel;
  read_pending := false;
  flushing := false;
  undefine flush_link;
  undefine flush_index;
  flush_complete := false;

  release_keep := true;
end;

-- staging offers a descriptor on a link that is up; what it holds is chosen when the port takes it

ruleset l : link_t do
  rule "descriptor offered"
    !offered[l] & !waiting[l]
  ==>
  begin
    offered[l] := true;
  end;
end;

function taking_now() : boolean;
begin
  return (offered[0] & ready[0]) | (offered[1] & ready[1]);
end;

function popping(hold : boolean) : boolean;
begin
  return count != 0 & !marker_pending & !held & !hold & left <= 1;
end;

-- hold, the descriptor the port takes, and the channel of the segment T takes; link 1
-- carries channel 0 only
ruleset hold : boolean; marker_in : boolean; beats_in : beats_t; channel_in : chan_t do
  rule "clock"
    (HOLD = 1 | !hold)
    & (!marker_in | beats_in = 1)
    & (taking_now() | (!marker_in & beats_in = 1))
    & (popping(hold) & !queued[0].marker ? (queued[0].link = 0 | channel_in = 0) : channel_in = 0)
  ==>
  var
    t0 : token_t;
    t1 : token_t;
    t2 : token_t;
    t3 : token_t;
    issue : token_t;
    incoming : desc_t;
    front : desc_t;
    upcoming : desc_t;
    l : link_t;
    c : chan_t;
    got : value_t;
    out : value_t;
    cleared : value_t;
    next_state : value_t;
    next_read : value_t;
    next_walk : value_t;
    next_back : value_t;
    handed_on : boolean;
    was_flushing : boolean;
    was_complete : boolean;
    next_write : write_t;
    take : array [link_t] of boolean;
    taking : boolean;
    take_link : link_t;
    active : boolean;
    at_last : boolean;
    pop : boolean;
    count_next : 0..3;
    one_cycle_next : boolean;
    open_next : boolean;
    low_next : boolean;
    taken_next : boolean;
    want : link_t;
    flushing_next : boolean;
    flush_link_next : link_t;
    flush_index_next : chan_t;
    load_known_next : boolean;
  begin
    -- T: the beat issued this cycle, seen at once as X2 and K
    clear_token(issue);
    if marker_pending then
      issue.kind := MARKER;
      issue.link := issue_link;
    endif;
    if left != 0 then
      assert !marker_pending "marker and beat issued together";
      issue.kind := BEAT;
      issue.link := issue_link;
      issue.channel := issue_channel;
      issue.first := at_head;
      issue.last := left = 1;
      if issue.first then issue.expected := start; endif;
    endif;
    t0 := issue;
    t1 := pipe[1];
    t2 := pipe[2];
    t3 := pipe[3];
    was_flushing := flushing;
    was_complete := flush_complete;
    assert PROBE != 8 | !(t2.kind = MARKER & is_last(t3) & t3.link = t2.link)
      "probe 8: the marker follows its link's last beat directly";

    -- C: the tail store, read and written in the stage itself

    undefine next_state;
    no_write(next_write);
    if t3.kind = BEAT then
      l := t3.link;
      c := t3.channel;
      if t3.first then load_read(TAIL, tail, l, c, tail.store[l][c], t3.expected); endif;

      -- the tail written is the segment's own data, which the ghost count follows
      if t3.first then out := stepped(t3.expected % COUNTS); else out := stepped(tail.state); endif;
      if t3.last then
        if MUTANT = 10 then put_write(next_write, l, c, out); else tail.store[l][c] := out; endif;
        write_back(tail, l, c, out, false);
      else
        assert t2.kind = BEAT & t2.link = l & t2.channel = c & !t2.first "a segment's beats are not back to back";
        next_state := out;
      endif;
    endif;
    if tail.pending.valid then tail.store[tail.pending.link][tail.pending.channel] := tail.pending.value; endif;
    tail.pending := next_write;
    move(tail.state, next_state);

    -- W: the walk, B = t1, D = t2, W = t3

    undefine out;
    if t3.kind = BEAT then out := stepped(walk.state); endif;
    handed_on := false;
    undefine next_state;
    if t2.kind = BEAT then
      l := t2.link;
      c := t2.channel;
      if t2.first then
        assert !(walk_load_store & walk_load_own) "walk load selects overlap";
        if walk_load_store then
          got := walk_read;
          load_read(WALK, walk, l, c, got, t2.expected);
          check_data(BACK, back, l, c, back_read);
          check_start(BACK, back_read, t2.expected);
          next_state := got;
        elsif walk_load_own then
          check_bypass(WALK, walk, t3, l, c);
          assert PROBE != 6 | !t3.first "probe 6: a one-beat segment hands its walk context on";
          check_start(WALK, out, t2.expected);
          handed_on := true;
          next_state := out;
        else
          error "walk loads nothing";
        endif;
      else
        next_state := out;
      endif;
    endif;

    if is_last(t3) then
      write_back(walk, t3.link, t3.channel, out, handed_on);
      write_back(back, t3.link, t3.channel, out, false);
    endif;

    -- the walk context and the parked place are read a cycle ahead, for the first beat now
    -- in B, and take a write of the same channel from W or from the register
    undefine next_walk;
    undefine next_back;
    if is_first(t1) then
      if is_last(t3) & same(t3, t1) & MUTANT != 17 then
        assert PROBE != 10 "probe 10: a walk read ahead takes the write of the cycle";
        next_walk := out;
      elsif hits(walk.pending, t1.link, t1.channel) & MUTANT != 1 then
        assert PROBE != 1 "probe 1: a walk read ahead takes the registered write";
        next_walk := walk.pending.value;
      else
        next_walk := walk.store[t1.link][t1.channel];
      endif;
      if is_last(t3) & same(t3, t1) & MUTANT != 15 then
        assert PROBE != 9 "probe 9: a parked place read ahead takes the write of the cycle";
        next_back := out;
      elsif hits(back.pending, t1.link, t1.channel) & MUTANT != 16 then
        next_back := back.pending.value;
      else
        next_back := back.store[t1.link][t1.channel];
      endif;
    endif;

    -- the registered write lands at the end of the next cycle
    if MUTANT = 2 then
      if walk_late.valid then walk.store[walk_late.link][walk_late.channel] := walk_late.value; endif;
      walk_late := walk.pending;
    elsif walk.pending.valid then
      walk.store[walk.pending.link][walk.pending.channel] := walk.pending.value;
    endif;
    if back.pending.valid then back.store[back.pending.link][back.pending.channel] := back.pending.value; endif;
    if is_last(t3) then put_write(walk.pending, t3.link, t3.channel, out); else no_write(walk.pending); endif;
    if is_last(t3) then put_write(back.pending, t3.link, t3.channel, out); else no_write(back.pending); endif;
    move(walk.state, next_state);
    move(walk_read, next_walk);
    move(back_read, next_back);

    -- how the beat now in B will load, decided with its predecessor in D
    walk_load_store := is_first(t1) & !(is_last(t2) & same(t2, t1) & MUTANT != 7);
    walk_load_own := !(is_first(t1) & !(is_last(t2) & same(t2, t1) & MUTANT != 7));

    -- S: the residues, X2 = t0, X3 = t1, X4 = t2, S = t3

    undefine out;
    if t3.kind = BEAT then out := stepped(residue.state); endif;
    handed_on := false;
    undefine next_state;
    if t2.kind = BEAT then
      l := t2.link;
      c := t2.channel;
      if t2.first & residue_load then
        if residue_forward & MUTANT != 3 then
          assert PROBE != 2 "probe 2: a residue read takes the forward path";
          got := residue.pending.value;
        else
          got := residue_read;
        endif;
        load_read(RESIDUE, residue, l, c, got, t2.expected);
        next_state := got;
      elsif t2.first then
        check_bypass(RESIDUE, residue, t3, l, c);
        check_start(RESIDUE, out, t2.expected);
        handed_on := true;
        next_state := out;
      else
        next_state := out;
      endif;
    endif;

    -- the store is read a cycle ahead, for the first beat now in X3
    undefine next_read;
    if is_first(t1) then
      if residue_ahead_pending & MUTANT != 4 then
        assert PROBE != 3 "probe 3: a residue read ahead takes the registered write";
        next_read := residue.pending.value;
      else
        next_read := residue.store[residue_ahead_link][residue_ahead_channel];
      endif;
    endif;

    if is_last(t3) then write_back(residue, t3.link, t3.channel, out, handed_on); endif;
    if residue.pending.valid then
      residue.store[residue.pending.link][residue.pending.channel] := residue.pending.value;
    endif;
    if is_last(t3) then put_write(residue.pending, t3.link, t3.channel, out); else no_write(residue.pending); endif;
    move(residue.state, next_state);
    move(residue_read, next_read);

    residue_load := is_first(t1) & !(is_last(t2) & t2.channel = t1.channel & (t2.link = t1.link | MUTANT = 8));
    residue_forward := is_first(t1) & is_last(t3) & same(t3, t1);
    if is_first(t0) then
      residue_ahead_link := t0.link;
      residue_ahead_channel := t0.channel;
      residue_ahead_pending := is_last(t3) & same(t3, t0);
    else
      undefine residue_ahead_link;
      undefine residue_ahead_channel;
      residue_ahead_pending := false;
    endif;

    -- Z3: the release flags, Z1 = t1, Z2 = t2, Z3 = t3

    undefine out;
    if t3.kind = BEAT then out := stepped(release.state); endif;
    handed_on := false;
    undefine next_state;
    if t2.kind = BEAT then
      l := t2.link;
      c := t2.channel;
      if t2.first & !release_keep then
        load_read(RELEASE, release, l, c, release.store[l][c], t2.expected);
        next_state := release.store[l][c];
      elsif t2.first then
        check_bypass(RELEASE, release, t3, l, c);
        if MUTANT = 9 then got := release.state; else got := out; endif;
        check_start(RELEASE, got, t2.expected);
        handed_on := true;
        next_state := got;
      else
        next_state := out;
      endif;
    endif;

    if is_last(t3) then
      release.store[t3.link][t3.channel] := out;
      write_back(release, t3.link, t3.channel, out, handed_on);
    endif;

    -- the flush reads and clears one channel's flags a cycle
    if was_flushing then
      l := read_link;
      c := read_channel;
      if known[l][c] then flush_read(RELEASE, release, l, c, release.store[l][c]); endif;
      release.store[l][c] := flipped(release.store[l][c]);
      release.shadow[l][c] := flipped(release.shadow[l][c]);
    endif;
    move(release.state, next_state);
    release_keep := !(is_first(t1) & !(is_last(t2) & same(t2, t1)));

    -- Z2: the channel's state, K = t0, Z1 = t1, Z2 = t2, Z3 = t3

    undefine out;
    if t2.kind = BEAT then out := stepped(state.state); endif;
    handed_on := false;
    undefine next_state;
    if t1.kind = BEAT then
      l := t1.link;
      c := t1.channel;
      if t1.first & state_load then
        if state_load_known then
          if read_pending & MUTANT != 5 then
            assert PROBE != 4 "probe 4: a state read takes the registered write";
            got := state.pending.value;
          else
            got := state.store[read_link][read_channel];
          endif;
        elsif isundefined(fresh[l][c]) then
          got := GARBAGE;
        else
          got := fresh[l][c];
        endif;
        load_read(STATE, state, l, c, got, t1.expected);
        next_state := got;
      elsif t1.first then
        check_bypass(STATE, state, t2, l, c);
        check_start(STATE, out, t1.expected);
        handed_on := true;
        next_state := out;
      else
        next_state := out;
      endif;
    endif;

    -- the flush reads a channel's state, reports it and writes it back cleared
    undefine cleared;
    if was_flushing then
      l := read_link;
      c := read_channel;
      assert l = flush_link & c = flush_index "flush read index";
      if read_pending then got := state.pending.value; else got := state.store[l][c]; endif;
      if known[l][c] then flush_read(STATE, state, l, c, got); endif;
      cleared := flipped(got);
      state.shadow[l][c] := flipped(state.shadow[l][c]);
      flip(fresh[l][c]);
    endif;

    -- what the beat now in K will load, decided a cycle early
    load_known_next := false;
    if is_first(t0) then
      load_known_next := known[t0.link][t0.channel] | (is_last(t2) & same(t2, t0) & MUTANT != 6);
      assert PROBE != 5 | known[t0.link][t0.channel] | !load_known_next
        "probe 5: a state read finds the channel known through the write-back in Z2";
    endif;

    if is_last(t2) then
      write_back(state, t2.link, t2.channel, out, handed_on);
      known[t2.link][t2.channel] := true;
      undefine fresh[t2.link][t2.channel];
    endif;

    -- the registered write, of a write-back or of a cleared channel
    if state.pending.valid then
      state.store[state.pending.link][state.pending.channel] := state.pending.value;
    endif;
    if was_flushing then
      put_write(state.pending, read_link, read_channel, cleared);
    elsif is_last(t2) then
      put_write(state.pending, t2.link, t2.channel, out);
    else
      no_write(state.pending);
    endif;
    move(state.state, next_state);

    -- the flush starts once the marker has passed Z3, one channel a cycle
    if MUTANT = 11 then
      flushing_next := t0.kind = MARKER | (was_flushing & flush_index != CHANNELS - 1);
    else
      flushing_next := t3.kind = MARKER | (was_flushing & flush_index != CHANNELS - 1);
    endif;
    if MUTANT = 11 & t0.kind = MARKER then
      flush_link_next := t0.link;
      flush_index_next := 0;
    elsif MUTANT != 11 & t3.kind = MARKER then
      flush_link_next := t3.link;
      flush_index_next := 0;
    elsif was_flushing & flush_index != CHANNELS - 1 then
      flush_link_next := flush_link;
      flush_index_next := flush_index + 1;
    else
      undefine flush_link_next;
      undefine flush_index_next;
    endif;

    flush_complete := was_flushing & flush_index = CHANNELS - 1;
    if flush_complete then waiting[flush_link] := false; endif;

    if flushing_next then
      read_link := flush_link_next;
      read_channel := flush_index_next;
    elsif is_first(t0) then
      read_link := t0.link;
      read_channel := t0.channel;
    else
      undefine read_link;
      undefine read_channel;
    endif;
    if (flushing_next | is_first(t0)) & state.pending.valid then
      read_pending := state.pending.link = read_link & state.pending.channel = read_channel;
    else
      read_pending := false;
    endif;

    flushing := flushing_next;
    if flushing then
      flush_link := flush_link_next;
      flush_index := flush_index_next;
    else
      undefine flush_link;
      undefine flush_index;
    endif;

    state_load := is_first(t0) & !(is_last(t1) & same(t1, t0));
    state_load_known := load_known_next;

    -- P: the port takes the descriptor staging offers, on the link it is ready for

    assert !(ready[0] & ready[1]) "ready for both links";
    take[0] := offered[0] & ready[0];
    take[1] := offered[1] & ready[1];
    taking := take[0] | take[1];
    if take[1] then take_link := 1; else take_link := 0; endif;
    undefine incoming;
    if taking then
      incoming.marker := marker_in;
      incoming.link := take_link;
      if !marker_in then incoming.beats := beats_in; endif;
    endif;

    -- T: takes the head of the queue with the last beat of the current segment

    active := left != 0;
    at_last := left = 1;
    pop := count != 0 & !marker_pending & !held & !hold & (!active | at_last);
    undefine front;
    if pop then front := queued[0]; endif;


    -- the ready register, raised a cycle before T can use the descriptor
    count_next := count + (taking ? 1 : 0) - (pop ? 1 : 0);
    one_cycle_next := false;
    if count_next = 1 then
      if pop & count = 2 then
        upcoming := queued[1];
      elsif !pop & count != 0 then
        upcoming := queued[0];
      else
        upcoming := incoming;
      endif;
      one_cycle_next := !upcoming.marker & upcoming.beats = 1;
    endif;
    open_next := !marker_pending & !(held & !was_complete) & !(pop & front.marker) & !hold;
    if pop then
      low_next := !front.marker & front.beats <= 2;
      taken_next := !front.marker & front.beats = 1;
    else
      low_next := left <= 3;
      taken_next := left <= 2;
    endif;
    if offered[0] = offered[1] then
      if taking then want := 1 - take_link; else want := prefer; endif;
    elsif offered[1] then
      want := 1;
    else
      want := 0;
    endif;
    ready[0] := false;
    ready[1] := false;
    if MUTANT = 14 then
      if open_next & (low_next | (count_next = 1 & one_cycle_next & taken_next)) then ready[want] := true; endif;
    elsif open_next & ((count_next = 0 & low_next) | (count_next = 1 & one_cycle_next & taken_next)) then
      ready[want] := true;
    endif;
    assert PROBE != 7 | count_next != 2 "probe 7: the segment queue holds two descriptors";

    -- the queue
    assert count_next <= 2 "segment queue overflow";
    if pop then
      if count = 2 then queued[0] := queued[1]; else undefine queued[0]; endif;
      undefine queued[1];
    endif;
    if taking then queued[count_next - 1] := incoming; endif;
    count := count_next;
    if taking then
      prefer := 1 - take_link;
      offered[take_link] := false;
      if marker_in then waiting[take_link] := true; endif;
    endif;

    -- T's registers
    if marker_pending & MUTANT != 12 then
      held := true;
    elsif was_complete & MUTANT != 13 then
      held := false;
    endif;
    if active then at_head := false; endif;
    marker_pending := pop & front.marker;
    if pop then
      if front.marker then left := 0; else left := front.beats; endif;
    elsif active then
      left := left - 1;
    endif;
    if pop then
      at_head := true;
      issue_link := front.link;
      if !front.marker then issue_channel := channel_in; endif;
    endif;
    if issue.kind = BEAT & issue.first then undefine start; endif;
    if left = 0 then
      undefine at_head;
      undefine issue_channel;
      undefine start;
      if !marker_pending then undefine issue_link; endif;
    endif;

    -- advance
    pipe[3] := t2;
    pipe[2] := t1;
    pipe[1] := issue;

    -- values relative to the segment just taken
    if pop then
      if front.marker then
        flip_link(front.link);
      else
        shift_all(front.link, channel_in, front.beats);
        start := (COUNTS - front.beats) % COUNTS;
      endif;
    endif;
  end;
end;

liveness "the lane drains"
  DRAIN_CHECK = 0 | idle();
