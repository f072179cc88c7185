module ege_shard_fp32_add (
  input  logic        align_clk,
  input  logic        add_clk,
  input  logic [31:0] augend,
  input  logic [15:0] addend,
  output logic [31:0] sum
);

  localparam logic [31:0] QUIET_NAN = 32'h7fc0_0000;

  // unpack, subnormals read as zero
  logic [31:0] widened;
  logic        augend_zero;
  logic        addend_zero;
  logic        augend_top;
  logic        addend_top;
  logic        augend_nan;
  logic        addend_nan;
  logic        augend_inf;
  logic        addend_inf;
  logic [30:0] augend_magnitude;
  logic [30:0] addend_magnitude;

  assign widened = {addend, 16'h0000};
  assign augend_zero = augend[30:23] == 8'd0;
  assign addend_zero = widened[30:23] == 8'd0;
  assign augend_top = augend[30:23] == 8'hff;
  assign addend_top = widened[30:23] == 8'hff;
  assign augend_nan = augend_top && augend[22:0] != 23'd0;
  assign addend_nan = addend_top && widened[22:16] != 7'd0;
  assign augend_inf = augend_top && augend[22:0] == 23'd0;
  assign addend_inf = addend_top && widened[22:16] == 7'd0;
  assign augend_magnitude = augend_zero ? 31'd0 : augend[30:0];
  assign addend_magnitude = addend_zero ? 31'd0 : widened[30:0];

  // order by magnitude
  logic        swap;
  logic [30:0] big_magnitude;
  logic [30:0] small_magnitude;
  logic [7:0]  augend_gap;
  logic [7:0]  addend_gap;
  logic [7:0]  gap;
  logic [23:0] small_mantissa;

  assign swap = addend_magnitude > augend_magnitude;
  assign big_magnitude = swap ? addend_magnitude : augend_magnitude;
  assign small_magnitude = swap ? augend_magnitude : addend_magnitude;
  assign augend_gap = augend_magnitude[30:23] - addend_magnitude[30:23];
  assign addend_gap = addend_magnitude[30:23] - augend_magnitude[30:23];
  assign gap = swap ? addend_gap : augend_gap;
  assign small_mantissa = {small_magnitude[30:23] != 8'd0, small_magnitude[22:0]};

  // align the smaller operand, keep guard, round and sticky
  logic [26:0] small_field;
  logic [26:0] shifted;
  logic [26:0] lost_mask;
  logic        sticky;
  logic [26:0] aligned;

  assign small_field = {small_mantissa, 3'b000};
  assign shifted = small_field >> gap;
  assign lost_mask = ~(27'h7ff_ffff << gap);
  assign sticky = gap > 8'd26 ? small_mantissa != 24'd0 : (small_field & lost_mask) != 27'd0;
  assign aligned = gap > 8'd26 ? {26'd0, sticky} : {shifted[26:1], shifted[0] | sticky};

  // align stage
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_inf_sign;
  logic        s1_sign;
  logic        s1_subtract;
  logic [7:0]  s1_exponent;
  logic [23:0] s1_mantissa;
  logic [26:0] s1_aligned;

  always_ff @(posedge align_clk) begin
    s1_nan <= augend_nan || addend_nan || (augend_inf && addend_inf && augend[31] != widened[31]);
    s1_inf <= augend_inf || addend_inf;
    s1_inf_sign <= augend_inf ? augend[31] : widened[31];
    s1_sign <= swap ? widened[31] : augend[31];
    s1_subtract <= augend[31] != widened[31];
    s1_exponent <= big_magnitude[30:23];
    s1_mantissa <= {big_magnitude[30:23] != 8'd0, big_magnitude[22:0]};
    s1_aligned <= aligned;
  end

  // add, then count leading zeros
  logic [27:0] big_field;
  logic [27:0] total;
  logic [4:0]  leading_zeros;

  assign big_field = {1'b0, s1_mantissa, 3'b000};
  assign total = s1_subtract ? big_field - {1'b0, s1_aligned} : big_field + {1'b0, s1_aligned};

  always_comb begin
    leading_zeros = 5'd27;
    for (int bit_index = 0; bit_index < 27; bit_index++) begin
      if (total[bit_index]) begin
        leading_zeros = 5'(26 - bit_index);
      end
    end
  end

  // add stage
  logic        s2_nan;
  logic        s2_inf;
  logic        s2_inf_sign;
  logic        s2_sign;
  logic        s2_subtract;
  logic [7:0]  s2_exponent;
  logic [27:0] s2_total;
  logic [4:0]  s2_leading_zeros;

  always_ff @(posedge add_clk) begin
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_inf_sign <= s1_inf_sign;
    s2_sign <= s1_sign;
    s2_subtract <= s1_subtract;
    s2_exponent <= s1_exponent;
    s2_total <= total;
    s2_leading_zeros <= leading_zeros;
  end

  // normalize
  logic [26:0]       normalized;
  logic signed [9:0] exponent;

  always_comb begin
    if (s2_total[27]) begin
      normalized = {s2_total[27:2], s2_total[1] | s2_total[0]};
      exponent = 10'sd1 + signed'({2'b00, s2_exponent});
    end else begin
      normalized = s2_total[26:0] << s2_leading_zeros;
      exponent = signed'({2'b00, s2_exponent}) - signed'({5'd0, s2_leading_zeros});
    end
  end

  // round to nearest even
  logic              round_up;
  logic [24:0]       rounded;
  logic signed [9:0] final_exponent;

  assign round_up = normalized[2] && (normalized[1] || normalized[0] || normalized[3]);
  assign rounded = {1'b0, normalized[26:3]} + 25'(round_up);
  assign final_exponent = exponent + signed'({9'd0, rounded[24]});

  // specials, overflow and flush to zero
  always_comb begin
    if (s2_nan) begin
      sum = QUIET_NAN;
    end else if (s2_inf) begin
      sum = {s2_inf_sign, 8'hff, 23'd0};
    end else if (s2_total == 28'd0) begin
      sum = {s2_sign && !s2_subtract, 31'd0};
    end else if (final_exponent >= 10'sd255) begin
      sum = {s2_sign, 8'hff, 23'd0};
    end else if (final_exponent <= 10'sd0) begin
      sum = {s2_sign, 31'd0};
    end else begin
      sum = {s2_sign, final_exponent[7:0], rounded[22:0]};
    end
  end

endmodule
