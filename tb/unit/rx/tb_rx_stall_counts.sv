`timescale 1ps / 1ps

module tb_rx_stall_counts;
  import splitter_pkg::*;

  // forwarded clock period 3332 ps, one bit per clock edge
  localparam int     BIT_PS       = 1666;
  localparam int     HALF_BIT_PS  = 833;
  localparam int     WORD_PS      = 4 * BIT_PS;
  localparam int     CORE_HALF_PS = 5333;
  localparam longint WINDOW_PS    = 64'd12_000_000;

  // segment fifo room rule
  localparam int FIFO_ENTRIES = 512;
  localparam int SEGMENT_ROOM = 40;

  // scenario
  localparam int PAYLOAD_BYTES   = 252;
  localparam int SEGMENTS        = 80;
  localparam int BAD_HEADER_AT   = 40;
  localparam int BAD_HEADER_NEXT = 44;
  localparam int SCAN_WORDS      = 4;
  localparam int STALLED_LIMIT   = 2;
  localparam int LATER_SEGMENTS  = 3;

  localparam int GOOD        = 0;
  localparam int BAD_PAYLOAD = 1;
  localparam int BAD_HEADER  = 2;

  localparam logic [2:0] ITEM_WORD  = 3'd0;
  localparam logic [2:0] ITEM_STOP  = 3'd1;
  localparam logic [2:0] ITEM_STALL = 3'd2;
  localparam logic [2:0] ITEM_LIMIT = 3'd3;
  localparam logic [2:0] ITEM_READ  = 3'd4;
  localparam logic [2:0] ITEM_UP    = 3'd5;

  // what a word or a stop decides, one bit each
  localparam int MARK_SYNC    = 0;
  localparam int MARK_HEADER  = 1;
  localparam int MARK_PAYLOAD = 2;
  localparam int MARK_CUT     = 3;
  localparam int MARK_ARRIVAL = 4;

  // items are plain vectors, because Icarus keeps no queue of structs:
  // kind, marks, index and value from the top
  typedef logic [55:0] item_t;

  // dut
  logic        rx_clk_pad;
  logic [3:0]  rx_data_pad;
  logic        core_clk;
  logic        core_reset;
  logic        link_enable;
  logic [7:0]  crc_error_limit;
  logic        out_valid;
  logic        out_ready;
  rx_entry_t   out_entry;
  logic        flush_done;
  logic        link_up, aligned, clock_present;
  logic        event_header_error, event_payload_error, event_cut, event_discard;
  logic [15:0] sync_error_count;
  logic [15:0] fifo_drop_count;
  logic [9:0]  discard_count;

  rx_link dut (
    .rx_clk_pad          (rx_clk_pad),
    .rx_data_pad         (rx_data_pad),
    .core_clk            (core_clk),
    .core_reset          (core_reset),
    .link_enable         (link_enable),
    .crc_error_limit     (crc_error_limit),
    .out_valid           (out_valid),
    .out_ready           (out_ready),
    .out_entry           (out_entry),
    .flush_done          (flush_done),
    .link_up             (link_up),
    .aligned             (aligned),
    .clock_present       (clock_present),
    .event_header_error  (event_header_error),
    .event_payload_error (event_payload_error),
    .event_cut           (event_cut),
    .sync_error_count    (sync_error_count),
    .fifo_drop_count     (fifo_drop_count),
    .discard_count       (discard_count),
    .event_discard       (event_discard)
  );

  int   failures;
  logic stall;
  int   read_index;
  event read_request;

  // random numbers, the same sequence in every simulator
  logic [31:0] random_state;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic [7:0] crc8_add(input logic [7:0] crc, input logic [7:0] data);
    logic [7:0] value;
    value = crc;
    for (int index = 7; index >= 0; index--) begin
      if (value[7] ^ data[index]) value = {value[6:0], 1'b0} ^ 8'h07;
      else                        value = {value[6:0], 1'b0};
    end
    return value;
  endfunction

  function automatic logic [15:0] crc16_add(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] value;
    value = crc;
    for (int index = 7; index >= 0; index--) begin
      if (value[15] ^ data[index]) value = {value[14:0], 1'b0} ^ 16'h1021;
      else                         value = {value[14:0], 1'b0};
    end
    return value;
  endfunction

  function automatic logic special_word(input logic [15:0] value);
    return (value == RX_IDLE_WORD) || (value == RX_MARKER_WORD) || (value == RX_SYNC_WORD);
  endfunction

  function automatic int segment_entries(input int length);
    return 2 + (length + 7) / 8;
  endfunction

  function automatic int words_for_ns(input int ns);
    return (ns * 1000 + WORD_PS - 1) / WORD_PS;
  endfunction

  // segments that a 512-entry fifo takes before it has fewer than 40 free
  // entries, with nothing read from it
  function automatic int fifo_alone();
    int free_entries, taken;
    free_entries = FIFO_ENTRIES;
    taken        = 0;
    while (free_entries >= SEGMENT_ROOM) begin
      free_entries -= segment_entries(PAYLOAD_BYTES);
      taken++;
    end
    return taken;
  endfunction

  // stimulus and the receiver as the interface rules predict it
  item_t items [$];
  logic [$bits(rx_entry_t)-1:0] expected [$];
  int                           expected_segment [$];
  logic                         expected_droppable [$];

  logic up;
  int   block_position;
  int   crc_errors, limit;
  int   total_sync, total_header, total_payload, total_cuts;

  task automatic push_item(input logic [2:0] kind, input logic [4:0] marks, input int index, input int value);
    items.push_back({kind, marks, 16'(index), 32'(value)});
  endtask

  task automatic scan_word(input logic [15:0] value, input logic [4:0] marks);
    logic [4:0] word_marks;
    word_marks = marks;
    if (up && !special_word(value)) begin
      word_marks[MARK_SYNC] = 1'b1;
      total_sync++;
    end
    push_item(ITEM_WORD, word_marks, 0, int'(value));
  endtask

  task automatic training(input int words);
    logic [15:0] value;
    for (int index = 0; index < words; index++) begin
      value = (block_position == RX_BLOCK_WORDS - 1) ? RX_MARKER_WORD : RX_IDLE_WORD;
      block_position = (block_position + 1) % RX_BLOCK_WORDS;
      scan_word(value, 5'd0);
    end
  endtask

  task automatic expect_entry(input entry_kind_t kind, input int count, input logic [63:0] data,
                              input int segment_number, input logic droppable);
    expected.push_back({kind, 4'(count), data});
    expected_segment.push_back(segment_number);
    expected_droppable.push_back(droppable);
  endtask

  task automatic cut_link();
    expect_entry(ENTRY_FLUSH, 0, 64'd0, -1, 1'b0);
    total_cuts++;
    up = 1'b0;
  endtask

  task automatic check_up();
    push_item(ITEM_UP, 5'd0, 0, 0);
  endtask

  // A header error counts towards the limit at its last header word and a
  // payload error at the segment's last word. The link is cut at the word
  // that reaches the limit, so that word carries the cut as well.
  function automatic logic crc_failure();
    crc_errors++;
    return (limit != 0) && (crc_errors >= limit);
  endfunction

  // number is the segment's place in the scenario, the drop decision of a
  // segment passed over falls on its last header word
  task automatic segment(input int mode, input logic [2:0] channel, input logic [7:0] sequence_number,
                         input int length, input int number, input logic droppable);
    logic [7:0]      bytes [0:299];
    logic [7:0]      header [6];
    logic [15:0]     payload_crc;
    logic [15:0]     value;
    logic [63:0]     data;
    logic [4:0]      marks;
    logic            retry;
    logic            cut;
    int              total_bytes;
    int              payload_end;
    int              fill;
    segment_header_t fields;

    header[0] = {1'b1, 1'b1, 3'b000, channel};
    header[1] = {2'b00, 6'(number >> 8)};
    header[2] = 8'(number);
    header[3] = sequence_number;
    header[4] = 8'(length - 1);
    header[5] = 8'hFF;
    for (int index = 0; index < 5; index++) header[5] = crc8_add(header[5], header[index]);
    if (mode == BAD_HEADER) header[5] = header[5] ^ 8'h10;

    // the words after a failed header are scanned, so none of them may be
    // idle, marker or sync
    do begin
      retry = 1'b0;
      bytes[0] = RX_SYNC_WORD[7:0];
      bytes[1] = RX_SYNC_WORD[15:8];
      for (int index = 0; index < 6; index++) bytes[2 + index] = header[index];
      payload_crc = 16'hFFFF;
      for (int index = 0; index < length; index++) begin
        bytes[8 + index] = 8'(next_random());
        payload_crc = crc16_add(payload_crc, bytes[8 + index]);
      end
      payload_end = 8 + length;
      if (length % 2 == 1) bytes[payload_end++] = 8'h00;
      if (mode == BAD_PAYLOAD) payload_crc = payload_crc ^ 16'h0100;
      bytes[payload_end]     = payload_crc[15:8];
      bytes[payload_end + 1] = payload_crc[7:0];
      total_bytes = payload_end + 2;
      if (mode == BAD_HEADER) begin
        for (int index = 8; index < total_bytes; index += 2) begin
          if (special_word({bytes[index + 1], bytes[index]})) retry = 1'b1;
        end
      end
    end while (retry);

    if (!up) begin
      $display("TB ERROR: segment %0d is sent while the link is down", number);
      failures++;
    end

    // sync and header
    push_item(ITEM_WORD, 5'd0, 0, int'({bytes[1], bytes[0]}));
    push_item(ITEM_WORD, 5'd0, 0, int'({bytes[3], bytes[2]}));
    push_item(ITEM_WORD, 5'd0, 0, int'({bytes[5], bytes[4]}));
    marks = '0;
    cut   = 1'b0;
    if (mode == BAD_HEADER) begin
      marks[MARK_HEADER] = 1'b1;
      total_header++;
      cut = crc_failure();
      marks[MARK_CUT] = cut;
    end else begin
      marks[MARK_ARRIVAL] = 1'b1;
    end
    push_item(ITEM_WORD, marks, number, int'({bytes[7], bytes[6]}));
    if (cut) cut_link();

    // after a failed header the rest is scanned, and after a cut it is not used
    if (mode == BAD_HEADER) begin
      for (int index = 8; index < total_bytes; index += 2) scan_word({bytes[index + 1], bytes[index]}, 5'd0);
      block_position = 0;
      return;
    end

    // payload, check and the entries it gives if the fifo takes it
    fields.sob             = 1'b1;
    fields.eob             = 1'b1;
    fields.channel         = channel;
    fields.sid             = 14'(number);
    fields.sequence_number = sequence_number;
    fields.length          = 9'(length);
    expect_entry(ENTRY_HEADER, 0, 64'(fields), number, droppable);
    fill = 0;
    data = '0;
    for (int index = 0; index < length; index++) begin
      data[8*fill +: 8] = bytes[8 + index];
      fill++;
      if (fill == 8 || index == length - 1) begin
        expect_entry(ENTRY_DATA, fill, data, number, droppable);
        data = '0;
        fill = 0;
      end
    end
    expect_entry(ENTRY_END, 0, {63'd0, mode == GOOD}, number, droppable);

    for (int index = 8; index < total_bytes; index += 2) begin
      value = {bytes[index + 1], bytes[index]};
      marks = '0;
      if (index + 2 == total_bytes && mode == BAD_PAYLOAD) begin
        marks[MARK_PAYLOAD] = 1'b1;
        total_payload++;
        cut = crc_failure();
        marks[MARK_CUT] = cut;
      end
      push_item(ITEM_WORD, marks, number, int'(value));
    end
    if (cut) cut_link();
    block_position = 0;
  endtask

  // a failed header followed by a few words, first word lowest, that are
  // scanned, or not used when the header reaches the limit
  task automatic failed_header(input logic [16*SCAN_WORDS-1:0] words);
    logic [7:0] header [6];
    logic [4:0] marks;
    logic       cut;
    header = '{8'hC1, 8'h01, 8'h23, 8'h40, 8'h05, 8'hFF};
    for (int index = 0; index < 5; index++) header[5] = crc8_add(header[5], header[index]);
    header[5] = header[5] ^ 8'h10;
    push_item(ITEM_WORD, 5'd0, 0, int'(RX_SYNC_WORD));
    push_item(ITEM_WORD, 5'd0, 0, int'({header[1], header[0]}));
    push_item(ITEM_WORD, 5'd0, 0, int'({header[3], header[2]}));
    marks = '0;
    marks[MARK_HEADER] = 1'b1;
    total_header++;
    cut = crc_failure();
    marks[MARK_CUT] = cut;
    push_item(ITEM_WORD, marks, 0, int'({header[5], header[4]}));
    if (cut) cut_link();
    for (int index = 0; index < SCAN_WORDS; index++) scan_word(words[16*index +: 16], 5'd0);
    block_position = 0;
  endtask

  // a read given here is timed from the start of the stop
  task automatic clock_stop(input int words, input string label = "", input int read_ns = 0);
    logic [4:0] marks;
    marks = '0;
    if (up) begin
      marks[MARK_CUT] = 1'b1;
      cut_link();
    end
    if (label != "") read_counts(label, read_ns);
    push_item(ITEM_STOP, marks, 0, words);
  endtask

  task automatic set_stall(input logic value);
    push_item(ITEM_STALL, 5'd0, 0, int'(value));
  endtask

  task automatic set_limit(input int value);
    limit = value;
    push_item(ITEM_LIMIT, 5'd0, 0, value);
  endtask

  // counts read a set time after the word before the item has left the pins
  string read_label [$];
  int    read_delay_ns [$];
  int    read_sync [$], read_header [$], read_payload [$], read_cuts [$];
  int    read_drops [$];
  int    reads_made;

  task automatic read_counts(input string label, input int delay_ns);
    push_item(ITEM_READ, 5'd0, read_label.size(), delay_ns);
    read_label.push_back(label);
    read_delay_ns.push_back(delay_ns);
    read_sync.push_back(total_sync);
    read_header.push_back(total_header);
    read_payload.push_back(total_payload);
    read_cuts.push_back(total_cuts);
  endtask

  task automatic rejoin();
    training(24 * RX_BLOCK_WORDS);
    up         = 1'b1;
    crc_errors = 0;
    check_up();
  endtask

  task automatic build_stimulus();
    up             = 1'b0;
    block_position = 0;
    crc_errors     = 0;
    limit          = 8;
    total_sync = 0; total_header = 0; total_payload = 0; total_cuts = 0;

    // staging stands still from reset on
    training(24 * RX_BLOCK_WORDS);
    up = 1'b1;
    check_up();

    // The fifo alone takes the first segments, and the one that leaves it
    // with fewer than 40 free entries fails its payload check. A few entries
    // held on the core side may let one more in, so from then on a segment
    // may be passed over, and after that one every segment is.
    for (int number = 0; number < SEGMENTS; number++) begin
      if (number == BAD_HEADER_AT || number == BAD_HEADER_NEXT)
        segment(BAD_HEADER, 3'd7, 8'hFF, PAYLOAD_BYTES, 32'hFFFF, 1'b0);
      segment((number == fifo_alone() - 1) ? BAD_PAYLOAD : GOOD, 3'(number % 8), 8'(number / 8),
              PAYLOAD_BYTES, number, number >= fifo_alone());
    end
    scan_word(16'h1234, 5'd0);
    scan_word(16'h5678, 5'd0);
    scan_word(16'h9ABC, 5'd0);
    read_counts("15 us after the three unexpected words", 15000);
    training(words_for_ns(16000));

    // cut with staging still standing still, then drain and rejoin
    clock_stop(words_for_ns(62000), "60 us after the clock stopped", 60000);
    set_stall(1'b0);
    clock_stop(words_for_ns(12000));
    rejoin();
    read_counts("after the drain and the rejoin", 0);

    // A header error that reaches the limit cuts the link at its last
    // header word, so the words after it are not scanned. Staging stands
    // still again, so the segments before the cut point wait in the fifo.
    set_limit(STALLED_LIMIT);
    training(64);
    set_stall(1'b1);
    training(16);
    for (int number = 0; number < LATER_SEGMENTS; number++) begin
      segment(GOOD, 3'(number), 8'(number), PAYLOAD_BYTES, SEGMENTS + number, 1'b0);
    end
    training(8);
    failed_header({16'h0708, 16'h0506, 16'h0304, 16'h0102});
    training(32);
    failed_header({16'h1020, 16'h0E0F, 16'h0C0D, 16'h0A0B});
    if (up) begin
      $display("TB ERROR: the second failed header does not reach the limit of %0d", STALLED_LIMIT);
      failures++;
    end
    read_counts("15 us after the header that reached the limit", 15000);
    training(words_for_ns(16000));
    read_counts("60 us later", 60000);
    training(words_for_ns(62000));
    set_stall(1'b0);
    training(words_for_ns(12000));
    rejoin();
    read_counts("after the second drain and rejoin", 0);
    training(64);
  endtask

  // clocks
  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF_PS) core_clk = ~core_clk;
  end

  // receive driver: bit slots, pair skew by delay lines
  int          skew [4];
  int          skew_max;
  int          start_slots;
  logic [15:0] delay_line [4];
  logic        driving_done;

  // deciding word ends, at the pins of the most delayed pair
  longint sync_decided [$], header_decided [$], payload_decided [$], cut_decided [$];
  longint arrival_end [0:SEGMENTS-1];

  task automatic drive_slot(input logic [3:0] bits);
    for (int pair = 0; pair < 4; pair++) begin
      delay_line[pair] = {delay_line[pair][14:0], bits[pair]};
      rx_data_pad[pair] = delay_line[pair][skew[pair]];
    end
    #(HALF_BIT_PS);
    rx_clk_pad = ~rx_clk_pad;
    #(BIT_PS - HALF_BIT_PS);
  endtask

  task automatic drive_word(input logic [15:0] value);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      drive_slot({value[12 + bit_index], value[8 + bit_index], value[4 + bit_index], value[bit_index]});
    end
  endtask

  initial begin
    item_t       item;
    logic [2:0]  kind;
    logic [4:0]  marks;
    logic [15:0] index;
    logic [31:0] value;
    longint      word_end;
    rx_clk_pad   = 1'b0;
    rx_data_pad  = 4'h0;
    driving_done = 1'b0;
    for (int pair = 0; pair < 4; pair++) delay_line[pair] = '0;
    wait (items.size() != 0);
    for (int slot = 0; slot < start_slots; slot++) drive_slot(4'h0);
    while (items.size() != 0) begin
      item = items.pop_front();
      {kind, marks, index, value} = item;
      case (kind)
        ITEM_WORD: begin
          drive_word(value[15:0]);
          word_end = $time + 64'(skew_max * BIT_PS);
          if (marks[MARK_SYNC])    sync_decided.push_back(word_end);
          if (marks[MARK_HEADER])  header_decided.push_back(word_end);
          if (marks[MARK_PAYLOAD]) payload_decided.push_back(word_end);
          if (marks[MARK_CUT])     cut_decided.push_back(word_end);
          if (marks[MARK_ARRIVAL] && int'(index) < SEGMENTS) arrival_end[int'(index)] = word_end;
        end
        // the cut's deciding word is the first stopped clock cycle
        ITEM_STOP: begin
          if (marks[MARK_CUT]) cut_decided.push_back($time + 64'(2 * BIT_PS));
          #(64'(WORD_PS) * value);
        end
        ITEM_STALL: stall = value[0];
        ITEM_LIMIT: crc_error_limit = value[7:0];
        ITEM_READ: begin
          read_index = int'(index);
          -> read_request;
        end
        ITEM_UP: begin
          if (!link_up) begin
            $display("FAIL: link not up at %0d ns", $time / 1000);
            failures++;
          end
        end
        default: ;
      endcase
    end
    driving_done = 1'b1;

    forever begin
      drive_word((block_position == RX_BLOCK_WORDS - 1) ? RX_MARKER_WORD : RX_IDLE_WORD);
      block_position = (block_position + 1) % RX_BLOCK_WORDS;
    end
  end

  // counts as the link reports them, one time per unit counted
  longint sync_counted [$], drop_counted [$], header_counted [$], payload_counted [$], cut_counted [$];
  logic [15:0] sync_last, drop_last;
  int          seen_discards;

  always @(posedge core_clk) begin
    if (event_header_error)  header_counted.push_back($time);
    if (event_payload_error) payload_counted.push_back($time);
    if (event_cut)           cut_counted.push_back($time);
    if (event_discard)       seen_discards += int'(discard_count);
    for (logic [15:0] step = 0; step != 16'(sync_error_count - sync_last); step++) sync_counted.push_back($time);
    for (logic [15:0] step = 0; step != 16'(fifo_drop_count - drop_last); step++) drop_counted.push_back($time);
    sync_last <= sync_error_count;
    drop_last <= fifo_drop_count;
  end

  // reads
  initial begin
    forever begin
      @(read_request);
      fork
        read_now(read_index);
      join_none
    end
  end

  task automatic read_now(input int index);
    #(64'(skew_max) * BIT_PS + 64'(read_delay_ns[index]) * 1000);
    reads_made++;
    read_drops.push_back(int'(fifo_drop_count));
    if (int'(sync_error_count) != read_sync[index] || header_counted.size() != read_header[index]
        || payload_counted.size() != read_payload[index] || cut_counted.size() != read_cuts[index]) begin
      $display("FAIL: %s: sync errors %0d, header errors %0d, payload errors %0d, cuts %0d, expected %0d, %0d, %0d, %0d; fifo drop count %0d",
               read_label[index], sync_error_count, header_counted.size(), payload_counted.size(),
               cut_counted.size(), read_sync[index], read_header[index], read_payload[index], read_cuts[index],
               fifo_drop_count);
      failures++;
    end else begin
      $display("%s: sync errors %0d, header errors %0d, payload errors %0d, cuts %0d; fifo drop count %0d",
               read_label[index], sync_error_count, header_counted.size(), payload_counted.size(),
               cut_counted.size(), fifo_drop_count);
    end
  endtask

  // staging side: stands still while stall is set, flush_done some cycles
  // after a flush
  int flush_wait;
  int accepted;
  int entries_seen;

  function automatic entry_kind_t head_kind();
    logic [$bits(rx_entry_t)-1:0] head;
    head = expected[0];
    return entry_kind_t'(head[69:68]);
  endfunction

  task automatic pop_expected();
    void'(expected.pop_front());
    void'(expected_segment.pop_front());
    void'(expected_droppable.pop_front());
  endtask

  always @(posedge core_clk) begin
    out_ready  <= !stall;
    flush_done <= 1'b0;
    if (flush_wait > 0) begin
      flush_wait <= flush_wait - 1;
      if (flush_wait == 1) flush_done <= 1'b1;
    end

    if (out_valid && out_ready) begin
      entries_seen++;

      // segments passed over are the last ones before the cut, so they are
      // skipped only when the flush comes
      if (out_entry.kind == ENTRY_FLUSH) begin
        while (expected.size() != 0 && head_kind() == ENTRY_HEADER && expected_droppable[0]) begin
          do pop_expected(); while (expected.size() != 0 && head_kind() != ENTRY_HEADER && head_kind() != ENTRY_FLUSH);
        end
        flush_wait <= 5 + (next_random() % 40);
      end

      if (expected.size() == 0) begin
        $display("FAIL: unexpected entry %h at %0d ns", out_entry, $time / 1000);
        failures++;
      end else if (out_entry !== expected[0]) begin
        $display("FAIL: entry %0d is %h, expected %h of segment %0d at %0d ns", entries_seen, out_entry, expected[0],
                 expected_segment[0], $time / 1000);
        failures++;
        pop_expected();
      end else begin
        if (head_kind() == ENTRY_END && expected_segment[0] < SEGMENTS) accepted++;
        pop_expected();
      end
    end
  end

  // Each count must move after its deciding word has left the pins and
  // within 12 us of it. Counts of one kind are decided in order, so the
  // count must reach n within 12 us of the n-th deciding word, and must not
  // reach it before that word ends.
  longint decided [$], counted [$];

  task automatic check_window(input string name, input string plural);
    int late, early, shown;
    late  = 0;
    early = 0;
    shown = 0;
    for (int index = 0; index < decided.size(); index++) begin
      if (index >= counted.size() || counted[index] > decided[index] + WINDOW_PS) begin
        late++;
        if (shown < 2) begin
          if (index >= counted.size())
            $display("FAIL: %s %0d of %0d, deciding word ends at %0d ns: the count never reaches %0d", name,
                     index + 1, decided.size(), decided[index] / 1000, index + 1);
          else
            $display("FAIL: %s %0d of %0d, deciding word ends at %0d ns: the count reaches %0d at %0d ns, %0d ns after it",
                     name, index + 1, decided.size(), decided[index] / 1000, index + 1, counted[index] / 1000,
                     (counted[index] - decided[index]) / 1000);
          shown++;
        end
      end else if (counted[index] <= decided[index]) begin
        early++;
        if (shown < 2) begin
          $display("FAIL: %s %0d of %0d, deciding word ends at %0d ns: the count reaches %0d before, at %0d ns", name,
                   index + 1, decided.size(), decided[index] / 1000, index + 1, counted[index] / 1000);
          shown++;
        end
      end
    end
    if (late != 0) begin
      $display("FAIL: %0d of %0d %s not counted within 12 us of their deciding word", late, decided.size(), plural);
      failures++;
    end
    if (early != 0) begin
      $display("FAIL: %0d of %0d %s counted before their deciding word", early, decided.size(), plural);
      failures++;
    end
    if (counted.size() > decided.size()) begin
      $display("FAIL: %0d %s counted, the stimulus decides %0d, the first extra at %0d ns", counted.size(), plural,
               decided.size(), counted[decided.size()] / 1000);
      failures++;
    end
    if (late == 0 && early == 0 && counted.size() == decided.size())
      $display("%0d %s, each counted within 12 us of its deciding word", decided.size(), plural);
  endtask

  // run
  initial begin
    int     seed;
    int     drops_wrong;
    longint drop_decided [$];
    failures      = 0;
    drops_wrong   = 0;
    stall         = 1'b1;
    accepted      = 0;
    entries_seen  = 0;
    reads_made    = 0;
    flush_wait    = 0;
    seen_discards = 0;
    sync_last     = '0;
    drop_last     = '0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h9E3779B9 ^ 32'(seed * 7919);
    void'(next_random());

    // bit phase and pair skew up to 3 words
    start_slots = next_random() % 8;
    for (int pair = 0; pair < 4; pair++) skew[pair] = next_random() % 13;
    if (seed == 1) begin skew[0] = 0;  skew[1] = 12; skew[2] = 5;  skew[3] = 12; end
    skew_max = 0;
    for (int pair = 0; pair < 4; pair++) if (skew[pair] > skew_max) skew_max = skew[pair];
    $display("seed %0d: start %0d bits, pair skew %0d %0d %0d %0d bits", seed, start_slots, skew[0], skew[1],
             skew[2], skew[3]);

    core_reset      = 1'b1;
    link_enable     = 1'b1;
    crc_error_limit = 8'd8;
    out_ready       = 1'b0;
    flush_done      = 1'b0;
    build_stimulus();
    $display("stimulus: %0d items, %0d segments of %0d bytes while staging stands still, %0d fit the fifo alone",
             items.size(), SEGMENTS, PAYLOAD_BYTES, fifo_alone());

    #200000;
    core_reset = 1'b0;

    fork
      wait (driving_done);
      #2000000000;
    join_any
    repeat (100) @(posedge core_clk);

    if (!driving_done) begin
      $display("FAIL: time-out");
      failures++;
    end
    if (reads_made != read_label.size()) begin
      $display("FAIL: %0d of %0d counter reads made", reads_made, read_label.size());
      failures++;
    end
    if (expected.size() != 0) begin
      $display("FAIL: %0d entries not delivered, next %h of segment %0d", expected.size(), expected[0],
               expected_segment[0]);
      failures++;
    end

    // accepted + passed over = sent, and the fifo took what its room allows
    $display("segments accepted %0d, passed over %0d (fifo drop count), sent %0d", accepted, fifo_drop_count,
             SEGMENTS);
    if (accepted < fifo_alone() || accepted > fifo_alone() + 1) begin
      $display("FAIL: %0d segments accepted, the fifo room allows %0d or %0d", accepted, fifo_alone(),
               fifo_alone() + 1);
      failures++;
    end
    if (accepted + int'(fifo_drop_count) != SEGMENTS) begin
      $display("FAIL: %0d accepted and %0d passed over, %0d sent", accepted, fifo_drop_count, SEGMENTS);
      failures++;
    end
    foreach (read_drops[index]) begin
      if (read_drops[index] != SEGMENTS - accepted) drops_wrong++;
    end
    if (drops_wrong != 0) begin
      $display("FAIL: fifo drop count wrong at %0d of %0d reads (first %0d), %0d segments passed over", drops_wrong,
               read_drops.size(), read_drops[0], SEGMENTS - accepted);
      failures++;
    end

    // decision windows
    for (int number = accepted; number < SEGMENTS; number++) drop_decided.push_back(arrival_end[number]);
    decided = sync_decided;    counted = sync_counted;    check_window("sync error", "sync errors");
    decided = drop_decided;    counted = drop_counted;    check_window("segment passed over", "segments passed over");
    decided = header_decided;  counted = header_counted;  check_window("header error", "header errors");
    decided = payload_decided; counted = payload_counted; check_window("payload error", "payload errors");
    decided = cut_decided;     counted = cut_counted;     check_window("cut", "cuts");
    $display("entries %0d, entries discarded by the cuts %0d", entries_seen, seen_discards);

    if (failures == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL: %0d failures", failures);
      $fatal(1, "stalled count test failed");
    end
  end

endmodule
