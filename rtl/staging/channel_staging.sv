module channel_staging
  import splitter_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_reset,

  input  logic                      in_valid,
  output logic                      in_ready,
  input  rx_entry_t                 in_entry,

  output logic                      segment_valid,
  input  logic                      segment_ready,
  output segment_desc_t             segment_desc,

  input  logic                      lane_read_en,
  input  logic [2:0]                lane_read_channel,
  input  logic [BEAT_POS_BITS-1:0]  lane_read_beat,
  input  logic                      aligner_read_request,
  input  logic [2:0]                aligner_read_channel,
  input  logic [BEAT_POS_BITS-1:0]  aligner_read_beat,
  output logic                      aligner_read_grant,
  output logic [127:0]              read_data,
  output logic                      read_lane_valid,
  output logic                      read_aligner_valid,

  input  logic                      release_valid,
  input  logic [2:0]                release_channel,
  input  logic [POS_BITS-1:0]       release_to,

  output logic [15:0]               occupancy,
  output logic                      event_segment,
  output logic                      event_gap,
  output logic                      event_no_space,

  input  logic                      filter_write,
  input  logic                      filter_read,
  input  logic [8:0]                filter_address,
  input  logic [31:0]               filter_write_data,
  output logic [31:0]               filter_read_data,
  output logic                      filter_read_valid,
  input  logic                      table_sweep,
  input  logic [9:0]                table_sweep_address,
  output logic                      event_drop,
  output logic [2:0]                event_drop_channel,
  output logic [8:0]                event_drop_bytes
);

  localparam int CHANNEL_COUNT = CHANNELS_PER_LINK;
  localparam int QUEUE_DEPTH_LOG2 = 6;

  // input buffer of two entries: the held entry is worked on, the waiting
  // one arrived while it was held
  /* verilator lint_off UNUSEDSIGNAL */
  rx_entry_t       held;
  /* verilator lint_on UNUSEDSIGNAL */
  logic            held_busy;
  segment_header_t held_header;
  logic            waiting_valid;
  rx_entry_t       waiting;
  logic            in_take;
  logic            held_free;
  logic            waiting_valid_next;
  logic            next_valid;
  rx_entry_t       next_entry;
  /* verilator lint_off UNUSEDSIGNAL */
  segment_header_t next_header;
  /* verilator lint_on UNUSEDSIGNAL */
  logic            next_header_kind;

  assign held_header = segment_header_t'(held.data[$bits(segment_header_t)-1:0]);
  assign in_take     = in_valid && in_ready;
  assign held_free   = !held_busy;
  assign next_valid  = waiting_valid || in_take;
  assign next_entry  = waiting_valid ? waiting : in_entry;
  assign next_header = segment_header_t'(next_entry.data[$bits(segment_header_t)-1:0]);
  assign next_header_kind = next_valid && (next_entry.kind == ENTRY_HEADER);

  assign waiting_valid_next = held_free ? (waiting_valid && in_take) : (waiting_valid || in_take);

  // The held entry's kind, with its valid bit, and the checks that need
  // only its own fields are decoded as it is loaded, so the hold decision
  // starts from registers and stays two look-ups deep. A header spends its
  // first cycle in the lookup and is then either a passed header or a skip.
  logic is_lookup, is_header, is_skip, is_data, is_end, is_flush;
  logic end_passed, end_queues;
  logic data_count_ok;
  logic open_queues;
  logic drop, pass;
  logic next_gap, next_use_table, next_forced;
  logic header_gap, header_use_table, header_forced, header_pass_forced;
  logic [15:0] header_select;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      header_gap         <= 1'b0;
      header_select      <= '0;
      header_use_table   <= 1'b0;
      header_forced      <= 1'b0;
      header_pass_forced <= 1'b0;
      is_lookup     <= 1'b0;
      is_header     <= 1'b0;
      is_skip       <= 1'b0;
      is_data       <= 1'b0;
      is_end        <= 1'b0;
      is_flush      <= 1'b0;
      end_passed    <= 1'b0;
      end_queues    <= 1'b0;
      data_count_ok <= 1'b0;
      waiting_valid <= 1'b0;
      in_ready      <= 1'b0;
    end else begin
      // the lookup's inputs other than the table word are registered here
      // and are zero outside the lookup cycle, so pass and drop are too
      if (held_free) begin
        header_gap         <= next_gap;
        header_forced      <= next_header_kind && next_forced;
        header_pass_forced <= next_header_kind && !next_use_table && !next_forced;
        header_use_table   <= next_header_kind && next_use_table;
        for (int b = 0; b < 16; b++)
          header_select[b] <= next_header_kind && next_header.sid[3:0] == 4'(b);
        is_lookup  <= next_header_kind;
        is_data    <= next_valid && (next_entry.kind == ENTRY_DATA);
        is_end     <= next_valid && (next_entry.kind == ENTRY_END);
        is_flush   <= next_valid && (next_entry.kind == ENTRY_FLUSH);
        end_passed <= next_valid && (next_entry.kind == ENTRY_END) && next_entry.data[0];
        end_queues <= next_valid && (next_entry.kind == ENTRY_END) && next_entry.data[0] && open_queues;
        data_count_ok <= next_valid && (next_entry.kind == ENTRY_DATA)
                         && (next_entry.count != 4'd0) && (next_entry.count <= 4'd8);
      end else if (is_lookup) begin
        is_lookup          <= 1'b0;
        header_select      <= '0;
        header_use_table   <= 1'b0;
        header_forced      <= 1'b0;
        header_pass_forced <= 1'b0;
      end
      if (held_free || is_lookup) begin
        is_header <= pass;
        is_skip   <= drop;
      end
      waiting_valid <= waiting_valid_next;
      in_ready      <= !waiting_valid_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (held_free) held <= next_entry;
    if (in_take && !(held_free && !waiting_valid)) waiting <= in_entry;
  end

  // channel state
  logic [POS_BITS-1:0]  committed      [CHANNEL_COUNT];
  logic [PAGE_BITS-1:0] committed_page [CHANNEL_COUNT];
  logic [PAGE_BITS-1:0] tail           [CHANNEL_COUNT];
  logic [PAGE_BITS-1:0] target         [CHANNEL_COUNT];
  logic [CHANNEL_COUNT-1:0] expected_valid;
  logic [CHANNEL_COUNT-1:0] committed_page_start;
  logic [CHANNEL_COUNT-1:0] committed_last_beat;

  // open segment, a skip when the filter drops it
  logic                 open;
  logic                 open_good;
  logic                 open_skip;
  logic                 open_gap;
  logic [2:0]           open_channel;
  logic [13:0]          open_sid;
  logic                 open_sob, open_eob;
  logic [7:0]           open_next_sequence;
  logic [8:0]           open_length;
  logic [8:0]           remaining;
  logic                 remaining_zero;
  logic                 remaining_eight;
  logic                 page_risk;
  logic                 last_beat;
  logic [POS_BITS-1:0]  open_start;
  logic [POS_BITS-1:0]  write_position;
  logic [PAGE_BITS-1:0] write_page;
  logic                 write_page_valid;
  logic [PAGE_BITS-1:0] new_page;
  logic                 new_page_valid;

  // free pages: a spare page held ready, pages never handed out since
  // reset, then recycled pages
  logic [7:0]           fresh;
  logic [7:0]           free_count;
  logic                 allocated;
  logic                 free_wait;
  logic                 spare_valid;
  logic [PAGE_BITS-1:0] free_head;
  logic [PAGE_BITS-1:0] recycled_head;
  logic                 recycled_any;
  logic                 refill;
  logic                 allocate;
  logic                 push_valid;
  logic [PAGE_BITS-1:0] push_page;

  (* ram_style = "distributed" *) logic [PAGE_BITS-1:0] free_list [PAGES];
  logic [PAGE_BITS:0] free_write_pointer, free_read_pointer;

  assign recycled_head = free_list[free_read_pointer[PAGE_BITS-1:0]];
  assign recycled_any  = (free_write_pointer != free_read_pointer);
  assign refill        = !spare_valid && (!fresh[7] || recycled_any);

  always_ff @(posedge core_clk) begin
    if (push_valid) free_list[free_write_pointer[PAGE_BITS-1:0]] <= push_page;
  end

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      free_write_pointer <= '0;
      free_read_pointer  <= '0;
      fresh              <= '0;
      spare_valid        <= 1'b0;
      free_head          <= '0;
    end else begin
      if (push_valid) free_write_pointer <= free_write_pointer + 1'b1;
      if (allocated) spare_valid <= 1'b0;

      // The spare is cleared a cycle after it is taken and refilled in the
      // cycle after that, which keeps the allocation off every enable here.
      // A segment takes at most one page, so the entry after an allocation
      // never needs the spare.
      if (refill) begin
        spare_valid <= 1'b1;
        if (!fresh[7]) begin
          free_head <= fresh[PAGE_BITS-1:0];
          fresh     <= fresh + 8'd1;
        end else begin
          free_head         <= recycled_head;
          free_read_pointer <= free_read_pointer + 1'b1;
        end
      end
    end
  end

  // segment queue to the lane, in distributed RAM with its own output stage
  logic          queue_write;
  segment_desc_t queue_desc;
  logic          queue_full;
  logic          queue_store;
  segment_desc_t queue_store_desc;
  logic [QUEUE_DEPTH_LOG2:0] queue_count;
  logic          queue_pop;
  /* verilator lint_off UNUSEDSIGNAL */
  logic          queue_above;
  /* verilator lint_on UNUSEDSIGNAL */

  // Descriptors are registered before the queue, so its write enable comes
  // from a flip-flop. The count covers that register, the memory and the
  // output stage, so full still means 64.
  assign queue_pop = segment_valid && segment_ready;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      queue_store <= 1'b0;
      queue_count <= '0;
    end else begin
      queue_store <= queue_write;
      queue_count <= queue_count + (QUEUE_DEPTH_LOG2+1)'(queue_write) - (QUEUE_DEPTH_LOG2+1)'(queue_pop);
    end
  end

  always_ff @(posedge core_clk) begin
    queue_store_desc <= queue_desc;
  end

  block_fifo #(.WIDTH($bits(segment_desc_t)), .DEPTH_LOG2(QUEUE_DEPTH_LOG2), .LUT_RAM(1'b1)) segment_queue (
    .core_clk, .core_reset,
    .write_en(queue_store), .write_data(queue_store_desc),
    .read_en(segment_ready), .head_valid(segment_valid), .head_data(segment_desc),
    .above(queue_above)
  );

  assign queue_full = queue_count[QUEUE_DEPTH_LOG2];

  // data entry placement
  logic [3:0]          offset;
  logic [3:0]          count;
  (* keep *) logic     data_ready;
  (* keep *) logic     data_hold;
  logic                data_drop;
  (* keep *) logic     fits_above, fits_equal, fits_low;
  (* keep *) logic     data_take;
  logic                need_page;
  logic                crossing;
  logic                first_page;
  logic                into_new_page;
  logic [PAGE_BITS-1:0] page_current, page_low, page_wrap;
  logic [3:0]          beat_low, beat_high;
  logic [POS_BITS-1:0] write_position_next;
  logic [8:0]          remaining_after;

  assign offset    = write_position[3:0];
  assign count     = held.count;
  // The low bits of the count are compared with the bytes left in two
  // kept levels, so that the take is the third.
  assign fits_above = (count[2] < remaining[2]) || ((count[2] == remaining[2]) && (count[1] < remaining[1]));
  assign fits_equal = (count[2:1] == remaining[2:1]);
  assign fits_low   = fits_above || (fits_equal && (count[0] <= remaining[0]));
  assign crossing  = ({1'b0, offset} + {1'b0, count}) > 5'd16;
  assign first_page    = !write_page_valid;
  assign into_new_page = crossing && last_beat;
  assign page_current = allocated ? free_head : write_page;
  assign page_low  = (first_page || allocated) ? free_head : write_page;
  assign page_wrap = last_beat ? free_head : page_low;
  assign beat_low  = write_position[7:4];
  assign beat_high = beat_low + 4'd1;
  assign write_position_next = write_position + POS_BITS'(count);
  assign remaining_after     = remaining - 9'(count);

  // A DATA entry of an open segment waits while the spare is empty and
  // its write position is at a page start or in a page's last beat, whether
  // or not its count needs a new page. The wait lasts a cycle at most while
  // the segment is open, and the hold decision does not wait for the count.
  assign need_page = first_page || into_new_page;
  assign data_hold = is_data && open && !spare_valid && page_risk;
  assign data_ready = data_count_ok && open_good && (spare_valid || !page_risk);
  assign data_take  = data_ready && (remaining_eight || (!count[3] && fits_low));
  assign data_drop  = is_data && open && !data_hold && !data_take;
  assign allocate  = data_take && need_page;

  logic [15:0]                  lane_in_range;
  logic [7:0]                   lane_byte    [16];
  logic [STAGING_ADDR_BITS-1:0] lane_address [16];
  logic [63:0]                  held_bytes;

  assign held_bytes = held.data;

  // A lane below the offset is written only by an entry that crosses into
  // the next beat, so its page needs the last-beat flag and not the count.
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      logic [3:0] relative;
      relative         = 4'(j) - offset;
      lane_in_range[j] = (relative < count);
      lane_byte[j]     = held_bytes[8*relative[2:0] +: 8];
      lane_address[j]  = (4'(j) >= offset) ? {page_low, beat_low} : {page_wrap, beat_high};
    end
  end

  // entry outcomes: a passed segment commits at its END, a skip completes
  // there and queues a gap-only descriptor when it found a gap
  logic commit_ok;
  logic end_commits;
  logic complete;
  logic commit;
  logic skip_done;
  logic abort;
  logic marker;
  logic header_wait;
  logic header_take;
  logic end_done;
  (* keep *) logic hold_header;
  (* keep *) logic hold_end;

  assign commit_ok   = open_good && held.data[0] && remaining_zero;
  assign end_commits = end_passed && open_good && remaining_zero;
  assign header_wait = is_header && free_wait;
  assign header_take = is_skip || (is_header && !free_wait);
  assign end_done    = is_end && !hold_end;

  // the hold is built from three kept terms of four registers each and the
  // lookup cycle, which keeps it two look-ups deep
  assign hold_header = (is_header && free_wait) || (is_flush && queue_full);
  assign hold_end    = end_queues && open_good && remaining_zero && queue_full;
  assign held_busy   = is_lookup || hold_header || data_hold || hold_end;

  assign complete  = end_commits && !hold_end;
  assign commit    = complete && !open_skip;
  assign skip_done = complete && open_skip;
  assign marker    = is_flush && !queue_full;
  assign abort     = open && (header_take || (is_end && !commit_ok) || marker);

  always_comb begin
    queue_desc = '0;
    if (marker) begin
      queue_desc.marker = 1'b1;
    end else begin
      queue_desc.channel = open_channel;
      queue_desc.sid     = open_sid;
      queue_desc.sob     = open_sob && !open_skip;
      queue_desc.eob     = open_eob && !open_skip;
      queue_desc.gap     = open_gap;
      queue_desc.start   = open_start;
      queue_desc.length  = open_skip ? 9'd0 : open_length;
    end
  end

  assign queue_write = (complete && open_queues) || marker;

  // segment state
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      open             <= 1'b0;
      open_good        <= 1'b0;
      open_skip        <= 1'b0;
      open_gap         <= 1'b0;
      open_queues      <= 1'b0;
      open_channel     <= '0;
      open_sid         <= '0;
      open_sob         <= 1'b0;
      open_eob         <= 1'b0;
      open_next_sequence <= '0;
      open_length      <= '0;
      remaining        <= '0;
      remaining_zero   <= 1'b1;
      remaining_eight  <= 1'b0;
      page_risk        <= 1'b1;
      last_beat        <= 1'b0;
      open_start       <= '0;
      write_position   <= '0;
      write_page       <= '0;
      write_page_valid <= 1'b0;
      new_page         <= '0;
      new_page_valid   <= 1'b0;
    end else begin
      if (end_done || marker) begin
        open      <= 1'b0;
        open_good <= 1'b0;
      end

      // A header and a data take never meet. The header is written last,
      // so the late take reaches these registers as an enable only. A skip
      // keeps the page flags that let it take no page and never wait.
      if (data_take) begin
        write_position   <= write_position_next;
        remaining        <= remaining_after;
        remaining_zero   <= (remaining_after == 9'd0);
        remaining_eight  <= (remaining_after >= 9'd8);
        write_page_valid <= open_skip || (write_position_next[7:0] != 8'd0);
        page_risk        <= !open_skip && ((write_position_next[7:0] == 8'd0) || (write_position_next[7:4] == 4'hF));
        last_beat        <= !open_skip && (write_position_next[7:4] == 4'hF);
      end

      // The page is recorded a cycle after the allocation, while it is
      // still in free_head, and a header in that cycle takes precedence.
      if (allocated) begin
        write_page     <= free_head;
        new_page       <= free_head;
        new_page_valid <= 1'b1;
      end

      if (header_take) begin
        open             <= 1'b1;
        open_good        <= 1'b1;
        open_skip        <= is_skip;
        open_gap         <= header_gap;
        open_queues      <= !is_skip || header_gap;
        open_channel     <= held_header.channel;
        open_sid         <= held_header.sid;
        open_sob         <= held_header.sob;
        open_eob         <= held_header.eob;
        open_next_sequence <= held_header.sequence_number + 8'd1;
        open_length      <= held_header.length;
        remaining        <= held_header.length;
        remaining_zero   <= (held_header.length == 9'd0);
        remaining_eight  <= (held_header.length >= 9'd8);
        open_start       <= committed[held_header.channel];
        write_position   <= committed[held_header.channel];
        write_page       <= committed_page[held_header.channel];
        write_page_valid <= is_skip || !committed_page_start[held_header.channel];
        page_risk        <= !is_skip && (committed_page_start[held_header.channel] || committed_last_beat[held_header.channel]);
        last_beat        <= !is_skip && committed_last_beat[held_header.channel];
        new_page_valid   <= 1'b0;
      end

      if (data_drop) open_good <= 1'b0;
    end
  end

  // committed positions, with the page flags of each position kept beside
  // it for the header, and whether a sequence number is expected
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      for (int c = 0; c < CHANNEL_COUNT; c++) begin
        committed[c]      <= '0;
        committed_page[c] <= '0;
      end
      expected_valid       <= '0;
      committed_page_start <= '1;
      committed_last_beat  <= '0;
    end else begin
      if (commit) begin
        committed[open_channel]            <= write_position;
        committed_page[open_channel]       <= page_current;
        committed_page_start[open_channel] <= !write_page_valid;
        committed_last_beat[open_channel]  <= last_beat;
      end
      if (complete) expected_valid[open_channel] <= 1'b1;
      if (marker) expected_valid <= '0;
    end
  end

  // Drop filter. The table word of the next entry's SID is read at the
  // edge that loads it, and everything else that the header's decision needs
  // is worked out before that edge into registers, because the block RAM's
  // data comes late in the lookup cycle. An END that completes in the loading
  // cycle is passed straight to the next header of its channel.
  logic [15:0] lookup_word;
  logic        lookup_hit, lookup_written;
  logic        burst_open, burst_drop;
  logic        burst_write;
  logic [7:0]  expected;
  logic        completes_channel;
  logic        next_known;
  logic        next_match;
  logic        next_continues;

  drop_table table_memory (
    .core_clk, .core_reset,
    .filter_write, .filter_read, .filter_address, .filter_write_data,
    .filter_read_data, .filter_read_valid,
    .table_sweep, .table_sweep_address,
    .lookup_sid(next_header.sid),
    .lookup_word, .lookup_hit, .lookup_written
  );

  // Expected sequence numbers and the burst state of each channel sit in
  // distributed RAM, read at the next entry's channel. Both are used only
  // while expected_valid is set, which a core reset and a FLUSH clear, so
  // clearing that bit closes every open burst of the link.
  (* ram_style = "distributed" *) logic [7:0] expected_number [CHANNEL_COUNT];
  (* ram_style = "distributed" *) logic [1:0] burst_state [CHANNEL_COUNT];

  assign expected                 = expected_number[next_header.channel];
  assign {burst_open, burst_drop} = burst_state[next_header.channel];

  always_ff @(posedge core_clk) begin
    if (complete) expected_number[open_channel] <= open_next_sequence;
  end

  // A header's burst state is written in every cycle after its lookup
  // until it is taken, from its registered decision. A header loaded as
  // another is taken would read the state before that write. The receive
  // link never sends one, because every segment has a DATA entry, and such
  // a header continues no burst.
  assign burst_write = is_header || is_skip;

  always_ff @(posedge core_clk) begin
    if (burst_write) burst_state[held_header.channel] <= {!held_header.eob, is_skip};
  end

  assign completes_channel = complete && (open_channel == next_header.channel);
  assign next_known        = completes_channel || (expected_valid[next_header.channel] && !marker);
  assign next_match        = completes_channel ? (next_header.sequence_number == open_next_sequence)
                                               : (next_header.sequence_number == expected);
  assign next_continues    = burst_open && !next_header.sob && next_known && next_match && !burst_write;
  assign next_gap          = next_known && !next_match;
  assign next_use_table    = !next_continues && !lookup_hit;
  assign next_forced       = next_continues ? burst_drop : lookup_hit && lookup_written;

  // The table bit is an AND-OR of the block RAM's data with the registered
  // one-hot SID[3:0], three look-ups deep. The pass decision is a second
  // AND-OR beside it, so neither register waits for an inverter, and both
  // are zero outside the lookup cycle.
  (* keep *) logic [7:0] drop_pair, pass_pair;
  (* keep *) logic [1:0] drop_half, pass_half;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      drop_pair[p] = (lookup_word[2 * p] && header_select[2 * p]) || (lookup_word[2 * p + 1] && header_select[2 * p + 1]);
      pass_pair[p] = (!lookup_word[2 * p] && header_select[2 * p]) || (!lookup_word[2 * p + 1] && header_select[2 * p + 1]);
    end
    for (int h = 0; h < 2; h++) begin
      drop_half[h] = |drop_pair[4 * h +: 4];
      pass_half[h] = |pass_pair[4 * h +: 4];
    end
  end

  assign drop = (header_use_table && |drop_half) || header_forced;
  assign pass = (header_use_table && |pass_half) || header_pass_forced;

  // ring of page numbers, one per channel, indexed by position[14:8]
  (* no_rw_check *) logic [PAGE_BITS-1:0] ring [CHANNEL_COUNT * PAGES];

  // the ring entry of a new page is written a cycle after the allocation,
  // which is still before its segment can be committed and read
  logic                 ring_write;
  logic [9:0]           ring_write_address;
  logic [PAGE_BITS-1:0] ring_write_page;
  logic [9:0]           port_b_address;
  logic [PAGE_BITS-1:0] port_b_page;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      ring_write         <= 1'b0;
      ring_write_address <= '0;
      ring_write_page    <= '0;
    end else begin
      ring_write         <= allocate;
      ring_write_address <= {open_channel, first_page ? write_position[14:8] : write_position[14:8] + 7'd1};
      ring_write_page    <= free_head;
    end
  end

  // Page release: each channel's tail walks up to its target, one page every
  // three cycles. The channel is picked into a register and its tail read in
  // the next cycle, so no compare feeds the tail multiplexer. A pick is never
  // stale, because it is made after the last tail update and targets only
  // move forward.
  logic [CHANNEL_COUNT-1:0] release_pending;
  logic [2:0]               pick_channel;
  logic                     picked_valid;
  logic [2:0]               picked_channel;
  logic                     free_selected;
  logic [2:0]               free_channel;
  logic [PAGE_BITS-1:0]     free_index;
  logic                     free_issue;
  logic                     free_issued;
  logic                     abort_push;
  logic                     abort_pending;
  logic [PAGE_BITS-1:0]     abort_page;

  always_comb begin
    pick_channel = '0;
    for (int c = CHANNEL_COUNT - 1; c >= 0; c--) begin
      release_pending[c] = (tail[c] != target[c]);
      if (release_pending[c]) pick_channel = 3'(c);
    end
  end

  // an aborted segment's page waits for a cycle in which the free list's
  // write port is not taken by a ring read started the cycle before
  assign abort_push = abort && (new_page_valid || allocated);
  assign free_issue = free_selected && !ring_write && !abort_pending;

  assign port_b_address = ring_write ? ring_write_address : {free_channel, free_index};

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      picked_valid   <= 1'b0;
      picked_channel <= '0;
      free_selected  <= 1'b0;
      free_channel   <= '0;
      free_index     <= '0;
    end else if (!free_selected && !picked_valid) begin
      picked_valid   <= |release_pending;
      picked_channel <= pick_channel;
    end else if (!free_selected) begin
      picked_valid  <= 1'b0;
      free_selected <= 1'b1;
      free_channel  <= picked_channel;
      free_index    <= tail[picked_channel];
    end else if (free_issue) begin
      free_selected <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (ring_write) ring[port_b_address] <= ring_write_page;
    port_b_page <= ring[port_b_address];
  end

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      free_issued   <= 1'b0;
      abort_pending <= 1'b0;
      abort_page    <= '0;
    end else begin
      free_issued <= free_issue;
      if (abort_push) begin
        abort_pending <= 1'b1;
        abort_page    <= allocated ? free_head : new_page;
      end else if (!free_issued) begin
        abort_pending <= 1'b0;
      end
    end
  end

  assign push_valid = free_issued || abort_pending;
  assign push_page  = free_issued ? port_b_page : abort_page;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      for (int c = 0; c < CHANNEL_COUNT; c++) tail[c] <= '0;
    end else if (free_issue) begin
      tail[free_channel] <= free_index + 7'd1;
    end
  end

  // A release is taken only when it lies between the target and the
  // committed position, so a stale or repeated one never frees live pages.
  // It is registered as it arrives, the channel's target and committed
  // position are looked up in the next cycle, and the check is made in the
  // cycle after, against the looked-up target and against the release
  // before it, which may move the target meanwhile.
  logic                 release_arrived;
  logic [2:0]           release_arrived_channel;
  logic [POS_BITS-1:0]  release_arrived_to;
  logic                 release_held;
  logic [2:0]           release_held_channel;
  logic [POS_BITS-1:0]  release_held_to;
  logic                 release_check;
  logic [2:0]           release_check_channel;
  logic [PAGE_BITS-1:0] release_check_page;
  logic                 release_within_target;
  logic                 release_within_previous;
  logic                 release_take;
  logic                 release_took;
  logic [PAGE_BITS-1:0] held_target;
  logic [POS_BITS-1:0]  held_committed;

  // the lookup sees a target written by a take in the same cycle
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      release_arrived         <= 1'b0;
      release_arrived_channel <= '0;
      release_arrived_to      <= '0;
      held_target             <= '0;
      held_committed          <= '0;
    end else begin
      release_arrived         <= release_valid;
      release_arrived_channel <= release_channel;
      release_arrived_to      <= release_to;
      if (release_take && (release_check_channel == release_arrived_channel))
        held_target <= release_check_page;
      else
        held_target <= target[release_arrived_channel];
      held_committed          <= committed[release_arrived_channel];
    end
  end

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      release_held            <= 1'b0;
      release_held_channel    <= '0;
      release_held_to         <= '0;
      release_check           <= 1'b0;
      release_check_channel   <= '0;
      release_check_page      <= '0;
      release_within_target   <= 1'b0;
      release_within_previous <= 1'b0;
      release_took            <= 1'b0;
    end else begin
      release_held            <= release_arrived;
      release_held_channel    <= release_arrived_channel;
      release_held_to         <= release_arrived_to;
      release_check           <= release_held;
      release_check_channel   <= release_held_channel;
      release_check_page      <= release_held_to[14:8];
      release_within_target   <= ({release_held_to[14:8] - held_target, release_held_to[7:0]}
                                  <= {held_committed[14:8] - held_target, held_committed[7:0]});
      release_within_previous <= ({release_held_to[14:8] - release_check_page, release_held_to[7:0]}
                                  <= {held_committed[14:8] - release_check_page, held_committed[7:0]});
      release_took            <= release_take && (release_check_channel == release_held_channel);
    end
  end

  assign release_take = release_check && (release_took ? release_within_previous : release_within_target);

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      for (int c = 0; c < CHANNEL_COUNT; c++) target[c] <= '0;
    end else if (release_take) begin
      target[release_check_channel] <= release_check_page;
    end
  end

  // free page count, a page read from the ring is counted once it is
  // pushed and an allocation a cycle after it is made, with the header's
  // low-count compare kept as a register
  logic [7:0] free_count_next;
  logic       allocation_possible;

  // the header check allows for an allocation that the held entry may
  // make, which leaves the count out of it
  assign allocation_possible = is_data && open && spare_valid && page_risk;

  assign free_count_next = free_count - 8'(allocated) + 8'(push_valid);

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      allocated  <= 1'b0;
      free_count <= 8'(PAGES);
      free_wait  <= (PAGES < 2);
    end else begin
      allocated  <= allocate;
      free_count <= free_count_next;
      free_wait  <= allocation_possible ? (free_count_next < 8'd3) : (free_count_next < 8'd2);
    end
  end

  // memory, one 2,048 x 8 block per byte lane so each lane has its own
  // write address and a data entry that straddles two beats is written at once
  logic [STAGING_ADDR_BITS-1:0] read_address;
  logic [PAGE_BITS-1:0]         read_page;
  logic [3:0]                   read_low;
  logic                         lane_pending, aligner_pending;

  // aligner reads wait in a queue of two and are served in cycles without
  // a lane read; the grant says the queue can take one more in this cycle
  typedef struct packed {
    logic [2:0]               channel;
    logic [BEAT_POS_BITS-1:0] beat;
  } aligner_read_t;

  aligner_read_t aligner_head, aligner_second;
  logic [1:0]    aligner_queued;
  logic          aligner_take;
  logic          aligner_serve;
  logic [1:0]    aligner_queued_next;

  assign aligner_take  = aligner_read_request && aligner_read_grant;
  assign aligner_serve = aligner_queued[0] && !lane_read_en;

  always_comb begin
    case ({aligner_take, aligner_serve})
      2'b10:   aligner_queued_next = {aligner_queued[0], 1'b1};
      2'b01:   aligner_queued_next = {1'b0, aligner_queued[1]};
      default: aligner_queued_next = aligner_queued;
    endcase
  end

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      aligner_queued     <= '0;
      aligner_read_grant <= 1'b0;
    end else begin
      aligner_queued     <= aligner_queued_next;
      aligner_read_grant <= !aligner_queued_next[1];
    end
  end

  // a taken read goes to the first slot that is free after this cycle's serve
  always_ff @(posedge core_clk) begin
    if (aligner_serve) aligner_head <= aligner_second;
    if (aligner_take) begin
      if (aligner_queued[0] && !aligner_serve) aligner_second <= {aligner_read_channel, aligner_read_beat};
      else                                     aligner_head   <= {aligner_read_channel, aligner_read_beat};
    end
  end

  always_ff @(posedge core_clk) begin
    if (lane_read_en) begin
      read_page <= ring[{lane_read_channel, lane_read_beat[10:4]}];
      read_low  <= lane_read_beat[3:0];
    end else begin
      read_page <= ring[{aligner_head.channel, aligner_head.beat[10:4]}];
      read_low  <= aligner_head.beat[3:0];
    end
  end

  assign read_address = {read_page, read_low};

  // Byte writes are registered next to each block RAM, because the blocks
  // are spread over the device. A write lands a cycle later, which is still
  // before its segment can be committed and read. The take and the lane's
  // range check are registered apart and the write enable is their product,
  // so the range check does not wait for the take.
  for (genvar j = 0; j < 16; j++) begin : byte_lane
    (* no_rw_check *) logic [7:0] memory [STAGING_BEATS];
    logic                         store_take;
    logic                         store_in_range;
    logic [7:0]                   store_byte;
    logic [STAGING_ADDR_BITS-1:0] store_address;

    always_ff @(posedge core_clk or posedge core_reset) begin
      if (core_reset) store_take <= 1'b0;
      else            store_take <= data_take;
    end

    always_ff @(posedge core_clk) begin
      store_in_range <= lane_in_range[j];
      store_byte     <= lane_byte[j];
      store_address  <= lane_address[j];
    end

    always_ff @(posedge core_clk) begin
      if (store_take && store_in_range && !open_skip) memory[store_address] <= store_byte;
    end

    always_ff @(posedge core_clk) begin
      read_data[8*j +: 8] <= memory[read_address];
    end
  end

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      lane_pending       <= 1'b0;
      aligner_pending    <= 1'b0;
      read_lane_valid    <= 1'b0;
      read_aligner_valid <= 1'b0;
    end else begin
      lane_pending       <= lane_read_en;
      aligner_pending    <= aligner_serve;
      read_lane_valid    <= lane_pending;
      read_aligner_valid <= aligner_pending;
    end
  end

  // status and events
  logic no_space_seen;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      occupancy      <= '0;
      event_segment  <= 1'b0;
      event_gap      <= 1'b0;
      event_no_space <= 1'b0;
      event_drop     <= 1'b0;
      no_space_seen  <= 1'b0;
    end else begin
      occupancy      <= {8'(PAGES) - free_count, 8'h00};
      event_segment  <= complete;
      event_gap      <= complete && open_gap;
      event_no_space <= header_wait && !no_space_seen;
      event_drop     <= skip_done;
      no_space_seen  <= header_wait;
    end
  end

  // The next header is taken two cycles after a skip's END at the
  // earliest, so the open segment's channel and length still describe the
  // skip in the cycle of event_drop.
  assign event_drop_channel = open_channel;
  assign event_drop_bytes   = open_length;

endmodule
