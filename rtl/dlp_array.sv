// Precoding array with its weight slices, output window and output stream.
module dlp_array
  import dlp_pkg::*;
#(
  parameter int NUM_MAC = 4
) (
  input  logic                                clk_array,
  input  logic                                clk_output,
  input  logic                                port_clk,       // free-running, for the stream's port registers
  input  logic                                rst,
  input  logic                                scan_en,
  input  logic [24*NUM_ANTENNAS-1:0]          wt_rd_data,     // antenna a at [24a+23:24a] = {Q, I}
  input  logic [NUM_LAYERS-1:0]               wt_load,
  input  logic                                re_issue,
  output logic                                win_space,
  input  logic                                re_valid,
  input  logic [NUM_LAYERS-1:0][11:0]         sym_i,
  input  logic [NUM_LAYERS-1:0][11:0]         sym_q,
  input  logic [NUM_LAYERS-1:0]               re_active,
  input  logic [NUM_ANTENNAS-1:0]             re_ant_enable,
  input  logic [NUM_ANTENNAS-1:0][3:0]        re_gain_shift,
  input  logic                                re_first,
  input  logic                                re_last,
  input  logic [5:0]                          re_symbol_id,
  output logic [255:0]                        m_axis_tdata,
  output logic [7:0]                          m_axis_tuser,
  output logic                                m_axis_tlast,
  output logic                                m_axis_tvalid,
  input  logic                                m_axis_tready,
  output logic                                clock_request,
  output logic                                output_clock_request
);

  localparam int STEPS = 64 / NUM_MAC;
  localparam int GROUPS = 16 / NUM_MAC;
  localparam int GROUP_BITS = $clog2(GROUPS);

  // Other lane counts split output-window words between groups
  if (NUM_MAC != 4 && NUM_MAC != 8) begin : g_reject
    dlp_num_mac_must_be_4_or_8 u_reject ();
  end

  // Leaf clock gates come from register enables, so the array has no use for scan_en
  logic unused_scan_en;

  assign unused_scan_en = scan_en;

  // CONTROL

  logic [STEPS-1:0]        step;
  logic [23:0]             symbol;
  logic [NUM_MAC-1:0]      operand_enable;
  logic                    operand_first;
  logic                    group_load;
  logic [NUM_MAC-1:0][3:0] group_shift;
  logic [NUM_MAC-1:0]      group_zero;
  logic                    shift_enable;
  logic                    round_enable;
  logic                    write_enable;
  logic [GROUP_BITS-1:0]   write_group;
  logic [6:0]              write_slot;
  logic                    write_done;
  logic                    array_busy;

  dlp_array_control #(
    .NUM_MAC(NUM_MAC)
  ) u_control (
    .clk             (clk_array),
    .rst             (rst),
    .re_valid        (re_valid),
    .sym_i           (sym_i),
    .sym_q           (sym_q),
    .re_active       (re_active),
    .re_ant_enable   (re_ant_enable),
    .re_gain_shift   (re_gain_shift),
    .step            (step),
    .symbol          (symbol),
    .operand_enable  (operand_enable),
    .operand_first   (operand_first),
    .group_load      (group_load),
    .group_shift     (group_shift),
    .group_zero      (group_zero),
    .shift_enable    (shift_enable),
    .round_enable    (round_enable),
    .write_enable    (write_enable),
    .write_group     (write_group),
    .write_slot      (write_slot),
    .write_done      (write_done),
    .busy            (array_busy)
  );

  assign clock_request = re_valid | (|wt_load) | array_busy;

  // LANES

  // Lane m serves antennas m, m + NUM_MAC and so on, one per group
  logic [NUM_MAC-1:0][31:0] result;

  for (genvar m = 0; m < NUM_MAC; m++) begin : g_lane
    logic [GROUPS-1:0][23:0] lane_weights;
    logic [23:0]             weight;

    for (genvar g = 0; g < GROUPS; g++) begin : g_antenna
      assign lane_weights[g] = wt_rd_data[24*(NUM_MAC*g+m)+:24];
    end

    dlp_weight_slice #(
      .GROUPS(GROUPS)
    ) u_slice (
      .clk      (clk_array),
      .load     (wt_load),
      .load_data(lane_weights),
      .step     (step),
      .weight   (weight)
    );

    dlp_mac u_mac (
      .clk             (clk_array),
      .rst             (rst),
      .operand_enable  (operand_enable[m]),
      .symbol          (symbol),
      .weight          (weight),
      .operand_first   (operand_first),
      .group_load      (group_load),
      .group_shift     (group_shift[m]),
      .group_zero      (group_zero[m]),
      .shift_enable    (shift_enable),
      .round_enable    (round_enable),
      .result          (result[m])
    );
  end

  // OUTPUT WINDOW

  // Four lanes fill one macro word per group and alternate between the macros.
  // Eight lanes fill a word in each macro at once.
  logic [1:0]   window_write;
  logic [7:0]   window_address;
  logic [127:0] window_data_a;
  logic [127:0] window_data_b;

  if (NUM_MAC == 4) begin : g_four_lanes
    assign window_write = {write_enable & write_group[0], write_enable & ~write_group[0]};
    assign window_address = {write_group[1], write_slot};
    assign window_data_a = result;
    assign window_data_b = result;
  end else begin : g_eight_lanes
    assign window_write = {2{write_enable}};
    assign window_address = {write_group[0], write_slot};
    assign window_data_a = result[3:0];
    assign window_data_b = result[NUM_MAC-1:4];
  end

  logic         read_request;
  logic [7:0]   read_address;
  logic         read_grant;
  logic [255:0] read_data;

  dlp_output_window u_window (
    .clk          (clk_output),
    .write_enable (window_write),
    .write_address(window_address),
    .write_data_a (window_data_a),
    .write_data_b (window_data_b),
    .read_request (read_request),
    .read_address (read_address),
    .read_grant   (read_grant),
    .read_data    (read_data)
  );

  // OUTPUT STREAM

  dlp_egress u_egress (
    .clk          (clk_output),
    .port_clk     (port_clk),
    .rst          (rst),
    .re_issue     (re_issue),
    .re_valid     (re_valid),
    .re_first     (re_first),
    .re_last      (re_last),
    .re_symbol_id (re_symbol_id),
    .write_done   (write_done),
    .read_request (read_request),
    .read_address (read_address),
    .read_grant   (read_grant),
    .read_data    (read_data),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tuser (m_axis_tuser),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .win_space    (win_space),
    .clock_request(output_clock_request)
  );

  // CHECKS

  // The first result is written at edge 14 after the join read, inside the budget of 15.
  // The check looks back from the write, so a core reset between read and write cannot fail it.
  logic first_write;

  assign first_write = write_enable & (write_group == '0);

  // verilator lint_off TICKCOUNT
  first_result_in_time: assert property (@(posedge clk_output) disable iff (rst) !first_write || $past(re_issue, 14) || $past(re_issue, 15));
  // verilator lint_on TICKCOUNT

endmodule
