# Checks of the routed database, a line each in $report_dir/checks.txt: key, count and the first cases

set block [ord::get_db_block]
set checks {}
proc record {key cases} {
    lappend ::checks [list $key [llength $cases] [lrange $cases 0 4]]
}

# Unrouted signal nets
set cases {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend cases [$net getName] }
}
record route_unrouted $cases
set cases {}
for {set fault 0} {$fault < [check_wiring]} {incr fault} { lappend cases open }
record route_opens $cases

# Router rule violations
drt::check_drc -output_file $report_dir/drc.rpt
set cases {}
set file [open $report_dir/drc.rpt]
foreach line [split [read $file] \n] {
    if {[regexp {violation type: (.*)} $line -> rule]} { lappend cases [string trim $rule] }
}
close $file
record route_drc $cases

# Macros inside the die, on the grid and apart
set cases {}
set die [$block getDieArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend cases "[$inst getName] outside"
    }
    if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} { lappend cases "[$inst getName] off grid" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend cases "[$inst getName] not fixed" }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend cases "[$inst getName] overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
record route_macros $cases

# Supply pins
set cases {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
            lappend cases "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
record route_supply $cases

set file [open $report_dir/route_checks.txt w]
foreach check $checks {
    lassign $check key count cases
    puts $file "$key $count $cases"
    puts "CHECK $key $count $cases"
}
close $file
