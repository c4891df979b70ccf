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
