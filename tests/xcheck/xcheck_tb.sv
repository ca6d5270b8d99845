`timescale 1ns/1ps

module xcheck_tb;

  localparam real PERIOD_NS = 8.6957;   // 115 MHz
  localparam int REPORT_LIMIT = 10;
  localparam int FABRIC_LATENCY = 12;   // cycles from a member command to its burst

  // PORTS
  logic        clk_core;
  logic        rst_n;
  logic        hc_valid;
  wire         hc_ready;
  logic [95:0] hc_data;
  wire         hd_valid;
  logic        hd_ready;
  wire  [63:0] hd_data;
  wire  [1:0]  hd_kind;
  wire         hd_last;
  wire         mc_valid;
  logic        mc_ready;
  wire  [71:0] mc_data;
  logic        cp_valid;
  logic [15:0] cp_tag;
  logic [63:0] cp_data;
  wire  [7:0]  scan_out;

  viterbo_spe dut (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out),
    .hc_valid  (hc_valid),
    .hc_ready  (hc_ready),
    .hc_data   (hc_data),
    .hd_valid  (hd_valid),
    .hd_ready  (hd_ready),
    .hd_data   (hd_data),
    .hd_kind   (hd_kind),
    .hd_last   (hd_last),
    .mc_valid  (mc_valid),
    .mc_ready  (mc_ready),
    .mc_data   (mc_data),
    .cp_valid  (cp_valid),
    .cp_tag    (cp_tag),
    .cp_data   (cp_data)
  );

  // CLOCK
  initial begin
    clk_core = 1'b0;
    forever #(PERIOD_NS / 2.0) clk_core = ~clk_core;
  end

  // OUTPUTS THAT MUST BE KNOWN
  // hc_ready, hd_valid and mc_valid are known in every cycle. The hd fields
  // count only while hd_valid is 1, and mc_data while mc_valid is 1, because
  // their registers are loaded without a reset. A plusarg can name more
  // outputs to be known in every cycle.
  string  always_known [$];
  int     unknown_count;
  bit     checking;
  longint cycle;

  function automatic void read_known_list();
    string list;
    string word;
    always_known = '{"hc_ready", "hd_valid", "mc_valid"};
    if (!$value$plusargs("always_known=%s", list)) return;
    always_known.delete();
    word = "";
    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list[index] == ",") begin
        if (word.len() > 0) always_known.push_back(word);
        word = "";
      end else begin
        word = {word, string'(list[index])};
      end
    end
  endfunction

  function automatic bit output_unknown(string name);
    case (name)
      "hc_ready": return $isunknown(hc_ready);
      "hd_valid": return $isunknown(hd_valid);
      "mc_valid": return $isunknown(mc_valid);
      "hd_kind":  return $isunknown(hd_kind);
      "hd_last":  return $isunknown(hd_last);
      "hd_data":  return $isunknown(hd_data);
      "mc_data":  return $isunknown(mc_data);
      "scan_out": return $isunknown(scan_out);
      default: $fatal(1, "no output named %s", name);
    endcase
    return 1'b0;
  endfunction

  function automatic void report_unknown(string what);
    unknown_count++;
    if (unknown_count <= REPORT_LIMIT) $display("%0.1f ns, cycle %0d: %s is unknown", $realtime, cycle, what);
  endfunction

  // The check starts at the first rising edge with rst_n low and samples on
  // every falling edge from then on.
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (rst_n === 1'b0) checking <= 1'b1;
  end

  always @(negedge clk_core) begin
    if (checking) begin
      foreach (always_known[index])
        if (output_unknown(always_known[index])) report_unknown(always_known[index]);
      if (hd_valid === 1'b1 && $isunknown({hd_kind, hd_last, hd_data})) report_unknown("hd while hd_valid");
      if (mc_valid === 1'b1 && $isunknown(mc_data)) report_unknown("mc_data while mc_valid");
    end
  end

  // TRAFFIC COUNTS
  int commands_taken;
  int member_commands;
  int header_beats;
  int data_beats;
  int readback_beats;
  int last_beats;

  always @(posedge clk_core) begin
    if (rst_n === 1'b1) begin
      if (hc_valid && hc_ready === 1'b1) commands_taken++;
      if (mc_valid === 1'b1 && mc_ready) member_commands++;
      if (hd_valid === 1'b1 && hd_ready) begin
        case (hd_kind)
          2'd0: data_beats++;
          2'd1: header_beats++;
          2'd2: readback_beats++;
          default: ;
        endcase
        if (hd_last === 1'b1) last_beats++;
      end
    end
  end

  // MEMBER FABRIC
  // Every member command is answered by one burst of eight beats, in command
  // order and FABRIC_LATENCY cycles after it.
  logic [12:0] burst_tag [$];
  longint      burst_due [$];
  int          beat;

  always @(posedge clk_core) begin
    if (rst_n === 1'b1 && mc_valid === 1'b1 && mc_ready) begin
      burst_tag.push_back({mc_data[24:21], mc_data[20:12]});
      burst_due.push_back(cycle + FABRIC_LATENCY);
    end
  end

  always @(negedge clk_core) begin
    cp_valid = 1'b0;
    cp_tag = '0;
    cp_data = '0;
    if (burst_tag.size() > 0 && burst_due[0] <= cycle) begin
      cp_valid = 1'b1;
      cp_tag = {burst_tag[0], 3'(beat)};
      cp_data = {burst_tag[0], 3'(beat), 48'h5A5A_0000_0000} ^ 64'(cycle);
      beat++;
      if (beat == 8) begin
        beat = 0;
        void'(burst_tag.pop_front());
        void'(burst_due.pop_front());
      end
    end
    // The host takes data in six cycles of seven.
    hd_ready = (cycle % 7) != 3;
    mc_ready = 1'b1;
  end

  // HOST COMMANDS
  function automatic logic [95:0] read_command(int volume, longint lba, int count);
    return {2'd0, 30'd0, volume[5:0], lba[41:0], count[15:0]};
  endfunction

  function automatic logic [95:0] config_command(int opcode, int space, int index, logic [63:0] data);
    logic [95:0] command;
    command = {opcode[1:0], 30'd0, data};
    command[89:88] = space[1:0];
    command[87:80] = index[7:0];
    return command;
  endfunction

  task automatic send(logic [95:0] command);
    @(negedge clk_core);
    hc_valid = 1'b1;
    hc_data = command;
    do @(posedge clk_core); while (hc_ready !== 1'b1);
    @(negedge clk_core);
    hc_valid = 1'b0;
    hc_data = '0;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  // RUN
  initial begin
    logic [63:0] volume_word;
    cycle = 0;
    checking = 1'b0;
    unknown_count = 0;
    beat = 0;
    read_known_list();
    rst_n = 1'b0;
    hc_valid = 1'b0;
    hc_data = '0;
    hd_ready = 1'b0;
    mc_ready = 1'b0;
    cp_valid = 1'b0;
    cp_tag = '0;
    cp_data = '0;

    // Reset, released on a falling edge
    wait_cycles(6);
    rst_n = 1'b1;
    wait_cycles(2);

    // RAID 5, three members, one-sector chunks, base 0, size one unit
    volume_word = '0;
    volume_word[49:25] = 25'd1;
    volume_word[53:50] = 4'd2;
    send(config_command(1, 0, 0, volume_word));
    send(config_command(1, 1, 6, 64'h1));              // volume 0 enabled
    send(config_command(1, 1, 3, 64'd4));              // prefetch depth, sectors
    send(config_command(1, 1, 5, 64'd1));              // epoch 1, starts issue
    send(config_command(2, 0, 9, 64'd0));              // volume 9, never written
    send(config_command(2, 1, 0, 64'd0));              // confirm count

    // Sequential stream on volume 0
    for (int lba = 0; lba < 6; lba++) begin
      send(read_command(0, lba, 1));
      wait_cycles(3);
    end
    wait_cycles(400);

    // Reset in mid-traffic, then one more read-back
    rst_n = 1'b0;
    wait_cycles(4);
    rst_n = 1'b1;
    wait_cycles(4);
    send(config_command(2, 1, 12, 64'd0));             // dropped completion beats
    wait_cycles(100);

    // VERDICT
    $display("commands %0d, member commands %0d, host beats: %0d headers, %0d data, %0d read-back, %0d last",
             commands_taken, member_commands, header_beats, data_beats, readback_beats, last_beats);
    if (unknown_count > 0) begin
      $display("XCHECK FAIL: %0d unknown samples", unknown_count);
      $fatal(1, "unknown control output");
    end
    if (member_commands < 16 || header_beats < 1 || data_beats < 64 || readback_beats < 3 || last_beats < 1) begin
      $display("XCHECK FAIL: the stimulus did not reach the member and host ports");
      $fatal(1, "too little traffic");
    end
    $display("XCHECK PASS: %0d cycles, always known: %p", cycle, always_known);
    $finish;
  end

endmodule
