module rx_deframer
  import splitter_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        trained,
  input  logic [15:0] word,
  input  logic [7:0]  crc_error_limit,
  output logic        lost,
  output logic        stopped,

  output logic        write_en,
  output logic [70:0] write_data,
  input  logic [9:0]  write_level,

  output logic [2:0]  sync_error_gray,
  output logic [1:0]  header_error_gray,
  output logic [1:0]  payload_error_gray,
  output logic [1:0]  fifo_drop_gray
);

  // Free entries needed before a segment is accepted: 34 for the largest
  // segment, up to four in flight that the registered level misses, and the
  // cut entry, which is written without a room check.
  localparam int SEGMENT_ROOM = 40;
  localparam int FIFO_DEPTH   = 512;

  function automatic logic [7:0] crc8_byte(input logic [7:0] crc, input logic [7:0] data);
    logic [7:0] value;
    value = crc ^ data;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      value = value[7] ? ((value << 1) ^ 8'h07) : (value << 1);
    end
    return value;
  endfunction

  function automatic logic [15:0] crc16_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] value;
    value = crc ^ {data, 8'h00};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      value = value[15] ? ((value << 1) ^ 16'h1021) : (value << 1);
    end
    return value;
  endfunction

  typedef enum logic [2:0] {
    SCAN,
    HEADER_0,
    HEADER_1,
    HEADER_2,
    PAYLOAD,
    CHECK,
    SKIP
  } state_t;

  // Two registered words: current is walked and ahead is the next one. The
  // word classes and the data shares of both check sequences are worked out
  // from the input a cycle before a word becomes ahead, so that no
  // comparison or crc tree of the data sits behind the walk.
  logic [15:0] ahead;
  logic        ahead_sync, ahead_training, ahead_length_ok, trained_ahead;
  logic [7:0]  ahead_pair_share, ahead_pair_shift, ahead_check;
  logic [15:0] ahead_share_two, ahead_share_one;

  // The shares are linear in the word, so each bit is the parity of the word
  // bits that feed it. Written as a loop, the crc functions left xor chains
  // six look-ups deep behind the word, so the masks are worked out at
  // elaboration and every bit is one balanced parity tree.
  function automatic logic [55:0] ahead_terms(input logic [15:0] value);
    return {crc8_byte(crc8_byte(8'h00, value[7:0]), value[15:8]),
            crc8_byte(crc8_byte(crc8_byte(8'h00, value[7:0]), value[15:8]), 8'h00),
            crc8_byte(8'h00, value[7:0]) ^ value[15:8],
            crc16_byte(crc16_byte(16'h0000, value[7:0]), value[15:8]),
            crc16_byte(16'h0000, value[7:0])};
  endfunction

  function automatic logic [55:0][15:0] ahead_masks();
    logic [55:0][15:0] masks;
    logic [55:0]       terms;
    masks = '0;
    for (int input_bit = 0; input_bit < 16; input_bit++) begin
      terms = ahead_terms(16'(1) << input_bit);
      for (int output_bit = 0; output_bit < 56; output_bit++) masks[output_bit][input_bit] = terms[output_bit];
    end
    return masks;
  endfunction

  localparam logic [55:0][15:0] AHEAD_MASKS = ahead_masks();

  logic [55:0] ahead_next;

  for (genvar output_bit = 0; output_bit < 56; output_bit++) begin : g_parity
    assign ahead_next[output_bit] = ^(word & AHEAD_MASKS[output_bit]);
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      ahead            <= '0;
      ahead_sync       <= 1'b0;
      ahead_training   <= 1'b0;
      ahead_length_ok  <= 1'b0;
      trained_ahead    <= 1'b0;
      ahead_pair_share <= '0;
      ahead_pair_shift <= '0;
      ahead_check      <= '0;
      ahead_share_two  <= '0;
      ahead_share_one  <= '0;
    end else begin
      ahead            <= word;
      ahead_sync       <= (word == RX_SYNC_WORD);
      ahead_training   <= (word == RX_IDLE_WORD) || (word == RX_MARKER_WORD);
      ahead_length_ok  <= (word[7:0] >= 8'(MIN_PAYLOAD - 1));
      trained_ahead    <= trained;
      {ahead_pair_share, ahead_pair_shift, ahead_check, ahead_share_two, ahead_share_one} <= ahead_next;
    end
  end

  logic [15:0] current;
  logic        current_sync, current_training, current_unexpected;
  logic [15:0] data_share_two, data_share_one;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      current            <= '0;
      current_sync       <= 1'b0;
      current_training   <= 1'b0;
      current_unexpected <= 1'b0;
      data_share_two     <= '0;
      data_share_one     <= '0;
    end else begin
      current            <= ahead;
      current_sync       <= ahead_sync;
      current_training   <= ahead_training;
      current_unexpected <= !ahead_sync && !ahead_training;
      data_share_two     <= ahead_share_two;
      data_share_one     <= ahead_share_one;
    end
  end

  // the walk runs while trained and not stopped, and active is kept as a
  // register of its own
  state_t      state;
  logic        active;
  logic [7:0]  byte_low, byte_high;
  logic [7:0]  ahead_low, ahead_high;
  logic [8:0]  bytes_left;
  logic        two_bytes_next, last_payload_next;
  logic [7:0]  skip_left;
  logic        skip_done;
  logic [15:0] payload_crc;
  logic [63:0] pack_data;
  logic [1:0]  pack_lane;
  logic        pack_last_lane;
  logic [7:0]  unexpected_run;
  logic        run_at_lost;

  assign byte_low   = current[7:0];
  assign byte_high  = current[15:8];
  assign ahead_low  = ahead[7:0];
  assign ahead_high = ahead[15:8];

  // header, checked one word ahead with its crc run over the words ahead
  logic [7:0]      header_crc;
  logic [7:0]      header_crc_share;
  logic            reserved_good;
  logic            header_good;
  segment_header_t header;

  // The walk stops for good at alignment loss or at the crc error limit,
  // and the word after the deciding one is never counted. The payload check
  // is registered, so its cut is decided one word after the segment's last
  // word, and that word is kept out of the sync errors.
  logic lost_now, limit_now;
  logic at_limit;
  logic end_held, crc_good;
  logic header_limit_now, payload_error_now, payload_limit_now;

  assign lost_now          = active && (state == SCAN) && current_unexpected && run_at_lost;
  assign header_limit_now  = active && (state == HEADER_2) && !header_good && at_limit;
  assign payload_error_now = end_held && !crc_good;
  assign payload_limit_now = payload_error_now && at_limit;
  assign limit_now         = header_limit_now || payload_limit_now;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      active  <= 1'b0;
      lost    <= 1'b0;
      stopped <= 1'b0;
    end else begin
      active <= trained_ahead && !stopped && !lost_now && !limit_now;
      if (lost_now) lost <= 1'b1;
      if (lost_now || limit_now) stopped <= 1'b1;
    end
  end

  // the last-word and two-byte flags are worked out a word early from the
  // byte count
  logic        two_bytes;
  logic        last_payload;
  logic [15:0] payload_crc_next;
  logic [63:0] pack_next;

  // the crc is linear, so the share of the data bytes is ready in a register
  // and only the state share is left here
  assign payload_crc_next = two_bytes ? crc16_byte(crc16_byte(payload_crc, 8'h00), 8'h00) ^ data_share_two
                                      : crc16_byte(payload_crc, 8'h00) ^ data_share_one;

  assign two_bytes_next    = (bytes_left != 9'd3);
  assign last_payload_next = (bytes_left <= 9'd4);

  // bytes go in pairs, so an entry has four two-byte lanes
  always_comb begin
    pack_next = pack_data;
    for (int lane = 0; lane < 4; lane++) begin
      if (pack_lane == 2'(lane)) begin
        pack_next[16*lane +: 8] = byte_low;
        if (two_bytes) pack_next[16*lane + 8 +: 8] = byte_high;
      end
    end
  end

  // room in the segment fifo, from a registered level, so the flag misses up
  // to four entries in flight besides the one being decided
  logic [9:0] level;
  logic       room_segment;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      level        <= '0;
      room_segment <= 1'b0;
    end else begin
      level        <= write_level;
      room_segment <= (level <= 10'(FIFO_DEPTH - SEGMENT_ROOM));
    end
  end

  // segment entries
  logic      segment_write;
  logic      data_write;
  logic      header_taken;
  rx_entry_t segment_entry;

  assign data_write   = pack_last_lane || last_payload;
  assign header_taken = header_good && room_segment;

  always_comb begin
    segment_write = 1'b0;
    segment_entry = '0;
    if (active) begin
      case (state)
        HEADER_2: begin
          segment_entry.kind = ENTRY_HEADER;
          segment_entry.data = 64'(header);
          segment_write = header_taken;
        end
        PAYLOAD: begin
          segment_entry.kind  = ENTRY_DATA;
          segment_entry.count = {1'b0, pack_lane, two_bytes} + 4'd1;
          segment_entry.data  = pack_next;
          segment_write = data_write;
        end
        CHECK: begin
          segment_entry.kind = ENTRY_END;
          segment_write = 1'b1;
        end
        default: ;
      endcase
    end
  end

  // Crc error limit. Its bits cross apart, so for a cycle or two after a
  // write the limit can mix the old and new values. An error that close to a
  // write is outside what is specified.
  logic [7:0] limit;
  logic [7:0] limit_less_one;
  logic       limit_enabled;
  logic [7:0] crc_errors;
  logic [$clog2(CRC_GOOD_RUN)-1:0] good_run;
  logic       event_header_error;

  sync_bit #(.WIDTH(8)) limit_crossing (
    .clk(clk), .reset(reset), .async_in(crc_error_limit), .sync_out(limit)
  );

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      limit_less_one <= '0;
      limit_enabled  <= 1'b0;
      at_limit       <= 1'b0;
      crc_errors     <= '0;
      good_run       <= '0;
    end else begin
      limit_less_one <= limit - 1'b1;
      limit_enabled  <= (limit != 8'd0);
      at_limit       <= limit_enabled && (crc_errors >= limit_less_one);
      if (event_header_error || payload_error_now) begin
        if (crc_errors != 8'hFF) crc_errors <= crc_errors + 1'b1;
        good_run <= '0;
      end else if (end_held) begin
        // cleared by 64 good segments in a row
        good_run <= good_run + 1'b1;
        if (good_run == $bits(good_run)'(CRC_GOOD_RUN - 1)) crc_errors <= '0;
      end
    end
  end

  // Link counts for the core, which samples them every cycle. Each is a
  // gray code that steps at most once a cycle. A sample can find up to three
  // sync errors since the last one, which three bits tell apart, and at most
  // one of any other count, whose steps are at least four words apart.
  function automatic logic [1:0] gray_step_two(input logic [1:0] code);
    return {code[0], !code[1]};
  endfunction

  function automatic logic [2:0] gray_step_three(input logic [2:0] code);
    if (!(^code)) return {code[2:1], !code[0]};
    if (code[0])  return {code[2], !code[1], code[0]};
    return {!code[2], code[1:0]};
  endfunction

  logic event_unexpected, event_fifo_drop;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      event_unexpected   <= 1'b0;
      event_header_error <= 1'b0;
      event_fifo_drop    <= 1'b0;
    end else begin
      event_unexpected   <= active && (state == SCAN) && current_unexpected && !payload_limit_now;
      event_header_error <= active && (state == HEADER_2) && !header_good;
      event_fifo_drop    <= active && (state == HEADER_2) && header_good && !header_taken;
    end
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      sync_error_gray    <= '0;
      header_error_gray  <= '0;
      payload_error_gray <= '0;
      fifo_drop_gray     <= '0;
    end else begin
      if (event_unexpected)   sync_error_gray    <= gray_step_three(sync_error_gray);
      if (event_header_error) header_error_gray  <= gray_step_two(header_error_gray);
      if (payload_error_now)  payload_error_gray <= gray_step_two(payload_error_gray);
      if (event_fifo_drop)    fifo_drop_gray     <= gray_step_two(fifo_drop_gray);
    end
  end

  // Two write stages. The crc result of an end entry is registered on its
  // own and put in at the second stage. The only control entry is the cut,
  // bit 70, and no segment entry can be in the stage beside it because the
  // walk writes none in the cycle that stops it. Its other bits are left as
  // they come.
  logic      segment_valid, control_valid;
  rx_entry_t segment_held;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      segment_valid <= 1'b0;
      control_valid <= 1'b0;
      segment_held  <= '0;
      crc_good      <= 1'b0;
      end_held      <= 1'b0;
      write_en      <= 1'b0;
      write_data    <= '0;
    end else begin
      segment_valid <= segment_write;
      control_valid <= lost_now || limit_now;
      segment_held  <= segment_entry;
      crc_good      <= (payload_crc == {byte_low, byte_high});
      end_held      <= active && (state == CHECK);
      write_en      <= segment_valid || control_valid;
      write_data    <= {control_valid, segment_held[69:1], segment_held[0] || (end_held && crc_good)};
    end
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      run_at_lost <= 1'b0;
    end else if (active && state == SCAN) begin
      if (current_sync || current_training) run_at_lost <= 1'b0;
      else                                  run_at_lost <= (unexpected_run == 8'(RX_LOST_WORDS - 2));
    end
  end

  // segment walk
  state_t state_next;

  always_comb begin
    state_next = state;
    case (state)
      SCAN:     if (current_sync) state_next = HEADER_0;
      HEADER_0: state_next = HEADER_1;
      HEADER_1: state_next = HEADER_2;
      HEADER_2: begin
        if (!header_good)      state_next = SCAN;
        else if (header_taken) state_next = PAYLOAD;
        else                   state_next = SKIP;
      end
      PAYLOAD:  if (last_payload) state_next = CHECK;
      CHECK:    state_next = SCAN;
      SKIP:     if (skip_done) state_next = SCAN;
      default:  state_next = SCAN;
    endcase
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset)       state <= SCAN;
    else if (active) state <= state_next;
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      header           <= '0;
      header_crc       <= '0;
      header_crc_share <= '0;
      reserved_good    <= 1'b0;
      header_good      <= 1'b0;
      bytes_left       <= '0;
      two_bytes        <= 1'b1;
      last_payload     <= 1'b0;
      skip_left        <= '0;
      skip_done        <= 1'b0;
      payload_crc      <= '0;
      pack_data        <= '0;
      pack_lane        <= '0;
      pack_last_lane   <= 1'b0;
      unexpected_run   <= '0;
    end else if (active) begin
      case (state)
        SCAN: begin
          if (current_sync) begin
            unexpected_run <= '0;
            header_crc     <= crc8_byte(crc8_byte(HEADER_CRC_INIT, 8'h00), 8'h00) ^ ahead_pair_share;
          end else if (current_training) begin
            unexpected_run <= '0;
          end else begin
            unexpected_run <= unexpected_run + 1'b1;
          end
        end

        // bytes 0 and 1 here, bytes 2 and 3 ahead
        HEADER_0: begin
          header.sob     <= byte_low[7];
          header.eob     <= byte_low[6];
          header.channel <= byte_low[2:0];
          header.sid     <= {byte_high[5:0], ahead_low};
          header.sequence_number <= ahead_high;
          reserved_good  <= (byte_low[5:3] == 3'b000) && (byte_high[7:6] == 2'b00);
          header_crc     <= crc8_byte(crc8_byte(header_crc, 8'h00), 8'h00) ^ ahead_pair_share;
          header_crc_share <= crc8_byte(crc8_byte(crc8_byte(header_crc, 8'h00), 8'h00), 8'h00) ^ ahead_pair_shift;
        end

        // bytes 4 and 5 ahead
        HEADER_1: begin
          header.length <= {1'b0, ahead_low} + 9'd1;
          header_good   <= reserved_good && (header_crc_share == ahead_check) && ahead_length_ok;
        end

        HEADER_2: begin
          bytes_left     <= header.length;
          two_bytes      <= 1'b1;
          last_payload   <= 1'b0;
          payload_crc    <= PAYLOAD_CRC_INIT;
          pack_data      <= '0;
          pack_lane      <= '0;
          pack_last_lane <= 1'b0;
          skip_left      <= 8'(header.length[8:1] + {7'd0, header.length[0]});
          skip_done      <= 1'b0;
        end

        PAYLOAD: begin
          payload_crc  <= payload_crc_next;
          bytes_left   <= bytes_left - 9'd2;
          two_bytes    <= two_bytes_next;
          last_payload <= last_payload_next;
          if (data_write) begin
            pack_data      <= '0;
            pack_lane      <= '0;
            pack_last_lane <= 1'b0;
          end else begin
            pack_data      <= pack_next;
            pack_lane      <= pack_lane + 1'b1;
            pack_last_lane <= (pack_lane == 2'd2);
          end
        end

        // no room: the segment is passed over whole, payload words and crc
        SKIP: begin
          skip_left <= skip_left - 1'b1;
          skip_done <= (skip_left == 8'd1);
        end

        default: ;
      endcase
    end
  end

endmodule
