// ----------------------------------------------------------------
// hor_gate_mutants.sv    Lane against a read clock gate mutant
// ----------------------------------------------------------------

// The mutant widens the enable of the lane's SRAM read clock gate and
// changes nothing else. Every lane of hor is this one module, and hor
// reads no lane signal other than the lane's ports, so a lane whose ports
// equal the original's leaves the ports of hor unchanged as well.
//
// The core clock toggles at every solver step, and a cycle is a low step
// followed by the step of its rising edge. Inputs are taken in the low
// step, as the flip-flops and the macro take them.

module hor_gate_mutants (
  input  logic        reset_n,
  input  logic        scan_enable,
  input  logic        rec_valid,
  input  logic [63:0] rec_data,
  input  logic [1:0]  credit_valid,
  input  logic [1:0]  credit_grant,
  input  logic [9:0]  credit_slot,
  input  logic [5:0]  credit_amount
);

  // ----------------------------------------------------------------
  // Clock and reset
  // ----------------------------------------------------------------

  (* gclk *) logic global_clock;

  logic clock      = 1'b0;
  logic started    = 1'b0;
  logic reset_done = 1'b0;

  always_ff @(posedge global_clock) begin
    clock   <= ~clock;
    started <= 1'b1;
    if (clock)
      reset_done <= 1'b1;
  end

  // Reset is held through the first edge and free afterwards
  always_comb begin
    if (!reset_done)
      from_reset: assume (!reset_n);
  end

  // ----------------------------------------------------------------
  // Original and mutant
  // ----------------------------------------------------------------

  logic        original_rec_ready;
  logic        original_rec_accepted;
  logic [1:0]  original_deliver_valid;
  logic [23:0] original_deliver_record;
  logic        mutant_rec_ready;
  logic        mutant_rec_accepted;
  logic [1:0]  mutant_deliver_valid;
  logic [23:0] mutant_deliver_record;

  hor_lane u_original (
    .clock          (clock),
    .reset_n        (reset_n),
    .scan_enable    (scan_enable),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .rec_ready      (original_rec_ready),
    .rec_accepted   (original_rec_accepted),
    .credit_valid   (credit_valid),
    .credit_grant   (credit_grant),
    .credit_slot    (credit_slot),
    .credit_amount  (credit_amount),
    .deliver_valid  (original_deliver_valid),
    .deliver_record (original_deliver_record)
  );

  hor_lane_mutant u_mutant (
    .clock          (clock),
    .reset_n        (reset_n),
    .scan_enable    (scan_enable),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .rec_ready      (mutant_rec_ready),
    .rec_accepted   (mutant_rec_accepted),
    .credit_valid   (credit_valid),
    .credit_grant   (credit_grant),
    .credit_slot    (credit_slot),
    .credit_amount  (credit_amount),
    .deliver_valid  (mutant_deliver_valid),
    .deliver_record (mutant_deliver_record)
  );

  // Both copies power up in one state, which is otherwise free. The
  // delivery record is a port that reset leaves alone, so two different
  // power-up states would differ at the ports from the start.
  always_comb begin
    if (!started) begin
      power_up_port: assume (u_mutant.port_record == u_original.port_record
                             && u_mutant.port_valid == u_original.port_valid
                             && u_mutant.ready == u_original.ready);
      power_up_buffer: assume (u_mutant.write_pointer == u_original.write_pointer
                               && u_mutant.read_pointer == u_original.read_pointer
                               && u_mutant.buffer_count == u_original.buffer_count
                               && u_mutant.buffer_nonempty == u_original.buffer_nonempty);
      power_up_read: assume (u_mutant.u_ram.u_macro.rdata_out == u_original.u_ram.u_macro.rdata_out
                             && u_mutant.read_pending == u_original.read_pending
                             && u_mutant.read_valid == u_original.read_valid
                             && u_mutant.read_record == u_original.read_record);
      power_up_prefetch: assume (u_mutant.prefetch_record[0] == u_original.prefetch_record[0]
                                 && u_mutant.prefetch_record[1] == u_original.prefetch_record[1]
                                 && u_mutant.prefetch_record[2] == u_original.prefetch_record[2]
                                 && u_mutant.prefetch_count == u_original.prefetch_count);
      power_up_channels: assume (u_mutant.g_channel[0].open == u_original.g_channel[0].open
                                 && u_mutant.g_channel[0].count == u_original.g_channel[0].count
                                 && u_mutant.g_channel[0].tag == u_original.g_channel[0].tag
                                 && u_mutant.g_channel[1].open == u_original.g_channel[1].open
                                 && u_mutant.g_channel[1].count == u_original.g_channel[1].count
                                 && u_mutant.g_channel[1].tag == u_original.g_channel[1].tag);
      power_up_delivery: assume (u_mutant.deliver_valid == u_original.deliver_valid
                                 && u_mutant.deliver_record == u_original.deliver_record);
    end
  end

  // One read word for both macros
  always_comb begin
    shared_read_word: assume (u_mutant.u_ram.u_macro.read_word == u_original.u_ram.u_macro.read_word);
  end

  // ----------------------------------------------------------------
  // Macro pins
  // ----------------------------------------------------------------

  logic        original_read_pin;
  logic        mutant_read_pin;
  logic        original_write_pin;
  logic        mutant_write_pin;
  logic [79:0] original_macro_inputs;
  logic [79:0] mutant_macro_inputs;

  assign original_read_pin  = u_original.u_ram.u_macro.rclk;
  assign mutant_read_pin    = u_mutant.u_ram.u_macro.rclk;
  assign original_write_pin = u_original.u_ram.u_macro.wclk;
  assign mutant_write_pin   = u_mutant.u_ram.u_macro.wclk;

  assign original_macro_inputs = {u_original.u_ram.u_macro.ren_in,
                                  u_original.u_ram.u_macro.raddr_in,
                                  u_original.u_ram.u_macro.wen_in,
                                  u_original.u_ram.u_macro.waddr_in,
                                  u_original.u_ram.u_macro.wdata_in};
  assign mutant_macro_inputs   = {u_mutant.u_ram.u_macro.ren_in,
                                  u_mutant.u_ram.u_macro.raddr_in,
                                  u_mutant.u_ram.u_macro.wen_in,
                                  u_mutant.u_ram.u_macro.waddr_in,
                                  u_mutant.u_ram.u_macro.wdata_in};

  // ----------------------------------------------------------------
  // Values of the low step
  // ----------------------------------------------------------------

  logic        clock_before              = 1'b0;
  logic        functional_before         = 1'b0;
  logic        original_read_pin_before  = 1'b0;
  logic        mutant_read_pin_before    = 1'b0;
  logic        original_write_pin_before = 1'b0;
  logic        mutant_write_pin_before   = 1'b0;
  logic        read_enable_before        = 1'b0;
  logic        read_in_flight_before     = 1'b0;
  logic [79:0] original_inputs_before    = '0;
  logic [79:0] mutant_inputs_before      = '0;

  always_ff @(posedge global_clock) begin
    clock_before              <= clock;
    functional_before         <= reset_n & ~scan_enable;
    original_read_pin_before  <= original_read_pin;
    mutant_read_pin_before    <= mutant_read_pin;
    original_write_pin_before <= original_write_pin;
    mutant_write_pin_before   <= mutant_write_pin;
    read_enable_before        <= u_original.u_ram.u_macro.ren_in;
    read_in_flight_before     <= u_original.read_pending;
    original_inputs_before    <= original_macro_inputs;
    mutant_inputs_before      <= mutant_macro_inputs;
  end

  logic clock_rise;
  logic original_read_pulse;
  logic mutant_read_pulse;
  logic original_write_pulse;
  logic mutant_write_pulse;

  assign clock_rise           = clock & ~clock_before;
  assign original_read_pulse  = original_read_pin & ~original_read_pin_before;
  assign mutant_read_pulse    = mutant_read_pin & ~mutant_read_pin_before;
  assign original_write_pulse = original_write_pin & ~original_write_pin_before;
  assign mutant_write_pulse   = mutant_write_pin & ~mutant_write_pin_before;

  // ----------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------

  always_comb begin
    ports_equal: assert ({mutant_rec_ready, mutant_rec_accepted, mutant_deliver_valid, mutant_deliver_record}
                         == {original_rec_ready, original_rec_accepted, original_deliver_valid, original_deliver_record});
  end

  // The macros see the same inputs and the same write clock at every
  // edge, which keeps the shared read word sound
  always_comb begin
    if (clock_rise) begin
      macro_inputs_equal: assert (mutant_inputs_before == original_inputs_before);
      write_clock_equal: assert (mutant_write_pulse == original_write_pulse);
    end
  end

  // Control state of the copies stays equal, and after the first edge
  // the buffer flag follows the count, so that the original's gate is
  // open at every read. Both let the proof close.
  always_comb begin
    control_equal: assert (u_mutant.port_valid == u_original.port_valid
                           && u_mutant.ready == u_original.ready
                           && u_mutant.write_pointer == u_original.write_pointer
                           && u_mutant.read_pointer == u_original.read_pointer
                           && u_mutant.buffer_count == u_original.buffer_count
                           && u_mutant.buffer_nonempty == u_original.buffer_nonempty
                           && u_mutant.read_pending == u_original.read_pending
                           && u_mutant.read_valid == u_original.read_valid
                           && u_mutant.prefetch_count == u_original.prefetch_count
                           && u_mutant.g_channel[0].open == u_original.g_channel[0].open
                           && u_mutant.g_channel[0].count == u_original.g_channel[0].count
                           && u_mutant.g_channel[0].tag == u_original.g_channel[0].tag
                           && u_mutant.g_channel[1].open == u_original.g_channel[1].open
                           && u_mutant.g_channel[1].count == u_original.g_channel[1].count
                           && u_mutant.g_channel[1].tag == u_original.g_channel[1].tag);
    port_record_equal: assert (u_mutant.port_record == u_original.port_record);
    if (reset_done)
      buffer_flag: assert (u_original.buffer_nonempty == (u_original.buffer_count != 8'd0));
  end

  // Records on their way from the macro to the delivery register. A
  // mutant that misses a read fails here before it reaches the ports, so
  // the run that must fail at the ports leaves these out.
`ifndef PORTS_ONLY
  always_comb begin
    if (u_original.read_pending)
      read_word_equal: assert (u_mutant.u_ram.u_macro.rdata_out == u_original.u_ram.u_macro.rdata_out);
    if (u_original.read_valid)
      read_record_equal: assert (u_mutant.read_record == u_original.read_record);
    prefetch_equal: assert (u_mutant.prefetch_record[0] == u_original.prefetch_record[0]
                            && u_mutant.prefetch_record[1] == u_original.prefetch_record[1]
                            && u_mutant.prefetch_record[2] == u_original.prefetch_record[2]);
  end
`endif

  // The mutant's read clock pulses with the read enable low and the
  // original's gate shut, also while a read is in flight
  always_comb begin
    if (started && clock_rise && functional_before) begin
      extra_read_clock: cover (mutant_read_pulse && !original_read_pulse && !read_enable_before);
      extra_read_clock_in_flight: cover (mutant_read_pulse && !original_read_pulse && !read_enable_before
                                         && read_in_flight_before);
    end
  end

endmodule

// ----------------------------------------------------------------
// Record buffer macro with a free read word
// ----------------------------------------------------------------

// A read loads read_word, which is free at every step and the same for
// both copies. Real contents are one choice of it, so no behaviour is
// lost while both copies write and read alike, which macro_inputs_equal
// and write_clock_equal check at every edge.
module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        wclk,
  input  wire        ren_in,
  input  wire        wen_in,
  input  wire [6:0]  raddr_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  output reg  [63:0] rdata_out
);

  wire [63:0] read_word;

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= read_word;
    end
  end

endmodule
