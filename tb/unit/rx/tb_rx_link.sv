`timescale 1ps / 1ps

module tb_rx_link;
  import splitter_pkg::*;

  // forwarded clock period 3332 ps, one bit per clock edge
  localparam int BIT_PS       = 1666;
  localparam int HALF_BIT_PS  = 833;
  localparam int CORE_HALF_PS = 5333;

  // below the divider model's 0.5 ns runt threshold
  localparam int RUNT_PS = 250;

  localparam int GOOD           = 0;
  localparam int BAD_PAYLOAD    = 1;
  localparam int BAD_HEADER_CRC = 2;
  localparam int BAD_RESERVED   = 3;
  localparam int BAD_LENGTH     = 4;
  localparam int BAD_SYNC       = 5;

  localparam logic [1:0] ITEM_WORD   = 2'd0;
  localparam logic [1:0] ITEM_STOP   = 2'd1;
  localparam logic [1:0] ITEM_CHECK  = 2'd2;
  localparam logic [1:0] ITEM_CONTROL = 2'd3;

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

  // random numbers, the same sequence in every simulator
  logic [31:0] random_state;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // check sequences, bit at a time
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

  // stimulus and what the receiver must deliver
  logic [33:0] items [$];
  logic [$bits(rx_entry_t)-1:0] expected [$];
  logic                         droppable [$];
  logic                         segments_droppable;
  int                           dropped_segments;
  logic                         stall;

  int failures;
  int expected_header_errors, expected_payload_errors, expected_sync_errors, expected_cuts;
  int seen_header_errors, seen_payload_errors, seen_cuts, seen_discards, seen_entries;

  // receiver as the builder predicts it
  logic up;
  int   block_position;
  int   unexpected_run;
  int   crc_errors, good_run, limit;

  logic [7:0] segment_bytes [0:299];
  int         segment_length;

  function automatic logic special_word(input logic [15:0] value);
    return (value == RX_IDLE_WORD) || (value == RX_MARKER_WORD) || (value == RX_SYNC_WORD);
  endfunction

  task automatic push_word(input logic [15:0] value);
    items.push_back({ITEM_WORD, 16'h0000, value});
  endtask

  // a segment's last word carries a mark, to time its end entry
  task automatic push_last_word(input logic [15:0] value);
    items.push_back({ITEM_WORD, 16'h0001, value});
  endtask

  function automatic entry_kind_t head_kind(input logic [$bits(rx_entry_t)-1:0] entry);
    return entry_kind_t'(entry[69:68]);
  endfunction

  task automatic expect_entry(input logic [$bits(rx_entry_t)-1:0] entry);
    expected.push_back(entry);
    droppable.push_back(segments_droppable);
  endtask

  function automatic logic [$bits(rx_entry_t)-1:0] make_entry(input entry_kind_t kind, input int count,
                                                               input logic [63:0] data);
    return {kind, 4'(count), data};
  endfunction

  task automatic cut_link();
    expect_entry(make_entry(ENTRY_FLUSH, 0, 64'd0));
    expected_cuts++;
    up = 1'b0;
  endtask

  task automatic scan_word(input logic [15:0] value);
    if (up) begin
      if (value == RX_SYNC_WORD) begin
        $display("TB ERROR: a scanned word is the sync word");
        failures++;
      end else if (special_word(value)) begin
        unexpected_run = 0;
      end else begin
        expected_sync_errors++;
        unexpected_run++;
        if (unexpected_run == RX_LOST_WORDS) cut_link();
      end
    end
  endtask

  task automatic training(input int words);
    logic [15:0] value;
    for (int index = 0; index < words; index++) begin
      value = (block_position == RX_BLOCK_WORDS - 1) ? RX_MARKER_WORD : RX_IDLE_WORD;
      block_position = (block_position + 1) % RX_BLOCK_WORDS;
      push_word(value);
      scan_word(value);
    end
  endtask

  task automatic garbage(input int words);
    logic [15:0] value;
    for (int index = 0; index < words; index++) begin
      do value = 16'(next_random()); while (special_word(value));
      push_word(value);
      scan_word(value);
    end
  endtask

  task automatic crc_event(input logic error);
    if (error) begin
      crc_errors++;
      good_run = 0;
      if ((limit != 0) && (crc_errors >= limit)) cut_link();
    end else begin
      good_run++;
      if (good_run == CRC_GOOD_RUN) begin
        crc_errors = 0;
        good_run   = 0;
      end
    end
  endtask

  task automatic segment(input int mode, input logic sob, input logic eob, input logic [2:0] channel,
                         input logic [13:0] sid, input logic [7:0] sequence_number, input int length);
    logic [7:0]      header [6];
    logic [15:0]     payload_crc;
    logic [15:0]     value;
    int              payload_end;
    int              scan_from;
    logic            retry;
    logic [63:0]     data;
    segment_header_t fields;
    int              fill;
    logic            was_up_here;

    header[0] = {sob, eob, 3'b000, channel};
    if (mode == BAD_RESERVED) header[0][4] = 1'b1;
    header[1] = {2'b00, sid[13:8]};
    header[2] = sid[7:0];
    header[3] = sequence_number;
    header[4] = 8'(length - 1);
    header[5] = 8'hFF;
    for (int index = 0; index < 5; index++) header[5] = crc8_add(header[5], header[index]);
    if (mode == BAD_HEADER_CRC) header[5] = header[5] ^ 8'h10;

    scan_from = (mode == BAD_SYNC) ? 0 : (mode == GOOD || mode == BAD_PAYLOAD) ? -1 : 8;

    // payload, drawn again until no scanned word is the sync word
    do begin
      retry = 1'b0;
      segment_bytes[0] = RX_SYNC_WORD[7:0];
      segment_bytes[1] = RX_SYNC_WORD[15:8];
      if (mode == BAD_SYNC) segment_bytes[0] = 8'hB9;
      for (int index = 0; index < 6; index++) segment_bytes[2 + index] = header[index];
      payload_crc = 16'hFFFF;
      for (int index = 0; index < length; index++) begin
        segment_bytes[8 + index] = 8'(next_random());
        payload_crc = crc16_add(payload_crc, segment_bytes[8 + index]);
      end
      payload_end = 8 + length;
      if (length % 2 == 1) segment_bytes[payload_end++] = 8'h00;
      if (mode == BAD_PAYLOAD) payload_crc = payload_crc ^ 16'h0100;
      segment_bytes[payload_end]     = payload_crc[15:8];
      segment_bytes[payload_end + 1] = payload_crc[7:0];
      segment_length = payload_end + 2;
      if (scan_from >= 0) begin
        for (int index = scan_from; index < segment_length; index += 2) begin
          if ({segment_bytes[index + 1], segment_bytes[index]} == RX_SYNC_WORD) retry = 1'b1;
        end
      end
    end while (retry);

    was_up_here = up;
    // expected entries
    if (up && (mode == GOOD || mode == BAD_PAYLOAD)) begin
      unexpected_run = 0;
      fields.sob             = sob;
      fields.eob             = eob;
      fields.channel         = channel;
      fields.sid             = sid;
      fields.sequence_number = sequence_number;
      fields.length          = 9'(length);
      expect_entry(make_entry(ENTRY_HEADER, 0, 64'(fields)));
      fill = 0;
      data = '0;
      for (int index = 0; index < length; index++) begin
        data[8*fill +: 8] = segment_bytes[8 + index];
        fill++;
        if (fill == 8 || index == length - 1) begin
          expect_entry(make_entry(ENTRY_DATA, fill, data));
          data = '0;
          fill = 0;
        end
      end
      expect_entry(make_entry(ENTRY_END, 0, {63'd0, mode == GOOD}));
      if (mode == BAD_PAYLOAD) expected_payload_errors++;
      crc_event(mode == BAD_PAYLOAD);
    end else if (up && mode != BAD_SYNC) begin
      unexpected_run = 0;
      expected_header_errors++;
      crc_event(1'b1);
    end

    for (int index = 0; index < segment_length; index += 2) begin
      value = {segment_bytes[index + 1], segment_bytes[index]};
      if (index + 2 == segment_length && (mode == GOOD || mode == BAD_PAYLOAD) && !segments_droppable && was_up_here)
        push_last_word(value);
      else                                                                    push_word(value);
      if (scan_from >= 0 && index >= scan_from) scan_word(value);
    end
    block_position = 0;
  endtask

  task automatic check_up();
    items.push_back({ITEM_CHECK, 32'd0});
  endtask

  task automatic clock_stop(input int words);
    if (up) cut_link();
    items.push_back({ITEM_STOP, 32'(words)});
  endtask

  task automatic set_limit(input int value);
    limit = value;
    items.push_back({ITEM_CONTROL, 16'h0001, 16'(value)});
  endtask

  // staging holds the stream, so the segment fifo fills and whole
  // segments may be passed over at their header
  task automatic set_stall(input logic value);
    segments_droppable = value;
    items.push_back({ITEM_CONTROL, 16'h0003, 15'd0, value});
  endtask

  // counters read a set time after the item, each value written at build time
  int    count_sync [$];
  int    count_header [$];
  int    count_delay_ns [$];
  string count_label [$];
  int    count_reads;

  task automatic check_counts(input string label, input int delay_ns, input int sync, input int header);
    if (sync != expected_sync_errors || header != expected_header_errors) begin
      $display("TB ERROR: %s expects %0d sync and %0d header errors, the stimulus gives %0d and %0d",
               label, sync, header, expected_sync_errors, expected_header_errors);
      failures++;
    end
    items.push_back({ITEM_CONTROL, 16'h0005, 16'(count_sync.size())});
    count_sync.push_back(sync);
    count_header.push_back(header);
    count_delay_ns.push_back(delay_ns);
    count_label.push_back(label);
  endtask

  task automatic given_words(input logic [15:0] values [$]);
    foreach (values[index]) begin
      push_word(values[index]);
      scan_word(values[index]);
    end
  endtask

  // a segment whose header crc fails, so its four payload words are scanned
  task automatic bad_header(input logic [15:0] payload [$]);
    logic [7:0] header [6];
    header = '{8'h81, 8'h01, 8'h23, 8'h40, 8'h05, 8'hFF};
    for (int index = 0; index < 5; index++) header[5] = crc8_add(header[5], header[index]);
    header[5] = header[5] ^ 8'h10;
    if (up) begin
      unexpected_run = 0;
      expected_header_errors++;
      crc_event(1'b1);
    end
    push_word(RX_SYNC_WORD);
    for (int index = 0; index < 6; index += 2) push_word({header[index + 1], header[index]});
    given_words(payload);
    block_position = 0;
  endtask

  // The clock stops with one pulse shorter than the divider's runt
  // threshold half way in, so the gearboxes count one more rising edge than
  // the divider, and only the start-up sequence brings them back in step.
  // With turn_first the clock makes one more edge at its normal time before
  // it stops, which gives the runt the other polarity.
  task automatic runt_stop(input int words, input logic turn_first);
    if (up) cut_link();
    items.push_back({ITEM_CONTROL, 16'h0006, turn_first, 15'(words)});
  endtask

  task automatic set_enable(input logic value);
    if (!value && up) cut_link();
    items.push_back({ITEM_CONTROL, 16'h0002, 15'd0, value});
  endtask

  // the link has been cut: train long enough to realign, then it is up
  task automatic rejoin();
    training(24 * RX_BLOCK_WORDS);
    up             = 1'b1;
    crc_errors     = 0;
    good_run       = 0;
    unexpected_run = 0;
    check_up();
  endtask

  // fields drawn one by one, so every simulator draws them in the same order
  task automatic random_segment(input int mode);
    int          length;
    logic [31:0] draw [5];
    length = MIN_PAYLOAD + (next_random() % (MAX_PAYLOAD - MIN_PAYLOAD + 1));
    for (int index = 0; index < 5; index++) draw[index] = next_random();
    segment(mode, draw[0][0], draw[1][0], draw[2][2:0], draw[3][13:0], {2'b00, draw[4][5:0]}, length);
    training(4 + (next_random() % 24));
  endtask

  task automatic build_stimulus();
    up = 1'b0;
    block_position = 0;
    limit = 8;

    // start up
    training(24 * RX_BLOCK_WORDS);
    up = 1'b1;
    check_up();

    // Sync errors must be counted within the 12 us decision window of their
    // word whatever follows: training, a failed header or a cut. Each read
    // comes 13 us after the last unexpected word, and only training follows
    // in that time.
    given_words('{16'h1234, 16'h5678, 16'h9ABC});
    check_counts("three unexpected words then training", 13000, 3, 0);
    training(2048);
    bad_header('{16'h0102, 16'h0304, 16'h0506, 16'h0708});
    check_counts("a failed header and its four payload words", 13000, 7, 1);
    training(2048);
    given_words('{16'h2468, 16'hACE0});
    training(40);
    clock_stop(450);
    rejoin();
    check_counts("two unexpected words, then a clock stop and a rejoin", 0, 9, 1);

    // segments of every size class, each error kind once
    segment(GOOD, 1, 0, 3'd1, 14'h1234, 8'h01, 6);
    training(6);
    segment(GOOD, 0, 1, 3'd1, 14'h1234, 8'h02, 7);
    training(9);
    segment(GOOD, 1, 1, 3'd5, 14'h3FFF, 8'h10, 256);
    training(20);
    segment(GOOD, 1, 1, 3'd7, 14'h0001, 8'h3F, 255);
    training(5);
    segment(BAD_PAYLOAD, 1, 0, 3'd2, 14'h0AAA, 8'h05, 100);
    training(17);
    segment(BAD_HEADER_CRC, 1, 0, 3'd2, 14'h0155, 8'h06, 64);
    training(8);
    segment(BAD_RESERVED, 0, 0, 3'd3, 14'h0222, 8'h07, 33);
    training(8);
    segment(BAD_LENGTH, 0, 0, 3'd4, 14'h0333, 8'h08, 5);
    training(8);
    segment(BAD_SYNC, 0, 0, 3'd4, 14'h0333, 8'h09, 40);
    training(8);
    garbage(37);
    training(3);
    garbage(40);
    training(20);
    for (int index = 0; index < 12; index++) random_segment(GOOD);

    // back to back, as at the full line rate
    segment(GOOD, 1, 0, 3'd6, 14'h2222, 8'h20, 6);
    segment(GOOD, 0, 0, 3'd6, 14'h2222, 8'h21, 9);
    segment(BAD_PAYLOAD, 0, 0, 3'd6, 14'h2222, 8'h22, 17);
    segment(GOOD, 0, 1, 3'd6, 14'h2222, 8'h23, 200);
    segment(GOOD, 1, 1, 3'd0, 14'h0000, 8'h00, 6);

    // stopped clock mid-stream
    training(40);
    clock_stop(300);
    rejoin();
    for (int index = 0; index < 6; index++) random_segment(GOOD);

    // alignment loss
    training(20);
    garbage(RX_LOST_WORDS + 40);
    rejoin();
    for (int index = 0; index < 4; index++) random_segment(GOOD);

    // crc limit, and its clearing after good segments
    training(40);
    set_limit(3);
    random_segment(BAD_PAYLOAD);
    random_segment(BAD_HEADER_CRC);
    for (int index = 0; index < CRC_GOOD_RUN; index++) begin
      segment(GOOD, 1, 1, 3'(index), 14'(index), 8'(index & 63), 6);
      training(2);
    end
    random_segment(BAD_PAYLOAD);
    random_segment(BAD_PAYLOAD);
    random_segment(GOOD);
    random_segment(BAD_PAYLOAD);
    training(16);
    rejoin();
    for (int index = 0; index < 4; index++) random_segment(GOOD);

    // link disabled and enabled again
    training(40);
    set_enable(1'b0);
    training(200);
    set_enable(1'b1);
    rejoin();
    for (int index = 0; index < 4; index++) random_segment(GOOD);

    // segment fifo full while staging holds the stream
    training(40);
    set_stall(1'b1);
    for (int index = 0; index < 24; index++) begin
      segment(GOOD, 1, 1, 3'(index), 14'(100 + index), 8'(index), 256);
      training(2);
      if (index % 6 == 5) garbage(12);
      training(2);
    end
    set_stall(1'b0);

    // the fifo is left with fewer than 40 free entries, so the next segment
    // comes once staging has drained it
    training(160);
    for (int index = 0; index < 4; index++) random_segment(GOOD);

    // Runts of both polarities inside clock stops, and each time the link
    // must rejoin and carry segments. The segment fifo drains first, so the
    // cut is not held up behind the entries of the stall above.
    training(2048);
    runt_stop(450, 1'b0);
    rejoin();
    for (int index = 0; index < 6; index++) random_segment(GOOD);
    training(40);
    runt_stop(450, 1'b1);
    rejoin();
    for (int index = 0; index < 6; index++) random_segment(GOOD);
    training(64);
    // review cases: payload error at the limit with the next word unexpected
    training(2048);
    set_limit(2);
    training(64);
    segment(BAD_PAYLOAD, 1, 1, 3'd1, 14'h0101, 8'h01, 20);
    training(30);
    segment(BAD_PAYLOAD, 1, 1, 3'd1, 14'h0101, 8'h02, 21);
    garbage(5);
    training(30);
    rejoin();
    // payload error at the limit, next segment back to back
    segment(BAD_PAYLOAD, 1, 1, 3'd1, 14'h0101, 8'h03, 20);
    segment(BAD_PAYLOAD, 1, 1, 3'd1, 14'h0101, 8'h04, 6);
    segment(GOOD, 1, 1, 3'd1, 14'h0101, 8'h05, 6);
    garbage(3);
    training(30);
    rejoin();
    // payload error below the limit, next word unexpected
    segment(BAD_PAYLOAD, 1, 1, 3'd2, 14'h0101, 8'h06, 9);
    garbage(2);
    training(40);
    // header error at the limit with unexpected words after
    segment(BAD_HEADER_CRC, 1, 1, 3'd2, 14'h0101, 8'h07, 12);
    garbage(6);
    training(30);
    rejoin();
    // limit written at the running count
    set_limit(8);
    training(64);
    segment(BAD_PAYLOAD, 1, 1, 3'd3, 14'h0101, 8'h08, 9);
    training(20);
    segment(BAD_RESERVED, 1, 1, 3'd3, 14'h0101, 8'h09, 9);
    training(20);
    segment(BAD_PAYLOAD, 1, 1, 3'd3, 14'h0101, 8'h0A, 9);
    training(400);
    set_limit(3);
    training(400);
    segment(GOOD, 1, 1, 3'd3, 14'h0101, 8'h0B, 9);
    training(4);
    segment(BAD_LENGTH, 1, 1, 3'd3, 14'h0101, 8'h0C, 5);
    garbage(3);
    training(30);
    rejoin();
    set_limit(0);
    training(64);
    for (int index = 0; index < 10; index++) begin
      segment(BAD_HEADER_CRC, 1, 1, 3'd4, 14'h0101, 8'h10, 6);
      training(3);
    end
    training(64);
    set_limit(8);
    training(64);
    for (int index = 0; index < 4; index++) random_segment(GOOD);
    training(64);
  endtask

  always @(posedge dut.fabric.rx_sclk) begin
    if ($time > 173000000 && $time < 173520000 && (dut.fabric.deframer.state != 0 || dut.fabric.deframer.event_header_error || dut.fabric.deframer.limit_now || dut.fabric.deframer.at_limit))
      $display("DF %0t st %0d act %0d hg %0d at %0d lim %0d errs %0d ehe %0d stop %0d cur %h", $time, dut.fabric.deframer.state, dut.fabric.deframer.active,
        dut.fabric.deframer.header_good, dut.fabric.deframer.at_limit, dut.fabric.deframer.limit, dut.fabric.deframer.crc_errors, dut.fabric.deframer.event_header_error, dut.fabric.deframer.stopped, dut.fabric.deframer.current);
  end
  // clocks
  initial begin
    core_clk = 1'b0;
    begin int half; if (!$value$plusargs("core_half=%d", half)) half = CORE_HALF_PS; forever #(half) core_clk = ~core_clk; end
  end

  // receive driver: bit slots, pair skew by delay lines
  int   skew [4];
  int   skew_max;
  logic [63:0] segment_end_times [$];
  longint      worst_end_latency;
  int   start_slots;
  logic [15:0] delay_line [4];
  logic        driving_done;

  task automatic drive_slot(input logic [3:0] bits);
    for (int pair = 0; pair < 4; pair++) begin
      delay_line[pair] = {delay_line[pair][14:0], bits[pair]};
      rx_data_pad[pair] = delay_line[pair][skew[pair]];
    end
    #(HALF_BIT_PS);
    rx_clk_pad = ~rx_clk_pad;
    #(BIT_PS - HALF_BIT_PS);
  endtask

  initial begin
    logic [33:0] item;
    logic [15:0] value;
    rx_clk_pad   = 1'b0;
    rx_data_pad  = 4'h0;
    driving_done = 1'b0;
    for (int pair = 0; pair < 4; pair++) delay_line[pair] = '0;
    wait (items.size() != 0);
    for (int slot = 0; slot < start_slots; slot++) drive_slot(4'h0);
    while (items.size() != 0) begin
      item = items.pop_front();
      case (item[33:32])
        ITEM_WORD: begin
          value = item[15:0];
          for (int bit_index = 0; bit_index < 4; bit_index++) begin
            drive_slot({value[12 + bit_index], value[8 + bit_index], value[4 + bit_index], value[bit_index]});
          end
          // the word has left the pins once the most delayed pair has sent it
          if (item[16]) segment_end_times.push_back($time + 64'(skew_max * BIT_PS));
        end
        ITEM_STOP: #(4 * BIT_PS * int'(item[31:0]));
        ITEM_CHECK: begin
          $display("DBG %0t check_up link_up=%0d", $time, link_up);
          if (!link_up) begin
            $display("FAIL: link not up at %0t", $time);
            failures++;
          end
        end
        default: begin
          if (item[31:16] == 16'h0001) begin crc_error_limit = item[7:0]; $display("DBG %0t limit %0d", $time, item[7:0]); end
          if (item[31:16] == 16'h0002) link_enable     = item[0];
          if (item[31:16] == 16'h0003) stall           = item[0];
          if (item[31:16] == 16'h0005) begin
            count_index = int'(item[15:0]);
            -> count_read;
          end
          if (item[31:16] == 16'h0006) begin
            #(HALF_BIT_PS);
            if (item[15]) rx_clk_pad = ~rx_clk_pad;
            #(4 * BIT_PS * int'(item[14:0]) / 2 - HALF_BIT_PS);
            rx_clk_pad = ~rx_clk_pad;
            runt_levels[rx_clk_pad] = 1'b1;
            #(RUNT_PS);
            rx_clk_pad = ~rx_clk_pad;
            #(4 * BIT_PS * int'(item[14:0]) / 2 - RUNT_PS);
            runt_stops++;
          end
        end
      endcase
    end
    driving_done = 1'b1;

    // keep the link trained while the checks run
    forever begin
      value = (block_position == RX_BLOCK_WORDS - 1) ? RX_MARKER_WORD : RX_IDLE_WORD;
      block_position = (block_position + 1) % RX_BLOCK_WORDS;
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        drive_slot({value[12 + bit_index], value[8 + bit_index], value[4 + bit_index], value[bit_index]});
      end
    end
  end

  // time from a segment's last bit at the pins to its end entry entering
  // the segment fifo, which bounds the clock-stop window
  always @(posedge dut.fabric.rx_sclk) begin
    if (!stall && dut.fabric.fifo_write && !dut.fabric.fifo_write_data[70]
        && (dut.fabric.fifo_write_data[69:68] == ENTRY_END)) begin
      if (segment_end_times.size() == 0) begin
        $display("FAIL: end entry written with no segment ending at %0t", $time);
        failures++;
      end else begin
        if ($time - segment_end_times[0] > worst_end_latency) worst_end_latency = $time - segment_end_times[0];
        void'(segment_end_times.pop_front());
      end
    end
  end

  // Planted start-up fault: the edge clock is never stopped, so every RST
  // release of the divider and the gearboxes meets a running clock, which
  // the primitive models must refuse.
  initial begin
    if ($test$plusargs("edge_stop_fault")) force dut.pads.edge_sync.STOP = 1'b0;
  end

  // counter reads, each at its own time after its item left the pins
  int   count_index;
  event count_read;
  int   runt_stops;
  logic runt_levels [2];

  initial begin
    forever begin
      @(count_read);
      fork
        read_counts(count_index);
      join_none
    end
  end

  task automatic read_counts(input int index);
    // the last bit of the word before the item leaves the most delayed pair
    #(64'(skew_max) * BIT_PS + 64'(count_delay_ns[index]) * 1000);
    count_reads++;
    if (int'(sync_error_count) != count_sync[index] || seen_header_errors != count_header[index]) begin
      $display("FAIL: %s: sync errors %0d and header errors %0d, expected %0d and %0d at %0t",
               count_label[index], sync_error_count, seen_header_errors, count_sync[index], count_header[index],
               $time);
      failures++;
    end else begin
      $display("counts after %s: sync errors %0d, header errors %0d", count_label[index], sync_error_count,
               seen_header_errors);
    end
  endtask

  // when the link comes up, measured from the release of its reset
  logic   link_reset_seen;
  longint release_time;

  always @(posedge core_clk) begin
    link_reset_seen <= dut.fabric.link_reset_request;
    if (link_reset_seen && !dut.fabric.link_reset_request) release_time = $time;
  end

  always @(posedge link_up) begin
    $display("link up at %0d ns, %0d words after its reset was released",
             $time / 1000, ($time - release_time) / (4 * BIT_PS));
  end

  // staging side: random stalls, flush_done some cycles after a flush
  int flush_wait;
  int dropped_before;

  always @(posedge core_clk) begin
    out_ready  <= ((next_random() % 4) != 0) && !stall;
    flush_done <= 1'b0;
    if (flush_wait > 0) begin
      flush_wait <= flush_wait - 1;
      if (flush_wait == 1) flush_done <= 1'b1;
    end

    if (event_header_error)  seen_header_errors++;
    if (event_payload_error) seen_payload_errors++;
    if (event_cut) begin seen_cuts++; $display("DBG %0t event_cut state-was %0d", $time, dut.fabric.manager.state); end
    if (out_valid && out_ready && out_entry.kind == ENTRY_FLUSH) $display("DBG %0t flush out", $time);
    if (dut.fabric.manager.ordered_cut) $display("DBG %0t ordered cut", $time);
    if (event_discard)       seen_discards += int'(discard_count);

    if (out_valid && out_ready) begin
      seen_entries++;
      if (expected.size() == 0) begin
        $display("FAIL: unexpected entry %h at %0t", out_entry, $time);
        failures++;
      end else begin
        // a segment the fifo had no room for is skipped whole
        dropped_before = dropped_segments;
        while (expected.size() != 0 && out_entry !== expected[0] && droppable[0]
               && head_kind(expected[0]) == ENTRY_HEADER) begin
          dropped_segments++;
          do begin
            void'(expected.pop_front());
            void'(droppable.pop_front());
          end while (expected.size() != 0 && head_kind(expected[0]) != ENTRY_HEADER);
        end

        // Every drop is counted long before the next accepted header leaves,
        // and the stall ends only after the last drop, so the count is exact
        // here.
        if (dropped_segments != dropped_before && int'(fifo_drop_count) != dropped_segments) begin
          $display("FAIL: fifo drop count %0d after %0d segments passed over at %0t",
                   fifo_drop_count, dropped_segments, $time);
          failures++;
        end
        if (expected.size() == 0) begin
          $display("FAIL: unexpected entry %h at %0t", out_entry, $time);
          failures++;
        end else if (out_entry !== expected[0]) begin
          $display("FAIL: entry %0d is %h, expected %h at %0t", seen_entries, out_entry, expected[0], $time);
          failures++;
        end
        if (expected.size() != 0) begin
          void'(expected.pop_front());
          void'(droppable.pop_front());
        end
      end
      if (out_entry.kind == ENTRY_FLUSH) flush_wait <= 5 + (next_random() % 40);
    end
  end

  // run
  initial begin
    int seed;
    failures = 0;
    dropped_segments   = 0;
    segments_droppable = 1'b0;
    stall              = 1'b0;
    seen_header_errors = 0; seen_payload_errors = 0; seen_cuts = 0; seen_discards = 0; seen_entries = 0;
    count_reads = 0;
    runt_stops  = 0;
    runt_levels = '{1'b0, 1'b0};
    expected_header_errors = 0; expected_payload_errors = 0; expected_sync_errors = 0; expected_cuts = 0;
    flush_wait = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'h9E3779B9 ^ 32'(seed * 7919);
    void'(next_random());

    if (crc16_add(crc16_add(crc16_add(crc16_add(crc16_add(crc16_add(crc16_add(crc16_add(crc16_add(
          16'hFFFF, "1"), "2"), "3"), "4"), "5"), "6"), "7"), "8"), "9") != 16'h29B1) begin
      $display("FAIL: testbench crc16 check value");
      failures++;
    end

    // bit phase and pair skew up to 3 words; seeds 1 and 2 take the extremes
    start_slots = next_random() % 8;
    for (int pair = 0; pair < 4; pair++) skew[pair] = next_random() % 13;
    if (seed == 1) begin skew[0] = 0;  skew[1] = 12; skew[2] = 5;  skew[3] = 12; end
    if (seed == 2) begin skew[0] = 12; skew[1] = 0;  skew[2] = 0;  skew[3] = 7;  end
    $display("seed %0d: start %0d bits, pair skew %0d %0d %0d %0d bits",
             seed, start_slots, skew[0], skew[1], skew[2], skew[3]);
    skew_max = 0;
    for (int pair = 0; pair < 4; pair++) if (skew[pair] > skew_max) skew_max = skew[pair];
    worst_end_latency = 0;

    core_reset      = 1'b1;
    link_enable     = 1'b1;
    crc_error_limit = 8'd8;
    out_ready       = 1'b0;
    flush_done      = 1'b0;
    build_stimulus();
    $display("stimulus: %0d words, %0d entries expected", items.size(), expected.size());

    #200000;
    core_reset = 1'b0;

    fork
      wait (driving_done);
      #200000000;
    join_any
    for (int cycle = 0; cycle < 20000 && expected.size() != 0; cycle++) @(posedge core_clk);
    repeat (100) @(posedge core_clk);

    if (!driving_done) begin
      $display("FAIL: time-out");
      failures++;
    end
    if (expected.size() != 0) begin
      $display("FAIL: %0d entries not delivered, next %h", expected.size(), expected[0]);
      failures++;
    end
    if (seen_header_errors != expected_header_errors) begin
      $display("FAIL: header errors %0d, expected %0d", seen_header_errors, expected_header_errors);
      failures++;
    end
    if (seen_payload_errors != expected_payload_errors) begin
      $display("FAIL: payload errors %0d, expected %0d", seen_payload_errors, expected_payload_errors);
      failures++;
    end
    if (int'(sync_error_count) != expected_sync_errors) begin
      $display("FAIL: sync errors %0d, expected %0d", sync_error_count, expected_sync_errors);
      failures++;
    end
    if (seen_cuts != expected_cuts) begin
      $display("FAIL: cuts %0d, expected %0d", seen_cuts, expected_cuts);
      failures++;
    end
    if (count_reads != count_sync.size()) begin
      $display("FAIL: %0d of %0d counter reads made", count_reads, count_sync.size());
      failures++;
    end
    if (runt_stops != 2 || !runt_levels[0] || !runt_levels[1]) begin
      $display("FAIL: %0d clock stops with runts, expected 2 with a high and a low runt", runt_stops);
      failures++;
    end
    if (dropped_segments == 0) begin
      $display("FAIL: the segment fifo never filled");
      failures++;
    end
    if (int'(fifo_drop_count) != dropped_segments) begin
      $display("FAIL: fifo drop count %0d, %0d segments passed over", fifo_drop_count, dropped_segments);
      failures++;
    end
    if (seen_discards != 0) begin
      $display("FAIL: %0d entries discarded, expected none", seen_discards);
      failures++;
    end
    // 32 forwarded clock cycles are 16 words
    if (worst_end_latency > 64'(16 * 4 * BIT_PS)) begin
      $display("FAIL: an end entry took %0d ps, longer than the clock-stop window", worst_end_latency);
      failures++;
    end
    $display("entries %0d, header errors %0d, payload errors %0d, sync errors %0d, cuts %0d",
             seen_entries, seen_header_errors, seen_payload_errors, sync_error_count, seen_cuts);
    $display("segments passed over for lack of fifo room %0d (fifo drop count %0d)",
             dropped_segments, fifo_drop_count);
    $display("worst time from last bit to end entry %0d ps (%0d.%0d words)", worst_end_latency,
             worst_end_latency / (4 * BIT_PS), (10 * worst_end_latency / (4 * BIT_PS)) % 10);
    if (failures == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL: %0d failures", failures);
      $fatal(1, "smoke test failed");
    end
  end

endmodule
