`timescale 1ns/1ps

module rsd_top_tb;
  import rsd_model_pkg::*;

  // LIMITS
  localparam int RECORD_LATENCY  = 14;
  localparam int RING_LATENCY    = 2;
  localparam int REACH_CYCLES    = 48;    // AXI handshake to the history unit, upper bound
  localparam int ANSWER_CYCLES   = 64;    // pseudo-line slot to AXI response, upper bound
  localparam int HIST_TIMEOUT    = 8192;
  localparam int DROP_LAG        = 16;
  localparam int MAX_ERRORS      = 8;
  localparam int WRITE           = 0;
  localparam int READ            = 1;
  localparam bit [1:0] OKAY      = 2'b00;
  localparam bit [1:0] SLVERR    = 2'b10;

  localparam real CONTROL_DELAY   = 0.05;  // test threads, after the clk edge
  localparam real DRIVE_DELAY     = 0.10;  // port drivers, after the edge
  localparam real SAMPLE_LEAD     = 0.05;  // clk monitor, before the edge
  localparam real AXI_SAMPLE_LEAD = 0.10;  // AXI master, before the axi_clk edge
  localparam real AXI_CHECK_LEAD  = 0.12;  // AXI monitor, ahead of the master

  // error kinds of generated lines
  localparam int KIND_CLEAN         = 0;
  localparam int KIND_SYMBOL        = 1;
  localparam int KIND_DEVICE        = 2;
  localparam int KIND_MARKED        = 3;
  localparam int KIND_UNCORRECTABLE = 4;
  localparam int KINDS              = 5;

  // CLOCKS AND RESETS
  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;
  real  period;
  real  half_high;
  real  half_low;
  longint cycle;

  // DUT PORTS
  logic         scan_en;
  logic         test_mode;
  logic [39:0]  scan_in;
  wire  [39:0]  scan_out;
  logic         cw_valid [CHANNELS];
  logic         cw_first [CHANNELS];
  logic [5:0]   cw_rank [CHANNELS];
  logic [319:0] cw_data [CHANNELS];
  wire          rec_valid [CHANNELS];
  wire  [1:0]   rec_status [CHANNELS];
  wire  [1:0]   rec_class [CHANNELS];
  wire  [4:0]   rec_device [CHANNELS];
  wire  [5:0]   rec_rank [CHANNELS];
  wire  [5:0]   rec_fix_valid [CHANNELS];
  wire  [35:0]  rec_fix_pos [CHANNELS];
  wire  [47:0]  rec_fix_value [CHANNELS];
  logic         ring_in_valid;
  logic [575:0] ring_in_data;
  wire          ring_out_valid;
  wire  [575:0] ring_out_data;
  logic         s_axi_awvalid;
  wire          s_axi_awready;
  logic [16:0]  s_axi_awaddr;
  logic [2:0]   s_axi_awprot;
  logic         s_axi_wvalid;
  wire          s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  wire          s_axi_bvalid;
  logic         s_axi_bready;
  wire  [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  wire          s_axi_arready;
  logic [16:0]  s_axi_araddr;
  logic [2:0]   s_axi_arprot;
  wire          s_axi_rvalid;
  logic         s_axi_rready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;

  rsd_top dut (
    .clk              (clk),
    .axi_clk          (axi_clk),
    .rst_n            (rst_n),
    .axi_rst_n        (axi_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .cw0_valid        (cw_valid[0]),
    .cw0_first        (cw_first[0]),
    .cw0_rank         (cw_rank[0]),
    .cw0_data         (cw_data[0]),
    .rec0_valid       (rec_valid[0]),
    .rec0_status      (rec_status[0]),
    .rec0_class       (rec_class[0]),
    .rec0_device      (rec_device[0]),
    .rec0_rank        (rec_rank[0]),
    .rec0_fix_valid   (rec_fix_valid[0]),
    .rec0_fix_pos     (rec_fix_pos[0]),
    .rec0_fix_value   (rec_fix_value[0]),
    .cw1_valid        (cw_valid[1]),
    .cw1_first        (cw_first[1]),
    .cw1_rank         (cw_rank[1]),
    .cw1_data         (cw_data[1]),
    .rec1_valid       (rec_valid[1]),
    .rec1_status      (rec_status[1]),
    .rec1_class       (rec_class[1]),
    .rec1_device      (rec_device[1]),
    .rec1_rank        (rec_rank[1]),
    .rec1_fix_valid   (rec_fix_valid[1]),
    .rec1_fix_pos     (rec_fix_pos[1]),
    .rec1_fix_value   (rec_fix_value[1]),
    .cw2_valid        (cw_valid[2]),
    .cw2_first        (cw_first[2]),
    .cw2_rank         (cw_rank[2]),
    .cw2_data         (cw_data[2]),
    .rec2_valid       (rec_valid[2]),
    .rec2_status      (rec_status[2]),
    .rec2_class       (rec_class[2]),
    .rec2_device      (rec_device[2]),
    .rec2_rank        (rec_rank[2]),
    .rec2_fix_valid   (rec_fix_valid[2]),
    .rec2_fix_pos     (rec_fix_pos[2]),
    .rec2_fix_value   (rec_fix_value[2]),
    .cw3_valid        (cw_valid[3]),
    .cw3_first        (cw_first[3]),
    .cw3_rank         (cw_rank[3]),
    .cw3_data         (cw_data[3]),
    .rec3_valid       (rec_valid[3]),
    .rec3_status      (rec_status[3]),
    .rec3_class       (rec_class[3]),
    .rec3_device      (rec_device[3]),
    .rec3_rank        (rec_rank[3]),
    .rec3_fix_valid   (rec_fix_valid[3]),
    .rec3_fix_pos     (rec_fix_pos[3]),
    .rec3_fix_value   (rec_fix_value[3]),
    .cw4_valid        (cw_valid[4]),
    .cw4_first        (cw_first[4]),
    .cw4_rank         (cw_rank[4]),
    .cw4_data         (cw_data[4]),
    .rec4_valid       (rec_valid[4]),
    .rec4_status      (rec_status[4]),
    .rec4_class       (rec_class[4]),
    .rec4_device      (rec_device[4]),
    .rec4_rank        (rec_rank[4]),
    .rec4_fix_valid   (rec_fix_valid[4]),
    .rec4_fix_pos     (rec_fix_pos[4]),
    .rec4_fix_value   (rec_fix_value[4]),
    .cw5_valid        (cw_valid[5]),
    .cw5_first        (cw_first[5]),
    .cw5_rank         (cw_rank[5]),
    .cw5_data         (cw_data[5]),
    .rec5_valid       (rec_valid[5]),
    .rec5_status      (rec_status[5]),
    .rec5_class       (rec_class[5]),
    .rec5_device      (rec_device[5]),
    .rec5_rank        (rec_rank[5]),
    .rec5_fix_valid   (rec_fix_valid[5]),
    .rec5_fix_pos     (rec_fix_pos[5]),
    .rec5_fix_value   (rec_fix_value[5]),
    .cw6_valid        (cw_valid[6]),
    .cw6_first        (cw_first[6]),
    .cw6_rank         (cw_rank[6]),
    .cw6_data         (cw_data[6]),
    .rec6_valid       (rec_valid[6]),
    .rec6_status      (rec_status[6]),
    .rec6_class       (rec_class[6]),
    .rec6_device      (rec_device[6]),
    .rec6_rank        (rec_rank[6]),
    .rec6_fix_valid   (rec_fix_valid[6]),
    .rec6_fix_pos     (rec_fix_pos[6]),
    .rec6_fix_value   (rec_fix_value[6]),
    .cw7_valid        (cw_valid[7]),
    .cw7_first        (cw_first[7]),
    .cw7_rank         (cw_rank[7]),
    .cw7_data         (cw_data[7]),
    .rec7_valid       (rec_valid[7]),
    .rec7_status      (rec_status[7]),
    .rec7_class       (rec_class[7]),
    .rec7_device      (rec_device[7]),
    .rec7_rank        (rec_rank[7]),
    .rec7_fix_valid   (rec_fix_valid[7]),
    .rec7_fix_pos     (rec_fix_pos[7]),
    .rec7_fix_value   (rec_fix_value[7]),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awprot     (s_axi_awprot),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arprot     (s_axi_arprot),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp)
  );

  // BENCH STATE
  typedef struct {
    bit        valid;
    bit        first;
    bit [5:0]  rank;
    codeword_t data;
  } slot_t;

  typedef struct {
    bit         valid;
    bit [575:0] data;
  } ring_slot_t;

  typedef struct {
    longint  accepted;
    record_t record;
  } expected_t;

  typedef struct {
    longint     accepted;
    bit [575:0] data;
  } beat_t;

  typedef struct {
    bit        busy;
    bit        write;
    bit [16:0] address;
    bit [31:0] data;
    bit [3:0]  strobe;
    address_t  target;
    longint    handshake;
    bit        placed;
    longint    placed_at;
    longint    gap_from;    // last line before the slot
    bit [31:0] value;
    bit        made_in_reset;   // rst_n low from the second cycle after the handshake until the answer
    bit        reset_hit;   // rst_n fell while it was in flight
    longint    reset_at;
    bit        discarded;
  } access_t;

  rsd_model   model;
  string      test;
  int         seed;
  bit         verbose;
  longint     watchdog;
  int         errors;
  string      first_error;

  slot_t      cw_queue [CHANNELS][$];
  ring_slot_t ring_queue [$];
  bit         stream_on [CHANNELS];
  int         stream_lines [CHANNELS];     // lines left, negative for no limit
  int         stream_gap_min [CHANNELS];
  int         stream_gap_max [CHANNELS];
  int         stream_rank_min [CHANNELS];
  int         stream_rank_max [CHANNELS];
  int         mix [KINDS];
  int         weak_device [CHANNELS][RANKS];
  int         ring_percent;
  bit         idle_noise;

  bit         checking;
  bit         axi_checking;
  bit         in_core_reset;
  logic       rst_n_before;     // rst_n of the previous cycle, which the core acts on
  int         axi_reset_cycles;
  expected_t  expected [CHANNELS][$];
  beat_t      ring_expected [$];
  longint     last_line [CHANNELS];
  longint     drop_cycles [CHANNELS][$];
  int         drop_low [CHANNELS];
  int         drop_high [CHANNELS];
  access_t    inflight [2];
  bit         last_bvalid;
  bit         last_bready;
  bit [1:0]   last_bresp;
  bit         last_rvalid;
  bit         last_rready;
  bit [1:0]   last_rresp;
  bit [31:0]  last_rdata;
  bit [40:0]  axi_middle;       // AXI outputs just after the clk edge inside an axi_clk cycle
  int         response_delay;
  bit         config_overlap;   // lines may meet a configuration write, and the test judges them
  bit         hist_by_test;     // HIST read data is compared by the test, not with the model

  // statistics
  int         lines_accepted [CHANNELS];
  int         records_checked [CHANNELS];
  int         outcome_count [KINDS];
  int         further_count;
  int         drops_total;
  int         beats_in;
  int         beats_out;
  int         record_latency_min;
  int         record_latency_max;
  int         ring_latency_min;
  int         ring_latency_max;
  longint     window_start;
  longint     window_end;
  int         window_records [CHANNELS];
  int         window_lines [CHANNELS];
  int         window_beats;
  int         core_resets;

  // REPORTING
  function automatic void fail(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == 0)
      first_error = message;
    errors++;
  endfunction

  function automatic void expect_true(bit condition, string message);
    if (!condition)
      fail({"not as expected: ", message});
  endfunction

  function automatic string record_text(record_t record);
    return $sformatf("status %0d class %0d device %0d rank %0d fix_valid %b pos %h value %h",
                     record.status, record.error_class, record.device, record.rank,
                     record.fix_valid, record.fix_pos, record.fix_value);
  endfunction

  function automatic string access_text(access_t access);
    return $sformatf("%s 0x%05h data 0x%08h strobe %h handshake %0d",
                     access.write ? "write" : "read", access.address, access.data, access.strobe, access.handshake);
  endfunction

  function automatic void finish_run();
    $display("summary: test %s, cycles %0d, lines %0d, records %0d, drops %0d, ring beats %0d in %0d out, core resets %0d",
             test, cycle, lines_accepted.sum(), records_checked.sum(), drops_total, beats_in, beats_out, core_resets);
    $display("summary: clean %0d, single symbol %0d, device %0d, marked device %0d, uncorrectable %0d, with a further symbol %0d",
             outcome_count[0], outcome_count[1], outcome_count[2], outcome_count[3], outcome_count[4], further_count);
    if (errors != 0)
      $display("BENCH FAIL %s (%0d errors)", first_error, errors);
    else
      $display("BENCH PASS");
    $finish;
  endfunction

  // CLOCKS
  initial begin : clocks
    int period_ps;
    clk = 1'b0;
    axi_clk = 1'b0;
    cycle = 0;
    if (!$value$plusargs("period_ns=%f", period))
      period = 0.889;
    period_ps = int'(period * 1000.0);
    half_high = real'(period_ps / 2) / 1000.0;
    half_low = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(half_low);
      cycle++;
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(half_high);
      clk = 1'b0;
    end
  end

  // STIMULUS
  // Helpers that tests call from many places are methods, since Verilator expands a plain function at every call.
  class stimulus;
    function data_t random_data();
      data_t value;
      for (int i = 0; i < 8; i++)
        value[32*i +: 32] = $urandom;
      return value;
    endfunction

    function bit [575:0] random_beat();
      bit [575:0] value;
      for (int i = 0; i < 18; i++)
        value[32*i +: 32] = $urandom;
      return value;
    endfunction

    function bit [7:0] random_nonzero();
      return 8'($urandom_range(1, 255));
    endfunction

    function int position_outside(int device);
      int position;
      do
        position = $urandom_range(0, SYMBOLS - 1);
      while (position / 2 == device);
      return position;
    endfunction

    function int device_other_than(int device);
      int other;
      do
        other = $urandom_range(0, DEVICES - 1);
      while (other == device);
      return other;
    endfunction

    // Error values for the two symbols of a device in both codewords, at least minimum of the four nonzero
    function bit [31:0] device_pattern(int minimum);
      bit [31:0] pattern;
      int        nonzero;
      do begin
        pattern = $urandom;
        for (int b = 0; b < 4; b++)
          if ($urandom_range(0, 3) == 0)
            pattern[8*b +: 8] = 8'h00;
        nonzero = 0;
        for (int b = 0; b < 4; b++)
          nonzero += int'(pattern[8*b +: 8] != 0);
      end while (nonzero < minimum);
      return pattern;
    endfunction

    // Adds a value to one symbol. The position is passed in, since an index with a call in it may be evaluated twice.
    function void add_error(ref codeword_t codeword, input int position, input bit [7:0] value);
      codeword[8*position +: 8] = codeword[8*position +: 8] ^ value;
    endfunction

    function void make_line(int kind, int device, output codeword_t first, output codeword_t second);
      bit [31:0] pattern;
      first = encode(random_data());
      second = encode(random_data());
      case (kind)
        KIND_SYMBOL: begin
          int position = 2 * device + $urandom_range(0, 1);
          if ($urandom_range(0, 1) == 0)
            add_error(first, position, random_nonzero());
          else
            add_error(second, position, random_nonzero());
        end
        KIND_DEVICE: begin
          pattern = device_pattern(2);
          first[16*device +: 16] ^= pattern[15:0];
          second[16*device +: 16] ^= pattern[31:16];
        end
        KIND_MARKED: begin
          pattern = device_pattern(1);
          first[16*device +: 16] ^= pattern[15:0];
          second[16*device +: 16] ^= pattern[31:16];
          add_error(first, position_outside(device), random_nonzero());
          add_error(second, position_outside(device), random_nonzero());
        end
        KIND_UNCORRECTABLE: begin
          int other = device_other_than(device);
          case ($urandom_range(0, 2))
            0: begin
              pattern = device_pattern(1);
              first[16*device +: 16] ^= pattern[15:0];
              second[16*device +: 16] ^= pattern[31:16];
              pattern = device_pattern(1);
              first[16*other +: 16] ^= pattern[15:0];
              second[16*other +: 16] ^= pattern[31:16];
            end
            1: begin
              pattern = device_pattern(2);
              first[16*device +: 16] ^= pattern[15:0];
              second[16*device +: 16] ^= pattern[31:16];
              add_error(second, position_outside(device), random_nonzero());
            end
            default: begin
              int third;
              do
                third = device_other_than(device);
              while (third == other);
              add_error(first, 2 * device + $urandom_range(0, 1), random_nonzero());
              add_error(first, 2 * other + $urandom_range(0, 1), random_nonzero());
              add_error(first, 2 * third + $urandom_range(0, 1), random_nonzero());
            end
          endcase
        end
        default: ;
      endcase
    endfunction

    function void queue_slot(int channel, bit valid, bit first, bit [5:0] rank, codeword_t data);
      slot_t slot;
      slot.valid = valid;
      slot.first = first;
      slot.rank = rank;
      slot.data = data;
      cw_queue[channel].push_back(slot);
    endfunction

    function void queue_idle(int channel, int cycles);
      for (int i = 0; i < cycles; i++)
        queue_slot(channel, 1'b0, 1'b0, 6'd0, '0);
    endfunction

    // A line and then gap idle cycles, so lines queued with gap 0 are two cycles apart.
    function void queue_line(int channel, int rank, int kind, int device, int gap);
      codeword_t first;
      codeword_t second;
      make_line(kind, device, first, second);
      queue_slot(channel, 1'b1, 1'b1, 6'(rank), first);
      queue_slot(channel, 1'b1, 1'b0, 6'(rank), second);
      queue_idle(channel, gap);
    endfunction

    // Framing faults of one drop each, from and back to a channel with no open line
    function void queue_drops(int channel, int count);
      for (int i = 0; i < count; i++) begin
        bit [5:0] rank = 6'($urandom);
        case ($urandom_range(0, 2))
          0: queue_slot(channel, 1'b1, 1'b0, rank, codeword());
          1: begin
            queue_slot(channel, 1'b1, 1'b1, rank, codeword());
            queue_idle(channel, 1);
          end
          default: begin
            queue_slot(channel, 1'b1, 1'b1, rank, codeword());
            queue_slot(channel, 1'b1, 1'b0, rank + 6'd1, codeword());
          end
        endcase
      end
    endfunction

    function void queue_beat(bit [575:0] data);
      ring_slot_t slot;
      slot.valid = 1'b1;
      slot.data = data;
      ring_queue.push_back(slot);
    endfunction

    function void queue_ring_idle(int cycles);
      ring_slot_t slot;
      slot.valid = 1'b0;
      slot.data = '0;
      for (int i = 0; i < cycles; i++)
        ring_queue.push_back(slot);
    endfunction

    function int pick_kind();
      int total = mix.sum();
      int draw = $urandom_range(0, total - 1);
      for (int kind = 0; kind < KINDS; kind++) begin
        if (draw < mix[kind])
          return kind;
        draw -= mix[kind];
      end
      return KIND_CLEAN;
    endfunction

    function void stream_next(int channel);
      int       rank = $urandom_range(stream_rank_min[channel], stream_rank_max[channel]);
      int       kind = pick_kind();
      int       device = weak_device[channel][rank];
      history_t word = model.history[channel][rank];
      if (kind == KIND_MARKED && mark_usable(mark_valid_of(word), mark_device_of(word)))
        device = int'(mark_device_of(word));
      else if (kind != KIND_MARKED && $urandom_range(0, 9) < 3)
        device = $urandom_range(0, DEVICES - 1);
      queue_line(channel, rank, kind, device, $urandom_range(stream_gap_min[channel], stream_gap_max[channel]));
      if (stream_lines[channel] > 0) begin
        stream_lines[channel]--;
        if (stream_lines[channel] == 0)
          stream_on[channel] = 1'b0;
      end
    endfunction

    function void stream(int channel, int lines, int gap_min, int gap_max, int rank_min, int rank_max);
      stream_lines[channel] = lines;
      stream_gap_min[channel] = gap_min;
      stream_gap_max[channel] = gap_max;
      stream_rank_min[channel] = rank_min;
      stream_rank_max[channel] = rank_max;
      stream_on[channel] = 1'b1;
    endfunction

    function void stop_streams();
      for (int c = 0; c < CHANNELS; c++)
        stream_on[c] = 1'b0;
    endfunction

    function void set_mix(int clean, int symbol, int device, int marked, int uncorrectable);
      mix[KIND_CLEAN] = clean;
      mix[KIND_SYMBOL] = symbol;
      mix[KIND_DEVICE] = device;
      mix[KIND_MARKED] = marked;
      mix[KIND_UNCORRECTABLE] = uncorrectable;
    endfunction

    function codeword_t codeword();
      return encode(random_data());
    endfunction

    function void queue_every_rank(int kind, int device_offset);
      for (int c = 0; c < CHANNELS; c++)
        for (int r = 0; r < RANKS; r++)
          queue_line(c, r, kind, (r + device_offset) % DEVICES, 0);
    endfunction
  endclass

  stimulus source;

  function automatic void drive_cycle();
    for (int c = 0; c < CHANNELS; c++) begin
      if (cw_queue[c].size() == 0 && stream_on[c])
        source.stream_next(c);
      if (cw_queue[c].size() != 0) begin
        slot_t slot = cw_queue[c].pop_front();
        cw_valid[c] = slot.valid;
        cw_first[c] = slot.first;
        cw_rank[c] = slot.rank;
        if (slot.valid)
          cw_data[c] = slot.data;
      end else
        cw_valid[c] = 1'b0;
      if (!cw_valid[c] && idle_noise) begin
        cw_first[c] = 1'($urandom);
        cw_rank[c] = 6'($urandom);
        cw_data[c][31:0] = $urandom;
      end
    end

    if (ring_queue.size() != 0) begin
      ring_slot_t slot = ring_queue.pop_front();
      ring_in_valid = slot.valid;
      if (slot.valid)
        ring_in_data = slot.data;
    end else if (ring_percent > 0 && $urandom_range(0, 99) < ring_percent) begin
      ring_in_valid = 1'b1;
      ring_in_data = source.random_beat();
    end else
      ring_in_valid = 1'b0;
    if (!ring_in_valid && idle_noise)
      ring_in_data[63:0] = {$urandom, $urandom};
  endfunction

  initial begin : driver
    forever begin
      @(posedge clk);
      #(DRIVE_DELAY);
      drive_cycle();
    end
  end

  // HISTORY ACCESS ORDER
  // A HIST access goes into the first gap of four or more cycles between lines of its channel that opens
  // after it reaches the history unit. Tests open such a gap only well past REACH_CYCLES after the handshake,
  // or after the response, so that its place is known. A run that breaks this fails.
  function automatic bit hist_waiting(int k);
    return inflight[k].busy && inflight[k].target.kind == REG_HIST && !inflight[k].placed && !inflight[k].made_in_reset
           && !inflight[k].reset_hit && !(inflight[k].write && inflight[k].strobe != 4'hF);
  endfunction

  function automatic void place(int k, longint at);
    access_t access = inflight[k];
    int      channel = access.target.channel;
    if (access.write)
      model.hist_write(channel, access.target.rank, access.target.field, access.data);
    else
      inflight[k].value = model.hist_read(channel, access.target.rank, access.target.field);
    inflight[k].placed = 1'b1;
    inflight[k].placed_at = at;
    inflight[k].gap_from = last_line[channel];
  endfunction

  function automatic void place_before_line(int channel, longint at);
    for (int k = 0; k < 2; k++)
      if (hist_waiting(k) && inflight[k].target.channel == channel && at - last_line[channel] >= 4) begin
        if (at + 2 >= inflight[k].handshake + REACH_CYCLES)
          place(k, at);
        else
          fail($sformatf("bench: place of the %s on channel %0d is ambiguous (line at %0d after a gap)",
                         access_text(inflight[k]), channel, at));
      end
  endfunction

  // Placed at its response: the channel must have had a slot, so its last line is at least seven cycles back.
  function automatic void place_at_response(int k);
    int channel = inflight[k].target.channel;
    if (cycle - last_line[channel] < 7)
      fail($sformatf("%s completed on channel %0d with no gap in its lines (last line at %0d)",
                     access_text(inflight[k]), channel, last_line[channel]));
    place(k, cycle);
  endfunction

  // An access left by an AXI reset must be complete when the slave takes the next one.
  function automatic void retire_discarded();
    for (int k = 0; k < 2; k++)
      if (inflight[k].busy && inflight[k].discarded) begin
        if (hist_waiting(k))
          place_at_response(k);
        else if (inflight[k].placed && cycle + 1 <= inflight[k].gap_from + 6)
          fail($sformatf("a new access was taken before the %s from before the AXI reset could complete", access_text(inflight[k])));
        if (inflight[k].write && !inflight[k].reset_hit && !inflight[k].made_in_reset && inflight[k].strobe == 4'hF)
          case (inflight[k].target.kind)
            REG_THRESHOLD, REG_INCREMENT, REG_LEAK: model.config_write(inflight[k].target.kind, inflight[k].data);
            default: ;
          endcase
        inflight[k].busy = 1'b0;
      end
  endfunction

  function automatic int drops_since(int channel, longint since);
    int count = 0;
    foreach (drop_cycles[channel][i])
      if (drop_cycles[channel][i] >= since)
        count++;
    return count;
  endfunction

  function automatic void access_start(bit write, bit [16:0] address, bit [31:0] data, bit [3:0] strobe);
    int k = write ? WRITE : READ;
    retire_discarded();
    inflight[k].busy = 1'b1;
    inflight[k].write = write;
    inflight[k].address = address;
    inflight[k].data = data;
    inflight[k].strobe = strobe;
    inflight[k].target = decode_address(address);
    inflight[k].handshake = cycle + 1;
    inflight[k].placed = 1'b0;
    inflight[k].placed_at = 0;
    inflight[k].gap_from = 0;
    inflight[k].value = 32'd0;
    inflight[k].made_in_reset = 1'b0;
    inflight[k].reset_hit = 1'b0;
    inflight[k].reset_at = 0;
    inflight[k].discarded = 1'b0;
    if (write && strobe == 4'hF && inflight[k].target.kind inside {REG_THRESHOLD, REG_INCREMENT, REG_LEAK} && !config_overlap)
      for (int c = 0; c < CHANNELS; c++)
        if (last_line[c] >= inflight[k].handshake - 12)
          fail($sformatf("bench: line on channel %0d in flight at a configuration write", c));
  endfunction

  function automatic void access_finish(int k, bit [1:0] response, bit [31:0] data);
    access_t   access = inflight[k];
    int        channel = access.target.channel;
    bit        core = access.target.kind != REG_ID && access.target.kind != REG_NONE;
    bit        either = 1'b0;
    bit        check_data = !access.write;
    bit [1:0]  wanted = OKAY;
    bit [31:0] value = 32'd0;
    string     text = access_text(access);

    if (access.target.kind == REG_NONE)
      wanted = SLVERR;
    else if (access.write && access.strobe != 4'hF)
      wanted = SLVERR;
    else if (access.target.kind == REG_ID && access.write)
      either = 1'b1;    // the response to a write of a read-only register is not specified
    else if (core && access.made_in_reset) begin
      wanted = SLVERR;
      check_data = 1'b0;
    end else if (core && access.reset_hit) begin
      // only an access known to be waiting in the core when rst_n fell has a defined answer
      if (access.target.kind == REG_HIST && !access.placed && access.handshake + REACH_CYCLES <= access.reset_at)
        wanted = SLVERR;
      else
        either = 1'b1;
      check_data = 1'b0;
    end else if (hist_waiting(k)) begin
      if (response == SLVERR && cycle - access.handshake >= HIST_TIMEOUT) begin
        wanted = SLVERR;
        check_data = 1'b0;
      end else if (response == OKAY)
        place_at_response(k);
      else
        fail($sformatf("%s answered %0d after %0d cycles, before the history time-out", text, response, cycle - access.handshake));
    end else if (access.target.kind == REG_HIST && inflight[k].placed && cycle > inflight[k].placed_at + ANSWER_CYCLES)
      fail($sformatf("%s answered %0d cycles after its slot at %0d, not in the first gap", text, cycle - inflight[k].placed_at,
                     inflight[k].placed_at));

    if (verbose)
      $display("cycle %0d: %s answered %0d data 0x%08h", cycle, text, response, data);
    if (!either && response != wanted)
      fail($sformatf("%s: response %0d, expected %0d", text, response, wanted));

    // read data
    if (check_data && response == OKAY)
      case (access.target.kind)
        REG_ID, REG_THRESHOLD, REG_INCREMENT, REG_LEAK: begin
          value = model.config_read(access.target.kind);
          if (data != value)
            fail($sformatf("%s returned 0x%08h, expected 0x%08h", text, data, value));
        end
        REG_DROP: begin
          int high = drop_high[channel];
          int low = drop_low[channel] - drops_since(channel, access.handshake - DROP_LAG);
          if (int'(data) < low || int'(data) > high)
            fail($sformatf("%s returned %0d, expected %0d to %0d", text, data, low, high));
          else if (drops_since(channel, access.handshake - DROP_LAG) == 0) begin
            drop_low[channel] = int'(data);
            drop_high[channel] = int'(data);
          end
        end
        REG_HIST: begin
          if (!hist_by_test && data != inflight[k].value)
            fail($sformatf("%s returned 0x%08h, expected 0x%08h", text, data, inflight[k].value));
        end
        default: ;
      endcase
    if (!access.write && access.target.kind == REG_NONE && response == SLVERR && data != 32'd0)
      fail($sformatf("%s returned 0x%08h, expected zero", text, data));

    // write effects
    if (access.write && response == OKAY && access.strobe == 4'hF && !access.reset_hit && !access.made_in_reset)
      case (access.target.kind)
        REG_THRESHOLD, REG_INCREMENT, REG_LEAK: model.config_write(access.target.kind, access.data);
        REG_DROP: begin
          drop_low[channel] = 0;
          drop_high[channel] = drops_since(channel, access.handshake - DROP_LAG);
        end
        default: ;
      endcase
    inflight[k].busy = 1'b0;
  endfunction

  // CLK MONITOR
  function automatic int outcome_of(record_t record);
    if (record.status == STATUS_CLEAN)
      return KIND_CLEAN;
    if (record.status == STATUS_UNCORRECTABLE)
      return KIND_UNCORRECTABLE;
    return 1 + int'(record.error_class);
  endfunction

  function automatic void check_records(int channel);
    record_t seen;
    seen.status = rec_status[channel];
    seen.error_class = rec_class[channel];
    seen.device = rec_device[channel];
    seen.rank = rec_rank[channel];
    seen.fix_valid = rec_fix_valid[channel];
    seen.fix_pos = rec_fix_pos[channel];
    seen.fix_value = rec_fix_value[channel];
    if (rec_valid[channel] === 1'b1) begin
      if (expected[channel].size() == 0)
        fail($sformatf("record on channel %0d with no line waiting: %s", channel, record_text(seen)));
      else begin
        expected_t line = expected[channel].pop_front();
        int        latency = int'(cycle - line.accepted);
        record_latency_min = (latency < record_latency_min) ? latency : record_latency_min;
        record_latency_max = (latency > record_latency_max) ? latency : record_latency_max;
        records_checked[channel]++;
        if (cycle >= window_start && cycle < window_end)
          window_records[channel]++;
        if (latency != RECORD_LATENCY)
          fail($sformatf("record on channel %0d after %0d cycles (line at %0d)", channel, latency, line.accepted));
        if (seen != line.record)
          fail($sformatf("record on channel %0d for the line at %0d:\n    got      %s\n    expected %s",
                         channel, line.accepted, record_text(seen), record_text(line.record)));
      end
    end else if (rec_valid[channel] !== 1'b0)
      fail($sformatf("rec%0d_valid is unknown", channel));
    else if (expected[channel].size() != 0 && expected[channel][0].accepted + RECORD_LATENCY <= cycle) begin
      fail($sformatf("no record on channel %0d for the line at %0d", channel, expected[channel][0].accepted));
      void'(expected[channel].pop_front());
    end
  endfunction

  function automatic void check_ring();
    if (ring_out_valid === 1'b1) begin
      if (ring_expected.size() == 0)
        fail("ring beat out with no beat waiting");
      else begin
        beat_t beat = ring_expected.pop_front();
        int    latency = int'(cycle - beat.accepted);
        beats_out++;
        ring_latency_min = (latency < ring_latency_min) ? latency : ring_latency_min;
        ring_latency_max = (latency > ring_latency_max) ? latency : ring_latency_max;
        if (latency != RING_LATENCY)
          fail($sformatf("ring beat out after %0d cycles (in at %0d)", latency, beat.accepted));
        if (ring_out_data != beat.data)
          fail($sformatf("ring beat from %0d changed: got %h, expected %h", beat.accepted, ring_out_data, beat.data));
      end
    end else if (ring_out_valid !== 1'b0)
      fail("ring_out_valid is unknown");
    else if (ring_expected.size() != 0 && ring_expected[0].accepted + RING_LATENCY <= cycle) begin
      fail($sformatf("ring beat from %0d did not come out", ring_expected[0].accepted));
      void'(ring_expected.pop_front());
    end
  endfunction

  // The first cycle in which the core acts on rst_n low: what was registered before it still leaves in this cycle.
  function automatic void core_reset_begin();
    for (int c = 0; c < CHANNELS; c++) begin
      while (expected[c].size() != 0 && expected[c][expected[c].size()-1].accepted + RECORD_LATENCY > cycle)
        void'(expected[c].pop_back());
      drop_cycles[c].delete();
      drop_low[c] = 0;
      drop_high[c] = 0;
      last_line[c] = -1000000;
    end
    while (ring_expected.size() != 0 && ring_expected[ring_expected.size()-1].accepted + RING_LATENCY > cycle)
      void'(ring_expected.pop_back());
    for (int k = 0; k < 2; k++)
      if (inflight[k].busy && !inflight[k].reset_hit) begin
        inflight[k].reset_hit = 1'b1;
        inflight[k].reset_at = cycle;
      end
    model.reset();
    core_resets++;
  endfunction

  function automatic void line_accepted(int channel, bit [5:0] rank, codeword_t first, codeword_t second);
    result_t   result;
    expected_t line;
    place_before_line(channel, cycle);
    if (inflight[WRITE].busy && !inflight[WRITE].reset_hit && !inflight[WRITE].made_in_reset && inflight[WRITE].strobe == 4'hF
        && inflight[WRITE].target.kind inside {REG_THRESHOLD, REG_INCREMENT, REG_LEAK} && !config_overlap)
      fail($sformatf("bench: line on channel %0d during a configuration write", channel));
    result = model.line(channel, rank, first, second);
    if (result.record.status == STATUS_CORRECTED) begin
      codeword_t fixed_first = first;
      codeword_t fixed_second = second;
      apply_record(result.record, fixed_first, fixed_second);
      if (syndromes(fixed_first) != 0 || syndromes(fixed_second) != 0)
        fail($sformatf("model: the correction for the line at %0d on channel %0d leaves no codeword", cycle, channel));
    end
    line.accepted = cycle;
    line.record = result.record;
    expected[channel].push_back(line);
    last_line[channel] = cycle;
    lines_accepted[channel]++;
    outcome_count[outcome_of(result.record)]++;
    if (result.record.fix_valid[2] || result.record.fix_valid[5])
      further_count++;
    if (cycle >= window_start && cycle < window_end)
      window_lines[channel]++;
  endfunction

  // The slave hands an access over two cycles after its handshake at the earliest, so rst_n low from the
  // cycle before that until the answer is sure to reach it. Low for a shorter time, either answer may come.
  function automatic void follow_resets();
    for (int k = 0; k < 2; k++)
      if (inflight[k].busy) begin
        if (cycle == inflight[k].handshake + 1)
          inflight[k].made_in_reset = (rst_n !== 1'b1);
        else if (inflight[k].made_in_reset && rst_n === 1'b1) begin
          inflight[k].made_in_reset = 1'b0;
          inflight[k].reset_hit = 1'b1;
          inflight[k].reset_at = inflight[k].handshake;
        end
      end
  endfunction

  function automatic void observe();
    bit reset_now = (rst_n_before !== 1'b1);

    if (checking) begin
      for (int c = 0; c < CHANNELS; c++)
        check_records(c);
      check_ring();
    end

    if (reset_now && !in_core_reset)
      core_reset_begin();
    in_core_reset = reset_now;
    rst_n_before = rst_n;
    follow_resets();

    for (int c = 0; c < CHANNELS; c++) begin
      codeword_t first;
      int        dropped;
      bit        complete = model.frame(c, reset_now, cw_valid[c] === 1'b1, cw_first[c] === 1'b1, cw_rank[c],
                                        cw_data[c], first, dropped);
      if (dropped != 0) begin
        drop_cycles[c].push_back(cycle);
        if (drop_cycles[c].size() > 256)
          void'(drop_cycles[c].pop_front());
        drop_low[c] = (drop_low[c] < 'hFFFF) ? drop_low[c] + 1 : drop_low[c];
        drop_high[c] = (drop_high[c] < 'hFFFF) ? drop_high[c] + 1 : drop_high[c];
        drops_total++;
      end
      if (complete)
        line_accepted(c, cw_rank[c], first, cw_data[c]);
    end

    if (!reset_now && ring_in_valid === 1'b1) begin
      beat_t beat;
      beat.accepted = cycle;
      beat.data = ring_in_data;
      ring_expected.push_back(beat);
      beats_in++;
      if (cycle >= window_start && cycle < window_end)
        window_beats++;
    end
  endfunction

  initial begin : monitor
    forever begin
      @(posedge clk);
      #(period - SAMPLE_LEAD);
      observe();
      if (cycle > watchdog) begin
        fail($sformatf("watchdog: test %s still running after %0d cycles", test, cycle));
        finish_run();
      end
      if (errors >= MAX_ERRORS)
        finish_run();
    end
  end

  // AXI MONITOR
  function automatic bit discarded_open();
    for (int k = 0; k < 2; k++)
      if (inflight[k].busy && inflight[k].discarded && hist_waiting(k)
          && cycle - last_line[inflight[k].target.channel] < 7)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit [40:0] axi_outputs();
    return {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp, s_axi_rdata};
  endfunction

  function automatic void observe_axi();
    if (axi_checking && axi_outputs() != axi_middle)
      fail($sformatf("AXI outputs changed on the clk edge inside an axi_clk cycle: %h, then %h", axi_middle, axi_outputs()));
    if (axi_rst_n !== 1'b1) begin
      for (int k = 0; k < 2; k++)
        if (inflight[k].busy)
          inflight[k].discarded = 1'b1;
      if (axi_reset_cycles > 0 && axi_checking
          && (s_axi_bvalid || s_axi_rvalid || s_axi_awready || s_axi_wready || s_axi_arready))
        fail("AXI valid or ready high during axi_rst_n");
      axi_reset_cycles++;
    end else begin
      axi_reset_cycles = 0;
      if (axi_checking) begin
        if (s_axi_bvalid !== 1'b0 && !(inflight[WRITE].busy && !inflight[WRITE].discarded))
          fail("s_axi_bvalid with no write waiting for a response");
        if (s_axi_rvalid !== 1'b0 && !(inflight[READ].busy && !inflight[READ].discarded))
          fail("s_axi_rvalid with no read waiting for a response");
        if (last_bvalid && !last_bready && (!s_axi_bvalid || s_axi_bresp != last_bresp))
          fail("write response changed before it was taken");
        if (last_rvalid && !last_rready && (!s_axi_rvalid || s_axi_rresp != last_rresp || s_axi_rdata != last_rdata))
          fail("read response changed before it was taken");
        if (discarded_open() && (s_axi_awready || s_axi_wready || s_axi_arready))
          fail("AXI ready high while an access from before the AXI reset is still waiting in the core");
      end
    end
    last_bvalid = s_axi_bvalid;
    last_bready = s_axi_bready;
    last_bresp = s_axi_bresp;
    last_rvalid = s_axi_rvalid;
    last_rready = s_axi_rready;
    last_rresp = s_axi_rresp;
    last_rdata = s_axi_rdata;
  endfunction

  initial begin : axi_monitor
    @(posedge clk);
    forever begin
      @(negedge axi_clk);
      #(DRIVE_DELAY);
      axi_middle = axi_outputs();
      #(period - AXI_CHECK_LEAD - DRIVE_DELAY);
      observe_axi();
    end
  end

  // AXI MASTER
  // Tests queue requests; one process drives the write channels and one the read channels, so that each
  // protocol sequence exists once. A serial request waits for the request queued before it.
  typedef struct {
    int        id;
    int        after;
    bit        write;
    bit [16:0] address;
    bit [31:0] data;
    bit [3:0]  strobe;
    int        order;      // 0 address and data together, 1 address first, 2 data first
    int        lag;        // axi_clk cycles between the two halves, negative for random
  } request_t;

  typedef struct {
    bit        done;
    bit        completed;
    bit [1:0]  response;
    bit [31:0] data;
    longint    finished;
  } outcome_t;

  request_t write_queue [$];
  request_t read_queue [$];
  outcome_t outcomes [int];
  int       next_request;
  int       last_request;
  int       requests_open;

  class register_requests;
    function int submit(bit write, bit [16:0] address, bit [31:0] data, bit [3:0] strobe, int order,
                        bit serial, int lag = -1);
      request_t request;
      outcome_t outcome;
      request.id = next_request;
      request.after = serial ? last_request : -1;
      request.write = write;
      request.address = address;
      request.data = data;
      request.strobe = strobe;
      request.order = order;
      request.lag = lag;
      outcome.done = 1'b0;
      outcome.completed = 1'b0;
      outcome.response = 2'b11;
      outcome.data = 32'd0;
      outcome.finished = 0;
      outcomes[request.id] = outcome;
      if (write)
        write_queue.push_back(request);
      else
        read_queue.push_back(request);
      last_request = request.id;
      next_request++;
      requests_open++;
      return request.id;
    endfunction

    function void write(bit [16:0] address, bit [31:0] data);
      void'(submit(1'b1, address, data, 4'hF, 0, 1'b1));
    endfunction

    function void check(bit [16:0] address);
      void'(submit(1'b0, address, 32'd0, 4'h0, 0, 1'b1));
    endfunction

    function void hist_write(int channel, int rank, int field, bit [31:0] data);
      write(hist_address(channel, rank, field), data);
    endfunction

    function void hist_check(int channel, int rank, int field);
      check(hist_address(channel, rank, field));
    endfunction

    function void configure(int threshold, int increment, int leak);
      write(17'h00004, 32'(threshold));
      write(17'h00008, 32'(increment));
      write(17'h0000C, 32'(leak));
    endfunction
  endclass

  register_requests registers;

  function automatic bit may_start(request_t request);
    return axi_rst_n === 1'b1 && (request.after < 0 || outcomes[request.after].done);
  endfunction

  function automatic void close_request(int id, bit completed, bit [1:0] response, bit [31:0] data);
    outcomes[id].done = 1'b1;
    outcomes[id].completed = completed;
    outcomes[id].response = response;
    outcomes[id].data = data;
    outcomes[id].finished = cycle;
    requests_open--;
  endfunction

  task automatic axi_edge();
    @(posedge axi_clk);
    #(DRIVE_DELAY);
  endtask

  // From the first half of an axi_clk cycle to just before its closing edge
  task automatic axi_sample();
    @(negedge axi_clk);
    #(period - AXI_SAMPLE_LEAD);
  endtask

  task automatic run_write(request_t request);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    int lag = (request.order == 0) ? 0 : (request.lag >= 0) ? request.lag : $urandom_range(0, 3);
    int delay = response_delay;
    s_axi_awaddr = request.address;
    s_axi_awprot = 3'($urandom);
    s_axi_wdata = request.data;
    s_axi_wstrb = request.strobe;
    s_axi_awvalid = (request.order != 2);
    s_axi_wvalid = (request.order != 1);
    while (!(address_done && data_done)) begin
      axi_sample();
      if (axi_rst_n !== 1'b1) begin
        axi_edge();
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        close_request(request.id, 1'b0, 2'b11, 32'd0);
        return;
      end
      if (s_axi_awvalid && s_axi_awready)
        address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready)
        data_done = 1'b1;
      if (address_done && data_done)
        access_start(1'b1, request.address, request.data, request.strobe);
      axi_edge();
      // A taken half may change on the bus at once, so the slave must keep its own copy.
      if (address_done) begin
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = ~request.address;
      end
      if (data_done) begin
        s_axi_wvalid = 1'b0;
        s_axi_wdata = ~request.data;
        s_axi_wstrb = ~request.strobe;
      end
      if (address_done != data_done) begin
        if (lag > 0)
          lag--;
        else begin
          s_axi_awvalid = !address_done;
          s_axi_wvalid = !data_done;
        end
      end
    end
    s_axi_bready = (delay == 0);
    forever begin
      axi_sample();
      if (axi_rst_n !== 1'b1) begin
        axi_edge();
        s_axi_bready = 1'b0;
        close_request(request.id, 1'b0, 2'b11, 32'd0);
        return;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        access_finish(WRITE, s_axi_bresp, 32'd0);
        close_request(request.id, 1'b1, s_axi_bresp, 32'd0);
        break;
      end
      axi_edge();
      if (s_axi_bvalid && delay > 0)
        delay--;
      s_axi_bready = (delay == 0);
    end
    axi_edge();
    s_axi_bready = 1'b0;
  endtask

  task automatic run_read(request_t request);
    int delay = response_delay;
    s_axi_araddr = request.address;
    s_axi_arprot = 3'($urandom);
    s_axi_arvalid = 1'b1;
    forever begin
      axi_sample();
      if (axi_rst_n !== 1'b1) begin
        axi_edge();
        s_axi_arvalid = 1'b0;
        close_request(request.id, 1'b0, 2'b11, 32'd0);
        return;
      end
      if (s_axi_arready) begin
        access_start(1'b0, request.address, 32'd0, 4'h0);
        break;
      end
      axi_edge();
    end
    axi_edge();
    s_axi_arvalid = 1'b0;
    s_axi_araddr = ~request.address;
    s_axi_rready = (delay == 0);
    forever begin
      axi_sample();
      if (axi_rst_n !== 1'b1) begin
        axi_edge();
        s_axi_rready = 1'b0;
        close_request(request.id, 1'b0, 2'b11, 32'd0);
        return;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        access_finish(READ, s_axi_rresp, s_axi_rdata);
        close_request(request.id, 1'b1, s_axi_rresp, s_axi_rdata);
        break;
      end
      axi_edge();
      if (s_axi_rvalid && delay > 0)
        delay--;
      s_axi_rready = (delay == 0);
    end
    axi_edge();
    s_axi_rready = 1'b0;
  endtask

  initial begin : write_master
    request_t request;
    @(posedge clk);
    forever begin
      axi_edge();
      if (write_queue.size() != 0 && may_start(write_queue[0])) begin
        request = write_queue.pop_front();
        run_write(request);
      end
    end
  end

  initial begin : read_master
    request_t request;
    @(posedge clk);
    forever begin
      axi_edge();
      if (read_queue.size() != 0 && may_start(read_queue[0])) begin
        request = read_queue.pop_front();
        run_read(request);
      end
    end
  end

  // WAITING
  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
    #(CONTROL_DELAY);
  endtask

  // Until an axi_clk rising edge has just passed
  task automatic wait_axi_edge();
    @(posedge axi_clk);
    #(CONTROL_DELAY);
  endtask

  task automatic axi_wait(int id);
    while (!outcomes[id].done)
      wait_cycles(1);
  endtask

  task automatic axi_drain();
    while (requests_open != 0)
      wait_cycles(1);
  endtask

  function automatic bit streams_left();
    for (int c = 0; c < CHANNELS; c++)
      if (cw_queue[c].size() != 0 || stream_on[c])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit traffic_left();
    if (ring_queue.size() != 0 || ring_expected.size() != 0 || ring_percent != 0 || requests_open != 0 || streams_left())
      return 1'b1;
    for (int c = 0; c < CHANNELS; c++)
      if (expected[c].size() != 0)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic wait_streams();
    while (streams_left())
      wait_cycles(1);
  endtask

  task automatic settle(int extra = 16);
    do
      wait_cycles(1);
    while (traffic_left());
    wait_cycles(extra);
  endtask

  // One line of every rank on every channel at full rate
  task automatic every_rank(int kind, int device_offset);
    source.queue_every_rank(kind, device_offset);
    settle(4);
  endtask

  // RESETS
  task automatic reset_all(int cycles);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    wait_cycles(cycles);
    wait_axi_edge();
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    checking = 1'b1;
    axi_checking = 1'b1;
  endtask

  // TESTS
  task automatic test_workload();
    int cycles;
    int span;
    int lowest;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 2400;
    registers.configure(12'h0C0, 12'h040, 12'h001);
    axi_drain();
    source.set_mix(40, 20, 20, 10, 10);
    for (int c = 0; c < CHANNELS; c++)
      source.stream(c, -1, 0, 0, 0, 15);
    ring_percent = 100;
    wait_cycles(64);
    span = (cycles - 128) & ~1;
    window_start = cycle + 1;
    window_end = window_start + span;
    wait_cycles(span + 64);
    source.stop_streams();
    ring_percent = 0;
    settle();

    lowest = 1 << 30;
    for (int c = 0; c < CHANNELS; c++) begin
      int records_rate = (2 * window_records[c] * 1000) / span;
      int lines_rate = (2 * window_lines[c] * 1000) / span;
      lowest = (records_rate < lowest) ? records_rate : lowest;
      lowest = (lines_rate < lowest) ? lines_rate : lowest;
    end
    expect_true(window_beats == span, $sformatf("ring beats %0d in a window of %0d cycles", window_beats, span));
    expect_true(outcome_count[KIND_MARKED] > 0 && outcome_count[KIND_SYMBOL] > 0 && outcome_count[KIND_DEVICE] > 0
                && outcome_count[KIND_UNCORRECTABLE] > 0, "workload without every error class");
    $display("FIGURE codewords_per_kcycle %0d", lowest);
    $display("FIGURE record_latency_min_cycles %0d", record_latency_min);
    $display("FIGURE record_latency_max_cycles %0d", record_latency_max);
    $display("FIGURE ring_latency_min_cycles %0d", ring_latency_min);
    $display("FIGURE ring_latency_max_cycles %0d", ring_latency_max);

    for (int c = 0; c < CHANNELS; c += 3) begin
      registers.hist_check(c, c, DEVICES);
      registers.hist_check(c, c, weak_device[c][c]);
    end
    settle();
  endtask

  task automatic test_classes();
    // marks through HIST writes, with THRESHOLD left at zero so that nothing commits
    for (int c = 0; c < CHANNELS; c++)
      for (int r = 0; r < 8; r++) begin
        int device = (3 * c + 7 * r) % DEVICES;
        weak_device[c][r] = device;
        if (r < 5)
          registers.hist_write(c, r, DEVICES, 32'h100 | 32'(device));
        else if (r == 5)
          registers.hist_write(c, r, DEVICES, 32'h100 | 32'(DEVICES + c));
        else if (r == 6)
          registers.hist_write(c, r, DEVICES, 32'(device));
      end
    registers.hist_check(0, 0, DEVICES);
    registers.hist_check(7, 5, DEVICES);
    axi_drain();

    source.set_mix(12, 22, 22, 30, 14);
    for (int c = 0; c < CHANNELS; c++)
      source.stream(c, 90, 0, (c % 3) + 1, 0, 7);
    ring_percent = 50;
    wait_streams();
    ring_percent = 0;
    settle();

    for (int c = 0; c < CHANNELS; c += 2)
      registers.hist_check(c, c % 8, DEVICES);
    settle();
    for (int kind = 0; kind < KINDS; kind++)
      expect_true(outcome_count[kind] >= 20, $sformatf("only %0d records of outcome %0d", outcome_count[kind], kind));
    expect_true(further_count >= 20, "too few corrections with a further symbol");
  endtask

  task automatic test_history();
    history_t word;

    // first line of every rank after reset, and traffic while THRESHOLD is still zero
    for (int pass = 0; pass < 4; pass++)
      every_rank(KIND_SYMBOL, 0);
    expect_true(outcome_count[KIND_SYMBOL] == 4 * CHANNELS * RANKS, "four hits on every rank before THRESHOLD is set");
    for (int c = 0; c < CHANNELS; c++) begin
      registers.hist_check(c, (7 * c) % RANKS, DEVICES);
      registers.hist_check(c, 63 - c, (63 - c) % DEVICES);
    end

    // commit at the threshold, used from the next line on
    registers.configure(12'h0F0, 12'h040, 12'h001);
    settle();
    every_rank(KIND_SYMBOL, 7);
    every_rank(KIND_MARKED, 0);
    expect_true(outcome_count[KIND_MARKED] == CHANNELS * RANKS, "commit at the threshold on every rank");
    registers.hist_check(2, 33, DEVICES);

    // a counter over the threshold while a mark is set does not commit
    for (int i = 0; i < 6; i++)
      source.queue_line(0, 5, KIND_DEVICE, 2, 1);
    settle();
    word = model.history[0][5];
    expect_true(mark_device_of(word) == 5'd5 && counter_of(word, 2) >= 12'h0F0, "second device over the threshold");
    registers.hist_check(0, 5, 2);
    registers.hist_check(0, 5, DEVICES);

    // after software clears the mark, the next line commits the lowest device over the threshold
    registers.hist_write(0, 5, DEVICES, 32'h0);
    settle();
    source.queue_line(0, 5, KIND_CLEAN, 0, 0);
    source.queue_line(0, 5, KIND_MARKED, 2, 0);
    source.queue_line(0, 5, KIND_MARKED, 2, 0);
    settle();
    expect_true(mark_device_of(model.history[0][5]) == 5'd2, "commit after the mark was cleared");
    registers.hist_check(0, 5, DEVICES);

    // saturation at 4095 with threshold 4095 and increment 256
    registers.configure(12'hFFF, 12'h100, 12'h000);
    registers.hist_write(1, 40, DEVICES, 32'h0);
    settle();
    for (int i = 0; i < 18; i++)
      source.queue_line(1, 40, KIND_SYMBOL, 11, 0);
    source.queue_line(1, 40, KIND_MARKED, 11, 0);
    settle();
    word = model.history[1][40];
    expect_true(counter_of(word, 11) == 12'hFFF && mark_valid_of(word) && mark_device_of(word) == 5'd11,
                "saturation at 4095 commits");
    registers.hist_check(1, 40, 11);
    registers.hist_check(1, 40, DEVICES);

    // saturation at zero
    registers.configure(12'hFFF, 12'h100, 12'h300);
    settle();
    source.queue_line(1, 40, KIND_CLEAN, 0, 0);
    source.queue_line(1, 40, KIND_CLEAN, 0, 0);
    settle();
    expect_true(counter_of(model.history[1][40], 0) == 0 && counter_of(model.history[1][40], 11) == 12'hFFF - 12'h600,
                "leak saturates at zero");
    registers.hist_check(1, 40, 0);
    registers.hist_check(1, 40, 11);

    // THRESHOLD zero disables marking
    registers.configure(12'h000, 12'h400, 12'h000);
    registers.hist_write(2, 50, DEVICES, 32'h0);
    settle();
    for (int i = 0; i < 5; i++)
      source.queue_line(2, 50, KIND_DEVICE, 3, 2);
    source.queue_line(2, 50, KIND_MARKED, 3, 0);
    settle();
    expect_true(counter_of(model.history[2][50], 3) == 12'hFFF && !mark_valid_of(model.history[2][50]),
                "no commit with THRESHOLD zero");
    registers.hist_check(2, 50, 3);
    registers.hist_check(2, 50, DEVICES);

    // other increments and leaks
    registers.configure(12'h7FF, 12'h123, 12'h011);
    settle();
    for (int i = 0; i < 24; i++)
      source.queue_line(3, 10 + i % 3, (i % 4 == 3) ? KIND_MARKED : KIND_SYMBOL, (i * 7) % DEVICES, i % 3);
    settle();
    for (int f = 0; f < FIELDS; f++)
      registers.hist_check(3, 10, f);
    registers.hist_check(3, 11, 7);
    settle();

    // a clean workload after a core reset leaves every counter at zero
    rst_n = 1'b0;
    wait_cycles(3);
    rst_n = 1'b1;
    wait_cycles(4);
    registers.configure(12'h001, 12'h040, 12'h001);
    settle();
    every_rank(KIND_CLEAN, 0);
    every_rank(KIND_CLEAN, 0);
    for (int f = 0; f < FIELDS; f++) begin
      registers.hist_check(0, 0, f);
      registers.hist_check(5, 63, f);
    end
    for (int c = 1; c < CHANNELS; c++)
      registers.hist_check(c, 4 * c, (5 * c) % DEVICES);
    settle();
    // with THRESHOLD 1 any counter left above zero would have committed, and these lines would show the mark
    every_rank(KIND_SYMBOL, 3);
    every_rank(KIND_DEVICE, 9);
  endtask

  task automatic test_forwarding();
    int rank = 0;
    int thresholds [4] = '{12'h100, 12'h0FD, 12'h080, 12'h0C0};
    int leaks [4] = '{12'h000, 12'h001, 12'h000, 12'h002};

    for (int round = 0; round < 4; round++) begin
      registers.configure(thresholds[round], 12'h040, leaks[round]);
      settle();
      for (int c = 0; c < CHANNELS; c++) begin
        int device = (5 * c + 3 * round) % DEVICES;
        int other = (device + 11) % DEVICES;
        int first_rank = rank + 2 * c;
        int second_rank = first_rank + 1;
        case (c % 4)
          0, 1: begin
            // one rank, two or three cycles apart
            for (int i = 0; i < 5; i++)
              source.queue_line(c, first_rank, KIND_SYMBOL, device, c % 2);
            for (int i = 0; i < 2; i++)
              source.queue_line(c, first_rank, KIND_MARKED, device, c % 2);
            source.queue_line(c, first_rank, KIND_SYMBOL, other, c % 2);
          end
          2: begin
            // spacing alternating between two and three cycles
            for (int i = 0; i < 8; i++)
              source.queue_line(c, first_rank, (i >= 4 && i % 2 == 1) ? KIND_MARKED : KIND_SYMBOL, device, i % 2);
          end
          default: begin
            // two ranks interleaved, then in pairs
            for (int i = 0; i < 10; i++)
              source.queue_line(c, (i % 2 == 0) ? first_rank : second_rank, (i >= 8) ? KIND_MARKED : KIND_SYMBOL, device, 0);
            for (int i = 0; i < 8; i++)
              source.queue_line(c, (i % 4 < 2) ? first_rank : second_rank, (i >= 6) ? KIND_MARKED : KIND_DEVICE, other, 0);
          end
        endcase
      end
      settle();
      for (int c = 0; c < CHANNELS; c++) begin
        int first_rank = rank + 2 * c;
        expect_true(mark_valid_of(model.history[c][first_rank]),
                    $sformatf("round %0d channel %0d committed no mark", round, c));
        registers.hist_check(c, first_rank, (5 * c + 3 * round) % DEVICES);
        if (c % 2 == 0)
          registers.hist_check(c, first_rank, DEVICES);
      end
      settle();
      rank += 16;
    end
    counter_spread(5);
  endtask

  // Hits on one device of a rank while the other counters hold many values, every counter read back, then
  // marks committed from those counters. The rank is one that the rounds above leave untouched.
  task automatic counter_spread(int rank);
    int highest = 0;

    registers.configure(12'h000, 12'h0B7, 12'h005);
    settle();
    for (int c = 0; c < CHANNELS; c++)
      for (int i = 0; i < 60; i++)
        source.queue_line(c, rank, (i % 2 == 0) ? KIND_SYMBOL : KIND_DEVICE, $urandom_range(0, DEVICES - 1),
                          $urandom_range(0, 2));
    settle();
    for (int c = 0; c < CHANNELS; c++)
      for (int f = 0; f < DEVICES; f++) begin
        registers.hist_check(c, rank, f);
        if (counter_of(model.history[c][rank], f) > highest)
          highest = counter_of(model.history[c][rank], f);
      end
    settle();

    registers.configure((highest + 12'h080 > 12'hFFF) ? 12'hFFF : highest + 12'h080, 12'h0B7, 12'h005);
    settle();
    source.set_mix(0, 35, 35, 20, 10);
    for (int c = 0; c < CHANNELS; c++) begin
      weak_device[c][rank] = (5 * c + 3) % DEVICES;
      source.stream(c, 48, 0, 2, rank, rank);
    end
    wait_streams();
    settle();
    for (int c = 0; c < CHANNELS; c++) begin
      expect_true(mark_valid_of(model.history[c][rank]), $sformatf("channel %0d committed no mark from the spread", c));
      for (int f = 0; f < FIELDS; f++)
        registers.hist_check(c, rank, f);
    end
    settle();
  endtask

  // A HIST access issued while the channel runs lines closer than four cycles. The gap of four cycles comes
  // more than REACH_CYCLES later, and the lines after it keep the given spacing. With ranks 2 every other
  // line belongs to the next rank up.
  task automatic access_in_stream(int channel, int rank, int ranks, bit write, int field, bit [31:0] data,
                                  int before_gap, int after_gap, int device);
    int request;
    for (int i = 0; i < 48; i++)
      source.queue_line(channel, rank + i % ranks, (i % 3 == 2) ? KIND_MARKED : KIND_SYMBOL, device,
                        (i == 47) ? 2 : before_gap);
    for (int i = 0; i < 16; i++)
      source.queue_line(channel, rank + (i + 1) % ranks, (i % 2 == 0) ? KIND_MARKED : KIND_SYMBOL, device, after_gap);
    wait_cycles(6);
    request = registers.submit(write, hist_address(channel, rank, field), data, write ? 4'hF : 4'h0, 0, 1'b1);
    axi_wait(request);
    expect_true(outcomes[request].completed && outcomes[request].response == OKAY
                && inflight[write ? WRITE : READ].placed_at > cycle - 200,
                $sformatf("HIST access on channel %0d placed in the gap", channel));
    settle();
  endtask

  task automatic test_hist_access();
    int request;

    registers.configure(12'h0C0, 12'h040, 12'h001);
    settle();

    // mark committed first, then cleared during two-cycle spacing
    for (int i = 0; i < 6; i++)
      source.queue_line(0, 7, KIND_SYMBOL, 4, 0);
    settle();
    expect_true(mark_device_of(model.history[0][7]) == 5'd4, "mark on channel 0");
    access_in_stream(0, 7, 1, 1'b1, DEVICES, 32'h0, 0, 0, 4);
    registers.hist_check(0, 7, DEVICES);

    // counter written during three-cycle spacing
    access_in_stream(1, 9, 1, 1'b1, 6, 32'h0000_00B0, 1, 1, 6);
    registers.hist_check(1, 9, 6);
    registers.hist_check(1, 9, DEVICES);

    // mark written, then four-cycle spacing
    access_in_stream(2, 11, 1, 1'b1, DEVICES, 32'h0000_010D, 0, 2, 13);
    registers.hist_check(2, 11, DEVICES);

    // the same with another rank in between, so that the write buffer holds the other rank
    access_in_stream(6, 30, 2, 1'b1, DEVICES, 32'h0000_0000, 0, 0, 5);
    access_in_stream(6, 32, 2, 1'b1, 5, 32'h0000_0080, 0, 2, 5);
    registers.hist_check(6, 30, DEVICES);
    registers.hist_check(6, 32, 5);

    // reads during two- and three-cycle spacing
    access_in_stream(3, 12, 1, 1'b0, 8, 32'h0, 0, 1, 8);
    access_in_stream(3, 12, 2, 1'b0, DEVICES, 32'h0, 1, 0, 8);

    // whole fields, upper bits ignored
    registers.hist_write(4, 20, 3, 32'hFFFF_F123);
    registers.hist_check(4, 20, 3);
    registers.hist_write(4, 20, 19, 32'h0000_0FFF);
    registers.hist_check(4, 20, 19);
    registers.hist_write(4, 20, DEVICES, 32'hFFFF_FFFF);
    registers.hist_check(4, 20, DEVICES);
    registers.hist_check(4, 20, 0);
    registers.hist_write(4, 20, DEVICES, 32'h0000_0000);
    registers.hist_write(4, 20, 3, 32'h0000_0000);
    registers.hist_write(4, 20, 19, 32'h0000_0000);
    settle();
    for (int i = 0; i < 4; i++)
      source.queue_line(4, 20, KIND_SYMBOL, 19, 0);
    settle();
    registers.hist_check(4, 20, 19);
    settle();

    // no gap for 8192 cycles: cancelled with SLVERR, nothing changed
    source.stream(5, -1, 0, 0, 0, 3);
    wait_cycles(20);
    request = registers.submit(1'b1, hist_address(5, 2, DEVICES), 32'h0000_0102, 4'hF, 0, 1'b1);
    axi_wait(request);
    expect_true(outcomes[request].completed && outcomes[request].response == SLVERR,
                "history access during 8192 cycles without a gap");
    wait_cycles(20);
    source.stop_streams();
    settle();
    registers.hist_check(5, 2, DEVICES);
    settle();
  endtask

  task automatic test_reset_core();
    int        request;
    int        other;
    bit [16:0] late_reads [2] = '{17'h00008, 17'h00010};

    registers.configure(12'h0C0, 12'h080, 12'h002);
    registers.hist_write(0, 1, DEVICES, 32'h0000_0106);
    settle();
    for (int i = 0; i < 3; i++)
      source.queue_slot(5, 1'b1, 1'b0, 6'd9, '0);
    source.set_mix(30, 25, 20, 10, 15);
    for (int c = 0; c < CHANNELS; c++)
      source.stream(c, -1, 0, (c == 0) ? 0 : 1, 0, 7);
    ring_percent = 80;
    wait_cycles(80);
    registers.check(drop_address(5));
    axi_drain();

    // long reset in mid-traffic with a HIST access waiting for a gap
    request = registers.submit(1'b1, hist_address(0, 1, 3), 32'h0000_0555, 4'hF, 0, 1'b1);
    wait_cycles(90);
    rst_n = 1'b0;
    axi_wait(request);
    expect_true(outcomes[request].completed && outcomes[request].response == SLVERR, "HIST access waiting over a core reset");

    // accesses made during the reset
    registers.write(17'h00004, 32'h0000_0123);
    registers.check(hist_address(3, 2, 0));
    registers.check(17'h00000);
    axi_drain();
    wait_cycles(40);

    // The first cycle with rst_n high is still ignored and the second accepts. Channel 2 gets a line across
    // the two, which leaves a lone second codeword, channel 1 a first codeword and then a line, and the ring
    // a beat in each. An AXI access follows at once.
    wait_axi_edge();
    wait_cycles(1);
    source.stop_streams();
    ring_percent = 0;
    for (int c = 0; c < CHANNELS; c++)
      cw_queue[c].delete();
    ring_queue.delete();
    source.queue_idle(2, 1);
    source.queue_slot(2, 1'b1, 1'b1, 6'd3, source.codeword());
    source.queue_slot(2, 1'b1, 1'b0, 6'd3, source.codeword());
    source.queue_idle(1, 1);
    source.queue_slot(1, 1'b1, 1'b1, 6'd4, source.codeword());
    source.queue_line(1, 4, KIND_SYMBOL, 6, 0);
    source.queue_ring_idle(1);
    for (int i = 0; i < 3; i++)
      source.queue_beat(source.random_beat());
    wait_axi_edge();
    rst_n = 1'b1;
    request = registers.submit(1'b0, 17'h00004, 32'd0, 4'h0, 0, 1'b0);
    settle();
    expect_true(outcomes[request].completed && outcomes[request].response == OKAY,
                "THRESHOLD read in the first cycle after the core reset");
    expect_true(outcomes[request].finished > 0 && model.drops[2] == 1 && model.drops[1] == 0 && records_checked[1] > 0,
                "traffic at the release");
    registers.check(17'h00008);
    registers.check(17'h0000C);
    registers.check(drop_address(1));
    registers.check(drop_address(2));
    registers.check(drop_address(5));
    registers.hist_check(0, 1, DEVICES);
    registers.hist_check(0, 1, 3);
    settle();

    // one-cycle pulse in mid-traffic, with an access waiting and traffic in the first cycle after it
    registers.configure(12'h0C0, 12'h080, 12'h002);
    settle();
    for (int c = 0; c < CHANNELS; c++)
      source.stream(c, -1, 0, (c == 0) ? 0 : 1, 0, 7);
    ring_percent = 100;
    wait_cycles(60);
    request = registers.submit(1'b1, hist_address(0, 2, DEVICES), 32'h0000_0101, 4'hF, 0, 1'b1);
    wait_cycles(90);
    wait_axi_edge();
    wait_cycles(1);
    rst_n = 1'b0;
    wait_cycles(1);
    rst_n = 1'b1;
    other = registers.submit(1'b0, 17'h00008, 32'd0, 4'h0, 0, 1'b0);
    axi_wait(request);
    axi_wait(other);
    expect_true(outcomes[request].completed && outcomes[request].response == SLVERR, "HIST access waiting over a one-cycle reset");
    expect_true(outcomes[other].completed && outcomes[other].response == OKAY, "INCREMENT read in the first cycle after the pulse");
    wait_cycles(40);
    source.stop_streams();
    ring_percent = 0;
    settle();
    registers.check(17'h00004);
    registers.hist_check(0, 2, DEVICES);
    settle();

    // A read handed over in the cycle after the core's reset ends waits for the core and is answered as usual,
    // with data from INCREMENT and with SLVERR from an unlisted address.
    foreach (late_reads[i]) begin
      rst_n = 1'b0;
      wait_cycles(8);
      request = registers.submit(1'b0, late_reads[i], 32'd0, 4'h0, 0, 1'b0);
      do
        wait_cycles(1);
      while (!inflight[READ].busy);
      wait_cycles(1);
      rst_n = 1'b1;
      axi_wait(request);
      expect_true(outcomes[request].completed && outcomes[request].response == ((i == 0) ? OKAY : SLVERR),
                  $sformatf("read of 0x%05h handed over as the core reset ends", late_reads[i]));
      settle();
    end

    // A write answered SLVERR in the last cycle of a reset leaves no trace after it.
    request = registers.submit(1'b1, 17'h00004, 32'h0000_0ABC, 4'hF, 0, 1'b0);
    do
      wait_cycles(1);
    while (!inflight[WRITE].busy);
    rst_n = 1'b0;
    wait_cycles(2);
    rst_n = 1'b1;
    axi_wait(request);
    expect_true(outcomes[request].completed && outcomes[request].response == SLVERR,
                "THRESHOLD write handed over in the last cycle of a reset");
    registers.check(17'h00004);
    settle();
  endtask

  task automatic test_reset_axi();
    int request;
    int other;

    registers.configure(12'h100, 12'h040, 12'h001);
    settle();
    source.set_mix(30, 25, 20, 15, 10);
    for (int c = 0; c < CHANNELS; c++)
      source.stream(c, -1, 0, (c == 4) ? 0 : 2, 0, 3);
    ring_percent = 100;
    wait_cycles(40);

    // HIST write handed to the core, then an AXI reset while it waits for a gap
    request = registers.submit(1'b1, hist_address(4, 2, DEVICES), 32'h0000_0109, 4'hF, 0, 1'b1);
    do
      wait_cycles(1);
    while (!inflight[WRITE].busy);
    wait_cycles(10);
    wait_axi_edge();
    axi_rst_n = 1'b0;
    repeat (3)
      wait_axi_edge();
    axi_rst_n = 1'b1;

    // an access in the first axi_clk cycle after release waits until a gap lets the write complete
    other = registers.submit(1'b0, 17'h00004, 32'd0, 4'h0, 0, 1'b0);
    expect_true(outcomes[request].done && !outcomes[request].completed && inflight[WRITE].busy && inflight[WRITE].discarded,
                "write discarded by the AXI reset");
    wait_cycles(100);
    expect_true(!outcomes[other].done, "read held while the discarded write waits");
    stream_on[4] = 1'b0;
    while (cw_queue[4].size() != 0)
      wait_cycles(1);
    wait_cycles(20);
    source.stream(4, -1, 0, 0, 0, 3);
    axi_wait(other);
    expect_true(outcomes[other].completed && outcomes[other].response == OKAY && !inflight[WRITE].busy,
                "read after the AXI reset");
    wait_cycles(30);

    // AXI reset with nothing outstanding, and an access right after it
    wait_axi_edge();
    axi_rst_n = 1'b0;
    repeat (2)
      wait_axi_edge();
    axi_rst_n = 1'b1;
    other = registers.submit(1'b0, 17'h0000C, 32'd0, 4'h0, 0, 1'b0);
    axi_wait(other);
    expect_true(outcomes[other].completed && outcomes[other].response == OKAY, "read in the first cycle after the AXI reset");
    source.stop_streams();
    ring_percent = 0;
    settle();
    registers.check(17'h00004);
    registers.check(17'h00008);
    registers.check(17'h0000C);
    registers.hist_check(4, 2, DEVICES);
    settle();
    for (int i = 0; i < 3; i++)
      source.queue_line(4, 2, KIND_MARKED, 9, 0);
    settle();
  endtask

  task automatic test_malformed();
    int cleared_at [CHANNELS];
    idle_noise = 1'b1;
    for (int c = 0; c < CHANNELS; c++) begin
      // open line followed by nothing
      source.queue_slot(c, 1'b1, 1'b1, 6'd1, source.codeword());
      source.queue_idle(c, 2);
      // two first codewords, then a second
      source.queue_slot(c, 1'b1, 1'b1, 6'd2, source.codeword());
      source.queue_line(c, 2, KIND_SYMBOL, c, 0);
      // second codeword of another rank, counted once
      source.queue_slot(c, 1'b1, 1'b1, 6'd3, source.codeword());
      source.queue_slot(c, 1'b1, 1'b0, 6'd4, source.codeword());
      source.queue_idle(c, 1);
      // lone second codewords
      source.queue_slot(c, 1'b1, 1'b0, 6'd5, source.codeword());
      source.queue_idle(c, 1);
      source.queue_slot(c, 1'b1, 1'b0, 6'd5, source.codeword());
      source.queue_slot(c, 1'b1, 1'b0, 6'd5, source.codeword());
      // another rank, then a lone second of that rank
      source.queue_slot(c, 1'b1, 1'b1, 6'd6, source.codeword());
      source.queue_slot(c, 1'b1, 1'b0, 6'd7, source.codeword());
      source.queue_slot(c, 1'b1, 1'b0, 6'd7, source.codeword());
      // another rank, then a complete line at once
      source.queue_slot(c, 1'b1, 1'b1, 6'd8, source.codeword());
      source.queue_slot(c, 1'b1, 1'b0, 6'd9, source.codeword());
      source.queue_line(c, 9, KIND_DEVICE, c + 1, 0);
      // three first codewords in a row
      source.queue_slot(c, 1'b1, 1'b1, 6'd10, source.codeword());
      source.queue_slot(c, 1'b1, 1'b1, 6'd10, source.codeword());
      source.queue_line(c, 10, KIND_CLEAN, 0, 1);
      // random framing
      for (int i = 0; i < 200; i++) begin
        int choice = $urandom_range(0, 9);
        if (choice < 3)
          source.queue_line(c, 12 + $urandom_range(0, 1), KIND_SYMBOL, $urandom_range(0, DEVICES - 1), 0);
        else if (choice < 8) begin
          codeword_t first;
          codeword_t second;
          source.make_line(KIND_SYMBOL, $urandom_range(0, DEVICES - 1), first, second);
          source.queue_slot(c, 1'b1, choice < 5, 6'(12 + $urandom_range(0, 1)), (choice < 5) ? first : second);
        end else
          source.queue_idle(c, 1);
      end
    end
    settle();
    for (int c = 0; c < CHANNELS; c++) begin
      expect_true(model.drops[c] >= 11, $sformatf("channel %0d dropped only %0d lines", c, model.drops[c]));
      registers.check(drop_address(c));
    end
    settle();

    // clear by a write of any value
    registers.write(drop_address(3), 32'hFFFF_FFFF);
    registers.check(drop_address(3));
    registers.write(drop_address(0), 32'h0);
    registers.check(drop_address(0));
    registers.check(drop_address(1));
    settle();

    // drops on every cycle while the counter is cleared
    for (int i = 0; i < 80; i++)
      source.queue_slot(6, 1'b1, 1'b0, 6'd1, '0);
    wait_cycles(20);
    registers.write(drop_address(6), 32'h0);
    settle();
    registers.check(drop_address(6));
    settle();
    expect_true(drop_low[6] > 0, "drops after the clear were counted");

    // exact counts above 64 on every channel, read twice, with the last drop on either clk phase
    for (int c = 0; c < CHANNELS; c++) begin
      registers.write(drop_address(c), 32'($urandom));
      registers.check(drop_address(c));
    end
    settle();
    foreach (cleared_at[c])
      cleared_at[c] = int'(model.drops[c]);
    for (int batch = 0; batch < 3; batch++) begin
      wait_axi_edge();
      for (int c = 0; c < CHANNELS; c++)
        source.queue_drops(c, (batch == 0) ? 66 + 3 * c : 1 + (c + batch) % 4);
      settle();
      for (int c = 0; c < CHANNELS; c++) begin
        registers.check(drop_address(c));
        registers.check(drop_address(c));
      end
      settle();
    end
    for (int c = 0; c < CHANNELS; c++)
      expect_true(drop_low[c] > 64 && drop_low[c] == drop_high[c] && drop_low[c] == int'(model.drops[c]) - cleared_at[c],
                  $sformatf("channel %0d: exact drop count above 64", c));

    // writes refused by their strobe leave the count
    for (int c = 0; c < CHANNELS; c++) begin
      void'(registers.submit(1'b1, drop_address(c), 32'h0, (c % 2 == 0) ? 4'h7 : 4'hE, 1 + c % 2, 1'b1, c / 2));
      registers.check(drop_address(c));
    end
    settle();

    // a clear, then drops with no other access before the read
    for (int c = 0; c < CHANNELS; c++) begin
      registers.write(drop_address(c), 32'h0);
      axi_drain();
      wait_cycles(4 + c % 2);
      source.queue_drops(c, 3 + c);
      settle();
      registers.check(drop_address(c));
      axi_drain();
      expect_true(drop_low[c] == 3 + c, $sformatf("channel %0d: drops after a clear", c));
    end
    settle();
    idle_noise = 1'b0;
  endtask

  task automatic test_ring();
    int gaps [8] = '{1, 2, 3, 4, 5, 7, 1, 0};
    source.queue_ring_idle(4);
    source.queue_beat('0);
    source.queue_ring_idle(3);
    source.queue_beat('1);
    for (int i = 0; i < 576; i += 37) begin
      source.queue_ring_idle(gaps[i % 8]);
      source.queue_beat(576'(1) << i);
    end
    for (int burst = 2; burst <= 10; burst += 4) begin
      source.queue_ring_idle(2);
      for (int i = 0; i < burst; i++)
        source.queue_beat(source.random_beat());
    end
    for (int i = 0; i < 40; i++) begin
      source.queue_beat(source.random_beat());
      source.queue_ring_idle(1);
    end
    for (int i = 0; i < 300; i++)
      if ($urandom_range(0, 1) == 0)
        source.queue_beat(source.random_beat());
      else
        source.queue_ring_idle(1);
    for (int i = 0; i < 32; i++)
      source.queue_beat(~(576'(1) << (i * 18)));
    source.queue_ring_idle(6);
    source.queue_beat(source.random_beat());
    settle();
    expect_true(beats_in == beats_out && beats_in > 200, $sformatf("ring beats %0d in, %0d out", beats_in, beats_out));
  endtask

  task automatic test_registers();
    int        write;
    int        read;
    bit [16:0] unlisted [10] = '{17'h00010, 17'h00014, 17'h0001C, 17'h00040, 17'h00100, 17'h0FFFC,
                                 17'h10054, 17'h1007C, 17'h1FFD4, 17'h08000};
    bit [3:0]  partial [5] = '{4'h7, 4'hE, 4'h1, 4'h0, 4'hB};
    bit [16:0] split [6];

    // identifier and reset values
    registers.check(17'h00000);
    registers.check(17'h00004);
    registers.check(17'h00008);
    registers.check(17'h0000C);
    for (int c = 0; c < CHANNELS; c++)
      registers.check(drop_address(c));
    registers.hist_check(0, 0, 0);
    registers.hist_check(7, 63, DEVICES);

    // read and write, unused bits and byte offsets
    registers.write(17'h00004, 32'hFFFF_FABC);
    registers.check(17'h00004);
    registers.write(17'h00008, 32'h0001_2345);
    registers.check(17'h00008);
    registers.write(17'h0000C, 32'h0000_0000);
    registers.check(17'h0000C);
    registers.check(17'h00005);
    registers.write(17'h0000B, 32'h0000_0077);
    registers.check(17'h00008);
    registers.write(17'h00006, 32'h0000_0F0F);
    registers.check(17'h00007);
    registers.hist_write(6, 33, 12, 32'h0000_0ABC);
    registers.check(hist_address(6, 33, 12) | 17'h3);

    // unlisted addresses
    foreach (unlisted[i]) begin
      void'(registers.submit(1'b1, unlisted[i], 32'hFFFF_FFFF, 4'hF, i % 3, 1'b1));
      registers.check(unlisted[i]);
    end
    registers.check(17'h00004);
    registers.check(17'h00008);
    registers.hist_check(0, 0, DEVICES);

    // strobes other than 4'hF
    void'(registers.submit(1'b1, 17'h00004, 32'h0000_0111, 4'h1, 0, 1'b1));
    void'(registers.submit(1'b1, 17'h0000C, 32'h0000_0222, 4'h7, 1, 1'b1));
    void'(registers.submit(1'b1, hist_address(6, 33, 12), 32'h0000_0333, 4'hE, 2, 1'b1));
    void'(registers.submit(1'b1, drop_address(2), 32'h0, 4'h0, 0, 1'b1));
    registers.check(17'h00004);
    registers.check(17'h0000C);
    registers.hist_check(6, 33, 12);

    // the identifier is read-only
    registers.write(17'h00000, 32'h1234_5678);
    registers.check(17'h00000);
    settle();

    // address and data apart, and responses taken late
    response_delay = 3;
    for (int order = 1; order <= 2; order++) begin
      void'(registers.submit(1'b1, 17'h00008, 32'h0000_0100 + 32'(order), 4'hF, order, 1'b1));
      registers.check(17'h00008);
      void'(registers.submit(1'b1, hist_address(1, 1, order), 32'h0000_0200 + 32'(order), 4'hF, order, 1'b1));
      registers.hist_check(1, 1, order);
    end
    settle();
    response_delay = 0;

    // address and data apart by 0 to 3 cycles in both orders, a full strobe between two partial ones
    split = '{17'h00004, 17'h00008, 17'h0000C, hist_address(2, 17, 9), hist_address(5, 62, DEVICES), drop_address(4)};
    for (int order = 1; order <= 2; order++)
      for (int lag = 0; lag < 4; lag++)
        foreach (split[i]) begin
          bit [31:0] value = $urandom;
          void'(registers.submit(1'b1, split[i], ~value, partial[(lag + i) % 5], order, 1'b1, lag));
          registers.check(split[i]);
          void'(registers.submit(1'b1, split[i], value, 4'hF, order, 1'b1, lag));
          registers.check(split[i]);
          void'(registers.submit(1'b1, split[i], ~value, partial[(lag + i + 2) % 5], order, 1'b1, lag));
          registers.check(split[i]);
        end
    settle();

    // a write and a read waiting together: the write goes first
    for (int round = 0; round < 2; round++) begin
      wait_axi_edge();
      write = registers.submit(1'b1, 17'h00004 + 17'(4 * round), 32'h0000_0345 + 32'(round), 4'hF, 0, 1'b0);
      read = registers.submit(1'b0, 17'h00004 + 17'(4 * round), 32'd0, 4'h0, 0, 1'b0);
      axi_wait(write);
      axi_wait(read);
      expect_true(outcomes[write].completed && outcomes[read].completed && outcomes[write].finished < outcomes[read].finished,
                  "write before the read waiting with it");
    end
    registers.check(17'h00004);
    settle();
  endtask

  // One line of a trial rank at a given cycle offset from the handshake of a LEAK write, read back after the
  // response. Its two counters and its mark must all follow the old LEAK or all follow the new one. The other
  // lines on the channel are clean lines of a rank whose counters are zero, which no LEAK changes, so the
  // scoreboard predicts their records and words with either value.
  task automatic leak_trial(int channel, int rank, int offset, int threshold, int old_leak, int new_leak, bit hit,
                            int hit_device, int other_device, int other_count, int handshake_lag, int response_lag);
    int             lead = 16;
    int             filler_rank = RANKS - 1;
    config_t        old_settings = '{threshold: 12'(threshold), increment: 12'h020, leak: 12'(old_leak)};
    config_t        new_settings = '{threshold: 12'(threshold), increment: 12'h020, leak: 12'(new_leak)};
    int             fields [3] = '{hit_device, other_device, DEVICES};
    int             reads [3];
    bit [2:0][31:0] seen;
    bit [2:0][31:0] old_values;
    bit [2:0][31:0] new_values;
    history_t       word;
    history_t       old_word;
    history_t       new_word;
    longint         origin;
    longint         line_at;
    longint         handshake;
    longint         response;
    int             slot;
    int             request;
    bit             is_old;
    bit             is_new;
    string          kind;
    string          outcome;
    string          text;

    // old configuration and preloaded counters
    registers.configure(threshold, 12'h020, old_leak);
    registers.hist_write(channel, rank, hit_device, 32'h0000_0050);
    registers.hist_write(channel, rank, other_device, 32'(other_count));
    registers.hist_write(channel, rank, DEVICES, 32'h0);
    settle(4);
    word = model.history[channel][rank];
    old_word = history_update(word, hit, 5'(hit_device), old_settings);
    new_word = history_update(word, hit, 5'(hit_device), new_settings);

    // lines two cycles apart from before the write to past its response
    config_overlap = 1'b1;
    wait_axi_edge();
    origin = cycle;
    line_at = origin + lead + handshake_lag + offset;
    slot = int'(line_at - origin) - 1;
    source.queue_idle(channel, slot % 2);
    for (int i = 0; i < slot / 2; i++)
      source.queue_line(channel, filler_rank, KIND_CLEAN, 0, 0);
    source.queue_line(channel, rank, hit ? KIND_SYMBOL : KIND_CLEAN, hit_device, 0);
    for (int i = int'(line_at - origin) + 1; i < lead + handshake_lag + response_lag + 12; i += 2)
      source.queue_line(channel, filler_rank, KIND_CLEAN, 0, 0);

    // LEAK write on an axi_clk edge, so that its handshake falls where the lines were placed for it
    wait_cycles(lead);
    request = registers.submit(1'b1, 17'h0000C, 32'(new_leak), 4'hF, 0, 1'b0);
    axi_wait(request);
    handshake = inflight[WRITE].handshake;
    response = outcomes[request].finished - 1;
    settle(4);
    config_overlap = 1'b0;
    if (handshake != origin + lead + handshake_lag)
      fail($sformatf("bench: LEAK write handshake at %0d, planned for %0d", handshake, origin + lead + handshake_lag));

    // read back everything that the two values can change
    hist_by_test = 1'b1;
    foreach (fields[i])
      reads[i] = registers.submit(1'b0, hist_address(channel, rank, fields[i]), 32'd0, 4'h0, 0, 1'b1);
    foreach (fields[i]) begin
      axi_wait(reads[i]);
      seen[i] = outcomes[reads[i]].data;
      old_values[i] = field_read(old_word, fields[i]);
      new_values[i] = field_read(new_word, fields[i]);
    end
    hist_by_test = 1'b0;
    is_old = (seen == old_values);
    is_new = (seen == new_values);

    // the model used the LEAK that it held when the line came in, so it takes the word that the unit chose
    model.history[channel][rank] = is_new ? new_word : old_word;

    kind = hit ? "hit" : "clean";
    outcome = is_old ? "old LEAK" : is_new ? "new LEAK" : "mixed";
    text = $sformatf("channel %0d offset %0d (LEAK 0x%03h to 0x%03h, THRESHOLD 0x%03h, %s line): counter %0d 0x%03h, counter %0d 0x%03h, mark 0x%03h",
                     channel, int'(line_at - handshake), old_leak, new_leak, threshold, kind, hit_device, seen[0],
                     other_device, seen[1], seen[2]);
    if (verbose)
      $display("leak_change: %s, %s (handshake %0d, response %0d)", text, outcome, handshake, response);
    // Only the window is free. A line whose update stage (t+6) lies before the handshake keeps the old LEAK,
    // and one that reaches the spine input register (t+4) after the response takes the new one.
    if (!is_old && !is_new)
      fail($sformatf("leak_change: %s; the old LEAK gives 0x%03h 0x%03h 0x%03h and the new one 0x%03h 0x%03h 0x%03h", text,
                     old_values[0], old_values[1], old_values[2], new_values[0], new_values[1], new_values[2]));
    else if (is_new && line_at + 6 < handshake)
      fail($sformatf("leak_change: %s, the new LEAK in an update before the write's handshake", text));
    else if (is_old && line_at + 4 > response)
      fail($sformatf("leak_change: %s, the old LEAK in an update that entered the history unit after the response", text));
  endtask

  task automatic test_leak_change();
    int     lead = 16;
    int     thresholds [4] = '{12'h000, 12'h000, 12'h400, 12'h400};
    int     old_leaks [4] = '{12'h002, 12'h32A, 12'h001, 12'h100};
    int     new_leaks [4] = '{12'h32A, 12'h002, 12'h100, 12'h001};
    int     other_counts [4] = '{12'h100, 12'h100, 12'h408, 12'h4F8};
    int     handshake_lag;
    int     response_lag;
    int     last;
    int     request;
    longint origin;

    // timing of a LEAK write submitted on an axi_clk edge, with no lines
    registers.configure(12'h000, 12'h020, 12'h001);
    settle(4);
    wait_axi_edge();
    origin = cycle;
    wait_cycles(lead);
    request = registers.submit(1'b1, 17'h0000C, 32'h0000_0001, 4'hF, 0, 1'b0);
    axi_wait(request);
    handshake_lag = int'(inflight[WRITE].handshake - origin) - lead;
    response_lag = int'(outcomes[request].finished - 1 - inflight[WRITE].handshake);
    last = (response_lag - 1 > 8) ? response_lag - 1 : 8;
    if (verbose)
      $display("leak_change: handshake %0d cycles after the request, response %0d after the handshake", handshake_lag,
               response_lag);
    settle(4);

    // raised and lowered, with and without a commit at the threshold, for a hit and a clean line
    for (int c = 0; c < CHANNELS; c++) begin
      int pair = c / 2;
      int hit_device = (3 * c + 2) % DEVICES;
      for (int offset = -8; offset <= last; offset++)
        leak_trial(c, offset + 8, offset, thresholds[pair], old_leaks[pair], new_leaks[pair], c % 2 == 0, hit_device,
                   (hit_device + 9) % DEVICES, other_counts[pair], handshake_lag, response_lag);
    end
  endtask

  // TEST PROCESSES
  // Each test runs in a process of its own, which keeps every generated coroutine to a moderate size.
  bit start;
  bit test_done;

  initial begin : workload_run
    @(posedge clk);
    wait (start);
    if (test == "workload") begin
      test_workload();
      test_done = 1'b1;
    end
  end

  initial begin : classes_run
    @(posedge clk);
    wait (start);
    if (test == "classes") begin
      test_classes();
      test_done = 1'b1;
    end
  end

  initial begin : history_run
    @(posedge clk);
    wait (start);
    if (test == "history") begin
      test_history();
      test_done = 1'b1;
    end
  end

  initial begin : forwarding_run
    @(posedge clk);
    wait (start);
    if (test == "forwarding") begin
      test_forwarding();
      test_done = 1'b1;
    end
  end

  initial begin : hist_access_run
    @(posedge clk);
    wait (start);
    if (test == "hist_access") begin
      test_hist_access();
      test_done = 1'b1;
    end
  end

  initial begin : reset_core_run
    @(posedge clk);
    wait (start);
    if (test == "reset_core") begin
      test_reset_core();
      test_done = 1'b1;
    end
  end

  initial begin : reset_axi_run
    @(posedge clk);
    wait (start);
    if (test == "reset_axi") begin
      test_reset_axi();
      test_done = 1'b1;
    end
  end

  initial begin : malformed_run
    @(posedge clk);
    wait (start);
    if (test == "malformed") begin
      test_malformed();
      test_done = 1'b1;
    end
  end

  initial begin : ring_run
    @(posedge clk);
    wait (start);
    if (test == "ring") begin
      test_ring();
      test_done = 1'b1;
    end
  end

  initial begin : registers_run
    @(posedge clk);
    wait (start);
    if (test == "registers") begin
      test_registers();
      test_done = 1'b1;
    end
  end

  initial begin : leak_change_run
    @(posedge clk);
    wait (start);
    if (test == "leak_change") begin
      test_leak_change();
      test_done = 1'b1;
    end
  end

  // MAIN
  initial begin : main
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      cw_valid[c] = 1'b0;
      cw_first[c] = 1'b0;
      cw_rank[c] = 6'd0;
      cw_data[c] = '0;
      stream_on[c] = 1'b0;
      stream_lines[c] = -1;
      stream_gap_min[c] = 0;
      stream_gap_max[c] = 0;
      stream_rank_min[c] = 0;
      stream_rank_max[c] = 0;
      last_line[c] = -1000000;
      drop_low[c] = 0;
      drop_high[c] = 0;
      lines_accepted[c] = 0;
      records_checked[c] = 0;
      window_records[c] = 0;
      window_lines[c] = 0;
      for (int r = 0; r < RANKS; r++)
        weak_device[c][r] = (7 * c + 3 * r) % DEVICES;
    end
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_rready = 1'b0;
    for (int k = 0; k < 2; k++) begin
      inflight[k].busy = 1'b0;
      inflight[k].placed = 1'b0;
      inflight[k].placed_at = 0;
      inflight[k].discarded = 1'b0;
      inflight[k].made_in_reset = 1'b0;
      inflight[k].reset_hit = 1'b0;
    end
    for (int kind = 0; kind < KINDS; kind++) begin
      mix[kind] = 1;
      outcome_count[kind] = 0;
    end
    next_request = 0;
    last_request = -1;
    requests_open = 0;
    start = 1'b0;
    test_done = 1'b0;
    errors = 0;
    first_error = "";
    ring_percent = 0;
    idle_noise = 1'b0;
    checking = 1'b0;
    axi_checking = 1'b0;
    in_core_reset = 1'b0;
    rst_n_before = 1'b0;
    axi_reset_cycles = 0;
    last_bvalid = 1'b0;
    last_bready = 1'b0;
    last_bresp = 2'b00;
    last_rvalid = 1'b0;
    last_rready = 1'b0;
    last_rresp = 2'b00;
    last_rdata = 32'd0;
    axi_middle = '0;
    response_delay = 0;
    config_overlap = 1'b0;
    hist_by_test = 1'b0;
    further_count = 0;
    drops_total = 0;
    beats_in = 0;
    beats_out = 0;
    record_latency_min = 1 << 30;
    record_latency_max = 0;
    ring_latency_min = 1 << 30;
    ring_latency_max = 0;
    window_start = 0;
    window_end = 0;
    window_beats = 0;
    core_resets = 0;
    watchdog = 30000;

    setup();
    model = new();
    source = new();
    registers = new();
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    verbose = $test$plusargs("verbose");
    case (test)
      "workload":    watchdog = 6000;
      "classes":     watchdog = 8000;
      "history":     watchdog = 14000;
      "forwarding":  watchdog = 12000;
      "hist_access": watchdog = 16000;
      "reset_core":  watchdog = 8000;
      "reset_axi":   watchdog = 8000;
      "malformed":   watchdog = 8000;
      "ring":        watchdog = 4000;
      "registers":   watchdog = 8000;
      "leak_change": watchdog = 40000;
      default: begin
        fail($sformatf("unknown test %s", test));
        finish_run();
      end
    endcase

    reset_all(8);
    wait_cycles(4);
    start = 1'b1;
    wait (test_done);
    settle();
    for (int k = 0; k < 2; k++)
      if (inflight[k].busy && !(inflight[k].discarded && inflight[k].placed))
        fail($sformatf("%s still waiting at the end", access_text(inflight[k])));
    finish_run();
  end

endmodule
