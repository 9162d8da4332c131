# Placement stage of the power recovery
# The release's stage runs first. Register-group gates with the same enable are then merged
# where their registers lie close, and the placement is written again.
set flow [file dirname [info script]]
source [file join $flow release_place.tcl]

proc is_register {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$inst findITerm CLK] ne "NULL" && ![string match ICG* [$master getName]]}
}

proc gate_loads {gate} {
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} { return {} }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $gate && [$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

# Registers and ports behind an enable, through logic alone
proc enable_sources {net} {
    set found {}
    set seen [dict create]
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] { lappend found [$bterm getName] }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_register $inst] || [[$inst getMaster] isBlock]} {
                lappend found [$inst getName]
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend pending [$input getNet] }
            }
        }
    }
    return $found
}

# The enable's own net, ahead of the buffers that placement put on it
proc enable_root {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return $net }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]] && ![string match HB* [[$inst getMaster] getName]]} { return $net }
        set net [[$inst findITerm A] getNet]
    }
    return $net
}

proc kept_by_pattern {sources} {
    foreach source $sources {
        foreach pattern $::merge_keep_registers {
            if {[string match $pattern $source]} { return $source }
        }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Candidates by enable, clock and test enable
set groups [dict create]
set kept_mask 0
set kept_slack 0
set kept_log {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[string match *u_icg [$inst getName]]} continue
    set loads [gate_loads $inst]
    if {![llength $loads]} continue
    set gates_behind 0
    foreach iterm $loads {
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} { incr gates_behind }
    }
    if {$gates_behind} continue
    set enable [enable_root [[$inst findITerm ENA] getNet]]
    set source [kept_by_pattern [enable_sources $enable]]
    if {$source ne ""} {
        incr kept_mask
        lappend kept_log [list [$inst getName] [$enable getName] $source]
        continue
    }
    set slack [get_property [sta::db_to_sta_pin [$inst findITerm ENA]] slack_max]
    if {$slack < $merge_min_enable_slack} {
        incr kept_slack
        continue
    }
    set key [list [$enable getName] [[enable_root [[$inst findITerm CLK] getNet]] getName] [[enable_root [[$inst findITerm SE] getNet]] getName]]
    dict lappend groups $key $inst
}

# Nearest gates first, up to the register limit
set removed 0
set merged_log {}
dict for {key gates} $groups {
    if {[llength $gates] < 2} continue
    set pending $gates
    while {[llength $pending] > 1} {
        set pending [lassign $pending keeper]
        set count [llength [gate_loads $keeper]]
        lassign [centre $keeper] keeper_x keeper_y
        set by_distance [lsort -real -index 1 [lmap gate $pending {
            lassign [centre $gate] x y
            list $gate [expr {abs($x - $keeper_x) + abs($y - $keeper_y)}]
        }]]
        set taken {}
        foreach entry $by_distance {
            set gate [lindex $entry 0]
            set size [llength [gate_loads $gate]]
            if {$count + $size > $merge_max_registers} continue
            incr count $size
            lappend taken $gate
        }
        if {![llength $taken]} continue
        set target [[$keeper findITerm GCLK] getNet]
        foreach gate $taken {
            set old [[$gate findITerm GCLK] getNet]
            foreach iterm [gate_loads $gate] {
                $iterm disconnect
                $iterm connect $target
            }
            odb::dbInst_destroy $gate
            odb::dbNet_destroy $old
            incr removed
        }
        $keeper swapMaster [$db findMaster $merge_gate_cell]
        lappend merged_log [list [lindex $key 0] [$keeper getName] [expr {[llength $taken] + 1}] $count]
        set pending [lmap gate $pending { expr {$gate in $taken ? [continue] : $gate} }]
    }
}
puts "gate merge: $removed gates removed, [llength $merged_log] merged gates, $kept_mask kept for the mask or pass bits, $kept_slack kept for enable slack"
set report [open $::env(STAGE_DIR)/merged_gates.txt w]
puts $report "enable\tgate\tgates\tregisters"
foreach entry $merged_log { puts $report [join $entry \t] }
close $report
set report [open $::env(STAGE_DIR)/kept_gates.txt w]
puts $report "gate\tenable\tregister"
foreach entry $kept_log { puts $report [join $entry \t] }
close $report

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $::env(STAGE_DIR)/endpoints.txt
report_checks -path_delay max -path_group core_clk -group_path_count 10 -fields {fanout capacitance slew} -digits 1 > $::env(STAGE_DIR)/paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(STAGE_DIR)/hold.txt

write_db $::env(STAGE_DIR)/place.odb
write_def $::env(STAGE_DIR)/place.def
write_verilog $::env(STAGE_DIR)/place.v
