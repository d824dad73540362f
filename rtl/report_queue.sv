// Four-entry report FIFO; entry 0 drives the port, so rpt_valid and rpt_data come from registers
module report_queue (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push,
  input  logic [63:0] push_data,
  output logic        full,

  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [63:0] rpt_data
);

  localparam int ENTRIES = 4;

  logic [ENTRIES-1:0] entry_valid;
  logic [63:0]        entry_data [ENTRIES];

  // entries move down by one on a pop, and a push fills the first free entry after that
  logic               pop;
  logic [ENTRIES-1:0] kept_valid;
  logic [ENTRIES-1:0] write_entry;

  assign pop = entry_valid[0] && rpt_ready;
  assign kept_valid = pop ? {1'b0, entry_valid[ENTRIES-1:1]} : entry_valid;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      write_entry[entry] = push && !kept_valid[entry] && (entry == 0 || kept_valid[entry - 1]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= kept_valid | write_entry;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES - 1; entry++) begin
      if (write_entry[entry]) begin
        entry_data[entry] <= push_data;
      end else if (pop) begin
        entry_data[entry] <= entry_data[entry + 1];
      end
    end
    if (write_entry[ENTRIES-1]) begin
      entry_data[ENTRIES-1] <= push_data;
    end
  end

  // full also holds every push off while the core is in reset
  assign full = !rst_n || entry_valid[ENTRIES-1];
  assign rpt_valid = entry_valid[0];
  assign rpt_data = entry_data[0];

  assert property (@(posedge clk) disable iff (!rst_n) !(push && full))
    else $error("report pushed into a full queue");

endmodule
