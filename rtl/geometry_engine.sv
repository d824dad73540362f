// Predicted direction of a claimed position. One 18 x 25 multiplier, two
// stages deep, runs a fixed schedule of 20 products: the rotation of
// d = P - P_sc, the squares of the normalized components, two Newton steps for
// the inverse square root and the two cosines. A position takes 29 cycles from
// start to done, and the result holds until the validator takes it.
module geometry_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [71:0]  cfg_sc_pos,
  input  logic [143:0] cfg_attitude,

  input  logic         start,
  input  logic [7:0]   start_tag,
  input  logic [23:0]  start_x,
  input  logic [23:0]  start_y,
  input  logic [23:0]  start_z,
  output logic         idle,

  output logic         done,
  input  logic         take,
  output logic [7:0]   tag,
  output logic [15:0]  u_p,
  output logic [15:0]  v_p,
  output logic         behind
);

  localparam int LAST_STEP = 29;

  // seed table: y0 ~ 1/sqrt(sigma) in Q1.16 and y0^2 in Q2.15
  function automatic logic [16:0] seed_root(input int unsigned index);
    longint unsigned target;
    longint unsigned root;
    longint unsigned trial;
    target = (64'd1 << 38) / (2 * index + 1);
    root = 0;
    for (int position = 20; position >= 0; position--) begin
      trial = root + (64'd1 << position);
      if (trial * trial <= target) begin
        root = trial;
      end
    end
    if (4 * target >= (2 * root + 1) * (2 * root + 1)) begin
      root = root + 1;
    end
    if (root > 64'h1_FFFF) begin
      root = 64'h1_FFFF;
    end
    return root[16:0];
  endfunction

  function automatic logic [16:0] seed_square(input int unsigned index);
    longint unsigned root;
    longint unsigned square;
    root = 64'(seed_root(index));
    square = (root * root + (64'd1 << 16)) >> 17;
    if (square > 64'h1_FFFF) begin
      square = 64'h1_FFFF;
    end
    return square[16:0];
  endfunction

  logic [16:0] seed_y0_table [32];
  logic [16:0] seed_y0sq_table [32];

  for (genvar index = 0; index < 32; index++) begin : g_seed
    localparam int unsigned ENTRY = (index < 8) ? 8 : index;
    localparam logic [16:0] ROOT = seed_root(ENTRY);
    localparam logic [16:0] SQUARE = seed_square(ENTRY);
    assign seed_y0_table[index] = ROOT;
    assign seed_y0sq_table[index] = SQUARE;
  end

  // schedule
  logic       busy;
  logic [4:0] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
      done <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      step <= 5'd1;
      done <= 1'b0;
    end else if (done && take) begin
      busy <= 1'b0;
      step <= '0;
      done <= 1'b0;
    end else if (busy && !done) begin
      step <= step + 5'd1;
      done <= (step == 5'(LAST_STEP - 1));
    end
  end

  assign idle = !busy;

  // datapath clock runs from start until done
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start || (busy && !done)),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // accumulate-stage operations
  typedef enum logic [2:0] {
    BASE_ZERO,
    BASE_ACC,
    BASE_ROUND_9,
    BASE_ROUND_16,
    BASE_ROUND_22,
    BASE_ROUND_OUT,
    BASE_THREE,
    BASE_THREE_ROUND
  } base_t;

  typedef enum logic [3:0] {
    DEST_NONE,
    DEST_A_X,
    DEST_A_Y,
    DEST_Y1,
    DEST_Y1SQ,
    DEST_T_X,
    DEST_T_Y,
    DEST_C2,
    DEST_U,
    DEST_V
  } dest_t;

  logic signed [24:0] d_x;
  logic signed [24:0] d_y;
  logic signed [24:0] d_z;
  logic signed [41:0] a_x;
  logic signed [41:0] a_y;
  logic signed [17:0] n_x;
  logic signed [17:0] n_y;
  logic signed [17:0] n_z;
  logic        [23:0] sigma;
  logic               range_k;
  logic        [16:0] y0;
  logic        [16:0] y0sq;
  logic        [16:0] y1;
  logic        [16:0] y1sq;
  logic        [16:0] c2;
  logic signed [24:0] t_x;
  logic signed [24:0] t_y;
  logic signed [42:0] acc;
  logic signed [41:0] a_z;

  // The schedule is decoded one step ahead into one-hot operand selects, so
  // that the issue stage holds only an AND-OR in front of the multiplier.
  typedef enum logic [3:0] {
    A_MATRIX, A_N_X, A_N_Y, A_N_Z, A_Y0SQ, A_Y0, A_Y1, A_Y1SQ, A_C2, A_NONE
  } source_a_t;

  typedef enum logic [3:0] {
    B_D, B_N_X, B_N_Y, B_N_Z, B_SIGMA, B_C1, B_Y1, B_T_X, B_T_Y, B_NONE
  } source_b_t;

  typedef struct packed {
    source_a_t source_a;
    logic [3:0] matrix_entry;
    source_b_t source_b;
    base_t     base;
    logic      negate;
    dest_t     dest;
  } operation_t;

  function automatic operation_t schedule(input logic [4:0] issue_step);
    operation_t operation;
    operation = '{source_a: A_NONE, matrix_entry: 4'd0, source_b: B_NONE, base: BASE_ZERO, negate: 1'b0, dest: DEST_NONE};
    case (issue_step)
      // rotation, one row of M per three products
      5'd2: operation = '{A_MATRIX, 4'd0, B_D, BASE_ZERO, 1'b0, DEST_NONE};
      5'd3: operation = '{A_MATRIX, 4'd1, B_D, BASE_ACC, 1'b0, DEST_NONE};
      5'd4: operation = '{A_MATRIX, 4'd2, B_D, BASE_ACC, 1'b0, DEST_A_X};
      5'd5: operation = '{A_MATRIX, 4'd3, B_D, BASE_ZERO, 1'b0, DEST_NONE};
      5'd6: operation = '{A_MATRIX, 4'd4, B_D, BASE_ACC, 1'b0, DEST_NONE};
      5'd7: operation = '{A_MATRIX, 4'd5, B_D, BASE_ACC, 1'b0, DEST_A_Y};
      5'd8: operation = '{A_MATRIX, 4'd6, B_D, BASE_ZERO, 1'b0, DEST_NONE};
      5'd9: operation = '{A_MATRIX, 4'd7, B_D, BASE_ACC, 1'b0, DEST_NONE};
      5'd10: operation = '{A_MATRIX, 4'd8, B_D, BASE_ACC, 1'b0, DEST_NONE};

      // squared length of the normalized vector
      5'd13: operation = '{A_N_X, 4'd0, B_N_X, BASE_ZERO, 1'b0, DEST_NONE};
      5'd14: operation = '{A_N_Y, 4'd0, B_N_Y, BASE_ACC, 1'b0, DEST_NONE};
      5'd15: operation = '{A_N_Z, 4'd0, B_N_Z, BASE_ACC, 1'b0, DEST_NONE};

      // first Newton step: c1 = 3 - sigma y0^2, y1 = y0 c1 / 2
      5'd18: operation = '{A_Y0SQ, 4'd0, B_SIGMA, BASE_THREE, 1'b1, DEST_NONE};
      5'd20: operation = '{A_Y0, 4'd0, B_C1, BASE_ROUND_22, 1'b0, DEST_Y1};

      // second Newton step, folded into the cosines
      5'd22: operation = '{A_Y1, 4'd0, B_Y1, BASE_ROUND_16, 1'b0, DEST_Y1SQ};
      5'd23: operation = '{A_N_X, 4'd0, B_Y1, BASE_ROUND_9, 1'b0, DEST_T_X};
      5'd24: operation = '{A_Y1SQ, 4'd0, B_SIGMA, BASE_THREE_ROUND, 1'b1, DEST_C2};
      5'd25: operation = '{A_N_Y, 4'd0, B_Y1, BASE_ROUND_9, 1'b0, DEST_T_Y};
      5'd26: operation = '{A_C2, 4'd0, B_T_X, BASE_ROUND_OUT, 1'b0, DEST_U};
      5'd27: operation = '{A_C2, 4'd0, B_T_Y, BASE_ROUND_OUT, 1'b0, DEST_V};
      default: begin
      end
    endcase
    return operation;
  endfunction

  operation_t        next_operation;
  logic        [8:0] select_a;
  logic        [8:0] select_b;
  logic signed [15:0] matrix_operand;
  base_t             issue_base;
  logic              issue_negate;
  dest_t             issue_dest;

  assign next_operation = schedule(step + 5'd1);

  always_ff @(posedge gated_clk) begin
    for (int source = 0; source < 9; source++) begin
      select_a[source] <= (next_operation.source_a == source_a_t'(source));
    end
    for (int source = 0; source < 9; source++) begin
      select_b[source] <= (next_operation.source_b == source_b_t'(source));
    end
    matrix_operand <= '0;
    for (int entry = 0; entry < 9; entry++) begin
      if (next_operation.matrix_entry == 4'(entry)) begin
        matrix_operand <= cfg_attitude[16 * entry +: 16];
      end
    end
    issue_base <= next_operation.base;
    issue_negate <= next_operation.negate;
    issue_dest <= next_operation.dest;
  end

  // issue stage
  logic signed [17:0] operand_a;
  logic signed [24:0] operand_b;

  always_comb begin
    operand_a = '0;
    operand_a = operand_a | (select_a[A_MATRIX] ? 18'(matrix_operand) : 18'd0);
    operand_a = operand_a | (select_a[A_N_X] ? n_x : 18'd0);
    operand_a = operand_a | (select_a[A_N_Y] ? n_y : 18'd0);
    operand_a = operand_a | (select_a[A_N_Z] ? n_z : 18'd0);
    operand_a = operand_a | (select_a[A_Y0SQ] ? {1'b0, y0sq} : 18'd0);
    operand_a = operand_a | (select_a[A_Y0] ? {1'b0, y0} : 18'd0);
    operand_a = operand_a | (select_a[A_Y1] ? {1'b0, y1} : 18'd0);
    operand_a = operand_a | (select_a[A_Y1SQ] ? {1'b0, y1sq} : 18'd0);
    operand_a = operand_a | (select_a[A_C2] ? {1'b0, c2} : 18'd0);
  end

  always_comb begin
    operand_b = '0;
    operand_b = operand_b | (select_b[B_D] ? d_x : 25'd0);
    operand_b = operand_b | (select_b[B_N_X] ? 25'(n_x) : 25'd0);
    operand_b = operand_b | (select_b[B_N_Y] ? 25'(n_y) : 25'd0);
    operand_b = operand_b | (select_b[B_N_Z] ? 25'(n_z) : 25'd0);
    operand_b = operand_b | (select_b[B_SIGMA] ? {1'b0, sigma} : 25'd0);
    operand_b = operand_b | (select_b[B_C1] ? acc[41:17] : 25'd0);
    operand_b = operand_b | (select_b[B_Y1] ? {8'd0, y1} : 25'd0);
    operand_b = operand_b | (select_b[B_T_X] ? t_x : 25'd0);
    operand_b = operand_b | (select_b[B_T_Y] ? t_y : 25'd0);
  end

  // product stage, in two halves of operand_b that the accumulate stage adds
  logic signed [31:0] product_low;
  logic signed [29:0] product_high;
  base_t              product_base;
  logic               product_negate;
  dest_t              product_dest;

  always_ff @(posedge gated_clk) begin
    product_low <= operand_a * $signed({1'b0, operand_b[12:0]});
    product_high <= operand_a * $signed(operand_b[24:13]);
    product_base <= issue_base;
    product_negate <= issue_negate;
    product_dest <= issue_dest;
  end

  // accumulate stage
  logic signed [42:0] base;
  logic signed [42:0] sum;

  always_comb begin
    case (product_base)
      BASE_ACC:         base = acc;
      BASE_ROUND_9:     base = 43'sd1 <<< 9;
      BASE_ROUND_16:    base = 43'sd1 <<< 16;
      BASE_ROUND_22:    base = 43'sd1 <<< 22;
      BASE_ROUND_OUT:   base = range_k ? (43'sd1 <<< 24) : (43'sd1 <<< 23);
      BASE_THREE:       base = 43'sd3 <<< 39;
      BASE_THREE_ROUND: base = (43'sd3 <<< 39) + (43'sd1 <<< 23);
      default:          base = '0;
    endcase
  end

  logic signed [42:0] product;

  assign product = (43'(product_high) <<< 13) + 43'(product_low);
  assign sum = product_negate ? base - product : base + product;

  // format conversions on the way out of the accumulator
  function automatic logic [16:0] clamp_unsigned(input logic signed [42:0] value, input int shift);
    logic signed [42:0] shifted;
    shifted = value >>> shift;
    if (shifted < 0) begin
      return '0;
    end
    if (shifted > 43'sh1_FFFF) begin
      return 17'h1_FFFF;
    end
    return shifted[16:0];
  endfunction

  function automatic logic [15:0] clamp_signed(input logic signed [42:0] value, input logic wide);
    logic signed [42:0] shifted;
    shifted = wide ? (value >>> 25) : (value >>> 24);
    if (shifted < -43'sd32768) begin
      return 16'h8000;
    end
    if (shifted > 43'sd32767) begin
      return 16'h7FFF;
    end
    return shifted[15:0];
  endfunction

  always_ff @(posedge gated_clk) begin
    acc <= sum;
    if (step == 5'd12) begin
      a_x <= a_z;
    end
    case (product_dest)
      DEST_A_X:  a_x <= sum[41:0];
      DEST_A_Y:  a_y <= sum[41:0];
      DEST_Y1:   y1 <= clamp_unsigned(sum, 23);
      DEST_Y1SQ: y1sq <= clamp_unsigned(sum, 17);
      DEST_T_X:  t_x <= sum[34:10];
      DEST_T_Y:  t_y <= sum[34:10];
      DEST_C2:   c2 <= clamp_unsigned(sum, 24);
      DEST_U:    u_p <= clamp_signed(sum, range_k);
      DEST_V:    v_p <= clamp_signed(sum, range_k);
      default: begin
      end
    endcase
  end

  // position in, difference to the spacecraft; the rotation reads the
  // differences in turn from d_x
  always_ff @(posedge gated_clk) begin
    if (start) begin
      tag <= start_tag;
      d_x <= 25'(signed'(start_x));
      d_y <= 25'(signed'(start_y));
      d_z <= 25'(signed'(start_z));
    end else if (step == 5'd1) begin
      d_x <= d_x - 25'(signed'(cfg_sc_pos[23:0]));
      d_y <= d_y - 25'(signed'(cfg_sc_pos[47:24]));
      d_z <= d_z - 25'(signed'(cfg_sc_pos[71:48]));
    end else if (select_b[B_D]) begin
      d_x <= d_y;
      d_y <= d_z;
      d_z <= d_x;
    end
  end

  // common normalization of the rotated vector
  logic        [40:0] sign_change;
  logic        [5:0]  shift;

  assign a_z = acc[41:0];
  assign sign_change = (a_x[40:0] ^ {41{a_x[41]}}) | (a_y[40:0] ^ {41{a_y[41]}}) | (a_z[40:0] ^ {41{a_z[41]}});

  always_comb begin
    shift = 6'd41;
    for (int position = 0; position <= 40; position++) begin
      if (sign_change[position]) begin
        shift = 6'(40 - position);
      end
    end
  end

  // One shifter serves the three components in the order the squares need
  // them: x in step 12 with the new shift, then y and z with the held one.
  // a_x keeps a_z from step 12 on, because the accumulator moves on.
  logic        [5:0]  shift_held;
  logic        [5:0]  shift_used;
  logic signed [41:0] normalize_in;
  logic signed [41:0] normalized;

  assign shift_used = (step == 5'd12) ? shift : shift_held;
  assign normalize_in = (step == 5'd13) ? a_y : a_x;
  assign normalized = normalize_in <<< shift_used;

  always_ff @(posedge gated_clk) begin
    if (step == 5'd12) begin
      n_x <= normalized[41:24];
      shift_held <= shift;
      behind <= (a_z <= 0);
    end
    if (step == 5'd13) begin
      n_y <= normalized[41:24];
    end
    if (step == 5'd14) begin
      n_z <= normalized[41:24];
    end
  end

  // seed from the sum of squares, two octaves of range
  logic [35:0] square_sum;
  logic        square_high;
  logic [23:0] sigma_next;

  assign square_sum = acc[35:0];
  assign square_high = |square_sum[35:34];
  assign sigma_next = square_high ? square_sum[35:12] : square_sum[33:10];

  always_ff @(posedge gated_clk) begin
    if (step == 5'd17) begin
      sigma <= sigma_next;
      range_k <= square_high;
      y0 <= seed_y0_table[sigma_next[23:19]];
      y0sq <= seed_y0sq_table[sigma_next[23:19]];
    end
  end

  // a start only when idle, and no product left in flight once done
  assert property (@(posedge clk) disable iff (!rst_n) !(start && busy))
    else $error("geometry engine started while busy");
  assert property (@(posedge clk) disable iff (!rst_n) !(done && product_dest != DEST_NONE))
    else $error("geometry engine done with a product in flight");

endmodule
