// Rank positions of the 20 devices by score and the steering of the candidates.
module rsd_rank
  import rsd_gf_pkg::*;
#(
  parameter int CANDIDATES = 3
) (
  input  logic                             clk,
  input  logic                             scan_en,
  input  logic                             compare_load,
  input  logic                             position_load,
  input  logic                             steer_load,
  input  logic                             candidate_load,
  input  logic [DEVICES-1:0][2:0]          scores,       // t+3
  output logic [CANDIDATES-1:0][4:0]       candidates    // t+8 and t+9
);

  localparam int PAIRS = DEVICES * (DEVICES - 1) / 2;

  // Pair p = (lower e, higher d) in row order of d.
  function automatic int pair_index(input int lower, input int higher);
    return higher * (higher - 1) / 2 + lower;
  endfunction

  // Balanced adder tree over 20 flags.
  function automatic logic [4:0] count_ones(input logic [DEVICES-1:0] flags);
    logic [9:0][1:0] pairs;
    logic [4:0][2:0] quads;
    logic [2:0][3:0] octets;
    for (int i = 0; i < 10; i++) begin
      pairs[i] = 2'(flags[2*i]) + 2'(flags[2*i+1]);
    end
    for (int i = 0; i < 5; i++) begin
      quads[i] = 3'(pairs[2*i]) + 3'(pairs[2*i+1]);
    end
    octets[0] = 4'(quads[0]) + 4'(quads[1]);
    octets[1] = 4'(quads[2]) + 4'(quads[3]);
    octets[2] = 4'(quads[4]);
    return 5'(octets[0]) + 5'(octets[1]) + 5'(octets[2]);
  endfunction

  logic [PAIRS-1:0]                  lower_first;
  logic [PAIRS-1:0]                  lower_first_q;
  logic [DEVICES-1:0][DEVICES-1:0]   ahead;
  logic [DEVICES-1:0][4:0]           positions;
  logic [DEVICES-1:0][4:0]           positions_q;
  logic [CANDIDATES-1:0][4:0]        steered;
  logic [CANDIDATES-1:0][4:0]        steered_q;

  // COMPARISONS

  // Ties go to the lower index, so the lower device of a pair is ahead
  // when its score is lower or equal.
  always_comb begin
    for (int d = 1; d < DEVICES; d++) begin
      for (int e = 0; e < d; e++) begin
        lower_first[pair_index(e, d)] = scores[e] <= scores[d];
      end
    end
  end

  rsd_bank #(.WIDTH(PAIRS)) u_compare_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (compare_load),
    .d       (lower_first),
    .q       (lower_first_q)
  );

  // POSITIONS

  always_comb begin
    for (int d = 0; d < DEVICES; d++) begin
      for (int e = 0; e < DEVICES; e++) begin
        if (e < d) begin
          ahead[d][e] = lower_first_q[pair_index(e, d)];
        end else if (e > d) begin
          ahead[d][e] = ~lower_first_q[pair_index(d, e)];
        end else begin
          ahead[d][e] = 1'b0;
        end
      end
      positions[d] = count_ones(ahead[d]);
    end
  end

  rsd_bank #(.WIDTH(5*DEVICES)) u_position_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (position_load),
    .d       (positions),
    .q       (positions_q)
  );

  // STEERING

  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      logic [DEVICES-1:0] at_position;
      for (int d = 0; d < DEVICES; d++) begin
        at_position[d] = positions_q[d] == 5'(k);
      end
      steered[k] = device_encode(at_position);
    end
  end

  rsd_bank #(.WIDTH(5*CANDIDATES)) u_steer_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (steer_load),
    .d       (steered),
    .q       (steered_q)
  );

  rsd_bank #(.WIDTH(5*CANDIDATES)) u_candidate_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (candidate_load),
    .d       (steered_q),
    .q       (candidates)
  );

endmodule
