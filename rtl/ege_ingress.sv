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
  output logic [LANES-1:0][63:0] lane_fold,
  output logic [2:0]             count_lookups
);

  logic [LANES-1:0] take;
  logic [2:0]       taken;

  assign take = id_valid & id_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= take;
    end
  end

  // the fold runs ahead of the register, so the shard bits are registered with the id
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic        lane_clk;
    logic [63:0] fold;

    clock_gate u_clock_gate (
      .clk(clk),
      .enable(take[k]),
      .test_enable(test_enable),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      fold <= hash_prefold(id_data[64*k +: 64] ^ seed);
    end

    assign lane_fold[k] = fold;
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
