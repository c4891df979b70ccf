// Formal top of the write-side lemma: clk_core toggles at every solver step
module mutant_104_clock;

  reg clk_core = 1'b0;

  always @($global_clock)
    clk_core <= !clk_core;

  wire rst_core_n = $anyseq;
  wire div_sync = $anyseq;
  wire reset_seen;
  wire bank_reset_seen;
  wire checking;
  wire assume_ok;
  wire read_ok;
  wire [2:0] reach;
  wire write_ok;
  wire take_ok;
  wire meet_ok;
  wire queued_meet_ok;
  wire slot_ok;
  wire clock_ok;
  wire reset_ok;
  wire axi_ok;
  wire since_ok;
  wire queue_ok;
  wire drain_ok;

  mutant_104_write u_write (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .div_sync(div_sync),
    .reset_seen(reset_seen),
    .bank_reset_seen(bank_reset_seen),
    .checking(checking),
    .assume_ok(assume_ok),
    .read_ok(read_ok),
    .write_ok(write_ok),
    .take_ok(take_ok),
    .meet_ok(meet_ok),
    .queued_meet_ok(queued_meet_ok),
    .slot_ok(slot_ok),
    .clock_ok(clock_ok),
    .reset_ok(reset_ok),
    .axi_ok(axi_ok),
    .since_ok(since_ok),
    .queue_ok(queue_ok),
    .drain_ok(drain_ok),
    .reach(reach)
  );

  // First reset
  // The comparison starts from one arbitrary state with rst_core_n low. It stays low for at
  // least 108 core cycles (block specification, Resets), and we assume 8.
  reg [3:0] reset_cycles = 4'd0;

  always @(posedge clk_core)
    if (reset_cycles != 4'd8)
      reset_cycles <= reset_cycles + 4'd1;

  // Divider phase
  // div_sync is high one core cycle in four (interface specification, Ports) and changes phase
  // only while rst_core_n is low (interface specification, Contention and ordering).
  reg [1:0] div_count;

  always @(posedge clk_core)
    div_count <= div_sync ? 2'd0 : div_count + 2'd1;

  always @* begin
    if (rst_core_n)
      assume (div_sync == (div_count == 2'd3));
    if (reset_cycles != 4'd8)
      assume (!rst_core_n);
    assume (assume_ok);
`ifndef NO_READ_LEMMA
    assume (read_ok);
`endif
`ifdef REACH
    cover (reach[0]);
    cover (reach[1]);
    cover (reach[2]);
`endif

    // Reset flags of the two clocks
    assert (!bank_reset_seen || reset_seen);
    assert (!checking || bank_reset_seen);

    // Guarantees
    if (bank_reset_seen)
      assert (queued_meet_ok);
    if (checking) begin
      assert (write_ok);
      assert (meet_ok);
      assert (take_ok);
    end

    // Helper invariants
`ifndef GUARANTEES_ONLY
    if (reset_seen)
      assert (reset_ok);
    if (checking) begin
      assert (slot_ok);
      assert (clock_ok);
      assert (axi_ok);
      assert (since_ok);
      assert (queue_ok);
      assert (drain_ok);
    end
`endif
  end

endmodule
