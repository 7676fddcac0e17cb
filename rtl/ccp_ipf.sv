// Intra prediction filter
//
// Two reference slots hold the top row Ct[x .. x+63] and the left column Cl[y .. y+63] of a
// start, written by the neighbor unit while the previous start uses the other slot. A beat
// reads its references in the first stage and is filtered in the second. Every weight of the
// filter is a multiple of 8, so we compute (F x (8 - t - l) + Ct x t + Cl x l + 4) >> 3 with
// t and l of 0, 1 or 2, which equals the filter at a scale of 64. With the IPF enable clear,
// t and l are 0 and the beat passes unchanged.
module ccp_ipf
  import ccp_pkg::*;
(
  input  logic            clk,
  input  logic            core_reset,
  input  logic            scan_en,
  input  logic            advance,
  input  logic            ref_slot,
  input  logic            ref_top_we,
  input  logic [1:0]      ref_top_group,
  input  logic [159:0]    ref_top_data,
  input  logic            ref_left_we,
  input  logic [5:0]      ref_left_row,
  input  logic [9:0]      ref_left_data,
  input  logic            ipf_valid,
  input  logic [7:0][9:0] ipf_samples,
  input  beat_tag_t       ipf_tag,
  output logic            out_valid,
  output logic [79:0]     out_data,
  output logic            out_comp,
  output logic            out_last
);

  // Reference store. Each slot's gates take their clock from a gate of the slot, which opens only
  // when the slot is written (or in reset), so their own clock pins stay still between writes.
  logic [1:0][3:0][159:0] top_store;
  logic [1:0][63:0][9:0]  left_store;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic top_slot_clk;
    logic left_slot_clk;

    ccp_clock_gate u_top_slot_gate (
      .clk        (clk),
      .enable     ((ref_top_we & (ref_slot == 1'(slot))) | core_reset),
      .test_enable(scan_en),
      .gated_clk  (top_slot_clk)
    );

    ccp_clock_gate u_left_slot_gate (
      .clk        (clk),
      .enable     ((ref_left_we & (ref_slot == 1'(slot))) | core_reset),
      .test_enable(scan_en),
      .gated_clk  (left_slot_clk)
    );

    for (genvar group = 0; group < 4; group++) begin : g_top
      logic         top_clk;
      logic [159:0] stored;

      ccp_clock_gate u_top_gate (
        .clk        (top_slot_clk),
        .enable     ((ref_top_we & (ref_slot == 1'(slot)) & (ref_top_group == 2'(group))) | core_reset),
        .test_enable(scan_en),
        .gated_clk  (top_clk)
      );

      always_ff @(posedge top_clk) begin
        stored <= ref_top_data;
      end

      assign top_store[slot][group] = stored;
    end

    for (genvar row = 0; row < 64; row++) begin : g_left
      logic       left_clk;
      logic [9:0] stored;

      ccp_clock_gate u_left_gate (
        .clk        (left_slot_clk),
        .enable     ((ref_left_we & (ref_slot == 1'(slot)) & (ref_left_row == 6'(row))) | core_reset),
        .test_enable(scan_en),
        .gated_clk  (left_clk)
      );

      always_ff @(posedge left_clk) begin
        stored <= ref_left_data;
      end

      assign left_store[slot][row] = stored;
    end
  end

  // stage 1: references and weights
  logic [63:0][9:0] top_row;
  logic [7:0][9:0]  top_ref;
  logic [7:0][1:0]  top_weight;
  logic [7:0][1:0]  left_weight;
  logic             use_top;
  logic             use_left;

  assign top_row  = top_store[ipf_tag.info.ref_slot];
  assign use_top  = ipf_tag.info.ipf_en & ipf_tag.info.avail_top;
  assign use_left = ipf_tag.info.ipf_en & ipf_tag.info.avail_left;

  for (genvar s = 0; s < 8; s++) begin : g_weight
    logic [5:0] column;
    logic [5:0] row;

    // a 4-wide beat holds rows j and j + 1, four samples each
    assign column     = ipf_tag.info.narrow ? 6'(s % 4) : {ipf_tag.beat, 3'(s)};
    assign row        = ipf_tag.info.narrow ? ipf_tag.row + 6'(s / 4) : ipf_tag.row;
    assign top_ref[s] = top_row[column];

    always_comb begin
      if (use_top && row == 6'd0) begin
        top_weight[s] = 2'd2;
      end else if (use_top && row == 6'd1) begin
        top_weight[s] = 2'd1;
      end else begin
        top_weight[s] = 2'd0;
      end
    end

    always_comb begin
      if (use_left && column == 6'd0) begin
        left_weight[s] = 2'd2;
      end else if (use_left && column == 6'd1) begin
        left_weight[s] = 2'd1;
      end else begin
        left_weight[s] = 2'd0;
      end
    end
  end

  logic            stage1_valid;
  logic            stage1_clk;
  logic            output_clk;
  logic [7:0][9:0] stage1_samples;
  logic [7:0][9:0] stage1_top;
  logic [9:0]      stage1_left_low;
  logic [9:0]      stage1_left_high;
  logic [7:0][1:0] stage1_top_weight;
  logic [7:0][1:0] stage1_left_weight;
  logic            stage1_comp;
  logic            stage1_last;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage1_valid <= 1'b0;
      out_valid    <= 1'b0;
    end else if (advance) begin
      stage1_valid <= ipf_valid;
      out_valid    <= stage1_valid;
    end
  end

  ccp_clock_gate u_stage1_gate (
    .clk        (clk),
    .enable     ((advance & ipf_valid) | core_reset),
    .test_enable(scan_en),
    .gated_clk  (stage1_clk)
  );

  // Slots 4 to 7 of a 4-wide beat belong to the odd row below the even row of the tag.
  always_ff @(posedge stage1_clk) begin
    stage1_samples     <= ipf_samples;
    stage1_top         <= top_ref;
    stage1_left_low    <= left_store[ipf_tag.info.ref_slot][ipf_tag.row];
    stage1_left_high   <= left_store[ipf_tag.info.ref_slot][{ipf_tag.row[5:1], ipf_tag.row[0] | ipf_tag.info.narrow}];
    stage1_top_weight  <= top_weight;
    stage1_left_weight <= left_weight;
    stage1_comp        <= ipf_tag.info.comp;
    stage1_last        <= ipf_tag.last;
  end

  // stage 2: filter
  logic [7:0][9:0] filtered;

  for (genvar s = 0; s < 8; s++) begin : g_filter
    logic [9:0]  left_ref;
    logic [3:0]  own_weight;
    logic [12:0] total;

    assign left_ref    = (s < 4) ? stage1_left_low : stage1_left_high;
    assign own_weight  = 4'd8 - 4'(stage1_top_weight[s]) - 4'(stage1_left_weight[s]);
    assign total       = stage1_samples[s] * own_weight
                       + stage1_top[s] * stage1_top_weight[s]
                       + left_ref * stage1_left_weight[s]
                       + 13'd4;
    assign filtered[s] = total[12:3];
  end

  ccp_clock_gate u_output_gate (
    .clk        (clk),
    .enable     ((advance & stage1_valid) | core_reset),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_data <= filtered;
    out_comp <= stage1_comp;
    out_last <= stage1_last;
  end

endmodule
