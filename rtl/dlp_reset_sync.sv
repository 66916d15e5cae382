// Reset synchronizer: asserts at once, releases on the second clock edge.
module dlp_reset_sync (
  input  logic clk,
  input  logic rst_n,     // asynchronous, active low
  output logic rst,       // active high, released synchronously
  output logic gates_open // active high, released one edge after rst
);

  logic first_stage;

  // The root clock gates sit at the top of the tree and see the clock long before the registers.
  // They are held open by a flop of their own, which the flow clocks beside them.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b1;
      rst <= 1'b1;
      gates_open <= 1'b1;
    end else begin
      first_stage <= 1'b0;
      rst <= first_stage;
      gates_open <= first_stage | rst;
    end
  end

endmodule
