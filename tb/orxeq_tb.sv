`timescale 1ns / 1ps

module orxeq_tb;

  // PORTS
  logic        clk_obs = 1'b0;
  logic        clk_kal = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_obs_n = 1'b0;
  logic        rst_kal_n = 1'b0;
  logic        rst_apb_n = 1'b0;
  logic [11:0] obs_i = '0;
  logic [11:0] obs_q = '0;
  logic        obs_valid = 1'b0;
  logic [3:0]  obs_gain = '0;
  logic        obs_gain_change = 1'b0;
  logic [11:0] ref_i = '0;
  logic [11:0] ref_q = '0;
  logic        ref_valid = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic        scan_clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic        test_occ_sel = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [15:0] eq_i;
  wire  [15:0] eq_q;
  wire         eq_valid;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         irq;
  wire  [7:0]  scan_out;

  orxeq dut (
    .clk_obs         (clk_obs),
    .rst_obs_n       (rst_obs_n),
    .obs_i           (obs_i),
    .obs_q           (obs_q),
    .obs_valid       (obs_valid),
    .obs_gain        (obs_gain),
    .obs_gain_change (obs_gain_change),
    .ref_i           (ref_i),
    .ref_q           (ref_q),
    .ref_valid       (ref_valid),
    .eq_i            (eq_i),
    .eq_q            (eq_q),
    .eq_valid        (eq_valid),
    .clk_kal         (clk_kal),
    .pclk            (pclk),
    .rst_apb_n       (rst_apb_n),
    .rst_kal_n       (rst_kal_n),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .irq             (irq),
    .scan_clk        (scan_clk),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .test_occ_sel    (test_occ_sel),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // REGISTER MAP
  localparam bit [11:0] ADDR_ID                 = 12'h000;
  localparam bit [11:0] ADDR_CONFIG             = 12'h004;
  localparam bit [11:0] ADDR_DOMAIN_STATUS      = 12'h008;
  localparam bit [11:0] ADDR_IRQ_STATUS         = 12'h00C;
  localparam bit [11:0] ADDR_IRQ_ENABLE         = 12'h010;
  localparam bit [11:0] ADDR_OBS_CTRL           = 12'h100;
  localparam bit [11:0] ADDR_TEMP_BIN           = 12'h104;
  localparam bit [11:0] ADDR_CAPTURE_TRIGGER    = 12'h108;
  localparam bit [11:0] ADDR_CAPTURE_STATUS     = 12'h10C;
  localparam bit [11:0] ADDR_CAPTURE_COUNT      = 12'h110;
  localparam bit [11:0] ADDR_DISCARD_COUNT      = 12'h114;
  localparam bit [11:0] ADDR_TAP_STATUS         = 12'h118;
  localparam bit [11:0] ADDR_TAP_SELECT         = 12'h11C;
  localparam bit [11:0] ADDR_TAP_COMMAND        = 12'h120;
  localparam bit [11:0] ADDR_TAP_COMMAND_STATUS = 12'h124;
  localparam bit [11:0] ADDR_ENGINE_WORD_COUNT  = 12'h128;
  localparam bit [11:0] ADDR_TAP_STAGE          = 12'h140;
  localparam bit [11:0] ADDR_TAP_READBACK       = 12'h160;
  localparam bit [11:0] ADDR_KAL_CTRL           = 12'h200;
  localparam bit [11:0] ADDR_Q                  = 12'h204;
  localparam bit [11:0] ADDR_R                  = 12'h208;
  localparam bit [11:0] ADDR_P_INIT             = 12'h20C;
  localparam bit [11:0] ADDR_S_MIN              = 12'h210;
  localparam bit [11:0] ADDR_INIT_COMMAND       = 12'h214;
  localparam bit [11:0] ADDR_KAL_STATUS         = 12'h218;
  localparam bit [11:0] ADDR_UPDATE_MAX_CYCLES  = 12'h21C;
  localparam bit [11:0] ADDR_UPDATE_COUNT       = 12'h220;
  localparam bit [11:0] ADDR_NONFINITE_COUNT    = 12'h224;
  localparam bit [11:0] ADDR_BANK_COUNT         = 12'h228;
  localparam bit [11:0] ADDR_GAIN_RE            = 12'h22C;
  localparam bit [11:0] ADDR_GAIN_IM            = 12'h230;
  localparam bit [11:0] ADDR_STATE_COMMAND      = 12'h234;
  localparam bit [11:0] ADDR_STATE_READ         = 12'h240;

  localparam bit [31:0] ID_VALUE    = 32'h4F52_5851;
  localparam bit [31:0] S_MIN_RESET = 32'h3380_0000;

  localparam bit [31:0] FP_ZERO       = 32'h0000_0000;
  localparam bit [31:0] FP_ONE        = 32'h3F80_0000;
  localparam bit [31:0] FP_TWO        = 32'h4000_0000;
  localparam bit [31:0] FP_HALF       = 32'h3F00_0000;
  localparam bit [31:0] FP_MINUS_HALF = 32'hBF00_0000;
  localparam bit [31:0] FP_QUARTER    = 32'h3E80_0000;
  localparam bit [31:0] FP_NAN        = 32'h7FC0_0000;

  localparam int     LATENCY_SPEC  = 7;      // specified figure, newest tap
  localparam int     HISTORY       = 2048;   // samples kept for the filter check
  localparam int     LAG           = 600;    // cycles the filter check runs behind the pins
  localparam longint FOREVER       = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam int     MAX_TAPS      = 6;
  localparam real    RESET_MIN_NS  = 100.0;
  // Engine words come at least one update apart, and an update holds at least the five dependent FMAs of
  // the reciprocal (25 kal cycles), so a tap set from the engine stays for 20 samples or more.
  localparam int     ENGINE_SPACING = 20;
  localparam int     ENGINE_UPDATE_MIN = 25;

  // Static class methods are compiled once, where tasks would be copied into every caller.
  class register_port;
    static int        errors = 0;
    static bit        request = 1'b0;
    static bit        busy = 1'b0;
    static bit        request_write;
    static bit [11:0] request_address;
    static bit [31:0] request_data;
    static bit [31:0] result_data;
    static bit        result_error;

    static function void fail(string text);
      errors++;
      if (errors <= 60)
        $display("ERROR %0.3f ns: %s", $realtime, text);
    endfunction

    static task access(input bit write, input bit [11:0] address, input bit [31:0] data,
                       output bit [31:0] read_data, output bit error);
      if (busy)
        fail("two APB transfers at once in the bench");
      busy = 1'b1;
      request_write = write;
      request_address = address;
      request_data = data;
      request = 1'b1;
      wait (!request);
      read_data = result_data;
      error = result_error;
      busy = 1'b0;
    endtask

    static task write_register(bit [11:0] address, bit [31:0] data);
      bit [31:0] read_data;
      bit        error;
      access(1'b1, address, data, read_data, error);
      if (error)
        fail($sformatf("write of 0x%03h answered with pslverr", address));
    endtask

    static task read_register(bit [11:0] address, output bit [31:0] data);
      bit error;
      access(1'b0, address, 32'h0, data, error);
      if (error)
        fail($sformatf("read of 0x%03h answered with pslverr", address));
    endtask

    static task expect_register(bit [11:0] address, bit [31:0] expected, bit [31:0] mask, string what);
      bit [31:0] data;
      read_register(address, data);
      if ((data & mask) != (expected & mask))
        fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, address, data,
                       expected, mask));
    endtask

    static task poll_register(bit [11:0] address, bit [31:0] mask, bit [31:0] expected, int tries, string what);
      bit [31:0] data;
      for (int i = 0; i < tries; i++) begin
        read_register(address, data);
        if ((data & mask) == expected)
          return;
      end
      fail($sformatf("%s: register 0x%03h stays at 0x%08h", what, address, data));
    endtask
  endclass

  // RUN SETTINGS
  string test_name = "workload";
  int    seed = 1;
  real   obs_period = 0.941;
  real   kal_period = 1.25;
  real   apb_period = 10.0;
  int    taps = 4;
  int    latency = 0;
  int    judged = 0;                 // output samples compared
  int    unjudged = 0;               // output samples with an undefined contribution

  function automatic void fail(string text);
    register_port::fail(text);
  endfunction

  function automatic void note(string text);
    $display("NOTE %0.3f ns: %s", $realtime, text);
  endfunction

  // CLOCKS
  real obs_high;
  real obs_low;
  real obs_phase;
  real kal_phase;
  real apb_phase;

  task automatic start_clocks();
    obs_high = $floor(obs_period * 500.0 + 0.5) / 1000.0;
    obs_low = obs_period - obs_high;
    obs_phase = $urandom_range(999) * obs_period / 1000.0;
    kal_phase = $urandom_range(999) * kal_period / 1000.0;
    apb_phase = $urandom_range(999) * apb_period / 1000.0;
    fork
      begin
        #(obs_phase);
        forever begin
          #(obs_low) clk_obs = 1'b1;
          #(obs_high) clk_obs = 1'b0;
        end
      end
      begin
        #(kal_phase);
        forever begin
          #(kal_period / 2.0) clk_kal = 1'b1;
          #(kal_period / 2.0) clk_kal = 1'b0;
        end
      end
      begin
        #(apb_phase);
        forever begin
          #(apb_period / 2.0) pclk = 1'b1;
          #(apb_period / 2.0) pclk = 1'b0;
        end
      end
    join_none
  endtask

  task automatic wait_obs(int cycles);
    repeat (cycles) @(negedge clk_obs);
  endtask

  task automatic wait_kal(int cycles);
    repeat (cycles) @(negedge clk_kal);
  endtask

  task automatic wait_ns(real time_ns);
    #(time_ns);
  endtask

  // FP32 ARITHMETIC
  // Operands more than 58 bits apart only decide the rounding direction, so they enter as a sticky bit
  // three places below the larger one; everything else is summed exactly in 128 bits before the one rounding.
  typedef bit [127:0] wide_t;

  function automatic bit [31:0] fp_round_pack(bit sign, wide_t magnitude, int exponent);
    /*verilator no_inline_task*/
    int    top;
    int    quantum;
    int    shift;
    int    biased;
    wide_t mantissa;
    wide_t remainder;
    wide_t half;
    top = 127;
    while (top > 0 && !magnitude[top])
      top--;
    quantum = exponent + top - 23;
    if (quantum < -149)
      quantum = -149;
    shift = quantum - exponent;
    if (shift > 127) begin
      mantissa = '0;
    end else if (shift > 0) begin
      mantissa = magnitude >> shift;
      remainder = magnitude - (mantissa << shift);
      half = wide_t'(1) << (shift - 1);
      if (remainder > half || (remainder == half && mantissa[0]))
        mantissa = mantissa + 1;
    end else begin
      mantissa = magnitude << (-shift);
    end
    if (mantissa == (wide_t'(1) << 24)) begin
      mantissa = mantissa >> 1;
      quantum++;
    end
    if (mantissa < (wide_t'(1) << 23))
      return {sign, 31'b0};
    biased = quantum + 150;
    if (biased >= 255)
      return {sign, 8'hFF, 23'b0};
    return {sign, biased[7:0], mantissa[22:0]};
  endfunction

  // kind: 0 zero, 1 normal, 2 infinity, 3 NaN
  function automatic int fp_kind(bit [31:0] x);
    if (x[30:23] == 8'hFF)
      return (x[22:0] != 0) ? 3 : 2;
    if (x[30:23] == 8'h00)
      return 0;
    return 1;
  endfunction

  function automatic bit fp_finite(bit [31:0] x);
    return x[30:23] != 8'hFF;
  endfunction

  function automatic bit [31:0] fp_fma(bit [31:0] a, bit [31:0] b, bit [31:0] c);
    /*verilator no_inline_task*/
    int     kind_a;
    int     kind_b;
    int     kind_c;
    bit     product_sign;
    int     product_exponent;
    int     exponent_c;
    int     exponent;
    longint product_bits;
    wide_t  product;
    wide_t  addend;
    kind_a = fp_kind(a);
    kind_b = fp_kind(b);
    kind_c = fp_kind(c);
    if (kind_a == 3 || kind_b == 3 || kind_c == 3)
      return FP_NAN;
    product_sign = a[31] ^ b[31];

    // special operands
    if (kind_a == 2 || kind_b == 2) begin
      if (kind_a == 0 || kind_b == 0)
        return FP_NAN;
      if (kind_c == 2 && c[31] != product_sign)
        return FP_NAN;
      return {product_sign, 8'hFF, 23'b0};
    end
    if (kind_c == 2)
      return c;
    if (kind_a == 0 || kind_b == 0) begin
      if (kind_c == 0)
        return {product_sign & c[31], 31'b0};
      return c;
    end

    // exact sum
    product_bits = longint'({1'b1, a[22:0]}) * longint'({1'b1, b[22:0]});
    product = wide_t'(product_bits);
    product_exponent = int'(a[30:23]) - 150 + int'(b[30:23]) - 150;
    if (kind_c == 0)
      return fp_round_pack(product_sign, product, product_exponent);
    exponent_c = int'(c[30:23]) - 150;
    addend = wide_t'({1'b1, c[22:0]});
    if (product_exponent - exponent_c > 58) begin
      product = product << 3;
      addend = wide_t'(1);
      exponent = product_exponent - 3;
    end else if (exponent_c - product_exponent > 58) begin
      addend = addend << 3;
      product = wide_t'(1);
      exponent = exponent_c - 3;
    end else begin
      exponent = (product_exponent < exponent_c) ? product_exponent : exponent_c;
      product = product << (product_exponent - exponent);
      addend = addend << (exponent_c - exponent);
    end
    if (product_sign == c[31])
      return fp_round_pack(product_sign, product + addend, exponent);
    if (product > addend)
      return fp_round_pack(product_sign, product - addend, exponent);
    if (addend > product)
      return fp_round_pack(c[31], addend - product, exponent);
    return FP_ZERO;
  endfunction

  function automatic bit [31:0] fp_from_int(longint number, int exponent);
    /*verilator no_inline_task*/
    if (number == 0)
      return FP_ZERO;
    if (number < 0)
      return fp_round_pack(1'b1, wide_t'(-number), exponent);
    return fp_round_pack(1'b0, wide_t'(number), exponent);
  endfunction

  function automatic bit [31:0] fp_seed(bit [31:0] x);
    /*verilator no_inline_task*/
    int kind;
    int unbiased;
    int index;
    int denominator;
    int numerator;
    int step;
    int result_exponent;
    kind = fp_kind(x);
    if (kind == 3)
      return FP_NAN;
    if (kind == 0)
      return {x[31], 8'hFF, 23'b0};
    if (kind == 2)
      return {x[31], 31'b0};
    unbiased = int'(x[30:23]) - 127;
    index = int'(x[22:16]);
    denominator = 257 + 2 * index;
    numerator = 131072 - 256 * denominator;
    step = (2 * numerator + denominator) / (2 * denominator);
    result_exponent = -unbiased - 1;
    if (result_exponent < -126)
      return {x[31], 31'b0};
    return {x[31], 8'(result_exponent + 127), 8'(step), 15'b0};
  endfunction

  // the five values of the reciprocal, seed first
  bit [31:0] recip_values [5];

  function automatic bit [31:0] fp_recip(bit [31:0] x);
    recip_values[0] = fp_seed(x);
    recip_values[1] = fp_fma(x ^ 32'h8000_0000, recip_values[0], FP_TWO);
    recip_values[2] = fp_fma(recip_values[0], recip_values[1], FP_ZERO);
    recip_values[3] = fp_fma(x ^ 32'h8000_0000, recip_values[2], FP_TWO);
    recip_values[4] = fp_fma(recip_values[2], recip_values[3], FP_ZERO);
    return recip_values[4];
  endfunction

  function automatic bit fp_less(bit [31:0] a, bit [31:0] b);
    /*verilator no_inline_task*/
    bit [31:0] key_a;
    bit [31:0] key_b;
    if (fp_kind(a) == 3 || fp_kind(b) == 3)
      return 1'b0;
    if (fp_kind(a) == 0)
      a = 32'h0;
    if (fp_kind(b) == 0)
      b = 32'h0;
    key_a = a[31] ? ~a : (a | 32'h8000_0000);
    key_b = b[31] ? ~b : (b | 32'h8000_0000);
    return key_a < key_b;
  endfunction

  function automatic bit [11:0] fp_to_fixed(bit [31:0] x);
    /*verilator no_inline_task*/
    int     kind;
    int     shift;
    longint magnitude;
    longint whole;
    longint remainder;
    longint half;
    longint result;
    kind = fp_kind(x);
    if (kind == 3)
      return 12'd0;
    if (kind == 2)
      return x[31] ? 12'h800 : 12'h7FF;
    if (kind == 0)
      return 12'd0;
    magnitude = longint'({1'b1, x[22:0]});
    shift = int'(x[30:23]) - 150 + 10;
    if (shift >= 0) begin
      whole = (shift > 20) ? 64'd4096 : (magnitude << shift);
    end else if (shift < -40) begin
      whole = 0;
    end else begin
      whole = magnitude >> (-shift);
      remainder = magnitude - (whole << (-shift));
      half = longint'(1) << (-shift - 1);
      if (remainder > half || (remainder == half && whole[0]))
        whole++;
    end
    result = x[31] ? -whole : whole;
    if (result > 2047)
      result = 2047;
    if (result < -2048)
      result = -2048;
    return result[11:0];
  endfunction

  // KALMAN ENGINE MODEL
  // Written from the engine's arithmetic rules; its end of bank values are held to the reference model's files.
  bit [47:0]  case_pairs [$];          // {ref_q, ref_i, obs_q, obs_i}
  bit [31:0]  case_settings [6];
  bit [31:0]  case_states [$];
  bit [31:0]  case_results [$];
  bit [143:0] case_taps [$];

  bit [287:0] step_state [$];          // state after each stored update, start state first
  bit [143:0] step_direct [$];
  bit [143:0] step_conj [$];
  int         bank_updates;
  int         bank_nonfinite;
  bit [31:0]  bank_gain_re;
  bit [31:0]  bank_gain_im;
  bit [287:0] bank_final;

  function automatic bit [31:0] state_word(bit [287:0] state, int index);
    return state[32 * index +: 32];
  endfunction

  function automatic bit [31:0] sample_value(bit [11:0] number);
    return fp_from_int(longint'($signed(number)), -11);
  endfunction

  function automatic void form_taps(bit [287:0] state, output bit [143:0] direct, output bit [143:0] conj);
    bit [31:0] hg;
    bit [31:0] gr;
    bit [31:0] ph;
    bit [31:0] tq;
    int        center;
    hg = fp_fma(state_word(state, 0), FP_MINUS_HALF, FP_ONE);
    gr = fp_fma(state_word(state, 0), FP_HALF, FP_ZERO);
    ph = fp_fma(state_word(state, 1), FP_HALF, FP_ZERO);
    tq = fp_fma(state_word(state, 2), FP_QUARTER, FP_ZERO);
    center = (taps - 1) / 2;
    direct = '0;
    conj = '0;
    direct[24 * center +: 24] = {fp_to_fixed(ph), fp_to_fixed(hg)};
    direct[24 * (center - 1) +: 24] = {12'd0, fp_to_fixed(tq ^ 32'h8000_0000)};
    direct[24 * (center + 1) +: 24] = {12'd0, fp_to_fixed(tq)};
    conj[24 * center +: 24] = {fp_to_fixed(ph), fp_to_fixed(gr)};
    conj[24 * (center - 1) +: 24] = {12'd0, fp_to_fixed(tq)};
    conj[24 * (center + 1) +: 24] = {12'd0, fp_to_fixed(tq ^ 32'h8000_0000)};
  endfunction

  function automatic void model_bank_body(bit [287:0] start, int first, bit [31:0] q, bit [31:0] r,
                                          bit [31:0] s_min);
    longint    sums [5];
    bit [31:0] f [5];
    bit [31:0] t1;
    bit [31:0] det;
    bit [31:0] rdet;
    bit [31:0] t2;
    bit [31:0] nr;
    bit [31:0] t3;
    bit [31:0] ni;
    bit [31:0] a_r;
    bit [31:0] a_i;
    bit        finite;
    bit [31:0] scaled_i [256];
    bit [31:0] scaled_q [256];
    bit        scaled_ok [256];
    bit [287:0] state;
    bit [31:0] th [3];
    bit [31:0] p [3][3];
    bit [31:0] h [3];
    bit [31:0] u [3];
    bit [31:0] k [3];
    bit [31:0] z;
    bit [31:0] e;
    bit [31:0] s;
    bit [31:0] sr;
    bit [31:0] older;
    bit [31:0] difference;
    bit [31:0] cross_term;
    bit [31:0] new_th [3];
    bit [31:0] new_p [3][3];
    bit [143:0] direct;
    bit [143:0] conj;

    step_state.delete();
    step_direct.delete();
    step_conj.delete();
    step_state.push_back(start);
    bank_updates = 0;
    bank_nonfinite = 0;
    bank_final = start;

    // measurement sums
    foreach (sums[i])
      sums[i] = 0;
    for (int n = 0; n < 256; n++) begin
      bit [47:0] pair = case_pairs[first + n];
      longint yi = longint'($signed(pair[11:0]));
      longint xi = longint'($signed(pair[35:24]));
      longint xq = longint'($signed(pair[47:36]));
      sums[0] += xi * xi;
      sums[1] += xq * xq;
      sums[2] += xi * xq;
      sums[3] += yi * xi;
      sums[4] += yi * xq;
    end
    foreach (f[i])
      f[i] = fp_from_int(sums[i], 0);

    // gain estimate
    finite = 1'b1;
    t1 = fp_fma(f[2], f[2], FP_ZERO);
    det = fp_fma(f[0], f[1], t1 ^ 32'h8000_0000);
    rdet = fp_recip(det);
    foreach (recip_values[i])
      finite &= fp_finite(recip_values[i]);
    t2 = fp_fma(f[2], f[4], FP_ZERO);
    nr = fp_fma(f[3], f[1], t2 ^ 32'h8000_0000);
    t3 = fp_fma(f[0], f[4], FP_ZERO);
    ni = fp_fma(f[2], f[3], t3 ^ 32'h8000_0000);
    a_r = fp_fma(nr, rdet, FP_ZERO);
    a_i = fp_fma(ni, rdet, FP_ZERO);
    finite &= fp_finite(t1) & fp_finite(det) & fp_finite(t2) & fp_finite(nr) & fp_finite(t3) & fp_finite(ni)
              & fp_finite(a_r) & fp_finite(a_i);
    bank_gain_re = a_r;
    bank_gain_im = a_i;
    if (!finite) begin
      bank_nonfinite = 254;
      return;
    end

    // scaled reference
    for (int n = 0; n < 256; n++) begin
      bit [47:0] pair = case_pairs[first + n];
      bit [31:0] xi = sample_value(pair[35:24]);
      bit [31:0] xq = sample_value(pair[47:36]);
      bit [31:0] cross_i = fp_fma(a_i, xq, FP_ZERO);
      bit [31:0] cross_q;
      scaled_i[n] = fp_fma(a_r, xi, cross_i ^ 32'h8000_0000);
      cross_q = fp_fma(a_i, xi, FP_ZERO);
      scaled_q[n] = fp_fma(a_r, xq, cross_q);
      scaled_ok[n] = fp_finite(cross_i) & fp_finite(scaled_i[n]) & fp_finite(cross_q) & fp_finite(scaled_q[n]);
    end

    // updates
    state = start;
    for (int n = 1; n < 255; n++) begin
      for (int i = 0; i < 3; i++)
        th[i] = state_word(state, i);
      p[0][0] = state_word(state, 3);
      p[0][1] = state_word(state, 4);
      p[0][2] = state_word(state, 5);
      p[1][1] = state_word(state, 6);
      p[1][2] = state_word(state, 7);
      p[2][2] = state_word(state, 8);
      p[1][0] = p[0][1];
      p[2][0] = p[0][2];
      p[2][1] = p[1][2];
      finite = scaled_ok[n - 1] & scaled_ok[n] & scaled_ok[n + 1];

      older = fp_fma(scaled_q[n - 1], FP_MINUS_HALF, FP_ZERO);
      difference = fp_fma(scaled_q[n + 1], FP_HALF, older);
      z = fp_fma(sample_value(case_pairs[first + n][23:12]), FP_ONE, scaled_q[n] ^ 32'h8000_0000);
      h[0] = scaled_q[n];
      h[1] = scaled_i[n] ^ 32'h8000_0000;
      h[2] = difference;
      finite &= fp_finite(older) & fp_finite(difference) & fp_finite(z);

      for (int i = 0; i < 3; i++) begin
        p[i][i] = fp_fma(q, FP_ONE, p[i][i]);
        finite &= fp_finite(p[i][i]);
      end
      for (int i = 0; i < 3; i++) begin
        u[i] = FP_ZERO;
        for (int j = 0; j < 3; j++) begin
          u[i] = fp_fma(p[i][j], h[j], u[i]);
          finite &= fp_finite(u[i]);
        end
      end
      e = z;
      for (int i = 0; i < 3; i++) begin
        e = fp_fma(h[i] ^ 32'h8000_0000, th[i], e);
        finite &= fp_finite(e);
      end
      s = r;
      for (int i = 0; i < 3; i++) begin
        s = fp_fma(h[i], u[i], s);
        finite &= fp_finite(s);
      end
      // a negative S or new diagonal of P means P is no longer positive definite
      finite &= !fp_less(s, FP_ZERO);
      if (fp_kind(s) != 3 && fp_less(s, s_min))
        s = s_min;
      finite &= fp_finite(s);
      sr = fp_recip(s);
      foreach (recip_values[i])
        finite &= fp_finite(recip_values[i]);
      for (int i = 0; i < 3; i++) begin
        k[i] = fp_fma(u[i], sr, FP_ZERO);
        finite &= fp_finite(k[i]);
      end
      for (int i = 0; i < 3; i++) begin
        new_th[i] = fp_fma(k[i], e, th[i]);
        finite &= fp_finite(new_th[i]);
      end
      for (int i = 0; i < 3; i++)
        for (int j = i; j < 3; j++) begin
          new_p[i][j] = fp_fma(k[i] ^ 32'h8000_0000, u[j], p[i][j]);
          finite &= fp_finite(new_p[i][j]);
        end
      for (int i = 0; i < 3; i++)
        finite &= !fp_less(new_p[i][i], FP_ZERO);

      if (finite) begin
        state = {new_p[2][2], new_p[1][2], new_p[1][1], new_p[0][2], new_p[0][1], new_p[0][0],
                 new_th[2], new_th[1], new_th[0]};
        bank_updates++;
        step_state.push_back(state);
        form_taps(state, direct, conj);
        step_direct.push_back(direct);
        step_conj.push_back(conj);
      end else begin
        bank_nonfinite++;
      end
    end
    bank_final = state;
  endfunction

  // one place evaluates the model, whichever run asks
  bit         model_request = 1'b0;
  bit [287:0] model_start;
  int         model_first;
  bit [31:0]  model_settings [3];

  task automatic model_bank(bit [287:0] start, int first, bit [31:0] q, bit [31:0] r, bit [31:0] s_min);
    model_start = start;
    model_first = first;
    model_settings[0] = q;
    model_settings[1] = r;
    model_settings[2] = s_min;
    model_request = 1'b1;
    wait (!model_request);
  endtask

  always @(posedge model_request) begin
    model_bank_body(model_start, model_first, model_settings[0], model_settings[1], model_settings[2]);
    model_request = 1'b0;
  end

  // CASE FILES
  bit [47:0]  file_pairs [0:1023];
  bit [31:0]  file_words [0:63];
  bit [143:0] file_taps [0:7];
  bit [24:0]  fir_input [0:2047];
  bit [32:0]  fir_expected [0:2047];
  int         fir_lines;

  function automatic int count_lines(string path, int digits);
    int    handle;
    int    lines;
    string text;
    handle = $fopen(path, "r");
    if (handle == 0)
      return -1;
    lines = 0;
    while (!$feof(handle)) begin
      text = "";
      void'($fgets(text, handle));
      if (text.len() > 0 && text[text.len() - 1] == "\n")
        text = text.substr(0, text.len() - 2);
      if (text.len() == digits)
        lines++;
      else if (text.len() > 0)
        lines = -1000000;
    end
    $fclose(handle);
    return lines;
  endfunction

  task automatic load_kalman_case(string name);
    int banks;
    int lines;
    string path;
    case_pairs.delete();
    case_states.delete();
    case_results.delete();
    case_taps.delete();

    path = {"tests/cases/", name, "_settings.hex"};
    if (count_lines(path, 8) != 6) begin
      fail($sformatf("case file %s missing, malformed or not for TAPS = %0d", path, taps));
      return;
    end
    foreach (file_words[i])
      file_words[i] = '0;
    $readmemh(path, file_words, 0, 5);
    for (int i = 0; i < 6; i++)
      case_settings[i] = file_words[i];
    banks = case_settings[5];

    path = {"tests/cases/", name, "_pairs.hex"};
    lines = count_lines(path, 12);
    if (lines != 256 * banks || banks > 4) begin
      fail($sformatf("case file %s holds %0d lines for %0d banks", path, lines, banks));
      return;
    end
    $readmemh(path, file_pairs, 0, lines - 1);
    for (int i = 0; i < lines; i++)
      case_pairs.push_back(file_pairs[i]);

    path = {"tests/cases/", name, "_state.hex"};
    lines = count_lines(path, 8);
    if (lines != 9 * (banks + 1)) begin
      fail($sformatf("case file %s holds %0d lines", path, lines));
      return;
    end
    $readmemh(path, file_words, 0, lines - 1);
    for (int i = 0; i < lines; i++)
      case_states.push_back(file_words[i]);

    path = {"tests/cases/", name, "_result.hex"};
    lines = count_lines(path, 8);
    if (lines != 4 * banks) begin
      fail($sformatf("case file %s holds %0d lines", path, lines));
      return;
    end
    $readmemh(path, file_words, 0, lines - 1);
    for (int i = 0; i < lines; i++)
      case_results.push_back(file_words[i]);

    path = {"tests/cases/", name, "_taps.hex"};
    lines = count_lines(path, 6 * taps);
    if (lines != 2 * banks) begin
      fail($sformatf("case file %s holds %0d lines", path, lines));
      return;
    end
    $readmemh(path, file_taps, 0, lines - 1);
    for (int i = 0; i < lines; i++)
      case_taps.push_back(file_taps[i]);
  endtask

  function automatic bit [287:0] case_state(int bank);
    bit [287:0] state;
    for (int i = 0; i < 9; i++)
      state[32 * i +: 32] = case_states[9 * bank + i];
    return state;
  endfunction

  task automatic load_fir_case(string name, output bit [143:0] direct, output bit [143:0] conj);
    string path;
    direct = '0;
    conj = '0;
    path = {"tests/cases/", name, "_taps.hex"};
    if (count_lines(path, 6 * taps) != 2) begin
      fail($sformatf("case file %s missing, malformed or not for TAPS = %0d", path, taps));
      fir_lines = 0;
      return;
    end
    $readmemh(path, file_taps, 0, 1);
    direct = file_taps[0];
    conj = file_taps[1];
    path = {"tests/cases/", name, "_input.hex"};
    fir_lines = count_lines(path, 7);
    if (fir_lines <= 0 || fir_lines > 2048 || count_lines({"tests/cases/", name, "_expected.hex"}, 9) != fir_lines)
    begin
      fail($sformatf("case %s: input and expected files disagree", name));
      fir_lines = 0;
      return;
    end
    $readmemh(path, fir_input, 0, fir_lines - 1);
    $readmemh({"tests/cases/", name, "_expected.hex"}, fir_expected, 0, fir_lines - 1);
  endtask

  // TAP SETS AND EPOCHS
  // A tap set is one pair of words; an epoch is a set that may come into force for a stretch of samples.
  // Each sample of the filter belongs to one epoch, epochs never go back, and the check follows every order
  // of epochs that the pins allow, dropping the ones that the outputs contradict.
  localparam int SET_KNOWN   = 0;
  localparam int SET_NONE    = 1;             // no set yet since reset, eq_valid low
  localparam int SET_UNKNOWN = 2;             // a set is in force but its words are not known

  bit [143:0] set_direct [$];
  bit [143:0] set_conj [$];
  int         set_kind [$];

  int         epoch_set [$];
  longint     epoch_start [$];                // earliest sample
  longint     epoch_deadline [$];             // in force from this sample on at the latest
  longint     epoch_latest [$];               // last sample that may enter it
  bit         epoch_skip [$];                 // may be passed over

  bit [143:0] sram_direct [64];
  bit [143:0] sram_conj [64];
  bit         sram_known [64];

  int         set_index_of [bit [289:0]];

  function automatic int add_set(bit [143:0] direct, bit [143:0] conj, int kind);
    bit [289:0] key = {kind[1:0], direct, conj};
    if (set_index_of.exists(key))
      return set_index_of[key];
    set_direct.push_back(direct);
    set_conj.push_back(conj);
    set_kind.push_back(kind);
    set_index_of[key] = set_kind.size() - 1;
    return set_kind.size() - 1;
  endfunction

  function automatic int context_set(int context_index);
    if (!sram_known[context_index])
      return add_set('0, '0, SET_UNKNOWN);
    return add_set(sram_direct[context_index], sram_conj[context_index], SET_KNOWN);
  endfunction

  function automatic int add_epoch(int set_index, longint start, longint deadline, longint latest, bit skip);
    epoch_set.push_back(set_index);
    epoch_start.push_back(start);
    epoch_deadline.push_back(deadline);
    epoch_latest.push_back(latest);
    epoch_skip.push_back(skip);
    if (epoch_set.size() > 65000)
      fail("too many tap set epochs");
    return epoch_set.size() - 1;
  endfunction

  // SAMPLE HISTORY
  longint           obs_cycle = 0;
  bit               in_valid [HISTORY];
  bit signed [11:0] in_i [HISTORY];
  bit signed [11:0] in_q [HISTORY];
  bit               in_unsure [HISTORY];  // taken or ignored around a reset edge
  bit               out_valid [HISTORY];
  bit signed [15:0] out_i [HISTORY];
  bit signed [15:0] out_q [HISTORY];

  longint obs_reset_fall [$];
  longint obs_reset_rise [$];
  int     obs_reset_epoch [$];
  longint ignore_until = 0;
  longint unsure_from = FOREVER;
  longint unsure_until = 0;
  bit     obs_reset_seen = 1'b0;

  // FILTER CHECK
  bit         tracker_on = 1'b0;
  longint     track_next = 0;
  bit [111:0] hypotheses [$];          // epochs of the last samples, newest low, and the age of the newest
  int         tracker_errors = 0;
  int         saturated = 0;
  bit         watch_saturation = 1'b0;

  function automatic void filter_eval(bit [95:0] window, longint n, output bit known,
                                      output bit signed [15:0] result_i, output bit signed [15:0] result_q);
    longint acc_i;
    longint acc_q;
    longint sum;
    known = 1'b1;
    acc_i = 0;
    acc_q = 0;
    for (int k = 0; k < taps; k++) begin
      int     slot = int'((n - k) % HISTORY);
      int     set_index = epoch_set[window[16 * k +: 16]];
      longint xi;
      longint xq;
      longint hr;
      longint hi;
      longint gr;
      longint gi;
      if (!in_valid[slot])
        continue;
      if (in_unsure[slot] || set_kind[set_index] != SET_KNOWN) begin
        known = 1'b0;
        continue;
      end
      xi = longint'(in_i[slot]);
      xq = longint'(in_q[slot]);
      hr = longint'($signed(set_direct[set_index][24 * k +: 12]));
      hi = longint'($signed(set_direct[set_index][24 * k + 12 +: 12]));
      gr = longint'($signed(set_conj[set_index][24 * k +: 12]));
      gi = longint'($signed(set_conj[set_index][24 * k + 12 +: 12]));
      acc_i += hr * xi - hi * xq + gr * xi + gi * xq;
      acc_q += hr * xq + hi * xi + gi * xi - gr * xq;
    end
    sum = (acc_i + 64) >>> 7;
    result_i = (sum > 32767) ? 16'sd32767 : (sum < -32768) ? -16'sd32768 : 16'(sum);
    sum = (acc_q + 64) >>> 7;
    result_q = (sum > 32767) ? 16'sd32767 : (sum < -32768) ? -16'sd32768 : 16'(sum);
  endfunction

  // equal orders of epochs merge, keeping the oldest age
  function automatic void keep_window(ref bit [15:0] survivors [bit [95:0]], input bit [111:0] window);
    if (!survivors.exists(window[95:0]) || survivors[window[95:0]] < window[111:96])
      survivors[window[95:0]] = window[111:96];
  endfunction

  function automatic void track_sample(longint n);
    longint           t = n + latency;
    int               slot_t = int'(t % HISTORY);
    int               slot_n = int'(n % HISTORY);
    bit               forced;
    int               forced_epoch;
    bit               judge_data;
    bit [15:0]        survivors [bit [95:0]];
    int               floor_epoch;
    int               lowest;
    bit [111:0]       first_window;
    bit               first_known;
    bit signed [15:0] first_i;
    bit signed [15:0] first_q;
    bit               first_valid;
    bit               seen_first;

    // reset edges
    forced = 1'b0;
    forced_epoch = 0;
    judge_data = 1'b1;
    foreach (obs_reset_fall[r]) begin
      if (n < obs_reset_fall[r] && t >= obs_reset_fall[r]) begin
        forced = 1'b1;
        forced_epoch = obs_reset_epoch[r];
      end
      if (t >= obs_reset_fall[r] && t <= obs_reset_rise[r] + latency + taps + 16)
        judge_data = 1'b0;
    end

    lowest = 65535;
    foreach (hypotheses[h])
      if (int'(hypotheses[h][15:0]) < lowest)
        lowest = int'(hypotheses[h][15:0]);
    floor_epoch = 0;
    for (int e = lowest; e < epoch_set.size(); e++)
      if (epoch_deadline[e] <= n)
        floor_epoch = e;

    seen_first = 1'b0;
    first_window = {16'd0, hypotheses[0][79:0], hypotheses[0][15:0]};
    first_known = 1'b0;
    first_i = 0;
    first_q = 0;
    first_valid = 1'b0;
    foreach (hypotheses[h]) begin
      bit [111:0] window = hypotheses[h];
      int         current = int'(window[15:0]);
      int         age = int'(window[111:96]);
      if (forced) begin
        keep_window(survivors, {16'd0, window[79:0], 16'(forced_epoch)});
        continue;
      end
      for (int e = current; e < epoch_set.size(); e++) begin
        bit               allowed;
        bit [111:0]       candidate;
        bit               known;
        bit signed [15:0] expect_i;
        bit signed [15:0] expect_q;
        bit               expect_valid;
        bit               match;
        if (e > current && epoch_start[e] > n) begin
          if (epoch_skip[e])
            continue;
          break;
        end
        allowed = (e >= floor_epoch) && (e == current || epoch_latest[e] >= n);
        if (e > current && epoch_skip[e] && epoch_skip[current] && age < ENGINE_SPACING)
          allowed = 1'b0;
        if (allowed) begin
          candidate = {(e == current) ? 16'((age < 65535) ? age + 1 : age) : 16'd0, window[79:0], 16'(e)};
          filter_eval(candidate[95:0], n, known, expect_i, expect_q);
          expect_valid = in_valid[slot_n] && set_kind[epoch_set[e]] != SET_NONE;
          match = 1'b1;
          if (!in_unsure[slot_n] && out_valid[slot_t] != expect_valid)
            match = 1'b0;
          if (judge_data && known && (out_i[slot_t] != expect_i || out_q[slot_t] != expect_q))
            match = 1'b0;
          if (!seen_first) begin
            seen_first = 1'b1;
            first_window = candidate;
            first_known = known;
            first_i = expect_i;
            first_q = expect_q;
            first_valid = expect_valid;
          end
          if (match)
            keep_window(survivors, candidate);
        end
        if (e > current && !epoch_skip[e])
          break;
      end
    end

    if (survivors.size() == 0) begin
      tracker_errors++;
      fail($sformatf("filter output at cycle %0d (sample %0d): valid %0d i %0d q %0d, expected valid %0d i %0d q %0d%s (epoch %0d of %0d from sample %0d, due %0d, set %0d; last flag %0d)",
                     t, n, out_valid[slot_t], out_i[slot_t], out_q[slot_t], first_valid, first_i, first_q,
                     first_known ? "" : " with undefined terms", first_window[15:0], epoch_set.size(),
                     epoch_start[first_window[15:0]], epoch_deadline[first_window[15:0]],
                     epoch_set[first_window[15:0]], last_flag_cycle));
      // carry on from the most likely order, so one fault is reported once
      keep_window(survivors, first_window);
    end

    hypotheses.delete();
    foreach (survivors[w])
      hypotheses.push_back({survivors[w], w});
    if (hypotheses.size() > 400) begin
      fail("filter check: tap set order undetermined after 400 alternatives");
      while (hypotheses.size() > 100)
        void'(hypotheses.pop_back());
    end

    // statistics
    if (!forced && judge_data && !in_unsure[slot_n]) begin
      bit known;
      bit signed [15:0] value_i;
      bit signed [15:0] value_q;
      filter_eval(hypotheses[0][95:0], n, known, value_i, value_q);
      if (known)
        judged++;
      else
        unjudged++;
      if (watch_saturation && out_valid[slot_t]
          && (out_i[slot_t] == 16'sd32767 || out_i[slot_t] == -16'sd32768
              || out_q[slot_t] == 16'sd32767 || out_q[slot_t] == -16'sd32768))
        saturated++;
    end
  endfunction

  // start from the epoch now in force, with the samples ahead of it taken as part of it
  task automatic tracker_start(longint first);
    int e = epoch_set.size() - 1;
    bit [111:0] window;
    window = '0;
    for (int k = 0; k < MAX_TAPS; k++)
      window[16 * k +: 16] = 16'(e);
    hypotheses.delete();
    hypotheses.push_back(window);
    track_next = first;
    tracker_on = 1'b1;
  endtask

  task automatic tracker_drain();
    wait_obs(LAG + latency + 8);
  endtask

  // PIN TRAFFIC
  int          valid_rate = 0;              // percent of cycles with obs_valid
  int          ref_rate = 0;                // percent of cycles with ref_valid outside captures
  int          amplitude = 2047;
  bit          ref_zero = 1'b0;             // reference samples of zero outside captures
  bit [3:0]    pin_gain = 4'd0;
  longint      gain_at [$];
  bit [3:0]    gain_value [$];
  longint      flag_at [$];
  bit [50:0]   pair_queue [$];              // [50] flag, [49] drop ref_valid, [48] drop obs_valid, pair
  bit [24:0]   line_queue [$];              // {obs_valid, obs_q, obs_i}
  longint      line_first_cycle = 0;
  int          line_count = 0;
  bit          line_check = 1'b0;
  longint      pairs_done_cycle = 0;
  real         pairs_done_time = 0.0;
  longint      probe_cycle = -1;
  longint      probe_seen = -1;
  int          probe_count = 0;
  bit          rate_on = 1'b0;
  longint      rate_count = 0;
  real         rate_start_time = 0.0;
  real         rate_last_time = 0.0;
  longint      quiet_from = FOREVER;
  bit          pins_held = 1'b0;

  // TAP MANAGER STATE AS SEEN FROM THE PINS
  int     bin_now = 0;                     // TEMP_BIN
  int     gain_now = 0;                    // gain of the active context
  int     active_context = 0;
  bit     pending = 1'b0;
  int     pending_gain = 0;
  int     pending_bin = 0;
  longint announce_cycle = 0;
  bit     bin_held = 1'b0;
  bit     auto_epochs = 1'b1;
  int     late_flags = 0;
  bit     engine_chain = 1'b0;           // the active context takes engine words of the modelled bank
  int     chain_base = -1;                // set in the SRAM ahead of those words
  longint last_flag_cycle = -1;
  int     last_flag_epoch = 0;

  function automatic void on_announce(int gain, longint cycle);
    if (gain == pin_gain)
      return;
    pending = 1'b1;
    pending_gain = gain;
    pending_bin = bin_now;
    announce_cycle = cycle;
  endfunction

  function automatic void on_flag(longint cycle);
    longint deadline;
    last_flag_cycle = cycle;
    if (!pending)
      return;
    pending = 1'b0;
    gain_now = pending_gain;
    active_context = pending_bin * 16 + pending_gain;
    if (!auto_epochs)
      return;
    if (cycle - announce_cycle >= 32) begin
      deadline = cycle;
    end else begin
      if (cycle - announce_cycle < 12)
        late_flags++;
      deadline = announce_cycle + 24;
      if (deadline < cycle)
        deadline = cycle;
    end
    last_flag_epoch = add_epoch(context_set(active_context), cycle, deadline, FOREVER, 1'b0);
    if (bin_held) begin
      bin_held = 1'b0;
      active_context = bin_now * 16 + gain_now;
      void'(add_epoch(context_set(active_context), cycle + 1, deadline + 48, FOREVER, 1'b0));
    end
  endfunction

  function automatic void on_obs_reset_fall(longint cycle);
    obs_reset_fall.push_back(cycle);
    obs_reset_rise.push_back(FOREVER);
    obs_reset_epoch.push_back(add_epoch(add_set('0, '0, SET_NONE), cycle, cycle, FOREVER, 1'b0));
    for (longint c = cycle - 1; c <= cycle; c++)
      in_unsure[int'(c % HISTORY)] = 1'b1;
    unsure_from = cycle;
    unsure_until = cycle + 2;
    ignore_until = FOREVER;
    pending = 1'b0;
    bin_held = 1'b0;
    bin_now = 0;
  endfunction

  function automatic void on_obs_reset_rise(longint cycle);
    obs_reset_rise[obs_reset_rise.size() - 1] = cycle;
    ignore_until = cycle;
    unsure_from = cycle + 1;
    unsure_until = cycle + 7;
    gain_now = pin_gain;
    active_context = pin_gain;
    if (engine_chain) begin
      // the reload finds whichever engine word was written last
      int previous = -1;
      bit first = 1'b1;
      if (chain_base >= 0) begin
        void'(add_epoch(chain_base, cycle + 2, cycle + 48, FOREVER, 1'b1));
        previous = chain_base;
        first = 1'b0;
      end
      for (int i = 0; i < step_direct.size(); i++) begin
        int set_index = add_set(step_direct[i], step_conj[i], SET_KNOWN);
        if (set_index == previous)
          continue;
        previous = set_index;
        void'(add_epoch(set_index, cycle + 2, first ? cycle + 48 : FOREVER, FOREVER, 1'b1));
        first = 1'b0;
      end
    end else begin
      void'(add_epoch(context_set(active_context), cycle + 2, cycle + 48, FOREVER, 1'b0));
    end
  endfunction

  // OBSERVATION CLOCK PROCESS
  // Pins are driven and sampled at the falling edge, half a cycle from the edge that registers them.
  always @(negedge clk_obs) begin
    int        slot;
    longint    c;
    bit        reset_window;
    bit [32:0] expected_line;
    bit [24:0] line;
    bit [50:0] pair;
    obs_cycle = obs_cycle + 1;
    c = obs_cycle;
    slot = int'(c % HISTORY);

    // outputs
    out_valid[slot] = eq_valid;
    out_i[slot] = eq_i;
    out_q[slot] = eq_q;
    reset_window = 1'b0;
    foreach (obs_reset_fall[r])
      if (c >= obs_reset_fall[r] + 6 && c <= obs_reset_rise[r] + 3)
        reset_window = 1'b1;
    if (reset_window && eq_valid)
      fail($sformatf("eq_valid high at cycle %0d while the observation domain is in reset", c));
    if (c >= quiet_from && eq_valid && (probe_cycle < 0 || c <= probe_cycle))
      fail($sformatf("eq_valid high at cycle %0d with no valid sample driven", c));
    if (line_check && line_count > 0 && c - line_first_cycle - latency >= 0
        && c - line_first_cycle - latency < fir_lines) begin
      expected_line = fir_expected[int'(c - line_first_cycle - latency)];
      if (expected_line[32] && (!eq_valid || eq_q != expected_line[31:16] || eq_i != expected_line[15:0]))
        fail($sformatf("filter case line %0d: valid %0d i %0d q %0d, reference model gives i %0d q %0d",
                       c - line_first_cycle - latency, eq_valid, $signed(eq_i), $signed(eq_q),
                       $signed(expected_line[15:0]), $signed(expected_line[31:16])));
      if (!expected_line[32] && eq_valid)
        fail($sformatf("filter case line %0d: eq_valid high for an invalid input",
                       c - line_first_cycle - latency));
    end
    if (probe_cycle >= 0 && eq_valid && c > probe_cycle && probe_count == 0) begin
      probe_seen = c;
      probe_count++;
    end else if (probe_cycle >= 0 && eq_valid && c > probe_cycle) begin
      probe_count++;
    end
    if (rate_on) begin
      if (eq_valid)
        rate_count++;
      rate_last_time = $realtime;
    end

    // reset edges
    if (!rst_obs_n && obs_reset_seen) begin
      obs_reset_seen = 1'b0;
      on_obs_reset_fall(c);
    end else if (rst_obs_n && !obs_reset_seen) begin
      obs_reset_seen = 1'b1;
      on_obs_reset_rise(c);
    end

    // gain and flag
    obs_gain_change = 1'b0;
    while (gain_at.size() > 0 && gain_at[0] <= c) begin
      on_announce(gain_value[0], c);
      pin_gain = gain_value[0];
      void'(gain_at.pop_front());
      void'(gain_value.pop_front());
    end
    while (flag_at.size() > 0 && flag_at[0] < c)
      void'(flag_at.pop_front());
    if (flag_at.size() > 0 && flag_at[0] == c) begin
      obs_gain_change = 1'b1;
      void'(flag_at.pop_front());
      on_flag(c);
    end
    obs_gain = pin_gain;

    // samples
    if (pins_held) begin
      // the test mode run drives the west pins itself
    end else if (line_queue.size() > 0) begin
      line = line_queue.pop_front();
      if (line_count == 0)
        line_first_cycle = c;
      line_count++;
      obs_valid = line[24];
      obs_q = line[23:12];
      obs_i = line[11:0];
      ref_valid = 1'b0;
      ref_i = 12'($urandom);
      ref_q = 12'($urandom);
    end else if (pair_queue.size() > 0) begin
      pair = pair_queue.pop_front();
      if (pair[50]) begin
        obs_gain_change = 1'b1;
        on_flag(c);
      end
      obs_valid = !pair[48];
      ref_valid = !pair[49];
      obs_i = pair[11:0];
      obs_q = pair[23:12];
      ref_i = pair[35:24];
      ref_q = pair[47:36];
      if (pair_queue.size() == 0)
        pairs_done_cycle = c;
    end else begin
      obs_valid = (c == probe_cycle) || (c < quiet_from && $urandom_range(99) < valid_rate);
      obs_i = 12'($signed($urandom_range(2 * amplitude)) - amplitude);
      obs_q = 12'($signed($urandom_range(2 * amplitude)) - amplitude);
      ref_valid = $urandom_range(99) < ref_rate;
      ref_i = ref_zero ? 12'd0 : 12'($signed($urandom_range(2 * amplitude)) - amplitude);
      ref_q = ref_zero ? 12'd0 : 12'($signed($urandom_range(2 * amplitude)) - amplitude);
    end

    // history
    in_i[slot] = obs_i;
    in_q[slot] = obs_q;
    in_valid[slot] = obs_valid;
    in_unsure[slot] = 1'b0;
    if (c >= unsure_from && c <= unsure_until)
      in_unsure[slot] = 1'b1;
    else if (c <= ignore_until && obs_reset_fall.size() > 0 && c >= obs_reset_fall[obs_reset_fall.size() - 1])
      in_valid[slot] = 1'b0;

    // filter check
    if (tracker_on)
      while (track_next + latency + LAG <= c) begin
        track_sample(track_next);
        track_next++;
      end
  end

  // GAIN CHANGES
  // announce a gain now and flag it lead cycles later
  task automatic gain_change(int gain, int lead, output longint flag_cycle);
    longint announce_at = obs_cycle + 2;
    gain_at.push_back(announce_at);
    gain_value.push_back(4'(gain));
    flag_cycle = announce_at + lead;
    flag_at.push_back(flag_cycle);
  endtask

  task automatic gain_switch(int gain, int lead);
    longint flag_cycle;
    gain_change(gain, lead, flag_cycle);
    wait (obs_cycle > flag_cycle + 2);
  endtask

  // APB MASTER
  localparam int APB_CYCLES_MAX = 12;       // setup phase to completion
  longint apb_setup_cycle = 0;

  // pready low in the pclk reset, once the reset has reached the slave
  // The power-up reset has no falling edge, so the synchronizer's clear waits for a clock edge there
  // and the check starts with the first timed reset.
  real apb_reset_fall = 0.0;
  real apb_reset_rise = 0.0;
  bit  apb_reset_timed = 1'b0;

  always @(negedge rst_apb_n) begin
    apb_reset_fall = $realtime;
    apb_reset_timed = 1'b1;
  end

  always @(posedge rst_apb_n)
    apb_reset_rise = $realtime;

  always @(negedge pclk)
    if (apb_reset_timed && !rst_apb_n && $realtime - apb_reset_fall > 4.5 * apb_period && apb_pready === 1'b1)
      fail("pready high while the APB side is in reset");

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, output bit error);
    register_port::access(write, address, data, read_data, error);
  endtask

  initial begin
    int  waits;
    real setup_time;
    bit  settled;
    forever begin
      wait (register_port::request);
      @(negedge pclk);
      apb_setup_cycle = obs_cycle;
      setup_time = $realtime;
      settled = rst_apb_n && $realtime - apb_reset_rise > 6.0 * apb_period;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = register_port::request_write;
      apb_paddr = register_port::request_address;
      apb_pwdata = register_port::request_data;
      @(negedge pclk);
      apb_penable = 1'b1;
      #(apb_period / 4.0);
      waits = 0;
      while (apb_pready !== 1'b1 && waits <= 300) begin
        @(negedge pclk);
        #(apb_period / 4.0);
        waits++;
      end
      if (waits > 300)
        fail($sformatf("APB transfer to 0x%03h never completed", register_port::request_address));

      // an access that meets no pclk reset completes within 12 cycles
      if (settled && apb_reset_fall < setup_time && waits + 2 > APB_CYCLES_MAX)
        fail($sformatf("APB transfer to 0x%03h took %0d pclk cycles", register_port::request_address, waits + 2));
      register_port::result_data = apb_prdata;
      register_port::result_error = apb_pslverr;
      @(posedge pclk);
      #(apb_period / 4.0);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      register_port::request = 1'b0;
    end
  end

  task automatic reg_write(bit [11:0] address, bit [31:0] data);
    register_port::write_register(address, data);
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data);
    register_port::read_register(address, data);
  endtask

  task automatic reg_expect(bit [11:0] address, bit [31:0] expected, bit [31:0] mask, string what);
    register_port::expect_register(address, expected, mask, what);
  endtask

  task automatic reg_poll(bit [11:0] address, bit [31:0] mask, bit [31:0] expected, int tries, string what);
    register_port::poll_register(address, mask, expected, tries, what);
  endtask

  // TAP UPLOAD AND READBACK
  task automatic stage_word(int context_index, bit branch, bit [143:0] word);
    reg_write(ADDR_TAP_SELECT, {23'b0, branch, 2'b0, 6'(context_index)});
    for (int k = 0; k < taps; k++)
      reg_write(ADDR_TAP_STAGE + 12'(4 * k), {8'b0, word[24 * k +: 24]});
  endtask

  task automatic commit_word(int context_index, bit branch, bit [143:0] word);
    longint first;
    first = obs_cycle;
    reg_write(ADDR_TAP_COMMAND, 32'h1);
    reg_poll(ADDR_TAP_COMMAND_STATUS, 32'h1, 32'h0, 50, "tap upload");
    if (branch)
      sram_conj[context_index] = word;
    else
      sram_direct[context_index] = word;
    if (auto_epochs && context_index == active_context && !pending)
      void'(add_epoch(context_set(context_index), first, obs_cycle + 48, FOREVER, 1'b0));
  endtask

  task automatic upload(int context_index, bit [143:0] direct, bit [143:0] conj);
    stage_word(context_index, 1'b0, direct);
    commit_word(context_index, 1'b0, direct);
    stage_word(context_index, 1'b1, conj);
    sram_known[context_index] = 1'b1;
    commit_word(context_index, 1'b1, conj);
  endtask

  task automatic readback(int context_index, bit branch, output bit [143:0] word);
    bit [31:0] data;
    reg_write(ADDR_TAP_SELECT, {23'b0, branch, 2'b0, 6'(context_index)});
    reg_write(ADDR_TAP_COMMAND, 32'h2);
    reg_poll(ADDR_TAP_COMMAND_STATUS, 32'h1, 32'h0, 50, "tap readback");
    word = '0;
    for (int k = 0; k < taps; k++) begin
      reg_read(ADDR_TAP_READBACK + 12'(4 * k), data);
      word[24 * k +: 24] = data[23:0];
      if (data[31:24] != 0)
        fail($sformatf("TAP_READBACK %0d has bits above 23 set: 0x%08h", k, data));
    end
  endtask

  task automatic expect_sram(int context_index, bit [143:0] direct, bit [143:0] conj, string what);
    bit [143:0] word;
    readback(context_index, 1'b0, word);
    if (word != direct)
      fail($sformatf("%s: direct taps of context %0d read %h, expected %h", what, context_index, word, direct));
    readback(context_index, 1'b1, word);
    if (word != conj)
      fail($sformatf("%s: conjugate taps of context %0d read %h, expected %h", what, context_index, word, conj));
  endtask

  task automatic write_bin(int bin);
    longint first = obs_cycle;
    reg_write(ADDR_TEMP_BIN, 32'(bin));
    bin_now = bin;
    if (pending) begin
      bin_held = 1'b1;
    end else begin
      active_context = bin * 16 + gain_now;
      if (auto_epochs)
        void'(add_epoch(context_set(active_context), first, obs_cycle + 48, FOREVER, 1'b0));
    end
  endtask

  function automatic bit [143:0] random_word(bit center);
    bit [143:0] word = '0;
    for (int k = 0; k < taps; k++) begin
      int re = $urandom_range(400) - 200;
      int im = $urandom_range(400) - 200;
      if (center && k == (taps - 1) / 2)
        re = re + 900;
      word[24 * k +: 24] = {12'(im), 12'(re)};
    end
    return word;
  endfunction

  task automatic upload_random(int context_index);
    upload(context_index, random_word(1'b1), random_word(1'b0));
  endtask

  task automatic expect_tap_status(string what);
    bit [31:0] data;
    reg_read(ADDR_TAP_STATUS, data);
    if (data[5:0] != 6'(active_context) || data[8] != pending)
      fail($sformatf("%s: TAP_STATUS 0x%08h, expected active context %0d and change_pending %0d", what, data,
                     active_context, pending));
  endtask

  // KALMAN REGISTERS
  task automatic read_state(int context_index, output bit [287:0] state);
    bit [31:0] data;
    reg_write(ADDR_STATE_COMMAND, 32'(context_index));
    reg_poll(ADDR_KAL_STATUS, 32'h4, 32'h0, 400, "state read");
    for (int i = 0; i < 9; i++) begin
      reg_read(ADDR_STATE_READ + 12'(4 * i), data);
      state[32 * i +: 32] = data;
    end
  endtask

  bit [287:0] state_seen;                 // last state read back

  task automatic expect_state(int context_index, bit [287:0] expected, string what);
    bit [287:0] state;
    read_state(context_index, state);
    state_seen = state;
    for (int i = 0; i < 9; i++)
      if (state_word(state, i) != state_word(expected, i))
        fail($sformatf("%s: STATE_READ %0d of context %0d is 0x%08h, expected 0x%08h", what, i, context_index,
                       state_word(state, i), state_word(expected, i)));
  endtask

  task automatic kalman_setup(bit [31:0] q, bit [31:0] r, bit [31:0] p_init, bit [31:0] s_min, int context_index);
    reg_write(ADDR_Q, q);
    reg_write(ADDR_R, r);
    reg_write(ADDR_P_INIT, p_init);
    reg_write(ADDR_S_MIN, s_min);
    reg_write(ADDR_INIT_COMMAND, 32'(context_index));
    reg_poll(ADDR_KAL_STATUS, 32'h2, 32'h0, 400, "context init");
  endtask

  task automatic wait_bank_count(int target, real limit_ns);
    bit [31:0] data;
    real       limit_time = $realtime + limit_ns;
    data = 0;
    while ($realtime < limit_time) begin
      reg_read(ADDR_BANK_COUNT, data);
      if (data >= target)
        return;
      wait_ns(400.0);
    end
    fail($sformatf("BANK_COUNT stays at %0d, expected %0d", data, target));
  endtask

  // capture one bank of case pairs at the active context and let the engine process it
  task automatic capture_bank(int first);
    reg_write(ADDR_CAPTURE_TRIGGER, 32'h1);
    queue_pairs(first, 256);
    wait (pair_queue.size() == 0);
    pairs_done_time = $realtime;
  endtask

  task automatic queue_pairs(int first, int count);
    for (int n = 0; n < count; n++)
      pair_queue.push_back({3'b000, case_pairs[first + n]});
  endtask

  // engine words of the bank just modelled, as epochs of the active context
  // word i needs the pass over the bank (256 kal cycles) and i + 1 updates first
  task automatic engine_epochs(longint start, longint latest, bit last_deadline);
    int previous = -1;
    for (int i = 0; i < step_direct.size(); i++) begin
      int     set_index = add_set(step_direct[i], step_conj[i], SET_KNOWN);
      longint earliest = start + longint'((256 + (i + 1) * ENGINE_UPDATE_MIN) * kal_period / obs_period);
      if (set_index == previous)
        continue;
      previous = set_index;
      void'(add_epoch(set_index, earliest, (last_deadline && i == step_direct.size() - 1) ? latest : FOREVER,
                      last_deadline ? FOREVER : latest, 1'b1));
    end
  endtask

  // RESETS
  task automatic pulse_reset(int which, real length_ns);
    case (which)
      0: rst_obs_n = 1'b0;
      1: rst_kal_n = 1'b0;
      default: rst_apb_n = 1'b0;
    endcase
    wait_ns(length_ns);
    case (which)
      0: rst_obs_n = 1'b1;
      1: rst_kal_n = 1'b1;
      default: rst_apb_n = 1'b1;
    endcase
  endtask

  task automatic reset_all(real length_ns, int order);
    rst_obs_n = 1'b0;
    rst_kal_n = 1'b0;
    rst_apb_n = 1'b0;
    wait_ns(length_ns);
    case (order)
      0: begin
        rst_obs_n = 1'b1;
        rst_kal_n = 1'b1;
        rst_apb_n = 1'b1;
      end
      1: begin
        rst_kal_n = 1'b1;
        wait_ns(20.0 + $urandom_range(40));
        rst_obs_n = 1'b1;
        wait_ns($urandom_range(20));
        rst_apb_n = 1'b1;
      end
      2: begin
        rst_obs_n = 1'b1;
        wait_ns(20.0 + $urandom_range(40));
        rst_kal_n = 1'b1;
        wait_ns($urandom_range(20));
        rst_apb_n = 1'b1;
      end
      default: begin
        rst_apb_n = 1'b1;
        wait_ns($urandom_range(3000) / 1000.0);
        rst_obs_n = 1'b1;
        wait_ns($urandom_range(3000) / 1000.0);
        rst_kal_n = 1'b1;
      end
    endcase
  endtask

  task automatic wait_domains_up();
    bit [31:0] data;
    wait_ns(60.0);
    reg_poll(ADDR_DOMAIN_STATUS, 32'h3, 32'h0, 20, "domains leaving reset");
  endtask

  // START OF A RUN
  task automatic measure_latency(output int measured);
    int saved_rate = valid_rate;
    valid_rate = 0;
    wait_obs(24);
    quiet_from = obs_cycle + 1;
    wait_obs(40);
    probe_seen = -1;
    probe_count = 0;
    probe_cycle = obs_cycle + 2;
    wait_obs(40);
    measured = (probe_seen >= 0) ? int'(probe_seen - probe_cycle) : -1;
    if (probe_count != 1)
      fail($sformatf("one valid sample gave %0d valid outputs", probe_count));
    quiet_from = FOREVER;
    probe_cycle = -1;
    valid_rate = saved_rate;
  endtask

  task automatic bring_up();
    bit [31:0] data;
    reset_all(RESET_MIN_NS + 50.0 + $urandom_range(100), 0);
    wait_domains_up();
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    reg_read(ADDR_CONFIG, data);
    taps = int'(data[3:0]);
    if (taps < 3 || taps > 6) begin
      fail($sformatf("CONFIG gives TAPS = %0d", taps));
      taps = 4;
    end
    wait_obs(64);
    measure_latency(latency);
    if (latency <= 0) begin
      fail("no output for a valid sample, the filter check stays off");
      latency = LATENCY_SPEC;
      return;
    end
    if (latency != LATENCY_SPEC)
      fail($sformatf("latency is %0d cycles, the specification gives %0d", latency, LATENCY_SPEC));
    tracker_start(obs_cycle - 30);
  endtask

  // tap sets for the contexts a run uses, the active one last
  task automatic upload_contexts(int first_gain, int last_gain, int bin);
    for (int gain = first_gain; gain <= last_gain; gain++)
      if (bin * 16 + gain != active_context)
        upload_random(bin * 16 + gain);
    if (active_context / 16 == bin && active_context % 16 >= first_gain && active_context % 16 <= last_gain)
      upload_random(active_context);
  endtask

  // RUNS

  // compare the bench model of one bank with the reference model's files
  task automatic check_model(int bank);
    if (bank_final != case_state(bank + 1) || bank_updates != case_results[4 * bank]
        || bank_nonfinite != case_results[4 * bank + 1] || bank_gain_re != case_results[4 * bank + 2]
        || bank_gain_im != case_results[4 * bank + 3])
      fail($sformatf("bench engine model disagrees with the reference model on bank %0d", bank));
    if (bank_updates > 0 && (step_direct[step_direct.size() - 1] != case_taps[2 * bank]
                             || step_conj[step_conj.size() - 1] != case_taps[2 * bank + 1]))
      fail($sformatf("bench tap formation disagrees with the reference model on bank %0d", bank));
  endtask

  task automatic read_counts(output bit [31:0] counts [4]);
    reg_read(ADDR_UPDATE_COUNT, counts[0]);
    reg_read(ADDR_NONFINITE_COUNT, counts[1]);
    reg_read(ADDR_BANK_COUNT, counts[2]);
    reg_read(ADDR_ENGINE_WORD_COUNT, counts[3]);
  endtask

  // engine registers after a bank, against the bench model of that bank
  task automatic check_bank(int context_index, bit [31:0] counts_before [4], bit accept, string what);
    bit [31:0] after [4];
    bit [31:0] data;
    read_counts(after);

    // the engine takes no further bank before a check, so it stays idle and holds none
    reg_expect(ADDR_KAL_STATUS, 32'h0, 32'h1, {what, ": KAL_STATUS bank in progress after the bank"});
    reg_expect(ADDR_CAPTURE_STATUS, 32'h0, 32'h6, {what, ": CAPTURE_STATUS cap_owner after the bank"});
    if (after[0] - counts_before[0] != bank_updates)
      fail($sformatf("%s: UPDATE_COUNT moved by %0d, expected %0d", what, after[0] - counts_before[0], bank_updates));
    if (after[1] - counts_before[1] != bank_nonfinite)
      fail($sformatf("%s: NONFINITE_COUNT moved by %0d, expected %0d", what, after[1] - counts_before[1],
                     bank_nonfinite));
    if (after[2] - counts_before[2] != 1)
      fail($sformatf("%s: BANK_COUNT moved by %0d", what, after[2] - counts_before[2]));
    if (counts_before[3] == 32'hFFFF_FFFF) begin
      // ENGINE_WORD_COUNT was cleared by rst_obs_n during the bank
    end else if (!accept || bank_updates == 0) begin
      if (after[3] != counts_before[3])
        fail($sformatf("%s: ENGINE_WORD_COUNT moved by %0d with no word to write", what, after[3] - counts_before[3]));
    end else if (after[3] == counts_before[3] || after[3] - counts_before[3] > bank_updates) begin
      fail($sformatf("%s: ENGINE_WORD_COUNT moved by %0d for %0d stored updates", what, after[3] - counts_before[3],
                     bank_updates));
    end
    reg_expect(ADDR_GAIN_RE, bank_gain_re, 32'hFFFF_FFFF, {what, ": GAIN_RE"});
    reg_expect(ADDR_GAIN_IM, bank_gain_im, 32'hFFFF_FFFF, {what, ": GAIN_IM"});
    expect_state(context_index, bank_final, what);
    if (accept && bank_updates > 0) begin
      bit [143:0] word;

      // later checks go on from what the SRAM holds, so one fault is reported once
      readback(context_index, 1'b0, word);
      if (word != step_direct[step_direct.size() - 1])
        fail($sformatf("%s: engine direct taps of context %0d read %h, expected %h", what, context_index, word,
                       step_direct[step_direct.size() - 1]));
      sram_direct[context_index] = word;
      readback(context_index, 1'b1, word);
      if (word != step_conj[step_conj.size() - 1])
        fail($sformatf("%s: engine conjugate taps of context %0d read %h, expected %h", what, context_index,
                       word, step_conj[step_conj.size() - 1]));
      sram_conj[context_index] = word;
      sram_known[context_index] = 1'b1;
    end
    reg_expect(ADDR_BANK_COUNT, after[2], 32'hFFFF_FFFF, {what, ": BANK_COUNT at the end of the checks"});
  endtask

  task automatic move_to(int context_index, int lead);
    if (context_index / 16 != bin_now)
      write_bin(context_index / 16);
    if (context_index % 16 != gain_now)
      gain_switch(context_index % 16, lead);
  endtask

  // leave the engine's context; its words then stay in the SRAM
  task automatic leave_engine_context(int gain, int first_epoch);
    longint flag_cycle;
    longint announce_at;
    gain_change(gain, 32 + $urandom_range(16), flag_cycle);
    announce_at = obs_cycle + 2;
    for (int e = first_epoch; e < epoch_set.size(); e++)
      if (epoch_skip[e] && epoch_latest[e] > announce_at + 4)
        epoch_latest[e] = announce_at + 4;
    wait (obs_cycle > flag_cycle + 2);
  endtask

  // WORKLOAD
  task automatic run_workload();
    bit [31:0] counts [4];
    bit [31:0] data;
    bit [31:0] q;
    bit [31:0] r;
    bit [31:0] p_init;
    bit [31:0] s_min;
    bit [287:0] state;
    int        context_index;
    int        banks;
    int        first_epoch;
    int        second_latency;
    real       rate;
    valid_rate = 100;
    pin_gain = 4'($urandom_range(15));
    bring_up();
    load_kalman_case("kalman_workload");
    q = case_settings[0];
    r = case_settings[1];
    p_init = case_settings[2];
    s_min = case_settings[3];
    context_index = case_settings[4];
    banks = case_settings[5];

    // tap sets
    upload_contexts(0, 7, 0);
    for (int gain = 1; gain <= 3; gain++)
      upload_random(16 + gain);
    reg_write(ADDR_IRQ_ENABLE, 32'h4);

    // engine
    kalman_setup(q, r, p_init, s_min, context_index);
    expect_state(context_index, case_state(0), "state after INIT_COMMAND");
    reg_write(ADDR_KAL_CTRL, 32'h1);
    move_to(context_index, 32);
    rate_count = 0;
    rate_start_time = $realtime;
    rate_on = 1'b1;

    state = case_state(0);
    for (int bank = 0; bank < banks; bank++) begin
      model_bank(case_state(bank), 256 * bank, q, r, s_min);
      check_model(bank);
      if (state != case_state(bank))
        model_bank(state, 256 * bank, q, r, s_min);
      read_counts(counts);
      capture_bank(256 * bank);
      sram_known[context_index] = 1'b0;
      first_epoch = epoch_set.size();
      engine_epochs(pairs_done_cycle, FOREVER, 1'b0);

      if (bank < banks - 1) begin
        // equalize with engine words for a while, then run other contexts
        wait_ns(2500.0 + $urandom_range(1500));
        leave_engine_context(1 + $urandom_range(2), first_epoch);
        for (int change = 0; change < 5; change++) begin
          int gain;
          wait_ns(1500.0 + $urandom_range(1500));
          gain = (gain_now % 3) + 1;
          gain_switch(gain, 32 + $urandom_range(64));
          if (change == 1)
            upload_random(active_context);
          if (change == 2)
            write_bin(1);
          if (change == 3)
            write_bin(0);
        end
        wait_bank_count(bank + 1, 60000.0);
        wait_ns(100.0);
        irq_expect(1'b1, "bank_done interrupt");
        reg_write(ADDR_IRQ_STATUS, 32'h4);
        check_bank(context_index, counts, 1'b1, $sformatf("workload bank %0d", bank));
        move_to(context_index, 32 + $urandom_range(32));
      end else begin
        // the last bank stays on its context, so every engine word reaches the filter
        wait_bank_count(bank + 1, 60000.0);
        epoch_deadline[epoch_set.size() - 1] = obs_cycle + 200;
        wait_ns(100.0);
        check_bank(context_index, counts, 1'b1, $sformatf("workload bank %0d", bank));
      end
      state = state_seen;
    end

    // figures
    rate_on = 1'b0;
    rate = rate_count / ((rate_last_time - rate_start_time) / 1000.0);
    $display("FIGURE eq_msps %0.2f", rate);
    if (rate < 1062.5)
      fail($sformatf("equalized rate %0.2f MS/s is below 1062.5", rate));
    reg_read(ADDR_UPDATE_MAX_CYCLES, data);
    $display("FIGURE kalman_update_cycles %0d", data[7:0]);
    if (data[7:0] == 0 || data[7:0] > 96)
      fail($sformatf("UPDATE_MAX_CYCLES is %0d", data[7:0]));
    if (data[31:8] != 0)
      fail("UPDATE_MAX_CYCLES has bits above 7 set");
    measure_latency(second_latency);
    $display("FIGURE latency_cycles %0d", latency);
    if (second_latency != latency)
      fail($sformatf("latency moved from %0d to %0d cycles", latency, second_latency));
  endtask

  task automatic irq_expect(bit level, string what);
    wait_ns(3.0 * apb_period);
    if (irq !== level)
      fail($sformatf("%s: irq is %0d", what, irq));
  endtask

  // REGISTER MAP
  task automatic check_reset_values(bit obs_side, bit kal_side, bit apb_side, string what);
    if (apb_side) begin
      if (events_quiet)
        reg_expect(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, {what, ": IRQ_STATUS"});
      reg_expect(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, {what, ": IRQ_ENABLE"});
    end
    if (obs_side) begin
      reg_expect(ADDR_OBS_CTRL, 32'h1, 32'hFFFF_FFFF, {what, ": OBS_CTRL"});
      reg_expect(ADDR_TEMP_BIN, 32'h0, 32'hFFFF_FFFF, {what, ": TEMP_BIN"});
      reg_expect(ADDR_CAPTURE_COUNT, 32'h0, 32'hFFFF_FFFF, {what, ": CAPTURE_COUNT"});
      reg_expect(ADDR_DISCARD_COUNT, 32'h0, 32'hFFFF_FFFF, {what, ": DISCARD_COUNT"});
      reg_expect(ADDR_TAP_SELECT, 32'h0, 32'hFFFF_FFFF, {what, ": TAP_SELECT"});
      reg_expect(ADDR_TAP_COMMAND_STATUS, 32'h0, 32'hFFFF_FFFF, {what, ": TAP_COMMAND_STATUS"});
      reg_expect(ADDR_TAP_STATUS, 32'(active_context), 32'hFFFF_FFFF, {what, ": TAP_STATUS"});
      for (int k = 0; k < MAX_TAPS; k++)
        reg_expect(ADDR_TAP_STAGE + 12'(4 * k), 32'h0, 32'hFFFF_FFFF, {what, ": TAP_STAGE"});
    end
    if (kal_side) begin
      reg_expect(ADDR_KAL_CTRL, 32'h0, 32'hFFFF_FFFF, {what, ": KAL_CTRL"});
      reg_expect(ADDR_Q, 32'h0, 32'hFFFF_FFFF, {what, ": Q"});
      reg_expect(ADDR_R, 32'h0, 32'hFFFF_FFFF, {what, ": R"});
      reg_expect(ADDR_P_INIT, 32'h0, 32'hFFFF_FFFF, {what, ": P_INIT"});
      reg_expect(ADDR_S_MIN, S_MIN_RESET, 32'hFFFF_FFFF, {what, ": S_MIN"});
      reg_expect(ADDR_UPDATE_MAX_CYCLES, 32'h0, 32'hFFFF_FFFF, {what, ": UPDATE_MAX_CYCLES"});
      reg_expect(ADDR_UPDATE_COUNT, 32'h0, 32'hFFFF_FFFF, {what, ": UPDATE_COUNT"});
      reg_expect(ADDR_NONFINITE_COUNT, 32'h0, 32'hFFFF_FFFF, {what, ": NONFINITE_COUNT"});
      reg_expect(ADDR_BANK_COUNT, 32'h0, 32'hFFFF_FFFF, {what, ": BANK_COUNT"});
      reg_expect(ADDR_GAIN_RE, 32'h0, 32'hFFFF_FFFF, {what, ": GAIN_RE"});
      reg_expect(ADDR_GAIN_IM, 32'h0, 32'hFFFF_FFFF, {what, ": GAIN_IM"});
      reg_poll(ADDR_KAL_STATUS, 32'hFFFF_FFFF, 32'h0, 20, {what, ": KAL_STATUS"});
    end
  endtask

  task automatic check_read_write(bit [11:0] address, bit [31:0] mask, string what);
    reg_write(address, 32'hFFFF_FFFF);
    reg_expect(address, mask, 32'hFFFF_FFFF, {what, " after writing ones"});
    reg_write(address, 32'h0);
    reg_expect(address, 32'h0, 32'hFFFF_FFFF, {what, " after writing zeros"});
  endtask

  task automatic check_read_only(bit [11:0] address, string what);
    bit [31:0] original;
    reg_read(address, original);
    reg_write(address, ~original);
    reg_expect(address, original, 32'hFFFF_FFFF, {what, " after a write"});
  endtask

  task automatic expect_error(bit write, bit [11:0] address, bit [31:0] data, bit zero_data, string what);
    bit [31:0] read_data;
    bit        error;
    apb_access(write, address, data, read_data, error);
    if (!error)
      fail($sformatf("%s: access to 0x%03h completed without pslverr", what, address));
    if (zero_data && !write && read_data != 0)
      fail($sformatf("%s: read of 0x%03h returned 0x%08h with pslverr", what, address, read_data));
  endtask

  task automatic run_registers();
    bit [31:0] data;
    bit [31:0] read_data;
    bit        error;
    real       released;
    real       ready_rise;
    longint    flag_cycle;
    valid_rate = 60;
    pin_gain = 4'($urandom_range(15));
    bring_up();

    // reset values
    reg_expect(ADDR_CONFIG, 32'(taps), 32'hFFFF_FFFF, "CONFIG");
    reg_expect(ADDR_DOMAIN_STATUS, 32'h0, 32'hFFFF_FFFF, "DOMAIN_STATUS");
    check_reset_values(1'b1, 1'b1, 1'b1, "reset value");
    reg_expect(ADDR_CAPTURE_STATUS, 32'h0, 32'hFFFF_FFFF, "CAPTURE_STATUS reset value");
    reg_expect(ADDR_ENGINE_WORD_COUNT, 32'h0, 32'hFFFF_FFFF, "ENGINE_WORD_COUNT reset value");
    for (int k = 0; k < MAX_TAPS; k++)
      reg_expect(ADDR_TAP_READBACK + 12'(4 * k), 32'h0, 32'hFFFF_FFFF, "TAP_READBACK reset value");
    for (int i = 0; i < 9; i++)
      reg_expect(ADDR_STATE_READ + 12'(4 * i), 32'h0, 32'hFFFF_FFFF, "STATE_READ reset value");

    // write-only registers read zero
    reg_expect(ADDR_CAPTURE_TRIGGER, 32'h0, 32'hFFFF_FFFF, "CAPTURE_TRIGGER read");
    reg_expect(ADDR_TAP_COMMAND, 32'h0, 32'hFFFF_FFFF, "TAP_COMMAND read");
    reg_expect(ADDR_INIT_COMMAND, 32'h0, 32'hFFFF_FFFF, "INIT_COMMAND read");
    reg_expect(ADDR_STATE_COMMAND, 32'h0, 32'hFFFF_FFFF, "STATE_COMMAND read");

    // read-write registers
    check_read_write(ADDR_IRQ_ENABLE, 32'hF, "IRQ_ENABLE");
    check_read_write(ADDR_TAP_SELECT, 32'h13F, "TAP_SELECT");
    for (int k = 0; k < MAX_TAPS; k++)
      check_read_write(ADDR_TAP_STAGE + 12'(4 * k), (k < taps) ? 32'hFF_FFFF : 32'h0, "TAP_STAGE");
    check_read_write(ADDR_KAL_CTRL, 32'h1, "KAL_CTRL");
    check_read_write(ADDR_Q, 32'hFFFF_FFFF, "Q");
    check_read_write(ADDR_R, 32'hFFFF_FFFF, "R");
    check_read_write(ADDR_P_INIT, 32'hFFFF_FFFF, "P_INIT");
    check_read_write(ADDR_S_MIN, 32'hFFFF_FFFF, "S_MIN");
    check_read_write(ADDR_OBS_CTRL, 32'h3, "OBS_CTRL");
    reg_write(ADDR_OBS_CTRL, 32'h1);

    // read-only registers
    check_read_only(ADDR_ID, "ID");
    check_read_only(ADDR_CONFIG, "CONFIG");
    check_read_only(ADDR_DOMAIN_STATUS, "DOMAIN_STATUS");
    check_read_only(ADDR_CAPTURE_STATUS, "CAPTURE_STATUS");
    check_read_only(ADDR_TAP_COMMAND_STATUS, "TAP_COMMAND_STATUS");
    check_read_only(ADDR_KAL_STATUS, "KAL_STATUS");
    check_read_only(ADDR_GAIN_RE, "GAIN_RE");
    check_read_only(ADDR_GAIN_IM, "GAIN_IM");
    for (int i = 0; i < 9; i++)
      check_read_only(ADDR_STATE_READ + 12'(4 * i), "STATE_READ");
    for (int k = 0; k < MAX_TAPS; k++)
      check_read_only(ADDR_TAP_READBACK + 12'(4 * k), "TAP_READBACK");
    reg_write(ADDR_TAP_STATUS, 32'hFFFE_FFFF);
    expect_tap_status("TAP_STATUS after a write of its read-only bits");

    // temperature bin
    upload_random(16 * 2 + gain_now);
    upload_random(active_context);
    write_bin(2);
    reg_expect(ADDR_TEMP_BIN, 32'h2, 32'hFFFF_FFFF, "TEMP_BIN");
    wait_obs(60);
    expect_tap_status("active context after a bin write");
    flag_cycle = obs_cycle;
    reg_write(ADDR_TEMP_BIN, 32'hFFFF_FFFC);
    bin_now = 0;
    active_context = gain_now;
    void'(add_epoch(context_set(active_context), flag_cycle, obs_cycle + 48, FOREVER, 1'b0));
    reg_expect(ADDR_TEMP_BIN, 32'h0, 32'hFFFF_FFFF, "TEMP_BIN keeps two bits");

    // tap upload and readback through every stage register
    expect_sram(active_context, sram_direct[active_context], sram_conj[active_context], "readback");

    // event counters, write clears, with a capture discarded by a flag in its first cycle and one by a gap
    reg_write(ADDR_CAPTURE_TRIGGER, 32'h1);
    load_kalman_case("kalman_workload");
    gain_at.push_back(obs_cycle + 2);
    gain_value.push_back(4'((gain_now + 1) % 16));
    wait_obs(40);
    pair_queue.push_back({3'b100, case_pairs[300]});
    queue_pairs(0, 100);
    pair_queue.push_back({3'b010, 48'h0});
    queue_pairs(0, 256);
    wait (pair_queue.size() == 0);
    wait_obs(40);
    reg_expect(ADDR_CAPTURE_COUNT, 32'h1, 32'hFFFF_FFFF, "CAPTURE_COUNT after one bank");
    reg_expect(ADDR_DISCARD_COUNT, 32'h2, 32'hFFFF_FFFF, "DISCARD_COUNT after a flag in the first cycle and a gap");
    reg_expect(ADDR_IRQ_STATUS, 32'h2, 32'hFFFF_FFFF, "IRQ_STATUS after a discard");
    reg_write(ADDR_CAPTURE_COUNT, 32'h5A5A_5A5A);
    reg_expect(ADDR_CAPTURE_COUNT, 32'h0, 32'hFFFF_FFFF, "CAPTURE_COUNT after a write");
    reg_write(ADDR_DISCARD_COUNT, 32'h0);
    reg_expect(ADDR_DISCARD_COUNT, 32'h0, 32'hFFFF_FFFF, "DISCARD_COUNT after a write");

    // interrupts
    irq_expect(1'b0, "no interrupt enabled");
    gain_change((gain_now + 1) % 16, 0, flag_cycle);
    wait (obs_cycle > flag_cycle + 40);
    reg_expect(ADDR_TAP_STATUS, 32'h1_0000, 32'h1_0000, "tap_late sticky after an early flag");
    reg_expect(ADDR_IRQ_STATUS, 32'h3, 32'hFFFF_FFFF, "IRQ_STATUS after an early flag");
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    irq_expect(1'b1, "tap_late enabled");
    reg_write(ADDR_IRQ_ENABLE, 32'h2);
    irq_expect(1'b1, "cap_discard enabled");
    reg_write(ADDR_IRQ_STATUS, 32'h2);
    reg_expect(ADDR_IRQ_STATUS, 32'h1, 32'hFFFF_FFFF, "IRQ_STATUS after clearing bit 1");
    irq_expect(1'b0, "cap_discard cleared");
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    irq_expect(1'b1, "tap_late still pending");
    reg_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFE);
    irq_expect(1'b1, "tap_late after writing zero to its bit");
    reg_write(ADDR_IRQ_STATUS, 32'h1);
    irq_expect(1'b0, "tap_late cleared");
    reg_write(ADDR_TAP_STATUS, 32'h1_0000);
    reg_expect(ADDR_TAP_STATUS, 32'h0, 32'h1_0000, "tap_late sticky after its clear");
    reg_write(ADDR_IRQ_ENABLE, 32'h0);

    // errors
    expect_error(1'b0, 12'h300, 32'h0, 1'b1, "unmapped address");
    expect_error(1'b0, 12'h7FC, 32'h0, 1'b1, "unmapped address");
    expect_error(1'b0, 12'hFFC, 32'h0, 1'b1, "unmapped address");
    expect_error(1'b0, 12'h001, 32'h0, 1'b1, "unaligned address");
    expect_error(1'b0, 12'h102, 32'h0, 1'b1, "unaligned address");
    expect_error(1'b0, 12'h203, 32'h0, 1'b1, "unaligned address");
    expect_error(1'b1, 12'h105, 32'h3, 1'b0, "unaligned write");
    expect_error(1'b1, 12'h011, 32'hF, 1'b0, "unaligned write");
    expect_error(1'b1, 12'h206, 32'h1234_5678, 1'b0, "unaligned write");
    expect_error(1'b1, 12'h304, 32'h1, 1'b0, "unmapped write");
    reg_expect(ADDR_TEMP_BIN, 32'h0, 32'hFFFF_FFFF, "TEMP_BIN after unaligned writes");
    reg_expect(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after unaligned writes");
    reg_expect(ADDR_Q, 32'h0, 32'hFFFF_FFFF, "Q after unaligned writes");

    // domain in reset
    reg_write(ADDR_Q, 32'h3F80_0000);
    reg_write(ADDR_IRQ_ENABLE, 32'h5);
    rst_kal_n = 1'b0;
    wait_ns(60.0);
    reg_expect(ADDR_DOMAIN_STATUS, 32'h2, 32'hFFFF_FFFF, "DOMAIN_STATUS with the engine in reset");
    expect_error(1'b0, ADDR_Q, 32'h0, 1'b0, "engine domain in reset");
    expect_error(1'b1, ADDR_KAL_CTRL, 32'h1, 1'b0, "engine domain in reset");
    reg_expect(ADDR_TEMP_BIN, 32'h0, 32'hFFFF_FFFF, "observation domain while the engine is in reset");
    wait_ns(RESET_MIN_NS);
    rst_kal_n = 1'b1;
    wait_domains_up();
    check_reset_values(1'b0, 1'b1, 1'b0, "after rst_kal_n");
    reg_expect(ADDR_IRQ_ENABLE, 32'h5, 32'hFFFF_FFFF, "IRQ_ENABLE kept over rst_kal_n");

    reg_write(ADDR_Q, 32'h3F80_0000);
    rst_obs_n = 1'b0;
    wait_ns(60.0);
    reg_expect(ADDR_DOMAIN_STATUS, 32'h1, 32'hFFFF_FFFF, "DOMAIN_STATUS with the filter in reset");
    expect_error(1'b1, ADDR_TEMP_BIN, 32'h3, 1'b0, "observation domain in reset");
    expect_error(1'b0, ADDR_TAP_STATUS, 32'h0, 1'b0, "observation domain in reset");
    wait_ns(RESET_MIN_NS);
    rst_obs_n = 1'b1;
    wait_domains_up();
    check_reset_values(1'b1, 1'b0, 1'b0, "after rst_obs_n");
    reg_expect(ADDR_Q, 32'h3F80_0000, 32'hFFFF_FFFF, "Q kept over rst_obs_n");

    // pclk side in reset: an access held in its access phase completes once pready rises
    rst_apb_n = 1'b0;
    fork
      begin
        wait_ns(RESET_MIN_NS + $urandom_range(20));
        rst_apb_n = 1'b1;
        released = $realtime;
        @(posedge apb_pready);
        ready_rise = $realtime;
      end
      begin
        wait_ns(40.0);
        reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "access held through rst_apb_n");
      end
    join
    if (ready_rise - released < 4.0 * apb_period - 0.01 || ready_rise - released > 5.0 * apb_period + 0.01)
      fail($sformatf("pready of the access held through rst_apb_n rose %0.2f pclk cycles after the release",
                     (ready_rise - released) / apb_period));

    // a write to the engine domain held through rst_apb_n takes effect
    rst_apb_n = 1'b0;
    fork
      begin
        wait_ns(RESET_MIN_NS + $urandom_range(20));
        rst_apb_n = 1'b1;
      end
      begin
        wait_ns(40.0);
        reg_write(ADDR_Q, 32'h4040_0000);
      end
    join
    reg_expect(ADDR_Q, 32'h4040_0000, 32'hFFFF_FFFF, "write of Q held through rst_apb_n");
    reg_write(ADDR_Q, 32'h3F80_0000);
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "first access after rst_apb_n");
    check_reset_values(1'b0, 1'b0, 1'b1, "after rst_apb_n");
    reg_expect(ADDR_Q, 32'h3F80_0000, 32'hFFFF_FFFF, "Q kept over rst_apb_n");

    // holes inside the windows complete either way
    apb_access(1'b0, 12'h12C, 32'h0, read_data, error);
    apb_access(1'b0, 12'h2FC, 32'h0, read_data, error);
    apb_access(1'b0, 12'h0FC, 32'h0, read_data, error);
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after accesses to holes");
  endtask

  // FILTER CASES AND FLAG TIMING
  task automatic run_fir_case(string name, bit no_saturation);
    bit [143:0] direct;
    bit [143:0] conj;
    load_fir_case(name, direct, conj);
    if (fir_lines == 0)
      return;
    upload(active_context, direct, conj);
    wait_obs(60);
    saturated = 0;
    watch_saturation = no_saturation;
    line_count = 0;
    line_check = 1'b1;
    for (int n = 0; n < fir_lines; n++)
      line_queue.push_back(fir_input[n]);
    wait (line_queue.size() == 0);
    wait_obs(latency + 4);
    line_check = 1'b0;
    wait_obs(LAG + latency + 8);
    watch_saturation = 1'b0;
    if (no_saturation && saturated != 0)
      fail($sformatf("case %s: %0d outputs saturated", name, saturated));
  endtask

  task automatic run_fir();
    longint flag_cycle;
    longint announce_at;
    bit [31:0] data;
    valid_rate = 100;
    pin_gain = 4'($urandom_range(7));
    bring_up();
    upload_contexts(0, 7, 0);

    // reference model cases, engine words refused
    reg_write(ADDR_OBS_CTRL, 32'h0);
    run_fir_case("fir_fullscale", 1'b1);
    run_fir_case("fir_saturate", 1'b0);
    upload_random(active_context);

    // flag exactly 32 cycles after its announcement
    note("flags 32 cycles after their announcements");
    for (int i = 0; i < 6; i++) begin
      gain_switch((gain_now + 1 + $urandom_range(6)) % 8, 32);
      wait_obs($urandom_range(40));
    end
    expect_tap_status("after flags at 32 cycles");
    reg_expect(ADDR_TAP_STATUS, 32'h0, 32'h1_0000, "no tap_late for flags at 32 cycles");

    // long announcement, seen as pending
    gain_change((gain_now + 3) % 8, 600, flag_cycle);
    wait_obs(40);
    pending_check("change pending");
    wait (obs_cycle > flag_cycle + 2);
    expect_tap_status("after a long announcement");

    // flag without an announcement changes nothing
    flag_at.push_back(obs_cycle + 4);
    wait_obs(80);
    expect_tap_status("after a flag with no announcement");

    // announcement changed ahead of its flag
    announce_at = obs_cycle + 2;
    gain_at.push_back(announce_at);
    gain_value.push_back(4'((gain_now + 2) % 8));
    gain_at.push_back(announce_at + 10);
    gain_value.push_back(4'((gain_now + 5) % 8));
    flag_at.push_back(announce_at + 10 + 32);
    wait (obs_cycle > announce_at + 60);
    expect_tap_status("after a changed announcement");

    // announcement that moves away and comes back
    announce_at = obs_cycle + 2;
    gain_at.push_back(announce_at);
    gain_value.push_back(4'((gain_now + 1) % 8));
    gain_at.push_back(announce_at + 4);
    gain_value.push_back(4'((gain_now + 6) % 8));
    gain_at.push_back(announce_at + 9);
    gain_value.push_back(4'((gain_now + 1) % 8));
    flag_at.push_back(announce_at + 9 + 32);
    wait (obs_cycle > announce_at + 60);
    expect_tap_status("after a repeated announcement");
    reg_expect(ADDR_TAP_STATUS, 32'h0, 32'h1_0000, "no tap_late ahead of the early flag");
    reg_expect(ADDR_IRQ_STATUS, 32'h0, 32'h1, "no tap_late event ahead of the early flag");

    // flag with its announcement, before any prefetch can complete
    note("flag with its announcement");
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    gain_change((gain_now + 4) % 8, 0, flag_cycle);
    wait (obs_cycle > flag_cycle + 40);
    expect_tap_status("after an early flag");
    reg_expect(ADDR_TAP_STATUS, 32'h1_0000, 32'h1_0000, "tap_late after an early flag");
    reg_expect(ADDR_IRQ_STATUS, 32'h1, 32'h1, "tap_late event after an early flag");
    irq_expect(1'b1, "tap_late interrupt");
    reg_write(ADDR_TAP_STATUS, 32'h1_0000);
    reg_write(ADDR_IRQ_STATUS, 32'h1);
    irq_expect(1'b0, "tap_late interrupt cleared");
    for (int lead = 1; lead < 16; lead++) begin
      gain_change((gain_now + 1 + $urandom_range(6)) % 8, lead, flag_cycle);
      wait (obs_cycle > flag_cycle + 30);
    end
    expect_tap_status("after flags between 1 and 15 cycles out");

    // random leads at and above the minimum, valid gaps in the traffic
    valid_rate = 85;
    reg_write(ADDR_TAP_STATUS, 32'h1_0000);
    for (int i = 0; i < 8; i++)
      gain_switch((gain_now + 1 + $urandom_range(6)) % 8, 32 + $urandom_range(40));
    reg_expect(ADDR_TAP_STATUS, 32'h0, 32'h1_0000, "no tap_late for flags after 32 cycles");
    expect_tap_status("after random flags");
  endtask

  task automatic pending_check(string what);
    bit [31:0] data;
    reg_read(ADDR_TAP_STATUS, data);
    if (data[8] != 1'b1 || data[5:0] != 6'(active_context))
      fail($sformatf("%s: TAP_STATUS 0x%08h, expected change_pending with active context %0d", what, data,
                     active_context));
  endtask

  // TAP WRITES AGAINST GAIN CHANGES
  task automatic run_tap_write();
    longint     flag_cycle;
    longint     announce_at;
    longint     aligned;
    longint     write_first;
    longint     write_last;
    bit [143:0] word;
    bit [143:0] old_direct;
    int         target;
    int         target_gain;
    int         center;
    int         offset;
    int         covered [int];
    int         tries;
    int         old_set;
    int         new_set;
    valid_rate = 100;
    pin_gain = 4'($urandom_range(7));
    bring_up();
    upload_contexts(0, 7, 0);
    for (int gain = 0; gain <= 7; gain++)
      upload_random(16 + gain);
    upload_random(active_context);

    // writes to the active context, no change pending
    note("writes to the active context");
    for (int i = 0; i < 3; i++) begin
      upload_random(active_context);
      wait_obs($urandom_range(100));
    end
    expect_sram(active_context, sram_direct[active_context], sram_conj[active_context], "active context write");

    // bin write at a steady gain
    note("bin write at a steady gain");
    write_bin(1);
    wait_obs(200);
    expect_tap_status("after a bin write");
    write_bin(0);
    wait_obs(200);

    // bin write while a change is pending
    note("bin write while a change is pending");
    gain_change((gain_now + 2) % 8, 300, flag_cycle);
    wait_obs(10);
    write_bin(1);
    pending_check("bin write held behind a change");
    wait (obs_cycle > flag_cycle + 80);
    expect_tap_status("after the flag of a held bin write");
    write_bin(0);
    wait_obs(100);

    // write to the pending context, its setup phase placed at every cycle from 30 before the announcement
    // to 30 after it, so the write lands before the announcement, during the prefetch and after the flag
    auto_epochs = 1'b0;
    center = (taps - 1) / 2;
    tries = 0;
    while (covered.size() < 61 && tries < 200) begin
      int periods;
      int delay;
      tries++;
      offset = $urandom_range(60) - 30;
      while (covered.exists(offset))
        offset = (offset == 30) ? -30 : offset + 1;
      target_gain = (gain_now + 1 + $urandom_range(6)) % 8;
      target = bin_now * 16 + target_gain;
      old_direct = sram_direct[target];
      old_set = context_set(target);
      word = old_direct;
      word[24 * center +: 12] = 12'($urandom_range(600) + 700);
      stage_word(target, 1'b0, word);

      // announcement from the pclk edge and whole pclk periods before the setup phase
      @(negedge pclk);
      aligned = obs_cycle;
      periods = 0;
      delay = int'($floor((periods + 1) * apb_period / obs_period + 0.5)) - offset - 2;
      while (delay < 0) begin
        periods++;
        delay = int'($floor((periods + 1) * apb_period / obs_period + 0.5)) - offset - 2;
      end
      announce_at = aligned + 2 + delay;
      gain_at.push_back(announce_at);
      gain_value.push_back(4'(target_gain));
      flag_cycle = announce_at + 32;
      flag_at.push_back(flag_cycle);
      repeat (periods)
        @(negedge pclk);
      #(apb_period / 4.0);
      reg_write(ADDR_TAP_COMMAND, 32'h1);
      write_first = apb_setup_cycle;
      if (write_first - announce_at >= -30 && write_first - announce_at <= 30)
        covered[int'(write_first - announce_at)] = 1;
      reg_poll(ADDR_TAP_COMMAND_STATUS, 32'h1, 32'h0, 50, "upload to the pending context");
      write_last = obs_cycle;
      sram_direct[target] = word;
      new_set = context_set(target);
      wait (obs_cycle > flag_cycle + 2);

      // the flag applies the newest set when the write is in before it
      if (write_last < flag_cycle - 2) begin
        void'(add_epoch(new_set, flag_cycle, flag_cycle, FOREVER, 1'b0));
      end else if (write_first > flag_cycle) begin
        void'(add_epoch(old_set, flag_cycle, flag_cycle, FOREVER, 1'b0));
        void'(add_epoch(new_set, write_first, write_last + 48, FOREVER, 1'b0));
      end else begin
        void'(add_epoch(old_set, flag_cycle, flag_cycle, FOREVER, 1'b1));
        void'(add_epoch(new_set, flag_cycle, write_last + 48, FOREVER, 1'b0));
      end
      wait_obs($urandom_range(30));
    end
    auto_epochs = 1'b1;
    for (int label = -30; label <= 30; label++)
      if (!covered.exists(label))
        fail($sformatf("no write to the pending context with its setup %0d cycles from the announcement", label));
    reg_expect(ADDR_TAP_STATUS, 32'h0, 32'h1_0000, "no tap_late from writes to the pending context");
    expect_tap_status("after writes to the pending context");
    for (int gain = 0; gain <= 7; gain++)
      expect_sram(gain, sram_direct[gain], sram_conj[gain], "after writes to the pending context");
    engine_against_upload();
  endtask

  // ENGINE WORDS AGAINST UPLOADS
  // Announcements changed in every cycle keep the prefetch reading, so an upload and an engine word that arrive
  // meanwhile both wait and are offered in the same cycle once the announcements stop. The command is placed at
  // a different point of the wait each time, so either may arrive first.
  task automatic engine_against_upload();
    bit [31:0]  settings [4];
    bit [31:0]  counts [4];
    bit [31:0]  data;
    bit [143:0] word;
    bit [143:0] seen;
    int         context_index;
    int         target;
    int         kind;
    bit         branch;
    bit         whole;
    int         first_gain;
    int         second_gain;
    longint     start;
    longint     command_cycle;
    longint     flag_cycle;
    real        stop_time;
    prepare_engine(settings, context_index);
    kalman_setup(settings[0], settings[1], settings[2], settings[3], context_index);
    reg_write(ADDR_KAL_CTRL, 32'h1);
    model_bank(case_state(0), 0, settings[0], settings[1], settings[3]);
    if (bank_updates == 0)
      fail("the engine case stores no update, so no engine word meets an upload");
    bank_on_context(context_index, 0, counts);

    stop_time = $realtime + 12000.0;
    for (int attempt = 0; attempt < 9 && $realtime < stop_time; attempt++) begin
      // words refused and upload to their context, words taken and upload elsewhere, both to one context
      kind = attempt % 3;
      branch = 1'((attempt / 3) % 2);
      target = (kind == 1) ? 16 + attempt % 8 : context_index;
      reg_write(ADDR_OBS_CTRL, (kind == 0) ? 32'h0 : 32'h1);
      word = random_word(1'b1);
      stage_word(target, branch, word);

      first_gain = (gain_now + 1 + $urandom_range(5)) % 8;
      while (first_gain == context_index % 16 || first_gain == gain_now)
        first_gain = (first_gain + 1) % 8;
      second_gain = (first_gain + 1 + $urandom_range(5)) % 8;
      while (second_gain == context_index % 16 || second_gain == first_gain)
        second_gain = (second_gain + 1) % 8;
      start = obs_cycle + 2;
      for (int i = 0; i < 250; i++) begin
        gain_at.push_back(start + i);
        gain_value.push_back(4'((i % 2 == 1) ? second_gain : first_gain));
      end
      flag_cycle = start + 249 + 32 + $urandom_range(8);
      flag_at.push_back(flag_cycle);

      command_cycle = start + $urandom_range(150);
      wait (obs_cycle >= command_cycle);
      reg_write(ADDR_TAP_COMMAND, 32'h3);
      reg_poll(ADDR_TAP_COMMAND_STATUS, 32'h1, 32'h0, 80, "upload against an engine word");
      seen = '0;
      for (int k = 0; k < taps; k++) begin
        reg_read(ADDR_TAP_READBACK + 12'(4 * k), data);
        seen[24 * k +: 24] = data[23:0];
      end

      // the upload lands whole; only with words taken for its own context may an engine word follow it
      whole = (seen == word);
      if (kind == 2)
        for (int i = 0; i < step_direct.size(); i++)
          if (seen == (branch ? step_conj[i] : step_direct[i]))
            whole = 1'b1;
      if (!whole)
        fail($sformatf("upload to context %0d branch %0d against engine words %s: SRAM holds %h, uploaded %h",
                       target, branch, (kind == 0) ? "refused" : "taken", seen, word));
      if (kind == 1) begin
        if (branch)
          sram_conj[target] = word;
        else
          sram_direct[target] = word;
      end
      wait (obs_cycle > flag_cycle + 2);
    end

    // the last words of the bank land once the uploads have stopped
    reg_write(ADDR_OBS_CTRL, 32'h1);
    wait_bank_count(int'(counts[2]) + 1, 60000.0);
    wait_ns(100.0);
    check_bank(context_index, counts, 1'b1, "bank with uploads against its words");
    expect_tap_status("after uploads against engine words");
    reg_expect(ADDR_TAP_STATUS, 32'h0, 32'h1_0000, "no tap_late from the runs of announcements");
  endtask

  // CAPTURE
  task automatic run_capture();
    bit [31:0]  counts [4];
    bit [31:0]  data;
    bit [31:0]  q;
    bit [31:0]  r;
    bit [31:0]  p_init;
    bit [31:0]  s_min;
    bit [287:0] start;
    bit [287:0] state_6;
    bit [143:0] kept_direct;
    bit [143:0] kept_conj;
    int         context_index;
    longint     flag_cycle;
    longint     announce_at;
    valid_rate = 100;
    pin_gain = 4'd2;
    bring_up();
    load_kalman_case("kalman_workload");
    q = case_settings[0];
    r = case_settings[1];
    p_init = case_settings[2];
    s_min = case_settings[3];
    context_index = case_settings[4];
    upload_contexts(0, 7, 0);
    reg_write(ADDR_OBS_CTRL, 32'h0);
    kalman_setup(q, r, p_init, s_min, 32'h100);
    start = case_state(0);
    reg_write(ADDR_KAL_CTRL, 32'h1);
    reg_write(ADDR_IRQ_ENABLE, 32'h2);
    move_to(context_index, 40);

    // valid gap at pair 100: the capture restarts and takes the next 256 pairs
    note("valid gap at pair 100");
    read_counts(counts);
    reg_write(ADDR_CAPTURE_TRIGGER, 32'h1);
    queue_pairs(256, 100);
    pair_queue.push_back({3'b010, case_pairs[356]});
    queue_pairs(0, 256);
    wait (pair_queue.size() == 0);
    wait_obs(40);
    reg_expect(ADDR_DISCARD_COUNT, 32'h1, 32'hFFFF_FFFF, "DISCARD_COUNT after a gap at pair 100");
    reg_expect(ADDR_CAPTURE_COUNT, 32'h1, 32'hFFFF_FFFF, "CAPTURE_COUNT after the restarted capture");
    reg_expect(ADDR_IRQ_STATUS, 32'h2, 32'h2, "cap_discard event");
    irq_expect(1'b1, "cap_discard interrupt");
    reg_write(ADDR_IRQ_STATUS, 32'h2);
    model_bank(start, 0, q, r, s_min);
    check_model(0);

    // flag inside a capture: discarded, restarts after the flag on the new context
    // The engine finishes the first bank alone, so its counters can be read between the banks.
    note("flag inside a capture");
    reg_poll(ADDR_KAL_STATUS, 32'h1, 32'h1, 20, "engine takes the bank after a valid gap");
    reg_write(ADDR_KAL_CTRL, 32'h0);
    reg_write(ADDR_CAPTURE_TRIGGER, 32'h1);
    gain_at.push_back(obs_cycle + 2);
    gain_value.push_back(4'd6);
    on_announce_wait();
    queue_pairs(512, 150);
    pair_queue.push_back({3'b100, case_pairs[662]});
    queue_pairs(256, 256);
    wait (pair_queue.size() == 0);
    wait_obs(40);
    reg_expect(ADDR_DISCARD_COUNT, 32'h2, 32'hFFFF_FFFF, "DISCARD_COUNT after a flag inside a capture");
    reg_expect(ADDR_CAPTURE_COUNT, 32'h2, 32'hFFFF_FFFF, "CAPTURE_COUNT after the capture on the new context");
    expect_tap_status("after a flag inside a capture");

    // both banks are processed in order, each on its own context
    wait_bank_count(1, 60000.0);
    check_bank(context_index, counts, 1'b0, "bank after a valid gap");
    read_counts(counts);
    model_bank(start, 256, q, r, s_min);
    reg_write(ADDR_KAL_CTRL, 32'h1);
    wait_bank_count(2, 60000.0);
    check_bank(6, counts, 1'b0, "bank after a flag inside a capture");
    state_6 = bank_final;
    expect_state(context_index, case_state(1), "first context after the second bank");
    reg_expect(ADDR_ENGINE_WORD_COUNT, 32'h0, 32'hFFFF_FFFF, "engine words refused by OBS_CTRL");
    expect_sram(context_index, sram_direct[context_index], sram_conj[context_index], "taps of refused words");

    // capture after an announcement, before its flag: tagged with the applied context
    note("capture between an announcement and its flag");
    read_counts(counts);
    reg_write(ADDR_CAPTURE_TRIGGER, 32'h1);
    gain_change(7, 420, flag_cycle);
    announce_at = flag_cycle - 420;
    wait (obs_cycle >= announce_at + 20);
    queue_pairs(512, 256);
    wait (pair_queue.size() == 0);
    if (obs_cycle >= flag_cycle)
      fail("capture after an announcement ran into its flag");
    wait (obs_cycle > flag_cycle + 2);
    model_bank(state_6, 512, q, r, s_min);
    wait_bank_count(3, 60000.0);
    check_bank(6, counts, 1'b0, "capture between announcement and flag");
    expect_state(7, start, "announced context after a capture before its flag");

    // continuous capture with the engine stopped fills both banks and then waits
    reg_write(ADDR_KAL_CTRL, 32'h0);
    reg_write(ADDR_CAPTURE_COUNT, 32'h0);
    reg_write(ADDR_OBS_CTRL, 32'h2);
    ref_rate = 100;
    wait_obs(1200);
    reg_expect(ADDR_CAPTURE_COUNT, 32'h2, 32'hFFFF_FFFF, "continuous capture with the engine stopped");
    reg_write(ADDR_OBS_CTRL, 32'h0);
    ref_rate = 0;
    reg_write(ADDR_KAL_CTRL, 32'h1);
    wait_ns(3000.0);
    reg_read(ADDR_KAL_STATUS, data);
    if (data[0] != 1'b1)
      fail("engine does not take a full bank after KAL_CTRL is set");
    capture_beside_engine();
  endtask

  // while the engine holds either bank, a capture fills the other one without waiting for it
  task automatic capture_beside_engine();
    bit [31:0] data;
    bit [31:0] captured;
    int        held;
    int        previous;
    reg_read(ADDR_CAPTURE_STATUS, data);
    previous = (data[2:1] == 2'b10) ? 1 : (data[2:1] == 2'b01) ? 0 : -1;
    for (int round = 0; round < 2; round++) begin
      held = -1;
      for (int i = 0; i < 150 && held < 0; i++) begin
        reg_read(ADDR_CAPTURE_STATUS, data);
        if (data[2:1] == 2'b01 && previous != 0)
          held = 0;
        else if (data[2:1] == 2'b10 && previous != 1)
          held = 1;
        else
          wait_ns(400.0);
      end
      if (held < 0) begin
        fail($sformatf("engine takes no new bank after bank %0d (CAPTURE_STATUS 0x%08h)", previous, data));
        return;
      end
      reg_read(ADDR_CAPTURE_COUNT, captured);
      reg_write(ADDR_CAPTURE_TRIGGER, 32'h1);
      queue_pairs(0, 256);
      wait (pair_queue.size() == 0);
      wait_obs(40);
      reg_expect(ADDR_CAPTURE_COUNT, captured + 1, 32'hFFFF_FFFF,
                 $sformatf("capture while the engine holds bank %0d", held));
      reg_expect(ADDR_CAPTURE_STATUS, 32'(2 << held), 32'h6,
                 $sformatf("engine still on bank %0d after the capture beside it", held));
      previous = held;
    end
  endtask

  task automatic on_announce_wait();
    wait_obs(40);
  endtask

  // KALMAN CASES
  // run every bank of a case on its context, leaving the context while the engine writes
  task automatic kalman_case(string name, bit check_unity);
    bit [31:0]  counts [4];
    bit [31:0]  q;
    bit [31:0]  r;
    bit [31:0]  p_init;
    bit [31:0]  s_min;
    bit [287:0] state;
    int         context_index;
    int         banks;
    int         first_epoch;
    int         away;
    load_kalman_case(name);
    if (case_pairs.size() == 0)
      return;
    q = case_settings[0];
    r = case_settings[1];
    p_init = case_settings[2];
    s_min = case_settings[3];
    context_index = case_settings[4];
    banks = case_settings[5];
    kalman_setup(q, r, p_init, s_min, context_index);
    expect_state(context_index, case_state(0), {name, ": state after INIT_COMMAND"});
    reg_write(ADDR_KAL_CTRL, 32'h1);
    state = case_state(0);
    for (int bank = 0; bank < banks; bank++) begin
      model_bank(case_state(bank), 256 * bank, q, r, s_min);
      check_model(bank);
      if (state != case_state(bank))
        model_bank(state, 256 * bank, q, r, s_min);
      move_to(context_index, 32);
      read_counts(counts);
      capture_bank(256 * bank);
      first_epoch = epoch_set.size();
      sram_known[context_index] = 1'b0;
      engine_epochs(pairs_done_cycle, FOREVER, 1'b0);
      away = (context_index % 16 + 1 + $urandom_range(5)) % 8;
      leave_engine_context(away, first_epoch);
      if (bank_updates == 0)
        sram_known[context_index] = 1'b1;
      wait_bank_count(int'(counts[2]) + 1, 60000.0);
      wait_ns(100.0);
      check_bank(context_index, counts, 1'b1, $sformatf("%s bank %0d", name, bank));
      state = state_seen;
    end
    if (check_unity && bank_updates > 0)
      unity_check(name, step_direct[step_direct.size() - 1], step_conj[step_conj.size() - 1]);
  endtask

  // taps stay within 4 LSB (0.4%) of unity, an image below -48 dBc
  task automatic unity_check(string name, bit [143:0] direct, bit [143:0] conj);
    int center = (taps - 1) / 2;
    for (int k = 0; k < taps; k++)
      for (int part = 0; part < 2; part++) begin
        int value_direct = int'($signed(direct[24 * k + 12 * part +: 12]));
        int value_conj = int'($signed(conj[24 * k + 12 * part +: 12]));
        int unity = (k == center && part == 0) ? 1024 : 0;
        if (value_direct - unity > 4 || unity - value_direct > 4 || value_conj > 4 || value_conj < -4)
          fail($sformatf("%s: tap %0d part %0d is %0d and %0d, not within 4 of unity", name, k, part,
                         value_direct, value_conj));
      end
  endtask

  task automatic run_kalman();
    bit [31:0] data;
    valid_rate = 95;
    pin_gain = 4'd1;
    bring_up();
    upload_contexts(0, 7, 0);
    reg_write(ADDR_IRQ_ENABLE, 32'hC);

    // loop gain and phase with no imbalance
    kalman_case("kalman_loopgain", 1'b1);
    reg_expect(ADDR_IRQ_STATUS, 32'h4, 32'hC, "bank_done event without non-finite updates");
    irq_expect(1'b1, "bank_done interrupt");
    reg_write(ADDR_IRQ_STATUS, 32'hF);
    irq_expect(1'b0, "interrupts cleared");

    // zero reference with R = 0: nothing finite, nothing stored
    kalman_case("kalman_zero_ref", 1'b0);
    reg_expect(ADDR_IRQ_STATUS, 32'hC, 32'hC, "update_nonfinite and bank_done events");
    reg_write(ADDR_IRQ_STATUS, 32'hF);

    // huge initial covariance
    kalman_case("kalman_huge_p", 1'b0);
    kalman_case("kalman_corners", 1'b0);

    // write clears, longest update
    reg_read(ADDR_UPDATE_MAX_CYCLES, data);
    if (data == 0 || data > 96)
      fail($sformatf("UPDATE_MAX_CYCLES is %0d", data));
    clear_check(ADDR_UPDATE_MAX_CYCLES, "UPDATE_MAX_CYCLES");
    clear_check(ADDR_UPDATE_COUNT, "UPDATE_COUNT");
    clear_check(ADDR_NONFINITE_COUNT, "NONFINITE_COUNT");
    clear_check(ADDR_BANK_COUNT, "BANK_COUNT");
    clear_check(ADDR_ENGINE_WORD_COUNT, "ENGINE_WORD_COUNT");

    // initialization of every context at once
    reg_write(ADDR_P_INIT, 32'h4000_0000);
    reg_write(ADDR_INIT_COMMAND, 32'h100);
    reg_poll(ADDR_KAL_STATUS, 32'h2, 32'h0, 400, "init of every context");
    for (int i = 0; i < 3; i++) begin
      int context_index = $urandom_range(63);
      expect_state(context_index, {32'h4000_0000, 32'h0, 32'h4000_0000, 64'h0, 32'h4000_0000, 96'h0},
                   "state after init of every context");
    end

    // a bank counted just after a clear of BANK_COUNT
    clear_beside_bank();

    // a bank returned at its exact time to a capture that waits for it
    bank_hold_check();
  endtask

  task automatic clear_check(bit [11:0] address, string what);
    bit [31:0] data;
    reg_read(address, data);
    if (data == 0)
      fail($sformatf("%s is zero earlier its clear", what));
    reg_write(address, 32'h1);
    reg_expect(address, 32'h0, 32'hFFFF_FFFF, {what, " after a write"});
  endtask

  // BANK HOLD
  localparam int BANK_HOLD_CYCLES = 23194;    // rd_ready to rd_release, every update stored

  // A flop that samples another clock's signal at an edge coincident with its change may take either value.
  function automatic longint edge_after(longint time_ps, longint reference_ps, longint period_ps, bit coincident);
    longint offset = (time_ps - reference_ps) % period_ps;
    if (offset < 0)
      offset += period_ps;
    if (offset == 0 && coincident)
      return time_ps;
    return time_ps - offset + period_ps;
  endfunction

  // Bank A is taken as soon as it is full, bank B waits full behind it and capture C waits for a free bank. C must
  // take its first pair in the cycle that the handover and the engine's hold give. Flags in the cycle before it
  // and in that cycle bracket the start, since a flag discards a capture that is running or starts with it.
  task automatic bank_hold_check();
    bit [31:0] q;
    bit [31:0] r;
    bit [31:0] p_init;
    bit [31:0] s_min;
    bit [31:0] discards;
    bit [31:0] captures;
    bit [31:0] data;
    longint    obs_ps = longint'(obs_period * 1000.0);
    longint    kal_ps = longint'(kal_period * 1000.0);
    real       edge_ns;
    longint    sample_ps;
    longint    kal_edge_ps;
    longint    grant_ps;
    longint    take_ps;
    longint    closed_ps;
    longint    back_ps;
    longint    last_cycle;
    longint    first;
    longint    earliest;
    longint    latest;
    load_kalman_case("kalman_loopgain");
    q = case_settings[0];
    r = case_settings[1];
    p_init = case_settings[2];
    s_min = case_settings[3];
    reg_write(ADDR_OBS_CTRL, 32'h0);
    kalman_setup(q, r, p_init, s_min, active_context);
    reg_write(ADDR_KAL_CTRL, 32'h1);
    model_bank(case_state(0), 0, q, r, s_min);
    if (bank_updates != 254)
      fail($sformatf("bank hold: the case stores %0d updates, not every one", bank_updates));
    reg_read(ADDR_DISCARD_COUNT, discards);
    reg_read(ADDR_CAPTURE_COUNT, captures);

    // bank A, from the edge that samples its last pair
    capture_bank(0);
    @(posedge clk_obs);
    edge_ns = $realtime;
    sample_ps = longint'(edge_ns * 1000.0);
    last_cycle = obs_cycle;
    @(posedge clk_kal);
    edge_ns = $realtime;
    kal_edge_ps = longint'(edge_ns * 1000.0);
    if (last_cycle != pairs_done_cycle)
      fail("bank hold: last pair not sampled at the next edge");

    // first pair of capture C
    earliest = FOREVER;
    latest = 0;
    grant_ps = sample_ps + 3 * obs_ps;
    for (int coincident = 0; coincident < 4; coincident++) begin
      take_ps = edge_after(grant_ps, kal_edge_ps, kal_ps, coincident[0]) + 2 * kal_ps;
      closed_ps = take_ps + longint'(BANK_HOLD_CYCLES + 3) * kal_ps;
      back_ps = edge_after(closed_ps, sample_ps, obs_ps, coincident[1]) + 2 * obs_ps;
      first = last_cycle + (back_ps + 3 * obs_ps - sample_ps) / obs_ps;
      if (first < earliest)
        earliest = first;
      if (first > latest)
        latest = first;
    end

    // bank B full, then C
    reg_write(ADDR_CAPTURE_TRIGGER, 32'h1);
    queue_zero_reference(256);
    wait (pair_queue.size() == 0);
    reg_write(ADDR_CAPTURE_TRIGGER, 32'h1);
    wait (obs_cycle >= earliest - 200);
    flag_at.push_back(earliest - 1);
    flag_at.push_back(latest);
    for (int n = 0; n < 600; n++)
      pair_queue.push_back({3'b000, case_pairs[n % 256]});
    wait (pair_queue.size() == 0);
    wait_obs(40);

    reg_read(ADDR_DISCARD_COUNT, data);
    note($sformatf("bank hold: capture due at cycle %0d to %0d, %0d discarded", earliest, latest, data - discards));
    if (data - discards == 2)
      fail($sformatf("bank hold: the waiting capture started before cycle %0d, so the bank came back early",
                     earliest));
    else if (data - discards == 0)
      fail($sformatf("bank hold: the waiting capture had not started by cycle %0d, so the bank came back late",
                     latest));
    else if (data - discards != 1)
      fail($sformatf("bank hold: DISCARD_COUNT moved by %0d", data - discards));
    reg_expect(ADDR_CAPTURE_COUNT, captures + 3, 32'hFFFF_FFFF, "bank hold: captures A, B and C");
  endtask

  // CLEAR BESIDE A BANK COUNT
  localparam int DROPPED_BANK_CYCLES = 320;    // rd_ready to rd_release, loop gain not finite

  // A BANK_COUNT clear acts at one clk_kal edge, so a bank counted one or two edges later must be kept. Banks of a
  // zero reference are short, so captures are repeated until one puts its count at such an edge after a clear.
  task automatic clear_beside_bank();
    bit [31:0] banks;
    bit [31:0] nonfinite;
    bit        placed;
    longint    obs_ps = longint'(obs_period * 1000.0);
    longint    kal_ps = longint'(kal_period * 1000.0);
    longint    apb_ps = longint'(apb_period * 1000.0);
    real       edge_ns;
    longint    sample_ps;
    longint    kal_edge_ps;
    longint    apb_edge_ps;
    longint    grant_ps;
    longint    count_early;
    longint    count_late;
    longint    clear_early;
    longint    clear_late;
    longint    last_cycle;
    int        saved_rate = valid_rate;
    placed = 1'b0;
    valid_rate = 0;
    reg_write(ADDR_KAL_CTRL, 32'h1);

    // The trigger write ends on a pclk edge, so the pairs start a varying number of clk_obs cycles later to move
    // the bank against pclk.
    for (int attempt = 0; attempt < 40 && !placed; attempt++) begin
      reg_read(ADDR_BANK_COUNT, banks);
      reg_read(ADDR_NONFINITE_COUNT, nonfinite);
      reg_write(ADDR_CAPTURE_TRIGGER, 32'h1);
      wait_obs(attempt % 11);
      queue_zero_reference(256);
      wait (pair_queue.size() == 0);

      // edges after the last pair
      @(posedge clk_obs);
      edge_ns = $realtime;
      sample_ps = longint'(edge_ns * 1000.0);
      last_cycle = obs_cycle;
      @(posedge clk_kal);
      edge_ns = $realtime;
      kal_edge_ps = longint'(edge_ns * 1000.0);
      @(posedge pclk);
      edge_ns = $realtime;
      apb_edge_ps = longint'(edge_ns * 1000.0);
      if (last_cycle != pairs_done_cycle)
        fail("clear beside a bank: last pair not sampled at the next edge");

      // edge that counts the bank, one after rd_release
      grant_ps = sample_ps + 3 * obs_ps;
      count_early = edge_after(grant_ps, kal_edge_ps, kal_ps, 1'b1) + longint'(DROPPED_BANK_CYCLES + 4) * kal_ps;
      count_late = edge_after(grant_ps, kal_edge_ps, kal_ps, 1'b0) + longint'(DROPPED_BANK_CYCLES + 4) * kal_ps;

      // The clear is sent at the pclk edge after the one that takes it and acts three clk_kal edges after the
      // synchronizer first sees it.
      for (longint send_ps = apb_edge_ps + 2 * apb_ps; send_ps < count_early && !placed; send_ps += apb_ps) begin
        clear_early = edge_after(send_ps, kal_edge_ps, kal_ps, 1'b1) + 3 * kal_ps;
        clear_late = edge_after(send_ps, kal_edge_ps, kal_ps, 1'b0) + 3 * kal_ps;
        if (count_early - clear_late >= kal_ps && count_late - clear_early <= 2 * kal_ps) begin
          placed = 1'b1;
          edge_ns = $realtime;
          wait_ns(real'(send_ps - 2 * apb_ps) / 1000.0 - edge_ns + 1.0);
          reg_write(ADDR_BANK_COUNT, 32'h1);
          note($sformatf("clear beside a bank: clear at %0d ps, bank counted at %0d ps", clear_early,
                         count_early));
        end
      end

      // bank returned, every update dropped
      edge_ns = $realtime;
      wait_ns(real'(count_late) / 1000.0 - edge_ns + 40.0 * kal_period);
      reg_expect(ADDR_NONFINITE_COUNT, nonfinite + 254, 32'hFFFF_FFFF, "clear beside a bank: a dropped bank");
      reg_expect(ADDR_BANK_COUNT, placed ? 32'h1 : banks + 1, 32'hFFFF_FFFF,
                 placed ? "clear beside a bank: bank counted just after a clear" : "clear beside a bank: BANK_COUNT");
    end
    valid_rate = saved_rate;
    if (!placed)
      fail("clear beside a bank: no bank was counted within two clk_kal edges after a clear");
  endtask

  // RESETS ALONE IN TRAFFIC
  // an access at the first pclk edge after a reset ends; it completes with pslverr and no effect, or applies
  task automatic first_access_write(bit [11:0] address, bit [31:0] data, output bit applied);
    bit [31:0] read_data;
    bit        error;
    apb_access(1'b1, address, data, read_data, error);
    applied = !error;
  endtask

  task automatic prepare_engine(output bit [31:0] settings [4], output int context_index);
    load_kalman_case("kalman_workload");
    for (int i = 0; i < 4; i++)
      settings[i] = case_settings[i];
    context_index = case_settings[4];
  endtask

  task automatic run_reset_alone();
    bit [31:0]  settings [4];
    bit [31:0]  counts [4];
    bit [31:0]  data;
    bit [287:0] state;
    int         context_index;
    int         first_epoch_mark;
    bit         applied;
    longint     flag_cycle;
    valid_rate = 90;
    pin_gain = 4'd2;
    bring_up();
    upload_contexts(0, 7, 0);
    prepare_engine(settings, context_index);
    kalman_setup(settings[0], settings[1], settings[2], settings[3], context_index);
    reg_write(ADDR_KAL_CTRL, 32'h1);
    reg_write(ADDR_IRQ_ENABLE, 32'h4);

    // rst_obs_n while the engine reads a bank: the engine keeps it
    move_to(context_index, 40);
    model_bank(case_state(0), 0, settings[0], settings[1], settings[3]);
    read_counts(counts);
    capture_bank(0);
    first_epoch_mark = epoch_set.size();
    sram_known[context_index] = 1'b0;
    engine_epochs(pairs_done_cycle, FOREVER, 1'b0);
    leave_engine_context(2, first_epoch_mark);
    wait_ns(150.0);
    rst_obs_n = 1'b0;
    wait_ns(RESET_MIN_NS + $urandom_range(40));
    rst_obs_n = 1'b1;
    counts[3] = 32'hFFFF_FFFF;
    first_access_write(ADDR_TEMP_BIN, 32'h1, applied);
    if (applied) begin
      bin_now = 1;
      active_context = 16 + gain_now;
      void'(add_epoch(context_set(active_context), apb_setup_cycle, obs_cycle + 80, FOREVER, 1'b0));
    end
    reg_expect(ADDR_TEMP_BIN, applied ? 32'h1 : 32'h0, 32'hFFFF_FFFF, "first access after rst_obs_n");
    wait_obs(40);
    expect_tap_status("after rst_obs_n in traffic");
    if (applied)
      write_bin(0);
    reg_expect(ADDR_OBS_CTRL, 32'h1, 32'hFFFF_FFFF, "OBS_CTRL after rst_obs_n");
    reg_expect(ADDR_CAPTURE_COUNT, 32'h0, 32'hFFFF_FFFF, "CAPTURE_COUNT after rst_obs_n");
    reg_expect(ADDR_Q, settings[0], 32'hFFFF_FFFF, "Q kept over rst_obs_n");
    for (int gain = 0; gain <= 7; gain++)
      if (gain != context_index)
        expect_sram(gain, sram_direct[gain], sram_conj[gain], "tap SRAM kept over rst_obs_n");
    wait_bank_count(int'(counts[2]) + 1, 60000.0);
    wait_ns(100.0);
    check_bank(context_index, counts, 1'b1, "bank read through rst_obs_n");
    state = bank_final;

    // rst_obs_n during a pending change: release loads the announced gain, the late flag changes nothing
    gain_change((gain_now + 3) % 8, 400, flag_cycle);
    wait_obs(60);
    rst_obs_n = 1'b0;
    wait_ns(RESET_MIN_NS);
    rst_obs_n = 1'b1;
    wait (obs_cycle > flag_cycle + 40);
    expect_tap_status("after rst_obs_n inside a pending change");

    // rst_kal_n while a bank fills: the bank is kept and processed after release
    move_to(context_index, 40);
    model_bank(state, 256, settings[0], settings[1], settings[3]);
    reg_write(ADDR_CAPTURE_TRIGGER, 32'h1);
    queue_pairs(256, 256);
    wait (pair_queue.size() < 160);
    rst_kal_n = 1'b0;
    wait_ns(RESET_MIN_NS + $urandom_range(40));
    rst_kal_n = 1'b1;
    first_access_write(ADDR_Q, 32'h3F80_0000, applied);
    reg_expect(ADDR_Q, applied ? 32'h3F80_0000 : 32'h0, 32'hFFFF_FFFF, "first access after rst_kal_n");
    wait (pair_queue.size() == 0);
    pairs_done_time = $realtime;
    leave_engine_context(3, epoch_set.size());
    reg_write(ADDR_Q, 32'h0);
    check_reset_values(1'b0, 1'b1, 1'b0, "after rst_kal_n in traffic");
    reg_expect(ADDR_IRQ_ENABLE, 32'h4, 32'hFFFF_FFFF, "IRQ_ENABLE kept over rst_kal_n");
    expect_state(context_index, state, "state SRAM kept over rst_kal_n");
    reg_write(ADDR_Q, settings[0]);
    reg_write(ADDR_R, settings[1]);
    reg_write(ADDR_P_INIT, settings[2]);
    reg_write(ADDR_S_MIN, settings[3]);
    read_counts(counts);
    sram_known[context_index] = 1'b0;
    reg_write(ADDR_KAL_CTRL, 32'h1);
    wait_bank_count(1, 60000.0);
    wait_ns(100.0);
    check_bank(context_index, counts, 1'b1, "bank filled through rst_kal_n");

    // rst_apb_n in traffic: the fast domains keep their registers
    reg_write(ADDR_IRQ_ENABLE, 32'hF);
    wait_ns(3.0 * apb_period);
    rst_apb_n = 1'b0;
    wait_ns(RESET_MIN_NS + $urandom_range(30));
    rst_apb_n = 1'b1;
    reg_expect(ADDR_Q, settings[0], 32'hFFFF_FFFF, "first access after rst_apb_n");
    check_reset_values(1'b0, 1'b0, 1'b1, "after rst_apb_n in traffic");
    reg_expect(ADDR_KAL_CTRL, 32'h1, 32'hFFFF_FFFF, "KAL_CTRL kept over rst_apb_n");
    reg_expect(ADDR_BANK_COUNT, 32'h1, 32'hFFFF_FFFF, "BANK_COUNT kept over rst_apb_n");
    expect_tap_status("after rst_apb_n in traffic");
    irq_expect(1'b0, "irq after rst_apb_n");
  endtask

  // RESETS AT THEIR MINIMUM LENGTH
  // random traffic, captures and engine work, then one reset or all of them for exactly 100 ns
  task automatic reset_event(int kind, int order);
    bit [31:0] data;
    string     what;
    what = $sformatf("reset event %0d order %0d", kind, order);
    case (kind)
      0: pulse_reset(0, RESET_MIN_NS);
      1: pulse_reset(1, RESET_MIN_NS);
      2: pulse_reset(2, RESET_MIN_NS);
      default: reset_all(RESET_MIN_NS, order);
    endcase
    wait_domains_up();
    if (kind == 0 || kind == 3) begin
      check_reset_values(1'b1, 1'b0, 1'b0, what);
      reg_write(ADDR_OBS_CTRL, 32'h0);
    end
    if (kind == 1 || kind == 3) begin
      check_reset_values(1'b0, 1'b1, 1'b0, what);
      reg_write(ADDR_Q, random_settings[0]);
      reg_write(ADDR_R, random_settings[1]);
      reg_write(ADDR_P_INIT, random_settings[2]);
      reg_write(ADDR_KAL_CTRL, 32'h1);
    end
    if (kind == 2 || kind == 3)
      check_reset_values(1'b0, 1'b0, 1'b1, what);
  endtask

  bit [31:0] random_settings [3];
  bit        events_quiet = 1'b1;          // no event may set IRQ_STATUS right after a reset

  task automatic run_reset_min();
    bit [31:0]  settings [4];
    bit [31:0]  counts [4];
    bit [31:0]  data;
    int         context_index;
    int         kinds [8];
    int         saved_rate;
    valid_rate = 70 + $urandom_range(30);
    pin_gain = 4'($urandom_range(3));
    bring_up();
    upload_contexts(0, 3, 0);
    prepare_engine(settings, context_index);
    upload_random(context_index);
    random_settings[0] = settings[0];
    random_settings[1] = settings[1];
    random_settings[2] = settings[2];

    // engine on banks with a zero reference, so no tap word is written
    reg_write(ADDR_Q, settings[0]);
    reg_write(ADDR_R, settings[1]);
    reg_write(ADDR_P_INIT, settings[2]);
    reg_write(ADDR_INIT_COMMAND, 32'h100);
    reg_write(ADDR_KAL_CTRL, 32'h1);
    ref_rate = 100;
    ref_zero = 1'b1;
    events_quiet = 1'b0;

    // each reset alone, all together in four release orders
    kinds = '{0, 1, 2, 3, 3, 3, 3, 0};
    kinds.shuffle();
    for (int i = 0; i < 8; i++) begin
      reg_write(ADDR_OBS_CTRL, 32'h2);
      if (i == 5)
        gain_switch((gain_now + 1) % 4, 32 + $urandom_range(20));
      wait_ns(200.0 + $urandom_range(2500));
      reset_event(kinds[i], i % 4);

      // captures go on and the engine takes a bank, whatever the release order
      if (kinds[i] == 0 || kinds[i] == 2) begin
        pulse_reset(1, RESET_MIN_NS);
        wait_domains_up();
        reg_write(ADDR_Q, settings[0]);
        reg_write(ADDR_R, settings[1]);
        reg_write(ADDR_P_INIT, settings[2]);
        reg_write(ADDR_KAL_CTRL, 32'h1);
      end
      saved_rate = valid_rate;
      valid_rate = 100;
      reg_write(ADDR_CAPTURE_COUNT, 32'h0);
      reg_write(ADDR_OBS_CTRL, 32'h2);
      wait_obs(700);
      reg_write(ADDR_OBS_CTRL, 32'h0);
      valid_rate = saved_rate;
      reg_read(ADDR_CAPTURE_COUNT, data);
      if (data == 0)
        fail($sformatf("no bank filled after reset event %0d (kind %0d)", i, kinds[i]));
      reg_poll(ADDR_KAL_STATUS, 32'h1, 32'h1, 20, $sformatf("engine takes a bank after reset event %0d", i));
    end
    ref_rate = 0;
    ref_zero = 1'b0;

    // a known bank still comes out exact
    reset_all(RESET_MIN_NS, 0);
    wait_domains_up();
    kalman_setup(settings[0], settings[1], settings[2], settings[3], context_index);
    reg_write(ADDR_KAL_CTRL, 32'h1);
    model_bank(case_state(0), 0, settings[0], settings[1], settings[3]);
    bank_on_context(context_index, 0, counts);
    wait_bank_count(int'(counts[2]) + 1, 60000.0);
    wait_ns(100.0);
    check_bank(context_index, counts, 1'b1, "known bank after minimum-length resets");
  endtask

  // capture a bank at a context, then move away earlier the engine writes its words
  task automatic bank_on_context(int context_index, int first_pair, output bit [31:0] counts [4]);
    int first_epoch;
    move_to(context_index, 40);
    read_counts(counts);
    capture_bank(first_pair);
    first_epoch = epoch_set.size();
    sram_known[context_index] = 1'b0;
    engine_epochs(pairs_done_cycle, FOREVER, 1'b0);
    leave_engine_context((context_index % 16 + 1 + $urandom_range(2)) % 4, first_epoch);
  endtask

  // RESETS IN EACH CYCLE OF A TRANSFER BETWEEN CLOCKS
  // engine period in kal cycles, from the update count over a few microseconds
  task automatic update_period(output int period);
    bit [31:0] first;
    bit [31:0] last;
    real       start;
    reg_read(ADDR_UPDATE_COUNT, first);
    start = $realtime;
    wait_ns(3000.0);
    reg_read(ADDR_UPDATE_COUNT, last);
    if (last - first < 4) begin
      fail("engine does not advance");
      period = 80;
      return;
    end
    period = int'($floor(($realtime - start) / kal_period / real'(last - first) + 0.5));
  endtask

  task automatic run_reset_transfer();
    bit [31:0]  settings [4];
    bit [31:0]  counts [4];
    bit [31:0]  data;
    bit [143:0] old_word;
    bit [143:0] new_word;
    bit [143:0] word;
    int         context_index;
    int         period;
    int         target;
    valid_rate = 100;
    pin_gain = 4'd1;
    bring_up();
    upload_contexts(0, 7, 0);
    prepare_engine(settings, context_index);
    kalman_setup(settings[0], settings[1], settings[2], settings[3], context_index);
    reg_write(ADDR_KAL_CTRL, 32'h1);

    // TAP WRITE-BACK, rst_obs_n at each phase of the engine's period
    move_to(context_index, 40);
    model_bank(case_state(0), 0, settings[0], settings[1], settings[3]);
    read_counts(counts);
    chain_base = context_set(context_index);
    capture_bank(0);
    sram_known[context_index] = 1'b0;
    engine_epochs(pairs_done_cycle, FOREVER, 1'b0);
    engine_chain = 1'b1;
    wait_ns(800.0);
    update_period(period);
    note($sformatf("engine period %0d kal cycles", period));
    for (int phase = 0; phase <= period; phase++) begin
      rst_obs_n = 1'b0;
      wait_ns(RESET_MIN_NS);
      rst_obs_n = 1'b1;
      wait_kal(2 * period + 1 - int'(RESET_MIN_NS / kal_period));
    end
    engine_chain = 1'b0;
    wait_bank_count(int'(counts[2]) + 1, 60000.0);
    epoch_deadline[epoch_set.size() - 1] = obs_cycle + 200;
    wait_ns(100.0);
    check_bank(context_index, counts, 1'b1, "bank through rst_obs_n at each phase");

    // TAP UPLOAD, rst_apb_n in each pclk cycle and rst_obs_n in each obs cycle of the command
    target = 16 + 2;
    upload_random(target);
    for (int cycle = 0; cycle < 12; cycle++) begin
      old_word = sram_direct[target];
      new_word = random_word(1'b1);
      stage_word(target, 1'b0, new_word);
      fork
        begin
          bit [31:0] read_data;
          bit        error;
          apb_access(1'b1, ADDR_TAP_COMMAND, 32'h1, read_data, error);
        end
        begin
          wait (apb_psel);
          repeat (cycle) @(negedge pclk);
          #(apb_period * $urandom_range(99) / 100.0);
          pulse_reset(2, RESET_MIN_NS);
        end
      join
      wait_ns(5.0 * apb_period);
      upload_outcome(target, old_word, new_word, $sformatf("rst_apb_n %0d pclk cycles into a tap upload", cycle));
    end
    for (int cycle = 0; cycle < 40; cycle++) begin
      old_word = sram_direct[target];
      new_word = random_word(1'b1);
      stage_word(target, 1'b0, new_word);
      fork
        begin
          bit [31:0] read_data;
          bit        error;
          apb_access(1'b1, ADDR_TAP_COMMAND, 32'h1, read_data, error);
        end
        begin
          wait (apb_psel);
          wait (obs_cycle >= apb_setup_cycle + cycle);
          pulse_reset(0, RESET_MIN_NS);
        end
      join
      wait_domains_up();
      upload_outcome(target, old_word, new_word, $sformatf("rst_obs_n %0d obs cycles into a tap upload", cycle));
    end

    // BANK HANDOVER, each reset at each cycle around the end of a fill
    for (int which = 0; which < 2; which++)
      for (int offset = -2; offset < 22; offset++) begin
        reset_all(RESET_MIN_NS, 0);
        wait_domains_up();
        reg_write(ADDR_OBS_CTRL, 32'h0);
        reg_write(ADDR_Q, settings[0]);
        reg_write(ADDR_R, settings[1]);
        reg_write(ADDR_P_INIT, settings[2]);
        reg_write(ADDR_KAL_CTRL, 32'h1);
        reg_write(ADDR_CAPTURE_TRIGGER, 32'h1);
        queue_zero_reference(256);
        wait (pair_queue.size() == 0);
        if (which == 0) begin
          wait_obs(offset + 2);
          pulse_reset(0, RESET_MIN_NS);
        end else begin
          wait_kal(offset + 2);
          pulse_reset(1, RESET_MIN_NS);
        end
        wait_domains_up();
        if (which == 1) begin
          reg_write(ADDR_Q, settings[0]);
          reg_write(ADDR_R, settings[1]);
          reg_write(ADDR_P_INIT, settings[2]);
          reg_write(ADDR_KAL_CTRL, 32'h1);
        end
        reg_write(ADDR_OBS_CTRL, 32'h0);
        reg_write(ADDR_CAPTURE_COUNT, 32'h0);
        reg_write(ADDR_CAPTURE_TRIGGER, 32'h1);
        queue_zero_reference(256);
        wait (pair_queue.size() == 0);
        wait_obs(20);
        reg_expect(ADDR_CAPTURE_COUNT, 32'h1, 32'hFFFF_FFFF,
                   $sformatf("capture after %s at %0d cycles past a fill", which ? "rst_kal_n" : "rst_obs_n",
                             offset));
        engine_took_bank($sformatf("%s at %0d cycles past a fill", which ? "rst_kal_n" : "rst_obs_n", offset));
      end

    // a known bank still comes out exact
    reset_all(RESET_MIN_NS, 0);
    wait_domains_up();
    kalman_setup(settings[0], settings[1], settings[2], settings[3], context_index);
    reg_write(ADDR_KAL_CTRL, 32'h1);
    model_bank(case_state(0), 0, settings[0], settings[1], settings[3]);
    bank_on_context(context_index, 0, counts);
    wait_bank_count(int'(counts[2]) + 1, 60000.0);
    wait_ns(100.0);
    check_bank(context_index, counts, 1'b1, "known bank after resets in transfers");
  endtask

  task automatic queue_zero_reference(int count);
    for (int n = 0; n < count; n++)
      pair_queue.push_back({27'b0, 24'($urandom)});
  endtask

  task automatic engine_took_bank(string what);
    bit [31:0] status;
    bit [31:0] banks;
    for (int i = 0; i < 20; i++) begin
      reg_read(ADDR_KAL_STATUS, status);
      reg_read(ADDR_BANK_COUNT, banks);
      if (status[0] || banks != 0)
        return;
    end
    fail({what, ": the engine takes no bank"});
  endtask

  // an upload cut by a reset leaves the old word or the new one, and the next upload works
  task automatic upload_outcome(int target, bit [143:0] old_word, bit [143:0] new_word, string what);
    bit [143:0] word;
    reg_poll(ADDR_TAP_COMMAND_STATUS, 32'h1, 32'h0, 50, what);
    readback(target, 1'b0, word);
    if (word == new_word)
      sram_direct[target] = new_word;
    else if (word != old_word)
      fail($sformatf("%s: SRAM holds %h, neither the old word %h nor the new %h", what, word, old_word,
                     new_word));
  endtask

  // KALMAN STATE STORE
  // rst_kal_n at each cycle of the engine's period; the state read back is the one after a whole update
  task automatic run_state_store();
    bit [31:0]  settings [4];
    bit [31:0]  counts [4];
    bit [287:0] state;
    bit [287:0] read_back;
    int         context_index;
    int         period;
    int         found;
    int         depth [int];
    valid_rate = 100;
    pin_gain = 4'd3;
    bring_up();
    upload_contexts(0, 7, 0);
    prepare_engine(settings, context_index);
    kalman_setup(settings[0], settings[1], settings[2], settings[3], context_index);
    reg_write(ADDR_KAL_CTRL, 32'h1);
    move_to(context_index, 40);
    reg_read(ADDR_UPDATE_MAX_CYCLES, counts[0]);
    state = case_state(0);
    period = 0;
    for (int phase = 0; phase <= period + 1; phase++) begin
      int         first_epoch;
      bit [143:0] previous_direct;
      bit [143:0] previous_conj;
      bit [143:0] word_direct;
      bit [143:0] word_conj;
      int         word_found;
      model_bank(state, 0, settings[0], settings[1], settings[3]);
      if (phase == 0) begin
        readback(context_index, 1'b0, previous_direct);
        readback(context_index, 1'b1, previous_conj);
      end else begin
        previous_direct = word_direct;
        previous_conj = word_conj;
      end
      move_to(context_index, 40);
      capture_bank(0);
      first_epoch = epoch_set.size();
      engine_epochs(pairs_done_cycle, FOREVER, 1'b0);
      leave_engine_context((context_index + 1) % 4, first_epoch);
      if (phase == 0) begin
        wait_ns(600.0);
        update_period(period);
        note($sformatf("engine period %0d kal cycles", period));
        if (period > 120)
          period = 120;
      end else begin
        wait_kal(480 + phase);
      end
      rst_kal_n = 1'b0;
      wait_ns(RESET_MIN_NS);
      rst_kal_n = 1'b1;

      // a word held in the link may still land after the reset, none is formed after it
      for (int e = first_epoch; e < epoch_set.size(); e++)
        epoch_latest[e] = obs_cycle + 64;
      wait_domains_up();
      reg_write(ADDR_Q, settings[0]);
      reg_write(ADDR_R, settings[1]);
      reg_write(ADDR_P_INIT, settings[2]);
      reg_write(ADDR_S_MIN, settings[3]);
      read_state(context_index, read_back);
      found = -1;
      for (int k = 0; k < step_state.size(); k++)
        if (step_state[k] == read_back)
          found = k;
      if (found < 0)
        fail($sformatf("state after rst_kal_n in phase %0d is no whole update: g 0x%08h P00 0x%08h P22 0x%08h",
                       phase, state_word(read_back, 0), state_word(read_back, 3), state_word(read_back, 8)));
      else
        depth[found] = 1;

      // the tap words are one pair, from a stored update no later than the state
      readback(context_index, 1'b0, word_direct);
      readback(context_index, 1'b1, word_conj);
      word_found = (word_direct == previous_direct && word_conj == previous_conj) ? 0 : -1;
      for (int k = 0; k < step_direct.size(); k++)
        if (word_direct == step_direct[k] && word_conj == step_conj[k] && (found < 0 || k < found))
          word_found = k + 1;
      if (word_found < 0)
        fail($sformatf("tap words after rst_kal_n in phase %0d are no pair of one stored update: %h %h", phase,
                       word_direct, word_conj));
      sram_direct[context_index] = word_direct;
      sram_conj[context_index] = word_conj;
      sram_known[context_index] = 1'b1;
      state = read_back;
      reg_write(ADDR_KAL_CTRL, 32'h1);
    end
    note($sformatf("resets left the state after %0d different update counts", depth.size()));

    // a known bank still comes out exact
    kalman_setup(settings[0], settings[1], settings[2], settings[3], context_index);
    model_bank(case_state(0), 0, settings[0], settings[1], settings[3]);
    bank_on_context(context_index, 0, counts);
    wait_bank_count(int'(counts[2]) + 1, 60000.0);
    wait_ns(100.0);
    check_bank(context_index, counts, 1'b1, "known bank after resets in state stores");
  endtask

  // TEST MODE
  // The run pulses scan_clk itself and raises scan_en only while scan_clk is low, so nothing is shifted and each
  // fall of scan_en gives one burst of the fast clock that test_occ_sel picks. In capture mode scan_clk also
  // clocks the pclk domain, so the APB pins are driven around scan_clk edges there.
  bit [24:0]  burst_stream [$];            // west pins at each clk_obs pulse of the bursts, {valid, q, i}
  bit [143:0] burst_direct;
  bit [143:0] burst_conj;

  task automatic scan_pulse();
    #(5.0) scan_clk = 1'b1;
    #(5.0) scan_clk = 1'b0;
  endtask

  // the output register holds the sample of the seventh pulse back
  task automatic burst_output_check(string what);
    int               j = burst_stream.size() - latency;
    bit               valid;
    longint           acc_i;
    longint           acc_q;
    longint           sum;
    bit signed [15:0] expect_i;
    bit signed [15:0] expect_q;
    valid = j >= 0 && burst_stream[j][24];
    acc_i = 0;
    acc_q = 0;
    for (int k = 0; k < taps; k++) begin
      longint xi;
      longint xq;
      longint hr;
      longint hi;
      longint gr;
      longint gi;
      if (j - k < 0 || !burst_stream[j - k][24])
        continue;
      xi = longint'($signed(burst_stream[j - k][11:0]));
      xq = longint'($signed(burst_stream[j - k][23:12]));
      hr = longint'($signed(burst_direct[24 * k +: 12]));
      hi = longint'($signed(burst_direct[24 * k + 12 +: 12]));
      gr = longint'($signed(burst_conj[24 * k +: 12]));
      gi = longint'($signed(burst_conj[24 * k + 12 +: 12]));
      acc_i += hr * xi - hi * xq + gr * xi + gi * xq;
      acc_q += hr * xq + hi * xi + gi * xi - gr * xq;
    end
    sum = (acc_i + 64) >>> 7;
    expect_i = (sum > 32767) ? 16'sd32767 : (sum < -32768) ? -16'sd32768 : 16'(sum);
    sum = (acc_q + 64) >>> 7;
    expect_q = (sum > 32767) ? 16'sd32767 : (sum < -32768) ? -16'sd32768 : 16'(sum);
    if (eq_valid !== valid || (valid && (eq_i !== expect_i || eq_q !== expect_q)))
      fail($sformatf("%s: after %0d clk_obs pulses in capture mode eq_valid %0d i %0d q %0d, expected valid %0d i %0d q %0d",
                     what, burst_stream.size(), eq_valid, $signed(eq_i), $signed(eq_q), valid, expect_i, expect_q));
  endtask

  // one capture burst; two clk_obs pulses take the west pins as held, two clk_kal pulses leave the filter alone
  task automatic test_burst();
    #(10.0) scan_en = 1'b1;
    #(20.0) scan_en = 1'b0;
    #(30.0);
    if (!test_occ_sel) begin
      burst_stream.push_back({obs_valid, obs_q, obs_i});
      burst_stream.push_back({obs_valid, obs_q, obs_i});
    end
    burst_output_check(test_occ_sel ? "clk_kal burst" : "clk_obs burst");
  endtask

  function automatic void hold_random_sample(bit valid);
    obs_valid = valid;
    obs_i = 12'($urandom);
    obs_q = 12'($urandom);
  endfunction

  // One burst of either controller, with time for its selection to settle when it changes
  task automatic select_burst(bit select_kal);
    if (test_occ_sel != select_kal) begin
      test_occ_sel = select_kal;
      wait_ns(30.0);
    end
    test_burst();
  endtask

  // One transfer on scan_clk. Held for hold_ns before its first edge, it must see no pclk. A fast register is
  // not answered in the first quiet cycles, which burst only the other controller, if any, and then gets one
  // burst of its own per cycle.
  task automatic scan_access(input bit write, input bit [11:0] address, input bit [31:0] data, input real hold_ns,
                             input int quiet, input int quiet_select, input int select, output bit [31:0] read_data,
                             output bit error);
    int cycles;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    for (int t = 0; t < int'(hold_ns); t++) begin
      #(1.0);
      if (apb_pready === 1'b1) begin
        fail($sformatf("access to 0x%03h answered on pclk in capture mode", address));
        break;
      end
    end
    scan_pulse();
    apb_penable = 1'b1;
    cycles = 0;
    while (apb_pready !== 1'b1 && cycles < 60) begin
      if (cycles < quiet && quiet_select >= 0)
        select_burst(1'(quiet_select));
      else if (cycles >= quiet && select >= 0)
        select_burst(1'(select));
      scan_pulse();
      cycles++;
    end
    if (cycles == 60)
      fail($sformatf("access to 0x%03h never completed in capture mode", address));
    if (cycles < quiet)
      fail($sformatf("access to 0x%03h completed after %0d scan_clk cycles with its domain stopped", address,
                     cycles));
    read_data = apb_prdata;
    error = apb_pslverr;
    scan_pulse();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic run_test_mode();
    bit [31:0]  settings [4];
    bit [31:0]  data;
    bit         error;
    bit [287:0] kept;
    int         context_index;
    int         second_latency;
    valid_rate = 100;
    pin_gain = 4'($urandom_range(7));
    bring_up();
    upload_contexts(0, 7, 0);

    // every state from P_INIT, then a different P_INIT that an init in test mode would store
    prepare_engine(settings, context_index);
    kalman_setup(settings[0], settings[1], settings[2], settings[3], 32'h100);
    kept = {settings[2], 32'h0, settings[2], 64'h0, settings[2], 96'h0};
    expect_state(context_index, kept, "state after the init of every context");
    reg_write(ADDR_P_INIT, 32'h4000_0000);
    if (!sram_known[active_context])
      fail("the active tap set is not known");
    burst_direct = sram_direct[active_context];
    burst_conj = sram_conj[active_context];

    // quiet west pins, filter check stopped
    valid_rate = 0;
    tracker_drain();
    tracker_on = 1'b0;
    @(negedge clk_obs);
    pins_held = 1'b1;
    obs_valid = 1'b0;
    ref_valid = 1'b0;

    // CAPTURE MODE
    test_occ_sel = 1'b0;
    test_mode = 1'b1;
    wait_ns(400.0);
    burst_stream.delete();
    burst_output_check("capture mode before any burst");

    // pclk registers on scan_clk
    scan_access(1'b0, ADDR_ID, 32'h0, 100.0, 0, -1, -1, data, error);
    if (error || data != ID_VALUE)
      fail($sformatf("ID read on scan_clk gives 0x%08h, pslverr %0d", data, error));
    scan_access(1'b0, ADDR_DOMAIN_STATUS, 32'h0, 0.0, 0, -1, -1, data, error);
    if (error || data != 32'h0)
      fail($sformatf("DOMAIN_STATUS read on scan_clk gives 0x%08h, pslverr %0d", data, error));

    // clk_obs pattern, each burst moves the filter on by two samples
    for (int b = 0; b < 8; b++) begin
      hold_random_sample(b != 2 && b != 5);
      test_burst();
    end

    // clk_kal pattern: the filter holds, and an engine command waits through clk_obs bursts for clk_kal ones
    hold_random_sample(1'b1);
    scan_access(1'b1, ADDR_INIT_COMMAND, 32'(context_index), 0.0, 6, 0, 1, data, error);
    if (error)
      fail("INIT_COMMAND in capture mode answered with pslverr");
    repeat (8)
      test_burst();
    scan_access(1'b0, ADDR_KAL_STATUS, 32'h0, 0.0, 6, -1, 1, data, error);
    if (error || data[1])
      fail($sformatf("KAL_STATUS after an init in capture mode reads 0x%08h, pslverr %0d", data, error));
    scan_access(1'b0, ADDR_P_INIT, 32'h0, 0.0, 6, -1, 1, data, error);
    if (error || data != 32'h4000_0000)
      fail($sformatf("P_INIT read in capture mode gives 0x%08h, pslverr %0d", data, error));

    // clk_obs pattern again: a register of the domain waits through clk_kal bursts for its own, and the filter
    // goes on where it stood
    scan_access(1'b0, ADDR_TEMP_BIN, 32'h0, 0.0, 6, 1, 0, data, error);
    if (error || data != 32'(bin_now))
      fail($sformatf("TEMP_BIN read in capture mode gives 0x%08h, pslverr %0d", data, error));
    for (int b = 0; b < 4; b++) begin
      hold_random_sample(b != 1);
      select_burst(1'b0);
    end

    // FUNCTIONAL MODE
    // The functional clocks come back some ten cycles after test_mode falls, so the first access waits for them.
    test_mode = 1'b0;
    pins_held = 1'b0;
    repeat (10)
      @(posedge pclk);
    reg_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "first access after capture mode");
    reg_expect(ADDR_DOMAIN_STATUS, 32'h0, 32'hFFFF_FFFF, "DOMAIN_STATUS after capture mode");
    reg_expect(ADDR_P_INIT, 32'h4000_0000, 32'hFFFF_FFFF, "P_INIT after capture mode");
    if (scan_out !== 8'h00)
      fail($sformatf("scan_out is 0x%02h in functional mode", scan_out));

    // the state SRAMs were disabled, so the init in capture mode stored nothing
    expect_state(context_index, kept, "state after an init in capture mode");

    // samples through the filter at the same latency
    wait_obs(60);
    tracker_start(obs_cycle - 20);
    measure_latency(second_latency);
    if (second_latency != latency)
      fail($sformatf("latency after capture mode is %0d cycles, before it %0d", second_latency, latency));
    valid_rate = 100;
    wait_obs(400);
  endtask

  // MAIN
  initial begin
    real started;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", obs_period))
      obs_period = 0.941;
    void'($urandom(seed));
    for (int i = 0; i < 64; i++)
      sram_known[i] = 1'b0;
    for (int i = 0; i < HISTORY; i++) begin
      in_valid[i] = 1'b0;
      in_unsure[i] = 1'b0;
    end
    obs_reset_fall.push_back(1);
    obs_reset_rise.push_back(FOREVER);
    obs_reset_epoch.push_back(add_epoch(add_set('0, '0, SET_NONE), 0, 0, FOREVER, 1'b0));
    ignore_until = FOREVER;
    $display("run %s seed %0d clk_obs %0.4f ns", test_name, seed, obs_period);
    start_clocks();
    fork
      begin
        #(2_000_000.0);
        fail("watchdog: run exceeded 2 ms of simulated time");
        $display("BENCH FAIL %s", test_name);
        $finish;
      end
    join_none

    started = $realtime;
    case (test_name)
      "workload":       run_workload();
      "registers":      run_registers();
      "fir":            run_fir();
      "tap_write":      run_tap_write();
      "capture":        run_capture();
      "kalman":         run_kalman();
      "reset_alone":    run_reset_alone();
      "reset_min":      run_reset_min();
      "reset_transfer": run_reset_transfer();
      "state_store":    run_state_store();
      "test_mode":      run_test_mode();
      default:          fail($sformatf("no run named %s", test_name));
    endcase
    if (tracker_on)
      tracker_drain();
    $display("filter outputs compared %0d, with undefined terms %0d, simulated %0.1f us", judged, unjudged,
             ($realtime - started) / 1000.0);
    if (judged == 0 && test_name != "registers")
      fail("no filter output was compared");
    if (register_port::errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", register_port::errors);
      $display("BENCH FAIL %s", test_name);
    end
    $finish;
  end

endmodule
