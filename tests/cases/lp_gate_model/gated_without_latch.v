// Deliberate test bug: the clock is gated by a plain AND, with no latch to hold the enable.
module lp_gate_model (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       enable,
  input  wire       test_enable,
  input  wire [3:0] data,
  output reg  [3:0] state
);

  wire gate_open;
  wire clk_gated;

  sg13g2_or2_1 u_open (
    .A (enable),
    .B (test_enable),
    .X (gate_open)
  );

  sg13g2_and2_1 u_gate (
    .A (clk),
    .B (gate_open),
    .X (clk_gated)
  );

  always @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      state <= 4'd0;
    end else begin
      state <= data;
    end
  end

endmodule
