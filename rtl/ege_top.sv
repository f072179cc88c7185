module ege_top
  import ege_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   hclk,
  input  logic                   hresetn,

  input  logic [3:0]             id_valid,
  input  logic [255:0]           id_data,
  output logic [3:0]             id_ready,
  output logic [3:0]             res_valid,
  output logic [47:0]            res_data,

  input  logic [3:0]             grad_valid,
  input  logic [299:0]           grad_data,
  output logic                   grad_ready,

  output logic [3:0]             fetch_valid,
  output logic [299:0]           fetch_data,
  input  logic [3:0]             fetch_credit,

  input  logic [BUS_WIDTH-1:0]   bus_in,
  output logic [BUS_WIDTH-1:0]   bus_out,

  input  logic                   hsel,
  input  logic [11:0]            haddr,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic [31:0]            hwdata,
  input  logic                   hready,
  output logic [31:0]            hrdata,
  output logic                   hreadyout,
  output logic                   hresp,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int INDEX_BITS = $clog2(STORE_DEPTH);

  logic                                 core_reset_n;
  logic                                 test_enable;

  logic                                 core_hold;
  logic [63:0]                          seed;
  logic [3:0]                           kick_limit;
  logic                                 clear_start;
  logic                                 spine_idle;
  logic [SHARDS-1:0]                    shard_grad_busy;
  logic [SHARDS-1:0]                    shard_clear_busy;
  logic [SHARDS-1:0]                    win_valid;
  logic                                 win_write;
  logic [2:0]                           win_macro;
  logic [7:0]                           win_addr;
  logic [1:0]                           win_word;
  logic [31:0]                          win_wdata;
  logic [SHARDS-1:0]                    win_done;
  logic [SHARDS*32-1:0]                 win_rdata;
  logic [SHARDS-1:0]                    shard_kick;
  logic [SHARDS-1:0]                    shard_stash;
  logic [SHARDS-1:0]                    shard_insert_fail;

  logic [2:0]                           count_lookups;
  logic [2:0]                           count_hits;
  logic [2:0]                           count_new;
  logic [2:0]                           count_overflows;
  logic [2:0]                           count_fetches;
  logic [2:0]                           count_grad_beats;
  logic [2:0]                           count_parity_errors;

  logic [LANES-1:0]                     lane_valid;
  logic [LANES-1:0][63:0]               lane_x;
  logic [LANES-1:0][1:0]                lane_shard;
  logic [LANES-1:0][SHARDS-1:0]         lane_onehot;
  logic [LANES-1:0]                     lane_parity;
  logic [LANES-1:0][61:0]               lane_hash;
  logic [LANES-1:0][INDEX_BITS-1:0]     lane_index;
  logic [SHARDS-1:0][ADMIT_LIMIT:0]     shard_room;
  logic [ADMIT_LIMIT:0]                 store_room;

  logic [SHARDS-1:0]                    lk_valid;
  logic [SHARDS-1:0][61:0]              lk_hash;
  logic [SHARDS-1:0]                    idle_req;
  logic [SHARDS-1:0]                    result_due;
  logic [SHARDS-1:0][INDEX_BITS-1:0]    result_index;
  logic [SHARDS-1:0]                    rs_valid;
  logic [SHARDS-1:0][7:0]               rs_slot;
  logic [SHARDS-1:0]                    rs_new;
  logic [SHARDS-1:0]                    rs_overflow;

  logic [LANES-1:0]                     fetch_ready;
  logic [LANES-1:0]                     fetch_send;
  logic [LANES-1:0][63:0]               fetch_x;
  logic [LANES-1:0]                     fetch_parity;
  logic [LANES-1:0][9:0]                fetch_slot;
  logic [LANES-1:0]                     fetch_busy;

  logic [SHARDS-1:0]                    gr_valid;
  logic [SHARDS-1:0][1:0]               gr_beat;
  logic [SHARDS-1:0][7:0]               gr_slot;
  logic [SHARDS-1:0][63:0]              gr_data;
  logic [SHARDS-1:0]                    gr_credit;

  logic                                 store_busy;
  logic                                 grad_busy;

  logic [BUS_WIDTH-1:0]                 bus_south;
  logic [BUS_WIDTH-1:0]                 bus_center;

  // reset and test
  reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_n_sync(core_reset_n)
  );

  assign test_enable = scan_en | test_mode;

  // spine chains are stitched by the flow
  assign scan_out[4:0] = '0;

  // register block, counters and clear
  ege_control u_control (
    .hclk(hclk),
    .hresetn(hresetn),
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
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .core_rst_n_raw(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .spine_idle(spine_idle),
    .shard_grad_busy(shard_grad_busy),
    .shard_clear_busy(shard_clear_busy),
    .core_hold(core_hold),
    .seed(seed),
    .kick_limit(kick_limit),
    .clear_start(clear_start),
    .win_valid(win_valid),
    .win_write(win_write),
    .win_macro(win_macro),
    .win_addr(win_addr),
    .win_word(win_word),
    .win_wdata(win_wdata),
    .win_done(win_done),
    .win_rdata(win_rdata),
    .count_lookups(count_lookups),
    .count_hits(count_hits),
    .count_new(count_new),
    .count_overflows(count_overflows),
    .count_fetches(count_fetches),
    .count_grad_beats(count_grad_beats),
    .count_parity_errors(count_parity_errors),
    .shard_kick(shard_kick),
    .shard_stash(shard_stash),
    .shard_insert_fail(shard_insert_fail)
  );

  // row-data bus: south, center and north stations
  ege_bus_station #(.WIDTH(BUS_WIDTH)) u_bus_station0 (
    .clk(core_clk),
    .d(bus_in),
    .q(bus_south)
  );

  ege_bus_station #(.WIDTH(BUS_WIDTH)) u_bus_station1 (
    .clk(core_clk),
    .d(bus_south),
    .q(bus_center)
  );

  ege_bus_station #(.WIDTH(BUS_WIDTH)) u_bus_station2 (
    .clk(core_clk),
    .d(bus_center),
    .q(bus_out)
  );

  // lookup path
  ege_ingress u_ingress (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .test_enable(test_enable),
    .seed(seed),
    .id_valid(id_valid),
    .id_data(id_data),
    .id_ready(id_ready),
    .lane_valid(lane_valid),
    .lane_x(lane_x),
    .lane_shard(lane_shard),
    .lane_parity(lane_parity),
    .lane_onehot(lane_onehot),
    .count_lookups(count_lookups)
  );

  ege_admission u_admission (
    .rst_n(core_reset_n),
    .core_hold(core_hold),
    .lane_onehot(lane_onehot),
    .shard_room(shard_room),
    .store_room(store_room),
    .id_ready(id_ready)
  );

  for (genvar k = 0; k < LANES; k++) begin : g_hash
    ege_hash u_hash (
      .upper(lane_x[k][63:2]),
      .shard(lane_shard[k]),
      .hash(lane_hash[k])
    );
  end

  for (genvar s = 0; s < SHARDS; s++) begin : g_issue
    ege_issue_queue #(.SHARD(2'(s))) u_issue_queue (
      .clk(core_clk),
      .rst_n(core_reset_n),
      .test_enable(test_enable),
      .lane_valid(lane_valid),
      .lane_shard(lane_shard),
      .lane_hash(lane_hash),
      .lane_index(lane_index),
      .room(shard_room[s]),
      .idle_req(idle_req[s]),
      .lk_valid(lk_valid[s]),
      .lk_hash(lk_hash[s]),
      .result_due(result_due[s]),
      .result_index(result_index[s])
    );
  end

  ege_result_store u_result_store (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .test_enable(test_enable),
    .lane_valid(lane_valid),
    .lane_x(lane_x),
    .lane_shard(lane_shard),
    .lane_parity(lane_parity),
    .lane_index(lane_index),
    .store_room(store_room),
    .result_due(result_due),
    .result_index(result_index),
    .rs_slot(rs_slot),
    .rs_new(rs_new),
    .rs_overflow(rs_overflow),
    .res_valid(res_valid),
    .res_data(res_data),
    .fetch_ready(fetch_ready),
    .fetch_send(fetch_send),
    .fetch_x(fetch_x),
    .fetch_parity(fetch_parity),
    .fetch_slot(fetch_slot),
    .busy(store_busy),
    .count_hits(count_hits),
    .count_new(count_new),
    .count_overflows(count_overflows),
    .count_fetches(count_fetches)
  );

  // fetch path
  for (genvar l = 0; l < LANES; l++) begin : g_fetch
    ege_fetch_lane u_fetch_lane (
      .clk(core_clk),
      .rst_n(core_reset_n),
      .test_enable(test_enable),
      .seed(seed),
      .send(fetch_send[l]),
      .send_x(fetch_x[l]),
      .send_parity(fetch_parity[l]),
      .send_slot(fetch_slot[l]),
      .credit_ready(fetch_ready[l]),
      .fetch_valid(fetch_valid[l]),
      .fetch_data(fetch_data[75*l +: 75]),
      .fetch_credit(fetch_credit[l]),
      .busy(fetch_busy[l])
    );
  end

  // gradient path
  ege_grad_dispatch u_grad_dispatch (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .test_enable(test_enable),
    .core_hold(core_hold),
    .grad_valid(grad_valid),
    .grad_data(grad_data),
    .grad_ready(grad_ready),
    .gr_valid(gr_valid),
    .gr_beat(gr_beat),
    .gr_slot(gr_slot),
    .gr_data(gr_data),
    .gr_credit(gr_credit),
    .busy(grad_busy),
    .count_grad_beats(count_grad_beats),
    .count_parity_errors(count_parity_errors)
  );

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      spine_idle <= 1'b0;
    end else begin
      spine_idle <= !((|lane_valid) || store_busy || (|fetch_busy) || grad_busy);
    end
  end

  // shard partitions
  ege_shard u_shard0 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[5 +: 4]),
    .scan_out(scan_out[5 +: 4]),
    .lk_valid(lk_valid[0]),
    .lk_hash(lk_hash[0]),
    .rs_valid(rs_valid[0]),
    .rs_slot(rs_slot[0]),
    .rs_new(rs_new[0]),
    .rs_overflow(rs_overflow[0]),
    .idle_req(idle_req[0]),
    .clear_start(clear_start),
    .kick_limit(kick_limit),
    .clear_busy(shard_clear_busy[0]),
    .gr_valid(gr_valid[0]),
    .gr_beat(gr_beat[0]),
    .gr_slot(gr_slot[0]),
    .gr_data(gr_data[0]),
    .gr_credit(gr_credit[0]),
    .grad_busy(shard_grad_busy[0]),
    .win_valid(win_valid[0]),
    .win_write(win_write),
    .win_macro(win_macro),
    .win_addr(win_addr),
    .win_word(win_word),
    .win_wdata(win_wdata),
    .win_done(win_done[0]),
    .win_rdata(win_rdata[0 +: 32]),
    .ev_kick(shard_kick[0]),
    .ev_stash(shard_stash[0]),
    .ev_insert_fail(shard_insert_fail[0])
  );

  ege_shard u_shard1 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[9 +: 4]),
    .scan_out(scan_out[9 +: 4]),
    .lk_valid(lk_valid[1]),
    .lk_hash(lk_hash[1]),
    .rs_valid(rs_valid[1]),
    .rs_slot(rs_slot[1]),
    .rs_new(rs_new[1]),
    .rs_overflow(rs_overflow[1]),
    .idle_req(idle_req[1]),
    .clear_start(clear_start),
    .kick_limit(kick_limit),
    .clear_busy(shard_clear_busy[1]),
    .gr_valid(gr_valid[1]),
    .gr_beat(gr_beat[1]),
    .gr_slot(gr_slot[1]),
    .gr_data(gr_data[1]),
    .gr_credit(gr_credit[1]),
    .grad_busy(shard_grad_busy[1]),
    .win_valid(win_valid[1]),
    .win_write(win_write),
    .win_macro(win_macro),
    .win_addr(win_addr),
    .win_word(win_word),
    .win_wdata(win_wdata),
    .win_done(win_done[1]),
    .win_rdata(win_rdata[32 +: 32]),
    .ev_kick(shard_kick[1]),
    .ev_stash(shard_stash[1]),
    .ev_insert_fail(shard_insert_fail[1])
  );

  ege_shard u_shard2 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[13 +: 4]),
    .scan_out(scan_out[13 +: 4]),
    .lk_valid(lk_valid[2]),
    .lk_hash(lk_hash[2]),
    .rs_valid(rs_valid[2]),
    .rs_slot(rs_slot[2]),
    .rs_new(rs_new[2]),
    .rs_overflow(rs_overflow[2]),
    .idle_req(idle_req[2]),
    .clear_start(clear_start),
    .kick_limit(kick_limit),
    .clear_busy(shard_clear_busy[2]),
    .gr_valid(gr_valid[2]),
    .gr_beat(gr_beat[2]),
    .gr_slot(gr_slot[2]),
    .gr_data(gr_data[2]),
    .gr_credit(gr_credit[2]),
    .grad_busy(shard_grad_busy[2]),
    .win_valid(win_valid[2]),
    .win_write(win_write),
    .win_macro(win_macro),
    .win_addr(win_addr),
    .win_word(win_word),
    .win_wdata(win_wdata),
    .win_done(win_done[2]),
    .win_rdata(win_rdata[64 +: 32]),
    .ev_kick(shard_kick[2]),
    .ev_stash(shard_stash[2]),
    .ev_insert_fail(shard_insert_fail[2])
  );

  ege_shard u_shard3 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[17 +: 4]),
    .scan_out(scan_out[17 +: 4]),
    .lk_valid(lk_valid[3]),
    .lk_hash(lk_hash[3]),
    .rs_valid(rs_valid[3]),
    .rs_slot(rs_slot[3]),
    .rs_new(rs_new[3]),
    .rs_overflow(rs_overflow[3]),
    .idle_req(idle_req[3]),
    .clear_start(clear_start),
    .kick_limit(kick_limit),
    .clear_busy(shard_clear_busy[3]),
    .gr_valid(gr_valid[3]),
    .gr_beat(gr_beat[3]),
    .gr_slot(gr_slot[3]),
    .gr_data(gr_data[3]),
    .gr_credit(gr_credit[3]),
    .grad_busy(shard_grad_busy[3]),
    .win_valid(win_valid[3]),
    .win_write(win_write),
    .win_macro(win_macro),
    .win_addr(win_addr),
    .win_word(win_word),
    .win_wdata(win_wdata),
    .win_done(win_done[3]),
    .win_rdata(win_rdata[96 +: 32]),
    .ev_kick(shard_kick[3]),
    .ev_stash(shard_stash[3]),
    .ev_insert_fail(shard_insert_fail[3])
  );

`ifndef SYNTHESIS
  // checks start after the first reset, because the state before it is random in simulation
  bit reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  // a shard returns exactly the results that the spine expects
  always_ff @(posedge core_clk) begin
    if (core_reset_n && reset_seen) begin
      assert (rs_valid == result_due);
    end
  end
`endif

endmodule
