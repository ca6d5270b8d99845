--- a/tb/viterbo_spe_tb.sv
+++ b/tb/viterbo_spe_tb.sv
@@ -172,6 +172,7 @@
   localparam int STREAM_ENTRIES = 12;
   localparam int SLOTS = 512;
   localparam int ERROR_LIMIT = 40;
+  localparam int REVISION = 1;           // register 7
 
   // BEAT KINDS
   localparam int KIND_DATA = 0;
@@ -312,6 +313,8 @@
   longint       epoch_write_cycle;
   int           depth_limit;         // largest depth set in this run
   longint       reset_release_cycle;
+  longint       interval_write_cycle;  // last write of register 1
+  longint       interval_before;       // register 1 before that write
 
   typedef struct {
     int     volume;
@@ -391,14 +394,23 @@
   endfunction
 
   // Ages are known as a range, because the phase of the age step is not visible.
+  // Interval 0 stops the step once its write has settled. An entry opened or hit
+  // within PIPE_MARGIN of that write may still take a step of the old interval.
   function automatic void age_bounds(int index, output longint low, output longint high);
     longint interval;
     longint elapsed;
     interval = longint'(register_value[1]);
-    if (interval == 0) interval = 1;
     elapsed = cycle - entries[index].age_ref;
-    low = entries[index].age_low + ((elapsed > PIPE_MARGIN) ? (elapsed - PIPE_MARGIN) / interval : 0);
-    high = entries[index].age_high + (elapsed + PIPE_MARGIN) / interval + 1;
+    if (interval == 0) begin
+      low = entries[index].age_low;
+      high = entries[index].age_high;
+      if (interval_before != 0 && entries[index].age_ref > interval_write_cycle &&
+          entries[index].age_ref < interval_write_cycle + PIPE_MARGIN)
+        high += PIPE_MARGIN / interval_before + 1;
+    end else begin
+      low = entries[index].age_low + ((elapsed > PIPE_MARGIN) ? (elapsed - PIPE_MARGIN) / interval : 0);
+      high = entries[index].age_high + (elapsed + PIPE_MARGIN) / interval + 1;
+    end
     if (low > 255) low = 255;
     if (high > 255) high = 255;
   endfunction
@@ -1283,7 +1295,11 @@
             count_event(9, 1, 1);
           end
         end else if (space == 1 && index <= 6) begin
-          if (index == 1) settle_ages();
+          if (index == 1) begin
+            settle_ages();
+            interval_before = longint'(register_value[1]);
+            interval_write_cycle = cycle;
+          end
           register_value[index] = value & register_mask(index);
           if (index == 3 && int'(register_value[3]) > depth_limit) depth_limit = int'(register_value[3]);
           if (index == 5) epoch_flush(int'(value[3:0]));
@@ -1305,6 +1321,9 @@
         end else if (space == 1 && index <= 6) begin
           expected.low = register_value[index];
           expected.high = register_value[index];
+        end else if (space == 1 && index == 7) begin
+          expected.low = REVISION;
+          expected.high = REVISION;
         end else if (space == 1 && index >= 8 && index <= 15) begin
           expected.low = 64'(counter_min[index]);
           expected.high = 64'(counter_max[index]);
@@ -3021,6 +3040,119 @@
     finish_test();
   endtask
 
+  // AGE STEP OFF RUN
+  // A full table is left idle at interval 0 and age limit 1 for longer than
+  // one age step of revision 0, which takes 65,536 cycles and the pipeline
+  // margin. With the step off, a new stream is not tracked and entry 0 keeps
+  // its stream.
+  task automatic test_age_off();
+    localparam int IDLE = 65_536 + 4 * PIPE_MARGIN;
+    longint expected;
+    longint seen;
+    latency_low = 8;
+    latency_high = 60;
+    start_block(11);
+    config_write(1, 3, 16);
+    config_write(1, 2, 1);
+    config_write(1, 1, 0);
+    write_volume(0, make_volume(0, 3, 2, 'h10, 2));
+    enable_volumes(64'h1);
+    wait_quiet(2 * PIPE_MARGIN);
+
+    // one read for each entry
+    for (int stream = 0; stream < STREAM_ENTRIES; stream++) set_stream(stream, 0, 1000 + 3000 * stream, 1);
+    run_streams(STREAM_ENTRIES, 1, 0);
+    wait_quiet(PIPE_MARGIN);
+    for (int index = 0; index < STREAM_ENTRIES; index++)
+      if (!entries[index].valid) fail($sformatf("entry %0d not opened by the first reads", index));
+    tick(IDLE);
+
+    // a new stream meets the full table
+    host_read(0, 50_000, 1);
+    wait_quiet(PIPE_MARGIN);
+    expected = counter_max[11];
+    if (counter_min[11] != expected) fail("the detector model is uncertain about register 11");
+
+    // The model takes the value read, so that the counter check at the end
+    // does not report the same miss again.
+    counter_min[11] = 0;
+    counter_max[11] = 64'hFFFF_FFFF;
+    read_register(11, seen);
+    if (seen != expected)
+      fail($sformatf("register 11 is %0d after a new stream met the full table idle for %0d cycles at interval 0, expected %0d",
+                     seen, IDLE, expected));
+    counter_min[11] = seen;
+    counter_max[11] = seen;
+
+    // two more reads confirm the stream of entry 0
+    for (int read = 0; read < 2; read++) begin
+      host_read(stream_volume[0], stream_lba[0], stream_length[0]);
+      stream_lba[0] += stream_length[0];
+    end
+    wait_quiet();
+    if (entries[0].requests == 0) begin
+      fail($sformatf("entry 0 replaced after %0d idle cycles at interval 0: its confirmed stream (volume %0d, next LBA %0d) got no prefetch",
+                     IDLE, stream_volume[0], stream_lba[0]));
+      model_uncertain = 1;
+    end
+    $display("age step off: %0d cycles idle, register 11 = %0d, %0d requests for the stream of entry 0", IDLE, seen,
+             entries[0].requests);
+    finish_test();
+  endtask
+
+  // REVISION RUN
+  // Register 7 is read-only and gives the revision. The age interval then goes
+  // from 16 to 0, which holds every age below the limit, and back to 16, after
+  // which the entries age out within the model's bound.
+  task automatic test_revision();
+    longint written;
+    latency_low = 8;
+    latency_high = 60;
+    start_block(12);
+    config_read(1, 7);
+    config_write(1, 7, 64'hFE);
+    config_write(1, 7, '1);
+    config_read(1, 7);
+    read_counters();
+    $display("register 7 reads %0d after two writes", register_seen[7]);
+
+    // interval 0 holds the ages
+    config_write(1, 3, 16);
+    config_write(1, 2, 4);
+    config_write(1, 1, 16);
+    write_volume(0, make_volume(0, 3, 2, 'h10, 2));
+    enable_volumes(64'h1);
+    wait_quiet(2 * PIPE_MARGIN);
+    for (int stream = 0; stream < STREAM_ENTRIES; stream++) set_stream(stream, 0, 1000 + 3000 * stream, 1);
+    run_streams(STREAM_ENTRIES, 1, 0);
+    config_write(1, 1, 0);
+    wait_quiet(PIPE_MARGIN);
+    for (int index = 0; index < STREAM_ENTRIES; index++)
+      if (age_state(index) != 0) fail($sformatf("entry %0d may have aged out before the interval went to 0", index));
+    tick(2000);
+    host_read(0, 50_000, 1);
+    read_counters();
+
+    // interval 16 again, and a new stream takes entry 0
+    config_write(1, 1, 16);
+    while (hc_queue.size() > 0) tick();
+    written = cycle;
+    tick(6 * PIPE_MARGIN);
+    for (int index = 0; index < STREAM_ENTRIES; index++)
+      if (age_state(index) != 1) fail($sformatf("entry %0d not surely aged out %0d cycles after the interval went to 16", index,
+                                                cycle - written));
+    set_stream(STREAM_ENTRIES, 0, 60_000, 1);
+    for (int read = 0; read < 3; read++) begin
+      host_read(stream_volume[STREAM_ENTRIES], stream_lba[STREAM_ENTRIES], stream_length[STREAM_ENTRIES]);
+      stream_lba[STREAM_ENTRIES] += stream_length[STREAM_ENTRIES];
+    end
+    wait_quiet();
+    if (!entries[0].valid || entries[0].first_lba != 60_000 || entries[0].requests == 0)
+      fail($sformatf("the new stream did not take aged entry 0 and prefetch, %0d cycles after the interval went from 0 to 16",
+                     6 * PIPE_MARGIN));
+    finish_test();
+  endtask
+
   // MAIN
   initial begin
     cycle = 0;
@@ -3047,6 +3179,8 @@
     stream_count = 0;
     model_uncertain = 0;
     reset_release_cycle = 0;
+    interval_write_cycle = -100000;
+    interval_before = 1024;
     depth_limit = 2048;
     data_beats = 0;
     header_beats = 0;
@@ -3128,6 +3262,8 @@
       "reset": test_reset();
       "volume_end": test_volume_end();
       "rebuild_large": test_rebuild_large();
+      "age_off": test_age_off();
+      "revision": test_revision();
       default: begin
         fail($sformatf("unknown test %s", test_name));
         finish_run();
