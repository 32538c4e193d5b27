// History unit of one channel: rank words, their update and the marks.
module rsd_history (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  // tile
  input  logic        hist_ahead,
  input  logic        hist_valid,
  input  logic [5:0]  hist_rank,
  input  logic        hist_hit,
  input  logic [4:0]  hist_device,
  output logic        mark_valid,
  output logic [4:0]  mark_device,

  // configuration terms
  input  logic [11:0] config_leak,
  input  logic [11:0] config_increment,
  input  logic [12:0] config_step,              // increment - leak
  input  logic [12:0] config_leak_threshold,    // leak + threshold
  input  logic [13:0] config_raise_threshold,   // threshold + leak - increment
  input  logic        config_increment_reaches, // increment >= threshold
  input  logic        config_marking,           // threshold != 0

  // register access
  input  logic        access_start,
  input  logic        access_cancel,
  input  logic        access_write,
  input  logic [5:0]  access_rank,
  input  logic [4:0]  access_field,
  input  logic [11:0] access_data,
  output logic        access_done,
  output logic        access_error,
  output logic [11:0] access_read_data
);

  localparam int DEVICES = 20;
  localparam int WORD = 246;
  localparam logic [4:0] MARK_FIELD = 5'd20;

  // RESET COPY AND LOCAL CONFIGURATION
  // These registers are alike in all eight units. Keep stops synthesis from
  // merging them into one copy far from most of the units.
  logic        rst_q;
  logic [11:0] increment;
  logic [12:0] step;
  logic [12:0] leak_threshold;
  logic [13:0] raise_threshold;
  logic        increment_reaches;
  logic        marking;

  (* keep *)
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    increment         <= config_increment;
    step              <= config_step;
    leak_threshold    <= config_leak_threshold;
    raise_threshold   <= config_raise_threshold;
    increment_reaches <= config_increment_reaches;
    marking           <= config_marking;
  end

  // SLOT FOR REGISTER ACCESS
  // The slot is taken for cycle P when the spine input register is free
  // in P-1, no request enters it in P and none follows in P+1.
  logic ahead_q;
  logic waiting;
  logic take;
  logic spine_valid;
  logic cancel_now;

  assign take = waiting & ~spine_valid & ~hist_valid & ~ahead_q;
  assign cancel_now = access_cancel & waiting & ~take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_q <= 1'b0;
      waiting <= 1'b0;
    end else begin
      ahead_q <= hist_ahead;
      waiting <= access_start | (waiting & ~take & ~access_cancel);
    end
  end

  // SPINE INPUT (t+4)
  // A pseudo-line carries its write flag in place of the hit and its field
  // in place of the device.
  logic       spine_pseudo;
  logic       spine_flag;
  logic [5:0] spine_rank;
  logic [4:0] spine_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_valid <= 1'b0;
    end else begin
      spine_valid <= hist_valid | take;
    end
  end

  always_ff @(posedge clk) begin
    spine_pseudo <= ~hist_valid;
    spine_flag   <= hist_valid ? hist_hit : access_write;
    spine_rank   <= hist_valid ? hist_rank : access_rank;
    spine_select <= hist_valid ? hist_device : access_field;
  end

  // SRAM PORT
  // A read always wins, and the buffered word goes in the next free cycle.
  logic [255:0]    ram_read_data;
  logic [WORD-1:0] buffer_word;
  logic [5:0]      buffer_rank;
  logic            pending;
  logic            forward;
  logic            write_now;
  logic            ram_enable;
  logic [5:0]      ram_address;
  logic [255:0]    ram_write_data;

  assign write_now = pending & ~spine_valid;
  assign ram_enable = spine_valid | pending;
  assign ram_address = spine_valid ? spine_rank : buffer_rank;
  assign ram_write_data = {{(256 - WORD){1'b0}}, buffer_word};

  sram_64x256 u_sram (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (ram_enable),
    .write      (write_now),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // READ CYCLE (t+5)
  logic        read_valid;
  logic        read_pseudo;
  logic        read_flag;
  logic [5:0]  read_rank;
  logic [4:0]  read_select;
  logic [19:0] read_selected;
  logic [63:0] rank_valid;
  logic        buffer_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= spine_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_pseudo <= spine_pseudo;
    read_flag   <= spine_flag;
    read_rank   <= spine_rank;
    read_select <= spine_select;
  end

  // The buffer cannot load while a request is in this cycle, since requests
  // are two cycles apart, so the forwarding choice is made here.
  assign buffer_match = forward & (buffer_rank == read_rank);

  // counter chosen by the hit or by the pseudo-line's field
  always_comb begin
    for (int d = 0; d < DEVICES; d++) begin
      read_selected[d] = (read_select == d[4:0]) & (read_pseudo | read_flag);
    end
  end

  // UPDATE INPUT (t+6)
  logic            update_valid;
  logic            update_pseudo;
  logic            update_flag;
  logic [5:0]      update_rank;
  logic [4:0]      update_select;
  logic [19:0]     selected;
  logic            use_buffer;
  logic            use_ram;
  logic [11:0]     leak_applied;
  logic [WORD-1:0] read_word;
  logic            read_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    update_pseudo <= read_pseudo;
    update_flag   <= read_flag;
    update_rank   <= read_rank;
    update_select <= read_select;
    selected      <= read_selected;
    use_buffer    <= buffer_match;
    use_ram       <= ~buffer_match & rank_valid[read_rank];
  end

  // LEAK is registered here from the configuration input, in the same cycle
  // as the local terms above, so that every term of one line's update comes
  // from one configuration value. The leak reaches every counter's borrow
  // prefix, so it is chosen here and its buffer tree is kept out of the
  // update cycle. A pseudo-line leaks nothing.
  always_ff @(posedge clk) begin
    leak_applied <= read_pseudo ? 12'd0 : config_leak;
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= ram_read_data[WORD-1:0];
  end

  // UPDATE (t+6)
  // The hit counter and the threshold tests work on the counter before the
  // leak, against terms folded in the configuration, to keep this cycle short.

  // Saturating leak, returned with its no-borrow flag. The borrows come from
  // a Sklansky prefix written out here, because the flow maps every adder as
  // Kogge-Stone, and twenty of those per unit cost several hundred cells more
  // at the same depth.
  function automatic logic [12:0] leak_counter(logic [11:0] count, logic [11:0] amount);
    logic [11:0] borrow_generate;
    logic [11:0] borrow_propagate;
    logic [11:0] borrow_in;
    borrow_generate = ~count & amount;
    borrow_propagate = ~(count ^ amount);
    for (int level = 0; level < 4; level++) begin
      for (int i = 0; i < 12; i++) begin
        if (i[level]) begin
          int j;
          j = ((i >> level) << level) - 1;
          borrow_generate[i] = borrow_generate[i] | (borrow_propagate[i] & borrow_generate[j]);
          borrow_propagate[i] = borrow_propagate[i] & borrow_propagate[j];
        end
      end
    end
    borrow_in = {borrow_generate[10:0], 1'b0};
    return {~borrow_generate[11], borrow_generate[11] ? 12'd0 : count ^ amount ^ borrow_in};
  endfunction

  logic [WORD-1:0]          word;
  logic                     old_mark_valid;
  logic [4:0]               old_mark_device;
  logic                     update_line;
  logic                     hit_line;
  logic [DEVICES-1:0]       below_selected;
  logic [DEVICES-1:0][11:0] counter;
  logic [DEVICES-1:0][11:0] leaked;
  logic [DEVICES-1:0]       above_leak;
  logic [DEVICES-1:0]       reaches;
  logic [11:0]              selected_counter;
  logic                     selected_above_leak;
  logic [12:0]              raised_sum;
  logic [11:0]              raised;
  logic                     raised_reaches;
  logic [11:0]              new_value;
  logic [DEVICES-1:0][11:0] new_counter;
  logic [DEVICES-1:0]       others;
  logic                     other_below;
  logic [4:0]               other_device;
  logic                     hit_first;
  logic                     commit;
  logic [4:0]               commit_device;
  logic                     mark_write;
  logic                     new_mark_valid;
  logic [4:0]               new_mark_device;
  logic [11:0]              field_value;
  logic                     load;

  assign word = ({WORD{use_buffer}} & buffer_word) | ({WORD{use_ram}} & read_word);
  assign old_mark_valid = word[245];
  assign old_mark_device = word[244:240];
  assign update_line = update_valid & ~update_pseudo;
  assign hit_line = update_line & update_flag;

  // leak and threshold per device
  always_comb begin
    for (int d = 0; d < DEVICES; d++) begin
      below_selected[d] = d[4:0] < update_select;
      counter[d] = word[12*d +: 12];
      {above_leak[d], leaked[d]} = leak_counter(counter[d], leak_applied);
      reaches[d] = {1'b0, counter[d]} >= leak_threshold;
    end
  end

  // selected counter
  always_comb begin
    selected_counter = 12'd0;
    selected_above_leak = 1'b0;
    for (int d = 0; d < DEVICES; d++) begin
      selected_counter = selected_counter | ({12{selected[d]}} & counter[d]);
      selected_above_leak = selected_above_leak | (selected[d] & above_leak[d]);
    end
  end

  // Below the leak the counter leaks to zero and the result is the increment.
  assign raised_sum = {1'b0, selected_counter} + step;
  assign raised = selected_above_leak ? raised_sum[11:0] | {12{raised_sum[12]}} : increment;
  assign raised_reaches = selected_above_leak ? raise_threshold[13] | ({1'b0, selected_counter} >= raise_threshold[12:0]) : increment_reaches;

  assign new_value = update_pseudo ? access_data : raised;

  always_comb begin
    for (int d = 0; d < DEVICES; d++) begin
      new_counter[d] = selected[d] ? new_value : leaked[d];
    end
  end

  // Lowest device at threshold. The hit device comes late, so the other
  // devices are searched first and the hit device is put in front only if
  // none of them lies below it.
  assign others = reaches & ~selected;
  assign other_below = |(others & below_selected);

  always_comb begin
    other_device = 5'd0;
    for (int d = DEVICES - 1; d >= 0; d--) begin
      if (others[d]) begin
        other_device = d[4:0];
      end
    end
  end

  assign hit_first = hit_line & raised_reaches & ~other_below;
  assign commit_device = hit_first ? update_select : other_device;
  assign commit = update_line & marking & ~old_mark_valid & ((|others) | (hit_line & raised_reaches));
  assign mark_write = update_pseudo & (update_select == MARK_FIELD);
  assign new_mark_valid = mark_write ? access_data[8] : old_mark_valid | commit;
  assign new_mark_device = mark_write ? access_data[4:0] : commit ? commit_device : old_mark_device;
  assign field_value = (update_select == MARK_FIELD) ? {3'd0, old_mark_valid, 3'd0, old_mark_device} : selected_counter;
  assign load = update_valid & (~update_pseudo | update_flag);

  // WRITE BUFFER (t+7)
  // The scan flop has only a QN output, so the buffer holds the complement
  // and its QN feeds the SRAM and the forwarding mux with no inverter.
  logic            buffer_clk;
  logic [WORD-1:0] buffer_complement;

  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_complement <= ~{new_mark_valid, new_mark_device, new_counter};
    buffer_rank       <= update_rank;
  end

  assign buffer_word = ~buffer_complement;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      pending    <= 1'b0;
      forward    <= 1'b0;
      rank_valid <= 64'd0;
    end else begin
      pending <= load | (pending & ~write_now);
      forward <= forward | load;
      if (load) begin
        rank_valid[update_rank] <= 1'b1;
      end
    end
  end

  // MARK TO THE TILE (t+7)
  always_ff @(posedge clk) begin
    mark_valid  <= update_line & old_mark_valid;
    mark_device <= old_mark_device;
  end

  // ACCESS RESPONSE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_done <= 1'b0;
    end else begin
      access_done <= (update_valid & update_pseudo) | cancel_now;
    end
  end

  always_ff @(posedge clk) begin
    access_error     <= cancel_now;
    access_read_data <= (update_valid & update_pseudo & ~update_flag) ? field_value : 12'd0;
  end

endmodule
