module tb_lane_model;
  import splitter_pkg::*;

  localparam int LINK_COUNT = 2;
  localparam int POSITIONS = 1 << POS_BITS;
  localparam int BEATS = 1 << BEAT_POS_BITS;
  localparam int DESC_SLACK = 32;
  localparam int REQUEST_SLACK = 106;
  localparam int DESC_CAPACITY = 64;
  localparam int REQUEST_CAPACITY = 128;
  localparam int QUEUE_DEPTH = 8;
  localparam int RESET_CYCLES = 10;
  localparam int QUIET_CYCLES = 400;
  localparam int STUCK_CYCLES = 20000;
  localparam int TABLE_SETTLE_CYCLES = 64;
  localparam int GAP_FLUSH_CYCLES = 64;
  localparam int MAX_ERRORS_SHOWN = 8;

  // the lane walk term of the request latency budget, 0.22 us at 93.75 MHz
  int request_latency_limit = 20;

  // device under test

  logic core_clk = 1'b0;
  logic core_reset = 1'b1;
  always #5 core_clk = ~core_clk;

  logic [1:0]                    segment_valid;
  logic [1:0]                    segment_ready;
  segment_desc_t [1:0]           segment_desc;
  logic [1:0]                    read_en;
  logic [1:0][2:0]               read_channel;
  logic [1:0][BEAT_POS_BITS-1:0] read_beat;
  logic [1:0][BEAT_BYTES*8-1:0]  read_data;
  logic [1:0]                    read_valid;
  logic [15:0]                   channel_enable;
  logic                          desc_valid;
  frame_desc_t                   desc;
  logic                          desc_almost_full;
  logic [2:0]                    request_valid;
  request_desc_t [2:0]           request;
  logic                          request_almost_full;
  frame_event_t [2:0]            frame_event;
  logic [2:0]                    event_error_place;
  logic [SID_BITS-1:0]           event_error_sid;
  logic [POS_BITS-1:0]           event_error_position;
  logic [1:0]                    flush_done;

  splitter_lane dut (
    .core_clk, .core_reset,
    .segment_valid, .segment_ready, .segment_desc,
    .read_en, .read_channel, .read_beat, .read_data, .read_valid,
    .channel_enable,
    .desc_valid, .desc, .desc_almost_full,
    .request_valid, .request, .request_almost_full,
    .frame_event, .event_error_place, .event_error_sid, .event_error_position, .flush_done
  );

  // expectations from lane_case.py

  class segment_entry;
    bit     marker;
    int     channel;
    int     sid;
    bit     sob, eob, gap, enable;
    longint start;
    int     length;
    byte    payload[];
    // a gap-only descriptor's channel counters and release point, as the model has them after it
    bit     flush_known;
    int     flush_counts[8];
    longint flush_release;
  endclass

  class deliver_entry;
    longint start;
    int     len, elen, ehdr_on, sid, requests_before;
  endclass

  class request_entry;
    int     in_bytes, sid, amount;
    longint hcs_end, frame_start;
  endclass

  class flush_entry;
    int     delivers[8];
    int     requests[8];
    int     counts[8][8];
    longint write_end[8];
  endclass

  segment_entry segments[LINK_COUNT][$];
  deliver_entry delivers[LINK_COUNT][8][$];
  request_entry requests[LINK_COUNT][8][$];
  flush_entry   flushes[LINK_COUNT][$];
  int           expected_counts[LINK_COUNT][8][8];
  longint       final_release[LINK_COUNT][8];
  longint       origin[LINK_COUNT][8];

  string  name;
  string  path;
  int     lane_index;
  bit     throughput;
  int     busy_percent;
  int     drain_percent;
  int     admit_percent;
  longint max_cycles;
  longint seed_state;

  int errors = 0;
  int class_errors[string];
  bit tracing;
  longint trace_from = -1, trace_to = -1;

  // a few messages of every kind are shown, so one flood does not hide the rest
  function automatic void fail(string kind, string message);
    errors++;
    if (!class_errors.exists(kind)) class_errors[kind] = 0;
    class_errors[kind]++;
    if (class_errors[kind] <= MAX_ERRORS_SHOWN) $display("ERROR %s: %s: %s", name, kind, message);
  endfunction

  function automatic int random_below(int bound);
    seed_state ^= seed_state << 13;
    seed_state ^= seed_state >> 7;
    seed_state ^= seed_state << 17;
    return int'((seed_state >> 8) % longint'(bound));
  endfunction

  function automatic string where(int link, int channel);
    return $sformatf("lane %0d link %0d channel %0d", lane_index, 2 * lane_index + link,
                     8 * (2 * lane_index + link) + channel);
  endfunction

  task automatic load(string file);
    int     handle, link, channel, index, count;
    string  keyword, hex;
    handle = $fopen(file, "r");
    if (handle == 0) $fatal(1, "cannot open %s", file);
    forever begin
      count = $fscanf(handle, "%s", keyword);
      if (count != 1) $fatal(1, "%s: ends without END", file);
      if (keyword == "END") break;
      if (keyword == "P") begin
        longint start;
        if ($fscanf(handle, "%d %d %d", link, channel, start) != 3) $fatal(1, "%s: bad position line", file);
        origin[link][channel] = start;
      end else if (keyword == "S") begin
        segment_entry entry = new;
        int sob, eob, gap, enable;
        count = $fscanf(handle, "%d %d %d %d %d %d %d %d %d %s", link, entry.channel, entry.sid, sob, eob,
                        gap, entry.start, entry.length, enable, hex);
        // a gap-only descriptor has no payload, written as a dash
        if (count != 10 || (entry.length == 0 ? hex != "-" : hex.len() != 2 * entry.length))
          $fatal(1, "%s: bad segment line", file);
        entry.sob = sob[0];
        entry.eob = eob[0];
        entry.gap = gap[0];
        entry.enable = enable[0];
        entry.payload = new[entry.length];
        for (int i = 0; i < entry.length; i++) entry.payload[i] = byte'(hex.substr(2 * i, 2 * i + 1).atohex());
        segments[link].push_back(entry);
      end else if (keyword == "G") begin
        segment_entry entry;
        count = $fscanf(handle, "%d %d", link, channel);
        if (count != 2 || segments[link].size() == 0) $fatal(1, "%s: bad gap-only line", file);
        entry = segments[link][$];
        if (entry.marker || entry.length != 0 || entry.channel != channel || entry.flush_known)
          $fatal(1, "%s: gap-only line without its gap-only descriptor", file);
        for (int outcome = 0; outcome < 8; outcome++) count += $fscanf(handle, "%d", entry.flush_counts[outcome]);
        count += $fscanf(handle, "%d", entry.flush_release);
        if (count != 11) $fatal(1, "%s: bad gap-only line", file);
        entry.flush_known = 1'b1;
      end else if (keyword == "M") begin
        segment_entry entry = new;
        if ($fscanf(handle, "%d", link) != 1) $fatal(1, "%s: bad marker line", file);
        entry.marker = 1'b1;
        segments[link].push_back(entry);
      end else if (keyword == "D") begin
        deliver_entry entry = new;
        count = $fscanf(handle, "%d %d %d %d %d %d %d %d %d", link, channel, index, entry.start, entry.len,
                        entry.elen, entry.ehdr_on, entry.sid, entry.requests_before);
        if (count != 9 || index != delivers[link][channel].size()) $fatal(1, "%s: bad deliver line", file);
        delivers[link][channel].push_back(entry);
      end else if (keyword == "R") begin
        request_entry entry = new;
        count = $fscanf(handle, "%d %d %d %d %d %d %d %d", link, channel, index, entry.in_bytes, entry.sid,
                        entry.amount, entry.hcs_end, entry.frame_start);
        if (count != 8 || index != requests[link][channel].size()) $fatal(1, "%s: bad request line", file);
        requests[link][channel].push_back(entry);
      end else if (keyword == "F") begin
        int marker;
        flush_entry entry;
        count = $fscanf(handle, "%d %d %d", link, marker, channel);
        if (count != 3) $fatal(1, "%s: bad flush line", file);
        if (channel == 0) begin
          entry = new;
          flushes[link].push_back(entry);
        end
        entry = flushes[link][marker];
        count = $fscanf(handle, "%d %d", entry.delivers[channel], entry.requests[channel]);
        for (int outcome = 0; outcome < 8; outcome++)
          count += $fscanf(handle, "%d", entry.counts[channel][outcome]);
        count += $fscanf(handle, "%d", entry.write_end[channel]);
        if (count != 11) $fatal(1, "%s: bad flush line", file);
      end else if (keyword == "C") begin
        count = $fscanf(handle, "%d %d", link, channel) - 2;
        for (int outcome = 0; outcome < 8; outcome++)
          count += $fscanf(handle, "%d", expected_counts[link][channel][outcome]);
        if (count != 8) $fatal(1, "%s: bad counter line", file);
      end else if (keyword == "Z") begin
        count = $fscanf(handle, "%d %d %d", link, channel, final_release[link][channel]);
        if (count != 3) $fatal(1, "%s: bad release line", file);
      end else begin
        $fatal(1, "%s: unknown line %s", file, keyword);
      end
    end
    $fclose(handle);
  endtask

  // staging models, one per link

  logic [7:0] stream[LINK_COUNT][8][POSITIONS];

  segment_entry queue[LINK_COUNT][$];
  int     admitted[LINK_COUNT];
  int     taken_count[LINK_COUNT];
  bit     awaiting_flush[LINK_COUNT];
  int     markers_taken[LINK_COUNT];
  int     flushes_seen[LINK_COUNT];
  int     table_hold[LINK_COUNT];
  bit     presented[LINK_COUNT];
  longint write_end[LINK_COUNT][8];
  longint taken_end[LINK_COUNT][8];
  longint release_at[LINK_COUNT][8];
  longint last_take[16];
  longint last_read[LINK_COUNT][8][BEATS];
  longint taken_start[LINK_COUNT][8][$];
  longint taken_cycle[LINK_COUNT][8][$];

  // gap-only descriptors waiting for their flush check
  class gap_check;
    segment_entry entry;
    int           link;
    int           takes_after;
    longint       passed;
  endclass

  segment_entry gap_waiting[LINK_COUNT][8];
  gap_check     gap_due[$];
  longint gap_unreleased[LINK_COUNT][8][$];
  int     gap_only_taken = 0, gap_flushes_checked = 0, gap_releases_checked = 0;

  // read pipeline, data two cycles after the request
  logic [1:0]                   stage_valid;
  logic [1:0][BEAT_BYTES*8-1:0] stage_data;

  // sinks
  int desc_fill;
  int request_fill;
  bit desc_busy, request_busy;

  // results
  int     deliver_seen[LINK_COUNT][8];
  int     request_seen[LINK_COUNT][8];
  int     counts[LINK_COUNT][8][9];
  longint cycle = 0;
  longint last_activity = 0;
  longint first_take = -1, last_take_cycle = -1;
  longint take_count = 0, beat_count = 0, last_beats = 0;
  longint small_count = 0, small_cycles = 0;
  longint interval_worst = 0, interval_over = 0;
  bit     available_since_take;
  int     previous_beats, previous_length, previous_link, previous_channel;
  longint previous_start;
  int     latency_worst = -1;
  string  latency_where = "none";
  int     desc_fill_peak = 0, request_fill_peak = 0;
  bit     finished = 1'b0;

  function automatic int pages_held(int link);
    int held = 0;
    for (int channel = 0; channel < 8; channel++)
      if (write_end[link][channel] > (release_at[link][channel] >> 8) * 256)
        held += int'(((write_end[link][channel] - 1) >> 8) - (release_at[link][channel] >> 8) + 1);
    return held;
  endfunction

  function automatic longint unwrap(longint reference, int position);
    longint distance = longint'((position - int'(reference % POSITIONS) + POSITIONS) % POSITIONS);
    return distance >= POSITIONS / 2 ? reference + distance - POSITIONS : reference + distance;
  endfunction

  function automatic segment_desc_t descriptor_of(segment_entry entry);
    segment_desc_t value = '0;
    if (entry.marker) begin
      value.marker = 1'b1;
    end else begin
      value.channel = 3'(entry.channel);
      value.sid = 14'(entry.sid);
      value.sob = entry.sob;
      value.eob = entry.eob;
      value.gap = entry.gap;
      value.start = POS_BITS'(entry.start % POSITIONS);
      value.length = 9'(entry.length);
    end
    return value;
  endfunction

  function automatic int segment_beats(segment_entry entry);
    if (entry.length == 0) return 1;
    return int'(((entry.start + entry.length - 1) >> 4) - (entry.start >> 4) + 1);
  endfunction

  function automatic bit all_taken();
    for (int link = 0; link < LINK_COUNT; link++)
      if (taken_count[link] != segments[link].size() || awaiting_flush[link]) return 1'b0;
    return 1'b1;
  endfunction

  // freed pages get other data, as they would when staging hands them to another channel
  function automatic void release_to_position(int link, int channel, longint position);
    for (longint page = release_at[link][channel] >> 8; page < position >> 8; page++)
      for (int offset = 0; offset < 256; offset++)
        stream[link][channel][int'((page * 256 + offset) % POSITIONS)] = 8'(random_below(256));
    release_at[link][channel] = position;
  endfunction

  // one release_to of either descriptor kind
  function automatic void check_release(int link, int channel, int position, string label);
    longint target = unwrap(release_at[link][channel], position);
    int     next = deliver_seen[link][channel];
    if (target < release_at[link][channel]) begin
      fail("release", $sformatf("%s: %s release_to 0x%04x moves back from stream position %0d", where(link, channel),
                     label, position, release_at[link][channel]));
      return;
    end
    if (target > taken_end[link][channel]) begin
      fail("release", $sformatf("%s: %s release_to 0x%04x (position %0d) is past the walked bytes, which end at %0d",
                     where(link, channel), label, position, target, taken_end[link][channel]));
      return;
    end
    if (next < delivers[link][channel].size() && target > delivers[link][channel][next].start)
      fail("release safety", $sformatf("%s: %s release_to position %0d passes frame %0d at %0d, not yet delivered",
                     where(link, channel), label, target, next, delivers[link][channel][next].start));
    release_to_position(link, channel, target);
  endfunction

  // per-cycle checks, on the values of the cycle that ends at this edge

  // registers hold random values until the first reset edges, so the first cycles are not checked
  task automatic check_quiet();
    if (cycle < 3) return;
    if (segment_valid & segment_ready) fail("reset", "a segment was taken during reset");
    if (read_en != 0 || desc_valid || request_valid != 0 || flush_done != 0 ||
        frame_event[0].valid || frame_event[1].valid || frame_event[2].valid)
      fail("reset", "an output is active during reset");
  endtask

  task automatic take_segments();
    bit any_valid = 1'b0;
    for (int link = 0; link < LINK_COUNT; link++) begin
      segment_entry entry;
      if (segment_valid[link]) any_valid = 1'b1;
      if (!(segment_valid[link] && segment_ready[link])) continue;
      entry = queue[link].pop_front();
      if (segment_desc[link] != descriptor_of(entry) || !presented[link])
        fail("harness", $sformatf("link %0d: the descriptor taken is not the queue head", link));
      presented[link] = 1'b0;
      if (tracing)
        $display("TRACE %0d take link %0d %s", cycle, link, entry.marker ? "marker" :
                 $sformatf("channel %0d start %0d length %0d sob %0d eob %0d gap %0d enable %0d", entry.channel,
                           entry.start, entry.length, entry.sob, entry.eob, entry.gap, entry.enable));
      taken_count[link]++;
      last_activity = cycle;
      foreach (gap_due[index])
        if (gap_due[index].takes_after < 2) begin
          gap_due[index].takes_after++;
          gap_due[index].passed = cycle;
        end
      if (entry.marker) begin
        markers_taken[link]++;
        available_since_take = 1'b0;
        continue;
      end
      taken_end[link][entry.channel] = entry.start + entry.length;
      gap_waiting[link][entry.channel] = null;
      if (entry.length == 0) begin
        gap_only_taken++;
        if (!entry.flush_known) fail("harness", $sformatf("%s: a gap-only descriptor without its expectation",
                                                          where(link, entry.channel)));
        else begin
          gap_check due = new;
          due.entry = entry;
          due.link = link;
          due.takes_after = 0;
          gap_waiting[link][entry.channel] = entry;
          gap_due.push_back(due);
        end
        gap_unreleased[link][entry.channel].push_back(entry.start);
      end
      if (entry.length != 0) begin
        taken_start[link][entry.channel].push_back(entry.start);
        taken_cycle[link][entry.channel].push_back(cycle);
      end
      last_take[8 * link + entry.channel] = cycle;
      if (first_take < 0) first_take = cycle;
      if (last_take_cycle >= 0 && available_since_take) begin
        longint interval = cycle - last_take_cycle;
        int allowed = previous_beats > 2 ? previous_beats : 2;
        if (interval > interval_worst) interval_worst = interval;
        if (previous_length == 6) begin
          small_count++;
          small_cycles += interval;
        end
        if (throughput && interval > allowed) begin
          interval_over++;
          fail("throughput", $sformatf("%s: segment at position %0d (%0d bytes, %0d beats) taken in cycle %0d, the next in cycle %0d, allowed %0d cycles",
                         where(previous_link, previous_channel), previous_start, previous_length, previous_beats,
                         last_take_cycle, cycle, allowed));
        end
      end
      take_count++;
      beat_count += segment_beats(entry);
      last_beats = segment_beats(entry);
      last_take_cycle = cycle;
      previous_beats = segment_beats(entry);
      previous_length = entry.length;
      previous_link = link;
      previous_channel = entry.channel;
      previous_start = entry.start;
      available_since_take = 1'b1;
    end
    if (!any_valid) available_since_take = 1'b0;
  endtask

  task automatic serve_reads();
    read_valid <= stage_valid;
    for (int link = 0; link < LINK_COUNT; link++) begin
      read_data[link] <= stage_valid[link] ? stage_data[link] : {4{32'(random_below(1 << 30))}};
      stage_valid[link] = read_en[link];
      if (!read_en[link]) continue;
      begin
        int     channel = int'(read_channel[link]);
        int     beat = int'(read_beat[link]);
        longint reference = taken_end[link][channel] >> 4;
        longint distance = longint'((beat - int'(reference % BEATS) + BEATS) % BEATS);
        longint absolute = distance < BEATS / 2 ? reference + distance : reference + distance - BEATS;
        if ((absolute >> 4) * 256 + 256 <= release_at[link][channel])
          fail("released page", $sformatf("%s: read of beat 0x%03x (position %0d) in a page already released below %0d",
                         where(link, channel), beat, absolute * 16, release_at[link][channel]));
        for (int i = 0; i < BEAT_BYTES; i++) stage_data[link][8 * i +: 8] = stream[link][channel][16 * beat + i];
        last_read[link][channel][beat] = cycle;
        if (tracing) $display("TRACE %0d read link %0d channel %0d beat 0x%03x (position %0d)", cycle, link, channel, beat,
                              absolute * 16);
      end
    end
  endtask

  task automatic check_requests();
    for (int slot = 0; slot < 3; slot++) begin
      request_desc_t got;
      int link, channel, index;
      request_entry want;
      if (!request_valid[slot]) continue;
      got = request[slot];
      link = int'(got.link);
      channel = int'(got.channel);
      if (tracing)
        $display("TRACE %0d request slot %0d link %0d channel %0d sid 0x%04x amount %0d bytes %0d", cycle, slot, link,
                 channel, got.sid, got.amount, got.bytes);
      index = request_seen[link][channel]++;
      request_fill++;
      last_activity = cycle;
      if (index >= requests[link][channel].size()) begin
        fail("request", $sformatf("%s: extra request %0d (sid 0x%04x amount %0d bytes %0d)", where(link, channel), index,
                       got.sid, got.amount, got.bytes));
        continue;
      end
      want = requests[link][channel][index];
      if (got.sid != 14'(want.sid) || got.amount != 16'(want.amount) || got.bytes != want.in_bytes[0])
        fail("request", $sformatf("%s: request %0d (HCS at position %0d) is sid 0x%04x amount %0d bytes %0d, expected sid 0x%04x amount %0d bytes %0d",
                       where(link, channel), index, want.hcs_end, got.sid, got.amount, got.bytes, want.sid,
                       want.amount, want.in_bytes));
      begin
        longint since = -1;
        int     latency;
        longint beat = (want.hcs_end >> 4) % BEATS;
        for (int k = taken_start[link][channel].size() - 1; k >= 0; k--)
          if (taken_start[link][channel][k] <= want.hcs_end) begin
            since = taken_cycle[link][channel][k];
            break;
          end
        if (since < 0) begin
          fail("request", $sformatf("%s: request %0d before the segment holding its HCS was taken", where(link, channel),
                         index));
          continue;
        end
        if (last_read[link][channel][beat] > since) since = last_read[link][channel][beat];
        latency = int'(cycle - since);
        if (latency > latency_worst) begin
          latency_worst = latency;
          latency_where = $sformatf("%s request %0d", where(link, channel), index);
        end
        if (latency > request_latency_limit)
          fail("latency", $sformatf("%s: request %0d leaves %0d cycles after the read of the beat holding its HCS, limit %0d",
                         where(link, channel), index, latency, request_latency_limit));
      end
    end
  endtask

  task automatic check_descriptor();
    int link, channel, index;
    deliver_entry want;
    if (!desc_valid) return;
    link = int'(desc.link);
    channel = int'(desc.channel);
    desc_fill++;
    if (tracing)
      $display("TRACE %0d %s link %0d channel %0d start 0x%04x len %0d elen %0d ehdr_on %0d sid 0x%04x release_to 0x%04x",
               cycle, desc.kind == DESC_RELEASE ? "release" : "deliver", link, channel, desc.start, desc.len,
               desc.elen, desc.ehdr_on, desc.sid, desc.release_to);
    last_activity = cycle;
    if (desc.kind == DESC_RELEASE) begin
      check_release(link, channel, int'(desc.release_to), "release");
      return;
    end
    index = deliver_seen[link][channel]++;
    if (index >= delivers[link][channel].size()) begin
      fail("deliver", $sformatf("%s: extra deliver descriptor %0d at 0x%04x len %0d", where(link, channel), index,
                     desc.start, desc.len));
      return;
    end
    want = delivers[link][channel][index];
    if (desc.start != POS_BITS'(want.start) || desc.len != 11'(want.len) || desc.elen != 8'(want.elen) ||
        desc.ehdr_on != want.ehdr_on[0] || desc.sid != 14'(want.sid))
      fail("deliver", $sformatf("%s: frame %0d at position %0d is start 0x%04x len %0d elen %0d ehdr_on %0d sid 0x%04x, expected start 0x%04x len %0d elen %0d ehdr_on %0d sid 0x%04x",
                     where(link, channel), index, want.start, desc.start, desc.len, desc.elen, desc.ehdr_on,
                     desc.sid, POS_BITS'(want.start), want.len, want.elen, want.ehdr_on, want.sid));
    if (request_seen[link][channel] < want.requests_before)
      fail("request order", $sformatf("%s: frame %0d at position %0d is delivered after %0d of the %0d requests ahead of it",
                     where(link, channel), index, want.start, request_seen[link][channel],
                     want.requests_before));
    // the release of a gap-only descriptor leaves ahead of every frame behind it
    while (gap_unreleased[link][channel].size() > 0 && gap_unreleased[link][channel][0] <= want.start) begin
      longint gap_start = gap_unreleased[link][channel].pop_front();
      gap_releases_checked++;
      if (release_at[link][channel] < gap_start)
        fail("gap flush", $sformatf("%s: frame %0d at position %0d delivered with the channel released to %0d, behind a gap-only descriptor at %0d",
                       where(link, channel), index, want.start, release_at[link][channel], gap_start));
    end
    if (unwrap(release_at[link][channel], int'(desc.release_to)) < want.start + 6 + want.len)
      fail("release", $sformatf("%s: frame %0d at position %0d has release_to 0x%04x before its end %0d",
                     where(link, channel), index, want.start, desc.release_to, want.start + 6 + want.len));
    check_release(link, channel, int'(desc.release_to), $sformatf("frame %0d", index));
  endtask

  task automatic count_events();
    for (int slot = 0; slot < 3; slot++) begin
      frame_event_t got = frame_event[slot];
      if (!got.valid) continue;
      last_activity = cycle;
      if (tracing)
        $display("TRACE %0d event slot %0d link %0d channel %0d outcome %0d", cycle, slot, got.link, got.channel,
                 got.outcome);
      if (int'(got.outcome) > int'(OUTCOME_CONCAT)) fail("event", $sformatf("event outcome %0d", got.outcome));
      else counts[int'(got.link)][int'(got.channel)][int'(got.outcome)]++;
    end
  endtask

  task automatic check_flushes();
    for (int link = 0; link < LINK_COUNT; link++) begin
      flush_entry want;
      if (!flush_done[link]) continue;
      last_activity = cycle;
      if (tracing) $display("TRACE %0d flush_done link %0d", cycle, link);
      if (markers_taken[link] <= flushes_seen[link]) begin
        fail("flush", $sformatf("lane %0d link %0d: flush_done with no marker outstanding", lane_index,
                       2 * lane_index + link));
        continue;
      end
      want = flushes[link][flushes_seen[link]];
      for (int channel = 0; channel < 8; channel++) begin
        if (deliver_seen[link][channel] != want.delivers[channel])
          fail("flush", $sformatf("%s: flush_done of marker %0d after %0d deliver descriptors, expected %0d",
                         where(link, channel), flushes_seen[link], deliver_seen[link][channel],
                         want.delivers[channel]));
        if (request_seen[link][channel] != want.requests[channel])
          fail("flush", $sformatf("%s: flush_done of marker %0d after %0d requests, expected %0d", where(link, channel),
                         flushes_seen[link], request_seen[link][channel], want.requests[channel]));
        for (int outcome = 0; outcome < 8; outcome++)
          if (counts[link][channel][outcome] != want.counts[channel][outcome])
            fail("flush", $sformatf("%s: flush_done of marker %0d after %0d events of outcome %0d, expected %0d",
                           where(link, channel), flushes_seen[link], counts[link][channel][outcome], outcome,
                           want.counts[channel][outcome]));
        if (release_at[link][channel] != want.write_end[channel])
          fail("flush", $sformatf("%s: flush_done of marker %0d with release at %0d, expected the stream end %0d",
                         where(link, channel), flushes_seen[link], release_at[link][channel],
                         want.write_end[channel]));
      end
      flushes_seen[link]++;
      awaiting_flush[link] = 1'b0;
    end
  endtask

  // A gap-only descriptor flushes and counts the open frame and releases its pages at once. The
  // lane's port queue holds two descriptors, so the beat stage has taken a gap-only descriptor
  // when two more have been taken behind it, even while the lane holds. GAP_FLUSH_CYCLES after
  // that, unless the channel's next descriptor was taken, the lane must have the model's counts
  // and release point of the channel as they stood after the gap-only one. The checks wait in
  // one queue rather than in a loop over the channels, which Verilator unrolls into a build
  // twice as long.
  task automatic check_gap_flushes();
    while (gap_due.size() > 0 && gap_due[0].takes_after == 2 && cycle - gap_due[0].passed >= GAP_FLUSH_CYCLES) begin
      gap_check     due = gap_due.pop_front();
      segment_entry want = due.entry;
      int           link = due.link, channel = want.channel, wrong = -1;
      if (gap_waiting[link][channel] != want) continue;
      gap_waiting[link][channel] = null;
      gap_flushes_checked++;
      for (int outcome = 7; outcome >= 0; outcome--)
        if (counts[link][channel][outcome] != want.flush_counts[outcome]) wrong = outcome;
      if (wrong >= 0)
        fail("gap flush", $sformatf("%s: gap-only descriptor at %0d passed on %0d cycles ago, %0d events of outcome %0d, expected %0d",
                       where(link, channel), want.start, GAP_FLUSH_CYCLES, counts[link][channel][wrong], wrong,
                       want.flush_counts[wrong]));
      if (release_at[link][channel] != want.flush_release)
        fail("gap flush", $sformatf("%s: gap-only descriptor at %0d passed on %0d cycles ago, released to %0d, expected %0d",
                       where(link, channel), want.start, GAP_FLUSH_CYCLES, release_at[link][channel],
                       want.flush_release));
    end
  endtask

  // sinks drain at random and assert almost full from their fill or at random

  task automatic drive_sinks();
    if (desc_fill > desc_fill_peak) desc_fill_peak = desc_fill;
    if (request_fill > request_fill_peak) request_fill_peak = request_fill;
    if (desc_fill > DESC_CAPACITY) fail("overflow", $sformatf("descriptor queue overflow, %0d entries", desc_fill));
    if (request_fill > REQUEST_CAPACITY) fail("overflow", $sformatf("request queue overflow, %0d entries", request_fill));
    if (desc_fill > DESC_CAPACITY) desc_fill = DESC_CAPACITY;
    if (request_fill > REQUEST_CAPACITY) request_fill = REQUEST_CAPACITY;
    if (throughput) begin
      desc_fill = 0;
      request_fill = 0;
      desc_almost_full <= 1'b0;
      request_almost_full <= 1'b0;
      return;
    end
    if (desc_fill > 0 && random_below(100) < drain_percent) desc_fill--;
    for (int i = 0; i < 2; i++)
      if (request_fill > 0 && random_below(100) < drain_percent) request_fill--;
    if (random_below(100) < 4) desc_busy = random_below(100) < busy_percent;
    if (random_below(100) < 4) request_busy = random_below(100) < busy_percent;
    desc_almost_full <= desc_busy || DESC_CAPACITY - desc_fill < DESC_SLACK;
    request_almost_full <= request_busy || REQUEST_CAPACITY - request_fill < REQUEST_SLACK;
  endtask

  task automatic admit_segments();
    for (int link = 0; link < LINK_COUNT; link++) begin
      while (admitted[link] < segments[link].size() && queue[link].size() < QUEUE_DEPTH && !awaiting_flush[link]) begin
        segment_entry entry = segments[link][admitted[link]];
        if (!throughput && random_below(100) >= admit_percent) break;
        if (entry.marker) begin
          awaiting_flush[link] = 1'b1;
        end else begin
          if (PAGES - pages_held(link) < 2) break;
          for (int i = 0; i < entry.length; i++)
            stream[link][entry.channel][int'((entry.start + i) % POSITIONS)] = entry.payload[i];
          write_end[link][entry.channel] = entry.start + entry.length;
        end
        queue[link].push_back(entry);
        admitted[link]++;
      end
    end
  endtask

  // a table change waits until its channel has been quiet, as the model requires of a case
  task automatic present_segments();
    for (int link = 0; link < LINK_COUNT; link++) begin
      segment_entry head;
      segment_desc_t value;
      if (queue[link].size() == 0) begin
        segment_valid[link] <= 1'b0;
        continue;
      end
      head = queue[link][0];
      if (!presented[link] && !head.marker) begin
        int bit_index = 8 * link + head.channel;
        if (table_hold[link] > 0) begin
          table_hold[link]--;
          segment_valid[link] <= 1'b0;
          continue;
        end
        if (channel_enable[bit_index] != head.enable) begin
          if (cycle - last_take[bit_index] >= TABLE_SETTLE_CYCLES) begin
            channel_enable[bit_index] <= head.enable;
            table_hold[link] = 4;
          end
          segment_valid[link] <= 1'b0;
          continue;
        end
      end
      presented[link] = 1'b1;
      value = descriptor_of(head);
      segment_valid[link] <= 1'b1;
      segment_desc[link] <= value;
    end
  endtask

  task automatic final_checks();
    for (int link = 0; link < LINK_COUNT; link++) begin
      if (markers_taken[link] != flushes[link].size() || flushes_seen[link] != flushes[link].size())
        fail("flush", $sformatf("lane %0d link %0d: %0d markers taken, %0d flush_done pulses, expected %0d", lane_index,
                       2 * lane_index + link, markers_taken[link], flushes_seen[link], flushes[link].size()));
      for (int channel = 0; channel < 8; channel++) begin
        int delivered = deliver_seen[link][channel];
        int requested = request_seen[link][channel];
        if (delivered < delivers[link][channel].size())
          fail("deliver", $sformatf("%s: %0d of %0d deliver descriptors, the first missing is frame %0d at position %0d",
                         where(link, channel), delivered, delivers[link][channel].size(), delivered,
                         delivers[link][channel][delivered].start));
        if (requested < requests[link][channel].size())
          fail("request", $sformatf("%s: %0d of %0d requests, the first missing has its HCS at position %0d",
                         where(link, channel), requested, requests[link][channel].size(),
                         requests[link][channel][requested].hcs_end));
        for (int outcome = 0; outcome < 8; outcome++)
          if (counts[link][channel][outcome] != expected_counts[link][channel][outcome])
            fail("event", $sformatf("%s: %0d events of outcome %0d, the model counts %0d", where(link, channel),
                           counts[link][channel][outcome], outcome, expected_counts[link][channel][outcome]));
        if (release_at[link][channel] != final_release[link][channel])
          fail("release end", $sformatf("%s: released to %0d at the end, expected %0d (stream written to %0d)",
                         where(link, channel), release_at[link][channel], final_release[link][channel],
                         write_end[link][channel]));
      end
    end
  endtask

  task automatic report();
    longint span = last_take_cycle - first_take;
    int concatenations = 0;
    for (int link = 0; link < LINK_COUNT; link++)
      for (int channel = 0; channel < 8; channel++) concatenations += counts[link][channel][int'(OUTCOME_CONCAT)];
    $display("NOTE %s: %0d segments, %0d beats, %0d markers in %0d cycles", name, take_count, beat_count,
             markers_taken[0] + markers_taken[1], cycle);
    if (take_count > 1 && span > 0)
      $display("NOTE %s: throughput %0.3f cycles per segment, %0.3f beats per cycle, 6-byte segments %0.3f cycles each (%0d), worst gap %0d cycles, %0d over the allowance",
               name, real'(span) / real'(take_count - 1), real'(beat_count - last_beats) / real'(span),
               small_count > 0 ? real'(small_cycles) / real'(small_count) : 0.0, small_count, interval_worst,
               interval_over);
    if (gap_only_taken > 0)
      $display("NOTE %s: %0d gap-only descriptors, %0d with the flush checked before the channel's next descriptor, %0d released ahead of a later frame",
               name, gap_only_taken, gap_flushes_checked, gap_releases_checked);
    $display("NOTE %s: request latency worst %0d cycles from the HCS beat (%s), limit %0d", name, latency_worst,
             latency_where, request_latency_limit);
    $display("NOTE %s: descriptor queue peak %0d of %0d, request queue peak %0d of %0d, concatenation events %0d",
             name, desc_fill_peak, DESC_CAPACITY, request_fill_peak, REQUEST_CAPACITY, concatenations);
  endtask

  task automatic stuck(string why);
    fail("progress", why);
    for (int link = 0; link < LINK_COUNT; link++)
      $display("NOTE link %0d: %0d of %0d admitted, %0d taken, queue %0d, awaiting flush %0d, pages held %0d",
               2 * lane_index + link, admitted[link], segments[link].size(), taken_count[link],
               queue[link].size(), awaiting_flush[link], pages_held(link));
  endtask

  initial begin
    if (!$value$plusargs("case=%s", path)) $fatal(1, "+case=<lane.txt> is missing");
    if (!$value$plusargs("name=%s", name)) name = path;
    if (!$value$plusargs("lane=%d", lane_index)) lane_index = 0;
    if (!$value$plusargs("seed=%d", seed_state)) seed_state = 1;
    if (!$value$plusargs("busy=%d", busy_percent)) busy_percent = 30;
    if (!$value$plusargs("drain=%d", drain_percent)) drain_percent = 70;
    if (!$value$plusargs("admit=%d", admit_percent)) admit_percent = 60;
    void'($value$plusargs("request_latency_limit=%d", request_latency_limit));
    throughput = $test$plusargs("throughput");
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    if ($test$plusargs("trace") && trace_from < 0) trace_from = 0;
    if (trace_from >= 0 && trace_to < 0) trace_to = 64'h7FFFFFFFFFFFFFFF;
    seed_state = seed_state * 64'h9E3779B97F4A7C15 + 1;
    load(path);

    for (int link = 0; link < LINK_COUNT; link++)
      for (int channel = 0; channel < 8; channel++) begin
        write_end[link][channel] = origin[link][channel];
        taken_end[link][channel] = origin[link][channel];
        release_at[link][channel] = origin[link][channel];
        for (int position = 0; position < POSITIONS; position++)
          stream[link][channel][position] = 8'(random_below(256));
      end
    foreach (last_take[i]) last_take[i] = -1000;
    channel_enable = '1;
    for (int link = 0; link < LINK_COUNT; link++)
      for (int k = segments[link].size() - 1; k >= 0; k--)
        if (!segments[link][k].marker) channel_enable[8 * link + segments[link][k].channel] = segments[link][k].enable;
    max_cycles = 100000;
    for (int link = 0; link < LINK_COUNT; link++)
      foreach (segments[link][k]) max_cycles += 40 + (segments[link][k].length / 4);
    segment_valid = '0;
    segment_desc = '0;
    read_data = '0;
    read_valid = '0;
    stage_valid = '0;
    desc_almost_full = 1'b0;
    request_almost_full = 1'b0;
  end

  always @(posedge core_clk) begin
    if (!finished) begin
      cycle++;
      if (cycle == RESET_CYCLES) core_reset <= 1'b0;
      tracing = trace_from >= 0 && cycle >= trace_from && cycle <= trace_to;

      if (core_reset) begin
        check_quiet();
      end else begin
        take_segments();
        check_requests();
        check_descriptor();
        count_events();
        check_flushes();
        check_gap_flushes();
      end
      serve_reads();
      drive_sinks();
      admit_segments();
      present_segments();

      if (!core_reset && all_taken() && cycle - last_activity > QUIET_CYCLES) begin
        final_checks();
        finished = 1'b1;
      end else if (cycle - last_activity > STUCK_CYCLES) begin
        stuck($sformatf("no progress for %0d cycles", STUCK_CYCLES));
        finished = 1'b1;
      end else if (cycle > max_cycles) begin
        stuck($sformatf("not finished after %0d cycles", max_cycles));
        finished = 1'b1;
      end

      if (finished) begin
        report();
        if (errors == 0) begin
          $display("PASS %s", name);
        end else begin
          string kinds = "";
          foreach (class_errors[kind]) kinds = {kinds, $sformatf(", %s %0d", kind, class_errors[kind])};
          $display("FAIL %s (%0d errors%s)", name, errors, kinds);
        end
        $finish;
      end
    end
  end

endmodule
