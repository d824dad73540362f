`timescale 1ns/1ps

// Report port: random rpt_ready back-pressure, protocol checks, latency and capacity
module report_monitor
  import tb_case_pkg::*;
  import tb_scoreboard_pkg::*;
  import tb_stimulus_pkg::xorshift;
(
  input  logic        core_clk,
  input  logic        start,
  input  logic        rpt_valid,
  output logic        rpt_ready,
  input  logic [63:0] rpt_data,
  output bit          done
);

  localparam int LATENCY_LIMIT = 40;
  int          latency_limit;

  record_t     policies [$];
  int          policy_index;
  int          percent_high;
  longint      hold_low_until;
  int unsigned rng;
  bit          waiting;
  logic [63:0] waiting_data;
  int          worst_latency;
  int          latency_count;
  int          worst_held_latency;
  int          held_latency_count;
  longint      held_measured [int];
  bit          verbose;

  initial begin
    rpt_ready = 1'b0;
    done = 1'b0;
    policy_index = 0;
    percent_high = 100;
    hold_low_until = 0;
    waiting = 1'b0;
    waiting_data = '0;
    worst_latency = -1;
    latency_count = 0;
    worst_held_latency = -1;
    held_latency_count = 0;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("latency_limit=%d", latency_limit))
      latency_limit = LATENCY_LIMIT;
    wait (start);
    rng = params[PARAM_SEED] ^ 32'h7e90_0003;
    if (rng == 0)
      rng = 1;
    for (int i = 0; i < record_count; i++)
      if (kind(records[i]) == KIND_RPT)
        policies.push_back(records[i]);
  end

  // latency from the claimed position, measured when it came after the direction
  function automatic void measure(logic [7:0] tag);
    int key;
    longint latency;
    key = int'(tag);
    if (!params[PARAM_MEASURE][0] || !pos_late.exists(key) || !pos_late[key])
      return;
    pos_late[key] = 1'b0;
    if (!direction_bound.exists(key) || !dsc_tag_accept.exists(key))
      return;
    if (pos_accept_cycle[key] < direction_bound[key] || ready_low_cycle >= dsc_tag_accept[key] - 3000)
      return;
    latency = core_cycle - pos_accept_cycle[key];
    latency_count++;
    if (latency > worst_latency)
      worst_latency = int'(latency);
    if (latency > latency_limit)
      fail($sformatf("report for tag %0d left %0d cycles after its position, limit %0d",
                     tag, latency, latency_limit));
  endfunction

  // Latency of every pairing with rpt_ready high from the later acceptance to the transfer.
  // The direction's acceptance is not seen at the ports, so when the position may have come
  // first, the bench's bound on the direction counts instead, and only while rpt_ready has
  // stayed high since the descriptor was accepted, as the bound assumes.
  function automatic void measure_held(logic [7:0] tag);
    int key;
    longint from;
    longint latency;
    string later;
    key = int'(tag);
    if (!params[PARAM_MEASURE][3] || !pos_accept_cycle.exists(key) || !direction_bound.exists(key))
      return;
    if (held_measured.exists(key) && held_measured[key] == pos_accept_cycle[key])
      return;
    held_measured[key] = pos_accept_cycle[key];
    from = pos_accept_cycle[key];
    later = "position";
    if (from < direction_bound[key]) begin
      if (ready_low_cycle >= dsc_tag_accept[key])
        return;
      from = direction_bound[key];
      later = "direction";
    end
    if (ready_low_cycle >= from || from > core_cycle)
      return;
    latency = core_cycle - from;
    held_latency_count++;
    if (latency > worst_held_latency)
      worst_held_latency = int'(latency);
    if (latency > latency_limit)
      fail($sformatf("report for tag %0d left %0d cycles after its %s with rpt_ready high, limit %0d",
                     tag, latency, later, latency_limit));
  endfunction

  always @(posedge core_clk) begin
    if (start) begin

      // protocol: a waiting report stays, unchanged
      if (waiting && !core_in_reset) begin
        if (!rpt_valid)
          fail("rpt_valid fell before the report was taken");
        else if (rpt_data != waiting_data)
          fail($sformatf("rpt_data changed while waiting: %016x to %016x", waiting_data, rpt_data));
      end
      waiting = rpt_valid && !rpt_ready && !core_in_reset;
      waiting_data = rpt_data;

      if (rpt_valid && rpt_ready && !core_in_reset) begin
        reports_seen++;
        if (verbose)
          note($sformatf("report %s", describe(rpt_data)));
        check(rpt_data, core_cycle);
        measure(rpt_data[63:56]);
        measure_held(rpt_data[63:56]);
      end

      // next cycle's rpt_ready
      while (policy_index < policies.size() && gates_open(policies[policy_index])) begin
        logic [271:0] p;
        p = payload(policies[policy_index]);
        percent_high = int'(p[255:248]);
        hold_low_until = core_cycle + longint'(p[247:216]);
        if (set_flag(policies[policy_index]) != 0)
          flags[set_flag(policies[policy_index])] = 1'b1;
        policy_index++;
      end
      done = policy_index >= policies.size();
      rng = xorshift(rng);
      if (core_cycle < hold_low_until)
        rpt_ready <= 1'b0;
      else
        rpt_ready <= (int'(rng % 100) < percent_high);
      if (!rpt_ready)
        ready_low_cycle = core_cycle;
    end
  end

endmodule
