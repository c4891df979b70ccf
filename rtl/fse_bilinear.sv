// Bilinear filter of four RGB10 texels, horizontal lerps then the vertical one, four cycles
module fse_bilinear (
  input  logic        clk,
  input  logic [29:0] t00,
  input  logic [29:0] t10,
  input  logic [29:0] t01,
  input  logic [29:0] t11,
  input  logic [3:0]  fu,
  input  logic [3:0]  fv,
  output logic [29:0] y
);

  logic [29:0]     top;
  logic [29:0]     bottom;
  logic [1:0][3:0] fv_delay;

  fse_lerp u_top (
    .clk (clk),
    .f   ({1'b0, fu}),
    .a   (t00),
    .b   (t10),
    .y   (top)
  );

  fse_lerp u_bottom (
    .clk (clk),
    .f   ({1'b0, fu}),
    .a   (t01),
    .b   (t11),
    .y   (bottom)
  );

  always_ff @(posedge clk) begin
    fv_delay <= {fv_delay[0], fv};
  end

  fse_lerp u_vertical (
    .clk (clk),
    .f   ({1'b0, fv_delay[1]}),
    .a   (top),
    .b   (bottom),
    .y   (y)
  );

endmodule
