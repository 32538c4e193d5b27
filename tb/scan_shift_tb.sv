`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 40;
`else
  localparam int CHAINS = 4;
`endif
  parameter int CYCLES = 1;

  logic              clk;
  logic              axi_clk;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [CYCLES];

  // DUT
  // Shift mode: scan_en and test_mode high, resets released, every other input low.
`ifdef SCAN_TOP
  rsd_top dut (
    .clk (clk), .axi_clk (axi_clk), .rst_n (1'b1), .axi_rst_n (1'b1),
    .scan_en (1'b1), .test_mode (1'b1), .scan_in (scan_in), .scan_out (scan_out),
    .cw0_valid (1'b0), .cw0_first (1'b0), .cw0_rank (6'd0), .cw0_data (320'd0),
    .cw1_valid (1'b0), .cw1_first (1'b0), .cw1_rank (6'd0), .cw1_data (320'd0),
    .cw2_valid (1'b0), .cw2_first (1'b0), .cw2_rank (6'd0), .cw2_data (320'd0),
    .cw3_valid (1'b0), .cw3_first (1'b0), .cw3_rank (6'd0), .cw3_data (320'd0),
    .cw4_valid (1'b0), .cw4_first (1'b0), .cw4_rank (6'd0), .cw4_data (320'd0),
    .cw5_valid (1'b0), .cw5_first (1'b0), .cw5_rank (6'd0), .cw5_data (320'd0),
    .cw6_valid (1'b0), .cw6_first (1'b0), .cw6_rank (6'd0), .cw6_data (320'd0),
    .cw7_valid (1'b0), .cw7_first (1'b0), .cw7_rank (6'd0), .cw7_data (320'd0),
    .rec0_valid (), .rec0_status (), .rec0_class (), .rec0_device (), .rec0_rank (),
    .rec0_fix_valid (), .rec0_fix_pos (), .rec0_fix_value (),
    .rec1_valid (), .rec1_status (), .rec1_class (), .rec1_device (), .rec1_rank (),
    .rec1_fix_valid (), .rec1_fix_pos (), .rec1_fix_value (),
    .rec2_valid (), .rec2_status (), .rec2_class (), .rec2_device (), .rec2_rank (),
    .rec2_fix_valid (), .rec2_fix_pos (), .rec2_fix_value (),
    .rec3_valid (), .rec3_status (), .rec3_class (), .rec3_device (), .rec3_rank (),
    .rec3_fix_valid (), .rec3_fix_pos (), .rec3_fix_value (),
    .rec4_valid (), .rec4_status (), .rec4_class (), .rec4_device (), .rec4_rank (),
    .rec4_fix_valid (), .rec4_fix_pos (), .rec4_fix_value (),
    .rec5_valid (), .rec5_status (), .rec5_class (), .rec5_device (), .rec5_rank (),
    .rec5_fix_valid (), .rec5_fix_pos (), .rec5_fix_value (),
    .rec6_valid (), .rec6_status (), .rec6_class (), .rec6_device (), .rec6_rank (),
    .rec6_fix_valid (), .rec6_fix_pos (), .rec6_fix_value (),
    .rec7_valid (), .rec7_status (), .rec7_class (), .rec7_device (), .rec7_rank (),
    .rec7_fix_valid (), .rec7_fix_pos (), .rec7_fix_value (),
    .ring_in_valid (1'b0), .ring_in_data (576'd0), .ring_out_valid (), .ring_out_data (),
    .s_axi_awvalid (1'b0), .s_axi_awready (), .s_axi_awaddr (17'd0), .s_axi_awprot (3'd0),
    .s_axi_wvalid (1'b0), .s_axi_wready (), .s_axi_wdata (32'd0), .s_axi_wstrb (4'd0),
    .s_axi_bvalid (), .s_axi_bready (1'b0), .s_axi_bresp (),
    .s_axi_arvalid (1'b0), .s_axi_arready (), .s_axi_araddr (17'd0), .s_axi_arprot (3'd0),
    .s_axi_rvalid (), .s_axi_rready (1'b0), .s_axi_rdata (), .s_axi_rresp ()
  );
`else
  rsd_tile dut (
    .clk (clk), .rst_n (1'b1), .scan_en (1'b1), .scan_in (scan_in), .scan_out (scan_out),
    .cw_valid (1'b0), .cw_first (1'b0), .cw_rank (6'd0), .cw_data (320'd0),
    .rec_valid (), .rec_status (), .rec_class (), .rec_device (), .rec_rank (),
    .rec_fix_valid (), .rec_fix_pos (), .rec_fix_value (),
    .hist_ahead (), .hist_valid (), .hist_rank (), .hist_hit (), .hist_device (),
    .mark_valid (1'b0), .mark_device (5'd0), .drop_pulse ()
  );
`endif

  // SHIFT
  // Both clocks share one shift clock, as in the shift constraints. Each line of the
  // response holds scan_out after one rising edge.
  string stimulus_file;
  string response_file;
  int    response;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file))
      $fatal(1, "scan_shift: +stimulus= and +response= are needed");
    $readmemb(stimulus_file, stimulus);
    response = $fopen(response_file, "w");
    if (response == 0) $fatal(1, "scan_shift: cannot write %s", response_file);
    clk = 1'b0;
    axi_clk = 1'b0;
    scan_in = '0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      #5;
      clk = 1'b1;
      axi_clk = 1'b1;
      #1;
      $fdisplay(response, "%b", scan_out);
      #4;
      clk = 1'b0;
      axi_clk = 1'b0;
    end
    $fclose(response);
    $display("scan_shift: %0d cycles on %0d chains", CYCLES, CHAINS);
    $finish;
  end

endmodule
