module ege_handshake_src (
  input  logic clk,
  input  logic realign,
  input  logic issue,
  input  logic ack_toggle,
  output logic req_toggle,
  output logic pending
);

  logic ack_sync;
  logic ack_seen;

  sync_2ff u_ack_sync (
    .clk(clk),
    .d(ack_toggle),
    .q(ack_sync)
  );

  // one stage more than the core reset indication, so that the acknowledge
  // forced to 0 by a core reset is never seen first and taken for an answer
  always_ff @(posedge clk) begin
    ack_seen <= ack_sync;
  end

  // the request toggle ignores the fabric reset, so a request made before it completes
  always_ff @(posedge clk) begin
    if (realign) begin
      req_toggle <= 1'b0;
    end else if (issue) begin
      req_toggle <= ~req_toggle;
    end
  end

  assign pending = req_toggle ^ ack_seen;

endmodule
