// Reset synchronizer, asynchronous assert and synchronous release.
module spe_reset_sync (
  input  wire clk,
  input  wire rst_n,
  input  wire test_mode,
  output wire rst_n_sync
);

  reg stage_first;
  reg stage_last;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_first <= 1'b0;
      stage_last <= 1'b0;
    end else begin
      stage_first <= 1'b1;
      stage_last <= stage_first;
    end
  end

  // Scan drives the reset straight from the pin. A mux cell is instantiated so that synthesis
  // cannot build the bypass from gates that glitch when test_mode is static.
  sg13g2_mux2_1 u_bypass (
    .A0 (stage_last),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (rst_n_sync)
  );

endmodule
