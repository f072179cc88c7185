module ege_shard_acc
  import ege_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         hold,

  input  logic         head_valid,
  input  logic [1:0]   head_beat,
  input  logic [7:0]   head_slot,
  input  logic [63:0]  head_data,
  output logic         pop,

  input  logic [3:0]   macro_block,
  output logic [3:0]   macro_pending,
  output logic         busy,

  output logic [3:0]   acc_ce,
  output logic [3:0]   acc_we,
  output logic [31:0]  acc_addr,
  output logic [127:0] acc_wdata,
  input  logic [511:0] acc_rdata
);

  // a beat takes PASSES cycles through the lanes and is written WRITE_DELAY cycles after its read
  localparam int PASSES = 4 / ACC_LANES;
  localparam int WRITE_DELAY = 4 + PASSES;
  localparam int LANE_BITS = 32 * ACC_LANES;

  // issue history, entry d is the beat issued d cycles ago
  logic [WRITE_DELAY:1]      hist_valid;
  logic [WRITE_DELAY:1][1:0] hist_beat;
  logic [WRITE_DELAY:1][7:0] hist_slot;

  // hazards of the head beat
  logic same_word_busy;
  logic port_busy;
  logic pass_busy;
  logic forward;
  logic issue;

  always_comb begin
    same_word_busy = 1'b0;
    for (int distance = 1; distance <= WRITE_DELAY - 2; distance++) begin
      if (hist_valid[distance] && hist_beat[distance] == head_beat && hist_slot[distance] == head_slot) begin
        same_word_busy = 1'b1;
      end
    end
    pass_busy = 1'b0;
    for (int distance = 1; distance < PASSES; distance++) begin
      pass_busy = pass_busy || hist_valid[distance];
    end
  end

  // the same word one cycle short of its write takes the sum that is being written
  assign forward = hist_valid[WRITE_DELAY-1] && hist_beat[WRITE_DELAY-1] == head_beat
                && hist_slot[WRITE_DELAY-1] == head_slot;
  assign port_busy = hist_valid[WRITE_DELAY] && hist_beat[WRITE_DELAY] == head_beat;
  assign issue = head_valid && !hold && !pass_busy && !same_word_busy && !port_busy && !macro_block[head_beat];
  assign pop = issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hist_valid <= '0;
    end else begin
      hist_valid <= {hist_valid[WRITE_DELAY-1:1], issue};
    end
  end

  always_ff @(posedge clk) begin
    hist_beat <= {hist_beat[WRITE_DELAY-1:1], head_beat};
    hist_slot <= {hist_slot[WRITE_DELAY-1:1], head_slot};
  end

  always_comb begin
    macro_pending = '0;
    for (int distance = 1; distance <= WRITE_DELAY; distance++) begin
      if (hist_valid[distance]) begin
        macro_pending[hist_beat[distance]] = 1'b1;
      end
    end
  end

  assign busy = hist_valid != '0;

  // macro ports: read at issue, write from the sum register
  logic         write_now;
  logic [127:0] sum_q;

  assign write_now = hist_valid[WRITE_DELAY];

  for (genvar macro = 0; macro < 4; macro++) begin : g_port
    logic read_here;
    logic write_here;

    assign read_here = issue && head_beat == 2'(macro);
    assign write_here = write_now && hist_beat[WRITE_DELAY] == 2'(macro);
    assign acc_ce[macro] = read_here || write_here;
    assign acc_we[macro] = write_here;
    assign acc_addr[8*macro +: 8] = write_here ? hist_slot[WRITE_DELAY] : head_slot;
  end

  assign acc_wdata = sum_q;

  // issue stage
  logic        issue_clk;
  logic        p0_forward;
  logic [63:0] p0_data;

  clock_gate u_issue_gate (
    .clk(clk),
    .enable(issue),
    .test_enable(test_enable),
    .gated_clk(issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    p0_forward <= forward;
    p0_data <= head_data;
  end

  // operand stage, on the macro read data or the forwarded sum
  logic         operand_clk;
  logic [127:0] p1_acc;
  logic [63:0]  p1_data;

  clock_gate u_operand_gate (
    .clk(clk),
    .enable(hist_valid[1]),
    .test_enable(test_enable),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    p1_acc <= p0_forward ? sum_q : acc_rdata[128*hist_beat[1] +: 128];
    p1_data <= p0_data;
  end

  // lanes
  logic [$clog2(PASSES+1)-1:0] pass;
  logic                        align_enable;
  logic                        add_enable;
  logic                        align_clk;
  logic                        add_clk;
  logic [LANE_BITS-1:0]        lane_sum;

  always_comb begin
    pass = '0;
    align_enable = 1'b0;
    add_enable = 1'b0;
    for (int index = 0; index < PASSES; index++) begin
      if (hist_valid[2+index]) begin
        pass = index[$clog2(PASSES+1)-1:0];
      end
      align_enable = align_enable || hist_valid[2+index];
      add_enable = add_enable || hist_valid[3+index];
    end
  end

  clock_gate u_align_gate (
    .clk(clk),
    .enable(align_enable),
    .test_enable(test_enable),
    .gated_clk(align_clk)
  );

  clock_gate u_add_gate (
    .clk(clk),
    .enable(add_enable),
    .test_enable(test_enable),
    .gated_clk(add_clk)
  );

  for (genvar lane = 0; lane < ACC_LANES; lane++) begin : g_lane
    logic [31:0] augend;
    logic [15:0] addend;

    assign augend = p1_acc[32*(ACC_LANES*pass + lane) +: 32];
    assign addend = p1_data[16*(ACC_LANES*pass + lane) +: 16];

    ege_shard_fp32_add u_add (
      .align_clk(align_clk),
      .add_clk(add_clk),
      .augend(augend),
      .addend(addend),
      .sum(lane_sum[32*lane +: 32])
    );
  end

  // sum register, one group of lanes per pass
  for (genvar group = 0; group < PASSES; group++) begin : g_sum
    logic                 sum_clk;
    logic [LANE_BITS-1:0] group_q;

    clock_gate u_sum_gate (
      .clk(clk),
      .enable(hist_valid[4+group]),
      .test_enable(test_enable),
      .gated_clk(sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      group_q <= lane_sum;
    end

    assign sum_q[LANE_BITS*group +: LANE_BITS] = group_q;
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

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (acc_we & (acc_we - 4'd1)) == 4'd0);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (acc_ce & acc_we) == acc_we);
`endif

endmodule
