module block_fifo #(
  parameter int WIDTH      = 72,
  parameter int DEPTH_LOG2 = 9,
  parameter int ABOVE      = (1 << DEPTH_LOG2) - 1,
  parameter bit BLOCK_RAM  = 1'b0,
  parameter bit LUT_RAM    = 1'b0
) (
  input  logic                  core_clk,
  input  logic                  core_reset,
  input  logic                  write_en,
  input  logic [WIDTH-1:0]      write_data,
  input  logic                  read_en,
  output logic                  head_valid,
  output logic [WIDTH-1:0]      head_data,
  output logic                  above
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  // a fetch and a write never meet on one address: equal pointers mean
  // empty, when nothing is fetched, or full, when nothing is written
  logic [DEPTH_LOG2-1:0] write_pointer, read_pointer;
  logic [WIDTH-1:0]      memory_data;
  logic                  memory_valid;
  logic                  memory_any;
  logic                  write, pop, move, fetch;
  logic [DEPTH_LOG2:0]   stored, stored_next;

  // the memory output register and the head register form a two-entry
  // output stage, so a pop every cycle never waits for the memory
  assign write = write_en && !stored[DEPTH_LOG2];
  assign pop   = read_en && head_valid;
  assign move  = memory_valid && (!head_valid || pop);
  assign fetch = memory_any && (!memory_valid || move);

  // the count's neighbours are ready ahead of the late write and fetch
  logic [DEPTH_LOG2:0] stored_up, stored_down;
  logic                stored_one;
  logic                memory_any_next;
  logic                above_next;

  assign stored_up   = stored + 1'b1;
  assign stored_down = stored - 1'b1;
  assign stored_one  = (stored == (DEPTH_LOG2+1)'(1));

  always_comb begin
    case ({write, fetch})
      2'b10: begin
        stored_next     = stored_up;
        memory_any_next = 1'b1;
        above_next      = (stored >= (DEPTH_LOG2+1)'(ABOVE));
      end
      2'b01: begin
        stored_next     = stored_down;
        memory_any_next = !stored_one;
        above_next      = (stored > (DEPTH_LOG2+1)'(ABOVE + 1));
      end
      default: begin
        stored_next     = stored;
        memory_any_next = memory_any;
        above_next      = (stored > (DEPTH_LOG2+1)'(ABOVE));
      end
    endcase
  end

  // the memory is left to synthesis unless block RAM or distributed RAM
  // is asked for
  if (BLOCK_RAM) begin : g_block
    (* ram_style = "block", no_rw_check *) logic [WIDTH-1:0] memory [DEPTH];

    always_ff @(posedge core_clk) begin
      if (write) memory[write_pointer] <= write_data;
    end

    always_ff @(posedge core_clk) begin
      if (fetch) memory_data <= memory[read_pointer];
    end
  end else if (LUT_RAM) begin : g_lut
    (* ram_style = "distributed", no_rw_check *) logic [WIDTH-1:0] memory [DEPTH];

    always_ff @(posedge core_clk) begin
      if (write) memory[write_pointer] <= write_data;
    end

    always_ff @(posedge core_clk) begin
      if (fetch) memory_data <= memory[read_pointer];
    end
  end else begin : g_any
    (* no_rw_check *) logic [WIDTH-1:0] memory [DEPTH];

    always_ff @(posedge core_clk) begin
      if (write) memory[write_pointer] <= write_data;
    end

    always_ff @(posedge core_clk) begin
      if (fetch) memory_data <= memory[read_pointer];
    end
  end

  always_ff @(posedge core_clk) begin
    if (move) head_data <= memory_data;
  end

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      above         <= 1'b1;
      memory_any    <= 1'b0;
      memory_valid  <= 1'b0;
      head_valid    <= 1'b0;
    end else begin
      if (write) write_pointer <= write_pointer + 1'b1;
      if (fetch) read_pointer  <= read_pointer + 1'b1;
      stored       <= stored_next;
      above        <= above_next;
      memory_any   <= memory_any_next;
      memory_valid <= fetch || (memory_valid && !move);
      head_valid   <= move || (head_valid && !pop);
    end
  end

endmodule
