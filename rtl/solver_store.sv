// Raw phases and weights of the eight solved replies that the validator still holds
module solver_store (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [2:0]  phase_slot,
  input  logic [14:0] phase_write,
  input  logic [15:0] phase_even,
  input  logic [15:0] phase_odd,
  input  logic        weight_write,
  input  logic [2:0]  weight_slot,
  input  logic [14:0] weight_in,
  input  logic [2:0]  read_slot,
  input  logic [3:0]  read_base,
  output logic [15:0] read_phase,
  output logic [14:0] read_weights
);

  logic [8*15*16-1:0] phases;
  logic [8*15-1:0]    weights;

  for (genvar s = 0; s < 8; s++) begin : g_slot

    // weights
    logic weight_clk;

    clock_gate u_weight_gate (
      .clk         (clk),
      .enable      (weight_write && weight_slot == 3'(s)),
      .test_enable (scan_en),
      .gated_clk   (weight_clk)
    );

    logic [14:0] weight_reg;

    always_ff @(posedge weight_clk) begin
      weight_reg <= weight_in;
    end

    assign weights[15*s +: 15] = weight_reg;

    // phases, even baselines from the first CORDIC engine and odd from the second
    for (genvar b = 0; b < 15; b++) begin : g_base
      logic phase_clk;

      clock_gate u_phase_gate (
        .clk         (clk),
        .enable      (phase_write[b] && phase_slot == 3'(s)),
        .test_enable (scan_en),
        .gated_clk   (phase_clk)
      );

      logic [15:0] phase_reg;

      always_ff @(posedge phase_clk) begin
        phase_reg <= (b % 2 == 0) ? phase_even : phase_odd;
      end

      assign phases[16*(15*s+b) +: 16] = phase_reg;
    end
  end

  // read port
  // a sixteenth baseline would read past the last slot, so it reads zero
  logic [8*15*16+15:0] phases_padded;

  assign phases_padded = {16'd0, phases};
  assign read_phase = read_base == 4'd15 ? '0 : phases_padded[16*(15*read_slot+read_base) +: 16];
  assign read_weights = weights[15*read_slot +: 15];

endmodule
