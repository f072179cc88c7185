module ege_handshake_dst (
  input  logic clk,
  input  logic rst_n,
  input  logic req_toggle,
  input  logic done,
  output logic request,
  output logic ack_toggle
);

  logic req_sync;

  sync_2ff u_req_sync (
    .clk(clk),
    .d(req_toggle),
    .q(req_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_toggle <= 1'b0;
    end else if (done) begin
      ack_toggle <= req_sync;
    end
  end

  assign request = req_sync ^ ack_toggle;

endmodule
