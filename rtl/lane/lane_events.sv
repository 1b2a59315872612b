module lane_events
  import splitter_pkg::*;
  import lane_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_reset,

  input  logic                   row_link,
  input  logic [2:0]             row_channel,
  input  logic [SOURCES-1:0]     row_events,
  input  outcome_t [SOURCES-1:0] row_outcome,
  input  logic [1:0]             row_flush,
  input  logic [SID_BITS-1:0]    row_carried_sid,
  input  logic [POS_BITS-1:0]    row_carried_start,
  input  logic [SLOTS-1:0][SID_BITS-1:0] row_slot_sid,
  input  logic [SLOTS-1:0][POS_BITS-1:0] row_slot_start,
  input  logic [SID_BITS-1:0]    row_open_sid,
  input  logic [POS_BITS-1:0]    row_open_start,

  output frame_event_t [2:0]     frame_event,
  output logic [2:0]             event_error_place,
  output logic [SID_BITS-1:0]    event_error_sid,
  output logic [POS_BITS-1:0]    event_error_position,
  output logic [1:0]             flush_done,
  output logic                   backlog
);

  localparam int DEPTH = 32;

  // a beat can report more outcomes than the port carries, so rows queue and leave
  // three outcomes a cycle, in rounds
  localparam int ROUNDS = (SOURCES + 2) / 3;

  // the place of a round's first error, or none
  localparam logic [1:0] NO_ERROR = 2'd3;

  typedef struct packed {
    logic                             link;
    logic [2:0]                       channel;
    logic [SOURCES-1:0]               events;
    outcome_t [SOURCES-1:0]           outcome;
    logic [SOURCES-1:0][1:0]          round;
    logic [SOURCES-1:0][1:0]          place;
    logic [1:0]                       rounds;
    logic [1:0]                       flush;
    logic [ROUNDS-1:0][1:0]           error_place;
    logic [ROUNDS-1:0][SID_BITS-1:0]  error_sid;
    logic [ROUNDS-1:0][POS_BITS-1:0]  error_position;
  } row_t;

  function automatic logic [3:0] round_place(input logic [3:0] rank);
    return {2'(rank / 4'd3), 2'(rank % 4'd3)};
  endfunction

  // Sources 0 to 3 belong to the frame carried into the beat, each slot has two, and the
  // last belongs to the frame left open at the end of the beat.
  localparam int ORIGINS = SLOTS + 2;

  typedef struct packed {
    logic [SID_BITS-1:0] sid;
    logic [POS_BITS-1:0] start;
  } origin_t;

  function automatic int origin_of(input int source);
    if (source < 4)                return 0;
    else if (source < SOURCES - 1) return 1 + (source - 4) / 2;
    else                           return ORIGINS - 1;
  endfunction

  // ranks are counted in two steps: within the first six sources and within the rest
  localparam int SPLIT = 6;

  logic                    pending, counted, placed;
  row_t                    incoming, ranked;
  logic [SOURCES-1:0][2:0] partial;
  logic [SOURCES-1:0][2:0] partial_q;
  logic [2:0]              low_total;
  logic [SOURCES-1:0]      row_errors, incoming_errors;
  origin_t [ORIGINS-1:0]   incoming_origin;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      pending <= 1'b0;
      counted <= 1'b0;
      placed  <= 1'b0;
    end else begin
      // a row holds an outcome or the end of a flush, so its valid is formed from the row's
      // registers here instead of from the emit stage's whole cone of outcomes
      pending <= |row_events || |row_flush;
      counted <= pending;
      placed  <= counted;
    end
  end

  // counts of the events ahead of each source, and the channel errors
  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      partial[source] = '0;
      for (int earlier = 0; earlier < SOURCES; earlier++)
        if (earlier < source && (source < SPLIT || earlier >= SPLIT))
          partial[source] = partial[source] + 3'(row_events[earlier]);
      row_errors[source] = row_events[source] && row_outcome[source] >= OUTCOME_HCS_ERROR
                           && row_outcome[source] <= OUTCOME_DISABLED;
    end
  end

  always_ff @(posedge core_clk) begin
    incoming         <= '0;
    incoming.link    <= row_link;
    incoming.channel <= row_channel;
    incoming.events  <= row_events;
    incoming.outcome <= row_outcome;
    incoming.flush   <= row_flush;
    incoming_errors  <= row_errors;
    partial_q        <= partial;
    low_total        <= partial[SPLIT - 1] + 3'(row_events[SPLIT - 1]);
    incoming_origin[0] <= {row_carried_sid, row_carried_start};
    for (int number = 0; number < SLOTS; number++)
      incoming_origin[1 + number] <= {row_slot_sid[number], row_slot_start[number]};
    incoming_origin[ORIGINS - 1] <= {row_open_sid, row_open_start};
  end

  logic [3:0]              rank [SOURCES];
  logic [3:0]              total;
  logic [SOURCES-1:0][1:0] round_of, place_of;

  for (genvar source = 0; source < SOURCES; source++) begin : g_rank
    if (source < SPLIT) begin : g_low
      assign rank[source] = 4'(partial_q[source]);
    end else begin : g_high
      assign rank[source] = 4'(partial_q[source]) + 4'(low_total);
    end
    assign {round_of[source], place_of[source]} = round_place(rank[source]);
  end

  always_comb begin
    ranked        = incoming;
    ranked.round  = round_of;
    ranked.place  = place_of;
    total         = rank[SOURCES - 1] + 4'(incoming.events[SOURCES - 1]);
    ranked.rounds = total == 4'd0 ? 2'd0 : 2'((total - 4'd1) / 4'd3);
  end

  // the ranked row is registered before its errors are located
  row_t                  ranked_q;
  logic [SOURCES-1:0]    ranked_errors;
  origin_t [ORIGINS-1:0] ranked_origin;

  always_ff @(posedge core_clk) begin
    ranked_q      <= ranked;
    ranked_errors <= incoming_errors;
    ranked_origin <= incoming_origin;
  end

  // The first error of each round, from the registered ranks. Ranks rise with the source, so
  // the first origin with an error in a round holds that round's first error, and its place
  // is the lowest place of the round that holds one. A source's rank never exceeds its
  // index, so only the rounds it can reach are compared.
  logic [ROUNDS-1:0][ORIGINS-1:0] round_origins, round_first;
  logic [ROUNDS-1:0][2:0]         round_places;
  logic                           origin_so_far;
  row_t                           located;

  always_comb begin
    round_origins = '0;
    round_places  = '0;
    for (int source = 0; source < SOURCES; source++)
      for (int round = 0; round < ROUNDS; round++)
        for (int place = 0; place < 3; place++)
          if (3 * round <= source && ranked_errors[source] && ranked_q.round[source] == 2'(round)
              && ranked_q.place[source] == 2'(place)) begin
            round_origins[round][origin_of(source)] = 1'b1;
            round_places[round][place] = 1'b1;
          end

    for (int round = 0; round < ROUNDS; round++) begin
      origin_so_far = 1'b0;
      for (int origin = 0; origin < ORIGINS; origin++) begin
        round_first[round][origin] = round_origins[round][origin] && !origin_so_far;
        origin_so_far              = origin_so_far || round_origins[round][origin];
      end
    end

    located = ranked_q;
    for (int round = 0; round < ROUNDS; round++)
      located.error_place[round] = round_places[round][0] ? 2'd0 : round_places[round][1] ? 2'd1
                                 : round_places[round][2] ? 2'd2 : NO_ERROR;
  end

  // the located row waits a cycle beside its origins, and each round's sid and position are
  // selected on the way into the queue memory
  row_t                           placed_row, queued_row;
  logic [ROUNDS-1:0][ORIGINS-1:0] placed_first;
  origin_t [ORIGINS-1:0]          placed_origin;

  always_ff @(posedge core_clk) begin
    placed_row    <= located;
    placed_first  <= round_first;
    placed_origin <= ranked_origin;
  end

  always_comb begin
    queued_row = placed_row;
    for (int round = 0; round < ROUNDS; round++) begin
      queued_row.error_sid[round]      = '0;
      queued_row.error_position[round] = '0;
      for (int origin = 0; origin < ORIGINS; origin++)
        if (placed_first[round][origin]) begin
          queued_row.error_sid[round]      |= placed_origin[origin].sid;
          queued_row.error_position[round] |= placed_origin[origin].start;
        end
    end
  end

  // The rows sit in block RAM, read a cycle ahead into head from the next
  // read pointer, so current is loaded from head through no logic. A row
  // written at one edge is read at the next, so it counts as filled a cycle
  // later than the write pointer shows. The round count of the head has a
  // distributed copy, read at once for the last-round flag.
  (* ram_style = "block", no_rw_check *) row_t queue [DEPTH];
  (* ram_style = "distributed" *) logic [1:0] queue_rounds [DEPTH];

  logic [5:0] write_pointer, read_pointer, read_next, count;
  row_t       head, current;
  logic       current_valid;
  logic [1:0] turn;
  logic       current_done, take;
  logic       last_round, filled;
  logic [1:0] head_rounds;

  // The last round and a non-empty queue are kept as flags, so take is one
  // gate from flip-flops ahead of its wide clock enable.
  assign count        = write_pointer - read_pointer;
  assign read_next    = read_pointer + 6'(take);
  assign head_rounds  = queue_rounds[read_pointer[4:0]];
  assign current_done = current_valid && last_round;
  assign take         = (!current_valid || last_round) && filled;

  always_ff @(posedge core_clk) begin
    if (placed) begin
      queue[write_pointer[4:0]]        <= queued_row;
      queue_rounds[write_pointer[4:0]] <= queued_row.rounds;
    end
    head <= queue[read_next[4:0]];
    if (take) current <= head;
  end

  // the outcomes of this round, one source per place
  frame_event_t [2:0]      leaving;
  logic [2:0][SOURCES-1:0] here;
  logic [SOURCES-1:0]      current_events;
  outcome_t [SOURCES-1:0]  current_outcome;
  logic [SOURCES-1:0][1:0] current_round, current_place;

  assign current_events  = current.events;
  assign current_outcome = current.outcome;
  assign current_round   = current.round;
  assign current_place   = current.place;

  // the place that carries the first error of this round
  logic [2:0] error_place;

  for (genvar place = 0; place < 3; place++) begin : g_place
    logic [$bits(outcome_t)-1:0] merged;

    assign error_place[place] = current_valid && current.error_place[turn] == 2'(place);

    for (genvar source = 0; source < SOURCES; source++) begin : g_source
      assign here[place][source] = current_events[source] && current_round[source] == turn
                                && current_place[source] == 2'(place);
    end

    always_comb begin
      merged = '0;
      for (int source = 0; source < SOURCES; source++)
        if (here[place][source]) merged = merged | current_outcome[source];
    end

    always_comb begin
      leaving[place]         = '0;
      leaving[place].valid   = current_valid && |here[place];
      leaving[place].link    = current.link;
      leaving[place].channel = current.channel;
      leaving[place].outcome = outcome_t'(merged);
    end
  end

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      current_valid <= 1'b0;
      turn          <= '0;
      last_round    <= 1'b0;
      filled        <= 1'b0;
      frame_event   <= '0;
      flush_done    <= '0;
      backlog       <= 1'b0;
      event_error_place    <= '0;
      event_error_sid      <= '0;
      event_error_position <= '0;
    end else begin
      if (placed) write_pointer <= write_pointer + 1'b1;
      if (take)    read_pointer <= read_pointer + 1'b1;
      if (take || current_done) current_valid <= take;
      turn <= (take || current_done) ? 2'd0 : current_valid ? turn + 1'b1 : turn;
      filled <= write_pointer != read_next;

      if (take)               last_round <= head_rounds == 2'd0;
      else if (current_valid) last_round <= turn + 2'd1 == current.rounds;
      frame_event <= leaving;
      flush_done  <= current_done ? current.flush : 2'b00;
      event_error_place    <= error_place;
      event_error_sid      <= current.error_sid[turn];
      event_error_position <= current.error_position[turn];
      backlog     <= count >= 6'd4;
    end
  end

`ifndef SYNTHESIS
  // nothing is checked at the first edge, which falls in reset
  logic clocked;

  initial clocked = 1'b0;

  // rows as the block RAM's read sees them, a cycle behind the writes; the
  // core clock can run before the first reset, so the checks start from it
  logic [5:0] written;
  logic       armed;

  initial armed = 1'b0;

  always @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      written <= '0;
      armed   <= 1'b0;
    end else begin
      written <= write_pointer;
      armed   <= 1'b1;
    end
  end

  always @(posedge core_clk) begin
    clocked <= 1'b1;
    if (clocked && current_valid && last_round != (turn == current.rounds))
      $error("lane_events: last_round flag disagrees with turn");
    if (armed && filled != (written != read_pointer))
      $error("lane_events: filled flag disagrees with the pointers");
    // a write into a full queue would also meet the read of its row
    if (armed && placed && count == 6'(DEPTH))
      $error("lane_events: row written into a full queue");
  end
`endif

endmodule
