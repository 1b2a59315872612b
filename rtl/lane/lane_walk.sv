module lane_walk
  import splitter_pkg::*;
  import lane_pkg::*;
(
  input  logic                                  core_clk,
  input  logic                                  core_reset,

  input  beat_t                                 token_ahead,
  input  beat_t                                 token_in,
  input  logic [WINDOW-1:0][7:0]                window_in,
  input  logic [WINDOW-1:0]                     present_in,
  input  logic [BACK-1:0][7:0]                  back_in,
  input  logic [BACK-1:0]                       back_present_in,
  input  logic [BEAT_BYTES-1:0]                 startable_in,
  input  logic [BEAT_BYTES-1:0][BEAT_BYTES-1:0] second_in,
  input  logic [BEAT_BYTES-1:0][BEAT_BYTES-1:0] third_in,
  input  logic [BEAT_BYTES-1:0][POS_BITS-1:0]   carry_in,
  input  logic [BEAT_BYTES-1:0][BEAT_BYTES-1:0] carry_spot_in,
  input  logic [BEAT_BYTES-1:0]                 carry_near_in,
  input  logic [BEAT_BYTES-1:0]                 carry_at_limit_in,
  input  logic [BEAT_BYTES-1:0]                 carry_parked_in,
  input  logic [BEAT_BYTES-1:0][BACK-1:0]       carry_back_in,
  input  logic                                  converted_in,
  input  logic [BACK-1:0]                       back_startable_in,
  input  logic [BACK-1:0][POS_BITS-1:0]         back_position_in,
  input  logic [BACK-1:0][BEAT_BYTES-1:0]       back_spot_in,
  input  logic [BACK-1:0]                       back_near_in,
  input  logic                                  load_own,
  input  logic                                  load_store,
  input  logic                                  load_start,

  output beat_t                                 token,
  output logic [SLOTS-1:0][BEAT_BYTES-1:0]      slot,
  output logic [BACK-1:0]                       back_slot,
  output logic                                  parked,
  output logic                                  at_limit,
  output logic [ENDS-1:0]                       end_spot,
  output logic [POS_BITS-1:0]                   carry_out,
  output logic [WINDOW-1:0][7:0]                window,
  output logic [WINDOW-1:0]                     present,
  output logic [BACK-1:0][7:0]                  back,
  output logic [BACK-1:0]                       back_present
);

  logic [BEAT_BYTES-1:0]                 startable;
  logic [BEAT_BYTES-1:0][BEAT_BYTES-1:0] second, third;
  logic [BEAT_BYTES-1:0][POS_BITS-1:0]   carry_table;
  logic [BEAT_BYTES-1:0][BEAT_BYTES-1:0] spot_table;
  logic [BEAT_BYTES-1:0]                 near_table;
  logic [BEAT_BYTES-1:0]                 at_limit_table;
  logic [BEAT_BYTES-1:0]                 parked_table;
  logic [BEAT_BYTES-1:0][BACK-1:0]       back_table;
  logic [BEAT_BYTES-1:0][BACK-1:0]       place_table;
  logic                                  converted;
  logic [BACK-1:0]                       back_startable;
  logic [POS_BITS-1:0]                   limit_position;
  logic [POS_BITS-1:0]                   next_start;
  logic [BEAT_POS_BITS-1:0]              resume_beat;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) token <= '0;
    else            token <= token_in;
  end

  always_ff @(posedge core_clk) begin
    window         <= window_in;
    present        <= present_in;
    back           <= back_in;
    back_present   <= back_present_in;
    startable      <= startable_in;
    second         <= second_in;
    third          <= third_in;
    carry_table    <= carry_in;
    spot_table     <= carry_spot_in;
    near_table     <= carry_near_in;
    at_limit_table <= carry_at_limit_in;
    parked_table   <= carry_parked_in;
    back_table     <= carry_back_in;
    for (int spot = 0; spot < BEAT_BYTES; spot++)
      for (int place = 0; place < BACK; place++)
        place_table[spot][place] <= carry_parked_in[spot]
                                 && carry_in[spot][3:0] == 4'(BEAT_BYTES - BACK + place);
    converted      <= converted_in;
    back_startable <= back_startable_in;
    limit_position <= {token_in.beat, 4'd0} + POS_BITS'(token_in.hi);
    next_start     <= {token_in.beat + 1'b1, 4'd0};
    resume_beat    <= token_in.hi == 5'd16 ? token_in.beat + 1'b1 : token_in.beat;
  end

  // walk state: the next start as a position, and as a spot when it lies in this beat; whether
  // it is a start parked on a header cut by the segment's end, with its place when that is in
  // the six bytes before a beat; and the header walked from before the beat, when the state
  // was taken from that header's successor
  logic [POS_BITS-1:0]   carry_q;
  logic [BEAT_BYTES-1:0] hot_q;
  logic                  near_q;
  logic                  park_q;
  logic [BACK-1:0]       place_q;
  logic [BACK-1:0]       back_q;

  // the table selection by the incoming start, in pairs of spots and then groups of four
  // pairs, each one LUT deep; the boundaries are kept so that the selection stays a balanced
  // tree instead of a chain shared with the store write
  typedef struct packed {
    logic [POS_BITS-1:0]   carry;
    logic [BEAT_BYTES-1:0] spot;
    logic                  lands;
    logic                  parked;
    logic [BACK-1:0]       back;
    logic [BACK-1:0]       place;
  } entry_t;

  entry_t [BEAT_BYTES-1:0]   entry;
  (* keep *) entry_t [BEAT_BYTES/2-1:0] pair;
  (* keep *) entry_t [1:0]              group;

  for (genvar spot = 0; spot < BEAT_BYTES; spot++) begin : g_entry
    assign entry[spot] = {carry_table[spot], spot_table[spot], near_table[spot], parked_table[spot],
                          back_table[spot], place_table[spot]};
  end

  for (genvar number = 0; number < BEAT_BYTES / 2; number++) begin : g_pair
    assign pair[number] = (entry[2 * number] & {$bits(entry_t){hot_q[2 * number]}})
                        | (entry[2 * number + 1] & {$bits(entry_t){hot_q[2 * number + 1]}});
  end

  assign group[0] = pair[0] | pair[1] | pair[2] | pair[3];
  assign group[1] = pair[4] | pair[5] | pair[6] | pair[7];

  logic [POS_BITS-1:0]   chosen_carry;
  logic [BACK-1:0]       chosen_back;
  logic                  chosen_parked;
  (* keep *) logic       far_same;
  logic [BEAT_BYTES-1:0] far_spot;
  logic [POS_BITS-1:0]   carry_next;

  assign chosen_carry  = group[0].carry | group[1].carry;
  assign chosen_back   = group[0].back | group[1].back;
  assign chosen_parked = group[0].parked || group[1].parked;

  assign far_same = carry_q[POS_BITS-1:4] == token_in.beat;
  assign far_spot = far_same ? BEAT_BYTES'(1) << carry_q[3:0] : '0;

  assign carry_next = near_q ? chosen_carry : carry_q;

  // a parked start before the next segment's first beat, as its place there
  logic            chosen_back_any, far_back_any;
  logic [BACK-1:0] far_back;

  assign chosen_back_any = near_q && |chosen_back;
  assign far_back        = place_q;
  assign far_back_any    = !near_q && park_q;

  // context store, read in the cycle before a segment's first beat enters
  // the store keeps where the next start falls in the first beat the channel's next segment
  // walks, known when this one ends, so loading it needs no compare; a start parked before
  // that beat is kept as its place and loaded as the successor found there
  typedef struct packed {
    logic [POS_BITS-1:0]   carry;
    logic                  lands;
    logic [BEAT_BYTES-1:0] spot;
  } walk_context_t;

  walk_context_t   walk_store [CONTEXTS];
  logic [BACK-1:0] back_store [CONTEXTS];
  walk_context_t   stored, written;
  logic [BACK-1:0] written_back;

  // the write is registered to keep it off the loop; a read of the entry being written
  // takes the registered value, so the store reads as if written at the end of the cycle
  walk_context_t       pending_context;
  logic [BACK-1:0]     pending_back;
  logic [3:0]          pending_index;
  logic                pending_write;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) pending_write <= 1'b0;
    else            pending_write <= token.valid && token.last;
  end

  always_ff @(posedge core_clk) begin
    pending_index   <= context_index(token);
    pending_context <= written;
    pending_back    <= written_back;
    if (pending_write) begin
      walk_store[pending_index] <= pending_context;
      back_store[pending_index] <= pending_back;
    end
  end

  // the store is read a cycle ahead, for the beat entering D, so the load starts from a
  // register; the context written in this cycle is taken too
  logic [BACK-1:0] stored_back;

  always_ff @(posedge core_clk) begin
    if (token.valid && token.last && context_index(token) == context_index(token_ahead)) begin
      stored      <= written;
      stored_back <= written_back;
    end else if (pending_write && pending_index == context_index(token_ahead)) begin
      stored      <= pending_context;
      stored_back <= pending_back;
    end else begin
      stored      <= walk_store[context_index(token_ahead)];
      stored_back <= back_store[context_index(token_ahead)];
    end
  end

  // a segment's last beat has its exits placed in the first beat of the channel's next
  // segment, so the write sees one and-or level after the selection
  logic                  chosen_near, far_lands;
  logic [BEAT_BYTES-1:0] chosen_spot;

  assign chosen_near = group[0].lands || group[1].lands;
  assign chosen_spot = group[0].spot | group[1].spot;

  assign far_lands = carry_q[POS_BITS-1:4] == resume_beat;

  assign written = near_q ? {chosen_carry, chosen_near, chosen_spot}
                          : {carry_q, far_lands, far_lands ? BEAT_BYTES'(1) << carry_q[3:0] : BEAT_BYTES'(0)};

  assign written_back = chosen_back_any ? chosen_back : far_back_any ? far_back : '0;

  // the selects were decided a cycle early. The state takes the table selection gated by the
  // load, ORed with the terms of the other loads, each formed beside it. A header parked
  // before the beat about to enter is replaced by its successor there, from that beat's own
  // first hops.
  logic                  own_near, own_far, own_far_plain, own_far_head, own_converted, store_plain;
  logic [BACK-1:0]       resume_back;
  logic [POS_BITS-1:0]   loop_carry;
  logic [BEAT_BYTES-1:0] loop_spot;
  logic                  loop_near, loop_park;
  logic [BACK-1:0]       loop_back, loop_place;

  assign own_near      = load_own && near_q;
  assign own_far       = load_own && !near_q;
  assign own_far_head  = own_far && token_in.head;
  assign own_far_plain = own_far && !(park_q && token_in.head);
  assign own_converted = own_near && converted;
  assign store_plain   = load_store && !(|stored_back);

  assign resume_back = ({BACK{own_far_head}} & place_q) | ({BACK{load_store}} & stored_back);

  // the first hops of a parked header, one select for the far path and one for the store
  (* keep *) logic [POS_BITS-1:0]   far_hop_carry, store_hop_carry;
  (* keep *) logic [BEAT_BYTES-1:0] far_hop_spot, store_hop_spot;
  (* keep *) logic                  far_hop_near, store_hop_near;

  always_comb begin
    far_hop_carry   = '0;
    far_hop_spot    = '0;
    far_hop_near    = 1'b0;
    store_hop_carry = '0;
    store_hop_spot  = '0;
    store_hop_near  = 1'b0;
    for (int place = 0; place < BACK; place++) begin
      far_hop_carry   = far_hop_carry | (back_position_in[place] & {POS_BITS{place_q[place]}});
      far_hop_spot    = far_hop_spot | (back_spot_in[place] & {BEAT_BYTES{place_q[place]}});
      far_hop_near    = far_hop_near | (back_near_in[place] && place_q[place]);
      store_hop_carry = store_hop_carry | (back_position_in[place] & {POS_BITS{stored_back[place]}});
      store_hop_spot  = store_hop_spot | (back_spot_in[place] & {BEAT_BYTES{stored_back[place]}});
      store_hop_near  = store_hop_near | (back_near_in[place] && stored_back[place]);
    end
  end

  // the far path, which follows the state, and the loads from the store or a segment start,
  // which do not
  (* keep *) logic [POS_BITS-1:0]   far_carry, load_carry;
  (* keep *) logic [BEAT_BYTES-1:0] far_next_spot, load_spot;
  (* keep *) logic                  far_near, load_near;

  assign far_carry     = ({POS_BITS{own_far_plain}} & carry_q) | ({POS_BITS{own_far_head}} & far_hop_carry);
  assign far_next_spot = ({BEAT_BYTES{own_far_plain}} & far_spot) | ({BEAT_BYTES{own_far_head}} & far_hop_spot);
  assign far_near      = (own_far_plain && far_same) || (own_far_head && far_hop_near);
  assign load_carry    = ({POS_BITS{store_plain}} & stored.carry) | ({POS_BITS{load_store}} & store_hop_carry)
                       | ({POS_BITS{load_start}} & {token_in.beat, token_in.lo});
  assign load_spot     = ({BEAT_BYTES{store_plain}} & stored.spot) | ({BEAT_BYTES{load_store}} & store_hop_spot)
                       | ({BEAT_BYTES{load_start}} & (BEAT_BYTES'(1) << token_in.lo));
  assign load_near     = (store_plain && stored.lands) || (load_store && store_hop_near) || load_start;

  assign loop_carry = (chosen_carry & {POS_BITS{own_near}}) | far_carry | load_carry;
  assign loop_spot  = (chosen_spot & {BEAT_BYTES{own_near}}) | far_next_spot | load_spot;
  assign loop_near  = (chosen_near && own_near) || far_near || load_near;
  assign loop_park  = (chosen_parked && own_near) || (own_far_plain && park_q);
  assign loop_place = ((group[0].place | group[1].place) & {BACK{own_near}})
                    | ({BACK{own_far_plain}} & place_q);
  assign loop_back  = (chosen_back & {BACK{own_converted}}) | resume_back;

  always_ff @(posedge core_clk) begin
    carry_q <= loop_carry;
    hot_q   <= loop_spot;
    near_q  <= loop_near;
    park_q  <= loop_park;
    place_q <= loop_place;
    back_q  <= loop_back;
  end

  // starts found in this beat
  always_comb begin
    slot[0]  = hot_q & startable;
    slot[1]  = '0;
    slot[2]  = '0;
    at_limit = near_q ? 1'b0 : carry_q == limit_position;
    for (int spot = 0; spot < BEAT_BYTES; spot++) begin
      if (hot_q[spot]) begin
        slot[1]  = slot[1] | second[spot];
        slot[2]  = slot[2] | third[spot];
        at_limit = at_limit | at_limit_table[spot];
      end
    end
  end

  // a start parked before the next segment's head beat that was walked on from there stays
  // parked in this beat
  assign parked    = chosen_parked || (converted && chosen_back_any);
  assign back_slot = back_q & back_startable;
  assign end_spot  = {!near_q && carry_q == next_start, hot_q};
  assign carry_out = (converted && chosen_back_any) ? {token.beat, place_offset(chosen_back)} : carry_next;

`ifndef SYNTHESIS
  // the core clock can run before the first reset, so the checks start from reset, not from
  // the random start of the testbench's registers
  logic armed = 1'b0;

  function automatic logic [BACK-1:0] far_place(input logic [3:0] offset);
    logic [BACK-1:0] place_hot;
    for (int place = 0; place < BACK; place++) place_hot[place] = offset == 4'(BEAT_BYTES - BACK + place);
    return place_hot;
  endfunction

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) armed <= 1'b0;
    else            armed <= 1'b1;
  end

  // a gap-only token holds no byte, and a header parked before it stays incomplete
  always_ff @(posedge core_clk) begin
    if (armed && token.valid && !token.gap_only && (|back_q) && !(|back_slot))
      $error("lane_walk: a header parked before the head beat is not complete in it");
    if (armed && token.valid && place_q != (park_q ? far_place(carry_q[3:0]) : '0))
      $error("lane_walk: the parked place does not follow the parked start");
    if (armed && token_in.valid && own_far && park_q && token_in.head
        && carry_q[POS_BITS-1:4] + 1'b1 != token_in.beat)
      $error("lane_walk: a parked start does not fall in the six bytes before the head beat");
  end
`endif

endmodule
