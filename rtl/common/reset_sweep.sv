module reset_sweep #(
  parameter int ADDRESS_BITS = 10
) (
  input  logic                    clk,
  input  logic                    async_reset,
  input  logic                    reset,
  output logic                    sweep,
  output logic [ADDRESS_BITS-1:0] address
);

  // one word a cycle from the first cycle the synchronizer is low, and the
  // flag falls with the last word
  always_ff @(posedge clk or posedge async_reset) begin
    if (async_reset) begin
      sweep   <= 1'b1;
      address <= '0;
    end else if (sweep && !reset) begin
      address <= address + 1'b1;
      if (address == '1) sweep <= 1'b0;
    end
  end

endmodule
