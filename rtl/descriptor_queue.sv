// Four-entry descriptor queue with the age count. Each entry keeps the
// saturated dsc_age and its own saturating count of strobes, and the two are
// added only at the head, so no adder sits on the dsc_age input path. An entry
// stays until the sequencer releases it, because the bits are read in place.
module descriptor_queue
  import aoa_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         strobe,
  input  logic         dsc_valid,
  output logic         dsc_ready,
  input  logic [7:0]   dsc_tag,
  input  logic [15:0]  dsc_age,
  input  logic         dsc_long,
  input  logic         dsc_pos_expected,
  input  logic [111:0] dsc_bits,
  output logic         head_valid,
  output logic [7:0]   head_tag,
  output logic         head_long,
  output logic         head_pos_expected,
  output logic [11:0]  head_age,
  input  logic [6:0]   bit_index,
  output logic         head_bit,
  input  logic         release_head
);

  localparam int DEPTH = 4;
  localparam logic [11:0] AGE_LIMIT = 12'(AGE_MAX);

  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] used;
  logic       accept;

  assign accept = dsc_valid && dsc_ready;

  // occupancy and a registered ready
  logic [2:0] used_next;

  always_comb begin
    used_next = used;
    if (accept && !release_head) begin
      used_next = used + 3'd1;
    end else if (release_head && !accept) begin
      used_next = used - 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      dsc_ready <= 1'b0;
    end else begin
      used <= used_next;
      dsc_ready <= used_next != 3'(DEPTH);
      if (accept) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (release_head) begin
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

  assign head_valid = used != 3'd0;

  // Strobes while the descriptor waits at the port. The strobe seen in a
  // descriptor's first valid cycle is that of the sample strobed in the cycle
  // before, which dsc_age already counts, so it is left out: the first valid
  // cycle is one in which dsc_valid is high and was not high without an
  // acceptance in the cycle before.
  logic        waiting;
  logic        port_strobe;
  logic [11:0] port_wait;
  logic [11:0] port_total;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
    end else begin
      waiting <= dsc_valid && !accept;
    end
  end

  assign port_strobe = strobe && waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_wait <= '0;
    end else if (!dsc_valid || accept) begin
      port_wait <= '0;
    end else if (port_strobe && port_wait != AGE_LIMIT) begin
      port_wait <= port_wait + 12'd1;
    end
  end

  // the acceptance cycle's strobe still counts at the port, unless it is the first valid cycle's
  assign port_total = (port_strobe && port_wait != AGE_LIMIT) ? port_wait + 12'd1 : port_wait;

  // entries
  logic [7:0]   entry_tag [DEPTH];
  logic         entry_long [DEPTH];
  logic         entry_pos_expected [DEPTH];
  logic [111:0] entry_bits [DEPTH];
  logic [11:0]  entry_age [DEPTH];
  logic [11:0]  entry_wait [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         write;
    logic         entry_clk;
    logic [7:0]   tag;
    logic         long_reply;
    logic         pos_expected;
    logic [111:0] bits;
    logic [11:0]  age;

    assign write = accept && write_pointer == 2'(i);

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tag <= dsc_tag;
      long_reply <= dsc_long;
      pos_expected <= dsc_pos_expected;
      bits <= dsc_bits;
      age <= (dsc_age[15:12] != 4'd0) ? AGE_LIMIT : dsc_age[11:0];
    end

    assign entry_tag[i] = tag;
    assign entry_long[i] = long_reply;
    assign entry_pos_expected[i] = pos_expected;
    assign entry_bits[i] = bits;
    assign entry_age[i] = age;

    // The count runs in every entry and restarts on a write, so it needs no reset.
    always_ff @(posedge clk) begin
      if (write) begin
        entry_wait[i] <= port_total;
      end else if (strobe && entry_wait[i] != AGE_LIMIT) begin
        entry_wait[i] <= entry_wait[i] + 12'd1;
      end
    end
  end

  // head, with the bit index padded so that a fetch past bit 0 reads zero
  logic [127:0] head_bits;
  logic [12:0]  age_sum;

  assign head_tag = entry_tag[read_pointer];
  assign head_long = entry_long[read_pointer];
  assign head_pos_expected = entry_pos_expected[read_pointer];
  assign head_bits = {16'd0, entry_bits[read_pointer]};
  assign head_bit = head_bits[bit_index];
  assign age_sum = {1'b0, entry_age[read_pointer]} + {1'b0, entry_wait[read_pointer]} + 13'(strobe);
  assign head_age = (age_sum > 13'(AGE_MAX)) ? AGE_LIMIT : age_sum[11:0];

endmodule
