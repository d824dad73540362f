// Pairs solver directions with claimed positions by tag and sends one report
// per direction. A position goes through the geometry engine first and only its
// prediction is stored. Each cycle in which the report path can take a report
// the controller does one action, in priority order: the engine's result, the
// offered direction, an expired direction, an expired position. Reports then
// pass through validator_compare, which is stalled together with the timer
// whenever the report queue is full or the solver cannot take the slot.
module validator
  import aoa_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [23:0]  cfg_timeout,
  input  logic [15:0]  cfg_window,
  input  logic [15:0]  cfg_tight_window,
  input  logic [71:0]  cfg_sc_pos,
  input  logic [143:0] cfg_attitude,

  input  logic         pos_valid,
  output logic         pos_ready,
  input  logic [7:0]   pos_tag,
  input  logic [23:0]  pos_x,
  input  logic [23:0]  pos_y,
  input  logic [23:0]  pos_z,

  input  logic         dir_valid,
  output logic         dir_ready,
  input  logic [7:0]   dir_tag,
  input  logic         dir_pos_expected,
  input  logic [1:0]   dir_status,
  input  logic         dir_degraded,
  input  logic [11:0]  dir_u,
  input  logic [11:0]  dir_v,
  input  logic [19:0]  dir_arrival,
  input  logic [2:0]   dir_slot,

  output logic         upd_valid,
  input  logic         upd_ready,
  output logic [2:0]   upd_slot,
  output logic         upd_apply,
  output logic [15:0]  upd_u,
  output logic [15:0]  upd_v,

  output logic         rq_push,
  output logic [63:0]  rq_data,
  input  logic         rq_full,

  output logic         ev_report,
  output logic         ev_overrun,
  output logic         ev_pos_dropped,
  output logic         ev_pos_timeout
);

  localparam int DIR_ENTRIES = 4;
  localparam int POS_ENTRIES = 8;

  // The validator runs when a report can leave. The queue shows full while the
  // core is in reset, so nothing runs then.
  logic run;

  assign run = !rq_full && upd_ready;

  // geometry engine
  logic        engine_idle;
  logic        engine_done;
  logic        engine_take;
  logic [7:0]  engine_tag;
  logic [15:0] engine_u_p;
  logic [15:0] engine_v_p;
  logic        engine_behind;

  assign pos_ready = rst_n && !rq_full && engine_idle;

  geometry_engine u_geometry_engine (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cfg_sc_pos   (cfg_sc_pos),
    .cfg_attitude (cfg_attitude),
    .start        (pos_valid && pos_ready),
    .start_tag    (pos_tag),
    .start_x      (pos_x),
    .start_y      (pos_y),
    .start_z      (pos_z),
    .idle         (engine_idle),
    .done         (engine_done),
    .take         (engine_take),
    .tag          (engine_tag),
    .u_p          (engine_u_p),
    .v_p          (engine_v_p),
    .behind       (engine_behind)
  );

  // timer, held while the validator stalls
  logic [23:0] now;
  logic [23:0] deadline;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now <= '0;
    end else if (run) begin
      now <= now + 24'd1;
    end
  end

  assign deadline = now + cfg_timeout;

  // table state
  logic [DIR_ENTRIES-1:0] dir_entry_valid;
  logic [DIR_ENTRIES-1:0] dir_entry_expired;
  logic [7:0]             dir_entry_tag [DIR_ENTRIES];
  logic                   dir_entry_degraded [DIR_ENTRIES];
  logic [11:0]            dir_entry_u [DIR_ENTRIES];
  logic [11:0]            dir_entry_v [DIR_ENTRIES];
  logic [19:0]            dir_entry_arrival [DIR_ENTRIES];
  logic [2:0]             dir_entry_slot [DIR_ENTRIES];
  logic [23:0]            dir_entry_deadline [DIR_ENTRIES];
  logic [DIR_ENTRIES-1:0] dir_order [DIR_ENTRIES];

  logic [POS_ENTRIES-1:0] pos_entry_valid;
  logic [POS_ENTRIES-1:0] pos_entry_expired;
  logic [7:0]             pos_entry_tag [POS_ENTRIES];
  logic [15:0]            pos_entry_u_p [POS_ENTRIES];
  logic [15:0]            pos_entry_v_p [POS_ENTRIES];
  logic                   pos_entry_behind [POS_ENTRIES];
  logic [23:0]            pos_entry_deadline [POS_ENTRIES];
  logic [POS_ENTRIES-1:0] pos_order [POS_ENTRIES];

  // expiry: the timer has reached the deadline now or earlier
  logic [DIR_ENTRIES-1:0] dir_expired_now;
  logic [POS_ENTRIES-1:0] pos_expired_now;

  always_comb begin
    for (int entry = 0; entry < DIR_ENTRIES; entry++) begin
      dir_expired_now[entry] = dir_entry_valid[entry] && (dir_entry_expired[entry] || dir_entry_deadline[entry] == now);
    end
    for (int entry = 0; entry < POS_ENTRIES; entry++) begin
      pos_expired_now[entry] = pos_entry_valid[entry] && (pos_entry_expired[entry] || pos_entry_deadline[entry] == now);
    end
  end

  // tag matches among waiting entries
  logic [DIR_ENTRIES-1:0] dir_match;
  logic [POS_ENTRIES-1:0] pos_match;

  always_comb begin
    for (int entry = 0; entry < DIR_ENTRIES; entry++) begin
      dir_match[entry] = dir_entry_valid[entry] && !dir_expired_now[entry] && dir_entry_tag[entry] == engine_tag;
    end
    for (int entry = 0; entry < POS_ENTRIES; entry++) begin
      pos_match[entry] = pos_entry_valid[entry] && !pos_expired_now[entry] && pos_entry_tag[entry] == dir_tag;
    end
  end

  // actions, one a cycle
  logic dir_immediate;
  logic position_action;
  logic direction_action;
  logic idle_action;
  logic dir_timeout_action;
  logic pos_timeout_action;

  assign dir_ready = rst_n && run && !engine_done;
  assign dir_immediate = dir_status != DIR_SOLVED || !dir_pos_expected;
  assign position_action = run && engine_done;
  assign direction_action = dir_valid && dir_ready;
  assign idle_action = run && !engine_done && !dir_valid;
  assign dir_timeout_action = idle_action && (|dir_expired_now);
  assign pos_timeout_action = idle_action && !(|dir_expired_now) && (|pos_expired_now);
  assign engine_take = position_action;

  logic pair_on_position;
  logic store_position;
  logic pair_on_direction;
  logic store_direction;
  logic evict_direction;
  logic report_immediate;

  assign pair_on_position = position_action && (|dir_match);
  assign store_position = position_action && !(|dir_match);
  assign report_immediate = direction_action && dir_immediate;
  assign pair_on_direction = direction_action && !dir_immediate && (|pos_match);
  assign store_direction = direction_action && !dir_immediate && !(|pos_match);
  assign evict_direction = store_direction && (&dir_entry_valid);

  // oldest entry of a set, from the order of writes
  logic [DIR_ENTRIES-1:0] dir_candidates;
  logic [DIR_ENTRIES-1:0] dir_pick;
  logic [POS_ENTRIES-1:0] pos_candidates;
  logic [POS_ENTRIES-1:0] pos_pick;

  assign dir_candidates = position_action ? dir_match : (direction_action ? dir_entry_valid : dir_expired_now);
  assign pos_candidates = direction_action ? pos_match : (position_action ? pos_entry_valid : pos_expired_now);

  always_comb begin
    for (int entry = 0; entry < DIR_ENTRIES; entry++) begin
      dir_pick[entry] = dir_candidates[entry];
      for (int other = 0; other < DIR_ENTRIES; other++) begin
        if (other != entry && dir_candidates[other] && dir_order[other][entry]) begin
          dir_pick[entry] = 1'b0;
        end
      end
    end
    for (int entry = 0; entry < POS_ENTRIES; entry++) begin
      pos_pick[entry] = pos_candidates[entry];
      for (int other = 0; other < POS_ENTRIES; other++) begin
        if (other != entry && pos_candidates[other] && pos_order[other][entry]) begin
          pos_pick[entry] = 1'b0;
        end
      end
    end
  end

  // first free entry
  logic [DIR_ENTRIES-1:0] dir_free;
  logic [POS_ENTRIES-1:0] pos_free;

  always_comb begin
    dir_free = '0;
    for (int entry = DIR_ENTRIES - 1; entry >= 0; entry--) begin
      if (!dir_entry_valid[entry]) begin
        dir_free = DIR_ENTRIES'(1) << entry;
      end
    end
    pos_free = '0;
    for (int entry = POS_ENTRIES - 1; entry >= 0; entry--) begin
      if (!pos_entry_valid[entry]) begin
        pos_free = POS_ENTRIES'(1) << entry;
      end
    end
  end

  // writes and leaves
  logic [DIR_ENTRIES-1:0] dir_write;
  logic [DIR_ENTRIES-1:0] dir_leave;
  logic [POS_ENTRIES-1:0] pos_write;
  logic [POS_ENTRIES-1:0] pos_leave;

  assign dir_write = store_direction ? ((&dir_entry_valid) ? dir_pick : dir_free) : '0;
  assign dir_leave = (pair_on_position || dir_timeout_action) ? dir_pick : '0;
  assign pos_write = store_position ? ((&pos_entry_valid) ? pos_pick : pos_free) : '0;
  assign pos_leave = (pair_on_direction || pos_timeout_action) ? pos_pick : '0;

  assign ev_pos_dropped = (store_position && (&pos_entry_valid)) || pos_timeout_action;

  // table control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dir_entry_valid <= '0;
      dir_entry_expired <= '0;
      pos_entry_valid <= '0;
      pos_entry_expired <= '0;
      for (int entry = 0; entry < DIR_ENTRIES; entry++) begin
        dir_order[entry] <= '0;
      end
      for (int entry = 0; entry < POS_ENTRIES; entry++) begin
        pos_order[entry] <= '0;
      end
    end else begin
      dir_entry_valid <= (dir_entry_valid & ~dir_leave) | dir_write;
      dir_entry_expired <= dir_expired_now & ~dir_leave & ~dir_write;
      pos_entry_valid <= (pos_entry_valid & ~pos_leave) | pos_write;
      pos_entry_expired <= pos_expired_now & ~pos_leave & ~pos_write;

      // dir_order[a][b]: entry a was written before entry b
      for (int entry = 0; entry < DIR_ENTRIES; entry++) begin
        if (dir_write[entry]) begin
          for (int other = 0; other < DIR_ENTRIES; other++) begin
            dir_order[entry][other] <= 1'b0;
            dir_order[other][entry] <= (other != entry);
          end
        end
      end
      for (int entry = 0; entry < POS_ENTRIES; entry++) begin
        if (pos_write[entry]) begin
          for (int other = 0; other < POS_ENTRIES; other++) begin
            pos_order[entry][other] <= 1'b0;
            pos_order[other][entry] <= (other != entry);
          end
        end
      end
    end
  end

  // entry data, clocked only when written
  for (genvar entry = 0; entry < DIR_ENTRIES; entry++) begin : g_dir_entry
    logic        entry_clk;
    logic [7:0]  tag_q;
    logic        degraded_q;
    logic [11:0] u_q;
    logic [11:0] v_q;
    logic [19:0] arrival_q;
    logic [2:0]  slot_q;
    logic [23:0] deadline_q;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (dir_write[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tag_q <= dir_tag;
      degraded_q <= dir_degraded;
      u_q <= dir_u;
      v_q <= dir_v;
      arrival_q <= dir_arrival;
      slot_q <= dir_slot;
      deadline_q <= deadline;
    end

    assign dir_entry_tag[entry] = tag_q;
    assign dir_entry_degraded[entry] = degraded_q;
    assign dir_entry_u[entry] = u_q;
    assign dir_entry_v[entry] = v_q;
    assign dir_entry_arrival[entry] = arrival_q;
    assign dir_entry_slot[entry] = slot_q;
    assign dir_entry_deadline[entry] = deadline_q;
  end

  for (genvar entry = 0; entry < POS_ENTRIES; entry++) begin : g_pos_entry
    logic        entry_clk;
    logic [7:0]  tag_q;
    logic [15:0] u_p_q;
    logic [15:0] v_p_q;
    logic        behind_q;
    logic [23:0] deadline_q;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (pos_write[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tag_q <= engine_tag;
      u_p_q <= engine_u_p;
      v_p_q <= engine_v_p;
      behind_q <= engine_behind;
      deadline_q <= deadline;
    end

    assign pos_entry_tag[entry] = tag_q;
    assign pos_entry_u_p[entry] = u_p_q;
    assign pos_entry_v_p[entry] = v_p_q;
    assign pos_entry_behind[entry] = behind_q;
    assign pos_entry_deadline[entry] = deadline_q;
  end

  // picked entries
  logic [7:0]  picked_dir_tag;
  logic        picked_dir_degraded;
  logic [11:0] picked_dir_u;
  logic [11:0] picked_dir_v;
  logic [19:0] picked_dir_arrival;
  logic [2:0]  picked_dir_slot;
  logic [15:0] picked_pos_u_p;
  logic [15:0] picked_pos_v_p;
  logic        picked_pos_behind;

  always_comb begin
    picked_dir_tag = '0;
    picked_dir_degraded = 1'b0;
    picked_dir_u = '0;
    picked_dir_v = '0;
    picked_dir_arrival = '0;
    picked_dir_slot = '0;
    for (int entry = 0; entry < DIR_ENTRIES; entry++) begin
      if (dir_pick[entry]) begin
        picked_dir_tag = dir_entry_tag[entry];
        picked_dir_degraded = dir_entry_degraded[entry];
        picked_dir_u = dir_entry_u[entry];
        picked_dir_v = dir_entry_v[entry];
        picked_dir_arrival = dir_entry_arrival[entry];
        picked_dir_slot = dir_entry_slot[entry];
      end
    end
    picked_pos_u_p = '0;
    picked_pos_v_p = '0;
    picked_pos_behind = 1'b0;
    for (int entry = 0; entry < POS_ENTRIES; entry++) begin
      if (pos_pick[entry]) begin
        picked_pos_u_p = pos_entry_u_p[entry];
        picked_pos_v_p = pos_entry_v_p[entry];
        picked_pos_behind = pos_entry_behind[entry];
      end
    end
  end

  // report request
  logic       request;
  logic       request_from_port;
  logic [2:0] immediate_verdict;

  assign request = report_immediate || pair_on_direction || evict_direction || pair_on_position || dir_timeout_action;
  assign request_from_port = direction_action && !evict_direction;

  always_comb begin
    if (dir_status == DIR_UNSOLVED) begin
      immediate_verdict = VERDICT_UNSOLVED;
    end else if (dir_status != DIR_SOLVED) begin
      immediate_verdict = VERDICT_OVERRUN;
    end else begin
      immediate_verdict = VERDICT_NO_POSITION;
    end
  end

  logic        report_valid;
  logic [63:0] report_data;
  logic [2:0]  report_slot;
  logic        report_apply;
  logic [15:0] report_u_p;
  logic [15:0] report_v_p;

  validator_compare u_compare (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cfg_window       (cfg_window),
    .cfg_tight_window (cfg_tight_window),
    .advance          (run),
    .request          (request),
    .request_paired   (pair_on_direction || pair_on_position),
    .request_verdict  (report_immediate ? immediate_verdict : VERDICT_POS_TIMEOUT),
    .request_tag      (request_from_port ? dir_tag : picked_dir_tag),
    .request_degraded (request_from_port ? dir_degraded : picked_dir_degraded),
    .request_u        (request_from_port ? dir_u : picked_dir_u),
    .request_v        (request_from_port ? dir_v : picked_dir_v),
    .request_arrival  (request_from_port ? dir_arrival : picked_dir_arrival),
    .request_slot     (request_from_port ? dir_slot : picked_dir_slot),
    .request_u_p      (pair_on_direction ? picked_pos_u_p : engine_u_p),
    .request_v_p      (pair_on_direction ? picked_pos_v_p : engine_v_p),
    .request_behind   (pair_on_direction ? picked_pos_behind : engine_behind),
    .report_valid     (report_valid),
    .report_data      (report_data),
    .report_slot      (report_slot),
    .report_apply     (report_apply),
    .report_u_p       (report_u_p),
    .report_v_p       (report_v_p)
  );

  // report push and slot return in the same cycle
  assign rq_push = report_valid && run;
  assign rq_data = report_data;
  assign upd_valid = report_valid && rst_n && !rq_full;
  assign upd_slot = report_slot;
  assign upd_apply = report_apply;
  assign upd_u = report_u_p;
  assign upd_v = report_v_p;

  assign ev_report = rq_push;
  assign ev_overrun = rq_push && report_data[55:53] == VERDICT_OVERRUN;
  assign ev_pos_timeout = rq_push && report_data[55:53] == VERDICT_POS_TIMEOUT;

  // Latency check. These registers are read only by the assertions, so
  // synthesis removes them. Latency counts cycles in which the validator runs,
  // which equals real time while the report queue has room (upd_ready is
  // high whenever the core is out of reset).
  localparam int STAGES = 5;
  localparam int PUSH_LIMIT = 39;

  logic [31:0]                   run_cycles;
  logic [31:0]                   engine_start;
  logic [DIR_ENTRIES-1:0] [31:0] dir_start;
  logic [POS_ENTRIES-1:0] [31:0] pos_start;
  logic [STAGES-1:0] [31:0]      stage_start;
  logic [STAGES-1:0]             stage_paired;
  logic [STAGES-1:0]             stage_request;
  logic [31:0]                   picked_dir_start;
  logic [31:0]                   picked_pos_start;
  logic [31:0]                   push_latency;
  logic [3:0]                    actions;

  always_comb begin
    picked_dir_start = '0;
    for (int entry = 0; entry < DIR_ENTRIES; entry++) begin
      if (dir_pick[entry]) begin
        picked_dir_start = dir_start[entry];
      end
    end
    picked_pos_start = '0;
    for (int entry = 0; entry < POS_ENTRIES; entry++) begin
      if (pos_pick[entry]) begin
        picked_pos_start = pos_start[entry];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_cycles <= '0;
      stage_paired <= '0;
      stage_request <= '0;
    end else if (run) begin
      run_cycles <= run_cycles + 32'd1;
      stage_paired <= {stage_paired[STAGES-2:0], pair_on_direction || pair_on_position};
      stage_request <= {stage_request[STAGES-2:0], request};
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      for (int stage = STAGES - 1; stage > 0; stage--) begin
        stage_start[stage] <= stage_start[stage - 1];
      end
      if (pair_on_position) begin
        stage_start[0] <= (picked_dir_start > engine_start) ? picked_dir_start : engine_start;
      end else begin
        stage_start[0] <= (picked_pos_start > run_cycles) ? picked_pos_start : run_cycles;
      end
    end
    if (pos_valid && pos_ready) begin
      engine_start <= run_cycles;
    end
    for (int entry = 0; entry < DIR_ENTRIES; entry++) begin
      if (dir_write[entry]) begin
        dir_start[entry] <= run_cycles;
      end
    end
    for (int entry = 0; entry < POS_ENTRIES; entry++) begin
      if (pos_write[entry]) begin
        pos_start[entry] <= engine_start;
      end
    end
  end

  assign push_latency = run_cycles - stage_start[STAGES-1];
  assign actions = {position_action, direction_action, dir_timeout_action, pos_timeout_action};

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(rq_push && stage_paired[STAGES-1] && push_latency > 32'(PUSH_LIMIT)))
    else $error("report of tag %0d pushed %0d cycles after its later event", rq_data[63:56], push_latency);

  assert property (@(posedge clk) disable iff (!rst_n) (actions & (actions - 4'd1)) == 4'd0)
    else $error("more than one validator action in a cycle");

  // a waiting direction and a waiting position never share a tag
  for (genvar dir_entry = 0; dir_entry < DIR_ENTRIES; dir_entry++) begin : g_dir_check
    for (genvar pos_entry = 0; pos_entry < POS_ENTRIES; pos_entry++) begin : g_pos_check
      assert property (@(posedge clk) disable iff (!rst_n)
                       !(dir_entry_valid[dir_entry] && !dir_expired_now[dir_entry] && pos_entry_valid[pos_entry]
                         && !pos_expired_now[pos_entry] && dir_entry_tag[dir_entry] == pos_entry_tag[pos_entry]))
        else $error("direction and position with tag %0d both waiting", dir_entry_tag[dir_entry]);
    end
  end

endmodule
