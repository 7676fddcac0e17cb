// Parameter unit of the linear model
//
// We sort the four neighbor pairs on luma, average the two smallest and the two largest pairs,
// and derive the slope a = dy x RECIP[m], the shift k = n + 8 and the offset
// b = y_min - ((a x x_min) >> k) over nine stages. The unit holds one set of pairs at a time,
// so each stage register loads when the stage before it holds the set. The offset product is
// formed as (dy x x_min) x RECIP[m], which equals a x x_min, so that both products by the
// reciprocal are taken side by side in 3-bit slices and summed in the next stage.
module ccp_param (
  input  logic            clk,
  input  logic            core_reset,
  input  logic            scan_en,
  input  logic            pairs_valid,
  input  logic [3:0][9:0] pair_luma,
  input  logic [3:0][9:0] pair_chroma,
  input  logic            pairs_none,
  output logic            pairs_ready,
  output logic            param_valid,
  output logic [18:0]     param_slope,
  output logic [4:0]      param_shift,
  output logic [21:0]     param_offset,
  input  logic            param_ready
);

  // stage control
  logic       accept;
  logic [8:1] stage_valid;
  logic [9:1] stage_load;
  logic [9:1] stage_clk;

  assign pairs_ready = ~(|stage_valid) & ~param_valid;
  assign accept      = pairs_valid & pairs_ready;
  assign stage_load  = {stage_valid, accept};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage_valid <= '0;
      param_valid <= 1'b0;
    end else begin
      stage_valid <= stage_load[8:1];
      param_valid <= stage_valid[8] | (param_valid & ~param_ready);
    end
  end

  for (genvar s = 1; s <= 9; s++) begin : g_stage_gate
    ccp_clock_gate u_gate (
      .clk        (clk),
      .enable     (stage_load[s] | core_reset),
      .test_enable(scan_en),
      .gated_clk  (stage_clk[s])
    );
  end

  // stage 1: every luma comparison
  logic [3:0][19:0] unsorted;
  logic [3:0][19:0] s1_pairs;
  logic [5:0]       s1_greater;
  logic [5:0]       s1_less;

  // With no pairs we feed four pairs of luma 0 and chroma 512, which give slope 0 and offset 512.
  for (genvar p = 0; p < 4; p++) begin : g_pair
    assign unsorted[p] = pairs_none ? {10'd0, 10'd512} : {pair_luma[p], pair_chroma[p]};
  end

  // comparison c is between pairs PAIR_A[c] and PAIR_B[c]
  localparam int PAIR_A [6] = '{0, 0, 0, 1, 1, 2};
  localparam int PAIR_B [6] = '{1, 2, 3, 2, 3, 3};

  always_ff @(posedge stage_clk[1]) begin
    s1_pairs <= unsorted;
    for (int c = 0; c < 6; c++) begin
      s1_greater[c] <= unsorted[PAIR_A[c]][19:10] > unsorted[PAIR_B[c]][19:10];
      s1_less[c]    <= unsorted[PAIR_A[c]][19:10] < unsorted[PAIR_B[c]][19:10];
    end
  end

  // stage 2: the network (0,2) (1,3) (0,1) (2,3) (1,2) on pair indices
  localparam int STEP_A [5] = '{0, 1, 0, 2, 1};
  localparam int STEP_B [5] = '{2, 3, 1, 3, 2};

  logic [3:0][3:0]  greater;
  logic [3:0][1:0]  order;
  logic [1:0]       held;
  logic [3:0][19:0] sorted;

  always_comb begin
    greater = '0;
    for (int c = 0; c < 6; c++) begin
      greater[PAIR_A[c]][PAIR_B[c]] = s1_greater[c];
      greater[PAIR_B[c]][PAIR_A[c]] = s1_less[c];
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      order[p] = 2'(p);
    end
    for (int step = 0; step < 5; step++) begin
      held = order[STEP_A[step]];
      if (greater[order[STEP_A[step]]][order[STEP_B[step]]]) begin
        order[STEP_A[step]] = order[STEP_B[step]];
        order[STEP_B[step]] = held;
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_sorted
    assign sorted[p] = s1_pairs[order[p]];
  end

  logic [3:0][19:0] s2_sorted;

  always_ff @(posedge stage_clk[2]) begin
    s2_sorted <= sorted;
  end

  // stage 3: averages of the two smallest and the two largest
  logic [10:0] luma_low_sum;
  logic [10:0] luma_high_sum;
  logic [10:0] chroma_low_sum;
  logic [10:0] chroma_high_sum;

  assign luma_low_sum    = s2_sorted[0][19:10] + s2_sorted[1][19:10] + 11'd1;
  assign luma_high_sum   = s2_sorted[2][19:10] + s2_sorted[3][19:10] + 11'd1;
  assign chroma_low_sum  = s2_sorted[0][9:0] + s2_sorted[1][9:0] + 11'd1;
  assign chroma_high_sum = s2_sorted[2][9:0] + s2_sorted[3][9:0] + 11'd1;

  logic [9:0] s3_x_min;
  logic [9:0] s3_x_max;
  logic [9:0] s3_y_min;
  logic [9:0] s3_y_max;

  always_ff @(posedge stage_clk[3]) begin
    s3_x_min <= luma_low_sum[10:1];
    s3_x_max <= luma_high_sum[10:1];
    s3_y_min <= chroma_low_sum[10:1];
    s3_y_max <= chroma_high_sum[10:1];
  end

  // stage 4: differences
  logic [9:0]         s4_diff;
  logic signed [10:0] s4_dy;
  logic [9:0]         s4_x_min;
  logic [9:0]         s4_y_min;
  logic               s4_slope_zero;

  always_ff @(posedge stage_clk[4]) begin
    s4_diff       <= s3_x_max - s3_x_min;
    s4_dy         <= $signed({1'b0, s3_y_max}) - $signed({1'b0, s3_y_min});
    s4_x_min      <= s3_x_min;
    s4_y_min      <= s3_y_min;
    s4_slope_zero <= s3_x_max == s3_x_min;
  end

  // stage 5: exponent and mantissa of diff, dy x x_min in slices of x_min
  logic [3:0]  exponent;
  logic [13:0] mantissa_shifted;

  always_comb begin
    exponent = 4'd0;
    for (int b = 1; b < 10; b++) begin
      if (s4_diff[b]) begin
        exponent = 4'(b);
      end
    end
  end

  assign mantissa_shifted = {s4_diff, 4'b0000} >> exponent;

  logic [4:0]         s5_shift;
  logic [3:0]         s5_mantissa;
  logic               s5_slope_zero;
  logic signed [10:0] s5_dy;
  logic [9:0]         s5_y_min;
  logic signed [14:0] s5_cross_low;
  logic signed [13:0] s5_cross_mid;
  logic signed [13:0] s5_cross_high;

  always_ff @(posedge stage_clk[5]) begin
    s5_shift      <= exponent + 5'd8;
    s5_mantissa   <= mantissa_shifted[3:0];
    s5_slope_zero <= s4_slope_zero;
    s5_dy         <= s4_dy;
    s5_y_min      <= s4_y_min;
    s5_cross_low  <= s4_dy * $signed({1'b0, s4_x_min[3:0]});
    s5_cross_mid  <= s4_dy * $signed({1'b0, s4_x_min[6:4]});
    s5_cross_high <= s4_dy * $signed({1'b0, s4_x_min[9:7]});
  end

  // stage 6: reciprocal table, dy x x_min
  logic [8:0] recip;

  always_comb begin
    case (s5_mantissa)
      4'd0:    recip = 9'd256;
      4'd1:    recip = 9'd241;
      4'd2:    recip = 9'd228;
      4'd3:    recip = 9'd216;
      4'd4:    recip = 9'd205;
      4'd5:    recip = 9'd195;
      4'd6:    recip = 9'd186;
      4'd7:    recip = 9'd178;
      4'd8:    recip = 9'd171;
      4'd9:    recip = 9'd164;
      4'd10:   recip = 9'd158;
      4'd11:   recip = 9'd152;
      4'd12:   recip = 9'd146;
      4'd13:   recip = 9'd141;
      4'd14:   recip = 9'd137;
      default: recip = 9'd132;
    endcase
  end

  logic [8:0]         s6_recip;
  logic signed [10:0] s6_dy;
  logic signed [20:0] s6_cross;
  logic [9:0]         s6_y_min;
  logic [4:0]         s6_shift;

  always_ff @(posedge stage_clk[6]) begin
    s6_recip <= s5_slope_zero ? 9'd0 : recip;
    s6_dy    <= s5_dy;
    s6_cross <= 21'(s5_cross_low) + (21'(s5_cross_mid) <<< 4) + (21'(s5_cross_high) <<< 7);
    s6_y_min <= s5_y_min;
    s6_shift <= s5_shift;
  end

  // stage 7: slope and offset product in slices of the reciprocal, y_min scaled up
  logic signed [13:0] s7_slope_part [3];
  logic signed [23:0] s7_product_part [3];
  logic [26:0]        s7_y_min_scaled;
  logic [4:0]         s7_shift;

  always_ff @(posedge stage_clk[7]) begin
    for (int g = 0; g < 3; g++) begin
      s7_slope_part[g]   <= s6_dy * $signed({1'b0, s6_recip[3 * g +: 3]});
      s7_product_part[g] <= s6_cross * $signed({1'b0, s6_recip[3 * g +: 3]});
    end
    s7_y_min_scaled <= ({17'd0, s6_y_min} << s6_shift) | ((27'd1 << s6_shift) - 27'd1);
    s7_shift        <= s6_shift;
  end

  // stage 8: slope, and y_min less the offset product at the scale of 2^k
  // With ones below y_min, (y_min x 2^k + 2^k - 1 - P) >> k equals y_min - (P >> k).
  logic signed [18:0] s8_slope;
  logic signed [30:0] s8_offset_scaled;
  logic [4:0]         s8_shift;

  always_ff @(posedge stage_clk[8]) begin
    s8_slope         <= 19'(s7_slope_part[0]) + (19'(s7_slope_part[1]) <<< 3) + (19'(s7_slope_part[2]) <<< 6);
    s8_offset_scaled <= $signed({4'd0, s7_y_min_scaled})
                      - (31'(s7_product_part[0]) + (31'(s7_product_part[1]) <<< 3) + (31'(s7_product_part[2]) <<< 6));
    s8_shift         <= s7_shift;
  end

  // stage 9: offset, held until taken
  always_ff @(posedge stage_clk[9]) begin
    param_slope  <= s8_slope;
    param_shift  <= s8_shift;
    param_offset <= 22'(s8_offset_scaled >>> s8_shift);
  end

endmodule
