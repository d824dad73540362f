`timescale 1ns/1ps

// Four-state check of aoa after both resets at their minimum length
module xcheck_tb;

  localparam int  RESET_CYCLES = 16;
  localparam int  IDLE_CYCLES = 400;
  localparam real CORE_PERIOD = 6.25;
  localparam real FABRIC_PERIOD = 12.5;
  localparam real FABRIC_PHASE = 1.9;

  // clocks
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(FABRIC_PHASE);
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  // design
  logic         core_rst_n = 1'b0;
  logic         fabric_rst_n = 1'b0;
  logic         smp_valid = 1'b0;
  logic [95:0]  smp_data = '0;
  logic         dsc_valid = 1'b0;
  logic         dsc_ready;
  logic [7:0]   dsc_tag = '0;
  logic [15:0]  dsc_age = '0;
  logic         dsc_long = 1'b0;
  logic         dsc_pos_expected = 1'b0;
  logic [111:0] dsc_bits = '0;
  logic [15:0]  dsc_reserved = '0;
  logic         pos_valid = 1'b0;
  logic         pos_ready;
  logic [7:0]   pos_tag = '0;
  logic [23:0]  pos_x = '0;
  logic [23:0]  pos_y = '0;
  logic [23:0]  pos_z = '0;
  logic [263:0] xbus_in = {33{8'hA5}};
  logic [263:0] xbus_out;
  logic         rpt_valid;
  logic         rpt_ready = 1'b1;
  logic [63:0]  rpt_data;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         irq;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  aoa dut (.*);

  // A single slave answers the bus, so its own ready closes each data phase.
  always @(*) ahb_hready = ahb_hreadyout;

  // resets
  logic released = 1'b0;
  logic read_phase = 1'b0;
  int   core_cycles = 0;
  int   unknown = 0;
  int   unknown_by_name[string];
  int   checked = 0;
  int   reads_done = 0;

  // Both resets are low from time zero for the minimum of 16 fabric_clk
  // periods. The core reset is released between core_clk edges and the
  // fabric reset on the next fabric_clk edge, as the bus does.
  initial begin
    #(RESET_CYCLES * FABRIC_PERIOD + 1.0);
    core_rst_n = 1'b1;
    released = 1'b1;
    $display("core reset released at %0.3f ns", $realtime);
    @(posedge fabric_clk);
    fabric_rst_n <= 1'b1;
    $display("fabric reset released at %0.3f ns", $realtime);
  end

  always @(posedge core_clk) begin
    if (released)
      core_cycles <= core_cycles + 1;
  end

  // One read of the ID register after the idle cycles gives ahb_hrdata a
  // data phase to be judged in.
  initial begin
    wait (released);
    wait (core_cycles == IDLE_CYCLES);
    @(posedge fabric_clk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= 12'h000;
    ahb_hwrite <= 1'b0;
    @(posedge fabric_clk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
  end

  always @(posedge fabric_clk) begin
    if (ahb_hready)
      read_phase <= ahb_hsel && ahb_htrans[1] && !ahb_hwrite;
    if (read_phase && ahb_hreadyout === 1'b1)
      reads_done <= reads_done + 1;
  end

  // checks
  // Narrow values arrive zero-extended, so only their own bits can be unknown.
  task automatic expect_known(string name, logic [263:0] value);
    checked++;
    if ($isunknown(value)) begin
      unknown++;
      unknown_by_name[name]++;
      if (unknown <= 10)
        $display("UNKNOWN %s = %0h at %0.3f ns", name, value, $realtime);
    end
  endtask

  task automatic check_outputs();
    expect_known("dsc_ready", dsc_ready);
    expect_known("pos_ready", pos_ready);
    expect_known("rpt_valid", rpt_valid);
    expect_known("ahb_hreadyout", ahb_hreadyout);
    expect_known("ahb_hresp", ahb_hresp);
    expect_known("irq", irq);
    expect_known("scan_out", scan_out);
    if (rpt_valid === 1'b1)
      expect_known("rpt_data", rpt_data);
    expect_known("xbus_out", xbus_out);
  endtask

  always @(core_clk or fabric_clk) begin
    if (released)
      check_outputs();
  end

  always @(posedge fabric_clk) begin
    if (read_phase && ahb_hreadyout === 1'b1) begin
      expect_known("ahb_hrdata", ahb_hrdata);
      $display("ID reads %h (hresp %b)", ahb_hrdata, ahb_hresp);
    end
  end

  // end of run
  initial begin
    wait (released);
    wait (core_cycles == IDLE_CYCLES + 200);
    foreach (unknown_by_name[name])
      $display("unknown %s in %0d checks", name, unknown_by_name[name]);
    if (unknown != 0 || reads_done != 1) begin
      $display("XCHECK FAIL: %0d unknown values in %0d output checks, %0d of 1 reads completed", unknown, checked,
               reads_done);
      $error("unknown outputs after reset");
    end else begin
      $display("XCHECK PASS: %0d output checks over %0d core_clk cycles after reset, none unknown", checked,
               core_cycles);
    end
    $finish;
  end

  initial begin
    #50us;
    $display("XCHECK FAIL: time-out");
    $error("time-out");
    $finish;
  end

endmodule
