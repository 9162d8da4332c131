# Procedures of the ECO 1 stage

# New cells start at the centre of the cells they connect to. Nets with many pins (clock,
# scan enable) would pull every cell to the middle of the block, so they are left out.
proc place_near_connections {insts} {
    set placed {}
    for {set pass 0} {$pass < 3} {incr pass} {
        foreach inst $insts {
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 16} continue
                foreach other [$net getITerms] {
                    set cell [$other getInst]
                    if {$cell eq $inst} continue
                    if {[$cell getPlacementStatus] eq "NONE" && ![dict exists $placed $cell]} continue
                    set box [$cell getBBox]
                    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
                }
            }
            if {![llength $xs]} continue
            set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
            set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            dict set placed $inst 1
        }
    }
    foreach inst $insts {
        if {![dict exists $placed $inst]} { error "eco1: [$inst getName] connects to no placed cell" }
    }
}

proc lock_start_cells {} {
    upvar #0 block block start_cells start_cells
    dict for {name status} $start_cells {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} { $inst setPlacementStatus LOCKED }
    }
}

proc unlock_start_cells {} {
    upvar #0 block block start_cells start_cells
    dict for {name status} $start_cells {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} { $inst setPlacementStatus $status }
    }
}

# Worst slack over both corners and every path group
proc worst_slack {side} {
    with_output_to_variable text { report_checks -path_delay $side -format slack_only }
    set worst ""
    foreach {line slack} [regexp -all -inline -line {^\S.*?\s+(-?[0-9.]+)$} $text] {
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { error "eco1: no $side slack in the timing report" }
    return $worst
}

# Each chain from its scan input, through buffers and inverters from flop to flop
proc scan_successor {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set current [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen $current]} continue
        dict set seen $current 1
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV|HB[0-9]|CKINV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            }
        }
    }
    return $found
}

proc log_scan_chains {count} {
    upvar #0 block block
    for {set index 0} {$index < $count} {incr index} {
        set net [[$block findBTerm "scan_in\[$index\]"] getNet]
        set length 0
        while {1} {
            set next [scan_successor $net]
            if {[llength $next] == 0} break
            if {[llength $next] > 1} { error "eco1: scan chain $index forks after $length flops" }
            incr length
            if {$length > 100000} { error "eco1: scan chain $index loops" }
            set net [[[lindex $next 0] findITerm QN] getNet]
        }
        puts "scan chain $index: $length flops"
    }
}
