// Report stages behind the validator's tables. A report enters with its
// direction, and for a pairing with the prediction, and leaves five advances
// later as the 64-bit report word and its slot return. The stages move only
// when the validator runs, so nothing in flight is lost while the queue is full.
module validator_compare
  import aoa_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [15:0] cfg_window,
  input  logic [15:0] cfg_tight_window,

  input  logic        advance,
  input  logic        request,
  input  logic        request_paired,
  input  logic [2:0]  request_verdict,
  input  logic [7:0]  request_tag,
  input  logic        request_degraded,
  input  logic [11:0] request_u,
  input  logic [11:0] request_v,
  input  logic [19:0] request_arrival,
  input  logic [2:0]  request_slot,
  input  logic [15:0] request_u_p,
  input  logic [15:0] request_v_p,
  input  logic        request_behind,

  output logic        report_valid,
  output logic [63:0] report_data,
  output logic [2:0]  report_slot,
  output logic        report_apply,
  output logic [15:0] report_u_p,
  output logic [15:0] report_v_p
);

  typedef struct packed {
    logic        paired;
    logic [2:0]  verdict;
    logic [7:0]  tag;
    logic        degraded;
    logic [11:0] u;
    logic [11:0] v;
    logic [19:0] arrival;
    logic [2:0]  slot;
    logic [15:0] u_p;
    logic [15:0] v_p;
    logic        behind;
  } fields_t;

  logic    [4:0] stage_valid;
  fields_t       fields_1;
  fields_t       fields_2;
  fields_t       fields_3;
  fields_t       fields_4;

  // stage clock runs while anything is in flight
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (advance && (request || (|stage_valid))),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:0], request};
    end
  end

  // stage 1: request
  always_ff @(posedge gated_clk) begin
    fields_1.paired <= request_paired;
    fields_1.verdict <= request_verdict;
    fields_1.tag <= request_tag;
    fields_1.degraded <= request_degraded;
    fields_1.u <= request_u;
    fields_1.v <= request_v;
    fields_1.arrival <= request_arrival;
    fields_1.slot <= request_slot;
    fields_1.u_p <= request_u_p;
    fields_1.v_p <= request_v_p;
    fields_1.behind <= request_behind;
  end

  // stage 2: prediction rounded half up to 1/2048, less the direction
  logic signed [17:0] offset_u;
  logic signed [17:0] offset_v;
  logic signed [13:0] error_u;
  logic signed [13:0] error_v;

  assign offset_u = 18'(signed'(fields_1.u_p)) + 18'sd8 - (18'(signed'(fields_1.u)) <<< 4);
  assign offset_v = 18'(signed'(fields_1.v_p)) + 18'sd8 - (18'(signed'(fields_1.v)) <<< 4);

  always_ff @(posedge gated_clk) begin
    fields_2 <= fields_1;
    error_u <= 14'(offset_u >>> 4);
    error_v <= 14'(offset_v >>> 4);
  end

  // stage 3: squared error, at most 2 * 4096^2
  logic [25:0] error_square;

  always_ff @(posedge gated_clk) begin
    fields_3 <= fields_2;
    error_square <= 26'(28'(error_u) * 28'(error_u) + 28'(error_v) * 28'(error_v));
  end

  logic [13:0] root_input;
  logic        root_saturated;

  assign root_input = error_square[13:0];
  assign root_saturated = |error_square[25:14];

  // stages 4 and 5: window compares, and the integer square root, restoring,
  // four bits then three
  logic [3:0] root_upper;
  logic [9:0] remainder_upper;
  logic [9:0] trial_remainder_upper;
  logic [9:0] trial_upper;

  always_comb begin
    root_upper = '0;
    remainder_upper = '0;
    for (int position = 6; position >= 3; position--) begin
      trial_remainder_upper = {remainder_upper[7:0], root_input[2 * position +: 2]};
      trial_upper = {4'd0, root_upper, 2'b01};
      root_upper = {root_upper[2:0], 1'b0};
      if (trial_remainder_upper >= trial_upper) begin
        remainder_upper = trial_remainder_upper - trial_upper;
        root_upper[0] = 1'b1;
      end else begin
        remainder_upper = trial_remainder_upper;
      end
    end
  end

  logic [3:0] root_4;
  logic [9:0] remainder_4;
  logic [5:0] root_input_4;
  logic       root_saturated_4;
  logic       inside_window_4;
  logic       inside_tight_4;

  always_ff @(posedge gated_clk) begin
    fields_4 <= fields_3;
    root_4 <= root_upper;
    remainder_4 <= remainder_upper;
    root_input_4 <= root_input[5:0];
    root_saturated_4 <= root_saturated;
    inside_window_4 <= (error_square <= 26'(cfg_window));
    inside_tight_4 <= (error_square <= 26'(cfg_tight_window));
  end

  logic [6:0] root;
  logic [9:0] remainder;
  logic [9:0] trial_remainder;
  logic [9:0] trial;

  always_comb begin
    root = {3'd0, root_4};
    remainder = remainder_4;
    for (int position = 2; position >= 0; position--) begin
      trial_remainder = {remainder[7:0], root_input_4[2 * position +: 2]};
      trial = {1'b0, root, 2'b01};
      root = {root[5:0], 1'b0};
      if (trial_remainder >= trial) begin
        remainder = trial_remainder - trial;
        root[0] = 1'b1;
      end else begin
        remainder = trial_remainder;
      end
    end
  end

  // verdict and report word
  logic [2:0] verdict;
  logic [6:0] angular_error;
  logic       calibrated;

  always_comb begin
    verdict = fields_4.verdict;
    angular_error = '0;
    calibrated = 1'b0;
    if (fields_4.paired) begin
      if (fields_4.behind) begin
        verdict = VERDICT_BEHIND;
      end else begin
        verdict = inside_window_4 ? VERDICT_CONSISTENT : VERDICT_INCONSISTENT;
        angular_error = root_saturated_4 ? 7'd127 : root;
        calibrated = inside_window_4 && inside_tight_4;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    report_data <= {fields_4.tag, verdict, fields_4.degraded, calibrated, fields_4.u, fields_4.v,
                    angular_error, fields_4.arrival};
    report_slot <= fields_4.slot;
    report_apply <= calibrated;
    report_u_p <= calibrated ? fields_4.u_p : '0;
    report_v_p <= calibrated ? fields_4.v_p : '0;
  end

  assign report_valid = stage_valid[4];

endmodule
