// Device scores and the hit of a line from the residual syndromes of both codewords.
module rsd_scorer
  import rsd_gf_pkg::*;
(
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          first_load,    // syndromes hold a line's first codeword
  input  logic                          line_load,     // syndromes hold a line's second codeword
  input  logic [SYNDROMES-1:0][7:0]     syndromes,
  output logic [DEVICES-1:0][2:0]       scores,
  output logic                          dirty,         // some syndrome of the line is nonzero
  output logic                          hit,
  output logic [4:0]                    hit_device
);

  // Row b of device d selects the bits of {S(j+2), S(j+1), S(j)} whose XOR
  // is bit b of T_j(d).
  function automatic logic [DEVICES-1:0][7:0][23:0] residual_rows();
    logic [DEVICES-1:0][7:0][23:0] rows;
    logic [7:0][7:0] s1_matrix;
    logic [7:0][7:0] s0_matrix;
    rows = '0;
    for (int d = 0; d < DEVICES; d++) begin
      s1_matrix = const_matrix(S1_TABLE[d]);
      s0_matrix = const_matrix(S0_TABLE[d]);
      for (int b = 0; b < 8; b++) begin
        rows[d][b][16+b] = 1'b1;
        rows[d][b][15:8] = s1_matrix[b];
        rows[d][b][7:0] = s0_matrix[b];
      end
    end
    return rows;
  endfunction

  localparam logic [DEVICES-1:0][7:0][23:0] ROWS = residual_rows();

  function automatic logic [2:0] count_ones(input logic [RESIDUALS-1:0] flags);
    logic [2:0] count;
    count = '0;
    for (int j = 0; j < RESIDUALS; j++) begin
      count = count + 3'(flags[j]);
    end
    return count;
  endfunction

  logic [DEVICES-1:0][RESIDUALS-1:0] nonzero;
  logic [DEVICES-1:0][RESIDUALS-1:0] first_nonzero;
  logic [DEVICES-1:0][RESIDUALS-1:0] line_nonzero;
  logic                              first_dirty;
  logic                              line_dirty;
  logic [DEVICES-1:0][2:0]           line_scores;
  logic [DEVICES-1:0]                clear_device;
  logic [DEVICES-1:0]                hit_vector;
  logic                              line_hit;
  logic [4:0]                        line_device;

  // RESIDUAL SYNDROMES

  always_comb begin
    for (int d = 0; d < DEVICES; d++) begin
      for (int j = 0; j < RESIDUALS; j++) begin
        logic [7:0] residual;
        for (int b = 0; b < 8; b++) begin
          residual[b] = ^({syndromes[j+2], syndromes[j+1], syndromes[j]} & ROWS[d][b]);
        end
        nonzero[d][j] = |residual;
      end
    end
  end

  // FIRST CODEWORD

  rsd_bank #(.WIDTH(DEVICES*RESIDUALS+1)) u_first_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (first_load),
    .d       ({|syndromes, nonzero}),
    .q       ({first_dirty, first_nonzero})
  );

  // SCORES AND HIT

  assign line_nonzero = first_nonzero | nonzero;
  assign line_dirty = first_dirty | (|syndromes);

  always_comb begin
    for (int d = 0; d < DEVICES; d++) begin
      line_scores[d] = count_ones(line_nonzero[d]);
      clear_device[d] = ~|line_nonzero[d];
    end
  end

  // With a nonzero syndrome at most one device scores 0.
  assign hit_vector = clear_device & {DEVICES{line_dirty}};
  assign line_hit = |hit_vector;

  assign line_device = device_encode(hit_vector);

  rsd_bank #(.WIDTH(3*DEVICES+7)) u_score_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (line_load),
    .d       ({line_dirty, line_hit, line_device, line_scores}),
    .q       ({dirty, hit, hit_device, scores})
  );

endmodule
