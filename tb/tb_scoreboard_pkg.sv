`timescale 1ns/1ps

// Expected reports, matched by tag in order of the case file
package tb_scoreboard_pkg;

  import tb_case_pkg::*;

  // expectation options
  localparam int EXP_OPTIONAL = 0;
  localparam int EXP_CAPACITY = 1;

  typedef struct {
    logic [63:0] report;
    logic [63:0] mask;
    logic [7:0]  options;
    int          index;
    bit          received;
    longint      cycle;
  } expect_t;

  expect_t expected [$];
  int      unexpected;
  int      mandatory_left;
  longint  capacity_first;
  longint  capacity_last;
  int      capacity_count;
  int      overrun_count;

  // report fields
  function automatic string describe(logic [63:0] r);
    return $sformatf("tag %0d verdict %0d degraded %0d cal %0d u %0d v %0d error %0d arrival %0d",
                     r[63:56], r[55:53], r[52], r[51], $signed(r[50:39]), $signed(r[38:27]),
                     r[26:20], r[19:0]);
  endfunction

  function automatic void compare_field(string name, int index, logic [63:0] got, logic [63:0] want,
                                        logic [63:0] mask, int high, int low, bit is_signed);
    logic [63:0] field_mask;
    longint got_value;
    longint want_value;
    field_mask = ((64'd1 << (high - low + 1)) - 1) << low;
    if (((got ^ want) & mask & field_mask) == 0)
      return;
    got_value = longint'((got & field_mask) >> low);
    want_value = longint'((want & field_mask) >> low);
    if (is_signed && got_value >= (longint'(1) << (high - low))) got_value -= longint'(1) << (high - low + 1);
    if (is_signed && want_value >= (longint'(1) << (high - low))) want_value -= longint'(1) << (high - low + 1);
    fail($sformatf("report mismatch: case %s entry %0d tag %0d field %s expected %0d got %0d",
                   case_name, index, want[63:56], name, want_value, got_value));
  endfunction

  function automatic void load();
    expect_t e;
    int count;
    expected.delete();
    unexpected = 0;
    mandatory_left = 0;
    capacity_first = -1;
    capacity_last = -1;
    capacity_count = 0;
    overrun_count = 0;
    count = 0;
    for (int i = 0; i < record_count; i++) begin
      if (kind(records[i]) == KIND_EXPECT) begin
        e.report = records[i][63:0];
        e.mask = records[i][127:64];
        e.options = options(records[i]);
        e.index = count;
        e.received = 1'b0;
        e.cycle = -1;
        expected.push_back(e);
        if (!e.options[EXP_OPTIONAL])
          mandatory_left++;
        count++;
      end
    end
    if (count == 0)
      fail("the case holds no expected report");
  endfunction

  // arrival in the core's own sample count, which restarts at every core reset
  function automatic logic [63:0] rebased(logic [63:0] r);
    logic [19:0] arrival;
    arrival = r[19:0] - 20'(16 * sample_base);
    return {r[63:20], arrival};
  endfunction

  function automatic void check(logic [63:0] got, longint cycle);
    int found;
    logic [63:0] want;
    found = -1;
    for (int i = 0; i < expected.size(); i++)
      if (!expected[i].received && expected[i].report[63:56] == got[63:56]) begin
        found = i;
        break;
      end
    if (got[55:53] == 3'd6)
      overrun_count++;
    if (found < 0) begin
      unexpected++;
      fail($sformatf("unexpected report: %s", describe(got)));
      return;
    end
    expected[found].received = 1'b1;
    expected[found].cycle = cycle;
    if (!expected[found].options[EXP_OPTIONAL])
      mandatory_left--;
    want = rebased(expected[found].report);

    compare_field("verdict", found, got, want, expected[found].mask, 55, 53, 0);
    compare_field("degraded", found, got, want, expected[found].mask, 52, 52, 0);
    compare_field("calibration", found, got, want, expected[found].mask, 51, 51, 0);
    compare_field("u", found, got, want, expected[found].mask, 50, 39, 1);
    compare_field("v", found, got, want, expected[found].mask, 38, 27, 1);
    compare_field("angular error", found, got, want, expected[found].mask, 26, 20, 0);
    compare_field("arrival", found, got, want, expected[found].mask, 19, 0, 0);

    if (expected[found].options[EXP_CAPACITY]) begin
      if (capacity_first < 0)
        capacity_first = cycle;
      capacity_last = cycle;
      capacity_count++;
    end
  endfunction

  function automatic bit settled();
    return mandatory_left == 0;
  endfunction

  function automatic void final_check();
    int shown;
    shown = 0;
    for (int i = 0; i < expected.size(); i++)
      if (!expected[i].received && !expected[i].options[EXP_OPTIONAL]) begin
        if (shown < 20)
          fail($sformatf("missing report: case %s entry %0d, %s", case_name, i,
                         describe(rebased(expected[i].report))));
        shown++;
      end
    if (shown > 20)
      fail($sformatf("%0d reports missing in all", shown));
  endfunction

endpackage
