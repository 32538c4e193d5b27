// Record registers at the outer edge of the tile.
module rsd_record (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        load,
  input  logic [1:0]  status,
  input  logic [1:0]  class_code,
  input  logic [4:0]  device,
  input  logic [5:0]  rank,
  input  logic [5:0]  fix_valid,
  input  logic [35:0] fix_pos,
  input  logic [47:0] fix_value,
  output logic [1:0]  rec_status,
  output logic [1:0]  rec_class,
  output logic [4:0]  rec_device,
  output logic [5:0]  rec_rank,
  output logic [5:0]  rec_fix_valid,
  output logic [35:0] rec_fix_pos,
  output logic [47:0] rec_fix_value
);

  rsd_bank #(.WIDTH(105)) u_record_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (load),
    .d       ({status, class_code, device, rank, fix_valid, fix_pos, fix_value}),
    .q       ({rec_status, rec_class, rec_device, rec_rank, rec_fix_valid, rec_fix_pos, rec_fix_value})
  );

endmodule
