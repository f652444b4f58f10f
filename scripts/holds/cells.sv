`timescale 1ns/1ps

// Stand-ins for the three kit cells that the RTL instantiates, from their Liberty functions.

module sg13g2_and2_1 (output logic X, input logic A, input logic B);
  assign X = A & B;
endmodule

module sg13g2_slgcp_1 (output logic GCLK, input logic CLK, input logic GATE, input logic SCE);
  logic open_latched;
  always_latch begin
    if (!CLK) begin
      open_latched = GATE | SCE;
    end
  end
  assign GCLK = CLK & open_latched;
endmodule

module sg13g2_dfrbpq_1 (output logic Q, input logic CLK, input logic D, input logic RESET_B);
  always_ff @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) begin
      Q <= 1'b0;
    end else begin
      Q <= D;
    end
  end
endmodule
