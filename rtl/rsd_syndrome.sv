// Syndromes of one codeword per cycle and their delay line toward the trial decoders.
module rsd_syndrome
  import rsd_gf_pkg::*;
(
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          load,
  input  logic [8*SYMBOLS-1:0]          codeword,
  input  logic [8:1]                    stage_valid,
  output logic [SYNDROMES-1:0][7:0]     syndromes,   // first codeword at t+1, second at t+2
  output logic [SYNDROMES-1:0][7:0]     delayed      // first codeword at t+8, second at t+9
);

  // Bit b of S_j takes bit k of symbol i when bit b of alpha^(ij+k) is set.
  function automatic logic [8*SYMBOLS-1:0] syndrome_row(input int j, input logic [2:0] b);
    logic [8*SYMBOLS-1:0] row;
    logic [7:0] step;
    logic [7:0] symbol_power;
    logic [7:0] column;
    step = 8'h01;
    for (int n = 0; n < j; n++) begin
      step = times_x(step);
    end
    symbol_power = 8'h01;
    for (int i = 0; i < SYMBOLS; i++) begin
      column = symbol_power;
      for (int k = 0; k < 8; k++) begin
        row[8*i+k] = column[b];
        column = times_x(column);
      end
      symbol_power = const_mul(symbol_power, step);
    end
    return row;
  endfunction

  logic [SYNDROMES-1:0][7:0] computed;
  logic [SYNDROMES-1:0][7:0] chain [8];

  // XOR TREES

  for (genvar j = 0; j < SYNDROMES; j++) begin : g_syndrome
    for (genvar b = 0; b < 8; b++) begin : g_bit
      localparam logic [8*SYMBOLS-1:0] ROW = syndrome_row(j, 3'(b));
      assign computed[j][b] = ^(codeword & ROW);
    end
  end

  rsd_bank #(.WIDTH(8*SYNDROMES)) u_syndrome_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (load),
    .d       (computed),
    .q       (syndromes)
  );

  // DELAY LINE

  // Stage k holds the first codeword at t+1+k and the second at t+2+k.
  assign chain[0] = syndromes;

  for (genvar k = 1; k < 8; k++) begin : g_delay
    rsd_bank #(.WIDTH(8*SYNDROMES)) u_delay_bank (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (stage_valid[k] | stage_valid[k+1]),
      .d       (chain[k-1]),
      .q       (chain[k])
    );
  end

  assign delayed = chain[7];

endmodule
