[tasks]
prove
stale
outputs

[options]
prove: mode prove
prove: depth 4
stale: mode cover
stale: depth 8
outputs: mode bmc
outputs: depth 10

[engines]
smtbmc z3

[script]
read_rtlil mutant_19.il
# Output checks alone, to see them catch a change
outputs: delete mutant_19/pair_hold_*
prep -top mutant_19

[files]
mutant_19.il
