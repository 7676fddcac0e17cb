// Simulation model of fakeram_256x128 that replaces the word on a write
module fakeram_256x128 (
  output reg [128-1:0] rd_out,
  input      [7:0]    addr_in,
  input               we_in,
  input      [128-1:0] wd_in,
  input               clk,
  input               ce_in
);

  reg [128-1:0] mem [0:255];

  // read before write; the output is unknown after a cycle without enable
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
