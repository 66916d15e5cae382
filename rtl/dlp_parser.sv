// Section parser: decodes C-plane and U-plane messages from the deframer stream.
module dlp_parser
  import dlp_pkg::*;
(
  input  logic           clk,
  input  logic           port_clk,         // free-running, for the stream's port registers
  input  logic           rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic           scan_en,          // no clock gate is instantiated here
  /* verilator lint_on UNUSEDSIGNAL */

  // Deframer stream
  input  logic [63:0]    s_axis_tdata,
  input  logic [7:0]     s_axis_tkeep,
  input  logic           s_axis_tlast,
  input  logic           s_axis_tvalid,
  output logic           s_axis_tready,

  // Configuration
  input  dlp_cfg_t       cfg_latest,
  input  logic           cfg_valid,
  output dlp_cfg_t       cfg_slot [2],

  // U-plane sections to the join writer
  output logic           uw_valid,
  input  logic           uw_ready,
  output logic           uw_head,
  output logic [63:0]    uw_data,
  output logic           uw_last,
  output logic [1:0]     uw_layer,
  output logic           uw_parity,
  output logic [16:0]    uw_symbol_key,
  output logic [9:0]     uw_start_prb,
  output logic [7:0]     uw_num_prb,
  output logic [5:0]     uw_section_row,
  output logic [2:0]     uw_iq_width,

  // Messages in reception, for the join writer's time-out closes
  output logic [2:0]     messages_open,
  output logic           message_done,

  // Table reads of the join reader
  input  logic           st_rd_en,
  input  logic [6:0]     st_rd_addr,
  output logic [63:0]    st_rd_data,
  input  logic           wt_rd_en,
  input  logic [5:0]     wt_rd_addr,
  output logic [383:0]   wt_rd_data,

  output logic [NUM_ERRORS-1:0] error_event,
  output logic           clock_request
);

  typedef enum logic [4:0] {
    IDLE,                 // waiting for beat 0
    COMMON,               // waiting for beat 1
    CHECK,
    SLOT,
    MAP,
    LAYER,
    SECTION_NEXT,
    SECTION,
    SECTION_COMPARE,
    SECTION_ENCODE,
    SECTION_CHECK,
    EXTENSION,
    EXTENSION_ACT,
    WEIGHTS,
    BEAM,
    BEAM_WAIT,
    SKIP,
    EXTENSION_END,
    SECTION_WRITE,
    U_SECTION,
    U_COMPARE,
    U_ENCODE,
    U_CHECK,
    U_LENGTH,
    U_HEADER,
    U_PAYLOAD,
    DROP                  // discarding up to tlast
  } state_t;

  localparam logic [7:0] MESSAGE_IQ_DATA = 8'd0;
  localparam logic [7:0] MESSAGE_CONTROL = 8'd2;
  localparam logic [6:0] EXTENSION_WEIGHTS = 7'd1;
  localparam logic [6:0] EXTENSION_SCALER = 7'd4;
  localparam logic [7:0] WEIGHTS_LENGTH = 8'd10;
  localparam logic [7:0] WEIGHTS_COMPRESSION = 8'h81;
  localparam logic [14:0] DEFAULT_SCALER = 15'h07ff;

  // Port registers
  logic         port_valid;
  logic [63:0]  port_data;
  logic [7:0]   port_keep;
  logic         port_last;
  logic         accept;
  logic [63:0]  push_data;

  // Beat buffer
  logic [1:0]   entry_valid;
  logic [63:0]  entry_data [2];
  logic [1:0]   entry_last;
  logic         head_valid;
  logic [63:0]  head;
  logic         head_last;
  logic         pop;
  logic [1:0]   after_pop;
  logic [1:0]   occupancy_next;
  logic         ready_next;

  // Reception
  logic         port_inside;          // the last beat through the port register had no tlast
  logic         port_first;
  logic [2:0]   messages_q;

  // Message
  state_t       state;
  state_t       state_next;
  logic         message_ended;        // the last beat taken had tlast
  logic         control_plane;
  logic         header_bad;
  logic [15:0]  eaxc;
  logic [7:0]   frame;
  logic [3:0]   subframe;
  logic         parity;
  logic [3:0]   symbol;
  logic [7:0]   sections_left;
  logic [2:0]   iq_width;
  logic [1:0]   layer;
  logic [12:0]  slot_key;

  // Section
  logic [11:0]  section_id;
  logic [9:0]   start_prb;
  logic [7:0]   num_prb;
  logic         prb_zero;
  logic         extension_follows;
  logic [14:0]  beam_id;
  logic         section_drop;
  logic         csf;
  logic [14:0]  scaler;

  // Extension
  logic         extension_more;
  logic         extension_weights;
  logic         extension_scaler;
  logic         weights_rejected;     // type 1 with another length or compression header
  logic         length_zero;
  logic [8:0]   words_left;           // 4-byte words after the current beat, may go negative
  logic         words_remain;
  logic         words_beyond_beat;
  logic         upper_pair;
  logic [3:0]   exponent;
  logic [2:0]   weight_pair;          // antenna pair of the next expansion

  // U-plane payload
  logic [11:0]  payload_bytes;
  logic [8:0]   payload_beats;
  logic         payload_one;          // the next payload beat is the last one
  logic [11:0]  bytes_first;
  logic [11:0]  bytes_second;

  // Row searches and writes
  logic         header_compare;
  logic         section_compare;
  logic         section_encode;
  logic         section_found;
  logic [5:0]   section_found_row;
  logic [1:0]   section_found_width;
  logic         section_full;
  logic         section_store;
  logic [5:0]   section_store_row;
  logic         rows_clear;
  logic         beam_compare;
  logic         beam_encode;
  logic         beam_found;
  logic [4:0]   beam_found_row;
  logic         beam_full;
  logic         beam_store;
  logic [4:0]   beam_store_row;
  logic         slot_compare;
  logic         slot_new;
  logic         slot_copy;
  logic         eaxc_compare;
  logic [3:0]   layer_hit;
  logic         weight_expand;
  logic         weight_pending;
  logic         table_pending;
  logic [6:0]   table_address;
  logic [25:0]  table_data;
  logic         table_enable;
  logic         table_write;
  logic [6:0]   table_macro_address;

  logic [NUM_ERRORS-1:0] event_next;

  // PORT REGISTERS
  // The port registers and tready run on the free clock, so that the input's valid reaches only
  // flops and never the enable of the unit's clock gate, which sees an early clock at the tree's root.
  assign accept = s_axis_tvalid && s_axis_tready;

  always_ff @(posedge port_clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else if (accept || port_valid) begin
      port_valid <= accept;
    end
  end

  always_ff @(posedge port_clk) begin
    if (accept) begin
      port_data <= s_axis_tdata;
      port_keep <= s_axis_tkeep;
      port_last <= s_axis_tlast;
    end
  end

  // Bytes past tkeep read as zero padding
  for (genvar k = 0; k < 8; k++) begin : g_keep
    assign push_data[8*k +: 8] = port_keep[k] ? port_data[8*k +: 8] : 8'd0;
  end

  // BEAT BUFFER
  // tready comes from a flop and a taken beat spends a cycle in the port register, so ready is
  // granted for the next cycle only while the buffer keeps an entry free after the beat in flight.
  assign head_valid = entry_valid[0];
  assign head = entry_data[0];
  assign head_last = entry_last[0];

  assign after_pop = {1'b0, entry_valid[0]} + {1'b0, entry_valid[1]} - {1'b0, pop};
  assign occupancy_next = after_pop + {1'b0, port_valid};
  assign ready_next = cfg_valid && ({1'b0, occupancy_next} + {2'b0, accept}) < 3'd2;

  always_ff @(posedge port_clk) begin
    if (rst) begin
      s_axis_tready <= 1'b0;
    end else if (ready_next != s_axis_tready) begin
      s_axis_tready <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else if (pop || port_valid) begin
      entry_valid <= {occupancy_next == 2'd2, occupancy_next != 2'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (pop && entry_valid[1]) begin
      entry_data[0] <= entry_data[1];
      entry_last[0] <= entry_last[1];
    end else if (port_valid && after_pop == 2'd0) begin
      entry_data[0] <= push_data;
      entry_last[0] <= port_last;
    end
  end

  always_ff @(posedge clk) begin
    if (port_valid && after_pop == 2'd1) begin
      entry_data[1] <= push_data;
      entry_last[1] <= port_last;
    end
  end

  // MESSAGES IN RECEPTION
  // A message counts from its first beat in the port register until the parser returns to IDLE after it.
  // Up to four are open at once: one in the port register, two in the buffer and one being parsed.
  assign port_first = port_valid && !port_inside;
  assign message_done = state != IDLE && state_next == IDLE;
  assign messages_open = messages_q + {2'd0, port_first};

  always_ff @(posedge clk) begin
    if (rst) begin
      port_inside <= 1'b0;
    end else if (port_valid) begin
      port_inside <= !port_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      messages_q <= '0;
    end else if (port_first || message_done) begin
      messages_q <= messages_open - {2'd0, message_done};
    end
  end

  // STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      message_ended <= 1'b0;
    end else if (pop) begin
      message_ended <= head_last;
    end
  end

  always_comb begin
    state_next = state;
    pop = 1'b0;
    event_next = '0;
    header_compare = 1'b0;
    slot_compare = 1'b0;
    slot_copy = 1'b0;
    rows_clear = 1'b0;
    eaxc_compare = 1'b0;
    section_compare = 1'b0;
    section_encode = 1'b0;
    beam_compare = 1'b0;
    beam_encode = 1'b0;
    section_store = 1'b0;
    beam_store = 1'b0;
    weight_expand = 1'b0;
    case (state)

      // MESSAGE HEADER
      IDLE: begin
        if (head_valid) begin
          pop = 1'b1;
          state_next = COMMON;
        end
      end

      COMMON: begin
        if (message_ended) begin
          event_next[ERR_UNKNOWN_MSG] = 1'b1;
          state_next = IDLE;
        end else if (head_valid) begin
          pop = 1'b1;
          header_compare = 1'b1;
          state_next = CHECK;
        end
      end

      CHECK: begin
        if (header_bad) begin
          event_next[ERR_UNKNOWN_MSG] = 1'b1;
          state_next = DROP;
        end else begin
          slot_compare = 1'b1;
          state_next = SLOT;
        end
      end

      SLOT: begin
        if (slot_new && !control_plane) begin
          event_next[ERR_NO_SECTION] = 1'b1;
          state_next = DROP;
        end else begin
          slot_copy = slot_new;
          rows_clear = slot_new;
          state_next = MAP;
        end
      end

      MAP: begin
        eaxc_compare = 1'b1;
        state_next = LAYER;
      end

      LAYER: begin
        if (layer_hit == 4'd0) begin
          event_next[ERR_UNKNOWN_EAXC] = 1'b1;
          state_next = DROP;
        end else if (control_plane) begin
          state_next = SECTION_NEXT;
        end else begin
          state_next = U_SECTION;
        end
      end

      // C-PLANE SECTIONS
      SECTION_NEXT: begin
        if (sections_left == 8'd0 && message_ended) begin
          state_next = IDLE;
        end else if (sections_left == 8'd0) begin
          state_next = DROP;
        end else if (message_ended) begin
          event_next[ERR_MALFORMED] = 1'b1;
          state_next = IDLE;
        end else begin
          state_next = SECTION;
        end
      end

      SECTION: begin
        if (head_valid) begin
          pop = 1'b1;
          state_next = SECTION_COMPARE;
        end
      end

      SECTION_COMPARE: begin
        section_compare = 1'b1;
        beam_compare = 1'b1;
        state_next = SECTION_ENCODE;
      end

      SECTION_ENCODE: begin
        section_encode = 1'b1;
        beam_encode = 1'b1;
        state_next = SECTION_CHECK;
      end

      SECTION_CHECK: begin
        if (extension_follows) begin
          state_next = EXTENSION;
        end else begin
          state_next = SECTION_WRITE;
        end
      end

      // EXTENSIONS
      EXTENSION: begin
        if (message_ended) begin
          event_next[ERR_MALFORMED] = 1'b1;
          state_next = IDLE;
        end else if (head_valid) begin
          state_next = EXTENSION_ACT;
        end
      end

      EXTENSION_ACT: begin
        pop = 1'b1;
        if (length_zero) begin
          event_next[ERR_MALFORMED] = 1'b1;
          state_next = DROP;
        end else if (extension_weights) begin
          weight_expand = 1'b1;
          state_next = WEIGHTS;
        end else begin
          event_next[ERR_MALFORMED] = weights_rejected;
          if (words_remain) begin
            state_next = SKIP;
          end else begin
            state_next = EXTENSION_END;
          end
        end
      end

      // A beat carries two antenna pairs and is taken after the upper one. Pair 7 ends the extension.
      WEIGHTS: begin
        if (message_ended) begin
          event_next[ERR_MALFORMED] = 1'b1;
          state_next = IDLE;
        end else if (head_valid) begin
          pop = upper_pair || weight_pair == 3'd7;
          weight_expand = 1'b1;
          if (weight_pair == 3'd7) begin
            state_next = BEAM;
          end
        end
      end

      BEAM: begin
        if (section_drop) begin
          state_next = EXTENSION_END;
        end else if (!beam_found && beam_full) begin
          event_next[ERR_TABLE_FULL] = 1'b1;
          state_next = EXTENSION_END;
        end else begin
          beam_store = 1'b1;
          state_next = BEAM_WAIT;
        end
      end

      BEAM_WAIT: begin
        if (!weight_pending) begin
          state_next = EXTENSION_END;
        end
      end

      SKIP: begin
        if (message_ended) begin
          event_next[ERR_MALFORMED] = 1'b1;
          state_next = IDLE;
        end else if (head_valid) begin
          pop = 1'b1;
          if (!words_beyond_beat) begin
            state_next = EXTENSION_END;
          end
        end
      end

      EXTENSION_END: begin
        if (extension_more) begin
          state_next = EXTENSION;
        end else begin
          state_next = SECTION_WRITE;
        end
      end

      // A dropped section is counted once its extensions have been consumed, so that a message cut
      // short inside them counts only the truncation.
      SECTION_WRITE: begin
        if (section_drop) begin
          event_next[prb_zero ? ERR_MALFORMED : ERR_TABLE_FULL] = 1'b1;
          state_next = SECTION_NEXT;
        end else if (!table_pending) begin
          section_store = 1'b1;
          state_next = SECTION_NEXT;
        end
      end

      // U-PLANE SECTIONS
      U_SECTION: begin
        if (message_ended) begin
          state_next = IDLE;
        end else if (head_valid) begin
          pop = 1'b1;
          state_next = U_COMPARE;
        end
      end

      U_COMPARE: begin
        if (prb_zero) begin
          event_next[ERR_MALFORMED] = 1'b1;
          state_next = U_SECTION;
        end else begin
          section_compare = 1'b1;
          state_next = U_ENCODE;
        end
      end

      U_ENCODE: begin
        section_encode = 1'b1;
        state_next = U_CHECK;
      end

      U_CHECK: begin
        if (!section_found) begin
          event_next[ERR_NO_SECTION] = 1'b1;
          state_next = DROP;
        end else begin
          state_next = U_LENGTH;
        end
      end

      U_LENGTH: begin
        state_next = U_HEADER;
      end

      // A header that came with tlast is sent as the section's last item, and the join writer
      // counts the truncation.
      U_HEADER: begin
        if (uw_ready && message_ended) begin
          state_next = U_SECTION;
        end else if (uw_ready) begin
          state_next = U_PAYLOAD;
        end
      end

      U_PAYLOAD: begin
        if (head_valid && uw_ready) begin
          pop = 1'b1;
          if (payload_one || head_last) begin
            state_next = U_SECTION;
          end
        end
      end

      DROP: begin
        if (message_ended) begin
          state_next = IDLE;
        end else if (head_valid) begin
          pop = 1'b1;
          if (head_last) begin
            state_next = IDLE;
          end
        end
      end

      default: begin
        state_next = IDLE;
      end

    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      error_event <= '0;
    end else if (event_next != error_event) begin
      error_event <= event_next;
    end
  end

  // MESSAGE FIELDS
  // Beat 0 holds the eCPRI header, beat 1 the common header, big-endian within fields.
  always_ff @(posedge clk) begin
    if (state == IDLE && pop) begin
      control_plane <= head[15:8] == MESSAGE_CONTROL;
      eaxc <= {head[39:32], head[47:40]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      header_bad <= 1'b0;
    end else if (state == IDLE && pop) begin
      header_bad <= head[7:4] != 4'd1 || (head[15:8] != MESSAGE_IQ_DATA && head[15:8] != MESSAGE_CONTROL);
    end else if (header_compare) begin
      header_bad <= header_bad
                    || !head[7]
                    || head[6:4] != 3'd1
                    || {head[19:16], head[31]} != 5'd0
                    || head[29:24] > 6'd13
                    || (control_plane && head[47:40] != 8'd1)
                    || (control_plane && head[51:48] != 4'd4)
                    || (control_plane && (head[55:52] == 4'd0 || head[55:52] > 4'd4));
    end
  end

  always_ff @(posedge clk) begin
    if (header_compare) begin
      frame <= head[15:8];
      subframe <= head[23:20];
      parity <= head[30];
      symbol <= head[27:24];
      iq_width <= head[54:52];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sections_left <= '0;
    end else if (header_compare) begin
      sections_left <= head[39:32];
    end else if (state == SECTION && pop) begin
      sections_left <= sections_left - 8'd1;
    end
  end

  assign slot_key = {frame, subframe, parity};

  always_ff @(posedge clk) begin
    if (state == LAYER) begin
      if (layer_hit[0]) begin
        layer <= 2'd0;
      end else if (layer_hit[1]) begin
        layer <= 2'd1;
      end else if (layer_hit[2]) begin
        layer <= 2'd2;
      end else begin
        layer <= 2'd3;
      end
    end
  end

  // SECTION FIELDS
  always_ff @(posedge clk) begin
    if ((state == SECTION || state == U_SECTION) && pop) begin
      section_id <= {head[7:0], head[15:12]};
      start_prb <= {head[9:8], head[23:16]};
      num_prb <= head[31:24];
      prb_zero <= head[31:24] == 8'd0;
      extension_follows <= head[55];
      beam_id <= {head[54:48], head[63:56]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      section_drop <= 1'b0;
    end else if (state == SECTION_CHECK) begin
      section_drop <= prb_zero || (!section_found && section_full);
    end
  end

  always_ff @(posedge clk) begin
    if (state == SECTION && pop) begin
      csf <= 1'b0;
      scaler <= DEFAULT_SCALER;
    end else if (state == EXTENSION_ACT && extension_scaler) begin
      csf <= head[23];
      scaler <= {head[22:16], head[31:24]};
    end
  end

  // EXTENSION FIELDS
  // The header beat is decoded in EXTENSION and taken in EXTENSION_ACT, where its antenna pair 0
  // is expanded with the exponent registered the cycle before.
  always_ff @(posedge clk) begin
    if (state == EXTENSION && state_next == EXTENSION_ACT) begin
      extension_more <= head[7];
      length_zero <= head[15:8] == 8'd0;
      extension_weights <= head[6:0] == EXTENSION_WEIGHTS && head[15:8] == WEIGHTS_LENGTH
                           && head[23:16] == WEIGHTS_COMPRESSION;
      weights_rejected <= head[6:0] == EXTENSION_WEIGHTS && (head[15:8] != WEIGHTS_LENGTH
                          || head[23:16] != WEIGHTS_COMPRESSION);
      extension_scaler <= head[6:0] == EXTENSION_SCALER;
      exponent <= head[27:24];
    end
  end

  always_ff @(posedge clk) begin
    if (state == EXTENSION && state_next == EXTENSION_ACT) begin
      words_left <= {1'b0, head[15:8]} - 9'd2;
    end else if (state == SKIP && pop) begin
      words_left <= words_left - 9'd2;
    end
  end

  assign words_remain = !words_left[8] && words_left != 9'd0;
  assign words_beyond_beat = !words_left[8] && words_left > 9'd2;
  assign upper_pair = !weight_pair[0];

  always_ff @(posedge clk) begin
    if (state == EXTENSION) begin
      weight_pair <= 3'd0;
    end else if (weight_expand) begin
      weight_pair <= weight_pair + 3'd1;
    end
  end

  // PAYLOAD LENGTH
  // numPrbu * 3n bytes, as the sum of two shifted copies of numPrbu
  always_comb begin
    case (section_found_width)
      2'd0: begin
        bytes_first = {4'd0, num_prb};
        bytes_second = {3'd0, num_prb, 1'b0};
      end
      2'd1: begin
        bytes_first = {3'd0, num_prb, 1'b0};
        bytes_second = {2'd0, num_prb, 2'd0};
      end
      2'd2: begin
        bytes_first = {4'd0, num_prb};
        bytes_second = {1'd0, num_prb, 3'd0};
      end
      default: begin
        bytes_first = {2'd0, num_prb, 2'd0};
        bytes_second = {1'd0, num_prb, 3'd0};
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (state == U_CHECK) begin
      payload_bytes <= bytes_first + bytes_second;
      uw_section_row <= section_found_row;
      uw_iq_width <= {1'b0, section_found_width} + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == U_LENGTH) begin
      payload_beats <= payload_bytes[11:3] + {8'd0, payload_bytes[2:0] != 3'd0};
      payload_one <= payload_bytes <= 12'd8;
    end else if (state == U_PAYLOAD && pop) begin
      payload_beats <= payload_beats - 9'd1;
      payload_one <= payload_beats == 9'd2;
    end
  end

  // JOIN WRITER ITEMS
  assign uw_valid = state == U_HEADER || (state == U_PAYLOAD && head_valid);
  assign uw_head = state == U_HEADER;
  assign uw_data = head;
  assign uw_last = (state == U_HEADER && message_ended) || (state == U_PAYLOAD && (payload_one || head_last));
  assign uw_layer = layer;
  assign uw_parity = parity;
  assign uw_symbol_key = {slot_key, symbol};
  assign uw_start_prb = start_prb;
  assign uw_num_prb = num_prb;

  // CONFIGURATION COPIES
  dlp_slot_config slot_config (
    .clk          (clk),
    .rst          (rst),
    .cfg_latest   (cfg_latest),
    .key_parity   (parity),
    .key_slot     (slot_key),
    .key_eaxc     (eaxc),
    .compare_slot (slot_compare),
    .slot_new     (slot_new),
    .copy         (slot_copy),
    .compare_eaxc (eaxc_compare),
    .layer_hit    (layer_hit),
    .cfg_slot     (cfg_slot)
  );

  // SECTION ROWS
  dlp_section_rows section_rows (
    .clk          (clk),
    .rst          (rst),
    .key_parity   (parity),
    .key_layer    (layer),
    .key_section  (section_id),
    .clear        (rows_clear),
    .compare      (section_compare),
    .encode       (section_encode),
    .found        (section_found),
    .found_row    (section_found_row),
    .found_width  (section_found_width),
    .full         (section_full),
    .store        (section_store),
    .store_width  (iq_width[1:0] - 2'd1),
    .store_row    (section_store_row)
  );

  // BEAM ROWS
  dlp_beam_rows beam_rows (
    .clk          (clk),
    .rst          (rst),
    .key_parity   (parity),
    .key_beam     (beam_id),
    .clear        (rows_clear),
    .compare      (beam_compare),
    .encode       (beam_encode),
    .found        (beam_found),
    .found_row    (beam_found_row),
    .full         (beam_full),
    .store        (beam_store),
    .store_row    (beam_store_row)
  );

  // WEIGHT TABLE
  dlp_weight_loader weight_loader (
    .clk           (clk),
    .rst           (rst),
    .expand        (weight_expand),
    .pair_index    (weight_pair),
    .beat_data     (head),
    .exponent      (exponent),
    .write_request (beam_store),
    .write_address ({parity, beam_store_row}),
    .write_pending (weight_pending),
    .wt_rd_en      (wt_rd_en),
    .wt_rd_addr    (wt_rd_addr),
    .wt_rd_data    (wt_rd_data)
  );

  // SECTION TABLE
  // A read of the reader in the same cycle wins, and the write is retried in the next cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      table_pending <= 1'b0;
    end else if (section_store || table_write) begin
      table_pending <= section_store;
    end
  end

  always_ff @(posedge clk) begin
    if (section_store) begin
      table_address <= {parity, section_store_row};
      table_data <= {beam_found, beam_found_row, scaler, csf, 1'b0, iq_width};
    end
  end

  assign table_enable = st_rd_en || table_pending;
  assign table_write = table_pending && !st_rd_en;
  assign table_macro_address = st_rd_en ? st_rd_addr : table_address;

  dlp_sram_128x64 section_table (
    .clk        (clk),
    .enable     (table_enable),
    .write      (table_write),
    .address    (table_macro_address),
    .write_data ({38'd0, table_data}),
    .read_data  (st_rd_data)
  );

  // CLOCK REQUEST
  assign clock_request = rst
                         || port_valid
                         || head_valid
                         || state != IDLE
                         || table_pending
                         || weight_pending
                         || st_rd_en
                         || wt_rd_en
                         || error_event != '0
                         || cfg_valid != s_axis_tready;

  // CHECKS
  beat_buffer_room: assert property (@(posedge clk) disable iff (rst) !(port_valid && after_pop == 2'd2));
  messages_bound: assert property (@(posedge clk) disable iff (rst) messages_open <= 3'd4 && !(message_done && messages_q == 3'd0));

endmodule
