// Reed-Solomon decode tile of one channel, hardened and placed once per channel.
module rsd_tile
  import rsd_gf_pkg::*;
#(
  parameter int CANDIDATES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         cw_valid,
  input  logic         cw_first,
  input  logic [5:0]   cw_rank,
  input  logic [319:0] cw_data,

  output logic         rec_valid,
  output logic [1:0]   rec_status,
  output logic [1:0]   rec_class,
  output logic [4:0]   rec_device,
  output logic [5:0]   rec_rank,
  output logic [5:0]   rec_fix_valid,
  output logic [35:0]  rec_fix_pos,
  output logic [47:0]  rec_fix_value,

  output logic         hist_ahead,
  output logic         hist_valid,
  output logic [5:0]   hist_rank,
  output logic         hist_hit,
  output logic [4:0]   hist_device,
  input  logic         mark_valid,
  input  logic [4:0]   mark_device,

  output logic         drop_pulse
);

  // Stage n of the valid chain is high in cycle t+n of a line whose second
  // codeword was on the port in cycle t.
  logic [14:1]                        stage_valid;

  logic                               held_valid;
  logic [319:0]                       codeword;
  logic [5:0]                         input_rank;
  logic [SYNDROMES-1:0][7:0]          syndromes;
  logic [SYNDROMES-1:0][7:0]          delayed_syndromes;
  logic [DEVICES-1:0][2:0]            scores;
  logic                               score_dirty;
  logic [CANDIDATES-1:0][4:0]         ranked;
  logic [CANDIDATES-1:0][4:0]         slot_device;
  logic [CANDIDATES-1:0]              slot_mark;
  logic [CANDIDATES-1:0][7:0]         slot_xa;
  logic [CANDIDATES-1:0][7:0]         slot_s1;
  logic [CANDIDATES-1:0][7:0]         slot_s0;
  logic [CANDIDATES-1:0][7:0]         slot_s1_inverse;
  logic [CANDIDATES-1:0][4:0]         result_device;
  logic [CANDIDATES-1:0]              result_mark;
  trial_result_t [CANDIDATES-1:0]     first_result;
  trial_result_t [CANDIDATES-1:0]     second_result;
  logic                               line_second;
  logic [5:0][6:0]                    line_info;     // rank and dirty flag at t+3, t+4, t+6, ... t+12
  logic [1:0]                         status;
  logic [1:0]                         class_code;
  logic [4:0]                         device;
  logic [5:0]                         fix_valid;
  logic [35:0]                        fix_pos;
  logic [47:0]                        fix_value;

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // INPUT

  rsd_tile_input u_input (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .cw_valid    (cw_valid),
    .cw_first    (cw_first),
    .cw_rank     (cw_rank),
    .cw_data     (cw_data),
    .held_valid  (held_valid),
    .codeword    (codeword),
    .rank        (input_rank),
    .line_second (line_second),
    .drop_pulse  (drop_pulse)
  );

  // VALID CHAIN

  assign stage_valid[1] = line_second;

  always_ff @(posedge clk) begin
    for (int n = 2; n <= 14; n++) begin
      stage_valid[n] <= rst_n & stage_valid[n-1];
    end
  end

  assign hist_ahead = stage_valid[1];
  assign hist_valid = stage_valid[3];
  assign rec_valid = stage_valid[14];

  // SYNDROMES AND SCORES

  rsd_syndrome u_syndrome (
    .clk         (clk),
    .scan_en     (scan_en),
    .load        (held_valid),
    .codeword    (codeword),
    .stage_valid (stage_valid[8:1]),
    .syndromes   (syndromes),
    .delayed     (delayed_syndromes)
  );

  rsd_scorer u_scorer (
    .clk        (clk),
    .scan_en    (scan_en),
    .first_load (stage_valid[1]),
    .line_load  (stage_valid[2]),
    .syndromes  (syndromes),
    .scores     (scores),
    .dirty      (score_dirty),
    .hit        (hist_hit),
    .hit_device (hist_device)
  );

  // The rank register holds from t+2 through t+3, where the spine samples
  // it with hist_valid.
  rsd_bank #(.WIDTH(6)) u_rank_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (stage_valid[1]),
    .d       (input_rank),
    .q       (hist_rank)
  );

  // LINE INFORMATION

  // A line register holds for two cycles, so one register every second
  // stage carries the rank and dirty flag to the record.
  assign line_info[0] = {hist_rank, score_dirty};

  for (genvar i = 1; i < 6; i++) begin : g_line
    rsd_bank #(.WIDTH(7)) u_line_bank (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (stage_valid[2*i+1]),
      .d       (line_info[i-1]),
      .q       (line_info[i])
    );
  end

  // RANK AND CANDIDATES

  rsd_rank #(.CANDIDATES(CANDIDATES)) u_rank (
    .clk            (clk),
    .scan_en        (scan_en),
    .compare_load   (stage_valid[3]),
    .position_load  (stage_valid[4]),
    .steer_load     (stage_valid[5]),
    .candidate_load (stage_valid[7]),
    .scores         (scores),
    .candidates     (ranked)
  );

  rsd_candidates #(.CANDIDATES(CANDIDATES)) u_candidates (
    .clk             (clk),
    .scan_en         (scan_en),
    .mark_load       (stage_valid[7]),
    .mark_valid      (mark_valid),
    .mark_device     (mark_device),
    .ranked          (ranked),
    .slot_device     (slot_device),
    .slot_mark       (slot_mark),
    .slot_xa         (slot_xa),
    .slot_s1         (slot_s1),
    .slot_s0         (slot_s0),
    .slot_s1_inverse (slot_s1_inverse)
  );

  // TRIAL DECODERS

  for (genvar k = 0; k < CANDIDATES; k++) begin : g_trial
    rsd_trial u_trial (
      .clk           (clk),
      .scan_en       (scan_en),
      .stage_valid   (stage_valid[12:8]),
      .syndromes     (delayed_syndromes),
      .device        (slot_device[k]),
      .is_mark       (slot_mark[k]),
      .xa            (slot_xa[k]),
      .s1            (slot_s1[k]),
      .s0            (slot_s0[k]),
      .s1_inverse    (slot_s1_inverse[k]),
      .result_device (result_device[k]),
      .result_mark   (result_mark[k]),
      .first_result  (first_result[k]),
      .second_result (second_result[k])
    );
  end

  // SELECT AND RECORD

  rsd_select #(.CANDIDATES(CANDIDATES)) u_select (
    .dirty         (line_info[5][0]),
    .slot_device   (result_device),
    .slot_mark     (result_mark),
    .first_result  (first_result),
    .second_result (second_result),
    .status        (status),
    .class_code    (class_code),
    .device        (device),
    .fix_valid     (fix_valid),
    .fix_pos       (fix_pos),
    .fix_value     (fix_value)
  );

  rsd_record u_record (
    .clk           (clk),
    .scan_en       (scan_en),
    .load          (stage_valid[13]),
    .status        (status),
    .class_code    (class_code),
    .device        (device),
    .rank          (line_info[5][6:1]),
    .fix_valid     (fix_valid),
    .fix_pos       (fix_pos),
    .fix_value     (fix_value),
    .rec_status    (rec_status),
    .rec_class     (rec_class),
    .rec_device    (rec_device),
    .rec_rank      (rec_rank),
    .rec_fix_valid (rec_fix_valid),
    .rec_fix_pos   (rec_fix_pos),
    .rec_fix_value (rec_fix_value)
  );

endmodule
