// Core-side registers: configuration, drop counters and history accesses.
module rsd_regs (
  input  logic        clk,
  input  logic        rst_n,

  // request from the AXI slave
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [16:2] request_address,
  input  logic [11:0] request_data,
  input  logic        request_strobe_full,
  output logic        request_held,
  output logic        response_error,
  output logic [31:0] response_data,

  // tiles
  input  logic [7:0]  drop_pulse,

  // configuration terms
  output logic [11:0] config_leak,
  output logic [11:0] config_increment,
  output logic [12:0] config_step,
  output logic [12:0] config_leak_threshold,
  output logic [13:0] config_raise_threshold,
  output logic        config_increment_reaches,
  output logic        config_marking,

  // history access
  output logic [7:0]  access_start,
  output logic        access_cancel,
  output logic        access_write,
  output logic [5:0]  access_rank,
  output logic [4:0]  access_field,
  output logic [11:0] access_data,
  input  logic [7:0]  access_done,
  input  logic [7:0]  access_error,
  input  logic [95:0] access_read_data
);

  localparam logic [31:0] IDENTIFIER = 32'h5253_4401;

  // RESET COPY
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // DECODE
  logic       low_page;
  logic       is_id;
  logic       is_threshold;
  logic       is_increment;
  logic       is_leak;
  logic       is_drop;
  logic       is_history;
  logic [2:0] drop_channel;
  logic [2:0] history_channel;
  logic       refused;
  logic       id_allowed;

  assign low_page = request_address[16:6] == 11'd0;
  assign is_id = low_page & (request_address[5:2] == 4'd0);
  assign is_threshold = low_page & (request_address[5:2] == 4'd1);
  assign is_increment = low_page & (request_address[5:2] == 4'd2);
  assign is_leak = low_page & (request_address[5:2] == 4'd3);
  assign is_drop = low_page & request_address[5];
  assign is_history = request_address[16] & (request_address[6:2] <= 5'd20);
  assign drop_channel = request_address[4:2];
  assign history_channel = request_address[15:13];
  assign refused = (request_write & ~request_strobe_full) | ~(is_id | is_threshold | is_increment | is_leak | is_drop | is_history);
  assign id_allowed = is_id & ~(request_write & ~request_strobe_full);

  assign access_write = request_write;
  assign access_rank = request_address[12:7];
  assign access_field = request_address[6:2];
  assign access_data = request_data;

  // REQUEST
  // request_valid stays high for two clk cycles, so only its first one
  // brings a new access. The access is open from then until it is answered.
  logic request_seen;
  logic request_new;
  logic request_open;

  always_ff @(posedge clk) begin
    request_seen <= request_valid;
  end

  assign request_new = request_valid & ~request_seen;
  assign request_open = request_new | request_held;

  // SEQUENCING
  // A new request starts only once the registered reset copy is high, so a
  // configuration write never meets the clear of that copy.
  logic             configuring;
  logic             accessing;
  logic             begin_request;
  logic             answer;
  logic             write_config;
  logic             start_history;
  logic             answer_now;
  logic             history_done;
  logic             history_error;
  logic [11:0]      history_value;
  logic [12:0]      wait_count;
  logic [11:0]      threshold;
  logic [11:0]      increment;
  logic [11:0]      leak;
  logic [7:0][15:0] drop_count;
  logic [31:0]      read_value;

  assign begin_request = request_open & ~configuring & ~accessing & rst_n & rst_q;
  assign write_config = begin_request & ~refused & request_write & (is_threshold | is_increment | is_leak);
  assign start_history = begin_request & ~refused & is_history;
  assign answer_now = begin_request & ~write_config & ~start_history;
  assign history_done = accessing & (|access_done);
  assign answer = answer_now | configuring | history_done;

  always_comb begin
    history_error = 1'b0;
    history_value = 12'd0;
    for (int c = 0; c < 8; c++) begin
      history_error = history_error | access_error[c];
      history_value = history_value | access_read_data[12*c +: 12];
    end
  end

  always_comb begin
    read_value = 32'd0;
    if (is_id) begin
      read_value = IDENTIFIER;
    end
    if (is_threshold) begin
      read_value[11:0] = threshold;
    end
    if (is_increment) begin
      read_value[11:0] = increment;
    end
    if (is_leak) begin
      read_value[11:0] = leak;
    end
    if (is_drop) begin
      read_value[15:0] = drop_count[drop_channel];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      configuring  <= 1'b0;
      accessing    <= 1'b0;
      request_held <= 1'b0;
    end else begin
      configuring  <= write_config;
      accessing    <= start_history | (accessing & ~history_done);
      request_held <= request_open & ~answer;
    end
  end

  // RESPONSE HOLDING REGISTER
  // Under core reset an open request is answered at once: SLVERR unless it
  // is an ID access. A configuration write is answered one cycle after the
  // register loads, at the edge where the units load the new terms.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (request_open) begin
        response_error <= ~id_allowed;
        response_data  <= (id_allowed & ~request_write) ? IDENTIFIER : 32'd0;
      end
    end else if (answer_now) begin
      response_error <= refused;
      response_data  <= (refused | request_write) ? 32'd0 : read_value;
    end else if (configuring) begin
      response_error <= 1'b0;
      response_data  <= 32'd0;
    end else if (history_done) begin
      response_error <= history_error;
      response_data  <= {20'd0, history_value};
    end
  end

  // CONFIGURATION
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      threshold <= 12'h000;
      increment <= 12'h040;
      leak      <= 12'h001;
    end else if (write_config) begin
      if (is_threshold) begin
        threshold <= request_data;
      end
      if (is_increment) begin
        increment <= request_data;
      end
      if (is_leak) begin
        leak <= request_data;
      end
    end
  end

  // Terms for the update stage, registered again next to each history unit.
  assign config_leak = leak;
  assign config_increment = increment;
  assign config_step = {1'b0, increment} - {1'b0, leak};
  assign config_leak_threshold = {1'b0, leak} + {1'b0, threshold};
  assign config_raise_threshold = {2'b00, threshold} + {2'b00, leak} - {2'b00, increment};
  assign config_increment_reaches = increment >= threshold;
  assign config_marking = threshold != 12'd0;

  // HISTORY ACCESS
  // The access is cancelled after 8192 cycles in which the unit could take a slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_start  <= 8'd0;
      access_cancel <= 1'b0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        access_start[c] <= start_history & (history_channel == c[2:0]);
      end
      access_cancel <= accessing & (&wait_count);
    end
  end

  always_ff @(posedge clk) begin
    if (!accessing) begin
      wait_count <= 13'd0;
    end else begin
      wait_count <= wait_count + 13'd1;
    end
  end

  // DROP COUNTERS
  // A clear and a drop in the same cycle leave a count of one.
  logic [7:0] drop_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_seen <= 8'd0;
    end else begin
      drop_seen <= drop_pulse;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (!rst_q) begin
        drop_count[c] <= 16'd0;
      end else if (answer_now & request_write & is_drop & ~refused & (drop_channel == c[2:0])) begin
        drop_count[c] <= {15'd0, drop_seen[c]};
      end else if (drop_seen[c] & ~(&drop_count[c])) begin
        drop_count[c] <= drop_count[c] + 16'd1;
      end
    end
  end

endmodule
