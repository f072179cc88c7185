module ege_shard
  import ege_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         lk_valid,
  input  logic [61:0]  lk_hash,
  output logic         rs_valid,
  output logic [7:0]   rs_slot,
  output logic         rs_new,
  output logic         rs_overflow,
  output logic         idle_req,

  input  logic         clear_start,
  input  logic [3:0]   kick_limit,
  output logic         clear_busy,

  input  logic         gr_valid,
  input  logic [1:0]   gr_beat,
  input  logic [7:0]   gr_slot,
  input  logic [63:0]  gr_data,
  output logic         gr_credit,
  output logic         grad_busy,

  input  logic         win_valid,
  input  logic         win_write,
  input  logic [2:0]   win_macro,
  input  logic [7:0]   win_addr,
  input  logic [1:0]   win_word,
  input  logic [31:0]  win_wdata,
  output logic         win_done,
  output logic [31:0]  win_rdata,

  output logic         ev_kick,
  output logic         ev_stash,
  output logic         ev_insert_fail
);

  logic test_enable;

  assign test_enable = scan_en | test_mode;
  assign scan_out = '0;

  // clear walk, also after reset
  logic       walk_running;
  logic [7:0] walk_addr;
  logic [3:0] kick_limit_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      walk_running <= 1'b1;
      walk_addr <= '0;
      kick_limit_q <= KICK_LIMIT_DEFAULT;
    end else if (clear_start) begin
      walk_running <= 1'b1;
      walk_addr <= '0;
      kick_limit_q <= kick_limit;
    end else if (walk_running) begin
      walk_addr <= walk_addr + 1'b1;
      if (walk_addr == 8'hff) begin
        walk_running <= 1'b0;
      end
    end
  end

  assign clear_busy = walk_running;

  // macro data
  logic [127:0] way0_rdata;
  logic [127:0] way1_rdata;
  logic [511:0] acc_rdata;

  // lookup
  logic        probe_valid;
  logic [61:0] probe_key;
  logic [7:0]  probe_slot;
  logic        pending_hit;
  logic [7:0]  pending_slot;

  ege_shard_lookup u_lookup (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .clear(clear_start),
    .lk_valid(lk_valid),
    .lk_hash(lk_hash),
    .way0_rdata(way0_rdata),
    .way1_rdata(way1_rdata),
    .pending_hit(pending_hit),
    .pending_slot(pending_slot),
    .probe_valid(probe_valid),
    .probe_key(probe_key),
    .probe_slot(probe_slot),
    .rs_valid(rs_valid),
    .rs_slot(rs_slot),
    .rs_new(rs_new),
    .rs_overflow(rs_overflow)
  );

  // window
  logic         window_table_active;
  logic [1:0]   window_table_ce;
  logic [1:0]   window_table_we;
  logic [3:0]   window_acc_block;
  logic [3:0]   window_acc_ce;
  logic [3:0]   window_acc_we;
  logic [7:0]   window_addr;
  logic [127:0] window_wdata;
  logic         window_need_idle;
  logic [3:0]   acc_pending;

  ege_shard_window u_window (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .hold(walk_running),
    .probe_valid(probe_valid),
    .win_valid(win_valid),
    .win_write(win_write),
    .win_macro(win_macro),
    .win_addr(win_addr),
    .win_word(win_word),
    .win_wdata(win_wdata),
    .win_done(win_done),
    .win_rdata(win_rdata),
    .way0_rdata(way0_rdata),
    .way1_rdata(way1_rdata),
    .acc_rdata(acc_rdata),
    .acc_pending(acc_pending),
    .table_active(window_table_active),
    .table_ce(window_table_ce),
    .table_we(window_table_we),
    .acc_block(window_acc_block),
    .acc_ce(window_acc_ce),
    .acc_we(window_acc_we),
    .addr(window_addr),
    .wdata(window_wdata),
    .need_idle(window_need_idle)
  );

  // inserts, kicks and stash
  logic [1:0]   insert_ce;
  logic [1:0]   insert_we;
  logic [7:0]   insert_way0_addr;
  logic [7:0]   insert_way1_addr;
  logic [127:0] insert_wdata;
  logic         insert_need_idle;

  ege_shard_insert u_insert (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_enable(test_enable),
    .clear(clear_start),
    .kick_limit(kick_limit_q),
    .grant(!walk_running && !window_table_active),
    .probe_valid(probe_valid),
    .probe_key(probe_key),
    .probe_slot(probe_slot),
    .result_new(rs_new),
    .pending_hit(pending_hit),
    .pending_slot(pending_slot),
    .table_ce(insert_ce),
    .table_we(insert_we),
    .way0_addr(insert_way0_addr),
    .way1_addr(insert_way1_addr),
    .table_wdata(insert_wdata),
    .way0_rdata(way0_rdata),
    .way1_rdata(way1_rdata),
    .need_idle(insert_need_idle),
    .ev_kick(ev_kick),
    .ev_stash(ev_stash),
    .ev_insert_fail(ev_insert_fail)
  );

  // gradient input
  logic        fifo_head_valid;
  logic [73:0] fifo_head;
  logic        acc_pop;
  logic        acc_busy;

  ege_shard_grad_fifo u_grad_fifo (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_enable(test_enable),
    .push(gr_valid),
    .push_data({gr_beat, gr_slot, gr_data}),
    .pop(acc_pop),
    .head_valid(fifo_head_valid),
    .head_data(fifo_head)
  );

  // accumulate
  logic [3:0]   acc_ce;
  logic [3:0]   acc_we;
  logic [31:0]  acc_addr;
  logic [127:0] acc_wdata;

  ege_shard_acc u_acc (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_enable(test_enable),
    .hold(walk_running),
    .head_valid(fifo_head_valid),
    .head_beat(fifo_head[73:72]),
    .head_slot(fifo_head[71:64]),
    .head_data(fifo_head[63:0]),
    .pop(acc_pop),
    .macro_block(window_acc_block),
    .macro_pending(acc_pending),
    .busy(acc_busy),
    .acc_ce(acc_ce),
    .acc_we(acc_we),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_rdata(acc_rdata)
  );

  // status flops
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      idle_req <= 1'b0;
      grad_busy <= 1'b0;
      gr_credit <= 1'b0;
    end else begin
      idle_req <= insert_need_idle || window_need_idle;
      grad_busy <= fifo_head_valid || acc_busy || gr_valid;
      gr_credit <= acc_pop;
    end
  end

  // table macros: a lookup takes both ports, other work uses cycles without one
  logic [1:0]   own_ce;
  logic [1:0]   own_we;
  logic [7:0]   own_addr [2];
  logic [127:0] own_wdata;
  logic [1:0]   table_ce;
  logic [1:0]   table_we;
  logic [7:0]   table_addr [2];

  assign own_ce = {2{walk_running}} | window_table_ce | insert_ce;
  assign own_we = {2{walk_running}} | window_table_we | insert_we;
  assign own_addr[0] = walk_running ? walk_addr : window_table_active ? window_addr : insert_way0_addr;
  assign own_addr[1] = walk_running ? walk_addr : window_table_active ? window_addr : insert_way1_addr;
  assign own_wdata = walk_running ? '0 : window_table_active ? window_wdata : insert_wdata;

  assign table_ce = {2{lk_valid}} | own_ce;
  assign table_we = {2{!lk_valid}} & own_we;
  assign table_addr[0] = lk_valid ? lk_hash[7:0] : own_addr[0];
  assign table_addr[1] = lk_valid ? lk_hash[15:8] : own_addr[1];

  sram_256x128 u_way0_ram (
    .clk(core_clk),
    .ce(table_ce[0]),
    .we(table_we[0]),
    .addr(table_addr[0]),
    .wdata(own_wdata),
    .rdata(way0_rdata)
  );

  sram_256x128 u_way1_ram (
    .clk(core_clk),
    .ce(table_ce[1]),
    .we(table_we[1]),
    .addr(table_addr[1]),
    .wdata(own_wdata),
    .rdata(way1_rdata)
  );

  // accumulator macros
  logic [3:0]   accumulator_ce;
  logic [3:0]   accumulator_we;
  logic [7:0]   accumulator_addr [4];
  logic [127:0] accumulator_wdata [4];

  for (genvar macro = 0; macro < 4; macro++) begin : g_acc_port
    assign accumulator_ce[macro] = walk_running || window_acc_ce[macro] || acc_ce[macro];
    assign accumulator_we[macro] = walk_running || window_acc_we[macro] || acc_we[macro];
    assign accumulator_addr[macro] = walk_running ? walk_addr
                                   : window_acc_ce[macro] ? window_addr : acc_addr[8*macro +: 8];
    assign accumulator_wdata[macro] = walk_running ? '0 : window_acc_ce[macro] ? window_wdata : acc_wdata;
  end

  sram_256x128 u_acc0_ram (
    .clk(core_clk),
    .ce(accumulator_ce[0]),
    .we(accumulator_we[0]),
    .addr(accumulator_addr[0]),
    .wdata(accumulator_wdata[0]),
    .rdata(acc_rdata[127:0])
  );

  sram_256x128 u_acc1_ram (
    .clk(core_clk),
    .ce(accumulator_ce[1]),
    .we(accumulator_we[1]),
    .addr(accumulator_addr[1]),
    .wdata(accumulator_wdata[1]),
    .rdata(acc_rdata[255:128])
  );

  sram_256x128 u_acc2_ram (
    .clk(core_clk),
    .ce(accumulator_ce[2]),
    .we(accumulator_we[2]),
    .addr(accumulator_addr[2]),
    .wdata(accumulator_wdata[2]),
    .rdata(acc_rdata[383:256])
  );

  sram_256x128 u_acc3_ram (
    .clk(core_clk),
    .ce(accumulator_ce[3]),
    .we(accumulator_we[3]),
    .addr(accumulator_addr[3]),
    .wdata(accumulator_wdata[3]),
    .rdata(acc_rdata[511:384])
  );

`ifndef SYNTHESIS
  // checks start after the first reset, because the state before it is random in simulation
  bit reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the spine drains lookups and gradients before a clear
  assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen) !(walk_running && lk_valid));
  assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen) 32'(walk_running) + 32'(window_table_active) + 32'(insert_ce != 2'b00) <= 1);
`endif

endmodule
