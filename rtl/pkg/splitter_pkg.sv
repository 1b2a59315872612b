package splitter_pkg;

  // sizes
  localparam int LINKS            = 4;
  localparam int CHANNELS_PER_LINK = 8;
  localparam int CHANNELS         = LINKS * CHANNELS_PER_LINK;
  localparam int BEAT_BYTES       = 16;
  localparam int POS_BITS         = 15;   // byte position in a channel stream (32 KB)
  localparam int BEAT_POS_BITS    = POS_BITS - 4;
  localparam int PAGE_BYTES       = 256;
  localparam int PAGES            = 128;  // per link, 32 KB
  localparam int PAGE_BITS        = 7;
  localparam int STAGING_BEATS    = PAGES * PAGE_BYTES / BEAT_BYTES;
  localparam int STAGING_ADDR_BITS = 11;
  localparam int STAGING_READ_LATENCY = 2;
  localparam int SID_BITS         = 14;
  localparam int MIN_PAYLOAD      = 6;
  localparam int MAX_PAYLOAD      = 256;
  localparam int MAX_LEN          = 1762;
  localparam int MAX_ELEN         = 240;
  localparam int MIN_PDU          = 64;
  localparam int MAX_PDU          = 1522;
  localparam int START_SLOTS      = 3;
  localparam int TX_WORD_BITS     = 72;
  localparam int TX_RIGHT_BITS    = 60;
  localparam int TX_LEFT_BITS     = 12;
  localparam int TX_FIFO_WATERMARK = 64;
  localparam int TRAINING_BLOCKS  = 64;
  localparam int TRAINING_TAIL_IDLE = 16;

  // merge request queue of each lane
  localparam int REQUEST_QUEUE_DEPTH = 192;
  localparam int REQUEST_QUEUE_ABOVE = 22;   // almost full with more than this stored

  // receive link words
  localparam logic [15:0] RX_IDLE_WORD   = 16'hEEEE;
  localparam logic [15:0] RX_MARKER_WORD = 16'h1111;
  localparam logic [15:0] RX_SYNC_WORD   = 16'h47B8;
  localparam int RX_BLOCK_WORDS          = 16;
  localparam int RX_ALIGN_BLOCKS         = 4;
  localparam int RX_LOST_WORDS           = 160;
  localparam int RX_CLOCK_TIMEOUT        = 64;   // core cycles
  localparam int CRC_GOOD_RUN            = 64;

  // check sequences
  localparam logic [7:0]  HEADER_CRC_INIT  = 8'hFF;
  localparam logic [15:0] PAYLOAD_CRC_INIT = 16'hFFFF;
  localparam logic [15:0] HCS_INIT         = 16'hFFFF;
  localparam logic [15:0] HCS_RESIDUE      = 16'hF0B8;
  localparam logic [31:0] FCS_INIT         = 32'hFFFFFFFF;
  localparam logic [31:0] FCS_RESIDUE      = 32'hDEBB20E3;

  // MAC frame control values
  localparam logic [7:0] FC_REQUEST       = 8'hC4;
  localparam logic [7:0] FC_QUEUE_DEPTH   = 8'hC8;
  localparam logic [7:0] FC_CONCATENATION = 8'hF8;
  localparam logic [7:0] EH_REQUEST_FIRST = 8'h13;

  // transmit strobe codes
  typedef enum logic [3:0] {
    STROBE_IDLE         = 4'h0,
    STROBE_DATA_FIRST   = 4'h1,
    STROBE_DATA_MIDDLE  = 4'h2,
    STROBE_DATA_LAST    = 4'h3,
    STROBE_REQUEST_TWO  = 4'h4,
    STROBE_REQUEST_ONE  = 4'h5,
    STROBE_TRAINING     = 4'hE
  } strobe_t;
  localparam logic [3:0] STROBE_TRAINING_MARKER = 4'h1;

  // receive link to staging, core_clk
  typedef enum logic [1:0] {
    ENTRY_HEADER = 2'd0,
    ENTRY_DATA   = 2'd1,
    ENTRY_END    = 2'd2,
    ENTRY_FLUSH  = 2'd3
  } entry_kind_t;

  typedef struct packed {
    logic        sob;
    logic        eob;
    logic [2:0]  channel;
    logic [13:0] sid;
    logic [7:0]  sequence_number;
    logic [8:0]  length;       // 6 to 256
  } segment_header_t;

  // data: byte i in bits 8i+7:8i; count is 1 to 8 for ENTRY_DATA,
  // data[0] is crc_ok for ENTRY_END
  typedef struct packed {
    entry_kind_t kind;
    logic [3:0]  count;
    logic [63:0] data;
  } rx_entry_t;

  // staging to lane
  typedef struct packed {
    logic                marker;    // flush marker, other fields zero
    logic [2:0]          channel;
    logic [13:0]         sid;
    logic                sob;
    logic                eob;
    logic                gap;
    logic [POS_BITS-1:0] start;     // stream position of the first payload byte
    logic [8:0]          length;
  } segment_desc_t;

  // lane to aligner
  typedef enum logic {
    DESC_RELEASE = 1'b0,
    DESC_DELIVER = 1'b1
  } desc_kind_t;

  typedef struct packed {
    desc_kind_t          kind;
    logic                link;      // link within the lane
    logic [2:0]          channel;
    logic [POS_BITS-1:0] start;     // position of the FC byte
    logic [10:0]         len;       // LEN, the frame is 6 + len bytes
    logic [7:0]          elen;
    logic                ehdr_on;
    logic [13:0]         sid;
    logic [POS_BITS-1:0] release_to; // every byte before it may be freed once serviced
  } frame_desc_t;

  // lane to merge
  typedef struct packed {
    logic                link;
    logic [2:0]          channel;
    logic                bytes;     // 0 mini-slots, 1 bytes requested
    logic [13:0]         sid;
    logic [15:0]         amount;
  } request_desc_t;

  // lane to statistics
  typedef enum logic [3:0] {
    OUTCOME_DELIVERED   = 4'd0,
    OUTCOME_REQUEST     = 4'd1,
    OUTCOME_HCS_ERROR   = 4'd2,
    OUTCOME_CRC_ERROR   = 4'd3,
    OUTCOME_UNSUPPORTED = 4'd4,
    OUTCOME_LENGTH      = 4'd5,
    OUTCOME_PARTIAL     = 4'd6,
    OUTCOME_DISABLED    = 4'd7,
    OUTCOME_CONCAT      = 4'd8
  } outcome_t;

  typedef struct packed {
    logic                valid;
    logic                link;
    logic [2:0]          channel;
    outcome_t            outcome;
  } frame_event_t;

  // link counter indices
  localparam int LINK_SEGMENTS      = 0;
  localparam int LINK_HEADER_ERRORS = 1;
  localparam int LINK_PAYLOAD_ERRORS = 2;
  localparam int LINK_GAPS          = 3;
  localparam int LINK_SYNC_ERRORS   = 4;
  localparam int LINK_CUTS          = 5;
  localparam int LINK_NO_SPACE      = 6;
  localparam int LINK_DISCARDS      = 7;
  localparam int LINK_FIFO_DROPS    = 8;
  localparam int LINK_COUNTERS      = 9;

  // transmit word with its strobe code
  typedef struct packed {
    logic [3:0]              strobe;
    logic [TX_WORD_BITS-1:0] data;
  } tx_word_t;

  // request slot in a transmit word
  function automatic logic [35:0] request_slot(input request_desc_t request, input logic lane);
    return {lane, request.link, request.channel, request.bytes, request.amount, request.sid};
  endfunction

endpackage
