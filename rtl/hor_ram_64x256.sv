// ----------------------------------------------------------------
// hor_ram_64x256.sv    Boundary vector SRAM wrapper
// ----------------------------------------------------------------

module hor_ram_64x256 (
  input  logic         clock,
  input  logic         scan_enable,
  input  logic         clock_enable,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  // The enable comes from registers, since the gate needs it about 190 ps
  // before the macro's own enables are due.
  logic gated_clock;

  hor_clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (clock_enable),
    .test_enable (scan_enable),
    .gated_clock (gated_clock)
  );

  fakeram7_64x256 u_macro (
    .clk     (gated_clock),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
