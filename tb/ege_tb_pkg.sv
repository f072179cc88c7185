package ege_tb_pkg;

  // hash constants
  localparam logic [63:0] SHARD_MASK0 = 64'hDB6D_B6DB_6DB6_DB6D;
  localparam logic [63:0] SHARD_MASK1 = 64'h6DB6_DB6D_B6DB_6DB6;
  localparam logic [61:0] MIX0 = 62'h1555_5555_5555_5555;
  localparam logic [61:0] MIX1 = 62'h0F0F_0F0F_0F0F_0F0F;
  localparam logic [30:0] ROUND_KEY0 = 31'h2B7E1516;
  localparam logic [30:0] ROUND_KEY1 = 31'h28AED2A6;
  localparam logic [30:0] ROUND_KEY2 = 31'h1BF71588;
  localparam logic [30:0] ROUND_KEY3 = 31'h09CF4F3C;
  localparam int ROUNDS = 4;

  localparam logic [31:0] QUIET_NAN = 32'h7FC00000;

  function automatic logic [30:0] round_key(int round);
    case (round)
      0: return ROUND_KEY0;
      1: return ROUND_KEY1;
      2: return ROUND_KEY2;
      default: return ROUND_KEY3;
    endcase
  endfunction

  function automatic logic [30:0] rotate31(logic [30:0] value, int amount);
    logic [61:0] doubled;
    doubled = {value, value};
    return doubled[61 - amount -: 31];
  endfunction

  function automatic logic [30:0] round_function(logic [30:0] right, logic [30:0] key);
    return (rotate31(right, 1) & rotate31(right, 7)) ^ rotate31(right, 3) ^ rotate31(right, 13) ^ key;
  endfunction

  function automatic logic [61:0] shard_mix(logic [1:0] shard);
    logic [61:0] mix;
    mix = '0;
    if (shard[0]) mix = mix ^ MIX0;
    if (shard[1]) mix = mix ^ MIX1;
    return mix;
  endfunction

  function automatic logic [1:0] shard_bits(logic [63:0] x);
    return {^(x & SHARD_MASK1), ^(x & SHARD_MASK0)};
  endfunction

  function automatic logic [63:0] id_hash(logic [63:0] id, logic [63:0] seed);
    logic [63:0] x;
    logic [1:0] shard;
    logic [61:0] v;
    logic [30:0] left;
    logic [30:0] right;
    logic [30:0] swap;
    x = id ^ seed;
    shard = shard_bits(x);
    v = x[63:2] ^ shard_mix(shard);
    left = v[61:31];
    right = v[30:0] ^ left;
    for (int round = 0; round < ROUNDS; round++) begin
      swap = left ^ round_function(right, round_key(round));
      left = right;
      right = swap;
    end
    return {left, right, shard};
  endfunction

  // inverse of id_hash, used to build keys that meet in one bucket pair
  function automatic logic [63:0] id_from_hash(logic [63:0] h, logic [63:0] seed);
    logic [63:0] x;
    logic [61:0] v;
    logic [30:0] left;
    logic [30:0] right;
    logic [30:0] earlier_left;
    left = h[63:33];
    right = h[32:2];
    for (int round = ROUNDS - 1; round >= 0; round--) begin
      earlier_left = right ^ round_function(left, round_key(round));
      right = left;
      left = earlier_left;
    end
    v = {left, right ^ left};
    x[63:2] = v ^ shard_mix(h[1:0]);
    x[1:0] = 2'b00;
    x[0] = h[0] ^ (^(x & SHARD_MASK0));
    x[1] = h[1] ^ (^(x & SHARD_MASK1));
    return x ^ seed;
  endfunction

  function automatic logic [7:0] bucket0(logic [63:0] h);
    return h[9:2];
  endfunction

  function automatic logic [7:0] bucket1(logic [63:0] h);
    return h[17:10];
  endfunction

  function automatic logic [53:0] tag0(logic [63:0] h);
    return h[63:10];
  endfunction

  function automatic logic [53:0] tag1(logic [63:0] h);
    return {h[63:18], h[9:2]};
  endfunction

  function automatic logic [74:0] with_parity(logic [73:0] body);
    return {^body, body};
  endfunction

  // fp32 accumulation with flush to zero
  function automatic logic [31:0] fp32_add(logic [31:0] a, logic [31:0] b);
    logic sign_a;
    logic sign_b;
    logic sign_larger;
    logic sign_smaller;
    logic [7:0] exp_a;
    logic [7:0] exp_b;
    logic [31:0] larger;
    logic [31:0] smaller;
    logic [50:0] larger_wide;
    logic [50:0] smaller_wide;
    logic [50:0] sum;
    logic [23:0] mantissa;
    logic round_bit;
    logic sticky;
    int distance;
    int top;
    int exponent;

    sign_a = a[31];
    sign_b = b[31];
    exp_a = a[30:23];
    exp_b = b[30:23];

    // special operands
    if ((exp_a == 8'hFF && a[22:0] != 0) || (exp_b == 8'hFF && b[22:0] != 0)) return QUIET_NAN;
    if (exp_a == 8'hFF && exp_b == 8'hFF) return (sign_a == sign_b) ? a : QUIET_NAN;
    if (exp_a == 8'hFF) return a;
    if (exp_b == 8'hFF) return b;
    if (exp_a == 0 && exp_b == 0) return (sign_a && sign_b) ? 32'h80000000 : 32'h00000000;
    if (exp_a == 0) return b;
    if (exp_b == 0) return a;

    // order by magnitude
    if (a[30:0] >= b[30:0]) begin
      larger = a;
      smaller = b;
    end else begin
      larger = b;
      smaller = a;
    end
    sign_larger = larger[31];
    sign_smaller = smaller[31];
    distance = int'(larger[30:23]) - int'(smaller[30:23]);

    larger_wide = {1'b0, 1'b1, larger[22:0], 26'b0};
    smaller_wide = {1'b0, 1'b1, smaller[22:0], 26'b0};
    if (distance > 50) begin
      smaller_wide = 51'd1;
    end else if (distance > 0) begin
      sticky = |(smaller_wide & ((51'd1 << distance) - 51'd1));
      smaller_wide = (smaller_wide >> distance) | {50'b0, sticky};
    end

    if (sign_larger == sign_smaller) sum = larger_wide + smaller_wide;
    else sum = larger_wide - smaller_wide;
    if (sum == 0) return 32'h00000000;

    top = 0;
    for (int i = 0; i <= 50; i++) begin
      if (sum[i]) top = i;
    end
    exponent = int'(larger[30:23]) + top - 49;

    // a sum below 2^-126 is always exact, so it needs no rounding
    if (exponent < 1) return {sign_larger, 31'b0};

    if (top == 50) begin
      sum = (sum >> 1) | {50'b0, sum[0]};
    end else if (top < 49) begin
      sum = sum << (49 - top);
    end
    mantissa = sum[49:26];
    round_bit = sum[25];
    sticky = |sum[24:0];
    if (round_bit && (sticky || mantissa[0])) begin
      if (mantissa == 24'hFFFFFF) begin
        mantissa = 24'h800000;
        exponent = exponent + 1;
      end else begin
        mantissa = mantissa + 24'd1;
      end
    end
    if (exponent >= 255) return {sign_larger, 8'hFF, 23'b0};
    return {sign_larger, exponent[7:0], mantissa[22:0]};
  endfunction

endpackage
