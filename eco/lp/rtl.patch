--- a/rtl/spe_cmd_front.v
+++ b/rtl/spe_cmd_front.v
@@ -2,6 +2,7 @@
 module spe_cmd_front (
   input  wire        clk,
   input  wire        rst_n,
+  input  wire        reset_active,
   input  wire        scan_en,
   input  wire        flush,
   input  wire        hc_valid,
@@ -57,15 +58,34 @@
   wire        buffer_push;
   wire        buffer_pop;
   wire [75:0] buffer_head;
+  wire        buffer_first_clock;
+  wire        buffer_second_clock;
 
   assign buffer_input = {hc_data[95:94], hc_data[89:80], hc_data[63:0]};
   assign buffer_push = hc_valid & hc_ready;
   assign buffer_head = buffer_read_pointer ? buffer_second : buffer_first;
 
-  always @(posedge clk) begin
+  spe_clock_gate u_buffer_first_gate (
+    .clk         (clk),
+    .enable      (buffer_push & ~buffer_write_pointer),
+    .test_enable (scan_en),
+    .clk_gated   (buffer_first_clock)
+  );
+
+  spe_clock_gate u_buffer_second_gate (
+    .clk         (clk),
+    .enable      (buffer_push & buffer_write_pointer),
+    .test_enable (scan_en),
+    .clk_gated   (buffer_second_clock)
+  );
+
+  always @(posedge buffer_first_clock) begin
     if (buffer_push & ~buffer_write_pointer) begin
       buffer_first <= buffer_input;
     end
+  end
+
+  always @(posedge buffer_second_clock) begin
     if (buffer_push & buffer_write_pointer) begin
       buffer_second <= buffer_input;
     end
@@ -121,6 +141,7 @@
 
   wire execute;
   wire read_back_full;
+  wire command_clock;
 
   assign buffer_pop = (buffer_count != 2'd0) & (~command_valid | execute);
 
@@ -134,7 +155,14 @@
     end
   end
 
-  always @(posedge clk) begin
+  spe_clock_gate u_command_gate (
+    .clk         (clk),
+    .enable      (buffer_pop),
+    .test_enable (scan_en),
+    .clk_gated   (command_clock)
+  );
+
+  always @(posedge command_clock) begin
     if (buffer_pop) begin
       command_read <= (head_opcode == 2'd0);
       command_reserved <= (head_opcode == 2'd3);
@@ -245,35 +273,95 @@
   end
 
   // CONFIGURATION REGISTERS
-  always @(posedge clk or negedge rst_n) begin
+  // The gate of every register with a reset also opens while the reset is
+  // held (reset_active from the synchronizer).
+  wire [5:0] config_write;
+  wire [5:0] config_clock;
+
+  genvar r;
+  generate
+    for (r = 0; r < 6; r = r + 1) begin : config_gate
+      assign config_write[r] = register_write & (command_index == r);
+
+      spe_clock_gate u_gate (
+        .clk         (clk),
+        .enable      (config_write[r] | reset_active),
+        .test_enable (scan_en),
+        .clk_gated   (config_clock[r])
+      );
+    end
+  endgenerate
+
+  always @(posedge config_clock[0] or negedge rst_n) begin
     if (!rst_n) begin
       cfg_confirm <= 4'd2;
+    end else if (config_write[0]) begin
+      cfg_confirm <= command_data[3:0];
+    end
+  end
+
+  always @(posedge config_clock[1] or negedge rst_n) begin
+    if (!rst_n) begin
       cfg_age_interval <= 16'd1024;
+    end else if (config_write[1]) begin
+      cfg_age_interval <= command_data[15:0];
+    end
+  end
+
+  always @(posedge config_clock[2] or negedge rst_n) begin
+    if (!rst_n) begin
       cfg_age_limit <= 8'd16;
+    end else if (config_write[2]) begin
+      cfg_age_limit <= command_data[7:0];
+    end
+  end
+
+  always @(posedge config_clock[3] or negedge rst_n) begin
+    if (!rst_n) begin
       cfg_depth <= 20'd2048;
+    end else if (config_write[3]) begin
+      cfg_depth <= command_data[19:0];
+    end
+  end
+
+  always @(posedge config_clock[4] or negedge rst_n) begin
+    if (!rst_n) begin
       cfg_timeout <= 24'h100000;
+    end else if (config_write[4]) begin
+      cfg_timeout <= command_data[23:0];
+    end
+  end
+
+  always @(posedge config_clock[5] or negedge rst_n) begin
+    if (!rst_n) begin
       cfg_epoch <= 4'd0;
-    end else if (register_write) begin
-      case (command_index)
-        8'd0: cfg_confirm <= command_data[3:0];
-        8'd1: cfg_age_interval <= command_data[15:0];
-        8'd2: cfg_age_limit <= command_data[7:0];
-        8'd3: cfg_depth <= command_data[19:0];
-        8'd4: cfg_timeout <= command_data[23:0];
-        8'd5: cfg_epoch <= command_data[3:0];
-        default: ;
-      endcase
+    end else if (config_write[5]) begin
+      cfg_epoch <= command_data[3:0];
     end
   end
 
   // PER-VOLUME STATE
   wire enable_write;
   wire [255:0] volume_generation;
+  wire [31:0] volume_pair_clock;
 
   assign enable_write = register_write & (command_index == 8'd6);
   assign head_gen = volume_generation[4*head_gen_volume +: 4];
   assign generation_next = volume_generation[4*command_table_address +: 4] + 4'd1;
 
+  // Two volumes share a gate
+  genvar p;
+  generate
+    for (p = 0; p < 32; p = p + 1) begin : volume_pair
+      spe_clock_gate u_gate (
+        .clk         (clk),
+        .enable      (enable_write | (table_write & (command_table_address[5:1] == p)) | reset_active),
+        .test_enable (scan_en),
+        .clk_gated   (volume_pair_clock[p])
+      );
+    end
+  endgenerate
+
   genvar v;
   generate
     for (v = 0; v < 64; v = v + 1) begin : volume
@@ -281,7 +369,7 @@
       reg       written;
       reg [3:0] generation;
 
-      always @(posedge clk or negedge rst_n) begin
+      always @(posedge volume_pair_clock[v / 2] or negedge rst_n) begin
         if (!rst_n) begin
           enable <= 1'b0;
           written <= 1'b0;
@@ -313,8 +401,16 @@
   generate
     for (c = 0; c < 8; c = c + 1) begin : counter
       reg [31:0] count;
+      wire       count_clock;
+
+      spe_clock_gate u_gate (
+        .clk         (clk),
+        .enable      (counter_event[c] | reset_active),
+        .test_enable (scan_en),
+        .clk_gated   (count_clock)
+      );
 
-      always @(posedge clk or negedge rst_n) begin
+      always @(posedge count_clock or negedge rst_n) begin
         if (!rst_n) begin
           count <= 32'd0;
         end else if (counter_event[c] & ~(&count)) begin
@@ -470,6 +566,8 @@
   reg [2:0]  queue_reserved;
   reg [63:0] queue_head;
   wire       queue_pop;
+  wire [3:0] queue_entry_clock;
+  wire       queue_control_clock;
 
   assign rb_valid = (queue_count != 3'd0);
   assign rb_data = queue_head;
@@ -485,22 +583,50 @@
     endcase
   end
 
-  always @(posedge clk) begin
+  genvar k;
+  generate
+    for (k = 0; k < 4; k = k + 1) begin : queue_entry_gate
+      spe_clock_gate u_gate (
+        .clk         (clk),
+        .enable      (read_late_valid & (queue_write_pointer == k)),
+        .test_enable (scan_en),
+        .clk_gated   (queue_entry_clock[k])
+      );
+    end
+  endgenerate
+
+  always @(posedge queue_entry_clock[0]) begin
     if (read_late_valid & (queue_write_pointer == 2'd0)) begin
       queue_entry_0 <= read_result;
     end
+  end
+
+  always @(posedge queue_entry_clock[1]) begin
     if (read_late_valid & (queue_write_pointer == 2'd1)) begin
       queue_entry_1 <= read_result;
     end
+  end
+
+  always @(posedge queue_entry_clock[2]) begin
     if (read_late_valid & (queue_write_pointer == 2'd2)) begin
       queue_entry_2 <= read_result;
     end
+  end
+
+  always @(posedge queue_entry_clock[3]) begin
     if (read_late_valid & (queue_write_pointer == 2'd3)) begin
       queue_entry_3 <= read_result;
     end
   end
 
-  always @(posedge clk or negedge rst_n) begin
+  spe_clock_gate u_queue_control_gate (
+    .clk         (clk),
+    .enable      (read_late_valid | queue_pop | config_read | reset_active),
+    .test_enable (scan_en),
+    .clk_gated   (queue_control_clock)
+  );
+
+  always @(posedge queue_control_clock or negedge rst_n) begin
     if (!rst_n) begin
       queue_write_pointer <= 2'd0;
       queue_read_pointer <= 2'd0;
--- a/rtl/spe_reset_sync.v
+++ b/rtl/spe_reset_sync.v
@@ -3,7 +3,8 @@
   input  wire clk,
   input  wire rst_n,
   input  wire test_mode,
-  output wire rst_n_sync
+  output wire rst_n_sync,
+  output wire reset_active
 );
 
   reg stage_first;
@@ -19,6 +20,12 @@
     end
   end
 
+  // Clock gates open while the synchronizer holds the reset, so that the
+  // registers behind them see clock edges in reset. A simulation that starts
+  // in reset has no edge on rst_n, and such a register would otherwise keep
+  // its start value until its gate first opens.
+  assign reset_active = ~stage_last;
+
   // Scan drives the reset straight from the pin. A mux cell is instantiated so that synthesis
   // cannot build the bypass from gates that glitch when test_mode is static.
   sg13g2_mux2_1 u_bypass (
--- a/rtl/spe_staging.v
+++ b/rtl/spe_staging.v
@@ -2,6 +2,7 @@
 module spe_staging (
   input  wire        clk,
   input  wire        rst_n,
+  input  wire        reset_active,
   input  wire        scan_en,
   input  wire        flush,
   input  wire [3:0]  cfg_epoch,
@@ -512,23 +513,75 @@
     end
   end
 
-  always @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      state_low <= 512'd0;
-      state_high <= 512'd0;
-    end else if (flush) begin
-      state_low <= 512'd0;
-      state_high <= 512'd0;
-    end else begin
-      state_low <= state_low_next;
-      state_high <= state_high_next;
+  // Four slots share a clock gate. Its enable holds every event that can move
+  // one of them, and the flush, which clears them all. A retired slot returns
+  // on update_valid with room, so update_valid alone opens its gate. It also
+  // opens while the reset is held.
+  genvar group;
+  wire [127:0] state_writes;
+
+  generate
+    for (group = 0; group < 128; group = group + 1) begin : gen_state_group
+      wire state_write;
+      wire state_clock;
+
+      assign state_write = reset_active || flush ||
+                           (alloc_valid && alloc_slot[8:2] == group) ||
+                           (update_valid && update_slot[8:2] == group) ||
+                           (idle_valid && idle_slot[8:2] == group) ||
+                           (drop_valid && drop_slot[8:2] == group);
+
+      assign state_writes[group] = state_write;
+
+      spe_clock_gate u_state_gate (
+        .clk         (clk),
+        .enable      (state_write),
+        .test_enable (scan_en),
+        .clk_gated   (state_clock)
+      );
+
+      always @(posedge state_clock or negedge rst_n) begin
+        if (!rst_n) begin
+          state_low[4*group +: 4] <= 4'd0;
+          state_high[4*group +: 4] <= 4'd0;
+        end else if (flush) begin
+          state_low[4*group +: 4] <= 4'd0;
+          state_high[4*group +: 4] <= 4'd0;
+        end else begin
+          state_low[4*group +: 4] <= state_low_next[4*group +: 4];
+          state_high[4*group +: 4] <= state_high_next[4*group +: 4];
+        end
+      end
     end
-  end
+  endgenerate
 
   // CHECKS
 
   wire [1:0] alloc_state = {state_high[alloc_slot], state_low[alloc_slot]};
 
+  // A slot moves only on an event of its own or the flush, so its gate may
+  // stay closed in every other cycle, and the flush opens every slot gate.
+  reg [511:0] slot_event;
+
+  always @(*) begin
+    for (index = 0; index < 512; index = index + 1) begin
+      slot_event[index] = (alloc_valid && alloc_slot == index[8:0]) ||
+                          (update_valid && update_slot == index[8:0]) ||
+                          (idle_valid && idle_slot == index[8:0]) ||
+                          (drop_valid && drop_slot == index[8:0]);
+    end
+  end
+
+  always @(posedge clk) begin
+    if (rst_n && !flush) begin
+      assert ((((state_low_next ^ state_low) | (state_high_next ^ state_high)) & ~slot_event) == 512'd0)
+        else $error("slot state moves with no event of its own");
+    end
+    if (rst_n && flush) begin
+      assert (&state_writes) else $error("flush leaves a slot gate closed");
+    end
+  end
+
   always @(posedge clk) begin
     if (alloc_valid) begin
       assert (!rst_n || (alloc_state == IDLE)) else $error("alloc of a slot that is not idle");
--- a/rtl/viterbo_spe.v
+++ b/rtl/viterbo_spe.v
@@ -26,14 +26,16 @@
 
   // RESET AND FLUSH
   wire rst_n_sync;
+  wire reset_active;
   wire flush;
   wire flush_req;
 
   spe_reset_sync u_reset_sync (
-    .clk        (clk_core),
-    .rst_n      (rst_n),
-    .test_mode  (test_mode),
-    .rst_n_sync (rst_n_sync)
+    .clk          (clk_core),
+    .rst_n        (rst_n),
+    .test_mode    (test_mode),
+    .rst_n_sync   (rst_n_sync),
+    .reset_active (reset_active)
   );
 
   // Chains are stitched in layout, where these outputs are reconnected
@@ -149,6 +151,7 @@
   spe_cmd_front u_cmd_front (
     .clk              (clk_core),
     .rst_n            (rst_n_sync),
+    .reset_active     (reset_active),
     .scan_en          (scan_en),
     .flush            (flush),
     .hc_valid         (hc_valid),
@@ -317,6 +320,7 @@
   spe_staging u_staging (
     .clk            (clk_core),
     .rst_n          (rst_n_sync),
+    .reset_active   (reset_active),
     .scan_en        (scan_en),
     .flush          (flush),
     .cfg_epoch      (cfg_epoch),
