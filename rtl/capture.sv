// Sample capture with the sample counts and the ring write words. Every
// strobe packs one sample of each element into the word being built, and
// the fourth sample of a word raises wr_valid for one cycle with the word's
// macro and row. The word position advances after wr_valid, so the
// position registers double as wr_macro and wr_row.
module capture
  import aoa_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   smp_valid,
  input  logic [NUM_ELEM*16-1:0] smp_data,
  output logic                   strobe,
  output logic [15:0]            sample_count,
  output logic [11:0]            ring_fill,
  output logic                   wr_valid,
  output logic [1:0]             wr_macro,
  output logic [7:0]             wr_row,
  output logic [NUM_ELEM*64-1:0] wr_data
);

  // input registers
  logic                   valid_in;
  logic [NUM_ELEM*16-1:0] data_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_in <= 1'b0;
    end else begin
      valid_in <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_in <= smp_data;
  end

  assign strobe = valid_in;

  // sample counts, updated with the input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
      ring_fill <= '0;
    end else if (smp_valid) begin
      sample_count <= sample_count + 16'd1;
      if (ring_fill != 12'(AGE_MAX)) begin
        ring_fill <= ring_fill + 12'd1;
      end
    end
  end

  // position within the word
  logic [1:0] slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= valid_in && slot == 2'd3;
      if (valid_in) begin
        slot <= slot + 2'd1;
      end
    end
  end

  // word position, w = 3 row + macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_macro <= '0;
      wr_row <= '0;
    end else if (wr_valid) begin
      if (wr_macro == 2'd2) begin
        wr_macro <= 2'd0;
        wr_row <= wr_row + 8'd1;
      end else begin
        wr_macro <= wr_macro + 2'd1;
      end
    end
  end

  // packing, gated per slot and per macro bank: elements 0 to 2 are written
  // into the west bank and 3 to 5 into the east one, so each half of a slot
  // has a clock gate of its own and no gated clock net spans the die
  localparam int WEST = NUM_ELEM / 2;

  for (genvar k = 0; k < 4; k++) begin : g_slot
    logic                              west_clk;
    logic                              east_clk;
    logic [WEST*16-1:0]                west_samples;
    logic [(NUM_ELEM - WEST)*16-1:0]   east_samples;

    clock_gate u_west_gate (
      .clk         (clk),
      .enable      (valid_in && slot == 2'(k)),
      .test_enable (scan_en),
      .gated_clk   (west_clk)
    );

    clock_gate u_east_gate (
      .clk         (clk),
      .enable      (valid_in && slot == 2'(k)),
      .test_enable (scan_en),
      .gated_clk   (east_clk)
    );

    always_ff @(posedge west_clk) begin
      west_samples <= data_in[WEST*16-1:0];
    end

    always_ff @(posedge east_clk) begin
      east_samples <= data_in[NUM_ELEM*16-1:WEST*16];
    end

    for (genvar e = 0; e < WEST; e++) begin : g_west
      assign wr_data[64*e + 16*k +: 16] = west_samples[16*e +: 16];
    end
    for (genvar e = WEST; e < NUM_ELEM; e++) begin : g_east
      assign wr_data[64*e + 16*k +: 16] = east_samples[16*(e - WEST) +: 16];
    end
  end

endmodule
