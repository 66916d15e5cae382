// Beam row keys of both slot parities, searched in two cycles.
module dlp_beam_rows (
  input  logic        clk,
  input  logic        rst,
  input  logic        key_parity,
  input  logic [14:0] key_beam,
  input  logic        clear,              // invalidates every row of key_parity
  input  logic        compare,            // search, first cycle
  input  logic        encode,             // search, second cycle
  output logic        found,              // also set by a store, for the section that follows
  output logic [4:0]  found_row,
  output logic        full,
  input  logic        store,              // writes the key into the found row or the next free one
  output logic [4:0]  store_row
);

  localparam int NUM_ROWS = 32;
  localparam int NUM_KEYS = 2 * NUM_ROWS;

  logic [NUM_KEYS-1:0]  row_valid;
  logic [NUM_KEYS-1:0][14:0] row_beam;
  logic [NUM_ROWS-1:0]  row_match;
  logic [NUM_ROWS-1:0]  row_select;
  logic [NUM_ROWS-1:0]  hit;
  logic [1:0][5:0]      used_rows;            // per parity, 32 when full
  logic [5:0]           parity_used;
  logic [4:0]           encoded_row;

  // COMPARE
  // Only the rows of key_parity are compared, so each key pair goes through a multiplexer first.
  for (genvar r = 0; r < NUM_ROWS; r++) begin : g_compare
    logic        pair_valid;
    logic [14:0] pair_beam;

    assign pair_valid = key_parity ? row_valid[NUM_ROWS+r] : row_valid[r];
    assign pair_beam = key_parity ? row_beam[NUM_ROWS+r] : row_beam[r];
    assign row_match[r] = pair_valid && pair_beam == key_beam;
  end

  always_ff @(posedge clk) begin
    if (compare) begin
      hit <= row_match;
    end
  end

  // ENCODE
  // Keys are unique within a parity, so at most one hit is set and an OR of the row numbers encodes it.
  always_comb begin
    encoded_row = '0;
    for (int r = 0; r < NUM_ROWS; r++) begin
      if (hit[r]) begin
        encoded_row = encoded_row | 5'(r);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      found <= 1'b0;
    end else if (encode || store) begin
      found <= encode ? |hit : 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (encode || store) begin
      found_row <= encode ? encoded_row : store_row;
    end
  end

  // ALLOCATION
  assign parity_used = key_parity ? used_rows[1] : used_rows[0];
  assign full = parity_used[5];
  assign store_row = found ? found_row : parity_used[4:0];
  assign row_select = NUM_ROWS'(1) << store_row;

  for (genvar p = 0; p < 2; p++) begin : g_parity
    logic parity_clear;
    logic parity_allocate;

    assign parity_clear = clear && key_parity == 1'(p);
    assign parity_allocate = store && !found && key_parity == 1'(p);

    always_ff @(posedge clk) begin
      if (rst) begin
        used_rows[p] <= '0;
      end else if (parity_clear) begin
        used_rows[p] <= '0;
      end else if (parity_allocate) begin
        used_rows[p] <= used_rows[p] + 6'd1;
      end
    end
  end

  // KEY STORE
  for (genvar i = 0; i < NUM_KEYS; i++) begin : g_row
    logic row_store;
    logic row_clear;

    assign row_store = store && key_parity == 1'(i / NUM_ROWS) && row_select[i % NUM_ROWS];
    assign row_clear = clear && key_parity == 1'(i / NUM_ROWS);

    always_ff @(posedge clk) begin
      if (rst) begin
        row_valid[i] <= 1'b0;
      end else if (row_store || row_clear) begin
        row_valid[i] <= row_store;
      end
    end

    always_ff @(posedge clk) begin
      if (row_store) begin
        row_beam[i] <= key_beam;
      end
    end
  end

endmodule
