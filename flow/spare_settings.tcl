# Spare cells of release 2.1, for flow/spare.tcl and the spare check
# An island is the mix below: kind, cell, count and the tie net of its inputs. The reach is from
# the middle of a bin of logic to the island's centre: 30 um from a logic cell to each spare, less
# a bin (2.7 um) and the spread of the island's cells (3.3 um).
set spare_mix {
    {dff SDFHx1_ASAP7_75t_L 2 low}
    {xor XOR2xp5_ASAP7_75t_L 1 low}
    {aoi AOI22xp5_ASAP7_75t_L 1 low}
    {oai OAI22xp5_ASAP7_75t_L 1 high}
    {buf BUFx2_ASAP7_75t_L 1 low}
    {nand NAND2xp5_ASAP7_75t_L 2 high}
    {nor NOR2xp33_ASAP7_75t_L 2 low}
    {inv INVx1_ASAP7_75t_L 2 low}
    {tielo TIELOx1_ASAP7_75t_L 1 low}
    {tiehi TIEHIx1_ASAP7_75t_L 1 high}
}
set spare_bin 2.7
set spare_dense 0.6
set spare_reach 24.0
set spare_reach_dense 18.0
# The cover of the release 2.3 placement; the stage stops on any other count.
set spare_islands 120
# Free sites are searched up to this far from an island's centre. At 15 um the 2.3 placement left no
# free site for the second flop of island 74; the spare check judges the reach of every cell placed.
set spare_window 20.0
# Sites keep one M2 pitch from release 2.0 wires, for the 31 nm end-of-line keep-out of M2.
set spare_wire_margin 0.036
