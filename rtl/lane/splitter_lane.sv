module splitter_lane
  import splitter_pkg::*;
  import lane_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_reset,

  input  logic [1:0]                    segment_valid,
  output logic [1:0]                    segment_ready,
  input  segment_desc_t [1:0]           segment_desc,

  output logic [1:0]                    read_en,
  output logic [1:0][2:0]               read_channel,
  output logic [1:0][BEAT_POS_BITS-1:0] read_beat,
  input  logic [1:0][BEAT_BYTES*8-1:0]  read_data,
  input  logic [1:0]                    read_valid,

  input  logic [2*CHANNELS_PER_LINK-1:0] channel_enable,

  output logic                          desc_valid,
  output frame_desc_t                   desc,
  input  logic                          desc_almost_full,

  output logic [2:0]                    request_valid,
  output request_desc_t [2:0]           request,
  input  logic                          request_almost_full,

  output frame_event_t [2:0]            frame_event,
  output logic [2:0]                    event_error_place,
  output logic [SID_BITS-1:0]           event_error_sid,
  output logic [POS_BITS-1:0]           event_error_position,
  output logic [1:0]                    flush_done
);

  logic hold, backlog, flush_complete;

  assign hold = desc_almost_full || request_almost_full || backlog;

  // segment arbiter and beat issue
  beat_t issued;

  lane_issue issue (
    .core_clk, .core_reset,
    .segment_valid, .segment_ready, .segment_desc, .channel_enable,
    .hold, .flush_complete,
    .read_en, .read_channel, .read_beat,
    .issued
  );

  // read latency, byte window and successor table
  beat_t                                 window_token;
  logic [WINDOW-1:0][7:0]                window_bytes;
  logic [WINDOW-1:0]                     window_present;
  logic [BACK-1:0][7:0]                  window_back;
  logic [BACK-1:0]                       window_back_present;
  logic [BEAT_BYTES-1:0]                 startable;
  logic [BEAT_BYTES-1:0][BEAT_BYTES-1:0] follows;
  logic [BEAT_BYTES-1:0][POS_BITS-1:0]   exit_position;
  logic [BEAT_BYTES-1:0]                 exit_at_limit, exit_parked, exit_near;
  logic [BEAT_BYTES-1:0][BACK-1:0]       exit_back;
  logic [BACK-1:0]                       first_startable, first_near;
  logic [BACK-1:0][POS_BITS-1:0]         first_position;
  logic                                  convert;

  lane_window capture (
    .core_clk, .core_reset,
    .issued, .read_data, .read_valid,
    .token(window_token), .window(window_bytes), .present(window_present),
    .back(window_back), .back_present(window_back_present),
    .startable, .follows, .exit_position, .exit_at_limit, .exit_parked, .exit_near, .exit_back,
    .back_startable(first_startable), .back_position(first_position), .back_near(first_near),
    .convert
  );

  // successors of successors
  beat_t                                 table_token, ahead_token;
  logic [WINDOW-1:0][7:0]                table_bytes;
  logic [WINDOW-1:0]                     table_present;
  logic [BACK-1:0][7:0]                  table_back;
  logic [BACK-1:0]                       table_back_present;
  logic [BEAT_BYTES-1:0]                 table_startable;
  logic [BEAT_BYTES-1:0][BEAT_BYTES-1:0] second, third;
  logic [BEAT_BYTES-1:0][POS_BITS-1:0]   carry_position;
  logic [BEAT_BYTES-1:0][BEAT_BYTES-1:0] carry_spot;
  logic [BEAT_BYTES-1:0]                 carry_near, carry_at_limit, carry_parked;
  logic [BEAT_BYTES-1:0][BACK-1:0]       carry_back;
  logic                                  converted;
  logic [BACK-1:0]                       back_startable, back_near;
  logic [BACK-1:0][POS_BITS-1:0]         back_position;
  logic [BACK-1:0][BEAT_BYTES-1:0]       back_spot;
  logic                                  load_own, load_store, load_start;

  lane_successor compose (
    .core_clk, .core_reset,
    .token_in(window_token), .window_in(window_bytes), .present_in(window_present),
    .back_in(window_back), .back_present_in(window_back_present),
    .startable_in(startable), .follows_in(follows), .exit_position_in(exit_position),
    .exit_at_limit_in(exit_at_limit), .exit_parked_in(exit_parked), .exit_near_in(exit_near),
    .exit_back_in(exit_back), .back_startable_in(first_startable), .back_position_in(first_position),
    .back_near_in(first_near), .convert_in(convert),
    .token(table_token), .token_ahead(ahead_token), .window(table_bytes), .present(table_present),
    .back(table_back), .back_present(table_back_present), .startable(table_startable),
    .second, .third, .carry(carry_position), .carry_spot, .carry_near, .carry_at_limit, .carry_parked,
    .carry_back, .converted, .back_startable, .back_position, .back_spot, .back_near,
    .load_own, .load_store, .load_start
  );

  // the walk
  beat_t                            walk_token;
  logic [SLOTS-1:0][BEAT_BYTES-1:0] slot;
  logic [BACK-1:0]                  back_slot;
  logic                             walk_parked, walk_at_limit;
  logic [ENDS-1:0]                  end_spot;
  logic [POS_BITS-1:0]              carry_out;
  logic [WINDOW-1:0][7:0]           walk_bytes;
  logic [WINDOW-1:0]                walk_present;
  logic [BACK-1:0][7:0]             walk_back;
  logic [BACK-1:0]                  walk_back_present;

  lane_walk walk (
    .core_clk, .core_reset,
    .token_ahead(ahead_token), .token_in(table_token), .window_in(table_bytes), .present_in(table_present),
    .back_in(table_back), .back_present_in(table_back_present),
    .startable_in(table_startable), .second_in(second), .third_in(third),
    .carry_in(carry_position), .carry_spot_in(carry_spot), .carry_near_in(carry_near),
    .carry_at_limit_in(carry_at_limit), .carry_parked_in(carry_parked), .carry_back_in(carry_back),
    .converted_in(converted), .back_startable_in(back_startable), .back_position_in(back_position),
    .back_spot_in(back_spot), .back_near_in(back_near),
    .load_own, .load_store, .load_start,
    .token(walk_token), .slot, .back_slot, .parked(walk_parked), .at_limit(walk_at_limit), .end_spot,
    .carry_out, .window(walk_bytes), .present(walk_present), .back(walk_back), .back_present(walk_back_present)
  );

  // check sequences
  beat_t               check_token;
  slot_t [SLOTS-1:0]   slots;
  last_t               last;
  slot_t               back_header;
  last_t               back_frame;
  logic                check_parked, check_at_limit;
  logic [POS_BITS-1:0] check_carry;
  logic                continuing_resolves, continuing_ends;
  logic [15:0]         continuing_hcs, continuing_hcs_tree;
  logic [31:0]         continuing_fcs;
  logic [1:0][7:0]     check_lo_bytes;

  lane_checks checks (
    .core_clk, .core_reset,
    .token_in(walk_token), .slot_in(slot), .back_slot_in(back_slot), .parked_in(walk_parked),
    .at_limit_in(walk_at_limit), .end_spot_in(end_spot), .carry_in(carry_out),
    .window_in(walk_bytes), .present_in(walk_present), .back_in(walk_back), .back_present_in(walk_back_present),
    .token(check_token), .slots, .last, .back_header, .back_frame, .parked(check_parked),
    .at_limit(check_at_limit), .carry(check_carry), .continuing_resolves, .continuing_hcs, .continuing_hcs_tree,
    .continuing_ends, .continuing_fcs, .lo_bytes(check_lo_bytes)
  );

  // descriptors, requests, rows of outcomes and the flush
  logic                   row_link;
  logic [2:0]             row_channel;
  logic [SOURCES-1:0]     row_events;
  outcome_t [SOURCES-1:0] row_outcome;
  logic [1:0]             row_flush;
  logic [SID_BITS-1:0]    row_carried_sid, row_open_sid;
  logic [POS_BITS-1:0]    row_carried_start, row_open_start;
  logic [SLOTS-1:0][SID_BITS-1:0] row_slot_sid;
  logic [SLOTS-1:0][POS_BITS-1:0] row_slot_start;

  lane_emit emit (
    .core_clk, .core_reset,
    .token_in(check_token), .slots_in(slots), .last_in(last), .back_header_in(back_header),
    .back_frame_in(back_frame), .parked_in(check_parked),
    .at_limit_in(check_at_limit), .carry_in(check_carry),
    .continuing_resolves_in(continuing_resolves), .continuing_hcs_in(continuing_hcs),
    .continuing_hcs_tree_in(continuing_hcs_tree), .continuing_ends_in(continuing_ends),
    .continuing_fcs_in(continuing_fcs), .lo_bytes_in(check_lo_bytes),
    .desc_valid, .desc, .request_valid, .request,
    .row_link, .row_channel, .row_events, .row_outcome, .row_flush,
    .row_carried_sid, .row_carried_start, .row_slot_sid, .row_slot_start, .row_open_sid, .row_open_start,
    .flush_complete
  );

  lane_events event_queue (
    .core_clk, .core_reset,
    .row_link, .row_channel, .row_events, .row_outcome, .row_flush,
    .row_carried_sid, .row_carried_start, .row_slot_sid, .row_slot_start, .row_open_sid, .row_open_start,
    .frame_event, .event_error_place, .event_error_sid, .event_error_position, .flush_done, .backlog
  );

endmodule
