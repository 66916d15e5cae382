// Simulation model of the fakeram7_128x64 macro: a write stores the word, every access returns the old word.
module fakeram7_128x64 (
  output logic [63:0]    rd_out,
  input  logic [6:0]     addr_in,
  input  logic           we_in,
  input  logic [63:0]    wd_in,
  input  logic           clk,
  input  logic           ce_in
);

  logic [63:0] memory [128];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  // CLOCK AT THE END OF A RUN
  // Every run of the main testbench (+test=NAME) ends with 2,000 idle cycles, in which the root
  // gate of this macro's branch must hold its clock still. The period is taken from the closest
  // pair of edges, so that the check does not depend on the time unit.
  realtime last_edge;
  realtime period;

  initial begin
    last_edge = 0.0;
    period = 0.0;
  end

  always @(posedge clk) begin
    if (last_edge > 0.0 && (period == 0.0 || $realtime - last_edge < period)) begin
      period <= $realtime - last_edge;
    end
    last_edge <= $realtime;
  end

  final begin
    if ($test$plusargs("test=") && period > 0.0 && $realtime - last_edge < 1000.0 * period) begin
      $error("clock still running %0.0f periods before the end of the run", ($realtime - last_edge) / period);
    end
  end

endmodule
