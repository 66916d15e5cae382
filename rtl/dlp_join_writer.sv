// Join writer: stores U-plane sections into the per-layer join buffer and hands closed symbols to the reader.
module dlp_join_writer
  import dlp_pkg::*;
(
  input  logic              clk,
  input  logic              clk_write,           // from the write gate
  input  logic              rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic              scan_en,             // no clock gate is instantiated here
  /* verilator lint_on UNUSEDSIGNAL */

  // U-PLANE SECTIONS FROM THE PARSER
  input  logic              uw_valid,
  output logic              uw_ready,
  input  logic              uw_head,
  input  logic [63:0]       uw_data,
  input  logic              uw_last,
  input  logic [1:0]        uw_layer,
  input  logic              uw_parity,
  input  logic [16:0]       uw_symbol_key,
  input  logic [9:0]        uw_start_prb,
  input  logic [7:0]        uw_num_prb,
  input  logic [5:0]        uw_section_row,
  input  logic [2:0]        uw_iq_width,

  // CONFIGURATION
  /* verilator lint_off UNUSEDSIGNAL */
  input  dlp_cfg_t          cfg_slot [2],        // map, PRB range and time-out are used here
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              s_axis_tready_q,
  input  logic [2:0]        messages_open,
  input  logic              message_done,

  // JOIN-BUFFER READ PORT
  input  logic              jb_rd_en,
  input  logic [7:0]        jb_rd_addr,
  output logic [511:0]      jb_rd_data,

  // HALF HAND-OVER
  output logic [1:0]        half_ready,
  output logic              half_oldest,
  output logic [16:0]       half_symbol_key [2],
  output logic [1:0]        half_parity,
  output logic [21:0]       run_entry [2][4][8],
  output logic [3:0]        run_count [2][4],
  input  logic [1:0]        half_release,

  output logic [7:0]        error_event,
  output logic              clock_request,
  output logic              write_clock_request
);

  typedef enum logic [2:0] {
    SEC_IDLE,
    SEC_LOOKUP,
    SEC_SELECT,
    SEC_CHECK,
    SEC_PAYLOAD,
    SEC_RESULT,
    SEC_APPEND
  } section_state_t;

  section_state_t state_q;

  // section header
  logic [1:0]  sec_layer_q;
  logic        sec_parity_q;
  logic [16:0] sec_key_q;
  logic [9:0]  sec_start_q;
  logic [7:0]  sec_num_q;
  logic [5:0]  sec_row_q;
  logic [2:0]  sec_width_q;
  logic        sec_empty_q;          // header arrived with uw_last, no payload

  // header checks
  logic        start_ok_q;           // startPrbu >= prbFirst
  logic [7:0]  rel_q;                // startPrbu - prbFirst, valid when in range
  logic [10:0] end_abs_q;
  logic [10:0] limit_abs_q;
  logic [1:0]  key_match_q;
  logic        half_ok_q;
  logic        sel_half_q;
  logic        range_ok_q;
  logic [10:0] base_q;
  logic        accept_q;
  logic        first_new_word_q;

  // section end
  logic [7:0]  prb_q;
  logic [7:0]  new_position_q;
  logic        advance_q;
  logic        append_q;

  logic        last_valid_q;
  logic [16:0] last_key_q;
  logic        oldest_q;
  logic        oldest_d;
  logic [7:0]  error_q;
  logic [7:0]  error_d;

  /* verilator lint_off UNUSEDSIGNAL */
  dlp_cfg_t    sec_cfg;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        head_take;
  logic        select_cycle;
  logic        check_cycle;
  logic        result_cycle;
  logic        close_hold;
  logic [1:0]  hit;
  logic        hit_any;
  logic        hit_fill;
  logic        last_hit;
  logic        free_any;
  logic        open_now;
  logic        select_half;
  logic [1:0]  open_half;
  logic [10:0] base_d;
  logic [7:0]  position_sel;
  logic        list_full;
  logic        order_ok;
  logic        accept_d;
  logic        first_new_word_d;
  logic        truncated_d;
  logic [7:0]  prb_d;
  logic [21:0] append_entry;
  logic [1:0]  release_take;
  logic        release_newer;

  // unpacker
  logic        unpack_start;
  logic        beat_valid;
  logic        beat_ready;
  logic        re_valid;
  logic [7:0]  re_data;
  logic [10:0] re_slot;
  logic        re_new_word;
  logic        re_stall;
  logic        re_store;
  logic        unpack_done;
  logic        unpack_truncated;
  logic [7:0]  unpack_prb;

  // lanes
  logic [3:0]            lane_valid;
  logic [3:0]            lane_stall;
  logic [1:0]            lane_dirty [4];
  logic [13:0]           lane_word_index [4];
  logic [3:0]            buffer_busy;
  logic [1:0]            lane_pending [4];
  logic [3:0]            lane_flush_wanted;
  logic [1:0]            dirty_sel;
  logic [13:0]           word_index_sel;
  logic [6:0]            open_word_index;

  // halves
  logic [1:0]            half_free;
  logic [1:0]            half_filling;
  logic [1:0]            half_flushing;
  logic [31:0]           half_position [2];
  logic [31:0]           position_half;
  logic [15:0]           half_run_count [2];
  logic [15:0]           count_half;
  logic [703:0]          half_run_entry [2];
  logic [3:0]            half_complete [2];
  logic [1:0]            flush_pending;
  logic [1:0]            timeout_close;
  logic [1:0]            timeout_hold;

  // SECTION SEQUENCE
  // Header checks take three cycles: range sums and key compares, half
  // selection and range result, then the layer's position and run list.
  assign head_take = uw_ready && uw_valid && uw_head && (state_q == SEC_IDLE);
  assign select_cycle = (state_q == SEC_SELECT);
  assign check_cycle = (state_q == SEC_CHECK);
  assign result_cycle = (state_q == SEC_RESULT);

  always_ff @(posedge clk) begin
    if (rst)
      state_q <= SEC_IDLE;
    else begin
      case (state_q)
        SEC_IDLE: begin
          if (head_take)
            state_q <= SEC_LOOKUP;
        end
        SEC_LOOKUP: begin
          state_q <= SEC_SELECT;
        end
        SEC_SELECT: begin
          state_q <= SEC_CHECK;
        end
        SEC_CHECK: begin
          if (sec_empty_q)
            state_q <= SEC_RESULT;
          else
            state_q <= SEC_PAYLOAD;
        end
        SEC_PAYLOAD: begin
          if (unpack_done)
            state_q <= SEC_RESULT;
        end
        SEC_RESULT: begin
          state_q <= SEC_APPEND;
        end
        default: begin
          state_q <= SEC_IDLE;
        end
      endcase
    end
  end

  // Between sections a stray payload beat is taken and dropped. Nothing is
  // taken during reset.
  assign uw_ready = !rst && ((state_q == SEC_IDLE) || ((state_q == SEC_PAYLOAD) && beat_ready));

  // HEADER CAPTURE
  always_ff @(posedge clk) begin
    if (head_take) begin
      sec_layer_q <= uw_layer;
      sec_parity_q <= uw_parity;
      sec_key_q <= uw_symbol_key;
      sec_start_q <= uw_start_prb;
      sec_num_q <= uw_num_prb;
      sec_row_q <= uw_section_row;
      sec_width_q <= uw_iq_width;
      sec_empty_q <= uw_last;
    end
  end

  // LOOKUP
  assign sec_cfg = cfg_slot[sec_parity_q];

  always_ff @(posedge clk) begin
    if (state_q == SEC_LOOKUP) begin
      start_ok_q <= (sec_start_q >= sec_cfg.prb_first);
      rel_q <= sec_start_q[7:0] - sec_cfg.prb_first[7:0];
      end_abs_q <= {1'b0, sec_start_q} + {3'b000, sec_num_q};
      limit_abs_q <= {1'b0, sec_cfg.prb_first} + {3'b000, sec_cfg.prb_count};
      key_match_q[0] <= (half_symbol_key[0] == sec_key_q);
      key_match_q[1] <= (half_symbol_key[1] == sec_key_q);
    end
  end

  // HALF SELECTION
  // A filling half with the key takes the section. A closed one, or the key
  // of the half last released, drops it. Otherwise a free half opens.
  assign hit = key_match_q & ~half_free;
  assign hit_any = (hit != 2'b00);
  assign hit_fill = ((hit & half_filling) != 2'b00);
  assign last_hit = last_valid_q && (last_key_q == sec_key_q);
  assign free_any = (half_free != 2'b00);
  assign open_now = select_cycle && !hit_any && !last_hit && free_any;
  assign select_half = hit_any ? hit[1] : !half_free[0];
  assign open_half[0] = open_now && !select_half;
  assign open_half[1] = open_now && select_half;
  assign base_d = {rel_q, 3'b000} + {1'b0, rel_q, 2'b00};

  always_ff @(posedge clk) begin
    if (select_cycle) begin
      half_ok_q <= hit_any ? hit_fill : (!last_hit && free_any);
      sel_half_q <= select_half;
      range_ok_q <= start_ok_q && (end_abs_q <= limit_abs_q);
      base_q <= base_d;
    end
  end

  // POSITION AND RUN-LIST CHECK
  assign position_half = sel_half_q ? half_position[1] : half_position[0];
  assign count_half = sel_half_q ? half_run_count[1] : half_run_count[0];
  assign position_sel = position_half[{sec_layer_q, 3'b000} +: 8];
  assign list_full = count_half[{sec_layer_q, 2'b11}];
  assign order_ok = (rel_q >= position_sel) && !list_full;
  assign accept_d = half_ok_q && range_ok_q && order_ok;

  assign dirty_sel = lane_dirty[sec_layer_q];
  assign word_index_sel = lane_word_index[sec_layer_q];
  assign open_word_index = sel_half_q ? word_index_sel[13:7] : word_index_sel[6:0];
  assign first_new_word_d = dirty_sel[sel_half_q] && (open_word_index != base_q[10:4]);

  always_ff @(posedge clk) begin
    if (rst)
      accept_q <= 1'b0;
    else if (check_cycle)
      accept_q <= accept_d;
  end

  always_ff @(posedge clk) begin
    if (check_cycle)
      first_new_word_q <= first_new_word_d;
  end

  // UNPACK AND STORE
  assign unpack_start = check_cycle && !sec_empty_q;
  assign beat_valid = uw_valid && (state_q == SEC_PAYLOAD);

  dlp_join_unpack u_unpack (
    .clk            (clk),
    .rst            (rst),
    .start          (unpack_start),
    .iq_width       (sec_width_q),
    .num_prb        (sec_num_q),
    .first_slot     (base_q),
    .first_new_word (first_new_word_q),
    .beat_valid     (beat_valid),
    .beat_ready     (beat_ready),
    .beat_data      (uw_data),
    .beat_last      (uw_last),
    .re_valid       (re_valid),
    .re_data        (re_data),
    .re_slot        (re_slot),
    .re_new_word    (re_new_word),
    .re_stall       (re_stall),
    .done           (unpack_done),
    .truncated      (unpack_truncated),
    .prb_received   (unpack_prb)
  );

  // REs of a dropped section are counted and discarded.
  assign re_store = re_valid && accept_q;
  assign re_stall = (lane_stall != 4'h0);

  // SECTION END
  assign truncated_d = sec_empty_q || unpack_truncated;
  assign prb_d = sec_empty_q ? 8'd0 : unpack_prb;

  always_ff @(posedge clk) begin
    if (result_cycle) begin
      prb_q <= prb_d;
      new_position_q <= rel_q + sec_num_q;
    end
  end

  // A truncated section still moves the position to its declared end. Its
  // unkept REs may already sit in a later word, and the open word never
  // steps back to an earlier one.
  always_ff @(posedge clk) begin
    if (rst)
      advance_q <= 1'b0;
    else if (result_cycle)
      advance_q <= accept_q;
    else
      advance_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      append_q <= 1'b0;
    else if (result_cycle)
      append_q <= accept_q && (prb_d != 8'd0);
    else
      append_q <= 1'b0;
  end

  assign append_entry = {rel_q, prb_q, sec_row_q};

  // LANES
  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic [1:0] flush_request;

    assign lane_valid[l] = re_store && (sec_layer_q == 2'(l));
    assign flush_request[0] = half_flushing[0] || (half_filling[0] && half_complete[0][l]);
    assign flush_request[1] = half_flushing[1] || (half_filling[1] && half_complete[1][l]);

    dlp_join_lane u_lane (
      .clk            (clk),
      .clk_write      (clk_write),
      .rst            (rst),
      .store_valid    (lane_valid[l]),
      .store_stall    (lane_stall[l]),
      .store_half     (sel_half_q),
      .store_slot     (re_slot),
      .store_data     (re_data),
      .store_new_word (re_new_word),
      .flush_request  (flush_request),
      .read_enable    (jb_rd_en),
      .read_address   (jb_rd_addr),
      .read_data      (jb_rd_data[128 * l +: 128]),
      .dirty          (lane_dirty[l]),
      .word_index     (lane_word_index[l]),
      .buffer_busy    (buffer_busy[l]),
      .pending        (lane_pending[l]),
      .flush_wanted   (lane_flush_wanted[l])
    );
  end

  // HALVES
  // Closes wait while a section is between half selection and its append,
  // so a section never loses its half and a completing append is seen by the
  // next section's selection.
  assign close_hold = (state_q != SEC_IDLE) && (state_q != SEC_LOOKUP);
  assign timeout_hold = {timeout_close[0], 1'b0};

  for (genvar h = 0; h < 2; h++) begin : g_half
    /* verilator lint_off UNUSEDSIGNAL */
    dlp_cfg_t half_cfg;
    /* verilator lint_on UNUSEDSIGNAL */

    assign half_cfg = cfg_slot[half_parity[h]];
    assign flush_pending[h] = lane_pending[0][h] || lane_pending[1][h] || lane_pending[2][h] || lane_pending[3][h];

    dlp_join_half u_half (
      .clk             (clk),
      .clk_write       (clk_write),
      .rst             (rst),
      .open            (open_half[h]),
      .open_key        (sec_key_q),
      .open_parity     (sec_parity_q),
      .open_timeout    (sec_cfg.rx_timeout),
      .advance         (advance_q && (sel_half_q == 1'(h))),
      .append          (append_q && (sel_half_q == 1'(h))),
      .append_layer    (sec_layer_q),
      .append_entry    (append_entry),
      .append_position (new_position_q),
      .map_valid       (half_cfg.map_valid),
      .prb_count       (half_cfg.prb_count),
      .tready_q        (s_axis_tready_q),
      .messages_open   (messages_open),
      .message_done    (message_done),
      .close_hold      (close_hold),
      .timeout_hold    (timeout_hold[h]),
      .flush_pending   (flush_pending[h]),
      .release_half    (half_release[h]),
      .free            (half_free[h]),
      .filling         (half_filling[h]),
      .flushing        (half_flushing[h]),
      .ready           (half_ready[h]),
      .symbol_key      (half_symbol_key[h]),
      .parity          (half_parity[h]),
      .position        (half_position[h]),
      .complete        (half_complete[h]),
      .run_entry       (half_run_entry[h]),
      .run_count       (half_run_count[h]),
      .timeout_close   (timeout_close[h])
    );
  end

  for (genvar h = 0; h < 2; h++) begin : g_run
    for (genvar l = 0; l < 4; l++) begin : g_layer
      assign run_count[h][l] = half_run_count[h][4 * l +: 4];
      for (genvar e = 0; e < 8; e++) begin : g_entry
        assign run_entry[h][l][e] = half_run_entry[h][22 * (8 * l + e) +: 22];
      end
    end
  end

  // LAST RELEASED SYMBOL
  assign release_take = half_release & half_ready;
  assign release_newer = release_take[!oldest_q];

  always_ff @(posedge clk) begin
    if (rst)
      last_valid_q <= 1'b0;
    else if (release_take != 2'b00)
      last_valid_q <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      last_key_q <= '0;
    else if (release_newer)
      last_key_q <= half_symbol_key[!oldest_q];
    else if (release_take != 2'b00)
      last_key_q <= half_symbol_key[oldest_q];
  end

  // OPENING ORDER
  always_comb begin
    oldest_d = oldest_q;
    if (release_take[oldest_q])
      oldest_d = !oldest_q;
    if (open_half[0] && (half_free[1] || release_take[1]))
      oldest_d = 1'b0;
    if (open_half[1] && (half_free[0] || release_take[0]))
      oldest_d = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      oldest_q <= 1'b0;
    else if ((release_take != 2'b00) || open_now)
      oldest_q <= oldest_d;
  end

  assign half_oldest = oldest_q;

  // ERROR EVENTS
  always_comb begin
    error_d = '0;
    error_d[ERR_NO_HALF] = check_cycle && !half_ok_q;
    error_d[ERR_MALFORMED] = (check_cycle && half_ok_q && !range_ok_q) || (result_cycle && truncated_d);
    error_d[ERR_ORDER] = check_cycle && half_ok_q && range_ok_q && !order_ok;
    error_d[ERR_TIMEOUT] = (timeout_close != 2'b00);
  end

  always_ff @(posedge clk) begin
    if (rst)
      error_q <= '0;
    else if ((error_d != '0) || (error_q != '0))
      error_q <= error_d;
  end

  assign error_event = error_q;

  // CLOCK REQUEST
  assign clock_request = rst || uw_valid || jb_rd_en || (state_q != SEC_IDLE) || (half_free != 2'b11) || (buffer_busy != 4'h0) || (error_q != '0);

  // The open words, the write buffers and the run lists change only during a section or a
  // flush, so their clock runs only then. The reset opens every root gate.
  assign write_clock_request = (state_q != SEC_IDLE) || (lane_flush_wanted != 4'h0);

  // CHECKS
  store_inside_section : assert property (@(posedge clk) disable iff (rst) (re_valid || append_q) |-> (state_q != SEC_IDLE));
  head_after_last_beat : assert property (@(posedge clk) disable iff (rst) !(uw_valid && uw_head && (state_q == SEC_PAYLOAD) && beat_ready));

endmodule
