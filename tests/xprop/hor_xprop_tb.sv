// ----------------------------------------------------------------
// hor_xprop_tb.sv    Four-state check of control outputs after reset
// ----------------------------------------------------------------

`timescale 1ns/1ps

module hor_xprop_tb;

    logic          core_clk;
    logic          core_rst_n;
    logic [15:0]   rec_valid;
    logic [15:0]   rec_ready;
    logic [1023:0] rec_data;
    logic          bnd_valid;
    logic          bnd_ready;
    logic [255:0]  bnd_data;
    logic [4:0]    bnd_slot;
    logic [1:0]    bnd_part;
    logic          desc_valid;
    logic          desc_ready;
    logic [63:0]   desc_data;
    logic          hit_valid;
    logic          hit_ready;
    logic [63:0]   hit_data;
    logic          hclk;
    logic          hresetn;
    logic          hsel;
    logic [11:0]   haddr;
    logic [1:0]    htrans;
    logic          hwrite;
    logic [2:0]    hsize;
    logic [31:0]   hwdata;
    logic          hready;
    logic          hreadyout;
    logic [31:0]   hrdata;
    logic          hresp;
    logic          scan_en;
    logic          test_mode;
    logic [15:0]   scan_in;
    logic [15:0]   scan_out;

    hor dut (.*);

    // clocks
    initial core_clk = 1'b0;
    always #0.588 core_clk = ~core_clk;
    initial hclk = 1'b0;
    always #1.25 hclk = ~hclk;

    // control outputs
    wire [19:0] control = {rec_ready, bnd_ready, desc_ready, hit_valid, hreadyout};

    integer cycle;
    integer unknown;
    integer skip_reset;

    initial begin
        skip_reset = 0;
        if ($test$plusargs("skip_reset"))
            skip_reset = 1;

        // inputs idle, data unknown
        rec_valid  = '0;
        rec_data   = 'x;
        bnd_valid  = 1'b0;
        bnd_data   = 'x;
        bnd_slot   = 'x;
        bnd_part   = 'x;
        desc_valid = 1'b0;
        desc_data  = 'x;
        hit_ready  = 1'b1;
        hsel       = 1'b0;
        haddr      = 'x;
        htrans     = 2'b00;
        hwrite     = 'x;
        hsize      = 'x;
        hwdata     = 'x;
        hready     = 1'b1;
        scan_en    = 1'b0;
        test_mode  = 1'b0;
        scan_in    = '0;

        // both resets at their minimum length of 16 hclk cycles
        core_rst_n = skip_reset ? 1'b1 : 1'b0;
        hresetn    = skip_reset ? 1'b1 : 1'b0;
        repeat (16) @(posedge hclk);
        #0.3;
        core_rst_n = 1'b1;
        hresetn    = 1'b1;

        // no control output unknown after reset
        unknown = 0;
        for (cycle = 0; cycle < 64; cycle = cycle + 1) begin
            @(negedge core_clk);
            if ($isunknown(control) || $isunknown(hresp)) begin
                unknown = unknown + 1;
                if (unknown <= 4)
                    $display("unknown control output at cycle %0d: %b hresp %b", cycle, control, hresp);
            end
        end

        if (unknown == 0)
            $display("XPROP PASS");
        else
            $display("XPROP FAIL %0d cycles with an unknown control output", unknown);
        $finish;
    end

endmodule
