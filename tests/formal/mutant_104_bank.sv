// Bank 1 miter: the design's bank slice against the mutant's from one state, with shared inputs
module mutant_104_bank
  import fse_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  bank_req_t [2:0][3:0] req,
  input  fill_wr_t             wr,
  input  logic                 urgent,
  output logic                 assume_ok,
  output logic                 assert_ok
);

  bank_ret_t  design_ret;
  logic [1:0] design_pending;
  logic       design_row_done;
  logic       design_row_done_half;
  bank_ret_t  mutant_ret;
  logic [1:0] mutant_pending;
  logic       mutant_row_done;
  logic       mutant_row_done_half;

  fse_bank #(
    .NUM_LANES(3),
    .BANK_ID(1)
  ) u_design (
    .clk(clk),
    .rst(rst),
    .req(req),
    .wr(wr),
    .urgent(urgent),
    .ret(design_ret),
    .pending(design_pending),
    .row_done(design_row_done),
    .row_done_half(design_row_done_half)
  );

  fse_bank_mutant #(
    .NUM_LANES(3),
    .BANK_ID(1)
  ) u_mutant (
    .clk(clk),
    .rst(rst),
    .req(req),
    .wr(wr),
    .urgent(urgent),
    .ret(mutant_ret),
    .pending(mutant_pending),
    .row_done(mutant_row_done),
    .row_done_half(mutant_row_done_half)
  );

  logic first = 1'b1;

  always_ff @(posedge clk)
    first <= 1'b0;

  // One start state
  logic state_equal;

  assign state_equal = u_design.queue_valid == u_mutant.queue_valid
                       && u_design.queue_addr == u_mutant.queue_addr
                       && u_design.queue_rank == u_mutant.queue_rank
                       && u_design.oldest == u_mutant.oldest
                       && u_design.write_late == u_mutant.write_late
                       && u_design.row_done == u_mutant.row_done
                       && u_design.row_done_half == u_mutant.row_done_half
                       && u_design.issue_valid == u_mutant.issue_valid
                       && u_design.issue_lane == u_mutant.issue_lane
                       && u_design.issue_parity == u_mutant.issue_parity
                       && u_design.ret_valid == u_mutant.ret_valid
                       && u_design.ret_lane == u_mutant.ret_lane
                       && u_design.ret_parity == u_mutant.ret_parity
                       && u_design.ret_data == u_mutant.ret_data;

  // No fill write reaches bank 1 while it has a read queued or arriving, and with rst high none
  // while it has a read queued (write-side lemma).
  assign assume_ok = (!first || state_equal)
                     && (rst || !(wr.valid && wr.bank == 5'd1 && design_pending[0]))
                     && !(wr.valid && wr.bank == 5'd1 && u_design.queue_valid != '0);

  // Outputs and SRAM pins in every cycle
  // The proof script cuts both SRAM macros and gives them one read data value. That is sound
  // because the pins are asserted equal in every cycle, so macros that start with one content
  // return one value.
  logic outputs_equal;

  assign outputs_equal = design_ret == mutant_ret
                         && design_pending == mutant_pending
                         && design_row_done == mutant_row_done
                         && design_row_done_half == mutant_row_done_half
                         && u_design.sram_ce == u_mutant.sram_ce
                         && u_design.sram_we == u_mutant.sram_we
                         && u_design.sram_addr == u_mutant.sram_addr
                         && u_design.sram_wdata == u_mutant.sram_wdata;

  assign assert_ok = outputs_equal && (first || state_equal);

endmodule
