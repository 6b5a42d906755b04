// ----------------------------------------------------------------
// hor_sram_gates_lane.sv    Record buffer SRAM clock gates
// ----------------------------------------------------------------

// The kit's gate model stays in place, so the checks read the macro's
// own clock pins. The core clock toggles at every solver step, and a
// cycle is a low step followed by the step of its rising edge. The gate
// passes an edge only when ENA | SE was held while the clock was low, so
// the conditions of a cycle are taken in its low step, as the flip-flops
// take their inputs, and the pin is read in the step of the edge.

module hor_sram_gates_lane (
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

  logic        rec_ready;
  logic        rec_accepted;
  logic [1:0]  deliver_valid;
  logic [23:0] deliver_record;

  hor_lane u_lane (
    .clock          (clock),
    .reset_n        (reset_n),
    .scan_enable    (scan_enable),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .rec_ready      (rec_ready),
    .rec_accepted   (rec_accepted),
    .credit_valid   (credit_valid),
    .credit_grant   (credit_grant),
    .credit_slot    (credit_slot),
    .credit_amount  (credit_amount),
    .deliver_valid  (deliver_valid),
    .deliver_record (deliver_record)
  );

  // ----------------------------------------------------------------
  // Macro pins
  // ----------------------------------------------------------------

  logic write_pin;
  logic read_pin;
  logic write_access;
  logic read_access;

  assign write_pin    = u_lane.u_ram.u_macro.wclk;
  assign read_pin     = u_lane.u_ram.u_macro.rclk;
  assign write_access = u_lane.u_ram.u_macro.wen_in;
  assign read_access  = u_lane.u_ram.u_macro.ren_in;

  // ----------------------------------------------------------------
  // Records seen at the pins
  // ----------------------------------------------------------------

  // The port register holds a record in the cycle after a transfer.
  // The SRAM holds the records written and not yet read, and a read is
  // in flight for the two cycles after its access.
  logic       port_record_held;
  logic [7:0] records_buffered;
  logic [1:0] reads_in_flight;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      port_record_held <= 1'b0;
      records_buffered <= 8'd0;
      reads_in_flight  <= 2'b00;
    end else begin
      port_record_held <= rec_valid & rec_ready;
      records_buffered <= records_buffered + 8'(write_access) - 8'(read_access);
      reads_in_flight  <= {reads_in_flight[0], read_access};
    end
  end

  // ----------------------------------------------------------------
  // Cycles in which each port may be used
  // ----------------------------------------------------------------

  // A write needs a record in the port register. A read needs a record
  // in the buffer and either a free place in the prefetch buffer, where
  // reads in flight hold a place, or a record at the head with a channel
  // holding credit or a credit message arriving.
  logic       write_allowed;
  logic       read_allowed;
  logic [2:0] places_held;
  logic       prefetch_place;
  logic       head_record;
  logic       channel_holds_credit;
  logic       grant_arriving;

  assign places_held = 3'(u_lane.prefetch_count) + 3'(reads_in_flight[0]) + 3'(reads_in_flight[1]);

  assign prefetch_place       = places_held < 3'd3;
  assign head_record          = u_lane.prefetch_count != 2'd0;
  assign channel_holds_credit = (u_lane.g_channel[0].open & (u_lane.g_channel[0].count != 3'd0))
                              | (u_lane.g_channel[1].open & (u_lane.g_channel[1].count != 3'd0));
  assign grant_arriving       = |(credit_valid & credit_grant);

  assign write_allowed = port_record_held;
  assign read_allowed  = (records_buffered != 8'd0)
                       & (prefetch_place | (head_record & (channel_holds_credit | grant_arriving)));

  // ----------------------------------------------------------------
  // Values of the low step
  // ----------------------------------------------------------------

  logic clock_before         = 1'b0;
  logic shift_before         = 1'b0;
  logic write_pin_before     = 1'b0;
  logic read_pin_before      = 1'b0;
  logic write_allowed_before = 1'b0;
  logic read_allowed_before  = 1'b0;
  logic write_access_before  = 1'b0;
  logic read_access_before   = 1'b0;
  logic credit_only_before   = 1'b0;

  always_ff @(posedge global_clock) begin
    clock_before         <= clock;
    shift_before         <= scan_enable;
    write_pin_before     <= write_pin;
    read_pin_before      <= read_pin;
    write_allowed_before <= write_allowed;
    read_allowed_before  <= read_allowed;
    write_access_before  <= write_access;
    read_access_before   <= read_access;
    credit_only_before   <= ~prefetch_place & ~channel_holds_credit;
  end

  logic clock_rise;
  logic write_pulse;
  logic read_pulse;

  assign clock_rise  = clock & ~clock_before;
  assign write_pulse = write_pin & ~write_pin_before;
  assign read_pulse  = read_pin & ~read_pin_before;

  // ----------------------------------------------------------------
  // Gate checks
  // ----------------------------------------------------------------

  always_comb begin
    if (reset_done) begin
      if (write_pulse && !shift_before)
        write_clock_only_when_used: assert (write_allowed_before);
      if (read_pulse && !shift_before)
        read_clock_only_when_used: assert (read_allowed_before);
      if (clock_rise && shift_before) begin
        write_clock_in_shift: assert (write_pulse);
        read_clock_in_shift: assert (read_pulse);
      end
      if (clock_rise && write_access_before)
        write_access_clocked: assert (write_pulse);
      if (clock_rise && read_access_before)
        read_access_clocked: assert (read_pulse);
    end
  end

  // The lane's own counts agree with the pins, which lets the proof
  // close in a few seconds
  always_comb begin
    if (reset_done) begin
      port_register_count: assert (port_record_held == u_lane.port_valid);
      buffer_count: assert (records_buffered == u_lane.buffer_count);
      buffer_flag: assert (u_lane.buffer_nonempty == (u_lane.buffer_count != 8'd0));
      reads_in_flight_count: assert (reads_in_flight == {u_lane.read_valid, u_lane.read_pending});
    end
  end

  // Each port is used outside shift, a read also with the prefetch
  // buffer full and credit only in an arriving message
  always_comb begin
    if (reset_done && clock_rise && !shift_before) begin
      write_used: cover (write_access_before && write_pulse);
      read_used: cover (read_access_before && read_pulse);
      read_on_grant: cover (read_access_before && read_pulse && credit_only_before);
    end
  end

endmodule

// ----------------------------------------------------------------
// Record buffer macro without storage
// ----------------------------------------------------------------

// Read data is left free, which covers every content of the SRAM.
module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        wclk,
  input  wire        ren_in,
  input  wire        wen_in,
  input  wire [6:0]  raddr_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  output wire [63:0] rdata_out
);

endmodule
