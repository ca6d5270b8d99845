// Free slot list: never-used counter, SRAM FIFO and a four-entry pop queue.
module spe_free_list (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       scan_en,
  input  wire       flush,
  output wire       fl_valid,
  output wire [8:0] fl_slot,
  input  wire       fl_pop,
  input  wire       push_a_valid,
  input  wire [8:0] push_a_slot,
  output wire       push_a_ready,
  input  wire       push_b_valid,
  input  wire [8:0] push_b_slot,
  output wire       push_b_ready
);

  localparam QUEUE_DEPTH = 4;

  // PUSH HOLDING REGISTERS
  reg        hold_a_valid;
  reg  [8:0] hold_a_slot;
  reg        hold_b_valid;
  reg  [8:0] hold_b_slot;
  reg        prefer_b;

  wire write_b = hold_b_valid & (~hold_a_valid | prefer_b);
  wire write_a = hold_a_valid & ~write_b;
  wire write_enable = write_a | write_b;
  wire [8:0] write_slot = write_b ? hold_b_slot : hold_a_slot;

  assign push_a_ready = ~hold_a_valid | write_a;
  assign push_b_ready = ~hold_b_valid | write_b;

  wire accept_a = push_a_valid & push_a_ready;
  wire accept_b = push_b_valid & push_b_ready;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_a_valid <= 1'b0;
      hold_b_valid <= 1'b0;
      prefer_b <= 1'b0;
    end else if (flush) begin
      hold_a_valid <= 1'b0;
      hold_b_valid <= 1'b0;
      prefer_b <= 1'b0;
    end else begin
      if (accept_a) begin
        hold_a_valid <= 1'b1;
      end else if (write_a) begin
        hold_a_valid <= 1'b0;
      end
      if (accept_b) begin
        hold_b_valid <= 1'b1;
      end else if (write_b) begin
        hold_b_valid <= 1'b0;
      end
      if (write_a) begin
        prefer_b <= 1'b1;
      end else if (write_b) begin
        prefer_b <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (accept_a) begin
      hold_a_slot <= push_a_slot;
    end
    if (accept_b) begin
      hold_b_slot <= push_b_slot;
    end
  end

  // FIFO POINTERS
  reg  [9:0] write_pointer;
  reg  [9:0] read_pointer;
  reg  [9:0] never_used;                  // next slot from the counter, 512 when exhausted
  reg  [2:0] occupancy;                   // queue entries plus reads in flight
  reg        read_stage;                  // SRAM read issued last cycle
  reg        capture_valid;

  wire counter_active = ~never_used[9];
  wire queue_room = (occupancy != QUEUE_DEPTH);
  wire fifo_nonempty = (write_pointer != read_pointer);
  wire counter_take = counter_active & queue_room;
  wire read_issue = ~counter_active & fifo_nonempty & queue_room & ~flush;
  wire pop = fl_pop & fl_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 10'd0;
      read_pointer <= 10'd0;
      never_used <= 10'd0;
      occupancy <= 3'd0;
      read_stage <= 1'b0;
      capture_valid <= 1'b0;
    end else if (flush) begin
      write_pointer <= 10'd0;
      read_pointer <= 10'd0;
      never_used <= 10'd0;
      occupancy <= 3'd0;
      read_stage <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      if (write_enable) begin
        write_pointer <= write_pointer + 10'd1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 10'd1;
      end
      if (counter_take) begin
        never_used <= never_used + 10'd1;
      end
      occupancy <= occupancy + {2'd0, counter_take | read_issue} - {2'd0, pop};
      read_stage <= read_issue;
      capture_valid <= read_stage;
    end
  end

  // FREE SLOT SRAM
  /* verilator lint_off UNUSEDSIGNAL */
  wire [15:0] read_data;                  // bits 15:9 unused
  /* verilator lint_on UNUSEDSIGNAL */

  spe_sram_2p_512x16 u_sram (
    .clk     (clk),
    .wr_en   (write_enable),
    .wr_addr (write_pointer[8:0]),
    .wr_data ({7'd0, write_slot}),
    .rd_en   (read_issue),
    .rd_addr (read_pointer[8:0]),
    .rd_data (read_data)
  );

  // Read data arrives late in the cycle, so the capture register takes it
  // through a clock gate and never through a multiplexer.
  wire      capture_clock;
  reg [8:0] capture_slot;

  spe_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_stage),
    .test_enable (scan_en),
    .clk_gated   (capture_clock)
  );

  always @(posedge capture_clock) begin
    capture_slot <= read_data[8:0];
  end

  // POP QUEUE
  reg [QUEUE_DEPTH-1:0] entry_valid;

  wire       input_valid = counter_take | capture_valid;
  wire [8:0] input_slot = counter_active ? never_used[8:0] : capture_slot;

  wire [QUEUE_DEPTH:0] valid_above = {1'b0, entry_valid};
  wire [QUEUE_DEPTH:0] valid_below = {entry_valid, 1'b1};
  wire [9*QUEUE_DEPTH+8:0] slot_chain;

  assign slot_chain[9*QUEUE_DEPTH+8:9*QUEUE_DEPTH] = input_slot;

  integer index;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= {QUEUE_DEPTH{1'b0}};
    end else if (flush) begin
      entry_valid <= {QUEUE_DEPTH{1'b0}};
    end else begin
      for (index = 0; index < QUEUE_DEPTH; index = index + 1) begin
        if (pop) begin
          entry_valid[index] <= valid_above[index + 1] | (input_valid & entry_valid[index]);
        end else begin
          entry_valid[index] <= entry_valid[index] | (input_valid & valid_below[index]);
        end
      end
    end
  end

  genvar position;

  generate
    for (position = 0; position < QUEUE_DEPTH; position = position + 1) begin : queue_entry
      reg [8:0] slot;

      always @(posedge clk) begin
        if (pop) begin
          if (valid_above[position + 1]) begin
            slot <= slot_chain[9*position+17:9*position+9];
          end else if (entry_valid[position]) begin
            slot <= input_slot;
          end
        end else if (~entry_valid[position] & valid_below[position]) begin
          slot <= input_slot;
        end
      end

      assign slot_chain[9*position+8:9*position] = slot;
    end
  endgenerate

  assign fl_valid = entry_valid[0];
  assign fl_slot = slot_chain[8:0];

  // DESIGN CHECKS
  always @(posedge clk) begin
    assert (!rst_n || (!(fl_pop && !fl_valid))) else $error("free list popped while empty");
    assert (!rst_n || (!(write_enable && read_issue && write_pointer[8:0] == read_pointer[8:0]))) else $error("free list SRAM read and write at one address");
    assert (!rst_n || (!(input_valid && entry_valid[QUEUE_DEPTH-1] && !pop))) else $error("free list queue overflow");
  end

endmodule
