// Core-side register file. Configuration registers are double buffered: a
// write lands in the shadow copy, which is what a read returns, and a COMMIT
// copies every shadow into the active copy that drives cfg_* in one cycle.
// Each access is answered one cycle after reg_req. Shadow and active copies
// and the event counters sit behind clock gates, so they are clocked only
// when they load.
module regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // register access
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:2]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_rsp,
  output logic [31:0]  reg_rdata,
  output logic         reg_error,
  output logic         irq_core,

  // committed configuration
  output logic [7:0]   cfg_tan_limit,
  output logic [6:0]   cfg_n_min,
  output logic [14:0]  cfg_ref_mask,
  output logic [3:0]   cfg_cal_gain,
  output logic [191:0] cfg_elem_pos,
  output logic [23:0]  cfg_timeout,
  output logic [15:0]  cfg_window,
  output logic [15:0]  cfg_tight_window,
  output logic [71:0]  cfg_sc_pos,
  output logic [143:0] cfg_attitude,

  // calibration offsets, owned by the solver
  input  logic [239:0] cal_offset,
  output logic         cal_wr_valid,
  output logic [3:0]   cal_wr_index,
  output logic [15:0]  cal_wr_data,

  // events
  input  logic         ev_report,
  input  logic         ev_overrun,
  input  logic         ev_pos_dropped,
  input  logic         ev_pos_timeout,
  input  logic         ev_cal_update
);

  // word addresses (byte offset / 4)
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_COMMIT = 10'h002;
  localparam logic [9:0] WORD_IRQ_STATUS = 10'h003;
  localparam logic [9:0] WORD_IRQ_ENABLE = 10'h004;
  localparam logic [9:0] WORD_CAL_OFFSET = 10'h028;
  localparam logic [9:0] WORD_COUNTER = 10'h038;

  localparam logic [31:0] ID_VALUE = 32'h414F_4102;
  localparam int NUM_CAL = 15;
  localparam int NUM_COUNTER = 5;
  localparam int NUM_IRQ = 4;

  // Shadowed registers in cfg_* order: TAN_LIMIT, N_MIN, REF_MASK, CAL_GAIN,
  // TIMEOUT, WINDOW, TIGHT_WINDOW, ELEM_POS 0-5, SC_POS x y z, ATTITUDE 0-8.
  localparam int NUM_SHADOW = 25;

  localparam logic [9:0] SHADOW_WORD [NUM_SHADOW] = '{
    10'h006, 10'h007, 10'h008, 10'h009, 10'h00A, 10'h00B, 10'h00C,
    10'h010, 10'h011, 10'h012, 10'h013, 10'h014, 10'h015,
    10'h018, 10'h019, 10'h01A,
    10'h01C, 10'h01D, 10'h01E, 10'h01F, 10'h020, 10'h021, 10'h022, 10'h023, 10'h024
  };

  localparam int SHADOW_WIDTH [NUM_SHADOW] = '{
    8, 7, 15, 4, 24, 16, 16,
    32, 32, 32, 32, 32, 32,
    24, 24, 24,
    16, 16, 16, 16, 16, 16, 16, 16, 16
  };

  localparam logic [31:0] SHADOW_RESET [NUM_SHADOW] = '{
    32'd148, 32'd8, 32'h7FFF, 32'd4, 32'd16000, 32'd4096, 32'd256,
    32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0,
    32'd0, 32'd0, 32'd0,
    32'd16384, 32'd0, 32'd0, 32'd0, 32'd16384, 32'd0, 32'd0, 32'd0, 32'd16384
  };

  function automatic int shadow_offset(int index);
    int offset;
    offset = 0;
    for (int i = 0; i < index; i++) begin
      offset += SHADOW_WIDTH[i];
    end
    return offset;
  endfunction

  localparam int SHADOW_BITS = shadow_offset(NUM_SHADOW);

  // access decode
  logic write;
  logic commit;

  assign write = reg_req && reg_write;
  assign commit = write && (reg_addr == WORD_COMMIT) && reg_wdata[0];

  // shadow and active copies
  logic [SHADOW_BITS-1:0] active;
  logic [31:0]            shadow_word [NUM_SHADOW];
  logic                   active_clk;

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (commit),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  for (genvar i = 0; i < NUM_SHADOW; i++) begin : g_shadow
    localparam int WIDTH = SHADOW_WIDTH[i];
    localparam logic [WIDTH-1:0] RESET = SHADOW_RESET[i][WIDTH-1:0];

    logic             shadow_clk;
    logic [WIDTH-1:0] shadow;
    logic [WIDTH-1:0] active_value;

    clock_gate u_shadow_gate (
      .clk         (clk),
      .enable      (write && (reg_addr == SHADOW_WORD[i])),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk)
    );

    always_ff @(posedge shadow_clk or negedge rst_n) begin
      if (!rst_n) begin
        shadow <= RESET;
      end else begin
        shadow <= reg_wdata[WIDTH-1:0];
      end
    end

    always_ff @(posedge active_clk or negedge rst_n) begin
      if (!rst_n) begin
        active_value <= RESET;
      end else begin
        active_value <= shadow;
      end
    end

    assign shadow_word[i] = 32'(shadow);
    assign active[shadow_offset(i) +: WIDTH] = active_value;
  end

  assign cfg_tan_limit = active[shadow_offset(0) +: 8];
  assign cfg_n_min = active[shadow_offset(1) +: 7];
  assign cfg_ref_mask = active[shadow_offset(2) +: 15];
  assign cfg_cal_gain = active[shadow_offset(3) +: 4];
  assign cfg_timeout = active[shadow_offset(4) +: 24];
  assign cfg_window = active[shadow_offset(5) +: 16];
  assign cfg_tight_window = active[shadow_offset(6) +: 16];
  assign cfg_elem_pos = active[shadow_offset(7) +: 192];
  assign cfg_sc_pos = active[shadow_offset(13) +: 72];
  assign cfg_attitude = active[shadow_offset(16) +: 144];

  // interrupt status and enable
  logic [NUM_IRQ-1:0] irq_status;
  logic [NUM_IRQ-1:0] irq_enable;
  logic [NUM_IRQ-1:0] irq_event;
  logic [NUM_IRQ-1:0] irq_clear;

  assign irq_event = {ev_cal_update, ev_pos_timeout, ev_pos_dropped, ev_overrun};
  assign irq_clear = (write && reg_addr == WORD_IRQ_STATUS) ? reg_wdata[NUM_IRQ-1:0] : '0;

  // An event in the same cycle as a write-one-to-clear of its bit wins, so
  // that no event is lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq_core <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_event;
      if (write && reg_addr == WORD_IRQ_ENABLE) begin
        irq_enable <= reg_wdata[NUM_IRQ-1:0];
      end
      irq_core <= |(irq_status & irq_enable);
    end
  end

  // event counters, REPORT_COUNT first
  logic [NUM_COUNTER-1:0] counter_event;
  logic [31:0]            counter [NUM_COUNTER];

  assign counter_event = {ev_cal_update, ev_pos_timeout, ev_pos_dropped, ev_overrun, ev_report};

  for (genvar i = 0; i < NUM_COUNTER; i++) begin : g_counter
    logic        counter_clk;
    logic [15:0] count_low;
    logic [15:0] count_high;
    logic        low_full;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (counter_event[i]),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    // The carry into the upper half comes from a flag that is set when the
    // lower half reaches all ones, so that no 32-bit carry chain is timed in
    // one cycle.
    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        count_low <= '0;
        count_high <= '0;
        low_full <= 1'b0;
      end else begin
        count_low <= count_low + 16'd1;
        low_full <= (count_low == 16'hFFFE);
        if (low_full) begin
          count_high <= count_high + 16'd1;
        end
      end
    end

    assign counter[i] = {count_high, count_low};
  end

  // calibration offset writes go straight to the solver
  logic       cal_hit;
  logic [3:0] cal_index;
  logic       cal_clk;

  assign cal_hit = (reg_addr >= WORD_CAL_OFFSET) && (reg_addr < WORD_CAL_OFFSET + 10'(NUM_CAL));
  assign cal_index = 4'(reg_addr - WORD_CAL_OFFSET);

  clock_gate u_cal_gate (
    .clk         (clk),
    .enable      (write && cal_hit),
    .test_enable (scan_en),
    .gated_clk   (cal_clk)
  );

  always_ff @(posedge cal_clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_wr_index <= '0;
      cal_wr_data <= '0;
    end else begin
      cal_wr_index <= cal_index;
      cal_wr_data <= reg_wdata[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cal_wr_valid <= 1'b0;
    end else begin
      cal_wr_valid <= write && cal_hit;
    end
  end

  // read multiplexer
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (reg_addr == WORD_ID) begin
      read_value |= ID_VALUE;
    end
    if (reg_addr == WORD_IRQ_STATUS) begin
      read_value |= 32'(irq_status);
    end
    if (reg_addr == WORD_IRQ_ENABLE) begin
      read_value |= 32'(irq_enable);
    end
    for (int i = 0; i < NUM_SHADOW; i++) begin
      if (reg_addr == SHADOW_WORD[i]) begin
        read_value |= shadow_word[i];
      end
    end
    for (int i = 0; i < NUM_CAL; i++) begin
      if (reg_addr == WORD_CAL_OFFSET + 10'(i)) begin
        read_value |= 32'(cal_offset[16*i +: 16]);
      end
    end
    for (int i = 0; i < NUM_COUNTER; i++) begin
      if (reg_addr == WORD_COUNTER + 10'(i)) begin
        read_value |= counter[i];
      end
    end
  end

  // response one cycle after the request
  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (reg_req),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= read_value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rsp <= 1'b0;
    end else begin
      reg_rsp <= reg_req;
    end
  end

  // Every word offset answers OKAY.
  assign reg_error = 1'b0;

endmodule
