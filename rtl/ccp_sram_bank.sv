// One 256 x 160 buffer bank: a 256x128 and a 256x32 macro on one address,
// with the read data registered beside the macros. Each macro's clock has a
// gate of its own, which passes only the edges of the bank's accesses.
module ccp_sram_bank (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [159:0] write_data,
  output logic [159:0] read_data
);

  logic [159:0] macro_data;
  logic         read_last;
  logic         capture_clk;
  logic         wide_clk;
  logic         narrow_clk;

  // Macro clock gates
  // The enable is the access itself, not a registered copy, so the gate
  // passes the very edge that takes ce_in. Unlike the register gates, these
  // do not open in reset: a macro holds nothing that reset sets.
  ccp_clock_gate u_wide_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(scan_en),
    .gated_clk  (wide_clk)
  );

  ccp_clock_gate u_narrow_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(scan_en),
    .gated_clk  (narrow_clk)
  );

  fakeram_256x128 u_ram_wide (
    .clk     (wide_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[127:0]),
    .rd_out  (macro_data[127:0])
  );

  fakeram7_256x32 u_ram_narrow (
    .clk     (narrow_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[159:128]),
    .rd_out  (macro_data[159:128])
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      read_last <= 1'b0;
    end else begin
      read_last <= enable & ~write;
    end
  end

  // read data register
  ccp_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (read_last | reset),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= macro_data;
  end

endmodule
