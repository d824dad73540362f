`timescale 1ns/1ps

// Self-checking testbench of aoa; the run is chosen by +test=NAME
module aoa_tb;

  import tb_case_pkg::*;
  import tb_scoreboard_pkg::*;
  import tb_stimulus_pkg::xorshift;

  // clocks
  logic core_clk;
  logic fabric_clk;
  logic start;

  initial begin
    core_clk = 1'b0;
    fabric_clk = 1'b0;
    start = 1'b0;
    reset_state();
    load_case();
    core_period_ns = 6.25;
    if ($value$plusargs("period_ns=%f", core_period_ns))
      note($sformatf("core_clk period %.3f ns", core_period_ns));
    fabric_period_ns = 12.5;
    tb_scoreboard_pkg::load();
    start = 1'b1;
  end

  always begin
    #(core_period_ns / 2.0);
    core_clk = ~core_clk;
  end

  // fabric_clk keeps a phase of its own against core_clk
  initial begin
    wait (start);
    #(real'(params[PARAM_FABRIC_PHASE_PS]) / 1000.0);
    forever begin
      #(fabric_period_ns / 2.0);
      fabric_clk = ~fabric_clk;
    end
  end

  always @(negedge core_clk)
    core_cycle++;

  always @(negedge fabric_clk)
    fabric_cycle++;

  // design
  logic         core_rst_n;
  logic         fabric_rst_n;
  logic         smp_valid;
  logic [95:0]  smp_data;
  logic         dsc_valid;
  logic         dsc_ready;
  logic [7:0]   dsc_tag;
  logic [15:0]  dsc_age;
  logic         dsc_long;
  logic         dsc_pos_expected;
  logic [111:0] dsc_bits;
  logic [15:0]  dsc_reserved;
  logic         pos_valid;
  logic         pos_ready;
  logic [7:0]   pos_tag;
  logic [23:0]  pos_x;
  logic [23:0]  pos_y;
  logic [23:0]  pos_z;
  logic [263:0] xbus_in;
  logic [263:0] xbus_out;
  logic         rpt_valid;
  logic         rpt_ready;
  logic [63:0]  rpt_data;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         irq;
  logic [15:0]  scan_out;

  aoa dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .fabric_clk       (fabric_clk),
    .fabric_rst_n     (fabric_rst_n),
    .smp_valid        (smp_valid),
    .smp_data         (smp_data),
    .dsc_valid        (dsc_valid),
    .dsc_ready        (dsc_ready),
    .dsc_tag          (dsc_tag),
    .dsc_age          (dsc_age),
    .dsc_long         (dsc_long),
    .dsc_pos_expected (dsc_pos_expected),
    .dsc_bits         (dsc_bits),
    .dsc_reserved     (dsc_reserved),
    .pos_valid        (pos_valid),
    .pos_ready        (pos_ready),
    .pos_tag          (pos_tag),
    .pos_x            (pos_x),
    .pos_y            (pos_y),
    .pos_z            (pos_z),
    .xbus_in          (xbus_in),
    .xbus_out         (xbus_out),
    .rpt_valid        (rpt_valid),
    .rpt_ready        (rpt_ready),
    .rpt_data         (rpt_data),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hresp        (ahb_hresp),
    .irq              (irq),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (16'h0000),
    .scan_out         (scan_out)
  );

  // agents
  bit dsc_done;
  bit pos_done;
  bit rpt_done;
  bit ahb_done;

  reset_driver u_reset (
    .core_clk     (core_clk),
    .fabric_clk   (fabric_clk),
    .start        (start),
    .core_rst_n   (core_rst_n),
    .fabric_rst_n (fabric_rst_n)
  );

  sample_source u_samples (
    .core_clk  (core_clk),
    .start     (start),
    .smp_valid (smp_valid),
    .smp_data  (smp_data)
  );

  descriptor_driver u_descriptors (
    .core_clk         (core_clk),
    .start            (start),
    .dsc_valid        (dsc_valid),
    .dsc_ready        (dsc_ready),
    .dsc_tag          (dsc_tag),
    .dsc_age          (dsc_age),
    .dsc_long         (dsc_long),
    .dsc_pos_expected (dsc_pos_expected),
    .dsc_bits         (dsc_bits),
    .dsc_reserved     (dsc_reserved),
    .done             (dsc_done)
  );

  position_driver u_positions (
    .core_clk  (core_clk),
    .start     (start),
    .pos_valid (pos_valid),
    .pos_ready (pos_ready),
    .pos_tag   (pos_tag),
    .pos_x     (pos_x),
    .pos_y     (pos_y),
    .pos_z     (pos_z),
    .done      (pos_done)
  );

  report_monitor u_reports (
    .core_clk  (core_clk),
    .start     (start),
    .rpt_valid (rpt_valid),
    .rpt_ready (rpt_ready),
    .rpt_data  (rpt_data),
    .done      (rpt_done)
  );

  ahb_master u_ahb (
    .fabric_clk    (fabric_clk),
    .start         (start),
    .fabric_rst_n  (fabric_rst_n),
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
    .traffic_done  (traffic_done),
    .done          (ahb_done)
  );

  always @(posedge core_clk)
    traffic_done = dsc_done && pos_done;

  // crossing bus: random words, each must appear exactly two cycles later
  logic [263:0] xbus_history [3];
  int           xbus_cycles;
  int unsigned  xbus_state;

  int           xbus_stages;

  initial begin
    xbus_in = '0;
    xbus_cycles = 0;
    if (!$value$plusargs("xbus_stages=%d", xbus_stages))
      xbus_stages = 2;
    xbus_state = 32'h2c1b_3c6d;
  end

  always @(posedge core_clk) begin
    if (start) begin
      if (xbus_cycles >= 4 && xbus_out !== xbus_history[xbus_stages])
        fail($sformatf("xbus_out is not xbus_in of two cycles before (%0d bits differ)",
                       $countones(xbus_out ^ xbus_history[xbus_stages])));
      xbus_history[2] = xbus_history[1];
      xbus_history[1] = xbus_history[0];
      for (int w = 0; w < 9; w++) begin
        xbus_state = xorshift(xbus_state);
        xbus_history[0][32 * w +: 32] = (w == 8) ? {24'h0, xbus_state[7:0]} : xbus_state;
      end
      xbus_in <= xbus_history[0];
      xbus_cycles++;
    end
  end

  // No port accepts a transfer while the core is in reset. The release passes two
  // synchronizer stages and then one stage into each unit, so the core is still in reset
  // at the first three core_clk edges after core_rst_n rises, and the outputs sampled at
  // those edges must be low too.
  int release_edges;

  initial
    release_edges = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n)
      release_edges = 0;
    else if (release_edges < 4)
      release_edges++;
    if (start && release_edges <= 3 && core_cycle > 2) begin
      string when;
      when = (release_edges == 0) ? "during a core reset" :
             $sformatf("at core_clk edge %0d after a core reset", release_edges);
      if (dsc_ready !== 1'b0)
        fail($sformatf("dsc_ready is not low %s", when));
      if (pos_ready !== 1'b0)
        fail($sformatf("pos_ready is not low %s", when));
      if (rpt_valid !== 1'b0)
        fail($sformatf("rpt_valid is not low %s", when));
    end
  end

  // control outputs are known once the core is out of reset
  always @(posedge core_clk) begin
    if (start && core_rst_n && !core_in_reset && core_cycle > core_release_cycle + 4) begin
      if ($isunknown({dsc_ready, pos_ready, rpt_valid}))
        fail("a ready or valid output is unknown");
    end
  end

  // watchdog and end of run
  longint last_progress;
  int     progress_marker;
  int     last_marker;

  always @(posedge core_clk) begin
    progress_marker = reports_seen + dsc_accept_cycle.size() + pos_accept_cycle.size() + resets_done +
                      int'(u_ahb.completed);
    if (progress_marker != last_marker) begin
      last_marker = progress_marker;
      last_progress = core_cycle;
    end
  end

  initial begin
    longint limit;
    longint stall_limit;
    last_progress = 0;
    last_marker = 0;
    wait (start);
    limit = (params[PARAM_MAX_CYCLES] != 0) ? longint'(params[PARAM_MAX_CYCLES]) : 400000;
    stall_limit = (params[PARAM_STALL_LIMIT] != 0) ? longint'(params[PARAM_STALL_LIMIT]) : 50000;
    while (1) begin
      @(posedge core_clk);
      if (dsc_done && pos_done && ahb_done && settled())
        break;
      if (core_cycle > limit) begin
        fail($sformatf("watchdog: the run did not finish in %0d cycles", limit));
        break;
      end
      if (core_cycle > last_progress + stall_limit) begin
        fail($sformatf("watchdog: nothing moved for %0d cycles (%0d reports still due)", stall_limit,
                       mandatory_left));
        break;
      end
      if (errors > 50) begin
        fail("too many errors, run stopped");
        break;
      end
    end
    repeat (400) @(posedge core_clk);
    final_check();
    report_figures();
    note($sformatf("%0d samples, %0d reports, %0d resets, %0d errors", samples_sent, reports_seen,
                   resets_done, errors));
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      // $fatal rather than $finish, so that the simulator exits with status 1
      $display("BENCH FAIL");
      $fatal(1, "run %s failed", case_name);
    end
  end

  // figures of the workload run
  // the requirement's densest footprint
  localparam longint CAPACITY_MIN = 150000;

  task automatic report_figures();
    real seconds;
    longint capacity;
    longint capacity_min;
    if (!$value$plusargs("capacity_min=%d", capacity_min))
      capacity_min = CAPACITY_MIN;
    if (params[PARAM_MEASURE][1]) begin
      if (capacity_count < 2) begin
        fail("capacity: fewer than two back-to-back reports seen");
      end else begin
        seconds = real'(capacity_last - capacity_first) * core_period_ns * 1.0e-9;
        capacity = longint'(real'(capacity_count - 1) / seconds);
        $display("FIGURE replies_per_s %0d", capacity);
        if (capacity < capacity_min)
          fail($sformatf("capacity: %0d long replies per second back to back, %0d needed", capacity,
                         capacity_min));
      end
      if (u_reports.latency_count == 0)
        fail("latency: no claimed position came after its direction");
      else
        $display("FIGURE report_latency_cycles %0d", u_reports.worst_latency);
    end
    if (params[PARAM_MEASURE][3]) begin
      if (u_reports.held_latency_count == 0)
        fail("latency: no pairing was measured with rpt_ready held high");
      else
        note($sformatf("latency with rpt_ready held high: %0d pairings, worst %0d cycles",
                       u_reports.held_latency_count, u_reports.worst_held_latency));
    end
    if (params[PARAM_MEASURE][2] && overrun_count != 0)
      fail($sformatf("%0d replies overrun in the workload", overrun_count));
  endtask

endmodule
