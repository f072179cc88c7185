module ege_shard_lookup
  import ege_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,

  input  logic         lk_valid,
  input  logic [61:0]  lk_hash,
  input  logic [127:0] way0_rdata,
  input  logic [127:0] way1_rdata,
  input  logic         pending_hit,
  input  logic [7:0]   pending_slot,

  output logic         probe_valid,
  output logic [61:0]  probe_key,
  output logic [7:0]   probe_slot,

  output logic         rs_valid,
  output logic [7:0]   rs_slot,
  output logic         rs_new,
  output logic         rs_overflow
);

  // tag flops, loaded every cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_valid <= 1'b0;
    end else begin
      probe_valid <= lk_valid;
    end
  end

  always_ff @(posedge clk) begin
    probe_key <= lk_hash;
  end

  // tag compare on the macro read
  logic [53:0] way0_tag;
  logic [53:0] way1_tag;
  logic [3:0]  entry_hit;
  logic        hit;
  logic [7:0]  hit_slot;

  assign way0_tag = probe_key[61:8];
  assign way1_tag = {probe_key[61:16], probe_key[7:0]};

  assign entry_hit[0] = way0_rdata[62] && way0_rdata[53:0] == way0_tag;
  assign entry_hit[1] = way0_rdata[126] && way0_rdata[117:64] == way0_tag;
  assign entry_hit[2] = way1_rdata[62] && way1_rdata[53:0] == way1_tag;
  assign entry_hit[3] = way1_rdata[126] && way1_rdata[117:64] == way1_tag;

  assign hit = probe_valid && (entry_hit != 4'd0 || pending_hit);
  assign hit_slot = ({8{entry_hit[0]}} & way0_rdata[61:54])
                  | ({8{entry_hit[1]}} & way0_rdata[125:118])
                  | ({8{entry_hit[2]}} & way1_rdata[61:54])
                  | ({8{entry_hit[3]}} & way1_rdata[125:118])
                  | ({8{pending_hit}} & pending_slot);

  // slot counter, 256 means every slot is given out
  logic [8:0] allocated;
  logic       allocate;
  logic       overflow;

  assign allocate = probe_valid && !hit && !allocated[8];
  assign overflow = probe_valid && !hit && allocated[8];
  assign probe_slot = allocated[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      allocated <= '0;
    end else if (allocate) begin
      allocated <= allocated + 1'b1;
    end
  end

  // result flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rs_valid <= 1'b0;
      rs_new <= 1'b0;
      rs_overflow <= 1'b0;
      rs_slot <= '0;
    end else begin
      rs_valid <= probe_valid;
      rs_new <= allocate;
      rs_overflow <= overflow;
      rs_slot <= hit ? hit_slot : allocated[7:0];
    end
  end

endmodule
