(* techmap_celltype = "DFFHQNx1_ASAP7_75t_L" *)
module scan_flop (input CLK, input D, output QN);
  SDFHx1_ASAP7_75t_L _TECHMAP_REPLACE_ (.CLK(CLK), .D(D), .SE(1'b0), .SI(1'b0), .QN(QN));
endmodule
