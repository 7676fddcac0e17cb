// One stage of a read bus in a macro channel: the word of the selected bank
// here, or the bus arriving from the previous channel
module ccp_channel_mux #(
  parameter int WIDTH = 160,
  parameter int INPUTS = 2
) (
  input  logic [INPUTS-1:0]            select,
  input  logic [INPUTS-1:0][WIDTH-1:0] data,
  input  logic [WIDTH-1:0]             incoming,
  output logic [WIDTH-1:0]             outgoing
);

  always_comb begin
    outgoing = incoming;
    for (int i = 0; i < INPUTS; i++) begin
      outgoing = outgoing | (data[i] & {WIDTH{select[i]}});
    end
  end

endmodule
