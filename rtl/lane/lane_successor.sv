module lane_successor
  import splitter_pkg::*;
  import lane_pkg::*;
(
  input  logic                                  core_clk,
  input  logic                                  core_reset,

  input  beat_t                                 token_in,
  input  logic [WINDOW-1:0][7:0]                window_in,
  input  logic [WINDOW-1:0]                     present_in,
  input  logic [BACK-1:0][7:0]                  back_in,
  input  logic [BACK-1:0]                       back_present_in,
  input  logic [BEAT_BYTES-1:0]                 startable_in,
  input  logic [BEAT_BYTES-1:0][BEAT_BYTES-1:0] follows_in,
  input  logic [BEAT_BYTES-1:0][POS_BITS-1:0]   exit_position_in,
  input  logic [BEAT_BYTES-1:0]                 exit_at_limit_in,
  input  logic [BEAT_BYTES-1:0]                 exit_parked_in,
  input  logic [BEAT_BYTES-1:0]                 exit_near_in,
  input  logic [BEAT_BYTES-1:0][BACK-1:0]       exit_back_in,
  input  logic [BACK-1:0]                       back_startable_in,
  input  logic [BACK-1:0][POS_BITS-1:0]         back_position_in,
  input  logic [BACK-1:0]                       back_near_in,
  input  logic                                  convert_in,

  output beat_t                                 token,
  output beat_t                                 token_ahead,
  output logic [WINDOW-1:0][7:0]                window,
  output logic [WINDOW-1:0]                     present,
  output logic [BACK-1:0][7:0]                  back,
  output logic [BACK-1:0]                       back_present,
  output logic [BEAT_BYTES-1:0]                 startable,
  output logic [BEAT_BYTES-1:0][BEAT_BYTES-1:0] second,
  output logic [BEAT_BYTES-1:0][BEAT_BYTES-1:0] third,
  output logic [BEAT_BYTES-1:0][POS_BITS-1:0]   carry,
  output logic [BEAT_BYTES-1:0][BEAT_BYTES-1:0] carry_spot,
  output logic [BEAT_BYTES-1:0]                 carry_near,
  output logic [BEAT_BYTES-1:0]                 carry_at_limit,
  output logic [BEAT_BYTES-1:0]                 carry_parked,
  output logic [BEAT_BYTES-1:0][BACK-1:0]       carry_back,
  output logic                                  converted,
  output logic [BACK-1:0]                       back_startable,
  output logic [BACK-1:0][POS_BITS-1:0]         back_position,
  output logic [BACK-1:0][BEAT_BYTES-1:0]       back_spot,
  output logic [BACK-1:0]                       back_near,
  output logic                                  load_own,
  output logic                                  load_store,
  output logic                                  load_start
);

  // exit of a chain: where the walk goes on, whether that is in the beat walked next, and
  // where it parked when that falls before the first beat of the channel's next segment
  typedef struct packed {
    logic [POS_BITS-1:0] position;
    logic                at_limit;
    logic                parked;
    logic                next_in;
    logic [BACK-1:0]     back;
  } exit_t;

  // first composition: up to two starts from every position
  beat_t                                 token_1;
  logic [WINDOW-1:0][7:0]                window_1;
  logic [WINDOW-1:0]                     present_1;
  logic [BACK-1:0][7:0]                  back_1;
  logic [BACK-1:0]                       back_present_1;
  logic [BEAT_BYTES-1:0]                 startable_1;
  logic [BEAT_BYTES-1:0][BEAT_BYTES-1:0] follows_1;
  exit_t [BEAT_BYTES-1:0]                exit_in_1;
  logic                                  convert_1;
  logic [BACK-1:0]                       back_startable_1, back_near_1;
  logic [BACK-1:0][POS_BITS-1:0]         back_position_1;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      token_1   <= '0;
      convert_1 <= 1'b0;
    end else begin
      token_1   <= token_in;
      convert_1 <= convert_in;
    end
  end

  always_ff @(posedge core_clk) begin
    window_1         <= window_in;
    present_1        <= present_in;
    back_1           <= back_in;
    back_present_1   <= back_present_in;
    startable_1      <= startable_in;
    follows_1        <= follows_in;
    back_startable_1 <= back_startable_in;
    back_position_1  <= back_position_in;
    back_near_1      <= back_near_in;
    for (int spot = 0; spot < BEAT_BYTES; spot++)
      exit_in_1[spot] <= {exit_position_in[spot], exit_at_limit_in[spot], exit_parked_in[spot], exit_near_in[spot],
                          exit_back_in[spot]};
  end

  assign token_ahead = token_1;

  // a start parked before the next segment's head beat, when that beat follows at once (it is
  // in A3 now), goes on at the successor of the parked header there; the parked place stays
  // in the exit for the walk context and the outputs
  exit_t [BEAT_BYTES-1:0] exit_1;

  for (genvar spot = 0; spot < BEAT_BYTES; spot++) begin : g_convert
    if (spot >= BEAT_BYTES - BACK) begin : g_late
      localparam int PLACE = spot - (BEAT_BYTES - BACK);
      logic take;

      assign take = convert_1 && exit_in_1[spot].back[PLACE];
      always_comb begin
        exit_1[spot] = exit_in_1[spot];
        if (take) begin
          exit_1[spot].position = back_position_in[PLACE];
          exit_1[spot].next_in  = back_near_in[PLACE];
          exit_1[spot].parked   = 1'b0;
        end
      end
    end else begin : g_early
      assign exit_1[spot] = exit_in_1[spot];
    end
  end

  logic [BEAT_BYTES-1:0]                 leaves_1, leaves_2;
  exit_t [BEAT_BYTES-1:0]                exit_2;
  logic [BEAT_BYTES-1:0][BEAT_BYTES-1:0] follows_2;

  for (genvar spot = 0; spot < BEAT_BYTES; spot++) begin : g_hop_2
    assign leaves_1[spot] = !(|follows_1[spot]);
    always_comb begin
      exit_2[spot]    = leaves_1[spot] ? exit_1[spot] : '0;
      leaves_2[spot]  = leaves_1[spot];
      follows_2[spot] = '0;
      for (int target = spot + 6; target < BEAT_BYTES; target++) begin
        if (follows_1[spot][target]) begin
          exit_2[spot]    = exit_2[spot] | exit_1[target];
          leaves_2[spot]  = leaves_2[spot] | leaves_1[target];
          follows_2[spot] = follows_2[spot] | follows_1[target];
        end
      end
    end
  end

  // second composition: the exit after at most three starts
  logic [BEAT_BYTES-1:0][BEAT_BYTES-1:0] follows_1d, follows_2d;
  exit_t [BEAT_BYTES-1:0]                exit_d;
  logic [BEAT_BYTES-1:0]                 leaves_d;
  logic [BACK-1:0][POS_BITS-1:0]         back_position_d;
  logic [BACK-1:0]                       back_near_d;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      token     <= '0;
      converted <= 1'b0;
    end else begin
      token     <= token_1;
      converted <= convert_1;
    end
  end

  always_ff @(posedge core_clk) begin
    window          <= window_1;
    present         <= present_1;
    back            <= back_1;
    back_present    <= back_present_1;
    startable       <= startable_1;
    follows_1d      <= follows_1;
    follows_2d      <= follows_2;
    exit_d          <= exit_2;
    leaves_d        <= leaves_2;
    back_startable  <= back_startable_1;
    back_position_d <= back_position_1;
    back_near_d     <= back_near_1;
  end

  assign back_position = back_position_d;
  assign back_near     = back_near_d;

  for (genvar place = 0; place < BACK; place++) begin : g_back_spot
    assign back_spot[place] = back_near_d[place] ? BEAT_BYTES'(1) << back_position_d[place][3:0] : '0;
  end

  // how the walk state for the beat after this one is loaded, decided a cycle early
  logic bypass_next;

  assign bypass_next = token.valid && token.last && context_index(token) == context_index(token_1);

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      load_own   <= 1'b1;
      load_store <= 1'b0;
      load_start <= 1'b0;
    end else begin
      load_start <= token_1.first && token_1.sob;
      load_store <= token_1.first && !token_1.sob && !bypass_next;
      load_own   <= !(token_1.first && (token_1.sob || !bypass_next));
    end
  end

  for (genvar spot = 0; spot < BEAT_BYTES; spot++) begin : g_hop_3
    exit_t exit_3;

    always_comb begin
      exit_3 = leaves_d[spot] ? exit_d[spot] : '0;
      for (int target = spot + 12; target < BEAT_BYTES; target++)
        if (follows_2d[spot][target]) exit_3 = exit_3 | exit_d[target];
    end

    assign carry[spot]          = exit_3.position;
    assign carry_at_limit[spot] = exit_3.at_limit;
    assign carry_parked[spot]   = exit_3.parked;
    assign carry_near[spot]     = exit_3.next_in;
    assign carry_back[spot]     = exit_3.back;

    // where the exit lands in the beat walked next
    for (genvar target = 0; target < BEAT_BYTES; target++) begin : g_spot
      assign carry_spot[spot][target] = exit_3.next_in && exit_3.position[3:0] == 4'(target);
    end

    assign second[spot] = follows_1d[spot] & startable;
    assign third[spot]  = follows_2d[spot] & startable;
  end

endmodule
