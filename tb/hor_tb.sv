// ----------------------------------------------------------------
// hor_tb.sv    Self-checking top-level testbench of hor
// ----------------------------------------------------------------

`timescale 1ns/1ps

module hor_tb;

  import hor_tb_pkg::*;

  // ----------------------------------------------------------------
  // Bench limits
  // ----------------------------------------------------------------

  localparam int  IDLE_LIMIT    = 20000;
  localparam int  FAILURE_LIMIT = 30;
  localparam real HCLK_PERIOD   = 2.5;

  // ----------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------

  real    core_period;
  real    reset_ns;
  real    hclk_phase;
  logic   core_clk;
  logic   hclk;
  logic   core_rst_n;
  logic   hresetn;
  string  test_name;
  int     seed;
  longint hclk_edges;

  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.176;
    end
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // The hclk phase is an odd number of picoseconds, so that no hclk edge
  // meets a core_clk edge at 1.176 ns.
  initial begin
    int phase_seed;
    hclk = 1'b0;
    if (!$value$plusargs("seed=%d", phase_seed)) begin
      phase_seed = 1;
    end
    hclk_phase = 0.001 * real'(2 * ((phase_seed * 211 + 83) % 600) + 1);
    #(hclk_phase);
    forever begin
      #(HCLK_PERIOD / 2.0);
      hclk = ~hclk;
    end
  end

  initial begin
    hclk_edges = 0;
  end

  always @(posedge hclk) begin
    hclk_edges++;
  end

  // ----------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------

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

  hor dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready),
    .rec_data   (rec_data),
    .bnd_valid  (bnd_valid),
    .bnd_ready  (bnd_ready),
    .bnd_data   (bnd_data),
    .bnd_slot   (bnd_slot),
    .bnd_part   (bnd_part),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .hit_valid  (hit_valid),
    .hit_ready  (hit_ready),
    .hit_data   (hit_data),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hrdata     (hrdata),
    .hresp      (hresp),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  hor_tb_ahb ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hrdata    (hrdata),
    .hresp     (hresp)
  );

  // ----------------------------------------------------------------
  // Link engine and monitors
  // ----------------------------------------------------------------

  hor_tb_model model;

  bit          forced_valids;
  bit          hit_waiting;
  logic [63:0] hit_waiting_word;
  bit          previous_rst_n;
  int          release_edges;
  bit          release_watch;
  bit          readies_up;
  bit          boundary_up;
  longint      beat_last;
  int          beat_run;
  bit          beat_prefix;
  longint      boundary_taken;
  bit          trace_idle;
  longint      trace_link[4];

  always @(posedge core_clk) begin
    logic [1023:0] data_next;
    model.cycle++;
    now_cycle = model.cycle;

    // Reset checks
    if (!core_rst_n) begin
      if ((rec_ready != '0 || bnd_ready || desc_ready || hit_valid) && $realtime != core_reset_fall) begin
        fail($sformatf("port open while core_rst_n is low: rec_ready %04h bnd_ready %0d desc_ready %0d hit_valid %0d",
                       rec_ready, bnd_ready, desc_ready, hit_valid));
      end
      release_watch = 1'b0;
      hit_waiting   = 1'b0;
      boundary_up   = 1'b0;
    end else begin
      if (!previous_rst_n) begin
        release_watch = 1'b1;
        release_edges = 0;
        readies_up    = 1'b0;
      end
      if (release_watch) begin
        release_edges++;
        if (release_edges <= (test_mode ? 1 : 3) && (rec_ready != '0 || bnd_ready || desc_ready)) begin
          fail($sformatf("ready high too early after core reset release (edge %0d): rec_ready %04h bnd_ready %0d desc_ready %0d",
                         release_edges, rec_ready, bnd_ready, desc_ready));
        end
        if (rec_ready == '1 && bnd_ready && desc_ready) begin
          readies_up    = 1'b1;
          release_watch = 1'b0;
        end else if (release_edges >= (test_mode ? 2 : 5)) begin
          fail($sformatf("readies not up %0d edges after core reset release: rec_ready %04h bnd_ready %0d desc_ready %0d",
                         release_edges - 1, rec_ready, bnd_ready, desc_ready));
          release_watch = 1'b0;
        end
      end

      // A hit once offered stays offered and stable
      if (hit_waiting && (!hit_valid || hit_data != hit_waiting_word)) begin
        fail($sformatf("hit withdrawn or changed before its handshake: was %s, now valid %0d %s",
                       hit_text(hit_waiting_word), hit_valid, hit_text(hit_data)));
      end
      hit_waiting      = hit_valid && !hit_ready;
      hit_waiting_word = hit_data;

      model.count_window(hit_ready, hit_valid);

      // Idle window cycles and boundary link use, on request
      if (trace_idle && model.window_on && model.expect_head < model.expect_count
          && model.block_mix[model.expect_block[model.expect_head]] == 0) begin
        trace_link[{bnd_valid, bnd_ready}]++;
      end
      if (trace_idle && model.window_on && hit_ready && !hit_valid && model.expect_head < model.expect_count
          && model.head_available()) begin
        int n;
        n = model.expect_block[model.expect_head];
        $display("idle cycle %0d: block %0d (mix %0d, hit %0d of %0d), taken at %0d, parts %b, previous parts %b, next desc %0d",
                 model.cycle, n, model.block_mix[n], model.expect_head - model.block_expect_first[n],
                 model.block_expect_count[n], model.expect_record[model.expect_head] >= 0
                 ? model.record_accept[model.expect_record[model.expect_head]] : model.block_first_accept[n],
                 model.block_parts[n], n > 0 ? model.block_parts[n-1] : 4'hF, model.next_desc);
      end

      // bnd_ready stays high from its rise to the next core reset. Test
      // mode hands the core reset to core_rst_n, and leaving it may put
      // the core back into reset, so the watch starts again after it.
      if (test_mode) begin
        boundary_up = 1'b0;
      end else if (bnd_ready) begin
        boundary_up = 1'b1;
      end else if (boundary_up && $realtime != core_reset_fall) begin
        fail("bnd_ready fell after it rose, with core_rst_n high");
        boundary_up = 1'b0;
      end

      // Handshakes
      if (desc_valid && desc_ready) begin
        model.accept_descriptor();
        model.last_progress = model.cycle;
      end
      if (bnd_valid && bnd_ready) begin
        beat_run    = beat_last == model.cycle - 1 ? beat_run + 1 : 1;
        beat_last   = model.cycle;
        beat_prefix = model.bnd_part_selected < 2;
        model.accept_boundary();
        if (boundary_complete(model.bnd_block, model.bnd_part_selected)) begin
          boundary_taken = model.cycle;
        end
        model.last_progress = model.cycle;
      end
      for (int k = 0; k < LANES; k++) begin
        if (rec_valid[k] && rec_ready[k]) begin
          model.accept_record(k);
          model.last_progress = model.cycle;
        end
      end
      if (hit_valid && hit_ready) begin
        model.accept_hit(hit_data);
        model.last_progress = model.cycle;
      end
    end
    previous_rst_n = core_rst_n;

    // Watchdog
    if (model.work_pending() && model.cycle - model.last_progress > IDLE_LIMIT) begin
      fail($sformatf("watchdog: no transfer on any link for %0d cycles", IDLE_LIMIT));
      report_state();
      finish_run();
    end

    // Senders
    if (!forced_valids) begin
      model.drive_descriptor();
      model.drive_boundary();
      model.drive_records();
      desc_valid <= model.desc_on;
      desc_data  <= model.desc_on ? model.block_desc[model.next_desc] : 64'h0;
      bnd_valid  <= model.bnd_on;
      if (model.bnd_on) begin
        bnd_slot <= 5'(model.bnd_block % SLOTS);
        bnd_part <= 2'(model.bnd_part_selected);
        bnd_data <= model.boundary_data();
      end
      data_next = rec_data;
      for (int k = 0; k < LANES; k++) begin
        rec_valid[k] <= model.rec_on[k];
        if (model.rec_on[k]) begin
          data_next[64*k +: 64] = model.record_word_of[model.rec_selected[k]];
        end
      end
      rec_data <= data_next;
    end
    hit_ready <= model.next_hit_ready();

    if (failures >= FAILURE_LIMIT) begin
      $display("  stopping after %0d failures", failures);
      report_state();
      finish_run();
    end
  end

  // True when the beat just taken is the last of the four that a
  // boundary needs, P(n-1) and S(n)
  function automatic bit boundary_complete(int n, int part);
    int b;
    b = part < 2 ? n + 1 : n;
    return b > 0 && b < model.block_count && !model.block_first[b] && model.block_parts[b-1][1:0] == 2'b11
           && model.block_parts[b][3:2] == 2'b11;
  endfunction

  // ----------------------------------------------------------------
  // Run control
  // ----------------------------------------------------------------

  function automatic void report_state();
    model.report();
    $display("  ports: rec_valid %04h rec_ready %04h bnd_valid %0d bnd_ready %0d desc_valid %0d desc_ready %0d hit_valid %0d hit_ready %0d",
             rec_valid, rec_ready, bnd_valid, bnd_ready, desc_valid, desc_ready, hit_valid, hit_ready);
  endfunction

  function automatic void finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d failures)", failures);
    end
    $finish;
  endfunction

  // Waits for count rising edges of core_clk, then for the falling edge
  task automatic wait_core(int count);
    longint target;
    target = model.cycle + count;
    while (model.cycle < target) begin
      @(negedge core_clk);
    end
  endtask

  // One falling edge of a wait that gives up after timeout cycles
  task automatic step(longint start, int timeout, string what);
    @(negedge core_clk);
    if (model.cycle - start > timeout) begin
      fail($sformatf("%s: not reached after %0d cycles", what, timeout));
      report_state();
      finish_run();
    end
  endtask

  // Returns just after the count-th rising edge of hclk from now
  task automatic wait_hclk(int count);
    longint target;
    target = hclk_edges + count;
    while (hclk_edges < target) begin
      @(posedge hclk);
      #0.05;
    end
  endtask

  task automatic wait_drain(int timeout, string what);
    longint start;
    start = model.cycle;
    while (model.work_pending()) begin
      step(start, timeout, {what, ": traffic finished"});
    end
    wait_core(24);
  endtask

  // Waits until every hit of block n has been emitted
  task automatic wait_block_done(int n, int timeout, string what);
    longint start;
    start = model.cycle;
    while (!model.block_done(n)) begin
      step(start, timeout, $sformatf("%s: block %0d finished", what, n));
    end
  endtask

  // ----------------------------------------------------------------
  // Register access
  // ----------------------------------------------------------------

  // Every access waits in the master's queue and is checked when it
  // ends; bus_wait returns once all of them have ended.
  task automatic bus_wait();
    longint start;
    start = hclk_edges;
    while (!bus.idle()) begin
      @(posedge hclk);
      #0.05;
      if (hclk_edges - start > 4000) begin
        fail("AHB access not finished after 4000 hclk cycles");
        report_state();
        finish_run();
      end
    end
  endtask

  // Returns just after the edge that took the address phase of request id
  task automatic wait_taken(int id);
    longint start;
    start = hclk_edges;
    while (bus.taken_id < id && !bus.all[id].done) begin
      @(posedge hclk);
      #0.01;
      if (hclk_edges - start > 100) begin
        fail("AHB address phase not taken after 100 hclk cycles");
        report_state();
        finish_run();
      end
    end
  endtask

  function automatic int read_raw(logic [11:0] address, bit pipelined);
    return bus.push(KIND_TRANSFER, 1'b0, address, 32'h0, SIZE_WORD, pipelined, CHECK_NONE, '0, '0, "");
  endfunction

  function automatic int write_raw(logic [11:0] address, logic [31:0] data, bit pipelined);
    return bus.push(KIND_TRANSFER, 1'b1, address, data, SIZE_WORD, pipelined, CHECK_NONE, '0, '0, "");
  endfunction

  function automatic void check_read(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    void'(bus.push(KIND_TRANSFER, 1'b0, address, 32'h0, SIZE_WORD, 1'b0, CHECK_READ, expected, mask, what));
  endfunction

  function automatic void check_write(logic [11:0] address, logic [31:0] data, string what);
    void'(bus.push(KIND_TRANSFER, 1'b1, address, data, SIZE_WORD, 1'b0, CHECK_OKAY, '0, '0, what));
  endfunction

  function automatic void check_error(bit write, logic [11:0] address, logic [2:0] size, string what);
    void'(bus.push(KIND_TRANSFER, write, address, 32'hFFFF_FFFF, size, 1'b0, CHECK_ERROR, '0, '0, what));
  endfunction

  function automatic void write_length(int p, int value);
    check_write(REG_LENGTH + 12'(4 * p), 32'(value), "length table write");
    model.length_model[4*p +: 4] = 4'(value);
  endfunction

  function automatic void program_lengths(logic [255:0] lengths, int count);
    for (int p = 0; p < count && p < model.patterns; p++) begin
      write_length(p, int'(lengths[4*p +: 4]));
    end
  endfunction

  function automatic void check_length_table(string what);
    for (int p = 0; p < model.patterns; p++) begin
      check_read(REG_LENGTH + 12'(4 * p), 32'(model.length_model[4*p +: 4]), 32'hF, what);
    end
  endfunction

  function automatic void push_counter_checks(string what);
    check_read(REG_HITS_LO,    32'(model.model_hits),          '1, {what, ": HITS_LO"});
    check_read(REG_HITS_HI,    32'(model.model_hits >> 32),    32'h0000_FFFF, {what, ": HITS_HI"});
    check_read(REG_RECORDS,    32'(model.model_records),       '1, {what, ": RECORDS"});
    check_read(REG_STRADDLES,  32'(model.model_straddles),     '1, {what, ": STRADDLES"});
    check_read(REG_BLOCKS,     32'(model.model_blocks),        '1, {what, ": BLOCKS"});
    check_read(REG_OFFSET_ERR, 32'(model.model_offset_errors), '1, {what, ": OFFSET_ERR"});
    check_read(REG_SHORT,      32'(model.model_short),         '1, {what, ": SHORT"});
    check_read(REG_ERRORS, {30'b0, model.model_error_short, model.model_error_offset}, 32'h3, {what, ": ERRORS"});
  endfunction

  task automatic check_counters(string what);
    push_counter_checks(what);
    bus_wait();
  endtask

  // ----------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------

  // A reset that falls exactly at a core_clk edge races that edge in a
  // zero-delay simulation, so the port check skips that one edge.
  realtime core_reset_fall;

  function automatic void assert_core_reset();
    core_rst_n = 1'b0;
    core_reset_fall = $realtime;
    model.core_reset_bench();
  endfunction

  function automatic void assert_hclk_reset();
    hresetn = 1'b0;
    bus.drop_waiting();
  endfunction

  // Holds hresetn for its minimum and releases it just after an hclk edge
  realtime release_time;

  task automatic release_hclk_reset_after(realtime asserted_at);
    wait_hclk(1);
    while ($realtime - 0.05 < asserted_at + reset_ns) begin
      wait_hclk(1);
    end
    hresetn      = 1'b1;
    release_time = $realtime;
  endtask

  // Waits until STATE.core_reset must read 1 after a core reset
  task automatic wait_state_set(realtime asserted_at);
    if ($realtime < asserted_at + core_period + 3.0 * HCLK_PERIOD) begin
      #(asserted_at + core_period + 3.0 * HCLK_PERIOD - $realtime);
    end
    wait_hclk(1);
  endtask

  // Waits for the readies and for STATE.core_reset to clear, then makes
  // a write and a read in the first address phases after that.
  task automatic recover_core(string what);
    int     state_id;
    int     write_id;
    int     read_id;
    longint start;
    int     p;
    start = model.cycle;
    while (!readies_up) begin
      @(negedge core_clk);
      if (model.cycle - start > 8) begin
        fail($sformatf("%s: readies did not rise after core reset", what));
        return;
      end
    end
    wait_hclk(4);
    p        = model.random_below(model.patterns);
    state_id = read_raw(REG_STATE, 1'b0);
    write_id = write_raw(REG_LENGTH + 12'(4 * p), 32'h6, 1'b0);
    read_id  = read_raw(REG_LENGTH + 12'(4 * p), 1'b1);
    bus_wait();
    if (bus.all[state_id].error || bus.all[state_id].read_data[0]) begin
      fail($sformatf("%s: STATE.core_reset still set 3 hclk cycles after the readies rose (0x%08h error %0d)",
                     what, bus.all[state_id].read_data, bus.all[state_id].error));
      start = model.cycle;
      while (bus.all[state_id].error || bus.all[state_id].read_data[0]) begin
        state_id = read_raw(REG_STATE, 1'b0);
        bus_wait();
        if (model.cycle - start > 200) begin
          return;
        end
      end
      write_id = write_raw(REG_LENGTH + 12'(4 * p), 32'h6, 1'b0);
      read_id  = read_raw(REG_LENGTH + 12'(4 * p), 1'b1);
      bus_wait();
    end
    if (bus.all[write_id].error || bus.all[read_id].error || bus.all[read_id].read_data[3:0] != 4'h6) begin
      fail($sformatf("%s: first access after core reset: write error %0d, read error %0d data 0x%08h",
                     what, bus.all[write_id].error, bus.all[read_id].error, bus.all[read_id].read_data));
    end
    model.length_model[4*p +: 4] = 4'h6;
  endtask

  // ----------------------------------------------------------------
  // Start of a run
  // ----------------------------------------------------------------

  task automatic init_bench();
    failures         = 0;
    now_cycle        = 0;
    core_rst_n       = 1'b1;
    hresetn          = 1'b1;
    previous_rst_n   = 1'b1;
    release_watch    = 1'b0;
    release_edges    = 0;
    readies_up       = 1'b0;
    boundary_up      = 1'b0;
    beat_last        = -2;
    beat_run         = 0;
    beat_prefix      = 1'b0;
    boundary_taken   = -1;
    forced_valids    = 1'b0;
    hit_waiting      = 1'b0;
    hit_waiting_word = '0;
    rec_valid        = '0;
    rec_data         = '0;
    bnd_valid        = 1'b0;
    bnd_data         = '0;
    bnd_slot         = '0;
    bnd_part         = '0;
    desc_valid       = 1'b0;
    desc_data        = '0;
    hit_ready        = 1'b0;
    scan_en          = 1'b0;
    test_mode        = 1'b0;
    scan_in          = '0;
    release_time     = 0;
    reset_ns         = 16.0 * HCLK_PERIOD;
    if (34.0 * core_period > reset_ns) begin
      reset_ns = 34.0 * core_period;
    end
  endtask

  // Both resets at their minimum length, then the identity registers
  task automatic power_on();
    realtime asserted_at;
    int      id_id;
    int      info_id;
    logic [31:0] info;
    #1.0;
    asserted_at = $realtime;
    assert_core_reset();
    assert_hclk_reset();
    #(reset_ns);
    core_rst_n = 1'b1;
    id_id   = bus.push(KIND_TRANSFER, 1'b0, REG_ID, 32'h0, SIZE_WORD, 1'b0, CHECK_READ, ID_VALUE, '1,
                       "ID read in the first cycle after hresetn");
    info_id = read_raw(REG_INFO, 1'b0);
    release_hclk_reset_after(asserted_at);
    bus_wait();
    info = bus.all[info_id].read_data;
    if (bus.all[info_id].error || info[7:0] < 8'd48 || info[7:0] > 8'd64 || info[15:8] != 8'd16
        || info[23:16] != 8'd32) begin
      fail($sformatf("INFO reads 0x%08h error %0d", info, bus.all[info_id].error));
    end else begin
      model.patterns = int'(info[7:0]);
    end
    if (bus.all[id_id].taken_time > release_time + HCLK_PERIOD) begin
      fail("bench: ID read not in the first cycle after hresetn");
    end
    recover_core("power-on reset");
  endtask

  // ================================================================
  // Workload: every lane busy, blocks of 4 to 20 hits
  // ================================================================

  task automatic test_workload();
    int blocks;
    if (!$value$plusargs("blocks=%d", blocks)) begin
      blocks = 1200;
    end
    program_lengths(model.random_lengths(0), model.patterns);
    bus_wait();
    model.set_links(100, 100, 100, 100, 0);
    model.force_hit_ready(1'b1);
    model.plan_workload(blocks);
    model.window_on  = 1'b1;
    model.traffic_on = 1'b1;
    wait_drain(40 * blocks + 2000, "workload");
    model.window_on = 1'b0;
    check_counters("workload");
    $display("workload: %0d blocks, %0d hits, %0d window cycles, %0d hits in the window",
             blocks, model.model_hits, model.window_cycles, model.window_hits);
    $display("FIGURE hit_rate %0.4f",
             model.window_cycles == 0 ? 0.0 : real'(model.window_hits) / real'(model.window_cycles));
    if (real'(model.window_hits) < 0.99 * real'(model.window_cycles) || model.window_cycles == 0) begin
      fail($sformatf("workload: %0d hits in %0d window cycles, below one hit per cycle",
                     model.window_hits, model.window_cycles));
    end
  endtask

  // ================================================================
  // Latency: single records with their block retiring
  // ================================================================

  task automatic test_latency();
    int blocks;
    if (!$value$plusargs("blocks=%d", blocks)) begin
      blocks = 48;
    end
    program_lengths(model.random_lengths(0), model.patterns);
    bus_wait();
    model.set_links(100, 100, 100, 100, 0);
    model.force_hit_ready(1'b1);
    model.plan_latency(blocks);
    model.latency_on = 1'b1;
    model.traffic_on = 1'b1;
    for (int n = 0; n < blocks; n++) begin
      for (int r = model.block_record_first[n]; r < model.block_record_first[n] + model.block_record_count[n]; r++) begin
        longint start;
        start = model.cycle;
        while (model.expect_head < model.record_expect[r] || (n > 0 && model.block_parts[n-1] != 4'hF)
               || model.block_parts[n][3:2] != 2'b11) begin
          step(start, 2000, "latency: earlier hits emitted");
        end
        wait_core(24);
        model.record_release[r] = model.cycle;
      end
    end
    wait_drain(4000, "latency");
    model.latency_on = 1'b0;
    check_counters("latency");
    $display("latency: %0d records, mean %0.2f edges", model.latency_samples,
             model.latency_samples == 0 ? 0.0 : real'(model.latency_sum) / real'(model.latency_samples));
    $display("FIGURE record_latency %0d", model.latency_max);
    if (model.latency_max > 8 || model.latency_samples == 0) begin
      fail($sformatf("latency: %0d edges from record to hit over %0d records, the bound is 8",
                     model.latency_max, model.latency_samples));
    end
  endtask

  // ================================================================
  // Random traffic with backpressure on every link
  // ================================================================

  task automatic test_random();
    int blocks;
    int phase;
    if (!$value$plusargs("blocks=%d", blocks)) begin
      blocks = 400;
    end
    program_lengths(model.random_lengths(15), model.patterns);
    bus_wait();
    model.knobs_default();
    model.knob_big_permille = 5;
    model.random_links();
    model.plan_random_blocks(blocks);
    model.traffic_on = 1'b1;
    phase = 0;
    while (phase < 4) begin
      wait_core(1500);
      model.random_links();
      phase++;
    end
    wait_drain(150 * blocks + 20000, "random traffic");
    check_counters("random traffic");
    $display("random: %0d blocks, %0d records, %0d hits, %0d straddle hits, %0d dropped, %0d short",
             model.block_count, model.model_records, model.model_hits, model.model_straddles,
             model.model_offset_errors, model.model_short);
  endtask

  // ================================================================
  // Slot grant with 40 blocks in flight, and a 300-hit block
  // ================================================================

  task automatic test_slots();
    int early;
    int big;
    int even;
    program_lengths(model.random_lengths(0), model.patterns);
    bus_wait();
    model.knobs_default();
    model.knob_first_permille = 0;
    model.knob_short_permille = 0;
    model.set_links(100, 100, 100, 100, 0);

    // 64 KiB early block whose records come late
    early = model.plan_slots_early();
    model.traffic_on = 1'b1;
    wait_core(800);
    if (model.next_desc != SLOTS) begin
      fail($sformatf("slot grant: %0d descriptors accepted while block 0 holds its slot, expected %0d",
                     model.next_desc, SLOTS));
    end
    if (model.expect_head != 0) begin
      fail("hits emitted before the early block");
    end
    model.release_records(early, 2);
    wait_drain(20000, "early block");

    // 300-hit block under backpressure on every link
    model.set_links(60, 40, 100, 12, 30);
    big = model.plan_slots_big();
    wait_drain(40000, "300-hit block");
    $display("slots: block %0d carried %0d records", big, model.block_record_count[big]);

    // slot reuse under random backpressure
    model.knobs_default();
    model.knob_big_permille = 10;
    model.random_links();
    model.plan_random_blocks(120);
    wait_drain(40000, "slot reuse");

    // The slot of an even block is freed while the odd block after it
    // still waits for its records, and no earlier
    model.set_links(100, 100, 100, 100, 0);
    if (model.block_count % 2 == 1) begin
      model.plan_one_lane_blocks(3, 1, 2);
    end
    even = model.plan_slots_odd_held();
    begin
      longint start;
      start = model.cycle;
      while (!(model.block_done(even) && model.block_parts[even] == 4'hF && model.block_parts[even + 1][3:2] == 2'b11
               && model.next_desc >= even + SLOTS)) begin
        step(start, 4000, "odd block held: even block retired");
      end
    end
    wait_core(100);
    $display("slots: block %0d retired, block %0d held, %0d descriptors accepted", even, even + 1, model.next_desc);
    if (model.next_desc != even + SLOTS + 1) begin
      fail($sformatf("slot grant: %0d descriptors accepted with block %0d retired and block %0d held, expected %0d",
                     model.next_desc, even, even + 1, even + SLOTS + 1));
    end
    model.release_records(even + 1, 1);
    wait_drain(8000, "odd block held");
    check_counters("slots");
  endtask

  // ================================================================
  // Resets
  // ================================================================

  int scratch_pattern;
  int scratch_other;

  // Starts a new plan after a core reset. Block 0 says it is not the
  // first of a file, and its suffix vector is full, so that a boundary
  // stitched against the stale prefix vector of slot 31 shows as hits.
  task automatic restart_after_core_reset(int blocks);
    int count;
    count = 0;
    while (count < 8) begin
      write_length(model.random_below(model.patterns - 2), model.random_range(2, 9));
      count++;
    end
    bus_wait();
    model.plan_restart(blocks);
    model.traffic_on = 1'b1;
  endtask

  task automatic core_reset_mid_traffic(string what, bit with_hclk_reset);
    realtime asserted_at;
    realtime core_asserted_at;
    int      state_id;
    wait_core(model.random_range(200, 1200));
    #(model.random_range(1, 99) * core_period / 100.0);
    core_asserted_at = $realtime;
    assert_core_reset();
    if (with_hclk_reset) begin
      #(model.random_range(0, 3000) * 0.001);
      assert_hclk_reset();
    end
    asserted_at = $realtime;
    if (with_hclk_reset) begin
      #(reset_ns);
      core_rst_n = 1'b1;
      release_hclk_reset_after(asserted_at);
    end else begin
      wait_state_set(core_asserted_at);
      state_id = read_raw(REG_STATE, 1'b0);
      check_error(1'b0, REG_HITS_LO, SIZE_WORD, {what, ": core register during core reset"});
      check_error(1'b1, REG_LENGTH, SIZE_WORD, {what, ": core register during core reset"});
      check_read(REG_ID, ID_VALUE, '1, {what, ": ID during core reset"});
      #(asserted_at + reset_ns - $realtime);
      core_rst_n = 1'b1;
      bus_wait();
      if (bus.all[state_id].error || !bus.all[state_id].read_data[0]) begin
        fail($sformatf("%s: STATE reads 0x%08h error %0d during core reset", what, bus.all[state_id].read_data,
                       bus.all[state_id].error));
      end
    end
    recover_core(what);
    push_counter_checks({what, ": after reset"});
    for (int p = 0; p < model.patterns; p += 9) begin
      check_read(REG_LENGTH + 12'(4 * p), 32'(model.length_model[4*p +: 4]), 32'hF, {what, ": LENGTH after reset"});
    end
    bus_wait();
  endtask

  task automatic hclk_reset_mid_traffic(string what);
    realtime asserted_at;
    int      write_id;
    int      read_id;
    int      count;

    // reads in flight while hresetn falls
    count = 0;
    while (count < 40) begin
      void'(read_raw(count % 2 ? REG_RECORDS : REG_ID, 1'b0));
      count++;
    end
    wait_hclk(model.random_range(3, 60));
    #(model.random_range(1, 249) * 0.01);
    asserted_at = $realtime;
    assert_hclk_reset();

    // a write and a read in the first cycle after the release
    write_id = write_raw(REG_LENGTH + 12'(4 * scratch_pattern), 32'h9, 1'b0);
    read_id  = read_raw(REG_LENGTH + 12'(4 * scratch_pattern), 1'b1);
    release_hclk_reset_after(asserted_at);
    check_read(REG_ID, ID_VALUE, '1, {what, ": ID after hresetn"});
    bus_wait();
    if (bus.all[write_id].error || bus.all[read_id].error || bus.all[read_id].read_data[3:0] != 4'h9) begin
      fail($sformatf("%s: first access after hresetn: write error %0d, read error %0d data 0x%08h",
                     what, bus.all[write_id].error, bus.all[read_id].error, bus.all[read_id].read_data));
    end
    if (bus.all[write_id].taken_time > release_time + HCLK_PERIOD) begin
      fail($sformatf("%s: bench: first access not in the first cycle after hresetn", what));
    end
    model.length_model[4*scratch_pattern +: 4] = 4'h9;
  endtask

  // hresetn falls in cycle c of a bridge write; the write is done in the
  // core or not at all, and must be done once its request has been raised.
  task automatic hclk_reset_in_bridge_write(int c, int wait_states);
    realtime     asserted_at;
    realtime     target;
    int          id;
    int          write_id;
    int          read_id;
    int          old_value;
    int          new_value;
    logic [31:0] data;
    old_value = int'(model.length_model[4*scratch_pattern +: 4]);
    new_value = (old_value + 1 + model.random_below(14)) % 16;
    id = write_raw(REG_LENGTH + 12'(4 * scratch_pattern), 32'(new_value), 1'b0);
    wait_taken(id);
    target = bus.all[id].taken_time + c * HCLK_PERIOD + model.random_range(5, 245) * 0.01;
    if (target > $realtime) begin
      #(target - $realtime);
    end
    asserted_at = $realtime;
    assert_hclk_reset();
    write_id = write_raw(REG_LENGTH + 12'(4 * scratch_other), 32'(c % 16), 1'b0);
    read_id  = read_raw(REG_LENGTH + 12'(4 * scratch_other), 1'b1);
    release_hclk_reset_after(asserted_at);
    bus_wait();
    if (bus.all[write_id].error || bus.all[read_id].error || bus.all[read_id].read_data[3:0] != 4'(c % 16)) begin
      fail($sformatf("hresetn in cycle %0d of a bridge write: first access after it: write error %0d, read error %0d data 0x%08h",
                     c, bus.all[write_id].error, bus.all[read_id].error, bus.all[read_id].read_data));
    end
    if (bus.all[write_id].taken_time > release_time + HCLK_PERIOD) begin
      fail($sformatf("hresetn in cycle %0d of a bridge write: bench: first access not in the first cycle after hresetn", c));
    end
    model.length_model[4*scratch_other +: 4] = 4'(c % 16);
    id = read_raw(REG_LENGTH + 12'(4 * scratch_pattern), 1'b0);
    bus_wait();
    data = bus.all[id].read_data;
    if (bus.all[id].error || (data[3:0] != 4'(new_value) && data[3:0] != 4'(old_value))) begin
      fail($sformatf("hresetn in cycle %0d of a bridge write: LENGTH reads 0x%08h error %0d, expected %0d or %0d",
                     c, data, bus.all[id].error, new_value, old_value));
    end else if (c >= wait_states - 1 && data[3:0] != 4'(new_value)) begin
      fail($sformatf("hresetn in cycle %0d of a bridge write (%0d wait states): the raised write was lost, LENGTH reads %0d, expected %0d",
                     c, wait_states, data[3:0], new_value));
    end
    if (data[3:0] == 4'(new_value)) begin
      $display("resets: hresetn in cycle %0d of a bridge write: the write was made", c);
    end else begin
      $display("resets: hresetn in cycle %0d of a bridge write: the write was dropped", c);
    end
    model.length_model[4*scratch_pattern +: 4] = data[3:0];
  endtask

  // core_rst_n falls in cycle c of a bridge access; a read answers its
  // right value with OKAY or ERROR, never anything else.
  task automatic core_reset_in_bridge_access(bit write, int c);
    realtime target;
    int      value;
    int      id;
    value = model.random_range(2, 9);
    write_length(scratch_pattern, value);
    bus_wait();
    if (write) begin
      id = write_raw(REG_LENGTH + 12'(4 * scratch_pattern), 32'h3, 1'b0);
    end else begin
      id = read_raw(REG_LENGTH + 12'(4 * scratch_pattern), 1'b0);
    end
    wait_taken(id);
    target = bus.all[id].taken_time + c * HCLK_PERIOD + model.random_range(5, 245) * 0.01;
    if (target > $realtime) begin
      #(target - $realtime);
    end
    assert_core_reset();
    bus_wait();
    if (!write && !bus.all[id].error && bus.all[id].read_data[3:0] != 4'(value)) begin
      fail($sformatf("core reset in cycle %0d of a bridge read: OKAY with 0x%08h, expected %0d or ERROR",
                     c, bus.all[id].read_data, value));
    end
    #(reset_ns);
    core_rst_n = 1'b1;
    recover_core($sformatf("core reset in cycle %0d of a bridge %s", c, write ? "write" : "read"));
    check_read(REG_LENGTH + 12'(4 * scratch_pattern), 32'(model.length_model[4*scratch_pattern +: 4]), 32'hF,
               "LENGTH after core reset in a bridge access");
    bus_wait();
  endtask

  // core_rst_n falls at a given point of a core_clk cycle while every
  // valid is high and a hit is waiting; no handshake may complete.
  task automatic core_reset_at_phase(real phase);
    longint start;
    int     n;
    restart_after_core_reset(1);
    model.force_hit_ready(1'b0);
    start = model.cycle;
    while (!(hit_valid && model.records_accepted == model.record_count
             && model.parts_done == 4 * model.block_count)) begin
      @(negedge core_clk);
      if (model.cycle - start > 400) begin
        fail("reset phase test: no hit waiting on the output");
        report_state();
        return;
      end
    end
    wait_core(8);
    n = model.plan_block(model.random_below(LANES), 64, 1'b0, 42'h0);
    model.add_random_records(n, 2, 0);
    model.close_block(n);
    @(posedge core_clk);
    #0.02;
    forced_valids = 1'b1;
    rec_valid     = '1;
    rec_data      = {16{64'h8000_0000_0000_0000}};
    bnd_valid     = 1'b1;
    bnd_part      = 2'd2;
    bnd_slot      = 5'd1;
    desc_valid    = 1'b1;
    desc_data     = model.block_desc[n];
    hit_ready     = 1'b1;
    model.force_hit_ready(1'b1);
    #(phase * core_period - 0.02);
    if (!(rec_ready == '1 && bnd_ready && desc_ready && hit_valid)) begin
      fail($sformatf("reset phase %0.2f: ports not open before the reset (rec_ready %04h bnd %0d desc %0d hit_valid %0d)",
                     phase, rec_ready, bnd_ready, desc_ready, hit_valid));
    end
    assert_core_reset();
    #0.005;
    if (rec_ready != '0 || bnd_ready || desc_ready || hit_valid) begin
      fail($sformatf("reset phase %0.2f: readies or hit_valid did not fall at once", phase));
    end
    wait_core(6);
    rec_valid     = '0;
    bnd_valid     = 1'b0;
    desc_valid    = 1'b0;
    forced_valids = 1'b0;
    #(reset_ns - 6 * core_period);
    core_rst_n = 1'b1;
    model.set_links(100, 100, 100, 100, 0);
    recover_core($sformatf("reset at phase %0.2f", phase));
  endtask

  // core_rst_n falls within the cycle after two boundary beats taken
  // back to back, the second a P part (kind 0), or the given number of edges after the last
  // part of a boundary was taken (kind 1 on), while its vectors are
  // written, read and captured (block specification, section 3.2).
  task automatic core_reset_after_beats(int kind);
    longint start;
    bit     seen;
    string  what;
    what  = kind == 0 ? "core reset after two boundary beats back to back, the second of P"
                      : $sformatf("core reset %0d edges after the last part of a boundary", kind - 1);
    start = model.cycle;
    seen  = 1'b0;
    while (!seen) begin
      @(negedge core_clk);
      if (kind == 0) begin
        seen = beat_run >= 2 && beat_last == model.cycle && beat_prefix && bnd_valid;
      end else begin
        seen = boundary_taken == model.cycle - (kind - 1);
      end
      if (model.cycle - start > 4000) begin
        fail($sformatf("%s: no such cycle in 4000", what));
        return;
      end
    end
    $display("resets: %s, at cycle %0d, %0d beats taken, bnd_valid %0d", what, model.cycle, model.parts_done,
             bnd_valid);
    #(model.random_range(5, 45) * core_period / 100.0);
    assert_core_reset();
    #(reset_ns);
    core_rst_n = 1'b1;
    recover_core(what);
  endtask

  task automatic measure_bridge_write(output int wait_states);
    int id;
    int count;
    wait_states = 1000;
    count = 0;
    while (count < 4) begin
      wait_core(model.random_range(0, 3));
      wait_hclk(1);
      id = write_raw(REG_LENGTH + 12'(4 * scratch_other), 32'h5, 1'b0);
      bus_wait();
      if (bus.all[id].error) begin
        fail("bridge write for the wait-state count got ERROR");
      end
      if (bus.all[id].wait_states < wait_states) begin
        wait_states = bus.all[id].wait_states;
      end
      count++;
    end
    model.length_model[4*scratch_other +: 4] = 4'h5;
    $display("resets: bridge write takes %0d wait states at least", wait_states);
  endtask

  task automatic test_resets();
    int wait_states;
    int i;
    int c;
    scratch_pattern = model.patterns - 1;
    scratch_other   = model.patterns - 2;
    model.vector_keep[8*scratch_pattern +: 8] = 8'h00;
    model.vector_keep[8*scratch_other +: 8]   = 8'h00;
    model.knobs_default();
    model.knob_density[0]  = 600;
    model.knob_records_max = 16;

    // core reset alone, mid-traffic
    for (i = 0; i < 3; i++) begin
      model.random_links();
      restart_after_core_reset(400);
      core_reset_mid_traffic($sformatf("core reset %0d mid-traffic", i), 1'b0);
    end

    // core reset with boundary beats in flight, each followed by the
    // traffic of the next step
    for (i = 0; i < 6; i++) begin
      model.set_links(100, 100, 100, 100, 0);
      restart_after_core_reset(200);
      core_reset_after_beats(i);
    end

    // hresetn alone, mid-traffic; the hit stream goes on unharmed
    restart_after_core_reset(400);
    model.random_links();
    for (i = 0; i < 3; i++) begin
      wait_core(model.random_range(100, 600));
      hclk_reset_mid_traffic($sformatf("hresetn %0d mid-traffic", i));
    end

    // hresetn in each cycle of a bridge write, with traffic running
    measure_bridge_write(wait_states);
    for (c = 0; c <= wait_states + 1; c++) begin
      hclk_reset_in_bridge_write(c, wait_states);
    end
    check_length_table("LENGTH table after hresetn in bridge writes");
    wait_drain(60000, "traffic under hresetn");
    check_counters("after hresetn tests");

    // both resets together, mid-traffic
    for (i = 0; i < 2; i++) begin
      model.random_links();
      restart_after_core_reset(300);
      core_reset_mid_traffic($sformatf("both resets %0d mid-traffic", i), 1'b1);
    end

    // core reset in each cycle of a bridge access, from a busy core
    for (c = 0; c <= wait_states + 1; c++) begin
      model.random_links();
      restart_after_core_reset(6);
      core_reset_in_bridge_access(1'b0, c);
      restart_after_core_reset(6);
      core_reset_in_bridge_access(1'b1, c);
    end

    // core reset at several points of a cycle with every valid high
    for (i = 0; i < 7; i++) begin
      model.set_links(100, 100, 100, 100, 0);
      core_reset_at_phase(0.07 + 0.14 * i);
    end

    // In test mode the synchronized reset follows core_rst_n, so the
    // readies rise at the first edge after the release.
    model.set_links(100, 100, 100, 100, 0);
    restart_after_core_reset(20);
    wait_core(60);
    #(core_period * 0.2);
    test_mode = 1'b1;
    assert_core_reset();
    #0.005;
    if (rec_ready != '0 || bnd_ready || desc_ready || hit_valid) begin
      fail("test mode: readies or hit_valid did not fall at once");
    end
    #(reset_ns);
    core_rst_n = 1'b1;
    recover_core("test-mode reset");
    test_mode = 1'b0;

    // Leaving test mode one edge after a release made in test mode hands
    // the core and the port gates back to their synchronizers, which have
    // seen one edge only. The readies and hit_valid must fall with
    // test_mode and stay low until the core leaves reset.
    model.set_links(100, 100, 100, 100, 0);
    restart_after_core_reset(20);
    wait_core(60);
    #(core_period * 0.2);
    test_mode = 1'b1;
    assert_core_reset();
    #(reset_ns);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(posedge core_clk);
    #(core_period * 0.25);
    test_mode = 1'b0;
    #0.005;
    if (rec_ready != '0 || bnd_ready || desc_ready || hit_valid) begin
      fail($sformatf("test mode left one edge after the release: rec_ready %04h bnd_ready %0d desc_ready %0d hit_valid %0d before the core left reset",
                     rec_ready, bnd_ready, desc_ready, hit_valid));
    end
    for (i = 0; i < 2; i++) begin
      @(negedge core_clk);
      if (rec_ready != '0 || bnd_ready || desc_ready || hit_valid) begin
        fail($sformatf("test mode left one edge after the release: rec_ready %04h bnd_ready %0d desc_ready %0d hit_valid %0d at falling edge %0d, before the core left reset",
                       rec_ready, bnd_ready, desc_ready, hit_valid, i + 1));
      end
    end
    recover_core("test mode left one edge after the release");

    // traffic after the last reset
    model.random_links();
    restart_after_core_reset(150);
    wait_drain(40000, "after resets");
    check_counters("after resets");
  endtask

  // ================================================================
  // Registers
  // ================================================================

  task automatic test_registers();
    logic [31:0] data;
    longint      hits_before;
    longint      hits_after;
    longint      records_before;
    longint      records_after;
    longint      hits_total;
    longint      records_total;
    longint      hits_base;
    int          attempt;
    int          straddle_pattern;
    int          ambiguous;
    int          id;
    int          write_id;
    int          read_id;
    int          hits_id;
    int          records_id;
    int          n;
    int          previous;
    realtime     asserted_at;

    // identity and reset values
    check_read(REG_ID, ID_VALUE, '1, "ID");
    check_read(REG_INFO, {8'd0, 8'd32, 8'd16, 8'(model.patterns)}, 32'h00FF_FFFF, "INFO");
    check_read(REG_STATE, 32'h0, 32'h1, "STATE");
    push_counter_checks("after reset");
    check_length_table("LENGTH after reset");

    // length table with other bits written
    model.random_length_words();
    for (int p = 0; p < model.patterns; p++) begin
      check_write(REG_LENGTH + 12'(4 * p), model.length_words[p], "LENGTH write");
    end
    check_length_table("LENGTH read back");

    // writes to read-only registers are ignored with OKAY
    check_write(REG_ID, 32'h0, "ID write");
    check_write(REG_INFO, 32'h0, "INFO write");
    check_write(REG_STATE, 32'h1, "STATE write");
    check_write(REG_HITS_LO, 32'h1234, "HITS_LO write");
    check_write(REG_HITS_HI, 32'h1234, "HITS_HI write");
    check_write(REG_RECORDS, 32'h1234, "RECORDS write");
    check_write(REG_STRADDLES, 32'h1234, "STRADDLES write");
    check_write(REG_BLOCKS, 32'h1234, "BLOCKS write");
    check_write(REG_OFFSET_ERR, 32'h1234, "OFFSET_ERR write");
    check_write(REG_SHORT, 32'h1234, "SHORT write");
    check_read(REG_ID, ID_VALUE, '1, "ID after write");
    check_read(REG_INFO, {8'd0, 8'd32, 8'd16, 8'(model.patterns)}, 32'h00FF_FFFF, "INFO after write");
    check_read(REG_STATE, 32'h0, 32'h1, "STATE after write");
    push_counter_checks("after read-only writes");
    check_read(REG_CLEAR, 32'h0, '1, "CLEAR read");

    // ERROR responses: sizes, alignment, unmapped addresses
    for (int s = 0; s < 8; s++) begin
      if (s != int'(SIZE_WORD)) begin
        check_error(1'b0, REG_ID, 3'(s), "size");
        check_error(1'b1, REG_LENGTH + 12'h8, 3'(s), "size");
        check_error(1'b0, REG_RECORDS, 3'(s), "size");
      end
    end
    check_read(REG_LENGTH + 12'h8, 32'(model.length_model[8 +: 4]), 32'hF, "LENGTH after sized writes");
    for (int a = 1; a < 4; a++) begin
      check_error(1'b0, REG_ID + 12'(a), SIZE_WORD, "unaligned");
      check_error(1'b1, REG_LENGTH + 12'(a), SIZE_WORD, "unaligned");
      check_error(1'b1, REG_CLEAR + 12'(a), SIZE_WORD, "unaligned");
    end
    check_read(REG_LENGTH, 32'(model.length_model[0 +: 4]), 32'hF, "LENGTH after unaligned writes");
    model.unmapped_addresses();
    foreach (model.address_list[i]) begin
      check_error(1'b0, model.address_list[i], SIZE_WORD, "unmapped");
      check_error(1'b1, model.address_list[i], SIZE_WORD, "unmapped");
    end
    check_length_table("LENGTH after unmapped writes");

    // IDLE and BUSY transfers and a transfer behind another slave
    void'(bus.push(KIND_IDLE, 1'b1, REG_CLEAR, 32'h0, SIZE_WORD, 1'b0, CHECK_NONE, '0, '0, "IDLE transfer"));
    void'(bus.push(KIND_BUSY, 1'b1, REG_LENGTH, 32'h0, SIZE_WORD, 1'b0, CHECK_NONE, '0, '0, "BUSY transfer"));
    check_read(REG_LENGTH, 32'(model.length_model[0 +: 4]), 32'hF, "LENGTH after IDLE and BUSY transfers");
    for (int w = 1; w <= 3; w++) begin
      id = bus.push(KIND_BEHIND_OTHER, 1'b1, REG_LENGTH + 12'(4 * w), 32'(w + 4), SIZE_WORD, 1'b0, CHECK_OKAY,
                    '0, '0, "write behind another slave");
      bus.all[id].other_waits = w;
      model.length_model[4*w +: 4] = 4'(w + 4);
      check_read(REG_LENGTH + 12'(4 * w), 32'(w + 4), 32'hF, "write behind another slave");
    end
    push_counter_checks("after IDLE, BUSY and other-slave transfers");

    // back-to-back write and read
    check_write(REG_LENGTH + 12'h10, 32'h7, "back-to-back write and read");
    void'(bus.push(KIND_TRANSFER, 1'b0, REG_LENGTH + 12'h10, 32'h0, SIZE_WORD, 1'b1, CHECK_READ, 32'h7, 32'hF,
                   "back-to-back write and read"));
    model.length_model[16 +: 4] = 4'h7;
    bus_wait();

    // core registers during core reset
    @(negedge core_clk);
    asserted_at = $realtime;
    assert_core_reset();
    wait_state_set(asserted_at);
    check_read(REG_STATE, 32'h1, 32'h1, "STATE during core reset");
    check_error(1'b0, REG_ERRORS, SIZE_WORD, "core register during core reset");
    check_error(1'b1, REG_LENGTH + 12'h4, SIZE_WORD, "core register during core reset");
    check_error(1'b0, REG_HITS_LO, SIZE_WORD, "core register during core reset");
    check_read(REG_ID, ID_VALUE, '1, "ID during core reset");
    check_read(REG_INFO, {8'd0, 8'd32, 8'd16, 8'(model.patterns)}, 32'h00FF_FFFF, "INFO during core reset");
    bus_wait();
    #(reset_ns);
    core_rst_n = 1'b1;
    recover_core("register test reset");
    check_length_table("LENGTH cleared by core reset");
    bus_wait();

    // error flags and counters from traffic with dropped records and short blocks
    program_lengths(model.random_lengths(0), model.patterns);
    bus_wait();
    model.knobs_default();
    model.knob_error_permille        = 150;
    model.knob_short_permille        = 80;
    model.knob_short_inside_permille = 600;
    model.set_links(90, 90, 90, 80, 5);
    model.plan_random_blocks(80);
    model.plan_short_block();
    model.traffic_on = 1'b1;
    wait_drain(30000, "register traffic");
    check_counters("register traffic");
    if (!model.model_error_offset || !model.model_error_short) begin
      fail("bench: register traffic made no offset error or no short block");
    end

    // ERRORS is write-one-to-clear, bit by bit
    check_write(REG_ERRORS, 32'h0, "ERRORS write 0");
    check_read(REG_ERRORS, 32'h3, 32'h3, "ERRORS after writing 0");
    check_write(REG_ERRORS, 32'h1, "ERRORS clear offset");
    check_read(REG_ERRORS, 32'h2, 32'h3, "ERRORS after clearing offset");
    check_write(REG_ERRORS, 32'h2, "ERRORS clear short");
    check_read(REG_ERRORS, 32'h0, 32'h3, "ERRORS after clearing short");
    model.model_error_offset = 1'b0;
    model.model_error_short  = 1'b0;

    // CLEAR with bit 0 clear does nothing, with bit 0 set clears every counter
    check_write(REG_CLEAR, 32'hFFFF_FFFE, "CLEAR with bit 0 low");
    push_counter_checks("after CLEAR with bit 0 low");
    check_write(REG_CLEAR, 32'h1, "CLEAR");
    model.clear_model_counters();
    push_counter_checks("after CLEAR");
    check_read(REG_HITS_HI, 32'h0, 32'hFFFF, "HITS_HI without a HITS_LO read");
    bus_wait();

    // CLEAR during traffic: an increment in the clear cycle is lost, so
    // each counter holds the events after a cycle within the write. The
    // write is repeated until hits and records were taken during it.
    model.set_links(100, 100, 100, 100, 0);
    model.plan_random_blocks(200);
    wait_core(400);
    attempt = 0;
    do begin
      hits_before    = model.hits_emitted;
      records_before = model.records_accepted;
      wait_hclk(1);
      check_write(REG_CLEAR, 32'h1, "CLEAR during traffic");
      bus_wait();
      hits_after    = model.hits_emitted;
      records_after = model.records_accepted;
      attempt++;
    end while ((hits_after == hits_before || records_after == records_before) && attempt < 8);
    if (hits_after == hits_before || records_after == records_before) begin
      fail("bench: no traffic during the CLEAR write");
    end
    wait_drain(40000, "traffic around CLEAR");
    hits_total    = model.hits_emitted;
    records_total = model.records_accepted;
    hits_id    = read_raw(REG_HITS_LO, 1'b0);
    records_id = read_raw(REG_RECORDS, 1'b0);
    bus_wait();
    data = bus.all[hits_id].read_data;
    if (bus.all[hits_id].error || longint'(data) > hits_total - hits_before
        || longint'(data) < hits_total - hits_after) begin
      fail($sformatf("HITS after CLEAR during traffic: %0d, expected %0d to %0d", data,
                     hits_total - hits_after, hits_total - hits_before));
    end
    data = bus.all[records_id].read_data;
    if (bus.all[records_id].error || longint'(data) > records_total - records_before
        || longint'(data) < records_total - records_after) begin
      fail($sformatf("RECORDS after CLEAR during traffic: %0d, expected %0d to %0d", data,
                     records_total - records_after, records_total - records_before));
    end

    // A counter read during traffic returns a count between the events
    // before its address phase and those after its end, counted from
    // the value read after the CLEAR above.
    hits_base = longint'(bus.all[hits_id].read_data) - hits_total;
    model.plan_random_blocks(60);
    wait_core(300);
    attempt = 0;
    do begin
      hits_before = model.hits_emitted;
      wait_hclk(1);
      hits_id = read_raw(REG_HITS_LO, 1'b0);
      bus_wait();
      hits_after = model.hits_emitted;
      data = bus.all[hits_id].read_data;
      if (bus.all[hits_id].error || longint'(data) < hits_base + hits_before
          || longint'(data) > hits_base + hits_after) begin
        fail($sformatf("HITS_LO read during traffic: %0d, expected %0d to %0d", data,
                       hits_base + hits_before, hits_base + hits_after));
      end
      attempt++;
    end while (hits_after == hits_before && attempt < 8);
    if (hits_after == hits_before) begin
      fail("bench: no traffic during the counter read");
    end
    wait_drain(40000, "traffic around a counter read");
    check_write(REG_CLEAR, 32'h1, "CLEAR after traffic");
    model.clear_model_counters();
    push_counter_checks("after CLEAR following traffic");

    // An ERRORS clear that meets error events: events after the write
    // leave the bit set. The last block drops its last record, and it
    // must not have started when the write ends.
    check_write(REG_ERRORS, 32'h3, "ERRORS clear before traffic");
    bus_wait();
    model.model_error_offset  = 1'b0;
    model.model_error_short   = 1'b0;
    model.knob_error_permille = 1000;
    model.knob_short_permille = 0;
    model.plan_random_blocks(60);
    n = model.plan_dropping_block();
    wait_core(150);
    wait_hclk(1);
    check_write(REG_ERRORS, 32'h1, "ERRORS clear during offset errors");
    bus_wait();
    if (model.expect_head >= model.block_expect_first[n]) begin
      fail("bench: traffic ended before the ERRORS write");
    end
    wait_drain(40000, "traffic around ERRORS clear");
    check_read(REG_ERRORS, 32'h1, 32'h1, "ERRORS.offset set by errors after its clear");
    model.knobs_default();

    // HITS_LO snapshots HITS_HI
    void'(read_raw(REG_HITS_LO, 1'b0));
    check_read(REG_HITS_HI, 32'h0, 32'hFFFF, "HITS_HI snapshot");
    bus_wait();

    // LENGTH write during a stitch: a loaded boundary keeps its table,
    // a boundary loaded later uses the new one.
    straddle_pattern = 5;
    write_length(straddle_pattern, 5);
    bus_wait();
    model.set_links(100, 100, 100, 100, 0);
    model.plan_length_old(straddle_pattern);
    wait_drain(4000, "LENGTH test, old table");

    // boundary into the next block is loaded while the merge front
    // waits on a long block
    model.force_hit_ready(1'b0);
    ambiguous = model.plan_length_change(straddle_pattern);
    begin
      longint start;
      start = model.cycle;
      while (!(model.parts_done >= 4 * ambiguous + 2 && model.block_parts[ambiguous - 1] == 4'hF)) begin
        step(start, 4000, "LENGTH test: parts before the write");
      end
    end
    wait_core(40);
    write_length(straddle_pattern, 7);
    bus_wait();
    model.part_release[4*ambiguous + 0] = model.cycle;
    model.part_release[4*ambiguous + 1] = model.cycle;
    model.force_hit_ready(1'b1);
    wait_drain(4000, "LENGTH test");
    check_counters("registers");
  endtask

  // ================================================================
  // Ordering cases
  // ================================================================

  // Rate over a set of blocks whose records were all buffered before the
  // output opened; rate_gaps counts the cycles without a hit.
  int rate_gaps;

  task automatic buffered_rate(int first_block, int last_block, string what);
    longint start;
    longint finish;
    int     hits;
    longint stall_start;
    stall_start = model.cycle;
    while (!(model.next_desc > last_block
             && model.records_accepted >= model.block_record_first[last_block] + model.block_record_count[last_block]
             && model.parts_done >= 4 * (last_block + 1))) begin
      step(stall_start, 6000, {what, ": blocks buffered"});
    end
    wait_core(60);
    model.force_hit_ready(1'b1);
    @(negedge core_clk);
    start = model.cycle + 1;
    wait_block_done(last_block, 4000, what);
    finish = model.expect_cycle[model.block_expect_first[last_block] + model.block_expect_count[last_block] - 1];
    hits = model.block_expect_first[last_block] + model.block_expect_count[last_block]
           - model.block_expect_first[first_block];
    $display("%s: %0d hits in %0d cycles", what, hits, finish - start + 1);
    rate_gaps = int'(finish - start + 1) - hits;
    if (real'(hits) < 0.99 * real'(finish - start + 1)) begin
      fail($sformatf("%s: %0d hits took %0d cycles with the output ready, below one hit per cycle",
                     what, hits, finish - start + 1));
    end
  endtask

  // Waits until block n has sent its records and parts, and block
  // parts_block its suffix parts
  task automatic wait_sent(int n, int parts_block, string what);
    longint start;
    start = model.cycle;
    while (!(model.block_records_sent[n] == model.block_record_count[n] && model.block_parts[n] == 4'hF
             && model.block_parts[parts_block][3:2] == 2'b11)) begin
      step(start, 4000, what);
    end
  endtask

  // True when block n's held part is the only part missing from the
  // boundary that needs it
  function automatic bit held_part_last(int n, int part);
    logic [3:0] others;
    others = model.block_parts[n] | (4'b0001 << part);
    if (part < 2) begin
      return others == 4'hF && (n + 1 >= model.block_count
                                || (model.next_desc > n + 1 && model.block_parts[n+1][3:2] == 2'b11));
    end
    return others[3:2] == 2'b11 && model.block_parts[n-1][1:0] == 2'b11;
  endfunction

  // Each block's held part is sent 24 cycles after the rest of its
  // boundary, once the blocks before that boundary have retired, so
  // that the stitch waits for nothing else. The stale words differ from
  // the part in every slot. The boundary's block has no hit before that
  // part, and a stale word read in its place gives wrong straddle hits.
  task automatic part_late(int part);
    int first;
    int b;
    model.plan_stale_vectors();
    wait_drain(6000, "stale vectors");
    first = model.plan_part_late(part);
    for (int n = first; n <= first + SLOTS; n++) begin
      longint start;
      b     = part < 2 ? n + 1 : n;
      start = model.cycle;
      while (!(held_part_last(n, part) && model.block_done(b - 1))) begin
        step(start, 4000, $sformatf("part %0d late: block %0d short of that part alone", part, n));
      end
      wait_core(24);
      if (b < model.block_count && model.block_hits_left[b] != model.block_expect_count[b]) begin
        fail($sformatf("part %0d late: block %0d emitted a hit before part %0d of block %0d was sent",
                       part, b, part, n));
      end
      model.part_release[4*n + part] = model.cycle;
    end
    wait_drain(6000, $sformatf("part %0d late", part));
  endtask

  // N's records arrive one per cycle with the decision waiting for
  // each, N+1 needs one cycle, and N+2 waits on lane with all its
  // records. The channel grants lane as N's end record enters, and the
  // hits of N, N+1 and N+2 leave with no idle cycle (Rombowline-HOR
  // interface specification, section 3.5).
  task automatic refill_at_decision(int lane, int parity);
    int     n;
    int     hits;
    longint start;
    longint first;
    longint last;
    if (model.block_count % 2 != parity) begin
      model.plan_one_lane_blocks((lane + 3) % LANES, 1, 4);
    end
    n = model.plan_refill(lane, (lane + 5) % LANES, (lane + 9) % LANES);
    start = model.cycle;
    while (!(model.block_done(n - 1) && model.next_desc > n + 2 && model.block_parts[n][3:2] == 2'b11
             && model.block_parts[n+1] == 4'hF && model.block_parts[n+2] == 4'hF
             && model.block_records_sent[n+2] == model.block_record_count[n+2])) begin
      step(start, 4000, $sformatf("refill from lane %0d: blocks %0d and %0d taken", lane, n + 1, n + 2));
    end
    wait_core(30);
    model.release_records(n, 1);
    wait_block_done(n + 2, 4000, $sformatf("refill from lane %0d", lane));
    first = model.expect_cycle[model.block_expect_first[n]];
    last  = model.expect_cycle[model.block_expect_first[n+2] + model.block_expect_count[n+2] - 1];
    hits  = model.block_expect_first[n+2] + model.block_expect_count[n+2] - model.block_expect_first[n];
    if (last - first + 1 != hits) begin
      fail($sformatf("refill from lane %0d, channel %0d: %0d hits of blocks %0d to %0d took %0d cycles",
                     lane, parity, hits, n, n + 2, last - first + 1));
    end
  endtask

  task automatic test_ordering();
    logic [255:0] lengths;
    int first_block;
    int n;
    int a;
    int b;
    int v;
    int i;

    // L(p) = 2 + p mod 8
    lengths = model.cyclic_lengths();
    program_lengths(lengths, model.patterns);
    bus_wait();
    model.set_links(100, 100, 100, 100, 0);
    model.knobs_default();
    model.traffic_on = 1'b1;

    // R1: blocks of 10 hits, no bubble at block ends
    model.force_hit_ready(1'b0);
    first_block = model.block_count;
    model.plan_ten_hit_blocks(20);
    buffered_rate(first_block, model.block_count - 1, "R1 ten-hit blocks");
    wait_drain(4000, "R1");

    // R3: blocks of 4 hits, mixed records and straddle hits
    model.force_hit_ready(1'b0);
    first_block = model.block_count;
    model.plan_four_hit_blocks(40);
    buffered_rate(first_block, first_block + 30, "R3 four-hit blocks");
    wait_drain(4000, "R3");

    // Blocks in a row on lane 15, one record per cycle from that lane
    model.force_hit_ready(1'b0);
    first_block = model.block_count;
    model.plan_one_lane_blocks(15, 12, 8);
    buffered_rate(first_block, model.block_count - 1, "lane 15 blocks in a row");
    if (rate_gaps != 0) begin
      fail($sformatf("lane 15 blocks in a row: %0d cycles without a hit", rate_gaps));
    end
    wait_drain(4000, "lane 15 blocks");

    // Even blocks of 5 records on lane 2 between blocks of 3 on other lanes
    model.force_hit_ready(1'b0);
    if (model.block_count % 2 == 1) begin
      model.plan_one_lane_blocks(9, 1, 4);
    end
    first_block = model.block_count;
    model.plan_alternating_blocks(2, 16, 5, 3);
    buffered_rate(first_block, model.block_count - 1, "lane 2 alternating");
    if (rate_gaps != 0) begin
      fail($sformatf("lane 2 alternating: %0d cycles without a hit", rate_gaps));
    end
    wait_drain(4000, "lane 2 alternating");

    // R2 (a): the straddle hit of N+1 at offset 3 waits for N's records
    model.force_hit_ready(1'b0);
    a = model.plan_case_r2a();
    b = a + 1;
    wait_sent(a, b, "R2 (a): block sent");
    wait_core(50);
    model.force_hit_ready(1'b1);
    wait_drain(4000, "R2 (a)");

    // R2 (b): N+1's record at offset 2 arrives after its straddle hit at 5
    a = model.plan_case_r2b();
    b = a + 1;
    n = a + 2;
    wait_block_done(a, 4000, "R2 (b)");
    wait_core(30);
    model.record_release[model.block_record_first[b]] = model.cycle;
    wait_block_done(b, 4000, "R2 (b)");
    wait_core(30);
    model.record_release[model.block_record_first[n]] = model.cycle;
    wait_drain(4000, "R2 (b)");

    // R2 (c): a long walk over every column, records at 7 to 12 waiting
    model.plan_case_r2c();
    wait_drain(6000, "R2 (c)");

    // R6: consecutive blocks alternating between two lanes, and on one lane
    model.set_links(100, 100, 100, 45, 20);
    model.plan_case_r6();
    wait_drain(20000, "R6");
    model.set_links(100, 100, 100, 100, 0);

    // R12: a block shorter than 8 bytes inside a file
    model.plan_case_r12();
    wait_drain(6000, "R12");
    check_counters("R12");

    // (i): one record at offset 2 ends N+1, a 9-byte pattern straddles
    // into it at offset 5, and later straddle hits follow
    for (v = 0; v < 3; v++) begin
      a = model.plan_case_i(v);
      b = a + 1;
      if (v == 1) begin
        wait_block_done(a, 4000, "case (i)");
        wait_core(40);
        model.record_release[model.block_record_first[b]] = model.cycle;
      end
      wait_drain(6000, "case (i)");
    end

    // (ii): channel of N+2 full from lane 3 while long N+1 retires,
    // then N+4 on lane 7; both parities of N
    for (v = 0; v < 2; v++) begin
      model.set_links(100, 100, 100, 40, 30);
      model.plan_case_ii(v);
      wait_drain(20000, "case (ii)");
    end
    model.set_links(100, 100, 100, 100, 0);

    // R13 and (iii) need stale prefix vectors in every slot
    model.plan_stale_vectors();
    wait_drain(6000, "stale vectors");

    // R13: prefix beats arrive while the stitch waits for them
    for (i = 0; i < 8; i++) begin
      a = model.plan_case_r13(i);
      if (i >= 4) begin
        wait_core(i * 3);
        model.part_release[4*a + 2 + i % 2] = model.cycle;
        wait_core(i - 3);
        model.part_release[4*a + 3 - i % 2] = model.cycle;
      end
      begin
        longint start;
        start = model.cycle;
        while (model.block_hits_left[a] == model.block_expect_count[a] && model.block_expect_count[a] > 0) begin
          step(start, 4000, "R13: first hit of the block");
        end
      end
      wait_core(i);
      model.part_release[4*a + i % 2] = model.cycle;
      wait_core(i % 3);
      model.part_release[4*a + 1 - i % 2] = model.cycle;
      wait_drain(4000, "R13");
    end

    // (iii): N ends a file, N+1 starts the next, P(N) comes late
    a = model.plan_case_iii();
    begin
      longint start;
      int     last;
      last  = a + SLOTS - 1;
      start = model.cycle;
      while (!(model.expect_head >= model.block_expect_first[last] + model.block_expect_count[last])) begin
        step(start, 8000, "case (iii): blocks after the late prefix vector retired");
      end
    end
    wait_core(200);
    if (model.next_desc != a + SLOTS) begin
      fail($sformatf("case (iii): %0d descriptors accepted while P(%0d) is missing, expected %0d",
                     model.next_desc, a, a + SLOTS));
    end
    model.part_release[4*a + 0] = model.cycle;
    model.part_release[4*a + 1] = model.cycle;
    wait_drain(8000, "case (iii)");

    // Each part in turn the last of its boundary, in every slot
    for (i = 0; i < 4; i++) begin
      part_late(i);
    end

    // Refill of each channel from each lane
    model.force_hit_ready(1'b1);
    for (i = 0; i < 2 * LANES; i++) begin
      refill_at_decision(i / 2, i % 2);
    end
    wait_drain(4000, "refill");
    check_counters("ordering");

    // R15: the first block after a core reset is the first of a file
    model.plan_stale_vectors();
    wait_drain(6000, "stale vectors before reset");
    @(negedge core_clk);
    #(core_period * 0.3);
    assert_core_reset();
    #(reset_ns);
    core_rst_n = 1'b1;
    recover_core("R15 reset");
    program_lengths(lengths, model.patterns);
    bus_wait();
    model.plan_case_r15();
    model.traffic_on = 1'b1;
    wait_drain(4000, "R15");
    check_counters("R15");
  endtask

  // ================================================================
  // Uneven blocks and the bound of 4 hits per block
  // ================================================================

  // Each mix is a list of block hit counts, repeated over its blocks.
  // Every 2 consecutive blocks need at least 8 cycles. The mix with
  // single 1-hit blocks between long blocks is in both lists.
  string streamed_mixes[$] = '{"9,1", "8,2", "1,12,1,10,1,14,1,11", "7,1", "1,7", "6,2", "2,6"};
  string buffered_mixes[$] = '{"7,1", "1,7", "6,2", "2,6", "1,12,1,10,1,14,1,11"};

  // Streamed at exactly 4 hits on average, the boundary link and both
  // vector memories are busy in every cycle, and a few idle cycles are
  // allowed (interface specification, section 3.5).
  string exact_mixes[$] = '{"7,1", "1,7", "6,2", "2,6"};
  real   exact_floor    = 0.995;

  function automatic bit exact_mix(string mix);
    foreach (exact_mixes[m]) begin
      if (exact_mixes[m] == mix) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic count_list_t mix_sizes(string text);
    count_list_t sizes;
    int          value;
    bit          digits;
    value  = 0;
    digits = 1'b0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i < text.len() && text[i] >= 8'h30 && text[i] <= 8'h39) begin
        value  = 10 * value + int'(text[i]) - 48;
        digits = 1'b1;
      end else begin
        if (digits) begin
          sizes.push_back(value);
        end
        value  = 0;
        digits = 1'b0;
      end
    end
    if (sizes.size() == 0) begin
      fail($sformatf("bench: mix '%s' has no block", text));
      sizes.push_back(4);
    end
    return sizes;
  endfunction

  function automatic real mix_rate(int m);
    return model.mix_cycles[m] == 0 ? 0.0 : real'(model.mix_hits[m]) / real'(model.mix_cycles[m]);
  endfunction

  // Each mix behind a lead-in of workload blocks, with every link open as
  // in the workload run. The lead-in fills the pipeline and counts for no
  // mix. A mix needs some 200 blocks before its rate settles, as the
  // boundary link first spends the lead it took during the lead-in.
  task automatic stream_mix(int m, string mix, int blocks);
    model.set_links(100, 100, 100, 100, 0);
    model.force_hit_ready(1'b1);
    model.mix_current = -1;
    model.plan_mix('{4, 20, 12, 8, 16, 6, 14, 10}, 24, 1'b1);
    model.mix_current = m;
    model.plan_mix(mix_sizes(mix), blocks, 1'b1);
    model.mix_current = -1;
    model.window_on  = 1'b1;
    model.traffic_on = 1'b1;
    wait_drain(40 * blocks + 4000, $sformatf("streamed mix %s", mix));
    model.window_on = 1'b0;
  endtask

  // The output is held until every record and boundary part of the
  // mix has been taken, then stays ready
  task automatic buffered_mix(int m, string mix, int blocks, bit straddles);
    longint start;
    model.set_links(100, 100, 100, 100, 0);
    model.force_hit_ready(1'b0);
    model.mix_current = m;
    model.plan_mix(mix_sizes(mix), blocks, straddles);
    model.mix_current = -1;
    model.traffic_on  = 1'b1;
    start = model.cycle;
    while (!(model.next_desc == model.block_count && model.records_accepted == model.record_count
             && model.parts_done == 4 * model.block_count)) begin
      step(start, 6000, $sformatf("buffered mix %s: blocks taken", mix));
    end
    wait_core(60);
    model.window_on = 1'b1;
    model.force_hit_ready(1'b1);
    wait_drain(4000, $sformatf("buffered mix %s", mix));
    model.window_on = 1'b0;
  endtask

  // Plays the streamed and then the buffered mixes, and prints the
  // lowest rate over them as the figure
  task automatic rate_mixes(string streamed[$], string buffered[$], string run, string figure);
    string names[$];
    real   floors[$];
    int    blocks;
    real   lowest;
    string mix;
    if (!$value$plusargs("blocks=%d", blocks)) begin
      blocks = 256;
    end
    if ($value$plusargs("mix=%s", mix)) begin
      streamed = '{mix};
      if (buffered.size() > 0) begin
        buffered = '{mix};
      end
    end
    program_lengths(model.random_lengths(0), model.patterns);
    bus_wait();
    foreach (streamed[m]) begin
      names.push_back({streamed[m], " streamed"});
      floors.push_back(exact_mix(streamed[m]) ? exact_floor : 0.99);
      stream_mix(names.size() - 1, streamed[m], blocks);
    end
    foreach (buffered[m]) begin
      names.push_back({buffered[m], " buffered"});
      floors.push_back(0.99);
      buffered_mix(names.size() - 1, buffered[m], 16, 1'b1);
    end
    check_counters(run);

    // lowest rate over the mixes
    lowest = 1.0;
    foreach (names[m]) begin
      $display("%s: mix %s: %0d hits in %0d window cycles, rate %0.4f", run, names[m], model.mix_hits[m],
               model.mix_cycles[m], mix_rate(m));
      if (mix_rate(m) < lowest) begin
        lowest = mix_rate(m);
      end
      if (real'(model.mix_hits[m]) < floors[m] * real'(model.mix_cycles[m]) || model.mix_cycles[m] == 0) begin
        fail($sformatf("%s: mix %s: %0d hits in %0d window cycles, below %0.3f hits per cycle", run, names[m],
                       model.mix_hits[m], model.mix_cycles[m], floors[m]));
      end
    end
    $display("%s: %0d hits in %0d window cycles over the run", run, model.window_hits, model.window_cycles);
    if (trace_idle) begin
      $display("%s: boundary link while the first mix retires: %0d beats taken, %0d held, %0d idle with ready, %0d idle without",
               run, trace_link[3], trace_link[2], trace_link[1], trace_link[0]);
    end
    $display("FIGURE %s %0.4f", figure, lowest);
  endtask

  task automatic test_uneven();
    rate_mixes(streamed_mixes, buffered_mixes, "uneven", "hit_rate_uneven");
  endtask

  // Mixes at the bound of 8 cycles for every 2 consecutive blocks and
  // just outside it, each buffered and checked against its stated number
  // of idle window cycles. The mix 7,0 ends on a block of 7, so that
  // each of its 8 empty blocks has a hit after it.
  task automatic test_bound();
    string mixes[$];
    int    blocks[$];
    int    idle_expected[$];
    bit    straddles[$];
    string side;
    string mix;
    int    value;
    int    idle;
    if (!$value$plusargs("side=%s", side)) begin
      side = "at";
    end

    // Idle cycles as the Rombowline-HOR interface specification, section
    // 3.5, gives them
    case (side)
      "at": begin
        mixes         = '{"7,1", "7,1", "6,2", "6,2", "7,0"};
        blocks        = '{16, 16, 16, 16, 17};
        idle_expected = '{0, 0, 0, 0, 8};
        straddles     = '{1'b0, 1'b1, 1'b0, 1'b1, 1'b1};
      end
      "outside": begin
        mixes         = '{"10,1,1", "11,0,1", "13,1,1,1", "13,1,1,1", "9,1,1,1"};
        blocks        = '{24, 16, 16, 24, 16};
        idle_expected = '{0, 5, 3, 5, 10};
        straddles     = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
      end
      default: begin
        fail($sformatf("bench: unknown side %s of the bound", side));
      end
    endcase

    // one mix of the plusargs instead
    if ($value$plusargs("mix=%s", mix)) begin
      mixes         = '{mix};
      blocks        = '{16};
      idle_expected = '{0};
      straddles     = '{1'b0};
      if ($value$plusargs("blocks=%d", value)) begin
        blocks[0] = value;
      end
      if ($value$plusargs("idle=%d", value)) begin
        idle_expected[0] = value;
      end
      if ($value$plusargs("straddles=%d", value)) begin
        straddles[0] = value != 0;
      end
    end

    program_lengths(model.random_lengths(0), model.patterns);
    bus_wait();
    foreach (mixes[m]) begin
      buffered_mix(m, mixes[m], blocks[m], straddles[m]);
    end
    check_counters("bound");
    foreach (mixes[m]) begin
      string boundaries;
      boundaries = straddles[m] ? "straddles" : "records only";
      idle = int'(model.mix_cycles[m] - model.mix_hits[m]);
      $display("bound %s: mix %s, %0d blocks, %s: %0d hits in %0d window cycles, %0d idle, %0d expected", side,
               mixes[m], blocks[m], boundaries, model.mix_hits[m], model.mix_cycles[m], idle, idle_expected[m]);
      if (idle != idle_expected[m] || model.mix_cycles[m] == 0) begin
        fail($sformatf("bound %s: mix %s, %0d blocks: %0d idle window cycles, expected %0d", side, mixes[m],
                       blocks[m], idle, idle_expected[m]));
      end
    end
  endtask

  // ================================================================
  // Vector reads behind a run of beats of one half
  // ================================================================

  // Part held of 40 blocks of 6 hits is held back, and so is the other
  // half's S part of blocks 2 to 33. Boundary 1 waits for part held of
  // block 0 while that S run arrives back to back, then gets it. Later
  // part held of every block is sent as one run of back-to-back beats,
  // and every boundary behind the run waits for its read of that half
  // (block specification, section 4.2). The lag printed is the most
  // edges from the transfer of a boundary's last part to the first hit
  // of its block, where the block before had no hit left by then.
  task automatic starve_half(int held);
    string  what;
    int     base;
    int     blocks;
    int     run;
    int     other;
    int     lag_max;
    int     lag_block;
    longint start;
    longint complete[int];
    bit     counted[int];
    what   = $sformatf("starve part %0d", held);
    other  = held ^ 3;
    blocks = 40;
    base   = model.block_count;
    model.plan_mix('{6}, blocks, 1'b1);
    for (int n = base; n < base + blocks; n++) begin
      model.part_release[4*n + held] = HOLD;
      if (n >= base + 2 && n < base + 34) begin
        model.part_release[4*n + other] = HOLD;
      end
    end
    model.traffic_on = 1'b1;

    // boundary 1 short of one part
    start = model.cycle;
    while (!(model.block_parts[base][held ^ 1] && model.block_parts[base + 1][3:2] == 2'b11
             && model.block_records_sent[base] == model.block_record_count[base])) begin
      step(start, 4000, {what, ": boundary 1 short of one part"});
    end
    for (int n = base + 2; n < base + 34; n++) begin
      model.part_release[4*n + other] = model.cycle;
    end
    wait_core(4);
    model.part_release[4*base + held] = model.cycle;
    wait_core(300);

    // the run, then the drain
    for (int n = base; n < base + blocks; n++) begin
      model.part_release[4*n + held] = model.cycle;
    end
    run       = 0;
    lag_max   = 0;
    lag_block = -1;
    start     = model.cycle;
    while (model.work_pending()) begin
      if (beat_last == model.cycle && beat_run > run) begin
        run = beat_run;
      end
      for (int n = base + 1; n < base + blocks; n++) begin
        if (!complete.exists(n) && model.block_parts[n-1][1:0] == 2'b11 && model.block_parts[n][3:2] == 2'b11) begin
          complete[n] = model.cycle;
          counted[n]  = model.block_done(n - 1);
        end
        if (complete.exists(n) && counted[n] && model.block_hits_left[n] < model.block_expect_count[n]) begin
          if (model.cycle - complete[n] > lag_max) begin
            lag_max   = int'(model.cycle - complete[n]);
            lag_block = n - base;
          end
          counted[n] = 1'b0;
        end
      end
      step(start, 20000, {what, ": traffic finished"});
    end
    wait_core(24);
    $display("starve: part %0d held, longest run of back-to-back beats %0d, boundary %0d first hit %0d edges after its last part",
             held, run, lag_block, lag_max);
    if (run < 28) begin
      fail($sformatf("bench: %s: longest run of back-to-back beats %0d, expected 28 at least", what, run));
    end
  endtask

  // Both halves in turn. Every hit is checked as it comes, and the
  // monitor of the link engine sees any fall of bnd_ready.
  task automatic test_starve();
    program_lengths(model.random_lengths(0), model.patterns);
    bus_wait();
    model.set_links(100, 100, 100, 100, 0);
    model.force_hit_ready(1'b1);
    starve_half(1);
    starve_half(0);
    check_counters("starve");
  endtask

  // ================================================================
  // Main
  // ================================================================

  initial begin
    bus   = new();
    model = new();
    init_bench();
    trace_idle = $test$plusargs("trace_idle");
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    model.seed_random(seed);
    power_on();
    $display("run %s seed %0d: PATTERNS %0d, core_clk %0.3f ns", test_name, seed, model.patterns, core_period);
    case (test_name)
      "workload":  test_workload();
      "latency":   test_latency();
      "random":    test_random();
      "slots":     test_slots();
      "resets":    test_resets();
      "registers": test_registers();
      "ordering":  test_ordering();
      "uneven":    test_uneven();
      "starve":    test_starve();
      "bound":     test_bound();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    $display("FIGURE cycles %0d", model.cycle);
    finish_run();
  end

  // Watchdog on simulated time
  initial begin
    realtime limit_ns;
    if (!$value$plusargs("limit_ns=%f", limit_ns)) begin
      limit_ns = 400000.0;
    end
    #(limit_ns);
    fail("watchdog: simulated time limit reached");
    report_state();
    finish_run();
  end

endmodule
