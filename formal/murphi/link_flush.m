const
  CHANNELS : 3;
  SEGMENTS_CHANNEL0 : 2;
  SEGMENTS_CHANNEL1 : 2;
  SEGMENTS_CHANNEL2 : 2;
  MOST_SEGMENTS : 3;
  FRAMES : 6;
  SEGMENT_DEPTH : 2;
  DESC_DEPTH : 3;
  REQUEST_DEPTH : 2;
  POOL_LINK0 : 4;
  POOL_LINK1 : 2;
  CUTS : 1;
  FAILURES : 1;
  LOSSES : 0;

  -- channels below this number may carry bursts of a dropped SID
  FILTERED_CHANNELS : 0;

  -- channel 0 may send a whole data frame and the head of the next
  WHOLE_THEN_HEAD : false;

  -- channel 0 may start a burst while its frame is open, as when a burst
  -- ends without an EOB segment
  TRUNCATED_BURSTS : false;

  -- a segment without SOB continues the open burst while no sequence number
  -- is expected, as the specification has it
  CONTINUE_UNEXPECTED : false;

  -- the aligner takes the next descriptor only when the current record is complete
  ALIGNER_IN_ORDER_RELEASE : true;

  MUTANT : 0;
  PROBE : 0;

type
  link_t : 0..1;
  chan_t : 0..CHANNELS-1;
  frame_t : 0..FRAMES-1;
  page_t : 0..MOST_SEGMENTS-1;
  pos_t : 0..MOST_SEGMENTS;
  seq_t : 0..3;

  pattern_t : enum { P_DR, P_RH, P_DH, P_T, P_TR };
  fragment_t : enum { DATA_WHOLE, REQUEST_WHOLE, DATA_HEAD, DATA_TAIL };
  frame_status_t : enum { F_NONE, F_OPEN, F_DELIVERABLE, F_LOST, F_DROPPED, F_DONE };
  page_status_t : enum { PAGE_UNUSED, PAGE_HELD, PAGE_FREED };
  link_state_t : enum { LINK_UP, LINK_CUT, LINK_REJOIN };
  walk_t : enum { WAIT_SOB, AT_BOUNDARY, IN_FRAME };

  segment_t : record
    channel : chan_t;
    pattern : pattern_t;
    base : frame_t;
    sob : boolean;
    seq : seq_t;
    drop : boolean;
  end;

  segment_desc_t : record
    marker : boolean;
    gap_only : boolean;
    segment : segment_t;
    gap : boolean;
    pos : page_t;
  end;

  frame_desc_t : record
    deliver : boolean;
    channel : chan_t;
    frame : frame_t;
    head : page_t;
    tail : page_t;
    release_to : pos_t;
  end;

  item_t : record
    channel : chan_t;
    frame : frame_t;
  end;

var
  -- ghost
  status : array [chan_t] of array [frame_t] of frame_status_t;
  is_request : array [chan_t] of array [frame_t] of boolean;
  trusted : array [chan_t] of boolean;
  sequence_known : array [chan_t] of boolean;
  missed : array [chan_t] of boolean;
  flush_below : array [chan_t] of 0..FRAMES;
  after_skip : array [chan_t] of boolean;

  -- channel sources at the ASIC
  produced : array [chan_t] of pos_t;
  source_open : array [chan_t] of boolean;
  next_frame : array [chan_t] of 0..FRAMES;
  next_seq : array [chan_t] of seq_t;
  source_drop : array [chan_t] of boolean;

  -- receive links
  link_state : array [link_t] of link_state_t;
  cuts : 0..CUTS;
  failures : 0..FAILURES;
  losses : 0..LOSSES;

  -- channel staging
  committed : array [chan_t] of pos_t;
  expected_seq : array [chan_t] of seq_t;
  burst_open : array [chan_t] of boolean;
  burst_drop : array [chan_t] of boolean;
  released : array [chan_t] of pos_t;
  page : array [chan_t] of array [page_t] of page_status_t;
  lane_queue : array [link_t] of array [0..SEGMENT_DEPTH-1] of segment_desc_t;
  lane_queue_count : array [link_t] of 0..SEGMENT_DEPTH;

  -- lane
  walk : array [chan_t] of walk_t;
  walk_frame : array [chan_t] of frame_t;
  walk_head : array [chan_t] of page_t;
  walked_to : array [chan_t] of pos_t;
  desc_queue : array [0..DESC_DEPTH-1] of frame_desc_t;
  desc_count : 0..DESC_DEPTH;
  request_queue : array [0..REQUEST_DEPTH-1] of item_t;
  request_count : 0..REQUEST_DEPTH;

  -- aligner
  aligner_busy : boolean;
  aligner_desc : frame_desc_t;

-- pattern tables

function budget(c : chan_t) : 0..MOST_SEGMENTS;
begin
  switch c
  case 0: return SEGMENTS_CHANNEL0;
  case 1: return SEGMENTS_CHANNEL1;
  else return SEGMENTS_CHANNEL2;
  endswitch;
end;

function fragments(p : pattern_t) : 1..2;
begin
  if p = P_T then return 1; else return 2; endif;
end;

function fragment(p : pattern_t; i : 0..1) : fragment_t;
begin
  switch p
  case P_DR: if i = 0 then return DATA_WHOLE; else return REQUEST_WHOLE; endif;
  case P_RH: if i = 0 then return REQUEST_WHOLE; else return DATA_HEAD; endif;
  case P_DH: if i = 0 then return DATA_WHOLE; else return DATA_HEAD; endif;
  case P_T: return DATA_TAIL;
  case P_TR: if i = 0 then return DATA_TAIL; else return REQUEST_WHOLE; endif;
  endswitch;
end;

-- a tail continues the open frame, every other segment starts at a frame boundary
function allowed(c : chan_t; p : pattern_t; sob : boolean) : boolean;
begin
  if (source_open[c] & !sob) != (fragment(p, 0) = DATA_TAIL) then return false; endif;
  if p = P_DH & (c != 0 | !WHOLE_THEN_HEAD) then return false; endif;

  -- every source closes its frames, so a quiet model has nothing open
  return produced[c] < budget(c) - 1 | fragment(p, fragments(p) - 1) != DATA_HEAD;
end;

-- every channel starts with a burst, and a burst starts at a frame boundary
function sob_allowed(c : chan_t; sob : boolean) : boolean;
begin
  if produced[c] = 0 then return sob; endif;
  return !sob | !source_open[c] | (TRUNCATED_BURSTS & c = 0);
end;

-- a burst keeps the SID of its first segment
function drop_allowed(c : chan_t; sob : boolean; drop : boolean) : boolean;
begin
  if c >= FILTERED_CHANNELS then return !drop; endif;
  return sob | drop = source_drop[c];
end;

-- channels 0 and 1 are on link 0, channel 2 on link 1
function link_of(c : chan_t) : link_t;
begin
  if c < 2 then return 0; else return 1; endif;
end;

function pool(l : link_t) : 0..8;
begin
  if l = 0 then return POOL_LINK0; else return POOL_LINK1; endif;
end;

function held_pages(l : link_t) : 0..8;
var n : 0..8;
begin
  n := 0;
  for c : chan_t do
    if link_of(c) = l then
      for p : page_t do
        if page[c][p] = PAGE_HELD then n := n + 1; endif;
      endfor;
    endif;
  endfor;
  return n;
end;

-- ghost bookkeeping

procedure lose_fragments(s : segment_t);
var id : frame_t;
begin
  for i : 0..1 do
    if i < fragments(s.pattern) then
      id := s.base + i;
      if status[s.channel][id] != F_DROPPED then status[s.channel][id] := F_LOST; endif;
    endif;
  endfor;
end;

-- a segment of the channel did not reach staging whole
procedure note_loss(c : chan_t);
begin
  if sequence_known[c] then missed[c] := true; endif;
end;

-- the flush bound matters only while the walk holds a frame below it or may
-- still open one from a queued segment, and it is zero otherwise to keep it
-- out of most states
function queued(c : chan_t) : boolean;
begin
  for i : 0..SEGMENT_DEPTH-1 do
    if i < lane_queue_count[link_of(c)] then
      if !lane_queue[link_of(c)][i].marker then
        if lane_queue[link_of(c)][i].segment.channel = c then return true; endif;
      endif;
    endif;
  endfor;
  return false;
end;

procedure settle(c : chan_t);
begin
  if !(walk[c] = IN_FRAME & walk_frame[c] < flush_below[c]) & !queued(c) then
    flush_below[c] := 0;
  endif;
end;

-- every frame below the first of this segment must leave the walk, and only
-- a frame that lost its tail can still be open
procedure flush_due(c : chan_t; first : 0..FRAMES);
begin
  for f : frame_t do
    if f < first & f >= flush_below[c] & (status[c][f] = F_LOST | status[c][f] = F_OPEN) then
      flush_below[c] := f + 1;
    endif;
  endfor;
  settle(c);
end;

-- at a commit or a skip a gap is due exactly when a segment was lost since
-- the last one and no flush came in between
procedure check_gap(c : chan_t; gap : boolean; first : frame_t);
begin
  assert gap | !(sequence_known[c] & missed[c]) "sequence gap missed";
  assert !gap | (sequence_known[c] & missed[c]) "false sequence gap";
  if sequence_known[c] & missed[c] then flush_due(c, first); endif;
  sequence_known[c] := true;
  missed[c] := false;
end;

procedure untrust(c : chan_t);
begin
  trusted[c] := false;
  for f : frame_t do
    if status[c][f] = F_OPEN then status[c][f] := F_LOST; endif;
  endfor;
end;

procedure commit_fragments(s : segment_t);
var id : frame_t; c : chan_t;
begin
  c := s.channel;
  if s.sob then trusted[c] := true; endif;
  for i : 0..1 do
    if i < fragments(s.pattern) then
      id := s.base + i;
      switch fragment(s.pattern, i)
      case DATA_TAIL:
        if status[c][id] = F_OPEN then status[c][id] := F_DELIVERABLE; endif;
      case DATA_HEAD:
        if status[c][id] = F_NONE then
          if trusted[c] then status[c][id] := F_OPEN; else status[c][id] := F_LOST; endif;
        endif;
      else
        if status[c][id] = F_NONE then
          if trusted[c] then status[c][id] := F_DELIVERABLE; else status[c][id] := F_LOST; endif;
        endif;
      endswitch;
    endif;
  endfor;
end;

procedure output(c : chan_t; f : frame_t; request : boolean);
begin
  assert status[c][f] != F_DROPPED "delivered a frame of a dropped SID";
  assert status[c][f] = F_DELIVERABLE "delivered a frame that is not deliverable";
  for g : frame_t do
    if g < f & status[c][g] = F_DELIVERABLE then
      assert is_request[c][g] != request "overtook an earlier frame of its kind";
    endif;
  endfor;
  status[c][f] := F_DONE;
end;

-- source

procedure produce(c : chan_t; p : pattern_t; sob : boolean; drop : boolean; var s : segment_t);
begin
  s.channel := c;
  s.pattern := p;
  s.sob := sob;
  s.seq := next_seq[c];
  s.drop := drop;
  source_drop[c] := drop;
  if sob & source_open[c] & status[c][next_frame[c] - 1] = F_OPEN then
    status[c][next_frame[c] - 1] := F_LOST;
  endif;
  if fragment(p, 0) = DATA_TAIL then
    s.base := next_frame[c] - 1;
  else
    s.base := next_frame[c];
  endif;
  for i : 0..1 do
    if i < fragments(p) & fragment(p, i) != DATA_TAIL then
      is_request[c][next_frame[c]] := fragment(p, i) = REQUEST_WHOLE;
      if drop then status[c][next_frame[c]] := F_DROPPED; endif;
      next_frame[c] := next_frame[c] + 1;
    endif;
  endfor;
  source_open[c] := fragment(p, fragments(p) - 1) = DATA_HEAD;
  produced[c] := produced[c] + 1;
  next_seq[c] := (next_seq[c] + 1) % 4;
end;

-- staging

procedure release(c : chan_t; limit : pos_t);
begin
  for p : page_t do
    if p >= released[c] & (p < limit | (MUTANT = 6 & p = limit)) then
      assert page[c][p] = PAGE_HELD "page freed that is not held";
      page[c][p] := PAGE_FREED;
    endif;
  endfor;
  if limit > released[c] then released[c] := limit; endif;
end;

-- lane

procedure emit(d : frame_desc_t);
begin
  assert desc_count < DESC_DEPTH "queue overflow";
  desc_queue[desc_count] := d;
  desc_count := desc_count + 1;
end;

procedure emit_release(c : chan_t; limit : pos_t);
var d : frame_desc_t;
begin
  undefine d;
  d.deliver := false;
  d.channel := c;
  d.release_to := limit;
  emit(d);
end;

procedure emit_deliver(c : chan_t; f : frame_t; head : page_t; tail : page_t; limit : pos_t);
var d : frame_desc_t;
begin
  d.deliver := true;
  d.channel := c;
  d.frame := f;
  d.head := head;
  d.tail := tail;
  d.release_to := limit;
  emit(d);
end;

procedure emit_request(c : chan_t; f : frame_t);
begin
  assert request_count < REQUEST_DEPTH "queue overflow";
  request_queue[request_count].channel := c;
  request_queue[request_count].frame := f;
  request_count := request_count + 1;
end;

procedure close_walk(c : chan_t);
begin
  walk[c] := WAIT_SOB;
  undefine walk_frame[c];
  undefine walk_head[c];
end;

procedure walk_segment(d : segment_desc_t);
var c : chan_t; pos : page_t; s : segment_t; id : frame_t; last : boolean; delivered_last : boolean;
begin
  s := d.segment;
  c := s.channel;
  pos := d.pos;
  assert page[c][pos] = PAGE_HELD "page used while it is not held";

  -- burst start, gap
  if d.gap | s.sob then
    if walk[c] = IN_FRAME then
      emit_release(c, pos);
    endif;
    close_walk(c);
    if s.sob then walk[c] := AT_BOUNDARY; endif;
  endif;

  -- fragments
  delivered_last := false;
  for i : 0..1 do
    if i < fragments(s.pattern) then
      id := s.base + i;
      last := i = fragments(s.pattern) - 1;
      switch walk[c]
      case IN_FRAME:
        assert fragment(s.pattern, i) = DATA_TAIL & id = walk_frame[c] "walk met an unexpected fragment";
        if last then
          emit_deliver(c, id, walk_head[c], pos, pos + 1);
          delivered_last := true;
        else
          emit_deliver(c, id, walk_head[c], pos, pos);
        endif;
        walk[c] := AT_BOUNDARY;
        undefine walk_frame[c];
        undefine walk_head[c];
      case AT_BOUNDARY:
        switch fragment(s.pattern, i)
        case DATA_TAIL:
          error "walk met an unexpected fragment";
        case DATA_WHOLE:
          if last then
            emit_deliver(c, id, pos, pos, pos + 1);
            delivered_last := true;
          else
            emit_deliver(c, id, pos, pos, pos);
          endif;
        case REQUEST_WHOLE:
          emit_request(c, id);
        case DATA_HEAD:
          walk[c] := IN_FRAME;
          walk_frame[c] := id;
          walk_head[c] := pos;
        endswitch;
      case WAIT_SOB:
      endswitch;
    endif;
  endfor;

  -- segment end
  if walk[c] != IN_FRAME & !delivered_last then
    emit_release(c, pos + 1);
  endif;
  walked_to[c] := pos + 1;
end;

-- walk rule 7 for a segment that the filter dropped
procedure take_gap_only(d : segment_desc_t);
var c : chan_t;
begin
  c := d.segment.channel;
  assert d.pos = walked_to[c] "gap-only descriptor away from the end of the walked segments";
  if walk[c] = IN_FRAME then
    assert PROBE != 6 "probe 6: a gap-only descriptor flushes an open frame";
    assert PROBE != 7 | walk_frame[c] = 0 | is_request[c][walk_frame[c] - 1]
      | status[c][walk_frame[c] - 1] != F_DELIVERABLE
      "probe 7: a gap-only descriptor flushes a frame while the data frame ahead waits for the aligner";
    if MUTANT != 19 then emit_release(c, walked_to[c]); endif;
  endif;
  close_walk(c);
end;

procedure take_marker(l : link_t);
begin
  for c : chan_t do
    if link_of(c) = l | MUTANT = 5 then
      if walk[c] = IN_FRAME then
        emit_release(c, walked_to[c]);
      endif;
      close_walk(c);
      if MUTANT = 2 then walk[c] := AT_BOUNDARY; endif;
    endif;
  endfor;

  -- flush_done
  assert link_state[l] = LINK_CUT "flush_done for a link that is not cut";
  if MUTANT != 7 then link_state[l] := LINK_REJOIN; endif;
end;

function quiet() : boolean;
begin
  for c : chan_t do
    if produced[c] < budget(c) then return false; endif;
  endfor;
  for l : link_t do
    if link_state[l] = LINK_CUT | lane_queue_count[l] > 0 then return false; endif;
  endfor;
  return desc_count = 0 & request_count = 0 & !aligner_busy;
end;

-- staging

function page_free(c : chan_t) : boolean;
begin
  return page[c][committed[c]] = PAGE_HELD | held_pages(link_of(c)) < pool(link_of(c));
end;

procedure write_page(c : chan_t);
begin
  assert page[c][committed[c]] != PAGE_FREED "page used while it is not held";
  page[c][committed[c]] := PAGE_HELD;
end;

function finds_gap(c : chan_t; seq : seq_t) : boolean;
begin
  return !isundefined(expected_seq[c]) & seq != expected_seq[c];
end;

procedure commit(s : segment_t);
var c : chan_t; l : link_t; n : 0..SEGMENT_DEPTH;
begin
  c := s.channel;
  l := link_of(c);
  n := lane_queue_count[l];
  assert n < SEGMENT_DEPTH "queue overflow";
  check_gap(c, finds_gap(c, s.seq), s.base);
  if s.sob then flush_due(c, s.base); endif;
  assert PROBE != 10 | !finds_gap(c, s.seq) "probe 10: a passed segment finds a gap";
  assert PROBE != 8 | !after_skip[c] | finds_gap(c, s.seq)
    "probe 8: a passed segment follows a skip with no gap";
  lane_queue[l][n].marker := false;
  lane_queue[l][n].gap_only := false;
  lane_queue[l][n].segment := s;
  lane_queue[l][n].pos := committed[c];
  lane_queue[l][n].gap := finds_gap(c, s.seq);
  lane_queue_count[l] := n + 1;
  expected_seq[c] := (s.seq + 1) % 4;
  committed[c] := committed[c] + 1;
  if PROBE = 8 | PROBE = 12 then after_skip[c] := false; endif;
end;

-- a segment that continues its burst takes the burst's decision, any other
-- the drop bit of its own SID
function continues_burst(c : chan_t; sob : boolean; seq : seq_t) : boolean;
begin
  if !burst_open[c] | sob then return false; endif;
  if MUTANT = 21 then return true; endif;
  if isundefined(expected_seq[c]) then return CONTINUE_UNEXPECTED; endif;
  return seq = expected_seq[c];
end;

function filter_drops(c : chan_t; sob : boolean; seq : seq_t; drop : boolean) : boolean;
begin
  if continues_burst(c, sob, seq) then return burst_drop[c]; endif;
  if MUTANT = 16 & !sob then return false; endif;
  return drop;
end;

-- every header that reaches staging sets its channel's burst state
procedure look_up(s : segment_t; skip : boolean);
var c : chan_t;
begin
  c := s.channel;
  assert PROBE != 11 | s.sob | continues_burst(c, s.sob, s.seq) | !s.drop
    "probe 11: a dropped burst is judged again after its first segment was lost";
  assert skip = s.drop "segment decided against its own SID";
  if c < FILTERED_CHANNELS then
    burst_open[c] := true;
    burst_drop[c] := skip;
  endif;
end;

-- a dropped segment that passed its checks
procedure skip_segment(s : segment_t);
var c : chan_t; l : link_t; n : 0..SEGMENT_DEPTH; gap : boolean;
begin
  c := s.channel;
  l := link_of(c);
  gap := finds_gap(c, s.seq);
  assert PROBE != 5 | link_of(c) != 0 | cuts = 0 | sequence_known[c]
    "probe 5: a skip after a flush marker";
  assert PROBE != 9 | !gap "probe 9: a skip finds a gap";
  check_gap(c, gap, s.base);
  if MUTANT != 13 then expected_seq[c] := (s.seq + 1) % 4; endif;
  if gap & MUTANT = 20 then
    release(c, committed[c]);
  elsif gap & MUTANT != 14 then
    n := lane_queue_count[l];
    assert n < SEGMENT_DEPTH "queue overflow";
    if MUTANT = 18 & n > 0 then
      lane_queue[l][n] := lane_queue[l][0];
      n := 0;
    endif;
    undefine lane_queue[l][n];
    lane_queue[l][n].marker := false;
    lane_queue[l][n].gap_only := true;
    lane_queue[l][n].segment.channel := c;
    lane_queue[l][n].gap := true;
    lane_queue[l][n].pos := committed[c];
    lane_queue_count[l] := lane_queue_count[l] + 1;
  endif;
  if PROBE = 8 | PROBE = 12 then after_skip[c] := true; endif;
end;

-- what staging needs before it takes a segment
function staging_ready(c : chan_t; sob : boolean; drop : boolean; ok : boolean) : boolean;
var queue_room : boolean;
begin
  queue_room := lane_queue_count[link_of(c)] < SEGMENT_DEPTH;
  if filter_drops(c, sob, next_seq[c], drop) & MUTANT != 17 then
    return !ok | !finds_gap(c, next_seq[c]) | queue_room | MUTANT = 23;
  endif;
  return page_free(c) & (queue_room | (!ok & MUTANT != 1 & MUTANT != 11));
end;

procedure cut_link0();
var n : 0..SEGMENT_DEPTH;
begin
  cuts := cuts + 1;
  link_state[0] := LINK_CUT;

  -- flush entry
  for c : chan_t do
    if link_of(c) = 0 then
      if MUTANT != 22 then undefine expected_seq[c]; endif;
      burst_open[c] := false;
      undefine burst_drop[c];
      untrust(c);
      sequence_known[c] := false;
      missed[c] := false;
      flush_due(c, next_frame[c]);
    endif;
  endfor;
  n := lane_queue_count[0];
  assert n < SEGMENT_DEPTH "queue overflow";
  if MUTANT = 8 then
    for j : 0..SEGMENT_DEPTH-2 do
      if SEGMENT_DEPTH - 2 - j < n then
        lane_queue[0][SEGMENT_DEPTH - 1 - j] := lane_queue[0][SEGMENT_DEPTH - 2 - j];
      endif;
    endfor;
    undefine lane_queue[0][0];
    lane_queue[0][0].marker := true;
  else
    lane_queue[0][n].marker := true;
  endif;
  lane_queue_count[0] := n + 1;
end;

startstate
begin
  undefine is_request;
  undefine expected_seq;
  undefine burst_drop;
  undefine source_drop;
  undefine lane_queue;
  undefine walk_frame;
  undefine walk_head;
  undefine desc_queue;
  undefine request_queue;
  undefine aligner_desc;
  for c : chan_t do
    for f : frame_t do status[c][f] := F_NONE; endfor;
    for p : page_t do page[c][p] := PAGE_UNUSED; endfor;
    trusted[c] := false;
    sequence_known[c] := false;
    missed[c] := false;
    flush_below[c] := 0;
    after_skip[c] := false;
    burst_open[c] := false;
    produced[c] := 0;
    source_open[c] := false;
    next_frame[c] := 0;
    next_seq[c] := 0;
    committed[c] := 0;
    released[c] := 0;
    walk[c] := WAIT_SOB;
    walked_to[c] := 0;
  endfor;
  for l : link_t do
    link_state[l] := LINK_UP;
    lane_queue_count[l] := 0;
  endfor;
  cuts := 0;
  failures := 0;
  losses := 0;
  desc_count := 0;
  request_count := 0;
  aligner_busy := false;
end;

-- link and staging: a whole segment, committed, skipped or failed (link 1
-- never fails)

ruleset c : chan_t; p : pattern_t; sob : boolean; drop : boolean; ok : boolean do
  rule "link delivers a segment"
    link_state[link_of(c)] = LINK_UP
    & produced[c] < budget(c) & allowed(c, p, sob) & sob_allowed(c, sob) & drop_allowed(c, sob, drop)
    & (ok | (link_of(c) = 0 & failures < FAILURES))
    & staging_ready(c, sob, drop, ok)
  ==>
  var s : segment_t; skip : boolean;
  begin
    skip := filter_drops(c, sob, next_seq[c], drop);
    produce(c, p, sob, drop, s);
    look_up(s, skip);
    if skip & MUTANT != 17 then
      if ok then
        skip_segment(s);
      else
        failures := failures + 1;
        if MUTANT = 15 then expected_seq[c] := (s.seq + 1) % 4; endif;
        lose_fragments(s);
        untrust(c);
        note_loss(c);
      endif;
    else
      write_page(c);
      if ok then
        commit(s);
        commit_fragments(s);
      else
        failures := failures + 1;
        if MUTANT = 1 then commit(s); endif;
        if MUTANT = 11 then
          lane_queue[link_of(c)][lane_queue_count[link_of(c)]].marker := true;
          lane_queue_count[link_of(c)] := lane_queue_count[link_of(c)] + 1;
        endif;
        lose_fragments(s);
        untrust(c);
        note_loss(c);
      endif;
    endif;
  end;
end;

-- a header CRC failure or a full segment FIFO, so nothing reaches staging

ruleset c : chan_t; p : pattern_t; sob : boolean; drop : boolean do
  rule "link 0 passes over a segment"
    link_of(c) = 0 & link_state[0] = LINK_UP & losses < LOSSES
    & produced[c] < budget(c) & allowed(c, p, sob) & sob_allowed(c, sob) & drop_allowed(c, sob, drop)
  ==>
  var s : segment_t;
  begin
    losses := losses + 1;
    produce(c, p, sob, drop, s);
    lose_fragments(s);
    untrust(c);
    note_loss(c);
  end;
end;

-- link manager: cut link 0 between segments or inside one, whose header may
-- already have reached staging

rule "link 0 is cut between segments"
  link_state[0] = LINK_UP & cuts < CUTS & lane_queue_count[0] < SEGMENT_DEPTH
==>
begin
  cut_link0();
end;

ruleset c : chan_t; p : pattern_t; sob : boolean; drop : boolean; written : boolean do
  rule "link 0 is cut inside a segment"
    link_of(c) = 0 & link_state[0] = LINK_UP & cuts < CUTS
    & produced[c] < budget(c) & allowed(c, p, sob) & sob_allowed(c, sob) & drop_allowed(c, sob, drop)
    & lane_queue_count[0] < SEGMENT_DEPTH
    & (!written | filter_drops(c, sob, next_seq[c], drop) | page_free(c))
  ==>
  var s : segment_t; skip : boolean;
  begin
    skip := filter_drops(c, sob, next_seq[c], drop);
    produce(c, p, sob, drop, s);
    lose_fragments(s);
    if written then
      look_up(s, skip);
      if !skip then write_page(c); endif;
    endif;
    cut_link0();
  end;
end;

-- the ASIC keeps sending while the link is down, and those segments are lost

ruleset c : chan_t; p : pattern_t; sob : boolean; drop : boolean do
  rule "segment lost while the link is down"
    link_state[link_of(c)] != LINK_UP
    & produced[c] < budget(c) & allowed(c, p, sob) & sob_allowed(c, sob) & drop_allowed(c, sob, drop)
  ==>
  var s : segment_t;
  begin
    produce(c, p, sob, drop, s);
    lose_fragments(s);
    note_loss(c);
  end;
end;

rule "link 0 rejoins"
  link_state[0] = LINK_REJOIN
==>
begin
  link_state[0] := LINK_UP;
end;

-- lane: the head of either link's queue, while a segment's descriptors fit

ruleset l : link_t do
  rule "lane takes a segment or marker"
    lane_queue_count[l] > 0 & request_count < REQUEST_DEPTH
    & (desc_count = 0 | (MUTANT = 12 & desc_count < DESC_DEPTH))
  ==>
  var d : segment_desc_t; k : 0..SEGMENT_DEPTH-1;
  begin
    if MUTANT = 10 then k := lane_queue_count[l] - 1; else k := 0; endif;
    d := lane_queue[l][k];
    for i : 0..SEGMENT_DEPTH-2 do
      if i >= k then lane_queue[l][i] := lane_queue[l][i + 1]; endif;
    endfor;
    lane_queue_count[l] := lane_queue_count[l] - 1;
    undefine lane_queue[l][lane_queue_count[l]];
    if d.marker then
      take_marker(l);
    elsif d.gap_only then
      take_gap_only(d);
    else
      walk_segment(d);
    endif;
    for c : chan_t do
      if link_of(c) = l then settle(c); endif;
    endfor;
  end;
end;

-- aligner

rule "aligner takes a descriptor"
  desc_count > 0 & (!aligner_busy | (!ALIGNER_IN_ORDER_RELEASE & !desc_queue[0].deliver))
==>
var d : frame_desc_t;
begin
  d := desc_queue[0];
  for i : 0..DESC_DEPTH-2 do desc_queue[i] := desc_queue[i + 1]; endfor;
  desc_count := desc_count - 1;
  undefine desc_queue[desc_count];
  if d.deliver then
    aligner_busy := true;
    aligner_desc := d;
  else
    release(d.channel, d.release_to);
  endif;
end;

rule "aligner completes a record"
  aligner_busy
==>
begin
  for p : page_t do
    if p >= aligner_desc.head & p <= aligner_desc.tail then
      assert page[aligner_desc.channel][p] = PAGE_HELD "page used while it is not held";
    endif;
  endfor;
  output(aligner_desc.channel, aligner_desc.frame, false);
  if MUTANT != 3 then
    release(aligner_desc.channel, aligner_desc.release_to);
  endif;
  aligner_busy := false;
  undefine aligner_desc;
end;

-- merge: a request may go ahead of any record

rule "merge sends a request"
  request_count > 0
==>
var r : item_t; k : 0..REQUEST_DEPTH-1;
begin
  if MUTANT = 4 then k := request_count - 1; else k := 0; endif;
  r := request_queue[k];
  if MUTANT != 9 then
    for i : 0..REQUEST_DEPTH-2 do
      if i >= k then request_queue[i] := request_queue[i + 1]; endif;
    endfor;
    request_count := request_count - 1;
    undefine request_queue[request_count];
  endif;
  output(r.channel, r.frame, true);
end;

rule "finished"
  quiet()
==>
begin
end;

-- properties

-- link 1 never fails, so this also requires all of its frames
invariant "every committed frame is delivered"
  quiet() ->
  forall c : chan_t do
    forall f : frame_t do status[c][f] != F_DELIVERABLE & status[c][f] != F_OPEN end
  end;

-- an open frame keeps its pages until its channel's next segment or a cut
invariant "every walked page is freed"
  quiet() ->
  forall c : chan_t do
    forall p : page_t do
      p < committed[c] & !(walk[c] = IN_FRAME & p >= walk_head[c]) -> page[c][p] = PAGE_FREED
    end
  end;

-- a gap, a cut or a passed start of burst closes the frames before it
invariant "an open frame outlived its flush"
  quiet() ->
  forall c : chan_t do walk[c] = IN_FRAME -> walk_frame[c] >= flush_below[c] end;

-- reachability probes: run with PROBE set to k, probe k must fail

invariant "probe 1: a request overtakes data of its channel"
  PROBE != 1 |
  !exists c : chan_t do exists f : frame_t do exists g : frame_t do
    f < g & status[c][f] = F_DELIVERABLE & status[c][g] = F_DONE
    & !is_request[c][f] & is_request[c][g]
  end end end;

invariant "probe 2: a committed segment waits ahead of the marker"
  PROBE != 2 |
  !(lane_queue_count[0] = 2 & !lane_queue[0][0].marker & lane_queue[0][1].marker);

invariant "probe 3: the marker flushes an open frame"
  PROBE != 3 |
  !(lane_queue_count[0] > 0 & lane_queue[0][0].marker
    & exists c : chan_t do link_of(c) = 0 & walk[c] = IN_FRAME end);

invariant "probe 4: a walk restarts after the rejoin"
  PROBE != 4 |
  !(cuts = 1 & link_state[0] = LINK_UP
    & exists c : chan_t do link_of(c) = 0 & walk[c] != WAIT_SOB end);

invariant "probe 12: a frame stays open behind a skip without a gap"
  PROBE != 12 |
  !(quiet() & exists c : chan_t do walk[c] = IN_FRAME & after_skip[c] end);
