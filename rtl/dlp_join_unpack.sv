// Unpacks U-plane payload beats into 8-bit RE slots, one RE per cycle plus one cycle per beat.
module dlp_join_unpack (
  input  logic        clk,
  input  logic        rst,

  // SECTION
  input  logic        start,
  input  logic [2:0]  iq_width,         // held for the section
  input  logic [7:0]  num_prb,
  input  logic [10:0] first_slot,
  input  logic        first_new_word,   // held, applies to the first RE

  // PAYLOAD BEATS
  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic [63:0] beat_data,
  input  logic        beat_last,

  // RE OUTPUT
  output logic        re_valid,
  output logic [7:0]  re_data,          // I code in [7:4], Q code in [3:0]
  output logic [10:0] re_slot,
  output logic        re_new_word,
  input  logic        re_stall,

  // SECTION END
  output logic        done,
  output logic        truncated,
  output logic [7:0]  prb_received
);

  logic        active_q;
  logic        has_beat_q;
  logic        last_q;
  logic        first_beat_q;
  logic        first_re_q;
  logic [63:0] beat_q;              // bit stream order, first bit at [63]
  logic [5:0]  tail_q;              // last bits of the previous beat
  logic [6:0]  pointer_q;           // next RE's first bit, counted from the top of {tail_q, beat_q}
  logic [3:0]  re_in_prb_q;
  logic [7:0]  prb_done_q;
  logic [7:0]  prb_final_q;
  logic        complete_q;
  logic [10:0] slot_q;

  logic [63:0] beat_stream;
  logic [77:0] window;
  logic [7:0]  candidate [36];
  logic [7:0]  field;
  logic [3:0]  code_i;
  logic [3:0]  code_q;
  logic [6:0]  step;
  logic [6:0]  limit;
  logic        fits;
  logic        take;
  logic        load;
  logic        prb_end;

  // BIT STREAM ORDER
  // Byte 0 is first on the wire and each byte starts at its bit 7.
  for (genvar k = 0; k < 8; k++) begin : g_byte
    assign beat_stream[63 - 8 * k -: 8] = beat_data[8 * k +: 8];
  end

  // FIELD SELECT
  assign window = {tail_q, beat_q, 8'h00};

  for (genvar i = 0; i < 36; i++) begin : g_candidate
    assign candidate[i] = window[77 - 2 * i -: 8];
  end

  assign field = candidate[pointer_q[6:1]];

  always_comb begin
    case (iq_width)
      3'd1: begin
        code_i = {3'b000, field[7]};
        code_q = {3'b000, field[6]};
      end
      3'd2: begin
        code_i = {2'b00, field[7:6]};
        code_q = {2'b00, field[5:4]};
      end
      3'd3: begin
        code_i = {1'b0, field[7:5]};
        code_q = {1'b0, field[4:2]};
      end
      default: begin
        code_i = field[7:4];
        code_q = field[3:0];
      end
    endcase
  end

  // ROOM LEFT IN THE WINDOW
  always_comb begin
    case (iq_width)
      3'd1: begin
        step = 7'd2;
        limit = 7'd68;
      end
      3'd2: begin
        step = 7'd4;
        limit = 7'd66;
      end
      3'd3: begin
        step = 7'd6;
        limit = 7'd64;
      end
      default: begin
        step = 7'd8;
        limit = 7'd62;
      end
    endcase
  end

  assign fits = (pointer_q <= limit);

  // HANDSHAKES
  assign take = active_q && has_beat_q && fits && !complete_q && (!re_valid || !re_stall);
  assign beat_ready = active_q && (!has_beat_q || ((!fits || complete_q) && !last_q));
  assign load = beat_valid && beat_ready;
  assign done = active_q && has_beat_q && last_q && (complete_q || !fits) && !re_valid;
  assign prb_end = (re_in_prb_q == 4'd11);
  assign truncated = !complete_q;
  assign prb_received = prb_done_q;

  // SECTION STATE
  always_ff @(posedge clk) begin
    if (rst)
      active_q <= 1'b0;
    else if (start)
      active_q <= 1'b1;
    else if (done)
      active_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      has_beat_q <= 1'b0;
    else if (start || done)
      has_beat_q <= 1'b0;
    else if (load)
      has_beat_q <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      last_q <= 1'b0;
    else if (load)
      last_q <= beat_last;
  end

  always_ff @(posedge clk) begin
    if (rst)
      first_beat_q <= 1'b0;
    else if (start)
      first_beat_q <= 1'b1;
    else if (load)
      first_beat_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      first_re_q <= 1'b0;
    else if (start)
      first_re_q <= 1'b1;
    else if (take)
      first_re_q <= 1'b0;
  end

  // BEAT AND POINTER
  always_ff @(posedge clk) begin
    if (load)
      beat_q <= beat_stream;
  end

  always_ff @(posedge clk) begin
    if (load)
      tail_q <= beat_q[5:0];
  end

  // A new beat arrives only once fewer than 2n bits remain, so the pointer
  // is at least 64 then and the bits left over stay in tail_q.
  always_ff @(posedge clk) begin
    if (rst)
      pointer_q <= '0;
    else if (load && first_beat_q)
      pointer_q <= 7'd6;
    else if (load)
      pointer_q <= {1'b0, pointer_q[5:0]};
    else if (take)
      pointer_q <= pointer_q + step;
  end

  // RE AND PRB COUNTS
  always_ff @(posedge clk) begin
    if (rst)
      re_in_prb_q <= '0;
    else if (start)
      re_in_prb_q <= '0;
    else if (take && prb_end)
      re_in_prb_q <= '0;
    else if (take)
      re_in_prb_q <= re_in_prb_q + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      prb_done_q <= '0;
    else if (start)
      prb_done_q <= '0;
    else if (take && prb_end)
      prb_done_q <= prb_done_q + 8'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      prb_final_q <= '0;
    else if (start)
      prb_final_q <= num_prb - 8'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      complete_q <= 1'b0;
    else if (start)
      complete_q <= 1'b0;
    else if (take && prb_end && (prb_done_q == prb_final_q))
      complete_q <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      slot_q <= '0;
    else if (start)
      slot_q <= first_slot;
    else if (take)
      slot_q <= slot_q + 11'd1;
  end

  // RE OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst)
      re_valid <= 1'b0;
    else if (take)
      re_valid <= 1'b1;
    else if (!re_stall)
      re_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (take)
      re_data <= {code_i, code_q};
  end

  always_ff @(posedge clk) begin
    if (take)
      re_slot <= slot_q;
  end

  always_ff @(posedge clk) begin
    if (take)
      re_new_word <= first_re_q ? first_new_word : (slot_q[3:0] == 4'd0);
  end

endmodule
