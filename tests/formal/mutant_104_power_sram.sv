// Bank macro reduced to one watched word
// The proofs read this file in place of the macro's simulation model. The harness ties
// watch_address to its own constant, and a read of any other word returns free data, so the
// model allows every behaviour of the real macro at the other addresses.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [7:0]   watch_address;
  logic [127:0] other_data;
  logic [127:0] word;

  // A write replaces the word and leaves rd_out as it was, as in the macro model.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        if (addr_in == watch_address)
          word <= wd_in;
      end else begin
        rd_out <= (addr_in == watch_address) ? word : other_data;
      end
    end
  end

endmodule
