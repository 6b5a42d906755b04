// ----------------------------------------------------------------
// hor_index.sv    Block descriptors, base offsets and slot grant
// ----------------------------------------------------------------

module hor_index (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_enable,

  // Descriptor link
  input  logic         desc_valid,
  input  logic [63:0]  desc_data,
  output logic         desc_ready,

  // Slot table
  output logic [31:0]  slot_granted,
  output logic [31:0]  slot_first,
  output logic [511:0] slot_length_m1,
  output logic [127:0] slot_lane,
  output logic [5:0]   next_sequence,

  // Slot release
  input  logic [127:0] part_present,
  input  logic         p_consumed,
  input  logic [4:0]   p_consumed_slot,
  input  logic         s_consumed,
  input  logic [4:0]   s_consumed_slot,
  input  logic         block_retire,
  input  logic [4:0]   block_retire_slot,
  output logic         slot_release,
  output logic [4:0]   slot_release_slot,
  output logic         event_short,

  // Base read port
  input  logic         base_read_next,
  input  logic         base_read,
  input  logic [4:0]   base_read_slot,
  output logic [45:0]  base_read_data
);

  // ------------------------------------------------------------
  // Port register
  // ------------------------------------------------------------

  logic        ready;
  logic        port_load;
  logic        port_clock;
  logic        port_valid;
  logic [41:0] port_file_offset;
  logic        port_first;
  logic [3:0]  port_lane;
  logic [15:0] port_length_m1;
  logic        take_descriptor;

  assign port_load  = desc_valid & ready;
  assign desc_ready = ready;

  hor_clock_gate u_port_gate (
    .clock       (clock),
    .enable      (port_load | ~reset_n),
    .test_enable (scan_enable),
    .gated_clock (port_clock)
  );

  always_ff @(posedge port_clock) begin
    port_file_offset <= desc_data[63:22];
    port_first       <= desc_data[20];
    port_lane        <= desc_data[19:16];
    port_length_m1   <= desc_data[15:0];
  end

  // SRAM reads take priority, so a descriptor waits here while one is under way
  assign take_descriptor = port_valid & ~base_read;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= port_load | (port_valid & ~take_descriptor);
    end
  end

  // ------------------------------------------------------------
  // Running base
  // ------------------------------------------------------------

  logic        first_pending;
  logic        first_effective;
  logic [41:0] running_base;
  logic [41:0] block_base;
  logic [16:0] low_sum;
  logic        previous_short;
  logic        table_clock;

  // The keep attribute holds the incrementer apart from the low carry, so
  // that synthesis does not chain the two into one 42-bit ripple.
  (* keep *) logic [25:0] upper_plus;

  assign first_effective = port_first | first_pending;
  assign block_base      = first_effective ? port_file_offset : running_base;

  hor_clock_gate u_table_gate (
    .clock       (clock),
    .enable      (take_descriptor | ~reset_n),
    .test_enable (scan_enable),
    .gated_clock (table_clock)
  );

  // Carry select of the upper bits
  assign low_sum    = {1'b0, block_base[15:0]} + {1'b0, port_length_m1} + 17'd1;
  assign upper_plus = block_base[41:16] + 26'd1;

  always_ff @(posedge table_clock) begin
    running_base <= {low_sum[16] ? upper_plus : block_base[41:16], low_sum[15:0]};
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      first_pending  <= 1'b1;
      previous_short <= 1'b0;
      event_short    <= 1'b0;
    end else begin
      event_short <= take_descriptor & ~first_effective & previous_short;
      if (take_descriptor) begin
        first_pending  <= 1'b0;
        previous_short <= port_length_m1 < 16'd7;
      end
    end
  end

  // ------------------------------------------------------------
  // Base SRAM
  // ------------------------------------------------------------

  // Clock gate enable from registers, equal to the chip enable
  hor_ram_32x46 u_ram (
    .clock        (clock),
    .scan_enable  (scan_enable),
    .clock_enable (base_read | port_valid),
    .chip_enable  (base_read | take_descriptor),
    .write_enable (take_descriptor),
    .address      (base_read ? base_read_slot : next_sequence[4:0]),
    .write_data   ({port_lane, block_base}),
    .read_data    (base_read_data)
  );

  // ------------------------------------------------------------
  // Slot table
  // ------------------------------------------------------------

  logic [5:0]  release_sequence;
  logic [4:0]  release_slot;
  logic        release_now;
  logic [31:0] retired;
  logic [31:0] p_done;
  logic [31:0] s_done;

  always_ff @(posedge table_clock) begin
    for (int s = 0; s < 32; s++) begin
      if (take_descriptor && next_sequence[4:0] == 5'(s)) begin
        slot_first[s]              <= first_effective;
        slot_length_m1[16*s +: 16] <= port_length_m1;
        slot_lane[4*s +: 4]        <= port_lane;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      next_sequence <= 6'd0;
    end else begin
      next_sequence <= next_sequence + {5'd0, take_descriptor};
    end
  end

  // Blocks are released in sequence order
  assign release_slot = release_sequence[4:0];
  assign release_now  = slot_granted[release_slot] & retired[release_slot]
                      & p_done[release_slot] & s_done[release_slot]
                      & (&part_present[4*release_slot +: 4]);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      release_sequence  <= 6'd0;
      slot_release      <= 1'b0;
      slot_release_slot <= 5'd0;
    end else begin
      release_sequence  <= release_sequence + {5'd0, release_now};
      slot_release      <= release_now;
      slot_release_slot <= release_slot;
    end
  end

  always_ff @(posedge clock) begin
    for (int s = 0; s < 32; s++) begin
      if (!reset_n) begin
        slot_granted[s] <= 1'b0;
        retired[s]      <= 1'b0;
        p_done[s]       <= 1'b0;
        s_done[s]       <= 1'b0;
      end else if (release_now && release_slot == 5'(s)) begin
        slot_granted[s] <= 1'b0;
        retired[s]      <= 1'b0;
        p_done[s]       <= 1'b0;
        s_done[s]       <= 1'b0;
      end else begin
        if (take_descriptor && next_sequence[4:0] == 5'(s)) begin
          slot_granted[s] <= 1'b1;
        end
        if (block_retire && block_retire_slot == 5'(s)) begin
          retired[s] <= 1'b1;
        end
        if (p_consumed && p_consumed_slot == 5'(s)) begin
          p_done[s] <= 1'b1;
        end
        if (s_consumed && s_consumed_slot == 5'(s)) begin
          s_done[s] <= 1'b1;
        end
      end
    end
  end

  // ------------------------------------------------------------
  // Descriptor ready
  // ------------------------------------------------------------

  // Ready assumes a descriptor is taken whenever ready is high, because the
  // valid pin must not reach this flop. A descriptor held in the port
  // register drains unless the merge front reads the SRAM in that cycle,
  // which base_read_next announces a cycle ahead.
  logic       port_busy_next;
  logic [5:0] blocks_held;

  assign port_busy_next = ready | (port_valid & ~take_descriptor);
  assign blocks_held    = next_sequence + {5'd0, take_descriptor} + {5'd0, port_busy_next}
                        - release_sequence - {5'd0, release_now};

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ready <= 1'b0;
    end else begin
      ready <= ~blocks_held[5] & ~(port_busy_next & base_read_next);
    end
  end

endmodule
