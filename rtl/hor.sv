// ----------------------------------------------------------------
// hor.sv    Rombowline-HOR hit-offset reconciler, top level
// ----------------------------------------------------------------

module hor #(
  parameter int PATTERNS = 64
) (
  input  logic          core_clk,
  input  logic          core_rst_n,

  // Record links
  input  logic [15:0]   rec_valid,
  output logic [15:0]   rec_ready,
  input  logic [1023:0] rec_data,

  // Boundary link
  input  logic          bnd_valid,
  output logic          bnd_ready,
  input  logic [255:0]  bnd_data,
  input  logic [4:0]    bnd_slot,
  input  logic [1:0]    bnd_part,

  // Descriptor link
  input  logic          desc_valid,
  output logic          desc_ready,
  input  logic [63:0]   desc_data,

  // Hit link
  output logic          hit_valid,
  input  logic          hit_ready,
  output logic [63:0]   hit_data,

  // AHB-Lite slave
  input  logic          hclk,
  input  logic          hresetn,
  input  logic          hsel,
  input  logic [11:0]   haddr,
  input  logic [1:0]    htrans,
  input  logic          hwrite,
  input  logic [2:0]    hsize,
  input  logic [31:0]   hwdata,
  input  logic          hready,
  output logic          hreadyout,
  output logic [31:0]   hrdata,
  output logic          hresp,

  // Scan
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  // Chains are stitched by the flow after placement
  assign scan_out = 16'd0;

  // ------------------------------------------------------------
  // Core reset
  // ------------------------------------------------------------

  logic core_reset_n;

  hor_reset_sync u_core_reset_sync (
    .clock       (core_clk),
    .reset_in_n  (core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  // ------------------------------------------------------------
  // Port gating
  // ------------------------------------------------------------

  // The readies and hit_valid are gated by a synchronizer of their own,
  // because the core copy reaches them late through its large buffer tree.
  // A second flop inside the core synchronizer would be merged with it by
  // synthesis. The two copies may release one edge apart, which is safe
  // because every ready flop rises one edge after the core copy releases.
  logic        port_reset_n;
  logic [15:0] lane_ready;
  logic        boundary_ready;
  logic        index_ready;
  logic        output_valid;

  assign rec_ready  = lane_ready & {16{port_reset_n}};
  assign bnd_ready  = boundary_ready & port_reset_n;
  assign desc_ready = index_ready & port_reset_n;
  assign hit_valid  = output_valid & port_reset_n;

  hor_reset_sync u_port_reset_sync (
    .clock       (core_clk),
    .reset_in_n  (core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (port_reset_n)
  );

  // ------------------------------------------------------------
  // Lanes
  // ------------------------------------------------------------

  logic [15:0]  rec_accepted;
  logic [31:0]  deliver_valid;
  logic [383:0] deliver_record;
  logic [31:0]  credit_valid;
  logic [31:0]  credit_grant;
  logic [9:0]   credit_slot;
  logic [5:0]   credit_amount;

  for (genvar k = 0; k < 16; k++) begin : g_lane
    hor_lane u_lane (
      .clock          (core_clk),
      .reset_n        (core_reset_n),
      .scan_enable    (scan_en),
      .rec_valid      (rec_valid[k]),
      .rec_data       (rec_data[64*k +: 64]),
      .rec_ready      (lane_ready[k]),
      .rec_accepted   (rec_accepted[k]),
      .credit_valid   (credit_valid[2*k +: 2]),
      .credit_grant   (credit_grant[2*k +: 2]),
      .credit_slot    (credit_slot),
      .credit_amount  (credit_amount),
      .deliver_valid  (deliver_valid[2*k +: 2]),
      .deliver_record (deliver_record[24*k +: 24])
    );
  end

  // Records accepted per cycle
  logic [4:0] records_counted;
  logic [4:0] event_records;

  always_comb begin
    records_counted = 5'd0;
    for (int k = 0; k < 16; k++) begin
      records_counted = records_counted + {4'd0, rec_accepted[k]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      event_records <= 5'd0;
    end else begin
      event_records <= records_counted;
    end
  end

  // ------------------------------------------------------------
  // Block index
  // ------------------------------------------------------------

  logic [31:0]       slot_granted;
  logic [31:0]       slot_first;
  logic [511:0]      slot_length_m1;
  logic [127:0]      slot_lane;
  logic [5:0]        next_sequence;
  logic [127:0]      part_present;
  logic              p_consumed;
  logic [4:0]        p_consumed_slot;
  logic              s_consumed;
  logic [4:0]        s_consumed_slot;
  logic              block_retire;
  logic [4:0]        block_retire_slot;
  logic              slot_release;
  logic [4:0]        slot_release_slot;
  logic              event_short;
  logic              base_read_next;
  logic              base_read;
  logic [4:0]        base_read_slot;
  logic [45:0]       base_read_data;

  hor_index u_index (
    .clock             (core_clk),
    .reset_n           (core_reset_n),
    .scan_enable       (scan_en),
    .desc_valid        (desc_valid),
    .desc_data         (desc_data),
    .desc_ready        (index_ready),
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

  // ------------------------------------------------------------
  // Boundary vectors and stitch
  // ------------------------------------------------------------

  logic                  low_read_request;
  logic [5:0]            low_read_address;
  logic                  low_read_grant;
  logic [255:0]          low_read_data;
  logic                  high_read_request;
  logic [5:0]            high_read_address;
  logic                  high_read_grant;
  logic [255:0]          high_read_data;
  logic [4*PATTERNS-1:0] length_table;
  logic                  straddle_valid;
  logic                  straddle_done;
  logic [4:0]            straddle_slot;
  logic [2:0]            straddle_offset;
  logic [5:0]            straddle_pattern;
  logic                  straddle_next_done;
  logic                  straddle_pop;
  logic                  straddle_pop_done;
  logic                  frontier_valid;
  logic [4:0]            frontier_slot;
  logic [3:0]            frontier_offset;

  hor_boundary u_boundary (
    .clock             (core_clk),
    .reset_n           (core_reset_n),
    .scan_enable       (scan_en),
    .bnd_valid         (bnd_valid),
    .bnd_ready         (boundary_ready),
    .bnd_data          (bnd_data),
    .bnd_slot          (bnd_slot),
    .bnd_part          (bnd_part),
    .slot_release      (slot_release),
    .slot_release_slot (slot_release_slot),
    .part_present      (part_present),
    .low_read_request    (low_read_request),
    .low_read_address    (low_read_address),
    .low_read_grant      (low_read_grant),
    .low_read_data       (low_read_data),
    .high_read_request    (high_read_request),
    .high_read_address    (high_read_address),
    .high_read_grant      (high_read_grant),
    .high_read_data       (high_read_data)
  );

  hor_stitch #(
    .PATTERNS (PATTERNS)
  ) u_stitch (
    .clock              (core_clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .next_sequence      (next_sequence),
    .slot_first         (slot_first),
    .part_present       (part_present),
    .low_read_request     (low_read_request),
    .low_read_address     (low_read_address),
    .low_read_grant       (low_read_grant),
    .low_read_data        (low_read_data),
    .high_read_request     (high_read_request),
    .high_read_address     (high_read_address),
    .high_read_grant       (high_read_grant),
    .high_read_data        (high_read_data),
    .length_table       (length_table),
    .p_consumed         (p_consumed),
    .p_consumed_slot    (p_consumed_slot),
    .s_consumed         (s_consumed),
    .s_consumed_slot    (s_consumed_slot),
    .straddle_valid     (straddle_valid),
    .straddle_done      (straddle_done),
    .straddle_slot      (straddle_slot),
    .straddle_offset    (straddle_offset),
    .straddle_pattern   (straddle_pattern),
    .straddle_pop       (straddle_pop),
    .straddle_next_done (straddle_next_done),
    .straddle_pop_done  (straddle_pop_done),
    .frontier_valid     (frontier_valid),
    .frontier_slot      (frontier_slot),
    .frontier_offset    (frontier_offset)
  );

  // ------------------------------------------------------------
  // Merge front
  // ------------------------------------------------------------

  logic event_hit;
  logic event_straddle;
  logic event_block;
  logic event_offset_error;

  hor_merge u_merge (
    .clock              (core_clk),
    .reset_n            (core_reset_n),
    .scan_enable        (scan_en),
    .deliver_valid      (deliver_valid),
    .deliver_record     (deliver_record),
    .credit_valid       (credit_valid),
    .credit_grant       (credit_grant),
    .credit_slot        (credit_slot),
    .credit_amount      (credit_amount),
    .next_sequence      (next_sequence),
    .slot_lane          (slot_lane),
    .slot_length_m1     (slot_length_m1),
    .base_read_next     (base_read_next),
    .base_read          (base_read),
    .base_read_slot     (base_read_slot),
    .base_read_data     (base_read_data),
    .block_retire       (block_retire),
    .block_retire_slot  (block_retire_slot),
    .straddle_valid     (straddle_valid),
    .straddle_done      (straddle_done),
    .straddle_slot      (straddle_slot),
    .straddle_offset    (straddle_offset),
    .straddle_pattern   (straddle_pattern),
    .straddle_next_done (straddle_next_done),
    .straddle_pop       (straddle_pop),
    .straddle_pop_done  (straddle_pop_done),
    .frontier_slot      (frontier_slot),
    .frontier_offset    (frontier_offset),
    .frontier_valid     (frontier_valid),
    .hit_valid          (output_valid),
    .hit_ready          (hit_ready),
    .hit_data           (hit_data),
    .event_hit          (event_hit),
    .event_straddle     (event_straddle),
    .event_block        (event_block),
    .event_offset_error (event_offset_error)
  );

  // ------------------------------------------------------------
  // Control and registers
  // ------------------------------------------------------------

  hor_ctrl #(
    .PATTERNS (PATTERNS)
  ) u_ctrl (
    .core_clock         (core_clk),
    .core_reset_n       (core_reset_n),
    .scan_en            (scan_en),
    .hclk               (hclk),
    .hresetn            (hresetn),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hready             (hready),
    .hreadyout          (hreadyout),
    .hrdata             (hrdata),
    .hresp              (hresp),
    .length_table       (length_table),
    .event_hit          (event_hit),
    .event_straddle     (event_straddle),
    .event_block        (event_block),
    .event_offset_error (event_offset_error),
    .event_short        (event_short),
    .event_records      (event_records)
  );

endmodule
