// -----------------------------------------------------------------------------
// ckc_tb_pkg.sv
// Reference code, cipher and verdicts for the testbench
// -----------------------------------------------------------------------------

package ckc_tb_pkg;

  typedef logic [639:0] raw_t;
  typedef logic [511:0] data_t;

  localparam logic [1:0] STATUS_CLEAN     = 2'd0;
  localparam logic [1:0] STATUS_CORRECTED = 2'd1;
  localparam logic [1:0] STATUS_POISONED  = 2'd2;

  typedef struct packed {
    logic [1:0] status;
    logic [3:0] device;
    logic       inline_path;
    data_t      data;
  } verdict_t;

  localparam int KIND_CLEAN    = 0;
  localparam int KIND_FAIL     = 1;
  localparam int KIND_DOUBLE   = 2;
  localparam int KIND_MAC_ONLY = 3;

  localparam int MIX_INLINE  = 0;
  localparam int MIX_ALL     = 1;
  localparam int MIX_FAILING = 2;

  typedef struct {
    int          seq;
    logic [11:0] tag;
    logic [39:0] address;
    logic [1:0]  rank;
    raw_t        raw;
    verdict_t    verdict;
    verdict_t    alternative;
    bit          has_alternative;
    bit          alternative_overflow;
    bit          must_drop;
    bit          ignored;
    bit          at_flag_fall;
    int          gap;
    bit          arrived;
    longint      arrival;
  } line_t;

  typedef struct {
    int kind;
    int rank;
    int device_a;
    int device_b;
  } line_choice_t;

  // ---------------------------------------------------------------------------
  // GF(2^16), x^16 + x^12 + x^3 + x + 1
  // ---------------------------------------------------------------------------

  // Every function here is kept out of line in Verilator (no_inline_task).
  // Inlined at each call site, the cipher loops made the build take minutes.

  localparam logic [16:0] FIELD_POLY = 17'h1100B;

  function automatic logic [15:0] gf_mul(logic [15:0] a, logic [15:0] b);
    /* verilator no_inline_task */
    logic [16:0] shifted;
    logic [15:0] product;
    shifted = {1'b0, a};
    product = '0;
    for (int i = 0; i < 16; i++) begin
      if (b[i])
        product ^= shifted[15:0];
      shifted = shifted << 1;
      if (shifted[16])
        shifted ^= FIELD_POLY;
    end
    return product;
  endfunction

  // alpha^power for power -9 .. 9
  function automatic logic [15:0] alpha_pow(int power);
    /* verilator no_inline_task */
    logic [15:0] value;
    logic [15:0] step;
    value = 16'h0001;
    step  = (power < 0) ? 16'h8805 : 16'h0002;
    for (int i = 0; i < ((power < 0) ? -power : power); i++)
      value = gf_mul(value, step);
    return value;
  endfunction

  function automatic logic [15:0] symbol(raw_t line, int device, int j);
    return line[64*device + 16*j +: 16];
  endfunction

  // {S3, S2, S1, S0}
  function automatic logic [63:0] syndromes(raw_t line);
    /* verilator no_inline_task */
    logic [63:0] s;
    s = '0;
    for (int j = 0; j < 4; j++)
      for (int d = 0; d < 10; d++)
        s[16*j +: 16] ^= gf_mul(alpha_pow(d), symbol(line, d, j));
    return s;
  endfunction

  function automatic raw_t set_check(raw_t line);
    /* verilator no_inline_task */
    logic [15:0] sum;
    for (int j = 0; j < 4; j++) begin
      sum = '0;
      for (int d = 0; d < 9; d++)
        sum ^= gf_mul(alpha_pow(d), symbol(line, d, j));
      line[64*9 + 16*j +: 16] = gf_mul(alpha_pow(-9), sum);
    end
    return line;
  endfunction

  function automatic raw_t erase(raw_t line, int device, logic [63:0] s);
    /* verilator no_inline_task */
    for (int j = 0; j < 4; j++)
      line[64*device + 16*j +: 16] ^= gf_mul(s[16*j +: 16], alpha_pow(-device));
    return line;
  endfunction

  // ---------------------------------------------------------------------------
  // Bit order between the raw line and cr_data
  // ---------------------------------------------------------------------------

  function automatic data_t data_of(raw_t line);
    /* verilator no_inline_task */
    data_t data;
    for (int d = 0; d < 8; d++)
      for (int b = 0; b < 16; b++)
        for (int q = 0; q < 4; q++)
          data[32*b + 4*d + q] = line[64*d + 4*b + q];
    return data;
  endfunction

  function automatic raw_t place_data(raw_t line, data_t data);
    /* verilator no_inline_task */
    for (int d = 0; d < 8; d++)
      for (int b = 0; b < 16; b++)
        for (int q = 0; q < 4; q++)
          line[64*d + 4*b + q] = data[32*b + 4*d + q];
    return line;
  endfunction

  // ---------------------------------------------------------------------------
  // PRINCE
  // ---------------------------------------------------------------------------

  localparam logic [63:0] ROUND_CONSTANT [12] = '{
    64'h0000000000000000, 64'h13198a2e03707344, 64'ha4093822299f31d0,
    64'h082efa98ec4e6c89, 64'h452821e638d01377, 64'hbe5466cf34e90c6c,
    64'h7ef84f78fd955cb1, 64'h85840851f1ac43aa, 64'hc882d32f25323c54,
    64'h64a51195e0e3610d, 64'hd3b5a399ca0c2399, 64'hc0ac29b7c97c50dd
  };

  localparam logic [3:0] SBOX [16] = '{
    4'hB, 4'hF, 4'h3, 4'h2, 4'hA, 4'hC, 4'h9, 4'h1,
    4'h6, 4'h7, 4'h8, 4'h0, 4'hE, 4'h5, 4'hD, 4'h4
  };

  localparam logic [3:0] SBOX_INVERSE [16] = '{
    4'hB, 4'h7, 4'h3, 4'h2, 4'hF, 4'hD, 4'h8, 4'h9,
    4'hA, 4'h6, 4'h4, 4'h0, 4'h5, 4'hE, 4'hC, 4'h1
  };

  localparam int SHIFT_ROWS [16] = '{0, 5, 10, 15, 4, 9, 14, 3, 8, 13, 2, 7, 12, 1, 6, 11};

  // Nibble 0 is the most significant, as the cipher is published
  function automatic logic [3:0] nibble(logic [63:0] state, int i);
    return state[60 - 4*i +: 4];
  endfunction

  function automatic logic [63:0] sbox_layer(logic [63:0] state, bit inverse);
    /* verilator no_inline_task */
    logic [63:0] result;
    for (int i = 0; i < 16; i++)
      result[60 - 4*i +: 4] = inverse ? SBOX_INVERSE[nibble(state, i)] : SBOX[nibble(state, i)];
    return result;
  endfunction

  function automatic logic [63:0] shift_rows(logic [63:0] state, bit inverse);
    /* verilator no_inline_task */
    logic [63:0] result;
    for (int i = 0; i < 16; i++)
      if (inverse)
        result[60 - 4*SHIFT_ROWS[i] +: 4] = nibble(state, i);
      else
        result[60 - 4*i +: 4] = nibble(state, SHIFT_ROWS[i]);
    return result;
  endfunction

  // One 16-bit block of M', offset 0 for the outer blocks and 1 for the inner
  function automatic logic [15:0] m_hat(logic [15:0] chunk, int offset);
    /* verilator no_inline_task */
    logic [15:0] result;
    logic        value;
    result = '0;
    for (int i = 0; i < 4; i++)
      for (int j = 0; j < 4; j++) begin
        value = 1'b0;
        for (int k = 0; k < 4; k++)
          if ((i + k + offset) % 4 != j)
            value ^= chunk[15 - 4*k - j];
        result[15 - 4*i - j] = value;
      end
    return result;
  endfunction

  function automatic logic [63:0] m_prime(logic [63:0] state);
    /* verilator no_inline_task */
    return {m_hat(state[63:48], 0), m_hat(state[47:32], 1),
            m_hat(state[31:16], 1), m_hat(state[15:0], 0)};
  endfunction

  function automatic logic [63:0] prince(logic [63:0] plain, logic [63:0] k0, logic [63:0] k1);
    /* verilator no_inline_task */
    logic [63:0] k0_prime;
    logic [63:0] state;
    k0_prime = {k0[0], k0[63:1]} ^ {63'b0, k0[63]};
    state = plain ^ k0 ^ k1 ^ ROUND_CONSTANT[0];
    for (int i = 1; i <= 5; i++)
      state = shift_rows(m_prime(sbox_layer(state, 1'b0)), 1'b0) ^ ROUND_CONSTANT[i] ^ k1;
    state = sbox_layer(m_prime(sbox_layer(state, 1'b0)), 1'b1);
    for (int i = 6; i <= 10; i++)
      state = sbox_layer(m_prime(shift_rows(state ^ k1 ^ ROUND_CONSTANT[i], 1'b1)), 1'b1);
    state = state ^ ROUND_CONSTANT[11] ^ k1;
    return state ^ k0_prime;
  endfunction

  // ---------------------------------------------------------------------------
  // MAC, encoding and verdicts
  // ---------------------------------------------------------------------------

  function automatic logic [63:0] line_mac(data_t data, logic [39:0] address,
                                           logic [63:0] k0, logic [63:0] k1);
    /* verilator no_inline_task */
    logic [63:0] mac;
    logic [63:0] tweak;
    mac = '0;
    for (int w = 0; w < 8; w++) begin
      tweak = {21'b0, address, w[2:0]};
      mac ^= prince(data[64*w +: 64] ^ tweak, k0, k1);
    end
    return mac;
  endfunction

  function automatic raw_t encode_line(data_t data, logic [39:0] address,
                                       logic [63:0] k0, logic [63:0] k1);
    /* verilator no_inline_task */
    raw_t line;
    line = '0;
    line = place_data(line, data);
    line[512 +: 64] = line_mac(data, address, k0, k1);
    return set_check(line);
  endfunction

  function automatic bit mac_matches(raw_t line, logic [39:0] address,
                                     logic [63:0] k0, logic [63:0] k1);
    /* verilator no_inline_task */
    return line_mac(data_of(line), address, k0, k1) == line[512 +: 64];
  endfunction

  function automatic verdict_t make_verdict(logic [1:0] status, logic [3:0] device,
                                            bit inline_path, data_t data);
    verdict_t v;
    v.status      = status;
    v.device      = device;
    v.inline_path = inline_path;
    v.data        = data;
    return v;
  endfunction

  function automatic verdict_t decode(raw_t line, logic [39:0] address, logic [4:0] hint,
                                      logic [63:0] k0, logic [63:0] k1);
    /* verilator no_inline_task */
    logic [63:0] s;
    bit          zero;
    bit          hinted;
    int          ih;
    raw_t        rebuilt;

    s      = syndromes(line);
    zero   = (s == '0);
    hinted = hint[4] && (hint[3:0] <= 4'd9);
    ih     = hinted ? int'(hint[3:0]) : 9;

    // Inline pass
    rebuilt = hinted ? erase(line, ih, s) : line;
    if (mac_matches(rebuilt, address, k0, k1)) begin
      if (zero)
        return make_verdict(STATUS_CLEAN, 4'd0, 1'b1, data_of(line));
      return make_verdict(STATUS_CORRECTED, 4'(ih), 1'b1, data_of(rebuilt));
    end
    if (zero)
      return make_verdict(STATUS_POISONED, 4'd0, 1'b1, data_of(line));

    // Trial passes
    for (int h = 0; h < 10; h++) begin
      if (h == ih)
        continue;
      rebuilt = erase(line, h, s);
      if (mac_matches(rebuilt, address, k0, k1))
        return make_verdict(STATUS_CORRECTED, 4'(h), 1'b0, data_of(rebuilt));
    end
    return make_verdict(STATUS_POISONED, 4'd0, 1'b0, data_of(line));
  endfunction

  // Poisoned without trials, as for a line that found the trial queue full
  function automatic verdict_t overflow_verdict(raw_t line);
    return make_verdict(STATUS_POISONED, 4'd0, 1'b1, data_of(line));
  endfunction

  // ---------------------------------------------------------------------------
  // Random data and device errors
  // ---------------------------------------------------------------------------

  function automatic logic [63:0] random64();
    return {$urandom(), $urandom()};
  endfunction

  function automatic data_t random_data();
    /* verilator no_inline_task */
    data_t data;
    for (int i = 0; i < 16; i++)
      data[32*i +: 32] = $urandom();
    return data;
  endfunction

  // Whole device, one symbol or one bit, never zero
  function automatic logic [63:0] error_pattern();
    /* verilator no_inline_task */
    logic [63:0] pattern;
    int          choice;
    choice = $urandom_range(0, 3);
    pattern = '0;
    case (choice)
      0:       pattern[$urandom_range(0, 63)] = 1'b1;
      1:       pattern[16*$urandom_range(0, 3) +: 16] = 16'($urandom_range(1, 65535));
      default: pattern = random64();
    endcase
    if (pattern == '0)
      pattern[0] = 1'b1;
    return pattern;
  endfunction

  function automatic raw_t fail_device(raw_t line, int device);
    /* verilator no_inline_task */
    line[64*device +: 64] ^= error_pattern();
    return line;
  endfunction

  // ---------------------------------------------------------------------------
  // Lines
  // ---------------------------------------------------------------------------

  function automatic int hinted_device(logic [4:0] hint);
    /* verilator no_inline_task */
    if (hint[4] && hint[3:0] <= 4'd9)
      return int'(hint[3:0]);
    return -1;
  endfunction

  // Encoded under one key and judged under the key and hint in force
  function automatic line_t make_line(line_choice_t choice, logic [63:0] encode_k0,
                                      logic [63:0] encode_k1, logic [4:0] hint,
                                      logic [63:0] force_k0, logic [63:0] force_k1);
    /* verilator no_inline_task */
    line_t line;
    raw_t  raw;

    line.seq                  = 0;
    line.tag                  = '0;
    line.address              = {$urandom(), 8'($urandom())};
    line.rank                 = 2'(choice.rank);
    line.has_alternative      = 1'b0;
    line.alternative_overflow = 1'b0;
    line.must_drop            = 1'b0;
    line.ignored              = 1'b0;
    line.at_flag_fall         = 1'b0;
    line.gap                  = 2;
    line.arrived              = 1'b0;
    line.arrival              = 0;

    raw = encode_line(random_data(), line.address, encode_k0, encode_k1);
    case (choice.kind)
      KIND_FAIL:
        raw = fail_device(raw, choice.device_a);
      // Two errors can cancel in every syndrome, so the second is drawn again
      KIND_DOUBLE: begin
        line.raw = fail_device(raw, choice.device_a);
        do
          raw = fail_device(line.raw, choice.device_b);
        while (syndromes(raw) == '0);
      end
      KIND_MAC_ONLY: begin
        if ($urandom_range(0, 1) == 0)
          raw[512 +: 64] ^= error_pattern();
        else
          raw[64*choice.device_a +: 64] ^= error_pattern();
        raw = set_check(raw);
      end
      default: ;
    endcase
    line.raw         = raw;
    line.verdict     = decode(raw, line.address, hint, force_k0, force_k1);
    line.alternative = overflow_verdict(raw);
    return line;
  endfunction

  // The verdict must agree with the error that was injected
  function automatic bit verdict_fits(line_choice_t choice, int hinted, verdict_t verdict);
    /* verilator no_inline_task */
    case (choice.kind)
      KIND_CLEAN:
        return verdict.status == STATUS_CLEAN && verdict.inline_path;
      KIND_FAIL:
        return verdict.status == STATUS_CORRECTED && verdict.device == 4'(choice.device_a) &&
               verdict.inline_path == (choice.device_a == hinted || (choice.device_a == 9 && hinted < 0));
      KIND_DOUBLE:
        return verdict.status == STATUS_POISONED && !verdict.inline_path;
      KIND_MAC_ONLY:
        return verdict.status == STATUS_POISONED && verdict.inline_path;
      default:
        return 1'b0;
    endcase
  endfunction

  // MIX_INLINE gives clean and hinted lines, and MIX_ALL mixes in trial and
  // poisoned lines. MIX_FAILING sends every line to the trial queue by rank 0.
  function automatic line_choice_t pick_line(int mix, logic [4:0] hints [4]);
    /* verilator no_inline_task */
    line_choice_t choice;
    int           hinted;
    int           roll;

    choice.kind     = KIND_CLEAN;
    choice.rank     = $urandom_range(0, 3);
    choice.device_a = 0;
    choice.device_b = 0;
    if (mix == MIX_FAILING) begin
      choice.kind     = KIND_FAIL;
      choice.rank     = 0;
      choice.device_a = $urandom_range(0, 8);
      return choice;
    end

    hinted = hinted_device(hints[choice.rank]);
    roll = $urandom_range(0, 99);
    if (mix == MIX_ALL) begin
      if (roll < 10) begin
        choice.kind     = KIND_FAIL;
        choice.device_a = $urandom_range(0, 8);
        return choice;
      end
      if (roll < 13) begin
        choice.kind     = KIND_MAC_ONLY;
        choice.device_a = $urandom_range(0, 7);
        return choice;
      end
      if (roll < 15) begin
        choice.kind     = KIND_DOUBLE;
        choice.device_a = $urandom_range(0, 8);
        choice.device_b = choice.device_a + 1;
        return choice;
      end
      roll = $urandom_range(0, 99);
    end
    if (hinted >= 0 && roll < 60) begin
      choice.kind     = KIND_FAIL;
      choice.device_a = hinted;
    end else if (hinted < 0 && roll < 50) begin
      choice.kind     = KIND_FAIL;
      choice.device_a = 9;
    end
    return choice;
  endfunction

endpackage
