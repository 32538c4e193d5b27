package rsd_model_pkg;

  // SIZES
  localparam int CANDIDATES = 2;      // must equal the default of rsd_tile
  localparam int CHANNELS   = 8;
  localparam int RANKS      = 64;
  localparam int DEVICES    = 20;
  localparam int SYMBOLS    = 40;
  localparam int FIELDS     = 21;

  localparam bit [31:0] ID_VALUE = 32'h5253_4401;

  // TYPES
  typedef bit [319:0] codeword_t;
  typedef bit [255:0] data_t;
  typedef bit [63:0]  syndromes_t;    // S_j in bits 8j+7 to 8j
  typedef bit [255:0] history_t;      // layout of one SRAM word

  typedef enum bit [1:0] {
    STATUS_CLEAN         = 2'd0,
    STATUS_CORRECTED     = 2'd1,
    STATUS_UNCORRECTABLE = 2'd2
  } status_t;

  typedef enum bit [1:0] {
    CLASS_SYMBOL = 2'd0,
    CLASS_DEVICE = 2'd1,
    CLASS_MARKED = 2'd2
  } error_class_t;

  typedef struct packed {
    bit [1:0]  status;
    bit [1:0]  error_class;
    bit [4:0]  device;
    bit [5:0]  rank;
    bit [5:0]  fix_valid;
    bit [35:0] fix_pos;
    bit [47:0] fix_value;
  } record_t;

  typedef struct packed {
    bit       hit;
    bit [4:0] hit_device;
    record_t  record;
  } result_t;

  typedef struct packed {
    bit       ok;
    bit       further;
    bit [5:0] position;
    bit [7:0] value_a;
    bit [7:0] value_b;
    bit [7:0] value_e;
  } trial_t;

  typedef struct packed {
    bit [11:0] threshold;
    bit [11:0] increment;
    bit [11:0] leak;
  } config_t;

  localparam config_t CONFIG_RESET = '{threshold: 12'h000, increment: 12'h040, leak: 12'h001};

  typedef enum int {
    REG_NONE,
    REG_ID,
    REG_THRESHOLD,
    REG_INCREMENT,
    REG_LEAK,
    REG_DROP,
    REG_HIST
  } register_t;

  typedef struct packed {
    register_t kind;
    int        channel;
    int        rank;
    int        field;
  } address_t;

  // FIELD TABLES
  bit [7:0]  gf_exp [0:511];
  int        gf_log [0:255];
  bit [7:0]  generator [0:8];
  bit [63:0] syndrome_part [0:39][0:255];       // syndromes of one symbol value
  bit [63:0] parity_part [0:31][0:255];         // check symbols of one data symbol value
  bit [47:0] residual_part [0:19][0:7][0:255];  // T(d) of one syndrome value

  // GF(2^8) ARITHMETIC
  function automatic bit [7:0] gf_mul(bit [7:0] a, bit [7:0] b);
    if (a == 0 || b == 0)
      return 8'h00;
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  // The divisor must be nonzero.
  function automatic bit [7:0] gf_div(bit [7:0] a, bit [7:0] b);
    if (a == 0)
      return 8'h00;
    return gf_exp[gf_log[a] + 255 - gf_log[b]];
  endfunction

  function automatic bit [7:0] alpha_power(int n);
    return gf_exp[n % 255];
  endfunction

  function automatic bit [7:0] gf_mul_slow(bit [7:0] a, bit [7:0] b);
    bit [7:0] product = 0;
    bit [8:0] shifted = {1'b0, a};
    for (int i = 0; i < 8; i++) begin
      if (b[i])
        product ^= shifted[7:0];
      shifted = shifted << 1;
      if (shifted[8])
        shifted ^= 9'h11D;
    end
    return product;
  endfunction

  // ENCODER
  // Parity of x^8 d(x) modulo the generator, by long division. Only used to build parity_part.
  function automatic bit [63:0] parity_by_division(data_t data);
    bit [7:0]  message [0:39];
    bit [63:0] parity;
    for (int i = 0; i < SYMBOLS; i++)
      message[i] = (i >= 8) ? data[8*(i-8) +: 8] : 8'h00;
    for (int i = SYMBOLS - 1; i >= 8; i--) begin
      bit [7:0] quotient = message[i];
      if (quotient != 0)
        for (int k = 0; k <= 8; k++)
          message[i-8+k] ^= gf_mul(quotient, generator[k]);
    end
    for (int i = 0; i < 8; i++)
      parity[8*i +: 8] = message[i];
    return parity;
  endfunction

  function automatic codeword_t encode(data_t data);
    bit [63:0] parity = '0;
    for (int i = 0; i < 32; i++)
      parity ^= parity_part[i][data[8*i +: 8]];
    return {data, parity};
  endfunction

  // SETUP
  function automatic void setup();
    bit [8:0] x = 9'd1;
    for (int i = 0; i < 255; i++) begin
      gf_exp[i] = x[7:0];
      gf_exp[i+255] = x[7:0];
      gf_log[x[7:0]] = i;
      x = x << 1;
      if (x[8])
        x ^= 9'h11D;
    end
    gf_exp[510] = gf_exp[0];
    gf_exp[511] = gf_exp[1];
    gf_log[0] = 0;

    // generator roots alpha^0 to alpha^7
    foreach (generator[k])
      generator[k] = 8'h00;
    generator[0] = 8'h01;
    for (int j = 0; j < 8; j++) begin
      bit [7:0] root = alpha_power(j);
      for (int k = 8; k >= 1; k--)
        generator[k] = generator[k-1] ^ gf_mul(generator[k], root);
      generator[0] = gf_mul(generator[0], root);
    end

    // Tables of linear maps, one entry per symbol value. Each is filled in one flat loop, because the
    // simulator unrolls nested loops with constant bounds into a very large function.
    for (int n = 0; n < SYMBOLS * 256; n++)
      for (int j = 0; j < 8; j++)
        syndrome_part[n / 256][n % 256][8*j +: 8] = gf_mul(8'(n % 256), alpha_power((n / 256) * j));
    for (int n = 0; n < 32 * 256; n++)
      parity_part[n / 256][n % 256] = parity_by_division(data_t'(n % 256) << (8 * (n / 256)));
    for (int n = 0; n < DEVICES * 8 * 256; n++) begin
      int       d = n / 2048;
      int       j = (n / 256) % 8;
      bit [7:0] v = 8'(n % 256);
      bit [7:0] xa = alpha_power(2 * d);
      bit [7:0] xb = alpha_power(2 * d + 1);
      bit [47:0] t = '0;
      for (int k = 0; k < 6; k++) begin
        if (j == k + 2)
          t[8*k +: 8] ^= v;
        if (j == k + 1)
          t[8*k +: 8] ^= gf_mul(xa ^ xb, v);
        if (j == k)
          t[8*k +: 8] ^= gf_mul(gf_mul(xa, xb), v);
      end
      residual_part[d][j][v] = t;
    end
  endfunction

  // SYNDROMES AND TRIAL DECODE
  function automatic syndromes_t syndromes(codeword_t codeword);
    syndromes_t result = '0;
    for (int i = 0; i < SYMBOLS; i++)
      result ^= syndrome_part[i][codeword[8*i +: 8]];
    return result;
  endfunction

  // T_0(d) to T_5(d) in bits 8j+7 to 8j
  function automatic bit [47:0] residuals(syndromes_t s, int device);
    bit [47:0] t = '0;
    for (int j = 0; j < 8; j++)
      t ^= residual_part[device][j][s[8*j +: 8]];
    return t;
  endfunction

  function automatic trial_t trial(syndromes_t s, int device);
    bit [7:0]  xa = alpha_power(2 * device);
    bit [7:0]  xb = alpha_power(2 * device + 1);
    bit [7:0]  s1 = xa ^ xb;
    bit [7:0]  s0 = gf_mul(xa, xb);
    bit [47:0] t = residuals(s, device);
    bit [7:0]  xe = 8'h00;
    trial_t    result = '0;

    if (t == 0) begin
      result.ok = 1'b1;
    end else if (t[7:0] != 0) begin
      bit [7:0] x = gf_div(t[15:8], t[7:0]);
      int       e = gf_log[x];
      bit       chain = 1'b1;
      for (int j = 1; j <= 4; j++)
        if (t[8*(j+1) +: 8] != gf_mul(x, t[8*j +: 8]))
          chain = 1'b0;
      if (x != 0 && e < SYMBOLS && e != 2 * device && e != 2 * device + 1 && chain) begin
        result.ok = 1'b1;
        result.further = 1'b1;
        result.position = 6'(e);
        result.value_e = gf_div(t[7:0], gf_mul(x, x) ^ gf_mul(s1, x) ^ s0);
        xe = x;
      end
    end

    if (result.ok) begin
      result.value_b = gf_div(s[15:8] ^ gf_mul(xa, s[7:0]) ^ gf_mul(result.value_e, xa ^ xe), xa ^ xb);
      result.value_a = s[7:0] ^ result.value_e ^ result.value_b;
    end
    return result;
  endfunction

  // LINE DECODE
  function automatic bit mark_usable(bit valid, bit [4:0] device);
    return valid && device < DEVICES;
  endfunction

  function automatic result_t decode(codeword_t first, codeword_t second, bit [5:0] rank,
                                     bit mark_valid, bit [4:0] mark_device);
    syndromes_t s [2];
    int         score [DEVICES];
    bit         taken [DEVICES];
    int         candidate [CANDIDATES];
    bit         syndrome_nonzero;
    bit         have_mark = mark_usable(mark_valid, mark_device);
    bit         mark_listed = 1'b0;
    int         accepted = -1;
    trial_t     accepted_trial [2];
    result_t    result = '0;

    s[0] = syndromes(first);
    s[1] = syndromes(second);
    syndrome_nonzero = (s[0] != 0) || (s[1] != 0);

    // scores and hit
    for (int d = 0; d < DEVICES; d++) begin
      bit [47:0] either = residuals(s[0], d) | residuals(s[1], d);
      score[d] = 0;
      for (int j = 0; j < 6; j++)
        if (either[8*j +: 8] != 0)
          score[d]++;
      taken[d] = 1'b0;
    end
    if (syndrome_nonzero)
      for (int d = DEVICES - 1; d >= 0; d--)
        if (score[d] == 0) begin
          result.hit = 1'b1;
          result.hit_device = 5'(d);
        end

    // candidates in rank order, ties to the lower device
    for (int position = 0; position < CANDIDATES; position++) begin
      int best = -1;
      for (int d = 0; d < DEVICES; d++)
        if (!taken[d] && (best < 0 || score[d] < score[best]))
          best = d;
      taken[best] = 1'b1;
      candidate[position] = best;
      if (have_mark && best == int'(mark_device))
        mark_listed = 1'b1;
    end
    if (have_mark && !mark_listed)
      candidate[CANDIDATES-1] = int'(mark_device);

    // correction rules
    result.record.rank = rank;
    if (!syndrome_nonzero) begin
      result.record.status = STATUS_CLEAN;
      return result;
    end
    if (have_mark) begin
      trial_t first_trial = trial(s[0], int'(mark_device));
      trial_t second_trial = trial(s[1], int'(mark_device));
      if (first_trial.ok && second_trial.ok) begin
        accepted = int'(mark_device);
        accepted_trial[0] = first_trial;
        accepted_trial[1] = second_trial;
        result.record.error_class = CLASS_MARKED;
      end
    end
    if (accepted < 0)
      for (int position = 0; position < CANDIDATES && accepted < 0; position++) begin
        trial_t first_trial = trial(s[0], candidate[position]);
        trial_t second_trial = trial(s[1], candidate[position]);
        if (first_trial.ok && second_trial.ok && !first_trial.further && !second_trial.further) begin
          int nonzero = 0;
          accepted = candidate[position];
          accepted_trial[0] = first_trial;
          accepted_trial[1] = second_trial;
          for (int k = 0; k < 2; k++)
            nonzero += int'(accepted_trial[k].value_a != 0) + int'(accepted_trial[k].value_b != 0);
          result.record.error_class = (nonzero == 1) ? CLASS_SYMBOL : CLASS_DEVICE;
        end
      end
    if (accepted < 0) begin
      result.record.status = STATUS_UNCORRECTABLE;
      return result;
    end

    // record entries
    result.record.status = STATUS_CORRECTED;
    result.record.device = 5'(accepted);
    for (int k = 0; k < 2; k++) begin
      bit [5:0] position [3];
      bit [7:0] value [3];
      position[0] = 6'(2 * accepted);
      position[1] = 6'(2 * accepted + 1);
      position[2] = accepted_trial[k].position;
      value[0] = accepted_trial[k].value_a;
      value[1] = accepted_trial[k].value_b;
      value[2] = accepted_trial[k].value_e;
      for (int j = 0; j < 3; j++)
        if (value[j] != 0) begin
          result.record.fix_valid[3*k+j] = 1'b1;
          result.record.fix_pos[18*k+6*j +: 6] = position[j];
          result.record.fix_value[24*k+8*j +: 8] = value[j];
        end
    end
    return result;
  endfunction

  // Adds the record's error values to a received line
  function automatic void apply_record(record_t record, ref codeword_t first, ref codeword_t second);
    for (int j = 0; j < 3; j++) begin
      if (record.fix_valid[j])
        first[8*record.fix_pos[6*j +: 6] +: 8] ^= record.fix_value[8*j +: 8];
      if (record.fix_valid[3+j])
        second[8*record.fix_pos[18+6*j +: 6] +: 8] ^= record.fix_value[24+8*j +: 8];
    end
  endfunction

  // HISTORY WORD
  function automatic bit [11:0] counter_of(history_t word, int device);
    return word[12*device +: 12];
  endfunction

  function automatic bit mark_valid_of(history_t word);
    return word[245];
  endfunction

  function automatic bit [4:0] mark_device_of(history_t word);
    return word[244:240];
  endfunction

  function automatic history_t history_update(history_t word, bit hit, bit [4:0] device, config_t settings);
    history_t next = word;
    for (int d = 0; d < DEVICES; d++) begin
      bit [11:0] count = counter_of(word, d);
      next[12*d +: 12] = (count > settings.leak) ? count - settings.leak : 12'd0;
    end
    if (hit) begin
      int raised = int'(counter_of(next, device)) + int'(settings.increment);
      next[12*device +: 12] = (raised > 4095) ? 12'd4095 : 12'(raised);
    end
    if (settings.threshold != 0 && !next[245])
      for (int d = DEVICES - 1; d >= 0; d--)
        if (counter_of(next, d) >= settings.threshold) begin
          next[245] = 1'b1;
          next[244:240] = 5'(d);
        end
    return next;
  endfunction

  function automatic bit [31:0] field_read(history_t word, int field);
    if (field < DEVICES)
      return {20'd0, counter_of(word, field)};
    if (field == DEVICES)
      return {23'd0, word[245], 3'd0, word[244:240]};
    return 32'd0;
  endfunction

  function automatic history_t field_write(history_t word, int field, bit [31:0] data);
    history_t next = word;
    if (field < DEVICES)
      next[12*field +: 12] = data[11:0];
    else if (field == DEVICES) begin
      next[245] = data[8];
      next[244:240] = data[4:0];
    end
    return next;
  endfunction

  // REGISTER MAP
  function automatic address_t decode_address(bit [16:0] address);
    bit [16:0] aligned = {address[16:2], 2'b00};
    address_t  result = '{kind: REG_NONE, channel: 0, rank: 0, field: 0};
    if (aligned[16]) begin
      result.channel = int'(aligned[15:13]);
      result.rank = int'(aligned[12:7]);
      result.field = int'(aligned[6:2]);
      if (result.field < FIELDS)
        result.kind = REG_HIST;
    end else if (aligned == 17'h00000)
      result.kind = REG_ID;
    else if (aligned == 17'h00004)
      result.kind = REG_THRESHOLD;
    else if (aligned == 17'h00008)
      result.kind = REG_INCREMENT;
    else if (aligned == 17'h0000C)
      result.kind = REG_LEAK;
    else if (aligned >= 17'h00020 && aligned <= 17'h0003C) begin
      result.kind = REG_DROP;
      result.channel = int'(aligned[4:2]);
    end
    return result;
  endfunction

  function automatic bit [16:0] hist_address(int channel, int rank, int field);
    return 17'h10000 + 17'(channel * 'h2000) + 17'(rank * 'h80) + 17'(field * 4);
  endfunction

  function automatic bit [16:0] drop_address(int channel);
    return 17'h00020 + 17'(channel * 4);
  endfunction

  // TRANSACTION MODEL
  class rsd_model;
    history_t  history [CHANNELS][RANKS];
    config_t   settings;
    bit [15:0] drops [CHANNELS];
    bit        open [CHANNELS];
    bit [5:0]  open_rank [CHANNELS];
    codeword_t open_data [CHANNELS];

    function new();
      reset();
    endfunction

    function void reset();
      for (int c = 0; c < CHANNELS; c++) begin
        for (int r = 0; r < RANKS; r++)
          history[c][r] = '0;
        drops[c] = 16'd0;
        open[c] = 1'b0;
        open_rank[c] = 6'd0;
        open_data[c] = '0;
      end
      settings = CONFIG_RESET;
    endfunction

    function void count_drop(int channel);
      if (drops[channel] != 16'hFFFF)
        drops[channel]++;
    endfunction

    // One cycle of a codeword port. Returns 1 when a line completes, with its first codeword.
    function bit frame(int channel, bit in_reset, bit valid, bit first, bit [5:0] rank, codeword_t data,
                       output codeword_t line_first, output int dropped);
      bit complete = 1'b0;
      dropped = 0;
      line_first = open_data[channel];
      if (in_reset) begin
        open[channel] = 1'b0;
        return 1'b0;
      end
      if (valid && !first && open[channel] && rank == open_rank[channel])
        complete = 1'b1;
      else if (open[channel] || (valid && !first))
        dropped = 1;
      if (dropped != 0)
        count_drop(channel);
      open[channel] = valid && first;
      open_rank[channel] = rank;
      if (valid && first)
        open_data[channel] = data;
      return complete;
    endfunction

    // Decode a complete line with the rank's mark as it stands, then update the rank's word.
    function result_t line(int channel, bit [5:0] rank, codeword_t first, codeword_t second);
      history_t word = history[channel][rank];
      result_t  result = decode(first, second, rank, mark_valid_of(word), mark_device_of(word));
      history[channel][rank] = history_update(word, result.hit, result.hit_device, settings);
      return result;
    endfunction

    function bit [31:0] hist_read(int channel, int rank, int field);
      return field_read(history[channel][rank], field);
    endfunction

    function void hist_write(int channel, int rank, int field, bit [31:0] data);
      history[channel][rank] = field_write(history[channel][rank], field, data);
    endfunction

    function bit [31:0] config_read(register_t kind);
      case (kind)
        REG_ID:        return ID_VALUE;
        REG_THRESHOLD: return {20'd0, settings.threshold};
        REG_INCREMENT: return {20'd0, settings.increment};
        REG_LEAK:      return {20'd0, settings.leak};
        default:       return 32'd0;
      endcase
    endfunction

    function void config_write(register_t kind, bit [31:0] data);
      case (kind)
        REG_THRESHOLD: settings.threshold = data[11:0];
        REG_INCREMENT: settings.increment = data[11:0];
        REG_LEAK:      settings.leak = data[11:0];
        default:       ;
      endcase
    endfunction
  endclass

endpackage
