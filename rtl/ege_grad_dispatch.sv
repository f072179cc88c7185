module ege_grad_dispatch
  import ege_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,
  input  logic                    core_hold,

  input  logic [LANES-1:0]        grad_valid,
  input  logic [LANES*75-1:0]     grad_data,
  output logic                    grad_ready,

  output logic [SHARDS-1:0]       gr_valid,
  output logic [SHARDS-1:0][1:0]  gr_beat,
  output logic [SHARDS-1:0][7:0]  gr_slot,
  output logic [SHARDS-1:0][63:0] gr_data,
  input  logic [SHARDS-1:0]       gr_credit,

  output logic                    busy,
  output logic [2:0]              count_grad_beats,
  output logic [2:0]              count_parity_errors
);

  logic [LANES-1:0]        take;
  logic [LANES-1:0]        beat_valid;
  logic [LANES-1:0][74:0]  beat;
  logic [LANES-1:0]        good;
  logic [LANES-1:0]        bad;
  logic [LANES-1:0][71:0]  lane_beat;
  logic [SHARDS-1:0]       room_next;
  logic [SHARDS-1:0]       queue_busy;
  logic                    room;
  logic [2:0]              good_count;
  logic [2:0]              bad_count;

  assign grad_ready = room & ~core_hold & rst_n;
  assign take = grad_valid & {LANES{grad_ready}};

  // port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= '0;
    end else begin
      beat_valid <= take;
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic        lane_clk;
    logic [74:0] value;

    clock_gate u_clock_gate (
      .clk(clk),
      .enable(take[k]),
      .test_enable(test_enable),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      value <= grad_data[75*k +: 75];
    end

    assign beat[k] = value;
  end

  // even parity over all 75 bits
  always_comb begin
    good_count = '0;
    bad_count = '0;
    for (int k = 0; k < LANES; k++) begin
      bad[k] = beat_valid[k] && (^beat[k]);
      good[k] = beat_valid[k] && !(^beat[k]);
      lane_beat[k] = {beat[k][71:64], beat[k][63:0]};
      good_count = good_count + 3'(good[k]);
      bad_count = bad_count + 3'(bad[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_grad_beats <= '0;
      count_parity_errors <= '0;
    end else begin
      count_grad_beats <= good_count;
      count_parity_errors <= bad_count;
    end
  end

  // per-shard queues, shard from slot id bits 9:8
  for (genvar s = 0; s < SHARDS; s++) begin : g_shard
    logic [LANES-1:0] lane_valid;

    always_comb begin
      for (int k = 0; k < LANES; k++) begin
        lane_valid[k] = good[k] && beat[k][73:72] == 2'(s);
      end
    end

    ege_grad_queue u_grad_queue (
      .clk(clk),
      .rst_n(rst_n),
      .test_enable(test_enable),
      .lane_valid(lane_valid),
      .lane_beat(lane_beat),
      .offered(grad_ready),
      .room_next(room_next[s]),
      .gr_valid(gr_valid[s]),
      .gr_beat(gr_beat[s]),
      .gr_slot(gr_slot[s]),
      .gr_data(gr_data[s]),
      .gr_credit(gr_credit[s]),
      .busy(queue_busy[s])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 1'b0;
    end else begin
      room <= &room_next;
    end
  end

  assign busy = (|beat_valid) || (|queue_busy);

endmodule
