// A chip-level stand-in that places rsd_top and brings a few of its ports out.
module rsd_top_wrapper (
  input  clk,
  input  axi_clk,
  input  rst_n,
  input  cw0_valid,
  input  ring_in_valid,
  input  s_axi_arvalid,
  output rec0_valid,
  output ring_out_valid,
  output s_axi_arready
);

  rsd_top u_rsd_top (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .cw0_valid(cw0_valid),
    .ring_in_valid(ring_in_valid),
    .s_axi_arvalid(s_axi_arvalid),
    .rec0_valid(rec0_valid),
    .ring_out_valid(ring_out_valid),
    .s_axi_arready(s_axi_arready)
  );

endmodule
