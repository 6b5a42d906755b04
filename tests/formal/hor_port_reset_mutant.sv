// ----------------------------------------------------------------
// hor_port_reset_mutant.sv    Port gating of the port reset mutant
// ----------------------------------------------------------------

// Bound into hor, so that the ports of the mutant are formed from the
// same port flip-flops as those of the design. The mutant's only change
// is inside u_port_reset_sync, whose output reaches nothing but the four
// port ANDs; the script checks that fan-out before the proof.

module hor_port_reset_mutant (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        port_reset_n,
  input  logic [15:0] lane_ready,
  input  logic        boundary_ready,
  input  logic        index_ready,
  input  logic        output_valid,
  input  logic [15:0] rec_ready,
  input  logic        bnd_ready,
  input  logic        desc_ready,
  input  logic        hit_valid
);

  // Port copy of the mutant
  logic mutant_port_reset_n;

  hor_reset_sync_mutant u_mutant_sync (
    .clock       (core_clk),
    .reset_in_n  (core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (mutant_port_reset_n)
  );

  // Start in reset
  (* gclk *) logic global_clock;

  logic started = 1'b0;
  logic test_mode_previous;

  always_ff @(posedge global_clock) begin
    started            <= 1'b1;
    test_mode_previous <= test_mode;
  end

  always_comb begin
    if (!started)
      from_reset: assume (!core_rst_n);
  end

  // Mode changes under reset only, unless the run leaves them free
`ifndef MODE_FREE
  always_comb begin
    if (started && test_mode != test_mode_previous)
      mode_change_in_reset: assume (!core_rst_n);
  end
`endif

  // Ports of the design and of the mutant
  always_comb begin
    record_readies: assert (rec_ready == (lane_ready & {16{mutant_port_reset_n}}));
    boundary_ready_port: assert (bnd_ready == (boundary_ready & mutant_port_reset_n));
    descriptor_ready_port: assert (desc_ready == (index_ready & mutant_port_reset_n));
    hit_valid_port: assert (hit_valid == (output_valid & mutant_port_reset_n));
  end

  // The two port copies do part in functional mode, and test mode is left
  always_comb begin
    copies_apart: cover (started && !test_mode && mutant_port_reset_n && !port_reset_n);
    test_mode_left: cover (started && test_mode_previous && !test_mode);
  end

endmodule

bind hor hor_port_reset_mutant u_mutant_check (.*);
