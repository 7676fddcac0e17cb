// One stage of a sample bus in a macro channel: the selected sample of a bank
// here, or the sample arriving from the previous channel
module ccp_channel_pick #(
  parameter int INPUTS = 2
) (
  input  logic [INPUTS-1:0][15:0]  select,
  input  logic [INPUTS-1:0][159:0] data,
  input  logic [9:0]               incoming,
  output logic [9:0]               outgoing
);

  always_comb begin
    outgoing = incoming;
    for (int j = 0; j < INPUTS; j++) begin
      for (int i = 0; i < 16; i++) begin
        outgoing = outgoing | (data[j][10*i +: 10] & {10{select[j][i]}});
      end
    end
  end

endmodule
