// ----------------------------------------------------------------
// hor_sync.sv    Two-flop synchronizer
// ----------------------------------------------------------------

module hor_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clock,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] second_stage;

  // The first stage is left out of the scan chains.
  always_ff @(posedge clock) begin
    first_stage  <= data_in;
    second_stage <= first_stage;
  end

  assign data_out = second_stage;

endmodule
