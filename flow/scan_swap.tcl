# Scan flop swap

source flow/settings.tcl
source flow/read_kit.tcl
read_db $build/pdn/fse_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_master [$db findMaster $tie_low_cell]

# Every DFFHQN becomes the SDFH of the same drive and Vt. The reset synchronizers' flops
# have an asynchronous reset (DFFASRHQN), which no scan flop has, so they stay as they are.
# SI is tied low, in groups, until the chains are stitched after placement.
set swapped 0
set kept 0
set tie_net NULL
set tie_nets {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL)$} $master_name -> drive vt]} {
        if {[string match DFF* $master_name]} { incr kept }
        continue
    }

    # New tie cell for each group of flops
    if {$swapped % $tie_group == 0} {
        set tie_name scan_tie_[expr {$swapped / $tie_group}]
        set tie_net [odb::dbNet_create $block $tie_name]
        set tie [odb::dbInst_create $block $tie_master $tie_name]
        [$tie findITerm L] connect $tie_net
        lappend tie_nets $tie_net
    }

    # Same name, so registers still pair with the RTL
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            dict set connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}] $name]
    dict for {pin net} $connections {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect $tie_net
    incr swapped
}

# Clock gates from synthesis
# Their test enables come tied low. scan_en opens them for shift, as scan_mode opens the
# three root gates, whose SE the RTL already drives. A tie left with no load goes too.
set opened 0
set old_ties {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} { continue }
    if {[string match *u_icg [$inst getName]]} { continue }
    set test_enable [$inst findITerm SE]
    set old_net [$test_enable getNet]
    if {$old_net ne "NULL"} {
        $test_enable disconnect
        lappend old_ties $old_net
    }
    $test_enable connect $scan_enable
    incr opened
}
foreach net [lsort -unique $old_ties] {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach driver $drivers { odb::dbInst_destroy $driver }
        odb::dbNet_destroy $net
    }
}
puts "SCAN opened $opened clock gates from synthesis to scan_en"

global_connect

# Tie nets kept as wired: repair would otherwise give every tied pin a buffer of its own.
foreach net $tie_nets { $net setDoNotTouch 1 }
puts "SCAN swapped $swapped flops to SDFH, kept $kept other flops, [expr {($swapped + $tie_group - 1) / $tie_group}] tie cells"

set left 0
foreach inst [$block getInsts] {
    if {[string match DFFHQN* [[$inst getMaster] getName]]} { incr left }
}
if {$left} { error "$left DFFHQN flops were not swapped" }

write_db $build/scan/fse_scan.odb
