module mfs_reset_sync #(
  parameter bit READY_COPY = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n,
  // a stage of its own for the ready outputs' reset, so that those paths
  // do not wait behind the buffers of the reset's fanout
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

  // The ready stage follows the last stage, since a first stage that fed
  // two flops could let them leave reset in different cycles. It asserts
  // with the reset input and releases one edge after the last stage, in the
  // cycle in which the port buffers' ready registers first rise.
  if (READY_COPY) begin : ready_stage
    DFFASRHQNx1_ASAP7_75t_R u_ready (
      .CLK(clk),
      .D(rst_sync_n),
      .SETN(1'b1),
      .RESETN(rst_n),
      .QN(rst_sync_qn)
    );
  end
  else begin : no_ready_stage
    assign rst_sync_qn = second_qn;
  end

endmodule
