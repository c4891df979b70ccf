# Hand-off views of the final layout: DEF, LEF abstract, netlist and SPEF

source flow/settings.tcl
source flow/read_kit.tcl
set out $::env(FSE_HANDOFF_OUT)
read_db $::env(FSE_HANDOFF_DB)

write_def $out/fse.def

# Every layer that the block uses (M1 to M9) is closed over the whole outline, pins excepted.
write_abstract_lef -bloat_occupied_layers $out/fse.lef

# Taps, fill and decaps have no function and stay out of the netlist.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/fse.v

# Extraction
# The technology LEF has no via resistance, so the cut layers take the platform's values.
source $platform/setRC.tcl
set rc_file [open $platform/setRC.tcl]
foreach line [split [read $rc_file] \n] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kohm]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
    }
}
close $rc_file
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/fse.spef
