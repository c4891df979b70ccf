// Output macro for the control lemma: only bit 122 (the quad's last flag) is kept
// The other read bits are 0. They reach only the stream's data, sof and eol, which the
// control lemma does not look at.
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [63:0] last_bit;
  logic        read_last;

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        last_bit[addr_in] <= wd_in[122];
      else
        read_last <= last_bit[addr_in];
    end
  end

  assign rd_out = {133'b0, read_last, 122'b0};

endmodule
