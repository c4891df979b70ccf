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

# Spare list of a layout with spare cells: instance, cell, island, place (um), orientation and
# tie net, the net of the inputs or, for a tie cell, of its output
# A spare is used when an output drives a net or an input is off its island's tie nets. Its pins no
# longer name its tie net, so that column is taken from the island's mix, as the spare stage wrote it.
source flow/spare_settings.tcl
set tie_of {}
foreach entry $spare_mix {
    lassign $entry kind master count tie
    dict set tie_of $kind $tie
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spares {}
set used {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(spare_i[0-9]+)_} $name -> island]} continue
    set tie_net ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            set net [$iterm getNet]
            if {$net ne "NULL"} { set tie_net [$net getName]; break }
        }
    }
    set output_nets {}
    set in_use 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set net_name [$net getName]
        if {[$iterm isOutputSignal]} {
            lappend output_nets $net_name
            if {$net_name ni [list ${island}_low ${island}_high]} { set in_use 1 }
        } elseif {[$iterm isInputSignal] && $net_name ni [list ${island}_low ${island}_high]} {
            set in_use 1
        }
    }
    if {$in_use} {
        regexp {^spare_i[0-9]+_([a-z]+)} $name -> kind
        set tie_net ${island}_[dict get $tie_of $kind]
        lappend used [list $name [[$inst getMaster] getName] $island [expr {[llength $output_nets] ? [join $output_nets ,] : "-"}]]
    }
    lassign [$inst getLocation] x y
    lappend spares [list $name [[$inst getMaster] getName] $island [expr {double($x) / $dbu}] \
        [expr {double($y) / $dbu}] [$inst getOrient] $tie_net]
}
if {[llength $spares]} {
    set file [open $out/fse_spares.tsv w]
    puts $file "# instance\tcell\tisland\tx\ty\torientation\ttie_net"
    foreach spare $spares {
        lassign $spare name master island x y orient tie_net
        puts $file [format "%s\t%s\t%s\t%.3f\t%.3f\t%s\t%s" $name $master $island $x $y $orient $tie_net]
    }
    close $file
}

# Used spares, a view of their own with the nets on their outputs
if {[llength $used]} {
    set file [open $out/fse_spares_used.tsv w]
    puts $file "# instance\tcell\tisland\toutput_nets"
    foreach spare $used { puts $file [join $spare \t] }
    close $file
}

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
