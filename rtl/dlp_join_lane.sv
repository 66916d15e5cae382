// Open words, write buffer and join-buffer macro of one layer.
module dlp_join_lane (
  input  logic             clk,
  input  logic             clk_write,        // open words and write buffer, gated to the writes
  input  logic             rst,

  // RE STORE
  input  logic             store_valid,
  output logic             store_stall,
  input  logic             store_half,
  input  logic [10:0]      store_slot,
  input  logic [7:0]       store_data,
  input  logic             store_new_word,   // the open word holds an earlier word that goes to the buffer first
  input  logic [1:0]       flush_request,    // per half: write out the open word

  // READER PORT
  input  logic             read_enable,
  input  logic [7:0]       read_address,
  output logic [127:0]     read_data,

  output logic [1:0]       dirty,
  output logic [1:0][6:0]  word_index,
  output logic             buffer_busy,
  output logic [1:0]       pending,          // per half: data not yet in the macro
  output logic             flush_wanted      // an open word waits for a flush
);

  logic [1:0][15:0][7:0] open_word_q;
  logic                  store;
  logic                  stream_request;
  logic                  buffer_valid_q;
  logic [7:0]            buffer_address_q;
  logic [127:0]          buffer_data_q;
  logic                  stream_load;
  logic [1:0]            flush_candidate;
  logic                  flush_load;
  logic                  flush_half;
  logic                  load_half;
  logic                  write_go;
  logic                  macro_enable;
  logic [7:0]            macro_address;

  // STORE AND STALL
  // An RE that opens a new word waits while the write buffer is busy.
  assign stream_request = store_valid && store_new_word;
  assign store_stall = stream_request && buffer_valid_q;
  assign store = store_valid && !store_stall;

  // OPEN WORDS
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic hit;
    logic busy;

    assign hit = store && (store_half == 1'(h));
    assign busy = store_valid && (store_half == 1'(h));

    for (genvar k = 0; k < 16; k++) begin : g_slot
      always_ff @(posedge clk_write) begin
        if (hit && (store_slot[3:0] == 4'(k)))
          open_word_q[h][k] <= store_data;
      end
    end

    always_ff @(posedge clk) begin
      if (rst)
        word_index[h] <= '0;
      else if (hit)
        word_index[h] <= store_slot[10:4];
    end

    always_ff @(posedge clk) begin
      if (rst)
        dirty[h] <= 1'b0;
      else if (hit)
        dirty[h] <= 1'b1;
      else if (flush_load && (flush_half == 1'(h)))
        dirty[h] <= 1'b0;
    end

    assign flush_candidate[h] = flush_request[h] && dirty[h] && !busy;
    assign pending[h] = dirty[h] || (buffer_valid_q && (buffer_address_q[7] == 1'(h)));
  end

  // WRITE BUFFER
  // The stream takes the buffer first. The source select does not wait for
  // the stall, because a stalled stream leaves the buffer busy and no flush
  // can load it then.
  assign stream_load = stream_request && !buffer_valid_q;
  assign flush_load = !buffer_valid_q && !stream_request && (flush_candidate != 2'b00);
  assign flush_half = !flush_candidate[0];
  assign load_half = stream_request ? store_half : flush_half;
  assign buffer_busy = buffer_valid_q;

  always_ff @(posedge clk) begin
    if (rst)
      buffer_valid_q <= 1'b0;
    else if (stream_load || flush_load)
      buffer_valid_q <= 1'b1;
    else if (write_go)
      buffer_valid_q <= 1'b0;
  end

  always_ff @(posedge clk_write) begin
    if (stream_load || flush_load)
      buffer_address_q <= {load_half, word_index[load_half]};
  end

  always_ff @(posedge clk_write) begin
    if (stream_load || flush_load)
      buffer_data_q <= open_word_q[load_half];
  end

  // Registers only, so that the write gate's enable path stays short.
  assign flush_wanted = ((flush_request & dirty) != 2'b00);

  // MACRO
  // The reader's read wins and the buffered write waits for a free cycle.
  assign write_go = buffer_valid_q && !read_enable;
  assign macro_enable = read_enable || buffer_valid_q;
  assign macro_address = read_enable ? read_address : buffer_address_q;

  dlp_sram_256x128 u_macro (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (write_go),
    .address    (macro_address),
    .write_data (buffer_data_q),
    .read_data  (read_data)
  );

  // CHECKS
  buffer_free_on_stream_load : assert property (@(posedge clk) disable iff (rst) !(stream_load && buffer_valid_q));

endmodule
