// Models of the kit cells that the RTL instantiates, written from their
// Liberty functions. The kit's own models build the flop from a UDP, and in
// a Verilator build the synchronizer's second stage then takes the first
// stage's new value at the same edge, so a reset shorter than a cycle is
// lost.

module DFFASRHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);

  // SETN clears the stored QN and wins over RESETN
  always_ff @(posedge CLK or negedge SETN or negedge RESETN) begin
    if (!SETN)
      QN <= 1'b0;
    else if (!RESETN)
      QN <= 1'b1;
    else
      QN <= !D;
  end

endmodule

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK)
      enable_latch = ENA || SE;
  end

  assign GCLK = CLK && enable_latch;

endmodule

module INVx2_ASAP7_75t_R (
  output logic Y,
  input  logic A
);

  assign Y = !A;

endmodule
