// Four state flops on the free-running clock with a plain load enable.
module lp_gate_model (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       enable,
  input  wire       test_enable,
  input  wire [3:0] data,
  output reg  [3:0] state
);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= 4'd0;
    end else if (enable | test_enable) begin
      state <= data;
    end
  end

endmodule
