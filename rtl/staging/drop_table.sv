module drop_table (
  input  logic        core_clk,
  input  logic        core_reset,

  input  logic        filter_write,
  input  logic        filter_read,
  input  logic [8:0]  filter_address,
  input  logic [31:0] filter_write_data,
  output logic [31:0] filter_read_data,
  output logic        filter_read_valid,

  input  logic        table_sweep,
  input  logic [9:0]  table_sweep_address,

  input  logic [13:0] lookup_sid,
  output logic [15:0] lookup_word,
  output logic        lookup_hit,
  output logic        lookup_written
);

  // window word w is table words 2w and 2w+1 on two consecutive edges
  logic        second_write, second_read;
  logic        port_a_write;
  logic [9:0]  port_a_address;
  logic [15:0] port_a_data;
  logic [15:0] port_a_word;
  logic [15:0] low_half;

  assign port_a_write   = table_sweep || filter_write || second_write;
  assign port_a_address = table_sweep ? table_sweep_address : {filter_address, second_write || second_read};
  assign port_a_data    = table_sweep ? 16'h0000 : second_write ? filter_write_data[31:16] : filter_write_data[15:0];

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      second_write      <= 1'b0;
      second_read       <= 1'b0;
      filter_read_valid <= 1'b0;
    end else begin
      second_write      <= filter_write;
      second_read       <= filter_read;
      filter_read_valid <= second_read;
    end
  end

  // One DP16KD, both ports 1,024 x 18, port A for the host and the sweep
  // and port B for the lookup. The block RAM leaves port B's data undefined
  // when port A writes the same word at that edge. The lookup then takes the
  // word written instead, so no read-during-write logic is wanted from
  // synthesis.
  (* no_rw_check *) logic [15:0] table_word [1024];
  logic [15:0] port_b_word;

  always_ff @(posedge core_clk) begin
    if (port_a_write) table_word[port_a_address] <= port_a_data;
    port_a_word <= table_word[port_a_address];
  end

  always_ff @(posedge core_clk) begin
    port_b_word <= table_word[lookup_sid[13:4]];
  end

  always_ff @(posedge core_clk) begin
    if (second_read) low_half <= port_a_word;
  end

  assign filter_read_data = {port_a_word, low_half};

  // the host write at the lookup edge and the bit it writes for the SID
  assign lookup_hit     = (filter_write || second_write) && ({filter_address, second_write} == lookup_sid[13:4]);
  assign lookup_written = port_a_data[lookup_sid[3:0]];

`ifndef SYNTHESIS
  // The simulation model returns the old word on that collision. Noise in
  // its place keeps a missing bypass from passing unseen.
  logic        collided;
  logic [15:0] noise;

  always_ff @(posedge core_clk) begin
    collided <= port_a_write && (port_a_address == lookup_sid[13:4]);
    noise    <= 16'($urandom);
  end

  assign lookup_word = collided ? noise : port_b_word;
`else
  assign lookup_word = port_b_word;
`endif

endmodule
