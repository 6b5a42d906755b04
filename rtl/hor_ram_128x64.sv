// ----------------------------------------------------------------
// hor_ram_128x64.sv    Record buffer SRAM wrapper
// ----------------------------------------------------------------

module hor_ram_128x64 (
  input  logic        clock,
  input  logic        scan_enable,
  input  logic        write_clock_enable,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_clock_enable,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  // Each clock pin has its own gate, so that it toggles only when its port
  // can be used. The enables come from registers, since a gate needs its
  // enable about 190 ps before the macro's own enables are due.
  logic write_clock;
  logic read_clock;

  hor_clock_gate u_write_clock_gate (
    .clock       (clock),
    .enable      (write_clock_enable),
    .test_enable (scan_enable),
    .gated_clock (write_clock)
  );

  hor_clock_gate u_read_clock_gate (
    .clock       (clock),
    .enable      (read_clock_enable),
    .test_enable (scan_enable),
    .gated_clock (read_clock)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clock),
    .wclk      (write_clock),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

endmodule
