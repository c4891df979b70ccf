// Reset synchronizer: asynchronous assertion, synchronous release
module fse_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic meta_n;
  logic hold_n;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta_n <= 1'b0;
      hold_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      hold_n <= meta_n;
    end
  end

  // In scan the pin drives the reset directly, so the tester controls it.
  assign rst_out_n = scan_mode ? rst_in_n : hold_n;

endmodule
