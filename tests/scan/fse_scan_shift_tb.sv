// Scan shift through every chain of the layout netlist
`timescale 1ns/1ps

module fse_scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;

  logic clk_scan = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  int length [CHAINS];
  bit sent [CHAINS][2 * MAX_LENGTH];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int cycles;
  int longest;
  int failed;
  string chain_file;

  fse_top dut (
    .clk_core    (clk_scan),
    .clk_apb     (clk_scan),
    .rst_core_n  (1'b1),
    .rst_apb_n   (1'b1),
    .div_sync    (1'b0),
    .scan_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'h000),
    .apb_pwdata  (32'h0),
    .apb_pstrb   (4'h0),
    .apb_pprot   (3'h0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .irq         (),
    .axi_arvalid (),
    .axi_arready (1'b0),
    .axi_araddr  (),
    .axi_arlen   (),
    .axi_arsize  (),
    .axi_arburst (),
    .axi_arid    (),
    .axi_arcache (),
    .axi_arprot  (),
    .axi_rvalid  (1'b0),
    .axi_rready  (),
    .axi_rdata   (128'h0),
    .axi_rresp   (2'b00),
    .axi_rlast   (1'b0),
    .axi_rid     (4'h0),
    .pix_valid   (),
    .pix_ready   (1'b0),
    .pix_data    (),
    .pix_sof     (),
    .pix_eol     (),
    .disp_vsync  (1'b0)
  );

  // clk_scan, 100 MHz
  always #5 clk_scan = ~clk_scan;

  initial begin
    int file;
    int seed;

    // Chain lengths in flops, one decimal line a chain
    if (!$value$plusargs("chains=%s", chain_file)) $fatal(1, "SCAN_SHIFT FAIL no +chains=FILE");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    file = $fopen(chain_file, "r");
    if (file == 0) $fatal(1, "SCAN_SHIFT FAIL cannot open %s", chain_file);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d", length[chain]) != 1 || length[chain] < 1 || length[chain] > MAX_LENGTH)
        $fatal(1, "SCAN_SHIFT FAIL bad length for chain %0d in %s", chain, chain_file);
      if (length[chain] > longest) longest = length[chain];
    end
    $fclose(file);

    // Each chain gets its own random stream, long enough to pass every flop twice over
    // its own length after the chain is full.
    cycles = 2 * longest + 8;
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++)
      for (int cycle = 0; cycle < cycles; cycle++)
        sent[chain][cycle] = $urandom_range(1);

    // Shift
    // A bit applied before rising edge c is at the last flop after edge c + length - 1,
    // complemented once for every flop it has passed (SDFH has only QN).
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = sent[chain][cycle];
      @(posedge clk_scan);
      @(negedge clk_scan);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int start;
        logic expected;
        start = cycle - length[chain] + 1;
        if (start < 0) continue;
        expected = sent[chain][start] ^ length[chain][0];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] == 0) first_mismatch[chain] = cycle;
          mismatches[chain]++;
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && checked[chain] >= length[chain])
        $display("SCAN_SHIFT chain %0d length %0d bits %0d PASS", chain, length[chain], checked[chain]);
      else begin
        $display("SCAN_SHIFT chain %0d length %0d bits %0d FAIL mismatches %0d from cycle %0d",
                 chain, length[chain], checked[chain], mismatches[chain], first_mismatch[chain]);
        failed++;
      end
    end
    if (failed) $display("SCAN_SHIFT FAIL %0d of %0d chains", failed, CHAINS);
    else $display("SCAN_SHIFT PASS %0d chains, %0d cycles", CHAINS, cycles);
    $finish;
  end

endmodule
