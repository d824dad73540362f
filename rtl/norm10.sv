// Shifts both parts of a complex value right until each fits in 10 bits
module norm10 #(
  parameter int W = 27
) (
  input  logic [2*W-1:0] z,
  output logic [19:0]    zn
);

  logic signed [W-1:0] re;
  logic signed [W-1:0] im;
  logic [W-1:0]        spread;
  logic [4:0]          shift;

  assign re = z[W-1:0];
  assign im = z[2*W-1:W];

  // Bits that differ from the sign show how far each part reaches.
  assign spread = (re ^ {W{re[W-1]}}) | (im ^ {W{im[W-1]}});

  always_comb begin
    shift = '0;
    for (int i = 9; i < W - 1; i++) begin
      if (spread[i]) begin
        shift = 5'(i - 8);
      end
    end
  end

  assign zn = {10'(im >>> shift), 10'(re >>> shift)};

endmodule
