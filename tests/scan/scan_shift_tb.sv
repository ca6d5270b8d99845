`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int STREAM_LIMIT = 16384;
  localparam real PERIOD_NS = 40.0;     // 25 MHz shift clock
  localparam int REPORT_LIMIT = 5;

  // PORTS
  logic              clk_core;
  logic              rst_n;
  logic              scan_en;
  logic              test_mode;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  wire               hc_ready;
  wire               hd_valid;
  wire  [63:0]       hd_data;
  wire  [1:0]        hd_kind;
  wire               hd_last;
  wire               mc_valid;
  wire  [71:0]       mc_data;

  viterbo_spe dut (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .hc_valid  (1'b0),
    .hc_ready  (hc_ready),
    .hc_data   (96'd0),
    .hd_valid  (hd_valid),
    .hd_ready  (1'b0),
    .hd_data   (hd_data),
    .hd_kind   (hd_kind),
    .hd_last   (hd_last),
    .mc_valid  (mc_valid),
    .mc_ready  (1'b0),
    .mc_data   (mc_data),
    .cp_valid  (1'b0),
    .cp_tag    (16'd0),
    .cp_data   (64'd0)
  );

  // CHAIN DESCRIPTION
  int length [CHAINS];
  bit invert [CHAINS];
  int margin;
  int longest;

  // STREAMS
  bit stream [CHAINS][STREAM_LIMIT];
  int stream_length;

  // Three phases per chain: alternating bits, a single one walking through
  // zeros, then a maximal-length LFSR sequence with a seed of its own. The
  // phases are each longer than the chain, so every flop holds each of them.
  task automatic build_streams();
    int phase;
    phase = longest + margin;
    stream_length = 3 * phase + longest + margin;
    if (stream_length > STREAM_LIMIT) $fatal(1, "chains of %0d flops exceed the stream limit", longest);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr;
      lfsr = 16'hACE1 ^ 16'(chain * 16'h1F3B);
      for (int index = 0; index < stream_length; index++) begin
        if (index < phase) begin
          stream[chain][index] = 1'((index + chain) % 2);
        end else if (index < 2 * phase) begin
          stream[chain][index] = (index == phase + margin / 2 + chain);
        end else if (index < 3 * phase) begin
          stream[chain][index] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end else begin
          stream[chain][index] = 1'b0;
        end
      end
    end
  endtask

  // CLOCK
  initial begin
    clk_core = 1'b0;
    forever #(PERIOD_NS / 2.0) clk_core = ~clk_core;
  end

  // SHIFT AND COMPARE
  // Inputs change on the falling edge. The output sampled at the falling edge
  // after rising edge n carries the bit shifted in at edge n - length + 1.
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  initial begin
    int failed;
    int chains_read;
    chains_read = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      invert[chain] = 1'b0;
      if ($value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) chains_read++;
      begin
        int value;
        if ($value$plusargs($sformatf("invert%0d=%%d", chain), value)) invert[chain] = value != 0;
      end
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    if (!$value$plusargs("margin=%d", margin)) margin = 16;
    if (chains_read != CHAINS) $fatal(1, "chain lengths given for %0d of %0d chains", chains_read, CHAINS);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1) $fatal(1, "chain %0d has no length", chain);
      if (length[chain] > longest) longest = length[chain];
    end
    build_streams();

    // Shift mode with the reset pin released. In test_mode the pin drives
    // the flops' reset directly, and scan_en opens every clock gate.
    rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;

    for (int cycle = 0; cycle < stream_length; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        source = cycle - length[chain];
        if (source >= 0) begin
          bit expected;
          expected = stream[chain][source] ^ invert[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) first_mismatch[chain] = cycle;
            if (mismatches[chain] <= REPORT_LIMIT)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
        scan_in[chain] = stream[chain][cycle];
      end
    end

    // RESULTS
    failed = 0;
    $display("chain  length  compared  mismatches  first mismatch");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %6d  %8d  %10d  %14d", chain, length[chain], compared[chain], mismatches[chain],
               first_mismatch[chain]);
      if (mismatches[chain] > 0 || compared[chain] < 3 * (longest + margin)) failed++;
    end
    if (failed > 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1, "scan shift mismatch");
    end
    $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, stream_length);
    $finish;
  end

endmodule
