// Asynchronous assert, synchronous release; test mode hands the reset to the tester.
// rst_sync_n is the second stage. rst_copy_n are registered copies of it, one
// for each region of the core, all released together one cycle after the
// second stage: each drives only its own region's reset pins, so that no
// release path has to cross the die within a cycle.
module reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  output logic              rst_sync_n,
  output logic [COPIES-1:0] rst_copy_n
);

  logic              stage1;
  logic              stage2;
  logic [COPIES-1:0] copy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
      copy <= '0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
      copy <= {COPIES{stage2}};
    end
  end

  assign rst_sync_n = test_mode ? rst_n : stage2;
  assign rst_copy_n = test_mode ? {COPIES{rst_n}} : copy;

endmodule
