`timescale 1ns/10ps
module reset_tb;

  localparam int RESET_CYCLES = 20;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  string dump_file;
  int cycles;
  int dump;

  always #0.5 core_clk = ~core_clk;

`ifdef EGE_TOP
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  wire [3:0] id_ready;
  wire [3:0] res_valid;
  wire grad_ready;
  wire [3:0] fetch_valid;
  wire hreadyout;
  wire hresp;

  // fabric clock at 500 MHz, out of phase with the core clock
  initial begin
    #0.37;
    forever #1 hclk = ~hclk;
  end

  // hresetn is released after four hclk cycles, between edges
  initial begin
    repeat (4) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
  end

  ege_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .id_valid(4'b0),
    .id_data(256'b0),
    .id_ready(id_ready),
    .res_valid(res_valid),
    .res_data(),
    .grad_valid(4'b0),
    .grad_data(300'b0),
    .grad_ready(grad_ready),
    .fetch_valid(fetch_valid),
    .fetch_data(),
    .fetch_credit(4'b0),
    .bus_in(576'b0),
    .bus_out(),
    .hsel(1'b0),
    .haddr(12'b0),
    .htrans(2'b0),
    .hwrite(1'b0),
    .hsize(3'b010),
    .hwdata(32'b0),
    .hready(1'b1),
    .hrdata(),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(21'b0),
    .scan_out()
  );

  task automatic sample();
    $fdisplay(dump, "id_ready=%b res_valid=%b grad_ready=%b fetch_valid=%b hreadyout=%b hresp=%b",
              id_ready, res_valid, grad_ready, fetch_valid, hreadyout, hresp);
  endtask
`else
  wire rs_valid;
  wire idle_req;
  wire clear_busy;
  wire gr_credit;
  wire grad_busy;
  wire win_done;
  wire ev_kick;
  wire ev_stash;
  wire ev_insert_fail;

  ege_shard dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(4'b0),
    .scan_out(),
    .lk_valid(1'b0),
    .lk_hash(62'b0),
    .rs_valid(rs_valid),
    .rs_slot(),
    .rs_new(),
    .rs_overflow(),
    .idle_req(idle_req),
    .clear_start(1'b0),
    .kick_limit(4'b0),
    .clear_busy(clear_busy),
    .gr_valid(1'b0),
    .gr_beat(2'b0),
    .gr_slot(8'b0),
    .gr_data(64'b0),
    .gr_credit(gr_credit),
    .grad_busy(grad_busy),
    .win_valid(1'b0),
    .win_write(1'b0),
    .win_macro(3'b0),
    .win_addr(8'b0),
    .win_word(2'b0),
    .win_wdata(32'b0),
    .win_done(win_done),
    .win_rdata(),
    .ev_kick(ev_kick),
    .ev_stash(ev_stash),
    .ev_insert_fail(ev_insert_fail)
  );

  task automatic sample();
    $fdisplay(dump, "rs_valid=%b idle_req=%b clear_busy=%b gr_credit=%b grad_busy=%b win_done=%b ev_kick=%b ev_stash=%b ev_insert_fail=%b",
              rs_valid, idle_req, clear_busy, gr_credit, grad_busy, win_done, ev_kick, ev_stash, ev_insert_fail);
  endtask
`endif

  // the core reset is released between edges, and the outputs are sampled at every falling edge after it
  initial begin
    if (!$value$plusargs("dump=%s", dump_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("reset_tb: needs +dump=FILE +cycles=N");
      $fatal(1);
    end
    dump = $fopen(dump_file, "w");
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.25 core_rst_n = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      sample();
    end
    $fclose(dump);
    $finish;
  end

endmodule
