module ege_shard_insert
  import ege_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         clear,
  input  logic [3:0]   kick_limit,
  input  logic         grant,

  input  logic         probe_valid,
  input  logic [61:0]  probe_key,
  input  logic [7:0]   probe_slot,
  input  logic         result_new,
  output logic         pending_hit,
  output logic [7:0]   pending_slot,

  output logic [1:0]   table_ce,
  output logic [1:0]   table_we,
  output logic [7:0]   way0_addr,
  output logic [7:0]   way1_addr,
  output logic [127:0] table_wdata,
  input  logic [127:0] way0_rdata,
  input  logic [127:0] way1_rdata,

  output logic         need_idle,
  output logic         ev_kick,
  output logic         ev_stash,
  output logic         ev_insert_fail
);

  localparam int QUEUE_BITS = $clog2(INSERT_QUEUE_DEPTH);

  typedef enum logic [1:0] {
    OP_NONE,
    OP_READ,
    OP_WRITE
  } op_t;

  // key of a table entry from its way and bucket
  function automatic logic [61:0] entry_key(input logic [53:0] tag, input logic way, input logic [7:0] bucket);
    if (way) begin
      return {tag[53:8], bucket, tag[7:0]};
    end
    return {tag, bucket};
  endfunction

  function automatic logic [53:0] key_tag(input logic [61:0] key, input logic way);
    if (way) begin
      return {key[61:16], key[7:0]};
    end
    return key[61:8];
  endfunction

  // insert queue
  logic [INSERT_QUEUE_DEPTH-1:0] queue_valid;
  logic [QUEUE_BITS-1:0]         queue_head;
  logic [QUEUE_BITS-1:0]         queue_tail;
  logic [QUEUE_BITS:0]           queue_count;
  logic [QUEUE_BITS-1:0]         queue_write_index;
  logic [69:0]                   queue_entry [INSERT_QUEUE_DEPTH];
  logic [61:0]                   head_key;
  logic [7:0]                    head_slot;
  logic                          queue_pop;

  // every lookup writes the tail entry, which counts only once its result is new
  assign queue_write_index = queue_tail + QUEUE_BITS'(result_new);

  for (genvar index = 0; index < INSERT_QUEUE_DEPTH; index++) begin : g_queue
    logic        entry_clk;
    logic [69:0] entry_q;

    clock_gate u_gate (
      .clk(clk),
      .enable(probe_valid && queue_write_index == QUEUE_BITS'(index)),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {probe_slot, probe_key};
    end

    assign queue_entry[index] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      queue_valid <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (result_new) begin
        queue_valid[queue_tail] <= 1'b1;
        queue_tail <= queue_tail + 1'b1;
      end
      if (queue_pop) begin
        queue_valid[queue_head] <= 1'b0;
        queue_head <= queue_head + 1'b1;
      end
      queue_count <= queue_count + (QUEUE_BITS+1)'(result_new) - (QUEUE_BITS+1)'(queue_pop);
    end
  end

  assign head_key = queue_entry[queue_head][61:0];
  assign head_slot = queue_entry[queue_head][69:62];

  // entry being written (x) and resident it displaces (y)
  logic        x_valid;
  logic [61:0] x_key;
  logic [7:0]  x_slot;
  logic        x_way;
  logic        x_entry;
  logic [63:0] x_kept;
  logic        x_kick;
  logic        y_valid;
  logic [61:0] y_key;
  logic [7:0]  y_slot;
  logic        y_stash;
  logic [3:0]  steps;

  // stash
  logic [STASH_DEPTH-1:0] stash_valid;
  logic [STASH_DEPTH-1:0] stash_select;
  logic [69:0]            stash_entry [STASH_DEPTH];
  logic                   stash_write;
  logic                   stash_drop;

  // search of everything not yet in the table
  always_comb begin
    pending_hit = 1'b0;
    pending_slot = '0;
    for (int index = 0; index < INSERT_QUEUE_DEPTH; index++) begin
      if ((queue_valid[index] || (result_new && queue_tail == QUEUE_BITS'(index)))
          && queue_entry[index][61:0] == probe_key) begin
        pending_hit = 1'b1;
        pending_slot = pending_slot | queue_entry[index][69:62];
      end
    end
    if (x_valid && x_key == probe_key) begin
      pending_hit = 1'b1;
      pending_slot = pending_slot | x_slot;
    end
    if (y_valid && y_key == probe_key) begin
      pending_hit = 1'b1;
      pending_slot = pending_slot | y_slot;
    end
    for (int index = 0; index < STASH_DEPTH; index++) begin
      if (stash_valid[index] && stash_entry[index][61:0] == probe_key) begin
        pending_hit = 1'b1;
        pending_slot = pending_slot | stash_entry[index][69:62];
      end
    end
  end

  // a macro operation is known done one cycle later, when no lookup took that cycle
  op_t  op;
  op_t  op_q;
  logic done;
  logic read_done;
  logic write_done;
  logic kick_continue;
  logic read_other;

  assign done = op_q != OP_NONE && !probe_valid;
  assign read_done = done && op_q == OP_READ;
  assign write_done = done && op_q == OP_WRITE;
  assign kick_continue = write_done && y_valid && !y_stash;
  assign queue_pop = read_done;

  always_comb begin
    if (!grant || read_done || kick_continue) begin
      op = OP_NONE;
    end else if (write_done || !x_valid) begin
      op = queue_count != '0 ? OP_READ : OP_NONE;
    end else begin
      op = OP_WRITE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      op_q <= OP_NONE;
    end else begin
      op_q <= op;
    end
  end

  // macro ports
  logic [7:0]  x_bucket;
  logic [63:0] x_new;

  assign x_bucket = x_way ? x_key[15:8] : x_key[7:0];
  assign x_new = {1'b0, 1'b1, x_slot, key_tag(x_key, x_way)};
  assign read_other = op == OP_WRITE && y_valid && !y_stash;

  assign table_ce[0] = op == OP_READ || (op == OP_WRITE && (!x_way || read_other));
  assign table_ce[1] = op == OP_READ || (op == OP_WRITE && (x_way || read_other));
  assign table_we[0] = op == OP_WRITE && !x_way;
  assign table_we[1] = op == OP_WRITE && x_way;
  assign way0_addr = op == OP_READ ? head_key[7:0] : (x_way ? y_key[7:0] : x_bucket);
  assign way1_addr = op == OP_READ ? head_key[15:8] : (x_way ? x_bucket : y_key[15:8]);
  assign table_wdata = x_entry ? {x_new, x_kept} : {x_kept, x_new};

  // placement of a queue key: first free entry, way 0 first, else over way 0 entry 0
  logic [3:0]  first_valid;
  logic        first_way;
  logic        first_entry;
  logic        first_full;
  logic [63:0] first_kept;

  assign first_valid = {way1_rdata[126], way1_rdata[62], way0_rdata[126], way0_rdata[62]};
  assign first_full = first_valid == 4'b1111;

  always_comb begin
    first_way = 1'b0;
    first_entry = 1'b0;
    if (first_valid[0] && !first_valid[1]) begin
      first_entry = 1'b1;
    end else if (first_valid[1:0] == 2'b11 && !first_valid[2]) begin
      first_way = 1'b1;
    end else if (first_valid[2:0] == 3'b111 && !first_valid[3]) begin
      first_way = 1'b1;
      first_entry = 1'b1;
    end
  end

  assign first_kept = first_way ? (first_entry ? way1_rdata[63:0] : way1_rdata[127:64])
                                : (first_entry ? way0_rdata[63:0] : way0_rdata[127:64]);

  // kick step: the displaced resident goes to its other way
  logic         kick_way;
  logic [127:0] kick_word;
  logic         kick_entry;
  logic         kick_full;
  logic [7:0]   kick_bucket;

  assign kick_way = !x_way;
  assign kick_word = kick_way ? way1_rdata : way0_rdata;
  assign kick_entry = kick_word[62] && !kick_word[126];
  assign kick_full = kick_word[62] && kick_word[126];
  assign kick_bucket = kick_way ? y_key[15:8] : y_key[7:0];

  // x and y registers
  logic load;
  logic load_clk;

  assign load = read_done || kick_continue;

  clock_gate u_load_gate (
    .clk(clk),
    .enable(load),
    .test_enable(test_enable),
    .gated_clk(load_clk)
  );

  always_ff @(posedge load_clk) begin
    if (read_done) begin
      x_key <= head_key;
      x_slot <= head_slot;
      x_way <= first_way;
      x_entry <= first_entry;
      x_kept <= first_kept;
      x_kick <= 1'b0;
      y_key <= entry_key(way0_rdata[53:0], 1'b0, head_key[7:0]);
      y_slot <= way0_rdata[61:54];
      y_stash <= kick_limit == 4'd0;
    end else begin
      x_key <= y_key;
      x_slot <= y_slot;
      x_way <= kick_way;
      x_entry <= kick_entry;
      x_kept <= kick_entry ? kick_word[63:0] : kick_word[127:64];
      x_kick <= 1'b1;
      y_key <= entry_key(kick_word[53:0], kick_way, kick_bucket);
      y_slot <= kick_word[61:54];
      y_stash <= {1'b0, steps} + 5'd1 == {1'b0, kick_limit};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      x_valid <= 1'b0;
      y_valid <= 1'b0;
      steps <= '0;
    end else if (read_done) begin
      x_valid <= 1'b1;
      y_valid <= first_full;
      steps <= '0;
    end else if (kick_continue) begin
      y_valid <= kick_full;
      steps <= steps + 1'b1;
    end else if (write_done) begin
      x_valid <= 1'b0;
      y_valid <= 1'b0;
    end
  end

  // stash writes once the write that displaced the entry is done
  always_comb begin
    stash_select = '0;
    for (int index = STASH_DEPTH - 1; index >= 0; index--) begin
      if (!stash_valid[index]) begin
        stash_select = '0;
        stash_select[index] = 1'b1;
      end
    end
  end

  assign stash_write = write_done && y_valid && y_stash && stash_select != '0;
  assign stash_drop = write_done && y_valid && y_stash && stash_select == '0;

  for (genvar index = 0; index < STASH_DEPTH; index++) begin : g_stash
    logic        entry_clk;
    logic [69:0] entry_q;

    clock_gate u_gate (
      .clk(clk),
      .enable(stash_write && stash_select[index]),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {y_slot, y_key};
    end

    assign stash_entry[index] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      stash_valid <= '0;
    end else if (stash_write) begin
      stash_valid <= stash_valid | stash_select;
    end
  end

  // events and idle request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_kick <= 1'b0;
      ev_stash <= 1'b0;
      ev_insert_fail <= 1'b0;
    end else begin
      ev_kick <= write_done && x_kick;
      ev_stash <= stash_write;
      ev_insert_fail <= stash_drop;
    end
  end

  assign need_idle = queue_count >= (QUEUE_BITS+1)'(INSERT_THRESHOLD) || y_valid || (x_valid && x_kick);

`ifndef SYNTHESIS
  // checks start after the first reset, because the state before it is random in simulation
  bit reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the tail entry written by a lookup must never be a waiting entry
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !probe_valid || {1'b0, queue_count} + (QUEUE_BITS+2)'(result_new) < (QUEUE_BITS+2)'(INSERT_QUEUE_DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !queue_pop || queue_count != '0);
`endif

endmodule
