# APB error interrupt of release 2.2, for flow/fix.tcl
# The stage starts from the release 2.1 layout exactly as it was signed off.
set fix_start_sha256 3a6e992b3b14a362cf7898f24007499644c6e526d1dcb068998ab90ecc769772

# Gates: name, spare kind, then pin and source pairs. A source is a net function found by
# scripts/fix_nets.py, another gate's output, the QN of a flop (status, enable), or the
# island's tie net (low, high). The flops store IRQ_STATUS[6] and IRQ_ENABLE[6] as they are,
# so their QN pins give the inverted bits.
set fix_gates {
    {access_n        nand {A psel B penable}}
    {error_n         nand {A pready B pslverr}}
    {clear_data_n    nand {A write_status B pwdata6}}
    {reset_or_clear  oai  {A1 clear_data_n A2 pstrb0_n B1 pready B2 low}}
    {status_next     oai  {A1 access_n A2 error_n B1 status B2 reset_or_clear}}
    {enable_write    nor  {A write_n B decode_enable_n}}
    {enable_strobe_n nand {A enable_write B pstrb0}}
    {reset_or_write  nand {A pready B enable_strobe_n}}
    {data_n          inv  {A pwdata6}}
    {enable_next     oai  {A1 enable_strobe_n A2 data_n B1 reset_or_write B2 enable}}
    {read_status     nor  {A decode_status_n B status}}
    {read_enable_bit nor  {A decode_enable_n B enable}}
    {read_bit_n      aoi  {A1 read_status A2 read_enable B1 read_enable_bit B2 read_enable}}
    {read_old_n      inv  {A read_data}}
    {read_next       nand {A read_old_n B read_bit_n}}
    {pending         nor  {A status B enable}}
    {interrupt_n     aoi  {A1 pready A2 pending B1 interrupt_old B2 high}}
    {interrupt       inv  {A interrupt_n}}
}

# Flops: name, the gate on D, and the bit that the register holds
set fix_flops {
    {status status_next irq_status[6]}
    {enable enable_next irq_enable[6]}
}

# Existing pins that move to a gate's output: the read data register's D and the interrupt's
# output buffer
set fix_moves {
    {read_data read_next}
    {interrupt_old interrupt}
}

# Chain 15 gives its first flop to the end of chain 14, so that both hold 1,734 flops with the
# two new flops in chain 15.
set fix_chain_from 15
set fix_chain_to 14

# The trial's spares, chosen by hand: the status flop and its gates from the islands beside the
# interrupt registers
set fix_trial_spares {
    status          spare_i31_dff0
    access_n        spare_i31_nand1
    error_n         spare_i31_nand0
    clear_data_n    spare_i66_nand0
    reset_or_clear  spare_i31_oai
    status_next     spare_i66_oai
}
