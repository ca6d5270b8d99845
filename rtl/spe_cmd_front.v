// Host command decode, configuration registers, counters and the volume table.
module spe_cmd_front (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        flush,
  input  wire        hc_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [95:0] hc_data,               // bits 93:90 and 79:64 are reserved
  // verilator lint_on UNUSEDSIGNAL
  output reg         hc_ready,
  output reg         rd_valid,
  output reg  [5:0]  rd_volume,
  output reg  [41:0] rd_lba,
  output reg  [15:0] rd_count,
  output reg         volw_valid,
  output reg  [5:0]  volw_volume,
  output reg  [3:0]  cfg_confirm,
  output reg  [15:0] cfg_age_interval,
  output reg  [7:0]  cfg_age_limit,
  output reg  [19:0] cfg_depth,
  output reg  [23:0] cfg_timeout,
  output reg  [3:0]  cfg_epoch,
  output reg         issue_enable,
  input  wire        vt_req,
  input  wire [5:0]  vt_volume,
  output wire        vt_grant,
  output reg         vt_rvalid,
  output wire [63:0] vt_rdata,
  output reg         vt_active,
  output reg  [3:0]  vt_gen,
  input  wire [5:0]  head_gen_volume,
  output wire [3:0]  head_gen,
  output reg         flush_req,
  output wire        rb_valid,
  output wire [63:0] rb_data,
  input  wire        rb_ready,
  input  wire        ev_miss_dropped,
  input  wire        ev_cp_dropped,
  input  wire        ev_timeout,
  input  wire        ev_vol_abort,
  input  wire        ev_pf_dropped
);

  localparam READ_BACK_DEPTH = 3'd4;

  // INPUT BUFFER
  // Two entries, so that hc_ready can come from a flop at full rate. Reserved
  // command bits are not stored.
  wire [75:0] buffer_input;
  reg  [75:0] buffer_first;
  reg  [75:0] buffer_second;
  reg         buffer_write_pointer;
  reg         buffer_read_pointer;
  reg  [1:0]  buffer_count;
  reg  [1:0]  buffer_count_next;
  wire        buffer_push;
  wire        buffer_pop;
  wire [75:0] buffer_head;

  assign buffer_input = {hc_data[95:94], hc_data[89:80], hc_data[63:0]};
  assign buffer_push = hc_valid & hc_ready;
  assign buffer_head = buffer_read_pointer ? buffer_second : buffer_first;

  always @(posedge clk) begin
    if (buffer_push & ~buffer_write_pointer) begin
      buffer_first <= buffer_input;
    end
    if (buffer_push & buffer_write_pointer) begin
      buffer_second <= buffer_input;
    end
  end

  always @* begin
    buffer_count_next = buffer_count;
    if (buffer_push & ~buffer_pop) begin
      buffer_count_next = buffer_count + 2'd1;
    end else if (buffer_pop & ~buffer_push) begin
      buffer_count_next = buffer_count - 2'd1;
    end
  end

  // DECODE
  wire [1:0] head_opcode;
  wire [1:0] head_space;
  wire [7:0] head_index;
  wire [3:0] head_members_minus_one;
  wire       head_raid6;
  wire       head_degraded;
  wire [3:0] head_failed;
  wire       head_table_index;
  wire       head_geometry_valid;

  assign head_opcode = buffer_head[75:74];
  assign head_space = buffer_head[73:72];
  assign head_index = buffer_head[71:64];
  assign head_members_minus_one = buffer_head[53:50];
  assign head_raid6 = buffer_head[57];
  assign head_degraded = buffer_head[58];
  assign head_failed = buffer_head[62:59];
  assign head_table_index = (head_space == 2'd0) & (head_index[7:6] == 2'd0);
  // Base plus size must stay within 2^25 units, so that every member sector fits its 40 bits
  wire [25:0] head_extent;
  wire        head_extent_valid;

  assign head_extent = {1'b0, buffer_head[24:0]} + {1'b0, buffer_head[49:25]};
  assign head_extent_valid = ~head_extent[25] | (head_extent[24:0] == 25'd0);
  assign head_geometry_valid = (head_raid6 ? (head_members_minus_one >= 4'd3) : (head_members_minus_one >= 4'd2)) & ~(head_degraded & (head_failed > head_members_minus_one)) & head_extent_valid;

  reg        command_valid;
  reg        command_read;
  reg        command_reserved;
  reg        command_table_write;
  reg        command_table_refused;
  reg        command_table_read;
  reg        command_register_write;
  reg        command_register_read;
  reg        command_config_read;
  reg [7:0]  command_index;
  reg [63:0] command_data;

  wire execute;
  wire read_back_full;

  assign buffer_pop = (buffer_count != 2'd0) & (~command_valid | execute);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else if (buffer_pop) begin
      command_valid <= 1'b1;
    end else if (execute) begin
      command_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (buffer_pop) begin
      command_read <= (head_opcode == 2'd0);
      command_reserved <= (head_opcode == 2'd3);
      command_table_write <= (head_opcode == 2'd1) & head_table_index & head_geometry_valid;
      command_table_refused <= (head_opcode == 2'd1) & head_table_index & ~head_geometry_valid;
      command_table_read <= (head_opcode == 2'd2) & head_table_index;
      command_register_write <= (head_opcode == 2'd1) & (head_space == 2'd1);
      command_register_read <= (head_opcode == 2'd2) & (head_space == 2'd1);
      command_config_read <= (head_opcode == 2'd2);
      command_index <= head_index;
      command_data <= buffer_head[63:0];
    end
  end

  // EXECUTE
  // Commands take effect here one at a time and in order. The stage waits while
  // a flush is pending, so later commands see the flushed state.
  wire [5:0]  command_volume;
  wire [5:0]  command_table_address;
  wire [63:0] volume_enable;
  wire [63:0] volume_written;
  wire [3:0]  generation_next;
  wire        command_volume_active;
  wire        table_write;
  wire        table_read;
  wire        table_refused;
  wire        register_write;
  wire        epoch_write;
  wire        read_dropped;
  wire        reserved_dropped;
  wire        config_read;

  assign execute = command_valid & ~flush_req & ~(command_config_read & read_back_full);
  assign command_volume = command_data[63:58];
  assign command_table_address = command_index[5:0];
  assign command_volume_active = volume_enable[command_volume] & volume_written[command_volume];
  assign table_write = execute & command_table_write;
  assign table_read = execute & command_table_read & volume_written[command_table_address];
  assign table_refused = execute & command_table_refused;
  assign register_write = execute & command_register_write;
  assign epoch_write = register_write & (command_index == 8'd5);
  assign read_dropped = execute & command_read & ~command_volume_active;
  assign reserved_dropped = execute & command_reserved;
  assign config_read = execute & command_config_read;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      volw_valid <= 1'b0;
    end else begin
      rd_valid <= execute & command_read & command_volume_active;
      volw_valid <= table_write;
    end
  end

  always @(posedge clk) begin
    rd_volume <= command_volume;
    rd_lba <= command_data[57:16];
    rd_count <= command_data[15:0];
    volw_volume <= command_table_address;
  end

  // FLUSH AND ISSUE HOLD
  // Issue stays off from an epoch write until its flush, so that no command can
  // leave with the new epoch for a slot that the flush then recycles.
  reg flush_req_next;

  always @* begin
    flush_req_next = flush_req;
    if (flush) begin
      flush_req_next = 1'b0;
    end else if (epoch_write) begin
      flush_req_next = 1'b1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_req <= 1'b0;
      issue_enable <= 1'b0;
    end else begin
      flush_req <= flush_req_next;
      if (flush) begin
        issue_enable <= 1'b1;
      end else if (epoch_write) begin
        issue_enable <= 1'b0;
      end
    end
  end

  // INPUT BUFFER CONTROL
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write_pointer <= 1'b0;
      buffer_read_pointer <= 1'b0;
      buffer_count <= 2'd0;
      hc_ready <= 1'b0;
    end else begin
      if (buffer_push) begin
        buffer_write_pointer <= ~buffer_write_pointer;
      end
      if (buffer_pop) begin
        buffer_read_pointer <= ~buffer_read_pointer;
      end
      buffer_count <= buffer_count_next;
      hc_ready <= (buffer_count_next != 2'd2) & ~flush_req_next;
    end
  end

  // CONFIGURATION REGISTERS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_confirm <= 4'd2;
      cfg_age_interval <= 16'd1024;
      cfg_age_limit <= 8'd16;
      cfg_depth <= 20'd2048;
      cfg_timeout <= 24'h100000;
      cfg_epoch <= 4'd0;
    end else if (register_write) begin
      case (command_index)
        8'd0: cfg_confirm <= command_data[3:0];
        8'd1: cfg_age_interval <= command_data[15:0];
        8'd2: cfg_age_limit <= command_data[7:0];
        8'd3: cfg_depth <= command_data[19:0];
        8'd4: cfg_timeout <= command_data[23:0];
        8'd5: cfg_epoch <= command_data[3:0];
        default: ;
      endcase
    end
  end

  // PER-VOLUME STATE
  wire enable_write;
  wire [255:0] volume_generation;

  assign enable_write = register_write & (command_index == 8'd6);
  assign head_gen = volume_generation[4*head_gen_volume +: 4];
  assign generation_next = volume_generation[4*command_table_address +: 4] + 4'd1;

  genvar v;
  generate
    for (v = 0; v < 64; v = v + 1) begin : volume
      reg       enable;
      reg       written;
      reg [3:0] generation;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          enable <= 1'b0;
          written <= 1'b0;
          generation <= 4'd0;
        end else begin
          if (enable_write) begin
            enable <= command_data[v];
          end
          if (table_write & (command_table_address == v)) begin
            written <= 1'b1;
            generation <= generation_next;
          end
        end
      end

      assign volume_enable[v] = enable;
      assign volume_written[v] = written;
      assign volume_generation[4*v +: 4] = generation;
    end
  endgenerate

  // EVENT COUNTERS
  wire [7:0]   counter_event;
  wire [255:0] counter_value;

  assign counter_event = {ev_pf_dropped, ev_vol_abort, ev_timeout, ev_cp_dropped, ev_miss_dropped, read_dropped, table_refused, reserved_dropped};

  genvar c;
  generate
    for (c = 0; c < 8; c = c + 1) begin : counter
      reg [31:0] count;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          count <= 32'd0;
        end else if (counter_event[c] & ~(&count)) begin
          count <= count + 32'd1;
        end
      end

      assign counter_value[32*c +: 32] = count;
    end
  endgenerate

  // VOLUME TABLE
  // Configuration commands own the port in the cycle they execute, the mapper
  // gets it otherwise.
  wire        table_busy;
  wire        sram_enable;
  wire [5:0]  sram_address;
  wire [63:0] sram_rdata;
  wire        capture_clock;
  reg         sram_read_done;
  reg  [63:0] table_capture;

  assign table_busy = table_write | table_read;
  assign vt_grant = vt_req & ~table_busy & ~flush;
  assign sram_enable = table_busy | vt_grant;
  assign sram_address = table_busy ? command_table_address : vt_volume;

  spe_sram_1p_64x64 u_volume_table (
    .clk   (clk),
    .en    (sram_enable),
    .we    (table_write),
    .addr  (sram_address),
    .wdata (command_data),
    .rdata (sram_rdata)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_read_done <= 1'b0;
    end else begin
      sram_read_done <= sram_enable & ~table_write;
    end
  end

  spe_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (sram_read_done),
    .test_enable (scan_en),
    .clk_gated   (capture_clock)
  );

  // The macro output arrives late in the cycle, so it goes straight into this
  // register with no logic in front.
  always @(posedge capture_clock) begin
    table_capture <= sram_rdata;
  end

  // MAPPER READ PORT
  reg       vt_stage_valid;
  reg       vt_stage_active;
  reg       vt_stage_written;
  reg [3:0] vt_stage_gen;
  reg       vt_written;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vt_stage_valid <= 1'b0;
      vt_rvalid <= 1'b0;
    end else begin
      vt_stage_valid <= vt_grant;
      vt_rvalid <= vt_stage_valid & ~flush;
    end
  end

  always @(posedge clk) begin
    vt_stage_active <= volume_enable[vt_volume] & volume_written[vt_volume];
    vt_stage_written <= volume_written[vt_volume];
    vt_stage_gen <= volume_generation[4*vt_volume +: 4];
    vt_active <= vt_stage_active;
    vt_written <= vt_stage_written;
    vt_gen <= vt_stage_gen;
  end

  assign vt_rdata = table_capture & {64{vt_written}};

  // REGISTER READ
  reg [63:0] register_value;

  always @* begin
    register_value = 64'd0;
    if (command_register_read) begin
      case (command_index)
        8'd0: register_value[3:0] = cfg_confirm;
        8'd1: register_value[15:0] = cfg_age_interval;
        8'd2: register_value[7:0] = cfg_age_limit;
        8'd3: register_value[19:0] = cfg_depth;
        8'd4: register_value[23:0] = cfg_timeout;
        8'd5: register_value[3:0] = cfg_epoch;
        8'd6: register_value = volume_enable;
        8'd8: register_value[31:0] = counter_value[31:0];
        8'd9: register_value[31:0] = counter_value[63:32];
        8'd10: register_value[31:0] = counter_value[95:64];
        8'd11: register_value[31:0] = counter_value[127:96];
        8'd12: register_value[31:0] = counter_value[159:128];
        8'd13: register_value[31:0] = counter_value[191:160];
        8'd14: register_value[31:0] = counter_value[223:192];
        8'd15: register_value[31:0] = counter_value[255:224];
        default: ;
      endcase
    end
  end

  // READ-BACK PIPELINE
  // Every configuration read takes the table's two-cycle latency, so answers
  // stay in command order.
  reg        read_stage_valid;
  reg        read_stage_table;
  reg [63:0] read_stage_value;
  reg        read_late_valid;
  reg        read_late_table;
  reg [63:0] read_late_value;
  wire [63:0] read_result;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage_valid <= 1'b0;
      read_late_valid <= 1'b0;
    end else begin
      read_stage_valid <= config_read;
      read_late_valid <= read_stage_valid;
    end
  end

  always @(posedge clk) begin
    read_stage_table <= table_read;
    read_stage_value <= register_value;
    read_late_table <= read_stage_table;
    read_late_value <= read_stage_value;
  end

  assign read_result = read_late_table ? table_capture : read_late_value;

  // READ-BACK QUEUE
  // Space is reserved when the read executes, so the pipeline never meets a full queue.
  reg [63:0] queue_entry_0;
  reg [63:0] queue_entry_1;
  reg [63:0] queue_entry_2;
  reg [63:0] queue_entry_3;
  reg [1:0]  queue_write_pointer;
  reg [1:0]  queue_read_pointer;
  reg [2:0]  queue_count;
  reg [2:0]  queue_reserved;
  reg [63:0] queue_head;
  wire       queue_pop;

  assign rb_valid = (queue_count != 3'd0);
  assign rb_data = queue_head;
  assign queue_pop = rb_valid & rb_ready;
  assign read_back_full = (queue_reserved == READ_BACK_DEPTH);

  always @* begin
    case (queue_read_pointer)
      2'd0: queue_head = queue_entry_0;
      2'd1: queue_head = queue_entry_1;
      2'd2: queue_head = queue_entry_2;
      default: queue_head = queue_entry_3;
    endcase
  end

  always @(posedge clk) begin
    if (read_late_valid & (queue_write_pointer == 2'd0)) begin
      queue_entry_0 <= read_result;
    end
    if (read_late_valid & (queue_write_pointer == 2'd1)) begin
      queue_entry_1 <= read_result;
    end
    if (read_late_valid & (queue_write_pointer == 2'd2)) begin
      queue_entry_2 <= read_result;
    end
    if (read_late_valid & (queue_write_pointer == 2'd3)) begin
      queue_entry_3 <= read_result;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_pointer <= 2'd0;
      queue_read_pointer <= 2'd0;
      queue_count <= 3'd0;
      queue_reserved <= 3'd0;
    end else begin
      if (read_late_valid) begin
        queue_write_pointer <= queue_write_pointer + 2'd1;
      end
      if (queue_pop) begin
        queue_read_pointer <= queue_read_pointer + 2'd1;
      end
      if (read_late_valid & ~queue_pop) begin
        queue_count <= queue_count + 3'd1;
      end else if (queue_pop & ~read_late_valid) begin
        queue_count <= queue_count - 3'd1;
      end
      if (config_read & ~queue_pop) begin
        queue_reserved <= queue_reserved + 3'd1;
      end else if (queue_pop & ~config_read) begin
        queue_reserved <= queue_reserved - 3'd1;
      end
    end
  end

endmodule
