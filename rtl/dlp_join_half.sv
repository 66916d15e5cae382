// State, run lists and reception time-out of one symbol half of the join buffer.
module dlp_join_half (
  input  logic            clk,
  input  logic            clk_write,         // run-list entries, gated to the writes
  input  logic            rst,

  // OPEN
  input  logic            open,
  input  logic [16:0]     open_key,
  input  logic            open_parity,
  input  logic [15:0]     open_timeout,      // 16-cycle units, 0 means 65,536

  // SECTION END
  input  logic            advance,           // position moves to append_position
  input  logic            append,            // run-list entry added
  input  logic [1:0]      append_layer,
  input  logic [21:0]     append_entry,
  input  logic [7:0]      append_position,

  // CLOSE AND HAND-OVER
  input  logic [3:0]      map_valid,         // of the half's slot copy
  input  logic [7:0]      prb_count,
  input  logic            tready_q,
  input  logic [2:0]      messages_open,     // in reception, from the parser
  input  logic            message_done,
  input  logic            close_hold,
  input  logic            timeout_hold,
  input  logic            flush_pending,
  input  logic            release_half,

  output logic            free,
  output logic            filling,
  output logic            flushing,
  output logic            ready,
  output logic [16:0]     symbol_key,
  output logic            parity,
  output logic [3:0][7:0] position,
  output logic [3:0]      complete,
  output logic [3:0][7:0][21:0] run_entry,
  output logic [3:0][3:0] run_count,
  output logic            timeout_close
);

  typedef enum logic [1:0] {
    HALF_FREE,
    HALF_FILL,
    HALF_FLUSH,
    HALF_READY
  } half_state_t;

  half_state_t state_q;
  logic        start;
  logic        complete_all;
  logic        complete_close;
  logic        reception_hold;
  logic        count_tick;
  logic        unit_tick;
  logic [3:0]  prescale_q;
  logic [15:0] units_q;
  logic        expired_q;
  logic        expiry_seen_q;
  logic        expired_first_q;    // the time-out expired before every layer was complete
  logic [2:0]  messages_left_q;

  // STATE
  assign free = (state_q == HALF_FREE);
  assign filling = (state_q == HALF_FILL);
  assign flushing = (state_q == HALF_FLUSH);
  assign ready = (state_q == HALF_READY);
  assign start = open && free;

  assign complete_all = ((complete | ~map_valid) == 4'hF);
  assign complete_close = filling && !close_hold && complete_all && !expired_first_q;
  assign timeout_close = filling && !close_hold && !timeout_hold && expired_q && !complete_close
                         && (!reception_hold || (expired_first_q && complete_all));

  always_ff @(posedge clk) begin
    if (rst)
      state_q <= HALF_FREE;
    else if (start)
      state_q <= HALF_FILL;
    else if (complete_close || timeout_close)
      state_q <= HALF_FLUSH;
    else if (flushing && !flush_pending)
      state_q <= HALF_READY;
    else if (ready && release_half)
      state_q <= HALF_FREE;
  end

  // SYMBOL TAG
  always_ff @(posedge clk) begin
    if (rst)
      symbol_key <= '0;
    else if (start)
      symbol_key <= open_key;
  end

  always_ff @(posedge clk) begin
    if (rst)
      parity <= 1'b0;
    else if (start)
      parity <= open_parity;
  end

  // RECEPTION TIME-OUT
  // Only cycles with the input stream ready count, so a stall of the stream
  // itself never closes a symbol.
  assign count_tick = filling && tready_q && !expired_q;
  assign unit_tick = count_tick && (prescale_q == 4'hF);

  always_ff @(posedge clk) begin
    if (rst)
      prescale_q <= '0;
    else if (start)
      prescale_q <= '0;
    else if (count_tick)
      prescale_q <= prescale_q + 4'd1;
  end

  // A load of 0 wraps through 65,535 and so counts 65,536 units.
  always_ff @(posedge clk) begin
    if (rst)
      units_q <= '0;
    else if (start)
      units_q <= open_timeout;
    else if (unit_tick)
      units_q <= units_q - 16'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      expired_q <= 1'b0;
    else if (start)
      expired_q <= 1'b0;
    else if (unit_tick && (units_q == 16'd1))
      expired_q <= 1'b1;
  end

  // CLOSE AT THE END OF RECEPTION
  // An expiry waits for the messages in reception at that cycle, and no later ones, so that a
  // steady stream never keeps the half open. Completion after the expiry still counts as a time-out.
  assign reception_hold = expiry_seen_q ? (messages_left_q != 3'd0) : (messages_open != 3'd0);

  always_ff @(posedge clk) begin
    if (rst)
      expiry_seen_q <= 1'b0;
    else if (start)
      expiry_seen_q <= 1'b0;
    else if (filling && expired_q)
      expiry_seen_q <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      expired_first_q <= 1'b0;
    else if (start)
      expired_first_q <= 1'b0;
    else if (filling && expired_q && !expiry_seen_q)
      expired_first_q <= !complete_all;
  end

  always_ff @(posedge clk) begin
    if (rst)
      messages_left_q <= '0;
    else if (filling && expired_q && !expiry_seen_q)
      messages_left_q <= messages_open - {2'd0, message_done};
    else if (message_done && (messages_left_q != 3'd0))
      messages_left_q <= messages_left_q - 3'd1;
  end

  // PER-LAYER POSITION AND RUN LIST
  for (genvar l = 0; l < 4; l++) begin : g_layer
    logic move;
    logic take;

    assign move = advance && filling && (append_layer == 2'(l));
    assign take = append && filling && (append_layer == 2'(l));

    always_ff @(posedge clk) begin
      if (rst)
        position[l] <= '0;
      else if (start)
        position[l] <= '0;
      else if (move)
        position[l] <= append_position;
    end

    always_ff @(posedge clk) begin
      if (rst)
        run_count[l] <= '0;
      else if (start)
        run_count[l] <= '0;
      else if (take)
        run_count[l] <= run_count[l] + 4'd1;
    end

    // Registered, so a close is seen two cycles after the section end that completes a layer.
    always_ff @(posedge clk) begin
      if (rst)
        complete[l] <= 1'b0;
      else if (start)
        complete[l] <= 1'b0;
      else if (filling)
        complete[l] <= (position[l] == prb_count);
    end

    // Entries past run_count are never read, so they carry no reset.
    for (genvar e = 0; e < 8; e++) begin : g_entry
      always_ff @(posedge clk_write) begin
        if (take && (run_count[l] == 4'(e)))
          run_entry[l][e] <= append_entry;
      end
    end
  end

endmodule
