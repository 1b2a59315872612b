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
  logic [BEAT_BYTES-1:0]                 startable;
  logic [BEAT_BYTES-1:0][BEAT_BYTES-1:0] follows;
  logic [BEAT_BYTES-1:0][POS_BITS-1:0]   exit_position;
  logic [BEAT_BYTES-1:0]                 exit_at_limit;
  logic [BEAT_BYTES-1:0]                 exit_parked;
  logic [BEAT_BYTES-1:0]                 exit_near;
  logic [BEAT_BYTES-1:0]                 exit_lands;

  lane_window capture (
    .core_clk, .core_reset,
    .issued, .read_data, .read_valid,
    .token(window_token), .window(window_bytes), .present(window_present),
    .startable, .follows, .exit_position, .exit_at_limit, .exit_parked,
    .exit_near, .exit_lands
  );

  // successors of successors
  beat_t                                 table_token;
  logic [WINDOW-1:0][7:0]                table_bytes;
  logic [WINDOW-1:0]                     table_present;
  logic [BEAT_BYTES-1:0]                 table_startable;
  logic [BEAT_BYTES-1:0][BEAT_BYTES-1:0] second, third;
  logic [BEAT_BYTES-1:0][POS_BITS-1:0]   carry_position;
  logic [BEAT_BYTES-1:0][BEAT_BYTES-1:0] carry_spot;
  logic [BEAT_BYTES-1:0]                 carry_near;
  logic [BEAT_BYTES-1:0]                 carry_at_limit;
  logic [BEAT_BYTES-1:0]                 carry_parked;
  logic [BEAT_BYTES-1:0]                 carry_lands;
  logic                                  load_own, load_store, load_start;

  lane_successor compose (
    .core_clk, .core_reset,
    .token_in(window_token), .window_in(window_bytes), .present_in(window_present),
    .startable_in(startable), .follows_in(follows), .exit_position_in(exit_position),
    .exit_at_limit_in(exit_at_limit), .exit_parked_in(exit_parked),
    .exit_near_in(exit_near), .exit_lands_in(exit_lands),
    .token(table_token), .window(table_bytes), .present(table_present), .startable(table_startable),
    .second, .third,
    .carry(carry_position), .carry_spot, .carry_near, .carry_at_limit, .carry_parked, .carry_lands,
    .load_own, .load_store, .load_start
  );

  // the walk
  beat_t                            walk_token;
  logic [SLOTS-1:0][BEAT_BYTES-1:0] slot;
  logic                             walk_parked, walk_at_limit;
  logic [ENDS-1:0]                  end_spot;
  logic [POS_BITS-1:0]              carry_out;
  logic [WINDOW-1:0][7:0]           walk_bytes;
  logic [WINDOW-1:0]                walk_present;

  lane_walk walk (
    .core_clk, .core_reset,
    .token_in(table_token), .window_in(table_bytes), .present_in(table_present),
    .startable_in(table_startable), .second_in(second), .third_in(third),
    .carry_in(carry_position), .carry_spot_in(carry_spot), .carry_near_in(carry_near),
    .carry_at_limit_in(carry_at_limit), .carry_parked_in(carry_parked), .carry_lands_in(carry_lands),
    .load_own, .load_store, .load_start,
    .token(walk_token), .slot, .parked(walk_parked), .at_limit(walk_at_limit), .end_spot,
    .carry_out, .window(walk_bytes), .present(walk_present)
  );

  // check sequences
  beat_t               check_token;
  slot_t [SLOTS-1:0]   slots;
  last_t               last;
  logic                check_parked, check_at_limit;
  logic [POS_BITS-1:0] check_carry;
  logic                continuing_resolves, continuing_ends;
  logic [15:0]         continuing_hcs;
  logic [31:0]         continuing_fcs;
  logic [1:0][7:0]     check_lo_bytes;

  lane_checks checks (
    .core_clk, .core_reset,
    .token_in(walk_token), .slot_in(slot), .parked_in(walk_parked), .at_limit_in(walk_at_limit),
    .end_spot_in(end_spot), .carry_in(carry_out), .window_in(walk_bytes), .present_in(walk_present),
    .token(check_token), .slots, .last, .parked(check_parked), .at_limit(check_at_limit),
    .carry(check_carry), .continuing_resolves, .continuing_hcs, .continuing_ends, .continuing_fcs,
    .lo_bytes(check_lo_bytes)
  );

  // descriptors, requests, rows of outcomes and the flush
  logic                   row_valid, row_link;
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
    .token_in(check_token), .slots_in(slots), .last_in(last), .parked_in(check_parked),
    .at_limit_in(check_at_limit), .carry_in(check_carry),
    .continuing_resolves_in(continuing_resolves), .continuing_hcs_in(continuing_hcs),
    .continuing_ends_in(continuing_ends), .continuing_fcs_in(continuing_fcs), .lo_bytes_in(check_lo_bytes),
    .desc_valid, .desc, .request_valid, .request,
    .row_valid, .row_link, .row_channel, .row_events, .row_outcome, .row_flush,
    .row_carried_sid, .row_carried_start, .row_slot_sid, .row_slot_start, .row_open_sid, .row_open_start,
    .flush_complete
  );

  lane_events event_queue (
    .core_clk, .core_reset,
    .row_valid, .row_link, .row_channel, .row_events, .row_outcome, .row_flush,
    .row_carried_sid, .row_carried_start, .row_slot_sid, .row_slot_start, .row_open_sid, .row_open_start,
    .frame_event, .event_error_place, .event_error_sid, .event_error_position, .flush_done, .backlog
  );

endmodule
