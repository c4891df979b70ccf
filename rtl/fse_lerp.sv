// Two-stage linear interpolation of an RGB10 pixel, (a * (16 - f) + b * f + 8) >> 4 per channel
//
// Bit i of f picks b or a as the partial product of weight 2**i, and one more a
// (b when f is 16) completes the 16 shares. The first stage reduces the partial
// products and the rounding constant to a sum and a carry word and resolves the
// carry out of the four fraction bits (a + b > 15 exactly when b > ~a). The second
// stage adds the upper bits.
module fse_lerp (
  input  logic        clk,
  input  logic [4:0]  f,
  input  logic [29:0] a,
  input  logic [29:0] b,
  output logic [29:0] y
);

  localparam int WIDTH = 14;

  logic [2:0][9:0] sum_high;
  logic [2:0][9:0] carry_high;
  logic [2:0]      carry_low;

  for (genvar channel = 0; channel < 3; channel++) begin : g_channel
    logic [9:0]       a_value;
    logic [9:0]       b_value;
    logic [5:0][WIDTH-1:0] term;
    logic [WIDTH-1:0] sum_1;
    logic [WIDTH-1:0] carry_1;
    logic [WIDTH-1:0] sum_2;
    logic [WIDTH-1:0] carry_2;
    logic [WIDTH-1:0] sum_3;
    logic [WIDTH-1:0] carry_3;
    logic [WIDTH-1:0] sum_4;
    logic [WIDTH-1:0] carry_4;

    assign a_value = a[10*channel+9:10*channel];
    assign b_value = b[10*channel+9:10*channel];

    // Partial products and rounding
    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_term
      assign term[bit_index] = WIDTH'(f[bit_index] || f[4] ? b_value : a_value) << bit_index;
    end
    assign term[4] = WIDTH'(f[4] ? b_value : a_value);
    assign term[5] = WIDTH'(8);

    // Carry-save reduction, six terms to two
    assign sum_1 = term[0] ^ term[1] ^ term[2];
    assign carry_1 = ((term[0] & term[1]) | (term[0] & term[2]) | (term[1] & term[2])) << 1;
    assign sum_2 = term[3] ^ term[4] ^ term[5];
    assign carry_2 = ((term[3] & term[4]) | (term[3] & term[5]) | (term[4] & term[5])) << 1;
    assign sum_3 = sum_1 ^ carry_1 ^ sum_2;
    assign carry_3 = ((sum_1 & carry_1) | (sum_1 & sum_2) | (carry_1 & sum_2)) << 1;
    assign sum_4 = sum_3 ^ carry_3 ^ carry_2;
    assign carry_4 = ((sum_3 & carry_3) | (sum_3 & carry_2) | (carry_3 & carry_2)) << 1;

    always_ff @(posedge clk) begin
      sum_high[channel] <= sum_4[WIDTH-1:4];
      carry_high[channel] <= carry_4[WIDTH-1:4];
      carry_low[channel] <= carry_4[3:0] > ~sum_4[3:0];
    end

    // The sum is below 2**14, so the wrapped upper bits are exact.
    always_ff @(posedge clk) begin
      y[10*channel+9:10*channel] <= sum_high[channel] + carry_high[channel] + 10'(carry_low[channel]);
    end
  end

endmodule
