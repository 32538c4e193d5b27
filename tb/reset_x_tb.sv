`timescale 1ns/1ps

module reset_x_tb;

  localparam int CHANNELS      = 8;
  localparam int RESET_CYCLES  = 8;
  localparam int SETTLE_CYCLES = 20;
  localparam int AXI_TIMEOUT   = 60;    // clk cycles for one register access
  localparam int RECORD_WAIT   = 24;

  // CHECKS
  localparam int AWREADY       = 0;
  localparam int WREADY        = 1;
  localparam int ARREADY       = 2;
  localparam int BVALID        = 3;
  localparam int RVALID        = 4;
  localparam int BRESP         = 5;
  localparam int RRESP         = 6;
  localparam int RDATA         = 7;
  localparam int RING_VALID    = 8;
  localparam int SCAN_OUT      = 9;
  localparam int REC_VALID     = 10;  // one per channel
  localparam int REC_FIELDS    = 18;  // one per channel
  localparam int WRITE_DONE    = 26;
  localparam int READ_DONE     = 27;
  localparam int RECORD_COUNT  = 28;
  localparam int CHECKS        = 29;

  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;
  logic scan_en;
  logic test_mode;
  logic [39:0] scan_in;
  wire  [39:0] scan_out;

  logic [CHANNELS-1:0]         cw_valid;
  logic [CHANNELS-1:0]         cw_first;
  logic [CHANNELS-1:0][5:0]    cw_rank;
  logic [CHANNELS-1:0][319:0]  cw_data;
  wire  [CHANNELS-1:0]         rec_valid;
  wire  [CHANNELS-1:0][1:0]    rec_status;
  wire  [CHANNELS-1:0][1:0]    rec_class;
  wire  [CHANNELS-1:0][4:0]    rec_device;
  wire  [CHANNELS-1:0][5:0]    rec_rank;
  wire  [CHANNELS-1:0][5:0]    rec_fix_valid;
  wire  [CHANNELS-1:0][35:0]   rec_fix_pos;
  wire  [CHANNELS-1:0][47:0]   rec_fix_value;

  logic         ring_in_valid;
  logic [575:0] ring_in_data;
  wire          ring_out_valid;
  wire  [575:0] ring_out_data;

  logic         s_axi_awvalid;
  wire          s_axi_awready;
  logic [16:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  wire          s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  wire          s_axi_bvalid;
  logic         s_axi_bready;
  wire  [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  wire          s_axi_arready;
  logic [16:0]  s_axi_araddr;
  wire          s_axi_rvalid;
  logic         s_axi_rready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;

  // DUT
  rsd_top dut (
    .clk (clk), .axi_clk (axi_clk), .rst_n (rst_n), .axi_rst_n (axi_rst_n),
    .scan_en (scan_en), .test_mode (test_mode), .scan_in (scan_in), .scan_out (scan_out),
    .cw0_valid (cw_valid[0]), .cw0_first (cw_first[0]), .cw0_rank (cw_rank[0]), .cw0_data (cw_data[0]),
    .rec0_valid (rec_valid[0]), .rec0_status (rec_status[0]), .rec0_class (rec_class[0]),
    .rec0_device (rec_device[0]), .rec0_rank (rec_rank[0]), .rec0_fix_valid (rec_fix_valid[0]),
    .rec0_fix_pos (rec_fix_pos[0]), .rec0_fix_value (rec_fix_value[0]),
    .cw1_valid (cw_valid[1]), .cw1_first (cw_first[1]), .cw1_rank (cw_rank[1]), .cw1_data (cw_data[1]),
    .rec1_valid (rec_valid[1]), .rec1_status (rec_status[1]), .rec1_class (rec_class[1]),
    .rec1_device (rec_device[1]), .rec1_rank (rec_rank[1]), .rec1_fix_valid (rec_fix_valid[1]),
    .rec1_fix_pos (rec_fix_pos[1]), .rec1_fix_value (rec_fix_value[1]),
    .cw2_valid (cw_valid[2]), .cw2_first (cw_first[2]), .cw2_rank (cw_rank[2]), .cw2_data (cw_data[2]),
    .rec2_valid (rec_valid[2]), .rec2_status (rec_status[2]), .rec2_class (rec_class[2]),
    .rec2_device (rec_device[2]), .rec2_rank (rec_rank[2]), .rec2_fix_valid (rec_fix_valid[2]),
    .rec2_fix_pos (rec_fix_pos[2]), .rec2_fix_value (rec_fix_value[2]),
    .cw3_valid (cw_valid[3]), .cw3_first (cw_first[3]), .cw3_rank (cw_rank[3]), .cw3_data (cw_data[3]),
    .rec3_valid (rec_valid[3]), .rec3_status (rec_status[3]), .rec3_class (rec_class[3]),
    .rec3_device (rec_device[3]), .rec3_rank (rec_rank[3]), .rec3_fix_valid (rec_fix_valid[3]),
    .rec3_fix_pos (rec_fix_pos[3]), .rec3_fix_value (rec_fix_value[3]),
    .cw4_valid (cw_valid[4]), .cw4_first (cw_first[4]), .cw4_rank (cw_rank[4]), .cw4_data (cw_data[4]),
    .rec4_valid (rec_valid[4]), .rec4_status (rec_status[4]), .rec4_class (rec_class[4]),
    .rec4_device (rec_device[4]), .rec4_rank (rec_rank[4]), .rec4_fix_valid (rec_fix_valid[4]),
    .rec4_fix_pos (rec_fix_pos[4]), .rec4_fix_value (rec_fix_value[4]),
    .cw5_valid (cw_valid[5]), .cw5_first (cw_first[5]), .cw5_rank (cw_rank[5]), .cw5_data (cw_data[5]),
    .rec5_valid (rec_valid[5]), .rec5_status (rec_status[5]), .rec5_class (rec_class[5]),
    .rec5_device (rec_device[5]), .rec5_rank (rec_rank[5]), .rec5_fix_valid (rec_fix_valid[5]),
    .rec5_fix_pos (rec_fix_pos[5]), .rec5_fix_value (rec_fix_value[5]),
    .cw6_valid (cw_valid[6]), .cw6_first (cw_first[6]), .cw6_rank (cw_rank[6]), .cw6_data (cw_data[6]),
    .rec6_valid (rec_valid[6]), .rec6_status (rec_status[6]), .rec6_class (rec_class[6]),
    .rec6_device (rec_device[6]), .rec6_rank (rec_rank[6]), .rec6_fix_valid (rec_fix_valid[6]),
    .rec6_fix_pos (rec_fix_pos[6]), .rec6_fix_value (rec_fix_value[6]),
    .cw7_valid (cw_valid[7]), .cw7_first (cw_first[7]), .cw7_rank (cw_rank[7]), .cw7_data (cw_data[7]),
    .rec7_valid (rec_valid[7]), .rec7_status (rec_status[7]), .rec7_class (rec_class[7]),
    .rec7_device (rec_device[7]), .rec7_rank (rec_rank[7]), .rec7_fix_valid (rec_fix_valid[7]),
    .rec7_fix_pos (rec_fix_pos[7]), .rec7_fix_value (rec_fix_value[7]),
    .ring_in_valid (ring_in_valid), .ring_in_data (ring_in_data),
    .ring_out_valid (ring_out_valid), .ring_out_data (ring_out_data),
    .s_axi_awvalid (s_axi_awvalid), .s_axi_awready (s_axi_awready), .s_axi_awaddr (s_axi_awaddr),
    .s_axi_awprot (3'b000), .s_axi_wvalid (s_axi_wvalid), .s_axi_wready (s_axi_wready),
    .s_axi_wdata (s_axi_wdata), .s_axi_wstrb (s_axi_wstrb), .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (s_axi_bready), .s_axi_bresp (s_axi_bresp), .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready), .s_axi_araddr (s_axi_araddr), .s_axi_arprot (3'b000),
    .s_axi_rvalid (s_axi_rvalid), .s_axi_rready (s_axi_rready), .s_axi_rdata (s_axi_rdata),
    .s_axi_rresp (s_axi_rresp)
  );

  // CLOCKS
  // axi_clk toggles in the same step as every rising edge of clk, so it rises with every
  // other one, as outside the block.
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #0.5 clk = 1'b1;
      axi_clk = ~axi_clk;
      #0.5 clk = 1'b0;
    end
  end

  // RESULTS
  string names [CHECKS];
  bit    checked [CHECKS];
  int    failures [CHECKS];
  time   first_failure [CHECKS];
  string first_value [CHECKS];
  bit    core_window;
  bit    axi_window;
  int    records [CHANNELS];
  int    lines_sent;

  initial begin
    names[AWREADY]    = "s_axi_awready defined";
    names[WREADY]     = "s_axi_wready defined";
    names[ARREADY]    = "s_axi_arready defined";
    names[BVALID]     = "s_axi_bvalid defined";
    names[RVALID]     = "s_axi_rvalid defined";
    names[BRESP]      = "s_axi_bresp defined while s_axi_bvalid";
    names[RRESP]      = "s_axi_rresp defined while s_axi_rvalid";
    names[RDATA]      = "s_axi_rdata defined while s_axi_rvalid";
    names[RING_VALID] = "ring_out_valid defined";
    names[SCAN_OUT]   = "scan_out defined";
    for (int c = 0; c < CHANNELS; c++) begin
      names[REC_VALID + c]  = $sformatf("rec%0d_valid defined", c);
      names[REC_FIELDS + c] = $sformatf("rec%0d fields defined while rec%0d_valid", c, c);
    end
    names[WRITE_DONE]   = "write to INCREMENT answered OKAY";
    names[READ_DONE]    = "read of ID answered OKAY with 0x52534401";
    names[RECORD_COUNT] = "one record for each line sent";
  end

  // Reduction XOR in place of $isunknown, which Icarus 13 gets wrong on some wide selects.
  function automatic bit known(logic [127:0] value);
    return (^value) !== 1'bx;
  endfunction

  function automatic void note(int check, bit good, string value);
    checked[check] = 1'b1;
    if (!good) begin
      if (failures[check] == 0) begin
        first_failure[check] = $time;
        first_value[check] = value;
      end
      failures[check]++;
    end
  endfunction

  // MONITOR
  // Outputs are sampled in the middle of the low phase of clk, away from every edge.
  always @(negedge clk) begin
    if (axi_window) begin
      note(AWREADY, known(s_axi_awready), $sformatf("%b", s_axi_awready));
      note(WREADY, known(s_axi_wready), $sformatf("%b", s_axi_wready));
      note(ARREADY, known(s_axi_arready), $sformatf("%b", s_axi_arready));
      note(BVALID, known(s_axi_bvalid), $sformatf("%b", s_axi_bvalid));
      note(RVALID, known(s_axi_rvalid), $sformatf("%b", s_axi_rvalid));
      if (s_axi_bvalid !== 1'b0)
        note(BRESP, known(s_axi_bresp), $sformatf("%b", s_axi_bresp));
      if (s_axi_rvalid !== 1'b0) begin
        note(RRESP, known(s_axi_rresp), $sformatf("%b", s_axi_rresp));
        note(RDATA, known(s_axi_rdata), $sformatf("%h", s_axi_rdata));
      end
    end
    if (core_window) begin
      note(RING_VALID, known(ring_out_valid), $sformatf("%b", ring_out_valid));
      note(SCAN_OUT, known(scan_out), $sformatf("%h", scan_out));
      for (int c = 0; c < CHANNELS; c++) begin
        note(REC_VALID + c, known(rec_valid[c]), $sformatf("%b", rec_valid[c]));
        if (rec_valid[c] !== 1'b0)
          note(REC_FIELDS + c,
               known({rec_status[c], rec_class[c], rec_device[c], rec_rank[c],
                            rec_fix_valid[c], rec_fix_pos[c], rec_fix_value[c]}),
               $sformatf("status %b class %b device %b rank %b fix_valid %b fix_pos %h fix_value %h",
                         rec_status[c], rec_class[c], rec_device[c], rec_rank[c],
                         rec_fix_valid[c], rec_fix_pos[c], rec_fix_value[c]));
        if (rec_valid[c] === 1'b1)
          records[c]++;
      end
    end
  end

  // STIMULUS
  task automatic idle_inputs();
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    cw_valid = '0;
    cw_first = '0;
    cw_rank = '0;
    cw_data = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;
  endtask

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // AXI inputs change on the falling edge of clk just after a rising edge of axi_clk.
  task automatic axi_step();
    @(negedge clk);
    if (!axi_clk) @(negedge clk);
  endtask

  task automatic axi_write(logic [16:0] address, logic [31:0] data);
    int waited;
    bit address_done;
    bit data_done;
    axi_step();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    waited = 0;
    address_done = 1'b0;
    data_done = 1'b0;
    while (!(address_done && data_done) && waited < AXI_TIMEOUT) begin
      @(posedge axi_clk);
      if (s_axi_awready === 1'b1) address_done = 1'b1;
      if (s_axi_wready === 1'b1) data_done = 1'b1;
      @(negedge clk);
      if (address_done) s_axi_awvalid = 1'b0;
      if (data_done) s_axi_wvalid = 1'b0;
      waited += 2;
    end
    while (s_axi_bvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    note(WRITE_DONE, s_axi_bvalid === 1'b1 && s_axi_bresp === 2'b00,
         $sformatf("bvalid %b bresp %b after %0d cycles", s_axi_bvalid, s_axi_bresp, waited));
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
  endtask

  task automatic axi_read(logic [16:0] address, logic [31:0] expected);
    int waited;
    axi_step();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    waited = 0;
    do begin
      @(posedge axi_clk);
      @(negedge clk);
      waited += 2;
    end while (s_axi_arready !== 1'b1 && waited < AXI_TIMEOUT);
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    note(READ_DONE, s_axi_rvalid === 1'b1 && s_axi_rresp === 2'b00 && s_axi_rdata === expected,
         $sformatf("rvalid %b rresp %b rdata %h after %0d cycles", s_axi_rvalid, s_axi_rresp,
                   s_axi_rdata, waited));
  endtask

  // Eight lines on each channel at full rate, of ranks 8c to 8c+7 on channel c. The second
  // codeword carries a single symbol error, so that every line also updates its rank's
  // history word.
  task automatic send_lines();
    for (int line = 0; line < 8; line++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        cw_valid[c] = 1'b1;
        cw_first[c] = 1'b1;
        cw_rank[c] = 6'(8 * c + line);
        cw_data[c] = '0;
      end
      cycles(1);
      for (int c = 0; c < CHANNELS; c++) begin
        cw_first[c] = 1'b0;
        cw_data[c] = 320'h5A << (8 * ((5 * line + c) % 40));
      end
      cycles(1);
      lines_sent++;
    end
    cw_valid = '0;
    cw_first = '0;
    cw_data = '0;
  endtask

  // Checking starts one cycle after the first edge that samples a reset low.
  task automatic assert_resets(bit core, bit axi);
    axi_step();
    if (core) rst_n = 1'b0;
    if (axi) axi_rst_n = 1'b0;
    cycles(3);
    if (core) core_window = 1'b1;
    if (axi) axi_window = 1'b1;
    cycles(RESET_CYCLES - 3);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
  endtask

  // SCENARIOS
  // power_up: both resets from an unknown state, then accesses and lines.
  // alone: both resets, then each reset alone while running.
  // core, axi: one reset alone from an unknown state. Only the outputs of its own domain
  // are checked, and those of axi_clk only while axi_rst_n is low, because after its
  // release the slave waits on the core's unknown state.
  string scenario;

  initial begin
    $timeformat(-9, 0, " ns", 0);
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "power_up";
    idle_inputs();
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    core_window = 1'b0;
    axi_window = 1'b0;
    lines_sent = 0;
    cycles(4);

    if (scenario == "power_up") begin
      assert_resets(1'b1, 1'b1);
      cycles(SETTLE_CYCLES);
      axi_write(17'h00008, 32'h40);
      axi_read(17'h00000, 32'h5253_4401);
      send_lines();
      cycles(RECORD_WAIT);
      for (int c = 0; c < CHANNELS; c++)
        note(RECORD_COUNT, records[c] == lines_sent,
             $sformatf("channel %0d: %0d records for %0d lines", c, records[c], lines_sent));
    end else if (scenario == "alone") begin
      assert_resets(1'b1, 1'b1);
      cycles(SETTLE_CYCLES);
      assert_resets(1'b1, 1'b0);
      cycles(SETTLE_CYCLES);
      assert_resets(1'b0, 1'b1);
      cycles(SETTLE_CYCLES);
    end else if (scenario == "core") begin
      assert_resets(1'b1, 1'b0);
      cycles(SETTLE_CYCLES);
    end else if (scenario == "axi") begin
      assert_resets(1'b0, 1'b1);
      axi_window = 1'b0;
    end else begin
      $fatal(1, "reset_x: unknown scenario %s", scenario);
    end
    report();
  end

  function automatic void report();
    int passed;
    int failed;
    passed = 0;
    failed = 0;
    for (int check = 0; check < CHECKS; check++) begin
      if (!checked[check]) continue;
      if (failures[check] == 0) begin
        $display("PASS %s: %s", scenario, names[check]);
        passed++;
      end else begin
        $display("FAIL %s: %s, %0d samples, first at %0t: %s", scenario, names[check],
                 failures[check], first_failure[check], first_value[check]);
        failed++;
      end
    end
    $display("reset_x %s: %0d passed, %0d failed", scenario, passed, failed);
    if (failed > 0 || passed == 0) $fatal(1, "reset_x %s: failed", scenario);
    $finish;
  endfunction

  initial begin
    #2000;
    $fatal(1, "reset_x: time-out");
  end

endmodule

// Kit clock gate: a latch open while CLK is low holds ENA or SE.
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable;

  always @(CLK or ENA or SE)
    if (!CLK) enable = ENA | SE;

  assign GCLK = CLK & enable;

endmodule
