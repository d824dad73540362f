// Screening of SLOTS baselines that share one four-stage pipeline. A pulse's
// sums arrive for all slots at once and slot s enters the pipeline s cycles
// later, reading its value from the pair correlator, which holds it. The
// pipeline normalizes the pulse sum P and the running sum S, tests their
// phase difference, and in its fourth stage updates the slot's state, just in
// time for the same slot's test on the next pulse four cycles later.
module screen_engine
  import aoa_pkg::*;
#(
  parameter int SLOTS = 4,
  parameter int USED_SLOTS = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [7:0]                   cfg_tan_limit,
  input  logic                         pt_valid,
  input  logic                         pt_first,
  input  logic                         pt_last,
  input  logic                         pt_pre,
  input  logic                         pt_allow,
  input  logic [SLOTS*2*PAIR_W-1:0]    p_in,
  input  logic [SLOTS*2*HALF_W-1:0]    e_in,
  input  logic [SLOTS*2*HALF_W-1:0]    l_in,
  output logic [SLOTS*2*SUM_W-1:0]     s_out,
  output logic [SLOTS*COUNT_W-1:0]     n_out,
  output logic [SLOTS*2*HALF_ACC_W-1:0] e_acc,
  output logic [SLOTS*2*HALF_ACC_W-1:0] l_acc,
  output logic                         done,
  input  logic                         taken
);

  localparam int SLOT_W = SLOTS > 1 ? $clog2(SLOTS) : 1;
  localparam int X_W = 21;
  localparam int SCORE_W = 3;
  localparam logic [SCORE_W-1:0] SCORE_MAX = '1;
  localparam logic [COUNT_W-1:0] COUNT_MAX = '1;

  // slot rotation
  logic              busy;
  logic [SLOT_W-1:0] next_slot;
  logic              a_valid;
  logic [SLOT_W-1:0] a_slot;

  assign a_valid = pt_valid || busy;
  assign a_slot = pt_valid ? '0 : next_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      next_slot <= '0;
    end else if (a_valid) begin
      busy <= a_slot != SLOT_W'(SLOTS - 1);
      next_slot <= a_slot + 1'b1;
    end
  end

  // pulse token, kept for the later slots
  logic token_clk;
  logic token_first;
  logic token_last;
  logic token_pre;
  logic token_allow;

  clock_gate u_token_gate (
    .clk         (clk),
    .enable      (pt_valid),
    .test_enable (scan_en),
    .gated_clk   (token_clk)
  );

  always_ff @(posedge token_clk) begin
    token_first <= pt_first;
    token_last <= pt_last;
    token_pre <= pt_pre;
    token_allow <= pt_allow;
  end

  // per-slot state bits that are not outputs
  logic [SLOTS-1:0]         seeded_all;
  logic [SLOTS*SCORE_W-1:0] score_all;

  // stage A: select the slot and normalize P and S
  logic [2*PAIR_W-1:0] a_p;
  logic [2*HALF_W-1:0] a_e;
  logic [2*HALF_W-1:0] a_l;
  logic [2*SUM_W-1:0]  a_s;
  logic [19:0]         a_pn;
  logic [19:0]         a_sn;

  assign a_p = p_in[2*PAIR_W*a_slot +: 2*PAIR_W];
  assign a_e = e_in[2*HALF_W*a_slot +: 2*HALF_W];
  assign a_l = l_in[2*HALF_W*a_slot +: 2*HALF_W];

  assign a_s = s_out[2*SUM_W*a_slot +: 2*SUM_W];

  norm10 #(.W(PAIR_W)) u_norm_p (
    .z  (a_p),
    .zn (a_pn)
  );

  norm10 #(.W(SUM_W)) u_norm_s (
    .z  (a_s),
    .zn (a_sn)
  );

  // stage valid bits
  logic b_valid;
  logic c_valid;
  logic d_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      d_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
      c_valid <= b_valid;
      d_valid <= c_valid;
    end
  end

  logic b_clk;
  logic c_clk;
  logic d_clk;

  clock_gate u_b_gate (
    .clk         (clk),
    .enable      (a_valid),
    .test_enable (scan_en),
    .gated_clk   (b_clk)
  );

  clock_gate u_c_gate (
    .clk         (clk),
    .enable      (b_valid),
    .test_enable (scan_en),
    .gated_clk   (c_clk)
  );

  clock_gate u_d_gate (
    .clk         (clk),
    .enable      (c_valid),
    .test_enable (scan_en),
    .gated_clk   (d_clk)
  );

  // stage B: X = Pn * conj(Sn)
  logic [SLOT_W-1:0]     b_slot;
  logic                  b_first;
  logic                  b_last;
  logic                  b_pre;
  logic                  b_allow;
  logic [2*PAIR_W-1:0]   b_p;
  logic [2*HALF_W-1:0]   b_e;
  logic [2*HALF_W-1:0]   b_l;
  logic signed [9:0]     b_p_re;
  logic signed [9:0]     b_p_im;
  logic signed [9:0]     b_s_re;
  logic signed [9:0]     b_s_im;
  logic signed [19:0]    b_rr;
  logic signed [19:0]    b_ii;
  logic signed [19:0]    b_ir;
  logic signed [19:0]    b_ri;
  logic signed [X_W-1:0] b_x_re;
  logic signed [X_W-1:0] b_x_im;

  always_ff @(posedge b_clk) begin
    b_slot <= a_slot;
    b_first <= pt_valid ? pt_first : token_first;
    b_last <= pt_valid ? pt_last : token_last;
    b_pre <= pt_valid ? pt_pre : token_pre;
    b_allow <= pt_valid ? pt_allow : token_allow;
    b_p <= a_p;
    b_e <= a_e;
    b_l <= a_l;
    b_p_re <= a_pn[9:0];
    b_p_im <= a_pn[19:10];
    b_s_re <= a_sn[9:0];
    b_s_im <= a_sn[19:10];
  end

  assign b_rr = b_p_re * b_s_re;
  assign b_ii = b_p_im * b_s_im;
  assign b_ir = b_p_im * b_s_re;
  assign b_ri = b_p_re * b_s_im;
  assign b_x_re = X_W'(b_rr) + X_W'(b_ii);
  assign b_x_im = X_W'(b_ir) - X_W'(b_ri);

  // stage C: accept when Re X > 0 and 256 |Im X| <= t Re X
  logic [SLOT_W-1:0]     c_slot;
  logic                  c_first;
  logic                  c_last;
  logic                  c_pre;
  logic                  c_allow;
  logic [2*PAIR_W-1:0]   c_p;
  logic [2*HALF_W-1:0]   c_e;
  logic [2*HALF_W-1:0]   c_l;
  logic signed [X_W-1:0] c_x_re;
  logic signed [X_W-1:0] c_x_im;
  logic [X_W-2:0]        c_im_size;
  logic [X_W+6:0]        c_bound;
  logic [X_W+6:0]        c_spread;
  logic                  c_accept;

  always_ff @(posedge c_clk) begin
    c_slot <= b_slot;
    c_first <= b_first;
    c_last <= b_last;
    c_pre <= b_pre;
    c_allow <= b_allow;
    c_p <= b_p;
    c_e <= b_e;
    c_l <= b_l;
    c_x_re <= b_x_re;
    c_x_im <= b_x_im;
  end

  assign c_im_size = c_x_im[X_W-1] ? (X_W-1)'(-c_x_im) : (X_W-1)'(c_x_im);
  assign c_bound = cfg_tan_limit * c_x_re[X_W-2:0];
  assign c_spread = {c_im_size, 8'd0};
  assign c_accept = !c_x_re[X_W-1] && c_x_re != '0 && c_spread <= c_bound;

  // stage D: update the slot's state
  logic [SLOT_W-1:0]   d_slot;
  logic                d_first;
  logic                d_last;
  logic                d_pre;
  logic                d_allow;
  logic [2*PAIR_W-1:0] d_p;
  logic [2*HALF_W-1:0] d_e;
  logic [2*HALF_W-1:0] d_l;
  logic                d_accept;

  always_ff @(posedge d_clk) begin
    d_slot <= c_slot;
    d_first <= c_first;
    d_last <= c_last;
    d_pre <= c_pre;
    d_allow <= c_allow;
    d_p <= c_p;
    d_e <= c_e;
    d_l <= c_l;
    d_accept <= c_accept;
  end

  // state of the slot in stage D
  logic [2*SUM_W-1:0]      cur_s;
  logic [COUNT_W-1:0]      cur_n;
  logic [SCORE_W-1:0]      cur_score;
  logic [2*HALF_ACC_W-1:0] cur_e;
  logic [2*HALF_ACC_W-1:0] cur_l;

  assign cur_s = s_out[2*SUM_W*d_slot +: 2*SUM_W];
  assign cur_n = n_out[COUNT_W*d_slot +: COUNT_W];
  assign cur_score = score_all[SCORE_W*d_slot +: SCORE_W];
  assign cur_e = e_acc[2*HALF_ACC_W*d_slot +: 2*HALF_ACC_W];
  assign cur_l = l_acc[2*HALF_ACC_W*d_slot +: 2*HALF_ACC_W];

  // Seed, accept or reject. The first pulse of a reply finds the slot cleared.
  logic seeded;
  logic seed;
  logic add;
  logic keep;
  logic take;
  logic take_half;

  assign seeded = seeded_all[d_slot] && !d_first;
  assign seed = !seeded || (!d_accept && cur_score == SCORE_W'(1));
  assign add = seeded && d_accept;
  assign keep = d_allow && !seed;
  assign take = d_allow && (seed || add);
  assign take_half = take && d_pre;

  // Each new sum is one addition with masked operands: a seed adds P to
  // zero, a reject adds zero to S, and a filtered first pulse adds zeros.
  logic [2*SUM_W-1:0]      new_s;
  logic [2*HALF_ACC_W-1:0] new_e;
  logic [2*HALF_ACC_W-1:0] new_l;
  logic [COUNT_W-1:0]      new_n;
  logic [SCORE_W-1:0]      new_score;

  assign new_s[SUM_W-1:0] = (cur_s[SUM_W-1:0] & {SUM_W{keep}}) + (SUM_W'($signed(d_p[PAIR_W-1:0])) & {SUM_W{take}});
  assign new_s[2*SUM_W-1:SUM_W] = (cur_s[2*SUM_W-1:SUM_W] & {SUM_W{keep}}) + (SUM_W'($signed(d_p[2*PAIR_W-1:PAIR_W])) & {SUM_W{take}});
  assign new_e[HALF_ACC_W-1:0] = (cur_e[HALF_ACC_W-1:0] & {HALF_ACC_W{keep}}) + (HALF_ACC_W'($signed(d_e[HALF_W-1:0])) & {HALF_ACC_W{take_half}});
  assign new_e[2*HALF_ACC_W-1:HALF_ACC_W] = (cur_e[2*HALF_ACC_W-1:HALF_ACC_W] & {HALF_ACC_W{keep}}) + (HALF_ACC_W'($signed(d_e[2*HALF_W-1:HALF_W])) & {HALF_ACC_W{take_half}});
  assign new_l[HALF_ACC_W-1:0] = (cur_l[HALF_ACC_W-1:0] & {HALF_ACC_W{keep}}) + (HALF_ACC_W'($signed(d_l[HALF_W-1:0])) & {HALF_ACC_W{take_half}});
  assign new_l[2*HALF_ACC_W-1:HALF_ACC_W] = (cur_l[2*HALF_ACC_W-1:HALF_ACC_W] & {HALF_ACC_W{keep}}) + (HALF_ACC_W'($signed(d_l[2*HALF_W-1:HALF_W])) & {HALF_ACC_W{take_half}});

  always_comb begin
    if (!d_allow) begin
      new_n = '0;
      new_score = '0;
    end else if (seed) begin
      new_n = COUNT_W'(1);
      new_score = SCORE_W'(1);
    end else if (add) begin
      new_n = cur_n == COUNT_MAX ? COUNT_MAX : cur_n + 1'b1;
      new_score = cur_score == SCORE_MAX ? SCORE_MAX : cur_score + 1'b1;
    end else begin
      new_n = cur_n;
      new_score = cur_score - 1'b1;
    end
  end

  // state registers, one gated group per slot
  logic write;

  assign write = d_valid && (d_allow || d_first);

  for (genvar s = 0; s < USED_SLOTS; s++) begin : g_slot
    logic                    slot_clk;
    logic [2*SUM_W-1:0]      s_q;
    logic [COUNT_W-1:0]      n_q;
    logic [SCORE_W-1:0]      score_q;
    logic                    seeded_q;
    logic [2*HALF_ACC_W-1:0] e_q;
    logic [2*HALF_ACC_W-1:0] l_q;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (write && d_slot == SLOT_W'(s)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        s_q <= '0;
        n_q <= '0;
        score_q <= '0;
        seeded_q <= 1'b0;
        e_q <= '0;
        l_q <= '0;
      end else begin
        s_q <= new_s;
        n_q <= new_n;
        score_q <= new_score;
        seeded_q <= d_allow;
        e_q <= new_e;
        l_q <= new_l;
      end
    end

    assign s_out[2*SUM_W*s +: 2*SUM_W] = s_q;
    assign n_out[COUNT_W*s +: COUNT_W] = n_q;
    assign e_acc[2*HALF_ACC_W*s +: 2*HALF_ACC_W] = e_q;
    assign l_acc[2*HALF_ACC_W*s +: 2*HALF_ACC_W] = l_q;
    assign score_all[SCORE_W*s +: SCORE_W] = score_q;
    assign seeded_all[s] = seeded_q;
  end

  // An unused slot reads as a cleared baseline and is never written.
  for (genvar s = USED_SLOTS; s < SLOTS; s++) begin : g_unused
    assign s_out[2*SUM_W*s +: 2*SUM_W] = '0;
    assign n_out[COUNT_W*s +: COUNT_W] = '0;
    assign e_acc[2*HALF_ACC_W*s +: 2*HALF_ACC_W] = '0;
    assign l_acc[2*HALF_ACC_W*s +: 2*HALF_ACC_W] = '0;
    assign score_all[SCORE_W*s +: SCORE_W] = '0;
    assign seeded_all[s] = 1'b0;
  end

  // End of reply: the last slot's update of the last pulse, used or not, so
  // that every engine raises done in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else if (taken) begin
      done <= 1'b0;
    end else if (d_valid && d_last && d_slot == SLOT_W'(SLOTS - 1)) begin
      done <= 1'b1;
    end
  end

endmodule
