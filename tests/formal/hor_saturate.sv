// ----------------------------------------------------------------
// hor_saturate.sv    Formal check of the saturating error counters
// ----------------------------------------------------------------

// Every register starts free, so each counter may start at any count,
// all-ones included, which no bench run can reach.

module hor_saturate (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        request_seen,
  input  logic [6:0]  bridge_address,
  input  logic        bridge_write,
  input  logic [31:0] bridge_write_data,
  input  logic        event_hit,
  input  logic        event_straddle,
  input  logic        event_block,
  input  logic        event_offset_error,
  input  logic        event_short,
  input  logic [4:0]  event_records
);

  localparam logic [6:0] CLEAR_ADDRESS      = 7'h05;
  localparam logic [6:0] OFFSET_ERR_ADDRESS = 7'h0D;
  localparam logic [6:0] SHORT_ADDRESS      = 7'h0E;

  logic         acknowledge;
  logic [31:0]  read_data;
  logic         core_active;
  logic [255:0] length_table;

  hor_ctrl_core u_core (
    .clock              (clock),
    .reset_n            (reset_n),
    .scan_en            (1'b0),
    .request_seen       (request_seen),
    .bridge_address     (bridge_address),
    .bridge_write       (bridge_write),
    .bridge_write_data  (bridge_write_data),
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
  // CLEAR and reset
  // ----------------------------------------------------------------

  // The access strobe is taken from inside the core, since the bridge
  // inputs are left free here.
  logic clear_write;
  logic clear_any;

  assign clear_write = u_core.perform & bridge_write & (bridge_address == CLEAR_ADDRESS) & bridge_write_data[0];
  assign clear_any   = clear_write | ~reset_n;

  // ----------------------------------------------------------------
  // Counters before the edge
  // ----------------------------------------------------------------

  // The counters are taken from inside the core, since no port can
  // preload them.
  logic [47:0] hits;
  logic [31:0] records;
  logic [31:0] straddles;
  logic [31:0] blocks;
  logic [31:0] offset_errors;
  logic [31:0] short_blocks;

  assign hits          = u_core.hits;
  assign records       = u_core.records;
  assign straddles     = u_core.straddles;
  assign blocks        = u_core.blocks;
  assign offset_errors = u_core.offset_errors;
  assign short_blocks  = u_core.short_blocks;

  logic        started = 1'b0;
  logic        offset_errors_read_previous;
  logic        short_blocks_read_previous;
  logic        clear_write_previous;
  logic        reset_previous;
  logic        clear_previous;
  logic        hit_previous;
  logic        straddle_previous;
  logic        block_previous;
  logic        offset_error_previous;
  logic        short_previous;
  logic [4:0]  records_added_previous;
  logic [47:0] hits_previous;
  logic [31:0] records_previous;
  logic [31:0] straddles_previous;
  logic [31:0] blocks_previous;
  logic [31:0] offset_errors_previous;
  logic [31:0] short_blocks_previous;

  always_ff @(posedge clock) begin
    started                <= 1'b1;
    offset_errors_read_previous <= u_core.read_access & (bridge_address == OFFSET_ERR_ADDRESS);
    short_blocks_read_previous  <= u_core.read_access & (bridge_address == SHORT_ADDRESS);
    clear_write_previous   <= clear_write;
    reset_previous         <= ~reset_n;
    clear_previous         <= clear_any;
    hit_previous           <= event_hit;
    straddle_previous      <= event_straddle;
    block_previous         <= event_block;
    offset_error_previous  <= event_offset_error;
    short_previous         <= event_short;
    records_added_previous <= event_records;
    hits_previous          <= hits;
    records_previous       <= records;
    straddles_previous     <= straddles;
    blocks_previous        <= blocks;
    offset_errors_previous <= offset_errors;
    short_blocks_previous  <= short_blocks;
  end

  // ----------------------------------------------------------------
  // Saturating counters
  // ----------------------------------------------------------------

  logic offset_errors_was_full;
  logic short_blocks_was_full;
  logic offset_errors_counted;
  logic short_blocks_counted;

  assign offset_errors_was_full = offset_errors_previous == 32'hFFFF_FFFF;
  assign short_blocks_was_full  = short_blocks_previous == 32'hFFFF_FFFF;
  assign offset_errors_counted  = started & ~clear_previous & offset_error_previous;
  assign short_blocks_counted   = started & ~clear_previous & short_previous;

  always_comb begin
    if (started && clear_previous)
      offset_errors_clear: assert (offset_errors == 32'd0);
    if (offset_errors_counted && offset_errors_was_full)
      offset_errors_hold: assert (offset_errors == 32'hFFFF_FFFF);
    if (offset_errors_counted && !offset_errors_was_full)
      offset_errors_increment: assert (offset_errors == offset_errors_previous + 32'd1);
    if (started && !clear_previous && !offset_error_previous)
      offset_errors_idle: assert (offset_errors == offset_errors_previous);

    if (started && clear_previous)
      short_blocks_clear: assert (short_blocks == 32'd0);
    if (short_blocks_counted && short_blocks_was_full)
      short_blocks_hold: assert (short_blocks == 32'hFFFF_FFFF);
    if (short_blocks_counted && !short_blocks_was_full)
      short_blocks_increment: assert (short_blocks == short_blocks_previous + 32'd1);
    if (started && !clear_previous && !short_previous)
      short_blocks_idle: assert (short_blocks == short_blocks_previous);
  end

  // Reads of the error counters
  always_comb begin
    if (started && offset_errors_read_previous)
      offset_errors_read: assert (read_data == offset_errors_previous);
    if (started && short_blocks_read_previous)
      short_blocks_read: assert (read_data == short_blocks_previous);
    if (started && offset_errors_read_previous && offset_error_previous && offset_errors_was_full)
      offset_errors_read_held: cover (read_data == 32'hFFFF_FFFF && offset_errors == 32'hFFFF_FFFF);
    if (started && short_blocks_read_previous && short_previous && short_blocks_was_full)
      short_blocks_read_held: cover (read_data == 32'hFFFF_FFFF && short_blocks == 32'hFFFF_FFFF);
  end

  // ----------------------------------------------------------------
  // Wrapping counters
  // ----------------------------------------------------------------

  always_comb begin
    if (started) begin
      hits_counting:      assert (hits == (clear_previous ? 48'd0 : hits_previous + 48'(hit_previous)));
      records_counting:   assert (records == (clear_previous ? 32'd0 : records_previous + 32'(records_added_previous)));
      straddles_counting: assert (straddles == (clear_previous ? 32'd0 : straddles_previous + 32'(straddle_previous)));
      blocks_counting:    assert (blocks == (clear_previous ? 32'd0 : blocks_previous + 32'(block_previous)));
    end
  end

  // ----------------------------------------------------------------
  // Cases reached
  // ----------------------------------------------------------------

  always_comb begin
    if (offset_errors_counted && offset_errors_was_full)
      offset_errors_held: cover (offset_errors == 32'hFFFF_FFFF);
    if (started && offset_error_previous && offset_errors_was_full) begin
      offset_errors_clear_when_full: cover (clear_write_previous && offset_errors == 32'd0);
      offset_errors_reset_when_full: cover (reset_previous && offset_errors == 32'd0);
    end

    if (short_blocks_counted && short_blocks_was_full)
      short_blocks_held: cover (short_blocks == 32'hFFFF_FFFF);
    if (started && short_previous && short_blocks_was_full) begin
      short_blocks_clear_when_full: cover (clear_write_previous && short_blocks == 32'd0);
      short_blocks_reset_when_full: cover (reset_previous && short_blocks == 32'd0);
    end

    if (started && !clear_previous) begin
      hits_wrapped:      cover (hit_previous && hits_previous == '1 && hits == 48'd0);
      records_wrapped:   cover (records_added_previous != 5'd0 && records < records_previous);
      straddles_wrapped: cover (straddle_previous && straddles_previous == '1 && straddles == 32'd0);
      blocks_wrapped:    cover (block_previous && blocks_previous == '1 && blocks == 32'd0);
    end
  end

endmodule
