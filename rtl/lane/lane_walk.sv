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
    converted      <= converted_in;
    back_startable <= back_startable_in;
    limit_position <= {token_in.beat, 4'd0} + POS_BITS'(token_in.hi);
    next_start     <= {token_in.beat + 1'b1, 4'd0};
    resume_beat    <= token_in.hi == 5'd16 ? token_in.beat + 1'b1 : token_in.beat;
  end

  // walk state: the next start as a position, and as a spot when it lies in this beat; whether
  // it is a start parked on a header cut by the segment's end; and the header walked from
  // before the beat, when the state was taken from that header's successor
  logic [POS_BITS-1:0]   carry_q;
  logic [BEAT_BYTES-1:0] hot_q;
  logic                  near_q;
  logic                  park_q;
  logic [BACK-1:0]       back_q;

  logic [POS_BITS-1:0]   chosen_carry;
  logic [BACK-1:0]       chosen_back;
  logic                  chosen_parked;
  (* keep *) logic       far_same;
  logic [BEAT_BYTES-1:0] far_spot;
  logic [POS_BITS-1:0]   carry_next;

  // the loop: select through the tables by the incoming start
  always_comb begin
    chosen_carry  = '0;
    chosen_back   = '0;
    chosen_parked = 1'b0;
    for (int spot = 0; spot < BEAT_BYTES; spot++) begin
      if (hot_q[spot]) begin
        chosen_carry  = chosen_carry | carry_table[spot];
        chosen_back   = chosen_back | back_table[spot];
        chosen_parked = chosen_parked | parked_table[spot];
      end
    end
  end

  assign far_same = carry_q[POS_BITS-1:4] == token_in.beat;
  assign far_spot = far_same ? BEAT_BYTES'(1) << carry_q[3:0] : '0;

  assign carry_next = near_q ? chosen_carry : carry_q;

  // a parked start before the next segment's first beat, as its place there
  logic            chosen_back_any, far_back_any;
  logic [BACK-1:0] far_back;

  assign chosen_back_any = near_q && |chosen_back;

  for (genvar place = 0; place < BACK; place++) begin : g_far_back
    assign far_back[place] = park_q && carry_q[3:0] == 4'(BEAT_BYTES - BACK + place);
  end

  assign far_back_any = !near_q && park_q;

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

  assign stored = (pending_write && pending_index == context_index(token_in))
                ? pending_context : walk_store[context_index(token_in)];

  // the parked place is read a cycle ahead, for the beat entering D, so the load's select of
  // the first hops starts from a register; the context written in this cycle is taken too
  logic [BACK-1:0] stored_back;

  always_ff @(posedge core_clk) begin
    if (token.valid && token.last && context_index(token) == context_index(token_ahead))
      stored_back <= written_back;
    else if (pending_write && pending_index == context_index(token_ahead))
      stored_back <= pending_back;
    else
      stored_back <= back_store[context_index(token_ahead)];
  end

  // a segment's last beat has its exits placed in the first beat of the channel's next
  // segment, so the write sees one and-or level after the selection
  logic                  chosen_near, far_lands;
  logic [BEAT_BYTES-1:0] chosen_spot;

  always_comb begin
    chosen_near = 1'b0;
    chosen_spot = '0;
    for (int spot = 0; spot < BEAT_BYTES; spot++) begin
      if (hot_q[spot]) begin
        chosen_near = chosen_near | near_table[spot];
        chosen_spot = chosen_spot | spot_table[spot];
      end
    end
  end

  assign far_lands = carry_q[POS_BITS-1:4] == resume_beat;

  assign written = near_q ? {chosen_carry, chosen_near, chosen_spot}
                          : {carry_q, far_lands, far_lands ? BEAT_BYTES'(1) << carry_q[3:0] : BEAT_BYTES'(0)};

  assign written_back = chosen_back_any ? chosen_back : far_back_any ? far_back : '0;

  // the selects were decided a cycle early, and the state repeats the table selection with
  // the load gate on every term, so it does not wait for carry_next. A header parked before
  // the beat about to enter is replaced by its successor there, from that beat's own table.
  logic                  own_near, own_far, own_far_plain, own_converted, store_plain;
  logic [BACK-1:0]       resume_back;
  logic [POS_BITS-1:0]   loop_carry;
  logic [BEAT_BYTES-1:0] loop_spot;
  logic                  loop_near, loop_park;
  logic [BACK-1:0]       loop_back;

  assign own_near      = load_own && near_q;
  assign own_far       = load_own && !near_q;
  assign own_far_plain = own_far && !(park_q && token_in.head);
  assign own_converted = own_near && converted;
  assign store_plain   = load_store && !(|stored_back);

  assign resume_back = ({BACK{own_far && park_q && token_in.head}} & far_back)
                     | ({BACK{load_store}} & stored_back);

  always_comb begin
    loop_carry = ({POS_BITS{own_far_plain}} & carry_q) | ({POS_BITS{store_plain}} & stored.carry)
               | ({POS_BITS{load_start}} & {token_in.beat, token_in.lo});
    loop_spot  = ({BEAT_BYTES{own_far_plain}} & far_spot) | ({BEAT_BYTES{store_plain}} & stored.spot)
               | ({BEAT_BYTES{load_start}} & (BEAT_BYTES'(1) << token_in.lo));
    loop_near  = (own_far_plain && far_same) || (store_plain && stored.lands) || load_start;
    loop_park  = own_far_plain && park_q;
    loop_back  = resume_back;
    for (int place = 0; place < BACK; place++) begin
      loop_carry = loop_carry | (back_position_in[place] & {POS_BITS{resume_back[place]}});
      loop_spot  = loop_spot | (back_spot_in[place] & {BEAT_BYTES{resume_back[place]}});
      loop_near  = loop_near | (back_near_in[place] && resume_back[place]);
    end
    for (int spot = 0; spot < BEAT_BYTES; spot++) begin
      loop_carry = loop_carry | (carry_table[spot] & {POS_BITS{hot_q[spot] && own_near}});
      loop_spot  = loop_spot | (spot_table[spot] & {BEAT_BYTES{hot_q[spot] && own_near}});
      loop_near  = loop_near | (near_table[spot] && hot_q[spot] && own_near);
      loop_park  = loop_park | (parked_table[spot] && hot_q[spot] && own_near);
      loop_back  = loop_back | (back_table[spot] & {BACK{hot_q[spot] && own_converted}});
    end
  end

  always_ff @(posedge core_clk) begin
    carry_q <= loop_carry;
    hot_q   <= loop_spot;
    near_q  <= loop_near;
    park_q  <= loop_park;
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
  logic [3:0] back_offset;

  always_comb begin
    back_offset = '0;
    for (int place = 0; place < BACK; place++)
      if (chosen_back[place]) back_offset = back_offset | 4'(BEAT_BYTES - BACK + place);
  end

  assign parked    = chosen_parked || (converted && chosen_back_any);
  assign back_slot = back_q & back_startable;
  assign end_spot  = {!near_q && carry_q == next_start, hot_q};
  assign carry_out = (converted && chosen_back_any) ? {token.beat, back_offset} : carry_next;

`ifndef SYNTHESIS
  logic armed;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) armed <= 1'b0;
    else            armed <= 1'b1;
  end

  always_ff @(posedge core_clk) begin
    if (armed && token.valid && (|back_q) && !(|back_slot))
      $error("lane_walk: a header parked before the head beat is not complete in it");
    if (armed && token_in.valid && own_far && park_q && token_in.head
        && carry_q[POS_BITS-1:4] + 1'b1 != token_in.beat)
      $error("lane_walk: a parked start does not fall in the six bytes before the head beat");
  end
`endif

endmodule
