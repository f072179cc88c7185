`timescale 1ns/10ps
module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] mem [0:255];
  integer index;

  // the platform's model ORs a write into the old word, so this one stands in for it.
  // an unknown enable or address spoils the whole array, and a read without ce gives X,
  // so that the gate simulation never relies on a value the macro does not promise.
  // the output changes 10 ps after the clock, like the flops of the cell models
  always @(posedge clk) begin
    if (ce_in !== 1'b0 && (^we_in === 1'bx || ^addr_in === 1'bx || ce_in !== 1'b1)) begin
      for (index = 0; index < 256; index = index + 1)
        mem[index] <= 128'bx;
      rd_out <= #0.01 128'bx;
    end else if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= #0.01 mem[addr_in];
    end else begin
      rd_out <= #0.01 128'bx;
    end
  end

endmodule
