`timescale 1ns/1ps

// Case records, bench-wide state and error reporting
package tb_case_pkg;

  localparam int RECORD_W = 384;
  localparam int CASE_DEPTH = 8192;

  // record kinds
  localparam int KIND_PARAM = 1;
  localparam int KIND_REPLY = 2;
  localparam int KIND_FRUIT = 3;
  localparam int KIND_DSC = 4;
  localparam int KIND_POS = 5;
  localparam int KIND_EXPECT = 6;
  localparam int KIND_AHB = 7;
  localparam int KIND_RPT = 8;
  localparam int KIND_CHECK = 9;
  localparam int KIND_SMP = 10;
  localparam int KIND_ROTATION = 11;

  // run parameters
  localparam int PARAM_SEED = 0;
  localparam int PARAM_NOISE_SEED = 1;
  localparam int PARAM_NOISE_BITS = 2;
  localparam int PARAM_MAX_CYCLES = 3;
  localparam int PARAM_DSC_GAP = 4;
  localparam int PARAM_POS_GAP = 5;
  localparam int PARAM_MEASURE = 7;
  localparam int PARAM_STALL_LIMIT = 8;
  localparam int PARAM_FABRIC_PHASE_PS = 9;
  localparam int NUM_PARAMS = 16;

  // AHB operations
  localparam int AHB_IDLE = 0;
  localparam int AHB_WRITE = 1;
  localparam int AHB_READ = 2;
  localparam int AHB_WAIT_IRQ = 3;
  localparam int AHB_WAIT_SETTLED = 4;
  localparam int AHB_RESET = 5;
  localparam int AHB_OTHER = 6;

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_EITHER = 2;

  typedef logic [RECORD_W-1:0] record_t;

  record_t records [CASE_DEPTH];
  int record_count;
  string case_name;
  int unsigned params [NUM_PARAMS];

  // shared state
  real core_period_ns;
  real fabric_period_ns;
  longint core_cycle;
  longint fabric_cycle;
  longint samples_sent;
  longint sample_base;
  longint last_strobe_cycle;
  longint next_strobe_cycle;
  bit core_in_reset;
  bit fabric_in_reset;
  longint core_release_cycle;
  int reports_seen;
  bit flags [256];
  longint dsc_accept_cycle [int];
  longint direction_bound [int];
  longint dsc_tag_accept [int];
  longint pos_accept_cycle [int];
  bit pos_late [int];
  longint ready_low_cycle;
  int errors;
  bit traffic_done;

  // reset requests
  localparam int RESET_CORE = 1;
  localparam int RESET_FABRIC = 2;
  int reset_kind;
  longint reset_at_core_cycle;
  int reset_length;
  bit reset_pending;
  longint release_edge;
  int resets_done;

  // record header
  function automatic int kind(record_t r);
    return int'(r[383:376]);
  endfunction

  function automatic int wait_flag(record_t r);
    return int'(r[375:368]);
  endfunction

  function automatic int set_flag(record_t r);
    return int'(r[367:360]);
  endfunction

  function automatic longint wait_sample(record_t r);
    return longint'(r[359:328]);
  endfunction

  function automatic int wait_reports(record_t r);
    return int'(r[327:312]);
  endfunction

  function automatic int wait_dsc(record_t r);
    return int'(r[311:296]);
  endfunction

  function automatic int delay(record_t r);
    return int'(r[295:280]);
  endfunction

  function automatic logic [7:0] options(record_t r);
    return r[279:272];
  endfunction

  function automatic logic [271:0] payload(record_t r);
    return r[271:0];
  endfunction

  // a record may start once its flag, stream index, report count and descriptor are reached
  function automatic bit gates_open(record_t r);
    if (wait_flag(r) != 0 && !flags[wait_flag(r)])
      return 1'b0;
    if (samples_sent < wait_sample(r))
      return 1'b0;
    if (reports_seen < wait_reports(r))
      return 1'b0;
    if (wait_dsc(r) != 0) begin
      if (!dsc_accept_cycle.exists(wait_dsc(r) - 1))
        return 1'b0;
      if (core_cycle < dsc_accept_cycle[wait_dsc(r) - 1] + delay(r))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // loading
  task automatic load_case();
    string path;
    string folder;
    if (!$value$plusargs("test=%s", case_name))
      case_name = "workload";
    if (!$value$plusargs("cases=%s", folder))
      folder = "tests/cases";
    path = {folder, "/", case_name, ".hex"};
    for (int i = 0; i < CASE_DEPTH; i++)
      records[i] = '0;
    $readmemh(path, records);
    record_count = 0;
    while (record_count < CASE_DEPTH && kind(records[record_count]) != 0)
      record_count++;
    for (int i = 0; i < NUM_PARAMS; i++)
      params[i] = 0;
    for (int i = 0; i < record_count; i++)
      if (kind(records[i]) == KIND_PARAM)
        params[int'(records[i][47:32])] = records[i][31:0];
    $display("case %s: %0d records from %s", case_name, record_count, path);
    if (record_count == 0)
      fail($sformatf("no case records in %s", path));
  endtask

  task automatic reset_state();
    core_cycle = 0;
    fabric_cycle = 0;
    samples_sent = 0;
    sample_base = 0;
    last_strobe_cycle = -100;
    next_strobe_cycle = 1 << 40;
    core_in_reset = 1'b1;
    fabric_in_reset = 1'b1;
    core_release_cycle = 0;
    reports_seen = 0;
    for (int i = 0; i < 256; i++)
      flags[i] = 1'b0;
    errors = 0;
    traffic_done = 1'b0;
    ready_low_cycle = 0;
    reset_kind = 0;
    reset_at_core_cycle = 0;
    reset_length = 16;
    reset_pending = 1'b0;
    release_edge = -1;
    resets_done = 0;
  endtask

  // post a reset of the given domains, asserted at a core cycle
  function automatic void request_reset(int domains, longint at_core_cycle, int length);
    reset_kind = domains;
    reset_at_core_cycle = at_core_cycle;
    reset_length = length;
    release_edge = -1;
    reset_pending = 1'b1;
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("ERROR [%s] cycle %0d: %s", case_name, core_cycle, text);
  endfunction

  function automatic void note(string text);
    $display("[%s] cycle %0d: %s", case_name, core_cycle, text);
  endfunction

  // uniform pick from a generator state
  function automatic int pick(int unsigned state, int low, int high);
    if (high <= low)
      return low;
    return low + int'(state % (high - low + 1));
  endfunction

endpackage
