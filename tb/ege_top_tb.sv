`timescale 1ns/1ps

module ege_top_tb;
  import ege_tb_pkg::*;

  localparam int SCAN_CHAINS = ege_pkg::SCAN_CHAINS;
  localparam int ACC_LANES = ege_pkg::ACC_LANES;
  // an id taken in cycle t has its result in cycle t + LATENCY, as bus_in of cycle t is on bus_out in cycle t + 3
  localparam int LATENCY = 11;
  localparam int STORE_ENTRIES = 48;
  localparam int FETCH_CREDITS = 8;
  // the ready outputs rise after this rising edge of core_clk, counting the first edge after the release as 1
  localparam int READY_EDGE = 263;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_SEED_LO = 12'h010;
  localparam logic [11:0] ADDR_SEED_HI = 12'h014;
  localparam logic [11:0] ADDR_KICK_LIMIT = 12'h018;
  localparam logic [11:0] ADDR_WIN_ADDR = 12'h020;
  localparam logic [11:0] ADDR_WIN_DATA = 12'h024;
  localparam logic [11:0] ADDR_COUNTER = 12'h040;

  localparam int COUNTER_LOOKUPS = 0;
  localparam int COUNTER_HITS = 1;
  localparam int COUNTER_NEW = 2;
  localparam int COUNTER_KICKS = 4;
  localparam int COUNTER_STASH = 5;
  localparam int COUNTER_INSERT_FAILS = 6;
  localparam int COUNTER_FETCHES = 7;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  localparam real HCLK_PERIOD = 2.0;
  localparam real HCLK_OFFSET = 0.37;
  localparam real HCLK_DRIVE = 0.4;
  localparam real HCLK_SAMPLE = 1.8;

  // ports
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic [3:0] id_valid = '0;
  logic [255:0] id_data = '0;
  wire [3:0] id_ready;
  wire [3:0] res_valid;
  wire [47:0] res_data;
  logic [3:0] grad_valid = '0;
  logic [299:0] grad_data = '0;
  wire grad_ready;
  wire [3:0] fetch_valid;
  wire [299:0] fetch_data;
  logic [3:0] fetch_credit = '0;
  logic [575:0] bus_in = '0;
  wire [575:0] bus_out;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = HTRANS_IDLE;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'b010;
  logic [31:0] hwdata = '0;
  wire hready;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  assign hready = hreadyout;

  ege_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .id_valid(id_valid),
    .id_data(id_data),
    .id_ready(id_ready),
    .res_valid(res_valid),
    .res_data(res_data),
    .grad_valid(grad_valid),
    .grad_data(grad_data),
    .grad_ready(grad_ready),
    .fetch_valid(fetch_valid),
    .fetch_data(fetch_data),
    .fetch_credit(fetch_credit),
    .bus_in(bus_in),
    .bus_out(bus_out),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control
  string test_name = "workload";
  real period_ns = 1.0;
  int errors = 0;
  int edge_count = 0;
  int watchdog_cycles = 60000;
  bit core_loop_started = 1'b0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR edge %0d: %s", edge_count, message);
    if (errors >= 20) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void fatal(string message);
    errors++;
    $display("ERROR edge %0d: %s", edge_count, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void note(string message);
    $display("INFO edge %0d: %s", edge_count, message);
  endfunction

  // random streams
  localparam int STREAM_ID = 0;
  localparam int STREAM_GRAD = 1;
  localparam int STREAM_CREDIT = 2;
  localparam int STREAM_BUS = 3;
  localparam int STREAM_TEST = 4;
  localparam int STREAM_NOISE = 5;
  logic [63:0] random_state [6];

  function automatic logic [63:0] next_random(int stream);
    logic [63:0] x;
    x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    random_state[stream] = x;
    return x * 64'h2545F4914F6CDD1D;
  endfunction

  function automatic int random_below(int stream, int bound);
    logic [63:0] value;
    value = next_random(stream);
    return int'(value[62:31] % 32'(bound));
  endfunction

  function automatic int popcount4(logic [3:0] bits);
    return int'(bits[0]) + int'(bits[1]) + int'(bits[2]) + int'(bits[3]);
  endfunction

  // reference model state
  logic [63:0] ref_seed = '0;
  logic [3:0] ref_kick_limit = 4'd8;
  int ref_slot [logic [63:0]];
  bit ref_flex [logic [63:0]];
  int ref_next_slot [4];
  logic [31:0] ref_acc [1024][16];
  logic [63:0] table_key [4][2][256][2];
  bit table_used [4][2][256][2];
  bit table_exact [4];
  bit ref_parity_flag = 1'b0;

  int unsigned count_lookups = 0;
  int unsigned count_hits = 0;
  int unsigned count_new = 0;
  int unsigned count_overflows = 0;
  int unsigned count_fetches = 0;
  int unsigned count_grad_beats = 0;
  int unsigned count_parity = 0;
  int flex_news = 0;

  // clear tracking
  int clear_state = 0;
  int readies_low_run = 0;
  logic [63:0] clear_seed = '0;
  logic [3:0] clear_kick_limit = 4'd8;

  // fabric shadow registers
  logic [31:0] shadow_seed_lo = '0;
  logic [31:0] shadow_seed_hi = '0;
  logic [31:0] shadow_kick_limit = 32'd8;
  logic [31:0] shadow_win_addr = '0;

  function automatic void table_clear();
    for (int s = 0; s < 4; s++) begin
      table_exact[s] = 1'b1;
      for (int w = 0; w < 2; w++) begin
        for (int b = 0; b < 256; b++) begin
          table_used[s][w][b][0] = 1'b0;
          table_used[s][w][b][1] = 1'b0;
        end
      end
    end
  endfunction

  function automatic void table_insert(logic [63:0] id);
    logic [63:0] h;
    int s;
    int bucket;
    h = id_hash(id, ref_seed);
    s = int'(h[1:0]);
    for (int way = 0; way < 2; way++) begin
      bucket = (way == 0) ? int'(bucket0(h)) : int'(bucket1(h));
      for (int entry = 0; entry < 2; entry++) begin
        if (!table_used[s][way][bucket][entry]) begin
          table_used[s][way][bucket][entry] = 1'b1;
          table_key[s][way][bucket][entry] = id;
          return;
        end
      end
    end
    table_exact[s] = 1'b0;
  endfunction

  function automatic void reference_clear(logic [63:0] seed, logic [3:0] kick_limit);
    ref_seed = seed;
    ref_kick_limit = kick_limit;
    ref_slot.delete();
    ref_flex.delete();
    for (int s = 0; s < 4; s++) ref_next_slot[s] = 0;
    for (int slot = 0; slot < 1024; slot++) begin
      for (int e = 0; e < 16; e++) ref_acc[slot][e] = 32'h0;
    end
    table_clear();
    ref_parity_flag = 1'b0;
    flex_news = 0;
  endfunction

  function automatic logic [1:0] shard_of(logic [63:0] id);
    logic [63:0] h;
    h = id_hash(id, ref_seed);
    return h[1:0];
  endfunction

  // result: {overflow, new, shard, slot}
  function automatic logic [11:0] ref_lookup(logic [63:0] id, output bit flex);
    logic [1:0] shard;
    int slot;
    shard = shard_of(id);
    flex = 1'b0;
    if (ref_flex.exists(id)) begin
      flex = 1'b1;
      return 12'h000;
    end
    if (ref_slot.exists(id)) begin
      slot = ref_slot[id];
      return {2'b00, shard, 8'(slot)};
    end
    if (ref_next_slot[shard] < 256) begin
      slot = ref_next_slot[shard];
      ref_next_slot[shard]++;
      ref_slot[id] = slot;
      table_insert(id);
      return {2'b01, shard, 8'(slot)};
    end
    return {2'b10, shard, 8'd0};
  endfunction

  function automatic void ref_beat(int lane, logic [74:0] beat);
    int slot_id;
    int element;
    if (^beat) begin
      count_parity++;
      ref_parity_flag = 1'b1;
      return;
    end
    count_grad_beats++;
    slot_id = int'(beat[73:64]);
    for (int e = 0; e < 4; e++) begin
      element = 4 * lane + e;
      ref_acc[slot_id][element] = fp32_add(ref_acc[slot_id][element], {beat[16*e +: 16], 16'h0000});
    end
  endfunction

  // traffic sources
  logic [63:0] id_queue [$];
  int id_mode = 0;
  bit id_bubbles = 1'b0;
  logic [63:0] pool [$];
  logic [63:0] shard_pool [4][$];
  logic [63:0] hot_id = '0;
  logic [63:0] lane_id [4];
  logic [63:0] last_group [4];
  logic [63:0] last_new_id = '0;
  int unsigned ids_taken = 0;
  bit pool_seen [logic [63:0]];
  int pool_seen_count = 0;
  logic [3:0] id_ready_at_drive = '0;
  logic grad_ready_at_drive = 1'b0;
  logic core_rst_n_at_drive = 1'b0;

  typedef struct packed {
    logic [3:0] valid;
    logic [299:0] data;
  } grad_transfer_t;

  grad_transfer_t grad_queue [$];
  int grad_mode = 0;
  int grad_kind = 0;
  int grad_bad_parity_percent = 0;
  logic [9:0] grad_slots [$];
  logic [9:0] allocated_slots [$];
  int grad_row_counter = 0;
  int row_edges [$];
  bit record_rows = 1'b0;
  int unsigned grad_transfers_taken = 0;
  int first_grad_edge_after_release = -1;
  int first_id_edge_after_release = -1;
  // edge_count at the sample that took the lookup bringing LOOKUPS' lower half back to 0
  int lookups_wrap_edge = -1;

  // expected results and fetches
  typedef struct packed {
    logic [31:0] take_cycle;
    logic [3:0] mask;
    logic [3:0] flex;
    logic [47:0] data;
    logic [255:0] ids;
  } result_group_t;

  typedef struct packed {
    logic [63:0] id;
    logic [9:0] slot_id;
    logic [31:0] result_edge;
  } fetch_expect_t;

  result_group_t result_queue [$];
  fetch_expect_t fetch_queue [$];

  // result store model, one entry per id taken, freed in order
  typedef struct packed {
    logic [31:0] take_edge;
    logic [31:0] result_edge;
    logic result_left;
    logic new_slot;
    logic fetch_sent;
  } store_entry_t;

  // the spine may free an entry while its fetch is still in the three cycles between result and port,
  // so the upper bound takes a fetch as sent three cycles before it is seen
  localparam int FETCH_LOOKAHEAD = 3;
  store_entry_t store_entry [$];
  int store_held = 0;
  int store_peak = 0;
  int max_latency = 0;
  int min_latency = 1000;
  int late_reported_edge = -1;

  // fetch controller model
  // the time from a credit pulse to its first use is not specified, so the lane order is only
  // checked against credits returned at least this many edges before
  localparam int CREDIT_SETTLE = 8;
  int credits [4];
  int credits_slow [4];
  int pulse_history [4][$];
  int owed [4][$];
  int credit_mode = 0;
  int credit_delay_min = 2;
  int credit_delay_span = 5;
  bit extra_pulse [4];
  int doubtful_pulses [4];
  int sent_per_lane [4];
  int pulses_counted [4];
  int last_starved_edge = 0;
  int last_fetch_edge = 0;
  int last_pulse_edge [4];

  // reset tracking
  bit core_in_reset = 1'b0;
  int reset_samples = 0;
  int reset_grace = 1;
  int release_edge = 0;
  bit ready_awaited = 1'b0;

  // bus
  logic [575:0] bus_history [8];
  int bus_first_cycle = -1;
  int bus_latency_seen = 0;
  int bus_checks = 0;

  // sampled state for the test program
  logic [3:0] sampled_id_ready = '0;
  int id_ready_low_run = 0;

  function automatic void reference_core_reset();
    result_queue.delete();
    fetch_queue.delete();
    store_entry.delete();
    for (int k = 0; k < 4; k++) begin
      credits[k] = FETCH_CREDITS;
      credits_slow[k] = FETCH_CREDITS;
      doubtful_pulses[k] = 0;
      pulse_history[k].delete();
      owed[k].delete();
      sent_per_lane[k] = 0;
      pulses_counted[k] = 0;
    end
    reference_clear(64'h0, 4'd8);
    count_lookups = 0;
    count_hits = 0;
    count_new = 0;
    count_overflows = 0;
    count_fetches = 0;
    count_grad_beats = 0;
    count_parity = 0;
    clear_state = 2;
    allocated_slots.delete();
  endfunction

  // id source
  function automatic void refill_mixed();
    logic [63:0] group [4];
    int pattern;
    logic [63:0] fresh;
    pattern = random_below(STREAM_ID, 9);
    for (int k = 0; k < 4; k++) group[k] = pool[random_below(STREAM_ID, pool.size())];
    case (pattern)
      4: begin
        for (int k = 1; k < 4; k++) group[k] = group[0];
      end
      5: begin
        fresh = next_random(STREAM_ID);
        group[0] = fresh;
        group[2] = fresh;
        last_new_id = fresh;
        pool.push_back(fresh);
      end
      6: begin
        for (int k = 0; k < 4; k++) group[k] = last_group[k];
      end
      7: begin
        group[0] = last_new_id;
        group[1] = last_new_id;
      end
      8: begin
        fresh = next_random(STREAM_ID);
        group[3] = fresh;
        last_new_id = fresh;
        pool.push_back(fresh);
      end
      default: ;
    endcase
    for (int k = 0; k < 4; k++) begin
      id_queue.push_back(group[k]);
      last_group[k] = group[k];
    end
  endfunction

  function automatic void refill_ids();
    int order [4];
    int pick;
    int swap;
    while (id_mode != 0 && id_queue.size() < 8) begin
      case (id_mode)
        1: id_queue.push_back(pool[random_below(STREAM_ID, pool.size())]);
        2: begin
          for (int k = 0; k < 4; k++) order[k] = k;
          for (int k = 3; k > 0; k--) begin
            pick = random_below(STREAM_ID, k + 1);
            swap = order[k];
            order[k] = order[pick];
            order[pick] = swap;
          end
          for (int k = 0; k < 4; k++) begin
            id_queue.push_back(shard_pool[order[k]][random_below(STREAM_ID, shard_pool[order[k]].size())]);
          end
        end
        3: id_queue.push_back(hot_id);
        default: refill_mixed();
      endcase
    end
  endfunction

  function automatic void drive_ids();
    logic [3:0] pattern;
    int next;
    refill_ids();
    pattern = 4'b1111;
    if (id_bubbles) pattern = 4'(next_random(STREAM_ID) | next_random(STREAM_ID));
    next = 0;
    for (int k = 0; k < 4; k++) begin
      if (pattern[k] && next < id_queue.size()) begin
        id_valid[k] = 1'b1;
        lane_id[k] = id_queue[next];
        id_data[64*k +: 64] = id_queue[next];
        next++;
      end else begin
        id_valid[k] = 1'b0;
        id_data[64*k +: 64] = next_random(STREAM_NOISE);
      end
    end
  endfunction

  // gradient source
  function automatic logic [15:0] random_bf16(int kind);
    logic [15:0] value;
    int choice;
    value[15] = next_random(STREAM_GRAD) >= 64'h8000_0000_0000_0000;
    value[6:0] = 7'(next_random(STREAM_GRAD));
    value[14:7] = 8'(120 + random_below(STREAM_GRAD, 15));
    if (kind == 1) begin
      choice = random_below(STREAM_GRAD, 12);
      case (choice)
        0: value[14:7] = 8'h00;
        1: value[14:0] = 15'h0000;
        2: value[14:0] = 15'h7F80;
        3: value[14:0] = 15'h7FC1;
        4: value[14:0] = 15'h7F7F;
        5: value[14:7] = 8'(250 + random_below(STREAM_GRAD, 5));
        6: value[14:7] = 8'(1 + random_below(STREAM_GRAD, 4));
        7: value[14:7] = 8'(1 + random_below(STREAM_GRAD, 254));
        default: ;
      endcase
    end
    return value;
  endfunction

  function automatic logic [74:0] make_beat(logic [9:0] slot_id, logic [63:0] elements, bit bad_parity);
    logic [74:0] beat;
    beat = with_parity({slot_id, elements});
    if (bad_parity) beat[74] = ~beat[74];
    return beat;
  endfunction

  function automatic logic [63:0] random_elements(int kind);
    return {random_bf16(kind), random_bf16(kind), random_bf16(kind), random_bf16(kind)};
  endfunction

  function automatic logic [9:0] pick_grad_slot();
    if (grad_slots.size() > 0) return grad_slots[random_below(STREAM_GRAD, grad_slots.size())];
    if (allocated_slots.size() > 0) return allocated_slots[random_below(STREAM_GRAD, allocated_slots.size())];
    return 10'(next_random(STREAM_GRAD));
  endfunction

  function automatic void refill_grads();
    grad_transfer_t transfer;
    logic [9:0] slot_id;
    bit bad;
    while (grad_mode != 0 && grad_queue.size() < 4) begin
      transfer = '0;
      if (grad_mode == 1) begin
        transfer.valid = 4'(next_random(STREAM_GRAD));
        if (transfer.valid == 0) transfer.valid = 4'b0001;
        for (int k = 0; k < 4; k++) begin
          bad = random_below(STREAM_GRAD, 100) < grad_bad_parity_percent;
          transfer.data[75*k +: 75] = make_beat(pick_grad_slot(), random_elements(grad_kind), bad);
        end
      end else begin
        slot_id = {2'd0, 8'(grad_row_counter % 64)};
        grad_row_counter++;
        transfer.valid = 4'b1111;
        for (int k = 0; k < 4; k++) transfer.data[75*k +: 75] = make_beat(slot_id, random_elements(0), 1'b0);
      end
      grad_queue.push_back(transfer);
    end
  endfunction

  function automatic void drive_grads();
    refill_grads();
    if (grad_queue.size() > 0) begin
      grad_valid = grad_queue[0].valid;
      grad_data = grad_queue[0].data;
      for (int k = 0; k < 4; k++) begin
        if (!grad_valid[k]) grad_data[75*k +: 64] = next_random(STREAM_NOISE);
      end
    end else begin
      grad_valid = 4'b0000;
      for (int k = 0; k < 4; k++) grad_data[75*k +: 75] = {11'(next_random(STREAM_NOISE)), next_random(STREAM_NOISE)};
    end
  endfunction

  function automatic void drive_credits();
    for (int k = 0; k < 4; k++) begin
      fetch_credit[k] = 1'b0;
      if (extra_pulse[k]) begin
        fetch_credit[k] = 1'b1;
        extra_pulse[k] = 1'b0;
      end else if (credit_mode == 0 && owed[k].size() > 0) begin
        if (owed[k][0] <= edge_count + 1) begin
          fetch_credit[k] = 1'b1;
          void'(owed[k].pop_front());
        end
      end
    end
  endfunction

  function automatic void drive_bus();
    logic [575:0] value;
    for (int i = 0; i < 9; i++) value[64*i +: 64] = next_random(STREAM_BUS);
    bus_in = value;
    bus_history[edge_count % 8] = value;
    if (bus_first_cycle < 0) bus_first_cycle = edge_count;
  endfunction

  function automatic void drive_core();
    id_ready_at_drive = id_ready;
    grad_ready_at_drive = grad_ready;
    core_rst_n_at_drive = core_rst_n;
    drive_ids();
    drive_grads();
    drive_credits();
    drive_bus();
  endfunction

  // monitors
  function automatic void sample_reset();
    if (!core_rst_n) begin
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        reset_samples = 0;
        reference_core_reset();
      end else begin
        reset_samples++;
      end
      if (id_ready != 4'b0000) fail("id_ready high while core_rst_n is asserted");
      if (grad_ready) fail("grad_ready high while core_rst_n is asserted");
      if (reset_samples >= reset_grace) begin
        if (res_valid != 4'b0000) fail("res_valid high during core reset");
        if (fetch_valid != 4'b0000) fail("fetch_valid high during core reset");
      end
    end else if (core_in_reset) begin
      core_in_reset = 1'b0;
      release_edge = edge_count + 1;
      first_grad_edge_after_release = -1;
      first_id_edge_after_release = -1;
      ready_awaited = 1'b1;
    end else if (ready_awaited && (id_ready != 4'b0000 || grad_ready)) begin
      ready_awaited = 1'b0;
      if (edge_count - release_edge + 1 != READY_EDGE) begin
        fail($sformatf("ready outputs rose after edge %0d from the release of core_rst_n, expected edge %0d",
                       edge_count - release_edge + 1, READY_EDGE));
      end
      if (id_ready != 4'b1111 || !grad_ready) begin
        fail($sformatf("ready outputs after the reset's clear: id_ready %b, grad_ready %b, expected both high", id_ready, grad_ready));
      end
    end
  endfunction

  function automatic void sample_ids();
    logic [3:0] taken;
    result_group_t group;
    logic [11:0] expected;
    bit flex;
    logic [63:0] id;
    if (!(id_ready inside {4'b0000, 4'b0001, 4'b0011, 4'b0111, 4'b1111})) begin
      fail($sformatf("id_ready %b is not a thermometer code", id_ready));
    end
    if (core_rst_n && core_rst_n_at_drive && id_ready != id_ready_at_drive) begin
      fail($sformatf("id_ready changed within the cycle from %b to %b", id_ready_at_drive, id_ready));
    end
    if (core_rst_n && core_rst_n_at_drive && grad_ready != grad_ready_at_drive) begin
      fail("grad_ready changed within the cycle");
    end
    sampled_id_ready = id_ready;
    if (id_ready == 4'b0000) id_ready_low_run++;
    else id_ready_low_run = 0;
    taken = id_valid & id_ready;
    if (taken == 4'b0000) return;
    if (first_id_edge_after_release < 0) first_id_edge_after_release = edge_count + 1;
    group = '0;
    group.take_cycle = 32'(edge_count);
    group.mask = taken;
    for (int k = 0; k < 4; k++) begin
      if (taken[k]) begin
        id = id_queue.pop_front();
        if (id != lane_id[k]) fail("bench id queue out of step");
        expected = ref_lookup(id, flex);
        group.data[12*k +: 12] = expected;
        group.flex[k] = flex;
        group.ids[64*k +: 64] = id;
        store_entry.push_back({32'(edge_count), 32'h0, 1'b0, 1'b0, 1'b0});
        count_lookups++;
        if (count_lookups % 32'h10000 == 0) lookups_wrap_edge = edge_count;
        ids_taken++;
        if (!pool_seen.exists(id)) begin
          pool_seen[id] = 1'b1;
          pool_seen_count++;
        end
      end
    end
    result_queue.push_back(group);
  endfunction

  function automatic void sample_grads();
    grad_transfer_t transfer;
    if (!grad_ready || grad_valid == 4'b0000) return;
    if (grad_queue.size() == 0) begin
      fail("bench gradient queue out of step");
      return;
    end
    transfer = grad_queue.pop_front();
    grad_transfers_taken++;
    if (first_grad_edge_after_release < 0) first_grad_edge_after_release = edge_count + 1;
    if (record_rows && transfer.valid == 4'b1111) row_edges.push_back(edge_count + 1);
    for (int k = 0; k < 4; k++) begin
      if (transfer.valid[k]) ref_beat(k, transfer.data[75*k +: 75]);
    end
  endfunction

  function automatic bit check_result_lane(result_group_t group, int k);
    logic [11:0] got;
    logic [11:0] expected;
    logic [63:0] id;
    logic [1:0] shard;
    got = res_data[12*k +: 12];
    expected = group.data[12*k +: 12];
    id = group.ids[64*k +: 64];
    if (group.flex[k]) begin
      shard = shard_of(id);
      if (got == {2'b00, shard, 8'(ref_slot[id])}) begin
        expected = got;
      end else if (ref_next_slot[shard] < 256 && got == {2'b01, shard, 8'(ref_next_slot[shard])}) begin
        expected = got;
        ref_slot[id] = ref_next_slot[shard];
        ref_next_slot[shard]++;
        flex_news++;
        note($sformatf("key %h was dropped and got slot %h", id, got[9:0]));
      end else begin
        fail($sformatf("lane %0d id %h: result %h is neither its slot %h nor a new slot %h", k, id, got,
                       {2'b00, shard, 8'(ref_slot[id])}, {2'b01, shard, 8'(ref_next_slot[shard])}));
        expected = {2'b00, shard, 8'(ref_slot[id])};
      end
    end else if (got != expected) begin
      fail($sformatf("lane %0d id %h taken in cycle %0d: result %h (slot %h new %b overflow %b), expected %h (slot %h new %b overflow %b)",
                     k, id, group.take_cycle, got, got[9:0], got[10], got[11], expected, expected[9:0], expected[10], expected[11]));
    end
    if (expected[10]) begin
      count_new++;
      fetch_queue.push_back({id, expected[9:0], 32'(edge_count)});
      if (allocated_slots.size() < 512) allocated_slots.push_back(expected[9:0]);
    end else if (expected[11]) begin
      count_overflows++;
    end else begin
      count_hits++;
    end
    return expected[10];
  endfunction

  // the oldest entries still waiting for a result belong to the group that leaves now
  function automatic void store_result(bit new_slot);
    foreach (store_entry[n]) begin
      if (!store_entry[n].result_left) begin
        store_entry[n].result_left = 1'b1;
        store_entry[n].result_edge = 32'(edge_count);
        store_entry[n].new_slot = new_slot;
        return;
      end
    end
    fail("result store model has no entry waiting for this result");
  endfunction

  function automatic void store_fetch_sent();
    foreach (store_entry[n]) begin
      if (store_entry[n].new_slot && !store_entry[n].fetch_sent) begin
        store_entry[n].fetch_sent = 1'b1;
        return;
      end
    end
  endfunction

  function automatic bit store_done(store_entry_t entry, int result_by);
    return entry.result_left && int'(entry.result_edge) <= result_by && (!entry.new_slot || entry.fetch_sent);
  endfunction

  // an entry is held until it and every older entry have their result out and their fetch sent
  function automatic void check_store();
    int checked_edge;
    int held_then;
    bit blocked_then;
    bit blocked_now;
    checked_edge = edge_count - FETCH_LOOKAHEAD;
    while (store_entry.size() > 0 && store_done(store_entry[0], checked_edge)) void'(store_entry.pop_front());
    held_then = 0;
    store_held = 0;
    blocked_then = 1'b0;
    blocked_now = 1'b0;
    foreach (store_entry[n]) begin
      if (!store_done(store_entry[n], checked_edge)) blocked_then = 1'b1;
      if (!store_done(store_entry[n], edge_count)) blocked_now = 1'b1;
      if (blocked_then && int'(store_entry[n].take_edge) <= checked_edge) held_then++;
      if (blocked_now) store_held++;
    end
    if (held_then > store_peak) store_peak = held_then;
    if (held_then > STORE_ENTRIES) begin
      fail($sformatf("%0d ids held in the result store at edge %0d, more than its %0d entries", held_then, checked_edge + 1, STORE_ENTRIES));
    end
  endfunction

  function automatic int store_waiting_fetches();
    int waiting;
    waiting = 0;
    foreach (store_entry[n]) begin
      if (store_entry[n].new_slot && !store_entry[n].fetch_sent) waiting++;
    end
    return waiting;
  endfunction

  function automatic void check_results();
    result_group_t group;
    int latency;
    if (core_in_reset) return;
    if (res_valid != 4'b0000) begin
      if (result_queue.size() == 0) begin
        fail($sformatf("res_valid %b with no lookup outstanding", res_valid));
      end else begin
        group = result_queue.pop_front();
        latency = edge_count - int'(group.take_cycle);
        if (latency > max_latency) max_latency = latency;
        if (latency < min_latency) min_latency = latency;
        if (latency != LATENCY) fail($sformatf("result of the ids taken in cycle %0d came after %0d cycles", group.take_cycle, latency));
        if (res_valid != group.mask) fail($sformatf("res_valid %b, expected %b for the ids taken in cycle %0d", res_valid, group.mask, group.take_cycle));
        for (int k = 0; k < 4; k++) begin
          if (group.mask[k]) store_result(check_result_lane(group, k));
        end
      end
    end
    while (result_queue.size() > 0 && int'(result_queue[0].take_cycle) + LATENCY < edge_count) begin
      fail($sformatf("no result for the ids taken in cycle %0d (lanes %b)", result_queue[0].take_cycle, result_queue[0].mask));
      for (int k = 0; k < popcount4(result_queue[0].mask); k++) store_result(1'b0);
      void'(result_queue.pop_front());
    end
  endfunction

  function automatic void check_fetches();
    fetch_expect_t expected;
    logic [74:0] got;
    bit starved;
    if (core_in_reset) return;
    for (int j = 0; j < 3; j++) begin
      if (!fetch_valid[j] && (fetch_valid >> (j + 1)) != 0 && credits_slow[j] > 0) begin
        fail($sformatf("fetch lanes %b skip lane %0d, which holds %0d credits (%0d sent, %0d returned since the reset, the last at edge %0d)",
                       fetch_valid, j, credits[j], sent_per_lane[j], pulses_counted[j], last_pulse_edge[j]));
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (!fetch_valid[k]) continue;
      got = fetch_data[75*k +: 75];
      if (credits[k] <= 0 && doubtful_pulses[k] > 0) begin
        credits[k]++;
        credits_slow[k]++;
        doubtful_pulses[k]--;
      end
      if (credits[k] <= 0) fail($sformatf("fetch on lane %0d without a credit", k));
      credits[k]--;
      credits_slow[k]--;
      sent_per_lane[k]++;
      count_fetches++;
      last_fetch_edge = edge_count;
      owed[k].push_back(edge_count + credit_delay_min + random_below(STREAM_CREDIT, credit_delay_span));
      if (fetch_queue.size() == 0) begin
        fail($sformatf("fetch on lane %0d (id %h slot %h) with no new slot outstanding", k, got[63:0], got[73:64]));
        continue;
      end
      expected = fetch_queue.pop_front();
      store_fetch_sent();
      if (got[63:0] != expected.id || got[73:64] != expected.slot_id) begin
        fail($sformatf("fetch lane %0d: id %h slot %h, expected id %h slot %h", k, got[63:0], got[73:64], expected.id, expected.slot_id));
      end
      if (^got) fail($sformatf("fetch lane %0d: parity bit wrong for %h", k, got));
    end
    starved = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (credits_slow[k] <= 0) starved = 1'b1;
    end
    if (starved || clear_state != 0) last_starved_edge = edge_count;
    if (fetch_queue.size() > 0) begin
      if (edge_count >= int'(fetch_queue[0].result_edge) + 4 && last_starved_edge < int'(fetch_queue[0].result_edge)
          && late_reported_edge != int'(fetch_queue[0].result_edge)) begin
        late_reported_edge = int'(fetch_queue[0].result_edge);
        fail($sformatf("fetch of id %h (result at edge %0d) not sent within four cycles with credits available", fetch_queue[0].id, fetch_queue[0].result_edge));
      end
    end
  endfunction

  function automatic void account_pulses();
    int pulse_edge;
    pulse_edge = edge_count + 1;
    for (int k = 0; k < 4; k++) begin
      // a pulse at the first two edges after the release may be lost, so it only allows one more fetch
      if (fetch_credit[k] && core_rst_n && !core_in_reset && pulse_edge < release_edge + 2) doubtful_pulses[k]++;
      if (fetch_credit[k] && core_rst_n && !core_in_reset && pulse_edge >= release_edge + 2) begin
        credits[k]++;
        pulses_counted[k]++;
        pulse_history[k].push_back(pulse_edge);
        last_pulse_edge[k] = pulse_edge;
      end
      while (pulse_history[k].size() > 0 && pulse_history[k][0] <= edge_count - CREDIT_SETTLE) begin
        credits_slow[k]++;
        void'(pulse_history[k].pop_front());
      end
    end
  endfunction

  function automatic void check_bus();
    int found;
    if (bus_first_cycle < 0 || edge_count - 6 < bus_first_cycle) return;
    bus_checks++;
    if (bus_out == bus_history[(edge_count - 3) % 8]) begin
      bus_latency_seen = 3;
      return;
    end
    found = -1;
    for (int d = 1; d <= 6; d++) begin
      if (d != 3 && bus_out == bus_history[(edge_count - d) % 8]) found = d;
    end
    bus_latency_seen = found;
    fail($sformatf("bus_out is not bus_in of three cycles before (matches %0d cycles)", found));
  endfunction

  function automatic void track_clear();
    if (clear_state == 1) begin
      if (id_ready == 4'b0000 && !grad_ready) readies_low_run++;
      else readies_low_run = 0;
      if (readies_low_run >= 200) begin
        reference_clear(clear_seed, clear_kick_limit);
        allocated_slots.delete();
        clear_state = 2;
      end
    end else if (clear_state == 2 && !core_in_reset) begin
      if (id_ready != 4'b0000 || grad_ready) begin
        clear_state = 0;
      end
    end
  endfunction

  function automatic void sample_core();
    sample_reset();
    sample_ids();
    sample_grads();
    check_results();
    check_fetches();
    check_store();
    account_pulses();
    check_bus();
    track_clear();
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) core_clk = ~core_clk;
    end
  end

  initial begin
    #(HCLK_OFFSET);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  initial begin
    #(0.01);
    core_loop_started = 1'b1;
    forever begin
      @(posedge core_clk);
      edge_count++;
      if (edge_count > watchdog_cycles) fatal($sformatf("watchdog: test %s still running after %0d core cycles", test_name, watchdog_cycles));
      #(0.2 * period_ns);
      drive_core();
      #(0.7 * period_ns);
      sample_core();
    end
  end

  // fabric reset monitor
  int hclk_reset_cycles = 0;
  initial begin
    forever begin
      @(posedge hclk);
      #(HCLK_SAMPLE);
      if (!hresetn) begin
        hclk_reset_cycles++;
        if (hclk_reset_cycles > 1 && !hreadyout) fail("hreadyout low while hresetn is asserted");
      end else begin
        hclk_reset_cycles = 0;
      end
    end
  end


  // waits
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_hclk(int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  task automatic wait_id_ready(int limit);
    int waited;
    waited = 0;
    while (sampled_id_ready == 4'b0000 || clear_state != 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) fatal("id_ready did not rise");
    end
  endtask

  task automatic wait_quiet(int extra, int limit);
    int waited;
    waited = 0;
    while ((id_mode == 0 && id_queue.size() > 0) || (grad_mode == 0 && grad_queue.size() > 0) || result_queue.size() > 0 || fetch_queue.size() > 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fatal($sformatf("traffic did not drain: %0d ids, %0d gradient transfers, %0d results, %0d fetches pending, id_ready %b",
                        id_queue.size(), grad_queue.size(), result_queue.size(), fetch_queue.size(), sampled_id_ready));
      end
    end
    wait_core(extra);
  endtask

  task automatic stop_traffic();
    id_mode = 0;
    grad_mode = 0;
    wait_quiet(60, 20000);
  endtask

  // ahb-lite master
  typedef struct packed {
    logic select;
    logic [1:0] trans;
    logic write;
    logic [2:0] size;
    logic [11:0] addr;
    logic [31:0] wdata;
  } ahb_command_t;

  typedef struct packed {
    logic resp;
    logic [31:0] rdata;
    logic [31:0] waits;
  } ahb_reply_t;

  ahb_reply_t ahb_replies [$];
  bit ahb_data_waiting = 1'b0;
  int ahb_wait_limit = 1000;
  int window_max_waits = 0;

  function automatic ahb_command_t ahb_command(logic write, logic [11:0] addr, logic [31:0] wdata);
    ahb_command_t command;
    command.select = 1'b1;
    command.trans = HTRANS_NONSEQ;
    command.write = write;
    command.size = 3'b010;
    command.addr = addr;
    command.wdata = wdata;
    return command;
  endfunction

  function automatic void ahb_drive(ahb_command_t command);
    hsel = command.select;
    htrans = command.trans;
    hwrite = command.write;
    hsize = command.size;
    haddr = command.addr;
  endfunction

  function automatic void ahb_drive_idle();
    hsel = 1'b0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
    hsize = 3'b010;
    haddr = 12'(next_random(STREAM_NOISE));
  endfunction

  function automatic void shadow_write(logic [11:0] addr, logic [31:0] data);
    logic [9:0] slot_id;
    int macro;
    int element;
    case (addr)
      ADDR_SEED_LO: shadow_seed_lo = data;
      ADDR_SEED_HI: shadow_seed_hi = data;
      ADDR_KICK_LIMIT: shadow_kick_limit = {28'b0, data[3:0]};
      ADDR_WIN_ADDR: shadow_win_addr = {17'b0, data[14:0]};
      ADDR_CTRL: begin
        if (data[0]) begin
          if (clear_state == 0 && !core_in_reset) begin
            clear_state = 1;
            readies_low_run = 0;
            clear_seed = {shadow_seed_hi, shadow_seed_lo};
            clear_kick_limit = shadow_kick_limit[3:0];
          end
        end
      end
      ADDR_WIN_DATA: begin
        macro = int'(shadow_win_addr[12:10]);
        if (macro >= 2 && macro <= 5) begin
          slot_id = {shadow_win_addr[14:13], shadow_win_addr[9:2]};
          element = 4 * (macro - 2) + int'(shadow_win_addr[1:0]);
          ref_acc[slot_id][element] = data;
        end
      end
      default: ;
    endcase
  endfunction

  // a CTRL write waits one cycle for its data, and a snapshot also until the copy is done
  function automatic void check_ctrl_waits(ahb_command_t command, ahb_reply_t reply);
    if (command.addr != ADDR_CTRL || !command.select || !command.write || !command.trans[1] || command.size != 3'b010) return;
    if (reply.resp) begin
      if (reply.waits != 2) fail($sformatf("CTRL write %h: ERROR after %0d cycles with hreadyout low, expected one wait state and the first ERROR cycle", command.wdata, reply.waits));
    end else if (command.wdata[1]) begin
      if (reply.waits < 1) fail($sformatf("CTRL write %h: snapshot without a wait state", command.wdata));
    end else if (reply.waits != 1) begin
      fail($sformatf("CTRL write %h: %0d wait states, expected one", command.wdata, reply.waits));
    end
  endfunction

  // Set when a SNAPSHOT write ends OKAY, cleared by the fabric reset and by a SNAPSHOT write that ends in ERROR.
  // While it is set no snapshot is outstanding, so a counter read has no wait state and STATUS reads
  // SNAPSHOT_BUSY 0 (Matara-EGE interface, Register accesses that cross to the core: a SNAPSHOT write waits
  // until the counters are copied, and a counter read waits only while SNAPSHOT_BUSY is 1 after a fabric
  // reset cut a snapshot short).
  bit snapshot_settled = 1'b0;
  int settled_checks = 0;

  always @(negedge hresetn) snapshot_settled = 1'b0;

  function automatic void check_snapshot_settled(ahb_command_t command, ahb_reply_t reply);
    if (!command.select || !command.trans[1] || command.size != 3'b010) return;
    if (command.write) begin
      if (command.addr == ADDR_CTRL && command.wdata[1]) snapshot_settled = !reply.resp;
      return;
    end
    if (!snapshot_settled || reply.resp) return;
    if (command.addr >= ADDR_COUNTER && command.addr < ADDR_COUNTER + 12'd40) begin
      settled_checks++;
      if (reply.waits != 0) begin
        fail($sformatf("counter read of %h after a SNAPSHOT write ended OKAY, with no fabric reset since: %0d wait states, expected none",
                       command.addr, reply.waits));
      end
    end else if (command.addr == ADDR_STATUS) begin
      settled_checks++;
      if (reply.rdata[1]) fail($sformatf("STATUS %h after a SNAPSHOT write ended OKAY, with no fabric reset since: SNAPSHOT_BUSY 1", reply.rdata));
    end
  endfunction

  // runs a list of transfers, pipelined as the slave allows
  task automatic ahb_sequence(input ahb_command_t commands [$], input bit release_reset = 1'b0);
    int address_index;
    int data_index;
    int waits;
    bit error_first;
    bit ready;
    ahb_reply_t reply;
    address_index = 0;
    data_index = -1;
    waits = 0;
    error_first = 1'b0;
    ahb_replies.delete();
    @(posedge hclk);
    #(HCLK_DRIVE);
    if (release_reset) hresetn = 1'b1;
    forever begin
      if (address_index < commands.size()) ahb_drive(commands[address_index]);
      else ahb_drive_idle();
      if (data_index >= 0) hwdata = commands[data_index].wdata;
      else hwdata = 32'(next_random(STREAM_NOISE));
      #(HCLK_SAMPLE - HCLK_DRIVE);
      ready = hreadyout;
      if (data_index >= 0) begin
        if (!ready) begin
          waits++;
          ahb_data_waiting = 1'b1;
          if (hresp) begin
            if (error_first) fail("ERROR response held low for more than one cycle");
            error_first = 1'b1;
          end else if (error_first) begin
            fail("first ERROR cycle followed by a wait state");
          end
          if (waits > ahb_wait_limit) begin
            fatal($sformatf("hreadyout low for %0d hclk cycles at address %h", waits, commands[data_index].addr));
          end
        end else begin
          if (hresp && !error_first) fail($sformatf("one-cycle ERROR response at address %h", commands[data_index].addr));
          if (!hresp && error_first) fail($sformatf("ERROR first cycle followed by OKAY at address %h", commands[data_index].addr));
          reply.resp = hresp;
          reply.rdata = hrdata;
          reply.waits = 32'(waits);
          ahb_replies.push_back(reply);
          check_ctrl_waits(commands[data_index], reply);
          check_snapshot_settled(commands[data_index], reply);
          if (!hresp && commands[data_index].select && commands[data_index].write
              && commands[data_index].trans[1] && commands[data_index].size == 3'b010) begin
            shadow_write(commands[data_index].addr, commands[data_index].wdata);
          end
          waits = 0;
          error_first = 1'b0;
          ahb_data_waiting = 1'b0;
          data_index = -1;
        end
      end
      if (ready && address_index < commands.size()) begin
        data_index = address_index;
        address_index++;
      end
      if (address_index >= commands.size() && data_index < 0) break;
      @(posedge hclk);
      #(HCLK_DRIVE);
    end
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data, logic expect_error = 1'b0);
    ahb_command_t commands [$];
    commands.push_back(ahb_command(1'b1, addr, data));
    ahb_sequence(commands);
    if (ahb_replies[0].resp != expect_error) begin
      fail($sformatf("write %h to %h: response %s, expected %s", data, addr, ahb_replies[0].resp ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data, input logic expect_error = 1'b0);
    ahb_command_t commands [$];
    commands.push_back(ahb_command(1'b0, addr, 32'h0));
    ahb_sequence(commands);
    data = ahb_replies[0].rdata;
    if (ahb_replies[0].resp != expect_error) begin
      fail($sformatf("read of %h: response %s, expected %s", addr, ahb_replies[0].resp ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic ahb_expect(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    ahb_read(addr, data);
    if (data != expected) fail($sformatf("%s: read %h from %h, expected %h", what, data, addr, expected));
  endtask

  task automatic read_status(output logic [31:0] status);
    ahb_read(ADDR_STATUS, status);
  endtask

  task automatic wait_clear_done(int limit);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
      if (polls > limit) fatal("CLEAR_BUSY did not fall");
    end while (status[0]);
    while (clear_state != 0) begin
      @(posedge core_clk);
      polls++;
      if (polls > limit + 2000) fatal("core did not end the clear");
    end
  endtask

  task automatic start_clear(logic [63:0] seed, logic [3:0] kick_limit);
    ahb_write(ADDR_SEED_LO, seed[31:0]);
    ahb_write(ADDR_SEED_HI, seed[63:32]);
    ahb_write(ADDR_KICK_LIMIT, {28'b0, kick_limit});
    ahb_write(ADDR_CTRL, 32'h1);
  endtask

  task automatic do_clear(logic [63:0] seed, logic [3:0] kick_limit);
    start_clear(seed, kick_limit);
    wait_clear_done(2000);
  endtask

  function automatic logic [31:0] window_address(int shard, int macro, int address, int word);
    return {17'b0, 2'(shard), 3'(macro), 8'(address), 2'(word)};
  endfunction

  // the shard takes at most 15 core cycles from its request to its done, and the crossing is allowed
  // two synchronizer flops and a register each way on top, taken as 5 core and 5 hclk cycles
  localparam int WINDOW_SHARD_CYCLES = 15;
  localparam int WINDOW_CROSSING_CORE_CYCLES = 5;
  localparam int WINDOW_CROSSING_HCLK_CYCLES = 5;

  function automatic int window_wait_limit();
    return int'($ceil(real'(WINDOW_SHARD_CYCLES + WINDOW_CROSSING_CORE_CYCLES) * period_ns / HCLK_PERIOD)) + WINDOW_CROSSING_HCLK_CYCLES;
  endfunction

  // a clear or a core reset may hold the access, otherwise the bound applies under any traffic
  function automatic void check_window_waits(int waits, bit clear_before, string what);
    if (waits > window_max_waits) window_max_waits = waits;
    if (clear_before || clear_state != 0 || core_in_reset) return;
    if (waits > window_wait_limit()) fail($sformatf("%s waited %0d hclk cycles, more than %0d", what, waits, window_wait_limit()));
  endfunction

  task automatic window_read(int shard, int macro, int address, int word, output logic [31:0] data);
    ahb_command_t commands [$];
    bit clear_before;
    clear_before = clear_state != 0 || core_in_reset;
    commands.push_back(ahb_command(1'b1, ADDR_WIN_ADDR, window_address(shard, macro, address, word)));
    commands.push_back(ahb_command(1'b0, ADDR_WIN_DATA, 32'h0));
    ahb_sequence(commands);
    data = ahb_replies[1].rdata;
    if (ahb_replies[0].resp || ahb_replies[1].resp) fail($sformatf("window read of shard %0d macro %0d address %h: ERROR", shard, macro, address));
    check_window_waits(int'(ahb_replies[1].waits), clear_before, $sformatf("window read of shard %0d macro %0d address %h", shard, macro, address));
  endtask

  task automatic window_write(int shard, int macro, int address, int word, logic [31:0] data);
    ahb_command_t commands [$];
    bit clear_before;
    clear_before = clear_state != 0 || core_in_reset;
    commands.push_back(ahb_command(1'b1, ADDR_WIN_ADDR, window_address(shard, macro, address, word)));
    commands.push_back(ahb_command(1'b1, ADDR_WIN_DATA, data));
    ahb_sequence(commands);
    if (ahb_replies[0].resp || ahb_replies[1].resp) fail($sformatf("window write of shard %0d macro %0d address %h: ERROR", shard, macro, address));
    check_window_waits(int'(ahb_replies[1].waits), clear_before, $sformatf("window write of shard %0d macro %0d address %h", shard, macro, address));
  endtask

  task automatic check_accumulator(logic [9:0] slot_id);
    logic [31:0] data;
    int element;
    for (int beat = 0; beat < 4; beat++) begin
      for (int word = 0; word < 4; word++) begin
        element = 4 * beat + word;
        window_read(int'(slot_id[9:8]), 2 + beat, int'(slot_id[7:0]), word, data);
        if (data != ref_acc[slot_id][element]) begin
          fail($sformatf("accumulator of slot %h element %0d: %h, expected %h", slot_id, element, data, ref_acc[slot_id][element]));
        end
      end
    end
  endtask

  // reads the entry that the table model holds for an id and compares tag, slot and valid
  task automatic check_table_entry(logic [63:0] id);
    logic [63:0] h;
    int s;
    int bucket;
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] expected;
    bit found;
    h = id_hash(id, ref_seed);
    s = int'(h[1:0]);
    if (!table_exact[s] || !ref_slot.exists(id)) return;
    found = 1'b0;
    for (int way = 0; way < 2; way++) begin
      bucket = (way == 0) ? int'(bucket0(h)) : int'(bucket1(h));
      for (int entry = 0; entry < 2; entry++) begin
        if (!found && table_used[s][way][bucket][entry] && table_key[s][way][bucket][entry] == id) begin
          found = 1'b1;
          expected = {1'b0, 1'b1, 8'(ref_slot[id]), (way == 0) ? tag0(h) : tag1(h)};
          window_read(s, way, bucket, 2 * entry, low);
          window_read(s, way, bucket, 2 * entry + 1, high);
          if ({high, low} != expected) begin
            fail($sformatf("table entry of id %h (shard %0d way %0d bucket %h entry %0d): %h, expected %h", id, s, way, bucket, entry, {high, low}, expected));
          end
        end
      end
    end
  endtask

  task automatic snapshot(output logic [31:0] values [10]);
    ahb_write(ADDR_CTRL, 32'h2);
    for (int n = 0; n < 10; n++) ahb_read(ADDR_COUNTER + 12'(4 * n), values[n]);
  endtask

  // compares the counters with the bench's own counts; -1 leaves a counter unchecked
  task automatic check_counters(int kicks, int stash, int insert_fails, output logic [31:0] values [10]);
    int expected [10];
    string names [10];
    names = '{"LOOKUPS", "HITS", "NEW_SLOTS", "OVERFLOWS", "KICKS", "STASH_ENTRIES", "INSERT_FAILS", "FETCHES", "GRAD_BEATS", "PARITY_ERRORS"};
    snapshot(values);
    expected = '{int'(count_lookups), int'(count_hits), int'(count_new), int'(count_overflows), kicks, stash, insert_fails,
                 int'(count_fetches), int'(count_grad_beats), int'(count_parity)};
    for (int n = 0; n < 10; n++) begin
      if (expected[n] >= 0 && values[n] != 32'(expected[n])) begin
        fail($sformatf("counter %s is %0d, expected %0d", names[n], values[n], expected[n]));
      end
    end
    note($sformatf("counters: lookups %0d hits %0d new %0d overflows %0d kicks %0d stash %0d fails %0d fetches %0d beats %0d parity %0d",
                   values[0], values[1], values[2], values[3], values[4], values[5], values[6], values[7], values[8], values[9]));
  endtask

  // key construction
  function automatic logic [63:0] key_in_shard(int shard, logic [63:0] seed);
    logic [63:0] h;
    h = next_random(STREAM_TEST);
    h[1:0] = 2'(shard);
    return id_from_hash(h, seed);
  endfunction

  function automatic logic [63:0] key_in_pair(int shard, int first_bucket, int second_bucket, logic [63:0] seed);
    logic [63:0] h;
    h = next_random(STREAM_TEST);
    h[1:0] = 2'(shard);
    h[9:2] = 8'(first_bucket);
    h[17:10] = 8'(second_bucket);
    return id_from_hash(h, seed);
  endfunction

  function automatic logic [63:0] key_outside_pair(int shard, int first_bucket, int second_bucket, logic [63:0] seed);
    logic [63:0] h;
    do begin
      h = next_random(STREAM_TEST);
    end while (int'(h[9:2]) == first_bucket || int'(h[17:10]) == second_bucket);
    h[1:0] = 2'(shard);
    return id_from_hash(h, seed);
  endfunction

  function automatic void make_pool(int size);
    bit seen [logic [63:0]];
    logic [63:0] id;
    pool.delete();
    while (pool.size() < size) begin
      id = next_random(STREAM_TEST);
      if (!seen.exists(id)) begin
        seen[id] = 1'b1;
        pool.push_back(id);
      end
    end
  endfunction

  function automatic void make_shard_pools(int per_shard, logic [63:0] seed);
    for (int s = 0; s < 4; s++) begin
      shard_pool[s].delete();
      for (int n = 0; n < per_shard; n++) shard_pool[s].push_back(key_in_shard(s, seed));
    end
  endfunction

  function automatic void make_balanced_pool(int per_shard, logic [63:0] seed);
    make_shard_pools(per_shard, seed);
    pool.delete();
    for (int s = 0; s < 4; s++) begin
      foreach (shard_pool[s][n]) pool.push_back(shard_pool[s][n]);
    end
  endfunction

  // with credits held the store fills with waiting fetches and the hits and overflows behind them
  function automatic void check_store_full();
    if (result_queue.size() != 0) fail("results outstanding with the admission stopped");
    if (store_waiting_fetches() != fetch_queue.size()) fail("result store model out of step with the fetch queue");
    if (store_held != STORE_ENTRIES) begin
      fail($sformatf("%0d ids held in the result store when the admission stopped (%0d new slots waiting for their fetch, %0d hits and overflows behind them), expected a full store of %0d",
                     store_held, fetch_queue.size(), store_held - fetch_queue.size(), STORE_ENTRIES));
    end
  endfunction

  // every lane must use up the credits it was given once new keys fill the store
  task automatic check_credits_used();
    int waited;
    credit_mode = 1;
    make_pool(300);
    id_mode = 1;
    waited = 0;
    while (!(edge_count - last_fetch_edge > 60 && id_ready_low_run > 60)) begin
      wait_core(1);
      waited++;
      if (waited > 4000) fatal("the result store did not fill with credits held");
    end
    id_mode = 0;
    check_store_full();
    for (int k = 0; k < 4; k++) begin
      if (credits[k] != 0) fail($sformatf("fetch lane %0d stopped with %0d of its returned credits unused", k, credits[k]));
    end
    credit_mode = 0;
    wait_quiet(40, 4000);
  endtask

  task automatic lookup_one(logic [63:0] id, int gap);
    id_queue.push_back(id);
    wait_quiet(gap, 2000);
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    reset_grace = 3;
    ahb_drive_idle();
    wait_core(40);
    @(posedge hclk);
    #(HCLK_DRIVE);
    hresetn = 1'b1;
    wait_core(4);
    @(posedge core_clk);
    #(0.1 * period_ns);
    core_rst_n = 1'b1;
    reset_grace = 1;
    wait_id_ready(3000);
    note($sformatf("ready outputs high after edge %0d from the release", edge_count - release_edge + 1));
  endtask

  task automatic assert_core_reset();
    @(posedge core_clk);
    #(0.1 * period_ns);
    core_rst_n = 1'b0;
  endtask

  task automatic release_core_reset();
    @(posedge core_clk);
    #(0.1 * period_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic finish_run();
    wait_core(20);
    if (result_queue.size() > 0) fail($sformatf("%0d result groups still outstanding at the end", result_queue.size()));
    if (fetch_queue.size() > 0) fail($sformatf("%0d fetches still outstanding at the end", fetch_queue.size()));
    if (bus_checks == 0) fail("the row-data bus was never checked");
    note($sformatf("%0d core cycles, %0d ids taken, %0d gradient transfers, window wait at most %0d hclk cycles",
                   edge_count, ids_taken, grad_transfers_taken, window_max_waits));
    note($sformatf("result store held at most %0d ids", store_peak));
    note($sformatf("%0d counter and STATUS reads checked against the last SNAPSHOT write's OKAY", settled_checks));
    if (ids_taken > 0) note($sformatf("lookup latency %0d to %0d cycles", min_latency, max_latency));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // workload
  task automatic test_workload();
    logic [31:0] values [10];
    int start_edge;
    int unsigned start_taken;
    int waited;
    real rate;
    real row_rate;
    watchdog_cycles = 40000;
    power_up();
    make_balanced_pool(128, 64'h0);
    id_mode = 1;
    grad_mode = 1;
    waited = 0;
    while (pool_seen_count < pool.size()) begin
      wait_core(1);
      waited++;
      if (waited > 5000) fatal("the pool was not looked up within 5000 cycles");
    end
    note($sformatf("every pool id looked up after %0d cycles", waited));
    wait_core(20);
    start_taken = ids_taken;
    start_edge = edge_count;
    wait_core(10000);
    rate = real'(ids_taken - start_taken) / real'(edge_count - start_edge);
    $display("FIGURE lookup_rate %0.3f", rate);

    // one shard, full rows
    grad_mode = 0;
    wait (grad_queue.size() == 0);
    row_edges.delete();
    grad_row_counter = 0;
    record_rows = 1'b1;
    grad_mode = 2;
    waited = 0;
    while (row_edges.size() < 240) begin
      wait_core(1);
      waited++;
      if (waited > 4000) fatal("gradient rows to one shard stalled");
    end
    grad_mode = 0;
    record_rows = 1'b0;
    row_rate = 160.0 / real'(row_edges[200] - row_edges[40]);
    $display("FIGURE grad_rows_per_cycle_one_shard %0.4f", row_rate);

    stop_traffic();
    $display("FIGURE lookup_latency %0d", max_latency);
    $display("FIGURE bus_latency %0d", bus_latency_seen);
    $display("FIGURE acc_lanes %0d", ACC_LANES);

    // read back
    for (int n = 0; n < 8; n++) check_accumulator(allocated_slots[random_below(STREAM_TEST, allocated_slots.size())]);
    for (int n = 0; n < 4; n++) check_accumulator(10'(n * 13));
    for (int n = 0; n < 16; n++) check_table_entry(pool[n * 31]);
    check_counters(-1, -1, 0, values);
  endtask

  // four shards in every transfer
  task automatic test_peak();
    logic [31:0] values [10];
    int start_edge;
    int unsigned start_taken;
    real rate;
    watchdog_cycles = 20000;
    power_up();
    make_shard_pools(16, 64'h0);
    for (int n = 0; n < 16; n++) begin
      for (int s = 0; s < 4; s++) id_queue.push_back(shard_pool[s][n]);
    end
    wait_quiet(20, 3000);
    id_mode = 2;
    wait_core(200);
    start_taken = ids_taken;
    start_edge = edge_count;
    wait_core(1000);
    rate = real'(ids_taken - start_taken) / real'(edge_count - start_edge);
    $display("FIGURE peak_lookup_rate %0.3f", rate);
    stop_traffic();
    check_counters(-1, -1, 0, values);
  endtask

  // res_data is 0 on every lane without a result, from the first edge under the power-up reset on
  task automatic watch_idle_results();
    forever begin
      @(posedge core_clk);
      #(0.9 * period_ns);
      for (int k = 0; k < 4; k++) begin
        if (!res_valid[k] && res_data[12*k +: 12] !== 12'h000) begin
          fail($sformatf("res_data lane %0d is %h with res_valid low", k, res_data[12*k +: 12]));
        end
      end
    end
  endtask

  // core reset alone in mid-traffic
  task automatic test_core_reset();
    logic [31:0] values [10];
    logic [31:0] data;
    logic [31:0] status;
    ahb_command_t commands [$];
    int waited;
    int assert_edge;
    logic [3:0] due;
    watchdog_cycles = 30000;
    fork
      watch_idle_results();
    join_none
    power_up();
    make_pool(256);
    for (int n = 0; n < 32; n++) grad_slots.push_back(10'(next_random(STREAM_TEST)));
    id_mode = 1;
    grad_mode = 1;
    wait_core(400);

    // a window read that waits when the reset is asserted
    commands.push_back(ahb_command(1'b1, ADDR_WIN_ADDR, window_address(1, 3, 7, 2)));
    commands.push_back(ahb_command(1'b0, ADDR_WIN_DATA, 32'h0));
    fork
      begin
        ahb_sequence(commands);
        if (!ahb_replies[1].resp) fail("a window read waiting when the core reset was asserted did not end with ERROR");
      end
      begin
        wait (ahb_data_waiting);
        assert_core_reset();
      end
    join
    assert_edge = edge_count;
    note("core reset asserted");

    wait_hclk(10);
    read_status(status);
    if (!status[2]) fail($sformatf("STATUS.CORE_RESET is 0 during the core reset (STATUS %h)", status));
    commands.delete();
    commands.push_back(ahb_command(1'b1, ADDR_WIN_ADDR, window_address(2, 0, 9, 1)));
    commands.push_back(ahb_command(1'b0, ADDR_WIN_DATA, 32'h0));
    commands.push_back(ahb_command(1'b1, ADDR_WIN_DATA, 32'h12345678));
    commands.push_back(ahb_command(1'b1, ADDR_CTRL, 32'h2));
    commands.push_back(ahb_command(1'b1, ADDR_CTRL, 32'h1));
    commands.push_back(ahb_command(1'b1, ADDR_SEED_LO, 32'h5EED0001));
    commands.push_back(ahb_command(1'b0, ADDR_SEED_LO, 32'h0));
    commands.push_back(ahb_command(1'b0, ADDR_ID, 32'h0));
    ahb_sequence(commands);
    if (ahb_replies[0].resp) fail("WIN_ADDR write during the core reset: ERROR");
    for (int n = 1; n <= 4; n++) begin
      if (!ahb_replies[n].resp) fail($sformatf("crossing access %0d during the core reset: OKAY, expected ERROR", n));
      if (ahb_replies[n].waits > 2) fail($sformatf("crossing access %0d during the core reset waited %0d cycles", n, ahb_replies[n].waits));
    end
    if (ahb_replies[5].resp || ahb_replies[6].resp || ahb_replies[7].resp) fail("register access during the core reset: ERROR");
    if (ahb_replies[6].rdata != 32'h5EED0001) fail("SEED_LO lost its value during the core reset");
    if (ahb_replies[7].rdata != ege_pkg::ENGINE_ID) fail("ID read wrong during the core reset");
    while (edge_count - assert_edge < 40) wait_core(1);

    // release, with a credit pulse at the first edge that the core may drop or count
    credit_mode = 1;
    @(posedge core_clk);
    #(0.1 * period_ns);
    core_rst_n = 1'b1;
    extra_pulse[0] = 1'b1;
    note("core reset released");

    waited = 0;
    do begin
      read_status(status);
      waited++;
      if (waited > 20) begin
        fail("STATUS.CORE_RESET did not fall after the release");
        break;
      end
    end while (status[2]);
    window_read(2, 2, 5, 0, data);
    wait_id_ready(3000);
    note($sformatf("first ids taken at edge %0d, first gradients at edge %0d, release at edge %0d",
                   first_id_edge_after_release, first_grad_edge_after_release, release_edge));

    // ids and gradients wait at the ports, so both are taken in the first cycle with ready high
    if (first_id_edge_after_release - release_edge + 1 != READY_EDGE + 1) begin
      fail($sformatf("first ids after the reset taken at edge %0d from the release, expected %0d",
                     first_id_edge_after_release - release_edge + 1, READY_EDGE + 1));
    end
    if (first_grad_edge_after_release - release_edge + 1 != READY_EDGE + 1) begin
      fail($sformatf("first gradients after the reset taken at edge %0d from the release, expected %0d",
                     first_grad_edge_after_release - release_edge + 1, READY_EDGE + 1));
    end

    // credits are back at eight
    waited = 0;
    while (!(edge_count - last_fetch_edge > 100 && id_ready_low_run > 50)) begin
      wait_core(1);
      waited++;
      if (waited > 4000) fatal("the result store did not fill with credits held");
    end
    note($sformatf("fetches per lane with credits held: %0d %0d %0d %0d", sent_per_lane[0], sent_per_lane[1], sent_per_lane[2], sent_per_lane[3]));
    check_store_full();
    if (sent_per_lane[0] != 8 && sent_per_lane[0] != 9) fail($sformatf("lane 0 sent %0d fetches after the reset, expected 8, or 9 if the pulse at the release counted", sent_per_lane[0]));
    for (int k = 1; k < 4; k++) begin
      if (sent_per_lane[k] != 8) fail($sformatf("lane %0d sent %0d fetches after the reset, expected 8", k, sent_per_lane[k]));
    end
    for (int k = 0; k < 4; k++) begin
      credits[k] = 0;
      credits_slow[k] = 0;
      doubtful_pulses[k] = 0;
    end
    credit_mode = 0;
    wait_core(500);
    stop_traffic();
    for (int n = 0; n < 8; n++) check_accumulator(grad_slots[n]);
    check_counters(-1, -1, 0, values);

    // reset asserted late in a cycle, with four results due at the next edge
    make_shard_pools(16, 64'h0);
    for (int n = 0; n < 16; n++) begin
      for (int s = 0; s < 4; s++) id_queue.push_back(shard_pool[s][n]);
    end
    wait_quiet(20, 3000);
    id_mode = 2;
    wait_core(100);
    @(posedge core_clk);
    #(0.3 * period_ns);
    due = '0;
    foreach (result_queue[n]) begin
      if (int'(result_queue[n].take_cycle) + LATENCY == edge_count + 1) due = result_queue[n].mask;
    end
    if (due != 4'b1111) fail($sformatf("lanes %b due at the first edge under reset, expected all four", due));
    core_rst_n = 1'b0;
    id_mode = 0;
    note("core reset asserted with four results due");
    repeat (16) @(posedge core_clk);
    #(0.3 * period_ns);
    core_rst_n = 1'b1;
    wait_id_ready(3000);
    stop_traffic();
    check_counters(-1, -1, 0, values);
    status_through_core_reset();

    // the core reset around the edge after LOOKUPS' lower half wraps, when the carry into the upper
    // half is still held in its register and must be dropped with the count. A lookup sampled at
    // edge_count e is taken at edge e + 1; in the RTL the ingress registers its count at e + 2, the
    // counters their increment at e + 3 and the lower half with its carry at e + 4. The counters
    // take the reset one edge after the rest of the core (interface, Resets), so a reset whose first
    // edge is e + 4 clears them at e + 5, where the carry is 1. First edges e + 3 and e + 5 are
    // tried too, in case a stage is added or removed.
    make_shard_pools(16, 64'h0);
    for (int offset = 2; offset <= 4; offset++) begin
      watchdog_cycles = edge_count + 20000;
      lookups_wrap_edge = -1;
      id_mode = 2;
      while (lookups_wrap_edge < 0) wait_core(1);
      do begin
        @(posedge core_clk);
        #(0.3 * period_ns);
      end while (edge_count < lookups_wrap_edge + offset);
      core_rst_n = 1'b0;
      id_mode = 0;
      note($sformatf("core reset asserted with its first edge %0d edges after the lookup that wrapped LOOKUPS' lower half was sampled",
                     edge_count + 1 - lookups_wrap_edge));
      repeat (16) @(posedge core_clk);
      #(0.3 * period_ns);
      core_rst_n = 1'b1;
      wait_id_ready(3000);
      stop_traffic();
      check_counters(-1, -1, 0, values);
    end
  endtask

  // STATUS read in every hclk cycle while core_rst_n is asserted at eight phases of hclk
  task automatic status_through_core_reset();
    ahb_command_t commands [$];
    logic [31:0] status;
    real phase;
    int shown;
    for (int trial = 0; trial < 8; trial++) begin
      phase = 0.1 + 0.25 * trial;
      read_status(status);
      if (status[3:0] != 4'b0000) fail($sformatf("STATUS %h before the core reset, expected the engine idle", status));
      commands.delete();
      for (int n = 0; n < 12; n++) commands.push_back(ahb_command(1'b0, ADDR_STATUS, 32'h0));
      fork
        ahb_sequence(commands);
        begin
          wait_hclk(3);
          #(phase);
          core_rst_n = 1'b0;
        end
      join
      shown = 0;
      foreach (ahb_replies[n]) begin
        status = ahb_replies[n].rdata;
        if (ahb_replies[n].resp) fail("STATUS read during the core reset: ERROR");
        if (status[2]) begin
          shown++;
          if (status[3:0] != 4'b0101) begin
            fail($sformatf("STATUS %h in read %0d, core reset asserted %0.2f ns after an hclk edge: expected CLEAR_BUSY 1, SNAPSHOT_BUSY 0 and WINDOW_BUSY 0 with CORE_RESET 1",
                           status, n, phase));
          end
        end
      end
      if (shown == 0) fail($sformatf("no STATUS read showed CORE_RESET, core reset asserted %0.2f ns after an hclk edge", phase));
      wait_core(4);
      release_core_reset();
      wait_id_ready(3000);
    end
  endtask

  // presents one transfer by hand and asserts hresetn while its data phase waits
  task automatic fabric_reset_during(ahb_command_t command);
    @(posedge hclk);
    #(HCLK_DRIVE);
    ahb_drive(command);
    @(posedge hclk);
    #(HCLK_DRIVE);
    ahb_drive_idle();
    hwdata = command.wdata;
    #(HCLK_SAMPLE - HCLK_DRIVE);
    if (hreadyout) fail($sformatf("transfer to %h answered without a wait state", command.addr));
    @(posedge hclk);
    #(HCLK_DRIVE);
    hresetn = 1'b0;
    shadow_seed_lo = 32'h0;
    shadow_seed_hi = 32'h0;
    shadow_kick_limit = 32'd8;
    shadow_win_addr = 32'h0;
    wait_hclk(1);
  endtask

  // fabric reset alone
  task automatic test_fabric_reset();
    logic [31:0] values [10];
    logic [31:0] status;
    logic [63:0] seed;
    ahb_command_t commands [$];
    int waited;
    watchdog_cycles = 40000;
    power_up();
    make_pool(256);
    id_mode = 1;
    grad_mode = 1;
    wait_core(300);
    ahb_write(ADDR_SEED_LO, 32'h13579BDF);
    ahb_write(ADDR_SEED_HI, 32'h2468ACE0);
    ahb_write(ADDR_KICK_LIMIT, 32'h5);
    ahb_write(ADDR_WIN_ADDR, 32'h1234);
    snapshot(values);
    if (values[COUNTER_LOOKUPS] == 0) fail("LOOKUPS is 0 after traffic");

    // reset in mid-traffic, with a write presented that must not be taken
    @(posedge hclk);
    #(HCLK_DRIVE);
    hresetn = 1'b0;
    hsel = 1'b1;
    htrans = HTRANS_NONSEQ;
    hwrite = 1'b1;
    hsize = 3'b010;
    haddr = ADDR_SEED_LO;
    @(posedge hclk);
    #(HCLK_DRIVE);
    hwdata = 32'hDEADBEEF;
    haddr = ADDR_KICK_LIMIT;
    wait_hclk(3);
    #(HCLK_DRIVE);
    ahb_drive_idle();
    shadow_seed_lo = 32'h0;
    shadow_seed_hi = 32'h0;
    shadow_kick_limit = 32'd8;
    shadow_win_addr = 32'h0;

    // a write and a read in the first cycle after the release
    commands.push_back(ahb_command(1'b1, ADDR_SEED_HI, 32'hCAFEF00D));
    commands.push_back(ahb_command(1'b0, ADDR_SEED_HI, 32'h0));
    commands.push_back(ahb_command(1'b0, ADDR_SEED_LO, 32'h0));
    commands.push_back(ahb_command(1'b0, ADDR_KICK_LIMIT, 32'h0));
    commands.push_back(ahb_command(1'b0, ADDR_WIN_ADDR, 32'h0));
    commands.push_back(ahb_command(1'b0, ADDR_ID, 32'h0));
    ahb_sequence(commands, 1'b1);
    for (int n = 0; n < 6; n++) begin
      if (ahb_replies[n].resp) fail($sformatf("transfer %0d after the fabric reset: ERROR", n));
      if (ahb_replies[n].waits != 0) fail($sformatf("transfer %0d after the fabric reset waited %0d cycles", n, ahb_replies[n].waits));
    end
    if (ahb_replies[1].rdata != 32'hCAFEF00D) fail($sformatf("SEED_HI written in the first cycle after the fabric reset reads %h", ahb_replies[1].rdata));
    if (ahb_replies[2].rdata != 32'h0) fail($sformatf("SEED_LO after the fabric reset reads %h", ahb_replies[2].rdata));
    if (ahb_replies[3].rdata != 32'h8) fail($sformatf("KICK_LIMIT after the fabric reset reads %h", ahb_replies[3].rdata));
    if (ahb_replies[4].rdata != 32'h0) fail($sformatf("WIN_ADDR after the fabric reset reads %h", ahb_replies[4].rdata));
    if (ahb_replies[5].rdata != ege_pkg::ENGINE_ID) fail("ID after the fabric reset");
    for (int n = 0; n < 10; n++) ahb_expect(ADDR_COUNTER + 12'(4 * n), 32'h0, "counter after the fabric reset");
    read_status(status);
    if (status[3:0] != 4'b0000) fail($sformatf("STATUS after the fabric reset: %h", status));
    wait_core(200);

    // a clear waiting for fetches across a fabric reset keeps its seed
    stop_traffic();
    credit_mode = 1;
    make_pool(200);
    id_mode = 1;
    waited = 0;
    while (!(edge_count - last_fetch_edge > 50 && id_ready_low_run > 50)) begin
      wait_core(1);
      waited++;
      if (waited > 4000) fatal("the result store did not fill with credits held");
    end
    id_mode = 0;
    check_store_full();
    seed = 64'h0123456789ABCDEF;
    start_clear(seed, 4'd3);
    read_status(status);
    if (!status[0]) fail("CLEAR_BUSY not set while the clear waits for fetches");
    wait_hclk(20);
    @(posedge hclk);
    #(HCLK_DRIVE);
    hresetn = 1'b0;
    wait_hclk(4);
    shadow_seed_lo = 32'h0;
    shadow_seed_hi = 32'h0;
    shadow_kick_limit = 32'd8;
    shadow_win_addr = 32'h0;
    commands.delete();
    commands.push_back(ahb_command(1'b0, ADDR_ID, 32'h0));
    commands.push_back(ahb_command(1'b0, ADDR_SEED_LO, 32'h0));
    commands.push_back(ahb_command(1'b0, ADDR_SEED_HI, 32'h0));
    commands.push_back(ahb_command(1'b1, ADDR_WIN_ADDR, window_address(3, 1, 44, 3)));
    commands.push_back(ahb_command(1'b0, ADDR_WIN_ADDR, 32'h0));
    ahb_sequence(commands, 1'b1);
    if (ahb_replies[0].resp || ahb_replies[0].rdata != ege_pkg::ENGINE_ID) fail("ID read in the first cycle after the fabric reset");
    if (ahb_replies[1].rdata != 32'h0 || ahb_replies[2].rdata != 32'h0) fail("seed registers not reset by the fabric reset");
    if (ahb_replies[4].rdata != window_address(3, 1, 44, 3)) fail("WIN_ADDR write after the fabric reset lost");
    wait_hclk(20);
    if (clear_state == 0) fail("the clear ended before its fetches were sent");
    credit_mode = 0;
    waited = 0;
    while (clear_state != 0) begin
      wait_core(1);
      waited++;
      if (waited > 4000) fatal("the clear did not end after the credits returned");
    end
    wait_quiet(40, 3000);
    check_counters(-1, -1, 0, values);

    // the core must use the seed written before the fabric reset
    if (ref_seed != seed) fail("bench lost the clear seed");
    make_shard_pools(8, seed);
    for (int n = 0; n < 8; n++) begin
      for (int s = 0; s < 4; s++) id_queue.push_back(shard_pool[s][n]);
    end
    wait_quiet(60, 3000);
    for (int s = 0; s < 4; s++) begin
      for (int n = 0; n < 3; n++) check_table_entry(shard_pool[s][n]);
    end
    ahb_expect(ADDR_KICK_LIMIT, 32'h8, "KICK_LIMIT");
    make_pool(128);
    id_mode = 1;
    grad_mode = 1;
    wait_core(300);
    stop_traffic();
    check_accumulator(allocated_slots[0]);
    check_counters(-1, -1, 0, values);

    // a window read cut short by a fabric reset is completed, and the next window access waits for it
    grad_slots.delete();
    for (int s = 0; s < 4; s++) grad_slots.push_back({2'(s), 8'd5});
    id_mode = 1;
    grad_mode = 1;
    wait_core(100);
    ahb_write(ADDR_WIN_ADDR, window_address(2, 3, 77, 1));
    fabric_reset_during(ahb_command(1'b0, ADDR_WIN_DATA, 32'h0));
    commands.delete();
    commands.push_back(ahb_command(1'b1, ADDR_WIN_ADDR, window_address(1, 4, 33, 2)));
    commands.push_back(ahb_command(1'b0, ADDR_WIN_DATA, 32'h0));
    commands.push_back(ahb_command(1'b0, ADDR_WIN_ADDR, 32'h0));
    ahb_sequence(commands, 1'b1);
    foreach (ahb_replies[n]) begin
      if (ahb_replies[n].resp) fail($sformatf("transfer %0d after a window read cut short: ERROR", n));
    end
    if (ahb_replies[1].rdata != ref_acc[{2'd1, 8'd33}][10]) fail($sformatf("window read after one cut short: %h, expected %h", ahb_replies[1].rdata, ref_acc[{2'd1, 8'd33}][10]));
    if (ahb_replies[2].rdata != window_address(1, 4, 33, 2)) fail("WIN_ADDR after a window read cut short");
    note($sformatf("window read behind one cut short by the fabric reset waited %0d hclk cycles", ahb_replies[1].waits));
    stop_traffic();

    // a snapshot cut short, then a counter read at once after the release
    fabric_reset_during(ahb_command(1'b1, ADDR_CTRL, 32'h2));
    commands.delete();
    commands.push_back(ahb_command(1'b0, ADDR_COUNTER + 12'(4 * COUNTER_LOOKUPS), 32'h0));
    commands.push_back(ahb_command(1'b0, ADDR_COUNTER + 12'(4 * COUNTER_FETCHES), 32'h0));
    ahb_sequence(commands, 1'b1);
    if (ahb_replies[0].resp || ahb_replies[1].resp) fail("counter read after a snapshot cut short: ERROR");
    if (ahb_replies[0].waits > 0) begin
      if (ahb_replies[0].rdata != count_lookups) fail($sformatf("LOOKUPS read while the snapshot cut short completes: %0d, expected %0d", ahb_replies[0].rdata, count_lookups));
    end else if (ahb_replies[0].rdata != 32'h0) begin
      fail($sformatf("LOOKUPS read after the fabric reset with no snapshot busy: %0d, expected 0", ahb_replies[0].rdata));
    end
    note($sformatf("counter read behind a snapshot cut short by the fabric reset waited %0d hclk cycles", ahb_replies[0].waits));

    // a snapshot cut short, then another snapshot at once after the release
    fabric_reset_during(ahb_command(1'b1, ADDR_CTRL, 32'h2));
    commands.delete();
    commands.push_back(ahb_command(1'b1, ADDR_CTRL, 32'h2));
    commands.push_back(ahb_command(1'b0, ADDR_COUNTER + 12'(4 * COUNTER_LOOKUPS), 32'h0));
    commands.push_back(ahb_command(1'b0, ADDR_COUNTER + 12'(4 * COUNTER_FETCHES), 32'h0));
    ahb_sequence(commands, 1'b1);
    foreach (ahb_replies[n]) begin
      if (ahb_replies[n].resp) fail($sformatf("transfer %0d after a snapshot cut short: ERROR", n));
    end
    if (ahb_replies[1].rdata != count_lookups) fail($sformatf("LOOKUPS after a second snapshot: %0d, expected %0d", ahb_replies[1].rdata, count_lookups));
    if (ahb_replies[2].rdata != count_fetches) fail($sformatf("FETCHES after a second snapshot: %0d, expected %0d", ahb_replies[2].rdata, count_fetches));
    note($sformatf("snapshot behind one cut short by the fabric reset waited %0d hclk cycles", ahb_replies[0].waits));
    check_counters(-1, -1, 0, values);
    counter_read_at_core_reset();
  endtask

  // a counter read waits for a snapshot cut short by a fabric reset, and core_rst_n is asserted
  // at eight phases of the hclk cycle before the read's address phase
  task automatic counter_read_at_core_reset();
    ahb_command_t commands [$];
    logic [31:0] expected;
    real phase;
    int waited_reads;
    waited_reads = 0;
    for (int trial = 0; trial < 8; trial++) begin
      phase = 0.1 + 0.25 * trial;
      for (int n = 0; n < 8; n++) id_queue.push_back(next_random(STREAM_TEST));
      wait_quiet(20, 2000);
      expected = count_lookups;
      fabric_reset_during(ahb_command(1'b1, ADDR_CTRL, 32'h2));
      commands.delete();
      commands.push_back(ahb_command(1'b0, ADDR_COUNTER + 12'(4 * COUNTER_LOOKUPS), 32'h0));
      commands.push_back(ahb_command(1'b0, ADDR_COUNTER + 12'(4 * COUNTER_LOOKUPS), 32'h0));
      fork
        ahb_sequence(commands, 1'b1);
        begin
          @(posedge hclk);
          #(phase);
          core_rst_n = 1'b0;
          wait_core(20);
          release_core_reset();
        end
      join
      if (ahb_replies[0].waits > 0) waited_reads++;
      if (ahb_replies[0].resp || ahb_replies[1].resp) begin
        fail($sformatf("counter read behind a snapshot cut short, core reset asserted %0.2f ns after the last hclk edge of the fabric reset: ERROR after %0d wait states",
                       phase, ahb_replies[0].waits));
      end else if (ahb_replies[0].rdata != expected && ahb_replies[0].rdata != 32'h0) begin
        fail($sformatf("LOOKUPS read behind a snapshot cut short by both resets: %0d, expected %0d or 0", ahb_replies[0].rdata, expected));
      end else if (ahb_replies[1].rdata != ahb_replies[0].rdata) begin
        fail($sformatf("LOOKUPS read %0d and then %0d with no snapshot between", ahb_replies[0].rdata, ahb_replies[1].rdata));
      end
      wait_id_ready(3000);
    end
    if (waited_reads == 0) fail("no counter read waited for the snapshot cut short");
    note($sformatf("%0d of 8 counter reads waited for a snapshot cut short when the core reset met them", waited_reads));
  endtask

  // picks a bucket pair of a shard that no key of the pool can reach
  function automatic void free_pair(int shard, logic [63:0] seed, output int first_bucket, output int second_bucket);
    bit used0 [256];
    bit used1 [256];
    logic [63:0] h;
    for (int b = 0; b < 256; b++) begin
      used0[b] = 1'b0;
      used1[b] = 1'b0;
    end
    foreach (pool[n]) begin
      h = id_hash(pool[n], seed);
      if (int'(h[1:0]) == shard) begin
        used0[h[9:2]] = 1'b1;
        used1[h[17:10]] = 1'b1;
      end
    end
    first_bucket = 0;
    second_bucket = 0;
    for (int b = 255; b >= 0; b--) begin
      if (!used0[b]) first_bucket = b;
      if (!used1[b]) second_bucket = b;
    end
  endfunction

  // a ninth key of a full bucket pair and stash is dropped after fifteen kicks, and CTRL.CLEAR
  // follows its lookup one core cycle later in each round, until three rounds counted the drop
  task automatic clear_meets_insert_fail();
    logic [63:0] seed;
    logic [63:0] keys [9];
    logic [31:0] baseline [10];
    logic [31:0] values [10];
    logic [31:0] status;
    int counted;
    int cancelled;
    seed = 64'h3C3C_0000_5A5A_0001;
    do_clear(seed, 4'd15);
    snapshot(baseline);
    counted = 0;
    cancelled = 0;
    for (int round = 0; round < 16 && counted < 3; round++) begin
      for (int n = 0; n < 9; n++) keys[n] = key_in_pair(1, 8'h2D, 8'h96, seed);
      for (int n = 0; n < 8; n++) lookup_one(keys[n], 2);
      wait_core(300);
      snapshot(values);
      if (values[COUNTER_STASH] - baseline[COUNTER_STASH] != 32'd4) fail($sformatf("round %0d: %0d stash entries, expected 4", round, values[COUNTER_STASH] - baseline[COUNTER_STASH]));
      baseline = values;

      // the lookup is taken one core cycle later in even rounds, and every second round sends the
      // clear request one hclk cycle later, so each round moves the clear one core cycle later
      // against the drop; the first rounds clear before it
      @(posedge hclk);
      if (round % 2 == 0) wait_core(2);
      id_queue.push_back(keys[8]);
      wait_hclk(12 + round / 2);
      ahb_write(ADDR_CTRL, 32'h1);
      wait_clear_done(3000);
      wait_hclk(4);
      read_status(status);
      snapshot(values);
      if (values[COUNTER_INSERT_FAILS] != baseline[COUNTER_INSERT_FAILS]) counted++;
      else cancelled++;
      if (status[8]) begin
        fail($sformatf("round %0d: STATUS.INSERT_FAIL is 1 after the clear, INSERT_FAILS went from %0d to %0d",
                       round, baseline[COUNTER_INSERT_FAILS], values[COUNTER_INSERT_FAILS]));
      end
      baseline = values;
    end
    note($sformatf("clear against an insert failure: %0d rounds cancelled the insert, %0d counted its drop", cancelled, counted));
    if (cancelled == 0 || counted < 3) fail("the rounds did not cross from a cancelled insert to a counted drop");
  endtask

  // clear in mid-traffic
  task automatic test_clear();
    logic [31:0] values [10];
    logic [31:0] status;
    logic [63:0] seed1;
    logic [63:0] seed2;
    logic [63:0] seed3;
    logic [63:0] old_keys [$];
    logic [9:0] touched [$];
    int first_bucket;
    int second_bucket;
    int pick;
    logic [63:0] swap;
    watchdog_cycles = 50000;
    seed1 = 64'hA5A5000012345678;
    seed2 = 64'h0F1E2D3C4B5A6978;
    seed3 = 64'h1111222233334444;
    power_up();
    do_clear(seed1, 4'd15);
    make_pool(200);
    id_mode = 1;
    grad_mode = 1;
    grad_bad_parity_percent = 2;
    wait_core(500);
    grad_bad_parity_percent = 0;
    wait_core(20);
    read_status(status);
    if (status[9] != ref_parity_flag) fail($sformatf("STATUS.PARITY_ERROR %b, expected %b", status[9], ref_parity_flag));
    for (int n = 0; n < 6; n++) touched.push_back(allocated_slots[n * 7]);

    // the last lookups before the clear insert and kick
    free_pair(1, seed1, first_bucket, second_bucket);
    foreach (pool[n]) old_keys.push_back(pool[n]);
    id_mode = 0;
    for (int n = 0; n < 8; n++) begin
      swap = key_in_pair(1, first_bucket, second_bucket, seed1);
      old_keys.push_back(swap);
      id_queue.push_back(swap);
    end
    for (int n = 0; n < 16; n++) begin
      swap = key_in_shard(2, seed1);
      old_keys.push_back(swap);
      id_queue.push_back(swap);
    end
    start_clear(seed2, 4'd15);
    read_status(status);
    if (!status[0]) fail("CLEAR_BUSY not set at once after CTRL.CLEAR");

    // a second clear while busy is ignored
    ahb_write(ADDR_SEED_LO, seed3[31:0]);
    ahb_write(ADDR_SEED_HI, seed3[63:32]);
    ahb_write(ADDR_CTRL, 32'h1);
    wait_clear_done(3000);
    grad_mode = 0;
    wait_quiet(40, 3000);
    read_status(status);
    if (status[9] || status[8]) fail($sformatf("sticky flags not cleared by the clear (STATUS %h)", status));
    if (ref_seed != seed2) fail("bench took the wrong seed");
    foreach (touched[n]) check_accumulator(touched[n]);

    // every old key misses
    for (int n = old_keys.size() - 1; n > 0; n--) begin
      pick = random_below(STREAM_TEST, n + 1);
      swap = old_keys[n];
      old_keys[n] = old_keys[pick];
      old_keys[pick] = swap;
    end
    foreach (old_keys[n]) id_queue.push_back(old_keys[n]);
    wait_quiet(40, 5000);
    grad_slots.delete();
    grad_mode = 1;
    wait_core(300);
    grad_mode = 0;
    wait_quiet(40, 3000);
    for (int n = 0; n < 3; n++) check_accumulator(allocated_slots[n * 11]);
    check_counters(-1, -1, 0, values);

    // the seed written during the clear takes effect at the next one
    ahb_write(ADDR_CTRL, 32'h1);
    wait_clear_done(3000);
    if (ref_seed != seed3) fail("bench took the wrong seed for the third clear");
    make_shard_pools(4, seed3);
    for (int n = 0; n < 4; n++) begin
      for (int s = 0; s < 4; s++) id_queue.push_back(shard_pool[s][n]);
    end
    wait_quiet(40, 3000);
    clear_meets_insert_fail();
  endtask

  // more than 256 keys in one shard
  task automatic test_overflow();
    logic [31:0] values [10];
    logic [63:0] heavy [$];
    watchdog_cycles = 40000;
    power_up();
    for (int n = 0; n < 300; n++) heavy.push_back(key_in_shard(0, 64'h0));
    make_shard_pools(16, 64'h0);
    grad_mode = 1;
    for (int n = 0; n < 300; n++) begin
      id_queue.push_back(heavy[n]);
      if (n % 2 == 1) id_queue.push_back(shard_pool[1 + n % 3][random_below(STREAM_TEST, 16)]);
      if (n > 100 && n % 5 == 0) id_queue.push_back(heavy[random_below(STREAM_TEST, n)]);
    end
    wait_quiet(40, 10000);
    if (ref_next_slot[0] != 256) fail("bench did not fill shard 0");
    for (int r = 0; r < 3; r++) begin
      for (int n = 256; n < 300; n++) begin
        id_queue.push_back(heavy[n]);
        id_queue.push_back(shard_pool[1 + n % 3][random_below(STREAM_TEST, 16)]);
      end
    end
    for (int n = 0; n < 100; n++) id_queue.push_back(heavy[random_below(STREAM_TEST, 256)]);
    for (int n = 0; n < 8; n++) id_queue.push_back(key_in_shard(3, 64'h0));
    wait_quiet(40, 10000);
    grad_mode = 0;
    wait_quiet(40, 3000);
    if (count_overflows < 100) fail($sformatf("only %0d overflow results", count_overflows));
    check_counters(-1, -1, 0, values);
  endtask

  // hits at full rate
  task automatic test_hits();
    logic [31:0] values [10];
    watchdog_cycles = 30000;
    power_up();
    make_pool(48);
    foreach (pool[n]) id_queue.push_back(pool[n]);
    wait_quiet(20, 3000);
    last_new_id = pool[0];
    for (int k = 0; k < 4; k++) last_group[k] = pool[k];
    id_mode = 4;
    wait_core(800);
    id_bubbles = 1'b1;
    wait_core(600);
    id_bubbles = 1'b0;
    id_mode = 0;
    wait_quiet(20, 3000);
    make_shard_pools(8, 64'h0);
    for (int n = 0; n < 8; n++) begin
      for (int s = 0; s < 4; s++) id_queue.push_back(shard_pool[s][n]);
    end
    wait_quiet(20, 3000);
    id_mode = 2;
    wait_core(600);
    stop_traffic();
    check_counters(-1, -1, 0, values);
  endtask

  // window accesses under traffic
  task automatic test_window();
    logic [31:0] values [10];
    logic [31:0] data;
    logic [9:0] known [$];
    logic [63:0] key;
    logic [63:0] h;
    logic [63:0] entry;
    int s;
    int element;
    watchdog_cycles = 40000;
    power_up();
    make_shard_pools(16, 64'h0);
    for (int n = 0; n < 16; n++) begin
      for (int s2 = 0; s2 < 4; s2++) id_queue.push_back(shard_pool[s2][n]);
    end
    wait_quiet(20, 3000);
    for (int s2 = 0; s2 < 4; s2++) begin
      known.push_back({2'(s2), 8'd3});
      known.push_back({2'(s2), 8'd7});
    end
    foreach (known[n]) grad_slots.push_back(known[n]);
    grad_mode = 1;
    wait_core(200);
    grad_mode = 0;
    wait_quiet(40, 3000);

    // peak-rate hits with gradients elsewhere
    grad_slots.delete();
    for (int s2 = 0; s2 < 4; s2++) grad_slots.push_back({2'(s2), 8'd100});
    window_max_waits = 0;
    id_mode = 2;
    grad_mode = 1;
    wait_core(50);
    for (int n = 0; n < 16; n++) check_table_entry(shard_pool[n % 4][n / 4]);
    foreach (known[n]) begin
      for (int w = 0; w < 2; w++) begin
        element = 4 * (n % 4) + w;
        window_read(int'(known[n][9:8]), 2 + n % 4, int'(known[n][7:0]), w, data);
        if (data != ref_acc[known[n]][element]) fail($sformatf("window read of slot %h element %0d under traffic: %h, expected %h", known[n], element, data, ref_acc[known[n]][element]));
      end
    end
    note($sformatf("window wait at peak rate: at most %0d hclk cycles", window_max_waits));
    if (window_max_waits > window_wait_limit()) fail($sformatf("a window access waited %0d hclk cycles under peak traffic, more than %0d", window_max_waits, window_wait_limit()));

    // one key on every lane
    window_max_waits = 0;
    hot_id = shard_pool[2][0];
    id_mode = 3;
    wait_core(50);
    for (int n = 0; n < 8; n++) check_table_entry(shard_pool[2][n]);
    check_accumulator(known[4]);
    note($sformatf("window wait with a hot key: at most %0d hclk cycles", window_max_waits));
    if (window_max_waits > window_wait_limit()) fail($sformatf("a window access waited %0d hclk cycles with a hot key, more than %0d", window_max_waits, window_wait_limit()));

    // window write and read back, then add onto it
    window_write(3, 3, 7, 2, 32'h3F800000);
    window_read(3, 3, 7, 2, data);
    if (data != 32'h3F800000) fail($sformatf("window write of an accumulator word read back as %h", data));
    window_write(0, 5, 3, 1, 32'hC1200000);
    grad_slots.delete();
    grad_slots.push_back({2'd3, 8'd7});
    grad_slots.push_back({2'd0, 8'd3});
    wait_core(100);
    id_mode = 0;
    stop_traffic();
    check_accumulator({2'd3, 8'd7});
    check_accumulator({2'd0, 8'd3});

    // table entries written by software while traffic is stopped
    do begin
      key = key_in_shard(1, ref_seed);
      h = id_hash(key, ref_seed);
    end while (table_used[1][0][bucket0(h)][0] || table_used[1][0][bucket0(h)][1] || table_used[1][1][bucket1(h)][0] || table_used[1][1][bucket1(h)][1]);
    entry = {1'b0, 1'b1, 8'd200, tag0(h)};
    window_write(1, 0, int'(bucket0(h)), 0, entry[31:0]);
    window_write(1, 0, int'(bucket0(h)), 1, entry[63:32]);
    window_read(1, 0, int'(bucket0(h)), 1, data);
    if (data != entry[63:32]) fail($sformatf("table word written by the window reads back %h, expected %h", data, entry[63:32]));
    ref_slot[key] = 200;
    table_used[1][0][bucket0(h)][0] = 1'b1;
    table_key[1][0][bucket0(h)][0] = key;
    lookup_one(key, 10);

    do begin
      key = key_in_shard(2, ref_seed);
      h = id_hash(key, ref_seed);
    end while (table_used[2][0][bucket0(h)][0] || table_used[2][0][bucket0(h)][1] || table_used[2][1][bucket1(h)][0] || table_used[2][1][bucket1(h)][1]);
    entry = {1'b0, 1'b1, 8'd201, tag1(h)};
    window_write(2, 1, int'(bucket1(h)), 2, entry[31:0]);
    window_write(2, 1, int'(bucket1(h)), 3, entry[63:32]);
    window_read(2, 1, int'(bucket1(h)), 2, data);
    if (data != entry[31:0]) fail($sformatf("table word written by the window reads back %h, expected %h", data, entry[31:0]));
    ref_slot[key] = 201;
    table_used[2][1][bucket1(h)][1] = 1'b1;
    table_key[2][1][bucket1(h)][1] = key;
    lookup_one(key, 10);
    lookup_one(key_in_shard(1, ref_seed), 10);
    check_counters(-1, -1, 0, values);
  endtask

  // kick chains, the stash and an insert failure in one bucket pair
  task automatic kick_stash_run(logic [3:0] kick_limit, int shard);
    logic [31:0] baseline [10];
    logic [31:0] values [10];
    logic [31:0] status;
    logic [63:0] keys [9];
    int news;
    int limit;
    limit = int'(kick_limit);
    do_clear(64'h0, kick_limit);
    snapshot(baseline);
    for (int n = 0; n < 9; n++) keys[n] = key_in_pair(shard, 8'h5A, 8'hC3, 64'h0);
    for (int n = 0; n < 8; n++) lookup_one(keys[n], 60);
    for (int n = 0; n < 8; n++) id_queue.push_back(keys[n]);
    wait_quiet(60, 2000);
    snapshot(values);
    if (values[COUNTER_KICKS] - baseline[COUNTER_KICKS] != 32'(4 * limit)) fail($sformatf("shard %0d, kick limit %0d, 8 keys: %0d kicks, expected %0d", shard, limit, values[COUNTER_KICKS] - baseline[COUNTER_KICKS], 4 * limit));
    if (values[COUNTER_STASH] - baseline[COUNTER_STASH] != 32'd4) fail($sformatf("shard %0d, kick limit %0d, 8 keys: %0d stash entries, expected 4", shard, limit, values[COUNTER_STASH] - baseline[COUNTER_STASH]));
    if (values[COUNTER_INSERT_FAILS] != baseline[COUNTER_INSERT_FAILS]) fail($sformatf("shard %0d: insert failure with 8 keys in a bucket pair", shard));
    read_status(status);
    if (status[8]) fail("STATUS.INSERT_FAIL set with 8 keys in a bucket pair");

    // an insert elsewhere in the shard leaves the full stash as it is
    lookup_one(key_outside_pair(shard, 8'h5A, 8'hC3, 64'h0), 60);
    for (int n = 0; n < 8; n++) id_queue.push_back(keys[n]);
    wait_quiet(60, 2000);

    lookup_one(keys[8], 80);
    snapshot(values);
    if (values[COUNTER_INSERT_FAILS] - baseline[COUNTER_INSERT_FAILS] != 32'd1) fail($sformatf("shard %0d, kick limit %0d, 9 keys: %0d insert failures, expected 1", shard, limit, values[COUNTER_INSERT_FAILS] - baseline[COUNTER_INSERT_FAILS]));
    if (values[COUNTER_KICKS] - baseline[COUNTER_KICKS] != 32'(5 * limit)) fail($sformatf("shard %0d, kick limit %0d, 9 keys: %0d kicks, expected %0d", shard, limit, values[COUNTER_KICKS] - baseline[COUNTER_KICKS], 5 * limit));
    if (values[COUNTER_STASH] - baseline[COUNTER_STASH] != 32'd4) fail("stash entries changed with the stash full");
    wait_hclk(4);
    read_status(status);
    if (!status[8]) fail("STATUS.INSERT_FAIL not set after an insert failure");

    // the dropped key gets a new slot at its next lookup
    for (int n = 0; n < 9; n++) ref_flex[keys[n]] = 1'b1;
    news = flex_news;
    for (int n = 0; n < 9; n++) lookup_one(keys[n], 80);
    news = flex_news - news;
    note($sformatf("shard %0d, kick limit %0d: %0d keys of the full bucket pair came back as new", shard, limit, news));
    if (news < 1) fail("no key of the full bucket pair got a new slot after the insert failure");
    snapshot(values);
    if (values[COUNTER_INSERT_FAILS] - baseline[COUNTER_INSERT_FAILS] != 32'(1 + news)) fail($sformatf("%0d insert failures, expected %0d", values[COUNTER_INSERT_FAILS] - baseline[COUNTER_INSERT_FAILS], 1 + news));
    if (values[COUNTER_KICKS] - baseline[COUNTER_KICKS] != 32'(limit * (5 + news))) fail($sformatf("%0d kicks, expected %0d", values[COUNTER_KICKS] - baseline[COUNTER_KICKS], limit * (5 + news)));
    if (values[COUNTER_NEW] != count_new || values[COUNTER_HITS] != count_hits || values[COUNTER_FETCHES] != count_fetches) fail("NEW_SLOTS, HITS or FETCHES differ after insert failures");
  endtask

  // compares one table entry, read through the window, with the key that the placement rules put there
  task automatic expect_entry(int shard, int way, int bucket, int entry, logic [63:0] id);
    logic [63:0] h;
    logic [63:0] expected;
    logic [31:0] low;
    logic [31:0] high;
    h = id_hash(id, ref_seed);
    expected = {1'b0, 1'b1, 8'(ref_slot[id]), (way == 0) ? tag0(h) : tag1(h)};
    window_read(shard, way, bucket, 2 * entry, low);
    window_read(shard, way, bucket, 2 * entry + 1, high);
    if ({high, low} != expected) begin
      fail($sformatf("shard %0d way %0d bucket %h entry %0d: %h, expected %h for id %h", shard, way, bucket, entry, {high, low}, expected, id));
    end
  endtask

  function automatic void check_events(logic [31:0] baseline [10], logic [31:0] values [10], int kicks, int stash, int insert_fails, string what);
    if (values[COUNTER_KICKS] - baseline[COUNTER_KICKS] != 32'(kicks)) fail($sformatf("%s: %0d kicks, expected %0d", what, values[COUNTER_KICKS] - baseline[COUNTER_KICKS], kicks));
    if (values[COUNTER_STASH] - baseline[COUNTER_STASH] != 32'(stash)) fail($sformatf("%s: %0d stash entries, expected %0d", what, values[COUNTER_STASH] - baseline[COUNTER_STASH], stash));
    if (values[COUNTER_INSERT_FAILS] - baseline[COUNTER_INSERT_FAILS] != 32'(insert_fails)) fail($sformatf("%s: %0d insert failures, expected %0d", what, values[COUNTER_INSERT_FAILS] - baseline[COUNTER_INSERT_FAILS], insert_fails));
  endfunction

  // a displaced resident takes entry 1 of its other bucket, beside the resident of entry 0
  task automatic kick_beside_resident(int shard);
    logic [31:0] baseline [10];
    logic [31:0] values [10];
    logic [63:0] keys [8];
    do_clear(64'h0, 4'd8);
    snapshot(baseline);

    // way 0 bucket 21 full, so the third key takes way 1 bucket 77 entry 0
    keys[0] = key_in_pair(shard, 8'h21, 8'h10, 64'h0);
    keys[1] = key_in_pair(shard, 8'h21, 8'h11, 64'h0);
    keys[2] = key_in_pair(shard, 8'h21, 8'h77, 64'h0);

    // way 0 bucket 42 and way 1 bucket 99 full, then a key for both
    keys[3] = key_in_pair(shard, 8'h42, 8'h77, 64'h0);
    keys[4] = key_in_pair(shard, 8'h42, 8'h12, 64'h0);
    keys[5] = key_in_pair(shard, 8'h42, 8'h99, 64'h0);
    keys[6] = key_in_pair(shard, 8'h42, 8'h99, 64'h0);
    keys[7] = key_in_pair(shard, 8'h42, 8'h99, 64'h0);
    for (int n = 0; n < 8; n++) lookup_one(keys[n], 60);
    snapshot(values);
    check_events(baseline, values, 1, 0, 0, $sformatf("shard %0d, one resident displaced into a half-full bucket", shard));

    for (int n = 0; n < 8; n++) id_queue.push_back(keys[n]);
    wait_quiet(40, 2000);
    expect_entry(shard, 0, 8'h42, 0, keys[7]);
    expect_entry(shard, 0, 8'h42, 1, keys[4]);
    expect_entry(shard, 1, 8'h77, 0, keys[2]);
    expect_entry(shard, 1, 8'h77, 1, keys[3]);
    expect_entry(shard, 1, 8'h99, 0, keys[5]);
    expect_entry(shard, 1, 8'h99, 1, keys[6]);
  endtask

  // lookups of one bucket pair's keys while a chain of fifteen kick steps moves them
  task automatic kick_chain_lookups(int shard);
    logic [31:0] baseline [10];
    logic [31:0] values [10];
    logic [63:0] keys [5];
    do_clear(64'h0, 4'd15);
    make_shard_pools(4, 64'h0);
    for (int n = 0; n < 4; n++) begin
      for (int s = 0; s < 4; s++) begin
        if (s != shard) id_queue.push_back(shard_pool[s][n]);
      end
    end
    wait_quiet(40, 2000);
    snapshot(baseline);
    for (int n = 0; n < 5; n++) keys[n] = key_in_pair(shard, 8'h33, 8'hE4, 64'h0);
    for (int n = 0; n < 4; n++) lookup_one(keys[n], 40);

    // the shard takes a lookup about every other cycle, so the chain runs in the cycles between
    id_queue.push_back(keys[4]);
    for (int n = 0; n < 80; n++) begin
      id_queue.push_back(keys[random_below(STREAM_TEST, 5)]);
      for (int k = 0; k < 7; k++) id_queue.push_back(shard_pool[(shard + 1 + k % 3) % 4][random_below(STREAM_TEST, 4)]);
    end
    wait_quiet(60, 3000);
    snapshot(values);
    check_events(baseline, values, 15, 1, 0, $sformatf("shard %0d, kick limit 15, five keys in a bucket pair", shard));
    for (int n = 0; n < 5; n++) id_queue.push_back(keys[n]);
    wait_quiet(40, 2000);
  endtask

  // keys from before a clear, each looked up right behind a new key of its shard, are new again
  // the old keys pass the sixteen places of the insert queue one by one, and the two rounds
  // look them up while their places lie ahead of the queue's tail
  task automatic lookups_after_clear();
    logic [63:0] seed;
    logic [63:0] old_keys [4][16];
    seed = 64'h7E57_0000_C1EA_0001;
    for (int round = 0; round < 2; round++) begin
      do_clear(seed, 4'd8);
      for (int n = 0; n < 16; n++) begin
        for (int s = 0; s < 4; s++) begin
          old_keys[s][n] = key_in_shard(s, seed);
          id_queue.push_back(old_keys[s][n]);
        end
        wait_quiet(10, 2000);
      end
      do_clear(seed, 4'd8);
      for (int n = 1 + round; n < 16; n += 2) begin
        for (int s = 0; s < 4; s++) begin
          id_queue.push_back(key_in_shard(s, seed));
          id_queue.push_back(old_keys[s][n]);
        end
        wait_quiet(10, 2000);
      end
    end
  endtask

  task automatic test_highfield();
    logic [31:0] values [10];
    logic [31:0] status;
    logic [63:0] base;
    logic [63:0] ids [64];
    logic [63:0] h;
    int per_shard [4];
    bit seen0 [1024];
    bit seen_pair [logic [17:0]];
    int distinct0;
    watchdog_cycles = 60000;
    power_up();
    base = next_random(STREAM_TEST);
    for (int s = 0; s < 4; s++) per_shard[s] = 0;
    for (int n = 0; n < 1024; n++) seen0[n] = 1'b0;
    distinct0 = 0;
    for (int n = 0; n < 64; n++) begin
      ids[n] = {14'((n * 2749 + 1) % 16384), base[49:0]};
      h = id_hash(ids[n], 64'h0);
      per_shard[h[1:0]]++;
      if (!seen0[{h[1:0], h[9:2]}]) distinct0++;
      seen0[{h[1:0], h[9:2]}] = 1'b1;
      seen_pair[h[17:0]] = 1'b1;
    end
    note($sformatf("64 ids differing in bits 63..50: shards %0d %0d %0d %0d, %0d way-0 buckets, %0d bucket pairs",
                   per_shard[0], per_shard[1], per_shard[2], per_shard[3], distinct0, seen_pair.size()));
    for (int s = 0; s < 4; s++) begin
      if (per_shard[s] < 6) fail($sformatf("high-field ids: shard %0d gets only %0d of 64", s, per_shard[s]));
    end
    if (distinct0 < 48) fail($sformatf("high-field ids: only %0d distinct way-0 buckets of 64", distinct0));
    if (seen_pair.size() != 64) fail("high-field ids: two ids share a bucket pair");
    for (int n = 0; n < 64; n++) id_queue.push_back(ids[n]);
    wait_quiet(40, 3000);
    for (int n = 0; n < 64; n++) id_queue.push_back(ids[63 - n]);
    wait_quiet(40, 3000);
    for (int n = 0; n < 24; n++) check_table_entry(ids[n]);
    check_counters(0, 0, 0, values);

    for (int shard = 0; shard < 4; shard++) begin
      kick_stash_run(4'd0, shard);
      kick_stash_run(4'd1, shard);
      kick_beside_resident(shard);
      kick_chain_lookups(shard);
    end
    lookups_after_clear();
    do_clear(64'h0, 4'd8);
    read_status(status);
    if (status[8]) fail("STATUS.INSERT_FAIL not cleared by the clear");
    wait_quiet(20, 2000);
    check_counters(-1, -1, -1, values);
  endtask

  // gradient cases
  function automatic void push_beat(logic [9:0] slot_id, int beat, logic [63:0] elements, bit bad);
    grad_transfer_t transfer;
    transfer = '0;
    transfer.valid[beat] = 1'b1;
    transfer.data[75*beat +: 75] = make_beat(slot_id, elements, bad);
    grad_queue.push_back(transfer);
  endfunction

  // words 0 and 2 sum 2^-15, 2^-24 and 2^-27, whose bit 14 is the only one lost when 1.0 is added.
  // words 1 and 3 take 1.0, then subtract 1.5 * 2^-25 in beats 0 and 2 and 2^-25 in beats 1 and 3.
  function automatic void push_alignment_rows(logic [9:0] slot_id);
    logic [15:0] sticky_steps [4];
    logic [15:0] gap_steps [2][4];
    grad_transfer_t transfer;
    sticky_steps = '{16'h3800, 16'h3380, 16'h3200, 16'h3F80};
    gap_steps[0] = '{16'h0000, 16'h0000, 16'h3F80, 16'hB340};
    gap_steps[1] = '{16'h0000, 16'h0000, 16'h3F80, 16'hB300};
    for (int n = 0; n < 4; n++) begin
      transfer = '0;
      transfer.valid = 4'b1111;
      for (int k = 0; k < 4; k++) begin
        transfer.data[75*k +: 75] = make_beat(slot_id, {gap_steps[k % 2][n], sticky_steps[n], gap_steps[k % 2][n], sticky_steps[n]}, 1'b0);
      end
      grad_queue.push_back(transfer);
    end
  endfunction

  // beats for one word wait behind a window access to their macro until the shard's input fifo
  // holds all eight that the credits allow. Each round sends 25 beats to the shard, so the full
  // fifo's head moves one place a round and the eight rounds meet every place.
  task automatic fifo_full_rounds(int shard);
    logic [31:0] data;
    logic [9:0] stream_slot;
    logic [9:0] quiet_slot;
    int beat;
    stream_slot = {2'(shard), 8'd90};
    quiet_slot = {2'(shard), 8'd91};
    for (int round = 0; round < 8; round++) begin
      beat = round % 4;
      push_beat(quiet_slot, beat, random_elements(0), 1'b0);
      wait_quiet(20, 2000);
      for (int n = 0; n < 24; n++) push_beat(stream_slot, beat, random_elements(0), 1'b0);
      wait_core(12);
      window_read(shard, 2 + beat, int'(quiet_slot[7:0]), 0, data);
      if (data != ref_acc[quiet_slot][4 * beat]) begin
        fail($sformatf("window read of slot %h element %0d behind a stream of beats: %h, expected %h", quiet_slot, 4 * beat, data, ref_acc[quiet_slot][4 * beat]));
      end

      // up to twenty beats may still wait in the spine queue and the fifo, one every four cycles
      wait_quiet(120, 2000);
    end
    check_accumulator(stream_slot);
    check_accumulator(quiet_slot);
  endtask

  task automatic test_gradients();
    logic [31:0] values [10];
    logic [31:0] status;
    logic [9:0] set_a [$];
    logic [9:0] set_b [$];
    logic [9:0] slot_id;
    grad_transfer_t transfer;
    logic [15:0] lane0 [4][6];
    logic [15:0] lane1 [6];
    watchdog_cycles = 40000;
    power_up();
    for (int n = 0; n < 8; n++) set_a.push_back(10'(n * 129 + 17));
    for (int n = 0; n < 8; n++) set_b.push_back(10'(n * 127 + 60));

    // the same slot back to back
    for (int n = 0; n < 24; n++) begin
      transfer.valid = 4'b1111;
      for (int k = 0; k < 4; k++) transfer.data[75*k +: 75] = make_beat(10'h105, random_elements(0), 1'b0);
      grad_queue.push_back(transfer);
    end
    wait_quiet(0, 2000);

    // partial rows
    for (int n = 0; n < 40; n++) begin
      transfer.valid = 4'(next_random(STREAM_TEST)) | 4'(1 << (n % 4));
      slot_id = set_a[random_below(STREAM_TEST, 8)];
      for (int k = 0; k < 4; k++) transfer.data[75*k +: 75] = make_beat(slot_id, random_elements(0), 1'b0);
      grad_queue.push_back(transfer);
    end

    // beats of different rows in one transfer, and parity errors
    for (int n = 0; n < 60; n++) begin
      transfer.valid = 4'(next_random(STREAM_TEST)) | 4'b0001;
      for (int k = 0; k < 4; k++) begin
        slot_id = (n % 5 == 0) ? 10'h105 : set_a[random_below(STREAM_TEST, 8)];
        transfer.data[75*k +: 75] = make_beat(slot_id, random_elements(0), n >= 48 && random_below(STREAM_TEST, 2) == 0);
      end
      grad_queue.push_back(transfer);
    end
    wait_quiet(0, 2000);

    // rounding and special values
    lane0[0] = '{16'h3F80, 16'h3380, 16'h3400, 16'h3380, 16'h8000, 16'h8000};
    lane0[1] = '{16'h7F7F, 16'h7F7F, 16'h7F7F, 16'hFF7F, 16'hFF80, 16'h3F80};
    lane0[2] = '{16'h0001, 16'h8040, 16'h80C0, 16'h0080, 16'h8000, 16'h0000};
    lane0[3] = '{16'h3FC0, 16'hBFC0, 16'hC000, 16'h4000, 16'h8000, 16'h8000};
    lane1 = '{16'hFF80, 16'h3F80, 16'h7F80, 16'h4000, 16'h7FC1, 16'h3F80};
    for (int n = 0; n < 6; n++) begin
      push_beat(10'h209, 0, {lane0[3][n], lane0[2][n], lane0[1][n], lane0[0][n]}, 1'b0);
      push_beat(10'h209, 1, {16'h0080, 16'h8080, lane1[n], lane1[5 - n]}, 1'b0);
    end
    for (int n = 0; n < 30; n++) push_beat(10'h30C, 2, random_elements(1), 1'b0);
    for (int n = 0; n < 30; n++) push_beat(10'h30C, 3, random_elements(1), 1'b0);
    for (int s = 0; s < 4; s++) push_alignment_rows({2'(s), 8'd41});
    wait_quiet(0, 2000);

    // full rate with special values and parity errors
    foreach (set_b[n]) grad_slots.push_back(set_b[n]);
    grad_kind = 1;
    grad_bad_parity_percent = 3;
    grad_mode = 1;
    wait_core(200);
    grad_mode = 0;
    grad_bad_parity_percent = 0;
    wait_quiet(60, 2000);

    // input fifo full in every shard
    for (int s = 0; s < 4; s++) fifo_full_rounds(s);

    check_accumulator(10'h105);
    check_accumulator(10'h209);
    check_accumulator(10'h30C);
    for (int s = 0; s < 4; s++) check_accumulator({2'(s), 8'd41});
    foreach (set_a[n]) check_accumulator(set_a[n]);
    foreach (set_b[n]) check_accumulator(set_b[n]);
    check_counters(0, 0, 0, values);
    read_status(status);
    if (!status[9]) fail("STATUS.PARITY_ERROR not set after parity errors");
    do_clear(64'h0, 4'd8);
    read_status(status);
    if (status[9]) fail("STATUS.PARITY_ERROR not cleared by the clear");
  endtask

  // fetch credits held back
  task automatic test_credits();
    logic [31:0] values [10];
    int waited;
    watchdog_cycles = 30000;
    power_up();
    make_pool(400);
    credit_mode = 1;
    id_mode = 1;
    waited = 0;
    while (!(edge_count - last_fetch_edge > 60 && id_ready_low_run > 60)) begin
      wait_core(1);
      waited++;
      if (waited > 4000) fatal("the result store did not fill with credits held");
    end
    note($sformatf("credits held: fetches per lane %0d %0d %0d %0d, %0d fetches waiting, %0d ids held in the store",
                   sent_per_lane[0], sent_per_lane[1], sent_per_lane[2], sent_per_lane[3], fetch_queue.size(), store_held));
    for (int k = 0; k < 4; k++) begin
      if (sent_per_lane[k] != FETCH_CREDITS) fail($sformatf("lane %0d sent %0d fetches on its first eight credits", k, sent_per_lane[k]));
    end
    check_store_full();

    // credits come back slowly, then are held again
    for (int k = 0; k < 4; k++) begin
      for (int n = 0; n < owed[k].size(); n++) owed[k][n] = edge_count + 3 + 12 * n + 5 * k;
    end
    credit_mode = 0;
    wait_core(200);
    credit_mode = 1;
    wait_core(150);
    credit_mode = 0;
    wait_core(300);
    id_mode = 0;
    stop_traffic();
    check_credits_used();
    check_counters(-1, -1, 0, values);
  endtask

  // register block
  task automatic test_ahb();
    logic [31:0] values [10];
    logic [31:0] data;
    ahb_command_t commands [$];
    ahb_command_t command;
    logic [11:0] unmapped [$];
    watchdog_cycles = 30000;
    power_up();

    // reset values
    ahb_expect(ADDR_ID, ege_pkg::ENGINE_ID, "ID");
    ahb_expect(ADDR_CTRL, 32'h0, "CTRL");
    ahb_expect(ADDR_STATUS, 32'h0, "STATUS after reset");
    ahb_expect(ADDR_SEED_LO, 32'h0, "SEED_LO reset");
    ahb_expect(ADDR_SEED_HI, 32'h0, "SEED_HI reset");
    ahb_expect(ADDR_KICK_LIMIT, 32'h8, "KICK_LIMIT reset");
    ahb_expect(ADDR_WIN_ADDR, 32'h0, "WIN_ADDR reset");
    for (int n = 0; n < 10; n++) ahb_expect(ADDR_COUNTER + 12'(4 * n), 32'h0, "counter before a snapshot");

    // read and write
    foreach (values[n]) values[n] = 32'h0;
    ahb_write(ADDR_SEED_LO, 32'hFFFFFFFF);
    ahb_expect(ADDR_SEED_LO, 32'hFFFFFFFF, "SEED_LO");
    ahb_write(ADDR_SEED_LO, 32'hA5A5A5A5);
    ahb_expect(ADDR_SEED_LO, 32'hA5A5A5A5, "SEED_LO");
    ahb_write(ADDR_SEED_HI, 32'h5A5A5A5A);
    ahb_expect(ADDR_SEED_HI, 32'h5A5A5A5A, "SEED_HI");
    ahb_write(ADDR_KICK_LIMIT, 32'hFFFFFFFF);
    ahb_expect(ADDR_KICK_LIMIT, 32'h0000000F, "KICK_LIMIT reserved bits");
    ahb_write(ADDR_KICK_LIMIT, 32'h3);
    ahb_expect(ADDR_KICK_LIMIT, 32'h3, "KICK_LIMIT");
    ahb_write(ADDR_WIN_ADDR, 32'hFFFFFFFF);
    ahb_expect(ADDR_WIN_ADDR, 32'h00007FFF, "WIN_ADDR reserved bits");
    ahb_write(ADDR_WIN_ADDR, 32'h1234);
    ahb_expect(ADDR_WIN_ADDR, 32'h1234, "WIN_ADDR");
    ahb_write(ADDR_CTRL, 32'h0);
    ahb_expect(ADDR_CTRL, 32'h0, "CTRL");
    ahb_write(ADDR_STATUS, 32'hFFFFFFFF);
    ahb_expect(ADDR_STATUS, 32'h0, "STATUS after a write");

    // error responses have no effect
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      command = ahb_command(1'b1, ADDR_SEED_LO, 32'h11111111);
      command.size = 3'(size);
      commands.delete();
      commands.push_back(command);
      command.write = 1'b0;
      commands.push_back(command);
      ahb_sequence(commands);
      if (!ahb_replies[0].resp || !ahb_replies[1].resp) fail($sformatf("hsize %0d: OKAY, expected ERROR", size));
    end
    for (int offset = 1; offset < 4; offset++) begin
      commands.delete();
      commands.push_back(ahb_command(1'b1, ADDR_SEED_LO + 12'(offset), 32'h22222222));
      commands.push_back(ahb_command(1'b0, ADDR_SEED_LO + 12'(offset), 32'h0));
      ahb_sequence(commands);
      if (!ahb_replies[0].resp || !ahb_replies[1].resp) fail($sformatf("unaligned address %h: OKAY, expected ERROR", ADDR_SEED_LO + 12'(offset)));
    end
    ahb_expect(ADDR_SEED_LO, 32'hA5A5A5A5, "SEED_LO after refused writes");
    unmapped = '{12'h00C, 12'h01C, 12'h028, 12'h02C, 12'h030, 12'h03C, 12'h068, 12'h06C, 12'h07C, 12'h080, 12'h100, 12'h400, 12'h800, 12'hFFC};
    foreach (unmapped[n]) begin
      commands.delete();
      commands.push_back(ahb_command(1'b1, unmapped[n], 32'h33333333));
      commands.push_back(ahb_command(1'b0, unmapped[n], 32'h0));
      ahb_sequence(commands);
      if (!ahb_replies[0].resp || !ahb_replies[1].resp) fail($sformatf("unmapped address %h: OKAY, expected ERROR", unmapped[n]));
    end
    ahb_write(ADDR_ID, 32'h0, 1'b1);
    for (int n = 0; n < 10; n++) ahb_write(ADDR_COUNTER + 12'(4 * n), 32'h44444444, 1'b1);
    ahb_expect(ADDR_ID, ege_pkg::ENGINE_ID, "ID after a refused write");

    // idle, busy and unselected transfers
    commands.delete();
    command = ahb_command(1'b1, ADDR_SEED_LO, 32'h55555555);
    command.trans = HTRANS_IDLE;
    commands.push_back(command);
    command.trans = HTRANS_BUSY;
    commands.push_back(command);
    command.trans = HTRANS_NONSEQ;
    command.select = 1'b0;
    commands.push_back(command);
    command.select = 1'b1;
    command.write = 1'b0;
    commands.push_back(command);
    ahb_sequence(commands);
    for (int n = 0; n < 3; n++) begin
      if (ahb_replies[n].resp || ahb_replies[n].waits != 0) fail($sformatf("idle, busy or unselected transfer %0d: not a zero-wait OKAY", n));
    end
    if (ahb_replies[3].rdata != 32'hA5A5A5A5) fail("an idle, busy or unselected write changed SEED_LO");

    // back to back, with an error between
    commands.delete();
    commands.push_back(ahb_command(1'b1, ADDR_SEED_LO, 32'h01234567));
    command = ahb_command(1'b0, ADDR_SEED_LO, 32'h0);
    command.trans = HTRANS_SEQ;
    commands.push_back(command);
    commands.push_back(ahb_command(1'b1, ADDR_SEED_HI, 32'h89ABCDEF));
    commands.push_back(ahb_command(1'b0, ADDR_SEED_HI, 32'h0));
    commands.push_back(ahb_command(1'b0, 12'h0F0, 32'h0));
    commands.push_back(ahb_command(1'b1, ADDR_KICK_LIMIT, 32'h5));
    commands.push_back(ahb_command(1'b0, ADDR_KICK_LIMIT, 32'h0));
    commands.push_back(ahb_command(1'b0, ADDR_ID, 32'h0));
    ahb_sequence(commands);
    if (ahb_replies[1].rdata != 32'h01234567) fail($sformatf("back-to-back SEED_LO read %h", ahb_replies[1].rdata));
    if (ahb_replies[3].rdata != 32'h89ABCDEF) fail($sformatf("back-to-back SEED_HI read %h", ahb_replies[3].rdata));
    if (!ahb_replies[4].resp) fail("unmapped read between others: OKAY");
    if (ahb_replies[6].rdata != 32'h5) fail("back-to-back KICK_LIMIT read");
    if (ahb_replies[7].rdata != ege_pkg::ENGINE_ID) fail("back-to-back ID read");
    for (int n = 0; n < 8; n++) begin
      if (n != 4 && ahb_replies[n].resp) fail($sformatf("back-to-back transfer %0d: ERROR", n));
    end

    // crossing accesses back to back with wait states
    make_pool(64);
    id_mode = 1;
    grad_mode = 1;
    wait_core(300);
    stop_traffic();
    commands.delete();
    commands.push_back(ahb_command(1'b1, ADDR_CTRL, 32'h2));
    commands.push_back(ahb_command(1'b0, ADDR_COUNTER + 12'(4 * COUNTER_LOOKUPS), 32'h0));
    commands.push_back(ahb_command(1'b0, ADDR_COUNTER + 12'(4 * COUNTER_FETCHES), 32'h0));
    commands.push_back(ahb_command(1'b1, ADDR_WIN_ADDR, window_address(2, 4, 99, 3)));
    commands.push_back(ahb_command(1'b1, ADDR_WIN_DATA, 32'h40490FDB));
    commands.push_back(ahb_command(1'b0, ADDR_WIN_DATA, 32'h0));
    commands.push_back(ahb_command(1'b1, ADDR_WIN_ADDR, window_address(1, 0, 17, 0)));
    commands.push_back(ahb_command(1'b0, ADDR_WIN_DATA, 32'h0));
    commands.push_back(ahb_command(1'b0, ADDR_ID, 32'h0));
    ahb_sequence(commands);
    foreach (ahb_replies[n]) begin
      if (ahb_replies[n].resp) fail($sformatf("crossing sequence transfer %0d: ERROR", n));
    end
    if (ahb_replies[1].rdata != count_lookups) fail($sformatf("LOOKUPS after a back-to-back snapshot: %0d, expected %0d", ahb_replies[1].rdata, count_lookups));
    if (ahb_replies[2].rdata != count_fetches) fail($sformatf("FETCHES after a back-to-back snapshot: %0d, expected %0d", ahb_replies[2].rdata, count_fetches));
    if (ahb_replies[5].rdata != 32'h40490FDB) fail($sformatf("WIN_DATA read after a write: %h", ahb_replies[5].rdata));
    if (ahb_replies[8].rdata != ege_pkg::ENGINE_ID) fail("ID after crossing accesses");
    note($sformatf("waits: snapshot %0d, window write %0d, window read %0d", ahb_replies[0].waits, ahb_replies[4].waits, ahb_replies[5].waits));
    check_counters(-1, -1, 0, values);

    // clear and snapshot in one write
    ahb_write(ADDR_CTRL, 32'h3);
    wait_clear_done(3000);
    check_counters(-1, -1, 0, values);
    if (ref_seed != 64'h89ABCDEF01234567 || ref_kick_limit != 4'd5) fail("bench took the wrong configuration");
    make_shard_pools(4, ref_seed);
    for (int n = 0; n < 4; n++) begin
      for (int s = 0; s < 4; s++) id_queue.push_back(shard_pool[s][n]);
    end
    wait_quiet(20, 2000);
    window_read(2, 4, 99, 3, data);
    if (data != 32'h0) fail("accumulator word not cleared by the clear");
  endtask


  initial begin
    for (int n = 0; n < 6; n++) random_state[n] = 64'h9E3779B97F4A7C15 ^ (64'(n + 1) * 64'hD1B54A32D192ED03);
    for (int k = 0; k < 4; k++) begin
      credits[k] = FETCH_CREDITS;
      credits_slow[k] = FETCH_CREDITS;
      extra_pulse[k] = 1'b0;
      doubtful_pulses[k] = 0;
      sent_per_lane[k] = 0;
      pulses_counted[k] = 0;
    end
    reference_clear(64'h0, 4'd8);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    $display("INFO test %s, core_clk period %0.3f ns", test_name, period_ns);
    wait (core_loop_started);
    case (test_name)
      "workload": test_workload();
      "peak": test_peak();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "clear": test_clear();
      "overflow": test_overflow();
      "hits": test_hits();
      "window": test_window();
      "highfield": test_highfield();
      "gradients": test_gradients();
      "credits": test_credits();
      "ahb": test_ahb();
      default: fatal($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
