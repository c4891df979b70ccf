// Reset synchronizer: asynchronous assertion, synchronous release
module fse_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic [STAGES-1:0] stage_n;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n)
      stage_n <= '0;
    else
      stage_n <= STAGES'({stage_n, 1'b1});
  end

  // In scan the pin drives the reset directly, so the tester controls it.
  assign rst_out_n = scan_mode ? rst_in_n : stage_n[STAGES-1];

endmodule
