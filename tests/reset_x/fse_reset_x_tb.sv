// Four-state check that the control outputs are known once the resets have acted
`timescale 1ns/1ps

module fse_reset_x_tb;

  logic clk_core = 0;
  logic clk_apb = 0;
  logic rst_core_n;
  logic rst_apb_n;
  logic div_sync = 0;
  logic disp_vsync = 0;
  logic pix_ready = 1;
  int   count = 0;
  int   unknown = 0;
  bit   skip_reset = 0;

  logic [15:0]  scan_out;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         irq;
  logic         axi_arvalid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arid;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_rready;
  logic         pix_valid;
  logic [119:0] pix_data;
  logic         pix_sof;
  logic         pix_eol;

  fse_top dut (
    .clk_core    (clk_core),
    .clk_apb     (clk_apb),
    .rst_core_n  (rst_core_n),
    .rst_apb_n   (rst_apb_n),
    .div_sync    (div_sync),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'h0000),
    .scan_out    (scan_out),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'h000),
    .apb_pwdata  (32'h0),
    .apb_pstrb   (4'h0),
    .apb_pprot   (3'h0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .axi_arvalid (axi_arvalid),
    .axi_arready (1'b1),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arid    (axi_arid),
    .axi_arcache (axi_arcache),
    .axi_arprot  (axi_arprot),
    .axi_rvalid  (1'b0),
    .axi_rready  (axi_rready),
    .axi_rdata   (128'h0),
    .axi_rresp   (2'b00),
    .axi_rlast   (1'b0),
    .axi_rid     (4'h0),
    .pix_valid   (pix_valid),
    .pix_ready   (pix_ready),
    .pix_data    (pix_data),
    .pix_sof     (pix_sof),
    .pix_eol     (pix_eol),
    .disp_vsync  (disp_vsync)
  );

  always #0.37037 clk_core = ~clk_core;
  always #5.0 clk_apb = ~clk_apb;

  // div_sync high in every fourth core cycle
  always @(posedge clk_core) begin
    count <= (count + 1) % 4;
    div_sync <= count == 2;
  end

  task automatic check(input string when);
    logic [5:0] controls;
    controls = {axi_arvalid, axi_rready, pix_valid, apb_pready, apb_pslverr, irq};
    if ($isunknown(controls)) begin
      unknown++;
      $display("RESET_X unknown %s: axi_arvalid %b axi_rready %b pix_valid %b apb_pready %b apb_pslverr %b irq %b",
               when, axi_arvalid, axi_rready, pix_valid, apb_pready, apb_pslverr, irq);
    end
  endtask

  initial begin
    skip_reset = $test$plusargs("skip_reset");
    rst_core_n = skip_reset ? 1'bx : 1'b0;
    rst_apb_n = skip_reset ? 1'bx : 1'b0;
    #(40.0);
    check("during the resets");
    #(60.0);
    if (!skip_reset) begin
      rst_apb_n = 1;
      rst_core_n = 1;
    end
    repeat (40) @(posedge clk_core);
    #(0.1);
    check("after the resets");
    repeat (30) @(posedge clk_apb);
    check("30 APB cycles later");
    if (unknown == 0) begin
      $display("RESET_X PASS");
    end else begin
      $display("RESET_X FAIL");
      $error("%0d checks saw an unknown control output", unknown);
    end
    $finish;
  end

endmodule
