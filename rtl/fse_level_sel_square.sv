// Squared distance of a walker coordinate from the gaze, three stages
module fse_level_sel_square (
  input  logic        clk,
  input  logic        rst,
  input  logic        en,
  input  logic [11:0] pos,
  input  logic [11:0] center,
  output logic [23:0] square
);

  logic [12:0] ahead;
  logic [11:0] behind;
  logic [11:0] distance;
  logic [11:0] high_square;
  logic [11:0] cross_term;
  logic [11:0] low_square;

  assign ahead = {1'b0, pos} - {1'b0, center};
  assign behind = center - pos;

  // The square is split into 6-bit halves so that each stage holds one small product.
  always_ff @(posedge clk) begin
    if (rst) begin
      distance <= '0;
      high_square <= '0;
      cross_term <= '0;
      low_square <= '0;
      square <= '0;
    end else if (en) begin
      distance <= ahead[12] ? behind : ahead[11:0];
      high_square <= distance[11:6] * distance[11:6];
      cross_term <= distance[11:6] * distance[5:0];
      low_square <= distance[5:0] * distance[5:0];
      square <= {high_square, 12'b0} + {5'b0, cross_term, 7'b0} + {12'b0, low_square};
    end
  end

endmodule
