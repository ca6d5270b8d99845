// Bench that clocks the design idle for 100 cycles and stops without a verdict.
`timescale 1ns/1ps

module viterbo_spe_tb;

  logic        clk_core = 1'b0;
  logic        rst_n = 1'b0;
  logic [7:0]  scan_out;
  logic        hc_ready;
  logic        hd_valid;
  logic [63:0] hd_data;
  logic [1:0]  hd_kind;
  logic        hd_last;
  logic        mc_valid;
  logic [71:0] mc_data;

  viterbo_spe dut (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out),
    .hc_valid  (1'b0),
    .hc_ready  (hc_ready),
    .hc_data   (96'd0),
    .hd_valid  (hd_valid),
    .hd_ready  (1'b1),
    .hd_data   (hd_data),
    .hd_kind   (hd_kind),
    .hd_last   (hd_last),
    .mc_valid  (mc_valid),
    .mc_ready  (1'b1),
    .mc_data   (mc_data),
    .cp_valid  (1'b0),
    .cp_tag    (16'd0),
    .cp_data   (64'd0)
  );

  always #4.16665 clk_core = ~clk_core;

  initial begin
    repeat (4) @(posedge clk_core);
    rst_n = 1'b1;
    repeat (100) @(posedge clk_core);
    $display("idle run done");
    $finish;
  end

endmodule
