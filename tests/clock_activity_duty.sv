// Enable share of every clock gate and access share of every bank in the RTL
`timescale 1ns/1ps

module clock_activity_duty #(
  parameter string KIND = "gate"
) (
  input logic clk,
  input logic enable
);

  longint cycles = 0;
  longint enabled = 0;

  always @(posedge clk) begin
    cycles++;
    if (enable === 1'b1)
      enabled++;
  end

  final begin
    string path;

    path = $sformatf("%m");
    path = path.substr(0, path.len() - $sformatf(".%s_duty", KIND).len() - 1);
    $display("DUTY %s %s cycles %0d enabled %0d", KIND, path, cycles, enabled);
  end

endmodule

bind ccp_clock_gate clock_activity_duty #(.KIND("gate")) gate_duty (.clk(clk), .enable(enable));
bind ccp_sram_bank clock_activity_duty #(.KIND("bank")) bank_duty (.clk(clk), .enable(enable));
