module ege_counters
  import ege_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    test_enable,

  input  logic [2:0]              count_lookups,
  input  logic [2:0]              count_hits,
  input  logic [2:0]              count_new,
  input  logic [2:0]              count_overflows,
  input  logic [2:0]              count_fetches,
  input  logic [2:0]              count_grad_beats,
  input  logic [2:0]              count_parity_errors,
  input  logic [3:0]              shard_kick,
  input  logic [3:0]              shard_stash,
  input  logic [3:0]              shard_insert_fail,

  input  logic                    capture,
  input  logic                    clear_start,
  output logic [32*COUNTERS-1:0]  snapshot,
  output logic                    insert_fail,
  output logic                    parity_error
);

  function automatic logic [2:0] ones(input logic [3:0] pulses);
    return {2'b00, pulses[0]} + {2'b00, pulses[1]} + {2'b00, pulses[2]} + {2'b00, pulses[3]};
  endfunction

  logic [2:0]  increment [COUNTERS];
  logic        snapshot_clk;

  // event inputs
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int n = 0; n < COUNTERS; n++) begin
        increment[n] <= 3'd0;
      end
    end else begin
      increment[0] <= count_lookups;
      increment[1] <= count_hits;
      increment[2] <= count_new;
      increment[3] <= count_overflows;
      increment[4] <= ones(shard_kick);
      increment[5] <= ones(shard_stash);
      increment[6] <= ones(shard_insert_fail);
      increment[7] <= count_fetches;
      increment[8] <= count_grad_beats;
      increment[9] <= count_parity_errors;
    end
  end

  // the carry out of the lower half is registered to keep the add short at the
  // slow corner, and the count is then {high + carry, low}, the next upper half
  logic [15:0] low [COUNTERS];
  logic [15:0] high [COUNTERS];
  logic        carry [COUNTERS];
  logic [16:0] low_sum [COUNTERS];
  logic [15:0] high_next [COUNTERS];

  always_comb begin
    for (int n = 0; n < COUNTERS; n++) begin
      low_sum[n] = {1'b0, low[n]} + {14'd0, increment[n]};
      high_next[n] = high[n] + {15'd0, carry[n]};
    end
  end

  always_ff @(posedge core_clk) begin
    for (int n = 0; n < COUNTERS; n++) begin
      if (!core_rst_n) begin
        low[n] <= 16'd0;
        high[n] <= 16'd0;
        carry[n] <= 1'b0;
      end else begin
        low[n] <= low_sum[n][15:0];
        high[n] <= high_next[n];
        carry[n] <= low_sum[n][16];
      end
    end
  end

  // snapshot
  clock_gate u_snapshot_gate (
    .clk(core_clk),
    .enable(capture),
    .test_enable(test_enable),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    for (int n = 0; n < COUNTERS; n++) begin
      snapshot[32*n +: 32] <= {high_next[n], low[n]};
    end
  end

  // sticky flags
  logic [1:0] clear_after;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      clear_after <= 2'b00;
    end else begin
      clear_after <= {clear_after[0], clear_start};
    end
  end

  // the flags are cleared for two more edges, because an event still on its way to them at
  // clear_start belongs to the table that the clear discards
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || clear_start || (|clear_after)) begin
      insert_fail <= 1'b0;
      parity_error <= 1'b0;
    end else begin
      if (increment[6] != 3'd0) begin
        insert_fail <= 1'b1;
      end
      if (increment[9] != 3'd0) begin
        parity_error <= 1'b1;
      end
    end
  end

endmodule
