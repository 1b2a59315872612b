module request_queue
  import splitter_pkg::*;
#(
  parameter int DEPTH = REQUEST_QUEUE_DEPTH,
  parameter int ABOVE = REQUEST_QUEUE_ABOVE
) (
  input  logic                 clk,
  input  logic                 reset,

  input  logic [2:0]           push_valid,
  input  request_desc_t [2:0]  push,
  output logic                 almost_full,

  output logic [2:0]           head_count,
  output request_desc_t [3:0]  head,
  input  logic [2:0]           pop_count
);

  // four interleaved banks of DEPTH / 4 rows, so three writes and four reads
  // a cycle each touch a bank only once and every bank stays a plain
  // one-write one-read distributed memory
  localparam int ROWS = DEPTH / 4;
  localparam int ROW_BITS = $clog2(ROWS);

  logic [7:0] write_pointer, read_pointer;
  logic [7:0] count;
  logic [1:0] push_count;
  request_desc_t [2:0] packed_push;

  // pack valid requests to the front
  always_comb begin
    push_count = 2'(push_valid[0]) + 2'(push_valid[1]) + 2'(push_valid[2]);
    packed_push[0] = push_valid[0] ? push[0] : (push_valid[1] ? push[1] : push[2]);
    packed_push[1] = (push_valid[0] && push_valid[1]) ? push[1] : push[2];
    packed_push[2] = push[2];
  end

  request_desc_t [3:0] bank_head;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    request_desc_t memory [ROWS];
    logic [1:0]          write_offset;
    logic [2:0]          write_low;
    logic [ROW_BITS-1:0] write_row, write_address, read_address;
    logic                write_enable;

    assign write_offset  = 2'(b) - write_pointer[1:0];
    assign write_low     = 3'(write_pointer[1:0]) + 3'(write_offset);
    assign write_row     = ROW_BITS'(write_pointer[7:2]) + ROW_BITS'(write_low >> 2);
    assign write_address = (write_row == ROW_BITS'(ROWS)) ? '0 : write_row;
    assign write_enable  = write_offset < push_count;

    always_ff @(posedge clk) begin
      if (write_enable) memory[write_address] <= packed_push[write_offset];
    end

    // the next read address of this bank is row (pointer + pops + 3 - b) / 4,
    // wrapped, picked from addresses formed ahead of the late pop count
    logic [7:0][ROW_BITS-1:0] address_choice;
    for (genvar j = 0; j < 8; j++) begin : g_choice
      logic [3:0]        low;
      logic [ROW_BITS:0] row;
      assign low = 4'(read_pointer[1:0]) + 4'(j);
      assign row = (ROW_BITS + 1)'(read_pointer[7:2]) + (ROW_BITS + 1)'(low >> 2);
      assign address_choice[j] = (row >= (ROW_BITS + 1)'(ROWS)) ? ROW_BITS'(row - (ROW_BITS + 1)'(ROWS))
                                                              : ROW_BITS'(row);
    end

    // the choices are reordered by pop count at elaboration, so the late pop
    // count drives a plain multiplexer with no adder in front of it
    logic [7:0][ROW_BITS-1:0] bank_choice;

    for (genvar p = 0; p < 8; p++) begin : g_pop
      assign bank_choice[p] = address_choice[(p + 3 - b) % 8];
    end

    always_ff @(posedge clk or posedge reset) begin
      if (reset) read_address <= '0;
      else       read_address <= bank_choice[pop_count];
    end

    assign bank_head[b] = memory[read_address];
  end

  for (genvar k = 0; k < 4; k++) begin : g_head
    assign head[k] = bank_head[2'(read_pointer[1:0] + 2'(k))];
  end

  // pointers wrap at DEPTH, and the wrapped choices of both pointers are
  // formed from registers ahead of the late push and pop counts
  logic [7:0] write_next;
  logic [3:0][7:0] write_choice;
  logic [4:0][7:0] read_choice;

  for (genvar k = 0; k < 4; k++) begin : g_write_choice
    assign write_choice[k] = (write_pointer >= 8'(DEPTH - k)) ? write_pointer - 8'(DEPTH - k) : write_pointer + 8'(k);
  end

  assign write_next = write_choice[push_count];

  for (genvar k = 0; k < 5; k++) begin : g_read_choice
    assign read_choice[k] = (read_pointer >= 8'(DEPTH - k)) ? read_pointer - 8'(DEPTH - k) : read_pointer + 8'(k);
  end

  // count and its flags are registers. The sum with this cycle's pushes is
  // formed before the late pop count arrives, so only a small table sits
  // between the pop and the next head count.
  logic [7:0] pushed_count, next_count;
  logic       pushed_large;
  logic [2:0] pushed_small;
  logic [4:0] pushed_over;

  assign pushed_count = count + 8'(push_count);
  assign pushed_large = pushed_count >= 8'd8;
  assign pushed_small = pushed_count[2:0];
  assign next_count   = pushed_count - 8'(pop_count);

  for (genvar k = 0; k < 5; k++) begin : g_over
    assign pushed_over[k] = pushed_count > 8'(ABOVE + k);
  end

  // next head count for each pop count, also formed ahead of the pop
  logic [7:0][2:0] head_choice;

  for (genvar k = 0; k < 8; k++) begin : g_head_choice
    logic [2:0] left;

    assign left           = pushed_small - 3'(k);
    assign head_choice[k] = (pushed_large || left > 3'd4) ? 3'd4 : left;
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      head_count    <= '0;
      almost_full   <= 1'b0;
    end else begin
      write_pointer <= write_next;
      read_pointer  <= read_choice[pop_count];
      count         <= next_count;
      head_count    <= head_choice[pop_count];
      almost_full   <= pushed_over[pop_count];
    end
  end

`ifndef SYNTHESIS
  // the core clock can run before the first reset, so the checks start from
  // reset, not from the random start of the registers
  logic armed;

  initial armed = 1'b0;

  always @(posedge clk or posedge reset) begin
    if (reset) armed <= 1'b0;
    else       armed <= 1'b1;
  end

  // entries popped at this edge are free for its writes
  always @(posedge clk) begin
    if (armed && 32'(count) - 32'(pop_count) + 32'(push_count) > DEPTH)
      $error("request_queue overflow: %0d stored, %0d popped, %0d pushed into %0d entries",
             count, pop_count, push_count, DEPTH);
    if (armed && pop_count > head_count)
      $error("request_queue underflow: %0d popped from %0d", pop_count, head_count);
  end
`endif

endmodule
