// Four state flops clocked through the design's clock gate wrapper.
module lp_gate_model (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       enable,
  input  wire       test_enable,
  input  wire [3:0] data,
  output reg  [3:0] state
);

  wire clk_gated;

  spe_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .clk_gated   (clk_gated)
  );

  always @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      state <= 4'd0;
    end else begin
      state <= data;
    end
  end

endmodule
