// ----------------------------------------------------------------
// hor_hits_carry.sv    Formal check of the HITS snapshot
// ----------------------------------------------------------------

// Every register starts free, so HITS may start anywhere, also just
// below a carry of bit 32. The core reset is held off, because it would
// clear HITS.

module hor_hits_carry (
  input  logic        clock,
  input  logic        request_next,
  input  logic [6:0]  address_next,
  input  logic        write_next,
  input  logic [31:0] write_data_next,
  input  logic        event_hit,
  input  logic        event_straddle,
  input  logic        event_block,
  input  logic        event_offset_error,
  input  logic        event_short,
  input  logic [4:0]  event_records
);

  localparam logic [6:0] CLEAR_ADDRESS   = 7'h05;
  localparam logic [6:0] HITS_LO_ADDRESS = 7'h08;
  localparam logic [6:0] HITS_HI_ADDRESS = 7'h09;

  // ----------------------------------------------------------------
  // Register bridge, hclk side
  // ----------------------------------------------------------------

  logic         request          = 1'b0;
  logic         request_previous = 1'b0;
  logic [1:0]   idle_edges       = 2'd0;
  logic [6:0]   address;
  logic         write;
  logic [31:0]  write_data;
  logic         acknowledge;
  logic [31:0]  read_data;
  logic         core_active;
  logic [255:0] length_table;

  always_ff @(posedge clock) begin
    request          <= request_next;
    request_previous <= request;
    address          <= address_next;
    write            <= write_next;
    write_data       <= write_data_next;
    if (idle_edges != 2'd2)
      idle_edges <= idle_edges + 2'd1;
  end

  // The handshake of the Rombowline-HOR block specification, section
  // 6.1, as the core sees it. The request stays low for two edges at
  // the start, which clears a handshake left in the free start state.
  always_comb begin
    if (idle_edges != 2'd2)
      bridge_idle: assume (!request_next);
    if (!request && acknowledge)
      request_after_acknowledge_low: assume (!request_next);
    if (request && !acknowledge)
      request_held: assume (request_next);
    if (request || request_next)
      payload_held: assume (address_next == address && write_next == write && write_data_next == write_data);
  end

  hor_ctrl_core u_core (
    .clock              (clock),
    .reset_n            (1'b1),
    .scan_en            (1'b0),
    .request_seen       (request),
    .bridge_address     (address),
    .bridge_write       (write),
    .bridge_write_data  (write_data),
    .acknowledge        (acknowledge),
    .read_data          (read_data),
    .core_active        (core_active),
    .length_table       (length_table),
    .event_hit          (event_hit),
    .event_straddle     (event_straddle),
    .event_block        (event_block),
    .event_offset_error (event_offset_error),
    .event_short        (event_short),
    .event_records      (event_records)
  );

  // ----------------------------------------------------------------
  // Accesses
  // ----------------------------------------------------------------

  // The core makes an access at the first edge that sees its request.
  logic access;
  logic read_low;
  logic read_high;
  logic clear_write;
  logic done;
  logic in_flight = 1'b0;
  logic low_in_flight;
  logic high_in_flight;

  assign access      = request & ~request_previous;
  assign read_low    = access & ~write & (address == HITS_LO_ADDRESS);
  assign read_high   = access & ~write & (address == HITS_HI_ADDRESS);
  assign clear_write = access & write & (address == CLEAR_ADDRESS) & write_data[0];
  assign done        = in_flight & acknowledge;

  always_ff @(posedge clock) begin
    if (access) begin
      in_flight      <= 1'b1;
      low_in_flight  <= read_low;
      high_in_flight <= read_high;
    end else if (done) begin
      in_flight      <= 1'b0;
    end
  end

  // ----------------------------------------------------------------
  // Count
  // ----------------------------------------------------------------

  // HITS is taken from inside the core, since no port can preload it.
  logic [47:0] count;
  logic [47:0] count_previous;
  logic        hit_previous;
  logic        clear_previous;
  logic        started = 1'b0;

  assign count = u_core.hits;

  always_ff @(posedge clock) begin
    started        <= 1'b1;
    count_previous <= count;
    hit_previous   <= event_hit;
    clear_previous <= clear_write;
  end

  // CLEAR wins over an increment at the same edge
  always_comb begin
    if (started)
      counting: assert (count == (clear_previous ? 48'd0 : count_previous + 48'(hit_previous)));
  end

  // ----------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------

  // A read returns the count before the edge at which it is made.
  // HITS_HI returns bits 47:32 as they stood at the last HITS_LO read.
  logic        low_read_seen = 1'b0;
  logic [47:0] low_count;
  logic        low_checked;
  logic        high_checked;
  logic        high_correct;

  always_ff @(posedge clock) begin
    if (read_low) begin
      low_read_seen <= 1'b1;
      low_count     <= count;
    end
  end

  assign low_checked  = done & low_in_flight;
  assign high_checked = done & high_in_flight & low_read_seen;
  assign high_correct = read_data == {16'd0, low_count[47:32]};

  always_comb begin
    if (low_checked)
      low_word_read: assert (read_data == low_count[31:0]);
    if (high_checked)
      high_word_read: assert (high_correct);
  end

  // ----------------------------------------------------------------
  // Carry positions
  // ----------------------------------------------------------------

  // Carries of bit 32 at the last HITS_LO read, between it and the
  // first HITS_HI read after it, and at that HITS_HI read
  logic carry;
  logic carry_at_low   = 1'b0;
  logic carry_between  = 1'b0;
  logic carry_at_high  = 1'b0;
  logic high_read_seen = 1'b0;
  logic first_high     = 1'b0;

  assign carry = event_hit & ~clear_write & (count[31:0] == 32'hFFFF_FFFF);

  always_ff @(posedge clock) begin
    if (read_low) begin
      carry_at_low   <= carry;
      carry_between  <= 1'b0;
      carry_at_high  <= 1'b0;
      high_read_seen <= 1'b0;
    end else if (read_high && !high_read_seen) begin
      carry_at_high  <= carry;
      high_read_seen <= 1'b1;
      first_high     <= 1'b1;
    end else begin
      carry_between  <= carry_between | (carry & ~high_read_seen);
      if (read_high)
        first_high   <= 1'b0;
    end
  end

  always_comb begin
    if (high_checked && first_high && high_correct) begin
      carry_at_low_read:   cover (carry_at_low);
      carry_between_reads: cover (carry_between);
      carry_at_high_read:  cover (carry_at_high);
    end
  end

endmodule
