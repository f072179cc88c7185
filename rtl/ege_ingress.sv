module ege_ingress
  import ege_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,
  input  logic [63:0]            seed,

  input  logic [LANES-1:0]       id_valid,
  input  logic [LANES*64-1:0]    id_data,
  input  logic [LANES-1:0]       id_ready,

  output logic [LANES-1:0]       lane_valid,
  output logic [LANES-1:0][63:0] lane_x,
  output logic [LANES-1:0][1:0]  lane_shard,
  output logic [LANES-1:0]       lane_parity,
  output logic [LANES-1:0][SHARDS-1:0] lane_onehot,
  output logic [2:0]             count_lookups
);

  logic [LANES-1:0] take;
  logic [2:0]       taken;
  logic [LANES-1:0][1:0] shard_early;

  assign take = id_valid & id_ready;

  // the shard bits are parities, so the seed's share is taken from its register apart and only the
  // id's own tree lies between the pins and the lane registers
  logic [1:0] seed_shard;
  assign seed_shard = hash_shard(seed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= take;
    end
  end

  // shard bits and id parity run ahead of the register, so that admission sees the shard early
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic        lane_clk;
    logic [63:0] x_in;
    logic [1:0]  shard_in;
    logic [63:0] x;
    logic [1:0]  shard;
    logic        parity;

    assign x_in = id_data[64*k +: 64] ^ seed;
    assign shard_in = hash_shard(id_data[64*k +: 64]) ^ seed_shard;
    assign shard_early[k] = shard_in;

    clock_gate u_clock_gate (
      .clk(clk),
      .enable(take[k]),
      .test_enable(test_enable),
      .gated_clk(lane_clk)
    );

    // ~HASH_M0 is the tree already built for shard bit 1, so the parity of x costs one gate
    always_ff @(posedge lane_clk) begin
      x <= x_in;
      shard <= shard_in;
      parity <= shard_in[0] ^ (^(x_in & ~HASH_M0));
    end

    assign lane_x[k] = x;
    assign lane_shard[k] = shard;
    assign lane_parity[k] = parity;
  end

  // the lanes taken again, decoded by shard, for the admission alone: this copy can sit next to
  // the ready pins, while the lane registers above serve the hash in the middle of the trunk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_onehot <= '0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        for (int s = 0; s < SHARDS; s++) begin
          lane_onehot[k][s] <= take[k] && shard_early[k] == 2'(s);
        end
      end
    end
  end

  // lookups taken
  always_comb begin
    taken = '0;
    for (int k = 0; k < LANES; k++) begin
      taken = taken + 3'(lane_valid[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_lookups <= '0;
    end else begin
      count_lookups <= taken;
    end
  end

endmodule
