// Chip clock controller model: div_sync pulse and the neighbours' dividers
`timescale 1ns/1ps

module fse_tb_clock_ctrl (
  input  logic clk_core,
  output logic div_sync,
  // the upcoming core edge is a neighbour half or quarter edge
  output logic half_edge,
  output logic quarter_edge,
  // the latest core edge was one
  output logic last_half,
  output logic last_quarter,
  output longint core_cycles
);

  localparam realtime DRIVE_DELAY = 0.02;

  int  count = 0;
  int  neighbour_phase = 0;
  bit  skip_next = 0;
  bit  pulses_off = 0;
  bit  started = 0;

  initial begin
    div_sync = 0;
    half_edge = 0;
    quarter_edge = 0;
    last_half = 0;
    last_quarter = 0;
    core_cycles = 0;
  end

  // Pulse generator, high for the core cycle ending at quarter phase 0
  always @(posedge clk_core) begin
    count <= (count + 1) % 4;
    #(DRIVE_DELAY);
    div_sync = (count == 3) && !skip_next && !pulses_off;
    if (count == 3)
      skip_next = 0;
  end

  // Neighbours' divider, a core-edge counter that loads from div_sync
  always @(negedge clk_core) begin
    if (div_sync) begin
      quarter_edge = 1;
      half_edge = 1;
    end else begin
      quarter_edge = started && neighbour_phase == 3;
      half_edge = started && neighbour_phase[0] == 1;
    end
  end

  always @(posedge clk_core) begin
    core_cycles <= core_cycles + 1;
    last_half <= half_edge;
    last_quarter <= quarter_edge;
    if (quarter_edge) begin
      neighbour_phase <= 0;
      started <= 1;
    end else begin
      neighbour_phase <= (neighbour_phase + 1) % 4;
    end
  end

  // Start phase, a shift of the pulse and a missing pulse
  task automatic set_phase(input int phase);
    count = phase % 4;
  endtask

  task automatic shift(input int cycles);
    count = (count + cycles) % 4;
  endtask

  task automatic skip_pulse();
    skip_next = 1;
  endtask

endmodule
