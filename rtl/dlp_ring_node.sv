// Register ring node: forwards packets two cycles late and serves the configuration registers.
module dlp_ring_node
  import dlp_pkg::*;
(
  input  logic                       clk,             // ring clock
  input  logic                       rst,             // ring reset
  input  logic [7:0]                 ring_in_data,
  input  logic                       ring_in_valid,
  output logic [7:0]                 ring_out_data,
  output logic                       ring_out_valid,
  output dlp_cfg_t                   cfg_committed,
  input  logic                       set_loaded,      // crossing took the committed set
  input  logic                       set_taken,       // crossing saw the core acknowledge
  input  logic [NUM_ERRORS-1:0][7:0] error_count      // core counters, stable while set_taken
);

  localparam logic [31:0] ID_VALUE = 32'h444C_5001;

  // REGISTER ADDRESSES
  localparam logic [7:0] ADDR_ID            = 8'h00;
  localparam logic [7:0] ADDR_COMMIT        = 8'h01;
  localparam logic [7:0] ADDR_STATUS        = 8'h02;
  localparam logic [7:0] ADDR_EAXC_MAP_0    = 8'h10;
  localparam logic [7:0] ADDR_EAXC_MAP_1    = 8'h11;
  localparam logic [7:0] ADDR_EAXC_MAP_2    = 8'h12;
  localparam logic [7:0] ADDR_EAXC_MAP_3    = 8'h13;
  localparam logic [7:0] ADDR_ANT_ENABLE    = 8'h14;
  localparam logic [7:0] ADDR_GAIN_SHIFT_LO = 8'h15;
  localparam logic [7:0] ADDR_GAIN_SHIFT_HI = 8'h16;
  localparam logic [7:0] ADDR_PRB_RANGE     = 8'h17;
  localparam logic [7:0] ADDR_RX_TIMEOUT    = 8'h18;
  localparam logic [7:0] ADDR_ERRORS_0      = 8'h20;
  localparam logic [7:0] ADDR_ERRORS_1      = 8'h21;

  localparam logic [7:0]  RESET_PRB_COUNT  = 8'd137;
  localparam logic [15:0] RESET_RX_TIMEOUT = 16'd4096;

  logic [7:0]  in_data_q;
  logic        in_valid_q;
  logic        previous_valid_q;

  logic        packet_start;
  logic        receiving;
  logic [2:0]  byte_index;        // index of the next byte of an accepted packet
  logic [2:0]  current_index;
  logic        take_byte;

  logic        read_q;            // command 1 or 3
  logic        execute_q;         // command 0 or 1 with hop 0
  logic [7:0]  address_q;
  logic [23:0] write_data_q;
  logic        read_address;
  logic        read_shift;
  logic [31:0] read_value;
  logic [31:0] read_data_q;
  logic [7:0]  out_byte;

  logic        write_strobe;
  logic [31:0] write_value;
  logic        commit;

  dlp_cfg_t    staging;
  logic        hold_current;      // the crossing's hold register has the committed set
  logic        status_taken;
  logic [NUM_ERRORS-1:0][7:0] errors;

  // INPUT STAGE
  // No reset here, so that a packet whose first byte is sampled at the second edge after the reset pin
  // rises is taken, with the valid sampled at the first edge as its previous cycle. A packet whose first
  // byte is sampled at the first edge is ignored, because the synchronized reset still clears the framing.
  always_ff @(posedge clk) begin
    in_data_q <= ring_in_data;
    in_valid_q <= ring_in_valid;
    previous_valid_q <= in_valid_q;
  end

  // PACKET FRAMING
  // A packet is taken only if valid was low in the cycle before its first byte; a node that leaves
  // reset in the middle of a packet waits for the next one.
  assign packet_start = in_valid_q && !previous_valid_q;
  assign take_byte = packet_start || (receiving && in_valid_q);
  assign current_index = packet_start ? 3'd0 : byte_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      receiving <= 1'b0;
    end else if (packet_start || receiving) begin
      receiving <= take_byte && (current_index != 3'd5);
    end
  end

  always_ff @(posedge clk) begin
    if (take_byte) begin
      byte_index <= current_index + 3'd1;
    end
  end

  // HEADER
  always_ff @(posedge clk) begin
    if (packet_start) begin
      read_q <= in_data_q[6];
      execute_q <= !in_data_q[7] && (in_data_q[5:0] == 6'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (take_byte && (current_index == 3'd1)) begin
      address_q <= in_data_q;
    end
  end

  always_ff @(posedge clk) begin
    if (take_byte && (current_index >= 3'd2) && (current_index <= 3'd4)) begin
      write_data_q <= {write_data_q[15:0], in_data_q};
    end
  end

  // READ DATA
  // The register is read while the address byte is in the input stage and shifted out behind it.
  always_comb begin
    read_value = '0;
    case (in_data_q)
      ADDR_ID:            read_value = ID_VALUE;
      ADDR_STATUS:        read_value = {31'd0, status_taken};
      ADDR_EAXC_MAP_0:    read_value = {15'd0, staging.map_valid[0], staging.map_eaxc[0]};
      ADDR_EAXC_MAP_1:    read_value = {15'd0, staging.map_valid[1], staging.map_eaxc[1]};
      ADDR_EAXC_MAP_2:    read_value = {15'd0, staging.map_valid[2], staging.map_eaxc[2]};
      ADDR_EAXC_MAP_3:    read_value = {15'd0, staging.map_valid[3], staging.map_eaxc[3]};
      ADDR_ANT_ENABLE:    read_value = {16'd0, staging.ant_enable};
      ADDR_GAIN_SHIFT_LO: read_value = staging.gain_shift[7:0];
      ADDR_GAIN_SHIFT_HI: read_value = staging.gain_shift[15:8];
      ADDR_PRB_RANGE:     read_value = {8'd0, staging.prb_count, 6'd0, staging.prb_first};
      ADDR_RX_TIMEOUT:    read_value = {16'd0, staging.rx_timeout};
      ADDR_ERRORS_0:      read_value = errors[3:0];
      ADDR_ERRORS_1:      read_value = errors[7:4];
      default:            read_value = '0;
    endcase
  end

  assign read_address = take_byte && (current_index == 3'd1) && execute_q && read_q;
  assign read_shift = take_byte && (current_index >= 3'd2) && execute_q && read_q;

  always_ff @(posedge clk) begin
    if (read_address) begin
      read_data_q <= read_value;
    end else if (read_shift) begin
      read_data_q <= {read_data_q[23:0], 8'd0};
    end
  end

  // OUTPUT STAGE
  always_comb begin
    out_byte = in_data_q;
    if (current_index == 3'd0) begin
      if (!in_data_q[7] && (in_data_q[5:0] == 6'd0)) begin
        out_byte = {1'b1, in_data_q[6], 6'd0};
      end else if (!in_data_q[7]) begin
        out_byte = {in_data_q[7:6], in_data_q[5:0] - 6'd1};
      end
    end else if ((current_index >= 3'd2) && execute_q && read_q) begin
      out_byte = read_data_q[31:24];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
    end else if (take_byte || ring_out_valid) begin
      ring_out_valid <= take_byte;
    end
  end

  always_ff @(posedge clk) begin
    if (take_byte) begin
      ring_out_data <= out_byte;
    end
  end

  // REGISTER WRITES
  assign write_strobe = take_byte && (current_index == 3'd5) && execute_q && !read_q;
  assign write_value = {write_data_q, in_data_q};
  assign commit = write_strobe && (address_q == ADDR_COMMIT) && write_value[0];

  for (genvar l = 0; l < 4; l++) begin : g_map
    always_ff @(posedge clk) begin
      if (rst) begin
        staging.map_valid[l] <= 1'b0;
        staging.map_eaxc[l] <= '0;
      end else if (write_strobe && (address_q == ADDR_EAXC_MAP_0 + 8'(l))) begin
        staging.map_valid[l] <= write_value[16];
        staging.map_eaxc[l] <= write_value[15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      staging.ant_enable <= '0;
    end else if (write_strobe && (address_q == ADDR_ANT_ENABLE)) begin
      staging.ant_enable <= write_value[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      staging.gain_shift[7:0] <= '0;
    end else if (write_strobe && (address_q == ADDR_GAIN_SHIFT_LO)) begin
      staging.gain_shift[7:0] <= write_value;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      staging.gain_shift[15:8] <= '0;
    end else if (write_strobe && (address_q == ADDR_GAIN_SHIFT_HI)) begin
      staging.gain_shift[15:8] <= write_value;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      staging.prb_first <= '0;
      staging.prb_count <= RESET_PRB_COUNT;
    end else if (write_strobe && (address_q == ADDR_PRB_RANGE)) begin
      staging.prb_first <= write_value[9:0];
      staging.prb_count <= write_value[23:16];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      staging.rx_timeout <= RESET_RX_TIMEOUT;
    end else if (write_strobe && (address_q == ADDR_RX_TIMEOUT)) begin
      staging.rx_timeout <= write_value[15:0];
    end
  end

  // COMMITTED SET
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_committed <= '0;
      cfg_committed.prb_count <= RESET_PRB_COUNT;
      cfg_committed.rx_timeout <= RESET_RX_TIMEOUT;
    end else if (commit) begin
      cfg_committed <= staging;
    end
  end

  // STATUS
  // A hold load in the cycle of a commit still carries the old set, so the commit wins.
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_current <= 1'b0;
    end else if (commit || set_loaded) begin
      hold_current <= !commit;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      status_taken <= 1'b0;
    end else if (commit || (set_taken && hold_current)) begin
      status_taken <= !commit;
    end
  end

  // ERROR COUNTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      errors <= '0;
    end else if (set_taken) begin
      errors <= error_count;
    end
  end

endmodule
