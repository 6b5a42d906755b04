// ----------------------------------------------------------------
// hor_boundary.sv    Boundary port, write queue and vector SRAMs
// ----------------------------------------------------------------

module hor_boundary (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             scan_enable,
  input  logic             bnd_valid,
  output logic             bnd_ready,
  input  logic [255:0]     bnd_data,
  input  logic [4:0]       bnd_slot,
  input  logic [1:0]       bnd_part,
  input  logic             slot_release,
  input  logic [4:0]       slot_release_slot,
  output logic [127:0]     part_present,
  input  logic             low_read_request,
  input  logic [5:0]       low_read_address,
  output logic             low_read_grant,
  output logic [255:0]     low_read_data,
  input  logic             high_read_request,
  input  logic [5:0]       high_read_address,
  output logic             high_read_grant,
  output logic [255:0]     high_read_data
);

  // ----------------------------------------------------------------
  // Write queue
  // ----------------------------------------------------------------

  // The two queue entries are the port register: each is loaded
  // straight from the pins under its own enable. The entry that a beat
  // would take loads the pins in every cycle, so that bnd_valid sets only
  // the valid flags and does not reach the 263 enables of an entry.
  logic         port_ready;
  logic [1:0]   entry_valid;
  logic [255:0] entry_data [2];
  logic [4:0]   entry_slot [2];
  logic [1:0]   entry_part [2];

  logic         accept;
  logic [1:0]   target;
  logic [1:0]   allocate;
  logic [1:0]   written;
  logic [1:0]   entry_held;
  logic         entry_older;

  assign bnd_ready = port_ready;
  assign accept    = bnd_valid & bnd_ready;

  // The arbitration below leaves at most one entry held, so a beat
  // always finds the other entry free and ready stays high.
  assign entry_held = entry_valid & ~written;

  assign target[0]   = ~entry_held[0];
  assign target[1]   = entry_held[0];
  assign allocate    = target & {2{accept}};

  // The older entry is the one held when the other is loaded
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      entry_valid <= 2'b00;
      entry_older <= 1'b0;
      port_ready  <= 1'b0;
    end else begin
      entry_valid <= entry_held | allocate;
      if (accept)
        entry_older <= entry_held[1];
      port_ready  <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    for (int i = 0; i < 2; i++) begin
      if (target[i]) begin
        entry_data[i] <= bnd_data;
        entry_slot[i] <= bnd_slot;
        entry_part[i] <= bnd_part;
      end
    end
  end

  // ----------------------------------------------------------------
  // SRAM arbitration
  // ----------------------------------------------------------------

  // Each SRAM holds one half of both vectors, word {slot, vector}, so
  // the two beats of a part pair go to different SRAMs. A read goes
  // before a queued write to its SRAM unless that would hold both
  // entries. With one beat queued for each SRAM the low read wins.
  logic [1:0] targets_low;
  logic [1:0] targets_high;
  logic       low_write_pending;
  logic       high_write_pending;
  logic       low_select;
  logic       high_select;
  logic       low_write;
  logic       high_write;
  logic       both_pending;

  assign targets_low[0]  = entry_valid[0] & ~entry_part[0][0];
  assign targets_low[1]  = entry_valid[1] & ~entry_part[1][0];
  assign targets_high[0] = entry_valid[0] & entry_part[0][0];
  assign targets_high[1] = entry_valid[1] & entry_part[1][0];

  assign low_write_pending  = |targets_low;
  assign high_write_pending = |targets_high;
  assign both_pending       = low_write_pending & high_write_pending;

  // Two queued beats for one SRAM are written oldest first, so that
  // newer beats passing through the other entry cannot hold one back.
  assign low_select  = targets_low[1] & (~targets_low[0] | entry_older);
  assign high_select = targets_high[1] & (~targets_high[0] | entry_older);

  // Words of the selected entries
  logic [4:0] low_slot;
  logic [4:0] high_slot;
  logic       low_vector;
  logic       high_vector;

  assign low_slot    = entry_slot[low_select];
  assign high_slot   = entry_slot[high_select];
  assign low_vector  = entry_part[low_select][1];
  assign high_vector = entry_part[high_select][1];

  assign low_read_grant  = low_read_request & ~&targets_low;
  assign high_read_grant = high_read_request & ~&targets_high & ~(both_pending & low_read_grant);

  assign low_write  = low_write_pending & ~low_read_grant;
  assign high_write = high_write_pending & ~high_read_grant;

  assign written[0] = (low_write & ~low_select) | (high_write & ~high_select);
  assign written[1] = (low_write & low_select) | (high_write & high_select);

  // ----------------------------------------------------------------
  // Vector SRAMs
  // ----------------------------------------------------------------

  logic [5:0] low_address;
  logic [5:0] high_address;

  assign low_address  = low_read_grant ? low_read_address : {low_slot, low_vector};
  assign high_address = high_read_grant ? high_read_address : {high_slot, high_vector};

  // A refused read always leaves a write pending, so the OR of request and
  // pending write equals the chip enable.
  hor_ram_64x256 u_low_ram (
    .clock        (clock),
    .scan_enable  (scan_enable),
    .clock_enable (low_read_request | low_write_pending),
    .chip_enable  (low_read_grant | low_write),
    .write_enable (low_write),
    .address      (low_address),
    .write_data   (entry_data[low_select]),
    .read_data    (low_read_data)
  );

  hor_ram_64x256 u_high_ram (
    .clock        (clock),
    .scan_enable  (scan_enable),
    .clock_enable (high_read_request | high_write_pending),
    .chip_enable  (high_read_grant | high_write),
    .write_enable (high_write),
    .address      (high_address),
    .write_data   (entry_data[high_select]),
    .read_data    (high_read_data)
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
          if (low_write && low_slot == 5'(slot) && {low_vector, 1'b0} == 2'(part))
            part_present[4*slot + part] <= 1'b1;
          else if (high_write && high_slot == 5'(slot) && {high_vector, 1'b1} == 2'(part))
            part_present[4*slot + part] <= 1'b1;
          else if (slot_release && slot_release_slot == 5'(slot))
            part_present[4*slot + part] <= 1'b0;
        end
      end
    end
  end

endmodule
