module async_fifo #(
  parameter int WIDTH      = 72,
  parameter int DEPTH_LOG2 = 9
) (
  input  logic                  write_clk,
  input  logic                  write_reset,
  input  logic                  write_en,
  input  logic [WIDTH-1:0]      write_data,
  output logic                  write_full,
  output logic [DEPTH_LOG2:0]   write_level,

  input  logic                  read_clk,
  input  logic                  read_reset,
  input  logic                  read_en,
  output logic [WIDTH-1:0]      read_data,
  output logic                  read_empty,
  output logic [DEPTH_LOG2:0]   read_level
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0] memory [DEPTH];

  function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] value);
    return value ^ (value >> 1);
  endfunction

  // each bit is its own reduction, so synthesis builds a tree per bit
  // instead of a chain through the lower bits
  function automatic logic [DEPTH_LOG2:0] from_gray(input logic [DEPTH_LOG2:0] value);
    logic [DEPTH_LOG2:0] result;
    for (int i = 0; i <= DEPTH_LOG2; i++) result[i] = ^(value >> i);
    return result;
  endfunction

  // write side
  logic [DEPTH_LOG2:0] write_pointer, write_gray, write_gray_ahead;
  logic [DEPTH_LOG2:0] read_gray_at_write, read_pointer_at_write;
  logic                write_step;

  assign write_step = write_en && !write_full;

  always_ff @(posedge write_clk) begin
    if (write_step) memory[write_pointer[DEPTH_LOG2-1:0]] <= write_data;
  end

  always_ff @(posedge write_clk or posedge write_reset) begin
    if (write_reset) begin
      write_pointer    <= '0;
      write_gray       <= '0;
      write_gray_ahead <= to_gray((DEPTH_LOG2 + 1)'(1));
    end else if (write_step) begin
      write_pointer    <= write_pointer + 1'b1;
      write_gray       <= write_gray_ahead;
      write_gray_ahead <= to_gray(write_pointer + (DEPTH_LOG2 + 1)'(2));
    end
  end

  logic [DEPTH_LOG2:0] read_gray;

  sync_bit #(.WIDTH(DEPTH_LOG2 + 1)) read_gray_sync (
    .clk(write_clk), .reset(write_reset), .async_in(read_gray), .sync_out(read_gray_at_write)
  );

  // the converted pointer is registered to keep the gray decode off the
  // flag path, which leaves the flags one cycle more conservative
  always_ff @(posedge write_clk or posedge write_reset) begin
    if (write_reset) read_pointer_at_write <= '0;
    else             read_pointer_at_write <= from_gray(read_gray_at_write);
  end
  assign write_level = write_pointer - read_pointer_at_write;

  // full is registered from the next gray code against a read pointer a
  // cycle old, which can only overstate it, so the compare stays off the
  // block RAM's write port. The gray code one step on is kept in a register
  // and both compares are made before the write enable picks one, so the
  // increment stays off the write enable's path.
  logic [DEPTH_LOG2:0] full_gray;
  logic                full_if_step, full_if_still;

  assign full_gray     = {~read_gray_at_write[DEPTH_LOG2:DEPTH_LOG2-1], read_gray_at_write[DEPTH_LOG2-2:0]};
  assign full_if_step  = write_gray_ahead == full_gray;
  assign full_if_still = write_gray == full_gray;

  always_ff @(posedge write_clk or posedge write_reset) begin
    if (write_reset) write_full <= 1'b0;
    else             write_full <= write_step ? full_if_step : full_if_still;
  end

  // read side
  logic [DEPTH_LOG2:0] read_pointer;
  logic [DEPTH_LOG2:0] write_gray_at_read, write_pointer_at_read;

  sync_bit #(.WIDTH(DEPTH_LOG2 + 1)) write_gray_sync (
    .clk(read_clk), .reset(read_reset), .async_in(write_gray), .sync_out(write_gray_at_read)
  );

  always_ff @(posedge read_clk or posedge read_reset) begin
    if (read_reset) write_pointer_at_read <= '0;
    else            write_pointer_at_read <= from_gray(write_gray_at_read);
  end
  assign read_level = write_pointer_at_read - read_pointer;
  assign read_empty = (write_gray_at_read == read_gray);

  always_ff @(posedge read_clk or posedge read_reset) begin
    if (read_reset) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (read_en && !read_empty) begin
      read_pointer <= read_pointer + 1'b1;
      read_gray    <= to_gray(read_pointer + 1'b1);
    end
  end

  // one cycle read latency so the memory maps onto block RAM
  always_ff @(posedge read_clk) begin
    if (read_en && !read_empty) read_data <= memory[read_pointer[DEPTH_LOG2-1:0]];
  end

endmodule
