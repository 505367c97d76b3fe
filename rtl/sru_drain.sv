// Drain sequencer and egress queue

module sru_drain (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          cfg_egress_enable,
  input  logic [1:0]    drain_open,
  input  logic [1:0]    drain_closed,
  input  logic [3:0]    drain_tile_a,
  input  logic [3:0]    drain_tile_b,
  input  logic [1:0]    drain_format,
  input  logic [3:0]    drain_ready_a,
  input  logic [3:0]    drain_ready_b,
  input  logic [1:0]    drain_abort,
  output logic [2:0]    drain_groups_read_a,
  output logic [2:0]    drain_groups_read_b,
  output logic [1:0]    drain_done,
  input  logic [1:0]    held_ready,
  input  logic [3:0]    held_tile_a,
  input  logic [3:0]    held_tile_b,
  input  logic [1:0]    held_format,
  output logic [15:0]   bank_read,
  output logic          bank_read_buffer,
  output logic [111:0]  bank_read_word,
  input  logic [1023:0] bank_read_data,
  output logic          out_valid,
  input  logic          out_ready,
  output logic [511:0]  out_data,
  output logic [15:0]   out_addr,
  output logic [15:0]   drained_count
);

  // A read takes six cycles from its grant to the output register, and a
  // sent beat frees its credit one cycle later, so seven credits keep one
  // beat a cycle going. The queue holds all of them: the output register and
  // six slots.
  localparam int SLOTS   = 6;
  localparam int CREDITS = SLOTS + 1;

  logic [3:0] ready     [2];
  logic [3:0] tile      [2];
  logic [3:0] held_tile [2];

  assign ready[0]     = drain_ready_a;
  assign ready[1]     = drain_ready_b;
  assign tile[0]      = drain_tile_a;
  assign tile[1]      = drain_tile_b;
  assign held_tile[0] = held_tile_a;
  assign held_tile[1] = held_tile_b;

  // sequencer state
  logic       active;
  logic       buffer;
  logic [5:0] row;
  logic [1:0] segment;
  logic       format;
  logic [3:0] active_tile;
  logic [2:0] groups_read [2];
  logic [2:0] next_group  [2];
  logic [2:0] credits_used;
  logic       credit_free;

  // grant the next read
  logic abort_current;
  logic last_in_row;
  logic last_in_group;
  logic last_in_tile;
  logic grant;

  assign abort_current = active && drain_abort[buffer];
  assign last_in_row   = (segment == (format ? 2'd2 : 2'd3));
  assign last_in_group = last_in_row && (row[3:0] == 4'hF);
  assign last_in_tile  = last_in_group && (row[5:4] == 2'd3);
  assign grant         = active && cfg_egress_enable && !abort_current && credit_free;

  // find the buffers whose next row group is ready
  // After the last row group of a tile has started, the next one is row
  // group 0 of the tile held behind it, which has not closed.
  logic [1:0] eligible;
  logic [1:0] closed;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    assign eligible[b] = drain_open[b] && !drain_abort[b]
                         && (next_group[b][2] ? held_ready[b] : ready[b][next_group[b][1:0]]);
    assign closed[b]   = drain_closed[b] && !next_group[b][2];
  end

  // choose at a row-group boundary
  logic choose;
  logic choice_valid;
  logic choice_buffer;

  assign choose = cfg_egress_enable && (!active || (grant && last_in_group));

  always_comb begin
    choice_valid  = 1'b1;
    choice_buffer = buffer;
    if (eligible[buffer] && closed[buffer]) begin
      choice_buffer = buffer;
    end else if (eligible[!buffer] && closed[!buffer]) begin
      choice_buffer = !buffer;
    end else if (eligible[buffer]) begin
      choice_buffer = buffer;
    end else if (eligible[!buffer]) begin
      choice_buffer = !buffer;
    end else begin
      choice_valid = 1'b0;
    end
  end

  // step through rows and segments
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active  <= 1'b0;
      buffer  <= 1'b0;
      segment <= 2'd0;
      format  <= 1'b0;
    end else if (choose && choice_valid) begin
      active  <= 1'b1;
      buffer  <= choice_buffer;
      segment <= 2'd0;
      format  <= next_group[choice_buffer][2] ? held_format[choice_buffer] : drain_format[choice_buffer];
    end else if (abort_current || (grant && last_in_group)) begin
      active  <= 1'b0;
    end else if (grant) begin
      if (last_in_row) begin
        segment <= 2'd0;
      end else begin
        segment <= segment + (format ? 2'd2 : 2'd1);
      end
    end
  end

  // step the row on its own clock
  // The last grant of a row group either chooses the next group or stops the
  // drain, so only the other row ends count the row on.
  logic row_clk;

  sru_clock_gate u_row_gate (
    .clk         (clk),
    .enable      ((choose && choice_valid) || (grant && last_in_row && !last_in_group) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (!rst_n) begin
      row <= 6'd0;
    end else if (choose && choice_valid) begin
      row <= {next_group[choice_buffer][1:0], 4'd0};
    end else begin
      row <= row + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (choose && choice_valid) begin
      active_tile <= next_group[choice_buffer][2] ? held_tile[choice_buffer] : tile[choice_buffer];
    end
  end

  // count row groups started and read, per buffer
  logic [1:0] group_start;
  logic [1:0] group_done;
  logic [1:0] tile_done;
  logic [1:0] context_clear;

  for (genvar b = 0; b < 2; b++) begin : g_count
    assign group_start[b]   = choose && choice_valid && (choice_buffer == 1'(b));
    assign group_done[b]    = grant && last_in_group && (buffer == 1'(b));
    assign tile_done[b]     = group_done[b] && last_in_tile;
    assign context_clear[b] = tile_done[b] || drain_abort[b];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        groups_read[b] <= 3'd0;
        next_group[b]  <= 3'd0;
        drain_done[b]  <= 1'b0;
      end else begin
        if (context_clear[b]) begin
          groups_read[b] <= 3'd0;
        end else if (group_done[b]) begin
          groups_read[b] <= groups_read[b] + 3'd1;
        end
        if (group_start[b]) begin
          next_group[b] <= {1'b0, next_group[b][1:0]} + 3'd1;
        end else if (context_clear[b]) begin
          next_group[b] <= 3'd0;
        end
        drain_done[b] <= tile_done[b];
      end
    end
  end

  assign drain_groups_read_a = groups_read[0];
  assign drain_groups_read_b = groups_read[1];

  // issue the bank reads
  // An FP32 beat reads the eight banks from the rotation on, a BF16 beat all
  // sixteen, all at one word.
  logic [3:0]  rotation;
  logic [15:0] read_mask;

  assign rotation = {row[3] ^ segment[0], row[2:0]};

  for (genvar n = 0; n < 16; n++) begin : g_mask
    logic [3:0] offset;

    assign offset       = 4'(n) - rotation;
    assign read_mask[n] = format || (offset < 4'd8);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_read <= 16'd0;
    end else begin
      bank_read <= grant ? read_mask : 16'd0;
    end
  end

  logic request_clk;

  sru_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (grant),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    bank_read_buffer <= buffer;
    bank_read_word   <= {16{row, segment[1]}};
  end

  // carry the beat address beside the read
  // Stages 0 to 3 match the request and the three cycles of the bank read;
  // the read data arrives with stage 3.
  logic [15:0] beat_addr;
  logic [3:0]  read_valid;
  logic [15:0] read_addr     [4];
  logic [3:0]  read_rotation [4];

  assign beat_addr = {row == 6'd0 && segment == 2'd0, last_in_tile, buffer, format, active_tile, row, segment};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 4'd0;
    end else begin
      read_valid <= {read_valid[2:0], grant};
    end
  end

  always_ff @(posedge clk) begin
    read_addr[0]     <= beat_addr;
    read_rotation[0] <= rotation;
    for (int i = 1; i < 4; i++) begin
      read_addr[i]     <= read_addr[i-1];
      read_rotation[i] <= read_rotation[i-1];
    end
  end

  // rotate the read words onto the lanes
  logic          lane_valid;
  logic [15:0]   lane_addr;
  logic [1023:0] lane_data;

  sru_xbar_b2l u_xbar (
    .clk       (clk),
    .scan_en   (scan_en),
    .load      (read_valid[3]),
    .rotation  (read_rotation[3]),
    .bank_data (bank_read_data),
    .lane_data (lane_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= read_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    lane_addr <= read_addr[3];
  end

  // pack the beat
  logic [511:0] packed_data;

  sru_pack u_pack (
    .format   (lane_addr[12]),
    .elements (lane_data),
    .data     (packed_data)
  );

  // queue the beats for egress
  // Every arriving beat is written into the slot at the write index, which
  // moves on every beat. A beat that goes straight to the output register
  // moves the read index past its slot in the same cycle, so out_ready never
  // reaches the write index or the slot enables.
  logic         slots_empty;
  logic [SLOTS-1:0][527:0] slot;
  logic [527:0] head;
  logic [2:0]   write_index;
  logic [2:0]   read_index;
  logic [2:0]   slot_count;

  assign slots_empty = (slot_count == 3'd0);

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic slot_clk;

    sru_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (lane_valid && write_index == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot[i] <= {lane_addr, packed_data};
    end
  end

  always_comb begin
    head = slot[0];
    for (int i = 1; i < SLOTS; i++) begin
      if (read_index == 3'(i)) begin
        head = slot[i];
      end
    end
  end

  // advance the write index on every beat
  logic [2:0] write_next;

  assign write_next = (write_index == 3'(SLOTS - 1)) ? 3'd0 : write_index + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= 3'd0;
    end else if (lane_valid) begin
      write_index <= write_next;
    end
  end

  // prepare the read side for either value of out_ready
  // out_ready arrives late in the cycle, so it only selects between
  // precomputed values.
  logic       output_free;
  logic       beat_waiting;
  logic [2:0] read_next;
  logic [2:0] count_held;
  logic [2:0] count_free;

  assign output_free  = !out_valid || out_ready;
  assign beat_waiting = !slots_empty || lane_valid;
  assign read_next    = (read_index == 3'(SLOTS - 1)) ? 3'd0 : read_index + 3'd1;
  assign count_held   = slot_count + {2'd0, lane_valid};
  assign count_free   = slots_empty ? 3'd0 : slot_count + {2'd0, lane_valid} - 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= 3'd0;
      slot_count <= 3'd0;
    end else if (output_free) begin
      read_index <= beat_waiting ? read_next : read_index;
      slot_count <= count_free;
    end else begin
      slot_count <= count_held;
    end
  end

  // load the output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (output_free) begin
      out_valid <= beat_waiting;
    end
  end

  logic output_clk;

  sru_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_free),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    {out_addr, out_data} <= slots_empty ? {lane_addr, packed_data} : head;
  end

  // track credits
  logic       sent;
  logic [2:0] credits_kept;
  logic [2:0] credits_freed;

  assign sent          = out_valid && out_ready;
  assign credits_kept  = credits_used + {2'd0, grant};
  assign credits_freed = credits_used + {2'd0, grant} - 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_used <= 3'd0;
      credit_free  <= 1'b1;
    end else begin
      credits_used <= sent ? credits_freed : credits_kept;
      credit_free  <= sent ? (credits_freed < 3'(CREDITS)) : (credits_kept < 3'(CREDITS));
    end
  end

  // count sent tiles
  // The count takes the last beat a cycle after it is sent, to keep the
  // increment off the out_ready path.
  logic sent_last;
  logic count_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_last <= 1'b0;
    end else begin
      sent_last <= sent && out_addr[14];
    end
  end

  sru_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (sent_last || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      drained_count <= 16'd0;
    end else begin
      drained_count <= drained_count + 16'd1;
    end
  end

endmodule
