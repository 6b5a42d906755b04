// ----------------------------------------------------------------
// hor_tb_pkg.sv    Link formats, traffic plan and reference model
// ----------------------------------------------------------------

`timescale 1ns/1ps

package hor_tb_pkg;

  // ----------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------

  localparam int     LANES        = 16;
  localparam int     SLOTS        = 32;
  localparam int     MAX_PATTERNS = 64;
  localparam int     MAX_BLOCKS   = 4096;
  localparam int     MAX_RECORDS  = 65536;
  localparam int     MAX_EXPECT   = 131072;
  localparam longint HOLD         = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam int     MIXES        = 16;

  typedef int count_list_t[$];

  // ----------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------

  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_INFO       = 12'h004;
  localparam logic [11:0] REG_STATE      = 12'h008;
  localparam logic [11:0] REG_ERRORS     = 12'h010;
  localparam logic [11:0] REG_CLEAR      = 12'h014;
  localparam logic [11:0] REG_HITS_LO    = 12'h020;
  localparam logic [11:0] REG_HITS_HI    = 12'h024;
  localparam logic [11:0] REG_RECORDS    = 12'h028;
  localparam logic [11:0] REG_STRADDLES  = 12'h02C;
  localparam logic [11:0] REG_BLOCKS     = 12'h030;
  localparam logic [11:0] REG_OFFSET_ERR = 12'h034;
  localparam logic [11:0] REG_SHORT      = 12'h038;
  localparam logic [11:0] REG_LENGTH     = 12'h100;

  localparam logic [31:0] ID_VALUE = 32'h484F_5201;

  localparam logic [2:0] SIZE_WORD = 3'd2;

  // ----------------------------------------------------------------
  // Failure reporting
  // ----------------------------------------------------------------

  int     failures;
  longint now_cycle;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL cycle %0d: %s", now_cycle, message);
  endfunction

  // ----------------------------------------------------------------
  // Link words
  // ----------------------------------------------------------------

  function automatic logic [63:0] record_word(bit empty, bit last, int slot, int pattern, int offset,
                                              logic [34:0] reserved);
    logic [63:0] word;
    word[15:0]  = offset[15:0];
    word[21:16] = pattern[5:0];
    word[31:22] = reserved[9:0];
    word[36:32] = slot[4:0];
    word[61:37] = reserved[34:10];
    word[62]    = last;
    word[63]    = empty;
    return word;
  endfunction

  function automatic logic [63:0] descriptor_word(int length, int lane, bit first, logic [41:0] file_offset,
                                                  bit reserved);
    logic [63:0] word;
    logic [15:0] length_m1;
    length_m1   = 16'(length - 1);
    word[15:0]  = length_m1;
    word[19:16] = lane[3:0];
    word[20]    = first;
    word[21]    = reserved;
    word[63:22] = file_offset;
    return word;
  endfunction

  function automatic logic [63:0] hit_word(logic [47:0] offset, int pattern, bit straddle, int slot);
    logic [63:0] word;
    word        = '0;
    word[47:0]  = offset;
    word[53:48] = pattern[5:0];
    word[54]    = straddle;
    word[59:55] = slot[4:0];
    return word;
  endfunction

  function automatic string hit_text(logic [63:0] word);
    return $sformatf("{offset 0x%012h pattern %0d straddle %0d slot %0d top %0h}",
                     word[47:0], word[53:48], word[54], word[59:55], word[63:60]);
  endfunction

  // ================================================================
  // AHB-Lite requests
  // ================================================================

  typedef enum int {
    KIND_TRANSFER,
    KIND_IDLE,
    KIND_BUSY,
    KIND_BEHIND_OTHER
  } bus_kind_t;

  typedef enum int {
    CHECK_NONE,
    CHECK_READ,
    CHECK_OKAY,
    CHECK_ERROR
  } bus_check_t;

  class hor_tb_request;
    int           id;
    bus_kind_t    kind;
    bit           write;
    logic [11:0]  address;
    logic [31:0]  write_data;
    logic [2:0]   size;
    bit           pipelined;
    int           other_waits;
    bus_check_t   check;
    logic [31:0]  expected;
    logic [31:0]  mask;
    string        what;

    // outcome
    bit           done;
    bit           aborted;
    bit           error;
    logic [31:0]  read_data;
    int           wait_states;
    realtime      taken_time;

    function new();
      id          = 0;
      kind        = KIND_TRANSFER;
      write       = 1'b0;
      address     = '0;
      write_data  = '0;
      size        = SIZE_WORD;
      pipelined   = 1'b0;
      other_waits = 0;
      check       = CHECK_NONE;
      expected    = '0;
      mask        = '0;
      what        = "";
      done        = 1'b0;
      aborted     = 1'b0;
      error       = 1'b0;
      read_data   = '0;
      wait_states = 0;
      taken_time  = 0;
    endfunction
  endclass

  // Requests in issue order; the master takes them from the front of
  // the waiting queue and reports each outcome here.
  class hor_tb_bus;
    hor_tb_request all[$];
    hor_tb_request waiting[$];
    int            issued;
    int            finished;
    int            taken_id;

    function new();
      issued   = 0;
      finished = 0;
      taken_id = -1;
    endfunction

    function int push(bus_kind_t kind, bit write, logic [11:0] address, logic [31:0] write_data,
                      logic [2:0] size, bit pipelined, bus_check_t check, logic [31:0] expected,
                      logic [31:0] mask, string what);
      hor_tb_request request;
      request            = new();
      request.id         = issued;
      request.kind       = kind;
      request.write      = write;
      request.address    = address;
      request.write_data = write_data;
      request.size       = size;
      request.pipelined  = pipelined;
      request.check      = check;
      request.expected   = expected;
      request.mask       = mask;
      request.what       = what;
      all.push_back(request);
      waiting.push_back(request);
      issued++;
      return request.id;
    endfunction

    function bit idle();
      return finished == issued;
    endfunction

    function hor_tb_request next();
      return waiting.pop_front();
    endfunction

    function void finish(hor_tb_request request, bit aborted, bit error, logic [31:0] read_data);
      request.done      = 1'b1;
      request.aborted   = aborted;
      request.error     = error;
      request.read_data = read_data;
      finished++;
      if (aborted) begin
        if (request.check != CHECK_NONE) begin
          fail($sformatf("%s: access to 0x%03h abandoned by hresetn", request.what, request.address));
        end
        return;
      end
      case (request.check)
        CHECK_READ: begin
          if (error) begin
            fail($sformatf("%s: read of 0x%03h got ERROR", request.what, request.address));
          end else if ((read_data & request.mask) != (request.expected & request.mask)) begin
            fail($sformatf("%s: read of 0x%03h gave 0x%08h, expected 0x%08h (mask 0x%08h)", request.what,
                           request.address, read_data, request.expected, request.mask));
          end
        end
        CHECK_OKAY: begin
          if (error) begin
            fail($sformatf("%s: %s of 0x%03h got ERROR", request.what, request.write ? "write" : "read",
                           request.address));
          end
        end
        CHECK_ERROR: begin
          if (!error) begin
            fail($sformatf("%s: %s of 0x%03h size %0d got OKAY, expected ERROR", request.what,
                           request.write ? "write" : "read", request.address, request.size));
          end
        end
        default: begin
        end
      endcase
    endfunction

    // Requests not yet started when hresetn falls are dropped
    function void drop_waiting();
      while (waiting.size() > 0) begin
        finish(waiting.pop_front(), 1'b1, 1'b0, '0);
      end
    endfunction
  endclass

  hor_tb_bus bus;

  // ================================================================
  // Traffic plan, link engine and reference model
  // ================================================================

  class hor_tb_model;

    // ----------------------------------------------------------------
    // Random numbers
    // ----------------------------------------------------------------

    longint unsigned random_state;

    function void seed_random(int seed);
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
      void'(random_word());
    endfunction

    function int unsigned random_word();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state[31:0] ^ random_state[63:32];
    endfunction

    function int random_below(int limit);
      if (limit <= 1) begin
        return 0;
      end
      return int'(random_word() % limit);
    endfunction

    function int random_range(int low, int high);
      return low + random_below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return random_below(100) < percent;
    endfunction

    function bit chance_permille(int permille);
      return random_below(1000) < permille;
    endfunction

    function logic [41:0] random_offset42();
      logic [41:0] value;
      value = {random_word(), random_word()};
      if (chance(25)) begin
        value = 42'h3FF_FFFF_FFFF - 42'(random_below(200000));
      end
      return value;
    endfunction

    // ----------------------------------------------------------------
    // Traffic plan
    // ----------------------------------------------------------------

    int           block_count;
    logic [63:0]  block_desc          [MAX_BLOCKS];
    int           block_lane          [MAX_BLOCKS];
    int           block_length        [MAX_BLOCKS];
    bit           block_first         [MAX_BLOCKS];
    logic [41:0]  block_base          [MAX_BLOCKS];
    logic [511:0] block_prefix        [MAX_BLOCKS];
    logic [511:0] block_suffix        [MAX_BLOCKS];
    int           block_record_first  [MAX_BLOCKS];
    int           block_record_count  [MAX_BLOCKS];
    bit           block_closed        [MAX_BLOCKS];
    longint       block_desc_release  [MAX_BLOCKS];
    longint       part_release        [4*MAX_BLOCKS];

    // progress of each block
    bit           block_desc_done     [MAX_BLOCKS];
    longint       block_desc_cycle    [MAX_BLOCKS];
    logic [3:0]   block_parts         [MAX_BLOCKS];
    int           block_records_sent  [MAX_BLOCKS];
    longint       block_first_accept  [MAX_BLOCKS];
    int           block_hits_left     [MAX_BLOCKS];
    int           block_expect_first  [MAX_BLOCKS];
    int           block_expect_count  [MAX_BLOCKS];

    int           record_count;
    logic [63:0]  record_word_of      [MAX_RECORDS];
    int           record_block        [MAX_RECORDS];
    longint       record_release      [MAX_RECORDS];
    longint       record_accept       [MAX_RECORDS];
    int           record_expect       [MAX_RECORDS];

    int           expect_count;
    int           expect_head;
    logic [63:0]  expect_word         [MAX_EXPECT];
    logic [63:0]  expect_other        [MAX_EXPECT];
    int           expect_record       [MAX_EXPECT];
    int           expect_block        [MAX_EXPECT];
    longint       expect_cycle        [MAX_EXPECT];

    int           lane_queue          [LANES][$];
    int           lane_head           [LANES];
    int           lane_next           [LANES];

    // ----------------------------------------------------------------
    // Reference state
    // ----------------------------------------------------------------

    int           patterns;
    logic [255:0] length_model;
    logic [255:0] length_other;
    bit           use_other;
    logic [511:0] vector_keep;

    // counters since the last reset or CLEAR
    longint       model_hits;
    longint       model_straddles;
    longint       model_offset_errors;
    longint       model_blocks;
    longint       model_short;
    longint       model_records;
    bit           model_error_offset;
    bit           model_error_short;

    // ----------------------------------------------------------------
    // Link engine state
    // ----------------------------------------------------------------

    longint       cycle;
    bit           traffic_on;
    int           desc_percent;
    int           bnd_percent;
    int           rec_percent;
    int           hit_percent;
    int           stall_permille;
    int           stall_left;
    bit           hit_force;
    bit           hit_force_value;

    int           next_desc;
    int           bnd_low;
    int           parts_done;
    int           records_accepted;
    longint       hits_emitted;
    longint       last_progress;

    bit           desc_on;
    bit           bnd_on;
    int           bnd_block;
    int           bnd_part_selected;
    bit           rec_on              [LANES];
    int           rec_selected        [LANES];

    int           variant_block;
    logic [1:0]   variant_mask;

    // figures
    bit           window_on;
    longint       window_cycles;
    longint       window_hits;
    bit           latency_on;
    int           latency_max;
    longint       latency_sum;
    longint       latency_samples;

    // window cycles and hits by the mix of the head hit's block
    int           mix_current;
    int           block_mix           [MAX_BLOCKS];
    longint       mix_cycles          [MIXES];
    longint       mix_hits            [MIXES];
    int           lane_order[$];

    // results of boundary_straddles and merge_block
    int           straddle_list[$];
    logic [63:0]  merged_words[$];
    int           merged_records[$];
    int           merged_drops;
    int           merged_straddles;

    // ----------------------------------------------------------------
    // Random traffic knobs
    // ----------------------------------------------------------------

    int knob_records_max;
    int knob_empty_permille;
    int knob_big_permille;
    int knob_error_permille;
    int knob_first_permille;
    int knob_short_permille;
    int knob_short_inside_permille;
    int knob_sticky_permille;
    int knob_density[4];
    bit next_first;
    int previous_lane;

    function new();
      random_state    = 64'h1;
      cycle           = 0;
      hits_emitted    = 0;
      last_progress   = 0;
      window_on       = 1'b0;
      window_cycles   = 0;
      window_hits     = 0;
      latency_on      = 1'b0;
      latency_max     = 0;
      latency_sum     = 0;
      latency_samples = 0;
      clear_mix_figures();
      patterns        = MAX_PATTERNS;
      vector_keep     = '1;
      length_other    = '0;
      set_links(100, 100, 100, 100, 0);
      knobs_default();
      core_reset_bench();
    endfunction

    // ----------------------------------------------------------------
    // Plan building
    // ----------------------------------------------------------------

    function void clear_plan();
      block_count      = 0;
      record_count     = 0;
      expect_count     = 0;
      expect_head      = 0;
      next_desc        = 0;
      bnd_low          = 0;
      parts_done       = 0;
      records_accepted = 0;
      desc_on          = 1'b0;
      bnd_on           = 1'b0;
      bnd_block        = 0;
      bnd_part_selected = 0;
      variant_block    = -1;
      variant_mask     = 2'b11;
      use_other        = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        lane_queue[k].delete();
        lane_head[k]    = 0;
        lane_next[k]    = 0;
        rec_on[k]       = 1'b0;
        rec_selected[k] = 0;
      end
    endfunction

    function void clear_mix_figures();
      mix_current = -1;
      for (int m = 0; m < MIXES; m++) begin
        mix_cycles[m] = 0;
        mix_hits[m]   = 0;
      end
    endfunction

    function void clear_model_counters();
      model_hits          = 0;
      model_straddles     = 0;
      model_offset_errors = 0;
      model_blocks        = 0;
      model_short         = 0;
      model_records       = 0;
    endfunction

    // Bench side of a core reset: the senders start over with block 0
    function void core_reset_bench();
      clear_plan();
      clear_model_counters();
      model_error_offset = 1'b0;
      model_error_short  = 1'b0;
      length_model       = '0;
      traffic_on         = 1'b0;
    endfunction

    function void set_links(int desc_p, int bnd_p, int rec_p, int hit_p, int stall_p);
      desc_percent   = desc_p;
      bnd_percent    = bnd_p;
      rec_percent    = rec_p;
      hit_percent    = hit_p;
      stall_permille = stall_p;
      stall_left     = 0;
      hit_force      = 1'b0;
    endfunction

    function void random_links();
      set_links(random_range(30, 100), random_range(30, 100), random_range(30, 100), random_range(30, 95),
                random_range(0, 20));
    endfunction

    function void force_hit_ready(bit value);
      hit_force       = 1'b1;
      hit_force_value = value;
    endfunction

    function int plan_block(int lane, int length, bit first, logic [41:0] file_offset);
      int          n;
      bit          first_effective;
      logic [41:0] field;
      n = block_count;
      if (n >= MAX_BLOCKS) begin
        fail("bench: block table full");
        return n - 1;
      end
      block_count++;
      first_effective = first || n == 0;
      field = first_effective ? file_offset : {random_word(), random_word()};
      block_desc[n]         = descriptor_word(length, lane, first, field, random_below(2));
      block_lane[n]         = lane;
      block_length[n]       = length;
      block_first[n]        = first_effective;
      block_base[n]         = first_effective ? file_offset : block_base[n-1] + 42'(block_length[n-1]);
      block_prefix[n]       = '0;
      block_suffix[n]       = '0;
      block_record_first[n] = record_count;
      block_record_count[n] = 0;
      block_closed[n]       = 1'b0;
      block_desc_release[n] = 0;
      part_release[4*n]     = 0;
      part_release[4*n + 1] = 0;
      part_release[4*n + 2] = 0;
      part_release[4*n + 3] = 0;
      block_desc_done[n]    = 1'b0;
      block_desc_cycle[n]   = -1;
      block_parts[n]        = 4'b0000;
      block_records_sent[n] = 0;
      block_first_accept[n] = -1;
      block_hits_left[n]    = 0;
      block_expect_first[n] = expect_count;
      block_expect_count[n] = 0;
      block_mix[n]          = mix_current;
      lane_queue[lane].push_back(n);
      return n;
    endfunction

    function int add_record_word(int n, logic [63:0] word);
      int r;
      r = record_count;
      if (n != block_count - 1 || block_closed[n] || r >= MAX_RECORDS) begin
        fail($sformatf("bench: record added out of order to block %0d", n));
        return 0;
      end
      record_count++;
      record_word_of[r] = word;
      record_block[r]   = n;
      record_release[r] = 0;
      record_accept[r]  = -1;
      record_expect[r]  = -1;
      block_record_count[n]++;
      return r;
    endfunction

    function int add_record(int n, int offset, int pattern);
      return add_record_word(n, record_word(1'b0, 1'b0, n % SLOTS, pattern, offset,
                                            {random_word(), random_word()}));
    endfunction

    // Records of one block at sorted random offsets, the last error_count
    // of them beyond the block's end.
    function void add_random_records(int n, int count, int error_count);
      int offsets[$];
      int length;
      length = block_length[n];
      for (int i = 0; i < count; i++) begin
        if (i >= count - error_count && length < 65536) begin
          offsets.push_back(random_range(length, 65535));
        end else begin
          offsets.push_back(random_below(length));
        end
      end
      offsets.sort();
      foreach (offsets[i]) begin
        void'(add_record(n, offsets[i], random_below(patterns)));
      end
    endfunction

    function void add_records(int n, int offsets[$]);
      foreach (offsets[i]) begin
        void'(add_record(n, offsets[i], random_below(patterns)));
      end
    endfunction

    // Plans a block with records at the given offsets
    function int directed_block(int lane, int length, bit first, int offsets[$]);
      int n;
      n = plan_block(lane, length, first, random_offset42());
      add_records(n, offsets);
      return n;
    endfunction

    function logic [511:0] random_vector(int permille);
      logic [511:0] vector;
      vector = '0;
      for (int bit_index = 0; bit_index < 8 * MAX_PATTERNS; bit_index++) begin
        vector[bit_index] = (bit_index < 8 * patterns) ? chance_permille(permille) : 1'(random_below(2));
      end
      return vector & vector_keep;
    endfunction

    // Sets the straddle of pattern p ending at offset j-1 of block n
    function void set_straddle(int n, int p, int j);
      int k;
      k = int'(length_model[4*p +: 4]) - j;
      if (n < 1 || k < 1 || k > 8 || j < 1 || j > 8 || block_parts[n-1][1:0] != 2'b00
          || (bnd_on && bnd_block == n - 1) || block_closed[n]) begin
        fail($sformatf("bench: straddle of pattern %0d at %0d into block %0d cannot be set", p, j, n));
        return;
      end
      block_suffix[n][8*p + j - 1]   = 1'b1;
      block_prefix[n-1][8*p + k - 1] = 1'b1;
    endfunction

    // Sets any straddle of pattern p into block n
    function void set_straddle_any(int n, int p);
      int length;
      length = int'(length_model[4*p +: 4]);
      if (length >= 2 && length <= 9) begin
        set_straddle(n, p, random_range(length > 8 ? length - 8 : 1, length - 1));
      end
    endfunction

    // Pattern p straddles into block n at offset 1 with length 5 and at
    // offset 3 with length 7, one hit for either table.
    function void length_straddle_pair(int previous, int n, int p);
      if (!block_prefix[previous][8*p + 2]
          && (block_parts[previous][1:0] != 2'b00 || (bnd_on && bnd_block == previous))) begin
        fail($sformatf("bench: prefix of block %0d already sent, straddle into block %0d cannot be set", previous, n));
      end
      block_suffix[n][8*p + 1]        = 1'b1;
      block_suffix[n][8*p + 3]        = 1'b1;
      block_prefix[previous][8*p + 2] = 1'b1;
    endfunction

    function int pattern_of_length(int length);
      for (int p = 0; p < patterns; p++) begin
        if (int'(length_model[4*p +: 4]) == length) begin
          return p;
        end
      end
      return 0;
    endfunction

    function logic [255:0] random_lengths(int invalid_percent);
      logic [255:0] lengths;
      lengths = '0;
      for (int p = 0; p < patterns; p++) begin
        if (chance(invalid_percent)) begin
          lengths[4*p +: 4] = 4'(random_below(2) == 0 ? random_below(2) : random_range(10, 15));
        end else begin
          lengths[4*p +: 4] = 4'(random_range(2, 9));
        end
      end
      return lengths;
    endfunction

    // ----------------------------------------------------------------
    // Reference model
    // ----------------------------------------------------------------

    // Straddle hits of one boundary into straddle_list, each as
    // offset * 64 + pattern, in output order: increasing offset, then
    // increasing pattern.
    function int boundary_straddles(logic [511:0] prefix_end, logic [511:0] suffix_begin,
                                    logic [255:0] lengths);
      straddle_list.delete();
      for (int j = 1; j <= 8; j++) begin
        for (int p = 0; p < patterns; p++) begin
          int length;
          int k;
          length = int'(lengths[4*p +: 4]);
          k      = length - j;
          if (length >= 2 && length <= 9 && k >= 1 && k <= 8
              && suffix_begin[8*p + j - 1] && prefix_end[8*p + k - 1]) begin
            straddle_list.push_back((j - 1) * 64 + p);
          end
        end
      end
      return straddle_list.size();
    endfunction

    // Merged hit list of one block for one length table
    function void merge_block(int n, logic [255:0] lengths);
      int hit_records[$];
      int i;
      int k;
      merged_words.delete();
      merged_records.delete();
      merged_drops     = 0;
      merged_straddles = 0;
      straddle_list.delete();
      if (!block_first[n]) begin
        void'(boundary_straddles(block_prefix[n-1], block_suffix[n], lengths));
      end
      for (int r = block_record_first[n]; r < block_record_first[n] + block_record_count[n]; r++) begin
        if (!record_word_of[r][63]) begin
          hit_records.push_back(r);
        end
      end
      i = 0;
      k = 0;
      while (i < straddle_list.size() || k < hit_records.size()) begin
        bit take_straddle;
        int offset;
        take_straddle = i < straddle_list.size()
                        && (k >= hit_records.size()
                            || straddle_list[i] / 64 <= int'(record_word_of[hit_records[k]][15:0]));
        if (take_straddle) begin
          offset = straddle_list[i] / 64;
          if (offset >= block_length[n]) begin
            merged_drops++;
          end else begin
            merged_words.push_back(hit_word(48'(block_base[n]) + 48'(offset), straddle_list[i] % 64, 1'b1,
                                            n % SLOTS));
            merged_records.push_back(-1);
            merged_straddles++;
          end
          i++;
        end else begin
          offset = int'(record_word_of[hit_records[k]][15:0]);
          if (offset >= block_length[n]) begin
            merged_drops++;
          end else begin
            merged_words.push_back(hit_word(48'(block_base[n]) + 48'(offset),
                                            int'(record_word_of[hit_records[k]][21:16]), 1'b0, n % SLOTS));
            merged_records.push_back(hit_records[k]);
          end
          k++;
        end
      end
    endfunction

    // Ends a block and appends its expected hits
    function void close_block(int n);
      logic [63:0] words[$];
      int          records[$];
      int          drops;
      int          straddle_hits;
      if (n != block_count - 1 || (n > 0 && !block_closed[n-1])) begin
        fail($sformatf("bench: block %0d closed out of order", n));
        return;
      end

      // end of block
      if (block_record_count[n] == 0) begin
        void'(add_record_word(n, record_word(1'b1, 1'(random_below(2)), n % SLOTS, random_below(64),
                                             random_below(65536), {random_word(), random_word()})));
      end else begin
        record_word_of[record_count - 1][62] = 1'b1;
      end

      // expected hits
      merge_block(n, length_model);
      words         = merged_words;
      records       = merged_records;
      drops         = merged_drops;
      straddle_hits = merged_straddles;
      if (use_other) begin
        merge_block(n, length_other);
        if (merged_words.size() != words.size() || merged_drops != drops
            || merged_straddles != straddle_hits) begin
          fail($sformatf("bench: the two tables give hit lists of different sizes for block %0d", n));
        end
      end else begin
        merged_words = words;
      end
      if (expect_count + words.size() > MAX_EXPECT) begin
        fail("bench: expected hit table full");
        return;
      end
      block_expect_first[n] = expect_count;
      block_expect_count[n] = words.size();
      block_hits_left[n]    = words.size();
      foreach (words[i]) begin
        expect_word[expect_count]   = words[i];
        expect_other[expect_count]  = (i < merged_words.size()) ? merged_words[i] : words[i];
        expect_record[expect_count] = records[i];
        expect_block[expect_count]  = n;
        expect_cycle[expect_count]  = -1;
        if (records[i] >= 0) begin
          record_expect[records[i]] = expect_count;
        end
        expect_count++;
      end

      // counters and error flags
      model_hits          += words.size();
      model_straddles     += straddle_hits;
      model_offset_errors += drops;
      model_blocks++;
      if (drops > 0) begin
        model_error_offset = 1'b1;
      end
      if (n > 0 && !block_first[n] && block_length[n-1] < 8) begin
        model_short++;
        model_error_short = 1'b1;
      end
      block_closed[n] = 1'b1;
    endfunction

    // ----------------------------------------------------------------
    // Random traffic
    // ----------------------------------------------------------------

    function void knobs_default();
      knob_records_max           = 24;
      knob_empty_permille        = 80;
      knob_big_permille          = 0;
      knob_error_permille        = 40;
      knob_first_permille        = 40;
      knob_short_permille        = 40;
      knob_short_inside_permille = 300;
      knob_sticky_permille       = 250;
      knob_density[0]            = 0;
      knob_density[1]            = 30;
      knob_density[2]            = 250;
      knob_density[3]            = 600;
      next_first                 = 1'b0;
      previous_lane              = 0;
    endfunction

    function int random_length();
      int pick;
      pick = random_below(100);
      if (pick < 8) begin
        return random_range(8, 15);
      end else if (pick < 55) begin
        return random_range(16, 2048);
      end else if (pick < 92) begin
        return random_range(2049, 65535);
      end
      return 65536;
    endfunction

    function int plan_random_block();
      int lane;
      int length;
      int count;
      int errors;
      bit first;
      int n;
      lane = chance_permille(knob_sticky_permille) ? previous_lane : random_below(LANES);
      previous_lane = lane;
      length = chance_permille(knob_short_permille) ? random_range(1, 7) : random_length();
      first = next_first || chance_permille(knob_first_permille);
      next_first = length < 8 && !chance_permille(knob_short_inside_permille);
      n = plan_block(lane, length, first, random_offset42());
      block_suffix[n] = random_vector(knob_density[random_below(4)]);
      block_prefix[n] = random_vector(knob_density[random_below(4)]);
      if (chance_permille(knob_empty_permille)) begin
        count = 0;
      end else if (chance_permille(knob_big_permille)) begin
        count = random_range(150, 300);
      end else begin
        count = random_range(1, knob_records_max);
      end
      errors = (count > 0 && chance_permille(knob_error_permille)) ? random_range(1, 2) : 0;
      if (errors > count) begin
        errors = count;
      end
      add_random_records(n, count, errors);
      close_block(n);
      return n;
    endfunction

    function void plan_random_blocks(int count);
      for (int i = 0; i < count; i++) begin
        void'(plan_random_block());
      end
    endfunction

    // ----------------------------------------------------------------
    // Link engine
    // ----------------------------------------------------------------

    function bit head_available();
      int r;
      r = expect_record[expect_head];
      if (r >= 0) begin
        return record_accept[r] >= 0;
      end
      return block_first_accept[expect_block[expect_head]] >= 0;
    endfunction

    function void accept_descriptor();
      int n;
      int m;
      n = next_desc;
      if (!desc_on || n >= block_count) begin
        fail("descriptor handshake without a descriptor offered");
        return;
      end
      block_desc_done[n]  = 1'b1;
      block_desc_cycle[n] = cycle;
      if (n >= SLOTS) begin
        m = n - SLOTS;
        if (block_parts[m] != 4'hF) begin
          fail($sformatf("slot grant: descriptor %0d accepted before boundary parts of block %0d were written (parts %b)",
                         n, m, block_parts[m]));
        end
        if (block_records_sent[m] != block_record_count[m]) begin
          fail($sformatf("slot grant: descriptor %0d accepted before the end record of block %0d", n, m));
        end
        if (block_hits_left[m] > 8) begin
          fail($sformatf("slot grant: descriptor %0d accepted while block %0d still has %0d hits to emit",
                         n, m, block_hits_left[m]));
        end
      end
      next_desc++;
      desc_on = 1'b0;
    endfunction

    function void accept_boundary();
      if (!bnd_on) begin
        fail("boundary handshake without a beat offered");
        return;
      end
      block_parts[bnd_block][bnd_part_selected] = 1'b1;
      parts_done++;
      bnd_on = 1'b0;
    endfunction

    function void accept_record(int k);
      int r;
      int n;
      if (!rec_on[k]) begin
        fail($sformatf("record handshake on lane %0d without a record offered", k));
        return;
      end
      r = rec_selected[k];
      n = record_block[r];
      record_accept[r] = cycle;
      if (block_first_accept[n] < 0) begin
        block_first_accept[n] = cycle;
      end
      block_records_sent[n]++;
      records_accepted++;
      model_records++;
      lane_next[k]++;
      if (lane_next[k] == block_record_count[n]) begin
        lane_head[k]++;
        lane_next[k] = 0;
      end
      rec_on[k] = 1'b0;
    endfunction

    function void accept_hit(logic [63:0] hit);
      int n;
      int r;
      bit match_primary;
      bit match_other;
      hits_emitted++;
      if (expect_head >= expect_count) begin
        fail($sformatf("unexpected hit %s (no hit outstanding)", hit_text(hit)));
        return;
      end
      n = expect_block[expect_head];
      if (n != variant_block) begin
        variant_block = n;
        variant_mask  = 2'b11;
      end
      match_primary = variant_mask[0] && hit == expect_word[expect_head];
      match_other   = variant_mask[1] && hit == expect_other[expect_head];
      if (!match_primary && !match_other) begin
        fail($sformatf("hit %0d of block %0d: got %s, expected %s", expect_head - block_expect_first[n], n,
                       hit_text(hit), hit_text(expect_word[expect_head])));
      end else begin
        variant_mask = {match_other, match_primary};
      end
      r = expect_record[expect_head];
      if (r >= 0) begin
        if (record_accept[r] < 0) begin
          fail($sformatf("hit %s emitted before its record was accepted", hit_text(hit)));
        end else if (latency_on) begin
          int latency;
          latency = int'(cycle - record_accept[r]);
          if (latency > latency_max) begin
            latency_max = latency;
          end
          latency_sum += latency;
          latency_samples++;
        end
      end
      expect_cycle[expect_head] = cycle;
      block_hits_left[n]--;
      expect_head++;
    endfunction

    // Output window for the hit rate
    function void count_window(bit hit_ready, bit hit_valid);
      int mix;
      if (window_on && hit_ready && expect_head < expect_count && head_available()) begin
        mix = block_mix[expect_block[expect_head]];
        window_cycles++;
        if (mix >= 0) begin
          mix_cycles[mix]++;
        end
        if (hit_valid) begin
          window_hits++;
          if (mix >= 0) begin
            mix_hits[mix]++;
          end
        end
      end
    endfunction

    function void drive_descriptor();
      if (!desc_on && traffic_on && next_desc < block_count && cycle >= block_desc_release[next_desc]
          && chance(desc_percent)) begin
        desc_on = 1'b1;
      end
    endfunction

    function void drive_boundary();
      int candidates[$];
      int last;
      if (bnd_on || !traffic_on) begin
        return;
      end
      while (bnd_low < next_desc && block_parts[bnd_low] == 4'hF) begin
        bnd_low++;
      end
      last = next_desc;
      if (last > bnd_low + 48) begin
        last = bnd_low + 48;
      end
      for (int beat = 4 * bnd_low; beat < 4 * last; beat++) begin
        int n;
        int part;
        n    = beat / 4;
        part = beat % 4;
        if (!block_parts[n][part] && cycle >= part_release[beat] && block_closed[n]
            && (part >= 2 || block_records_sent[n] == block_record_count[n])) begin
          candidates.push_back(beat);
        end
      end
      if (candidates.size() > 0 && chance(bnd_percent)) begin
        int pick;
        pick = chance(70) ? 0 : random_below(candidates.size());
        bnd_on            = 1'b1;
        bnd_block         = candidates[pick] / 4;
        bnd_part_selected = candidates[pick] % 4;
      end
    endfunction

    function void drive_records();
      for (int k = 0; k < LANES; k++) begin
        if (!rec_on[k] && traffic_on && lane_head[k] < lane_queue[k].size()) begin
          int n;
          int r;
          n = lane_queue[k][lane_head[k]];
          r = block_record_first[n] + lane_next[k];
          if (block_closed[n] && block_desc_done[n] && block_parts[n][3:2] == 2'b11
              && cycle >= record_release[r] && chance(rec_percent)) begin
            rec_on[k]       = 1'b1;
            rec_selected[k] = r;
          end
        end
      end
    endfunction

    function logic [255:0] boundary_data();
      if (bnd_part_selected < 2) begin
        return block_prefix[bnd_block][256*bnd_part_selected +: 256];
      end
      return block_suffix[bnd_block][256*(bnd_part_selected-2) +: 256];
    endfunction

    function bit next_hit_ready();
      if (hit_force) begin
        return hit_force_value;
      end
      if (stall_left > 0) begin
        stall_left--;
        return 1'b0;
      end
      if (chance_permille(stall_permille)) begin
        stall_left = random_range(5, 80);
      end
      return chance(hit_percent);
    endfunction

    function bit work_pending();
      return expect_head < expect_count || records_accepted < record_count || next_desc < block_count
             || parts_done < 4 * block_count;
    endfunction

    // ----------------------------------------------------------------
    // Plans of the runs
    // ----------------------------------------------------------------

    int           no_offsets[$];
    logic [31:0]  length_words[MAX_PATTERNS];
    logic [11:0]  address_list[$];

    // Every lane once in a shuffled order, then again
    function int shuffled_lane();
      if (lane_order.size() == 0) begin
        for (int k = 0; k < LANES; k++) begin
          lane_order.insert(random_below(lane_order.size() + 1), k);
        end
      end
      return lane_order.pop_front();
    endfunction

    // Every lane busy in turn, blocks of 4 to 20 hits with straddles
    function void plan_workload(int blocks);
      for (int i = 0; i < blocks; i++) begin
        int n;
        int lane;
        int count;
        lane = shuffled_lane();
        n = plan_block(lane, random_range(64, 4096), i == 0, random_offset42());
        block_suffix[n] = random_vector(20);
        block_prefix[n] = random_vector(20);
        count = random_range(4, 20);
        if (n > 0 && !block_first[n]) begin
          count -= boundary_straddles(block_prefix[n-1], block_suffix[n], length_model);
        end
        if (count < 0) begin
          count = 0;
        end
        add_random_records(n, count, 0);
        close_block(n);
      end
    endfunction

    // Blocks with the lanes and lengths of the workload, whose output hits
    // repeat the list sizes. With straddles the boundaries are those of the
    // workload, else every hit has its record.
    function void plan_mix(count_list_t sizes, int blocks, bit straddles_on);
      for (int i = 0; i < blocks; i++) begin
        int n;
        int lane;
        int hits;
        int straddles;
        hits = sizes[i % sizes.size()];
        lane = shuffled_lane();
        n = plan_block(lane, random_range(64, 4096), block_count == 0, random_offset42());
        if (straddles_on) begin
          block_suffix[n] = random_vector(20);
          block_prefix[n] = random_vector(20);
        end
        straddles = block_first[n] ? 0 : boundary_straddles(block_prefix[n-1], block_suffix[n], length_model);

        // too many straddle hits for a short block
        if (straddles > hits) begin
          block_suffix[n] = '0;
          straddles = 0;
        end

        add_random_records(n, hits - straddles, 0);
        close_block(n);
        if (block_expect_count[n] != hits) begin
          fail($sformatf("bench: block %0d of a mix has %0d hits, planned %0d", n, block_expect_count[n], hits));
        end
      end
    endfunction

    // One to three records per block, held until released
    function void plan_latency(int blocks);
      for (int i = 0; i < blocks; i++) begin
        int n;
        int count;
        int offset;
        n = plan_block((i * 7) % LANES, 1024, i == 0, random_offset42());
        block_prefix[n] = random_vector(300);
        if (i % 4 == 3) begin
          // straddle hits after the records, at offsets 6 and 7
          for (int p = 0; p < patterns; p++) begin
            if (chance(50)) begin
              block_suffix[n][8*p + 6] = 1'b1;
            end
            if (chance(50)) begin
              block_suffix[n][8*p + 7] = 1'b1;
            end
          end
        end
        count  = 1 + i % 3;
        offset = 0;
        for (int r = 0; r < count; r++) begin
          int record;
          offset += random_range(0, 1);
          record = add_record(n, offset, random_below(patterns));
          record_release[record] = HOLD;
        end
        close_block(n);
      end
    endfunction

    // A 64 KiB first block whose records are held, and 39 blocks after it
    function int plan_slots_early();
      int early;
      early = plan_block(0, 65536, 1'b1, 42'h3FF_FFFF_0000 + 42'(random_below(65536)));
      block_suffix[early] = random_vector(300);
      block_prefix[early] = random_vector(300);
      add_random_records(early, 60, 0);
      void'(add_record(early, 65535, random_below(patterns)));
      for (int r = block_record_first[early]; r < record_count; r++) begin
        record_release[r] = HOLD;
      end
      close_block(early);
      for (int i = 1; i < 40; i++) begin
        int n;
        n = plan_block(1 + random_below(LANES - 1), random_range(8, 8192), 1'b0, 42'h0);
        block_suffix[n] = random_vector(300);
        block_prefix[n] = random_vector(300);
        add_random_records(n, random_range(1, 12), 0);
        close_block(n);
      end
      return early;
    endfunction

    function void release_records(int n, int spacing);
      for (int r = block_record_first[n]; r < block_record_first[n] + block_record_count[n]; r++) begin
        record_release[r] = cycle + spacing * (r - block_record_first[n]);
      end
    endfunction

    // Six blocks, the third with 300 records and followed on its lane
    function int plan_slots_big();
      for (int i = 0; i < 6; i++) begin
        int n;
        n = plan_block(i == 2 || i == 3 ? 6 : 4 + i, random_range(400, 65536), 1'b0, 42'h0);
        block_suffix[n] = random_vector(250);
        block_prefix[n] = random_vector(250);
        add_random_records(n, i == 2 ? 300 : random_range(2, 20), 0);
        close_block(n);
      end
      return block_count - 4;
    endfunction

    // Block 0 says it is not the first of a file and has a full suffix
    // vector, then random blocks.
    function void plan_restart(int blocks);
      int n;
      n = plan_block(random_below(LANES), random_range(8, 4000), 1'b0, random_offset42());
      block_suffix[n] = vector_keep;
      block_prefix[n] = random_vector(600);
      add_random_records(n, random_range(1, 10), 0);
      close_block(n);
      plan_random_blocks(blocks - 1);
    endfunction

    function void random_length_words();
      for (int p = 0; p < patterns; p++) begin
        length_words[p] = random_word();
        length_model[4*p +: 4] = length_words[p][3:0];
      end
    endfunction

    function void unmapped_addresses();
      logic [11:0] unmapped[$];
      unmapped = '{12'h00C, 12'h018, 12'h01C, 12'h03C, 12'h040, 12'h080, 12'h0FC, 12'h200, 12'h204,
                   12'h3F0, 12'h7FC, 12'h800, 12'hFFC};
      unmapped.push_back(REG_LENGTH + 12'(4 * patterns));
      address_list.delete();
      foreach (unmapped[i]) begin
        if (!(unmapped[i] >= REG_LENGTH && unmapped[i] < REG_LENGTH + 12'(4 * patterns))) begin
          address_list.push_back(unmapped[i]);
        end
      end
    endfunction

    // Three blocks whose boundaries use the old length of pattern p
    function void plan_length_old(int p);
      int n;
      int previous;
      n = plan_block(1, 300, 1'b1, random_offset42());
      add_random_records(n, 4, 0);
      block_prefix[n][8*p + 2] = 1'b1;
      close_block(n);
      for (int i = 0; i < 2; i++) begin
        previous = n;
        n = plan_block(2 + i, 300, 1'b0, 42'h0);
        length_straddle_pair(previous, n, p);
        add_random_records(n, 3, 0);
        block_prefix[n][8*p + 2] = 1'b1;
        close_block(n);
      end
    endfunction

    // A long block, then the block whose boundary may take either length
    // of pattern p, with its prefix beats held, then one with the new length
    function int plan_length_change(int p);
      int n;
      int previous;
      int ambiguous;
      previous = block_count - 1;
      n = plan_block(4, 600, 1'b0, 42'h0);
      length_straddle_pair(previous, n, p);
      add_random_records(n, 40, 0);
      block_prefix[n][8*p + 2] = 1'b1;
      close_block(n);
      previous = n;
      length_other = length_model;
      length_other[4*p +: 4] = 4'd7;
      use_other = 1'b1;
      n = plan_block(5, 300, 1'b0, 42'h0);
      length_straddle_pair(previous, n, p);
      add_random_records(n, 3, 0);
      block_prefix[n][8*p + 2] = 1'b1;
      close_block(n);
      ambiguous = n;
      use_other = 1'b0;
      part_release[4*n + 0] = HOLD;
      part_release[4*n + 1] = HOLD;
      length_model[4*p +: 4] = 4'd7;
      previous = n;
      n = plan_block(6, 300, 1'b0, 42'h0);
      length_straddle_pair(previous, n, p);
      add_random_records(n, 3, 0);
      close_block(n);
      return ambiguous;
    endfunction

    // L(p) = 2 + p mod 8
    function logic [255:0] cyclic_lengths();
      logic [255:0] lengths;
      lengths = '0;
      for (int q = 0; q < patterns; q++) begin
        lengths[4*q +: 4] = 4'(2 + q % 8);
      end
      return lengths;
    endfunction

    function void plan_ten_hit_blocks(int count);
      for (int i = 0; i < count; i++) begin
        int n;
        n = plan_block((i * 5) % LANES, 200, i == 0, random_offset42());
        add_random_records(n, 10, 0);
        close_block(n);
      end
    endfunction

    // Blocks of 4 hits, mixed records and straddle hits
    function void plan_four_hit_blocks(int count);
      for (int i = 0; i < count; i++) begin
        int n;
        int previous;
        int straddles;
        int found;
        previous = block_count - 1;
        n = plan_block((i * 3 + 1) % LANES, random_range(16, 300), i == 0, random_offset42());
        straddles = (i == 0) ? 0 : i % 5;
        for (int s = 0; s < straddles; s++) begin
          set_straddle_any(n, random_below(patterns));
        end
        found = (i > 0) ? boundary_straddles(block_prefix[previous], block_suffix[n], length_model) : 0;
        add_random_records(n, 4 - found > 0 ? 4 - found : 0, 0);
        close_block(n);
      end
    endfunction

    // A short block inside a file that also drops its last record
    function void plan_short_block();
      int n;
      n = directed_block(random_below(LANES), 5, 1'b0, '{1, 7});
      close_block(n);
      n = directed_block(random_below(LANES), 200, 1'b0, '{3, 50});
      close_block(n);
    endfunction

    // A block with hits whose last record lies beyond its end
    function int plan_dropping_block();
      int n;
      n = directed_block(random_below(LANES), 100, 1'b0, '{10, 20, 150});
      close_block(n);
      return n;
    endfunction

    // R2 (a): the straddle hit of N+1 at offset 3 waits for N's records
    function int plan_case_r2a();
      int a;
      int b;
      a = directed_block(4, 200, 1'b1, '{1, 2, 5, 8, 9, 12, 13, 14, 15, 16, 18, 20, 22, 24, 25, 26, 27, 28,
                                         29, 30, 31, 32, 33, 34, 35, 36, 37, 38, 39, 40});
      close_block(a);
      b = directed_block(9, 100, 1'b0, '{1, 5, 20});
      set_straddle(b, pattern_of_length(5), 4);
      close_block(b);
      return a;
    endfunction

    // R2 (b): N+1's record at offset 2 arrives after its straddle hit at 5
    function int plan_case_r2b();
      int a;
      int b;
      int n;
      a = directed_block(1, 64, 1'b0, '{3, 9, 17, 30, 31});
      close_block(a);
      b = directed_block(2, 64, 1'b0, '{2, 6});
      set_straddle(b, pattern_of_length(7), 6);
      close_block(b);
      record_release[block_record_first[b]] = HOLD;
      n = directed_block(3, 64, 1'b0, '{5, 5, 7});
      set_straddle(n, pattern_of_length(7), 6);
      set_straddle(n, pattern_of_length(9), 6);
      close_block(n);
      record_release[block_record_first[n]] = HOLD;
      return a;
    endfunction

    // R2 (c): a long walk over every column, records at 7 to 12 waiting
    function void plan_case_r2c();
      int a;
      int b;
      int n;
      a = directed_block(5, 64, 1'b0, '{10, 20});
      block_prefix[a] = vector_keep;
      close_block(a);
      b = directed_block(6, 64, 1'b0, '{0, 3, 7, 8, 9, 9, 12});
      block_suffix[b] = vector_keep;
      close_block(b);
      n = directed_block(7, 64, 1'b0, '{2, 4});
      block_suffix[n] = vector_keep;
      close_block(n);
    endfunction

    // R6: consecutive blocks alternating between two lanes, and on one lane
    function void plan_case_r6();
      for (int i = 0; i < 48; i++) begin
        int lane;
        int n;
        lane = (i < 16) ? (i % 2 ? 11 : 2) : (i < 32) ? 6 : (i % 3 == 2 ? 2 : 6);
        n = plan_block(lane, random_range(16, 600), 1'b0, 42'h0);
        block_suffix[n] = random_vector(150);
        block_prefix[n] = random_vector(150);
        add_random_records(n, random_range(1, 12), 0);
        close_block(n);
      end
    endfunction

    // R12: blocks shorter than 8 bytes inside and at the end of a file
    function void plan_case_r12();
      int a;
      int b;
      int n;
      a = directed_block(0, 100, 1'b0, '{10, 50, 99});
      block_prefix[a] = vector_keep;
      close_block(a);
      b = directed_block(1, 5, 1'b0, '{0, 3, 4, 6});
      block_suffix[b] = vector_keep;
      block_prefix[b] = vector_keep;
      close_block(b);
      n = directed_block(2, 40, 1'b0, '{1, 12, 39});
      block_suffix[n] = vector_keep;
      block_prefix[n] = vector_keep;
      close_block(n);
      n = directed_block(3, 3, 1'b0, '{0, 2, 5});
      block_suffix[n] = vector_keep;
      close_block(n);
      n = directed_block(4, 1, 1'b1, '{0});
      block_suffix[n] = vector_keep;
      close_block(n);
      n = directed_block(5, 30, 1'b0, no_offsets);
      block_suffix[n] = vector_keep;
      close_block(n);
    endfunction

    // (i): one record ends N+1, a 9-byte pattern straddles into it at
    // offset 5, and later straddle hits follow
    function int plan_case_i(int variant);
      int a;
      int b;
      int n;
      a = directed_block(3, 50, 1'b0, '{4, 20, 49});
      close_block(a);
      b = directed_block(8, 8, 1'b0, '{variant == 2 ? 6 : 2});
      set_straddle(b, pattern_of_length(9), 6);
      close_block(b);
      if (variant == 1) begin
        record_release[block_record_first[b]] = HOLD;
      end
      n = directed_block(variant == 0 ? 8 : 12, 40, 1'b0, '{0, 1, 9});
      set_straddle(n, pattern_of_length(9), 1);
      set_straddle(n, pattern_of_length(2), 1);
      set_straddle(n, pattern_of_length(6), 4);
      close_block(n);
      n = directed_block(9, 40, 1'b0, no_offsets);
      set_straddle(n, pattern_of_length(3), 2);
      set_straddle(n, pattern_of_length(4), 3);
      close_block(n);
      return a;
    endfunction

    // (ii): channel of N+2 full from lane 3 while long N+1 retires, then
    // N+4 on lane 7; variant 1 shifts the parity of N
    function void plan_case_ii(int variant);
      int n;
      if (variant == 1) begin
        n = directed_block(10, 30, 1'b0, '{3});
        close_block(n);
      end
      n = directed_block(0, 100, 1'b0, '{5, 60});
      close_block(n);
      n = directed_block(5, 4000, 1'b0, no_offsets);
      add_random_records(n, 120, 0);
      block_prefix[n] = random_vector(300);
      close_block(n);
      n = directed_block(3, 2000, 1'b0, no_offsets);
      block_suffix[n] = random_vector(300);
      add_random_records(n, 40, 0);
      close_block(n);
      n = directed_block(9, 100, 1'b0, '{1, 2, 3});
      close_block(n);
      n = directed_block(7, 1000, 1'b0, no_offsets);
      add_random_records(n, 20, 0);
      close_block(n);
      n = directed_block(3, 500, 1'b0, no_offsets);
      add_random_records(n, 10, 0);
      close_block(n);
      n = directed_block(7, 500, 1'b0, no_offsets);
      add_random_records(n, 10, 0);
      close_block(n);
    endfunction

    // A full prefix vector in every slot
    function void plan_stale_vectors();
      for (int i = 0; i < SLOTS; i++) begin
        int n;
        n = directed_block(i % LANES, 16, 1'b0, '{i % 16});
        block_prefix[n] = vector_keep;
        close_block(n);
      end
    endfunction

    // R13: prefix beats of block a held, and for round 4 on its suffix
    // beats too
    function int plan_case_r13(int round);
      int a;
      int b;
      a = directed_block(round, 64, 1'b0, '{2, 40});
      block_prefix[a] = random_vector(400);
      close_block(a);
      part_release[4*a + 0] = HOLD;
      part_release[4*a + 1] = HOLD;
      if (round >= 4) begin
        part_release[4*a + 2] = HOLD;
        part_release[4*a + 3] = HOLD;
      end
      b = directed_block(round + 8, 64, 1'b0, '{1, 5, 8});
      block_suffix[b] = random_vector(400);
      close_block(b);
      return a;
    endfunction

    // One part of each of 33 blocks held, so that every slot has a
    // boundary waiting for it
    function int plan_part_late(int part);
      int first;
      first = block_count;
      for (int i = 0; i <= SLOTS; i++) begin
        int n;
        n = directed_block((5 * i + 3) % LANES, 64, 1'b0, '{2, 40});
        block_suffix[n] = random_vector(200);
        block_prefix[n] = random_vector(200);
        part_release[4*n + part] = HOLD;
        close_block(n);
      end
      return first;
    endfunction

    // N on stream_lane with its records held, N+1 the first of a file
    // with one record, and N+2 on lane with eight
    function int plan_refill(int lane, int stream_lane, int single_lane);
      int n;
      n = plan_block(stream_lane, 200, 1'b0, 42'h0);
      add_random_records(n, 8, 0);
      for (int r = block_record_first[n]; r < record_count; r++) begin
        record_release[r] = HOLD;
      end
      close_block(n);
      void'(plan_block(single_lane, 200, 1'b1, random_offset42()));
      add_random_records(n + 1, 1, 0);
      close_block(n + 1);
      void'(plan_block(lane, 200, 1'b0, 42'h0));
      add_random_records(n + 2, 8, 0);
      close_block(n + 2);
      return n;
    endfunction

    // (iii): N ends a file, N+1 starts the next, P(N) is held
    function int plan_case_iii();
      int a;
      int n;
      a = directed_block(2, 500, 1'b0, '{7, 100});
      block_prefix[a] = vector_keep;
      close_block(a);
      part_release[4*a + 0] = HOLD;
      part_release[4*a + 1] = HOLD;
      n = directed_block(5, 300, 1'b1, '{0, 3, 9});
      block_suffix[n] = vector_keep;
      close_block(n);
      for (int i = 0; i < 38; i++) begin
        n = directed_block(random_below(LANES), random_range(8, 400), 1'b0, no_offsets);
        block_suffix[n] = random_vector(100);
        block_prefix[n] = random_vector(100);
        add_random_records(n, random_range(1, 6), 0);
        close_block(n);
      end
      return a;
    endfunction

    // R15: the first block after a core reset, with a full suffix vector
    function void plan_case_r15();
      int n;
      n = directed_block(3, 64, 1'b0, '{0, 2, 7});
      block_suffix[n] = vector_keep;
      block_prefix[n] = vector_keep;
      close_block(n);
      n = directed_block(4, 64, 1'b0, '{1, 9});
      block_suffix[n] = random_vector(500);
      close_block(n);
    endfunction

    // Blocks of one lane in a row, records only
    function void plan_one_lane_blocks(int lane, int count, int records);
      for (int i = 0; i < count; i++) begin
        int n;
        n = plan_block(lane, 200, 1'b0, 42'h0);
        add_random_records(n, records, 0);
        close_block(n);
      end
    endfunction

    // Even blocks on one lane, odd blocks on the others, records only
    function void plan_alternating_blocks(int lane, int count, int even_records, int odd_records);
      for (int i = 0; i < count; i++) begin
        int n;
        bit odd;
        odd = block_count % 2 == 1;
        n = plan_block(odd ? (lane + 1 + i % (LANES - 1)) % LANES : lane, 200, 1'b0, 42'h0);
        add_random_records(n, odd ? odd_records : even_records, 0);
        close_block(n);
      end
    endfunction

    // A block in an even slot, the next with its records held, then 32 more
    function int plan_slots_odd_held();
      int even;
      even = plan_block(0, 300, 1'b0, 42'h0);
      add_random_records(even, 3, 0);
      close_block(even);
      void'(plan_block(1, 300, 1'b0, 42'h0));
      add_random_records(even + 1, 3, 0);
      for (int r = block_record_first[even + 1]; r < record_count; r++) begin
        record_release[r] = HOLD;
      end
      close_block(even + 1);
      for (int i = 0; i < SLOTS; i++) begin
        int n;
        n = plan_block(2 + random_below(LANES - 2), random_range(8, 600), 1'b0, 42'h0);
        block_suffix[n] = random_vector(100);
        block_prefix[n] = random_vector(100);
        add_random_records(n, random_range(1, 6), 0);
        close_block(n);
      end
      return even;
    endfunction

    function bit block_done(int n);
      return block_closed[n] && block_hits_left[n] == 0 && block_records_sent[n] == block_record_count[n];
    endfunction

    function void report();
      $display("  state: blocks planned %0d, descriptors accepted %0d, parts %0d of %0d, records %0d of %0d, hits %0d of %0d",
               block_count, next_desc, parts_done, 4 * block_count, records_accepted, record_count,
               expect_head, expect_count);
      if (expect_head < expect_count) begin
        $display("  next expected hit: block %0d %s", expect_block[expect_head], hit_text(expect_word[expect_head]));
      end
    endfunction

  endclass

endpackage
