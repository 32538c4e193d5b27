// Correction rules over the trial results of a line and the record fields.
module rsd_select
  import rsd_gf_pkg::*;
#(
  parameter int CANDIDATES = 3
) (
  input  logic                             dirty,
  input  logic [CANDIDATES-1:0][4:0]       slot_device,
  input  logic [CANDIDATES-1:0]            slot_mark,
  input  trial_result_t [CANDIDATES-1:0]   first_result,
  input  trial_result_t [CANDIDATES-1:0]   second_result,
  output logic [1:0]                       status,
  output logic [1:0]                       class_code,
  output logic [4:0]                       device,
  output logic [5:0]                       fix_valid,
  output logic [35:0]                      fix_pos,
  output logic [47:0]                      fix_value
);

  localparam logic [1:0] STATUS_CLEAN = 2'd0;
  localparam logic [1:0] STATUS_CORRECTED = 2'd1;
  localparam logic [1:0] STATUS_UNCORRECTABLE = 2'd2;
  localparam logic [1:0] CLASS_SYMBOL = 2'd0;
  localparam logic [1:0] CLASS_DEVICE = 2'd1;
  localparam logic [1:0] CLASS_MARKED = 2'd2;

  logic [CANDIDATES-1:0]       success;
  logic [CANDIDATES-1:0]       plain;
  logic [CANDIDATES-1:0]       first_plain;
  logic [CANDIDATES-1:0]       single;
  logic                        mark_accepted;
  logic                        plain_accepted;
  logic [CANDIDATES-1:0]       chosen;
  logic [4:0]                  chosen_device;
  logic                        chosen_single;
  trial_result_t [1:0]         chosen_result;

  // RULES

  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      success[k] = first_result[k].success & second_result[k].success;
      plain[k] = success[k] & ~first_result[k].nonzero_e & ~second_result[k].nonzero_e;
      single[k] = 3'(first_result[k].nonzero_a) + 3'(first_result[k].nonzero_b)
                + 3'(second_result[k].nonzero_a) + 3'(second_result[k].nonzero_b) == 3'd1;
    end
  end

  always_comb begin
    logic earlier;
    earlier = 1'b0;
    for (int k = 0; k < CANDIDATES; k++) begin
      first_plain[k] = plain[k] & ~earlier;
      earlier = earlier | plain[k];
    end
  end

  assign mark_accepted = dirty & |(slot_mark & success);
  assign plain_accepted = dirty & ~mark_accepted & |plain;
  assign chosen = mark_accepted ? slot_mark : (plain_accepted ? first_plain : '0);

  // CHOSEN TRIAL

  always_comb begin
    chosen_device = '0;
    chosen_single = 1'b0;
    chosen_result = '0;
    for (int k = 0; k < CANDIDATES; k++) begin
      chosen_device = chosen_device | ({5{chosen[k]}} & slot_device[k]);
      chosen_single = chosen_single | (chosen[k] & single[k]);
      chosen_result[0] = chosen_result[0] | ({RESULT_BITS{chosen[k]}} & first_result[k]);
      chosen_result[1] = chosen_result[1] | ({RESULT_BITS{chosen[k]}} & second_result[k]);
    end
  end

  // RECORD FIELDS

  always_comb begin
    if (!dirty) begin
      status = STATUS_CLEAN;
    end else if (mark_accepted || plain_accepted) begin
      status = STATUS_CORRECTED;
    end else begin
      status = STATUS_UNCORRECTABLE;
    end
  end

  always_comb begin
    if (mark_accepted) begin
      class_code = CLASS_MARKED;
    end else if (plain_accepted && !chosen_single) begin
      class_code = CLASS_DEVICE;
    end else begin
      class_code = CLASS_SYMBOL;
    end
  end

  assign device = chosen_device;

  // Entry 0 is Y_a at symbol 2d, entry 1 Y_b at 2d+1 and entry 2 Y_e at e.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      fix_valid[3*k +: 3] = {chosen_result[k].nonzero_e, chosen_result[k].nonzero_b, chosen_result[k].nonzero_a};
      fix_pos[18*k +: 6] = chosen_result[k].nonzero_a ? {chosen_device, 1'b0} : 6'd0;
      fix_pos[18*k+6 +: 6] = chosen_result[k].nonzero_b ? {chosen_device, 1'b1} : 6'd0;
      fix_pos[18*k+12 +: 6] = chosen_result[k].nonzero_e ? chosen_result[k].position_e : 6'd0;
      fix_value[24*k +: 24] = {chosen_result[k].value_e, chosen_result[k].value_b, chosen_result[k].value_a};
    end
  end

endmodule
