// CORDIC in vectoring mode, one iteration a cycle. A load turns the vector into
// the right half plane (a half turn into z when x is negative), then 16
// iterations drive y to zero while z collects the angle. z counts 2^18 to the
// turn and is rounded to 16 bits; done is high for one cycle after the last
// iteration.
module cordic_vector (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               load,
  input  logic signed [15:0] x_in,
  input  logic signed [15:0] y_in,
  output logic               running,
  output logic               done,
  output logic [15:0]        phase
);

  logic signed [19:0] x;
  logic signed [19:0] y;
  logic [17:0]        z;
  logic [3:0]         step;

  // arctangent of 2^-i in 2^-18 turn
  logic [17:0] angle;

  always_comb begin
    case (step)
      4'd0:    angle = 18'd32768;
      4'd1:    angle = 18'd19344;
      4'd2:    angle = 18'd10221;
      4'd3:    angle = 18'd5188;
      4'd4:    angle = 18'd2604;
      4'd5:    angle = 18'd1303;
      4'd6:    angle = 18'd652;
      4'd7:    angle = 18'd326;
      4'd8:    angle = 18'd163;
      4'd9:    angle = 18'd81;
      4'd10:   angle = 18'd41;
      4'd11:   angle = 18'd20;
      4'd12:   angle = 18'd10;
      4'd13:   angle = 18'd5;
      4'd14:   angle = 18'd3;
      default: angle = 18'd1;
    endcase
  end

  // one iteration
  logic signed [19:0] x_step;
  logic signed [19:0] y_step;
  logic [17:0]        z_next;

  assign x_step = x >>> step;
  assign y_step = y >>> step;
  assign z_next = y[19] ? z - angle : z + angle;

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
      step <= '0;
    end else begin
      done <= running && step == 4'd15;
      if (load) begin
        running <= 1'b1;
        step <= '0;
      end else if (running) begin
        running <= step != 4'd15;
        step <= step + 4'd1;
      end
    end
  end

  // datapath
  always_ff @(posedge clk) begin
    if (load) begin
      if (x_in[15]) begin
        x <= -(20'(x_in) <<< 2);
        y <= -(20'(y_in) <<< 2);
        z <= 18'h20002;
      end else begin
        x <= 20'(x_in) <<< 2;
        y <= 20'(y_in) <<< 2;
        z <= 18'd2;
      end
    end else if (running) begin
      if (!y[19]) begin
        x <= x + y_step;
        y <= y - x_step;
      end else begin
        x <= x - y_step;
        y <= y + x_step;
      end
      z <= z_next;
    end
  end

  // The phase gets a register of its own, because it drives every store flop
  // of its baselines and would otherwise load the angle adder.
  always_ff @(posedge clk) begin
    if (running && step == 4'd15) begin
      phase <= z_next[17:2];
    end
  end

endmodule
