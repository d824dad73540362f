// AHB-Lite slave front end in the fabric domain. A valid 32-bit aligned
// transfer is registered, held in wait states and passed to the core side as
// a four-phase request with its bundled address, direction and write data.
// The transfer ends when the acknowledge returns with the read data and
// error bit, or with ERROR when the core is seen in reset.
module ahb_fabric_side (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        irq,

  // handshake to the core side
  output logic        req,
  output logic [11:2] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error,

  // core-domain levels
  input  logic        core_rst_n,
  input  logic        irq_core
);

  typedef enum logic [2:0] {
    IDLE,
    ERROR_FIRST,
    ERROR_LAST,
    DATA,
    HOLD,
    REQUEST
  } state_t;

  state_t state;
  state_t state_next;

  // synchronizers
  logic ack_sync;
  logic core_up;
  logic irq_sync;

  // The acknowledge synchronizer leaves reset showing the acknowledge up, and
  // a raised acknowledge is checked before the core's reset level. For the
  // two cycles after a fabric reset, while neither level is known yet, a
  // transfer therefore waits instead of getting ERROR, and no request is
  // raised over an acknowledge that the core side has not dropped.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk      (fabric_clk),
    .rst_n    (fabric_rst_n),
    .async_in (ack),
    .sync_out (ack_sync)
  );

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_core_reset_sync (
    .clk      (fabric_clk),
    .rst_n    (fabric_rst_n),
    .async_in (core_rst_n),
    .sync_out (core_up)
  );

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_irq_sync (
    .clk      (fabric_clk),
    .rst_n    (fabric_rst_n),
    .async_in (irq_core),
    .sync_out (irq_sync)
  );

  // address phase decode
  logic accepting;
  logic transfer;
  logic format_ok;

  assign accepting = (state == IDLE) || (state == ERROR_LAST);
  assign transfer = accepting && ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign format_ok = (ahb_hsize == 3'b010) && (ahb_haddr[1:0] == 2'b00);

  // next state
  always_comb begin
    state_next = state;
    case (state)
      IDLE, ERROR_LAST: begin
        if (!transfer) begin
          state_next = IDLE;
        end else if (!format_ok) begin
          state_next = ERROR_FIRST;
        end else if (ahb_hwrite || ack_sync) begin
          state_next = ahb_hwrite ? DATA : HOLD;
        end else if (!core_up) begin
          state_next = ERROR_FIRST;
        end else begin
          state_next = REQUEST;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_LAST;
      end
      DATA, HOLD: begin
        if (ack_sync) begin
          state_next = HOLD;
        end else if (!core_up) begin
          state_next = ERROR_FIRST;
        end else begin
          state_next = REQUEST;
        end
      end
      REQUEST: begin
        if (ack_sync) begin
          state_next = ack_error ? ERROR_FIRST : IDLE;
        end else if (!core_up) begin
          state_next = ERROR_FIRST;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // state, request and response
  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      state <= IDLE;
      req <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      state <= state_next;
      req <= (state_next == REQUEST);
      ahb_hreadyout <= (state_next == IDLE) || (state_next == ERROR_LAST);
      ahb_hresp <= (state_next == ERROR_FIRST) || (state_next == ERROR_LAST);
    end
  end

  // Bundle registers have no reset, so that a fabric reset never changes
  // what the core side may be sampling at that moment.
  always_ff @(posedge fabric_clk) begin
    if (transfer) begin
      req_addr <= ahb_haddr[11:2];
      req_write <= ahb_hwrite;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (state == DATA) begin
      req_wdata <= ahb_hwdata;
    end
  end

  // read data
  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      ahb_hrdata <= '0;
    end else if (state == REQUEST && ack_sync && !req_write) begin
      ahb_hrdata <= ack_rdata;
    end
  end

  // interrupt
  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_sync;
    end
  end

endmodule
