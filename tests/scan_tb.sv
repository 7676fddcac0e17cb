// Scan shift through every chain of the ccp netlist
`timescale 1ns/1ps

module scan_tb;

  `include "chains.svh"

  localparam real SHIFT_PERIOD = 10.0;
  localparam int CHECKED_BITS = 256;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  ccp dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .reg_clk         (reg_clk),
    .reg_rst_n       (1'b1),
    .reg_req         (1'b0),
    .reg_write       (1'b0),
    .reg_addr        (4'h0),
    .reg_wdata       (32'h0),
    .reg_ack         (),
    .reg_rdata       (),
    .cmd_valid       (1'b0),
    .cmd_data        (64'h0),
    .cmd_ready       (),
    .rec_luma_valid  (1'b0),
    .rec_luma_data   (160'h0),
    .rec_luma_mask   (16'h0),
    .rec_luma_row    (7'h0),
    .rec_luma_col    (9'h0),
    .rec_luma_ready  (),
    .rec_chroma_valid(1'b0),
    .rec_chroma_data (80'h0),
    .rec_chroma_mask (8'h0),
    .rec_chroma_comp (1'b0),
    .rec_chroma_row  (6'h0),
    .rec_chroma_col  (9'h0),
    .rec_chroma_ready(),
    .conv_valid      (1'b0),
    .conv_data       (80'h0),
    .conv_ready      (),
    .pred_valid      (),
    .pred_data       (),
    .pred_comp       (),
    .pred_last       (),
    .pred_ready      (1'b0),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Both clocks shift in phase. Inputs change and outputs are sampled at the
  // falling edge, half a period away from every flop's capture.
  always #(SHIFT_PERIOD / 2) clk = ~clk;
  always #(SHIFT_PERIOD / 2) reg_clk = ~reg_clk;

  // one 31-bit LFSR per chain, each from its own seed
  function automatic logic [30:0] lfsr_step(logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  int longest;
  int cycles;
  bit sent [CHAINS][$];
  int checked [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  int first_wrong [CHAINS];

  initial begin
    logic [30:0] state [CHAINS];
    int passed;

    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (LENGTH[c] < 2) begin
        $error("chain %0d has no usable length (%0d)", c, LENGTH[c]);
      end
      longest = LENGTH[c] > longest ? LENGTH[c] : longest;
      state[c] = 31'h5A5A_1234 ^ (31'(c + 1) * 31'h0111_0F01);
      checked[c] = 0;
      wrong[c] = 0;
      unknown[c] = 0;
      first_wrong[c] = -1;
    end
    cycles = longest + CHECKED_BITS;
    passed = 0;

    // Cycle t drives bit t at every scan_in, and scan_out then shows the bit
    // that went in LENGTH cycles earlier, inverted where the chain inverts.
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (t >= LENGTH[c]) begin
          checked[c]++;
          if ($isunknown(scan_out[c])) begin
            unknown[c]++;
          end else if (scan_out[c] !== (sent[c][t - LENGTH[c]] ^ INVERTED[c])) begin
            wrong[c]++;
          end
          if ((wrong[c] + unknown[c]) > 0 && first_wrong[c] < 0) begin
            first_wrong[c] = t;
          end
        end
        state[c] = lfsr_step(state[c]);
        sent[c].push_back(state[c][0]);
        scan_in[c] = state[c][0];
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      if (wrong[c] == 0 && unknown[c] == 0 && checked[c] >= CHECKED_BITS) begin
        passed++;
        $display("chain %2d: length %4d, %s, %4d bits checked", c, LENGTH[c], INVERTED[c] ? "inverting" : "not inverting", checked[c]);
      end else begin
        $display("chain %2d: length %4d, %s, %4d bits checked, %0d wrong and %0d unknown from cycle %0d",
                 c, LENGTH[c], INVERTED[c] ? "inverting" : "not inverting", checked[c], wrong[c], unknown[c], first_wrong[c]);
      end
    end
    $display("scan chains: %0d passed, %0d failed", passed, CHAINS - passed);
    if (passed != CHAINS) begin
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
