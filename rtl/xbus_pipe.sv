// Crossing bus, two register stages from the north pins to the south pins
module xbus_pipe (
  input  logic         clk,
  input  logic [263:0] xbus_in,
  output logic [263:0] xbus_out
);

  logic [263:0] north_stage;
  logic [263:0] south_stage;

  always_ff @(posedge clk) begin
    north_stage <= xbus_in;
    south_stage <= north_stage;
  end

  assign xbus_out = south_stage;

endmodule
