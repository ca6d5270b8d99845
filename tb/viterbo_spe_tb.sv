`timescale 1ns/1ps

package spe_tb_pkg;

  localparam longint SECTORS_PER_UNIT = 32768;
  localparam longint LBA_LIMIT = 64'd1 << 42;
  localparam longint PREFETCH_END_DEAD = (64'd1 << 42) - 1;

  // VOLUME TABLE WORD
  typedef struct packed {
    logic        spare;
    logic [3:0]  failed;
    logic        degraded;
    logic        raid6;
    logic [2:0]  k;
    logic [3:0]  nm1;
    logic [24:0] size;
    logic [24:0] base;
  } volume_word_t;

  function automatic volume_word_t make_volume(int raid6, int members, int k, longint base, longint size,
                                               int degraded = 0, int failed = 0);
    volume_word_t word;
    word = '0;
    word.raid6 = raid6[0];
    word.nm1 = 4'(members - 1);
    word.k = 3'(k);
    word.base = 25'(base);
    word.size = 25'(size);
    word.degraded = degraded[0];
    word.failed = 4'(failed);
    return word;
  endfunction

  function automatic bit geometry_valid(volume_word_t word);
    if (!word.raid6 && word.nm1 < 2) return 0;
    if (word.raid6 && word.nm1 < 3) return 0;
    if (word.degraded && word.failed > word.nm1) return 0;
    if (longint'(word.base) + longint'(word.size) > (64'd1 << 25)) return 0;
    return 1;
  endfunction

  // GEOMETRY
  function automatic int member_count(volume_word_t word);
    return int'(word.nm1) + 1;
  endfunction

  function automatic int data_members(volume_word_t word);
    return int'(word.nm1) - int'(word.raid6);
  endfunction

  function automatic longint stripe_of(volume_word_t word, longint lba);
    return (lba >> word.k) / data_members(word);
  endfunction

  function automatic longint stripe_sectors(volume_word_t word);
    return longint'(data_members(word)) << word.k;
  endfunction

  function automatic longint stripe_end(volume_word_t word, longint lba);
    return (stripe_of(word, lba) + 1) * stripe_sectors(word);
  endfunction

  function automatic bit stripe_inside(volume_word_t word, longint stripe);
    return ((stripe + 1) << word.k) <= longint'(word.size) * SECTORS_PER_UNIT;
  endfunction

  function automatic int parity_member(volume_word_t word, longint stripe);
    int n;
    n = member_count(word);
    return n - 1 - int'(stripe % n);
  endfunction

  function automatic int q_member(volume_word_t word, longint stripe);
    return (parity_member(word, stripe) + 1) % member_count(word);
  endfunction

  function automatic int data_member(volume_word_t word, longint stripe, int index);
    return (parity_member(word, stripe) + 1 + int'(word.raid6) + index) % member_count(word);
  endfunction

  // Data index held by a member in a stripe, or -1 for P and -2 for Q.
  function automatic int member_role(volume_word_t word, longint stripe, int member);
    int n;
    int parity;
    n = member_count(word);
    parity = parity_member(word, stripe);
    if (member == parity) return -1;
    if (word.raid6 && member == (parity + 1) % n) return -2;
    return (member - parity - 1 - int'(word.raid6) + 2 * n) % n;
  endfunction

  function automatic longint chunk_lba(volume_word_t word, longint stripe, int index, longint offset);
    return ((stripe * data_members(word) + index) << word.k) + offset;
  endfunction

  function automatic longint member_sector(volume_word_t word, longint lba);
    longint offset;
    offset = lba & ((64'd1 << word.k) - 1);
    return longint'(word.base) * SECTORS_PER_UNIT + (stripe_of(word, lba) << word.k) + offset;
  endfunction

  function automatic int lba_member(volume_word_t word, longint lba);
    longint stripe;
    int index;
    stripe = stripe_of(word, lba);
    index = int'((lba >> word.k) % data_members(word));
    return data_member(word, stripe, index);
  endfunction

  // DATA PATTERN
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [63:0] logical_data(int volume, longint lba, int sector_slot, int beat);
    logic [63:0] key;
    key = {4'h5, volume[5:0], lba[41:0], 6'(sector_slot), 6'(beat)};
    return mix64(key);
  endfunction

  function automatic logic [63:0] rotate_left(logic [63:0] value, int amount);
    return (value << amount) | (value >> (64 - amount));
  endfunction

  // Data chunks hold logical data, P holds the XOR of the row and Q a rotated XOR,
  // so a wrong member or parity position reads wrong data.
  function automatic logic [63:0] member_content(int volume, volume_word_t word, int member, longint stripe,
                                                 longint offset, int sector_slot, int beat);
    int role;
    logic [63:0] value;
    role = member_role(word, stripe, member);
    value = '0;
    if (role >= 0) begin
      value = logical_data(volume, chunk_lba(word, stripe, role, offset), sector_slot, beat);
    end else begin
      for (int index = 0; index < data_members(word); index++) begin
        if (role == -1)
          value ^= logical_data(volume, chunk_lba(word, stripe, index, offset), sector_slot, beat);
        else
          value ^= rotate_left(logical_data(volume, chunk_lba(word, stripe, index, offset), sector_slot, beat),
                               index + 1);
      end
    end
    return value;
  endfunction

  // COMMAND ENCODING
  function automatic logic [95:0] read_command(int volume, longint lba, int count);
    return {2'd0, 30'd0, volume[5:0], lba[41:0], count[15:0]};
  endfunction

  function automatic logic [95:0] config_command(int opcode, int space, int index, logic [63:0] data,
                                                 logic [29:0] filler = '0);
    logic [95:0] command;
    command = {opcode[1:0], filler, data};
    command[89:88] = space[1:0];
    command[87:80] = index[7:0];
    return command;
  endfunction

endpackage


module viterbo_spe_tb;
  import spe_tb_pkg::*;

  localparam int STREAM_ENTRIES = 12;
  localparam int SLOTS = 512;
  localparam int ERROR_LIMIT = 40;

  // BEAT KINDS
  localparam int KIND_DATA = 0;
  localparam int KIND_HEADER = 1;
  localparam int KIND_READBACK = 2;
  localparam int KIND_ERROR = 3;

  // REQUEST STATES
  localparam int REQ_WAITING = 0;
  localparam int REQ_OPEN = 1;
  localparam int REQ_DONE = 2;
  localparam int REQ_ABORTED = 3;
  localparam int REQ_DROPPED = 4;

  // FABRIC FAULTS
  localparam int FAULT_NONE = 0;
  localparam int FAULT_WRONG_EPOCH = 1;
  localparam int FAULT_ORDER = 2;
  localparam int FAULT_DROP_BEAT = 3;
  localparam int FAULT_INJECT = 4;
  localparam int FAULT_SPLIT = 5;        // beat 0, then the rest once split_release is set
  localparam int FAULT_LOSE_FIRST = 6;   // beat 0 lost

  // Margin for the detector and front-end pipelines when the bench reasons
  // about the time a command took effect inside the block.
  localparam int PIPE_MARGIN = 16;

  // Offsets of beat 7 from the head timeout swept by the faults run
  localparam int SWEEP_LOW = -8;
  localparam int SWEEP_HIGH = 3;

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
  real period_ns;

  initial begin
    clk_core = 1'b0;
    period_ns = 8.6957;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // RUN STATE
  string  test_name;
  longint cycle;
  longint watchdog_cycles;
  int     error_count;
  int     note_count;
  logic [63:0] prng_state;

  function automatic int unsigned random32();
    prng_state ^= prng_state << 13;
    prng_state ^= prng_state >> 7;
    prng_state ^= prng_state << 17;
    return prng_state[31:0] ^ prng_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("[%0d] ERROR %s", cycle, message);
  endfunction

  function automatic void note(string message);
    note_count++;
    if (note_count <= 20)
      $display("[%0d] note: %s", cycle, message);
  endfunction

  function automatic void finish_run();
    if (error_count > 0) begin
      $display("%0d mismatches", error_count);
      $display("BENCH FAIL");
      $error("bench found %0d mismatches", error_count);
    end else begin
      $display("BENCH PASS");
    end
    $finish(0);
  endfunction

  // REGISTER AND VOLUME TABLE MODEL
  volume_word_t layout [64];         // what the member disks hold
  bit           layout_valid [64];
  volume_word_t table_word [64];
  bit           table_written [64];
  logic [63:0]  register_value [16];
  longint       counter_min [16];
  longint       counter_max [16];
  bit           epoch_written;
  int           epoch;
  int           previous_epoch;
  bit           held_command_allowed;  // one command may still leave the mc register after an epoch write
  longint       epoch_write_cycle;
  int           depth_limit;         // largest depth set in this run
  longint       reset_release_cycle;

  typedef struct {
    int     volume;
    longint cycle;
  } volume_event_t;
  volume_event_t volume_writes [$];
  int          pinned_index;         // register whose next read-back must equal pinned_value
  longint      pinned_value;
  logic [63:0] register_seen [16];   // last read-back of each register

  function automatic logic [63:0] register_mask(int index);
    case (index)
      0: return 64'hF;
      1: return 64'hFFFF;
      2: return 64'hFF;
      3: return 64'hF_FFFF;
      4: return 64'hFF_FFFF;
      5: return 64'hF;
      6: return '1;
      default: return '0;
    endcase
  endfunction

  function automatic int confirm_count();
    return int'(register_value[0]);
  endfunction

  function automatic longint prefetch_depth();
    return longint'(register_value[3]);
  endfunction

  function automatic bit volume_active(int volume);
    return register_value[6][volume] && table_written[volume];
  endfunction

  function automatic void count_event(int index, int low, int high);
    counter_min[index] += low;
    counter_max[index] += high;
  endfunction

  // READ-BACK EXPECTATIONS
  typedef struct {
    logic [63:0] low;
    logic [63:0] high;
    int          space;
    int          index;
    longint      cycle;
  } readback_t;
  readback_t readbacks [$];

  // STREAM DETECTOR MODEL
  typedef struct {
    bit     valid;
    int     volume;
    longint next_lba;
    longint prefetch_end;
    int     hits;
    longint age_ref;
    longint age_low;
    longint age_high;
    longint open_cycle;
    longint confirmed_cycle;
    int     stream_id;
    bit     dead;
    int     requests;
    longint first_lba;
    int     flush_epoch;               // epoch of the flush that closed the entry, else -1
  } entry_t;
  entry_t entries [STREAM_ENTRIES];
  entry_t closed [$];
  longint confirmed_end [longint];   // read end at which an entry was confirmed, to its cycle
  int     stream_count;
  bit     model_uncertain;

  function automatic longint end_key(int stream_id, longint lba);
    return (longint'(stream_id) << 43) | lba;
  endfunction

  // Ages are known as a range, because the phase of the age step is not visible.
  function automatic void age_bounds(int index, output longint low, output longint high);
    longint interval;
    longint elapsed;
    interval = longint'(register_value[1]);
    if (interval == 0) interval = 1;
    elapsed = cycle - entries[index].age_ref;
    low = entries[index].age_low + ((elapsed > PIPE_MARGIN) ? (elapsed - PIPE_MARGIN) / interval : 0);
    high = entries[index].age_high + (elapsed + PIPE_MARGIN) / interval + 1;
    if (low > 255) low = 255;
    if (high > 255) high = 255;
  endfunction

  function automatic void settle_ages();
    for (int index = 0; index < STREAM_ENTRIES; index++) begin
      longint low;
      longint high;
      if (!entries[index].valid) continue;
      age_bounds(index, low, high);
      entries[index].age_low = low;
      entries[index].age_high = high;
      entries[index].age_ref = cycle;
    end
  endfunction

  // 0 young, 1 aged out, 2 unknown
  function automatic int age_state(int index);
    longint low;
    longint high;
    age_bounds(index, low, high);
    if (low >= longint'(register_value[2])) return 1;
    if (high < longint'(register_value[2])) return 0;
    return 2;
  endfunction

  function automatic bit entry_offerable(int index);
    return entries[index].valid && !entries[index].dead && entries[index].hits >= confirm_count() &&
           entries[index].prefetch_end != PREFETCH_END_DEAD &&
           entries[index].prefetch_end < entries[index].next_lba + prefetch_depth();
  endfunction

  function automatic void evaluate_entry(int index);
    longint start;
    volume_word_t word;
    if (!entry_offerable(index)) return;
    start = (entries[index].prefetch_end > entries[index].next_lba) ? entries[index].prefetch_end : entries[index].next_lba;
    word = table_word[entries[index].volume];
    if (!volume_active(entries[index].volume) || !stripe_inside(word, stripe_of(word, start))) begin
      if (entries[index].prefetch_end >= entries[index].next_lba || !volume_active(entries[index].volume)) begin
        entries[index].dead = 1;
        entries[index].prefetch_end = PREFETCH_END_DEAD;
        count_event(15, 1, 1);
      end else begin
        note($sformatf("entry %0d may reach the volume end with a start LBA that depends on timing", index));
        counter_max[15] += 1;
        model_uncertain = 1;
      end
    end
  endfunction

  function automatic void evaluate_entries();
    for (int index = 0; index < STREAM_ENTRIES; index++)
      evaluate_entry(index);
  endfunction

  function automatic void open_entry(int index, int volume, longint lba, longint end_lba);
    entries[index].valid = 1;
    entries[index].volume = volume;
    entries[index].next_lba = end_lba;
    entries[index].prefetch_end = end_lba;
    entries[index].hits = 0;
    entries[index].age_ref = cycle;
    entries[index].age_low = 0;
    entries[index].age_high = 0;
    entries[index].open_cycle = cycle;
    entries[index].confirmed_cycle = -1;
    entries[index].stream_id = ++stream_count;
    entries[index].dead = 0;
    entries[index].requests = 0;
    entries[index].first_lba = lba;
    if (confirm_count() == 0) begin
      entries[index].confirmed_cycle = cycle;
      confirmed_end[end_key(entries[index].stream_id, end_lba)] = cycle;
    end
  endfunction

  function automatic void model_read(int volume, longint lba, int count);
    longint end_lba;
    int     victim;
    end_lba = (lba + count) & (LBA_LIMIT - 1);
    for (int index = 0; index < STREAM_ENTRIES; index++) begin
      if (entries[index].valid && entries[index].volume == volume && entries[index].next_lba == lba) begin
        entries[index].next_lba = end_lba;
        if (entries[index].hits < 15) entries[index].hits++;
        entries[index].age_ref = cycle;
        entries[index].age_low = 0;
        entries[index].age_high = 0;
        if (entries[index].hits >= confirm_count()) begin
          if (entries[index].confirmed_cycle < 0) entries[index].confirmed_cycle = cycle;
          confirmed_end[end_key(entries[index].stream_id, end_lba)] = cycle;
        end
        evaluate_entry(index);
        return;
      end
    end
    // The lowest entry that is free or aged out takes the new stream.
    victim = -1;
    for (int index = 0; index < STREAM_ENTRIES && victim < 0; index++) begin
      int state;
      if (!entries[index].valid) begin
        victim = index;
        continue;
      end
      state = age_state(index);
      if (state == 2 || (state == 1 && entry_offerable(index))) begin
        note($sformatf("replacement of entry %0d depends on timing", index));
        model_uncertain = 1;
        counter_max[11] += 1;
      end
      if (state == 1 && !entry_offerable(index)) victim = index;
    end
    if (victim < 0) begin
      count_event(11, 1, 1);
      return;
    end
    open_entry(victim, volume, lba, end_lba);
    evaluate_entry(victim);
  endfunction

  function automatic void close_entries(int volume);
    for (int index = 0; index < STREAM_ENTRIES; index++) begin
      if (entries[index].valid && (volume < 0 || entries[index].volume == volume)) begin
        entries[index].flush_epoch = (volume < 0 && epoch != previous_epoch) ? epoch : -1;
        closed.push_back(entries[index]);
        entries[index].valid = 0;
      end
    end
  endfunction

  // POSITIONS AND REQUESTS
  typedef struct {
    int     request;
    int     volume;
    longint lba;
    int     sector_slot;
    int     slot;
    int     epoch;
    longint issue_cycle;
    longint done_cycle;
    bit     skipped;
    bit     delivered;
  } position_t;
  position_t positions [$];

  typedef struct {
    int     volume;
    longint start_lba;
    longint end_lba;
    int     epoch;
    int     stream_id;
    longint stream_open;
    longint first_mc;
    int     first_pos;
    int     npos;
    bit     issue_done;
    int     state;
    int     beats;
    longint header_cycle;
    longint error_cycle;
    bit     flushable;
    bit     stale;
  } request_t;
  request_t requests [$];

  // A header can leave before the first command of its request is taken on mc,
  // so a header with no request yet waits here for that request.
  bit          early_header;
  bit          early_header_ended;
  logic [63:0] early_header_data;
  longint      early_header_cycle;
  longint      early_error_cycle;

  int     deliver_index;
  int     open_request;
  int     delivered_through;
  int     slot_position [SLOTS];
  longint data_beats;
  longint header_beats;
  longint error_beats;
  longint mc_commands;
  longint last_activity;
  longint last_hd_stall;
  longint last_mc_cycle;
  longint last_hd_cycle;
  bit     allow_timeouts;
  bit     trace;
  bit     show_counters;

  // FABRIC MODEL
  typedef struct {
    int     position;
    int     volume;
    longint lba;
    int     epoch;
    int     slot;
    int     member_mask;
    longint stripe;
    longint offset;
    int     sector_slot;
    longint ready_cycle;
    int     fault;
    bit     stale;
  } response_t;
  response_t responses [$];
  response_t stale_responses [$];
  response_t burst;
  bit        burst_active;
  int        burst_sent;
  int        burst_length;
  int        burst_order [8];
  longint    stale_beats_sent;

  int     group_mask [int];
  longint group_address [int];
  int     group_position [int];

  // SLOT ALLOCATIONS SINCE THE LAST RESET OR FLUSH
  bit     slot_allocated [SLOTS];
  int     allocations;
  longint allocation_commands;      // commands that carried the first 512 allocations
  int     open_group_key;           // rebuild group that still misses commands, else -1
  int     open_group_member;

  int     latency_low;
  int     latency_high;
  int     burst_idle_percent;
  int     reorder_window;       // cycles of ready time among which the next burst is drawn
  int     hold_volume;
  longint hold_lba;
  bit     hold_all;
  int     hold_position_low;    // responses of positions in this range are held
  int     hold_position_high;
  int     silent_volume;
  int     silent_member;
  int     fault_countdown;
  int     fault_kind;
  int     retry_delay;
  int     late_delay;
  bit     replay_stale;
  bit     replay_stale_on_reset;
  bit     fabric_during_reset;
  bit     hold_others;              // hold every burst but the split and lose-first ones
  bit     split_release;
  int     lose_first_slot;          // the next command for this slot loses beat 0

  // RELEASE STALL TRIALS
  int     mark_position = -1;       // beat 0 of this position's burst sets mark_cycle
  longint mark_cycle = -1;          // cycle of that beat on cp
  int     stall_after_mark = -1;    // hd_ready is 0 this many cycles after mark_cycle
  longint hd_low_cycle = -1;        // the one cycle in which hd_ready is 0
  longint last_readback_cycle = -1; // cycle of the last read-back beat on hd
  longint last_readback_taken = -1; // cycle of its config read on hc

  // OLD-EPOCH FLOOD
  bit     flood_active;             // one beat every cycle, in place of the fabric
  int     flood_epoch;
  int     flood_slots [SLOTS];
  int     flood_slot_count;
  longint flood_beats;
  longint flood_rise;               // beats driven when hc_ready was seen high again
  bit     flood_seen_low;
  longint flood_fresh_at;           // this beat and the next carry the new epoch
  int     flood_fresh_slot [2];

  // HOST SIDE DRIVERS
  logic [95:0] hc_queue [$];
  int     hc_gap_percent;
  int     hd_mode;
  int     mc_mode;
  int     hd_percent;
  int     mc_percent;
  int     hd_count;
  int     mc_count;
  bit     hd_level;
  bit     mc_level;
  bit     hd_force_low;
  bit     mc_force_low;

  // LINK STATE
  bit          hd_pending;
  logic [63:0] hd_data_held;
  logic [1:0]  hd_kind_held;
  logic        hd_last_held;
  bit          mc_pending;
  logic [71:0] mc_data_held;
  bit          in_reset;
  int          reset_cycles;

  // SCOREBOARD CLEAR (reset)
  function automatic void clear_scoreboard(bit keep_stale);
    for (int index = 0; index < STREAM_ENTRIES; index++) entries[index].valid = 0;
    closed.delete();
    positions.delete();
    requests.delete();
    deliver_index = 0;
    open_request = -1;
    early_header = 0;
    early_header_ended = 0;
    delivered_through = 0;
    for (int slot = 0; slot < SLOTS; slot++) slot_position[slot] = -1;
    readbacks.delete();
    volume_writes.delete();
    group_mask.delete();
    group_address.delete();
    group_position.delete();
    restart_allocations();
    if (keep_stale) begin
      foreach (responses[index]) begin
        response_t response;
        response = responses[index];
        response.position = -1;
        response.stale = 1;
        response.fault = FAULT_NONE;
        stale_responses.push_back(response);
      end
    end
    responses.delete();
    if (burst_active) begin
      burst.position = -1;
      burst.stale = 1;
    end
    for (int v = 0; v < 64; v++) table_written[v] = 0;
    for (int index = 0; index < 16; index++) begin
      register_value[index] = '0;
      counter_min[index] = 0;
      counter_max[index] = 0;
    end
    register_value[0] = 2;
    register_value[1] = 1024;
    register_value[2] = 16;
    register_value[3] = 2048;
    register_value[4] = 64'h10_0000;
    epoch = 0;
    previous_epoch = 0;
    epoch_written = 0;
    held_command_allowed = 0;
    epoch_write_cycle = -100000;
  endfunction

  // FABRIC RESPONSES
  function automatic bit response_held(response_t response);
    if (response.stale || response.position < 0) return 0;
    if (hold_others && response.fault != FAULT_SPLIT && response.fault != FAULT_LOSE_FIRST) return 1;
    if (hold_all) return 1;
    if (hold_position_high >= 0 && response.position >= hold_position_low && response.position <= hold_position_high)
      return 1;
    return hold_volume >= 0 && response.volume == hold_volume && response.lba >= hold_lba;
  endfunction

  function automatic logic [63:0] response_beat(response_t response, int beat);
    logic [63:0] value;
    value = '0;
    for (int member = 0; member < 16; member++)
      if (response.member_mask[member])
        value ^= member_content(response.volume, layout[response.volume], member, response.stripe,
                                response.offset, response.sector_slot, beat);
    return value;
  endfunction

  function automatic void schedule_response(int position, int volume, longint lba, int cmd_epoch, int slot,
                                            int member_mask, longint stripe, longint offset, int sector_slot);
    response_t response;
    response.position = position;
    response.volume = volume;
    response.lba = lba;
    response.epoch = cmd_epoch;
    response.slot = slot;
    response.member_mask = member_mask;
    response.stripe = stripe;
    response.offset = offset;
    response.sector_slot = sector_slot;
    response.ready_cycle = cycle + random_range(latency_low, latency_high);
    response.fault = FAULT_NONE;
    response.stale = 0;
    if (silent_volume == volume && member_mask[silent_member]) return;
    if (fault_countdown > 0) begin
      fault_countdown--;
      if (fault_countdown == 0) response.fault = fault_kind;
    end
    if (slot == lose_first_slot) begin
      response.fault = FAULT_LOSE_FIRST;
      lose_first_slot = -1;
    end
    responses.push_back(response);
  endfunction

  function automatic void inject_burst(int slot, int burst_epoch);
    response_t response;
    response = '{default: 0};
    response.position = -1;
    response.volume = 0;
    response.epoch = burst_epoch;
    response.slot = slot;
    response.ready_cycle = cycle;
    response.fault = FAULT_INJECT;
    responses.push_front(response);
  endfunction

  function automatic void start_burst(response_t response);
    burst = response;
    if (mark_position >= 0 && response.position == mark_position && !response.stale) begin
      mark_cycle = cycle + 1;
      if (stall_after_mark >= 0) hd_low_cycle = mark_cycle + stall_after_mark;
    end
    burst_active = 1;
    burst_sent = 0;
    burst_length = 8;
    for (int beat = 0; beat < 8; beat++) burst_order[beat] = beat;
    if (response.fault == FAULT_ORDER) begin
      burst_order[3] = 4;
      burst_order[4] = 3;
      count_event(12, 1, 8);
    end else if (response.fault == FAULT_DROP_BEAT) begin
      burst_order[5] = 6;
      burst_order[6] = 7;
      burst_length = 7;
      count_event(12, 1, 2);
    end else if (response.fault == FAULT_LOSE_FIRST) begin
      for (int beat = 0; beat < 7; beat++) burst_order[beat] = beat + 1;
      burst_length = 7;
      count_event(12, 7, 7);
    end else if (response.fault == FAULT_SPLIT) begin
      count_event(12, 7, 7);
    end else if (response.fault == FAULT_WRONG_EPOCH || response.fault == FAULT_INJECT) begin
      count_event(12, 8, 8);
    end else if (!response.stale && response.position >= 0) begin
      if (positions[response.position].skipped) begin
        if (cycle > requests[positions[response.position].request].error_cycle + 1000)
          count_event(12, 8, 8);
        else
          count_event(12, 0, 8);
      end
    end
  endfunction

  function automatic void finish_burst();
    response_t retry;
    burst_active = 0;
    if (burst.stale || burst.position < 0) return;
    if (burst.fault == FAULT_NONE || burst.fault == FAULT_SPLIT) begin
      positions[burst.position].done_cycle = cycle;
      return;
    end
    if (burst.fault == FAULT_LOSE_FIRST) return;
    retry = burst;
    retry.fault = FAULT_NONE;
    if (burst.fault == FAULT_DROP_BEAT) begin
      if (late_delay <= 0) return;
      retry.ready_cycle = cycle + late_delay;
    end else begin
      retry.ready_cycle = cycle + retry_delay;
    end
    responses.push_back(retry);
  endfunction

  // One completion beat at most per falling edge
  function automatic void fabric_step();
    cp_valid = 1'b0;
    cp_tag = 16'(random32());
    cp_data = {random32(), random32()};
    if (!rst_n && !fabric_during_reset) return;
    if (flood_active) begin
      cp_valid = 1'b1;
      cp_tag = {4'(flood_epoch), 9'(flood_slots[(flood_beats / 8) % flood_slot_count]), 3'(flood_beats % 8)};
      if (flood_fresh_at >= 0 && flood_beats >= flood_fresh_at && flood_beats <= flood_fresh_at + 1)
        cp_tag = {4'(epoch), 9'(flood_fresh_slot[flood_beats - flood_fresh_at]), 3'd0};
      flood_beats++;
      last_activity = cycle;
      return;
    end
    if (!burst_active) begin
      if (replay_stale && stale_responses.size() > 0) begin
        start_burst(stale_responses.pop_front());
      end else begin
        int     ready;
        int     pick;
        longint oldest;
        oldest = -1;
        foreach (responses[index])
          if (responses[index].ready_cycle <= cycle && !response_held(responses[index]) &&
              (oldest < 0 || responses[index].ready_cycle < oldest)) oldest = responses[index].ready_cycle;
        ready = 0;
        foreach (responses[index])
          if (oldest >= 0 && responses[index].ready_cycle <= cycle && !response_held(responses[index]) &&
              responses[index].ready_cycle <= oldest + reorder_window) ready++;
        if (ready > 0) begin
          pick = random_range(0, ready - 1);
          for (int index = 0; index < responses.size(); index++) begin
            if (responses[index].ready_cycle <= cycle && !response_held(responses[index]) &&
                responses[index].ready_cycle <= oldest + reorder_window) begin
              if (pick == 0) begin
                start_burst(responses[index]);
                responses.delete(index);
                index = responses.size();
              end
              pick--;
            end
          end
        end
      end
    end
    if (!burst_active) return;
    if (burst.fault == FAULT_SPLIT && burst_sent == 1 && !split_release) return;
    if (burst_sent > 0 && burst_idle_percent > 0 && random_range(0, 99) < burst_idle_percent) return;
    begin
      int beat;
      int tag_epoch;
      logic [63:0] value;
      beat = burst_order[burst_sent];
      tag_epoch = burst.epoch;
      if (burst.fault == FAULT_WRONG_EPOCH) tag_epoch = (burst.epoch + 1) % 16;
      if (burst.fault == FAULT_INJECT) value = ~logical_data(0, burst.slot, 0, beat);
      else value = response_beat(burst, beat);
      if (burst.fault == FAULT_ORDER || burst.fault == FAULT_WRONG_EPOCH) value = ~value;
      cp_valid = 1'b1;
      cp_tag = {4'(tag_epoch), 9'(burst.slot), 3'(beat)};
      cp_data = value;
      last_activity = cycle;
      if (burst.stale) begin
        stale_beats_sent++;
        if (rst_n) begin
          if (in_reset || cycle <= reset_release_cycle + 6) count_event(12, 0, 1);
          else count_event(12, 1, 1);
        end
      end
      burst_sent++;
      if (burst_sent == burst_length) finish_burst();
    end
  endfunction

  function automatic int ready_responses();
    int ready;
    ready = 0;
    foreach (responses[index])
      if (!response_held(responses[index])) ready++;
    return ready;
  endfunction

  // MEMBER COMMAND INTAKE
  function automatic int find_volume(longint sector);
    for (int v = 0; v < 64; v++)
      if (layout_valid[v] && sector >= longint'(layout[v].base) * SECTORS_PER_UNIT &&
          sector < (longint'(layout[v].base) + longint'(layout[v].size)) * SECTORS_PER_UNIT)
        return v;
    return -1;
  endfunction

  function automatic int match_stream(int volume, longint lba, int request_index);
    longint depth;
    depth = depth_limit;
    for (int index = 0; index < STREAM_ENTRIES; index++) begin
      longint key;
      bit ok;
      if (!entries[index].valid || entries[index].volume != volume || entries[index].dead ||
          entries[index].prefetch_end == PREFETCH_END_DEAD) continue;
      key = end_key(entries[index].stream_id, lba);
      ok = 0;
      if (lba == entries[index].prefetch_end && entries[index].confirmed_cycle >= 0 &&
          requests[request_index].first_mc > entries[index].confirmed_cycle + 2) ok = 1;
      if (confirmed_end.exists(key) && lba >= entries[index].prefetch_end &&
          requests[request_index].first_mc > confirmed_end[key] + 2) ok = 1;
      if (!(lba < entries[index].next_lba + depth || lba <= entries[index].next_lba)) ok = 0;
      if (ok) begin
        requests[request_index].stream_id = entries[index].stream_id;
        requests[request_index].stream_open = entries[index].open_cycle;
        entries[index].prefetch_end = requests[request_index].end_lba;
        entries[index].requests++;
        if (requests[request_index].end_lba == LBA_LIMIT) begin
          entries[index].prefetch_end = PREFETCH_END_DEAD;
          entries[index].dead = 1;
          count_event(15, 1, 1);
        end
        evaluate_entry(index);
        return 1;
      end
    end
    // Requests mapped before a volume write or flush may be taken on mc long after it.
    for (int index = closed.size() - 1; index >= 0; index--) begin
      longint key;
      bit ok;
      if (closed[index].volume != volume || closed[index].dead || closed[index].prefetch_end == PREFETCH_END_DEAD) continue;
      key = end_key(closed[index].stream_id, lba);
      ok = 0;
      if (lba == closed[index].prefetch_end && closed[index].confirmed_cycle >= 0) ok = 1;
      if (confirmed_end.exists(key) && lba >= closed[index].prefetch_end) ok = 1;
      // The flush clears every offer and descriptor, and the issuer takes the
      // new epoch at the flush, so no command with that epoch maps a stream
      // that the flush closed.
      if (ok && closed[index].flush_epoch == requests[request_index].epoch)
        fail($sformatf("request for volume %0d at LBA %0d with epoch %0d maps a stream closed by that flush",
                       volume, lba, requests[request_index].epoch));
      if (ok) begin
        closed[index].prefetch_end = requests[request_index].end_lba;
        if (requests[request_index].end_lba == LBA_LIMIT) count_event(15, 1, 1);
        requests[request_index].stream_id = closed[index].stream_id;
        requests[request_index].stream_open = closed[index].open_cycle;
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic int new_position(int volume, longint lba, int sector_slot, int slot, int cmd_epoch,
                                      volume_word_t word);
    position_t position;
    int        id;
    int        last;
    bit        append;
    id = positions.size();
    if (slot_position[slot] >= 0) begin
      int previous;
      previous = slot_position[slot];
      if (positions[previous].done_cycle < 0 && !requests[positions[previous].request].flushable)
        fail($sformatf("slot %0d issued again while its previous burst is outstanding", slot));
      else if (!positions[previous].delivered && !positions[previous].skipped &&
               !requests[positions[previous].request].flushable && previous - delivered_through > 16)
        fail($sformatf("slot %0d issued again before its data left (position %0d, delivered %0d)",
                       slot, previous, delivered_through));
    end
    position.volume = volume;
    position.lba = lba;
    position.sector_slot = sector_slot;
    position.slot = slot;
    position.epoch = cmd_epoch;
    position.issue_cycle = cycle;
    position.done_cycle = -1;
    position.delivered = 0;
    last = requests.size() - 1;
    append = 0;
    if (last >= 0 && !requests[last].issue_done && requests[last].volume == volume &&
        requests[last].epoch == cmd_epoch) begin
      position_t previous;
      previous = positions[requests[last].first_pos + requests[last].npos - 1];
      if (previous.sector_slot < 7) append = (lba == previous.lba && sector_slot == previous.sector_slot + 1);
      else append = (lba == previous.lba + 1 && sector_slot == 0);
    end
    if (!append) begin
      request_t request;
      if (last >= 0 && !requests[last].issue_done && !requests[last].flushable)
        fail($sformatf("request %0d (volume %0d, LBA %0d) issued only up to LBA %0d slot %0d, next command is volume %0d LBA %0d slot %0d",
                       last, requests[last].volume, requests[last].start_lba,
                       positions[requests[last].first_pos + requests[last].npos - 1].lba,
                       positions[requests[last].first_pos + requests[last].npos - 1].sector_slot,
                       volume, lba, sector_slot));
      if (sector_slot != 0)
        fail($sformatf("request starts at slot %0d of LBA %0d (volume %0d)", sector_slot, lba, volume));
      request.volume = volume;
      request.start_lba = lba;
      request.end_lba = stripe_end(word, lba);
      if (request.end_lba > LBA_LIMIT) request.end_lba = LBA_LIMIT;
      request.epoch = cmd_epoch;
      request.stream_id = -1;
      request.stream_open = 0;
      request.first_mc = cycle;
      request.first_pos = id;
      request.npos = 0;
      request.issue_done = 0;
      request.state = REQ_WAITING;
      request.beats = 0;
      request.header_cycle = -1;
      request.error_cycle = -1;
      request.flushable = cmd_epoch != epoch;
      request.stale = 0;
      requests.push_back(request);
      last = requests.size() - 1;
      if (!match_stream(volume, lba, last))
        fail($sformatf("request for volume %0d at LBA %0d has no confirmed stream behind it", volume, lba));
      if (early_header && deliver_index == last) begin
        early_header = 0;
        open_request_with(last, early_header_data, early_header_cycle);
        if (early_header_ended) begin
          requests[last].state = REQ_ABORTED;
          requests[last].error_cycle = early_error_cycle;
          open_request = -1;
          deliver_index = last + 1;
        end
      end
    end
    position.skipped = requests[last].state == REQ_ABORTED || requests[last].state == REQ_DROPPED;
    position.request = last;
    positions.push_back(position);
    requests[last].npos++;
    if (lba == requests[last].end_lba - 1 && sector_slot == 7) requests[last].issue_done = 1;
    if (!requests[last].flushable) slot_position[slot] = id;
    return id;
  endfunction

  function automatic void restart_allocations();
    for (int slot = 0; slot < SLOTS; slot++) slot_allocated[slot] = 0;
    allocations = 0;
    allocation_commands = 0;
    open_group_key = -1;
    open_group_member = -1;
  endfunction

  // The first 512 allocations after a reset or flush are 512 different slots.
  function automatic void note_allocation(int slot);
    if (allocations < SLOTS) begin
      if (slot_allocated[slot])
        fail($sformatf("slot %0d allocated twice among the first %0d allocations after a reset or flush (allocation %0d)",
                       slot, SLOTS, allocations));
      slot_allocated[slot] = 1;
    end
    allocations++;
  endfunction

  function automatic void take_member_command(logic [71:0] command);
    int     member;
    longint address;
    int     cmd_epoch;
    int     slot;
    bit     rebuild;
    int     missing;
    int     volume;
    longint sector;
    int     sector_slot;
    volume_word_t word;
    longint relative;
    longint stripe;
    longint offset;
    int     role;
    longint lba;
    int     id;
    bit     current;
    member = int'(command[71:68]);
    address = longint'(command[67:25]);
    cmd_epoch = int'(command[24:21]);
    slot = int'(command[20:12]);
    rebuild = command[11];
    missing = int'(command[10:7]);
    mc_commands++;
    last_activity = cycle;
    last_mc_cycle = cycle;
    if (!epoch_written) fail("member command before the first epoch write");
    if (command[1:0] != 2'b00) fail($sformatf("member command spare bits %b", command[1:0]));
    if (cmd_epoch != epoch && !(cmd_epoch == previous_epoch && (cycle <= epoch_write_cycle + 80 || held_command_allowed)))
      fail($sformatf("member command epoch %0d, register holds %0d", cmd_epoch, epoch));
    current = cmd_epoch == epoch && !held_command_allowed;
    held_command_allowed = 0;
    if (current && (allocations < SLOTS || (allocations == SLOTS && open_group_key >= 0))) allocation_commands++;

    // Every command of a rebuild group carries the group's slot, and the
    // group goes out without other commands in between.
    if (current && open_group_key >= 0) begin
      if (!rebuild || cmd_epoch * SLOTS + slot != open_group_key || member <= open_group_member)
        fail($sformatf("rebuild group of slot %0d is incomplete after member %0d, next command is member %0d slot %0d rebuild %0d",
                       open_group_key % SLOTS, open_group_member, member, slot, rebuild));
      open_group_key = -1;
    end
    sector = address >> 3;
    sector_slot = int'(address & 7);
    volume = find_volume(sector);
    if (volume < 0) begin
      fail($sformatf("member command to member %0d address %h is outside every volume", member, address));
      return;
    end
    word = layout[volume];
    if (command[6:3] != word.nm1 || command[2] != word.raid6)
      fail($sformatf("member command for volume %0d carries n-1 %0d RAID6 %0d", volume, command[6:3], command[2]));
    if (member > int'(word.nm1)) begin
      fail($sformatf("member command to member %0d of a %0d-member volume", member, int'(word.nm1) + 1));
      return;
    end
    relative = sector - longint'(word.base) * SECTORS_PER_UNIT;
    stripe = relative >> word.k;
    offset = relative & ((64'd1 << word.k) - 1);
    if (!stripe_inside(word, stripe))
      fail($sformatf("member command reads stripe %0d of volume %0d, beyond its size", stripe, volume));
    role = member_role(word, stripe, member);
    if (!rebuild) begin
      if (missing != 0) fail("plain member command with a missing member");
      if (role < 0) begin
        fail($sformatf("plain read of the %s member %0d, volume %0d stripe %0d", role == -1 ? "P" : "Q",
                       member, volume, stripe));
        return;
      end
      if (word.degraded && member == int'(word.failed))
        fail($sformatf("plain read of the failed member %0d, volume %0d", member, volume));
      lba = chunk_lba(word, stripe, role, offset);
      id = new_position(volume, lba, sector_slot, slot, cmd_epoch, word);
      if (current) note_allocation(slot);
      if (!requests[positions[id].request].flushable)
        schedule_response(id, volume, lba, cmd_epoch, slot, 1 << member, stripe, offset, sector_slot);
    end else begin
      int failed_role;
      int key;
      int expected_mask;
      if (!word.degraded) begin
        fail($sformatf("rebuild command for volume %0d, which is not degraded", volume));
        return;
      end
      if (missing != int'(word.failed)) fail($sformatf("rebuild command names member %0d missing", missing));
      failed_role = member_role(word, stripe, int'(word.failed));
      if (failed_role < 0) begin
        fail($sformatf("rebuild command for stripe %0d of volume %0d, where the failed member holds parity", stripe, volume));
        return;
      end
      if (member == int'(word.failed)) fail("rebuild command sent to the failed member");
      if (word.raid6 && role == -2) fail("rebuild command sent to the Q member");
      lba = chunk_lba(word, stripe, failed_role, offset);
      key = cmd_epoch * SLOTS + slot;
      if (group_mask.exists(key)) begin
        if (group_address[key] != address) fail("rebuild group with two member addresses");
        if (group_mask[key] & (1 << member)) fail("member twice in one rebuild group");
        group_mask[key] |= 1 << member;
      end else begin
        id = new_position(volume, lba, sector_slot, slot, cmd_epoch, word);
        if (current) note_allocation(slot);
        group_mask[key] = 1 << member;
        group_address[key] = address;
        group_position[key] = id;
      end
      expected_mask = 0;
      for (int other = 0; other <= int'(word.nm1); other++)
        if (other != int'(word.failed) && !(word.raid6 && other == q_member(word, stripe))) expected_mask |= 1 << other;
      if (group_mask[key] & ~expected_mask)
        fail($sformatf("rebuild group for slot %0d holds members %h, expected %h", slot, group_mask[key], expected_mask));
      if (group_mask[key] == expected_mask) begin
        id = group_position[key];
        if (!requests[positions[id].request].flushable)
          schedule_response(id, volume, lba, cmd_epoch, slot, expected_mask, stripe, offset, sector_slot);
        group_mask.delete(key);
        group_address.delete(key);
        group_position.delete(key);
      end else if (current) begin
        open_group_key = key;
        open_group_member = member;
      end
    end
  endfunction

  // HOST COMMAND INTAKE
  function automatic void epoch_flush(int new_epoch);
    bit repeated;
    repeated = epoch_written && new_epoch == epoch;
    previous_epoch = epoch;
    epoch = new_epoch;
    epoch_written = 1;
    epoch_write_cycle = cycle;
    held_command_allowed = mc_valid;
    foreach (requests[index])
      if (requests[index].state == REQ_WAITING || requests[index].state == REQ_OPEN) requests[index].flushable = 1;
    close_entries(-1);
    for (int slot = 0; slot < SLOTS; slot++) slot_position[slot] = -1;
    begin
      response_t kept [$];
      foreach (responses[index])
        if (responses[index].stale) kept.push_back(responses[index]);
      responses = kept;
    end
    group_mask.delete();
    group_address.delete();
    group_position.delete();
    restart_allocations();
    // Commands issued before the flush carry the same epoch, so the
    // allocations after it cannot be told apart.
    if (repeated) allocations = SLOTS + 1;
    if (burst_active) counter_max[12] += 8;
  endfunction

  function automatic void take_command(logic [95:0] command);
    int opcode;
    int space;
    int index;
    logic [63:0] value;
    opcode = int'(command[95:94]);
    space = int'(command[89:88]);
    index = int'(command[87:80]);
    value = command[63:0];
    last_activity = cycle;
    case (opcode)
      0: begin
        int volume;
        volume = int'(command[63:58]);
        if (!volume_active(volume)) count_event(10, 1, 1);
        else model_read(volume, longint'(command[57:16]), int'(command[15:0]));
      end
      1: begin
        if (space == 0 && index < 64) begin
          volume_word_t word;
          word = value;
          if (geometry_valid(word)) begin
            volume_event_t write_event;
            table_word[index] = word;
            table_written[index] = 1;
            layout[index] = word;
            layout_valid[index] = 1;
            write_event.volume = index;
            write_event.cycle = cycle;
            volume_writes.push_back(write_event);
            close_entries(index);
          end else begin
            count_event(9, 1, 1);
          end
        end else if (space == 1 && index <= 6) begin
          if (index == 1) settle_ages();
          register_value[index] = value & register_mask(index);
          if (index == 3 && int'(register_value[3]) > depth_limit) depth_limit = int'(register_value[3]);
          if (index == 5) epoch_flush(int'(value[3:0]));
        end
        evaluate_entries();
      end
      2: begin
        readback_t expected;
        expected.space = space;
        expected.index = index;
        expected.cycle = cycle;
        expected.low = '0;
        expected.high = '0;
        if (space == 0 && index < 64) begin
          if (table_written[index]) begin
            expected.low = table_word[index];
            expected.high = table_word[index];
          end
        end else if (space == 1 && index <= 6) begin
          expected.low = register_value[index];
          expected.high = register_value[index];
        end else if (space == 1 && index >= 8 && index <= 15) begin
          expected.low = 64'(counter_min[index]);
          expected.high = 64'(counter_max[index]);
        end
        if (space == 1 && index == pinned_index) begin
          expected.low = 64'(pinned_value);
          expected.high = 64'(pinned_value);
          pinned_index = -1;
        end
        readbacks.push_back(expected);
      end
      3: count_event(8, 1, 1);
    endcase
  endfunction

  // HOST DATA CHECKS
  function automatic bit timeout_plausible(int request_index);
    int     head;
    longint timeout;
    timeout = longint'(register_value[4]);
    if (!allow_timeouts || timeout == 0) return 0;
    if (requests[request_index].beats % 8 != 0) return 0;
    head = requests[request_index].first_pos + requests[request_index].beats / 8;
    if (head >= requests[request_index].first_pos + requests[request_index].npos) return 0;
    if (cycle < positions[head].issue_cycle - 8 + timeout) return 0;
    if (positions[head].done_cycle >= 0 && positions[head].done_cycle < cycle - 64) return 0;
    return 1;
  endfunction

  // Bursts that completed shortly before the error beat may have met a retired slot.
  function automatic void skip_positions(int request_index, int from, bit recent_may_drop);
    for (int id = from; id < requests[request_index].first_pos + requests[request_index].npos; id++) begin
      positions[id].skipped = 1;
      if (recent_may_drop && positions[id].done_cycle >= cycle - 200) counter_max[12] += 8;
    end
  endfunction

  function automatic void open_request_with(int index, logic [63:0] data, longint header_cycle);
    int     volume;
    longint lba;
    bit     stale;
    bit     allowed;
    bit     required;
    int     sure_writes;
    int     open_writes;
    volume = int'(data[47:42]);
    lba = longint'(data[41:0]);
    stale = data[48];
    if (requests[index].volume != volume || requests[index].start_lba != lba)
      fail($sformatf("header volume %0d LBA %0d, expected request %0d volume %0d LBA %0d", volume, lba, index,
                     requests[index].volume, requests[index].start_lba));
    // The generation has 4 bits, so the header is stale only when the number
    // of writes between mapping and header is not a multiple of 16.
    allowed = 0;
    sure_writes = 0;
    open_writes = 0;
    foreach (volume_writes[write_index]) begin
      if (volume_writes[write_index].volume != volume) continue;
      if (volume_writes[write_index].cycle > requests[index].stream_open && volume_writes[write_index].cycle < header_cycle)
        allowed = 1;
      if (volume_writes[write_index].cycle > requests[index].first_mc &&
          volume_writes[write_index].cycle + PIPE_MARGIN < header_cycle && last_hd_stall < volume_writes[write_index].cycle)
        sure_writes++;
      else if (volume_writes[write_index].cycle > requests[index].stream_open && volume_writes[write_index].cycle < header_cycle)
        open_writes++;
    end
    required = 0;
    if (open_writes == 0) required = sure_writes % 16 != 0;
    else if (sure_writes + open_writes < 16) required = sure_writes > 0;
    if (stale && !allowed)
      fail($sformatf("stale header for volume %0d LBA %0d with no volume write since its stream opened", volume, lba));
    if (stale && sure_writes > 0 && open_writes == 0 && sure_writes % 16 == 0)
      fail($sformatf("stale header for volume %0d LBA %0d after %0d volume writes, which leave its generation unchanged",
                     volume, lba, sure_writes));
    if (!stale && required)
      fail($sformatf("header for volume %0d LBA %0d not stale after %0d volume writes that followed its mapping", volume,
                     lba, sure_writes));
    requests[index].stale = stale;
    requests[index].state = REQ_OPEN;
    requests[index].header_cycle = header_cycle;
    requests[index].beats = 0;
    open_request = index;
    deliver_index = index;
  endfunction

  function automatic void take_header(logic [63:0] data);
    int     volume;
    longint lba;
    int     index;
    volume = int'(data[47:42]);
    lba = longint'(data[41:0]);
    header_beats++;
    if (data[63:49] != 0) fail($sformatf("header bits 63:49 are %h", data[63:49]));
    if (open_request >= 0 || early_header) begin
      fail($sformatf("header for volume %0d LBA %0d while another request is open", volume, lba));
      if (open_request >= 0) requests[open_request].state = REQ_ABORTED;
      open_request = -1;
      early_header = 0;
    end
    index = deliver_index;
    while (index < requests.size()) begin
      if (requests[index].state == REQ_DROPPED || requests[index].state == REQ_DONE ||
          requests[index].state == REQ_ABORTED) begin
        index++;
        continue;
      end
      if (requests[index].flushable && (requests[index].volume != volume || requests[index].start_lba != lba)) begin
        requests[index].state = REQ_DROPPED;
        for (int id = requests[index].first_pos; id < requests[index].first_pos + requests[index].npos; id++)
          positions[id].skipped = 1;
        index++;
        continue;
      end
      break;
    end
    deliver_index = index;
    if (index >= requests.size()) begin
      early_header = 1;
      early_header_ended = 0;
      early_header_data = data;
      early_header_cycle = cycle;
      return;
    end
    if (requests[index].volume != volume || requests[index].start_lba != lba) begin
      int found;
      found = -1;
      for (int later = index + 1; later < requests.size() && later < index + 8 && found < 0; later++)
        if (requests[later].volume == volume && requests[later].start_lba == lba) found = later;
      if (found >= 0) begin
        fail($sformatf("header volume %0d LBA %0d skips request %0d (volume %0d LBA %0d)", volume, lba, index,
                       requests[index].volume, requests[index].start_lba));
        for (int skipped = index; skipped < found; skipped++) requests[skipped].state = REQ_DROPPED;
        index = found;
      end
    end
    open_request_with(index, data, cycle);
  endfunction

  function automatic void take_data(logic [63:0] data, logic last);
    int     index;
    int     id;
    int     beat;
    logic [63:0] expected;
    bit     expect_last;
    data_beats++;
    if (early_header) begin
      fail("data beat before the first command of its request was taken");
      return;
    end
    if (open_request < 0) begin
      fail("data beat outside a request");
      return;
    end
    index = open_request;
    beat = requests[index].beats % 8;
    if (requests[index].beats / 8 >= requests[index].npos) begin
      fail($sformatf("request %0d delivers beat %0d beyond its %0d issued slots", index, requests[index].beats,
                     requests[index].npos));
      requests[index].state = REQ_ABORTED;
      open_request = -1;
      return;
    end
    id = requests[index].first_pos + requests[index].beats / 8;
    if (positions[id].done_cycle < 0)
      fail($sformatf("data for slot %0d (volume %0d LBA %0d) delivered before its burst was complete",
                     positions[id].slot, positions[id].volume, positions[id].lba));
    expected = logical_data(positions[id].volume, positions[id].lba, positions[id].sector_slot, beat);
    if (data !== expected)
      fail($sformatf("data volume %0d LBA %0d slot %0d beat %0d (buffer slot %0d): got %h expected %h",
                     positions[id].volume, positions[id].lba, positions[id].sector_slot, beat, positions[id].slot,
                     data, expected));
    expect_last = positions[id].lba == requests[index].end_lba - 1 && positions[id].sector_slot == 7 && beat == 7;
    if (last !== expect_last)
      fail($sformatf("hd_last %0d at volume %0d LBA %0d slot %0d beat %0d, request ends at LBA %0d", last,
                     positions[id].volume, positions[id].lba, positions[id].sector_slot, beat, requests[index].end_lba));
    requests[index].beats++;
    if (beat == 7) begin
      positions[id].delivered = 1;
      delivered_through = id + 1;
    end
    if (last || expect_last) begin
      requests[index].state = REQ_DONE;
      open_request = -1;
      deliver_index = index + 1;
    end
  endfunction

  function automatic void take_error(logic [63:0] data);
    int  index;
    bit  volume_abort;
    bit  flush_end;
    error_beats++;
    if (data != 0) fail($sformatf("error beat carries %h", data));
    if (early_header && !early_header_ended) begin
      early_header_ended = 1;
      early_error_cycle = cycle;
      if (epoch_write_cycle > early_header_cycle) begin
        // flush, not counted
      end else begin
        volume_abort = 0;
        foreach (volume_writes[write_index])
          if (volume_writes[write_index].volume == int'(early_header_data[47:42]) &&
              volume_writes[write_index].cycle < cycle) volume_abort = 1;
        if (volume_abort) count_event(14, 1, 1);
        else fail("error beat after a header whose request has no command yet");
      end
      return;
    end
    if (open_request < 0) begin
      fail("error beat outside a request");
      return;
    end
    index = open_request;
    volume_abort = 0;
    foreach (volume_writes[write_index])
      if (volume_writes[write_index].volume == requests[index].volume &&
          volume_writes[write_index].cycle > requests[index].stream_open && volume_writes[write_index].cycle < cycle)
        volume_abort = 1;
    flush_end = requests[index].flushable && epoch_write_cycle < cycle;
    if (flush_end) begin
      // flush, not counted
    end else if (volume_abort) begin
      count_event(14, 1, 1);
    end else if (timeout_plausible(index)) begin
      count_event(13, 1, 1);
    end else begin
      fail($sformatf("unexpected error beat in request %0d (volume %0d LBA %0d) after %0d data beats", index,
                     requests[index].volume, requests[index].start_lba, requests[index].beats));
    end
    requests[index].state = REQ_ABORTED;
    requests[index].error_cycle = cycle;
    skip_positions(index, requests[index].first_pos + requests[index].beats / 8, !flush_end);
    open_request = -1;
    deliver_index = index + 1;
  endfunction

  function automatic void take_host_beat(logic [63:0] data, logic [1:0] kind, logic last);
    last_activity = cycle;
    last_hd_cycle = cycle;
    if (kind != KIND_DATA && last) fail($sformatf("hd_last set on a beat of kind %0d", kind));
    case (int'(kind))
      KIND_READBACK: begin
        if (readbacks.size() == 0) begin
          fail($sformatf("read-back beat %h with no config read outstanding", data));
        end else begin
          readback_t expected;
          expected = readbacks.pop_front();
          last_readback_cycle = cycle;
          last_readback_taken = expected.cycle;
          if (expected.space == 1 && expected.index < 16) register_seen[expected.index] = data;
          if (show_counters && expected.space == 1 && expected.index >= 8)
            $display("register %0d = %0d (expected %0d to %0d)", expected.index, data, expected.low, expected.high);
          if (last_hd_stall < expected.cycle && cycle - expected.cycle > 64)
            fail($sformatf("read-back of space %0d index %0d took %0d cycles", expected.space, expected.index,
                           cycle - expected.cycle));
          if (data < expected.low || data > expected.high)
            fail($sformatf("read-back of space %0d index %0d is %h, expected %h..%h", expected.space, expected.index,
                           data, expected.low, expected.high));
        end
      end
      KIND_HEADER: take_header(data);
      KIND_DATA: take_data(data, last);
      KIND_ERROR: take_error(data);
    endcase
  endfunction

  // RISING EDGE MONITOR
  always @(posedge clk_core) begin
    cycle++;
    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog expired after %0d cycles", cycle));
      finish_run();
    end
    if (error_count > ERROR_LIMIT) begin
      $display("too many mismatches, stopping");
      finish_run();
    end
    if (!rst_n) begin
      if (!in_reset) begin
        clear_scoreboard(replay_stale_on_reset);
        reset_cycles = 0;
      end
      in_reset = 1;
      reset_cycles++;
      hd_pending = 0;
      mc_pending = 0;
      if (reset_cycles > 1 && (hc_ready !== 1'b0 || hd_valid !== 1'b0 || mc_valid !== 1'b0))
        fail($sformatf("during reset hc_ready %b hd_valid %b mc_valid %b", hc_ready, hd_valid, mc_valid));
    end else begin
      if (in_reset) reset_release_cycle = cycle - 1;
      in_reset = 0;
      if ($isunknown({hc_ready, hd_valid, mc_valid})) fail("unknown value on hc_ready, hd_valid or mc_valid");
      if (hd_valid === 1'b1 && $isunknown({hd_data, hd_kind, hd_last})) fail("unknown value on hd while valid");
      if (mc_valid === 1'b1 && $isunknown(mc_data)) fail("unknown value on mc while valid");
      if (hd_pending && (hd_valid !== 1'b1 || hd_data !== hd_data_held || hd_kind !== hd_kind_held ||
                         hd_last !== hd_last_held))
        fail("hd changed or dropped hd_valid before its transfer");
      if (mc_pending && (mc_valid !== 1'b1 || mc_data !== mc_data_held))
        fail("mc changed or dropped mc_valid before its transfer");
      if (!epoch_written && mc_valid === 1'b1) fail("mc_valid before the first epoch write");
      if (!hd_ready) last_hd_stall = cycle;
      if (flood_active && hc_ready === 1'b0) flood_seen_low = 1;
      if (flood_active && hc_ready === 1'b1 && flood_seen_low && flood_rise < 0) flood_rise = flood_beats;
      if (trace && mc_valid && mc_ready)
        $display("[%0d] mc member %0d address %h epoch %0d slot %0d rebuild %0d", cycle, mc_data[71:68], mc_data[67:25],
                 mc_data[24:21], mc_data[20:12], mc_data[11]);
      if (trace && hd_valid && hd_ready)
        $display("[%0d] hd kind %0d last %0d data %h", cycle, hd_kind, hd_last, hd_data);
      if (trace && hc_valid && hc_ready) $display("[%0d] hc %h", cycle, hc_data);
      if (trace && cp_valid) $display("[%0d] cp epoch %0d slot %0d beat %0d", cycle, cp_tag[15:12], cp_tag[11:3], cp_tag[2:0]);
      if (mc_valid && mc_ready) take_member_command(mc_data);
      if (hd_valid && hd_ready) take_host_beat(hd_data, hd_kind, hd_last);
      if (hc_valid && hc_ready) begin
        if (hc_queue.size() > 0 && hc_queue[0] == hc_data) take_command(hc_queue.pop_front());
        else fail("bench host queue out of step");
      end
      hd_pending = hd_valid && !hd_ready;
      hd_data_held = hd_data;
      hd_kind_held = hd_kind;
      hd_last_held = hd_last;
      mc_pending = mc_valid && !mc_ready;
      mc_data_held = mc_data;
    end
  end

  // FALLING EDGE DRIVERS
  function automatic bit ready_pattern(int mode, int percent, ref int count, ref bit level);
    case (mode)
      0: return 1'b1;
      1: return random_range(0, 99) < percent;
      default: begin
        if (count <= 0) begin
          level = !level;
          count = level ? random_range(20, 300) : random_range(50, 400);
        end
        count--;
        return level && random_range(0, 99) < percent;
      end
    endcase
  endfunction

  always @(negedge clk_core) begin
    if (hc_queue.size() > 0 && !(hc_gap_percent > 0 && random_range(0, 99) < hc_gap_percent)) begin
      hc_valid = 1'b1;
      hc_data = hc_queue[0];
    end else begin
      hc_valid = 1'b0;
      hc_data = {random32(), random32(), random32()};
    end
    hd_ready = !hd_force_low && ready_pattern(hd_mode, hd_percent, hd_count, hd_level) && cycle + 1 != hd_low_cycle;
    mc_ready = !mc_force_low && ready_pattern(mc_mode, mc_percent, mc_count, mc_level);
    fabric_step();
  end

  // TEST HELPERS
  int     stream_volume [32];
  longint stream_lba [32];
  int     stream_length [32];

  task automatic tick(int count = 1);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic send(logic [95:0] command);
    hc_queue.push_back(command);
  endtask

  task automatic config_write(int space, int index, logic [63:0] data);
    send(config_command(1, space, index, data, 30'(random32())));
  endtask

  task automatic config_read(int space, int index);
    send(config_command(2, space, index, {random32(), random32()}, 30'(random32())));
  endtask

  task automatic write_volume(int volume, volume_word_t word);
    config_write(0, volume, word);
  endtask

  task automatic host_read(int volume, longint lba, int count);
    send(read_command(volume, lba, count));
  endtask

  function automatic bit block_quiet(int idle);
    return cycle - last_activity >= idle && hc_queue.size() == 0 && !burst_active && ready_responses() == 0 &&
           readbacks.size() == 0 && (replay_stale == 0 || stale_responses.size() == 0);
  endfunction

  task automatic wait_quiet(int idle = 200, int limit = 300000);
    longint start;
    start = cycle;
    while (!block_quiet(idle)) begin
      tick();
      if (cycle - start > limit) begin
        fail($sformatf("block never went quiet: %0d responses, %0d read-backs, %0d commands outstanding",
                       responses.size(), readbacks.size(), hc_queue.size()));
        finish_run();
      end
    end
  endtask

  task automatic release_reset();
    longint released;
    rst_n = 1'b1;
    released = cycle;
    while (hc_ready !== 1'b1 && cycle - released < 20) tick();
    if (cycle - released > 4) fail($sformatf("hc_ready rose %0d cycles after the reset release", cycle - released));
  endtask

  task automatic reset_block(int cycles = 12);
    rst_n = 1'b0;
    tick(cycles);
    release_reset();
    tick();
  endtask

  task automatic start_block(int start_epoch = 1);
    reset_block();
    tick(4);
    config_write(1, 5, 64'(start_epoch));
  endtask

  task automatic enable_volumes(logic [63:0] mask);
    config_write(1, 6, mask);
  endtask

  task automatic read_counters();
    wait_quiet();
    for (int index = 8; index <= 15; index++) config_read(1, index);
    wait_quiet(50);
  endtask

  function automatic void check_requests();
    foreach (requests[index]) begin
      if (requests[index].state == REQ_DONE || requests[index].state == REQ_ABORTED ||
          requests[index].state == REQ_DROPPED) continue;
      if (requests[index].flushable) continue;
      fail($sformatf("request %0d (volume %0d LBA %0d to %0d, %0d slots issued) never delivered, state %0d beats %0d",
                     index, requests[index].volume, requests[index].start_lba, requests[index].end_lba,
                     requests[index].npos, requests[index].state, requests[index].beats));
    end
    foreach (requests[index])
      if (!requests[index].issue_done && !requests[index].flushable && requests[index].state != REQ_ABORTED)
        fail($sformatf("request %0d (volume %0d LBA %0d) was issued only in part", index, requests[index].volume,
                       requests[index].start_lba));
    if (group_mask.size() > 0) fail($sformatf("%0d rebuild groups never completed", group_mask.size()));
  endfunction

  function automatic void check_streams();
    if (model_uncertain) begin
      note("stream liveness not checked, the detector model was uncertain");
      return;
    end
    for (int index = 0; index < STREAM_ENTRIES; index++)
      if (entry_offerable(index))
        fail($sformatf("confirmed stream in entry %0d (volume %0d, next LBA %0d, prefetched to %0d) stopped prefetching",
                       index, entries[index].volume, entries[index].next_lba, entries[index].prefetch_end));
  endfunction

  task automatic finish_test();
    wait_quiet();
    check_requests();
    check_streams();
    show_counters = 1;
    read_counters();
    $display("FIGURE cycles %0d", cycle);
    $display("run %s: %0d requests, %0d headers, %0d member commands, %0d data beats, %0d error beats, %0d stale beats replayed",
             test_name, requests.size(), header_beats, mc_commands, data_beats, error_beats, stale_beats_sent);
    finish_run();
  endtask

  // One read per stream and round, in stream order.
  task automatic run_streams(int count, int reads, int gap);
    for (int round = 0; round < reads; round++) begin
      for (int stream = 0; stream < count; stream++) begin
        host_read(stream_volume[stream], stream_lba[stream], stream_length[stream]);
        stream_lba[stream] += stream_length[stream];
      end
      tick(gap);
    end
  endtask

  function automatic void set_stream(int stream, int volume, longint lba, int length);
    stream_volume[stream] = volume;
    stream_lba[stream] = lba;
    stream_length[stream] = length;
  endfunction

  task automatic wait_member_commands(longint target, int limit);
    longint start;
    start = cycle;
    while (mc_commands < target && cycle - start < limit) tick();
    if (mc_commands < target) fail($sformatf("only %0d of %0d member commands seen", mc_commands, target));
  endtask

  // SUSTAINED WORKLOAD RUN
  task automatic test_workload();
    longint lba;
    longint start_beats;
    longint start;
    longint window;
    real    figure;
    latency_low = 16;
    latency_high = 64;
    reorder_window = 32;
    start_block(1);
    write_volume(0, make_volume(1, 6, 3, 'h100, 4));
    enable_volumes(64'h1);
    lba = 4096;
    repeat (3) begin
      host_read(0, lba, 16);
      lba += 16;
    end
    start = cycle;
    while (data_beats == 0 && cycle - start < 5000) tick();
    if (data_beats == 0) fail("no data within 5000 cycles");
    tick(2000);
    start_beats = data_beats;
    window = 16000;
    for (int step = 0; step < window / 1000; step++) begin
      host_read(0, lba, 16);
      lba += 16;
      tick(1000);
    end
    figure = real'(data_beats - start_beats) / real'(window);
    $display("FIGURE host_beats_per_cycle %0.4f", figure);
    if (figure < 0.9) fail($sformatf("host_beats_per_cycle %0.4f is below 0.9", figure));
    config_write(1, 3, 0);
    finish_test();
  endtask

  // GEOMETRY EXTREMES RUN
  task automatic test_geometry();
    latency_low = 8;
    latency_high = 120;
    burst_idle_percent = 10;
    start_block(2);
    config_write(1, 3, 24);
    write_volume(3, make_volume(0, 3, 0, 'h10, 2));
    write_volume(17, make_volume(0, 16, 7, 'h40, 8));
    write_volume(40, make_volume(1, 4, 7, 'h80, 8));
    write_volume(63, make_volume(1, 16, 0, 'h100, 4));
    write_volume(9, make_volume(1, 10, 7, 'h80_0000, 'h100_0000));
    write_volume(20, make_volume(0, 4, 2, 'h1FF_FF00, 'hFF));
    enable_volumes((64'd1 << 3) | (64'd1 << 17) | (64'd1 << 40) | (64'd1 << 63) | (64'd1 << 9) | (64'd1 << 20));
    set_stream(0, 3, 500, 1);
    set_stream(1, 63, 1000, 1);
    set_stream(2, 20, longint'('hFF) * SECTORS_PER_UNIT * 3 - 4000, 1);
    set_stream(3, 17, 7650, 1);
    set_stream(4, 40, 2780, 1);
    set_stream(5, 9, LBA_LIMIT - 3072 - 28, 1);
    run_streams(3, 30, 40);
    run_streams(6, 4, 40);
    finish_test();
  endtask

  // DEGRADED VOLUMES RUN
  task automatic test_degraded();
    volume_word_t word;
    int     held_request;
    longint start;
    longint write_cycle;
    latency_low = 8;
    latency_high = 80;
    start_block(3);
    config_write(1, 1, 16'hFFFF);
    config_write(1, 3, 12);
    word = make_volume(0, 4, 2, 'h20, 2, 1, 1);
    write_volume(1, word);
    write_volume(2, make_volume(1, 5, 1, 'h30, 2, 1, 3));
    write_volume(4, make_volume(1, 6, 0, 'h40, 2, 1, 0));
    write_volume(5, make_volume(0, 3, 3, 'h50, 2, 1, 2));
    enable_volumes(64'h36);
    set_stream(0, 1, 120, 1);
    set_stream(1, 2, 300, 1);
    set_stream(2, 4, 64, 1);
    set_stream(3, 5, 800, 2);
    run_streams(4, 50, 30);
    wait_quiet();
    $display("first %0d slot allocations after the flush: %0d different slots, carried by %0d member commands",
             SLOTS, allocations < SLOTS ? allocations : SLOTS, allocation_commands);
    if (allocations < SLOTS || allocation_commands <= SLOTS)
      fail($sformatf("%0d slot allocations in %0d commands after the flush, expected rebuild groups among 512 allocations",
                     allocations, allocation_commands));

    // Volume rewrite while one request has sent its header and the next ones wait.
    config_write(1, 3, 40);
    hold_volume = 1;
    hold_lba = 2006;
    for (int read = 0; read < 3; read++) host_read(1, 2000 + read, 1);
    start = cycle;
    tick(300);
    while (!(cycle - last_hd_cycle > 100 && cycle - last_mc_cycle > 100 && open_request >= 0 &&
             ready_responses() == 0 && !burst_active) && cycle - start < 20000) tick();
    if (open_request < 0 || requests[open_request].volume != 1 || requests[open_request].start_lba != 2004) begin
      fail("no request held open for the volume rewrite");
      finish_run();
    end
    held_request = open_request;
    if (requests.size() <= held_request + 1) fail("no request mapped behind the held one");
    word.spare = 1;
    write_volume(1, word);
    while (hc_queue.size() > 0) tick();
    write_cycle = cycle;
    while (requests[held_request].state == REQ_OPEN && cycle - write_cycle < 600) tick();
    if (requests[held_request].state != REQ_ABORTED)
      fail("request with its header sent did not end with an error beat after the volume write");
    tick(1000);
    hold_volume = -1;
    wait_quiet();
    begin
      int stale_headers;
      stale_headers = 0;
      foreach (requests[index]) if (requests[index].stale) stale_headers++;
      $display("volume rewrite: request %0d ended by an error beat, %0d stale headers", held_request, stale_headers);
      if (stale_headers == 0) fail("no stale header after the volume rewrite");
    end
    for (int index = held_request + 1; index < requests.size(); index++)
      if (requests[index].volume == 1 && requests[index].first_mc < write_cycle - 2 && !requests[index].stale)
        fail($sformatf("request %0d (volume %0d LBA %0d), mapped before the volume write at %0d, has no stale header (first command %0d, header %0d)",
                       index, requests[index].volume, requests[index].start_lba, write_cycle, requests[index].first_mc,
                       requests[index].header_cycle));
    for (int read = 3; read < 24; read++) host_read(1, 2000 + read, 1);
    wait_quiet();

    // Volume rewrite while the mapper holds a request of that volume.
    enable_volumes(64'h20);
    config_write(1, 3, 200);
    hold_all = 1;
    for (int read = 0; read < 4; read++) host_read(5, 3000 + 2 * read, 2);
    start = cycle;
    tick(300);
    while (!(cycle - last_mc_cycle > 200) && cycle - start < 20000) tick();
    write_volume(5, make_volume(0, 3, 3, 'h50, 2, 1, 2) | (64'd1 << 63));
    tick(200);
    config_write(1, 3, 12);
    hold_all = 0;
    wait_quiet();
    generation_wrap();
    finish_test();
  endtask

  // A request of volume 7 is mapped behind a request of volume 6 whose head
  // slot is held, and volume 7 is written with its own word before the
  // header. The 4-bit generation comes back to its value after 16 writes.
  task automatic generation_wrap();
    volume_word_t word;
    int           counts [2];
    longint       lba;
    write_epoch(4);
    config_write(1, 3, 1);
    word = make_volume(0, 4, 1, 'h60, 2);
    write_volume(6, make_volume(0, 3, 1, 'h70, 2));
    write_volume(7, word);
    enable_volumes(64'hC0);
    counts = '{16, 15};
    lba = 1001;
    foreach (counts[trial]) begin
      int     blocking;
      int     waiting;
      longint start;
      hold_volume = 6;
      hold_lba = 0;
      blocking = requests.size();
      for (int read = 0; read < 3; read++) host_read(6, lba + read, 1);
      start = cycle;
      while (!(requests.size() > blocking && cycle - last_mc_cycle > 50) && cycle - start < 3000) tick();
      waiting = requests.size();
      for (int read = 0; read < 3; read++) host_read(7, lba + read, 1);
      while (!(requests.size() > waiting && cycle - last_mc_cycle > 50 && ready_responses() == 0 && !burst_active) &&
             cycle - start < 6000) tick();
      if (requests.size() != waiting + 1 || requests[waiting].volume != 7 || !requests[waiting].issue_done ||
          requests[blocking].state == REQ_DONE || requests[waiting].state != REQ_WAITING) begin
        fail($sformatf("generation trial %0d: no volume 7 request mapped behind a waiting head (%0d requests)", trial,
                       requests.size() - blocking));
        finish_run();
      end
      repeat (counts[trial]) write_volume(7, word);
      while (hc_queue.size() > 0) tick();
      tick(4 * PIPE_MARGIN);
      hold_volume = -1;
      wait_quiet();
      if (requests[waiting].state != REQ_DONE || requests[waiting].stale != (counts[trial] % 16 != 0))
        fail($sformatf("request mapped before %0d volume writes: state %0d, stale %0d, expected a whole request with stale %0d",
                       counts[trial], requests[waiting].state, requests[waiting].stale, counts[trial] % 16 != 0));
      $display("request mapped before %0d volume writes: header stale = %0d", counts[trial], requests[waiting].stale);
      lba += 1000;
    end
    config_write(1, 3, 12);
  endtask

  // CONFIGURATION RUN
  task automatic test_config();
    volume_word_t word;
    longint lba;
    reset_block();
    tick(2);
    for (int index = 0; index < 18; index++) config_read(1, index);
    config_read(1, 200);
    config_read(0, 0);
    config_read(0, 63);
    config_read(0, 64);
    config_read(2, 3);
    config_read(3, 0);
    wait_quiet(50);

    // registers keep their width
    for (int index = 0; index <= 6; index++) begin
      if (index == 5) continue;
      config_write(1, index, '1);
      config_read(1, index);
    end
    config_write(1, 7, 64'h1234);
    config_read(1, 7);
    config_write(1, 8, 64'h55);
    config_read(1, 8);
    config_write(1, 12, 64'h77);
    config_write(2, 1, 64'h99);
    config_read(2, 1);
    config_write(1, 0, 2);
    config_write(1, 1, 1024);
    config_write(1, 2, 16);
    config_write(1, 3, 8);
    config_write(1, 4, 64'h10_0000);
    config_write(1, 6, 0);
    config_read(1, 6);

    // refused geometry
    write_volume(7, make_volume(0, 1, 0, 1, 1));
    config_read(0, 7);
    write_volume(7, make_volume(0, 2, 3, 1, 1));
    write_volume(7, make_volume(1, 3, 3, 1, 1));
    write_volume(7, make_volume(0, 4, 3, 1, 1, 1, 4));
    write_volume(7, make_volume(1, 8, 3, 1, 1, 1, 15));
    config_read(0, 7);
    config_write(0, 100, 64'h0123_4567);
    config_read(0, 100);
    word = make_volume(0, 3, 3, 'h2000, 2);
    word.spare = 1;
    write_volume(5, word);
    config_read(0, 5);
    write_volume(5, make_volume(1, 2, 3, 'h10, 2));
    config_read(0, 5);
    write_volume(6, make_volume(0, 4, 2, 'h3000, 2, 1, 3));
    config_read(0, 6);
    write_volume(8, make_volume(1, 4, 1, 'h4000, 2, 1, 3));
    config_read(0, 8);
    write_volume(9, make_volume(0, 3, 0, 'h100_0000, 'h100_0000));
    config_read(0, 9);
    write_volume(10, make_volume(0, 3, 0, 'h100_0001, 'h100_0000));
    config_read(0, 10);
    send(config_command(3, 1, 0, '1));
    send(config_command(3, 0, 5, 64'h0));
    send(config_command(3, 2, 9, 64'h5));
    config_read(1, 8);
    config_read(1, 9);

    // reads of volumes that are not active
    config_write(1, 5, 4);
    host_read(5, 100, 1);
    host_read(5, 101, 1);
    config_write(1, 6, 64'h1 << 11);
    host_read(11, 10, 4);
    config_read(1, 10);
    config_write(1, 6, (64'h1 << 11) | (64'h1 << 5));
    lba = 5000;
    for (int read = 0; read < 4; read++) host_read(5, lba + read, 1);
    host_read(11, 14, 4);
    read_counters();

    // volume disabled under a confirmed stream
    config_write(1, 6, 64'h1 << 11);
    host_read(5, lba + 4, 1);
    config_write(1, 3, 64);
    wait_quiet();

    // a refused write leaves the stream alone
    config_write(1, 6, (64'h1 << 11) | (64'h1 << 5));
    config_write(1, 3, 8);
    lba = 9000;
    for (int read = 0; read < 4; read++) host_read(5, lba + read, 1);
    wait_quiet();
    write_volume(5, make_volume(0, 2, 3, 'h10, 2));
    for (int read = 4; read < 12; read++) host_read(5, lba + read, 1);
    wait_quiet();

    // confirm count 0 prefetches on the first read
    config_write(1, 0, 0);
    host_read(5, 20000, 2);
    wait_quiet();
    config_write(1, 0, 3);
    config_read(1, 0);
    config_read(1, 5);
    config_read(0, 5);
    finish_test();
  endtask

  // STREAM TABLE LIMITS RUN
  task automatic test_streams();
    latency_low = 8;
    latency_high = 60;
    start_block(5);
    config_write(1, 3, 4);
    config_write(1, 1, 16'hFFFF);
    config_write(1, 2, 255);
    write_volume(0, make_volume(0, 3, 0, 'h10, 2));
    write_volume(1, make_volume(1, 4, 1, 'h20, 2));
    write_volume(2, make_volume(0, 5, 0, 'h30, 2));
    write_volume(3, make_volume(0, 3, 2, 'h40, 2));
    enable_volumes(64'hF);
    for (int stream = 0; stream <= STREAM_ENTRIES; stream++) set_stream(stream, stream % 4, 1000 + 3000 * stream, 1);
    for (int round = 0; round < 10; round++) begin
      for (int stream = 0; stream <= STREAM_ENTRIES; stream++) begin
        host_read(stream_volume[stream], stream_lba[stream], stream_length[stream]);
        stream_lba[stream] += stream_length[stream];
        if (round > 0 && random_range(0, 7) == 0)
          host_read(random_range(0, 3), 2_000_000 + random_range(0, 100000), random_range(1, 8));
      end
      tick(150);
    end
    wait_quiet();
    for (int index = 0; index < STREAM_ENTRIES; index++)
      if (!entries[index].valid || entries[index].requests < 1 ||
          entries[index].prefetch_end < entries[index].next_lba + prefetch_depth())
        fail($sformatf("stream entry %0d has %0d requests after 10 reads", index, entries[index].requests));
    read_counters();

    // Aged entries give way to the stream that was not tracked.
    config_write(1, 1, 16);
    config_write(1, 2, 2);
    tick(600);
    for (int read = 0; read < 6; read++) begin
      host_read(stream_volume[STREAM_ENTRIES], stream_lba[STREAM_ENTRIES], 1);
      stream_lba[STREAM_ENTRIES] += 1;
    end
    wait_quiet();
    begin
      bit tracked;
      tracked = 0;
      for (int index = 0; index < STREAM_ENTRIES; index++)
        if (entries[index].valid && entries[index].volume == stream_volume[STREAM_ENTRIES] &&
            entries[index].next_lba == stream_lba[STREAM_ENTRIES] && entries[index].requests > 0) tracked = 1;
      if (!tracked) fail("the stream left out of a full table was not prefetched after the entries aged out");
    end
    tick(200);
    run_streams(3, 5, 0);
    wait_quiet();
    config_write(1, 1, 16'hFFFF);
    closing_entry();
    table_port_contention();
    finish_test();
  endtask

  // A stream in entry 7 sees the entries below it close, then is closed itself
  // while its offer waits in the mapper. Volume 5 is written eight times first,
  // so that its generation has bit 3 set while its requests are mapped.
  task automatic closing_entry();
    volume_word_t word;
    int mapped;
    config_write(1, 5, 9);
    config_write(1, 2, 255);
    config_write(1, 3, 16);
    word = make_volume(0, 3, 2, 'h60, 2);
    for (int write = 0; write < 8; write++) write_volume(5, word);
    enable_volumes(64'h2F);
    for (int index = 0; index < 7; index++) host_read(0, 20000 + 1000 * index, 1);
    host_read(5, 500, 1);
    wait_quiet();
    write_volume(0, make_volume(0, 3, 0, 'h10, 2));
    for (int read = 1; read < 3; read++) host_read(5, 500 + read, 1);
    wait_quiet();
    mapped = 0;
    foreach (requests[index])
      if (requests[index].volume == 5) mapped++;
    if (mapped == 0) fail("no prefetch for the stream in entry 7 after the entries below it closed");

    // offer held behind a stalled mc link, then the volume write
    mc_force_low = 1;
    host_read(5, 503, 64);
    tick(400);
    write_volume(5, word);
    while (hc_queue.size() > 0) tick();
    tick(PIPE_MARGIN);
    mc_force_low = 0;
    wait_quiet();

    // Every entry is free again, so exactly one of these reads is not tracked.
    for (int index = 0; index <= STREAM_ENTRIES; index++) host_read(0, 30000 + 1000 * index, 1);
    wait_quiet();
  endtask

  // Config commands take the volume table port from a mapper request that is
  // waiting for its grant, so reads and writes of the table go between the
  // stream reads. The rewrite of volume 0 first frees the entries.
  task automatic table_port_contention();
    volume_word_t spare_word;
    write_volume(0, make_volume(0, 3, 0, 'h10, 2));
    config_write(1, 3, 8);
    spare_word = make_volume(0, 4, 1, 'h200, 2);
    for (int stream = 0; stream < 4; stream++) set_stream(stream, stream, 40000 + 5000 * stream, 2);
    for (int round = 0; round < 24; round++) begin
      for (int stream = 0; stream < 4; stream++) begin
        host_read(stream_volume[stream], stream_lba[stream], stream_length[stream]);
        stream_lba[stream] += stream_length[stream];
        config_read(0, stream);
        if ((round + stream) % 3 == 0) write_volume(20 + stream, spare_word);
      end
      tick(random_range(0, 12));
    end
    wait_quiet();
    for (int stream = 0; stream < 4; stream++) begin
      bit tracked;
      tracked = 0;
      for (int index = 0; index < STREAM_ENTRIES; index++)
        if (entries[index].valid && entries[index].volume == stream && entries[index].requests > 0) tracked = 1;
      if (!tracked) fail($sformatf("stream on volume %0d not prefetched while the table port was shared", stream));
    end
    for (int volume = 20; volume < 24; volume++) config_read(0, volume);
    wait_quiet(50);
  endtask

  // BACK-PRESSURE RUN
  task automatic test_backpressure();
    latency_low = 10;
    latency_high = 200;
    burst_idle_percent = 25;
    start_block(6);
    config_write(1, 3, 16);
    write_volume(0, make_volume(0, 3, 1, 'h10, 2));
    write_volume(1, make_volume(1, 5, 2, 'h20, 2));
    enable_volumes(64'h3);
    hd_mode = 2;
    hd_percent = 70;
    mc_mode = 2;
    mc_percent = 60;
    hc_gap_percent = 30;
    set_stream(0, 0, 100, 1);
    set_stream(1, 1, 200, 2);
    set_stream(2, 0, 5000, 1);
    for (int round = 0; round < 24; round++) begin
      run_streams(3, 1, 60);
      if (round % 4 == 0) config_read(1, 3);
      if (round == 8) begin
        hd_force_low = 1;
        tick(800);
        hd_force_low = 0;
      end
      if (round == 14) begin
        mc_force_low = 1;
        tick(600);
        mc_force_low = 0;
      end
    end
    hd_mode = 1;
    hd_percent = 30;
    mc_mode = 1;
    mc_percent = 40;
    tick(3000);

    // config reads pile up behind a stalled hd
    hd_force_low = 1;
    for (int index = 0; index < 10; index++) config_read(1, index % 7);
    run_streams(3, 2, 20);
    tick(400);
    hd_force_low = 0;
    wait_quiet();

    // epoch write while a command waits in the mc register
    mc_force_low = 1;
    run_streams(3, 3, 20);
    begin
      longint start;
      start = cycle;
      while (mc_valid !== 1'b1 && cycle - start < 2000) tick();
      if (mc_valid !== 1'b1) fail("no member command waiting for the epoch write");
    end
    config_write(1, 5, 12);
    tick(300);
    mc_force_low = 0;
    wait_quiet();
    run_streams(3, 6, 30);
    release_stall_trials();
    finish_test();
  endtask

  // RELEASE WITH hd_ready LOW IN ITS OWN CYCLE
  // The interface bounds the first beat of a release to 6 cycles only while
  // hd_ready stays 1 and no read-back beat goes out, so a release whose own
  // cycle has hd_ready at 0 is not bound. A one-sector read of volume 1
  // (RAID 5, 3 members, chunk shift 0) opens a request of 8 positions. The
  // bursts of positions 1 to 3 are held and then sent back to back from cycle
  // t, with F = t + 7 the cycle of position 1's beat 7. With readback set, a
  // config read of register 0 puts its read-back beat on hd in cycle F - 1.
  // hd_ready is 0 in cycle F + stall alone. Every beat must arrive in order,
  // and no check of the block may stop the run.
  task automatic release_stall_trial(ref longint lba, input int stall, input bit readback,
                                     input longint read_latency);
    int     base;
    int     request;
    longint start;
    longint commands;
    longint release_at;
    longint read_at;
    $display("release stall trial: hd_ready low in cycle F + %0d, %0s", stall,
             readback ? "read-back beat in cycle F - 1" : "no read-back beat");
    base = positions.size();
    hold_position_low = base + 1;
    hold_position_high = base + 3;
    mark_position = base + 1;
    mark_cycle = -1;
    stall_after_mark = 7 + stall;
    commands = mc_commands;
    host_read(1, lba, 1);
    lba += 64;
    start = cycle;
    while (!(mc_commands >= commands + 8 && cycle - last_mc_cycle > 40 && hc_queue.size() == 0) &&
           cycle - start < 2000) tick();
    if (positions.size() != base + 8 || mc_commands != commands + 8) begin
      fail($sformatf("release stall trial: %0d positions and %0d member commands, expected 8 of each",
                     positions.size() - base, mc_commands - commands));
      finish_run();
    end
    request = positions[base].request;
    if (positions[base].done_cycle < 0 || positions[base + 1].done_cycle >= 0)
      fail("release stall trial: position 0 not answered or position 1 not held");
    // From 1 ns after a falling edge, a change takes effect at the next falling
    // edge: a released burst's beat 0 is on cp two cycles later, and a config
    // read is taken on hc two cycles later.
    @(negedge clk_core);
    #1;
    release_at = cycle + 1 + ((readback && read_latency > 6) ? read_latency - 6 : 0);
    read_at = release_at + 6 - read_latency;
    while (cycle <= release_at + 2) begin
      if (cycle == release_at) hold_position_high = -1;
      if (readback && cycle == read_at) config_read(1, 0);
      @(negedge clk_core);
      #1;
    end
    wait_quiet(50);
    if (mark_cycle != release_at + 2)
      fail($sformatf("release stall trial: position 1's beat 0 in cycle %0d, planned %0d", mark_cycle,
                     release_at + 2));
    if (readback && last_readback_cycle != mark_cycle + 6)
      fail($sformatf("release stall trial: read-back beat in cycle F %0d, planned F - 1",
                     last_readback_cycle - mark_cycle - 7));
    if (requests[request].state != REQ_DONE || requests[request].beats != 64)
      fail($sformatf("release stall trial: request of LBA %0d ended in state %0d with %0d beats",
                     requests[request].start_lba, requests[request].state, requests[request].beats));
    mark_position = -1;
    stall_after_mark = -1;
    hd_low_cycle = -1;
  endtask

  task automatic release_stall_trials();
    longint lba;
    longint read_latency;
    wait_quiet();
    hd_mode = 0;
    mc_mode = 0;
    hc_gap_percent = 0;
    burst_idle_percent = 0;
    latency_low = 2;
    latency_high = 2;
    reorder_window = 0;
    write_epoch(epoch % 15 + 1);
    config_write(1, 0, 0);
    config_write(1, 2, 0);
    config_write(1, 3, 1);
    write_volume(1, make_volume(0, 3, 0, 0, 1000));
    wait_quiet(50);
    config_read(1, 0);
    wait_quiet(50);
    read_latency = last_readback_cycle - last_readback_taken;
    lba = 64;
    for (int stall = 8; stall <= 24; stall++) release_stall_trial(lba, stall, 1, read_latency);
    for (int stall = 8; stall <= 24; stall++) release_stall_trial(lba, stall, 0, read_latency);
    $display("release stall trials: 34 requests of 8 positions, hd_ready low once from F + 8 to F + 24, read-back beat %0d cycles after its config read",
             read_latency);
  endtask

  // SLOT STATES
  function automatic bit position_done(int slot);
    return slot_position[slot] >= 0 && positions[slot_position[slot]].done_cycle >= 0;
  endfunction

  task automatic write_epoch(int value);
    config_write(1, 5, 64'(value));
    while (hc_queue.size() > 0) tick();
    tick(100);
  endtask

  task automatic slot_states();
    longint start;
    longint errors_before;
    int     base;
    int     last_slot;
    int     in_flight;
    reorder_window = 32;
    write_epoch(13);
    config_write(1, 3, 128);
    config_write(1, 4, 0);
    write_volume(1, make_volume(0, 3, 4, 'h20, 4));
    enable_volumes(64'h2);
    wait_quiet(100);

    // a burst for every slot while all are idle
    for (int slot = 0; slot < SLOTS; slot++) inject_burst(slot, epoch);
    wait_quiet();
    read_counters();

    // The slot released last before a flush is filled again after it, while
    // the head slot is held and nothing is released in between.
    base = positions.size();
    hold_position_low = base + 438;
    hold_position_high = 1 << 30;
    for (int read = 0; read < 3; read++) host_read(1, 1000 + read, 1);
    start = cycle;
    while (!(delivered_through >= base + 438 && cycle - last_mc_cycle > 300 && cycle - last_hd_cycle > 300) &&
           cycle - start < 40000) tick();
    if (delivered_through < base + 438) fail($sformatf("only %0d positions delivered before the flush", delivered_through - base));
    last_slot = positions[delivered_through - 1].slot;
    write_epoch(14);
    hold_position_low = positions.size();
    hold_position_high = positions.size();
    for (int read = 0; read < 3; read++) host_read(1, 3000 + read, 1);
    start = cycle;
    while (!position_done(last_slot) && cycle - start < 40000) tick();
    if (!position_done(last_slot)) fail($sformatf("slot %0d not filled while the head was held", last_slot));
    tick(200);
    hold_position_high = -1;
    wait_quiet();
    foreach (requests[index])
      if (requests[index].epoch == epoch && requests[index].state != REQ_DONE)
        fail($sformatf("request %0d (LBA %0d) not delivered after slot %0d was refilled", index,
                       requests[index].start_lba, last_slot));

    // A head slot retired by the timeout comes back with its late burst, and
    // all slots can then be in flight at once.
    write_epoch(15);
    config_write(1, 4, 1500);
    allow_timeouts = 1;
    hold_position_low = positions.size() + 171;
    hold_position_high = hold_position_low;
    errors_before = error_beats;
    for (int read = 0; read < 3; read++) host_read(1, 6000 + read, 1);
    start = cycle;
    while (error_beats == errors_before && cycle - start < 20000) tick();
    if (error_beats == errors_before) fail("the held head slot did not end its request by the timeout");
    hold_position_high = -1;
    wait_quiet();
    config_write(1, 4, 0);
    hold_all = 1;
    host_read(1, 6003, 96);
    start = cycle;
    while (!(cycle - last_mc_cycle > 300 && cycle - start > 400) && cycle - start < 20000) tick();
    in_flight = 0;
    for (int slot = 0; slot < SLOTS; slot++)
      if (slot_position[slot] >= 0 && positions[slot_position[slot]].done_cycle < 0) in_flight++;
    if (in_flight != SLOTS) fail($sformatf("%0d slots in flight with every burst held, expected %0d", in_flight, SLOTS));
    hold_all = 0;
    wait_quiet();
  endtask

  // The epoch write follows a stream's first read by 0 to 11 cycles, so that
  // its flush meets the mapper between the table request and the word. The
  // random wait before each read varies the phase of the detector's offer scan.
  task automatic flush_during_fetch(ref longint lba);
    config_write(1, 0, 0);
    for (int trial = 0; trial < 64; trial++) begin
      lba += 1000 + random_range(0, 7);
      tick(random_range(0, 11));
      host_read(0, lba, 1 + trial % 4);
      while (hc_queue.size() > 0) tick();
      tick(trial % 12);
      config_write(1, 5, 64'(epoch % 15 + 1));
      wait_quiet();
    end
    config_write(1, 0, 2);
    lba += 1000;
    for (int read = 0; read < 6; read++) host_read(0, lba + read, 1);
    wait_quiet();
    foreach (requests[index])
      if (requests[index].epoch == epoch && requests[index].state != REQ_DONE)
        fail($sformatf("request %0d (LBA %0d) not delivered after the flushes", index, requests[index].start_lba));
  endtask

  function automatic bit lose_first_queued();
    foreach (responses[index])
      if (responses[index].fault == FAULT_LOSE_FIRST) return 1;
    return burst_active && burst.fault == FAULT_LOSE_FIRST;
  endfunction

  task automatic expect_register(int index, longint value);
    wait_quiet(50);
    pinned_index = index;
    pinned_value = value;
    config_read(1, index);
    wait_quiet(50);
  endtask

  function automatic int slots_in_flight();
    int count;
    count = 0;
    for (int slot = 0; slot < SLOTS; slot++)
      if (slot_position[slot] >= 0 && positions[slot_position[slot]].done_cycle < 0) count++;
    return count;
  endfunction

  // The head slot receives beat 0 and is retired by the timeout. Every other
  // burst is held, so its late beat 7 frees the only free slot and the next
  // command takes it. That burst loses beat 0, and no beat may be accepted in
  // between, because an accepted beat would move the burst tracker on.
  task automatic reissue_after_retire();
    longint start;
    longint errors_before;
    longint timeouts;
    int     base;
    int     split_slot;
    int     reissued;
    int     request;
    wait_quiet();
    timeouts = counter_max[13];
    write_epoch(2);
    config_write(1, 0, 2);
    config_write(1, 3, 160);
    config_write(1, 4, 2000);
    write_volume(2, make_volume(0, 3, 0, 'h30, 4));
    enable_volumes(64'h4);
    hold_others = 1;
    split_release = 0;
    fault_kind = FAULT_SPLIT;
    fault_countdown = 1;
    base = positions.size();
    errors_before = error_beats;
    for (int read = 0; read < 3; read++) host_read(2, 4000 + read, 1);
    start = cycle;
    while (!(positions.size() >= base + SLOTS && cycle - last_mc_cycle > 200) && cycle - start < 3000) tick();
    if (positions.size() != base + SLOTS)
      fail($sformatf("%0d slot allocations after the flush with every burst held, expected %0d", positions.size() - base,
                     SLOTS));
    if (positions.size() <= base) finish_run();
    split_slot = positions[base].slot;

    // head request ended, its slots retired
    while (error_beats == errors_before && cycle - start < 6000) tick();
    request = positions[base].request;
    if (requests[request].state != REQ_ABORTED || requests[request].beats != 0)
      fail($sformatf("head request with beat 0 only did not end by the timeout (state %0d, %0d data beats)",
                     requests[request].state, requests[request].beats));
    tick(50);
    if (positions.size() != base + SLOTS) fail("slot allocated again before any slot was returned");

    // late beats 1 to 7, then the new burst without beat 0
    lose_first_slot = split_slot;
    split_release = 1;
    start = cycle;
    while (positions.size() == base + SLOTS && cycle - start < 300) tick();
    if (positions.size() == base + SLOTS) begin
      fail($sformatf("slot %0d not issued again after beat 7 of its retired burst", split_slot));
      finish_run();
    end
    reissued = base + SLOTS;
    if (positions[reissued].slot != split_slot)
      fail($sformatf("command after the late beat 7 uses slot %0d, the only free slot is %0d", positions[reissued].slot,
                     split_slot));
    while (lose_first_queued() && cycle - start < 1000) tick();
    tick(20);
    hold_others = 0;
    split_release = 0;
    lose_first_slot = -1;

    // the request of the reissued slot ends there by the timeout
    request = positions[reissued].request;
    start = cycle;
    while ((requests[request].state == REQ_WAITING || requests[request].state == REQ_OPEN) && cycle - start < 40000) tick();
    if (requests[request].state != REQ_ABORTED ||
        requests[request].beats != (reissued - requests[request].first_pos) * 8)
      fail($sformatf("request %0d with slot %0d reissued after a retire: state %0d, %0d data beats, expected an error beat after %0d",
                     request, split_slot, requests[request].state, requests[request].beats,
                     (reissued - requests[request].first_pos) * 8));
    if (positions[reissued].delivered) fail($sformatf("slot %0d delivered without its beat 0", split_slot));
    $display("slot %0d retired, freed by its late beat 7 and reissued at position %0d of request %0d, which ended after %0d data beats",
             split_slot, reissued - requests[request].first_pos, request, requests[request].beats);
    wait_quiet();
    expect_register(13, timeouts + 2);
    write_epoch(3);
  endtask

  // The head slot's burst is held and let go so that its beat 7 reaches the
  // pins at a chosen offset from the timeout, one offset per trial. The
  // request carries 16 slots, the other 15 already filled. No epoch write is
  // made between the trials, so a slot lost to the collision shows in the
  // final fill of the buffer.
  task automatic timeout_across_fill();
    localparam int TIMEOUT = 300;
    volume_word_t word;
    longint lba;
    longint start;
    int     offsets [$];
    string  outcomes;
    bit     window_delivered;
    bit     window_ended;
    wait_quiet();
    write_epoch(4);
    config_write(1, 0, 0);
    config_write(1, 3, 1);
    config_write(1, 4, TIMEOUT);
    word = make_volume(0, 3, 0, 'h30, 4);
    enable_volumes(64'h4);
    offsets.push_back(-40);
    for (int offset = SWEEP_LOW; offset <= SWEEP_HIGH; offset++) offsets.push_back(offset);
    offsets.push_back(40);
    outcomes = "";
    window_delivered = 0;
    window_ended = 0;
    lba = 9001;
    foreach (offsets[trial]) begin
      int     head;
      int     request;
      longint first_mc;
      longint beat_cycle;
      bit     delivered;
      write_volume(2, word);
      head = positions.size();
      hold_position_low = head;
      hold_position_high = head;
      host_read(2, lba, 1);
      lba += 100;
      start = cycle;
      while (!(positions.size() >= head + 16 && cycle - last_mc_cycle > 4 && ready_responses() == 0 && !burst_active) &&
             cycle - start < 2000) tick();
      if (positions.size() != head + 16) begin
        fail($sformatf("timeout trial %0d: %0d member commands, expected 16", trial, positions.size() - head));
        finish_run();
      end
      request = positions[head].request;
      first_mc = positions[head].issue_cycle;
      if (cycle >= first_mc + TIMEOUT + offsets[trial] - 8)
        fail($sformatf("timeout trial %0d: other slots filled too late to place beat 7", trial));
      while (cycle < first_mc + TIMEOUT + offsets[trial] - 8) tick();
      hold_position_high = -1;
      start = cycle;
      while ((requests[request].state == REQ_WAITING || requests[request].state == REQ_OPEN ||
              positions[head].done_cycle < 0) && cycle - start < 2000) tick();
      beat_cycle = positions[head].done_cycle;
      delivered = requests[request].state == REQ_DONE && requests[request].beats == 128;
      if (!delivered && !(requests[request].state == REQ_ABORTED && requests[request].beats == 0))
        fail($sformatf("timeout trial %0d: request neither delivered whole nor ended before its data (state %0d, %0d data beats)",
                       trial, requests[request].state, requests[request].beats));
      if (!delivered && beat_cycle + 5 + 16 < first_mc + TIMEOUT)
        fail($sformatf("timeout trial %0d: request ended although beat 7 came %0d cycles before the timeout", trial,
                       first_mc + TIMEOUT - beat_cycle));
      if (!delivered && requests[request].error_cycle > first_mc + TIMEOUT + 64 + 16)
        fail($sformatf("timeout trial %0d: error beat %0d cycles after the first command, bound %0d", trial,
                       requests[request].error_cycle - first_mc, TIMEOUT + 64));
      if (delivered && beat_cycle > first_mc + TIMEOUT + 16)
        fail($sformatf("timeout trial %0d: slot released although beat 7 came %0d cycles after the timeout", trial,
                       beat_cycle - first_mc - TIMEOUT));
      if (trial > 0 && trial < offsets.size() - 1) begin
        outcomes = {outcomes, delivered ? "D" : "E"};
        if (delivered) window_delivered = 1;
        else window_ended = 1;
      end
      counter_max[12] += 8;
      wait_quiet(100);
    end
    $display("head timeout against beat 7, offsets %0d to %0d: %s (D delivered, E error beat)", SWEEP_LOW, SWEEP_HIGH,
             outcomes);
    if (!window_delivered || !window_ended) fail("the timeout sweep did not cross the arrival of beat 7");

    // every slot can still be in flight at once
    config_write(1, 4, 0);
    config_write(1, 0, 2);
    config_write(1, 3, 200);
    write_volume(2, word);
    hold_all = 1;
    for (int read = 0; read < 3; read++) host_read(2, lba + read, 1);
    start = cycle;
    while (!(cycle - last_mc_cycle > 300 && cycle - start > 400) && cycle - start < 20000) tick();
    if (slots_in_flight() != SLOTS)
      fail($sformatf("%0d slots in flight after the timeout sweep with every burst held, expected %0d", slots_in_flight(),
                     SLOTS));
    hold_all = 0;
    wait_quiet();
    foreach (requests[index])
      if (requests[index].epoch == epoch && requests[index].start_lba >= lba && requests[index].state != REQ_DONE)
        fail($sformatf("request %0d (LBA %0d) not delivered after the timeout sweep", index, requests[index].start_lba));
    config_write(1, 3, 16);
  endtask

  task automatic read_register(int index, output longint value);
    wait_quiet(50);
    config_read(1, index);
    wait_quiet(50);
    value = longint'(register_seen[index]);
  endtask

  // Old-epoch bursts arrive one beat a cycle from the epoch write until 20
  // cycles after hc_ready rises again, so the pin and look stages of staging
  // hold a beat in the flush cycle. The beats go to slots that are not in
  // flight, so that none can be accepted before the write takes effect. With
  // fresh_at >= 0, the beats at that index and the next one carry the new
  // epoch and beat 0 of slots in flight, which only the flush can drop.
  // Register 12 must grow by exactly the number of beats.
  task automatic flush_trial(ref longint lba, input longint fresh_at, output longint rise);
    longint count_before;
    longint count_after;
    longint start;
    longint commands;
    int     in_flight;
    int     fresh;
    wait_quiet();
    read_register(12, count_before);
    config_write(1, 3, 16);
    hold_all = 1;
    lba += 1000;
    commands = mc_commands;
    for (int read = 0; read < 4; read++) host_read(0, lba + read, 1);
    start = cycle;
    while (!(mc_commands > commands && cycle - last_mc_cycle > 200) && cycle - start < 10000) tick();
    in_flight = slots_in_flight();
    flood_slot_count = 0;
    fresh = 0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (slot_position[slot] < 0 || positions[slot_position[slot]].done_cycle >= 0) begin
        flood_slots[flood_slot_count] = slot;
        flood_slot_count++;
      end else if (fresh < 2) begin
        flood_fresh_slot[fresh] = slot;
        fresh++;
      end
    end
    if (fresh < 2 || flood_slot_count == 0) begin
      fail($sformatf("%0d slots in flight for the flush trial, expected some but not all", in_flight));
      finish_run();
    end
    flood_epoch = epoch;
    flood_beats = 0;
    flood_rise = -1;
    flood_seen_low = 0;
    flood_fresh_at = fresh_at;
    config_write(1, 5, 64'(epoch % 15 + 1));
    flood_active = 1;
    start = cycle;
    while (flood_rise < 0 && cycle - start < 200) tick();
    if (flood_rise < 0) fail("hc_ready did not rise again after the epoch write");
    tick(20);
    flood_active = 0;
    flood_fresh_at = -1;
    hold_all = 0;
    rise = flood_rise;
    count_event(12, int'(flood_beats), int'(flood_beats));
    wait_quiet();
    read_register(12, count_after);
    $display("flush trial: %0d beats driven (%0s), register 12 grew by %0d, %0d slots in flight, hc_ready seen high after %0d beats",
             flood_beats, fresh_at < 0 ? "old epoch" : "two with the new epoch in the flush cycle",
             count_after - count_before, in_flight, rise);
    if (count_after - count_before != flood_beats)
      fail($sformatf("register 12 grew by %0d for %0d beats driven across the flush", count_after - count_before,
                     flood_beats));
  endtask

  // The second trial repeats the first, so its flush comes at the same beat.
  // hc_ready is seen high at the second edge after the flush cycle, which puts
  // beats rise - 4 and rise - 3 in the look and pin stages during the flush.
  task automatic beats_through_flush(ref longint lba);
    longint rise;
    longint second_rise;
    flush_trial(lba, -1, rise);
    flush_trial(lba, rise - 4, second_rise);
    if (second_rise != rise)
      fail($sformatf("flush after %0d beats in the second trial, %0d in the first, so the new-epoch beats missed it",
                     second_rise, rise));
  endtask

  // The retired slots of a request ended by the timeout come back by their
  // late bursts while the requests behind it are released back to back, so
  // pushes from staging and from the reorder reach the free list together.
  // The bursts go out nine cycles apart, which moves each return one cycle
  // further across the eight-cycle release. No slot may be lost.
  task automatic returns_during_release(ref longint lba);
    longint start;
    longint errors_before;
    int     base;
    int     request;
    wait_quiet();
    write_epoch(epoch % 15 + 1);
    config_write(1, 0, 2);
    config_write(1, 3, 48);
    config_write(1, 4, 1500);
    write_volume(2, make_volume(0, 3, 0, 'h30, 4));
    enable_volumes(64'h4);
    base = positions.size();
    hold_position_low = base;
    hold_position_high = base + 15;
    errors_before = error_beats;
    lba = (lba + 1000) & ~longint'(1);
    host_read(2, lba, 1);
    host_read(2, lba + 1, 1);
    host_read(2, lba + 2, 2);
    start = cycle;
    while (error_beats == errors_before && cycle - start < 10000) tick();
    request = positions[base].request;
    if (error_beats == errors_before || requests[request].npos != 16 || requests[request].beats != 0)
      fail($sformatf("held request of %0d slots not ended by the timeout before its data", requests[request].npos));
    if (requests.size() < request + 4) fail("fewer than three requests wait behind the one ended by the timeout");
    for (int position = 0; position < 16; position++) begin
      hold_position_low++;
      tick(9);
    end
    hold_position_high = -1;
    wait_quiet();
    foreach (requests[index])
      if (index > request && requests[index].epoch == epoch && requests[index].state != REQ_DONE)
        fail($sformatf("request %0d (LBA %0d) not delivered while retired slots came back", index,
                       requests[index].start_lba));

    // every slot can still be in flight at once
    config_write(1, 4, 0);
    config_write(1, 3, 200);
    write_volume(2, make_volume(0, 3, 0, 'h30, 4));
    hold_all = 1;
    lba += 5000;
    for (int read = 0; read < 3; read++) host_read(2, lba + read, 1);
    start = cycle;
    while (!(cycle - last_mc_cycle > 300 && cycle - start > 400) && cycle - start < 20000) tick();
    if (slots_in_flight() != SLOTS)
      fail($sformatf("%0d slots in flight after the retired slots came back, expected %0d", slots_in_flight(), SLOTS));
    hold_all = 0;
    wait_quiet();
    config_write(1, 3, 16);
  endtask

  // Slots 116 to 119 are filled behind a held head slot when the epoch is
  // written. The flush must leave them idle, so that they are filled and
  // delivered again in the new epoch. The issuer then stalls on mc with slots 0
  // and 1 taken, one command in its output register and one behind it, and a
  // burst for slot 2 with the new epoch must be dropped whole.
  task automatic slot_reuse_after_flush(ref longint lba);
    localparam int GROUP_SLOT = 116;
    longint start = 0;
    longint count_before = 0;
    longint count_after = 0;
    int     base = 0;
    int     first_request = 0;
    int     reused = 0;
    wait_quiet();
    write_epoch(epoch % 15 + 1);
    config_write(1, 0, 2);
    config_write(1, 3, 24);
    config_write(1, 4, 0);
    write_volume(2, make_volume(0, 3, 0, 'h30, 4));
    enable_volumes(64'h4);

    // filled behind the held head at the epoch write
    base = positions.size();
    hold_position_low = base;
    hold_position_high = base;
    lba = (lba + 1000) & ~longint'(1);
    host_read(2, lba, 1);
    host_read(2, lba + 1, 1);
    host_read(2, lba + 2, 2);
    start = cycle;
    while (!(positions.size() >= base + GROUP_SLOT + 4 && cycle - last_mc_cycle > 200 && ready_responses() == 0 &&
             !burst_active) && cycle - start < 10000) tick();
    if (positions.size() < base + GROUP_SLOT + 4) begin
      fail($sformatf("%0d slot allocations behind the held head, expected at least %0d", positions.size() - base,
                     GROUP_SLOT + 4));
      finish_run();
    end
    for (int slot = GROUP_SLOT; slot < GROUP_SLOT + 4; slot++)
      if (positions[base + slot].slot != slot || positions[base + slot].done_cycle < 0)
        fail($sformatf("position %0d after the flush has slot %0d and is not filled, expected slot %0d filled", slot,
                       positions[base + slot].slot, slot));
    write_epoch(epoch % 15 + 1);
    hold_position_low = -1;
    hold_position_high = -1;

    // idle slot beside two allocated ones
    read_register(12, count_before);
    mc_force_low = 1;
    base = positions.size();
    first_request = requests.size();
    lba += 1000;
    host_read(2, lba, 1);
    host_read(2, lba + 1, 1);
    host_read(2, lba + 2, 2);
    start = cycle;
    while (mc_valid !== 1'b1 && cycle - start < 2000) tick();
    if (mc_valid !== 1'b1) fail("no member command waiting on the stalled mc after the flush");
    tick(100);
    inject_burst(2, epoch);
    read_register(12, count_after);
    if (count_after - count_before != 8)
      fail($sformatf("register 12 grew by %0d for a burst to idle slot 2 beside two allocated slots, expected 8",
                     count_after - count_before));
    mc_force_low = 0;
    wait_quiet();
    for (int id = base; id < positions.size(); id++)
      if (positions[id].slot >= GROUP_SLOT && positions[id].slot < GROUP_SLOT + 4 && positions[id].delivered) reused++;
    if (reused != 4) fail($sformatf("%0d of slots %0d to %0d delivered after the flush, expected 4", reused, GROUP_SLOT,
                                    GROUP_SLOT + 3));
    for (int index = first_request; index < requests.size(); index++)
      if (requests[index].state != REQ_DONE)
        fail($sformatf("request %0d (LBA %0d) not delivered after the flush that followed the filled slots", index,
                       requests[index].start_lba));
    $display("slots %0d to %0d filled at the epoch write and delivered again after it, register 12 grew by %0d for the burst to idle slot 2",
             GROUP_SLOT, GROUP_SLOT + 3, count_after - count_before);
    config_write(1, 3, 16);
  endtask

  // Slots 168 to 171 share a clock gate. Their bursts are held until their
  // request has ended by the timeout, then slot 168 comes back first, which
  // opens the gate while slot 171 is still retired. Slot 171 must come back by
  // its own late burst, so all 512 slots can then be in flight at once.
  task automatic return_beside_retired(ref longint lba);
    localparam int GROUP_SLOT = 168;
    longint start = 0;
    longint errors_before = 0;
    int     base = 0;
    int     request = 0;
    wait_quiet();
    write_epoch(epoch % 15 + 1);
    config_write(1, 0, 2);
    config_write(1, 3, 24);
    config_write(1, 4, 500);
    write_volume(2, make_volume(0, 3, 0, 'h30, 4));
    enable_volumes(64'h4);
    base = positions.size();
    hold_position_low = base + GROUP_SLOT;
    hold_position_high = base + GROUP_SLOT + 3;
    errors_before = error_beats;
    lba = (lba + 1000) & ~longint'(1);
    host_read(2, lba, 1);
    host_read(2, lba + 1, 1);
    host_read(2, lba + 2, 2);
    start = cycle;
    while (error_beats == errors_before && cycle - start < 10000) tick();
    if (error_beats == errors_before || positions.size() < base + GROUP_SLOT + 4) begin
      fail($sformatf("%0d slot allocations and no timeout with slots %0d to %0d held", positions.size() - base,
                     GROUP_SLOT, GROUP_SLOT + 3));
      finish_run();
    end
    request = positions[base + GROUP_SLOT].request;
    if (requests[request].state != REQ_ABORTED)
      fail($sformatf("request %0d with slots %0d to %0d held not ended by the timeout (state %0d)", request, GROUP_SLOT,
                     GROUP_SLOT + 3, requests[request].state));
    for (int slot = GROUP_SLOT; slot < GROUP_SLOT + 4; slot++)
      if (positions[base + slot].slot != slot || positions[base + slot].done_cycle >= 0)
        fail($sformatf("position %0d has slot %0d and is filled, expected slot %0d held", slot,
                       positions[base + slot].slot, slot));
    tick(50);

    // slot 168 first, the other three after it
    hold_position_low = base + GROUP_SLOT + 1;
    start = cycle;
    while (positions[base + GROUP_SLOT].done_cycle < 0 && cycle - start < 1000) tick();
    tick(20);
    hold_position_high = -1;
    wait_quiet();
    foreach (requests[index])
      if (index > request && requests[index].epoch == epoch && requests[index].state != REQ_DONE)
        fail($sformatf("request %0d (LBA %0d) not delivered while slots %0d to %0d were retired", index,
                       requests[index].start_lba, GROUP_SLOT, GROUP_SLOT + 3));

    // every slot can still be in flight at once
    config_write(1, 4, 0);
    config_write(1, 3, 200);
    write_volume(2, make_volume(0, 3, 0, 'h30, 4));
    hold_all = 1;
    lba += 5000;
    for (int read = 0; read < 3; read++) host_read(2, lba + read, 1);
    start = cycle;
    while (!(cycle - last_mc_cycle > 300 && cycle - start > 400) && cycle - start < 20000) tick();
    if (slots_in_flight() != SLOTS)
      fail($sformatf("%0d slots in flight after slots %0d to %0d came back in turn, expected %0d", slots_in_flight(),
                     GROUP_SLOT, GROUP_SLOT + 3, SLOTS));
    $display("slots %0d to %0d retired and back by their late bursts, %0d slots then in flight", GROUP_SLOT,
             GROUP_SLOT + 3, slots_in_flight());

    // The epoch write drops the held bursts, which is shorter than delivering them.
    write_epoch(epoch % 15 + 1);
    hold_all = 0;
    wait_quiet();
    config_write(1, 3, 16);
  endtask

  // mc is held once 363 commands of the new epoch are taken, so slots 0 to 364
  // or 365 are allocated and slot 367 is idle in a group whose gate has opened.
  // A burst for slot 367 with the current epoch must be dropped whole.
  task automatic idle_slot_beside_allocations(ref longint lba);
    localparam int IDLE_SLOT = 367;
    localparam int TAKEN = 363;          // the output register and the skid entry take two more
    longint start = 0;
    longint count_before = 0;
    longint count_after = 0;
    int     base = 0;
    int     taken = 0;
    wait_quiet();
    write_epoch(epoch % 15 + 1);
    config_write(1, 0, 2);
    config_write(1, 3, 64);
    config_write(1, 4, 0);
    write_volume(2, make_volume(0, 3, 0, 'h30, 4));
    enable_volumes(64'h4);
    read_register(12, count_before);
    hold_all = 1;
    base = positions.size();
    lba = (lba + 1000) & ~longint'(1);
    host_read(2, lba, 1);
    host_read(2, lba + 1, 1);
    host_read(2, lba + 2, 2);
    start = cycle;
    while (positions.size() < base + TAKEN && cycle - start < 5000) tick();
    mc_force_low = 1;
    tick(100);
    taken = positions.size() - base;
    if (taken < TAKEN || taken > IDLE_SLOT - 3 || mc_valid !== 1'b1)
      fail($sformatf("mc held after %0d commands of the new epoch with mc_valid %b, expected %0d or %0d and a command waiting",
                     taken, mc_valid, TAKEN, TAKEN + 1));
    for (int id = base; id < positions.size(); id++)
      if (positions[id].slot != id - base)
        fail($sformatf("command %0d after the flush has slot %0d, expected slot %0d", id - base, positions[id].slot,
                       id - base));
    inject_burst(IDLE_SLOT, epoch);
    read_register(12, count_after);
    if (count_after - count_before != 8)
      fail($sformatf("register 12 grew by %0d for a burst to idle slot %0d with %0d slots allocated, expected 8",
                     count_after - count_before, IDLE_SLOT, taken + 2));
    $display("register 12 grew by %0d for a burst to idle slot %0d with mc held after %0d commands",
             count_after - count_before, IDLE_SLOT, taken);

    // The flush leaves the command in the output register, which then goes out with the old epoch.
    write_epoch(epoch % 15 + 1);
    mc_force_low = 0;
    hold_all = 0;
    wait_quiet();
    config_write(1, 3, 16);
  endtask

  // FABRIC FAULTS RUN
  task automatic test_faults();
    longint lba;
    longint errors_before;
    longint start;
    int     in_flight;
    latency_low = 8;
    latency_high = 40;
    retry_delay = 400;
    late_delay = 4000;
    reorder_window = 64;
    allow_timeouts = 1;
    start_block(7);
    config_write(1, 3, 16);
    config_write(1, 4, 2500);
    write_volume(0, make_volume(0, 3, 2, 'h10, 4));
    enable_volumes(64'h1);

    // wrong epoch, then the right burst
    fault_kind = FAULT_WRONG_EPOCH;
    fault_countdown = 12;
    lba = 100;
    for (int read = 0; read < 6; read++) host_read(0, lba + read, 1);
    lba += 6;
    wait_quiet();

    // beats out of order, then a retry
    fault_kind = FAULT_ORDER;
    fault_countdown = 20;
    for (int read = 0; read < 6; read++) host_read(0, lba + read, 1);
    lba += 6;
    wait_quiet();

    // bursts for slots that are not in flight (one released, one never used)
    inject_burst(positions[2].slot, epoch);
    inject_burst(SLOTS - 3, epoch);
    for (int read = 0; read < 4; read++) host_read(0, lba + read, 1);
    lba += 4;
    wait_quiet();

    // dropped beat without a retry, ended by the head timeout
    fault_kind = FAULT_DROP_BEAT;
    fault_countdown = 30;
    errors_before = error_beats;
    for (int read = 0; read < 8; read++) host_read(0, lba + read, 1);
    lba += 8;
    start = cycle;
    while (error_beats == errors_before && cycle - start < 6000) tick();
    if (error_beats == errors_before) fail("a dropped beat did not end its request by the head timeout");
    wait_quiet(200, 20000);

    // silent member
    silent_volume = 0;
    silent_member = 1;
    errors_before = error_beats;
    lba = 5000;
    for (int read = 0; read < 4; read++) host_read(0, lba + read, 1);
    start = cycle;
    while (error_beats < errors_before + 2 && cycle - start < 12000) tick();
    if (error_beats < errors_before + 2) fail("the silent member did not end two requests by the head timeout");
    wait_quiet(3000, 40000);

    // flush returns every slot
    silent_volume = -1;
    config_write(1, 4, 0);
    config_write(1, 5, 9);
    config_write(1, 3, 200);
    hold_all = 1;
    lba = 20000;
    for (int read = 0; read < 4; read++) host_read(0, lba + read, 1);
    start = cycle;
    while (!(mc_commands > 0 && cycle - last_mc_cycle > 300 && responses.size() > 0) && cycle - start < 10000) tick();
    in_flight = 0;
    for (int slot = 0; slot < SLOTS; slot++)
      if (slot_position[slot] >= 0 && positions[slot_position[slot]].done_cycle < 0) in_flight++;
    if (in_flight != SLOTS) fail($sformatf("%0d slots in flight after the flush, expected %0d", in_flight, SLOTS));
    config_write(1, 3, 16);
    hold_all = 0;

    // epoch write in the middle of a request
    start = cycle;
    while (!(open_request >= 0 && requests[open_request].beats >= 40) && cycle - start < 5000) tick();
    if (open_request < 0) fail("no request open for the epoch write");
    errors_before = error_beats;
    config_write(1, 5, 11);
    wait_quiet();
    if (error_beats != errors_before + 1) fail("the epoch write did not end the open request with one error beat");
    for (int read = 4; read < 10; read++) host_read(0, lba + read, 1);
    wait_quiet();
    beats_through_flush(lba);
    flush_during_fetch(lba);
    slot_states();
    reissue_after_retire();
    timeout_across_fill();
    returns_during_release(lba);
    slot_reuse_after_flush(lba);
    return_beside_retired(lba);
    idle_slot_beside_allocations(lba);
    finish_test();
  endtask

  // RESET IN TRAFFIC RUN
  task automatic traffic_then_reset(longint lba);
    longint start;
    longint commands_before;
    longint beats_before;
    commands_before = mc_commands;
    beats_before = data_beats;
    for (int read = 0; read < 6; read++) host_read(0, lba + read, 1);
    start = cycle;
    while (!(mc_commands >= commands_before + 150 && data_beats >= beats_before + 200) && cycle - start < 20000) tick();
    hd_force_low = 1;
    tick(30);
    rst_n = 1'b0;
    tick(3);
    if (hd_valid !== 1'b0 || mc_valid !== 1'b0 || hc_ready !== 1'b0) fail("outputs not low in reset");
    tick(10);
  endtask

  task automatic configure_reset_volume();
    write_volume(0, make_volume(0, 3, 2, 'h10, 4));
    enable_volumes(64'h1);
    config_write(1, 3, 64);
  endtask

  task automatic test_reset();
    longint lba;
    longint commands_before;
    latency_low = 30;
    latency_high = 300;
    fabric_during_reset = 1;
    replay_stale_on_reset = 1;
    start_block(0);
    configure_reset_volume();
    traffic_then_reset(100);

    // A command, a stale beat and both readies in the first cycle after reset
    commands_before = mc_commands;
    hd_force_low = 0;
    replay_stale = 1;
    config_read(1, 5);
    config_read(0, 0);
    tick();
    release_reset();
    configure_reset_volume();
    lba = 3000;
    for (int read = 0; read < 4; read++) host_read(0, lba + read, 1);
    while (stale_responses.size() > 0 || burst_active) tick();
    tick(50);
    if (mc_commands != commands_before) fail("member commands before the first epoch write after reset");
    replay_stale = 0;
    config_write(1, 5, 0);
    for (int read = 0; read < 6; read++) host_read(0, lba + read, 1);
    wait_quiet();
    read_counters();

    // Second reset, with stale bursts before the new epoch and after it
    traffic_then_reset(7000);
    hd_force_low = 0;
    release_reset();
    tick(2);
    replay_stale = 1;
    tick(60);
    replay_stale = 0;
    configure_reset_volume();
    config_write(1, 5, 6);
    lba = 9000;
    for (int read = 0; read < 6; read++) host_read(0, lba + read, 1);
    commands_before = mc_commands;
    wait_member_commands(commands_before + 100, 5000);
    replay_stale = 1;
    while (stale_responses.size() > 0 || burst_active) tick();
    replay_stale = 0;
    finish_test();
  endtask

  // VOLUME END RUN
  task automatic test_volume_end();
    longint last_end [3];
    latency_low = 8;
    latency_high = 60;
    start_block(8);
    config_write(1, 3, 256);
    write_volume(1, make_volume(0, 3, 3, 100, 1));
    write_volume(2, make_volume(0, 3, 3, 101, 1));
    write_volume(3, make_volume(1, 5, 2, 102, 1));
    write_volume(4, make_volume(1, 10, 2, 'h100_0000, 'h100_0000));
    enable_volumes(64'h1E);
    set_stream(0, 1, 65536 - 120, 4);
    set_stream(1, 3, 98304 - 100, 4);
    set_stream(2, 4, LBA_LIMIT - 120, 4);
    run_streams(3, 3, 20);
    wait_quiet();
    run_streams(3, 24, 20);
    wait_quiet();
    last_end = '{0, 0, 0};
    foreach (requests[index]) begin
      int which;
      which = requests[index].volume == 1 ? 0 : requests[index].volume == 3 ? 1 : 2;
      if (requests[index].end_lba > last_end[which]) last_end[which] = requests[index].end_lba;
    end
    if (last_end[0] != 65536 || last_end[1] != 98304 || last_end[2] != LBA_LIMIT)
      fail($sformatf("prefetch ended at LBA %0d, %0d and %0d, the volumes end at 65536, 98304 and %0d",
                     last_end[0], last_end[1], last_end[2], LBA_LIMIT));
    lba_space_top();
    finish_test();
  endtask

  // RAID 5 with n = 8 and k = 0 has 7-sector stripes, and 2^42 - 1 is a
  // multiple of 7. One stream runs into the stripe that ends at 2^42 - 1, the
  // other starts at 2^42 - 1 in the stripe that crosses 2^42. Base plus size
  // is exactly 2^25 units, and volume 4 is moved away so that the member
  // ranges do not overlap.
  task automatic lba_space_top();
    localparam longint LAST = LBA_LIMIT - 1;
    longint stops;
    longint expected_start [$];
    longint expected_end [$];
    int     first;
    int     found;
    stops = counter_max[15];
    write_volume(4, make_volume(1, 10, 2, 'h10, 1));
    write_volume(5, make_volume(0, 8, 0, 'd14_380_470, 'd19_173_962));
    enable_volumes(64'h3E);
    config_write(1, 3, 64);
    wait_quiet();

    // whole stripes up to the one that ends at 2^42 - 1
    first = requests.size();
    for (int read = 0; read < 3; read++) host_read(5, LAST - 42 + read, 1);
    wait_quiet();
    expected_start = '{LAST - 39, LAST - 35, LAST - 28, LAST - 21, LAST - 14, LAST - 7};
    expected_end = '{LAST - 35, LAST - 28, LAST - 21, LAST - 14, LAST - 7, LAST};
    if (requests.size() - first != expected_start.size())
      fail($sformatf("%0d requests up to LBA 2^42 - 1, expected %0d", requests.size() - first, expected_start.size()));
    for (int index = first; index < requests.size() && index - first < expected_start.size(); index++) begin
      int number;
      number = index - first;
      if (requests[index].volume != 5 || requests[index].start_lba != expected_start[number] ||
          requests[index].end_lba != expected_end[number] ||
          requests[index].npos != 8 * (expected_end[number] - expected_start[number]) ||
          requests[index].state != REQ_DONE)
        fail($sformatf("request %0d: volume %0d LBA %0d to %0d, %0d slots, state %0d, expected LBA %0d to %0d", number,
                       requests[index].volume, requests[index].start_lba, requests[index].end_lba, requests[index].npos,
                       requests[index].state, expected_start[number], expected_end[number]));
    end
    expect_register(15, stops);

    // the stopped stream is not offered again once next LBA + depth passes 2^42
    first = requests.size();
    for (int read = 0; read < 30; read++) host_read(5, LAST - 39 + read, 1);
    wait_quiet();
    if (requests.size() != first)
      fail($sformatf("%0d requests after the stream stopped at LBA 2^42 - 1", requests.size() - first));
    expect_register(15, stops);

    // a request from 2^42 - 1 ends at 2^42 and counts one stop
    for (int read = 0; read < 3; read++) host_read(5, LAST - 3 + read, 1);
    wait_quiet();
    found = requests.size() - first;
    if (found != 1 || requests[first].start_lba != LAST || requests[first].end_lba != LBA_LIMIT ||
        requests[first].npos != 8 || requests[first].state != REQ_DONE || requests[first].beats != 64)
      fail($sformatf("%0d requests from LBA 2^42 - 1, expected one of 8 slots that ends at 2^42", found));
    expect_register(15, stops + 1);
    $display("stripe ending at 2^42 - 1 stopped without a count, stripe crossing 2^42 ended at 2^42 with one");
  endtask

  // REBUILD LARGER THAN THE STAGING BUFFER RUN
  task automatic test_rebuild_large();
    latency_low = 8;
    latency_high = 60;
    reorder_window = 64;
    start_block(10);
    config_write(1, 3, 200);
    config_write(1, 4, 3000);
    write_volume(0, make_volume(0, 3, 7, 0, 4, 1, 2));
    enable_volumes(64'h1);
    for (int read = 0; read < 3; read++) host_read(0, 1280 + read, 1);
    wait_quiet(500);
    if (requests.size() != 1 || requests[0].state != REQ_DONE || requests[0].npos != (1536 - 1283) * 8)
      fail($sformatf("degraded request over a 1024-slot missing chunk did not complete (%0d requests)", requests.size()));
    finish_test();
  endtask

  // MAIN
  initial begin
    cycle = 0;
    error_count = 0;
    note_count = 0;
    prng_state = 64'h2545_F491_4F6C_DD1D;
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed)) prng_state ^= 64'(seed) * 64'h9E37_79B9_7F4A_7C15;
    end
    rst_n = 1'b0;
    hc_valid = 1'b0;
    hc_data = '0;
    hd_ready = 1'b0;
    mc_ready = 1'b0;
    cp_valid = 1'b0;
    cp_tag = '0;
    cp_data = '0;
    for (int v = 0; v < 64; v++) begin
      layout[v] = '0;
      layout_valid[v] = 0;
      table_word[v] = '0;
    end
    stream_count = 0;
    model_uncertain = 0;
    reset_release_cycle = 0;
    depth_limit = 2048;
    data_beats = 0;
    header_beats = 0;
    error_beats = 0;
    mc_commands = 0;
    last_activity = 0;
    last_hd_stall = 0;
    last_mc_cycle = 0;
    last_hd_cycle = 0;
    allow_timeouts = 0;
    burst_active = 0;
    burst_sent = 0;
    burst_length = 8;
    stale_beats_sent = 0;
    latency_low = 8;
    latency_high = 64;
    burst_idle_percent = 0;
    reorder_window = 1000;
    hold_volume = -1;
    hold_lba = 0;
    hold_all = 0;
    hold_position_low = -1;
    hold_position_high = -1;
    silent_volume = -1;
    silent_member = 0;
    fault_countdown = 0;
    fault_kind = FAULT_NONE;
    retry_delay = 400;
    late_delay = 0;
    replay_stale = 0;
    replay_stale_on_reset = 0;
    fabric_during_reset = 0;
    hold_others = 0;
    split_release = 0;
    lose_first_slot = -1;
    flood_active = 0;
    flood_epoch = 0;
    flood_beats = 0;
    flood_slot_count = 1;
    flood_rise = -1;
    flood_seen_low = 0;
    flood_fresh_at = -1;
    pinned_index = -1;
    pinned_value = 0;
    hc_gap_percent = 0;
    hd_mode = 0;
    mc_mode = 0;
    hd_percent = 100;
    mc_percent = 100;
    hd_count = 0;
    mc_count = 0;
    hd_level = 0;
    mc_level = 0;
    hd_force_low = 0;
    mc_force_low = 0;
    hd_pending = 0;
    mc_pending = 0;
    in_reset = 0;
    reset_cycles = 0;
    hd_data_held = '0;
    hd_kind_held = '0;
    hd_last_held = 0;
    mc_data_held = '0;
    clear_scoreboard(0);
    watchdog_cycles = 400000;
    trace = $test$plusargs("trace");
    show_counters = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    $display("viterbo_spe_tb: test %s, clock period %0.4f ns", test_name, period_ns);
    tick(2);
    case (test_name)
      "workload": test_workload();
      "geometry": test_geometry();
      "degraded": test_degraded();
      "config": test_config();
      "streams": test_streams();
      "backpressure": test_backpressure();
      "faults": test_faults();
      "reset": test_reset();
      "volume_end": test_volume_end();
      "rebuild_large": test_rebuild_large();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

endmodule
