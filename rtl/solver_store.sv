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
  input  logic [2:0]  phase_read_slot,
  input  logic [3:0]  phase_read_base,
  input  logic [2:0]  weight_read_slot,
  output logic [15:0] read_phase,
  output logic [14:0] read_weights
);

  logic [15:0] phases [8][15];
  logic [14:0] weights [8];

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

    assign weights[s] = weight_reg;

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

      assign phases[s][b] = phase_reg;
    end
  end

  // read ports
  // The slot is selected first and the baseline last, because the baseline
  // comes later in the cycle. A sixteenth baseline reads zero.
  logic [15:0] slot_phases [16];

  for (genvar b = 0; b < 15; b++) begin : g_read
    assign slot_phases[b] = phases[phase_read_slot][b];
  end

  assign slot_phases[15] = '0;
  assign read_phase = slot_phases[phase_read_base];
  assign read_weights = weights[weight_read_slot];

endmodule
