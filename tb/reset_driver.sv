`timescale 1ns/1ps

// Core and fabric resets: the power-on reset and each requested one
module reset_driver
  import tb_case_pkg::*;
(
  input  logic core_clk,
  input  logic fabric_clk,
  input  logic start,
  output logic core_rst_n,
  output logic fabric_rst_n
);

  localparam int MIN_LENGTH = 16;

  realtime asserted_at;
  bit      active;
  int      active_kind;

  // Power-on: the resets are low from time zero, are released for a few cycles and fall again.
  // The second fall gives every asynchronous reset an edge in a two-state simulator, where a
  // reset that is low from the start has none, and the first one keeps four-state simulators
  // from running the design on unknown state.
  initial begin
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    active = 1'b0;
    active_kind = RESET_CORE | RESET_FABRIC;
    reset_length = MIN_LENGTH;
    wait (start);
    repeat (MIN_LENGTH + 1)
      @(posedge fabric_clk);
    fabric_rst_n <= 1'b1;
    core_rst_n <= 1'b1;
    repeat (4)
      @(posedge fabric_clk);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    asserted_at = $realtime;
    active = 1'b1;
  end

  // assertion is asynchronous, on the core clock's falling edge
  always @(negedge core_clk) begin
    if (start && reset_pending && !active && core_cycle >= reset_at_core_cycle) begin
      if (reset_kind & RESET_CORE) begin
        core_rst_n = 1'b0;
        core_in_reset = 1'b1;
      end
      if (reset_kind & RESET_FABRIC) begin
        fabric_rst_n = 1'b0;
        fabric_in_reset = 1'b1;
      end
      active = 1'b1;
      active_kind = reset_kind;
      asserted_at = $realtime;
      reset_pending = 1'b0;
      if ($test$plusargs("verbose"))
        note($sformatf("reset asserted (core %0d, fabric %0d)", (reset_kind & RESET_CORE) != 0,
                       (reset_kind & RESET_FABRIC) != 0));
    end
  end

  // release on the first fabric_clk edge that ends the minimum length
  always @(posedge fabric_clk) begin
    if (start && active) begin
      if (release_edge == fabric_cycle) begin
        if (active_kind & RESET_CORE) begin
          core_rst_n <= 1'b1;
          core_in_reset = 1'b0;
          core_release_cycle = core_cycle;
        end
        if (active_kind & RESET_FABRIC) begin
          fabric_rst_n <= 1'b1;
          fabric_in_reset = 1'b0;
        end
        active = 1'b0;
        resets_done++;
        if ($test$plusargs("verbose"))
          note("reset released");
      end else if (release_edge < 0 &&
                   $realtime + fabric_period_ns >= asserted_at + reset_length * fabric_period_ns) begin
        release_edge = fabric_cycle + 1;
      end
    end
  end

endmodule
