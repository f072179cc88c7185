module ege_core_ctrl
  import ege_pkg::*;
(
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          test_enable,

  input  logic          clear_req,
  output logic          clear_ack,
  input  logic [63:0]   clear_seed,
  input  logic [3:0]    clear_kick_limit,

  input  logic          snapshot_req,
  output logic          snapshot_ack,
  output logic          snapshot_capture,
  output logic          clocked_rst_n,

  input  logic          window_req,
  output logic          window_ack,
  input  logic [14:0]   window_addr,
  input  logic          window_write,
  input  logic [31:0]   window_wdata,
  output logic [31:0]   window_rdata,

  input  logic          spine_idle,
  input  logic [3:0]    shard_grad_busy,
  input  logic [3:0]    shard_clear_busy,
  output logic          core_hold,
  output logic [63:0]   seed,
  output logic [3:0]    kick_limit,
  output logic          clear_start,

  output logic [3:0]    win_valid,
  output logic          win_write,
  output logic [2:0]    win_macro,
  output logic [7:0]    win_addr,
  output logic [1:0]    win_word,
  output logic [31:0]   win_wdata,
  input  logic [3:0]    win_done,
  input  logic [127:0]  win_rdata
);

  typedef enum logic [1:0] {
    CLEAR_IDLE,
    CLEAR_DRAIN,
    CLEAR_START,
    CLEAR_WALK
  } clear_state_t;

  logic clear_request;
  logic clear_done;
  logic snapshot_request;
  logic window_request;
  logic window_finish;

  // requests from the fabric
  ege_handshake_dst u_clear_dst (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .req_toggle(clear_req),
    .done(clear_done),
    .request(clear_request),
    .ack_toggle(clear_ack)
  );

  ege_handshake_dst u_snapshot_dst (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .req_toggle(snapshot_req),
    .done(snapshot_capture),
    .request(snapshot_request),
    .ack_toggle(snapshot_ack)
  );

  ege_handshake_dst u_window_dst (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .req_toggle(window_req),
    .done(window_finish),
    .request(window_request),
    .ack_toggle(window_ack)
  );

  // core_rst_n falls at any moment and could leave a gate's latch metastable, so the gate enables
  // and the counters take this copy, which changes only at an edge: a snapshot is whole or not taken
  always_ff @(posedge core_clk) begin
    clocked_rst_n <= core_rst_n;
  end

  // snapshot
  assign snapshot_capture = snapshot_request & clocked_rst_n;

  // clear sequence
  clear_state_t clear_state;
  logic         reset_clear;
  logic         drained;
  logic         drained_before;
  logic         load_config;
  logic         config_clk;
  logic [3:0]   walk_seen;
  logic         walk_end;

  assign drained = spine_idle & ~|shard_grad_busy & ~|win_valid;
  assign load_config = (clear_state == CLEAR_DRAIN) & drained & drained_before;
  assign walk_end = (clear_state == CLEAR_WALK) & (&walk_seen) & ~|shard_clear_busy;
  assign clear_done = walk_end & ~reset_clear;

  // the core reset leaves the sequence in the drain with the default
  // configuration, so the walk after a reset is the same as a requested one
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      clear_state <= CLEAR_DRAIN;
      reset_clear <= 1'b1;
      core_hold <= 1'b1;
      clear_start <= 1'b0;
      drained_before <= 1'b0;
      walk_seen <= 4'd0;
    end else begin
      clear_start <= 1'b0;
      case (clear_state)
        CLEAR_IDLE: begin
          if (clear_request) begin
            clear_state <= CLEAR_DRAIN;
            reset_clear <= 1'b0;
            core_hold <= 1'b1;
          end
        end
        CLEAR_DRAIN: begin
          drained_before <= drained & ~load_config;
          if (load_config) begin
            clear_state <= CLEAR_START;
            clear_start <= 1'b1;
          end
        end
        // clear_busy may reach here late, so the hold ends only on a fall after each shard was seen busy
        CLEAR_START: begin
          clear_state <= CLEAR_WALK;
          walk_seen <= 4'd0;
        end
        CLEAR_WALK: begin
          walk_seen <= walk_seen | shard_clear_busy;
          if (walk_end) begin
            clear_state <= CLEAR_IDLE;
            core_hold <= 1'b0;
          end
        end
        default: begin
          clear_state <= CLEAR_IDLE;
        end
      endcase
    end
  end

  clock_gate u_config_gate (
    .clk(core_clk),
    .enable(load_config | ~clocked_rst_n),
    .test_enable(test_enable),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!clocked_rst_n || reset_clear) begin
      seed <= 64'd0;
      kick_limit <= KICK_LIMIT_DEFAULT;
    end else begin
      seed <= clear_seed;
      kick_limit <= clear_kick_limit;
    end
  end

  // window access
  logic        window_accept;
  logic        window_clk;
  logic        rdata_clk;
  logic [31:0] shard_rdata;

  assign window_accept = window_request & ~|win_valid & ~core_hold;
  assign window_finish = |(win_valid & win_done);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      win_valid <= 4'd0;
    end else if (window_accept) begin
      win_valid <= 4'd1 << window_addr[14:13];
    end else if (window_finish) begin
      win_valid <= 4'd0;
    end
  end

  clock_gate u_window_gate (
    .clk(core_clk),
    .enable(window_accept | ~clocked_rst_n),
    .test_enable(test_enable),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (!clocked_rst_n) begin
      win_write <= 1'b0;
      win_macro <= 3'd0;
      win_addr <= 8'd0;
      win_word <= 2'd0;
      win_wdata <= 32'd0;
    end else begin
      win_write <= window_write;
      win_macro <= window_addr[12:10];
      win_addr <= window_addr[9:2];
      win_word <= window_addr[1:0];
      win_wdata <= window_wdata;
    end
  end

  always_comb begin
    shard_rdata = 32'd0;
    for (int s = 0; s < SHARDS; s++) begin
      if (win_valid[s]) begin
        shard_rdata = shard_rdata | win_rdata[32*s +: 32];
      end
    end
  end

  clock_gate u_rdata_gate (
    .clk(core_clk),
    .enable(window_finish & ~win_write),
    .test_enable(test_enable),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    window_rdata <= shard_rdata;
  end

endmodule
