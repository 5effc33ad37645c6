module mfs_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n,
  // the last stage's own output, for copies of the reset apart from its
  // fanout
  output logic rst_sync_qn
);

  logic first_qn;
  logic second_qn;

  // the cells have only QN, so the first stage is set and the second cleared
  // by the reset; the only inverter follows the last stage
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK(clk),
    .D(1'b0),
    .SETN(rst_n),
    .RESETN(1'b1),
    .QN(first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK(clk),
    .D(first_qn),
    .SETN(1'b1),
    .RESETN(rst_n),
    .QN(second_qn)
  );

  assign rst_sync_n = ~second_qn;
  assign rst_sync_qn = second_qn;

endmodule
