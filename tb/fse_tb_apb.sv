// APB4 manager with wait-state and reset checks
`timescale 1ns/1ps

module fse_tb_apb (
  input  logic        clk_apb,
  input  logic        rst_apb_n,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  output logic [3:0]  pstrb,
  output logic [2:0]  pprot,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr,
  input  logic        irq
);

  import fse_tb_pkg::*;

  localparam realtime DRIVE_DELAY = 0.5;

  localparam int MAX_WAITS = 4;

  int errors = 0;
  int unsigned random_state = 1;
  bit busy = 0;
  int last_waits = 0;
  int edges_released = 0;

  initial begin
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = '0;
    pwdata = '0;
    pstrb = '0;
    pprot = '0;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0.3f ns apb: %s", $realtime, message);
  endtask

  // One transfer; with first_cycle set the setup phase starts now instead of after the next edge
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          input logic [3:0] strobe, output logic [31:0] read_data,
                          output logic error, input bit first_cycle = 0);
    while (busy)
      @(posedge clk_apb);
    busy = 1;
    if (!first_cycle) begin
      @(posedge clk_apb);
      #(DRIVE_DELAY);
    end

    // Setup phase
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : 32'(next_random(random_state));
    pstrb = write ? strobe : 4'h0;
    pprot = 3'(next_random(random_state));
    @(posedge clk_apb);
    #(DRIVE_DELAY);

    // Access phase, with the wait states that the pready rule below allows
    penable = 1;
    last_waits = 0;
    @(negedge clk_apb);
    while (pready !== 1'b1 && last_waits < MAX_WAITS) begin
      last_waits++;
      @(negedge clk_apb);
    end
    if (pready !== 1'b1)
      fail($sformatf("access to 0x%03x not done after %0d wait states", address, last_waits));
    read_data = prdata;
    error = pslverr;
    @(posedge clk_apb);
    #(DRIVE_DELAY);
    psel = 0;
    penable = 0;
    busy = 0;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data,
                       input logic [3:0] strobe = 4'hF, input bit expect_error = 0,
                       input bit first_cycle = 0);
    logic [31:0] ignored;
    logic error;
    transfer(1, address, data, strobe, ignored, error, first_cycle);
    if (error !== expect_error)
      fail($sformatf("pslverr %b on write to 0x%03x, expected %b", error, address, expect_error));
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data,
                      input bit expect_error = 0, input bit first_cycle = 0);
    logic error;
    transfer(0, address, 32'h0, 4'h0, data, error, first_cycle);
    if (error !== expect_error)
      fail($sformatf("pslverr %b on read of 0x%03x, expected %b", error, address, expect_error));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected,
                             input logic [31:0] mask = 32'hFFFFFFFF, input string what = "");
    logic [31:0] data;
    read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s read 0x%03x = 0x%08x, expected 0x%08x under mask 0x%08x",
                     what, address, data, expected, mask));
  endtask

  // pready is low during rst_apb_n and for the two clk_apb edges after it rises, and high at
  // every later edge. The bench releases rst_apb_n off the rising edge, so the count is exact.
  always @(posedge clk_apb) begin
    if (rst_apb_n !== 1'b1)
      edges_released = 0;
    else if (edges_released < 2)
      edges_released++;
  end

  // Sampled just after the falling edge, so an assertion of rst_apb_n at that edge has settled.
  always @(negedge clk_apb) begin
    #(0.001);
    if (rst_apb_n === 1'b0 || edges_released < 2) begin
      if (pready !== 1'b0)
        fail($sformatf("pready high %0d edges after rst_apb_n rose", edges_released));
      if (irq !== 1'b0)
        fail("irq high during rst_apb_n");
    end else if (pready !== 1'b1) begin
      fail($sformatf("pready %b with rst_apb_n released", pready));
    end
  end

endmodule
