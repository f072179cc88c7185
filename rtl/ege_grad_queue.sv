module ege_grad_queue
  import ege_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,

  input  logic [LANES-1:0]       lane_valid,
  input  logic [LANES-1:0][71:0] lane_beat,
  input  logic                   offered,
  output logic                   room_next,

  output logic                   gr_valid,
  output logic [1:0]             gr_beat,
  output logic [7:0]             gr_slot,
  output logic [63:0]            gr_data,
  input  logic                   gr_credit,
  output logic                   busy
);

  // entry i sits in bank i mod 4, so the beats of one transfer land in distinct banks. Across
  // the wrap this holds only for a depth that is a multiple of four.
  localparam int DEPTH = GRAD_QUEUE_DEPTH;
  localparam int BANKS = LANES;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int CREDIT_BITS = $clog2(GRAD_CREDITS + 1);

  logic [POINTER_BITS-1:0]   write_pointer;
  logic [POINTER_BITS-1:0]   read_pointer;
  logic [POINTER_BITS:0]     level;
  logic [POINTER_BITS:0]     level_next;
  logic [CREDIT_BITS-1:0]    credits;
  logic                      credit_return;

  logic [2:0]                write_count;
  logic [LANES-1:0][2:0]     write_rank;
  logic [BANKS-1:0]          bank_valid;
  logic [BANKS-1:0][73:0]    bank_entry;
  logic [DEPTH-1:0]          write_entry;
  logic [DEPTH-1:0][73:0]    entry;
  logic                      load;
  logic                      link_clk;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer,
                                                       input logic [2:0] step);
    logic [POINTER_BITS:0] sum;
    sum = {1'b0, pointer} + (POINTER_BITS+1)'(step);
    if (sum >= (POINTER_BITS+1)'(DEPTH)) begin
      sum = sum - (POINTER_BITS+1)'(DEPTH);
    end
    return sum[POINTER_BITS-1:0];
  endfunction

  // beats of this shard in lane order; the lane is the beat position
  always_comb begin
    write_count = '0;
    for (int k = 0; k < LANES; k++) begin
      write_rank[k] = write_count;
      write_count = write_count + 3'(lane_valid[k]);
    end
    bank_valid = '0;
    bank_entry = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < LANES; k++) begin
        if (lane_valid[k] && write_pointer[1:0] + write_rank[k][1:0] == 2'(b)) begin
          bank_valid[b] = 1'b1;
          bank_entry[b] = bank_entry[b] | {2'(k), lane_beat[k]};
        end
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      logic [POINTER_BITS:0] offset;
      offset = (POINTER_BITS+1)'(i) - (POINTER_BITS+1)'(write_pointer);
      if (POINTER_BITS'(i) < write_pointer) begin
        offset = offset + (POINTER_BITS+1)'(DEPTH);
      end
      write_entry[i] = bank_valid[i % BANKS] && offset < (POINTER_BITS+1)'(BANKS);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [73:0] value;

    clock_gate u_clock_gate (
      .clk(clk),
      .enable(write_entry[i]),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= bank_entry[i % BANKS];
    end

    assign entry[i] = value;
  end

  // link register, one beat a cycle against the shard credits
  assign load = level != '0 && credits != '0;

  clock_gate u_link_gate (
    .clk(clk),
    .enable(load),
    .test_enable(test_enable),
    .gated_clk(link_clk)
  );

  always_ff @(posedge link_clk) begin
    {gr_beat, gr_slot, gr_data} <= entry[read_pointer];
  end

  assign level_next = level + (POINTER_BITS+1)'(write_count) - (POINTER_BITS+1)'(load);

  // room for the next transfer after the one that may still arrive while this cycle is offered
  assign room_next = (POINTER_BITS+2)'(level_next) + (POINTER_BITS+2)'(offered ? LANES : 0)
                     + (POINTER_BITS+2)'(LANES) <= (POINTER_BITS+2)'(DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      level <= '0;
      gr_valid <= 1'b0;
      credit_return <= 1'b0;
      credits <= CREDIT_BITS'(GRAD_CREDITS);
    end else begin
      write_pointer <= advance(write_pointer, write_count);
      read_pointer <= advance(read_pointer, 3'(load));
      level <= level_next;
      gr_valid <= load;
      credit_return <= gr_credit;
      credits <= credits - CREDIT_BITS'(load) + CREDIT_BITS'(credit_return);
    end
  end

  assign busy = level != '0 || gr_valid || credits != CREDIT_BITS'(GRAD_CREDITS);

  initial begin
    assert (DEPTH % BANKS == 0);
  end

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
      assert (level_next <= (POINTER_BITS+1)'(DEPTH));
      assert (credits <= CREDIT_BITS'(GRAD_CREDITS));
    end
  end
`endif

endmodule
