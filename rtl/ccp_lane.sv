// One lane of the linear model: clip(((a x Y) >> k) + b)
module ccp_lane (
  input  logic        stage1_clk,
  input  logic        stage2_clk,
  input  logic [9:0]  luma,
  input  logic [18:0] slope,
  input  logic [4:0]  shift,
  input  logic [21:0] offset,
  output logic [9:0]  chroma
);

  // stage 1: products of the two luma halves
  logic signed [23:0] product_low;
  logic signed [23:0] product_high;

  always_ff @(posedge stage1_clk) begin
    product_low  <= $signed(slope) * $signed({1'b0, luma[4:0]});
    product_high <= $signed(slope) * $signed({1'b0, luma[9:5]});
  end

  // stage 2: sum and shift
  // The shift is at least 8 whenever the slope is not 0, so 21 bits hold the scaled product.
  logic signed [28:0] product;
  logic signed [20:0] scaled;

  assign product = 29'(product_low) + (29'(product_high) <<< 5);

  always_ff @(posedge stage2_clk) begin
    scaled <= 21'(product >>> shift);
  end

  // offset and clip, registered by the array
  logic signed [22:0] sum;

  assign sum = 23'(scaled) + 23'($signed(offset));

  always_comb begin
    if (sum < 0) begin
      chroma = 10'd0;
    end else if (sum > 23'sd1023) begin
      chroma = 10'd1023;
    end else begin
      chroma = sum[9:0];
    end
  end

endmodule
