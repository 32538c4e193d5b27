// Trial decode of one candidate: erase its device and look for one further symbol per codeword.
module rsd_trial
  import rsd_gf_pkg::*;
(
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic [12:8]                   stage_valid,
  input  logic [SYNDROMES-1:0][7:0]     syndromes,     // first codeword at t+8, second at t+9
  input  logic [4:0]                    device,        // t+8 and t+9
  input  logic                          is_mark,
  input  logic [7:0]                    xa,
  input  logic [7:0]                    s1,
  input  logic [7:0]                    s0,
  input  logic [7:0]                    s1_inverse,
  output logic [4:0]                    result_device, // t+12 and t+13
  output logic                          result_mark,
  output trial_result_t                 first_result,  // t+12 and t+13
  output trial_result_t                 second_result  // t+13
);

  // Suffix n marks the logic of stage n and qn its register.

  logic [4:0]                   device_2;
  logic                         mark_2;
  logic [7:0]                   xa_2;
  logic [7:0]                   s1_2;
  logic [7:0]                   s0_2;
  logic [7:0]                   s1_inverse_2;
  logic [4:0]                   device_3;
  logic                         mark_3;
  logic [7:0]                   xa_3;
  logic [7:0]                   s1_inverse_3;

  logic [RESIDUALS:0][7:0][7:0] multiples_1;
  logic [RESIDUALS-1:0][7:0]    residual_1;
  logic [7:0]                   numerator_b_1;
  logic [RESIDUALS-1:0][7:0]    residual_q1;
  logic [7:0]                   numerator_b_q1;
  logic [7:0]                   syndrome0_q1;

  logic                         all_zero_2;
  logic                         t0_nonzero_2;
  logic [7:0]                   t0_square_2;
  logic [7:0]                   locator_2;
  logic [7:0]                   numerator_2;
  logic [7:0]                   denominator_2;
  logic [7:0]                   base_b_2;
  logic                         all_zero_q2;
  logic                         t0_nonzero_q2;
  logic [7:0]                   locator_q2;
  logic [7:0]                   numerator_q2;
  logic [7:0]                   denominator_q2;
  logic [7:0]                   base_b_q2;
  logic [RESIDUALS-1:1][7:0]    residual_q2;
  logic [7:0]                   syndrome0_q2;

  logic                         consistent_3;
  logic [SYMBOLS-1:0]           located_3;
  logic [5:0]                   position_3;
  logic                         success_3;
  logic [7:0]                   value_e_3;
  logic [7:0]                   slope_b_3;
  logic                         success_q3;
  logic [5:0]                   position_q3;
  logic [7:0]                   value_e_q3;
  logic [7:0]                   slope_b_q3;
  logic [7:0]                   base_b_q3;
  logic [7:0]                   syndrome0_q3;

  logic [7:0]                   value_a_4;
  logic [7:0]                   value_b_4;
  trial_result_t                result_4;

  // SLOT REGISTERS

  // Both codewords of a line pass each stage in consecutive cycles and the
  // next line comes two cycles later, so one slot register serves a stage
  // for both codewords.
  rsd_bank #(.WIDTH(38)) u_slot_2_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (stage_valid[8]),
    .d       ({device, is_mark, xa, s1, s0, s1_inverse}),
    .q       ({device_2, mark_2, xa_2, s1_2, s0_2, s1_inverse_2})
  );

  rsd_bank #(.WIDTH(22)) u_slot_3_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (stage_valid[9]),
    .d       ({device_2, mark_2, xa_2, s1_inverse_2}),
    .q       ({device_3, mark_3, xa_3, s1_inverse_3})
  );

  rsd_bank #(.WIDTH(6)) u_slot_4_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (stage_valid[11]),
    .d       ({device_3, mark_3}),
    .q       ({result_device, result_mark})
  );

  // STAGE 1: FORNEY SYNDROMES

  // The device constants arrive late from the mark merge, so the syndromes
  // are expanded into their multiples while the merge settles.
  for (genvar j = 0; j <= RESIDUALS; j++) begin : g_multiples
    assign multiples_1[j] = gf_multiples(syndromes[j]);
  end

  always_comb begin
    for (int j = 0; j < RESIDUALS; j++) begin
      residual_1[j] = syndromes[j+2] ^ gf_mul_late(s1, multiples_1[j+1]) ^ gf_mul_late(s0, multiples_1[j]);
    end
  end

  assign numerator_b_1 = syndromes[1] ^ gf_mul_late(xa, multiples_1[0]);

  rsd_bank #(.WIDTH(8*RESIDUALS+16)) u_stage_1_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (stage_valid[8] | stage_valid[9]),
    .d       ({residual_1, numerator_b_1, syndromes[0]}),
    .q       ({residual_q1, numerator_b_q1, syndrome0_q1})
  );

  // STAGE 2: LOCATOR AND VALUE TERMS

  // Y_e = T0 / (X^2 + s1 X + s0) is taken as T0^3 / (T1^2 + s1 T0 T1 + s0 T0^2),
  // which needs no X and so keeps the second inverse out of this stage.
  // Y_b is split as base_b + Y_e slope_b, with base_b = (S1 + Xa S0) / s1
  // and slope_b = (Xa + X) / s1.
  assign all_zero_2 = ~|residual_q1;
  assign t0_nonzero_2 = |residual_q1[0];
  assign t0_square_2 = gf_square(residual_q1[0]);
  assign locator_2 = gf_mul_late(gf_inverse(residual_q1[0]), gf_multiples(residual_q1[1]));
  assign numerator_2 = gf_mul(t0_square_2, residual_q1[0]);
  assign denominator_2 = gf_square(residual_q1[1])
                       ^ gf_mul_late(gf_mul(residual_q1[0], residual_q1[1]), gf_multiples(s1_2))
                       ^ gf_mul(s0_2, t0_square_2);
  assign base_b_2 = gf_mul(numerator_b_q1, s1_inverse_2);

  rsd_bank #(.WIDTH(2+8*4+8*(RESIDUALS-1)+8)) u_stage_2_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (stage_valid[9] | stage_valid[10]),
    .d       ({all_zero_2, t0_nonzero_2, locator_2, numerator_2, denominator_2, base_b_2,
               residual_q1[RESIDUALS-1:1], syndrome0_q1}),
    .q       ({all_zero_q2, t0_nonzero_q2, locator_q2, numerator_q2, denominator_q2, base_b_q2,
               residual_q2, syndrome0_q2})
  );

  // STAGE 3: CHECKS AND Y_E

  always_comb begin
    consistent_3 = 1'b1;
    for (int j = 1; j < RESIDUALS - 1; j++) begin
      consistent_3 = consistent_3 & (gf_mul(locator_q2, residual_q2[j]) == residual_q2[j+1]);
    end
    for (int e = 0; e < SYMBOLS; e++) begin
      located_3[e] = locator_q2 == alpha_pow(e);
    end
  end

  always_comb begin
    logic [SYMBOLS-1:0] select;
    for (int b = 0; b < 6; b++) begin
      for (int e = 0; e < SYMBOLS; e++) begin
        select[e] = 1'((e >> b) & 1);
      end
      position_3[b] = |(located_3 & select);
    end
  end

  assign success_3 = all_zero_q2
                   | (t0_nonzero_q2 & consistent_3 & (|located_3) & (position_3[5:1] != device_3));
  assign value_e_3 = gf_mul_late(gf_inverse(denominator_q2), gf_multiples(numerator_q2));
  assign slope_b_3 = gf_mul(xa_3 ^ locator_q2, s1_inverse_3);

  rsd_bank #(.WIDTH(1+6+8*4)) u_stage_3_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (stage_valid[10] | stage_valid[11]),
    .d       ({success_3, position_3, value_e_3, slope_b_3, base_b_q2, syndrome0_q2}),
    .q       ({success_q3, position_q3, value_e_q3, slope_b_q3, base_b_q3, syndrome0_q3})
  );

  // STAGE 4: ERASED VALUES

  assign value_b_4 = base_b_q3 ^ gf_mul(value_e_q3, slope_b_q3);
  assign value_a_4 = syndrome0_q3 ^ value_e_q3 ^ value_b_4;
  always_comb begin
    result_4.success = success_q3;
    result_4.nonzero_e = |value_e_q3;
    result_4.nonzero_b = |value_b_4;
    result_4.nonzero_a = |value_a_4;
    result_4.position_e = position_q3;
    result_4.value_e = value_e_q3;
    result_4.value_b = value_b_4;
    result_4.value_a = value_a_4;
  end

  rsd_bank #(.WIDTH(RESULT_BITS)) u_first_result_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (stage_valid[11]),
    .d       (result_4),
    .q       (first_result)
  );

  rsd_bank #(.WIDTH(RESULT_BITS)) u_second_result_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (stage_valid[12]),
    .d       (result_4),
    .q       (second_result)
  );

endmodule
