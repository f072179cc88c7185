`timescale 1ns/10ps
module scan_shift_tb;

  localparam int CHAINS = `CHAINS;
  localparam int WORD = `WORD;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [WORD-1:0] word [CHAINS];
  logic [WORD-1:0] window [CHAINS];
  int length [CHAINS];
  bit inverting [CHAINS];
  string result_file;
  int cycles;
  int seed;
  int cycle;
  int found;
  int result;

  // shift at 100 MHz, both clocks in phase
  always #5 clock = ~clock;

`ifdef EGE_TOP
  ege_top dut (
    .core_clk(clock),
    .core_rst_n(1'b1),
    .hclk(clock),
    .hresetn(1'b1),
    .id_valid(4'b0),
    .id_data(256'b0),
    .id_ready(),
    .res_valid(),
    .res_data(),
    .grad_valid(4'b0),
    .grad_data(300'b0),
    .grad_ready(),
    .fetch_valid(),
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
    .hreadyout(),
    .hresp(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  ege_shard dut (
    .core_clk(clock),
    .core_rst_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .lk_valid(1'b0),
    .lk_hash(62'b0),
    .rs_valid(),
    .rs_slot(),
    .rs_new(),
    .rs_overflow(),
    .idle_req(),
    .clear_start(1'b0),
    .kick_limit(4'b0),
    .clear_busy(),
    .gr_valid(1'b0),
    .gr_beat(2'b0),
    .gr_slot(8'b0),
    .gr_data(64'b0),
    .gr_credit(),
    .grad_busy(),
    .win_valid(1'b0),
    .win_write(1'b0),
    .win_macro(3'b0),
    .win_addr(8'b0),
    .win_word(2'b0),
    .win_wdata(32'b0),
    .win_done(),
    .win_rdata(),
    .ev_kick(),
    .ev_stash(),
    .ev_insert_fail()
  );
`endif

  // each chain gets its own random word, then zeros. the input changes after the falling edge and
  // scan_out is read 1 ns later, so that a chain of n flops gives the word back n cycles late
  initial begin
    if (!$value$plusargs("result=%s", result_file) || !$value$plusargs("cycles=%d", cycles)
        || !$value$plusargs("seed=%d", seed)) begin
      $display("scan_shift_tb: needs +result=FILE +cycles=N +seed=N");
      $fatal(1);
    end
    for (int i = 0; i < CHAINS; i++) begin
      for (int b = 0; b < WORD; b++)
        word[i][b] = $random(seed);
      window[i] = 'x;
      length[i] = -1;
    end

    found = 0;
    for (cycle = 0; cycle < cycles && found < CHAINS; cycle++) begin
      @(negedge clock);
      for (int i = 0; i < CHAINS; i++)
        scan_in[i] = cycle < WORD ? word[i][cycle] : 1'b0;
      #1;
      for (int i = 0; i < CHAINS; i++) begin
        window[i] = {scan_out[i], window[i][WORD-1:1]};
        if (length[i] < 0 && (window[i] === word[i] || window[i] === ~word[i])) begin
          length[i] = cycle - (WORD - 1);
          inverting[i] = window[i] !== word[i];
          found++;
        end
      end
    end

    result = $fopen(result_file, "w");
    for (int i = 0; i < CHAINS; i++)
      $fdisplay(result, "chain %0d length %0d inverting %0d", i, length[i], inverting[i]);
    $fdisplay(result, "cycles %0d", cycle);
    $fclose(result);
    $finish;
  end

endmodule
