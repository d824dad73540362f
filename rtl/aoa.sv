// Mode S reply angle-of-arrival validator. Samples from six elements fill
// per-element rings; each decoded reply is read back pulse by pulse, its 15
// baseline correlations are screened and solved for a direction, and the
// direction is checked against the reply's claimed position.
module aoa
  import aoa_pkg::*;
(
  // clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  // samples
  input  logic         smp_valid,
  input  logic [95:0]  smp_data,

  // descriptors
  input  logic         dsc_valid,
  output logic         dsc_ready,
  input  logic [7:0]   dsc_tag,
  input  logic [15:0]  dsc_age,
  input  logic         dsc_long,
  input  logic         dsc_pos_expected,
  input  logic [111:0] dsc_bits,
  input  logic [15:0]  dsc_reserved,

  // claimed positions
  input  logic         pos_valid,
  output logic         pos_ready,
  input  logic [7:0]   pos_tag,
  input  logic [23:0]  pos_x,
  input  logic [23:0]  pos_y,
  input  logic [23:0]  pos_z,

  // crossing bus
  input  logic [263:0] xbus_in,
  output logic [263:0] xbus_out,

  // reports
  output logic         rpt_valid,
  input  logic         rpt_ready,
  output logic [63:0]  rpt_data,

  // registers
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  output logic         irq,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Scan chains are stitched in the layout; the RTL only reserves the ports.
  assign scan_out = '0;

  // core reset
  // The second stage resets the register bridge's core side and is the level
  // that the fabric side sees. Every other unit takes a copy of its own,
  // released one cycle later: the register block, capture, the sequencer,
  // the report queue, the solver and the validator, then one for each ring,
  // pair and screening engine.
  localparam int RST_REGS = 0;
  localparam int RST_CAPTURE = 1;
  localparam int RST_SEQUENCER = 2;
  localparam int RST_REPORT = 3;
  localparam int RST_SOLVER = 4;
  localparam int RST_VALIDATOR = 5;
  localparam int RST_RING = 6;
  localparam int RST_PAIR = RST_RING + NUM_ELEM;
  localparam int RST_SCREEN = RST_PAIR + NUM_BASE;
  localparam int RST_COPIES = RST_SCREEN + NUM_ENGINE;

  logic                  core_rst_sync_n;
  logic [RST_COPIES-1:0] core_rst_copy_n;

  reset_sync #(
    .COPIES (RST_COPIES)
  ) u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_sync_n),
    .rst_copy_n (core_rst_copy_n)
  );

  // register interface and configuration
  logic         reg_req;
  logic         reg_write;
  logic [11:2]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_rsp;
  logic [31:0]  reg_rdata;
  logic         reg_error;
  logic         irq_core;

  logic [7:0]   cfg_tan_limit;
  logic [6:0]   cfg_n_min;
  logic [14:0]  cfg_ref_mask;
  logic [3:0]   cfg_cal_gain;
  logic [191:0] cfg_elem_pos;
  logic [23:0]  cfg_timeout;
  logic [15:0]  cfg_window;
  logic [15:0]  cfg_tight_window;
  logic [71:0]  cfg_sc_pos;
  logic [143:0] cfg_attitude;

  logic [239:0] cal_offset;
  logic         cal_wr_valid;
  logic [3:0]   cal_wr_index;
  logic [15:0]  cal_wr_data;

  logic         ev_report;
  logic         ev_overrun;
  logic         ev_pos_dropped;
  logic         ev_pos_timeout;
  logic         ev_cal_update;

  ahb_bridge u_ahb_bridge (
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rsp       (reg_rsp),
    .reg_rdata     (reg_rdata),
    .reg_error     (reg_error),
    .irq_core      (irq_core)
  );

  regs u_regs (
    .clk              (core_clk),
    .rst_n            (core_rst_copy_n[RST_REGS]),
    .scan_en          (scan_en),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rsp          (reg_rsp),
    .reg_rdata        (reg_rdata),
    .reg_error        (reg_error),
    .irq_core         (irq_core),
    .cfg_tan_limit    (cfg_tan_limit),
    .cfg_n_min        (cfg_n_min),
    .cfg_ref_mask     (cfg_ref_mask),
    .cfg_cal_gain     (cfg_cal_gain),
    .cfg_elem_pos     (cfg_elem_pos),
    .cfg_timeout      (cfg_timeout),
    .cfg_window       (cfg_window),
    .cfg_tight_window (cfg_tight_window),
    .cfg_sc_pos       (cfg_sc_pos),
    .cfg_attitude     (cfg_attitude),
    .cal_offset       (cal_offset),
    .cal_wr_valid     (cal_wr_valid),
    .cal_wr_index     (cal_wr_index),
    .cal_wr_data      (cal_wr_data),
    .ev_report        (ev_report),
    .ev_overrun       (ev_overrun),
    .ev_pos_dropped   (ev_pos_dropped),
    .ev_pos_timeout   (ev_pos_timeout),
    .ev_cal_update    (ev_cal_update)
  );

  // capture
  logic         strobe;
  logic [15:0]  sample_count;
  logic [11:0]  ring_fill;
  logic         wr_valid;
  logic [1:0]   wr_macro;
  logic [7:0]   wr_row;
  logic [383:0] wr_data;

  capture u_capture (
    .clk          (core_clk),
    .rst_n        (core_rst_copy_n[RST_CAPTURE]),
    .scan_en      (scan_en),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .strobe       (strobe),
    .sample_count (sample_count),
    .ring_fill    (ring_fill),
    .wr_valid     (wr_valid),
    .wr_macro     (wr_macro),
    .wr_row       (wr_row),
    .wr_data      (wr_data)
  );

  // descriptor queue and pulse schedule
  logic         rd_en;
  logic [23:0]  rd_row;
  logic [1:0]   rd_rot;
  logic [1:0]   rd_phase;
  logic         pt_valid;
  logic         pt_first;
  logic         pt_last;
  logic         pt_pre;
  logic         pt_allow;
  logic         rep_valid;
  logic [7:0]   rep_tag;
  logic         rep_pos_expected;
  logic         rep_long;
  logic         rep_overrun;
  logic [15:0]  rep_start;
  logic         rep_taken;

  pulse_sequencer u_pulse_sequencer (
    .clk              (core_clk),
    .rst_n            (core_rst_copy_n[RST_SEQUENCER]),
    .scan_en          (scan_en),
    .strobe           (strobe),
    .sample_count     (sample_count),
    .ring_fill        (ring_fill),
    .dsc_valid        (dsc_valid),
    .dsc_ready        (dsc_ready),
    .dsc_tag          (dsc_tag),
    .dsc_age          (dsc_age),
    .dsc_long         (dsc_long),
    .dsc_pos_expected (dsc_pos_expected),
    .dsc_bits         (dsc_bits),
    .rd_en            (rd_en),
    .rd_row           (rd_row),
    .rd_rot           (rd_rot),
    .rd_phase         (rd_phase),
    .pt_valid         (pt_valid),
    .pt_first         (pt_first),
    .pt_last          (pt_last),
    .pt_pre           (pt_pre),
    .pt_allow         (pt_allow),
    .rep_valid        (rep_valid),
    .rep_tag          (rep_tag),
    .rep_pos_expected (rep_pos_expected),
    .rep_long         (rep_long),
    .rep_overrun      (rep_overrun),
    .rep_start        (rep_start),
    .rep_taken        (rep_taken)
  );

  // element rings
  logic [NUM_ELEM-1:0]          lane_valid;
  logic [NUM_ELEM*LANES*16-1:0] lane_data;

  for (genvar e = 0; e < NUM_ELEM; e++) begin : g_ring
    element_ring u_ring (
      .clk        (core_clk),
      .rst_n      (core_rst_copy_n[RST_RING + e]),
      .scan_en    (scan_en),
      .wr_valid   (wr_valid),
      .wr_macro   (wr_macro),
      .wr_row     (wr_row),
      .wr_data    (wr_data[64*e +: 64]),
      .rd_en      (rd_en),
      .rd_row     (rd_row),
      .rd_rot     (rd_rot),
      .rd_phase   (rd_phase),
      .lane_valid (lane_valid[e]),
      .lane_data  (lane_data[LANES*16*e +: LANES*16])
    );
  end

  // pair correlators, baselines in the order (0,1) (0,2) .. (0,5) (1,2) .. (4,5)
  logic [NUM_BASE-1:0]          pp_valid;
  logic [NUM_BASE*2*PAIR_W-1:0] pair_p;
  logic [NUM_BASE*2*HALF_W-1:0] pair_e;
  logic [NUM_BASE*2*HALF_W-1:0] pair_l;

  for (genvar a = 0; a < NUM_ELEM; a++) begin : g_pair_a
    for (genvar b = a + 1; b < NUM_ELEM; b++) begin : g_pair_b
      localparam int BASE = a * (2 * NUM_ELEM - a - 1) / 2 + (b - a - 1);
      pair_correlator u_pair (
        .clk        (core_clk),
        .rst_n      (core_rst_copy_n[RST_PAIR + BASE]),
        .scan_en    (scan_en),
        .lane_valid (lane_valid[a]),
        .lane_a     (lane_data[LANES*16*a +: LANES*16]),
        .lane_b     (lane_data[LANES*16*b +: LANES*16]),
        .pp_valid   (pp_valid[BASE]),
        .p_sum      (pair_p[2*PAIR_W*BASE +: 2*PAIR_W]),
        .e_sum      (pair_e[2*HALF_W*BASE +: 2*HALF_W]),
        .l_sum      (pair_l[2*HALF_W*BASE +: 2*HALF_W])
      );
    end
  end

  // screening, PULSE_CYCLES baselines an engine
  localparam int SLOTS = PULSE_CYCLES;
  localparam int PADDED = NUM_ENGINE * SLOTS;

  logic [PADDED*2*PAIR_W-1:0]     pad_p;
  logic [PADDED*2*HALF_W-1:0]     pad_e;
  logic [PADDED*2*HALF_W-1:0]     pad_l;
  logic [PADDED*2*SUM_W-1:0]      pad_s;
  logic [PADDED*COUNT_W-1:0]      pad_n;
  logic [PADDED*2*HALF_ACC_W-1:0] pad_e_acc;
  logic [PADDED*2*HALF_ACC_W-1:0] pad_l_acc;
  logic [NUM_ENGINE-1:0]          engine_done;
  logic                           sums_valid;

  assign pad_p = {{(PADDED - NUM_BASE) * 2 * PAIR_W{1'b0}}, pair_p};
  assign pad_e = {{(PADDED - NUM_BASE) * 2 * HALF_W{1'b0}}, pair_e};
  assign pad_l = {{(PADDED - NUM_BASE) * 2 * HALF_W{1'b0}}, pair_l};

  for (genvar k = 0; k < NUM_ENGINE; k++) begin : g_screen
    localparam int USED = (NUM_BASE - k * SLOTS < SLOTS) ? NUM_BASE - k * SLOTS : SLOTS;
    screen_engine #(
      .SLOTS      (SLOTS),
      .USED_SLOTS (USED)
    ) u_engine (
      .clk           (core_clk),
      .rst_n         (core_rst_copy_n[RST_SCREEN + k]),
      .scan_en       (scan_en),
      .cfg_tan_limit (cfg_tan_limit),
      .pt_valid      (pt_valid),
      .pt_first      (pt_first),
      .pt_last       (pt_last),
      .pt_pre        (pt_pre),
      .pt_allow      (pt_allow),
      .p_in          (pad_p[2*PAIR_W*SLOTS*k +: 2*PAIR_W*SLOTS]),
      .e_in          (pad_e[2*HALF_W*SLOTS*k +: 2*HALF_W*SLOTS]),
      .l_in          (pad_l[2*HALF_W*SLOTS*k +: 2*HALF_W*SLOTS]),
      .s_out         (pad_s[2*SUM_W*SLOTS*k +: 2*SUM_W*SLOTS]),
      .n_out         (pad_n[COUNT_W*SLOTS*k +: COUNT_W*SLOTS]),
      .e_acc         (pad_e_acc[2*HALF_ACC_W*SLOTS*k +: 2*HALF_ACC_W*SLOTS]),
      .l_acc         (pad_l_acc[2*HALF_ACC_W*SLOTS*k +: 2*HALF_ACC_W*SLOTS]),
      .done          (engine_done[k]),
      .taken         (rep_taken)
    );
  end

  assign sums_valid = &engine_done;

  // solver
  logic         dir_valid;
  logic         dir_ready;
  logic [7:0]   dir_tag;
  logic         dir_pos_expected;
  logic [1:0]   dir_status;
  logic         dir_degraded;
  logic [11:0]  dir_u;
  logic [11:0]  dir_v;
  logic [19:0]  dir_arrival;
  logic [2:0]   dir_slot;
  logic         upd_valid;
  logic         upd_ready;
  logic [2:0]   upd_slot;
  logic         upd_apply;
  logic [15:0]  upd_u;
  logic [15:0]  upd_v;

  solver u_solver (
    .clk              (core_clk),
    .rst_n            (core_rst_copy_n[RST_SOLVER]),
    .scan_en          (scan_en),
    .cfg_n_min        (cfg_n_min),
    .cfg_ref_mask     (cfg_ref_mask),
    .cfg_cal_gain     (cfg_cal_gain),
    .cfg_elem_pos     (cfg_elem_pos),
    .rep_valid        (rep_valid),
    .rep_tag          (rep_tag),
    .rep_pos_expected (rep_pos_expected),
    .rep_long         (rep_long),
    .rep_overrun      (rep_overrun),
    .rep_start        (rep_start),
    .sums_valid       (sums_valid),
    .sum_s            (pad_s[NUM_BASE*2*SUM_W-1:0]),
    .sum_n            (pad_n[NUM_BASE*COUNT_W-1:0]),
    .sum_e            (pad_e_acc[NUM_BASE*2*HALF_ACC_W-1:0]),
    .sum_l            (pad_l_acc[NUM_BASE*2*HALF_ACC_W-1:0]),
    .rep_taken        (rep_taken),
    .dir_valid        (dir_valid),
    .dir_ready        (dir_ready),
    .dir_tag          (dir_tag),
    .dir_pos_expected (dir_pos_expected),
    .dir_status       (dir_status),
    .dir_degraded     (dir_degraded),
    .dir_u            (dir_u),
    .dir_v            (dir_v),
    .dir_arrival      (dir_arrival),
    .dir_slot         (dir_slot),
    .upd_valid        (upd_valid),
    .upd_ready        (upd_ready),
    .upd_slot         (upd_slot),
    .upd_apply        (upd_apply),
    .upd_u            (upd_u),
    .upd_v            (upd_v),
    .cal_offset       (cal_offset),
    .cal_wr_valid     (cal_wr_valid),
    .cal_wr_index     (cal_wr_index),
    .cal_wr_data      (cal_wr_data),
    .ev_cal_update    (ev_cal_update)
  );

  // validator and report queue
  logic         rq_push;
  logic [63:0]  rq_data;
  logic         rq_full;

  validator u_validator (
    .clk              (core_clk),
    .rst_n            (core_rst_copy_n[RST_VALIDATOR]),
    .scan_en          (scan_en),
    .cfg_timeout      (cfg_timeout),
    .cfg_window       (cfg_window),
    .cfg_tight_window (cfg_tight_window),
    .cfg_sc_pos       (cfg_sc_pos),
    .cfg_attitude     (cfg_attitude),
    .pos_valid        (pos_valid),
    .pos_ready        (pos_ready),
    .pos_tag          (pos_tag),
    .pos_x            (pos_x),
    .pos_y            (pos_y),
    .pos_z            (pos_z),
    .dir_valid        (dir_valid),
    .dir_ready        (dir_ready),
    .dir_tag          (dir_tag),
    .dir_pos_expected (dir_pos_expected),
    .dir_status       (dir_status),
    .dir_degraded     (dir_degraded),
    .dir_u            (dir_u),
    .dir_v            (dir_v),
    .dir_arrival      (dir_arrival),
    .dir_slot         (dir_slot),
    .upd_valid        (upd_valid),
    .upd_ready        (upd_ready),
    .upd_slot         (upd_slot),
    .upd_apply        (upd_apply),
    .upd_u            (upd_u),
    .upd_v            (upd_v),
    .rq_push          (rq_push),
    .rq_data          (rq_data),
    .rq_full          (rq_full),
    .ev_report        (ev_report),
    .ev_overrun       (ev_overrun),
    .ev_pos_dropped   (ev_pos_dropped),
    .ev_pos_timeout   (ev_pos_timeout)
  );

  report_queue u_report_queue (
    .clk       (core_clk),
    .rst_n     (core_rst_copy_n[RST_REPORT]),
    .push      (rq_push),
    .push_data (rq_data),
    .full      (rq_full),
    .rpt_valid (rpt_valid),
    .rpt_ready (rpt_ready),
    .rpt_data  (rpt_data)
  );

  // crossing bus
  xbus_pipe u_xbus_pipe (
    .clk      (core_clk),
    .xbus_in  (xbus_in),
    .xbus_out (xbus_out)
  );

endmodule
