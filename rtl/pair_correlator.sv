// Conjugate products of one element pair, summed over each pulse and over
// its two halves. The lanes are registered first because the rings are far
// away. Each cycle's products are summed per lane and registered, the lanes'
// sums are accumulated over half a pulse, and the three sums load together
// into the output registers PAIR_LAT cycles after the pulse's first cycle.
module pair_correlator
  import aoa_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  lane_valid,
  input  logic [LANES*16-1:0]   lane_a,
  input  logic [LANES*16-1:0]   lane_b,
  output logic                  pp_valid,
  output logic [2*PAIR_W-1:0]   p_sum,
  output logic [2*HALF_W-1:0]   e_sum,
  output logic [2*HALF_W-1:0]   l_sum
);

  localparam int PHASE_W = $clog2(PULSE_CYCLES);
  localparam int HALF_CYCLES = PULSE_CYCLES / 2;
  localparam int CYCLE_W = 17 + $clog2(LANES);

  // pulse cycle count and stage valid bits
  logic               in_valid;
  logic [PHASE_W-1:0] in_phase;
  logic [PHASE_W-1:0] port_phase;
  logic               cycle_valid;
  logic [PHASE_W-1:0] cycle_phase;
  logic               early_load;
  logic               late_ready;
  logic               out_load;

  always_comb begin
    if (!in_valid || in_phase == PHASE_W'(PULSE_CYCLES - 1)) begin
      port_phase = '0;
    end else begin
      port_phase = in_phase + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_phase <= '0;
      cycle_valid <= 1'b0;
      cycle_phase <= '0;
      out_load <= 1'b0;
      pp_valid <= 1'b0;
    end else begin
      in_valid <= lane_valid;
      in_phase <= port_phase;
      cycle_valid <= in_valid;
      cycle_phase <= in_phase;
      out_load <= late_ready;
      pp_valid <= out_load;
    end
  end

  assign early_load = cycle_valid && cycle_phase == PHASE_W'(HALF_CYCLES - 1);
  assign late_ready = cycle_valid && cycle_phase == PHASE_W'(PULSE_CYCLES - 1);

  // clock gates
  logic in_clk;
  logic cycle_clk;
  logic acc_clk;
  logic early_clk;
  logic out_clk;

  clock_gate u_in_gate (
    .clk         (clk),
    .enable      (lane_valid),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  clock_gate u_cycle_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (cycle_clk)
  );

  clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (cycle_valid),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  clock_gate u_early_gate (
    .clk         (clk),
    .enable      (early_load),
    .test_enable (scan_en),
    .gated_clk   (early_clk)
  );

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // input registers
  logic [LANES*16-1:0] a_q;
  logic [LANES*16-1:0] b_q;

  always_ff @(posedge in_clk) begin
    a_q <= lane_a;
    b_q <= lane_b;
  end

  // products of one cycle, summed per lane and registered; the lanes' sums
  // are added in the accumulator stage, which keeps the product stage to
  // one multiply and one add
  localparam int LANE_W = 17;

  logic signed [LANE_W-1:0] lane_re [LANES];
  logic signed [LANE_W-1:0] lane_im [LANES];
  logic signed [LANE_W-1:0] lane_re_q [LANES];
  logic signed [LANE_W-1:0] lane_im_q [LANES];
  logic signed [CYCLE_W-1:0] cycle_re;
  logic signed [CYCLE_W-1:0] cycle_im;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_re[k] = $signed(a_q[16*k +: 8]) * $signed(b_q[16*k +: 8])
                 + $signed(a_q[16*k+8 +: 8]) * $signed(b_q[16*k+8 +: 8]);
      lane_im[k] = $signed(a_q[16*k+8 +: 8]) * $signed(b_q[16*k +: 8])
                 - $signed(a_q[16*k +: 8]) * $signed(b_q[16*k+8 +: 8]);
    end
  end

  always_ff @(posedge cycle_clk) begin
    lane_re_q <= lane_re;
    lane_im_q <= lane_im;
  end

  always_comb begin
    cycle_re = '0;
    cycle_im = '0;
    for (int k = 0; k < LANES; k++) begin
      cycle_re = cycle_re + lane_re_q[k];
      cycle_im = cycle_im + lane_im_q[k];
    end
  end

  // half-pulse accumulator
  logic signed [HALF_W-1:0] acc_re;
  logic signed [HALF_W-1:0] acc_im;
  logic signed [HALF_W-1:0] acc_re_next;
  logic signed [HALF_W-1:0] acc_im_next;
  logic                     half_start;

  assign half_start = cycle_phase == '0 || cycle_phase == PHASE_W'(HALF_CYCLES);

  always_comb begin
    if (half_start) begin
      acc_re_next = HALF_W'(cycle_re);
      acc_im_next = HALF_W'(cycle_im);
    end else begin
      acc_re_next = acc_re + HALF_W'(cycle_re);
      acc_im_next = acc_im + HALF_W'(cycle_im);
    end
  end

  always_ff @(posedge acc_clk) begin
    acc_re <= acc_re_next;
    acc_im <= acc_im_next;
  end

  // early half waits for the late one
  logic signed [HALF_W-1:0] early_re;
  logic signed [HALF_W-1:0] early_im;

  always_ff @(posedge early_clk) begin
    early_re <= acc_re_next;
    early_im <= acc_im_next;
  end

  // outputs
  always_ff @(posedge out_clk) begin
    p_sum <= {PAIR_W'(early_im) + PAIR_W'(acc_im), PAIR_W'(early_re) + PAIR_W'(acc_re)};
    e_sum <= {early_im, early_re};
    l_sum <= {acc_im, acc_re};
  end

endmodule
