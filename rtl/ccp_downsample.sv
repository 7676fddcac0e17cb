// Downsampler to chroma resolution
//
// The first luma row of each row pair is held until its second row arrives. Then we add the two
// rows column by column, filter the column sums horizontally with taps 1, 2, 1, or take the 2-tap
// average at the block's left edge, and place the chroma samples into a beat. In each segment
// after the first, the left tap of sample 0 is column 15 of the segment before. A 4-wide block
// uses one half of the word and fills a beat with two chroma rows, four samples each.
module ccp_downsample
  import ccp_pkg::*;
(
  input  logic             clk,
  input  logic             core_reset,
  input  logic             scan_en,
  input  logic             advance,
  input  logic             ds_valid,
  input  logic [15:0][9:0] ds_samples,
  input  lane_tag_t        ds_tag,
  output logic             fu_valid,
  output logic [7:0][9:0]  fu_samples,
  output beat_tag_t        fu_tag
);

  logic take_first_row;
  logic take_second_row;
  logic beat_complete;

  assign take_first_row  = advance & ds_valid & ~ds_tag.row_phase[0];
  assign take_second_row = advance & ds_valid & ds_tag.row_phase[0];

  // first row of the pair
  logic             first_row_clk;
  logic [15:0][9:0] first_row;

  ccp_clock_gate u_first_row_gate (
    .clk        (clk),
    .enable     (take_first_row | core_reset),
    .test_enable(scan_en),
    .gated_clk  (first_row_clk)
  );

  always_ff @(posedge first_row_clk) begin
    first_row <= ds_samples;
  end

  // stage 1: column sums, the upper half moved down for a 4-wide block
  logic [15:0][10:0] column_sum;
  logic [15:0][10:0] column_used;

  for (genvar u = 0; u < 16; u++) begin : g_column
    assign column_sum[u] = first_row[u] + ds_samples[u];
  end

  for (genvar u = 0; u < 8; u++) begin : g_half
    assign column_used[u]     = ds_tag.half ? column_sum[u + 8] : column_sum[u];
    assign column_used[u + 8] = column_sum[u + 8];
  end

  logic              stage1_valid;
  logic              stage1_clk;
  logic [15:0][10:0] stage1_sum;
  logic [10:0]       stage1_left_sum;
  logic              stage1_seg_first;
  logic              stage1_odd_row;
  beat_tag_t         stage1_tag;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage1_valid <= 1'b0;
      fu_valid     <= 1'b0;
    end else if (advance) begin
      stage1_valid <= ds_valid & ds_tag.row_phase[0];
      fu_valid     <= stage1_valid & beat_complete;
    end
  end

  ccp_clock_gate u_stage1_gate (
    .clk        (clk),
    .enable     (take_second_row | core_reset),
    .test_enable(scan_en),
    .gated_clk  (stage1_clk)
  );

  // The previous segment's column 15 moves on as the next segment of the row pair loads.
  always_ff @(posedge stage1_clk) begin
    stage1_sum       <= column_used;
    stage1_left_sum  <= stage1_sum[15];
    stage1_seg_first <= ds_tag.seg_first;
    stage1_odd_row   <= ds_tag.row_phase[1];
    stage1_tag       <= '{info: ds_tag.info, beat: ds_tag.beat, row: ds_tag.row, last: ds_tag.last};
  end

  // horizontal filter
  logic [7:0][9:0] filtered;
  logic [12:0]     edge_sum;
  logic [11:0]     two_tap_sum;

  for (genvar i = 1; i < 8; i++) begin : g_filter
    logic [12:0] tap_sum;

    assign tap_sum     = 13'(stage1_sum[2 * i - 1]) + (13'(stage1_sum[2 * i]) << 1) + 13'(stage1_sum[2 * i + 1]) + 13'd4;
    assign filtered[i] = tap_sum[12:3];
  end

  assign edge_sum    = 13'(stage1_left_sum) + (13'(stage1_sum[0]) << 1) + 13'(stage1_sum[1]) + 13'd4;
  assign two_tap_sum = stage1_sum[0] + 12'd1;
  assign filtered[0] = stage1_seg_first ? two_tap_sum[10:1] : edge_sum[12:3];

  // stage 2: beat, a 4-wide block's first chroma row in slots 0 to 3 and its second in 4 to 7
  logic load_low;
  logic load_high;
  logic low_clk;
  logic high_clk;

  assign beat_complete = ~stage1_tag.info.narrow | stage1_odd_row;
  assign load_low      = advance & stage1_valid & ~stage1_odd_row;
  assign load_high     = advance & stage1_valid & beat_complete;

  ccp_clock_gate u_low_gate (
    .clk        (clk),
    .enable     (load_low | core_reset),
    .test_enable(scan_en),
    .gated_clk  (low_clk)
  );

  ccp_clock_gate u_high_gate (
    .clk        (clk),
    .enable     (load_high | core_reset),
    .test_enable(scan_en),
    .gated_clk  (high_clk)
  );

  logic [3:0][9:0] low_samples;
  logic [3:0][9:0] high_samples;

  always_ff @(posedge low_clk) begin
    low_samples <= filtered[3:0];
  end

  always_ff @(posedge high_clk) begin
    high_samples <= stage1_tag.info.narrow ? filtered[3:0] : filtered[7:4];
    fu_tag       <= stage1_tag;
  end

  assign fu_samples = {high_samples, low_samples};

endmodule
