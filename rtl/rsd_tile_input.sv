// Codeword input registers and line framing.
module rsd_tile_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cw_valid,
  input  logic         cw_first,
  input  logic [5:0]   cw_rank,
  input  logic [319:0] cw_data,
  output logic         held_valid,      // input register holds an accepted codeword
  output logic [319:0] codeword,
  output logic [5:0]   rank,
  output logic         line_second,     // input register holds the second codeword of a line
  output logic         drop_pulse
);

  logic held_first;
  logic open_line;
  logic completes;

  // INPUT REGISTERS

  rsd_bank #(.WIDTH(327)) u_input_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (cw_valid),
    .d       ({cw_first, cw_rank, cw_data}),
    .q       ({held_first, rank, codeword})
  );

  always_ff @(posedge clk) begin
    held_valid <= rst_n & cw_valid;
  end

  // FRAMING

  assign open_line = held_valid & held_first;
  assign completes = open_line & cw_valid & ~cw_first & (cw_rank == rank);

  // An open line that is not completed is dropped, and a second codeword
  // arriving with it is counted with it, so one cycle never drops twice.
  always_ff @(posedge clk) begin
    line_second <= rst_n & completes;
    drop_pulse <= rst_n & (open_line ? ~completes : cw_valid & ~cw_first);
  end

endmodule
