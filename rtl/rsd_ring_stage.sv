// One pipeline stage of the fabric ring.
module rsd_ring_stage #(
  parameter bit INVERTED = 1'b0   // hold the data as its complement
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [575:0] in_data,
  output logic         out_valid,
  output logic [575:0] out_data
);

  logic         data_clk;
  logic [575:0] stored;

  // VALID
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // DATA
  // The scan flop has only a QN output. A stage that stores the complement
  // takes the previous stage's QN and drives its port from its own QN, with
  // no inverter on either side.
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    stored <= INVERTED ? ~in_data : in_data;
  end

  assign out_data = INVERTED ? ~stored : stored;

endmodule
