// Output stage: a four-entry queue whose head entry drives pred_* from its registers
module ccp_output (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        out_valid,
  input  logic [79:0] out_data,
  input  logic        out_comp,
  input  logic        out_last,
  output logic        output_full,
  output logic        pass_done,
  output logic        pred_valid,
  output logic [79:0] pred_data,
  output logic        pred_comp,
  output logic        pred_last,
  input  logic        pred_ready
);

  // Entries fill from 0 and move down by one on every pop, so entry 0 is the head.
  logic [3:0]       entry_valid;
  logic [3:0][81:0] entry;
  logic [81:0]      incoming;
  logic             push;
  logic             pop;

  assign incoming = {out_last, out_comp, out_data};
  assign push     = advance & out_valid;
  assign pop      = pred_valid & pred_ready;

  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic        kept;
    logic        below;
    logic        shifted;
    logic        load_new;
    logic        entry_clk;
    logic [81:0] stored;

    if (e == 3) begin : g_top
      assign kept    = ~pop & entry_valid[3];
      assign shifted = 1'b0;
    end else begin : g_inner
      assign kept    = pop ? entry_valid[e + 1] : entry_valid[e];
      assign shifted = pop & entry_valid[e + 1];
    end

    if (e == 0) begin : g_head
      assign below = 1'b1;
    end else begin : g_above_head
      assign below = pop ? entry_valid[e] : entry_valid[e - 1];
    end

    assign load_new = push & ~kept & below;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        entry_valid[e] <= 1'b0;
      end else begin
        entry_valid[e] <= kept | load_new;
      end
    end

    ccp_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (load_new | shifted | core_reset),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    if (e == 3) begin : g_top_data
      always_ff @(posedge entry_clk) begin
        stored <= incoming;
      end
    end else begin : g_inner_data
      always_ff @(posedge entry_clk) begin
        stored <= load_new ? incoming : entry[e + 1];
      end
    end

    assign entry[e] = stored;
  end

  assign output_full = entry_valid[3];
  assign pred_valid  = entry_valid[0] & ~core_reset;
  assign pred_data   = entry[0][79:0];
  // held low without a beat, so that no control output is unknown after reset
  assign pred_comp   = entry[0][80] & entry_valid[0];
  assign pred_last   = entry[0][81] & entry_valid[0];

  // the pipeline stops before the queue overflows
  assert property (@(posedge clk) disable iff (core_reset) push |-> ~entry_valid[3]);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pass_done <= 1'b0;
    end else begin
      pass_done <= pop & entry[0][81];
    end
  end

endmodule
