// ----------------------------------------------------------------
// hor_merge.sv    Merge front: channels, ordering decision, hit output
// ----------------------------------------------------------------

module hor_merge (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_enable,

  // Lane delivery registers, lane k channel c in bit 2k+c
  input  logic [31:0]  deliver_valid,
  input  logic [383:0] deliver_record,

  // Credit messages, lane k channel c in bit 2k+c
  output logic [31:0]  credit_valid,
  output logic [31:0]  credit_grant,
  output logic [9:0]   credit_slot,
  output logic [5:0]   credit_amount,

  // Index
  input  logic [5:0]   next_sequence,
  input  logic [127:0] slot_lane,
  input  logic [511:0] slot_length_m1,
  output logic         base_read_next,
  output logic         base_read,
  output logic [4:0]   base_read_slot,
  input  logic [45:0]  base_read_data,
  output logic         block_retire,
  output logic [4:0]   block_retire_slot,

  // Straddle FIFO and walk frontier
  input  logic         straddle_valid,
  input  logic         straddle_done,
  input  logic [4:0]   straddle_slot,
  input  logic [2:0]   straddle_offset,
  input  logic [5:0]   straddle_pattern,
  input  logic         straddle_next_done,
  output logic         straddle_pop,
  output logic         straddle_pop_done,
  input  logic [4:0]   frontier_slot,
  input  logic [3:0]   frontier_offset,
  input  logic         frontier_valid,

  // Hit link
  output logic         hit_valid,
  input  logic         hit_ready,
  output logic [63:0]  hit_data,

  // Events
  output logic         event_hit,
  output logic         event_straddle,
  output logic         event_block,
  output logic         event_offset_error
);

  // Staging FIFO of each channel: a head register and four entries behind it
  localparam int STAGING_DEPTH = 5;

  logic        output_full;
  logic        add_valid;
  logic        decision_valid;
  logic        add_advance;
  logic        decision_advance;
  logic [5:0]  current_sequence;
  logic [1:0]  pop;
  logic [1:0]  head_valid;
  logic [23:0] head_record [2];
  logic [41:0] block_base       [4];
  logic [26:0] block_upper_plus [4];
  logic [15:0] block_length_m1  [4];

  // ------------------------------------------------------------
  // Delivery channels
  // ------------------------------------------------------------

  for (genvar c = 0; c < 2; c++) begin : g_channel
    logic [5:0]  fill_sequence;
    logic        fill_granted;
    logic [15:0] lane_select;
    logic [15:0] grant_select;
    logic [15:0] lane_valid;
    logic [15:0] lane_end;
    logic        in_valid;
    logic [23:0] in_record;
    logic        in_end;
    logic [5:0]  unaccepted;
    logic [5:0]  next_fill;
    logic [5:0]  next_unaccepted;
    logic        grant;
    logic        early_grant;
    logic        any_grant;
    logic [3:0]  grant_lane;
    logic [3:0]  fill_lane;
    logic [3:0]  next_lane;
    logic [2:0]  staged;
    logic [2:0]  free_after_pop;
    logic [23:0] memory [4];
    logic [1:0]  write_index;
    logic [1:0]  read_index;
    logic [2:0]  memory_count;
    logic        head_load;
    logic        memory_consume;
    logic        memory_push;
    logic        staging_clock;
    logic        head_present;
    logic [23:0] head_value;
    logic [15:0] message_valid;
    logic [15:0] message_grant;
    logic [4:0]  message_slot;
    logic [2:0]  message_amount;

    // Registered 16:1 select
    always_comb begin
      in_record = 24'd0;
      for (int k = 0; k < 16; k++) begin
        lane_valid[k] = deliver_valid[2 * k + c];
        lane_end[k]   = deliver_record[24 * k + 22];
        in_record     = in_record | (deliver_record[24 * k +: 24] & {24{lane_select[k]}});
      end
    end

    assign in_valid = |(lane_valid & lane_select);
    assign in_end   = |(lane_valid & lane_end & lane_select);

    // Block fill_sequence is accepted when it lies below next_sequence
    assign unaccepted   = next_sequence - fill_sequence - 6'd1;
    assign grant        = ~fill_granted & ~unaccepted[5];
    assign fill_lane    = slot_lane[4 * fill_sequence[4:0] +: 4];

    // The block two ahead is granted in the cycle in which the end record
    // enters, which saves one edge on the refill of the channel.
    assign next_fill       = fill_sequence + 6'd2;
    assign next_unaccepted = next_sequence - next_fill - 6'd1;
    assign early_grant     = in_end & ~next_unaccepted[5];
    assign next_lane       = slot_lane[4 * next_fill[4:0] +: 4];

    assign any_grant    = grant | early_grant;
    assign grant_lane   = in_end ? next_lane : fill_lane;
    assign grant_select = 16'd1 << grant_lane;

    // The end record arriving in this cycle takes one of the free entries
    assign staged         = {2'd0, head_present} + memory_count;
    assign free_after_pop = 3'(STAGING_DEPTH) - staged + {2'd0, pop[c]} - {2'd0, in_end};

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        fill_sequence <= 6'(c);
        fill_granted  <= 1'b0;
      end else if (in_end) begin
        fill_sequence <= next_fill;
        fill_granted  <= early_grant;
      end else if (grant) begin
        fill_granted <= 1'b1;
      end
    end

    // The lane select is held one-hot, so that no 4-bit index fans out
    // across the select. It drives in_valid, so it is reset to keep it known.
    always_ff @(posedge clock) begin
      if (!reset_n) begin
        lane_select <= 16'd0;
      end else if (any_grant) begin
        lane_select <= grant_select;
      end
    end

    // Credit message, a grant of the free entries or a credit for one pop.
    // Valid and grant are held one bit for each lane, so that the lanes'
    // delivery, which a grant reaches in its cycle of arrival, sees no
    // broadcast and no lane compare. A credit goes to the lane granted last.
    always_ff @(posedge clock) begin
      if (!reset_n) begin
        message_valid <= 16'd0;
        message_grant <= 16'd0;
      end else if (any_grant) begin
        message_valid <= grant_select;
        message_grant <= grant_select;
      end else begin
        message_valid <= (fill_granted & pop[c] & ~in_end) ? lane_select : 16'd0;
        message_grant <= 16'd0;
      end
    end

    always_ff @(posedge clock) begin
      message_slot   <= in_end ? next_fill[4:0] : fill_sequence[4:0];
      message_amount <= any_grant ? free_after_pop : 3'd1;
    end

    for (genvar k = 0; k < 16; k++) begin : g_credit
      assign credit_valid[2*k + c] = message_valid[k];
      assign credit_grant[2*k + c] = message_grant[k];
    end
    assign credit_slot[5*c +: 5]   = message_slot;
    assign credit_amount[3*c +: 3] = message_amount;

    // Staging FIFO. A record is also written to the memory while the head
    // is occupied, so that the pop reaches only the head and the pointers.
    assign head_load      = ~head_present | pop[c];
    assign memory_push    = in_valid & (head_present | (memory_count != 3'd0));
    assign memory_consume = head_load & ((memory_count != 3'd0) | memory_push);

    hor_clock_gate u_staging_gate (
      .clock       (clock),
      .enable      (in_valid | pop[c] | ~reset_n),
      .test_enable (scan_enable),
      .gated_clock (staging_clock)
    );

    always_ff @(posedge staging_clock) begin
      if (head_load) begin
        head_value <= (memory_count != 3'd0) ? memory[read_index] : in_record;
      end
      if (memory_push) begin
        memory[write_index] <= in_record;
      end
    end

    assign head_valid[c]  = head_present;
    assign head_record[c] = head_value;

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        head_present <= 1'b0;
        write_index  <= 2'd0;
        read_index   <= 2'd0;
        memory_count <= 3'd0;
      end else begin
        if (head_load) begin
          head_present <= (memory_count != 3'd0) | in_valid;
        end
        write_index  <= write_index + {1'b0, memory_push};
        read_index   <= read_index + {1'b0, memory_consume};
        memory_count <= memory_count + {2'd0, memory_push} - {2'd0, memory_consume};
      end
    end
  end

  // ------------------------------------------------------------
  // Ordering decision
  // ------------------------------------------------------------

  logic        channel;
  logic [4:0]  slot;
  logic        end_taken;
  logic [3:0]  base_loaded;
  logic [23:0] head;
  logic        record_present;
  logic [15:0] record_offset;
  logic        record_end;
  logic        record_empty;
  logic        record_low;
  logic        straddle_mine;
  logic        straddle_hit;
  logic        straddle_end;
  logic        straddle_last;
  logic        straddle_first;
  logic        frontier_passed;
  logic        go;
  logic        take_straddle;
  logic        take_record;
  logic        retire_marker;
  logic        retire_last;
  logic        retire;

  // Current block and its channel head
  assign channel = current_sequence[0];
  assign slot    = current_sequence[4:0];
  assign head    = head_record[channel];

  assign record_present = head_valid[channel] & ~end_taken;
  assign record_offset  = head[15:0];
  assign record_end     = head[22];
  assign record_empty   = head[23];
  assign record_low     = record_offset[15:3] == 13'd0;

  // Straddle head of the current block
  assign straddle_mine  = straddle_valid & (straddle_slot == slot);
  assign straddle_hit   = straddle_mine & ~straddle_done;
  assign straddle_end   = straddle_mine & straddle_done;
  assign straddle_last  = straddle_hit & straddle_next_done;
  assign straddle_first = ~record_low | (straddle_offset <= record_offset[2:0]);

  // Straddle hits lie in the first eight bytes, so the walk frontier is
  // compared with the record offset clipped to seven.
  assign frontier_passed = frontier_valid & (frontier_slot == slot)
                         & (record_low ? (frontier_offset > {1'b0, record_offset[2:0]}) : frontier_offset[3]);

  // A stage behind the full skid register still loads while it is empty,
  // so no bubble is held in the pipeline while hit_ready is low.
  assign add_advance      = ~output_full | ~add_valid;
  assign decision_advance = add_advance | ~decision_valid;

  // Decision
  assign go = decision_advance & base_loaded[current_sequence[1:0]];

  // An empty-block record waits behind every straddle hit of its block,
  // and goes with the last one.
  assign take_straddle = go & straddle_hit & (end_taken | (record_present & (record_empty | straddle_first)));
  assign take_record   = go & record_present
                       & (straddle_end | (record_empty & straddle_last)
                          | (~record_empty & (straddle_hit ? ~straddle_first : frontier_passed)));

  // The done marker lies right behind the last straddle hit, so taking
  // that hit after the end record also pops the marker and swaps.
  assign retire_marker = go & straddle_end & (end_taken | (record_present & record_end));
  assign retire_last   = go & straddle_last & (end_taken | (record_present & record_empty));
  assign retire        = retire_marker | retire_last;

  // Pops
  assign pop[0]            = take_record & ~channel;
  assign pop[1]            = take_record & channel;
  assign straddle_pop      = take_straddle | retire_marker;
  assign straddle_pop_done = retire_last;

  // Retirement and channel swap
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      current_sequence <= 6'd0;
      end_taken        <= 1'b0;
    end else if (retire) begin
      current_sequence <= current_sequence + 6'd1;
      end_taken        <= 1'b0;
    end else if (take_record && record_end) begin
      end_taken <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      block_retire      <= 1'b0;
      block_retire_slot <= 5'd0;
    end else begin
      block_retire      <= retire;
      block_retire_slot <= slot;
    end
  end

  assign event_block = block_retire;

  // Decision register. It copies the base and length of the block, so that
  // the add stage needs no select and an entry may reload after the swap.
  logic        decision_straddle;
  logic [4:0]  decision_slot;
  logic [15:0] decision_offset;
  logic [5:0]  decision_pattern;
  logic [41:0] decision_base;
  logic [26:0] decision_upper_plus;
  logic [15:0] decision_length_m1;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      decision_valid <= 1'b0;
    end else if (decision_advance) begin
      decision_valid <= take_straddle | (take_record & ~record_empty);
    end
  end

  always_ff @(posedge clock) begin
    if (decision_advance) begin
      decision_straddle   <= take_straddle;
      decision_slot       <= slot;
      decision_offset     <= take_straddle ? {13'd0, straddle_offset} : record_offset;
      decision_pattern    <= take_straddle ? straddle_pattern : head[21:16];
      decision_base       <= block_base[current_sequence[1:0]];
      decision_upper_plus <= block_upper_plus[current_sequence[1:0]];
      decision_length_m1  <= block_length_m1[current_sequence[1:0]];
    end
  end

  // ------------------------------------------------------------
  // Base offsets, read ahead for the next four blocks
  // ------------------------------------------------------------

  // Entry e holds the block among the current one and the three after it
  // whose sequence number ends in e.
  logic        base_arrive;
  logic        base_settle;
  logic [1:0]  base_read_entry;
  logic [5:0]  blocks_accepted;
  logic [3:0]  candidate;
  logic [1:0]  target_step;
  logic [5:0]  target_sequence;
  logic [1:0]  target_entry;
  logic        target_ready;

  assign blocks_accepted = next_sequence - current_sequence;

  for (genvar i = 0; i < 4; i++) begin : g_candidate
    assign candidate[i] = ~base_loaded[current_sequence[1:0] + 2'(i)] & (blocks_accepted > 6'(i));
  end

  assign target_step     = candidate[0] ? 2'd0 : candidate[1] ? 2'd1 : candidate[2] ? 2'd2 : 2'd3;
  assign target_sequence = current_sequence + {4'd0, target_step};
  assign target_entry    = target_sequence[1:0];

  assign target_ready = (|candidate) & ~base_read & ~base_arrive & ~base_settle;

  assign base_read_next = target_ready;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      base_read   <= 1'b0;
      base_arrive <= 1'b0;
      base_settle <= 1'b0;
    end else begin
      base_read   <= target_ready;
      base_arrive <= base_read;
      base_settle <= base_arrive;
    end
  end

  always_ff @(posedge clock) begin
    if (target_ready) begin
      base_read_slot  <= target_sequence[4:0];
      base_read_entry <= target_entry;
    end
  end

  always_ff @(posedge clock) begin
    for (int e = 0; e < 4; e++) begin
      if (!reset_n) begin
        base_loaded[e] <= 1'b0;
      end else if (base_settle && base_read_entry == 2'(e)) begin
        base_loaded[e] <= 1'b1;
      end else if (retire && current_sequence[1:0] == 2'(e)) begin
        base_loaded[e] <= 1'b0;
      end
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_base
    logic        base_clock;
    logic [41:0] base_value;
    logic [15:0] length_value;
    logic [26:0] upper_plus;

    hor_clock_gate u_base_gate (
      .clock       (clock),
      .enable      ((base_arrive & (base_read_entry == 2'(e))) | ~reset_n),
      .test_enable (scan_enable),
      .gated_clock (base_clock)
    );

    always_ff @(posedge base_clock) begin
      base_value   <= base_read_data[41:0];
      length_value <= slot_length_m1[16 * base_read_slot +: 16];
    end

    // Upper half plus one, for the carry select of the base add
    always_ff @(posedge clock) begin
      if (base_settle && base_read_entry == 2'(e)) begin
        upper_plus <= {1'b0, base_value[41:16]} + 27'd1;
      end
    end

    assign block_base[e]       = base_value;
    assign block_length_m1[e]  = length_value;
    assign block_upper_plus[e] = upper_plus;
  end

  // ------------------------------------------------------------
  // Offset check and base add
  // ------------------------------------------------------------

  logic [63:0] add_data;
  logic        drop;
  logic [16:0] low_sum;
  logic [26:0] upper_sum;
  logic [47:0] file_offset;

  assign drop        = decision_offset > decision_length_m1;
  assign low_sum     = {1'b0, decision_base[15:0]} + {1'b0, decision_offset};
  assign upper_sum   = low_sum[16] ? decision_upper_plus : {1'b0, decision_base[41:16]};
  assign file_offset = {5'd0, upper_sum, low_sum[15:0]};

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      add_valid          <= 1'b0;
      event_offset_error <= 1'b0;
    end else begin
      event_offset_error <= add_advance & decision_valid & drop;
      if (add_advance) begin
        add_valid <= decision_valid & ~drop;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (add_advance) begin
      add_data <= {4'd0, decision_slot, decision_straddle, decision_pattern, file_offset};
    end
  end

  // ------------------------------------------------------------
  // Output skid register
  // ------------------------------------------------------------

  // hit_ready drives only these enables and the hit event. The pipeline
  // behind stalls on the registered full flag, so the pin goes no further.
  logic        output_valid;
  logic [63:0] output_data;
  logic [63:0] spare_data;
  logic        fire;
  logic        incoming;

  assign fire     = output_valid & hit_ready;
  assign incoming = ~output_full & add_valid;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      output_valid <= 1'b0;
      output_full  <= 1'b0;
    end else begin
      output_valid <= incoming | output_full | (output_valid & ~hit_ready);
      output_full  <= (output_full | (incoming & output_valid)) & ~hit_ready;
    end
  end

  always_ff @(posedge clock) begin
    if (output_full && fire) begin
      output_data <= spare_data;
    end else if (incoming && (!output_valid || fire)) begin
      output_data <= add_data;
    end
    if (incoming && output_valid && !fire) begin
      spare_data <= add_data;
    end
  end

  assign hit_valid = output_valid;
  assign hit_data  = output_data;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      event_hit      <= 1'b0;
      event_straddle <= 1'b0;
    end else begin
      event_hit      <= fire;
      event_straddle <= fire & output_data[54];
    end
  end

endmodule
