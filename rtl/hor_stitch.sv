// ----------------------------------------------------------------
// hor_stitch.sv    Straddle matrix, column walk and straddle FIFO
// ----------------------------------------------------------------

module hor_stitch #(
  parameter int PATTERNS = 64
) (
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic [5:0]            next_sequence,
  input  logic [31:0]           slot_first,
  input  logic [127:0]          part_present,
  output logic                  low_read_request,
  output logic [5:0]            low_read_address,
  input  logic                  low_read_grant,
  input  logic [255:0]          low_read_data,
  output logic                  high_read_request,
  output logic [5:0]            high_read_address,
  input  logic                  high_read_grant,
  input  logic [255:0]          high_read_data,
  input  logic [4*PATTERNS-1:0] length_table,
  output logic                  p_consumed,
  output logic [4:0]            p_consumed_slot,
  output logic                  s_consumed,
  output logic [4:0]            s_consumed_slot,
  output logic                  straddle_valid,
  output logic                  straddle_done,
  output logic [4:0]            straddle_slot,
  output logic [2:0]            straddle_offset,
  output logic [5:0]            straddle_pattern,
  input  logic                  straddle_pop,
  output logic                  straddle_next_done,
  input  logic                  straddle_pop_done,
  output logic                  frontier_valid,
  output logic [4:0]            frontier_slot,
  output logic [3:0]            frontier_offset
);

  localparam int HIGH_BITS = 8 * PATTERNS - 256;

  typedef struct packed {
    logic       done;
    logic [4:0] slot;
    logic [2:0] offset;
    logic [5:0] pattern;
  } straddle_entry_t;

  // ----------------------------------------------------------------
  // Boundary load
  // ----------------------------------------------------------------

  // Boundary n joins P(n-1) to S(n), and its hits belong to block n.
  // The reads run up to two boundaries ahead of the load, one waiting
  // in the vector registers and one being read.
  logic [4:0] load_slot;
  logic       load_has_previous;
  logic [4:0] previous_slot;
  logic       load_pointer;
  logic [1:0] result_full;
  logic       result_free;
  logic       suppress;
  logic       compute;
  logic       boundary_loaded;

  logic [5:0] read_sequence;
  logic [1:0] reads_pending;
  logic [4:0] read_slot;
  logic [4:0] read_previous_slot;
  logic [4:0] start_slot;
  logic [4:0] start_previous_slot;
  logic       start_seen;
  logic       parts_ready;
  logic       reads_ending;
  logic       vectors_claimed;
  logic       start_reads;

  logic       low_vector;
  logic       high_vector;

  assign previous_slot   = load_slot - 5'd1;
  assign result_free     = ~result_full[load_pointer];

  assign start_slot          = read_sequence[4:0];
  assign start_previous_slot = start_slot - 5'd1;
  assign start_seen          = next_sequence != read_sequence;
  assign parts_ready         = &part_present[4*start_previous_slot +: 2] & &part_present[4*start_slot + 2 +: 2];

  // Reads of the next boundary start in the cycle of the last grant of
  // the previous one. Its first capture then falls no earlier than the
  // load edge of the boundary in the vector registers, provided that
  // boundary's result register is already free. Only that boundary can
  // fill the register, so the load edge is certain.
  assign reads_ending    = (~low_read_request | (low_read_grant & low_vector))
                         & (~high_read_request | (high_read_grant & high_vector));
  assign vectors_claimed = (reads_pending != 2'd0) & result_full[load_pointer ^ reads_pending[1]];
  assign start_reads     = reads_ending & start_seen & ~slot_first[start_slot] & parts_ready & ~vectors_claimed;

  // A suppressed boundary holds back the reads of the boundaries after
  // it, so it is loaded when no read is pending and the read pointer is
  // the load pointer.
  assign suppress        = (reads_pending == 2'd0) & start_seen & slot_first[start_slot] & result_free;
  assign boundary_loaded = suppress | compute;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      load_slot         <= '0;
      load_has_previous <= 1'b0;
      load_pointer      <= 1'b0;
      read_sequence     <= '0;
      reads_pending     <= 2'd0;
    end else begin
      if (boundary_loaded) begin
        load_slot         <= load_slot + 5'd1;
        load_has_previous <= 1'b1;
        load_pointer      <= ~load_pointer;
      end
      if (start_reads || suppress)
        read_sequence <= read_sequence + 6'd1;
      if (start_reads && !compute)
        reads_pending <= reads_pending + 2'd1;
      else if (compute && !start_reads)
        reads_pending <= reads_pending - 2'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (start_reads)
      read_slot <= start_slot;
  end

  // Consumption pulses
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      p_consumed <= 1'b0;
      s_consumed <= 1'b0;
    end else begin
      p_consumed <= compute | (suppress & load_has_previous);
      s_consumed <= boundary_loaded;
    end
  end

  always_ff @(posedge clock) begin
    p_consumed_slot <= previous_slot;
    s_consumed_slot <= load_slot;
  end

  // ----------------------------------------------------------------
  // Vector reads
  // ----------------------------------------------------------------

  logic [1:0] prefix_capture;
  logic [1:0] suffix_capture;
  logic [1:0] prefix_loaded;
  logic [1:0] suffix_loaded;

  // Each SRAM holds one half of both vectors. It reads its half of
  // P(n-1) first and then its half of S(n).
  assign read_previous_slot = read_slot - 5'd1;
  assign low_read_address   = {low_vector ? read_slot : read_previous_slot, low_vector};
  assign high_read_address  = {high_vector ? read_slot : read_previous_slot, high_vector};

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      low_read_request  <= 1'b0;
      high_read_request <= 1'b0;
      low_vector        <= 1'b0;
      high_vector       <= 1'b0;
      prefix_capture <= 2'b00;
      suffix_capture <= 2'b00;
      prefix_loaded  <= 2'b00;
      suffix_loaded  <= 2'b00;
    end else begin
      if (start_reads)
        low_read_request <= 1'b1;
      else if (low_read_grant && low_vector)
        low_read_request <= 1'b0;
      if (low_read_grant)
        low_vector <= ~low_vector;

      if (start_reads)
        high_read_request <= 1'b1;
      else if (high_read_grant && high_vector)
        high_read_request <= 1'b0;
      if (high_read_grant)
        high_vector <= ~high_vector;

      prefix_capture <= {high_read_grant & ~high_vector, low_read_grant & ~low_vector};
      suffix_capture <= {high_read_grant & high_vector, low_read_grant & low_vector};

      // The next boundary's first capture can meet the load edge
      prefix_loaded <= (prefix_loaded & {2{~compute}}) | prefix_capture;
      suffix_loaded <= (suffix_loaded & {2{~compute}}) | suffix_capture;
    end
  end

  // ----------------------------------------------------------------
  // Vector registers
  // ----------------------------------------------------------------

  // Each half is captured straight from its SRAM a cycle after the
  // grant. Fields of patterns at or above PATTERNS are not kept.
  logic                 prefix_low_clock;
  logic                 prefix_high_clock;
  logic                 suffix_low_clock;
  logic                 suffix_high_clock;
  logic [255:0]         prefix_low;
  logic [HIGH_BITS-1:0] prefix_high;
  logic [255:0]         suffix_low;
  logic [HIGH_BITS-1:0] suffix_high;

  hor_clock_gate u_prefix_low_gate (
    .clock       (clock),
    .enable      (prefix_capture[0] | ~reset_n),
    .test_enable (scan_en),
    .gated_clock (prefix_low_clock)
  );

  hor_clock_gate u_prefix_high_gate (
    .clock       (clock),
    .enable      (prefix_capture[1] | ~reset_n),
    .test_enable (scan_en),
    .gated_clock (prefix_high_clock)
  );

  hor_clock_gate u_suffix_low_gate (
    .clock       (clock),
    .enable      (suffix_capture[0] | ~reset_n),
    .test_enable (scan_en),
    .gated_clock (suffix_low_clock)
  );

  hor_clock_gate u_suffix_high_gate (
    .clock       (clock),
    .enable      (suffix_capture[1] | ~reset_n),
    .test_enable (scan_en),
    .gated_clock (suffix_high_clock)
  );

  always_ff @(posedge prefix_low_clock) begin
    prefix_low <= low_read_data & {256{reset_n}};
  end

  always_ff @(posedge prefix_high_clock) begin
    prefix_high <= high_read_data[HIGH_BITS-1:0] & {HIGH_BITS{reset_n}};
  end

  always_ff @(posedge suffix_low_clock) begin
    suffix_low <= low_read_data & {256{reset_n}};
  end

  always_ff @(posedge suffix_high_clock) begin
    suffix_high <= high_read_data[HIGH_BITS-1:0] & {HIGH_BITS{reset_n}};
  end

  // ----------------------------------------------------------------
  // Straddle matrix
  // ----------------------------------------------------------------

  // Bit (column c, pattern p) is a match of p ending at offset c of
  // block n: S(n) bit c of field p and P(n-1) bit L(p)-c-2 of field p,
  // which is bit c of the reversed P field shifted right by 9-L(p).
  logic [8*PATTERNS-1:0]    prefix_vector;
  logic [8*PATTERNS-1:0]    suffix_vector;
  logic [8*PATTERNS-1:0]    matrix;
  logic [7:0]               matrix_mask;
  logic                     vectors_complete;

  assign prefix_vector    = {prefix_high, prefix_low};
  assign suffix_vector    = {suffix_high, suffix_low};
  assign vectors_complete = &prefix_loaded & &suffix_loaded;
  assign compute          = vectors_complete & result_free;

  always_comb begin
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      logic [3:0] length;
      logic [7:0] reversed;
      logic [7:0] aligned;
      length = length_table[4*pattern +: 4];
      for (int i = 0; i < 8; i++)
        reversed[i] = prefix_vector[8*pattern + 7 - i];
      if (length >= 4'd2 && length <= 4'd9)
        aligned = reversed >> (4'd9 - length);
      else
        aligned = 8'd0;
      for (int column = 0; column < 8; column++)
        matrix[column*PATTERNS + pattern] = suffix_vector[8*pattern + column] & aligned[column];
    end
  end

  always_comb begin
    for (int column = 0; column < 8; column++)
      matrix_mask[column] = |matrix[column*PATTERNS +: PATTERNS];
  end

  // ----------------------------------------------------------------
  // Result registers
  // ----------------------------------------------------------------

  // In reset the results load the matrix of the cleared vectors, which
  // is zero from the second reset edge on.
  logic                     result_0_clock;
  logic                     result_1_clock;
  logic [8*PATTERNS-1:0]    result_0;
  logic [8*PATTERNS-1:0]    result_1;
  logic [7:0]               result_mask [2];
  logic [4:0]               result_slot [2];

  hor_clock_gate u_result_0_gate (
    .clock       (clock),
    .enable      ((compute & ~load_pointer) | ~reset_n),
    .test_enable (scan_en),
    .gated_clock (result_0_clock)
  );

  hor_clock_gate u_result_1_gate (
    .clock       (clock),
    .enable      ((compute & load_pointer) | ~reset_n),
    .test_enable (scan_en),
    .gated_clock (result_1_clock)
  );

  always_ff @(posedge result_0_clock) begin
    result_0 <= matrix;
  end

  always_ff @(posedge result_1_clock) begin
    result_1 <= matrix;
  end

  // ----------------------------------------------------------------
  // Column fetch
  // ----------------------------------------------------------------

  // The first column of a boundary is fetched and staged for emission
  // as soon as the walk reaches it. Its first push waits in emission (see
  // below), which keeps the FIFO one boundary ahead of the merge.
  logic                walk_pointer;
  logic                walk_started;
  logic [1:0]          walk_ahead;
  logic                walk_allowed;
  logic                walk_start;
  logic                walk_release;
  logic                fetch;
  logic [7:0]          fetch_mask;
  logic [7:0]          fetch_hot;
  logic [7:0]          fetch_rest;
  logic [2:0]          fetch_offset;
  logic [PATTERNS-1:0] fetch_bits;
  logic                done_popped;

  logic                column_valid;
  logic [PATTERNS-1:0] column_bits;
  logic [2:0]          column_offset;
  logic                column_last;
  logic                column_any;
  logic [4:0]          column_slot;
  logic                column_first;
  logic                column_taken;

  assign fetch_mask   = result_mask[walk_pointer];
  assign fetch_hot    = fetch_mask & ~(fetch_mask - 8'd1);
  assign fetch_rest   = fetch_mask & ~fetch_hot;
  assign walk_allowed = result_full[walk_pointer];
  assign fetch        = walk_allowed & (~column_valid | column_taken);
  assign walk_start   = fetch & ~walk_started;
  assign done_popped  = straddle_pop & (straddle_done | straddle_pop_done);

  always_comb begin
    fetch_offset = 3'd0;
    for (int column = 0; column < 8; column++) begin
      if (fetch_hot[column])
        fetch_offset = fetch_offset | 3'(column);
    end
  end

  // Wide column select
  always_comb begin
    fetch_bits = '0;
    for (int column = 0; column < 8; column++) begin
      fetch_bits = fetch_bits
                 | (result_0[column*PATTERNS +: PATTERNS] & {PATTERNS{fetch_hot[column] & ~walk_pointer}})
                 | (result_1[column*PATTERNS +: PATTERNS] & {PATTERNS{fetch_hot[column] & walk_pointer}});
    end
  end

  // Result bookkeeping
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      result_full    <= 2'b00;
      result_mask[0] <= 8'd0;
      result_mask[1] <= 8'd0;
      walk_pointer   <= 1'b0;
      walk_started   <= 1'b0;
      walk_ahead     <= 2'd0;
    end else begin
      if (boundary_loaded) begin
        result_full[load_pointer] <= 1'b1;
        result_mask[load_pointer] <= compute ? matrix_mask : 8'd0;
      end
      if (fetch) begin
        result_mask[walk_pointer] <= fetch_rest;
        if (fetch_rest == 8'd0) begin
          result_full[walk_pointer] <= 1'b0;
          walk_pointer              <= ~walk_pointer;
          walk_started              <= 1'b0;
        end else begin
          walk_started <= 1'b1;
        end
      end
      if (walk_release && !done_popped)
        walk_ahead <= walk_ahead + 2'd1;
      else if (done_popped && !walk_release)
        walk_ahead <= walk_ahead - 2'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (boundary_loaded)
      result_slot[load_pointer] <= load_slot;
  end

  // Column buffer
  always_ff @(posedge clock) begin
    if (!reset_n)
      column_valid <= 1'b0;
    else if (fetch)
      column_valid <= 1'b1;
    else if (column_taken)
      column_valid <= 1'b0;
  end

  always_ff @(posedge clock) begin
    if (fetch) begin
      column_bits   <= fetch_bits;
      column_offset <= fetch_offset;
      column_last   <= fetch_rest == 8'd0;
      column_any    <= fetch_mask != 8'd0;
      column_slot   <= result_slot[walk_pointer];
      column_first  <= walk_start;
    end
  end

  // ----------------------------------------------------------------
  // Emission
  // ----------------------------------------------------------------

  // One set bit per cycle, lowest pattern first. A column without bits
  // carries only the done marker of an empty or suppressed boundary.
  logic                emit_valid;
  logic [PATTERNS-1:0] emit_bits;
  logic [2:0]          emit_offset;
  logic                emit_last;
  logic                emit_any;
  logic [4:0]          emit_slot;
  logic                emit_held;

  logic [3:0]          fifo_valid;
  straddle_entry_t     fifo_entry [4];

  logic                advance;
  logic [PATTERNS-1:0] below_any;
  logic [PATTERNS-1:0] emit_lowest;
  logic [PATTERNS-1:0] emit_rest;
  logic [5:0]          emit_pattern;
  logic                emit_several;
  logic                column_end;
  logic                push_hit;
  logic                push_done;

  // Room for a hit and a done marker is judged before this cycle's pop,
  // so the merge's pop does not reach the walk. The first push of a
  // boundary waits while two boundaries have their done marker unpopped.
  assign advance      = emit_valid & ~fifo_valid[2] & (~emit_held | ~walk_ahead[1]);
  assign walk_release = advance & emit_held;

  // Lower set bits, as a log-depth prefix OR
  always_comb begin
    logic [PATTERNS-1:0] prefix;
    prefix = emit_bits << 1;
    for (int level = 0; level < 6; level++)
      prefix = prefix | (prefix << (1 << level));
    below_any = prefix;
  end

  assign emit_lowest = emit_bits & ~below_any;
  assign emit_rest   = emit_bits & below_any;

  // Column end, as a log-depth tree that flags two or more set bits
  always_comb begin
    logic [63:0] any;
    logic [63:0] several;
    any     = 64'(emit_bits);
    several = 64'd0;
    for (int level = 0; level < 6; level++) begin
      for (int i = 0; i < (32 >> level); i++) begin
        several[i] = several[2*i] | several[2*i+1] | (any[2*i] & any[2*i+1]);
        any[i]     = any[2*i] | any[2*i+1];
      end
    end
    emit_several = several[0];
  end

  always_comb begin
    emit_pattern = 6'd0;
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      if (emit_lowest[pattern])
        emit_pattern = emit_pattern | 6'(pattern);
    end
  end

  assign column_end   = ~emit_any | ~emit_several;
  assign push_hit     = advance & emit_any;
  assign push_done    = advance & column_end & emit_last;
  assign column_taken = column_valid & (~emit_valid | (advance & column_end));

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      emit_valid <= 1'b0;
      emit_held  <= 1'b0;
    end else if (column_taken) begin
      emit_valid <= 1'b1;
      emit_held  <= column_first;
    end else if (advance) begin
      emit_valid <= ~column_end;
      emit_held  <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (column_taken) begin
      emit_bits   <= column_bits;
      emit_offset <= column_offset;
      emit_last   <= column_last;
      emit_any    <= column_any;
      emit_slot   <= column_slot;
    end else if (advance) begin
      emit_bits <= emit_rest;
    end
  end

  // ----------------------------------------------------------------
  // Frontier
  // ----------------------------------------------------------------

  // A column entering emission is the lowest offset of its boundary not
  // yet pushed, so every hit below it is already in the FIFO.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      frontier_valid  <= 1'b0;
      frontier_slot   <= 5'd0;
      frontier_offset <= 4'd0;
    end else if (column_taken) begin
      frontier_valid  <= 1'b1;
      frontier_slot   <= column_slot;
      frontier_offset <= column_any ? {1'b0, column_offset} : 4'd8;
    end else if (push_done) begin
      frontier_offset <= 4'd8;
    end
  end

  // ----------------------------------------------------------------
  // Straddle FIFO
  // ----------------------------------------------------------------

  // Four entries kept in order from the head, so the merge sees flops.
  // Both outcomes of the pop are formed first and the pop selects last.
  straddle_entry_t hit_entry;
  straddle_entry_t done_entry;
  straddle_entry_t first_push;
  logic            push_any;
  logic            push_two;
  logic [5:0]      stay_flags;
  logic [5:0]      shift_flags;
  logic [3:0]      stay_valid;
  logic [3:0]      shift_valid;
  logic [5:0]      double_flags;
  logic [3:0]      double_valid;
  straddle_entry_t double_next  [4];
  straddle_entry_t double_entry [4];
  straddle_entry_t next_entry  [4];
  straddle_entry_t stay_entry  [4];
  straddle_entry_t shift_entry [4];

  assign hit_entry  = {1'b0, emit_slot, emit_offset, emit_pattern};
  assign done_entry = {1'b1, emit_slot, 3'd0, 6'd0};
  assign first_push = push_hit ? hit_entry : done_entry;
  assign push_any   = push_hit | push_done;
  assign push_two   = push_hit & push_done;

  // Occupancy padded with two full places below the head, so that the
  // first and second free entries are found alike for every entry
  assign stay_flags  = {fifo_valid, 2'b11};
  assign shift_flags = {1'b0, fifo_valid[3:1], 2'b11};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      stay_valid[i] = stay_flags[i+2]
                    | (~stay_flags[i+2] & stay_flags[i+1] & push_any)
                    | (~stay_flags[i+2] & ~stay_flags[i+1] & stay_flags[i] & push_two);
      if (stay_flags[i+2])
        stay_entry[i] = fifo_entry[i];
      else if (stay_flags[i+1])
        stay_entry[i] = first_push;
      else
        stay_entry[i] = done_entry;
    end
  end

  // Entries after a pop. The last one is never selected.
  always_comb begin
    for (int i = 0; i < 3; i++)
      next_entry[i] = fifo_entry[i+1];
    next_entry[3] = done_entry;
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      shift_valid[i] = shift_flags[i+2]
                     | (~shift_flags[i+2] & shift_flags[i+1] & push_any)
                     | (~shift_flags[i+2] & ~shift_flags[i+1] & shift_flags[i] & push_two);
      if (shift_flags[i+2])
        shift_entry[i] = next_entry[i];
      else if (shift_flags[i+1])
        shift_entry[i] = first_push;
      else
        shift_entry[i] = done_entry;
    end
  end

  // Entries after a pop of a hit and the done marker behind it. Pushes
  // come only while entry 2 is empty, so they land behind the survivors.
  assign double_flags = {2'b00, fifo_valid[3:2], 2'b11};

  always_comb begin
    for (int i = 0; i < 2; i++)
      double_next[i] = fifo_entry[i+2];
    double_next[2] = done_entry;
    double_next[3] = done_entry;
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      double_valid[i] = double_flags[i+2]
                      | (~double_flags[i+2] & double_flags[i+1] & push_any)
                      | (~double_flags[i+2] & ~double_flags[i+1] & double_flags[i] & push_two);
      if (double_flags[i+2])
        double_entry[i] = double_next[i];
      else if (double_flags[i+1])
        double_entry[i] = first_push;
      else
        double_entry[i] = done_entry;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n)
      fifo_valid <= 4'd0;
    else if (straddle_pop_done)
      fifo_valid <= double_valid;
    else if (straddle_pop)
      fifo_valid <= shift_valid;
    else
      fifo_valid <= stay_valid;
  end

  always_ff @(posedge clock) begin
    for (int i = 0; i < 4; i++) begin
      if (straddle_pop_done)
        fifo_entry[i] <= double_entry[i];
      else if (straddle_pop)
        fifo_entry[i] <= shift_entry[i];
      else
        fifo_entry[i] <= stay_entry[i];
    end
  end

  // Head entry and the one behind it
  straddle_entry_t head;
  straddle_entry_t second;

  assign head             = fifo_entry[0];
  assign second           = fifo_entry[1];
  assign straddle_valid   = fifo_valid[0];
  assign straddle_done    = head.done;
  assign straddle_slot    = head.slot;
  assign straddle_offset  = head.offset;
  assign straddle_pattern = head.pattern;

  // The merge retires a block on its last straddle hit when the marker
  // stands right behind it.
  assign straddle_next_done = fifo_valid[1] & second.done;

endmodule
