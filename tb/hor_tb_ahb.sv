// ----------------------------------------------------------------
// hor_tb_ahb.sv    AHB-Lite master and response checker
// ----------------------------------------------------------------

`timescale 1ns/1ps

module hor_tb_ahb
  import hor_tb_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_BUSY   = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  // ----------------------------------------------------------------
  // Bus ready of the system
  // ----------------------------------------------------------------

  // A second slave can hold the bus with wait states of its own.
  logic other_active;
  logic other_ready;

  assign hready = other_active ? other_ready : hreadyout;

  // ----------------------------------------------------------------
  // Bus values at the last hclk edge
  // ----------------------------------------------------------------

  logic          edge_hresetn;
  logic          edge_hreadyout;
  logic          edge_hresp;
  logic [31:0]   edge_hrdata;
  bit            edge_taken;

  // Master state; the master drives at the falling edge of hclk
  hor_tb_request address_request;
  hor_tb_request data_request;
  bit            address_on;
  int            sequence_step;
  int            sequence_count;
  hor_tb_request sequence_request;
  logic [31:0]   held_hrdata;

  initial begin
    hsel             = 1'b0;
    haddr            = '0;
    htrans           = TRANS_IDLE;
    hwrite           = 1'b0;
    hsize            = SIZE_WORD;
    hwdata           = '0;
    other_active     = 1'b0;
    other_ready      = 1'b1;
    edge_hresetn     = 1'b0;
    edge_hreadyout   = 1'b1;
    edge_hresp       = 1'b0;
    edge_hrdata      = '0;
    edge_taken       = 1'b0;
    address_request  = null;
    data_request     = null;
    address_on       = 1'b0;
    sequence_step    = 0;
    sequence_count   = 0;
    sequence_request = null;
    held_hrdata      = '0;
  end

  always @(posedge hclk) begin
    edge_hresetn   = hresetn;
    edge_hreadyout = hreadyout;
    edge_hresp     = hresp;
    edge_hrdata    = hrdata;
    edge_taken     = address_on && hready && hresetn;
    if (edge_taken) begin
      address_request.taken_time = $realtime;
      bus.taken_id               = address_request.id;
    end
  end

  // ----------------------------------------------------------------
  // Master
  // ----------------------------------------------------------------

  function automatic void go_idle();
    hsel   = 1'b0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
  endfunction

  function automatic void drive_address(hor_tb_request request);
    hsel            = 1'b1;
    haddr           = request.address;
    htrans          = TRANS_NONSEQ;
    hwrite          = request.write;
    hsize           = request.size;
    address_request = request;
    address_on      = 1'b1;
  endfunction

  function automatic void abandon();
    if (data_request != null) begin
      bus.finish(data_request, 1'b1, 1'b0, '0);
      data_request = null;
    end
    if (address_request != null) begin
      bus.finish(address_request, 1'b1, 1'b0, '0);
      address_request = null;
    end
    if (sequence_request != null) begin
      bus.finish(sequence_request, 1'b1, 1'b0, '0);
      sequence_request = null;
    end
    address_on    = 1'b0;
    sequence_step = 0;
    other_active  = 1'b0;
    other_ready   = 1'b1;
    go_idle();
  endfunction

  // Starts the next waiting request, or drives IDLE
  function automatic void start_next();
    hor_tb_request request;
    if (bus.waiting.size() == 0 || (data_request != null && !bus.waiting[0].pipelined)) begin
      go_idle();
      return;
    end
    request = bus.next();
    case (request.kind)
      KIND_IDLE, KIND_BUSY: begin
        hsel             = 1'b1;
        haddr            = request.address;
        htrans           = (request.kind == KIND_IDLE) ? TRANS_IDLE : TRANS_BUSY;
        hwrite           = request.write;
        hsize            = SIZE_WORD;
        sequence_request = request;
        sequence_step    = 1;
      end
      KIND_BEHIND_OTHER: begin
        // address phase of another slave first
        hsel             = 1'b0;
        haddr            = 12'h000;
        htrans           = TRANS_NONSEQ;
        hwrite           = 1'b1;
        hsize            = SIZE_WORD;
        other_active     = 1'b1;
        other_ready      = 1'b1;
        sequence_request = request;
        sequence_step    = 3;
      end
      default: begin
        drive_address(request);
      end
    endcase
  endfunction

  always @(negedge hclk) begin
    if (bus == null) begin
      go_idle();
    end else if (!hresetn) begin
      abandon();
    end else begin

      // the slave was reset at the last edge
      if (!edge_hresetn) begin
        abandon();
        held_hrdata = '0;
      end

      // data phase that ran up to the last edge
      if (data_request != null) begin
        if (edge_hreadyout) begin
          if (data_request.write || edge_hresp) begin
            if (edge_hrdata != held_hrdata) begin
              fail($sformatf("AHB hrdata changed from 0x%08h to 0x%08h by a write or an ERROR to 0x%03h",
                             held_hrdata, edge_hrdata, data_request.address));
            end
          end else begin
            held_hrdata = edge_hrdata;
          end
          bus.finish(data_request, 1'b0, edge_hresp, edge_hrdata);
          data_request = null;
        end else begin
          data_request.wait_states++;
        end
      end

      // address phase taken at the last edge
      if (address_on && edge_taken) begin
        data_request    = address_request;
        address_request = null;
        address_on      = 1'b0;
        other_active    = 1'b0;
        hwdata          = data_request.write ? data_request.write_data : 32'hDEAD_BEEF;
      end

      // next address phase
      case (sequence_step)
        1: begin
          go_idle();
          hwdata        = 32'hFFFF_FFFF;
          sequence_step = 2;
        end
        2: begin
          bus.finish(sequence_request, 1'b0, 1'b0, '0);
          sequence_request = null;
          sequence_step    = 0;
          start_next();
        end
        3: begin
          // the other slave inserts wait states while ours waits
          other_ready    = 1'b0;
          drive_address(sequence_request);
          hwdata         = ~sequence_request.write_data;
          sequence_count = sequence_request.other_waits;
          sequence_request = null;
          sequence_step  = (sequence_count > 0) ? 4 : 0;
          if (sequence_count == 0) begin
            other_ready = 1'b1;
          end
        end
        4: begin
          sequence_count--;
          if (sequence_count == 0) begin
            other_ready   = 1'b1;
            sequence_step = 0;
          end
        end
        default: begin
          if (!address_on) begin
            start_next();
          end
        end
      endcase
    end
  end

  // ----------------------------------------------------------------
  // Response checker
  // ----------------------------------------------------------------

  bit error_first;
  bit data_phase;
  bit reset_seen;

  initial begin
    error_first = 1'b0;
    data_phase  = 1'b0;
    reset_seen  = 1'b0;
  end

  always @(posedge hclk) begin
    if (!hresetn) begin
      if (reset_seen && (!hreadyout || hresp || hrdata != '0)) begin
        fail($sformatf("AHB slave in reset answers hreadyout %0d hresp %0d hrdata 0x%08h",
                       hreadyout, hresp, hrdata));
      end
      error_first = 1'b0;
      data_phase  = 1'b0;
      reset_seen  = 1'b1;
    end else begin
      reset_seen = 1'b0;
      if (error_first && !(hreadyout && hresp)) begin
        fail("AHB ERROR response without its second cycle");
      end
      if (!error_first && hreadyout && hresp) begin
        fail("AHB ERROR response without its first cycle");
      end
      if (!data_phase && (!hreadyout || hresp)) begin
        fail($sformatf("AHB slave not ready with OKAY outside a data phase (hreadyout %0d hresp %0d)",
                       hreadyout, hresp));
      end
      error_first = !hreadyout && hresp;
      if (data_phase && hreadyout) begin
        data_phase = 1'b0;
      end
      if (hsel && htrans[1] && hready) begin
        data_phase = 1'b1;
      end
    end
  end

endmodule
