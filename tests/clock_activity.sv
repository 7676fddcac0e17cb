// Openings of one clock gate and its copies against the cycles that need it
`timescale 1ns/1ps

module clock_activity_gate #(
  parameter string NAME = "",
  parameter int COPIES = 1,
  parameter int ACCESS_WIDTH = 1,
  parameter int STATE_WIDTH = 1
) (
  input logic                    clk,
  input logic [COPIES-1:0]       gated_clk,
  input logic                    rst_n,
  input logic [ACCESS_WIDTH-1:0] access,
  input logic [STATE_WIDTH-1:0]  state
);

  longint cycles = 0;
  longint reset_cycles = 0;
  longint openings = 0;
  longint needed = 0;
  longint missed = 0;
  longint extra = 0;
  longint unknown = 0;
  longint late_unknown = 0;
  longint split = 0;

  bit started = 0;
  bit reset_seen = 0;
  bit released = 0;
  logic [COPIES-1:0] opened = '0;
  logic [COPIES-1:0] open_unknown = '0;
  logic access_at_edge;
  logic rst_n_at_edge;
  logic [STATE_WIDTH-1:0] state_at_edge;

  // sample at the edge
  // The bench and the flops change their outputs only after the edge (by
  // nonblocking assignment or clock-to-output delay), so this block sees the
  // values that the macro and the registers take.
  always @(posedge clk) begin
    started = 1;
    access_at_edge = |access;
    rst_n_at_edge = rst_n;
    state_at_edge = state;
  end

  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    always @(posedge gated_clk[c]) begin
      if (gated_clk[c] === 1'b1)
        opened[c] = 1;
      else
        open_unknown[c] = 1;
    end
  end

  // judge the cycle half a period later
  always @(negedge clk) begin
    bit need;
    bit changed;

    if (started) begin
      changed = state !== state_at_edge;
      need = access_at_edge === 1'b1 || changed;
      cycles++;
      if (rst_n_at_edge === 1'b0) begin
        reset_cycles++;
        reset_seen = 1;
      end else if (rst_n_at_edge === 1'b1 && reset_seen) begin
        released = 1;
      end

      if (|(open_unknown & ~opened) || (access_at_edge === 1'bx && !changed)) begin
        unknown++;
        if (released)
          late_unknown++;
      end else begin
        if (|opened && !(&opened))
          split++;
        if (|opened)
          openings++;
        if (need)
          needed++;
        if (need && !(&opened))
          missed++;
        if (|opened && !need)
          extra++;
      end
    end
    opened = '0;
    open_unknown = '0;
  end

  final
    $display("ACTIVITY %s cycles %0d reset %0d openings %0d needed %0d missed %0d extra %0d split %0d unknown %0d late_unknown %0d",
             NAME, cycles, reset_cycles, openings, needed, missed, extra, split, unknown, late_unknown);

endmodule
