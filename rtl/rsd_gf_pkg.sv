// GF(2^8) arithmetic and code constants of the Reed-Solomon decode tile.
package rsd_gf_pkg;

  localparam int SYMBOLS = 40;
  localparam int DEVICES = 20;
  localparam int SYNDROMES = 8;
  localparam int RESIDUALS = 6;
  localparam logic [7:0] POLY_LOW = 8'h1d;  // x^8 = x^4 + x^3 + x^2 + 1

  // Trial decode of one codeword. Value e is zero when there is no further symbol.
  typedef struct packed {
    logic       success;
    logic       nonzero_e;
    logic       nonzero_b;
    logic       nonzero_a;
    logic [5:0] position_e;
    logic [7:0] value_e;
    logic [7:0] value_b;
    logic [7:0] value_a;
  } trial_result_t;

  localparam int RESULT_BITS = 34;

  // ELABORATION ARITHMETIC

  function automatic logic [7:0] times_x(input logic [7:0] a);
    return a[7] ? ((a << 1) ^ POLY_LOW) : (a << 1);
  endfunction

  function automatic logic [7:0] const_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = '0;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product = product ^ shifted;
      end
      shifted = times_x(shifted);
    end
    return product;
  endfunction

  function automatic logic [254:0][7:0] alpha_table();
    logic [254:0][7:0] powers;
    logic [7:0] power;
    power = 8'h01;
    for (int k = 0; k < 255; k++) begin
      powers[k] = power;
      power = times_x(power);
    end
    return powers;
  endfunction

  localparam logic [254:0][7:0] ALPHA = alpha_table();

  function automatic logic [7:0] alpha_pow(input int exponent);
    return ALPHA[exponent % 255];
  endfunction

  // Column k of the matrix is coefficient * x^k, so output bit b of the
  // product is the XOR of the input bits that row b selects.
  function automatic logic [7:0][7:0] const_matrix(input logic [7:0] coefficient);
    logic [7:0][7:0] rows;
    logic [7:0] column;
    rows = '0;
    for (int k = 0; k < 8; k++) begin
      column = const_mul(coefficient, 8'h01 << k);
      for (int b = 0; b < 8; b++) begin
        rows[b][k] = column[b];
      end
    end
    return rows;
  endfunction

  // Zero maps to zero.
  function automatic logic [255:0][7:0] inverse_table();
    logic [255:0][7:0] inverses;
    inverses = '0;
    for (int k = 0; k < 255; k++) begin
      inverses[ALPHA[k]] = ALPHA[(255 - k) % 255];
    end
    return inverses;
  endfunction

  // Row b marks the partial products x^k (k = 0 to 14) whose residue
  // modulo the field polynomial has bit b set.
  function automatic logic [7:0][14:0] reduction_rows();
    logic [7:0][14:0] rows;
    rows = '0;
    for (int k = 0; k < 15; k++) begin
      for (int b = 0; b < 8; b++) begin
        rows[b][k] = ALPHA[k][b];
      end
    end
    return rows;
  endfunction

  localparam logic [255:0][7:0] INVERSE = inverse_table();
  localparam logic [7:0][14:0] REDUCTION = reduction_rows();

  // DEVICE CONSTANTS

  // Kind 0 gives Xa, 1 gives s1, 2 gives s0 and 3 gives 1/s1. Entries 20 to
  // 31 are zero and are never selected by a valid device.
  function automatic logic [31:0][7:0] device_table(input int kind);
    logic [31:0][7:0] entries;
    logic [7:0] locator_a;
    logic [7:0] locator_b;
    entries = '0;
    for (int d = 0; d < DEVICES; d++) begin
      locator_a = alpha_pow(2 * d);
      locator_b = alpha_pow(2 * d + 1);
      case (kind)
        0: entries[d] = locator_a;
        1: entries[d] = locator_a ^ locator_b;
        2: entries[d] = const_mul(locator_a, locator_b);
        default: entries[d] = INVERSE[locator_a ^ locator_b];
      endcase
    end
    return entries;
  endfunction

  localparam logic [31:0][7:0] XA_TABLE = device_table(0);
  localparam logic [31:0][7:0] S1_TABLE = device_table(1);
  localparam logic [31:0][7:0] S0_TABLE = device_table(2);
  localparam logic [31:0][7:0] S1_INVERSE_TABLE = device_table(3);

  // DATAPATH OPERATORS

  // Tables are read through an explicit mux tree. An indexed constant array
  // would be inferred as a ROM, and synthesis would then pull the table
  // across its address register into the previous stage.
  function automatic logic [7:0] table_read_256(input logic [255:0][7:0] entries, input logic [7:0] index);
    logic [255:0][7:0] level;
    level = entries;
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < (256 >> (k + 1)); i++) begin
        level[i] = index[k] ? level[2*i+1] : level[2*i];
      end
    end
    return level[0];
  endfunction

  function automatic logic [7:0] table_read_32(input logic [31:0][7:0] entries, input logic [4:0] index);
    logic [31:0][7:0] level;
    level = entries;
    for (int k = 0; k < 5; k++) begin
      for (int i = 0; i < (32 >> (k + 1)); i++) begin
        level[i] = index[k] ? level[2*i+1] : level[2*i];
      end
    end
    return level[0];
  endfunction

  // Partial products first and one reduction after them, so that every
  // output bit is a balanced XOR tree and not the chain of a shift-add loop.
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [14:0] partial;
    logic [7:0] terms;
    logic [7:0] product;
    for (int k = 0; k < 15; k++) begin
      terms = '0;
      for (int i = 0; i < 8; i++) begin
        if (k - i >= 0 && k - i < 8) begin
          terms[i] = a[i] & b[k-i];
        end
      end
      partial[k] = ^terms;
    end
    for (int j = 0; j < 8; j++) begin
      product[j] = ^(partial & REDUCTION[j]);
    end
    return product;
  endfunction

  // Multiples a x^i (i = 0 to 7) of an early operand, so that a late operand
  // only passes one AND and a three-level XOR tree in gf_mul_late.
  function automatic logic [7:0][7:0] gf_multiples(input logic [7:0] a);
    logic [7:0][7:0] multiples;
    multiples[0] = a;
    for (int i = 1; i < 8; i++) begin
      multiples[i] = gf_mul(a, ALPHA[i]);
    end
    return multiples;
  endfunction

  function automatic logic [7:0] gf_mul_late(input logic [7:0] late, input logic [7:0][7:0] multiples);
    logic [7:0] column;
    logic [7:0] product;
    for (int b = 0; b < 8; b++) begin
      for (int i = 0; i < 8; i++) begin
        column[i] = multiples[i][b];
      end
      product[b] = ^(late & column);
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_square(input logic [7:0] a);
    logic [14:0] partial;
    logic [7:0] product;
    partial = '0;
    for (int i = 0; i < 8; i++) begin
      partial[2*i] = a[i];
    end
    for (int j = 0; j < 8; j++) begin
      product[j] = ^(partial & REDUCTION[j]);
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_inverse(input logic [7:0] a);
    return table_read_256(INVERSE, a);
  endfunction

  function automatic logic [4:0] device_encode(input logic [DEVICES-1:0] one_hot);
    logic [4:0] device;
    logic [DEVICES-1:0] select;
    for (int b = 0; b < 5; b++) begin
      for (int d = 0; d < DEVICES; d++) begin
        select[d] = 1'((d >> b) & 1);
      end
      device[b] = |(one_hot & select);
    end
    return device;
  endfunction

  function automatic logic [7:0] device_xa(input logic [4:0] device);
    return table_read_32(XA_TABLE, device);
  endfunction

  function automatic logic [7:0] device_s1(input logic [4:0] device);
    return table_read_32(S1_TABLE, device);
  endfunction

  function automatic logic [7:0] device_s0(input logic [4:0] device);
    return table_read_32(S0_TABLE, device);
  endfunction

  function automatic logic [7:0] device_s1_inverse(input logic [4:0] device);
    return table_read_32(S1_INVERSE_TABLE, device);
  endfunction

endpackage
