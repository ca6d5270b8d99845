// Sequential stream table with round-robin prefetch offers.
module spe_stream_detect #(
  parameter STREAM_ENTRIES = 12
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        flush,
  input  wire        rd_valid,
  input  wire [5:0]  rd_volume,
  input  wire [41:0] rd_lba,
  input  wire [15:0] rd_count,
  input  wire        volw_valid,
  input  wire [5:0]  volw_volume,
  input  wire [3:0]  cfg_confirm,
  input  wire [15:0] cfg_age_interval,
  input  wire [7:0]  cfg_age_limit,
  input  wire [19:0] cfg_depth,
  output reg         pf_valid,
  output reg  [4:0]  pf_entry,
  output reg  [1:0]  pf_gen,
  output reg  [5:0]  pf_volume,
  output reg  [41:0] pf_lba,
  input  wire        pf_ready,
  input  wire        wb_valid,
  input  wire [4:0]  wb_entry,
  input  wire [1:0]  wb_gen,
  input  wire [41:0] wb_end,
  output reg         ev_miss_dropped
);

  localparam LAST_ENTRY = STREAM_ENTRIES - 1;
  localparam INDEX_BITS = (STREAM_ENTRIES > 16) ? 5 : 4;

  // ENTRY STATE, FLATTENED
  wire [STREAM_ENTRIES-1:0]    entry_valid;
  wire [STREAM_ENTRIES-1:0]    entry_pending;
  wire [STREAM_ENTRIES-1:0]    entry_closing;
  wire [2*STREAM_ENTRIES-1:0]  entry_generation;
  wire [4*STREAM_ENTRIES-1:0]  entry_hits;
  wire [8*STREAM_ENTRIES-1:0]  entry_age;
  wire [6*STREAM_ENTRIES-1:0]  entry_volume;
  wire [42*STREAM_ENTRIES-1:0] entry_next_lba;
  wire [42*STREAM_ENTRIES-1:0] entry_prefetch_end;

  // MATCH AND VICTIM
  // Both priority picks and the sum are built from registered state only, so they
  // run side by side with the address compare in the single-cycle loop.
  wire [41:0]               lba_sum;
  wire [STREAM_ENTRIES-1:0] match;
  wire [STREAM_ENTRIES-1:0] free;
  wire [STREAM_ENTRIES-1:0] hit_first;
  wire [STREAM_ENTRIES-1:0] victim;
  wire [STREAM_ENTRIES-1:0] hit_write;
  wire [STREAM_ENTRIES-1:0] open_write;
  wire                      any_match;
  wire                      any_free;
  wire                      miss;

  assign lba_sum = rd_lba + {26'd0, rd_count};

  genvar i;
  generate
    for (i = 0; i < STREAM_ENTRIES; i = i + 1) begin : pick
      assign match[i] = entry_valid[i] & (entry_volume[6*i +: 6] == rd_volume) & (entry_next_lba[42*i +: 42] == rd_lba);
      assign free[i] = ~entry_valid[i] | ((entry_age[8*i +: 8] >= cfg_age_limit) & ~entry_pending[i]);
      if (i == 0) begin : lowest
        assign hit_first[i] = match[i];
        assign victim[i] = free[i];
      end else begin : above
        assign hit_first[i] = match[i] & ~(|match[i-1:0]);
        assign victim[i] = free[i] & ~(|free[i-1:0]);
      end
    end
  endgenerate

  // TABLE VIEWS
  // Reads by a registered index go through views padded to a power of two with empty
  // entries, so an index past the last entry reads zero instead of an undefined value.
  localparam TABLE_ENTRIES = 1 << INDEX_BITS;

  wire [TABLE_ENTRIES-1:0]    table_valid;
  wire [TABLE_ENTRIES-1:0]    table_pending;
  wire [TABLE_ENTRIES-1:0]    table_closing;
  wire [TABLE_ENTRIES-1:0]    table_open;
  wire [2*TABLE_ENTRIES-1:0]  table_generation;
  wire [4*TABLE_ENTRIES-1:0]  table_hits;
  wire [6*TABLE_ENTRIES-1:0]  table_volume;
  wire [42*TABLE_ENTRIES-1:0] table_next_lba;
  wire [42*TABLE_ENTRIES-1:0] table_prefetch_end;

  genvar j;
  generate
    for (j = 0; j < TABLE_ENTRIES; j = j + 1) begin : view
      if (j < STREAM_ENTRIES) begin : used
        assign table_valid[j] = entry_valid[j];
        assign table_pending[j] = entry_pending[j];
        assign table_closing[j] = entry_closing[j];
        assign table_open[j] = open_write[j];
        assign table_generation[2*j +: 2] = entry_generation[2*j +: 2];
        assign table_hits[4*j +: 4] = entry_hits[4*j +: 4];
        assign table_volume[6*j +: 6] = entry_volume[6*j +: 6];
        assign table_next_lba[42*j +: 42] = entry_next_lba[42*j +: 42];
        assign table_prefetch_end[42*j +: 42] = entry_prefetch_end[42*j +: 42];
      end else begin : empty
        assign table_valid[j] = 1'b0;
        assign table_pending[j] = 1'b0;
        assign table_closing[j] = 1'b0;
        assign table_open[j] = 1'b0;
        assign table_generation[2*j +: 2] = 2'd0;
        assign table_hits[4*j +: 4] = 4'd0;
        assign table_volume[6*j +: 6] = 6'd0;
        assign table_next_lba[42*j +: 42] = 42'd0;
        assign table_prefetch_end[42*j +: 42] = 42'd0;
      end
    end
  endgenerate

  assign any_match = |match;
  assign any_free = |free;
  assign miss = rd_valid & ~any_match;
  assign hit_write = hit_first & {STREAM_ENTRIES{rd_valid}};
  assign open_write = victim & {STREAM_ENTRIES{miss}};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_miss_dropped <= 1'b0;
    end else begin
      ev_miss_dropped <= miss & ~any_free;
    end
  end

  // AGE TICK
  // An interval of zero gives one tick every 65,536 cycles. A new interval takes
  // effect at once, because the count is compared rather than reloaded.
  reg  [15:0] age_count;
  reg         age_tick;
  wire        age_elapsed;

  assign age_elapsed = (age_count >= cfg_age_interval - 16'd1);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_count <= 16'd0;
      age_tick <= 1'b0;
    end else begin
      age_tick <= age_elapsed;
      if (age_elapsed) begin
        age_count <= 16'd0;
      end else begin
        age_count <= age_count + 16'd1;
      end
    end
  end

  // SCAN SNAPSHOT
  reg  [4:0]  scan_index;
  reg         snap_valid;
  reg  [4:0]  snap_entry;
  reg  [1:0]  snap_generation;
  reg  [5:0]  snap_volume;
  reg  [41:0] snap_next_lba;
  reg  [41:0] snap_prefetch_end;
  wire [INDEX_BITS-1:0] scan_select;
  wire        scan_eligible;

  assign scan_select = scan_index[INDEX_BITS-1:0];
  assign scan_eligible = table_valid[scan_select] & ~table_pending[scan_select] & ~table_closing[scan_select] & (table_hits[4*scan_select +: 4] >= cfg_confirm);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_index <= 5'd0;
      snap_valid <= 1'b0;
    end else begin
      if (scan_index == LAST_ENTRY[4:0]) begin
        scan_index <= 5'd0;
      end else begin
        scan_index <= scan_index + 5'd1;
      end
      snap_valid <= scan_eligible;
    end
  end

  always @(posedge clk) begin
    snap_entry <= scan_index;
    snap_generation <= table_generation[2*scan_select +: 2];
    snap_volume <= table_volume[6*scan_select +: 6];
    snap_next_lba <= table_next_lba[42*scan_select +: 42];
    snap_prefetch_end <= table_prefetch_end[42*scan_select +: 42];
  end

  // PREFETCH WINDOW
  reg         candidate_valid;
  reg  [4:0]  candidate_entry;
  reg  [1:0]  candidate_generation;
  reg  [5:0]  candidate_volume;
  reg  [41:0] candidate_lba;
  wire [42:0] window_end;
  wire        window_open;

  assign window_end = {1'b0, snap_next_lba} + {23'd0, cfg_depth};
  // A prefetch end of all ones marks a stream that reached the end of its volume or of the LBA space.
  // The 43-bit window would reopen it near 2^42, so it is excluded here.
  assign window_open = ({1'b0, snap_prefetch_end} < window_end) & ~(&snap_prefetch_end);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= snap_valid & window_open;
    end
  end

  always @(posedge clk) begin
    candidate_entry <= snap_entry;
    candidate_generation <= snap_generation;
    candidate_volume <= snap_volume;
    if (snap_prefetch_end > snap_next_lba) begin
      candidate_lba <= snap_prefetch_end;
    end else begin
      candidate_lba <= snap_next_lba;
    end
  end

  // OFFER COMMIT
  // The entry is checked again here because it may have been replaced or closed
  // since the snapshot. A miss that opens the same entry in this cycle wins and
  // cancels the offer.
  wire [INDEX_BITS-1:0] candidate_select;
  wire candidate_live;
  wire candidate_closed;
  wire offer_commit;
  wire offer_cancel;

  assign candidate_select = candidate_entry[INDEX_BITS-1:0];
  assign candidate_live = table_valid[candidate_select] & ~table_pending[candidate_select] & (table_generation[2*candidate_select +: 2] == candidate_generation);
  assign candidate_closed = volw_valid & (volw_volume == candidate_volume);
  assign offer_commit = candidate_valid & candidate_live & ~candidate_closed & ~flush & (~pf_valid | pf_ready);
  assign offer_cancel = table_open[candidate_select];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pf_valid <= 1'b0;
    end else if (flush) begin
      pf_valid <= 1'b0;
    end else if (offer_commit & ~offer_cancel) begin
      pf_valid <= 1'b1;
    end else if (pf_ready) begin
      pf_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (offer_commit) begin
      pf_entry <= candidate_entry;
      pf_gen <= candidate_generation;
      pf_volume <= candidate_volume;
      pf_lba <= candidate_lba;
    end
  end

  // WRITE-BACK CHECK
  wire [INDEX_BITS-1:0] write_back_select_index;

  assign write_back_select_index = wb_entry[INDEX_BITS-1:0];

  always @(posedge clk) begin
    if (wb_valid & ~flush) begin
      assert (!rst_n || ((wb_entry <= LAST_ENTRY[4:0]) && table_pending[write_back_select_index] && (table_generation[2*write_back_select_index +: 2] == wb_gen))) else $error("stream write-back does not match a pending entry of its generation");
    end
  end

  // ENTRIES
  generate
    for (i = 0; i < STREAM_ENTRIES; i = i + 1) begin : entry
      reg         valid;
      reg         pending;
      reg         closing;
      reg  [1:0]  generation;
      reg  [3:0]  hits;
      reg  [7:0]  age;
      reg  [5:0]  volume;
      reg  [41:0] next_lba;
      reg  [41:0] prefetch_end;
      wire        write_back_select;
      wire        close_select;
      wire        offer_select;
      wire        entry_write;
      wire        entry_clock;

      assign write_back_select = wb_valid & (wb_entry == i);
      assign close_select = volw_valid & valid & (volume == volw_volume);
      assign offer_select = offer_commit & (candidate_entry == i);
      assign entry_write = flush | hit_write[i] | open_write[i] | write_back_select | close_select | offer_select | (age_tick & valid);

      spe_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_write),
        .test_enable (scan_en),
        .clk_gated   (entry_clock)
      );

      // Control
      always @(posedge entry_clock or negedge rst_n) begin
        if (!rst_n) begin
          valid <= 1'b0;
          pending <= 1'b0;
          closing <= 1'b0;
          generation <= 2'd0;
          hits <= 4'd0;
          age <= 8'd0;
        end else if (flush) begin
          valid <= 1'b0;
          pending <= 1'b0;
          closing <= 1'b0;
        end else if (open_write[i]) begin
          valid <= 1'b1;
          pending <= 1'b0;
          closing <= 1'b0;
          generation <= generation + 2'd1;
          hits <= 4'd0;
          age <= 8'd0;
        end else begin
          if (hit_write[i]) begin
            age <= 8'd0;
            if (hits != 4'hf) begin
              hits <= hits + 4'd1;
            end
          end else if (age_tick & (age != 8'hff)) begin
            age <= age + 8'd1;
          end
          if (offer_select) begin
            pending <= 1'b1;
          end
          // A write-back in the same cycle as the close counts as arriving first.
          if (write_back_select) begin
            pending <= 1'b0;
            if (closing | close_select) begin
              valid <= 1'b0;
              closing <= 1'b0;
            end
          end else if (close_select) begin
            if (pending) begin
              closing <= 1'b1;
            end else begin
              valid <= 1'b0;
            end
          end
        end
      end

      // Datapath
      always @(posedge entry_clock) begin
        if (open_write[i]) begin
          volume <= rd_volume;
        end
        if (open_write[i] | hit_write[i]) begin
          next_lba <= lba_sum;
        end
        if (open_write[i]) begin
          prefetch_end <= lba_sum;
        end else if (write_back_select) begin
          prefetch_end <= wb_end;
        end
      end

      assign entry_valid[i] = valid;
      assign entry_pending[i] = pending;
      assign entry_closing[i] = closing;
      assign entry_generation[2*i +: 2] = generation;
      assign entry_hits[4*i +: 4] = hits;
      assign entry_age[8*i +: 8] = age;
      assign entry_volume[6*i +: 6] = volume;
      assign entry_next_lba[42*i +: 42] = next_lba;
      assign entry_prefetch_end[42*i +: 42] = prefetch_end;
    end
  endgenerate

endmodule
