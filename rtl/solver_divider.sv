// Restoring divider, one quotient bit a cycle, 17 bits after an overflow test
module solver_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [34:0] dividend_high,
  input  logic [16:0] dividend_low,
  input  logic [31:0] divisor,
  output logic        busy,
  output logic        overflow,
  output logic [16:0] quotient
);

  logic [31:0] remainder;
  logic [16:0] low_bits;
  logic [31:0] divisor_held;
  logic [4:0]  count;

  // trial subtraction
  logic [32:0] shifted;
  logic [33:0] difference;

  assign shifted = {remainder, low_bits[16]};
  assign difference = {1'b0, shifted} - {2'b0, divisor_held};

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count <= '0;
    end else if (start) begin
      busy <= dividend_high < {3'b0, divisor};
      count <= '0;
    end else if (busy) begin
      busy <= count != 5'd16;
      count <= count + 5'd1;
    end
  end

  // datapath
  always_ff @(posedge clk) begin
    if (start) begin
      overflow <= dividend_high >= {3'b0, divisor};
      remainder <= dividend_high[31:0];
      low_bits <= dividend_low;
      divisor_held <= divisor;
      quotient <= '0;
    end else if (busy) begin
      low_bits <= {low_bits[15:0], 1'b0};
      if (difference[33]) begin
        remainder <= shifted[31:0];
        quotient <= {quotient[15:0], 1'b0};
      end else begin
        remainder <= difference[31:0];
        quotient <= {quotient[15:0], 1'b1};
      end
    end
  end

endmodule
