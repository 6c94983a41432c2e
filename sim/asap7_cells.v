// Behavioural models of the kit cells that the RTL instantiates, for the project's own RTL simulations.

// CLOCK GATE
module ICGx2_ASAP7_75t_SL (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);
  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;
endmodule

// CLOCK MUX GATES
module INVx1_ASAP7_75t_SL (
  output Y,
  input  A
);
  assign Y = ~A;
endmodule

module NAND2x1_ASAP7_75t_SL (
  output Y,
  input  A,
  input  B
);
  assign Y = ~(A & B);
endmodule

module NAND2x2_ASAP7_75t_SL (
  output Y,
  input  A,
  input  B
);
  assign Y = ~(A & B);
endmodule

// RESET SYNCHRONISER FLOP
// RESETN low forces Q to 0 (QN high), SETN low forces Q to 1 (QN low).
module DFFASRHQNx1_ASAP7_75t_R (
  output reg QN,
  input      D,
  input      RESETN,
  input      SETN,
  input      CLK
);
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN)
      QN <= 1'b1;
    else if (!SETN)
      QN <= 1'b0;
    else
      QN <= ~D;
  end
endmodule
