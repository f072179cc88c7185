module ege_shard_grad_fifo
  import ege_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        push,
  input  logic [73:0] push_data,
  input  logic        pop,
  output logic        head_valid,
  output logic [73:0] head_data
);

  localparam int INDEX_BITS = $clog2(GRAD_CREDITS);

  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS:0]   count;
  logic [73:0]           entry [GRAD_CREDITS];

  // entries, written straight from the link
  for (genvar index = 0; index < GRAD_CREDITS; index++) begin : g_entry
    logic        entry_clk;
    logic [73:0] entry_q;

    clock_gate u_gate (
      .clk(clk),
      .enable(push && write_index == INDEX_BITS'(index)),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_data;
    end

    assign entry[index] = entry_q;
  end

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index + 1'b1;
      end
      count <= count + (INDEX_BITS+1)'(push) - (INDEX_BITS+1)'(pop);
    end
  end

  assign head_valid = count != '0;
  assign head_data = entry[read_index];

`ifndef SYNTHESIS
  // checks start after the first reset, because the state before it is random in simulation
  bit reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the spine never holds more beats than credits
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !push || pop || count < (INDEX_BITS+1)'(GRAD_CREDITS));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !pop || head_valid);
`endif

endmodule
