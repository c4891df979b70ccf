# Synthesis of the flow again, with its inner stages as hints for the equivalence job
# Same words as tools/synth.tcl. The stages go to stages/ in the output folder.

# tools/synth.tcl is left as it is, because the layout stamps it. Its synthesize call gets
# -stages here instead, which leaves the netlist unchanged (the recipe compares it).
rename synthesize flow_synthesize
proc synthesize {args} {
    flow_synthesize {*}$args -stages [file join [lindex $::argv 0] stages]
}

source tools/synth.tcl
