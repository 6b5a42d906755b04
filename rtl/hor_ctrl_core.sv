// ----------------------------------------------------------------
// hor_ctrl_core.sv    Core registers, length table and counters
// ----------------------------------------------------------------

module hor_ctrl_core #(
  parameter int PATTERNS = 64
) (
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic                  request_seen,
  input  logic [6:0]            bridge_address,
  input  logic                  bridge_write,
  input  logic [31:0]           bridge_write_data,
  output logic                  acknowledge,
  output logic [31:0]           read_data,
  output logic                  core_active,
  output logic [4*PATTERNS-1:0] length_table,
  input  logic                  event_hit,
  input  logic                  event_straddle,
  input  logic                  event_block,
  input  logic                  event_offset_error,
  input  logic                  event_short,
  input  logic [4:0]            event_records
);

  localparam logic [6:0] ERRORS_ADDRESS     = 7'h04;
  localparam logic [6:0] CLEAR_ADDRESS      = 7'h05;
  localparam logic [6:0] HITS_LO_ADDRESS    = 7'h08;
  localparam logic [6:0] HITS_HI_ADDRESS    = 7'h09;
  localparam logic [6:0] RECORDS_ADDRESS    = 7'h0A;
  localparam logic [6:0] STRADDLES_ADDRESS  = 7'h0B;
  localparam logic [6:0] BLOCKS_ADDRESS     = 7'h0C;
  localparam logic [6:0] OFFSET_ERR_ADDRESS = 7'h0D;
  localparam logic [6:0] SHORT_ADDRESS      = 7'h0E;

  // ----------------------------------------------------------------
  // Bridge, core side
  // ----------------------------------------------------------------

  // The access is made when the request is first seen, and the
  // acknowledge rises a cycle later. The read data register is not
  // reset and loads only out of reset, so a core reset after the
  // acknowledge leaves the data that hclk is about to capture.
  logic perform;
  logic performed;
  logic write_access;
  logic read_access;

  assign perform      = request_seen & ~performed & ~acknowledge & reset_n;
  assign write_access = perform & bridge_write;
  assign read_access  = perform & ~bridge_write;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      performed   <= 1'b0;
      acknowledge <= 1'b0;
      core_active <= 1'b0;
    end else begin
      performed   <= perform;
      acknowledge <= performed | (acknowledge & request_seen);
      core_active <= 1'b1;
    end
  end

  // ----------------------------------------------------------------
  // Length table
  // ----------------------------------------------------------------

  logic length_write;
  logic length_clock;

  assign length_write = write_access & bridge_address[6];

  hor_clock_gate u_length_gate (
    .clock       (clock),
    .enable      (length_write | ~reset_n),
    .test_enable (scan_en),
    .gated_clock (length_clock)
  );

  always_ff @(posedge length_clock) begin
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      if (!reset_n)
        length_table[4*pattern +: 4] <= 4'd0;
      else if (bridge_address[5:0] == 6'(pattern))
        length_table[4*pattern +: 4] <= bridge_write_data[3:0];
    end
  end

  // ----------------------------------------------------------------
  // Errors
  // ----------------------------------------------------------------

  // An error event wins over a write that clears its bit.
  logic [1:0] errors;
  logic [1:0] errors_cleared;

  assign errors_cleared = (write_access && bridge_address == ERRORS_ADDRESS) ? bridge_write_data[1:0] : 2'b00;

  always_ff @(posedge clock) begin
    if (!reset_n)
      errors <= 2'b00;
    else
      errors <= {event_short, event_offset_error} | (errors & ~errors_cleared);
  end

  // ----------------------------------------------------------------
  // Counters
  // ----------------------------------------------------------------

  // Each counter has its own clock gate, so its register loads only on
  // an event, a CLEAR or a reset. CLEAR wins over an increment.
  logic        clear;
  logic [47:0] hits;
  logic [31:0] records;
  logic [31:0] straddles;
  logic [31:0] blocks;
  logic [31:0] offset_errors;
  logic [31:0] short_blocks;
  logic [15:0] hits_snapshot;
  logic        hits_clock;
  logic        records_clock;
  logic        straddles_clock;
  logic        blocks_clock;
  logic        offset_errors_clock;
  logic        short_blocks_clock;

  assign clear = (write_access && bridge_address == CLEAR_ADDRESS && bridge_write_data[0]) | ~reset_n;

  hor_clock_gate u_hits_gate (
    .clock       (clock),
    .enable      (event_hit | clear),
    .test_enable (scan_en),
    .gated_clock (hits_clock)
  );

  hor_clock_gate u_records_gate (
    .clock       (clock),
    .enable      ((event_records != 5'd0) | clear),
    .test_enable (scan_en),
    .gated_clock (records_clock)
  );

  hor_clock_gate u_straddles_gate (
    .clock       (clock),
    .enable      (event_straddle | clear),
    .test_enable (scan_en),
    .gated_clock (straddles_clock)
  );

  hor_clock_gate u_blocks_gate (
    .clock       (clock),
    .enable      (event_block | clear),
    .test_enable (scan_en),
    .gated_clock (blocks_clock)
  );

  hor_clock_gate u_offset_errors_gate (
    .clock       (clock),
    .enable      (event_offset_error | clear),
    .test_enable (scan_en),
    .gated_clock (offset_errors_clock)
  );

  hor_clock_gate u_short_blocks_gate (
    .clock       (clock),
    .enable      (event_short | clear),
    .test_enable (scan_en),
    .gated_clock (short_blocks_clock)
  );

  always_ff @(posedge hits_clock) begin
    hits <= clear ? 48'd0 : hits + 48'd1;
  end

  always_ff @(posedge records_clock) begin
    records <= clear ? 32'd0 : records + 32'(event_records);
  end

  always_ff @(posedge straddles_clock) begin
    straddles <= clear ? 32'd0 : straddles + 32'd1;
  end

  always_ff @(posedge blocks_clock) begin
    blocks <= clear ? 32'd0 : blocks + 32'd1;
  end

  always_ff @(posedge offset_errors_clock) begin
    offset_errors <= clear ? 32'd0 : offset_errors + 32'd1;
  end

  always_ff @(posedge short_blocks_clock) begin
    short_blocks <= clear ? 32'd0 : short_blocks + 32'd1;
  end

  // ----------------------------------------------------------------
  // Register read
  // ----------------------------------------------------------------

  logic [5:0]  length_index;
  logic        length_selected;
  logic [3:0]  length_value;
  logic [31:0] hits_low;
  logic [31:0] register_value;

  assign length_index    = bridge_address[5:0];
  assign length_selected = bridge_address[6];
  assign hits_low        = hits[31:0];

  always_comb begin
    length_value = 4'd0;
    for (int pattern = 0; pattern < PATTERNS; pattern++)
      length_value = length_value | (length_table[4*pattern +: 4] & {4{length_index == 6'(pattern)}});
  end

  always_comb begin
    case (bridge_address)
      ERRORS_ADDRESS:     register_value = {30'd0, errors};
      HITS_LO_ADDRESS:    register_value = hits_low;
      HITS_HI_ADDRESS:    register_value = {16'd0, hits_snapshot};
      RECORDS_ADDRESS:    register_value = records;
      STRADDLES_ADDRESS:  register_value = straddles;
      BLOCKS_ADDRESS:     register_value = blocks;
      OFFSET_ERR_ADDRESS: register_value = offset_errors;
      SHORT_ADDRESS:      register_value = short_blocks;
      default:            register_value = {28'd0, length_value & {4{length_selected}}};
    endcase
  end

  always_ff @(posedge clock) begin
    if (read_access)
      read_data <= register_value;
  end

  always_ff @(posedge clock) begin
    if (!reset_n)
      hits_snapshot <= 16'd0;
    else if (read_access && bridge_address == HITS_LO_ADDRESS)
      hits_snapshot <= hits[47:32];
  end

endmodule
