module ege_control
  import ege_pkg::*;
(
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,

  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         core_rst_n_raw,
  input  logic         scan_en,
  input  logic         test_mode,

  input  logic         spine_idle,
  input  logic [3:0]   shard_grad_busy,
  input  logic [3:0]   shard_clear_busy,
  output logic         core_hold,
  output logic [63:0]  seed,
  output logic [3:0]   kick_limit,
  output logic         clear_start,

  output logic [3:0]   win_valid,
  output logic         win_write,
  output logic [2:0]   win_macro,
  output logic [7:0]   win_addr,
  output logic [1:0]   win_word,
  output logic [31:0]  win_wdata,
  input  logic [3:0]   win_done,
  input  logic [127:0] win_rdata,

  input  logic [2:0]   count_lookups,
  input  logic [2:0]   count_hits,
  input  logic [2:0]   count_new,
  input  logic [2:0]   count_overflows,
  input  logic [2:0]   count_fetches,
  input  logic [2:0]   count_grad_beats,
  input  logic [2:0]   count_parity_errors,
  input  logic [3:0]   shard_kick,
  input  logic [3:0]   shard_stash,
  input  logic [3:0]   shard_insert_fail
);

  logic test_enable;

  assign test_enable = scan_en | test_mode;

  // crossings between the two domains
  logic                   clear_req;
  logic                   clear_ack;
  logic [63:0]            clear_seed;
  logic [3:0]             clear_kick_limit;
  logic                   snapshot_req;
  logic                   snapshot_ack;
  logic [32*COUNTERS-1:0] snapshot;
  logic                   window_req;
  logic                   window_ack;
  logic [14:0]            window_addr;
  logic                   window_write;
  logic [31:0]            window_wdata;
  logic [31:0]            window_rdata;
  logic                   insert_fail;
  logic                   parity_error;
  logic                   snapshot_capture;
  logic                   clocked_rst_n;

  ege_ahb_regs u_ahb_regs (
    .hclk(hclk),
    .hresetn(hresetn),
    .test_enable(test_enable),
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
    .core_rst_n_raw(core_rst_n_raw),
    .core_hold(core_hold),
    .insert_fail(insert_fail),
    .parity_error(parity_error),
    .clear_req(clear_req),
    .clear_ack(clear_ack),
    .clear_seed(clear_seed),
    .clear_kick_limit(clear_kick_limit),
    .snapshot_req(snapshot_req),
    .snapshot_ack(snapshot_ack),
    .snapshot(snapshot),
    .window_req(window_req),
    .window_ack(window_ack),
    .window_addr(window_addr),
    .window_write(window_write),
    .window_wdata(window_wdata),
    .window_rdata(window_rdata)
  );

  ege_core_ctrl u_core_ctrl (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .test_enable(test_enable),
    .clear_req(clear_req),
    .clear_ack(clear_ack),
    .clear_seed(clear_seed),
    .clear_kick_limit(clear_kick_limit),
    .snapshot_req(snapshot_req),
    .snapshot_ack(snapshot_ack),
    .snapshot_capture(snapshot_capture),
    .clocked_rst_n(clocked_rst_n),
    .window_req(window_req),
    .window_ack(window_ack),
    .window_addr(window_addr),
    .window_write(window_write),
    .window_wdata(window_wdata),
    .window_rdata(window_rdata),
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
    .win_rdata(win_rdata)
  );

  ege_counters u_counters (
    .core_clk(core_clk),
    .core_rst_n(clocked_rst_n),
    .test_enable(test_enable),
    .count_lookups(count_lookups),
    .count_hits(count_hits),
    .count_new(count_new),
    .count_overflows(count_overflows),
    .count_fetches(count_fetches),
    .count_grad_beats(count_grad_beats),
    .count_parity_errors(count_parity_errors),
    .shard_kick(shard_kick),
    .shard_stash(shard_stash),
    .shard_insert_fail(shard_insert_fail),
    .capture(snapshot_capture),
    .clear_start(clear_start),
    .snapshot(snapshot),
    .insert_fail(insert_fail),
    .parity_error(parity_error)
  );

endmodule
