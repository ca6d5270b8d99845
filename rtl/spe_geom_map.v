// Stripe mapper: volume table read, stripe divide and chunk descriptors.
module spe_geom_map (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        flush,
  input  wire        pf_valid,
  input  wire [4:0]  pf_entry,
  input  wire [1:0]  pf_gen,
  input  wire [5:0]  pf_volume,
  input  wire [41:0] pf_lba,
  output wire        pf_ready,
  output reg         wb_valid,
  output reg  [4:0]  wb_entry,
  output reg  [1:0]  wb_gen,
  output reg  [41:0] wb_end,
  output wire        vt_req,
  output wire [5:0]  vt_volume,
  input  wire        vt_grant,
  input  wire        vt_rvalid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [63:0] vt_rdata,                // bit 63 reserved
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire        vt_active,
  input  wire [3:0]  vt_gen,
  output reg         cd_valid,
  input  wire        cd_ready,
  output reg         cd_first,
  output reg         cd_last,
  output reg  [5:0]  cd_volume,
  output reg  [41:0] cd_lba,
  output reg  [3:0]  cd_gen,
  output reg  [3:0]  cd_member,
  output reg  [39:0] cd_sector,
  output reg  [7:0]  cd_sectors,
  output reg         cd_rebuild,
  output reg  [3:0]  cd_failed,
  output reg  [3:0]  cd_q,
  output reg  [3:0]  cd_nm1,
  output reg         cd_raid6,
  output reg         ev_pf_dropped
);

  localparam STEP_BITS = 6;               // quotient bits per divide cycle
  localparam STEP_COUNT = 3'd7;           // 42 dividend bits

  localparam FETCH_IDLE = 2'd0;
  localparam FETCH_REQUEST = 2'd1;
  localparam FETCH_WAIT = 2'd2;
  localparam FETCH_FULL = 2'd3;

  // FETCH CONTROL
  reg  [1:0] fetch_state;
  reg        fetch_cancel;                // fetch continues after a flush, result dropped
  reg        fetch_data_cycle;            // table word on vt_rdata in this cycle
  wire       divide_take;

  assign pf_ready = (fetch_state == FETCH_IDLE);
  assign vt_req = (fetch_state == FETCH_REQUEST);

  wire offer_accept = pf_valid & pf_ready & ~flush;
  wire word_capture = (fetch_state == FETCH_WAIT) & fetch_data_cycle;

  // A request stays up until its grant, also across a flush, and the word is
  // taken at the fixed delay after the grant. The front end may suppress
  // vt_rvalid after a flush, so the mapper never waits for it.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_state <= FETCH_IDLE;
      fetch_cancel <= 1'b0;
      fetch_data_cycle <= 1'b0;
    end else begin
      fetch_data_cycle <= (fetch_state == FETCH_WAIT) & ~fetch_data_cycle;
      case (fetch_state)
        FETCH_IDLE: begin
          if (offer_accept) begin
            fetch_state <= FETCH_REQUEST;
          end
        end
        FETCH_REQUEST: begin
          if (vt_grant) begin
            fetch_state <= FETCH_WAIT;
          end
          if (flush) begin
            fetch_cancel <= 1'b1;
          end
        end
        FETCH_WAIT: begin
          if (fetch_data_cycle) begin
            fetch_state <= (fetch_cancel | flush) ? FETCH_IDLE : FETCH_FULL;
            fetch_cancel <= 1'b0;
          end else if (flush) begin
            fetch_cancel <= 1'b1;
          end
        end
        default: begin
          if (flush | divide_take) begin
            fetch_state <= FETCH_IDLE;
          end
        end
      endcase
    end
  end

  // OFFER REGISTER
  wire        offer_clock;
  reg  [4:0]  fetch_entry;
  reg  [1:0]  fetch_stream_gen;
  reg  [5:0]  fetch_volume;
  reg  [41:0] fetch_lba;

  spe_clock_gate u_offer_gate (
    .clk         (clk),
    .enable      (offer_accept),
    .test_enable (scan_en),
    .clk_gated   (offer_clock)
  );

  always @(posedge offer_clock) begin
    fetch_entry <= pf_entry;
    fetch_stream_gen <= pf_gen;
    fetch_volume <= pf_volume;
    fetch_lba <= pf_lba;
  end

  assign vt_volume = fetch_volume;

  // VOLUME WORD REGISTER
  wire        word_clock;
  reg  [24:0] fetch_base;
  reg  [24:0] fetch_size;
  reg  [3:0]  fetch_nm1;
  reg  [2:0]  fetch_shift;
  reg         fetch_raid6;
  reg         fetch_degraded;
  reg  [3:0]  fetch_failed;
  reg         fetch_active;
  reg  [3:0]  fetch_volume_gen;

  spe_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_capture),
    .test_enable (scan_en),
    .clk_gated   (word_clock)
  );

  always @(posedge word_clock) begin
    fetch_base <= vt_rdata[24:0];
    fetch_size <= vt_rdata[49:25];
    fetch_nm1 <= vt_rdata[53:50];
    fetch_shift <= vt_rdata[56:54];
    fetch_raid6 <= vt_rdata[57];
    fetch_degraded <= vt_rdata[58];
    fetch_failed <= vt_rdata[62:59];
    fetch_active <= vt_active;
    fetch_volume_gen <= vt_gen;
  end

  wire [3:0]  fetch_ndata = fetch_nm1 - {3'd0, fetch_raid6};
  wire [41:0] fetch_chunk = fetch_lba >> fetch_shift;

  // DIVIDE CONTROL
  reg        divide_valid;
  reg  [2:0] divide_count;                // divide cycles left
  wire       map_take;

  wire divide_done = divide_valid & (divide_count == 3'd0);
  wire divide_step = divide_valid & (divide_count != 3'd0);
  wire divide_free = ~divide_valid | map_take;

  assign divide_take = (fetch_state == FETCH_FULL) & divide_free & ~flush;

  // An inactive volume skips the divide, because its table word may never
  // have been written.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_valid <= 1'b0;
      divide_count <= 3'd0;
    end else if (flush) begin
      divide_valid <= 1'b0;
      divide_count <= 3'd0;
    end else if (divide_take) begin
      divide_valid <= 1'b1;
      divide_count <= fetch_active ? STEP_COUNT : 3'd0;
    end else if (map_take) begin
      divide_valid <= 1'b0;
    end else if (divide_step) begin
      divide_count <= divide_count - 3'd1;
    end
  end

  // REQUEST COPY
  wire        copy_clock;
  reg  [4:0]  map_entry;
  reg  [1:0]  map_stream_gen;
  reg  [5:0]  map_volume;
  reg  [41:0] map_lba;
  reg  [24:0] map_base;
  reg  [24:0] map_size;
  reg  [3:0]  map_nm1;
  reg  [3:0]  map_ndata;
  reg  [2:0]  map_shift;
  reg         map_raid6;
  reg         map_degraded;
  reg  [3:0]  map_failed;
  reg         map_active;
  reg  [3:0]  map_volume_gen;

  spe_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (divide_take),
    .test_enable (scan_en),
    .clk_gated   (copy_clock)
  );

  always @(posedge copy_clock) begin
    map_entry <= fetch_entry;
    map_stream_gen <= fetch_stream_gen;
    map_volume <= fetch_volume;
    map_lba <= fetch_lba;
    map_base <= fetch_base;
    map_size <= fetch_size;
    map_nm1 <= fetch_nm1;
    map_ndata <= fetch_ndata;
    map_shift <= fetch_shift;
    map_raid6 <= fetch_raid6;
    map_degraded <= fetch_degraded;
    map_failed <= fetch_failed;
    map_active <= fetch_active;
    map_volume_gen <= fetch_volume_gen;
  end

  // DIVIDE STEP
  // The dividend shifts out of the top of the quotient register while the
  // quotient bits shift in at the bottom. The stripe modulo the member count
  // follows the quotient bits as they are produced.
  reg  [41:0]          quotient;
  reg  [3:0]           remainder;
  reg  [3:0]           stripe_mod;
  reg  [3:0]           step_remainder;
  reg  [3:0]           step_mod;
  reg  [STEP_BITS-1:0] step_quotient;
  reg  [4:0]           trial;
  reg  [4:0]           doubled;
  wire [4:0]           member_count = {1'b0, map_nm1} + 5'd1;

  integer bit_index;

  always @(*) begin
    step_remainder = remainder;
    step_mod = stripe_mod;
    step_quotient = {STEP_BITS{1'b0}};
    trial = 5'd0;
    doubled = 5'd0;
    for (bit_index = 0; bit_index < STEP_BITS; bit_index = bit_index + 1) begin
      trial = {step_remainder, quotient[41 - bit_index]};
      step_quotient[STEP_BITS - 1 - bit_index] = (trial >= {1'b0, map_ndata});
      if (trial >= {1'b0, map_ndata}) begin
        trial = trial - {1'b0, map_ndata};
      end
      step_remainder = trial[3:0];
      doubled = {step_mod, step_quotient[STEP_BITS - 1 - bit_index]};
      if (doubled >= member_count) begin
        doubled = doubled - member_count;
      end
      step_mod = doubled[3:0];
    end
  end

  wire divide_clock;

  spe_clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (divide_take | divide_step),
    .test_enable (scan_en),
    .clk_gated   (divide_clock)
  );

  always @(posedge divide_clock) begin
    if (divide_take) begin
      quotient <= fetch_chunk;
      remainder <= 4'd0;
      stripe_mod <= 4'd0;
    end else begin
      quotient <= {quotient[41-STEP_BITS:0], step_quotient};
      remainder <= step_remainder;
      stripe_mod <= step_mod;
    end
  end

  // STRIPE RESULTS
  // The stripe is quotient, the data index is remainder and the stripe
  // modulo the member count is stripe_mod once the divide is done.
  wire [39:0] size_sectors = {map_size, 15'd0};
  wire [39:0] stripe_limit = size_sectors >> map_shift;
  wire        stripe_inside = (quotient < {2'd0, stripe_limit});
  wire        map_issue = map_active & stripe_inside;

  wire [39:0] stripe_offset = quotient[39:0] << map_shift;
  wire [39:0] stripe_sector = {map_base, 15'd0} + stripe_offset;
  wire [7:0]  chunk_sectors = 8'd1 << map_shift;
  wire [6:0]  offset_mask = chunk_sectors[6:0] - 7'd1;
  wire [6:0]  chunk_offset = map_lba[6:0] & offset_mask;
  wire [42:0] first_end = ({1'b0, map_lba} | {36'd0, offset_mask}) + 43'd1;
  wire [3:0]  chunks_after = map_ndata - 4'd1 - remainder;

  wire [4:0]  member_offset = {1'b0, remainder} + {4'd0, map_raid6} - {1'b0, stripe_mod};
  wire [3:0]  member_wrapped = member_offset[3:0] + member_count[3:0];
  wire [3:0]  first_member = member_offset[4] ? member_wrapped : member_offset[3:0];
  wire [3:0]  q_offset = member_count[3:0] - stripe_mod;
  wire [3:0]  q_member = (stripe_mod == 4'd0) ? 4'd0 : q_offset;

  // DESCRIPTOR OUTPUT
  reg  [39:0] stripe_sector_hold;
  reg  [7:0]  chunk_size;
  reg  [42:0] chunk_end;                  // end LBA of the chunk in the descriptor
  reg  [3:0]  chunks_left;                // chunks after the one in the descriptor
  reg         emit_degraded;

  wire cd_accept = cd_valid & cd_ready;

  assign map_take = divide_done & ~cd_valid & ~flush;

  wire [3:0]  next_member = (cd_member == cd_nm1) ? 4'd0 : cd_member + 4'd1;
  wire [42:0] next_end = chunk_end + {35'd0, chunk_size};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cd_valid <= 1'b0;
      wb_valid <= 1'b0;
      ev_pf_dropped <= 1'b0;
    end else if (flush) begin
      cd_valid <= 1'b0;
      wb_valid <= 1'b0;
      ev_pf_dropped <= 1'b0;
    end else begin
      wb_valid <= (map_take & ~map_issue) | (cd_accept & cd_last);
      ev_pf_dropped <= (map_take & ~map_issue) | (cd_accept & cd_last & chunk_end[42]);
      if (map_take) begin
        cd_valid <= map_issue;
      end else if (cd_accept & cd_last) begin
        cd_valid <= 1'b0;
      end
    end
  end

  wire descriptor_clock;

  spe_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (map_take | cd_accept),
    .test_enable (scan_en),
    .clk_gated   (descriptor_clock)
  );

  always @(posedge descriptor_clock) begin
    if (map_take) begin
      cd_first <= 1'b1;
      cd_last <= (chunks_after == 4'd0) | first_end[42];
      cd_volume <= map_volume;
      cd_lba <= map_lba;
      cd_gen <= map_volume_gen;
      cd_member <= first_member;
      cd_sector <= stripe_sector | {33'd0, chunk_offset};
      cd_sectors <= chunk_sectors - {1'b0, chunk_offset};
      cd_rebuild <= map_degraded & (first_member == map_failed);
      cd_failed <= map_failed;
      cd_q <= q_member;
      cd_nm1 <= map_nm1;
      cd_raid6 <= map_raid6;
      stripe_sector_hold <= stripe_sector;
      chunk_size <= chunk_sectors;
      chunk_end <= first_end;
      chunks_left <= chunks_after;
      emit_degraded <= map_degraded;
    end else begin
      cd_first <= 1'b0;
      cd_last <= (chunks_left == 4'd1) | next_end[42];
      cd_member <= next_member;
      cd_sector <= stripe_sector_hold;
      cd_sectors <= chunk_size;
      cd_rebuild <= emit_degraded & (next_member == cd_failed);
      chunk_end <= next_end;
      chunks_left <= chunks_left - 4'd1;
    end
  end

  // WRITE-BACK
  // A stripe that reaches the last LBA ends the stream, so its end is reported as all ones
  // like a dropped request, and the stream's stop is counted once, as at the volume end.
  always @(posedge clk) begin
    if (map_take) begin
      wb_entry <= map_entry;
      wb_gen <= map_stream_gen;
    end
    if (map_take & ~map_issue) begin
      wb_end <= {42{1'b1}};
    end else if (cd_accept & cd_last) begin
      wb_end <= chunk_end[42] ? {42{1'b1}} : chunk_end[41:0];
    end
  end

  // DESIGN CHECKS
  always @(posedge clk) begin
    assert (!rst_n || (!(word_capture && !vt_rvalid && !fetch_cancel && !flush))) else $error("mapper table word missing at its fixed delay");
    assert (!rst_n || (!(divide_take && fetch_active && fetch_ndata < 4'd2))) else $error("mapper divisor below two on an active volume");
  end

endmodule
