`timescale 1ns/1ps

// Descriptor port: presents the case's descriptors in order, with random gaps
module descriptor_driver
  import tb_case_pkg::*;
  import tb_stimulus_pkg::xorshift;
(
  input  logic         core_clk,
  input  logic         start,
  output logic         dsc_valid,
  input  logic         dsc_ready,
  output logic [7:0]   dsc_tag,
  output logic [15:0]  dsc_age,
  output logic         dsc_long,
  output logic         dsc_pos_expected,
  output logic [111:0] dsc_bits,
  output logic [15:0]  dsc_reserved,
  output bit           done
);

  localparam int OPT_AGE_GIVEN = 0;
  localparam int OPT_AFTER_STROBE = 1;
  localparam int OPT_HOLD = 2;

  record_t queue [$];
  int      current;
  int      gap_left;
  bit      gated;
  int unsigned rng;
  bit      verbose;
  longint  service_end;

  function automatic bit running();
    return !core_in_reset && core_cycle >= core_release_cycle + 4;
  endfunction

  // no strobe within two cycles either side, so the age does not hinge on the capture register
  function automatic bit clean_cycle();
    return core_cycle - last_strobe_cycle >= 2 && next_strobe_cycle - core_cycle >= 2 && running();
  endfunction

  // A strobe in this cycle may or may not have been counted yet, depending on the order of
  // the agents at this edge, so it is taken out.
  function automatic longint strobed_before();
    return samples_sent - ((last_strobe_cycle == core_cycle) ? 1 : 0);
  endfunction

  function automatic bit strobe_cycle();
    return (last_strobe_cycle == core_cycle || next_strobe_cycle == core_cycle) && running();
  endfunction

  function automatic bit after_strobe_cycle();
    return last_strobe_cycle == core_cycle - 1 && running();
  endfunction

  // the cycle in which the record's dsc_valid may rise
  function automatic bit rise_cycle(record_t r);
    if (options(r)[OPT_HOLD])
      return strobe_cycle();
    if (options(r)[OPT_AFTER_STROBE])
      return after_strobe_cycle();
    return clean_cycle();
  endfunction

  function automatic logic [15:0] age_of(record_t r);
    logic [271:0] p;
    longint age;
    p = payload(r);
    if (options(r)[OPT_AGE_GIVEN])
      return p[239:224];
    age = strobed_before() - 1 - longint'(p[223:192]);
    if (age < 0) begin
      fail($sformatf("case file: descriptor %0d is presented before its reply starts", current));
      age = 0;
    end
    if (age > 65535)
      age = 65535;
    return 16'(age);
  endfunction

  task automatic present(record_t r);
    logic [271:0] p;
    p = payload(r);
    dsc_valid <= 1'b1;
    dsc_tag <= p[263:256];
    dsc_long <= p[255];
    dsc_pos_expected <= p[254];
    dsc_age <= age_of(r);
    dsc_reserved <= p[191:176];
    dsc_bits <= p[111:0];
  endtask

  function automatic int random_gap();
    rng = xorshift(rng);
    return pick(rng, int'(params[PARAM_DSC_GAP] & 16'hFFFF), int'(params[PARAM_DSC_GAP] >> 16));
  endfunction

  initial begin
    dsc_valid = 1'b0;
    dsc_tag = '0;
    dsc_age = '0;
    dsc_long = 1'b0;
    dsc_pos_expected = 1'b0;
    dsc_bits = '0;
    dsc_reserved = '0;
    done = 1'b0;
    current = 0;
    gap_left = 0;
    gated = 1'b1;
    service_end = 0;
    verbose = $test$plusargs("verbose");
    wait (start);
    rng = params[PARAM_SEED] ^ 32'h0d5c_0001;
    if (rng == 0)
      rng = 1;
    for (int i = 0; i < record_count; i++)
      if (kind(records[i]) == KIND_DSC)
        queue.push_back(records[i]);
    gap_left = -1;
  end

  always @(posedge core_clk) begin
    if (start && !done) begin

      // acceptance at this edge
      if (dsc_valid && dsc_ready && !core_in_reset) begin
        logic [271:0] p;
        p = payload(queue[current]);
        dsc_accept_cycle[current] = core_cycle;
        dsc_tag_accept[int'(p[263:256])] = core_cycle;
        if (verbose)
          note($sformatf("descriptor %0d tag %0d accepted, age %0d", current, p[263:256], dsc_age));
        if (set_flag(queue[current]) != 0)
          flags[set_flag(queue[current])] = 1'b1;
        service_end = ((service_end > core_cycle + 10) ? service_end : core_cycle + 10) +
                      (p[255] ? 500 : 280);
        // the latest cycle by which this reply's direction exists, with rpt_ready high
        direction_bound[int'(p[263:256])] = service_end + 300;
        dsc_valid <= 1'b0;
        current++;
        gated = 1'b1;

        // the next descriptor follows at once, with dsc_valid still high
        if (options(queue[current - 1])[OPT_HOLD] && current < queue.size()) begin
          if (!after_strobe_cycle())
            fail($sformatf("case file: descriptor %0d was not accepted in a strobe's cycle", current - 1));
          present(queue[current]);
          gated = 1'b0;
          gap_left = -1;
        end
      end else if (dsc_valid && core_in_reset) begin
        // withdrawn during a core reset and presented again, with a fresh age, after it
        dsc_valid <= 1'b0;
        gated = 1'b1;
        gap_left = 0;
      end

      if (current >= queue.size()) begin
        done = 1'b1;
      end else if (gated && (!dsc_valid || dsc_ready)) begin
        if (gap_left < 0) begin
          if (gates_open(queue[current]))
            gap_left = (wait_dsc(queue[current]) != 0 ? 0 : delay(queue[current])) + random_gap();
        end else if (gap_left > 0) begin
          gap_left--;
        end else if (rise_cycle(queue[current])) begin
          present(queue[current]);
          gated = 1'b0;
          gap_left = -1;
        end
      end
    end
  end

endmodule
