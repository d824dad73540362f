`timescale 1ns/1ps

// The bench with a probe on the solver: the owed updates of each take, the
// end of each update, and the cycle in which each direction is loaded.
// Cycles count core_clk rising edges from the start of the run.
module solver_time_tb;

  aoa_tb tb ();

  longint cycle = 0;

  always @(posedge tb.core_clk) begin
    cycle++;
    if (tb.dut.u_solver.take)
      $display("SOLVER take cycle %0d tag %0d owed %0d running %0d overrun %0d", cycle,
               tb.dut.u_solver.rep_tag, tb.dut.u_solver.queue_count - 4'(tb.dut.u_solver.pop),
               tb.dut.u_solver.upd_active && !tb.dut.u_solver.pop, tb.dut.u_solver.rep_overrun);
    if (tb.dut.u_solver.pop)
      $display("SOLVER update_end cycle %0d", cycle);
    if (tb.dut.u_solver.output_load)
      $display("SOLVER load cycle %0d tag %0d", cycle, tb.dut.u_solver.buf_tag);
  end

endmodule
