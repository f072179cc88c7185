module ege_shard_window (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hold,
  input  logic         probe_valid,

  input  logic         win_valid,
  input  logic         win_write,
  input  logic [2:0]   win_macro,
  input  logic [7:0]   win_addr,
  input  logic [1:0]   win_word,
  input  logic [31:0]  win_wdata,
  output logic         win_done,
  output logic [31:0]  win_rdata,

  input  logic [127:0] way0_rdata,
  input  logic [127:0] way1_rdata,
  input  logic [511:0] acc_rdata,
  input  logic [3:0]   acc_pending,

  output logic         table_active,
  output logic [1:0]   table_ce,
  output logic [1:0]   table_we,
  output logic [3:0]   acc_block,
  output logic [3:0]   acc_ce,
  output logic [3:0]   acc_we,
  output logic [7:0]   addr,
  output logic [127:0] wdata,
  output logic         need_idle
);

  typedef enum logic [2:0] {
    IDLE,
    TABLE_READ,
    TABLE_WRITE,
    ACC_DRAIN,
    ACC_READ,
    DONE,
    SETTLE
  } state_t;

  // request flops
  logic        request_valid;
  logic        request_write;
  logic [2:0]  request_macro;
  logic [7:0]  request_addr;
  logic [1:0]  request_word;
  logic [31:0] request_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= win_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= win_write;
    request_macro <= win_macro;
    request_addr <= win_addr;
    request_word <= win_word;
    request_wdata <= win_wdata;
  end

  // selected word, and the same word with the write data in place
  logic         is_table;
  logic         is_acc;
  logic [1:0]   acc_index;
  logic [127:0] read_word;
  logic [127:0] merged_word;

  assign is_table = request_macro[2:1] == 2'b00;
  assign is_acc = request_macro >= 3'd2 && request_macro <= 3'd5;
  assign acc_index = 2'(request_macro - 3'd2);
  assign read_word = is_table ? (request_macro[0] ? way1_rdata : way0_rdata)
                   : is_acc ? acc_rdata[128*acc_index +: 128] : '0;

  // one select per word instead of an indexed write, because Yosys turns the
  // indexed write into a negative part-select that Verilator reads as zero
  for (genvar word = 0; word < 4; word++) begin : g_merge
    assign merged_word[32*word +: 32] = request_word == 2'(word) ? request_wdata : read_word[32*word +: 32];
  end

  // sequence
  state_t state;
  state_t next_state;
  logic   present_read;
  logic   present_write;
  logic   capture;

  always_comb begin
    next_state = state;
    present_read = 1'b0;
    present_write = 1'b0;
    capture = 1'b0;
    case (state)
      IDLE: begin
        if (request_valid && !hold) begin
          if (is_table) begin
            present_read = 1'b1;
            next_state = TABLE_READ;
          end else if (is_acc) begin
            next_state = ACC_DRAIN;
          end else begin
            capture = 1'b1;
            next_state = DONE;
          end
        end
      end
      TABLE_READ: begin
        if (hold) begin
          next_state = IDLE;
        end else if (probe_valid) begin
          present_read = 1'b1;
        end else if (request_write) begin
          present_write = 1'b1;
          next_state = TABLE_WRITE;
        end else begin
          capture = 1'b1;
          next_state = DONE;
        end
      end
      TABLE_WRITE: begin
        if (hold) begin
          next_state = IDLE;
        end else if (probe_valid) begin
          present_read = 1'b1;
          next_state = TABLE_READ;
        end else begin
          next_state = DONE;
        end
      end
      ACC_DRAIN: begin
        if (hold) begin
          next_state = IDLE;
        end else if (!acc_pending[acc_index]) begin
          present_read = 1'b1;
          next_state = ACC_READ;
        end
      end
      ACC_READ: begin
        if (request_write) begin
          present_write = 1'b1;
        end else begin
          capture = 1'b1;
        end
        next_state = DONE;
      end
      DONE: begin
        next_state = SETTLE;
      end
      default: begin
        next_state = IDLE;
      end
    endcase
  end

  // done and read data leave flops; the request input lags by one cycle, so two cycles are skipped after done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      win_done <= 1'b0;
      win_rdata <= '0;
    end else begin
      state <= next_state;
      win_done <= next_state == DONE;
      if (capture) begin
        win_rdata <= read_word[32*request_word +: 32];
      end
    end
  end

  // macro ports
  assign table_active = is_table && (present_read || present_write);
  assign table_ce[0] = table_active && !request_macro[0];
  assign table_ce[1] = table_active && request_macro[0];
  assign table_we[0] = table_ce[0] && present_write;
  assign table_we[1] = table_ce[1] && present_write;

  for (genvar index = 0; index < 4; index++) begin : g_acc
    assign acc_block[index] = is_acc && acc_index == 2'(index) && (state == ACC_DRAIN || state == ACC_READ);
    assign acc_ce[index] = acc_block[index] && (present_read || present_write);
    assign acc_we[index] = acc_block[index] && present_write;
  end

  assign addr = request_addr;
  assign wdata = merged_word;
  assign need_idle = request_valid && is_table && (state == IDLE || state == TABLE_READ || state == TABLE_WRITE);

endmodule
