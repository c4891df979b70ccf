// Output macro for the control lemmas: only the last flags of a word's two quads are kept
// The other read bits are 0. They reach only the stream's data, sof and eol, which the
// control lemmas do not look at. Bit 122 is the lower quad's last flag and bit 245 the upper's.
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [63:0] low_last;
  logic [63:0] high_last;
  logic        read_low_last;
  logic        read_high_last;

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        low_last[addr_in] <= wd_in[122];
        high_last[addr_in] <= wd_in[245];
      end else begin
        read_low_last <= low_last[addr_in];
        read_high_last <= high_last[addr_in];
      end
    end
  end

  assign rd_out = {10'b0, read_high_last, 122'b0, read_low_last, 122'b0};

endmodule
