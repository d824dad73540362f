// One element's ring: three macros, their write-data, input and DOUT
// registers, and the aligner. A completed word waits in its macro's write
// register and is written in the first cycle without a read. A read goes to
// all three macros at once with a row each, and the DOUT registers, which sit
// at the macro pins with no logic between, load only in the cycle after it.
module element_ring
  import aoa_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                wr_valid,
  input  logic [1:0]          wr_macro,
  input  logic [7:0]          wr_row,
  input  logic [63:0]         wr_data,
  input  logic                rd_en,
  input  logic [23:0]         rd_row,
  input  logic [1:0]          rd_rot,
  input  logic [1:0]          rd_phase,
  output logic                lane_valid,
  output logic [LANES*16-1:0] lane_data
);

  // pending write
  logic       write_pending;
  logic [1:0] write_macro;
  logic [7:0] write_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else if (wr_valid) begin
      write_pending <= 1'b1;
    end else if (!rd_en) begin
      write_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_valid) begin
      write_macro <= wr_macro;
      write_row <= wr_row;
    end
  end

  // A word arrives at most once in 16 cycles and waits at most one read.
  assert property (@(posedge clk) disable iff (!rst_n) !(wr_valid && write_pending))
    else $error("ring write overtaken");

  // read tracking
  logic       read_issued;
  logic       read_done;
  logic [1:0] read_rot;
  logic [1:0] read_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_issued <= rd_en;
      read_done <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_en) begin
      read_rot <= rd_rot;
      read_phase <= rd_phase;
    end
  end

  // macros with their input and DOUT registers
  logic [191:0] window;

  for (genvar m = 0; m < 3; m++) begin : g_macro
    logic        din_clk;
    logic        dout_clk;
    logic [63:0] din;
    logic        enable;
    logic        write;
    logic [7:0]  address;
    logic [63:0] dout;

    // write data, loaded only for this macro's words
    clock_gate u_din_gate (
      .clk         (clk),
      .enable      (wr_valid && wr_macro == 2'(m)),
      .test_enable (scan_en),
      .gated_clk   (din_clk)
    );

    always_ff @(posedge din_clk) begin
      din <= wr_data;
    end

    // macro inputs, a read ahead of the pending write
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        enable <= 1'b0;
        write <= 1'b0;
      end else begin
        enable <= rd_en || (write_pending && write_macro == 2'(m));
        write <= !rd_en && write_pending && write_macro == 2'(m);
      end
    end

    always_ff @(posedge clk) begin
      address <= rd_en ? rd_row[8*m +: 8] : write_row;
    end

    sram_256x64 u_sram (
      .clk    (clk),
      .enable (enable),
      .write  (write),
      .read   (read_issued),
      .addr   (address),
      .wdata  (din),
      .rdata  (dout)
    );

    // Each macro's DOUT registers sit in its own channel, so each has its
    // own gate. One gate for the ring spanned two channels, and its tree's
    // root drove 310 fF of wire at slow, over the 300 fF limit.
    clock_gate u_dout_gate (
      .clk         (clk),
      .enable      (read_done),
      .test_enable (scan_en),
      .gated_clk   (dout_clk)
    );

    always_ff @(posedge dout_clk) begin
      window[64*m +: 64] <= dout;
    end
  end

  aligner u_aligner (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (read_done),
    .rot        (read_rot),
    .phase      (read_phase),
    .window     (window),
    .lane_valid (lane_valid),
    .lane_data  (lane_data)
  );

endmodule
