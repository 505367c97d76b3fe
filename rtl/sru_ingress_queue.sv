// Fragment queue

module sru_ingress_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         push_valid,
  input  logic [511:0] push_data,
  input  logic [15:0]  push_tag,
  input  logic         pop,
  output logic         head_valid,
  output logic [511:0] head_data,
  output logic [15:0]  head_tag,
  output logic         head_load,
  output logic [8:0]   head_load_key,
  output logic [4:0]   level_next,
  output logic         empty
);

  localparam int DEPTH = 16;

  // storage occupancy and pointers
  // Entries stay counted until they move into the head, including those
  // already fetched from the macros into the macro output or the skid.
  logic [4:0] count;
  logic [3:0] write_pointer;
  logic [3:0] head_pointer;
  logic [3:0] fetch_pointer;
  logic       fetch;
  logic [3:0] fetch_address;
  logic       macro_valid;
  logic       skid_valid;

  // route the input beat
  logic head_free;
  logic bypass;
  logic store;
  logic load_stored;
  logic take_skid;
  logic take_macro;
  logic macro_to_skid;

  assign head_free     = !head_valid || pop;
  assign bypass        = push_valid && count == 0 && head_free;
  assign store         = push_valid && !bypass;
  assign load_stored   = head_free && (skid_valid || macro_valid);
  assign head_load     = bypass || load_stored;
  assign take_skid     = load_stored && skid_valid;
  assign take_macro    = load_stored && !skid_valid;
  assign macro_to_skid = fetch && macro_valid && !take_macro;

  // next state of the fetch stages
  logic [4:0] count_next;
  logic       macro_valid_next;
  logic       skid_valid_next;
  logic [1:0] fetched_next;
  logic       fetch_next;

  assign count_next       = count + 5'(store) - 5'(load_stored);
  assign macro_valid_next = fetch || (macro_valid && !take_macro);
  assign skid_valid_next  = macro_to_skid || (skid_valid && !take_skid);
  assign fetched_next     = 2'(macro_valid_next) + 2'(skid_valid_next);

  // Fetch one entry ahead of the head from registered address and enable, so
  // a pop never reaches the macro read port in its own cycle. The skid keeps
  // the older entry when a fetch lands while the head waits.
  assign fetch_next = count_next > 5'(fetched_next) && fetched_next <= 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count         <= '0;
      head_pointer  <= '0;
      fetch_pointer <= '0;
      fetch         <= 1'b0;
      macro_valid   <= 1'b0;
      skid_valid    <= 1'b0;
      head_valid    <= 1'b0;
    end else begin
      count         <= count_next;
      head_pointer  <= head_pointer + 4'(load_stored);
      fetch_pointer <= fetch_pointer + 4'(fetch_next);
      fetch         <= fetch_next;
      macro_valid   <= macro_valid_next;
      skid_valid    <= skid_valid_next;
      if (head_free) begin
        head_valid <= head_load;
      end
    end
  end

  // advance the write pointer on each store
  logic write_clk;

  sru_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (store || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_next) begin
      fetch_address <= fetch_pointer;
    end
  end

  assign level_next = count_next;
  assign empty      = count == 0 && !head_valid;

  // register file for lanes 0 to 7 and the tag
  logic [DEPTH-1:0][271:0] entry;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic         entry_clk;
    logic [271:0] row;

    sru_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((store && write_pointer == 4'(index)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      row <= {push_tag, push_data[255:0]};
    end

    assign entry[index] = row;
  end

  // four macros for lanes 8 to 15, two lanes each
  logic [255:0] macro_data;

  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    sru_ram_64x64 u_ram (
      .clk        (clk),
      .read       (fetch),
      .read_addr  ({2'b00, fetch_address}),
      .read_data  (macro_data[64*macro +: 64]),
      .write      (store),
      .write_addr ({2'b00, write_pointer}),
      .write_data (push_data[256 + 64*macro +: 64]),
      .write_mask ({64{1'b1}})
    );
  end

  // skid register for the upper lanes
  logic         skid_clk;
  logic [255:0] skid;

  sru_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (macro_to_skid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid <= macro_data;
  end

  // head register
  // With the storage empty only the input beat can enter the head, so the
  // count selects the source and the late pop only gates the clock.
  logic        head_clk;
  logic [15:0] head_load_tag;

  assign head_load_tag = count == 5'd0 ? push_tag : entry[head_pointer][271:256];

  // buffer and beat of the entering beat, for the issue point's lookups
  assign head_load_key = {head_load_tag[13], head_load_tag[7:0]};

  sru_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_tag <= head_load_tag;
    if (count == 5'd0) begin
      head_data <= push_data;
    end else begin
      head_data <= {skid_valid ? skid : macro_data, entry[head_pointer][255:0]};
    end
  end

  // The input side lowers its ready early enough that a push always has room.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(store && count == 5'(DEPTH)))
        else $error("fragment queue overflow");
      assert (!(pop && !head_valid))
        else $error("pop of an empty queue head");
      assert (!(fetch && macro_valid && skid_valid))
        else $error("fetch with both fetch stages full");
    end
  end

endmodule
