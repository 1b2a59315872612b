package lane_pkg;

  import splitter_pkg::*;

  // a walked beat and the seven bytes after it
  localparam int AHEAD    = 7;
  localparam int WINDOW   = BEAT_BYTES + AHEAD;
  localparam int ENDS     = BEAT_BYTES + 1;
  localparam int SLOTS    = 3;
  localparam int BACK     = 6;
  localparam int SPOTS    = BACK + BEAT_BYTES;
  localparam int CONTEXTS = 2 * CHANNELS_PER_LINK;
  localparam int SOURCES  = 11;

  localparam logic [15:0] HCS_POLY = 16'h8408;
  localparam logic [31:0] FCS_POLY = 32'hEDB88320;

  // one walked beat, or a flush marker in its own slot
  typedef struct packed {
    logic                     valid;
    logic                     marker;
    logic                     head;
    logic                     link;
    logic [2:0]               channel;
    logic [BEAT_POS_BITS-1:0] beat;
    logic                     first;
    logic                     last;
    logic [3:0]               lo;
    logic [4:0]               hi;
    logic                     sob;
    logic                     eob;
    logic                     gap;
    logic                     gap_only;
    logic                     enable;
    logic [SID_BITS-1:0]      sid;
  } beat_t;

  typedef enum logic [2:0] {
    KIND_DATA        = 3'd0,
    KIND_LENGTH      = 3'd1,
    KIND_UNSUPPORTED = 3'd2,
    KIND_REQUEST     = 3'd3,
    KIND_QUEUE_DEPTH = 3'd4,
    KIND_CONCAT      = 3'd5,
    KIND_UNTRUSTED   = 3'd6
  } frame_kind_t;

  // a start slot as the emit stage sees it
  typedef struct packed {
    logic                present;
    frame_kind_t         kind;
    logic                ends_burst;
    logic                resolves;
    logic                hcs_ok;
    logic                judged;
    logic                stops;
    logic                asks;
    logic                request;
    logic                bytes;
    logic [15:0]         amount;
    logic [SID_BITS-1:0] request_sid;
    logic [1:0]          missing;
    logic [3:0]          index;
    logic                early;
  } slot_t;

  // the last start of a beat, which may stay open as a data frame
  typedef struct packed {
    logic [POS_BITS-1:0] start;
    logic                early;
    logic [10:0]         len;
    logic [7:0]          elen;
    logic                ehdr_on;
  } last_t;

  // lint: only the link and channel of the token are read
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [3:0] context_index(input beat_t token);
    return {token.link, token.channel};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // beat offset of a one-hot place before a beat
  function automatic logic [3:0] place_offset(input logic [BACK-1:0] place);
    logic [3:0] offset;
    offset = '0;
    for (int index = 0; index < BACK; index++)
      if (place[index]) offset = offset | 4'(BEAT_BYTES - BACK + index);
    return offset;
  endfunction

  // register after a number of zero bytes, for constants and matrix columns
  function automatic logic [15:0] hcs_advance(input logic [15:0] value, input int bytes);
    for (int step = 0; step < 8 * bytes; step++)
      value = (value >> 1) ^ (HCS_POLY & {16{value[0]}});
    return value;
  endfunction

  function automatic logic [31:0] fcs_advance(input logic [31:0] value, input int bytes);
    for (int step = 0; step < 8 * bytes; step++)
      value = (value >> 1) ^ (FCS_POLY & {32{value[0]}});
    return value;
  endfunction

  // row masks of the linear map "advance by n bytes", so each output bit is one xor reduction
  function automatic logic [15:0] hcs_row(input int bytes, input logic [3:0] row);
    logic [15:0] mask;
    logic [15:0] column;
    mask = '0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      column = hcs_advance(16'(1) << bit_index, bytes);
      mask[bit_index] = column[row];
    end
    return mask;
  endfunction

  function automatic logic [31:0] fcs_row(input int bytes, input logic [4:0] row);
    logic [31:0] mask;
    logic [31:0] column;
    mask = '0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      column = fcs_advance(32'(1) << bit_index, bytes);
      mask[bit_index] = column[row];
    end
    return mask;
  endfunction

  // offset masks looked up by a small count, so they map to luts and not to carry chains;
  // tables are kept flat, one row after another
  function automatic logic [32*BEAT_BYTES-1:0] below_masks();
    logic [32*BEAT_BYTES-1:0] masks;
    for (int count = 0; count < 32; count++)
      for (int offset = 0; offset < BEAT_BYTES; offset++) masks[count * BEAT_BYTES + offset] = offset < count;
    return masks;
  endfunction

  localparam logic [32*BEAT_BYTES-1:0] BELOW_TABLE = below_masks();

  function automatic logic [32*(BEAT_BYTES+1)-1:0] up_to_masks();
    logic [32*(BEAT_BYTES+1)-1:0] masks;
    for (int count = 0; count < 32; count++)
      for (int offset = 0; offset <= BEAT_BYTES; offset++) masks[count * (BEAT_BYTES + 1) + offset] = offset <= count;
    return masks;
  endfunction

  localparam logic [32*(BEAT_BYTES+1)-1:0] UP_TO_TABLE = up_to_masks();

  function automatic logic [BEAT_BYTES-1:0] below(input logic [4:0] count);
    return BELOW_TABLE[count * BEAT_BYTES +: BEAT_BYTES];
  endfunction

  function automatic logic [BEAT_BYTES-1:0] offsets_below(input logic [9:0] count);
    return |count[9:5] ? '1 : below(count[4:0]);
  endfunction

  function automatic logic [BEAT_BYTES-1:0] offsets_from(input logic [9:0] count);
    return ~offsets_below(count);
  endfunction

  function automatic logic [BEAT_BYTES:0] offsets_up_to(input logic [4:0] count);
    return UP_TO_TABLE[count * (BEAT_BYTES + 1) +: BEAT_BYTES + 1];
  endfunction

  function automatic logic [16*16-1:0] hcs_matrix(input int bytes);
    logic [16*16-1:0] rows;
    for (int row = 0; row < 16; row++) rows[row * 16 +: 16] = hcs_row(bytes, 4'(row));
    return rows;
  endfunction

  function automatic logic [32*32-1:0] fcs_matrix(input int bytes);
    logic [32*32-1:0] rows;
    for (int row = 0; row < 32; row++) rows[row * 32 +: 32] = fcs_row(bytes, 5'(row));
    return rows;
  endfunction

endpackage
