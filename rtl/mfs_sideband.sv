module mfs_sideband (
  input  logic       sensor_clk,
  input  logic       rst_n,

  input  logic       sb_enable,
  input  logic       sb_channel,
  output logic [9:0] sb_value,
  output logic       sb_valid,

  output logic       sensor_enable,
  output logic       sensor_channel,
  input  logic [9:0] sensor_value,
  input  logic       sensor_valid
);

  logic enable_q;
  logic channel_q;
  logic enable_launch;
  logic channel_launch;
  logic [9:0] value_q;
  logic valid_q;

  // power manager side
  always_ff @(posedge sensor_clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      channel_q <= 1'b0;
      value_q <= '0;
      valid_q <= 1'b0;
    end
    else begin
      enable_q <= sb_enable;
      channel_q <= sb_channel;
      value_q <= sensor_value;
      valid_q <= sensor_valid;
    end
  end

  assign sb_value = value_q;
  assign sb_valid = valid_q;

  // sensor side
  // launched on the falling edge, so the sensor's 0.5 ns hold is met by half
  // a period whatever the clock skew to its pin
  always_ff @(negedge sensor_clk) begin
    if (!rst_n) begin
      enable_launch <= 1'b0;
      channel_launch <= 1'b0;
    end
    else begin
      enable_launch <= enable_q;
      channel_launch <= channel_q;
    end
  end

  assign sensor_enable = enable_launch && rst_n;
  assign sensor_channel = channel_launch && rst_n;

  // The constraints drop the hold check from the synchronizer's release to
  // the sensor pins. That holds only if both launch registers are already
  // clear at the rising edge that releases the reset.
  // Icarus Verilog, which runs the four-state simulation, does not parse
  // concurrent assertions; the bench's simulator checks this one.
`ifndef __ICARUS__
  launch_clear_at_release: assert property (
    @(posedge sensor_clk) (!rst_n && $past(!rst_n)) |-> (!enable_launch && !channel_launch)
  );
`endif

endmodule
