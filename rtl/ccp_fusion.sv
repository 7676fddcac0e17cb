// Fusion unit
//
// Conventional beats wait in a four-entry queue. Each chroma beat from the downsampler takes the
// head entry and is blended sample by sample as (w x P + (8 - w) x Cv + 4) >> 3, where w grows
// with the distance from the edges that the mode names. We form it as w x (P - Cv) + 8 x Cv, one
// product per sample. With the fusion enable clear we use w = 8, which passes P through unchanged.
module ccp_fusion
  import ccp_pkg::*;
(
  input  logic            clk,
  input  logic            core_reset,
  input  logic            scan_en,
  input  logic            advance,
  input  logic            conv_valid,
  input  logic [79:0]     conv_data,
  output logic            conv_ready,
  output logic            conv_stall,
  input  logic            fu_valid,
  input  logic [7:0][9:0] fu_samples,
  input  beat_tag_t       fu_tag,
  output logic            ipf_valid,
  output logic [7:0][9:0] ipf_samples,
  output beat_tag_t       ipf_tag
);

  // conventional beat queue
  logic [3:0][79:0] queue;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       count;
  logic             push;
  logic             pop;

  assign conv_ready = (count != 3'd4) & ~core_reset;
  assign conv_stall = fu_valid & (count == 3'd0);
  assign push       = conv_valid & conv_ready;
  assign pop        = advance & fu_valid;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(push);
      read_pointer  <= read_pointer + 2'(pop);
      count         <= count + 3'(push) - 3'(pop);
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic        entry_clk;
    logic [79:0] stored;

    ccp_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     ((push & (write_pointer == 2'(e))) | core_reset),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= conv_data;
    end

    assign queue[e] = stored;
  end

  // stage 1: weights
  logic [7:0][3:0] weight;

  for (genvar s = 0; s < 8; s++) begin : g_weight
    logic [5:0] column;
    logic [5:0] row;
    logic [5:0] distance;

    // a 4-wide beat holds rows j and j + 1, four samples each
    assign column = fu_tag.info.narrow ? 6'(s % 4) : {fu_tag.beat, 3'(s)};
    assign row    = fu_tag.info.narrow ? fu_tag.row + 6'(s / 4) : fu_tag.row;

    always_comb begin
      case (fu_tag.info.mode)
        MODE_L:  distance = column;
        MODE_T:  distance = row;
        default: distance = (column < row) ? column : row;
      endcase
    end

    always_comb begin
      if (!fu_tag.info.fusion_en) begin
        weight[s] = 4'd8;
      end else if (distance == 6'd0) begin
        weight[s] = 4'd2;
      end else if (distance == 6'd1) begin
        weight[s] = 4'd3;
      end else if (distance < 6'd4) begin
        weight[s] = 4'd4;
      end else if (distance < 6'd8) begin
        weight[s] = 4'd5;
      end else begin
        weight[s] = 4'd6;
      end
    end
  end

  logic            stage1_valid;
  logic            stage2_valid;
  logic            stage1_clk;
  logic            stage2_clk;
  logic            output_clk;
  logic [7:0][9:0] stage1_model;
  logic [7:0][9:0] stage1_conv;
  logic [7:0][3:0] stage1_weight;
  beat_tag_t       stage1_tag;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      ipf_valid    <= 1'b0;
    end else if (advance) begin
      stage1_valid <= fu_valid;
      stage2_valid <= stage1_valid;
      ipf_valid    <= stage2_valid;
    end
  end

  ccp_clock_gate u_stage1_gate (
    .clk        (clk),
    .enable     (pop | core_reset),
    .test_enable(scan_en),
    .gated_clk  (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_model  <= fu_samples;
    stage1_conv   <= queue[read_pointer];
    stage1_weight <= weight;
    stage1_tag    <= fu_tag;
  end

  // stage 2: weighted difference
  logic [7:0][14:0] stage2_weighted;
  logic [7:0][9:0]  stage2_conv;
  beat_tag_t        stage2_tag;

  ccp_clock_gate u_stage2_gate (
    .clk        (clk),
    .enable     ((advance & stage1_valid) | core_reset),
    .test_enable(scan_en),
    .gated_clk  (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    for (int s = 0; s < 8; s++) begin
      stage2_weighted[s] <= 15'($signed({1'b0, stage1_model[s]}) - $signed({1'b0, stage1_conv[s]})) * $signed({1'b0, stage1_weight[s]});
    end
    stage2_conv <= stage1_conv;
    stage2_tag  <= stage1_tag;
  end

  // stage 3: sum and round
  // The weighted difference may be negative but the sum is not, so 13 bits of the sum are exact.
  logic [7:0][9:0] blended;

  for (genvar s = 0; s < 8; s++) begin : g_blend
    logic [12:0] total;

    assign total      = 13'(stage2_weighted[s] + {2'b00, stage2_conv[s], 3'b100});
    assign blended[s] = total[12:3];
  end

  ccp_clock_gate u_output_gate (
    .clk        (clk),
    .enable     ((advance & stage2_valid) | core_reset),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    ipf_samples <= blended;
    ipf_tag     <= stage2_tag;
  end

  // a beat moves on only with a conventional beat at hand
  assert property (@(posedge clk) disable iff (core_reset) pop |-> count != 3'd0);

endmodule
