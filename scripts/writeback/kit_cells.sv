// Zero-delay models of the kit cells that the RTL instantiates, for the Verilator runs of the RTL. The kit's
// own models take their inputs through the delayed nets of $setuphold, which Verilator leaves undriven.

module sg13g2_and2_1 (
  output X,
  input  A,
  input  B
);

  assign X = A & B;

endmodule

module sg13g2_dfrbpq_1 (
  output reg Q,
  input      CLK,
  input      D,
  input      RESET_B
);

  always @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) begin
      Q <= 1'b0;
    end else begin
      Q <= D;
    end
  end

endmodule

// The enable latch is open while CLK is low, so an enable that changes at a rising edge gates the next one.
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
