# Scan chain stitching by location, after global placement

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 16
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
if {$lockup_master eq "NULL"} { error "no lockup latch cell DLLx1_ASAP7_75t_L in the libraries" }

# Clock trees in chain order
# A flop belongs to the tree of the net that reaches its clock pin through the synthesized
# clock gates: a clock port or the output of one of the three root gates.
set tree_order {*u_gate_core.u_icg clk_core *u_gate_half.u_icg *u_gate_quarter.u_icg clk_apb}
set roots {}

proc clock_root {net} {
    global roots
    set start $net
    while {![dict exists $roots [$net getName]]} {
        set port [lindex [$net getBTerms] 0]
        if {$port ne ""} {
            dict set roots [$start getName] [$port getName]
            break
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} { error "clock net [$net getName] has no driver" }
        if {[string match *u_gate_*.u_icg [$driver getName]]} {
            dict set roots [$start getName] [$driver getName]
            break
        }
        if {![string match ICG* [[$driver getMaster] getName]]} {
            error "clock net [$net getName] is driven by [$driver getName], neither a clock gate nor a port"
        }
        set net [[$driver findITerm CLK] getNet]
    }
    if {![dict exists $roots [$start getName]]} {
        dict set roots [$start getName] [dict get $roots [$net getName]]
    }
    return [dict get $roots [$start getName]]
}

# Scan flops by tree
set trees {}
set flop_count 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    set tree -1
    foreach pattern $tree_order {
        if {[string match $pattern $root]} { set tree [lsearch -exact $tree_order $pattern] }
    }
    if {$tree < 0} { error "scan flop [$inst getName] is clocked from $root, which is no known tree" }
    dict lappend trees $tree $inst
    incr flop_count
}

# Serpentine order within each tree
# Strips run east to west and back, and their height suits the tree's spread
# (sqrt(n h / 3 w) strips is the usual best for scattered points). The strips climb in
# one tree and come down in the next, so the step between trees stays short.
set sequence {}
foreach tree [lsort -integer [dict keys $trees]] {
    set flops [dict get $trees $tree]
    set xs {}
    set ys {}
    foreach inst $flops {
        set box [$inst getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    set x_low [tcl::mathfunc::min {*}$xs]
    set x_high [tcl::mathfunc::max {*}$xs]
    set y_low [tcl::mathfunc::min {*}$ys]
    set y_high [tcl::mathfunc::max {*}$ys]
    set width [expr {max(1, $x_high - $x_low)}]
    set height [expr {max(1, $y_high - $y_low)}]
    set strips [expr {max(1, round(sqrt([llength $flops] * $height / (3.0 * $width))))}]
    set keyed {}
    foreach inst $flops x $xs y $ys {
        set strip [expr {min($strips - 1, int(($y - $y_low) * $strips / $height))}]
        if {$tree % 2} { set strip [expr {$strips - 1 - $strip}] }
        set along [expr {$strip % 2 ? $x_high - $x : $x - $x_low}]
        lappend keyed [list [expr {$strip * 100000000 + $along}] $inst]
    }
    foreach item [lsort -integer -index 0 $keyed] {
        lappend sequence [lindex $item 1]
    }
}

# Each synchronizer's first stage is followed by its own second stage.
foreach inst $sequence {
    set name [$inst getName]
    if {![regexp {^(.*_sync)\.meta(.*)$} $name -> prefix suffix]} continue
    set second [$block findInst $prefix.q$suffix]
    if {$second eq "NULL"} { error "synchronizer stage $name has no second stage $prefix.q$suffix" }
    set sequence [lsearch -all -inline -not -exact $sequence $second]
    set sequence [linsert $sequence [expr {[lsearch -exact $sequence $inst] + 1}] $second]
}

# Balanced cut into chains
set chains {}
set base [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$base + ($chain < $extra)}]
    lappend chains [lrange $sequence $first [expr {$first + $length - 1}]]
    incr first $length
}

# A chain that would end on a first stage hands its second-last flop to the next chain and
# takes the second stage in its place, so both keep their lengths.
for {set chain 0} {$chain < $chain_count - 1} {incr chain} {
    set flops [lindex $chains $chain]
    if {![string match *_sync.meta* [[lindex $flops end] getName]]} continue
    set next [lindex $chains $chain+1]
    set moved [lindex $flops end-1]
    lset chains $chain [concat [lrange $flops 0 end-2] [list [lindex $flops end] [lindex $next 0]]]
    lset chains $chain+1 [concat [list $moved] [lrange $next 1 end]]
}

proc flop_tree {inst} {
    global roots
    return [dict get $roots [[[$inst findITerm CLK] getNet] getName]]
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] scan_[$inst getId]_$pin]
        $iterm connect $net
    }
    return $net
}

# Stitching
# Each flop's SI leaves its tie for the previous flop's QN. A lockup latch, open while the
# launching clock is low, goes wherever the chain changes tree, so the next tree captures
# the old bit however late its clock arrives.
set report [open $build/place/scan_chains.txt w]
puts $report "# scan chains stitched by flow/scan_stitch.tcl: chain, then each element in shift order"
set lockups 0
set old_ties {}
set hops 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [lindex $chains $chain]
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    if {$net eq "NULL"} { error "port scan_in\[$chain\] has no net" }
    set chain_lockups 0
    set previous ""
    set lines {}
    foreach inst $flops {
        if {$previous ne "" && [flop_tree $previous] ne [flop_tree $inst]} {
            set latch [odb::dbInst_create $block $lockup_master scan_lockup_$lockups]
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            set net [odb::dbNet_create $block scan_lockup_${lockups}_q]
            [$latch findITerm Q] connect $net
            set box [$previous getBBox]
            $latch setLocation [$box xMin] [$box yMin]
            $latch setPlacementStatus PLACED
            lappend lines "lockup [$latch getName] [flop_tree $previous]"
            incr lockups
            incr chain_lockups
        }
        set scan_input [$inst findITerm SI]
        set tie [$scan_input getNet]
        $tie setDoNotTouch 0
        lappend old_ties $tie
        $scan_input disconnect
        $scan_input connect $net
        set net [output_net $inst QN]
        lappend lines "flop [$inst getName] [flop_tree $inst]"
        if {$previous ne ""} {
            set from [$previous getBBox]
            set to [$inst getBBox]
            set hops [expr {$hops + abs([$to xMin] - [$from xMin]) + abs([$to yMin] - [$from yMin])}]
        }
        set previous $inst
    }
    set port [$block findBTerm scan_out\[$chain\]]
    if {[llength [$net getBTerms]]} { error "last flop [$previous getName] already drives a port" }
    lappend old_ties [$port getNet]
    $port disconnect
    $port connect $net
    puts $report "chain $chain flops [llength $flops] lockups $chain_lockups"
    puts $report [join $lines \n]
}
close $report

# Ties and buffers left without loads
proc remove_unloaded {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach driver $drivers {
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
        foreach input $inputs { remove_unloaded $input }
    }
}
set removed [llength [$block getInsts]]
foreach net [lsort -unique $old_ties] { remove_unloaded $net }
set removed [expr {$removed - [llength [$block getInsts]]}]
puts "SCAN stitched $flop_count flops into $chain_count chains of $base to [expr {$base + ($extra > 0)}],\
    $lockups lockup latches, $removed ties and buffers removed,\
    [format %.1f [expr {$hops / 1000.0 / [$block getDbUnitsPerMicron]}]] mm between flops"
