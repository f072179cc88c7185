module ege_ahb_regs
  import ege_pkg::*;
(
  input  logic                    hclk,
  input  logic                    hresetn,
  input  logic                    test_enable,

  input  logic                    hsel,
  input  logic [11:0]             haddr,
  input  logic [1:0]              htrans,
  input  logic                    hwrite,
  input  logic [2:0]              hsize,
  input  logic [31:0]             hwdata,
  input  logic                    hready,
  output logic [31:0]             hrdata,
  output logic                    hreadyout,
  output logic                    hresp,

  input  logic                    core_rst_n_raw,
  input  logic                    core_hold,
  input  logic                    insert_fail,
  input  logic                    parity_error,

  output logic                    clear_req,
  input  logic                    clear_ack,
  output logic [63:0]             clear_seed,
  output logic [3:0]              clear_kick_limit,

  output logic                    snapshot_req,
  input  logic                    snapshot_ack,
  input  logic [32*COUNTERS-1:0]  snapshot,

  output logic                    window_req,
  input  logic                    window_ack,
  output logic [14:0]             window_addr,
  output logic                    window_write,
  output logic [31:0]             window_wdata,
  input  logic [31:0]             window_rdata
);

  typedef enum logic [2:0] {
    PHASE_OKAY,
    PHASE_ERROR,
    PHASE_ERROR_END,
    PHASE_CTRL,
    PHASE_SNAPSHOT_ISSUE,
    PHASE_SNAPSHOT_WAIT,
    PHASE_WINDOW_ISSUE,
    PHASE_WINDOW_WAIT
  } phase_t;

  // core state seen from the fabric
  logic core_running;
  logic core_reset;
  logic core_hold_seen;
  logic insert_fail_seen;
  logic parity_error_seen;

  sync_2ff u_core_reset_sync (
    .clk(hclk),
    .d(core_rst_n_raw),
    .q(core_running)
  );

  sync_2ff u_core_hold_sync (
    .clk(hclk),
    .d(core_hold),
    .q(core_hold_seen)
  );

  sync_2ff u_insert_fail_sync (
    .clk(hclk),
    .d(insert_fail),
    .q(insert_fail_seen)
  );

  sync_2ff u_parity_error_sync (
    .clk(hclk),
    .d(parity_error),
    .q(parity_error_seen)
  );

  assign core_reset = ~core_running;

  // requests to the core
  logic clear_issue;
  logic clear_pending;
  logic snapshot_issue;
  logic snapshot_pending;
  logic window_issue;
  logic window_pending;

  ege_handshake_src u_clear_src (
    .clk(hclk),
    .realign(core_reset),
    .issue(clear_issue),
    .ack_toggle(clear_ack),
    .req_toggle(clear_req),
    .pending(clear_pending)
  );

  ege_handshake_src u_snapshot_src (
    .clk(hclk),
    .realign(core_reset),
    .issue(snapshot_issue),
    .ack_toggle(snapshot_ack),
    .req_toggle(snapshot_req),
    .pending(snapshot_pending)
  );

  ege_handshake_src u_window_src (
    .clk(hclk),
    .realign(core_reset),
    .issue(window_issue),
    .ack_toggle(window_ack),
    .req_toggle(window_req),
    .pending(window_pending)
  );

  logic clear_busy;
  logic snapshot_busy;
  logic window_busy;

  // CORE_RESET sets CLEAR_BUSY too, because core_hold can reach the fabric one cycle after it
  // through a synchronizer of its own
  assign clear_busy = clear_pending | core_reset | core_hold_seen;
  assign snapshot_busy = snapshot_pending & ~core_reset;
  assign window_busy = window_pending & ~core_reset;

  // address phase decode
  logic       take;
  logic       word_access;
  logic       hit_id;
  logic       hit_ctrl;
  logic       hit_status;
  logic       hit_seed_lo;
  logic       hit_seed_hi;
  logic       hit_kick_limit;
  logic       hit_win_addr;
  logic       hit_win_data;
  logic       hit_counter;
  logic [3:0] counter_index;
  logic       refused;

  assign take = hresetn & hsel & hready & htrans[1];
  assign word_access = (hsize == 3'b010) && (haddr[1:0] == 2'b00);
  assign hit_id = haddr[11:2] == REG_ID[11:2];
  assign hit_ctrl = haddr[11:2] == REG_CTRL[11:2];
  assign hit_status = haddr[11:2] == REG_STATUS[11:2];
  assign hit_seed_lo = haddr[11:2] == REG_SEED_LO[11:2];
  assign hit_seed_hi = haddr[11:2] == REG_SEED_HI[11:2];
  assign hit_kick_limit = haddr[11:2] == REG_KICK_LIMIT[11:2];
  assign hit_win_addr = haddr[11:2] == REG_WIN_ADDR[11:2];
  assign hit_win_data = haddr[11:2] == REG_WIN_DATA[11:2];
  assign counter_index = haddr[5:2];
  assign hit_counter = (haddr[11:6] == REG_COUNTER_BASE[11:6]) && (counter_index < 4'(COUNTERS));

  // a window access is refused at once while the core is in reset
  assign refused = ~word_access
                 | ~(hit_id | hit_ctrl | hit_status | hit_seed_lo | hit_seed_hi
                     | hit_kick_limit | hit_win_addr | hit_win_data | hit_counter)
                 | (hwrite & (hit_id | hit_counter))
                 | (hit_win_data & core_reset);

  // data phase sequence
  phase_t phase;
  phase_t phase_next;
  logic   phase_open;
  logic   accepted;
  logic   ctrl_clear;
  logic   ctrl_snapshot;
  logic   access_write;
  logic   access_counter;
  logic   [3:0] access_index;
  logic   snapshot_done;
  logic   counter_done;
  logic   window_done;

  assign phase_open = (phase == PHASE_OKAY) | (phase == PHASE_ERROR_END);
  assign accepted = phase_open & take & ~refused;
  assign ctrl_clear = hwdata[0];
  assign ctrl_snapshot = hwdata[1];
  assign snapshot_done = (phase == PHASE_SNAPSHOT_WAIT) & ~core_reset & ~snapshot_pending;
  assign counter_done = (phase == PHASE_SNAPSHOT_WAIT) & access_counter & ~snapshot_busy;
  assign window_done = (phase == PHASE_WINDOW_WAIT) & ~core_reset & ~window_pending;

  always_comb begin
    phase_next = phase;
    clear_issue = 1'b0;
    snapshot_issue = 1'b0;
    window_issue = 1'b0;
    case (phase)
      PHASE_OKAY,
      PHASE_ERROR_END: begin
        phase_next = PHASE_OKAY;
        if (take) begin
          if (refused) begin
            phase_next = PHASE_ERROR;
          end else if (hit_ctrl & hwrite) begin
            phase_next = PHASE_CTRL;
          end else if (hit_win_data) begin
            phase_next = PHASE_WINDOW_ISSUE;
          end else if (hit_counter & snapshot_busy) begin
            phase_next = PHASE_SNAPSHOT_WAIT;
          end
        end
      end
      PHASE_ERROR: begin
        phase_next = PHASE_ERROR_END;
      end
      // write data is known only now, so a CTRL write always has one wait state
      PHASE_CTRL: begin
        if ((ctrl_clear | ctrl_snapshot) & core_reset) begin
          phase_next = PHASE_ERROR;
        end else begin
          clear_issue = ctrl_clear & ~clear_busy;
          if (!ctrl_snapshot) begin
            phase_next = PHASE_OKAY;
          end else if (snapshot_pending) begin
            phase_next = PHASE_SNAPSHOT_ISSUE;
          end else begin
            snapshot_issue = 1'b1;
            phase_next = PHASE_SNAPSHOT_WAIT;
          end
        end
      end
      PHASE_SNAPSHOT_ISSUE: begin
        if (core_reset) begin
          phase_next = PHASE_ERROR;
        end else if (!snapshot_pending) begin
          snapshot_issue = 1'b1;
          phase_next = PHASE_SNAPSHOT_WAIT;
        end
      end
      // a core reset ends a counter read's wait with OKAY, because the read does not cross to the core
      PHASE_SNAPSHOT_WAIT: begin
        if (access_counter) begin
          if (!snapshot_busy) begin
            phase_next = PHASE_OKAY;
          end
        end else if (core_reset) begin
          phase_next = PHASE_ERROR;
        end else if (!snapshot_pending) begin
          phase_next = PHASE_OKAY;
        end
      end
      PHASE_WINDOW_ISSUE: begin
        if (core_reset) begin
          phase_next = PHASE_ERROR;
        end else if (!window_pending) begin
          window_issue = 1'b1;
          phase_next = PHASE_WINDOW_WAIT;
        end
      end
      PHASE_WINDOW_WAIT: begin
        if (core_reset) begin
          phase_next = PHASE_ERROR;
        end else if (!window_pending) begin
          phase_next = PHASE_OKAY;
        end
      end
      default: begin
        phase_next = PHASE_OKAY;
      end
    endcase
    if (!hresetn) begin
      clear_issue = 1'b0;
      snapshot_issue = 1'b0;
      window_issue = 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      phase <= PHASE_OKAY;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      phase <= phase_next;
      hreadyout <= (phase_next == PHASE_OKAY) | (phase_next == PHASE_ERROR_END);
      hresp <= (phase_next == PHASE_ERROR) | (phase_next == PHASE_ERROR_END);
    end
  end

  always_ff @(posedge hclk) begin
    if (phase_open & take) begin
      access_write <= hwrite;
      access_counter <= hit_counter;
      access_index <= counter_index;
    end
  end

  // register selects for the data phase
  logic write_seed_lo;
  logic write_seed_hi;
  logic write_kick_limit;
  logic write_win_addr;
  logic read_id;
  logic read_status;
  logic read_seed_lo;
  logic read_seed_hi;
  logic read_kick_limit;
  logic read_win_addr;
  logic read_held;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      write_seed_lo <= 1'b0;
      write_seed_hi <= 1'b0;
      write_kick_limit <= 1'b0;
      write_win_addr <= 1'b0;
      read_id <= 1'b0;
      read_status <= 1'b0;
      read_seed_lo <= 1'b0;
      read_seed_hi <= 1'b0;
      read_kick_limit <= 1'b0;
      read_win_addr <= 1'b0;
      read_held <= 1'b0;
    end else if (phase_open) begin
      write_seed_lo <= accepted & hwrite & hit_seed_lo;
      write_seed_hi <= accepted & hwrite & hit_seed_hi;
      write_kick_limit <= accepted & hwrite & hit_kick_limit;
      write_win_addr <= accepted & hwrite & hit_win_addr;
      read_id <= accepted & ~hwrite & hit_id;
      read_status <= accepted & ~hwrite & hit_status;
      read_seed_lo <= accepted & ~hwrite & hit_seed_lo;
      read_seed_hi <= accepted & ~hwrite & hit_seed_hi;
      read_kick_limit <= accepted & ~hwrite & hit_kick_limit;
      read_win_addr <= accepted & ~hwrite & hit_win_addr;
      read_held <= accepted & ~hwrite & (hit_counter | hit_win_data);
    end else if (phase_next == PHASE_ERROR) begin
      read_held <= 1'b0;
    end
  end

  // configuration registers
  logic [31:0] seed_lo;
  logic [31:0] seed_hi;
  logic [3:0]  kick_limit;
  logic [14:0] win_addr;
  logic        seed_lo_clk;
  logic        seed_hi_clk;
  logic        win_addr_clk;

  clock_gate u_seed_lo_gate (
    .clk(hclk),
    .enable(write_seed_lo | ~hresetn),
    .test_enable(test_enable),
    .gated_clk(seed_lo_clk)
  );

  always_ff @(posedge seed_lo_clk) begin
    if (!hresetn) begin
      seed_lo <= 32'd0;
    end else begin
      seed_lo <= hwdata;
    end
  end

  clock_gate u_seed_hi_gate (
    .clk(hclk),
    .enable(write_seed_hi | ~hresetn),
    .test_enable(test_enable),
    .gated_clk(seed_hi_clk)
  );

  always_ff @(posedge seed_hi_clk) begin
    if (!hresetn) begin
      seed_hi <= 32'd0;
    end else begin
      seed_hi <= hwdata;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      kick_limit <= KICK_LIMIT_DEFAULT;
    end else if (write_kick_limit) begin
      kick_limit <= hwdata[3:0];
    end
  end

  clock_gate u_win_addr_gate (
    .clk(hclk),
    .enable(write_win_addr | ~hresetn),
    .test_enable(test_enable),
    .gated_clk(win_addr_clk)
  );

  always_ff @(posedge win_addr_clk) begin
    if (!hresetn) begin
      win_addr <= 15'd0;
    end else begin
      win_addr <= hwdata[14:0];
    end
  end

  // transfer registers, kept through the fabric reset until the acknowledgement
  logic clear_xfer_clk;
  logic window_xfer_clk;

  clock_gate u_clear_xfer_gate (
    .clk(hclk),
    .enable(clear_issue),
    .test_enable(test_enable),
    .gated_clk(clear_xfer_clk)
  );

  always_ff @(posedge clear_xfer_clk) begin
    clear_seed <= {seed_hi, seed_lo};
    clear_kick_limit <= kick_limit;
  end

  clock_gate u_window_xfer_gate (
    .clk(hclk),
    .enable(window_issue),
    .test_enable(test_enable),
    .gated_clk(window_xfer_clk)
  );

  always_ff @(posedge window_xfer_clk) begin
    window_addr <= win_addr;
    window_write <= access_write;
    window_wdata <= hwdata;
  end

  // read data from the core side
  logic        counters_valid;
  logic        counter_capture;
  logic        held_capture;
  logic [3:0]  held_index;
  logic [31:0] counter_word;
  logic [31:0] held_data;
  logic        held_clk;

  assign counter_capture = accepted & ~hwrite & hit_counter & ~snapshot_busy;
  assign held_capture = counter_capture | counter_done | (window_done & ~access_write);
  assign held_index = phase_open ? counter_index : access_index;

  always_comb begin
    counter_word = 32'd0;
    for (int n = 0; n < COUNTERS; n++) begin
      if (held_index == 4'(n)) begin
        counter_word = snapshot[32*n +: 32];
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      counters_valid <= 1'b0;
    end else if (snapshot_done) begin
      counters_valid <= 1'b1;
    end
  end

  clock_gate u_held_gate (
    .clk(hclk),
    .enable(held_capture),
    .test_enable(test_enable),
    .gated_clk(held_clk)
  );

  // the counter registers read 0 after a fabric reset until a snapshot completes
  always_ff @(posedge held_clk) begin
    if (window_done) begin
      held_data <= window_rdata;
    end else if (~counters_valid & ~snapshot_done) begin
      held_data <= 32'd0;
    end else begin
      held_data <= counter_word;
    end
  end

  // read data
  logic [31:0] status;

  assign status = {22'd0, parity_error_seen, insert_fail_seen, 4'd0,
                   window_busy, core_reset, snapshot_busy, clear_busy};

  assign hrdata = ({32{read_id}} & ENGINE_ID)
                | ({32{read_status}} & status)
                | ({32{read_seed_lo}} & seed_lo)
                | ({32{read_seed_hi}} & seed_hi)
                | ({32{read_kick_limit}} & {28'd0, kick_limit})
                | ({32{read_win_addr}} & {17'd0, win_addr})
                | ({32{read_held}} & held_data);

endmodule
