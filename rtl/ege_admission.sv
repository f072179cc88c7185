module ege_admission
  import ege_pkg::*;
(
  input  logic                             rst_n,
  input  logic                             core_hold,
  input  logic [LANES-1:0][SHARDS-1:0]    lane_onehot,
  input  logic [SHARDS-1:0][ADMIT_LIMIT:0] shard_room,
  input  logic [ADMIT_LIMIT:0]             store_room,
  output logic [LANES-1:0]                 id_ready
);

  logic [SHARDS-1:0][2:0] shard_lanes;
  logic [2:0]             group_lanes;
  logic [LANES-1:0]       lane_fits;

  // lanes of the held group, in all and per shard
  always_comb begin
    group_lanes = '0;
    shard_lanes = '0;
    for (int k = 0; k < LANES; k++) begin
      group_lanes = group_lanes + 3'(|lane_onehot[k]);
      for (int s = 0; s < SHARDS; s++) begin
        shard_lanes[s] = shard_lanes[s] + 3'(lane_onehot[k][s]);
      end
    end
  end

  // lane k fits when every shard and the store have room for k + 1 lookups beyond the held group
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_fits[k] = store_room[4'(group_lanes) + 4'(k + 1)];
      for (int s = 0; s < SHARDS; s++) begin
        lane_fits[k] = lane_fits[k] & shard_room[s][4'(shard_lanes[s]) + 4'(k + 1)];
      end
    end
  end

  assign id_ready = lane_fits & {LANES{rst_n & ~core_hold}};

endmodule
