// ----------------------------------------------------------------
// hor_scan_tb.sv    Scan shift through every chain of the netlist
// ----------------------------------------------------------------

`timescale 1ns/1ps

module hor_scan_tb;

    localparam int CHAINS  = 16;
    localparam int HISTORY = 8192;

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

    // ------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------

    // Both clocks run at the shift rate. hclk lags by 3 ns, so that its
    // chain is seen to move on its own clock.
    initial core_clk = 1'b0;
    always #5 core_clk = ~core_clk;
    initial begin
        hclk = 1'b0;
        #3;
        forever #5 hclk = ~hclk;
    end

    // ------------------------------------------------------------
    // Expected chains
    // ------------------------------------------------------------

    integer             scan_flops;
    integer             chained;
    integer             chain_count;
    integer             length     [0:CHAINS-1];
    integer             inverting  [0:CHAINS-1];
    logic [8*16-1:0]    clock_name [0:CHAINS-1];
    logic [8*16-1:0]    status     [0:CHAINS-1];
    logic               on_hclk    [0:CHAINS-1];
    integer             cycles;

    task automatic read_chains;
        string  path;
        integer file;
        integer index;
        integer fields;
        if (!$value$plusargs("chains=%s", path)) begin
            $display("SCAN FAIL, no +chains= file given");
            $finish;
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("SCAN FAIL, cannot read %0s", path);
            $finish;
        end
        fields = $fscanf(file, "scan_flops %d chained %d chains %d\n", scan_flops, chained, chain_count);
        if (fields != 3 || chain_count != CHAINS) begin
            $display("SCAN FAIL, %0s does not list %0d chains", path, CHAINS);
            $finish;
        end
        cycles = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            fields = $fscanf(file, "%d %s %d %d %s\n", index, clock_name[chain], length[chain], inverting[chain], status[chain]);
            if (fields != 5 || index != chain || length[chain] < 1) begin
                $display("SCAN FAIL, unparsed line for chain %0d in %0s", chain, path);
                $finish;
            end
            on_hclk[chain] = (clock_name[chain] == "hclk");
            if (2 * length[chain] + 64 > cycles)
                cycles = 2 * length[chain] + 64;
        end
        $fclose(file);
        if (cycles > HISTORY) begin
            $display("SCAN FAIL, chains too long for the %0d-bit history", HISTORY);
            $finish;
        end
    endtask

    // ------------------------------------------------------------
    // Shift and compare
    // ------------------------------------------------------------

    // At falling edge c, scan_out holds the bit applied at falling edge
    // c - length, inverted where the chain inverts. Outputs are ignored until
    // the chain has filled.
    logic [HISTORY-1:0] history    [0:CHAINS-1];
    logic [31:0]        prbs       [0:CHAINS-1];
    integer             compared   [0:CHAINS-1];
    integer             mismatches [0:CHAINS-1];
    integer             first_bad  [0:CHAINS-1];
    integer             core_cycle;
    integer             hclk_cycle;
    logic               shifting;

    task automatic shift_step(input int chain, input int cycle);
        logic expected;
        logic next_bit;
        if (cycle >= length[chain]) begin
            expected = history[chain][cycle - length[chain]] ^ inverting[chain][0];
            compared[chain] = compared[chain] + 1;
            if (scan_out[chain] !== expected) begin
                if (mismatches[chain] == 0)
                    first_bad[chain] = cycle;
                mismatches[chain] = mismatches[chain] + 1;
            end
        end
        prbs[chain] = prbs[chain] ^ (prbs[chain] << 13);
        prbs[chain] = prbs[chain] ^ (prbs[chain] >> 17);
        prbs[chain] = prbs[chain] ^ (prbs[chain] << 5);
        next_bit = prbs[chain][0];
        history[chain][cycle] = next_bit;
        scan_in[chain] = next_bit;
    endtask

    always @(negedge core_clk) begin
        if (shifting && core_cycle < cycles) begin
            for (int chain = 0; chain < CHAINS; chain++)
                if (!on_hclk[chain])
                    shift_step(chain, core_cycle);
            core_cycle = core_cycle + 1;
        end
    end

    always @(negedge hclk) begin
        if (shifting && hclk_cycle < cycles) begin
            for (int chain = 0; chain < CHAINS; chain++)
                if (on_hclk[chain])
                    shift_step(chain, hclk_cycle);
            hclk_cycle = hclk_cycle + 1;
        end
    end

    // ------------------------------------------------------------
    // Shift mode
    // ------------------------------------------------------------

    integer failures;

    initial begin
        scan_en    = 1'b1;
        test_mode  = 1'b1;
        core_rst_n = 1'b1;
        hresetn    = 1'b1;
        scan_in    = '0;
        rec_valid  = '0;
        rec_data   = '0;
        bnd_valid  = 1'b0;
        bnd_data   = '0;
        bnd_slot   = '0;
        bnd_part   = '0;
        desc_valid = 1'b0;
        desc_data  = '0;
        hit_ready  = 1'b0;
        hsel       = 1'b0;
        haddr      = '0;
        htrans     = '0;
        hwrite     = 1'b0;
        hsize      = '0;
        hwdata     = '0;
        hready     = 1'b1;

        read_chains();
        for (int chain = 0; chain < CHAINS; chain++) begin
            prbs[chain]       = 32'h2545_f491 + 32'h9e37_79b9 * chain;
            compared[chain]   = 0;
            mismatches[chain] = 0;
            first_bad[chain]  = -1;
        end
        core_cycle = 0;
        hclk_cycle = 0;
        shifting   = 1'b1;

        wait (core_cycle == cycles && hclk_cycle == cycles);
        shifting = 1'b0;

        // Verdict
        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (status[chain] != "ok") begin
                failures = failures + 1;
                $display("chain %2d  %-8s  length %4d  FAIL, trace: %0s", chain, clock_name[chain], length[chain], status[chain]);
            end else if (clock_name[chain] != "core_clk" && clock_name[chain] != "hclk") begin
                failures = failures + 1;
                $display("chain %2d  %-8s  length %4d  FAIL, not on a shift clock", chain, clock_name[chain], length[chain]);
            end else if (mismatches[chain] != 0 || compared[chain] == 0) begin
                failures = failures + 1;
                $display("chain %2d  %-8s  length %4d  FAIL, %0d of %0d bits differ, first at cycle %0d",
                         chain, clock_name[chain], length[chain], mismatches[chain], compared[chain], first_bad[chain]);
            end else begin
                $display("chain %2d  %-8s  length %4d  %-13s  %4d bits  PASS",
                         chain, clock_name[chain], length[chain], inverting[chain] ? "inverting" : "non-inverting", compared[chain]);
            end
        end
        if (chained != scan_flops) begin
            failures = failures + 1;
            $display("scan flops %0d, on a chain %0d  FAIL", scan_flops, chained);
        end else begin
            $display("scan flops %0d, on a chain %0d  PASS", scan_flops, chained);
        end

        if (failures)
            $display("SCAN FAIL");
        else
            $display("SCAN PASS");
        $finish;
    end

endmodule
