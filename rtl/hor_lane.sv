// ----------------------------------------------------------------
// hor_lane.sv    Record buffer and delivery of one lane
// ----------------------------------------------------------------

module hor_lane (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,

  // Record link
  input  logic        rec_valid,
  input  logic [63:0] rec_data,
  output logic        rec_ready,
  output logic        rec_accepted,

  // Credit messages to this lane, one per channel
  input  logic [1:0]  credit_valid,
  input  logic [1:0]  credit_grant,
  input  logic [9:0]  credit_slot,
  input  logic [5:0]  credit_amount,

  // Delivery register
  output logic [1:0]  deliver_valid,
  output logic [23:0] deliver_record
);

  // Buffered record: empty, last, slot, pattern, offset
  localparam int RECORD_BITS = 29;

  // ------------------------------------------------------------
  // Port register
  // ------------------------------------------------------------

  logic                   ready;
  logic                   port_load;
  logic                   port_clock;
  logic                   port_valid;
  logic [RECORD_BITS-1:0] port_record;

  assign port_load = rec_valid & ready;
  assign rec_ready = ready;

  hor_clock_gate u_port_gate (
    .clock       (clock),
    .enable      (port_load | ~reset_n),
    .test_enable (scan_enable),
    .gated_clock (port_clock)
  );

  always_ff @(posedge port_clock) begin
    port_record <= {rec_data[63:62], rec_data[36:32], rec_data[21:0]};
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= port_load;
    end
  end

  assign rec_accepted = port_valid;

  // ------------------------------------------------------------
  // Record FIFO in the two-port SRAM
  // ------------------------------------------------------------

  logic [6:0]  write_pointer;
  logic [6:0]  read_pointer;
  logic [7:0]  buffer_count;
  logic [7:0]  buffer_count_next;
  logic        buffer_write;
  logic        buffer_read;
  logic        bypass;
  logic [63:0] ram_read_data;

  // A read needs a free prefetch place or a delivery, and a delivery needs a
  // channel holding credit or a grant arriving. The gate enable takes these
  // from registers only and leaves out the slot compare.
  logic       buffer_nonempty;
  logic [1:0] reserved;
  logic       head_present;
  logic [1:0] channel_credit;
  logic       read_clock_enable;

  assign read_clock_enable = buffer_nonempty
                           & ((reserved != 2'd3)
                              | (head_present & ((|(credit_valid & credit_grant)) | (|channel_credit))));

  hor_ram_128x64 u_ram (
    .clock              (clock),
    .scan_enable        (scan_enable),
    .write_clock_enable (port_valid),
    .write_enable       (buffer_write),
    .write_address      (write_pointer),
    .write_data         ({{(64 - RECORD_BITS){1'b0}}, port_record}),
    .read_clock_enable  (read_clock_enable),
    .read_enable        (buffer_read),
    .read_address       (read_pointer),
    .read_data          (ram_read_data)
  );

  assign buffer_write      = port_valid & ~bypass;
  assign buffer_count_next = buffer_count + {7'd0, buffer_write} - {7'd0, buffer_read};

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_pointer   <= 7'd0;
      read_pointer    <= 7'd0;
      buffer_count    <= 8'd0;
      buffer_nonempty <= 1'b0;
    end else begin
      write_pointer   <= write_pointer + {6'd0, buffer_write};
      read_pointer    <= read_pointer + {6'd0, buffer_read};
      buffer_count    <= buffer_count_next;
      buffer_nonempty <= buffer_count_next != 8'd0;
    end
  end

  // Ready assumes a record is taken whenever ready is high, because the
  // valid pin must not reach this flop.
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      ready <= 1'b0;
    end else begin
      ready <= ({1'b0, buffer_count_next} + {8'd0, ready}) < 9'd128;
    end
  end

  // ------------------------------------------------------------
  // SRAM read register
  // ------------------------------------------------------------

  logic                   read_pending;
  logic                   read_valid;
  logic                   read_clock;
  logic [RECORD_BITS-1:0] read_record;

  hor_clock_gate u_read_gate (
    .clock       (clock),
    .enable      (read_pending | ~reset_n),
    .test_enable (scan_enable),
    .gated_clock (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_record <= ram_read_data[RECORD_BITS-1:0];
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_pending <= 1'b0;
      read_valid   <= 1'b0;
    end else begin
      read_pending <= buffer_read;
      read_valid   <= read_pending;
    end
  end

  // ------------------------------------------------------------
  // Prefetch buffer
  // ------------------------------------------------------------

  logic [RECORD_BITS-1:0] prefetch_record [3];
  logic [1:0]             prefetch_count;
  logic                   deliver_any;
  logic                   insert;
  logic [RECORD_BITS-1:0] insert_record;
  logic [1:0]             insert_index;
  logic                   prefetch_clock;

  // Reads in flight hold a place in the prefetch buffer
  assign reserved = prefetch_count + {1'b0, read_pending} + {1'b0, read_valid};

  assign buffer_read = (buffer_count != 8'd0) & ((reserved != 2'd3) | deliver_any);

  // The bypass is taken only with nothing buffered or in flight, so that
  // records stay in order.
  assign bypass = port_valid & (buffer_count == 8'd0) & ~read_pending & ~read_valid
                & ((prefetch_count != 2'd3) | deliver_any);

  assign insert        = read_valid | bypass;
  assign insert_record = read_valid ? read_record : port_record;
  assign insert_index  = prefetch_count - {1'b0, deliver_any};

  hor_clock_gate u_prefetch_gate (
    .clock       (clock),
    .enable      (insert | deliver_any | ~reset_n),
    .test_enable (scan_enable),
    .gated_clock (prefetch_clock)
  );

  always_ff @(posedge prefetch_clock) begin
    if (insert && insert_index == 2'd0) begin
      prefetch_record[0] <= insert_record;
    end else if (deliver_any) begin
      prefetch_record[0] <= prefetch_record[1];
    end

    if (insert && insert_index == 2'd1) begin
      prefetch_record[1] <= insert_record;
    end else if (deliver_any) begin
      prefetch_record[1] <= prefetch_record[2];
    end

    if (insert && insert_index == 2'd2) begin
      prefetch_record[2] <= insert_record;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      prefetch_count <= 2'd0;
    end else begin
      prefetch_count <= prefetch_count + {1'b0, insert} - {1'b0, deliver_any};
    end
  end

  // ------------------------------------------------------------
  // Credits and delivery
  // ------------------------------------------------------------

  // A grant opens the credits of a channel for one slot, and the end record
  // of that block closes them, so credits left over are never reused. The
  // head may go out in the cycle in which the grant arrives, which keeps the
  // refill of a channel within 3 edges of its end record.

  logic [4:0] head_slot;
  logic       head_end;
  logic [1:0] deliver;

  assign head_slot    = prefetch_record[0][26:22];
  assign head_end     = prefetch_record[0][28] | prefetch_record[0][27];
  assign head_present = prefetch_count != 2'd0;
  assign deliver_any  = |deliver;

  for (genvar c = 0; c < 2; c++) begin : g_channel
    logic       message;
    logic       message_grant;
    logic       message_return;
    logic       open;
    logic [4:0] tag;
    logic [2:0] count;
    logic       usable;
    logic [4:0] usable_tag;

    assign message        = credit_valid[c];
    assign message_grant  = message & credit_grant[c];
    assign message_return = message & ~credit_grant[c] & open & (credit_slot[5*c +: 5] == tag);

    assign channel_credit[c] = open & (count != 3'd0);

    assign usable     = message_grant ? (credit_amount[3*c +: 3] != 3'd0) : (open & (count != 3'd0));
    assign usable_tag = message_grant ? credit_slot[5*c +: 5] : tag;
    assign deliver[c] = head_present & usable & (head_slot == usable_tag);

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        open  <= 1'b0;
        count <= 3'd0;
      end else if (deliver[c] && head_end) begin
        open  <= 1'b0;
        count <= 3'd0;
      end else if (message_grant) begin
        open  <= 1'b1;
        count <= credit_amount[3*c +: 3] - {2'd0, deliver[c]};
      end else begin
        count <= count + {2'd0, message_return} - {2'd0, deliver[c]};
      end
    end

    always_ff @(posedge clock) begin
      if (message_grant) begin
        tag <= credit_slot[5*c +: 5];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      deliver_valid <= 2'b00;
    end else begin
      deliver_valid <= deliver;
    end
  end

  // Delivery register: empty, end, pattern, offset
  always_ff @(posedge prefetch_clock) begin
    if (deliver_any) begin
      deliver_record <= {prefetch_record[0][28], head_end, prefetch_record[0][21:0]};
    end
  end

endmodule
