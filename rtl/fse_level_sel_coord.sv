// Clamped texel coordinate of one axis and level, three stages
module fse_level_sel_coord #(
  parameter int TEXEL_BITS = 10
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  en,
  input  logic [11:0]           pos,
  input  logic [11:0]           origin,
  input  logic [1:0]            shift,
  input  logic [TEXEL_BITS+3:0] limit,
  output logic [TEXEL_BITS-1:0] texel,
  output logic [3:0]            frac,
  output logic                  step
);

  logic [12:0]           offset;
  logic [1:0]            shift_q;
  logic [TEXEL_BITS+3:0] limit_q;
  logic [TEXEL_BITS+3:0] limit_qq;
  logic [16:0]           scaled;
  logic [16:0]           sample;
  logic                  below;
  logic                  beyond;

  // Sample point in sixteenths of a texel
  assign scaled = {{3{offset[12]}}, offset, 1'b1} << shift_q;

  // Clamp to the image
  assign below = sample[16];
  assign beyond = !below && (sample[15:0] >= 16'(limit_qq));

  always_ff @(posedge clk) begin
    if (rst) begin
      offset <= '0;
      shift_q <= '0;
      limit_q <= '0;
      sample <= '0;
      limit_qq <= '0;
      texel <= '0;
      frac <= '0;
      step <= 1'b0;
    end else if (en) begin
      offset <= {1'b0, pos} - {1'b0, origin};
      shift_q <= shift;
      limit_q <= limit;

      sample <= scaled - 17'd8;
      limit_qq <= limit_q;

      // A zero fraction gives the second texel no weight, so we reuse the first
      // one and save its word.
      if (below) begin
        texel <= '0;
        frac <= '0;
        step <= 1'b0;
      end else if (beyond) begin
        texel <= limit_qq[TEXEL_BITS+3:4];
        frac <= '0;
        step <= 1'b0;
      end else begin
        texel <= sample[TEXEL_BITS+3:4];
        frac <= sample[3:0];
        step <= |sample[3:0];
      end
    end
  end

endmodule
