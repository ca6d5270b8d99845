// Completion staging banks, slot states and the release read path.
module spe_staging (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        flush,
  input  wire [3:0]  cfg_epoch,
  input  wire        cp_valid,
  input  wire [15:0] cp_tag,
  input  wire [63:0] cp_data,
  input  wire        alloc_valid,
  input  wire [8:0]  alloc_slot,
  input  wire [8:0]  head_slot,
  output wire [1:0]  head_state,
  input  wire        rel_valid,
  input  wire [8:0]  rel_slot,
  output reg         rel_data_valid,
  output reg  [63:0] rel_data,
  input  wire        idle_valid,
  input  wire [8:0]  idle_slot,
  input  wire        drop_valid,
  input  wire [8:0]  drop_slot,
  output wire        drop_ready,
  output wire        push_b_valid,
  output wire [8:0]  push_b_slot,
  input  wire        push_b_ready,
  output reg         ev_cp_dropped
);

  localparam [1:0] IDLE      = 2'd0;
  localparam [1:0] IN_FLIGHT = 2'd1;
  localparam [1:0] FILLED    = 2'd2;
  localparam [1:0] RETIRED   = 2'd3;

  integer index;

  // SLOT STATES

  reg  [511:0] state_low;          // in flight or retired
  reg  [511:0] state_high;         // filled or retired
  reg  [511:0] state_low_next;
  reg  [511:0] state_high_next;

  // COMPLETION PIN REGISTERS

  reg         pin_valid;
  reg  [15:0] pin_tag;
  reg  [63:0] pin_data;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= cp_valid;
    end
  end

  always @(posedge clk) begin
    pin_tag <= cp_tag;
    pin_data <= cp_data;
  end

  // STATE LOOKUP STAGE

  // The state lookup takes the cycle after the pin registers alone, and the
  // beat is judged in the next cycle.
  wire [3:0] pin_epoch = pin_tag[15:12];
  wire [8:0] pin_slot = pin_tag[11:3];
  wire [2:0] pin_beat = pin_tag[2:0];

  reg         look_valid;
  reg         look_flushed;        // taken in the flush cycle, always dropped
  reg  [8:0]  look_slot;
  reg  [2:0]  look_beat;
  reg         look_epoch;          // epoch matches the register
  reg  [1:0]  look_state;
  reg         look_ahead;
  reg  [63:0] look_data;

  reg         event_valid;
  reg         event_full;
  reg  [8:0]  event_slot;
  reg         update_valid;
  reg         update_full;
  reg  [8:0]  update_slot;

  // A beat in the pin register during the flush is still judged and counted.
  // Its state was looked up before the slots went idle, so it is dropped
  // whatever its epoch.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      look_valid <= 1'b0;
      look_flushed <= 1'b0;
    end else begin
      look_valid <= pin_valid;
      look_flushed <= flush;
    end
  end

  // The update applied at the end of this cycle is not in the looked-up state
  always @(posedge clk) begin
    look_slot <= pin_slot;
    look_beat <= pin_beat;
    look_epoch <= pin_epoch == cfg_epoch;
    look_state <= {state_high[pin_slot], state_low[pin_slot]};
    look_ahead <= update_valid && update_slot == pin_slot;
  end

  wire look_data_clock;

  spe_clock_gate u_look_data_gate (
    .clk         (clk),
    .enable      (pin_valid),
    .test_enable (scan_en),
    .clk_gated   (look_data_clock)
  );

  always @(posedge look_data_clock) begin
    look_data <= pin_data;
  end

  // BEAT CHECK

  reg        track_active;
  reg  [8:0] track_slot;
  reg  [2:0] track_beat;

  // A slot whose completion is still on its way to the state flops is treated
  // as not in flight, so a stray beat after beat 7 can not overwrite its data.
  wire complete_ahead = look_ahead ||
                        (event_valid && event_slot == look_slot) ||
                        (update_valid && update_slot == look_slot);

  wire in_order = (look_beat == 3'd0) ||
                  (track_active && track_slot == look_slot && track_beat == look_beat);
  wire beat_accept = look_valid && !look_flushed && look_epoch && !complete_ahead &&
                     look_state == IN_FLIGHT && in_order;
  wire beat_return = look_valid && !look_flushed && look_epoch && !complete_ahead &&
                     look_state == RETIRED && look_beat == 3'd7;

  // Any dropped beat ends the tracked burst, so the rest of that burst is
  // dropped too and its slot is never filled.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_active <= 1'b0;
      track_slot <= 9'd0;
      track_beat <= 3'd0;
    end else if (flush) begin
      track_active <= 1'b0;
    end else if (look_valid) begin
      track_active <= beat_accept && look_beat != 3'd7;
      track_slot <= look_slot;
      track_beat <= look_beat + 3'd1;
    end
  end

  // The flush cancels every effect of a beat judged in its cycle, so that
  // beat is counted as dropped even when it passed the checks.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_cp_dropped <= 1'b0;
    end else begin
      ev_cp_dropped <= look_valid && (flush || !beat_accept);
    end
  end

  // WRITE BUS

  // Registered about halfway along the band, on the way west to the banks
  reg  [7:0]  bus_bank;
  reg  [8:0]  bus_slot;
  reg  [63:0] bus_data;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_bank <= 8'd0;
    end else if (flush) begin
      bus_bank <= 8'd0;
    end else begin
      bus_bank <= {8{beat_accept}} & (8'd1 << look_beat);
    end
  end

  always @(posedge clk) begin
    bus_slot <= look_slot;
  end

  wire bus_data_clock;

  spe_clock_gate u_bus_data_gate (
    .clk         (clk),
    .enable      (look_valid),
    .test_enable (scan_en),
    .clk_gated   (bus_data_clock)
  );

  always @(posedge bus_data_clock) begin
    bus_data <= look_data;
  end

  // COMPLETION EVENTS

  // Applied one cycle after the latest possible beat 7 write, which is the
  // cycle it spends in the bank 7 holding register.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      event_full <= 1'b0;
      event_slot <= 9'd0;
      update_valid <= 1'b0;
      update_full <= 1'b0;
      update_slot <= 9'd0;
    end else if (flush) begin
      event_valid <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      event_valid <= (beat_accept && look_beat == 3'd7) || beat_return;
      event_full <= beat_accept;
      event_slot <= look_slot;
      update_valid <= event_valid;
      update_full <= event_full;
      update_slot <= event_slot;
    end
  end

  // RELEASE READ TIMING

  // Bank b reads b cycles after rel_valid. Bank 0 takes rel_slot straight from
  // the reorder register to save a cycle of release latency.
  reg  [9:1] read_chain;
  reg  [8:0] read_slot;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_chain <= 9'd0;
      read_slot <= 9'd0;
    end else if (flush) begin
      read_chain <= 9'd0;
    end else begin
      read_chain <= {read_chain[8:1], rel_valid};
      if (rel_valid) begin
        read_slot <= rel_slot;
      end
    end
  end

  wire [7:0] read_now = {read_chain[7:1], rel_valid};

  // BANKS

  wire [63:0] capture_word [0:7];

  genvar bank;

  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : gen_bank
      reg         hold_valid;
      reg  [8:0]  hold_slot;
      reg  [63:0] hold_data;
      reg  [63:0] capture_data;
      wire        hold_clock;
      wire        capture_clock;
      wire [8:0]  read_address;
      wire [8:0]  sram_address;
      wire [63:0] sram_wdata;
      wire [63:0] sram_rdata;

      if (bank == 0) begin : gen_first
        assign read_address = rel_slot;
      end else begin : gen_other
        assign read_address = read_slot;
      end

      // A bus write waits when the bank reads or still writes the held beat.
      // Two writes to one bank less than 8 cycles apart only occur when the
      // older beat belongs to a broken burst, so the newer one may replace it.
      wire bus_write = bus_bank[bank];
      wire hold_load = bus_write && (read_now[bank] || hold_valid);

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          hold_valid <= 1'b0;
        end else if (flush) begin
          hold_valid <= 1'b0;
        end else begin
          hold_valid <= hold_load || (hold_valid && read_now[bank]);
        end
      end

      spe_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (hold_load),
        .test_enable (scan_en),
        .clk_gated   (hold_clock)
      );

      always @(posedge hold_clock) begin
        hold_slot <= bus_slot;
        hold_data <= bus_data;
      end

      assign sram_address = read_now[bank] ? read_address :
                            hold_valid ? hold_slot : bus_slot;
      assign sram_wdata = hold_valid ? hold_data : bus_data;

      spe_sram_1p_512x64 u_sram (
        .clk   (clk),
        .en    (read_now[bank] || hold_valid || bus_write),
        .we    (!read_now[bank]),
        .addr  (sram_address),
        .wdata (sram_wdata),
        .rdata (sram_rdata)
      );

      spe_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (read_chain[bank + 1]),
        .test_enable (scan_en),
        .clk_gated   (capture_clock)
      );

      always @(posedge capture_clock) begin
        capture_data <= sram_rdata;
      end

      assign capture_word[bank] = capture_data;
    end
  endgenerate

  // RELEASE DATA

  wire [7:0] capture_ready = read_chain[9:2];
  reg  [63:0] release_word;

  always @(*) begin
    release_word = 64'd0;
    for (index = 0; index < 8; index = index + 1) begin
      release_word = release_word | ({64{capture_ready[index]}} & capture_word[index]);
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rel_data_valid <= 1'b0;
    end else if (flush) begin
      rel_data_valid <= 1'b0;
    end else begin
      rel_data_valid <= |capture_ready;
    end
  end

  wire release_clock;

  spe_clock_gate u_release_gate (
    .clk         (clk),
    .enable      (|capture_ready),
    .test_enable (scan_en),
    .clk_gated   (release_clock)
  );

  always @(posedge release_clock) begin
    rel_data <= release_word;
  end

  // STATE LOOKUPS

  assign head_state = {state_high[head_slot], state_low[head_slot]};

  wire [1:0] update_state = {state_high[update_slot], state_low[update_slot]};
  wire [1:0] drop_state = {state_high[drop_slot], state_low[drop_slot]};

  // PUSH QUEUE

  // Pushes are decided next to the state flops and registered once before the
  // queue, which keeps the state lookups out of the queue logic. Four entries
  // take a completion push and a drop push in the same cycle. drop_ready needs
  // three free places, so a drop push always fits and a completion push fits
  // unless the free list has stalled for many cycles.
  reg  [8:0] push_entry [0:3];
  reg  [2:0] push_count;
  reg  [8:0] push_entry_next [0:3];
  reg  [2:0] push_base;
  reg        pending_complete;
  reg  [8:0] pending_complete_slot;
  reg        pending_drop;
  reg  [8:0] pending_drop_slot;

  reg        drop_room;
  reg        complete_room;

  wire drop_fire = drop_valid && drop_room;
  wire drop_same = drop_fire && drop_slot == update_slot;
  wire push_complete = update_valid && complete_room &&
                       (update_state == RETIRED ||
                        (update_state == IN_FLIGHT && update_full && drop_same));
  wire push_drop = drop_fire && drop_state == FILLED;
  wire push_leave = push_b_valid && push_b_ready;

  assign drop_ready = drop_room;
  assign push_b_valid = push_count != 3'd0;
  assign push_b_slot = push_entry[0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_complete <= 1'b0;
      pending_complete_slot <= 9'd0;
      pending_drop <= 1'b0;
      pending_drop_slot <= 9'd0;
    end else if (flush) begin
      pending_complete <= 1'b0;
      pending_drop <= 1'b0;
    end else begin
      pending_complete <= push_complete;
      pending_complete_slot <= update_slot;
      pending_drop <= push_drop;
      pending_drop_slot <= drop_slot;
    end
  end

  always @(*) begin
    for (index = 0; index < 4; index = index + 1) begin
      if (push_leave && index < 3) begin
        push_entry_next[index] = push_entry[index + 1];
      end else begin
        push_entry_next[index] = push_entry[index];
      end
    end
    push_base = push_count - {2'd0, push_leave};
    for (index = 0; index < 4; index = index + 1) begin
      if (pending_complete && push_base == index[2:0]) begin
        push_entry_next[index] = pending_complete_slot;
      end
      if (pending_drop && push_base + {2'd0, pending_complete} == index[2:0]) begin
        push_entry_next[index] = pending_drop_slot;
      end
    end
  end

  // Room flags are registered from next-cycle counts, so the wide state
  // update sees them straight from flops.
  wire [2:0] push_count_next = push_base + {2'd0, pending_complete} + {2'd0, pending_drop};
  wire [2:0] push_total_next = push_count_next + {2'd0, push_complete} + {2'd0, push_drop};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_count <= 3'd0;
      drop_room <= 1'b1;
      complete_room <= 1'b1;
    end else if (flush) begin
      push_count <= 3'd0;
      drop_room <= 1'b1;
      complete_room <= 1'b1;
    end else begin
      push_count <= push_count_next;
      drop_room <= push_total_next <= 3'd1;
      complete_room <= push_total_next != 3'd4;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (index = 0; index < 4; index = index + 1) begin
        push_entry[index] <= 9'd0;
      end
    end else begin
      for (index = 0; index < 4; index = index + 1) begin
        push_entry[index] <= push_entry_next[index];
      end
    end
  end

  // STATE UPDATE

  // Collisions on one slot in one cycle:
  // - fill and drop of an in-flight slot: the burst is complete and the
  //   request is skipped, so the slot goes idle with one push (completion side)
  // - fill of a slot that was retired since beat 0: idle and push
  // - beat 7 of a retired slot with the current epoch: idle and push, or
  //   stays retired when the push queue is full
  // - alloc only acts on an idle slot and every other source only on a busy one
  reg alloc_hit;
  reg fill_hit;
  reg return_hit;
  reg idle_hit;
  reg drop_hit;

  always @(*) begin
    for (index = 0; index < 512; index = index + 1) begin
      alloc_hit = alloc_valid && alloc_slot == index[8:0];
      fill_hit = update_valid && update_full && update_slot == index[8:0];
      return_hit = update_valid && complete_room && update_slot == index[8:0];
      idle_hit = idle_valid && idle_slot == index[8:0];
      drop_hit = drop_fire && drop_slot == index[8:0];
      case ({state_high[index], state_low[index]})
        IDLE: begin
          state_high_next[index] = 1'b0;
          state_low_next[index] = alloc_hit;
        end
        IN_FLIGHT: begin
          state_high_next[index] = fill_hit ? !drop_hit : drop_hit;
          state_low_next[index] = !fill_hit;
        end
        FILLED: begin
          state_high_next[index] = !(drop_hit || idle_hit);
          state_low_next[index] = 1'b0;
        end
        default: begin
          state_high_next[index] = !return_hit;
          state_low_next[index] = !return_hit;
        end
      endcase
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_low <= 512'd0;
      state_high <= 512'd0;
    end else if (flush) begin
      state_low <= 512'd0;
      state_high <= 512'd0;
    end else begin
      state_low <= state_low_next;
      state_high <= state_high_next;
    end
  end

  // CHECKS

  wire [1:0] alloc_state = {state_high[alloc_slot], state_low[alloc_slot]};

  always @(posedge clk) begin
    if (alloc_valid) begin
      assert (!rst_n || (alloc_state == IDLE)) else $error("alloc of a slot that is not idle");
    end
    if (rel_valid) begin
      assert (!rst_n || (read_chain[7:1] == 7'd0)) else $error("release started while a release reads");
    end
  end

endmodule
