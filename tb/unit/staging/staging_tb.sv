module staging_tb;
  import splitter_pkg::*;

  logic core_clk = 1'b0;
  logic core_reset = 1'b1;
  always #5 core_clk = ~core_clk;

  logic          in_valid, in_ready;
  rx_entry_t     in_entry;
  logic          segment_valid, segment_ready;
  segment_desc_t segment_desc;
  logic          lane_read_en;
  logic [2:0]    lane_read_channel;
  logic [10:0]   lane_read_beat;
  logic          aligner_read_request;
  logic [2:0]    aligner_read_channel;
  logic [10:0]   aligner_read_beat;
  logic          aligner_read_grant;
  logic [127:0]  read_data;
  logic          read_lane_valid, read_aligner_valid;
  logic          release_valid;
  logic [2:0]    release_channel;
  logic [14:0]   release_to;
  logic [15:0]   occupancy;
  logic          event_segment, event_gap, event_no_space;
  logic          filter_write, filter_read, filter_read_valid;
  logic [8:0]    filter_address;
  logic [31:0]   filter_write_data, filter_read_data;
  logic          table_sweep;
  logic [9:0]    table_sweep_address;
  logic          event_drop;
  logic [2:0]    event_drop_channel;
  logic [8:0]    event_drop_bytes;

  channel_staging dut (.*);

  // reference state, positions are absolute and taken modulo 32 KB at the ports
  byte unsigned stream [8][int];
  int  generated [8];
  int  released [8];
  int  expected_sequence [8];
  bit  expected_known [8];
  int  write_sequence [8];

  typedef struct {
    int channel;
    int beat;
    int low;
    int high;
    int segment;
    int issued;
    int taken;
  } read_t;

  typedef struct {
    int channel;
    int to;
    int due;
  } release_t;

  rx_entry_t     entries [$];
  segment_desc_t expected_desc [$];
  int            expected_id [$];
  int            segment_channel [int];
  int            segment_end [int];
  int            segment_reads [int];
  int            segment_length [int];
  int            segment_order [8][$];
  read_t         lane_todo [$], aligner_todo [$], lane_flight [$], aligner_flight [$];
  read_t         aligner_queue [$];
  release_t      release_todo [$];

  // drop filter reference: the table, each channel's burst state, the
  // window accesses waiting to be driven and the filter counts
  bit table_model [16384];
  bit burst_open_model [8];
  bit burst_drop_model [8];
  int drop_expected [8], drop_bytes_expected [8];
  int drop_seen [8], drop_bytes_seen [8];
  int dropped_segments = 0, gap_only = 0;
  int window_writes = 0, window_reads = 0;

  typedef struct {
    bit          write;
    int          word;
    logic [31:0] data;
    int          start;
  } window_t;

  window_t     window_todo [$];
  window_t     window_active;
  int          window_phase = -1;
  logic [31:0] read_expected;
  int          read_due = -1;
  int          traffic_sids [$];

  int now = 0;
  int reset_end = 0;
  int failures = 0;
  int segment_count = 0;
  int good_segments = 0;
  int gap_segments = 0;
  int markers = 0;
  int segment_events = 0, gap_events = 0, no_space_events = 0;
  int collisions = 0;
  int headers_in_a_row = 0;
  int grant_refusals = 0;
  int longest_wait = 0;
  int lane_burst = 0;
  int burst_length = 0;
  int bytes_checked = 0;
  int in_rate = 90, ready_rate = 70, lane_rate = 40, aligner_rate = 60, release_rate = 50;
  bit releases_paused = 0;
  bit ready_paused = 0;
  bit stale_releases = 0;

  // a run that has gone wrong is ended early, which keeps runs with a
  // planted fault short
  task automatic fail(input string text);
    failures++;
    $display("FAIL at cycle %0d: %s", now, text);
    if (failures >= 10) $fatal(1, "FAIL staging_tb: stopped after %0d failures", failures);
  endtask

  // segment generation
  function automatic int pick_sid();
    if (traffic_sids.size() == 0) return int'($urandom % 16384);
    return traffic_sids[$urandom % traffic_sids.size()];
  endfunction

  // the decision of a header at its lookup, from the table as it stands
  // then, unless the caller gives it (0 pass, 1 drop)
  task automatic send_segment(input int channel, input int length, input bit good,
                              input bit sob = 1'b0, input bit eob = 1'b0,
                              input int sequence_number = -1, input bit random_counts = 1'b0,
                              input bit finish = 1'b1, input int sid = -1, input int decision = -1);
    segment_header_t header;
    rx_entry_t       entry;
    byte unsigned    payload [];
    int              start, index, count;
    bit              gap, continues, drop;

    start = generated[channel];
    if (sequence_number < 0) sequence_number = write_sequence[channel];
    write_sequence[channel] = (sequence_number + 1) % 256;
    if (sid < 0) sid = pick_sid();

    continues = burst_open_model[channel] && !sob && expected_known[channel]
                && expected_sequence[channel] == sequence_number;
    if (decision >= 0)  burst_drop_model[channel] = decision[0];
    else if (!continues) burst_drop_model[channel] = table_model[sid];
    burst_open_model[channel] = !eob;
    drop = burst_drop_model[channel];

    payload = new[length];
    foreach (payload[i]) payload[i] = 8'($urandom);

    header = '0;
    header.sob             = sob;
    header.eob             = eob;
    header.channel         = 3'(channel);
    header.sid             = 14'(sid);
    header.sequence_number = 8'(sequence_number);
    header.length          = 9'(length);
    entry = '0;
    entry.kind = ENTRY_HEADER;
    entry.data[$bits(segment_header_t)-1:0] = header;
    entries.push_back(entry);

    index = 0;
    while (index < length) begin
      count = random_counts ? 1 + ($urandom % 8) : 8;
      if (count > length - index) count = length - index;
      entry = '0;
      entry.kind  = ENTRY_DATA;
      entry.count = 4'(count);
      for (int i = 0; i < count; i++) entry.data[8*i +: 8] = payload[index + i];
      entries.push_back(entry);
      index += count;
    end

    if (!finish) return;

    entry = '0;
    entry.kind    = ENTRY_END;
    entry.data[0] = good;
    entries.push_back(entry);

    if (good && drop) begin
      gap = expected_known[channel] && (expected_sequence[channel] != sequence_number);
      expected_known[channel]    = 1'b1;
      expected_sequence[channel] = (sequence_number + 1) % 256;
      drop_expected[channel]++;
      drop_bytes_expected[channel] += length;
      dropped_segments++;
      good_segments++;
      if (gap) begin
        segment_desc_t desc;
        desc = '0;
        desc.channel = 3'(channel);
        desc.sid     = header.sid;
        desc.gap     = 1'b1;
        desc.start   = 15'(start);
        expected_desc.push_back(desc);
        expected_id.push_back(-1);
        gap_segments++;
        gap_only++;
      end
    end else if (good) begin
      segment_desc_t desc;
      gap = expected_known[channel] && (expected_sequence[channel] != sequence_number);
      expected_known[channel]    = 1'b1;
      expected_sequence[channel] = (sequence_number + 1) % 256;
      for (int i = 0; i < length; i++) stream[channel][start + i] = payload[i];
      generated[channel] = start + length;
      desc = '0;
      desc.channel = 3'(channel);
      desc.sid     = header.sid;
      desc.sob     = sob;
      desc.eob     = eob;
      desc.gap     = gap;
      desc.start   = 15'(start);
      desc.length  = 9'(length);
      expected_desc.push_back(desc);
      expected_id.push_back(segment_count);
      segment_channel[segment_count] = channel;
      segment_end[segment_count]     = start + length;
      segment_order[channel].push_back(segment_count);
      segment_count++;
      good_segments++;
      if (gap) gap_segments++;
    end
  endtask

  task automatic send_flush();
    rx_entry_t     entry;
    segment_desc_t desc;
    entry = '0;
    entry.kind = ENTRY_FLUSH;
    entries.push_back(entry);
    desc = '0;
    desc.marker = 1'b1;
    expected_desc.push_back(desc);
    expected_id.push_back(-1);
    foreach (expected_known[c]) begin
      expected_known[c]   = 1'b0;
      burst_open_model[c] = 1'b0;
    end
    markers++;
  endtask

  // window accesses, started no earlier than their start cycle, one at a time
  task automatic window_write(input int word, input logic [31:0] data, input int start = 0);
    window_todo.push_back('{write: 1'b1, word: word, data: data, start: start});
  endtask

  task automatic window_read(input int word, input int start = 0);
    window_todo.push_back('{write: 1'b0, word: word, data: '0, start: start});
  endtask

  task automatic window_idle();
    int limit;
    limit = now + 1000;
    while ((window_todo.size() > 0 || window_phase >= 0) && now < limit) step();
    if (now >= limit) fail("window accesses never finished");
  endtask

  task automatic set_sid(input int sid, input bit value);
    logic [31:0] word;
    for (int b = 0; b < 32; b++) word[b] = table_model[(sid & ~31) + b];
    word[sid % 32] = value;
    window_write(sid / 32, word);
    window_idle();
  endtask

  // read scheduling after a descriptor reaches the lane side
  task automatic schedule_reads(input int id);
    int channel, low, high, beat_first, beat_last;
    channel    = segment_channel[id];
    high       = segment_end[id];
    low        = high - segment_length[id];
    beat_first = low >> 4;
    beat_last  = (high - 1) >> 4;
    segment_reads[id] = 0;
    for (int beat = beat_first; beat <= beat_last; beat++) begin
      read_t read;
      read.channel = channel;
      read.beat    = beat;
      read.low     = (beat * 16 > low) ? beat * 16 : low;
      read.high    = (beat * 16 + 16 < high) ? beat * 16 + 16 : high;
      read.segment = id;
      read.issued  = 0;
      segment_reads[id]++;
      if (($urandom % 2) == 1) lane_todo.push_back(read);
      else              aligner_todo.push_back(read);
    end
  endtask

  task automatic check_read(input read_t read, input string who);
    if (read.issued != now - STAGING_READ_LATENCY)
      fail($sformatf("%s read of beat %0d issued at %0d returned at %0d", who, read.beat, read.issued, now));
    if (now - read.taken > longest_wait) longest_wait = now - read.taken;
    for (int position = read.low; position < read.high; position++) begin
      byte unsigned got;
      got = read_data[8 * (position % 16) +: 8];
      if (got !== stream[read.channel][position]) begin
        fail($sformatf("%s read channel %0d position %0d: got %02x expected %02x",
                       who, read.channel, position, got, stream[read.channel][position]));
        break;
      end
      bytes_checked++;
    end
    segment_reads[read.segment]--;
  endtask

  // releases follow the reads of each channel's segments in order
  task automatic plan_releases();
    for (int c = 0; c < 8; c++) begin
      while (segment_order[c].size() > 0) begin
        int id;
        id = segment_order[c][0];
        if (!segment_reads.exists(id) || segment_reads[id] != 0) break;
        release_todo.push_back('{channel: c, to: segment_end[id], due: now + int'($urandom % 20)});
        void'(segment_order[c].pop_front());
      end
    end
  endtask

  function automatic int pages_held();
    int total = 0;
    for (int c = 0; c < 8; c++) total += ((generated[c] + 255) >> 8) - (released[c] >> 8);
    return total;
  endfunction

  // one clock cycle: look at the registered outputs, drive the inputs,
  // then take the handshakes that the next edge will complete
  task automatic step();
    @(negedge core_clk);
    now++;

    if (read_lane_valid) begin
      if (lane_flight.size() == 0) fail("lane data without a request");
      else check_read(lane_flight.pop_front(), "lane");
    end
    if (read_aligner_valid) begin
      if (aligner_flight.size() == 0) fail("aligner data without a grant");
      else check_read(aligner_flight.pop_front(), "aligner");
    end
    if (event_segment)  segment_events++;
    if (event_gap)      gap_events++;
    if (event_no_space) no_space_events++;
    if (dut.burst_write && dut.held_free && dut.next_header_kind) headers_in_a_row++;
    if (event_drop) begin
      drop_seen[event_drop_channel]++;
      drop_bytes_seen[event_drop_channel] += int'(event_drop_bytes);
    end

    // a read's word is valid two cycles after its request, and only then
    if (filter_read_valid !== (now == read_due))
      fail($sformatf("filter_read_valid %b, a read was due at cycle %0d", filter_read_valid, read_due));
    if (now == read_due && filter_read_data !== read_expected)
      fail($sformatf("window word %0d read %08h, expected %08h", window_active.word, filter_read_data, read_expected));

    // the register bank holds the address and data until the access is done
    filter_write = 1'b0;
    filter_read  = 1'b0;
    if (window_phase >= 0) begin
      window_phase++;
      if (window_phase == 3) window_phase = -1;
    end
    if (window_phase < 0 && window_todo.size() > 0 && window_todo[0].start <= now) begin
      window_active     = window_todo.pop_front();
      window_phase      = 0;
      filter_address    = 9'(window_active.word);
      filter_write_data = window_active.write ? window_active.data : 32'($urandom);
      filter_write      = window_active.write;
      filter_read       = !window_active.write;
      if (window_active.write) begin
        for (int b = 0; b < 32; b++) table_model[32 * window_active.word + b] = window_active.data[b];
        window_writes++;
      end else begin
        for (int b = 0; b < 32; b++) read_expected[b] = table_model[32 * window_active.word + b];
        read_due = now + 2;
        window_reads++;
      end
    end

    in_valid = (entries.size() > 0) && (($urandom % 100) < in_rate);
    in_entry = (entries.size() > 0) ? entries[0] : '0;
    segment_ready = !ready_paused && (($urandom % 100) < ready_rate);

    // with burst_length set, the lane reads in bursts of that many cycles
    if (burst_length > 0) begin
      if (lane_burst == 0 && ($urandom % burst_length) == 0) lane_burst = burst_length;
      lane_read_en = (lane_todo.size() > 0) && (lane_burst > 0);
      if (lane_burst > 0) lane_burst--;
    end else begin
      lane_read_en = (lane_todo.size() > 0) && (($urandom % 100) < lane_rate);
    end
    lane_read_channel = '0;
    lane_read_beat    = '0;
    if (lane_read_en) begin
      lane_read_channel = 3'(lane_todo[0].channel);
      lane_read_beat    = 11'(lane_todo[0].beat);
    end

    if (!aligner_read_request || aligner_todo.size() == 0)
      aligner_read_request = (aligner_todo.size() > 0) && (($urandom % 100) < aligner_rate);
    aligner_read_channel = '0;
    aligner_read_beat    = '0;
    if (aligner_read_request) begin
      aligner_read_channel = 3'(aligner_todo[0].channel);
      aligner_read_beat    = 11'(aligner_todo[0].beat);
    end

    release_valid   = 1'b0;
    release_channel = '0;
    release_to      = '0;
    if (!releases_paused && release_todo.size() > 0 && release_todo[0].due <= now
        && (($urandom % 100) < release_rate)) begin
      release_t release_next;
      release_next    = release_todo.pop_front();
      release_valid   = 1'b1;
      release_channel = 3'(release_next.channel);
      release_to      = 15'(release_next.to);
      if (release_next.to > released[release_next.channel]) released[release_next.channel] = release_next.to;
      if (stale_releases && ($urandom % 4 == 0)) begin
        // a repeat of an older position, which must change nothing
        release_todo.push_front('{channel: release_next.channel,
                                  to: release_next.to - int'($urandom % 600), due: now});
      end
    end

    #1;

    if (in_valid && in_ready) void'(entries.pop_front());

    if (segment_valid && segment_ready) begin
      if (expected_desc.size() == 0) begin
        fail($sformatf("unexpected descriptor %p", segment_desc));
      end else begin
        segment_desc_t want;
        int id;
        want = expected_desc.pop_front();
        id   = expected_id.pop_front();
        if (segment_desc !== want) fail($sformatf("descriptor %p, expected %p", segment_desc, want));
        if (id >= 0) begin
          segment_length[id] = int'(want.length);
          schedule_reads(id);
        end
      end
    end

    // aligner reads: the grant says that the queue of two has room, and
    // the head is served in a cycle without a lane read
    if (now != reset_end + 1 && aligner_read_grant !== (aligner_queue.size() < 2))
      fail($sformatf("aligner grant %0b with %0d reads queued", aligner_read_grant, aligner_queue.size()));
    if (lane_read_en) begin
      read_t read;
      read = lane_todo.pop_front();
      read.issued = now;
      read.taken  = now;
      lane_flight.push_back(read);
      if (aligner_read_request || aligner_queue.size() > 0) collisions++;
    end else if (aligner_queue.size() > 0) begin
      read_t read;
      read = aligner_queue.pop_front();
      read.issued = now;
      aligner_flight.push_back(read);
    end
    if (aligner_read_request && !aligner_read_grant) grant_refusals++;
    if (aligner_read_request && aligner_read_grant) begin
      read_t read;
      read = aligner_todo.pop_front();
      read.taken = now;
      aligner_queue.push_back(read);
    end

    plan_releases();
  endtask

  task automatic run_until_idle(input int limit = 200000);
    int start = now;
    while (entries.size() > 0 || expected_desc.size() > 0 || lane_todo.size() > 0
           || aligner_todo.size() > 0 || lane_flight.size() > 0 || aligner_flight.size() > 0
           || aligner_queue.size() > 0 || window_todo.size() > 0 || window_phase >= 0
           || release_todo.size() > 0) begin
      step();
      if (now - start > limit) begin
        fail($sformatf("no progress: %0d entries, %0d descriptors, %0d releases left",
                       entries.size(), expected_desc.size(), release_todo.size()));
        return;
      end
    end
    repeat (12) step();
  endtask

  task automatic check_occupancy(input string phase);
    if (int'(occupancy) != pages_held() * 256)
      fail($sformatf("%s: occupancy %0d, expected %0d", phase, occupancy, pages_held() * 256));
    if (segment_events != good_segments) fail($sformatf("%s: %0d segment events for %0d segments", phase, segment_events, good_segments));
    if (gap_events != gap_segments) fail($sformatf("%s: %0d gap events for %0d gaps", phase, gap_events, gap_segments));
    for (int c = 0; c < 8; c++)
      if (drop_seen[c] != drop_expected[c] || drop_bytes_seen[c] != drop_bytes_expected[c])
        fail($sformatf("%s: channel %0d dropped %0d segments of %0d bytes, expected %0d of %0d", phase, c,
                       drop_seen[c], drop_bytes_seen[c], drop_expected[c], drop_bytes_expected[c]));
    $display("%-28s cycle %7d occupancy %6d segments %5d gaps %3d markers %2d dropped %4d gap-only %3d bytes checked %8d",
             phase, now, occupancy, good_segments, gap_segments, markers, dropped_segments, gap_only, bytes_checked);
  endtask

  // A core reset in which the table sweep runs, as the top drives it: the
  // flag and the address count from the first cycle and the unit leaves
  // reset one cycle after the flag falls.
  task automatic reset_with_sweep();
    @(negedge core_clk);
    core_reset = 1'b1;
    table_sweep = 1'b1;
    table_sweep_address = '0;
    repeat (3) @(negedge core_clk);
    for (int a = 0; a < 1024; a++) begin
      table_sweep_address = 10'(a);
      @(negedge core_clk);
      if (in_ready || aligner_read_grant) fail("port ready during the sweep");
    end
    table_sweep = 1'b0;
    table_sweep_address = '0;
    @(posedge core_clk);
    #1;
    core_reset = 1'b0;
    reset_end = now;
    foreach (table_model[i]) table_model[i] = 1'b0;
    for (int c = 0; c < 8; c++) begin
      stream[c].delete();
      generated[c] = 0;
      released[c] = 0;
      expected_known[c] = 1'b0;
      burst_open_model[c] = 1'b0;
      segment_order[c].delete();
    end
  endtask

  // A header presented when the unit is idle is loaded, and its table word
  // read, at the edge that ends the cycle it is presented in. The window
  // write of the SID's word starts offset cycles from that cycle, and each
  // half is seen when it is written at that edge or earlier: the low half
  // for an offset of 0 or less, the high half for -1 or less.
  int collisions_tried = 0;

  task automatic write_meets_lookup(input int channel, input int sid, input int offset, input bit value);
    logic [31:0] word;
    int          lookup_cycle;
    bit          seen;
    bit          decision;
    run_until_idle();
    in_rate = 100;
    for (int b = 0; b < 32; b++) word[b] = table_model[(sid & ~31) + b];
    word[sid % 32] = value;
    seen = (sid % 32 < 16) ? (offset <= 0) : (offset <= -1);
    decision = seen ? value : table_model[sid];
    if ((sid % 32 < 16 && offset == 0) || (sid % 32 >= 16 && offset == -1)) collisions_tried++;
    lookup_cycle = now + 3;
    window_write(sid / 32, word, lookup_cycle + offset);
    while (now + 1 < lookup_cycle) step();
    send_segment(channel, 6 + int'($urandom % 40), 1'b1, 1'b1, 1'b1, -1, 1'b0, 1'b1, sid, int'(decision));
    step();
    step();
    if (!dut.is_lookup) fail($sformatf("header of SID %0d not in its lookup in cycle %0d", sid, now));
    run_until_idle();
    in_rate = 90;
  endtask

  initial begin
    in_valid = 0;
    in_entry = '0;
    segment_ready = 0;
    lane_read_en = 0;
    lane_read_channel = '0;
    lane_read_beat = '0;
    aligner_read_request = 0;
    aligner_read_channel = '0;
    aligner_read_beat = '0;
    release_valid = 0;
    release_channel = '0;
    release_to = '0;
    filter_write = 0;
    filter_read = 0;
    filter_address = '0;
    filter_write_data = '0;
    table_sweep = 0;
    table_sweep_address = '0;
    foreach (generated[c]) begin
      generated[c] = 0;
      released[c] = 0;
      expected_known[c] = 0;
      write_sequence[c] = 40 + c;
      burst_open_model[c] = 0;
      burst_drop_model[c] = 0;
      drop_expected[c] = 0;
      drop_bytes_expected[c] = 0;
      drop_seen[c] = 0;
      drop_bytes_seen[c] = 0;
    end

    // offers during reset must not be taken, and the sweep clears a table
    // that starts with random contents
    in_valid = 1;
    aligner_read_request = 1;
    repeat (4) begin
      @(negedge core_clk);
      if (in_ready || aligner_read_grant) fail("port ready in reset");
    end
    reset_with_sweep();
    in_valid = 0;
    aligner_read_request = 0;
    repeat (2) step();
    if (occupancy != 0 || segment_valid) fail("not empty after reset");
    for (int w = 0; w < 512; w += 1 + int'($urandom % 9)) window_read(w);
    window_read(511);
    window_idle();

    // two channels written through, with failed segments and sequence gaps
    for (int i = 0; i < 60; i++) begin
      int channel;
      channel = (i % 3 == 0) ? 5 : 0;
      send_segment(channel, 6 + ($urandom % 251), ($urandom % 5) != 0, (i < 2), 1'b0,
                   ($urandom % 8 == 0) ? int'($urandom % 256) : -1, ($urandom % 2) == 1);
    end
    run_until_idle();
    check_occupancy("two channels");

    // one channel streams 40 KB so its positions and pages wrap
    stale_releases = 1;
    for (int i = 0; i < 170; i++) send_segment(2, (i % 7 == 0) ? 6 + ($urandom % 200) : 256, 1'b1,
                                               1'b0, 1'b0, -1, (i % 3) == 0);
    run_until_idle();
    stale_releases = 0;
    if (generated[2] < 32768 + 4096) fail("stream did not wrap");
    check_occupancy("wrap and release");

    // a flush drops the open segment and forgets the sequence numbers
    send_segment(3, 100, 1'b1);
    send_segment(3, 200, 1'b1, 1'b0, 1'b0, -1, 1'b0, 1'b0);
    send_flush();
    send_segment(3, 50, 1'b1, 1'b1, 1'b0, 200);
    send_segment(0, 60, 1'b1, 1'b1, 1'b0, 7);
    run_until_idle();
    check_occupancy("flush");

    // a header while a segment is still open drops the open one
    send_segment(5, 120, 1'b1, 1'b0, 1'b0, -1, 1'b1, 1'b0);
    send_segment(5, 90, 1'b1);
    run_until_idle();
    check_occupancy("header without end");

    // a header right behind the entry that took a new page drops that page,
    // for a segment at a page start, for an entry after one that ends on the
    // page end and for an entry that crosses the page end
    in_rate = 100;
    send_segment(7, 8, 1'b1, 1'b0, 1'b0, -1, 1'b0, 1'b0);
    send_segment(7, 248, 1'b1);
    send_segment(7, 16, 1'b1, 1'b0, 1'b0, -1, 1'b0, 1'b0);
    send_segment(7, 6, 1'b1);
    send_segment(7, 8, 1'b1, 1'b0, 1'b0, -1, 1'b0, 1'b0);
    send_segment(7, 90, 1'b1);
    in_rate = 90;
    run_until_idle();
    check_occupancy("header after a new page");

    // a full segment queue holds the end entry
    ready_paused = 1;
    for (int i = 0; i < 70; i++) send_segment(6, 6 + ($urandom % 20), 1'b1);
    repeat (600) step();
    if (entries.size() == 0 || dut.queue_count != 7'd64) fail("segment queue did not fill to 64");
    ready_paused = 0;
    run_until_idle();
    check_occupancy("queue full");

    // without releases the pages run out and a header waits for two free ones
    releases_paused = 1;
    no_space_events = 0;
    for (int i = 0; i < 140; i++) send_segment(4, 256, 1'b1);
    repeat (8000) step();
    if (entries.size() == 0) fail("header never waited for space");
    if (!(dut.is_header && !in_ready)) fail("stall not at a header");
    if (no_space_events != 1) fail($sformatf("%0d no-space events while waiting, expected 1", no_space_events));
    // a header waits with fewer than two free pages, so 127 of the 128 are held
    if (occupancy != 16'd32512) fail($sformatf("occupancy %0d while waiting, expected 32512", occupancy));
    $display("%-28s cycle %7d occupancy %6d", "waiting for space", now, occupancy);
    releases_paused = 0;
    run_until_idle();
    check_occupancy("space returned");

    // mixed traffic on every channel with everything random
    for (int i = 0; i < 400; i++) begin
      send_segment($urandom % 8, 6 + ($urandom % 251), ($urandom % 6) != 0, 1'b0, 1'b0,
                   ($urandom % 20 == 0) ? int'($urandom % 256) : -1, ($urandom % 2) == 1);
      if (i % 97 == 50) send_flush();
    end
    run_until_idle();
    check_occupancy("all channels");

    // the lane reads in bursts of 12 cycles while the aligner always asks
    burst_length = 12;
    aligner_rate = 100;
    grant_refusals = 0;
    longest_wait = 0;
    for (int i = 0; i < 200; i++) send_segment($urandom % 8, 100 + ($urandom % 157), 1'b1);
    run_until_idle();
    if (grant_refusals == 0) fail("the grant never held the aligner back");
    check_occupancy("lane bursts");
    $display("lane bursts: %0d aligner requests held back, longest take to data %0d cycles",
             grant_refusals, longest_wait);
    if (longest_wait <= STAGING_READ_LATENCY + 1) fail("no aligner read waited behind the lane");

    // drop filter: a pool of SIDs, half of them dropped, in words 0 to 255
    for (int i = 0; i < 24; i++) traffic_sids.push_back(int'($urandom % 8192));
    for (int i = 0; i < 24; i += 2) set_sid(traffic_sids[i], 1'b1);
    for (int i = 0; i < 24; i++) window_read(traffic_sids[i] / 32);
    window_idle();

    // whole bursts of one segment, dropped and passed, and bursts of
    // several segments whose later segments carry other SIDs
    for (int i = 0; i < 60; i++)
      send_segment($urandom % 8, 6 + ($urandom % 251), 1'b1, 1'b1, 1'b1, -1, ($urandom % 2) == 1);
    for (int i = 0; i < 20; i++) begin
      int channel, length;
      channel = int'($urandom % 8);
      length  = 2 + int'($urandom % 4);
      for (int k = 0; k < length; k++)
        send_segment(channel, 6 + ($urandom % 251), 1'b1, k == 0, k == length - 1);
    end
    run_until_idle();
    check_occupancy("dropped and passed bursts");

    // a table write in mid-burst applies from the next start of burst
    begin
      int sid_moved, sid_other;
      sid_moved = 8200;
      sid_other = 8300;
      set_sid(sid_moved, 1'b0);
      set_sid(sid_other, 1'b0);
      send_segment(1, 80, 1'b1, 1'b1, 1'b0, -1, 1'b0, 1'b1, sid_moved);
      run_until_idle();
      set_sid(sid_moved, 1'b1);
      send_segment(1, 90, 1'b1, 1'b0, 1'b0, -1, 1'b0, 1'b1, sid_moved);
      send_segment(1, 70, 1'b1, 1'b0, 1'b1, -1, 1'b0, 1'b1, sid_moved);
      send_segment(1, 60, 1'b1, 1'b1, 1'b0, -1, 1'b0, 1'b1, sid_moved);
      send_segment(1, 50, 1'b1, 1'b0, 1'b0, -1, 1'b0, 1'b1, sid_other);
      send_segment(1, 40, 1'b1, 1'b0, 1'b1, -1, 1'b0, 1'b1, sid_other);
      run_until_idle();
      if (drop_expected[1] != drop_seen[1] || drop_expected[1] < 3) fail("mid-burst write: burst not dropped whole");
      set_sid(sid_moved, 1'b0);
      send_segment(1, 30, 1'b1, 1'b1, 1'b1, -1, 1'b0, 1'b1, sid_moved);

      // no open burst: after an EOB, and after a gap, each segment is
      // judged by its own SID
      set_sid(sid_other, 1'b1);
      send_segment(2, 44, 1'b1, 1'b0, 1'b0, -1, 1'b0, 1'b1, sid_other);
      send_segment(2, 45, 1'b1, 1'b0, 1'b0, -1, 1'b0, 1'b1, sid_moved);
      send_segment(2, 46, 1'b1, 1'b0, 1'b0, (write_sequence[2] + 3) % 256, 1'b0, 1'b1, sid_moved);
      send_segment(2, 47, 1'b1, 1'b0, 1'b1, -1, 1'b0, 1'b1, sid_other);
      run_until_idle();
      check_occupancy("mid-burst write");

      // a skip that finds a gap queues a gap-only descriptor, one without
      // a gap queues nothing, and a failed skip leaves the expected number
      // so that the next segment sees the gap
      send_segment(3, 120, 1'b1, 1'b1, 1'b0, -1, 1'b0, 1'b1, sid_moved);
      send_segment(3, 121, 1'b1, 1'b0, 1'b0, -1, 1'b0, 1'b1, sid_moved);
      send_segment(3, 122, 1'b1, 1'b1, 1'b0, (write_sequence[3] + 2) % 256, 1'b0, 1'b1, sid_other);
      send_segment(3, 123, 1'b1, 1'b0, 1'b0, -1, 1'b0, 1'b1, sid_moved);
      send_segment(3, 124, 1'b0, 1'b0, 1'b0, -1, 1'b0, 1'b1, sid_moved);
      send_segment(3, 125, 1'b1, 1'b0, 1'b1, -1, 1'b0, 1'b1, sid_moved);
      send_segment(3, 126, 1'b1, 1'b1, 1'b1, (write_sequence[3] + 5) % 256, 1'b0, 1'b1, sid_moved);
      run_until_idle();
      check_occupancy("skips with gaps");

      // a FLUSH closes every open burst: the dropped burst's next segment
      // is judged by its own SID, and the segment after it passes
      send_segment(4, 60, 1'b1, 1'b1, 1'b0, -1, 1'b0, 1'b1, sid_other);
      send_flush();
      send_segment(4, 61, 1'b1, 1'b0, 1'b0, -1, 1'b0, 1'b1, sid_moved);
      send_segment(4, 62, 1'b1, 1'b0, 1'b1, -1, 1'b0, 1'b1, sid_other);
      run_until_idle();
      check_occupancy("flush closes bursts");

      // Two headers in a row, which the receive link never sends. The
      // second is loaded before the first writes its burst state, so it
      // continues no burst and is judged by its own SID, whatever the
      // channel's burst was before the first.
      in_rate = 100;
      send_segment(2, 50, 1'b1, 1'b1, 1'b0, -1, 1'b0, 1'b1, sid_other);
      send_segment(4, 50, 1'b1, 1'b1, 1'b0, -1, 1'b0, 1'b1, sid_moved);
      run_until_idle();
      headers_in_a_row = 0;
      send_segment(2, 0, 1'b1, 1'b1, 1'b0, -1, 1'b0, 1'b0, sid_moved);
      send_segment(2, 40, 1'b1, 1'b0, 1'b1, expected_sequence[2], 1'b0, 1'b1, sid_moved, 0);
      send_segment(4, 0, 1'b1, 1'b1, 1'b0, -1, 1'b0, 1'b0, sid_other);
      send_segment(4, 40, 1'b1, 1'b0, 1'b1, expected_sequence[4], 1'b0, 1'b1, sid_other, 1);
      run_until_idle();
      in_rate = 90;
      if (headers_in_a_row != 2) fail($sformatf("%0d headers loaded as a header was taken, expected 2", headers_in_a_row));
      check_occupancy("headers in a row");

      // a skip's header never waits for pages and a skip's END never waits
      // for a full segment queue unless it found a gap
      ready_paused = 1;
      while (!dut.queue_full) begin
        send_segment(5, 6, 1'b1, 1'b1, 1'b1, -1, 1'b0, 1'b1, sid_moved);
        while (entries.size() > 0) step();
        repeat (6) step();
      end
      for (int i = 0; i < 5; i++) send_segment(6, 20, 1'b1, 1'b1, 1'b1, -1, 1'b0, 1'b1, sid_other);
      repeat (60) step();
      if (entries.size() != 0 || drop_seen[6] != drop_expected[6])
        fail("a skip without a gap waited for the full segment queue");
      send_segment(6, 20, 1'b1, 1'b1, 1'b1, (write_sequence[6] + 1) % 256, 1'b0, 1'b1, sid_other);
      repeat (60) step();
      if (drop_seen[6] == drop_expected[6]) fail("a skip with a gap did not wait for the full segment queue");
      ready_paused = 0;
      run_until_idle();
      check_occupancy("skips at a full queue");

      releases_paused = 1;
      while (pages_held() < 127) begin
        send_segment(7, 256, 1'b1, 1'b1, 1'b1, -1, 1'b0, 1'b1, sid_moved);
        repeat (100) step();
      end
      repeat (200) step();
      for (int i = 0; i < 4; i++) send_segment(0, 200, 1'b1, 1'b1, 1'b1, -1, 1'b0, 1'b1, sid_other);
      repeat (200) step();
      if (entries.size() != 0 || drop_seen[0] != drop_expected[0]) fail("a skip header waited for pages");
      send_segment(0, 200, 1'b1, 1'b1, 1'b1, -1, 1'b0, 1'b1, sid_moved);
      send_segment(0, 200, 1'b1, 1'b1, 1'b1, -1, 1'b0, 1'b1, sid_moved);
      repeat (200) step();
      if (!(dut.is_header && !in_ready)) fail("a passed header did not wait for pages");
      // the freer gives back a page every three cycles
      releases_paused = 0;
      run_until_idle();
      repeat (400) step();
      check_occupancy("skips without pages");
    end

    // skips write no byte: with the reads held back, every channel commits
    // a segment and then skips two whole pages' worth, and the committed
    // bytes are read afterwards
    begin
      int lane_rate_kept, aligner_rate_kept;
      lane_rate_kept    = lane_rate;
      aligner_rate_kept = aligner_rate;
      lane_rate    = 0;
      aligner_rate = 0;
      for (int c = 0; c < 8; c++) begin
        send_segment(c, 6 + int'($urandom % 251), 1'b1, 1'b1, 1'b1, -1, 1'b0, 1'b1, traffic_sids[1]);
        send_segment(c, 256, 1'b1, 1'b1, 1'b0, -1, 1'b1, 1'b1, traffic_sids[0]);
        send_segment(c, 256, 1'b1, 1'b0, 1'b1, -1, 1'b1, 1'b1, traffic_sids[1]);
      end
      while (entries.size() > 0 || expected_desc.size() > 0) step();
      repeat (50) step();
      lane_rate    = lane_rate_kept;
      aligner_rate = aligner_rate_kept;
      run_until_idle();
      check_occupancy("skips write no byte");
    end

    // window writes that meet a lookup on the same word, at the edge and
    // one edge either side, for SIDs in both halves and both values
    for (int i = 0; i < 48; i++) begin
      int sid, offset;
      sid    = 9024 + 32 * i + ((i % 2 == 0) ? int'($urandom % 16) : 16 + int'($urandom % 16));
      offset = -2 + (i / 2) % 4;
      if ((i / 8) % 2 == 1) set_sid(sid, 1'b1);
      write_meets_lookup(i % 8, sid, offset, (i / 8) % 2 == 0);
    end
    check_occupancy("write meets lookup");
    if (collisions_tried < 12) fail($sformatf("only %0d writes met their lookup on one word", collisions_tried));

    // random traffic with the filter, and window writes and reads of words
    // no traffic SID uses running beside it
    for (int i = 0; i < 500; i++) begin
      int channel;
      channel = int'($urandom % 8);
      send_segment(channel, 6 + ($urandom % 251), ($urandom % 8) != 0, ($urandom % 3) == 0, ($urandom % 3) == 0,
                   ($urandom % 25 == 0) ? int'($urandom % 256) : -1, ($urandom % 2) == 1, ($urandom % 50) != 0);
      if (i % 131 == 70) send_flush();
      if (i % 5 == 0) window_write(300 + int'($urandom % 200), $urandom);
      if (i % 7 == 0) window_read(300 + int'($urandom % 200));
    end
    // a segment left without its END holds its page until the next header
    send_segment(0, 20, 1'b1, 1'b1, 1'b1);
    run_until_idle();
    check_occupancy("random with the filter");

    // a core reset with the table set sweeps it, and the window works in
    // the first cycle after the reset: a read returns zero and a write is kept
    run_until_idle();
    window_read(traffic_sids[0] / 32);
    reset_with_sweep();
    window_idle();
    window_write(traffic_sids[1] / 32, 32'hA5C3_0FF0);
    reset_with_sweep();
    window_read(traffic_sids[1] / 32);
    window_idle();
    if (table_model[traffic_sids[0]]) fail("table model not cleared");

    // skips at the page start where each channel stands after the reset
    set_sid(traffic_sids[0], 1'b1);
    for (int c = 0; c < 8; c++) send_segment(c, 6 + int'($urandom % 251), 1'b1, 1'b1, 1'b1, -1, 1'b0, 1'b1, traffic_sids[0]);
    for (int i = 0; i < 40; i++)
      send_segment($urandom % 8, 6 + ($urandom % 251), 1'b1, ($urandom % 2) == 1, ($urandom % 2) == 1);
    run_until_idle();
    check_occupancy("core reset");

    if (collisions == 0) fail("no lane and aligner read collided");
    $display("reads collided %0d times, %0d bytes checked", collisions, bytes_checked);
    if (failures != 0) $fatal(1, "FAIL staging_tb: %0d failures", failures);
    $display("PASS staging_tb");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "FAIL staging_tb: timeout");
  end

endmodule
