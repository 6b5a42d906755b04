// ----------------------------------------------------------------
// hor_boundary.sv    Boundary port, write queue and vector SRAMs
// ----------------------------------------------------------------

module hor_boundary (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             bnd_valid,
  output logic             bnd_ready,
  input  logic [255:0]     bnd_data,
  input  logic [4:0]       bnd_slot,
  input  logic [1:0]       bnd_part,
  input  logic             slot_release,
  input  logic [4:0]       slot_release_slot,
  output logic [127:0]     part_present,
  input  logic             p_read_request,
  input  logic [5:0]       p_read_address,
  output logic             p_read_grant,
  output logic [255:0]     p_read_data,
  input  logic             s_read_request,
  input  logic [5:0]       s_read_address,
  output logic             s_read_grant,
  output logic [255:0]     s_read_data
);

  // ----------------------------------------------------------------
  // Write queue
  // ----------------------------------------------------------------

  // The two queue entries are the port register: each is loaded
  // straight from the pins under its own enable.
  logic         port_ready;
  logic [1:0]   entry_valid;
  logic [255:0] entry_data [2];
  logic [4:0]   entry_slot [2];
  logic [1:0]   entry_part [2];

  logic         accept;
  logic [1:0]   allocate;
  logic [1:0]   written;
  logic [1:0]   entry_held;

  assign bnd_ready = port_ready;
  assign accept    = bnd_valid & bnd_ready;

  assign allocate[0] = accept & ~entry_valid[0];
  assign allocate[1] = accept & entry_valid[0];

  assign entry_held = entry_valid & ~written;

  // Ready assumes a beat is taken whenever ready is high, because the
  // valid pin must not reach the ready flip-flop. Both SRAMs taking
  // their writes leaves no entry held, so ready stays high.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      entry_valid <= 2'b00;
      port_ready  <= 1'b0;
    end else begin
      entry_valid <= entry_held | allocate;
      port_ready  <= ~&entry_held & ~(|entry_held & port_ready);
    end
  end

  always_ff @(posedge clock) begin
    for (int i = 0; i < 2; i++) begin
      if (allocate[i]) begin
        entry_data[i] <= bnd_data;
        entry_slot[i] <= bnd_slot;
        entry_part[i] <= bnd_part;
      end
    end
  end

  // ----------------------------------------------------------------
  // SRAM arbitration
  // ----------------------------------------------------------------

  // A read waits one cycle for a queued write to its SRAM, so that the
  // stitch reads while the beats go to the other SRAM, and then wins.
  logic [1:0] targets_prefix;
  logic [1:0] targets_suffix;
  logic       prefix_write_pending;
  logic       suffix_write_pending;
  logic       prefix_select;
  logic       suffix_select;
  logic       prefix_write;
  logic       suffix_write;
  logic       prefix_read_deferred;
  logic       suffix_read_deferred;

  assign targets_prefix[0] = entry_valid[0] & ~entry_part[0][1];
  assign targets_prefix[1] = entry_valid[1] & ~entry_part[1][1];
  assign targets_suffix[0] = entry_valid[0] & entry_part[0][1];
  assign targets_suffix[1] = entry_valid[1] & entry_part[1][1];

  assign prefix_write_pending = |targets_prefix;
  assign suffix_write_pending = |targets_suffix;

  // Two queued beats for one SRAM hit different words unless the
  // sender repeats a part, so their write order is free.
  assign prefix_select = ~targets_prefix[0];
  assign suffix_select = ~targets_suffix[0];

  // Words of the selected entries
  logic [4:0] prefix_slot;
  logic [4:0] suffix_slot;
  logic       prefix_half;
  logic       suffix_half;

  assign prefix_slot = entry_slot[prefix_select];
  assign suffix_slot = entry_slot[suffix_select];
  assign prefix_half = entry_part[prefix_select][0];
  assign suffix_half = entry_part[suffix_select][0];

  assign p_read_grant = p_read_request & (~prefix_write_pending | prefix_read_deferred);
  assign s_read_grant = s_read_request & (~suffix_write_pending | suffix_read_deferred);

  assign prefix_write = prefix_write_pending & ~p_read_grant;
  assign suffix_write = suffix_write_pending & ~s_read_grant;

  assign written[0] = (prefix_write & ~prefix_select) | (suffix_write & ~suffix_select);
  assign written[1] = (prefix_write & prefix_select) | (suffix_write & suffix_select);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      prefix_read_deferred <= 1'b0;
      suffix_read_deferred <= 1'b0;
    end else begin
      prefix_read_deferred <= p_read_request & ~p_read_grant;
      suffix_read_deferred <= s_read_request & ~s_read_grant;
    end
  end

  // ----------------------------------------------------------------
  // Vector SRAMs
  // ----------------------------------------------------------------

  logic [5:0] prefix_address;
  logic [5:0] suffix_address;

  assign prefix_address = p_read_grant ? p_read_address : {prefix_slot, prefix_half};
  assign suffix_address = s_read_grant ? s_read_address : {suffix_slot, suffix_half};

  hor_ram_64x256 u_prefix_ram (
    .clock        (clock),
    .chip_enable  (p_read_grant | prefix_write),
    .write_enable (prefix_write),
    .address      (prefix_address),
    .write_data   (entry_data[prefix_select]),
    .read_data    (p_read_data)
  );

  hor_ram_64x256 u_suffix_ram (
    .clock        (clock),
    .chip_enable  (s_read_grant | suffix_write),
    .write_enable (suffix_write),
    .address      (suffix_address),
    .write_data   (entry_data[suffix_select]),
    .read_data    (s_read_data)
  );

  // ----------------------------------------------------------------
  // Part presence
  // ----------------------------------------------------------------

  // A flag rises at the edge that writes its word, so a read that it
  // allows finds the new data. A write wins over a release.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      part_present <= '0;
    end else begin
      for (int slot = 0; slot < 32; slot++) begin
        for (int part = 0; part < 4; part++) begin
          if (prefix_write && prefix_slot == 5'(slot) && {1'b0, prefix_half} == 2'(part))
            part_present[4*slot + part] <= 1'b1;
          else if (suffix_write && suffix_slot == 5'(slot) && {1'b1, suffix_half} == 2'(part))
            part_present[4*slot + part] <= 1'b1;
          else if (slot_release && slot_release_slot == 5'(slot))
            part_present[4*slot + part] <= 1'b0;
        end
      end
    end
  end

endmodule
