// Mark input register, mark merge and the device constants of every candidate slot.
module rsd_candidates
  import rsd_gf_pkg::*;
#(
  parameter int CANDIDATES = 3
) (
  input  logic                             clk,
  input  logic                             scan_en,
  input  logic                             mark_load,
  input  logic                             mark_valid,
  input  logic [4:0]                       mark_device,
  input  logic [CANDIDATES-1:0][4:0]       ranked,         // t+8 and t+9
  output logic [CANDIDATES-1:0][4:0]       slot_device,
  output logic [CANDIDATES-1:0]            slot_mark,      // the slot gives the trial of the mark
  output logic [CANDIDATES-1:0][7:0]       slot_xa,
  output logic [CANDIDATES-1:0][7:0]       slot_s1,
  output logic [CANDIDATES-1:0][7:0]       slot_s0,
  output logic [CANDIDATES-1:0][7:0]       slot_s1_inverse
);

  localparam int LAST = CANDIDATES - 1;

  logic                        held_valid;
  logic [4:0]                  held_device;
  logic                        mark_usable;
  logic [LAST-1:0]             ranked_mark;

  // MARK REGISTER

  rsd_bank #(.WIDTH(6)) u_mark_bank (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (mark_load),
    .d       ({mark_valid, mark_device}),
    .q       ({held_valid, held_device})
  );

  // MERGE

  assign mark_usable = held_valid & (held_device < 5'(DEVICES));

  always_comb begin
    for (int k = 0; k < LAST; k++) begin
      ranked_mark[k] = ranked[k] == held_device;
    end
  end

  // The last slot takes the mark whenever it is usable, so that the compare
  // with the ranked devices stays off the path into the trial multipliers.
  // If the mark also holds an earlier slot, that slot carries the mark flag
  // and the last ranked device is not tried. No record changes: the marked
  // correction comes from the flagged slot, and a correction without a
  // further symbol needs the device of score 0, which always holds slot 0.
  always_comb begin
    for (int k = 0; k < LAST; k++) begin
      slot_device[k] = ranked[k];
      slot_mark[k] = mark_usable & ranked_mark[k];
      slot_xa[k] = device_xa(ranked[k]);
      slot_s1[k] = device_s1(ranked[k]);
      slot_s0[k] = device_s0(ranked[k]);
      slot_s1_inverse[k] = device_s1_inverse(ranked[k]);
    end
    slot_device[LAST] = mark_usable ? held_device : ranked[LAST];
    slot_mark[LAST] = mark_usable & ~|ranked_mark;
    slot_xa[LAST] = mark_usable ? device_xa(held_device) : device_xa(ranked[LAST]);
    slot_s1[LAST] = mark_usable ? device_s1(held_device) : device_s1(ranked[LAST]);
    slot_s0[LAST] = mark_usable ? device_s0(held_device) : device_s0(ranked[LAST]);
    slot_s1_inverse[LAST] = mark_usable ? device_s1_inverse(held_device) : device_s1_inverse(ranked[LAST]);
  end

endmodule
