// Linear-model array
//
// LANES lanes apply the slope, shift and offset of a pass to 16-sample luma words, LANES samples
// a cycle, over three stages on the advance enable. The parameters of the next pass wait in a
// pending register. Its slope moves into the multipliers' register once the last word of the
// previous pass has gone, and its shift and offset move into the broadcast register with its
// first word, so that consecutive passes need no gap.
module ccp_lane_array
  import ccp_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic             clk,
  input  logic             core_reset,
  input  logic             scan_en,
  input  logic             advance,
  input  logic             param_valid,
  input  logic [18:0]      param_slope,
  input  logic [4:0]       param_shift,
  input  logic [21:0]      param_offset,
  output logic             param_ready,
  input  logic             lane_valid,
  input  logic [159:0]     lane_word,
  input  lane_tag_t        lane_tag,
  output logic             lane_ready,
  output logic             ds_valid,
  output logic [15:0][9:0] ds_samples,
  output lane_tag_t        ds_tag
);

  localparam int CHUNKS     = 16 / LANES;
  localparam int CHUNK_BITS = (CHUNKS > 1) ? $clog2(CHUNKS) : 1;

  logic                    pending_valid;
  logic                    first_chunk;
  logic                    last_chunk;
  logic                    take;
  logic                    take_start;
  logic [LANES-1:0][9:0]   chunk_luma;
  logic                    stage1_valid;
  logic                    stage2_valid;
  logic                    stage2_last;
  logic                    load_stage2;
  logic                    load_output;
  logic [CHUNKS-1:0]       slice_load;
  logic                    stage1_clk;
  logic                    stage2_clk;

  // word acceptance, the first word of a pass only with its parameters at hand
  assign take       = advance & lane_valid & (~first_chunk | ~lane_tag.pass_start | pending_valid);
  assign take_start = take & first_chunk & lane_tag.pass_start;
  assign lane_ready = advance & last_chunk & (~first_chunk | ~lane_tag.pass_start | pending_valid);

  assign load_stage2 = advance & stage1_valid;
  assign load_output = advance & stage2_valid;

  // With fewer than 16 lanes a word stays at the head of the lane queue for one cycle per chunk.
  if (CHUNKS > 1) begin : g_chunks
    logic [CHUNK_BITS-1:0] chunk;
    logic [CHUNK_BITS-1:0] stage1_chunk;
    logic [CHUNK_BITS-1:0] stage2_chunk;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        chunk <= '0;
      end else if (take) begin
        chunk <= chunk + 1'b1;
      end
    end

    always_ff @(posedge stage1_clk) begin
      stage1_chunk <= chunk;
    end

    always_ff @(posedge stage2_clk) begin
      stage2_chunk <= stage1_chunk;
    end

    assign first_chunk = (chunk == '0);
    assign last_chunk  = (chunk == CHUNK_BITS'(CHUNKS - 1));
    assign stage2_last = (stage2_chunk == CHUNK_BITS'(CHUNKS - 1));
    assign chunk_luma  = lane_word[10 * LANES * chunk +: 10 * LANES];

    for (genvar c = 0; c < CHUNKS; c++) begin : g_slice_load
      assign slice_load[c] = load_output & (stage2_chunk == CHUNK_BITS'(c));
    end
  end else begin : g_whole_word
    assign first_chunk   = 1'b1;
    assign last_chunk    = 1'b1;
    assign stage2_last   = 1'b1;
    assign chunk_luma    = lane_word;
    assign slice_load[0] = load_output;
  end

  // pending and broadcast parameters
  logic [18:0] pending_slope;
  logic [4:0]  pending_shift;
  logic [21:0] pending_offset;
  logic [4:0]  current_shift;
  logic [21:0] current_offset;
  logic        load_pending;
  logic        pending_clk;
  logic        current_clk;

  assign param_ready  = ~pending_valid;
  assign load_pending = param_valid & ~pending_valid;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pending_valid <= 1'b0;
    end else if (load_pending) begin
      pending_valid <= 1'b1;
    end else if (take_start) begin
      pending_valid <= 1'b0;
    end
  end

  ccp_clock_gate u_pending_gate (
    .clk        (clk),
    .enable     (load_pending | core_reset),
    .test_enable(scan_en),
    .gated_clk  (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_slope  <= param_slope;
    pending_shift  <= param_shift;
    pending_offset <= param_offset;
  end

  ccp_clock_gate u_current_gate (
    .clk        (clk),
    .enable     (take_start | core_reset),
    .test_enable(scan_en),
    .gated_clk  (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_shift  <= pending_shift;
    current_offset <= pending_offset;
  end

  // The lanes keep 21 bits of the scaled product, which holds for a shift of 8 or more.
  assert property (@(posedge clk) disable iff (core_reset) param_valid && param_slope != '0 |-> param_shift >= 5'd8);

  // The multipliers read a slope register that takes the next pass's slope as soon as the last
  // word of a pass has gone and that slope is at hand, so the first word of a pass needs no
  // select in front of the multipliers.
  logic        take_last;
  logic        between_passes;
  logic        between_next;
  logic [18:0] lane_slope;
  logic        slope_clk;

  assign take_last    = take & last_chunk & lane_tag.last;
  assign between_next = take_last | (between_passes & ~take_start);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      between_passes <= 1'b1;
    end else begin
      between_passes <= between_next;
    end
  end

  ccp_clock_gate u_slope_gate (
    .clk        (clk),
    .enable     (between_next | core_reset),
    .test_enable(scan_en),
    .gated_clk  (slope_clk)
  );

  always_ff @(posedge slope_clk) begin
    lane_slope <= load_pending ? param_slope : pending_slope;
  end

  // stage valid bits and tags
  lane_tag_t   stage1_tag;
  lane_tag_t   stage2_tag;
  logic [21:0] stage2_offset;
  logic        tag_clk;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      ds_valid     <= 1'b0;
    end else if (advance) begin
      stage1_valid <= take;
      stage2_valid <= stage1_valid;
      ds_valid     <= stage2_valid & stage2_last;
    end
  end

  ccp_clock_gate u_stage1_gate (
    .clk        (clk),
    .enable     (take | core_reset),
    .test_enable(scan_en),
    .gated_clk  (stage1_clk)
  );

  ccp_clock_gate u_stage2_gate (
    .clk        (clk),
    .enable     (load_stage2 | core_reset),
    .test_enable(scan_en),
    .gated_clk  (stage2_clk)
  );

  ccp_clock_gate u_tag_gate (
    .clk        (clk),
    .enable     ((load_output & stage2_last) | core_reset),
    .test_enable(scan_en),
    .gated_clk  (tag_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_tag <= lane_tag;
  end

  // The broadcast register still belongs to the word in stage 1, so its offset moves on with it.
  always_ff @(posedge stage2_clk) begin
    stage2_tag    <= stage1_tag;
    stage2_offset <= current_offset;
  end

  always_ff @(posedge tag_clk) begin
    ds_tag <= stage2_tag;
  end

  // lanes
  logic [LANES-1:0][9:0] lane_result;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    ccp_lane u_lane (
      .stage1_clk(stage1_clk),
      .stage2_clk(stage2_clk),
      .luma      (chunk_luma[l]),
      .slope     (lane_slope),
      .shift     (current_shift),
      .offset    (stage2_offset),
      .chroma    (lane_result[l])
    );
  end

  // output register, one slice per chunk
  for (genvar c = 0; c < CHUNKS; c++) begin : g_slice
    logic                  slice_clk;
    logic [LANES-1:0][9:0] stored;

    ccp_clock_gate u_slice_gate (
      .clk        (clk),
      .enable     (slice_load[c] | core_reset),
      .test_enable(scan_en),
      .gated_clk  (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      stored <= lane_result;
    end

    assign ds_samples[LANES * c +: LANES] = stored;
  end

endmodule
