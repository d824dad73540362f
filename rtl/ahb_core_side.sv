// Core-domain end of the register handshake. A synchronized request takes
// the fabric side's bundle and issues one register access, and the
// acknowledge goes up with the read data and error bit held beside it. The
// acknowledge falls when the request does. A fabric reset clears the
// request, so this side follows that reset without a copy of its own.
module ahb_core_side (
  input  logic        core_clk,
  input  logic        core_rst_n,

  // handshake from the fabric side
  input  logic        req,
  input  logic [11:2] req_addr,
  input  logic        req_write,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic        ack_error,

  // register access
  output logic        reg_req,
  output logic        reg_write,
  output logic [11:2] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_rsp,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    ACKNOWLEDGE
  } state_t;

  state_t state;

  logic req_sync;

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (req),
    .sync_out (req_sync)
  );

  logic take;

  assign take = (state == IDLE) && req_sync;

  // handshake state
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= IDLE;
      ack <= 1'b0;
      reg_req <= 1'b0;
    end else begin
      reg_req <= take;
      case (state)
        IDLE: begin
          if (take) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (reg_rsp) begin
            state <= ACKNOWLEDGE;
            ack <= 1'b1;
          end
        end
        ACKNOWLEDGE: begin
          if (!req_sync) begin
            state <= IDLE;
            ack <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
          ack <= 1'b0;
        end
      endcase
    end
  end

  // Bundles have no reset, so that a core reset never changes what the
  // fabric side may be sampling at that moment.
  always_ff @(posedge core_clk) begin
    if (take) begin
      reg_addr <= req_addr;
      reg_write <= req_write;
      reg_wdata <= req_wdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (state == ACCESS && reg_rsp) begin
      ack_rdata <= reg_rdata;
      ack_error <= reg_error;
    end
  end

endmodule
