module tx_link
  import splitter_pkg::*;
(
  input  logic            core_clk,
  input  logic            core_reset,

  input  logic            tx_fast_clk,
  input  logic            tx_sclk,
  input  logic            tx_sclk_reset,
  input  logic            tx_left_fast_clk,
  input  logic            tx_left_sclk,
  input  logic            tx_left_sclk_reset,

  input  logic [1:0]      fifo_write,
  input  tx_word_t [1:0]  fifo_words,
  input  logic            fifo_training,
  output logic            fifo_blocked,
  output logic [8:0]      fifo_level,
  output logic [8:0]      fifo_left_level,

  output logic            tx_trained,
  output logic            tx_training,

  output logic            tx_clk_pad,
  output logic            tx_strobe_pad,
  output logic [17:0]     tx_data_pad
);

  localparam int RIGHT_PAIRS = TX_RIGHT_BITS / 4;
  localparam int LEFT_PAIRS  = TX_LEFT_BITS / 4;

  // bank 2 holds tx_data[0..7] and tx_clk, bank 3 tx_strobe and tx_data[8..14]
  localparam logic [RIGHT_PAIRS-1:0] DATA_IN_BANK3 = 15'b111_1111_0000_0000;

  logic [TX_RIGHT_BITS+3:0] right_out;
  logic [TX_LEFT_BITS-1:0]  left_out;
  logic                     right_read_reset, left_read_reset;

  tx_word_path word_path (
    .core_clk(core_clk), .core_reset(core_reset),
    .tx_sclk(tx_sclk), .tx_sclk_reset(tx_sclk_reset),
    .tx_left_sclk(tx_left_sclk), .tx_left_sclk_reset(tx_left_sclk_reset),
    .fifo_write(fifo_write), .fifo_words(fifo_words), .fifo_training(fifo_training),
    .fifo_blocked(fifo_blocked), .fifo_level(fifo_level), .fifo_left_level(fifo_left_level),
    .tx_trained(tx_trained), .tx_training(tx_training),
    .right_out(right_out), .right_read_reset(right_read_reset),
    .left_out(left_out), .left_read_reset(left_read_reset)
  );

  // edge clocks, one per bank
  logic eclk_bank2, eclk_bank3, eclk_left;

  ECLKSYNCB eclk_sync_bank2 (.ECLKI(tx_fast_clk), .STOP(1'b0), .ECLKO(eclk_bank2));
  ECLKSYNCB eclk_sync_bank3 (.ECLKI(tx_fast_clk), .STOP(1'b0), .ECLKO(eclk_bank3));
  ECLKSYNCB eclk_sync_left (.ECLKI(tx_left_fast_clk), .STOP(1'b0), .ECLKO(eclk_left));

  // The gearboxes move a word on at every other edge clock rising edge,
  // counted from their reset release. Releasing the reset on a falling edge
  // of the slow clock puts those edges half way between slow clock rising
  // edges, so the transfer from the slow clock register into the gearbox has
  // an edge clock period of margin both ways. The reset is also applied on
  // that edge, so a core reset never cuts a word at the pins. Every gearbox
  // has its own pair of reset registers, a rising edge one and then a falling
  // edge one, so both half-cycle hops stay next to its pin. The fifo reset
  // comes from the middle of the device, a route as long as the slow clock
  // period, so each side first takes it through one register of its own
  // that can be placed on the way. keep stops synthesis from merging the
  // copies.
  localparam int RIGHT_GEARS = RIGHT_PAIRS + 2;

  logic [RIGHT_GEARS-1:0] right_gear_reset;
  logic [LEFT_PAIRS-1:0]  left_gear_reset;
  logic                   right_reset_on_way, left_reset_on_way;

  /* verilator lint_off SYNCASYNCNET */
  (* keep *) always_ff @(posedge tx_sclk) right_reset_on_way <= right_read_reset;
  (* keep *) always_ff @(posedge tx_left_sclk) left_reset_on_way <= left_read_reset;
  /* verilator lint_on SYNCASYNCNET */

  for (genvar g = 0; g < RIGHT_GEARS; g++) begin : g_right_reset
    logic held, gear_reset;

    (* keep *) always_ff @(posedge tx_sclk) held <= right_reset_on_way;
    (* keep *) always_ff @(negedge tx_sclk) gear_reset <= held;

    assign right_gear_reset[g] = gear_reset;
  end

  for (genvar g = 0; g < LEFT_PAIRS; g++) begin : g_left_reset
    logic held, gear_reset;

    (* keep *) always_ff @(posedge tx_left_sclk) held <= left_reset_on_way;
    (* keep *) always_ff @(negedge tx_left_sclk) gear_reset <= held;

    assign left_gear_reset[g] = gear_reset;
  end

  // output gearing, D0 leaves first
  logic                   clock_gear_out;
  logic [RIGHT_PAIRS-1:0] right_gear_out;

  ODDRX2F clock_gear (
    .SCLK(tx_sclk), .ECLK(eclk_bank2), .RST(right_gear_reset[RIGHT_PAIRS]),
    .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0), .Q(clock_gear_out)
  );

  ODDRX2F strobe_gear (
    .SCLK(tx_sclk), .ECLK(eclk_bank3), .RST(right_gear_reset[RIGHT_PAIRS+1]),
    .D0(right_out[TX_RIGHT_BITS]), .D1(right_out[TX_RIGHT_BITS+1]),
    .D2(right_out[TX_RIGHT_BITS+2]), .D3(right_out[TX_RIGHT_BITS+3]), .Q(tx_strobe_pad)
  );

  for (genvar p = 0; p < RIGHT_PAIRS; p++) begin : g_right_pair
    ODDRX2F data_gear (
      .SCLK(tx_sclk), .ECLK(DATA_IN_BANK3[p] ? eclk_bank3 : eclk_bank2), .RST(right_gear_reset[p]),
      .D0(right_out[4*p]), .D1(right_out[4*p+1]), .D2(right_out[4*p+2]), .D3(right_out[4*p+3]),
      .Q(right_gear_out[p])
    );
  end

  // nextpnr-ecp5 hands out the edge clocks of a bank in the order it meets
  // their gearboxes, and pins with a delay cell come last. A zero delay on
  // every bank 2 transmit pin leaves ECLK0 of bank 2 to link 2, whose
  // divider needs it.
  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) clock_delay (.A(clock_gear_out), .Z(tx_clk_pad));

  for (genvar p = 0; p < RIGHT_PAIRS; p++) begin : g_right_out
    if (DATA_IN_BANK3[p]) begin : g_direct
      assign tx_data_pad[p] = right_gear_out[p];
    end else begin : g_delayed
      DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) data_delay (.A(right_gear_out[p]), .Z(tx_data_pad[p]));
    end
  end

  for (genvar p = 0; p < LEFT_PAIRS; p++) begin : g_left_pair
    ODDRX2F data_gear (
      .SCLK(tx_left_sclk), .ECLK(eclk_left), .RST(left_gear_reset[p]),
      .D0(left_out[4*p]), .D1(left_out[4*p+1]), .D2(left_out[4*p+2]), .D3(left_out[4*p+3]),
      .Q(tx_data_pad[RIGHT_PAIRS+p])
    );
  end

endmodule
