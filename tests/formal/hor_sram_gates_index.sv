// ----------------------------------------------------------------
// hor_sram_gates_index.sv    Base offset SRAM clock gate
// ----------------------------------------------------------------

// The kit's gate model stays in place, so the checks read the macro's
// own clock pin. The core clock toggles at every solver step, and a
// cycle is a low step followed by the step of its rising edge. The gate
// passes an edge only when ENA | SE was held while the clock was low, so
// the conditions of a cycle are taken in its low step, as the flip-flops
// take their inputs, and the pin is read in the step of the edge.

module hor_sram_gates_index (
  input  logic         reset_n,
  input  logic         scan_enable,
  input  logic         desc_valid,
  input  logic [63:0]  desc_data,
  input  logic [127:0] part_present,
  input  logic         p_consumed,
  input  logic [4:0]   p_consumed_slot,
  input  logic         s_consumed,
  input  logic [4:0]   s_consumed_slot,
  input  logic         block_retire,
  input  logic [4:0]   block_retire_slot,
  input  logic         base_read_next,
  input  logic         base_read,
  input  logic [4:0]   base_read_slot
);

  // ----------------------------------------------------------------
  // Clock and reset
  // ----------------------------------------------------------------

  (* gclk *) logic global_clock;

  logic clock      = 1'b0;
  logic reset_done = 1'b0;

  always_ff @(posedge global_clock) begin
    clock <= ~clock;
    if (clock)
      reset_done <= 1'b1;
  end

  // Reset is held through the first edge
  always_comb begin
    if (!reset_done)
      from_reset: assume (!reset_n);
  end

  logic         desc_ready;
  logic [31:0]  slot_granted;
  logic [31:0]  slot_first;
  logic [511:0] slot_length_m1;
  logic [127:0] slot_lane;
  logic [5:0]   next_sequence;
  logic         slot_release;
  logic [4:0]   slot_release_slot;
  logic         event_short;
  logic [45:0]  base_read_data;

  hor_index u_index (
    .clock             (clock),
    .reset_n           (reset_n),
    .scan_enable       (scan_enable),
    .desc_valid        (desc_valid),
    .desc_data         (desc_data),
    .desc_ready        (desc_ready),
    .slot_granted      (slot_granted),
    .slot_first        (slot_first),
    .slot_length_m1    (slot_length_m1),
    .slot_lane         (slot_lane),
    .next_sequence     (next_sequence),
    .part_present      (part_present),
    .p_consumed        (p_consumed),
    .p_consumed_slot   (p_consumed_slot),
    .s_consumed        (s_consumed),
    .s_consumed_slot   (s_consumed_slot),
    .block_retire      (block_retire),
    .block_retire_slot (block_retire_slot),
    .slot_release      (slot_release),
    .slot_release_slot (slot_release_slot),
    .event_short       (event_short),
    .base_read_next    (base_read_next),
    .base_read         (base_read),
    .base_read_slot    (base_read_slot),
    .base_read_data    (base_read_data)
  );

  // ----------------------------------------------------------------
  // Macro pins
  // ----------------------------------------------------------------

  logic pin;
  logic access;
  logic write;

  assign pin    = u_index.u_ram.u_macro.clk;
  assign access = u_index.u_ram.u_macro.ce_in;
  assign write  = access & u_index.u_ram.u_macro.we_in;

  // ----------------------------------------------------------------
  // Descriptors seen at the pins
  // ----------------------------------------------------------------

  // A descriptor waits in the port register from its transfer to its write
  logic descriptor_waiting;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      descriptor_waiting <= 1'b0;
    end else begin
      descriptor_waiting <= (desc_valid & desc_ready) | (descriptor_waiting & ~write);
    end
  end

  // The SRAM is used for a base read or a waiting descriptor
  logic allowed;

  assign allowed = base_read | descriptor_waiting;

  // ----------------------------------------------------------------
  // Values of the low step
  // ----------------------------------------------------------------

  logic clock_before   = 1'b0;
  logic shift_before   = 1'b0;
  logic pin_before     = 1'b0;
  logic allowed_before = 1'b0;
  logic access_before  = 1'b0;
  logic write_before   = 1'b0;

  always_ff @(posedge global_clock) begin
    clock_before   <= clock;
    shift_before   <= scan_enable;
    pin_before     <= pin;
    allowed_before <= allowed;
    access_before  <= access;
    write_before   <= write;
  end

  logic clock_rise;
  logic pulse;

  assign clock_rise = clock & ~clock_before;
  assign pulse      = pin & ~pin_before;

  // ----------------------------------------------------------------
  // Gate checks
  // ----------------------------------------------------------------

  always_comb begin
    if (reset_done) begin
      if (pulse && !shift_before)
        clock_only_when_used: assert (allowed_before);
      if (clock_rise && shift_before)
        clock_in_shift: assert (pulse);
      if (clock_rise && access_before)
        access_clocked: assert (pulse);
    end
  end

  // The SRAM is read and written outside shift
  always_comb begin
    if (reset_done && clock_rise && !shift_before) begin
      read: cover (access_before && !write_before && pulse);
      written: cover (write_before && pulse);
    end
  end

endmodule

// ----------------------------------------------------------------
// Base offset macro without storage
// ----------------------------------------------------------------

// Read data is left free, which covers every content of the SRAM.
module fakeram_32x46 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [4:0]  addr_in,
  input  wire [45:0] wd_in,
  output wire [45:0] rd_out
);

endmodule
