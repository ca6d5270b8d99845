// Prefetch issuer: chunk descriptors to slots, reorder entries and member commands.
module spe_prefetch_issue (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        flush,
  input  wire        issue_enable,
  input  wire [3:0]  cfg_epoch,
  input  wire        cd_valid,
  output wire        cd_ready,
  input  wire        cd_first,
  input  wire        cd_last,
  input  wire [5:0]  cd_volume,
  input  wire [41:0] cd_lba,
  input  wire [3:0]  cd_gen,
  input  wire [3:0]  cd_member,
  input  wire [39:0] cd_sector,
  input  wire [7:0]  cd_sectors,
  input  wire        cd_rebuild,
  input  wire [3:0]  cd_failed,
  input  wire [3:0]  cd_q,
  input  wire [3:0]  cd_nm1,
  input  wire        cd_raid6,
  input  wire        fl_valid,
  input  wire [8:0]  fl_slot,
  output wire        fl_pop,
  output wire        alloc_valid,
  output wire [8:0]  alloc_slot,
  output reg         ro_wr_valid,
  output reg  [8:0]  ro_wr_pos,
  output wire [31:0] ro_wr_data,
  output reg  [9:0]  pos_tail,
  output reg         st_wr_valid,
  output wire [7:0]  st_wr_id,
  output wire [47:0] st_wr_data,
  input  wire        st_wr_ready,
  input  wire [8:0]  req_head,
  output wire        mc_valid,
  output wire [71:0] mc_data,
  input  wire        mc_ready
);

  // Members left out of a rebuild group: the failed one and, for RAID 6, Q
  function excluded_member;
    input [3:0] member;
    input [3:0] failed;
    input [3:0] q;
    input       raid6;
    begin
      excluded_member = (member == failed) | (raid6 & (member == q));
    end
  endfunction

  // DESCRIPTOR STAGE
  reg         held_valid;
  reg         held_header_done;
  reg         held_first;
  reg         held_last;
  reg  [5:0]  held_volume;
  reg  [41:0] held_lba;
  reg  [3:0]  held_gen;
  reg  [3:0]  held_member;
  reg  [39:0] held_sector;
  reg  [7:0]  held_sectors;
  reg         held_rebuild;
  reg  [3:0]  held_failed;
  reg  [3:0]  held_q;
  reg  [3:0]  held_nm1;
  reg         held_raid6;
  wire        slot_load;

  assign cd_ready = ~held_valid;

  wire descriptor_accept = cd_valid & ~held_valid & ~flush;
  wire held_ready = held_valid & (~held_first | held_header_done);

  wire descriptor_clock;

  spe_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (descriptor_accept),
    .test_enable (scan_en),
    .clk_gated   (descriptor_clock)
  );

  always @(posedge descriptor_clock) begin
    held_first <= cd_first;
    held_last <= cd_last;
    held_volume <= cd_volume;
    held_lba <= cd_lba;
    held_gen <= cd_gen;
    held_member <= cd_member;
    held_sector <= cd_sector;
    held_sectors <= cd_sectors;
    held_rebuild <= cd_rebuild;
    held_failed <= cd_failed;
    held_q <= cd_q;
    held_nm1 <= cd_nm1;
    held_raid6 <= cd_raid6;
  end

  // REQUEST HEADER
  reg  [8:0] request_tail;                // request ids allocated, wraps at 512
  reg  [7:0] request_id;                  // id of the newest request
  wire [8:0] requests_open = request_tail - req_head;
  wire       request_room = (requests_open < 9'd256);

  wire header_start = held_valid & held_first & ~held_header_done & ~st_wr_valid & request_room & issue_enable & ~flush;
  wire header_accept = st_wr_valid & st_wr_ready;

  assign st_wr_id = request_tail[7:0];
  assign st_wr_data = {held_volume, held_lba};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_header_done <= 1'b0;
      st_wr_valid <= 1'b0;
      request_tail <= 9'd0;
    end else if (flush) begin
      held_valid <= 1'b0;
      held_header_done <= 1'b0;
      st_wr_valid <= 1'b0;
      request_tail <= 9'd0;
    end else begin
      if (descriptor_accept) begin
        held_valid <= 1'b1;
      end else if (slot_load) begin
        held_valid <= 1'b0;
      end
      if (descriptor_accept) begin
        held_header_done <= 1'b0;
      end else if (header_accept) begin
        held_header_done <= 1'b1;
      end
      if (header_start) begin
        st_wr_valid <= 1'b1;
      end else if (header_accept) begin
        st_wr_valid <= 1'b0;
      end
      if (header_accept) begin
        request_tail <= request_tail + 9'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (header_accept) begin
      request_id <= request_tail[7:0];
    end
  end

  // SLOT STAGE
  reg         slot_valid;
  reg  [42:0] slot_address;               // member address in 64-byte units
  reg  [10:0] slot_remaining;             // slots left, including the current one
  reg         slot_first;
  reg         slot_request_last;
  reg  [7:0]  slot_request_id;
  reg  [3:0]  slot_gen;
  reg  [3:0]  slot_member;
  reg         slot_rebuild;
  reg  [3:0]  slot_failed;
  reg  [3:0]  slot_q;
  reg  [3:0]  slot_nm1;
  reg         slot_raid6;
  reg  [3:0]  group_first;
  reg  [3:0]  group_last;
  reg         group_active;               // rebuild group after its first command
  reg  [3:0]  group_member;
  reg  [8:0]  group_slot;
  reg         skid_valid;

  wire emit = slot_valid & issue_enable & ~skid_valid & (group_active | fl_valid) & ~flush;
  wire slot_start = emit & ~group_active;

  wire [3:0] command_member = group_active ? group_member : (slot_rebuild ? group_first : slot_member);
  wire [8:0] command_slot = group_active ? group_slot : fl_slot;
  wire       group_end = ~slot_rebuild | (command_member == group_last);
  wire       slot_done = emit & group_end;
  wire       slot_finish = slot_done & (slot_remaining == 11'd1);

  assign slot_load = held_ready & (~slot_valid | slot_finish) & ~flush;
  assign fl_pop = slot_start;

  // Rebuild group bounds from the descriptor
  wire [3:0] held_nm1_less_one = held_nm1 - 4'd1;
  wire [3:0] held_nm1_less_two = held_nm1 - 4'd2;
  wire       held_skip_zero = excluded_member(4'd0, held_failed, held_q, held_raid6);
  wire       held_skip_one = excluded_member(4'd1, held_failed, held_q, held_raid6);
  wire       held_skip_top = excluded_member(held_nm1, held_failed, held_q, held_raid6);
  wire       held_skip_below = excluded_member(held_nm1_less_one, held_failed, held_q, held_raid6);
  wire [3:0] held_group_first = held_skip_zero ? (held_skip_one ? 4'd2 : 4'd1) : 4'd0;
  wire [3:0] held_group_last = held_skip_top ? (held_skip_below ? held_nm1_less_two : held_nm1_less_one) : held_nm1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      group_active <= 1'b0;
    end else if (flush) begin
      slot_valid <= 1'b0;
      group_active <= 1'b0;
    end else begin
      if (slot_load) begin
        slot_valid <= 1'b1;
      end else if (slot_finish) begin
        slot_valid <= 1'b0;
      end
      if (emit) begin
        group_active <= slot_rebuild & ~group_end;
      end
    end
  end

  wire slot_clock;

  spe_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot_load | slot_done),
    .test_enable (scan_en),
    .clk_gated   (slot_clock)
  );

  always @(posedge slot_clock) begin
    if (slot_load) begin
      slot_address <= {held_sector, 3'd0};
      slot_remaining <= {held_sectors, 3'd0};
      slot_first <= held_first;
      slot_request_last <= held_last;
      slot_request_id <= request_id;
      slot_gen <= held_gen;
      slot_member <= held_member;
      slot_rebuild <= held_rebuild;
      slot_failed <= held_failed;
      slot_q <= held_q;
      slot_nm1 <= held_nm1;
      slot_raid6 <= held_raid6;
      group_first <= held_group_first;
      group_last <= held_group_last;
    end else begin
      slot_address <= slot_address + 43'd1;
      slot_remaining <= slot_remaining - 11'd1;
      slot_first <= 1'b0;
    end
  end

  // REBUILD GROUP
  wire [3:0] member_plus_one = command_member + 4'd1;
  wire [3:0] member_plus_two = command_member + 4'd2;
  wire [3:0] member_plus_three = command_member + 4'd3;
  wire       skip_plus_one = excluded_member(member_plus_one, slot_failed, slot_q, slot_raid6);
  wire       skip_plus_two = excluded_member(member_plus_two, slot_failed, slot_q, slot_raid6);
  wire [3:0] group_next = skip_plus_one ? (skip_plus_two ? member_plus_three : member_plus_two) : member_plus_one;

  always @(posedge clk) begin
    if (emit) begin
      group_member <= group_next;
    end
    if (slot_start) begin
      group_slot <= fl_slot;
    end
  end

  // POSITIONS AND REORDER ENTRY
  reg  [9:0] position;                    // next position to write, wraps at 1024
  wire       reorder_clock;
  reg  [8:0] reorder_slot;
  reg        reorder_first;
  reg        reorder_last;
  reg  [7:0] reorder_request_id;
  reg  [3:0] reorder_gen;

  // The tail is published one cycle after the entry write, so the reorder
  // never reads a position in the cycle that writes it.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 10'd0;
      pos_tail <= 10'd0;
      ro_wr_valid <= 1'b0;
    end else if (flush) begin
      position <= 10'd0;
      pos_tail <= 10'd0;
      ro_wr_valid <= 1'b0;
    end else begin
      if (slot_start) begin
        position <= position + 10'd1;
      end
      pos_tail <= position;
      ro_wr_valid <= slot_start;
    end
  end

  spe_clock_gate u_reorder_gate (
    .clk         (clk),
    .enable      (slot_start),
    .test_enable (scan_en),
    .clk_gated   (reorder_clock)
  );

  always @(posedge reorder_clock) begin
    ro_wr_pos <= position[8:0];
    reorder_slot <= fl_slot;
    reorder_first <= slot_first;
    reorder_last <= slot_request_last & (slot_remaining == 11'd1);
    reorder_request_id <= slot_request_id;
    reorder_gen <= slot_gen;
  end

  assign ro_wr_data = {9'd0, reorder_gen, reorder_request_id, reorder_last, reorder_first, reorder_slot};
  assign alloc_valid = ro_wr_valid;
  assign alloc_slot = reorder_slot;

  // COMMAND EPOCH
  // The epoch register changes before the flush that it starts. Commands
  // issued in between keep the old epoch, so their completions are dropped.
  reg [3:0] command_epoch;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_epoch <= 4'd0;
    end else if (flush) begin
      command_epoch <= cfg_epoch;
    end
  end

  // MEMBER COMMAND OUTPUT
  wire [3:0]  command_missing = slot_rebuild ? slot_failed : 4'd0;
  wire [69:0] command = {command_member, slot_address, command_epoch, command_slot, slot_rebuild, command_missing, slot_nm1, slot_raid6};

  reg         head_valid;
  reg  [69:0] head_data;
  reg  [69:0] skid_data;

  // mc_ready only steers the loads of this two-entry queue. A flush drops
  // the second entry and leaves the output register to finish its transfer.
  wire head_load = ~head_valid | mc_ready;
  wire head_fill = head_load & (skid_valid | emit);
  wire skid_fill = ~head_load & emit;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= (skid_valid & ~flush) | emit;
        skid_valid <= 1'b0;
      end else begin
        skid_valid <= (skid_valid & ~flush) | emit;
      end
    end
  end

  wire head_clock;
  wire skid_clock;

  spe_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_fill),
    .test_enable (scan_en),
    .clk_gated   (head_clock)
  );

  spe_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_fill),
    .test_enable (scan_en),
    .clk_gated   (skid_clock)
  );

  always @(posedge head_clock) begin
    head_data <= skid_valid ? skid_data : command;
  end

  always @(posedge skid_clock) begin
    skid_data <= command;
  end

  assign mc_valid = head_valid;
  assign mc_data = {head_data, 2'd0};

  // DESIGN CHECKS
  always @(posedge clk) begin
    assert (!rst_n || (!(descriptor_accept && cd_sectors == 8'd0))) else $error("issuer descriptor without sectors");
    assert (!rst_n || (!(slot_start && !fl_valid))) else $error("issuer started a slot without a free slot");
  end

endmodule
