// ----------------------------------------------------------------
// hor_ctrl_ahb.sv    AHB-Lite slave and hclk side of the bridge
// ----------------------------------------------------------------

module hor_ctrl_ahb #(
  parameter int PATTERNS = 64
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        bridge_reset_n,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  input  logic        core_in_reset,
  input  logic        acknowledge_seen,
  input  logic [31:0] core_read_data,
  output logic        bridge_request,
  output logic [6:0]  bridge_address,
  output logic        bridge_write,
  output logic [31:0] bridge_write_data
);

  localparam logic [31:0] ID_VALUE   = 32'h484F_5201;
  localparam logic [31:0] INFO_VALUE = {8'd0, 8'd32, 8'd16, 8'(PATTERNS)};

  // ----------------------------------------------------------------
  // Address decode
  // ----------------------------------------------------------------

  // Core registers are encoded by haddr[8:2]: LENGTH[p] as 64 + p and
  // the others as their word address.
  logic        transfer;
  logic [9:0]  word;
  logic        local_register;
  logic        core_register;
  logic        bad_access;
  logic [31:0] local_value;

  assign transfer = hsel & htrans[1] & hready;
  assign word     = haddr[11:2];

  assign core_register = word == 10'h004
                       | word == 10'h005
                       | (word >= 10'h008 && word <= 10'h00E)
                       | (word[9:6] == 4'h1 && {1'b0, word[5:0]} < 7'(PATTERNS));

  assign local_register = word < 10'h003;
  assign bad_access     = hsize != 3'b010
                        | haddr[1:0] != 2'b00
                        | ~(local_register | core_register)
                        | (core_register & core_in_reset);

  assign local_value = word[1] ? {31'd0, core_in_reset} : (word[0] ? INFO_VALUE : ID_VALUE);

  // ----------------------------------------------------------------
  // Bridge, hclk side
  // ----------------------------------------------------------------

  // The address, control and data registers are not reset. They load
  // only when the previous handshake has ended, a cycle before the
  // request rises, and hold through an hclk reset, so a request that
  // the reset cannot withdraw completes with its own address and data.
  // The bridge reset lags hresetn by two edges, so a request is kept
  // from rising by hresetn itself.
  logic       core_pending;
  logic [6:0] pending_address;
  logic       pending_write;
  logic       bridge_loaded;
  logic       bridge_idle;
  logic       bridge_load;
  logic       bridge_done;
  logic       bridge_error;

  assign bridge_idle  = ~bridge_loaded & ~bridge_request & ~acknowledge_seen;
  assign bridge_load  = core_pending & bridge_idle & ~core_in_reset;
  assign bridge_done  = bridge_request & acknowledge_seen;
  assign bridge_error = core_pending & core_in_reset & ~bridge_done;

  always_ff @(posedge hclk) begin
    if (!bridge_reset_n) begin
      bridge_loaded  <= 1'b0;
      bridge_request <= 1'b0;
    end else begin
      bridge_loaded  <= bridge_load;
      bridge_request <= ((bridge_loaded & hresetn) | bridge_request) & ~acknowledge_seen & ~core_in_reset;
    end
  end

  always_ff @(posedge hclk) begin
    if (bridge_load) begin
      bridge_address    <= pending_address;
      bridge_write      <= pending_write;
      bridge_write_data <= hwdata;
    end
  end

  // ----------------------------------------------------------------
  // Slave responses
  // ----------------------------------------------------------------

  logic error_first;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hreadyout       <= 1'b1;
      hresp           <= 1'b0;
      hrdata          <= 32'd0;
      error_first     <= 1'b0;
      core_pending    <= 1'b0;
      pending_address <= 7'd0;
      pending_write   <= 1'b0;
    end else if (error_first) begin
      hreadyout   <= 1'b1;
      error_first <= 1'b0;
    end else if (core_pending) begin
      if (bridge_done) begin
        hreadyout    <= 1'b1;
        core_pending <= 1'b0;
        if (!pending_write)
          hrdata <= core_read_data;
      end else if (bridge_error) begin
        hresp        <= 1'b1;
        error_first  <= 1'b1;
        core_pending <= 1'b0;
      end
    end else if (transfer) begin
      if (bad_access) begin
        hreadyout   <= 1'b0;
        hresp       <= 1'b1;
        error_first <= 1'b1;
      end else if (core_register) begin
        hreadyout       <= 1'b0;
        hresp           <= 1'b0;
        core_pending    <= 1'b1;
        pending_address <= haddr[8:2];
        pending_write   <= hwrite;
      end else begin
        hresp <= 1'b0;
        if (!hwrite)
          hrdata <= local_value;
      end
    end else begin
      hresp <= 1'b0;
    end
  end

endmodule
