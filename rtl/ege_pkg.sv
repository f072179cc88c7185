package ege_pkg;

  // sizes
  localparam int LANES = 4;
  localparam int SHARDS = 4;
  localparam int ACC_LANES = 4;
  localparam int SLOTS = 256;
  localparam int BUCKETS = 256;

  // lookup pipeline
  localparam int LOOKUP_LATENCY = 10;
  localparam int ADMIT_LIMIT = 8;
  localparam int ISSUE_QUEUE_DEPTH = 8;
  localparam int STORE_DEPTH = 48;

  // shard tables
  localparam int INSERT_QUEUE_DEPTH = 16;
  localparam int INSERT_THRESHOLD = 4;
  localparam int STASH_DEPTH = 4;
  localparam logic [3:0] KICK_LIMIT_DEFAULT = 4'd8;

  // credits
  localparam int FETCH_CREDITS = 8;
  localparam int GRAD_CREDITS = 8;
  // the gradient queue banks need a multiple of LANES
  localparam int GRAD_QUEUE_DEPTH = 12;

  // row-data bus
  localparam int BUS_WIDTH = 576;

  // scan chains at the top: four spine core chains, one fabric chain, four per shard
  localparam int SHARD_SCAN_CHAINS = 4;
  localparam int SCAN_CHAINS = 4 + 1 + SHARDS * SHARD_SCAN_CHAINS;

  // hash constants
  localparam logic [63:0] HASH_M0 = 64'hDB6D_B6DB_6DB6_DB6D;
  localparam logic [63:0] HASH_M1 = 64'h6DB6_DB6D_B6DB_6DB6;
  localparam logic [61:0] HASH_C0 = 62'h1555_5555_5555_5555;
  localparam logic [61:0] HASH_C1 = 62'h0F0F_0F0F_0F0F_0F0F;
  localparam logic [30:0] HASH_K0 = 31'h2B7E_1516;
  localparam logic [30:0] HASH_K1 = 31'h28AE_D2A6;
  localparam logic [30:0] HASH_K2 = 31'h1BF7_1588;
  localparam logic [30:0] HASH_K3 = 31'h09CF_4F3C;

  // the masks overlap in 21 bits, so that tree is shared by both shard bits
  function automatic logic [1:0] hash_shard(input logic [63:0] x);
    logic both;
    both = ^(x & HASH_M0 & HASH_M1);
    return {both ^ (^(x & ~HASH_M0)), both ^ (^(x & ~HASH_M1))};
  endfunction

  function automatic logic [30:0] rotl31(input logic [30:0] v, input int r);
    return (v << r) | (v >> (31 - r));
  endfunction

  // one round, left ^ F(right, k), grouped so that the newest half passes two XOR levels after its
  // AND and the older half joins at the last level: written as one chain it took four XOR levels a
  // round on the ingress path that missed setup by 102 ps in release_5
  function automatic logic [30:0] feistel_step(input logic [30:0] l, input logic [30:0] r, input logic [30:0] k);
    return ((rotl31(r, 1) & rotl31(r, 7)) ^ rotl31(r, 3)) ^ (rotl31(r, 13) ^ (l ^ k));
  endfunction

  // h[63:2] from x[63:2] and the shard bits
  function automatic logic [61:0] hash_finish(input logic [61:0] upper, input logic [1:0] shard);
    logic [61:0] v;
    logic [30:0] left;
    logic [30:0] right;
    logic [30:0] next;
    // the shard bits whiten both halves through constants, folded so that they pass one XOR level
    // before the rounds
    v[61:31] = (shard[0] ? HASH_C0[61:31] : 31'd0) ^ (shard[1] ? HASH_C1[61:31] : 31'd0);
    v[30:0] = (shard[0] ? HASH_C0[61:31] ^ HASH_C0[30:0] : 31'd0) ^ (shard[1] ? HASH_C1[61:31] ^ HASH_C1[30:0] : 31'd0);
    left = upper[61:31] ^ v[61:31];
    right = (upper[30:0] ^ upper[61:31]) ^ v[30:0];
    next = feistel_step(left, right, HASH_K0);
    left = right;
    right = next;
    next = feistel_step(left, right, HASH_K1);
    left = right;
    right = next;
    next = feistel_step(left, right, HASH_K2);
    left = right;
    right = next;
    next = feistel_step(left, right, HASH_K3);
    left = right;
    right = next;
    return {left, right};
  endfunction

  // register map (byte addresses)
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_SEED_LO = 12'h010;
  localparam logic [11:0] REG_SEED_HI = 12'h014;
  localparam logic [11:0] REG_KICK_LIMIT = 12'h018;
  localparam logic [11:0] REG_WIN_ADDR = 12'h020;
  localparam logic [11:0] REG_WIN_DATA = 12'h024;
  localparam logic [11:0] REG_COUNTER_BASE = 12'h040;
  localparam int COUNTERS = 10;
  localparam logic [31:0] ENGINE_ID = 32'h4547_0001;

endpackage
