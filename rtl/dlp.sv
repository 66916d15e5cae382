// Downlink U-plane expander and precoder for sixteen antennas.
module dlp
  import dlp_pkg::*;
#(
  parameter int NUM_MAC = 4
) (
  // Core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // Deframer stream
  input  logic [63:0]  s_axis_tdata,
  input  logic [7:0]   s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // IFFT stream
  output logic [255:0] m_axis_tdata,
  output logic [7:0]   m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  // Register ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,

  // Scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESETS
  logic rst;
  logic port_rst;
  logic gates_open;
  logic ring_rst;

  // BRANCH CLOCKS
  logic clk_parse;
  logic clk_join;
  logic clk_write;
  logic clk_expand;
  logic clk_array;
  logic clk_output;
  logic parser_clock_request;
  logic writer_clock_request;
  logic reader_clock_request;
  logic write_clock_request;
  logic expand_clock_request;
  logic array_clock_request;
  logic output_clock_request;

  // CONFIGURATION
  dlp_cfg_t                   cfg_committed;
  dlp_cfg_t                   cfg_latest;
  logic                       cfg_valid;
  dlp_cfg_t                   cfg_slot [2];
  logic                       set_loaded;
  logic                       set_taken;
  logic [NUM_ERRORS-1:0][7:0] error_count;
  logic [NUM_ERRORS-1:0][7:0] ring_error_count;
  logic [NUM_ERRORS-1:0]      parser_error_event;
  logic [NUM_ERRORS-1:0]      writer_error_event;

  // PARSER TO JOIN WRITER
  logic                       parser_tready;
  logic [2:0]                 messages_open;
  logic                       message_done;
  logic                       uw_valid;
  logic                       uw_ready;
  logic                       uw_head;
  logic [63:0]                uw_data;
  logic                       uw_last;
  logic [1:0]                 uw_layer;
  logic                       uw_parity;
  logic [16:0]                uw_symbol_key;
  logic [9:0]                 uw_start_prb;
  logic [7:0]                 uw_num_prb;
  logic [5:0]                 uw_section_row;
  logic [2:0]                 uw_iq_width;

  // TABLE READS
  logic                       st_rd_en;
  logic [6:0]                 st_rd_addr;
  logic [63:0]                st_rd_data;
  logic                       wt_rd_en;
  logic [5:0]                 wt_rd_addr;
  logic [383:0]               wt_rd_data;
  logic                       jb_rd_en;
  logic [7:0]                 jb_rd_addr;
  logic [511:0]               jb_rd_data;

  // HALF HAND-OVER
  logic [1:0]                 half_ready;
  logic                       half_oldest;
  logic [16:0]                half_symbol_key [2];
  logic [1:0]                 half_parity;
  logic [21:0]                run_entry [2][4][8];
  logic [3:0]                 run_count [2][4];
  logic [1:0]                 half_release;

  // READER TO ARRAY
  logic                       win_space;
  logic                       re_issue;
  logic [3:0]                 wt_load;
  logic                       re_valid;
  logic [3:0][11:0]           sym_i;
  logic [3:0][11:0]           sym_q;
  logic [3:0]                 re_active;
  logic [15:0]                re_ant_enable;
  logic [15:0][3:0]           re_gain_shift;
  logic                       re_first;
  logic                       re_last;
  logic [5:0]                 re_symbol_id;
  logic                       array_tvalid;
  logic                       node_out_valid;

  dlp_reset_sync core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst        (rst),
    .gates_open (gates_open),
    .port_rst   (port_rst)
  );

  dlp_reset_sync ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .rst        (ring_rst),
    .gates_open (),
    .port_rst   ()
  );

  // ROOT CLOCK GATES
  // Every branch runs while its reset is asserted, so the synchronous resets take effect.
  dlp_clock_gate parse_gate (
    .clk       (clk),
    .enable    (parser_clock_request || gates_open),
    .scan_en   (scan_en),
    .gated_clk (clk_parse)
  );

  dlp_clock_gate join_gate (
    .clk       (clk),
    .enable    (writer_clock_request || reader_clock_request || gates_open),
    .scan_en   (scan_en),
    .gated_clk (clk_join)
  );

  dlp_clock_gate write_gate (
    .clk       (clk),
    .enable    (write_clock_request || gates_open),
    .scan_en   (scan_en),
    .gated_clk (clk_write)
  );

  dlp_clock_gate expand_gate (
    .clk       (clk),
    .enable    (expand_clock_request || gates_open),
    .scan_en   (scan_en),
    .gated_clk (clk_expand)
  );

  dlp_clock_gate array_gate (
    .clk       (clk),
    .enable    (array_clock_request || gates_open),
    .scan_en   (scan_en),
    .gated_clk (clk_array)
  );

  dlp_clock_gate output_gate (
    .clk       (clk),
    .enable    (output_clock_request || gates_open),
    .scan_en   (scan_en),
    .gated_clk (clk_output)
  );

  // FRONT END
  dlp_parser parser (
    .clk            (clk_parse),
    .port_clk       (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (parser_tready),
    .cfg_latest     (cfg_latest),
    .cfg_valid      (cfg_valid),
    .cfg_slot       (cfg_slot),
    .uw_valid       (uw_valid),
    .uw_ready       (uw_ready),
    .uw_head        (uw_head),
    .uw_data        (uw_data),
    .uw_last        (uw_last),
    .uw_layer       (uw_layer),
    .uw_parity      (uw_parity),
    .uw_symbol_key  (uw_symbol_key),
    .uw_start_prb   (uw_start_prb),
    .uw_num_prb     (uw_num_prb),
    .uw_section_row (uw_section_row),
    .uw_iq_width    (uw_iq_width),
    .messages_open  (messages_open),
    .message_done   (message_done),
    .st_rd_en       (st_rd_en),
    .st_rd_addr     (st_rd_addr),
    .st_rd_data     (st_rd_data),
    .wt_rd_en       (wt_rd_en),
    .wt_rd_addr     (wt_rd_addr),
    .wt_rd_data     (wt_rd_data),
    .error_event    (parser_error_event),
    .clock_request  (parser_clock_request)
  );

  // JOIN BUFFER
  dlp_join_writer join_writer (
    .clk                 (clk_join),
    .clk_write           (clk_write),
    .rst                 (rst),
    .scan_en             (scan_en),
    .uw_valid            (uw_valid),
    .uw_ready            (uw_ready),
    .uw_head             (uw_head),
    .uw_data             (uw_data),
    .uw_last             (uw_last),
    .uw_layer            (uw_layer),
    .uw_parity           (uw_parity),
    .uw_symbol_key       (uw_symbol_key),
    .uw_start_prb        (uw_start_prb),
    .uw_num_prb          (uw_num_prb),
    .uw_section_row      (uw_section_row),
    .uw_iq_width         (uw_iq_width),
    .cfg_slot            (cfg_slot),
    .s_axis_tready_q     (parser_tready),
    .messages_open       (messages_open),
    .message_done        (message_done),
    .jb_rd_en            (jb_rd_en),
    .jb_rd_addr          (jb_rd_addr),
    .jb_rd_data          (jb_rd_data),
    .half_ready          (half_ready),
    .half_oldest         (half_oldest),
    .half_symbol_key     (half_symbol_key),
    .half_parity         (half_parity),
    .run_entry           (run_entry),
    .run_count           (run_count),
    .half_release        (half_release),
    .error_event         (writer_error_event),
    .clock_request       (writer_clock_request),
    .write_clock_request (write_clock_request)
  );

  dlp_join_reader #(
    .NUM_MAC (NUM_MAC)
  ) join_reader (
    .clk                  (clk_join),
    .clk_expand           (clk_expand),
    .rst                  (rst),
    .scan_en              (scan_en),
    .half_ready           (half_ready),
    .half_oldest          (half_oldest),
    .half_symbol_key      (half_symbol_key),
    .half_parity          (half_parity),
    .run_entry            (run_entry),
    .run_count            (run_count),
    .half_release         (half_release),
    .jb_rd_en             (jb_rd_en),
    .jb_rd_addr           (jb_rd_addr),
    .jb_rd_data           (jb_rd_data),
    .st_rd_en             (st_rd_en),
    .st_rd_addr           (st_rd_addr),
    .st_rd_data           (st_rd_data),
    .wt_rd_en             (wt_rd_en),
    .wt_rd_addr           (wt_rd_addr),
    .cfg_slot             (cfg_slot),
    .win_space            (win_space),
    .re_issue             (re_issue),
    .wt_load              (wt_load),
    .re_valid             (re_valid),
    .sym_i                (sym_i),
    .sym_q                (sym_q),
    .re_active            (re_active),
    .re_ant_enable        (re_ant_enable),
    .re_gain_shift        (re_gain_shift),
    .re_first             (re_first),
    .re_last              (re_last),
    .re_symbol_id         (re_symbol_id),
    .clock_request        (reader_clock_request),
    .expand_clock_request (expand_clock_request)
  );

  // PRECODING ARRAY AND OUTPUT
  dlp_array #(
    .NUM_MAC (NUM_MAC)
  ) array (
    .clk_array            (clk_array),
    .clk_output           (clk_output),
    .port_clk             (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .wt_rd_data           (wt_rd_data),
    .wt_load              (wt_load),
    .re_issue             (re_issue),
    .win_space            (win_space),
    .re_valid             (re_valid),
    .sym_i                (sym_i),
    .sym_q                (sym_q),
    .re_active            (re_active),
    .re_ant_enable        (re_ant_enable),
    .re_gain_shift        (re_gain_shift),
    .re_first             (re_first),
    .re_last              (re_last),
    .re_symbol_id         (re_symbol_id),
    .m_axis_tdata         (m_axis_tdata),
    .m_axis_tuser         (m_axis_tuser),
    .m_axis_tlast         (m_axis_tlast),
    .m_axis_tvalid        (array_tvalid),
    .m_axis_tready        (m_axis_tready),
    .clock_request        (array_clock_request),
    .output_clock_request (output_clock_request)
  );

  // ERROR COUNTERS
  dlp_error_counters error_counters (
    .clk          (clk),
    .rst          (rst),
    .parser_event (parser_error_event),
    .writer_event (writer_error_event),
    .error_count  (error_count)
  );

  // CONFIGURATION CROSSING AND RING
  dlp_config_cdc config_cdc (
    .ring_clk         (ring_clk),
    .ring_rst         (ring_rst),
    .cfg_committed    (cfg_committed),
    .set_loaded       (set_loaded),
    .set_taken        (set_taken),
    .ring_error_count (ring_error_count),
    .clk              (clk),
    .rst              (rst),
    .error_count      (error_count),
    .cfg_latest       (cfg_latest),
    .cfg_valid        (cfg_valid)
  );

  dlp_ring_node ring_node (
    .clk            (ring_clk),
    .rst            (ring_rst),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (node_out_valid),
    .cfg_committed  (cfg_committed),
    .set_loaded     (set_loaded),
    .set_taken      (set_taken),
    .error_count    (ring_error_count)
  );

  // PORT QUALIFIERS
  // The resets assert asynchronously, so these gates drop the handshakes in the same instant instead of at
  // the next clock edge.
  assign s_axis_tready = parser_tready && !port_rst;
  assign m_axis_tvalid = array_tvalid && !port_rst;
  assign ring_out_valid = node_out_valid && !ring_rst;

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
