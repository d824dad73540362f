`timescale 1ns/1ps

// AHB-Lite master with a second, idle-or-waiting slave on the same bus
module ahb_master
  import tb_case_pkg::*;
  import tb_scoreboard_pkg::settled;
(
  input  logic        fabric_clk,
  input  logic        start,
  input  logic        fabric_rst_n,
  output logic        ahb_hsel,
  output logic [11:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [31:0] ahb_hwdata,
  output logic        ahb_hready,
  input  logic        ahb_hreadyout,
  input  logic [31:0] ahb_hrdata,
  input  logic        ahb_hresp,
  input  logic        irq,
  input  bit          traffic_done,
  output bit          done
);

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam int OPT_ALT = 0;

  typedef struct {
    int          op;
    int          size;
    bit          pipelined;
    int          response;
    int          reset_domains;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [31:0] expect_value;
    logic [31:0] mask;
    logic [31:0] alt;
    bit          alt_valid;
    int          reset_offset;
    int          reset_length;
    int          other_waits;
    int          count;
    int          index;
    record_t     r;
  } op_t;

  op_t     ops [$];
  int      next_op;
  int      completed;

  op_t     address_op;
  bit      address_active;
  op_t     data_op;
  bit      data_active;
  bit      data_ours;
  int      other_waits_left;
  bit      other_ready;

  bit      error_first_seen;
  int      step_count;
  bit      step_started;
  longint  step_deadline;

  // bus hready follows the slave that owns the data phase
  assign ahb_hready = (data_active && data_ours) ? ahb_hreadyout : other_ready;

  function automatic op_t decode(record_t r, int index);
    op_t o;
    logic [271:0] p;
    p = payload(r);
    o.op = int'(p[271:268]);
    o.size = int'(p[267:265]);
    o.pipelined = p[264];
    o.response = int'(p[263:262]);
    o.reset_domains = int'(p[261:260]);
    o.addr = p[259:248];
    o.wdata = p[247:216];
    o.expect_value = p[215:184];
    o.mask = p[183:152];
    o.alt = p[151:120];
    o.alt_valid = options(r)[OPT_ALT];
    o.reset_offset = int'(p[119:104]);
    o.reset_length = int'(p[103:88]);
    o.other_waits = int'(p[87:72]);
    o.count = int'(p[31:0]);
    o.index = index;
    o.r = r;
    return o;
  endfunction

  function automatic bit is_transfer(op_t o);
    return o.op == AHB_WRITE || o.op == AHB_READ || o.op == AHB_OTHER;
  endfunction

  function automatic void finish_op(op_t o);
    if ($test$plusargs("verbose"))
      note($sformatf("AHB operation %0d done", o.index));
    if (set_flag(o.r) != 0)
      flags[set_flag(o.r)] = 1'b1;
    completed++;
  endfunction

  function automatic string name_of(op_t o);
    string kind_name;
    if (o.op == AHB_WRITE)
      kind_name = "write";
    else if (o.op == AHB_READ)
      kind_name = "read";
    else
      kind_name = "other slave";
    return $sformatf("AHB operation %0d (%s 0x%03x)", o.index, kind_name, o.addr);
  endfunction

  // end of a data phase of this slave
  function automatic void complete(op_t o, logic [31:0] rdata, logic resp);
    bit data_ok;
    if ($test$plusargs("verbose") && o.response == RESP_EITHER && resp)
      note($sformatf("%s: ERROR", name_of(o)));
    if ($test$plusargs("verbose") && o.response == RESP_EITHER && !resp)
      note($sformatf("%s: OKAY", name_of(o)));
    if (o.response == RESP_OKAY && resp)
      fail($sformatf("%s: ERROR response, OKAY expected", name_of(o)));
    if (o.response == RESP_ERROR && !resp)
      fail($sformatf("%s: OKAY response, ERROR expected", name_of(o)));
    if (o.op == AHB_READ && !resp) begin
      data_ok = ((rdata ^ o.expect_value) & o.mask) == 0;
      if (o.alt_valid && !data_ok && ((rdata ^ o.alt) & o.mask) == 0) begin
        data_ok = 1'b1;
        if ($test$plusargs("verbose"))
          note($sformatf("%s: the earlier value 0x%08x", name_of(o), rdata));
      end
      if (!data_ok)
        fail($sformatf("%s: read 0x%08x, expected 0x%08x%s under mask 0x%08x", name_of(o), rdata,
                       o.expect_value, o.alt_valid ? $sformatf(" or 0x%08x", o.alt) : "", o.mask));
    end
    finish_op(o);
  endfunction

  task automatic drive_idle();
    ahb_hsel <= 1'b0;
    ahb_htrans <= HTRANS_IDLE;
    ahb_hwrite <= 1'b0;
  endtask

  task automatic drive_address(op_t o);
    ahb_hsel <= (o.op != AHB_OTHER);
    ahb_htrans <= HTRANS_NONSEQ;
    ahb_haddr <= o.addr;
    ahb_hwrite <= (o.op == AHB_WRITE);
    ahb_hsize <= 3'(o.size);
  endtask

  task automatic clear_bus();
    address_active = 1'b0;
    data_active = 1'b0;
    data_ours = 1'b0;
    other_ready = 1'b1;
    other_waits_left = 0;
    error_first_seen = 1'b0;
    drive_idle();
  endtask

  // the next transfer may go out in this cycle
  function automatic bit may_issue();
    if (next_op >= ops.size() || !is_transfer(ops[next_op]) || !gates_open(ops[next_op].r))
      return 1'b0;
    return !data_active || data_op.pipelined;
  endfunction

  initial begin
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    done = 1'b0;
    next_op = 0;
    completed = 0;
    address_active = 1'b0;
    data_active = 1'b0;
    data_ours = 1'b0;
    other_ready = 1'b1;
    other_waits_left = 0;
    error_first_seen = 1'b0;
    step_started = 1'b0;
    step_count = 0;
    step_deadline = 0;
    wait (start);
    for (int i = 0; i < record_count; i++)
      if (kind(records[i]) == KIND_AHB)
        ops.push_back(decode(records[i], ops.size()));
  end

  always @(posedge fabric_clk) begin
    if (start && !done) begin
      bit in_reset;
      bit bus_ready;

      // the reset ends at this edge if it is the planned release edge
      in_reset = fabric_in_reset && !(release_edge == fabric_cycle);
      bus_ready = ahb_hready;

      // a fabric reset abandons the transfers on the bus without a response
      if (in_reset) begin
        if (data_active)
          finish_op(data_op);
        if (address_active)
          finish_op(address_op);
        clear_bus();
      end else begin

        // ERROR is two cycles: HREADYOUT low with HRESP, then both high
        if (data_active && data_ours) begin
          if (ahb_hresp && !bus_ready) begin
            error_first_seen = 1'b1;
            if (address_active && address_op.op != AHB_OTHER) begin
              // cancel the transfer behind the error, then issue it again
              next_op--;
              address_active = 1'b0;
              drive_idle();
            end
          end else if (ahb_hresp && bus_ready && !error_first_seen) begin
            fail($sformatf("%s: ERROR without its first cycle", name_of(data_op)));
          end else if (!ahb_hresp && error_first_seen) begin
            fail($sformatf("%s: HRESP fell inside the ERROR response", name_of(data_op)));
          end
        end

        if (!(data_active && data_ours) && !ahb_hreadyout)
          fail("HREADYOUT low with no transfer in its data phase");

        if (bus_ready) begin
          if (data_active && data_ours)
            complete(data_op, ahb_hrdata, ahb_hresp);
          else if (data_active)
            finish_op(data_op);
          error_first_seen = 1'b0;

          // address phase accepted
          data_active = address_active;
          data_op = address_op;
          data_ours = address_active && address_op.op != AHB_OTHER;
          address_active = 1'b0;
          if (data_active) begin
            ahb_hwdata <= data_op.wdata;
            if (data_op.op == AHB_OTHER) begin
              other_waits_left = data_op.other_waits;
              other_ready <= (data_op.other_waits == 0);
            end
            if (data_op.reset_domains != 0)
              request_reset(data_op.reset_domains, core_cycle + data_op.reset_offset,
                            data_op.reset_length);
          end else begin
            ahb_hwdata <= '0;
          end

          if (may_issue()) begin
            address_op = ops[next_op];
            next_op++;
            address_active = 1'b1;
            drive_address(address_op);
          end else begin
            drive_idle();
          end
        end else if (data_active && !data_ours) begin
          other_waits_left--;
          other_ready <= (other_waits_left <= 0);
        end

        // operations other than transfers run on a quiet bus
        if (!address_active && !data_active && next_op < ops.size() && !is_transfer(ops[next_op]))
          run_step(ops[next_op]);
      end

      if (next_op >= ops.size() && !address_active && !data_active)
        done = 1'b1;
    end
  end

  // idle, wait and reset operations
  task automatic run_step(op_t o);
    if (!step_started) begin
      if (!gates_open(o.r))
        return;
      step_started = 1'b1;
      step_count = 0;
      step_deadline = fabric_cycle + o.count;
      if (o.op == AHB_RESET && o.reset_domains != 0)
        request_reset(o.reset_domains, core_cycle + o.reset_offset, o.reset_length);
    end
    case (o.op)
      AHB_IDLE: begin
        if (step_count++ < o.count)
          return;
      end
      AHB_WAIT_IRQ: begin
        if (irq !== o.expect_value[0]) begin
          if (fabric_cycle < step_deadline)
            return;
          fail($sformatf("AHB operation %0d: irq stayed %b for %0d cycles", o.index, irq, o.count));
        end
      end
      AHB_WAIT_SETTLED: begin
        if (!(traffic_done && settled())) begin
          if (fabric_cycle < step_deadline)
            return;
          fail($sformatf("AHB operation %0d: reports still missing after %0d cycles", o.index, o.count));
        end
      end
      AHB_RESET: begin
        // The next operation goes out in the first cycle after the release, unless the
        // operation asks to go on while the reset is held. Without domains it waits for the
        // reset that a transfer has started.
        if (o.count == 0 && (reset_pending || release_edge != fabric_cycle))
          return;
        if (o.count != 0 && reset_pending)
          return;
      end
      default: begin
        fail($sformatf("AHB operation %0d: unknown kind %0d", o.index, o.op));
      end
    endcase
    step_started = 1'b0;
    finish_op(o);
    next_op++;
    if (may_issue()) begin
      address_op = ops[next_op];
      next_op++;
      address_active = 1'b1;
      drive_address(address_op);
    end
  endtask

endmodule
