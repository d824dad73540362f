// Takes decoded replies from the descriptor queue and reads them back pulse
// by pulse. The head descriptor's age gives the reply's first ring position,
// which is checked against the ring limits (overrun) and split into a window
// row and rotation; each later pulse moves the window by a small word step
// from the decoded bits. Every read is followed, RING_LAT + PAIR_LAT cycles
// later, by its pulse token for screening. No reply is started while the last
// one waits for rep_taken.
module pulse_sequencer
  import aoa_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         strobe,
  input  logic [15:0]  sample_count,
  input  logic [11:0]  ring_fill,
  input  logic         dsc_valid,
  output logic         dsc_ready,
  input  logic [7:0]   dsc_tag,
  input  logic [15:0]  dsc_age,
  input  logic         dsc_long,
  input  logic         dsc_pos_expected,
  input  logic [111:0] dsc_bits,
  output logic         rd_en,
  output logic [23:0]  rd_row,
  output logic [1:0]   rd_rot,
  output logic [1:0]   rd_phase,
  output logic         pt_valid,
  output logic         pt_first,
  output logic         pt_last,
  output logic         pt_pre,
  output logic         pt_allow,
  output logic         rep_valid,
  output logic [7:0]   rep_tag,
  output logic         rep_pos_expected,
  output logic         rep_long,
  output logic         rep_overrun,
  output logic [15:0]  rep_start,
  input  logic         rep_taken
);

  localparam int TOKEN_LAT = RING_LAT + PAIR_LAT;
  localparam int GAP_W = $clog2(PULSE_CYCLES);

  typedef enum logic [1:0] {
    IDLE,
    CHECK,
    PLACE,
    RUN
  } state_t;

  state_t state;

  // descriptor queue
  logic        head_valid;
  logic [7:0]  head_tag;
  logic        head_long;
  logic        head_pos_expected;
  logic [11:0] head_age;
  logic [6:0]  bit_index;
  logic        head_bit;
  logic        release_head;

  descriptor_queue u_queue (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .strobe            (strobe),
    .dsc_valid         (dsc_valid),
    .dsc_ready         (dsc_ready),
    .dsc_tag           (dsc_tag),
    .dsc_age           (dsc_age),
    .dsc_long          (dsc_long),
    .dsc_pos_expected  (dsc_pos_expected),
    .dsc_bits          (dsc_bits),
    .head_valid        (head_valid),
    .head_tag          (head_tag),
    .head_long         (head_long),
    .head_pos_expected (head_pos_expected),
    .head_age          (head_age),
    .bit_index         (bit_index),
    .head_bit          (head_bit),
    .release_head      (release_head)
  );

  // ring position of the newest sample, modulo 3072
  logic [11:0] ring_position;
  logic [11:0] ring_position_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_position <= '0;
    end else if (strobe) begin
      ring_position <= ring_position_now;
    end
  end

  assign ring_position_now = (ring_position == 12'(RING_SAMPLES - 1)) ? 12'd0 : ring_position + 12'd1;

  // take the head descriptor
  logic        take;
  logic [11:0] age;
  logic [11:0] position_taken;
  logic [15:0] count_taken;
  logic [11:0] fill_taken;

  assign take = state == IDLE && head_valid && (!rep_valid || rep_taken);

  // In the cycle of a strobe the position does not yet count it, but the age does.
  always_ff @(posedge clk) begin
    if (take) begin
      age <= head_age;
      position_taken <= strobe ? ring_position_now : ring_position;
      count_taken <= sample_count;
      fill_taken <= ring_fill;
    end
  end

  // overrun decision and the reply's first ring position
  logic        overrun;
  logic [11:0] newest_age;
  logic [12:0] start_offset;
  logic [11:0] first_position;

  assign newest_age = head_long ? 12'(LONG_SAMPLES + AGE_MARGIN) : 12'(SHORT_SAMPLES + AGE_MARGIN);
  assign overrun = age < newest_age || age > 12'(AGE_OLDEST) || fill_taken <= age;
  assign start_offset = {1'b0, position_taken} - {1'b0, age} - 13'd1;

  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      first_position <= start_offset[12] ? 12'(start_offset + 13'(RING_SAMPLES)) : start_offset[11:0];
    end
  end

  // first window: w = 3 row + rotation, w div 3 by a multiply (exact below 768)
  logic [9:0]  first_word;
  logic [19:0] third;
  logic [7:0]  row;
  logic [1:0]  rotation;
  logic [1:0]  phase;

  assign first_word = first_position[11:2];
  assign third = 20'(first_word) * 20'd683;

  // pulse counting
  logic [6:0]       pulse;
  logic [6:0]       last_pulse;
  logic [GAP_W-1:0] gap;
  logic             issue;
  logic             step;

  assign last_pulse = rep_long ? 7'd115 : 7'd59;
  assign issue = state == RUN && gap == '0;
  assign step = state == RUN && gap == GAP_W'(PULSE_CYCLES - 1);

  // word step to the next pulse
  logic [6:0] issued_pulse;
  logic       bit_current;
  logic       bit_next;
  logic [4:0] word_step;
  logic [2:0] macro_sum;
  logic [7:0] row_step;
  logic [1:0] macro_step;

  always_comb begin
    case (issued_pulse)
      7'd0: word_step = 5'd4;
      7'd1: word_step = 5'd10;
      7'd2: word_step = 5'd4;
      7'd3: word_step = bit_next ? 5'd14 : 5'd16;
      default: word_step = 5'd4 + {3'd0, bit_current, 1'b0} - {3'd0, bit_next, 1'b0};
    endcase
  end

  // word_step = 3 row_step + macro_step
  always_comb begin
    case (word_step)
      5'd2: {row_step, macro_step} = {8'd0, 2'd2};
      5'd4: {row_step, macro_step} = {8'd1, 2'd1};
      5'd6: {row_step, macro_step} = {8'd2, 2'd0};
      5'd10: {row_step, macro_step} = {8'd3, 2'd1};
      5'd14: {row_step, macro_step} = {8'd4, 2'd2};
      default: {row_step, macro_step} = {8'd5, 2'd1};
    endcase
  end

  assign macro_sum = {1'b0, rotation} + {1'b0, macro_step};

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      gap <= '0;
      pulse <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          state <= overrun ? IDLE : PLACE;
        end
        PLACE: begin
          state <= RUN;
          gap <= '0;
          pulse <= '0;
        end
        default: begin
          if (issue) begin
            gap <= GAP_W'(PULSE_CYCLES - 1);
            pulse <= pulse + 7'd1;
            if (pulse == last_pulse) begin
              state <= IDLE;
            end
          end else begin
            gap <= gap - GAP_W'(1);
          end
        end
      endcase
    end
  end

  assign release_head = (state == CHECK && overrun) || (issue && pulse == last_pulse);

  // window position of the next pulse
  always_ff @(posedge clk) begin
    if (state == PLACE) begin
      row <= third[18:11];
      rotation <= first_word[1:0] + third[12:11];
      phase <= first_position[1:0];
    end else if (step) begin
      row <= row + row_step + 8'(macro_sum >= 3'd3);
      rotation <= (macro_sum >= 3'd3) ? 2'(macro_sum - 3'd3) : macro_sum[1:0];
    end
  end

  // bits of the current and the next data pulse
  always_ff @(posedge clk) begin
    if (state == PLACE) begin
      bit_index <= 7'd111;
    end else if (issue) begin
      issued_pulse <= pulse;
      bit_current <= bit_next;
      bit_next <= head_bit;
      if (pulse >= 7'd3) begin
        bit_index <= bit_index - 7'd1;
      end
    end
  end

  // read request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
    end else begin
      rd_en <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      rd_row <= {row, row + 8'(rotation == 2'd2), row + 8'(rotation != 2'd0)};
      rd_rot <= rotation;
      rd_phase <= phase;
    end
  end

  // pulse tokens, delayed to meet the pair sums
  logic [3:0] token [TOKEN_LAT + 1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i <= TOKEN_LAT; i++) begin
        token[i] <= '0;
      end
    end else begin
      token[0] <= {issue, issue && pulse == 7'd0, issue && pulse == last_pulse, issue && pulse < 7'd4};
      for (int i = 1; i <= TOKEN_LAT; i++) begin
        token[i] <= token[i - 1];
      end
    end
  end

  assign {pt_valid, pt_first, pt_last, pt_pre} = token[TOKEN_LAT];
  assign pt_allow = 1'b1;

  // reply fields for the solver
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rep_valid <= 1'b0;
    end else if (state == CHECK) begin
      rep_valid <= 1'b1;
    end else if (rep_taken) begin
      rep_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rep_pos_expected <= 1'b0;
      rep_long <= 1'b0;
      rep_overrun <= 1'b0;
    end else if (state == CHECK) begin
      rep_pos_expected <= head_pos_expected;
      rep_long <= head_long;
      rep_overrun <= overrun;
    end
  end

  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      rep_tag <= head_tag;
      rep_start <= count_taken - 16'd1 - 16'(age);
    end
  end

endmodule
