// Scales a 27-bit complex sum by its common redundant sign bits and keeps the top 16 bits
module cordic_normalize (
  input  logic signed [26:0] re,
  input  logic signed [26:0] im,
  output logic signed [15:0] x,
  output logic signed [15:0] y
);

  logic [25:0] magnitude;
  logic [4:0]  shift;
  logic [26:0] re_shifted;
  logic [26:0] im_shifted;

  assign magnitude = (re[25:0] ^ {26{re[26]}}) | (im[25:0] ^ {26{im[26]}});

  // leading zeros of the magnitude bits, 26 for a zero vector
  always_comb begin
    shift = 5'd26;
    for (int i = 0; i < 26; i++) begin
      if (magnitude[i]) begin
        shift = 5'(25 - i);
      end
    end
  end

  assign re_shifted = re << shift;
  assign im_shifted = im << shift;
  assign x = re_shifted[26:11];
  assign y = im_shifted[26:11];

endmodule
