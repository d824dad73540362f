// Picks a pulse's eight samples out of the 12-sample read window and hands
// them to the pair correlators, LANES a cycle. The window samples are numbered
// physically (x = 4 macro + sample in word); the pulse starts at
// x = 4 rot + phase and moves on by LANES each cycle, modulo 12, so a rotating
// one-hot select replaces the barrel shifter.
module aligner
  import aoa_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic [1:0]            rot,
  input  logic [1:0]            phase,
  input  logic [191:0]          window,
  output logic                  lane_valid,
  output logic [LANES*16-1:0]   lane_data
);

  localparam int CYCLE_W = $clog2(PULSE_CYCLES + 1);

  // pulse cycle count
  logic               busy;
  logic [CYCLE_W-1:0] cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      cycle <= '0;
    end else if (start) begin
      busy <= 1'b1;
      cycle <= '0;
    end else if (busy) begin
      busy <= cycle != CYCLE_W'(PULSE_CYCLES - 1);
      cycle <= cycle + CYCLE_W'(1);
    end
  end

  // sample select
  logic [11:0] select;

  always_ff @(posedge clk) begin
    if (start) begin
      select <= 12'd1 << {rot, phase};
    end else if (busy) begin
      select <= {select[11-LANES:0], select[11:12-LANES]};
    end
  end

  // lane registers
  logic [LANES*16-1:0] lane_next;

  always_comb begin
    lane_next = '0;
    for (int j = 0; j < LANES; j++) begin
      for (int x = 0; x < 12; x++) begin
        if (select[(x - j + 12) % 12]) begin
          lane_next[16*j +: 16] = lane_next[16*j +: 16] | window[16*x +: 16];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= busy;
    end
  end

  if (LANES * PULSE_CYCLES > 8) begin : g_tail
    // The last pulse cycle has lanes beyond the eighth sample; they carry zero.
    logic [LANES*16-1:0] tail_mask;

    always_comb begin
      tail_mask = '1;
      for (int j = 0; j < LANES; j++) begin
        if (cycle == CYCLE_W'(PULSE_CYCLES - 1) && LANES * (PULSE_CYCLES - 1) + j >= 8) begin
          tail_mask[16*j +: 16] = '0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (busy) begin
        lane_data <= lane_next & tail_mask;
      end
    end
  end else begin : g_full
    always_ff @(posedge clk) begin
      if (busy) begin
        lane_data <= lane_next;
      end
    end
  end

endmodule
