// Host-order release, request framing, output FIFO and flush sequencing.
module spe_reorder (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        flush_req,
  output reg         flush,
  input  wire [23:0] cfg_timeout,
  input  wire        ro_wr_valid,
  input  wire [8:0]  ro_wr_pos,
  input  wire [31:0] ro_wr_data,
  input  wire [9:0]  pos_tail,
  input  wire        st_wr_valid,
  input  wire [7:0]  st_wr_id,
  input  wire [47:0] st_wr_data,
  output wire        st_wr_ready,
  output reg  [8:0]  req_head,
  output wire [8:0]  head_slot,
  input  wire [1:0]  head_state,
  output reg         rel_valid,
  output reg  [8:0]  rel_slot,
  input  wire        rel_data_valid,
  input  wire [63:0] rel_data,
  output reg         idle_valid,
  output reg  [8:0]  idle_slot,
  output reg         push_a_valid,
  output reg  [8:0]  push_a_slot,
  input  wire        push_a_ready,
  output reg         drop_valid,
  output reg  [8:0]  drop_slot,
  input  wire        drop_ready,
  output wire [5:0]  head_gen_volume,
  input  wire [3:0]  head_gen,
  input  wire        rb_valid,
  input  wire [63:0] rb_data,
  output wire        rb_ready,
  output reg         hd_valid,
  output reg  [63:0] hd_data,
  output reg  [1:0]  hd_kind,
  output reg         hd_last,
  input  wire        hd_ready,
  output reg         ev_timeout,
  output reg         ev_vol_abort
);

  localparam [1:0] FILLED = 2'd2;

  localparam [1:0] KIND_DATA   = 2'd0;
  localparam [1:0] KIND_HEADER = 2'd1;
  localparam [1:0] KIND_READ   = 2'd2;
  localparam [1:0] KIND_ERROR  = 2'd3;

  // Room for one slot of beats in flight plus the credit return delay
  localparam [4:0] FIFO_DEPTH = 5'd16;

  // HEAD ENTRY FETCH

  reg  [9:0]  tail_position;
  reg  [9:0]  head_position;
  reg         fetch_pending;
  reg         entry_valid;
  reg         state_valid;
  reg  [1:0]  slot_state;
  reg  [22:0] entry_data;

  wire [3:0] entry_gen = entry_data[22:19];
  wire [7:0] entry_request = entry_data[18:11];
  wire       entry_last = entry_data[10];
  wire       entry_first = entry_data[9];
  wire [8:0] entry_slot = entry_data[8:0];

  wire consume;
  wire request_end;

  // pos_tail is registered once more, so a position is read at least one
  // cycle after the cycle in which the issuer writes it.
  wire fetch = !entry_valid && !fetch_pending && head_position != tail_position &&
               !flush_req && !flush;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_position <= 10'd0;
      head_position <= 10'd0;
      fetch_pending <= 1'b0;
      entry_valid <= 1'b0;
      state_valid <= 1'b0;
    end else if (flush) begin
      tail_position <= 10'd0;
      head_position <= 10'd0;
      fetch_pending <= 1'b0;
      entry_valid <= 1'b0;
      state_valid <= 1'b0;
    end else begin
      tail_position <= pos_tail;
      fetch_pending <= fetch;
      if (fetch_pending) begin
        entry_valid <= 1'b1;
      end else if (consume) begin
        entry_valid <= 1'b0;
      end
      state_valid <= entry_valid && !consume;
      if (consume) begin
        head_position <= head_position + 10'd1;
      end
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  wire [31:0] ro_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  spe_sram_2p_512x32 u_reorder_sram (
    .clk     (clk),
    .wr_en   (ro_wr_valid),
    .wr_addr (ro_wr_pos),
    .wr_data (ro_wr_data),
    .rd_en   (fetch),
    .rd_addr (head_position[8:0]),
    .rd_data (ro_rdata)
  );

  wire entry_clock;

  spe_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (fetch_pending),
    .test_enable (scan_en),
    .clk_gated   (entry_clock)
  );

  // Bits 31:23 of the entry are written as zero and not captured
  always @(posedge entry_clock) begin
    entry_data <= ro_rdata[22:0];
  end

  assign head_slot = entry_slot;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_state <= 2'd0;
    end else begin
      slot_state <= head_state;
    end
  end

  // REQUEST HEADER FETCH

  reg         header_pending;
  reg         header_valid;
  reg         gen_valid;
  reg  [3:0]  volume_gen;
  reg  [47:0] header_data;
  reg         header_stale;
  reg         request_open;
  reg         skip_mode;
  reg         emit_header;
  reg  [3:1]  pipe_valid;
  reg  [1:0]  pipe_kind [1:3];

  wire header_in_pipe = emit_header ||
                        (pipe_valid[1] && pipe_kind[1] == KIND_HEADER) ||
                        (pipe_valid[2] && pipe_kind[2] == KIND_HEADER) ||
                        (pipe_valid[3] && pipe_kind[3] == KIND_HEADER);

  // The header register stays until its beat has been written to the FIFO
  wire header_read = entry_valid && entry_first && !request_open && !skip_mode &&
                     !header_valid && !header_pending && !header_in_pipe &&
                     !flush_req && !flush;

  assign st_wr_ready = !header_read;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_pending <= 1'b0;
      header_valid <= 1'b0;
      gen_valid <= 1'b0;
      volume_gen <= 4'd0;
    end else if (flush) begin
      header_pending <= 1'b0;
      header_valid <= 1'b0;
      gen_valid <= 1'b0;
    end else begin
      header_pending <= header_read;
      if (header_pending) begin
        header_valid <= 1'b1;
      end else if (request_end) begin
        header_valid <= 1'b0;
      end
      gen_valid <= header_valid && !request_end;
      volume_gen <= head_gen;
    end
  end

  wire [47:0] st_rdata;

  spe_sram_1p_256x48 u_stripe_sram (
    .clk   (clk),
    .en    (header_read || st_wr_valid),
    .we    (!header_read),
    .addr  (header_read ? entry_request : st_wr_id),
    .wdata (st_wr_data),
    .rdata (st_rdata)
  );

  wire header_clock;

  spe_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_pending),
    .test_enable (scan_en),
    .clk_gated   (header_clock)
  );

  always @(posedge header_clock) begin
    header_data <= st_rdata;
  end

  assign head_gen_volume = header_data[47:42];

  // HEAD TIMEOUT

  reg  [23:0] wait_count;
  reg         timeout_pending;

  wire waiting = entry_valid && !skip_mode && !timeout_pending && cfg_timeout != 24'd0 &&
                 !(state_valid && slot_state == FILLED);
  wire [23:0] wait_next = wait_count + 24'd1;

  // RELEASE DECISION

  reg         emit_error;
  reg         burst_active;
  reg  [2:0]  burst_count;
  reg  [8:0]  burst_slot;
  reg         burst_last;
  reg         free_wait;
  reg  [3:0]  request_gen;
  reg  [4:0]  space;

  wire schedule_free = !burst_active || burst_count == 3'd7;
  wire push_free = !push_a_valid || push_a_ready;
  wire burst_end = burst_active && burst_count == 3'd7;
  wire slot_path_free = schedule_free && !free_wait && (!burst_active || push_free);
  wire space_beat = space != 5'd0;
  wire space_slot = space >= 5'd8;

  wire abort_now = request_open && gen_valid && volume_gen != request_gen;
  wire error_want = request_open && (abort_now || timeout_pending || flush_req);
  wire do_error = error_want && schedule_free && space_beat;

  wire header_want = !request_open && !skip_mode && !flush_req && entry_valid &&
                     entry_first && gen_valid;
  wire do_header = header_want && schedule_free && space_beat;

  wire release_want = request_open && !error_want && entry_valid && state_valid &&
                      slot_state == FILLED;
  wire do_release = release_want && slot_path_free && space_slot;

  wire drop_start = skip_mode && entry_valid && !drop_valid && !flush_req;
  wire drop_fire = drop_valid && drop_ready;

  assign consume = do_release || drop_fire;
  assign request_end = consume && entry_last;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count <= 24'd0;
      timeout_pending <= 1'b0;
    end else if (flush) begin
      wait_count <= 24'd0;
      timeout_pending <= 1'b0;
    end else if (fetch_pending) begin
      wait_count <= 24'd0;
      timeout_pending <= 1'b0;
    end else if (do_error) begin
      timeout_pending <= 1'b0;
    end else if (waiting) begin
      wait_count <= wait_next;
      timeout_pending <= wait_next >= cfg_timeout;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_open <= 1'b0;
      request_gen <= 4'd0;
      skip_mode <= 1'b0;
      header_stale <= 1'b0;
      req_head <= 9'd0;
      ev_timeout <= 1'b0;
      ev_vol_abort <= 1'b0;
    end else if (flush) begin
      request_open <= 1'b0;
      skip_mode <= 1'b0;
      req_head <= 9'd0;
      ev_timeout <= 1'b0;
      ev_vol_abort <= 1'b0;
    end else begin
      ev_timeout <= do_error && !abort_now && timeout_pending;
      ev_vol_abort <= do_error && abort_now;
      if (do_header) begin
        request_open <= 1'b1;
        request_gen <= volume_gen;
        header_stale <= volume_gen != entry_gen;
      end else if (do_error || (do_release && entry_last)) begin
        request_open <= 1'b0;
      end
      if (do_error) begin
        skip_mode <= 1'b1;
      end else if (drop_fire && entry_last) begin
        skip_mode <= 1'b0;
      end
      if (request_end) begin
        req_head <= req_head + 9'd1;
      end
    end
  end

  // SKIP DROPS

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_valid <= 1'b0;
      drop_slot <= 9'd0;
    end else if (flush) begin
      drop_valid <= 1'b0;
    end else if (drop_start) begin
      drop_valid <= 1'b1;
      drop_slot <= entry_slot;
    end else if (drop_ready) begin
      drop_valid <= 1'b0;
    end
  end

  // BEAT SCHEDULE

  // A slot holds the schedule for 8 cycles, a header or error beat for one.
  // The slot is freed after bank 7 has been read, in the cycle after its burst.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rel_valid <= 1'b0;
      rel_slot <= 9'd0;
      emit_header <= 1'b0;
      emit_error <= 1'b0;
      burst_active <= 1'b0;
      burst_count <= 3'd0;
      burst_slot <= 9'd0;
      burst_last <= 1'b0;
      free_wait <= 1'b0;
      push_a_valid <= 1'b0;
      push_a_slot <= 9'd0;
      idle_valid <= 1'b0;
      idle_slot <= 9'd0;
    end else if (flush) begin
      rel_valid <= 1'b0;
      emit_header <= 1'b0;
      emit_error <= 1'b0;
      burst_active <= 1'b0;
      free_wait <= 1'b0;
      push_a_valid <= 1'b0;
      idle_valid <= 1'b0;
    end else begin
      rel_valid <= do_release;
      emit_header <= do_header;
      emit_error <= do_error;
      if (do_release) begin
        rel_slot <= entry_slot;
        burst_active <= 1'b1;
        burst_count <= 3'd0;
        burst_slot <= entry_slot;
        burst_last <= entry_last;
      end else if (burst_active) begin
        burst_count <= burst_count + 3'd1;
        burst_active <= !burst_end;
      end
      idle_valid <= 1'b0;
      if ((burst_end || free_wait) && push_free) begin
        push_a_valid <= 1'b1;
        push_a_slot <= burst_slot;
        idle_valid <= 1'b1;
        idle_slot <= burst_slot;
        free_wait <= 1'b0;
      end else begin
        if (burst_end) begin
          free_wait <= 1'b1;
        end
        if (push_a_ready) begin
          push_a_valid <= 1'b0;
        end
      end
    end
  end

  // BEAT PIPELINE

  // Matches the staging read latency, so a descriptor meets its data beat
  reg  [3:1] pipe_last;

  wire       emit_valid = emit_header || emit_error || burst_active;
  wire [1:0] emit_kind = emit_header ? KIND_HEADER : emit_error ? KIND_ERROR : KIND_DATA;
  wire       emit_last = burst_end && burst_last;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= 3'd0;
      pipe_last <= 3'd0;
      pipe_kind[1] <= KIND_DATA;
      pipe_kind[2] <= KIND_DATA;
      pipe_kind[3] <= KIND_DATA;
    end else if (flush) begin
      pipe_valid <= 3'd0;
    end else begin
      pipe_valid <= {pipe_valid[2:1], emit_valid};
      pipe_last <= {pipe_last[2:1], emit_last};
      pipe_kind[1] <= emit_kind;
      pipe_kind[2] <= pipe_kind[1];
      pipe_kind[3] <= pipe_kind[2];
    end
  end

  // OUTPUT FIFO

  reg  [4:0] write_pointer;
  reg  [4:0] read_pointer;
  reg        pop_return;

  wire        fifo_write = (pipe_valid[3] && pipe_kind[3] != KIND_DATA) || rel_data_valid;
  wire [4:0]  fifo_count = write_pointer - read_pointer;
  wire        fifo_ready = write_pointer != read_pointer;
  wire [63:0] beat_data = pipe_kind[3] == KIND_DATA ? rel_data :
                          pipe_kind[3] == KIND_HEADER ? {15'd0, header_stale, header_data} :
                          64'd0;
  wire [66:0] fifo_input = {pipe_kind[3], pipe_last[3], beat_data};
  wire [66:0] fifo_word [0:15];

  genvar entry;

  generate
    for (entry = 0; entry < 16; entry = entry + 1) begin : gen_fifo
      reg  [66:0] word;
      wire        word_clock;

      spe_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (fifo_write && write_pointer[3:0] == entry),
        .test_enable (scan_en),
        .clk_gated   (word_clock)
      );

      always @(posedge word_clock) begin
        word <= fifo_input;
      end

      assign fifo_word[entry] = word;
    end
  endgenerate

  // OUTPUT STAGE

  reg         readback_valid;
  reg  [63:0] readback_data;
  reg         last_was_readback;

  // Read-back beats alternate with queued beats when both wait
  wire pick_readback = readback_valid && (!fifo_ready || !last_was_readback);
  wire pick_fifo = fifo_ready && !pick_readback;
  wire out_load = hd_ready || !hd_valid;
  wire pop = out_load && pick_fifo;
  wire [66:0] head_word = fifo_word[read_pointer[3:0]];

  assign rb_ready = !readback_valid;

  wire readback_clock;

  spe_clock_gate u_readback_gate (
    .clk         (clk),
    .enable      (rb_valid && !readback_valid),
    .test_enable (scan_en),
    .clk_gated   (readback_clock)
  );

  always @(posedge readback_clock) begin
    readback_data <= rb_data;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readback_valid <= 1'b0;
      last_was_readback <= 1'b0;
      hd_valid <= 1'b0;
      write_pointer <= 5'd0;
      read_pointer <= 5'd0;
      pop_return <= 1'b0;
      space <= FIFO_DEPTH;
    end else begin
      if (rb_valid && !readback_valid) begin
        readback_valid <= 1'b1;
      end else if (out_load && pick_readback) begin
        readback_valid <= 1'b0;
      end
      if (out_load) begin
        hd_valid <= pick_readback || pick_fifo;
        last_was_readback <= pick_readback;
      end
      if (fifo_write) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 5'd1;
      end
      pop_return <= pop;
      space <= space - (do_release ? 5'd8 : {4'd0, do_header || do_error}) +
               {4'd0, pop_return};
    end
  end

  wire output_clock;

  spe_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .clk_gated   (output_clock)
  );

  always @(posedge output_clock or negedge rst_n) begin
    if (!rst_n) begin
      hd_kind <= KIND_DATA;
      hd_last <= 1'b0;
    end else if (pick_readback) begin
      hd_kind <= KIND_READ;
      hd_last <= 1'b0;
    end else begin
      hd_kind <= head_word[66:65];
      hd_last <= head_word[64];
    end
  end

  always @(posedge output_clock) begin
    hd_data <= pick_readback ? readback_data : head_word[63:0];
  end

  // FLUSH SEQUENCE

  // The pulse waits until the open request has its error beat and every
  // released beat has reached the FIFO, which the flush does not clear.
  wire drained = !burst_active && !emit_header && !emit_error && pipe_valid == 3'd0 &&
                 !rel_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush <= 1'b0;
    end else begin
      flush <= flush_req && !flush && !request_open && drained;
    end
  end

  // RELEASE LATENCY CHECK

  // Follows the first beat of one release at a time, a header or data beat 0,
  // from the decision cycle to its load into the hd output register. The check
  // is skipped when more than one older beat was queued in the decision cycle,
  // or when the output stage was held or loaded a read-back beat in any cycle
  // from the decision cycle on.
  reg        burst_first;
  reg  [3:1] pipe_first;
  reg        watch_active;
  reg        watch_placed;
  reg        watch_blocked;
  reg  [3:0] watch_age;
  reg  [3:0] watch_index;

  wire emit_first = emit_header || (burst_active && burst_count == 3'd0 && !burst_first);
  wire watch_start = (do_header || (do_release && !entry_first)) && !watch_active;
  wire watch_done = watch_active && watch_placed && pop && read_pointer[3:0] == watch_index;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_first <= 1'b0;
      pipe_first <= 3'd0;
      watch_active <= 1'b0;
      watch_placed <= 1'b0;
      watch_blocked <= 1'b0;
      watch_age <= 4'd0;
      watch_index <= 4'd0;
    end else begin
      if (do_release) begin
        burst_first <= entry_first;
      end
      pipe_first <= {pipe_first[2:1], emit_first};
      if (watch_start) begin
        watch_active <= 1'b1;
        watch_placed <= 1'b0;
        watch_blocked <= fifo_count > 5'd1 || (hd_valid && !hd_ready) ||
                         (out_load && pick_readback);
        watch_age <= 4'd2;
      end else if (watch_active) begin
        if (watch_age != 4'd15) begin
          watch_age <= watch_age + 4'd1;
        end
        if ((hd_valid && !hd_ready) || (out_load && pick_readback)) begin
          watch_blocked <= 1'b1;
        end
        if (!watch_placed && fifo_write && pipe_first[3]) begin
          watch_placed <= 1'b1;
          watch_index <= write_pointer[3:0];
        end
        if (watch_done) begin
          watch_active <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (watch_done && !watch_blocked) begin
      assert (!rst_n || (watch_age <= 4'd6)) else $error("first beat of a release reached hd later than 6 cycles");
    end
    if (fifo_write) begin
      assert (!rst_n || (fifo_count != FIFO_DEPTH)) else $error("output FIFO written while full");
    end
    if (rel_data_valid || pipe_valid[3]) begin
      assert (!rst_n || (rel_data_valid == (pipe_valid[3] && pipe_kind[3] == KIND_DATA))) else $error("release data out of step with its descriptor");
    end
  end

endmodule
