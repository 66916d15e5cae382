// Section row keys of both slot parities, searched in two cycles.
module dlp_section_rows (
  input  logic        clk,
  input  logic        rst,
  input  logic        key_parity,
  input  logic [1:0]  key_layer,
  input  logic [11:0] key_section,
  input  logic        clear,              // invalidates every row of key_parity
  input  logic        compare,            // search, first cycle
  input  logic        encode,             // search, second cycle
  output logic        found,
  output logic [5:0]  found_row,
  output logic [1:0]  found_width,        // udIqWidth - 1
  output logic        full,
  input  logic        store,              // writes the key into the found row or the next free one
  input  logic [1:0]  store_width,
  output logic [5:0]  store_row
);

  localparam int NUM_ROWS = 64;
  localparam int NUM_KEYS = 2 * NUM_ROWS;

  logic [NUM_KEYS-1:0]       row_valid;
  logic [NUM_KEYS-1:0][1:0]  row_layer;
  logic [NUM_KEYS-1:0][11:0] row_section;
  logic [NUM_KEYS-1:0][1:0]  row_width;
  logic [NUM_ROWS-1:0]       row_match;
  logic [NUM_ROWS-1:0]       row_select;
  logic [NUM_ROWS-1:0]       hit;
  logic [1:0][6:0]           used_rows;            // per parity, 64 when full
  logic [6:0]                parity_used;
  logic [NUM_ROWS-1:0][1:0]  hit_width;
  logic [5:0]                encoded_row;
  logic [1:0]                encoded_width;

  // COMPARE
  // Only the rows of key_parity are compared, so each key pair goes through a multiplexer first.
  for (genvar r = 0; r < NUM_ROWS; r++) begin : g_compare
    logic        pair_valid;
    logic [13:0] pair_key;

    assign pair_valid = key_parity ? row_valid[NUM_ROWS+r] : row_valid[r];
    assign pair_key = key_parity ? {row_layer[NUM_ROWS+r], row_section[NUM_ROWS+r]}
                                 : {row_layer[r], row_section[r]};
    assign row_match[r] = pair_valid && pair_key == {key_layer, key_section};
  end

  always_ff @(posedge clk) begin
    if (compare) begin
      hit <= row_match;
    end
  end

  // ENCODE
  // Keys are unique within a parity, so at most one hit is set and an OR of the row numbers encodes it.
  for (genvar r = 0; r < NUM_ROWS; r++) begin : g_width
    assign hit_width[r] = key_parity ? row_width[NUM_ROWS+r] : row_width[r];
  end

  always_comb begin
    encoded_row = '0;
    encoded_width = '0;
    for (int r = 0; r < NUM_ROWS; r++) begin
      if (hit[r]) begin
        encoded_row = encoded_row | 6'(r);
        encoded_width = encoded_width | hit_width[r];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      found <= 1'b0;
    end else if (encode) begin
      found <= |hit;
    end
  end

  always_ff @(posedge clk) begin
    if (encode) begin
      found_row <= encoded_row;
      found_width <= encoded_width;
    end
  end

  // ALLOCATION
  assign parity_used = key_parity ? used_rows[1] : used_rows[0];
  assign full = parity_used[6];
  assign store_row = found ? found_row : parity_used[5:0];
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
        used_rows[p] <= used_rows[p] + 7'd1;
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
        row_layer[i] <= key_layer;
        row_section[i] <= key_section;
        row_width[i] <= store_width;
      end
    end
  end

endmodule
