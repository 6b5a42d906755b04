// ----------------------------------------------------------------
// hor_ctrl.sv    AHB-Lite control unit and register bridge
// ----------------------------------------------------------------

module hor_ctrl #(
  parameter int PATTERNS = 64
) (
  input  logic                  core_clock,
  input  logic                  core_reset_n,
  input  logic                  scan_en,
  input  logic                  hclk,
  input  logic                  hresetn,
  input  logic                  hsel,
  input  logic [11:0]           haddr,
  input  logic [1:0]            htrans,
  input  logic                  hwrite,
  input  logic [2:0]            hsize,
  input  logic [31:0]           hwdata,
  input  logic                  hready,
  output logic                  hreadyout,
  output logic [31:0]           hrdata,
  output logic                  hresp,
  output logic [4*PATTERNS-1:0] length_table,
  input  logic                  event_hit,
  input  logic                  event_straddle,
  input  logic                  event_block,
  input  logic                  event_offset_error,
  input  logic                  event_short,
  input  logic [4:0]            event_records
);

  logic        bridge_reset_n;
  logic        bridge_request;
  logic [6:0]  bridge_address;
  logic        bridge_write;
  logic [31:0] bridge_write_data;
  logic        request_seen;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic [31:0] core_read_data;
  logic        core_active;
  logic        core_active_seen;

  // Bridge reset, two hclk stages after hresetn
  hor_sync u_bridge_reset_sync (
    .clock    (hclk),
    .data_in  (hresetn),
    .data_out (bridge_reset_n)
  );

  hor_ctrl_ahb #(
    .PATTERNS (PATTERNS)
  ) u_ahb (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .bridge_reset_n    (bridge_reset_n),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hready            (hready),
    .hreadyout         (hreadyout),
    .hrdata            (hrdata),
    .hresp             (hresp),
    .core_in_reset     (~core_active_seen),
    .acknowledge_seen  (acknowledge_seen),
    .core_read_data    (core_read_data),
    .bridge_request    (bridge_request),
    .bridge_address    (bridge_address),
    .bridge_write      (bridge_write),
    .bridge_write_data (bridge_write_data)
  );

  // Crossings
  hor_sync u_request_sync (
    .clock    (core_clock),
    .data_in  (bridge_request),
    .data_out (request_seen)
  );

  hor_sync u_acknowledge_sync (
    .clock    (hclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  hor_sync u_core_active_sync (
    .clock    (hclk),
    .data_in  (core_active),
    .data_out (core_active_seen)
  );

  hor_ctrl_core #(
    .PATTERNS (PATTERNS)
  ) u_core (
    .clock              (core_clock),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .request_seen       (request_seen),
    .bridge_address     (bridge_address),
    .bridge_write       (bridge_write),
    .bridge_write_data  (bridge_write_data),
    .acknowledge        (acknowledge),
    .read_data          (core_read_data),
    .core_active        (core_active),
    .length_table       (length_table),
    .event_hit          (event_hit),
    .event_straddle     (event_straddle),
    .event_block        (event_block),
    .event_offset_error (event_offset_error),
    .event_short        (event_short),
    .event_records      (event_records)
  );

endmodule
