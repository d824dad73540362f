// Turns a reply's baseline sums into a direction and an arrival time, and keeps
// the calibration offsets. A reply is copied into the input buffer in one
// cycle; two CORDIC engines find the 15 phases while a pair of multipliers
// applies the queued calibration updates and builds the Gram matrices. Coarse
// and fine least-squares solves then run as passes over the baselines on the
// same multipliers, each ending in a normalized 2x2 system and two dividers.
module solver
  import aoa_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // configuration
  input  logic [6:0]   cfg_n_min,
  input  logic [14:0]  cfg_ref_mask,
  input  logic [3:0]   cfg_cal_gain,
  input  logic [191:0] cfg_elem_pos,

  // reply from the sequencer and screening
  input  logic         rep_valid,
  input  logic [7:0]   rep_tag,
  input  logic         rep_pos_expected,
  input  logic         rep_long,
  input  logic         rep_overrun,
  input  logic [15:0]  rep_start,
  input  logic         sums_valid,
  input  logic [NUM_BASE*2*SUM_W-1:0]      sum_s,
  input  logic [NUM_BASE*COUNT_W-1:0]      sum_n,
  input  logic [NUM_BASE*2*HALF_ACC_W-1:0] sum_e,
  input  logic [NUM_BASE*2*HALF_ACC_W-1:0] sum_l,
  output logic         rep_taken,

  // direction to the validator
  output logic         dir_valid,
  input  logic         dir_ready,
  output logic [7:0]   dir_tag,
  output logic         dir_pos_expected,
  output logic [1:0]   dir_status,
  output logic         dir_degraded,
  output logic [11:0]  dir_u,
  output logic [11:0]  dir_v,
  output logic [19:0]  dir_arrival,
  output logic [2:0]   dir_slot,

  // slot return and calibration update
  input  logic         upd_valid,
  output logic         upd_ready,
  input  logic [2:0]   upd_slot,
  input  logic         upd_apply,
  input  logic [15:0]  upd_u,
  input  logic [15:0]  upd_v,

  // calibration offsets
  output logic [239:0] cal_offset,
  input  logic         cal_wr_valid,
  input  logic [3:0]   cal_wr_index,
  input  logic [15:0]  cal_wr_data,
  output logic         ev_cal_update
);

  localparam int S_W = 2 * SUM_W;
  localparam int H_W = 2 * HALF_ACC_W;

  typedef enum logic [4:0] {
    IDLE,
    FRONT,
    GRAM_COARSE,
    NORM_GRAM_COARSE,
    GRAM_REST,
    NORM_GRAM_FINE,
    RHS_COARSE,
    NORM_RHS_COARSE,
    SOLVE_COARSE,
    RHS_REST,
    PREDICT,
    TURNS,
    NORM_RHS_FINE,
    SOLVE_FINE,
    OUTPUT
  } state_t;

  typedef enum logic [2:0] {
    PASS_UPDATE,
    PASS_GRAM,
    PASS_RHS,
    PASS_PREDICT,
    PASS_TURNS,
    PASS_SOLVE
  } pass_t;

  state_t state;
  logic   updates_open;

  // input buffer

  logic take;
  logic loaded;
  logic buffer_full;
  logic [7:0] slot_busy;
  logic [2:0] free_slot;

  logic [NUM_BASE*S_W-1:0]     buf_s;
  logic [NUM_BASE*COUNT_W-1:0] buf_n;
  logic [NUM_BASE*H_W-1:0]     buf_e;
  logic [NUM_BASE*H_W-1:0]     buf_l;
  logic [7:0]                  buf_tag;
  logic                        buf_pos_expected;
  logic                        buf_overrun;
  logic [15:0]                 buf_start;

  // rep_long is left unread, because nothing that the solver computes depends on it
  assign take = rst_n && state == IDLE && slot_busy != 8'hFF && rep_valid && (rep_overrun || sums_valid);
  assign rep_taken = take;

  logic buffer_clk;

  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buf_s <= sum_s;
    buf_n <= sum_n;
    buf_e <= sum_e;
    buf_l <= sum_l;
    buf_tag <= rep_tag;
    buf_pos_expected <= rep_pos_expected;
    buf_overrun <= rep_overrun;
    buf_start <= rep_start;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else begin
      loaded <= take;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(take && buffer_full));

  // weights: a baseline with no accepted pulse has weight 0 at any N_MIN
  logic [14:0] weight;

  for (genvar b = 0; b < NUM_BASE; b++) begin : g_weight
    assign weight[b] = buf_n[COUNT_W*b +: COUNT_W] != '0 && buf_n[COUNT_W*b +: COUNT_W] >= cfg_n_min;
  end

  // Vectors indexed by a 4-bit baseline number get a zero sixteenth entry, so
  // that no select can pass the end of its vector.
  logic [16*S_W-1:0] sums_padded;
  logic [16*H_W-1:0] early_padded;
  logic [16*H_W-1:0] late_padded;
  logic [255:0]      positions_padded;
  logic [15:0]       mask_padded;

  assign sums_padded = {{S_W{1'b0}}, buf_s};
  assign early_padded = {{H_W{1'b0}}, buf_e};
  assign late_padded = {{H_W{1'b0}}, buf_l};
  assign positions_padded = {64'd0, cfg_elem_pos};
  assign mask_padded = {1'b0, cfg_ref_mask};

  // slots and update queue

  logic [2:0]  cur_slot;
  logic [2:0]  queue_slot [8];
  logic [15:0] queue_u [8];
  logic [15:0] queue_v [8];
  logic [2:0]  queue_head;
  logic [3:0]  queue_count;
  logic [3:0]  owed;
  logic        release_slot;
  logic        push;
  logic        pop;
  logic [2:0]  head_slot;
  logic        upd_active;
  logic        upd_start;

  always_comb begin
    free_slot = 3'd0;
    for (int s = 7; s >= 0; s--) begin
      if (!slot_busy[s]) begin
        free_slot = 3'(s);
      end
    end
  end

  // The update queue has an entry for each of the eight slots, and a queued
  // update keeps its slot busy until it is applied, so the queue is never full
  // when an update comes and the validator is never stopped by it.
  assign upd_ready = rst_n;
  assign release_slot = upd_valid && upd_ready && !upd_apply;
  assign push = upd_valid && upd_ready && upd_apply;

  assert property (@(posedge clk) disable iff (!rst_n) !(upd_valid && upd_ready && !slot_busy[upd_slot]));
  assert property (@(posedge clk) disable iff (!rst_n) !(push && queue_count == 4'd8));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_busy <= '0;
      cur_slot <= '0;
      queue_head <= '0;
      queue_count <= '0;
      owed <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (take && free_slot == 3'(s)) begin
          slot_busy[s] <= 1'b1;
        end else if ((release_slot && upd_slot == 3'(s)) || (pop && head_slot == 3'(s))) begin
          slot_busy[s] <= 1'b0;
        end
      end
      if (take) begin
        cur_slot <= free_slot;
      end

      queue_count <= queue_count + 4'(push) - 4'(pop);
      if (pop) begin
        queue_head <= queue_head + 3'd1;
      end

      // updates accepted before the take are applied before this reply's phases are calibrated
      if (take) begin
        owed <= queue_count - 4'(pop);
      end else if (pop && owed != 4'd0) begin
        owed <= owed - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_slot[queue_head + queue_count[2:0]] <= upd_slot;
      queue_u[queue_head + queue_count[2:0]] <= upd_u;
      queue_v[queue_head + queue_count[2:0]] <= upd_v;
    end
  end

  // the head entry's slot is kept in a register of its own for the phase store's read
  always_ff @(posedge clk) begin
    if (push && queue_count == 4'(pop)) begin
      head_slot <= upd_slot;
    end else if (pop) begin
      head_slot <= queue_slot[queue_head + 3'd1];
    end
  end

  // phases

  logic [3:0]         cordic_next;
  logic               stage_valid;
  logic [3:0]         stage_base;
  logic signed [15:0] stage_x;
  logic signed [15:0] stage_y;
  logic signed [15:0] norm_x;
  logic signed [15:0] norm_y;
  logic [3:0]         cordic_ahead;
  logic [S_W-1:0]     selected_sum;
  logic [1:0]         engine_load;
  logic [1:0]         engine_running;
  logic [1:0]         engine_done;
  logic [15:0]        engine_phase [2];
  logic [3:0]         engine_base [2];
  logic               refill;
  logic [14:0]        phase_write;
  logic [14:0]        phase_done;

  // The next sum to normalize is selected a cycle ahead, so that the wide read
  // of the buffer ends in a register. While idle it follows the inputs, which
  // the take copies into the buffer.
  assign cordic_ahead = refill ? cordic_next + 4'd1 : cordic_next;

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      selected_sum <= sum_s[S_W-1:0];
    end else if (refill) begin
      selected_sum <= sums_padded[S_W*cordic_ahead +: S_W];
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(state == IDLE && cordic_next != 4'd15));

  cordic_normalize u_normalize (
    .re (selected_sum[SUM_W-1:0]),
    .im (selected_sum[S_W-1:SUM_W]),
    .x  (norm_x),
    .y  (norm_y)
  );

  // even baselines go to engine 0 and odd ones to engine 1
  for (genvar e = 0; e < 2; e++) begin : g_engine
    assign engine_load[e] = stage_valid && stage_base[0] == 1'(e) && !engine_running[e];

    cordic_vector u_cordic (
      .clk     (clk),
      .rst_n   (rst_n),
      .load    (engine_load[e]),
      .x_in    (stage_x),
      .y_in    (stage_y),
      .running (engine_running[e]),
      .done    (engine_done[e]),
      .phase   (engine_phase[e])
    );

    always_ff @(posedge clk) begin
      if (engine_load[e]) begin
        engine_base[e] <= stage_base;
      end
    end
  end

  assign refill = cordic_next != 4'd15 && (!stage_valid || engine_load != 2'b00);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cordic_next <= 4'd15;
      stage_valid <= 1'b0;
      phase_done <= '0;
    end else begin
      if (take && !rep_overrun) begin
        cordic_next <= '0;
      end else if (refill) begin
        cordic_next <= cordic_next + 4'd1;
      end
      if (refill) begin
        stage_valid <= 1'b1;
      end else if (engine_load != 2'b00) begin
        stage_valid <= 1'b0;
      end
      if (take) begin
        phase_done <= '0;
      end else begin
        phase_done <= phase_done | phase_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      stage_base <= cordic_next;
      stage_x <= norm_x;
      stage_y <= norm_y;
    end
  end

  for (genvar b = 0; b < NUM_BASE; b++) begin : g_phase_write
    assign phase_write[b] = engine_done[b % 2] && engine_base[b % 2] == 4'(b);
  end

  // phase store

  logic [2:0]  read_slot;
  logic [3:0]  read_base;
  logic [2:0]  weight_slot;
  logic [15:0] stored_phase;
  logic [14:0] read_weights;

  solver_store u_store (
    .clk          (clk),
    .scan_en      (scan_en),
    .phase_slot   (cur_slot),
    .phase_write  (phase_write),
    .phase_even   (engine_phase[0]),
    .phase_odd    (engine_phase[1]),
    .weight_write (loaded),
    .weight_slot  (cur_slot),
    .weight_in    (buf_overrun ? 15'd0 : weight),
    .phase_read_slot  (read_slot),
    .phase_read_base  (read_base),
    .weight_read_slot (weight_slot),
    .read_phase       (stored_phase),
    .read_weights     (read_weights)
  );

  // arrival time

  logic        arrival_busy;
  logic        arrival_dividing;
  logic [3:0]  arrival_index;
  logic [3:0]  arrival_ahead;
  logic [24:0] early_total;
  logic [24:0] late_total;
  logic [19:0] arrival;
  logic [H_W-1:0] early_pair;
  logic [H_W-1:0] late_pair;
  logic [20:0] early_re;
  logic [20:0] early_im;
  logic [20:0] late_re;
  logic [20:0] late_im;
  logic [25:0] both_total;
  logic [30:0] arrival_dividend;
  logic        arrival_start;

  // the half sums of the next step are selected a cycle ahead
  assign arrival_ahead = loaded ? 4'd0 : arrival_busy && arrival_index != 4'd15 ? arrival_index + 4'd1 : arrival_index;

  always_ff @(posedge clk) begin
    if (loaded || arrival_busy) begin
      early_pair <= early_padded[H_W*arrival_ahead +: H_W];
      late_pair <= late_padded[H_W*arrival_ahead +: H_W];
    end
  end

  assign early_re = early_pair[20] ? -early_pair[20:0] : early_pair[20:0];
  assign early_im = early_pair[41] ? -early_pair[41:21] : early_pair[41:21];
  assign late_re = late_pair[20] ? -late_pair[20:0] : late_pair[20:0];
  assign late_im = late_pair[41] ? -late_pair[41:21] : late_pair[41:21];

  // f + 8 = floor((33 L + E) / (2 (L + E))), which is never negative
  assign both_total = 26'(early_total) + 26'(late_total);
  assign arrival_dividend = (31'(late_total) << 5) + 31'(late_total) + 31'(early_total);
  assign arrival_start = arrival_busy && !arrival_dividing && arrival_index == 4'd15 && both_total != '0;

  // multiplier passes

  logic        issue_active;
  pass_t       issue_pass;
  logic        issue_coarse;
  logic [4:0]  issue_index;
  logic [4:0]  issue_last;
  logic        issue_fire;
  logic [3:0]  issue_base;
  logic [1:0]  issue_sub;
  logic        pass_start;
  pass_t       pass_next;
  logic        pass_coarse;
  logic [4:0]  pass_last;
  logic        issue_ready;
  logic [4:0]  next_index;
  logic [3:0]  next_base;
  logic [1:0]  next_sub;

  assign issue_fire = issue_active && (issue_pass != PASS_RHS || issue_ready);

  // A pass always starts at index 0, so the next issue's baseline is known a
  // cycle ahead. The baseline, its element pair, its phase and its offset are
  // read then and wait in registers.
  assign next_index = !issue_active ? 5'd0 : issue_fire ? issue_index + 5'd1 : issue_index;
  assign next_base = issue_pass == PASS_GRAM ? next_index[4:1] : next_index[3:0];
  assign next_sub = issue_pass == PASS_GRAM ? {1'b0, next_index[0]} : next_index[1:0];

  always_ff @(posedge clk) begin
    issue_base <= next_base;
    issue_sub <= next_sub;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      issue_pass <= PASS_UPDATE;
      issue_coarse <= 1'b0;
      issue_index <= '0;
      issue_last <= '0;
    end else if (pass_start) begin
      issue_active <= 1'b1;
      issue_pass <= pass_next;
      issue_coarse <= pass_coarse;
      issue_index <= '0;
      issue_last <= pass_last;
    end else if (issue_fire) begin
      issue_active <= issue_index != issue_last;
      issue_index <= issue_index + 5'd1;
    end
  end

  // baseline geometry
  logic [2:0]         elem_a;
  logic [2:0]         elem_c;
  logic signed [16:0] base_x;
  logic signed [16:0] base_y;

  always_ff @(posedge clk) begin
    case (next_base)
      4'd0:    {elem_a, elem_c} <= {3'd0, 3'd1};
      4'd1:    {elem_a, elem_c} <= {3'd0, 3'd2};
      4'd2:    {elem_a, elem_c} <= {3'd0, 3'd3};
      4'd3:    {elem_a, elem_c} <= {3'd0, 3'd4};
      4'd4:    {elem_a, elem_c} <= {3'd0, 3'd5};
      4'd5:    {elem_a, elem_c} <= {3'd1, 3'd2};
      4'd6:    {elem_a, elem_c} <= {3'd1, 3'd3};
      4'd7:    {elem_a, elem_c} <= {3'd1, 3'd4};
      4'd8:    {elem_a, elem_c} <= {3'd1, 3'd5};
      4'd9:    {elem_a, elem_c} <= {3'd2, 3'd3};
      4'd10:   {elem_a, elem_c} <= {3'd2, 3'd4};
      4'd11:   {elem_a, elem_c} <= {3'd2, 3'd5};
      4'd12:   {elem_a, elem_c} <= {3'd3, 3'd4};
      4'd13:   {elem_a, elem_c} <= {3'd3, 3'd5};
      default: {elem_a, elem_c} <= {3'd4, 3'd5};
    endcase
  end

  assign base_x = 17'($signed(positions_padded[32*elem_a +: 16])) - 17'($signed(positions_padded[32*elem_c +: 16]));
  assign base_y = 17'($signed(positions_padded[32*elem_a+16 +: 16])) - 17'($signed(positions_padded[32*elem_c+16 +: 16]));

  // calibrated phase
  logic [15:0]        cal [15];
  logic [255:0]       offsets_padded;
  logic [15:0]        weights_padded;
  logic [3:0]         base_after;
  logic [15:0]        write_padded;
  logic [15:0]        done_next;
  logic               read_bypass;
  logic [15:0]        read_phase;
  logic [15:0]        read_offset;
  logic [15:0]        issue_phase;
  logic [15:0]        issue_offset;
  logic signed [15:0] psi;
  logic               issue_weight;
  logic               issue_select;

  assign offsets_padded = {16'd0, cal_offset};
  assign weights_padded = {1'b0, read_weights};
  assign write_padded = {1'b0, phase_write};
  assign done_next = {1'b0, phase_done | phase_write};

  // Passes that read phases or offsets step one baseline an issue, so the
  // read takes the baseline after issue_base from a register, with no adder.
  assign read_base = !issue_active ? 4'd0 : issue_fire ? base_after : issue_base;

  always_ff @(posedge clk) begin
    base_after <= read_base + 4'd1;
  end

  // Updates only run in IDLE, FRONT and OUTPUT, which updates_open marks, and
  // no other pass reads phases there. Updates read the head slot of the queue.
  assign read_slot = updates_open ? head_slot : cur_slot;

  // a phase or an AHB offset written in this cycle is taken from the write
  assign read_bypass = write_padded[read_base] && read_slot == cur_slot;
  assign read_phase = read_bypass ? engine_phase[read_base[0]] : stored_phase;
  assign read_offset = cal_wr_valid && cal_wr_index == read_base ? cal_wr_data : offsets_padded[16*read_base +: 16];

  // the phase of the next issue is in the store
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_ready <= 1'b0;
    end else begin
      issue_ready <= done_next[read_base];
    end
  end

  always_ff @(posedge clk) begin
    issue_phase <= read_phase;
    issue_offset <= read_offset;
  end

  assign psi = issue_phase - issue_offset;

  // The read misses the offset writes of updates, which is safe because no
  // pass reads an offset while updates run.
  assert property (@(posedge clk) disable iff (!rst_n) updates_open == (state == IDLE || state == FRONT || state == OUTPUT));
  assert property (@(posedge clk) disable iff (!rst_n) !(upd_active && !updates_open));

  assign weight_slot = issue_pass == PASS_UPDATE ? head_slot : cur_slot;
  assign issue_weight = weights_padded[issue_base];

  always_comb begin
    case (issue_pass)
      PASS_GRAM, PASS_RHS: issue_select = issue_weight && (mask_padded[issue_base] == issue_coarse);
      PASS_UPDATE, PASS_TURNS: issue_select = issue_weight;
      default: issue_select = 1'b1;
    endcase
  end

  // normalized systems and coarse solution
  logic signed [16:0] coarse_xx;
  logic signed [16:0] coarse_xy;
  logic signed [16:0] coarse_yy;
  logic signed [16:0] fine_xx;
  logic signed [16:0] fine_xy;
  logic signed [16:0] fine_yy;
  logic signed [16:0] rhs_x;
  logic signed [16:0] rhs_y;
  logic signed [15:0] u_coarse;
  logic signed [15:0] v_coarse;
  logic signed [8:0]  turns [15];
  logic [143:0]       turns_padded;
  logic signed [16:0] gram_xx;
  logic signed [16:0] gram_xy;
  logic signed [16:0] gram_yy;

  assign gram_xx = issue_coarse ? coarse_xx : fine_xx;
  assign gram_xy = issue_coarse ? coarse_xy : fine_xy;
  assign gram_yy = issue_coarse ? coarse_yy : fine_yy;

  // operands
  logic signed [16:0] operand_a0;
  logic signed [16:0] operand_b0;
  logic signed [16:0] operand_a1;
  logic signed [16:0] operand_b1;
  logic signed [16:0] next_a0;
  logic signed [16:0] next_b0;
  logic signed [16:0] next_a1;
  logic signed [16:0] next_b1;

  always_comb begin
    next_a0 = base_x;
    next_a1 = base_y;
    next_b0 = base_x;
    next_b1 = base_y;
    case (issue_pass)
      PASS_UPDATE: begin
        next_b0 = 17'($signed(queue_u[queue_head]));
        next_b1 = 17'($signed(queue_v[queue_head]));
      end
      PASS_GRAM: begin
        if (issue_sub[0]) begin
          next_b0 = base_y;
        end
      end
      PASS_RHS: begin
        next_b0 = 17'(psi);
        next_b1 = 17'(psi);
      end
      PASS_PREDICT: begin
        next_b0 = 17'(u_coarse);
        next_b1 = 17'(v_coarse);
      end
      PASS_TURNS: begin
        next_b0 = 17'($signed(turns_padded[9*issue_base +: 9]));
        next_b1 = 17'($signed(turns_padded[9*issue_base +: 9]));
      end
      default: begin
        next_a1 = gram_xy;
        case (issue_sub)
          2'd0: begin
            next_a0 = gram_xx;
            next_b0 = gram_yy;
            next_b1 = gram_xy;
          end
          2'd1: begin
            next_a0 = gram_yy;
            next_b0 = rhs_x;
            next_b1 = rhs_y;
          end
          default: begin
            next_a0 = gram_xx;
            next_b0 = rhs_y;
            next_b1 = rhs_x;
          end
        endcase
      end
    endcase
  end

  // pipeline tags: issue, partial products, products, update write
  logic        tag1_valid;
  logic        tag2_valid;
  logic        tag3_valid;
  logic        tag4_valid;
  pass_t       tag1_pass;
  pass_t       tag2_pass;
  pass_t       tag3_pass;
  logic [3:0]  tag1_base;
  logic [3:0]  tag2_base;
  logic [3:0]  tag3_base;
  logic [3:0]  tag4_base;
  logic [1:0]  tag1_sub;
  logic [1:0]  tag2_sub;
  logic [1:0]  tag3_sub;
  logic        tag1_select;
  logic        tag2_select;
  logic        tag3_select;
  logic        tag4_select;
  logic [15:0] tag1_phase;
  logic [15:0] tag2_phase;
  logic [15:0] tag3_phase;
  logic [15:0] tag4_difference;
  logic [15:0] tag4_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
      tag3_valid <= 1'b0;
      tag4_valid <= 1'b0;
    end else begin
      tag1_valid <= issue_fire;
      tag2_valid <= tag1_valid;
      tag3_valid <= tag2_valid;
      tag4_valid <= tag3_valid && tag3_pass == PASS_UPDATE;
    end
  end

  always_ff @(posedge clk) begin
    operand_a0 <= next_a0;
    operand_b0 <= next_b0;
    operand_a1 <= next_a1;
    operand_b1 <= next_b1;
    tag1_pass <= issue_pass;
    tag1_base <= issue_base;
    tag1_sub <= issue_sub;
    tag1_select <= issue_select;
    tag1_phase <= issue_pass == PASS_UPDATE ? issue_phase : psi;
    tag2_pass <= tag1_pass;
    tag2_base <= tag1_base;
    tag2_sub <= tag1_sub;
    tag2_select <= tag1_select;
    tag2_phase <= tag1_phase;
    tag3_pass <= tag2_pass;
    tag3_base <= tag2_base;
    tag3_sub <= tag2_sub;
    tag3_select <= tag2_select;
    tag3_phase <= tag2_phase;
  end

  logic signed [33:0] product0;
  logic signed [33:0] product1;

  solver_multiplier u_multiplier0 (
    .clk     (clk),
    .a       (operand_a0),
    .b       (operand_b0),
    .product (product0)
  );

  solver_multiplier u_multiplier1 (
    .clk     (clk),
    .a       (operand_a1),
    .b       (operand_b1),
    .product (product1)
  );

  logic pipe_empty;

  assign pipe_empty = !tag1_valid && !tag2_valid && !tag3_valid;

  // product consumers

  logic signed [44:0] acc0;
  logic signed [44:0] acc1;
  logic signed [36:0] acc2;
  logic               acc_clear;
  logic signed [34:0] product_sum;
  logic signed [34:0] product_difference;
  logic signed [36:0] turn_sum;
  logic signed [34:0] update_sum;
  logic signed [34:0] system_det;
  logic signed [34:0] system_nu;
  logic signed [34:0] system_nv;
  logic               system_ready;

  assign product_sum = 35'(product0) + 35'(product1);
  assign product_difference = 35'(product0) - 35'(product1);
  assign turn_sum = 37'(product_sum) - (37'($signed(tag3_phase)) <<< 9) + 37'sd16777216;
  assign update_sum = product_sum + 35'sd256;

  always_ff @(posedge clk) begin
    if (acc_clear) begin
      acc0 <= '0;
      acc1 <= '0;
      acc2 <= '0;
    end else if (tag3_valid && tag3_select) begin
      case (tag3_pass)
        PASS_GRAM: begin
          if (tag3_sub[0]) begin
            acc2 <= acc2 + 37'(product0);
          end else begin
            acc0 <= acc0 + 45'(product0);
            acc1 <= acc1 + 45'(product1);
          end
        end
        PASS_RHS: begin
          acc0 <= acc0 + 45'(product0);
          acc1 <= acc1 + 45'(product1);
        end
        PASS_TURNS: begin
          acc0 <= acc0 + (45'(product0) <<< 16);
          acc1 <= acc1 + (45'(product1) <<< 16);
        end
        default: begin
        end
      endcase
    end
  end

  for (genvar b = 0; b < NUM_BASE; b++) begin : g_turns
    always_ff @(posedge clk) begin
      if (tag3_valid && tag3_pass == PASS_PREDICT && tag3_base == 4'(b)) begin
        turns[b] <= turn_sum[33:25];
      end
    end

    assign turns_padded[9*b +: 9] = turns[b];
  end

  assign turns_padded[143:135] = '0;

  always_ff @(posedge clk) begin
    if (tag3_valid && tag3_pass == PASS_SOLVE) begin
      case (tag3_sub)
        2'd0: system_det <= product_difference;
        2'd1: system_nu <= product_difference;
        default: system_nv <= product_difference;
      endcase
    end
    tag4_base <= tag3_base;
    tag4_select <= tag3_select;
    tag4_difference <= tag3_phase - update_sum[24:9];
    tag4_offset <= cal_wr_valid && cal_wr_index == tag3_base ? cal_wr_data : offsets_padded[16*tag3_base +: 16];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      system_ready <= 1'b0;
    end else begin
      system_ready <= tag3_valid && tag3_pass == PASS_SOLVE && tag3_sub == 2'd2;
    end
  end

  // calibration offsets

  logic signed [15:0] residual;
  logic signed [15:0] correction;
  logic [15:0]        cal_next;

  // The offset is read a cycle ahead, with an AHB write of that cycle. The
  // update's own write in that cycle is always to the baseline before.
  assign residual = tag4_difference - tag4_offset;
  assign correction = residual >>> cfg_cal_gain;
  assign cal_next = tag4_offset + correction;
  assign ev_cal_update = tag4_valid && tag4_base == 4'd14;
  assign pop = ev_cal_update;

  // an AHB write in the same cycle as an update of the same offset wins
  for (genvar b = 0; b < NUM_BASE; b++) begin : g_cal
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cal[b] <= '0;
      end else if (cal_wr_valid && cal_wr_index == 4'(b)) begin
        cal[b] <= cal_wr_data;
      end else if (tag4_valid && tag4_select && tag4_base == 4'(b)) begin
        cal[b] <= cal_next;
      end
    end

    assign cal_offset[16*b +: 16] = cal[b];
  end

  assign upd_start = !upd_active && !issue_active && queue_count != 4'd0
                     && (state == IDLE || state == OUTPUT || (state == FRONT && owed != 4'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_active <= 1'b0;
    end else if (upd_start) begin
      upd_active <= 1'b1;
    end else if (pop) begin
      upd_active <= 1'b0;
    end
  end

  // normalization

  logic [2:0]         norm_step;
  logic [4:0]         gram_shift;
  logic [4:0]         shift_coarse;
  logic [4:0]         shift_fine;
  logic [35:0]        gram_bits;
  logic signed [44:0] norm_in;
  logic [4:0]         norm_amount;
  logic signed [44:0] norm_out;
  logic               norm_fits;
  logic               norm_rhs;

  assign gram_bits = acc0[35:0] | acc1[35:0];

  always_comb begin
    gram_shift = '0;
    for (int i = 16; i < 36; i++) begin
      if (gram_bits[i]) begin
        gram_shift = 5'(i - 15);
      end
    end
  end

  assign norm_rhs = state == NORM_RHS_COARSE || state == NORM_RHS_FINE;

  always_comb begin
    if (norm_rhs) begin
      norm_in = norm_step[0] ? acc1 : acc0;
    end else begin
      case (norm_step)
        3'd1:    norm_in = acc0;
        3'd2:    norm_in = acc1;
        default: norm_in = 45'(acc2);
      endcase
    end
    if (state == NORM_GRAM_COARSE || state == NORM_GRAM_FINE) begin
      norm_amount = state == NORM_GRAM_COARSE ? shift_coarse : shift_fine;
    end else begin
      norm_amount = (state == NORM_RHS_COARSE ? shift_coarse : shift_fine) + 5'd8;
    end
  end

  assign norm_out = norm_in >>> norm_amount;
  assign norm_fits = norm_out[44:16] == '0 || norm_out[44:16] == '1;

  // dividers

  logic        solve_start;
  logic        singular;
  logic        divide_wait;
  logic        div_u_busy;
  logic        div_v_busy;
  logic        div_u_overflow;
  logic        div_v_overflow;
  logic [16:0] div_u_quotient;
  logic [16:0] div_v_quotient;
  logic [34:0] nu_magnitude;
  logic [34:0] nv_magnitude;

  assign singular = system_det < 35'sd262144;
  assign solve_start = system_ready && !singular;
  assign nu_magnitude = system_nu[34] ? -system_nu : system_nu;
  assign nv_magnitude = system_nv[34] ? -system_nv : system_nv;

  solver_divider u_divider_u (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (solve_start),
    .dividend_high ({nu_magnitude[33:0], 1'b0}),
    .dividend_low  ('0),
    .divisor       (system_det[31:0]),
    .busy          (div_u_busy),
    .overflow      (div_u_overflow),
    .quotient      (div_u_quotient)
  );

  // the second divider also finds the arrival offset, long before any solve
  solver_divider u_divider_v (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (solve_start || arrival_start),
    .dividend_high (arrival_start ? 35'(arrival_dividend[30:17]) : {nv_magnitude[33:0], 1'b0}),
    .dividend_low  (arrival_start ? arrival_dividend[16:0] : 17'd0),
    .divisor       (arrival_start ? {5'd0, both_total, 1'b0} : system_det[31:0]),
    .busy          (div_v_busy),
    .overflow      (div_v_overflow),
    .quotient      (div_v_quotient)
  );

  // results rounded and saturated
  logic [17:0]        u_round16;
  logic [17:0]        v_round16;
  logic [17:0]        u_round12;
  logic [17:0]        v_round12;
  logic signed [15:0] u_scaled16;
  logic signed [15:0] v_scaled16;
  logic signed [11:0] u_scaled12;
  logic signed [11:0] v_scaled12;

  assign u_round16 = div_u_overflow ? 18'h10000 : 18'((18'(div_u_quotient) + 18'd1) >> 1);
  assign v_round16 = div_v_overflow ? 18'h10000 : 18'((18'(div_v_quotient) + 18'd1) >> 1);
  assign u_round12 = div_u_overflow ? 18'h10000 : 18'((18'(div_u_quotient) + 18'd16) >> 5);
  assign v_round12 = div_v_overflow ? 18'h10000 : 18'((18'(div_v_quotient) + 18'd16) >> 5);

  always_comb begin
    if (system_nu[34]) begin
      u_scaled16 = u_round16 >= 18'h8000 ? 16'sh8000 : -16'(u_round16);
      u_scaled12 = u_round12 >= 18'h800 ? 12'sh800 : -12'(u_round12);
    end else begin
      u_scaled16 = u_round16 >= 18'h8000 ? 16'sh7FFF : 16'(u_round16);
      u_scaled12 = u_round12 >= 18'h800 ? 12'sh7FF : 12'(u_round12);
    end
    if (system_nv[34]) begin
      v_scaled16 = v_round16 >= 18'h8000 ? 16'sh8000 : -16'(v_round16);
      v_scaled12 = v_round12 >= 18'h800 ? 12'sh800 : -12'(v_round12);
    end else begin
      v_scaled16 = v_round16 >= 18'h8000 ? 16'sh7FFF : 16'(v_round16);
      v_scaled12 = v_round12 >= 18'h800 ? 12'sh7FF : 12'(v_round12);
    end
  end

  // sequence

  logic               result_unsolved;
  logic [1:0]         result_status;
  logic               result_degraded;
  logic signed [11:0] result_u;
  logic signed [11:0] result_v;
  logic               system_done;
  logic               output_load;

  assign output_load = state == OUTPUT && !loaded && !arrival_busy && (!dir_valid || dir_ready);

  always_comb begin
    pass_start = upd_start;
    pass_next = PASS_UPDATE;
    pass_coarse = 1'b0;
    pass_last = 5'd14;
    acc_clear = 1'b0;
    case (state)
      FRONT: begin
        if (owed == 4'd0 && !upd_active) begin
          pass_start = 1'b1;
          pass_next = PASS_GRAM;
          pass_coarse = 1'b1;
          pass_last = 5'd29;
          acc_clear = 1'b1;
        end
      end
      NORM_GRAM_COARSE: begin
        if (norm_step == 3'd3) begin
          pass_start = 1'b1;
          pass_next = PASS_GRAM;
          pass_last = 5'd29;
        end
      end
      NORM_GRAM_FINE: begin
        if (norm_step == 3'd3) begin
          pass_start = 1'b1;
          pass_next = PASS_RHS;
          pass_coarse = 1'b1;
          acc_clear = 1'b1;
        end
      end
      NORM_RHS_COARSE: begin
        if (norm_step == 3'd1 && norm_fits) begin
          pass_start = 1'b1;
          pass_next = PASS_SOLVE;
          pass_coarse = 1'b1;
          pass_last = 5'd2;
        end
      end
      SOLVE_COARSE: begin
        if (!issue_active) begin
          pass_start = 1'b1;
          pass_next = PASS_RHS;
        end
      end
      RHS_REST: begin
        if (!issue_active && pipe_empty && system_done && !divide_wait && !singular) begin
          pass_start = 1'b1;
          pass_next = PASS_PREDICT;
        end
      end
      PREDICT: begin
        if (!issue_active && pipe_empty) begin
          pass_start = 1'b1;
          pass_next = PASS_TURNS;
        end
      end
      NORM_RHS_FINE: begin
        if (norm_step == 3'd1 && norm_fits) begin
          pass_start = 1'b1;
          pass_next = PASS_SOLVE;
          pass_last = 5'd2;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      updates_open <= 1'b1;
      norm_step <= '0;
      buffer_full <= 1'b0;
      system_done <= 1'b0;
      divide_wait <= 1'b0;
      result_unsolved <= 1'b0;
    end else begin
      if (system_ready) begin
        system_done <= 1'b1;
        divide_wait <= !singular;
        result_unsolved <= result_unsolved || singular;
      end else if (divide_wait && !div_u_busy && !div_v_busy) begin
        divide_wait <= 1'b0;
      end
      if (pass_start && pass_next == PASS_SOLVE) begin
        system_done <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (take) begin
            state <= rep_overrun ? OUTPUT : FRONT;
            buffer_full <= 1'b1;
            result_unsolved <= 1'b0;
          end
        end
        FRONT: begin
          if (pass_start && pass_next == PASS_GRAM) begin
            state <= GRAM_COARSE;
            updates_open <= 1'b0;
          end
        end
        GRAM_COARSE, GRAM_REST, RHS_COARSE, TURNS: begin
          if (!issue_active && pipe_empty) begin
            norm_step <= '0;
            case (state)
              GRAM_COARSE: state <= NORM_GRAM_COARSE;
              GRAM_REST: state <= NORM_GRAM_FINE;
              RHS_COARSE: state <= NORM_RHS_COARSE;
              default: state <= NORM_RHS_FINE;
            endcase
          end
        end
        NORM_GRAM_COARSE, NORM_GRAM_FINE: begin
          norm_step <= norm_step + 3'd1;
          if (norm_step == 3'd3) begin
            state <= state == NORM_GRAM_COARSE ? GRAM_REST : RHS_COARSE;
          end
        end
        NORM_RHS_COARSE, NORM_RHS_FINE: begin
          norm_step <= norm_step + 3'd1;
          if (!norm_fits) begin
            result_unsolved <= 1'b1;
            state <= OUTPUT;
            updates_open <= 1'b1;
          end else if (norm_step == 3'd1) begin
            state <= state == NORM_RHS_COARSE ? SOLVE_COARSE : SOLVE_FINE;
          end
        end
        SOLVE_COARSE: begin
          if (!issue_active) begin
            state <= RHS_REST;
          end
        end
        RHS_REST: begin
          if (!issue_active && pipe_empty && system_done && !divide_wait) begin
            state <= result_unsolved ? OUTPUT : PREDICT;
            updates_open <= result_unsolved;
          end
        end
        PREDICT: begin
          if (!issue_active && pipe_empty) begin
            state <= TURNS;
          end
        end
        SOLVE_FINE: begin
          if (!issue_active && system_done && !divide_wait) begin
            state <= OUTPUT;
            updates_open <= 1'b1;
          end
        end
        OUTPUT: begin
          if (output_load) begin
            state <= IDLE;
            buffer_full <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
          updates_open <= 1'b1;
        end
      endcase
    end
  end

  // normalized operands and solutions
  always_ff @(posedge clk) begin
    case (state)
      NORM_GRAM_COARSE, NORM_GRAM_FINE: begin
        case (norm_step)
          3'd0: begin
            if (state == NORM_GRAM_COARSE) begin
              shift_coarse <= gram_shift;
            end else begin
              shift_fine <= gram_shift;
            end
          end
          3'd1: begin
            if (state == NORM_GRAM_COARSE) begin
              coarse_xx <= norm_out[16:0];
            end else begin
              fine_xx <= norm_out[16:0];
            end
          end
          3'd2: begin
            if (state == NORM_GRAM_COARSE) begin
              coarse_yy <= norm_out[16:0];
            end else begin
              fine_yy <= norm_out[16:0];
            end
          end
          default: begin
            if (state == NORM_GRAM_COARSE) begin
              coarse_xy <= norm_out[16:0];
            end else begin
              fine_xy <= norm_out[16:0];
            end
          end
        endcase
      end
      NORM_RHS_COARSE, NORM_RHS_FINE: begin
        if (norm_step == 3'd0) begin
          rhs_x <= norm_out[16:0];
        end else begin
          rhs_y <= norm_out[16:0];
        end
      end
      RHS_REST: begin
        u_coarse <= u_scaled16;
        v_coarse <= v_scaled16;
      end
      SOLVE_FINE: begin
        result_u <= u_scaled12;
        result_v <= v_scaled12;
      end
      default: begin
      end
    endcase
  end

  // arrival sequence

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_busy <= 1'b0;
      arrival_dividing <= 1'b0;
      arrival_index <= '0;
    end else if (loaded) begin
      arrival_busy <= !buf_overrun;
      arrival_dividing <= 1'b0;
      arrival_index <= '0;
    end else if (arrival_busy) begin
      if (arrival_index != 4'd15) begin
        arrival_index <= arrival_index + 4'd1;
      end else if (!arrival_dividing) begin
        arrival_dividing <= both_total != '0;
        arrival_busy <= both_total != '0;
      end else if (!div_v_busy) begin
        arrival_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (loaded) begin
      early_total <= '0;
      late_total <= '0;
      arrival <= {buf_start, 4'd0};
    end else if (arrival_busy && arrival_index != 4'd15) begin
      early_total <= early_total + 25'(early_re) + 25'(early_im);
      late_total <= late_total + 25'(late_re) + 25'(late_im);
    end else if (arrival_busy && arrival_dividing && !div_v_busy) begin
      arrival <= {buf_start, 4'd0} + 20'($signed({1'b0, (div_v_quotient > 17'd15 ? 4'd15 : div_v_quotient[3:0])}) - 6'sd8);
    end
  end

  // direction

  assign result_status = buf_overrun ? DIR_OVERRUN : result_unsolved ? DIR_UNSOLVED : DIR_SOLVED;

  always_ff @(posedge clk) begin
    if (loaded) begin
      result_degraded <= !buf_overrun && weight != 15'h7FFF;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dir_valid <= 1'b0;
      dir_tag <= '0;
      dir_pos_expected <= 1'b0;
      dir_status <= DIR_SOLVED;
      dir_degraded <= 1'b0;
      dir_u <= '0;
      dir_v <= '0;
      dir_arrival <= '0;
      dir_slot <= '0;
    end else if (output_load) begin
      dir_valid <= 1'b1;
      dir_tag <= buf_tag;
      dir_pos_expected <= buf_pos_expected;
      dir_status <= result_status;
      dir_degraded <= result_degraded;
      dir_u <= result_status == DIR_SOLVED ? result_u : '0;
      dir_v <= result_status == DIR_SOLVED ? result_v : '0;
      dir_arrival <= arrival;
      dir_slot <= cur_slot;
    end else if (dir_ready) begin
      dir_valid <= 1'b0;
    end
  end

endmodule
