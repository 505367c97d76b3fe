// Fragment ingress and issue point

module sru_ingress (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  // ingress port
  input  logic                in_valid,
  output logic                in_ready,
  input  logic [511:0]        in_data,
  input  logic [15:0]         in_tag,
  // control and status
  input  logic                cfg_ingress_enable,
  input  logic [1:0]          cmd_abort,
  input  logic [3:0]          cmd_error_clear,
  output logic [3:0]          error_flags,
  output logic [15:0]         error_tag,
  output logic                error_tag_valid,
  output logic [15:0]         dropped_count,
  output logic [1:0]          status_fill,
  output logic [1:0]          status_drain,
  output logic                status_queue_empty,
  // issue to the lane-to-bank crossbar
  output logic                issue_valid,
  output logic [511:0]        issue_data,
  output logic                issue_op,
  output logic                issue_buffer,
  output logic                issue_last,
  output logic [7:0]          issue_beat,
  output logic [1:0]          issue_forward,
  // landed writes, from the write stage of lane 0
  input  logic                landed_valid,
  input  logic                landed_buffer,
  input  logic                landed_last,
  input  logic [1:0]          landed_group,
  // drain
  output logic [1:0]          drain_open,
  output logic [1:0]          drain_closed,
  output logic [1:0][3:0]     drain_tile,
  output logic [1:0]          drain_format,
  output logic [1:0][3:0]     drain_ready,
  output logic [1:0]          drain_abort,
  input  logic [1:0][2:0]     drain_groups_read,
  input  logic [1:0]          drain_done,
  output logic [1:0]          held_ready,
  output logic [1:0][3:0]     held_tile,
  output logic [1:0]          held_format
);

  // input register
  logic         input_valid;
  logic [511:0] input_data;
  logic [15:0]  input_tag;
  logic         input_clk;
  logic         take;

  assign take = in_valid && in_ready;

  sru_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (take || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= take;
    end
  end

  always_ff @(posedge input_clk) begin
    input_data <= in_data;
    input_tag  <= in_tag;
  end

  // fragment queue with its registered head
  logic         pop;
  logic         head_valid;
  logic [511:0] head_data;
  logic [15:0]  head_tag;
  logic         head_load;
  logic [8:0]   head_load_key;
  logic [4:0]   level_next;
  logic         queue_empty;

  sru_ingress_queue u_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .push_valid    (input_valid),
    .push_data     (input_data),
    .push_tag      (input_tag),
    .pop           (pop),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_tag      (head_tag),
    .head_load     (head_load),
    .head_load_key (head_load_key),
    .level_next    (level_next),
    .empty         (queue_empty)
  );

  // keep room for the beat in the input register and one more
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= cfg_ingress_enable && ({1'b0, level_next} + 6'(take)) <= 6'd15;
    end
  end

  // head tag fields
  logic [7:0] head_beat;
  logic [3:0] head_tile;
  logic       head_format;
  logic       head_buffer;
  logic       head_last;
  logic       head_op;
  logic [1:0] head_group;

  assign head_beat   = head_tag[7:0];
  assign head_tile   = head_tag[11:8];
  assign head_format = head_tag[12];
  assign head_buffer = head_tag[13];
  assign head_last   = head_tag[14];
  assign head_op     = head_tag[15];
  assign head_group  = head_beat[7:6];

  // fill context of each buffer
  logic [1:0]   fill_open;
  logic [1:0][3:0]   fill_tile;
  logic [1:0]   fill_format;
  logic [1:0]   slice_op;
  logic [1:0]   slice_last;
  logic [1:0][7:0]   slice_count;
  logic [1:0][255:0] slice_map;

  // drain context of each buffer
  logic [1:0]   drain_spill;
  logic [1:0]   drain_current;
  logic [1:0]   drain_complete;
  logic [1:0][3:0][6:0] landed;
  logic [1:0]   read_stale;
  logic [2:0]   groups_read_last [2];
  logic [1:0][3:0]   in_flight;
  logic [1:0]   abort_pending;

  // row groups released by the drain
  // The drain's count is ignored from its done pulse until it shows 0 again.
  logic [2:0] groups_read [2];

  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      groups_read[buffer] = read_stale[buffer] ? 3'd0 : drain_groups_read[buffer];
    end
  end

  // head lookups, registered with the head
  logic        load_buffer;
  logic [7:0]  load_beat;
  logic        head_repeat;
  logic [15:0] head_beat_high;
  logic [15:0] head_beat_low;

  assign load_buffer = head_load_key[8];
  assign load_beat   = head_load_key[7:0];

  // decide the head beat
  logic       wait_drain;
  logic       wait_abort;
  logic       wait_close;
  logic       hazard_wait;
  logic [1:0] forward;
  logic       error_empty;
  logic       error_tile;
  logic       error_repeat;
  logic       error_slice;
  logic       apply;
  logic       issue;
  logic       drop;

  // A closed tile has been read whole once its done pulse arrives, although
  // the drain's count of its row groups already reads 0.
  assign wait_drain   = drain_open[head_buffer] && drain_closed[head_buffer] && !drain_done[head_buffer]
                        && {1'b0, head_group} >= groups_read[head_buffer];
  assign wait_abort   = abort_pending[head_buffer];
  assign error_empty  = !fill_open[head_buffer] && head_op;
  assign error_tile   = fill_open[head_buffer] && head_tile != fill_tile[head_buffer];
  assign error_repeat = fill_open[head_buffer] && !error_tile && head_repeat;
  assign error_slice  = fill_open[head_buffer] && !error_tile && !head_repeat
                        && slice_count[head_buffer] != 8'd0
                        && (head_op != slice_op[head_buffer] || head_last != slice_last[head_buffer]);
  assign apply        = !(error_empty || error_tile || error_repeat || error_slice);

  // The beat that closes a tile waits until the buffer's drain context holds
  // that tile, because the context of the tile before it is still being read.
  assign wait_close   = fill_open[head_buffer] && slice_count[head_buffer] == 8'd255 && slice_last[head_buffer]
                        && !(drain_open[head_buffer] && drain_current[head_buffer]);

  assign issue = head_valid && !wait_drain && !wait_abort && apply && !hazard_wait && !wait_close;
  assign drop  = head_valid && !wait_drain && !wait_abort && !apply;
  assign pop   = issue || drop;

  sru_hazard u_hazard (
    .clk         (clk),
    .rst_n       (rst_n),
    .head_reduce (head_valid && head_op),
    .head_buffer (head_buffer),
    .head_beat   (head_beat),
    .issue       (issue),
    .load        (head_load),
    .load_buffer (load_buffer),
    .load_beat   (load_beat),
    .hazard_wait (hazard_wait),
    .forward     (forward)
  );

  assign issue_valid   = issue;
  assign issue_data    = head_data;
  assign issue_op      = head_op;
  assign issue_buffer  = head_buffer;
  assign issue_last    = head_last;
  assign issue_beat    = head_beat;
  assign issue_forward = forward;

  // events of each buffer
  logic [1:0]      issue_here;
  logic [1:0]      slice_end;
  logic [1:0]      tile_close;
  logic [1:0]      abort_fire;
  logic [1:0]      context_open;
  logic [1:0]      landed_here;
  logic [1:0][3:0] release_group;
  logic [1:0][3:0] ready_now;

  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      issue_here[buffer]   = issue && head_buffer == 1'(buffer);
      slice_end[buffer]    = issue_here[buffer] && slice_count[buffer] == 8'd255;
      tile_close[buffer]   = slice_end[buffer] && slice_last[buffer];
      abort_fire[buffer]   = abort_pending[buffer] && in_flight[buffer] == 4'd0;
      context_open[buffer] = (!drain_open[buffer] || drain_done[buffer]) && fill_open[buffer] && slice_last[buffer]
                             && slice_count[buffer] != 8'd0;
      landed_here[buffer]  = landed_valid && landed_buffer == 1'(buffer);
      for (int group = 0; group < 4; group++) begin
        release_group[buffer][group] = drain_open[buffer] && groups_read_last[buffer] <= 3'(group)
                                       && (groups_read[buffer] > 3'(group) || drain_done[buffer]);
        ready_now[buffer][group]     = drain_open[buffer] && !drain_done[buffer] && !abort_fire[buffer]
                                       && landed[buffer][group] == 7'd64
                                       && (drain_spill[buffer] || drain_complete[buffer])
                                       && groups_read[buffer] <= 3'(group);
      end
    end
  end

  // look up the beat map for the beat entering the head
  // The lookup is registered with the head and follows the map while the
  // head holds, which only an abort can then change.
  logic load_repeat;
  assign load_repeat = !slice_end[load_buffer] && !abort_fire[load_buffer]
                       && (slice_map[load_buffer][load_beat] || (issue_here[load_buffer] && head_beat == load_beat));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_repeat <= 1'b0;
    end else if (head_load) begin
      head_repeat <= load_repeat;
    end else if (abort_fire[head_buffer]) begin
      head_repeat <= 1'b0;
    end
  end

  // decode the head beat for the map update
  always_ff @(posedge clk) begin
    if (head_load) begin
      head_beat_high <= 16'(1) << load_beat[7:4];
      head_beat_low  <= 16'(1) << load_beat[3:0];
    end
  end

  // update the fill contexts
  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (!rst_n || abort_fire[buffer]) begin
        fill_open[buffer] <= 1'b0;
      end else if (issue_here[buffer]) begin
        if (!fill_open[buffer]) begin
          fill_open[buffer] <= 1'b1;
        end else if (tile_close[buffer]) begin
          fill_open[buffer] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (issue_here[buffer] && slice_count[buffer] == 8'd0) begin
        slice_op[buffer]   <= head_op;
        slice_last[buffer] <= head_last;
      end
    end
  end

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_fill
    logic slice_clk;
    logic tile_clk;

    // A slice ends only on an issue, so the slice gate opens for the map's
    // clear at the slice end as well as for the set of an issued beat.
    sru_clock_gate u_slice_gate (
      .clk         (clk),
      .enable      (issue_here[buffer] || abort_fire[buffer] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      if (!rst_n || abort_fire[buffer]) begin
        slice_count[buffer] <= '0;
      end else begin
        slice_count[buffer] <= slice_count[buffer] + 8'd1;
      end
    end

    always_ff @(posedge slice_clk) begin
      if (!rst_n || abort_fire[buffer] || slice_end[buffer]) begin
        slice_map[buffer] <= '0;
      end else begin
        for (int beat = 0; beat < 256; beat++) begin
          if (head_beat_high[beat / 16] && head_beat_low[beat % 16]) begin
            slice_map[buffer][beat] <= 1'b1;
          end
        end
      end
    end

    sru_clock_gate u_tile_gate (
      .clk         (clk),
      .enable      (issue_here[buffer] && !fill_open[buffer]),
      .test_enable (scan_en),
      .gated_clk   (tile_clk)
    );

    always_ff @(posedge tile_clk) begin
      fill_tile[buffer]   <= head_tile;
      fill_format[buffer] <= head_format;
    end
  end

  // update the drain contexts
  // A held context replaces the old one at the edge that ends drain_done.
  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (!rst_n || abort_fire[buffer] || (drain_open[buffer] && drain_done[buffer] && !context_open[buffer])) begin
        drain_open[buffer]     <= 1'b0;
        drain_closed[buffer]   <= 1'b0;
        drain_current[buffer]  <= 1'b0;
        drain_complete[buffer] <= 1'b0;
      end else if (context_open[buffer]) begin
        drain_open[buffer]     <= 1'b1;
        drain_closed[buffer]   <= 1'b0;
        drain_current[buffer]  <= 1'b1;
        drain_complete[buffer] <= 1'b0;
      end else begin
        if (tile_close[buffer]) begin
          drain_closed[buffer]  <= 1'b1;
          drain_current[buffer] <= 1'b0;
        end
        if (drain_closed[buffer] && landed[buffer][0] == 7'd64 && landed[buffer][1] == 7'd64
            && landed[buffer][2] == 7'd64 && landed[buffer][3] == 7'd64) begin
          drain_complete[buffer] <= 1'b1;
        end
      end
    end
  end

  // copy the fill context into a new drain context
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_drain
    logic context_clk;

    sru_clock_gate u_context_gate (
      .clk         (clk),
      .enable      (context_open[buffer]),
      .test_enable (scan_en),
      .gated_clk   (context_clk)
    );

    always_ff @(posedge context_clk) begin
      drain_tile[buffer]   <= fill_tile[buffer];
      drain_format[buffer] <= fill_format[buffer];
      drain_spill[buffer]  <= !slice_op[buffer];
    end
  end

  // count landed last-slice writes per row group
  // A row group's count restarts when the drain releases it, since the next
  // tile's writes to that group land only after the release.
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_landed
    for (genvar group = 0; group < 4; group++) begin : g_group
      logic count_clk;
      logic count_clear;
      logic count_step;

      assign count_clear = !rst_n || abort_fire[buffer] || release_group[buffer][group];
      assign count_step  = landed_here[buffer] && landed_last && landed_group == 2'(group);

      sru_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (count_clear || count_step),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
      );

      always_ff @(posedge count_clk) begin
        if (count_clear) begin
          landed[buffer][group] <= '0;
        end else begin
          landed[buffer][group] <= landed[buffer][group] + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (!rst_n) begin
        read_stale[buffer]       <= 1'b0;
        groups_read_last[buffer] <= '0;
      end else begin
        if (drain_done[buffer] || abort_fire[buffer]) begin
          read_stale[buffer] <= 1'b1;
        end else if (drain_groups_read[buffer] == 3'd0) begin
          read_stale[buffer] <= 1'b0;
        end
        groups_read_last[buffer] <= groups_read[buffer];
      end
    end
  end

  // track operations in flight for the abort
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_flight
    logic flight_clk;

    sru_clock_gate u_flight_gate (
      .clk         (clk),
      .enable      (issue_here[buffer] || landed_here[buffer] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (flight_clk)
    );

    always_ff @(posedge flight_clk) begin
      if (!rst_n) begin
        in_flight[buffer] <= '0;
      end else begin
        in_flight[buffer] <= in_flight[buffer] + 4'(issue_here[buffer]) - 4'(landed_here[buffer]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (!rst_n) begin
        abort_pending[buffer] <= 1'b0;
      end else begin
        if (cmd_abort[buffer]) begin
          abort_pending[buffer] <= 1'b1;
        end else if (abort_fire[buffer]) begin
          abort_pending[buffer] <= 1'b0;
        end
      end
    end
  end

  // register the outputs to the drain and the status
  // Ready bits are cleared with the context, so the drain never sees a ready
  // row group of a buffer whose context is closed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_ready         <= '0;
      drain_ready        <= '0;
      drain_abort        <= '0;
      status_drain       <= '0;
      status_queue_empty <= 1'b1;
    end else begin
      drain_ready        <= ready_now;
      drain_abort        <= abort_fire;
      status_queue_empty <= queue_empty && !input_valid;
      for (int buffer = 0; buffer < 2; buffer++) begin
        held_ready[buffer]   <= fill_open[buffer] && slice_last[buffer] && !slice_op[buffer]
                                && landed[buffer][0] == 7'd64;
        status_drain[buffer] <= drain_open[buffer] && (|ready_now[buffer] || groups_read[buffer] != 3'd0);
      end
    end
  end

  // offer the drain row group 0 of the fill context's tile
  // The drain takes it only at the end of the closed tile before it, so
  // the fill context then holds the next tile of the buffer.
  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      held_tile[buffer]   = fill_tile[buffer];
      held_format[buffer] = fill_format[buffer];
    end
  end

  assign status_fill = fill_open;

  // sticky errors, a new error wins over a clear
  logic [3:0] error_set;
  logic [3:0] error_kept;
  logic       tag_kept;

  assign error_set  = {4{drop}} & {error_slice, error_tile, error_empty, error_repeat};
  assign error_kept = error_flags & ~cmd_error_clear;
  assign tag_kept   = error_tag_valid && error_kept != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_flags     <= '0;
      error_tag_valid <= 1'b0;
    end else begin
      error_flags     <= error_kept | error_set;
      error_tag_valid <= tag_kept || drop;
    end
  end

  // hold the tag of the first drop
  logic tag_clk;
  logic dropped_clk;

  sru_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (drop && !tag_kept),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    error_tag <= head_tag;
  end

  // count dropped beats
  sru_clock_gate u_dropped_gate (
    .clk         (clk),
    .enable      (drop || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (dropped_clk)
  );

  always_ff @(posedge dropped_clk) begin
    if (!rst_n) begin
      dropped_count <= '0;
    end else begin
      dropped_count <= dropped_count + 16'd1;
    end
  end

  // checks on the pipeline bookkeeping
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        assert (!(landed_here[buffer] && in_flight[buffer] == 4'd0 && !issue_here[buffer]))
          else $error("write landed with no operation in flight");
        for (int group = 0; group < 4; group++) begin
          assert (!(release_group[buffer][group] && landed_here[buffer] && landed_last
                    && landed_group == 2'(group)))
            else $error("write landed in a row group being released");
        end
      end
    end
  end

endmodule
