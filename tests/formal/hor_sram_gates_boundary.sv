// ----------------------------------------------------------------
// hor_sram_gates_boundary.sv    Boundary vector SRAM clock gates
// ----------------------------------------------------------------

// The kit's gate model stays in place, so the checks read the macros'
// own clock pins. The core clock toggles at every solver step, and a
// cycle is a low step followed by the step of its rising edge. The gate
// passes an edge only when ENA | SE was held while the clock was low, so
// the conditions of a cycle are taken in its low step, as the flip-flops
// take their inputs, and the pin is read in the step of the edge.

module hor_sram_gates_boundary (
  input  logic         reset_n,
  input  logic         scan_enable,
  input  logic         bnd_valid,
  input  logic [255:0] bnd_data,
  input  logic [4:0]   bnd_slot,
  input  logic [1:0]   bnd_part,
  input  logic         slot_release,
  input  logic [4:0]   slot_release_slot,
  input  logic         low_read_request,
  input  logic [5:0]   low_read_address,
  input  logic         high_read_request,
  input  logic [5:0]   high_read_address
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

  logic         bnd_ready;
  logic [127:0] part_present;
  logic         low_read_grant;
  logic [255:0] low_read_data;
  logic         high_read_grant;
  logic [255:0] high_read_data;

  hor_boundary u_boundary (
    .clock             (clock),
    .reset_n           (reset_n),
    .scan_enable       (scan_enable),
    .bnd_valid         (bnd_valid),
    .bnd_ready         (bnd_ready),
    .bnd_data          (bnd_data),
    .bnd_slot          (bnd_slot),
    .bnd_part          (bnd_part),
    .slot_release      (slot_release),
    .slot_release_slot (slot_release_slot),
    .part_present      (part_present),
    .low_read_request  (low_read_request),
    .low_read_address  (low_read_address),
    .low_read_grant    (low_read_grant),
    .low_read_data     (low_read_data),
    .high_read_request (high_read_request),
    .high_read_address (high_read_address),
    .high_read_grant   (high_read_grant),
    .high_read_data    (high_read_data)
  );

  // ----------------------------------------------------------------
  // Macro pins
  // ----------------------------------------------------------------

  logic low_pin;
  logic high_pin;
  logic low_access;
  logic high_access;
  logic low_write;
  logic high_write;

  assign low_pin     = u_boundary.u_low_ram.u_macro.clk;
  assign high_pin    = u_boundary.u_high_ram.u_macro.clk;
  assign low_access  = u_boundary.u_low_ram.u_macro.ce_in;
  assign high_access = u_boundary.u_high_ram.u_macro.ce_in;
  assign low_write   = low_access & u_boundary.u_low_ram.u_macro.we_in;
  assign high_write  = high_access & u_boundary.u_high_ram.u_macro.we_in;

  // ----------------------------------------------------------------
  // Beats seen at the pins
  // ----------------------------------------------------------------

  // The low SRAM holds parts 0 and 2, the high SRAM parts 1 and 3. A
  // beat stays in the write queue from its transfer to its write.
  logic       beat_taken;
  logic       low_beat;
  logic       high_beat;
  logic [1:0] low_beats_queued;
  logic [1:0] high_beats_queued;

  assign beat_taken = bnd_valid & bnd_ready;
  assign low_beat   = beat_taken & ((bnd_part == 2'd0) | (bnd_part == 2'd2));
  assign high_beat  = beat_taken & ((bnd_part == 2'd1) | (bnd_part == 2'd3));

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      low_beats_queued  <= 2'd0;
      high_beats_queued <= 2'd0;
    end else begin
      low_beats_queued  <= low_beats_queued + 2'(low_beat) - 2'(low_write);
      high_beats_queued <= high_beats_queued + 2'(high_beat) - 2'(high_write);
    end
  end

  // ----------------------------------------------------------------
  // Cycles in which each SRAM may be used
  // ----------------------------------------------------------------

  // A vector SRAM is used for a read request or a queued beat for it
  logic low_allowed;
  logic high_allowed;

  assign low_allowed  = low_read_request | (low_beats_queued != 2'd0);
  assign high_allowed = high_read_request | (high_beats_queued != 2'd0);

  // ----------------------------------------------------------------
  // Values of the low step
  // ----------------------------------------------------------------

  logic clock_before        = 1'b0;
  logic shift_before        = 1'b0;
  logic low_pin_before      = 1'b0;
  logic high_pin_before     = 1'b0;
  logic low_allowed_before  = 1'b0;
  logic high_allowed_before = 1'b0;
  logic low_access_before   = 1'b0;
  logic high_access_before  = 1'b0;
  logic low_write_before    = 1'b0;
  logic high_write_before   = 1'b0;

  always_ff @(posedge global_clock) begin
    clock_before        <= clock;
    shift_before        <= scan_enable;
    low_pin_before      <= low_pin;
    high_pin_before     <= high_pin;
    low_allowed_before  <= low_allowed;
    high_allowed_before <= high_allowed;
    low_access_before   <= low_access;
    high_access_before  <= high_access;
    low_write_before    <= low_write;
    high_write_before   <= high_write;
  end

  logic clock_rise;
  logic low_pulse;
  logic high_pulse;

  assign clock_rise = clock & ~clock_before;
  assign low_pulse  = low_pin & ~low_pin_before;
  assign high_pulse = high_pin & ~high_pin_before;

  // ----------------------------------------------------------------
  // Gate checks
  // ----------------------------------------------------------------

  always_comb begin
    if (reset_done) begin
      if (low_pulse && !shift_before)
        low_clock_only_when_used: assert (low_allowed_before);
      if (high_pulse && !shift_before)
        high_clock_only_when_used: assert (high_allowed_before);
      if (clock_rise && shift_before) begin
        low_clock_in_shift: assert (low_pulse);
        high_clock_in_shift: assert (high_pulse);
      end
      if (clock_rise && low_access_before)
        low_access_clocked: assert (low_pulse);
      if (clock_rise && high_access_before)
        high_access_clocked: assert (high_pulse);
    end
  end

  // Each SRAM is read and written outside shift
  always_comb begin
    if (reset_done && clock_rise && !shift_before) begin
      low_read: cover (low_access_before && !low_write_before && low_pulse);
      low_written: cover (low_write_before && low_pulse);
      high_read: cover (high_access_before && !high_write_before && high_pulse);
      high_written: cover (high_write_before && high_pulse);
    end
  end

endmodule

// ----------------------------------------------------------------
// Vector macro without storage
// ----------------------------------------------------------------

// Read data is left free, which covers every content of the SRAM.
module fakeram7_64x256 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [5:0]   addr_in,
  input  wire [255:0] wd_in,
  output wire [255:0] rd_out
);

endmodule
