module lane_issue
  import splitter_pkg::*;
  import lane_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_reset,

  input  logic [1:0]                    segment_valid,
  output logic [1:0]                    segment_ready,
  input  segment_desc_t [1:0]           segment_desc,
  input  logic [15:0]                   channel_enable,

  input  logic                          hold,
  input  logic                          flush_complete,

  output logic [1:0]                    read_en,
  output logic [1:0][2:0]               read_channel,
  output logic [1:0][BEAT_POS_BITS-1:0] read_beat,
  output beat_t                         issued
);

  // a taken descriptor, with its beats worked out on the way in
  typedef struct packed {
    logic                     marker;
    logic                     link;
    logic [2:0]               channel;
    logic [SID_BITS-1:0]      sid;
    logic                     sob, eob, gap;
    logic                     gap_only;
    logic                     enable;
    logic [3:0]               lo;
    logic [BEAT_POS_BITS-1:0] first_beat;
    logic [4:0]               last_end;
    logic [4:0]               cycles;
    logic                     within_two;
    logic                     one_cycle;
  } entry_t;

  function automatic entry_t prepare(input segment_desc_t segment, input logic link, input logic enable);
    entry_t     entry;
    logic [8:0] span;
    span             = 9'(segment.start[3:0]) + segment.length - 1'b1;
    entry            = '0;
    entry.marker     = segment.marker;
    entry.link       = link;
    entry.channel    = segment.channel;
    entry.sid        = segment.sid;
    entry.sob        = segment.sob;
    entry.eob        = segment.eob;
    entry.gap        = segment.gap;
    entry.gap_only   = !segment.marker && segment.length == '0;
    entry.enable     = enable;
    entry.lo         = segment.start[3:0];
    entry.first_beat = segment.start[POS_BITS-1:4];

    // a gap-only descriptor holds no byte, so it ends where it starts and takes one cycle
    if (entry.gap_only) begin
      entry.last_end   = {1'b0, segment.start[3:0]};
      entry.cycles     = 5'd1;
      entry.within_two = 1'b1;
      entry.one_cycle  = 1'b1;
    end else begin
      entry.last_end   = {1'b0, span[3:0]} + 5'd1;
      entry.cycles     = segment.marker ? 5'd0 : 5'(span[8:4]) + 5'd1;
      entry.within_two = !segment.marker && span[8:4] < 5'd2;
      entry.one_cycle  = !segment.marker && span[8:4] == '0;
    end
    return entry;
  endfunction

  // ---- segment port: a two-entry queue, filled a cycle before the beat stage needs it
  entry_t [1:0] queued;
  entry_t       head;
  logic [1:0]   count;
  logic         write_slot, read_slot;
  logic         prefer;
  logic [1:0]   take;
  logic         take_link, taking;
  entry_t       incoming;

  assign take      = segment_valid & segment_ready;
  assign taking    = |take;
  assign take_link = take[1];

  // both links' descriptors are prepared ahead of the take and picked by the ready register,
  // which is raised for one link at a time, so the adders do not wait for the take
  entry_t [1:0] prepared;

  for (genvar port = 0; port < 2; port++) begin : g_prepare
    assign prepared[port] = prepare(segment_desc[port], 1'(port), channel_enable[{1'(port), segment_desc[port].channel}]);
  end

  assign incoming = prepared[segment_ready[1]];

  // ---- beat stage
  logic                     at_head;
  logic                     marker_pending;
  logic                     flushing;
  logic                     link;
  logic                     enabled;
  logic [2:0]               channel;
  logic [SID_BITS-1:0]      sid;
  logic                     sob, eob, gap, gap_only;
  logic [3:0]               lo;
  logic [BEAT_POS_BITS-1:0] beat;
  logic [4:0]               last_end;
  logic [4:0]               left;

  logic active, at_last, can_pop, pop;

  assign head    = queued[read_slot];
  assign active  = left != 5'd0;
  assign at_last = left == 5'd1;
  assign can_pop = count != 2'd0 && !marker_pending && !flushing && (!active || at_last);
  assign pop     = can_pop && !hold;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      count          <= '0;
      write_slot     <= 1'b0;
      read_slot      <= 1'b0;
      prefer         <= 1'b0;
      left           <= '0;
      marker_pending <= 1'b0;
      flushing       <= 1'b0;
    end else begin
      count <= count + 2'(taking) - 2'(pop);
      if (taking) write_slot <= !write_slot;
      if (pop)    read_slot  <= !read_slot;
      if (taking) prefer <= !take_link;

      marker_pending <= 1'b0;
      if (pop) begin
        left           <= head.cycles;
        marker_pending <= head.marker;
      end else if (active) begin
        left <= left - 1'b1;
      end

      // a marker holds the stage until the flush is reported
      if (marker_pending)      flushing <= 1'b1;
      else if (flush_complete) flushing <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (taking) queued[write_slot] <= incoming;

    if (active) begin
      beat    <= beat + 1'b1;
      at_head <= 1'b0;
    end
    if (pop) begin
      link     <= head.link;
      channel  <= head.channel;
      sid      <= head.sid;
      sob      <= head.sob;
      eob      <= head.eob;
      gap      <= head.gap;
      gap_only <= head.gap_only;
      lo       <= head.lo;
      enabled  <= head.enable;
      beat     <= head.first_beat;
      last_end <= head.last_end;
      at_head  <= 1'b1;
    end
  end

  // ready rises for one link a cycle before the beat stage can use the entry, so the port
  // takes descriptors at the rate segments start. hold reaches this register a cycle late,
  // and the second entry keeps the descriptor that lets in. hold comes from other units'
  // flags, so the register is worked out for both outcomes of the pop and hold picks last.
  logic [1:0] ready_after;
  logic       want_link;

  for (genvar popped = 0; popped < 2; popped++) begin : g_ready
    logic [1:0] count_next;
    logic       next_one_cycle, open_next, left_next_low, taken_next;

    assign count_next     = count + 2'(taking) - 2'(popped);
    assign next_one_cycle = (popped ? count == 2'd2 : count != 2'd0) ? queued[read_slot ^ 1'(popped)].one_cycle
                                                                     : incoming.one_cycle;
    assign open_next      = !marker_pending && !(flushing && !flush_complete) && !(popped && head.marker);
    assign left_next_low  = popped ? head.within_two : left <= 5'd3;
    assign taken_next     = popped ? head.one_cycle : left <= 5'd2;
    assign ready_after[popped] = open_next && ((count_next == 2'd0 && left_next_low)
                                               || (count_next == 2'd1 && next_one_cycle && taken_next));
  end

  assign want_link = (segment_valid[0] == segment_valid[1]) ? (taking ? !take_link : prefer) : segment_valid[1];

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      segment_ready <= '0;
    end else begin
      segment_ready <= '0;
      if (!hold && ready_after[can_pop]) segment_ready[want_link] <= 1'b1;
    end
  end

  // ---- the beat issued this cycle goes to staging and down the pipeline from registers
  beat_t issuing;

  always_comb begin
    issuing        = '0;
    issuing.marker = marker_pending;
    issuing.link   = link;
    if (active) begin
      issuing.valid   = 1'b1;
      issuing.head    = at_head;
      issuing.channel = channel;
      issuing.beat    = beat;
      issuing.first   = at_head;
      issuing.last    = at_last;
      issuing.lo      = at_head ? lo : 4'd0;
      issuing.hi      = at_last ? last_end : 5'd16;
      issuing.sob     = sob;
      issuing.eob     = eob;
      issuing.gap     = gap;
      issuing.gap_only = gap_only;
      issuing.enable  = enabled;
      issuing.sid     = sid;
    end
  end

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      issued  <= '0;
      read_en <= '0;
    end else begin
      issued  <= issuing;
      read_en <= {active && !gap_only && link, active && !gap_only && !link};
    end
  end

  always_ff @(posedge core_clk) begin
    for (int port = 0; port < 2; port++) begin
      read_channel[port] <= channel;
      read_beat[port]    <= beat;
    end
  end

endmodule
