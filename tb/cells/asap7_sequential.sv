// Two-state models of the ASAP7 flops used in the netlist, without timing checks, for Verilator.

// SCAN FLOPS
module SDFHx1_ASAP7_75t_R (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK);
  always_ff @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK);
  always_ff @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK);
  always_ff @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK);
  always_ff @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

// PLAIN FLOPS
module DFFHQNx1_ASAP7_75t_R (output logic QN, input logic D, input logic CLK);
  always_ff @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx2_ASAP7_75t_R (output logic QN, input logic D, input logic CLK);
  always_ff @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx3_ASAP7_75t_R (output logic QN, input logic D, input logic CLK);
  always_ff @(posedge CLK) QN <= ~D;
endmodule

// Set wins over reset, as in the kit's table.
module DFFASRHQNx1_ASAP7_75t_R (output logic QN, input logic D, input logic RESETN, input logic SETN,
                                input logic CLK);
  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= ~D;
  end
endmodule
