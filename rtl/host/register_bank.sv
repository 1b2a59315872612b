module register_bank
  import splitter_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_reset,

  input  logic             wb_cyc,
  input  logic             wb_stb,
  input  logic             wb_we,
  input  logic [15:0]      wb_adr,
  input  logic [31:0]      wb_dat_w,
  input  logic [3:0]       wb_sel,
  output logic [31:0]      wb_dat_r,
  output logic             wb_ack,

  output logic [3:0]       link_enable,
  output logic [7:0]       crc_error_limit,
  output logic             tx_training_request,
  output logic [31:0]      channel_enable,
  output logic [3:0]       staging_peak_clear,

  input  logic [3:0]       link_up,
  input  logic [3:0]       link_aligned,
  input  logic [3:0]       link_clock_present,
  input  logic             tx_trained,
  input  logic             tx_training,
  input  logic             tx_right_locked,
  input  logic             tx_left_locked,
  input  logic [3:0][15:0] staging_occupancy,

  input  logic             error_valid,
  input  logic [7:0]       error_code,
  input  logic [4:0]       error_channel,
  input  logic [13:0]      error_sid,
  input  logic [14:0]      error_position,
  output logic             error_rearm,

  output logic             stat_read_en,
  output logic [15:0]      stat_read_address,
  input  logic [31:0]      stat_read_data,
  input  logic             stat_read_valid,

  output logic [3:0]       filter_write,
  output logic [3:0]       filter_read,
  output logic [8:0]       filter_address,
  output logic [31:0]      filter_write_data,
  input  logic [3:0][31:0] filter_read_data,
  input  logic [3:0]       filter_read_valid
);

  localparam logic [31:0] ID_VALUE      = 32'h53504C54;
  localparam logic [31:0] VERSION_VALUE = 32'h00020000;

  localparam logic [15:0] ADDRESS_ID              = 16'h0000;
  localparam logic [15:0] ADDRESS_VERSION         = 16'h0001;
  localparam logic [15:0] ADDRESS_LINK_ENABLE     = 16'h0002;
  localparam logic [15:0] ADDRESS_LINK_STATUS     = 16'h0003;
  localparam logic [15:0] ADDRESS_TX_CONTROL      = 16'h0004;
  localparam logic [15:0] ADDRESS_TX_STATUS       = 16'h0005;
  localparam logic [15:0] ADDRESS_CRC_ERROR_LIMIT = 16'h0006;
  localparam logic [15:0] ADDRESS_ERROR_CONTROL   = 16'h0007;
  localparam logic [15:0] ADDRESS_ERROR_CAPTURE_0 = 16'h0008;
  localparam logic [15:0] ADDRESS_ERROR_CAPTURE_1 = 16'h0009;
  localparam logic [15:0] ADDRESS_ERROR_CAPTURE_2 = 16'h000A;

  // inputs from other units go into registers before any logic
  logic [3:0]       link_up_seen, link_aligned_seen, link_clock_seen;
  logic [3:0]       tx_status_seen;
  logic [3:0][15:0] occupancy;
  logic [3:0][15:0] staging_peak;
  logic             error_valid_seen;
  logic [7:0]       error_code_seen;
  logic [4:0]       error_channel_seen;
  logic [13:0]      error_sid_seen;
  logic [14:0]      error_position_seen;
  logic             stat_valid_seen;
  logic [31:0]      stat_data_seen;
  logic [3:0]       filter_valid_seen;
  logic [3:0][31:0] filter_data_seen;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      link_up_seen        <= '0;
      link_aligned_seen   <= '0;
      link_clock_seen     <= '0;
      tx_status_seen      <= '0;
      occupancy           <= '0;
      error_valid_seen    <= 1'b0;
      error_code_seen     <= '0;
      error_channel_seen  <= '0;
      error_sid_seen      <= '0;
      error_position_seen <= '0;
      stat_valid_seen     <= 1'b0;
      stat_data_seen      <= '0;
      filter_valid_seen   <= '0;
      filter_data_seen    <= '0;
    end else begin
      link_up_seen        <= link_up;
      link_aligned_seen   <= link_aligned;
      link_clock_seen     <= link_clock_present;
      tx_status_seen      <= {tx_left_locked, tx_right_locked, tx_training, tx_trained};
      occupancy           <= staging_occupancy;
      error_valid_seen    <= error_valid;
      error_code_seen     <= error_code;
      error_channel_seen  <= error_channel;
      error_sid_seen      <= error_sid;
      error_position_seen <= error_position;
      stat_valid_seen     <= stat_read_valid;
      stat_data_seen      <= stat_read_data;
      filter_valid_seen   <= filter_read_valid;
      for (int n = 0; n < LINKS; n++)
        if (filter_read_valid[n]) filter_data_seen[n] <= filter_read_data[n];
    end
  end

  // decode
  logic access, counter_space, peak_space, table_space, window_space;
  logic [1:0] window_link;

  assign access        = wb_cyc && wb_stb && !wb_ack;
  assign counter_space = wb_adr >= 16'h0200 && wb_adr <= 16'h05FF;
  assign peak_space    = wb_adr[15:2] == 14'h0004;
  assign table_space   = wb_adr[15:5] == 11'h008;
  assign window_space  = wb_adr[15:11] == 5'b00010;
  assign window_link   = wb_adr[10:9];

  // a register read takes its address into a register and is answered a
  // cycle later, so the read multiplexer starts from this unit's registers
  logic        read_pending;
  logic [15:0] read_address;
  logic        read_peak_space, read_table_space;
  logic [31:0] register_value;

  assign read_peak_space  = read_address[15:2] == 14'h0004;
  assign read_table_space = read_address[15:5] == 11'h008;

  always_comb begin
    register_value = '0;
    case (read_address)
      ADDRESS_ID:              register_value = ID_VALUE;
      ADDRESS_VERSION:         register_value = VERSION_VALUE;
      ADDRESS_LINK_ENABLE:     register_value = {28'd0, link_enable};
      ADDRESS_LINK_STATUS:     register_value = {20'd0, link_clock_seen, link_aligned_seen, link_up_seen};
      ADDRESS_TX_STATUS:       register_value = {28'd0, tx_status_seen};
      ADDRESS_CRC_ERROR_LIMIT: register_value = {24'd0, crc_error_limit};
      ADDRESS_ERROR_CAPTURE_0: register_value = {error_valid_seen, 23'd0, error_code_seen};
      ADDRESS_ERROR_CAPTURE_1: register_value = {2'd0, error_sid_seen, 11'd0, error_channel_seen};
      ADDRESS_ERROR_CAPTURE_2: register_value = {17'd0, error_position_seen};
      default: begin
        if (read_peak_space)  register_value = {16'd0, staging_peak[read_address[1:0]]};
        if (read_table_space) register_value = {31'd0, channel_enable[read_address[4:0]]};
      end
    endcase
  end

  // bus cycles: writes answer in one cycle, register reads in two, counters
  // and window reads a cycle after the value comes back. A window write
  // takes the table in the cycle after the request and the next one, and
  // the address and data registers hold until a later access.
  logic       waiting;
  logic       window_waiting;
  logic [1:0] window_read_link;

  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) begin
      wb_ack              <= 1'b0;
      wb_dat_r            <= '0;
      waiting             <= 1'b0;
      read_pending        <= 1'b0;
      read_address        <= '0;
      stat_read_en        <= 1'b0;
      stat_read_address   <= '0;
      window_waiting      <= 1'b0;
      window_read_link    <= '0;
      filter_write        <= '0;
      filter_read         <= '0;
      filter_address      <= '0;
      filter_write_data   <= '0;
      link_enable         <= 4'hF;
      crc_error_limit     <= 8'd8;
      channel_enable      <= '1;
      tx_training_request <= 1'b0;
      error_rearm         <= 1'b0;
      staging_peak_clear  <= '0;
    end else begin
      wb_ack              <= 1'b0;
      stat_read_en        <= 1'b0;
      tx_training_request <= 1'b0;
      error_rearm         <= 1'b0;
      staging_peak_clear  <= '0;
      filter_write        <= '0;
      filter_read         <= '0;

      if (access && !waiting) begin
        if (window_space) begin
          filter_address <= wb_adr[8:0];
          if (wb_we) filter_write_data <= wb_dat_w;
        end

        if (!wb_we && counter_space) begin
          waiting           <= 1'b1;
          stat_read_en      <= 1'b1;
          stat_read_address <= wb_adr;
        end else if (!wb_we && window_space) begin
          waiting                  <= 1'b1;
          window_waiting           <= 1'b1;
          window_read_link         <= window_link;
          filter_read[window_link] <= 1'b1;
        end else if (!wb_we) begin
          waiting      <= 1'b1;
          read_pending <= 1'b1;
          read_address <= wb_adr;
        end else begin
          wb_ack   <= 1'b1;
          wb_dat_r <= '0;
        end

        if (wb_we) begin
          if (wb_sel[0]) begin
            case (wb_adr)
              ADDRESS_LINK_ENABLE:     link_enable         <= wb_dat_w[3:0];
              ADDRESS_TX_CONTROL:      tx_training_request <= wb_dat_w[0];
              ADDRESS_CRC_ERROR_LIMIT: crc_error_limit     <= wb_dat_w[7:0];
              ADDRESS_ERROR_CONTROL:   error_rearm         <= wb_dat_w[0];
              default: if (table_space) channel_enable[wb_adr[4:0]] <= wb_dat_w[0];
            endcase
          end
          if (peak_space) staging_peak_clear[wb_adr[1:0]] <= 1'b1;
          if (window_space && wb_sel == 4'hF) filter_write[window_link] <= 1'b1;
        end
      end

      if (read_pending) begin
        read_pending <= 1'b0;
        waiting      <= 1'b0;
        wb_ack       <= 1'b1;
        wb_dat_r     <= register_value;
      end

      if (waiting && stat_valid_seen) begin
        waiting  <= 1'b0;
        wb_ack   <= 1'b1;
        wb_dat_r <= stat_data_seen;
      end

      if (window_waiting && filter_valid_seen[window_read_link]) begin
        waiting        <= 1'b0;
        window_waiting <= 1'b0;
        wb_ack         <= 1'b1;
        wb_dat_r       <= filter_data_seen[window_read_link];
      end
    end
  end


  // staging peaks
  always_ff @(posedge core_clk or posedge core_reset) begin
    if (core_reset) staging_peak <= '0;
    else begin
      for (int n = 0; n < LINKS; n++) begin
        if (access && !waiting && wb_we && peak_space && wb_adr[1:0] == 2'(n))
          staging_peak[n] <= '0;
        else if (occupancy[n] > staging_peak[n])
          staging_peak[n] <= occupancy[n];
      end
    end
  end

endmodule
