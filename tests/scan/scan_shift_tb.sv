`timescale 1ns/1ps

// Scan shift through all 16 chains of the gate netlist at once
module scan_shift_tb;

  localparam int  CHAINS = 16;
  localparam int  CYCLES = `SHIFT_CYCLES;
  localparam real PERIOD = 50.0;

  logic        clock = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Both clocks come from the tester at 20 MHz, the core reset is held off
  // past reset_sync by test_mode, and every functional input rests at 0.
  aoa dut (
    .core_clk         (clock),
    .core_rst_n       (1'b1),
    .fabric_clk       (clock),
    .fabric_rst_n     (1'b1),
    .smp_valid        (1'b0),
    .smp_data         (96'd0),
    .dsc_valid        (1'b0),
    .dsc_ready        (),
    .dsc_tag          (8'd0),
    .dsc_age          (16'd0),
    .dsc_long         (1'b0),
    .dsc_pos_expected (1'b0),
    .dsc_bits         (112'd0),
    .dsc_reserved     (16'd0),
    .pos_valid        (1'b0),
    .pos_ready        (),
    .pos_tag          (8'd0),
    .pos_x            (24'd0),
    .pos_y            (24'd0),
    .pos_z            (24'd0),
    .xbus_in          (264'd0),
    .xbus_out         (),
    .rpt_valid        (),
    .rpt_ready        (1'b0),
    .rpt_data         (),
    .ahb_hsel         (1'b0),
    .ahb_haddr        (12'd0),
    .ahb_htrans       (2'd0),
    .ahb_hwrite       (1'b0),
    .ahb_hsize        (3'd0),
    .ahb_hwdata       (32'd0),
    .ahb_hready       (1'b1),
    .ahb_hreadyout    (),
    .ahb_hrdata       (),
    .ahb_hresp        (),
    .irq              (),
    .test_mode        (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // pattern, one xorshift stream per chain
  bit [CHAINS-1:0] pattern [CYCLES];

  initial begin
    bit [31:0] state [CHAINS];
    for (int chain = 0; chain < CHAINS; chain++)
      state[chain] = 32'h9E37_79B9 * (chain + 1);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        pattern[cycle][chain] = state[chain][0];
      end
    end
  end

  // shift
  // Every flop starts unknown, so a chain's length is the number of edges
  // after which its scan_out first shows a known bit, the pattern's first.
  // From then on it must follow the pattern, upright or inverted.
  int length [CHAINS];
  bit inverted [CHAINS];
  int checks [CHAINS];
  int mismatches [CHAINS];

  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(PERIOD / 4.0);
      scan_in = pattern[cycle];
      #(PERIOD / 4.0);
      clock = 1'b1;
      #(PERIOD / 2.0);
      clock = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] == 0) begin
          if (!$isunknown(scan_out[chain])) begin
            length[chain] = cycle + 1;
            inverted[chain] = scan_out[chain] != pattern[0][chain];
          end
        end else begin
          checks[chain]++;
          if (scan_out[chain] !== (pattern[cycle - length[chain] + 1][chain] ^ inverted[chain]))
            mismatches[chain]++;
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0)
        $display("chain %0d: scan_out never known in %0d edges", chain, CYCLES);
      else
        $display("chain %0d: length %0d, %s, %0d mismatches in %0d checks", chain, length[chain],
                 inverted[chain] ? "inverted" : "upright", mismatches[chain], checks[chain]);
    end
    $display("shift simulation done, %0d edges", CYCLES);
    $finish;
  end

endmodule
