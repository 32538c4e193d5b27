// Toroweap-RSD top level: eight decode tiles around the central spine.
module rsd_top (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out,

  // channel 0
  input  logic         cw0_valid,
  input  logic         cw0_first,
  input  logic [5:0]   cw0_rank,
  input  logic [319:0] cw0_data,
  output logic         rec0_valid,
  output logic [1:0]   rec0_status,
  output logic [1:0]   rec0_class,
  output logic [4:0]   rec0_device,
  output logic [5:0]   rec0_rank,
  output logic [5:0]   rec0_fix_valid,
  output logic [35:0]  rec0_fix_pos,
  output logic [47:0]  rec0_fix_value,

  // channel 1
  input  logic         cw1_valid,
  input  logic         cw1_first,
  input  logic [5:0]   cw1_rank,
  input  logic [319:0] cw1_data,
  output logic         rec1_valid,
  output logic [1:0]   rec1_status,
  output logic [1:0]   rec1_class,
  output logic [4:0]   rec1_device,
  output logic [5:0]   rec1_rank,
  output logic [5:0]   rec1_fix_valid,
  output logic [35:0]  rec1_fix_pos,
  output logic [47:0]  rec1_fix_value,

  // channel 2
  input  logic         cw2_valid,
  input  logic         cw2_first,
  input  logic [5:0]   cw2_rank,
  input  logic [319:0] cw2_data,
  output logic         rec2_valid,
  output logic [1:0]   rec2_status,
  output logic [1:0]   rec2_class,
  output logic [4:0]   rec2_device,
  output logic [5:0]   rec2_rank,
  output logic [5:0]   rec2_fix_valid,
  output logic [35:0]  rec2_fix_pos,
  output logic [47:0]  rec2_fix_value,

  // channel 3
  input  logic         cw3_valid,
  input  logic         cw3_first,
  input  logic [5:0]   cw3_rank,
  input  logic [319:0] cw3_data,
  output logic         rec3_valid,
  output logic [1:0]   rec3_status,
  output logic [1:0]   rec3_class,
  output logic [4:0]   rec3_device,
  output logic [5:0]   rec3_rank,
  output logic [5:0]   rec3_fix_valid,
  output logic [35:0]  rec3_fix_pos,
  output logic [47:0]  rec3_fix_value,

  // channel 4
  input  logic         cw4_valid,
  input  logic         cw4_first,
  input  logic [5:0]   cw4_rank,
  input  logic [319:0] cw4_data,
  output logic         rec4_valid,
  output logic [1:0]   rec4_status,
  output logic [1:0]   rec4_class,
  output logic [4:0]   rec4_device,
  output logic [5:0]   rec4_rank,
  output logic [5:0]   rec4_fix_valid,
  output logic [35:0]  rec4_fix_pos,
  output logic [47:0]  rec4_fix_value,

  // channel 5
  input  logic         cw5_valid,
  input  logic         cw5_first,
  input  logic [5:0]   cw5_rank,
  input  logic [319:0] cw5_data,
  output logic         rec5_valid,
  output logic [1:0]   rec5_status,
  output logic [1:0]   rec5_class,
  output logic [4:0]   rec5_device,
  output logic [5:0]   rec5_rank,
  output logic [5:0]   rec5_fix_valid,
  output logic [35:0]  rec5_fix_pos,
  output logic [47:0]  rec5_fix_value,

  // channel 6
  input  logic         cw6_valid,
  input  logic         cw6_first,
  input  logic [5:0]   cw6_rank,
  input  logic [319:0] cw6_data,
  output logic         rec6_valid,
  output logic [1:0]   rec6_status,
  output logic [1:0]   rec6_class,
  output logic [4:0]   rec6_device,
  output logic [5:0]   rec6_rank,
  output logic [5:0]   rec6_fix_valid,
  output logic [35:0]  rec6_fix_pos,
  output logic [47:0]  rec6_fix_value,

  // channel 7
  input  logic         cw7_valid,
  input  logic         cw7_first,
  input  logic [5:0]   cw7_rank,
  input  logic [319:0] cw7_data,
  output logic         rec7_valid,
  output logic [1:0]   rec7_status,
  output logic [1:0]   rec7_class,
  output logic [4:0]   rec7_device,
  output logic [5:0]   rec7_rank,
  output logic [5:0]   rec7_fix_valid,
  output logic [35:0]  rec7_fix_pos,
  output logic [47:0]  rec7_fix_value,

  // fabric ring
  input  logic         ring_in_valid,
  input  logic [575:0] ring_in_data,
  output logic         ring_out_valid,
  output logic [575:0] ring_out_data,

  // AXI4-Lite
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [16:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [16:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp
);

  // CORE RESET
  // rst_n arrives late in the cycle at the west edge and cannot reach the far
  // tiles in the rest of it, so it is registered once here and every unit on
  // clk takes this copy. The core therefore acts on rst_n one cycle late.
  logic core_rst_n;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  // TILE TO SPINE
  logic [7:0]  hist_ahead;
  logic [7:0]  hist_valid;
  logic [47:0] hist_rank;
  logic [7:0]  hist_hit;
  logic [39:0] hist_device;
  logic [7:0]  mark_valid;
  logic [39:0] mark_device;
  logic [7:0]  drop_pulse;

  // CONFIGURATION AND ACCESS
  logic [11:0] config_leak;
  logic [11:0] config_increment;
  logic [12:0] config_step;
  logic [12:0] config_leak_threshold;
  logic [13:0] config_raise_threshold;
  logic        config_increment_reaches;
  logic        config_marking;
  logic [7:0]  access_start;
  logic        access_cancel;
  logic        access_write;
  logic [5:0]  access_rank;
  logic [4:0]  access_field;
  logic [11:0] access_data;
  logic [7:0]  access_done;
  logic [7:0]  access_error;
  logic [95:0] access_read_data;

  // AXI TO CORE
  logic        request_valid;
  logic        request_write;
  logic [16:2] request_address;
  logic [11:0] request_data;
  logic        request_strobe_full;
  logic        request_held;
  logic        response_error;
  logic [31:0] response_data;

  // RING BETWEEN STAGES
  logic         ring_middle_valid;
  logic [575:0] ring_middle_data;

  // TILES
  rsd_tile u_tile0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .cw_valid      (cw0_valid),
    .cw_first      (cw0_first),
    .cw_rank       (cw0_rank),
    .cw_data       (cw0_data),
    .rec_valid     (rec0_valid),
    .rec_status    (rec0_status),
    .rec_class     (rec0_class),
    .rec_device    (rec0_device),
    .rec_rank      (rec0_rank),
    .rec_fix_valid (rec0_fix_valid),
    .rec_fix_pos   (rec0_fix_pos),
    .rec_fix_value (rec0_fix_value),
    .hist_ahead    (hist_ahead[0]),
    .hist_valid    (hist_valid[0]),
    .hist_rank     (hist_rank[5:0]),
    .hist_hit      (hist_hit[0]),
    .hist_device   (hist_device[4:0]),
    .mark_valid    (mark_valid[0]),
    .mark_device   (mark_device[4:0]),
    .drop_pulse    (drop_pulse[0])
  );

  rsd_tile u_tile1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .cw_valid      (cw1_valid),
    .cw_first      (cw1_first),
    .cw_rank       (cw1_rank),
    .cw_data       (cw1_data),
    .rec_valid     (rec1_valid),
    .rec_status    (rec1_status),
    .rec_class     (rec1_class),
    .rec_device    (rec1_device),
    .rec_rank      (rec1_rank),
    .rec_fix_valid (rec1_fix_valid),
    .rec_fix_pos   (rec1_fix_pos),
    .rec_fix_value (rec1_fix_value),
    .hist_ahead    (hist_ahead[1]),
    .hist_valid    (hist_valid[1]),
    .hist_rank     (hist_rank[11:6]),
    .hist_hit      (hist_hit[1]),
    .hist_device   (hist_device[9:5]),
    .mark_valid    (mark_valid[1]),
    .mark_device   (mark_device[9:5]),
    .drop_pulse    (drop_pulse[1])
  );

  rsd_tile u_tile2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .cw_valid      (cw2_valid),
    .cw_first      (cw2_first),
    .cw_rank       (cw2_rank),
    .cw_data       (cw2_data),
    .rec_valid     (rec2_valid),
    .rec_status    (rec2_status),
    .rec_class     (rec2_class),
    .rec_device    (rec2_device),
    .rec_rank      (rec2_rank),
    .rec_fix_valid (rec2_fix_valid),
    .rec_fix_pos   (rec2_fix_pos),
    .rec_fix_value (rec2_fix_value),
    .hist_ahead    (hist_ahead[2]),
    .hist_valid    (hist_valid[2]),
    .hist_rank     (hist_rank[17:12]),
    .hist_hit      (hist_hit[2]),
    .hist_device   (hist_device[14:10]),
    .mark_valid    (mark_valid[2]),
    .mark_device   (mark_device[14:10]),
    .drop_pulse    (drop_pulse[2])
  );

  rsd_tile u_tile3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .cw_valid      (cw3_valid),
    .cw_first      (cw3_first),
    .cw_rank       (cw3_rank),
    .cw_data       (cw3_data),
    .rec_valid     (rec3_valid),
    .rec_status    (rec3_status),
    .rec_class     (rec3_class),
    .rec_device    (rec3_device),
    .rec_rank      (rec3_rank),
    .rec_fix_valid (rec3_fix_valid),
    .rec_fix_pos   (rec3_fix_pos),
    .rec_fix_value (rec3_fix_value),
    .hist_ahead    (hist_ahead[3]),
    .hist_valid    (hist_valid[3]),
    .hist_rank     (hist_rank[23:18]),
    .hist_hit      (hist_hit[3]),
    .hist_device   (hist_device[19:15]),
    .mark_valid    (mark_valid[3]),
    .mark_device   (mark_device[19:15]),
    .drop_pulse    (drop_pulse[3])
  );

  rsd_tile u_tile4 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16]),
    .cw_valid      (cw4_valid),
    .cw_first      (cw4_first),
    .cw_rank       (cw4_rank),
    .cw_data       (cw4_data),
    .rec_valid     (rec4_valid),
    .rec_status    (rec4_status),
    .rec_class     (rec4_class),
    .rec_device    (rec4_device),
    .rec_rank      (rec4_rank),
    .rec_fix_valid (rec4_fix_valid),
    .rec_fix_pos   (rec4_fix_pos),
    .rec_fix_value (rec4_fix_value),
    .hist_ahead    (hist_ahead[4]),
    .hist_valid    (hist_valid[4]),
    .hist_rank     (hist_rank[29:24]),
    .hist_hit      (hist_hit[4]),
    .hist_device   (hist_device[24:20]),
    .mark_valid    (mark_valid[4]),
    .mark_device   (mark_device[24:20]),
    .drop_pulse    (drop_pulse[4])
  );

  rsd_tile u_tile5 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:20]),
    .scan_out      (scan_out[23:20]),
    .cw_valid      (cw5_valid),
    .cw_first      (cw5_first),
    .cw_rank       (cw5_rank),
    .cw_data       (cw5_data),
    .rec_valid     (rec5_valid),
    .rec_status    (rec5_status),
    .rec_class     (rec5_class),
    .rec_device    (rec5_device),
    .rec_rank      (rec5_rank),
    .rec_fix_valid (rec5_fix_valid),
    .rec_fix_pos   (rec5_fix_pos),
    .rec_fix_value (rec5_fix_value),
    .hist_ahead    (hist_ahead[5]),
    .hist_valid    (hist_valid[5]),
    .hist_rank     (hist_rank[35:30]),
    .hist_hit      (hist_hit[5]),
    .hist_device   (hist_device[29:25]),
    .mark_valid    (mark_valid[5]),
    .mark_device   (mark_device[29:25]),
    .drop_pulse    (drop_pulse[5])
  );

  rsd_tile u_tile6 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[27:24]),
    .scan_out      (scan_out[27:24]),
    .cw_valid      (cw6_valid),
    .cw_first      (cw6_first),
    .cw_rank       (cw6_rank),
    .cw_data       (cw6_data),
    .rec_valid     (rec6_valid),
    .rec_status    (rec6_status),
    .rec_class     (rec6_class),
    .rec_device    (rec6_device),
    .rec_rank      (rec6_rank),
    .rec_fix_valid (rec6_fix_valid),
    .rec_fix_pos   (rec6_fix_pos),
    .rec_fix_value (rec6_fix_value),
    .hist_ahead    (hist_ahead[6]),
    .hist_valid    (hist_valid[6]),
    .hist_rank     (hist_rank[41:36]),
    .hist_hit      (hist_hit[6]),
    .hist_device   (hist_device[34:30]),
    .mark_valid    (mark_valid[6]),
    .mark_device   (mark_device[34:30]),
    .drop_pulse    (drop_pulse[6])
  );

  rsd_tile u_tile7 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:28]),
    .scan_out      (scan_out[31:28]),
    .cw_valid      (cw7_valid),
    .cw_first      (cw7_first),
    .cw_rank       (cw7_rank),
    .cw_data       (cw7_data),
    .rec_valid     (rec7_valid),
    .rec_status    (rec7_status),
    .rec_class     (rec7_class),
    .rec_device    (rec7_device),
    .rec_rank      (rec7_rank),
    .rec_fix_valid (rec7_fix_valid),
    .rec_fix_pos   (rec7_fix_pos),
    .rec_fix_value (rec7_fix_value),
    .hist_ahead    (hist_ahead[7]),
    .hist_valid    (hist_valid[7]),
    .hist_rank     (hist_rank[47:42]),
    .hist_hit      (hist_hit[7]),
    .hist_device   (hist_device[39:35]),
    .mark_valid    (mark_valid[7]),
    .mark_device   (mark_device[39:35]),
    .drop_pulse    (drop_pulse[7])
  );

  // HISTORY UNITS
  rsd_history u_history0 (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .scan_en                  (scan_en),
    .test_mode                (test_mode),
    .hist_ahead               (hist_ahead[0]),
    .hist_valid               (hist_valid[0]),
    .hist_rank                (hist_rank[5:0]),
    .hist_hit                 (hist_hit[0]),
    .hist_device              (hist_device[4:0]),
    .mark_valid               (mark_valid[0]),
    .mark_device              (mark_device[4:0]),
    .config_leak              (config_leak),
    .config_increment         (config_increment),
    .config_step              (config_step),
    .config_leak_threshold    (config_leak_threshold),
    .config_raise_threshold   (config_raise_threshold),
    .config_increment_reaches (config_increment_reaches),
    .config_marking           (config_marking),
    .access_start             (access_start[0]),
    .access_cancel            (access_cancel),
    .access_write             (access_write),
    .access_rank              (access_rank),
    .access_field             (access_field),
    .access_data              (access_data),
    .access_done              (access_done[0]),
    .access_error             (access_error[0]),
    .access_read_data         (access_read_data[11:0])
  );

  rsd_history u_history1 (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .scan_en                  (scan_en),
    .test_mode                (test_mode),
    .hist_ahead               (hist_ahead[1]),
    .hist_valid               (hist_valid[1]),
    .hist_rank                (hist_rank[11:6]),
    .hist_hit                 (hist_hit[1]),
    .hist_device              (hist_device[9:5]),
    .mark_valid               (mark_valid[1]),
    .mark_device              (mark_device[9:5]),
    .config_leak              (config_leak),
    .config_increment         (config_increment),
    .config_step              (config_step),
    .config_leak_threshold    (config_leak_threshold),
    .config_raise_threshold   (config_raise_threshold),
    .config_increment_reaches (config_increment_reaches),
    .config_marking           (config_marking),
    .access_start             (access_start[1]),
    .access_cancel            (access_cancel),
    .access_write             (access_write),
    .access_rank              (access_rank),
    .access_field             (access_field),
    .access_data              (access_data),
    .access_done              (access_done[1]),
    .access_error             (access_error[1]),
    .access_read_data         (access_read_data[23:12])
  );

  rsd_history u_history2 (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .scan_en                  (scan_en),
    .test_mode                (test_mode),
    .hist_ahead               (hist_ahead[2]),
    .hist_valid               (hist_valid[2]),
    .hist_rank                (hist_rank[17:12]),
    .hist_hit                 (hist_hit[2]),
    .hist_device              (hist_device[14:10]),
    .mark_valid               (mark_valid[2]),
    .mark_device              (mark_device[14:10]),
    .config_leak              (config_leak),
    .config_increment         (config_increment),
    .config_step              (config_step),
    .config_leak_threshold    (config_leak_threshold),
    .config_raise_threshold   (config_raise_threshold),
    .config_increment_reaches (config_increment_reaches),
    .config_marking           (config_marking),
    .access_start             (access_start[2]),
    .access_cancel            (access_cancel),
    .access_write             (access_write),
    .access_rank              (access_rank),
    .access_field             (access_field),
    .access_data              (access_data),
    .access_done              (access_done[2]),
    .access_error             (access_error[2]),
    .access_read_data         (access_read_data[35:24])
  );

  rsd_history u_history3 (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .scan_en                  (scan_en),
    .test_mode                (test_mode),
    .hist_ahead               (hist_ahead[3]),
    .hist_valid               (hist_valid[3]),
    .hist_rank                (hist_rank[23:18]),
    .hist_hit                 (hist_hit[3]),
    .hist_device              (hist_device[19:15]),
    .mark_valid               (mark_valid[3]),
    .mark_device              (mark_device[19:15]),
    .config_leak              (config_leak),
    .config_increment         (config_increment),
    .config_step              (config_step),
    .config_leak_threshold    (config_leak_threshold),
    .config_raise_threshold   (config_raise_threshold),
    .config_increment_reaches (config_increment_reaches),
    .config_marking           (config_marking),
    .access_start             (access_start[3]),
    .access_cancel            (access_cancel),
    .access_write             (access_write),
    .access_rank              (access_rank),
    .access_field             (access_field),
    .access_data              (access_data),
    .access_done              (access_done[3]),
    .access_error             (access_error[3]),
    .access_read_data         (access_read_data[47:36])
  );

  rsd_history u_history4 (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .scan_en                  (scan_en),
    .test_mode                (test_mode),
    .hist_ahead               (hist_ahead[4]),
    .hist_valid               (hist_valid[4]),
    .hist_rank                (hist_rank[29:24]),
    .hist_hit                 (hist_hit[4]),
    .hist_device              (hist_device[24:20]),
    .mark_valid               (mark_valid[4]),
    .mark_device              (mark_device[24:20]),
    .config_leak              (config_leak),
    .config_increment         (config_increment),
    .config_step              (config_step),
    .config_leak_threshold    (config_leak_threshold),
    .config_raise_threshold   (config_raise_threshold),
    .config_increment_reaches (config_increment_reaches),
    .config_marking           (config_marking),
    .access_start             (access_start[4]),
    .access_cancel            (access_cancel),
    .access_write             (access_write),
    .access_rank              (access_rank),
    .access_field             (access_field),
    .access_data              (access_data),
    .access_done              (access_done[4]),
    .access_error             (access_error[4]),
    .access_read_data         (access_read_data[59:48])
  );

  rsd_history u_history5 (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .scan_en                  (scan_en),
    .test_mode                (test_mode),
    .hist_ahead               (hist_ahead[5]),
    .hist_valid               (hist_valid[5]),
    .hist_rank                (hist_rank[35:30]),
    .hist_hit                 (hist_hit[5]),
    .hist_device              (hist_device[29:25]),
    .mark_valid               (mark_valid[5]),
    .mark_device              (mark_device[29:25]),
    .config_leak              (config_leak),
    .config_increment         (config_increment),
    .config_step              (config_step),
    .config_leak_threshold    (config_leak_threshold),
    .config_raise_threshold   (config_raise_threshold),
    .config_increment_reaches (config_increment_reaches),
    .config_marking           (config_marking),
    .access_start             (access_start[5]),
    .access_cancel            (access_cancel),
    .access_write             (access_write),
    .access_rank              (access_rank),
    .access_field             (access_field),
    .access_data              (access_data),
    .access_done              (access_done[5]),
    .access_error             (access_error[5]),
    .access_read_data         (access_read_data[71:60])
  );

  rsd_history u_history6 (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .scan_en                  (scan_en),
    .test_mode                (test_mode),
    .hist_ahead               (hist_ahead[6]),
    .hist_valid               (hist_valid[6]),
    .hist_rank                (hist_rank[41:36]),
    .hist_hit                 (hist_hit[6]),
    .hist_device              (hist_device[34:30]),
    .mark_valid               (mark_valid[6]),
    .mark_device              (mark_device[34:30]),
    .config_leak              (config_leak),
    .config_increment         (config_increment),
    .config_step              (config_step),
    .config_leak_threshold    (config_leak_threshold),
    .config_raise_threshold   (config_raise_threshold),
    .config_increment_reaches (config_increment_reaches),
    .config_marking           (config_marking),
    .access_start             (access_start[6]),
    .access_cancel            (access_cancel),
    .access_write             (access_write),
    .access_rank              (access_rank),
    .access_field             (access_field),
    .access_data              (access_data),
    .access_done              (access_done[6]),
    .access_error             (access_error[6]),
    .access_read_data         (access_read_data[83:72])
  );

  rsd_history u_history7 (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .scan_en                  (scan_en),
    .test_mode                (test_mode),
    .hist_ahead               (hist_ahead[7]),
    .hist_valid               (hist_valid[7]),
    .hist_rank                (hist_rank[47:42]),
    .hist_hit                 (hist_hit[7]),
    .hist_device              (hist_device[39:35]),
    .mark_valid               (mark_valid[7]),
    .mark_device              (mark_device[39:35]),
    .config_leak              (config_leak),
    .config_increment         (config_increment),
    .config_step              (config_step),
    .config_leak_threshold    (config_leak_threshold),
    .config_raise_threshold   (config_raise_threshold),
    .config_increment_reaches (config_increment_reaches),
    .config_marking           (config_marking),
    .access_start             (access_start[7]),
    .access_cancel            (access_cancel),
    .access_write             (access_write),
    .access_rank              (access_rank),
    .access_field             (access_field),
    .access_data              (access_data),
    .access_done              (access_done[7]),
    .access_error             (access_error[7]),
    .access_read_data         (access_read_data[95:84])
  );

  // REGISTERS
  rsd_axi_slave u_axi (
    .axi_clk             (axi_clk),
    .axi_rst_n           (axi_rst_n),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_awprot        (s_axi_awprot),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_arprot        (s_axi_arprot),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .request_valid       (request_valid),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_data        (request_data),
    .request_strobe_full (request_strobe_full),
    .request_held        (request_held),
    .response_error      (response_error),
    .response_data       (response_data)
  );

  rsd_regs u_regs (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .request_valid            (request_valid),
    .request_write            (request_write),
    .request_address          (request_address),
    .request_data             (request_data),
    .request_strobe_full      (request_strobe_full),
    .request_held             (request_held),
    .response_error           (response_error),
    .response_data            (response_data),
    .drop_pulse               (drop_pulse),
    .config_leak              (config_leak),
    .config_increment         (config_increment),
    .config_step              (config_step),
    .config_leak_threshold    (config_leak_threshold),
    .config_raise_threshold   (config_raise_threshold),
    .config_increment_reaches (config_increment_reaches),
    .config_marking           (config_marking),
    .access_start             (access_start),
    .access_cancel            (access_cancel),
    .access_write             (access_write),
    .access_rank              (access_rank),
    .access_field             (access_field),
    .access_data              (access_data),
    .access_done              (access_done),
    .access_error             (access_error),
    .access_read_data         (access_read_data)
  );

  // FABRIC RING
  rsd_ring_stage u_ring_stage1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (ring_in_valid),
    .in_data   (ring_in_data),
    .out_valid (ring_middle_valid),
    .out_data  (ring_middle_data)
  );

  rsd_ring_stage #(.INVERTED(1'b1)) u_ring_stage2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (ring_middle_valid),
    .in_data   (ring_middle_data),
    .out_valid (ring_out_valid),
    .out_data  (ring_out_data)
  );

  // The top's own chains are stitched in the layout.
  assign scan_out[39:32] = 8'd0;

endmodule
