// The selected sample of the banks whose macros face one macro channel, zero
// where none of them is selected
module ccp_channel_pick #(
  parameter int INPUTS = 2
) (
  input  logic [INPUTS-1:0][15:0]  select,
  input  logic [INPUTS-1:0][159:0] data,
  output logic [9:0]               sample
);

  always_comb begin
    sample = '0;
    for (int j = 0; j < INPUTS; j++) begin
      for (int i = 0; i < 16; i++) begin
        sample = sample | (data[j][10*i +: 10] & {10{select[j][i]}});
      end
    end
  end

endmodule
