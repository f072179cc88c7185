module ege_issue_queue
  import ege_pkg::*;
#(
  parameter logic [1:0] SHARD = 2'd0,
  parameter int INDEX_BITS = $clog2(STORE_DEPTH)
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_enable,

  input  logic [LANES-1:0]                 lane_valid,
  input  logic [LANES-1:0][1:0]            lane_shard,
  input  logic [LANES-1:0][61:0]           lane_hash,
  input  logic [LANES-1:0][INDEX_BITS-1:0] lane_index,
  output logic [ADMIT_LIMIT:0]             room,

  input  logic                             idle_req,
  output logic                             lk_valid,
  output logic [61:0]                      lk_hash,

  output logic                             result_due,
  output logic [INDEX_BITS-1:0]            result_index
);

  localparam int DEPTH = ISSUE_QUEUE_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int BANKS = LANES;

  logic [LANES-1:0]                 arrive;
  logic [LANES-1:0][2:0]            arrive_rank;
  logic [2:0]                       arrivals;

  logic [POINTER_BITS:0]            count;
  logic [POINTER_BITS-1:0]          head;
  logic                             grant;

  logic [DEPTH-1:0]                 entry_lookup;
  logic [DEPTH-1:0][61:0]           entry_hash;
  logic [DEPTH-1:0][INDEX_BITS-1:0] entry_index;

  logic                             bypass;
  logic [POINTER_BITS-1:0]          base;
  logic [BANKS-1:0]                 bank_valid;
  logic [BANKS-1:0][61:0]           bank_hash;
  logic [BANKS-1:0][INDEX_BITS-1:0] bank_index;
  logic [DEPTH-1:0]                 write_entry;
  logic [DEPTH-1:0]                 write_bubble;

  logic                             issue_lookup;
  logic [61:0]                      issue_hash;
  logic [INDEX_BITS-1:0]            issue_index;
  logic [INDEX_BITS-1:0]            lk_index;

  logic [POINTER_BITS:0]            count_next;
  logic                             grant_next;
  logic [LANES:0][POINTER_BITS:0]   count_by_arrivals;
  logic [LANES:0][ADMIT_LIMIT:0]    room_by_arrivals;

  logic                             issue_clk;
  logic                             due_stage;
  logic [INDEX_BITS-1:0]            due_stage_index;

  // arrivals from the ingress group, in lane order
  always_comb begin
    arrivals = '0;
    for (int k = 0; k < LANES; k++) begin
      arrive[k] = lane_valid[k] && lane_shard[k] == SHARD;
      arrive_rank[k] = arrivals;
      arrivals = arrivals + 3'(arrive[k]);
    end
  end

  // with the queue empty the first arrival goes straight to the issue register
  assign bypass = count == '0;
  assign base = head + count[POINTER_BITS-1:0] - POINTER_BITS'(bypass);

  // queue writes, a granted idle cycle behind the group
  // consecutive entries lie in distinct banks, so each bank takes at most one lane
  always_comb begin
    bank_valid = '0;
    bank_hash = '0;
    bank_index = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < LANES; k++) begin
        if (arrive[k] && !(bypass && arrive_rank[k] == 3'd0)
            && base[1:0] + arrive_rank[k][1:0] == 2'(b)) begin
          bank_valid[b] = 1'b1;
          bank_hash[b] = bank_hash[b] | lane_hash[k];
          bank_index[b] = bank_index[b] | lane_index[k];
        end
      end
    end
    write_entry = '0;
    write_bubble = '0;
    for (int i = 0; i < DEPTH; i++) begin
      logic [POINTER_BITS-1:0] offset;
      offset = POINTER_BITS'(i) - base;
      if (bank_valid[i % BANKS] && offset < POINTER_BITS'(LANES)
          && 3'(offset) < arrivals) begin
        write_entry[i] = 1'b1;
      end
      if (grant && !(bypass && arrivals == 3'd0) && 3'(offset) == arrivals) begin
        write_entry[i] = 1'b1;
        write_bubble[i] = 1'b1;
      end
    end
  end

  // next issue
  always_comb begin
    issue_lookup = 1'b0;
    issue_hash = '0;
    issue_index = '0;
    if (!bypass) begin
      issue_lookup = entry_lookup[head];
      issue_hash = entry_hash[head];
      issue_index = entry_index[head];
    end else begin
      for (int k = 0; k < LANES; k++) begin
        if (arrive[k] && arrive_rank[k] == 3'd0) begin
          issue_lookup = 1'b1;
          issue_hash = lane_hash[k];
          issue_index = lane_index[k];
        end
      end
    end
  end

  // while the shard asks, every cycle is granted and no lane is offered, so that a shard whose
  // insert queue reaches its threshold sees at most eight more lookups before its idle cycles
  assign grant_next = idle_req;

  // occupancy and headroom for the next cycle, made from the registers for every arrival count
  // and picked by the group's count, which comes late from the ingress registers
  always_comb begin
    logic [POINTER_BITS+1:0] sum;
    logic [POINTER_BITS+1:0] headroom;
    for (int a = 0; a <= LANES; a++) begin
      sum = (POINTER_BITS+2)'(count) + (POINTER_BITS+2)'(a) + (POINTER_BITS+2)'(grant);
      count_by_arrivals[a] = (POINTER_BITS+1)'(sum - (POINTER_BITS+2)'(sum != '0));
      headroom = grant_next ? '0
                            : (POINTER_BITS+2)'(ADMIT_LIMIT) - (POINTER_BITS+2)'(count_by_arrivals[a]);
      for (int j = 0; j <= ADMIT_LIMIT; j++) begin
        room_by_arrivals[a][j] = headroom >= (POINTER_BITS+2)'(j);
      end
    end
  end

  assign count_next = count_by_arrivals[arrivals];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      head <= '0;
      grant <= 1'b0;
      lk_valid <= 1'b0;
      due_stage <= 1'b0;
      result_due <= 1'b0;
      room <= '1;
    end else begin
      count <= count_next;
      head <= head + POINTER_BITS'(!bypass);
      grant <= grant_next;
      lk_valid <= issue_lookup;
      due_stage <= lk_valid;
      result_due <= due_stage;
      room <= room_by_arrivals[arrivals];
    end
  end

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                  entry_clk;
    logic                  lookup;
    logic [61:0]           hash;
    logic [INDEX_BITS-1:0] index;

    clock_gate u_clock_gate (
      .clk(clk),
      .enable(write_entry[i]),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      lookup <= !write_bubble[i];
      hash <= bank_hash[i % BANKS];
      index <= bank_index[i % BANKS];
    end

    assign entry_lookup[i] = lookup;
    assign entry_hash[i] = hash;
    assign entry_index[i] = index;
  end

  // issue register
  clock_gate u_issue_gate (
    .clk(clk),
    .enable(issue_lookup),
    .test_enable(test_enable),
    .gated_clk(issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    lk_hash <= issue_hash;
    lk_index <= issue_index;
  end

  // store index of the result that the shard returns two edges after issue
  always_ff @(posedge clk) begin
    due_stage_index <= lk_index;
    result_index <= due_stage_index;
  end

`ifndef SYNTHESIS
  // checks start after the first reset, because the state before it is random in simulation
  bit reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert ((POINTER_BITS+2)'(count) + (POINTER_BITS+2)'(arrivals) + (POINTER_BITS+2)'(grant)
              <= (POINTER_BITS+2)'(DEPTH + 1));
    end
  end
`endif

endmodule
