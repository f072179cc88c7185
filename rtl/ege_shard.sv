module ege_shard (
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

endmodule
