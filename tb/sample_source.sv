`timescale 1ns/1ps

// Sample stream of the six elements, built from the case's replies and fruit
module sample_source
  import tb_case_pkg::*;
  import tb_stimulus_pkg::*;
(
  input  logic        core_clk,
  input  logic        start,
  output logic        smp_valid,
  output logic [95:0] smp_data
);

  // signal components in order of their start
  longint     component_start [$];
  longint     component_end [$];
  bit         component_reply [$];
  bit         component_long [$];
  logic [111:0] component_bits [$];
  logic [95:0]  component_amps [$];
  int           component_freq [$];
  logic [15:0]  rotation [64];

  // sample spacing changes and checksum points
  longint     spacing_from [$];
  int         spacing_low [$];
  int         spacing_high [$];
  longint     check_at [$];
  int unsigned check_sum [$];

  int unsigned noise_state;
  int unsigned gap_state;
  int unsigned checksum;
  int         first_live;
  int         spacing_index;
  int         check_index;
  int         gap_low;
  int         gap_high;
  bit         paused;
  logic [95:0] data_now;

  task automatic load();
    record_t r;
    logic [271:0] p;
    for (int i = 0; i < record_count; i++) begin
      r = records[i];
      p = payload(r);
      if (kind(r) == KIND_REPLY) begin
        component_start.push_back(longint'($signed(p[255:224])));
        component_end.push_back(longint'($signed(p[255:224])) +
                                (p[223] ? 128 * LONG_SLOTS : 128 * SHORT_SLOTS));
        component_reply.push_back(1'b1);
        component_long.push_back(p[223]);
        component_bits.push_back(p[207:96]);
        component_amps.push_back(p[95:0]);
        component_freq.push_back(int'($signed(p[215:208])));
      end else if (kind(r) == KIND_FRUIT) begin
        component_start.push_back(longint'($signed(p[255:224])));
        component_end.push_back(longint'($signed(p[223:192])));
        component_reply.push_back(1'b0);
        component_long.push_back(1'b0);
        component_bits.push_back('0);
        component_amps.push_back(p[95:0]);
        component_freq.push_back(int'($signed(p[191:184])));
      end else if (kind(r) == KIND_ROTATION) begin
        for (int j = 0; j < 16; j++)
          rotation[16 * int'(options(r)) + j] = p[16 * j +: 16];
      end else if (kind(r) == KIND_SMP) begin
        spacing_from.push_back(wait_sample(r));
        spacing_low.push_back(int'(p[255:248]));
        spacing_high.push_back(int'(p[247:240]));
      end else if (kind(r) == KIND_CHECK) begin
        check_at.push_back(longint'(p[255:224]));
        check_sum.push_back(p[223:192]);
      end
    end
    for (int i = 1; i < component_start.size(); i++)
      if (component_start[i] < component_start[i - 1])
        fail("case file: signal components are not in order of start");
  endtask

  // one sample of every element
  function automatic logic [95:0] sample(longint s);
    int accumulator [12];
    int unsigned first;
    int unsigned second;
    int weight;
    int step;
    logic [15:0] angle;
    logic [95:0] data;
    for (int k = 0; k < 12; k++)
      accumulator[k] = 0;
    while (first_live < component_start.size() && component_end[first_live] <= 16 * s)
      first_live++;
    for (int c = first_live; c < component_start.size(); c++) begin
      if (component_start[c] >= 16 * s + 16)
        break;
      if (component_reply[c])
        weight = reply_weight(component_start[c], component_long[c], component_bits[c], s);
      else
        weight = int'(overlap(component_start[c], component_end[c], 16 * s, 16 * s + 16));
      if (weight != 0) begin
        step = component_freq[c] * int'(s - (component_start[c] >>> 4));
        angle = rotation[step & 63];
        for (int k = 0; k < 12; k++)
          accumulator[k] += weight * turned(component_amps[c], k / 2, k % 2 == 1, angle);
      end
    end
    noise_state = xorshift(noise_state);
    first = noise_state;
    noise_state = xorshift(noise_state);
    second = noise_state;
    for (int k = 0; k < 12; k++)
      data[8 * k +: 8] = saturate8((accumulator[k] >>> 11) +
                                   noise_value(first, second, k, int'(params[PARAM_NOISE_BITS])));
    return data;
  endfunction

  initial begin
    smp_valid = 1'b0;
    smp_data = '0;
    first_live = 0;
    spacing_index = 0;
    check_index = 0;
    gap_low = 10;
    gap_high = 10;
    checksum = 0;
    paused = 1'b1;
    wait (start);
    load();
    noise_state = params[PARAM_NOISE_SEED];
    gap_state = params[PARAM_SEED] ^ 32'h5a17_0c3d;
    if (noise_state == 0)
      noise_state = 1;
    if (gap_state == 0)
      gap_state = 1;
  end

  always @(posedge core_clk) begin
    smp_valid <= 1'b0;
    if (start && record_count > 0) begin

      // hold the stream through a core reset, then restart the count
      if (core_in_reset) begin
        paused = 1'b1;
        next_strobe_cycle = longint'(1) << 40;
      end else if (paused && core_cycle >= core_release_cycle + 8) begin
        paused = 1'b0;
        sample_base = samples_sent;
        next_strobe_cycle = core_cycle + 2;
      end

      if (!paused && core_cycle == next_strobe_cycle) begin
        while (spacing_index < spacing_from.size() && samples_sent >= spacing_from[spacing_index]) begin
          gap_low = spacing_low[spacing_index];
          gap_high = spacing_high[spacing_index];
          spacing_index++;
        end
        data_now = sample(samples_sent);
        smp_data <= data_now;
        smp_valid <= 1'b1;
        checksum = checksum_step(checksum, data_now);
        last_strobe_cycle = core_cycle;
        samples_sent++;
        gap_state = xorshift(gap_state);
        next_strobe_cycle = core_cycle + pick(gap_state, gap_low, gap_high);

        while (check_index < check_at.size() && samples_sent >= check_at[check_index]) begin
          if (samples_sent == check_at[check_index] && checksum != check_sum[check_index])
            fail($sformatf("sample stream checksum at %0d is %08x, the case expects %08x",
                           check_at[check_index], checksum, check_sum[check_index]));
          check_index++;
        end
      end
    end
  end

endmodule
