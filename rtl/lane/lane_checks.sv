module lane_checks
  import splitter_pkg::*;
  import lane_pkg::*;
(
  input  logic                             core_clk,
  input  logic                             core_reset,

  input  beat_t                            token_in,
  input  logic [SLOTS-1:0][BEAT_BYTES-1:0] slot_in,
  input  logic [BACK-1:0]                  back_slot_in,
  input  logic                             parked_in,
  input  logic                             at_limit_in,
  input  logic [ENDS-1:0]                  end_spot_in,
  input  logic [POS_BITS-1:0]              carry_in,
  input  logic [WINDOW-1:0][7:0]           window_in,
  input  logic [WINDOW-1:0]                present_in,
  input  logic [BACK-1:0][7:0]             back_in,
  input  logic [BACK-1:0]                  back_present_in,

  output beat_t                            token,
  output slot_t [SLOTS-1:0]                slots,
  output last_t                            last,
  output slot_t                            back_header,
  output last_t                            back_frame,
  output logic                             parked,
  output logic                             at_limit,
  output logic [POS_BITS-1:0]              carry,
  output logic                             continuing_resolves,
  output logic [15:0]                      continuing_hcs,
  output logic [15:0]                      continuing_hcs_tree,
  output logic                             continuing_ends,
  output logic [31:0]                      continuing_fcs,
  output logic [1:0][7:0]                  lo_bytes
);

  typedef logic [BEAT_BYTES-1:0][15:0] hcs_parts_t;
  typedef logic [BEAT_BYTES-1:0][31:0] fcs_parts_t;

  // what a frame header says, from its first eight bytes; the kind is settled a stage
  // after the rest, from the pdu length
  typedef struct packed {
    frame_kind_t         kind;
    logic                ends_burst;
    logic                fixed;
    logic                packet;
    logic                named;
    logic                over;
    logic                too_long;
    logic [15:0]         pdu;
    logic [9:0]          header_end;
    logic                request;
    logic                bytes;
    logic [15:0]         amount;
    logic [SID_BITS-1:0] request_sid;
    logic [1:0]          missing;
    logic [10:0]         len;
    logic [7:0]          elen;
    logic                ehdr_on;
  } header_t;

  // base is six bytes after the start, so the header end takes one addition
  function automatic header_t decode(input logic [7:0][7:0] head, input logic [1:0] tail_present,
                                     input logic [4:0] base);
    header_t     result;
    logic [15:0] len, pdu;
    logic [7:0]  elen;
    logic        fixed, request_frame, queue_depth, concatenation, packet, over, too_long, piggyback;
    logic [7:0]  header_extra;

    len           = {head[2], head[3]};
    elen          = head[0][0] ? head[1] : 8'd0;
    request_frame = head[0] == FC_REQUEST;
    queue_depth   = head[0] == FC_QUEUE_DEPTH;
    concatenation = head[0] == FC_CONCATENATION;
    fixed         = {head[0][7:1], 1'b0} == FC_REQUEST || {head[0][7:1], 1'b0} == FC_QUEUE_DEPTH
                 || {head[0][7:1], 1'b0} == FC_CONCATENATION;
    packet        = head[0][7:1] == 7'd0;
    over          = head[0][0] && len[15:8] == '0 && elen > len[7:0];
    too_long      = len > 16'(MAX_LEN);
    pdu           = len - {8'd0, elen};
    piggyback     = head[0] == 8'h01 && head[1] >= 8'd4 && head[4] == EH_REQUEST_FIRST;
    header_extra  = queue_depth ? 8'd1 : (request_frame || concatenation) ? 8'd0 : elen;

    result = '0;
    if (request_frame)      result.kind = KIND_REQUEST;
    else if (queue_depth)   result.kind = KIND_QUEUE_DEPTH;
    else if (concatenation) result.kind = KIND_CONCAT;
    else if (fixed)         result.kind = KIND_UNTRUSTED;
    else                    result.kind = KIND_UNSUPPORTED;
    result.fixed       = fixed;
    result.packet      = packet;
    result.named       = request_frame || queue_depth || concatenation;
    result.over        = over;
    result.too_long    = too_long;
    result.pdu         = pdu;
    result.header_end  = 10'(base) + 10'(header_extra);
    result.request     = request_frame || queue_depth || piggyback;
    result.bytes       = queue_depth;
    result.amount      = queue_depth ? {head[1], head[2]} : request_frame ? {8'd0, head[1]} : {8'd0, head[5]};
    result.request_sid = queue_depth ? {head[3][5:0], head[4]} : request_frame ? {head[2][5:0], head[3]}
                       : {head[6][5:0], head[7]};
    result.missing     = (!piggyback || tail_present[1]) ? 2'd0 : tail_present[0] ? 2'd1 : 2'd2;
    result.len         = len[10:0];
    result.elen        = elen;
    result.ehdr_on     = head[0][0];
    return result;
  endfunction

  function automatic header_t settle(input header_t header);
    header_t result;
    logic    bad_pdu;
    result  = header;
    bad_pdu = header.elen > 8'(MAX_ELEN) || header.pdu < 16'(MIN_PDU) || header.pdu > 16'(MAX_PDU);
    if (!header.named && !header.fixed && header.packet) begin
      if (header.too_long || header.over || bad_pdu) result.kind = KIND_LENGTH;
      else                                           result.kind = KIND_DATA;
    end
    result.ends_burst = !header.fixed && (header.too_long || header.over);
    return result;
  endfunction

  function automatic logic [15:0] hcs_tree(input hcs_parts_t parts, input logic [BEAT_BYTES-1:0] mask);
    logic [15:0] sum;
    sum = '0;
    for (int offset = 0; offset < BEAT_BYTES; offset++) if (mask[offset]) sum = sum ^ parts[offset];
    return sum;
  endfunction

  function automatic logic [31:0] fcs_tree(input fcs_parts_t parts, input logic [BEAT_BYTES-1:0] mask);
    logic [31:0] sum;
    sum = '0;
    for (int offset = 0; offset < BEAT_BYTES; offset++) if (mask[offset]) sum = sum ^ parts[offset];
    return sum;
  endfunction

  // thermometer of a one-hot spot: every offset at or after it
  function automatic logic [BEAT_BYTES-1:0] from_spot(input logic [BEAT_BYTES-1:0] spot);
    logic [BEAT_BYTES-1:0] mask;
    for (int offset = 0; offset < BEAT_BYTES; offset++) mask[offset] = |(spot & below(5'(offset + 1)));
    return mask;
  endfunction

  // every offset before a one-hot end
  function automatic logic [BEAT_BYTES-1:0] before_spot(input logic [BEAT_BYTES:1] spot);
    logic [BEAT_BYTES-1:0] mask;
    for (int offset = 0; offset < BEAT_BYTES; offset++) mask[offset] = |(spot & ~below(5'(offset)));
    return mask;
  endfunction

  function automatic logic [BEAT_BYTES-1:0] below_end(input logic [9:0] position);
    return offsets_below(position);
  endfunction

  // check constants for a header or pdu starting or ending at an offset, seen from the
  // end of the beat, picked by a one-hot
  function automatic logic [ENDS*16-1:0] hcs_table(input logic [15:0] value);
    logic [ENDS*16-1:0] constants;
    for (int offset = 0; offset < ENDS; offset++) constants[offset * 16 +: 16] = hcs_advance(value, BEAT_BYTES - offset);
    return constants;
  endfunction

  function automatic logic [ENDS*32-1:0] fcs_table(input logic [31:0] value);
    logic [ENDS*32-1:0] constants;
    for (int offset = 0; offset < ENDS; offset++) constants[offset * 32 +: 32] = fcs_advance(value, BEAT_BYTES - offset);
    return constants;
  endfunction

  localparam logic [ENDS*16-1:0] HCS_START = hcs_table(HCS_INIT);
  localparam logic [ENDS*16-1:0] HCS_FINAL = hcs_table(HCS_RESIDUE);
  localparam logic [ENDS*32-1:0] FCS_START = fcs_table(FCS_INIT);
  localparam logic [ENDS*32-1:0] FCS_FINAL = fcs_table(FCS_RESIDUE);

  // a header starting in the six bytes before the beat
  function automatic logic [BACK*16-1:0] hcs_back_table(input logic [15:0] value);
    logic [BACK*16-1:0] constants;
    for (int offset = 0; offset < BACK; offset++) constants[offset * 16 +: 16] = hcs_advance(value, BEAT_BYTES + BACK - offset);
    return constants;
  endfunction

  localparam logic [BACK*16-1:0] HCS_BACK_START = hcs_back_table(HCS_INIT);

  function automatic logic [15:0] hcs_pick(input logic [ENDS*16-1:0] constants, input logic [ENDS-1:0] spot);
    logic [15:0] value;
    value = '0;
    for (int offset = 0; offset < ENDS; offset++) if (spot[offset]) value = value | constants[offset * 16 +: 16];
    return value;
  endfunction

  function automatic logic [31:0] fcs_pick(input logic [ENDS*32-1:0] constants, input logic [ENDS-1:0] spot);
    logic [31:0] value;
    value = '0;
    for (int offset = 0; offset < ENDS; offset++) if (spot[offset]) value = value | constants[offset * 32 +: 32];
    return value;
  endfunction

  function automatic logic [ENDS-1:0] end_hot(input logic [9:0] position);
    logic [ENDS-1:0] spot;
    for (int offset = 0; offset < ENDS; offset++) spot[offset] = position == 10'(offset);
    return spot;
  endfunction

  // ---- header bytes of each start slot
  beat_t                            token_1;
  logic [SLOTS-1:0][BEAT_BYTES-1:0] slot_1;
  logic                             parked_1, at_limit_1;
  logic [ENDS-1:0]                  end_spot_1;
  logic [POS_BITS-1:0]              carry_1;
  logic [WINDOW-1:0][7:0]           window_1;
  logic [WINDOW-1:0]                present_1;
  logic [BACK-1:0]                  back_slot_1;
  logic [BACK-1:0][7:0]             back_1;
  logic [BACK-1:0]                  back_present_1;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) token_1 <= '0;
    else            token_1 <= token_in;
  end

  always_ff @(posedge core_clk) begin
    slot_1     <= slot_in;
    parked_1   <= parked_in;
    at_limit_1 <= at_limit_in;
    end_spot_1 <= end_spot_in;
    carry_1    <= carry_in;
    window_1   <= window_in;
    present_1  <= present_in;
    back_slot_1    <= back_slot_in;
    back_1         <= back_in;
    back_present_1 <= back_present_in;
  end

  logic [SLOTS-1:0][7:0][7:0] head_1;
  logic [SLOTS-1:0][1:0]      tail_present_1;
  logic [SLOTS-1:0][3:0]      index_1;
  logic [SLOTS-1:0][4:0]      base_1;
  logic [SLOTS-1:0]           any_1;
  logic [1:0][7:0]            lo_bytes_1;

  for (genvar number = 0; number < SLOTS; number++) begin : g_head
    always_comb begin
      head_1[number]         = '0;
      tail_present_1[number] = '0;
      index_1[number]        = '0;
      base_1[number]         = '0;
      for (int spot = 0; spot < BEAT_BYTES; spot++) begin
        if (slot_1[number][spot]) begin
          for (int position = 0; position < 8; position++)
            head_1[number][position] = head_1[number][position] | window_1[spot + position];
          tail_present_1[number] = tail_present_1[number] | {present_1[spot + 7], present_1[spot + 6]};
          index_1[number]        = index_1[number] | 4'(spot);
          base_1[number]         = base_1[number] | 5'(spot + 6);
        end
      end
    end
    assign any_1[number] = |slot_1[number];
  end

  // the header carried in from the six bytes before the beat
  logic [BACK+WINDOW-1:0][7:0] bytes_1;
  logic [BACK+WINDOW-1:0]      present_all_1;
  logic [7:0][7:0]             back_head_1;
  logic [1:0]                  back_tail_present_1;
  logic [4:0]                  back_base_1;

  assign bytes_1       = {window_1, back_1};
  assign present_all_1 = {present_1, back_present_1};

  always_comb begin
    back_head_1         = '0;
    back_tail_present_1 = '0;
    back_base_1         = '0;
    for (int spot = 0; spot < BACK; spot++) begin
      if (back_slot_1[spot]) begin
        for (int position = 0; position < 8; position++)
          back_head_1[position] = back_head_1[position] | bytes_1[spot + position];
        back_tail_present_1 = back_tail_present_1 | {present_all_1[spot + 7], present_all_1[spot + 6]};
        back_base_1         = back_base_1 | 5'(spot);
      end
    end
  end

  // the byte after lo is picked from the window moved down a byte, with the same select, so no
  // adder stands in front of the multiplexer
  logic [BEAT_BYTES-1:0][7:0] window_after_1;

  assign window_after_1 = window_1[BEAT_BYTES:1];
  assign lo_bytes_1[0]  = window_1[token_1.lo];
  assign lo_bytes_1[1]  = window_after_1[token_1.lo];

  // ---- header decode
  beat_t                            token_2;
  logic [SLOTS-1:0][BEAT_BYTES-1:0] slot_2;
  logic [SLOTS-1:0][7:0][7:0]       head_2;
  logic [SLOTS-1:0][1:0]            tail_present_2;
  logic [SLOTS-1:0][3:0]            index_2;
  logic [SLOTS-1:0][4:0]            base_2;
  logic [SLOTS-1:0]                 any_2;
  logic                             parked_2, at_limit_2;
  logic [ENDS-1:0]                  end_spot_2;
  logic [POS_BITS-1:0]              carry_2;
  logic [BEAT_BYTES-1:0][7:0]       window_2;
  logic [BEAT_BYTES-1:0]            present_2;
  logic [1:0][7:0]                  lo_bytes_2;
  logic [BACK-1:0]                  back_slot_2;
  logic [7:0][7:0]                  back_head_2;
  logic [1:0]                       back_tail_present_2;
  logic [4:0]                       back_base_2;
  logic [BACK-1:0][7:0]             back_2;
  logic [BACK-1:0]                  back_present_2;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) token_2 <= '0;
    else            token_2 <= token_1;
  end

  always_ff @(posedge core_clk) begin
    slot_2         <= slot_1;
    head_2         <= head_1;
    tail_present_2 <= tail_present_1;
    index_2        <= index_1;
    base_2         <= base_1;
    any_2          <= any_1;
    parked_2       <= parked_1;
    at_limit_2     <= at_limit_1;
    end_spot_2     <= end_spot_1;
    carry_2        <= carry_1;
    window_2       <= window_1[BEAT_BYTES-1:0];
    present_2      <= present_1[BEAT_BYTES-1:0];
    lo_bytes_2     <= lo_bytes_1;
    back_slot_2         <= back_slot_1;
    back_head_2         <= back_head_1;
    back_tail_present_2 <= back_tail_present_1;
    back_base_2         <= back_base_1;
    back_2              <= back_1;
    back_present_2      <= back_present_1;
  end

  header_t [SLOTS-1:0] header_2;
  header_t             back_header_2;
  logic [ENDS-1:0]     limit_mask_2;

  assign back_header_2 = decode(back_head_2, back_tail_present_2, back_base_2);

  // the last header of the beat, one-hot, with the header carried in from before the beat
  // as the top place
  logic [SLOTS:0] last_pick_2;

  always_comb begin
    last_pick_2 = '0;
    if (|any_2)             last_pick_2[any_2[2] ? 2 : any_2[1] ? 1 : 0] = 1'b1;
    else if (|back_slot_2)  last_pick_2[SLOTS] = 1'b1;
  end

  for (genvar number = 0; number < SLOTS; number++) begin : g_decode
    assign header_2[number] = decode(head_2[number], tail_present_2[number], base_2[number]);
  end

  assign limit_mask_2 = offsets_up_to(token_2.hi);

  // bytes of the segment in the beat, for the crc-32 contributions of the next stage
  logic [BEAT_BYTES-1:0] in_segment_2;

  assign in_segment_2 = offsets_from(10'(token_2.lo)) & offsets_below(10'(token_2.hi));

  // ---- masks of every check, and the per byte contributions seen from the end of the beat
  beat_t                            token_3;
  header_t [SLOTS-1:0]              header_3;
  logic [SLOTS-1:0][BEAT_BYTES-1:0] slot_3;
  logic [SLOTS-1:0][3:0]            index_3;
  logic [SLOTS-1:0]                 any_3;
  logic                             parked_3, at_limit_3;
  logic [ENDS-1:0]                  limit_mask_3, end_hit_3;
  logic [POS_BITS-1:0]              carry_3;
  logic [BEAT_BYTES-1:0][7:0]       window_3;
  logic [BEAT_BYTES-1:0]            present_3, in_segment_3;
  logic [1:0][7:0]                  lo_bytes_3;
  logic [ENDS-1:0]                  up_to_hi_3;
  header_t                          back_header_3;
  logic [BACK-1:0]                  back_slot_3;
  logic [BACK-1:0][7:0]             back_3;
  logic [BACK-1:0]                  back_present_3;
  logic [SLOTS:0]                   last_pick_3;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) token_3 <= '0;
    else            token_3 <= token_2;
  end

  always_ff @(posedge core_clk) begin
    for (int number = 0; number < SLOTS; number++) header_3[number] <= header_2[number];
    slot_3     <= slot_2;
    index_3    <= index_2;
    any_3      <= any_2;
    parked_3   <= parked_2;
    at_limit_3 <= at_limit_2;
    limit_mask_3 <= limit_mask_2;
    end_hit_3  <= end_spot_2 & limit_mask_2;
    carry_3    <= carry_2;
    window_3   <= window_2;
    present_3  <= present_2;
    in_segment_3 <= in_segment_2;
    lo_bytes_3 <= lo_bytes_2;
    up_to_hi_3 <= offsets_up_to(token_2.hi);
    back_header_3  <= back_header_2;
    back_slot_3    <= back_slot_2;
    back_3         <= back_2;
    back_present_3 <= back_present_2;
    last_pick_3    <= last_pick_2;
  end

  logic [SLOTS-1:0]                 resolves_3;
  logic [1:0]                       last_number_3;
  logic [SLOTS-1:0][BEAT_BYTES-1:0] check_mask_3;
  logic [SLOTS-1:0][ENDS-1:0]       check_end_3;
  logic [BEAT_BYTES-1:0]            pdu_from_3;
  logic [ENDS-1:0]                  pdu_spot_3;
  logic [BEAT_BYTES-1:0]            end_before_3, from_lo_3;
  hcs_parts_t                       hcs_part_3;
  fcs_parts_t                       fcs_part_3;
  logic                             back_any_3, back_resolves_3, last_back_3;
  logic [BEAT_BYTES-1:0]            back_mask_3;
  logic [ENDS-1:0]                  back_end_3;
  logic [BACK-1:0]                  back_from_3;
  logic [BACK-1:0][15:0]            hcs_back_part_3;
  logic [9:0]                       last_header_end_3;

  assign last_number_3 = any_3[2] ? 2'd2 : any_3[1] ? 2'd1 : 2'd0;
  assign from_lo_3     = offsets_from(10'(token_3.lo)) & present_3;

  // a slot's tree sums its header if the header ends in the beat, else to the end of the beat.
  // Bytes from the segment's end on count as zero, so the mask is cut at the header's end in
  // either case, and the end is compared with the segment's end through a mask.
  // the end of each header as a one-hot and as a mask, shared by its own check and by the
  // pdu that may follow it
  (* keep *) logic [SLOTS:0][ENDS-1:0]       header_hot_3;
  (* keep *) logic [SLOTS:0][BEAT_BYTES-1:0] header_below_3;

  // whether a header ends in the beat is a compare of its end with hi, beside the one-hot
  // decode rather than behind it
  for (genvar number = 0; number < SLOTS; number++) begin : g_mask
    assign header_hot_3[number]   = end_hot(header_3[number].header_end);
    assign header_below_3[number] = below_end(header_3[number].header_end);
    assign check_end_3[number]    = any_3[number] ? header_hot_3[number] & up_to_hi_3 : '0;
    assign resolves_3[number]     = any_3[number] && header_3[number].header_end <= 10'(token_3.hi);
    assign check_mask_3[number]   = from_spot(slot_3[number]) & header_below_3[number] & present_3;
  end

  assign header_hot_3[SLOTS]   = end_hot(back_header_3.header_end);
  assign header_below_3[SLOTS] = below_end(back_header_3.header_end);

  // the header carried in is summed from the beat's first byte, and from its start in the
  // six bytes before the beat; it is the last header when no slot follows it
  assign back_any_3      = |back_slot_3;
  assign back_end_3      = back_any_3 ? header_hot_3[SLOTS] & up_to_hi_3 : '0;
  assign back_resolves_3 = back_any_3 && back_header_3.header_end <= 10'(token_3.hi);
  assign back_mask_3     = header_below_3[SLOTS] & present_3;
  assign last_back_3     = last_pick_3[SLOTS];

  for (genvar offset = 0; offset < BACK; offset++) begin : g_back_from
    assign back_from_3[offset] = |back_slot_3[offset:0] && back_present_3[offset];
  end

  always_comb begin
    last_header_end_3 = last_pick_3[SLOTS] ? back_header_3.header_end : '0;
    for (int number = 0; number < SLOTS; number++)
      if (last_pick_3[number]) last_header_end_3 = last_header_end_3 | header_3[number].header_end;
  end

  // a pdu can start behind the last slot's header only; both are read only in a beat with a
  // header
  always_comb begin
    pdu_from_3 = '1;
    pdu_spot_3 = '0;
    for (int number = 0; number <= SLOTS; number++) begin
      if (last_pick_3[number]) begin
        pdu_from_3 = pdu_from_3 & ~header_below_3[number];
        pdu_spot_3 = pdu_spot_3 | header_hot_3[number];
      end
    end
  end
  assign end_before_3 = |end_hit_3 ? before_spot(end_hit_3[BEAT_BYTES:1]) : '1;

  // the contributions take every byte as it stands; each mask leaves out the bytes the
  // segment does not hold, which count as zero
  for (genvar offset = 0; offset < BEAT_BYTES; offset++) begin : g_part
    for (genvar row = 0; row < 16; row++) begin : g_hcs
      localparam logic [15:0] MASK = hcs_row(BEAT_BYTES - offset, 4'(row));
      assign hcs_part_3[offset][row] = ^(window_3[offset] & MASK[7:0]);
    end
    for (genvar row = 0; row < 32; row++) begin : g_fcs
      localparam logic [31:0] MASK = fcs_row(BEAT_BYTES - offset, 5'(row));
      assign fcs_part_3[offset][row] = ^(window_3[offset] & MASK[7:0]);
    end
  end

  for (genvar offset = 0; offset < BACK; offset++) begin : g_back_part
    for (genvar row = 0; row < 16; row++) begin : g_hcs
      localparam logic [15:0] MASK = hcs_row(BEAT_BYTES + BACK - offset, 4'(row));
      assign hcs_back_part_3[offset][row] = ^(back_3[offset] & MASK[7:0]);
    end
  end

  // ---- masked check trees
  beat_t                            token_4;
  header_t [SLOTS-1:0]              header_4;
  logic [SLOTS-1:0]                 any_4, resolves_4;
  logic [SLOTS-1:0][BEAT_BYTES-1:0] slot_4, check_mask_4;
  logic [SLOTS-1:0][ENDS-1:0]       check_end_4;
  logic [1:0]                       last_number_4;
  logic [3:0]                       last_index_4;
  logic [SLOTS-1:0][3:0]            index_4;
  logic [BEAT_BYTES-1:0]            pdu_from_4;
  logic [ENDS-1:0]                  pdu_spot_4;
  logic [9:0]                       last_end_4;
  logic [BEAT_BYTES-1:0]            end_before_4, from_lo_4, in_segment_4;
  logic [ENDS-1:0]                  limit_mask_4, end_hit_4;
  logic                             parked_4, at_limit_4;
  logic [POS_BITS-1:0]              carry_4;
  hcs_parts_t                       hcs_part_4;
  fcs_parts_t                       fcs_part_4;
  logic [1:0][7:0]                  lo_bytes_4;
  header_t                          back_header_4;
  logic                             back_any_4, back_resolves_4, last_back_4;
  logic [BEAT_BYTES-1:0]            back_mask_4;
  logic [ENDS-1:0]                  back_end_4;
  logic [BACK-1:0]                  back_slot_4, back_from_4;
  logic [BACK-1:0][15:0]            hcs_back_part_4;
  logic [3:0]                       back_index_4;
  logic [SLOTS:0]                   last_pick_4;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) token_4 <= '0;
    else            token_4 <= token_3;
  end

  always_ff @(posedge core_clk) begin
    for (int number = 0; number < SLOTS; number++) header_4[number] <= settle(header_3[number]);
    any_4         <= any_3;
    resolves_4    <= resolves_3;
    slot_4        <= slot_3;
    check_mask_4  <= check_mask_3;
    check_end_4   <= check_end_3;
    last_number_4 <= last_number_3;
    last_index_4  <= index_3[last_number_3];
    index_4       <= index_3;
    pdu_from_4    <= pdu_from_3;
    pdu_spot_4    <= pdu_spot_3;
    last_end_4    <= last_header_end_3;
    end_before_4  <= end_before_3 & in_segment_3;
    in_segment_4  <= in_segment_3;
    from_lo_4     <= from_lo_3;
    limit_mask_4  <= limit_mask_3;
    end_hit_4     <= end_hit_3;
    parked_4      <= parked_3;
    at_limit_4    <= at_limit_3;
    carry_4       <= carry_3;
    hcs_part_4    <= hcs_part_3;
    fcs_part_4    <= fcs_part_3;
    lo_bytes_4    <= lo_bytes_3;
    back_header_4   <= settle(back_header_3);
    back_any_4      <= back_any_3;
    back_resolves_4 <= back_resolves_3;
    last_back_4     <= last_back_3;
    back_mask_4     <= back_mask_3;
    back_end_4      <= back_end_3;
    back_slot_4     <= back_slot_3;
    back_from_4     <= back_from_3;
    hcs_back_part_4 <= hcs_back_part_3;
    last_pick_4     <= last_pick_3;
  end

  assign back_index_4 = place_offset(back_slot_4);

  logic [SLOTS-1:0][15:0] slot_check_4;
  logic [31:0]            pdu_end_4;

  for (genvar number = 0; number < SLOTS; number++) begin : g_check
    assign slot_check_4[number] = hcs_tree(hcs_part_4, check_mask_4[number])
                                ^ hcs_pick(HCS_START, ENDS'(slot_4[number]))
                                ^ hcs_pick(HCS_FINAL, check_end_4[number]);
  end

  logic [15:0] back_sum_4;

  always_comb begin
    back_sum_4 = hcs_tree(hcs_part_4, back_mask_4) ^ hcs_pick(HCS_FINAL, back_end_4);
    for (int offset = 0; offset < BACK; offset++) begin
      if (back_from_4[offset]) back_sum_4 = back_sum_4 ^ hcs_back_part_4[offset];
      if (back_slot_4[offset]) back_sum_4 = back_sum_4 ^ HCS_BACK_START[offset * 16 +: 16];
    end
  end

  assign pdu_end_4     = fcs_tree(fcs_part_4, end_before_4) ^ fcs_pick(FCS_FINAL, end_hit_4);

  // ---- residues carried by the open frame (own context, same rule as the walk)
  beat_t                  token_5;
  slot_t [SLOTS-1:0]      slots_5;
  last_t                  last_5;
  logic                   any_slot_5;
  logic                   last_resolves_5;
  logic [9:0]             last_header_end_5;
  logic                   parked_5, at_limit_5, ends_5;
  logic [POS_BITS-1:0]    carry_5;
  logic [SLOTS-1:0][15:0] slot_sum_5;
  logic [15:0]            slot_carry_5;
  logic [SLOTS:0]         last_pick_5;
  logic [31:0]            pdu_sum_5;
  logic [ENDS-1:0]        limit_mask_5;
  hcs_parts_t             hcs_lo_part_5;
  fcs_parts_t             fcs_part_5;
  logic [1:0][7:0]        lo_bytes_5;
  slot_t                  back_5;
  last_t                  back_last_5;
  logic [15:0]            back_sum_5;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) token_5 <= '0;
    else            token_5 <= token_4;
  end

  for (genvar number = 0; number < SLOTS; number++) begin : g_slot_5
    always_ff @(posedge core_clk) begin
      slots_5[number].present     <= any_4[number];
      slots_5[number].kind        <= header_4[number].kind;
      slots_5[number].ends_burst  <= header_4[number].ends_burst;
      slots_5[number].resolves    <= resolves_4[number];
      slots_5[number].hcs_ok      <= 1'b0;
      slots_5[number].judged      <= resolves_4[number] || header_4[number].kind == KIND_UNTRUSTED;
      slots_5[number].stops       <= header_4[number].kind == KIND_UNTRUSTED
                                  || (header_4[number].ends_burst && (header_4[number].kind == KIND_LENGTH
                                      || header_4[number].kind == KIND_UNSUPPORTED));
      slots_5[number].asks        <= header_4[number].request && header_4[number].kind != KIND_UNTRUSTED;
      slots_5[number].request     <= header_4[number].request;
      slots_5[number].bytes       <= header_4[number].bytes;
      slots_5[number].amount      <= header_4[number].amount;
      slots_5[number].request_sid <= header_4[number].request_sid;
      slots_5[number].missing     <= header_4[number].missing;
      slots_5[number].index       <= index_4[number];
      slots_5[number].early       <= token_4.head && index_4[number] < token_4.lo;
    end
  end

  always_ff @(posedge core_clk) begin
    back_5.present     <= back_any_4;
    back_5.kind        <= back_header_4.kind;
    back_5.ends_burst  <= back_header_4.ends_burst;
    back_5.resolves    <= back_resolves_4;
    back_5.hcs_ok      <= 1'b0;
    back_5.judged      <= 1'b0;
    back_5.stops       <= 1'b0;
    back_5.asks        <= 1'b0;
    back_5.request     <= back_header_4.request;
    back_5.bytes       <= back_header_4.bytes;
    back_5.amount      <= back_header_4.amount;
    back_5.request_sid <= back_header_4.request_sid;
    back_5.missing     <= back_header_4.missing;
    back_5.index       <= back_index_4;
    back_5.early       <= 1'b1;
    back_last_5.start   <= {token_4.beat - 1'b1, back_index_4};
    back_last_5.early   <= 1'b1;
    back_last_5.len     <= back_header_4.len;
    back_last_5.elen    <= back_header_4.elen;
    back_last_5.ehdr_on <= back_header_4.ehdr_on;
    back_sum_5          <= back_sum_4;
  end

  // lint: the frame fields and the header end of the last header are read
  /* verilator lint_off UNUSEDSIGNAL */
  header_t last_header_4;
  /* verilator lint_on UNUSEDSIGNAL */

  assign last_header_4 = last_back_4 ? back_header_4 : header_4[last_number_4];

  always_ff @(posedge core_clk) begin
    last_5.start      <= last_back_4 ? {token_4.beat - 1'b1, back_index_4} : {token_4.beat, last_index_4};
    last_5.early      <= last_back_4 || (token_4.head && last_index_4 < token_4.lo);
    last_5.len        <= last_header_4.len;
    last_5.elen       <= last_header_4.elen;
    last_5.ehdr_on    <= last_header_4.ehdr_on;
    any_slot_5        <= |any_4 || back_any_4;
    last_resolves_5   <= last_back_4 ? back_resolves_4 : resolves_4[last_number_4];
    last_header_end_5 <= last_end_4;
    parked_5          <= parked_4;
    at_limit_5        <= at_limit_4;
    ends_5            <= |end_hit_4;
    carry_5           <= carry_4;
    slot_sum_5        <= slot_check_4;
    last_pick_5       <= last_pick_4;
    pdu_sum_5         <= pdu_end_4;
    limit_mask_5      <= limit_mask_4;
    for (int offset = 0; offset < BEAT_BYTES; offset++)
      hcs_lo_part_5[offset] <= hcs_part_4[offset] & {16{from_lo_4[offset]}};
    fcs_part_5        <= fcs_part_4;
    lo_bytes_5        <= lo_bytes_4;
  end

  // the last header's residue is its own slot's check, picked after the trees; no pick is
  // set in a beat without a header
  always_comb begin
    slot_carry_5 = last_pick_5[SLOTS] ? back_sum_5 : '0;
    for (int number = 0; number < SLOTS; number++)
      if (last_pick_5[number]) slot_carry_5 = slot_carry_5 | slot_sum_5[number];
  end

  typedef struct packed {
    logic [15:0] hcs;
    logic [31:0] fcs;
    logic        pending;
    logic [9:0]  remaining;
  } residue_t;

  localparam logic [16*16-1:0] HCS_BEAT = hcs_matrix(BEAT_BYTES);
  localparam logic [32*32-1:0] FCS_BEAT = fcs_matrix(BEAT_BYTES);

  function automatic logic [15:0] hcs_beat_step(input logic [15:0] value);
    logic [15:0] result;
    for (int row = 0; row < 16; row++) result[row] = ^(value & HCS_BEAT[row * 16 +: 16]);
    return result;
  endfunction

  function automatic logic [31:0] fcs_beat_step(input logic [31:0] value);
    logic [31:0] result;
    for (int row = 0; row < 32; row++) result[row] = ^(value & FCS_BEAT[row * 32 +: 32]);
    return result;
  endfunction

  // a beat step, a plain copy or zero, chosen by two exclusive enables
  function automatic logic [15:0] hcs_gated_step(input logic [15:0] value, input logic step, input logic plain);
    logic [15:0] result;
    for (int row = 0; row < 16; row++)
      result[row] = ^(value & HCS_BEAT[row * 16 +: 16] & {16{step}}) ^ (value[row] & plain);
    return result;
  endfunction

  function automatic logic [31:0] fcs_gated_step(input logic [31:0] value, input logic step, input logic plain);
    logic [31:0] result;
    for (int row = 0; row < 32; row++)
      result[row] = ^(value & FCS_BEAT[row * 32 +: 32] & {32{step}}) ^ (value[row] & plain);
    return result;
  endfunction

  // bytes from the previous walked beat of the channel to this one: none for a segment
  // continuing inside the same beat, else one beat
  function automatic logic step_of(input logic head, input logic [3:0] lo);
    return !head || lo == 4'd0;
  endfunction

  residue_t              residue_store [CONTEXTS];
  residue_t              stored, state, state_next;
  logic [ENDS-1:0]       remaining_hot, pdu_hot;
  logic [BEAT_BYTES-1:0] remaining_below, pdu_mask;
  logic [9:0]            remaining_load, remaining_own;

  logic                  pending, resolves_here;
  (* keep *) logic       hot_in_limit;
  logic [ENDS-1:0]       ends_here;
  logic [15:0]           hcs_in, hcs_header, hcs_check;
  logic [31:0]           fcs_in, fcs_check;

  // how the state of the beat about to enter is loaded and advanced, decided a cycle early
  logic load_store, step_ahead, step_plain, keeps_5;

  always_ff @(posedge core_clk) begin
    step_ahead <= step_of(token_2.head, token_2.lo);
    keeps_5    <= !(token_4.first && (token_4.sob || token_4.gap));
    load_store <= token_3.first
               && !(token_4.valid && token_4.last && context_index(token_4) == context_index(token_3));
    step_plain <= step_ahead;
  end

  // the masks of the remaining header for the beat about to enter, without waiting for the subtraction
  function automatic logic [ENDS-1:0] remaining_hot_after(input logic [9:0] remaining, input logic step);
    logic [ENDS-1:0] spot;
    for (int offset = 0; offset < ENDS; offset++) spot[offset] = remaining == (step ? 10'(offset + 16) : 10'(offset));
    return spot;
  endfunction

  function automatic logic [BEAT_BYTES-1:0] remaining_below_after(input logic [9:0] remaining, input logic step);
    if (!step)                return offsets_below(remaining);
    else if (|remaining[9:5]) return '1;
    else if (remaining[4])    return below({1'b0, remaining[3:0]});
    else                      return '0;
  endfunction

  // the remaining header of a beat whose last slot carries its header on, both ways the next
  // beat may step
  logic [9:0]                 slot_end_less_5;
  logic [1:0][ENDS-1:0]       slot_hot_5;
  logic [1:0][BEAT_BYTES-1:0] slot_below_5;

  always_ff @(posedge core_clk) begin
    slot_end_less_5 <= last_end_4 - 10'd16;
    slot_hot_5[0]   <= remaining_hot_after(last_end_4, 1'b0);
    slot_hot_5[1]   <= remaining_hot_after(last_end_4, 1'b1);
    slot_below_5[0] <= remaining_below_after(last_end_4, 1'b0);
    slot_below_5[1] <= remaining_below_after(last_end_4, 1'b1);
  end

  // registered write, and a registered read a cycle ahead; a read of an entry being written
  // takes the registered value, a choice made a cycle early
  residue_t              pending_residue, read_residue, ahead, ahead_read;
  logic [9:0]            read_remaining;
  logic [ENDS-1:0]       read_hot;
  logic [BEAT_BYTES-1:0] read_below;
  logic [3:0]            pending_index;
  logic                  pending_write, forward, ahead_pending;

  // the read address has a register of its own next to the store, away from the fanout of
  // the token
  (* keep *) logic [3:0] ahead_index;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) pending_write <= 1'b0;
    else            pending_write <= token_5.valid && token_5.last;
  end

  always_ff @(posedge core_clk) begin
    pending_index   <= context_index(token_5);
    pending_residue <= state_next;
    forward         <= token_5.valid && token_5.last && context_index(token_5) == context_index(token_3);
    ahead_index     <= context_index(token_2);
    ahead_pending   <= token_5.valid && token_5.last && context_index(token_5) == context_index(token_2);
    read_residue    <= ahead;
    read_remaining  <= ahead.remaining - (step_ahead ? 10'd16 : 10'd0);
    read_hot        <= remaining_hot_after(ahead.remaining, step_ahead);
    read_below      <= remaining_below_after(ahead.remaining, step_ahead);
    if (pending_write) residue_store[pending_index] <= pending_residue;
  end

  // the entry read a cycle ahead, and the header masks for it
  assign ahead_read     = residue_store[ahead_index];
  assign ahead          = ahead_pending ? pending_residue : ahead_read;
  assign stored         = forward ? pending_residue : read_residue;
  assign remaining_load = forward ? pending_residue.remaining - (step_plain ? 10'd16 : 10'd0) : read_remaining;

  // a beat that holds a slot takes the remaining header of its last slot, with its step
  // and masks formed in X4
  logic [9:0]            remaining_kept;
  logic [ENDS-1:0]       hot_own;
  logic [BEAT_BYTES-1:0] below_own;

  assign remaining_kept = state.remaining - (step_plain ? 10'd16 : 10'd0);
  assign remaining_own  = any_slot_5 ? (step_plain ? slot_end_less_5 : last_header_end_5) : remaining_kept;
  assign hot_own        = any_slot_5 ? slot_hot_5[step_plain] : remaining_hot_after(state.remaining, step_plain);
  assign below_own      = any_slot_5 ? slot_below_5[step_plain] : remaining_below_after(state.remaining, step_plain);

  // selects of the residue loop for the next beat, set with the state, so each residue bit
  // is one xor of gated terms
  logic steps, hcs_step, hcs_plain, hcs_run, fcs_step, fcs_plain, fcs_run, pdu_open;
  logic pending_load, slot_load;

  assign pending_load = load_store ? stored.pending : state_next.pending;
  assign slot_load    = |any_4 || back_any_4;

  always_ff @(posedge core_clk) begin
    steps       <= step_plain;
    hcs_step    <= !slot_load && step_plain;
    hcs_plain   <= !slot_load && !step_plain;
    hcs_run     <= !slot_load;
    fcs_step    <= !slot_load && !pending_load && step_plain;
    fcs_plain   <= !slot_load && !pending_load && !step_plain;
    fcs_run     <= !slot_load && !pending_load;
    pdu_open    <= slot_load || pending_load;
  end

  // the header end is reduced from registers alone, so the pending flag waits for one gate
  assign hot_in_limit = |(remaining_hot & limit_mask_5);

  // each field picks from values ready at the start of the cycle; a field nobody will
  // read is left to whatever the cheapest pick gives
  always_comb begin
    hcs_in        = steps ? hcs_beat_step(state.hcs) : state.hcs;
    fcs_in        = steps ? fcs_beat_step(state.fcs) : state.fcs;
    pending       = state.pending && keeps_5;
    ends_here     = pending ? remaining_hot & limit_mask_5 : '0;
    resolves_here = pending && hot_in_limit;

    // a header that goes on past the beat has every byte from lo on below its end, and
    // bytes past the segment's end count as zero, so one tree serves the check and the
    // residue carried on; the bytes before lo are taken out of the parts as they are
    // registered, so each term of the tree is a part and one mask bit
    hcs_header = hcs_tree(hcs_lo_part_5, remaining_below);
    hcs_check  = hcs_in ^ hcs_pick(HCS_FINAL, ends_here);
    fcs_check  = fcs_in ^ pdu_sum_5;

    state_next.hcs       = hcs_gated_step(state.hcs, hcs_step, hcs_plain)
                         ^ slot_carry_5
                         ^ (hcs_header & {16{hcs_run}});
    state_next.fcs       = fcs_gated_step(state.fcs, fcs_step, fcs_plain)
                         ^ ((fcs_tree(fcs_part_5, pdu_mask) ^ fcs_pick(FCS_START, pdu_hot)) & {32{pdu_open}})
                         ^ (pdu_sum_5 & {32{fcs_run}});
    state_next.pending   = any_slot_5 ? !last_resolves_5 : pending && !resolves_here;
    state_next.remaining = any_slot_5 ? last_header_end_5 : state.remaining;
  end

  // the pdu opened in the next beat starts behind its last header, or behind the remaining
  // header when the beat has none; one tree sums either
  logic [ENDS-1:0]       hot_next;
  logic [BEAT_BYTES-1:0] below_next;

  always_comb begin
    if (load_store) begin
      hot_next   = forward ? remaining_hot_after(pending_residue.remaining, step_plain) : read_hot;
      below_next = forward ? remaining_below_after(pending_residue.remaining, step_plain) : read_below;
    end else begin
      hot_next   = hot_own;
      below_next = below_own;
    end
  end

  always_ff @(posedge core_clk) begin
    if (load_store) begin
      state           <= stored;
      state.remaining <= remaining_load;
    end else begin
      state           <= state_next;
      state.remaining <= remaining_own;
    end
    remaining_hot   <= hot_next;
    remaining_below <= below_next;
    pdu_hot         <= slot_load ? pdu_spot_4 : hot_next;
    pdu_mask        <= (slot_load ? pdu_from_4 : ~below_next) & in_segment_4;
  end


  // ---- compare
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) token <= '0;
    else            token <= token_5;
  end

  slot_t [SLOTS-1:0] slots_checked;

  for (genvar number = 0; number < SLOTS; number++) begin : g_checked
    always_comb begin
      slots_checked[number]        = slots_5[number];
      slots_checked[number].hcs_ok = slot_sum_5[number] == '0;
    end
  end

  // a header carried in from before the beat is checked in full here, and an untrusted one
  // is judged without its hcs. A header that goes on from an earlier beat leaves its check in
  // two halves, the residue carried in with the end term and the tree of this beat, which the
  // emit stage compares, so the tree is not summed in again here.
  logic back_untrusted;

  assign back_untrusted = back_5.kind == KIND_UNTRUSTED;

  always_ff @(posedge core_clk) begin
    slots               <= slots_checked;
    last                <= last_5;
    back_header         <= back_5;
    back_header.hcs_ok  <= back_sum_5 == '0 || back_untrusted;
    back_frame          <= back_last_5;
    parked              <= parked_5;
    at_limit            <= at_limit_5;
    carry               <= carry_5;
    continuing_resolves <= back_5.present ? back_5.resolves || back_untrusted : resolves_here;
    continuing_hcs      <= back_5.present ? (back_untrusted ? '0 : back_sum_5) : hcs_check;
    continuing_hcs_tree <= back_5.present ? '0 : hcs_header;
    continuing_ends     <= ends_5;
    continuing_fcs      <= fcs_check;
    lo_bytes            <= lo_bytes_5;
  end

endmodule
