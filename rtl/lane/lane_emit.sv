module lane_emit
  import splitter_pkg::*;
  import lane_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_reset,

  input  beat_t                  token_in,
  input  slot_t [SLOTS-1:0]      slots_in,
  input  last_t                  last_in,
  input  slot_t                  back_header_in,
  input  last_t                  back_frame_in,
  input  logic                   parked_in,
  input  logic                   at_limit_in,
  input  logic [POS_BITS-1:0]    carry_in,
  input  logic                   continuing_resolves_in,
  input  logic [15:0]            continuing_hcs_in,
  input  logic [15:0]            continuing_hcs_tree_in,
  input  logic                   continuing_ends_in,
  input  logic [31:0]            continuing_fcs_in,
  input  logic [1:0][7:0]        lo_bytes_in,

  output logic                   desc_valid,
  output frame_desc_t            desc,
  output logic [2:0]             request_valid,
  output request_desc_t [2:0]    request,
  output logic                   row_link,
  output logic [2:0]             row_channel,
  output logic [SOURCES-1:0]     row_events,
  output outcome_t [SOURCES-1:0] row_outcome,
  output logic [1:0]             row_flush,
  output logic [SID_BITS-1:0]    row_carried_sid,
  output logic [POS_BITS-1:0]    row_carried_start,
  output logic [SLOTS-1:0][SID_BITS-1:0] row_slot_sid,
  output logic [SLOTS-1:0][POS_BITS-1:0] row_slot_start,
  output logic [SID_BITS-1:0]    row_open_sid,
  output logic [POS_BITS-1:0]    row_open_start,
  output logic                   flush_complete
);

  // event sources of one beat, in stream order
  localparam int PARTIAL_FIRST = 0;
  localparam int CARRIED       = 1;
  localparam int SLOT_EVENTS   = 4;
  localparam int PARTIAL_LAST  = 10;

  typedef struct packed {
    logic                walking;
    logic                open;
    logic                skip;
    logic                parked;
    logic                data;
    logic                header_event;
    outcome_t            header_outcome;
    logic                header_skips;
    logic                header_stops;
    logic [POS_BITS-1:0] start;
    logic [10:0]         len;
    logic [7:0]          elen;
    logic                ehdr_on;
    logic [SID_BITS-1:0] sid;
    logic                request;
    logic                bytes;
    logic [15:0]         amount;
    logic [SID_BITS-1:0] request_sid;
    logic [1:0]          missing;
    logic [POS_BITS-1:0] walked_end;
    logic [SID_BITS-1:0] last_sid;
  } walk_state_t;

  // outcome of a header whose check sequence has just been compared
  typedef struct packed {
    logic     request_event;
    outcome_t request_outcome;
    logic     request_out;
    logic     kind_event;
    outcome_t kind_outcome;
    logic     skip;
    logic     stop;
  } verdict_t;

  // what a header does once its check sequence has passed
  typedef struct packed {
    logic     event_due;
    outcome_t outcome;
    logic     skip;
    logic     stop;
  } passed_t;

  function automatic passed_t passed(input frame_kind_t kind, input logic ends_burst);
    passed_t result;
    result = '0;
    case (kind)
      KIND_REQUEST, KIND_QUEUE_DEPTH: result.skip = 1'b1;
      KIND_CONCAT: begin
        result.event_due = 1'b1;
        result.outcome   = OUTCOME_CONCAT;
        result.skip      = 1'b1;
      end
      KIND_LENGTH, KIND_UNSUPPORTED: begin
        result.event_due = 1'b1;
        if (kind == KIND_LENGTH) result.outcome = OUTCOME_LENGTH;
        else                     result.outcome = OUTCOME_UNSUPPORTED;
        result.skip      = !ends_burst;
        result.stop      = ends_burst;
      end
      default: ;
    endcase
    return result;
  endfunction

  function automatic verdict_t judge(input frame_kind_t kind, input logic ends_burst, input logic hcs_ok,
                                     input logic carries_request, input logic enable);
    verdict_t verdict;
    passed_t  result;
    verdict = '0;
    result  = passed(kind, ends_burst);
    if (kind == KIND_UNTRUSTED) begin
      verdict.kind_event   = 1'b1;
      verdict.kind_outcome = OUTCOME_UNSUPPORTED;
      verdict.stop         = 1'b1;
    end else if (!hcs_ok) begin
      verdict.kind_event   = 1'b1;
      verdict.kind_outcome = OUTCOME_HCS_ERROR;
      verdict.stop         = 1'b1;
    end else begin
      verdict.request_event   = carries_request;
      if (enable) verdict.request_outcome = OUTCOME_REQUEST;
      else        verdict.request_outcome = OUTCOME_DISABLED;
      verdict.request_out     = carries_request && enable;
      verdict.kind_event      = result.event_due;
      verdict.kind_outcome    = result.outcome;
      verdict.skip            = result.skip;
      verdict.stop            = result.stop;
    end
    return verdict;
  endfunction

  // ---- what the starts of the beat do, before the channel's state is known
  beat_t               token_1;
  slot_t [SLOTS-1:0]   slots_1;
  last_t               last_1;
  // lint: the check result, place and origin of the header carried in are not read here
  /* verilator lint_off UNUSEDSIGNAL */
  slot_t               back_1;
  last_t               back_frame_1;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                parked_1, at_limit_1;
  logic [POS_BITS-1:0] carry_1;
  logic                continuing_resolves_1, continuing_hcs_ok_1, continuing_ends_1, crc_ok_1;
  logic [1:0][7:0]     lo_bytes_1;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) token_1 <= '0;
    else            token_1 <= token_in;
  end

  always_ff @(posedge core_clk) begin
    slots_1               <= slots_in;
    last_1                <= last_in;
    back_1                <= back_header_in;
    back_frame_1          <= back_frame_in;
    parked_1              <= parked_in;
    at_limit_1            <= at_limit_in;
    carry_1               <= carry_in;
    continuing_resolves_1 <= continuing_resolves_in;
    continuing_hcs_ok_1   <= continuing_hcs_in == continuing_hcs_tree_in;
    continuing_ends_1     <= continuing_ends_in;
    crc_ok_1              <= continuing_fcs_in == '0;
    lo_bytes_1            <= lo_bytes_in;
  end

  verdict_t [SLOTS-1:0]      verdict_1;
  logic [SLOTS-1:0]          counts_1, fails_1;
  logic [1:0]                last_number_1;
  logic                      any_slot_1;

  for (genvar number = 0; number < SLOTS; number++) begin : g_slot
    assign verdict_1[number] = (slots_1[number].resolves || slots_1[number].kind == KIND_UNTRUSTED)
                             ? judge(slots_1[number].kind, slots_1[number].ends_burst, slots_1[number].hcs_ok,
                                     slots_1[number].request, token_1.enable)
                             : '0;
    // the stop and the request of a start, from flags formed a stage early, so the starts
    // after it and the packing of the requests do not wait for the verdict
    assign fails_1[number]   = slots_1[number].present && slots_1[number].judged
                            && (slots_1[number].stops || !slots_1[number].hcs_ok);
  end

  // a start counts only while no earlier start of the beat stopped the walk
  assign counts_1[0]   = slots_1[0].present;
  assign counts_1[1]   = slots_1[1].present && !fails_1[0];
  assign counts_1[2]   = slots_1[2].present && !fails_1[0] && !fails_1[1];
  assign any_slot_1    = |{slots_1[2].present, slots_1[1].present, slots_1[0].present};
  assign last_number_1 = slots_1[2].present ? 2'd2 : slots_1[1].present ? 2'd1 : 2'd0;

  typedef struct packed {
    logic                present;
    logic                stops;
    logic                open;
    logic                skip;
    logic                data;
    logic                header_event;
    outcome_t            header_outcome;
    logic                header_skips;
    logic                header_stops;
    logic                request;
    logic                bytes;
    logic [15:0]         amount;
    logic [SID_BITS-1:0] request_sid;
    logic [1:0]          missing;
  } plan_t;

  plan_t                    plan_1;
  passed_t                  last_passed_1;
  logic [SLOTS-1:0]         slot_asks_1;
  logic [2*SLOTS-1:0]       slot_events_1;
  outcome_t [2*SLOTS-1:0]   slot_outcomes_1;

  always_comb begin
    plan_1             = '0;
    plan_1.present     = any_slot_1;
    plan_1.stops       = |fails_1;
    plan_1.open        = !parked_1 && !at_limit_1 && !(|fails_1);
    plan_1.skip        = verdict_1[last_number_1].skip;
    // what the last start's header will do when its hcs passes in a later beat
    last_passed_1         = passed(slots_1[last_number_1].kind, slots_1[last_number_1].ends_burst);
    plan_1.data           = slots_1[last_number_1].kind == KIND_DATA;
    plan_1.header_event   = last_passed_1.event_due;
    plan_1.header_outcome = last_passed_1.outcome;
    plan_1.header_skips   = last_passed_1.skip;
    plan_1.header_stops   = last_passed_1.stop;
    plan_1.request     = slots_1[last_number_1].request;
    plan_1.bytes       = slots_1[last_number_1].bytes;
    plan_1.amount      = slots_1[last_number_1].amount;
    plan_1.request_sid = slots_1[last_number_1].request_sid;
    plan_1.missing     = slots_1[last_number_1].missing;
  end

  for (genvar number = 0; number < SLOTS; number++) begin : g_slot_events
    assign slot_asks_1[number]         = counts_1[number] && slots_1[number].judged && slots_1[number].asks
                                      && slots_1[number].hcs_ok && token_1.enable;
    assign slot_events_1[2 * number]   = counts_1[number] && verdict_1[number].request_event;
    assign slot_events_1[2 * number + 1] = counts_1[number] && verdict_1[number].kind_event;
    assign slot_outcomes_1[2 * number]   = verdict_1[number].request_outcome;
    assign slot_outcomes_1[2 * number + 1] = verdict_1[number].kind_outcome;
  end

  // the slot requests packed from place 0, so the beat's requests leave from Z2
  request_desc_t [SLOTS-1:0] slot_request_1;
  logic [2:0]                slot_packed_valid_1;
  request_desc_t [2:0]       slot_packed_1;

  for (genvar number = 0; number < SLOTS; number++) begin : g_slot_request
    assign slot_request_1[number] = {token_1.link, token_1.channel, slots_1[number].bytes,
                                     slots_1[number].request_sid, slots_1[number].amount};
  end

  always_comb begin
    slot_packed_valid_1 = {&slot_asks_1, (slot_asks_1[0] && slot_asks_1[1]) || (slot_asks_1[0] && slot_asks_1[2])
                                         || (slot_asks_1[1] && slot_asks_1[2]), |slot_asks_1};
    if (slot_asks_1[0])      slot_packed_1[0] = slot_request_1[0];
    else if (slot_asks_1[1]) slot_packed_1[0] = slot_request_1[1];
    else                     slot_packed_1[0] = slot_request_1[2];
    if (slot_asks_1[0] && slot_asks_1[1]) slot_packed_1[1] = slot_request_1[1];
    else                                  slot_packed_1[1] = slot_request_1[2];
    slot_packed_1[2] = slot_request_1[2];
  end

  // ---- the channel's state (own context, same read and write rule as the walk)
  beat_t                     token;
  plan_t                     plan;
  last_t                     last;
  logic [2:0]                slot_packed_valid;
  request_desc_t [2:0]       slot_packed;
  logic [2*SLOTS-1:0]        slot_events;
  outcome_t [2*SLOTS-1:0]    slot_outcomes;
  logic [POS_BITS-1:0]       carry;
  logic                      continuing_resolves, continuing_hcs_ok, continuing_ends, crc_ok;
  logic [1:0][7:0]           lo_bytes;
  logic [POS_BITS-1:0]       walked_to;
  logic                      restart, burst_end, segment_end, parks, carried_ready;
  logic [SLOTS-1:0][3:0]     slot_index;
  logic [SLOTS-1:0]          slot_early;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) token <= '0;
    else            token <= token_1;
  end

  always_ff @(posedge core_clk) begin
    plan                <= plan_1;
    last                <= last_1;
    slot_packed_valid   <= slot_packed_valid_1;
    slot_packed         <= slot_packed_1;
    slot_events         <= slot_events_1;
    slot_outcomes       <= slot_outcomes_1;
    carry               <= carry_1;
    continuing_resolves <= continuing_resolves_1;
    continuing_hcs_ok   <= continuing_hcs_ok_1;
    continuing_ends     <= continuing_ends_1;
    crc_ok              <= crc_ok_1;
    lo_bytes            <= lo_bytes_1;
    walked_to           <= {token_1.beat, 4'd0} + POS_BITS'(token_1.hi);
    restart             <= token_1.valid && token_1.first && (token_1.sob || token_1.gap);
    burst_end           <= token_1.valid && token_1.last && token_1.eob;
    segment_end         <= token_1.valid && token_1.last;
    parks               <= token_1.valid && parked_1;
    carried_ready       <= token_1.valid && !(token_1.first && (token_1.sob || token_1.gap)) && token_1.enable
                        && continuing_resolves_1 && continuing_hcs_ok_1;
    for (int number = 0; number < SLOTS; number++) begin
      slot_index[number] <= slots_1[number].index;
      slot_early[number] <= slots_1[number].early;
    end
  end

  walk_state_t         state_store [CONTEXTS];
  logic [CONTEXTS-1:0] known;
  walk_state_t         state_q;
  walk_state_t         stored;
  logic [3:0]          read_index;

  logic                flushing;
  beat_t               token_3;
  logic                flush_link;
  logic [2:0]          flush_index;

  // registered write; a read of the entry being written takes the registered value. The
  // read address and that choice are registers of their own, formed a cycle early.
  walk_state_t pending_state;
  logic [3:0]  pending_index;
  logic        pending_write, read_pending;
  logic        flushing_next, flush_link_next;
  logic [2:0]  flush_index_next;
  logic [3:0]  read_index_next, pending_index_next;
  logic        pending_write_next;

  assign flushing_next      = token_3.marker || (flushing && flush_index != 3'd7);
  assign flush_link_next    = token_3.marker ? token_3.link : flush_link;
  assign flush_index_next   = token_3.marker ? 3'd0 : flushing ? flush_index + 1'b1 : flush_index;
  assign read_index_next    = flushing_next ? {flush_link_next, flush_index_next} : context_index(token_in);
  assign pending_write_next = (token.valid && token.last) || flushing;
  assign pending_index_next = flushing ? read_index : context_index(token);

  always_ff @(posedge core_clk) begin
    read_index   <= read_index_next;
    read_pending <= pending_write_next && pending_index_next == read_index_next;
  end

  assign stored = read_pending ? pending_state : state_store[read_index];

  // how the state of the beat about to enter is loaded, decided a cycle early: from the
  // store, from this beat's state, or opened by a header carried in from before the beat
  logic load_store, load_known, keeps_state, opens_from_state;
  logic load_store_next;

  assign load_store_next = token_in.first
                        && !(token_1.valid && token_1.last && context_index(token_1) == context_index(token_in));

  always_ff @(posedge core_clk) begin
    load_store       <= load_store_next;
    load_known       <= known[context_index(token_in)]
                     || (token.valid && token.last && context_index(token) == context_index(token_in));
    keeps_state      <= !load_store_next && !back_header_in.present;
    opens_from_state <= !load_store_next && back_header_in.present;
  end

  // one beat; each condition comes from the state as it enters and the registered plan,
  // so the state update stays a few levels deep
  walk_state_t            entry, s;
  logic [SOURCES-1:0]     events;
  outcome_t [SOURCES-1:0] outcomes;
  logic                   slots_go;
  request_desc_t          carried_request;
  logic                   deliver, needed;
  frame_desc_t            delivered;
  // lint: the carried frame's request is asked by carried_ask, so the verdict's request_out is not read
  /* verilator lint_off UNUSEDSIGNAL */
  verdict_t               verdict;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                   walking_0, open_0, skip_0, parked_0;
  logic                   continuing, judged, stopped, walking_1, ended, walking_2, slots_apply;
  logic                   open_end, skip_end;
  logic                   changed, filling, back_applied;

  // sid bytes missing at the end of an earlier segment come first in this one; a header
  // carried in from before the beat has had its missing bytes counted in this segment
  assign filling = token.valid && token.head && !back_applied && entry.missing != 2'd0;

  always_ff @(posedge core_clk) back_applied <= token_1.valid && back_1.present;

  assign entry = state_q;

  // rules 7 and 8 at the first beat
  assign walking_0 = restart ? token.sob : entry.walking;
  assign open_0    = !restart && entry.open;
  assign skip_0    = !restart && entry.skip;
  assign parked_0  = !restart && entry.parked;

  // the frame carried in from earlier beats
  assign continuing  = token.valid && walking_0 && open_0 && !parked_0;
  assign judged      = continuing && !skip_0 && continuing_resolves;
  always_comb begin
    verdict                 = '0;
    verdict.request_event   = judged && continuing_hcs_ok && entry.request;
    if (token.enable) verdict.request_outcome = OUTCOME_REQUEST;
    else              verdict.request_outcome = OUTCOME_DISABLED;
    verdict.kind_event      = judged && (!continuing_hcs_ok || entry.header_event);
    if (continuing_hcs_ok) verdict.kind_outcome = entry.header_outcome;
    else                   verdict.kind_outcome = OUTCOME_HCS_ERROR;
    verdict.skip            = judged && continuing_hcs_ok && entry.header_skips;
    verdict.stop            = judged && (!continuing_hcs_ok || entry.header_stops);
  end
  assign stopped     = verdict.stop;
  assign walking_1   = walking_0 && !stopped;
  assign ended       = continuing && walking_1 && continuing_ends;
  assign deliver     = ended && !skip_0 && entry.data && crc_ok && token.enable;

  // frames starting in this beat
  assign walking_2   = walking_1 && !(token.valid && plan.stops);
  assign slots_apply = token.valid && walking_1 && !plan.stops && !parks && plan.present;

  // the state is formed as if the carried frame went on, and closed afterwards when its
  // header stopped the walk, to keep the stop decision off the field selects
  logic going, going_slots, going_ends;

  assign going       = walking_0 && !(token.valid && plan.stops);
  assign going_slots = token.valid && walking_0 && !plan.stops && !parks && plan.present;
  assign going_ends  = continuing && continuing_ends;

  always_comb begin
    s = entry;

    s.walking = going && !burst_end;
    if (!going) begin
      s.open   = 1'b0;
      s.skip   = 1'b0;
      s.parked = 1'b0;
    end else if (parks) begin
      s.open   = 1'b1;
      s.skip   = 1'b0;
      s.parked  = 1'b1;
      s.missing = 2'd0;
      s.start   = carry;
    end else if (going_slots) begin
      s.open           = plan.open;
      s.skip           = plan.skip;
      s.parked         = 1'b0;
      s.data           = plan.data;
      s.header_event   = plan.header_event;
      s.header_outcome = plan.header_outcome;
      s.header_skips   = plan.header_skips;
      s.header_stops   = plan.header_stops;
      s.request        = plan.request;
      s.bytes          = plan.bytes;
      s.amount         = plan.amount;
      s.request_sid    = plan.request_sid;
      s.missing        = plan.missing;
      s.start          = last.start;
      s.sid            = last.early ? entry.last_sid : token.sid;
      s.len            = last.len;
      s.elen           = last.elen;
      s.ehdr_on        = last.ehdr_on;
    end else begin
      s.open   = open_0 && !going_ends;
      s.skip   = skip_0 || verdict.skip;
      s.parked = parked_0;
    end
    if (stopped) begin
      s.walking = 1'b0;
      s.open    = 1'b0;
      s.skip    = 1'b0;
      s.parked  = 1'b0;
    end
    open_end = s.open;
    skip_end = s.skip;
    if (burst_end) s.open = 1'b0;

    // piggybacked sid bytes that fell beyond the previous segment, kept when the frame's
    // header goes on past this beat
    if (filling && !going_slots) begin
      if (entry.missing == 2'd2) s.request_sid = {lo_bytes[0][5:0], lo_bytes[1]};
      else                       s.request_sid[7:0] = lo_bytes[0];
      s.missing = 2'd0;
    end

    if (segment_end) begin
      s.walked_end = walked_to;
      s.last_sid   = token.sid;
    end

    // staging may be freed up to the first byte an open frame still needs
    changed = slots_apply || (walking_2 && parks) || (token.valid && back_applied && walking_0);
    needed  = s.walking && s.open && !s.skip && (s.parked || s.data);
  end

  always_comb begin
    events   = '0;
    outcomes = '0;
    events[PARTIAL_FIRST]   = restart && entry.walking && entry.open && !entry.skip;
    outcomes[PARTIAL_FIRST] = OUTCOME_PARTIAL;
    events[CARRIED]         = verdict.request_event;
    outcomes[CARRIED]       = verdict.request_outcome;
    events[CARRIED + 1]     = verdict.kind_event;
    outcomes[CARRIED + 1]   = verdict.kind_outcome;
    events[CARRIED + 2]     = ended && !skip_0 && entry.data;
    if (!crc_ok)            outcomes[CARRIED + 2] = OUTCOME_CRC_ERROR;
    else if (!token.enable) outcomes[CARRIED + 2] = OUTCOME_DISABLED;
    else                    outcomes[CARRIED + 2] = OUTCOME_DELIVERED;
    events[PARTIAL_LAST - 1:SLOT_EVENTS]   = (token.valid && walking_1) ? slot_events : '0;
    outcomes[PARTIAL_LAST - 1:SLOT_EVENTS] = slot_outcomes;
    events[PARTIAL_LAST]    = burst_end && walking_2 && open_end && !skip_end;
    outcomes[PARTIAL_LAST]  = OUTCOME_PARTIAL;
  end

  // the carried frame's request is the request verdict, with the terms that do not come from
  // the channel's state taken a stage early. It selects every request bit, so it is kept two
  // levels from the state instead of behind the verdict.
  (* keep *) logic carried_ask;

  assign carried_ask = carried_ready && entry.walking && entry.open && !entry.parked && !entry.skip && entry.request;

  always_comb begin
    // the carried request's sid may have just been completed from this beat's first bytes
    carried_request = {token.link, token.channel, entry.bytes,
                       !filling ? entry.request_sid
                     : entry.missing == 2'd2 ? {lo_bytes[0][5:0], lo_bytes[1]} : {entry.request_sid[13:8], lo_bytes[0]},
                       entry.amount};
    slots_go        = token.valid && walking_1;
  end

  // requests in stream order from place 0, the carried frame's first; at most three a beat,
  // as every header is six bytes or more
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset)       request_valid <= '0;
    else if (carried_ask) request_valid <= {slots_go && slot_packed_valid[1], slots_go && slot_packed_valid[0], 1'b1};
    else                  request_valid <= slots_go ? slot_packed_valid : 3'b000;
  end

  always_ff @(posedge core_clk) begin
    if (carried_ask) request <= {slot_packed[1], slot_packed[0], carried_request};
    else             request <= slot_packed;
  end

  always_comb begin
    delivered            = '0;
    delivered.kind       = DESC_DELIVER;
    delivered.link       = token.link;
    delivered.channel    = token.channel;
    delivered.start      = entry.start;
    delivered.len        = entry.len;
    delivered.elen       = entry.elen;
    delivered.ehdr_on    = entry.ehdr_on;
    delivered.sid        = entry.sid;
  end

  // state for the next beat; a channel not seen since reset starts from its segment
  walk_state_t fresh, other, opened, next_state;

  always_comb begin
    fresh            = '0;
    fresh.walked_end = {token_1.beat, token_1.lo};
  end

  assign other = load_known ? stored : fresh;

  // a header carried in from the six bytes before the beat opens its frame as the beat
  // enters, as if it had been a slot of the beat before. Its fields are chosen before the
  // beat's own state, so that state passes one select only.
  passed_t back_passed_1;
  logic    back_untrusted_1;

  assign back_passed_1    = passed(back_1.kind, back_1.ends_burst);
  assign back_untrusted_1 = back_1.kind == KIND_UNTRUSTED;

  always_comb begin
    opened = other;
    if (back_1.present) begin
      opened.open           = 1'b1;
      opened.skip           = 1'b0;
      opened.parked         = 1'b0;
      opened.data           = back_1.kind == KIND_DATA;
      opened.header_event   = back_untrusted_1 || back_passed_1.event_due;
      opened.header_outcome = back_untrusted_1 ? OUTCOME_UNSUPPORTED : back_passed_1.outcome;
      opened.header_skips   = !back_untrusted_1 && back_passed_1.skip;
      opened.header_stops   = back_untrusted_1 || back_passed_1.stop;
      opened.request        = !back_untrusted_1 && back_1.request;
      opened.bytes          = back_1.bytes;
      opened.amount         = back_1.amount;
      opened.request_sid    = back_1.request_sid;
      opened.missing        = back_1.missing;
      opened.start          = back_frame_1.start;
      opened.sid            = other.last_sid;
      opened.len            = back_frame_1.len;
      opened.elen           = back_frame_1.elen;
      opened.ehdr_on        = back_frame_1.ehdr_on;
    end

    next_state            = keeps_state ? s : opened;
    next_state.walking    = load_store ? other.walking : s.walking;
    next_state.walked_end = load_store ? other.walked_end : s.walked_end;
    next_state.last_sid   = load_store ? other.last_sid : s.last_sid;
    if (opens_from_state) next_state.sid = s.last_sid;
  end

  always_ff @(posedge core_clk) state_q <= next_state;

  // ---- releases (own context of two flags, same read and write rule)
  logic                  needed_3, changed_3, deliver_3, segment_end_3;
  logic [POS_BITS-1:0]   start_3, walked_3;
  frame_desc_t           delivered_3;
  logic [CONTEXTS-1:0]   released_store, clean_store;
  logic                  released_q, clean_q, released_next, clean_next, release_now, bypass_3;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      token_3 <= '0;
    end else begin
      token_3 <= token;
    end
  end

  always_ff @(posedge core_clk) begin
    needed_3      <= needed;
    changed_3     <= changed;
    deliver_3     <= deliver;
    segment_end_3 <= segment_end;
    start_3       <= s.start;
    walked_3      <= walked_to;
    delivered_3   <= delivered;
  end

  // a release is owed at the end of a segment unless the last one already stopped at
  // the frame that is still open
  assign release_now   = segment_end_3 && !deliver_3 && !(needed_3 && released_q && !changed_3);
  assign released_next = (segment_end_3 || deliver_3) ? needed_3 : !changed_3 && released_q;
  assign clean_next    = segment_end_3 ? !needed_3 : clean_q;
  always_ff @(posedge core_clk) begin
    bypass_3 <= !(token_1.first
                  && !(token.valid && token.last && context_index(token) == context_index(token_1)));
  end

  always_ff @(posedge core_clk) begin
    if (!bypass_3) begin
      released_q <= released_store[context_index(token)];
      clean_q    <= clean_store[context_index(token)];
    end else begin
      released_q <= released_next;
      clean_q    <= clean_next;
    end
  end

  // link flush: one channel a cycle
  walk_state_t cleared;
  logic        flush_partial, flush_release, flush_last;

  always_comb begin
    cleared          = stored;
    cleared.walking  = 1'b0;
    cleared.open     = 1'b0;
    cleared.skip     = 1'b0;
    cleared.parked   = 1'b0;
  end

  assign flush_partial = flushing && known[read_index] && stored.walking && stored.open && !stored.skip;
  assign flush_release = flushing && known[read_index] && !clean_store[read_index];
  assign flush_last    = flushing && flush_index == 3'd7;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) pending_write <= 1'b0;
    else            pending_write <= pending_write_next;
  end

  always_ff @(posedge core_clk) begin
    pending_index <= pending_index_next;
    pending_state <= flushing ? cleared : s;
    if (pending_write) state_store[pending_index] <= pending_state;
  end

  // the flush starts once the marker has passed the release stage, so every flag of its
  // link is written back
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      known          <= '0;
      released_store <= '0;
      clean_store    <= '1;
      flushing       <= 1'b0;
      flush_link     <= 1'b0;
      flush_index    <= '0;
    end else begin
      if (token.valid && token.last) known[context_index(token)] <= 1'b1;
      if (token_3.valid && token_3.last) begin
        released_store[context_index(token_3)] <= released_next;
        clean_store[context_index(token_3)]    <= clean_next;
      end
      if (flushing) begin
        released_store[read_index] <= 1'b0;
        clean_store[read_index]    <= 1'b1;
      end
      if (token_3.marker) begin
        flushing    <= 1'b1;
        flush_link  <= token_3.link;
        flush_index <= '0;
      end else if (flushing) begin
        flush_index <= flush_index + 1'b1;
        if (flush_last) flushing <= 1'b0;
      end
    end
  end

  // outputs: descriptors, and rows of outcomes; the end of a flush goes out as a row of its
  // own, so flush_done leaves behind the link's last outcomes
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      desc_valid     <= 1'b0;
      flush_complete <= 1'b0;
    end else begin
      desc_valid     <= deliver_3 || release_now || flush_release;
      flush_complete <= flush_last;
    end
  end

  always_ff @(posedge core_clk) begin
    if (flushing) begin
      desc            <= '0;
      desc.kind       <= DESC_RELEASE;
      desc.link       <= flush_link;
      desc.channel    <= flush_index;
      desc.release_to <= stored.walked_end;
    end else if (deliver_3) begin
      desc            <= delivered_3;
      desc.release_to <= needed_3 ? start_3 : walked_3;
    end else begin
      desc            <= '0;
      desc.kind       <= DESC_RELEASE;
      desc.link       <= token_3.link;
      desc.channel    <= token_3.channel;
      desc.release_to <= needed_3 ? start_3 : walked_3;
    end
    if (flushing) begin
      row_link        <= flush_link;
      row_channel     <= flush_index;
      row_events      <= SOURCES'(flush_partial);
      row_outcome     <= '0;
      row_outcome[0]  <= OUTCOME_PARTIAL;
      row_flush       <= flush_last ? (flush_link ? 2'b10 : 2'b01) : 2'b00;
    end else begin
      row_link    <= token.link;
      row_channel <= token.channel;
      row_events  <= events;
      row_outcome <= outcomes;
      row_flush   <= 2'b00;
    end
  end

  // sid and fc position of each source's frame, for the error capture. A parked start
  // still holds the sid of the frame before it, and it lies in the channel's last segment.
  always_ff @(posedge core_clk) begin
    if (flushing) begin
      row_carried_sid   <= stored.parked ? stored.last_sid : stored.sid;
      row_carried_start <= stored.start;
    end else begin
      row_carried_sid   <= entry.parked ? entry.last_sid : entry.sid;
      row_carried_start <= entry.start;
    end
    for (int number = 0; number < SLOTS; number++) begin
      row_slot_sid[number]   <= slot_early[number] ? entry.last_sid : token.sid;
      row_slot_start[number] <= {token.beat, slot_index[number]};
    end
  end

  // the frame open at the end of the row's beat is the one in the state written back with it
  assign row_open_sid   = pending_state.parked ? pending_state.last_sid : pending_state.sid;
  assign row_open_start = pending_state.start;

endmodule
