module ege_fetch_lane
  import ege_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [63:0] seed,

  input  logic        send,
  input  logic [63:0] send_x,
  input  logic        send_parity,
  input  logic [9:0]  send_slot,
  output logic        credit_ready,

  output logic        fetch_valid,
  output logic [74:0] fetch_data,
  input  logic        fetch_credit,
  output logic        busy
);

  localparam int CREDIT_BITS = $clog2(FETCH_CREDITS + 1);

  logic [74:0]            request;
  logic                   north_clk;
  logic                   middle_clk;
  logic                   south_clk;
  logic                   north_valid;
  logic [74:0]            north_data;
  logic                   middle_valid;
  logic [74:0]            middle_data;
  logic                   credit_port;
  logic                   credit_middle;
  logic                   credit_north;
  logic [CREDIT_BITS-1:0] credits;

  // the seed holds still while the store has entries, so x xor seed is the id as received
  assign request[63:0] = send_x ^ seed;
  assign request[73:64] = send_slot;
  assign request[74] = send_parity ^ (^seed) ^ (^send_slot);

  // north, center and south registers along the trunk
  clock_gate u_north_gate (
    .clk(clk),
    .enable(send),
    .test_enable(test_enable),
    .gated_clk(north_clk)
  );

  clock_gate u_middle_gate (
    .clk(clk),
    .enable(north_valid),
    .test_enable(test_enable),
    .gated_clk(middle_clk)
  );

  clock_gate u_south_gate (
    .clk(clk),
    .enable(middle_valid),
    .test_enable(test_enable),
    .gated_clk(south_clk)
  );

  always_ff @(posedge north_clk) begin
    north_data <= request;
  end

  always_ff @(posedge middle_clk) begin
    middle_data <= north_data;
  end

  always_ff @(posedge south_clk) begin
    fetch_data <= middle_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_valid <= 1'b0;
      middle_valid <= 1'b0;
      fetch_valid <= 1'b0;
    end else begin
      north_valid <= send;
      middle_valid <= north_valid;
      fetch_valid <= middle_valid;
    end
  end

  // credit return, south to north
  // the port flop has no reset, so a pulse at the second edge after the release is kept,
  // while the reset of the next stage drops the pulses before it
  always_ff @(posedge clk) begin
    credit_port <= fetch_credit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_middle <= 1'b0;
      credit_north <= 1'b0;
      credits <= CREDIT_BITS'(FETCH_CREDITS);
    end else begin
      credit_middle <= credit_port;
      credit_north <= credit_middle;
      credits <= credits - CREDIT_BITS'(send) + CREDIT_BITS'(credit_north);
    end
  end

  assign credit_ready = credits != '0;
  assign busy = north_valid | middle_valid | fetch_valid;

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
      assert (!send || credit_ready);
      assert (credits <= CREDIT_BITS'(FETCH_CREDITS));
    end
  end
`endif

endmodule
