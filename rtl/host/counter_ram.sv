module counter_ram #(
  parameter int ENTRIES      = 128,
  parameter int ADDRESS_BITS = $clog2(ENTRIES),
  parameter int AMOUNT_BITS  = 1,
  parameter bit SHADOW       = 1'b0,
  parameter bit DISTRIBUTED  = 1'b0,
  parameter bit SWEEP        = 1'b1
) (
  input  logic                    core_clk,
  input  logic                    core_reset,
  input  logic                    clear,
  input  logic [ADDRESS_BITS-1:0] clear_address,
  output logic                    ready,

  input  logic                    update_valid,
  input  logic [ADDRESS_BITS-1:0] update_address,
  input  logic [AMOUNT_BITS-1:0]  update_amount,
  input  logic                    update_tag,

  output logic                    result_valid,
  output logic                    result_tag,
  output logic [31:0]             result_value,

  input  logic [ADDRESS_BITS-1:0] shadow_address,
  output logic [31:0]             shadow_value
);

  // Clearing sweep after reset, one entry a cycle. Without it the memory
  // is cleared through clear while the core reset holds the unit.
  logic                    sweeping;
  logic [ADDRESS_BITS-1:0] sweep_address;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      sweeping      <= SWEEP;
      sweep_address <= '0;
    end else if (sweeping) begin
      sweep_address <= sweep_address + 1'b1;
      if (sweep_address == ADDRESS_BITS'(ENTRIES - 1)) sweeping <= 1'b0;
    end
  end

  assign ready = !sweeping;

  // read-modify-write pipeline
  logic                    stage1_valid, stage2_valid;
  logic                    stage1_tag, stage2_tag;
  logic [ADDRESS_BITS-1:0] stage1_address, stage2_address;
  logic [AMOUNT_BITS-1:0]  stage1_amount, stage2_amount;
  logic [31:0]             read_data, stage2_stored;
  logic                    stage2_take_recent, stage2_take_earlier;

  logic                    recent_valid;
  logic [ADDRESS_BITS-1:0] recent_address;
  logic [31:0]             recent_value, earlier_value;

  logic [31:0]             base, sum;
  logic                    write_enable;
  logic [ADDRESS_BITS-1:0] write_address;
  logic [31:0]             write_data;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      stage1_valid        <= 1'b0;
      stage1_tag          <= 1'b0;
      stage1_address      <= '0;
      stage1_amount       <= '0;
      stage2_valid        <= 1'b0;
      stage2_tag          <= 1'b0;
      stage2_address      <= '0;
      stage2_amount       <= '0;
      stage2_stored       <= '0;
      stage2_take_recent  <= 1'b0;
      stage2_take_earlier <= 1'b0;
    end else begin
      stage1_valid   <= update_valid;
      stage1_tag     <= update_tag;
      stage1_address <= update_address;
      stage1_amount  <= update_amount;

      stage2_valid   <= stage1_valid;
      stage2_tag     <= stage1_tag;
      stage2_address <= stage1_address;
      stage2_amount  <= stage1_amount;
      stage2_stored  <= read_data;

      // the two updates ahead of this one were not yet in the memory when it was read
      stage2_take_recent  <= stage2_valid && stage2_address == stage1_address;
      stage2_take_earlier <= recent_valid && recent_address == stage1_address;
    end
  end

  always_comb begin
    if (stage2_take_recent)       base = recent_value;
    else if (stage2_take_earlier) base = earlier_value;
    else                          base = stage2_stored;
  end

  assign sum = base + 32'(stage2_amount);

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      recent_valid   <= 1'b0;
      recent_address <= '0;
      recent_value   <= '0;
      result_tag     <= 1'b0;
      earlier_value  <= '0;
    end else begin
      recent_valid   <= stage2_valid;
      recent_address <= stage2_address;
      recent_value   <= sum;
      result_tag     <= stage2_tag;
      earlier_value  <= recent_value;
    end
  end

  assign result_valid = recent_valid;
  assign result_value = recent_value;

  assign write_enable  = sweeping || clear || stage2_valid;
  assign write_address = sweeping ? sweep_address : clear ? clear_address : stage2_address;
  assign write_data    = (sweeping || clear) ? 32'd0 : sum;

  // memories
  if (DISTRIBUTED) begin : distributed
    (* ram_style = "distributed", no_rw_check *) logic [31:0] memory [ENTRIES];

    always_ff @(posedge core_clk) begin
      if (write_enable) memory[write_address] <= write_data;
      read_data <= memory[update_address];
    end
  end else begin : block
    (* ram_style = "block", no_rw_check *) logic [31:0] memory [ENTRIES];

    always_ff @(posedge core_clk) begin
      if (write_enable) memory[write_address] <= write_data;
      read_data <= memory[update_address];
    end
  end

  // copy with its own read port, written with every update
  if (SHADOW) begin : copy
    (* ram_style = "block", no_rw_check *) logic [31:0] memory [ENTRIES];
    logic [31:0] copy_read;
    logic        copy_hit;

    always_ff @(posedge core_clk) begin
      if (write_enable) memory[write_address] <= write_data;
      copy_read <= memory[shadow_address];
    end

    // A write at the reading edge is taken from the result register instead,
    // so every copy is read as of the same edge. The caller holds
    // shadow_address for two cycles and reads nothing during the sweep.
    assign copy_hit = recent_valid && recent_address == shadow_address;

    always_ff @(posedge core_clk or posedge core_reset) begin
      if (core_reset) shadow_value <= '0;
      else            shadow_value <= copy_hit ? recent_value : copy_read;
    end
  end else begin : no_copy
    logic unused_address;
    assign unused_address = ^shadow_address;
    assign shadow_value   = '0;
  end

`ifndef SYNTHESIS
  // nothing is checked at the first edge, which falls in reset
  logic clocked;

  initial clocked = 1'b0;

  always @(posedge core_clk) begin
    clocked <= 1'b1;
    if (clocked && (sweeping || clear) && stage2_valid)
      $error("counter_ram: update during the clearing sweep");
  end
`endif

endmodule
