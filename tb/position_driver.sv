`timescale 1ns/1ps

// Claimed position port: presents the case's positions in order, with random gaps
module position_driver
  import tb_case_pkg::*;
  import tb_stimulus_pkg::xorshift;
(
  input  logic        core_clk,
  input  logic        start,
  output logic        pos_valid,
  input  logic        pos_ready,
  output logic [7:0]  pos_tag,
  output logic [23:0] pos_x,
  output logic [23:0] pos_y,
  output logic [23:0] pos_z,
  output bit          done
);

  localparam int OPT_LATE = 0;

  record_t queue [$];
  int      current;
  int      gap_left;
  bit      gated;
  int unsigned rng;
  bit      verbose;

  function automatic bit may_present(record_t r);
    return gates_open(r) && !core_in_reset && core_cycle >= core_release_cycle + 4;
  endfunction

  function automatic int random_gap();
    rng = xorshift(rng);
    return pick(rng, int'(params[PARAM_POS_GAP] & 16'hFFFF), int'(params[PARAM_POS_GAP] >> 16));
  endfunction

  initial begin
    pos_valid = 1'b0;
    pos_tag = '0;
    pos_x = '0;
    pos_y = '0;
    pos_z = '0;
    done = 1'b0;
    current = 0;
    gap_left = -1;
    gated = 1'b1;
    verbose = $test$plusargs("verbose");
    wait (start);
    rng = params[PARAM_SEED] ^ 32'h0905_0002;
    if (rng == 0)
      rng = 1;
    for (int i = 0; i < record_count; i++)
      if (kind(records[i]) == KIND_POS)
        queue.push_back(records[i]);
  end

  always @(posedge core_clk) begin
    if (start && !done) begin

      // acceptance at this edge
      if (pos_valid && pos_ready && !core_in_reset) begin
        logic [271:0] p;
        p = payload(queue[current]);
        pos_accept_cycle[int'(p[263:256])] = core_cycle;
        pos_late[int'(p[263:256])] = options(queue[current])[OPT_LATE];
        if (verbose)
          note($sformatf("position %0d tag %0d accepted", current, p[263:256]));
        if (set_flag(queue[current]) != 0)
          flags[set_flag(queue[current])] = 1'b1;
        pos_valid <= 1'b0;
        current++;
        gated = 1'b1;
      end else if (pos_valid && core_in_reset) begin
        pos_valid <= 1'b0;
        gated = 1'b1;
        gap_left = 0;
      end

      if (current >= queue.size()) begin
        done = 1'b1;
      end else if (gated && (!pos_valid || pos_ready)) begin
        if (gap_left < 0) begin
          if (may_present(queue[current]))
            gap_left = (wait_dsc(queue[current]) != 0 ? 0 : delay(queue[current])) + random_gap();
        end else if (gap_left > 0) begin
          gap_left--;
        end else if (may_present(queue[current])) begin
          logic [271:0] p;
          p = payload(queue[current]);
          pos_valid <= 1'b1;
          pos_tag <= p[263:256];
          pos_x <= p[71:48];
          pos_y <= p[47:24];
          pos_z <= p[23:0];
          gated = 1'b0;
          gap_left = -1;
        end
      end
    end
  end

endmodule
