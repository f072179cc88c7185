module ege_result_store
  import ege_pkg::*;
#(
  parameter int INDEX_BITS = $clog2(STORE_DEPTH)
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_enable,

  input  logic [LANES-1:0]                  lane_valid,
  input  logic [LANES-1:0][63:0]            lane_x,
  input  logic [LANES-1:0][1:0]             lane_shard,
  input  logic [LANES-1:0]                  lane_parity,
  output logic [LANES-1:0][INDEX_BITS-1:0]  lane_index,
  output logic [ADMIT_LIMIT:0]              store_room,

  input  logic [SHARDS-1:0]                 result_due,
  input  logic [SHARDS-1:0][INDEX_BITS-1:0] result_index,
  input  logic [SHARDS-1:0][7:0]            rs_slot,
  input  logic [SHARDS-1:0]                 rs_new,
  input  logic [SHARDS-1:0]                 rs_overflow,

  output logic [LANES-1:0]                  res_valid,
  output logic [LANES*12-1:0]               res_data,

  input  logic [LANES-1:0]                  fetch_ready,
  output logic [LANES-1:0]                  fetch_send,
  output logic [LANES-1:0][63:0]            fetch_x,
  output logic [LANES-1:0]                  fetch_parity,
  output logic [LANES-1:0][9:0]             fetch_slot,

  output logic                              busy,
  output logic [2:0]                        count_hits,
  output logic [2:0]                        count_new,
  output logic [2:0]                        count_overflows,
  output logic [2:0]                        count_fetches
);

  // entry i sits in bank i mod 4 and row i / 4, so four consecutive entries never share a bank
  localparam int DEPTH = STORE_DEPTH;
  localparam int BANKS = LANES;
  localparam int ROWS = DEPTH / BANKS;
  localparam int ROW_BITS = $clog2(ROWS);
  localparam int RETURN_DELAY = LOOKUP_LATENCY - 1;

  typedef struct packed {
    logic       done;
    logic       overflow;
    logic       is_new;
    logic [1:0] shard;
    logic [7:0] slot;
  } result_t;

  // x is kept rather than the id, so the hash stage needs no seed xor
  typedef struct packed {
    logic        parity;
    logic [1:0]  shard;
    logic [63:0] x;
  } lookup_t;

  function automatic logic [INDEX_BITS-1:0] advance(input logic [INDEX_BITS-1:0] pointer,
                                                     input logic [2:0] step);
    logic [INDEX_BITS:0] sum;
    sum = {1'b0, pointer} + (INDEX_BITS+1)'(step);
    if (sum >= (INDEX_BITS+1)'(DEPTH)) begin
      sum = sum - (INDEX_BITS+1)'(DEPTH);
    end
    return sum[INDEX_BITS-1:0];
  endfunction

  // row of the first entry at or after the pointer that lies in the bank
  function automatic logic [ROW_BITS-1:0] bank_row(input logic [INDEX_BITS-1:0] pointer,
                                                   input logic [1:0] bank);
    logic [ROW_BITS-1:0] row;
    row = pointer[INDEX_BITS-1:2];
    if (bank < pointer[1:0]) begin
      row = (row == ROW_BITS'(ROWS - 1)) ? '0 : row + 1'b1;
    end
    return row;
  endfunction

  logic [INDEX_BITS-1:0]           write_pointer;
  logic [INDEX_BITS-1:0]           return_pointer;
  logic [INDEX_BITS-1:0]           fetch_pointer;
  logic [INDEX_BITS-1:0]           used;
  logic [INDEX_BITS-1:0]           pending;
  logic [RETURN_DELAY:1][LANES-1:0] return_lanes;

  lookup_t [DEPTH-1:0]             entry_lookup;
  result_t [DEPTH-1:0]             entry_result;

  logic [2:0]                      alloc_count;
  logic [LANES-1:0][2:0]           alloc_rank;
  logic [BANKS-1:0]                alloc_bank_valid;
  lookup_t [BANKS-1:0]             alloc_bank_lookup;
  logic [DEPTH-1:0]                alloc_entry;

  logic [DEPTH-1:0]                result_write;
  logic [DEPTH-1:0][9:0]           result_value;

  logic [LANES-1:0]                return_now;
  logic [LANES-1:0]                return_out;
  logic [2:0]                      return_count;
  logic [LANES-1:0][2:0]           return_rank;
  result_t [BANKS-1:0]             return_bank;
  logic [LANES*12-1:0]             res_data_next;

  lookup_t [BANKS-1:0]             fetch_bank_lookup;
  logic [BANKS-1:0][7:0]           fetch_bank_slot;
  logic [BANKS-1:0]                fetch_bank_new;
  logic [LANES-1:0]                window_new;
  logic [LANES-1:0]                window_send;
  logic [LANES-1:0]                window_run;
  logic [LANES-1:0][2:0]           window_new_rank;
  logic [2:0]                      credit_lanes;
  logic [2:0]                      process_count;
  logic [2:0]                      send_count;
  logic [LANES-1:0][BANKS-1:0]     lane_bank;
  logic [2:0]                      hits;
  logic [2:0]                      news;
  logic [2:0]                      overflows;

  // allocation of the ingress group in lane order
  always_comb begin
    alloc_count = '0;
    for (int k = 0; k < LANES; k++) begin
      alloc_rank[k] = alloc_count;
      alloc_count = alloc_count + 3'(lane_valid[k]);
    end
    for (int k = 0; k < LANES; k++) begin
      lane_index[k] = advance(write_pointer, alloc_rank[k]);
    end
    alloc_bank_valid = '0;
    alloc_bank_lookup = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < LANES; k++) begin
        if (lane_valid[k] && write_pointer[1:0] + alloc_rank[k][1:0] == 2'(b)) begin
          alloc_bank_valid[b] = 1'b1;
          alloc_bank_lookup[b] = alloc_bank_lookup[b] | {lane_parity[k], lane_shard[k], lane_x[k]};
        end
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      alloc_entry[i] = alloc_bank_valid[i % BANKS]
                       && bank_row(write_pointer, 2'(i % BANKS)) == ROW_BITS'(i / BANKS);
    end
  end

  // shard results, straight from the shard flops
  always_comb begin
    result_write = '0;
    result_value = '0;
    for (int i = 0; i < DEPTH; i++) begin
      for (int s = 0; s < SHARDS; s++) begin
        if (result_due[s] && result_index[s] == INDEX_BITS'(i)) begin
          result_write[i] = 1'b1;
          result_value[i] = result_value[i] | {rs_overflow[s], rs_new[s], rs_slot[s]};
        end
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        lookup_clk;
    logic        result_clk;
    lookup_t     lookup;
    logic        done;
    logic [9:0]  value;

    clock_gate u_lookup_gate (
      .clk(clk),
      .enable(alloc_entry[i]),
      .test_enable(test_enable),
      .gated_clk(lookup_clk)
    );

    clock_gate u_result_gate (
      .clk(clk),
      .enable(alloc_entry[i] | result_write[i]),
      .test_enable(test_enable),
      .gated_clk(result_clk)
    );

    always_ff @(posedge lookup_clk) begin
      lookup <= alloc_bank_lookup[i % BANKS];
    end

    // allocation clears done
    always_ff @(posedge result_clk) begin
      done <= result_write[i];
      value <= result_value[i];
    end

    assign entry_lookup[i] = lookup;
    assign entry_result[i] = {done, value[9], value[8], lookup.shard, value[7:0]};
  end

  // results of the group taken nine edges ago
  assign return_now = return_lanes[RETURN_DELAY];

  always_comb begin
    return_count = '0;
    for (int k = 0; k < LANES; k++) begin
      return_rank[k] = return_count;
      return_count = return_count + 3'(return_now[k]);
    end
    return_bank = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int r = 0; r < ROWS; r++) begin
        if (bank_row(return_pointer, 2'(b)) == ROW_BITS'(r)) begin
          return_bank[b] = return_bank[b] | entry_result[r * BANKS + b];
        end
      end
    end
  end

  // the reset clears res_data through the lane select, which comes from flops, so that the path
  // from the shard link to the output register gains no gate
  assign return_out = return_now & {LANES{rst_n}};

  // a lookup that waited six cycles reaches the store at this same edge, so its result comes
  // from the shard flop directly
  always_comb begin
    res_data_next = '0;
    for (int k = 0; k < LANES; k++) begin
      result_t entry;
      logic [1:0] shard;
      entry = return_bank[return_pointer[1:0] + return_rank[k][1:0]];
      shard = entry.shard;
      if (return_out[k]) begin
        if (entry.done) begin
          res_data_next[12*k +: 12] = {entry.overflow, entry.is_new, shard, entry.slot};
        end else begin
          res_data_next[12*k +: 12] = {rs_overflow[shard], rs_new[shard], shard, rs_slot[shard]};
        end
      end
    end
  end

  // fetch window: the four oldest entries whose results have left
  always_comb begin
    fetch_bank_lookup = '0;
    fetch_bank_slot = '0;
    fetch_bank_new = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int r = 0; r < ROWS; r++) begin
        if (bank_row(fetch_pointer, 2'(b)) == ROW_BITS'(r)) begin
          fetch_bank_lookup[b] = fetch_bank_lookup[b] | entry_lookup[r * BANKS + b];
          fetch_bank_slot[b] = fetch_bank_slot[b] | entry_result[r * BANKS + b].slot;
          fetch_bank_new[b] = fetch_bank_new[b] | entry_result[r * BANKS + b].is_new;
        end
      end
    end
  end

  // entries leave in order, and the first new slot that finds no lane with a credit holds back
  // every later entry
  always_comb begin
    logic [2:0] new_seen;
    credit_lanes = '0;
    for (int l = 0; l < LANES; l++) begin
      credit_lanes = credit_lanes + 3'(fetch_ready[l]);
    end
    new_seen = '0;
    process_count = '0;
    send_count = '0;
    for (int j = 0; j < LANES; j++) begin
      window_new[j] = fetch_bank_new[fetch_pointer[1:0] + 2'(j)];
      window_new_rank[j] = new_seen;
      new_seen = new_seen + 3'(window_new[j]);
      // entry j leaves when it is pending and the new slots up to it find enough credits: the
      // same as each earlier entry leaving and each new slot finding a credit, in flat form
      window_run[j] = INDEX_BITS'(j) < pending && new_seen <= credit_lanes;
      window_send[j] = window_run[j] && window_new[j];
      process_count = process_count + 3'(window_run[j]);
      send_count = send_count + 3'(window_send[j]);
    end
  end

  // the oldest request goes to the lowest lane with a credit
  always_comb begin
    logic [2:0] lane_rank;
    lane_rank = '0;
    lane_bank = '0;
    for (int l = 0; l < LANES; l++) begin
      fetch_send[l] = fetch_ready[l] && lane_rank < send_count;
      for (int j = 0; j < LANES; j++) begin
        if (fetch_ready[l] && window_send[j] && window_new_rank[j] == lane_rank) begin
          lane_bank[l][fetch_pointer[1:0] + 2'(j)] = 1'b1;
        end
      end
      lane_rank = lane_rank + 3'(fetch_ready[l]);
    end
    fetch_x = '0;
    fetch_parity = '0;
    fetch_slot = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (lane_bank[l][b]) begin
          fetch_x[l] = fetch_x[l] | fetch_bank_lookup[b].x;
          fetch_parity[l] = fetch_parity[l] | fetch_bank_lookup[b].parity;
          fetch_slot[l] = fetch_slot[l] | {fetch_bank_lookup[b].shard, fetch_bank_slot[b]};
        end
      end
    end
  end

  // The next pointer, fill and room for each number of entries that may leave (0 to LANES),
  // computed beside the fetch window and picked by its leave bits, which form a prefix: the
  // window's decision then passes one selection instead of an adder and a comparison. The fill
  // and room are first made from the registers alone for every net change of -LANES to LANES, so
  // that the group's allocation count also only selects.
  logic [2*LANES:0][INDEX_BITS-1:0] used_by_change;
  logic [2*LANES:0][INDEX_BITS-1:0] pending_by_change;
  logic [2*LANES:0][ADMIT_LIMIT:0]  store_room_by_change;
  logic [LANES:0][INDEX_BITS-1:0]   fetch_pointer_by_count;
  logic [LANES:0][INDEX_BITS-1:0]   used_by_count;
  logic [LANES:0][INDEX_BITS-1:0]   pending_by_count;
  logic [LANES:0][ADMIT_LIMIT:0]    store_room_by_count;
  logic [INDEX_BITS-1:0]            fetch_pointer_next;
  logic [INDEX_BITS-1:0]            used_after;
  logic [INDEX_BITS-1:0]            pending_next;
  logic [ADMIT_LIMIT:0]             store_room_next;

  always_comb begin
    for (int d = 0; d <= 2 * LANES; d++) begin
      used_by_change[d] = used + INDEX_BITS'(d) - INDEX_BITS'(LANES);
      pending_by_change[d] = pending + INDEX_BITS'(d) - INDEX_BITS'(LANES);
      for (int j = 0; j <= ADMIT_LIMIT; j++) begin
        store_room_by_change[d][j] = INDEX_BITS'(DEPTH) - used_by_change[d] >= INDEX_BITS'(j);
      end
    end
    for (int p = 0; p <= LANES; p++) begin
      fetch_pointer_by_count[p] = advance(fetch_pointer, 3'(p));
      used_by_count[p] = used_by_change[4'(alloc_count) + 4'(LANES) - 4'(p)];
      pending_by_count[p] = pending_by_change[4'(return_count) + 4'(LANES) - 4'(p)];
      store_room_by_count[p] = store_room_by_change[4'(alloc_count) + 4'(LANES) - 4'(p)];
    end
    fetch_pointer_next = fetch_pointer_by_count[0];
    used_after = used_by_count[0];
    pending_next = pending_by_count[0];
    store_room_next = store_room_by_count[0];
    for (int p = 1; p <= LANES; p++) begin
      if (window_run[p-1]) begin
        fetch_pointer_next = fetch_pointer_by_count[p];
        used_after = used_by_count[p];
        pending_next = pending_by_count[p];
        store_room_next = store_room_by_count[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      return_pointer <= '0;
      fetch_pointer <= '0;
      used <= '0;
      pending <= '0;
      return_lanes <= '0;
      res_valid <= '0;
      store_room <= '1;
    end else begin
      write_pointer <= advance(write_pointer, alloc_count);
      return_pointer <= advance(return_pointer, return_count);
      fetch_pointer <= fetch_pointer_next;
      used <= used_after;
      pending <= pending_next;
      return_lanes[1] <= lane_valid;
      for (int d = 2; d <= RETURN_DELAY; d++) begin
        return_lanes[d] <= return_lanes[d-1];
      end
      res_valid <= return_now;
      store_room <= store_room_next;
    end
  end

  always_ff @(posedge clk) begin
    res_data <= res_data_next;
  end

  // counter events, from the result register
  always_comb begin
    hits = '0;
    news = '0;
    overflows = '0;
    for (int k = 0; k < LANES; k++) begin
      hits = hits + 3'(res_valid[k] && res_data[12*k+11 -: 2] == 2'b00);
      news = news + 3'(res_valid[k] && res_data[12*k+10]);
      overflows = overflows + 3'(res_valid[k] && res_data[12*k+11]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_hits <= '0;
      count_new <= '0;
      count_overflows <= '0;
      count_fetches <= '0;
    end else begin
      count_hits <= hits;
      count_new <= news;
      count_overflows <= overflows;
      count_fetches <= send_count;
    end
  end

  assign busy = used != '0;

`ifndef SYNTHESIS
  // checks start after the first reset, because the state before it is random in simulation
  bit reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // a result not yet in the store must be arriving from its shard at this edge
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      for (int k = 0; k < LANES; k++) begin
        logic       done;
        logic [1:0] shard;
        done = return_bank[return_pointer[1:0] + return_rank[k][1:0]].done;
        shard = return_bank[return_pointer[1:0] + return_rank[k][1:0]].shard;
        assert (!return_now[k] || done || (result_due[shard]
                && result_index[shard] == advance(return_pointer, return_rank[k])));
      end
      assert (used <= INDEX_BITS'(DEPTH));
    end
  end
`endif

endmodule
